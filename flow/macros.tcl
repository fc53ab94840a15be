# ====================================================================
# macros.tcl   SRAM placement from the data flow
# ====================================================================

# Macro instances by their RTL path, without the database's escapes
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [string map {\\ {}} [$inst getName]] $inst
  }
}

proc macro {path} {
  if {![dict exists $::macros $path]} {
    error "no macro instance $path"
  }
  return [dict get $::macros $path]
}

proc macro_size {path} {
  set master [[macro $path] getMaster]
  return [list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]]
}

# Nearest grid line at or below a value
proc snap_down {value origin pitch} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

proc snap_nearest {value origin pitch} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

# The SRAM pins are 24 nm M4 rectangles on the west edge. A macro on the
# row grid alone can leave them between M4 tracks, where the detailed
# router finds no access (DRT-0255), so each macro is moved by whole
# rows, at most eight, until its first M4 pin is centred on a track.
set m4_pattern [[$block findTrackGrid [[$block getTech] findLayer M4]] getGridPatternY 0]
lassign $m4_pattern m4_origin m4_count m4_pitch

proc pin_on_track {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    return [expr {($centre - $::m4_origin) % $::m4_pitch == 0}]
  }
  return 1
}

proc track_row {inst x0 y0} {
  set row [expr {round($::row_height * $::dbu)}]
  foreach step {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6 -7 7 -8 8} {
    set y [expr {$y0 + $step * $row}]
    $inst setLocation $x0 $y
    if {[pin_on_track $inst]} {
      return $y
    }
  }
  error "[$inst getName] has no row within eight that puts its pins on M4 tracks"
}

# Places one macro with its lower left corner at x y, moved to the
# nearest row that puts its pins on tracks. A macro that leaves the core
# or overlaps one placed before stops the flow.
set placed {}
proc place_sram {path x y orient} {
  set inst [macro $path]
  lassign [macro_size $path] w h
  set x0 [expr {round($x * $::dbu)}]
  $inst setOrient $orient
  set y0 [track_row $inst $x0 [expr {round($y * $::dbu)}]]
  set y [expr {double($y0) / $::dbu}]
  set x1 [expr {$x0 + round($w * $::dbu)}]
  set y1 [expr {$y0 + round($h * $::dbu)}]
  set core [$::block getCoreArea]
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    error "$path at $x $y leaves the core"
  }
  foreach other $::placed {
    lassign $other name ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      error "$path at $x $y overlaps $name"
    }
  }
  $inst setOrient $orient
  $inst setLocation $x0 $y0
  $inst setPlacementStatus FIRM
  lappend ::placed [list $path $x0 $y0 $x1 $y1]
}

# Mirror of channel 0's orientation for channel 1 about the midline
proc mirrored {orient} {
  return [dict get {R0 MX MY R180 MX R0 R180 MY} $orient]
}

lassign [macro_size "g_channel\[0\].g_bank\[0\].u_bank.u_ram"] bank_width bank_height
lassign [macro_size "g_channel\[0\].u_ingress.u_fifo.u_ram"] fifo_width fifo_height
lassign [macro_size "u_table.u_ram"] table_width table_height

set halo        $::env(MACRO_HALO)
set channel_gap $::env(BANK_CHANNEL)
set band_half   [expr {$::env(MAPPER_BAND) / 2.0}]
set pair_width  [expr {2 * $bank_width + $channel_gap}]

# ------------------------------------------------------------------
# Banks
# ------------------------------------------------------------------

# Each half holds its channel's eight banks in the east as two column
# pairs of two rows. A pair holds one bank index of both buffers, pins
# facing each other across the channel: buffer 0 to the west, mirrored
# so that its pins face east, and buffer 1 to the east. Row 0 borders
# the mapper band, and channel 1 is channel 0 mirrored about the
# midline. Pair 1 is flush with the core's east edge.
set bank_x0 [snap_down [expr {$core_x1 - 2 * $pair_width - $halo}] $core_x0 $site_width]
set channel_boxes {}

foreach pair {0 1} {
  if {$pair == 0} {
    set west_x $bank_x0
  } else {
    set west_x [snap_down [expr {$core_x1 - $pair_width}] $core_x0 $site_width]
  }
  set east_x [snap_down [expr {$west_x + $bank_width + $channel_gap}] $core_x0 $site_width]

  foreach row {0 1} {
    set index [expr {2 * $row + $pair}]
    set near  [snap_nearest [expr {$band_half + $row * ($bank_height + $halo)}] 0 $row_height]

    foreach channel {0 1} {
      foreach buffer {0 1} x [list $west_x $east_x] orient {MY R0} {
        set path "g_channel\[$channel\].g_bank\[[expr {4 * $buffer + $index}]\].u_bank.u_ram"
        if {$channel == 0} {
          place_sram $path $x [expr {$midline - $near - $bank_height}] $orient
        } else {
          place_sram $path $x [expr {$midline + $near}] [mirrored $orient]
        }
      }
    }
  }

  # The channel between the pair holds that index's queue and address
  # registers. A partial blockage thins the cells there, from the outer
  # row's far edge to the band, so that the pins on both sides can be
  # reached.
  set far [snap_nearest [expr {$band_half + $bank_height + $halo}] 0 $row_height]
  foreach channel {0 1} {
    set inner [expr {$midline + ($channel == 0 ? -$band_half : $band_half)}]
    set outer [expr {$midline + ($channel == 0 ? -($far + $bank_height) : $far + $bank_height)}]
    lappend channel_boxes [list [expr {$west_x + $bank_width}] [expr {min($inner, $outer)}] \
                                $east_x [expr {max($inner, $outer)}]]
  }
}

foreach box $channel_boxes {
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
  $blockage setMaxDensity $::env(CHANNEL_DENSITY)
}

# ------------------------------------------------------------------
# FIFOs
# ------------------------------------------------------------------

# Each FIFO sits in the middle of its half, its pins facing the PHY
# pins on the west edge across the gap that holds the capture flops.
set fifo_x [snap_down [expr {$core_x0 + $::env(FIFO_GAP)}] $core_x0 $site_width]
set fifo_y [snap_nearest [expr {($core_y0 + $midline - $fifo_height) / 2.0}] $core_y0 $row_height]

place_sram "g_channel\[0\].u_ingress.u_fifo.u_ram" $fifo_x $fifo_y R0
place_sram "g_channel\[1\].u_ingress.u_fifo.u_ram" $fifo_x [expr {2 * $midline - $fifo_y - $fifo_height}] MX

# ------------------------------------------------------------------
# LLR table
# ------------------------------------------------------------------

# The table closes the west end of the mapper band, pins facing east
set table_x [snap_down [expr {$bank_x0 - $::env(TABLE_GAP) - $table_width}] $core_x0 $site_width]
set table_y [snap_nearest [expr {$midline - $table_height / 2.0}] $core_y0 $row_height]

place_sram "u_table.u_ram" $table_x $table_y MY

foreach path [dict keys $macros] {
  if {[[macro $path] getPlacementStatus] ne "FIRM"} {
    error "macro $path has no place in the floorplan"
  }
}
