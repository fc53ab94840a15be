# ====================================================================
# final.tcl   fill, supplies and the final views
# ====================================================================

source [file join [file dirname [info script]] lib common.tcl]

load_stage route

set final_dir [stage_dir final]

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

# Plain fillers only, since decap cells placed after routing can break
# spacing to the wires on M1
filler_placement $::env(FILL_CELLS)
check_placement -verbose
log_elapsed fill

global_connect
require_supplies

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

save_stage final
write_def     $final_dir/$top.def
write_verilog $final_dir/$top.v
log_elapsed views

report_to $final_dir/design.rpt {
  report_design_area
}
