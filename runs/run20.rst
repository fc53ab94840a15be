.. ====================================================================
.. run20.rst   runs 20 and 21: port-register skew and the last slew misses
.. ====================================================================

===========================================================
Runs 20 and 21, port-register skew and the last slew misses
===========================================================

1 Run 20
========

Run 20 starts from run 17's ECO database, as run 19 did, and rebuilds the
stages after it from commit 8ca8716: the threshold-voltage stage
``eco_vt``, a new stage ``eco_wire`` and the final stage. It was built in
a build folder of its own with ``make final THREADS=8``, and its stage
folders then took the place of run 19's in the main build folder, where
``make signoff THREADS=8 SIGNOFF_ARGS=--record`` found every stage up to
date and ran the sign-off command and the project's checks. Against run 19
it brings four changes.

- Port-register skew. Sign-off measures each port register's clock
  arrival against the mean arrival of all registers of its clock, at SS,
  the arrival taken midway between the early and the late edge, without
  the derates (the mean of run 19, 354.58 ps for ``core_clk``, is what
  the timer gives that way). The 14 ``core_clk`` port registers that sat
  45 to 54 ps late, in the mapper, all hang below one leaf buffer of the
  tree. A session at SS alone, ``eco_vt_skew``, swaps buffers of the
  branch above the latest port register, from the register up to its
  leaf buffer, to their SLVT twin, one at a time, and keeps the swap that
  most reduces the clock's worst spread without costing setup or hold.
  The ``eco_vt`` session then loads SS and FF and keeps the swaps only if
  hold at every corner is no worse with them than without.
- Flops that drive a slew miss may take their own SLVT twin, with the
  same footprint and clock pin.
- Hold misses that a later change leaves would be closed the other way
  round, by swapping cells of the failing path to their slower RVT twin.
  No hold miss was left in this run, so this step swapped nothing.
- A new stage, ``eco_wire``, after the swaps: one buffer (BUFx12f) on the
  ``scan_clk`` port net at the rectilinear median of the port and its four
  loads, and one buffer (BUFx4) for each net still over its slew limit at
  SS, halfway between the driver and the pins over the limit. Only the
  nets of the new cells and of the cells within 0.3 um of them lose their
  wires; the router keeps every other wire.

2 Incremental routing of the ECO stage, tried and not kept
==========================================================

Before the ``eco_wire`` stage, the ECO stage itself was given an
incremental route: its repair with a 10% slew and capacitance margin and
the ``scan_clk`` buffer, then only the nets of the 588 added, resized or
moved cells and of the cells within 0.3 um of them (8,557 nets, 7,983
wires removed) routed again, the other wires kept. It was built in a
third build folder and not kept:

- The detailed router stopped twice with DRT-1231 (a pin without an
  access point) on two flop pins whose nets and neighbours the ECO had
  not touched. Removing the wires of those cells and of the cells within
  1 um of them let the third route through.
- The route ended with 682 violations that 60 further iterations did not
  reduce, between new wires and standing ones.
- It took 4,477 s against the 2,955 s of the full reroute, and its
  extraction read -5.0 ps of setup at SS and +0.1 ps of hold at FF.

The ECO stage therefore keeps its full reroute, and the few nets that
the swaps cannot close get their buffers in the later, small
``eco_wire`` stage.

3 Stage times of run 20
=======================

=======================  ========  ==========================================
Stage                    Time (s)  Result
=======================  ========  ==========================================
Port-skew swaps (SS)     43        1 leaf buffer to SLVT, worst ``core_clk``
                                   port register 53.9 to 45.3 ps from the
                                   mean
Threshold-voltage swaps  105       swaps kept (hold +1.9 ps at SS, against
                                   +6.0 without); setup -4.3 to +11.9 ps
                                   (12 cells); slew misses at SS 61 to 3
                                   (24 drivers, flops among them); no hold
                                   miss to close
Wire ECO                 1,818     4 buffers (``scan_clk`` port net, a
                                   ``scan_in`` port buffer's net, two INVx1
                                   nets), 26 cells beside them, 55 wires
                                   removed; 360 router violations after the
                                   first iteration, 0 at the end, in one
                                   round; slew misses at SS 0
Final and stream         39
=======================  ========  ==========================================

Of the wire ECO's time, global routing took about 2 minutes and the
detailed router the rest: its first iteration passes over the whole block
even when few nets lack wires (10.5 minutes here).

4 Sign-off verdict of run 20
============================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran the sign-off
command on run 20's final database, with these lines (timing figures in
ns):

::

  PASS  electrical   13 of 13 items passed, 473 s
  PASS  slack        39 of 39 items passed, 474 s
  PASS  clocks       19 of 19 items passed, 841 s
  PASS  ir           2 of 2 items passed, 1036 s
  PASS  drc          3 of 3 items passed, 1276 s
  PASS  routing      6 of 6 items passed, 1321 s
  SIGNOFF PASS kerikeri_llr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Items of note:

- setup/func/SS: +0.011911 ns, to a lane's window clock gate enable.
- hold at SS, TT and FF, in both modes: +0.001918, +0.001478 and
  +0.002683 ns, all on one scan hop from ``u_mapper.cw_desc[20]`` to
  ``g_channel[0].g_lane[0].u_lane.frame_half[48]/SI``. ``cw_desc[20]`` is
  a port register below the leaf buffer that the port-skew swap made
  faster; before the swap this hop had +6.0 ps at FF.
- slew/func/SS: 0 pins over, worst 0.3196 ns against 0.32, on
  ``_101428_/A2``; the same in shift.
- port_skew/func/SS/core_clk: 0.04536 ns (at most 0.05), 0 of 319 port
  registers over; 37.6 and 37.3 ps at TT and FF.
- clock-pin slew at TT: 58.749 ps (at most 60).
- IR drop: VDD 1.04%, VSS 1.09%, both at the channel 1 FIFO; power
  79.66 mW on the workload.

The hold margin of 1.5 ps at TT is thin: a controller top that times the
block flat may read hold inside the block a few ps worse than the block
alone, and this hop is the first place it would show.

5 Project checks of run 20
==========================

``make signoff`` ended with 11 steps passed and 2 failed:

::

  FAIL  flop_clock_flavours  12913 flops and latches and 2315 clock cells are LVT or RVT; misses 4:
        {u_mapper.g_cell[61].sense_index[0]$_DFF_P_ SDFHx1_ASAP7_75t_SL}
        {u_regs.bridge_addr[7]$_DFF_P_ SDFHx1_ASAP7_75t_SL} {u_regs.bridge_write$_DFF_P_ SDFHx1_ASAP7_75t_SL}
        {clock_leaf_core_clk_8_3347 BUFx4_ASAP7_75t_SL}
  FAIL  core_clk             SS: skew 167.7 ps, insertion 440.6 ps; limits 80 and 350 ps

The specification keeps flops and clock buffers LVT or RVT, and
``check_vt`` holds the design to that. Run 20's leaf buffer and three
flops broke it, so run 20 is not signed off although the sign-off command
passed. The other checks passed: the timing models, ``check_floorplan``,
``port-latency``, ``check_hold_buffers`` (6,579 buffers, 671.45 um2,
5.80%), ``check_routing``, ``check_resets``, ``check_scan``, the scan
shift and the four-state reset simulations; the SLVT share was 0.33% of
cells.

6 Run 21, flops and clock buffers kept LVT or RVT
=================================================

Run 21 (commit fd9eb0d) changes two things against run 20, and reran
``eco_vt``, ``eco_wire`` and the final stage from run 17's ECO database
in the same way:

- The port-skew session swaps an RVT buffer of the branch to its LVT twin
  instead of SLVT. The same leaf buffer, ``clock_leaf_core_clk_8``, took
  the worst ``core_clk`` port register from 53.9 to 45.3 ps of the mean
  (the early side then bounds it), and the threshold-voltage session read
  hold +5.5 ps at FF with the swap, against +1.9 ps with the SLVT one and
  +6.0 ps without.
- Flops and clock-network drivers of slew misses keep their flavour. The
  swaps left 15 slew misses at SS, and the wire ECO gave seven buffers:
  the ``scan_clk`` port net, the two AHB bridge nets, the mapper sense
  index (8 of its 17 loads), the ``scan_in`` port buffer's net and the
  two INVx1 nets.

Its stage times were as follows.

=======================  ========  ==========================================
Stage                    Time (s)  Result
=======================  ========  ==========================================
Port-skew swaps (SS)     60        1 leaf buffer RVT to LVT, worst
                                   ``core_clk`` port register 53.9 to
                                   45.3 ps from the mean
Threshold-voltage swaps  113       port-skew swap kept (hold +5.5 ps with
                                   it, +6.0 without); setup -4.3 to
                                   +11.9 ps (12 cells); slew misses at SS
                                   61 to 15 (21 drivers); no hold miss
Wire ECO                 1,976     7 buffers, 45 cells beside them, 108
                                   wires removed; router violations 677,
                                   46, 32 and 0 over the iterations, in
                                   one round; slew misses at SS 0; setup
                                   +11.9 ps at SS, hold +9.6 ps at SS and
                                   +5.5 ps at FF on the ECO's extraction
Final and stream         41
=======================  ========  ==========================================

The stage folders of run 21 took the place of run 20's in the main build
folder, where ``make final`` found every stage up to date. The sign-off
command (``make signoff-run THREADS=8 SIGNOFF_ARGS=--record``) and the
project's checks (``make signoff`` with the other steps of its list,
``THREADS=4``) then ran side by side, to save half an hour.

The sign-off command gave these lines on run 21's final database:

::

  PASS  electrical   13 of 13 items passed, 516 s
  PASS  slack        39 of 39 items passed, 521 s
  PASS  clocks       19 of 19 items passed, 1015 s
  PASS  ir           2 of 2 items passed, 1095 s
  PASS  drc          3 of 3 items passed, 1353 s
  PASS  routing      6 of 6 items passed, 1398 s
  SIGNOFF PASS kerikeri_llr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Items of note (timing figures from the report, in ps):

- setup at SS in ``func``: +11.9, to a lane's window clock gate enable.
- hold at SS, TT and FF: +9.6, +6.3 and +5.5 in both modes, on the same
  scan hop as in run 20, from ``u_mapper.cw_desc[20]`` to
  ``g_channel[0].g_lane[0].u_lane.frame_half[48]/SI``.
- slew: 0 pins over at every corner in both modes, worst 319.6 at SS on
  ``_101428_/A2``; capacitance passes.
- ``core_clk`` port registers: 45.5 at SS, 0 of 319 over; 37.6 and 37.3 at
  TT and FF. Clock-pin slew at TT 58.7.
- IR drop VDD 1.04%, VSS 1.09%; power 79.7 mW on the workload, 58.2 mW
  of it in the macros; DRC, LVS and routing clean.

The project's checks ended with 11 passed and 1 failed. ``check_clocks``
fails on ``core_clk`` alone (skew 169.2, 122.0 and 99.7 ps at SS, TT and
FF; insertion 442.1 ps at SS), which stays a listed miss. ``check_vt``
passes: SLVT 0.32% of cells, every flop, latch and clock cell LVT or RVT.
The timing models (within 1.0 ps of the flat block at every corner and
mode), ``check_floorplan``, ``port-latency``, ``check_hold_buffers``
(6,579 buffers, 671.45 um2, 5.80%), ``check_routing`` (no shape in the M7
corridors), ``check_resets``, ``check_scan``, the scan shift and the
four-state reset simulations pass. The sign-off command took 1,732 s with
the checks running beside it.
