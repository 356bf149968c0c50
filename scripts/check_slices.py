#!/usr/bin/env python3
"""Slice placement check."""

import argparse
import collections
import csv
import math
import sys

from layout_files import Def


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF")
    parser.add_argument("--sites", required=True, help="sites written by the slice placement")
    parser.add_argument("--radius", type=float, default=2.0, help="um around each site")
    parser.add_argument("--share", type=float, default=95.0, help="least share within the radius, percent")
    args = parser.parse_args()

    print(f"slices: reading {args.layout}")
    layout = Def(args.layout)
    with open(args.sites) as handle:
        sites = list(csv.DictReader(handle))
    if not sites:
        print("slices: FAIL, the site file lists no registers")
        return 1

    within = 0
    missing = []
    words = collections.defaultdict(list)
    bands = collections.defaultdict(list)
    for site in sites:
        component = layout.components.get(site["instance"])
        if component is None or component["place"] is None:
            missing.append(site["instance"])
            continue
        x = layout.um(component["place"][0])
        y = layout.um(component["place"][1])
        if math.hypot(x - float(site["x_um"]), y - float(site["y_um"])) <= args.radius:
            within += 1
        bit = int(site["bit"])
        words[(site["unit"], site["word"])].append((bit, y))
        bands[bit].append(y)

    share = 100.0 * within / len(sites)
    print(f"slices: {within} of {len(sites)} registers within {args.radius:g} um of their sites ({share:.1f}%)")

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
    print(f"slices: {len(words)} words, {len(disordered)} out of bit order, {len(overlaps)} overlapping bands")

    failures = []
    if missing:
        failures.append(f"{len(missing)} registers not placed in the layout, such as {missing[0]}")
    if share < args.share:
        failures.append(f"only {share:.1f}% within {args.radius:g} um, {args.share:g}% needed")
    if disordered:
        failures.append(f"bit order broken in {len(disordered)} words, such as {disordered[0]}")
    if overlaps:
        failures.append(f"row bands overlap for {len(overlaps)} bit pairs, such as {overlaps[0]}")
    for failure in failures:
        print(f"slices: FAIL, {failure}")
    if not failures:
        print("slices: pass")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
