#!/bin/sh
# ====================================================================
# run.sh   build and run the four-state reset simulation
# ====================================================================

set -e
cd "$(dirname "$0")/../.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
BUILD=${BUILD:-build}
MODELS="$FLOW_HOME/platforms/asap7/verilog"
RTL_FILES=${RTL_FILES:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')}
VIEW=${NETLIST:+netlist}
OUT="$BUILD/reset_sim/${VIEW:-rtl}"

mkdir -p "$OUT"

# ------------------------------------------------------------------
# Macro models
# ------------------------------------------------------------------

# Copies without their specify blocks, which Icarus cannot parse
for macro in fakeram_256x64 fakeram7_256x32; do
  sed '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' "$MODELS/$macro.v" > "$OUT/$macro.v"
done
MACROS="tb/models/fakeregfile_64x64.sv $OUT/fakeram_256x64.v $OUT/fakeram7_256x32.v"

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

# NETLIST names a gate-level netlist of the top to simulate instead of
# the RTL
if [ -n "$NETLIST" ]; then

  # The kit ships RVT models only, with specify blocks that also drive
  # the delayed_ copies of the inputs. Each copy here drops the specify
  # block, drives every delayed_ input from its pin and serves all
  # three flavours, which differ only in timing.
  for model in "$MODELS"/stdcell/asap7sc7p5t_*_RVT_TT_*.v; do
    name=$(basename "$model" .v)
    awk '
      /^[[:space:]]*specify/    { skip = 1 }
      !skip                     { print }
      /^[[:space:]]*endspecify/ { skip = 0 }
      !skip && /^[[:space:]]*wire[[:space:]]+delayed_/ && !/__/ {
        line = $0
        sub(/^[[:space:]]*wire[[:space:]]+/, "", line)
        sub(/[[:space:]]*;.*/, "", line)
        count = split(line, wires, /[[:space:]]*,[[:space:]]*/)
        for (i = 1; i <= count; i++) {
          pin = wires[i]
          sub(/^delayed_/, "", pin)
          print "\tassign " wires[i] " = " pin ";"
        }
      }' "$model" > "$OUT/${name}_R.v"
    for flavour in L SL; do
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$OUT/${name}_R.v" > "$OUT/${name}_$flavour.v"
    done
  done
  DESIGN="$OUT/asap7sc7p5t_*.v $MODELS/stdcell/empty.v $NETLIST"

else

  # Icarus cannot index the RTL's multi-dimensional packed arrays with
  # loop variables, so Yosys elaborates the RTL and writes it out with
  # its processes and nothing optimized. An unknown if condition then
  # gives an unknown result instead of taking the else branch, which is
  # the more pessimistic reading.
  PARAMS=""
  for param in $TOP_PARAMS; do
    PARAMS="$PARAMS -G $param"
  done

  yosys -q -l "$OUT/elaborate.log" -p "
    read_verilog -sv -lib tests/reset_sim/models/*.sv $MACROS
    read_slang --top kerikeri_llr --keep-hierarchy --ignore-assertions $PARAMS $RTL_FILES
    setattr -unset init
    proc
    write_verilog -noattr $OUT/kerikeri_llr_elaborated.v" > /dev/null \
    || { tail -20 "$OUT/elaborate.log"; exit 1; }
  DESIGN="tests/reset_sim/models/*.sv $OUT/kerikeri_llr_elaborated.v"

fi

# ------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------

iverilog -g2012 -s reset_sim_tb -o "$OUT/reset_sim.vvp" \
  tests/reset_sim/reset_sim_tb.sv $MACROS $DESIGN > "$OUT/compile.log" 2>&1 \
  || { cat "$OUT/compile.log"; exit 1; }

vvp -n "$OUT/reset_sim.vvp" | tee "$OUT/run.log"
grep -q "^reset_sim: PASS" "$OUT/run.log"
