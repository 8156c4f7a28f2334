#!/usr/bin/env python3
"""Write the partition bench vectors from the reference model's head pass."""

import os
import random
import struct
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

import numerics as fp  # noqa: E402
import ssm_model  # noqa: E402

ROWS = 64
COLUMNS = 64


def fp32(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def bf16(value):
    return fp.fp32_to_bf16(fp32(value))


def random_state(generator, specials):
    state = [[fp32(generator.gauss(0.0, 1.0)) for _ in range(COLUMNS)] for _ in range(ROWS)]
    if specials:
        # Keep the odd values in the last quad so that the other rows stay finite.
        state[60][3] = 0x7F800000
        state[61][7] = 0x7FC12345
        state[62][11] = 0x00000123
        state[63][0] = 0x80000000
        state[63][1] = 0x00000000
        state[62][40] = 0x7F7FFFFF
    return state


def pass_inputs(generator):
    decay = fp32(generator.uniform(0.3, 0.99))
    stepx = [fp32(generator.gauss(0.0, 0.1)) for _ in range(ROWS)]
    b = [bf16(generator.gauss(0.0, 1.0)) for _ in range(COLUMNS)]
    c = [bf16(generator.gauss(0.0, 1.0)) for _ in range(COLUMNS)]
    stepx[9] = 0x80000000
    b[5] = 0x8000
    c[17] = 0x0000
    return decay, stepx, b, c


def words(state, lanes):
    result = []
    for quad, column in ssm_model.page_order(lanes):
        value = 0
        for r in range(4):
            value |= state[4 * quad + r][column] << (32 * r)
        result.append(value)
    return result


def write(path, values, digits):
    with open(path, "w") as stream:
        for value in values:
            stream.write(f"{value:0{digits}x}\n")


def main():
    out = sys.argv[1]
    lanes = int(sys.argv[2]) if len(sys.argv) > 2 else ssm_model.read_lanes()
    os.makedirs(out, exist_ok=True)
    generator = random.Random(7)

    # fill, paged pass on the filled state, resident pass on the paged-in state, flush
    first_state = random_state(generator, True)
    second_state = random_state(generator, False)
    passes = [pass_inputs(generator), pass_inputs(generator)]

    # Make every C of the second pass negative and zero four of its rows, so that those rows
    # add only -0 terms and must end at +0 whatever sign the running sum had before column 0.
    second_c = passes[1][3]
    for column in range(COLUMNS):
        second_c[column] |= 0x8000
    for row in (5, 22, 39, 56):
        passes[1][1][row] = 0
        second_state[row] = [0] * COLUMNS
    print(f"gen_vectors: LANES = {lanes}, two head passes")
    first_new, first_y = ssm_model.head_pass(first_state, *passes[0])
    second_new, second_y = ssm_model.head_pass(second_state, *passes[1])

    write(os.path.join(out, "fill.hex"), words(first_state, lanes), 32)
    write(os.path.join(out, "pagein.hex"), words(second_state, lanes), 32)
    write(os.path.join(out, "pass1_out.hex"), words(first_new, lanes), 32)
    write(os.path.join(out, "flush_out.hex"), words(second_new, lanes), 32)
    write(os.path.join(out, "pass1_y.hex"), first_y, 8)
    write(os.path.join(out, "pass2_y.hex"), second_y, 8)
    for index, (decay, stepx, b, c) in enumerate(passes):
        write(os.path.join(out, f"pass{index + 1}_in.hex"), [decay] + stepx + b + c, 8)
    print(f"gen_vectors: wrote {out}")


if __name__ == "__main__":
    main()
