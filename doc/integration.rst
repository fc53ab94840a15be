.. ====================================================================
.. integration.rst   Kerikeri-LLR notes for the controller top
.. ====================================================================

==========================================
Kerikeri-LLR integration notes
==========================================

1 Placement in the controller
=============================

The controller carries eight copies of ``kerikeri_llr``, one per channel
pair. Each copy is delivered as a hard block with its GDS, an abstract, a
timing model for each corner and its constraints for the ``func`` and
``shift`` modes. The channel ports lie on the west edge, the decoder ports at
the center of the east edge, the AHB port on the north edge and the test ports
on the south edge.

The copies may be placed in R0, MX, MY or R180. Rotations by 90 degrees
are not allowed, since they would turn the gates' poly. The M7 corridors
lie at the same x in every allowed orientation, since they are spaced
evenly across the width, and the M8 and M9 strap pairs are centred on the
core, so a mirrored copy keeps its straps on the same tracks with the
order of VDD and VSS within each pair swapped. R0 and MX keep the channel
ports on the west edge, towards the PHYs; MY and R180 put them on the
east edge. The timing model does not depend on the orientation.

2 Clocks and resets
===================

The block has four functional clocks and a tester clock. ``core_clk`` comes
from the controller PLL at 1.0 GHz, each ``chN_rclk`` from its PHY at 800 MHz
with its data, and ``hclk`` from the fabric at 400 MHz. ``scan_clk`` reaches
all four trees through a multiplexer at each root when ``test_mode`` is high.

Every reset input is asynchronous and active low. The block's flops have
synchronous resets behind a reset synchronizer in each domain, so the PHYs and
the controller must run their clocks for at least 8 cycles while a reset of
their domain is asserted. Revision 2 also needs ``hresetn`` to rise within
1,250 ps after an ``hclk`` rising edge, as the other AHB inputs do, and to
stay high for at least 4 cycles, since its AHB slave leaves reset on the
first edge at which the pin is high. The interface constraints bound the
pin's paths in the block by 1 ns, which leaves the rest of the cycle.

2.1 Clock latency at the ports
------------------------------

The following table gives the clock latency to the port registers of each
port group, the registers that capture from its inputs or launch to its
outputs, as the late arrival of the rising edge from the clock pin, with
the SDC's 5% late derate on the clock path and extracted parasitics. It
comes from ``make port-latency`` on the final database of run 28 (commit
882c6e5), release 1.2, with the ``core_clk`` tree of specification
section 8. The controller balances its clocks to
the mean, and the spread within each group is part of the block's port
budget. The timing models state the same insertion as clock tree paths.

=========  ===============  =========  ======================  ======================  ======================
Clock      Ports            Registers  SS min / mean / max ps  TT min / mean / max ps  FF min / mean / max ps
=========  ===============  =========  ======================  ======================  ======================
ch0_rclk   ``ch0_*``        38         213.6 / 224.1 / 229.0   153.3 / 159.7 / 164.2   119.7 / 124.2 / 128.3
ch1_rclk   ``ch1_*``        38         221.4 / 224.7 / 229.2   157.3 / 160.4 / 165.0   122.3 / 125.2 / 129.5
core_clk   ``llr_*, cw_*``  304        242.4 / 277.5 / 300.4   185.0 / 211.5 / 228.2   150.8 / 175.1 / 188.2
hclk       ``h*, irq``      89         135.6 / 209.7 / 226.4    95.2 / 147.7 / 159.7    73.4 / 114.3 / 124.0
=========  ===============  =========  ======================  ======================  ======================

The channel inputs are budgeted with a 60 ps minimum delay from the PHY's
clock edge at the pin. Against the channel trees' insertion above, that
minimum leaves the hold slack in the following table on the worst channel
input path, from the same run; it is the margin that the PHY's own hold
variation and the controller's skew between a channel's clock and data
wires may take. The other groups are given for comparison, against their
own minimum input delays.

=========  ===============  ========  ========  ========
Clock      Inputs           SS (ps)   TT (ps)   FF (ps)
=========  ===============  ========  ========  ========
ch0_rclk   ``ch0_*``        18.0      18.7      19.9
ch1_rclk   ``ch1_*``        20.7      20.0      20.4
core_clk   ``llr_*, cw_*``  58.2      29.3      6.6
hclk       ``h*``           64.5      38.0      24.9
=========  ===============  ========  ========  ========

2.2 Test controls and scan
--------------------------

``test_mode`` is static: 0 in function and 1 in test. At 1 it selects
``scan_clk`` at the clock multiplexer of every tree and holds the reset of
every domain inactive (specification, section 4.2), so no reset can be
driven from the scan chains and the reset terms are not tested by scan.
The controller ties it low in function. ``scan_en`` selects the scan input
of every scan flop and forces every clock gate on; it is 0 in function and
in capture. Both are held by case analysis in the constraints of the
``func`` mode.

``scan_clk`` reaches the four trees through their multiplexers. The
channel and AHB trees are shorter than the core tree, so a chain of
buffers on the scan side of their multiplexers brings each of them to the
core tree's mean arrival in shift (5, 4 and 6 buffers for ``ch0_rclk``,
``ch1_rclk`` and ``hclk`` in run 17). The functional clocks do not pass
these chains. The ``scan_clk`` port itself drives one buffer
(BUFx12f), placed by the wire ECO stage at the median of the port and
the four multiplexers, and that buffer drives the core tree's multiplexer
and the three chains.

The 16 chains run from ``scan_in[k]`` to ``scan_out[k]``, k from 0 to 15,
with 806 or 807 flops each (12,902 in all), and a lockup latch at each of
the 3 hops between trees. The eight asynchronous stages of the four reset
synchronizers are off the chains. The stitch orders the flops by place,
and once the tree is built the tree stage orders each chain again by leaf
cluster, keeping each chain's flops, ends and lockup latches
(specification, Scan). The final order is the tree stage's
``scan_chains.txt``, beside the tree-stage database, and ``make
scan-shift`` flushes a pattern through every chain of the final netlist
while the functional inputs change at random.

Capture (``test_mode`` 1, ``scan_en`` 0, ``scan_clk`` on the trees) is not
one of the block's modes, and no timing is signed off for it. The test
program captures one tree at a time, or masks the flops that capture from
another tree, at a ``scan_clk`` period that the functional paths meet
(specification, Modes).

3 Routing resources
===================

One third of M7's tracks over the block belong to the controller top, as three
corridors of full height, each one ninth of the block's width, at even
spacing. The block's own wires and vias stay out of them, and the abstract
leaves them open. M8 and M9 carry only the block's power grid.

The corridors of the 177.12 um wide block are given in the following table,
from the block's west edge. The abstract states them again as the gaps in its
M7 obstruction, and ``make views`` prints them.

========  ===========  ===========
Corridor  From (um)    To (um)
========  ===========  ===========
West      29.520       49.200
Middle    78.720       98.400
East      127.920      147.600
========  ===========  ===========

The abstract closes M1 to M7 over the whole block, except for the corridors
on M7 and a window around each signal pin, one spacing wide at its sides and
behind it, through which the pin is reached along its track.

4 Power
=======

The supply pins are the M9 straps of VDD and VSS. Static IR drop inside the
block is held to 2% of the supply per rail with the controller's feed points
on those straps, one for each rail every 50 um (20 points a rail). The
controller must feed the block at that spacing or closer. The 2% is the
block's own share, so the controller's drop to the feed points adds to it
and must be budgeted at the top.

The power and drop of run 28 (commit 882c6e5, release 1.2), from the
sign-off run at TT on the functional workload, are given in the following
table, with run 27's (release 1.1) and run 25's (release 1.0) beside
them. The figures rest on the SRAMs' typical-only Liberty views and are
estimates. The clock figure is the power of the cells on the clock
networks (1,389 in runs 27 and 28, 2,315 in run 25), and every drop is at
the channel 1 FIFO. Release 1.2 removed 2,919 hold buffers (298 um2),
most of them on scan hops; power fell by 0.03 mW and leakage by less
than 0.001 mW.

=====================================  ===================  ===================  ===================
Figure                                 Run 28               Run 27               Run 25
=====================================  ===================  ===================  ===================
Power in ``func``                      77.76 mW             77.79 mW             79.66 mW
Of which macros                        58.18 mW             58.2 mW              58.2 mW
Of which clock                         4.90 mW              4.9 mW               6.8 mW
Leakage                                2.544 mW             2.545 mW             2.6 mW
Static drop, VDD                       1.03% (7.2 mV)       1.03% (7.2 mV)       1.04% (7.3 mV)
Static drop, VSS                       1.08% (7.6 mV)       1.08% (7.6 mV)       1.09% (7.6 mV)
=====================================  ===================  ===================  ===================

Power in ``shift`` was not measured.

5 Pins
======

The signal pins are listed in the following table by edge, with their layer
and the centre of the first and last pin of each row. Positions run from the
south end of the west and east edges and from the west end of the north and
south edges. A bus row runs from its first named bit at the first position
to its last named bit at the second. The table is generated from the block's
database by ``make pin-table``.

.. include:: pin_table.rst

6 Views
=======

``make views`` writes the views of the final database into ``views/`` under
the build folder, as listed in the following table. The abstract, the
timing models and the constraints can be read by the controller as they
are. The GDS, netlists, parasitics and database are kept out of the
repository.

==================================  ==============================================
File                                Content
==================================  ==============================================
``kerikeri_llr.gds``                Layout, as the final stage streamed it
``kerikeri_llr.def``                Final DEF, with fill
``kerikeri_llr.odb``                Final database
``kerikeri_llr.lef``                Abstract: size, pins, supply straps on M8 and
                                    M9, obstructions on M1 to M7
``kerikeri_llr.v``                  Netlist without fillers and taps
``kerikeri_llr_physical.v``         Netlist with fillers, taps and supply pins
``kerikeri_llr.spef``               Extracted parasitics, for every corner
``kerikeri_llr_CORNER_MODE.lib``    Timing model, at SS, TT and FF in ``func``
                                    and at SS and FF in ``shift``
``kerikeri_llr_func.sdc``           Constraints of ``func`` at the ports
``kerikeri_llr_shift.sdc``          Constraints of ``shift`` at the ports
==================================  ==============================================

The kit has one set of extraction rules, so one SPEF serves every corner.
Each timing model is written by ``write_timing_model`` in an OpenROAD session
of its own corner, on that SPEF, from the mode's constraints without their
driving cells. The models hold no derate, since the writer sets the
derates aside. The controller applies its own OCV to the block as to any
cell, and the 10% on the SRAMs' typical-only views is not in the models.

A model gives the setup and hold of each input against its clock pin,
the clock-to-output of each output and the clock insertion to the block's
registers, as clock tree paths. The writer keeps only the latest change of
each output, so hold on paths from the block's outputs reads better at the
controller than in the block. The run record *Timing models against the
flat block* describes that gap; on the views of run 28 (release 1.2,
commit 882c6e5), ``check_timing_model`` gives it as up to 22.5 ps at SS,
16.1 ps at TT and 12.3 ps at FF in ``func`` and 32.3 ps at SS in
``shift`` (run 27: 22.7, 16.1, 12.2 and 31.9 ps), and the
controller should keep it as hold margin on those paths. An output's model
also leaves out the resistance of its pin wire into the controller's load,
so its clock-to-output can read early by up to that wire's delay (14.5 ps
at most in run 28, on the east port at FF, against a pin wire of 31.1 ps;
15.1 ps in run 27).

The constraints at the ports give the clocks, case analysis, loads and the
port delays of the interface specification, with no derate and no driver.
The east and north delays count there from the clock edge at the pin,
while the specification counts them from the mean arrival at the block's
registers, which is later by the clock insertion of the model.

6.1 Revision 2
--------------

Revision 2 is an ECO on release 1.2's database (specification, section
11) that keeps its outline, pins, pin order, ports, placement and clock
tree. ``make signoff`` writes its views into ``eco1/views/`` under the
build folder, by the same target. The controller top must take again the
GDS, the DEF and database, both netlists, the SPEF and the five timing
models, and must time the block again flat or on the new models. The
abstract of revision 2 equals release 1.2's line for line (``make
abstract-compare``), and the constraints at the ports are the same files,
so the top's floorplan, pin routing and constraints stand. Software tells
the revisions apart by ``ID[15:8]`` (interface specification, section 4).

7 Hold buffers
==============

Hold buffers by clock domain and cause, from ``check_hold_buffers`` on the
final database of run 28 (commit 882c6e5, release 1.2), are given in the
following table, with run 27's (release 1.1, commit 59a5d17) beside them.
A buffer belongs to the domain of the endpoints that it reaches, and a
buffer whose endpoints lie in two domains is a shift crossing of both.
Scan hops are the paths between neighbours on a chain. Shares are of the
standard-cell area, 10,863.1 um2 in run 28 and 11,159.9 um2 in run 27,
without taps, fill and SRAMs. The limit is 10%. Release 1.0 (run 25) had
6,855 buffers, 698.89 um2 and 6.03%.

=====================  ==============  ======  ======  =====  ======  ======
Domain                 Cause           Run 28  um2     Share  Run 27  um2
=====================  ==============  ======  ======  =====  ======  ======
ch0_rclk               SRAM input      65      6.63    0.06%  62      6.33
ch0_rclk               register data   114     11.63   0.11%  122     12.45
ch0_rclk               scan hop        90      9.19    0.08%  97      9.90
ch1_rclk               SRAM input      66      6.74    0.06%  65      6.63
ch1_rclk               register data   117     11.94   0.11%  133     13.57
ch1_rclk               scan hop        81      8.27    0.08%  95      9.70
core_clk               SRAM input      558     56.66   0.52%  473     47.92
core_clk               register data   434     44.29   0.41%  499     50.93
core_clk               scan hop        580     59.19   0.54%  3,430   350.07
hclk                   register data   45      4.59    0.04%  76      7.76
hclk                   scan hop        4       0.41    0.00%  18      1.84
ch1_rclk and core_clk  shift crossing  0       0       0%     2       0.20
core_clk and hclk      shift crossing  0       0       0%     1       0.10
All                                    2,154   219.55  2.02%  5,073   517.40
=====================  ==============  ======  ======  =====  ======  ======

Release 1.2 cut hold in ``shift`` from registers to the D pins of scan
flops, which take SI whatever D does (specification, Modes), and orders
the chains by leaf cluster after the tree (specification, Scan). The
shift crossings' buffers went with the first change, and most of the
scan hops' with the second: hops between two leaves, where the skew and
derate below the common point outweigh the clock-to-output margin, fell
from 5,807 to 1,322.

