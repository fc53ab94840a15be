# ====================================================================
# eco_wire.tcl   buffers on the routed database, routed incrementally
# ====================================================================

source [file join [file dirname [info script]] lib common.tcl]
source [file join [file dirname [info script]] lib timing.tcl]
source [file join [file dirname [info script]] lib eco.tcl]
set flow_dir [file dirname [info script]]

# What the threshold-voltage swaps cannot reach needs a new cell and new
# wires: the scan_clk port net in shift, and nets whose driver is
# already SLVT or a port buffer. Only the nets of the new cells and of
# the cells beside them lose their wires; every other net keeps the
# wires and parasitics that the swaps were judged on. (A full reroute
# of the block moved single paths by 20 ps or more.)
load_stage eco_vt
set corners $::env(ROUTE_CORNERS)
read_corner_libs $corners
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

set ::clock_tree_built 1
read_constraints $::env(SDC)
set_dont_use $::env(DONT_USE_CELLS)

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set report_dir [stage_dir eco_wire]
set slow       [lindex $corners 0]
foreach corner $corners {
  read_spef -corner $corner [file join [stage_dir eco] $top.spef]
}
report_to $report_dir/slack_before.rpt {
  report_all_slacks $corners
}

# ------------------------------------------------------------------
# Trunk rule
# ------------------------------------------------------------------

# The tree stage gives the clock trunks a rule of double spacing
# (flow/cts.tcl). The cells' own pins do not keep that spacing to the
# rails: BUFx16f's input shape on M1 stands 18 nm from the VSS rail, the
# layer's minimum. The full routes of the route and eco stages end clean
# with the rule, but in run 26 this stage's incremental route marked the
# trunks' pin accesses beside a rail as spacing violations from its
# first pass on, and still at the same places after the trunks were
# routed again three times (77 Metal Spacing markers on M1 and M2, every
# one between a trunk net and VDD or VSS, with the cell's pin shape in
# the marker). The trunks are routed already, so the rule comes off
# every net for this stage's routes and goes back on before the save. A trunk net whose wire this stage removes is routed
# again at the default rule, and the log names it.
set trunk_rules [dict create]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    dict set trunk_rules [$net getName] $rule
    $net setNonDefaultRule NULL
  }
}
puts "eco_wire: rule taken off [dict size $trunk_rules] trunk nets for the incremental route"

# Removes a net's wire; a trunk net is named
proc destroy_wire {net} {
  if {[dict exists $::trunk_rules [$net getName]]} {
    dict set ::trunk_rerouted [$net getName] 1
  }
  odb::dbWire_destroy [$net getWire]
}
set trunk_rerouted [dict create]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# ------------------------------------------------------------------
# Test clock port
# ------------------------------------------------------------------

# In shift the scan_clk port drives its net alone, from the south edge
# to the core tree's clock_mux and the three balance chains, some 300 um
# of wire (340 ps of slew at SS at the far chain in run 19). One buffer
# at the rectilinear median of the port and its loads splits the wire.
# It sits ahead of every branch of the test clock.
set bterm [$block findBTerm $::env(SCAN_CLOCK_PORT)]
set net   [$bterm getNet]
lassign [centre [$bterm getBBox]] x y
set xs [list $x]
set ys [list $y]
foreach iterm [$net getITerms] {
  lassign [centre [[$iterm getInst] getBBox]] x y
  lappend xs $x
  lappend ys $y
}
set loads [lmap pin [get_pins -of_objects [get_nets [$net getName]]] {
  expr {[get_property $pin direction] eq "input" ? $pin : [continue]}
}]
if {[llength $loads] == 0} {
  error "eco_wire: the $::env(SCAN_CLOCK_PORT) port drives nothing"
}
set at [list [lindex [lsort -real $xs] [expr {[llength $xs] / 2}]] [lindex [lsort -real $ys] [expr {[llength $ys] / 2}]]]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
insert_buffer -buffer_cell $::env(SCAN_CLOCK_PORT_BUFFER) -load_pins $loads -location $at \
  -buffer_name scan_clk_port_buffer_ -net_name scan_clk_port_net_
set port_buffer {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend port_buffer $inst
  }
}
if {[llength $port_buffer] != 1} {
  error "eco_wire: [llength $port_buffer] cells where one test clock port buffer was inserted"
}
puts [format "eco_wire: %s port buffer at %.1f %.1f um for %d loads" $::env(SCAN_CLOCK_PORT) {*}$at [llength $loads]]

# ------------------------------------------------------------------
# Slew
# ------------------------------------------------------------------

# Each net with input pins over their slew limit at SS gets one buffer
# for those pins, halfway between the driver and their centre. A buffer
# takes input pins only: a driver's own output pin or a port over the
# limit, given to insert_buffer as a load, leaves the net undriven and
# the new net with two drivers. Such a driver takes the next larger
# drive of its own cell instead; a driver with no larger twin (the
# largest hold cell, for one) keeps its cell, and every input pin of its
# net goes behind one buffer. Returns the cells that changed.
proc mend_slew {violators round} {
  set block $::block
  set existing [dict create]
  foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
  }
  set by_net [dict create]
  set upsized {}
  foreach name $violators {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0 || [get_property $pin direction] ne "input"} {
      if {[llength $pin] == 0} {
        set net [get_nets -of_objects [get_ports $name]]
      } else {
        set net [get_nets -of_objects $pin]
      }
      set net_name [get_full_name $net]
      if {[catch {upsize_driver [$block findNet $net_name]} inst]} {
        puts "eco_wire: $name over the slew limit, driver not upsized ($inst); its net's input pins get a buffer"
        foreach load [get_pins -quiet -of_objects $net] {
          if {[get_property $load direction] eq "input"} {
            dict lappend by_net $net_name $load
          }
        }
        continue
      }
      lappend upsized $inst
      puts "eco_wire: $name over the slew limit, driver [$inst getName] now [[$inst getMaster] getName]"
      continue
    }
    dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set k 0
  dict for {net_name pins} $by_net {
    set pins [lsort -unique $pins]
    set net [get_nets $net_name]
    set driver ""
    foreach candidate [get_pins -quiet -of_objects $net] {
      if {[get_property $candidate direction] eq "output"} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      lassign [centre [[lindex [[$block findNet $net_name] getBTerms] 0] getBBox]] dx dy
    } else {
      lassign [centre [[[sta::sta_to_db_pin $driver] getInst] getBBox]] dx dy
    }
    set sx 0.0
    set sy 0.0
    foreach pin $pins {
      lassign [centre [[[sta::sta_to_db_pin $pin] getInst] getBBox]] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set n [llength $pins]
    set at [list [expr {($dx + $sx / $n) / 2.0}] [expr {($dy + $sy / $n) / 2.0}]]
    insert_buffer -buffer_cell $::env(SLEW_BUFFER) -load_pins $pins -location $at \
      -buffer_name slew_buffer_${round}_${k}_ -net_name slew_net_${round}_${k}_
    puts [format "eco_wire: round %d, %s, %d pins behind a buffer at %.1f %.1f um" $round $net_name $n {*}$at]
    incr k
  }

  set upsized [lsort -unique $upsized]
  set changed $upsized
  foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]]} {
      lappend changed $inst
    }
  }
  puts "eco_wire: round $round, [expr {[llength $changed] - [llength $upsized]}] buffers added, [llength $upsized] drivers upsized"
  return $changed
}

# Only the given cells move in legalization
proc legalize_only {changed} {
  set locked {}
  foreach inst [$::block getInsts] {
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
}

# ------------------------------------------------------------------
# Nets routed again
# ------------------------------------------------------------------

# Cells whose outline comes within halo (database units) of the cell's,
# from a grid of 10 um bins
set bin  [expr {10 * $dbu}]
proc bin_cells {} {
  set ::bins [dict create]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $::bin}]} {$x <= [$box xMax] / $::bin} {incr x} {
      for {set y [expr {[$box yMin] / $::bin}]} {$y <= [$box yMax] / $::bin} {incr y} {
        dict lappend ::bins "$x $y" $inst
      }
    }
  }
}
proc cells_near {inst halo} {
  set near {}
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  for {set x [expr {$x0 / $::bin}]} {$x <= $x1 / $::bin} {incr x} {
    for {set y [expr {$y0 / $::bin}]} {$y <= $y1 / $::bin} {incr y} {
      if {![dict exists $::bins "$x $y"]} continue
      foreach other [dict get $::bins "$x $y"] {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$obox xMax] >= $x0 && [$obox xMin] <= $x1 && [$obox yMax] >= $y0 && [$obox yMin] <= $y1} {
          lappend near $other
        }
      }
    }
  }
  return [lsort -unique $near]
}

# Removes the wires of every signal net of the cells, and counts them
proc remove_wires {insts} {
  set removed 0
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      if {[$net getWire] ne "NULL"} {
        destroy_wire $net
        incr removed
      }
    }
  }
  return $removed
}

proc router_violations {} {
  set violations {}
  set path $::report_dir/route_drc.rpt
  if {![file exists $path]} {
    return $violations
  }
  set file [open $path]
  set nets {}
  foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {[string match "violation type:*" $line]} {
      set nets {}
      lappend violations $nets
    } elseif {[string match "srcs:*" $line]} {
      foreach source [lrange $line 1 end] {
        if {[string match net:* $source]} {
          lappend nets [string range $source 4 end]
        }
      }
      lset violations end $nets
    }
  }
  close $file
  return $violations
}

# A cell beside a new one may lose the access point of a pin whose net
# keeps its wire (DRT-1231), so the nets of cells within
# ECO_ROUTE_NEIGHBOUR_UM of a new cell are routed again too.
#
# The detailed router keeps the standing wires and routes the nets
# without. It can still stop with DRT-1231 on a pin that it finds
# without an access point: the nets of that pin's cell and of the cells
# within 1 um of it then lose their wires too, and the route runs again.
# Violations it leaves between new and standing wires are treated the
# same way, with the nets that the router names. After three such rounds
# the stage fails rather than route the block again in full. Only the
# lines that the router writes in this call are read from the log.
proc route_changed {changed round} {
  set block $::block
  set dbu   $::dbu
  bin_cells
  set halo [expr {round($::env(ECO_ROUTE_NEIGHBOUR_UM) * $dbu)}]
  set neighbours [dict create]
  foreach inst $changed {
    foreach other [cells_near $inst $halo] {
      dict set neighbours [$other getName] $other
    }
  }
  set removed [remove_wires [concat $changed [dict values $neighbours]]]
  puts "eco_wire: round $round, [dict size $neighbours] cells beside the new ones, $removed wires removed"

  global_route -congestion_report_file $::report_dir/congestion_$round.rpt
  log_elapsed "global_route, round $round"

  set log [file join [stage_dir eco_wire] eco_wire.log]
  set attempts 0
  while 1 {
    set offset [expr {[file exists $log] ? [file size $log] : 0}]
    file delete -force $::report_dir/route_drc.rpt
    set stopped [catch {detailed_route -output_drc $::report_dir/route_drc.rpt -verbose 1} message]
    log_elapsed "detailed_route, round $round"
    set cells {}
    if {$stopped} {
      puts "eco_wire: detailed route stopped: $message"
      if {![file exists $log]} {
        error "eco_wire: no log to read the stop from"
      }
      set file [open $log]
      seek $file $offset
      foreach line [split [read $file] \n] {
        if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin_name]} {
          set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
          if {$inst eq "NULL"} {
            error "eco_wire: no cell for the pin $pin_name"
          }
          lappend cells $inst {*}[cells_near $inst $dbu]
        }
      }
      close $file
      if {[llength $cells] == 0} {
        error "eco_wire: detailed route stopped without a pin to free: $message"
      }
      set removed [remove_wires [lsort -unique $cells]]
    } else {
      set violations [router_violations]
      puts "eco_wire: round $round, [llength $violations] router violations"
      if {[llength $violations] == 0} break
      set removed 0
      foreach nets $violations {
        foreach name $nets {
          set net [$block findNet $name]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            destroy_wire $net
            incr removed
          }
        }
      }
    }
    incr attempts
    if {$attempts > 3} {
      error "eco_wire: the incremental route did not end clean after 3 attempts"
    }
    puts "eco_wire: round $round, attempt $attempts, $removed more wires removed, detailed route again"
    global_route -congestion_report_file $::report_dir/congestion_$round.rpt
  }
}

# Extracts the routed block and reads its parasitics at every corner.
# extract_parasitics drops the router's patches from the database it
# reads, so that a database saved after it breaks the min-area and
# corner-spacing rules wherever a patch stood (run 24: 25,933 Min_Area
# markers on M2 in the sign-off's routing check). The block is
# therefore extracted from a written copy, in a session of its own
# (flow/extract.tcl), and this session reads back only the SPEF; its
# own database keeps every patch for the next round and for the save.
proc extract_block {} {
  set copy $::report_dir/extract_copy.odb
  write_db $copy
  set ::env(EXTRACT_DB)   $copy
  set ::env(EXTRACT_SPEF) $::report_dir/$::top.spef
  set ::env(QT_QPA_PLATFORM) offscreen
  exec openroad -no_init -no_splash -exit -threads $::env(THREADS) \
    [file join $::flow_dir extract.tcl] >@ stdout 2>@ stderr
  file delete $copy
  foreach corner $::corners {
    read_spef -corner $corner $::report_dir/$::top.spef
  }
}

# ------------------------------------------------------------------
# Rounds
# ------------------------------------------------------------------

# A round mends the pins over their slew limit, legalizes the changed
# cells, routes their nets and their neighbours' again, and extracts.
# Rerouted nets beside the new cells can come out longer than before
# (run 22b: two pins that were under the limit ended 7 and 12 ps over
# it), so the stage looks again after each route, for at most
# ECO_WIRE_ROUNDS rounds. The first round also routes the test clock
# port's buffer. Pins still over after the last round are listed, and
# the sign-off's electrical check judges them.
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set round 1
set violators [slew_violators $slow]
while 1 {
  puts "eco_wire: round $round, [llength $violators] pins over the slew limit at $slow"
  set changed [mend_slew $violators $round]
  if {$round == 1} {
    lappend changed {*}$port_buffer
  }
  require_single_drivers
  legalize_only $changed
  estimate_parasitics -placement
  if {$round == 1} {
    foreach corner $corners {
      read_spef -corner $corner [file join [stage_dir eco] $top.spef]
    }
  } else {
    foreach corner $corners {
      read_spef -corner $corner $report_dir/$top.spef
    }
  }
  report_to $report_dir/slack_placed_$round.rpt {
    report_all_slacks $corners
  }
  route_changed $changed $round
  extract_block
  log_elapsed "extracted, round $round"
  set violators [slew_violators $slow]
  puts "eco_wire: round $round, slew misses at $slow after routing: [llength $violators] [lrange $violators 0 9]"
  if {[llength $violators] == 0} break
  if {$round >= $::env(ECO_WIRE_ROUNDS)} {
    puts "eco_wire: [llength $violators] pins stay over the slew limit after $round rounds"
    break
  }
  incr round
}

# The trunk rule back on its nets, for the views written from this
# database
dict for {name rule} $trunk_rules {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_wire: the trunk net $name is gone"
  }
  $net setNonDefaultRule $rule
}
puts "eco_wire: trunk rule back on [dict size $trunk_rules] nets; routed again at the default rule: [llength [dict keys $trunk_rerouted]] [lsort [dict keys $trunk_rerouted]]"

global_connect
require_supplies
save_stage eco_wire
log_elapsed saved

# ------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------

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
