# ====================================================================
# final.tcl   fill, supplies and the final views
# ====================================================================

source [file join [file dirname [info script]] lib common.tcl]

load_stage eco_wire

set final_dir [stage_dir final]

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

# Plain fillers only, since decap cells placed after routing can break
# spacing to the wires on M1. Each flavour's cells need the filler of
# their own implant (DPL-0050 with RVT fillers alone).
filler_placement $::env(FILL_CELLS)
check_placement -verbose
log_elapsed fill

global_connect
require_supplies

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

# Verilog allows no cell and net of one name, and the netlist of the
# sign-off checks is written from this database
set block     [ord::get_db_block]
set net_names [dict create]
foreach net [$block getNets] {
  dict set net_names [$net getName] 1
}
set clashes {}
foreach inst [$block getInsts] {
  if {[dict exists $net_names [$inst getName]]} {
    lappend clashes [$inst getName]
  }
}
if {[llength $clashes]} {
  error "[llength $clashes] cells share a name with a net, first [lrange $clashes 0 4]"
}

save_stage final
write_def     $final_dir/$top.def
# Fillers of every flavour, since each flavour's rows need their own
# implant; the netlist leaves them out
write_verilog -remove_cells $::env(FILL_CELLS) $final_dir/$top.v
log_elapsed views

report_to $final_dir/design.rpt {
  report_design_area
}
