#!/usr/bin/env python3
# Numerics model tests

import math
import os
import random
import struct
import sys
from decimal import Decimal, getcontext

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import numerics as fp

MIN_NORMAL = 2.0 ** -126
MAX_FINITE = 2.0 ** 128
results = {"passed": 0, "failed": 0}


def bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def value(pattern):
    return struct.unpack("<f", struct.pack("<I", pattern))[0]


def ulp(magnitude):
    exponent = math.frexp(magnitude)[1] - 24
    return math.ldexp(1.0, max(exponent, -149))


def report(name, failures, checked):
    if failures:
        results["failed"] += 1
        print(f"FAIL {name}: {len(failures)} of {checked}, first {failures[:3]}")
    else:
        results["passed"] += 1
        print(f"pass {name}: {checked} checked")


# Tables

def check_tables():
    getcontext().prec = 50
    failures = []

    # Recompute every entry exactly and keep clear of the rounding midpoint, so
    # that double precision evaluation leaves no doubt.
    for index, entry in enumerate(fp.EXP_TABLE):
        exact = (Decimal(2) ** (Decimal(index) / 64)) * 2 ** 23
        nearest = int((exact + Decimal("0.5")).to_integral_value(rounding="ROUND_FLOOR"))
        margin = abs((exact - int(exact)) - Decimal("0.5"))
        if entry != nearest or margin < Decimal("1e-6"):
            failures.append(("T", index, entry, str(exact)))
    for index, entry in enumerate(fp.SILU_TABLE):
        exact = Decimal(2) ** 24 / (1 + (Decimal(-index) / 16).exp())
        nearest = int((exact + Decimal("0.5")).to_integral_value(rounding="ROUND_FLOOR"))
        margin = abs((exact - int(exact)) - Decimal("0.5"))
        if entry != nearest or margin < Decimal("1e-6"):
            failures.append(("G", index, entry, str(exact)))
    checked = len(fp.EXP_TABLE) + len(fp.SILU_TABLE)
    if fp.EXP_TABLE[0] != 1 << 23 or fp.EXP_TABLE[64] != 1 << 24 or fp.SILU_TABLE[0] != 1 << 23:
        failures.append("table end points")
    report("tables against 50-digit values", failures, checked)


# exp

def exp_arguments(rng):
    arguments = [-87.4 + 176.2 * index / 200000 for index in range(200001)]
    arguments += [rng.uniform(-1.0, 1.0) for _ in range(20000)]
    arguments += [value(bits(88.7228) + step) for step in range(-200, 200)]
    arguments += [value(bits(-87.3365) + step) for step in range(-200, 200)]
    return [value(bits(argument)) for argument in arguments]


def check_exp(rng):
    failures = []
    limit_failures = []
    worst = 0.0
    arguments = exp_arguments(rng)
    for argument in arguments:
        result = value(fp.exp(bits(argument)))
        exact = math.exp(argument) if argument < 709 else math.inf

        # limits
        if math.isinf(result) or result == 0.0:
            if (math.isinf(result) and exact < MAX_FINITE * (1 - 1e-5)) or \
               (result == 0.0 and exact > MIN_NORMAL * (1 + 1e-5)):
                limit_failures.append((argument, result, exact))
            continue

        # relative error
        if exact >= MIN_NORMAL:
            error = abs(result - exact) / exact
            worst = max(worst, error)
            if error >= 3e-5:
                failures.append((argument, result, exact))
    report(f"exp relative error below 3e-5 (worst {worst:.3g})", failures, len(arguments))
    report("exp limits", limit_failures, len(arguments))


# silu

def silu_exact(argument):
    if argument < -700:
        return 0.0
    return argument / (1.0 + math.exp(-argument))


def check_silu(rng):
    failures = []
    clamp_failures = []
    worst = 0.0
    arguments = [-10.0 + 20.0 * index / 400000 for index in range(400001)]
    arguments += [rng.uniform(-8.0, 8.0) for _ in range(20000)]
    arguments += [value(bits(8.0) + step) for step in range(-300, 300)]
    arguments += [value(bits(-8.0) + step) for step in range(-300, 300)]
    arguments += [math.ldexp(rng.uniform(1.0, 2.0), rng.randint(-120, 2)) * rng.choice([-1, 1])
                  for _ in range(20000)]
    arguments = [value(bits(argument)) for argument in arguments]
    for argument in arguments:
        result = value(fp.silu(bits(argument)))
        exact = silu_exact(argument)
        error = abs(result - exact)

        # clamps
        if argument >= 8.0 or argument <= -8.0:
            bound = 3.4e-4 * abs(argument) if argument > 0 else 2.7e-3
            if error > bound:
                clamp_failures.append((argument, result, exact))
            continue

        # inside the table
        if abs(argument) < 2.0 ** -120:
            continue
        allowed = 5e-5 * abs(argument) + ulp(abs(exact)) / 2
        worst = max(worst, error / abs(argument))
        if error > allowed:
            failures.append((argument, result, exact))
    report(f"silu error within 5e-5|v| plus half a unit (worst {worst:.3g}|v|)", failures, len(arguments))
    report("silu beyond the clamps", clamp_failures, len(arguments))


# add and multiply

def normal_operand(rng):
    return (rng.getrandbits(1) << 31) | (rng.randint(20, 234) << 23) | rng.getrandbits(23)


def check_against_numpy(rng):
    count = 200000
    first = [normal_operand(rng) for _ in range(count)]
    second = []
    for pattern in first:
        exponent = (pattern >> 23) & 0xFF
        if rng.random() < 0.5:
            exponent = min(max(exponent + rng.randint(-30, 30), 1), 254)
        else:
            exponent = rng.randint(20, 234)
        second.append((rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23))
    a = np.array(first, dtype=np.uint32).view(np.float32)
    b = np.array(second, dtype=np.uint32).view(np.float32)
    with np.errstate(all="ignore"):
        sums = (a + b).view(np.uint32)
        products = (a * b).view(np.uint32)

    # compare results that are normal and away from the subnormal boundary
    for name, function, expected in (("add", fp.fp_add, sums), ("multiply", fp.fp_mul, products)):
        failures = []
        checked = 0
        for index in range(count):
            reference = int(expected[index])
            exponent = (reference >> 23) & 0xFF
            if exponent < 2 or exponent == 0xFF:
                continue
            checked += 1
            result = function(first[index], second[index])
            if result != reference:
                failures.append((hex(first[index]), hex(second[index]), hex(result), hex(reference)))
        report(f"{name} against numpy float32", failures, checked)


# flush to zero and special values

FIXED_CASES = [
    ("add", 0x00000001, 0x3F800000, 0x3F800000),
    ("add", 0x00000001, 0x80000001, 0x00000000),
    ("add", 0x80000000, 0x80000000, 0x80000000),
    ("add", 0x80000000, 0x00000000, 0x00000000),
    ("add", 0x807FFFFF, 0x80000000, 0x80000000),
    ("add", 0x3F800000, 0xBF800000, 0x00000000),
    ("add", 0x00C00000, 0x80800000, 0x00000000),
    ("add", 0x80C00000, 0x00800000, 0x80000000),
    ("add", 0x00FFFFFF, 0x80FFFFFE, 0x00000000),
    ("add", 0x7F7FFFFF, 0x73000000, 0x7F800000),
    ("add", 0x7F7FFFFF, 0x72800000, 0x7F7FFFFF),
    ("add", 0x3F800001, 0xB3800000, 0x3F800000),
    ("add", 0x3F800001, 0x33800000, 0x3F800002),
    ("add", 0x7F800000, 0xFF800000, 0x7FC00000),
    ("add", 0xFF800000, 0x3F800000, 0xFF800000),
    ("add", 0x7F800001, 0x3F800000, 0x7FC00000),
    ("add", 0xFFC01234, 0x7F800000, 0x7FC00000),
    ("mul", 0x3F7FFFFE, 0x00800001, 0x00800000),
    ("mul", 0x3F000000, 0x00FFFFFF, 0x00000000),
    ("mul", 0xBF000000, 0x00FFFFFF, 0x80000000),
    ("mul", 0x00400000, 0x7F000000, 0x00000000),
    ("mul", 0x00400000, 0x7F800000, 0x7FC00000),
    ("mul", 0x80000000, 0xFF800000, 0x7FC00000),
    ("mul", 0xBF800000, 0xFF800000, 0x7F800000),
    ("mul", 0x7F000000, 0x40000000, 0x7F800000),
    ("mul", 0xFF000000, 0x40000000, 0xFF800000),
    ("mul", 0x80000000, 0x3F800000, 0x80000000),
    ("mul", 0x7FA00000, 0x00000000, 0x7FC00000),
    ("narrow", 0x3F808000, None, 0x3F80),
    ("narrow", 0x3F818000, None, 0x3F82),
    ("narrow", 0x3F808001, None, 0x3F81),
    ("narrow", 0xBF80FFFF, None, 0xBF81),
    ("narrow", 0x7F7FFFFF, None, 0x7F80),
    ("narrow", 0xFF7F8000, None, 0xFF80),
    ("narrow", 0x7F800000, None, 0x7F80),
    ("narrow", 0xFF800001, None, 0x7FC0),
    ("narrow", 0x8000FFFF, None, 0x8000),
    ("exp", 0x00000000, None, 0x3F800000),
    ("exp", 0x80000001, None, 0x3F800000),
    ("exp", 0x7F800000, None, 0x7F800000),
    ("exp", 0xFF800000, None, 0x00000000),
    ("exp", 0x7FC00001, None, 0x7FC00000),
    ("exp", 0x42B17218, None, 0x7F800000),
    ("exp", 0xC2B00000, None, 0x00000000),
    ("silu", 0x41000000, None, 0x41000000),
    ("silu", 0x7F800000, None, 0x7F800000),
    ("silu", 0xC1000000, None, 0x80000000),
    ("silu", 0xFF800000, None, 0x80000000),
    ("silu", 0x80000000, None, 0x80000000),
    ("silu", 0x00000007, None, 0x00000000),
    ("silu", 0xFFC00000, None, 0x7FC00000),
]


def check_fixed():
    functions = {
        "add": fp.fp_add,
        "mul": fp.fp_mul,
        "narrow": fp.fp32_to_bf16,
        "exp": fp.exp,
        "silu": fp.silu,
    }
    failures = []
    checked = 0
    for name, first, second, expected in FIXED_CASES:
        arguments = (first,) if second is None else (first, second)
        result = functions[name](*arguments)
        checked += 1
        if result != expected:
            failures.append((name, hex(first), hex(result), hex(expected)))

    # Either operand order must give the same add and multiply.
    for name, first, second, expected in FIXED_CASES:
        if name in ("add", "mul") and functions[name](second, first) != expected:
            failures.append((name, "swapped", hex(first), hex(second)))
    report("flush to zero and special values", failures, checked)


def main():
    rng = random.Random(11)
    print("checking tables")
    check_tables()
    print("checking exp")
    check_exp(rng)
    print("checking silu")
    check_silu(rng)
    print("checking add and multiply")
    check_against_numpy(rng)
    print("checking fixed cases")
    check_fixed()
    print(f"{results['passed']} passed, {results['failed']} failed")
    sys.exit(1 if results["failed"] else 0)


if __name__ == "__main__":
    main()
