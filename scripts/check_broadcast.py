#!/usr/bin/env python3
# Broadcast stage check

import argparse
import collections
import glob
import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"(?:^|(?<=\s))(?:/\*.*?\*/|//[^\n]*|\(\*.*?\*\))", re.S)
PLAIN = re.compile(r"^[A-Za-z_][\w$]*$")
SEQUENTIAL = re.compile(r"^(ASYNC_DFF|DFF|SDF|DHL|DLL|ICG)")
CONSTANT = "<const>"

PARTITION = "ssm_part"
LIMIT = 4

# The band's flops hold its own name or that of the top's wires behind it,
# and the reset tree's flops are side inputs of every band stage.
BAND = re.compile(r"^(u_band_bc\.|bc_(valid|common|value)\b)")
RESET = re.compile(r"^(u_reset\.|(core|port)_rst\b)")

# Fields that every partition takes from the same flops. The value fields
# carry each partition's own head, so only their stage count must agree.
COMMON = ("bc_valid", "bc_cmd", "bc_arg", "bc_bist")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name} [{index}]" for index in range(msb, lsb + step, step)]


def identifier(token):
    if token.startswith("\\") and PLAIN.match(token[1:]):
        return token[1:]
    return token


def constant_width(token):
    size = token.split("'")[0]
    return int(size) if size else 32


# Read every module of a structural netlist.
def read_netlist(path):
    print(f"check_broadcast: reading {path}")
    with open(path) as handle:
        text = COMMENT.sub(" ", handle.read())
    tokens = TOKEN.findall(text)
    modules = {}
    module = None
    position = 0

    def expect(symbol):
        nonlocal position
        if tokens[position] != symbol:
            raise SyntaxError(f"{path}: expected {symbol} at token {position}, found {tokens[position]}")
        position += 1

    def number():
        nonlocal position
        value = int(tokens[position])
        position += 1
        return value

    def expression():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            if tokens[position].isdigit() and tokens[position + 1] == "{":
                count = number()
                inner = expression()
                expect("}")
                return inner * count
            bits = []
            while True:
                bits += expression()
                if tokens[position] == ",":
                    position += 1
                    continue
                expect("}")
                return bits
        if "'" in token:
            position += 1
            return [CONSTANT] * constant_width(token)
        if token.isdigit():
            position += 1
            return [CONSTANT] * 32
        name = identifier(token)
        position += 1
        if tokens[position] == "[":
            position += 1
            high = number()
            low = high
            if tokens[position] == ":":
                position += 1
                low = number()
            expect("]")
            step = -1 if high >= low else 1
            return [f"{name} [{index}]" for index in range(high, low + step, step)]
        return module.bits(name)

    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(identifier(tokens[position + 1]))
            position += 2
            if tokens[position] == "(":
                position += 1
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        module.ports.append(identifier(tokens[position]))
                    position += 1
                position += 1
            expect(";")
        elif token == "endmodule":
            modules[module.name] = module
            module = None
            position += 1
        elif token in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
            position += 1
            span = None
            if tokens[position] == "[":
                position += 1
                msb = number()
                expect(":")
                lsb = number()
                expect("]")
                span = (msb, lsb)
            while True:
                name = identifier(tokens[position])
                position += 1
                if span is not None:
                    module.ranges[name] = span
                if token in ("input", "output", "inout"):
                    module.directions[name] = token
                if tokens[position] == ",":
                    position += 1
                    continue
                break
            while tokens[position] != ";":
                position += 1
            position += 1
        elif token == "assign":
            position += 1
            left = expression()
            expect("=")
            right = expression()
            expect(";")
            module.assigns.append((left, right))
        else:
            cell = identifier(token)
            position += 1
            if tokens[position] == "#":
                depth = 0
                while True:
                    position += 1
                    if tokens[position] == "(":
                        depth += 1
                    elif tokens[position] == ")":
                        depth -= 1
                        if depth == 0:
                            position += 1
                            break
            name = identifier(tokens[position])
            position += 1
            expect("(")
            connections = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                expect(".")
                pin = identifier(tokens[position])
                position += 1
                expect("(")
                connections[pin] = [] if tokens[position] == ")" else expression()
                expect(")")
            position += 1
            expect(";")
            module.instances.append((cell, name, connections))
    return modules


# Read pin directions and block masters from the kit's LEF files.
def read_lefs(paths):
    directions = {}
    blocks = set()
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "CLASS" and macro and words[1] == "BLOCK":
                    blocks.add(macro)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                    pin = None
    return directions, blocks


# connectivity of one module, cells by their kind
class Design:
    def __init__(self, module, modules, directions, blocks):
        self.module = module
        self.cells = []
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for port, direction in module.directions.items():
            for bit in module.bits(port):
                if direction == "input":
                    self.driver[bit] = ("port", port)
                else:
                    self.loads[bit].append(("port", port))

        for cell, name, connections in module.instances:
            if cell in modules:
                kind = "module"
                definition = modules[cell]
                pin_direction = definition.directions
            elif cell in directions:
                kind = "block" if cell in blocks else ("flop" if SEQUENTIAL.match(cell) else "logic")
                definition = None
                pin_direction = directions[cell]
            else:
                raise KeyError(f"{module.name}: no view of {cell} ({name})")
            index = len(self.cells)
            pins = {}
            for pin, nets in connections.items():
                direction = pin_direction.get(pin)
                if direction is None:
                    raise KeyError(f"{module.name}: {cell} has no pin {pin}")
                keys = definition.bits(pin) if definition else ([pin] if len(nets) == 1 else [f"{pin} [{i}]" for i in range(len(nets) - 1, -1, -1)])
                for key, net in zip(keys, nets):
                    pins[key] = (direction, net)
                    if net == CONSTANT:
                        continue
                    if direction == "output":
                        self.driver[net] = (index, key)
                    else:
                        self.loads[net].append((index, key))
            self.cells.append((kind, cell, name, pins))

        # assigns as buffers
        for left, right in module.assigns:
            for target, source in zip(left, right):
                index = len(self.cells)
                self.cells.append(("logic", "$assign", f"assign {target}", {"A": ("input", source), "Y": ("output", target)}))
                self.driver[target] = (index, "Y")
                if source != CONSTANT:
                    self.loads[source].append((index, "A"))

    # Return the sources of a net through logic: flops, blocks, ports,
    # constants and undriven nets.
    def fan_in(self, net):
        found = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == CONSTANT:
                found.add(("constant", None))
                continue
            driver = self.driver.get(current)
            if driver is None:
                found.add(("undriven", current))
                continue
            if driver[0] == "port":
                found.add(("port", driver[1]))
                continue
            kind, cell, name, pins = self.cells[driver[0]]
            if kind == "logic":
                inputs = [net for direction, net in pins.values() if direction == "input"]
                if not inputs:
                    found.add(("constant", name))
                stack.extend(inputs)
            else:
                found.add((kind, driver[0]))
        return found

    # Return the first flops, blocks and ports that a net reaches through
    # logic, with the pin they are reached on.
    def fan_out(self, net):
        found = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for index, key in self.loads.get(current, []):
                if index == "port":
                    found.add(("port", key, None))
                    continue
                kind, cell, name, pins = self.cells[index]
                if kind == "logic":
                    stack.extend(net for direction, net in pins.values() if direction == "output")
                else:
                    found.add((kind, index, key))
        return found


def main():
    parser = argparse.ArgumentParser(description="Check the broadcast's stages from issue flop to partition input flop.")
    parser.add_argument("--stage", default="9_final", help="netlist stage of both levels (1_synth or 9_final)")
    parser.add_argument("--top", help="top netlist, default build/flow/ssm_top/STAGE.v")
    parser.add_argument("--part", help="partition netlist, default build/flow/ssm_part/STAGE.v")
    parser.add_argument("--limit", type=int, default=LIMIT, help="most cycles from issue flop to partition input flop")
    arguments = parser.parse_args()
    top_path = arguments.top or f"build/flow/ssm_top/{arguments.stage}.v"
    part_path = arguments.part or f"build/flow/ssm_part/{arguments.stage}.v"
    for path in (top_path, part_path):
        if not os.path.exists(path):
            print(f"FAIL no netlist {path}")
            return 1

    # read views and netlists
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
    directions, blocks = read_lefs([path for path in sorted(glob.glob(f"{kit}/*.lef")) if "_tech_" not in path])
    part_modules = read_netlist(part_path)
    top_modules = read_netlist(top_path)
    top_modules.setdefault(PARTITION, part_modules[PARTITION])
    part = Design(part_modules[PARTITION], part_modules, directions, blocks)
    top = Design(top_modules["ssm_top"], top_modules, directions, blocks)
    failures = []

    # Find the partition input flops of every bc_* bit.
    print("check_broadcast: tracing bc_* inputs to the partition's first flops")
    part_ports = [port for port in part.module.ports if port.startswith("bc_") and part.module.directions.get(port) == "input"]
    first_flops = {}
    unloaded = 0
    for port in part_ports:
        for bit in part.module.bits(port):
            flops = set()
            for kind, index, key in part.fan_out(bit):
                if kind == "flop" and key == "D":
                    flops.add(part.cells[index][2])
                else:
                    target = index if kind == "port" else f"{part.cells[index][2]}/{key}"
                    failures.append(f"partition input {bit} reaches {kind} {target} before any flop")
            if flops:
                first_flops[bit] = flops
            else:
                unloaded += 1
    input_flops = set().union(*first_flops.values()) if first_flops else set()
    print(f"check_broadcast: {len(first_flops)} bc_* bits load {len(input_flops)} partition input flops, {unloaded} bits load none")

    # Trace each partition instance's bc_* pins back to the issue flops,
    # counting band flops on the way. A chain is (kind, name, band flops).
    chains = {}

    def flop_chains(index, trail):
        if index in chains:
            return chains[index]
        if index in trail:
            failures.append(f"band flop {top.cells[index][2]} lies on a loop")
            return set()
        result = set()
        for source in top.fan_in(top.cells[index][3]["D"][1]):
            result |= source_chains(source, trail | {index})
        chains[index] = result
        return result

    def source_chains(source, trail):
        kind, where = source
        if kind != "flop":
            return {(kind, str(where), 0)}
        name = top.cells[where][2].lstrip("\\")
        if RESET.match(name):
            return {("reset", name, 0)}
        if BAND.match(name):
            return {(kind, issue, count + 1) for kind, issue, count in flop_chains(where, trail)}
        return {("issue", name, 0)}

    instances = sorted((cell_name, index) for index, (kind, cell, cell_name, pins) in enumerate(top.cells) if cell == PARTITION)
    print(f"check_broadcast: {len(instances)} partitions: {' '.join(name for name, _ in instances)}")
    if len(instances) != 4:
        failures.append(f"{len(instances)} partitions, not 4")
    latency = {}
    ignored = collections.Counter()
    for name, index in instances:
        pins = top.cells[index][3]
        for bit in first_flops:
            direction, net = pins.get(bit, ("input", None))
            if net is None:
                failures.append(f"{name} has no connection on {bit}")
                continue
            issues = set()
            for source in top.fan_in(net):
                for kind, issue, count in source_chains(source, frozenset()):
                    if kind == "issue":
                        issues.add((issue, count + 1))
                    else:
                        ignored[kind] += 1
            latency[(name, bit)] = issues

    # Compare the partitions bit by bit and apply the limit.
    cycles = collections.Counter()
    unfed = 0
    for bit in first_flops:
        field = bit.split()[0]
        reference = latency.get((instances[0][0], bit), set()) if instances else set()
        if not reference:
            unfed += 1
        for name, _ in instances:
            issues = latency.get((name, bit), set())
            counts = {count for issue, count in issues}
            if counts != {count for issue, count in reference}:
                failures.append(f"{name} {bit} loads {sorted(counts)} cycles after issue, {instances[0][0]} {sorted(count for issue, count in reference)}")
            elif field in COMMON and issues != reference:
                failures.append(f"{name} {bit} comes from other issue flops than in {instances[0][0]}: {sorted(issues ^ reference)[:2]}")
            for issue, count in issues:
                cycles[count] += 1
                if count > arguments.limit:
                    failures.append(f"{name} {bit} loads {count} cycles after {issue}")
    counts = sorted(cycles)
    issue_flops = {issue for issues in latency.values() for issue, _ in issues}
    print(f"check_broadcast: {len(issue_flops)} issue flops, {unfed} loaded bits fed by none")
    for count in counts:
        print(f"check_broadcast: {cycles[count]} issue-to-input paths of {count} cycles")
    if ignored:
        print("check_broadcast: side inputs left out: " + ", ".join(f"{kind} {number}" for kind, number in sorted(ignored.items())))
    if len(counts) > 1:
        failures.append(f"issue-to-input latency is not one figure: {counts} cycles")
    if not counts:
        failures.append("no path from an issue flop to a partition input flop")

    # report per field, with an issue flop of each
    for port in part_ports:
        group = collections.Counter()
        example = ""
        for name, _ in instances:
            for bit in part.module.bits(port):
                for issue, count in sorted(latency.get((name, bit), set())):
                    group[count] += 1
                    example = example or issue
        summary = ", ".join(f"{group[count]} paths of {count} cycles" for count in sorted(group)) or "no issue flop"
        print(f"  {port:10s} {summary:28s} {example}")

    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if len(failures) > 20:
        print(f"FAIL ... {len(failures) - 20} more")
    if failures:
        print(f"check_broadcast: FAIL, {len(failures)} findings")
        return 1
    print(f"check_broadcast: PASS, every partition loads the broadcast {counts[0]} cycles after issue (limit {arguments.limit})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
