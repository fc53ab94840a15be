.. ====================================================================
.. run27.rst   runs 26b and 27: the eco_wire stop mended, release 1.1
.. ====================================================================

============================================================
Runs 26b and 27, release 1.1: the fishbone tree signed off
============================================================

1 What was run
==============

Run 26 (record of run 26) carried the ``core_clk`` fishbone of commit
15e295d from an empty build folder through routing and stopped in
``eco_wire`` on 77 router violations. Commit 59a5d17 changes
``flow/eco_wire.tcl`` alone (section 2). Two runs followed:

- Run 26b: ``make signoff THREADS=8`` in run 26's clone and build
  folder, moved to commit 59a5d17. The stages' input hashes left every
  stage up to ``eco_vt`` as run 26 built it, so ``eco_wire`` and what
  follows it ran again.
- Run 27, the release run of release 1.1: ``make signoff THREADS=8`` on
  a fresh clone of commit 59a5d17 with an empty build folder and an
  empty home folder, timed.

Both ran side by side with each other for part of their time (section
3).

2 The stop of run 26 in eco_wire
================================

Every one of run 26's 77 markers was between a net with the clock trunk
rule (double spacing, created in the tree stage) and VDD or VSS: the
ribs' nets ``clock_tree_1_*_net`` at their taps' inputs, the spine's net,
and the port and root nets of ``hclk`` and a channel clock. The markers
stood at the cells' own pins. At ``clock_tap_20`` (``BUFx16f``, R0, at
153.36, 51.30 um) the M1 marker spans 153.378 to 153.414 by 51.309 to
51.327 um: the gap between the top of the VSS rail and the bottom of
the cell's input shape, which the cell's LEF puts 18 nm from the rail,
the layer's minimum spacing and half the trunk rule's. The markers were
in the detailed router's first pass of the stage (34 on M1, 45 on M2),
and at the same places after the trunk nets named in them had been
routed again three times.

The full routes of the route and ECO stages, with the same rule on the
same nets, ended with 0 violations; only the incremental route marked
them. Since the trunks are routed and keep their wires in this stage,
``eco_wire`` now takes the rule off every net that carries it before its
routes, and puts it back on each before saving. A trunk net whose wire
the stage removes would be routed at the default rule, and the log names
any such net.

Run 26b's ``eco_wire`` on run 26's ``eco_vt`` database (2,034 s):

::

  eco_wire: rule taken off 17 trunk nets for the incremental route
  eco_wire: scan_clk port buffer at 79.8 132.7 um for 4 loads
  eco_wire: round 1, 1 pins over the slew limit at SS
  eco_wire: round 1, 1 buffers added, 0 drivers upsized
  eco_wire: round 1, 16 cells beside the new ones, 45 wires removed
  eco_wire: round 1, 0 router violations
  eco_wire: round 1, slew misses at SS after routing: 0
  eco_wire: trunk rule back on 17 nets; routed again at the default rule: 0

One detailed route served: 291 markers after its first pass (none on
M1, 4 Metal Spacing on M2, against 34 and 45 in run 26), then 4, 5, 1, 1
and 0. No DRT-1231 stop came this time.

3 Run 27: stages
================

Run 27 took 15,646 s (4 h 21 min, 15:03:48 to 19:24:34) from the empty folder to the last
project step (8 threads). Run 26b ran beside it until its own project
steps ended, and the two runs' detailed routes were kept apart: run 27
was held for 3.5 minutes at the start of its route stage while run 26b's
``eco_wire`` routed, and the sign-off command of run 26b was stopped by
the kernel's out-of-memory killer twice while run 27's routes held 34 GB
(section 7). The stage times of run 27 are therefore longer than run
26's, whose stages ran alone:

===========================  ========  ========  ===============================================
Stage                        Run 27 s  Run 26 s  Slack at the end of the stage (``core_clk``)
===========================  ========  ========  ===============================================
synth, scan, floorplan       160       132
place, stitch                120       87
cts, hold_shift              521       454
route                        5,221     4,012     setup SS +12.6 ps; hold SS +20.2, FF +3.8 ps
eco, hold_shift, eco_route   4,305     3,702     setup SS -281.4 ps (section 9); hold SS +20.6, FF +4.8 ps
eco_vt_skew, eco_vt          142       128       setup SS +19.0 ps; hold SS +20.6, FF +4.8 ps
eco_wire                     1,943     2,040     setup SS +18.8 ps; hold SS +20.5, FF +4.8 ps
final, stream                49        47
===========================  ========  ========  ===============================================

Run 26's ``eco_wire`` and ``final`` columns are run 26b's, which ran in
run 26's folder; run 26's own ``eco_wire`` stopped after 6,964 s.

Every stage repeats run 26's and run 26b's: the slack reports of the
tree, route, ECO and ``eco_vt`` stages and ``eco_vt``'s list of swaps are
equal byte for byte, and ``eco_wire`` took the same decisions (one slew
buffer, the ``scan_clk`` port buffer, one detailed route, no trunk net
routed again). Run 27's final DEF, GDS and netlist equal run 26b's byte for byte
(SHA-256 4aca4ac9ce9f, ba3189923d0f and 51adc894ed8b, first twelve
digits).

4 Sign-off verdict
==================

The sign-off command's verdict in ``make signoff`` (each check's line and
the last lines):

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  size         2 of 2 items passed, 36 s
  PASS  structure    7 of 7 items passed, 40 s
  N/A   antenna      the kit has no antenna rules
  PASS  bench        19 of 19 items passed, 96 s
  PASS  design       14 of 14 items passed, 112 s
  PASS  crossings    8 of 8 items passed, 126 s
  PASS  coverage     3 of 3 items passed, 148 s
  PASS  lvs          7 of 7 items passed, 322 s
  PASS  equiv        6 of 6 items passed, 354 s
  PASS  placement    4 of 4 items passed, 405 s
  PASS  parasitics   3 of 3 items passed, 458 s
  PASS  electrical   13 of 13 items passed, 458 s
  PASS  slack        39 of 39 items passed, 460 s
  PASS  corners      11 of 11 items passed, 460 s
  PASS  power        6 of 6 items passed, 473 s
  PASS  grid         7 of 7 items passed, 508 s
  PASS  clocks       19 of 19 items passed, 865 s
  PASS  constrained  19 of 19 items passed, 865 s
  PASS  exceptions   3 of 3 items passed, 865 s
  PASS  sdc          26 of 26 items passed, 865 s
  PASS  gatesim      24 of 24 items passed, 979 s
  PASS  ir           2 of 2 items passed, 992 s
  PASS  macros       15 of 15 items passed, 1051 s
  PASS  drc          3 of 3 items passed, 1288 s
  PASS  mutants      2 of 2 items passed, 1342 s
  PASS  routing      6 of 6 items passed, 1531 s
  PASS  rtl          6 of 6 items passed, 1727 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  FAIL  record       14 of 17 items passed, 0 s
          fail cell_area_um2: 11160, recorded as 11570 (within 231)
          fail power_mw: 77.791, recorded as 79.662 (within 1.59)
          fail timed_endpoints: 57175, recorded as 55843 (within 1.12e+03)
  figures: bench_channel_words_per_us=799.9 bench_long_segment_words_per_us=800 synth_cells=63620 die_area_um2=47057 core_area_um2=45163 cell_area_um2=11160 wire_length_um=4.9814e+05 power_mw=77.791 period_ns=1 setup_slack_ns=0.018844 hold_slack_ns=0.00376 timed_endpoints=57175
  SIGNOFF FAIL kerikeri_llr (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every check passed but ``record``, which compares the run's main figures
with ``runs/signoff.csv`` within 2%. That file held release 1.0's
figures, and the new tree moved three of them: 4% less cell area (1,782 fewer
hold buffers), 2.3% less power (clock power 4.9 mW
against 6.8) and 2.4% more timed endpoints. The
command's own rule is to run with ``--record`` after such a change and
commit the file. Two calls with ``--only`` and ``--record`` on run 27's
build (placement, power and slack; constrained, exceptions and routing)
wrote this run's figures, committed in f165d71 with the pending list
emptied. The ``--release`` run then judged run 27's build again (section
6).

5 Project steps
===============

The project's steps ended ``signoff: 12 passed, 1 failed``, the failed
step being the sign-off command above:

- ``check_clocks`` passes for every tree at every corner, on the final
  database with extracted parasitics, one session a corner:

  ::

    PASS  core_clk             SS: skew 74.3 ps, insertion 309.8 ps; limits 80 and 350 ps
    PASS  hclk                 SS: skew 59.2 ps, insertion 226.9 ps; limits 80 and 350 ps
    PASS  ch0_rclk             SS: skew 31.2 ps, insertion 229.2 ps; limits 80 and 350 ps
    PASS  ch1_rclk             SS: skew 27.9 ps, insertion 228.8 ps; limits 80 and 350 ps
    PASS  core_clk             TT: skew 64.2 ps, insertion 244.7 ps; limits 80 and 350 ps
    PASS  hclk                 TT: skew 42.8 ps, insertion 160.2 ps; limits 80 and 350 ps
    PASS  ch0_rclk             TT: skew 25.2 ps, insertion 164.3 ps; limits 80 and 350 ps
    PASS  ch1_rclk             TT: skew 22.9 ps, insertion 164.6 ps; limits 80 and 350 ps
    PASS  core_clk             FF: skew 60.4 ps, insertion 209.1 ps; limits 80 and 350 ps
    PASS  hclk                 FF: skew 35.2 ps, insertion 124.6 ps; limits 80 and 350 ps
    PASS  ch0_rclk             FF: skew 22.0 ps, insertion 128.5 ps; limits 80 and 350 ps
    PASS  ch1_rclk             FF: skew 19.9 ps, insertion 129.2 ps; limits 80 and 350 ps
    check_clocks: PASS

  The ``core_clk`` SRAM clock pins arrive at 201.7 to 274.1 ps at SS and
  126.4 to 193.8 ps at FF, ahead of the registers as planned. The
  earliest ``core_clk`` register at SS is
  ``g_channel[1].u_parser.desc_rows[32]`` (235.4 ps) and the latest
  ``g_channel[1].g_lane[0].u_lane.g_queue[0].entry[4]`` (309.8 ps).
  Against the tree's earlier readings at SS: 63.3 ps and 330.1 ps on the
  tree stage's placement estimate (record of run 26, variant C9), 74.0
  and 311.3 ps on the route stage's extraction, and 74.3 and 309.8 ps
  here.

- ``check_hold_buffers`` passes: 5,073 buffers, 517.40 um2, 4.64% of the
  standard-cell area (run 25: 6,855, 698.89 um2, 6.03%). ``core_clk``
  takes 4.02%, of it 3.14% on scan hops (3,430 buffers against 4,287),
  and 0.43% at SRAM inputs (473 buffers against 233); register data
  fell from 1,640 buffers to 499.
- ``port-latency`` passes at SS, TT and FF; its figures are in the
  integration notes, section 2.1. ``core_clk``'s port registers arrive
  at 241.3 to 300.8 ps at SS (run 25: 326.6 to 424.7).
- ``views`` and ``check_timing_model``: every model within 1.0 ps of the
  flat block at SS, TT and FF ``func`` and SS and FF ``shift``; the
  largest clock-to-output difference is -15.1 ps on the east port at FF
  (a pin wire of 33.3 ps), and the earliest change reads up to 22.7 ps
  later in the model at SS in ``func`` and 31.9 ps in ``shift``.
- ``check_floorplan``, ``check_routing`` (M7 corridors: 0 shapes inside,
  16,531.4 um of M7 outside; utilization 38.82%), ``check_vt`` (SLVT
  0.30% of 73,728 cells), ``check_resets``, ``check_scan`` (16 chains of
  806 or 807 flops, 3 lockups), ``scan-shift`` (16 chains, 1,614 cycles,
  0 mismatches on the final netlist) and ``reset-sim-final`` pass.

6 The release run
=================

After the record's renewal and the pending list's emptying (commit
f165d71, which changes only ``runs/signoff.csv`` and
``signoff/pending``), ``signoff run signoff/kerikeri_llr.toml -j 8
--release`` ran in run 27's clone, moved to f165d71, on run 27's build
folder, with a folder of its own for its logs (19:34 to 20:04). Its
report gives ``release: true`` and no check left unrun:

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  size         2 of 2 items passed, 36 s
  PASS  structure    7 of 7 items passed, 42 s
  N/A   antenna      the kit has no antenna rules
  PASS  bench        19 of 19 items passed, 92 s
  PASS  design       14 of 14 items passed, 118 s
  PASS  crossings    8 of 8 items passed, 122 s
  PASS  coverage     3 of 3 items passed, 148 s
  PASS  placement    4 of 4 items passed, 238 s
  PASS  grid         7 of 7 items passed, 363 s
  PASS  equiv        6 of 6 items passed, 395 s
  PASS  lvs          7 of 7 items passed, 401 s
  PASS  power        6 of 6 items passed, 562 s
  PASS  parasitics   3 of 3 items passed, 742 s
  PASS  electrical   13 of 13 items passed, 743 s
  PASS  slack        39 of 39 items passed, 744 s
  PASS  corners      11 of 11 items passed, 744 s
  PASS  macros       15 of 15 items passed, 745 s
  PASS  ir           2 of 2 items passed, 862 s
  PASS  gatesim      24 of 24 items passed, 1122 s
  PASS  clocks       19 of 19 items passed, 1176 s
  PASS  constrained  19 of 19 items passed, 1176 s
  PASS  exceptions   3 of 3 items passed, 1176 s
  PASS  sdc          26 of 26 items passed, 1177 s
  PASS  drc          3 of 3 items passed, 1393 s
  PASS  mutants      2 of 2 items passed, 1440 s
  PASS  routing      6 of 6 items passed, 1664 s
  PASS  rtl          6 of 6 items passed, 1888 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS kerikeri_llr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every figure equals that of run 27's ``make signoff``. ``lock`` is not
applicable in a clone that has no locked limits beside it; in the
project's own checkout ``signoff run --only lock`` passes (2 of 2 items)
with the emptied pending list.

``.ci/run`` on a clean clone of f165d71 with an empty home folder ended
``ci: 10 passed, 0 failed`` in 11 min 48 s.

7 Run 26b's sign-off command
============================

Run 26b's ``make signoff`` ran every project step, and all twelve
passed with the figures of section 5. Its sign-off command passed
size, structure, design, bench, crossings, coverage, LVS, grid,
electrical, parasitics, equivalence, corners, slack and placement, and
the out-of-memory killer stopped it in its 16th minute, while run 27's
route stage held 34 GB. A second call with ``--only`` for the remaining
layout and timing groups, at 2 cores and with its own folder, passed
power, clocks, constrained, exceptions, SDC, IR and DRC, and its
routing check ended in error when one of its tiles was killed the same
way (``openroad exited with -9``). Run 26b therefore has no verdict of
its own; run 27's sign-off ran with no route beside it.

8 Scan-hop hold and the review's tests
======================================

Hold on scan hops at FF, which was +3.3 ps in run 25 (from
``g_channel[1].u_crossbar.bank_wr_data[93]`` to
``u_mapper.g_cell[58].sense_index[2]/SI``), is +4.8 ps on the new tree,
from ``g_channel[0].g_lane[2].u_lane.word_seg[5]`` to
``half_seg[6]/SI``, in both modes. Both registers hang on one leaf
buffer (``clock_leaf_core_clk_82``), and the hop has no hold buffer. At
FF in ``shift`` the data arrives at 223.0 ps (launch clock 191.4 ps,
clock to ``QN`` 31.4 ps, wire 0.2 ps) against a required 218.2 ps
(capture clock 232.2 ps, 9.4 ps later on the leaf's wire, plus 10.0 ps
of uncertainty and 7.9 ps of hold time, less 32.0 ps of common-path
pessimism). The worst hold at FF in ``shift`` is now
+3.8 ps, on the path from ``u_regs.irq`` to the ``irq`` output under
``scan_clk``, which is no scan hop. The new skew moved the scan-hop
figure by +1.5 ps; it did not close the margin.

The tests that the design review names for R20 to R29 gave, in run 27:

- R20, R21, R22: ``check_clocks`` passes at SS, TT and FF (section 5);
  the latest register at SS reads 309.8 ps against the tree stage's
  estimate of 330.1 ps and the route stage's 311.3 ps.
- R23: the balance step added 36 delay buffers in four rounds (26, 5, 5
  and 0 gates and leaf buffers delayed); skew at SS is 74.3 ps.
- R24: hold at FF passes in both modes; the worst ``func`` hold at FF is
  +4.8 ps, and the worst path into an SRAM, ``g_channel[0].u_ingress``
  word data into its FIFO, has +8.8 ps. ``core_clk`` has 473 hold
  buffers at SRAM inputs.
- R25: ``check_scan`` and ``scan-shift`` pass; hold in ``shift`` is
  +20.5, +12.8 and +3.8 ps at SS, TT and FF.
- R26: the west inputs' hold slack is 16.2 to 21.3 ps at every corner
  (``port-latency``), with 122 and 133 hold buffers on register data of
  the two channels.
- R27, R29: setup at SS passes in both modes (+18.8 ps in ``func``);
  the ``core_clk`` port registers arrive within 27.6 ps of their mean at
  SS in sign-off's clock check.
- R28: ``clock_plan.rpt`` of the tree stage gives 0 to 248 registers a
  tap; ``check_clocks`` passes.

9 What stands open
==================

- The ECO stage's hold repair (``flow/eco.tcl``) puts six ``HB4xp67``
  delay cells, about 115 ps each at SS, on the crossing path from
  ``g_channel[1].u_ingress.u_fifo.flags[2]`` (``ch1_rclk``) into
  ``rd_flags[0]``. That path is bounded by ``set_max_delay`` (65.9 ps of
  slack there) and is otherwise timed for hold as between related clocks.
  The ``core_clk`` path from ``rd_bin[0]`` into ``rd_flags[0]`` shares five
  of the cells and misses setup by 281.4 ps at SS after the ECO stage's
  reroute (read by ``report_checks`` on run 26's ECO database and SPEF,
  which run 27's equal in their slack reports); ``eco_vt`` recovers it with
  SLVT swaps. Why the repair gave the crossing that much hold delay, and
  why it did not protect the shared path's setup, was not examined.
- Hold at FF in ``shift`` is +3.8 ps (``u_regs.irq`` to the ``irq``
  output) and +4.8 ps on the worst scan hop (section 8).
- ``core_clk`` skew at SS is 74.3 ps against 80; which line of the budget
  takes the margin was not read on the final database.
- ``eco_wire`` routes with the trunk rule off; a trunk net that the stage
  routed again would lose its double spacing (none did in run 27). The
  reason the incremental route, and not the full routes, marks the trunk
  pin accesses was not found in the router.
- Run 26b has no sign-off verdict of its own (section 7).
