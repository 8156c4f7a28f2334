#!/usr/bin/env python3
# Scan chain check

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CHAINS = 8
MAX_CHAIN = 1000
FIRST_PORT = {"ssm_part": 0, "ssm_top": 32}
# flops in the top, from the specification's scan budget
TOP_CLOCKS = ("clk", "ring_clk")
TOP_FLOP_LIMIT = 8000
# The top's ring_clk flops share one chain with clk flops, behind a latch
# that is open while clk is low, since every scan flop takes the rising edge.
SHARED_CLOCK = {"ssm_top": "ring_clk"}
LOCKUP_LATCH = re.compile(r"DLLx\d")
SYNC_FIRST_STAGE = re.compile(r"sync\.stage0($|[$\[])")
# Only the reset synchronizers keep flops without scan: ASAP7 has no scan flop
# with an asynchronous clear, and test_mode bypasses them.
RESET_SYNC_STAGE = re.compile(r"(^|\.)u_(core_sync|ring_sync|ring_reset_sync)\.stage[01]($|[$\[])")
ASYNC_CLEAR_FLOP = re.compile(r"DFFASRHQN")

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """Connections of one flat module as written by write_verilog."""

    def __init__(self, path):
        text = Path(path).read_text()
        self.alias = {}
        self.cells = {}
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.inputs = set()
        self.outputs = set()
        for direction, high, low, name in PORT.findall(text):
            names = [name] if not high else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            (self.inputs if direction == "input" else self.outputs).update(names)
        for left, right in ASSIGN.findall(text):
            self.join(plain(left), plain(right))
        for kind, name, body in INSTANCE.findall(text):
            if kind in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {pin: plain(net) for pin, net in PIN.findall(body) if net.strip()}
            self.cells[plain(name)] = (kind, pins)
        self.port_nets = defaultdict(set)
        for port in self.inputs | self.outputs:
            self.port_nets[self.find(port)].add(port)
        for name, (kind, pins) in self.cells.items():
            for pin, net in pins.items():
                root = self.find(net)
                if pin in output_pins(kind):
                    self.drivers[root].append((name, pin))
                else:
                    self.loads[root].append((name, pin))

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[first] = second

    def ports_on(self, net):
        return self.port_nets.get(self.find(net), set())


def output_pins(kind):
    if kind.startswith("SDF") or kind.startswith("DFF"):
        return {"QN", "Q"}
    if is_latch(kind):
        return {"Q"}
    if kind.startswith("ICG"):
        return {"GCLK"}
    if kind.startswith("TIE"):
        return {"H", "L"}
    return {"Y"}


def is_latch(kind):
    return kind.startswith("DLL") or kind.startswith("DHL")


def is_buffer(kind):
    return kind.startswith("BUF") or kind.startswith("HB") or kind.startswith("INV")


# Return the clock port behind a flop's clock pin, through buffers and
# clock gates.
def clock_of(netlist, net, seen=None):
    seen = seen or set()
    root = netlist.find(net)
    if root in seen:
        return None
    seen.add(root)
    for port in netlist.ports_on(root):
        if port in netlist.inputs:
            return port
    for name, pin in netlist.drivers[root]:
        kind, pins = netlist.cells[name]
        if kind.startswith("ICG") and "CLK" in pins:
            return clock_of(netlist, pins["CLK"], seen)
        if kind.startswith("BUF") and "A" in pins:
            return clock_of(netlist, pins["A"], seen)
    return None


# Return what a net reaches through buffers and inverters: the scan flops
# whose SI it drives, the latches whose D it drives, and whether it reaches
# a given port, each with the number of inverters on the way.
def reach(netlist, net, port):
    flops = []
    found = None
    pending = [(netlist.find(net), 0)]
    seen = set()
    while pending:
        root, inverters = pending.pop()
        if root in seen:
            continue
        seen.add(root)
        if port in netlist.ports_on(root):
            found = inverters
        for name, pin in netlist.loads[root]:
            kind, pins = netlist.cells[name]
            if pin == "SI" or (pin == "D" and is_latch(kind)):
                flops.append((name, inverters))
            elif pin == "A" and is_buffer(kind) and "Y" in pins:
                pending.append((netlist.find(pins["Y"]), inverters + kind.startswith("INV")))
    return flops, found


# Follow a chain from its scan_in port, flop by flop and through any latch,
# to the scan_out port.
def trace(netlist, first, last):
    flops = []
    inverters = 0
    net = first
    while len(flops) <= 4 * MAX_CHAIN:
        reached, port_inverters = reach(netlist, net, last)
        if port_inverters is not None and not reached:
            return flops, inverters + port_inverters, None
        if len(reached) != 1 or port_inverters is not None:
            return flops, inverters, f"after {len(flops)} flops the chain reaches {len(reached)} scan inputs" \
                + (" and the scan_out port" if port_inverters is not None else "")
        name, on_way = reached[0]
        if name in flops:
            return flops, inverters, f"loop at {name}"
        flops.append(name)
        inverters += on_way
        kind, pins = netlist.cells[name]
        net = pins.get("Q", "") if is_latch(kind) else pins.get("QN", "")
    return flops, inverters, "no end"


def check_level(level, path):
    failures = 0

    def verdict(passed, message):
        nonlocal failures
        print(f"{'PASS' if passed else 'FAIL'} {level}: {message}", flush=True)
        failures += not passed

    print(f"check_scan: reading {path}", flush=True)
    netlist = Netlist(path)
    scan_flops = {name for name, (kind, _) in netlist.cells.items() if kind.startswith("SDF")}
    plain_flops = {name for name, (kind, _) in netlist.cells.items() if re.match(r"DFF|DHL|DLL", kind)}
    sync_flops = {name for name in plain_flops
                  if RESET_SYNC_STAGE.search(name) and ASYNC_CLEAR_FLOP.match(netlist.cells[name][0])}
    plain_flops -= sync_flops
    clocks = {name: clock_of(netlist, netlist.cells[name][1].get("CLK", "")) for name in netlist.cells
              if name in scan_flops | plain_flops | sync_flops}
    enabled = sum(netlist.find(netlist.cells[name][1].get("SE", "")) == netlist.find("scan_en") for name in scan_flops)
    verdict(enabled == len(scan_flops), f"{enabled} of {len(scan_flops)} scan enables on scan_en")

    # each chain, cut into one segment per clock
    shared = SHARED_CLOCK.get(level)
    chained = set()
    lockups = set()
    lengths = []
    shared_chains = []
    for index in range(CHAINS):
        port = FIRST_PORT[level] + index
        first, last = f"scan_in[{port}]", f"scan_out[{port}]"
        stages, inverters, problem = trace(netlist, first, last)
        flops = [name for name in stages if name in scan_flops]
        chained.update(flops)
        lengths.append(len(flops))
        verdict(problem is None and flops, f"chain {index} runs from {first} to {last}"
                + (f" ({problem})" if problem else ""))
        verdict(len(flops) <= MAX_CHAIN, f"chain {index} has {len(flops)} flops (limit {MAX_CHAIN})")

        segments = []
        faults = []
        latch = None
        for name in stages:
            kind = netlist.cells[name][0]
            if is_latch(kind):
                if latch:
                    faults.append(f"latches {latch} and {name} in a row")
                latch = name
                continue
            clock = str(clocks[name])
            if segments and segments[-1]["clock"] == clock:
                if latch:
                    faults.append(f"latch {latch} between two {clock} flops")
            else:
                if not segments and latch:
                    faults.append(f"latch {latch} ahead of the first flop")
                if segments and not latch:
                    faults.append(f"{segments[-1]['last']} on {segments[-1]['clock']} drives {name} on {clock}"
                                  " without a lockup latch")
                if segments and latch:
                    latch_kind = netlist.cells[latch][0]
                    if not LOCKUP_LATCH.match(latch_kind) or str(clocks[latch]) != segments[-1]["clock"]:
                        faults.append(f"latch {latch} ({latch_kind} on {clocks[latch]}) is not open while"
                                      f" {segments[-1]['clock']} is low")
                    lockups.add(latch)
                segments.append({"clock": clock, "count": 0, "last": name, "latch": latch})
            segments[-1]["count"] += 1
            segments[-1]["last"] = name
            latch = None
        if latch:
            faults.append(f"latch {latch} ends the chain")
        names = [segment["clock"] for segment in segments]
        if shared in names:
            shared_chains.append(index)
        allowed = len(segments) == 1 or (len(segments) == 2 and shared in names and names[0] != names[1])
        verdict(not faults and allowed and "None" not in names,
                f"chain {index} is on " + ", then ".join(
                    f"{segment['clock']} ({segment['count']})"
                    + (f" behind lockup latch {segment['latch']} ({netlist.cells[segment['latch']][0]}"
                       f" on {clocks[segment['latch']]})" if segment["latch"] else "")
                    for segment in segments)
                + "".join(f"; {fault}" for fault in faults))
        for segment in segments[:-1]:
            verdict(not SYNC_FIRST_STAGE.search(segment["last"]),
                    f"chain {index}'s {segment['clock']} segment ends on {segment['last']},"
                    " not on a synchronizer's first stage")
        if flops:
            verdict(not SYNC_FIRST_STAGE.search(flops[-1]),
                    f"chain {index} ends on {flops[-1]}, not on a synchronizer's first stage")
        if inverters:
            print(f"INFO {level}: chain {index} passes {inverters} inverters")
    verdict(len(chained) == len(scan_flops), f"chains hold {len(chained)} of {len(scan_flops)} scan flops")
    for name in sorted(scan_flops - chained)[:10]:
        print(f"  not on a chain: {name}")
    if lengths:
        print(f"INFO {level}: chain lengths {min(lengths)} to {max(lengths)}")
    if shared:
        verdict(len(shared_chains) == 1, f"{shared} flops on {len(shared_chains)} chain(s)"
                f" ({', '.join(map(str, shared_chains)) or 'none'}), which must be one")

    # flops without scan
    plain_flops -= lockups
    verdict(not plain_flops, f"{len(scan_flops)} scan flops, {len(plain_flops)} flops without scan"
            + f" besides {len(sync_flops)} reset synchronizer stages and {len(lockups)} lockup latches")
    for name in sorted(sync_flops):
        print(f"  reset synchronizer stage: {name} ({netlist.cells[name][0]}, {clocks[name]})")
    for name in sorted(plain_flops)[:10]:
        print(f"  without scan: {name} ({netlist.cells[name][0]})")

    # flops of each clock in the top
    # The synchronizer stages are off the chains, so they are kept out of
    # the budget and only need a known clock.
    per_clock = defaultdict(int)
    for name in scan_flops | plain_flops:
        per_clock[str(clocks[name])] += 1
    sync_per_clock = defaultdict(int)
    for name in sync_flops:
        sync_per_clock[str(clocks[name])] += 1
    if sync_flops:
        print(f"INFO {level}: reset synchronizer stages off the chains: "
              + ", ".join(f"{count} on {clock}" for clock, count in sorted(sync_per_clock.items())))
    if level == "ssm_top":
        total = sum(per_clock[clock] for clock in TOP_CLOCKS)
        verdict(total <= TOP_FLOP_LIMIT, f"{total} flops, "
                + " and ".join(f"{per_clock[clock]} on {clock}" for clock in TOP_CLOCKS)
                + f" (limit {TOP_FLOP_LIMIT} in all)")
    others = defaultdict(int)
    for counts in (per_clock, sync_per_clock):
        for clock, count in counts.items():
            if clock not in TOP_CLOCKS:
                others[clock] += count
    if others:
        verdict(False, "flops on no known clock: " + ", ".join(f"{count} on {clock}" for clock, count in others.items()))
    return failures


def main():
    parser = argparse.ArgumentParser(description="Hold the stitched chains to the scan targets.")
    parser.add_argument("levels", nargs="*", default=list(FIRST_PORT), help="ssm_part, ssm_top or both")
    parser.add_argument("--build", default="build/flow", help="flow build folder")
    parser.add_argument("--netlist", help="stitched netlist, for a single level")
    args = parser.parse_args()
    if set(args.levels) - set(FIRST_PORT):
        sys.exit(f"check_scan: levels are {' and '.join(FIRST_PORT)}")
    if args.netlist and len(args.levels) != 1:
        sys.exit("check_scan: --netlist needs exactly one level")

    failures = 0
    for level in args.levels:
        path = Path(args.netlist or Path(args.build) / level / "5_3_scan.v")
        if not path.exists():
            print(f"FAIL {level}: {path} missing")
            failures += 1
            continue
        failures += check_level(level, path)
    print(f"check_scan: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
