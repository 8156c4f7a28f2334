#!/usr/bin/env python3
# Hand-off folder check

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift", "mbist")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


class Checks:
    def __init__(self):
        self.failures = 0

    def verdict(self, passed, message):
        print(f"{'PASS' if passed else 'FAIL'} {message}", flush=True)
        self.failures += not passed


def bits(name, high, low):
    if high == "":
        return [name]
    first, last = sorted((int(high), int(low)))
    return [f"{name}[{bit}]" for bit in range(first, last + 1)]


# Return the ports of a level's module in its netlist, bit by bit.
def netlist_ports(path, level):
    text = path.read_text()
    start = re.search(rf"^module\s+\\?{level}\s*\(", text, re.M)
    if not start:
        return None
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    for direction, high, low, name in PORT.findall(body):
        for bit in bits(name, high, low):
            ports[bit] = direction
    return ports


# Return the pins of a LEF macro with their directions, uses and layers,
# the macro's size, and the layers of its obstructions.
def lef_macro(path, level):
    text = path.read_text()
    macro = re.search(rf"^MACRO {re.escape(level)}\n(.*?)^END {re.escape(level)}", text, re.M | re.S)
    if not macro:
        return None
    body = macro.group(1)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", pin)
        use = re.search(r"USE (\w+)", pin)
        pins[name] = {"direction": direction.group(1) if direction else "",
                      "use": use.group(1) if use else "SIGNAL",
                      "layers": set(re.findall(r"LAYER (\w+) ;", pin)),
                      "shapes": len(re.findall(r"RECT|POLYGON", pin))}
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", body, re.M | re.S)
    obstructed = set(re.findall(r"LAYER (\w+) ;", obstruction.group(1))) if obstruction else set()
    return {"size": (float(size.group(1)), float(size.group(2))) if size else None,
            "pins": pins, "obstructed": obstructed}


# Return the pins of a Liberty cell, bit by bit, and its timing arcs.
def liberty_cell(path, level):
    text = path.read_text()
    widths = {}
    for name, first, last in re.findall(r'type \("?(\w+)"?\) \{.*?bit_from\s*:\s*(\d+)\s*;.*?bit_to\s*:\s*(\d+)\s*;', text, re.S):
        widths[name] = (first, last)
    cell = re.search(rf'cell \("?{re.escape(level)}"?\)', text)
    if not cell:
        return None
    body = text[cell.end():]
    pins = set()
    for kind, name in re.findall(r'^\s{4}(pin|bus)\s*\("?([^")]+)"?\)', body, re.M):
        if kind == "pin":
            pins.add(name)
        else:
            type_name = re.search(rf'bus\s*\("?{re.escape(name)}"?\)\s*\{{\s*bus_type\s*:\s*"?(\w+)', body)
            if type_name and type_name.group(1) in widths:
                pins.update(bits(name, *widths[type_name.group(1)]))
    arcs = len(re.findall(r"^\s*timing\s*\(", body, re.M))
    values = re.findall(r'values\s*\(\s*"([^"]+)"', body)
    return {"pins": pins, "arcs": arcs, "values": values}


def check_level(level, folder, checks):
    print(f"check_handoff: {level} in {folder}", flush=True)
    expected = [f"{level}.gds", f"{level}.v", f"{level}.lef"]
    expected += [f"{level}_{corner}.lib" for corner in CORNERS] + [f"{level}_{corner}.spef" for corner in CORNERS]
    expected += [f"{level}.{mode}.{corner}.sdc" for mode in MODES for corner in CORNERS]
    missing = [name for name in expected if not (folder / name).is_file() or (folder / name).stat().st_size == 0]
    checks.verdict(not missing, f"{level}: {len(expected) - len(missing)} of {len(expected)} files present"
                   + (f", missing {', '.join(missing)}" if missing else ""))
    if missing:
        return

    # netlist
    ports = netlist_ports(folder / f"{level}.v", level)
    checks.verdict(bool(ports), f"{level}.v holds module {level} with {len(ports or {})} port bits")
    if not ports:
        return

    # abstract
    macro = lef_macro(folder / f"{level}.lef", level)
    checks.verdict(macro is not None and macro["size"] is not None, f"{level}.lef holds macro {level} with a size")
    if macro is None:
        return
    signal_pins = {name for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    checks.verdict(signal_pins == set(ports), f"{level}.lef has a pin for every port and no other signal pin"
                   + f" ({len(signal_pins & set(ports))} matched, {len(set(ports) - signal_pins)} without pin,"
                   + f" {len(signal_pins - set(ports))} extra)")
    unplaced = [name for name in signal_pins if not macro["pins"][name]["shapes"]]
    checks.verdict(not unplaced, f"{level}.lef gives every signal pin a shape on a layer"
                   + (f" ({len(unplaced)} without, such as {unplaced[0]})" if unplaced else ""))
    wrong = [name for name in signal_pins & set(ports)
             if macro["pins"][name]["direction"].lower() != ports[name]]
    checks.verdict(not wrong, f"{level}.lef pin directions match the netlist"
                   + (f" ({len(wrong)} differ, such as {wrong[0]})" if wrong else ""))
    for supply, use in SUPPLIES.items():
        pin = macro["pins"].get(supply)
        checks.verdict(pin is not None and pin["use"] == use and pin["shapes"] > 0,
                       f"{level}.lef supply pin {supply}, USE {use}"
                       + (f", {pin['shapes']} shapes on {', '.join(sorted(pin['layers']))}" if pin else ", missing"))
    metals = {layer for layer in macro["obstructed"] if re.fullmatch(r"M\d", layer)}
    checks.verdict(bool(metals), f"{level}.lef obstructs {', '.join(sorted(metals)) or 'no metal layer'}")

    # outline against the final DEF
    definition = Path("build/flow") / level / "9_final.def"
    if definition.exists():
        with definition.open() as handle:
            head = "".join(line for _, line in zip(range(200), handle))
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", head).group(1))
        die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", head).groups()]
        outline = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
        checks.verdict(macro["size"] == outline,
                       f"{level}.lef size {macro['size'][0]} x {macro['size'][1]} um, die {outline[0]} x {outline[1]} um")
    else:
        checks.verdict(False, f"{definition} missing, so the outline is not compared")

    # timing models
    models = {}
    for corner in CORNERS:
        cell = liberty_cell(folder / f"{level}_{corner}.lib", level)
        models[corner] = cell
        checks.verdict(cell is not None and cell["pins"] - set(SUPPLIES) == set(ports) and cell["arcs"] > 0,
                       f"{level}_{corner}.lib has cell {level} with every port"
                       + (f" ({len(cell['pins'] & set(ports))} of {len(ports)}, {cell['arcs']} timing arcs)" if cell else ""))
    if all(models.values()):
        checks.verdict(models["SS"]["values"] != models["FF"]["values"] and models["TT"]["values"] != models["FF"]["values"],
                       f"{level} timing models differ between corners")

    # parasitics
    for corner in CORNERS:
        with (folder / f"{level}_{corner}.spef").open() as handle:
            head = "".join(line for _, line in zip(range(40), handle))
        design = re.search(r'^\*DESIGN "([^"]+)"', head, re.M)
        checks.verdict(design is not None and design.group(1) == level,
                       f"{level}_{corner}.spef is the extraction of {design.group(1) if design else 'no design'}")

    # constraints
    for mode in MODES:
        for corner in CORNERS:
            text = (folder / f"{level}.{mode}.{corner}.sdc").read_text()
            leaning = [word for word in ("source", "reference_pin", "$") if word in text]
            checks.verdict(not leaning and "create_clock" in text,
                           f"{level}.{mode}.{corner}.sdc stands alone with its clocks"
                           + (f" (holds {', '.join(leaning)})" if leaning else ""))

    # layout
    check_layout(level, folder, macro, checks)


# Check the GDS: the level as its top cell, the abstract's outline, and at
# the top every partition filled with the partition's own layout.
def check_layout(level, folder, macro, checks):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(folder / f"{level}.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    checks.verdict(tops == [level], f"{level}.gds has the top cell {level} ({', '.join(tops)})")
    if tops != [level]:
        return
    top = layout.top_cell()
    box = top.dbbox()
    width, height = macro["size"]
    checks.verdict(box.left >= -1e-3 and box.bottom >= -1e-3 and box.right <= width + 1e-3 and box.top <= height + 1e-3,
                   f"{level}.gds lies inside the abstract's {width} x {height} um ({box})")
    if level != "ssm_top":
        return

    partition = db.Layout()
    partition.read(str(folder / "ssm_part.gds"))
    own = partition.top_cell()
    here = layout.cell("ssm_part")
    checks.verdict(here is not None, "ssm_top.gds holds the cell ssm_part")
    if here is None:
        return
    placed = sum(1 for instance in top.each_inst() if instance.cell.name == "ssm_part")
    checks.verdict(placed == 4, f"ssm_top.gds places ssm_part {placed} times")
    differing = []
    for index in partition.layer_indexes():
        info = partition.get_info(index)
        target = layout.find_layer(info)
        expected = sum(1 for _ in own.begin_shapes_rec(index))
        found = 0 if target is None else sum(1 for _ in here.begin_shapes_rec(target))
        if found != expected:
            differing.append(f"{info}: {found} of {expected}")
    checks.verdict(not differing, "ssm_top.gds holds the partition's layout shape for shape on every layer"
                   + (f" ({'; '.join(differing[:4])})" if differing else ""))


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off folder of one or both levels.")
    parser.add_argument("levels", nargs="+", choices=("ssm_part", "ssm_top"))
    parser.add_argument("--dir", default="build/handoff", help="hand-off folder")
    args = parser.parse_args()
    checks = Checks()
    for level in args.levels:
        check_level(level, Path(args.dir), checks)
    print(f"check_handoff: {checks.failures} failures")
    return 1 if checks.failures else 0


if __name__ == "__main__":
    sys.exit(main())
