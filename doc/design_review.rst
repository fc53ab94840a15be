.. ====================================================================
.. design_review.rst   review findings and what covers them
.. ====================================================================

==========================================
Kerikeri-LLR design review
==========================================

1 Findings
==========

The plan was read against the requirements by reviewers who had no part in
it. Each finding below held for the plan, and the plan was changed before the
RTL was written. R15 to R18 came from a second reading of the plan, and R19
from the crossbar's design. R20 to R29 came from a reading of the
``core_clk`` tree of release 1.1 (specification, section 8) against the
requirements, in which the farthest register, the smallest cluster, the
SRAM clock pins at FF, the scan clock and the port budgets were worked
through the budget. Where the fix of one of them was not made, its row says
so, and the README lists it as open. The following table gives each finding's failing case, its
severity, the fix and the test or run that covers it. Bench runs are named by
their plusargs (``test=NAME``), and flow reports by their make target.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A request captured at edge 1 was answered in cycle 6, against at most
       five cycles.
     - Serious
     - The mapping loads the output register at t+4, and the interface
       specification numbers the cycles.
     - Assertion in every bench run that each beat arrives five cycles after
       its request
   * - R2
     - With a cycle per word spanned, codes of 6.4 bits at k = 3 gave about
       590 words/us against 792.
     - Serious
     - A 128-bit assembly register, so only codes that complete two words
       stall.
     - ``test=workload`` (``FIGURE channel_words_per_us``), lane test of
       every k
   * - R3
     - Lane queues of 2 to 4 entries made the parser wait on one lane while
       others idled.
     - Serious
     - Fixed 512-cell segments of at most 8 entries, 8-entry lane queues, and
       dispatch to any lane with room.
     - ``test=workload``, ``test=long_segments``
   * - R4
     - A core reset alone left the FIFO pointers apart, and the core then read
       42 stale entries.
     - Serious
     - The flush handshake clears both pointers, and words are dropped until
       the next start of page.
     - ``test=reset_core``
   * - R5
     - Overlapping segments completed a buffer with four stale words and a
       good descriptor.
     - Serious
     - Segments have a fixed place, the count must be 108, and a Rice segment
       must decode exactly 512 cells.
     - ``test=errors``
   * - R6
     - A release at the bank read let a waiting header reload the LLR set
       before the last beat was mapped.
     - Moderate
     - The release takes effect as the last request leaves t+4.
     - ``test=readport``
   * - R7
     - A dropped page needed an error descriptor that no buffer could carry.
     - Moderate
     - A dropped page frees its buffer without a descriptor and is counted.
     - ``test=reset_ch0`` and ``test=reset_ch1``, with ``cw_ready`` low and a
       header waiting
   * - R8
     - Every read after the first of a buffer returned zeros.
     - Moderate
     - The readable states are ready and reading.
     - ``test=readport``
   * - R9
     - The longest code is 53 bits, not 52.
     - Moderate
     - Format corrected.
     - Lane test of the longest escape at every bit position
   * - R10
     - With a stopped PHY clock, almost-full could not rise and the flush
       could not start.
     - Moderate
     - Clocks must run for 8 cycles of reset, stated in the integration notes.
     - Reset runs, four-state reset simulation
   * - R11
     - ``core_clk`` insertion was estimated at 315 to 420 ps at SS against
       350.
     - Moderate
     - An M6 trunk with a non-default rule along the midline.
     - Clock tree report at SS, TT and FF
   * - R12
     - The sizing rule and the cell estimate disagreed.
     - Moderate
     - Estimate redone, and the first synthesis sets ``LANES``.
     - Cell count by unit in the runs record
   * - R13
     - The early bank clock shrinks from 40 ps at SS to 22 ps at FF.
     - Moderate
     - Offset stated at both corners, and the hold budget does not rely on it.
     - Hold-buffer report by domain and cause
   * - R14
     - The end of a Rice segment was undefined without a cell sum in the
       loop.
     - Moderate
     - A 10-bit code count, counted down, and the last run clipped at cell
       511.
     - Lane test of segments that end in zeros and carry padding
   * - R15
     - After a core reset alone, almost-full waited for a start of page that
       it forbade the PHY to send, so the channel hung.
     - Serious
     - Almost-full falls when the flush handshake completes, and words are
       discarded with almost-full low until the next start of page.
     - ``test=reset_core``
   * - R16
     - A channel reset freed one buffer while two pages were in the pipeline,
       so a buffer could stay filling for ever.
     - Serious
     - A flush clears the parser, lanes, crossbar and bank queues, frees every
       filling buffer of the channel and counts each dropped page.
     - ``test=reset_ch0`` and ``test=reset_ch1``, with both buffers filling
   * - R17
     - An AHB reset cleared the bridge's address and data while the core was
       taking them, so a table write wrote zero to group 0.
     - Serious
     - Bridge address, data and write flag are registers without reset,
       loaded only while request and acknowledge are both low.
     - ``test=reset_ahb``
   * - R18
     - The asynchronous assertion of a reset reached synchronous-reset flops
       in mid-cycle, so a table write could be half reset.
     - Serious
     - Two retiming flops after each reset synchronizer make assertion
       synchronous, and almost-full is a register.
     - ``make check-resets`` on the placed block, and the sign-off crossings
       check
   * - R19
     - A bank queue that takes at most one word a cycle and writes its bank
       every cycle never holds more than one word, so three of its four
       entries could never be used.
     - Minor
     - Each bank index keeps a route register and a write register, and a
       lane waits only while another lane wins.
     - ``test=workload`` figure, crossbar addressing in every run's beats
   * - R20
     - The farthest ``core_clk`` register adds up to 310 ps and the 40 ps
       reserve, but each budget line was measured at a lighter load than the
       tree has. The spine drives eight ribs on 114 um arms against a
       four-load measurement, and each rib drives 8 to 13 taps.
     - Serious
     - Each stage is read at its real load on the tree's global routing
       (arrival by level, in the run record), and section 8.2 is kept as the
       design budget. No stage was redesigned.
     - Arrival by level on global routing of run 26's tree database, and
       ``check_clocks`` at SS, TT and FF on run 28's final database
   * - R21
     - The stage figures come from placement estimates, which misjudged
       routed clock wires by 20 to 45 ps a branch, so four branches can use
       more than the 40 ps reserve.
     - Serious
     - The balance step reads global routing, and the tree is judged on the
       extracted final database. The reserve was not enlarged.
     - ``check_clocks`` at SS, TT and FF on run 28's final database,
       against the tree stage's figures
   * - R22
     - A gate's group of fewer than 8 registers with no room in a nearby
       cluster stays a cluster of 1 to 7, outside the 8 to 32 of the skew
       budget, and ``ICGx5`` was not measured at any load.
     - Moderate
     - Section 8.1 states that such groups stay on their own, and 8.2 gives
       ``ICGx5`` at 16 and 32 registers. The early arrival of small clusters
       is left to the balance step. No dummy load or smaller cell was
       added.
     - ``check_clocks`` skew at SS, TT and FF on run 28's final database
   * - R23
     - The balance step does not act on the spine's 30 ps spread, and its
       rule leaves a subtree alone when its latest register is within 15 ps
       of the tree's latest, so it does not bound the skew at 60 ps. It
       balances at SS only, with RVT cells.
     - Serious
     - Section 8.1 gives the rule as built and 8.2 no longer claims a
       60 ps bound. The spine was not split into matched arms.
     - ``check_clocks`` at SS, TT and FF on run 28's final database, and
       the count of balance buffers in the tree stage's log
   * - R24
     - A bank clock leads only the registers on its own tap. Registers on
       other taps that launch into the bank can lead its clock by up to
       58 ps at FF, and the SRAMs have a typical timing view only.
     - Serious
     - Hold at the SRAM pins is repaired at FF with the other hold paths,
       and the SRAM figures are given as estimates on the typical view with
       its derate.
     - Hold at FF in both modes in sign-off, and ``check_hold_buffers`` by
       domain and cause, run 28
   * - R25
     - In shift mode the shorter trees are brought only to the ``core_clk``
       tree's mean arrival, so a hop between trees sees up to half of each
       tree's skew, and section 8 does not name the lockup latches.
     - Serious
     - Lockup latches sit at every hop between trees (section 9), and the
       delay chains are set from the tree stage's mean arrivals in shift.
     - ``check_scan``, ``scan-shift`` and hold in ``shift`` at SS, TT and
       FF in sign-off, run 28
   * - R26
     - West inputs can change 60 ps after the channel clock's edge at the
       pins, and the channel tree's port and multiplexer take 60 ps at SS,
       so hold at the West capture flops needs delay at every corner.
     - Serious
     - The hold budget of section 5 gives the West inputs their own line,
       and hold repair places the delay at the capture flops.
     - Hold at SS, TT and FF in sign-off, ``port-latency`` and
       ``check_hold_buffers`` by domain, run 28
   * - R27
     - An East output must leave its register within 470 ps of the
       ``core_clk`` edge, and the tree may take 350 ps of it, which leaves
       120 ps for the register, the route to the pin and OCV. No insertion
       is set for the East port registers.
     - Moderate
     - The port registers are held within 50 ps of the tree's mean arrival,
       and the timing model gives their latency to the top. No separate
       insertion limit was set.
     - ``port-latency`` and setup at SS in sign-off, run 28
   * - R28
     - The ribs are matched in length but not in load, since most taps lie
       on each rib's west arm, and the level table gave four or more
       branches a rib and 65 um of reach.
     - Moderate
     - The level table gives 8 to 13 taps a rib and 76 um of reach, and
       section 8.1 says that the loads are not matched. Separate buffers for
       the west and east arms were not built.
     - Per-tap counts in the tree stage's ``clock_plan.rpt``, and
       ``check_clocks`` on run 28's final database
   * - R29
     - At clusters of 24, the 128 gates become 572 copies, each clocked one
       gate delay ahead of its registers, which takes that time from the
       enable path at SS.
     - Minor
     - The enables are timed by the clock-gating checks in both modes and
       repaired with the other setup paths.
     - Setup at SS in both modes in sign-off, run 28

2 Revision 2
============

Revision 2 (interface specification, section 2.1) changes the
architecture of the read port, so the change was read by a reviewer who
had no part in it, with the requirements, the interface specification,
the specification and the RTL difference. Each case below was worked
through in simulations of the patched RTL. No finding was serious. V1
and V3 hold for release 1.2 as well. The rows R30 to R32 give the
decisions that the change itself rests on. The following table gives
each finding, its severity, the fix and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - A readable request with ``llr_req_last`` in cycle c, then a request
       for the same buffer in c+5: the RTL refuses it (zero beat,
       ``STATUS[4]``), while the interface said only that the buffer is
       blocked for four cycles and free from c+6.
     - Minor
     - The interface says that a request is judged against its buffer's
       state in the cycle after it is made, and lists the case among the
       requests that meet. The RTL is unchanged.
     - Directed case of ``test=basic`` in the patched bench, in-range and
       beyond the codeword, exact ``STATUS``
   * - V2
     - The row for a request beyond 287 with ``llr_req_last`` read "as
       above" after the row of an unreadable buffer, so it claimed the read
       error bit for a readable one.
     - Minor
     - The row gives its outcome in full.
     - ``test=basic`` (exact ``STATUS`` after such a request on a ready
       buffer)
   * - V3
     - Revision 1's answer to a block beyond 287 was given as an aliased
       beat only; it also moves a ready buffer to reading and releases it
       with ``llr_req_last``.
     - Minor
     - The interface gives both effects for revision 1.
     - ``make eco1-bench-release-rtl``: the patched bench on release 1.2's
       RTL fails on ``BUFFER_STATE`` after such requests
   * - V4
     - The specification said that the address registers keep the address
       pins of idle banks still; in revision 2 a request beyond the
       codeword moves them without a read.
     - Note
     - The specification says so; no read is affected.
     - Reviewer's simulation of an in-range read in c and a request beyond
       the codeword in c+1 for the same buffer
   * - V5
     - A read-port class added to the reference model was used by no
       generator or test.
     - Note
     - Removed; the model's change is the zero beat of a block beyond 287.
     - ``model/`` in the patch
   * - R30
     - The range term at the capture edge would load the ``llr_req_block``
       pins, whose capture flops hold the worst ``core_clk`` input hold at
       FF (+6.6 ps), and cost a register.
     - Decision
     - The range is decided at t+1 from the capture register: the read
       enables met setup there by 258.3 ps at SS on release 1.2's final
       database.
     - Trial ``flow/trials/readable_slack.tcl``; setup at SS in the ECO's
       sign-off
   * - R31
     - Gating the 128 bank address registers with the range term would
       change their cones and enlarge the ECO.
     - Decision
     - The address registers load on the buffer's readability alone; only
       the 16 read enables and the pipeline's flags take the range term.
     - Equivalence of the ECO's database with the patched netlist; bench
       runs with requests beyond 287 in mid-traffic
   * - R32
     - A bank read enable left on for a request beyond the codeword shows
       at no port of the block, since the beat is zeroed by the pipeline's
       readable flag, so the top-level bench cannot see it.
     - Note
     - None in the design. A hand mutant that drops the range term from the
       read enables alone survives the top-level bench, so the mapper has a
       bench of its own that sees the read enables, and the equivalence
       check holds the netlist to the RTL there.
     - ``make eco1-mapper-test``, which fails on that mutant and on
       release 1.2's mapper (record of the ECO, section on tests)

3 Revision 2, page end and AHB reset
====================================

Revision 2 also completes a buffer only once the end of its page is
known, and releases the AHB slave's reset with ``hresetn`` (specification,
sections 3.6 and 4.3). Because the reset structure of the ``hclk`` domain
changed, the repair was read by a reviewer who had no part in it, with
the requirements, the documents and the RTL difference. The reviewer ran
the patched bench and a simulation of a late pin, and worked the other
cases by hand. Nothing was found in the page-end repair. The following
table gives each finding, its severity, the fix and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V6
     - The interface said only that ``hresetn`` rises after an ``hclk``
       edge. A pin that rises 2.3 ns after the edge, with 0.9 ns in the
       block (both within what the documents and constraints allowed),
       reaches the slave after edge 1: an ``IRQ_ENABLE`` write on edge 1
       is answered OKAY and lost, and a table read returns stale data.
     - Fault
     - The interface and the integration notes give the pin the 1,250 ps
       of the other AHB inputs. With the constraints' 1 ns bound on its
       paths in the block, the release is timed within the cycle. The RTL
       and the constraints' values are unchanged.
     - Reviewer's simulation with the pin at +0.2 ns (passes) and at +2.3
       ns (fails, outside the stated budget); the 1 ns bound in sign-off's
       ``slack`` check
   * - V7
     - A fall of ``hresetn`` in the first three cycles after a release,
       while ``hrst_n`` is still low, acts on the slave's registers
       between edges, so ``req`` and ``host_state`` can take different
       values.
     - Minor
     - The interface and the integration notes ask for the pin to stay
       high for at least 4 cycles after a release, and the specification
       says why. The RTL is unchanged.
     - Worked by hand; not simulated
   * - V8
     - A pulse of ``hresetn`` shorter than about 3 cycles no longer resets
       the ``hclk`` side.
     - Note
     - The interface states the minimum of 8 low cycles for ``hresetn``
       itself, as section 6 of the interface specification already did
       for every reset.
     - Worked by hand; not simulated
   * - V9
     - ``hresetn`` is an asynchronous input by the constraints and now
       reaches about 50 flop inputs through an OR gate, so the crossing
       check would flag it.
     - Note
     - The ECO's sign-off configuration lists that crossing, from
       ``hresetn`` to the slave's registers, with its reason.
     - Sign-off ``crossings`` on the ECO's database
