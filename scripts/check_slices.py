#!/usr/bin/env python3
"""Slice placement check."""

import argparse
import collections
import csv
import math
import os
import sys

from check_report import Report, run
from layout_files import Def

REGISTER_MASTERS = ("SDF", "DFF", "ASYNC_DFF")


def plain(name):
    """Drop DEF escapes and use one hierarchy divider, for names that a later stage writes differently."""
    return name.replace("\\", "").replace("/", ".")


def is_register(master):
    return master.startswith(REGISTER_MASTERS)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF")
    parser.add_argument("--sites", required=True, help="sites written by the slice placement")
    parser.add_argument("--radius", type=float, default=2.0, help="um around each site")
    parser.add_argument("--share", type=float, default=95.0, help="least share within the radius, percent")
    parser.add_argument("--report", help="file for the report")
    args = parser.parse_args()
    return run(lambda report: check(args, report), Report("slices", args.report))


def check(args, report):
    report.source(args.sites)
    with open(args.sites) as handle:
        sites = list(csv.DictReader(handle))
    report.source(args.layout)
    if os.path.getmtime(args.sites) > os.path.getmtime(args.layout):
        report.say("note: the site file was written after the layout, by a later run of the slice placement")
    layout = Def(args.layout)
    if not sites:
        report.fail("the site file lists no registers")
        return

    # Find each sited register, by its name or by the same name written plainly
    by_plain = {}
    for name in layout.components:
        by_plain.setdefault(plain(name), []).append(name)
    exact = 0
    relaxed = 0
    found = {}
    missing = []
    for site in sites:
        name = site["instance"]
        if name in layout.components:
            exact += 1
            found[name] = name
        elif len(by_plain.get(plain(name), [])) == 1:
            relaxed += 1
            found[name] = by_plain[plain(name)][0]
        else:
            missing.append(name)
    report.say(f"{len(sites)} sites, {exact} registers found by name, {relaxed} by the name without escapes, "
               f"{len(missing)} not found")

    # Registers of the sliced units that hold no site are named, since a renamed register shows up here
    units = sorted({site["unit"] for site in sites})
    matched = set(found.values())
    unsited = [name for name, item in layout.components.items()
               if is_register(item["master"]) and plain(name).split(".")[0] in units and name not in matched]
    report.say(f"{len(unsited)} registers of {', '.join(units)} in the layout without a site"
               + (f", such as {unsited[0]}" if unsited else ""))

    within = 0
    unplaced = []
    not_registers = []
    resized = collections.Counter()
    words = collections.defaultdict(list)
    bands = collections.defaultdict(list)
    for site in sites:
        name = found.get(site["instance"])
        if name is None:
            continue
        component = layout.components[name]
        if not is_register(component["master"]):
            not_registers.append(f"{name} ({component['master']})")
        resized[component["master"]] += 1
        if component["place"] is None:
            unplaced.append(name)
            continue
        x = layout.um(component["place"][0])
        y = layout.um(component["place"][1])
        if math.hypot(x - float(site["x_um"]), y - float(site["y_um"])) <= args.radius:
            within += 1
        bit = int(site["bit"])
        words[(site["unit"], site["word"])].append((bit, y))
        bands[bit].append(y)
    report.say("masters: " + ", ".join(f"{count} {master}" for master, count in resized.most_common()))

    share = 100.0 * within / len(sites)
    report.say(f"{within} of {len(sites)} registers within {args.radius:g} um of their sites ({share:.1f}%)")

    # Bits of a word must climb with their index
    disordered = []
    for key, bits in words.items():
        heights = [y for _, y in sorted(bits)]
        if any(upper < lower for lower, upper in zip(heights, heights[1:])):
            disordered.append(f"{key[0]}.{key[1]}")
    # Row bands must not overlap between neighbouring bits
    overlaps = []
    ordered = sorted(bands)
    for lower, upper in zip(ordered, ordered[1:]):
        if max(bands[lower]) >= min(bands[upper]):
            overlaps.append(f"bits {lower} and {upper}")
    report.say(f"{len(words)} words, {len(disordered)} out of bit order, {len(overlaps)} overlapping bands")

    report.check(not missing, f"{len(missing)} sited registers missing from the layout"
                 + (f", such as {missing[0]}" if missing else ""))
    report.check(not unplaced, f"{len(unplaced)} sited registers not placed" + (f", such as {unplaced[0]}" if unplaced else ""))
    report.check(not not_registers, f"{len(not_registers)} sited names on cells that are not registers"
                 + (f", such as {not_registers[0]}" if not_registers else ""))
    report.check(share >= args.share,
                 (f"{share:.1f}% within" if share >= args.share else f"only {share:.1f}% within")
                 + f" {args.radius:g} um, {args.share:g}% needed")
    report.check(not disordered, f"bit order broken in {len(disordered)} words, such as {disordered[0]}" if disordered
                 else f"bit order intact in {len(words)} words")
    report.check(not overlaps, f"row bands overlap for {len(overlaps)} bit pairs, such as {overlaps[0]}" if overlaps
                 else f"row bands of {len(ordered)} bits kept apart")


if __name__ == "__main__":
    sys.exit(main())
