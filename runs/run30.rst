.. ====================================================================
.. run30.rst   run 30: release 1.3 with the page-end and AHB repairs
.. ====================================================================

=======================================================================
Run 30, release 1.3: revision 2 with the page-end and AHB-reset repairs
=======================================================================

1 What was run
==============

Revision 2 gained two repairs (specification, sections 3.6 and 4.3): a
buffer completes only once the end of its page is known, and the AHB
slave leaves reset on the first ``hclk`` edge at which ``hresetn`` is
high. Both are in the revision 2 patch and in its ECO on release 1.2's
final database, and run 30 built and signed off that ECO from an empty
build folder:

- ``make final power-sources THREADS=8`` on a fresh clone of commit
  2f0188d with an empty build folder and an empty home folder, started
  at 05:01:09 UTC and finished at 09:00:27 (14,357 s). It rebuilt
  release 1.2's database. No input of these stages changed after
  2f0188d.
- The clone was then moved to commit 4f29cc5, which holds the repairs,
  and the steps of ``make signoff`` ran from a make file outside the
  project, in this order, with ``SIGNOFF_ARGS=--release``: the ECO's
  stages (``eco1-final``) beside release 1.2's project checks on its
  database; then the ECO's sign-off command beside the ECO's project
  checks; then release 1.2's sign-off command beside its simulations,
  and the comparison of the abstracts. ``make signoff`` runs the same
  targets, with the two sign-off commands together after the ECO's
  stages; the order was changed so that the ECO's verdict came first.
- After the ECO's edit stage the clone was moved to commit 9a5f110, which
  adds the frozen table that the edit wrote and the goals taken from the
  new difference to the ECO's sign-off configuration. No stage input
  changed.

The machine was replaced before the session again. It is faster than run
29's and a little slower than run 28's (section 3).

2 The difference
================

The patched netlist differs from release 1.2's at 65 register inputs and
by 9 registers: the 5 of revision 2's read-range change, and
``page_ended`` in each buffer of each channel. The AHB repair changes the
D cone of every ``hclk`` register with a reset in ``ahb_regs``, since its
reset term is now ``hrst_n | hresetn``, and the page-end repair changes
the completion of each buffer, which reaches its state, ``desc_wait``,
``desc_head`` and ``page_done``, and the parser's flag registers.

The cone script first found 54 changed endpoints. The buffer's
completion term needs the 10-bit write count at 864, so it is true in
about one pattern in 30,000, and the first 65,536 patterns showed no
difference at 11 endpoints of one channel or the other, though both
channels have the same RTL. A match by value between cones of different
structure must now hold over 32 more sets of patterns (commit e963c93),
and the script finds 11 in each channel, 65 in all. The equivalence
check of the edited database against the patched netlist passed before
the route (``signoff run --only equiv`` on the edit stage's database,
46 s).

::

  changed endpoints      65
  new registers          9
  new cells              206
  new nets               215
  nets taken from the database 229
  eco1_edit: 215 cells added, 146 removed
  eco1_edit: 538 nets touched

The crossing and structure checks on the same database passed, with the
crossing from ``hresetn`` into the slave's registers listed and not
verified (scheme other, with its reason).

3 Stage times
=============

The stage times of run 30, with run 28's beside them for release 1.2's
stages and run E3's for the ECO's (both on an earlier machine):

=============================  ==========  ========================
Stage                          Run 30 s    Run 28 or E3 s
=============================  ==========  ========================
synth, scan, floorplan         183         158
place, stitch                  119         110
cts, hold_shift                545         440
route                          5,331       4,188
eco, hold_shift, eco_route     4,384       3,772
eco_vt_skew, eco_vt            151         134
eco_wire                       3,602       3,537
final, stream                  40          43
ECO synth to eco1_edit         151         -
ECO route                      2,294       2,245 (E3)
ECO final, stream              38          -
=============================  ==========  ========================

Every figure of release 1.2's stages equals run 28's: the route stage's
slack (setup at SS +16.8 ps, hold at FF -0.0 ps on one endpoint), the
ECO stage's, ``eco_vt``'s 17 swaps and ``eco_wire``'s two rounds with the
same pins (record of run 28, section 3). The flow repeats at a fixed
thread count, so the machine changed only the time.

The ECO's route stage took one detailed route of 26 minutes, with 0
router violations. Before it, it put delay cells ahead of the 4 pins
under the hold margin and a buffer ahead of the one pin within 1 ps of
the slew limit; after it, no pin was under the hold margin or over the
slew limit:

::

  eco1_route: round 1, 4 pins under the hold margin of 10 ps
  eco1_route: round 1, u_regs.response_data[5]$_DFF_P_/D at -2.9 ps, HB2xp67_ASAP7_75t_R ahead of it
  eco1_route: round 1, 1 pins within 1 ps of the slew limit at SS: _101358_/A2
  eco1_route: round 1, 0 router violations
  eco1_route: round 2, 0 pins under the hold margin of 0 ps
  eco1_route: round 2, 0 pins over the slew limit at SS:
  eco1_route: 544 nets routed again in all

4 Tests on the unrepaired RTL
=============================

The patched bench gained the padded-page cases in its ``errors`` run and
the first five ``hclk`` edges after ``hresetn`` in its ``reset_ahb`` run.
On revision 2's RTL before the repairs (the bench of the repairs with the
RTL of commit 2f0188d's patch), those two runs failed and the other ten
passed:

::

  ERROR at 34355.500 ns: channel 0 page 39: descriptor 02a3d027, expected 10a3d027
  ERROR at 34358.500 ns: channel 1 page 39: descriptor 0308d127, expected 1108d127
  ERROR at 39607.500 ns: channel 1 page 40: descriptor 012dd128, expected 092dd128
  ERROR at 39610.500 ns: channel 0 page 40: descriptor 00c8d028, expected 08c8d028
  ERROR at 44855.500 ns: channel 1 page 41: descriptor 0352d129, expected 0952d129
  ERROR at 44858.500 ns: channel 0 page 41: descriptor 02edd029, expected 08edd029
  BENCH FAIL errors: 6 errors
  ERROR at 5801.860 ns: table write cut by the AHB reset left 00000000, expected 48d5f271
  ERROR at 8789.360 ns: IRQ_ENABLE written on edge 1 after the AHB reset is 00000000, expected 00000016 (mask ffffffff)
  ERROR at 8881.860 ns: table group 253 written on edge 1 after the AHB reset is 8d6c31fd, expected 7293ce02 (mask ffffffff)
  ERROR at 8951.660 ns: table group 252 read on edge 1 after the AHB reset returned 8d6c31fd, expected 8556e96f
  (the same three lines for edges 2, 3 and 4)
  BENCH FAIL reset_ahb: 13 errors

Pages 39 to 41 are the overlong case and the two truncated cases; each
descriptor lost its flag (bit 28 or 27). Edge 5 passed before the
repair, as the slave left reset on edge 4. With the repairs, all twelve
runs pass, and so do coverage and mutants (30 of 30, and 18 of 20 in
control logic; the two survivors are release 1.2's).

The assertion in ``ahb_regs`` that backs the hold exception on
``hresetn`` was seen to fire once, on a copy whose idle state drops
``hreadyout``: ``ahb_regs.sv:264: Assertion failed`` in all twelve
runs.

5 Sign-off
==========

Release 1.2's sign-off command on run 30's release database, with the
release bars, passed with run 28's figures:

::

  SIGNOFF PASS kerikeri_llr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The ECO's sign-off command, on the same build, first failed on the
record alone:

::

  FAIL  record       16 of 17 items passed, 0 s
          fail excepted_endpoints: 13101, recorded as 13067 (within 0.02)
  SIGNOFF FAIL kerikeri_llr_eco1 (not signed off): 28 passed; failed: record; not applicable: lock, antenna, rebuilt, levels, faults

``hresetn``'s bound and hold exception now also cover the D pins of the
slave's registers, so 34 more endpoints are excepted. The figure was
renewed with ``--only exceptions --record`` and committed (c435249), and
the second pass, on the same database and with the release bars, passed:

::

  PASS  frozen       7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  goals        6 of 6 items passed
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS kerikeri_llr_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The clone has no locked limits beside it, so ``lock`` is not applicable
there, as in run 28; the limits are the project's copies. The goals came
out at 220 cells added (bound 310), 146 removed (146), 0 moved and 715
nets routed again (1,076).

Both sign-off commands ran side by side, beside the project checks, and
the used memory reached 41.5 GB of 47. The kernel killed both
``scan-shift`` simulations for memory (18 GB and 13.6 GB in their
Verilator builds); they passed when run again after the ECO's first
sign-off pass: 16 chains in 1,618 cycles on the ECO's netlist and 1,614
on release 1.2's.

6 Project checks
================

Every project check passed on both databases. On the ECO's database
``check_resets`` first failed, as it should:

::

  FAIL  reset_ports  each reset port reaches only RESETN and SETN of its own first two stages, through the test_mode gate;
        misses: {hresetn reaches 17 pins, unexpected {u_regs.enable_write$_SDFF_PN0_/D} {u_regs.host_state[0]$_DFF_P_/D} ...}
        {hresetn passes 24 gates}

Revision 2 releases the slave's registers with the pin, so the check now
takes a scope (commit fe71d16): with ``hresetn:u_regs`` it passes and
finds 15 D pins of ``hclk`` flops under ``u_regs``, and with no scope, or
with ``u_mapper`` as the scope, it still fails on the same database.
Release 1.2's database passes with the new script and no scope.

==========================  =====================================  =====================================
Check                       Release 1.2, run 30                    Revision 2, run 30
==========================  =====================================  =====================================
views, timing models        pass, within 1.0 ps                    pass, within 1.0 ps
check_floorplan             pass                                   pass, utilization 47.95%
check_clocks                pass                                   pass; core_clk skew 75.8 ps at SS
port-latency                pass                                   pass
check_hold_buffers          2,154 buffers, 2.02%                   2,158 buffers, 219.79 um2, 2.02%
check_routing               0 M7 shapes in the corridors           0 M7 shapes in the corridors
check_vt                    pass                                   0.23% SLVT of 70,879 cells
check_resets                pass                                   pass, with the scope of hresetn
check_scan                  pass                                   806 to 809 flops, 3 lockups, 47 pairs
scan-shift                  pass, second pass                      pass, second pass
reset-sim                   pass, 7 outputs known                  pass, 7 outputs known
abstract-compare            equal line for line                    -
==========================  =====================================  =====================================

7 Before and after
==================

The ECO against release 1.2's final database, and against E2, the ECO of
revision 2 without the repairs:

======================  ================  ====================  ====================
Figure                  Release 1.2       Revision 2, E2        Revision 2, run 30
======================  ================  ====================  ====================
Cells added             -                 71                    220
Cells removed           -                 43                    146
Nets routed again       -                 256                   715
Cell area um2           10,863.1          10,866.5              10,870.8
Setup at SS             +16.8 ps          +18.0 ps              +19.9 ps
Hold at FF              +3.6 ps           +3.4 ps               +3.4 ps
Worst slew at SS        319.9 ps          318.4 ps              318.4 ps
Power                   77.76 mW          77.78 mW              77.79 mW
ECO route stage         -                 4,615 s, 2 routes     2,294 s, 1 route
======================  ================  ====================  ====================

8 Open and unchecked
====================

- ``make signoff`` was not run as one command. Its steps ran one by
  one, the ECO's sign-off first, and the clone moved between them to
  commits that changed no stage input.
- Running both sign-off commands side by side with the simulations needs
  more than this machine's 47 GB; ``make signoff`` runs them one after
  the other, as commit 73d8497 set.
- The page-end cases cut the page at entries 3 to 8 of its last segment;
  a cut at entry 2 writes nothing before the pause and is not tested.
- A fall of ``hresetn`` within three cycles of its release (design
  review V7) is excluded by the interface and not simulated.
- The ``core_clk`` multiplexer's pin was not read on run 30's ECO
  database.
