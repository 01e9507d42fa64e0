#!/usr/bin/env python3
"""Compare wde_bf16_mul and wde_fp32_add bit for bit with the specification's arithmetic rules.

Exits with 1 on a mismatch and with 2 when the simulation cannot be built or run.
"""

import argparse
import random
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent

CANONICAL_NAN = 0x7FC0_0000
ADD_LATENCY = 4


# reference arithmetic

def pack_rounded(sign, magnitude, scale):
    """FP32 of (-1)^sign * magnitude * 2^scale for magnitude > 0.

    Rounds to 24 bits, nearest even, with an unbounded exponent, and then flushes a result below the
    normal range to a zero of its sign and turns one above it into an infinity.
    """
    length = magnitude.bit_length()
    if length > 24:
        drop = length - 24
        kept = magnitude >> drop
        rest = magnitude - (kept << drop)
        half = 1 << (drop - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            drop += 1
        scale += drop
    else:
        kept = magnitude << (24 - length)
        scale -= 24 - length
    biased = scale + 23 + 127
    if biased < 1:
        return sign << 31
    if biased > 254:
        return (sign << 31) | 0x7F80_0000
    return (sign << 31) | (biased << 23) | (kept & 0x7F_FFFF)


def fp32_add(a, b):
    sign_a, exponent_a, fraction_a = a >> 31, (a >> 23) & 0xFF, a & 0x7F_FFFF
    sign_b, exponent_b, fraction_b = b >> 31, (b >> 23) & 0xFF, b & 0x7F_FFFF
    if (exponent_a == 255 and fraction_a) or (exponent_b == 255 and fraction_b):
        return CANONICAL_NAN
    if exponent_a == 255 and exponent_b == 255:
        return (sign_a << 31) | 0x7F80_0000 if sign_a == sign_b else CANONICAL_NAN
    if exponent_a == 255:
        return (sign_a << 31) | 0x7F80_0000
    if exponent_b == 255:
        return (sign_b << 31) | 0x7F80_0000
    if exponent_a == 0 and exponent_b == 0:
        return (sign_a & sign_b) << 31
    # values in units of 2^-149
    value_a = 0 if exponent_a == 0 else ((1 << 23) | fraction_a) << (exponent_a - 1)
    value_b = 0 if exponent_b == 0 else ((1 << 23) | fraction_b) << (exponent_b - 1)
    total = (-value_a if sign_a else value_a) + (-value_b if sign_b else value_b)
    if total == 0:
        return 0
    return pack_rounded(int(total < 0), abs(total), -149)


def bf16_mul(a, b):
    sign_a, exponent_a, fraction_a = a >> 15, (a >> 7) & 0xFF, a & 0x7F
    sign_b, exponent_b, fraction_b = b >> 15, (b >> 7) & 0xFF, b & 0x7F
    sign = sign_a ^ sign_b
    if (exponent_a == 255 and fraction_a) or (exponent_b == 255 and fraction_b):
        return CANONICAL_NAN
    if (exponent_a == 255 and exponent_b == 0) or (exponent_b == 255 and exponent_a == 0):
        return CANONICAL_NAN
    if exponent_a == 255 or exponent_b == 255:
        return (sign << 31) | 0x7F80_0000
    if exponent_a == 0 or exponent_b == 0:
        return sign << 31
    magnitude = (0x80 | fraction_a) * (0x80 | fraction_b)
    return pack_rounded(sign, magnitude, exponent_a + exponent_b - 254 - 14)


# operands

SPECIAL_32 = [
    0x0000_0000, 0x8000_0000,                            # zeros
    0x0000_0001, 0x807F_FFFF, 0x0040_0000,               # subnormals
    0x7F80_0000, 0xFF80_0000,                            # infinities
    0x7FC0_0000, 0xFFC0_0000, 0x7F80_0001, 0x7FBF_FFFF, 0xFFFF_FFFF,  # NaNs
    0x0080_0000, 0x8080_0000, 0x0080_0001, 0x8080_0001, 0x00FF_FFFF, 0x0100_0000,
    0x7F7F_FFFF, 0xFF7F_FFFF, 0x7F7F_FFFE, 0x7F00_0000, 0x7E80_0000,
    0x3F80_0000, 0xBF80_0000, 0x3F80_0001, 0xBF7F_FFFF, 0x3FFF_FFFF,
    0x3300_0000, 0x3380_0000, 0x3400_0000, 0xB380_0000, 0x3380_0001,
    0x4B00_0000, 0x4B80_0000, 0x7300_0000, 0x7380_0000,
]

SPECIAL_16 = [
    0x0000, 0x8000, 0x0001, 0x807F, 0x0040,
    0x7F80, 0xFF80, 0x7FC0, 0xFFC0, 0x7F81, 0xFFFF,
    0x0080, 0x8080, 0x0081, 0x00FF, 0x7F7F, 0xFF7F, 0x7F00,
    0x3F80, 0xBF80, 0x3F81, 0x3FFF, 0x3F7F, 0x1F80, 0x5F80, 0x5F7F, 0x2000, 0x2080,
]


def fp32(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def add_operands(generator, count):
    pairs = [(x, y) for x in SPECIAL_32 for y in SPECIAL_32]

    def normal():
        return fp32(generator.getrandbits(1), generator.randint(1, 254), generator.getrandbits(23))

    for _ in range(count // 8):
        # cancellation: equal magnitudes, neighbours, one exponent apart
        x = normal()
        pairs.append((x, x ^ 0x8000_0000))
        neighbour = (x & 0x7FFF_FFFF) + generator.randint(-4, 4)
        if 0x0080_0000 <= neighbour <= 0x7F7F_FFFF:
            pairs.append((x, (neighbour | 0x8000_0000) ^ (x & 0x8000_0000)))
        exponent = (x >> 23) & 0xFF
        if exponent > 1:
            pairs.append((x, fp32(1 - (x >> 31), exponent - 1, generator.getrandbits(23))))

        # rounding ties and near ties: the bits shifted out are exactly half, or half plus or minus one
        distance = generator.randint(1, 26)
        if exponent > distance:
            significand = (1 << 23) | generator.getrandbits(23)
            mask = (1 << distance) - 1
            low = (1 << (distance - 1)) + generator.choice([0, 0, 0, 1, -1])
            significand = (significand & ~mask) | (low & mask)
            if significand >> 23:
                pairs.append((x, fp32(generator.getrandbits(1), exponent - distance, significand & 0x7F_FFFF)))

        # rounding carries: all-ones fractions plus a little, powers of two less a little
        exponent = generator.randint(32, 254)
        sign = generator.getrandbits(1)
        distance = generator.randint(1, 30)
        pairs.append((fp32(sign, exponent, 0x7F_FFFF), fp32(sign, exponent - distance, generator.getrandbits(23))))
        pairs.append((fp32(sign, exponent, 0), fp32(1 - sign, exponent - distance, generator.getrandbits(23))))
        pairs.append((fp32(sign, exponent, generator.getrandbits(23) | 0x7F_FF00), fp32(sign, exponent - distance, generator.getrandbits(23))))

        # overflow and underflow edges
        pairs.append((fp32(0, 254, generator.getrandbits(23)), fp32(0, generator.randint(220, 254), generator.getrandbits(23))))
        pairs.append((fp32(1, 254, generator.getrandbits(23)), fp32(1, 254, generator.getrandbits(23))))
        pairs.append((fp32(0, generator.randint(1, 3), generator.getrandbits(23)), fp32(1, generator.randint(1, 3), generator.getrandbits(23))))

        # every exponent distance, both signs
        y = normal()
        distance = generator.randint(0, 40)
        exponent_y = (y >> 23) & 0xFF
        if exponent_y > distance:
            pairs.append((y, fp32(generator.getrandbits(1), exponent_y - distance, generator.getrandbits(23))))

        # bit patterns, and operands that are BF16 products
        pairs.append((generator.getrandbits(32), generator.getrandbits(32)))
        product = bf16_mul(generator.getrandbits(16), generator.getrandbits(16))
        pairs.append((product, generator.choice([normal(), product ^ 0x8000_0000, bf16_mul(generator.getrandbits(16), generator.getrandbits(16))])))

    pairs.append((0x7F7F_FFFF, 0x7300_0000))   # tie at the top, odd: rounds to infinity
    pairs.append((0x7F7F_FFFE, 0x7300_0000))   # tie at the top, even: stays finite
    pairs.append((0x0080_0001, 0x8080_0000))   # 2^-149 exactly: flushed
    return pairs


def mul_operands(generator, count):
    pairs = [(x, y) for x in SPECIAL_16 for y in SPECIAL_16]
    sweep = [0, 1, 2, 50, 63, 64, 126, 127, 128, 129, 190, 191, 192, 200, 253, 254, 255]

    def bf16(sign, exponent, fraction):
        return (sign << 15) | (exponent << 7) | fraction

    for exponent_a in range(256):
        for exponent_b in sweep:
            for _ in range(2):
                x = bf16(generator.getrandbits(1), exponent_a, generator.getrandbits(7))
                y = bf16(generator.getrandbits(1), exponent_b, generator.getrandbits(7))
                pairs.append((x, y))
                pairs.append((y, x))

    # exponent sums at the underflow and overflow edges
    for total in list(range(122, 133)) + list(range(376, 386)):
        for _ in range(40):
            exponent_a = generator.randint(max(1, total - 254), min(254, total - 1))
            fraction_a = generator.choice([0, 0x7F, generator.getrandbits(7)])
            fraction_b = generator.choice([0, 0x7F, generator.getrandbits(7)])
            pairs.append((bf16(generator.getrandbits(1), exponent_a, fraction_a), bf16(generator.getrandbits(1), total - exponent_a, fraction_b)))

    while len(pairs) < count:
        pairs.append((generator.getrandbits(16), generator.getrandbits(16)))
    return pairs


# simulation

def build(simulator, build_dir, rtl_dir):
    sources = [str(HERE / "fp_tb.sv"), str(rtl_dir / "wde_bf16_mul.sv"), str(rtl_dir / "wde_fp32_add.sv")]
    if simulator == "verilator":
        work = build_dir / "verilator"
        command = ["verilator", "--binary", "--timing", "-j", "2", "--top-module", "fp_tb", "-Mdir", str(work)] + sources
        executable = [str(work / "Vfp_tb")]
    else:
        image = build_dir / "fp_tb.vvp"
        command = ["iverilog", "-g2012", "-s", "fp_tb", "-o", str(image)] + sources
        executable = ["vvp", "-n", str(image)]
    if shutil.which(command[0]) is None:
        print(f"FAIL fp_units: {command[0]} not found")
        sys.exit(2)
    completed = subprocess.run(command, capture_output=True, text=True)
    if completed.returncode != 0:
        print(completed.stdout[-4000:], completed.stderr[-4000:])
        print(f"FAIL fp_units: {simulator} build failed")
        sys.exit(2)
    return executable


def simulate(executable, build_dir, lines):
    vectors = build_dir / "vectors.txt"
    results = build_dir / "results.txt"
    vectors.write_text("".join(f"{m_a:04x} {m_b:04x} {a_a:08x} {a_b:08x}\n" for m_a, m_b, a_a, a_b in lines))
    if results.exists():
        results.unlink()
    completed = subprocess.run(executable + [f"+vectors={vectors}", f"+results={results}"], capture_output=True, text=True)
    if completed.returncode != 0 or not results.exists():
        print(completed.stdout[-4000:], completed.stderr[-4000:])
        print("FAIL fp_units: simulation did not finish")
        sys.exit(2)
    return [line.split() for line in results.read_text().splitlines()]


def parse(field):
    try:
        return int(field, 16)
    except ValueError:
        return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--simulator", choices=["verilator", "iverilog"], default="verilator")
    parser.add_argument("--build", type=Path, default=Path("/tmp/fpcheck"), help="build folder")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="folder holding the two units")
    parser.add_argument("--count", type=int, default=200_000, help="operand lines, roughly")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    adds = add_operands(generator, arguments.count)
    muls = mul_operands(generator, arguments.count)
    length = max(len(adds), len(muls))
    while len(adds) < length:
        adds.append((generator.getrandbits(32), generator.getrandbits(32)))
    while len(muls) < length:
        muls.append((generator.getrandbits(16), generator.getrandbits(16)))
    lines = [m + a for m, a in zip(muls, adds)]
    assert all(0 <= m_a < 1 << 16 and 0 <= m_b < 1 << 16 and 0 <= a_a < 1 << 32 and 0 <= a_b < 1 << 32 for m_a, m_b, a_a, a_b in lines)

    arguments.build.mkdir(parents=True, exist_ok=True)
    executable = build(arguments.simulator, arguments.build, arguments.rtl)
    rows = simulate(executable, arguments.build, lines)
    if len(rows) != length + ADD_LATENCY or any(len(row) != 2 for row in rows):
        print(f"FAIL fp_units: {len(rows)} result lines for {length} operand lines")
        return 1

    failures = {"wde_bf16_mul": [], "wde_fp32_add": []}
    for index, (mul_a, mul_b, add_a, add_b) in enumerate(lines):
        expected = bf16_mul(mul_a, mul_b)
        seen = parse(rows[index][0])
        if seen != expected:
            failures["wde_bf16_mul"].append(f"{mul_a:04x} * {mul_b:04x} = {rows[index][0]}, expected {expected:08x}")
        expected = fp32_add(add_a, add_b)
        seen = parse(rows[index + ADD_LATENCY][1])
        if seen != expected:
            failures["wde_fp32_add"].append(f"{add_a:08x} + {add_b:08x} = {rows[index + ADD_LATENCY][1]}, expected {expected:08x}")

    for unit, lost in failures.items():
        print(f"{unit}: {length - len(lost)} of {length} match")
        for text in lost[:10]:
            print(f"  {text}")
    if any(failures.values()):
        print(f"FAIL fp_units ({arguments.simulator}, seed {arguments.seed})")
        return 1
    print(f"PASS fp_units ({arguments.simulator}, seed {arguments.seed})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
