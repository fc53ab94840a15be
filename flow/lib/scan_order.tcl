# ====================================================================
# scan_order.tcl   scan chains reordered by leaf cluster after the tree
# ====================================================================

# The stitch orders the flops of each domain by place alone, before any
# tree exists, so five hops in nine ran between flops of different gate
# clones or leaf buffers, and most of those sat under the 10 ps hold
# margin at FF in shift (record of release 1.2 in the runs). Once the
# tree is built, each chain is ordered again inside each of its domain
# runs: the flops of one gate clone or leaf buffer follow each other,
# and the next cluster is the one with the flop nearest the last. Each
# chain keeps its flops, its ends and its lockup latches, so lengths,
# domains and the hops between trees stay as stitched. A synchronizer
# pair stays together, first stage ahead.
#
# Sourced by the tree stage after the balance, with scan_trace.tcl's
# procedures loaded. scan_order_chains returns the chain list in the
# stitch's format.

proc scan_order_is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc scan_order_is_lockup {inst} {
  return [string match DLL* [[$inst getMaster] getName]]
}

# The one scan load behind a net, through repeaters: a flop's SI, a
# lockup latch's D or a scan_out port
proc scan_order_next {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {[scan_order_is_flop $inst] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[scan_order_is_lockup $inst] && $pin eq "D"} {
      lappend found [list lockup $inst]
    } elseif {[is_repeater $inst]} {
      lappend found {*}[scan_order_next [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# Chains traced from scan_in[k]: a list of {kind inst} elements
proc scan_order_trace {block count} {
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set net [$block findNet "scan_in\[$chain\]"]
    set elements {}
    while 1 {
      set loads [scan_order_next $net]
      if {[llength $loads] != 1} {
        error "scan order: chain $chain forks or stops after [llength $elements] cells"
      }
      lassign [lindex $loads 0] kind target
      if {$kind eq "port"} break
      lappend elements [list $kind $target]
      set net [[$target findITerm [expr {$kind eq "flop" ? "QN" : "Q"}]] getNet]
    }
    lappend chains $elements
  }
  return $chains
}

# Places are read once, since the walk asks for them many times
set scan_order_xy [dict create]
proc scan_order_location {inst} {
  if {![dict exists $::scan_order_xy $inst]} {
    dict set ::scan_order_xy $inst [$inst getLocation]
  }
  return [dict get $::scan_order_xy $inst]
}

proc scan_order_distance {a b} {
  lassign [scan_order_location $a] xa ya
  lassign [scan_order_location $b] xb yb
  return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

# Units of one domain run: a flop, or a synchronizer's first and second
# stage
proc scan_order_units {flops} {
  set units {}
  for {set i 0} {$i < [llength $flops]} {incr i} {
    set inst [lindex $flops $i]
    if {[regexp {\.(stage1|retime1)\$} [$inst getName]] && $i + 1 < [llength $flops]} {
      lappend units [list $inst [lindex $flops $i+1]]
      incr i
    } else {
      lappend units [list $inst]
    }
  }
  return $units
}

proc scan_order_leaf {unit} {
  return [[[[[lindex $unit 0] findITerm CLK] getNet] getFirstOutput] getInst]
}

# Units of one cluster from the current flop, nearest first
proc scan_order_walk {members current_name order_name} {
  upvar $current_name current $order_name order
  while {[llength $members]} {
    set best 0
    set best_distance [scan_order_distance $current [lindex $members 0 0]]
    for {set k 1} {$k < [llength $members]} {incr k} {
      set distance [scan_order_distance $current [lindex $members $k 0]]
      if {$distance < $best_distance} {
        set best $k
        set best_distance $distance
      }
    }
    set unit [lindex $members $best]
    set members [lreplace $members $best $best]
    lappend order $unit
    set current [lindex $unit end]
  }
}

# Walk of the units of one run: the first unit, the rest of its
# cluster, then cluster by cluster, entering each at the unit nearest
# the last one placed and walking it by nearest unit, and the last
# unit's cluster and the last unit at the end
proc scan_order_run {units} {
  if {[llength $units] < 3} {
    return $units
  }
  set first [lindex $units 0]
  set last  [lindex $units end]
  set clusters [dict create]
  foreach unit [lrange $units 1 end-1] {
    dict lappend clusters [scan_order_leaf $unit] $unit
  }
  set last_leaf [scan_order_leaf $last]
  set order [list $first]
  set current [lindex $first end]

  set first_leaf [scan_order_leaf $first]
  if {[dict exists $clusters $first_leaf] && $first_leaf ne $last_leaf} {
    scan_order_walk [dict get $clusters $first_leaf] current order
    dict unset clusters $first_leaf
  }
  set tail {}
  if {[dict exists $clusters $last_leaf]} {
    set tail [dict get $clusters $last_leaf]
    dict unset clusters $last_leaf
  }
  while {[dict size $clusters]} {
    set best_leaf ""
    set best_distance 0
    dict for {leaf members} $clusters {
      foreach unit $members {
        set distance [scan_order_distance $current [lindex $unit 0]]
        if {$best_leaf eq "" || $distance < $best_distance} {
          set best_leaf $leaf
          set best_distance $distance
        }
      }
    }
    scan_order_walk [dict get $clusters $best_leaf] current order
    dict unset clusters $best_leaf
  }
  scan_order_walk $tail current order
  lappend order $last
  return $order
}

# Scan output net of a flop
proc scan_order_output {inst} {
  return [[$inst findITerm QN] getNet]
}

# Reorders every chain and returns the chain list rows
proc scan_order_chains {block count} {
  set chains [scan_order_trace $block $count]
  set rows {}
  set moved 0
  set hops_before 0
  set hops_after 0
  set released {}
  for {set chain 0} {$chain < $count} {incr chain} {
    # Domain runs of flops between the lockup latches
    set runs {}
    set run {}
    foreach element [lindex $chains $chain] {
      lassign $element kind inst
      if {$kind eq "lockup"} {
        lappend runs $run [list lockup $inst]
        set run {}
      } else {
        lappend run $inst
      }
    }
    lappend runs $run
    set position 0
    foreach run $runs {
      if {[lindex $run 0] eq "lockup"} {
        set latch [lindex $run 1]
        lappend rows [list $chain $position lockup [clock_domain [[$latch findITerm CLK] getNet]] [$latch getName]]
        incr position
        continue
      }
      set units [scan_order_units $run]
      set ordered [scan_order_run $units]
      set flops [concat {*}$ordered]
      if {[lsort $flops] ne [lsort $run]} {
        error "scan order: chain $chain lost or gained flops"
      }
      for {set i 1} {$i < [llength $run]} {incr i} {
        if {[scan_order_leaf [list [lindex $run $i-1]]] ne [scan_order_leaf [list [lindex $run $i]]]} {
          incr hops_before
        }
        if {[scan_order_leaf [list [lindex $flops $i-1]]] ne [scan_order_leaf [list [lindex $flops $i]]]} {
          incr hops_after
        }
      }
      # Each flop's SI onto its new predecessor's output; the run's first
      # flop keeps its input
      for {set i 1} {$i < [llength $flops]} {incr i} {
        set inst [lindex $flops $i]
        set source [scan_order_output [lindex $flops $i-1]]
        set si [$inst findITerm SI]
        if {[$si getNet] ne $source} {
          if {[$si getNet] ne "NULL"} {
            lappend released [[$si getNet] getName]
          }
          $si disconnect
          $si connect $source
          incr moved
        }
      }
      # The run's last flop drives what followed the old last flop
      set old_last [lindex $run end]
      set new_last [lindex $flops end]
      if {$old_last ne $new_last} {
        error "scan order: chain $chain's run end moved"
      }
      foreach inst $flops {
        lappend rows [list $chain $position flop [clock_domain [[$inst findITerm CLK] getNet]] [$inst getName]]
        incr position
      }
    }
  }

  # Repeaters left without loads on the old scan nets go, by net name,
  # since a destroyed net's handle must not be used again
  set removed 0
  set names [lsort -unique $released]
  while {[llength $names]} {
    set next {}
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} continue
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads > 0 || [llength [$net getBTerms]]} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} continue
      set input [[[$driver getInst] findITerm A] getNet]
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
      if {$input ne "NULL"} {
        lappend next [$input getName]
      }
      incr removed
    }
    set names [lsort -unique $next]
  }
  puts "scan order: $moved scan inputs moved, hops between clusters $hops_before before and $hops_after after, $removed repeaters without loads removed"
  return $rows
}
