# ====================================================================
# eco.tcl   timing repair on the routed database
# ====================================================================

source [file join [file dirname [info script]] lib common.tcl]
source [file join [file dirname [info script]] lib timing.tcl]

load_stage route
set corners $::env(ROUTE_CORNERS)
read_corner_libs $corners
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

set ::clock_tree_built 1
read_constraints $::env(SDC)
set_dont_use $::env(DONT_USE_CELLS)

set block      [ord::get_db_block]
set report_dir [stage_dir eco]
set spef       [file join [stage_dir route] $top.spef]

foreach corner $corners {
  read_spef -corner $corner $spef
}
report_to $report_dir/slack_before.rpt {
  report_all_slacks $corners
}

# ------------------------------------------------------------------
# Repair on extracted parasitics
# ------------------------------------------------------------------

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The scan enable and test_mode trees are repaired with their
# functional hold lifted, since repair leaves a held net alone.
unset_case_analysis [get_ports "$::env(SCAN_ENABLE_PORT) test_mode"]
repair_design
set_case_analysis 0 [get_ports "$::env(SCAN_ENABLE_PORT) test_mode"]
log_elapsed repair_design

repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 -max_passes 5
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
set_dont_use $::env(HOLD_CELLS)
log_elapsed repair_timing

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] cells added or resized"

# Only the new and resized cells may move in legalization
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $changed $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

global_connect
require_supplies

save_stage eco
log_elapsed saved
