.. ====================================================================
.. lane_loop_timing.rst   lane loop at placement, RTL and repair
.. ====================================================================

==============================
Lane loop timing at placement
==============================

1 Cause
=======

Run 8 placed the netlist of three lanes per channel and missed ``core_clk``
by 528.9 ps at SS. Every failing endpoint was in a decode lane, and after
the lane's throughput fix (run 9a) the worst path read as follows.

::

  Startpoint: g_channel[0].g_lane[1].u_lane.bit_pointer[0]$_SDFFE_PP0P_
    12    8.6  114.7  102.8  102.8 ^ u_lane.bit_pointer[0]/QN (SDFHx1_ASAP7_75t_L)
    10    8.7   34.0   46.0  148.8 ^ load_slew3204/Y (BUFx4f_ASAP7_75t_L)
    ...   six more slew buffers in series
    49   33.6   54.9   30.2  367.6 v _56353_/Y (INVx8_ASAP7_75t_R)
    82   50.1   51.1   53.7  476.5 v load_slew2026/Y (BUFx16f_ASAP7_75t_R)
     5    6.4   67.9   91.2  860.9 v _56815_/Y (OR4x1_ASAP7_75t_L)
    ...   three more OR4x1 in series
  Endpoint: g_channel[0].g_lane[1].u_lane.head_last_cell[5]$_DFF_P_/D
                            1534.6   data arrival time
                            -583.2   slack (VIOLATED)

The binary bit pointer selects 22 bits out of the 128-bit window, and its
decode fanned out to several hundred loads across the placed lane. The
leading-ones count then rippled through four OR4 cells, and the
segment-switch bookkeeping hung off the end of the loop. Alone and without
wires the lane had shown +205 ps, so the loss was fanout and wire.

2 Fix
=====

Two changes followed. In the RTL (commit c73ef4a) the pointer is also kept
as one-hot byte and bit selects in two kept copies, each serving half of the
field select; the run end is found by a halving tree; the segment-switch
bookkeeping decodes from a capture register a cycle later; and the assembly
frame halves stay in place with a base bit. In the flow (commit 7e0e1cd)
the placement stage runs ``repair_timing`` after ``repair_design``, which
sizes the loop's cells and moves 1,805 of them to SLVT.

The figures at SS with ideal clocks, 5% OCV and 3% setup uncertainty are
given in the following table.

====  ===============================  ==========  ===========  ========
Run   Lane RTL and placement stage     WNS (ps)    TNS (ns)     Failing
====  ===============================  ==========  ===========  ========
8     First lane, repair_design        -528.9      -111.1       433
9a    Output register, repair_design   -583.2      -181.5       1,341
9b    Run 9a with repair_timing        -31.2       -0.33        23
9     Pointer copies, repair_timing    -1.1        -0.001       1
====  ===============================  ==========  ===========  ========

Run 9b was a trial on run 9a's placed database, and its count of failing
endpoints is the one before legalization. Run 9 is the committed flow
at commit 7e0e1cd, which gives the following slack by clock.

::

  group            wns_ps       tns_ps    failing
  ch0_rclk          391.6          0.0          0
  ch1_rclk          394.1          0.0          0
  core_clk           -1.1         -1.1          1
  hclk              856.0          0.0          0
  path delay        429.5          0.0          0

The remaining endpoint lies within the specification's 50 ps before routing
(section 8). Paths through the SRAMs rest on their typical view with a 10%
derate and are estimates. Hold, the clock tree and routing are not run yet,
so these figures carry no clock skew or extracted wire.
