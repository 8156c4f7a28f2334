# Arithmetic unit vectors

import os
import random
import struct

import numerics as fp

COUNT = 20000

SPECIAL_FP32 = [
    0x00000000, 0x80000000,
    0x00000001, 0x807FFFFF, 0x00400000,
    0x00800000, 0x80800000, 0x00800001, 0x00FFFFFF,
    0x3F800000, 0xBF800000, 0x3F800001, 0x3F7FFFFF,
    0x40000000, 0xC0400000, 0x34000000, 0x33800000,
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F000000, 0x5F800000, 0x1F800000,
    0x7F800000, 0xFF800000,
    0x7FC00000, 0xFFC00000, 0x7F800001, 0x7FBFFFFF,
]

# Results at the subnormal boundary, at ties and at overflow
BOUNDARY_PAIRS = [
    (0x3F7FFFFE, 0x00800001), (0xBF7FFFFF, 0x00800002), (0x3F7FFFFF, 0x00800000),
    (0x3F000000, 0x00FFFFFF), (0x00FFFFFF, 0x80FFFFFE), (0x00C00000, 0x80800000),
    (0x7F7FFFFF, 0x7F7FFFFF), (0x7F7FFFFF, 0x73800000), (0x7F7FFFFF, 0x73000000),
    (0x3F800001, 0xB3800000), (0x3F800000, 0x33800000), (0x3F800001, 0x33800000),
]

SPECIAL_BF16 = [
    0x0000, 0x8000, 0x0001, 0x807F, 0x0080, 0x8080,
    0x3F80, 0xBF80, 0x3F81, 0x4100, 0xC100, 0x40FF, 0xC0FF,
    0x7F7F, 0xFF7F, 0x7F80, 0xFF80, 0x7FC0, 0xFFC0, 0x7F81,
]


def float_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def compose(sign, biased, fraction):
    return (sign << 31) | ((biased & 0xFF) << 23) | (fraction & 0x7FFFFF)


def random_normal(rng, low=1, high=254):
    return compose(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(23))


def short_significand(rng, bits):
    # Give a fraction with only the top bits set, so products land on ties.
    fraction = (rng.getrandbits(bits - 1) | 1) << (24 - bits)
    return fraction & 0x7FFFFF


def operand_pair(rng, operation):
    kind = rng.randrange(8)

    # any bit pattern
    if kind == 0:
        return rng.getrandbits(32), rng.getrandbits(32)

    # wide exponent range
    if kind == 1:
        return random_normal(rng), random_normal(rng)

    # close exponents
    if kind == 2:
        a = random_normal(rng, 40, 214)
        b = compose(rng.getrandbits(1), ((a >> 23) & 0xFF) + rng.randint(-26, 26), rng.getrandbits(23))
        return a, b

    # near cancellation
    if kind == 3:
        a = random_normal(rng, 2, 253)
        b = (a ^ 0x80000000) + rng.randint(-40, 40)
        if rng.random() < 0.3:
            b += rng.choice([-1, 1]) << 23
        return a, b & 0xFFFFFFFF

    # subnormal boundary
    if kind == 4:
        if operation == "mul":
            first = rng.randint(1, 126)
            return random_normal(rng, first, first), random_normal(rng, 128 - first - 2, 128 - first + 1)
        a = random_normal(rng, 1, 4)
        b = compose(rng.getrandbits(1), rng.randint(1, 4), rng.getrandbits(23))
        return a, b

    # ties
    if kind == 5:
        if operation == "mul":
            bits_a = rng.randint(10, 14)
            bits_b = 26 - bits_a - rng.randint(0, 1)
            a = compose(rng.getrandbits(1), rng.randint(64, 190), short_significand(rng, bits_a))
            b = compose(rng.getrandbits(1), rng.randint(64, 190), short_significand(rng, bits_b))
            return a, b
        a = random_normal(rng, 30, 220)
        distance = rng.randint(1, 24)
        fraction = rng.getrandbits(23)
        fraction = ((fraction >> distance) << distance) | (1 << (distance - 1))
        b = compose(rng.getrandbits(1), ((a >> 23) & 0xFF) - distance, fraction)
        return a, b

    # overflow
    if kind == 6:
        if operation == "mul":
            first = rng.randint(128, 254)
            return random_normal(rng, first, first), random_normal(rng, 381 - first - 2, min(254, 381 - first + 2))
        return random_normal(rng, 252, 254), random_normal(rng, 250, 254)

    # specials against anything
    special = rng.choice(SPECIAL_FP32)
    other = rng.choice([rng.getrandbits(32), random_normal(rng), rng.choice(SPECIAL_FP32)])
    return (special, other) if rng.random() < 0.5 else (other, special)


def exp_input(rng):
    kind = rng.randrange(6)
    if kind == 0:
        return rng.getrandbits(32)
    if kind == 1:
        return float_bits(rng.uniform(-100.0, 100.0))
    if kind == 2:
        return float_bits(rng.uniform(-2.0, 2.0))

    # near the 128 and -126 limits of w
    if kind == 3:
        centre = rng.choice([0x42B17218, 0xC2AEAC50, 0x42B00000, 0xC2AE0000])
        return centre + rng.randint(-300, 300)

    # small and tiny arguments
    if kind == 4:
        return random_normal(rng, 1, 120)
    return float_bits(rng.uniform(-0.05, 0.05))


def silu_input(rng):
    kind = rng.randrange(6)
    if kind == 0:
        return rng.getrandbits(32)
    if kind == 1:
        return float_bits(rng.uniform(-10.0, 10.0))

    # around the clamps
    if kind == 2:
        return rng.choice([0x41000000, 0xC1000000]) + rng.randint(-400, 400)

    # on and near table knots
    if kind == 3:
        knot = float_bits(rng.randint(-127, 127) / 16)
        return (knot + rng.randint(-2, 2)) & 0xFFFFFFFF
    if kind == 4:
        return random_normal(rng, 1, 126)
    return float_bits(rng.gauss(0.0, 1.0))


def random_bf16(rng):
    kind = rng.randrange(5)
    if kind == 0:
        return rng.getrandbits(16)
    if kind == 1:
        return rng.choice(SPECIAL_BF16)
    if kind == 2:
        return random_normal(rng, 100, 150) >> 16
    return fp.fp32_to_bf16(float_bits(rng.gauss(0.0, 1.0)))


def conv_operands(rng):
    values = [random_bf16(rng) for _ in range(9)]

    # cancel the first product against the bias
    if rng.random() < 0.25:
        product = fp.fp_mul(fp.bf16_to_fp32(values[1]), fp.bf16_to_fp32(values[5]))
        values[0] = fp.fp32_to_bf16(product ^ 0x80000000)

    # sum of bias and token input alone, at the clamps and at BF16 ties
    if rng.random() < 0.15:
        values[0] = rng.choice([0x4100, 0xC100, 0x4180, 0x4200, 0x3F80])
        values[1:5] = [0x0000, 0x0000, 0x0000, 0x3F80]
        values[8] = rng.choice([0x3D00, 0x3DC0, 0xBD00, 0x3580, 0xB580, 0x3D80, 0x3E40, 0x3B00, 0x0000])
        return values

    # push the sum toward the silu clamps
    if rng.random() < 0.15:
        values[0] = rng.choice([0x4100, 0xC100, 0x40FF, 0xC0FF, 0x4101, 0xC101])
        for position in range(1, 5):
            values[position] = rng.choice([0x0000, 0x8000, 0x3400, 0x2000])
    return values


def conv_expected(values):
    bias, w0, w1, w2, w3, u0, u1, u2, u3 = [fp.bf16_to_fp32(value) for value in values]
    total = fp.fp_add(bias, fp.fp_mul(w0, u0))
    total = fp.fp_add(total, fp.fp_mul(w1, u1))
    total = fp.fp_add(total, fp.fp_mul(w2, u2))
    total = fp.fp_add(total, fp.fp_mul(w3, u3))
    return fp.fp32_to_bf16(fp.silu(total))


def gate_operands(rng):
    kind = rng.randrange(5)

    # y of zero and exact products that narrow on a tie
    if kind == 4:
        d = (rng.getrandbits(1) << 31) | (rng.randint(100, 150) << 23) | (rng.getrandbits(7) << 16) | 0x8000
        x = (rng.getrandbits(1) << 15) | (rng.randint(110, 140) << 7)
        z = rng.choice([0x4100, 0x4180, 0x4200, 0x4280, 0xC100, 0xC200])
        return rng.choice([0x00000000, 0x80000000]), d, x, z
    if kind == 0:
        return rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(16), rng.getrandbits(16)
    if kind == 1:
        return (rng.choice(SPECIAL_FP32), rng.choice(SPECIAL_FP32),
                rng.choice(SPECIAL_BF16), rng.choice(SPECIAL_BF16))

    # cancel y against d*x
    x = random_bf16(rng)
    d = float_bits(rng.gauss(0.0, 1.0))
    z = random_bf16(rng)
    if kind == 2:
        y = fp.fp_mul(d, fp.bf16_to_fp32(x)) ^ 0x80000000
        y = (y + rng.randint(-3, 3)) & 0xFFFFFFFF
        return y, d, x, z
    return float_bits(rng.gauss(0.0, 8.0)), d, x, z


def gate_expected(y, d, x, z):
    total = fp.fp_add(y, fp.fp_mul(d, fp.bf16_to_fp32(x)))
    return fp.fp32_to_bf16(fp.fp_mul(total, fp.silu(fp.bf16_to_fp32(z))))


def write_lines(path, fields):
    with open(path, "w") as stream:
        for row in fields:
            stream.write("".join(f"{value:0{width // 4}x}" for value, width in row) + "\n")
    print(f"  {os.path.basename(path)}: {len(fields)} vectors")


def write_vectors(folder, seed=7):
    os.makedirs(folder, exist_ok=True)
    rng = random.Random(seed)

    # add and multiply
    for name, operation, function in (("fp_add", "add", fp.fp_add), ("fp_mul", "mul", fp.fp_mul)):
        pairs = [(a, b) for a in SPECIAL_FP32 for b in SPECIAL_FP32] + BOUNDARY_PAIRS
        pairs += [operand_pair(rng, operation) for _ in range(COUNT)]
        write_lines(os.path.join(folder, name + ".hex"),
                    [((a, 32), (b, 32), (function(a, b), 32)) for a, b in pairs])

    # exp and silu
    edges = SPECIAL_FP32 + [0x42B17217, 0x42B17218, 0xC2AEAC4F, 0xC2AEAC50, 0xC2AEAC51]
    inputs = edges + [exp_input(rng) for _ in range(COUNT)]
    write_lines(os.path.join(folder, "exp.hex"), [((value, 32), (fp.exp(value), 32)) for value in inputs])
    edges = SPECIAL_FP32 + [0x41000000, 0xC1000000, 0x40FFFFFF, 0xC0FFFFFF, 0x41000001, 0xC1000001]
    inputs = edges + [silu_input(rng) for _ in range(COUNT)]
    write_lines(os.path.join(folder, "silu.hex"), [((value, 32), (fp.silu(value), 32)) for value in inputs])

    # convolution
    rows = []
    for special in SPECIAL_BF16:
        for position in range(9):
            values = [random_bf16(rng) for _ in range(9)]
            values[position] = special
            rows.append(values)
    rows += [conv_operands(rng) for _ in range(COUNT)]
    write_lines(os.path.join(folder, "conv.hex"),
                [tuple((value, 16) for value in values + [conv_expected(values)]) for values in rows])

    # gate
    rows = [gate_operands(rng) for _ in range(COUNT)]
    write_lines(os.path.join(folder, "gate.hex"),
                [((y, 32), (d, 32), (x, 16), (z, 16), (gate_expected(y, d, x, z), 16)) for y, d, x, z in rows])
