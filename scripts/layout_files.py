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


WIRING_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
WIRING_OPTIONS = ("SHAPE", "STYLE", "MASK")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
NUMBER = re.compile(r"-?\d+(\.\d+)?$")


def _wiring(words, start):
    """Split the wiring of one net into segments of layer, point count, shape and vias."""
    segments = []
    segment = None
    wiring = False
    index = start
    while index < len(words):
        word = words[index]
        if word == "+":
            key = words[index + 1] if index + 1 < len(words) else ""
            if key in WIRING_STARTS and index + 2 < len(words):
                wiring = True
                segment = {"layer": words[index + 2], "points": 0, "shape": None, "vias": []}
                segments.append(segment)
                index += 3
            elif key in ("RECT", "POLYGON") and index + 2 < len(words):
                wiring = False
                segments.append({"layer": words[index + 2], "points": 2, "shape": key, "vias": []})
                index += 3
            elif wiring and key in WIRING_OPTIONS:
                if key == "SHAPE":
                    segment["shape"] = words[index + 2]
                index += 3
            else:
                wiring = False
                index += 2
            continue
        if not wiring:
            index += 1
            continue
        if word == "NEW":
            segment = {"layer": words[index + 1], "points": 0, "shape": None, "vias": []}
            segments.append(segment)
            index += 2
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif word == "(":
            segment["points"] += 1
            index += 1
        elif word == "RECT":
            segment["points"] = max(segment["points"], 2)
            index += 1
        elif word in (")", "*", ";", "TAPER", "VIRTUAL") or word in ORIENTATIONS or NUMBER.match(word):
            index += 1
        else:
            segment["vias"].append(word)
            index += 1
    return segments


class Def:
    """Die, rows, components, pins and net connections of one DEF file, and with wiring=True its routed layers."""

    def __init__(self, path, wiring=False):
        self.units = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.wiring = wiring
        self.vias = {}
        self.net_use = {}
        self.net_wiring = {}
        self.special_nets = {}
        sections = ("COMPONENTS", "PINS", "NETS") + (("VIAS", "SPECIALNETS") if wiring else ())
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
                    elif words[0] in sections:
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
            elif section in ("NETS", "SPECIALNETS"):
                name = words[1]
                connections = []
                index = 2
                while index < len(words) and words[index] == "(":
                    connections.append((words[index + 1], words[index + 2]))
                    index += 4
                use = words[words.index("USE") + 1] if "USE" in words else None
                if section == "NETS":
                    self.nets[name] = connections
                    if self.wiring:
                        self.net_use[name] = use
                        segments = _wiring(words, index)
                        if segments:
                            self.net_wiring[name] = (sorted({item["layer"] for item in segments}),
                                                     sorted({via for item in segments for via in item["vias"]}))
                else:
                    self.special_nets[name] = {"use": use, "segments": _wiring(words, index)}
            elif section == "VIAS":
                layers = []
                if "LAYERS" in words:
                    start = words.index("LAYERS")
                    layers = words[start + 1:start + 4]
                for index, word in enumerate(words):
                    if word == "RECT" or word == "POLYGON":
                        layers.append(words[index + 1])
                self.vias[words[1]] = sorted(set(layers))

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


class Technology:
    """Routing layers in order from the bottom, and the metal layers of each fixed via, from a technology LEF."""

    def __init__(self, path):
        self.layers = []
        self.vias = {}
        via = None
        layer = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "LAYER" and via is None and len(words) == 2:
                    layer = words[1]
                elif layer and words[:2] == ["TYPE", "ROUTING"] and layer not in self.layers:
                    self.layers.append(layer)
                elif words[0] == "END" and layer and len(words) > 1 and words[1] == layer:
                    layer = None
                elif words[0] == "VIA" and len(words) > 1:
                    via = words[1]
                    self.vias[via] = []
                elif via and words[0] == "LAYER":
                    self.vias[via].append(words[1])
                elif via and words[:2] == ["END", via]:
                    via = None

    def rank(self, layer):
        return self.layers.index(layer) if layer in self.layers else None


def tech_lef(platform_dir):
    found = sorted(glob.glob(os.path.join(platform_dir, "lef", "*tech*.lef")))
    return found[0] if found else None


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
