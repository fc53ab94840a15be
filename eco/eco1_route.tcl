# ====================================================================
# eco1_route.tcl   hold repair and incremental route of the ECO's nets
# ====================================================================

source [file join [file dirname [info script]] .. flow lib common.tcl]
source [file join [file dirname [info script]] .. flow lib timing.tcl]
source [file join [file dirname [info script]] .. flow lib eco.tcl]
source [file join [file dirname [info script]] eco_lib.tcl]
set eco_dir  [file dirname [info script]]
set flow_dir [file join $eco_dir .. flow]

load_stage edit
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

set touched [dict create]
set file [open [file join [stage_dir edit] touched_nets.txt]]
foreach name [split [string trim [read $file]] \n] {
  dict set touched $name 1
}
close $file
puts "eco1_route: [dict size $touched] nets touched by the edit"

# Until the first route the touched nets take the placement estimate:
# the release's parasitics are read without them, since their wires no
# longer reach the new pins
set spef $report_dir/release_untouched.spef
exec python3 [file join $eco_dir spef_without.py] $::env(ECO_RELEASE_SPEF) \
  [file join [stage_dir edit] touched_nets.txt] $spef >@ stdout 2>@ stderr

# ------------------------------------------------------------------
# Trunk rule
# ------------------------------------------------------------------

# As in the release's ECO stage, the trunks' double-spacing rule comes
# off for the incremental route, since the router marks their pin
# accesses beside a rail, and goes back on before the save
set trunk_rules [dict create]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    dict set trunk_rules [$net getName] $rule
    $net setNonDefaultRule NULL
  }
}
set trunk_rerouted [dict create]

proc destroy_wire {net} {
  if {[dict exists $::trunk_rules [$net getName]]} {
    dict set ::trunk_rerouted [$net getName] 1
  }
  odb::dbWire_destroy [$net getWire]
}

# ------------------------------------------------------------------
# Hold in both modes
# ------------------------------------------------------------------

# Each mode is timed in a session of its own on a written copy, on the
# latest parasitics, for the input pins of the touched nets
proc hold_misses {round} {
  set copy $::report_dir/hold_copy.odb
  write_db $copy
  set list $::report_dir/touched_nets.txt
  set file [open $list w]
  puts $file [join [lsort [dict keys $::touched]] \n]
  close $file
  set misses [dict create]
  foreach mode {func shift} {
    set out $::report_dir/hold_${mode}_$round.txt
    set ::env(HOLD_DB)      $copy
    set ::env(HOLD_SDC)     [expr {$mode eq "func" ? $::env(SDC) : $::env(SHIFT_SDC)}]
    set ::env(HOLD_SPEF)    $::spef
    set ::env(HOLD_TOUCHED) $list
    set ::env(HOLD_OUT)     $out
    set ::env(QT_QPA_PLATFORM) offscreen
    exec openroad -no_init -no_splash -exit -threads $::env(THREADS) \
      [file join $::eco_dir hold_report.tcl] > $::report_dir/hold_${mode}_$round.log 2>@ stderr
    set file [open $out.setup]
    set setup [string trim [read $file]]
    close $file
    puts "eco1_route: round $round, $mode, worst setup through the touched pins $setup ps"
    if {$setup ne "none" && $setup < 0} {
      error "eco1_route: setup through the touched pins is $setup ps in $mode"
    }
    set file [open $out]
    foreach line [split [string trim [read $file]] \n] {
      if {$line eq ""} continue
      lassign $line pin slack corner
      if {![dict exists $misses $pin] || $slack < [dict get $misses $pin]} {
        dict set misses $pin $slack
      }
    }
    close $file
  }
  file delete $copy
  return $misses
}

# A delay cell goes ahead of each pin under the margin, its size by how
# far the pin is under. It is named holdN, as repair_timing names its
# own, since the hold-buffer check counts delay cells by that name.
proc delay_cell {short_ps} {
  foreach {limit cell} {12 HB1xp67_ASAP7_75t_R 25 HB2xp67_ASAP7_75t_R 40 HB3xp67_ASAP7_75t_R} {
    if {$short_ps <= $limit} {
      return $cell
    }
  }
  return HB4xp67_ASAP7_75t_R
}

proc insert_delay_cells {misses round} {
  set added {}
  set k 0
  dict for {name slack} $misses {
    set short [expr {$::hold_margin - $slack}]
    set pin  [get_pins [string map {[ \\[ ] \\]} $name]]
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set box  [$inst getBBox]
    set at   [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]]
    set old_net [[sta::sta_to_db_pin $pin] getNet]
    insert_buffer -buffer_cell [delay_cell $short] -load_pins $pin -location $at \
      -buffer_name hold -net_name eco1_hold_net_${round}_${k}_
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    set cell [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
    if {$cell eq "NULL" || ![regexp {^hold[0-9]+$} [$cell getName]]} {
      error "eco1_route: the delay cell for $name was not found after its insertion"
    }
    lappend added $cell
    dict set ::touched [$old_net getName] 1
    dict set ::touched [[[sta::sta_to_db_pin $pin] getNet] getName] 1
    puts [format "eco1_route: round %d, %s at %.1f ps, %s ahead of it" $round $name $slack [[$cell getMaster] getName]]
    incr k
  }
  return $added
}

# Pins over their slew limit get a buffer ahead of them, halfway between
# the net's driver and their centre; a driver over the limit gets one
# ahead of all its net's input pins. No cell of the release is resized,
# since a larger cell would move its neighbours. The release's own wire
# ECO treats its misses the same way.
proc mend_slew {violators round} {
  set by_net [dict create]
  foreach name $violators {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] == 0} {
      set net [get_nets -of_objects [get_ports [string map {[ \\[ ] \\]} $name]]]
      set pins {}
    } elseif {[get_property $pin direction] eq "input"} {
      set net [get_nets -of_objects $pin]
      set pins [list $pin]
    } else {
      set net [get_nets -of_objects $pin]
      set pins {}
    }
    if {[llength $pins] == 0} {
      foreach load [get_pins -quiet -of_objects $net] {
        if {[get_property $load direction] eq "input"} {
          lappend pins $load
        }
      }
    }
    dict lappend by_net [get_full_name $net] {*}$pins
  }
  set added {}
  set k 0
  dict for {net_name pins} $by_net {
    set pins [lsort -unique $pins]
    set db_net [sta::sta_to_db_net [get_nets [string map {[ \\[ ] \\]} $net_name]]]
    set driver [$db_net getFirstOutput]
    if {$driver eq "NULL"} {
      set box [[lindex [$db_net getBTerms] 0] getBBox]
    } else {
      set box [[$driver getInst] getBBox]
    }
    set sx [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set sy [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set lx 0.0
    set ly 0.0
    foreach pin $pins {
      set load [[sta::sta_to_db_pin $pin] getInst]
      set lbox [$load getBBox]
      set lx [expr {$lx + ([$lbox xMin] + [$lbox xMax]) / 2.0}]
      set ly [expr {$ly + ([$lbox yMin] + [$lbox yMax]) / 2.0}]
    }
    set n [llength $pins]
    set at [list [expr {($sx + $lx / $n) / 2.0 / $::dbu}] [expr {($sy + $ly / $n) / 2.0 / $::dbu}]]
    dict set ::touched [$db_net getName] 1
    insert_buffer -buffer_cell $::env(SLEW_BUFFER) -load_pins $pins -location $at \
      -buffer_name eco1_slew_${round}_${k}_ -net_name eco1_slew_net_${round}_${k}_
    set new_net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    set cell [[$new_net getFirstOutput] getInst]
    if {![string match eco1_slew_* [$cell getName]]} {
      error "eco1_route: the slew buffer for $net_name was not found after its insertion"
    }
    dict set ::touched [$new_net getName] 1
    lappend added $cell
    puts [format "eco1_route: round %d, %s, %d pins behind %s at %.1f %.1f um" $round $net_name $n [$cell getName] {*}$at]
    incr k
  }
  return $added
}

# ------------------------------------------------------------------
# Incremental route
# ------------------------------------------------------------------

# The release's wire ECO (flow/eco_wire.tcl) is frozen with release 1.2,
# so its route procedures are repeated here rather than moved to a
# shared file, which would change the release's stage inputs.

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

# Removes the wires of the cell's signal nets and returns their count
proc free_cell_nets {inst} {
  set removed 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      destroy_wire $net
      dict set ::touched [$net getName] 1
      incr removed
    }
  }
  return $removed
}

# The touched nets lose their wires and are routed again. The router
# keeps every other wire. Where it stops with DRT-1231 on a pin that has
# lost its access point, the nets of that pin's cell are freed too, and
# where it leaves violations, the nets that it names; after three such
# attempts the stage fails rather than route the block in full.
proc route_touched {round} {
  set removed 0
  dict for {name -} $::touched {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      destroy_wire $net
      incr removed
    }
  }
  puts "eco1_route: round $round, $removed wires removed"

  global_route -congestion_report_file $::report_dir/congestion_$round.rpt
  log_elapsed "global_route, round $round"

  set log [file join $::report_dir eco1_route.log]
  set attempts 0
  while 1 {
    set offset [expr {[file exists $log] ? [file size $log] : 0}]
    file delete -force $::report_dir/route_drc.rpt
    set stopped [catch {detailed_route -output_drc $::report_dir/route_drc.rpt -verbose 1} message]
    log_elapsed "detailed_route, round $round"
    set removed 0
    if {$stopped} {
      puts "eco1_route: detailed route stopped: $message"
      if {![file exists $log]} {
        error "eco1_route: no log to read the stop from"
      }
      set file [open $log]
      seek $file $offset
      set cells 0
      foreach line [split [read $file] \n] {
        if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin_name]} {
          set inst [$::block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
          if {$inst eq "NULL"} {
            error "eco1_route: no cell for the pin $pin_name"
          }
          incr removed [free_cell_nets $inst]
          incr cells
        }
      }
      close $file
      if {$cells == 0} {
        error "eco1_route: detailed route stopped without a pin to free: $message"
      }
    } else {
      set violations [router_violations]
      puts "eco1_route: round $round, [llength $violations] router violations"
      if {[llength $violations] == 0} break
      foreach nets $violations {
        foreach name $nets {
          set net [$::block findNet $name]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            destroy_wire $net
            dict set ::touched $name 1
            incr removed
          }
        }
      }
    }
    incr attempts
    if {$attempts > 3} {
      error "eco1_route: the incremental route did not end clean after 3 attempts"
    }
    puts "eco1_route: round $round, attempt $attempts, $removed more wires removed, detailed route again"
    global_route -congestion_report_file $::report_dir/congestion_$round.rpt
  }
}

# The routed block is extracted from a written copy in a session of its
# own, since extract_parasitics drops the router's patches from the
# database that it reads (the release's ECO stage does the same)
proc extract_block {} {
  set copy $::report_dir/extract_copy.odb
  write_db $copy
  set ::env(EXTRACT_DB)   $copy
  set ::env(EXTRACT_SPEF) $::report_dir/$::top.spef
  set ::env(QT_QPA_PLATFORM) offscreen
  exec openroad -no_init -no_splash -exit -threads $::env(THREADS) \
    [file join $::flow_dir extract.tcl] >@ stdout 2>@ stderr
  file delete $copy
  set ::spef $::report_dir/$::top.spef
  foreach corner $::corners {
    read_spef -corner $corner $::spef
  }
}

# Cell pins whose slew at the corner stands within margin_ps of their
# limit. The block's limit is lowered by the margin for the report and
# then lifted again, so that each pin's own limit applies once more.
proc slew_near_limit {corner margin_ps} {
  sta::with_output_to_variable text [list report_check_types -max_slew -scenes $corner -digits 1]
  if {![regexp -line {^\S+\s+([0-9.]+)\s+[-0-9.]+\s+[-0-9.]+ \((MET|VIOLATED)\)$} $text -> limit]} {
    error "eco1_route: no worst slew pin in the report: $text"
  }
  set_max_transition [expr {$limit - $margin_ps}] [current_design]
  # Ports have no limit of their own and take the lowered one, so only
  # cell pins count
  set pins [lsearch -all -inline [slew_violators $corner] */*]
  set_max_transition 1e6 [current_design]
  sta::with_output_to_variable text [list report_check_types -max_slew -scenes $corner -digits 1]
  if {![regexp -line {^\S+\s+([0-9.]+)\s+[-0-9.]+\s+[-0-9.]+ \((MET|VIOLATED)\)$} $text -> restored] || $restored != $limit} {
    error "eco1_route: the slew limit was not restored to $limit: $text"
  }
  return $pins
}

# ------------------------------------------------------------------
# Rounds
# ------------------------------------------------------------------

# A round repairs hold on the touched pins, routes the touched nets and
# extracts. The first round always routes, for the edit's own nets; the
# stage ends when a round finds no pin under the margin, or fails after
# ECO1_ROUNDS rounds.
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The first round works on placement estimates for the touched nets and
# keeps the flow's hold margin. It also buffers each pin that stands
# within ECO1_SLEW_MARGIN_PS of its slew limit at the slow corner: the
# release left one at 0.1 ps under it (``_101358_/A2``), and in runs E1
# and E2 the first route beside it raised it by 9 ps, so that each run
# spent a second detailed route on its buffer. Later rounds read the
# extracted wires and mend only pins under ECO1_LATE_HOLD_MARGIN_PS, since
# each round costs a full detailed route (run E1: 35 minutes a round, of
# which its third was spent on one scan input at +7.7 ps).
set round 1
while 1 {
  set hold_margin [expr {$round == 1 ? $::env(HOLD_MARGIN_PS) : $::env(ECO1_LATE_HOLD_MARGIN_PS)}]
  set ::env(HOLD_REPORT_MARGIN_PS) $hold_margin
  set misses [hold_misses $round]
  puts "eco1_route: round $round, [dict size $misses] pins under the hold margin of $hold_margin ps"
  if {$round == 1} {
    # the release's parasitics, and placement estimates for the touched nets
    estimate_parasitics -placement
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
    set slew [slew_near_limit $slow $::env(ECO1_SLEW_MARGIN_PS)]
    puts "eco1_route: round 1, [llength $slew] pins within $::env(ECO1_SLEW_MARGIN_PS) ps of the slew limit at $slow: $slew"
  } else {
    set slew [slew_violators $slow]
    puts "eco1_route: round $round, [llength $slew] pins over the slew limit at $slow: $slew"
  }
  if {$round > 1 && [dict size $misses] == 0 && [llength $slew] == 0} break
  if {$round > $::env(ECO1_ROUNDS)} {
    error "eco1_route: after $::env(ECO1_ROUNDS) rounds, [dict size $misses] pins under the hold margin and [llength $slew] over the slew limit"
  }
  set added [insert_delay_cells $misses $round]
  lappend added {*}[mend_slew $slew $round]
  if {[llength $added]} {
    legalize_only $added
  }
  if {$round == 1 || [llength $added]} {
    route_touched $round
    extract_block
    log_elapsed "extracted, round $round"
  }
  incr round
}

dict for {name rule} $trunk_rules {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco1_route: the trunk net $name is gone"
  }
  $net setNonDefaultRule $rule
}
puts "eco1_route: trunk rule back on [dict size $trunk_rules] nets; routed again at the default rule: [lsort [dict keys $trunk_rerouted]]"

set file [open $report_dir/touched_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
puts "eco1_route: [dict size $touched] nets routed again in all"

global_connect
require_supplies
require_single_drivers
save_stage eco_wire
log_elapsed saved

# ------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------

report_to $report_dir/slack_by_clock.rpt {
  report_all_slacks $corners
}
set slew [slew_violators $slow]
puts "eco1_route: [llength $slew] pins over the slew limit at $slow [lrange $slew 0 9]"
report_to $report_dir/paths.rpt {
  foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -endpoint_path_count 1 -format end
    report_checks -path_delay min -scenes $corner -group_path_count 10 -endpoint_path_count 1 -format end
  }
}
log_elapsed reports
