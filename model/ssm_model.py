# Stitchbird-SSM pass model

import os
import re

import numerics as fp

HEADS = 4
ROWS = 64
COLUMNS = 64
QUADS = ROWS // 4
CHANNELS = 384
TAPS = 3
TOKEN_BEATS = 81
RESULT_BEATS = 32
STATE_BEATS = QUADS * COLUMNS // 2
HISTORY_BEATS = 72
PARAM_BEATS = 121
STATE_OFFSET = 0x00000
HEAD_STRIDE = 0x4000
HISTORY_OFFSET = 0x10000
PARAM_OFFSET = 0x11000
B_FIRST = 256
C_FIRST = 320


def read_lanes(package=None):
    if package is None:
        package = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "ssm_pkg.sv")
    with open(package) as stream:
        match = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", stream.read())
    if match is None:
        raise ValueError(f"no LANES in {package}")
    return int(match.group(1))


LANES = read_lanes()


def page_order(lanes=LANES):
    """Give (quad, column) of every state word in the order the lanes take them."""
    order = []
    rounds = (QUADS + lanes - 1) // lanes
    for round_index in range(rounds):
        for column in range(COLUMNS):
            for lane in range(lanes):
                quad = round_index * lanes + lane
                if quad < QUADS:
                    order.append((quad, column))
    return order


def elements(word, count, width=16):
    mask = (1 << width) - 1
    return [(word >> (width * index)) & mask for index in range(count)]


def join(values, width=16):
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * index)
    return word


# Token packets

def encode_packet(packet):
    beats = [join(packet["step"]) | (packet["context"] << 64) | (packet.get("reserved", 0) << 80)]
    for beat in range(8):
        beats.append(join(packet["b"][8 * beat:8 * beat + 8]))
    for beat in range(8):
        beats.append(join(packet["c"][8 * beat:8 * beat + 8]))
    for quad in range(QUADS):
        for head in range(HEADS):
            rows = slice(4 * quad, 4 * quad + 4)
            beats.append(join(packet["x"][head][rows] + packet["z"][head][rows]))
    return beats


def decode_packet(beats):
    assert len(beats) == TOKEN_BEATS
    packet = {
        "step": elements(beats[0], HEADS),
        "context": (beats[0] >> 64) & 0xFFFF,
        "b": [value for beat in beats[1:9] for value in elements(beat, 8)],
        "c": [value for beat in beats[9:17] for value in elements(beat, 8)],
        "x": [[0] * ROWS for _ in range(HEADS)],
        "z": [[0] * ROWS for _ in range(HEADS)],
    }
    for quad in range(QUADS):
        for head in range(HEADS):
            values = elements(beats[17 + 4 * quad + head], 8)
            for r in range(4):
                packet["x"][head][4 * quad + r] = values[r]
                packet["z"][head][4 * quad + r] = values[4 + r]
    return packet


def encode_result(outputs):
    beats = []
    for quad in range(QUADS):
        rows = slice(4 * quad, 4 * quad + 4)
        beats.append(join(outputs[0][rows] + outputs[1][rows]))
        beats.append(join(outputs[2][rows] + outputs[3][rows]))
    return beats


# Context images

def encode_state(head_state, lanes=LANES):
    words = [join([head_state[4 * quad + r][column] for r in range(4)], 32) for quad, column in page_order(lanes)]
    return [words[2 * beat] | (words[2 * beat + 1] << 128) for beat in range(STATE_BEATS)]


def decode_state(beats, lanes=LANES):
    head_state = [[0] * COLUMNS for _ in range(ROWS)]
    for index, (quad, column) in enumerate(page_order(lanes)):
        word = beats[index // 2] >> (128 * (index % 2))
        for r, value in enumerate(elements(word, 4, 32)):
            head_state[4 * quad + r][column] = value
    return head_state


def encode_history(history):
    return [join(history[tap][16 * block:16 * block + 16]) for tap in range(TAPS) for block in range(24)]


def decode_history(beats):
    history = []
    for tap in range(TAPS):
        history.append([value for beat in beats[24 * tap:24 * tap + 24] for value in elements(beat, 16)])
    return history


def encode_params(params):
    words = []
    for tap in range(4):
        for block in range(48):
            words.append(join(params["weights"][tap][8 * block:8 * block + 8]))
    for block in range(48):
        words.append(join(params["bias"][8 * block:8 * block + 8]))
    words.append(join(params["a"], 32))
    words.append(join(params["d"], 32))
    return [words[2 * beat] | (words[2 * beat + 1] << 128) for beat in range(PARAM_BEATS)]


def decode_params(beats):
    words = [(beats[index // 2] >> (128 * (index % 2))) & ((1 << 128) - 1) for index in range(2 * PARAM_BEATS)]
    weights = [[value for word in words[48 * tap:48 * tap + 48] for value in elements(word, 8)] for tap in range(4)]
    return {
        "weights": weights,
        "bias": [value for word in words[192:240] for value in elements(word, 8)],
        "a": elements(words[240], HEADS, 32),
        "d": elements(words[241], HEADS, 32),
    }


# Arithmetic of a pass

def convolve(bias, weights, inputs):
    """bf16(silu(((((bias + w0*u0) + w1*u1) + w2*u2) + w3*u3))) on BF16 operands."""
    total = fp.bf16_to_fp32(bias)
    for weight, value in zip(weights, inputs):
        total = fp.fp_add(total, fp.fp_mul(fp.bf16_to_fp32(weight), fp.bf16_to_fp32(value)))
    return fp.fp32_to_bf16(fp.silu(total))


def head_pass(state, decay, stepx, b, c):
    """Update one head's state (FP32 bits, state[p][n]) with BF16 B[n] and C[n], and give (new state, y)."""
    b32 = [fp.bf16_to_fp32(value) for value in b]
    c32 = [fp.bf16_to_fp32(value) for value in c]
    new_state = []
    outputs = []
    for row in range(ROWS):
        updated = []
        y = 0
        for column in range(COLUMNS):
            value = fp.fp_add(fp.fp_mul(decay, state[row][column]), fp.fp_mul(stepx[row], b32[column]))
            updated.append(value)
            y = fp.fp_add(y, fp.fp_mul(c32[column], value))
        new_state.append(updated)
        outputs.append(y)
    return new_state, outputs


def gate(y, d, x, z):
    total = fp.fp_add(y, fp.fp_mul(d, fp.bf16_to_fp32(x)))
    return fp.fp32_to_bf16(fp.fp_mul(total, fp.silu(fp.bf16_to_fp32(z))))


def run_pass(state, history, params, packet):
    """Run one pass on decoded data, and give (new state, new history, result beats)."""

    # gather raw inputs by channel
    raw = [packet["x"][channel // ROWS][channel % ROWS] for channel in range(B_FIRST)]
    raw += packet["b"] + packet["c"]

    # convolve every channel
    converted = []
    for channel in range(CHANNELS):
        weights = [params["weights"][tap][channel] for tap in range(4)]
        taps = [history[tap][channel] for tap in range(TAPS)] + [raw[channel]]
        converted.append(convolve(params["bias"][channel], weights, taps))
    new_history = [list(history[1]), list(history[2]), raw]
    b = converted[B_FIRST:C_FIRST]
    c = converted[C_FIRST:CHANNELS]

    # update every head
    new_state = []
    outputs = []
    for head in range(HEADS):
        step = fp.bf16_to_fp32(packet["step"][head])
        decay = fp.exp(fp.fp_mul(step, params["a"][head]))
        x = converted[head * ROWS:(head + 1) * ROWS]
        stepx = [fp.fp_mul(step, fp.bf16_to_fp32(value)) for value in x]
        head_state, y = head_pass(state[head], decay, stepx, b, c)
        new_state.append(head_state)
        outputs.append([gate(y[row], params["d"][head], x[row], packet["z"][head][row]) for row in range(ROWS)])
    return new_state, new_history, encode_result(outputs)
