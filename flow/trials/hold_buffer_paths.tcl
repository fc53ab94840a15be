# ====================================================================
# hold_buffer_paths.tcl   trial: the paths through listed hold buffers
# ====================================================================
#
# A reading of a routed database, not a stage of the flow. For every
# cell named in TRIAL_NAMES it writes, in one mode (TRIAL_MODE func or
# shift) at TRIAL_CORNER with the database's extracted parasitics, the
# worst hold path and the worst setup path through the cell: start and
# end pins, the clock tree of each, and the slacks in ps. Lines go to
# TRIAL_OUT.

source [file join [file dirname [info script]] .. lib common.tcl]

read_db $::env(TRIAL_DB)
source [file join [file dirname [info script]] .. lib scan_trace.tcl]
read_corner_libs $::env(TRIAL_CORNER)
set ::clock_tree_built 1
read_constraints [expr {$::env(TRIAL_MODE) eq "func" ? $::env(SDC) : $::env(SHIFT_SDC)}]
read_spef -corner $::env(TRIAL_CORNER) $::env(TRIAL_SPEF)
set block [ord::get_db_block]

proc tree_of {pin} {
  if {[llength [get_ports -quiet [get_full_name $pin]]]} {
    return port
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return [expr {[$inst isBlock] ? "sram" : "none"}]
  }
  return [clock_domain [$clock getNet]]
}

proc pin_kind {pin} {
  if {[llength [get_ports -quiet [get_full_name $pin]]]} {
    return port
  }
  set cell [get_cells -of_objects $pin]
  if {[string match fake* [get_property $cell ref_name]]} {
    return sram
  }
  return [get_property $pin lib_pin_name]
}

set out [open $::env(TRIAL_OUT) w]
set file [open $::env(TRIAL_NAMES)]
set names [split [string trim [read $file]] \n]
close $file
foreach name $names {
  set line [list $name [get_property [get_cells $name] ref_name]]
  foreach delay {min max} {
    set path [lindex [find_timing_paths -through [get_pins $name/A] -path_delay $delay -group_path_count 1] 0]
    if {$path eq ""} {
      lappend line none - - - - -
      continue
    }
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    lappend line [get_full_name $start] [tree_of $start] [get_full_name $end] [pin_kind $end] [tree_of $end] \
      [format %.1f [get_property $path slack]]
  }
  puts $out [join $line " "]
}
close $out
puts "hold_buffer_paths: [llength $names] cells"
