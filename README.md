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

![Routed kerikeri_llr, run 27](runs/routed_small.png)

The final database of run 27, the release run of release 1.1 (commit
59a5d17, from an empty build folder), fill included: banks in the east,
FIFOs at the west edge, the LLR table at the midline, and the three M7
corridors dark.

## Targets and results

**Release 1.1 is signed off**: the sign-off command's `--release` run
gave `SIGNOFF PASS kerikeri_llr: 28 passed`. Run 27, `make signoff` of commit 59a5d17 on a fresh clone with an empty build folder
and an empty home folder (15,646 s on 8 threads), passed 27 of the
sign-off command's checks and failed one, `record`: the figures of
release 1.0 in `runs/signoff.csv`, which the new tree moved by more than
2% (cell area -4%, power -2.3%, timed endpoints +2.4%). Every project
check passed, `check_clocks` included: the redesigned `core_clk` tree (a
fishbone, specification section 8) reads 74.3, 64.2 and 60.4 ps of skew
and 309.8, 244.7 and 209.1 ps of insertion at SS, TT and FF, against 80
and 350. The record was renewed from run 27's build with `--record` and
committed with the pending list emptied (f165d71), and the command's
`--release` run on run 27's build then gave `SIGNOFF PASS kerikeri_llr:
28 passed`, with the release bars applied and no check left unrun
(record of runs 26b and 27). Release 1.0 (run 25) missed the tree's limits with
162.2 and 437.7 ps at SS.

The table gives each target against run 27; figures are sign-off's
unless a project check is named.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Channel throughput | 792 words/us or more | 799.9 words/us | sign-off `goals`, run 27, 59a5d17 | met |
| Testbench, mutants, coverage | every run; 26 of 30 and 14 of 20; 90% | 12 runs pass; 30 of 30 and 18 of 20; 97.68% lines, 97.57% branches | sign-off, run 27, 59a5d17 | met |
| Gate-level, equivalence, RTL match | pass | pass | sign-off, run 27, 59a5d17 | met |
| Crossings, structure | pass | pass | sign-off, run 27, 59a5d17 | met |
| Outline | 47,060 um2 or less | 47,057 um2 (177.12 x 265.68 um) | sign-off `goals`, run 27, 59a5d17 | met |
| Size | `LANES` nearest 50,000 cells | 63,620 synthesized cells at 3 lanes | run 27, 59a5d17 | set |
| Setup at SS, 5% OCV, `func` | 0 ps | +18.8 ps | sign-off, run 27, 59a5d17 | met |
| Hold at SS, TT, FF, `func` | 0 ps | +16.2, +12.8, +4.8 ps | sign-off, run 27, 59a5d17 | met |
| Hold, `shift` | 0 ps | +20.5, +12.8, +3.8 ps | sign-off, run 27, 59a5d17 | met |
| Slew and capacitance | Liberty's limits | 0 pins over at every corner in both modes, worst 316.9 ps at SS against 320; capacitance passes | sign-off, run 27, 59a5d17 | met |
| Port buffers | a buffer at each switching port | 0 ports without | sign-off, run 27, 59a5d17 | met |
| Port registers near mean clock arrival | 50 ps | `core_clk` 27.6 ps at SS, 0 of 319 over; channels and `hclk` pass | sign-off, run 27, 59a5d17 | met |
| Clock-pin slew at TT | 60 ps | 56.9 ps | sign-off, run 27, 59a5d17 | met |
| Shift port budgets against mean arrival | specification's | pass | sign-off, run 27, 59a5d17 | met |
| Skew, insertion per tree | 80 ps, 350 ps | `core_clk` 74.3 ps and 309.8 ps at SS, 64.2 and 244.7 at TT, 60.4 and 209.1 at FF; `hclk`, `ch0_rclk`, `ch1_rclk` pass at every corner (59.2, 31.2, 27.9 ps of skew at SS) | `check_clocks`, run 27, 59a5d17 | met |
| Hold buffers | under 10% of cell area, by domain and cause | 5,073 buffers, 517.4 um2, 4.64%; `core_clk` 4.02% (scan hops 3.14%), channels 0.26% and 0.27%, `hclk` 0.09% | `check_hold_buffers`, run 27, 59a5d17 | met |
| SLVT share, flavours | 28% of cells or fewer; flops and clock buffers LVT or RVT | SLVT 0.30% of cells; every flop, latch and clock cell LVT or RVT | `check_vt`, run 27, 59a5d17 | met |
| Scan chains | 16, within 5%, lockups | 16 of 806 or 807 flops, 3 lockups; shift simulation passes on the final netlist | `check_scan`, `scan-shift`, run 27, 59a5d17 | met |
| Four-state reset | no control output unknown | 7 outputs known for 1,000 cycles, final netlist | `reset-sim-final`, run 27, 59a5d17 | met |
| M7 corridors | no block wire inside | 0 shapes inside, 16,531 um of M7 outside | `check_routing`, run 27, 59a5d17 | met |
| Routing, LVS | clean | 0 router violations, opens and shorts; LVS passes (wires traced to the cells' pins, no device extraction in the kit) | sign-off, run 27, 59a5d17 | met |
| DRC | clean | pass: 258 rules on the 98 of 486 windows that the command draws | sign-off, run 27, 59a5d17 | met |
| Static IR drop | 2% per rail | VDD 1.03%, VSS 1.08%, both at the channel 1 FIFO | sign-off, run 27, 59a5d17 | met |
| Macro power | at or above the specification's | pass | sign-off `power`, run 27, 59a5d17 | met |
| Power | none | 77.8 mW on the workload | sign-off, run 27, 59a5d17 | reported |
| Timing models | within 1 ps of the flat block | every figure within 1.0 ps at SS, TT, FF `func` and SS, FF `shift` | `check_timing_model`, run 27, 59a5d17 | met |
| Sign-off command, empty build folder | SIGNOFF PASS | `SIGNOFF FAIL`: 27 passed, `record` failed on release 1.0's figures; renewed, then the release run below | `make signoff` from a fresh clone, run 27, 59a5d17 | record renewed |
| Project checks | every step passes | 12 passed: `views`, `check_timing_model`, `check_floorplan`, `check_clocks`, `port-latency`, `check_hold_buffers`, `check_routing`, `check_vt`, `check_resets`, `check_scan`, `scan-shift`, `reset-sim-final`; the 13th step, the sign-off command, failed on `record` (row above) | `make signoff`, run 27, 59a5d17 | met |
| Release bars | nothing open | `SIGNOFF PASS kerikeri_llr: 28 passed` (release bars applied, 0 checks not run) | `signoff run --release`, run 27 | met |

Paths through the SRAMs rest on their typical-only timing view with a 10%
derate, so those figures are estimates, as are SRAM power and IR drop.
`make port-latency` ran in run 27's `make signoff`; the integration
notes give its figures.

## RTL freeze

The RTL is frozen at its state of commit 3696e5d, unchanged since then and
through run 27. The runs of this pass asked for no RTL change. A later
RTL change needs a reason from a report, a review or a failing test, named
in its commit.

## Releases

| Release | Commit | Run | Verdict |
|---|---|---|---|
| 1.0 | 5fe99c7 | 25, `make signoff` from an empty build folder, 13,953 s on 8 threads | `SIGNOFF PASS kerikeri_llr: 28 passed`; 12 of 13 project steps pass, `check_clocks` fails on `core_clk`; not signed off |
| 1.1 | 59a5d17, record f165d71 | 27, `make signoff` from an empty build folder, 15,646 s on 8 threads | `SIGNOFF FAIL` on `record` alone (release 1.0's figures); 12 of 12 project checks pass; after the record's renewal, `--release`: `SIGNOFF PASS kerikeri_llr: 28 passed` (release bars applied, 0 checks not run) |

Run 26 (commit 15e295d), the first attempt at release 1.1, stopped in
`eco_wire` on 77 router violations after 15,483 s; commit 59a5d17 mends
that stage (record of runs 26b and 27). Each release stays buildable from
its commit: `make signoff` once on a fresh clone with an empty build
folder and an empty home folder. Every figure in the table of targets
comes from run 27.

## Open items

- Hold is at its thinnest at FF in `shift`: +3.8 ps on the path from
  `u_regs.irq` to the `irq` output, and +4.8 ps on the worst scan hop,
  `g_channel[0].g_lane[2].u_lane.word_seg[5]` to `half_seg[6]/SI`, in
  both modes (run 27; +3.3 ps on a scan hop in run 25). A top that times
  the block flat may read it a few ps worse.
- `eco_wire` takes the clock trunk rule off its nets for its incremental
  route and puts it back before the save. Had the stage removed a trunk
  net's wire, that net would have been routed at the default spacing; in
  run 27 it removed none. Why the incremental route, and not the full
  routes, marks the trunks' pin accesses beside the rails was not
  found in the router.
- The ECO stage's hold repair (`flow/eco.tcl`) puts six `HB4xp67` delay
  cells, about 115 ps each at SS, on the crossing path from
  `g_channel[1].u_ingress.u_fifo.flags[2]` (`ch1_rclk`) into
  `rd_flags[0]`, a path bounded by `set_max_delay` and otherwise timed for
  hold as between related clocks. The `core_clk` path from `rd_bin[0]`
  into `rd_flags[0]` shares five of them and misses setup by 281.4 ps at
  SS after the ECO stage's reroute, until `eco_vt` recovers it with SLVT
  swaps (runs 26 and 27; sign-off passes). Why the repair gave a
  crossing that much hold delay, and why it did not protect the shared
  path's setup, was not examined; hold on the clock crossings is not cut
  in the constraints.
- Design review R20 to R29 on the new tree are open where their rows say
  that no fix was made; their tests ran in run 27.
- The `core_clk` tree's skew margin is thin at SS: 74.3 ps against 80
  (run 27). Its earliest register is `g_channel[1].u_parser.desc_rows[32]`
  and its latest `g_channel[1].g_lane[0].u_lane.g_queue[0].entry[4]`;
  which line of the budget in specification section 8.2 takes the margin
  was not read on the final database.
- `eco_wire` works in rounds, for at most three: after each route and
  extraction it looks again at the slew limit. Run 22c needed two rounds
  on run 22's stages; runs 24 to 27 needed one. A second round costs about 25
  minutes of detailed routing.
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
`eco_wire` (a few buffers, routed incrementally, in up to three rounds
of slew repair) and `final`,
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
Run 27 took 4 h 21 min from an empty build folder on 8 threads, of it
87 minutes in the route stage, 68 in the ECO stage's reroute, 32 in
`eco_wire` (one detailed route), 29 in the sign-off command and 19 in the
project's steps after it; it shared the machine with another run for about
its first two and a half hours, and run 25 took 3 h 53 min alone. The detailed router takes about 32 GB: run no second route beside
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
