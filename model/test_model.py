import os
import random
import struct
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import wde_model as model


def float_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def bits_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def random_normal_fp32(generator, low=1, high=254):
    return model.fp32_pack(generator.getrandbits(1), generator.randint(low, high), generator.getrandbits(23))


class WorkedExample(unittest.TestCase):

    def setUp(self):
        self.table = model.Table([1, 1, 2] + [0] * 7, [0x70, 0x71, 0x72, 0x73])

    def test_codes(self):
        book = self.table.codebook()
        self.assertEqual([book[value] for value in (0x70, 0x71, 0x72, 0x73)], [(0, 1), (2, 2), (6, 3), (7, 3)])
        self.assertEqual(self.table.kraft, 1024)
        self.assertTrue(self.table.valid)

    def test_packing(self):
        ranks = [0, 2, 1, 3, 0]
        bits = model.lane_bits(self.table.codebook(), [self.table.exponents[rank] for rank in ranks])
        self.assertEqual(bits, "0" + "110" + "10" + "111" + "0")
        word = model.pack_words(bits)[0]
        # the ten code bits take bits 31:22 and the rest of the word is padding
        self.assertEqual(word >> 22, 0b0110101110)
        self.assertEqual(word & ((1 << 22) - 1), 0)

    def test_decode(self):
        limits, offsets = self.table.limits()
        bits = "0110101110".ljust(32, "0")
        exponents, flags = model.decode_lane([int(bits, 2)], 5, limits, offsets, self.table.rank_table())
        self.assertEqual(exponents, [0x70, 0x72, 0x71, 0x73, 0x70])
        self.assertEqual(flags, 0)


class CodeConstruction(unittest.TestCase):

    def test_length_limit(self):
        generator = random.Random(3)
        for _ in range(40):
            count = generator.randint(2, 64)
            histogram = {value: int(1.6 ** generator.randint(0, 40)) + 1 for value in range(count)}
            lengths = model.code_lengths(histogram)
            self.assertEqual(len(lengths), count)
            self.assertTrue(all(1 <= length <= 10 for length in lengths.values()))
            self.assertEqual(sum(1 << (10 - length) for length in lengths.values()), 1024)

    def test_optimal_without_limit(self):
        histogram = {0: 45, 1: 13, 2: 12, 3: 16, 4: 9, 5: 5}
        lengths = model.code_lengths(histogram)
        self.assertEqual(sum(histogram[value] * lengths[value] for value in histogram), 224)

    def test_one_value(self):
        table = model.Table.from_histogram({0x7B: 100})
        self.assertEqual(table.counts[0], 1)
        self.assertEqual(table.kraft, 512)
        self.assertTrue(table.valid)

    def test_rejections(self):
        self.assertFalse(model.Table([0] * 10, []).valid)
        self.assertFalse(model.Table([2, 1] + [0] * 8, [1, 2, 3]).valid)
        self.assertFalse(model.Table([0] * 6 + [65, 0, 0, 0], list(range(65))).valid)


class StreamRoundTrip(unittest.TestCase):

    def round_trip(self, lanes):
        generator = random.Random(lanes)
        histogram = {value: generator.randint(1, 1000) for value in range(0x60, 0x60 + 40)}
        table = model.Table.from_histogram(histogram)
        weights = [(generator.getrandbits(1) << 15) | (generator.randint(0x60, 0x60 + 39) << 7)
                   | generator.getrandbits(7) for _ in range(model.BLOCK_COLUMNS)]
        beats = table.record() + model.encode_block(table, weights, True, lanes)
        decoder = model.Decoder(lanes)
        decoder.set_row_blocks(1)
        events = decoder.feed(beats)
        self.assertEqual(decoder.flags, 0)
        self.assertEqual(events[-1], ("row", weights, True))

    def test_lanes(self):
        for lanes in (6, 7, 8):
            self.round_trip(lanes)

    def test_decode_error_and_overrun(self):
        table = model.Table([1, 1] + [0] * 8, [5, 6])
        limits, offsets = table.limits()
        bits = "0" + "10" + "1100000000" + "0"
        exponents, flags = model.decode_lane(model.pack_words(bits), 4, limits, offsets, table.rank_table())
        self.assertEqual(exponents, [5, 6, 0, 5])
        self.assertEqual(flags, model.Flags.DECODE_ERROR)

        complete = model.Table([1, 1, 2] + [0] * 7, [1, 2, 3, 4])
        limits, offsets = complete.limits()
        exponents, flags = model.decode_lane([0], 40, limits, offsets, complete.rank_table())
        self.assertEqual(exponents, [1] * 32 + [0] * 8)
        self.assertEqual(flags, model.Flags.CHUNK_OVERRUN)


class Arithmetic(unittest.TestCase):

    def test_add_against_floats(self):
        generator = random.Random(11)
        checked = 0
        while checked < 20000:
            left = random_normal_fp32(generator, 60, 190)
            right = random_normal_fp32(generator, 60, 190)
            gap = abs(((left >> 23) & 0xFF) - ((right >> 23) & 0xFF))
            if gap > 28 and generator.random() < 0.9:
                continue
            exact = bits_float(left) + bits_float(right)
            if gap > 28:
                # the smaller operand is below half an ulp of the larger
                expected = left if abs(bits_float(left)) > abs(bits_float(right)) else right
            elif exact == 0:
                expected = 0
            else:
                expected = float_bits(exact)
            self.assertEqual(model.fp32_add(left, right), expected, (hex(left), hex(right)))
            checked += 1

    def test_product_against_floats(self):
        generator = random.Random(12)
        for _ in range(20000):
            activation = (generator.getrandbits(1) << 15) | (generator.randint(70, 180) << 7) | generator.getrandbits(7)
            weight = (generator.getrandbits(1) << 15) | (generator.randint(70, 180) << 7) | generator.getrandbits(7)
            expected = float_bits(bits_float(activation << 16) * bits_float(weight << 16))
            self.assertEqual(model.bf16_product(activation, weight), expected)

    def test_special_values(self):
        add = model.fp32_add
        self.assertEqual(add(0x3F800000, 0xBF800000), 0x00000000)
        self.assertEqual(add(0x00000000, 0x80000000), 0x00000000)
        self.assertEqual(add(0x80000000, 0x80000000), 0x80000000)
        self.assertEqual(add(0x80000001, 0x80000000), 0x80000000)
        self.assertEqual(add(0x7F800000, 0xFF800000), model.CANONICAL_NAN)
        self.assertEqual(add(0x7F800000, 0x3F800000), 0x7F800000)
        self.assertEqual(add(0x7FA00001, 0x3F800000), model.CANONICAL_NAN)
        self.assertEqual(add(0x7F7FFFFF, 0x7F7FFFFF), 0x7F800000)
        self.assertEqual(add(0xFF7FFFFF, 0xFF7FFFFF), 0xFF800000)
        # 1.5 * 2^-126 - 2^-126 is below the normal range
        self.assertEqual(add(0x00C00000, 0x80800000), 0x00000000)
        self.assertEqual(add(0x80C00000, 0x00800000), 0x80000000)
        # a sum that rounds up into the normal range is kept
        self.assertEqual(add(0x00800000, 0x00000001), 0x00800000)

        product = model.bf16_product
        self.assertEqual(product(0x7F80, 0x0000), model.CANONICAL_NAN)
        self.assertEqual(product(0x7F80, 0x0001), model.CANONICAL_NAN)
        self.assertEqual(product(0xFF80, 0x3F80), 0xFF800000)
        self.assertEqual(product(0x7FC1, 0x3F80), model.CANONICAL_NAN)
        self.assertEqual(product(0x8000, 0x3F80), 0x80000000)
        self.assertEqual(product(0x0080, 0x0080), 0x00000000)
        self.assertEqual(product(0x0080, 0x8080), 0x80000000)
        self.assertEqual(product(0x7F00, 0x7F00), 0x7F800000)
        self.assertEqual(product(0x3FC0, 0x3FC0), 0x40100000)

    def test_reduction_order(self):
        weights = [0x3F80] * 16
        activations = [0x3F80] * 16
        activations[0] = 0x4B80
        # lane 0 rounds 2^24 + 1 to 2^24, the other lanes' sums of 2 are kept
        self.assertEqual(model.row_result(weights, activations), float_bits(2.0 ** 24 + 14))


if __name__ == "__main__":
    unittest.main()
