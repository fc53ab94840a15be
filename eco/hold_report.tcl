# ====================================================================
# hold_report.tcl   hold slack of the ECO's touched pins in one mode
# ====================================================================

source [file join [file dirname [info script]] .. flow lib common.tcl]

read_db $::env(HOLD_DB)
suppress_message STA 1212
set corners $::env(ROUTE_CORNERS)
read_corner_libs $corners
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_constraints $::env(HOLD_SDC)

# Nets that the ECO has not routed yet take the placement estimate
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $::env(HOLD_SPEF)
}

# Input pins on the touched nets
set file [open $::env(HOLD_TOUCHED)]
set names [split [string trim [read $file]] \n]
close $file
set pins {}
foreach name $names {
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name]] {
    if {[get_property $pin direction] eq "input"} {
      lappend pins $pin
    }
  }
}
if {[llength $pins] == 0} {
  error "hold_report: no pins on the touched nets"
}

# Worst hold slack of each endpoint among them, over the corners
set worst [dict create]
foreach corner $corners {
  foreach path [find_timing_paths -to $pins -path_delay min -scenes $corner -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max $::env(HOLD_REPORT_MARGIN_PS)] {
    set pin   [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $worst $pin] || $slack < [lindex [dict get $worst $pin] 0]} {
      dict set worst $pin [list $slack $corner]
    }
  }
}

# Setup through the same pins at the slow corner, which the stage reads
# as a guard: the edit must not have slowed a path that it touched
set slow [lindex $corners 0]
set setup [lindex [find_timing_paths -through $pins -path_delay max -scenes $slow -group_path_count 1] 0]
set setup_slack [expr {$setup eq "" ? "none" : [format %.1f [get_property $setup slack]]}]
set file [open $::env(HOLD_OUT).setup w]
puts $file $setup_slack
close $file
if {$setup ne ""} {
  puts "hold_report: worst setup through the touched pins at $slow $setup_slack ps, at [get_full_name [get_property $setup endpoint]]"
}

set file [open $::env(HOLD_OUT) w]
dict for {pin entry} $worst {
  puts $file [format "%s %.1f %s" $pin {*}$entry]
  puts [format "hold_report: %s %.1f ps at %s" $pin {*}$entry]
}
close $file
puts "hold_report: [llength $pins] pins read, [dict size $worst] under $::env(HOLD_REPORT_MARGIN_PS) ps"
