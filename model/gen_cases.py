#!/usr/bin/env python3
# Test case generator

import argparse
import os
import random
import struct
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import engine as engine_model
import numerics as fp
import ssm_model as model
import vectors

PAGED = engine_model.CTRL_ENABLE
RESIDENT = engine_model.CTRL_ENABLE | engine_model.CTRL_RESIDENT


def fp32(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def bf16(value):
    return fp.fp32_to_bf16(fp32(value))


# Random contexts and packets

def random_context(rng):
    return {
        "state": [[[fp32(rng.gauss(0.0, 1.0)) for _ in range(model.COLUMNS)] for _ in range(model.ROWS)]
                  for _ in range(model.HEADS)],
        "history": [[bf16(rng.gauss(0.0, 1.0)) for _ in range(model.CHANNELS)] for _ in range(model.TAPS)],
        "params": {
            "weights": [[bf16(rng.gauss(0.0, 0.5)) for _ in range(model.CHANNELS)] for _ in range(4)],
            "bias": [bf16(rng.gauss(0.0, 0.1)) for _ in range(model.CHANNELS)],
            "a": [fp32(rng.uniform(-4.0, -0.5)) for _ in range(model.HEADS)],
            "d": [fp32(rng.gauss(0.0, 1.0)) for _ in range(model.HEADS)],
        },
    }


def random_packet(rng, context):
    def inputs(count):
        return [bf16(rng.gauss(0.0, 1.0)) for _ in range(count)]

    return {
        "context": context,
        "step": [bf16(rng.uniform(0.01, 0.2)) for _ in range(model.HEADS)],
        "b": inputs(model.COLUMNS),
        "c": inputs(model.COLUMNS),
        "x": [inputs(model.ROWS) for _ in range(model.HEADS)],
        "z": [inputs(model.ROWS) for _ in range(model.HEADS)],
    }


def sprinkle(rng, values, share, choices):
    for index in range(len(values)):
        if rng.random() < share:
            values[index] = choices(rng)


def small_bf16(rng):
    return rng.choice([0x0000, 0x8000, rng.randint(1, 0x7F), 0x8000 | rng.randint(1, 0x7F)])


def small_fp32(rng):
    return rng.choice([0x00000000, 0x80000000, rng.randint(1, 0x7FFFFF), 0x80000000 | rng.randint(1, 0x7FFFFF)])


# Edge values of the numerics case

# (bias, token input) with weights (0, 0, 0, 1), giving convolution sums at the silu clamps,
# at BF16 ties, at exact zero, below the normal range, and at overflow, infinity and NaN.
CLAMP_CHANNELS = [
    (0x4100, 0x0000), (0x4100, 0xB580), (0xC100, 0x0000), (0xC100, 0x3580),
    (0x4100, 0x3D00), (0x4100, 0x3DC0), (0xC100, 0xBD00), (0x0000, 0x0001),
    (0x8000, 0x8000), (0x7F00, 0x7F00), (0x4100, 0xFF80), (0x4100, 0x7FC1),
    (0x40FF, 0x3B80), (0x3D80, 0x0000), (0xC0FE, 0xBB80), (0x0080, 0x8080),
    (0x0140, 0x8120),
]

EDGE_Z = [0x4100, 0xC100, 0x40FF, 0xC0FF, 0x4101, 0xC101, 0x7FC0, 0x7F80,
          0xFF80, 0x0001, 0x8000, 0x0000, 0x3D80, 0xBD80, 0x7F7F, 0xFF7F]

# (bias, token input) with weights (0, 0, 0, 1), giving silu arguments between -8 and -4 whose
# BF16 result depends on the last unit of the table interpolation. They were found by a search
# over such sums for ones where a lost carry inside the interpolation multiply, or a wrong carry
# out of the low half of its rows, changes the result.
SILU_CARRY_CHANNELS = [
    (0xC08B, 0x3BF3), (0xC0A6, 0x3B12), (0xC0A6, 0xBB4A), (0xC0AC, 0x3B4B), (0xC0C3, 0xBB19),
    (0xC0CC, 0xBA77), (0xC0DA, 0x3A83), (0xC0DC, 0xB97B), (0xC0DD, 0xB93C), (0xC0DF, 0xBAB3),
    (0xC0FB, 0xBA5C), (0xC0FE, 0xBAB5), (0xC0FF, 0xBC06), (0xC0F3, 0xB9E6), (0xC0FA, 0xBC17),
    (0xC0E7, 0xBBA8),
]
SILU_CARRY_ROW = len(CLAMP_CHANNELS)

# (bias, last weight, token input) with the other weights 0. The last convolution add cancels
# seven leading bits, and its sum (10.90625 and 18.5625) is a BF16 tie that must round to even,
# so any stray low bit from the normalize shift rounds it up.
CANCEL_CHANNELS = [(0x4444, 0x3F8F, 0xC42D), (0x44B4, 0x3FAB, 0xC485)]
CANCEL_ROW = SILU_CARRY_ROW + len(SILU_CARRY_CHANNELS)

# (head, row, x, z) of the gate context, with x from the bias alone. Each gate output depends
# on the FP32 rounding of silu(z) or on the last unit of its logistic. They were found by a
# search over x and z against the D of each head.
GATE_ROUND_ROWS = [
    (0, 32, 0x4100, 0x3F51), (0, 33, 0x417A, 0xBFE2), (1, 32, 0x4132, 0xBF5A),
    (2, 32, 0x4156, 0xBF78), (0, 34, 0x41B9, 0xC0F6), (2, 33, 0x417A, 0xBC44),
]

# Rows of head 3 whose x is near the BF16 maximum. In the first pass the step of head 3 is
# +0, so step*x must be exactly zero. In the second the decay is infinite, so the state
# update adds an infinity to products near 2^128 of either sign.
HUGE_X_ROWS = range(40, 48)


def edge_context_general(rng):
    context = random_context(rng)
    state = context["state"]
    params = context["params"]

    # subnormal and zero state
    for row in range(model.ROWS):
        sprinkle(rng, state[0][row], 0.15, small_fp32)

    # NaN, infinities and near-maximum state
    state[1][7][3] = 0xFFC00123
    state[2][5] = [rng.choice([0x7F7A0000, 0xFF7A0000, 0x7F700000]) for _ in range(model.COLUMNS)]
    state[2][6][10] = 0x7F800000
    state[2][6][11] = 0xFF800000
    state[3][9][0] = 0x00000001

    # tiny and zero weights and history
    for tap in range(4):
        sprinkle(rng, params["weights"][tap], 0.05, small_bf16)
    for tap in range(model.TAPS):
        sprinkle(rng, context["history"][tap], 0.05, small_bf16)

    # decay of zero, near one, one and infinity
    params["a"] = [fp32(-1.3), fp32(-5000.0), fp32(-1e-37), fp32(100.0)]
    params["d"] = [0x00000010, 0x80000000, fp32(1e38), fp32(0.7)]

    # convolution sums of the bias and the token input alone
    pairs = list(enumerate(CLAMP_CHANNELS)) + list(enumerate(SILU_CARRY_CHANNELS, SILU_CARRY_ROW))
    channels = [(model.ROWS + row, bias) for row, (bias, _) in pairs]
    channels += [(3 * model.ROWS + row, 0x0000) for row in HUGE_X_ROWS]
    for channel, bias in channels:
        params["bias"][channel] = bias
        for tap, weight in enumerate([0x0000, 0x0000, 0x0000, 0x3F80]):
            params["weights"][tap][channel] = weight

    # convolution sums that cancel to a tie
    for row, (bias, last, _) in enumerate(CANCEL_CHANNELS, CANCEL_ROW):
        channel = model.ROWS + row
        params["bias"][channel] = bias
        for tap, weight in enumerate([0x0000, 0x0000, 0x0000, last]):
            params["weights"][tap][channel] = weight

    return context


def edge_context_gate(rng):
    context = random_context(rng)
    params = context["params"]

    # products that underflow in the convolution
    for tap in range(4):
        sprinkle(rng, params["weights"][tap], 0.05, lambda rng: rng.choice([0x1C80, 0x9C80]))

    # C of zero keeps y at +0, so the gate sees D*x*silu(z) alone
    for channel in range(model.C_FIRST, model.CHANNELS):
        params["bias"][channel] = 0x0000
        for tap in range(4):
            params["weights"][tap][channel] = 0x0000

    # x of a power of two in rows 0 to 31 of every head
    for head in range(model.HEADS):
        for row in range(32):
            channel = head * model.ROWS + row
            params["bias"][channel] = 0x4100 + (rng.randint(0, 7) << 7)
            for tap in range(4):
                params["weights"][tap][channel] = 0x0000

    # x of the rows that test the rounding of silu(z)
    for head, row, value, _ in GATE_ROUND_ROWS:
        channel = head * model.ROWS + row
        params["bias"][channel] = value
        for tap in range(4):
            params["weights"][tap][channel] = 0x0000

    # D with a tie in its low half, the last one overflowing
    params["d"] = [0x3F808000, 0xBF818000, 0x3E4A8000, 0x7E958000]
    return context


def edge_packet(rng, context, index):
    packet = random_packet(rng, context)
    packet["reserved"] = rng.getrandbits(48)
    for values in [packet["b"], packet["c"]] + packet["x"]:
        sprinkle(rng, values, 0.05, small_bf16)

    # general context
    if context == 0:
        packet["step"] = [0x3C23, 0x3DCC, 0x8000, 0x0000] if index == 0 else [0x2180, 0x3E4C, 0x3C23, 0x3F66]
        for row, (_, value) in enumerate(CLAMP_CHANNELS):
            packet["x"][1][row] = value
        for row, (_, value) in enumerate(SILU_CARRY_CHANNELS, SILU_CARRY_ROW):
            packet["x"][1][row] = value
        for row, (_, _, value) in enumerate(CANCEL_CHANNELS, CANCEL_ROW):
            packet["x"][1][row] = value
        for row in HUGE_X_ROWS:
            packet["x"][3][row] = 0x7F7F if row % 2 == 0 else 0xFF7F
        for row, value in enumerate(EDGE_Z):
            packet["z"][0][20 + row] = value
        return packet

    # gate context
    for head in range(model.HEADS):
        for row in range(32):
            packet["z"][head][row] = rng.choice([0x4100, 0x4180, 0x4200, 0xC100, 0xC200])
    for head, row, _, value in GATE_ROUND_ROWS:
        packet["z"][head][row] = value
    return packet


def encode_context_images(engine, context, image):
    engine.write_context(context, image["state"], image["history"])
    engine.write_beats(context, model.PARAM_OFFSET, model.encode_params(image["params"]))


# Case files

def write_beats(path, beats, digits):
    with open(path, "w") as stream:
        for beat in beats:
            stream.write(f"{beat:0{digits}x}\n")


def write_l2(path, l2, indices):
    with open(path, "w") as stream:
        previous = None
        for index in sorted(indices):
            if previous is None or index != previous + 1:
                stream.write(f"@{index:x}\n")
            stream.write(f"{l2.get(index, 0):064x}\n")
            previous = index


def context_regions(engine, context, with_params):
    regions = []
    for head in range(model.HEADS):
        first = engine.first_beat(context, model.STATE_OFFSET + head * model.HEAD_STRIDE)
        regions += range(first, first + model.STATE_BEATS)
    first = engine.first_beat(context, model.HISTORY_OFFSET)
    regions += range(first, first + model.HISTORY_BEATS)
    if with_params:
        first = engine.first_beat(context, model.PARAM_OFFSET)
        regions += range(first, first + model.PARAM_BEATS)
    return regions


def build_case(folder, name, images, schedule, ctx_base=0, ctx_stride=0x20000, flush=False, lanes=model.LANES,
               flush_after=0, count_writes=False):
    """Run a schedule of (CTRL, packet) through the engine model and write the case files."""
    print(f"{name}: {len(schedule)} packets, contexts {sorted(images)}")
    engine = engine_model.Engine({}, lanes)
    engine.write_ctx_base(ctx_base)
    engine.write_ctx_stride(ctx_stride)

    # place context images in L2
    for context, image in images.items():
        encode_context_images(engine, context, image)
    l2_init = dict(engine.l2)
    engine.beats_written = 0

    # run every packet
    tok_in = []
    tok_out = []
    for number, (ctrl, packet) in enumerate(schedule):
        if flush_after and number == flush_after:
            print(f"  CMD.flush after packet {number}", flush=True)
            engine.flush()
        mode = "resident" if ctrl & engine_model.CTRL_RESIDENT else "paged"
        print(f"  packet {number + 1}/{len(schedule)}: context {packet['context']}, {mode}", flush=True)
        engine.write_ctrl(ctrl)
        beats = model.encode_packet(packet)
        tok_in += beats
        tok_out += engine.packet(beats)
    if flush:
        engine.flush()

    # write files
    path = os.path.join(folder, name)
    os.makedirs(path, exist_ok=True)
    write_beats(os.path.join(path, "tok_in.hex"), tok_in, 32)
    write_beats(os.path.join(path, "tok_out.hex"), tok_out, 32)
    init_indices = [index for context in images for index in context_regions(engine, context, True)]
    final_indices = [index for context in images for index in context_regions(engine, context, False)]
    write_l2(os.path.join(path, "l2_init.hex"), l2_init, init_indices)
    write_l2(os.path.join(path, "l2_final.hex"), engine.l2, final_indices)
    writes = engine.beats_written if count_writes else 0
    meta = [len(schedule), schedule[0][0], ctx_base, ctx_stride, int(flush), len(images), flush_after, writes]
    meta += [ctrl for ctrl, _ in schedule]
    write_beats(os.path.join(path, "meta.hex"), meta, 8)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--seed", type=int, default=2027)
    parser.add_argument("--only", nargs="*")
    arguments = parser.parse_args()

    def wanted(name):
        return not arguments.only or name in arguments.only

    def generator(name):
        return random.Random(f"{arguments.seed}-{name}")

    # workload
    if wanted("workload"):
        rng = generator("workload")
        images = {context: random_context(rng) for context in range(3)}
        schedule = [(PAGED, random_packet(rng, context)) for context in [0, 1, 2] * 2]
        build_case(arguments.out, "workload", images, schedule)

    # same context twice
    if wanted("repeat"):
        rng = generator("repeat")
        images = {context: random_context(rng) for context in range(2)}
        schedule = [(PAGED, random_packet(rng, context)) for context in [0, 0, 1]]
        build_case(arguments.out, "repeat", images, schedule)

    # resident with a final flush
    if wanted("resident"):
        rng = generator("resident")
        images = {5: random_context(rng)}
        schedule = [(RESIDENT, random_packet(rng, 5)) for _ in range(3)]
        build_case(arguments.out, "resident", images, schedule, flush=True)

    # resident contexts far apart, each flushed by the next load or the final flush
    if wanted("flush_load"):
        rng = generator("flush_load")
        images = {context: random_context(rng) for context in [11, 12, 31]}
        schedule = [(RESIDENT, random_packet(rng, context)) for context in [11, 12, 31]]
        build_case(arguments.out, "flush_load", images, schedule, flush=True)

    # resident packets of one context back to back, CMD.flush during the third
    if wanted("flush_stream"):
        rng = generator("flush_stream")
        images = {5: random_context(rng)}
        schedule = [(RESIDENT, random_packet(rng, 5)) for _ in range(8)]
        build_case(arguments.out, "flush_stream", images, schedule, flush_after=3, count_writes=True)

    # resident, then paged
    if wanted("mode_switch"):
        rng = generator("mode_switch")
        images = {context: random_context(rng) for context in range(2)}
        schedule = [(RESIDENT, random_packet(rng, 0)), (RESIDENT, random_packet(rng, 0)),
                    (PAGED, random_packet(rng, 1)), (PAGED, random_packet(rng, 0))]
        build_case(arguments.out, "mode_switch", images, schedule)

    # edge values
    if wanted("numerics"):
        rng = generator("numerics")
        images = {0: edge_context_general(rng), 1: edge_context_gate(rng)}
        schedule = [(PAGED, edge_packet(rng, context, index)) for index in range(2) for context in range(2)]
        build_case(arguments.out, "numerics", images, schedule, ctx_base=0x80000)

    # short run for resets and stalls
    if wanted("small"):
        rng = generator("small")
        images = {3: random_context(rng)}
        schedule = [(PAGED, random_packet(rng, 3)) for _ in range(2)]
        build_case(arguments.out, "small", images, schedule)

    # arithmetic unit vectors
    if wanted("arith"):
        print("arith:")
        vectors.write_vectors(os.path.join(arguments.out, "arith"))
    print("done")


if __name__ == "__main__":
    main()
