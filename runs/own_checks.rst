.. ====================================================================
.. own_checks.rst   project checks, each seen to fail once
.. ====================================================================

=====================================
Own checks and their deliberate faults
=====================================

1 Checks
========

The project's own checks measure what the sign-off command does not. Each
was run on the design and once on a copy broken on purpose, in a scratch
folder, to see it fail. The runs on the design use the synthesized netlist
and placed database of run 9 (commit 7e0e1cd).

==================  ====================================  ==========================================
Check               Result on run 9                       Deliberate fault and result
==================  ====================================  ==========================================
check_floorplan     PASS, 13 rules, utilization 45.65%    A bank turned the wrong way and a cell on a
                                                          macro: FAIL on both rules
pins_on_tracks      PASS after commit cc5f5ed             The placed database of run 9, before the
(check_floorplan)                                         macros were moved: FAIL, 2,507 SRAM pins
                                                          off the M4 tracks
reset-sim           PASS, 8 control outputs known in      ``cw_valid`` without its reset in a copy of
                    1,000 cycles after release            the mapper: "cw_valid unknown at 19000 ps",
                                                          FAIL
check_resets        PASS, 3 rules                         ``ch0_rst_n`` also wired to the D pin of a
                                                          flop: FAIL on ``reset_ports``
check_vt            PASS, SLVT 0.22% of 67,687 cells,     Limit tightened to 0.1% through
                    flops and clock cells LVT or RVT      ``SLVT_LIMIT_PCT``: FAIL; a reset retiming
                                                          flop swapped to SLVT: FAIL on
                                                          ``flop_clock_flavours``
lane test           BENCH PASS, 1.0055 cycles a code      One expected data bit or error flag changed
                                                          in a copy of the vectors: BENCH FAIL
==================  ====================================  ==========================================

2 Notes
=======

Icarus 13 does not accept the lane's packed arrays indexed by loop
variables, so the reset simulation reads the RTL through Yosys (``read_slang``
and ``proc`` with nothing optimized) and simulates the Verilog that Yosys
writes. An unknown condition then gives an unknown result rather than the
else branch, which is stricter than a plain RTL simulation. The same bench
also passes on the synthesized netlist with the kit's cell models, read
where they lie with their specify blocks removed in a run-time copy.

``check_vt`` counts cells of LEF class CORE, CORE_TIEHIGH and CORE_TIELOW,
and leaves out taps, fill, decaps and macros. Before the clock tree its clock
cells are only the four root multiplexers and the clock gates.
