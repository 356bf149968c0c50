#!/usr/bin/env python3
"""Vt share of a netlist."""

import argparse
import collections
import re
import sys

from check_report import Report, run
from layout_files import read_settings

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}

# Taps, fillers and decaps carry no logic and are placed only where the logic left room
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--max", type=float, help="largest SLVT share in percent")
    parser.add_argument("--settings", help="flow settings that give the largest share as SLVT_MAX_SHARE")
    parser.add_argument("--report", help="file for the report")
    args = parser.parse_args()
    if args.max is None:
        if not args.settings:
            parser.error("give --max or --settings")
        share = read_settings(args.settings).get("SLVT_MAX_SHARE")
        if share is None:
            parser.error(f"{args.settings} gives no SLVT_MAX_SHARE")
        args.max = float(share)
    return run(lambda report: check(args, report), Report("vt share", args.report))


def check(args, report):
    report.source(args.netlist)
    counts = collections.Counter()
    physical = collections.Counter()
    blocks = collections.Counter()
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    kit_cell = re.compile(r"_ASAP7_75t_(L|R|SL)$")
    with open(args.netlist) as handle:
        for line in handle:
            match = instance.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            master = match.group(1)
            flavour = kit_cell.search(master)
            if flavour is None:
                blocks[master] += 1
            elif master.startswith(PHYSICAL):
                physical[FLAVOURS[flavour.group(1)]] += 1
            else:
                counts[FLAVOURS[flavour.group(1)]] += 1

    # Only the level's own logic cells count: hardened blocks are judged in their own netlists
    left_out = [f"{count} {master} blocks" for master, count in sorted(blocks.items())]
    left_out.append(f"{sum(physical.values())} taps, fillers and decaps"
                    + (" (" + ", ".join(f"{physical[flavour]} {flavour}" for flavour in ("LVT", "RVT", "SLVT")) + ")"
                       if physical else ""))
    report.say("left out: " + ", ".join(left_out))
    total = sum(counts.values())
    if total == 0:
        report.fail(f"no kit cells found in {args.netlist}")
        return
    for flavour in ("LVT", "RVT", "SLVT"):
        report.say(f"{flavour} {counts[flavour]} cells, {100.0 * counts[flavour] / total:.1f}%")
    share = 100.0 * counts["SLVT"] / total
    report.check(share <= args.max, f"SLVT {share:.1f}% of {total} cells, limit {args.max:g}%")


if __name__ == "__main__":
    sys.exit(main())
