"""DEF, LEF and settings readers."""

import glob
import gzip
import os
import re


def _statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


class Def:
    """Die, rows, components, pins and net connections of one DEF file."""

    def __init__(self, path):
        self.units = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        section = None
        body = []
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.units = int(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                        self.die = (numbers[0], numbers[1], numbers[2], numbers[3])
                    elif words[0] == "ROW":
                        self.rows.append((int(words[3]), int(words[4]), words[5], int(words[7])))
                    elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                        section = words[0]
                        body = []
                elif words[0] == "END" and words[1] == section:
                    self._read_section(section, body)
                    section = None
                else:
                    body.append(line.strip())

    def _read_section(self, section, body):
        for statement in _statements(body):
            words = statement.replace("(", " ( ").replace(")", " ) ").split()
            if words[0] != "-":
                continue
            if section == "COMPONENTS":
                name, master = words[1], words[2]
                place = None
                status = None
                for index, word in enumerate(words):
                    if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                        status = word
                        place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                self.components[name] = {"master": master, "status": status, "place": place}
            elif section == "PINS":
                name = words[1]
                pin = {"net": words[words.index("NET") + 1] if "NET" in words else name,
                       "direction": words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None,
                       "layer": None, "place": None, "use": None}
                if "USE" in words:
                    pin["use"] = words[words.index("USE") + 1]
                if "LAYER" in words:
                    pin["layer"] = words[words.index("LAYER") + 1]
                for index, word in enumerate(words):
                    if word in ("PLACED", "FIXED", "COVER"):
                        pin["place"] = (int(words[index + 2]), int(words[index + 3]))
                self.pins.setdefault(name, pin)
            elif section == "NETS":
                name = words[1]
                connections = []
                index = 2
                while index < len(words) and words[index] == "(":
                    connections.append((words[index + 1], words[index + 2]))
                    index += 4
                self.nets[name] = connections

    def um(self, value):
        return value / self.units


class Cells:
    """Sizes and pin directions of the kit's cells and of macros."""

    def __init__(self, paths):
        self.size = {}
        self.directions = {}
        self.classes = {}
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                macro = None
                pin = None
                for line in handle:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "MACRO":
                        macro = words[1]
                        self.directions[macro] = {}
                    elif macro and words[0] == "CLASS" and pin is None:
                        self.classes[macro] = " ".join(words[1:]).rstrip(" ;")
                    elif macro and words[0] == "SIZE":
                        self.size[macro] = (float(words[1]), float(words[3]))
                    elif macro and words[0] == "PIN":
                        pin = words[1]
                    elif macro and pin and words[0] == "DIRECTION":
                        self.directions[macro][pin] = words[1]
                    elif macro and pin and words[:2] == ["END", pin]:
                        pin = None
                    elif macro and words[:2] == ["END", macro]:
                        macro = None


def kit_lefs(platform_dir):
    lef_dir = os.path.join(platform_dir, "lef")
    return sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))


def read_settings(path):
    """Return the exported variables of a make include such as flow/topo_tile/config.mk."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings
