.. ====================================================================
.. interface.rst   Kerikeri-LLR ports, registers and ordering
.. ====================================================================

==========================================
Kerikeri-LLR interface
==========================================

Two revisions of the block exist. Revision 2 answers a read of a block
beyond the codeword (288 to 511) as an error and reports it in a status
bit of its own, where revision 1 reads an aliased address. Revision 2 also
keeps the truncated and overlong flags of a page whose last entries are
padding, and performs an AHB access made right after ``hresetn`` rises,
which revision 1 can lose. Firmware tells them apart by the version field
of ``ID``. Everything else is the same in both, and this document gives
the differences where they arise.

1 Ports
=======

All ports are listed in the following tables, grouped by the side of the
block where they lie. Directions are seen from the block.

1.1 West, channel PHYs
----------------------

Channel 0 uses the south half of the west edge and channel 1 the north half.
The ports of channel N are listed in the following table.

==================  =====  ===  ==========================================
Port                Width  Dir  Function
==================  =====  ===  ==========================================
chN_rclk            1      in   Word clock forwarded by the PHY, 800 MHz
chN_rst_n           1      in   Channel reset, active low, asynchronous
chN_valid           1      in   A word is on ``chN_data`` in this cycle
chN_sop             1      in   First word of a page
chN_eop             1      in   Last word of a page
chN_data            32     in   Word
chN_almost_full     1      out  The PHY must stop within 8 more words
                                after first sampling it high (see 3)
==================  =====  ===  ==========================================

Inputs change no earlier than 60 ps and settle by 560 ps after the rising
edge of ``chN_rclk`` at the pins. ``chN_almost_full`` has a 560 ps output
delay against the same edge. Both budgets are pin timing, so the insertion
of the channel's clock tree is charged against them.

1.2 East, LDPC decoder
----------------------

The decoder's read port and the codeword descriptor port are listed in the
following table. All are timed on ``core_clk`` with 450 ps input and 500 ps
output delay, minimum 0 ps, from the mean clock arrival.

==================  =====  ===  ==========================================
Port                Width  Dir  Function
==================  =====  ===  ==========================================
core_clk            1      in   Core clock, 1.0 GHz
core_rst_n          1      in   Core reset, active low, asynchronous
llr_req_valid       1      in   Read request in this cycle
llr_req_chan        1      in   Channel
llr_req_buf         1      in   Buffer of the channel
llr_req_block       9      in   Block of 64 cells, 0 to 287 (see 2.1)
llr_req_last        1      in   Release the buffer after this request
llr_rsp_valid       1      out  Beat of the request made 5 cycles before
llr_rsp_data        256    out  LLR of cell c in bits 4c+3 to 4c
cw_valid            1      out  Descriptor available
cw_ready            1      in   Descriptor taken when both are high
cw_desc             32     out  Descriptor, see 2.2
==================  =====  ===  ==========================================

1.3 North, AHB-Lite
-------------------

The AHB-Lite slave's ports are listed in the following table. Inputs have
1,250 ps and outputs 1,100 ps of delay on ``hclk``, minimum 0 ps.

==================  =====  ===  ==========================================
Port                Width  Dir  Function
==================  =====  ===  ==========================================
hclk                1      in   Fabric clock, 400 MHz
hresetn             1      in   AHB reset, active low, see 4.1
hsel                1      in
haddr               12     in   Bits 1:0 not used
htrans              2      in   Bit 1 only, SEQ is taken as NONSEQ
hwrite              1      in
hsize               3      in   Only 32-bit accesses (2) are accepted
hburst              3      in   Not used, bursts are taken as single accesses
hprot               4      in   Not used
hwdata              32     in
hready              1      in
hreadyout           1      out
hresp               1      out  ERROR as section 4 gives
hrdata              32     out
irq                 1      out  Level, any enabled status bit set
==================  =====  ===  ==========================================

1.4 South, test
---------------

The test ports are listed in the following table.

==================  =====  ===  ==========================================
Port                Width  Dir  Function
==================  =====  ===  ==========================================
scan_clk            1      in   Tester clock, 100 MHz, shift mode only
test_mode           1      in   0 in function, 1 in test
scan_en             1      in   0 in function, 1 in shift
scan_in             16     in   Chain inputs
scan_out            16     out  Chain outputs, tied low in the RTL
==================  =====  ===  ==========================================

1.5 Drivers and loads
---------------------

The block is timed with the environment of the controller top given in the
following table.

===========================  ==================================  ==========
Ports                        Driver                              Load (fF)
===========================  ==================================  ==========
Clock inputs                 ``BUFx8_ASAP7_75t_R``               -
Other inputs                 ``BUFx4_ASAP7_75t_R``               -
Outputs                      -                                   10
===========================  ==================================  ==========

2 Read port
===========

2.1 Cycle numbering
-------------------

A request is on the pins in cycle ``c`` when ``llr_req_valid`` is high there,
and the block answers with ``llr_rsp_valid`` high and the beat on
``llr_rsp_data`` in cycle ``c+5``, without back-pressure. Only a core
reset drops requests, as given below. One request can be made in every
cycle. ``llr_rsp_valid`` is low in cycles that answer no request.

Cell ``c`` (0 to 63) of block ``i`` is cell ``64*i + c`` of the codeword. Its
sense-region index is ``x = 4*hard + 2*soft1 + soft2``, and its LLR is bits
``4x+3`` to ``4x`` of the buffer's LLR set, which is the table entry of the
page's wordline group as it was when the page claimed the buffer.

A buffer can be read while it is ready or reading. A request for any other
buffer, or a request for a buffer that follows a request with
``llr_req_last`` for the same buffer within 4 cycles, is answered with a
valid all-zero beat and sets the read error status bit (``STATUS[4]``). It
releases nothing.

In revision 2 a request whose ``llr_req_block`` is 288 to 511 is answered
in the same way, with a valid all-zero beat in cycle ``c+5``. It reads no
bank, leaves its buffer in its state and releases nothing, even with
``llr_req_last``. It sets the range error status bit (``STATUS[5]``), and
also ``STATUS[4]`` when its buffer is not readable. In revision 1 such a
request reads the banks at the addresses that an in-range block would
use, which hold words of other planes or of no page, and returns them
mapped with no status bit set. It also counts as a read: it moves a
ready buffer to reading and, with ``llr_req_last``, releases the buffer.
Software must not rely on that answer.

``llr_req_last`` releases the buffer. The beat of that request is still
mapped with the buffer's own LLR set, and the buffer is free from cycle
``c+6``. A request is judged against the state of its buffer in the cycle
after it is made, so a request for that buffer in cycle ``c+5`` already
finds it free. A request with ``llr_req_last`` blocks its buffer for the next four
cycles even when it was itself not readable, or in revision 2 beyond the
codeword.

While ``llr_rsp_valid`` is low, ``llr_rsp_data`` holds the last beat, and
while ``cw_valid`` is low, ``cw_desc`` holds the last descriptor. Both are
zero after reset. A core reset drops the requests in flight. Every request
is answered except those made in a cycle that ends on a ``core_clk`` edge
from the second edge before ``core_rst_n`` falls to the fourth edge after it
rises. The edges are counted from the pin, and a change of the pin close to
an edge may count from the next edge. A release of a buffer whose
descriptor has not been accepted takes effect when the descriptor is
accepted.

2.2 Descriptor
--------------

A descriptor is queued when a buffer becomes ready. The port follows the
valid and ready rule: ``cw_valid`` stays high and ``cw_desc`` stays unchanged
until ``cw_ready`` is high. When both channels have descriptors waiting they
are served in turn, and within a channel in the order the buffers completed.
At most one descriptor is offered every three cycles.
The descriptor is laid out as follows.

==========  ==============  ==============================================
Bits        Field           Value
==========  ==============  ==============================================
15:0        tag             Page tag from the header
23:16       group           Wordline group from the header
24          chan            Channel
25          buf             Buffer of the channel
26          decode_error    A Rice segment had a decode error
27          truncated       The page ended early
28          overlong        The page ended late
31:29       reserved        Zero
==========  ==============  ==============================================

3 Channel ports
===============

A word is taken in each cycle of ``chN_rclk`` where ``chN_valid`` is high.
The PHY may send at most 8 more words after the ``chN_rclk`` edge at which
it first samples ``chN_almost_full`` high. The block drops words while the
FIFO is full, while the channel is in reset or flush, and after a flush
until the next word with ``chN_sop``. Almost-full is high through reset and
flush, so the channel accepts no transfer while the logic behind it is in
reset. After a reset of the channel or of the core the PHY must start a
page only once it has seen almost-full low. A page whose first word is
sent while almost-full is still high can be dropped whole, and it is not
counted.

4 Registers
===========

4.1 Address map
---------------

The address map is given in the following table. Only 32-bit accesses are
accepted, and ``haddr[1:0]`` is ignored.

==============  ========  ==========================================  ==========
Address         Access    Content                                     Domain
==============  ========  ==========================================  ==========
0x000 - 0x3FF   R/W       LLR table, group g at 4*g                   core
0x400           RO        ID                                          hclk
0x404           R/W1C     STATUS                                      core
0x408           R/W       IRQ_ENABLE                                  hclk
0x40C           RO        DROP_COUNT                                  core
0x410           RO        HEADER_ERROR_COUNT                          core
0x414           RO        PAGE_COUNT                                  core
0x418           RO        BUFFER_STATE                                core
0x41C - 0xFFF   -         Not mapped: ERROR                           -
==============  ========  ==========================================  ==========

Accesses to the hclk domain take no wait state. Accesses to the core domain
cross the bridge and take wait states, 6 to 9 for the table and 5 to 8 for
core registers when the table is free. Writes to read-only registers and to
the bits of ``STATUS`` above its last field (31:5 in revision 1, 31:6 in
revision 2) are ignored and answered OKAY. A read of
``IRQ_ENABLE`` right after a write to it returns the new value. A size other than 32 bits is answered
with ERROR. An access to the core domain is answered with ERROR when the core
is in reset as it starts, or enters reset before it completes. A table or
``STATUS`` write that gets ERROR because the core entered reset before it
completed may or may not have taken effect. An ERROR takes the usual two
cycles with ``hreadyout`` low in the first.

``hresetn`` is asserted asynchronously and stays low for at least 8
``hclk`` cycles. It rises after an ``hclk`` rising edge, as AHB-Lite
gives, within the 1,250 ps of the other inputs (1.3), and then stays high
for at least 4 cycles. In revision 2 the slave leaves reset on the first
``hclk`` edge at which ``hresetn`` is high, so an access whose address
phase is sampled on that edge or a later one is performed, with the wait
states given above. In revision 1 the
slave leaves reset on the fourth edge, and an access sampled on the first
to the fourth edge is answered OKAY without wait states and has no effect.

4.2 Register fields
-------------------

The fields of the registers are listed in the following table. Counters wrap
and are cleared only by ``core_rst_n``.

====================  ======  ==================================================
Register              Bits    Field
====================  ======  ==================================================
ID                    31:16   ``16'h4B4C``
ID                    15:8    Version: 1 for revision 1, 2 for revision 2
ID                    7:0     ``LANES``
STATUS                0       Channel 0 dropped a page in a flush
STATUS                1       Channel 1 dropped a page in a flush
STATUS                2       Channel 0 discarded a page with a header error
STATUS                3       Channel 1 discarded a page with a header error
STATUS                4       A read request found its buffer not readable
STATUS                5       A read request named a block beyond 287
                              (revision 2; reads 0 in revision 1)
IRQ_ENABLE            4:0     Enable of the STATUS bit of the same number
IRQ_ENABLE            5       Enable of ``STATUS[5]`` (revision 2; reads 0
                              in revision 1)
DROP_COUNT            15:0    Channel 0 pages dropped
DROP_COUNT            31:16   Channel 1 pages dropped
HEADER_ERROR_COUNT    15:0    Channel 0 pages discarded with a header error
HEADER_ERROR_COUNT    31:16   Channel 1 pages discarded with a header error
PAGE_COUNT            15:0    Channel 0 pages completed
PAGE_COUNT            31:16   Channel 1 pages completed
BUFFER_STATE          7:0     2 bits per buffer (channel 0 buffer 0 lowest):
                              0 free, 1 filling, 2 ready, 3 reading
====================  ======  ==================================================

Bits of ``STATUS`` and ``IRQ_ENABLE`` above their last field read 0.
``irq`` is high while any bit of ``STATUS`` and ``IRQ_ENABLE`` are both set.
It follows a status change within 4 cycles of ``hclk``.

5 Requests that meet
====================

Where two requests can meet on one address or resource the outcome is given
in the following table.

===============================================  ==============================================
Case                                             Outcome
===============================================  ==============================================
Read of a free or filling buffer                 Zero beat, read error bit, no bank read
Read after ``llr_req_last`` to the same buffer   Zero beat, read error bit
within 4 cycles
Read of a block beyond 287, revision 2           Zero beat, range error bit, no bank read,
                                                 no release, buffer state unchanged
Read of a block beyond 287 of a buffer that is   Zero beat, range error and read error bits
not readable, revision 2
Read of a block beyond 287 with                  Zero beat, range error bit, read error bit
``llr_req_last``, revision 2                     only if the buffer is not readable, no
                                                 release, the buffer blocked for the next 4
                                                 cycles
Read of a block beyond 287, revision 1           A beat of aliased words, no status bit; the
                                                 request counts as a read and releases the
                                                 buffer with ``llr_req_last``
Read in cycle ``c+5`` after a readable read      Zero beat, read error bit: the buffer is
with ``llr_req_last`` in cycle ``c``             free when the request is judged
Release while earlier reads are in the pipeline  Earlier reads complete with the buffer's
                                                 data and LLR set
Release before the descriptor is accepted        The buffer stays readable, in state reading,
                                                 until the descriptor is accepted, then becomes
                                                 free
AHB table write and an LLR-set fetch in the      The fetch is served first and reads the old
same cycle                                       value
AHB write to a group while a page of that        The page keeps the set it fetched when it
group is in its buffer                           claimed the buffer
AHB access while the core is in reset            ERROR
``hresetn`` during a bridge access               The access completes in the core if the core
                                                 had sampled it, and is lost otherwise
Access sampled on the first ``hclk`` edge after  Performed, with its usual wait states
``hresetn`` rises, revision 2                    (revision 1: OKAY without effect up to the
                                                 fourth edge)
Descriptors of both channels waiting             Served in turn
End or start flag that decides a page's flags    The buffer waits for it and the descriptor
arriving after the page's last write, revision   carries the flag (revision 1: the buffer
2                                                completes first and the flag is lost)
``cw_ready`` held low                            Descriptors wait, one per buffer; pages stop
                                                 when no buffer is free, and almost-full rises
Core reset with descriptors waiting              Descriptors are lost, all buffers free
Channel reset with a buffer ready or reading     Buffer, descriptor and reads unaffected
Header waiting while both buffers are ready      The parser waits, almost-full rises
===============================================  ==============================================

6 Integration requirements
==========================

The PHYs and the controller must run their clocks for at least 8 cycles while
a reset of their domain is asserted. The controller feeds each rail on the
M9 straps at points at most 50 um apart. One third of M7 over the block is
left to the controller as three corridors, whose coordinates are given with
the abstract.
