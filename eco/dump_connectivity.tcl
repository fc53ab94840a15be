# ====================================================================
# dump_connectivity.tcl   instances, pins and nets as text
# ====================================================================

source [file join [file dirname [info script]] .. flow lib common.tcl]

if {[info exists ::env(DUMP_NETLIST)]} {
  read_platform_lefs
  read_verilog $::env(DUMP_NETLIST)
  link_design $top
} else {
  read_db $::env(DUMP_DB)
}

set block [ord::get_db_block]
set out [open $::env(DUMP_OUT) w]

# I name master x y placed, then one P line per signal pin
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $out [format "I %s %s %d %d %s" [$inst getName] [[$inst getMaster] getName] \
    [$box xMin] [$box yMin] [$inst getPlacementStatus]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    puts $out "P [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]"
  }
}

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  puts $out "T [$bterm getName] [$bterm getIoType] [$net getName]"
}
close $out
puts "dump_connectivity: [llength [$block getInsts]] instances written to $::env(DUMP_OUT)"
