# ====================================================================
# check_vt.tcl   threshold-voltage flavour shares of the standard cells
# ====================================================================

source [file join [file dirname [info script]] lib common.tcl]

read_db $::env(CHECK_DB)
suppress_message STA 1212
read_corner_libs SS
read_constraints $::env(SDC)

set block [ord::get_db_block]

set failures 0
proc check {name passed detail} {
  puts [format "%-5s %-20s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

# The specification's limit. A run may tighten it, never loosen it.
set slvt_limit 28.0
if {[info exists ::env(SLVT_LIMIT_PCT)]} {
  if {$::env(SLVT_LIMIT_PCT) > $slvt_limit} {
    error "SLVT_LIMIT_PCT $::env(SLVT_LIMIT_PCT) is above the specification's $slvt_limit"
  }
  set slvt_limit $::env(SLVT_LIMIT_PCT)
}

proc flavour {master} {
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> suffix]} {
    return none
  }
  return [dict get {L LVT R RVT SL SLVT} $suffix]
}

# ------------------------------------------------------------------
# Cell counts by flavour
# ------------------------------------------------------------------

# Logic and tie cells count. Taps (CORE_WELLTAP), fill and decaps
# (CORE_SPACER), endcaps and macros are left out.
set counted_types {CORE CORE_TIEHIGH CORE_TIELOW}

set count [dict create LVT 0 RVT 0 SLVT 0 none 0]
set left_out [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni $counted_types} {
    dict incr left_out [$master getType]
    continue
  }
  dict incr count [flavour $master]
}
set total [tcl::mathop::+ {*}[dict values $count]]

puts [format "info  counted %d cells of LEF class %s; left out %s" $total [join $counted_types ", "] \
  [join [lmap {type number} $left_out {format "%d %s" $number $type}] ", "]]
puts [format "info  %-8s %8s %8s" flavour cells share]
foreach name {LVT RVT SLVT none} {
  puts [format "info  %-8s %8d %7.2f%%" $name [dict get $count $name] \
    [expr {100.0 * [dict get $count $name] / $total}]]
}

set slvt_share [expr {100.0 * [dict get $count SLVT] / $total}]
check slvt_share [expr {$slvt_share <= $slvt_limit && [dict get $count none] == 0}] \
  [format "%.2f%% of %d cells are SLVT, limit %.1f%%; cells of no flavour %d" \
    $slvt_share $total $slvt_limit [dict get $count none]]

# ------------------------------------------------------------------
# Flops and clock cells
# ------------------------------------------------------------------

# Clock cells are those with an output on a clock network: the root
# multiplexers, clock gates and the tree's buffers and inverters. The
# SRAMs count as registers in STA and are left out.
set flops 0
set clock_cells 0
set misses {}
foreach cell [all_registers -cells] {
  set master [[sta::sta_to_db_inst $cell] getMaster]
  if {[$master isBlock]} continue
  incr flops
  if {[flavour $master] ni {LVT RVT}} {
    lappend misses "[get_full_name $cell] [$master getName]"
  }
}
foreach pin [get_pins -hierarchical -filter "direction == output"] {
  if {![sta::is_clock $pin]} continue
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  incr clock_cells
  if {[flavour [$inst getMaster]] ni {LVT RVT}} {
    lappend misses "[string map {\\ {}} [$inst getName]] [[$inst getMaster] getName]"
  }
}
check flop_clock_flavours [expr {[llength $misses] == 0}] \
  "$flops flops and latches and $clock_cells clock cells are LVT or RVT; misses [llength $misses]: [lrange $misses 0 4]"

puts "check_vt: [expr {$failures ? "FAIL, $failures checks missed" : "PASS"}]"
if {$failures} {
  exit 1
}
