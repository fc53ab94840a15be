# ====================================================================
# hold_shift.tcl   hold repair in scan shift
# ====================================================================

source [file join [file dirname [info script]] lib common.tcl]
source [file join [file dirname [info script]] lib timing.tcl]

# OpenSTA holds one set of constraints at a time, so shift gets a
# session of its own after the functional repair of the same stage.
set stage $::env(HOLD_STAGE)
load_stage $stage
set corners [expr {$stage eq "cts" ? $::env(CTS_CORNERS) : $::env(ROUTE_CORNERS)}]
read_corner_libs $corners
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

set ::clock_tree_built 1
read_constraints $::env(SHIFT_SDC)
set_dont_use $::env(DONT_USE_CELLS)

set block      [ord::get_db_block]
set dbu        [[ord::get_db_tech] getDbUnitsPerMicron]
set report_dir [stage_dir $stage]

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# After routing, the route stage's extraction stands for every net it
# annotates. Nets of the functional ECO are estimated from placement.
if {$stage eq "cts"} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner [file join [stage_dir route] $top.spef]
  }
}
# ------------------------------------------------------------------
# Test clock balance
# ------------------------------------------------------------------

# In shift the test clock reaches each domain through that domain's
# clock_mux and tree. The channel and host trees are shorter than the
# core tree, so without a balance the crossings between them miss hold
# in shift by up to 210 ps at SS, and hold repair then puts delay cells
# on the core's side of the crossings, on logic that core_clk paths
# share. A chain of buffers on the scan side of each shorter domain's
# clock_mux brings the domain's mean arrival up to the core tree's. The
# chain is on scan_clk alone, which the functional mode does not time.
# It is built once, at the tree stage.
proc clock_mux_of {port} {
  set net [[$::block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getInst]
    }
  }
  error "$port reaches no clock_mux"
}

set balanced {}
if {$stage eq "cts"} {
  set root_of_net [dict create]
  foreach port $::env(CLOCK_PORTS) {
    dict set root_of_net [[[clock_mux_of $port] getFirstOutput] getNet] $port
  }
  # The clock_mux above a register's clock pin, through buffers,
  # inverters and clock gates
  proc domain_of {iterm} {
    set net [$iterm getNet]
    for {set step 0} {$step < 60 && $net ne "NULL"} {incr step} {
      if {[dict exists $::root_of_net $net]} {
        return [dict get $::root_of_net $net]
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst  [$driver getInst]
      set input [$inst findITerm A]
      if {$input eq "NULL"} {
        set input [$inst findITerm CLK]
      }
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
    return unknown
  }
  proc mean_arrivals {} {
    set sums [dict create]
    set ::balance_count [dict create]
    foreach pin [all_registers -clock_pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {[[$iterm getInst] isBlock]} continue
      set domain [domain_of $iterm]
      if {![dict exists $sums $domain]} {
        dict set sums $domain 0.0
      }
      dict set sums $domain [expr {[dict get $sums $domain] + [get_property $pin arrival_max_rise]}]
      dict incr ::balance_count $domain
    }
    set means [dict create]
    dict for {domain sum} $sums {
      dict set means $domain [expr {$sum / [dict get $::balance_count $domain]}]
    }
    return $means
  }
  set means [mean_arrivals]
  if {[dict exists $means unknown]} {
    error "[dict get $::balance_count unknown] register clock pins reach no clock_mux"
  }
  set target [dict get $means core_clk]
  set balance_report {}
  foreach port $::env(CLOCK_PORTS) {
    if {$port eq "core_clk"} continue
    set mux   [clock_mux_of $port]
    set input [get_pins [$mux getName]/$::env(CLOCK_MUX_SCAN_PIN)]
    # Measured at the mux output: a buffer also sharpens the edge at the
    # mux input, so the mux itself gets faster
    set pin   [get_pins [$mux getName]/[[[$mux getFirstOutput] getMTerm] getName]]
    set box   [$mux getBBox]
    set place [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    set start [get_property $pin arrival_max_rise]
    set goal  [expr {$start + $target - [dict get $means $port]}]
    set count 0
    set step  0.0
    # Each buffer goes in while the shortfall exceeds half the last
    # one's delay, so the chain ends within half a buffer of the goal
    while {$goal - [get_property $pin arrival_max_rise] > $step / 2.0} {
      if {$count >= $::env(SCAN_CLOCK_DELAY_LIMIT)} {
        error "$port: $count buffers on the scan side of its clock_mux and still [format %.1f [expr {$goal - [get_property $pin arrival_max_rise]}]] ps short"
      }
      set before_step [get_property $pin arrival_max_rise]
      insert_buffer -buffer_cell $::env(SCAN_CLOCK_DELAY_BUFFER) -load_pins $input -location $place \
        -buffer_name scan_clk_delay_${port}_${count}_ -net_name scan_clk_delay_net_${port}_${count}_
      estimate_parasitics -placement
      incr count
      set step [expr {[get_property $pin arrival_max_rise] - $before_step}]
    }
    lappend balance_report [format "%-9s mean %6.1f ps, core_clk %6.1f ps, %2d buffers, %6.1f ps added at %s" \
      $port [dict get $means $port] $target $count [expr {[get_property $pin arrival_max_rise] - $start}] [get_full_name $pin]]
  }
  foreach inst [$block getInsts] {
    if {[string match scan_clk_delay_* [$inst getName]]} {
      lappend balanced [$inst getName]
    }
  }
  set after [mean_arrivals]
  report_to $report_dir/scan_clock_balance.rpt {
    puts [join $balance_report \n]
    dict for {domain mean} $after {
      puts [format "after: %-9s mean arrival %6.1f ps over %d register clock pins" $domain $mean [dict get $::balance_count $domain]]
    }
  }
  log_elapsed scan_clock_balance
}

report_to $report_dir/shift_slack_before.rpt {
  report_all_slacks $corners
}

# ------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
set_dont_use $::env(HOLD_CELLS)
log_elapsed repair_hold

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  }
}

# Only the new cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lsearch -exact $balanced [$inst getName]] >= 0} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
log_elapsed detailed_placement

global_connect
require_supplies

save_stage $stage
log_elapsed saved

report_to $report_dir/shift_hold_buffers.rpt {
  puts [format "hold buffers added in shift: %d, %.2f um2" [llength $added] [instance_area $added]]
}
report_to $report_dir/shift_slack.rpt {
  report_all_slacks $corners
}
