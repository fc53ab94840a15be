# ====================================================================
# synth.tcl   Yosys synthesis at the slow corner
# ====================================================================

yosys -import

set top      $::env(TOP)
set out_dir  $::env(STAGE_DIR)
set period   $::env(CLOCK_PERIOD_PS)

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

set comb_libs  $::env(SYNTH_COMB_LIBS)
set dff_lib    $::env(SYNTH_DFF_LIB)
set macro_libs $::env(MACRO_LIBS)
set kit_libs   $::env(SYNTH_KIT_LIBS)

set liberty_args {}
foreach lib [concat $kit_libs $macro_libs] {
  lappend liberty_args -liberty $lib
}

set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}

# Kit cells and macros are read as black boxes, so that the wrappers'
# instances resolve and the SRAMs keep only their Liberty pins.
foreach lib [concat $kit_libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}

# ------------------------------------------------------------------
# Elaboration
# ------------------------------------------------------------------

set params {}
foreach param $::env(TOP_PARAMS) {
  lappend params -G $param
}
read_slang --top $top --keep-hierarchy --ignore-assertions -j $::env(THREADS) \
  {*}$params {*}$::env(RTL_FILES)
setattr -unset init

hierarchy -check -top $top

# Units keep their hierarchy through mapping, so that cells can be
# counted by unit. Wrappers dissolve into the unit that holds them.
# read_slang makes one module per instance, named unit$path.
foreach unit $::env(SYNTH_UNITS) {
  setattr -mod -set keep_hierarchy 1 "$unit\$*"
}

# ------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------

# ABC runs once, on the Liberty cells, further down
set lcu_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $top -flatten -run :fine -noabc -extra-map $lcu_map
synth -top $top -run fine:check -noabc -extra-map $lcu_map
opt -purge

# Registers keep their RTL names, which speeds up equivalence
splitnets
yosys rename -wire t:*DFF*

# ------------------------------------------------------------------
# Technology mapping
# ------------------------------------------------------------------

# Every register maps to DFFHQN, which has an SDFH scan twin
dfflibmap -liberty $dff_lib {*}$dont_use
opt

setundef -zero

# ABC's delay target leaves out clock to output, setup, uncertainty and
# derate, so it aims below the period. At the period it sized the lane
# loop down and missed by 150 ps. Without -constr ABC inserts no buffers,
# and repair_design buffers the high-fanout nets in place.
set abc_libs {}
foreach lib $comb_libs {
  lappend abc_libs -liberty $lib
}
abc -D $::env(ABC_DELAY_PS) {*}$abc_libs {*}$dont_use

splitnets
opt_clean -purge

hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

check -assert -mapped

# ------------------------------------------------------------------
# Reports and netlist
# ------------------------------------------------------------------

tee -q -o $out_dir/stat_by_module.txt stat -top $top {*}$liberty_args

source [file join [file dirname [info script]] lib count_cells.tcl]
write_unit_counts $top $out_dir/cells_by_unit.txt

setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge

tee -q -o $out_dir/stat.txt stat {*}$liberty_args

write_verilog -noattr -noexpr -nohex -nodec $out_dir/$top.v
