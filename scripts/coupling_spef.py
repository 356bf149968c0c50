#!/usr/bin/env python3
"""Coupling scaling of a SPEF file"""

import argparse
import gzip
import sys


def open_text(path, mode):
    if path.endswith(".gz"):
        return gzip.open(path, mode + "t")
    return open(path, mode)


def number(text):
    value = float(text)
    return f"{value:.6g}"


def scale(source, target, factor):
    """Copy source to target with every coupling capacitance times factor, and each net's total to match.

    Returns the sums of ground and coupling capacitance of the source, in its own unit."""
    with open_text(source, "r") as file:
        lines = file.read().split("\n")
    output = []
    ground = coupling = 0.0
    entries = 0
    section = None
    net_line = None
    net_coupling = 0.0
    for line in lines:
        words = line.split()
        if words and words[0] == "*D_NET":
            if len(words) != 3:
                raise ValueError(f"{source}: unreadable net line: {line}")
            net_line = len(output)
            net_coupling = 0.0
            section = None
            output.append(line)
            continue
        if words and words[0] in ("*CONN", "*CAP", "*RES", "*INDUC"):
            section = words[0]
            output.append(line)
            continue
        if words and words[0] == "*END":
            if net_line is None:
                raise ValueError(f"{source}: *END outside a net")
            head = output[net_line].split()
            total = float(head[2]) + (factor - 1.0) * net_coupling
            output[net_line] = f"{head[0]} {head[1]} {number(max(total, 0.0))}"
            net_line = None
            section = None
            output.append(line)
            continue
        if section == "*CAP" and words:
            if len(words) == 3:
                ground += float(words[2])
            elif len(words) == 4:
                value = float(words[3])
                coupling += value
                net_coupling += value
                entries += 1
                line = f"{words[0]} {words[1]} {words[2]} {number(value * factor)}"
            else:
                raise ValueError(f"{source}: unreadable capacitance line: {line}")
        output.append(line)
    if net_line is not None:
        raise ValueError(f"{source}: last net has no *END")
    if entries == 0:
        raise ValueError(f"{source}: no coupling capacitance in the file")
    with open_text(target, "w") as file:
        file.write("\n".join(output))
    return ground, coupling, entries


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a SPEF file with its coupling scaled")
    parser.add_argument("source")
    parser.add_argument("--factor", type=float, action="append", required=True, help="coupling factor, repeatable")
    parser.add_argument("--out", action="append", required=True, help="file for each factor, in the same order")
    arguments = parser.parse_args()
    if len(arguments.factor) != len(arguments.out):
        parser.error("give one --out for each --factor")
    for factor, target in zip(arguments.factor, arguments.out):
        try:
            ground, coupling, entries = scale(arguments.source, target, factor)
        except (OSError, ValueError) as error:
            print(f"coupling: {error}", file=sys.stderr)
            return 1
        share = coupling / (ground + coupling)
        print(f"coupling: {arguments.source}: {entries} coupling entries, coupling {share:.1%} of wire capacitance; "
              f"{target} written with coupling x{factor:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
