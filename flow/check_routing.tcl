# ====================================================================
# check_routing.tcl   M7 corridors, utilization and wire length
# ====================================================================

source [file join [file dirname [info script]] lib common.tcl]

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set failures 0
proc check {name passed detail} {
  puts [format "%-5s %-20s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Boxes are lists {x0 y0 x1 y1} in database units
proc in_corridor {box} {
  lassign $box x0 y0 x1 y1
  foreach corridor $::corridors {
    lassign $corridor cx0 cy0 cx1 cy1
    if {$x1 > $cx0 && $x0 < $cx1 && $y1 > $cy0 && $y0 < $cy1} {
      return 1
    }
  }
  return 0
}

proc box_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc touches_m7 {via} {
  return [expr {"M7" in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]}]
}

# The corridors are the M7 obstructions that the power grid script made
set corridors {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend corridors [box_of $box]
  }
}

# ------------------------------------------------------------------
# Routed wires
# ------------------------------------------------------------------

# Wires are decoded into centreline segments, each drawn at its layer's
# width, and vias at the points where the path changes layer
set new_path [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                   $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]
set points   [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]
set vias     [list $::odb::dbWireDecoder_TECH_VIA $::odb::dbWireDecoder_VIA]

set routed_nets 0
set layer_length [dict create]
set m7_length  [dict create inside 0 outside 0]
set intrusions {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  incr routed_nets
  $decoder begin [$net getWire]
  set last {}
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in $new_path} {
      set last {}
    } elseif {$opcode in $points} {
      lassign [$decoder getPoint] x y
      set layer [$decoder getLayer]
      if {[llength $last] && [lindex $last 2] eq $layer} {
        lassign $last lx ly
        set half   [expr {[$layer getWidth] / 2}]
        set box    [list [expr {min($x, $lx) - $half}] [expr {min($y, $ly) - $half}] \
                         [expr {max($x, $lx) + $half}] [expr {max($y, $ly) + $half}]]
        set length [expr {abs($x - $lx) + abs($y - $ly)}]
        dict incr layer_length [$layer getName] $length
        if {[$layer getName] eq "M7"} {
          set inside [in_corridor $box]
          dict incr m7_length [expr {$inside ? "inside" : "outside"}] $length
          if {$inside} {
            lappend intrusions "[$net getName] at [format {%.3f %.3f} [um $x] [um $y]]"
          }
        }
      }
      set last [list $x $y $layer]
    } elseif {$opcode in $vias && [llength $last]} {
      set via [expr {$opcode == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      lassign $last x y
      lassign [box_of [$via getBBox]] vx0 vy0 vx1 vy1
      if {[touches_m7 $via] && [in_corridor [list [expr {$x + $vx0}] [expr {$y + $vy0}] [expr {$x + $vx1}] [expr {$y + $vy1}]]]} {
        lappend intrusions "[$net getName] via [$via getName] at [format {%.3f %.3f} [um $x] [um $y]]"
      }
      set last [list $x $y [$decoder getLayer]]
    }
  }
}
check routed [expr {$routed_nets > 0}] \
  [expr {$routed_nets ? "$routed_nets signal and clock nets carry wires" : "not routed, no net carries a wire"}]

foreach layer [lsort [dict keys $layer_length]] {
  puts [format "info  wire length on %-3s %12.1f um" $layer [um [dict get $layer_length $layer]]]
}

# ------------------------------------------------------------------
# M7 corridors
# ------------------------------------------------------------------

foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        set m7 [touches_m7 [expr {$via ne "NULL" ? $via : [$box getBlockVia]}]]
      } else {
        set m7 [expr {[[$box getTechLayer] getName] eq "M7"}]
      }
      if {$m7 && [in_corridor [box_of $box]]} {
        lappend intrusions "[$net getName] at [format {%.3f %.3f} [um [$box xMin]] [um [$box yMin]]]"
      }
    }
  }
}

check m7_corridors [expr {[llength $corridors] == $::env(CORRIDOR_COUNT) && [llength $intrusions] == 0}] \
  [format "%d corridors, M7 shapes inside them %d%s; M7 signal wire %.1f um inside, %.1f um outside" \
    [llength $corridors] [llength $intrusions] [expr {[llength $intrusions] ? ": [lrange $intrusions 0 4]" : ""}] \
    [um [dict get $m7_length inside]] [um [dict get $m7_length outside]]]

# ------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------

# Cells without fill and decaps, over the core less the macros and
# their halos. Halos are clipped to the core and counted once where
# they meet.
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set cell_area 0.0
set placed 0
set keepouts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {max([$core xMin], [$box xMin] - $halo)}] [expr {max([$core yMin], [$box yMin] - $halo)}] \
                           [expr {min([$core xMax], [$box xMax] + $halo)}] [expr {min([$core yMax], [$box yMax] + $halo)}]]
  } elseif {[$master getType] ne "CORE_SPACER" && [$inst isPlaced]} {
    incr placed
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}

# Area of the keep-outs' union, on the grid of their edges
set xs [lsort -integer -unique [concat {*}[lmap rect $keepouts {list [lindex $rect 0] [lindex $rect 2]}]]]
set ys [lsort -integer -unique [concat {*}[lmap rect $keepouts {list [lindex $rect 1] [lindex $rect 3]}]]]
set keepout_area 0.0
foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
  foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
    foreach rect $keepouts {
      lassign $rect rx0 ry0 rx1 ry1
      if {$x0 >= $rx0 && $x1 <= $rx1 && $y0 >= $ry0 && $y1 <= $ry1} {
        set keepout_area [expr {$keepout_area + [um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
        break
      }
    }
  }
}
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $keepout_area}]

check placed_cells [expr {$placed > 0}] "$placed placed cells and [llength $keepouts] macros"
puts [format "info  utilization %.2f%%: %.1f um2 of cells with taps, without fill, over %.1f um2 of core less %.1f um2 of macros and halos" \
  [expr {100.0 * $cell_area / $free_area}] $cell_area $free_area $keepout_area]

puts "check_routing: [expr {$failures ? "FAIL, $failures checks missed" : "PASS"}]"
if {$failures} {
  exit 1
}
