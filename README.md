# Kerikeri-LLR

Kerikeri-LLR is the soft-read decompressor and LLR mapper for two flash
channels of an SSD controller. Each channel PHY sends a soft read as 32-bit
words carrying the hard page and two soft planes, compressed as Rice-coded
zero runs with raw escapes. The block crosses the words into the core,
decodes them in three lanes per channel, stores the planes in two codeword
buffers per channel and serves the LDPC decoder's read port with one
256-bit beat of 4-bit LLRs per cycle, five cycles after each request. It is
one flat level, `kerikeri_llr`, in ASAP7 with `core_clk` at 1.0 GHz, 19
SRAM macros and about 63,000 cells.

![Placed kerikeri_llr, run 9](runs/placement_small.png)

The placed block of run 9 (commit 7e0e1cd): banks in the east, FIFOs at the
west edge, the LLR table at the midline, and the three M7 corridors dark.

## Targets and results

The design is **not signed off**. It has been built through global
placement. Clock trees, scan stitching, routing, GDS and the full sign-off
run are not done yet. The table gives each target of the specification
against the latest measurement, with the run and commit behind it.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Channel throughput | 792 words/us or more | 799.9 words/us | `signoff --only bench`, `test=workload`, a1cb579 | closed on RTL |
| Read latency | 5 cycles, every request | assertion holds in all 11 runs | same | closed on RTL |
| Testbench | all runs pass | 11 of 11 pass | same | closed on RTL |
| Size | `LANES` nearest 50,000 cells | 63,456 cells at 3 lanes | `runs/lanes_sizing.rst`, 7e0e1cd | set |
| Utilization | 46% from synthesis | 45.65% (47.30% placed) | run 9, `make check_floorplan`, 7e0e1cd | closed |
| Setup at SS, 5% OCV, `core_clk` | 0 ps (within 50 ps before routing) | -1.1 ps placed, ideal clocks | run 9, 7e0e1cd | open |
| Setup at SS, `ch0_rclk`, `ch1_rclk` | 0 ps | +391.6, +394.1 ps placed | run 9, 7e0e1cd | open |
| Setup at SS, `hclk` | 0 ps | +856.0 ps placed | run 9, 7e0e1cd | open |
| Crossings, asynchronous inputs | at most 1.0 ns | +429.5 ps slack on 1.0 ns | run 9, 7e0e1cd | open |
| Early sign-off (lock, taps, SDC, constraints, exceptions) | pass | PARTIAL, 5 of 5 checks pass | `make signoff-early`, 7e0e1cd | closed before routing |
| Hold at SS, TT, FF, both modes | 0 ps | not run (no clock tree) | - | open |
| Hold buffers | under 10% of cell area, by domain | not run | - | open |
| Skew, insertion per tree | 80 ps, 350 ps | not run | - | open |
| SLVT share | 28% of cells or fewer | not measured | - | open |
| Scan chains | 16, within 5%, lockups | not stitched | - | open |
| Static IR drop | 2% per rail | not run | - | open |
| DRC, LVS, antennas | clean | not run | - | open |
| Full sign-off | SIGNOFF PASS | not run | - | open |

Paths through the SRAMs rest on their typical-only timing view with a 10%
derate, so those figures are estimates. Placed timing uses ideal clocks and
placement parasitics.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of every unit, one module per file, and the clock, reset and SRAM wrappers |
| `tb/` | Top-level testbench, lane-level testbench, model of `fakeregfile_64x64` |
| `model/` | Reference model and the generator of `tests/cases/` |
| `tests/cases/` | Generated test pages, descriptors, beats and lane vectors |
| `constraints/` | SDC of the `func` and `shift` modes, in ps |
| `flow/` | Tcl flow library, one script per stage, settings in `config.mk` |
| `signoff/` | Sign-off configuration and the locked limits |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Runs table, run records, layout pictures |

## Building and testing

The project needs these installed tools: the `signoff` command (the
project's sign-off), Yosys 0.69 with `read_slang`, OpenROAD, OpenSTA,
Verilator 5, Python 3 and GNU make, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`. `build/` holds
every output and is best made a link to a folder outside the checkout.

The test command is:

    make ci

It runs `signoff run signoff/kerikeri_llr.toml --only lock,design,bench,mutants`,
the lane-level test, the four-state reset simulation, the flow through global placement (synthesis, scan
flop swap, floorplan, placement and repair), the project's floorplan check,
and `signoff run --early` on the placed database, and ends with a line
counting the steps passed and failed. `.ci/run` installs what it needs and
calls it. Single stages are `make synth`, `make scan`, `make floorplan` and
`make place`. A stage reruns only when the content of its inputs or settings
changes.

Flat timing across a hierarchy does not apply, because the block is one
flat level.
