#!/usr/bin/env python3
"""ECO reserve check"""

import argparse
import collections
import os
import re
import sys
import time

from check_report import Report, run

SPARE = re.compile(r"^spare_i(\d+)_(.*)$")
GATE = re.compile(r"^g\d+$")
FLOP = re.compile(r"^ff_(.+)_(\d+)$")
REGISTER = re.compile(r"^(SDFH|DFF)")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
TURNED = ("E", "W", "FE", "FW")
PLACEMENTS = ("PLACED", "FIXED", "COVER", "FIRM")
COMPONENT_KEYS = ("SOURCE", "WEIGHT", "HALO", "ROUTEHALO", "REGION", "PROPERTY", "EEQMASTER", "MASKSHIFT", "GENERATE",
                  "FOREIGN")

# Cells that a trace may pass: clock and scan-enable trees, and the scan links between flops
TREE_CELLS = ("BUF", "INV", "CKINV")
INVERTERS = ("INV", "CKINV")
# Scan links as the project's chain tracer (check_floorplan.py) takes them: timing repair puts inverter pairs on them,
# and may move a scan input behind functional inverters that carry the same value
LINK_CELLS = ("BUF", "HB", "INV", "CKINV")

# Sections of a DEF that end with an END line, read or skipped whole
DEF_SECTIONS = ("PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS",
                "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS")
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")

SETTINGS = ("SPARE_GATES", "SPARE_FLOPS", "SPARE_FLOP", "SPARE_TIE_LO", "SPARE_TIE_HI", "SPARE_REACH", "SPARE_MIN_PCT")


class Unparsed(ValueError):
    """A line of an input that the check does not understand."""


def need_file(path, role):
    if not os.path.isfile(path):
        raise FileNotFoundError(f"missing {role} {path}")


# Settings

def read_spare_settings(path):
    """Return the SPARE_* variables of a make include, with backslash continuations joined, checked and split."""
    need_file(path, "settings file")
    with open(path) as handle:
        lines = handle.read().split("\n")
    raw = {}
    number = 0
    while number < len(lines):
        start = number + 1
        text = lines[number]
        number += 1
        while text.endswith("\\") and number < len(lines):
            text = text[:-1] + " " + lines[number]
            number += 1
        text = text.split("#")[0].strip()
        if not re.match(r"(export\s+)?SPARE_", text):
            continue
        match = re.fullmatch(r"(?:export\s+)?(SPARE_\w+)\s*([:?+]?=)\s*(.*)", text)
        if not match or "$" in match.group(3):
            raise Unparsed(f"{path}:{start}: unparsed line: {text}")
        name, operator, value = match.groups()
        if operator == "+=":
            raw[name] = f"{raw.get(name, '')} {value}"
        elif operator != "?=" or name not in raw:
            raw[name] = value
    missing = [name for name in SETTINGS if not raw.get(name, "").split()]
    if missing:
        raise ValueError(f"{path} gives no {', '.join(missing)}")

    def pairs(name):
        words = raw[name].split()
        if len(words) % 2 or not all(re.fullmatch(r"[1-9]\d*", count) for count in words[1::2]):
            raise Unparsed(f"{path}: unparsed {name}, wanted name and count pairs: {raw[name].strip()}")
        return [(item, int(count)) for item, count in zip(words[::2], words[1::2])]

    def number_of(name):
        try:
            return float(raw[name])
        except ValueError:
            raise Unparsed(f"{path}: unparsed {name}, wanted a number: {raw[name].strip()}") from None

    def word(name):
        words = raw[name].split()
        if len(words) != 1:
            raise Unparsed(f"{path}: unparsed {name}, wanted one cell: {raw[name].strip()}")
        return words[0]

    settings = {"gates": pairs("SPARE_GATES"), "flops": pairs("SPARE_FLOPS"), "flop": word("SPARE_FLOP"),
                "tie_lo": word("SPARE_TIE_LO"), "tie_hi": word("SPARE_TIE_HI"), "reach": number_of("SPARE_REACH"),
                "min_pct": number_of("SPARE_MIN_PCT"), "grid": None}
    clocks = [clock for clock, _ in settings["flops"]]
    if len(set(clocks)) != len(clocks):
        raise Unparsed(f"{path}: SPARE_FLOPS names a clock twice: {raw['SPARE_FLOPS'].strip()}")
    grid = raw.get("SPARE_ISLAND_GRID", "").split()
    if grid:
        if len(grid) != 2 or not all(re.fullmatch(r"[1-9]\d*", value) for value in grid):
            raise Unparsed(f"{path}: unparsed SPARE_ISLAND_GRID, wanted columns and rows: {' '.join(grid)}")
        settings["grid"] = (int(grid[0]), int(grid[1]))
    return settings


# Cells

class Cells:
    """Class, size and signal pins (direction) of each macro of the LEF files."""

    def __init__(self, paths):
        self.classes = {}
        self.size = {}
        self.pins = {}
        for path in paths:
            need_file(path, "LEF file")
            self._read(path)

    def _read(self, path):
        macro = None
        pin = None
        direction = None
        use = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split("#")[0].replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    if len(words) < 2:
                        raise Unparsed(f"{path}:{number}: unparsed line: {line.strip()}")
                    macro = words[1]
                    self.pins[macro] = {}
                    self.classes[macro] = ""
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    self.classes[macro] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE" and pin is None:
                    try:
                        if words[2] != "BY":
                            raise ValueError
                        self.size[macro] = (float(words[1]), float(words[3]))
                    except (IndexError, ValueError):
                        raise Unparsed(f"{path}:{number}: unparsed line: {line.strip()}") from None
                elif words[0] == "PIN" and pin is None:
                    pin, direction, use = words[1], None, None
                elif pin and words[0] == "DIRECTION":
                    if len(words) < 2 or words[1] not in ("INPUT", "OUTPUT", "INOUT", "FEEDTHRU"):
                        raise Unparsed(f"{path}:{number}: unparsed line: {line.strip()}")
                    direction = words[1]
                elif pin and words[0] == "USE":
                    use = words[1] if len(words) > 1 else None
                elif pin and words[:2] == ["END", pin]:
                    if use not in ("POWER", "GROUND"):
                        # Tie cells give their one signal pin no direction: it drives
                        if direction is None and self.classes[macro] in ("CORE TIEHIGH", "CORE TIELOW"):
                            direction = "OUTPUT"
                        self.pins[macro][pin] = direction
                    pin = None
                elif pin is None and words[:2] == ["END", macro]:
                    macro = None

    def is_block(self, master):
        return self.classes.get(master, "").startswith("BLOCK")

    def inputs(self, master):
        return [pin for pin, direction in self.pins.get(master, {}).items() if direction == "INPUT"]

    def outputs(self, master):
        return [pin for pin, direction in self.pins.get(master, {}).items() if direction == "OUTPUT"]


# Layout

class Layout:
    """Design name, unit, components, pins and net connections of a DEF, read strictly."""

    def __init__(self, path, nets=True):
        need_file(path, "layout")
        self.path = path
        self.design = None
        self.units = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.net_of = {}
        wanted = ("COMPONENTS", "PINS") + (("NETS",) if nets else ())
        found = set()
        section = None
        skipping = False
        statement = []
        start = 0
        wiring = False
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "DESIGN" and len(words) >= 2:
                        self.design = words[1]
                    elif words[0] == "UNITS":
                        if len(words) < 4 or not words[3].isdigit():
                            raise Unparsed(f"{path}:{number}: unparsed line: {line.strip()}")
                        self.units = int(words[3])
                    elif words[0] in DEF_SECTIONS and len(words) >= 2 and words[-1] == ";":
                        section = words[0]
                        skipping = section not in wanted
                        found.add(section)
                    continue
                if skipping:
                    if words[:2] == ["END", section]:
                        section = None
                    continue
                if words[0] == "END" and not statement:
                    if words[1:2] != [section]:
                        raise Unparsed(f"{path}:{number}: unparsed line in {section}: {line.strip()[:100]}")
                    section = None
                    continue
                if not statement:
                    if words[0] != "-":
                        raise Unparsed(f"{path}:{number}: unparsed line in {section}: {line.strip()[:100]}")
                    start = number
                    wiring = False
                elif words[0] == "-":
                    raise Unparsed(f"{path}:{start}: {section} statement without an end before line {number}")
                # Routed wiring is not read; only the end of its statement matters
                if section == "NETS" and (words[0] == "NEW" or (words[0] == "+" and len(words) > 1 and words[1] in WIRING)):
                    wiring = True
                if not wiring:
                    statement.append(line)
                if line.rstrip().endswith(";"):
                    text = " ".join(statement)
                    if wiring and not text.rstrip().endswith(";"):
                        text += " ;"
                    self._statement(section, text, f"{path}:{start}")
                    statement = []
        if section is not None or statement:
            raise Unparsed(f"{path}: ends inside {section or 'a statement'}")
        missing = [name for name in wanted if name not in found]
        if missing:
            raise Unparsed(f"{path}: no {' or '.join(missing)} section")
        if self.units is None:
            raise Unparsed(f"{path}: no UNITS DISTANCE MICRONS line")
        for net, connections in self.nets.items():
            for inst, pin in connections:
                if inst != "PIN" and inst not in self.components:
                    raise Unparsed(f"{path}: net {net} reaches {inst} {pin}, an instance outside COMPONENTS")
                if inst == "PIN" and pin not in self.pins:
                    raise Unparsed(f"{path}: net {net} reaches port {pin}, which is not in PINS")

    def _statement(self, section, text, where):
        words = text.replace("(", " ( ").replace(")", " ) ").split()
        if len(words) < 3 or words[0] != "-" or words[-1] != ";":
            raise Unparsed(f"{where}: unparsed {section} statement: {text.strip()[:100]}")
        try:
            if section == "COMPONENTS":
                self._component(words)
            elif section == "PINS":
                self._pin(words)
            else:
                self._net(words)
        except (IndexError, ValueError):
            raise Unparsed(f"{where}: unparsed {section} statement: {text.strip()[:100]}") from None

    def _component(self, words):
        name, master = words[1], words[2]
        if master in ("+", ";"):
            raise ValueError
        place = None
        index = 3
        while words[index] != ";":
            if words[index] != "+":
                raise ValueError
            key = words[index + 1]
            if key in PLACEMENTS:
                if words[index + 2] != "(" or words[index + 5] != ")" or words[index + 6] not in ORIENTATIONS:
                    raise ValueError
                place = (int(words[index + 3]), int(words[index + 4]), words[index + 6])
                index += 7
            elif key == "UNPLACED":
                index += 2
            elif key in COMPONENT_KEYS:
                index += 2
                while words[index] not in ("+", ";"):
                    index += 1
            else:
                raise ValueError
        if name in self.components:
            raise ValueError
        self.components[name] = {"master": master, "place": place}

    def _pin(self, words):
        name = words[1]
        net = None
        direction = None
        for index in range(2, len(words) - 1):
            if words[index] == "+" and words[index + 1] == "NET":
                net = words[index + 2]
            elif words[index] == "+" and words[index + 1] == "DIRECTION":
                direction = words[index + 2]
        if words[2] not in ("+", ";") or net is None:
            raise ValueError
        self.pins.setdefault(name, {"net": net, "direction": direction})

    def _net(self, words):
        name = words[1]
        connections = []
        index = 2
        while words[index] == "(":
            end = words.index(")", index)
            if end - index < 3:
                raise ValueError
            connections.append((words[index + 1], words[index + 2]))
            index = end + 1
        if words[index] not in ("+", ";"):
            raise ValueError
        self.nets[name] = connections
        for connection in connections:
            self.net_of[connection] = name

    def um(self, value):
        return value / self.units

    def box(self, cells, name):
        """Box of a placed instance in database units, or None."""
        item = self.components[name]
        if item["place"] is None:
            return None
        x, y, orientation = item["place"]
        width, height = cells.size[item["master"]]
        if orientation in TURNED:
            width, height = height, width
        return (x, y, x + round(width * self.units), y + round(height * self.units))


# Netlist

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
DECLARATIONS = ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor")


def verilog_name(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    """Return each module's instances (name to cell) of a structural Verilog netlist, read strictly."""
    need_file(path, "netlist")
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = [(match.group(0), match.start()) for match in VERILOG_TOKEN.finditer(text)]

    def fail(position, what):
        line = text.count("\n", 0, position) + 1
        raise Unparsed(f"{path}:{line}: unparsed {what}: {text[position:position + 80].splitlines()[0]}")

    def until_semicolon(index):
        while index < len(tokens) and tokens[index][0] != ";":
            index += 1
        if index == len(tokens):
            fail(tokens[-1][1], "statement without an end")
        return index + 1

    modules = {}
    instances = None
    index = 0
    while index < len(tokens):
        word, position = tokens[index]
        if instances is None:
            if word != "module" or index + 1 >= len(tokens):
                fail(position, "line outside a module")
            instances = modules.setdefault(verilog_name(tokens[index + 1][0]), {})
            index = until_semicolon(index)
        elif word == "endmodule":
            instances = None
            index += 1
        elif word in DECLARATIONS or word == "assign":
            index = until_semicolon(index)
        elif re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*", word) and index + 2 < len(tokens) \
                and re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*", tokens[index + 1][0]) and tokens[index + 2][0] == "(":
            cell, name = word, verilog_name(tokens[index + 1][0])
            index += 3
            # Named connections only: .PIN(expression), separated by commas
            try:
                while tokens[index][0] != ")":
                    if tokens[index][0] != "." or tokens[index + 2][0] != "(":
                        fail(tokens[index][1], f"connection of {name}")
                    depth = 0
                    index += 2
                    while True:
                        if tokens[index][0] == "(":
                            depth += 1
                        elif tokens[index][0] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        elif tokens[index][0] == ";":
                            fail(tokens[index][1], f"connection of {name}")
                        index += 1
                    index += 1
                    if tokens[index][0] == ",":
                        index += 1
            except IndexError:
                raise Unparsed(f"{path}: ends inside instance {name}") from None
            if index + 1 >= len(tokens) or tokens[index + 1][0] != ";":
                fail(tokens[min(index + 1, len(tokens) - 1)][1], f"end of instance {name}")
            if name in instances:
                fail(position, f"second instance named {name}")
            instances[name] = cell
            index += 2
        else:
            fail(position, "statement")
    if instances is not None:
        raise Unparsed(f"{path}: ends inside a module")
    return modules


# Connectivity

def drivers(layout, cells, net):
    """The ports and output pins that drive a net."""
    found = []
    for inst, pin in layout.nets.get(net, []):
        if inst == "PIN":
            if layout.pins.get(pin, {}).get("direction") == "INPUT":
                found.append((inst, pin))
        elif inst in layout.components:
            if cells.pins.get(layout.components[inst]["master"], {}).get(pin) == "OUTPUT":
                found.append((inst, pin))
    return found


def trace_back(layout, cells, net, passable):
    """Follow a net back through the passable cells (input A) to the first driver that is not one.

    Returns the end (instance or 'PIN', pin), the cells passed and an error text, which is empty on success."""
    passed = []
    for _ in range(256):
        if net is None:
            return None, passed, "unconnected"
        found = drivers(layout, cells, net)
        if len(found) != 1:
            return None, passed, f"{net} with {len(found)} drivers"
        inst, pin = found[0]
        if inst == "PIN":
            return found[0], passed, ""
        master = layout.components[inst]["master"]
        if master.startswith(passable):
            passed.append(inst)
            net = layout.net_of.get((inst, "A"))
            continue
        return found[0], passed, ""
    return None, passed, "a loop"


def scan_loads(layout, cells, flop, net):
    """Follow a flop's output forward through buffers, inverters and hold cells; return the scan inputs and other loads."""
    scan = []
    other = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in layout.nets.get(current, []):
            if inst == "PIN":
                if pin.startswith("scan_out") and layout.pins.get(pin, {}).get("direction") == "OUTPUT":
                    scan.append(f"port {pin}")
                else:
                    other.append(f"port {pin}")
                continue
            master = layout.components[inst]["master"]
            direction = cells.pins.get(master, {}).get(pin)
            if direction == "OUTPUT" or (inst == flop and pin == "QN"):
                continue
            if inst != flop and pin == "SI" and master.startswith("SDFH"):
                scan.append(f"{inst} SI")
            elif cells.is_block(master) and pin.startswith("scan_in"):
                scan.append(f"{inst} {pin}")
            elif pin == "A" and master.startswith(LINK_CELLS):
                pending.append(layout.net_of.get((inst, "Y")))
            else:
                other.append(f"{inst} {pin}")
    return scan, other


def chain_source(layout, cells, flop, net):
    """Follow a flop's scan input back through buffers, inverters and hold cells to the chain.

    Returns an error text, empty if the input is on a chain, and the cells passed whose outputs also drive logic."""
    end, passed, error = trace_back(layout, cells, net, LINK_CELLS)
    shared = [inst for inst in passed if len(layout.nets.get(layout.net_of.get((inst, "Y")), [])) > 2]
    if error:
        return error, shared
    inst, pin = end
    if inst == "PIN":
        return ("" if pin.startswith("scan_in") else f"driven by port {pin}"), shared
    master = layout.components[inst]["master"]
    if inst != flop and pin == "QN" and master.startswith("SDFH"):
        return "", shared
    if cells.is_block(master) and pin.startswith("scan_out"):
        return "", shared
    return f"driven by {inst} {pin} ({master})", shared


# The check

def such_as(problems):
    return f", such as {problems[0]}" if problems else ""


def count_text(counter):
    return ", ".join(f"{count} {name}" for name, count in sorted(counter.items())) or "none"


def main():
    parser = argparse.ArgumentParser(description="Check the ECO reserve of a final layout")
    parser.add_argument("--def", dest="layout", required=True, help="final layout")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--settings", required=True, help="the level's flow settings with the SPARE_* variables")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files, and the blocks' abstracts at the top")
    parser.add_argument("--report", help="file for the report")
    args = parser.parse_args()
    return run(lambda report: check(args, report), Report("spares", args.report))


def check(args, report):
    for path, role in [(args.layout, "layout"), (args.netlist, "netlist"), (args.settings, "settings file")] \
            + [(path, "LEF file") for path in args.lef]:
        need_file(path, role)
    settings = read_spare_settings(args.settings)
    report.say(f"settings from {args.settings}: {sum(count for _, count in settings['gates'])} gates an island, flops "
               + ", ".join(f"{clock} {count}" for clock, count in settings["flops"])
               + f", reach {settings['reach']:g} um, least reserve {settings['min_pct']:g}%"
               + (f", grid {settings['grid'][0]} x {settings['grid'][1]}" if settings["grid"] else ", greedy cover"))
    cells = Cells(args.lef)
    report.say(f"{len(cells.size)} cells read from {len(args.lef)} LEF files")

    started = time.time()
    report.source(args.layout)
    layout = Layout(args.layout)
    report.say(f"{len(layout.components)} components, {len(layout.pins)} pins and {len(layout.nets)} nets of "
               f"{layout.design} read in {time.time() - started:.1f} s")
    unknown = collections.Counter(item["master"] for item in layout.components.values()
                                  if item["master"] not in cells.size)
    if unknown:
        master, count = unknown.most_common(1)[0]
        raise ValueError(f"{sum(unknown.values())} instances of {len(unknown)} masters not in the LEF files, "
                         f"such as {count} of {master}")

    # Spares by island and kind
    islands = collections.defaultdict(lambda: {"gates": [], "tie_lo": None, "tie_hi": None, "flops": [], "tag": None})
    strange = []
    spares = {name: item for name, item in layout.components.items() if name.startswith("spare_")}
    if not spares:
        report.fail(f"no spare instances (spare_*) in {args.layout}")
        return
    for name in sorted(spares):
        match = SPARE.match(name)
        if not match:
            strange.append(name)
            continue
        island = islands[int(match.group(1))]
        if island["tag"] not in (None, f"spare_i{match.group(1)}"):
            strange.append(name)
            continue
        island["tag"] = f"spare_i{match.group(1)}"
        kind = match.group(2)
        if GATE.match(kind):
            island["gates"].append(name)
        elif kind in ("tie_lo", "tie_hi") and island[kind] is None:
            island[kind] = name
        elif FLOP.match(kind):
            island["flops"].append((name, FLOP.match(kind).group(1)))
        else:
            strange.append(name)
    if not islands:
        report.fail(f"counts: {len(strange)} spare instances, none named spare_iNN_..., such as {strange[0]}")
        return
    flop_count = sum(len(island["flops"]) for island in islands.values())
    report.say(f"{len(spares)} spares in {len(islands)} islands: {sum(len(island['gates']) for island in islands.values())}"
               f" gates, {sum((island['tie_lo'] is not None) + (island['tie_hi'] is not None) for island in islands.values())}"
               f" tie cells, {flop_count} flops")
    check_counts(report, settings, layout, islands, strange)
    check_ties(report, cells, layout, islands)
    check_outputs(report, cells, layout, islands)
    check_reach(report, settings, cells, layout, islands, spares)
    check_clocks_and_scan(report, cells, layout, islands)
    check_area(report, settings, cells, layout, spares)

    started = time.time()
    report.source(args.netlist)
    modules = read_netlist(args.netlist)
    report.say(f"{len(modules)} modules read from {args.netlist} in {time.time() - started:.1f} s")
    check_netlist(report, layout, modules, spares)


def check_counts(report, settings, layout, islands, strange):
    """Gates, ties and flops of each island against the settings, and the island count."""
    wanted_gates = collections.Counter()
    for cell, count in settings["gates"]:
        wanted_gates[cell] += count
    first_clock, first_count = settings["flops"][0]
    shares = dict(settings["flops"][1:])
    for index in sorted(islands):
        island = islands[index]
        flops = collections.Counter(clock for _, clock in island["flops"])
        report.say(f"counts: island {index:02d} with {len(island['gates'])} gates, "
                   f"{(island['tie_lo'] is not None) + (island['tie_hi'] is not None)} tie cells, "
                   f"{len(island['flops'])} flops ({count_text(flops)})")

    report.check(not strange, f"counts: {len(strange)} spare instances with names outside spare_iNN_gKK, _tie_lo, "
                 f"_tie_hi and _ff_CLOCK_K" + such_as(strange))

    wrong = []
    for index in sorted(islands):
        have = collections.Counter(layout.components[name]["master"] for name in islands[index]["gates"])
        if have != wanted_gates:
            missing = wanted_gates - have
            extra = have - wanted_gates
            wrong.append(f"island {index:02d} " + " and ".join(
                part for part in (f"missing {count_text(missing)}" if missing else "",
                                  f"with {count_text(extra)} too many" if extra else "") if part))
    report.check(not wrong, f"counts: {len(islands) - len(wrong)} of {len(islands)} islands hold the "
                 f"{sum(wanted_gates.values())} gates of SPARE_GATES" + such_as(wrong))

    wrong = []
    short = set()
    for index in sorted(islands):
        island = islands[index]
        for kind, cell in (("tie_lo", settings["tie_lo"]), ("tie_hi", settings["tie_hi"])):
            name = island[kind]
            if name is None:
                wrong.append(f"island {index:02d} without {island['tag']}_{kind}")
                short.add(index)
            elif layout.components[name]["master"] != cell:
                wrong.append(f"{name} of {layout.components[name]['master']}, not {cell}")
                short.add(index)
    report.check(not wrong, f"counts: {len(islands) - len(short)} of {len(islands)} islands with a tie pair "
                 f"({settings['tie_lo']}, {settings['tie_hi']})" + such_as(wrong))

    wrong = []
    totals = collections.Counter()
    for index in sorted(islands):
        island = islands[index]
        clocks = collections.Counter(clock for _, clock in island["flops"])
        totals.update(clocks)
        for name, _ in island["flops"]:
            if layout.components[name]["master"] != settings["flop"]:
                wrong.append(f"{name} of {layout.components[name]['master']}, not {settings['flop']}")
        if clocks[first_clock] != first_count:
            wrong.append(f"island {index:02d} with {clocks[first_clock]} flops on {first_clock}, {first_count} wanted")
        for clock, count in clocks.items():
            if clock not in shares and clock != first_clock:
                wrong.append(f"island {index:02d} with {count} flops on {clock}, a clock outside SPARE_FLOPS")
            elif clock in shares and count > 1:
                wrong.append(f"island {index:02d} with {count} flops on {clock}, one wanted")
    for clock, share in shares.items():
        if totals[clock] != min(share, len(islands)):
            wrong.append(f"{totals[clock]} flops on {clock}, {min(share, len(islands))} wanted in as many islands")
    report.check(not wrong, "counts: flops "
                 + ", ".join(f"{count} on {clock}" for clock, count in sorted(totals.items()))
                 + f", all of {settings['flop']}, wanted {first_count} on {first_clock} in every island"
                 + "".join(f" and {share} on {clock} in as many islands" for clock, share in shares.items())
                 + such_as(wrong))

    numbers = sorted(islands)
    gaps = numbers != list(range(len(numbers)))
    if settings["grid"]:
        columns, rows = settings["grid"]
        report.check(len(islands) == columns * rows and not gaps,
                     f"counts: {len(islands)} islands numbered {numbers[0]:02d} to {numbers[-1]:02d}"
                     + (" with gaps" if gaps else "") + f", {columns * rows} wanted on the {columns} x {rows} grid")
    else:
        report.check(not gaps, f"counts: {len(islands)} islands numbered {numbers[0]:02d} to {numbers[-1]:02d}"
                     + (" with gaps" if gaps else "") + ", as the greedy cover chose them")


def check_ties(report, cells, layout, islands):
    """Every gate input and flop data input on its island's low net, driven by the island's tie-low cell alone."""
    wrong = []
    inputs = 0
    members = {}
    for index, island in islands.items():
        low = f"{island['tag']}_lo"
        for name in island["gates"]:
            pins = cells.inputs(layout.components[name]["master"])
            if not pins:
                wrong.append(f"{name} with no input pin in the LEF files")
            for pin in pins:
                inputs += 1
                members[(name, pin)] = low
                net = layout.net_of.get((name, pin))
                if net != low:
                    wrong.append(f"{name} {pin} on {net or 'no net'}, not {low}")
        for name, _ in island["flops"]:
            inputs += 1
            members[(name, "D")] = low
            net = layout.net_of.get((name, "D"))
            if net != low:
                wrong.append(f"{name} D on {net or 'no net'}, not {low}")
    report.check(not wrong, f"ties: {inputs - len(wrong)} of {inputs} gate and flop data inputs on their island's low "
                 f"net" + such_as(wrong))

    wrong = []
    for index, island in sorted(islands.items()):
        low = f"{island['tag']}_lo"
        if low not in layout.nets:
            wrong.append(f"no net {low}")
            continue
        found = drivers(layout, cells, low)
        tie = island["tie_lo"]
        if len(found) != 1 or found[0][0] != tie or not cells.classes.get(layout.components[tie]["master"], "") == "CORE TIELOW":
            wrong.append(f"{low} driven by " + (", ".join(" ".join(item) for item in found) or "nothing")
                         + f", not {tie or island['tag'] + '_tie_lo'} alone")
            continue
        strays = [f"{inst} {pin}" for inst, pin in layout.nets[low]
                  if (inst, pin) != found[0] and members.get((inst, pin)) != low]
        if strays:
            wrong.append(f"{low} also loads {strays[0]}")
    report.check(not wrong, f"ties: {len(islands) - len(wrong)} of {len(islands)} low nets driven by their island's "
                 f"tie-low cell alone and loading only its spares" + such_as(wrong))


def check_outputs(report, cells, layout, islands):
    """Gate outputs open, tie-high outputs open or on spare inputs, flop outputs on scan inputs only."""
    wrong = []
    count = 0
    for island in islands.values():
        for name in island["gates"]:
            for pin in cells.outputs(layout.components[name]["master"]):
                count += 1
                net = layout.net_of.get((name, pin))
                others = [" ".join(item) for item in layout.nets.get(net, []) if item != (name, pin)]
                if others:
                    wrong.append(f"{name} {pin} on {net}, which also reaches {others[0]}")
    report.check(not wrong, f"outputs: {count - len(wrong)} of {count} spare gate outputs unconnected" + such_as(wrong))

    wrong = []
    for island in islands.values():
        name = island["tie_hi"]
        if name is None:
            continue
        net = layout.net_of.get((name, "H"))
        for inst, pin in layout.nets.get(net, []) if net else []:
            if (inst, pin) == (name, "H"):
                continue
            master = layout.components.get(inst, {}).get("master", "")
            if inst == "PIN" or not inst.startswith("spare_") or pin not in cells.inputs(master):
                wrong.append(f"{name} H on {net}, which loads {inst} {pin}")
                break
    ties = sum(island["tie_hi"] is not None for island in islands.values())
    report.check(not wrong, f"outputs: {ties - len(wrong)} of {ties} tie-high cells without load or on spare inputs only"
                 + such_as(wrong))

    wrong = []
    flops = [name for island in islands.values() for name, _ in island["flops"]]
    for name in flops:
        scan, other = scan_loads(layout, cells, name, layout.net_of.get((name, "QN")))
        if other:
            wrong.append(f"{name} QN reaching {other[0]}, not a scan input")
        elif not scan:
            wrong.append(f"{name} QN reaching no scan input")
    report.check(not wrong, f"outputs: {len(flops) - len(wrong)} of {len(flops)} spare flop outputs reaching scan inputs "
                 f"only, through buffers, inverters and hold cells" + such_as(wrong))


def check_reach(report, settings, cells, layout, islands, spares):
    """Largest distance from a register to its nearest island's centre."""
    unplaced = sorted(name for name in spares if layout.components[name]["place"] is None)
    report.check(not unplaced, f"reach: {len(spares) - len(unplaced)} of {len(spares)} spares placed" + such_as(unplaced))
    centres = []
    for index, island in sorted(islands.items()):
        names = island["gates"] + [name for name, _ in island["flops"]] \
            + [name for name in (island["tie_lo"], island["tie_hi"]) if name]
        boxes = [layout.box(cells, name) for name in names]
        boxes = [box for box in boxes if box]
        if not boxes:
            continue
        x = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2
        y = (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2
        span = layout.um(max(max(box[2] for box in boxes) - min(box[0] for box in boxes),
                             max(box[3] for box in boxes) - min(box[1] for box in boxes)))
        centres.append((index, x, y))
        report.say(f"reach: island {index:02d} centre ({layout.um(x):.3f}, {layout.um(y):.3f}) um, cells within "
                   f"{span:.2f} um")
    registers = [name for name, item in layout.components.items()
                 if REGISTER.match(item["master"]) and not name.startswith("spare_")]
    unplaced = [name for name in registers if layout.components[name]["place"] is None]
    if not registers or not centres:
        report.fail(f"reach: {len(registers)} registers and {len(centres)} placed islands, nothing to measure")
        return
    report.check(not unplaced, f"reach: {len(registers) - len(unplaced)} of {len(registers)} registers placed"
                 + such_as(unplaced))
    worst = None
    for name in registers:
        box = layout.box(cells, name)
        if box is None:
            continue
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        distance, index = min((abs(x - cx) + abs(y - cy), index) for index, cx, cy in centres)
        if worst is None or distance > worst[0]:
            worst = (distance, name, index)
    distance = layout.um(worst[0])
    report.check(distance <= settings["reach"] + 1e-9,
                 f"reach: largest distance {distance:.3f} um from a register to its nearest island's centre, "
                 f"{worst[1]} to island {worst[2]:02d}, limit {settings['reach']:g} um")


def check_clocks_and_scan(report, cells, layout, islands):
    """Each flop's clock traced to its port, scan enable to scan_en, scan input to the chain."""
    flops = [(name, clock) for island in islands.values() for name, clock in island["flops"]]
    wrong = []
    depth = 0
    reached = collections.Counter()
    for name, clock in flops:
        end, passed, error = trace_back(layout, cells, layout.net_of.get((name, "CLK")), TREE_CELLS)
        inverters = sum(layout.components[inst]["master"].startswith(INVERTERS) for inst in passed)
        depth = max(depth, len(passed))
        if error:
            wrong.append(f"{name} CLK: {error}")
        elif end[0] != "PIN":
            master = layout.components[end[0]]["master"]
            what = "clock gate" if master.startswith("ICG") else "cell"
            wrong.append(f"{name} CLK through {what} {end[0]} ({master})")
        elif end[1] != clock:
            wrong.append(f"{name} CLK reaching port {end[1]}, not {clock}")
        elif inverters % 2:
            wrong.append(f"{name} CLK through an odd number of inverters ({inverters})")
        else:
            reached[clock] += 1
    report.check(not wrong and bool(flops), f"clocks: {len(flops) - len(wrong)} of {len(flops)} spare flops on their clock's "
                 f"tree ({count_text(reached)}), through up to {depth} buffers and inverters, no clock gate"
                 + such_as(wrong))

    wrong = []
    for name, _ in flops:
        end, passed, error = trace_back(layout, cells, layout.net_of.get((name, "SE")), TREE_CELLS)
        inverters = sum(layout.components[inst]["master"].startswith(INVERTERS) for inst in passed)
        if error:
            wrong.append(f"{name} SE: {error}")
        elif end[0] != "PIN":
            wrong.append(f"{name} SE driven by {end[0]} ({layout.components[end[0]]['master']}), not from scan_en")
        elif end[1] != "scan_en":
            wrong.append(f"{name} SE reaching port {end[1]}, not scan_en")
        elif inverters % 2:
            wrong.append(f"{name} SE through an odd number of inverters ({inverters})")
    report.check(not wrong, f"scan: {len(flops) - len(wrong)} of {len(flops)} spare flops with scan enable from "
                 f"scan_en through buffers and inverters" + such_as(wrong))

    wrong = []
    shared = []
    for name, _ in flops:
        error, passed = chain_source(layout, cells, name, layout.net_of.get((name, "SI")))
        if error:
            wrong.append(f"{name} SI {error}")
        elif passed:
            shared.append(f"{name} behind {passed[-1]}")
    report.check(not wrong, f"scan: {len(flops) - len(wrong)} of {len(flops)} spare flops with scan input from a scan "
                 f"flop, a scan input port or a block's scan output, through buffers, inverters and hold cells"
                 + such_as(wrong))
    if shared:
        report.say(f"scan: note, {len(shared)} spare flops take their scan input through cells that also drive logic, "
                   f"which an ECO on that logic must keep, such as {shared[0]}")


def check_area(report, settings, cells, layout, spares):
    """Spare cell area as a share of the level's own cell area."""
    own = 0.0
    left_out = collections.Counter()
    for item in layout.components.values():
        master = item["master"]
        if cells.is_block(master):
            left_out["block instances"] += 1
        elif master.startswith(PHYSICAL):
            left_out["taps, fillers and decaps"] += 1
        else:
            width, height = cells.size[master]
            own += width * height
    reserve = sum(cells.size[item["master"]][0] * cells.size[item["master"]][1] for item in spares.values())
    if own <= 0:
        report.fail("area: no own cell area")
        return
    share = 100.0 * reserve / own
    report.check(share >= settings["min_pct"] - 1e-9,
                 f"area: reserve {reserve:.3f} um2, {share:.2f}% of {own:.2f} um2 of own cells (left out "
                 f"{count_text(left_out)}), least {settings['min_pct']:g}%")


def check_netlist(report, layout, modules, spares):
    """The same spares with the same cells in the layout and the netlist."""
    if layout.design not in modules:
        report.fail(f"netlist: no module {layout.design} in the netlist, modules {', '.join(sorted(modules)) or 'none'}")
        return
    instances = modules[layout.design]
    netlist_spares = {name: cell for name, cell in instances.items() if name.startswith("spare_")}
    layout_spares = {name.replace("\\", ""): item["master"] for name, item in spares.items()}
    wrong = []
    for name, cell in sorted(layout_spares.items()):
        if name not in netlist_spares:
            wrong.append(f"{name} missing from the netlist")
        elif netlist_spares[name] != cell:
            wrong.append(f"{name} of {cell} in the layout, {netlist_spares[name]} in the netlist")
    report.check(not wrong, f"netlist: {len(layout_spares) - len(wrong)} of {len(layout_spares)} spares of the layout "
                 f"in the netlist with the same cell" + such_as(wrong))
    extra = sorted(name for name in netlist_spares if name not in layout_spares)
    report.check(not extra, f"netlist: {len(netlist_spares)} spares in the netlist, {len(extra)} of them not in the "
                 f"layout" + such_as(extra))


if __name__ == "__main__":
    sys.exit(main())
