#!/usr/bin/env python3
# Scan shift simulation

import argparse
import gzip
import hashlib
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).absolute().parent.parent
LIBERTY_GROUPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120", "SEQ": "220123"}
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
LATCH_PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ROW = re.compile(r"^(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\d+)\s+(\S+)", re.M)


def log(message):
    print(f"scan_shift_sim: {message}", flush=True)


def chain_lengths(report):
    lengths = {}
    for match in ROW.finditer(Path(report).read_text()):
        lengths[int(match.group(2))] = int(match.group(4))
    if not lengths:
        sys.exit(f"scan_shift_sim: no chains in {report}")
    return lengths


def cell_types(netlists):
    defined = set()
    used = set()
    for netlist in netlists:
        text = Path(netlist).read_text()
        defined.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
        used.update(match.group(1) for match in INSTANCE.finditer(text))
    used -= {"module", "input", "output", "wire", "assign", "reg"}
    return sorted(used - defined)


# Read the cells of a Liberty file: the function of each output pin and
# the state of each flop and latch.
def liberty_cells(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    cells = {}
    cell = None
    group = []
    with opener(path, "rt") as text:
        for line in text:
            line = line.strip()
            opening = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", line)
            if opening:
                kind, name = opening.group(1), opening.group(2).strip().strip('"')
                group.append((kind, name))
                if kind == "cell":
                    cell = cells.setdefault(name, {"inputs": [], "outputs": {}, "flops": [], "latches": [],
                                                   "other": False})
                elif kind == "ff" and cell is not None:
                    cell["flops"].append({"names": [part.strip() for part in name.split(",")]})
                elif kind == "latch" and cell is not None:
                    cell["latches"].append({"names": [part.strip() for part in name.split(",")]})
                elif kind == "statetable" and cell is not None:
                    cell["other"] = True
            for _ in range(line.count("}")):
                if group and group.pop()[0] == "cell":
                    cell = None
            if opening or "}" in line:
                continue
            attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
            if not attribute or cell is None or not group:
                continue
            key, value = attribute.group(1), attribute.group(2).strip()
            kind, name = group[-1]
            if kind == "pin" and group[-2][0] == "cell":
                if key == "direction" and value == "input":
                    cell["inputs"].append(name)
                elif key == "direction" and value == "output":
                    cell["outputs"].setdefault(name, None)
                elif key == "function":
                    cell["outputs"][name] = value
            elif kind == "ff" and key != "power_down_function":
                cell["flops"][-1][key] = value
            elif kind == "latch" and key != "power_down_function":
                cell["latches"][-1][key] = value
    return cells


def expression(function):
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


FLOP_ATTRIBUTES = {"clocked_on", "next_state", "clear", "preset", "clear_preset_var1", "clear_preset_var2"}


# accept only ff groups the writer models
def plain_flop(flop):
    return len(flop["names"]) == 2 and {"clocked_on", "next_state"} <= set(flop) <= FLOP_ATTRIBUTES | {"names"} \
        and all(flop.get(key, "L") in ("L", "H", "N", "T", "X") for key in ("clear_preset_var1", "clear_preset_var2"))


# accept only latches with a data input and an enable
def plain_latch(latch):
    return len(latch["names"]) == 2 and set(latch) == {"names", "data_in", "enable"}


# Return the value that a clear_preset_var gives a state variable.
def both_value(code, variable):
    return {"L": "1'b0", "H": "1'b1", "N": variable, "T": f"~{variable}", "X": "1'bx"}[code]


# Model a flop with an asynchronous clear or preset. Each active
# combination has its own edge, so that a state variable also follows when
# one of two active inputs is released.
def async_flop(flop):
    state, inverse = flop["names"]
    clear = expression(flop.get("clear", "0"))
    preset = expression(flop.get("preset", "0"))
    lines = [f"  reg {state};", f"  reg {inverse};",
             f"  wire {state}_clear = {clear};",
             f"  wire {state}_preset = {preset};",
             f"  wire {state}_clear_only = {state}_clear & ~{state}_preset;",
             f"  wire {state}_preset_only = {state}_preset & ~{state}_clear;",
             f"  wire {state}_both = {state}_clear & {state}_preset;"]
    lines.append(f"  always @(posedge {flop['clocked_on']} or posedge {state}_clear_only"
                 f" or posedge {state}_preset_only or posedge {state}_both)")
    lines.append(f"    if ({state}_both) begin")
    lines.append(f"      {state} <= {both_value(flop.get('clear_preset_var1', 'X'), state)};")
    lines.append(f"      {inverse} <= {both_value(flop.get('clear_preset_var2', 'X'), inverse)};")
    lines.append(f"    end else if ({state}_clear_only) begin")
    lines.append(f"      {state} <= 1'b0;")
    lines.append(f"      {inverse} <= 1'b1;")
    lines.append(f"    end else if ({state}_preset_only) begin")
    lines.append(f"      {state} <= 1'b1;")
    lines.append(f"      {inverse} <= 1'b0;")
    lines.append("    end else begin")
    lines.append(f"      {state} <= {expression(flop['next_state'])};")
    lines.append(f"      {inverse} <= ~({expression(flop['next_state'])});")
    lines.append("    end")
    return lines


def cell_model(name, cell):
    ports = cell["inputs"] + list(cell["outputs"])
    lines = [f"module {name} ({', '.join(ports)});"]
    if cell["inputs"]:
        lines.append(f"  input {', '.join(cell['inputs'])};")
    lines.append(f"  output {', '.join(cell['outputs'])};")
    for flop in cell["flops"]:
        if "clear" in flop or "preset" in flop:
            lines += async_flop(flop)
            continue
        state, inverse = flop["names"]
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  always @(posedge {flop['clocked_on']}) {state} <= {expression(flop['next_state'])};")
    for latch in cell["latches"]:
        state, inverse = latch["names"]
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  always @* if ({expression(latch['enable'])}) {state} = {expression(latch['data_in'])};")
    for pin, function in cell["outputs"].items():
        lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# Write models of the standard cells from the kit's Liberty, which gives
# every function except the clock gate's, and of the lockup latch.
def cell_models(types, work):
    kit = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    own = {path.stem: path for path in (ROOT / "models").glob("*.v")}
    generated = work / "cells.v"
    listed = work / "cells.txt"
    # Key the models on this script too, so that a changed writer rewrites them.
    key = "\n".join(types + [hashlib.sha256(Path(__file__).read_bytes()).hexdigest()])
    if generated.exists() and listed.exists() and listed.read_text() == key:
        return [generated] + [own[name] for name in types if name in own]
    wanted = {name for name in types if name not in own and not PHYSICAL_CELLS.match(name)}
    models = []
    for group, release in LIBERTY_GROUPS.items():
        for flavor in ("LVT", "RVT"):
            matches = sorted(kit.glob(f"asap7sc7p5t_{group}_{flavor}_TT_nldm_{release}.lib*"))
            if not matches:
                sys.exit(f"scan_shift_sim: no {group} {flavor} Liberty in {kit}")
            for name, cell in liberty_cells(matches[0]).items():
                if name not in wanted:
                    continue
                if cell["other"] or None in cell["outputs"].values() or not all(map(plain_flop, cell["flops"])) \
                        or not all(map(plain_latch, cell["latches"])):
                    sys.exit(f"scan_shift_sim: {name} has no plain function in {matches[0].name}, write its model")
                models.append(cell_model(name, cell))
                wanted.discard(name)
    if wanted:
        sys.exit(f"scan_shift_sim: no model for {' '.join(sorted(wanted))}")
    models += [f"module {name};\nendmodule\n" for name in types if PHYSICAL_CELLS.match(name)]
    generated.write_text("".join(models))
    listed.write_text(key)
    return [generated] + [own[name] for name in types if name in own]


# Write a copy of a netlist without the lockup latch, in which the flop
# behind it takes the latch's input straight.
def bypass_lockup(netlist, copy):
    text = Path(netlist).read_text()
    latch = re.search(r"^\s*DLL\w+\s+(\\\S+\s|\w+)\s*\((.*?)\);", text, re.M | re.S)
    if not latch:
        sys.exit(f"scan_shift_sim: no lockup latch in {netlist}")
    pins = dict(LATCH_PIN.findall(latch.group(2)))
    loads = re.compile(r"\.SI\(" + re.escape(pins["Q"]) + r"\s*\)")
    bypassed, count = loads.subn(f".SI({pins['D']})", text[:latch.start()] + text[latch.end():])
    if count != 1:
        sys.exit(f"scan_shift_sim: the lockup latch drives {count} scan inputs")
    copy.write_text(bypassed)
    log(f"lockup latch {latch.group(1).strip()} removed and bypassed in {copy}")
    return copy


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through the stitched chains of one level.")
    parser.add_argument("level", choices=["ssm_part", "ssm_top"])
    parser.add_argument("--build", default="build/flow", help="flow build folder")
    parser.add_argument("--part-netlist", help="stitched partition netlist (default from --build)")
    parser.add_argument("--top-netlist", help="stitched top netlist (default from --build)")
    parser.add_argument("--part-report", help="partition chain report (default from --build)")
    parser.add_argument("--top-report", help="top chain report (default from --build)")
    parser.add_argument("--work", help="simulation folder (default build/scan_sim/LEVEL)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--reset-ns", type=float, default=20.0, help="time both resets stay asserted")
    parser.add_argument("--quiet-cycles", type=int, default=500, help="clk cycles watched after reset")
    parser.add_argument("--core-reset-only", action="store_true",
                        help="leave test mode with ring_rst_n released (a case that must fail)")
    parser.add_argument("--no-reset", action="store_true",
                        help="leave test mode without any reset (a case that must fail)")
    parser.add_argument("--ring-lag-ns", type=float, default=2.5,
                        help="ring_clk behind clk in shift, under half the shift period")
    parser.add_argument("--bypass-lockup", action="store_true",
                        help="shift with the top's lockup latch bypassed (a case that must fail)")
    parser.add_argument("--lanes", type=int, help="LANES that the ID register shows (default from rtl/ssm_pkg.sv)")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    build = Path(args.build)
    part_netlist = Path(args.part_netlist or build / "ssm_part/5_3_scan.v")
    part_report = Path(args.part_report or build / "ssm_part/reports/scan_chains.rpt")
    top_netlist = Path(args.top_netlist or build / "ssm_top/5_3_scan.v")
    top_report = Path(args.top_report or build / "ssm_top/reports/scan_chains.rpt")
    work = Path(args.work or f"build/scan_sim/{args.level}").absolute()
    work.mkdir(parents=True, exist_ok=True)
    start = time.time()

    # expected chain lengths from the stitching reports
    part_lengths = chain_lengths(part_report)
    if args.level == "ssm_part":
        netlists = [part_netlist]
        lengths = part_lengths
    else:
        netlists = [top_netlist, part_netlist]
        lengths = {8 * part + chain: part_lengths[chain] for part in range(4) for chain in range(8)}
        lengths.update(chain_lengths(top_report))
    for netlist in netlists:
        if not netlist.exists():
            sys.exit(f"scan_shift_sim: {netlist} missing")
    if args.bypass_lockup:
        if args.level != "ssm_top":
            sys.exit("scan_shift_sim: only the top has a lockup latch")
        netlists[0] = bypass_lockup(top_netlist, work / "ssm_top_bypassed.v")
    log(f"{args.level}: {len(lengths)} chains, longest {max(lengths.values())} flops, netlists {' '.join(map(str, netlists))}")

    # cell and macro models
    types = cell_types(netlists)
    models = cell_models(types, work)
    log(f"{len(types)} cell and macro types modelled")

    # Build the partition once, however often the top holds it.
    bench = f"{args.level}_scan_tb"
    config = work / "scan.vlt"
    config.write_text('`verilator_config\nno_inline -module "ssm_part"\n')
    sources = [config, ROOT / f"tb/scan/{bench}.sv"] + models + netlists

    # Compile without C++ optimization, because a build at -O1 takes longer
    # than the simulation saves.
    command = ["verilator", "--binary", "--timing", "--top-module", bench, "-j", str(args.jobs),
               "--Mdir", str(work / "obj"), "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "-fno-dfg", "--x-assign", "unique", "--x-initial", "unique",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"] + [str(source) for source in sources]

    # rebuild only when a source or the command changed
    digest = hashlib.sha256(" ".join(command).encode())
    for source in sources:
        digest.update(Path(source).read_bytes())
    stamp = work / "obj" / "inputs.sha256"
    binary = work / "obj" / f"V{bench}"
    if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        log("simulator is up to date")
    else:
        log("building with verilator")
        stamp.unlink(missing_ok=True)
        with open(work / "build.log", "w") as build_log:
            result = subprocess.run(command, stdout=build_log, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            print((work / "build.log").read_text()[-3000:])
            log("FAIL build")
            return 1
        stamp.write_text(digest.hexdigest())
        log(f"built in {time.time() - start:.0f} s")

    # run
    plusargs = [f"+length{chain}={length}" for chain, length in sorted(lengths.items())]
    plusargs += [f"+seed={args.seed}", f"+reset_ns={args.reset_ns}", f"+quiet_cycles={args.quiet_cycles}",
                 f"+ring_lag_ns={args.ring_lag_ns}",
                 f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2"]
    if args.level == "ssm_top":
        lanes = args.lanes or re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)",
                                        (ROOT / "rtl/ssm_pkg.sv").read_text()).group(1)
        plusargs.append(f"+lanes={lanes}")
    if args.core_reset_only:
        if args.level != "ssm_top":
            sys.exit("scan_shift_sim: only the top has a ring reset")
        plusargs.append("+core_reset_only")
    if args.no_reset:
        plusargs.append("+no_reset")
    run_start = time.time()
    process = subprocess.Popen([str(work / "obj" / f"V{bench}")] + plusargs, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, cwd=work)
    verdict = None
    for line in process.stdout:
        print(line, end="", flush=True)
        if line.startswith("PASS") or line.startswith("FAIL"):
            verdict = line.startswith("PASS") if verdict is None else verdict and line.startswith("PASS")
    process.wait()
    log(f"simulated in {time.time() - run_start:.0f} s, {time.time() - start:.0f} s in all")
    if process.returncode != 0 or not verdict:
        log(f"FAIL {args.level} scan shift simulation")
        return 1
    log(f"PASS {args.level} scan shift simulation")
    return 0


if __name__ == "__main__":
    sys.exit(main())
