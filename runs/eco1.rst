.. ====================================================================
.. eco1.rst   runs E1 to E3: revision 2 as an ECO
.. ====================================================================

===============================================================================
Runs E1 to E3, revision 2: a read beyond the codeword answered as an error, ECO
===============================================================================

1 What was run
==============

Revision 2 answers a read of a block beyond 287 with a zero beat and a
status bit of its own (interface specification, section 2.1). Release
1.2's database was frozen, so the change was made as an ECO on run 28's
final database (commit 882c6e5), whose build folder was used as it
stands: ``make final`` in this checkout found every stage of it up to
date. What was run:

- Trial ``flow/trials/readable_slack.tcl`` on run 28's final database and
  its extracted parasitics, at SS and FF (4 threads).
- Synthesis of the patched RTL by the release's script, twice, and of
  release 1.2's RTL once more, whose netlist came out equal to run 28's
  byte for byte.
- Trial E1a: the edit and route stages as first written, run by hand on 6
  and 8 threads (section 3).
- Run E1: ``make eco1-route`` and ``make signoff-eco1`` of the ECO's
  stages on run 28's build, ``ECO1_THREADS`` = 6 (sections 4 and 5).
- Run E2: ``make eco1-final`` and ``make signoff-eco1
  SIGNOFF_ARGS=--record`` with the scripts mended after E1 (commit
  3c88072), on the same build folder, then the sign-off command twice
  more on E2's database, once plain and once with ``--release``
  (sections 6 and 7).
- Run E3: the route stage of commit 46f08e4, which buffers the pin at its
  slew limit before the first route, on the same build folder, then
  ``make signoff-eco1`` (section 8).
- The patched bench on release 1.2's RTL (``make eco1-bench-release-rtl``),
  ten hand mutants of the new logic, the mapper's own bench with four of
  them, and one reading of the change by a reviewer (section 9).

2 The change and its edge
=========================

The readability term of the mapper's t+1 stage drives the 16 bank read
enables and the enables of the 128 bank address registers. On run 28's
final database at SS it met setup as follows (trial
``readable_slack.tcl``, func, extracted parasitics):

::

  u_mapper.bank_rd_en[11]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)      1185.8  927.5  258.3 (MET)
  u_mapper.bank_rd_addr[91]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)     1190.8  944.9  245.9 (MET)
  u_mapper.issue_readable$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)      1169.1  688.1  481.0 (MET)
  u_mapper.capture_block[8]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)     1183.6  948.8  234.8 (MET)

and at FF the block's capture flops hold the worst input hold:

::

  u_mapper.capture_block[3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)      190.7  197.4    6.6 (MET)

258 ps leaves room for the comparison ``capture_block >= 288`` (two
gates) at t+1, so the range is decided there, from the capture register,
and the pins keep their loads and their hold. The bank address registers
keep loading on the buffer's readability alone, so the range term reaches
only the read enables, the pipeline's readable flag, ``read_start`` and
the started flags (specification, section 3.8; design review R30, R31).

3 The difference, and trial E1a
===============================

ABC maps each unit as a whole, so the patched mapper and register file
came out restructured well beyond the change: compared by structure, 412
register inputs differed, among them 174 of the mapper's sense-index
flops and 31 descriptor bits that the patch does not touch, and copying
their cones would have added 1,186 cells. ``eco/cones.py`` therefore
compares the two netlists by value, on 65,536 random patterns of every
register, macro output and input port, and by structure only where a
net is nearly constant. It found the 31 register inputs below changed and
5 new registers, copied 59 cells and took 77 nets from the database:

::

  changed endpoints      31
  new registers          5
  new cells              59
  new nets               64
  nets taken from the database 77

The 31 are the 16 bank read enables, ``issue_readable``, ``read_start``
and ``started`` of each buffer, ``hrdata[5]``, ``hrdata[8]``,
``hrdata[9]``, ``response_data[5]``, ``irq`` and ``enable_write``. The
last is unchanged in function: its input is nearly constant over the
patterns, so it is compared by structure, which ABC changed, and its cone
of 4 cells is copied needlessly. The new registers are ``range_error``,
``STATUS[5]`` (``u_regs.g_status_sync[5].u_sync.d``), the two stages of
its synchronizer and ``IRQ_ENABLE[5]``. The sweep removed 43 cells that
only the old cones used.

Trial E1a ran the stages as first written. The route ended clean, but
setup at SS failed on lane paths that the edit had not touched:

::

  SS     setup core_clk          -21.6       -113.9          8
  g_channel[1].g_lane[2].u_lane.u_window_high_gate.u_icg_clone_0/ENA (ICGx5_ASAP7_75t_L) 1132.27 1153.82  -21.55 (VIOLATED)

The path runs from the core reset's retiming flop through
``_056220_`` (NAND2x1), the root of the synchronized reset's buffer
tree. The copied cones had taken that net, by its name, for the reset
term of their seven synchronous-reset registers, and the root's load
went from 4 pins and 7.9 fF to 11 pins and 19.0 fF, its slew from 73.7
to 244.3 ps, and the arrival at the gate from 1,089.1 to 1,153.8 ps. The
edit stage now moves each new load on a buffered net to the copy of that
net whose driver lies nearest (10 loads moved), and the route stage reads
the release's parasitics without the touched nets, so that the hold and
setup sessions see the new loads on placement estimates instead of wires
that no longer reach them. Each hold session also reports the worst
setup through the touched pins and stops the stage if it is negative.
E1a also left two pins over the slew limit at SS, ``_101358_/A2`` and
its driver ``_100300_/Y``, the 100 um net that ran at 319.9 ps against
320 in release 1.2; the route stage now mends slew on the extracted
database with a buffer, as the release's wire ECO does.

4 Run E1
========

Run E1 ran the stages of commit 8098caf on run 28's build folder, at 6
threads beside other work. The edit stage took 16 s after the two
syntheses (46 s each) and the dumps and cone comparison (about 80 s):
64 cells and 5 registers added, 43 cells removed, 10 new loads moved from
buffered roots to their nearest copy, 181 nets touched. The new registers
entered the chains at hops of their own domain:

::

  eco1_edit: u_mapper.range_error$_SDFF_PN0_ ahead of u_mapper.read_start\\[0\\]$_SDFF_PN0_ on chain 7 (core_clk)
  eco1_edit: u_regs.g_status_sync\\[5\\].u_sync.d$_SDFF_PN0_ ahead of g_channel\\[1\\].u_buffers.release_wait\\[1\\]$_SDFFE_PN0P_ on chain 8 (core_clk)
  eco1_edit: u_regs.g_status_sync\\[5\\].u_sync.stage1$_DFF_P_ and u_regs.g_status_sync\\[5\\].u_sync.q$_DFF_P_ ahead of u_regs.g_status_sync\\[2\\].u_sync.stage1$_DFF_P_ on chain 15 (hclk)
  eco1_edit: u_regs.irq_enable\\[5\\]$_SDFF_PN0_ ahead of u_regs.u_core_up_sync.stage1$_DFF_P_ on chain 15 (hclk)

The route stage took 6,983 s in three rounds, each a full detailed route
of 31 to 35 minutes at about 31 GB, however few its nets:

=====  ==========================================================  =============  ===========
Round  Repair before the route                                     Wires removed  Violations
=====  ==========================================================  =============  ===========
1      8 delay cells on pins under the 10 ps margin (worst             117            0
       ``u_regs.hrdata[9]/D`` at -21.1 ps, placement estimates)
2      1 buffer ahead of ``_101358_/A2`` (slew over the limit           190            0
       at SS on the extracted database)
3      1 delay cell ahead of ``u_regs.u_core_up_sync.stage1/SI``       191            0
       at +7.7 ps
4      nothing under the margin, no slew miss: saved                   -              -
=====  ==========================================================  =============  ===========

Worst setup through the touched pins stayed between 452 and 471 ps at
SS. The stage's own report on the extracted database gave setup +18.1 ps
at SS and hold +3.4 ps at FF for ``core_clk``. Each round routed every
touched net again, not only the round's new ones, and the third round
was spent on a pin with positive slack: rounds after the first now mend
only pins under ``ECO1_LATE_HOLD_MARGIN_PS`` (0 ps), as the release's
own final hold (+3.6 ps) stands under the margin too. That change came
after E1; run E2 built it (section 6).

Between the sign-off checks of E1, an edit of the cone script started
the project checks' make on a rebuild of the edit and route stages
under the running sign-off: the edit stage ran again (its database came
out equal, so the route stage's stamp held) until the route started,
and one route was killed by the kernel for memory beside the sign-off.
E1's final database, parasitics and netlist were not touched. The
remaining project checks then ran on them by their scripts directly,
without make. Earlier, two makes started side by side had raced on one
stamp file and rebuilt the patched copy; stamps are now written under a
name of their own in each shell. No stage input may change while checks
run through ``make``, since each check's target depends on its stage.

5 Sign-off of run E1
====================

``signoff run signoff/kerikeri_llr_eco1.toml -j 6`` on E1's final
database (10:38 to 11:21 UTC, beside the project checks) ended:

::

  PASS  frozen       7 of 7 items passed, 303 s
  PASS  equiv        6 of 6 items passed, 974 s
  PASS  gatesim      24 of 24 items passed, 1735 s
  PASS  rtl          6 of 6 items passed, 2541 s
  FAIL  electrical   12 of 13 items passed, 505 s
          fail port_buffers: 2 ports meet logic with no buffer or pad between: haddr[3], hwdata[5]
  PASS  goals        6 of 6 items passed, 0 s
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for kerikeri_llr_eco1: run once with --record, and commit it
  SIGNOFF FAIL kerikeri_llr_eco1 (not signed off): 28 passed; failed: electrical, record; not applicable: antenna, rebuilt, levels, faults

The frozen check found no change to placement, pins, pin order, outline,
clock tree or ports beyond the 43 removed cells and 5 added registers
that the configuration lists, and gave cells_added 74, cells_removed 43,
cells_resized 0, cells_moved 0 and nets_rerouted 261, each within its
goal (110, 43, 0 and 354). The port buffer miss is the cone script's:
in release 1.2 the only load of ``haddr[3]`` and ``hwdata[5]`` is a
hold delay cell (``hold4627``, ``hold4193``) ahead of the port buffer,
and the script followed only a buffer, so three new cells were put on
the port nets themselves. It now follows a delay cell too; run on E1's
dumps, the change moves exactly those three loads to ``net4627`` and
``net4193``. The record check fails until the configuration has rows,
which are to come from the first candidate that passes.

The project checks ran on E1's final database and netlist:
``views``, ``check_timing_model`` (every model within 1.0 ps),
``check_floorplan``, ``check_clocks``, ``port-latency``,
``check_routing``, ``check_vt``, ``check_resets``, ``check_scan``,
``scan-shift``, ``reset-sim-eco1`` and ``abstract-compare`` pass;
``check_hold_buffers`` fails:

::

  FAIL  hold_names           2154 cells named holdN; delay cells named otherwise 9 eco1_hold_1_5_6108 eco1_hold_1_7_6110 eco1_hold_3_0_6112 eco1_hold_1_6_6109 eco1_hold_1_1_6104; ...
  PASS  chain_lengths        806 to 809 flops, spread 0.37% of the shortest, limit 5%
  PASS  synchronizers        47 first stages, each followed on its chain by its second stage alone; faults:
  SCAN SHIFT PASS: 16 chains, 1618 cycles at 100 MHz
  abstract-compare: PASS, build/eco1/views/kerikeri_llr.lef equals build/flow/views/kerikeri_llr.lef

The check finds hold buffers by the name that ``repair_timing`` gives
them, so the ECO's delay cells went uncounted: they are now named
``holdN``. ``abstract-compare`` was seen to fail once, on a copy of the
abstract with its height changed (``abstract-compare: FAIL, the
abstracts differ``).

6 Run E2
========

Run E2 ran the ECO's stages of commit 3c88072 on the same build folder
(run 28's database, E1's patched copy and synthesis), at 6 threads with
nothing else running. Against E1's scripts it has three changes: the
cone script follows a hold delay cell at a port as it follows a buffer,
the route stage names its delay cells ``holdN``, and rounds after the
first mend only negative hold. ``make eco1-final`` found the patched
copy and its netlist up to date and ran the edit stage again (dumps and
cone comparison 86 s, edit 15 s): 64 cells and 5 registers added, 43
cells removed, 10 new loads moved from buffered roots to their nearest
copy, 181 nets touched, the chains and their new hops as in E1, and the
frozen table equal, byte for byte, to the one in ``signoff/``.

The route stage took 4,615 s (77 minutes) in two detailed routes:

=====  ==========================================================  =============  ===========  ==============
Round  Repair before the route                                     Wires removed  Violations   Detailed route
=====  ==========================================================  =============  ===========  ==============
1      6 delay cells on pins under the 10 ps margin (worst             117            0        1,986 s
       ``u_regs.response_data[5]/D`` at -2.7 ps, placement
       estimates)
2      no hold under 0 ps; 1 buffer ahead of ``_101358_/A2``           188            0        2,015 s
       (slew 329.2 ps at SS on the extracted database)
3      nothing under 0 ps, no slew miss: saved                         -              -            -
=====  ==========================================================  =============  ===========  ==============

The second route is not the hold rule's doing. The net of ``_101358_/A2``
(``_050522_``, 100 um from ``_100300_``) is not among the touched nets:
on run 28's database it reads 319.9 ps at SS against the limit of 320,
and after the first route 329.2 ps (a trial session on the edit
database, with the release's and with round 1's parasitics). Its wire
was not removed, so the new routes beside it, or the router's moves of
its wire around them, raised its load; which of the two was not read. E1 met the same net
in its second round. A first round cannot see it, since the routes that
raise it are not made yet, so each build of this ECO takes two detailed
routes.

The mended cone script put the new loads of ``haddr[3]`` and
``hwdata[5]`` behind the ports' delay cells: ``electrical`` passes, the
hold at TT in ``func`` is back at +11.7 ps (E1's +7.3 ps was ``haddr[3]``
to ``u_regs.hrdata[5]`` on the port net itself), and the hclk input hold
at FF is 26.5 ps, against 17.0 ps in E1 and 24.9 ps in release 1.2.

7 Sign-off of run E2
====================

``make signoff-eco1 SIGNOFF_ARGS=--record`` ran the project checks with
the sign-off command beside them (34 min 19 s), by the target as it
stands after 3c88072, which starts the sign-off command in the
background; the stages and their scripts are 3c88072's. Every project check
passed; the sign-off command wrote the configuration's 15 rows to
``runs/signoff.csv`` and ended:

::

  FAIL  electrical   13 of 14 items passed, 532 s
          fail pending/port_buffers: nothing fails under the pending row kerikeri_llr_eco1:electrical:port_buffers: remove the row
  FAIL  record       0 of 1 items passed, 0 s
          fail pending/*: nothing fails under the pending row kerikeri_llr_eco1:record: remove the row
  SIGNOFF FAIL kerikeri_llr_eco1 (not signed off): 28 passed; failed: electrical, record; not applicable: antenna, rebuilt, levels, faults

Both failures are the pending rows of E1's misses, which no longer
failed. With the rows removed (the pending list is empty again), the
sign-off command ran twice more on E2's database, at 12 threads:

::

  signoff run signoff/kerikeri_llr_eco1.toml -j 12 --out build/eco1-e2-check
  SIGNOFF PASS kerikeri_llr_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

  signoff run signoff/kerikeri_llr_eco1.toml --release -j 12 --out build/eco1-e2-release
  SIGNOFF PASS kerikeri_llr_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The second run's report gives the release bars applied and no check left
unrun. The two runs took 19 min 34 s and 20 min 9 s.

``frozen`` passes with cells_added 71, cells_removed 43, cells_resized 0,
cells_moved 0 and nets_rerouted 256, each within its goal (110, 43, 0
and 354); ``equiv`` proves 327 outputs and 12,915 registers equal to the
patched netlist, and ``rtl`` 12,935 registers equal to the patched RTL.
The project checks on E2's final database and netlist:

::

  PASS  hold_area            2160 hold buffers, 219.91 um2, 2.02% of the standard-cell area; limit 10.0%
  PASS  hold_names           2160 cells named holdN; delay cells named otherwise 0 ; holdN not a buffer 0 ; tree stage's hold step added 1829, named holdN 1829
  PASS  core_clk             SS: skew 74.7 ps, insertion 314.0 ps; limits 80 and 350 ps
  PASS  chain_lengths        806 to 809 flops, spread 0.37% of the shortest, limit 5%
  PASS  synchronizers        47 first stages, each followed on its chain by its second stage alone; faults:
  PASS  slvt_share           0.23% of 70833 cells are SLVT, limit 28.0%; cells of no flavour 0
  SCAN SHIFT PASS: 16 chains, 1618 cycles at 100 MHz
  reset_sim: PASS, 7 control outputs known in all 1000 core_clk cycles after release
  check_timing_model: PASS
  abstract-compare: PASS, build/eco1/views/kerikeri_llr.lef equals build/flow/views/kerikeri_llr.lef

The six delay cells join the hold buffers of their domains: ``core_clk``
register data 434 to 435, ``hclk`` register data 45 to 48 and ``hclk``
scan hops 4 to 6; the SRAM-input and channel-clock counts are
unchanged.

Run E2 is revision 2's first candidate that passes. It is not release
1.3: that needs ``make signoff`` from a fresh clone with an empty build
folder and home folder, which has not been run.

8 Run E3, one detailed route
============================

The second detailed route of E1 and E2 came from one pin, ``_101358_/A2``,
that release 1.2 left 0.1 ps under its slew limit at SS and that the
first route beside it pushed over (section 6). The route stage of commit
46f08e4 therefore buffers, in its first round and before the route, each
cell pin within ``ECO1_SLEW_MARGIN_PS`` (1 ps) of its limit at SS, on the
release's parasitics with placement estimates for the touched nets. On
run 28's database only that pin stands so near: the next ones are
``_101871_/C1`` at 318.4 ps and ``_101711_/C1`` at 317.8 ps, and neither
went over in E1 or E2. Ports, which have no slew limit of their own, are
left out.

Run E3 ran that stage on the same build folder and edit database as E2,
at 6 threads, with the continuous-integration run of the same scripts
beside it for its first 11 minutes:

::

  eco1_route: round 1, 6 pins under the hold margin of 10 ps
  eco1_route: round 1, 1 pins within 1 ps of the slew limit at SS: _101358_/A2
  eco1_route: round 1, _050522_, 1 pins behind eco1_slew_1_0_6109 at 109.4 107.3 um
  eco1_route: round 1, 118 wires removed
  eco1_route: round 1, 0 router violations
  eco1_route: round 2, 0 pins under the hold margin of 0 ps
  eco1_route: round 2, 0 pins over the slew limit at SS:
  eco1_route: 189 nets routed again in all

The route stage took 2,245 s against E2's 4,615, with one detailed route
of 1,823 s. The stage's own timing report gave setup at SS of +18.8 ps
on ``core_clk`` and hold at FF of +3.5 ps on ``core_clk`` and +11.4 ps
on ``hclk``. ``make signoff-eco1`` then ran every check on E3's
database. Every project check passed, with these figures:

=========================================  ==============================
Check                                      Run E3
=========================================  ==============================
``core_clk`` skew, insertion at SS         73.9, 310.9 ps
``core_clk`` skew, insertion at TT         64.0, 245.7 ps
``core_clk`` skew, insertion at FF         60.9, 209.8 ps
Hold buffers                               2,160, 219.91 um2, 2.02%
Scan chains                                806 to 809 flops, 47 pairs
``core_clk`` input hold at FF              6.5 ps
``hclk`` input hold at FF                  27.0 ps
``scan-shift``, ``reset-sim-eco1``         pass
``check_timing_model``                     pass
=========================================  ==============================

The sign-off command's own verdict on E3 was not read. Its machine was
replaced while the command ran, after its mutant step had passed, and
the build folder went with it. E3's scripts were therefore judged again
from an empty build folder in run 29, the release run of release 1.3
(record of run 29).

9 Tests
=======

The patched bench folds the new checks into the release's 12 runs:
requests beyond 287 in mid-traffic, on readable and unreadable buffers,
with and without ``llr_req_last``, back to back with in-range reads of the
same buffer and of the others (blocks 287, 288, 291, 447, 448 and 511
among them); ``STATUS[5]`` set, cleared by a one and not by a zero,
independent of ``STATUS[4]``, and ``irq`` under ``IRQ_ENABLE[5]`` and not
without it; ``ID`` version 2; a request beyond 287 with ``llr_req_last``
in the first cycle after a core reset. The runs ``workload``,
``long_segments``, ``reset_ch0`` and ``reset_ch1`` send no such request
and check only that ``STATUS[5]`` stays clear.

``make eco1-bench-release-rtl`` runs the patched bench on release 1.2's
RTL. 8 of the 12 runs fail, each at the bench's limit of 20 errors; the
first lines (ERROR lines of each run's log):

::

  FAIL  bench        11 of 19 items passed, 55 s
  basic:         ERROR at 71.860 ns: ID reads 4b4c0103
                 ERROR at 11006.860 ns: STATUS after a read beyond the codeword of a free buffer is 00000010, expected 00000030 (mask 0000003f)
                 ERROR at 11156.860 ns: IRQ_ENABLE after a write of ones to bits 31:5 is 00000000, expected 00000020 (mask ffffffff)
  errors:        ERROR at 5777.500 ns: beat of a request beyond the codeword (channel 1 block 447) is eeee...eeee, not zero
  gaps:          ERROR at 5862.500 ns: beat of a request beyond the codeword (channel 1 block 448) is eeee...eeee, not zero
  readport:      ERROR at 6402.500 ns: beat of a request beyond the codeword (channel 1 block 291) is 3337...3337, not zero
  backpressure:  ERROR at 6383.500 ns: beat of a request beyond the codeword (channel 0 block 511) is bbbb...bbbb, not zero
  early_release: ERROR at 6383.500 ns: beat of a request beyond the codeword (channel 0 block 511) is bbbb...bbbb, not zero
  reset_core:    ERROR at 5699.500 ns: beat of a request beyond the codeword (channel 0 block 389) is 1111...1111, not zero
  reset_ahb:     ERROR at 5854.360 ns: STATUS after the AHB reset is 00000010, expected 00000030 (mask 0000003f)

The ``reset_core`` run reaches its error limit before its check of the
first request after the reset; with the mixed requests turned off in a
scratch copy of the bench, that check failed on release 1.2's RTL too
(``STATUS after a core reset and one read beyond the codeword is
00000010, expected 00000030``).

Ten hand mutants of the new logic were run with the patched bench
(``--only bench``, one copy of the patched RTL each). Nine fail it:

=============================================================  ===================================
Mutant                                                         Bench
=============================================================  ===================================
range at 256 instead of 288                                    fails, 0 of 12 runs pass
range at 289 instead of 288                                    fails, 11 of 19 items
range term dropped from the readability                        fails, 11 of 19 items
range term dropped from the bank read enables only             passes (design review R32); fails the mapper's bench
``read_start`` on the buffer's readability alone               fails, 15 of 19 items
``started`` on the buffer's readability alone                  fails, 18 of 19 items
``read_error`` on the readability with the range term          fails, 14 of 19 items
``range_error`` on every request                               fails, 11 of 19 items
``STATUS[5]`` never set                                        fails, 11 of 19 items
``ID`` version 1                                               fails, 17 of 19 items
=============================================================  ===================================

The survivor reads a bank for a request beyond the codeword and throws
the word away. The beat is zeroed by the pipeline's readable flag, so no
port of the block shows it, and the top-level bench may not look inside.
The mapper therefore got a bench of its own, ``make eco1-mapper-test``
(commit 64ff9de), which drives the patched mapper alone and checks, for
every request, the 16 read enables and their addresses two cycles
later, the start, release and error flags and the beat. In 20,000 random
cycles after a directed opening it sends 6,028 requests beyond the
codeword (blocks 288, 291, 447, 448 and 511 among them), on readable and
unreadable buffers, with and without ``llr_req_last``, and back to back
with in-range reads:

::

  BENCH PASS 20055 cycles, 7229 reads in range, 6028 beyond the codeword

It fails on the survivor, with one error for each of the 3,951 requests
beyond the codeword on a readable buffer, and on release 1.2's mapper
(``make eco1-mapper-test-release-rtl``, 8,183 errors):

::

  ERROR at 21.0 ns, cycle 21: request of cycle 19 (buffer 0, block 288, last 0) beyond the codeword read banks, bank_rd_en 0007
  ERROR at 23.0 ns, cycle 23: request of cycle 21 (buffer 0, block 511, last 1) beyond the codeword read banks, bank_rd_en 000b
  ERROR at 29.0 ns, cycle 29: request of cycle 27 (buffer 1, block 291, last 0) beyond the codeword read banks, bank_rd_en 00b0

Three more mutants of the new logic fail it too: the range at 289
(959 errors), ``range_error`` without ``capture_valid`` (1,078) and
``read_error`` on the readability with the range term (3,951). The
bench does not check the address registers of banks that are not read,
since revision 2 lets a request beyond the codeword move them (design
review V4); a mutant that changes only their load enable would survive.
The equivalence check, against the patched netlist, holds the layout to
the RTL there. The sign-off
command's own mutant draw on the patched design caught 30 of 30 and 18
of 20; one of its survivors, ``|set_req_valid`` stuck at 0 in
``bridge_ready``, got a test in ``test=readport`` in which AHB table
writes meet LLR-set fetches in one core cycle (two of its six meetings
do), and is caught since. The other two survivors are release 1.2's,
with the reasons that the README gives.

A reviewer who had no part in the change read it against the
requirements, the interface and the specification, and worked its cases
in simulations of the patched RTL. The findings (design review V1 to V5)
were all minor or notes, and each has its test or fix.

10 Before and after
===================

The following table gives release 1.2 (run 28, commit 882c6e5), run E1
(scripts of 8098caf) and run E2 (scripts of 3c88072) side by side,
sign-off's figures unless a check is named.

==========================================  ==========================  ==========================  ==========================
Figure                                      Run 28                      Run E1                      Run E2
==========================================  ==========================  ==========================  ==========================
Setup at SS, func                           +16.8 ps                    +18.1 ps                    +18.0 ps
Hold at SS, TT, FF, func                    +18.0, +11.6, +3.6 ps       +18.0, +7.3, +3.4 ps        +18.0, +11.7, +3.4 ps
Hold at SS, TT, FF, shift                   +24.8, +15.0, +3.6 ps       +24.8, +15.0, +3.4 ps       +24.8, +15.0, +3.4 ps
Worst slew at SS                            319.9 ps                    318.5 ps                    318.4 ps
core_clk skew, insertion at SS              73.2, 309.8 ps              74.7, 314.1 ps              74.7, 314.0 ps
core_clk skew, insertion at TT              63.3, 244.6 ps              64.7, 248.0 ps              64.6, 247.9 ps
core_clk skew, insertion at FF              60.2, 208.8 ps              61.4, 211.6 ps              61.4, 211.6 ps
core_clk input hold at FF (port-latency)    6.6 ps                      6.3 ps                      6.3 ps
hclk input hold at FF (port-latency)        24.9 ps                     17.0 ps (``hwdata[5]``)     26.5 ps
Hold buffers (check_hold_buffers)           2,154, 219.55 um2, 2.02%    2,154 counted, 9 not        2,160, 219.91 um2, 2.02%
Scan chains                                 806 to 807, 46 pairs        806 to 809, 47 pairs        806 to 809, 47 pairs
Cells added, removed, moved                 -                           74, 43, 0                   71, 43, 0
Nets routed again                           -                           261                         256
Cell area                                   10,863.1 um2                10,866.7 um2                10,866.5 um2
Registers                                   12,910                      12,915                      12,915
Wire length                                 495,336 um                  497,048 um                  497,042 um
Power, leakage                              77.76, 2.544 mW             77.78, 2.544 mW             77.78, 2.544 mW
IR drop                                     1.08%                       1.08%                       1.08%
Route stage                                 -                           6,983 s, three routes       4,615 s, two routes
==========================================  ==========================  ==========================  ==========================

The ``core_clk`` arrivals rose by 2 to 4 ps at every register, early and
late alike, in both runs. In trial E1a's path report the multiplexer at
the root drove 3.6 fF against 3.2 and took 1.2 ps more, since the
detailed routes moved the trunk's wire there; neither E1's nor E2's
database was read at that pin. Skew and insertion stay within their
limits of 80 and 350 ps.

11 Open and unchecked
=====================

- Release 1.3's run, ``make signoff`` from a fresh clone with an empty
  build folder and home folder, has not ended; E1 to E3 ran on run 28's
  build folder. Run 29 started it on a slower machine (record of run 29).
- E3's sign-off verdict was not read, so E2 is the only ECO database
  with a ``SIGNOFF PASS``. E3 differs from E2 by one slew buffer placed
  before the first route instead of after it.
- E3's route stage takes one detailed route, about 30 minutes and 31 GB
  on the old machine. A pin that is more than 1 ps under its slew limit
  before the route and goes over it after would still cost a second.
- The ``core_clk`` multiplexer's load after the ECO's routes was not
  read on E2's or E3's database.
- A bank read for a request beyond the codeword shows at no port of the
  block (design review R32). The mapper's bench checks it; a mutant that
  changes only the load enable of the address registers of banks that
  are not read would survive it.
