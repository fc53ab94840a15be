# ====================================================================
# scan_stitch.tcl   scan chains by clock domain and placement
# ====================================================================

source [file join [file dirname [info script]] lib common.tcl]

read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------

source [file join [file dirname [info script]] lib scan_trace.tcl]
puts "scan: clock roots [dict values $root_domain]"

# ------------------------------------------------------------------
# Scan flops and synchronizer pairs
# ------------------------------------------------------------------

# Scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set flop_count [llength $flops]

# A synchronizer's first stage (sync_cell stage1, reset_sync retime1)
# stays directly ahead of its second stage, so that it feeds only that
# flop and never ends a chain.
proc flops_behind {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend found $inst
    } elseif {[is_repeater $inst]} {
      lappend found {*}[flops_behind [[$inst findITerm Y] getNet]]
    } else {
      lappend found $inst
    }
  }
  return [lsort -unique $found]
}

set second_stage [dict create]
foreach inst $flops {
  if {![regexp {\.(stage1|retime1)\$} [$inst getName]]} continue
  set behind [flops_behind [[$inst findITerm QN] getNet]]
  if {[llength $behind] != 1 || ![string match SDFH* [[[lindex $behind 0] getMaster] getName]]} {
    error "[$inst getName] drives [llength $behind] cells, not one second stage"
  }
  dict set second_stage $inst [lindex $behind 0]
}
set second_stages [dict values $second_stage]
puts "scan: $flop_count scan flops, [dict size $second_stage] synchronizer pairs"

# ------------------------------------------------------------------
# Order: domain first, then a serpentine over bands of rows
# ------------------------------------------------------------------

# Units by domain and band
set core_bottom [[$block getCoreArea] yMin]
set band_height [expr {round($::env(SCAN_BAND_HEIGHT) * $dbu)}]
set units [dict create]
foreach inst $flops {
  if {$inst in $second_stages} continue
  set members [list $inst]
  if {[dict exists $second_stage $inst]} {
    lappend members [dict get $second_stage $inst]
  }
  lassign [$inst getLocation] x y
  set band [expr {($y - $core_bottom) / $band_height}]
  dict lappend units [clock_domain [[$inst findITerm CLK] getNet]] [list $band $x $y $members]
}

set domain_order [split $::env(SCAN_DOMAIN_ORDER)]
if {[lsort $domain_order] ne [lsort [dict keys $units]]} {
  error "domains found [dict keys $units], SCAN_DOMAIN_ORDER lists $domain_order"
}

# Serpentine from the nearest end
set sequence {}
set last_x [[[$block findBTerm "scan_in\[0\]"] getBBox] xMin]
set last_y 0
foreach domain $domain_order {
  set by_band [dict create]
  foreach unit [dict get $units $domain] {
    dict lappend by_band [lindex $unit 0] $unit
  }
  set bands [lsort -integer [dict keys $by_band]]
  set lowest  [lindex [dict get $by_band [lindex $bands 0]] 0 2]
  set highest [lindex [dict get $by_band [lindex $bands end]] 0 2]
  if {abs($last_y - $highest) < abs($last_y - $lowest)} {
    set bands [lreverse $bands]
  }
  set first [lsort -integer -index 1 [dict get $by_band [lindex $bands 0]]]
  set eastward [expr {abs($last_x - [lindex $first 0 1]) <= abs($last_x - [lindex $first end 1])}]
  foreach band $bands {
    set row [lsort -integer -index 1 [dict get $by_band $band]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    foreach unit $row {
      lappend sequence [list $domain {*}[lindex $unit 3]]
    }
    set eastward [expr {!$eastward}]
    lassign [lrange [lindex $row end] 1 2] last_x last_y
  }
}

# ------------------------------------------------------------------
# Cut into chains of equal length
# ------------------------------------------------------------------

# A pair that straddles a cut makes that chain one flop longer
set chain_count $::env(SCAN_CHAIN_COUNT)
set chains [dict create]
set chain 0
set placed 0
foreach unit $sequence {
  set domain [lindex $unit 0]
  foreach inst [lrange $unit 1 end] {
    dict lappend chains $chain [list $domain $inst]
    incr placed
  }
  if {$chain < $chain_count - 1 && $placed >= round(($chain + 1) * double($flop_count) / $chain_count)} {
    incr chain
  }
}

# ------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------

set scan_enable  [$block findNet $::env(SCAN_ENABLE_PORT)]
set lockup       [$db findMaster $::env(SCAN_LOCKUP_CELL)]
set lockup_count 0
set released     {}
set chain_list   {}

proc scan_output {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $::block scan_[$inst getName]]
  }
  return [$iterm getNet]
}

proc move_input {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::released $old
    $iterm disconnect
  }
  $iterm connect $net
}

# The lockup latch is clocked from the launching flop's own clock net.
# DLLx1 is open while that clock is low, so it passes the launched bit
# half a cycle later and holds it across the capturing tree's edge.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [$block findNet "scan_in\[$chain\]"]
  set previous_domain ""
  set previous_inst NULL
  set position 0
  foreach element [dict get $chains $chain] {
    lassign $element domain inst
    if {$previous_inst ne "NULL" && $domain ne $previous_domain} {
      set name scan_lockup_${chain}_$lockup_count
      set latch [odb::dbInst_create $block $lockup $name]
      set latch_output [odb::dbNet_create $block ${name}_q]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_output
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      lappend chain_list [list $chain $position lockup $previous_domain $name]
      set previous $latch_output
      incr lockup_count
      incr position
    }
    move_input [$inst findITerm SI] $previous
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL" || [port_behind $enable] ne $::env(SCAN_ENABLE_PORT)} {
      move_input [$inst findITerm SE] $scan_enable
    }
    lappend chain_list [list $chain $position flop $domain [$inst getName]]
    set previous [scan_output $inst]
    set previous_domain $domain
    set previous_inst $inst
    incr position
  }

  # Last element to the port buffer
  set port_net [$block findNet "scan_out\[$chain\]"]
  set port_buffer [[driver_of $port_net] getInst]
  if {![string match BUF* [[$port_buffer getMaster] getName]]} {
    error "scan_out\[$chain\] is driven by [$port_buffer getName], not a port buffer"
  }
  move_input [$port_buffer findITerm A] $previous
}

# Unloaded tie cells, by net name: the order of the deletions sets the
# database's free slots, and with them the identifiers that later cells
# take, so an order by object handle (a memory address) made each run's
# database differ from the last
set released_by_name [dict create]
foreach net $released {
  dict set released_by_name [$net getName] $net
}
set removed_ties 0
foreach name [lsort [dict keys $released_by_name]] {
  set net [dict get $released_by_name $name]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  set driver [driver_of $net]
  if {$loads == 0 && $driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    incr removed_ties
  }
}
puts "scan: $lockup_count lockup latches, $removed_ties tie cells removed"

# ------------------------------------------------------------------
# Legalize and save
# ------------------------------------------------------------------

detailed_placement
check_placement -verbose
global_connect
require_supplies

save_stage stitch

# Netlist for the scan shift simulation
write_verilog [file join [stage_dir stitch] $top.v]

# Chain list for the checks
set file [open [file join [stage_dir stitch] scan_chains.txt] w]
puts $file [format "# %-6s %-8s %-7s %-9s %s" chain position kind domain instance]
foreach entry $chain_list {
  puts $file [format "%-8s %-8s %-7s %-9s %s" {*}$entry]
}
close $file

# ------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------

proc port_location {name} {
  set box [[$::block findBTerm $name] getBBox]
  return [list [$box xMin] [$box yMin]]
}

# Wire by placed origins
puts [format "%-6s %7s %8s %10s  %s" chain flops lockups wire_um domains]
set total_wire 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set elements [dict get $chains $chain]
  set path [list [port_location "scan_in\[$chain\]"]]
  foreach element $elements {
    lappend path [[lindex $element 1] getLocation]
  }
  lappend path [port_location "scan_out\[$chain\]"]
  set wire 0
  for {set i 1} {$i < [llength $path]} {incr i} {
    lassign [lindex $path $i-1] x0 y0
    lassign [lindex $path $i] x1 y1
    incr wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set domains {}
  foreach element $elements {
    if {[lindex $element 0] ne [lindex $domains end]} {
      lappend domains [lindex $element 0]
    }
  }
  set total_wire [expr {$total_wire + $wire}]
  puts [format "%-6d %7d %8d %10.1f  %s" $chain [llength $elements] [expr {[llength $domains] - 1}] \
    [expr {double($wire) / $dbu}] [join $domains " > "]]
}
puts [format "scan: %.0f um of scan wire in all" [expr {double($total_wire) / $dbu}]]
log_elapsed stitched
