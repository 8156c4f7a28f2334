#!/usr/bin/env python3
"""Write the lane-count cases of the sign-off bench for one LANES."""

import argparse
import os
import random
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases  # noqa: E402

PAGED = gen_cases.PAGED
RESIDENT = gen_cases.RESIDENT


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--seed", type=int, default=2027)
    arguments = parser.parse_args()

    def generator(name):
        return random.Random(f"{arguments.seed}-lanes-{name}")

    # paged passes back to back, the first for a context not yet seen
    rng = generator("paged")
    images = {context: gen_cases.random_context(rng) for context in range(3)}
    schedule = [(PAGED, gen_cases.random_packet(rng, context)) for context in [0, 1, 2] * 2]
    gen_cases.build_case(arguments.out, "paged", images, schedule, lanes=arguments.lanes, count_writes=True)

    # three resident passes of one context, CMD.flush, then two contexts in turn
    rng = generator("resident")
    images = {context: gen_cases.random_context(rng) for context in [2, 9]}
    schedule = [(RESIDENT, gen_cases.random_packet(rng, context)) for context in [2, 2, 2, 2, 9, 9, 2]]
    gen_cases.build_case(arguments.out, "resident", images, schedule, flush=True, lanes=arguments.lanes,
                         flush_after=3, count_writes=True)

    # resident passes of one context back to back, for the pass interval
    rng = generator("resident_run")
    images = {4: gen_cases.random_context(rng)}
    schedule = [(RESIDENT, gen_cases.random_packet(rng, 4)) for _ in range(6)]
    gen_cases.build_case(arguments.out, "resident_run", images, schedule, flush=True, lanes=arguments.lanes,
                         count_writes=True)
    # the bench's sequences of resets, mode changes and flushes, on cases of
    # the same shape as those of one lane
    # Core resets abandon passes, so this case gives no count of writes.
    rng = generator("workload")
    images = {context: gen_cases.random_context(rng) for context in range(3)}
    schedule = [(PAGED, gen_cases.random_packet(rng, context)) for context in [0, 1, 2] * 2]
    gen_cases.build_case(arguments.out, "workload", images, schedule, lanes=arguments.lanes)

    rng = generator("mode_switch")
    images = {context: gen_cases.random_context(rng) for context in range(2)}
    schedule = [(RESIDENT, gen_cases.random_packet(rng, 0)), (RESIDENT, gen_cases.random_packet(rng, 0)),
                (PAGED, gen_cases.random_packet(rng, 1)), (PAGED, gen_cases.random_packet(rng, 0))]
    gen_cases.build_case(arguments.out, "mode_switch", images, schedule, lanes=arguments.lanes)

    rng = generator("flush_load")
    images = {context: gen_cases.random_context(rng) for context in [11, 12, 31]}
    schedule = [(RESIDENT, gen_cases.random_packet(rng, context)) for context in [11, 12, 31]]
    gen_cases.build_case(arguments.out, "flush_load", images, schedule, flush=True, lanes=arguments.lanes)

    rng = generator("flush_stream")
    images = {5: gen_cases.random_context(rng)}
    schedule = [(RESIDENT, gen_cases.random_packet(rng, 5)) for _ in range(8)]
    gen_cases.build_case(arguments.out, "flush_stream", images, schedule, lanes=arguments.lanes, flush_after=3,
                         count_writes=True)
    print("done")


if __name__ == "__main__":
    main()
