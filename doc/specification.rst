.. ====================================================================
.. specification.rst   Kerikeri-LLR block specification
.. ====================================================================

==========================================
Kerikeri-LLR soft-read decompressor
==========================================

1 Design
========

Kerikeri-LLR receives soft reads from two flash channel PHYs, expands the
compressed hard and soft planes into two codeword buffers per channel and
serves the LDPC decoder's read port with 4-bit LLRs. The level is
``kerikeri_llr``, one flat block in ASAP7 with ``core_clk`` at 1.0 GHz. Eight
copies sit in the SSD controller, one per channel pair.

Each channel PHY sends 32-bit words on its own clock. An ingress stage packs
two words into a 64-bit entry and crosses it into the core through a two-clock
FIFO. A segment parser reads the page header and hands each segment to one of
``LANES`` decode lanes. Each lane retires one code per cycle and assembles
64-bit plane words, which a write crossbar scatters into four banks of the
channel's filling buffer. When all 864 plane words of a page are written and
the end of the page has been seen, the buffer becomes ready and a descriptor
is queued for the decoder. The LLR
mapper answers read requests five cycles after they are made, mapping each
cell's three plane bits through the page's LLR set. Firmware loads the LLR
table over AHB-Lite.

The main figures are listed in the following table.

==============================  ===========================================
Item                            Value
==============================  ===========================================
Core clock                      1.0 GHz (``core_clk``)
Channel word rate               800 MHz x 32 bits per channel
Codeword                        18,432 cells, 3 planes of 288 words
Buffers                         2 per channel, 4 banks of 256 x 64 each
LLR table                       256 groups x 8 LLRs of 4 bits
Decode lanes                    ``LANES`` per channel (3 to 6, see 5.4)
Read latency                    5 cycles, one 256-bit beat per cycle
SRAM macros                     16 ``fakeram_256x64``, 2 ``fakeregfile_64x64``,
                                1 ``fakeram7_256x32``
==============================  ===========================================

The ports, registers and the order of simultaneous requests are given in the
interface specification (*Kerikeri-LLR interface*). This document gives the
page format, the units, clocking and resets, and the derivation of the main
sizes and margins.

2 Page format
=============

2.1 Words and entries
---------------------

A page is one codeword. The PHY sends it as 32-bit words with ``chN_sop`` on
the first word and ``chN_eop`` on the last. The ingress packs two consecutive
words into one 64-bit entry, the first word in bits 31:0 and the second in
bits 63:32. All bit streams in a page are read from bit 0 of an entry upwards
and then into the next entry. A well-formed page has an even number of words.

The page consists of 28 header entries followed by the segment data. The
entry count of a page is therefore 28 plus the sum of its segment lengths.

2.2 Header
----------

Header entry 0 is laid out as follows.

==========  ==========  ====================================================
Bits        Field       Value
==========  ==========  ====================================================
31:0        sync        ``32'h4C4C_5253``
39:32       group       Wordline group, the LLR table address
55:40       tag         Page tag, returned in the descriptor
63:56       count       Segment count, must be 108
==========  ==========  ====================================================

Header entries 1 to 27 hold 108 segment fields of 16 bits. The field of
segment ``s`` is in entry ``1 + s/4``, bits ``16*(s mod 4) + 15`` down to
``16*(s mod 4)``. Each field is laid out as follows.

==========  ==========  ====================================================
Bits        Field       Value
==========  ==========  ====================================================
0           kind        0 raw, 1 Rice
3:1         k           Rice parameter (0 to 7), ignored for raw
7:4         length      Entries of segment data, 8 for raw, 1 to 8 for Rice
15:8        reserved    Sent as zero, ignored
==========  ==========  ====================================================

2.3 Segments
------------

Each of the three planes (0 hard, 1 soft 1, 2 soft 2) is cut into 36
segments of 512 cells, or 8 plane words. Segment ``s`` (0 to 107) covers plane
``p = s / 36`` and plane words ``8*(s mod 36)`` to ``8*(s mod 36) + 7``.
Segment data follows the header in index order, so all hard-plane segments
come first. Every segment occupies exactly its header length in entries.

A raw segment is 8 entries, each one plane word. Bit ``c`` of entry ``w`` is
cell ``c`` of the segment's plane word ``w``.

A Rice segment starts with a 10-bit code count in bits 9:0 of its first
entry. Its codes follow from bit 10, back to back. The bits after the last
code, up to the end of the segment's last entry, are padding and are ignored.

2.4 Rice codes
--------------

A code starts with a unary quotient ``q``: ``q`` one bits then a zero bit. A
run code (``q`` from 0 to 14) then carries ``k`` remainder bits, least
significant bit first, and stands for ``q * 2^k + rem`` zero cells followed
by one cell at 1. Its length is ``q + 1 + k`` bits.

Quotient 15 is the escape. Fifteen one bits and a zero bit are followed by a
5-bit count ``n - 1``, least significant bit first, and by ``n`` raw cells
(1 to 32) in order. The escape emits exactly those ``n`` cells. Its length is
``21 + n`` bits, 53 at most, so a 64-bit window from any bit position holds a
whole code. A sixteenth one bit where the escape's zero belongs is a decode
error.

A run code emits at most as many cells as it has bits when ``k`` is 0, and so
does an escape. A Rice segment with ``k = 0`` therefore never reaches 512
cells in 8 entries, and the die sends such a segment raw.

Cells are emitted into the segment from cell 0 upwards. The cells of the last
code that fall beyond cell 511 are dropped, so a final run may be longer than
the rest of the segment. A segment that ends with cells still missing is
completed with zero cells.

2.5 Format errors
-----------------

The following table lists every format error and its outcome. A header error
discards the page before it claims a buffer. The other errors are reported in
the page's descriptor, and the page still writes all 864 plane words, with
the cells that the table gives, and completes normally.

================================  ==============================================
Error                             Outcome
================================  ==============================================
Wrong sync pattern                Header error: page discarded up to the next
                                  ``chN_sop``, channel header error counted
Segment count other than 108      Header error, as above
Length 0 or over 8, or a raw      Header error, as above
segment whose length is not 8
Page ends or restarts inside the  Header error, as above
header (an entry with the end
flag, or a start flag)
Rice code count of zero, or       Decode error in the descriptor, missing cells
codes that end before cell 511    are zero
Codes left after cell 511         Decode error, the remaining codes are skipped
A code that runs past the         Decode error, the segment's remaining cells
segment's last entry              are zero
Sixteen leading one bits          Decode error, the segment's remaining cells
                                  are zero
End flag before the last data     Truncated in the descriptor, the rest of the
entry, or a start flag inside     segment is decoded from zero entries and the
the segment data                  remaining segments are written as zeros
Last data entry without the end   Overlong in the descriptor, entries are
flag                              discarded up to the end flag or the next start
================================  ==============================================

An entry with a start flag always begins a new page, also inside a header,
inside the data and after an overlong page. An end flag on any header entry,
entry 27 included, is a header error. When a page ends exactly at a segment
boundary the remaining segments are void. The zero entries that complete a
truncated Rice segment are decoded like any other, so such a page can carry
the decode error flag as well. A half entry written ahead of a start flag has
bits 63:32 zero. Entries that arrive while no page is open and that carry no
start flag are discarded without being counted.

3 Units
=======

Every unit is one module in ``rtl/``. The units of the two channels are
identical. All core units use ``core_clk`` and a synchronous active-low reset
``rst_n`` from the core reset synchronizer. The channel units of the core side
also clear on ``flush``, which is high while the channel's flush handshake
holds the core side clear (4.4). Clock gates are instances of
``clock_gate`` with ``scan_en`` on their test input. Internal transfers use
valid and ready, and a transfer takes place in a cycle where both are high.

The units are listed in the following table.

================  ======  ==================  ======================================
Unit              Copies  Clock               Function
================  ======  ==================  ======================================
ingress           2       chN_rclk, core_clk  Pin capture, word pairing, almost-full,
                                              flush handshake, FIFO read staging
fifo_ram          2       chN_rclk, core_clk  ``fakeregfile_64x64``, Gray pointers,
                                              64 x 2 flag array
segment_parser    2       core_clk            Header check, segment fields, claim,
                                              dispatch of segments to lanes
decode_lane       2 x L   core_clk            Input queue, one code per cycle,
                                              plane word assembly
write_crossbar    2       core_clk            Lane words to 4 bank queues, one
                                              write per bank index per cycle
buffer_control    2       core_clk            Buffer states, word counts, errors,
                                              descriptors
bank_ram          16      core_clk            ``fakeram_256x64`` with a write and a
                                              read port
llr_mapper        1       core_clk            Read pipeline, LLR sets, table
                                              arbiter, descriptor arbiter
table_ram         1       core_clk            ``fakeram7_256x32``
ahb_regs          1       hclk, core_clk      AHB-Lite slave, registers, bridge
clock_gate        many    any                 ``ICGx1`` with test enable
clock_mux         4       any                 Functional or scan clock at a root
sync_cell         many    any                 Two-stage synchronizer
reset_sync        4       any                 Reset synchronizer, see 4.3
================  ======  ==================  ======================================

3.1 ingress
-----------

The write side captures ``chN_valid``, ``chN_sop``, ``chN_eop`` and
``chN_data`` in flops at the pins. A word pair is written to the FIFO as one
entry with a start flag (``chN_sop`` of its first word) and an end flag
(``chN_eop`` of either word). A word with ``chN_eop`` in the first half of a
pair is written at once with bits 63:32 zero. A word with ``chN_sop`` while a
first half is waiting writes the waiting half first, without an end flag.

``chN_almost_full`` is a register. It is high while the write side is in
reset or in flush (4.4), and otherwise while the FIFO holds 56 entries or
more, counted from the write pointer and the synchronized read pointer. A
word that arrives while the FIFO is full is dropped. Words are also dropped
during reset and flush, and after a flush until the next ``chN_sop``.

The core side presents entries to the parser through a two-entry staging
register, so that the FIFO's registered read does not cost a cycle per entry.
It runs the core side of the flush handshake and drives ``flush``, which is a
register, so ``entry_valid`` is never high during a flush.

The write pointer has no reset. Only the handshake clears it, because a
channel reset alone must not move the pointer that the core reads against.
In a four-state simulation ``wr_level`` and ``rd_empty`` are therefore
unknown until the first handshake completes, while ``almost_full``,
``entry_valid`` and ``flush`` are known from reset. ``cmd`` moves the write
side to request from run and from discard, and is ignored in close, where it
can be left over from the same handshake. An entry that meets a full FIFO is
dropped whole.

============================  =====  ========  =======================================
Port                          Width  Dir       Function
============================  =====  ========  =======================================
rclk, rclk_rst_n              1      in        Channel clock, channel reset (sync)
phy_valid, phy_sop, phy_eop   1      in        From the pins
phy_data                      32     in        From the pins
almost_full                   1      out       To the pin, from a register
clk, rst_n, scan_en           1      in        Core clock and reset, test enable
entry_valid, entry_ready      1      out, in   Entry to the parser
entry_data                    64     out
entry_start, entry_end        1      out       Framing flags of the entry
flush                         1      out       Core side of the channel held clear
============================  =====  ========  =======================================

3.2 fifo_ram
------------

``fifo_ram`` wraps ``fakeregfile_64x64`` as a two-clock FIFO of 64 entries.
The flags are kept in a 64 x 2 flop array written with the entry. The write
and read pointers are 7-bit binary counters with Gray copies, and each Gray
copy crosses through a ``sync_cell`` per bit. The read port is registered, so
``rd_data`` and ``rd_flags`` are valid in the cycle after ``rd_en``. The
write pointer is cleared by ``wr_clear`` and the read pointer by ``rd_clear``.

============================  =====  ========  =======================================
Port                          Width  Dir       Function
============================  =====  ========  =======================================
wr_clk, wr_rst_n              1      in        Write clock and reset
wr_en, wr_clear               1      in        Write one entry, clear the pointer
wr_data, wr_flags             64, 2  in
wr_level                      7      out       Entries held, as the write side sees it
rd_clk, rd_rst_n, scan_en     1      in
rd_en, rd_clear               1      in
rd_empty                      1      out       As the read side sees it
rd_data, rd_flags             64, 2  out       Registered, one cycle after ``rd_en``
============================  =====  ========  =======================================

3.3 segment_parser
------------------

The parser checks header entry 0 and entries 1 to 27 (2.2), keeps the 108
segment fields as 7-bit descriptors (kind, k, length - 1) and then asks
``buffer_control`` for a buffer. Once granted, it hands segments 0 to 107 to
the lanes in order. A segment goes to the lowest-numbered lane whose input
queue has room for all of its entries and whose segment queue has a free
slot. The parser then pushes the segment's entries to that lane, one per
cycle as the FIFO delivers them. A header error, a truncated page and an
overlong page are handled as 2.5 states. For a truncated page the parser
pushes zero entries to complete the open segment and then hands the remaining
segments out as void segments (kind 2, k 0, length 0), which carry no
entries. A start flag that arrives while the parser waits for its claim makes
all 108 segments void.

A segment's ``seg_push`` goes out in the same cycle as its first
``entry_push``, so a segment boundary costs no cycle. The lane shows the push
in ``free`` and ``seg_room`` one cycle later, so a lane that took a segment in
the previous cycle is passed over for one cycle. ``in_header`` is high from
entry 0 until the claim is granted, and ``header_error`` pulses once, in the
cycle after the entry that failed. The 108 descriptors are kept as 27 rows of
four that shift towards row 0 as segments are handed out.

============================  =====  ========  =======================================
Port                          Width  Dir       Function
============================  =====  ========  =======================================
clk, rst_n, flush, scan_en    1      in
entry_*                       -      in, out   From ``ingress``
lane_free[L]                  4      in        Free input queue entries of each lane
lane_seg_room[L]              1      in        Segment queue of each lane has a slot
seg_push[L]                   1      out       Hand a segment to lane l
seg_kind                      2      out       0 raw, 1 Rice, 2 void
seg_k, seg_len                3, 4   out       Rice parameter, entries (0 for void)
seg_buf, seg_index            1, 7   out       Buffer and segment index
entry_push[L]                 1      out       Push one entry into lane l
lane_entry                    64     out       The entry pushed
claim_valid, claim_ready      1      out, in   Ask for a buffer
claim_group, claim_tag        8, 16  out
claim_buf                     1      in        Buffer granted
page_flag_valid               1      out       End of a page, with its flags
page_flag_buf                 1      out
page_flag_truncated           1      out
page_flag_overlong            1      out
header_error                  1      out       Pulse per discarded page
in_header                     1      out       A header is being read
============================  =====  ========  =======================================

3.4 decode_lane
---------------

The lane holds an 8-entry input queue and up to two segment descriptors. Its
first stage keeps a 128-bit window over the two oldest entries of the current
segment and a 7-bit bit pointer. In each cycle it counts the leading one bits
at the pointer (up to 16), forms the code length from ``q``, ``k`` and the
escape count, adds it to the pointer and shifts the window by an entry when
the pointer passes 64. This loop is one cycle. The lane counts codes down
from the segment's code count, so the end of a Rice segment is known without
decoding padding. The first entry of the next segment is loaded while the
current one ends, so a segment switch costs no cycle.

A two-entry queue separates the first stage from the second. The second
stage expands runs and raw cells into a 128-bit assembly register spanning
the current and the next plane word. A code that completes one word writes
it out and carries on into the next word in the same cycle. A code that
completes two or more words (a run over a whole zero word) holds the second
stage for each further word, and the queue between the stages absorbs single
stalls.

The input queue is six entry slots and two staging registers that hold the
first two entries of the next segment. ``free`` counts entries not yet
reserved. A push reserves the segment's length at once, and the reservation
of an entry is released when the entry is consumed, or, for padding and for
entries after a decode error, when it arrives and is dropped.

The bit pointer is also kept as one-hot byte and bit selects, in two copies
that each serve half of the 22-bit field at the pointer, because the binary
pointer's decode fanned out to several hundred loads. The loop registers the
code's 64 bits and flags, and a capture stage decodes them a cycle later into
the operation for the second stage. The room in the code queue is judged from
registers only, so the first stage waits a cycle after the second stage
holds. A finished plane word moves at once into an output register with its
tags, so the frame always has a whole word of room behind the current one.
On the lane-level test's 160 back-to-back Rice segments at 6.4 bits the lane
takes 1.0055 cycles a code, against 1.0050 for the reference model, in which
only codes that complete two words cost a cycle.

A raw segment passes its entries out as plane words, one per cycle. A void
segment writes eight zero words. Every segment writes exactly eight plane
words, each tagged with its buffer, segment index and word index (0 to 7).
In the cycle the last word of a segment is accepted by the crossbar the lane
reports the segment done, with its decode error flag. After a decode error the
lane moves to the next segment, which starts at the first entry after the
failed segment's length.

============================  =====  ========  =======================================
Port                          Width  Dir       Function
============================  =====  ========  =======================================
clk, rst_n, flush, scan_en    1      in
free                          4      out       Input queue entries not yet reserved
seg_room                      1      out       Segment queue has a free slot
seg_push                      1      in        Take a segment (only when there is room)
seg_kind, seg_k, seg_len      2,3,4  in
seg_buf, seg_index            1, 7   in
entry_push, entry_data        1, 64  in        Take one entry of the last segment taken
word_valid, word_ready        1      out, in   Plane word to the crossbar
word_data                     64     out
word_buf, word_seg            1, 7   out
word_index                    3      out
done_valid                    1      out       Last word of a segment accepted
done_buf, done_error          1      out
============================  =====  ========  =======================================

3.5 write_crossbar
------------------

A plane word of segment ``s``, word ``w`` is plane word ``i = 8*(s mod 36) +
w`` of plane ``p = s / 36``. It is stored in bank index ``(i + p) mod 4``,
which equals ``(w + p) mod 4``, at address ``72*p + (i >> 2)``, which equals
``{s, w[2]}`` in binary. The crossbar keeps one bank queue for each bank
index, serving both buffers, as two registers: a route register beside the
lanes and a write register beside the banks. Each bank index takes at most
one word per cycle, chosen among the lanes by a rotating priority that starts
above the last winner, and writes it to its bank two cycles after the lane's
word is accepted. A lane waits only while another lane wins, at most
``LANES - 1`` cycles.

A bank index drains one word every cycle and takes at most one, so a deeper
queue never holds more than one word. The planned 4-entry queues were
therefore built as the two registers above (design review R19).

============================  =====  ========  =======================================
Port                          Width  Dir       Function
============================  =====  ========  =======================================
clk, rst_n, flush, scan_en    1      in
lane_word_*[L]                -      in, out   From each lane
bank_wr_en[4]                 1      out       Write bank index b
bank_wr_buf[4]                1      out       Buffer of the write
bank_wr_addr[4]               8      out
bank_wr_data[4]               64     out
============================  =====  ========  =======================================

``buffer_control`` counts the writes from ``bank_wr_en`` and ``bank_wr_buf``.

3.6 buffer_control
------------------

Each buffer of a channel is free, filling, ready or reading. A claim takes a
free buffer (the one not claimed last when both are free), stores the page's
group and tag, and requests its LLR set from the mapper. Each bank write of
the buffer is counted, and at 864 words the buffer becomes ready and its
descriptor is queued. Decode errors from the lanes and the truncated and
overlong flags from the parser are kept with the buffer until its descriptor
is built. In revision 2 the parser reports the end of every page, with its
flags, when it takes the page's last data entry or the end or start flag
that cuts the page short. A page whose last entries are padding can be fully
written before that, so the buffer waits for the report. In revision 1 a
clean end is not reported and the buffer does not wait, so the flag of such
a page is lost if it comes after the last write.

The mapper reports the first read of a ready buffer, which moves it to
reading, and a release, which frees it. A release of a buffer whose
descriptor has not yet been accepted takes effect when it is accepted.

After a core reset buffer 0 is claimed first, and a flush keeps the order.
A buffer becomes ready two cycles after its last write, once the end of its
page has been seen (revision 2), and only once its LLR-set request has been
granted. A flush drops a buffer that is fully written but still waits for
the end of its page. If both buffers complete in one cycle the
older claim goes first. ``claim_ready`` is low and writes are not counted
during ``flush``. A read start or release for a buffer that is neither
ready nor reading is ignored.

On ``flush`` every filling buffer of the channel becomes free and its LLR-set
request is withdrawn, and ready and reading buffers are kept with their
descriptors. The unit reports the number of pages dropped: one for each
filling buffer freed, and one more if the parser was reading a header.

=============================  =====  ========  =======================================
Port                           Width  Dir       Function
=============================  =====  ========  =======================================
clk, rst_n, flush              1      in
claim_*                        -      in, out   From the parser
page_flag_*                    -      in        From the parser
in_header                      1      in        From the parser
done_valid[L], done_buf[L]     1      in        From the lanes
done_error[L]                  1      in
bank_wr_en[4], bank_wr_buf[4]  1      in        From the crossbar
set_req_valid, set_req_ready   1      out, in   LLR set request to the mapper
set_req_buf, set_req_group     1, 8   out
readable                       2      out       Buffer is ready or reading
read_start                     2      in        First read of a buffer
release                        2      in        Release of a buffer
desc_valid, desc_ready         1      out, in   Descriptor to the mapper's arbiter
desc_data                      32     out       As the interface specification gives
page_done                      1      out       Pulse per completed page
pages_dropped                  2      out       Pages dropped by this flush, in the
                                                first cycle of ``flush``
state                          4      out       2 bits per buffer, for status
=============================  =====  ========  =======================================

3.7 bank_ram
------------

``bank_ram`` wraps ``fakeram_256x64`` with a write port and a read port.
The crossbar writes only a filling buffer and the mapper reads only a ready
or reading one, so the two ports never meet in one cycle. Read data is valid
in the cycle after ``rd_en``.

3.8 llr_mapper
--------------

The read pipeline is given in the following table. Edge ``t`` ends the cycle
``c`` in which the request is on the pins.

======  ==================================================================
Edge    Stage
======  ==================================================================
t       Request captured in the input registers at the east edge
t+1     Readability checked, bank enables and addresses registered near the
        banks
t+2     SRAM read (218 ps clock to output in the typical view)
t+3     Three plane words selected from the 16 banks by rotation and
        registered in the mapper band
t+4     Each 3-bit index mapped through the buffer's LLR set into the
        output register, which drives ``llr_rsp_*`` in cycle c+5
======  ==================================================================

Plane ``p`` of block ``i`` is read from bank index ``(i + p) mod 4`` at
address ``72*p + (i >> 2)``. A request is readable when its buffer is ready
or reading and no earlier request with ``llr_req_last`` for the same buffer
is still in the pipeline. A request that is not readable reads no bank, is
answered with a valid all-zero beat and sets the read error status bit. The
first readable request of a ready buffer reports ``read_start``. A readable
request with ``llr_req_last`` reports ``release`` as it leaves the t+4
stage, so the last beat is still mapped with the buffer's own LLR set.

In revision 2 a request for a block beyond the codeword (288 to 511) is
not readable either. The t+1 stage decides it from the captured block
number, ``capture_block >= 288``, and gates the bank read enables, the
readable flag that travels with the request, ``read_start`` and the
started flags with it. ``read_error`` keeps its meaning, so a request
beyond the codeword raises ``range_error`` and, when its buffer is not
readable, ``read_error`` too. The decision was placed at t+1 after
reading release 1.2's final database at SS: the readability term meets
setup at the 16 bank read enables by 258.3 ps and at the bank address
registers by 245.9 ps, room for the two gates that the comparison adds.
Deciding at the capture edge instead would cost one register at the
pins, where the block's capture flops already hold the worst
``core_clk`` input hold at FF (+6.6 ps). The bank address registers keep
loading on the buffer's readability alone, so the range term reaches
only the read enables and the pipeline's flags, and an address loaded
for a request beyond the codeword is never used.

The mapper holds one 32-bit LLR set per buffer. It arbitrates the table
between LLR-set requests (channel 0 first, then channel 1) and the AHB
bridge, one access per cycle, with the set requests first. The descriptor
arbiter serves the two channels in turn and drives ``cw_valid`` and
``cw_desc`` from registers. It loads a descriptor only while its output
register is empty, and returns ``desc_ready`` to the owning channel one cycle
after ``cw_valid`` and ``cw_ready`` meet at the pins, so a buffer released
before its descriptor is accepted stays readable, in state reading, until
the descriptor is accepted, then becomes free.

Each bank's address register loads only when that bank is read, which
keeps the address pins of unread banks still. In revision 2 it loads with
every request for its readable buffer that uses the bank, so a request
beyond the codeword moves the address pins of banks that it does not
read, with no effect on any read. ``read_start``, ``read_error`` and ``range_error``
pulse in cycle c+2 of their request, and ``release_buf`` in cycle c+5.

A table access, from an LLR-set request or the bridge, is a one-cycle SRAM
access. Read data is registered in the cycle after the access, so an LLR set
is written into its buffer's register two cycles after the request is
granted, and ``bridge_rsp_valid`` pulses two cycles after ``bridge_valid``
and ``bridge_ready`` meet, for writes as well as reads.

==============================  ======  ========  =======================================
Port                            Width   Dir       Function
==============================  ======  ========  =======================================
clk, rst_n, scan_en             1       in
req_valid, req_chan, req_buf    1       in        From the pins
req_block                       9       in
req_last                        1       in
rsp_valid, rsp_data             1, 256  out       To the pins, from the output register
bank_rd_en[16]                  1       out       Bank ``8*chan + 4*buf + index``
bank_rd_addr[16]                8       out
bank_rd_data[16]                64      in
readable[4]                     1       in        Buffer ``2*chan + buf``
read_start[4], release_buf[4]   1       out       Pulses to ``buffer_control``
read_error                      1       out       Pulse per request that was not readable
range_error                     1       out       Pulse per request beyond the codeword
                                                  (revision 2)
set_req_valid[2]                1       in        From each channel's ``buffer_control``
set_req_ready[2]                1       out       Request granted
set_req_buf[2], set_req_group   1, 8    in
table_ce, table_we              1       out       To ``table_ram``
table_addr, table_wdata         8, 32   out
table_rdata                     32      in
bridge_valid, bridge_ready      1       in, out   Table access from ``ahb_regs``
bridge_write, bridge_addr       1, 8    in
bridge_wdata                    32      in
bridge_rsp_valid                1       out       Access done, two cycles after the grant
bridge_rsp_data                 32      out       Read data
desc_valid[2], desc_ready[2]    1       in, out   From each channel's ``buffer_control``
desc_data[2]                    32      in
cw_valid, cw_ready, cw_desc     1,1,32  out, in   To the pins, from registers
==============================  ======  ========  =======================================

3.9 table_ram
-------------

``table_ram`` wraps ``fakeram7_256x32``. Group ``g`` is at address ``g``.

3.10 ahb_regs
-------------

The AHB-Lite slave answers register accesses of its own domain without wait
states and passes table accesses and core registers (4.5 of the interface
specification) to the core over a four-phase bridge. The bridge's address,
data and write flag are registers without reset, loaded only while the
request and the acknowledge are both low, so that an access that the core
has already sampled completes intact through ``hresetn``. The core side
ignores requests after a core reset until it has seen the request low. The
hclk side keeps a synchronized copy of the core reset state. An access is
answered with ERROR when the core is in reset as it starts, or enters reset
before the access completes. In revision 2 the hclk side leaves reset on the
first ``hclk`` edge at which ``hresetn`` is high (4.3). Every hclk register
keeps its reset value while the bus is idle, so a release seen one edge
early changes nothing, and the constraints do not check hold from the pin.

The core side captures the bridge's address and data into its own registers
when it sees the request. A core register is answered one core cycle later,
and a table access adds a cycle before ``bridge_valid``. An access whose
request falls before it completes, because of ``hresetn``, finishes in the
core without an acknowledge, and the next request is taken as a new access.
The hclk side sees the core's reset two to three ``hclk`` cycles late at both
edges, so an access that starts just after a core reset ends can still get
ERROR.

Core-side status bits are set by events and cleared by writing ones through
the bridge. A status event in the same cycle as a clear of its bit wins, and
``DROP_COUNT`` adds the value of ``pages_dropped``. Each status bit crosses to ``hclk`` through a ``sync_cell``, and
``irq`` is a register of the status bits masked by the enable register.
Revision 2 has six status bits, the sixth set by ``range_error``, with
its enable and its ``sync_cell``, and reads 2 in the version field of
``ID``.

============================  ======  ========  =======================================
Port                          Width   Dir       Function
============================  ======  ========  =======================================
hclk, hrst_n                  1       in        AHB clock and synchronized reset
hsel, haddr, htrans           1,12,2  in
hwrite, hsize, hwdata         1,3,32  in
hready                        1       in
hreadyout, hresp, hrdata      1,1,32  out
irq                           1       out       Register
clk, rst_n, scan_en           1       in        Core clock and synchronized reset
bridge_*                      -       out, in   Table access to ``llr_mapper``
page_done[2]                  1       in        Pulse per completed page
pages_dropped[2]              2       in        Pages dropped by a flush
header_error[2]               1       in        Pulse per discarded page
read_error                    1       in        Pulse per unreadable request
range_error                   1       in        Pulse per request beyond the codeword
                                                (revision 2)
buffer_state[2]               4       in        From each ``buffer_control``
============================  ======  ========  =======================================

3.11 Wrappers
-------------

The wrappers hold the only kit cells in the RTL and the only logic that
synthesis must not restructure. They are listed in the following table.

============  ========================================================================
Wrapper       Content
============  ========================================================================
clock_gate    ``ICGx1_ASAP7_75t_R`` (``ENA`` enable, ``SE`` tied to ``scan_en``)
clock_mux     ``AO22x2_ASAP7_75t_R`` and an inverter: ``scan_clk`` when ``test_mode``
sync_cell     Two flops, the first fed only by the foreign signal
reset_sync    Two ``DFFASRHQNx1_ASAP7_75t_R`` that clear asynchronously and release
              on the clock, then two ordinary flops that make assertion synchronous
============  ========================================================================

4 Clocks, modes and resets
==========================

4.1 Clocks
----------

The clocks are listed in the following table. SDC clock names equal their
port names.

============  ========  ===========================================================
Clock         Period    Reaches
============  ========  ===========================================================
core_clk      1.000 ns  Core flops, 16 banks, the table, both FIFO read ports
ch0_rclk      1.250 ns  Channel 0 write side and its FIFO write port
ch1_rclk      1.250 ns  Channel 1 write side and its FIFO write port
hclk          2.500 ns  AHB slave
scan_clk      10.00 ns  All four trees through ``clock_mux``, in shift mode only
============  ========  ===========================================================

The channel clocks and ``hclk`` are asynchronous to ``core_clk`` and to each
other. Every signal that crosses between them goes through a ``sync_cell``,
either as a Gray pointer, as one bit of a handshake, or as a status level. The
data that such a signal qualifies (FIFO entries, bridge address and data) is
held stable until the synchronized signal has been seen.

4.2 Modes
---------

The modes are ``func`` and ``shift``. ``test_mode`` selects ``scan_clk`` at
each clock root and holds every reset inactive. ``scan_en`` selects the scan
path of every flop and forces every clock gate on. In ``func`` both are 0,
and in ``shift`` both are 1.

In ``shift`` the one tester clock reaches flops of four trees of different
insertion. The flow balances them at the tree stage with a chain of buffers
on the scan side of the ``clock_mux`` of each shorter tree (``ch0_rclk``,
``ch1_rclk``, ``hclk``), sized so that each domain's mean arrival in shift
equals the ``core_clk`` tree's. Hold repair in ``shift`` then mends the
remaining spread only, and puts no delay on the core side of the
crossings, where ``core_clk`` paths share the logic.

In ``shift`` every scan flop takes its scan input, since the ``SDFH``
cell's next state with SE at 1 does not depend on D. The hold checks that
are real in ``shift`` are therefore these:

- the scan hops, into the SI pin of each scan flop from the flop or
  lockup latch ahead of it on the chain;
- the lockup latches' D pins;
- the ports: ``scan_in`` to the first flop of each chain, ``scan_out`` and
  the functional outputs against the tester's strobe, and the functional
  inputs, which reach only D pins in ``shift``, against the tester's
  minimum input delay;
- the SRAM pins that shift toggles (address, data and enables of the banks,
  the table and the FIFO RAMs, whose clocks run in ``shift``).

Hold from a register to the D pin of a scan flop is not a check in
``shift``. The cell's Liberty gives D a hold arc with no condition besides
the two conditioned on SE at 0, and the timer checks that arc in ``shift``.
Release 1.1's shift hold repair put delay cells on such paths, six of them
on the flag read multiplexer of the channel 1 FIFO that a ``core_clk``
path shares, so the shift constraints cut hold from registers to the D
pins of scan flops. The input ports keep their hold into D pins. The scan
shift simulation of the final netlist checks, at every edge of every
flop, that the flop took SI while D carried other values.

Capture, with ``test_mode`` at 1, ``scan_en`` at 0 and ``scan_clk`` on
every tree, is not one of the block's modes, and no timing is signed off
for it. Below each ``clock_mux`` the trees are those of ``func``, so the
paths inside one tree see the skew and hold repair of ``func``, but the
shift balance chains move each tree's arrival, and the paths between
trees (every ``sync_cell`` first stage and the FIFO flag and data reads)
are not timed in capture at all. The test program must capture one tree
at a time, or mask the flops that capture from another tree, and run
capture cycles at a ``scan_clk`` period at which the ``func`` setup of
the paths it observes holds with the shift balance.

4.3 Resets
----------

Each clock domain has its own active-low reset input. ``reset_sync``
asserts its first two stages asynchronously and releases them on the clock.
Two further flops of the same domain retime both edges, so every flop behind
them sees assertion and release on a clock edge and STA times both. The
reset of a domain therefore takes effect two to three cycles after the pin
falls and ends four cycles after it rises. In revision 2 the hclk side of
``ahb_regs`` leaves reset with the pin instead, on the first ``hclk`` edge at
which ``hresetn`` is high, because an AHB-Lite master may start a transfer
in the cycle after the release. Its reset is ``hrst_n | hresetn``. The pin
rises within 1,250 ps after an ``hclk`` edge and its paths in the block take
at most 1 ns, so the release is timed like any AHB input. The assertion
comes through the synchronizer, since ``hrst_n`` is high when the pin falls.
That needs the pin high for 4 cycles after a release: a fall in the first
three would act on the registers between edges. No ASAP7 scan flop has an
asynchronous reset, so the PHY and the controller must run their clocks for
at least 8 cycles while the reset is asserted.

What a reset of one domain alone does is given in the following table.

==============  =====================================================================
Reset           Effect
==============  =====================================================================
chN_rst_n       Resets channel N's write side and raises its almost-full. After
                release the write side runs the flush handshake (4.4), which
                clears the core side of the channel: FIFO read pointer, parser,
                lanes, crossbar queues, and every filling buffer of the channel,
                each counted as a dropped page with the status bit and
                interrupt. Ready and reading buffers, their descriptors and the
                other channel are not affected.
core_rst_n      Resets all core logic except the LLR table, which keeps its
                contents through every reset. Every buffer becomes free, all
                counters and status bits clear, and the read and descriptor
                ports accept nothing. Both channels' write sides are asked to
                flush over the handshake. AHB accesses to the table and core
                registers return ERROR while the core is in reset.
hresetn         Resets the AHB slave and the enable register. A bridge access
                that the core has already sampled completes with its own address
                and data, and the handshake returns to idle from either side.
                In revision 2 an access in the first ``hclk`` cycle after the
                pin rises is performed, since the slave leaves reset on that
                edge.
==============  =====================================================================

4.4 Flush handshake
-------------------

The flush handshake runs between a channel's write side and the core side
with three synchronized signals. ``req`` goes from the write side to the
core, ``ack`` and ``cmd`` from the core to the write side.

The write side has the states run, request, close and discard. Reset puts it
in request, and in run a synchronized ``cmd`` also moves it to request. In
request it drives ``req`` high, drops words and holds almost-full high. When
it sees ``ack`` high it clears its write pointer, word pair and flags, and
moves to close with ``req`` low. In close it waits for ``ack`` low and then
moves to discard. Almost-full falls in discard, where words are dropped
until the first word with ``chN_sop``, which is accepted and returns the
write side to run.

The core side has the states run, acknowledge and primed. In run a
synchronized ``req`` clears the channel and moves it to acknowledge, where
``ack`` is high and ``flush`` holds the channel clear. When ``req`` falls it
returns to run. A core reset puts it in primed, with ``cmd`` high and the
channel held clear, until it sees ``req`` high, which moves it to
acknowledge.

The write pointer is cleared one write-side cycle before ``req`` falls, and
both cross through two synchronizer stages. The core side therefore sees the
cleared pointer before it sees ``req`` low and leaves the channel clear.

5 Sizes and margins
===================

5.1 Throughput
--------------

A channel delivers 25.6 Gb/s, which is 0.4 entries per core cycle. Each lane
retires one code per cycle, so ``LANES`` lanes keep pace while codes average
``b = 25.6/LANES`` bits. A page with ``D`` data entries takes
``2.5 * (28 + D)`` core cycles to arrive. Its code bits are the data bits
less the code counts (10 bits a segment) and the padding (32 bits a segment
on average), so the lanes need ``(64*D - 108*42) / 25.6 = 2.5*D - 177``
cycles. The margin per page is therefore 70 cycles of header and 177 cycles
of counts and padding, less the cycles lost to codes that complete two words.

The reference model computes these figures for the workload of the
testbench, whose codes average exactly 25.6/``LANES`` bits over a spread of
``k``. They are given in the following table for each lane count, per page
and averaged over the two channels.

=======  ============  =========  ==========  ===============  ================
LANES    Code (bits)   Entries    Codes       Margin (cycles)  Lanes alone
                                                               (words/us)
=======  ============  =========  ==========  ===============  ================
3        8.53          243        1,230       132 of 608       1,022
4        6.40          365        2,613       255 of 913       1,110
5        5.12          465        4,548       251 of 1,163     1,020
6        4.27          566        6,947       255 of 1,415     976
=======  ============  =========  ==========  ===============  ================

At three lanes the codes are long enough that one code in about six
completes two plane words, which costs 200 lane cycles a page and halves the
margin. The lanes alone could still take 28% more than the 800 words/us that
a channel offers, so the channel is limited by its PHY.

The FIFO read side moves 64 bits per cycle, 2.5 times the input rate. The
parser pushes a whole segment into any lane with room, so one slow segment
stalls only its own lane.

5.2 FIFO and almost-full
------------------------

The FIFO holds 64 entries (128 words). Almost-full rises at 56 entries,
which leaves 16 words of headroom against these words that can still
arrive.

======================================================  =========
Source                                                  Words
======================================================  =========
PHY allowance after almost-full is sampled high         8
Almost-full register                                    1
Pin capture and word pair registers                     2
Level counted from the registered write pointer         1
Total                                                   12
======================================================  =========

The read pointer reaches the write side three cycles late (two synchronizer
stages and the register of its binary copy), which only makes the level look
higher. In the ingress unit test, with the PHY sending 8 words after
almost-full rose, almost-full rose at 56 entries and the FIFO held at most 61
of its 64.

5.3 Buffers and banks
---------------------

A page fills 864 plane words (3 planes of 288). Each buffer is four banks of
256 x 64, of which 216 addresses are used. The crossbar moves at most 4
words per cycle per channel against an average of 0.55 at the full input
rate.

5.4 Lanes
---------

``LANES`` is the parameter of the top level, 3 to 6, set once at the first
synthesis to the value whose synthesized cell count, buffers and ties aside,
comes nearest 50,000. The counts are recorded by unit in ``runs/``.

5.5 Hold budget
---------------

Hold buffers must stay under 10% of the standard-cell area. The planned
share by cause is given in the following table, for a standard-cell area of
about 6,700 um2.

============================================  =========  ==========
Cause                                         Endpoints  Area (um2)
============================================  =========  ==========
West inputs, 60 ps minimum against insertion  70         30
SRAM input pins at FF, 50 ps hold             1,300      160
Scan shift hops                               12,500     250
Functional short paths                        -          100
Total                                         -          540
============================================  =========  ==========

5.6 IR budget
-------------

Static drop is held to 2% of the supply per rail at the typical corner,
which is 14 mV at 0.7 V. The macros' power is the one that their Liberty
views state, about 2.8 mW a bank at 1 GHz. Run 15 gave 123.5 mW on the
workload with 44 mW of macro adders, so the block draws about 80 mW, or
114 mA. The current density by region, estimated from the power of run 15,
is given in the following table.

==========================  ==========  ==========  ===============
Region                      Area (um2)  Power (mW)  Density (uA/um2)
==========================  ==========  ==========  ===============
16 banks                    11,236      45          5.7
FIFOs and table             819         8           14
Lanes, crossbars, mapper    31,000      21          0.97
Clock spine and ribs        2,000       5           3.6
Block average               47,057      80          2.4
==========================  ==========  ==========  ===============

The controller feeds each rail at one point every 50 um on the M9 straps,
so each point carries about 5.7 mA. The 14 mV are shared between the
layers as given in the following table, and the grid in section 7 is sized
to it.

=======================================  ===========
Part of the path                         Budget (mV)
=======================================  ===========
M9 and M8, from the feed points to M7    6
M7 and M6                                3
M5, via stacks, rails and macro pins     3
Reserve                                  2
=======================================  ===========

6 Floorplan
===========

The outline is a rectangle whose east and west edges are 1.5 times the north
and south edges. It is fixed at 177.12 x 265.68 um (47,057 um2), where the
standard cells and macros of the frozen netlist fill 46% of the die, because
the crossbars are wire-bound. The outline does not grow for closure.

The outline is given with the scan netlist's area in the following table.

==================================  ==========================
Item                                Value
==================================  ==========================
Standard cells after the scan swap  9,599 um2
Macros (16 banks, 2 FIFOs, table)   12,055 um2
Die                                 177.12 x 265.68 um
Core                                172.80 x 261.36 um, 45,163 um2
Core margin                         2.16 um on every side
Utilization of the core             47.95%
==================================  ==========================

The block is split at its horizontal midline. Channel 0 fills the south half
and channel 1 the north half as its mirror image. In each half the FIFO macro
sits within 20 um of its PHY pins on the west edge, and the parser, lanes and
crossbar fill the west 70 um. The channel's eight banks form the east part of
the half as two column pairs of two rows. Each pair holds the same bank index
of both buffers, and its two banks face each other across a 10 um channel
that holds that index's bank queue and address registers. The mapper
occupies a band across the east part of the midline, with all 16 banks within
90 um of it, and drives the east pins at the band. The table sits at the west
end of the mapper band, and the AHB slave under the north edge.

Macros are placed by script from this data flow, flush with row edges and on
the manufacturing grid. The channels between them carry soft placement
blockages up to their mouths.

Signals route on M1 to M7. One third of M7's tracks over the block belong to
the controller, as three corridors each one ninth of the block's width, at
even spacing and full height. The flow blocks them for its own wires and
vias. M8 and M9 carry power only.

7 Power grid
============

Rails run on M1 and M2, straps on M5 to M7, and the top grid on M8 and M9.
The supply pins are the M9 straps. M7 carries straps only between the
controller's corridors, and M6 carries the current across them. The layers
are sized to the budget of section 5.6 with the kit's sheet resistance,
which is about 0.4 ohm a square on every layer from M5 up. The grid is
given in the following table, with the pitch of each rail.

=====  ==========  ==========  ==========  ==================
Layer  Direction   Width (um)  Pitch (um)  Signal tracks used
=====  ==========  ==========  ==========  ==================
M1     rails       0.018       0.54        -
M2     rails       0.018       0.54        -
M5     vertical    0.12        2.7         12%
M6     horizontal  0.544       5.4         22%
M7     vertical    0.544       5.4         30% between corridors
M8     horizontal  2.0         6.0         power only
M9     vertical    2.0         6.0         power only
=====  ==========  ==========  ==========  ==================

M8 and M9 are both at their widest (2 um, the DRC deck's limit on M9),
every 6 um, so that a feed point's current spreads over M9 and M8 within
the first straps. The M8 and M9 pairs are centred in the core, so that both rails
reach every edge. The M5 pitch keeps each rail within 1.35 um of a strap
and gives each bank's M4 supply bars a via stack every 2.7 um.

8 Clock tree and timing
=======================

Setup is met at SS (0.63 V, 100 C) with 5% OCV on cells and nets and 10% on
the SRAM macros, which have a typical view only. Hold is met at SS, TT and FF
in both modes. Setup uncertainty is 3% of each period and hold uncertainty
10 ps. Flops and clock buffers are LVT or RVT, and SLVT is kept to 28% of
cells or fewer.

Each functional tree has at most 80 ps of skew and 350 ps of insertion at its
registers, at every corner. Insertion is the late arrival, with OCV, at the
last register or SRAM clock pin, counted from the clock's edge at its port.

8.1 core_clk tree
-----------------

The 12,299 ``core_clk`` registers fill the core at full height. About 10,400
of them lie in the west 110 um, and the rest sit in a band across the
midline and a column near the east edge. 10,328 registers are behind the 128
clock gates and 1,971 are ungated. The clock enters at the east pin on the
midline and reaches the clock multiplexer near the core's centre. The logic
is 1.5 times taller than it is wide, so the tree is a fishbone: a spine that
runs north and south through the core's centre, with matched ribs running
east and west from it.

The multiplexer drives the spine buffer at the centre of the core, 8 um from
it. The spine buffer drives one net up and down the core's vertical centre
line to eight rib buffers, one at the centre of each band of 32.7 um that
the core height is cut into. Each rib buffer drives one net east and west
along its band to the taps of the band's four regions of 43.2 by 32.7 um,
whose centres lie 21.6 um and 64.8 um either side of the spine. The ribs
are matched in length and form, but not in load, because most registers
lie west of the spine. The spine is not matched either. The rib buffers
nearest the centre sit 16 um along it and the outermost 114 um, and that
difference is left to the balance step below. The levels are given in the
following table.

=====  ===================================  =========  ==========  ===========
Level  Cut                                  Branches   Reach (um)  Cell
=====  ===================================  =========  ==========  ===========
Spine  Eight bands across the core height   8          114         BUFx24 LVT
Rib    Four columns across the core width   8 to 13    76          BUFx24 LVT
Tap    Region or part centre                1 to 14    38          BUFx16f LVT
=====  ===================================  =========  ==========  ===========

A region of more than 240 registers is halved along its longer side until
no part has more, and each part gets a tap of its own at its centre on the
same rib. This bounds the taps' loads without adding a level, and a tap
reaches the farthest corner of its part within 38 um. The rib then reaches
76 um, to the centre of a halved region at the west edge. The 32 regions
of the current placement give 82 taps, of 10 to 279 registers each (the
count after gate clusters are merged), and 8 to 13 taps a rib.

Every register is one gate or leaf buffer below its tap. A clock gate whose
registers lie in more than one tap region, or number more than 24 in one, is
cloned, and each copy drives one cluster of its registers in one region from
the cluster's centroid. A group of fewer than 8 registers joins the gate's
nearest cluster that stays within 32, and stays a cluster of its own where
none has room. The ungated registers of each region are
clustered the same way behind leaf buffers. Gates are ``ICGx5`` LVT and leaf
buffers ``BUFx8`` LVT. The multiplexer takes its LVT twin, because the RVT
cell took 53 ps at SS with one buffer's load. The tree builder is not used on
``core_clk``.

The register-weighted centroid of the sinks lies west of the core's centre,
but the spine stays on the centre line. A spine on the centroid would leave
the ribs to the east column and the mapper band longer than those to the
west, and the ribs could no longer be matched.

Before timing repair, the tree stage routes the block globally and reads the
clock arrivals at SS from that routing. A gate or leaf buffer whose latest
register arrives more than 15 ps before the latest register of the tree,
while its earliest arrives more than 67.5 ps before it (the 60 ps window
and half of the 15 ps step), gets a ``BUFx2`` RVT in front of it. The
step repeats for up to six rounds, each on a new global routing, and stops
when no subtree is that early. The placement estimate misjudged routed clock
wires by 20 to 45 ps a branch, so it is not used for this step.

The wires from each clock port through the multiplexer, the spine and the
ribs take a non-default rule of double spacing at the default width. The
kit's width table allows 0.024 um and then 0.120 um on M4 and M5, and a wider
rule left Rect Only markers where the wires met their vias, so the rule
does not widen the wires.

8.2 Insertion and skew budget
-----------------------------

The stage delays were measured at SS in the run 25 database, with placement
estimates of new buffers and wires (the clock tree record of release 1.1 in
the runs). An LVT ``BUFx24`` driving four buffers takes 38, 50 and 83 ps over
30, 60 and 120 um of M5, and 67 ps over 120 um of M6. An LVT ``BUFx16f``
driving two buffers takes 28, 39 and 66 ps over 30, 60 and 120 um. LVT cells
are about 25% faster than their RVT twins. The design's ``ICGx1`` is outside
its Liberty range beyond 16 registers (109 ps at 16, with a 217 ps slew), so
the gates are resized to ``ICGx5`` and cloned to clusters of 24. An LVT
``ICGx5`` drives 16 and 32 registers over clusters 8 and 12 um wide in 38
and 53 ps, from a sharp input edge. In the tree its input edge is slower
(about 130 ps on global routing), and the gate stage takes up to 69 ps. An
RVT ``BUFx8`` drives 32 registers over 12 um in 56 ps. The insertion of each
tree at SS is budgeted in ps as given in the following table.

=========================================  ===========  =================
Part                                       core_clk     Channels, hclk
=========================================  ===========  =================
Port and clock multiplexer                 65           60
Spine buffer and spine to the ribs         85           -
Rib buffer and rib to the taps             60           -
Tap or root tree to the gates              45           80
Gate or leaf buffer and its wires          55           110
Reserve for routing, extraction, corners   40           100
Total                                      350          350
=========================================  ===========  =================

The skew budget of ``core_clk`` is 80 ps at each corner, split as given in
the following table.

=====================================================  =========
Part                                                   Skew (ps)
=====================================================  =========
Place along the spine (16 to 114 um), after balance    25
Rib and tap loads (10 to 240 registers a tap)          15
Cluster loads (8 to 32 registers a gate or buffer)     20
Spread between corners that the SS balance misses      20
Total                                                  80
=====================================================  =========

The place along the spine alone spreads the rib inputs by about 30 ps at
SS. The balance step does not act on that spread. It delays the subtrees
that reach less than 60 ps of the latest register, so the window is met at
SS wherever a delay buffer can be added without making a subtree the latest.
The corners' spread and routing take the rest of the budget.

8.3 SRAM clocks and scan clock
------------------------------

The SRAM clock pins are taken off the macro tree. On ``core_clk`` each hangs
on its nearest tap, one gate delay ahead of the registers. The bank clocks are
planned to arrive about 40 ps before the registers that launch into them at SS
(about 22 ps at FF). The hold budget does not rely on that offset. Capture
flops of the west inputs sit within 15 um of their pins on a short branch of
their tree.

In shift mode ``scan_clk`` enters every clock multiplexer and drives all four
trees. The channel and ``hclk`` trees are shorter than the ``core_clk`` tree,
so chains of ``BUFx2`` on the scan side of their multiplexers bring them to the
``core_clk`` tree's mean arrival, with at most 24 buffers a chain.

9 Scan
======

The design is full scan with 16 chains whose lengths differ by at most 5%,
ordered by clock domain and placement. The stitch runs on the placed block:
the 12,902 scan flops are taken domain by domain (``ch0_rclk``,
``core_clk``, ``hclk``, ``ch1_rclk``) in a serpentine over bands of 12 rows
and cut into 16 chains of 806 or 807 flops. Once the tree is built, the
tree stage orders each chain again inside each of its domain runs: the
flops of one gate clone or leaf buffer follow each other, and the next
cluster is the one whose flop lies nearest the last one placed. Each chain
keeps its flops, its ends and its lockup latches, and a synchronizer's
two stages stay together. A hop under one leaf sees only that leaf's skew,
and the hops between leaves, about one in ten, carry the hold buffers
that shift still needs. Each hop from one tree to another
gets a lockup latch (``DLLx1``), which is open while its clock is low and
takes the launching flop's own clock net, so the capturing tree sees the
bit half a cycle later. The stitch needs 3 such latches. The only non-scan flops are the first two
stages of each reset synchronizer. No chain ends on the first stage of a
synchronizer. The scan ports are declared in the RTL with ``scan_out`` tied
low there, and the flow stitches the chains.

The tester timing of the scan ports is given in the following table, against
``scan_clk`` at 100 MHz.

==============  ==========  ==========  ============================================
Port            Min (ns)    Max (ns)    Note
==============  ==========  ==========  ============================================
scan_in         0.5         4.0         Input delay
scan_out        0.0         4.0         Output delay
scan_en         -           -           Static 1 in shift
test_mode       -           -           Static 1 in shift
==============  ==========  ==========  ============================================

10 Verification
===============

The reference model in ``model/`` implements the page format, the lane
decoder, the buffer layout and the LLR mapping from this document. It writes
the test pages and expected beats into ``tests/cases/`` and computes the
workload's average code length and throughput margin. The self-checking
top-level testbench in ``tb/`` reads them.

11 Revision 2
=============

Revision 2 changes the function after release 1.2's database was frozen,
so it is made as an ECO on that database (interface specification,
section 2.1, gives the change). The release's RTL, testbench,
constraints and flow scripts stay as they are, and ``make`` still
rebuilds release 1.2's database from them. The change is the patch
``eco/revision2.patch`` to the RTL, the model, the testbench and the
comments of the constraints, which ``make`` applies to a copy under the
build folder. Besides the read range it holds two repairs, a buffer that
waits for the end of its page (3.6) and the AHB slave's release with
``hresetn`` (4.3). The ECO's stages are
given in the following table.

==========  ==================================================================
Stage       Work
==========  ==================================================================
synth       The patched copy, synthesized by the release's own script
edit        Both netlists and the release's final database written out as
            text. ``eco/cones.py`` simulates both netlists on the same
            random register, macro and port values and lists the
            registers whose inputs differ. A match between cones of
            different structure must hold over 32 more sets of values. Their fan-in cones are copied
            into the database, reusing every net whose value equals a
            release net's, and the cells left without loads are removed.
            New registers take their scan twin, go on free sites with
            every other cell locked, join the nearest leaf of their own
            tree and enter a chain ahead of the nearest flop of their
            domain, a synchronizer's two stages together.
eco_wire    Hold of the touched pins in ``func`` and ``shift`` at SS and FF,
            mended by delay cells, and an incremental route of the touched
            nets, repeated until no touched pin is under the 10 ps margin
final       The release's final stage: fill, netlist and DEF, then the GDS
==========  ==================================================================

The equivalence check of the ECO's sign-off, against the patched
netlist, proves the edit. A net that is nearly constant over the random
values is matched by structure instead of by value, since a rare term
can look constant, and the script's choices are never taken as proof.
The ECO has its own sign-off configuration with the release's limits, a
frozen table that keeps placement, pins, pin order, outline, clock tree
and ports of the release, and bounds on the cells that it adds, removes
and moves and on the nets that it routes again.
