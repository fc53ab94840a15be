.. ====================================================================
.. run25.rst   run 25: release run, make signoff from an empty build folder
.. ====================================================================

================================================================
Run 25, release run: ``make signoff`` from an empty build folder
================================================================

1 What was run
==============

Run 25 is ``make signoff THREADS=8`` on a fresh clone of commit 5fe99c7,
with an empty build folder and an empty home folder. Its flow files
equal those of commit 1d38698, the commit of run 24b; the later commit
changed only records and documentation. It is the release run of
release 1.0.

2 Stages
========

Run 25 took 13,953 s (3 h 53 min) from the empty folder to the last project
check (8 threads). Its stages:

===========================  ========  ========  ===============================================
Stage                        Run 25 s  Run 24 s  Slack at the end of the stage (``core_clk``)
===========================  ========  ========  ===============================================
synth, scan, floorplan       157       156
place, stitch                108       101
cts, hold_shift              581       618
route                        3,880     3,723     setup SS +19.6 ps; hold SS -4.4 ps (6 ends), FF -4.5 ps (37)
eco, hold_shift, eco_route   3,496     3,284
eco_vt_skew, eco_vt          147       137       setup SS +12.9 ps; hold SS +10.0, FF +4.6 ps
eco_wire                     2,608     2,362     setup SS +13.5 ps; hold SS +6.3, FF +3.3 ps
final, stream                48        43
===========================  ========  ========  ===============================================

The stages repeat run 24's. The synthesized netlist, the placement
database (4ad822e6eeea, the first twelve digits of SHA-256), the stitch
database (489a92af8a77) and the tree database (e32d44f0f920) equal run
24's. From the route stage on, the databases' hashes differ from run
24's, but each stage's SPEF equals run 24's but for its date line
(route, ECO, ``eco_wire``), the route stage's wire length and via counts
are equal (502,482 um), the stages' slack reports are equal, and
``eco_vt`` wrote the same list of swaps. What in the databases differs was
not examined.

3 Sign-off verdict
==================

``eco_wire`` took the decisions of runs 24 and 24b: 44 pins over the
slew limit at SS in round 1, seven buffers added and two drivers
upsized, one DRT-1231 stop and a second detailed route, 0 router
violations, and no pin over the limit after round 1.

The sign-off command's verdict (each check's line and the last lines):

::

  PASS  size         2 of 2 items passed, 34 s
  PASS  structure    7 of 7 items passed, 40 s
  PASS  bench        19 of 19 items passed, 100 s
  PASS  design       14 of 14 items passed, 101 s
  PASS  crossings    8 of 8 items passed, 120 s
  PASS  coverage     3 of 3 items passed, 154 s
  PASS  placement    4 of 4 items passed, 258 s
  PASS  lvs          7 of 7 items passed, 350 s
  PASS  grid         7 of 7 items passed, 358 s
  PASS  power        6 of 6 items passed, 495 s
  PASS  parasitics   3 of 3 items passed, 508 s
  PASS  electrical   13 of 13 items passed, 508 s
  PASS  slack        39 of 39 items passed, 509 s
  PASS  corners      11 of 11 items passed, 509 s
  PASS  equiv        6 of 6 items passed, 649 s
  PASS  ir           2 of 2 items passed, 841 s
  PASS  macros       15 of 15 items passed, 851 s
  PASS  gatesim      24 of 24 items passed, 932 s
  PASS  exceptions   3 of 3 items passed, 1100 s
  PASS  constrained  19 of 19 items passed, 1100 s
  PASS  clocks       19 of 19 items passed, 1100 s
  PASS  sdc          26 of 26 items passed, 1100 s
  PASS  drc          3 of 3 items passed, 1233 s
  PASS  mutants      2 of 2 items passed, 1292 s
  PASS  routing      6 of 6 items passed, 1428 s
  PASS  rtl          6 of 6 items passed, 1644 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_channel_words_per_us=799.9 bench_long_segment_words_per_us=800 synth_cells=63620 die_area_um2=47057 core_area_um2=45163 cell_area_um2=11595 wire_length_um=5.0323e+05 power_mw=79.686 period_ns=1 setup_slack_ns=0.013513 hold_slack_ns=0.003296 timed_endpoints=55843 exceptions=20 excepted_endpoints=262 max_delays_ns=1
  SIGNOFF PASS kerikeri_llr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The command's report (``report.json``) was compared with run 24b's,
item by item, with the build folder's path taken out: every item, note
and figure is equal, but the time of the RTL simulation (8.9 s against
11.7 s). ``lock`` is not applicable in this run: the command found no
set of locked limits outside the clone to compare ``signoff/lock``
with, and compared nothing.

4 Project steps
===============

The project's steps ended ``signoff: 12 passed, 1 failed``. The log of
the steps after the sign-off command equals run 24b's, line for line,
but for the dates and sizes in the listing of the views folder (the
SPEF is one byte shorter, in its date line) and the Verilator times of
the shift simulation:

- ``views`` and ``check_timing_model``: every model within 1.0 ps of
  the flat block at SS, TT and FF ``func`` and SS and FF ``shift``.
  The final DEF, the LEF abstract, both netlists and the five Liberty
  models equal run 24b's byte for byte; the GDS has run 24b's size and
  another hash, which was not looked into further.
- ``check_floorplan``, ``port-latency``, ``check_routing``,
  ``check_vt`` (SLVT 0.31%), ``check_resets``, ``check_scan``,
  ``scan-shift`` and ``reset-sim-final`` pass.
- ``check_hold_buffers`` passes:

  ::

    PASS  hold_area            6855 hold buffers, 698.89 um2, 6.03% of the standard-cell area; limit 10.0%
    info  core_clk   all                6160     627.96    5.42%
    info  core_clk   scan hop           4287     437.53    3.77%

- ``check_clocks`` fails on ``core_clk`` alone, as in runs 24 and 24b
  (its FF lines are printed twice, a fault of the step's output only):

  ::

    FAIL  core_clk             SS: skew 162.2 ps, insertion 437.7 ps; limits 80 and 350 ps
    FAIL  core_clk             TT: skew 117.7 ps, insertion 324.0 ps; limits 80 and 350 ps
    FAIL  core_clk             FF: skew 99.9 ps, insertion 268.0 ps; limits 80 and 350 ps
    check_clocks: FAIL at SS TT FF

The routed pictures that ``flow/layout_image.tcl`` writes from run 25's
final database equal ``routed.png`` and ``routed_small.png`` of run 24b
byte for byte; they stand for run 25.

5 Against the README
====================

Every figure of the README's table of targets, which named run 24b,
reads the same in run 25; the table now names run 25 and commit
5fe99c7. The README gave 3 h 50 min for a run from an empty folder on
8 threads; run 25 took 3 h 53 min, of it 65 minutes in the route stage,
54 in the ECO stage's reroute, 43 in ``eco_wire``, 28 in the sign-off
command (02:20 to 02:47, from the stage times and the report's date)
and 21 in the project's steps after it.

6 What stands open
==================

- ``check_clocks`` misses on ``core_clk`` (the pending list's only row):
  162.2 and 437.7 ps of skew and insertion at SS, against 80 and 350.
- The command's ``--release`` run was not made: the pending list holds
  the ``core_clk`` row, and release 1.0 is therefore not signed off.
