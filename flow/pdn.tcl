# ====================================================================
# pdn.tcl   power grid and the controller's M7 corridors
# ====================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# M7 corridors
# ------------------------------------------------------------------

# Three corridors, each one ninth of the die width, with equal gaps
# between them and to both edges
set corridor_width [expr {$width / 9.0}]
set corridor_gap   [expr {($width - $::env(CORRIDOR_COUNT) * $corridor_width) / ($::env(CORRIDOR_COUNT) + 1)}]
set corridors {}
for {set k 0} {$k < $::env(CORRIDOR_COUNT)} {incr k} {
  set x0 [expr {$corridor_gap + $k * ($corridor_width + $corridor_gap)}]
  lappend corridors [list $x0 [expr {$x0 + $corridor_width}]]
}

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Strap widths and pitches follow the drop budget of the specification's
# power grid section
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $::env(M5_STRAP_PITCH) -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch $::env(M6_STRAP_PITCH) -offset 0.513

# M7 carries the grid only between the corridors, where it takes the
# vias up to M8. Each gap gets as many strap pairs as fit its width
# with a clearance to the corridors.
set m7_width     0.544
set m7_spacing   0.544
set m7_pitch     $::env(M7_STRAP_PITCH)
set m7_clearance 1.0
set gap_edges [concat 0 {*}$corridors $width]
foreach {gap_x0 gap_x1} $gap_edges {
  set from  [expr {max($gap_x0, $core_x0) + $m7_clearance}]
  set until [expr {min($gap_x1, $core_x1) - $m7_clearance}]
  set pair  [expr {2 * $m7_width + $m7_spacing}]
  set count [expr {int(floor(($until - $from - $pair) / $m7_pitch)) + 1}]
  if {$count < 1} continue
  set offset [expr {$from + (($until - $from) - (($count - 1) * $m7_pitch + $pair)) / 2.0 - $core_x0}]
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing \
    -pitch $m7_pitch -offset $offset -number_of_straps $count
}

# M8 and M9 carry only the supplies, both at their widest (2 um, the
# deck's M9.W.5 limit), because the kit gives both the sheet resistance
# of the lower layers. Each layer's pairs are centred in the core, so
# that both rails reach the edges alike.
proc centred_offset {extent width spacing pitch} {
  set pair  [expr {2 * $width + $spacing}]
  set count [expr {int(floor(($extent - $pair) / $pitch)) + 1}]
  return [expr {($extent - ($count - 1) * $pitch - $pair) / 2.0}]
}
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch $::env(M8_STRAP_PITCH) \
  -offset [centred_offset $core_height 2.0 1.0 $::env(M8_STRAP_PITCH)]
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch $::env(M9_STRAP_PITCH) \
  -offset [centred_offset $core_width 2.0 1.0 $::env(M9_STRAP_PITCH)]

# Cut pitches keep the stacked vias inside the deck's V6 and V8 spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------

# The macros' supply pins are M4 bars, reached from the M5 straps. The
# core grid stops PDN_MACRO_HALO from each macro, two rows inside the
# placement halo: at the placement halo itself, the rail on the edge of
# the last row next to a macro pair got no via stack to M5 over 43 um.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} \
  -orient {R0 R180 MX MY} -halo [lrepeat 4 $::env(PDN_MACRO_HALO)]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ------------------------------------------------------------------
# Corridor blockages
# ------------------------------------------------------------------

# The corridors are closed to the block's own M7 wires and to the vias
# that land on M7, over the full height of the die.
foreach corridor $corridors {
  lassign $corridor x0 x1
  foreach layer_name {V6 M7 V7} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] \
      [expr {round($x0 * $dbu)}] 0 [expr {round($x1 * $dbu)}] [expr {round($height * $dbu)}]
  }
}

puts "corridors: [lmap corridor $corridors {format {%.3f-%.3f} {*}$corridor}]"
