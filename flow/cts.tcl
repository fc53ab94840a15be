# ====================================================================
# cts.tcl   clock trees, midline trunk and post-tree repair
# ====================================================================

source [file join [file dirname [info script]] lib common.tcl]
source [file join [file dirname [info script]] lib timing.tcl]
source [file join [file dirname [info script]] lib clocks.tcl]

load_stage stitch
set corners $::env(CTS_CORNERS)
read_corner_libs $corners
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# The platform estimates clock wires at 51 ohm/um. The tree runs on
# the middle layers, so the estimate takes that layer's resistance.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

set ::clock_tree_built 0
read_constraints $::env(SDC)
set_dont_use $::env(DONT_USE_CELLS)

set block      [ord::get_db_block]
set dbu        [[ord::get_db_tech] getDbUnitsPerMicron]
set report_dir [stage_dir cts]

# ------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------

# Every input port but the clocks reaches the logic through a buffer of
# its own beside the pin. The scan stitch has just tied the scan inputs
# to their chains' first flops, so the buffers go in here, ahead of the
# tree. Ports held by case analysis (test_mode, scan_en) get theirs
# the same way, since insert_buffer does not read the constraints.
set port_buffer_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  if {[$bterm getName] in [concat $::env(CLOCK_PORTS) $::env(SCAN_CLOCK_PORT)]} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set loads {}
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[get_property $pin direction] eq "input"} {
      lappend loads $pin
    }
  }
  set unbuffered 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set unbuffered 1
    }
  }
  if {!$unbuffered || [llength $loads] == 0} continue
  set box [$bterm getBBox]
  insert_buffer -buffer_cell $::env(PORT_BUFFER) -load_pins $loads \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
    -buffer_name port_buffer_${port_buffer_count}_ -net_name port_net_${port_buffer_count}_
  incr port_buffer_count
}
puts "cts: $port_buffer_count input ports given a port buffer"

# ------------------------------------------------------------------
# Tree roots
# ------------------------------------------------------------------

# Each clock port feeds only its clock_mux, whose output is the root
# of the functional tree
set root_nets [dict create]
foreach port $::env(CLOCK_PORTS) {
  set port_net [[$block findBTerm $port] getNet]
  set loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} {
    error "$port reaches [llength $loads] pins, not its clock_mux alone"
  }
  set mux [[lindex $loads 0] getInst]
  dict set root_nets $port [[$mux getFirstOutput] getNet]
}

# ------------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own and
# clock them far from their registers. Their pins wait on no net until
# the register tree is built.
set sram_pins {}
dict for {port net} $root_nets {
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isBlock]} {
      lappend sram_pins [list $iterm $port]
    }
  }
}
foreach entry $sram_pins {
  [lindex $entry 0] disconnect
}
puts "cts: [llength $sram_pins] SRAM clock pins taken off the tree"

# ------------------------------------------------------------------
# Leaf buffers for the ungated registers
# ------------------------------------------------------------------

# Most registers sit behind a clock gate, which the tree builder treats
# as a sink with a subtree of its own. The ungated registers of each
# root are grouped by place into clusters of the gates' size, each
# behind a leaf buffer, so that gated and ungated registers are at one
# depth below the root.
proc root_register_pins {net} {
  set pins {}
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[get_property $pin direction] ne "input"} continue
    set inst   [[sta::sta_to_db_pin $pin] getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    set box [$inst getBBox]
    lappend pins [list $pin \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
  }
  return $pins
}

# k-means on the pin places, started from the pins in y order
proc cluster_pins {pins count} {
  set sorted  [lsort -real -index 2 $pins]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    lappend centres [lrange [lindex $sorted [expr {int(($k + 0.5) * [llength $sorted] / $count)}]] 1 2]
  }
  for {set pass 0} {$pass < 15} {incr pass} {
    set groups [dict create]
    foreach pin $pins {
      lassign $pin name x y
      set best 0
      set best_distance inf
      for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $centres $k] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $k
        }
      }
      dict lappend groups $best $pin
    }
    set centres {}
    for {set k 0} {$k < $count} {incr k} {
      if {![dict exists $groups $k]} {
        lappend centres {0 0}
        continue
      }
      set group [dict get $groups $k]
      set sum_x 0.0
      set sum_y 0.0
      foreach pin $group {
        set sum_x [expr {$sum_x + [lindex $pin 1]}]
        set sum_y [expr {$sum_y + [lindex $pin 2]}]
      }
      lappend centres [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    }
  }
  set clusters {}
  dict for {k group} $groups {
    lappend clusters [list [lindex $centres $k] [lmap pin $group {lindex $pin 0}]]
  }
  return $clusters
}

set leaf_nets {}
dict for {port root} $root_nets {
  set pins  [root_register_pins $root]
  set count [expr {int(ceil([llength $pins] / double($::env(CLOCK_CLUSTER_SIZE))))}]
  if {$count < 2} continue
  set k 0
  foreach cluster [cluster_pins $pins $count] {
    lassign $cluster centre loads
    insert_buffer -buffer_cell $::env(CLOCK_LEAF_BUFFER) -load_pins $loads -location $centre \
      -buffer_name clock_leaf_${port}_${k}_ -net_name clock_leaf_net_${port}_${k}_
    incr k
  }
  puts "cts: $port, [llength $pins] ungated registers behind $k leaf buffers"
}
foreach net [$block getNets] {
  if {[string match clock_leaf_net_* [$net getName]]} {
    lappend leaf_nets [$net getName]
  }
}
detailed_placement
log_elapsed leaf_buffers

# ------------------------------------------------------------------
# core_clk trunk along the midline
# ------------------------------------------------------------------

# A root buffer beside the clock_mux drives one trunk net along the
# midline. Taps on the trunk each take the sinks of one vertical strip
# of the core, and the tree builder works below the taps.
proc input_pins {net_name} {
  set pins {}
  foreach pin [get_pins -of_objects [get_nets $net_name]] {
    if {[get_property $pin direction] eq "input"} {
      lappend pins $pin
    }
  }
  return $pins
}

proc inserted_buffer {prefix} {
  foreach inst [$::block getInsts] {
    if {[string match ${prefix}* [$inst getName]]} {
      return $inst
    }
  }
  error "no buffer named $prefix"
}

set core_root [dict get $root_nets core_clk]
set mux_box   [[[$core_root getFirstOutput] getInst] getBBox]
set midline   [expr {double([[$block getDieArea] dy]) / 2.0 / $dbu}]

# The trunk takes a buffer that the tree builder does not use, since
# it skips every net driven by one of its own (CTS-0105).
insert_buffer -buffer_cell $::env(TRUNK_BUFFER) -load_pins [input_pins [$core_root getName]] \
  -location [list [expr {[$mux_box xMax] / double($dbu)}] $midline] \
  -buffer_name clock_trunk_root -net_name clock_trunk_net
set trunk_root [inserted_buffer clock_trunk_root]
set trunk_net  [[$trunk_root getFirstOutput] getNet]

set core      [$block getCoreArea]
set core_x0   [expr {double([$core xMin]) / $dbu}]
set tap_count $::env(TRUNK_TAPS)
set strip     [expr {double([$core dx]) / $dbu / $tap_count}]

set strip_pins [dict create]
foreach pin [input_pins [$trunk_net getName]] {
  set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set k [expr {min($tap_count - 1, max(0, int(($x - $core_x0) / $strip)))}]
  dict lappend strip_pins $k $pin
}

set taps {}
dict for {k pins} $strip_pins {
  set x [expr {$core_x0 + ($k + 0.5) * $strip}]
  insert_buffer -buffer_cell $::env(TRUNK_BUFFER) -load_pins $pins \
    -location [list $x $midline] -buffer_name clock_tap_${k}_ -net_name clock_tap_net_${k}_
  lappend taps [inserted_buffer clock_tap_${k}_]
  puts [format "cts: tap %d at x %.1f um, %d sinks" $k $x [llength $pins]]
}

detailed_placement
log_elapsed trunk

# ------------------------------------------------------------------
# Clock tree synthesis
# ------------------------------------------------------------------

# The builder works from the trunk's taps, from the other clocks' roots
# and from every clock gate's output. Left to find its own roots, it
# balanced the gated branches with chains of up to 20 delay buffers,
# for 755 ps of insertion at SS.
set tree_nets [lmap tap $taps {[[$tap getFirstOutput] getNet] getName}]
lappend tree_nets {*}$leaf_nets
dict for {port net} $root_nets {
  if {$port ne "core_clk"} {
    lappend tree_nets [$net getName]
  }
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_nets [$gated getName]
    }
  }
}

# Clock buffers are LVT or RVT. Without the bar, the repair of long
# clock wires took SLVT repeaters.
set_dont_use $::env(SLVT_CELLS)

clock_tree_synthesis \
  -clk_nets               [join $tree_nets] \
  -buf_list               $::env(CLOCK_BUFFERS) \
  -root_buf               $::env(CLOCK_ROOT_BUFFER) \
  -sink_clustering_enable \
  -repair_clock_nets \
  -apply_ndr              none \
  -dont_use_dummy_load
unset_dont_use $::env(SLVT_CELLS)
set_dont_use $::env(DONT_USE_CELLS)
log_elapsed clock_tree_synthesis

detailed_placement
log_elapsed cts_legalization

# ------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ------------------------------------------------------------------

proc is_buffer {inst} {
  return [regexp {^BUFx} [[$inst getMaster] getName]]
}

# Buffers below a net as far as the first cell that is not a buffer
proc tree_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![is_buffer [$iterm getInst]]} continue
    set inst [$iterm getInst]
    lappend found $inst
    lappend found {*}[tree_buffers [[$inst getFirstOutput] getNet]]
  }
  return $found
}

proc drives_other_than_buffers {inst} {
  foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![is_buffer [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each SRAM hangs on the nearest buffer one level above the tree's
# leaves, so that it is clocked about one buffer delay before the
# registers around it, as planned for the bank read path.
set sram_report {}
foreach entry $sram_pins {
  lassign $entry iterm port
  set buffers [tree_buffers [dict get $root_nets $port]]
  set leaves  [lmap inst $buffers {expr {[drives_other_than_buffers $inst] ? $inst : [continue]}}]
  set parents {}
  foreach inst $buffers {
    foreach load [[[$inst getFirstOutput] getNet] getITerms] {
      if {[$load isInputSignal] && [lsearch -exact $leaves [$load getInst]] >= 0} {
        lappend parents $inst
        break
      }
    }
  }
  set candidates [expr {[llength $parents] ? $parents : $leaves}]
  lassign [center_of [$iterm getInst]] sram_x sram_y
  set best_net [dict get $root_nets $port]
  set best_distance inf
  foreach inst $candidates {
    lassign [center_of $inst] x y
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_net [[$inst getFirstOutput] getNet]
    }
  }
  $iterm connect $best_net
  lappend sram_report [format "%-48s %-8s %-26s %6.1f um" \
    [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $port [$best_net getName] \
    [expr {$best_distance / double($dbu)}]]
}
report_to $report_dir/sram_clocks.rpt {
  puts [join $sram_report \n]
}

# ------------------------------------------------------------------
# Constraints against the built tree
# ------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers,
# which exists only now, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $::env(SDC)
require_constrained

estimate_parasitics -placement
report_to $report_dir/clock_trees_before_repair.rpt {
  report_clock_trees $corners
  report_register_latency
}
report_to $report_dir/slack_before_repair.rpt {
  report_all_slacks $corners
}
log_elapsed tree_reports

# ------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------

# The stitch leaves scan_en as one net to every scan flop and clock
# gate (13,162 pins). The functional SDC holds it at 0, and
# repair_design leaves a held net alone, so it is buffered with the
# hold lifted and the hold is then put back.
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
repair_design
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE_PORT)]
set scan_enable_net [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
puts "cts: $::env(SCAN_ENABLE_PORT) drives [llength [$scan_enable_net getITerms]] pins after buffering"
log_elapsed repair_design

# ------------------------------------------------------------------
# Setup and hold repair
# ------------------------------------------------------------------

repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 -max_passes 5
log_elapsed repair_setup

# Delay cells serve hold repair only and are barred again after it
set before_hold [dict create]
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
unset_dont_use $::env(HOLD_CELLS)
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
set_dont_use $::env(HOLD_CELLS)
log_elapsed repair_hold

set hold_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $before_hold [$inst getName]]} {
    lappend hold_buffers $inst
  }
}

detailed_placement
check_placement -verbose
log_elapsed detailed_placement

# ------------------------------------------------------------------
# Trunk rule
# ------------------------------------------------------------------

# Double spacing at the default width from each clock port through its
# clock_mux and the core_clk trunk to the taps. Double width left Rect
# Only markers where the wide wires met their vias on M4 and M5.
create_ndr -name clock_trunk -spacing *2
set trunk_nets {}
foreach port $::env(CLOCK_PORTS) {
  lappend trunk_nets [[$block findBTerm $port] getNet] [dict get $root_nets $port]
}
set pending [list $trunk_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend trunk_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [lsearch -exact $taps $inst] >= 0 || ![is_buffer $inst]} continue
    lappend pending [[$inst getFirstOutput] getNet]
  }
}
foreach net [lsort -unique $trunk_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "cts: trunk rule on [llength [lsort -unique $trunk_nets]] nets"

global_connect
require_supplies

save_stage cts
log_elapsed saved

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -placement

report_to $report_dir/clock_trees.rpt {
  report_clock_trees $corners
  report_register_latency
}
report_to $report_dir/slack_by_clock.rpt {
  report_all_slacks $corners
}
report_to $report_dir/paths.rpt {
  foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -endpoint_path_count 1 -format end
    report_checks -path_delay min -scenes $corner -group_path_count 10 -endpoint_path_count 1 -format end
  }
}
report_to $report_dir/worst_paths.rpt {
  report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1
}

# Hold buffers by the clock and kind of the first clocked pin that
# they reach, searched forward through the logic
proc clock_of {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 60 && $net ne "NULL"} {incr step} {
    dict for {port root} $::root_nets {
      if {[$root getName] eq [$net getName]} {
        return $port
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return unknown
}

proc hold_endpoint {inst} {
  set queue [list $inst]
  set seen  [dict create]
  for {set step 0} {$step < 200 && [llength $queue]} {incr step} {
    set queue [lassign $queue current]
    set output [$current getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    if {[llength [$net getBTerms]]} {
      return "port output"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      foreach pin {CLK clk wclk rclk} {
        set clock_pin [$load findITerm $pin]
        if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL" && ![string match ICG* [[$load getMaster] getName]]} {
          return "[clock_of $clock_pin] [expr {[$load isBlock] ? "sram" : "register"}]"
        }
      }
      if {![dict exists $seen [$load getName]]} {
        dict set seen [$load getName] 1
        lappend queue $load
      }
    }
  }
  return "unknown unknown"
}

set hold_by_domain [dict create]
foreach inst $hold_buffers {
  dict lappend hold_by_domain [hold_endpoint $inst] $inst
}

set cell_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set cell_area [expr {$cell_area + [instance_area [list $inst]]}]
  }
}
report_to $report_dir/hold_buffers.rpt {
  puts [format "%-22s %8s %10s" "domain and endpoint" buffers area_um2]
  dict for {key insts} $hold_by_domain {
    puts [format "%-22s %8d %10.2f" $key [llength $insts] [instance_area $insts]]
  }
  set total [instance_area $hold_buffers]
  puts [format "%-22s %8d %10.2f" total [llength $hold_buffers] $total]
  puts [format "standard-cell area %.1f um2, hold buffers %.2f%%" $cell_area [expr {100.0 * $total / $cell_area}]]
}
report_to $report_dir/design.rpt {
  report_design_area
  report_cell_usage
}
report_to $report_dir/cts.rpt {
  report_cts
}
log_elapsed reports
