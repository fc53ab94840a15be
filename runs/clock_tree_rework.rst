.. ====================================================================
.. clock_tree_rework.rst   tree variants at the tree stage, run 16
.. ====================================================================

=========================
Clock tree rework, run 16
=========================

1 Diagnosis
===========

Run 16a is the committed tree stage of run 15 on the outline of the
specification (177.12 x 265.68 um). Its ``core_clk`` tree missed the
specification's 80 ps of skew and 350 ps of insertion at SS by far, and
both channel trees missed the skew. The figures are from ``check_clocks``
at SS on placement estimates:

::

  FAIL  core_clk             SS: skew 264.0 ps, insertion 520.6 ps; limits 80 and 350 ps
  FAIL  ch0_rclk             SS: skew 88.5 ps, insertion 250.5 ps; limits 80 and 350 ps

The late arrival of every ``core_clk`` register was traced back to its
clock gate and trunk tap. Of the 12,299 registers, 10,328 sit behind one
of 128 clock gates and 1,971 hang on the tap trees directly. The gated
registers arrived at 341 to 521 ps and the ungated ones at 257 to 366 ps,
one gate and one subtree deeper. The gates' own clock pins arrived at 236
to 401 ps, because the taps split the core into strips of equal width
while the logic fills the west half (900 sinks on tap 2, 11 on tap 7),
so that each tap's tree had its own depth. On the channel trees, 65 gates
of two flops each sat beside 87 ungated flops.

2 Variants
==========

Each variant was built from the stitched database of run 16 up to the
SRAM hook-up, without timing repair, and judged with ``check_clocks`` at
SS on placement estimates. The results are given in the following table.
Runs 16b to 16p were scratch runs and are not in the flow.

=====  ====================================================  ===========  ===========  ===========
Run    Tree                                                  core_clk     core_clk     ch0_rclk
                                                             skew (ps)    insert (ps)  skew (ps)
=====  ====================================================  ===========  ===========  ===========
16a    Run 15's stage: trunk, eight taps, gates as sinks     264.0        520.6        88.5
16b    No trunk, one tree from the clock multiplexer         281.9        643.5        88.7
16c    16b with the ungated registers behind leaf buffers    200.9        577.1        31.0
16d    16c with ``-balance_levels``                          200.9        577.1        31.0
16e    Trunk and leaf buffers, 64 registers a buffer         142.3        471.1        31.0
16f    16e with taps split by sink count, not by width       216.1        566.7        31.0
16g    16f with every gate ``ICGx3``                         216.1        566.6        31.0
16h    16g with 32 registers a ``BUFx6f`` leaf buffer        185.7        511.1        31.0
16i    Root at the die centre, one tree, leaf buffers        235.3        627.5        31.0
16j    16i with ``-balance_levels``                          235.3        627.5        31.0
16k    16i with 32 registers a leaf buffer                   142.4        536.6        31.0
16l    16e, early leaf nets delayed by BUFx4, three rounds   162.8        615.0        31.0
16m    16e with 16 taps along the midline                    159.8        503.0        31.0
16n    16e with a 4 x 4 grid of taps                         192.6        530.6        31.0
16o    16e with a 3 x 3 grid of taps                         324.8        641.0        31.0
=====  ====================================================  ===========  ===========  ===========

The leaf buffers (run 16e) gave the largest gain. The ungated registers of
each root are grouped by place into clusters of 64, the size of a typical
gate's fanout, each behind a ``BUFx4``, and the tree builder treats every
gate and leaf buffer alike as a sink with a subtree of its own. Gated and
ungated registers then lie at one depth, and the channel trees met the
limit. Upsizing the gates changed nothing, since their subtrees and not
their own delay set the arrival. Every other arrangement of the trunk was
worse, because the long vertical wires from a midline tap to the north
and south edges cost 80 to 140 ps whatever the taps' count. The delay
balancing of run 16l overshot: a ``BUFx4`` in front of a leaf net of 60
registers adds 40 to 60 ps, more than the gaps it was meant to close, and
the target rose each round. A fourth variant of it, with ``BUFx2`` and a
15 ps threshold, was stopped before it ended and was not judged.

3 Tree of run 16
================

Run 16e is the committed tree stage. The figures of run 16 after timing
repair, from ``check_clocks`` on the tree stage's database, are given in
the following table.

=========  ==================  ==================  ==================
Clock      SS skew / insert    TT skew / insert    FF skew / insert
=========  ==================  ==================  ==================
core_clk   142.3 / 471.1       97.9 / 351.1        84.4 / 286.3
hclk       59.6 / 246.9        43.2 / 174.0        35.4 / 134.9
ch0_rclk   31.2 / 237.0        24.2 / 169.1        20.0 / 131.1
ch1_rclk   27.8 / 245.4        21.9 / 176.1        18.4 / 137.2
=========  ==================  ==================  ==================

The ``core_clk`` tree remains a miss at every corner. Its insertion at SS
divides as follows, read on run 16e at the trunk's pins:

=========================================  ==========
Part                                       SS (ps)
=========================================  ==========
Port and clock multiplexer to the trunk    80
Trunk root and trunk to the tap outputs    81 to 115
Tap trees to the gates and leaf buffers    60 to 140
Gate or leaf buffer and its subtree        99 to 153
=========================================  ==========

The tap trees and the subtrees below the gates each spread by 50 to 80 ps,
which alone exceeds the 80 ps limit, and the path from the port to the
trunk takes 80 ps before any distribution. What limits the tree is the
distance from the midline to the north and south edges (about 130 um) on
wires of 0.4 ohm a square, which no variant of the trunk shortened. A
balanced tree to the 160 gates and leaf buffers, with the gates' subtrees
built to one depth, is the next step. It was not tried.

4 Subtree balance, trials 21a to 21d
====================================

The trials of this section start from run 21's databases (commit
fd9eb0d) and were made in a scratch build folder. None of them is in the
flow: the committed tree stage and ECO stages are those of run 21. Trial
21d is the committed script ``flow/trials/balance_trial.tcl`` (``make
balance-trial``); trials 21a to 21c were scratch changes of the tree stage
and of a copy of the ``eco_wire`` stage, described below and not kept.

4.1 Where run 21's spread comes from
------------------------------------

The late arrival of every ``core_clk`` register at SS was traced back to
its subtree root (clock gate or leaf buffer) and its trunk tap, on the
final database with its extracted parasitics and on the tree stage's
database with placement estimates. The figures are given in the
following table, in ps.

===  =========  ==============  ==============  ===================  ===================
Tap  Registers  Tap output,     Tap output,     Registers, routed    Registers, tree
                routed          tree stage      mean (min to max)    stage mean (range)
===  =========  ==============  ==============  ===================  ===================
0    272        151.8           196.3           321.7 (309 to 338)   378.7 (366 to 399)
1    3,909      150.0           192.7           373.8 (345 to 406)   427.2 (401 to 461)
2    3,779      147.8           187.7           370.3 (344 to 409)   423.7 (397 to 463)
3    3,368      139.9           162.6           419.5 (394 to 442)   445.7 (421 to 473)
4    589        143.1           167.7           362.9 (328 to 411)   386.0 (348 to 437)
5    343        158.2           189.0           396.6 (346 to 422)   424.5 (376 to 447)
6    18         153.6           185.9           273.2 (273 to 274)   330.4 (330 to 331)
7    21         154.5           188.5           397.5 (396 to 400)   435.7 (435 to 437)
===  =========  ==============  ==============  ===================  ===================

Two things set the routed spread of 169.2 ps. First, a few small
subtrees are early: tap 6's single gate (18 registers, 273 ps), tap 0
and the early part of tap 4. Second, tap 3's tree is slow. On the
placement estimate the trunk reaches tap 3 about 30 ps before the other
taps, which hides that its tree takes about 45 ps longer; routed, the
trunk under its spacing rule reaches every tap within 19 ps (140 to 158
ps), and the whole of tap 3 arrives about 50 ps after taps 1 and 2. Its
latest path passes two ``BUFx12f`` RVT stages that drive 41 and 39 fF
with 66 to 88 ps of slew, and a leaf buffer (``BUFx4`` RVT) that then
takes 56 ps alone. The routed registers fall in two groups, 6,100 of them
at 340 to 380 ps and 4,500 at 390 to 440 ps.

4.2 Trials
----------

Trial 21a builds run 21's tree stage with LVT clock buffers and leaf
buffers only. Trial 21b keeps run 21's tree and adds a balance step
ahead of timing repair: each subtree whose earliest register arrives
more than 70 ps before the latest register at SS gets a ``BUFx2`` RVT in
front of its root pin, one a round until none qualifies, legalized after
each round. Trial 21c does the same on run 21's routed database, with a
copy of the ``eco_wire`` stage in which the balance takes the place of
the stage's own buffers; only the nets of the new cells and of the cells
within 0.3 um of them were routed again. Trial 21d is 21c with a slack
guard and no routing: a subtree is delayed only while the hold slack of
every input of its cells and the setup slack of every output stay at
least 8 ps above the 15 ps that a buffer is taken to add. The figures are from ``check_clocks``, with
placement estimates at the tree stage and extracted parasitics after
routing, and are given in the following table.

=====  ===============================  =========  ===================  ===================  ====================
Trial  Change                           Buffers    Skew SS / TT / FF    Insertion SS / TT /  Worst slack
                                                   (ps)                 FF (ps)              (ps)
=====  ===============================  =========  ===================  ===================  ====================
21     Run 21's tree stage              -          142.3 / 98.1 / 84.2  472.6 / 352.1 /      setup SS -0.1
                                                                        286.8
21a    LVT tree and leaf buffers        -          140.2 / 105.1 /      454.6 / 345.0 /      not read
                                                   88.8                 283.5
21b    Balance ahead of repair          17         75.4 / 57.8 / 56.5   472.6 / 352.1 /      setup SS +1.5
                                                                        295.3
21     Run 21 routed                    -          169.2 / 122.0 /      442.1 / 326.0 /      setup SS +11.9,
                                                   99.7                 265.7                hold FF +5.5
21c    Balance on the routed database   100        84.0 / 59.2 / 59.1   453.2 / 349.9 /      setup SS -3.0 (3
                                                                        289.4                ends), hold SS -17.5
                                                                                             (24 ends)
21d    21c with the slack guard         0          unchanged            unchanged            unchanged
=====  ===============================  =========  ===================  ===================  ====================

Trial 21b left hold repair 5,519 buffers (562.3 um2) against 5,554
(566.8 um2) for run 21's tree stage, so the balance costs no hold
buffers where repair follows it. Trial 21c routed clean (0 router
violations and 0 slew misses, 2,144 s on 6 threads) and brings TT and FF
within both limits, but it breaks hold at SS by 17.5 ps on 24 endpoints
and setup by 3.0 ps; FF slacks of that trial were not read, since its
session loaded SS alone. Trial 21d delays nothing: after run 21's hold
repair with its 10 ps margin, each of the 159 subtrees has some input
within 23 ps of its hold limit, so that no subtree can be delayed after
routing without new hold buffers.

4.3 What the trials show
------------------------

The skew limit is within reach: 17 buffers ahead of repair (21b) meet it
at every corner on the tree stage's estimate, and 100 after routing (21c)
meet it at TT and FF and come to 84 ps at SS. The balance has to go
ahead of hold repair, and it has to balance against the routed trunk,
which the placement estimate of the trunk misjudges by 20 to 45 ps tap
by tap. The next tree stage is therefore 21b with the trunk's taps
judged by the delay of their own trees, or with the trunk estimated
closer to its routed delay, followed by the routed check; it was not run
through routing and sign-off in this pass.

No trial comes near the insertion limit at SS: 442 to 473 ps against
350. Routed, the port and clock multiplexer take 58 ps, the trunk to the
tap outputs 82 to 100 ps, the tap trees to the subtree roots up to
160 ps, and the gates or leaf buffers with their subtrees 110 to 150 ps
(238 ps below tap 7's single gate). The specification's budget for the
last three parts is 70, 70 and 110 ps.
