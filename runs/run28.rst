.. ====================================================================
.. run28.rst   run 28: shift hold at its cause, scan order, release 1.2
.. ====================================================================

=============================================================================
Run 28, release 1.2: shift hold on D pins cut, chains ordered by leaf cluster
=============================================================================

1 What was run
==============

Release 1.1 (run 27, commit 59a5d17, record f165d71) spent hold repair
on checks that no real operation asks for. This record reads release
1.1's databases for the cause, gives the two changes of commit b4666bd
and the trials that judged them, and records run 28, the release run of
release 1.2. What was run:

- Readings of run 27's build folder with trial scripts of ``flow/trials/``
  (sections 2 and 3), and of stage scripts run again on run 27's stage
  databases at 8 threads in a scratch folder: ``flow/cts.tcl`` from the
  stitched database and ``flow/eco.tcl`` from the routed one, which gave
  the tree stage's and the ECO stage's databases as they stood before
  their shift hold steps (their hold cells equal run 27's up to those
  steps, name for name).
- Trial A: release 1.1's scripts (f165d71), tree stage and its shift hold
  step on run 27's stitched database, 4 threads, own build folder.
- Trial B: commit b4666bd's scripts, the same, then the route stage up to
  global routing and its repair, stopped before detailed routing.
- The sign-off command's ``constrained``, ``exceptions``, ``sdc`` and
  ``slack`` checks on run 27's final database with the new shift
  constraints, each call with a folder of its own.
- The scan shift simulation of run 27's final netlist with the new bench,
  and once with a bad netlist (section 2.4).
- Run 28: ``make signoff THREADS=8`` on a fresh clone of commit 882c6e5
  with an empty build folder and an empty home folder, timed. Commit
  882c6e5 adds only this record's first sections, trial scripts and
  documents to b4666bd, so the flow's inputs are b4666bd's. A first
  start of the same run, on b4666bd, was cut off in ``eco_wire``'s
  detailed route when its machine was shut down, and its build folder
  was lost with the machine; section 4 compares the figures that were
  read from it before the stop.
- The sign-off command with ``--record`` and then ``--release`` on run
  28's build, and the trial readings of sections 3.4, 5 and 8 on run 28's
  tree-stage, ECO-stage and final databases.

2 Shift hold on D pins
======================

2.1 The hold cells that serve shift alone
-----------------------------------------

The tree stage's shift hold step of run 27 added 180 delay cells and the
ECO stage's 24, all ``HB4xp67`` (0.102 um2 each, 20.82 um2 in all); all
204 are in the final database, 15 of them swapped to SLVT by ``eco_vt``.
They were found by name: ``flow/cts.tcl`` and ``flow/eco.tcl`` run again
on run 27's stitched and routed databases gave 4,290 and 5,049 hold cells,
each a subset of run 27's 4,470 and 5,073 by name. Each cell's launch and
capture tree below are those of the worst ``func`` setup path through it
at SS on run 27's extraction (``flow/trials/hold_buffer_paths.tcl``):

====  ==========================================  ===  =====  ==========================  ===================
Step  Launch to capture tree                      Pin  Cells  Sharing a path of one tree  Crossing paths only
====  ==========================================  ===  =====  ==========================  ===================
Tree  ``hclk`` to ``core_clk``                    D    68     1                           67
Tree  ``core_clk`` to ``hclk``                    D    33     1                           32
Tree  ``ch0_rclk`` to ``core_clk``                D    27     9                           18
Tree  ``core_clk`` to ``ch1_rclk``                D    13     8                           5
Tree  ``core_clk`` to ``ch0_rclk``                D    9      8                           1
Tree  ``ch1_rclk`` to ``core_clk``                D    8      0                           8
Tree  ``core_clk`` to ``core_clk``                D    5      5                           0
Tree  ``core_clk`` to ``core_clk``                SI   15     15                          0
Tree  ``ch0_rclk``, ``ch1_rclk``, each to itself  SI   2      2                           0
ECO   ``ch1_rclk`` to ``core_clk``                D    20     10                          10
ECO   ``ch0_rclk`` to ``core_clk``                D    4      3                           1
All                                                    204    62                          142
====  ==========================================  ===  =====  ==========================  ===================

187 of the 204 serve D pins, 17 serve SI pins, and none an SRAM input
or a port. Every one of them lies on a path that ``func`` times: the
crossings are bounded by ``set_max_delay``, and 62 cells also carry a
``func`` path that starts and ends in one tree (a setup or hold path of
one clock). Those 62 are the stems that a functional path shares. The
six cells on the channel 1 FIFO's flag read are among the ECO step's
20: ``hold9009`` to ``hold9014``, on ``flags[2]`` (``ch1_rclk``) into
``rd_flags[0]`` (``core_clk``).

2.2 Why the repair did not protect the shared path
--------------------------------------------------

The likely reason holds. ``flow/hold_shift.tcl`` reads
``constraints/shift.sdc`` alone, in a session of its own after the
stage's ``func`` repair, and ``repair_timing -hold`` guards setup only as
that session times it: at the 10 ns ``scan_clk`` period, where the ECO
step's session read +2,613.9 ps of setup slack at SS and -13.0 ps of hold
at FF on 10 endpoints before its repair (``shift_slack_before.rpt`` of
run 27's ECO stage). The ``core_clk`` setup of ``rd_bin[0]``
into ``rd_flags[0]`` was not in the session. On run 27's ECO database and
extraction, after the ECO stage's reroute, ``report_checks`` gives that
path -281.4 ps at SS, through six delay cells: five of the ECO shift step
(``hold9010`` to ``hold9014``) and one of the tree stage's ``func``
repair (``hold4743``) (``flow/trials/path_slack.tcl``).

2.3 The cause and the fix
-------------------------

The ``SDFH`` cells' Liberty gives D three hold arcs: two conditioned on
SE at 0 (``when: (!SE * SI)`` and ``(!SE * !SI)``) and one with no
condition. With SE held at 1 the timer drops the conditioned two and
checks the third, although the cell's ``next_state``, ``(!D * !SE) + (!D
* !SI) + (SE * !SI)``, is ``!SI`` whatever D does. 163 of the tree
step's 180 cells and all 24 of the ECO step's served that check.

Of three fixes (an exception in ``shift`` on the D pins, a shift repair
given only the real endpoints, or delay on the failing pin's branch
alone), the exception was taken, since it removes the check at its
cause and leaves the real shift checks to the normal repair:
``constraints/shift.sdc`` now sets ``set_false_path -hold -from
[all_registers] -to`` the D pins of every ``SDFH`` cell, with its reason
beside it, and the specification's section on modes states which hold
checks of ``shift`` are real and that capture is not a mode. A first
form, ``-to`` the D pins alone, failed the sign-off command's
``constrained`` check on run 27's database (``port_hold: 116 ports are
timed against a clock for setup, with hold cut``): in ``shift`` the
functional inputs reach only D pins, and a clocked port keeps its hold
check. Starting the exception at registers keeps the ports' hold into D
pins, timed against the tester's 0.5 ns minimum input delay. With that
form, on run 27's final database:

::

  PASS  constrained  19 of 19 items passed, 606 s
  PASS  exceptions   3 of 3 items passed, 606 s
          note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/shift.sdc:42
  PASS  sdc          26 of 26 items passed, 607 s
  figures: timed_endpoints=57175 exceptions=21 excepted_endpoints=13060 max_delays_ns=1

and ``slack`` passed (39 of 39 items). The 12,798 more excepted
endpoints are the D pins; the timed endpoints stay 57,175.

2.4 The proof in simulation
---------------------------

The exception is a false path inside one clock (``scan_clk``), so it
rests on the scan shift simulation of the final netlist
(``tests/scan_shift``). The bench now drives the 147 functional input
bits, resets among them, at random every cycle while it shifts, and each
scan flop's wrapper counts the edges at which D differed from SI and the
edges after which QN was not the inverse of the SI it had sampled. The
bench fails unless the second count is 0 and the first is at least a
tenth of all flop edges. On run 27's final netlist:

::

  flop edges with D other than SI: 11451593; flop edges after which QN was not the inverse of SI: 0
  SCAN SHIFT PASS: 16 chains, 1614 cycles at 100 MHz

that is, D differed from SI at 55% of the 20,823,828 flop edges, and
every flop took SI at every edge. On a copy of that netlist with the SE
pin of one flop of chain 0 (``_076356_``) tied to 0, the same bench
failed:

::

  flop edges with D other than SI: 11438727; flop edges after which QN was not the inverse of SI: 799
  flop check failed: 12902 flops seen
  SCAN SHIFT FAIL: 2 of 16 chains

3 Scan-hop hold
===============

3.1 The failing hops by part
----------------------------

``flow/trials/scan_hops.tcl`` takes every ``holdN`` cell out of run 27's
tree-stage database (4,470 cells), joins their nets again, and times the
hold of all 12,902 scan inputs at FF in ``shift`` on the placement
estimate; ``flow/trials/scan_hops.py`` splits each slack into its parts.
The mean parts in ps of the hops below 0 ps and below the flow's 10 ps
hold margin, by where launch and capture flop hang on their tree:

==========================  =====  =====  =========  ====  ====  ======  ===========  =====
Hops                        Count  Hold   Clock to   Wire  Skew  Derate  Uncertainty  Slack
                                   time   output
==========================  =====  =====  =========  ====  ====  ======  ===========  =====
Below 0, across taps        526    6.6    32.3       0.1   15.8  9.5     10.0         -9.6
Below 0, under one tap      37     5.6    29.8       0.1   11.8  4.7     10.0         -2.2
Below 10, across taps       1,089  6.5    32.8       0.2   10.1  8.5     10.0         -2.0
Below 10, under one tap     2,181  6.6    30.6       0.1   3.8   3.0     10.0         7.3
==========================  =====  =====  =========  ====  ====  ======  ===========  =====

Skew is the capture clock's arrival less the launch clock's below their
common point, without derate; derate is what the 5% early and late
derates add on that part of the two clock paths. A tap is a ``core_clk``
tap, or for the other trees the builder's leaf cluster of up to 64
registers; one leaf is one gate clone or leaf buffer. All hops by place:

==================  ======  ==========  ========  =========
Place               Hops    Mean slack  Below 0   Below 10
==================  ======  ==========  ========  =========
One leaf            7,076   19.5        0         0
Under one tap       3,798   11.0        37        2,181
Across taps         2,009   8.7         526       1,089
Between trees       3       5,044.3     0         0
From a port         16      544.3       0         0
==================  ======  ==========  ========  =========

The SI pin's hold time (6.6 ps) and the uncertainty (10 ps) do not make
the hops fail: with 30 to 33 ps from clock to output they leave some
14 ps, and no hop under one leaf falls below the margin. What makes them
fail is the place on the tree: 5,807 of the 12,902 hops ran between two
leaves, because the stitch orders by place before any tree exists, and
there the skew and the derate below the common point take the 14 ps.
3,270 hops were under the margin before repair, and the tree stage's
repair gave them 3,307 cells.

3.2 Orders compared
-------------------

``flow/trials/scan_order_model.py`` estimates every hop's slack for other
orders of the same chains from the same timing (launch and capture clock
paths, common-path credit, clock to output and hold time as the timer
gave them; within 0.5 ps of the timer on the stitch's own order):

==================================  ============  =======  ========  ============
Order inside each domain run        Leaf changes  Below 0  Below 10  Scan wire um
==================================  ============  =======  ========  ============
Stitch, by place alone              5,807         571      3,286     24,719
Leaf clusters, nearest next         1,322         155      692       24,021
Leaf clusters, later to earlier     1,321         158      803       43,814
Leaf clusters, nearest next that    1,321         122      466       25,194
the estimate finds hold-safe
==================================  ============  =======  ========  ============

Ordering the clusters from the latest to the earliest, as first planned,
gives more hops under the margin than the nearest cluster and 19 mm more
scan wire: between two clusters the derate and common-path loss count
more than the order of their mean arrivals. The flow takes the second
row (``flow/lib/scan_order.tcl``): after the tree and its balance, each
chain is ordered again inside each of its domain runs, cluster by
cluster, entering the next cluster at its flop nearest the last one, with
each run's first and last flop, each synchronizer pair and the lockup
latches kept. The fourth row would save some 220 more hold cells, but
needs each hop's clock paths inside the tree stage; it is left open.

3.3 Trials
----------

=============================  =================  ==================  ==================  =================
Figure                         Run 27, 8 threads  Trial A, 4 threads  Trial B, 4 threads  Run 28, 8 threads
=============================  =================  ==================  ==================  =================
Scripts                        59a5d17            f165d71             b4666bd             882c6e5
Hops between leaves            5,807              5,807               1,322               1,322
Hops below 0 and 10 ps at FF   563 and 3,270      as run 27           129 and 685         129 and 685
Tree stage's func hold cells   4,290, 437.5 um2   4,290, 437.5 um2    1,825, 186.0 um2    1,825, 186.0 um2
Tree stage's shift hold cells  180, 18.4 um2      180, 18.4 um2       4, 0.4 um2          4, 0.4 um2
Global route overflow          0                  not run             0                   0
Global route wire              636,328 um         not run             629,422 um          629,422 um
Cells added at global route    524, 61.1 um2      not run             393, 49.2 um2       393, 49.2 um2
Setup at SS after that repair  +0.1 ps            not run             +1.4 ps             +1.4 ps
Hold at FF after that repair   +9.5 ps            not run             +9.6 ps             +9.6 ps
=============================  =================  ==================  ==================  =================

Trial A gave run 27's tree stage exactly, so its global route was not
run again, and run 27's figures stand for it.

3.4 The hops after the new order
--------------------------------

The same reading on run 28's tree-stage database (``scan_hops.tcl`` at
FF in ``shift``, 4 threads, hold cells taken out) gives the figures of
trial B again. By part, in ps, as in section 3.1:

==========================  =====  =====  =========  ====  ====  ======  ===========  =====
Hops                        Count  Hold   Clock to   Wire  Skew  Derate  Uncertainty  Slack
                                   time   output
==========================  =====  =====  =========  ====  ====  ======  ===========  =====
Below 0, across taps        108    6.4    32.8       0.2   16.3  9.5     10.0         -9.2
Below 0, under one tap      21     4.6    29.2       0.1   10.9  5.9     10.0         -2.0
Below 10, across taps       259    6.3    33.7       0.3   10.4  8.0     10.0         -0.7
Below 10, under one tap     426    5.6    29.8       0.1   4.3   3.8     10.0         6.2
==========================  =====  =====  =========  ====  ====  ======  ===========  =====

==================  ======  ==========  ========  =========
Place               Hops    Mean slack  Below 0   Below 10
==================  ======  ==========  ========  =========
One leaf            11,561  18.5        0         0
Under one tap       784     11.0        21        426
Across taps         538     13.1        108       259
Between trees       3       5,044.3     0         0
From a port         16      544.3       0         0
==================  ======  ==========  ========  =========

The hops under the margin fell from 3,270 to 685 and those below 0 from
563 to 129. The parts of the hops that still fail are those of section
3.1: the skew and derate between two leaves, with the SI pin's hold time
and the uncertainty unchanged. 100 of the 108 hops below 0 across taps
are in ``core_clk``, where a domain run must still pass from one tap to
the next.

4 Run 28: stages
================

Run 28 took 16,114 s (4 h 29 min, 01:12:27 to 05:41:01 UTC) from the
empty folder to the last project step, on 8 threads. It shared the
machine with the continuous-integration check of 882c6e5 for its first
11 minutes, the reading of section 3.4 (4 threads, during the route
stage), the readings of sections 5 and 8 (4 threads, during its sign-off
command) and the record's renewal (section 10, 4 threads, during its
project steps). The stage times, with run 27's beside them:

===========================  ========  ========  ===============================================
Stage                        Run 28 s  Run 27 s  Slack at the end of the stage (``core_clk``)
===========================  ========  ========  ===============================================
synth, scan, floorplan       158       160
place, stitch                110       120
cts, hold_shift              440       521       setup SS +2.2 ps; hold SS +14.3, FF +9.7 ps
route                        4,188     5,221     setup SS +16.8 ps; hold SS +20.8, FF -0.0 ps (1 endpoint)
eco, hold_shift, eco_route   3,772     4,305     setup SS +17.3 ps; hold SS +21.3, FF +3.6 ps
eco_vt_skew, eco_vt          134       142       setup SS +17.3 ps; hold SS +21.3, FF +3.6 ps
eco_wire                     3,537     1,943     setup SS +16.8 ps; hold SS +21.4, FF +3.6 ps
final, stream                43        49
===========================  ========  ========  ===============================================

The first start of run 28, on b4666bd, gave the same figures at every
stage that it finished before its machine was shut down: the tree
stage's 1,825 and 4 hold cells, the global route's 629,422 um and 393
cells, the route stage's slack and 0 router violations, the ECO stage's
79 hold cells in ``func`` and none in ``shift``, ``eco_vt``'s 17 swaps,
and ``eco_wire``'s first round up to its detailed route (13 pins over
the slew limit, 4 buffers, 3 drivers upsized, 134 wires removed).

``eco_wire`` needed two rounds, where run 27 needed one. Its first round
put the ``scan_clk`` port buffer in place, upsized
``u_regs.bridge_addr[4]`` to ``[6]`` to ``SDFHx2`` and added four
buffers; after its route and extraction one pin was over the slew limit
at SS, the SI pin of ``g_channel[1].g_lane[1].u_lane.tail_data[51]``
behind ``port_net_143_3327``. The second round buffered it, and both
detailed routes ended with 0 violations:

::

  eco_wire: round 1, 4 buffers added, 3 drivers upsized
  eco_wire: round 1, 58 cells beside the new ones, 134 wires removed
  eco_wire: round 1, 0 router violations
  eco_wire: round 1, slew misses at SS after routing: 1 {g_channel[1].g_lane[1].u_lane.tail_data[51]$_DFF_P_/SI}
  eco_wire: round 2, 1 pins over the slew limit at SS
  eco_wire: round 2, port_net_143_3327, 1 pins behind a buffer at 87.2 119.3 um
  eco_wire: round 2, 1 buffers added, 0 drivers upsized
  eco_wire: round 2, 4 cells beside the new ones, 14 wires removed
  eco_wire: round 2, 0 router violations
  eco_wire: round 2, slew misses at SS after routing: 0
  eco_wire: trunk rule back on 17 nets; routed again at the default rule: 0

5 Shift hold in run 28
======================

The shift hold steps of run 28 added 4 delay cells, against 204 in run
27, and none of them serves a D pin:

====  =======================================================  ====  ======  ======
Step  Cell, from and to                                        Pin   Run 28  Run 27
====  =======================================================  ====  ======  ======
Tree  ``hold5585``: ``g_channel[1].u_ingress.u_fifo.flags``    SI    2       17
      ``[27]`` to ``flags[64]``; ``hold5588``: ``g_channel``
      ``[1].g_lane[0].u_lane.bit_select[3]`` to
      ``g_channel[1].u_parser.desc_rows[27]``
Tree  ``hold5586``, ``hold5587``: ``g_channel[0].u_crossbar``  SRAM  2       0
      ``.bank_wr_data[209]`` and ``[214]``, ahead of the
      repair's ``func`` cells to the bank's data inputs
Tree  none                                                     D     0       163
ECO   none                                                     D     0       24
All                                                                  4       204
====  =======================================================  ====  ======  ======

The two SI cells serve scan hops and the two SRAM cells a bank's write
data, which shift toggles; these are real checks of ``shift``
(specification, Modes). The ECO stage's shift hold step found no
endpoint under its margin and added nothing.

The ``core_clk`` path from ``g_channel[1].u_ingress.u_fifo.rd_bin[0]``
into ``rd_flags[0]`` meets setup at SS before ``eco_vt``: +282.6 ps on
run 28's ECO database after the stage's reroute, with its extraction
(``flow/trials/path_slack.tcl``), through one delay cell, ``hold4440``
of the tree stage's ``func`` repair, against -281.4 ps through six in
run 27.

``eco_vt`` found the worst setup at SS (+17.3 ps) above its 5 ps margin
and made no setup swap; it swapped 17 drivers to SLVT for the slew limit
(36 pins over at SS before, 14 after), and took none back. In run 27 it
made 53 swaps: 40 for setup in three rounds, which recovered the
``rd_flags[0]`` path, and 13 for slew.

8 The core_clk skew budget on the final database
================================================

``flow/trials/skew_paths.tcl`` on run 28's final database, with
``eco_wire``'s extraction, at SS in ``func``, finds the earliest and the
latest ``core_clk`` register by late arrival, as ``check_clocks`` does,
and gives each one's clock path by level: the late arrival at each
cell's output, less that at the level above, so that a level's delay
includes the wire into its cell. Both registers are in channel 1: the
earliest is ``g_channel[1].u_parser.desc_rows[32]`` and the latest
``g_channel[1].g_lane[0].u_lane.g_queue[0].entry[4]``. Against the lines
of the skew budget (specification section 8.2):

=================  =========================  =====  =======================  =====  ==========  =========================
Level              Earliest register's path   ps     Latest register's path   ps     Difference  Budget line, ps
=================  =========================  =====  =======================  =====  ==========  =========================
Multiplexer        ``u_core_clk_mux.u_mux``   57.7   the same                 57.7   0           -
Spine buffer       ``clock_tree_0_0``         35.6   the same                 35.6   0           -
Rib buffer         ``clock_tree_1_4``         48.9   ``clock_tree_1_5``       74.2   +25.3       place along the spine, 25
Tap                ``clock_tap_44``           57.2   ``clock_tap_54``         75.2   +18.0       rib and tap loads, 15
Gate, wire to pin  ``u_icg_clone_29`` of      37.2   ``u_icg`` of             67.1   +29.9       cluster loads, 20
                   ``u_parser.u_shift_gate``         ``g_queue[0].u_gate``
Register           ``desc_rows[32]``          236.6  ``g_queue[0].entry[4]``  309.8  +73.2       total 80, corners 20
=================  =========================  =====  =======================  =====  ==========  =========================

The cluster-loads line takes the margin. The latest register's gate,
an ``ICGx5`` at (35.1, 177.9) um that is not a clone, drives its cluster
in 61.2 ps and its pin wire adds 5.9 ps, where the earliest register's
gate clone takes 36.9 ps and 0.3 ps: 29.9 ps of difference against the
line's 20. The rib and tap loads take 18.0 ps against 15, and the place
along the spine 25.3 ps against 25. The line for the spread between
corners (20 ps) is not used at SS, where the balance step works, so the
three lines together fit the 80 ps with 6.8 ps to spare on this reading
(73.2 ps between these two registers; ``check_clocks`` gives its own
figure in section 7). Run 27's final database, read the same way, gave
the same two registers, with +25.4, +17.7 and +31.2 ps on the three
lines: the new order of the chains and the fewer hold cells left the
tree as it was.

6 Sign-off verdict
==================

The sign-off command's verdict in run 28's ``make signoff`` (each check's
line and the last lines; the ``lock`` line, not applicable in a clone,
is left out, since its text names a folder outside the project):

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  size         2 of 2 items passed, 31 s
  PASS  structure    7 of 7 items passed, 34 s
  N/A   antenna      the kit has no antenna rules
  PASS  design       14 of 14 items passed, 81 s
  PASS  crossings    8 of 8 items passed, 96 s
  PASS  bench        19 of 19 items passed, 97 s
  PASS  coverage     3 of 3 items passed, 126 s
  PASS  equiv        6 of 6 items passed, 349 s
  PASS  lvs          7 of 7 items passed, 403 s
  PASS  placement    4 of 4 items passed, 409 s
  PASS  parasitics   3 of 3 items passed, 564 s
  PASS  electrical   13 of 13 items passed, 564 s
  PASS  slack        39 of 39 items passed, 566 s
  PASS  corners      11 of 11 items passed, 566 s
  PASS  power        6 of 6 items passed, 748 s
  PASS  grid         7 of 7 items passed, 851 s
  PASS  constrained  19 of 19 items passed, 963 s
  PASS  clocks       19 of 19 items passed, 963 s
  PASS  exceptions   3 of 3 items passed, 963 s
          note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/shift.sdc:42
  PASS  sdc          26 of 26 items passed, 963 s
  PASS  gatesim      24 of 24 items passed, 1126 s
  PASS  ir           2 of 2 items passed, 1177 s
  PASS  macros       15 of 15 items passed, 1258 s
  PASS  drc          3 of 3 items passed, 1395 s
  PASS  mutants      2 of 2 items passed, 1401 s
  PASS  routing      6 of 6 items passed, 1518 s
  PASS  rtl          6 of 6 items passed, 1842 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  FAIL  record       14 of 17 items passed, 0 s
          fail cell_area_um2: 10863, recorded as 11160 (within 223)
          fail excepted_endpoints: 13060, recorded as 262 (within 0.02)
          fail exceptions: 21, recorded as 20 (within 0.02)
  SIGNOFF FAIL kerikeri_llr (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every check passed but ``record``, which compares the run's main figures
with ``runs/signoff.csv``, release 1.1's. Release 1.2 moved three of them on
purpose: 2.7% less cell area (2,919 fewer hold buffers), and the shift
exception on the D pins, which adds one exception and 12,798 excepted
endpoints while the timed endpoints stay 57,175. The exception is a
false path inside ``scan_clk``, and its proof is the scan shift
simulation of the final netlist (section 7). The lock line names a
folder outside the project; ``lock`` is not applicable in a clone that
has no locked limits beside it.

Both modes' slacks, in ps, against run 27's:

==========  ======  ======  ======  ======  ======  ======
Figure      SS 28   TT 28   FF 28   SS 27   TT 27   FF 27
==========  ======  ======  ======  ======  ======  ======
Setup func  +16.8   +215.4  +271.2  +18.8   -       -
Hold func   +18.0   +11.6   +3.6    +16.2   +12.8   +4.8
Hold shift  +24.8   +15.0   +3.6    +20.5   +12.8   +3.8
==========  ======  ======  ======  ======  ======  ======

Run 27's record does not give its setup at TT and FF. The worst hold at FF, +3.6 ps in both modes, is the scan hop from
``g_channel[0].u_crossbar.bank_wr_data[46]`` to the SI pin of
``g_channel[0].u_crossbar.g_bank[1].route_data[25]``; the timer checks
the SI pin's unconditioned hold arc in ``func`` too. The worst setup at
SS is from ``g_channel[1].g_lane[2].u_lane.word_seg[5]`` to the enable of
``g_channel[1].g_lane[1].u_lane.u_output_gate.u_icg_clone_2``. The worst
slew at SS is 319.9 ps against 320, at ``_101358_/A2`` (run 27: 316.9 ps).

7 Project steps
===============

The project's steps ended ``signoff: 12 passed, 1 failed``, the failed
step being the sign-off command above:

- ``check_clocks`` passes for every tree at every corner, on the final
  database with extracted parasitics, one session a corner:

  ::

    PASS  core_clk             SS: skew 73.2 ps, insertion 309.8 ps; limits 80 and 350 ps
    PASS  hclk                 SS: skew 58.8 ps, insertion 227.2 ps; limits 80 and 350 ps
    PASS  ch0_rclk             SS: skew 30.4 ps, insertion 229.0 ps; limits 80 and 350 ps
    PASS  ch1_rclk             SS: skew 28.2 ps, insertion 229.2 ps; limits 80 and 350 ps
    PASS  core_clk             TT: skew 63.3 ps, insertion 244.6 ps; limits 80 and 350 ps
    PASS  hclk                 TT: skew 42.4 ps, insertion 160.4 ps; limits 80 and 350 ps
    PASS  ch0_rclk             TT: skew 24.7 ps, insertion 164.2 ps; limits 80 and 350 ps
    PASS  ch1_rclk             TT: skew 23.2 ps, insertion 165.0 ps; limits 80 and 350 ps
    PASS  core_clk             FF: skew 60.2 ps, insertion 208.8 ps; limits 80 and 350 ps
    PASS  hclk                 FF: skew 34.7 ps, insertion 124.8 ps; limits 80 and 350 ps
    PASS  ch0_rclk             FF: skew 21.7 ps, insertion 128.4 ps; limits 80 and 350 ps
    PASS  ch1_rclk             FF: skew 20.3 ps, insertion 129.5 ps; limits 80 and 350 ps
    check_clocks: PASS

  Run 27 read 74.3, 64.2 and 60.4 ps of ``core_clk`` skew and 309.8,
  244.7 and 209.1 ps of insertion.

- ``check_hold_buffers`` passes: 2,154 buffers, 219.55 um2, 2.02% of the
  standard-cell area, against 5,073, 517.40 um2 and 4.64% in run 27. The
  integration notes give the table by domain and cause (section 7).
  ``core_clk`` scan hops take 580 buffers (59.19 um2) against 3,430
  (350.07 um2), and no buffer serves a shift crossing (3 in run 27).
  ``core_clk``'s SRAM inputs take 558 against 473.
- ``check_vt``: SLVT 161 of 70,805 cells, 0.23% (run 27: 0.30% of
  73,728); every flop, latch and clock cell LVT or RVT.
- ``port-latency`` passes at SS, TT and FF; its figures are in the
  integration notes, section 2.1. The ``core_clk`` inputs' hold slack at
  FF is 6.6 ps, at ``u_mapper.capture_block[3]`` (run 27: 14.4 ps).
- ``views`` and ``check_timing_model``: every model within 1.0 ps of the
  flat block at SS, TT and FF ``func`` and SS and FF ``shift``; the
  largest clock-to-output difference is -14.5 ps on the east port at FF
  (a pin wire of 31.1 ps), and the earliest change reads up to 22.5 ps
  later in the model at SS in ``func`` and 32.3 ps in ``shift``.
- ``check_scan``: 16 chains of 806 or 807 flops (spread 0.12%), 12,902
  scan flops each on one chain, 3 hops between trees with 3 lockup
  latches, 46 synchronizer first stages each followed by its second
  stage alone, 8 reset synchronizer first stages off scan, and the
  order equal to the tree stage's ``scan_chains.txt``.
- ``scan-shift`` on the final netlist, with the tree stage's chain list
  and the functional inputs at random, passes: 16 chains, 1,614 cycles,
  0 mismatches, and the proof of the shift exception on D pins (section
  2.4) on this netlist:

  ::

    flop edges with D other than SI: 11656278; flop edges after which QN was not the inverse of SI: 0
    SCAN SHIFT PASS: 16 chains, 1614 cycles at 100 MHz

  D differed from SI at 56.0% of the 20,823,828 flop edges, and every
  flop took SI at every edge (352 s of simulation).
- ``check_floorplan`` (placed utilization 51.19%), ``check_routing`` (M7
  corridors: 0 shapes inside, 15,158.8 um of M7 outside; utilization
  37.80%), ``check_resets`` and ``reset-sim-final`` (7 control outputs
  known in all 1,000 ``core_clk`` cycles after release) pass.

9 Before and after
==================

Release 1.1 against release 1.2, each from its ``make signoff`` from an
empty build folder and its project steps (power at TT on the workload):

============================================  =============================  ==========================
Figure                                        Run 27 (release 1.1)           Run 28 (release 1.2)
============================================  =============================  ==========================
Commit                                        59a5d17                        882c6e5
Shift hold cells, tree and ECO steps          204 (D 187, SI 17), 20.82 um2  4 (SI 2, SRAM 2), 0.41 um2
Hold buffers in the final database            5,073, 517.40 um2, 4.64%       2,154, 219.55 um2, 2.02%
Of which on scan hops                         3,640, 371.51 um2              755, 77.06 um2
Tree stage's func hold cells                  4,290, 437.5 um2               1,825, 186.0 um2
rd_bin[0] to rd_flags[0] at SS before eco_vt  -281.4 ps, 6 delay cells       +282.6 ps, 1 delay cell
eco_vt swaps                                  53 (40 setup, 13 slew)         17 (0 setup, 17 slew)
SLVT share                                    0.30% of 73,728 cells          0.23% of 70,805 cells
Cell area                                     11,159.9 um2                   10,863.1 um2
Power in func at TT                           77.79 mW                       77.76 mW
Leakage at TT                                 2.545 mW                       2.544 mW
Clock power                                   4.9 mW                         4.90 mW
Wire length                                   498,136 um                     495,336 um
Setup at SS, func                             +18.8 ps                       +16.8 ps
Hold at FF, func and shift                    +4.8 and +3.8 ps               +3.6 and +3.6 ps
core_clk skew and insertion at SS             74.3 and 309.8 ps              73.2 and 309.8 ps
Timed and excepted endpoints                  57,175 and 262                 57,175 and 13,060
eco_wire rounds                               1                              2
Run time, 8 threads                           15,646 s (shared machine)      16,114 s (shared machine)
============================================  =============================  ==========================

10 The record's renewal and the release run
===========================================

The command's rule after such a change is to run with ``--record`` and
commit the file. One call, ``signoff run signoff/kerikeri_llr.toml
--only placement,power,slack,constrained,exceptions,routing --record -j
4`` with a folder of its own, on run 28's build in a second clone of
882c6e5 (19 min, beside run 28's project steps), passed its six
checks and wrote 12 figures to ``runs/signoff.csv``:

::

  PASS  placement    4 of 4 items passed, 187 s
  PASS  slack        39 of 39 items passed, 320 s
  PASS  power        6 of 6 items passed, 494 s
  PASS  constrained  19 of 19 items passed, 714 s
  PASS  exceptions   3 of 3 items passed, 714 s
  PASS  routing      6 of 6 items passed, 1135 s
  N/A   record       12 figures were written to runs/signoff.csv, not compared

Commit 2ebdbfc holds the renewed file and nothing else; the pending list
stayed empty. ``signoff run signoff/kerikeri_llr.toml -j 8 --release``
then ran in that clone, moved to 2ebdbfc, on run 28's build folder, with
a folder of its own for its logs (05:39:16 to 06:12:24 UTC, beside the
continuous-integration check of 2ebdbfc for its first 12 minutes). Its
report gives ``release: true`` and no check left unrun (the ``lock``
line left out as in section 6):

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  size         2 of 2 items passed, 34 s
  PASS  structure    7 of 7 items passed, 37 s
  N/A   antenna      the kit has no antenna rules
  PASS  design       14 of 14 items passed, 89 s
  PASS  crossings    8 of 8 items passed, 97 s
  PASS  bench        19 of 19 items passed, 98 s
  PASS  coverage     3 of 3 items passed, 162 s
  PASS  placement    4 of 4 items passed, 226 s
  PASS  grid         7 of 7 items passed, 285 s
  PASS  lvs          7 of 7 items passed, 353 s
  PASS  equiv        6 of 6 items passed, 512 s
  PASS  parasitics   3 of 3 items passed, 565 s
  PASS  electrical   13 of 13 items passed, 565 s
  PASS  corners      11 of 11 items passed, 566 s
  PASS  slack        39 of 39 items passed, 567 s
  PASS  power        6 of 6 items passed, 940 s
  PASS  exceptions   3 of 3 items passed, 1021 s
  PASS  clocks       19 of 19 items passed, 1021 s
  PASS  constrained  19 of 19 items passed, 1021 s
  PASS  sdc          26 of 26 items passed, 1022 s
  PASS  macros       15 of 15 items passed, 1048 s
  PASS  gatesim      24 of 24 items passed, 1292 s
  PASS  ir           2 of 2 items passed, 1377 s
  PASS  drc          3 of 3 items passed, 1577 s
  PASS  mutants      2 of 2 items passed, 1582 s
  PASS  routing      6 of 6 items passed, 1608 s
  PASS  rtl          6 of 6 items passed, 1977 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS kerikeri_llr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

This is release 1.1's procedure: the machine time allowed one full run,
so run 28 is both the first complete candidate run and the release run,
and the record's renewal and the ``--release`` run judged its build.
Every figure equals that of run 28's ``make signoff`` but the RTL
simulation's run time (10.8 s against 9.3 s). ``lock`` is not
applicable in a clone that has no locked limits beside it; in the
project's own checkout ``signoff run --only lock`` passes (3 of 3
items) with the empty pending list.

``.ci/run`` on a clean clone of 2ebdbfc with an empty home folder ended
``ci: 10 passed, 0 failed`` in 11 min 53 s (6 threads, beside the
release run).

11 What stands open
===================

- The scan order that also skips a next flop whose hop the estimate
  finds under the hold margin (section 3.2, fourth row: 466 hops under
  the margin against 692) was not built. It needs each hop's clock
  paths inside the tree stage.
- Hold at FF is +3.6 ps in both modes, on a ``core_clk`` scan hop
  (section 6), and the ``core_clk`` inputs' hold at FF is 6.6 ps
  against 14.4 in run 27 (section 7). Both pass; why the inputs' figure
  fell was not read.
- The worst slew at SS is 319.9 ps against 320 (section 6).
- ``eco_wire`` needed a second round (section 4); the SI pin that the
  first round's route left over the slew limit was not over it before
  that route.
- The ``core_clk`` skew's cluster-loads line is 9.9 ps over its budget
  line on the latest register (section 8). The tree passes at 73.2 ps
  against 80, and no gate was cloned or resized for it.
- The SRAM inputs' hold buffers in ``core_clk`` rose from 473 to 558
  while every other cause fell; which SRAM paths took them was not
  read.
