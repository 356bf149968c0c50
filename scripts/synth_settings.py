#!/usr/bin/env python3
"""Synthesize the tile once for each setting that changes one thing from the flow's, and give area and slack.

Each run goes through make's synth-variant target into build/synth_variants/NAME. The slack columns are
synthesis's own: its estimate of the layout (wires, clock tree and port buffers), and the worst slack by ideal
clocks with wires by fan-out alone, before any repair, at SS.
"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

STOCK = "*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL*"
SMALL_FREE = "DFFHQx4* DFFLQ* DHL* DLL*"
XP_FREE = "*x1p*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL*"
THREE_VT = "LVT RVT SLVT"

# name, what changes, don't-use list, flavours, effort, goal
VARIANTS = [
    ("release-1.0", "none: the settings of release 1.0", STOCK, THREE_VT, "medium", "balanced"),
    ("small-sizes", "don't-use: every xp and x1p size free", SMALL_FREE, THREE_VT, "medium", "balanced"),
    ("xp-sizes", "don't-use: xp sizes free, x1p barred", XP_FREE, THREE_VT, "medium", "balanced"),
    ("lvt", "one Vt: LVT (the RTL's RVT clock gates stay)", STOCK + " *_ASAP7_75t_R", "LVT RVT", "medium", "balanced"),
    ("rvt", "one Vt: RVT", STOCK, "RVT", "medium", "balanced"),
    ("effort-low", "effort low", STOCK, THREE_VT, "low", "balanced"),
    ("effort-high", "effort high", STOCK, THREE_VT, "high", "balanced"),
    ("effort-max", "effort max", STOCK, THREE_VT, "max", "balanced"),
    ("goal-area", "mapping goal area", STOCK, THREE_VT, "medium", "area"),
    ("goal-speed", "mapping goal speed", STOCK, THREE_VT, "medium", "speed"),
    ("small-high", "small sizes free and effort high", SMALL_FREE, THREE_VT, "high", "balanced"),
    ("small-area", "small sizes free and goal area", SMALL_FREE, THREE_VT, "medium", "area"),
]


def run(variant, threads):
    name, _, dont_use, flavours, effort, goal = variant
    command = ["make", "--no-print-directory", "-f", "flow/level.mk", "LEVEL=topo_tile", "synth-variant",
               f"VARIANT={name}", f"DONT_USE_CELLS={dont_use}", f"SYNTH_VT={flavours}", f"SYNTH_EFFORT={effort}",
               f"SYNTH_GOAL={goal}", f"FLOW_THREADS={threads}", f"RTL_FILES={os.environ['RTL_FILES']}"]
    result = subprocess.run(command, capture_output=True, text=True)
    return name, result.returncode, result.stderr[-400:]


def figures(name):
    folder = os.path.join("build", "synth_variants", name)
    with open(os.path.join(folder, "results.txt")) as handle:
        text = handle.read()
    cells = int(re.search(r"^cells (\d+)", text, re.M).group(1))
    area = float(re.search(r"^area ([\d.]+)", text, re.M).group(1))
    worst = float(re.search(r"^worst slack (-?[\d.]+)", text, re.M).group(1))
    with open(os.path.join(folder, "log.txt")) as handle:
        log = handle.read()
    match = re.search(r"is (met with|missed by) (\d+) ps", log)
    period = re.search(r"the period comes to (\d+) ps under a clock of (\d+) ps", log)
    if match:
        estimate = int(match.group(2)) * (1 if match.group(1) == "met with" else -1)
    elif period:
        # Under the goal speed the estimate gives the period reached instead of the slack
        estimate = int(period.group(2)) - int(period.group(1))
    else:
        raise ValueError(f"{name}: no estimate of the layout in the log")
    return cells, area, estimate, worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    if "RTL_FILES" not in os.environ:
        sys.exit("synth_settings: set RTL_FILES to the tile's sources")
    failed = []
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for name, code, said in pool.map(lambda variant: run(variant, args.threads), VARIANTS):
            if code:
                failed.append(f"{name}: exit {code}: {said}")
    if failed:
        sys.exit("synth_settings: " + "\n".join(failed))
    base_area = figures(VARIANTS[0][0])[1]
    print(f"{'Run':<13} {'Change from release 1.0':<46} {'Cells':>7} {'Area um2':>9} {'vs 1.0':>7} "
          f"{'Estimate ps':>11} {'Worst ps':>9}")
    for variant in VARIANTS:
        cells, area, estimate, worst = figures(variant[0])
        print(f"{variant[0]:<13} {variant[1]:<46} {cells:>7,} {area:>9.1f} {100 * (area / base_area - 1):>+6.1f}% "
              f"{estimate:>+11d} {worst:>+9.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
