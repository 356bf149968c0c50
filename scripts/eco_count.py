#!/usr/bin/env python3
"""Reserve count for clearing the rate counters"""

import argparse
import collections
import glob
import gzip
import math
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_report import Report, run  # noqa: E402
from check_spares import Cells, Layout, read_netlist, read_spare_settings, need_file  # noqa: E402

# Registers of the counter unit, by the names that synthesis keeps
COUNTER = re.compile(r"^u_counters\.(rate_before|rate_after|dropped)\[\d+\]\$")
SNAPSHOT = re.compile(r"^u_counters\.(rate_before_snapshot|rate_after_snapshot|dropped_snapshot)\[\d+\]\$")
HANDSHAKE = re.compile(r"^u_counters\.(snapshot_done|cancelled)\$")
COUNTER_GATES = {"rate": "u_counters.u_rate_gate.u_icg", "dropped": "u_counters.u_dropped_gate.u_icg",
                 "snapshot": "u_counters.u_snapshot_gate.u_icg"}
APPLY = re.compile(r"^u_apply\.")
RESPONSE = re.compile(r"^u_ring_master\.response_data\[\d+\]\$")
RESET_COPY = re.compile(r"^u_main_reset\.copy_rst_n\[(\d+)\]\$")
SPARE = re.compile(r"^spare_i(\d+)_(g\d+|ff_.+|tie_lo|tie_hi)$")
REGISTER_MASTERS = ("SDFH", "DFF", "ICG")
TREE_MASTERS = ("BUF", "INV", "HB")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")

# Gates that can take a clear term at a register's data input, and cells that can drive a tree
GATE_KINDS = ("NAND2", "NOR2", "AOI21", "OAI21", "AOI22", "OAI22", "XOR2", "XNOR2", "AO22")
DRIVER_KINDS = ("BUFx2", "INVx2", "NAND2x1", "NOR2x1")


class Unparsed(ValueError):
    """A line of an input that the count does not understand."""


def manhattan(x, other_x, y, other_y):
    return abs(x - other_x) + abs(y - other_y)


def kind_of(master):
    return master.split("_ASAP7")[0]


def flavour_of(master):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
    if not match:
        raise Unparsed(f"cell {master} has no threshold flavour in its name")
    return FLAVOURS[match.group(1)]


# Liberty

def read_liberty_cells(path, wanted):
    """Return, for each wanted cell of a Liberty file, its pins' capacitance and output timing tables."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cells = {}
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        if name not in wanted:
            continue
        body = block_at(text, match.end() - 1)
        pins = {}
        for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            pin_body = block_at(body, pin.end() - 1)
            capacitance = re.search(r"\n\s*capacitance\s*:\s*([\d.eE+-]+)\s*;", pin_body)
            direction = re.search(r"direction\s*:\s*\"?(\w+)\"?\s*;", pin_body)
            tables = {}
            for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                for table in re.finditer(r"\n\s*" + kind + r"\s*\(\s*\w+\s*\)\s*\{", pin_body):
                    tables.setdefault(kind, []).append(read_table(block_at(pin_body, table.end() - 1)))
            pins[pin.group(1)] = {"capacitance": float(capacitance.group(1)) if capacitance else None,
                                  "direction": direction.group(1) if direction else None, "tables": tables}
        cells[name] = pins
    return cells


def block_at(text, start):
    """Return the text of the brace block that opens at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise Unparsed("Liberty block without its end")


def read_table(body):
    def numbers(key):
        match = re.search(key + r"\s*\(\s*\"([^\"]*)\"\s*\)", body)
        if not match:
            raise Unparsed(f"Liberty table without {key}")
        return [float(value) for value in match.group(1).replace(",", " ").split()]
    values = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
    if not values:
        raise Unparsed("Liberty table without values")
    rows = [[float(value) for value in row.replace(",", " ").split()] for row in re.findall(r"\"([^\"]*)\"", values.group(1))]
    return {"slew": numbers("index_1"), "load": numbers("index_2"), "values": rows}


def look_up(table, slew, load):
    """Bilinear interpolation of a table (slew by load), extrapolating at the edges."""
    def bracket(axis, value):
        index = max(0, min(len(axis) - 2, sum(1 for point in axis if point <= value) - 1))
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])
    i, u = bracket(table["slew"], slew)
    j, v = bracket(table["load"], load)
    rows = table["values"]
    low = rows[i][j] + v * (rows[i][j + 1] - rows[i][j])
    high = rows[i + 1][j] + v * (rows[i + 1][j + 1] - rows[i + 1][j])
    return low + u * (high - low)


def largest_load(pin, kinds, slew, bound):
    """Largest load (fF) at which the worst of the tables stays within bound (ps)."""
    tables = [table for kind in kinds for table in pin["tables"].get(kind, [])]
    if not tables:
        raise Unparsed("driver pin without timing tables")
    def worst(load):
        return max(look_up(table, slew, load) for table in tables)
    low, high = 0.0, 500.0
    if worst(low) > bound:
        return 0.0
    for _ in range(50):
        middle = (low + high) / 2
        if worst(middle) <= bound:
            low = middle
        else:
            high = middle
    return low


# Parasitics

def read_spef_totals(path, nets):
    """Return the total capacitance (fF) of the named nets in a SPEF file."""
    need_file(path, "parasitics")
    scale = None
    names = {}
    totals = {}
    wanted = set(nets)
    with open(path) as handle:
        in_map = False
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "*C_UNIT":
                scale = float(words[1]) * {"PF": 1000.0, "FF": 1.0}[words[2].upper()]
            elif words[0] == "*NAME_MAP":
                in_map = True
            elif in_map and words[0].startswith("*") and len(words) == 2 and words[0][1:].isdigit():
                name = words[1].replace("\\", "")
                if name in wanted:
                    names[words[0]] = name
            elif words[0] == "*D_NET":
                in_map = False
                name = names.get(words[1], words[1].replace("\\", ""))
                if name in wanted:
                    if scale is None:
                        raise Unparsed(f"{path}: *D_NET before *C_UNIT")
                    totals[name] = float(words[2]) * scale
    missing = wanted - set(totals)
    if missing:
        raise Unparsed(f"{path}: {len(missing)} nets without parasitics, such as {sorted(missing)[0]}")
    return totals


# Connectivity

class Design:
    """Drivers and loads of each net of the layout, with the cells' pin directions."""

    def __init__(self, layout, cells):
        self.layout = layout
        self.cells = cells
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.output = {}
        for net, connections in layout.nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    if layout.pins[pin]["direction"] == "INPUT":
                        self.driver[net] = (inst, pin)
                    continue
                master = layout.components[inst]["master"]
                direction = cells.pins.get(master, {}).get(pin)
                if direction is None:
                    raise Unparsed(f"pin {pin} of {master} ({inst}) is not in the LEF files")
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                    self.output[inst] = net
                else:
                    self.loads[net].append((inst, pin))
        self.reached = {}

    def master(self, inst):
        return self.layout.components[inst]["master"]

    def is_register(self, inst):
        return self.master(inst).startswith(REGISTER_MASTERS) or self.cells.is_block(self.master(inst))

    def reach(self, inst):
        """Registers (and clock gates) that a cell's output reaches through logic."""
        if inst in self.reached:
            return self.reached[inst]
        if self.is_register(inst):
            return frozenset([inst])
        self.reached[inst] = frozenset()
        found = set()
        stack = [inst]
        seen = {inst}
        while stack:
            cell = stack.pop()
            for load, _ in self.loads.get(self.output.get(cell), []):
                if load in seen:
                    continue
                seen.add(load)
                if self.is_register(load):
                    found.add(load)
                else:
                    stack.append(load)
        self.reached[inst] = frozenset(found)
        return self.reached[inst]

    def tree(self, root):
        """Nets of the buffer tree under a net, with their sign against it, and the tree's cells."""
        sign = {root: 1}
        order = [root]
        buffers = []
        for net in order:
            for inst, _ in self.loads.get(net, []):
                if kind_of(self.master(inst)).startswith(TREE_MASTERS) and inst in self.output:
                    out = self.output[inst]
                    sign[out] = -sign[net] if self.master(inst).startswith("INV") else sign[net]
                    order.append(out)
                    buffers.append(inst)
        return order, sign, buffers

    def place(self, inst):
        item = self.layout.components[inst]["place"]
        if item is None:
            raise Unparsed(f"{inst} is not placed")
        return self.layout.um(item[0]), self.layout.um(item[1])


def unescape_layout(layout):
    """Drop the DEF's escapes from instance and net names, as the netlist and the parasitics give them."""
    def plain(name):
        return name.replace("\\", "")
    layout.components = {plain(name): item for name, item in layout.components.items()}
    layout.nets = {plain(net): [(plain(inst), pin) for inst, pin in connections] for net, connections in layout.nets.items()}
    layout.net_of = {(inst, pin): net for net, connections in layout.nets.items() for inst, pin in connections}


def register_class(name):
    if COUNTER.match(name):
        return "counters"
    if SNAPSHOT.match(name):
        return "snapshot registers"
    if HANDSHAKE.match(name):
        return "handshake"
    for unit, gate in COUNTER_GATES.items():
        if name == gate:
            return f"{unit} clock gate"
    if APPLY.match(name):
        return "apply unit"
    return "other"


def pin_class(reached):
    classes = {register_class(name) for name in reached}
    if classes == {"counters"}:
        return "counters only"
    if classes == {"counters", "snapshot registers"}:
        return "counters and snapshot registers"
    if "counters" in classes:
        return "counters and " + ", ".join(sorted(classes - {"counters"}))
    if not classes:
        return "no register"
    return " and ".join(sorted(classes))


# Count

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="final layout of the top")
    parser.add_argument("--netlist", required=True, help="final netlist of the top")
    parser.add_argument("--spef", required=True, help="parasitics of the final layout")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and block LEF files")
    parser.add_argument("--liberty-dir", required=True, help="folder of the cell libraries")
    parser.add_argument("--settings", required=True, help="the top's flow settings, for the reserve")
    parser.add_argument("--slew-limit", type=float, default=320.0, help="slew limit at the slow corner, ps")
    parser.add_argument("--stage-delay", type=float, default=75.0, help="delay allowed to a tree stage, ps")
    parser.add_argument("--timing-script", required=True, help="Tcl script that reports the clear's paths")
    parser.add_argument("--tile-lib", required=True, help="the tile's timing view at the slow corner")
    parser.add_argument("--sdc", required=True, help="functional constraints of the top")
    parser.add_argument("--timer", default="sta -no_splash -exit", help="command that runs a Tcl script in the timer")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    report = CountReport("eco count", args.report)
    return run(lambda report: count(args, report), report)


class CountReport(Report):
    """A report that ends with the count, since the count itself judges nothing."""

    def finish(self):
        if not self.failures:
            self.say("done")
            if self.path:
                os.makedirs(os.path.dirname(self.path) or ".", exist_ok=True)
                with open(self.path, "w") as handle:
                    handle.write("\n".join(self.lines) + "\n")
            return 0
        return super().finish()


def count(args, report):
    started = time.time()
    for path, role in [(args.layout, "layout"), (args.netlist, "netlist"), (args.spef, "parasitics"),
                       (args.timing_script, "timing script")]:
        need_file(path, role)
    spares = read_spare_settings(args.settings)
    reach_um = spares["reach"]
    cells = Cells(args.lef)
    report.source(args.layout)
    layout = Layout(args.layout)
    report.source(args.netlist)
    modules = read_netlist(args.netlist)
    instances = modules.get(layout.design)
    if instances is None:
        raise Unparsed(f"{args.netlist} has no module {layout.design}")
    unescape_layout(layout)
    wrong = [name for name, cell in instances.items()
             if name not in layout.components or layout.components[name]["master"] != cell]
    extra = [name for name, item in layout.components.items() if name not in instances
             and not item["master"].startswith(("TAPCELL", "FILLER", "DECAP", "FILLCELL"))]
    if wrong or extra:
        raise Unparsed(f"the layout and the netlist differ in {len(wrong) + len(extra)} instances, "
                       f"such as {(wrong + extra)[0]}")
    design = Design(layout, cells)
    report.say(f"{len(layout.components)} instances and {len(layout.nets)} nets read in {time.time() - started:.1f} s")

    # Registers of the counter unit
    counters = sorted(name for name in layout.components if COUNTER.match(name))
    snapshots = sorted(name for name in layout.components if SNAPSHOT.match(name))
    if not counters or not snapshots:
        raise Unparsed(f"no rate counter or snapshot registers (u_counters.*) in {args.layout}")
    report.say(f"counters: {len(counters)} registers, snapshot registers: {len(snapshots)}")

    # Reset copy whose tree reaches the counters
    copies = sorted((name for name in layout.components if RESET_COPY.match(name)), key=lambda name: int(RESET_COPY.match(name).group(1)))
    chosen = None
    for copy in copies:
        order, sign, buffers = design.tree(design.output[copy])
        leaves = [(inst, pin, net) for net in order for inst, pin in design.loads.get(net, []) if inst not in buffers]
        if any(COUNTER.match(name) for inst, _, _ in leaves for name in design.reach(inst)):
            if chosen:
                raise Unparsed(f"two reset copies reach the counters: {chosen[0]} and {copy}")
            chosen = (copy, order, sign, buffers, leaves)
    if not chosen:
        raise Unparsed("no reset copy reaches the counters")
    copy, order, sign, buffers, leaves = chosen
    report.say(f"reset copy of the counters: {copy}, output net {design.output[copy]}, "
               f"{len(buffers)} tree cells, {len(order)} nets, {len(leaves)} leaf pins")

    # Leaf pins by what they reach
    classes = collections.Counter()
    by_class = collections.defaultdict(list)
    for inst, pin, net in leaves:
        name = pin_class(design.reach(inst))
        classes[name] += 1
        by_class[name].append((inst, pin, net))
    for name, number in classes.most_common():
        report.say(f"leaf pins reaching {name}: {number}")
    counter_only = by_class["counters only"]
    shared = by_class["counters and snapshot registers"]
    mixed_other = [name for name in classes if name.startswith("counters and ") and name != "counters and snapshot registers"]
    if mixed_other:
        report.say(f"leaf pins reaching the counters and other units: {', '.join(mixed_other)}")

    # Counters that a moved pin can reach without the snapshot registers
    clearable = set()
    for inst, _, _ in counter_only:
        clearable |= {name for name in design.reach(inst) if COUNTER.match(name)}
    only_shared = [name for name in counters if name not in clearable]
    report.say(f"counters reached by a leaf pin of their own: {len(clearable)}; "
               f"reached only through gates shared with the snapshot registers: {len(only_shared)}")
    shared_kinds = collections.Counter(kind_of(design.master(inst)) for inst, _, _ in shared)
    report.say(f"shared gates by kind: {', '.join(f'{kind} {number}' for kind, number in shared_kinds.most_common(6))}")

    # Enables of the counters' clock gates
    for unit, gate in COUNTER_GATES.items():
        if gate not in layout.components:
            raise Unparsed(f"no clock gate {gate}")
        pins = [(inst, pin, net) for inst, pin, net in leaves if gate in design.reach(inst)]
        text = ", ".join(f"{inst}/{pin} ({kind_of(design.master(inst))}, net {net}, "
                         f"{'inverted' if sign[net] < 0 else 'true'})" for inst, pin, net in pins) or "none"
        report.say(f"{unit} clock gate {gate}: enable net {layout.net_of[(gate, 'ENA')]}; reset pins in its enable cone: {text}")

    # Pins, loads and their wires
    libraries = {}
    leaf_nets = sorted({net for _, _, net in leaves})
    wanted = {design.master(inst) for net in leaf_nets for inst, _ in design.loads[net]}
    wanted |= {design.master(name) for name in layout.components if SPARE.match(name)}
    for flavour in FLAVOURS.values():
        for group in LIBERTY_GROUPS:
            paths = sorted(glob.glob(os.path.join(args.liberty_dir, f"asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*")))
            paths = [path for path in paths if "FAKE" not in path]
            if not paths:
                raise FileNotFoundError(f"missing library {group} {flavour} SS in {args.liberty_dir}")
            libraries.update(read_liberty_cells(paths[0], wanted))
    missing = wanted - set(libraries)
    if missing:
        raise Unparsed(f"{len(missing)} cells without a library at SS, such as {sorted(missing)[0]}")

    def pin_cap(inst, pin):
        value = libraries[design.master(inst)].get(pin, {}).get("capacitance")
        if value is None:
            raise Unparsed(f"no capacitance for {design.master(inst)}/{pin}")
        return value

    totals = read_spef_totals(args.spef, leaf_nets)
    net_pins = collections.defaultdict(float)
    for net in leaf_nets:
        for inst, pin in design.loads[net]:
            net_pins[net] += pin_cap(inst, pin)
    # Extraction gives each net's wire capacitance, coupling included, without its pins
    wire = sum(totals[net] for net in leaf_nets)
    leaf_count = sum(len(design.loads[net]) for net in leaf_nets)
    wire_per_pin = wire / leaf_count
    report.say(f"reset tree leaf nets: {len(leaf_nets)}, {leaf_count} loads, wire {wire:.1f} fF "
               f"({wire_per_pin:.2f} fF a load), pins {sum(net_pins.values()):.1f} fF")

    # Spare islands in reach of the counters
    islands = collections.defaultdict(list)
    for name in layout.components:
        match = SPARE.match(name)
        if match:
            islands[int(match.group(1))].append(name)
    if not islands:
        raise Unparsed(f"no spare instances (spare_*) in {args.layout}")
    centres = {}
    for island, names in islands.items():
        points = [design.place(name) for name in names]
        centres[island] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    counter_points = [design.place(name) for name in counters]
    in_reach = []
    for island, (x, y) in sorted(centres.items()):
        nearest = min(manhattan(x, cx, y, cy) for cx, cy in counter_points)
        served = sum(1 for cx, cy in counter_points if manhattan(x, cx, y, cy) <= reach_um)
        if nearest <= reach_um:
            in_reach.append(island)
            report.say(f"island {island:02d} at ({x:.1f}, {y:.1f}) um: nearest counter {nearest:.1f} um, "
                       f"{served} counters within {reach_um:g} um")
    uncovered = sum(1 for cx, cy in counter_points
                    if min(manhattan(cx, centres[i][0], cy, centres[i][1]) for i in centres) > reach_um)
    kinds_in_reach = collections.Counter(kind_of(design.master(name)) for island in in_reach for name in islands[island])
    kinds_all = collections.Counter(kind_of(design.master(name)) for names in islands.values() for name in names)
    report.say(f"islands in reach of the counters: {len(in_reach)} of {len(islands)}; counters farther than "
               f"{reach_um:g} um from every island: {uncovered}")
    report.say(f"spares in reach: {', '.join(f'{kind} {number}' for kind, number in sorted(kinds_in_reach.items()))}")
    gates_in_reach = sum(number for kind, number in kinds_in_reach.items() if kind.split("x")[0] in GATE_KINDS)
    gates_all = sum(number for kind, number in kinds_all.items() if kind.split("x")[0] in GATE_KINDS)
    and_in_reach = kinds_in_reach.get("AO22x1", 0)
    report.say(f"spare logic gates in reach: {gates_in_reach} (AO22x1, the one kind that gives AND in one cell: "
               f"{and_in_reach}); in the whole top: {gates_all}")

    # Drivers at the slow corner
    capacity = {}
    for kind in DRIVER_KINDS:
        masters = [master for master in libraries if master.startswith(kind + "_") and master in
                   {design.master(name) for names in islands.values() for name in names}]
        if not masters:
            raise Unparsed(f"no spare {kind} in the layout")
        pins = libraries[masters[0]]
        outputs = [pin for pin, item in pins.items() if item["direction"] == "output"]
        if len(outputs) != 1:
            raise Unparsed(f"{masters[0]} has {len(outputs)} outputs")
        output = pins[outputs[0]]
        stage = largest_load(output, ("cell_rise", "cell_fall"), 50.0, args.stage_delay)
        slew = largest_load(output, ("rise_transition", "fall_transition"), 50.0, args.slew_limit)
        capacity[kind] = stage
        report.say(f"{masters[0]}: {stage:.1f} fF within {args.stage_delay:g} ps a stage, "
                   f"{slew:.1f} fF at the {args.slew_limit:g} ps slew limit (input slew 50 ps)")

    # Change in the copy cycle
    def load_of(pins):
        return sum(pin_cap(inst, pin) for inst, pin, _ in pins) + wire_per_pin * len(pins)
    moved = counter_only
    moved_load = load_of(moved)
    new_gate_load = len(only_shared) * clear_pin_capacitance(libraries)
    load = moved_load + new_gate_load + wire_per_pin * len(only_shared)
    drivers = {kind: math.ceil(load / capacity[kind]) for kind in DRIVER_KINDS}
    available = {kind: kinds_in_reach.get(kind, 0) for kind in DRIVER_KINDS}
    report.say(f"clear in the copy cycle: {len(moved)} pins move, {len(only_shared)} counters need a new gate "
               f"at their data input, clear net load {load:.0f} fF")
    report.say("  leaf drivers needed within a stage, by kind alone: "
               + ", ".join(f"{kind} {drivers[kind]} ({available[kind]} in reach)" for kind in DRIVER_KINDS))
    mixed_capacity = sum(available[kind] * capacity[kind] for kind in DRIVER_KINDS)
    report.say(f"  every driver in reach together: {mixed_capacity:.0f} fF within a stage, "
               f"{'enough' if mixed_capacity >= load else 'not enough'} for the load")
    fits = len(only_shared) <= gates_in_reach and mixed_capacity >= load
    report.say(f"  new gates needed {len(only_shared)} against {gates_in_reach} spare logic gates in reach "
               f"and {gates_all} in the whole top: {'fits' if fits else 'does not fit'}")

    # Clear in the cycle after the copy
    later = counter_only + shared
    later_load = load_of(later)
    drivers = {kind: math.ceil(later_load / capacity[kind]) for kind in DRIVER_KINDS}
    report.say(f"clear in the cycle after the copy: {len(later)} pins move, no new gate at the counters, "
               f"clear net load {later_load:.0f} fF")
    report.say("  leaf drivers needed within a stage, by kind alone: "
               + ", ".join(f"{kind} {drivers[kind]} ({available[kind]} in reach)" for kind in DRIVER_KINDS))
    report.say(f"  every driver in reach together: {mixed_capacity:.0f} fF within a stage, "
               f"{'enough' if mixed_capacity >= later_load else 'not enough'} for the load")

    # Read path of the revision field and the sequence bit
    response = sorted(name for name in layout.components if RESPONSE.match(name))
    if len(response) != 32:
        raise Unparsed(f"{len(response)} response data registers (u_ring_master.response_data) found, 32 expected")
    points = [design.place(name) for name in response]
    near = [island for island, (x, y) in sorted(centres.items())
            if min(manhattan(x, px, y, py) for px, py in points) <= reach_um]
    kinds = collections.Counter(kind_of(design.master(name)) for island in near for name in islands[island])
    gates = sum(number for kind, number in kinds.items() if kind.split("x")[0] in GATE_KINDS)
    report.say(f"response data registers: {len(response)}, islands in reach {', '.join(f'{i:02d}' for i in near) or 'none'} "
               f"with {gates} spare logic gates")
    done = design.place("u_counters.snapshot_done$_SDFFE_PP0P_")
    flops = sorted((manhattan(centres[island][0], done[0], centres[island][1], done[1]), island, name)
                   for island in centres for name in islands[island]
                   if "_ff_clk_" in name)
    distance, island, name = flops[0]
    report.say(f"nearest spare flop on clk to the handshake register: {name}, island {island:02d}, {distance:.1f} um")
    # Paths at the slow corner
    paths = time_paths(args)
    condition = paths["copy condition into the handshake register"]
    latest = paths["latest data into a counter"]
    reset = paths["reset copy into a counter"]
    report.say(f"copy condition: launched at {condition['launch']:.1f} ps, at the handshake register's input at "
               f"{condition['arrival']:.1f} ps ({condition['arrival'] - condition['launch']:.1f} ps after its launch), "
               f"slack {condition['slack']:.1f} ps")
    gate = paths["copy condition into the counters' clock gate"]
    report.say(f"copy condition at the rate clock gate's enable: {gate['arrival']:.1f} ps, required {gate['required']:.1f} ps")
    report.say(f"latest data into a counter: {latest['arrival']:.1f} ps, required {latest['required']:.1f} ps, "
               f"slack {latest['slack']:.1f} ps")
    report.say(f"reset copy into a counter: launched at {reset['launch']:.1f} ps, arrives {reset['arrival']:.1f} ps, "
               f"slack {reset['slack']:.1f} ps")
    and_delay = max(look_up(table, 50.0, 1.0) for kind in ("cell_rise", "cell_fall")
                    for table in libraries["AO22x1_ASAP7_75t_L"]["Y"]["tables"].get(kind, []))
    clear = condition["arrival"] + 3 * args.stage_delay + and_delay
    report.say(f"clear in the copy cycle, estimated: condition {condition['arrival']:.1f} ps, a joining gate and two "
               f"tree stages at {args.stage_delay:g} ps, AO22x1 at the input {and_delay:.1f} ps: {clear:.1f} ps against "
               f"{latest['required']:.1f} ps required ({clear - condition['launch']:.1f} ps after the launch, period 941 ps)")
    report.say(f"counted in {time.time() - started:.1f} s")


def time_paths(args):
    """Run the timing script and read the launch, arrival, required time and slack of each path it reports."""
    environment = dict(os.environ, ECO_NETLIST=args.netlist, ECO_SPEF=args.spef, ECO_TILE_LIB=args.tile_lib,
                       ECO_SDC=args.sdc)
    environment.setdefault("PLATFORM_DIR", os.path.dirname(os.path.dirname(os.path.normpath(args.liberty_dir))))
    need_file(args.timing_script, "timing script")
    result = subprocess.run(args.timer.split() + [args.timing_script], env=environment, capture_output=True,
                            text=True, timeout=1800)
    log = os.path.splitext(args.report)[0] + "_timing.log"
    os.makedirs(os.path.dirname(log) or ".", exist_ok=True)
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0 or "Error" in result.stdout + result.stderr:
        raise RuntimeError(f"the timer failed (exit {result.returncode}), see {log}")
    paths = {}
    current = None
    for line in result.stdout.split("\n"):
        if line.startswith("eco_count: "):
            current = {}
            paths[line[len("eco_count: "):].strip()] = current
            continue
        if current is None:
            continue
        words = line.split()
        if "clock network delay" in line and "launch" not in current:
            current["launch"] = float(words[1])
        elif line.strip().endswith("data arrival time") and "arrival" not in current:
            current["arrival"] = float(words[0])
        elif line.strip().endswith("data required time") and "required" not in current:
            current["required"] = float(words[0])
        elif line.strip().endswith("(MET)") or line.strip().endswith("(VIOLATED)"):
            current["slack"] = float(words[0])
    wanted = ("copy condition into the handshake register", "copy condition into the counters' clock gate",
              "latest data into a counter", "reset copy into a counter")
    for name in wanted:
        if name not in paths or any(key not in paths[name] for key in ("launch", "arrival", "required", "slack")):
            raise RuntimeError(f"the timer's log lacks the path '{name}' or one of its figures, see {log}")
    return paths


def clear_pin_capacitance(libraries):
    """Input capacitance of the clear pin of an AO22x1, the gate that would take it."""
    cell = libraries.get("AO22x1_ASAP7_75t_L")
    if cell is None or cell.get("A2", {}).get("capacitance") is None:
        raise Unparsed("no AO22x1_ASAP7_75t_L A2 capacitance at SS")
    return cell["A2"]["capacitance"]


if __name__ == "__main__":
    sys.exit(main())
