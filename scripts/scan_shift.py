#!/usr/bin/env python3
"""Scan shift simulation of a netlist through every chain at once, on Icarus."""

import argparse
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys
import time

KIT_MODELS = [
    "verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v",
    "verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "verilog/stdcell/asap7sc7p5t_OA_RVT_TT_201020.v",
    "verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v",
]
KIT_LIBERTY = "lib/NLDM/asap7sc7p5t_SEQ_{}VT_TT_nldm_220123.lib"
OWN_MODELS = ["sim/fakeregfile_64x64.sv", "sim/fakeregfile_128x64.sv"]
BENCH = "tb/scilla_rqd_scan_tb.sv"
TOP = "scilla_rqd_scan_tb"
MARGIN = 256
CLOCK_TO_OUTPUT_NS = 0.1
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
INSTANCE = re.compile(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
KIT_CELL = re.compile(r"(\w+)_ASAP7_75t_(L|R|SL)$")


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def read_report(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"chain (\d+): (\d+) flops\s*$", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def read_setting(name):
    with open("flow/settings.tcl") as handle:
        for line in handle:
            match = re.match(rf"set {name} (\S+)\s*$", line)
            if match:
                return match.group(1)
    fail(f"flow/settings.tcl sets no {name}")


def model_ports(path):
    """Ordered pins and their directions of every module in a model file, in either port style."""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    modules = {}
    for match in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", text, re.M | re.S):
        pins = []
        if re.search(r"\b(input|output)\b", match.group(2)):
            direction = None
            for entry in match.group(2).split(","):
                words = entry.split()
                if words[0] in ("input", "output"):
                    direction = words[0]
                pins.append((words[-1], direction))
        else:
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", match.group(3), re.M):
                for pin in declaration.group(2).split(","):
                    directions[pin.split()[-1]] = declaration.group(1)
            pins = [(pin.strip(), directions.get(pin.strip())) for pin in match.group(2).split(",")]
        modules[match.group(1)] = pins
    return modules


def nets_of(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [part.strip() for part in expression[1:-1].split(",") if part.strip()]
    return [expression] if expression else []


def read_netlist(path):
    """Statements in order, each with its instance (master, pins) where it is one, and the width of scan_in."""
    with open(path) as handle:
        statements = re.split(r"(?<=;)\n", handle.read())
    parsed = []
    width = None
    for statement in statements:
        match = INSTANCE.match(statement)
        if match and match.group(1) not in KEYWORDS:
            pins = {pin: nets_of(expression) for pin, expression in CONNECTION.findall(match.group(3))}
            parsed.append((statement, match.group(1), pins))
            continue
        found = re.match(r"\s*input\s+\[(\d+):0\]\s+scan_in\s*;", statement)
        if found:
            width = int(found.group(1)) + 1
        parsed.append((statement, None, None))
    return parsed, width


def model_name(master):
    match = KIT_CELL.match(master)
    return f"{match.group(1)}_ASAP7_75t_R" if match else master


def is_scan_cell(pins):
    return "SI" in pins and "SE" in pins and "D" in pins


def is_clock_gate(pins):
    return "GCLK" in pins and "ENA" in pins


def net_drivers(parsed, models):
    """Every net's drivers: instance indexes, or the source net of an assign."""
    drivers = {}
    for index, (statement, master, pins) in enumerate(parsed):
        if master is None:
            if re.match(r"\s*assign\b", statement):
                match = re.match(r"\s*assign\s+(\S+)\s*=\s*(\S+)\s*;\s*$", statement)
                if not match:
                    fail(f"cannot follow '{statement.strip()}'")
                drivers.setdefault(match.group(1), []).append(match.group(2))
            continue
        directions = dict(models[model_name(master)])
        for pin, nets in pins.items():
            if directions.get(pin) != "input":
                for net in nets:
                    drivers.setdefault(net, []).append(index)
    return drivers


def shift_cone(parsed, models, drivers, chains):
    """Instances that can reach the given scan outputs in shift, and the nets among them with more than one driver.
    A scan cell's D and a clock gate's ENA are left out of the cone and driven with X, so that a cell which does
    not select its scan input passes X on."""
    live = set()
    contended = []
    pending = [f"scan_out[{chain}]" for chain in chains]
    seen = set(pending)
    while pending:
        net = pending.pop()
        if len(drivers.get(net, [])) > 1:
            contended.append(net)
        following = []
        for driver in drivers.get(net, []):
            if isinstance(driver, str):
                following.append(driver)
                continue
            if driver in live:
                continue
            live.add(driver)
            _, master, pins = parsed[driver]
            directions = dict(models[model_name(master)])
            cut = {"D"} if is_scan_cell(pins) else {"ENA"} if is_clock_gate(pins) else set()
            following += [net for pin, nets in pins.items() if directions.get(pin) != "output" and pin not in cut
                          for net in nets]
        for net in following:
            if net not in seen and not re.match(r"\d*'[bh]", net):
                seen.add(net)
                pending.append(net)
    return live, contended


def liberty_cell(platform, master):
    match = KIT_CELL.match(master)
    if not match:
        fail(f"{master} is not a cell of the kit")
    with open(platform / KIT_LIBERTY.format(match.group(2))) as handle:
        text = handle.read()
    start = text.find(f"cell ({master})")
    if start < 0:
        fail(f"{master} is not in the kit's Liberty")
    end = text.find("\n  cell (", start + 1)
    return text[start:end if end > 0 else len(text)]


def evaluate(expression, values):
    python = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    if not re.fullmatch(r"[\w\s()]*", python):
        fail(f"cannot evaluate the Liberty function '{expression}'")
    return bool(eval(python, {"__builtins__": {}}, values))


def stage_inverts(platform, master):
    """Whether the cell's output is the complement of SI after a capture with SE high, from its Liberty."""
    cell = liberty_cell(platform, master)
    state = re.search(r"ff \((\w+),\s*(\w+)\)\s*\{[^}]*next_state : \"([^\"]+)\"", cell)
    outputs = re.findall(r"pin \((\w+)\)\s*\{\s*direction : output;\s*function : \"([^\"]+)\"", cell)
    if not state or len(outputs) != 1:
        fail(f"{master} has no single flop output in the kit's Liberty")
    captured = []
    for scan_in in (False, True):
        results = set()
        for data in (False, True):
            next_state = evaluate(state.group(3), {"D": data, "SE": True, "SI": scan_in})
            values = {state.group(1): next_state, state.group(2): not next_state}
            results.add(evaluate(outputs[0][1], values))
        if len(results) != 1:
            fail(f"{master} passes D with SE high")
        captured.append(results.pop())
    if captured not in ([False, True], [True, False]):
        fail(f"{master} does not capture SI with SE high")
    return captured == [True, False]


def write_wrappers(path, masters, models):
    """Flops get a clock-to-output delay, so that no capture races a clock that reaches its cell through more
    zero-delay gates than the launching cell's clock does. Every flavour maps onto the kit's R model."""
    renames = {}
    lines = ["`timescale 1ns/10ps", ""]
    for master in sorted(masters):
        if not KIT_CELL.match(master):
            continue
        model = model_name(master)
        pins = models[model]
        outputs = [pin for pin, direction in pins if direction == "output"]
        if "CLK" not in [pin for pin, _ in pins] or not set(outputs) <= {"Q", "QN"}:
            if model != master:
                renames[master] = model
            continue
        wrapper = f"{master}_launch"
        renames[master] = wrapper
        lines.append(f"module {wrapper} ({', '.join(pin for pin, _ in pins)});")
        for pin, direction in pins:
            lines.append(f"  {direction} {pin};")
        for pin in outputs:
            lines.append(f"  wire {pin}_model;")
        connections = ", ".join(f".{pin}({pin}_model)" if pin in outputs else f".{pin}({pin})" for pin, _ in pins)
        lines.append(f"  {model} kit ({connections});")
        for pin in outputs:
            lines.append(f"  assign #{CLOCK_TO_OUTPUT_NS} {pin} = {pin}_model;")
        lines.append("endmodule")
        lines.append("")
    path.write_text("\n".join(lines))
    return renames


def write_netlist(path, parsed, live, renames):
    """The live cells only, on the simulation models. An instance that shares its name with a net is renamed,
    because Icarus keeps the two in one name space."""
    nets = set()
    for statement, master, _ in parsed:
        match = re.match(r"\s*(?:wire|input|output)\s+(?:\[[^]]*\]\s*)?(\\\S+|\w+)", statement)
        if master is None and match:
            nets.add(match.group(1))
    with open(path, "w") as handle:
        for index, (statement, master, pins) in enumerate(parsed):
            if master is not None:
                if index not in live:
                    continue
                cut = "D" if is_scan_cell(pins) else "ENA" if is_clock_gate(pins) else None
                if cut:
                    statement = re.sub(rf"\.{cut}\s*\([^()]*\)", f".{cut}(1'bx)", statement)
                match = INSTANCE.match(statement)
                name = match.group(2) + ("_cell" if match.group(2) in nets else "")
                statement = (statement[:match.start(1)] + renames.get(master, master)
                             + statement[match.end(1):match.start(2)] + name + statement[match.end(2):])
            handle.write(statement + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", type=pathlib.Path, nargs="?", default=pathlib.Path("build/flow/6_final.v"))
    parser.add_argument("--report", type=pathlib.Path, default=pathlib.Path("build/flow/reports/scan_chains.txt"),
                        help="stitch report with the length of every chain")
    parser.add_argument("--work", type=pathlib.Path, default=pathlib.Path("build/scan_shift"))
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    platform = pathlib.Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    for path in [arguments.netlist, arguments.report] + [platform / model for model in KIT_MODELS]:
        if not path.is_file():
            fail(f"{path} is missing")
    arguments.work.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()

    # expected lengths, from the stitch report
    lengths = read_report(arguments.report)
    parsed, width = read_netlist(arguments.netlist)
    if width is None:
        fail(f"{arguments.netlist} has no scan_in port")
    if sorted(lengths) != list(range(width)):
        fail(f"{arguments.report} lists chains {sorted(lengths)}, the netlist has {width}")
    core_chains = int(read_setting("scan_chains_core"))

    # polarity: every stage is one scan cell, and the kit's Liberty says whether it inverts
    models = {}
    for model in [platform / model for model in KIT_MODELS] + OWN_MODELS:
        models.update(model_ports(model))
    masters = {master for _, master, _ in parsed if master is not None}
    unknown = sorted(master for master in masters if model_name(master) not in models)
    if unknown:
        fail(f"no model for {', '.join(unknown)}")
    scan_masters = {master for _, master, pins in parsed if master is not None and is_scan_cell(pins)}
    if not scan_masters:
        fail(f"{arguments.netlist} has no scan cell")
    inversions = {master: stage_inverts(platform, master) for master in sorted(scan_masters)}
    if len(set(inversions.values())) != 1:
        fail("scan cells of both polarities, and the stitch report gives no cell types per chain")
    inverting = next(iter(inversions.values()))
    print(f"scan cells: {', '.join(sorted(scan_masters))}, {'inverting' if inverting else 'non-inverting'}")

    # chains in groups of about equal length, one simulation of each group's cone per job
    groups = [[] for _ in range(min(arguments.jobs, width))]
    for chain in sorted(range(width), key=lambda chain: -lengths[chain]):
        min(groups, key=lambda group: sum(lengths[member] for member in group)).append(chain)
    drivers = net_drivers(parsed, models)
    wrappers = arguments.work / "cells.v"
    renames = write_wrappers(wrappers, masters, models)
    cycles = max(lengths.values()) + MARGIN
    cells = sum(1 for _, master, _ in parsed if master is not None)

    def simulate(number, group):
        folder = arguments.work / f"group{number}"
        folder.mkdir(exist_ok=True)
        with open(folder / "chains.txt", "w") as handle:
            for chain in sorted(group):
                handle.write(f"{chain} {lengths[chain]} {int(inverting and lengths[chain] % 2 == 1)}\n")
        live, contended = shift_cone(parsed, models, drivers, group)
        write_netlist(folder / "netlist.v", parsed, live, renames)
        command = ["iverilog", "-g2012", "-o", str(folder / "shift.vvp"), "-s", TOP,
                   f"-P{TOP}.CHAINS={width}", f"-P{TOP}.CORE_CHAINS={core_chains}", f"-P{TOP}.CYCLES={cycles}",
                   BENCH, str(wrappers)]
        command += [str(platform / model) for model in KIT_MODELS] + OWN_MODELS + [str(folder / "netlist.v")]
        with open(folder / "build.log", "w") as log:
            if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
                return len(live), contended, None
        with open(folder / "run.log", "w") as log:
            result = subprocess.run(["vvp", "-n", str(folder / "shift.vvp"), f"+chains={folder / 'chains.txt'}"],
                                    stdout=log, stderr=subprocess.STDOUT)
        return len(live), contended, result.returncode

    with concurrent.futures.ThreadPoolExecutor(len(groups)) as pool:
        outcomes = list(pool.map(simulate, range(len(groups)), groups))

    # one line per chain, in chain order
    results = {}
    faults = []
    for number, (group, (size, contended, status)) in enumerate(zip(groups, outcomes)):
        folder = arguments.work / f"group{number}"
        print(f"group {number}: chains {' '.join(str(chain) for chain in sorted(group))}, {size} of {cells} cells")
        if contended:
            print(f"group {number}: more than one driver on {', '.join(sorted(contended))}")
        if status is None:
            errors = [line for line in open(folder / "build.log") if "error" in line.lower()]
            print("".join(errors[:10]), end="")
            faults.append(f"iverilog failed on group {number}, see {folder / 'build.log'}")
            continue
        lines = open(folder / "run.log").read().splitlines()
        if status != 0 or "SCAN SHIFT DONE" not in lines:
            faults.append(f"vvp failed on group {number}, see {folder / 'run.log'}")
        for line in lines:
            match = re.match(r"chain (\d+): ", line)
            if match:
                results[int(match.group(1))] = line
    failed = 0
    for chain in range(width):
        line = results.get(chain, f"chain {chain}: length {lengths[chain]}, no result, FAIL")
        if not line.endswith("PASS"):
            failed += 1
        print(line)
    print(f"run time: {time.monotonic() - started:.0f} s, {len(groups)} jobs")
    for fault in faults:
        print(f"SCAN SHIFT FAIL: {fault}")
    if faults or failed:
        print(f"SCAN SHIFT FAIL: {failed} of {width} chains")
        sys.exit(1)
    print(f"SCAN SHIFT PASS: {width} chains, {cycles} cycles")


if __name__ == "__main__":
    main()
