#!/usr/bin/env python3
# Cells and flip-flops per unit of the top

import json
import re
import sys
from collections import Counter

if len(sys.argv) != 3:
    sys.exit("usage: unit_inventory.py INVENTORY_JSON FLAT_NETLIST")
with open(sys.argv[1]) as handle:
    modules = json.load(handle)["modules"]
with open(sys.argv[2]) as handle:
    flat_netlist = handle.read()

# Split each module's cells into its own cells and its instances.
own_cells = {}
own_flops = {}
for name, stats in modules.items():
    path = name.split("$", 1)[1] if "$" in name else ""
    by_type = stats.get("num_cells_by_type")
    if by_type is None:
        sys.exit(f"unit_inventory: no cell types for module {name}")
    cells = 0
    flops = 0
    for cell_type, count in by_type.items():
        if cell_type.startswith("\\") or cell_type.startswith("$") or cell_type == "ssm_part":
            continue
        cells += count
        if re.match(r"(DFF|SDF|DHL|DLL)", cell_type):
            flops += count
    own_cells[path] = cells
    own_flops[path] = flops


# Name the unit that a module instance belongs to.
def unit_of(path):
    parts = path.split(".")[1:] if path else []
    if not parts:
        return "top glue"
    if parts[0] == "u_token" and len(parts) > 1:
        return "u_token." + parts[1]
    return re.sub(r"\[\d+\]", "[*]", parts[0])


cells = Counter()
flops = Counter()
for path in own_cells:
    cells[unit_of(path)] += own_cells[path]
    flops[unit_of(path)] += own_flops[path]

# Count the flat netlist's flip-flops by the unit in their names.
flat_flops = Counter()
for match in re.finditer(r"^\s+(?:DFF|SDF)\w*\s+\\(\S+)\s*\(", flat_netlist, re.M):
    flat_flops[unit_of("ssm_top." + match.group(1))] += 1
if not flat_flops:
    sys.exit("unit_inventory: no flip-flop in the flat netlist")
for unit in flat_flops:
    if unit not in cells:
        sys.exit(f"unit_inventory: flat flip-flops of {unit} match no module")

# print the table
print(".. list-table::")
print("   :header-rows: 1")
print()
print("   * - unit")
print("     - flip-flops, flat")
print("     - flip-flops, by unit")
print("     - cells, by unit")
for unit in sorted(cells, key=lambda name: -cells[name]):
    print(f"   * - ``{unit}``")
    print(f"     - {flat_flops[unit]:,}")
    print(f"     - {flops[unit]:,}")
    print(f"     - {cells[unit]:,}")
print("   * - all")
print(f"     - {sum(flat_flops.values()):,}")
print(f"     - {sum(flops.values()):,}")
print(f"     - {sum(cells.values()):,}")
