"""Hold cells by path class"""

import re

HOLD_PREFIX = "hold"
ROW = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s([\^v ])\s(.*)$")
TOTAL = re.compile(r"^\s*(-?\d+\.\d+)\s+(data arrival time|data required time|slack \((MET|VIOLATED)\))$")
CLOCK_ROWS = ("clock source latency", "clock network delay (propagated)", "clock network delay (ideal)")
MARGIN_ROWS = ("library hold time", "output external delay", "clock gating hold time")


class ParseError(ValueError):
    pass


def read_hold_lines(lines, source):
    """Return a record for each hold cell from the hold section of a session report."""
    records = []
    for line in lines:
        words = line.split()
        if len(words) == 5 and words[0] == "hold" and words[4] == "none":
            records.append({"cell": words[1], "master": words[2], "output": words[3], "slack": None})
        elif len(words) == 10 and words[0] == "hold":
            try:
                slack = float(words[4])
            except ValueError:
                raise ParseError(f"unparsed line in {source}: {line}") from None
            records.append({"cell": words[1], "master": words[2], "output": words[3], "slack": slack,
                            "start": words[5], "start_owner": words[6], "end": words[7], "end_owner": words[8],
                            "found": words[9]})
        else:
            raise ParseError(f"unparsed line in {source}: {line}")
    return records


def unit(pin):
    name = re.split(r"[./]", pin, maxsplit=1)[0]
    return "spares" if name.startswith("spare_i") else name


def classify(record, block_master):
    """Name the class of a hold cell's worst path from its start and end as the timer gives them."""
    if record["slack"] is None:
        return "no timed path"
    start, end = record["start"], record["end"]
    start_pin = start.rsplit("/", 1)[-1]
    end_pin = end.rsplit("/", 1)[-1]
    if record["start_owner"] == "port":
        if start.startswith("obj_"):
            return "object inputs"
        if start.startswith(("ring_", "scan_")) or start == "rst_n":
            return "ring, scan and reset inputs"
        return "other inputs"
    if block_master and record["end_owner"] == block_master:
        if end_pin.startswith("scan_in"):
            return "scan into tiles"
        if end_pin.startswith("ring_"):
            return "ring into tiles"
        return "broadcast into tiles"
    if block_master and record["start_owner"] == block_master:
        if start_pin.startswith("res_"):
            return "results out of tiles"
        return "scan and ring out of tiles"
    if end_pin == "SI":
        return "scan shift between flops"
    if record["end_owner"] == "port":
        return "outputs"
    return f"{unit(start)} to {unit(end)}"


def class_table(records, block_master):
    """Return {class: {cells, endpoints, worst}} with the worst record of each class."""
    table = {}
    for record in records:
        name = classify(record, block_master)
        record["class"] = name
        entry = table.setdefault(name, {"cells": 0, "endpoints": set(), "worst": None})
        entry["cells"] += 1
        if record["slack"] is None:
            continue
        entry["endpoints"].add(record["end"])
        if entry["worst"] is None or record["slack"] < entry["worst"]["slack"]:
            entry["worst"] = record
    return table


def pin_instance(description):
    """Return the instance of a pin row ('inst/pin (cell)'), or None for ports and other rows."""
    name = description.split(" (")[0]
    if "/" not in name:
        return None
    return name.rsplit("/", 1)[0]


def parse_path(text, source):
    """Split a full_clock_expanded hold report into launch and capture clock, CRPR, uncertainty, margin and data."""
    lines = [line for line in text.split("\n") if line.strip() and not line.startswith("Warning ")]
    if any(line.strip() == "No paths found." for line in lines):
        raise ParseError(f"no path in {source}")
    header = {}
    body = []
    dashes = 0
    for line in lines:
        if dashes == 0:
            match = re.match(r"^(Startpoint|Endpoint|Path Group|Path Type):\s+(\S+)", line)
            if match:
                header[match.group(1)] = match.group(2)
            elif line.startswith("-"):
                dashes = 1
            elif not (line.startswith(" ") and "(" in line) and line.split() != ["Delay", "Time", "Description"]:
                raise ParseError(f"unparsed line in {source}: {line}")
            continue
        body.append(line)
    for key in ("Startpoint", "Endpoint", "Path Type"):
        if key not in header:
            raise ParseError(f"no {key} in {source}")
    if header["Path Type"] != "min":
        raise ParseError(f"not a hold path in {source}")

    arrival_rows, required_rows = [], []
    totals = {}
    rows = arrival_rows
    for line in body:
        if line.startswith("-"):
            continue
        match = TOTAL.match(line)
        if match:
            label = match.group(2).split(" (")[0]
            if label == "data arrival time" and "data arrival time" not in totals:
                rows = required_rows
            totals.setdefault(label, float(match.group(1)))
            continue
        match = ROW.match(line)
        if not match:
            raise ParseError(f"unparsed line in {source}: {line}")
        rows.append((float(match.group(1)), float(match.group(2)), match.group(3).strip(), match.group(4).strip()))
    for label in ("data arrival time", "data required time", "slack"):
        if label not in totals:
            raise ParseError(f"no {label} in {source}")

    # Find the launch clock: the row before an input delay, or the start register's own clock pin
    start = header["Startpoint"]
    launch_index = None
    for index, (_, _, _, description) in enumerate(arrival_rows):
        if description == "input external delay":
            launch_index = index - 1
            break
    if launch_index is None:
        for index, (_, _, edge, description) in enumerate(arrival_rows):
            if edge and pin_instance(description) == start:
                launch_index = index
                break
    if launch_index is None or launch_index < 0:
        raise ParseError(f"no launch clock pin in {source}")
    for _, _, edge, description in arrival_rows[:launch_index + 1]:
        if not edge and not description.startswith("clock ") and description not in CLOCK_ROWS:
            raise ParseError(f"unparsed clock row in {source}: {description}")
    launch = arrival_rows[launch_index][1]
    launch_pin = arrival_rows[launch_index][3].split(" (")[0]

    hold_delay = 0.0
    hold_cells = 0
    for increment, _, edge, description in arrival_rows[launch_index + 1:]:
        instance = pin_instance(description)
        if instance and instance.startswith(HOLD_PREFIX):
            hold_delay += increment
            hold_cells += 1
        elif not edge and description != "input external delay":
            raise ParseError(f"unparsed data row in {source}: {description}")

    # Split the required time after the capture clock pin into uncertainty, CRPR and the check's own margin
    capture_index = max((index for index, row in enumerate(required_rows) if row[2]), default=None)
    if capture_index is None:
        raise ParseError(f"no capture clock pin in {source}")
    parts = {"clock uncertainty": None, "clock reconvergence pessimism": None, "margin": 0.0}
    margin_seen = False
    for increment, _, edge, description in required_rows[capture_index + 1:]:
        if description in ("clock uncertainty", "clock reconvergence pessimism"):
            parts[description] = increment
        elif description in MARGIN_ROWS:
            parts["margin"] += increment
            margin_seen = True
        else:
            raise ParseError(f"unparsed required row in {source}: {description}")
    if parts["clock uncertainty"] is None or parts["clock reconvergence pessimism"] is None or not margin_seen:
        raise ParseError(f"no uncertainty, CRPR or hold margin row in {source}")
    capture = required_rows[capture_index][1]
    arrival = totals["data arrival time"]
    required = totals["data required time"]
    crpr = -parts["clock reconvergence pessimism"]
    if abs(capture + parts["clock uncertainty"] - crpr + parts["margin"] - required) > 0.01:
        raise ParseError(f"required time of {source} does not add up")
    if abs(totals["slack"] - (arrival - required)) > 0.01:
        raise ParseError(f"slack of {source} does not add up")
    return {
        "start": start, "end": header["Endpoint"], "launch_pin": launch_pin,
        "capture_pin": required_rows[capture_index][3].split(" (")[0],
        "launch": launch, "capture": capture, "crpr": crpr,
        "uncertainty": parts["clock uncertainty"], "margin": parts["margin"], "arrival": arrival,
        "required": required, "slack": totals["slack"], "data": arrival - launch, "hold_delay": hold_delay,
        "hold_cells": hold_cells,
    }
