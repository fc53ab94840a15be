# ====================================================================
# pins.tcl   port placement by side from the port names
# ====================================================================

# Ports whose names match any of the patterns, in bit order
proc ports_matching {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Track centres of a layer across its preferred direction, in um
proc track_positions {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [$::block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set lines [$grid getGridY]
  } else {
    set lines [$grid getGridX]
  }
  return [lmap line $lines {expr {double($line) / $::dbu}}]
}

set pin_tracks(west)  [track_positions $::env(PIN_LAYER_HORIZONTAL)]
set pin_tracks(east)  $pin_tracks(west)
set pin_tracks(north) [track_positions $::env(PIN_LAYER_VERTICAL)]
set pin_tracks(south) $pin_tracks(north)

# Spreads ports along one edge around a centre, each on its own track
proc place_edge_pins {names edge center pitch} {
  set tracks $::pin_tracks($edge)
  set step   [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set stride [expr {max(1, round($pitch / $step))}]
  set first  [expr {$center - ([llength $names] - 1) * $stride * $step / 2.0}]
  set index  [expr {max(0, round(($first - [lindex $tracks 0]) / $step))}]
  set depth  $::env(PIN_DEPTH)

  foreach name $names {
    set along [lindex $tracks $index]
    if {$along eq ""} {
      error "no track left for $name on the $edge edge"
    }
    switch $edge {
      west  { set location [list 0 $along];            set size [list $depth 0.024] }
      east  { set location [list $::width $along];     set size [list $depth 0.024] }
      south { set location [list $along 0];            set size [list 0.024 $depth] }
      north { set location [list $along $::height];    set size [list 0.024 $depth] }
    }
    set layer [expr {$edge in {west east} ? $::env(PIN_LAYER_HORIZONTAL) : $::env(PIN_LAYER_VERTICAL)}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index $stride
  }
}

# ------------------------------------------------------------------
# West, channel PHYs
# ------------------------------------------------------------------

# Each channel's pins face its FIFO
foreach channel {0 1} {
  set fifo [macro "g_channel\[$channel\].u_ingress.u_fifo.u_ram"]
  set fifo_box [$fifo getBBox]
  set fifo_center [expr {([$fifo_box yMin] + [$fifo_box yMax]) / 2.0 / $dbu}]
  place_edge_pins [ports_matching "ch${channel}_*"] west $fifo_center $::env(WEST_PIN_PITCH)
}

# ------------------------------------------------------------------
# East, read port and descriptors
# ------------------------------------------------------------------

# core_clk enters at the midline, where the mapper band meets the edge
set east_ports [ports_matching {llr_* cw_* core_rst_n}]
set half [expr {[llength $east_ports] / 2}]
set east_ports [concat [lrange $east_ports 0 [expr {$half - 1}]] core_clk [lrange $east_ports $half end]]
place_edge_pins $east_ports east $midline $::env(EAST_PIN_PITCH)

# ------------------------------------------------------------------
# North, AHB-Lite
# ------------------------------------------------------------------

place_edge_pins [ports_matching {h* irq}] north [expr {$width / 2.0}] $::env(NORTH_PIN_PITCH)

# ------------------------------------------------------------------
# South, scan and test
# ------------------------------------------------------------------

place_edge_pins [ports_matching {scan_* test_mode}] south [expr {$width / 2.0}] $::env(SOUTH_PIN_PITCH)

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a side: $unplaced"
}
