# ====================================================================
# kerikeri_model.py   reference model of the Kerikeri-LLR block
# ====================================================================

# ------------------------------------------------------------------
# Format constants
# ------------------------------------------------------------------

SYNC             = 0x4C4C5253
SEGMENTS         = 108
HEADER_ENTRIES   = 28
SEGMENT_CELLS    = 512
SEGMENT_WORDS    = 8
SEGMENTS_PER_PLANE = 36
PLANES           = 3
PLANE_WORDS      = 288
PLANE_CELLS      = 18432
MAX_ENTRIES      = 8
COUNT_BITS       = 10
ESCAPE_Q         = 15
MAX_ESCAPE       = 32
ENTRY_BITS       = 64
MASK64           = (1 << 64) - 1

RAW  = 0
RICE = 1
VOID = 2

CHANNEL_BITS_PER_CYCLE = 25.6
CYCLES_PER_ENTRY       = 2.5


class FormatError(Exception):
    pass


# ------------------------------------------------------------------
# Rice codes
# ------------------------------------------------------------------

class Code:
    """One Rice code: a run of zero cells closed by a one, or an escape."""

    def __init__(self, k, run=None, cells=None, quotient=None):
        self.k = k
        if cells is not None:
            if not 1 <= len(cells) <= MAX_ESCAPE:
                raise FormatError("escape of %d cells" % len(cells))
            self.escape = True
            self.cells = list(cells)
            self.quotient = ESCAPE_Q
            self.remainder = 0
            self.length = 21 + len(cells)
        else:
            self.escape = False
            self.quotient = run >> k if quotient is None else quotient
            self.remainder = run & ((1 << k) - 1)
            if self.quotient >= ESCAPE_Q:
                raise FormatError("run %d too long for k = %d" % (run, k))
            self.cells = None
            self.length = self.quotient + 1 + k

    def run(self):
        return (self.quotient << self.k) + self.remainder

    def cell_count(self):
        if self.escape:
            return len(self.cells)
        return self.run() + 1

    def value(self):
        unary = (1 << self.quotient) - 1
        if self.escape:
            count = len(self.cells) - 1
            raw = 0
            for position, cell in enumerate(self.cells):
                raw |= cell << position
            return unary | (count << 16) | (raw << 21)
        return unary | (self.remainder << (self.quotient + 1))

    def expand(self):
        if self.escape:
            return list(self.cells)
        return [0] * self.run() + [1]


def max_run(k):
    return (ESCAPE_Q << k) - 1


def encode_rice(cells, k, escapes=None):
    """Greedy encoder. `escapes` maps a cell position to an escape size."""
    escapes = escapes or {}
    codes = []
    position = 0
    limit = len(cells)

    while position < limit:
        if position in escapes:
            size = escapes[position]
            chunk = list(cells[position:position + size])
            chunk += [0] * (size - len(chunk))
            codes.append(Code(k, cells=chunk))
            position += size
            continue

        next_one = position
        while next_one < limit and cells[next_one] == 0:
            next_one += 1
        run = next_one - position

        if run <= max_run(k):
            codes.append(Code(k, run=run))
            position = next_one + 1
        else:
            size = min(MAX_ESCAPE, run)
            codes.append(Code(k, cells=[0] * size))
            position += size

    return codes


# ------------------------------------------------------------------
# Segment and header entries
# ------------------------------------------------------------------

def pack_bits(fields):
    """Pack (value, width) pairs from bit 0 upwards into one integer."""
    value = 0
    width = 0
    for field, size in fields:
        value |= (field & ((1 << size) - 1)) << width
        width += size
    return value, width


def split_entries(value, count):
    return [(value >> (ENTRY_BITS * index)) & MASK64 for index in range(count)]


def rice_entries(codes, count=None, length=None, padding=None, cut=False):
    """Entries of a Rice segment. `padding` gives random fill for the tail.

    With `cut` the codes may run past the last entry, for error cases.
    """
    count = len(codes) if count is None else count
    value, width = pack_bits([(count, COUNT_BITS)] + [(code.value(), code.length) for code in codes])
    needed = -(-width // ENTRY_BITS)
    length = needed if length is None else length
    if length < needed and not cut:
        raise FormatError("%d code bits do not fit %d entries" % (width, length))
    if padding is not None:
        fill = padding.getrandbits(ENTRY_BITS * length)
        value |= (fill >> width) << width
    return split_entries(value, length)


def rice_bits(codes):
    return COUNT_BITS + sum(code.length for code in codes)


def segment_field(kind, k, length, reserved=0):
    return (kind & 1) | ((k & 7) << 1) | ((length & 15) << 4) | ((reserved & 0xFF) << 8)


def header_entries(group, tag, fields, count=SEGMENTS, sync=SYNC):
    entries = [sync | (group << 32) | (tag << 40) | ((count & 0xFF) << 56)]
    for index in range(27):
        entry = 0
        for slot in range(4):
            segment = 4 * index + slot
            if segment < len(fields):
                entry |= fields[segment] << (16 * slot)
        entries.append(entry)
    return entries


# ------------------------------------------------------------------
# Planes and segments
# ------------------------------------------------------------------

def segment_place(segment):
    """Plane and first plane word of a segment."""
    return segment // SEGMENTS_PER_PLANE, SEGMENT_WORDS * (segment % SEGMENTS_PER_PLANE)


def segment_cells(planes, segment):
    plane, word = segment_place(segment)
    start = word * 64
    return planes[plane][start:start + SEGMENT_CELLS]


def cells_to_words(cells):
    words = []
    for start in range(0, len(cells), 64):
        word = 0
        for bit, cell in enumerate(cells[start:start + 64]):
            word |= cell << bit
        words.append(word)
    return words


def words_to_cells(words):
    return [(word >> bit) & 1 for word in words for bit in range(64)]


class Segment:
    """One segment as it is sent: kind, k, field length and entries."""

    def __init__(self, kind, k, entries, codes=None, reserved=0):
        self.kind = kind
        self.k = k
        self.entries = entries
        self.codes = codes
        self.reserved = reserved
        self.length = len(entries)

    def field(self):
        return segment_field(self.kind, self.k, self.length, self.reserved)


def raw_segment(cells, k=0):
    return Segment(RAW, k, cells_to_words(cells))


def rice_segment(cells, k, escapes=None, extra_entries=0, padding=None):
    """Rice segment of 512 cells, or None where it does not fit 8 entries."""
    codes = encode_rice(cells, k, escapes)
    if len(codes) > 1023:
        return None
    needed = -(-rice_bits(codes) // ENTRY_BITS)
    if needed > MAX_ENTRIES:
        return None
    length = min(MAX_ENTRIES, needed + extra_entries)
    return Segment(RICE, k, rice_entries(codes, length=length, padding=padding), codes)


def code_segment(codes, k, extra_entries=0, padding=None, count=None, length=None):
    needed = -(-rice_bits(codes) // ENTRY_BITS)
    cut = length is not None and length < needed
    if length is None:
        length = min(MAX_ENTRIES, needed + extra_entries)
    entries = rice_entries(codes, count=count, length=length, padding=padding, cut=cut)
    return Segment(RICE, k, entries, codes)


class Page:
    """A page as entries: header plus segment data."""

    def __init__(self, group, tag, segments, count=SEGMENTS, sync=SYNC):
        self.group = group
        self.tag = tag
        self.segments = segments
        self.count = count
        self.sync = sync
        self.fields = [segment.field() for segment in segments]

    def header(self):
        return header_entries(self.group, self.tag, self.fields, self.count, self.sync)

    def entries(self):
        data = [entry for segment in self.segments for entry in segment.entries]
        return self.header() + data

    def data_entries(self):
        return sum(len(segment.entries) for segment in self.segments)


def build_page(planes, group, tag, choices, padding=None):
    """Build a page from three planes of 18,432 cells.

    `choices[s]` is ("raw",), ("raw", k), ("rice", k) or ("rice", k, options)
    where options may hold "escapes" and "extra_entries". A Rice segment that
    does not fit 8 entries is sent raw, as the die does.
    """
    segments = []
    for index in range(SEGMENTS):
        choice = choices[index]
        cells = segment_cells(planes, index)
        if choice[0] == "rice":
            options = choice[2] if len(choice) > 2 else {}
            segment = rice_segment(cells, choice[1], options.get("escapes"),
                                   options.get("extra_entries", 0), padding)
            if segment is not None:
                segments.append(segment)
                continue
        segments.append(raw_segment(cells, choice[1] if len(choice) > 1 else 0))
    page = Page(group, tag, segments)
    page.source = planes
    return page


# ------------------------------------------------------------------
# Words on the channel
# ------------------------------------------------------------------

def entries_to_words(entries, start=True, end=True):
    """PHY words (sop, eop, data) of a list of entries, two per entry."""
    words = []
    for index, entry in enumerate(entries):
        last = end and index == len(entries) - 1
        words.append((int(start and index == 0), 0, entry & 0xFFFFFFFF))
        words.append((0, int(last), entry >> 32))
    return words


def pair_words(words):
    """Ingress pairing: words to entries (data, start, end)."""
    entries = []
    waiting = None

    for sop, eop, data in words:
        if waiting is None:
            if eop:
                entries.append((data, sop, 1))
            else:
                waiting = (data, sop)
            continue

        if sop:
            entries.append((waiting[0], waiting[1], 0))
            if eop:
                entries.append((data, 1, 1))
                waiting = None
            else:
                waiting = (data, 1)
            continue

        entries.append((waiting[0] | (data << 32), waiting[1], eop))
        waiting = None

    return entries


# ------------------------------------------------------------------
# Segment decoder
# ------------------------------------------------------------------

class SegmentResult:
    """Decoded cells of one segment with its error and per-code figures."""

    def __init__(self):
        self.cells = [0] * SEGMENT_CELLS
        self.defined = [True] * SEGMENT_CELLS
        self.error = None
        self.codes = 0
        self.code_bits = 0
        self.cycles = 0
        self.extra_words = 0

    def words(self):
        return cells_to_words(self.cells)

    def defined_words(self):
        return [all(self.defined[64 * word:64 * word + 64]) for word in range(SEGMENT_WORDS)]


def decode_rice(entries, k):
    result = SegmentResult()
    total = ENTRY_BITS * len(entries)
    stream = 0
    for index, entry in enumerate(entries):
        stream |= (entry & MASK64) << (ENTRY_BITS * index)

    def field(start, width):
        return (stream >> start) & ((1 << width) - 1)

    count = field(0, COUNT_BITS) if total else 0
    if count == 0:
        result.error = "count_zero"
        return result

    pointer = COUNT_BITS
    position = 0

    for _ in range(count):
        if position >= SEGMENT_CELLS:
            result.error = "overrun"
            return result

        quotient = 0
        while quotient < 16 and pointer + quotient < total and field(pointer + quotient, 1):
            quotient += 1

        if quotient == 16:
            result.error = "sixteen_ones"
            for cell in range(position, SEGMENT_CELLS):
                result.defined[cell] = False
            return result

        if pointer + quotient >= total:
            result.error = "past_end"
            return result

        if quotient < ESCAPE_Q:
            length = quotient + 1 + k
            if pointer + length > total:
                result.error = "past_end"
                return result
            run = (quotient << k) + field(pointer + quotient + 1, k)
            emitted = [0] * run + [1]
        else:
            if pointer + 21 > total:
                result.error = "past_end"
                return result
            size = field(pointer + 16, 5) + 1
            length = 21 + size
            if pointer + length > total:
                result.error = "past_end"
                return result
            emitted = [field(pointer + 21 + bit, 1) for bit in range(size)]

        end = min(SEGMENT_CELLS, position + len(emitted))
        result.cells[position:end] = emitted[:end - position]

        # A code that completes two or more words holds the lane one
        # cycle for each further word.
        completed = end // 64 - position // 64
        result.codes += 1
        result.code_bits += length
        result.cycles += max(1, completed)
        result.extra_words += max(0, completed - 1)

        pointer += length
        position += len(emitted)

    if position < SEGMENT_CELLS:
        result.error = "underrun"
    return result


def decode_raw(entries):
    result = SegmentResult()
    words = list(entries) + [0] * (SEGMENT_WORDS - len(entries))
    result.cells = words_to_cells(words[:SEGMENT_WORDS])
    result.cycles = SEGMENT_WORDS
    return result


def decode_segment(kind, k, entries):
    if kind == RICE:
        return decode_rice(entries, k)
    if kind == RAW:
        return decode_raw(entries)
    result = SegmentResult()
    result.cycles = SEGMENT_WORDS
    return result


def parse_field(field):
    return field & 1, (field >> 1) & 7, (field >> 4) & 15


# ------------------------------------------------------------------
# Channel decoder
# ------------------------------------------------------------------

class PageResult:
    """Outcome of one page that claimed a buffer."""

    def __init__(self, channel, group, tag):
        self.channel = channel
        self.group = group
        self.tag = tag
        self.decode_error = False
        self.truncated = False
        self.overlong = False
        self.segments = []
        self.errors = []

    def flagged(self):
        return self.decode_error or self.truncated or self.overlong

    def descriptor(self, buffer=0):
        return (self.tag | (self.group << 16) | (self.channel << 24) | (buffer << 25)
                | (int(self.decode_error) << 26) | (int(self.truncated) << 27)
                | (int(self.overlong) << 28))

    def planes(self):
        """Plane words, or None where the cells are undefined."""
        if self.flagged():
            return None
        planes = [[0] * PLANE_WORDS for _ in range(PLANES)]
        for index, result in enumerate(self.segments):
            plane, word = segment_place(index)
            planes[plane][word:word + SEGMENT_WORDS] = result.words()
        return planes


class ChannelDecoder:
    """Entry-level page framing and decoding of one channel."""

    def __init__(self, channel):
        self.channel = channel
        self.pages = []
        self.header_errors = 0
        self._reset_page()
        self.state = "idle"

    def _reset_page(self):
        self.header = []
        self.fields = []
        self.page = None
        self.segment = 0
        self.segment_entries = []

    def run(self, words):
        for data, start, end in pair_words(words):
            self.entry(data, start, end)
        return self

    def entry(self, data, start, end):
        if self.state == "data" and start:
            self._truncate()
        elif self.state == "header" and start:
            self._header_error()
        elif self.state == "overlong":
            if start:
                self.state = "idle"
            elif end:
                self.state = "idle"
                return
            else:
                return

        if self.state == "discard":
            if not start:
                return
            self.state = "idle"

        if self.state == "idle":
            if not start:
                return
            self._reset_page()
            self.state = "header"

        if self.state == "header":
            self._header_entry(data, end)
        elif self.state == "data":
            self._data_entry(data, end)

    def _header_error(self):
        self.header_errors += 1
        self.state = "discard"

    def _header_entry(self, data, end):
        self.header.append(data)
        if end:
            self._header_error()
            return
        if len(self.header) < HEADER_ENTRIES:
            return

        first = self.header[0]
        if (first & 0xFFFFFFFF) != SYNC or (first >> 56) != SEGMENTS:
            self._header_error()
            return

        for segment in range(SEGMENTS):
            field = (self.header[1 + segment // 4] >> (16 * (segment % 4))) & 0xFFFF
            kind, k, length = parse_field(field)
            if length == 0 or length > MAX_ENTRIES or (kind == RAW and length != MAX_ENTRIES):
                self._header_error()
                return
            self.fields.append((kind, k, length))

        self.page = PageResult(self.channel, (first >> 32) & 0xFF, (first >> 40) & 0xFFFF)
        self.state = "data"

    def _close_segment(self):
        kind, k, _ = self.fields[self.segment]
        result = decode_segment(kind, k, self.segment_entries)
        if result.error is not None:
            self.page.decode_error = True
            self.page.errors.append((self.segment, result.error))
        self.page.segments.append(result)
        self.segment += 1
        self.segment_entries = []

    def _finish(self):
        self.pages.append(self.page)
        self.state = "idle"

    def _data_entry(self, data, end):
        length = self.fields[self.segment][2]
        self.segment_entries.append(data)
        if len(self.segment_entries) == length:
            self._close_segment()
        last = self.segment == SEGMENTS

        if last:
            if end:
                self._finish()
            else:
                self.page.overlong = True
                self.pages.append(self.page)
                self.state = "overlong"
        elif end:
            self._truncate()

    def _truncate(self):
        """Complete the open segment from zero entries, the rest are void."""
        self.page.truncated = True
        if self.segment_entries:
            length = self.fields[self.segment][2]
            self.segment_entries += [0] * (length - len(self.segment_entries))
            self._close_segment()
        while self.segment < SEGMENTS:
            self.page.segments.append(decode_segment(VOID, 0, []))
            self.segment += 1
        self._finish()


def decode_stream(channel, words):
    return ChannelDecoder(channel).run(words)


# ------------------------------------------------------------------
# Buffer layout and LLR mapping
# ------------------------------------------------------------------

def bank_index(block, plane):
    return (block + plane) % 4


def bank_address(block, plane):
    return 72 * plane + (block >> 2)


def word_place(segment, word):
    """Bank index and address of word `word` (0 to 7) of a segment."""
    plane, first = segment_place(segment)
    block = first + word
    return bank_index(block, plane), bank_address(block, plane)


def llr_beat(planes, block, llr_set):
    hard = planes[0][block]
    soft1 = planes[1][block]
    soft2 = planes[2][block]
    beat = 0
    for cell in range(64):
        index = 4 * ((hard >> cell) & 1) + 2 * ((soft1 >> cell) & 1) + ((soft2 >> cell) & 1)
        beat |= ((llr_set >> (4 * index)) & 0xF) << (4 * cell)
    return beat


def llr_beats(planes, llr_set):
    return [llr_beat(planes, block, llr_set) for block in range(PLANE_WORDS)]


# ------------------------------------------------------------------
# Throughput estimate
# ------------------------------------------------------------------

class PageFigures:
    """Throughput figures of one well-formed page."""

    def __init__(self, page_result, data_entries, lanes):
        self.data_entries = data_entries
        self.codes = sum(result.codes for result in page_result.segments)
        self.code_bits = sum(result.code_bits for result in page_result.segments)
        self.extra_words = sum(result.extra_words for result in page_result.segments)
        self.lane_cycles = sum(result.cycles for result in page_result.segments)
        self.arrive_cycles = CYCLES_PER_ENTRY * (HEADER_ENTRIES + data_entries)
        self.lanes = lanes
        self.need_cycles = self.lane_cycles / lanes
        self.margin = self.arrive_cycles - self.need_cycles
        self.words = 2 * (HEADER_ENTRIES + data_entries)


def throughput(pages, lanes):
    """Figures of section 5.1 for a list of (PageResult, data entries)."""
    figures = [PageFigures(result, entries, lanes) for result, entries in pages]
    codes = sum(figure.codes for figure in figures)
    bits = sum(figure.code_bits for figure in figures)
    words = sum(figure.words for figure in figures)
    need = sum(figure.need_cycles for figure in figures)
    return {
        "lanes": lanes,
        "pages": len(figures),
        "codes": codes,
        "code_bits": bits,
        "average_bits": bits / codes if codes else 0.0,
        "target_bits": CHANNEL_BITS_PER_CYCLE / lanes,
        "entries": sum(HEADER_ENTRIES + figure.data_entries for figure in figures),
        "extra_words": sum(figure.extra_words for figure in figures),
        "arrive_cycles": sum(figure.arrive_cycles for figure in figures),
        "need_cycles": need,
        "margin_per_page": sum(figure.margin for figure in figures) / len(figures),
        "min_margin": min(figure.margin for figure in figures),
        "lane_words_per_us": 1000.0 * words / need if need else 0.0,
        "pages_detail": figures,
    }
