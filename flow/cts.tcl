# ====================================================================
# cts.tcl   clock trees, the planned core_clk tree and post-tree repair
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

# The tree builder treats a clock gate as a sink with a subtree of its
# own. The ungated registers of the channel and hclk roots are grouped
# by place into clusters of the gates' size, each behind a leaf buffer,
# so that gated and ungated registers are at one depth below the root.
# core_clk gets a tree of its own below.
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
  if {$port eq "core_clk"} continue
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
# core_clk tree plan
# ------------------------------------------------------------------

# The core is split into regions by the axes in CLOCK_TREE_SPLITS, at
# each box's centre (an H-tree) or at the median of the registers in
# it (matched loads). Each region gets a tap. Every branch point of the
# plan is a buffer at the midpoint of its two children, so that the two
# wires of a branch are of equal length.
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

set core_root  [dict get $root_nets core_clk]
set core_gates {}
set core_gate_names [dict create]
set ungated    {}
set registers  {}
foreach iterm [$core_root getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[is_clock_gate $inst]} {
    lappend core_gates $inst
    dict set core_gate_names [$inst getName] 1
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend registers [inst_centre [$load getInst]]
      }
    }
  } else {
    lassign [inst_centre $inst] x y
    lappend ungated [list $iterm $x $y]
    lappend registers [list $x $y]
  }
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# A plan is {tap box} or {node box child child ...}, with box
# {x0 y0 x1 y1}. A split "xy" cuts both ways, for an H of four branches.
# A region of more than CLOCK_TAP_REGISTERS registers is cut in halves
# until none has more, each with a tap on the same branch point, which
# keeps the taps' loads apart from depth.
proc cut_box {box axis points} {
  lassign $box x0 y0 x1 y1
  set index [expr {$axis eq "x" ? 0 : 1}]
  set cut [expr {$axis eq "x" ? ($x0 + $x1) / 2.0 : ($y0 + $y1) / 2.0}]
  if {$::env(CLOCK_TREE_CUT) eq "median" && [llength $points] > 1} {
    set cut [median [lmap point $points {lindex $point $index}]]
  }
  set low_points  [lmap point $points {expr {[lindex $point $index] < $cut ? $point : [continue]}}]
  set high_points [lmap point $points {expr {[lindex $point $index] >= $cut ? $point : [continue]}}]
  if {$axis eq "x"} {
    return [list [list $x0 $y0 $cut $y1] $low_points [list $cut $y0 $x1 $y1] $high_points]
  }
  return [list [list $x0 $y0 $x1 $cut] $low_points [list $x0 $cut $x1 $y1] $high_points]
}

proc plan_tree {box splits points} {
  if {[llength $splits] == 0} {
    return [list tap $box]
  }
  set parts [list $box $points]
  foreach axis [split [lindex $splits 0] ""] {
    set next {}
    foreach {part part_points} $parts {
      lappend next {*}[cut_box $part $axis $part_points]
    }
    set parts $next
  }
  set plan [list node $box]
  foreach {part part_points} $parts {
    if {[llength $splits] > 1 || [llength $part_points] <= $::env(CLOCK_TAP_REGISTERS)} {
      lappend plan [plan_tree $part [lrange $splits 1 end] $part_points]
      continue
    }
    lappend plan {*}[split_tap $part $part_points]
  }
  return $plan
}

proc split_tap {box points} {
  if {[llength $points] <= $::env(CLOCK_TAP_REGISTERS)} {
    return [list [list tap $box]]
  }
  lassign $box x0 y0 x1 y1
  set taps {}
  foreach {half half_points} [cut_box $box [expr {$x1 - $x0 > $y1 - $y0 ? "x" : "y"}] $points] {
    lappend taps {*}[split_tap $half $half_points]
  }
  return $taps
}

proc plan_taps {plan} {
  if {[lindex $plan 0] eq "tap"} {
    return [list [lindex $plan 1]]
  }
  set boxes {}
  foreach child [lrange $plan 2 end] {
    lappend boxes {*}[plan_taps $child]
  }
  return $boxes
}

set core     [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
                   [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
set plan [plan_tree $core_box $::env(CLOCK_TREE_SPLITS) $registers]

set tap_boxes [plan_taps $plan]

proc region_of {x y} {
  set best 0
  set best_distance inf
  set k 0
  foreach box $::tap_boxes {
    lassign $box x0 y0 x1 y1
    set dx [expr {max(0.0, $x0 - $x, $x - $x1)}]
    set dy [expr {max(0.0, $y0 - $y, $y - $y1)}]
    if {$dx + $dy < $best_distance} {
      set best_distance [expr {$dx + $dy}]
      set best $k
    }
    incr k
  }
  return $best
}

# ------------------------------------------------------------------
# core_clk gates and leaf buffers by region
# ------------------------------------------------------------------

# A gate whose registers lie in several regions, or are more than a
# cluster, is cloned so that each copy drives one cluster in one region
# from its centroid. Groups of fewer than CLOCK_GATE_MIN_REGISTERS join
# the gate's nearest other group that has room. The ungated registers of each region
# are clustered behind leaf buffers the same way, so that every
# register is one gate or leaf buffer below its tap.
proc centroid {pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    set sum_x [expr {$sum_x + [lindex $pin 1]}]
    set sum_y [expr {$sum_y + [lindex $pin 2]}]
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

proc region_clusters {pins} {
  set by_region [dict create]
  foreach pin $pins {
    dict lappend by_region [region_of [lindex $pin 1] [lindex $pin 2]] $pin
  }
  set groups {}
  dict for {region members} $by_region {
    set count [expr {int(ceil([llength $members] / double($::env(CORE_CLUSTER_SIZE))))}]
    if {$count < 2} {
      lappend groups $members
      continue
    }
    foreach cluster [cluster_pins $members $count] {
      set names [lindex $cluster 1]
      lappend groups [lmap pin $members {expr {[lindex $pin 0] in $names ? $pin : [continue]}}]
    }
  }
  set small [lmap group $groups {expr {[llength $group] < $::env(CLOCK_GATE_MIN_REGISTERS) ? $group : [continue]}}]
  set kept  [lmap group $groups {expr {[llength $group] >= $::env(CLOCK_GATE_MIN_REGISTERS) ? $group : [continue]}}]
  if {[llength $kept] == 0} {
    return [list [concat {*}$groups]]
  }
  set room [expr {$::env(CORE_CLUSTER_SIZE) + $::env(CLOCK_GATE_MIN_REGISTERS)}]
  foreach group $small {
    lassign [centroid $group] x y
    set best -1
    set best_distance inf
    set k 0
    foreach other $kept {
      lassign [centroid $other] ox oy
      set distance [expr {abs($x - $ox) + abs($y - $oy)}]
      if {$distance < $best_distance && [llength $other] + [llength $group] <= $room} {
        set best_distance $distance
        set best $k
      }
      incr k
    }
    if {$best < 0} {
      lappend kept $group
    } else {
      lset kept $best [concat [lindex $kept $best] $group]
    }
  }
  return $kept
}

proc place_at {inst x y} {
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

proc move_loads {pins net} {
  foreach pin $pins {
    set iterm [lindex $pin 0]
    $iterm disconnect
    $iterm connect $net
  }
}

set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set core_sinks {}
set clone_count 0
foreach gate $core_gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set pins {}
  foreach load [$gated_net getITerms] {
    if {[$load isInputSignal]} {
      lappend pins [list $load {*}[inst_centre [$load getInst]]]
    }
  }
  set groups [region_clusters $pins]
  $gate swapMaster $gate_master
  place_at $gate {*}[centroid [lindex $groups 0]]
  lappend core_sinks [$gate findITerm CLK]
  set k 0
  foreach group [lrange $groups 1 end] {
    set clone [odb::dbInst_create $block $gate_master "[$gate getName]_clone_$k"]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set net [new_net "[$gated_net getName]_clone_$k"]
    [$clone findITerm GCLK] connect $net
    move_loads $group $net
    place_at $clone {*}[centroid $group]
    lappend core_sinks [$clone findITerm CLK]
    incr k
    incr clone_count
  }
}
puts "cts: core_clk, [llength $core_gates] gates, $clone_count clones"

set leaf_master [[ord::get_db] findMaster $::env(CORE_LEAF_BUFFER)]
set k 0
foreach group [region_clusters $ungated] {
  set leaf [odb::dbInst_create $block $leaf_master clock_leaf_core_clk_$k]
  set net  [new_net clock_leaf_net_core_clk_$k]
  [$leaf findITerm Y] connect $net
  move_loads $group $net
  place_at $leaf {*}[centroid $group]
  lappend core_sinks [$leaf findITerm A]
  incr k
}
puts "cts: core_clk, [llength $ungated] ungated registers behind $k leaf buffers"

# ------------------------------------------------------------------
# core_clk tree
# ------------------------------------------------------------------

# Taps at their regions' centres. A branch point sits at its box's
# centre in an H-tree, and at the mean of its children's places where
# the cuts follow the medians.
proc place_plan {plan} {
  lassign [lindex $plan 1] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  if {[lindex $plan 0] eq "tap"} {
    return [list tap [lindex $plan 1] $x $y]
  }
  set children [lmap child [lrange $plan 2 end] {place_plan $child}]
  if {$::env(CLOCK_TREE_CUT) eq "median"} {
    set x [expr {[tcl::mathop::+ {*}[lmap child $children {lindex $child 2}]] / [llength $children]}]
    set y [expr {[tcl::mathop::+ {*}[lmap child $children {lindex $child 3}]] / [llength $children]}]
  }
  return [list node [lindex $plan 1] $x $y {*}$children]
}

set tree_master [[ord::get_db] findMaster $::env(CLOCK_TREE_BUFFER)]
set tap_master  [[ord::get_db] findMaster $::env(CLOCK_TAP_BUFFER)]
set tap_nets    {}
set upper_nets  {}
proc build_plan {plan input level index} {
  lassign $plan kind box x y
  if {$level == 0 && $::env(CLOCK_TREE_ROOT) eq "mux"} {
    set net $input
  } elseif {$kind eq "tap"} {
    set name clock_tap_[llength $::tap_nets]
    set master $::tap_master
  } else {
    set name clock_tree_${level}_${index}
    set master $::tree_master
  }
  if {![info exists net]} {
    set buffer [odb::dbInst_create $::block $master $name]
    [$buffer findITerm A] connect $input
    lappend ::upper_nets [$input getName]
    set net [new_net ${name}_net]
    [$buffer findITerm Y] connect $net
    place_at $buffer $x $y
  }
  if {$kind eq "tap"} {
    lappend ::tap_nets $net
    return
  }
  set children [lrange $plan 4 end]
  set k 0
  foreach child $children {
    build_plan $child $net [expr {$level + 1}] [expr {[llength $children] * $index + $k}]
    incr k
  }
}

# The clock_mux drives the first branch point, or with CLOCK_TREE_ROOT
# set to mux, the first level of branches itself. Its RVT cell took
# 53 ps at SS with one buffer's load, so it takes the LVT twin.
set mux [[$core_root getFirstOutput] getInst]
$mux swapMaster [[ord::get_db] findMaster $::env(CLOCK_MUX_CELL)]
build_plan [place_plan $plan] $core_root 0 0

# Gates and leaf buffers go to the tap of their region
set tap_loads [dict create]
foreach sink $core_sinks {
  lassign [inst_centre [$sink getInst]] x y
  set region [region_of $x $y]
  $sink disconnect
  $sink connect [lindex $tap_nets $region]
  dict incr tap_loads $region
}
set plan_report {}
set k 0
foreach box $tap_boxes net $tap_nets {
  set registers_below 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set output [[$iterm getInst] getFirstOutput]
    foreach load [[$output getNet] getITerms] {
      incr registers_below [$load isInputSignal]
    }
  }
  set loads [expr {[dict exists $tap_loads $k] ? [dict get $tap_loads $k] : 0}]
  lappend plan_report [format "tap %2d  box %6.1f %6.1f %6.1f %6.1f  %3d gates and leaf buffers  %4d registers" \
    $k {*}$box $loads $registers_below]
  incr k
}

# A tap with no sink is left out
set empty_taps {}
set kept_taps  {}
foreach net $tap_nets {
  if {[llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
    lappend kept_taps $net
  } else {
    lappend empty_taps $net
  }
}
foreach net $empty_taps {
  odb::dbInst_destroy [[$net getFirstOutput] getInst]
  odb::dbNet_destroy $net
}
set tap_nets $kept_taps

report_to $report_dir/clock_plan.rpt {
  puts "splits $::env(CLOCK_TREE_SPLITS), cut at $::env(CLOCK_TREE_CUT)"
  puts [join $plan_report \n]
}
puts "cts: core_clk tree with [llength $tap_nets] taps"

detailed_placement
log_elapsed core_clk_tree

# ------------------------------------------------------------------
# Clock tree synthesis
# ------------------------------------------------------------------

# The builder works from the other clocks' roots and from their gates'
# outputs. Left to find its own roots, it balanced the gated branches
# with chains of up to 20 delay buffers, for 755 ps of insertion at SS.
set tree_nets $leaf_nets
dict for {port net} $root_nets {
  if {$port ne "core_clk"} {
    lappend tree_nets [$net getName]
  }
}
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst] && ![dict exists $core_gate_names [$inst getName]] && ![string match *_clone_* [$inst getName]]} {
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
# leaves (on core_clk, the nearest tap), so that it is clocked about one
# buffer delay before the registers around it, as planned for the bank
# read path.
set sram_report {}
foreach entry $sram_pins {
  lassign $entry iterm port
  if {$port eq "core_clk"} {
    set buffers [lmap net $tap_nets {[$net getFirstOutput] getInst}]
  } else {
    set buffers [tree_buffers [dict get $root_nets $port]]
  }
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
  if {$port eq "core_clk"} {
    set candidates $buffers
  }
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
# core_clk balance
# ------------------------------------------------------------------

# A gate or leaf buffer whose registers arrive early gets a delay buffer
# in front of it, one a round, judged at SS on global routing. The
# placement estimate misjudged the routed upper tree by 20 to 45 ps a
# tap in earlier trees.
proc subtree_arrivals {} {
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[$iterm getInst] isBlock]} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    dict lappend arrivals [[$driver getInst] getName] [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set balance_count 0
for {set round 0} {$round < $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
  global_route -allow_congestion -congestion_iterations $::env(CLOCK_BALANCE_ROUTE_ITERATIONS)
  estimate_parasitics -global_routing
  set arrivals [subtree_arrivals]
  set latest 0
  foreach sink $core_sinks {
    set name [[$sink getInst] getName]
    if {[dict exists $arrivals $name]} {
      set latest [expr {max($latest, [tcl::mathfunc::max {*}[dict get $arrivals $name]])}]
    }
  }
  set floor [expr {$latest - $::env(CLOCK_BALANCE_SKEW_PS)}]
  set step  $::env(CLOCK_BALANCE_STEP_PS)
  set added 0
  foreach sink $core_sinks {
    set name [[$sink getInst] getName]
    if {![dict exists $arrivals $name]} continue
    set first [tcl::mathfunc::min {*}[dict get $arrivals $name]]
    set last  [tcl::mathfunc::max {*}[dict get $arrivals $name]]
    if {$floor - $first <= $step / 2.0 || $latest - $last <= $step} continue
    lassign [inst_centre [$sink getInst]] x y
    insert_buffer -buffer_cell $::env(CLOCK_BALANCE_CELL) \
      -load_pins [get_pins $name/[[$sink getMTerm] getName]] \
      -location [list $x $y] -buffer_name clock_balance_${round}_${added}_ -net_name clock_balance_net_${round}_${added}_
    incr added
  }
  incr balance_count $added
  puts [format "cts: balance round %d, latest register %.1f ps, floor %.1f ps, %d gates and leaf buffers delayed" \
    $round $latest $floor $added]
  if {$added == 0} break
  set locked {}
  foreach inst [$block getInsts] {
    if {![string match clock_balance_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
puts "cts: core_clk balance, $balance_count delay buffers"
log_elapsed balance

# ------------------------------------------------------------------
# Scan order by leaf cluster
# ------------------------------------------------------------------

# With the tree in place, each chain is ordered again inside its domain
# runs so that a shift hop mostly stays under one gate clone or leaf
# buffer (specification, Scan). The chain list of this stage replaces
# the stitch's for the checks on later databases.
source [file join [file dirname [info script]] lib scan_trace.tcl]
source [file join [file dirname [info script]] lib scan_order.tcl]
set chain_rows [scan_order_chains $block $::env(SCAN_CHAIN_COUNT)]
set file [open $report_dir/scan_chains.txt w]
puts $file [format "# %-6s %-8s %-7s %-9s %s" chain position kind domain instance]
foreach row $chain_rows {
  puts $file [format "%-8s %-8s %-7s %-9s %s" {*}$row]
}
close $file
log_elapsed scan_order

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
# clock_mux, and on core_clk down to the taps' inputs. Double width left
# Rect Only markers where the wide wires met their vias on M4 and M5.
create_ndr -name clock_trunk -spacing *2
set trunk_names $upper_nets
foreach port $::env(CLOCK_PORTS) {
  lappend trunk_names [[[$block findBTerm $port] getNet] getName] [[dict get $root_nets $port] getName]
}
set trunk_names [lsort -unique $trunk_names]
foreach name $trunk_names {
  assign_ndr -ndr clock_trunk -net $name
}
puts "cts: trunk rule on [llength $trunk_names] nets"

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
