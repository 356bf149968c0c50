#!/usr/bin/env python3
"""Vt share of a netlist."""

import argparse
import collections
import re
import sys

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--max", type=float, required=True, help="largest SLVT share in percent")
    args = parser.parse_args()

    counts = collections.Counter()
    cell = re.compile(r"^\s*\w+_ASAP7_75t_(L|R|SL)\s")
    with open(args.netlist) as handle:
        for line in handle:
            match = cell.match(line)
            if match:
                counts[FLAVOURS[match.group(1)]] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"vt share: no kit cells found in {args.netlist}")
        return 1
    for flavour in ("LVT", "RVT", "SLVT"):
        print(f"vt share: {flavour} {counts[flavour]} cells, {100.0 * counts[flavour] / total:.1f}%")
    share = 100.0 * counts["SLVT"] / total
    if share > args.max:
        print(f"vt share: FAIL, SLVT {share:.1f}% is over {args.max:g}%")
        return 1
    print(f"vt share: pass, SLVT {share:.1f}% of {total} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
