#!/usr/bin/env python3
"""Cell area of a level by flow stage, by the command that added the cells, and by cell function and size.

Reads the synthesized netlist and the DEF that each stage saves, with the kit's cell sizes from its LEFs.
Cells that a stage adds are told apart by their names: the repair, tree and hold commands name their cells
by a prefix of their own, and synthesis names its cells by number.
"""

import argparse
import collections
import re
import sys

from layout_files import Cells, Def, kit_lefs

FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_(?:L|R|SL)|TAPCELL\w*)\s+(\S+)\s*\(")

# Function of a cell from the front of its name, tried in order
FUNCTIONS = [
    ("scan flop", r"SDF"), ("flop", r"DFF"), ("clock gate", r"ICG"), ("latch", r"DHL|DLL"),
    ("XOR/XNOR", r"XOR|XNOR"), ("FA/HA/MAJ", r"FA|HA|MAJ"), ("AOI/OAI", r"AOI|OAI|A2O1A1|O2A1O1"), ("AO/OA", r"AO|OA"),
    ("NAND/NOR", r"NAND|NOR"), ("AND/OR", r"AND|OR"), ("INV", r"INV"), ("BUF", r"BUF"),
    ("delay", r"HB"), ("tap", r"TAPCELL"), ("tie", r"TIE"), ("decap", r"DECAP"), ("filler", r"FILLER"),
]
PHYSICAL = ("tap", "decap", "filler")


def function(master):
    base = FLAVOUR.sub("", master)
    for name, pattern in FUNCTIONS:
        if re.match(pattern, base):
            return name
    return "other"


def size(master):
    base = FLAVOUR.sub("", master)
    match = re.search(r"(x\d*p?\d+f?)$", base)
    return match.group(1) if match else "-"


def origin(name):
    """The command that made a cell, from its name."""
    leaf = name.split(".")[-1].split("/")[-1]
    if re.fullmatch(r"_\d+_", leaf) or "$" in name or "\\" in name or "." in name:
        return "synthesis"
    match = re.match(r"([A-Za-z]+(?:_leaf)?)", leaf)
    return match.group(1) if match else "other"


def read_netlist(path):
    cells = {}
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match:
                cells[match.group(2)] = match.group(1)
    return cells


def read_stage(path):
    layout = Def(path)
    return {name: item["master"] for name, item in layout.components.items()}, layout


def area_of(sizes, master):
    width, height = sizes.size[master]
    return width * height


def logic(sizes, cells):
    return {name: master for name, master in cells.items() if function(master) not in PHYSICAL}


def stage_table(sizes, stages, out):
    out.write("Stage        Logic cells  Logic um2  Taps um2  Added cells  Added um2  Removed  Resized um2\n")
    previous = None
    for label, cells in stages:
        logic_cells = logic(sizes, cells)
        total = sum(area_of(sizes, master) for master in logic_cells.values())
        taps = sum(area_of(sizes, master) for master in cells.values() if function(master) == "tap")
        if previous is None:
            out.write(f"{label:<12} {len(logic_cells):>11,} {total:>10.1f} {taps:>9.1f}\n")
        else:
            added = [name for name in logic_cells if name not in previous]
            removed = [name for name in previous if name not in logic_cells]
            resized = sum(area_of(sizes, logic_cells[name]) - area_of(sizes, previous[name])
                          for name in logic_cells if name in previous and logic_cells[name] != previous[name])
            added_area = sum(area_of(sizes, logic_cells[name]) for name in added)
            out.write(f"{label:<12} {len(logic_cells):>11,} {total:>10.1f} {taps:>9.1f} {len(added):>12,} "
                      f"{added_area:>10.1f} {len(removed):>8,} {resized:>12.1f}\n")
        previous = logic_cells


def added_by_origin(sizes, stages, out):
    out.write("\nCells added at each stage, by the command that named them\n")
    out.write("Stage        Origin            Cells   um2  Largest masters\n")
    previous = None
    for label, cells in stages:
        logic_cells = logic(sizes, cells)
        if previous is not None:
            groups = collections.defaultdict(list)
            for name in logic_cells:
                if name not in previous:
                    groups[origin(name)].append(logic_cells[name])
            for key in sorted(groups, key=lambda item: -len(groups[item])):
                masters = collections.Counter(FLAVOUR.sub("", master) for master in groups[key])
                common = ", ".join(f"{master} {count}" for master, count in masters.most_common(3))
                area = sum(area_of(sizes, master) for master in groups[key])
                out.write(f"{label:<12} {key:<16} {len(groups[key]):>6,} {area:>6.1f}  {common}\n")
        previous = logic_cells


def function_table(sizes, cells, label, out):
    out.write(f"\nCells of {label} by function and size\n")
    out.write("Function      Size     Cells      um2\n")
    groups = collections.defaultdict(lambda: [0, 0.0])
    for master in cells.values():
        key = (function(master), size(master))
        groups[key][0] += 1
        groups[key][1] += area_of(sizes, master)
    totals = collections.defaultdict(lambda: [0, 0.0])
    for (name, _), (count, area) in groups.items():
        totals[name][0] += count
        totals[name][1] += area
    for name in sorted(totals, key=lambda item: -totals[item][1]):
        out.write(f"{name:<13} {'all':<6} {totals[name][0]:>7,} {totals[name][1]:>8.1f}\n")
        for (key_name, key_size), (count, area) in sorted(groups.items(), key=lambda item: -item[1][1]):
            if key_name == name:
                out.write(f"{'':<13} {key_size:<6} {count:>7,} {area:>8.1f}\n")


def unit_table(path, out):
    """Registers, clock gates and other logic of each module, from synthesis's cell usage by module."""
    units = collections.defaultdict(lambda: collections.Counter())
    module = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("=== design hierarchy"):
                break
            header = re.match(r"^=== (\S+) ===", line)
            if header:
                module = re.sub(r"\$\d+$", "", header.group(1))
                continue
            words = line.split()
            if module and len(words) == 3 and FLAVOUR.search(words[2]):
                kind = function(words[2])
                kind = kind if kind in ("flop", "clock gate") else "logic"
                units[module][kind] += float(words[1])
                units[module]["cells"] += int(words[0])
    if not units:
        sys.exit(f"area_report: no modules in {path}")
    out.write("\nSynthesis by module (cells grouped into the modules of the source)\n")
    out.write("Module                        Cells  Registers um2  Clock gates um2  Logic um2  Total um2\n")
    totals = collections.Counter()
    for name in sorted(units, key=lambda item: -sum(units[item][key] for key in ("flop", "clock gate", "logic"))):
        unit = units[name]
        total = unit["flop"] + unit["clock gate"] + unit["logic"]
        totals.update(unit)
        out.write(f"{name:<28} {int(unit['cells']):>7,} {unit['flop']:>14.1f} {unit['clock gate']:>16.1f} "
                  f"{unit['logic']:>10.1f} {total:>10.1f}\n")
    out.write(f"{'all':<28} {int(totals['cells']):>7,} {totals['flop']:>14.1f} {totals['clock gate']:>16.1f} "
              f"{totals['logic']:>10.1f} {totals['flop'] + totals['clock gate'] + totals['logic']:>10.1f}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True, help="platform folder with the kit's LEFs")
    parser.add_argument("--netlist", help="synthesized netlist, the first stage")
    parser.add_argument("--stage", nargs=2, action="append", default=[], metavar=("LABEL", "DEF"),
                        help="a stage's label and DEF, in flow order")
    parser.add_argument("--functions", action="append", default=[], metavar="LABEL",
                        help="give the cells of this stage by function and size")
    parser.add_argument("--units", help="synthesis's cell usage by module, from a run that keeps the modules")
    args = parser.parse_args()
    sizes = Cells(kit_lefs(args.platform))
    stages = []
    if args.netlist:
        stages.append(("synthesis", read_netlist(args.netlist)))
    for label, path in args.stage:
        stages.append((label, read_stage(path)[0]))
    for _, cells in stages:
        unknown = sorted({master for master in cells.values() if master not in sizes.size})
        if unknown:
            sys.exit(f"area_report: no size for {', '.join(unknown[:5])}")
    out = sys.stdout
    if args.units:
        unit_table(args.units, out)
    if not stages:
        return 0
    stage_table(sizes, stages, out)
    added_by_origin(sizes, stages, out)
    for label in args.functions:
        found = [cells for name, cells in stages if name == label]
        if not found:
            sys.exit(f"area_report: no stage {label}")
        function_table(sizes, logic(sizes, found[0]), label, out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
