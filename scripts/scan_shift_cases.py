#!/usr/bin/env python3
"""Scan shift check on known good and bad netlists."""

import os
import subprocess
import sys

WORK = "build/own_checks/cases"
SCRIPT = "scripts/scan_shift.py"

CASES = [
    ("good chains", 0, ["own_chain PASS, 4 chains and 12 scan flops"],
     ["--netlist", "tests/cases/own_scan_good.v", "--top", "own_chain", "--chains", "4",
      "--chain-report", "tests/cases/own_scan_good.log", "--work", f"{WORK}/scan_good"]),
    ("chains through blocks", 0, ["own_blocks PASS, 2 chains and 12 scan flops"],
     ["--netlist", "tests/cases/own_scan_blocks.v", "--top", "own_blocks", "--chains", "2",
      "--work", f"{WORK}/scan_blocks"]),
    ("broken chains", 1, ["5 scan inputs and 5 scan outputs, 4 chains wanted",
                          "chain 0: netlist: chain reaches no scan flop or scan output; scan_out stays unknown",
                          "chain 2: scan_out stays unknown",
                          "chain 3: netlist: chain reaches no scan flop or scan output; scan_out stays at 0",
                          "chain 4: shifted 3 cycles, report says 4",
                          "chains unbalanced: spread 40.0% over 10%"],
     ["--netlist", "tests/cases/own_scan_bad.v", "--top", "own_chain", "--chains", "4",
      "--chain-report", "tests/cases/own_scan_bad.log", "--work", f"{WORK}/scan_bad"]),
    ("missing netlist", 1, ["netlist tests/cases/own_scan_missing.v not found"],
     ["--netlist", "tests/cases/own_scan_missing.v", "--top", "own_chain", "--work", f"{WORK}/scan_missing"]),
    ("missing chain report", 1, ["chain report tests/cases/own_scan_missing.log not found"],
     ["--netlist", "tests/cases/own_scan_good.v", "--top", "own_chain", "--chains", "4",
      "--chain-report", "tests/cases/own_scan_missing.log", "--work", f"{WORK}/scan_no_report"]),
]


def run_cases(script, cases):
    simulator = os.environ.get("SIMULATE", "")
    passed = 0
    failed = 0
    for name, status, phrases, arguments in cases:
        print(f"{name}: running", flush=True)
        result = subprocess.run([sys.executable, script, "--simulator", simulator] + arguments,
                                capture_output=True, text=True)
        output = result.stdout + result.stderr
        missing = [phrase for phrase in phrases if phrase not in output]
        if result.returncode == status and not missing:
            print(f"{name}: pass (exit {result.returncode})", flush=True)
            passed += 1
        else:
            print(f"{name}: FAIL, exit {result.returncode} (wanted {status})"
                  + (f", missing '{missing[0]}'" if missing else ""), flush=True)
            print(output)
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(run_cases(SCRIPT, CASES))
