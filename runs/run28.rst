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
  (sections 2 to 4), and of stage scripts run again on run 27's stage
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
- Run 28: ``make signoff THREADS=8`` on a fresh clone of commit b4666bd
  with an empty build folder and an empty home folder, timed.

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

Of the three ways the task names, the exception was taken:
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
Scripts                        59a5d17            f165d71             b4666bd             b4666bd
Hops between leaves            5,807              5,807               1,322               1,322
Hops below 0 and 10 ps at FF   563 and 3,270      as run 27           129 and 685         as trial B
Tree stage's func hold cells   4,290, 437.5 um2   4,290, 437.5 um2    1,825, 186.0 um2    1,825, 186.0 um2
Tree stage's shift hold cells  180, 18.4 um2      180, 18.4 um2       4, 0.4 um2          4, 0.4 um2
Global route overflow          0                  not run             0                   0
Global route wire              636,328 um         not run             629,422 um          629,422 um
Cells added at global route    524, 61.1 um2      not run             393, 49.2 um2       393, 49.2 um2
Setup at SS after that repair  +0.1 ps            not run             +1.4 ps             +1.4 ps
Hold at FF after that repair   +9.5 ps            not run             +9.6 ps             +9.6 ps
=============================  =================  ==================  ==================  =================

Trial A gave run 27's tree stage exactly, so its global route was not
run again, and run 27's figures stand for it. After the new order the
hops below the margin at FF split into 259 across taps and 426 under
one tap, and the 11,561 hops under one leaf have a mean slack of 18.5 ps
with none below the margin.
