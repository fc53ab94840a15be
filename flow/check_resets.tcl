# ====================================================================
# check_resets.tcl   reset pins, synchronizers and almost-full drivers
# ====================================================================

source [file join [file dirname [info script]] lib common.tcl]

read_db $::env(CHECK_DB)
suppress_message STA 1212
read_corner_libs SS
read_constraints $::env(SDC)

set block [ord::get_db_block]

# Reset port, synchronizer and clock of each domain
set domains {
  ch0_rst_n   u_ch0_rst   ch0_rclk
  ch1_rst_n   u_ch1_rst   ch1_rclk
  core_rst_n  u_core_rst  core_clk
  hresetn     u_h_rst     hclk
}

set failures 0
proc check {name passed detail} {
  puts [format "%-5s %-20s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

# ------------------------------------------------------------------
# Netlist tracing
# ------------------------------------------------------------------

# Masters by kind from Liberty. Flops, latches and clock gates end a
# trace. The SRAMs count as registers in STA and are left out here.
set flop_masters [dict create]
set stop_masters [dict create]
foreach cell [all_registers -cells] {
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
  dict set stop_masters [get_property $cell ref_name] 1
}
foreach cell [all_registers -cells -edge_triggered] {
  dict set flop_masters [get_property $cell ref_name] 1
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  dict set stop_masters [get_property $cell ref_name] 1
}

set repeater_masters [dict create]
proc is_repeater {master} {
  set name [$master getName]
  if {![dict exists $::repeater_masters $name]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    dict set ::repeater_masters $name [expr {$cell ne "" &&
      ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }
  return [dict get $::repeater_masters $name]
}

proc stops_trace {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [dict exists $::stop_masters [$master getName]]}]
}

proc pin_name {iterm} {
  return [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

# Flop, latch, clock gate and macro inputs and output ports reached from a
# net through combinational cells, each by name with its iterm, and the
# gates passed on the way. Scan inputs are left out, since scan_en holds
# them off in function.
proc fanout_ends {net} {
  set ends [dict create]
  set gates {}
  set visited [dict create]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $visited [$current getName]]} continue
    dict set visited [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        dict set ends "port [$bterm getName]" NULL
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[stops_trace $inst]} {
        if {[[$iterm getMTerm] getName] ne "SI"} {
          dict set ends [pin_name $iterm] $iterm
        }
        continue
      }
      if {![is_repeater [$inst getMaster]]} {
        lappend gates $inst
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [list $ends [lsort -unique $gates]]
}

# Driver of a net behind any buffers and inverters: an iterm, or a port
proc source_of {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list none [$net getName]]
    }
    set inst [$driver getInst]
    if {![is_repeater [$inst getMaster]]} {
      return [list pin $driver]
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

# Clocks that reach a register's clock pin in functional mode
proc clocks_at {inst} {
  return [lsort [get_full_name [get_property [get_pins [$inst getName]/CLK] clocks]]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# ------------------------------------------------------------------
# Reset ports
# ------------------------------------------------------------------

# Each port reaches its synchronizer's first two stages through one gate
# whose other input is test_mode. RESET_PIN_SCOPES (port:instance, comma
# separated) lets a port also release the D pins of its own domain's
# flops under one instance, as revision 2's hresetn does for u_regs.
set scopes [dict create]
if {[info exists ::env(RESET_PIN_SCOPES)] && $::env(RESET_PIN_SCOPES) ne ""} {
  foreach entry [split $::env(RESET_PIN_SCOPES) ","] {
    lassign [split $entry ":"] scope_port scope_inst
    dict set scopes $scope_port $scope_inst
  }
}

proc released_pin {iterm scope clock} {
  if {$iterm eq "NULL" || [[$iterm getMTerm] getName] ne "D"} {
    return 0
  }
  set inst [$iterm getInst]
  if {![dict exists $::flop_masters [[$inst getMaster] getName]]} {
    return 0
  }
  if {[string first "$scope." [string map {\\ {}} [$inst getName]]] != 0} {
    return 0
  }
  return [expr {[clocks_at $inst] eq [list $clock]}]
}

set misses {}
foreach {port sync clock} $domains {
  set expected [list $sync.u_stage1/RESETN $sync.u_stage2/SETN]
  lassign [fanout_ends [[$block findBTerm $port] getNet]] ends gates
  set names [lsort [dict keys $ends]]
  set released 0
  set unexpected {}
  foreach name $names {
    if {$name in $expected} continue
    if {[dict exists $scopes $port] && [released_pin [dict get $ends $name] [dict get $scopes $port] $clock]} {
      incr released
      continue
    }
    lappend unexpected $name
  }
  foreach name $expected {
    if {$name ni $names} {
      lappend misses "$port does not reach $name"
    }
  }
  if {[llength $unexpected]} {
    lappend misses "$port reaches [llength $names] pins, unexpected [lrange $unexpected 0 4]"
  }
  if {[dict exists $scopes $port]} {
    puts [format "info  %-20s releases %d D pins of %s flops under %s" $port $released $clock [dict get $scopes $port]]
    if {$released == 0} {
      lappend misses "$port releases no flop under [dict get $scopes $port]"
    }
  }

  # The test_mode gate ahead of the stages, and the gate that drives them
  set test_gates {}
  foreach gate $gates {
    set sources {}
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sources [lindex [source_of [$iterm getNet]] 1]
      }
    }
    if {[lsort $sources] eq [lsort [list $port test_mode]]} {
      lappend test_gates $gate
    }
  }
  if {[llength $test_gates] != 1 || (![dict exists $scopes $port] && [llength $gates] != 1)} {
    lappend misses "$port passes [llength $gates] gates, [llength $test_gates] of them with test_mode"
    continue
  }
  foreach name $expected {
    set inst [$block findInst [file dirname $name]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [file tail $name]]}]
    if {$iterm eq "NULL"} {
      lappend misses "no pin $name"
      continue
    }
    lassign [source_of [$iterm getNet]] kind driver
    if {$kind ne "pin" || [$driver getInst] ne [lindex $test_gates 0]} {
      lappend misses "$name is not driven by the test_mode gate"
    }
  }
}
check reset_ports [expr {[llength $misses] == 0}] \
  "each reset port reaches only RESETN and SETN of its own first two stages, through the test_mode gate, and the flops of its scope; misses: $misses"

# ------------------------------------------------------------------
# Synchronizer outputs
# ------------------------------------------------------------------

# Each stage feeds only the D pin of the next one, and all four stages
# run on the domain's clock. The two retiming flops are found from the
# second stage's output.
set misses {}
foreach {port sync clock} $domains {
  set stage [$block findInst $sync.u_stage1]
  if {$stage eq "NULL"} {
    lappend misses "no $sync.u_stage1"
    continue
  }
  set chain [list $stage]
  for {set step 1} {$step < 4} {incr step} {
    lassign [fanout_ends [output_net $stage]] ends gates
    set names [dict keys $ends]
    set iterm [lindex [dict values $ends] 0]
    if {[llength $names] != 1 || [llength $gates] != 0 || $iterm eq "NULL" ||
        [[$iterm getMTerm] getName] ne "D" ||
        ![dict exists $flop_masters [[[$iterm getInst] getMaster] getName]]} {
      lappend misses "[string map {\\ {}} [$stage getName]] reaches [llength $names] pins [lrange $names 0 4]"
      break
    }
    set stage [$iterm getInst]
    lappend chain $stage
  }
  if {[llength $chain] == 4 && [$block findInst $sync.u_stage2] ne [lindex $chain 1]} {
    lappend misses "$sync: first stage feeds [[lindex $chain 1] getName], not u_stage2"
  }
  puts [format "info  %-20s retiming flops %s" $sync [lmap inst [lrange $chain 2 end] {string map {\\ {}} [$inst getName]}]]
  foreach inst $chain {
    if {[clocks_at $inst] ne $clock} {
      lappend misses "[string map {\\ {}} [$inst getName]] on [clocks_at $inst], not $clock"
    }
  }
}
check synchronizer_stages [expr {[llength $misses] == 0}] \
  "each synchronizer output reaches logic only through two retiming flops on its own clock; misses: $misses"

# ------------------------------------------------------------------
# Almost-full outputs
# ------------------------------------------------------------------

# The flops have only a QN output, so an inverter is expected between
# the flop and the pin. Any other gate could glitch on the output.
set misses {}
set drivers {}
foreach {output clock} {ch0_almost_full ch0_rclk ch1_almost_full ch1_rclk} {
  lassign [source_of [[$block findBTerm $output] getNet]] kind driver
  if {$kind ne "pin" || ![dict exists $flop_masters [[[$driver getInst] getMaster] getName]]} {
    lappend misses "$output driven by [expr {$kind eq "pin" ? [pin_name $driver] : $driver}]"
    continue
  }
  set flop [$driver getInst]
  lappend drivers [string map {\\ {}} [$flop getName]]
  if {[clocks_at $flop] ne $clock} {
    lappend misses "$output flop on [clocks_at $flop], not $clock"
  }
}
check almost_full_flops [expr {[llength $misses] == 0}] \
  "each almost-full pin is a flop on its channel clock behind buffers and inverters: $drivers; misses: $misses"

puts "check_resets: [expr {$failures ? "FAIL, $failures checks missed" : "PASS"}]"
if {$failures} {
  exit 1
}
