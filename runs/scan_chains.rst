.. ====================================================================
.. scan_chains.rst   scan stitch of run 9 and its checks
.. ====================================================================

=======================
Scan chains of run 9
=======================

1 Stitch
========

``make stitch`` stitched the placed database of run 9 (commit be02935
scripts, placed netlist of commit 7e0e1cd). The 12,902 scan flops were
taken domain by domain in the order ``ch0_rclk``, ``core_clk``, ``hclk``,
``ch1_rclk``, in a serpentine over bands of 12 rows (3.24 um), and cut into
16 chains. The band height was chosen from five trials by the estimated scan
wire, as given in the following table.

===============  ===================
Band height      Scan wire (mm)
===============  ===================
1.08 um          38.2
2.16 um          30.7
3.24 um          30.5
4.32 um          32.5
6.48 um          37.5
===============  ===================

The resulting chains are listed in the following table, from the stage's
log. The 8 flops left out are the first two stages of the four reset
synchronizers, and 808 scan-input tie cells were removed.

::

  chain    flops  lockups    wire_um  domains
  0          806        1     1610.9  ch0_rclk > core_clk
  1          807        0     1418.3  core_clk
  ...
  14         807        0     1887.1  core_clk
  15         806        2     2477.2  core_clk > hclk > ch1_rclk
  scan: 30545 um of scan wire in all

The lengths differ by 0.12%, against 5%. The wires from the ``scan_in``
ports to the first flops run up to about 250 um and are not buffered yet,
which the repair after the clock tree has to do.

2 Checks
========

``make check_scan`` passed its 9 rules on this database. On a copy with two
flops swapped between chains 0 and 1 by odb it failed ``lockups`` (7 hops
between trees, 3 latches), and on a copy with one scan input moved it failed
``chains``, ``chain_lengths``, ``coverage`` and ``chain_list``.

``make scan-shift`` flushed a pattern through every chain of the stitched
netlist in Verilator with the kit's cell models read where they lie:

::

  SCAN SHIFT PASS: 16 chains, 1614 cycles at 100 MHz

The same bench failed on chain 5 alone (643 of 808 bits wrong) for the
netlist with the moved scan input. The kit's zero-delay flop models let a
flop behind a clock gate take its predecessor's new bit, so the bench wraps
each scan flop's output in a 50 ps delay; the cell models are unchanged.

3 Shift-mode constraints
========================

With ``scan_en`` held by case analysis at the port, OpenSTA left 17,932
endpoints of the shift mode untimed, among them 10,711 scan inputs, the
three lockup paths and 14 of the 16 outputs, because it passes no clock edge
through a clock gate whose SE is held at 1. ``shift.sdc`` now holds the scan
flops' SE pins instead, and only the 260 clock gates' SE pins remain without
a check. The early sign-off on the stitched database then times 55,843
endpoints in both modes, against 29,757 on the unstitched one, and passes.

Not run yet: the scan shift simulation and ``check_scan`` on a database
after the clock tree and routing, and shift-mode hold after the tree.
