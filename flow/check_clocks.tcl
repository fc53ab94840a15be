# ====================================================================
# check_clocks.tcl   skew and insertion of each clock tree
# ====================================================================

source [file join [file dirname [info script]] lib common.tcl]

# One corner a session. With several corners loaded, the arrivals that
# OpenSTA gives for one corner can take clock latencies of another.
set corner $::env(CHECK_CORNER)

read_db $::env(CHECK_DB)
suppress_message STA 1212
read_corner_libs $corner
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

set ::clock_tree_built 1
read_constraints $::env(SDC)

set failures 0
proc check {name passed detail} {
  puts [format "%-5s %-20s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

# Every driver on a clock network must be in the SPEF. Unread input
# ports and other data nets do not move the arrivals.
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef -corner $corner $::env(CHECK_SPEF)
  set parasitics "extracted, $::env(CHECK_SPEF)"
  sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![string match "Found * unannotated drivers.*" $annotation]} {
    error "report_parasitic_annotation not understood: [string range $annotation 0 200]"
  }
  set missing {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [sta::is_clock $pin]} {
      lappend missing $name
    }
  }
  check parasitics [expr {[llength $missing] == 0}] \
    [string trim "$corner: clock drivers without full parasitics [llength $missing] [lrange $missing 0 4]"]
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# The specification's limits. A run may tighten them, never loosen them.
proc limit {name value} {
  if {[info exists ::env($name)]} {
    if {$::env($name) > $value} {
      error "$name $::env($name) is above the specification's $value"
    }
    set value $::env($name)
  }
  return $value
}
set skew_limit      [limit SKEW_LIMIT_PS 80.0]
set insertion_limit [limit INSERTION_LIMIT_PS 350.0]

# ------------------------------------------------------------------
# Clock pins by clock
# ------------------------------------------------------------------

# Late arrival of the rising edge at every register clock pin, from the
# clock's edge at its port. The SRAMs hang one buffer above the leaves
# on purpose, so they are listed apart and kept out of the skew. Their
# write clocks are timing checks only and not in all_registers.
set arrivals [dict create]
proc add_sink {pin kind} {
  foreach clock [get_property $pin clocks] {
    dict lappend ::arrivals "[get_name $clock] $kind" [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
}
foreach pin [all_registers -clock_pins] {
  if {![[[sta::sta_to_db_pin $pin] getInst] isBlock]} {
    add_sink $pin registers
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      add_sink $pin sram
    }
  }
}

set spans [dict create]
puts "info  corner $corner, parasitics $parasitics, late arrivals in ps"
puts [format "info  %-9s %-9s %6s %8s %8s %8s  %s" clock sinks count min max spread "earliest and latest pin"]
foreach key [lsort [dict keys $arrivals]] {
  set sorted [lsort -real -index 0 [dict get $arrivals $key]]
  lassign [lindex $sorted 0] first first_pin
  lassign [lindex $sorted end] last last_pin
  dict set spans $key [list $first $last]
  puts [format "info  %-9s %-9s %6d %8.1f %8.1f %8.1f  %s %s" {*}$key [llength $sorted] \
    $first $last [expr {$last - $first}] $first_pin $last_pin]
}

# ------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------

# Skew is the spread of the registers' late arrivals. Insertion is the
# latest arrival at a register or an SRAM. An ideal clock arrives at 0.
foreach clock {core_clk hclk ch0_rclk ch1_rclk} {
  if {![dict exists $spans "$clock registers"] || ![get_property [get_clocks $clock] is_propagated]} {
    check $clock 0 "$corner: $clock is not propagated or reaches no register"
    continue
  }
  lassign [dict get $spans "$clock registers"] first last
  set skew [expr {$last - $first}]
  if {[dict exists $spans "$clock sram"]} {
    set last [expr {max($last, [lindex [dict get $spans "$clock sram"] 1])}]
  }
  check $clock [expr {$skew <= $skew_limit && $last <= $insertion_limit}] \
    [format "%s: skew %.1f ps, insertion %.1f ps; limits %.0f and %.0f ps" \
      $corner $skew $last $skew_limit $insertion_limit]
}

puts "check_clocks $corner: [expr {$failures ? "FAIL, $failures checks missed" : "PASS"}]"
if {$failures} {
  exit 1
}
