.. ====================================================================
.. routing.rst   global and detailed routing of run 11
.. ====================================================================

=============================
Global and detailed routing
=============================

1 Global route
==============

``make route`` routed the database of run 11 globally on M2 to M7, with
the M7 corridors closed by the floorplan's obstructions. Each layer keeps
part of its tracks for the detailed router (M2 0.40, M3 0.25, M4 to M7
0.20). Pin access took 218 s and global routing 228 s, and the router
ended without overflow:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              759731        189072           24.89%             0 /  0 /  0
  M3             1293381        374595           28.96%             0 /  0 /  0
  M4             1002264         87200            8.70%             0 /  0 /  0
  M5             1094628        123970           11.33%             0 /  0 /  0
  M6              914224         45557            4.98%             0 /  0 /  0
  M7              611293         22804            3.73%             0 /  0 /  0
  Total          5675521        843198           14.86%             0 /  0 /  0

The worst slack with global-route parasitics is given in the following
table. The stage has no repair at this point, so the 52.6 ps setup miss
and the hold misses were carried into detailed routing.

==========  ===========================  ===========================
Clock       Setup SS (ps)                Hold SS / FF (ps)
==========  ===========================  ===========================
core_clk    -52.6, 74 ends, -1.0 ns      -10.3, 4 ends / -14.3, 152 ends
ch0_rclk    +306.8                       +34.4 / +12.0
ch1_rclk    +317.2                       +31.2 / +11.3
hclk        +719.8                       +34.7 / +7.8
==========  ===========================  ===========================

``scan_en`` was routed as one net of 13,163 pins. Under the functional
case analysis it is a constant, so no repair has buffered it. In shift
mode it switches, and it will break the slew and capacitance limits.

2 Antennas
==========

The kit's technology LEF has no antenna rules and no diode cell. In the
route of run 10, ``check_antennas`` after global routing had not ended
after 13 minutes, and the run was stopped. The stage now repairs and
checks antennas only where a layer has rules, and says so in its log.

3 Detailed route
================

Detailed routing of run 11 stopped in its first iteration, about 10
minutes in and at 20 GB, with 50 errors of this kind:

::

  [WARNING DRT-0419] No routing tracks pass through the center of Term g_channel\[1\].g_bank\[7\].u_bank.u_ram/rd_out[4]
  [ERROR DRT-0255] Maze Route cannot find path of net g_channel\[1\].g_bank\[7\].u_bank.rd_data[0] in worker of routeBox ( 159600 231420 ) ( 163590 235410 ).
  Failed to find a path between pin g_channel\[1\].g_bank\[7\].u_bank.u_ram/rd_out[0] and source aps:

Of the 50 unroutable connections, 42 end on an SRAM pin, on banks of
both channels and on the channel 0 FIFO. The router named no pin for 7
others, and one ends on a logic cell. The SRAM pins are M4 rectangles
24 nm tall on the macros' edge, and the M4 tracks run every 48 nm from
12 nm. The macros are placed on the row grid of 270 nm, so the pins fall
off the tracks. The distance of the pin centres from the track grid is
given in the following table.

===================================  ========  ==========  ==================
Macros                               y (um)    Off (nm)    Track in the pin
===================================  ========  ==========  ==================
Channel 0 banks 0, 1, 4, 5           84.090    42          at 6 nm from edge
Channel 0 banks 2, 3, 6, 7           39.810    18          none
Channel 1 banks 0, 1, 4, 5           146.070   30          none
Channel 1 banks 2, 3, 6, 7           190.350   6           at 6 nm from edge
Channel 0 FIFO                       55.080    24          none
Channel 1 FIFO                       189.080   0           centred
Table                                115.020   12          on the edge
===================================  ========  ==========  ==================

The fix belongs to the floorplan: the macro placement must put each
macro's pins on the M4 tracks, either by a shift of at most 24 nm after
the row snap, or by placing the macros on a 2.16 um grid, which is
common to the rows and the M4 tracks. The floorplan now moves each macro
by whole rows until its first pin is centred on a track (commit cc5f5ed),
and ``check_floorplan`` holds every SRAM pin to the tracks.

4 Scratch run with the macros on the tracks
===========================================

To test the cause, a scratch copy of the flow, outside the repository,
moved each macro after the row snap by at most 24 nm so that its first
pin lies on an M4 track, and ran the floorplan, placement, clock tree
and routing stages again (run 12). Every SRAM pin then had a track
through its centre, and the router printed no DRT-0419 warning. Global
routing again ended without overflow (14.91% of the resources used), and
detailed routing passed the point where run 11 stopped without a
DRT-0255 error:

::

  [INFO DRT-0195] Start 0th optimization iteration.
      Completing 20% with 0 violations.
      elapsed time = 00:03:13, memory = 19742.52 (MB).
      Completing 50% with 3739 violations.
      elapsed time = 00:07:18, memory = 22554.10 (MB).

The first iteration ended after 17 minutes with 23,367 violations, most
of them end-of-line keep-outs, shorts and rechecks on M2 and M3, which
the later iterations repair. The second iteration had reached 80% with
6,785 violations when the run was stopped with the session that started
it, so its violation count, the fill, the GDS and the extracted timing are
open.

5 Run 13
========

Run 13, the committed flow at commit fcf2cd2 with the SRAM pins on the
tracks and the chains stitched, routed globally without overflow (15.28% of
the resources used, M2 25.95%, M3 29.42%). With global-route parasitics
``core_clk`` misses setup by 41.5 ps at SS on 79 endpoints (1.10 ns in
all), and hold by 13.2 ps at SS and 24.7 ps at FF on 282 endpoints; the
other clocks pass. Its detailed route passed the point where run 11
stopped, with 3,621 violations at 30% of the first iteration, and was
still running when this record was written.

6 Not checked
=============

No database of the repository's flow got past detailed routing, so the
final stage (fill, DEF, netlist and GDS) ran only on a placed test DEF
of the clock tree stage, where KLayout streamed 93 cells with the three
macros empty. Extracted timing, the router's violation count and
sign-off were not run. The setup and hold misses at global routing need
a repair at that point, which the stage does not have yet.
