# ====================================================================
# skew_paths.tcl   trial: earliest and latest core_clk registers by level
# ====================================================================
#
# A reading of a routed database, not a stage of the flow. At
# TRIAL_CORNER in func, on the extracted parasitics (TRIAL_SPEF), it
# finds the core_clk registers with the earliest and latest late
# arrival, as check_clocks does, and prints each one's clock path from
# the port: every cell output with its late arrival, the delay of the
# level and the cell's place in um.

source [file join [file dirname [info script]] .. lib common.tcl]

read_db $::env(TRIAL_DB)
suppress_message STA 1212
set corner $::env(TRIAL_CORNER)
read_corner_libs $corner
set ::clock_tree_built 1
read_constraints $::env(SDC)
read_spef -corner $corner $::env(TRIAL_SPEF)
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set sinks {}
foreach pin [all_registers -clock_pins] {
  if {[[[sta::sta_to_db_pin $pin] getInst] isBlock]} continue
  if {[get_name [get_property $pin clocks]] ne "core_clk"} continue
  lappend sinks [list [get_property $pin arrival_max_rise] $pin]
}
set sinks [lsort -real -index 0 $sinks]

proc print_path {title pin} {
  set levels {}
  set iterm [sta::sta_to_db_pin $pin]
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set output [sta::find_pin [$inst getName]/[[$driver getMTerm] getName]]
    if {$output eq "NULL"} {
      error "no timing pin for [$inst getName]"
    }
    set box [$inst getBBox]
    set levels [linsert $levels 0 [list [$inst getName] [[$inst getMaster] getName] \
      [get_property $output arrival_max_rise] [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]]]
    set iterm NULL
    foreach name {A CLK A1 A2} {
      set candidate [$inst findITerm $name]
      if {$candidate ne "NULL" && [$candidate getNet] ne "NULL"} {
        set iterm $candidate
        break
      }
    }
    if {$iterm eq "NULL" || [llength [[$iterm getNet] getBTerms]]} break
  }
  puts "skew_paths: $title [get_full_name $pin], late arrival [format %.1f [get_property $pin arrival_max_rise]] ps at $::corner"
  set previous 0.0
  foreach level $levels {
    lassign $level name master arrival x y
    puts [format "skew_paths:   %-60s %-22s %7.1f %6.1f  (%6.1f, %6.1f)" $name $master $arrival [expr {$arrival - $previous}] $x $y]
    set previous $arrival
  }
  puts [format "skew_paths:   %-60s %-22s %7.1f %6.1f" "register clock pin" "" [get_property $pin arrival_max_rise] \
    [expr {[get_property $pin arrival_max_rise] - $previous}]]
}

print_path earliest [lindex $sinks 0 1]
print_path latest   [lindex $sinks end 1]
puts [format "skew_paths: %d core_clk register clock pins, spread %.1f ps" [llength $sinks] \
  [expr {[lindex $sinks end 0] - [lindex $sinks 0 0]}]]
