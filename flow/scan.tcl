# ====================================================================
# scan.tcl   swap registers for scan flops
# ====================================================================

source [file join [file dirname [info script]] lib common.tcl]

read_platform_lefs
read_verilog [file join [stage_dir synth] $top.v]
link_design $top

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------
# Scan flop swap
# ------------------------------------------------------------------

# Each DFFHQNx<n> becomes SDFHx<n> of the same flavour and keeps its
# name, nets and place. The reset synchronizers' DFFASRHQN have no scan
# twin and stay as they are.
set scan_enable [$block findNet $::env(SCAN_ENABLE_PORT)]
if {$scan_enable eq "NULL"} {
  error "no net $::env(SCAN_ENABLE_PORT)"
}

set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_port   [lindex $::env(TIELO_CELL_AND_PORT) 1]
set group_size $::env(SCAN_TIE_GROUP)

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx\d+_ASAP7_75t_} [[$inst getMaster] getName]]} {
    lappend flops [$inst getName]
  }
}
set flops [lsort -dictionary $flops]

# Scan inputs are tied low in groups of neighbouring names until the
# chains are stitched, so that no tie net spans the block.
set swapped 0
set tie_net NULL
foreach name $flops {
  set old [$block findInst $name]
  set old_master [[$old getMaster] getName]
  regsub {^DFFHQNx} $old_master SDFHx new_name
  set new_master [$db findMaster $new_name]
  if {$new_master eq "NULL"} {
    error "$name: no scan twin $new_name for $old_master"
  }

  if {$swapped % $group_size == 0} {
    set tie_name scan_tie_[expr {$swapped / $group_size}]
    set tie_net [odb::dbNet_create $block $tie_name]
    set tie [odb::dbInst_create $block $tie_master $tie_name]
    [$tie findITerm $tie_port] connect $tie_net
  }

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$old findITerm $pin] getNet]
  }
  $old rename ${name}_replaced
  set new [odb::dbInst_create $block $new_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$new findITerm $pin] connect $net
    }
  }
  [$new findITerm SE] connect $scan_enable
  [$new findITerm SI] connect $tie_net
  odb::dbInst_destroy $old
  incr swapped
}

set remaining 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]] && ![regexp {^DFFASRHQN} [[$inst getMaster] getName]]} {
    incr remaining
  }
}
if {$remaining} {
  error "$remaining registers are left without a scan twin"
}
puts "scan: $swapped flops swapped, [expr {($swapped + $group_size - 1) / $group_size}] tie cells"

save_stage scan
