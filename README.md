# Kerikeri-LLR

Kerikeri-LLR is the soft-read decompressor and LLR mapper for two flash
channels of an SSD controller. Each channel PHY sends a soft read as 32-bit
words carrying the hard page and two soft planes, compressed as Rice-coded
zero runs with raw escapes. The block crosses the words into the core,
decodes them in three lanes per channel, stores the planes in two codeword
buffers per channel and serves the LDPC decoder's read port with one
256-bit beat of 4-bit LLRs per cycle, five cycles after each request. It is
one flat level, `kerikeri_llr`, in ASAP7 with `core_clk` at 1.0 GHz, 19
SRAM macros and about 63,000 cells, on a 177.12 x 265.68 um outline.

![Routed kerikeri_llr, run 22b](runs/routed_small.png)

The final database of run 22b (commit b745e07, built in run 22's folder),
fill included: banks in the east, FIFOs at the west edge, the LLR table at
the midline, and the three M7 corridors dark.

## Targets and results

The block is **not signed off**. Run 22, `make signoff` from an empty
build folder on commit b2a1767, gave `SIGNOFF FAIL` with 19 checks passed
and 9 failed: a slew buffer of the `eco_wire` stage left the output
`llr_rsp_data[225]` undriven, which fails structure, equivalence,
gate-level simulation, power, IR drop and the timing model, and two pins
remain over the slew limit (record of run 22). Run 22 did not repeat run
21: from the stitch stage on, its databases differ from those that run 21
was built on. Run 22b reran the fixed `eco_wire` stage in
run 22's build folder (commit b745e07): `SIGNOFF FAIL` with 27 passed and
only `electrical` failed, on those two slew pins; its project checks were
not run.

Run 21 (commit fd9eb0d) gave `SIGNOFF PASS` with 28 checks passed, and
every project check passed but `check_clocks`: the `core_clk` tree misses
the specification's skew and insertion (169.2 ps and 442.1 ps at SS,
against 80 and 350 ps). Run 21 rebuilt only the stages from the
threshold-voltage swaps onwards, on run 17's ECO database. The table gives
each target against run 21's measurement unless run 22 is named; figures
are sign-off's unless a project check is named.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Channel throughput | 792 words/us or more | 799.9 words/us | sign-off `goals`, run 21, fd9eb0d | met |
| Testbench, mutants, coverage | every run; 26 of 30 and 14 of 20; 90% | 12 runs pass; 30 of 30 and 18 of 20; 97.68% lines, 97.57% branches | sign-off, run 21, fd9eb0d | met |
| Gate-level, equivalence, RTL match | pass | pass | sign-off, run 21, fd9eb0d | met |
| Crossings, structure | pass | pass | sign-off, run 21, fd9eb0d | met |
| Outline | 47,060 um2 or less | 47,057 um2 (177.12 x 265.68 um) | sign-off `goals`, run 21, fd9eb0d | met |
| Size | `LANES` nearest 50,000 cells | 63,620 synthesized cells at 3 lanes | run 21, fd9eb0d | set |
| Setup at SS, 5% OCV, `func` | 0 ps | +11.9 ps | sign-off, run 21, fd9eb0d | met |
| Hold at SS, TT, FF, `func` | 0 ps | +9.6, +6.3, +5.5 ps | sign-off, run 21, fd9eb0d | met |
| Hold, `shift` | 0 ps | +9.6, +6.3, +5.5 ps | sign-off, run 21, fd9eb0d | met |
| Slew and capacitance | Liberty's limits | 0 pins over at every corner in both modes, worst 319.6 ps at SS against 320; capacitance passes | sign-off, run 21, fd9eb0d | met |
| Port buffers | a buffer at each switching port | 0 ports without | sign-off, run 21, fd9eb0d | met |
| Port registers near mean clock arrival | 50 ps | `core_clk` 45.5 ps at SS, 0 of 319 over; channels and `hclk` pass | sign-off, run 21, fd9eb0d | met |
| Clock-pin slew at TT | 60 ps | 58.8 ps | sign-off, run 21, fd9eb0d | met |
| Shift port budgets against mean arrival | specification's | pass | sign-off, run 21, fd9eb0d | met |
| Skew, insertion per tree | 80 ps, 350 ps | `core_clk` 169.2 ps and 442.1 ps at SS, 99.7 ps of skew at FF; `hclk`, `ch0_rclk`, `ch1_rclk` pass at every corner (59.8, 29.9, 26.8 ps at SS) | `check_clocks`, run 21, fd9eb0d | missed |
| Hold buffers | under 10% of cell area, by domain and cause | 6,579 buffers, 671.5 um2, 5.80%; `core_clk` 5.19% (scan hops 3.76%), channels 0.25% each, `hclk` 0.11% | `check_hold_buffers`, run 21, fd9eb0d | met |
| SLVT share, flavours | 28% of cells or fewer; flops and clock buffers LVT or RVT | SLVT 0.32% of cells; every flop, latch and clock cell LVT or RVT | `check_vt`, run 21, fd9eb0d | met |
| Scan chains | 16, within 5%, lockups | 16 of 806 or 807 flops, 3 lockups; shift simulation passes on the final netlist | `check_scan`, `scan-shift`, run 21, fd9eb0d | met |
| Four-state reset | no control output unknown | 7 outputs known for 1,000 cycles, final netlist | `reset-sim-final`, run 21, fd9eb0d | met |
| M7 corridors | no block wire inside | 0 shapes inside, 18,106 um of M7 outside | `check_routing`, run 21, fd9eb0d | met |
| Routing, LVS | clean | 0 router violations; LVS passes | sign-off, run 21, fd9eb0d | met |
| DRC | clean | pass | sign-off, run 21, fd9eb0d | met |
| Static IR drop | 2% per rail | VDD 1.04%, VSS 1.09%, both at the channel 1 FIFO | sign-off, run 21, fd9eb0d | met |
| Macro power | at or above the specification's | pass | sign-off `power`, run 21, fd9eb0d | met |
| Power | none | 79.7 mW on the workload | sign-off, run 21, fd9eb0d | reported |
| Timing models | within 1 ps of the flat block | every figure within 1.0 ps at SS, TT, FF `func` and SS, FF `shift` | `check_timing_model`, run 21, fd9eb0d | met |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS kerikeri_llr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record | `make signoff`, run 21, fd9eb0d | met |
| Sign-off command, empty build folder | SIGNOFF PASS | SIGNOFF FAIL kerikeri_llr: 19 passed; failed: gatesim, equiv, rtl, structure, power, ir, electrical, constrained, record | `make signoff`, run 22, b2a1767 | missed |
| Project checks, empty build folder | every step passes | 9 passed, 4 failed: the sign-off command, `views`, `check_timing_model`, `check_clocks` (`core_clk` 153.9 ps and 436.1 ps at SS) | `make signoff`, run 22, b2a1767 | missed |

Paths through the SRAMs rest on their typical-only timing view with a 10%
derate, so those figures are estimates, as are SRAM power and IR drop.
`make port-latency` ran in run 21's `make signoff`; the integration notes
give its figures.

## RTL freeze

The RTL is frozen at its state of commit 3696e5d, unchanged since then and
through run 21. The runs of this pass asked for no RTL change. A later RTL
change needs a reason from a report, a review or a failing test, named in
its commit.

## Release 1.0

Release 1.0 has not been made. Its run from a fresh clone with an empty
build folder, run 22 on commit b2a1767, took 3 h 01 min on 8 threads and
gave `SIGNOFF FAIL` (record of run 22), so the command's `--release` run
was not made, and the pending list also still holds the `core_clk` tree
row. What stands open for the release:

- `llr_rsp_data[225]` undriven by a slew buffer of `eco_wire`: fixed in
  the stage; run 22b passes structure, equivalence, gate-level, power,
  IR drop and `rtl` with it, in run 22's build folder, not from an empty
  one.
- Two pins over the slew limit after `eco_wire`'s incremental route
  (332.2 and 326.9 ps at SS against 320): the stage makes one round.
- The `core_clk` tree's skew and insertion (`check_clocks`).
- The stages did not repeat from one run to the next (the stitch
  database of run 22 differs from run 17's with equal input hashes), so a
  release has to come from the run that is signed off.

## Open items

- The `core_clk` tree misses the specification's skew and insertion
  (`check_clocks`, run 21) after fifteen variants (record of the tree
  rework); it stays in `signoff/pending` with its figures and cause.
- Hold is at its thinnest on one scan hop, from the port register
  `u_mapper.cw_desc[20]` to a lane's `frame_half[48]/SI`: +5.5 ps at FF
  in both modes (+6.0 ps before the port-skew swap made that register's
  clock earlier). A top that times the block flat may read it a few ps
  worse.
- Release 1.0 has not been made (section above): run 22 from an empty
  build folder failed sign-off.
- The `eco_wire` fix (input pins only as buffer loads, a larger drive for
  a driver whose own pin or port is over the slew limit, and a stop on
  any net with several drivers or an undriven output) was routed and
  signed off only in run 22b; two slew pins remain there.
- A subtree balance ahead of hold repair met the skew limit at the tree
  stage in a trial (record of the tree rework, section 4); it is not in
  the flow. No trial came near 350 ps of insertion at SS.
- An incremental route of the whole ECO stage was tried and not kept: it
  was slower than the full reroute and left 682 router violations (record
  of runs 20 and 21). The ECO stage keeps its full reroute, and only the
  small wire ECO routes incrementally.
- Two mutants survive with a stated reason: one needs an AHB `hready` that
  the protocol forbids, and one changes a read-enable term that only a
  unit test sees (`tb/ingress_tb.sv` catches it). The `!slot0_valid`
  read-enable term is caught by the `errors` run, whose burst of one-word
  entries outside a page raises almost-full when that term is missing.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of every unit, one module per file, and the clock, reset and SRAM wrappers |
| `tb/` | Top-level testbench, lane and ingress unit testbenches, model of `fakeregfile_64x64` |
| `model/` | Reference model and the generator of `tests/cases/` |
| `tests/` | Generated cases, four-state reset simulation, scan shift simulation, run scripts |
| `constraints/` | SDC of the `func` and `shift` modes, in ps |
| `flow/` | Tcl flow library, one script per stage, settings in `config.mk`, own checks, trials in `flow/trials/` |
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
`route`, `eco`, `eco_vt` (threshold-voltage swaps on the routed database),
`eco_wire` (a few buffers, routed incrementally) and `final`,
each saving a database under `build/flow/`. A
stage reruns only when the content of its inputs or settings changes.
`make signoff` builds the level to GDS, runs `signoff run
signoff/kerikeri_llr.toml` in both modes, and then the project's own checks
on the final database and netlist: skew and insertion per tree at SS, TT
and FF (`check_clocks`), hold-buffer area by domain and cause
(`check_hold_buffers`), M7 corridors and utilization (`check_routing`), SLVT
share (`check_vt`), reset nets (`check_resets`), scan chains and lockups
(`check_scan`), the scan shift simulation (`scan-shift`), the four-state
reset simulation of the final netlist (`reset-sim-final`), the floorplan
check on the final database (`check_floorplan`), clock latency to the port
registers (`port-latency`), and the hand-off views with their model check.
Run 22 took 3 h 01 min from an empty build folder on 8 threads, two
detailed routes of about 50 minutes each and 32 minutes of sign-off among
them. The detailed router takes about 32 GB: run no second route beside
it on a machine of 47 GB. `make
power-sources` writes the IR-drop feed points, one per rail every 50 um on
the M9 straps, into `signoff/kerikeri_llr.power.toml`.

`make layout-image` writes the routed pictures in `runs/` from the final
database. `make balance-trial` delays the early `core_clk` subtrees of a
database where slack allows and reports the clock spread and slacks,
without routing (a trial, not a stage).

`make views` writes the hand-off views of the final database into
`build/flow/views/`: the GDS, DEF and database, an abstract with the M7
corridors open, netlists with and without fillers and taps, the SPEF, a
Liberty timing model at SS, TT and FF in `func` and at SS and FF in
`shift`, and the constraints of both modes at the ports. The integration
notes (section 6) describe them. `make check_timing_model` compares each
model with the flat block at its corner and mode, and `make pin-table`
writes the pin table of the integration notes from the database.
