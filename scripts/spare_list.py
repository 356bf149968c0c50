#!/usr/bin/env python3
"""Spare cell list"""

import argparse
import collections
import csv
import os
import sys

from check_spares import FLOP, GATE, SPARE, Layout


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="layout", required=True, help="final layout")
    parser.add_argument("--out", required=True, help="CSV file to write")
    args = parser.parse_args()
    try:
        rows = spare_rows(args.layout)
    except (OSError, ValueError) as error:
        print(f"spare list: FAIL, {error}", file=sys.stderr)
        return 1
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out + ".new", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "cell", "island", "x_um", "y_um", "orientation", "clock"])
        writer.writerows(rows)
    os.replace(args.out + ".new", args.out)
    kinds = collections.Counter(kind_of(row[0]) for row in rows)
    clocks = collections.Counter(row[6] for row in rows if row[6])
    print(f"spare list: {len(rows)} spares in {len({row[2] for row in rows})} islands ({kinds['gate']} gates, "
          f"{kinds['tie']} tie cells, {kinds['flop']} flops: "
          + ", ".join(f"{count} on {clock}" for clock, count in sorted(clocks.items()))
          + f"), written to {args.out}")
    return 0


def kind_of(name):
    kind = SPARE.match(name).group(2)
    return "gate" if GATE.match(kind) else "flop" if FLOP.match(kind) else "tie"


def spare_rows(path):
    layout = Layout(path, nets=False)
    rows = []
    for name, item in layout.components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        kind = match.group(2) if match else ""
        if not (GATE.match(kind) or FLOP.match(kind) or kind in ("tie_lo", "tie_hi")):
            raise ValueError(f"{path}: spare {name} has a name outside spare_iNN_gKK, _tie_lo, _tie_hi and _ff_CLOCK_K")
        if item["place"] is None:
            raise ValueError(f"{path}: spare {name} is not placed")
        x, y, orientation = item["place"]
        clock = FLOP.match(kind).group(1) if FLOP.match(kind) else ""
        rows.append([name, item["master"], int(match.group(1)), f"{layout.um(x):.3f}", f"{layout.um(y):.3f}",
                     orientation, clock])
    if not rows:
        raise ValueError(f"{path}: no spare instances (spare_*)")
    rows.sort(key=lambda row: (row[2], row[0]))
    return rows


if __name__ == "__main__":
    sys.exit(main())
