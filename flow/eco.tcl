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

global_route -start_incremental

# The tree's double-width rule leaves Rect Only markers where the wide
# wires meet their vias on M4 and M5 (18 in run 15, all on the clock
# ports and the trunk). Those nets keep double spacing at the default
# width and are routed again.
set wide_rule [$block findNonDefaultRule clock_trunk]
set respaced {}
if {$wide_rule ne "NULL"} {
  create_ndr -name clock_trunk_spacing -spacing *2
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq $wide_rule} {
      assign_ndr -ndr clock_trunk_spacing -net [$net getName]
      lappend respaced $net
    }
  }
}
puts "eco: [llength $respaced] nets moved to the spacing-only rule"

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

# Wires of every net on a changed cell are routed again
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $respaced {
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
puts "eco: [dict size $touched] nets routed again"
log_elapsed global_route

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

# A detailed route over the old wires stopped with DRT-1231 on a pin
# beside a new cell, on a net that was not touched. Every signal wire is
# therefore removed, and the router works again from the guides, which
# the untouched nets keep from the route stage.
if {[dict size $touched]} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "net [$net getName] has no routing guide"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
  log_elapsed detailed_route
}

global_connect
require_supplies

save_stage eco
log_elapsed saved

# ------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $report_dir/$top.spef
foreach corner $corners {
  read_spef -corner $corner $report_dir/$top.spef
}
report_to $report_dir/slack_by_clock.rpt {
  report_all_slacks $corners
}
report_to $report_dir/paths.rpt {
  foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -endpoint_path_count 1 -format end
    report_checks -path_delay min -scenes $corner -group_path_count 10 -endpoint_path_count 1 -format end
  }
}
log_elapsed reports
