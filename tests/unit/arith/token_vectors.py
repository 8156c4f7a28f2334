#!/usr/bin/env python3
"""Write vectors for the token path multipliers and the serial decay from the reference model."""

import random
import struct
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

import numerics as fp  # noqa: E402
import vectors  # noqa: E402

COUNT = 20000


def bf16_pair(rng):
    kind = rng.randrange(4)

    # products at the flush and overflow limits
    if kind == 0:
        first = rng.randint(1, 254)
        target = rng.choice([-1, 0, 1, 2, 253, 254, 255])
        second = min(254, max(1, target - first + 127))
        return ((rng.getrandbits(1) << 15) | (first << 7) | rng.getrandbits(7),
                (rng.getrandbits(1) << 15) | (second << 7) | rng.getrandbits(7))
    if kind == 1:
        return rng.getrandbits(16), rng.getrandbits(16)
    return vectors.random_bf16(rng), vectors.random_bf16(rng)


def narrow_pair(rng):
    kind = rng.randrange(5)

    # short significands, so that many products land on a tie
    if kind == 0:
        a = vectors.compose(rng.getrandbits(1), rng.randint(64, 190), vectors.short_significand(rng, rng.randint(17, 24)))
        return a, (rng.getrandbits(1) << 15) | (rng.randint(64, 190) << 7) | rng.getrandbits(7)

    # products at the flush and overflow limits
    if kind == 1:
        first = rng.randint(1, 254)
        target = rng.choice([0, 1, 2, 253, 254, 255, 256])
        second = min(254, max(1, target - first + 127))
        return vectors.random_normal(rng, first, first), (rng.getrandbits(1) << 15) | (second << 7) | rng.getrandbits(7)

    # significands of all ones, which carry out on rounding
    if kind == 2:
        a = vectors.compose(rng.getrandbits(1), rng.randint(1, 254), 0x7FFFFF - rng.randint(0, 3))
        return a, (rng.getrandbits(1) << 15) | (rng.randint(1, 254) << 7) | rng.choice([0, 1, 0x7F])
    a, b = vectors.operand_pair(rng, "mul")
    return a, b >> 16 if rng.random() < 0.5 else vectors.random_bf16(rng)


def decay_pair(rng):
    kind = rng.randrange(6)

    # decays of a real layer: step above zero, A below zero
    if kind == 0:
        step = fp.fp32_to_bf16(vectors.float_bits(rng.uniform(0.0, 2.0)))
        return step, vectors.float_bits(-rng.uniform(0.0, 16.0))

    # powers near the limits 128 and -126, and near zero
    if kind == 1:
        target = rng.choice([88.72, -87.34, 88.0, -87.0, 1e-6, -1e-6, 0.5, -0.5])
        step = fp.fp32_to_bf16(vectors.float_bits(rng.uniform(0.5, 2.0)))
        a = vectors.float_bits(target / struct.unpack(">f", struct.pack(">I", fp.bf16_to_fp32(step)))[0])
        return step, (a + rng.randint(-200, 200)) & 0xFFFFFFFF
    if kind == 2:
        return rng.getrandbits(16), rng.getrandbits(32)
    if kind == 3:
        return rng.choice(vectors.SPECIAL_BF16), rng.choice(vectors.SPECIAL_FP32 + [rng.getrandbits(32)])

    # products at the flush and overflow limits
    if kind == 4:
        first = rng.randint(1, 254)
        second = min(254, max(1, rng.choice([0, 1, 2, 253, 254, 255]) - first + 127))
        return (rng.getrandbits(1) << 15) | (second << 7) | rng.getrandbits(7), vectors.random_normal(rng, first, first)
    return vectors.random_bf16(rng), vectors.exp_input(rng)


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    rng = random.Random(11)

    # BF16 by BF16, every special against every special first
    pairs = [(a, b) for a in vectors.SPECIAL_BF16 for b in vectors.SPECIAL_BF16]
    pairs += [bf16_pair(rng) for _ in range(COUNT)]
    with (folder / "mul_bf16.hex").open("w") as stream:
        for a, b in pairs:
            stream.write(f"{a:04x}{b:04x}{fp.fp_mul(fp.bf16_to_fp32(a), fp.bf16_to_fp32(b)):08x}\n")
    print(f"mul_bf16: {len(pairs)} vectors")

    # FP32 by BF16
    pairs = [(a, b) for a in vectors.SPECIAL_FP32 for b in vectors.SPECIAL_BF16]
    pairs += [narrow_pair(rng) for _ in range(COUNT)]
    with (folder / "mul_narrow.hex").open("w") as stream:
        for a, b in pairs:
            stream.write(f"{a:08x}{b:04x}{fp.fp_mul(a, fp.bf16_to_fp32(b)):08x}\n")
    print(f"mul_narrow: {len(pairs)} vectors")

    # exp(step * A)
    pairs = [(a, b) for a in vectors.SPECIAL_BF16 for b in vectors.SPECIAL_FP32]
    pairs += [decay_pair(rng) for _ in range(COUNT)]
    with (folder / "decay.hex").open("w") as stream:
        for step, a in pairs:
            stream.write(f"{step:04x}{a:08x}{fp.exp(fp.fp_mul(fp.bf16_to_fp32(step), a)):08x}\n")
    print(f"decay: {len(pairs)} vectors")


if __name__ == "__main__":
    main()
