#!/bin/sh
# ====================================================================
# run_scan_shift.sh   build and run the scan shift simulation
# ====================================================================

set -e
cd "$(dirname "$0")/../.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
NETLIST=${1:-build/flow/stitch/kerikeri_llr.v}
CHAIN_LIST=${2:-build/flow/stitch/scan_chains.txt}
OUT=${3:-build/scan_shift}
CELLS="$FLOW_HOME/platforms/asap7/verilog/stdcell"
MACROS="$FLOW_HOME/platforms/asap7/verilog"

mkdir -p "$OUT"

# The kit models the RVT flavour only, and the others have the same
# function. Scan flops are bound to the delayed wrappers of scan_flops.sv.
sed -E -e 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' \
       -e 's/\bSDFH(x[1-4])_ASAP7_75t_R\b/SDFH\1_delayed/g' \
       "$NETLIST" > "$OUT/netlist.v"

# Chain, shift length and QN stages, from the stitch's chain list
awk '!/^#/ && $3 == "flop" { stages[$1]++ }
     END { for (chain in stages) print chain, stages[chain], stages[chain] }' \
  "$CHAIN_LIST" | sort -n > "$OUT/chains.txt"

# The generated C++ is about 140 MB. Unoptimized it builds in a quarter
# of the time, which outweighs a run that is four times slower.
verilator --binary --timing -j 4 --top-module scan_shift_tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -Mdir "$OUT/obj" -o scan_shift \
  tests/scan_shift/scan_shift_tb.sv tests/scan_shift/scan_flops.sv "$OUT/netlist.v" \
  "$CELLS"/asap7sc7p5t_AO_RVT_TT_201020.v \
  "$CELLS"/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  "$CELLS"/asap7sc7p5t_OA_RVT_TT_201020.v \
  "$CELLS"/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  "$CELLS"/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  "$CELLS"/empty.v \
  "$MACROS"/fakeram_256x64.v "$MACROS"/fakeram7_256x32.v tb/models/fakeregfile_64x64.sv \
  > "$OUT/verilate.log" 2>&1 \
  || { tail -30 "$OUT/verilate.log"; exit 1; }

"$OUT/obj/scan_shift" +chains="$OUT/chains.txt" | tee "$OUT/run.log"
grep -q "^SCAN SHIFT PASS" "$OUT/run.log"
