.. ====================================================================
.. run24.rst   runs 23 and 24: make signoff from an empty build folder
.. ====================================================================

===========================================================
Runs 23 and 24, ``make signoff`` from an empty build folder
===========================================================

1 What was run
==============

Run 23 is ``make signoff THREADS=8`` on a fresh clone of commit 7b51dc4
(``eco_wire`` in rounds), with an empty build folder. It ended without a
verdict: the machine it ran on was shut down in its ``eco_wire`` stage,
more than two hours after it started, and its build folder was lost
with it. Its stages up to ``eco_vt`` ended as follows (the stages' own
timing lines, ``core_clk``):

==========================  ========  =========================================
Stage                       Seconds   Slack at the end of the stage
==========================  ========  =========================================
synth, scan, floorplan      156
place, stitch               125
cts, hold_shift             532
route                       3,446     setup SS +13.6 ps, hold FF -3.1 ps (12 ends)
eco, hold_shift, eco_route  3,058
eco_vt_skew, eco_vt         129       setup SS +16.9 ps, hold SS +18.4, FF +6.2 ps
eco_wire                    cut off   round 1: 9 pins over the slew limit, 2 buffers
==========================  ========  =========================================

Run 23 was built before the stitch stage was made to repeat (section 2),
so its databases from the stitch stage on are one more sample of that
stage's spread, not those of the committed flow.

Run 24 is ``make signoff THREADS=8`` on a fresh clone of commit bd8c888,
with an empty build folder, on a new machine of the same kind. It is the
release run that release 1.0 asks for.

2 The stitch stage repeats
==========================

Run 22 showed that the stages did not repeat: with equal input hashes,
the stitch stage of runs 17, 22 and 23 wrote databases of three hashes
(72f5970bf4ae, 69f3026467d8 and 9c343e54431b, the first twelve digits of
SHA-256), while the placement database was the same in each
(4ad822e6eeea, also at another thread count). The stage removes tie
cells that the stitching left without loads, and it took them in the
order of their object handles, which are memory addresses. The order of
the deletions sets the database's free slots and so the identifiers of
the cells that later stages add; the tree builder and the repairs walk
the design in identifier order, so each run took other decisions from
there on.

Commit bd8c888 removes those cells in net-name order. Two stitch runs
on one placement then gave one database (489a92af8a77), and two tree
stages on it, at 3 threads each, gave one database and equal slacks.
Run 24's stitch database, on another machine, has the same hash
(489a92af8a77).

3 Run 24
========

Run 24 took 13,683 s (3 h 48 min) from the empty folder to the last project check
(8 threads). Its stages:

===========================  ========  ===============================================
Stage                        Seconds   Slack at the end of the stage (``core_clk``)
===========================  ========  ===============================================
synth, scan, floorplan       156
place, stitch                101
cts, hold_shift              618
route                        3,723     setup SS +19.6 ps; hold SS -4.4 ps (6 ends), FF -4.5 ps (37)
eco, hold_shift, eco_route   3,284
eco_vt_skew, eco_vt          137       setup SS +12.9 ps; hold SS +10.0, FF +4.6 ps
eco_wire                     2,362     setup SS +13.5 ps; hold SS +6.3, FF +3.3 ps
final, stream                43
===========================  ========  ===============================================

``eco_wire`` found 44 pins over the slew limit at SS, most of them the
28 loads of one net; it upsized two drivers and added seven buffers,
routed them after one DRT-1231 stop, and left no pin over the limit
after its first round.

The sign-off command's verdict (failing checks only, cut to their first
lines):

::

  FAIL  lvs          6 of 7 items passed, 332 s
          fail gds/wires: 9 wires, vias or pins of the database are missing from the GDS: on M2 at 56.994 42.543 um, ...
  FAIL  drc          2 of 7 items passed, 1204 s
          fail gds/wires: 9 wires, vias or pins of the database are missing from the GDS: ...
          fail rule/M2.S.6: 311 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
          fail rule/M3.S.6: 1663 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
          fail rule/V1.M2.EN.2: 23416 of 'enclosure of V1 by M2 on one side : 5nm' ...
          fail rule/V1.S.3: 9 of 'Min. corner-to-corner spacing between two V1 instances ...
  FAIL  routing      5 of 20 items passed, 1994 s
          fail rules/Corner_Spacing/M2: 744 in .../routing/violations.txt ...
          fail rules/Corner_Spacing/M3: 4403 ...
          fail rules/Min_Area/M2: 25933 ...
          fail rules/Min_Area/M3: 1664 ...
          note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
  figures: ... power_mw=79.686 period_ns=1 setup_slack_ns=0.013513 hold_slack_ns=0.003296 ...
  SIGNOFF FAIL kerikeri_llr (not signed off): 25 passed; failed: routing, drc, lvs; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every other check passed, ``electrical`` (no pin over the slew limit),
``slack``, ``ir``, ``power``, ``gatesim``, ``equiv`` and ``rtl`` among
them. Of the project's steps, ``check_clocks`` failed on ``core_clk``
alone (162.2 and 437.7 ps of skew and insertion at SS, 117.7 and 324.0
at TT, 99.9 and 268.0 at FF; the three other trees pass), and
``views``, ``check_timing_model`` (every figure within 1.0 ps at the
five corners and modes), ``check_floorplan``, ``port-latency``,
``check_hold_buffers`` (6,855 buffers, 698.89 um2, 6.03%),
``check_routing``, ``check_vt`` (SLVT 0.31%), ``check_resets``,
``check_scan``, ``scan-shift`` and ``reset-sim-final`` passed: the
steps ended ``signoff: 11 passed, 2 failed``.

4 Cause and fix
===============

The sign-off command's own note names the cause: no wire of the final
database has a patch. ``eco_wire`` in rounds (commit 7b51dc4) extracts
the block after each route, to look again at the slew limit, and saves
its database after that extraction; ``extract_parasitics`` drops the
router's patches (the min-area and end-of-line shapes) from the database
it reads. The route stage writes its database before it extracts, and
the stage before the rounds did too, so runs up to 22b did not meet it;
run 22c, which introduced the rounds, was not taken through sign-off.

Commit 1d38698 makes ``eco_wire`` extract a written copy of its database
in a session of its own (``flow/extract.tcl``) and read back only the
SPEF, so that the stage's database keeps its patches from one round to
the next and at its save. On run 24's ``eco_wire`` database the child
session wrote a SPEF equal to the stage's own, byte for byte but its
date line.

Whether the nine wires that ``lvs`` and ``drc`` miss in the GDS also
come from the dropped patches was not examined; run 24b shows it.

5 Run 24b, the stage with the fix
=================================

Run 24b copies run 24's build folder and runs ``make signoff THREADS=8``
on a fresh clone of commit 1d38698. Only ``eco_wire`` (2,417 s), the
final stage (24 s) and the steps after them ran; ``eco_vt``'s database
and every stage before it are run 24's. The stage took the same
decisions as in run 24 (44 pins over at SS, seven buffers, two drivers
upsized, one DRT-1231 stop, no pin over after round 1), and its SPEF
equals run 24's but for the date line. The sign-off command's verdict:

::

  PASS  lvs          7 of 7 items passed, 314 s
  PASS  electrical   13 of 13 items passed, 568 s
  PASS  slack        39 of 39 items passed, 569 s
  PASS  drc          3 of 3 items passed, 1239 s
          note: the deck ran on 98 of the die's 486 windows; --seed draws others
          note: 152742 markers lie in 18 rules that stock blocks break too, and are not judged
  PASS  routing      6 of 6 items passed, 1535 s
  PASS  rtl          6 of 6 items passed, 1675 s
  figures: bench_channel_words_per_us=799.9 bench_long_segment_words_per_us=800 synth_cells=63620 die_area_um2=47057 core_area_um2=45163 cell_area_um2=11595 wire_length_um=5.0323e+05 power_mw=79.686 period_ns=1 setup_slack_ns=0.013513 hold_slack_ns=0.003296 timed_endpoints=55843 exceptions=20 excepted_endpoints=262 max_delays_ns=1
  SIGNOFF PASS kerikeri_llr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The routing check reads 0 violations, opens and shorts, and the nine
wires that ``lvs`` and ``drc`` missed in run 24's GDS are gone, so they
came with the dropped patches. Every item of the other checks reads as
in run 24, word for word but for the build folder's path: setup +13.5 ps
at SS, hold +6.3, +6.6 and +3.3 ps at SS, TT and FF in both modes, no
pin over the slew limit (worst 319.9 ps at SS against 320), static drop
1.04% and 1.09%, 79.7 mW.

The project's steps ended ``signoff: 12 passed, 1 failed``: the sign-off
command, ``views``, ``check_timing_model``, ``check_floorplan``,
``port-latency``, ``check_hold_buffers``, ``check_routing``,
``check_vt``, ``check_resets``, ``check_scan``, ``scan-shift`` and
``reset-sim-final`` passed, with the figures of run 24 (the
``port-latency`` and ``check_hold_buffers`` lines equal run 24's), and
``check_clocks`` failed on ``core_clk`` alone, as in run 24 (162.2 and
437.7 ps of skew and insertion at SS). ``make signoff`` took 5,478 s in
run 24b.

6 What stands open
==================

- Run 24b is not a run from an empty build folder. Its stages up to
  ``eco_vt`` come from run 24, built from commit bd8c888, whose files
  of those stages equal commit 1d38698's; with the stitch stage
  repeating, a run of 1d38698 from an empty folder is expected to give
  the same databases, but that run was not made.
- ``check_clocks`` misses on ``core_clk`` (listed in the pending list).
- The command's ``--release`` run was not made: the pending list holds
  the ``core_clk`` row.
