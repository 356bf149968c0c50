#!/usr/bin/env python3
"""Clock insertion of a level stage by stage: the slowest and a typical sink of each group, their buffers, sizes,
places and the routed wire of each net by layer"""

import argparse
import os
import re
import statistics
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import clock_report  # noqa: E402

ROW = re.compile(r"^\s*(?:(\d+)\s+)?(?:(-?\d+\.\d+)\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+\^\s+(\S+)\s+\((\S+)\)")


def group_of(pin):
    if re.match(r"g_tile\[\d+\]\.u_tile/", pin):
        return "tile clock pins"
    name = re.split(r"[./]", pin, maxsplit=1)[0]
    return "spares" if name.startswith("spare_") else name


def sinks_of(session):
    """Return {group: [(arrival, pin)]} from the tree section of a clock report session."""
    if not os.path.exists(session):
        sys.exit(f"clock trace: missing session report {session}")
    groups = {}
    with open(session) as file:
        for line in file:
            words = line.split()
            if words and words[0] == "sink":
                groups.setdefault(group_of(words[1]), []).append((float(words[3]), words[1]))
    if not groups:
        sys.exit(f"clock trace: no sinks in {session}")
    return groups


def places(path):
    """Return {instance: (x, y)} in um from a DEF's components."""
    found = {}
    unit = None
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                unit = int(match.group(1))
            match = re.match(r"\s*- (\S+) \S+ .*PLACED \( (-?\d+) (-?\d+) \)", line)
            if match and unit:
                found[match.group(1).replace("\\", "")] = (int(match.group(2)) / unit, int(match.group(3)) / unit)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--design", default="topo_top")
    parser.add_argument("--macro-libs", nargs="*", default=[])
    parser.add_argument("--session", required=True, help="SS session report of the clock report, for the sinks")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    groups = sinks_of(arguments.session)
    chosen = []
    for name in sorted(groups):
        if name == "spares":
            continue
        values = sorted(groups[name])
        mean = statistics.mean(value for value, _ in values)
        typical = min(values, key=lambda item: abs(item[0] - mean))
        for label, (value, pin) in (("slowest", values[-1]), ("typical", typical)):
            if (label, pin) not in [(item[1], item[2]) for item in chosen if item[2] == pin]:
                chosen.append((name, label, pin, value))
    trace_sinks = []
    for _, _, pin, _ in chosen:
        instance = pin.rsplit("/", 1)[0]
        data = f"{instance}/D" if not pin.endswith("/clk") else f"{instance}/obj_data[0]"
        trace_sinks += [pin, data]
    os.makedirs(arguments.out, exist_ok=True)
    raw = os.path.join(arguments.out, f"trace_{arguments.corner}.txt")
    environment = dict(os.environ, TRACE_CORNER=arguments.corner, TRACE_MACRO_LIBS=" ".join(arguments.macro_libs),
                       TRACE_NETLIST=arguments.netlist, TRACE_DESIGN=arguments.design, TRACE_SPEF=arguments.spef,
                       TRACE_SDC=arguments.sdc, TRACE_SINKS=" ".join(trace_sinks), TRACE_OUT=raw)
    environment.setdefault("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    with open(raw + ".log", "w") as log:
        result = subprocess.run(["sta", "-no_splash", "-exit", "flow/common/clock_trace.tcl"], env=environment,
                                stdout=log, stderr=subprocess.STDOUT, timeout=3600)
    if result.returncode != 0:
        sys.exit(f"clock trace: the timer ended with {result.returncode}, see {raw}.log")
    _, _, clock_wires = clock_report.read_layout(arguments.def_path)
    where = places(arguments.def_path)
    with open(raw) as file:
        text = file.read()
    blocks = re.findall(r"begin trace (\S+)\n(.*?)\nend trace", text, re.S)
    if len(blocks) != len(chosen):
        sys.exit(f"clock trace: {len(blocks)} traces for {len(chosen)} sinks in {raw}")
    report = open(os.path.join(arguments.out, f"clock_trace_{arguments.corner}.rpt"), "w")
    report.write(f"Clock paths at {arguments.corner}, late arrival without the derates, ps; places in um; wire of each "
                 "net by layer in um\n")
    for (group, label, pin, value), (sink, body) in zip(chosen, blocks):
        if sink != pin:
            sys.exit(f"clock trace: trace of {sink} where {pin} was asked")
        capture = body.split("data arrival time", 1)[-1]
        rows = []
        previous = None
        for line in capture.split("\n"):
            match = ROW.match(line)
            if not match:
                continue
            fanout, cap, slew, delay, time, name, master = match.groups()
            instance = name.rsplit("/", 1)[0] if "/" in name else name
            rows.append((fanout, cap, slew, float(delay), float(time), name, master, instance))
        if not rows:
            sys.exit(f"clock trace: no clock rows for {pin}")
        period = rows[0][4] - rows[0][3]
        report.write(f"\n{group}, {label}: {pin}, {value:.1f} ps in the clock report\n")
        report.write(f"{'pin':52s} {'cell':22s} {'fo':>3s} {'cap':>6s} {'slew':>6s} {'delay':>6s} {'at':>7s} "
                     f"{'x':>7s} {'y':>7s}  wire of the net driven\n")
        for fanout, cap, slew, delay, time, name, master, instance in rows:
            x, y = where.get(instance, (float('nan'), float('nan')))
            net_wire = ""
            if fanout is not None:
                driven = [net for net in clock_wires if net.endswith(instance.replace("clkbuf_", "clknet_", 1))]
                if driven:
                    wires = clock_wires[driven[0]]
                    net_wire = " ".join(f"{layer} {length:.0f}" for layer, length in sorted(wires.items()) if length)
            report.write(f"{name:52s} {master:22s} {fanout or '':>3s} {cap or '':>6s} {slew:>6s} {delay:6.1f} "
                         f"{time - period:7.1f} {x:7.1f} {y:7.1f}  {net_wire}\n")
    report.close()
    print(f"clock trace: {len(chosen)} sinks written to {report.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
