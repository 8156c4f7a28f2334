#!/usr/bin/env python3
"""Count the flip-flops under each instance of a Yosys JSON netlist."""

import json
import sys


def main():
    modules = json.load(open(sys.argv[1]))["modules"]
    top = sys.argv[2]

    # flops of each module, then of each module with everything below it
    own = {name: sum("DFF" in cell["type"] for cell in module["cells"].values())
           for name, module in modules.items()}
    totals = {}

    def total(name):
        if name not in totals:
            cells = modules[name]["cells"].values()
            totals[name] = own[name] + sum(total(cell["type"]) for cell in cells if cell["type"] in modules)
        return totals[name]

    print(f"{total(top):7d}  {top}")
    for instance, cell in sorted(modules[top]["cells"].items()):
        if cell["type"] in modules:
            print(f"{total(cell['type']):7d}    {instance}")
    print(f"{own[top]:7d}    (own flops)")


if __name__ == "__main__":
    main()
