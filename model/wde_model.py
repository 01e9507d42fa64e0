"""Reference model of the Parnassus-WDE stream format and arithmetic.

Beats are 128-bit integers, FP32 and BF16 values are their bit patterns.
"""

BLOCK_COLUMNS = 1024
RAW_BEATS = 64
MAX_CODES = 64
MAX_LENGTH = 10
TABLE_BEATS = 5

TYPE_TABLE = 1
TYPE_BLOCK = 2

CANONICAL_NAN = 0x7FC00000
POSITIVE_ZERO = 0x00000000


# code construction

def code_lengths(histogram, max_length=MAX_LENGTH):
    """Length-limited Huffman code lengths by package-merge, {value: length}."""
    symbols = sorted(value for value, count in histogram.items() if count > 0)
    if not symbols:
        raise ValueError("empty histogram")
    if len(symbols) > MAX_CODES:
        raise ValueError(f"{len(symbols)} values, the code holds {MAX_CODES}")
    if len(symbols) == 1:
        return {symbols[0]: 1}
    if len(symbols) > 1 << max_length:
        raise ValueError("too many values for the length limit")

    leaves = sorted(((histogram[value], order, (value,)) for order, value in enumerate(symbols)))
    items = list(leaves)
    for level in range(max_length - 1):
        packages = []
        for index in range(0, len(items) - 1, 2):
            first = items[index]
            second = items[index + 1]
            packages.append((first[0] + second[0], len(symbols) * (level + 1) + index, first[2] + second[2]))
        items = sorted(leaves + packages)

    lengths = {value: 0 for value in symbols}
    for item in items[:2 * len(symbols) - 2]:
        for value in item[2]:
            lengths[value] += 1
    return lengths


class Table:
    """A canonical code: counts N[1..10] and the exponents in rank order."""

    def __init__(self, counts, exponents, filler=None):
        self.counts = list(counts)
        if len(self.counts) != MAX_LENGTH:
            raise ValueError("ten counts are needed")
        self.exponents = list(exponents)
        self.filler = list(filler) if filler is not None else [0] * MAX_CODES

    @classmethod
    def from_lengths(cls, lengths):
        ranked = sorted(lengths.items(), key=lambda item: (item[1], item[0]))
        counts = [0] * MAX_LENGTH
        for _, length in ranked:
            counts[length - 1] += 1
        return cls(counts, [value for value, _ in ranked])

    @classmethod
    def from_histogram(cls, histogram):
        return cls.from_lengths(code_lengths(histogram))

    @property
    def total(self):
        return sum(self.counts)

    @property
    def kraft(self):
        return sum(count << (MAX_LENGTH - length) for length, count in enumerate(self.counts, 1))

    @property
    def valid(self):
        return 1 <= self.total <= MAX_CODES and self.kraft <= 1 << MAX_LENGTH

    def first_codes(self):
        """C[L] and B[L] for L = 1..10, as lists indexed by L - 1."""
        first = []
        base = []
        code = 0
        rank = 0
        for length in range(1, MAX_LENGTH + 1):
            if length > 1:
                code = 2 * (code + self.counts[length - 2])
            first.append(code)
            base.append(rank)
            rank += self.counts[length - 1]
        return first, base

    def limits(self):
        """LIM[L] and OFF[L] for L = 1..10."""
        first, base = self.first_codes()
        limits = [(first[index] + self.counts[index]) << (MAX_LENGTH - 1 - index) for index in range(MAX_LENGTH)]
        offsets = [(base[index] - first[index]) % MAX_CODES for index in range(MAX_LENGTH)]
        return limits, offsets

    def codebook(self):
        """{exponent: (code, length)} of a valid table."""
        first, base = self.first_codes()
        book = {}
        rank = 0
        for index in range(MAX_LENGTH):
            for offset in range(self.counts[index]):
                book[self.exponents[rank]] = (first[index] + offset, index + 1)
                rank += 1
        return book

    def rank_table(self):
        """The 64 entries that the lanes hold, don't-care ranks from the filler."""
        return [self.exponents[rank] if rank < len(self.exponents) else self.filler[rank] for rank in range(MAX_CODES)]

    def record(self):
        return table_record(self.counts, self.rank_table())


def table_record(counts, entries, header_extra=0):
    """Five beats of a table record; counts may be out of range for malformed tables."""
    header = TYPE_TABLE | header_extra
    for index, count in enumerate(counts):
        header |= (count & 0x7F) << (16 + 7 * index)
    beats = [header]
    for beat in range(4):
        value = 0
        for byte in range(16):
            value |= (entries[16 * beat + byte] & 0xFF) << (8 * byte)
        beats.append(value)
    return beats


# block records

def lane_columns(lane, lanes):
    return list(range(lane, BLOCK_COLUMNS, lanes))


def lane_bits(book, exponents):
    """Bit string of one lane's codes, most significant bit first."""
    return "".join(format(book[exponent][0], f"0{book[exponent][1]}b") for exponent in exponents)


def pack_words(bits, words=None):
    """32-bit chunk words from a bit string, zero padded; words extends or cuts the chunk."""
    needed = (len(bits) + 31) // 32
    count = needed if words is None else words
    padded = bits.ljust(32 * max(count, needed), "0")
    return [int(padded[32 * index:32 * index + 32], 2) for index in range(count)]


def block_record(chunks, raw, last_use=False, lanes=8, header_lengths=None):
    """Beats of a block record from per-lane chunk words and 1,024 raw bytes."""
    lengths = [len(chunk) for chunk in chunks] if header_lengths is None else list(header_lengths)
    if len(chunks) != lanes or len(lengths) != lanes:
        raise ValueError("one chunk per lane")
    header = TYPE_BLOCK | (int(bool(last_use)) << 4)
    for lane, length in enumerate(lengths):
        if not 0 <= length < 64:
            raise ValueError("chunk length out of range")
        header |= length << (8 + 6 * lane)

    # words interleaved by round, lane 0 first
    words = []
    for round_index in range(max(lengths, default=0)):
        for lane in range(lanes):
            if lengths[lane] > round_index:
                chunk = chunks[lane]
                words.append(chunk[round_index] if round_index < len(chunk) else 0)
    beats = [header]
    for start in range(0, len(words), 4):
        value = 0
        for slot, word in enumerate(words[start:start + 4]):
            value |= word << (32 * slot)
        beats.append(value)

    beats.extend(raw_section(raw))
    return beats


def raw_section(raw):
    beats = []
    for beat in range(RAW_BEATS):
        value = 0
        for byte in range(8):
            value |= raw[8 * beat + byte] << (8 * byte)
            value |= raw[512 + 8 * beat + byte] << (8 * (byte + 8))
        beats.append(value)
    return beats


def encode_block(table, weights, last_use=False, lanes=8):
    """Block record of 1,024 BF16 weights under a valid table."""
    book = table.codebook()
    exponents = [(weight >> 7) & 0xFF for weight in weights]
    raw = [((weight >> 8) & 0x80) | (weight & 0x7F) for weight in weights]
    chunks = [pack_words(lane_bits(book, [exponents[column] for column in lane_columns(lane, lanes)]))
              for lane in range(lanes)]
    return block_record(chunks, raw, last_use, lanes)


def join_weight(raw_byte, exponent):
    return ((raw_byte & 0x80) << 8) | ((exponent & 0xFF) << 7) | (raw_byte & 0x7F)


def block_lengths(header, lanes=8):
    return [(header >> (8 + 6 * lane)) & 0x3F for lane in range(lanes)]


def block_record_beats(header, lanes=8):
    return 1 + (sum(block_lengths(header, lanes)) + 3) // 4 + RAW_BEATS


# decoding

class Flags:
    TABLE_REJECTED = 1
    RECORD_ERROR = 2
    DECODE_ERROR = 4
    CHUNK_OVERRUN = 8


def decode_lane(chunk, columns, limits, offsets, entries):
    """Exponents of one lane's columns of a block and the flags that they raise."""
    bits = "".join(format(word, "032b") for word in chunk)
    end = len(bits)
    position = 0
    flags = 0
    exponents = []
    overrun = False
    for _ in range(columns):
        if overrun:
            exponents.append(0)
            continue
        window = int(bits[position:position + MAX_LENGTH].ljust(MAX_LENGTH, "0"), 2)
        length = next((index + 1 for index in range(MAX_LENGTH) if window < limits[index]), None)
        if length is None:
            flags |= Flags.DECODE_ERROR
            length = MAX_LENGTH
            exponent = 0
        else:
            rank = ((window >> (MAX_LENGTH - length)) + offsets[length - 1]) % MAX_CODES
            exponent = entries[rank]
        if position + length > end:
            flags |= Flags.CHUNK_OVERRUN
            overrun = True
            exponent = 0
        exponents.append(exponent)
        position += length
    return exponents, flags


class Decoder:
    """The stream as the block takes it: records in, rows of weights and flags out.

    A record that stops the port (table_rejected or record_error) is taken to be its header alone, which holds
    only when the port took no beat after that header before the flags were cleared.
    """

    def __init__(self, lanes=8):
        self.lanes = lanes
        self.table = None
        self.row_blocks = 8
        self.row = None
        self.flags = 0
        self.events = []
        self.blocks_taken = 0

    def set_row_blocks(self, value):
        self.row_blocks = value if value else 8

    def feed(self, beats):
        """Decode a list of beats that starts on a record boundary and ends on one."""
        index = 0
        while index < len(beats):
            header = beats[index]
            kind = header & 0xF
            if kind == TYPE_TABLE:
                index += self._table(header, beats[index + 1:index + TABLE_BEATS])
            elif kind == TYPE_BLOCK:
                index += self._block(header, beats[index:])
            else:
                self._error(Flags.RECORD_ERROR, "unknown record type")
                index += 1
        return self.events

    def _error(self, flag, reason):
        self.flags |= flag
        self.events.append(("error", flag, reason))

    def _table(self, header, body):
        if self.row is not None:
            self._error(Flags.RECORD_ERROR, "table record inside a row")
            return 1
        counts = [(header >> (16 + 7 * index)) & 0x7F for index in range(MAX_LENGTH)]
        entries = []
        for beat in body:
            entries.extend((beat >> (8 * byte)) & 0xFF for byte in range(16))
        table = Table(counts, entries[:sum(counts)] if len(entries) >= 64 else [], entries)
        if not table.valid:
            self.table = None
            self._error(Flags.TABLE_REJECTED, "table rejected")
            return 1
        if len(body) != TABLE_BEATS - 1:
            raise ValueError("table record cut short")
        self.table = table
        self.events.append(("table", table))
        return TABLE_BEATS

    def _block(self, header, beats):
        if self.table is None:
            self._error(Flags.RECORD_ERROR, "block record with no valid table")
            return 1
        lengths = block_lengths(header, self.lanes)
        total = sum(lengths)
        count = block_record_beats(header, self.lanes)
        if len(beats) < count:
            raise ValueError("block record cut short")
        self.blocks_taken += 1

        words = []
        for beat in beats[1:1 + (total + 3) // 4]:
            words.extend((beat >> (32 * slot)) & 0xFFFFFFFF for slot in range(4))
        chunks = [[] for _ in range(self.lanes)]
        position = 0
        for round_index in range(max(lengths, default=0)):
            for lane in range(self.lanes):
                if lengths[lane] > round_index:
                    chunks[lane].append(words[position])
                    position += 1

        raw = [0] * BLOCK_COLUMNS
        for beat_index, beat in enumerate(beats[count - RAW_BEATS:count]):
            for byte in range(16):
                value = (beat >> (8 * byte)) & 0xFF
                column = 8 * beat_index + byte if byte < 8 else 512 + 8 * beat_index + byte - 8
                raw[column] = value

        limits, offsets = self.table.limits()
        entries = self.table.rank_table()
        exponents = [0] * BLOCK_COLUMNS
        for lane in range(self.lanes):
            columns = lane_columns(lane, self.lanes)
            decoded, flags = decode_lane(chunks[lane], len(columns), limits, offsets, entries)
            if flags:
                self._error(flags, f"lane {lane}")
            for column, exponent in zip(columns, decoded):
                exponents[column] = exponent

        weights = [join_weight(raw[column], exponents[column]) for column in range(BLOCK_COLUMNS)]
        if self.row is None:
            self.row = {"weights": [], "last_use": bool(header & 0x10), "blocks": self.row_blocks}
        self.row["weights"].extend(weights)
        if len(self.row["weights"]) == self.row["blocks"] * BLOCK_COLUMNS:
            self.events.append(("row", self.row["weights"], self.row["last_use"]))
            self.row = None
        return count


# arithmetic

def bf16_fields(value):
    return (value >> 15) & 1, (value >> 7) & 0xFF, value & 0x7F


def fp32_fields(value):
    return (value >> 31) & 1, (value >> 23) & 0xFF, value & 0x7FFFFF


def fp32_pack(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def round_pack(sign, magnitude, scale):
    """FP32 of (-1)^sign * magnitude * 2^scale, magnitude > 0, rounded to nearest even.

    The exponent range is unbounded while rounding; a result below the normal range is then a zero of its sign
    and one above it an infinity.
    """
    width = magnitude.bit_length()
    shift = width - 24
    if shift > 0:
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept >> 24:
            kept >>= 1
            shift += 1
    else:
        kept = magnitude << -shift
    exponent = scale + shift + 23 + 127
    if exponent < 1:
        return fp32_pack(sign, 0, 0)
    if exponent > 254:
        return fp32_pack(sign, 255, 0)
    return fp32_pack(sign, exponent, kept & 0x7FFFFF)


def bf16_product(activation, weight):
    """Exact FP32 product of two BF16 values."""
    sign_a, exponent_a, mantissa_a = bf16_fields(activation)
    sign_w, exponent_w, mantissa_w = bf16_fields(weight)
    sign = sign_a ^ sign_w
    nan_a = exponent_a == 255 and mantissa_a != 0
    nan_w = exponent_w == 255 and mantissa_w != 0
    if nan_a or nan_w:
        return CANONICAL_NAN
    infinite_a = exponent_a == 255
    infinite_w = exponent_w == 255
    zero_a = exponent_a == 0
    zero_w = exponent_w == 0
    if (infinite_a and zero_w) or (infinite_w and zero_a):
        return CANONICAL_NAN
    if infinite_a or infinite_w:
        return fp32_pack(sign, 255, 0)
    if zero_a or zero_w:
        return fp32_pack(sign, 0, 0)
    significand = (0x80 | mantissa_a) * (0x80 | mantissa_w)
    return round_pack(sign, significand, exponent_a + exponent_w - 254 - 14)


def fp32_add(left, right):
    """FP32 sum with flush-to-zero and the canonical NaN."""
    sign_l, exponent_l, fraction_l = fp32_fields(left)
    sign_r, exponent_r, fraction_r = fp32_fields(right)
    if (exponent_l == 255 and fraction_l) or (exponent_r == 255 and fraction_r):
        return CANONICAL_NAN
    if exponent_l == 255 and exponent_r == 255:
        return fp32_pack(sign_l, 255, 0) if sign_l == sign_r else CANONICAL_NAN
    if exponent_l == 255:
        return fp32_pack(sign_l, 255, 0)
    if exponent_r == 255:
        return fp32_pack(sign_r, 255, 0)

    zero_l = exponent_l == 0
    zero_r = exponent_r == 0
    if zero_l and zero_r:
        return fp32_pack(sign_l & sign_r, 0, 0)
    if zero_l:
        return fp32_pack(sign_r, exponent_r, fraction_r)
    if zero_r:
        return fp32_pack(sign_l, exponent_l, fraction_l)

    # exact sum on a common scale
    scale = min(exponent_l, exponent_r)
    value_l = (0x800000 | fraction_l) << (exponent_l - scale)
    value_r = (0x800000 | fraction_r) << (exponent_r - scale)
    total = (-value_l if sign_l else value_l) + (-value_r if sign_r else value_r)
    if total == 0:
        return POSITIVE_ZERO
    return round_pack(int(total < 0), abs(total), scale - 127 - 23)


def row_result(weights, activations, lanes=8):
    """FP32 result of one row: four interleaved partial sums a lane, then the fixed reduction tree."""
    partial = [[POSITIVE_ZERO] * 4 for _ in range(8)]
    counts = [0] * lanes
    for column, weight in enumerate(weights):
        lane = (column % BLOCK_COLUMNS) % lanes
        slot = counts[lane] % 4
        counts[lane] += 1
        partial[lane][slot] = fp32_add(partial[lane][slot], bf16_product(activations[column], weight))
    lane_sums = [fp32_add(fp32_add(sums[0], sums[1]), fp32_add(sums[2], sums[3])) for sums in partial]
    low = fp32_add(fp32_add(lane_sums[0], lane_sums[1]), fp32_add(lane_sums[2], lane_sums[3]))
    high = fp32_add(fp32_add(lane_sums[4], lane_sums[5]), fp32_add(lane_sums[6], lane_sums[7]))
    return fp32_add(low, high)


def activation_words(values):
    """128-bit activation beats, column 8j + n in bits 16n+15:16n of word j."""
    words = []
    for start in range(0, len(values), 8):
        word = 0
        for offset, value in enumerate(values[start:start + 8]):
            word |= value << (16 * offset)
        words.append(word)
    return words
