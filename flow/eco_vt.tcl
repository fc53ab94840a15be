# ====================================================================
# eco_vt.tcl   threshold-voltage swaps on the routed database
# ====================================================================

source [file join [file dirname [info script]] lib common.tcl]
source [file join [file dirname [info script]] lib timing.tcl]
source [file join [file dirname [info script]] lib ports.tcl]
source [file join [file dirname [info script]] lib eco.tcl]

# The last setup misses after the ECO's routing are closed by swapping
# logic cells on the failing paths to their SLVT twin. A twin has the
# same footprint and pins, so no wire changes and the routed parasitics
# stand. Flops, latches, clock gates and clock-network cells keep their
# flavour. A swap that costs hold at any corner is taken back. The
# database is the port-skew session's, which ran at SS alone.
load_stage eco_vt
set corners $::env(ROUTE_CORNERS)
read_corner_libs $corners
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
read_constraints $::env(SDC)

set block      [ord::get_db_block]
set db         [ord::get_db]
set report_dir [stage_dir eco_vt]
set spef       [file join [stage_dir eco] $top.spef]
foreach corner $corners {
  read_spef -corner $corner $spef
}
report_to $report_dir/slack_before.rpt {
  report_all_slacks $corners
}

set margin   $::env(ECO_VT_SETUP_MARGIN_PS)
set slow     [lindex $corners 0]
set swapped  {}
set reverted {}

proc worst_hold {} {
  set worst inf
  foreach corner $::corners {
    set paths [find_timing_paths -path_delay min -scenes $corner -group_path_count 1 -endpoint_path_count 1]
    foreach path $paths {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# Combinational standard cells whose SLVT twin exists
proc twin_of {inst} {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock] || [$master isSequential] || [string match ICG* $name]} {
    return ""
  }
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem flavour]} {
    return ""
  }
  set twin [$::db findMaster ${stem}SL]
  return [expr {$twin eq "NULL" ? "" : $twin}]
}

# Worst setup path at the slow corner over every path group
proc worst_setup_path {} {
  set worst ""
  foreach path [find_timing_paths -path_delay max -scenes $::slow -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    error "no setup path found at $::slow"
  }
  return $worst
}

# The port-skew swaps of the SS session are kept only if hold at every
# corner is no worse with them than without
set skew_swaps {}
set file [open $report_dir/port_skew_swaps.rpt]
foreach line [split [read $file] \n] {
  if {[string trim $line] eq ""} continue
  lassign $line name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $to} {
    error "port-skew swap not in the database: $line"
  }
  lappend skew_swaps [list $inst [$db findMaster $from] [$inst getMaster]]
}
close $file
if {[llength $skew_swaps]} {
  set hold_with [worst_hold]
  foreach entry $skew_swaps {
    [lindex $entry 0] swapMaster [lindex $entry 1]
  }
  set hold_without [worst_hold]
  if {$hold_with < min($hold_without, 0.0)} {
    puts [format "eco_vt: %d port-skew swaps taken back, hold %.1f ps with them, %.1f ps without" \
      [llength $skew_swaps] $hold_with $hold_without]
    foreach entry $skew_swaps {
      lappend reverted [[lindex $entry 0] getName]
    }
  } else {
    foreach entry $skew_swaps {
      lassign $entry inst from to
      $inst swapMaster $to
      lappend swapped [list [$inst getName] [$from getName] [$to getName]]
    }
    puts [format "eco_vt: %d port-skew swaps kept, hold %.1f ps with them, %.1f ps without" \
      [llength $skew_swaps] $hold_with $hold_without]
  }
}

set hold_floor [expr {min(0.0, [worst_hold])}]
for {set round 0} {$round < $::env(ECO_VT_ROUNDS)} {incr round} {
  set path  [worst_setup_path]
  set slack [get_property $path slack]
  if {$slack >= $margin} {
    puts [format "eco_vt: worst setup %.1f ps at %s, at or above the %.1f ps margin" $slack $slow $margin]
    break
  }
  set endpoint [get_full_name [get_property $path endpoint]]

  # Cells of the path's data part, not on a clock network
  set candidates {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[sta::is_clock $pin]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set inst [$iterm getInst]
    if {[lsearch -exact $candidates $inst] >= 0} continue
    if {[twin_of $inst] ne ""} {
      lappend candidates $inst
    }
  }
  if {[llength $candidates] == 0} {
    puts [format "eco_vt: %s at %.1f ps has no cell left to swap" $endpoint $slack]
    break
  }
  set changed {}
  foreach inst $candidates {
    lappend changed [list $inst [$inst getMaster]]
    $inst swapMaster [twin_of $inst]
  }
  if {[worst_hold] < $hold_floor} {
    foreach entry $changed {
      lassign $entry inst master
      $inst swapMaster $master
      lappend reverted [$inst getName]
    }
    puts [format "eco_vt: %s at %.1f ps, swaps taken back for hold" $endpoint $slack]
    break
  }
  foreach entry $changed {
    lappend swapped [list [[lindex $entry 0] getName] [[lindex $entry 1] getName] [[[lindex $entry 0] getMaster] getName]]
  }
  set after [get_property [worst_setup_path] slack]
  puts [format "eco_vt: round %d, %s from %.1f ps, %d cells to SLVT, worst setup now %.1f ps" \
    $round $endpoint $slack [llength $changed] $after]
}
log_elapsed vt_swaps

# ------------------------------------------------------------------
# Hold
# ------------------------------------------------------------------

# A hold miss that the routing leaves is closed the other way round:
# cells of the failing path's data part, nearest the endpoint first,
# take their RVT twin, which is slower from the same footprint. A swap
# that takes setup below the margin is taken back.
proc slow_twin_of {inst} {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock] || [$master isSequential] || [string match ICG* $name]} {
    return ""
  }
  if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $name -> stem]} {
    return ""
  }
  set twin [$::db findMaster ${stem}R]
  return [expr {$twin eq "NULL" ? "" : $twin}]
}

# Each search frees the paths of the one before, so the worst corner is
# found first and its path searched again
proc worst_hold_path {} {
  set worst_corner ""
  set worst inf
  foreach corner $::corners {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
      if {[get_property $path slack] < $worst} {
        set worst [get_property $path slack]
        set worst_corner $corner
      }
    }
  }
  if {$worst_corner eq ""} {
    return ""
  }
  foreach path [find_timing_paths -path_delay min -scenes $worst_corner -group_path_count 1 -endpoint_path_count 1] {
    if {[get_property $path slack] == $worst} {
      return $path
    }
  }
  error "worst hold path at $worst_corner not found again"
}

set hold_swaps 0
for {set round 0} {$round < $::env(ECO_VT_ROUNDS)} {incr round} {
  set path [worst_hold_path]
  if {$path eq "" || [get_property $path slack] >= 0.0} break
  set slack    [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  set candidates {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[sta::is_clock $pin]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set inst [$iterm getInst]
    if {[lsearch -exact $candidates $inst] >= 0 || [slow_twin_of $inst] eq ""} continue
    set candidates [linsert $candidates 0 $inst]
  }
  set fixed 0
  foreach inst $candidates {
    set setup_before [get_property [worst_setup_path] slack]
    set master [$inst getMaster]
    set twin   [slow_twin_of $inst]
    $inst swapMaster $twin
    if {[get_property [worst_setup_path] slack] < min($setup_before, $margin)} {
      $inst swapMaster $master
      lappend reverted [$inst getName]
      continue
    }
    lappend swapped [list [$inst getName] [$master getName] [$twin getName]]
    incr hold_swaps
    set after [worst_hold_path]
    if {$after eq "" || [get_property $after slack] > $slack} {
      set fixed 1
      break
    }
  }
  puts [format "eco_vt: hold round %d, %s at %.1f ps, %s" $round $endpoint $slack \
    [expr {$fixed ? "worst hold now [format %.1f [get_property [worst_hold_path] slack]] ps" : "no swap left"}]]
  if {!$fixed} break
}
log_elapsed hold_swaps

# ------------------------------------------------------------------
# Slew
# ------------------------------------------------------------------

# A pin over its slew limit at the slow corner gets its net's driver
# swapped to SLVT, which drives harder from the same footprint. Each
# swap is kept only if neither setup nor hold gets worse.
set slew_before [slew_violators $slow]
set slew_swaps 0
foreach name $slew_before {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  set driver ""
  foreach candidate [get_pins -of_objects $net] {
    if {[get_property $candidate direction] eq "output"} {
      set driver $candidate
    }
  }
  if {$driver eq ""} continue
  set inst [[sta::sta_to_db_pin $driver] getInst]
  if {[sta::is_clock $driver]} continue
  set twin [twin_of $inst]
  if {$twin eq ""} continue
  set setup_before [get_property [worst_setup_path] slack]
  set hold_before  [worst_hold]
  set master [$inst getMaster]
  $inst swapMaster $twin
  if {[get_property [worst_setup_path] slack] < min($setup_before, $margin) || [worst_hold] < min($hold_before, 0.0)} {
    $inst swapMaster $master
    lappend reverted [$inst getName]
    continue
  }
  lappend swapped [list [$inst getName] [$master getName] [$twin getName]]
  incr slew_swaps
}
set slew_after [slew_violators $slow]
puts "eco_vt: slew misses at $slow [llength $slew_before] before, [llength $slew_after] after, $slew_swaps drivers to SLVT"
log_elapsed slew_swaps

global_connect
require_supplies
save_stage eco_vt
log_elapsed saved

report_to $report_dir/swaps.rpt {
  puts "cells swapped to SLVT: [llength $swapped]; swaps taken back for setup or hold: [llength $reverted]"
  foreach entry $swapped {
    puts [format "%-70s %-28s %s" {*}$entry]
  }
}
report_to $report_dir/slack_by_clock.rpt {
  report_all_slacks $corners
}
