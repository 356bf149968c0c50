#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the layouts of its cells."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.tech, *args.lef, *args.gds]:
        if not os.path.exists(path):
            sys.exit(f"gds: {path} is missing")

    # Take the layer map from the technology, with the LEF paths given here, since the technology's own count from the DEF folder
    technology = db.Technology()
    technology.load(os.path.abspath(args.tech))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.paths_relative_to_cwd = True
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.macro_layout_files = [os.path.abspath(path) for path in args.gds]
    lefdef.macro_resolution_mode = 2
    lefdef.read_lef_with_def = False
    options.lefdef_config = lefdef

    # Read the DEF, the cells coming from their layouts
    print(f"gds: reading {args.def_file}", flush=True)
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: the DEF has no cell {args.top}")
    extra = [cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    if extra:
        sys.exit(f"gds: cells above or beside {args.top}: {', '.join(extra[:5])}")

    # Refuse cells that came in empty
    used = set()
    for instance in top.each_inst():
        used.add(instance.cell_index)
    empty = sorted(layout.cell(index).name for index in used if layout.cell(index).is_empty())
    if empty:
        sys.exit(f"gds: {len(empty)} cells have no layout, such as {', '.join(empty[:5])}")
    print(f"gds: {len(used)} cells, {top.child_instances()} instances in {args.top}", flush=True)

    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    layout.write(args.out)
    print(f"gds: wrote {args.out}")


if __name__ == "__main__":
    main()
