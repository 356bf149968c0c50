#!/usr/bin/env python3
"""Scan shift simulation of every chain."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift_netlist import (PASS_CELLS, CheckError, cells_of, family, read_netlist, read_settings, run, say,
                                simulate, split_cell, write_cell_library)

TAG = "scan_shift"
SHIFT_PERIOD_NS = 10
ALTERNATING = 32
WALKING = 64
PATTERN = ALTERNATING + 2 * WALKING + 128


def scan_flop(cell):
    base, _ = split_cell(cell)
    return base is not None and family(base) in ("SDFH", "SDFL")


def pass_cell(cell):
    base, _ = split_cell(cell)
    for prefix, inverts in PASS_CELLS:
        if base and base.startswith(prefix):
            return inverts
    return None


def port_bit(name, index, width):
    return f"{name}[{width - 1 - index}]" if width > 1 else name


class Tracer:
    """Follow each chain from scan_in through buffers, inverters, scan flops and hardened blocks."""

    def __init__(self, modules):
        self.modules = modules
        self.summaries = {}

    def ends(self, module, net, parity):
        """Return what a net reaches next on a chain, as (kind, item, parity)."""
        found = []
        pending = [(net, parity)]
        seen = set()
        while pending:
            current, parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in module.scan_outputs:
                found.append(("port", current, parity))
            for cell, name, pin, index, width in module.loads.get(current, []):
                if cell == "=":
                    pending.append((name, parity))
                elif cell in self.modules:
                    if pin == "scan_in":
                        found.append(("block", (cell, name, port_bit(pin, index, width)), parity))
                elif pin == "SI" and scan_flop(cell):
                    found.append(("flop", name, parity))
                elif pin == "A" and pass_cell(cell) is not None and module.pins[name].get("Y"):
                    pending.append((module.pins[name]["Y"][0], parity ^ pass_cell(cell)))
        return found

    def prepare(self, module):
        module.loads = {}
        for cell, name, pins in module.instances:
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    module.loads.setdefault(bit, []).append((cell, name, pin, index, len(bits)))
        for target, source in module.assigns:
            module.loads.setdefault(source, []).append(("=", target, "", 0, 1))
        module.scan_outputs = set(module.bits("scan_out")) if module.directions.get("scan_out") == "output" else set()

    def follow(self, module, start):
        """Walk one chain: (flops, parity, scan output reached, problem)."""
        count = 0
        parity = 0
        visited = set()
        reached = self.ends(module, start, 0)
        while True:
            if len(reached) != 1:
                items = ", ".join(f"{kind} {item}" for kind, item, _ in reached[:3])
                problem = f"splits into {len(reached)} ends ({items})" if reached else "reaches no scan flop or scan output"
                return count, parity, None, problem
            kind, item, parity = reached[0]
            if kind == "port":
                return count, parity, item, None

            # Step over a scan flop
            if kind == "flop":
                if item in visited:
                    return count, parity, None, f"loops at {item}"
                visited.add(item)
                count += 1
                pins = module.pins[item]
                output, inverts = (pins.get("QN"), 1) if pins.get("QN") else (pins.get("Q"), 0)
                if not output:
                    return count, parity, None, f"stops at {item}, whose output is not connected"
                reached = self.ends(module, output[0], parity ^ inverts)
                continue

            # Step over a hardened block by its own chain
            cell, instance, port = item
            inner = self.summary(cell).get(port)
            if inner is None or inner[3]:
                return count, parity, None, f"breaks inside {instance} at {port}" + (f" ({inner[3]})" if inner else "")
            inner_count, inner_parity, inner_end, _ = inner
            count += inner_count
            match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", inner_end)
            bits = module.pins[instance].get(match.group(1), [])
            index = int(match.group(2) or 0)
            if len(bits) <= index:
                return count, parity, None, f"leaves {instance} at an unconnected {inner_end}"
            reached = self.ends(module, bits[len(bits) - 1 - index], parity ^ inner_parity)

    def summary(self, name):
        """Trace every chain of a module, keyed by its scan input bit."""
        if name not in self.summaries:
            module = self.modules[name]
            self.prepare(module)
            starts = module.bits("scan_in") if module.directions.get("scan_in") == "input" else []
            self.summaries[name] = {start: self.follow(module, start) for start in starts}
        return self.summaries[name]

    def scan_flops(self, name):
        total = 0
        for cell, _, _ in self.modules[name].instances:
            if cell in self.modules:
                total += self.scan_flops(cell)
            elif scan_flop(cell):
                total += 1
        return total


def read_chain_report(path):
    """Read the flow's lines 'scan: chain K on CLOCK holds N flops'."""
    if not os.path.isfile(path):
        raise CheckError(f"chain report {path} not found")
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = re.search(r"chain (\d+) on (\S+) holds (\d+) flops", line)
            if match:
                lengths[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if not lengths:
        raise CheckError(f"chain report {path} lists no chain")
    return lengths


def make_patterns(chains, cycles):
    """Give each chain its own sequence: alternating bits, a walking one, a walking zero, then a chain-seeded LFSR."""
    sequences = []
    for chain in range(chains):
        bits = [(cycle + chain) % 2 for cycle in range(ALTERNATING)]
        bits += [1 if cycle == chain else 0 for cycle in range(WALKING)]
        bits += [0 if cycle == chain else 1 for cycle in range(WALKING)]
        state = (0xACE1 ^ (chain * 0x1F3)) or 1
        while len(bits) < cycles:
            bits.append(state & 1)
            feedback = (state ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
            state = (state >> 1) | (feedback << 15)
        sequences.append(bits)
    return sequences


def write_patterns(path, sequences, cycles):
    with open(path, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(sequence[cycle]) for sequence in reversed(sequences)) + "\n")


def write_bench(path, top, ports, clocks, resets, chains, cycles, pattern_file):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_bench;", ""]
    for direction, name, width in ports:
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} [{width - 1}:0] {name};" if width > 1 else f"  {kind} {name};")
    lines += [f"  reg [{chains - 1}:0] pattern [0:{cycles - 1}];", "  integer cycle;", ""]
    lines += [f"  {top} dut (", ",\n".join(f"    .{name}({name})" for _, name, _ in ports), "  );", ""]

    # Hold scan_en high, resets off and every other input unknown
    half = SHIFT_PERIOD_NS / 2
    body = [f'    $readmemb("{pattern_file}", pattern);']
    for direction, name, width in ports:
        if direction != "input" or name == "scan_in":
            continue
        if name in clocks:
            body.append(f"    {name} = 1'b0;")
        elif name == "scan_en":
            body.append("    scan_en = 1'b1;")
        elif name in resets:
            body.append(f"    {name} = 1'b1;")
        else:
            body.append(f"    {name} = {{{width}{{1'bx}}}};")

    # Shift, and print scan_out after every edge
    body += [f"    scan_in = {{{chains}{{1'bx}}}};", f"    #{half};",
             f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
             "      scan_in = pattern[cycle];", f"      #{half};"]
    body += [f"      {clock} = 1'b1;" for clock in clocks]
    body += ["      #1;", '      $display("shift %0d %b", cycle, scan_out);', f"      #{half - 1};"]
    body += [f"      {clock} = 1'b0;" for clock in clocks]
    body += ["    end", '    $display("shift done");', "    $finish;"]
    lines += ["  initial begin"] + body + ["  end", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def measure(observed, sent):
    """Return the length and inversion with which scan_out repeats the whole pattern, or None."""
    cycles = len(sent)
    flipped = "".join("1" if bit == "0" else "0" for bit in sent)
    for delay in range(cycles - PATTERN + 1):
        for inverts, source in ((0, sent), (1, flipped)):
            if observed[delay:] == source[:cycles - delay]:
                return delay + 1, inverts
    return None


def describe(observed):
    known = [bit for bit in observed if bit in "01"]
    if not known:
        return "scan_out stays unknown"
    if len(set(known)) == 1 and len(known) == len(observed):
        return f"scan_out stays at {known[0]}"
    first = next(index for index, bit in enumerate(observed) if bit in "01")
    return f"scan_out does not follow scan_in (first known at cycle {first}, {len(observed) - len(known)} unknown cycles)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", nargs="+", required=True, help="the level's stitched netlist, then those of its hardened blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--settings", help="the level's flow settings (SCAN_CHAINS, SCAN_BALANCE_PCT, CLOCK_PORTS)")
    parser.add_argument("--chain-report", help="flow log with the stitched chain lengths")
    parser.add_argument("--chains", type=int)
    parser.add_argument("--balance-pct", type=float)
    parser.add_argument("--clocks", nargs="+")
    parser.add_argument("--resets", nargs="+", default=["rst_n", "ring_rst_n"], help="active-low resets, held off")
    parser.add_argument("--work", required=True, help="folder for the bench, models and log")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATE"))
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")))
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    wanted = args.chains or int(settings.get("SCAN_CHAINS", 16))
    limit = args.balance_pct if args.balance_pct is not None else float(settings.get("SCAN_BALANCE_PCT", 10))
    requested = args.clocks or settings.get("CLOCK_PORTS", "clk ring_clk").split()
    os.makedirs(args.work, exist_ok=True)

    # Read the netlists
    say(TAG, f"reading {' '.join(args.netlist)}")
    modules = read_netlist(args.netlist)
    if args.top not in modules:
        raise CheckError(f"module {args.top} not found in {args.netlist[0]}")
    top = modules[args.top]
    clocks = [clock for clock in requested if clock in top.directions]
    if not clocks:
        raise CheckError(f"{args.top} has none of the clock ports {' '.join(requested)}")
    if top.directions.get("scan_in") != "input":
        raise CheckError(f"{args.top} has no scan_in port")
    own = sum(1 for cell, _, _ in top.instances if scan_flop(cell))
    say(TAG, f"{args.top}: {len(top.instances)} instances, {own} scan flops of its own")

    # Trace the chains in the netlist
    tracer = Tracer(modules)
    traced = tracer.summary(args.top)
    flops = tracer.scan_flops(args.top)
    chains = len(top.bits("scan_in"))
    outputs = len(top.scan_outputs)
    failures = []
    if chains != wanted or outputs != wanted:
        failures.append(f"{chains} scan inputs and {outputs} scan outputs, {wanted} chains wanted")
    report = read_chain_report(args.chain_report) if args.chain_report else {}
    if report:
        say(TAG, f"chain report {args.chain_report}: {len(report)} chains")

    # Shift the patterns
    longest = max([count for count, _, _, _ in traced.values()] + [length for _, length in report.values()] + [1])
    cycles = longest + 16 + PATTERN
    sequences = make_patterns(chains, cycles)
    pattern_file = os.path.abspath(os.path.join(args.work, "patterns.txt"))
    bench = os.path.join(args.work, "scan_shift_bench.sv")
    library = os.path.join(args.work, "cells.v")
    write_patterns(pattern_file, sequences, cycles)
    ports = [(top.directions[name], name, len(top.bits(name))) for name in top.ports]
    resets = [name for name in args.resets if top.directions.get(name) == "input"]
    write_bench(bench, args.top, ports, clocks, resets, chains, cycles, pattern_file)
    write_cell_library(cells_of(modules), library, args.platform)
    say(TAG, f"shifting {cycles} cycles at {SHIFT_PERIOD_NS} ns on {' '.join(clocks)} with scan_en high")
    status, output = simulate(args.simulator, "scan_shift_bench", [library] + args.netlist + [bench],
                              args.work, os.path.join(args.work, "simulation.log"), TAG, args.timeout)
    samples = {}
    for match in re.finditer(r"^shift (\d+) ([01xzXZ]+)\s*$", output, re.M):
        samples[int(match.group(1))] = match.group(2).lower()
    if status != 0 or "shift done" not in output or len(samples) != cycles:
        tail = "\n".join(output.strip().splitlines()[-5:])
        raise CheckError(f"simulation ended with exit {status} after {len(samples)} of {cycles} cycles\n{tail}")

    # Judge each chain
    lengths = []
    say(TAG, f"{'chain':>5} {'netlist':>8} {'report':>8} {'shifted':>8} {'inverts':>8}  result")
    for chain in range(chains):
        index = chains - 1 - chain
        observed = "".join(samples[cycle][index] for cycle in range(cycles))
        sent = "".join(str(bit) for bit in sequences[chain])
        count, parity, end, problem = traced[port_bit("scan_in", index, chains)]
        if end is not None and end != port_bit("scan_out", index, chains):
            problem = f"ends on {end}"
        reported = report.get(chain, (None, None))[1]
        found = measure(observed, sent)
        errors = [f"netlist: chain {problem}"] if problem else []
        if found is None:
            errors.append(describe(observed))
        else:
            length, inverts = found
            lengths.append(length)
            if length != count:
                errors.append(f"shifted {length} cycles, netlist holds {count} flops")
            if reported is not None and length != reported:
                errors.append(f"shifted {length} cycles, report says {reported}")
            if inverts != parity:
                errors.append(f"{'inverts' if inverts else 'keeps'} the data, netlist parity says otherwise")
        if report and chain not in report:
            errors.append("missing from the chain report")
        shifted = f"{found[0]:>8} {('yes' if found[1] else 'no'):>8}" if found else f"{'-':>8} {'-':>8}"
        say(TAG, f"{chain:>5} {count:>8} {reported if reported is not None else '-':>8} {shifted}  "
            + ("pass" if not errors else "FAIL, " + "; ".join(errors)))
        if errors:
            failures.append(f"chain {chain}: {'; '.join(errors)}")

    # Judge the whole
    stitched = sum(count for count, _, _, problem in traced.values() if not problem)
    if stitched != flops:
        failures.append(f"{stitched} of {flops} scan flops lie on a chain that the netlist takes from scan_in to scan_out")
    if len(lengths) > 1:
        spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
        say(TAG, f"chain lengths {min(lengths)} to {max(lengths)}, spread {spread:.1f}% against {limit:g}%")
        if spread > limit:
            failures.append(f"chains unbalanced: spread {spread:.1f}% over {limit:g}%")
    for failure in failures:
        say(TAG, f"FAIL: {failure}")
    if failures:
        say(TAG, f"{args.top} FAIL, {len(failures)} faults")
        return 1
    say(TAG, f"{args.top} PASS, {chains} chains and {flops} scan flops shifted")
    return 0


if __name__ == "__main__":
    sys.exit(run(main))
