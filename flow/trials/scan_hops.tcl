# ====================================================================
# scan_hops.tcl   trial: hold of the scan hops before hold repair
# ====================================================================
#
# A reading of a tree-stage database, not a stage of the flow. Every
# cell named holdN is taken out and its input and output nets joined
# again, so that the hops are timed as they stood before hold repair.
# The hold paths into every scan input at HOP_CORNER in shift are
# written as JSON (HOP_OUT/hops.json), and the clock path of every
# scan flop and lockup latch, by the instances that drive it up to the
# clock_mux, to HOP_OUT/clock_paths.txt. flow/trials/scan_hops.py
# tabulates them.

source [file join [file dirname [info script]] .. lib common.tcl]

read_db $::env(TRIAL_DB)
source [file join [file dirname [info script]] .. lib scan_trace.tcl]
set block [ord::get_db_block]
set out   $::env(HOP_OUT)
file mkdir $out

# ------------------------------------------------------------------
# Hold buffers out
# ------------------------------------------------------------------

set removed 0
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {$iterm ne [$inst findITerm Y]} {
      lappend loads $iterm
    }
  }
  if {[llength [$output getBTerms]]} {
    error "[$inst getName] drives a port"
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
  incr removed
}
puts "scan_hops: $removed hold buffers taken out"

# ------------------------------------------------------------------
# Timing in shift
# ------------------------------------------------------------------

read_corner_libs $::env(HOP_CORNER)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set ::clock_tree_built 1
read_constraints $::env(SHIFT_SDC)
estimate_parasitics -placement

set si_pins {}
set clock_file [open $out/clock_paths.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend si_pins [get_pins [$inst getName]/SI]
  } elseif {![string match DLL* $master]} {
    continue
  }
  # Drivers of the clock pin's net up to the clock_mux
  set path {}
  set net [[$inst findITerm CLK] getNet]
  for {set step 0} {$step < 40 && $net ne "NULL"} {incr step} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set up [$driver getInst]
    lappend path [$up getName]
    if {[dict exists $::root_domain $up]} break
    set input [$up findITerm A]
    if {$input eq "NULL"} { set input [$up findITerm CLK] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  puts $clock_file "[$inst getName] $master [clock_domain [[$inst findITerm CLK] getNet]] [join $path { }]"
}
close $clock_file
puts "scan_hops: [llength $si_pins] scan inputs"

report_checks -path_delay min -to $si_pins -group_path_count 100000 -endpoint_path_count 1 \
  -format json > $out/hops.json
report_checks -path_delay min -to $si_pins -group_path_count 3 -format full_clock_expanded -digits 1
puts "scan_hops: done"
