# ====================================================================
# path_slack.tcl   trial: one register-to-register path in func
# ====================================================================
#
# A reading of a routed database, not a stage of the flow. It reports
# the worst setup path in func at TRIAL_CORNER from register TRIAL_FROM
# to register TRIAL_TO (instance names), on the parasitics in
# TRIAL_SPEF, and the delay cells on it.

source [file join [file dirname [info script]] .. lib common.tcl]

read_db $::env(TRIAL_DB)
suppress_message STA 1212
set corner $::env(TRIAL_CORNER)
read_corner_libs $corner
set ::clock_tree_built 1
read_constraints $::env(SDC)
read_spef -corner $corner $::env(TRIAL_SPEF)

set from [get_cells $::env(TRIAL_FROM)]
set to   [get_cells $::env(TRIAL_TO)]
report_checks -from $from -to $to -path_delay max -format full -digits 1 -fields {input_pin}
set path [lindex [find_timing_paths -from $from -to $to -path_delay max] 0]
set delay_cells 0
foreach point [get_property $path points] {
  set pin [get_property $point pin]
  if {[string match HB* [get_property [get_cells -of_objects $pin] ref_name]] &&
      [get_property $pin direction] eq "output"} {
    incr delay_cells
  }
}
puts [format "path_slack: %s to %s at %s, setup slack %.1f ps, %d delay cells on the path" \
  $::env(TRIAL_FROM) $::env(TRIAL_TO) $corner [get_property $path slack] $delay_cells]
