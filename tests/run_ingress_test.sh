#!/bin/sh
# ====================================================================
# run_ingress_test.sh   build and run the ingress testbench
# ====================================================================

set -e
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
BUILD=${BUILD:-build}
OUT="$BUILD/ingress_tb"
CELLS="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

# The kit's cell models carry specify blocks that Verilator ignores
verilator --binary --timing -j 4 --top-module ingress_tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  -Mdir "$OUT" -o ingress_tb \
  tb/ingress_tb.sv rtl/ingress.sv rtl/fifo_ram.sv rtl/sync_cell.sv rtl/clock_gate.sv \
  tb/models/fakeregfile_64x64.sv "$CELLS" > "$OUT.log" 2>&1 \
  || { cat "$OUT.log"; exit 1; }

"$OUT/ingress_tb" "$@" | tee "$OUT.run.log"
grep -q "^BENCH PASS" "$OUT.run.log"
