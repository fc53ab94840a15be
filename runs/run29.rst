.. ====================================================================
.. run29.rst   run 29: release 1.3 from an empty build folder
.. ====================================================================

======================================================
Run 29, release 1.3 started from an empty build folder
======================================================

1 What was run
==============

Release 1.3 is revision 2, made as an ECO on release 1.2's routed
database (record of runs E1 to E3). Its release run is ``make signoff``
on a fresh clone with an empty build folder and an empty home folder: it
rebuilds release 1.2's database from its unchanged inputs, builds the
ECO on it, and runs both configurations' sign-off commands and every
project check. Run 29 is that run:

- ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` on a fresh clone of
  commit 46f08e4, whose ECO route stage is E3's (one detailed route),
  with an empty build folder and home folder, started at 16:55:09 UTC.
  ``SIGNOFF_ARGS=--release`` gives both sign-off commands the release
  bars.
- Beside it, the continuous-integration check of 46f08e4 for its first
  24 minutes, the mapper's bench and its failing runs (record of runs E1
  to E3, section 9), and the continuous-integration check of 73d8497 at
  the lowest priority during the route stage.

The machine had been replaced before the run, and the build folders of
runs 28 and E3 were lost with the old one. On the new machine every
stage took about twice as long as in run 28, and the route stage 2.25
times (section 3), so the run could not end within the working session
in which it started. Run 29 had finished the ECO stage and ``eco_vt`` (their figures equal run 28's) and was in ``eco_wire`` when the working session ended, at about 22:25 UTC. The end of the session
stopped it, so it has no verdict, and release 1.3 is not made.

2 The order of make signoff's steps
===================================

At 46f08e4, ``make signoff`` ran release 1.2's steps, the sign-off
command first, beside the ECO's stages and their checks. The ECO's route
stage holds about 32 GB in its detailed route, and in run 26b the kernel
killed a sign-off command for memory beside a route of 34 GB (record of
runs 26b and 27, section 7), so that order would likely have failed.
Commit 73d8497 changes the order and nothing else that the stages read:

- the ECO's stages run beside release 1.2's project checks on its
  database (``views`` to ``check_scan``);
- the two sign-off commands then run one after the other, beside the
  release's simulations (``scan-shift``, ``reset-sim-final``) and the
  ECO's project checks;
- the abstracts are compared at the end.

Run 29 was to be stopped as its old recipe began, its clone moved to
73d8497, and ``make signoff`` started again there, which would find every
stage up to date. It did not get that far.

3 Stage times
=============

The stage times of run 29, with run 28's beside them (run 28 on the old
machine, with the continuous-integration check beside it for its first
11 minutes):

=============================  ==========  ========
Stage                          Run 29 s    Run 28 s
=============================  ==========  ========
synth, scan, floorplan         283         158
place, stitch                  205         110
cts, hold_shift                815         440
route                          9,415       4,188
eco, hold_shift, eco_route     8,611       3,772
eco_vt_skew, eco_vt            225         134
=============================  ==========  ========

Every figure that run 29 reached equals run 28's: the tree stage's 1,825
hold buffers and the shift step's 4, the global route's 629,422 um, the
route stage's slack (setup at SS +16.8 ps on ``core_clk``, hold at SS
+20.8 ps and at FF -0.0 ps on one endpoint) with 0 router violations, and the ECO stage's 79 hold buffers and
slack (setup at SS +17.3 ps, hold at SS +21.3 ps and at FF +3.6 ps),
and ``eco_vt``'s 17 swaps.
The flow repeats at a fixed thread count, so the machine changed only
the time. The detailed route held 33 GB at its peak.

By these ratios, the whole run would take about 11 h on this machine:
about 7 h 30 min to release 1.2's GDS, 1 h 30 min for the ECO's stages
and about 1 h 40 min for the two sign-off commands, one after the other,
in the order of commit 73d8497. That is longer than one working session.

4 Open and unchecked
====================

- Run 29 has no verdict. Its completed stages stay in its build folder,
  and ``make signoff`` in the same clone, moved to 73d8497 or later,
  would start again from the first stage that is not complete, since a
  stage is redone only when the content of its inputs changes. Whether
  the build folder is still there in a later session is not known.
- On this machine the release run needs about two working sessions.
  No change was made to shorten it.
- The new order of ``make signoff`` has not run to its end. Its recipe
  was exercised with ``make -n`` and its ``steps`` target on the
  mapper's bench (one pass, one expected failure, exit status 2).
