#!/usr/bin/env python3
"""Clock tree, clock power and hold cells of a level"""

import argparse
import concurrent.futures
import os
import re
import statistics
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import coupling_spef  # noqa: E402
import hold_cells  # noqa: E402

CORNERS = ("SS", "TT", "FF")
FIRST_SESSIONS = (("SS", "tree"), ("TT", "power tree"), ("FF", "hold tree"))
CLOCK_CELLS = {"BUF": ("A", "Y"), "INV": ("A", "Y"), "CKINV": ("A", "Y"), "ICG": ("CLK", "GCLK")}
ROUTE_WORDS = {"TAPER", "VIRTUAL"}
ROUTE_PAIRS = {"TAPERRULE", "STYLE", "MASK"}
BRACE = re.compile(r"[{}]")


class MeasureError(RuntimeError):
    pass


def unescape(name):
    return name.replace("\\", "")


# Layout

def read_layout(path):
    """Return the DEF's unit, masters, net pins and, for its clock nets, the wire length by layer."""
    if not os.path.exists(path):
        raise MeasureError(f"missing layout {path}")
    unit = None
    masters = {}
    nets = {}
    clock_wires = {}
    section = None
    statement = []
    with open(path) as file:
        for line in file:
            text = line.strip()
            if section is None:
                match = re.match(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
                if match:
                    unit = int(match.group(1))
                elif re.match(r"(COMPONENTS|NETS)\s+\d+\s*;", text):
                    section = text.split()[0]
                continue
            if text.startswith("END " + section):
                section = None
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            words = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                parts = words.split()
                if len(parts) < 3 or parts[0] != "-":
                    raise MeasureError(f"unparsed component in {path}: {words[:80]}")
                masters[unescape(parts[1])] = parts[2]
            else:
                try:
                    name, pins, is_clock, wires = read_net(words, path)
                except ValueError:
                    raise MeasureError(f"unparsed net in {path}: {words[:80]}") from None
                nets[name] = pins
                if is_clock:
                    clock_wires[name] = wires
    if unit is None:
        raise MeasureError(f"no distance unit in {path}")
    if not masters or not nets:
        raise MeasureError(f"no components or no nets in {path}")
    if not clock_wires:
        raise MeasureError(f"no clock nets (USE CLOCK) in {path}")
    for name, wires in clock_wires.items():
        clock_wires[name] = {layer: length / unit for layer, length in wires.items()}
    return masters, nets, clock_wires


def read_net(text, path):
    """Return a net's name, pins, whether it is a clock net, and its routed length by layer in DEF units."""
    head, _, rest = text.partition("+")
    words = head.replace(";", " ").split()
    if len(words) < 2 or words[0] != "-":
        raise MeasureError(f"unparsed net in {path}: {text[:80]}")
    name = unescape(words[1])
    pins = [(unescape(instance), unescape(pin)) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    is_clock = re.search(r"\+\s*USE\s+CLOCK\b", text) is not None
    wires = {}
    if is_clock:
        tokens = ("+" + rest).replace("(", " ( ").replace(")", " ) ").replace(";", " ").split()
        index = 0
        while index < len(tokens):
            if tokens[index] in ("ROUTED", "FIXED", "COVER", "NEW") and index + 1 < len(tokens):
                index = read_route(tokens, index + 1, wires, name, path)
            else:
                index += 1
    return name, pins, is_clock, wires


def read_route(tokens, index, wires, net, path):
    """Add the segments of one routing statement to wires and return the index after it."""
    layer = tokens[index]
    index += 1
    previous = None
    via_seen = False
    while index < len(tokens) and tokens[index] not in ("NEW", "+"):
        token = tokens[index]
        if token in ROUTE_WORDS:
            index += 1
        elif token in ROUTE_PAIRS:
            index += 2
        elif token == "RECT":
            index = tokens.index(")", index) + 1
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3) or via_seen or (previous is None and "*" in values[:2]):
                raise MeasureError(f"unparsed route of clock net {net} in {path}")
            point = [previous[axis] if values[axis] == "*" else int(values[axis]) for axis in (0, 1)]
            if previous:
                wires[layer] = wires.get(layer, 0) + abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
            index = close + 1
        else:
            via_seen = True
            index += 1
    return index


def clock_trees(masters, nets, clock_wires):
    """Trace each clock port's tree through buffers, inverters and clock gates to its sinks."""
    net_of = {}
    for name, pins in nets.items():
        for pin in pins:
            net_of[pin] = name
    trees = {}
    for name, pins in nets.items():
        ports = [pin for instance, pin in pins if instance == "PIN"]
        if name not in clock_wires or not ports:
            continue
        tree = {"nets": set(), "cells": {}, "sinks": []}
        stack = [(name, 0, 0, None)]
        while stack:
            net, depth, gates, driver = stack.pop()
            if net in tree["nets"]:
                raise MeasureError(f"clock tree of {ports[0]} meets net {net} twice")
            tree["nets"].add(net)
            for instance, pin in nets[net]:
                if instance == "PIN" or (instance, pin) == driver:
                    continue
                master = masters.get(instance)
                if master is None:
                    raise MeasureError(f"clock net {net} reaches {instance}, which is not a component")
                kind = next((kind for kind in CLOCK_CELLS if master.startswith(kind)), None)
                if kind and pin == CLOCK_CELLS[kind][0]:
                    output = net_of.get((instance, CLOCK_CELLS[kind][1]))
                    if output is None:
                        raise MeasureError(f"clock cell {instance} drives no net")
                    tree["cells"][instance] = master
                    stack.append((output, depth + 1, gates + (kind == "ICG"), (instance, CLOCK_CELLS[kind][1])))
                else:
                    tree["sinks"].append((f"{instance}/{pin}", master, depth, gates))
        trees[ports[0]] = tree
    return trees


# Timing view of the block

def view_insertion(path, pin, slew):
    """Return the min and max clock tree path of a block pin from its Liberty view, at the given slew."""
    if not os.path.exists(path):
        raise MeasureError(f"missing timing view {path}")
    with open(path) as file:
        text = file.read()
    templates = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        index = re.search(r'index_1\s*\(\s*"([^"]*)"', match.group(2))
        if index:
            templates[match.group(1)] = [float(value) for value in index.group(1).split(",")]
    start = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(pin), text)
    if not start:
        raise MeasureError(f"no pin {pin} in {path}")
    body = text[start.end():group_end(text, start.end())]
    result = {}
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
        group = body[timing.end():group_end(body, timing.end())]
        kind = re.search(r"timing_type\s*:\s*(\w+)", group)
        table = re.search(r"cell_rise\s*\(\s*(\w+)\s*\)\s*\{[^}]*?values\s*\(\s*\"([^\"]*)\"", group, re.S)
        if not kind or kind.group(1) not in ("min_clock_tree_path", "max_clock_tree_path") or not table:
            continue
        index = templates.get(table.group(1))
        values = [float(value) for value in table.group(2).split(",")]
        if index is None or len(index) != len(values):
            raise MeasureError(f"unreadable {kind.group(1)} table of pin {pin} in {path}")
        result[kind.group(1)[:3]] = interpolate(index, values, slew)
    if set(result) != {"min", "max"}:
        raise MeasureError(f"no min and max clock tree path on pin {pin} in {path}")
    return result["min"], result["max"]


def group_end(text, position):
    depth = 1
    while depth:
        brace = BRACE.search(text, position)
        if not brace:
            raise MeasureError("unbalanced braces in a timing view")
        depth += 1 if brace.group(0) == "{" else -1
        position = brace.end()
    return position


def interpolate(index, values, x):
    position = max(1, min(len(index) - 1, next((i for i, value in enumerate(index) if value >= x), len(index) - 1)))
    x0, x1 = index[position - 1], index[position]
    y0, y1 = values[position - 1], values[position]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


# Timing sessions

def session_base(arguments, label):
    folder = arguments.sessions or arguments.out
    return os.path.join(folder, f"{arguments.name}_{label}")


def run_session(arguments, label, corner, parts, reading, follow=""):
    """Run one timing session, or take the report of an earlier one, and return its sections."""
    base = session_base(arguments, label)
    if not arguments.sessions:
        spef = {"nominal": (arguments.spef, arguments.spef),
                "bound": (spef_copy(arguments, "early"), spef_copy(arguments, "late"))}[reading]
        environment = dict(os.environ)
        environment.update({
            "CLOCK_CORNER": corner, "CLOCK_PARTS": parts, "CLOCK_OUT": base, "CLOCK_NAME": arguments.clock,
            "CLOCK_HOLD_PREFIX": hold_cells.HOLD_PREFIX, "CLOCK_DESIGN": arguments.design,
            "CLOCK_NETLISTS": arguments.netlist, "CLOCK_MACRO_LIBS": " ".join(arguments.macro_libs),
            "CLOCK_SPEF_EARLY": spef[0], "CLOCK_SPEF_LATE": spef[1], "CLOCK_SDC": arguments.sdc,
            "CLOCK_BLOCK_MASTER": arguments.block_master, "CLOCK_FOLLOW": follow,
            "CLOCK_TOGGLE_RATE": str(arguments.toggle_rate),
        })
        flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
        environment.setdefault("PLATFORM_DIR", os.path.join(flow_home, "platforms", "asap7"))
        if os.path.exists(base + ".txt"):
            os.remove(base + ".txt")
        started = time.time()
        print(f"clock_report: {arguments.name} {label} ({parts}) started", flush=True)
        with open(base + ".log", "w") as log:
            try:
                result = subprocess.run(arguments.timer.split() + [arguments.script], env=environment, stdout=log,
                                        stderr=subprocess.STDOUT, timeout=arguments.timeout)
            except subprocess.TimeoutExpired:
                raise MeasureError(f"session {label} timed out after {arguments.timeout} s, see {base}.log") from None
            except OSError as error:
                raise MeasureError(f"session {label} could not start the timer: {error}") from None
        print(f"clock_report: {arguments.name} {label} done in {time.time() - started:.0f} s, exit {result.returncode}",
              flush=True)
        if result.returncode != 0:
            raise MeasureError(f"session {label} ended with exit {result.returncode}, see {base}.log")
    return read_session(base + ".txt", parts.split())


def read_session(path, parts):
    """Return {section: [lines]} of a session report, failing on a missing file, section or end."""
    if not os.path.exists(path):
        raise MeasureError(f"missing session report {path}")
    with open(path) as file:
        lines = file.read().split("\n")
    while lines and not lines[-1].strip():
        lines.pop()
    if not lines or not lines[0].startswith("session "):
        raise MeasureError(f"session report {path} has no head line")
    if lines[-1] != "done":
        raise MeasureError(f"session report {path} ends early")
    sections = {}
    current = closing = None
    for line in lines[1:-1]:
        if current is None:
            words = line.split()
            if len(words) < 2 or words[0] != "begin":
                raise MeasureError(f"unparsed line in {path}: {line}")
            current = " ".join(words[1:])
            if current in sections:
                raise MeasureError(f"section {current} twice in {path}")
            sections[current] = []
            closing = "end " + (" ".join(words[1:3]) if words[1] == "path" else current)
        elif line == closing:
            current = None
        else:
            sections[current].append(line)
    if current is not None:
        raise MeasureError(f"section {current} of {path} has no end")
    wanted = [part for part in parts if part in ("tree", "power", "hold")]
    for part in wanted:
        if part not in sections:
            raise MeasureError(f"no {part} section in {path}")
    return sections


def spef_copy(arguments, reading):
    return os.path.join(arguments.out, f"{arguments.name}.{reading}.spef")


def make_copies(arguments):
    for reading, factor in (("early", arguments.early), ("late", arguments.late)):
        coupling_spef.scale(arguments.spef, spef_copy(arguments, reading), factor)
    print(f"clock_report: {arguments.name} bound copies of {arguments.spef} written", flush=True)


# Report figures

def number(text, source, line):
    try:
        value = float(text)
    except ValueError:
        raise MeasureError(f"unparsed number in {source}: {line}") from None
    if abs(value) > 1e20:
        raise MeasureError(f"no timing at a pin in {source}: {line}")
    return value


def read_tree(lines, source):
    root = None
    sinks = []
    for line in lines:
        words = line.split()
        if words[:1] == ["root"] and len(words) == 4:
            root = (words[1], number(words[3], source, line))
        elif words[:1] == ["sink"] and len(words) == 5:
            sinks.append((words[1], words[2], number(words[3], source, line), number(words[4], source, line)))
        else:
            raise MeasureError(f"unparsed line in {source}: {line}")
    if root is None or not sinks:
        raise MeasureError(f"no root driver or no sinks in {source}")
    return root, sinks


def read_power(lines, source):
    groups = {}
    for line in lines:
        words = line.split()
        if len(words) == 6 and words[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            groups[words[0]] = [number(word, source, line) for word in words[1:5]]
        elif not (words[:1] in (["Group"], ["Power"]) or set(line.strip()) == {"-"}
                  or (words and all(word.endswith("%") for word in words))):
            raise MeasureError(f"unparsed line in the power report of {source}: {line}")
    for group in ("Clock", "Total"):
        if group not in groups:
            raise MeasureError(f"no {group} row in the power report of {source}")
        if groups[group][3] <= 0:
            raise MeasureError(f"{group} power of {source} is not positive")
    return groups


def spread(values):
    return min(values), statistics.fmean(values), max(values), max(values) - min(values)


def tree_rows(arguments, trees_by_corner, view_paths):
    """Return the rows of the insertion table: segment, pins and the figure at each corner."""
    rows = []
    root = {corner: trees_by_corner[corner][0] for corner in CORNERS}
    rows.append((f"port to the root driver's output ({root['SS'][0]})", 1,
                 *(ps(root[corner][1]) for corner in CORNERS)))

    def group(label, pick, names):
        values = {corner: [sink[2] for sink in trees_by_corner[corner][1] if pick(sink)] for corner in CORNERS}
        if not values["SS"]:
            raise MeasureError(f"no sinks for {label}")
        figures = {corner: spread(values[corner]) for corner in CORNERS}
        for index, name in enumerate(names):
            position = (1, 0, 2, 3)[index]
            rows.append((f"{label}, {name}", len(values["SS"]) if index == 0 else "",
                         *(ps(figures[corner][position]) for corner in CORNERS)))
        return figures

    if arguments.block_master:
        def is_block(sink):
            return sink[1] == arguments.block_master

        pins = group("tile clock pins", is_block, ("mean", "earliest", "latest", "spread"))
        slews = {corner: statistics.fmean(sink[3] for sink in trees_by_corner[corner][1] if is_block(sink))
                 for corner in CORNERS}
        rows.append(("tile clock pins, mean slew", "", *(ps(slews[corner]) for corner in CORNERS)))
        view = {corner: view_insertion(view_paths[corner], arguments.clock, slews[corner]) for corner in CORNERS}
        rows.append(("tile view's insertion, min", "", *(ps(view[corner][0]) for corner in CORNERS)))
        rows.append(("tile view's insertion, max", "", *(ps(view[corner][1]) for corner in CORNERS)))
        rows.append(("tile registers, mean pin and view's min", "",
                     *(ps(pins[corner][1] + view[corner][0]) for corner in CORNERS)))
        rows.append(("tile registers, mean pin and view's max", "",
                     *(ps(pins[corner][1] + view[corner][1]) for corner in CORNERS)))

    registers = [sink for sink in trees_by_corner["SS"][1] if sink[1] != arguments.block_master]
    for name in sorted({hold_cells.unit(sink[0]) for sink in registers}):
        group(name, lambda sink, name=name: sink[1] != arguments.block_master and hold_cells.unit(sink[0]) == name,
              ("mean", "earliest", "latest", "skew"))
    group("all registers", lambda sink: sink[1] != arguments.block_master, ("mean", "earliest", "latest", "skew"))
    return rows


def table(head, rows, left=(0,)):
    """Lay out a table with each column as wide as its longest cell, text columns to the left."""
    cells = [[str(cell) for cell in row] for row in [head, *rows]]
    widths = [max(len(row[column]) for row in cells) for column in range(len(head))]

    def line(row):
        return "  ".join(cell.ljust(width) if column in left else cell.rjust(width)
                         for column, (cell, width) in enumerate(zip(row, widths))).rstrip()

    return [line(cells[0]), "  ".join("-" * width for width in widths)] + [line(row) for row in cells[1:]]


def ps(value, sign=False):
    text = f"{value:+.1f}" if sign else f"{value:.1f}"
    return "0.0" if text in ("+0.0", "-0.0") else text


def hold_sections(arguments, records, paths):
    """Return the report lines of the hold classes, with the parts of each class's worst endpoint."""
    classes = hold_cells.class_table(records, arguments.block_master)
    order = sorted(classes, key=lambda name: -classes[name]["cells"])
    masters = {}
    for record in records:
        masters[record["master"]] = masters.get(record["master"], 0) + 1
    lines = [f"Hold cells ({hold_cells.HOLD_PREFIX}*): {len(records)}, "
             + ", ".join(f"{master} {count}" for master, count in sorted(masters.items(), key=lambda item: -item[1])),
             "Each cell is classed by the start and end of the worst hold path through it at FF on the nominal wires",
             f"({sum(record.get('found') == 'listed' for record in records)} found among the worst paths of each "
             f"endpoint, {sum(record.get('found') == 'through' for record in records)} timed one by one, "
             f"{sum(record['slack'] is None for record in records)} on no timed path).",
             ""]
    rows = []
    for name in order:
        entry = classes[name]
        worst = entry["worst"]
        rows.append((name, entry["cells"], len(entry["endpoints"]), ps(worst["slack"]) if worst else "-",
                     worst["end"] if worst else "-"))
    lines += table(("class", "cells", "endpoints", "worst slack", "worst endpoint"), rows, left=(0, 4))

    lines += ["",
              "Hold need of each class's worst endpoint at FF, ps. Launch and capture are the clock arrivals",
              "with the derates, margin is the library hold time or the output delay, derates is the derates'",
              "share of the two clocks (the same path timed without them), data runs from the launch clock pin",
              "without the hold cells, and hold cells gives their delay with the wire into each (their number).",
              ""]
    rows = []
    for name in order:
        if name not in paths:
            continue
        nominal, underated = paths[name]["nominal"], paths[name]["underated"]
        derate = (nominal["capture"] - underated["capture"]) + (underated["launch"] - nominal["launch"])
        rows.append((name, ps(nominal["slack"]), ps(nominal["launch"]), ps(nominal["capture"]), ps(nominal["crpr"]),
                     ps(nominal["uncertainty"]), ps(nominal["margin"]), ps(derate),
                     ps(nominal["data"] - nominal["hold_delay"]),
                     f"{ps(nominal['hold_delay'])} ({nominal['hold_cells']})"))
    lines += table(("class", "slack", "launch", "capture", "CRPR", "uncertainty", "margin", "derates", "data",
                    "hold cells"), rows)

    lines += ["", f"The same paths on the crosstalk bound (coupling x{arguments.early:g} early, "
              f"x{arguments.late:g} late), change against the nominal wires, ps", ""]
    rows = []
    for name in order:
        if name not in paths:
            continue
        nominal, bound = paths[name]["nominal"], paths[name]["bound"]
        note = "" if bound["launch_pin"] == nominal["launch_pin"] else bound["launch_pin"]
        rows.append((name, ps(bound["slack"]), ps(bound["slack"] - nominal["slack"], True),
                     ps(bound["launch"] - nominal["launch"], True), ps(bound["capture"] - nominal["capture"], True),
                     ps(bound["crpr"] - nominal["crpr"], True), ps(bound["data"] - nominal["data"], True), note))
    lines += table(("class", "slack", "change", "launch", "capture", "CRPR", "data", "launch clock moved to"), rows,
                   left=(0, 7))

    lines += ["", "Worst path of each class:"]
    for name in order:
        if name in paths:
            nominal = paths[name]["nominal"]
            lines.append(f"  {name}: {nominal['start']} to {nominal['end']}, launch clock at {nominal['launch_pin']}, "
                         f"capture clock at {nominal['capture_pin']}")
    return lines


def check_sinks(trees, clock, sinks, source):
    """Fail when the tree traced in the layout and the timer's clock sinks differ."""
    traced = {sink[0] for sink in trees[clock]["sinks"]}
    timed = {sink[0] for sink in sinks}
    if traced != timed:
        missing = sorted(timed - traced)[:1] + sorted(traced - timed)[:1]
        raise MeasureError(f"layout traces {len(traced)} sinks of {clock}, {source} times {len(timed)}, "
                           f"such as {missing[0]}")


def follow_worst(arguments, records):
    """Report each class's worst path again on the nominal wires, without the derates, and on the bound."""
    classes = hold_cells.class_table(records, arguments.block_master)
    follow = [(name, entry["worst"]) for name, entry in sorted(classes.items()) if entry["worst"]]
    if not follow:
        return {}
    follow_path = os.path.join(arguments.out, f"{arguments.name}_follow.txt")
    with open(follow_path, "w") as file:
        for index, (name, worst) in enumerate(follow):
            file.write(f"path {index} {worst['start']} {worst['output']} {worst['end']}\n")
    with concurrent.futures.ThreadPoolExecutor(min(2, arguments.jobs)) as pool:
        nominal = pool.submit(run_session, arguments, "ff_nominal", "FF", "follow underated", "nominal", follow_path)
        bound = pool.submit(run_session, arguments, "ff_bound", "FF", "follow", "bound", follow_path)
        readings = {"ff_nominal": nominal.result(), "ff_bound": bound.result()}

    paths = {}
    for index, (name, worst) in enumerate(follow):
        paths[name] = {}
        for reading, label, kind in (("nominal", "ff_nominal", "derated"), ("underated", "ff_nominal", "underated"),
                                     ("bound", "ff_bound", "derated")):
            key = f"path {index} {kind}"
            source = f"{session_base(arguments, label)}.txt"
            if key not in readings[label]:
                raise MeasureError(f"no {key} section for {name} in {source}")
            try:
                paths[name][reading] = hold_cells.parse_path("\n".join(readings[label][key]), f"{source}, {key}")
            except hold_cells.ParseError as error:
                raise MeasureError(str(error)) from None
        if abs(paths[name]["nominal"]["slack"] - worst["slack"]) > 0.01:
            raise MeasureError(f"worst path of {name} timed again at {paths[name]['nominal']['slack']:.3f} ps, "
                               f"not {worst['slack']:.3f} ps")
    return paths


def layout_lines(arguments, trees, clock_wires):
    """Return the report lines of the levels, cells and wire of the tree."""
    tree = trees[arguments.clock]
    lines = ["Levels from the port to each sink, counting buffers, inverters and clock gates"]
    rows = []
    kinds = [("registers", lambda sink: sink[1] != arguments.block_master)]
    if arguments.block_master:
        kinds.append(("tile clock pins", lambda sink: sink[1] == arguments.block_master))
    for label, test in kinds:
        members = [sink for sink in tree["sinks"] if test(sink)]
        if not members:
            raise MeasureError(f"no {label} on the tree of {arguments.clock}")
        depths = [sink[2] for sink in members]
        gates = [sink[3] for sink in members]
        rows.append((label, len(members), min(depths), max(depths), f"{min(gates)} to {max(gates)}"))
    lines += table(("sinks", "count", "min", "max", "clock gates"), rows)
    histogram = {}
    for sink in tree["sinks"]:
        histogram[sink[2]] = histogram.get(sink[2], 0) + 1
    lines.append("levels: " + ", ".join(f"{depth}: {count}" for depth, count in sorted(histogram.items())))

    lines += ["", f"Cells of the {arguments.clock} tree by type"]
    counts = {}
    for master in tree["cells"].values():
        counts[master] = counts.get(master, 0) + 1
    rows = [(master, count) for master, count in sorted(counts.items(), key=lambda item: (-item[1], item[0]))]
    rows.append(("total", len(tree["cells"])))
    lines += table(("cell", "count"), rows)

    lines += ["", "Clock wire by layer (nets with USE CLOCK), um"]
    owners = {net: port for port, members in trees.items() for net in members["nets"]}
    columns = sorted(trees, key=lambda port: (port != arguments.clock, port))
    if any(net not in owners for net in clock_wires):
        columns.append("other")
    layers = sorted({layer for wires in clock_wires.values() for layer in wires}, key=lambda layer: (len(layer), layer))
    sums = {column: {layer: 0.0 for layer in layers} for column in columns}
    for net, wires in clock_wires.items():
        for layer, length in wires.items():
            sums[owners.get(net, "other")][layer] += length
    rows = [(layer, *(f"{sums[column][layer]:.1f}" for column in columns)) for layer in layers]
    rows.append(("total", *(f"{sum(sums[column].values()):.1f}" for column in columns)))
    lines += table(("layer", *columns), rows)
    unmarked = [net for port in trees for net in trees[port]["nets"] if net not in clock_wires]
    lines.append(f"tree nets without USE CLOCK: {len(unmarked)}")
    return lines


def power_lines(arguments, power):
    lines = [f"Power at TT, W, with the activity that the timer propagates from {arguments.toggle_rate:g} toggles",
             "a cycle on every data input (duty 0.5), the clocks from their periods and every clock gate open.",
             "The repository holds no workload activity, so the total is not the workload's.",
             ""]
    rows = [(group, *(f"{value:.4e}" for value in power[group]), f"{power[group][3] / power['Total'][3]:.1%}")
            for group in ("Sequential", "Combinational", "Clock", "Macro", "Total") if group in power]
    lines += table(("group", "internal", "switching", "leakage", "total", "share"), rows)
    lines.append(f"clock share {power['Clock'][3] / power['Total'][3]:.1%}: {power['Clock'][3] * 1e3:.3f} of "
                 f"{power['Total'][3] * 1e3:.3f} mW")
    return lines


def measure(arguments):
    """Run the sessions and return the report lines."""
    for path in [arguments.def_path, arguments.script, arguments.netlist, arguments.spef, arguments.sdc,
                 *arguments.macro_libs]:
        if not arguments.sessions and not os.path.exists(path):
            raise MeasureError(f"missing input {path}")
    view_paths = {}
    if arguments.block_master:
        if not arguments.macro_libs or not arguments.macro_libs[0].endswith("_ss.lib"):
            raise MeasureError(f"no SS timing view (*_ss.lib) of {arguments.block_master}")
        view_paths = {corner: arguments.macro_libs[0].replace("_ss.lib", f"_{corner.lower()}.lib")
                      for corner in CORNERS}
    masters, nets, clock_wires = read_layout(arguments.def_path)
    trees = clock_trees(masters, nets, clock_wires)
    if arguments.clock not in trees:
        raise MeasureError(f"no clock net from port {arguments.clock} in {arguments.def_path}")
    layout_holds = sorted(name for name in masters if name.startswith(hold_cells.HOLD_PREFIX))
    print(f"clock_report: {arguments.name}: {len(clock_wires)} clock nets, {len(trees[arguments.clock]['sinks'])} "
          f"sinks of {arguments.clock}, {len(layout_holds)} hold cells in the layout", flush=True)

    # Time the tree, power and hold paths, and write the bound copies meanwhile
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        copies = None if arguments.sessions else pool.submit(make_copies, arguments)
        first = {corner: pool.submit(run_session, arguments, corner.lower(), corner, parts, "nominal")
                 for corner, parts in FIRST_SESSIONS}
        sessions = {corner: future.result() for corner, future in first.items()}
        if copies:
            copies.result()

    # Check the sessions against the layout
    trees_by_corner = {}
    for corner in CORNERS:
        source = session_base(arguments, corner.lower()) + ".txt"
        trees_by_corner[corner] = read_tree(sessions[corner]["tree"], source)
        check_sinks(trees, arguments.clock, trees_by_corner[corner][1], source)
    power = read_power(sessions["TT"]["power"], session_base(arguments, "tt") + ".txt")
    try:
        records = hold_cells.read_hold_lines(sessions["FF"]["hold"], session_base(arguments, "ff") + ".txt")
    except hold_cells.ParseError as error:
        raise MeasureError(str(error)) from None
    if sorted(record["cell"] for record in records) != layout_holds:
        raise MeasureError(f"the layout has {len(layout_holds)} hold cells and the timer {len(records)}")
    paths = follow_worst(arguments, records)

    lines = [f"Clock tree of {arguments.design}, clock {arguments.clock}", "",
             f"layout {arguments.def_path}", f"netlist {arguments.netlist}", f"wires {arguments.spef}",
             f"constraints {arguments.sdc}", ""]
    lines += layout_lines(arguments, trees, clock_wires)
    lines += ["", f"Insertion delay of {arguments.clock}, ps: late arrival of the rising edge without the derates", ""]
    lines += table(("segment", "pins", "SS", "TT", "FF"), tree_rows(arguments, trees_by_corner, view_paths))
    if arguments.block_master:
        lines.append(f"The tile view's insertion is the min and max_clock_tree_path arcs of pin {arguments.clock} in "
                     f"{view_paths['SS'].replace('_ss.lib', '_<corner>.lib')}, at the pins' mean slew.")
    lines += [""] + power_lines(arguments, power)
    lines += [""] + hold_sections(arguments, records, paths)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Measure a level's clock tree, clock power and hold cells")
    parser.add_argument("--name", required=True, help="tile or top, the prefix of the session files")
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True, help="sign-off's extraction of the level")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--macro-libs", nargs="*", default=[], help="SS views of the blocks inside")
    parser.add_argument("--block-master", default="")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--toggle-rate", type=float, default=0.1, help="toggles a cycle on the data inputs")
    parser.add_argument("--early", type=float, default=0.0, help="coupling factor on early arrivals")
    parser.add_argument("--late", type=float, default=2.0, help="coupling factor on late arrivals")
    parser.add_argument("--timer", default="sta -no_splash -exit", help="command that runs a Tcl script in the timer")
    parser.add_argument("--script", default="flow/common/clock_report.tcl")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a session may take")
    parser.add_argument("--sessions", help="folder of earlier session reports to read instead of timing again")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    report_path = os.path.join(arguments.out, f"{arguments.name}_clock.rpt")
    if os.path.exists(report_path):
        os.remove(report_path)
    try:
        lines = measure(arguments)
    except (MeasureError, OSError, ValueError) as error:
        print(f"clock_report: FAIL: {error}", file=sys.stderr)
        return 1
    finally:
        for reading in ("early", "late"):
            if not arguments.sessions and os.path.exists(spef_copy(arguments, reading)):
                os.remove(spef_copy(arguments, reading))
    with open(report_path, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"clock_report: {arguments.name} report written to {report_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
