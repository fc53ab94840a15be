# ====================================================================
# timing.tcl   slack and clock reports after the tree
# ====================================================================

# Worst slack, TNS and failing endpoints per path group at one corner,
# in ps, for setup (max) or hold (min)
proc report_corner_slacks {corner delay} {
  puts [format "%-6s %-5s %-12s %10s %12s %10s" corner check group wns_ps tns_ps failing]
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  foreach group [lsort [sta::path_group_names]] {
    set worst [find_timing_paths -path_delay $delay -scenes $corner -path_group [list $group] \
                 -group_path_count 1]
    if {[llength $worst] == 0} continue
    set wns [get_property [lindex $worst 0] slack]
    set failing [find_timing_paths -path_delay $delay -scenes $corner -path_group [list $group] \
                   -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
    set tns 0.0
    foreach path $failing {
      set tns [expr {$tns + [get_property $path slack]}]
    }
    puts [format "%-6s %-5s %-12s %10.1f %12.1f %10d" $corner $check $group $wns $tns [llength $failing]]
  }
}

proc report_all_slacks {corners} {
  foreach delay {max min} {
    foreach corner $corners {
      report_corner_slacks $corner $delay
    }
  }
}

# Latency and skew of each tree at its registers, one corner at a time
proc report_clock_trees {corners} {
  foreach corner $corners {
    puts "corner $corner"
    report_clock_latency -scenes $corner -digits 1
  }
}

# Cell area of instances, in um2
proc instance_area {insts} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}
