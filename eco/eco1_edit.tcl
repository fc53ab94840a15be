# ====================================================================
# eco1_edit.tcl   revision 2 logic into the routed release database
# ====================================================================

source [file join [file dirname [info script]] .. flow lib common.tcl]
source [file join [file dirname [info script]] .. flow lib eco.tcl]
source [file join [file dirname [info script]] eco_lib.tcl]

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set report_dir [stage_dir edit]

# Every cell of the release, for the counts and the locks below
set release_cells [dict create]
foreach inst [$block getInsts] {
  dict set release_cells [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
log_elapsed "fillers removed"

# ------------------------------------------------------------------
# Cones of the patched netlist
# ------------------------------------------------------------------

source $::env(ECO_EDITS)

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco1_edit: no cell $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco1_edit: no net $name"
  }
  return $net
}

proc find_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "eco1_edit: no master $name"
  }
  return $master
}

foreach name $eco_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "eco1_edit: net $name exists already"
  }
  odb::dbNet_create $block $name
}

set new_cells {}
foreach cell $eco_cells {
  lassign $cell name master
  lappend new_cells [odb::dbInst_create $block [find_master $master] $name]
}

# Nets whose pins change lose their wires in the route stage
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

foreach connection $eco_connections {
  lassign $connection name pin net
  [[find_inst $name] findITerm $pin] connect [find_net $net]
}

# Changed endpoints leave their old driving net, which may then be dead
set old_nets {}
foreach connection $eco_reconnections {
  lassign $connection name pin net
  set iterm [[find_inst $name] findITerm $pin]
  lappend old_nets [$iterm getNet]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [find_net $net]
  touch [find_net $net]
}
puts "eco1_edit: [llength $eco_nets] nets and [llength $new_cells] cells added, [llength $eco_reconnections] pins moved to new cones"

# New registers take the scan twin of their flop at once, as the scan
# stage of the release did
set new_flops {}
foreach flop $eco_flops {
  lassign $flop name master pins clock_net peers
  regsub {^DFFHQNx} $master SDFHx scan_master
  set inst [odb::dbInst_create $block [find_master $scan_master] $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [find_net $net]
  }
  lappend new_flops $inst
  dict set flop_peers $name $peers
}
puts "eco1_edit: [llength $new_flops] registers added as scan flops"

# ------------------------------------------------------------------
# Dead logic
# ------------------------------------------------------------------

# A cell whose outputs reach nothing is removed, and its input nets are
# looked at again. Registers, macros, clock and tie cells are never
# removed this way.
proc removable {inst} {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|DLL|DHL|ICG|TIE|TAP|FILL|DECAP)} $master]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach other [$net getITerms] {
      if {$other ne $iterm} {
        return 0
      }
    }
  }
  return 1
}

set removed_cells {}
set queue [lmap net $old_nets {$net getName}]
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {![removable $inst]} continue
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      lappend inputs [$pin_net getName]
      touch $pin_net
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $pin_net
    }
  }
  lappend removed_cells [list [$inst getName] [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
  foreach output $outputs {
    if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      dict unset touched [$output getName]
      odb::dbNet_destroy $output
    }
  }
  lappend queue {*}$inputs
}
puts "eco1_edit: [llength $removed_cells] cells left dead and removed"

# ------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each new cell starts at the mean of the placed cells on its nets, new
# cells taken from the round before, then moves to the nearest free
# sites with every other cell locked
set new_insts [concat $new_cells $new_flops]
foreach inst $new_insts {
  dict set placed_at [$inst getName] ""
}
for {set round 0} {$round < 3} {incr round} {
  foreach inst $new_insts {
    set sx 0
    set sy 0
    set n 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[dict exists $placed_at [$other_inst getName]]} {
          set at [dict get $placed_at [$other_inst getName]]
          if {$at eq ""} continue
        } else {
          set at [centre $other_inst]
        }
        set sx [expr {$sx + [lindex $at 0]}]
        set sy [expr {$sy + [lindex $at 1]}]
        incr n
      }
    }
    if {$n} {
      dict set placed_at [$inst getName] [list [expr {$sx / $n}] [expr {$sy / $n}]]
    }
  }
}
foreach inst $new_insts {
  set at [dict get $placed_at [$inst getName]]
  if {$at eq ""} {
    error "eco1_edit: [$inst getName] has no placed neighbour"
  }
  $inst setLocation [lindex $at 0] [lindex $at 1]
  $inst setPlacementStatus PLACED
}

legalize_only $new_insts
log_elapsed "new cells placed"

# ------------------------------------------------------------------
# Loads on buffered nets
# ------------------------------------------------------------------

# A release net that repair buffered (the core reset, for one) reaches
# its loads through a tree of buffers, and the cones' loads belong on the
# copy nearest to them, not on the root: in a first trial, seven new
# loads on the root of the synchronized core reset slowed its tree by
# 65 ps and broke setup on lane paths that it gates. Delay cells are
# not followed, since they serve hold on their own loads.
proc buffered_copies {net} {
  set copies [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [lsearch -exact $copies $output] < 0} {
        lappend copies $output
        lappend queue $output
      }
    }
  }
  return $copies
}

set eco_net_names [dict create]
foreach name $eco_nets {
  dict set eco_net_names $name 1
}
set moved_loads 0
foreach inst $new_insts {
  lassign [centre $inst] x y
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $eco_net_names [$net getName]] || [llength [$net getBTerms]]} continue
    set best $net
    set best_distance inf
    foreach copy [buffered_copies $net] {
      set driver [$copy getFirstOutput]
      if {$driver eq "NULL"} continue
      lassign [centre [$driver getInst]] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr moved_loads
    }
  }
}
puts "eco1_edit: $moved_loads new loads moved from buffered nets' roots to their nearest copy"

foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      touch [$iterm getNet]
    }
  }
}

# ------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------

# Each new register joins the leaf (leaf buffer or gate clone) nearest to
# it among those that clock the registers of its own clock net in the
# release netlist
foreach inst $new_flops {
  set leaves [dict create]
  foreach peer [dict get $flop_peers [$inst getName]] {
    set net [[[find_inst $peer] findITerm CLK] getNet]
    dict set leaves [$net getName] $net
  }
  lassign [centre $inst] x y
  set best ""
  set best_distance inf
  dict for {name net} $leaves {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "eco1_edit: clock net $name of a peer of [$inst getName] has no cell driver"
    }
    lassign [centre [$driver getInst]] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  [$inst findITerm CLK] connect $best
  touch $best
  puts [format "eco1_edit: %s clocked by %s, %.1f um from its driver, %d leaves of its clock" \
    [$inst getName] [$best getName] [expr {$best_distance / double($dbu)}] [dict size $leaves]]
}

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

# The chain list of the release, one row per element in chain order
set chain_rows {}
set file [open $::env(ECO_CHAIN_LIST)]
foreach line [split [read $file] \n] {
  if {$line eq "" || [string match "#*" $line]} continue
  lappend chain_rows [list {*}[regexp -all -inline {\S+} $line]]
}
close $file
set release_chain_rows [llength $chain_rows]

# Domain of each listed flop
foreach row $chain_rows {
  lassign $row chain position kind domain name
  dict set row_domain $name $domain
}

# A new register or synchronizer pair goes in ahead of the nearest flop
# of its own domain whose predecessor is also a flop of that domain, so
# that no lockup is added. A second stage is never taken, since its
# first stage must stay right ahead of it.
proc domain_of_flop {inst} {
  foreach peer [dict get $::flop_peers [$inst getName]] {
    if {[dict exists $::row_domain $peer]} {
      return [dict get $::row_domain $peer]
    }
  }
  error "eco1_edit: no listed peer gives the domain of [$inst getName]"
}

proc insertion_point {inst domain} {
  lassign [centre $inst] x y
  set best -1
  set best_distance inf
  for {set i 1} {$i < [llength $::chain_rows]} {incr i} {
    lassign [lindex $::chain_rows $i] chain position kind row_domain name
    lassign [lindex $::chain_rows [expr {$i - 1}]] previous_chain - previous_kind previous_domain previous_name
    if {$kind ne "flop" || $row_domain ne $domain || $previous_chain ne $chain} continue
    if {$previous_kind ne "flop" || $previous_domain ne $domain} continue
    if {[regexp {\.(stage1|retime1)\$} $previous_name]} continue
    if {[lsearch -exact $::new_names $name] >= 0} continue
    lassign [centre [find_inst $name]] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best $i
      set best_distance $distance
    }
  }
  if {$best < 0} {
    error "eco1_edit: no hop of domain $domain for [$inst getName]"
  }
  return $best
}

# Groups in chain order: a synchronizer's first stage with its second
set groups {}
set new_names [lmap inst $new_flops {$inst getName}]
foreach inst $new_flops {
  set name [$inst getName]
  if {[regexp {\.u_sync\.q\$} $name]} continue
  if {[regexp {^(.*\.u_sync)\.stage1\$} $name -> stem]} {
    set second ""
    foreach other $new_flops {
      if {[string first "${stem}.q\$" [$other getName]] == 0} {
        set second $other
      }
    }
    if {$second eq ""} {
      error "eco1_edit: no second stage for $name"
    }
    lappend groups [list $inst $second]
  } else {
    lappend groups [list $inst]
  }
}

set scan_enable_of {}
foreach group $groups {
  set first  [lindex $group 0]
  set domain [domain_of_flop $first]
  set i      [insertion_point $first $domain]
  lassign [lindex $chain_rows $i] chain position kind - next_name
  set next   [find_inst $next_name]
  set si     [$next findITerm SI]
  set se_net [[$next findITerm SE] getNet]
  set input  [$si getNet]

  # previous element -> group -> next flop; the group's flops invert as
  # every scan flop does
  set rows {}
  foreach inst $group {
    [$inst findITerm SI] connect $input
    [$inst findITerm SE] connect $se_net
    set input [[$inst findITerm QN] getNet]
    lappend rows [list $chain - flop $domain [$inst getName]]
  }
  $si disconnect
  $si connect $input
  touch $input
  touch [$si getNet]
  touch $se_net
  foreach inst $group {
    touch [[$inst findITerm SI] getNet]
  }
  set chain_rows [linsert $chain_rows $i {*}$rows]
  puts "eco1_edit: [join [lmap inst $group {$inst getName}] { and }] ahead of $next_name on chain $chain ($domain)"
}

# Positions numbered again
set numbered {}
set count [dict create]
foreach row $chain_rows {
  lassign $row chain - kind domain name
  if {![dict exists $count $chain]} {
    dict set count $chain 0
  }
  lappend numbered [list $chain [dict get $count $chain] $kind $domain $name]
  dict incr count $chain
}
set file [open $report_dir/scan_chains.txt w]
puts $file [format "%-8s %-8s %-7s %-9s %s" "# chain" position kind domain instance]
foreach row $numbered {
  puts $file [format "%-8s %-8s %-7s %-9s %s" {*}$row]
}
close $file
puts "eco1_edit: chain list of [llength $numbered] elements against $release_chain_rows; lengths [lsort -integer -unique [dict values $count]]"

# ------------------------------------------------------------------
# Record and save
# ------------------------------------------------------------------

set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $release_cells $name]} {
    lappend added [list $name [[$inst getMaster] getName]]
  }
}
set file [open $report_dir/changes.txt w]
foreach row $added {
  puts $file "added    [lindex $row 0] [lindex $row 1]"
}
foreach row $removed_cells {
  puts $file "removed  [lindex $row 0] [lindex $row 1]"
}
close $file
puts "eco1_edit: [llength $added] cells added, [llength $removed_cells] removed"

# The frozen table of the ECO's sign-off: the registers that join a
# clock tree and the cells that the sweep removed
set file [open $report_dir/frozen.toml w]
puts $file "# Generated by eco/eco1_edit.tcl (make eco1-frozen). Do not edit.\n"
puts $file "\[frozen\]"
puts $file "start  = \"$::env(ECO_START_DB)\""
puts $file "keep   = \[\"placement\", \"pins\", \"pin_order\", \"outline\", \"clock_tree\", \"ports\"\]"
puts $file "except = \["
foreach inst $new_flops {
  puts $file "  \"[string map {\\ {}} [$inst getName]]\","
}
foreach row $removed_cells {
  puts $file "  \"[string map {\\ {}} [lindex $row 0]]\","
}
puts $file "\]"
puts $file "reason = \"revision 2 adds [llength $new_flops] registers to the core_clk and hclk trees, and removes [llength $removed_cells] cells that only the replaced cones used\""
close $file

set file [open $report_dir/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $file $name
  }
}
close $file
puts "eco1_edit: [dict size $touched] nets touched"

require_single_drivers
global_connect
save_stage edit
log_elapsed saved
