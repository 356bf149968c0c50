#!/usr/bin/env python3
"""Bump feed points of the top's grid."""

import argparse
import re
import sys
import tomllib


def straps(def_path, layer):
    """Return {net: [(x, width, y_low, y_high)]} of the vertical stripes on a layer, in um."""
    found = {}
    net = None
    scale = 1000.0
    in_special = False
    stripe = re.compile(rf"{layer}\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                name = re.match(r"\s*-\s+(\S+)", line)
                if name:
                    net = name.group(1)
                match = stripe.search(line)
                if match and net:
                    width, x1, y1, x2, y2 = match.groups()
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    if x1 == x2:
                        low, high = sorted((int(y1), int(y2)))
                        found.setdefault(net, []).append((int(x1) / scale, int(width) / scale, low / scale, high / scale))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of one rail, um")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad width, um")
    parser.add_argument("--points", type=int, default=3, help="feed points along each strap under a pad")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--check", help="sign-off configuration whose power.sources must match these points")
    args = parser.parse_args()

    found = straps(args.def_file, args.layer)
    lines = ["[power]"]
    wanted = {}
    half = args.pad / 2
    for order, net in enumerate(args.nets):
        stripes = sorted(set(found.get(net, [])))
        if len(stripes) < 2:
            sys.exit(f"bumps: fewer than two {args.layer} stripes of {net} in {args.def_file}")
        strap_pitch = stripes[1][0] - stripes[0][0]

        # Centre the first pad between two straps where both fit under it, and stagger the rails by half a pitch both ways
        first = stripes[0][0] + (strap_pitch / 2 if strap_pitch + stripes[0][1] <= args.pad else 0)
        first += order * args.pitch / 2
        left = min(stripe[0] for stripe in stripes) - stripes[0][1] / 2
        right = max(stripe[0] for stripe in stripes) + stripes[0][1] / 2
        bottom = max(stripe[2] for stripe in stripes) + half
        top = min(stripe[3] for stripe in stripes) - half
        columns = []
        x = first
        while x + half <= right + strap_pitch / 2:
            covered = [stripe for stripe in stripes if abs(stripe[0] - x) + stripe[1] / 2 <= half]
            if covered and x - half >= left - strap_pitch / 2:
                columns.append((x, covered))
            x += args.pitch
        rows = []
        y = bottom + order * args.pitch / 2
        while y <= top:
            rows.append(y)
            y += args.pitch

        # Spread the points along every strap under each pad
        spacing = args.pad * 0.75 / max(1, args.points - 1)
        offsets = [(index - (args.points - 1) / 2) * spacing for index in range(args.points)]
        groups = []
        for _, covered in columns:
            for row in rows:
                for stripe in covered:
                    groups.append([(stripe[0], row + offset) for offset in offsets])
        count = sum(len(group) for group in groups)
        print(f"bumps: {net} has {len(columns)} x {len(rows)} pads over {args.layer} straps {strap_pitch:g} um apart, "
              f"{count} feed points", file=sys.stderr)
        lines.append(f"sources.{net} = [")
        for group in groups:
            lines.append("  " + ", ".join(f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in group) + ",")
            wanted.setdefault(net, []).extend([args.layer, round(x, 3), round(y, 3)] for x, y in group)
        lines.append("]")
    print("\n".join(lines))

    # Hold the sign-off configuration to the floorplan
    if args.check:
        with open(args.check, "rb") as handle:
            given = tomllib.load(handle).get("power", {}).get("sources", {})
        for net, points in wanted.items():
            listed = [[layer, round(x, 3), round(y, 3)] for layer, x, y in given.get(net, [])]
            if sorted(listed) != sorted(points):
                sys.exit(f"bumps: power.sources.{net} in {args.check} differs from the floorplan "
                         f"({len(listed)} points listed, {len(points)} wanted)")
            print(f"bumps: power.sources.{net} in {args.check} matches the floorplan", file=sys.stderr)


if __name__ == "__main__":
    main()
