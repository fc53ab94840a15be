# ====================================================================
# place.tcl   global placement, repair and placed timing
# ====================================================================

source [file join [file dirname [info script]] lib common.tcl]

load_stage floorplan
read_corner_libs $::env(PLACE_CORNERS)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

set ::clock_tree_built 0
read_constraints $::env(SDC)
require_constrained

# Repair keeps to the cells that synthesis may use. Without the list it
# searched the small and scan cells too and took seven times as long.
set_dont_use $::env(DONT_USE_CELLS)

set report_dir [stage_dir place]

# ------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------

global_placement -density $::env(PLACE_DENSITY)
log_elapsed global_placement

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

estimate_parasitics -placement
repair_design
log_elapsed repair_design

# Setup repair sizes and swaps threshold voltage on the lane loops, which
# miss by up to 580 ps at placement with the synthesized sizes.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 -max_passes 5
log_elapsed repair_timing

detailed_placement
check_placement -verbose
log_elapsed detailed_placement

global_connect
require_supplies

save_stage place
log_elapsed saved

# ------------------------------------------------------------------
# Placed timing at SS
# ------------------------------------------------------------------

estimate_parasitics -placement

report_to $report_dir/slack_by_clock.rpt {
  report_clock_slacks
  report_tns
  report_wns
}
report_to $report_dir/paths.rpt {
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
}
report_to $report_dir/worst_path.rpt {
  report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
report_to $report_dir/design.rpt {
  report_design_area
  report_cell_usage
}

save_layout_image $report_dir/$top.png
save_layout_image $report_dir/${top}_small.png 360
log_elapsed reports
