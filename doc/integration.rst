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

2 Clocks and resets
===================

The block has four functional clocks and a tester clock. ``core_clk`` comes
from the controller PLL at 1.0 GHz, each ``chN_rclk`` from its PHY at 800 MHz
with its data, and ``hclk`` from the fabric at 400 MHz. ``scan_clk`` reaches
all four trees through a multiplexer at each root when ``test_mode`` is high.

Every reset input is asynchronous and active low. The block's flops have
synchronous resets behind a reset synchronizer in each domain, so the PHYs and
the controller must run their clocks for at least 8 cycles while a reset of
their domain is asserted.

3 Routing resources
===================

One third of M7's tracks over the block belong to the controller top, as three
corridors of full height, each one ninth of the block's width, at even
spacing. The block's own wires and vias stay out of them, and the abstract
leaves them open. The coordinates are given with each abstract. M8 and M9
carry only the block's power grid.

4 Power
=======

The supply pins are the M9 straps of VDD and VSS. Static IR drop inside the
block is held to 2% of the supply per rail with the controller's feed points
on those straps, one for each rail every 50 um. The controller must feed the
block at that spacing or closer.
