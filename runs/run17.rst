.. ====================================================================
.. run17.rst   runs 17 to 19 to GDS and their sign-off verdicts
.. ====================================================================

=============================================
Runs 17 to 19, closure of run 16's misses
=============================================

1 Run
=====

Run 17 was built with ``make signoff THREADS=8 SIGNOFF_ARGS=--record``
from commit c89cc8a, in the build folder of run 16. The floorplan, placement,
stitch and tree stages were rebuilt from that commit's scripts just before
(the floorplan for the new core grid around the macros, the rest after
it), and the run took the route stage onwards. Against run 16 it brought
three changes:

- The test clock is balanced across the domains in shift. At the tree
  stage, before shift hold repair, a chain of BUFx2 cells on the scan side
  of the ``ch0_rclk``, ``ch1_rclk`` and ``hclk`` clock multiplexers brings
  each domain's mean shift arrival to the core tree's (5, 4 and 6 buffers,
  measured at the multiplexer output, since a buffer also sharpens the
  edge into the multiplexer and makes it faster; the first attempt, measured
  at the multiplexer input, stopped after one buffer and balanced only a
  third of the gap).
- Every input port but the clocks gets a BUFx4 port buffer at the start of
  the tree stage (155 ports).
- The core grid stops 1.62 um from the macros, two rows inside the
  placement halo. At the halo itself, the rails on the edge of the rows
  next to a macro pair had no via stack to M5 over 43 um, which is where
  run 16's VSS drop was.

The stage times were as follows.

=======================  ========  ==========================================
Stage                    Time (s)  Result
=======================  ========  ==========================================
Tree and repair          338       setup -0.1 ps at SS, 155 port buffers
Shift balance and hold   243       shift hold before repair -93.5 ps at SS
                                   (run 16: -210.1), 214 hold buffers
Route                    3,320     overflow 0, 0 router violations, setup
                                   +19.7 ps at SS
ECO, function            140       setup and hold repair on extracted routes
ECO, shift hold          83        1 buffer
ECO, route               2,955     full reroute, 0 router violations
Final and stream         37
=======================  ========  ==========================================

Functional setup at the tree stage was read after the shift hold repair with
a separate session on the tree stage's database (the stage writes its own
functional reports before that repair). With the first attempt's partial
balance it read -144.0 ps on the FIFO read flags, as run 16 did; with the
full balance, -0.1 ps, the same as before the shift repair.

2 Sign-off verdict
==================

The command ran on the final database in both modes, with these lines:

::

  FAIL  electrical   9 of 14 items passed
        fail pending/port_buffers: nothing fails under the pending row ...: remove the row
        fail slew/func/SS: 61 pins over; worst _101358_/A2 0.3671 ns (at most 0.32)
        fail slew/func/TT: 1 pins over; worst ...frame_half[19]$_DFF_P_/SI 0.3275 ns (at most 0.32)
  OPEN  slack        38 of 39 items passed
        fail setup/func/SS: -0.004332 ns (at least 0), ...word_seg[3]... to
             g_channel[1].g_lane[1].u_lane.u_output_gate.u_icg/ENA; 1 of 27437 endpoints miss
  FAIL  clocks       18 of 20 items passed
        fail pending/slew/*: nothing fails under the pending row ...: remove the row
        fail port_skew/func/SS/core_clk: 0.053857 ns (at most 0.05); 6 of 319 port registers over
  FAIL  ir           2 of 3 items passed
        pass drop/VDD: 1.0403 % (at most 2), 7.28 mV at g_channel[1].u_ingress.u_fifo.u_ram
        pass drop/VSS: 1.0893 % (at most 2), 7.62 mV at g_channel[1].u_ingress.u_fifo.u_ram
        fail pending/drop/*: nothing fails under the pending row ...: remove the row
  FAIL  drc          3 of 4 items passed
        fail pending/rule/M9.W.5: nothing fails under the pending row ...: remove the row
  SIGNOFF FAIL kerikeri_llr (not signed off): 23 passed; failed: ir, drc, clocks, electrical; open: slack

The ``ir``, ``drc`` and ``clocks`` failures on pending rows are rows whose
items now pass; those rows were removed. What still misses is the slew of
61 pins at SS, one setup endpoint by 4.3 ps, and six ``core_clk`` port
registers more than 50 ps from the mean arrival.

The changes from run 16 are given in the following table.

==========================  =========================  =========================
Figure                      Run 16                     Run 17
==========================  =========================  =========================
Setup at SS, func           -147.0 ps, 3 endpoints     -4.3 ps, 1 endpoint
Hold, func, worst corner    +1.9 ps                    +6.0 ps (FF)
Hold, shift                 +1.6 ps                    +6.0 ps (FF)
Slew misses at SS           419 pins, worst 543 ps     61 pins, worst 367 ps
Port buffers                40 ports without           0
Port registers off mean     61.7 ps, 14 of 319         53.9 ps, 6 of 319
Clock-pin slew at TT        60.6 ps, 3 pins            58.8 ps, none over
Static drop VDD / VSS       within 2% / 2.54%          1.04% / 1.09%
Power                       79.6 mW                    79.7 mW
DRC                         25 M9.W.5 markers          pass
Wire length                 503,264 um                 502,776 um
==========================  =========================  =========================

3 Causes of the remaining misses
================================

Slew. The 61 pins are logic and hold-buffer nets of one or two loads, each
driven by a small cell (the worst, an INVx1 into an OA21x2 at 367 ps). The
ECO stage repairs slew on the route stage's extraction, then destroys every
signal wire and routes the whole block again, so each net's final route is
not the one that was repaired. The flow now repairs in the ECO with a 20%
slew and capacitance margin.

Setup. The one endpoint is the enable of a lane's output clock gate. The
route stage read +19.7 ps of worst setup at SS before the ECO, and the
ECO's full reroute changed that path's wires. The flow now repairs setup in
the ECO with a 25 ps margin.

Port skew. Six of the 319 ``core_clk`` port registers, in the mapper, sit
up to 53.9 ps from the mean arrival at SS. This follows from the
``core_clk`` tree's skew.

4 Project checks on the final database
======================================

=========================  =====  ===============================================
Check                      State  Figure
=========================  =====  ===============================================
``check_timing_model``     pass   every figure within 1.0 ps at SS, TT, FF
                                  ``func`` and SS, FF ``shift``
``check_floorplan``        pass
``check_clocks``           fail   ``core_clk`` skew 167.4, 120.4, 99.6 ps and
                                  insertion 442.1, 325.8, 266.7 ps at SS, TT,
                                  FF; ``hclk`` 60.1, ``ch0_rclk`` 29.9,
                                  ``ch1_rclk`` 26.8 ps of skew at SS, insertion
                                  228 ps or less
``check_hold_buffers``     pass   6,579 buffers, 671.5 um2, 5.80%
``check_routing``          pass   no M7 shape in the corridors
``check_vt``               pass   SLVT 0.28% of cells
``check_resets``           pass
``check_scan``             pass   16 chains of 806 or 807 flops, 3 lockups
``scan-shift``             pass
``reset-sim-final``        pass   7 control outputs known for 1,000 cycles
=========================  =====  ===============================================

``make port-latency`` was written after this run and ran on its final
database with its parasitics, at each corner. Its figures are in the
integration notes. Run without the parasitics, it failed, as it should.

5 Run 18, margins in the ECO's repair
=====================================

Run 18 started from run 17's routed database, in a build folder of its
own, with the ECO's ``repair_design`` given a 20% slew and capacitance
margin and its setup repair a 25 ps margin (commit fa3d7c2). The ECO
repaired 252 slew misses (365 buffers on 198 nets, 81 cells resized),
brought the worst setup to +25.3 ps on its own estimate, and added 396 hold
buffers. After the full reroute the sign-off run gave:

::

  FAIL  electrical   7 of 14 items passed
        fail slew/func/SS: 5 pins over; worst ...tail_data[51]$_DFF_P_/SI 0.383 ns (at most 0.32)
  FAIL  slack        32 of 39 items passed
        fail hold/func/SS: -0.004096 ns (at least 0), u_mapper.g_cell[44].sense_index[0]$_DFF_P_/QN to
             g_channel[1].u_crossbar.bank_wr_data[102]$_DFF_P_/SI; 1 of 27351 endpoints miss
        fail setup/func/SS: -0.01524 ns (at least 0), ... to g_channel[1].g_lane[1].u_lane.u_output_gate.u_icg/ENA

The margins took the slew misses from 61 to 5, but the same clock gate
enable missed setup by 15.2 ps, and one scan hop missed hold by 4.1 ps
at SS, 0.9 ps at FF, in both modes. The full reroute moves a single path
by more than either margin. The sign-off run was stopped after these
checks, to free the machine for run 19, so its other checks were not
run. The margins were taken out of the flow again (commit b773028), since
a hold miss is the one class that had closed, and they are recorded here
for the next ECO rework.

6 Run 19, SLVT swaps on the routed database
===========================================

Run 19 adds an ECO stage of its own, ``eco_vt``, between the ECO and the
final stage, and reuses run 17's routed and ECO databases. It swaps logic
cells to their SLVT twin, which has the same footprint and pins, so no wire
changes and the ECO's extraction stands:

- while the worst setup path at SS is below 5 ps, every logic cell on it
  that is not a flop, latch, clock gate or clock-network cell;
- for each pin over its slew limit at SS, the driver of its net.

A swap that makes setup or hold worse is taken back. On run 17's ECO
database the stage took setup from -4.3 to +11.9 ps at SS (12 cells on the
clock gate enable path) and the slew misses at SS from 61 to 15 (21
drivers), with hold unchanged (+6.0 ps at FF). The 15 misses left are
driven by flops or by cells whose swap cost setup or hold.

The sign-off run of run 19 gave these lines:

::

  OPEN  electrical   11 of 13 items passed
        fail slew/func/SS: 15 pins over; worst _106066_/A 0.3338 ns (at most 0.32)
        fail slew/shift/SS: 17 pins over; worst scan_clk_delay_ch1_rclk_0_9350/A 0.3403 ns (at most 0.32)
  FAIL  slack        39 of 40 items passed
        fail pending/setup/func/*: nothing fails under the pending row ...: remove the row
  OPEN  clocks       18 of 19 items passed
        fail port_skew/func/SS/core_clk: 0.053857 ns (at most 0.05); 6 of 319 port registers over
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  SIGNOFF FAIL kerikeri_llr (not signed off): 25 passed; failed: slack; open: clocks, electrical

Setup at SS was +11.9 ps, hold +6.0 ps at FF in both modes. The slack
check failed only on the pending row of the setup miss, which was then
removed. Of the 15 slew misses, 12 are loads of three flops (the AHB
bridge's ``bridge_write`` and ``bridge_addr[7]``, and a mapper sense index
with 17 loads), which the stage does not swap; 2 are behind INVx1 drivers
that it did swap; and 1 is the first flop of a chain behind its
``scan_in`` port buffer over a long wire. In shift the input of the first
buffer of the ``ch1_rclk`` balance chain, on the ``scan_clk`` port net,
reads 340.3 ps at SS. Power (79.7 mW) and drop were as in run 17.

The project's checks in run 19's ``make signoff`` gave the same figures as
in run 17: ``check_clocks`` fails on ``core_clk`` alone, and the timing
model check, ``check_floorplan``, ``port-latency``, ``check_hold_buffers``
(5.80%), ``check_routing``, ``check_vt`` (SLVT 0.32% of cells),
``check_resets``, ``check_scan``, the scan shift and the four-state reset
simulations pass. ``make signoff`` ended with 11 steps passed and 2 failed
(the sign-off run and ``check_clocks``).

With the stale setup row removed from the pending list, ``signoff run
signoff/kerikeri_llr.toml -j 8`` ran again on run 19's final database and
gave:

::

  OPEN  electrical   11 of 13 items passed
  OPEN  clocks       18 of 19 items passed
  SIGNOFF OPEN kerikeri_llr (not signed off): 27 passed; open: clocks, electrical
