.. ====================================================================
.. floorplan_check.rst   floorplan figures and the project's own check
.. ====================================================================

=============================
Floorplan and floorplan check
=============================

1 Outline
=========

The floorplan stage sizes the core from the scan netlist (``LANES`` = 3),
whose cells take 8,656 um2 and whose 19 macros take 12,055 um2. The figures are given in the
following table.

==========================  ==========================================
Item                        Value
==========================  ==========================================
Die                         177.120 x 265.680 um (east and west edges
                            1.5 times the others)
Core                        172.800 x 261.360 um, 2.16 um inside the die
Core area                   45,163 um2
Utilization at sizing       45.86% (target 46%, die width in 1.08 um
                            steps)
Utilization after repair    47.6%, with 6,934 taps and 3,310 repair
                            buffers
Midline                     y = 132.840 um, a row boundary
==========================  ==========================================

2 Macros
========

The macros are placed by the script from the data flow, as the
specification (section 6) describes. Their lower left corners are given in
the following table, in um. Channel 1 is channel 0 mirrored about the
midline (MY becomes R180, R0 becomes MX).

=================================  ======  ========  ========
Instance                           Orient  x         y
=================================  ======  ========  ========
g_channel[0].g_bank[0] (index 0)   MY      85.914    80.850
g_channel[0].g_bank[4] (index 0)   R0      112.590   80.850
g_channel[0].g_bank[1] (index 1)   MY      131.490   80.850
g_channel[0].g_bank[5] (index 1)   R0      158.166   80.850
g_channel[0].g_bank[2] (index 2)   MY      85.914    36.570
g_channel[0].g_bank[6] (index 2)   R0      112.590   36.570
g_channel[0].g_bank[3] (index 3)   MY      131.490   36.570
g_channel[0].g_bank[7] (index 3)   R0      158.166   36.570
g_channel[1].g_bank[0 to 7]        mirror  same x    142.830 and 187.110
g_channel[0].u_ingress.u_fifo      R0      10.800    53.460
g_channel[1].u_ingress.u_fifo      MX      10.800    184.220
u_table                            MY      73.224    111.780
=================================  ======  ========  ========

Each pair holds one bank index of both buffers, with buffer 0 to the west
and both pin edges facing a 9.96 um channel. The pairs are 2.18 um apart
and the rows 2.28 um, so their 2.16 um halos overlap and no row runs between
them. The bank rows border a
20 um band for the mapper at the midline, and the far row's centres lie
75.3 um from it. The four channels between the banks carry soft blockages
at 40% density from the band to the outer row's far edge. The FIFOs stand
8.64 um inside the core's west edge with their pins facing the PHY pins,
and the table closes the west end of the band, 4.33 um from the banks.

3 Pins and grid
===============

The pins are placed by port name. Channel 0's 38 ports lie on the west edge
between y = 58.6 and 76.3 um, around its FIFO, and channel 1's mirror them.
The 306 east ports span y = 103.5 to 162.1 um with ``core_clk`` at the
midline. The 96 AHB ports lie on the north edge and the 35 test ports on the
south edge, both around the centre. Pins are on M4 at the side edges and M5
at the top and bottom.

The corridors lie at x = 29.520 to 49.200, 78.720 to 98.400 and 127.920
to 147.600 um, each 19.680 um wide with 29.520 um gaps. M7 carries three
strap pairs in each gap and nothing in a corridor, and M7, V6 and V7 are
obstructed over each corridor's full height.

4 Floorplan check
=================

``make check_floorplan`` holds the placed database and the flow's settings
to the floorplan targets. On the committed flow it passes:

::

  PASS  outline_aspect         die 177.120 x 265.680 um, east and west edges 1.5000 times the others
  PASS  sized_utilization      45.86% of a 45163 um2 core from the scan netlist's cells and macros, target 46%
  PASS  macro_keepouts         no cell within 2.16 um of a macro; 0 found
  PASS  bank_pairs             each index's two banks face each other across 10.0 um; misses:
  PASS  m7_corridors           3 corridors of 19.680 um, gaps 29.520 29.520 29.520 29.520 um, V6 and V7 blocked 3 and 3, intrusions 0
  check_floorplan: PASS

It was run once on a scratch copy of the four-lane placed database (run 6)
in which bank 5 of channel 0 was turned to MY, so that its pins face away from its pair, and
one buffer was moved onto bank 0. It failed with exit status 1:

::

  FAIL  macro_keepouts         no cell within 2.16 um of a macro; 1 found {_064446_ near g_channel[0].g_bank[0].u_bank.u_ram}
  FAIL  bank_pairs             each index's two banks face each other across 10.0 um; misses: {channel 0 index 1}
  check_floorplan: FAIL, 2 checks missed

Scan chain targets are not checked yet, since the chains are not stitched.
