#!/usr/bin/env python3
"""Spare-cell islands"""

import argparse
import sys


def read_boxes(path):
    boxes = {"row": [], "blocked": []}
    registers = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            if words[0] in boxes and len(words) == 5:
                boxes[words[0]].append(tuple(int(word) for word in words[1:]))
            elif words[0] == "register" and len(words) == 5:
                registers.append((words[1], words[2], int(words[3]), int(words[4])))
            else:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
    return boxes["row"], boxes["blocked"], registers


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def candidates(rows, blocked, pitch):
    """Grid points on a row and in no blocked box, west to east, south to north."""
    if not rows:
        return []
    x0 = min(box[0] for box in rows)
    y0 = min(box[1] for box in rows)
    x1 = max(box[2] for box in rows)
    y1 = max(box[3] for box in rows)
    points = []
    y = y0 + pitch // 2
    while y <= y1:
        x = x0 + pitch // 2
        while x <= x1:
            if any(inside(box, x, y) for box in rows) and not any(inside(box, x, y) for box in blocked):
                points.append((x, y))
            x += pitch
        y += pitch
    return points


def grid(rows, columns, lines):
    """Centres of a regular grid of cells over the rows' bounding box, west to east, south to north."""
    x0 = min(box[0] for box in rows)
    y0 = min(box[1] for box in rows)
    x1 = max(box[2] for box in rows)
    y1 = max(box[3] for box in rows)
    return [(x0 + (2 * column + 1) * (x1 - x0) // (2 * columns), y0 + (2 * line + 1) * (y1 - y0) // (2 * lines))
            for line in range(lines) for column in range(columns)]


def cover(points, registers, reach):
    """Greedy set cover of the registers by sites within the reach."""
    buckets = {}
    for index, (_, _, x, y) in enumerate(registers):
        buckets.setdefault((x // reach, y // reach), []).append(index)
    masks = []
    for x, y in points:
        mask = 0
        for bx in range(x // reach - 1, x // reach + 2):
            for by in range(y // reach - 1, y // reach + 2):
                for index in buckets.get((bx, by), []):
                    _, _, rx, ry = registers[index]
                    if abs(rx - x) + abs(ry - y) <= reach:
                        mask |= 1 << index
        masks.append(mask)
    uncovered = (1 << len(registers)) - 1
    chosen = []
    while uncovered:
        best, gain = None, 0
        for index, mask in enumerate(masks):
            count = (mask & uncovered).bit_count()
            if count > gain:
                best, gain = index, count
        if best is None:
            left = [registers[index][0] for index in range(len(registers)) if uncovered >> index & 1]
            raise ValueError(f"{len(left)} registers lie out of reach of every site, such as {left[0]}")
        chosen.append(points[best])
        uncovered &= ~masks[best]
    return chosen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="row, blocked and register lines")
    parser.add_argument("--reach", type=int, help="reach in database units, for the greedy cover")
    parser.add_argument("--pitch", type=int, help="candidate grid pitch in database units, for the greedy cover")
    parser.add_argument("--grid", type=int, nargs=2, metavar=("COLUMNS", "ROWS"), help="a regular grid of islands")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        rows, blocked, registers = read_boxes(args.table)
        if not registers:
            raise ValueError("no registers")
        if not rows:
            raise ValueError("no rows")
        if args.grid:
            islands = grid(rows, *args.grid)
        elif args.reach and args.pitch:
            islands = cover(candidates(rows, blocked, args.pitch), registers, args.reach)
        else:
            raise ValueError("give --grid, or --reach and --pitch")
    except ValueError as error:
        sys.exit(f"spare islands: {error}")
    clocks = [dict() for _ in islands]
    for _, clock, x, y in registers:
        nearest = min(range(len(islands)), key=lambda index: (abs(islands[index][0] - x) + abs(islands[index][1] - y), index))
        clocks[nearest][clock] = clocks[nearest].get(clock, 0) + 1
    with open(args.out, "w") as file:
        for index, ((x, y), counts) in enumerate(zip(islands, clocks)):
            pairs = " ".join(f"{clock}={count}" for clock, count in sorted(counts.items()))
            file.write(f"{index} {x} {y} {pairs}\n")
    reach = max(min(abs(x - rx) + abs(y - ry) for x, y in islands) for _, _, rx, ry in registers)
    print(f"spare islands: {len(islands)} islands, every one of {len(registers)} registers within {reach} units of one")


if __name__ == "__main__":
    main()
