#!/usr/bin/env python3
"""Nets whose wires a reroute changed although their pins, cells and places stayed, between two routed stages"""

import argparse
import hashlib
import re
import sys


def read_stage(path):
    """Return {instance: (master, x, y, orient)} and {net: (pins, route digest)} of a DEF."""
    components, nets = {}, {}
    section = None
    statement = []
    try:
        file = open(path)
    except OSError as error:
        sys.exit(f"route changes: {error}")
    with file:
        for line in file:
            text = line.strip()
            if section is None:
                if re.match(r"COMPONENTS \d+", text):
                    section = "components"
                elif re.match(r"NETS \d+", text):
                    section = "nets"
                continue
            if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            words = " ".join(statement)
            statement = []
            if section == "components":
                match = re.match(r"- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \) (\S+)", words)
                if match:
                    components[match.group(1)] = match.groups()[1:]
                elif not re.match(r"- \S+ \S+ ;", words):
                    sys.exit(f"route changes: unparsed component in {path}: {words[:80]}")
            else:
                match = re.match(r"- (\S+)", words)
                if not match:
                    sys.exit(f"route changes: unparsed net in {path}: {words[:80]}")
                cut = min((words.find(key) for key in ("+ ROUTED", "+ FIXED") if key in words), default=-1)
                head = words if cut < 0 else words[:cut]
                route = "" if cut < 0 else words[cut:]
                pins = tuple(sorted(re.findall(r"\( (\S+) (\S+) \)", head)))
                nets[match.group(1)] = (pins, hashlib.md5(route.encode()).hexdigest())
    if not components or not nets:
        sys.exit(f"route changes: no components or nets in {path}")
    return components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--list", type=int, default=0, help="name this many of the changed untouched nets")
    arguments = parser.parse_args()
    components_before, nets_before = read_stage(arguments.before)
    components_after, nets_after = read_stage(arguments.after)
    changed_cells = {name for name in set(components_before) | set(components_after)
                     if components_before.get(name) != components_after.get(name)}
    touched = kept = moved = 0
    names = []
    for name, (pins, route) in nets_after.items():
        if name not in nets_before:
            touched += 1
            continue
        pins_before, route_before = nets_before[name]
        if pins_before != pins or any(instance in changed_cells for instance, _ in pins):
            touched += 1
        elif route_before == route:
            kept += 1
        else:
            moved += 1
            names.append(name)
    print(f"route changes: {arguments.before} to {arguments.after}: {len(changed_cells)} cells added, removed or "
          f"moved (fillers too), {touched} nets touched, {kept} untouched nets kept, {moved} untouched nets rerouted")
    for name in names[:arguments.list]:
        print(f"  {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
