#!/usr/bin/env python3
# Token path expectations

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import numerics as fp  # noqa: E402
import ssm_model as model  # noqa: E402


def read_beats(path):
    with open(path) as stream:
        return [int(line, 16) for line in stream if line.strip()]


def read_l2(path):
    l2 = {}
    index = 0
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if not line:
                continue
            if line.startswith("@"):
                index = int(line[1:], 16)
                continue
            l2[index] = int(line, 16)
            index += 1
    return l2


def write_values(path, values, digits):
    with open(path, "w") as stream:
        for value in values:
            stream.write(f"{value:0{digits}x}\n")


def convolve(bias, weights, inputs):
    return model.convolve(bias, weights, inputs)


def decay_of(step, a):
    return fp.exp(fp.fp_mul(fp.bf16_to_fp32(step), a))


def stepx_of(step, x):
    return fp.fp_mul(fp.bf16_to_fp32(step), fp.bf16_to_fp32(x))


def gate_of(y, d, x, z):
    return model.gate(y, d, x, z)


def run_packet(state, history, params, packet):
    # convolve in channel order
    raw = [packet["x"][channel // model.ROWS][channel % model.ROWS] for channel in range(model.B_FIRST)]
    raw += packet["b"] + packet["c"]
    converted = []
    for channel in range(model.CHANNELS):
        weights = [params["weights"][tap][channel] for tap in range(4)]
        taps = [history[tap][channel] for tap in range(model.TAPS)] + [raw[channel]]
        converted.append(convolve(params["bias"][channel], weights, taps))
    new_history = [list(history[1]), list(history[2]), raw]
    b = converted[model.B_FIRST:model.C_FIRST]
    c = converted[model.C_FIRST:model.CHANNELS]

    # update the heads
    decay = []
    stepx = []
    y = []
    outputs = []
    new_state = []
    for head in range(model.HEADS):
        step = packet["step"][head]
        decay.append(decay_of(step, params["a"][head]))
        x = converted[head * model.ROWS:(head + 1) * model.ROWS]
        stepx.append([stepx_of(step, value) for value in x])
        head_state, head_y = model.head_pass(state[head], decay[head], stepx[head], b, c)
        new_state.append(head_state)
        y.append(head_y)
        outputs.append([gate_of(head_y[row], params["d"][head], x[row], packet["z"][head][row])
                        for row in range(model.ROWS)])
    return {
        "state": new_state,
        "history": new_history,
        "decay": decay,
        "stepx": stepx,
        "b": b,
        "c": c,
        "y": y,
        "result": model.encode_result(outputs),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case")
    parser.add_argument("out")
    parser.add_argument("--packets", type=int, default=2)
    arguments = parser.parse_args()

    # read the case
    tok_in = read_beats(os.path.join(arguments.case, "tok_in.hex"))
    tok_out = read_beats(os.path.join(arguments.case, "tok_out.hex"))
    meta = read_beats(os.path.join(arguments.case, "meta.hex"))
    l2 = read_l2(os.path.join(arguments.case, "l2_init.hex"))
    ctx_base = meta[2]
    ctx_stride = meta[3]
    packets = min(arguments.packets, meta[0])

    def first_beat(context, offset):
        return ((ctx_base + context * ctx_stride) & 0xFFFFFFFF) // 32 + offset // 32

    def beats_of(context, offset, count):
        first = first_beat(context, offset)
        return [l2.get(first + index, 0) for index in range(count)]

    # run the packets in paged mode
    files = {name: [] for name in ["hist_in", "param_in", "hist_out", "decay", "stepx", "bc", "y", "tok_in", "tok_out"]}
    for number in range(packets):
        beats = tok_in[model.TOKEN_BEATS * number:model.TOKEN_BEATS * (number + 1)]
        packet = model.decode_packet(beats)
        context = packet["context"]
        print(f"packet {number}: context {context}", flush=True)
        history_beats = beats_of(context, model.HISTORY_OFFSET, model.HISTORY_BEATS)
        param_beats = beats_of(context, model.PARAM_OFFSET, model.PARAM_BEATS)
        state = [model.decode_state(beats_of(context, model.STATE_OFFSET + head * model.HEAD_STRIDE,
                                              model.STATE_BEATS)) for head in range(model.HEADS)]
        result = run_packet(state, model.decode_history(history_beats), model.decode_params(param_beats), packet)

        # compare with the case's own outputs
        expected = tok_out[model.RESULT_BEATS * number:model.RESULT_BEATS * (number + 1)]
        if result["result"] != expected:
            print(f"packet {number}: result beats differ from {arguments.case}/tok_out.hex")

        # write back as the paged engine does
        for head in range(model.HEADS):
            for index, beat in enumerate(model.encode_state(result["state"][head])):
                l2[first_beat(context, model.STATE_OFFSET + head * model.HEAD_STRIDE) + index] = beat
        history_out = model.encode_history(result["history"])
        for index, beat in enumerate(history_out):
            l2[first_beat(context, model.HISTORY_OFFSET) + index] = beat

        files["tok_in"] += beats
        files["tok_out"] += result["result"]
        files["hist_in"] += history_beats
        files["param_in"] += param_beats
        files["hist_out"] += history_out
        files["decay"] += result["decay"]
        files["stepx"] += [result["stepx"][head][row] for row in range(model.ROWS) for head in range(model.HEADS)]
        files["bc"] += [(result["c"][n] << 16) | result["b"][n] for n in range(model.COLUMNS)]
        files["y"] += [result["y"][head][row] for row in range(model.ROWS) for head in range(model.HEADS)]

    # write the expectations
    os.makedirs(arguments.out, exist_ok=True)
    digits = {"hist_in": 64, "param_in": 64, "hist_out": 64, "tok_in": 32, "tok_out": 32}
    for name, values in files.items():
        write_values(os.path.join(arguments.out, f"{name}.hex"), values, digits.get(name, 8))
    print(f"wrote {packets} packets to {arguments.out}")


if __name__ == "__main__":
    main()
