# ====================================================================
# eco_vt_skew.tcl   port-register skew by LVT swaps in the clock tree
# ====================================================================

source [file join [file dirname [info script]] lib common.tcl]
source [file join [file dirname [info script]] lib timing.tcl]
source [file join [file dirname [info script]] lib ports.tcl]

# Sign-off measures each port register's clock arrival at SS against
# the mean arrival over all registers of its clock, the arrival taken
# between the early and the late edge (without the derates). That needs
# the early arrival at SS, which a session with the fast corner loaded
# too does not give, so this step has a session of its own at SS; the
# threshold-voltage session that follows loads SS and FF and takes the
# swaps back if they cost hold at FF.
#
# Where a port register arrives later than the target, an RVT buffer of
# the tree branch above it, from the register up to its leaf buffer,
# takes its LVT twin (clock buffers stay LVT or RVT, as the specification
# asks): same footprint and pins, no wire changes. Each
# candidate is tried on its own, and the one that most reduces the
# clock's worst port-register spread is kept, if setup and hold at SS
# do not get worse. Early registers are reported and left alone.
load_stage eco
set corner SS
read_corner_libs $corner
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
read_constraints $::env(SDC)

set block      [ord::get_db_block]
set db         [ord::get_db]
set report_dir [stage_dir eco_vt]
read_spef -corner $corner [file join [stage_dir eco] $top.spef]

proc arrival {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

proc clock_mean {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_pin $pin] getInst] isBlock]} continue
    if {[lsearch -exact [lmap c [get_property $pin clocks] {get_name $c}] $clock] < 0} continue
    set sum [expr {$sum + [arrival $pin]}]
    incr count
  }
  if {$count == 0} {
    error "no register on $clock"
  }
  return [expr {$sum / $count}]
}

# Worst port register as {deviation pin}, the deviation signed
proc worst_port_register {clock pins} {
  set mean  [clock_mean $clock]
  set worst {0.0 ""}
  foreach pin $pins {
    set deviation [expr {[arrival $pin] - $mean}]
    if {abs($deviation) > abs([lindex $worst 0])} {
      set worst [list $deviation $pin]
    }
  }
  return $worst
}

proc worst_setup {} {
  set worst inf
  foreach path [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc worst_hold {} {
  set worst inf
  foreach path [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# RVT buffers of the tree above a clock pin, up to and including the
# first leaf buffer, with their LVT twin
proc branch_buffers {pin} {
  set buffers {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  for {set step 0} {$step < 12 && $net ne "NULL"} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} break
    if {[regexp {^(.*_ASAP7_75t_)R$} $master -> stem]} {
      set twin [$::db findMaster ${stem}L]
      if {$twin ne "NULL"} {
        lappend buffers [list $inst $twin]
      }
    }
    if {$master eq $::env(CLOCK_LEAF_BUFFER)} break
    set net [[$inst findITerm A] getNet]
  }
  return $buffers
}

set margin  $::env(ECO_VT_SETUP_MARGIN_PS)
set swapped {}
dict for {clock target} $::env(ECO_VT_PORT_SKEW_PS) {
  lassign [group_ports [dict get $port_groups $clock]] inputs outputs
  set pins [register_clock_pins [port_registers $inputs $outputs] $clock]
  for {set round 0} {$round < $::env(ECO_VT_ROUNDS)} {incr round} {
    lassign [worst_port_register $clock $pins] deviation pin
    if {abs($deviation) <= $target} {
      puts [format "eco_vt_skew: %s, %d port registers within %.1f ps of the mean (worst %.1f ps)" \
        $clock [llength $pins] $target $deviation]
      break
    }
    if {$deviation < 0} {
      puts [format "eco_vt_skew: %s port register %s %.1f ps early, left alone" $clock [get_full_name $pin] $deviation]
      break
    }
    set setup_before [worst_setup]
    set hold_before  [worst_hold]
    set best {}
    foreach candidate [branch_buffers $pin] {
      lassign $candidate inst twin
      set master [$inst getMaster]
      $inst swapMaster $twin
      set after [lindex [worst_port_register $clock $pins] 0]
      if {abs($after) < abs($deviation) - 0.5
          && [worst_setup] >= min($setup_before, $margin)
          && [worst_hold] >= min($hold_before, 0.0)
          && ($best eq "" || abs($after) < abs([lindex $best 2]))} {
        set best [list $inst $twin $after $master]
      }
      $inst swapMaster $master
    }
    if {$best eq ""} {
      puts [format "eco_vt_skew: %s port register %s %.1f ps late, no swap above it helps" $clock [get_full_name $pin] $deviation]
      break
    }
    lassign $best inst twin after master
    $inst swapMaster $twin
    lappend swapped [list [$inst getName] [$master getName] [$twin getName]]
    puts [format "eco_vt_skew: %s worst port register %.1f ps from the mean, %s to LVT, now %.1f ps" \
      $clock $deviation [$inst getName] $after]
  }
}
log_elapsed port_skew_swaps

global_connect
require_supplies
save_stage eco_vt
log_elapsed saved

# The threshold-voltage session reads this list back
report_to $report_dir/port_skew_swaps.rpt {
  foreach entry $swapped {
    puts [format "%-70s %-28s %s" {*}$entry]
  }
}
