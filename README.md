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
Revision 2 of the block, which answers a read of a block beyond the
codeword as an error (interface specification, section 2.1), keeps the
flags of a page that ends in padding and performs an AHB access made just
after `hresetn` rises, is made as an ECO on release 1.2's routed database
and is release 1.3.

![Routed kerikeri_llr, run 28](runs/routed_small.png)

The final database of run 28, the release run of release 1.2 (commit
882c6e5, from an empty build folder), fill included: banks in the east,
FIFOs at the west edge, the LLR table at the midline, and the three M7
corridors dark.

## Targets and results

**Release 1.2** recovers hold-buffer area that release 1.1 spent on
checks that no real operation asks for. The shift constraints now cut
hold from registers to the D pins of scan flops, whose next state in
shift does not depend on D (specification, Modes), and the tree stage
orders each scan chain by leaf cluster once the tree is built
(specification, Scan). Against release 1.1 (run 27): hold buffers
2,154 (219.55 um2, 2.02%) against 5,073 (517.40 um2, 4.64%), of them on
`core_clk` scan hops 580 against 3,430; the shift hold steps add 4
cells, none on a D pin, against 204; the `core_clk` path from
`rd_bin[0]` into `rd_flags[0]` meets setup by 282.6 ps at SS before
`eco_vt`, which made 17 swaps (all for slew) against 53. Cell area
10,863.1 um2 against 11,159.9 (-2.7%); power 77.76 mW against 77.79,
leakage 2.544 mW against 2.545, SLVT 0.23% of cells against 0.30%.

Release 1.1's README said that the hold of the crossing from
`g_channel[1].u_ingress.u_fifo.flags[2]` into `rd_flags[0]` was not cut
in the constraints. That was wrong: the `func` constraints cut hold
between the asynchronous clocks. The six delay cells there served the
hold that `shift` timed on the D pin, where `scan_clk` clocks both
trees (record of run 28, section 2).

Run 28, `make signoff` of commit 882c6e5 on a fresh clone with an empty
build folder and an empty home folder (16,114 s on 8 threads), passed 27 of
the sign-off command's checks and failed one, `record`, on release
1.1's figures, which release 1.2 moved by more than 2% (cell area -2.7%,
excepted endpoints 13,060 against 262, exceptions 21 against 20). Every
project check passed. The record was renewed from run 28's build with
`--record` and committed (2ebdbfc), and the command's `--release` run on run
28's build then gave `SIGNOFF PASS kerikeri_llr: 28 passed`, with the
release bars applied and no check left unrun. This is release 1.1's
procedure, with one full run; the releases table says so. **Release 1.2
is signed off.** **Release 1.3**, revision 2, is signed off by run 30 (section
Revision 2).

The table gives each target against run 28; figures are sign-off's
unless a project check is named.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Channel throughput | 792 words/us or more | 799.9 words/us | sign-off `goals`, run 28, 882c6e5 | met |
| Testbench, mutants, coverage | every run; 26 of 30 and 14 of 20; 90% | 12 runs pass; 30 of 30 and 18 of 20; 97.68% lines, 97.57% branches | sign-off, run 28, 882c6e5 | met |
| Gate-level, equivalence, RTL match | pass | pass | sign-off, run 28, 882c6e5 | met |
| Crossings, structure | pass | pass | sign-off, run 28, 882c6e5 | met |
| Outline | 47,060 um2 or less | 47,057 um2 (177.12 x 265.68 um) | sign-off `goals`, run 28, 882c6e5 | met |
| Size | `LANES` nearest 50,000 cells | 63,620 synthesized cells at 3 lanes | run 28, 882c6e5 | set |
| Setup at SS, 5% OCV, `func` | 0 ps | +16.8 ps | sign-off, run 28, 882c6e5 | met |
| Hold at SS, TT, FF, `func` | 0 ps | +18.0, +11.6, +3.6 ps | sign-off, run 28, 882c6e5 | met |
| Hold, `shift` | 0 ps | +24.8, +15.0, +3.6 ps | sign-off, run 28, 882c6e5 | met |
| Slew and capacitance | Liberty's limits | 0 pins over at every corner in both modes, worst 319.9 ps at SS against 320; capacitance passes | sign-off, run 28, 882c6e5 | met |
| Port buffers | a buffer at each switching port | 0 ports without | sign-off, run 28, 882c6e5 | met |
| Port registers near mean clock arrival | 50 ps | `core_clk` 27.4 ps at SS, 0 of 319 over; channels and `hclk` pass | sign-off, run 28, 882c6e5 | met |
| Clock-pin slew at TT | 60 ps | 56.7 ps | sign-off, run 28, 882c6e5 | met |
| Shift port budgets against mean arrival | specification's | pass | sign-off, run 28, 882c6e5 | met |
| Skew, insertion per tree | 80 ps, 350 ps | `core_clk` 73.2 ps and 309.8 ps at SS, 63.3 and 244.6 at TT, 60.2 and 208.8 at FF; `hclk`, `ch0_rclk`, `ch1_rclk` pass at every corner (58.8, 30.4, 28.2 ps of skew at SS) | `check_clocks`, run 28, 882c6e5 | met |
| Hold buffers | under 10% of cell area, by domain and cause | 2,154 buffers, 219.55 um2, 2.02%; `core_clk` 1.47% (scan hops 0.54%), channels 0.25% each, `hclk` 0.05% | `check_hold_buffers`, run 28, 882c6e5 | met |
| SLVT share, flavours | 28% of cells or fewer; flops and clock buffers LVT or RVT | SLVT 0.23% of cells; every flop, latch and clock cell LVT or RVT | `check_vt`, run 28, 882c6e5 | met |
| Scan chains | 16, within 5%, lockups | 16 of 806 or 807 flops, 3 lockups, 46 synchronizer pairs adjacent; shift simulation passes on the final netlist with the functional inputs at random | `check_scan`, `scan-shift`, run 28, 882c6e5 | met |
| Four-state reset | no control output unknown | 7 outputs known for 1,000 cycles, final netlist | `reset-sim-final`, run 28, 882c6e5 | met |
| M7 corridors | no block wire inside | 0 shapes inside, 15,158.8 um of M7 outside | `check_routing`, run 28, 882c6e5 | met |
| Routing, LVS | clean | 0 router violations, opens and shorts; LVS passes (wires traced to the cells' pins, no device extraction in the kit) | sign-off, run 28, 882c6e5 | met |
| DRC | clean | pass: 258 rules on the 98 of 486 windows that the command draws | sign-off, run 28, 882c6e5 | met |
| Static IR drop | 2% per rail | VDD 1.03%, VSS 1.08%, both at the channel 1 FIFO | sign-off, run 28, 882c6e5 | met |
| Macro power | at or above the specification's | pass | sign-off `power`, run 28, 882c6e5 | met |
| Power | none | 77.8 mW on the workload, leakage 2.5 mW | sign-off, run 28, 882c6e5 | reported |
| Timing models | within 1 ps of the flat block | every figure within 1.0 ps at SS, TT, FF `func` and SS, FF `shift` | `check_timing_model`, run 28, 882c6e5 | met |
| Sign-off command, empty build folder | SIGNOFF PASS | `SIGNOFF FAIL`: 27 passed, `record` failed on release 1.1's figures; renewed, then the release run below | `make signoff` from a fresh clone, run 28, 882c6e5 | record renewed |
| Project checks | every step passes | 12 passed: `views`, `check_timing_model`, `check_floorplan`, `check_clocks`, `port-latency`, `check_hold_buffers`, `check_routing`, `check_vt`, `check_resets`, `check_scan`, `scan-shift`, `reset-sim-final`; the 13th step, the sign-off command, failed on `record` (row above) | `make signoff`, run 28, 882c6e5 | met |
| Release bars | nothing open | `SIGNOFF PASS kerikeri_llr: 28 passed` (release bars applied, 0 checks not run) | `signoff run --release`, run 28, 2ebdbfc | met |

Paths through the SRAMs rest on their typical-only timing view with a 10%
derate, so those figures are estimates, as are SRAM power and IR drop.
`make port-latency` ran in run 28's `make signoff`; the integration
notes give its figures.

## Revision 2

Revision 2 answers a read of a block beyond 287 with a valid zero beat,
sets `STATUS[5]` and reads 2 in the version field of `ID` (interface
specification, sections 2.1 and 4). It also repairs two faults that
release 1.2 keeps: a buffer completes only once the end of its page is
known, so the truncated and overlong flags of a page whose last entries
are padding are kept (specification, section 3.6), and the AHB slave
leaves reset on the first `hclk` edge at which `hresetn` is high, so an
access made right after the reset is performed (interface specification,
section 4.1). Release 1.2's database was frozen, so revision 2 is an ECO
on its final database. Release 1.2's RTL, testbench, constraints and flow
stay as they are, and `make` still rebuilds its database.
`eco/revision2.patch` changes the RTL, the model, the testbench and the
constraints' comments in a copy under `build/eco1/`, and the ECO's stages
copy the changed register cones into the routed database (specification,
section 11). The ECO has its own sign-off configuration,
`signoff/kerikeri_llr_eco1.toml`, with the release's limits, a frozen
table and goals on the cells and nets that it may change.

Run 30 built revision 2 from an empty build folder on a fresh clone:
release 1.2's stages (`make final power-sources`, commit 2f0188d, no
stage input changed since), then, at commit 4f29cc5 and later, the ECO's
stages and both sign-off commands with `SIGNOFF_ARGS=--release`, and
every project check on both databases (record of run 30). The steps are
`make signoff`'s, started one by one in a different order. The ECO added
215 cells and removed 146, and routed 544 nets again in one detailed
route of 26 minutes, with 0 router violations.

- Release 1.2's sign-off command on run 30's release database:
  `SIGNOFF PASS kerikeri_llr: 28 passed`, with the release bars.
- The ECO's sign-off command, first pass: `SIGNOFF FAIL
  kerikeri_llr_eco1: 28 passed; failed: record`, on the excepted
  endpoints alone (13,101 against E2's 13,067): `hresetn`'s exceptions
  now cover the slave's registers too. The figure was renewed with
  `--only exceptions --record` (commit c435249), and the second pass, on
  the same database, gave `SIGNOFF PASS kerikeri_llr_eco1: 29 passed`,
  with the release bars applied and `frozen`, `goals`, `equiv`, `rtl`,
  `gatesim`, `crossings` and `record` among the passes.
- Project checks: all 12 of the release's steps pass on release 1.2's
  database, and all 12 of revision 2's on the ECO's, with the abstracts
  equal. On the first pass `check_resets` failed on the ECO's database,
  as it should, since `hresetn` now reaches the slave's registers; the
  check takes that scope since commit fe71d16 and passes. Both
  `scan-shift` steps were killed by the kernel for memory on their first
  pass, beside the two sign-off commands, and passed when run again.

The mapper has a bench of its own (`make eco1-mapper-test`, in the test
command). It checks the 16 bank read enables, which no port of the block
shows, and kills the hand mutant that reads a bank for a request beyond
the codeword (design review R32). The patched top-level bench checks the
three ways a padded page can end, with a pause before the entry that
decides its flags, on both channels, and an AHB write and table access
on each of the first five `hclk` edges after `hresetn` rises; both fail
on the unrepaired RTL (record of run 30).

The table gives revision 2's figures beside release 1.2's; sign-off's
unless a project check is named. Run 30's release database gave run 28's
figures.

| Target | Limit | Release 1.2 (run 28, 882c6e5) | Revision 2 (run 30, c435249) | State |
|---|---|---|---|---|
| Setup at SS, `func` | 0 ps | +16.8 ps | +19.9 ps | met |
| Hold at SS, TT, FF, `func` | 0 ps | +18.0, +11.6, +3.6 ps | +18.0, +12.0, +3.4 ps | met |
| Hold at SS, TT, FF, `shift` | 0 ps | +24.8, +15.0, +3.6 ps | +24.8, +14.8, +3.4 ps | met |
| Slew, capacitance | Liberty's | worst 319.9 ps at SS | worst 318.4 ps at SS (`_101871_/C1`) | met |
| Port buffers | a buffer at each switching port | 0 ports without | 0 ports without | met |
| Skew, insertion of `core_clk` (`check_clocks`) | 80 ps, 350 ps | 73.2/309.8, 63.3/244.6, 60.2/208.8 ps at SS, TT, FF | 75.8/313.5, 65.6/247.9, 61.9/211.8 ps | met |
| Hold buffers (`check_hold_buffers`) | under 10% of cell area | 2,154, 219.55 um2, 2.02% | 2,158, 219.79 um2, 2.02%: the ECO's 4 delay cells add 1 to `core_clk` register data, 1 to `hclk` register data and 2 to `hclk` scan hops | met |
| Scan chains (`check_scan`, `scan-shift`) | 16 within 5%, lockups, pairs adjacent | 806 to 807, 3 lockups, 46 pairs | 806 to 809, 3 lockups, 47 pairs | met; `scan-shift` passes (16 chains, 1,618 cycles); `reset-sim-eco1` passes (7 outputs known) |
| Reset pins (`check_resets`) | each pin reaches its synchronizer only | pass | pass, with `hresetn` also releasing the 15 reset registers of `u_regs` | met |
| SLVT share, flavours (`check_vt`) | 28% | 0.23% | 0.23% | met |
| M7 corridors, routing (`check_routing`) | no wire inside | 0 | 0 shapes inside | met |
| Floorplan, port latency, timing models, views | pass | pass | pass (`check_floorplan`, `port-latency`, `check_timing_model`, `views`) | met |
| Abstract against release 1.2's (`abstract-compare`) | equal | - | equal, line for line | met |
| Power | none | 77.76 mW | 77.79 mW | reported |
| Static IR drop | 2% per rail | 1.08% | 1.08% | met |
| Routing, DRC, LVS | clean | pass | pass, 0 router violations | met |
| Testbench, coverage, mutants | every run; 90%; 26 of 30 and 14 of 20 | 12 runs; 97.68% lines, 97.57% branches; 30 and 18 | 12 runs of the patched bench; 97.70%, 97.57%; 30 and 18 | met |
| Equivalence, gate-level, RTL match, crossings | pass | pass | pass against the patched netlist; the crossing from `hresetn` into `u_regs` listed with its reason | met |
| Frozen placement, pins, clock tree, ports (`frozen`) | no change but those listed | - | 0 changes | met |
| Sign-off record (`record`) | within 2% of `runs/signoff.csv` | rows of run 28 | rows of E2, and run 30's excepted endpoints | met |

What the ECO changed on release 1.2's final database, from the sign-off's
`goals` and `frozen` checks and the ECO's logs of run 30:

| Figure | Bound | Run 30 |
|---|---|---|
| Cells added | 310 | 220: 206 of the new cones, 9 registers, 4 delay cells, 1 slew buffer |
| Cells removed | 146 | 146, left without loads by the new cones |
| Cells moved, resized | 0 | 0, 0 |
| Nets routed again | 1,076 | 715 |
| Cell area | - | 10,870.8 um2 against 10,863.1 (+7.7) |
| Power | - | 77.79 mW against 77.76 |
| Setup at SS | - | +19.9 ps against +16.8 |
| Hold at FF | - | +3.4 ps against +3.6 |
| Route stage | - | 2,294 s, one detailed route of 26 minutes |

## RTL freeze

Release 1.2's RTL is frozen at its state of commit 3696e5d, unchanged
since then and through runs 28 and 30. Revision 2's RTL is release 1.2's
with `eco/revision2.patch`, which changed last for the page-end and
AHB-reset repairs (commit c340419), each with the test that fails
without it. A later RTL change needs a reason from a report, a review or
a failing test, named in its commit.

## Releases

| Release | Commit | Run | Verdict |
|---|---|---|---|
| 1.0 | 5fe99c7 | 25, `make signoff` from an empty build folder, 13,953 s on 8 threads | `SIGNOFF PASS kerikeri_llr: 28 passed`; 12 of 13 project steps pass, `check_clocks` fails on `core_clk`; not signed off |
| 1.1 | 59a5d17, record f165d71 | 27, `make signoff` from an empty build folder, 15,646 s on 8 threads | `SIGNOFF FAIL` on `record` alone (release 1.0's figures); 12 of 12 project checks pass; after the record's renewal, `--release`: `SIGNOFF PASS kerikeri_llr: 28 passed` (release bars applied, 0 checks not run) |
| 1.3 | c435249 (revision 2; its stages' inputs from 4f29cc5, release 1.2's from 2f0188d) | 30, from an empty build folder on a fresh clone: release 1.2's stages, then the ECO and both sign-off commands with `--release`, `make signoff`'s steps started one by one; 14,357 s to release 1.2's GDS, 2,489 s for the ECO's stages, 6 h 13 min in all to the ECO's second sign-off pass | `SIGNOFF PASS kerikeri_llr_eco1: 29 passed` (release bars applied, 0 checks not run) after the record's renewal of its excepted endpoints, and `SIGNOFF PASS kerikeri_llr: 28 passed` on the rebuilt release 1.2; 12 of 12 project checks pass on each database, and the abstracts are equal. Run 29 (46f08e4), an earlier start, stopped in `eco_wire` when its session ended |
| 1.2 | 882c6e5, record 2ebdbfc | 28, `make signoff` from an empty build folder, 16,114 s on 8 threads | `SIGNOFF FAIL` on `record` alone (release 1.1's figures); 12 of 12 project checks pass; after the record's renewal, `--release` on run 28's build: `SIGNOFF PASS kerikeri_llr: 28 passed` (release bars applied, 0 checks not run). Release 1.1's procedure, with one full run: the release run is run 28 itself, and the record's renewal and the `--release` run judged its build |

Run 26 (commit 15e295d), the first attempt at release 1.1, stopped in
`eco_wire` on 77 router violations after 15,483 s; commit 59a5d17 mends
that stage (record of runs 26b and 27). A first start of run 28, on
commit b4666bd, whose flow inputs 882c6e5 keeps, was cut off in
`eco_wire` when its machine was shut down; its figures up to that stage
equal run 28's. Each release stays buildable from its commit: `make
signoff` once on a fresh clone with an empty build folder and an empty
home folder. Every figure in the table of targets comes from run 28.

## Open items

- Run 30 ran `make signoff`'s steps one by one, in an order that put
  the ECO's sign-off command first, and not as one `make signoff`; the
  two `scan-shift` steps were killed by the kernel for memory beside the
  two sign-off commands on their first pass and passed when run again
  (record of run 30). The order of `make signoff` itself was last run
  to its end by run 28, before the ECO was part of it.
- The ECO's cone script compares the netlists by simulation, confirms a
  match between cones of different structure over 32 more sets of
  random patterns, and falls back to structure for nearly constant nets.
  Only the equivalence check proves the edit; it passed on the edit
  stage's database and in sign-off (run 30).
- The patched bench cuts a padded page at entries 3 to 8 of its last
  segment, not at entry 2, since a lane decodes from a window over two
  entries and writes nothing until entry 2 arrives. Its built pages use
  raw segments apart from the last, one seed each.
- A fall of `hresetn` within three `hclk` cycles of its release acts on
  the AHB slave's registers between edges (design review V7). The
  interface asks for 4 cycles high; no test drives the shorter case.
- A bank read enable left on for a request beyond the codeword shows at
  no port, so a hand mutant that drops the range term from the read
  enables alone survives the top-level bench. The mapper's own bench
  kills it (design review R32). A mutant that changes only the load
  enable of the address registers of banks that are not read would
  survive both benches, since revision 2 lets such a request move them.
- The `core_clk` tree's arrivals rose by 2 to 4 ps in the ECO (skew 75.8
  ps at SS against 73.2 in run 30, 74.7 ps in runs E1 and E2): in trial
  E1a the detailed routes had moved the trunk's wire at the clock
  multiplexer; no later ECO database was read at that pin (record of
  runs E1 to E3).
- Hold is at its thinnest at FF: +3.6 ps in both modes on the scan hop
  from `g_channel[0].u_crossbar.bank_wr_data[46]` to
  `g_channel[0].u_crossbar.g_bank[1].route_data[25]/SI`, and +5.3 ps on
  the path from `u_regs.irq` to the `irq` output in `shift` (run 28;
  +3.8 and +4.8 ps in run 27). The `core_clk` inputs' hold at FF is
  6.6 ps (`port-latency`, run 28; 14.4 ps in run 27). A top that times
  the block flat may read these a few ps worse.
- The worst slew at SS is 319.9 ps against Liberty's 320, on
  `_101358_/A2` (run 28; 316.9 ps in run 27): the wire ECO repairs
  only pins over the limit.
- `eco_wire` takes the clock trunk rule off its nets for its incremental
  route and puts it back before the save. Had the stage removed a trunk
  net's wire, that net would have been routed at the default spacing; in
  runs 27 and 28 it removed none. Why the incremental route, and not the
  full routes, marks the trunks' pin accesses beside the rails was not
  found in the router.
- The scan chains are ordered by leaf cluster after the tree, nearest
  cluster next (specification, Scan). An order that also skips a next
  flop whose hop the timer's clock paths find under the hold margin
  would leave an estimated 466 hops under the margin before repair,
  against 692 for the order built (record of run 28, section 3.2); it
  needs each hop's clock paths inside the tree stage and was not built.
  The hops that still fail before repair run between two leaves, mostly
  across `core_clk` taps; run 28 has 755 hold buffers on scan hops,
  against 3,640 in run 27.
- Design review R20 to R29 on the new tree are open where their rows say
  that no fix was made; their tests ran in run 28.
- The `core_clk` tree's skew margin is thin at SS: 73.2 ps against 80
  (run 28). Read by level on run 28's final database, the cluster-loads
  line of the skew budget (specification section 8.2) takes the margin:
  the latest register's gate, `g_channel[1].g_lane[0].u_lane.g_queue[0]
  .u_gate.u_icg`, and its pin wire arrive 29.9 ps after the earliest
  register's gate clone against the line's 20 ps, while the rib and tap
  loads take 18.0 ps against 15 and the place along the spine 25.3 ps
  against 25. The corners' line (20 ps) is unused at SS (record of run
  28, section 8). No gate was cloned or resized for it.
- `eco_wire` works in rounds, for at most three: after each route and
  extraction it looks again at the slew limit. Run 22c needed two rounds
  on run 22's stages; runs 24 to 27 needed one, and run 28 two (a scan
  input behind a port buffer's net, after the first round's route). A
  second round costs about 25 minutes of detailed routing.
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
| `eco/` | Revision 2: the patch to RTL, model and testbench, the ECO's stages and their make rules |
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
check, `signoff run --early` on the stitched database, and the patched
bench of revision 2 with its coverage and mutants (`make bench-eco1`,
which applies the patch first), and the bench of the patched LLR mapper
alone (`make eco1-mapper-test`). It ends with a line counting the steps
passed and failed, and takes about 15 minutes.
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
Run 28 took 4 h 29 min from an empty build folder on 8 threads, of it
70 minutes in the route stage, 59 in the ECO stage's reroute, 59 in
`eco_wire` (two rounds, each with a detailed route), 31 in the sign-off
command and 32 in the project's steps after it, 15 of them in the scan
shift simulation (8 to build the model of the final netlist, 6 to run
it). Run 27 took 4 h 21 min with one round of `eco_wire`,
sharing the machine with another run, and run 25 took 3 h 53 min
alone. On the machine of run 29 every stage took about twice as long
(the route stage 9,415 s against 4,188), and on run 30's about 1.3 times
as long in the route stage (5,331 s). The detailed router takes about
32 GB: run no second route beside it on a machine of 47 GB. Two sign-off
commands side by side with a scan shift simulation (18 GB to build its
model) need more than 47 GB (run 30). `make
power-sources` writes the IR-drop feed points, one per rail every 50 um on
the M9 straps, into `signoff/kerikeri_llr.power.toml`.

Since revision 2, `make signoff` builds the ECO's database beside
release 1.2's project checks on the release's database. The two
sign-off commands (`make signoff-run` and `make signoff-run-eco1`) wait
for the ECO's detailed route, since the sign-off command was killed for
memory beside a route in run 26b, and then run one after the other
beside the release's simulations and the ECO's project checks. The logs
are `build/signoff-release.log`, `build/signoff-eco1.log` and
`build/signoff-commands.log`, and the abstracts are compared at the end
(`make abstract-compare`). `make signoff-release` and `make signoff-eco1`
run one configuration's steps alone; the second starts the sign-off
command beside the project checks and prints its output after theirs.
The ECO's stages are `make eco1-src`,
`eco1-synth`, `eco1-edit`, `eco1-route` and `eco1-final`, under
`build/eco1/`; `make eco1-frozen` copies the edit stage's frozen table into
`signoff/kerikeri_llr_eco1.frozen.toml`, and `make
eco1-bench-release-rtl` runs the patched bench on release 1.2's RTL,
where it must fail, as `make eco1-mapper-test-release-rtl` must with the
mapper's bench on release 1.2's mapper.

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
