#!/usr/bin/env python3
"""Hold cells of a final layout by the class of their worst path and by the stage that added them"""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import hold_cells  # noqa: E402

CELL = re.compile(r"^\s*- (" + hold_cells.HOLD_PREFIX + r"\d+) ")


def session_records(path):
    """Return the hold records of a clock report session, failing on a missing file or section."""
    if not os.path.exists(path):
        sys.exit(f"hold history: missing session report {path}")
    with open(path) as file:
        lines = file.read().split("\n")
    if "begin hold" not in lines or "end hold" not in lines:
        sys.exit(f"hold history: no hold section in {path}")
    start = lines.index("begin hold")
    return hold_cells.read_hold_lines(lines[start + 1:lines.index("end hold")], path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--session", required=True, help="FF session report of the clock report (top_ff.txt)")
    parser.add_argument("--stages", nargs="+", required=True, help="stage DEFs in the order the flow wrote them")
    parser.add_argument("--block-master", default="topo_tile")
    arguments = parser.parse_args()

    first = {}
    names = []
    for path in arguments.stages:
        if not os.path.exists(path):
            sys.exit(f"hold history: missing layout {path}")
        name = os.path.basename(path).rsplit(".", 1)[0]
        names.append(name)
        with open(path) as file:
            for line in file:
                match = CELL.match(line)
                if match:
                    first.setdefault(match.group(1), name)
    table = collections.defaultdict(collections.Counter)
    for record in session_records(arguments.session):
        if record["cell"] not in first:
            sys.exit(f"hold history: {record['cell']} is in no stage given")
        table[hold_cells.classify(record, arguments.block_master)][first[record["cell"]]] += 1
    print(f"{'class':32s}" + "".join(f"{name:>10s}" for name in names) + f"{'total':>8s}")
    totals = collections.Counter()
    for name, counts in sorted(table.items(), key=lambda item: -sum(item[1].values())):
        totals.update(counts)
        print(f"{name:32s}" + "".join(f"{counts[stage]:10d}" for stage in names) + f"{sum(counts.values()):8d}")
    print(f"{'total':32s}" + "".join(f"{totals[stage]:10d}" for stage in names) + f"{sum(totals.values()):8d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
