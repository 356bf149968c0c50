#!/usr/bin/env python3
"""Timing on the crosstalk bound"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import coupling_spef  # noqa: E402

CORNERS = ("SS", "TT", "FF")
BUFFERS = re.compile(r"^(BUF|INV|HB)")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
SUMMARY = re.compile(r"^(\S+) (\S+) (\S+) setup wns (\S+) tns (\S+) hold wns (\S+) tns (\S+)$")
BLOCK_INPUT = re.compile(r"^block input (\S+) hold (\S+)$")


def session(arguments, mode, corner, reading, follow=""):
    """Run one timing session and return its summary file."""
    folder = os.path.join(arguments.out, reading)
    os.makedirs(folder, exist_ok=True)
    base = os.path.join(folder, f"{mode}_{corner.lower()}")
    wires = {"bound": ("early", "late"), "nominal": ("nominal", "nominal")}[reading]
    environment = dict(os.environ)
    environment.update({
        "XTALK_NAME": arguments.name,
        "XTALK_MODE": mode,
        "XTALK_CORNER": corner,
        "XTALK_OUT": base,
        "XTALK_SDC": arguments.sdc[mode],
        "XTALK_DESIGN": arguments.design,
        "XTALK_NETLISTS": " ".join(arguments.block_netlist + [arguments.netlist]),
        "XTALK_MACRO_LIBS": " ".join(arguments.macro_libs),
        "XTALK_SPEF_EARLY": spef_copy(arguments, "level", wires[0]),
        "XTALK_SPEF_LATE": spef_copy(arguments, "level", wires[1]),
        "XTALK_BLOCK_MASTER": arguments.block_master,
        "XTALK_BLOCK_SPEF_EARLY": spef_copy(arguments, "block", wires[0]) if arguments.block_spef else "",
        "XTALK_BLOCK_SPEF_LATE": spef_copy(arguments, "block", wires[1]) if arguments.block_spef else "",
        "XTALK_BLOCK_INPUTS": " ".join(arguments.block_inputs),
        "XTALK_FOLLOW": follow,
    })
    for stale in (base + ".summary", base + ".points", base + ".follow"):
        if os.path.exists(stale):
            os.remove(stale)
    started = time.time()
    with open(base + ".log", "w") as log:
        result = subprocess.run(arguments.timer.split() + [arguments.script], env=environment, stdout=log,
                                stderr=subprocess.STDOUT)
    print(f"crosstalk: {arguments.name} {reading} {mode} {corner} done in {time.time() - started:.0f} s, exit {result.returncode}",
          flush=True)
    if result.returncode != 0:
        raise RuntimeError(f"session {reading} {mode} {corner} ended with {result.returncode}, see {base}.log")
    return base


def spef_copy(arguments, part, reading):
    return os.path.join(arguments.out, f"{part}.{reading}.spef")


def make_copies(arguments):
    """Write the early and late copies of each SPEF file, and return the level's capacitance sums."""
    sums = {}
    for part, source in (("level", arguments.spef), ("block", arguments.block_spef)):
        if not source:
            continue
        for reading, factor in (("early", arguments.early), ("late", arguments.late), ("nominal", 1.0)):
            ground, coupling, entries = coupling_spef.scale(source, spef_copy(arguments, part, reading), factor)
            sums[part] = (ground, coupling, entries)
        ground, coupling, entries = sums[part]
        print(f"crosstalk: {source}: {entries} coupling entries, {coupling:.3f} of {ground + coupling:.3f} pF coupled", flush=True)
    return sums


def read_summary(base):
    """Return the slacks of a session and its block input holds, failing on a missing or unparsed line."""
    path = base + ".summary"
    if not os.path.exists(path):
        raise RuntimeError(f"missing report {path}")
    with open(path) as file:
        lines = [line.strip() for line in file if line.strip()]
    if not lines:
        raise RuntimeError(f"empty report {path}")
    match = SUMMARY.match(lines[0])
    if not match:
        raise RuntimeError(f"unparsed line in {path}: {lines[0]}")
    slacks = tuple(float(value) for value in match.group(4, 5, 6, 7))
    inputs = {}
    for line in lines[1:]:
        match = BLOCK_INPUT.match(line)
        if not match:
            raise RuntimeError(f"unparsed line in {path}: {line}")
        inputs[match.group(1)] = None if match.group(2) == "none" else float(match.group(2))
    return slacks, inputs


def read_points(path):
    """Return {(side, index): (slack, [(pin, arrival)])} of a points or follow file."""
    paths = {}
    key = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "path":
                key = (words[1], int(words[2]))
                paths[key] = (float(words[3]), [])
            elif words[0] == "point" and key is not None:
                paths[key][1].append((words[1], float(words[2]), words[3]))
            else:
                raise RuntimeError(f"unparsed line in {path}: {line.strip()}")
    return paths


def net_changes(bound_base, nominal_base):
    """Return per path the slack change and its parts, and per net the stage delay change on the worst paths."""
    bound = read_points(bound_base + ".points")
    nominal = read_points(nominal_base + ".follow")
    rows = []
    nets = {}
    for key, (slack, points) in bound.items():
        if key not in nominal:
            raise RuntimeError(f"path {key} of {bound_base} not timed again")
        old_slack, old_points = nominal[key]
        if [point[0] for point in points] != [point[0] for point in old_points]:
            raise RuntimeError(f"path {key} of {bound_base} took other pins when timed again")
        launch = points[0][1] - old_points[0][1]
        data = (points[-1][1] - points[0][1]) - (old_points[-1][1] - old_points[0][1])
        rows.append((key, slack, old_slack, launch, data, points[0][0], points[-1][0]))
        stages = {}
        for position in range(1, len(points)):
            step = (points[position][1] - points[position - 1][1]) - (old_points[position][1] - old_points[position - 1][1])
            if points[position][2] != "-":
                stages[points[position][2]] = stages.get(points[position][2], 0.0) + step
        for net, step in stages.items():
            change = nets.setdefault((key[0], net), [0.0, 0])
            change[0] = max(change[0], step) if key[0] == "max" else min(change[0], step)
            change[1] += 1
    return rows, nets


def read_def(path):
    """Return the masters, the nets with their pins and the clock nets of a DEF file."""
    masters = {}
    nets = {}
    clocks = set()
    section = None
    with open(path) as file:
        text = file.read()
    for statement in text.split(";"):
        words = statement.split()
        while words and words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS", "END"):
            if words[0] == "END":
                section = None
                words = words[2:]
            else:
                section = words[0]
                words = words[2:]
        if not words or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        if section == "COMPONENTS":
            masters[name] = words[2]
        elif section == "NETS":
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
            nets[name] = [(instance.replace("\\", ""), pin.replace("\\", "")) for instance, pin in pins]
            if re.search(r"\+\s*USE\s+CLOCK", statement):
                clocks.add(name)
    return masters, nets, clocks


def net_classes(def_path, level):
    """Sort the nets of a level into the classes of the coupling report."""
    masters, nets, clocks = read_def(def_path)
    driven = {}
    loads = {}
    for name, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                continue
            master = masters.get(instance, "")
            output = pin in OUTPUT_PINS or (master == "topo_tile" and re.match(r"(res_|ring_out_|scan_out)", pin))
            if output:
                driven[name] = instance
            else:
                loads.setdefault(name, []).append(instance)
    outputs = {}
    for name, instance in driven.items():
        outputs.setdefault(instance, []).append(name)

    def tree(seeds):
        found = set()
        stack = [seed for seed in seeds if seed in nets]
        while stack:
            name = stack.pop()
            if name in found or name in clocks:
                continue
            found.add(name)
            for instance in loads.get(name, []):
                if BUFFERS.match(masters.get(instance, "")):
                    stack.extend(outputs.get(instance, []))
        return found

    def port_nets(pattern):
        return [name for name, pins in nets.items() if any(instance == "PIN" and re.match(pattern, pin) for instance, pin in pins)]

    def driven_by(pattern):
        return [name for name, instance in driven.items() if re.match(pattern, instance)]

    def tile_pins(pattern):
        return [name for name, pins in nets.items()
                if any(masters.get(instance) == "topo_tile" and re.match(pattern, pin) for instance, pin in pins)]

    classes = {"clock tree": set(clocks)}
    classes["scan_en tree"] = tree(port_nets(r"scan_en$"))
    if level == "tile":
        classes["reset trees"] = tree(port_nets(r"(rst_n|ring_rst_n)$"))
        classes["object bus"] = tree(port_nets(r"(obj_|cfg_apply)"))
        classes["results"] = tree(driven_by(r"u_result\.")) | set(port_nets(r"res_"))
        classes["ring"] = tree(port_nets(r"ring_in_")) | tree(driven_by(r"u_ring_node\."))
    else:
        classes["reset trees"] = tree(port_nets(r"(rst_n|ring_rst_n)$") + driven_by(r"u_(main|ring)_reset\."))
        classes["object bus"] = tree(driven_by(r"u_broadcast\.")) | set(tile_pins(r"(obj_|cfg_apply)"))
        classes["results"] = tree(tile_pins(r"res_"))
        classes["ring"] = tree(tile_pins(r"ring_out_") + driven_by(r"u_ring_master\."))
    owner = {}
    for label, members in classes.items():
        for name in members:
            owner.setdefault(name, label)
    return owner


def coupling_by_class(spef_path, def_path, level):
    """Return {class: [nets, ground pF, coupling pF]} from the SPEF file and the level's DEF."""
    owner = net_classes(def_path, level)
    other = "data" if level == "tile" else "other logic"
    names = {}
    table = {}
    with open(spef_path) as file:
        section = None
        net = None
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "*NAME_MAP":
                section = "map"
                continue
            if section == "map" and words[0].startswith("*") and len(words) == 2 and words[0][1:].isdigit():
                names[words[0]] = words[1].replace("\\", "")
                continue
            if words[0] == "*D_NET":
                section = "net"
                net = names.get(words[1], words[1]).replace("\\", "")
                label = owner.get(net, other)
                entry = table.setdefault(label, [0, 0.0, 0.0])
                entry[0] += 1
                continue
            if words[0] in ("*CAP", "*RES", "*CONN", "*END"):
                section = words[0]
                continue
            if section == "*CAP":
                entry = table[owner.get(net, other)]
                if len(words) == 3:
                    entry[1] += float(words[2])
                elif len(words) == 4:
                    entry[2] += float(words[3])
    return table


def main():
    parser = argparse.ArgumentParser(description="Time a level on the crosstalk bound of sign-off's extraction")
    parser.add_argument("--name", required=True, help="tile, top or flat")
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True, help="sign-off's extraction of the level")
    parser.add_argument("--def", dest="def_path", help="final DEF, for the coupling by net class")
    parser.add_argument("--sdc", action="append", required=True, help="MODE=FILE")
    parser.add_argument("--macro-libs", nargs="*", default=[])
    parser.add_argument("--block-master", default="")
    parser.add_argument("--block-netlist", nargs="*", default=[])
    parser.add_argument("--block-spef", default="")
    parser.add_argument("--block-inputs", nargs="*", default=[])
    parser.add_argument("--nominal", nargs="*", default=[], help="MODE:CORNER timed on the nominal wires too")
    parser.add_argument("--early", type=float, default=0.0, help="coupling factor on early arrivals")
    parser.add_argument("--late", type=float, default=2.0, help="coupling factor on late arrivals")
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in the timer")
    parser.add_argument("--script", default="flow/common/crosstalk.tcl")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    arguments.sdc = dict(item.split("=", 1) for item in arguments.sdc)
    os.makedirs(arguments.out, exist_ok=True)
    report_path = os.path.join(arguments.out, "summary.rpt")
    if os.path.exists(report_path):
        os.remove(report_path)

    try:
        for path in [arguments.netlist, arguments.spef, arguments.script, *arguments.sdc.values(),
                     *arguments.block_netlist, *([arguments.block_spef] if arguments.block_spef else [])]:
            if not os.path.exists(path):
                raise RuntimeError(f"missing input {path}")
        sums = make_copies(arguments)

        # Time every mode and corner on the bound, then the nominal readings along the bound's worst paths
        modes = sorted(arguments.sdc)
        with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
            bound = {(mode, corner): pool.submit(session, arguments, mode, corner, "bound")
                     for mode in modes for corner in CORNERS}
            bound = {key: future.result() for key, future in bound.items()}
            nominal = {}
            for item in arguments.nominal:
                mode, corner = item.split(":")
                nominal[(mode, corner)] = pool.submit(session, arguments, mode, corner, "nominal",
                                                      bound[(mode, corner)] + ".points")
            nominal = {key: future.result() for key, future in nominal.items()}

        lines = [f"Crosstalk bound of {arguments.name}: coupling x{arguments.early:g} on early arrivals, "
                 f"x{arguments.late:g} on late ones, slacks in ps", ""]
        ground, coupling, entries = sums["level"]
        lines.append(f"coupling {coupling:.3f} pF of {ground + coupling:.3f} pF wire capacitance "
                     f"({coupling / (ground + coupling):.1%}), {entries} entries")
        if "block" in sums:
            ground, coupling, entries = sums["block"]
            lines.append(f"block coupling {coupling:.3f} pF of {ground + coupling:.3f} pF ({coupling / (ground + coupling):.1%})")
        lines += ["", f"{'reading':8} {'mode':6} {'corner':6} {'setup wns':>10} {'setup tns':>11} {'hold wns':>9} {'hold tns':>9}"]
        failures = []
        inputs_seen = {}
        for reading, bases in (("bound", bound), ("nominal", nominal)):
            for (mode, corner), base in sorted(bases.items()):
                (setup, setup_total, hold, hold_total), inputs = read_summary(base)
                lines.append(f"{reading:8} {mode:6} {corner:6} {setup:10.1f} {setup_total:11.1f} {hold:9.1f} {hold_total:9.1f}")
                if reading == "bound" and hold < 0:
                    failures.append(f"hold {hold:.1f} ps on the bound in {mode} at {corner}")
                if reading == "bound":
                    for port, slack in inputs.items():
                        inputs_seen.setdefault(port, []).append((mode, corner, slack))
        if arguments.block_inputs:
            lines += ["", f"{'block input':14} hold on the bound by mode and corner, ps"]
            for port in arguments.block_inputs:
                readings = inputs_seen.get(port, [])
                if len(readings) != len(bound):
                    failures.append(f"block input {port} missing from a report")
                cells = [f"{mode} {corner} {'none' if slack is None else f'{slack:.1f}'}" for mode, corner, slack in readings]
                lines.append(f"{port:14} " + ", ".join(cells))
                if all(slack is None for _, _, slack in readings):
                    failures.append(f"no hold path through block input {port} in any mode")

        # Slack changes along the worst paths of the bound, and the nets that moved most
        for (mode, corner), base in sorted(nominal.items()):
            rows, nets = net_changes(bound[(mode, corner)], base)
            lines += ["", f"Worst paths of the bound, {mode} at {corner}: slack nominal and bound, change of the launch "
                      "(clock and clock-to-output), data and capture"]
            for side in ("max", "min"):
                for key, slack, old_slack, launch, data, start, end in sorted(
                        (row for row in rows if row[0][0] == side), key=lambda row: row[1])[:5]:
                    capture = (slack - old_slack) + launch + data if side == "max" else -(slack - old_slack) + launch + data
                    lines.append(f"  {'setup' if side == 'max' else 'hold'} {old_slack:7.1f} -> {slack:7.1f}  launch {launch:+6.1f} "
                                 f"data {data:+6.1f} capture {capture:+6.1f}  {start} -> {end}")
            for side in ("max", "min"):
                moved = sorted(((change, count, net) for (net_side, net), (change, count) in nets.items() if net_side == side),
                               key=lambda item: -abs(item[0]))[:10]
                lines.append(f"  nets with the largest stage delay change on the {'setup' if side == 'max' else 'hold'} paths:")
                for change, count, net in moved:
                    lines.append(f"    {change:+6.1f} ps on {count} path{'s' if count > 1 else ''}  {net}")

        # Coupling by net class
        if arguments.def_path:
            table = coupling_by_class(arguments.spef, arguments.def_path, arguments.name)
            lines += ["", f"{'net class':14} {'nets':>7} {'wire pF':>9} {'coupling pF':>12} {'share':>6}"]
            for label, (count, ground, coupled) in sorted(table.items(), key=lambda item: -item[1][2]):
                total = ground + coupled
                lines.append(f"{label:14} {count:7d} {total:9.3f} {coupled:12.3f} {coupled / total if total else 0:6.1%}")

        lines += ["", "result: " + ("FAIL: " + "; ".join(failures) if failures else "PASS, hold at least 0 on the bound everywhere")]
    except (OSError, RuntimeError, ValueError) as error:
        print(f"crosstalk: FAIL: {error}", file=sys.stderr)
        return 1
    with open(report_path, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
