.. ====================================================================
.. runs.rst   table of flow runs
.. ====================================================================

=========
Flow runs
=========

1 Runs
======

The runs of the flow are listed in the following table, in the order they
were made. Timing is at SS with 5% OCV and 3% setup uncertainty, and is an
estimate where a path passes an SRAM. Up to run 9 the clocks are ideal.
From run 10 on they are propagated, hold is the worst of SS and FF, and
the figures are those of the last stage reached, before repair for runs
10a and 10b, which were stopped there. Area is the cells' and macros' area
after the last stage reached.

===  ====================================  ============  ========  ========  =======  ========  =========  ========
Run  Netlist and change                    Stage         WNS (ps)  TNS (ns)  Hold ps  Overflow  DRC        Area um2
===  ====================================  ============  ========  ========  =======  ========  =========  ========
1    LANES = 4, 71,304 cells               synth         -         -         -        -         -          21,340
2    LANES = 3, 57,717 cells               synth         -         -         -        -         -          19,582
3    Earlier RTL, LANES = 4, 72,527 cells  place         -519.1    -283.0    -        -         -          23,545
4    Run 3 with the dont-use list          place         -533.5    -145.0    -        -         -          23,789
5    Run 3 buffered before placement       place         -424.0    -116.2    -        -         -          -
6    Run 1 netlist, committed flow         place         -555.1    -143.4    -        -         -          23,548
7    Run 6 at placement density 0.55       place         -553.2    -131.6    -        -         -          23,553
8    Run 2 netlist, committed flow         place         -528.9    -111.1    -        -         -          21,486
9a   Lane output register (80a0a5c)        place         -583.2    -181.5    -        -         -          -
9b   Run 9a with repair_timing             place         -31.2     -0.33     -        -         -          -
9    Pointer copies, repair_timing         place         -1.1      -0.001    -        -         -          22,441
     (7e0e1cd), 63,543 cells
10a  Run 9 placed, midline trunk, builder  cts           -202.6    -8.78     -283.1   -         -          -
     finds its own roots
10b  Run 10a with named roots              cts           -276.8    -23.90    -405.5   -         -          -
10   Trunk in BUFx24                       global route  -42.8     -0.93     -12.5    0         -          23,256
11   SLVT barred on the tree, committed    detailed      -52.6     -1.01     -14.3    0         stopped    23,238
     flow                                  route
12   Run 11 with the macros on M4          detailed      -46.7     -1.68     -34.6    0         open       -
     tracks (scratch floorplan)            route
13p  Macros on M4 tracks (fcf2cd2)         place         +3.5      0         -        -         -          -
13   Stitched chains before the tree,      global route  -41.5     -1.10     -24.7    0         running    -
     macros on tracks (fcf2cd2)
15   Run 13 stitched, repair at global     sign-off      +9.8      0         -157.6   0         0          23,597
     route, ECO stage (b9a4a83)                                              shift
16   Spec outline, grid to budget,         sign-off      -147.0    -0.22     +1.6     0         25 (M9     23,616
     leaf buffers, shift hold repair                                                            width)
     (8f2691a)
17   Test clock balanced, port buffers,    sign-off      -4.3      -0.004    +6.0     0         0          23,624
     grid at the halo edge (c89cc8a)
18   Run 17 with ECO repair margins        sign-off,     -15.2     -0.015    -4.1     0         -          -
     (fa3d7c2)                             stopped
19   Run 17 with SLVT swaps on the         sign-off      +11.9     0         +6.0     0         0          23,624
     routed database (2996a89)
20   Run 17's ECO database, SLVT leaf      sign-off      +11.9     0         +1.9     0         0          23,624
     and flop swaps, four buffers routed
     incrementally (8ca8716)
21   Run 20 with flops and clock buffers   sign-off      +11.9     0         +5.5     0         0          23,625
     LVT or RVT, seven buffers (fd9eb0d)
22   Run 21's flow from an empty build     sign-off,     +15.6     0         +2.4     0         0          -
     folder (b2a1767)                      failed
22b  Run 22's folder, eco_wire fixed       sign-off,     +15.6     0         +2.4     0         0          -
     (b745e07)                             failed
22c  Run 22's stages, eco_wire in          eco_wire      +15.6     0         +2.4     0         0          -
     rounds, 0 slew misses (7b51dc4)         stage
23   Commit 7b51dc4 from an empty build    eco_wire,     +16.9     0         +6.2     0         -          -
     folder                                cut off
24   Commit bd8c888 from an empty build    sign-off,     +13.5     0         +3.3     0         patches    -
     folder, stitch stage repeats          failed                                               dropped
24b  Run 24's folder, eco_wire extracts    sign-off,     +13.5     0         +3.3     0         0          -
     a copy (1d38698)                      passed
25   Commit 5fe99c7 from an empty build    sign-off,     +13.5     0         +3.3     0         0          -
     folder, release run                   passed
26   Commit 15e295d from an empty build    eco_wire,     +19.0     0         +4.8     0         77         -
     folder, core_clk fishbone             stopped
26b  Run 26's folder, eco_wire without     sign-off,     +18.8     0         +3.8     0         0          -
     the trunk rule (59a5d17)              no verdict
27   Commit 59a5d17 from an empty build    sign-off,     +18.8     0         +3.8     0         0          -
     folder, release 1.1                   release pass
A    Release 1.1's scripts on run 27's     cts           -         -         -        -         -          -
     stitched database, 4 threads
     (f165d71)
B    Shift hold on D pins cut, chains      global route  +1.4      0         +9.6     0         -          -
     ordered by leaf cluster, 4 threads
     (b4666bd)
28   Commit 882c6e5 from an empty build    sign-off,     +16.8     0         +3.6     0         0          -
     folder, release 1.2                   release pass
E1a  Revision 2 ECO on run 28's final      eco route     -21.6     -0.114    +3.5     0         0          -
     database, first scripts (trial)
E1   Revision 2 ECO on run 28's final      sign-off      +18.1     0         +3.4     0         0          22,922
     database, scripts of 8098caf          (fail:
                                           electrical)
E2   Revision 2 ECO on run 28's final      sign-off,     +18.0     0         +3.4     0         0          22,922
     database, scripts of 3c88072          pass
E3   Revision 2 ECO on run 28's final      eco route,    +18.8     0         +3.5     0         0          -
     database, scripts of 46f08e4, one     no verdict
     detailed route
29   Commit 46f08e4 from an empty build    eco_vt, then  +17.3     0         +3.6     0         0          -
     folder, release 1.3 (machine          stopped in
     replaced, slower)                     eco_wire
30   Commits 2f0188d and 4f29cc5 from an   sign-off,     +19.9     0         +3.4     0         0          22,926
     empty build folder, release 1.3 with  pass
     the page-end and AHB-reset repairs
===  ====================================  ============  ========  ========  =======  ========  =========  ========

2 Records
=========

The runs that decided something are described in these records:

- *First synthesis of the full RTL* (runs 1 and 2): cell count by unit and
  the ``LANES`` comparison.
- *Repair runtime and placed timing* (runs 3 to 8): the dont-use list in
  the placement stage and the placed timing at SS.
- *Floorplan and floorplan check* (run 8): outline, macro places, pins,
  corridors, and the check passing and failing.
- *Early sign-off on the placed block* (runs 6 and 8): the exception
  comments and the port entries that the sign-off configuration lacks.
- *Flow stops* (run 8): the flow failing on a stale name, an unconstrained
  endpoint, an illegal macro place and an unconnected supply.
- *Lane count from the synthesis* (commit 7e0e1cd): cell count by unit for
  each ``LANES`` value.
- *Lane loop timing at placement* (runs 8 to 9): the lane loop's fanout and
  the fixes in the RTL and the placement stage.
- *Clock trees and post-tree repair* (runs 10a to 11): the midline trunk,
  the tree builder's roots, skew and insertion, and the hold buffers.
- *First pass to GDS, run 15* (run 15): repair at global route, the ECO
  stage, the full sign-off run and the project's checks on the final
  database.
- *Global and detailed routing* (runs 10 to 12): global routing without
  overflow, detailed routing stopped at SRAM pins off the M4 tracks, and
  a scratch floorplan with the pins on the tracks.
- *Timing models against the flat block* (run 16): the hand-off views,
  each timing model compared with the flat block at its corner and mode,
  and the check failing on three faulty models.
- *Clock tree rework, run 16* (runs 16a to 16o, trials 21a to 21d): the
  causes of the ``core_clk`` skew, fifteen tree variants at the tree
  stage, the leaf buffers that the flow keeps, and the subtree balance
  tried on run 21's databases.
- *Power grid and static drop* (run 16): the grid's faults, and the drop
  of three grids estimated on one placement.
- *Run 16, closure of run 15's misses* (run 16): the sign-off verdict, the
  causes of the new misses, the macro power and the hold buffers on scan
  hops.
- *Runs 17 to 19, closure of run 16's misses* (runs 17 to 19): the test
  clock's balance across domains in shift, port buffers, the core grid at
  the macro halo, margins in the ECO's repair, SLVT swaps on the routed
  database, the sign-off verdicts and the causes of the remaining misses.
- *Runs 20 and 21, port-register skew and the last slew misses* (runs 20
  and 21, and an incremental route of the ECO stage that was not kept):
  swaps in the clock branch above late port registers, a small ECO of
  buffers routed incrementally, the first ``SIGNOFF PASS`` (run 20, with
  SLVT flops that ``check_vt`` failed) and run 21 with flops and clock
  buffers kept LVT or RVT.
- *Run 22, make signoff from an empty build folder* (run 22): the release
  run of commit b2a1767, its ``SIGNOFF FAIL`` verdict, the slew buffer that
  left ``llr_rsp_data[225]`` undriven, the route that did not repeat run
  17's, run 22b with the fix to ``eco_wire``, and run 22c with the
  stage in rounds.
- *Runs 23 and 24, make signoff from an empty build folder* (runs 23, 24
  and 24b): run 23 cut off with its machine, the stitch stage made to
  repeat, run 24's ``SIGNOFF FAIL`` on the router's patches that the
  extraction in ``eco_wire`` dropped, and run 24b with the stage
  extracting a copy.
- *Run 25, release run* (run 25): ``make signoff`` of commit 5fe99c7
  from an empty build folder, its ``SIGNOFF PASS`` verdict and project
  steps, and the comparison with run 24b and the README.
- *Run 26, release 1.1: the core_clk tree redesigned* (run 26): stage
  delays, the H-tree and fishbone variants at the tree stage, the tree by
  level on global routing, and run 26 from an empty build folder, which
  stopped in ``eco_wire`` on 77 router violations.
- *Runs 26b and 27, release 1.1* (runs 26b and 27): the cause of run
  26's stop in ``eco_wire`` and the change, run 26b in run 26's build
  folder, and run 27, ``make signoff`` of commit 59a5d17 from an empty
  build folder, with its verdict, the project steps, scan-hop hold and the
  design review's tests.
- *Run 28, release 1.2: shift hold on D pins cut, chains ordered by leaf
  cluster* (trials A and B, run 28): release 1.1's shift-only hold cells
  by tree, pin and shared path, the exception on the D pins of scan
  flops and its proof in the scan shift simulation, the scan hops' hold
  by part before and after ordering the chains by leaf cluster, run 28
  from an empty build folder with its stages, verdicts and project
  steps, the record's renewal and the release run, and the ``core_clk``
  skew budget read by level on the final database.
- *Runs E1 to E3, revision 2: a read beyond the codeword answered as an
  error, ECO* (trial E1a, runs E1 to E3): the edge at which the range is
  decided, the netlists compared by simulation, loads on the reset root,
  the ECO's rounds, E1's sign-off with its two misses and their fixes,
  E2's passing sign-off and its record, E3 with one detailed route, the
  tests on release 1.2's RTL, the hand mutants and the mapper's own
  bench, and the figures before and after.
- *Run 29, release 1.3 started from an empty build folder* (run 29): the
  release run of revision 2 on a slower machine, its stage times against
  run 28's, the change to the order of ``make signoff``'s steps, and
  what is left to run.
- *Run 30, release 1.3: revision 2 with the page-end and AHB-reset
  repairs* (run 30): the difference of the netlists and the cone
  script's confirmation rounds, the stage times against runs 28 and E3,
  both sign-off commands and their record, the project checks of both
  databases, the tests that fail on the unrepaired RTL, and the figures
  before and after.

The pictures ``eco1_routed.png`` and ``eco1_routed_small.png`` show run
30's ECO database (revision 2, release 1.3), and ``eco1_added_detail.png``
the band around the 220 cells that the ECO added, highlighted (``make
eco1-images``).

The picture ``routed.png`` shows run 28's final database (commit 882c6e5), fill
included, without the power grid, and ``routed_small.png`` is the same at
a smaller size; ``make layout-image`` writes both from the final
database.
The picture ``placement.png`` beside this table shows run 13 after repair,
without the power grid, and ``placement_small.png`` is the same at a
smaller size. The dark columns are the M7 corridors.

3 Stage times
=============

The time of each stage of run 8 from a clean build (57,717 cells, 8
threads) is given in the following table.

===================  =========
Stage                Time (s)
===================  =========
Synthesis            44
Scan flop swap       3
Floorplan            54
Placement            66
Floorplan check      2
Early sign-off       about 70
===================  =========

Of the floorplan's time, 51 s go to the power grid check. Global placement
takes 33 s and repair 21 s. The flow through the early sign-off takes 4
minutes.

Each stage reruns only when the hash of its inputs and settings changes. A
second ``make place`` after touching every script and RTL file reran
nothing, and a changed placement density reran only the placement.

The clock tree and routing stages of run 11 took the times in the
following table, on 8 threads.

=============================  =========
Step                           Time (s)
=============================  =========
Clock tree stage (``cts``)     203
Pin access                     218
Global route                   228
Global-route timing reports    22
Detailed route, to its stop    about 600
=============================  =========

Of the clock tree stage, the tree builder takes 35 s, setup repair 17 s
and hold repair 68 s. The detailed router reached 20 GB in its first
iteration.
