#!/usr/bin/env python3
"""Unknown control outputs after reset, in four states."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift_netlist import (CheckError, cells_in_sources, cells_of, read_netlist, read_ports, run, say,
                                simulate, split_cell, strip_comments, write_cell_library)

TAG = "reset_x"


def read_design(path):
    if not os.path.isfile(path):
        raise CheckError(f"design description {path} not found")
    with open(path) as handle:
        design = json.load(handle)
    for name in design["files"]:
        if not os.path.isfile(name):
            raise CheckError(f"source {name} of {path} not found")
    return design


def reset_clock(reset, clocks):
    """Pair a reset with the clock of the same prefix (ring_rst_n with ring_clk), else the first clock."""
    prefix = re.sub(r"_?rst(_n)?$", "", reset)
    for clock in clocks:
        if re.sub(r"_?clk$", "", clock) == prefix:
            return clock
    return clocks[0]


def top_source(design):
    for name in design["files"]:
        with open(name) as handle:
            if re.search(r"\bmodule\s+" + re.escape(design["top"]) + r"\b", handle.read()):
                return name
    raise CheckError(f"no source defines {design['top']}")


def modules_in_sources(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names |= set(re.findall(r"\bmodule\s+(\w+)", strip_comments(handle.read())))
    return names


def write_bench(path, top, ports, clocks, resets, controls, idle, reset_cycles, idle_cycles, window_cycles):
    lines = ["`timescale 1ns/1ps", "", "module reset_x_bench;", ""]
    for direction, name, width in ports:
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} [{width - 1}:0] {name};" if width > 1 else f"  {kind} {name};")
    lines.append("")
    connections = ",\n".join(f"    .{name}({name})" for _, name, _ in ports)
    lines += [f"  {top} dut (", connections, "  );", ""]

    # Clocks
    for clock, period in clocks.items():
        high = round(period * 500) / 1000
        low = round((period - high) * 1000) / 1000
        lines += ["  initial begin", f"    {clock} = 1'b0;", "    forever begin", f"      #{low} {clock} = 1'b1;",
                  f"      #{high} {clock} = 1'b0;", "    end", "  end", ""]

    # Inputs and resets
    body = []
    for direction, name, width in ports:
        if direction != "input" or name in clocks:
            continue
        if name in resets:
            body.append(f"    {name} = 1'b{0 if resets[name][1] == 'low' else 1};")
        elif name in idle:
            body.append(f"    {name} = {width}'d0;")
        else:
            body.append(f"    {name} = {{{width}{{1'bx}}}};")
    lines += ["  initial begin"] + body + ["  end", ""]
    for reset, (clock, active) in resets.items():
        lines += ["  initial begin", f"    repeat ({reset_cycles}) @(posedge {clock});", f"    @(negedge {clock});",
                  f"    {reset} = 1'b{1 if active == 'low' else 0};", "  end", ""]

    # Watch each control output from the end of its reset
    for name, clock in controls.items():
        lines += [f"  integer {name}_samples = 0;", f"  integer {name}_unknown = 0;", f"  realtime {name}_first = -1;"]
    lines.append("")
    for clock in sorted(set(controls.values())):
        lines += [f"  reg {clock}_window = 1'b0;",
                  "  initial begin",
                  f"    repeat ({reset_cycles + idle_cycles}) @(posedge {clock});",
                  f"    {clock}_window = 1'b1;",
                  f"    repeat ({window_cycles}) @(posedge {clock});",
                  f"    {clock}_window = 1'b0;",
                  "  end", ""]
    for name, clock in controls.items():
        lines += [f"  always @(negedge {clock}) begin",
                  f"    if ({clock}_window) begin",
                  f"      {name}_samples = {name}_samples + 1;",
                  f"      if ($isunknown({name})) begin",
                  f"        if ({name}_unknown == 0) {name}_first = $realtime;",
                  f"        {name}_unknown = {name}_unknown + 1;",
                  "      end", "    end", "  end", ""]

    # Report at the end
    slowest = max(clocks.values())
    length = (reset_cycles + idle_cycles + window_cycles + 2) * slowest
    lines += ["  initial begin", '    $timeformat(-9, 3, " ns", 0);', "    #0.001;"]
    for name in controls:
        lines.append(f'    $display("start {name} %b", {name});')
    lines += [f"    #{length:.3f};"]
    for name in controls:
        lines.append(f'    $display("control {name} samples %0d unknown %0d first %0t", {name}_samples, {name}_unknown, {name}_first);')
    for direction, name, width in ports:
        if direction == "output" and name not in controls:
            lines.append(f'    $display("other {name} %b", {name});')
    lines += ['    $display("reset_x done");', "    $finish;", "  end", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description (top, files, clocks, resets)")
    parser.add_argument("--netlist", help="simulate this synthesized netlist instead of the RTL")
    parser.add_argument("--blocks", nargs="*", default=[], help="hardened blocks that the netlist leaves out, as design descriptions or netlists")
    parser.add_argument("--control", nargs="+", help="control outputs as NAME@CLOCK (default: every *valid output on the first clock)")
    parser.add_argument("--reset-cycles", type=int, default=2, help="reset length in cycles of its own clock")
    parser.add_argument("--idle-cycles", type=int, default=0, help="cycles after the release of reset before the check starts")
    parser.add_argument("--window-cycles", type=int, default=96)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", default=os.environ.get("SIMULATE"))
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")))
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    design = read_design(args.design)
    top = design["top"]
    clocks = {item["port"]: float(item["period_ns"]) for item in design["clocks"] if item.get("period_ns")}
    if not clocks:
        raise CheckError(f"{args.design} gives no clock period")
    resets = {}
    for item in [design["reset"]] + design.get("more_resets", []):
        if item:
            resets[item["port"]] = (reset_clock(item["port"], list(clocks)), item["active"])
    os.makedirs(args.work, exist_ok=True)
    library = os.path.join(args.work, "cells.v")

    # Gather the sources
    if args.netlist:
        level = f"netlist {args.netlist}"
        say(TAG, f"reading {args.netlist}")
        modules = read_netlist([args.netlist])
        if top not in modules:
            raise CheckError(f"module {top} not found in {args.netlist}")
        module = modules[top]
        ports = [(module.directions[name], name, len(module.bits(name))) for name in module.ports]
        cells = set()
        block_files = []
        defined = set(modules)
        for path in args.blocks:
            if path.endswith(".json"):
                files = [name for name in read_design(path)["files"] if name not in block_files]
                block_files += files
                cells |= cells_in_sources(files)
                defined |= modules_in_sources(files)
            else:
                blocks = read_netlist([path])
                block_files.append(path)
                modules.update(blocks)
                defined |= set(blocks)
        for cell in cells_of(modules):
            if split_cell(cell)[0]:
                cells.add(cell)
            elif cell not in defined:
                raise CheckError(f"the netlist instantiates {cell}, which no block source defines")
        sources = [library] + block_files + [args.netlist]
    else:
        level = "RTL"
        ports = read_ports(top_source(design), top)
        cells = cells_in_sources(design["files"])
        sources = [library] + design["files"]
    write_cell_library(cells, library, args.platform)

    # Pick the control outputs and the inputs held idle
    outputs = [name for direction, name, _ in ports if direction == "output"]
    if args.control:
        controls = {}
        for item in args.control:
            name, _, clock = item.partition("@")
            controls[name] = clock or list(clocks)[0]
    else:
        controls = {name: list(clocks)[0] for name in outputs if name.endswith("valid")}
    for name, clock in controls.items():
        if name not in outputs:
            raise CheckError(f"control output {name} is not an output of {top}")
        if clock not in clocks:
            raise CheckError(f"clock {clock} of {name} is not a clock of {top}")
    idle = {name for direction, name, _ in ports if direction == "input" and (name.endswith("valid") or name == "scan_en")}
    unknown = [name for direction, name, _ in ports if direction == "input" and name not in idle and name not in clocks and name not in resets]
    say(TAG, f"{top} {level}: resets {' '.join(resets)} for {args.reset_cycles} cycles, {' '.join(sorted(idle))} low, "
        f"{len(unknown)} other inputs unknown")
    later = {0: "", 1: "1 cycle after "}.get(args.idle_cycles, f"{args.idle_cycles} cycles after ")
    start = f"{later}the last reset cycle"
    say(TAG, f"watching {' '.join(f'{name}@{clock}' for name, clock in controls.items())} for {args.window_cycles} cycles "
        f"from {start}")

    # Simulate
    bench = os.path.join(args.work, "reset_x_bench.sv")
    write_bench(bench, top, ports, clocks, resets, controls, idle, args.reset_cycles, args.idle_cycles, args.window_cycles)
    status, output = simulate(args.simulator, "reset_x_bench", sources + [bench], args.work,
                              os.path.join(args.work, "simulation.log"), TAG, args.timeout)
    if status != 0 or "reset_x done" not in output:
        tail = "\n".join(output.strip().splitlines()[-5:])
        raise CheckError(f"simulation ended with exit {status} before its report\n{tail}")

    # Judge
    failures = []
    for name in controls:
        match = re.search(rf"^control {name} samples (\d+) unknown (\d+) first (.+)$", output, re.M)
        if not match:
            failures.append(f"{name} not reported")
            continue
        samples, count = int(match.group(1)), int(match.group(2))
        if samples == 0:
            failures.append(f"{name} never sampled")
        elif count:
            failures.append(f"{name} unknown in {count} of {samples} cycles, first at {match.group(3)}")
        start = re.search(rf"^start {name} (\S+)", output, re.M)
        say(TAG, f"{name}: {start.group(1) if start else '?'} at the start, {samples} cycles sampled, {count} unknown, "
            f"{'pass' if samples and not count else 'FAIL'}")
    others = re.findall(r"^other (\S+) (\S+)$", output, re.M)
    for name, bits in others:
        unknown_bits = sum(1 for bit in bits.lower() if bit in "xz")
        if unknown_bits:
            say(TAG, f"note: {name} has {unknown_bits} of {len(bits)} bits unknown at the end (not judged)")
    if others and not any(bit in "xzXZ" for _, bits in others for bit in bits):
        say(TAG, f"the other {len(others)} outputs are known at the end")
    for failure in failures:
        say(TAG, f"FAIL: {failure}")
    if failures:
        say(TAG, f"{top} {level} FAIL")
        return 1
    say(TAG, f"{top} {level} PASS, {len(controls)} control outputs known after reset")
    return 0


if __name__ == "__main__":
    sys.exit(run(main))
