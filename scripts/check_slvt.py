#!/usr/bin/env python3
# SLVT share check

import argparse
import collections
import os
import re
import sys

CELL = re.compile(r"^\s*\\?([A-Za-z]\w*_ASAP7_75t_(SL|L|R|SRAM))\s+\S+\s*\(", re.M)
PARTITION = re.compile(r"^\s*ssm_part\s+\S+\s*\(", re.M)

# Taps, fill and decap carry no logic, so they are left out of the count.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
LIMIT = 25.0


# Count the logic cells of a netlist by threshold voltage.
def count(path):
    with open(path) as handle:
        text = handle.read()
    flavors = collections.Counter()
    for name, flavor in CELL.findall(text):
        if not PHYSICAL.match(name):
            flavors[flavor] += 1
    return flavors, len(PARTITION.findall(text))


def main():
    parser = argparse.ArgumentParser(description="Check the SLVT share of cells at each level and in total.")
    parser.add_argument("--stage", default="9_final", help="netlist stage of both levels")
    parser.add_argument("--top", help="top netlist, default build/flow/ssm_top/STAGE.v")
    parser.add_argument("--part", help="partition netlist, default build/flow/ssm_part/STAGE.v")
    parser.add_argument("--limit", type=float, default=LIMIT, help="largest SLVT share in percent")
    arguments = parser.parse_args()
    paths = {
        "ssm_part": arguments.part or f"build/flow/ssm_part/{arguments.stage}.v",
        "ssm_top": arguments.top or f"build/flow/ssm_top/{arguments.stage}.v",
    }
    for path in paths.values():
        if not os.path.exists(path):
            print(f"FAIL no netlist {path}")
            return 1

    # count each level
    levels = {}
    copies = 0
    for level, path in paths.items():
        print(f"check_slvt: reading {path}")
        levels[level], found = count(path)
        if level == "ssm_top":
            copies = found
    if copies != 4:
        print(f"FAIL the top holds {copies} partitions, not 4")
        return 1

    # Weigh the partition by its copies and apply the limit everywhere.
    total = collections.Counter()
    for flavor, number in levels["ssm_part"].items():
        total[flavor] += copies * number
    total.update(levels["ssm_top"])
    failures = 0
    print(f"{'level':22s} {'cells':>9s} {'SLVT':>8s} {'LVT':>8s} {'RVT':>8s} {'share':>7s}")
    for label, flavors in ((f"ssm_part (each of {copies})", levels["ssm_part"]), ("ssm_top", levels["ssm_top"]), ("total", total)):
        cells = sum(flavors.values())
        share = 100.0 * flavors["SL"] / cells if cells else 0.0
        verdict = "PASS" if cells and share <= arguments.limit else "FAIL"
        if verdict == "FAIL":
            failures += 1
        print(f"{label:22s} {cells:9d} {flavors['SL']:8d} {flavors['L']:8d} {flavors['R']:8d} {share:6.2f}% {verdict}")
    print(f"check_slvt: {failures} failures, limit {arguments.limit:g}%")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
