"""Writes the testbench cases under tests/cases/NAME/.

Each case has stream.hex (128-bit weight beats), act.hex (128-bit activation words of every load in turn),
expect.hex (FP32 row results in row order) and script.hex (64-bit commands: op in bits 63:56, a in 55:32,
b in 31:0). The seeds are fixed, so the files only change with this script or the model.
"""

import argparse
import math
import os
import random
import shutil
import struct
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import wde_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

OPS = {
    "END": 0x00, "SEND": 0x01, "WAIT_SENT": 0x02, "JUMP": 0x03, "WAIT_RESULTS": 0x04, "SKIP_RESULTS": 0x05,
    "WAIT_CYCLES": 0x06, "RING_WRITE": 0x07, "RING_READ": 0x08, "EXPECT": 0x09, "MASK": 0x0A, "LOAD": 0x0B,
    "WAIT_LOADS": 0x0C, "R_MODE": 0x0D, "W_GAP": 0x0E, "A_GAP": 0x0F, "W_QUIET": 0x10, "A_QUIET": 0x11,
    "CORE_RESET": 0x12, "CORE_RELEASE": 0x13, "RING_RESET": 0x14, "RING_RELEASE": 0x15, "INTERVAL": 0x16,
    "ROW_CYCLES": 0x17, "BLOCK_BITS": 0x18, "LOAD_AFTER": 0x19, "LIMIT": 0x1A, "RING_POST_WRITE": 0x1B,
    "RING_POST_READ": 0x1C, "RING_WAIT": 0x1D, "RING_CYCLES": 0x1E, "RING_FRAME": 0x1F, "RING_PAIR": 0x20,
    "EXPECT_DONE": 0x21, "CHECK_ROWS": 0x22, "ROWS_AT_RESET": 0x23, "WAIT_SENT_WITHIN": 0x24,
    "WAIT_LOAD_START": 0x25, "WAIT_LOAD": 0x26, "CTRL_AFTER_RESET": 0x27, "W_MAX": 0x28, "RESET_READ": 0x29,
    "STREAM_BITS": 0x2A, "DRAIN": 0x2B, "CASE": 0x7F,
}

REG_ID = 0
REG_CTRL = 1
REG_STATUS = 2
REG_ROWS = 3
REG_BLOCKS = 4

CTRL_RESET = 0x04000800
ID_VALUE = 0x57444508
STATUS_MASK = 0x0000070F
CTRL_MASK = 0x07FF0F01

TABLES_VALID = 0x100
VECTOR_LOADED = 0x200
ROW_ACTIVE = 0x400

LIMIT_ROW_CYCLES = 1040
FILL = 16
TENSOR_GAP = 80

# cycles from a row's last beat to its result at each lane count
DRAIN_CYCLES = {8: 123, 7: 134, 6: 146}

# reset sweeps, in cycles of their own clock: the core reset from the load on, past both crossings, and the ring
# reset from four cycles before the frame on
SWEEP_CORE_CYCLES = 75
SWEEP_RING_CYCLES = 18
LOAD_EDGE = 2


def ctrl_value(row_blocks, act_beats, enable=1):
    return enable | ((row_blocks & 0xF) << 8) | ((act_beats & 0x7FF) << 16)


def float_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


# data

def gaussian_exponents(sigma, values):
    """Probability of each exponent field for Gaussian weights of deviation sigma."""
    def below(magnitude):
        return math.erf(magnitude / (sigma * math.sqrt(2)))

    return {value: below(2.0 ** (value - 126)) - below(2.0 ** (value - 127)) for value in values}


LLM_VALUES = list(range(0x44, 0x84))
LLM_PROBABILITY = gaussian_exponents(0.02, LLM_VALUES)


def llm_histogram():
    return {value: max(1, round(probability * (1 << 20))) for value, probability in LLM_PROBABILITY.items()}


def draw(rng, probabilities):
    values = list(probabilities)
    return rng.choices(values, weights=[probabilities[value] for value in values])[0]


def fill_lane(rng, book, probabilities, words, columns=128):
    """Exponents for one lane whose codes need exactly words 32-bit words."""
    exponents = [draw(rng, probabilities) for _ in range(columns)]
    lengths = sorted({length for _, length in book.values()})
    by_length = {length: sorted(value for value, (_, size) in book.items() if size == length) for length in lengths}
    low = 32 * (words - 1)
    high = 32 * words
    if not columns * lengths[0] <= high or not columns * lengths[-1] > low:
        raise ValueError(f"{words} words cannot be reached")
    total = sum(book[value][1] for value in exponents)
    while not low < total <= high:
        index = rng.randrange(columns)
        size = book[exponents[index]][1]
        choices = [length for length in lengths if (length < size if total > high else length > size)]
        if not choices:
            continue
        step = rng.choice(choices)
        exponents[index] = rng.choice(by_length[step])
        total += step - size
    return exponents


def code_at_offset(rng, table, length, index, residue, columns=128):
    """Exponents of one lane whose code at index has the given length and starts at a bit offset equal to
    residue modulo 32. The 31 codes before it are of length 1 or 2 and set the offset."""
    book = table.codebook()
    by_length = {}
    for value, (_, size) in book.items():
        by_length.setdefault(size, []).append(value)
    values = [rng.choice(sorted(book)) for _ in range(columns)]
    values[index] = rng.choice(sorted(by_length[length]))
    before = sum(book[value][1] for value in values[:index - 31])
    longer = (residue - before - 31) % 32
    for position, step in enumerate(rng.sample(range(31), 31)):
        values[index - 31 + step] = by_length[2 if position < longer else 1][0]
    assert sum(book[value][1] for value in values[:index]) % 32 == residue
    return values


def random_raw(rng):
    return [rng.getrandbits(8) for _ in range(model.BLOCK_COLUMNS)]


def block_from_lanes(lane_exponents, raw):
    """The 1,024 weights of a block from each lane's exponents in column order."""
    exponents = [0] * model.BLOCK_COLUMNS
    for lane, values in enumerate(lane_exponents):
        for column, value in zip(model.lane_columns(lane, 8), values):
            exponents[column] = value
    return [model.join_weight(raw[column], exponents[column]) for column in range(model.BLOCK_COLUMNS)]


def block_for_words(rng, table, probabilities, words):
    book = table.codebook()
    lanes = [fill_lane(rng, book, probabilities, count) for count in words]
    return block_from_lanes(lanes, random_raw(rng))


def block_random(rng, probabilities):
    exponents = [draw(rng, probabilities) for _ in range(model.BLOCK_COLUMNS)]
    raw = random_raw(rng)
    return [model.join_weight(raw[column], exponents[column]) for column in range(model.BLOCK_COLUMNS)]


def gaussian_bf16(rng):
    return float_bits(rng.gauss(0.0, 1.0)) >> 16


def gaussian_vector(rng, words):
    return [gaussian_bf16(rng) for _ in range(8 * words)]


def workload_words(rng):
    """Chunk lengths of a record of 116 to 120 beats, so 14.5 to 15 bits a weight."""
    while True:
        words = [rng.choice((25, 26, 27)) for _ in range(8)]
        if 201 <= sum(words) <= 220:
            return words


# case builder

class Case:

    def __init__(self, name, seed, watchdog_us, lanes=8):
        self.name = name
        self.lanes = lanes
        self.rng = random.Random(seed)
        self.stream = []
        self.act = []
        self.script = []
        self.rows = []
        self.vectors = []
        self.epoch = 0
        self.loads = 0
        self.decoder = model.Decoder(lanes)
        self.row_blocks = 8
        self.op("CASE", watchdog_us, 0)

    def op(self, name, a=0, b=0):
        if not 0 <= a < 1 << 24 or not 0 <= b < 1 << 32:
            raise ValueError(f"{name} argument out of range")
        self.script.append((OPS[name] << 56) | (a << 32) | b)

    @property
    def position(self):
        return len(self.stream)

    def add(self, beats, flags=0):
        """Append whole records; flags are those that these records must raise."""
        self.decoder.flags = 0
        for event in self.decoder.feed(beats):
            if event[0] == "row":
                self.rows.append((event[1], event[2], self.epoch))
        self.decoder.events = []
        if self.decoder.flags != flags:
            raise AssertionError(f"{self.name}: flags {self.decoder.flags:#x}, expected {flags:#x}")
        start = self.position
        self.stream.extend(beats)
        return start, self.position

    def send(self, end=None):
        self.op("SEND", 0, self.position if end is None else end)

    def ctrl(self, row_blocks, act_beats, enable=1):
        """A CTRL write, then time for it to reach the core (100 ns) before the next row or load."""
        self.row_blocks = row_blocks
        self.decoder.set_row_blocks(row_blocks)
        self.op("RING_WRITE", REG_CTRL, ctrl_value(row_blocks, act_beats, enable))
        self.op("WAIT_CYCLES", 0, 150)

    def expect_register(self, address, value, mask=0xFFFFFFFF):
        # the status crossing is resent every few ring cycles, so counters are read at three phases of it
        for gap in range(3 if address in (REG_ROWS, REG_BLOCKS) else 1):
            if gap:
                self.op("RING_CYCLES", 0, gap)
            self.op("RING_READ", address)
            self.op("MASK", 0, mask)
            self.op("EXPECT", 0, value)

    def expect_status(self, value, mask=STATUS_MASK):
        self.op("WAIT_CYCLES", 0, 150)
        self.expect_register(REG_STATUS, value, mask)

    def clear_flags(self, flags, state):
        self.op("RING_WRITE", REG_STATUS, flags)
        self.expect_status(state)

    def load(self, values):
        """Offer a load of a vector; rows take vectors in load order."""
        words = model.activation_words(values)
        self.op("LOAD", len(words), len(self.act))
        self.act.extend(words)
        self.vectors.append((values, self.epoch))
        self.loads += 1
        return self.loads - 1

    def word_load(self, offset):
        """Offer a one-word load of act word offset that no row uses, and wait until it is taken."""
        self.op("LOAD", 1, offset)
        self.op("WAIT_LOAD", self.loads)
        self.loads += 1

    def core_reset(self):
        self.epoch += 1
        self.decoder = model.Decoder(self.lanes)
        self.decoder.set_row_blocks(self.row_blocks)

    def row_index(self):
        return len(self.rows)

    def results(self):
        expected = []
        for epoch in range(self.epoch + 1):
            vectors = [values for values, when in self.vectors if when == epoch]
            current = 0
            for weights, last_use, when in self.rows:
                if when != epoch:
                    continue
                if current < len(vectors):
                    expected.append(model.row_result(weights, vectors[current], self.lanes))
                else:
                    # a row that no load can serve; it is dropped by a reset before it can start
                    expected.append(0xFFFFFFFF)
                if last_use:
                    current += 1
        return expected

    def write(self, folder):
        self.op("END", 0, len(self.rows))
        path = os.path.join(folder, self.name)
        os.makedirs(path, exist_ok=True)
        files = {
            "stream.hex": (self.stream, 32),
            "act.hex": (self.act, 32),
            "expect.hex": (self.results(), 8),
            "script.hex": (self.script, 16),
        }
        for file_name, (values, digits) in files.items():
            with open(os.path.join(path, file_name), "w") as handle:
                for value in values or [0]:
                    handle.write(f"{value:0{digits}x}\n")


def row_records(case, blocks, last_use=False, table=None):
    """Block records of one row from lists of 1,024 weights."""
    table = table or case.table
    beats = []
    for index, weights in enumerate(blocks):
        beats.extend(model.encode_block(table, weights, last_use and index == 0))
    return beats


# cases

def workload():
    case = Case("workload", 101, 40)
    case.table = model.Table.from_histogram(llm_histogram())
    # rows drawn wider than the table's histogram, to load the stream at its 15-bit limit
    mixture = {value: 0.5 * LLM_PROBABILITY[value] + 0.5 / len(LLM_VALUES) for value in LLM_VALUES}

    case.ctrl(8, 1024)
    case.load(gaussian_vector(case.rng, 1024))
    case.add(case.table.record())
    first_block = case.position
    rows = 5
    for _ in range(rows):
        blocks = [block_for_words(case.rng, case.table, mixture, workload_words(case.rng)) for _ in range(8)]
        case.add(row_records(case, blocks))
    case.send()
    case.op("WAIT_RESULTS", 0, rows)
    case.op("WAIT_CYCLES", 0, 300)
    case.op("CHECK_ROWS")
    case.expect_register(REG_BLOCKS, 8 * rows)
    case.expect_status(TABLES_VALID | VECTOR_LOADED)
    case.op("LIMIT", 0, LIMIT_ROW_CYCLES)
    case.op("ROW_CYCLES", 0, rows - 1)
    case.op("BLOCK_BITS", first_block, case.position)
    return case


def skewed_words(long_lanes):
    """Chunk lengths of a 120-beat record with the given lanes at 40 words."""
    rest = 220 - 40 * len(long_lanes)
    others = [lane for lane in range(8) if lane not in long_lanes]
    words = [0] * 8
    for index, lane in enumerate(others):
        words[lane] = rest // len(others) + (1 if index < rest % len(others) else 0)
    for lane in long_lanes:
        words[lane] = 40
    return words


def skew_block(rng, table, words):
    book = table.codebook()
    longest = max(length for _, length in book.values())
    assert longest == 10
    ten = {value: 1.0 for value, (_, length) in book.items() if length == 10}
    lanes = []
    for count in words:
        if count == 40:
            lanes.append([rng.choice(sorted(ten)) for _ in range(128)])
        else:
            lanes.append(fill_lane(rng, book, LLM_PROBABILITY, count))
    return block_from_lanes(lanes, random_raw(rng))


def skew():
    case = Case("skew", 202, 30)
    case.table = model.Table.from_histogram(llm_histogram())
    case.ctrl(8, 1024)
    case.load(gaussian_vector(case.rng, 1024))
    case.add(case.table.record())

    unequal = [
        [12, 12, 10, 10, 10, 10, 10, 10],
        [10, 10, 10, 10, 10, 10, 12, 12],
        [12, 10, 12, 10, 12, 10, 12, 10],
        [9, 9, 9, 9, 9, 9, 9, 14],
        [14, 9, 9, 9, 9, 9, 9, 9],
        [13, 13, 13, 9, 9, 9, 9, 9],
        [11, 12, 13, 14, 10, 9, 12, 11],
        [9, 10, 11, 12, 13, 14, 15, 16],
    ]
    rows = [
        [skew_block(case.rng, case.table, skewed_words([block])) for block in range(8)],
        [block_for_words(case.rng, case.table, LLM_PROBABILITY, words) for words in unequal],
        [skew_block(case.rng, case.table, skewed_words([7 - block])) for block in range(8)],
        [skew_block(case.rng, case.table, skewed_words([block, (block + 3) % 8])) for block in range(8)],
    ]
    for blocks in rows:
        records = row_records(case, blocks)
        case.add(records)
    case.send()
    case.op("WAIT_RESULTS", 0, len(rows))
    for row in range(1, len(rows)):
        case.op("INTERVAL", row, 8 * 128 + FILL)
    case.op("WAIT_CYCLES", 0, 200)
    case.expect_register(REG_BLOCKS, 8 * len(rows))
    return case


def long_chunk_block(rng, table, words):
    """A block whose chunks carry extra words past their codes."""
    book = table.codebook()
    weights = block_random(rng, LLM_PROBABILITY)
    exponents = [(weight >> 7) & 0xFF for weight in weights]
    raw = [((weight >> 8) & 0x80) | (weight & 0x7F) for weight in weights]
    chunks = []
    for lane in range(8):
        bits = model.lane_bits(book, [exponents[column] for column in model.lane_columns(lane, 8)])
        chunk = model.pack_words(bits)
        assert len(chunk) <= words
        chunk += [rng.getrandbits(32) for _ in range(words - len(chunk))]
        chunks.append(chunk)
    return weights, model.block_record(chunks, raw)


def mixed():
    case = Case("mixed", 303, 30)
    case.table = model.Table.from_histogram(llm_histogram())
    case.ctrl(4, 512)
    case.load(gaussian_vector(case.rng, 512))
    case.add(case.table.record())
    book = case.table.codebook()
    ten = sorted(value for value, (_, length) in book.items() if length == 10)

    def all_ten():
        return block_from_lanes([[case.rng.choice(ten) for _ in range(128)] for _ in range(8)], random_raw(case.rng))

    kinds = ["ten", "long", "short", "limit"]
    for row in range(3):
        order = kinds[row:] + kinds[:row]
        beats = []
        cycles = 0
        for kind in order:
            if kind == "ten":
                record = model.encode_block(case.table, all_ten())
            elif kind == "long":
                record = long_chunk_block(case.rng, case.table, 50)[1]
            elif kind == "short":
                record = model.encode_block(case.table, block_for_words(case.rng, case.table, LLM_PROBABILITY,
                                                                         [9, 10, 9, 10, 9, 10, 9, 10]))
            else:
                record = model.encode_block(case.table, block_for_words(case.rng, case.table, LLM_PROBABILITY,
                                                                         skewed_words([2])))
            beats.extend(record)
            cycles += max(128, len(record))
        case.add(beats)
        case.row_cycles = cycles
    case.send()
    case.op("WAIT_RESULTS", 0, 3)
    for row in (1, 2):
        case.op("INTERVAL", row, case.row_cycles + FILL)
    return case


# code counts whose offsets, taken together, give every bit of OFF[L] both values for every length
SWEEP_COUNTS = [
    [1, 1, 0, 2, 1, 1, 1, 2, 2, 53],
    [0, 1, 2, 4, 3, 4, 2, 2, 34, 4],
    [0, 0, 3, 2, 1, 19, 2, 1, 15, 21],
    [0, 0, 0, 1, 26, 2, 3, 0, 5, 1],
    [0, 0, 0, 0, 3, 0, 4, 0, 0, 4],
]


def every_code_block(rng, table):
    """A block in which every lane decodes each code of the table at least once."""
    lanes = []
    for _ in range(8):
        values = list(table.exponents) + [rng.choice(table.exponents) for _ in range(128 - table.total)]
        rng.shuffle(values)
        lanes.append(values)
    return block_from_lanes(lanes, random_raw(rng))


def tensors():
    case = Case("tensors", 404, 30)
    rng = case.rng
    case.ctrl(1, 128)
    case.load(gaussian_vector(rng, 128))

    first = model.Table.from_histogram(llm_histogram())
    single = model.Table.from_histogram({0x7B: 1})
    narrow = {value: rng.randint(1, 50) for value in range(0x74, 0x80)}
    incomplete = model.Table.from_lengths({value: 5 if value < 0x7C else 4 for value in narrow})
    incomplete.filler = [rng.getrandbits(8) for _ in range(64)]
    assert incomplete.valid and incomplete.kraft < 1024

    rows_before = []
    for table, count, last in ((first, 2, False), (single, 2, False), (incomplete, 2, True), (first, 1, True)):
        case.add(table.record())
        if table is single:
            probabilities = {0x7B: 1.0}
        elif table is incomplete:
            probabilities = {value: 1.0 for value in narrow}
        else:
            probabilities = LLM_PROBABILITY
        rows_before.append(case.row_index())
        for index in range(count):
            weights = block_random(rng, probabilities)
            case.add(model.encode_block(table, weights, last and index == count - 1))
        if table is incomplete:
            case.load(gaussian_vector(rng, 128))
    case.send()
    case.op("WAIT_RESULTS", 0, case.row_index())
    for row in rows_before[1:3]:
        case.op("INTERVAL", row, 128 + TENSOR_GAP + FILL)
    case.op("WAIT_CYCLES", 0, 200)
    case.expect_register(REG_BLOCKS, case.row_index())
    case.expect_status(TABLES_VALID)

    # tables in which every offset bit of every code length takes both values, each written with the
    # stream idle behind it, and one block each that decodes every code in every lane
    values = rng.sample(range(0x60, 0xA0), 64)
    covered = set()
    case.load(gaussian_vector(rng, 128))
    for index, counts in enumerate(SWEEP_COUNTS):
        table = model.Table(counts, values[:sum(counts)], values)
        _, offsets = table.limits()
        covered |= {(length, bit, offsets[length - 1] >> bit & 1)
                    for length in range(1, 11) if counts[length - 1] for bit in range(6)}
        case.add(table.record())
        case.send()
        case.op("WAIT_SENT")
        case.op("WAIT_CYCLES", 0, 150)
        case.add(model.encode_block(table, every_code_block(rng, table), index == len(SWEEP_COUNTS) - 1))
        case.send()
        rng.shuffle(values)
    # OFF[1] is always 0
    assert len(covered) == 2 * 6 * 9 + 6
    case.op("WAIT_RESULTS", 0, case.row_index())
    case.op("WAIT_CYCLES", 0, 200)
    case.expect_register(REG_BLOCKS, case.row_index())
    case.expect_status(TABLES_VALID)
    return case


def port_stop(case, header, flag, state, mask=STATUS_MASK):
    """A record that stops the port at its header, and the flag read."""
    case.add([header], flag)
    case.send()
    case.op("WAIT_SENT")
    case.expect_status(state | flag, mask)


def release_port(case, flag, quiet=200):
    case.send()
    case.op("W_QUIET", 0, quiet)
    case.op("RING_WRITE", REG_STATUS, flag)
    case.expect_status(0, flag)
    case.op("WAIT_SENT")


def malformed():
    case = Case("malformed", 505, 40)
    rng = case.rng
    complete = model.Table.from_histogram(llm_histogram())
    case.table = complete
    case.ctrl(1, 256)

    def block(last_use=False):
        return model.encode_block(complete, block_random(rng, LLM_PROBABILITY), last_use)

    # block before any table
    port_stop(case, block()[0], model.Flags.RECORD_ERROR, 0)
    case.add(complete.record())
    release_port(case, model.Flags.RECORD_ERROR)

    case.load(gaussian_vector(rng, 256))
    case.add(block())
    case.send()
    case.op("WAIT_RESULTS", 0, 1)
    case.expect_status(TABLES_VALID | VECTOR_LOADED)
    state = VECTOR_LOADED

    # rejected tables, and a block while no table is valid
    rejected = [
        [2, 1] + [0] * 8,
        [0] * 6 + [65, 0, 0, 0],
        [0] * 10,
        [1, 1, 1, 1, 1, 1, 1, 1, 1, 3],
    ]
    for counts in rejected:
        port_stop(case, model.table_record(counts, [0] * 64)[0], model.Flags.TABLE_REJECTED, state)
        case.add(block()[:1], model.Flags.RECORD_ERROR)
        release_port(case, model.Flags.TABLE_REJECTED)
        case.expect_status(state | model.Flags.RECORD_ERROR)
        case.clear_flags(model.Flags.RECORD_ERROR, state)

    case.add(complete.record())
    case.add(block())
    case.send()
    case.op("WAIT_RESULTS", 0, 2)
    state = TABLES_VALID | VECTOR_LOADED

    # unknown record types
    for kind in (0x0, 0x3, 0xF):
        header = kind | (rng.getrandbits(120) << 8)
        port_stop(case, header, model.Flags.RECORD_ERROR, state)
        case.add(block())
        release_port(case, model.Flags.RECORD_ERROR)
    case.op("WAIT_RESULTS", 0, 5)

    # table record inside a row
    case.op("WAIT_CYCLES", 0, 200)
    case.ctrl(2, 256)
    case.add(block())
    port_stop(case, complete.record()[0], model.Flags.RECORD_ERROR, state, STATUS_MASK & ~ROW_ACTIVE)
    case.add(block())
    release_port(case, model.Flags.RECORD_ERROR)
    case.op("WAIT_RESULTS", 0, 6)

    # a window that matches no code, under an incomplete table
    narrow = {value: rng.randint(1, 50) for value in range(0x74, 0x80)}
    incomplete = model.Table.from_lengths({value: 4 if value < 0x7A else 5 for value in narrow})
    assert incomplete.kraft < 1024
    limits, _ = incomplete.limits()
    case.add(incomplete.record())
    case.add(model.encode_block(incomplete, block_random(rng, {value: 1.0 for value in narrow})))
    weights = block_random(rng, {value: 1.0 for value in narrow})
    book = incomplete.codebook()
    raw = [((weight >> 8) & 0x80) | (weight & 0x7F) for weight in weights]
    chunks = []
    for lane in range(8):
        columns = model.lane_columns(lane, 8)
        bits = ""
        for index, column in enumerate(columns):
            if lane in (3, 6) and index in (5, 77):
                # ten bits at or above the last limit
                bits += format(rng.randint(limits[-1], 1023), "010b")
            else:
                bits += model.lane_bits(book, [(weights[column] >> 7) & 0xFF])
        chunks.append(model.pack_words(bits))
    case.add(model.block_record(chunks, raw), model.Flags.DECODE_ERROR)
    case.send()
    case.op("WAIT_RESULTS", 0, 7)
    case.expect_status(state | model.Flags.DECODE_ERROR)

    # chunks cut short, and a long one, under a complete table
    case.add(complete.record())
    weights = block_random(rng, LLM_PROBABILITY)
    book = complete.codebook()
    raw = [((weight >> 8) & 0x80) | (weight & 0x7F) for weight in weights]
    chunks = []
    for lane in range(8):
        bits = model.lane_bits(book, [(weights[column] >> 7) & 0xFF for column in model.lane_columns(lane, 8)])
        chunk = model.pack_words(bits)
        if lane == 5:
            chunk = chunk[:-2]
        elif lane == 1:
            chunk = []
        elif lane == 2:
            chunk += [rng.getrandbits(32) for _ in range(3)]
        chunks.append(chunk)
    case.add(model.block_record(chunks, raw), model.Flags.CHUNK_OVERRUN)
    case.add(block())
    case.send()
    case.op("WAIT_RESULTS", 0, 8)

    # each flag is cleared by its own bit only
    case.expect_status(state | model.Flags.DECODE_ERROR | model.Flags.CHUNK_OVERRUN)
    case.clear_flags(model.Flags.DECODE_ERROR, state | model.Flags.CHUNK_OVERRUN)
    case.clear_flags(model.Flags.CHUNK_OVERRUN, state)

    case.add(block() + block())
    case.send()
    case.op("WAIT_RESULTS", 0, 9)
    case.expect_status(state)

    # a second bad header right behind the first is flagged again once the first is cleared
    port_stop(case, 0x3 | (rng.getrandbits(120) << 8), model.Flags.RECORD_ERROR, state)
    case.add([0xE | (rng.getrandbits(120) << 8)], model.Flags.RECORD_ERROR)
    case.add(block() + block())
    case.send()
    case.op("W_QUIET", 0, 200)
    case.op("RING_WRITE", REG_STATUS, model.Flags.RECORD_ERROR)
    case.expect_status(state | model.Flags.RECORD_ERROR)
    release_port(case, model.Flags.RECORD_ERROR)
    case.op("WAIT_RESULTS", 0, case.row_index())
    case.ctrl(1, 256)

    # chunks cut inside a code of each length, and chunks whose last code of each length ends on the
    # chunk end, in every lane
    ladder = model.Table([1] * 9 + [2], rng.sample(range(0x70, 0x88), 11))
    case.add(ladder.record())
    book = ladder.codebook()
    for block_index in range(20):
        chunks = []
        lane_exponents = []
        for lane in range(8):
            length = (block_index + lane) % 10 + 1
            cut = (lane + block_index // 10) % 2 == 0
            index = rng.randrange(40, 120) if cut else 127
            # a cut code keeps length - 1 of its bits in the chunk
            residue = (33 - length if cut else 32 - length) % 32
            values = code_at_offset(rng, ladder, length, index, residue)
            chunk = model.pack_words(model.lane_bits(book, values))
            if cut:
                start = len(model.lane_bits(book, values[:index]))
                chunk = chunk[:(start + 31) // 32]
            lane_exponents.append(values)
            chunks.append(chunk)
        weights = block_from_lanes(lane_exponents, random_raw(rng))
        raw = [((weight >> 8) & 0x80) | (weight & 0x7F) for weight in weights]
        case.add(model.block_record(chunks, raw), model.Flags.CHUNK_OVERRUN)

    # a block whose chunks are all empty has no exponent beat
    raw = random_raw(rng)
    case.add(model.block_record([[] for _ in range(8)], raw), model.Flags.CHUNK_OVERRUN)
    case.add(model.encode_block(ladder, block_random(rng, {value: 1.0 for value in ladder.exponents})))

    # a window at or above the last limit in every lane, under incomplete tables
    for counts in SWEEP_COUNTS[2:] + [SWEEP_COUNTS[0], [1] * 10]:
        table = model.Table(counts, rng.sample(range(0x60, 0xA0), sum(counts)), rng.sample(range(1, 256), 64))
        limits, _ = table.limits()
        case.add(table.record())
        book = table.codebook()
        weights = block_random(rng, {value: 1.0 for value in table.exponents})
        raw = [((weight >> 8) & 0x80) | (weight & 0x7F) for weight in weights]
        chunks = []
        for lane in range(8):
            columns = model.lane_columns(lane, 8)
            bad = rng.randrange(8, 120)
            bits = model.lane_bits(book, [(weights[column] >> 7) & 0xFF for column in columns[:bad]])
            bits += format(limits[-1] if lane % 2 == 0 else rng.randint(limits[-1], 1023), "010b")
            bits += model.lane_bits(book, [(weights[column] >> 7) & 0xFF for column in columns[bad + 1:]])
            chunks.append(model.pack_words(bits))
        case.add(model.block_record(chunks, raw), model.Flags.DECODE_ERROR)
    case.send()
    case.op("WAIT_RESULTS", 0, case.row_index())
    flags = model.Flags.CHUNK_OVERRUN | model.Flags.DECODE_ERROR
    case.expect_status(state | flags)
    case.clear_flags(flags, state)
    return case


def activation():
    case = Case("act", 606, 40)
    rng = case.rng
    table = model.Table.from_histogram(llm_histogram())
    case.ctrl(1, 128)

    def row(last_use, blocks=1, marker_on_later=False):
        """Block records of a row; returns the start of each block and the row's end."""
        starts = []
        for index in range(blocks):
            flag = last_use if index == 0 else marker_on_later
            starts.append(case.add(model.encode_block(table, block_random(rng, LLM_PROBABILITY), flag))[0])
        return starts, case.position

    # a load offered during a row waits for the last_use row
    case.load(gaussian_vector(rng, 128))
    case.add(table.record())
    first, _ = row(False)
    case.send(first[0] + 20)
    case.op("WAIT_SENT")
    case.op("WAIT_LOAD", 0)
    waiting = case.load(gaussian_vector(rng, 128))
    case.op("A_QUIET", 0, 300)
    _, released = row(True)
    row(True)
    case.send()
    case.op("WAIT_RESULTS", 0, 3)
    case.op("LOAD_AFTER", waiting, released - 1)
    case.expect_status(TABLES_VALID)

    # a load between rows, and one more while that vector is held
    case.load(gaussian_vector(rng, 128))
    case.op("WAIT_LOADS")
    case.expect_status(TABLES_VALID | VECTOR_LOADED)
    waiting = case.load(gaussian_vector(rng, 128))
    case.op("A_QUIET", 0, 300)
    row(False)
    _, released = row(True)
    case.send()
    case.op("WAIT_RESULTS", 0, 5)
    case.op("LOAD_AFTER", waiting, released - 1)
    case.op("WAIT_LOADS")
    row(True)
    case.send()
    case.op("WAIT_RESULTS", 0, 6)

    # ACT_BEATS is read at the start of a load and ROW_BLOCKS at the start of a row
    case.op("WAIT_CYCLES", 0, 200)
    case.ctrl(2, 256)
    case.op("A_GAP", 0, 75)
    wide = case.load(gaussian_vector(rng, 256))
    case.op("WAIT_LOAD_START", wide)
    case.op("RING_WRITE", REG_CTRL, ctrl_value(2, 128))
    case.op("WAIT_LOADS")
    case.op("A_GAP", 0, 0)
    starts, _ = row(False, 2, True)
    case.send(starts[1] - 30)
    case.op("WAIT_SENT")
    case.ctrl(1, 128)
    case.op("WAIT_CYCLES", 0, 200)
    row(True)
    case.send()
    case.op("WAIT_RESULTS", 0, 8)
    case.expect_status(TABLES_VALID)
    return case


def backpressure():
    case = Case("backpressure", 707, 60)
    rng = case.rng
    table = model.Table.from_histogram(llm_histogram())
    case.ctrl(1, 128)
    case.load(gaussian_vector(rng, 128))
    case.add(table.record())
    spans = []
    for _ in range(10):
        spans.append(case.add(model.encode_block(table, block_random(rng, LLM_PROBABILITY))))

    case.op("R_MODE", 0, 2)
    case.send()
    case.op("WAIT_CYCLES", 0, 2500)
    case.op("W_QUIET", 0, 500)
    # four rows outstanding: the fifth row may fill its rings but takes no raw beat beyond the skid buffer
    case.op("W_MAX", 0, spans[4][1] - 64 + 16)
    case.op("CHECK_ROWS")
    case.expect_status(TABLES_VALID | VECTOR_LOADED, TABLES_VALID | VECTOR_LOADED)
    case.op("R_MODE", 0, 1)
    case.op("W_GAP", 0, 30)
    case.op("WAIT_RESULTS", 0, 10)

    for _ in range(8):
        case.add(model.encode_block(table, block_random(rng, LLM_PROBABILITY)))
    case.op("R_MODE", 0, 2)
    case.send()
    case.op("WAIT_CYCLES", 0, 3000)
    case.op("R_MODE", 0, 1)
    case.op("WAIT_RESULTS", 0, 18)
    case.op("WAIT_CYCLES", 0, 300)
    case.op("CHECK_ROWS")
    return case


def core_reset():
    case = Case("core_reset", 808, 80)
    rng = case.rng
    table = model.Table.from_histogram(llm_histogram())

    def rows(count, blocks, last_use=False):
        """Rows of block records; returns the start of each block of the last row."""
        for _ in range(count):
            starts = []
            for block in range(blocks):
                weights = block_random(rng, LLM_PROBABILITY)
                starts.append(case.add(model.encode_block(table, weights, last_use and block == 0))[0])
        return starts

    def reset(release=16, vector=True, check_rows=False):
        """A core reset; the next table header is offered through it and must be taken soon after."""
        case.op("CORE_RESET")
        case.core_reset()
        start = case.add(table.record())[0]
        case.op("JUMP", 0, start)
        case.op("SEND", 0, start + 1)
        if vector:
            case.load(gaussian_vector(rng, 256))
        if check_rows:
            case.op("RING_POST_READ", REG_ROWS)
        case.op("CORE_RELEASE", 0, release)
        if check_rows:
            case.op("RING_WAIT")
            case.op("EXPECT_DONE", 0, 1)
            case.op("ROWS_AT_RESET")
        case.op("SKIP_RESULTS", 0, case.row_index())
        case.op("RESET_READ")
        case.op("WAIT_SENT_WITHIN", 0, 260)

    case.ctrl(2, 256)
    case.load(gaussian_vector(rng, 256))
    case.add(table.record())
    rows(4, 2)

    # in mid-traffic, with gaps and backpressure
    case.op("W_GAP", 0, 20)
    case.op("R_MODE", 0, 1)
    case.send()
    case.op("WAIT_RESULTS", 0, 1)
    case.op("WAIT_CYCLES", 0, 150)
    reset(check_rows=True)
    rows(2, 2)
    case.send()
    case.op("WAIT_RESULTS", 0, case.row_index())
    case.op("WAIT_CYCLES", 0, 300)
    case.op("CHECK_ROWS")
    case.expect_status(TABLES_VALID | VECTOR_LOADED)

    # lanes stalled with full buffers, the source stopped in a raw section
    case.op("R_MODE", 0, 0)
    case.op("W_GAP", 0, 0)
    rows(1, 2)
    case.send(case.position - 30)
    case.op("WAIT_SENT")
    case.op("WAIT_CYCLES", 0, 400)
    case.expect_status(TABLES_VALID | VECTOR_LOADED | ROW_ACTIVE)
    reset(release=40, vector=False)
    case.expect_status(0, 0x60F)

    # lanes stalled with no vector, the stream held behind the full rings
    rows(1, 2)
    case.send()
    case.op("WAIT_CYCLES", 0, 400)
    case.expect_status(TABLES_VALID, 0x30F)
    reset()
    rows(1, 2)
    case.send()
    case.op("WAIT_RESULTS", 0, case.row_index())

    # a core reset in each cycle of a ring frame and its crossing
    for step in range(12):
        row_blocks = 1 + step % 2
        if step < 11:
            case.op("RING_POST_WRITE", REG_CTRL, ctrl_value(row_blocks, 256))
        else:
            case.op("RING_POST_READ", REG_STATUS)
        case.op("RING_CYCLES", 0, step)
        case.op("CORE_RESET")
        case.core_reset()
        start = case.add(table.record())[0]
        case.op("JUMP", 0, start)
        case.op("SEND", 0, start + 1)
        case.load(gaussian_vector(rng, 256))
        case.op("CORE_RELEASE", 0, 16)
        case.op("RING_WAIT")
        case.op("EXPECT_DONE", 0, 1)
        if step < 11:
            case.row_blocks = row_blocks
            case.decoder.set_row_blocks(row_blocks)
            case.expect_register(REG_CTRL, ctrl_value(row_blocks, 256), CTRL_MASK)
        case.op("SKIP_RESULTS", 0, case.row_index())
        case.op("RESET_READ")
        case.op("WAIT_SENT_WITHIN", 0, 260)
        case.op("WAIT_CYCLES", 0, 250)
        rows(1, case.row_blocks)
        case.send()
        case.op("WAIT_RESULTS", 0, case.row_index())

    # every port busy when the pin falls, with the store empty and three results held at the port
    case.ctrl(1, 128)
    rows(1, 1, last_use=True)
    case.add(table.record())
    case.load(gaussian_vector(rng, 128))
    rows(1, 1, last_use=True)
    case.send()
    case.op("WAIT_RESULTS", 0, case.row_index())
    case.op("R_MODE", 0, 2)
    case.load(gaussian_vector(rng, 128))
    rows(2, 1)
    rows(1, 1, last_use=True)
    case.send()
    case.op("WAIT_SENT")
    case.op("WAIT_CYCLES", 0, 600)

    # The pin falls just after an edge, and a table, a load and r_ready follow from the second edge on. The
    # ports take beats and results on the second and third edges, which the reset then drops, and must take
    # nothing on the fourth.
    case.op("CORE_RESET", 1)
    case.core_reset()
    start = case.add(table.record())[0]
    case.op("JUMP", 0, start)
    case.send()
    case.load(gaussian_vector(rng, 128))
    case.op("R_MODE", 0, 0)
    case.op("CORE_RELEASE", 0, 16)
    case.op("SKIP_RESULTS", 0, case.row_index())
    case.op("RESET_READ")
    case.op("WAIT_SENT_WITHIN", 0, 260)
    rows(1, 1, last_use=True)
    case.send()
    case.op("WAIT_RESULTS", 0, case.row_index())
    case.op("WAIT_CYCLES", 0, 300)
    case.op("CHECK_ROWS")
    return case


def ring_reset():
    case = Case("ring_reset", 909, 80)
    rng = case.rng
    table = model.Table.from_histogram(llm_histogram())
    # ROW_BLOCKS and ACT_BEATS are written as 0, which the core takes as 8 and 1,024 like their reset values.
    # A row whose header is parsed after the core's CTRL falls back then has the same length either way.
    running = ctrl_value(0, 0)

    # frames for other tiles, done frames, missing registers, read-only writes
    case.op("RING_FRAME", (3 << 8) | 0x80 | REG_CTRL, 0x00000F01)
    case.op("RING_FRAME", (0 << 8) | 0xC0 | REG_CTRL, 0x00000F01)
    case.op("RING_FRAME", (0 << 8) | 0x40 | REG_ROWS, 0x12345678)
    case.op("RING_FRAME", (0 << 8) | 0x00 | 6, 0xDEADBEEF)
    case.op("MASK", 0, 0xFFFFFFFF)
    case.op("EXPECT", 0, 0)
    case.op("RING_FRAME", (0 << 8) | 0x80 | 7, 0xDEADBEEF)
    case.op("RING_FRAME", (0 << 8) | 0x80 | REG_ID, 0x11111111)
    case.op("RING_FRAME", (200 << 8) | 0x00 | REG_STATUS, 0xCAFEF00D)
    case.expect_register(REG_ID, ID_VALUE)
    case.expect_register(REG_CTRL, CTRL_RESET, CTRL_MASK)
    case.op("RING_PAIR", REG_CTRL)
    case.op("MASK", 0, CTRL_MASK)
    case.op("EXPECT", 0, CTRL_RESET)

    rows = 8
    blocks = 8 * rows
    case.ctrl(0, 0)
    case.load(gaussian_vector(rng, 1024))
    case.add(table.record())
    for _ in range(blocks):
        case.add(model.encode_block(table, block_random(rng, LLM_PROBABILITY)))
    case.op("W_GAP", 0, 40)
    case.op("R_MODE", 0, 1)
    case.send()
    case.op("WAIT_RESULTS", 0, 1)

    # A ring reset in each cycle of a write frame and of its crossing. In the first four steps a byte passes the
    # node on the fourth edge after the pin falls, where ring_out_valid must already be low.
    for step in range(14):
        case.op("RING_POST_WRITE", REG_CTRL, running)
        case.op("RING_CYCLES", 0, step)
        case.op("RING_RESET")
        if step % 3 == 0:
            # a whole frame inside the reset is dropped
            case.op("RING_WAIT")
            case.op("RING_POST_WRITE", REG_CTRL, running)
            case.op("RING_RELEASE", 0, 14)
            case.op("RING_WAIT")
            case.op("EXPECT_DONE", 0, 0)
        else:
            case.op("RING_RELEASE", 0, 4)
            case.op("RING_WAIT")
        if step % 2 == 1:
            # a write in the first cycle after the reset is taken whole or not at all
            case.op("RING_POST_WRITE", REG_CTRL, ctrl_value(0, 0, 0))
            case.op("RING_WAIT")
            case.op("CTRL_AFTER_RESET", 0, ctrl_value(0, 0, 0))
        case.op("RESET_READ")
        case.op("WAIT_CYCLES", 0, 260)
        case.op("W_QUIET", 0, 100)
        if step % 2 == 0:
            case.expect_register(REG_CTRL, CTRL_RESET, CTRL_MASK)
        else:
            case.expect_register(REG_ID, ID_VALUE)
        case.op("RING_WRITE", REG_CTRL, running)
        case.op("WAIT_CYCLES", 0, 150 + 40 * (step % 4))
    case.op("W_GAP", 0, 0)
    case.op("R_MODE", 0, 0)
    case.op("WAIT_RESULTS", 0, rows)
    case.op("WAIT_CYCLES", 0, 300)
    case.op("CHECK_ROWS")
    case.expect_register(REG_BLOCKS, blocks)
    return case


def resets():
    case = Case("resets", 1010, 350)
    rng = case.rng
    table = model.Table.from_histogram(llm_histogram())

    case.ctrl(1, 128)
    case.load(gaussian_vector(rng, 128))
    case.add(table.record())
    case.op("W_GAP", 0, 25)
    case.op("R_MODE", 0, 1)

    # each reset lands at a random point of four rows in flight
    kinds = ["both", "core", "ring", "ring first", "both", "core first", "core", "ring"]
    for kind in kinds:
        for _ in range(4):
            case.add(model.encode_block(table, block_random(rng, LLM_PROBABILITY)))
        case.send()
        core = kind != "ring"
        ring = kind != "core"
        if not core:
            # A row header parsed after the core's CTRL falls back would read ROW_BLOCKS 8, so a ring reset alone
            # comes once the stream has drained, with the rows still in the lanes, the reducer or the FIFO.
            case.op("WAIT_SENT")
        case.op("WAIT_CYCLES", 0, rng.randint(40, 300))
        if core:
            case.op("CORE_RESET")
            case.core_reset()
            start = case.add(table.record())[0]
            case.op("JUMP", 0, start)
            case.op("SEND", 0, start + 1)
        if ring:
            case.op("RING_RESET")
        if kind == "ring first":
            case.op("RING_RELEASE", 0, 4)
            case.op("CORE_RELEASE", 0, 60)
        elif kind == "core first":
            case.op("CORE_RELEASE", 0, 16)
            case.op("RING_RELEASE", 0, 4)
        else:
            if ring:
                case.op("RING_RELEASE", 0, 4)
            if core:
                case.op("CORE_RELEASE", 0, 16)
        if ring:
            # the ring node leaves reset three cycles after its pin and forwards nothing for one more
            case.op("RING_CYCLES", 0, 6)
        if core:
            case.op("RING_READ", REG_ROWS)
            case.op("ROWS_AT_RESET")
            case.op("SKIP_RESULTS", 0, case.row_index())
        case.op("RESET_READ")
        if ring:
            # the core's copy of CTRL falls back to the reset value, so nothing more is taken
            case.op("WAIT_CYCLES", 0, 260)
            if not core:
                case.add(model.encode_block(table, block_random(rng, LLM_PROBABILITY)))
                case.send()
            case.op("W_QUIET", 0, 100)
            case.expect_register(REG_CTRL, CTRL_RESET, CTRL_MASK)
            case.op("RING_WRITE", REG_CTRL, ctrl_value(1, 128))
        if core:
            case.op("WAIT_SENT_WITHIN", 0, 400)
            case.op("CHECK_ROWS")
            case.expect_status(0, STATUS_MASK & ~TABLES_VALID)
            case.load(gaussian_vector(rng, 128))
    for _ in range(3):
        case.add(model.encode_block(table, block_random(rng, LLM_PROBABILITY)))
    case.send()
    case.op("R_MODE", 0, 0)
    case.op("WAIT_RESULTS", 0, case.row_index())
    case.op("WAIT_CYCLES", 0, 300)
    case.op("CHECK_ROWS")

    # Each step restarts both mailboxes with a ring reset, so that the transfers below fall on the same
    # ring_clk edges in every step. It then takes a one-word load, whose vector_loaded flag crosses to the ring
    # node, and a CTRL write, and resets the core or the ring one cycle later than the step before.
    def core_step(posted=False):
        case.op("CORE_RESET")
        case.core_reset()
        start = case.add(table.record())[0]
        case.op("JUMP", 0, start)
        case.op("SEND", 0, start + 1)
        case.op("CORE_RELEASE", 0, 16)
        if posted:
            case.op("RING_WAIT")
            case.op("EXPECT_DONE", 0, 1)
        case.op("SKIP_RESULTS", 0, case.row_index())
        case.op("RESET_READ")
        case.op("WAIT_SENT_WITHIN", 0, 260)
        return start

    def restart_crossing():
        case.op("RING_RESET")
        case.op("RING_RELEASE", 0, 4)
        case.op("RING_CYCLES", 0, 6)
        case.op("RING_WRITE", REG_CTRL, ctrl_value(1, 1))
        case.op("RING_CYCLES", 0, 25)

    probe = len(case.act)
    case.act.extend(model.activation_words(gaussian_vector(rng, 1)))
    case.ctrl(1, 1)
    table_start = core_step()

    # Core reset in each core_clk cycle from the frame's third byte, where the load is taken. The phase of the
    # two clocks moves between steps, so a step can land one cycle later than planned, and a second pass
    # fills the cycles that the first one skipped.
    for offset in list(range(SWEEP_CORE_CYCLES)) * 2:
        restart_crossing()
        case.op("RING_POST_WRITE", REG_CTRL, ctrl_value(1 + offset % 2, 1))
        case.op("RING_CYCLES", 0, LOAD_EDGE + 1)
        case.word_load(probe)
        case.op("WAIT_CYCLES", 0, offset)
        table_start = core_step(posted=True)

    # Ring reset pin in each ring_clk cycle from four cycles before the frame's first edge, so that the node's
    # own reset, which follows three edges later, starts on each byte of the frame and each cycle of both
    # crossings. The ops are put in time order on a count of ring_clk edges, with the frame's first edge at 0.
    for pin in range(-4, SWEEP_RING_CYCLES - 4):
        restart_crossing()
        events = sorted([(-1, 0, "post"), (LOAD_EDGE, 1, "load"), (pin - 1, 2, "reset"), (pin + 4, 3, "release")])
        edge = -5
        for when, _, what in events:
            if what != "release" and when > edge:
                case.op("RING_CYCLES", 0, when - edge)
                edge = when
            if what == "post":
                case.op("RING_POST_WRITE", REG_CTRL, ctrl_value(1 + pin % 2, 1))
            elif what == "reset":
                case.op("RING_RESET")
                edge += 1
            elif what == "load":
                case.word_load(probe)
            else:
                case.op("RING_RELEASE", 0, 4)
                edge = when
        case.op("RING_WAIT")
        case.op("RESET_READ")
        case.op("SEND", 0, table_start + 5)
        case.op("W_QUIET", 0, 100)
        case.op("RING_WRITE", REG_CTRL, ctrl_value(1, 1))
        table_start = core_step()

    # a row after the sweeps
    case.ctrl(1, 128)
    case.load(gaussian_vector(rng, 128))
    case.add(model.encode_block(table, block_random(rng, LLM_PROBABILITY)))
    case.send()
    case.op("WAIT_RESULTS", 0, case.row_index())
    case.op("WAIT_CYCLES", 0, 300)
    case.op("CHECK_ROWS")
    return case


# cases for a build with fewer lanes, which make bench-lanes writes into its own folder

class LaneCase(Case):

    def block(self, table, weights, last_use=False):
        return self.add(model.encode_block(table, weights, last_use, self.lanes))


def lanes_power_up(lanes):
    """The first row after power-up from a random start, whose only nonzero weight is +1.0 at column 0."""
    case = LaneCase("lanes_power_up", 1414, 20, lanes)
    rng = case.rng
    sparse = model.Table.from_histogram({0x00: 1023, 0x7F: 1})
    table = model.Table.from_histogram(llm_histogram())

    case.ctrl(1, 128)
    case.add(sparse.record())
    case.load(gaussian_vector(rng, 128))
    case.block(sparse, [bf16(0, 0x7F, 0)] + [0] * 1023, last_use=True)
    case.add(table.record())
    case.load(gaussian_vector(rng, 128))
    case.block(table, block_random(rng, LLM_PROBABILITY), last_use=True)
    case.send()
    case.op("WAIT_RESULTS", 0, case.row_index())
    case.op("WAIT_CYCLES", 0, 300)
    case.op("CHECK_ROWS")
    return case


def lanes_cut_row(lanes):
    """A core reset that cuts a row after each of the first twelve raw beats, each followed by a whole row."""
    case = LaneCase("lanes_cut_row", 1515, 80, lanes)
    rng = case.rng
    table = model.Table.from_histogram(llm_histogram())

    case.ctrl(1, 128)
    case.add(table.record())
    for beat in range(12):
        case.load(gaussian_vector(rng, 128))
        end = case.block(table, block_random(rng, LLM_PROBABILITY), last_use=True)[1]
        case.send(end - model.RAW_BEATS + beat + 1)
        case.op("WAIT_SENT")
        case.op("WAIT_CYCLES", 0, 100)

        case.op("CORE_RESET")
        case.core_reset()
        start = case.add(table.record())[0]
        case.op("JUMP", 0, start)
        case.op("SEND", 0, start + 1)
        case.op("CORE_RELEASE", 0, 16)
        case.op("SKIP_RESULTS", 0, case.row_index())
        case.op("RESET_READ")
        case.op("WAIT_SENT_WITHIN", 0, 260)

        case.load(gaussian_vector(rng, 128))
        case.block(table, block_random(rng, LLM_PROBABILITY), last_use=True)
        case.send()
        case.op("WAIT_RESULTS", 0, case.row_index())
    case.op("WAIT_CYCLES", 0, 300)
    case.op("CHECK_ROWS")
    return case


def exponent_beats(span):
    return span[1] - span[0] - 1 - model.RAW_BEATS


def next_header(row, next_row):
    return next_row[0][0] + 1


def drain_cuts(blocks):
    """Where the stream stops behind a row R and the row S that follows it, each as a name, a first stop inside R
    or None, and the stop in S. Spans are (start, end) of each block record."""
    cuts = [
        ("last beat", None, lambda row, next_row: next_row[0][0]),
        ("one exponent beat", None, lambda row, next_row: next_row[0][0] + 2),
        ("some exponent beats", None, lambda row, next_row: next_row[0][0] + 1 + exponent_beats(next_row[0]) // 2),
        ("all but one exponent beat", None, lambda row, next_row: next_row[0][0] + exponent_beats(next_row[0])),
        ("all exponent beats", None, lambda row, next_row: next_row[0][0] + 1 + exponent_beats(next_row[0])),
        ("some raw beats", None, lambda row, next_row: next_row[0][0] + 1 + exponent_beats(next_row[0]) + 8),
        ("all but one raw beat", None, lambda row, next_row: next_row[0][1] - 1),
        ("inside R's exponent beats", lambda row: row[-1][0] + 1 + exponent_beats(row[-1]) // 2, next_header),
        ("inside R's raw beats", lambda row: row[-1][0] + 1 + exponent_beats(row[-1]) + 20, next_header),
    ]
    if blocks == 2:
        cuts += [
            ("first block", None, lambda row, next_row: next_row[0][1]),
            ("second header", None, lambda row, next_row: next_row[1][0] + 1),
            ("second block's exponent beats", None,
             lambda row, next_row: next_row[1][0] + 1 + exponent_beats(next_row[1]) // 2),
            ("between R's blocks", lambda row: row[0][1], next_header),
        ]
    return cuts


def drain(lanes=8):
    """Rows whose result must leave within DRAIN_CYCLES of their last beat wherever the stream stops after it."""
    case = LaneCase("drain", 1616, 100, lanes)
    rng = case.rng
    table = model.Table.from_histogram(llm_histogram())

    case.op("LIMIT", 0, DRAIN_CYCLES[lanes])
    case.ctrl(1, 1024)
    case.load(gaussian_vector(rng, 1024))
    case.op("WAIT_LOADS")

    def new_row(blocks):
        return [case.block(table, block_random(rng, LLM_PROBABILITY)) for _ in range(blocks)]

    def stop(blocks, inside, cut, hold=0, table_behind=False):
        row = new_row(blocks)
        if table_behind:
            case.add(table.record())
        next_row = new_row(blocks)
        if inside:
            # the lanes run dry inside R before its rest comes
            case.send(inside(row))
            case.op("WAIT_SENT")
            case.op("WAIT_CYCLES", 0, 300)
        case.send(cut(row, next_row))
        case.op("DRAIN", case.row_index() - 2, row[-1][1] - 1)
        case.op("WAIT_SENT")
        if hold:
            case.op("WAIT_CYCLES", 0, hold)
        case.send()

    for blocks in (1, 2):
        if blocks == 2:
            case.op("WAIT_RESULTS", 0, case.row_index())
            case.ctrl(2, 1024)

        # a table and a row at full rate, then the next header alone for a while
        case.add(table.record())
        stop(blocks, None, next_header, hold=1000)

        # the same, with enable cleared before the rest of the record is offered
        row = new_row(blocks)
        next_row = new_row(blocks)
        case.send(next_header(row, next_row))
        case.op("WAIT_SENT")
        case.op("RING_WRITE", REG_CTRL, ctrl_value(blocks, 1024, 0))
        case.op("WAIT_CYCLES", 0, 150)
        case.send()
        case.op("W_QUIET", 0, 300)
        case.op("DRAIN", case.row_index() - 2, row[-1][1] - 1)
        case.ctrl(blocks, 1024)

        for _, inside, cut in drain_cuts(blocks):
            stop(blocks, inside, cut)

        # a table record behind R, cut after its header, inside it, and after it with the next header
        for beats in (1, 3, model.TABLE_BEATS + 1):
            stop(blocks, None, lambda row, next_row: row[-1][1] + beats, table_behind=True)

    case.op("WAIT_RESULTS", 0, case.row_index())
    case.op("WAIT_CYCLES", 0, 300)
    case.op("CHECK_ROWS")
    return case


def write_lane_cases(lanes, folder):
    for build in (lanes_power_up, lanes_cut_row, drain):
        case = build(lanes)
        shutil.rmtree(os.path.join(folder, case.name), ignore_errors=True)
        case.write(folder)
        print(f"{case.name}: {lanes} lanes, {len(case.stream)} beats, {len(case.rows)} rows, {len(case.script)} commands")


def bf16(sign, exponent, mantissa):
    return (sign << 15) | (exponent << 7) | mantissa


def carry_row(start, steps, upper_steps=()):
    """Activations and weights of a row that drives slot 0 of every lane through round-ups.

    The partial sum stays in one binade, with u the unit of its last place. It starts at the sum of
    2^j u for j in start. Step t makes the lowest set bit of the sum t, subtracts u, which leaves t
    trailing ones, and adds 0.75 u, which rounds up. A start of 2^24 u lies at the top of the binade
    below, so its one step carries, and upper_steps then run in the binade above with twice the unit.
    Each product is a weight of 2 or 3 times an activation of 2^exponent.
    """
    unit = -23
    program = [(0, 2, power + unit - 1) for power in start]
    trailing = []
    for index, power in enumerate(steps):
        if index > 0:
            program.append((0, 2, power + unit - 1))
        program += [(1, 2, unit - 1), (0, 3, unit - 2)]
        trailing.append(power)
    unit += 1
    for power in upper_steps:
        program += [(0, 2, power + unit - 1), (1, 2, unit - 1), (0, 3, unit - 2)]
        trailing.append(power)
    assert len(program) <= 32

    # each round-up must see the fraction end in exactly t ones
    total = 0.0
    rounding = iter(trailing)
    for sign, weight, exponent in program:
        if weight == 3:
            ulp = 2.0 ** (-23 if total < 2 else -22)
            fraction = format(int(total / ulp) % (1 << 23), "023b")
            assert len(fraction) - len(fraction.rstrip("1")) == next(rounding)
            total += ulp
        else:
            total += (-1) ** sign * weight * 2.0 ** exponent

    activations = [bf16(0, 0x7F, 0)] * 1024
    weights = [bf16(column % 2, 0, (column // 2) * 29 % 128) for column in range(1024)]
    for step, (sign, weight, exponent) in enumerate(program):
        for lane in range(8):
            column = 32 * step + lane
            weights[column] = bf16(sign ^ (lane % 2), 0x80, 0x40 if weight == 3 else 0)
            activations[column] = bf16(0, 127 + exponent, 0)
    assert model.row_result(weights, activations) == 0
    return activations, weights


def arithmetic():
    case = Case("arith", 1111, 40)
    rng = case.rng
    low = [0x01, 0x02, 0x04, 0x08, 0x10, 0x20, 0x30, 0x3A, 0x3C, 0x3E, 0x40, 0x42, 0x44, 0x46, 0x48]
    moderate = list(range(0x60, 0xA0, 2))
    centre = list(range(0x75, 0x7E))
    values = sorted(set([0x00, 0xFF] + low + moderate + centre))
    assert len(values) <= 64
    histogram = {value: rng.randint(1, 400) for value in values}
    table = model.Table.from_histogram(histogram)
    case.ctrl(1, 128)
    case.add(table.record())

    def vector(exponents, sign=None, mantissa=None):
        return [bf16(rng.getrandbits(1) if sign is None else sign, rng.choice(exponents),
                     rng.getrandbits(7) if mantissa is None else mantissa) for _ in range(1024)]

    def weights(exponents, sign=None, mantissa=None):
        return [bf16(rng.getrandbits(1) if sign is None else sign, rng.choice(exponents),
                     rng.getrandbits(7) if mantissa is None else mantissa) for _ in range(1024)]

    rows = []
    moderate_vector = vector(moderate)
    rows.append((moderate_vector, weights(moderate)))
    rows.append((vector(range(0xE8, 0xFF), 0), weights(list(range(0x70, 0x90, 2)), 0)))
    rows.append((vector(range(0xE8, 0xFF)), weights(list(range(0x70, 0x90, 2)))))
    rows.append((vector(range(0x01, 0x21)), weights(low)))
    rows.append((vector(range(0x3A, 0x49)), weights([0x3A, 0x3C, 0x3E, 0x40, 0x42, 0x44, 0x46, 0x48])))
    rows.append((vector(centre), weights([0x00])))

    # one infinite weight, then infinity times zero, then a NaN activation
    inf_row = weights(centre)
    inf_row[333] = bf16(0, 0xFF, 0)
    rows.append((vector(centre), inf_row))
    zero_vector = vector(centre)
    zero_vector[333] = bf16(1, 0x00, 0x15)
    rows.append((zero_vector, list(inf_row)))
    nan_vector = vector(centre)
    nan_vector[700] = bf16(0, 0xFF, 0x40)
    rows.append((nan_vector, weights(centre)))
    rows.append((vector([0x00]), weights(centre)))

    # products that cancel in their partial sum, and powers of two that make ties
    pairs = weights(centre)
    activations = vector(moderate)
    for column in range(1024):
        if (column // 32) % 2 == 1:
            pairs[column] = pairs[column - 32] ^ 0x8000
            activations[column] = activations[column - 32]
    rows.append((activations, pairs))
    rows.append((vector(list(range(0x7F, 0x98)), None, 0), weights(centre)))
    rows.append((vector([0x7F], 0, 0), weights([0xFF], None, 0)))

    # cases that only the last addition of the tree can show: inf + (-inf), and a negative sum below the
    # normal range
    ones = [bf16(0, 0x7F, 0)] * 1024
    final_nan = weights(centre)
    final_nan[0] = bf16(0, 0xFF, 0)
    final_nan[4] = bf16(1, 0xFF, 0)
    rows.append((ones, final_nan))
    final_tiny = [bf16(rng.getrandbits(1), 0x00, rng.getrandbits(7)) for _ in range(1024)]
    final_tiny[0] = bf16(1, 0x01, 0x40)
    final_tiny[4] = bf16(0, 0x01, 0x00)
    rows.append((ones, final_tiny))

    # rounding carries of every length: slot 0 of each lane steps through partial sums whose fraction ends
    # in exactly t ones before a round-up, and the odd lanes take the negated weights, so the row is +0
    rows.append(carry_row([23, 22], range(22, 12, -1)))
    rows.append(carry_row([23, 12], range(12, 2, -1)))
    rows.append(carry_row([24], [23], range(2, -1, -1)))

    # products at the bottom of the normal range added to zero partial sums, then zero products added to
    # them; the signs are equal, so no sum falls below the normal range
    tiny_weights = [bf16(0, 0x40 if column < 32 else 0x00, column * 37 % 128) for column in range(1024)]
    tiny_activations = [bf16(0, 0x40, 0) if column < 32 else bf16(0, 0x7F, 0) for column in range(1024)]
    rows.append((tiny_activations, tiny_weights))

    for activations, row_weights in rows:
        case.load(activations)
        case.add(model.encode_block(table, row_weights, True))
    case.op("A_GAP", 0, 10)
    case.send()
    case.op("WAIT_RESULTS", 0, len(rows))
    return case


def stress():
    case = Case("stress", 1212, 60)
    rng = case.rng
    tables = [model.Table.from_histogram(llm_histogram()),
              model.Table.from_histogram({value: rng.randint(1, 100) for value in range(0x70, 0x90)})]
    probabilities = [LLM_PROBABILITY, {value: 1.0 for value in range(0x70, 0x90)}]
    case.op("W_GAP", 0, 35)
    case.op("A_GAP", 0, 35)
    case.op("R_MODE", 0, 1)
    case.ctrl(2, 256)
    need = True
    for tensor in range(4):
        table = tables[tensor % 2]
        case.add(table.record())
        for _ in range(3):
            last_use = rng.random() < 0.5
            if need:
                case.load(gaussian_vector(rng, 256))
            need = last_use
            blocks = [block_random(rng, probabilities[tensor % 2]) for _ in range(2)]
            case.add(row_records(case, blocks, last_use, table))
    case.send()
    case.op("WAIT_RESULTS", 0, case.row_index())
    case.op("WAIT_CYCLES", 0, 300)
    case.op("CHECK_ROWS")
    case.expect_register(REG_BLOCKS, 2 * case.row_index())
    return case


def row_time():
    case = Case("row_time", 1313, 40)
    case.table = model.Table.from_histogram(llm_histogram())
    book = case.table.codebook()
    ten = sorted(value for value, (_, length) in book.items() if length == 10)

    def heavy():
        return block_from_lanes([[case.rng.choice(ten) for _ in range(128)] for _ in range(8)], random_raw(case.rng))

    def light():
        return block_for_words(case.rng, case.table, LLM_PROBABILITY, [15] * 8)

    case.ctrl(8, 1024)
    case.load(gaussian_vector(case.rng, 1024))
    case.add(case.table.record())
    first_block = case.position

    # Records of 145 and 95 beats make a 960-beat row, exactly 15 bits a weight on average. The rows alternate
    # them, then take the four heavy ones first.
    rows = 7
    orders = [[heavy, light] * 4, [heavy] * 4 + [light] * 4]
    for order in orders:
        for _ in range(rows):
            records = row_records(case, [make() for make in order])
            assert len(records) == 960
            case.add(records)
    case.send()
    case.op("WAIT_RESULTS", 0, len(orders) * rows)
    case.op("WAIT_CYCLES", 0, 300)
    case.op("CHECK_ROWS")
    case.expect_register(REG_BLOCKS, 8 * len(orders) * rows)
    case.expect_status(TABLES_VALID | VECTOR_LOADED)

    # The bench only reports the row time of each order here, from the second row of the order on, and
    # make row-time holds it to LIMIT_ROW_CYCLES. The loose bound still stops a stalled run.
    case.op("LIMIT", 0, 2 * LIMIT_ROW_CYCLES)
    for group in range(len(orders)):
        case.op("ROW_CYCLES", group * rows + 1, group * rows + rows - 1)
    case.op("STREAM_BITS", first_block, case.position)
    return case


CASES = [workload, skew, mixed, tensors, malformed, activation, backpressure, core_reset, ring_reset, resets,
         arithmetic, stress, row_time, drain]


def main():
    parser = argparse.ArgumentParser(description="write the testbench cases")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()
    for build in CASES:
        case = build()
        if arguments.names and case.name not in arguments.names:
            continue
        shutil.rmtree(os.path.join(arguments.out, case.name), ignore_errors=True)
        case.write(arguments.out)
        print(f"{case.name}: {len(case.stream)} beats, {len(case.act)} activation words, "
              f"{len(case.rows)} rows, {len(case.script)} commands")


if __name__ == "__main__":
    main()
