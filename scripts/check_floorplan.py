#!/usr/bin/env python3
"""Floorplan and scan check."""

import argparse
import fnmatch
import json
import os
import sys
import tomllib

from layout_files import Cells, Def, kit_lefs, read_settings

LEVELS = {"topo_tile": "tile", "topo_top": "top"}


class Report:
    def __init__(self):
        self.failures = []

    def check(self, passed, text):
        print(f"check: {'pass' if passed else 'FAIL'}, {text}")
        if not passed:
            self.failures.append(text)


def layer_number(name):
    return int(name.lstrip("M")) if name and name.startswith("M") else 0


def connections(layout):
    pins_of = {}
    for net, ends in layout.nets.items():
        for inst, pin in ends:
            if inst != "PIN":
                pins_of.setdefault(inst, {})[pin] = net
    return pins_of


def driver(layout, cells, net):
    for inst, pin in layout.nets.get(net, []):
        if inst == "PIN":
            if layout.pins.get(pin, {}).get("direction") == "INPUT":
                return ("PIN", pin)
            continue
        master = layout.components[inst]["master"]
        if cells.directions.get(master, {}).get(pin) == "OUTPUT":
            return (inst, pin)
    return None


def clock_domain(layout, cells, pins_of, inst):
    net = pins_of.get(inst, {}).get("CLK")
    for _ in range(64):
        if net is None:
            return None
        source = driver(layout, cells, net)
        if source is None:
            return None
        cell, pin = source
        if cell == "PIN":
            return pin
        upstream = pins_of.get(cell, {})
        net = upstream.get("CLK", upstream.get("A"))
    return None


def next_in_chain(layout, pins_of, net, macros=()):
    """Follow a net through buffers to the scan inputs and scan outputs it reaches."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in layout.nets.get(current, []):
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                continue
            master = layout.components[inst]["master"]
            if pin.startswith("scan_in[") and master in macros:
                found.append((inst, pin))
            elif pin == "SI" and master.startswith("SDFH"):
                found.append((inst, pin))
            elif pin == "A" and master.startswith(("BUF", "HB", "INV", "CKINV")):
                output = pins_of.get(inst, {}).get("Y")
                if output:
                    pending.append(output)
    return found


def trace_chains(layout, pins_of, macros=()):
    """Follow each chain from its scan input, through flops and the same chain of each macro, to its end."""
    chains = {}
    for name in sorted(layout.pins):
        if not name.startswith("scan_in"):
            continue
        flops = []
        blocks = []
        ends = next_in_chain(layout, pins_of, layout.pins[name]["net"], macros)
        while len(ends) == 1 and ends[0][0] != "PIN":
            inst, pin = ends[0]
            if inst in flops or inst in blocks:
                break
            if pin == "SI":
                flops.append(inst)
                output = pins_of.get(inst, {}).get("QN")
            else:
                blocks.append(inst)
                output = pins_of.get(inst, {}).get(pin.replace("scan_in", "scan_out"))
            ends = next_in_chain(layout, pins_of, output, macros) if output else []
        chains[name] = (flops, ends, blocks)
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--settings", help="flow settings, flow/LEVEL/config.mk by default")
    parser.add_argument("--floorplan", help="sizing report, build/NAME/reports/floorplan.json by default")
    parser.add_argument("--limits", help="locked limits, signoff/LEVEL.limits.toml by default")
    args = parser.parse_args()

    settings = read_settings(args.settings or f"flow/{args.level}/config.mk")
    sizing_path = args.floorplan or f"build/{LEVELS[args.level]}/reports/floorplan.json"
    limits_path = args.limits or f"signoff/{args.level}.limits.toml"
    platform_dir = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    report = Report()

    print(f"check: reading {args.layout}")
    layout = Def(args.layout)
    lefs = kit_lefs(platform_dir) + settings.get("MACRO_LEFS", "").split()
    cells = Cells(lefs)
    with open(sizing_path) as handle:
        sizing = json.load(handle)
    with open(limits_path, "rb") as handle:
        limits = tomllib.load(handle)

    # Outline
    die_x0, die_y0, die_x1, die_y1 = layout.die
    width = layout.um(die_x1 - die_x0)
    height = layout.um(die_y1 - die_y0)
    if "DIE_ASPECT_RATIO" in settings:
        aspect = width / height
        target = float(settings["DIE_ASPECT_RATIO"])
        tolerance = float(settings.get("ASPECT_TOLERANCE", "0.02"))
        report.check(abs(aspect - target) <= tolerance,
                     f"die {width:.2f} x {height:.2f} um, aspect {aspect:.3f} against {target:g} +- {tolerance:g}")

    # Utilization of the core, from the synthesized cells and as placed
    rows = layout.rows
    core_x0 = min(row[0] for row in rows)
    core_y0 = min(row[1] for row in rows)
    site_width = 54
    core_x1 = max(row[0] + row[3] * site_width for row in rows)
    core_y1 = max(row[1] for row in rows) + 270
    macros = [name for name, item in layout.components.items()
              if cells.classes.get(item["master"], "").startswith("BLOCK")]
    macro_area = sum(cells.size[layout.components[name]["master"]][0] * cells.size[layout.components[name]["master"]][1]
                     for name in macros)
    core_area = layout.um(core_x1 - core_x0) * layout.um(core_y1 - core_y0)
    if "CORE_UTILIZATION" in settings:
        sized = 100.0 * sizing["cell_area_um2"] / core_area
        target = float(settings["CORE_UTILIZATION"])
        report.check(abs(sized - target) <= 1.0,
                     f"core sized for {sized:.1f}% utilization from the synthesized area, target {target:g}%")
    placed_area = 0.0
    outside = []
    unplaced = []
    for name, item in layout.components.items():
        if name in macros:
            continue
        size = cells.size.get(item["master"])
        if size is None:
            continue
        placed_area += size[0] * size[1]
        if item["place"] is None:
            unplaced.append(name)
            continue
        x, y, _ = item["place"]
        right = x + round(size[0] * layout.units)
        top = y + round(size[1] * layout.units)
        if x < core_x0 or y < core_y0 or right > core_x1 or top > core_y1:
            outside.append(name)
    print(f"check: placed utilization {100.0 * (placed_area + macro_area) / core_area:.1f}% "
          f"({placed_area:.0f} um2 of cells, {macro_area:.0f} um2 of macros, core {core_area:.0f} um2)")
    report.check(not unplaced, f"{len(unplaced)} cells unplaced" + (f", such as {unplaced[0]}" if unplaced else ""))
    report.check(not outside, f"{len(outside)} cells outside the core" + (f", such as {outside[0]}" if outside else ""))

    # Macros: orientation and keep-out halo
    halo = float(settings.get("MACRO_HALO", "0"))
    if macros:
        turned = [name for name in macros if layout.components[name]["place"][2] != "N"]
        report.check(not turned, f"{len(macros)} macros, {len(turned)} not in R0")
        boxes = []
        for name in macros:
            x, y, _ = layout.components[name]["place"]
            size = cells.size[layout.components[name]["master"]]
            boxes.append((x - halo * layout.units, y - halo * layout.units,
                           x + (size[0] + halo) * layout.units, y + (size[1] + halo) * layout.units))
        intruders = 0
        for name, item in layout.components.items():
            if name in macros or item["place"] is None or item["master"] not in cells.size:
                continue
            x, y, _ = item["place"]
            if any(box[0] < x < box[2] and box[1] < y < box[3] for box in boxes):
                intruders += 1
        report.check(intruders == 0, f"{intruders} cells inside the {halo:g} um keep-out around the macros")

    # Pins: edges and layers
    edges = {"WEST_PINS": "west", "EAST_PINS": "east", "NORTH_PINS": "north", "SOUTH_PINS": "south"}
    pin_layers = settings.get("PIN_LAYERS", "").split()
    wrong_edge = []
    wrong_layer = []
    signal_pins = [name for name, pin in layout.pins.items() if pin["use"] not in ("POWER", "GROUND")]
    for name in signal_pins:
        pin = layout.pins[name]
        wanted = [edge for key, edge in edges.items()
                  if any(fnmatch.fnmatchcase(name, pattern) for pattern in settings.get(key, "").split())]
        if pin["place"] is None:
            wrong_edge.append(name)
            continue
        x, y = pin["place"]
        side = {x - die_x0: "west", die_x1 - x: "east", y - die_y0: "south", die_y1 - y: "north"}
        actual = side[min(side)]
        if wanted and actual not in wanted:
            wrong_edge.append(name)
        if pin_layers and pin["layer"] not in pin_layers:
            wrong_layer.append(name)
    report.check(not wrong_edge, f"{len(signal_pins)} signal pins, {len(wrong_edge)} off their edge"
                 + (f", such as {wrong_edge[0]}" if wrong_edge else ""))
    report.check(not wrong_layer, f"{len(wrong_layer)} signal pins off the layers {' '.join(pin_layers)}"
                 + (f", such as {wrong_layer[0]}" if wrong_layer else ""))

    # Routing layers against the locked limits
    top_layer = limits.get("routing", {}).get("top_layer")
    supply_layer = limits.get("routing", {}).get("top_supply_layer")
    report.check(settings.get("MAX_ROUTING_LAYER") == top_layer,
                 f"signal routing up to {settings.get('MAX_ROUTING_LAYER')}, limit {top_layer}")
    too_high = [name for name in signal_pins if layer_number(layout.pins[name]["layer"]) > layer_number(top_layer)]
    report.check(not too_high, f"{len(too_high)} signal pins above {top_layer}")
    supply_pins = [name for name, pin in layout.pins.items() if pin["use"] in ("POWER", "GROUND")]
    supply_layers = sorted({layout.pins[name]["layer"] for name in supply_pins})
    report.check(bool(supply_pins) and supply_layers == [settings.get("SUPPLY_PIN_LAYER", supply_layer)],
                 f"supply pins on {' '.join(supply_layers) or 'no layer'}, wanted {settings.get('SUPPLY_PIN_LAYER', supply_layer)}")

    # Scan chains: count, one clock domain each, balance and ends
    if "SCAN_CHAINS" in settings:
        pins_of = connections(layout)
        macro_masters = {layout.components[name]["master"] for name in macros}
        chains = trace_chains(layout, pins_of, macro_masters)
        wanted = int(settings["SCAN_CHAINS"])
        lengths = []
        problems = []
        expected = []
        words = settings.get("SCAN_SHARES", "").split()
        for domain, count in zip(words[::2], words[1::2]):
            expected += [domain] * int(count)
        for name, (flops, ends, blocks) in chains.items():
            index = int(name[name.index("[") + 1:-1])
            if len(ends) != 1 or ends[0][0] != "PIN":
                problems.append(f"{name} does not end on a single scan output")
            domains = {clock_domain(layout, cells, pins_of, flop) for flop in flops}
            if len(domains) != 1 or None in domains:
                problems.append(f"{name} runs through the clock domains {sorted(map(str, domains))}")
            elif expected and index < len(expected) and domains != {expected[index]}:
                problems.append(f"{name} runs on {domains.pop()}, where the constraints expect {expected[index]}")
            if flops and fnmatch.fnmatchcase(flops[-1].replace("\\", ""), settings.get("SCAN_AVOID_LAST", "*first_stage*")):
                problems.append(f"{name} ends on the synchronizer stage {flops[-1]}")
            if len(blocks) != len(macros):
                problems.append(f"{name} passes {len(blocks)} of {len(macros)} macros")
            lengths.append(len(flops))
        scan_flops = sum(1 for item in layout.components.values() if item["master"].startswith("SDFH"))
        stitched = sum(lengths)
        report.check(len(chains) == wanted and min(lengths, default=0) > 0,
                     f"{len(chains)} scan chains with flops, {wanted} wanted")
        report.check(stitched == scan_flops, f"{stitched} of {scan_flops} scan flops on a chain")
        if lengths:
            spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
            limit = float(settings.get("SCAN_BALANCE_PCT", "10"))
            report.check(spread <= limit, f"chain lengths {min(lengths)} to {max(lengths)}, spread {spread:.1f}% against {limit:g}%")
        report.check(not problems, "chains end on scan outputs, each in one clock domain" + (f"; {problems[0]}" if problems else ""))

    if report.failures:
        print(f"check: {len(report.failures)} failed")
        return 1
    print("check: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
