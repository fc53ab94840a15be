# ====================================================================
# eco1_images.tcl   pictures of revision 2's final database
# ====================================================================

source [file join [file dirname [info script]] .. flow lib common.tcl]

# The cells that the ECO added, highlighted around the mapper band. The
# whole block is drawn by flow/layout_image.tcl in a session without the
# GUI, since save_image in the GUI fails to write the block at full size.
read_db $::env(CHECK_DB)

set file [open $::env(ECO1_CHANGES)]
set added {}
foreach line [split [read $file] \n] {
  if {[regexp {^added\s+(\S+)} $line -> name]} {
    lappend added $name
  }
}
close $file
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match eco1_* [$inst getName]]} {
    lappend added [$inst getName]
  }
}
# The route stage's delay cells are named holdN like the release's, so
# they are found from its log: the driver of each pin that it names
set file [open $::env(ECO1_ROUTE_LOG)]
foreach line [split [read $file] \n] {
  if {[regexp {^eco1_route: round \d+, (\S+) at \S+ ps, \S+ ahead of it$} $line -> pin_name]} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
    if {[llength $pin] != 1} {
      error "eco1_images: no pin $pin_name"
    }
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^hold[0-9]+$} [[$driver getInst] getName]]} {
      error "eco1_images: no delay cell ahead of $pin_name"
    }
    lappend added [[$driver getInst] getName]
  }
}
close $file
set added [lsort -unique $added]
set boxes {}
foreach name $added {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco1_images: no cell $name"
  }
  gui::highlight_inst $name 0
  lappend boxes [$inst getBBox]
}
puts "eco1_images: [llength $added] added cells highlighted"

proc save_marked {path width args} {
  save_image -width $width {*}$args \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {{Instances/StdCells/*} true} \
    -display_option {{Misc/Scale bar} true} \
    $path
}

# Around the added cells, 10 um beyond their extent
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set x0 inf
set y0 inf
set x1 -inf
set y1 -inf
foreach box $boxes {
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
set area [list [expr {$x0 / double($dbu) - 10}] [expr {$y0 / double($dbu) - 10}] \
               [expr {$x1 / double($dbu) + 10}] [expr {$y1 / double($dbu) + 10}]]
save_marked [file join $::env(IMAGE_DIR) eco1_added_detail.png] 1200 -area $area
puts "eco1_images: detail of [format {%.1f %.1f %.1f %.1f} {*}$area] um"
exit
