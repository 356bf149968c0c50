#!/usr/bin/env python3
"""Reset check on known good and bad designs."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift_cases import run_cases

WORK = "build/own_checks/cases"
SCRIPT = "scripts/reset_x.py"
CONTROLS = ["--control", "out_valid@clk", "ring_out_valid@ring_clk"]

CASES = [
    ("known valids in RTL", 0, ["own_reset_good RTL PASS, 2 control outputs"],
     ["--design", "tests/cases/own_reset_x_good.json", "--work", f"{WORK}/reset_good"] + CONTROLS),
    ("unknown valids in RTL", 1, ["FAIL: out_valid unknown in 96 of 96 cycles",
                                  "FAIL: ring_out_valid unknown in 95 of 96 cycles"],
     ["--design", "tests/cases/own_reset_x_bad.json", "--work", f"{WORK}/reset_bad"] + CONTROLS),
    ("unknown valids in a netlist", 1, ["FAIL: out_valid unknown in 96 of 96 cycles",
                                        "FAIL: ring_out_valid unknown in 95 of 96 cycles"],
     ["--design", "tests/cases/own_reset_x_bad.json", "--netlist", "tests/cases/own_reset_x_bad.v",
      "--work", f"{WORK}/reset_bad_netlist"] + CONTROLS),
    ("missing netlist", 1, ["netlist tests/cases/own_reset_x_missing.v not found"],
     ["--design", "tests/cases/own_reset_x_good.json", "--netlist", "tests/cases/own_reset_x_missing.v",
      "--work", f"{WORK}/reset_missing"] + CONTROLS),
    ("missing design", 1, ["design description tests/cases/own_reset_x_missing.json not found"],
     ["--design", "tests/cases/own_reset_x_missing.json", "--work", f"{WORK}/reset_missing"] + CONTROLS),
    ("control output that the design lacks", 1, ["control output done_valid is not an output of own_reset_good"],
     ["--design", "tests/cases/own_reset_x_good.json", "--work", f"{WORK}/reset_no_output",
      "--control", "done_valid@clk"]),
]

if __name__ == "__main__":
    sys.exit(run_cases(SCRIPT, CASES))
