# ====================================================================
# port_latency.tcl   clock latency to the port registers, and the hold
#                    slack of each input group, for the controller top
# ====================================================================

source [file join [file dirname [info script]] lib common.tcl]
source [file join [file dirname [info script]] lib ports.tcl]

# One corner a session, as in check_clocks
set corner $::env(CHECK_CORNER)

read_db $::env(CHECK_DB)
suppress_message STA 1212
read_corner_libs $corner
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

set ::clock_tree_built 1
read_constraints $::env(SDC)
if {![info exists ::env(CHECK_SPEF)] || $::env(CHECK_SPEF) eq ""} {
  error "port_latency needs the extracted parasitics (CHECK_SPEF)"
}
read_spef -corner $corner $::env(CHECK_SPEF)

puts "info  corner $corner, extracted parasitics $::env(CHECK_SPEF), late arrivals of the rising edge in ps"
puts [format "info  %-9s %-14s %6s %8s %8s %8s" clock ports registers min mean max]
set failures 0
dict for {clock patterns} $port_groups {
  lassign [group_ports $patterns] inputs outputs

  # Registers that capture from an input or launch to an output of the
  # group, on this clock
  set registers [port_registers $inputs $outputs]
  set arrivals [lmap pin [register_clock_pins $registers $clock] {get_property $pin arrival_max_rise}]
  if {[llength $arrivals] == 0} {
    puts [format "FAIL  %-9s %-14s no port register on this clock" $clock [join $patterns]]
    incr failures
    continue
  }
  set sorted [lsort -real $arrivals]
  set sum 0.0
  foreach arrival $sorted {
    set sum [expr {$sum + $arrival}]
  }
  puts [format "info  %-9s %-14s %6d %8.1f %8.1f %8.1f" $clock [join $patterns] [llength $sorted] \
    [lindex $sorted 0] [expr {$sum / [llength $sorted]}] [lindex $sorted end]]

  # Worst hold slack of paths from the group's inputs
  if {[llength $inputs]} {
    set paths [find_timing_paths -from $inputs -path_delay min -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      puts [format "FAIL  %-9s %-14s no hold path from the inputs" $clock [join $patterns]]
      incr failures
    } else {
      set path [lindex $paths 0]
      puts [format "info  %-9s %-14s input hold slack %.1f ps at %s" $clock [join $patterns] \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
}

puts "port_latency $corner: [expr {$failures ? "FAIL, $failures groups not measured" : "PASS"}]"
if {$failures} {
  exit 1
}
