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

![Placed kerikeri_llr, run 13](runs/placement_small.png)

The placed block of run 13 (commit fcf2cd2): banks in the east, FIFOs at
the west edge, the LLR table at the midline, and the three M7 corridors
dark.

## Targets and results

The design is **not signed off**. The RTL, the testbench and the flow
through placement and scan stitching are in place and pass in CI. The clock
tree stage runs, global routing ends without overflow, and detailed routing,
the GDS and the full sign-off run have not been reached yet. The table
gives each target of the specification against the latest measurement, with
the run and commit behind it.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Channel throughput | 792 words/us or more | 799.9 words/us | bench `test=workload`, d11ae8e | met on RTL |
| Read latency | 5 cycles, every request | assertion holds in all 12 runs | bench, d11ae8e | met on RTL |
| Testbench | every run passes | 12 of 12 | `signoff --only lock,design,bench,mutants`, d11ae8e | met on RTL |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | same | met on RTL |
| Coverage (from RTL freeze) | 90% lines and branches | 97.3% lines, 97.2% branches | same | met on RTL |
| Size | `LANES` nearest 50,000 cells | 63,456 cells at 3 lanes | `runs/lanes_sizing.rst`, 7e0e1cd | set |
| Utilization | 46% from synthesis | 45.65% (47.30% placed) | run 9, 7e0e1cd | met |
| Setup at SS, 5% OCV, `core_clk`, placed | within 50 ps before routing | +3.5 ps, ideal clocks | place stage of run 13, fcf2cd2 | met before routing |
| Setup at SS, after the clock tree | 0 ps | -0.1 ps `core_clk`; others positive | run 13, fcf2cd2 | open |
| Setup at SS, global route | 0 ps | -41.5 ps `core_clk`, 79 endpoints; hold -24.7 ps at FF | run 13, fcf2cd2 | open |
| Hold at SS and FF, `func` | 0 ps | -21.0 ps at FF after the tree, 16 endpoints | run 13, fcf2cd2 | open |
| Hold, `shift` mode | 0 ps | not run after the tree | - | open |
| Hold buffers | under 10% of cell area, by domain | 613.8 um2, 5.31%, scan hops included (by domain in `runs/clock_tree.rst`) | run 13, fcf2cd2 | open until routed |
| Skew, insertion per tree | 80 ps, 350 ps | `core_clk` 204.2 ps, 257 to 461 ps at SS; channels 88.5, 84.6 ps skew | run 13, fcf2cd2 | missed |
| SLVT share | 28% of cells or fewer | 0.22% placed | `make check_vt`, run 9 | open until routed |
| Scan chains | 16, within 5%, lockups | 16 of 806 or 807 flops, 3 lockups, shift simulation passes | `make stitch check_scan scan-shift`, be02935 | met before the tree |
| Early sign-off | pass | PARTIAL, 5 of 5 checks pass in both modes | `make signoff-early`, stitched database | met before routing |
| Static IR drop | 2% per rail | not run | - | open |
| Routing, DRC, LVS | clean | detailed route not finished | run 13 | open |
| Full sign-off | SIGNOFF PASS | not run | - | open |

Paths through the SRAMs rest on their typical-only timing view with a 10%
derate, so those figures are estimates. Timing before the clock tree uses
ideal clocks, and every figure so far uses placement or global-route
parasitics, not extraction.

## Open items

- Detailed routing stopped on SRAM pins off the M4 tracks (run 11). The
  floorplan now puts every SRAM pin on a track (commit cc5f5ed), and the
  detailed route of run 13 passed the failing point; it had not finished
  when this table was written, so routing, DRC, LVS, IR drop and the GDS
  have no figure yet.
- The `core_clk` tree misses 80 ps of skew and 350 ps of insertion, and
  both channel trees miss the skew limit at SS (`runs/clock_tree.rst`).
- `scan_en` is one unbuffered net of about 13,000 pins, which shift mode
  will find over its slew and capacitance limits.
- Two mutants survive with a stated reason: one needs an AHB `hready` that
  the protocol forbids, and one changes a read-enable term that only a
  unit test sees (`tb/ingress_tb.sv` catches it). A second read-enable term
  (`!slot0_valid`) is not caught by any test, and is believed to matter only
  when two entries arrive in one cycle, which legal traffic never does.
- Flat timing across a hierarchy does not apply, because the block is one
  flat level.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of every unit, one module per file, and the clock, reset and SRAM wrappers |
| `tb/` | Top-level testbench, lane and ingress unit testbenches, model of `fakeregfile_64x64` |
| `model/` | Reference model and the generator of `tests/cases/` |
| `tests/` | Generated cases, four-state reset simulation, scan shift simulation, run scripts |
| `constraints/` | SDC of the `func` and `shift` modes, in ps |
| `flow/` | Tcl flow library, one script per stage, settings in `config.mk`, own checks |
| `signoff/` | Sign-off configuration and the locked limits |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Runs table, run records, layout pictures |

## Building and testing

The project needs these installed tools: the `signoff` command (the
project's sign-off), Yosys 0.69 with `read_slang`, OpenROAD, OpenSTA,
Verilator 5, Icarus Verilog, KLayout, Python 3 and GNU make, and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`.
`build/` holds every output and is best made a link to a folder outside the
checkout.

The test command is:

    make ci

It runs `signoff run signoff/kerikeri_llr.toml --only
lock,design,bench,coverage,mutants`, the lane and ingress unit tests, the
four-state reset simulation, the flow through placement, the project's
floorplan, reset-net and threshold-voltage checks, the scan stitch with its
check, and `signoff run --early` on the stitched database. It ends with a
line counting the steps passed and failed, and takes about 10 minutes.
`.ci/run` installs what it needs and calls it.

The stages are `make synth`, `scan`, `floorplan`, `place`, `stitch`, `cts`,
`route`, `eco` and `final`, each saving a database under `build/flow/`. A
stage reruns only when the content of its inputs or settings changes.
`make signoff` builds the level to GDS, runs `signoff run
signoff/kerikeri_llr.toml` in both modes, and then the project's own checks
on the final database and netlist: skew and insertion per tree at SS, TT
and FF (`check_clocks`), hold-buffer area by domain and cause
(`check_hold_buffers`), M7 corridors and utilization (`check_routing`), SLVT
share (`check_vt`), reset nets (`check_resets`), scan chains and lockups
(`check_scan`), the scan shift simulation (`scan-shift`) and the four-state
reset simulation of the final netlist (`reset-sim-final`). A full build
takes about two hours on 8 threads, most of it in detailed routing. `make
power-sources` writes the IR-drop feed points, one per rail every 50 um on
the M9 straps, into `signoff/kerikeri_llr.power.toml`.
