#!/usr/bin/env python3
"""Clock net routing rule check"""

import argparse
import re
import sys


def lef_spacings(path):
    """Return the least spacing of each routing layer of a technology LEF, in microns."""
    spacings = {}
    layer = None
    with open(path) as file:
        for line in file:
            words = line.split("#")[0].split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif words[:1] == ["END"] and len(words) >= 2 and words[1] == layer:
                layer = None
            elif layer and len(words) >= 2 and words[0] == "SPACING" and layer not in spacings:
                spacings[layer] = float(words[1])
    return spacings


def read_layout(path):
    """Return the DEF's unit, its non-default rules by layer and the rule of each clock net."""
    with open(path) as file:
        text = file.read()
    unit = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    if not unit:
        raise ValueError(f"{path}: no distance unit")
    rules = {}
    block = re.search(r"^NONDEFAULTRULES\s+\d+\s*;(.*?)^END NONDEFAULTRULES", text, re.S | re.M)
    if block:
        for statement in block.group(1).split(";"):
            words = statement.split()
            if len(words) >= 2 and words[0] == "-":
                rules[words[1]] = {
                    layer: (int(width), int(spacing))
                    for layer, width, spacing in re.findall(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)\s+SPACING\s+(\d+)", statement)
                }
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if not nets:
        raise ValueError(f"{path}: no NETS section")
    clocks = {}
    for statement in nets.group(1).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        if re.search(r"\+\s*USE\s+CLOCK\b", statement):
            rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", statement)
            clocks[words[1]] = rule.group(1) if rule else None
    return int(unit.group(1)), rules, clocks


def main():
    parser = argparse.ArgumentParser(description="Check that every clock net of a layout carries the clock rule")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", required=True, help="technology LEF, for each layer's least spacing")
    parser.add_argument("--rule", nargs="+", required=True, help="names of the clock rules, each of which must double spacing")
    parser.add_argument("--layers", nargs="+", required=True, help="routing layers that the rule must double")
    parser.add_argument("--report", help="file for the report")
    args = parser.parse_args()

    lines = []
    failed = False
    try:
        spacings = lef_spacings(args.lef)
        unit, rules, clocks = read_layout(args.layout)
        print(f"clock rule: {len(clocks)} clock nets read from {args.layout}", flush=True)
        for rule in args.rule:
            if rule not in rules:
                failed = True
                lines.append(f"FAIL, rule {rule} not defined in the layout")
                continue
            for layer in args.layers:
                if layer not in spacings or layer not in rules[rule]:
                    failed = True
                    lines.append(f"FAIL, layer {layer} missing from the technology or the rule {rule}")
                    continue
                spacing = rules[rule][layer][1] / unit
                verdict = "pass" if spacing >= 2 * spacings[layer] - 1e-9 else "FAIL"
                failed |= verdict == "FAIL"
                lines.append(f"{verdict}, {layer} spacing {spacing:.3f} um under the rule {rule}, {spacings[layer]:.3f} um least")
        if not clocks:
            failed = True
            lines.append("FAIL, no clock net in the layout")
        missing = sorted(name for name, rule in clocks.items() if rule not in args.rule)
        verdict = "FAIL" if missing else "pass"
        failed |= bool(missing)
        carried = ", ".join(f"{rule} {sum(1 for value in clocks.values() if value == rule)}" for rule in args.rule)
        lines.append(f"{verdict}, {len(clocks) - len(missing)} of {len(clocks)} clock nets carry {' or '.join(args.rule)} ({carried})"
                     + (f", such as {missing[0]} with {clocks[missing[0]] or 'no rule'}" if missing else ""))
    except (OSError, ValueError) as error:
        failed = True
        lines.append(f"FAIL, could not run: {error}")
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as file:
            file.write(text + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
