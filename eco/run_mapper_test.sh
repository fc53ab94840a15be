#!/bin/sh
# ====================================================================
# run_mapper_test.sh   build and run the LLR mapper testbench
# ====================================================================

set -e
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
BUILD=${BUILD:-build}
MAPPER_RTL=${MAPPER_RTL:-build/eco1/src/rtl/llr_mapper.sv}
MAPPER_REVISION=${MAPPER_REVISION:-2}
OUT="$BUILD/eco1/mapper_tb"
CELLS="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

# Release 1.2's mapper has no range_error port
DEFINES=""
if [ "$MAPPER_REVISION" = 1 ]; then
  DEFINES="+define+MAPPER_REVISION_1"
fi

# The kit's cell models carry specify blocks that Verilator ignores
mkdir -p "$BUILD/eco1"
verilator --binary --timing -j 2 --top-module llr_mapper_tb $DEFINES \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  -Mdir "$OUT" -o llr_mapper_tb \
  eco/tb/llr_mapper_tb.sv "$MAPPER_RTL" rtl/clock_gate.sv "$CELLS" > "$OUT.log" 2>&1 \
  || { cat "$OUT.log"; exit 1; }

"$OUT/llr_mapper_tb" "$@" | tee "$OUT.run.log"
grep -q "^BENCH PASS" "$OUT.run.log"
