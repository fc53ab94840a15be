# ====================================================================
# balance_trial.tcl   trial: delay the early core_clk subtrees
# ====================================================================
#
# A trial on a stage database, not a stage of the flow. Each clock gate
# and leaf buffer of core_clk roots a subtree. A subtree whose earliest
# register arrives more than BALANCE_SKEW_PS before the latest register
# gets a buffer (BALANCE_CELL) in front of its root pin, round by round,
# while the hold slack of its registers' inputs and the setup slack of
# their outputs stay above BALANCE_MARGIN_PS plus the buffer's delay.
# The cells are legalized, the other cells kept where they are, and the
# trial database is written with its clock spread and slacks. Nothing
# is routed: with TRIAL_SPEF the standing nets keep their extracted
# parasitics and only the new and split nets are estimated.

source [file join [file dirname [info script]] .. lib common.tcl]
source [file join [file dirname [info script]] .. lib timing.tcl]

read_db $::env(TRIAL_DB)
set corners {SS FF}
read_corner_libs $corners
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set ::clock_tree_built 1
read_constraints $::env(SDC)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set skew   $::env(BALANCE_SKEW_PS)
set margin $::env(BALANCE_MARGIN_PS)
set step   $::env(BALANCE_STEP_PS)
set cell   $::env(BALANCE_CELL)

proc parasitics {} {
  estimate_parasitics -placement
  if {[info exists ::env(TRIAL_SPEF)] && $::env(TRIAL_SPEF) ne ""} {
    foreach corner $::corners {
      read_spef -corner $corner $::env(TRIAL_SPEF)
    }
  }
}

proc subtree_root_of {iterm} {
  set net [$iterm getNet]
  for {set s 0} {$s < 12} {incr s} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst findITerm CLK] }
    if {[string match clock_leaf_* [$inst getName]]} { return [$inst findITerm A] }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# Worst slack over a cell's data inputs (hold) and outputs (setup)
proc cell_slacks {inst} {
  set hold inf
  set setup inf
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[sta::is_clock $pin]} continue
    set dir [get_property $pin direction]
    if {$dir eq "input"} {
      set s [get_property $pin slack_min]
      if {$s ne "" && $s ne "INF" && $s < $hold} { set hold $s }
    } elseif {$dir eq "output"} {
      set s [get_property $pin slack_max]
      if {$s ne "" && $s ne "INF" && $s < $setup} { set setup $s }
    }
  }
  return [list $hold $setup]
}

proc spread {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_pin $pin] getInst] isBlock]} continue
    if {"core_clk" ni [lmap c [get_property $pin clocks] {get_name $c}]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  return [list [lindex $arrivals 0] [lindex $arrivals end]]
}

parasitics
puts [format "balance_trial: before, core_clk registers %.1f to %.1f ps (late, worst corner)" {*}[spread]]
report_all_slacks $corners

set total 0
for {set round 0} {$round < 8} {incr round} {
  set subtrees [dict create]
  set latest 0
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[$iterm getInst] isBlock]} continue
    if {"core_clk" ni [lmap c [get_property $pin clocks] {get_name $c}]} continue
    set arrival [get_property $pin arrival_max_rise]
    set latest [expr {max($latest, $arrival)}]
    set root [subtree_root_of $iterm]
    if {$root eq ""} continue
    dict lappend subtrees [[$root getInst] getName]/[[$root getMTerm] getName] [list $arrival [$iterm getInst]]
  }
  set floor [expr {$latest - $skew}]
  set added 0
  set held 0
  dict for {key members} $subtrees {
    set sorted [lsort -real -index 0 $members]
    set lo [lindex $sorted 0 0]
    set hi [lindex $sorted end 0]
    if {$floor - $lo <= $step / 2.0 || $latest - $hi <= $step} continue
    set root_pin [get_pins $key]
    set root_inst [[sta::sta_to_db_pin $root_pin] getInst]
    set hold inf
    set setup inf
    foreach inst [concat [list $root_inst] [lmap m $members {lindex $m 1}]] {
      lassign [cell_slacks $inst] h s
      set hold [expr {min($hold, $h)}]
      set setup [expr {min($setup, $s)}]
    }
    if {$hold - $step < $margin || $setup - $step < $margin} {
      incr held
      continue
    }
    set box [$root_inst getBBox]
    insert_buffer -buffer_cell $cell -load_pins [list $root_pin] \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
      -buffer_name clock_balance_${round}_${added}_ -net_name clock_balance_net_${round}_${added}_
    incr added
  }
  incr total $added
  puts [format "balance_trial: round %d, latest %.1f ps, floor %.1f ps, %d subtrees, %d delayed, %d held back by slack" \
    $round $latest $floor [dict size $subtrees] $added $held]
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
  parasitics
}
puts "balance_trial: $total buffers"
puts [format "balance_trial: after, core_clk registers %.1f to %.1f ps (late, worst corner)" {*}[spread]]
report_all_slacks $corners
write_db $::env(TRIAL_OUT)
