#!/usr/bin/env python3
"""Hold cells that a final layout no longer needs: for the endpoint of each cell's worst path, the slack over the
margin at FF and SS, on the nominal wires and on the crosstalk bound, counted in hold cells"""

import argparse
import collections
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import coupling_spef  # noqa: E402
import hold_cells  # noqa: E402

READINGS = (("FF", "nominal"), ("FF", "bound"), ("SS", "nominal"), ("SS", "bound"))


def session(arguments, corner, reading):
    """Time the worst hold path through every hold cell in one reading, or take an earlier report."""
    base = os.path.join(arguments.out, f"hold_{corner}_{reading}")
    if not arguments.reuse or not os.path.exists(base + ".txt"):
        early = late = arguments.spef
        if reading == "bound":
            early, late = os.path.join(arguments.out, "early.spef"), os.path.join(arguments.out, "late.spef")
        environment = dict(os.environ, CLOCK_CORNER=corner, CLOCK_PARTS="hold", CLOCK_OUT=base, CLOCK_NAME="clk",
                           CLOCK_HOLD_PREFIX=hold_cells.HOLD_PREFIX, CLOCK_DESIGN=arguments.design,
                           CLOCK_NETLISTS=arguments.netlist, CLOCK_MACRO_LIBS=" ".join(arguments.macro_libs),
                           CLOCK_SPEF_EARLY=early, CLOCK_SPEF_LATE=late, CLOCK_SDC=arguments.sdc,
                           CLOCK_BLOCK_MASTER=arguments.block_master, CLOCK_FOLLOW="", CLOCK_TOGGLE_RATE="0.1")
        environment.setdefault("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                            "platforms", "asap7"))
        with open(base + ".log", "w") as log:
            result = subprocess.run(["sta", "-no_splash", "-exit", "flow/common/clock_report.tcl"], env=environment,
                                    stdout=log, stderr=subprocess.STDOUT, timeout=3600)
        if result.returncode != 0:
            sys.exit(f"hold surplus: session {corner} {reading} ended with {result.returncode}, see {base}.log")
    with open(base + ".txt") as file:
        lines = file.read().split("\n")
    if "begin hold" not in lines or "end hold" not in lines:
        sys.exit(f"hold surplus: no hold section in {base}.txt")
    start = lines.index("begin hold")
    return {record["cell"]: record
            for record in hold_cells.read_hold_lines(lines[start + 1:lines.index("end hold")], base + ".txt")}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="topo_top")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True, help="sign-off's extraction of the level")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--macro-libs", nargs="*", default=[])
    parser.add_argument("--block-master", default="topo_tile")
    parser.add_argument("--margin", type=float, default=5.0, help="hold slack to keep, ps")
    parser.add_argument("--cell-ff", type=float, default=20.0, help="delay of a hold cell with its wire at FF, ps")
    parser.add_argument("--cell-ss", type=float, default=45.0, help="delay of a hold cell with its wire at SS, ps")
    parser.add_argument("--reuse", action="store_true", help="take the session reports already in --out")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    if not arguments.reuse or not os.path.exists(os.path.join(arguments.out, "late.spef")):
        coupling_spef.scale(arguments.spef, os.path.join(arguments.out, "early.spef"), 0.0)
        coupling_spef.scale(arguments.spef, os.path.join(arguments.out, "late.spef"), 2.0)
    readings = {reading: session(arguments, *reading) for reading in READINGS}
    cells = readings[("FF", "nominal")]
    for reading, records in readings.items():
        if set(records) != set(cells):
            sys.exit(f"hold surplus: the {reading[0]} {reading[1]} session found other hold cells")
    groups = collections.defaultdict(list)
    for name, record in cells.items():
        groups[(hold_cells.classify(record, arguments.block_master), record.get("end"))].append(name)
    table = collections.defaultdict(lambda: [0, 0])
    for (name, _), members in groups.items():
        spare = len(members)
        for (corner, reading), records in readings.items():
            slack = min(records[member]["slack"] if records[member]["slack"] is not None else 1e9
                        for member in members)
            step = arguments.cell_ff if corner == "FF" else arguments.cell_ss
            spare = min(spare, int(max(0.0, slack - arguments.margin) // step))
        table[name][0] += len(members)
        table[name][1] += spare
    print(f"hold cells not needed at a margin of {arguments.margin} ps, a cell taken as {arguments.cell_ff} ps at FF "
          f"and {arguments.cell_ss} ps at SS, by the endpoint of each cell's worst path at FF on the nominal wires")
    print(f"{'class':32s} {'cells':>6s} {'spare':>6s}")
    total = [0, 0]
    for name, (count, spare) in sorted(table.items(), key=lambda item: -item[1][0]):
        print(f"{name:32s} {count:6d} {spare:6d}")
        total[0] += count
        total[1] += spare
    print(f"{'total':32s} {total[0]:6d} {total[1]:6d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
