# ====================================================================
# clocks.tcl   clock arrival at the registers of each tree
# ====================================================================

# Clock arrival at the registers of each clock, late at SS and early
# at FF as the sessions' worst values give them, SRAM pins apart
proc report_register_latency {} {
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins] {
    set kind [expr {[[[sta::sta_to_db_pin $pin] getInst] isBlock] ? "sram" : "registers"}]
    foreach clock [get_property $pin clocks] {
      set name [get_name $clock]
      dict lappend arrivals "$name $kind" \
        [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
  }
  puts [format "%-10s %-9s %6s  %-22s %-22s" clock sinks count "late min/max/skew" "early min/max/skew"]
  foreach key [lsort [dict keys $arrivals]] {
    set late  [lmap pair [dict get $arrivals $key] {lindex $pair 0}]
    set early [lmap pair [dict get $arrivals $key] {lindex $pair 1}]
    lassign [list [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]] late_min late_max
    lassign [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]] early_min early_max
    puts [format "%-10s %-9s %6d  %6.1f %6.1f %6.1f    %6.1f %6.1f %6.1f" {*}$key [llength $late] \
      $late_min $late_max [expr {$late_max - $late_min}] $early_min $early_max [expr {$early_max - $early_min}]]
  }
}
