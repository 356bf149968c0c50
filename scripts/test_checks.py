#!/usr/bin/env python3
"""Flow check cases."""

import os
import shlex
import subprocess
import sys

ROUTER = shlex.split(os.environ.get("PNR_COMMAND", "")) + ["flow/common/check_case.tcl"]

CASES = [
    ("floorplan good case", 0, None,
     ["scripts/check_floorplan.py", "--level", "topo_tile", "--def", "tests/cases/flow_floorplan_good.def",
      "--settings", "tests/cases/flow_floorplan_settings.mk", "--floorplan", "tests/cases/flow_floorplan_sizing.json"]),
    ("floorplan bad case", 1, ["aspect 2.500", "off their edge", "off the layers", "3 of 4 scan flops"],
     ["scripts/check_floorplan.py", "--level", "topo_tile", "--def", "tests/cases/flow_floorplan_bad.def",
      "--settings", "tests/cases/flow_floorplan_settings.mk", "--floorplan", "tests/cases/flow_floorplan_sizing.json"]),
    ("slices good case", 0, None,
     ["scripts/check_slices.py", "--def", "tests/cases/flow_slices_good.def", "--sites", "tests/cases/flow_slices_sites.csv"]),
    ("slices bad case", 1, ["only 83.3% within", "bit order broken", "row bands overlap"],
     ["scripts/check_slices.py", "--def", "tests/cases/flow_slices_bad.def", "--sites", "tests/cases/flow_slices_sites.csv"]),
    ("supply and macro good case", 0, ["every supply pin connected, 2 macros legal"],
     {"CASE_DEF": "tests/cases/flow_supply_good.def"}),
    ("unconnected supply case", 1, ["supply pins unconnected"],
     {"CASE_DEF": "tests/cases/flow_supply_bad.def"}),
    ("overlapping macro case", 1, ["illegal macros: memory_a overlaps memory_b"],
     {"CASE_DEF": "tests/cases/flow_macro_bad.def"}),
]


def main():
    passed = 0
    failed = 0
    for name, status, phrases, command in CASES:
        if isinstance(command, dict):
            if len(ROUTER) < 2:
                print(f"{name}: FAIL, no router command in PNR_COMMAND")
                failed += 1
                continue
            environment = dict(os.environ, FLOW_DIR="flow", **command)
            result = subprocess.run(ROUTER, capture_output=True, text=True, env=environment)
        else:
            result = subprocess.run([sys.executable] + command, capture_output=True, text=True)
        output = result.stdout + result.stderr
        missing = [phrase for phrase in phrases or [] if phrase not in output]
        if result.returncode == status and not missing:
            print(f"{name}: pass")
            passed += 1
        else:
            print(f"{name}: FAIL, exit {result.returncode} (wanted {status})"
                  + (f", missing '{missing[0]}'" if missing else ""))
            print(output)
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
