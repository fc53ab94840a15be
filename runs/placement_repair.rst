.. ====================================================================
.. placement_repair.rst   repair runtime and placed timing at SS
.. ====================================================================

==================================
Repair runtime and placed timing
==================================

1 Cause
=======

The first placement of the full netlist (``LANES`` = 4) spent 419 s of its
470 s in ``repair_design``. The stage read the kit's Liberty without a
dont-use list, so the repair searched every cell, the small ``x1p`` and
``xp`` cells and the scan flops included. The same run also missed the
1,000 ps bound on one crossing, from the core reset synchronizer into the
hclk copy of the core reset state:

::

  u_regs.u_core_up_sync.stage1$_DFF_P_/D  963.63  1028.62  -64.99 (VIOLATED)

The core reset fans out to about 2,000 flops, and the repair had strung 20
buffers along it, with the synchronizer at the far end.

2 Fix
=====

The placement stage now applies the flow's dont-use list before repair, as
synthesis does. Gain-based buffering before placement
(``repair_design -pre_placement``) was tried as well and was not kept. It
improved the worst slack by about 110 ps but inserted 12,669 buffers, one
for every five cells, before any wire was known.

The runs used the same netlist and floorplan. The first two started from the
same global placement, and the third placed the netlist again after its
buffering. The figures at SS, with ideal clocks, 5% OCV and 3% setup uncertainty, are
given in the following table.

==========================  ============  =============  ==========  =========  ==========
Repair                      Repair time   core_clk WNS   TNS         Buffers    Crossing
==========================  ============  =============  ==========  =========  ==========
No dont-use list            419 s         -519.1 ps      -283.0 ns   2,619      -65.0 ps
Dont-use list               33 s          -533.5 ps      -145.0 ns   4,060      +234.4 ps
Pre-placement buffering     19 s + 43 s   -424.0 ps      -116.2 ns   12,752     +320.5 ps
==========================  ============  =============  ==========  =========  ==========

3 Placed timing at SS
=====================

The committed flow on the current netlist (``LANES`` = 3, 57,717 cells)
gives the slack of each path group in the following table. Paths through
the SRAMs rest on their typical view with a 10% derate, so those figures
are estimates.

==============  ==========  ===========  ===========
Path group      WNS (ps)    TNS (ns)     Failing
==============  ==========  ===========  ===========
core_clk        -528.9      -111.1       433
ch0_rclk        +353.9      0            0
ch1_rclk        +331.5      0            0
hclk            +863.1      0            0
Crossings       +396.6      0            0
==============  ==========  ===========  ===========

Every failing endpoint is in a decode lane. The worst path is the lane's
one-cycle loop, 25 cells from the bit pointer to the last-cell register:

::

  Startpoint: g_channel[0].g_lane[2].u_lane.bit_pointer[0]$_SDFFE_PP0P_
  Endpoint:   g_channel[0].g_lane[2].u_lane.head_last_cell[5]$_DFF_P_
  1471.6  data arrival time
   942.6  data required time
  -528.9  slack (VIOLATED)

The specification (section 7) asks for the worst slack at SS to be within
50 ps of zero after placement. That is missed by about 480 ps, in the lane
loop alone, and the loop needs a change in the RTL. The four-lane netlist
of run 6 showed the same loop at -555.1 ps.

On that four-lane netlist a placement density of 0.55 instead of 0.60 gave
-553.2 ps and -131.6 ns with 573 failing endpoints, which decides nothing
before routing, so 0.60 stays.

4 Not checked
=============

Hold, congestion and routing were not analysed, since the stage ends before
the clock tree and global routing. ``repair_timing`` is not part of the
stage.
