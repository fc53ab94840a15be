# ====================================================================
# readable_slack.tcl   trial: slack of the mapper's readability term
# ====================================================================

source [file join [file dirname [info script]] .. lib common.tcl]

read_db $::env(TRIAL_DB)
suppress_message STA 1212
set corner $::env(TRIAL_CORNER)
read_corner_libs $corner
set ::clock_tree_built 1
read_constraints $::env(SDC)
read_spef -corner $corner $::env(TRIAL_SPEF)

# Endpoints at edge t+1 that the readability term reaches
set groups {
  bank_rd_en     {u_mapper.bank_rd_en[*]$_SDFF_PN0_}
  bank_rd_addr   {u_mapper.bank_rd_addr*}
  issue_readable {u_mapper.issue_readable$_SDFF_PN0_}
  read_error     {u_mapper.read_error$_SDFF_PN0_}
  read_start     {u_mapper.read_start*}
  started        {u_mapper.started*}
  capture_block  {u_mapper.capture_block*}
  capture_valid  {u_mapper.capture_valid$_SDFF_PN0_}
}
foreach {group pattern} $groups {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] == 0} {
    error "$group: $pattern matches nothing"
  }
  puts "readable_slack: $group, [llength $cells] flops"
  set pins [get_pins -of_objects $cells -filter "direction == input"]
  report_checks -to $pins -path_delay min_max -format end -digits 1
}
report_checks -to [get_pins -of_objects [get_cells {u_mapper.bank_rd_en[*]$_SDFF_PN0_}] -filter "name == D"] \
  -path_delay max -format full_clock_expanded -digits 1 -fields {input_pin fanout}
report_checks -through [get_pins u_mapper.capture_block*/QN] -path_delay max -format full_clock_expanded -digits 1
