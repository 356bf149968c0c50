#!/usr/bin/env python3
"""Floorplan and scan check."""

import argparse
import fnmatch
import json
import os
import sys
import tomllib

from check_report import Report, run
from layout_files import Cells, Def, Technology, kit_lefs, read_settings, tech_lef

LEVELS = {"topo_tile": "tile", "topo_top": "top"}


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


def cell_kind(cells, master):
    """Sort a master into macro, tap, filler, decap or cell for the utilization."""
    kind = cells.classes.get(master, "")
    if kind.startswith("BLOCK"):
        return "macro"
    if kind == "CORE WELLTAP" or master.startswith("TAPCELL"):
        return "tap"
    if master.startswith("DECAP"):
        return "decap"
    if kind == "CORE SPACER" or master.startswith("FILLER"):
        return "filler"
    return "cell"


def macro_box(layout, cells, name):
    x, y, orientation = layout.components[name]["place"]
    width, height = cells.size[layout.components[name]["master"]]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * layout.units), y + round(height * layout.units))


def channels(layout, cells, macros):
    """Gap from each macro to its nearest neighbour east and north that faces it."""
    boxes = {name: macro_box(layout, cells, name) for name in macros}
    found = []
    for name, box in boxes.items():
        for axis in (0, 1):
            other = 1 - axis
            nearest = None
            for neighbour, facing in boxes.items():
                if neighbour == name or facing[axis] <= box[axis]:
                    continue
                if min(box[other + 2], facing[other + 2]) - max(box[other], facing[other]) <= 0:
                    continue
                gap = facing[axis] - box[axis + 2]
                if nearest is None or gap < nearest[0]:
                    nearest = (gap, neighbour)
            if nearest:
                found.append((layout.um(nearest[0]), name, nearest[1], "east" if axis == 0 else "north"))
    return found


def wiring_layers(wires, vias, via_layers, unknown):
    layers = set(wires)
    for via in vias:
        if via in via_layers:
            layers.update(via_layers[via])
        else:
            unknown.add(via)
    return layers


def segment_layers(segments, via_layers, unknown):
    return wiring_layers({segment["layer"] for segment in segments},
                         {via for segment in segments for via in segment["vias"]}, via_layers, unknown)


def check_wiring(report, layout, technology, lowest, top_layer, supply_layer, strap_layers):
    """Hold the routed signal wires and vias, and the supply wiring, to their layers."""
    via_layers = {name: [layer for layer in layers if layer in technology.layers]
                  for name, layers in list(technology.vias.items()) + list(layout.vias.items())}
    unknown = set()
    low = technology.rank(lowest)
    high = technology.rank(top_layer)
    used = set()
    outside = []
    supply_names = {pin["net"] for pin in layout.pins.values() if pin["use"] in ("POWER", "GROUND")}
    supply_names.update(name for name, net in layout.special_nets.items() if net["use"] in ("POWER", "GROUND"))
    signal_nets = [(name, wiring_layers(wires, vias, via_layers, unknown))
                   for name, (wires, vias) in layout.net_wiring.items()
                   if name not in supply_names and layout.net_use.get(name) not in ("POWER", "GROUND")]
    signal_nets += [(name, segment_layers(net["segments"], via_layers, unknown))
                    for name, net in layout.special_nets.items() if name not in supply_names]
    bare = [name for name in layout.nets if name not in layout.net_wiring and name not in supply_names
            and layout.net_use.get(name) not in ("POWER", "GROUND")]
    joined = [name for name in bare if len(layout.nets[name]) > 1]
    report.say(f"{len(bare)} signal nets without wiring, {len(joined)} of them with more than one pin"
               + (f", such as {joined[0]}" if joined else ""))
    for name, layers in signal_nets:
        used.update(layers)
        wrong = sorted(layer for layer in layers
                       if technology.rank(layer) is None or not low <= technology.rank(layer) <= high)
        if wrong:
            outside.append((name, wrong))
    ordered = sorted(used, key=lambda layer: (technology.rank(layer) is None, technology.rank(layer) or 0, layer))
    report.check(bool(signal_nets), f"{len(signal_nets)} routed signal nets, on {' '.join(ordered) or 'no layer'}")
    report.check(not outside, f"{len(outside)} routed signal nets with wires or vias outside {lowest} to {top_layer}"
                 + (f", such as {outside[0][0]} on {' '.join(outside[0][1])}" if outside else ""))

    supplies = {name: net for name, net in layout.special_nets.items() if name in supply_names}
    report.check(bool(supplies), f"{len(supplies)} supply nets with special wiring")
    supply_limit = technology.rank(supply_layer)
    for name, net in sorted(supplies.items()):
        layers = segment_layers(net["segments"], via_layers, unknown)
        above = sorted(layer for layer in layers
                       if technology.rank(layer) is None or technology.rank(layer) > supply_limit)
        straps = {layer: sum(1 for segment in net["segments"]
                             if segment["layer"] == layer and segment["shape"] == "STRIPE" and segment["points"] >= 2)
                  for layer in strap_layers}
        report.check(not above, f"{name} wired on {' '.join(sorted(layers, key=lambda layer: technology.rank(layer) or 0))}"
                     f", limit {supply_layer}" + (f", above it on {' '.join(above)}" if above else ""))
        if strap_layers:
            report.check(all(straps.values()), f"{name} straps "
                         + ", ".join(f"{count} on {layer}" for layer, count in straps.items()))
    report.check(not unknown, f"{len(unknown)} vias without a definition in the DEF or the technology LEF"
                 + (f", such as {sorted(unknown)[0]}" if unknown else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--settings", help="flow settings, flow/LEVEL/config.mk by default")
    parser.add_argument("--floorplan", help="sizing report, build/NAME/reports/floorplan.json by default")
    parser.add_argument("--limits", help="locked limits, signoff/LEVEL.limits.toml by default")
    parser.add_argument("--final", action="store_true",
                        help="routed layout: judge its utilization against the target and its routed wiring")
    parser.add_argument("--utilization-tolerance", type=float, default=1.0, help="points around the target")
    parser.add_argument("--die-area-min", type=float, help="least die area in um2")
    parser.add_argument("--die-area-max", type=float, help="largest die area in um2")
    parser.add_argument("--max-channel", type=float, help="widest channel between macros in um")
    parser.add_argument("--lowest-layer", default="M1", help="lowest signal routing layer")
    parser.add_argument("--supply-straps", nargs="*", default=[], help="layers that must carry straps of every supply net")
    parser.add_argument("--report", help="file for the report")
    args = parser.parse_args()
    return run(lambda report: check(args, report), Report("check", args.report))


def check(args, report):
    settings = read_settings(args.settings or f"flow/{args.level}/config.mk")
    sizing_path = args.floorplan or f"build/{LEVELS[args.level]}/reports/floorplan.json"
    limits_path = args.limits or f"signoff/{args.level}.limits.toml"
    platform_dir = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))

    report.source(args.layout)
    layout = Def(args.layout, wiring=args.final)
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

    # Die area against the given bounds; sign-off judges the die area goals of the limits itself
    bounds = []
    if args.die_area_min is not None or args.die_area_max is not None:
        bounds.append(("specification", args.die_area_min, args.die_area_max))
    area = width * height
    for source, least, most in bounds:
        passed = (least is None or area >= least) and (most is None or area <= most)
        span = " to ".join(f"{bound:,.0f}" for bound in (least, most) if bound is not None)
        word = "within" if least is not None and most is not None else ("at most" if least is None else "at least")
        report.check(passed, f"die area {area:,.1f} um2, {word} {span} um2 ({source})")
    if not bounds:
        report.say(f"die area {area:,.1f} um2, no bound given")

    # Utilization of the core, from the synthesized cells and as placed
    rows = layout.rows
    core_x0 = min(row[0] for row in rows)
    core_y0 = min(row[1] for row in rows)
    site_width = 54
    core_x1 = max(row[0] + row[3] * site_width for row in rows)
    core_y1 = max(row[1] for row in rows) + 270
    macros = [name for name, item in layout.components.items() if cell_kind(cells, item["master"]) == "macro"
              and item["master"] in cells.size]
    core_area = layout.um(core_x1 - core_x0) * layout.um(core_y1 - core_y0)
    if "DIE_WIDTH" in settings:
        # A frozen outline: the die must be the one given, whatever the synthesized area
        frozen = (float(settings["DIE_WIDTH"]), float(settings["DIE_HEIGHT"]))
        report.check(abs(width - frozen[0]) < 0.0005 and abs(height - frozen[1]) < 0.0005,
                     f"die {width:.3f} x {height:.3f} um, frozen outline {frozen[0]:.3f} x {frozen[1]:.3f} um")
        if "CORE_UTILIZATION" in settings:
            report.say(f"synthesized and scan cells {100.0 * sizing['cell_area_um2'] / core_area:.1f}% of the core")
    elif "CORE_UTILIZATION" in settings:
        sized = 100.0 * sizing["cell_area_um2"] / core_area
        target = float(settings["CORE_UTILIZATION"])
        report.check(abs(sized - target) <= 1.0,
                     f"core sized for {sized:.1f}% utilization from the synthesized area, target {target:g}%")
    areas = dict.fromkeys(("cell", "tap", "macro", "filler", "decap"), 0.0)
    counts = dict.fromkeys(areas, 0)
    outside = []
    unplaced = []
    unknown = []
    for name, item in layout.components.items():
        size = cells.size.get(item["master"])
        if size is None:
            unknown.append(item["master"])
            continue
        kind = cell_kind(cells, item["master"])
        areas[kind] += size[0] * size[1]
        counts[kind] += 1
        if kind == "macro":
            continue
        if item["place"] is None:
            unplaced.append(name)
            continue
        x, y, _ = item["place"]
        right = x + round(size[0] * layout.units)
        top = y + round(size[1] * layout.units)
        if x < core_x0 or y < core_y0 or right > core_x1 or top > core_y1:
            outside.append(name)
    report.check(not unknown, f"{len(unknown)} instances of masters without a size in the LEF files"
                 + (f", such as {unknown[0]}" if unknown else ""))

    # Fillers and decaps only take up what the placement left, so they stay out of the utilization
    utilization = 100.0 * (areas["cell"] + areas["tap"] + areas["macro"]) / core_area
    report.say(f"{counts['cell']} cells {areas['cell']:.2f} um2, {counts['tap']} taps {areas['tap']:.2f} um2, "
               f"{counts['macro']} macros {areas['macro']:.2f} um2, core {core_area:.2f} um2; left out "
               f"{counts['filler']} fillers {areas['filler']:.2f} um2 and {counts['decap']} decaps {areas['decap']:.2f} um2")
    if args.final and "CORE_UTILIZATION" in settings:
        target = float(settings["CORE_UTILIZATION"])
        report.check(abs(utilization - target) <= args.utilization_tolerance,
                     f"utilization {utilization:.1f}% (cells, taps and macros over the core), "
                     f"target {target:g}% +- {args.utilization_tolerance:g}")
    else:
        report.say(f"{'final' if args.final else 'placed'} utilization {utilization:.1f}% (cells, taps and macros over the core)")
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

    # Channels between macros
    if args.max_channel is not None:
        found = channels(layout, cells, macros)
        if not found:
            report.fail(f"no channel between {len(macros)} macros to measure")
        else:
            widest = max(found)
            narrowest = min(found)
            report.check(widest[0] <= args.max_channel and narrowest[0] > 0,
                         f"{len(found)} channels between {len(macros)} macros, {narrowest[0]:.3f} to {widest[0]:.3f} um "
                         f"against {args.max_channel:g} um, widest {widest[3]} of {widest[1]}")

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

    # Routed wiring of the final layout
    if args.final:
        technology_path = tech_lef(platform_dir)
        if technology_path is None:
            report.fail(f"no technology LEF in {platform_dir}/lef")
        else:
            check_wiring(report, layout, Technology(technology_path), args.lowest_layer, top_layer,
                         supply_layer, args.supply_straps)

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


if __name__ == "__main__":
    sys.exit(main())
