#!/usr/bin/env python3
"""Pin and outline comparison of two layouts."""

import argparse
import re
import sys

LINES = []


def say(line):
    print(line, flush=True)
    LINES.append(line)


class Unparsed(Exception):
    pass


# Pin orientations as the images of the unit vectors of x and y
TURNS = {"N": ((1, 0), (0, 1)), "S": ((-1, 0), (0, -1)), "W": ((0, 1), (-1, 0)), "E": ((0, -1), (1, 0)),
         "FN": ((-1, 0), (0, 1)), "FS": ((1, 0), (0, -1)), "FW": ((0, 1), (1, 0)), "FE": ((0, -1), (-1, 0))}


def turned(turn, left, bottom, right, top):
    (xx, xy), (yx, yy) = turn
    corners = [(xx * x + yx * y, xy * x + yy * y) for x in (left, right) for y in (bottom, top)]
    return (min(c[0] for c in corners), min(c[1] for c in corners),
            max(c[0] for c in corners), max(c[1] for c in corners))


def read_layout(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise Unparsed(f"no UNITS, DIEAREA or PINS section in {path}")

    pins = {}
    for record in re.split(r"\n\s*- ", "\n" + section.group(2))[1:]:
        fields = " ".join(record.split())
        name = fields.split()[0]
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", fields)
        places = re.findall(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", fields)
        if not shapes or len(places) != 1 or places[0][2] not in TURNS:
            raise Unparsed(f"pin {name} of {path} has no layer, or not one placement")
        x, y = int(places[0][0]), int(places[0][1])
        turn = TURNS[places[0][2]]
        shapes = [(layer, *turned(turn, int(left), int(bottom), int(right), int(top)))
                  for layer, left, bottom, right, top in shapes]
        if "+ SPECIAL" in fields:
            name = "special " + name
        pins[name] = tuple((layer, x + left, y + bottom, x + right, y + top)
                           for layer, left, bottom, right, top in shapes)
    if len(pins) != int(section.group(1)):
        raise Unparsed(f"{path} declares {section.group(1)} pins and lists {len(pins)}")
    return units.group(1), die.group(1).strip(), pins


def read_pin_file(path):
    pins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 6:
                raise Unparsed(f"line {number} of {path}: {line.strip()}")
            pins[fields[0]] = ((fields[1], *(int(value) for value in fields[2:])),)
    return pins


def side(shapes, die):
    corners = [int(value) for value in re.findall(r"-?\d+", die)]
    xs, ys = corners[0::2], corners[1::2]
    x, y = (shapes[0][1] + shapes[0][3]) / 2, (shapes[0][2] + shapes[0][4]) / 2
    sides = {"west": x - min(xs), "east": max(xs) - x, "south": y - min(ys), "north": max(ys) - y}
    return min(sides, key=sides.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF of the release that sets the pins and outline")
    parser.add_argument("--layout", required=True, help="DEF to compare")
    parser.add_argument("--signal-pins", action="store_true",
                        help="the base is a pin placement file of signal pins, without the outline")
    parser.add_argument("--report", help="file to write the result lines to")
    args = parser.parse_args()
    status = compare(args)
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(LINES) + "\n")
    return status


def compare(args):
    try:
        units, die, pins = read_layout(args.layout)
        if args.signal_pins:
            base_pins = read_pin_file(args.base)
            base_units, base_die = units, die
            pins = {name: shapes for name, shapes in pins.items() if not name.startswith("special ")}
        else:
            base_units, base_die, base_pins = read_layout(args.base)
    except (OSError, Unparsed) as error:
        say(f"same pins: FAIL, could not run: {type(error).__name__}: {error}")
        return 1

    # Compare the outline
    failures = 0
    say(f"same pins: base {args.base}, layout {args.layout}")
    if args.signal_pins:
        say("same pins: the outline is not in a pin placement file, and the floorplan check holds it")
    elif (units, die) != (base_units, base_die):
        say(f"same pins: FAIL, die area ( {die} ) at {units} per um, base ( {base_die} ) at {base_units} per um")
        failures += 1
    else:
        say(f"same pins: pass, die area ( {die} ) at {units} per um")

    # Compare every pin's shapes, placement and side
    missing = sorted(set(base_pins) - set(pins))
    added = sorted(set(pins) - set(base_pins))
    moved = sorted(name for name in set(pins) & set(base_pins) if pins[name] != base_pins[name])
    for label, names in (("missing", missing), ("added", added), ("changed", moved)):
        if names:
            failures += 1
            say(f"same pins: FAIL, {len(names)} pins {label}, such as {', '.join(names[:5])}")
    sides = {}
    for name, shapes in pins.items():
        sides[side(shapes, die)] = sides.get(side(shapes, die), 0) + 1
    layers = sorted({shape[0] for shapes in pins.values() for shape in shapes})
    say(f"same pins: {len(pins)} pins on {' '.join(layers)}, by side "
        + ", ".join(f"{name} {count}" for name, count in sorted(sides.items())))
    if not (missing or added or moved):
        say(f"same pins: pass, {len(pins)} of {len(base_pins)} pins with the same layer, shapes, position and side")

    say(f"same pins: {'PASS' if failures == 0 else 'FAIL'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
