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
from the crossbar's design. The following table gives each finding's failing case, its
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
