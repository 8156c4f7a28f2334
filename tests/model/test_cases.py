#!/usr/bin/env python3
# Case file cross-check

import os
import sys

import numpy as np

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
CASES = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "tests", "cases")
FLOAT_CASES = ["workload", "repeat", "resident", "mode_switch", "small"]
results = {"passed": 0, "failed": 0}


def report(name, failures, checked):
    if failures:
        results["failed"] += 1
        print(f"FAIL {name}: {failures} of {checked}")
    else:
        results["passed"] += 1
        print(f"pass {name}: {checked} checked")


def read_lanes():
    with open(os.path.join(ROOT, "rtl", "ssm_pkg.sv")) as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if words[:4] == ["localparam", "int", "LANES", "="]:
                return int(words[4])
    raise ValueError("no LANES")


# Hex files

def read_lines(path, digits):
    values = []
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            assert len(line) == digits, f"{path}: line of {len(line)} digits"
            values.append(int(line, 16))
    return values


def read_l2(path):
    memory = {}
    index = 0
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if line.startswith("@"):
                index = int(line[1:], 16)
                continue
            assert len(line) == 64
            memory[index] = int(line, 16)
            index += 1
    return memory


def field(word, position, width):
    return (word >> (position * width)) & ((1 << width) - 1)


def from_bits(patterns, width):
    patterns = np.array(patterns, dtype=np.uint64)
    if width == 16:
        patterns = patterns << np.uint64(16)
    return patterns.astype(np.uint32).view(np.float32).astype(np.float64)


def to_bf16(values):
    # Round through FP32 to BF16, nearest even, for the float reference.
    patterns = np.asarray(values, dtype=np.float32).view(np.uint32).astype(np.uint64)
    rounded = (patterns + np.uint64(0x7FFF) + ((patterns >> np.uint64(16)) & np.uint64(1))) >> np.uint64(16)
    return from_bits(rounded & np.uint64(0xFFFF), 16)


def silu(values):
    return values / (1.0 + np.exp(-values))


# Context images, read from the layout in the interface

class Images:
    def __init__(self, memory, base, stride, lanes):
        self.memory = memory
        self.base = base
        self.stride = stride
        self.lanes = lanes

    def beat(self, context, offset, index):
        return self.memory[(base_address(self.base, self.stride, context) + offset) // 32 + index]

    def word(self, context, offset, index):
        return field(self.beat(context, offset, index // 2), index % 2, 128)

    def state(self, context):
        state = np.zeros((4, 64, 64))
        for head in range(4):
            for j in range(1024):
                column = (j // self.lanes) % 64
                quad = (j // (64 * self.lanes)) * self.lanes + j % self.lanes
                word = self.word(context, 0x4000 * head, j)
                state[head, 4 * quad:4 * quad + 4, column] = from_bits([field(word, r, 32) for r in range(4)], 32)
        return state

    def history(self, context):
        history = np.zeros((3, 384))
        for beat in range(72):
            tap, block = divmod(beat, 24)
            word = self.beat(context, 0x10000, beat)
            history[tap, 16 * block:16 * block + 16] = from_bits([field(word, i, 16) for i in range(16)], 16)
        return history

    def params(self, context):
        words = [self.word(context, 0x11000, index) for index in range(242)]
        weights = np.array([[field(words[48 * tap + channel // 8], channel % 8, 16) for channel in range(384)]
                            for tap in range(4)])
        bias = [field(words[192 + channel // 8], channel % 8, 16) for channel in range(384)]
        return (from_bits(weights.ravel(), 16).reshape(4, 384), from_bits(bias, 16),
                from_bits([field(words[240], h, 32) for h in range(4)], 32),
                from_bits([field(words[241], h, 32) for h in range(4)], 32))


def base_address(base, stride, context):
    return (base + context * stride) & 0xFFFFFFFF


# Float reference of one pass

def float_pass(state, history, state_scale, params, beats):
    weights, bias, decay_rate, gain = params
    step = from_bits([field(beats[0], h, 16) for h in range(4)], 16)
    b_in = from_bits([field(beats[1 + n // 8], n % 8, 16) for n in range(64)], 16)
    c_in = from_bits([field(beats[9 + n // 8], n % 8, 16) for n in range(64)], 16)
    x_in = np.zeros((4, 64))
    z = np.zeros((4, 64))
    for quad in range(16):
        for head in range(4):
            word = beats[17 + 4 * quad + head]
            x_in[head, 4 * quad:4 * quad + 4] = from_bits([field(word, i, 16) for i in range(4)], 16)
            z[head, 4 * quad:4 * quad + 4] = from_bits([field(word, i, 16) for i in range(4, 8)], 16)

    # convolution
    raw = np.concatenate([x_in.ravel(), b_in, c_in])
    taps = np.vstack([history, raw])
    converted = to_bf16(silu(bias + (weights * taps).sum(axis=0)))
    x = converted[:256].reshape(4, 64)
    b = converted[256:320]
    c = converted[320:384]

    # state and gate
    decay = np.exp(step * decay_rate)
    kept = decay[:, None, None] * state
    added = (step[:, None] * x)[:, :, None] * b[None, None, :]
    new_state = kept + added
    state_scale = decay[:, None, None] * state_scale + np.abs(added)
    terms = new_state * c[None, None, :]
    y = terms.sum(axis=2)
    output = (y + gain[:, None] * x) * silu(z)
    scale = (np.abs(terms).sum(axis=2) + np.abs(gain[:, None] * x)) * np.abs(silu(z))
    return new_state, np.vstack([history[1:], raw]), output, scale, state_scale


def unpack_output(beats):
    output = np.zeros((4, 64))
    for quad in range(16):
        for half in range(2):
            word = beats[2 * quad + half]
            for head in range(2):
                values = from_bits([field(word, 4 * head + i, 16) for i in range(4)], 16)
                output[2 * half + head, 4 * quad:4 * quad + 4] = values
    return output


def check_case(name, lanes):
    folder = os.path.join(CASES, name)
    meta = read_lines(os.path.join(folder, "meta.hex"), 8)
    tok_in = read_lines(os.path.join(folder, "tok_in.hex"), 32)
    tok_out = read_lines(os.path.join(folder, "tok_out.hex"), 32)
    initial = read_l2(os.path.join(folder, "l2_init.hex"))
    final = read_l2(os.path.join(folder, "l2_final.hex"))
    packets = meta[0]
    format_failures = int(len(tok_in) != 81 * packets) + int(len(tok_out) != 32 * packets)
    format_failures += int(len(meta) != 8 + packets) + int(meta[1] != meta[8])
    report(f"{name}: file sizes and meta", format_failures, 4)

    # run the schedule in double precision
    images = Images(initial, meta[2], meta[3], lanes)
    memory = {}
    output_failures = 0
    for packet in range(packets):
        beats = tok_in[81 * packet:81 * packet + 81]
        context = field(beats[0], 4, 16)
        params = images.params(context)
        if context in memory:
            state, history, state_scale = memory[context]
        else:
            state, history = images.state(context), images.history(context)
            state_scale = np.abs(state)
        state, history, expected, scale, state_scale = float_pass(state, history, state_scale, params, beats)
        memory[context] = (state, history, state_scale)
        got = unpack_output(tok_out[32 * packet:32 * packet + 32])
        allowed = 2.0 ** -8 * np.abs(expected) + 0.02 * scale + 1e-30
        output_failures += int(np.count_nonzero(np.abs(got - expected) > allowed))
    report(f"{name}: outputs within float tolerance", output_failures, packets * 256)

    # compare the final images
    final_images = Images(final, meta[2], meta[3], lanes)
    state_failures = 0
    history_failures = 0
    for context, (state, history, state_scale) in memory.items():
        got = final_images.state(context)
        state_failures += int(np.count_nonzero(np.abs(got - state) > 0.02 * state_scale + 1e-6))
        history_failures += int(np.count_nonzero(final_images.history(context) != history))
    report(f"{name}: final state within float tolerance", state_failures, 16384 * len(memory))
    report(f"{name}: final history exact", history_failures, 1152 * len(memory))


def main():
    lanes = read_lanes()
    print(f"lanes {lanes}")
    for name in [name for name in FLOAT_CASES if os.path.isdir(os.path.join(CASES, name))]:
        print(f"checking {name}")
        check_case(name, lanes)
    print(f"{results['passed']} passed, {results['failed']} failed")
    sys.exit(1 if results["failed"] else 0)


if __name__ == "__main__":
    main()
