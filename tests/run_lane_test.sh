#!/bin/sh
# ====================================================================
# run_lane_test.sh   build and run the decode lane testbench
# ====================================================================

set -e
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
BUILD=${BUILD:-build}
OUT="$BUILD/lane_tb"
CELLS="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

# The kit's cell models carry specify blocks that Verilator ignores
verilator --binary --timing -j 4 --top-module decode_lane_tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  -Mdir "$OUT" -o decode_lane_tb \
  tb/decode_lane_tb.sv rtl/decode_lane.sv rtl/clock_gate.sv "$CELLS" > "$OUT.log" 2>&1 \
  || { cat "$OUT.log"; exit 1; }

"$OUT/decode_lane_tb" +vectors=tests/cases/lane_vectors.hex "$@" | tee "$OUT.run.log"
grep -q "^BENCH PASS" "$OUT.run.log"
