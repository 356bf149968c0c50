#!/usr/bin/env python3
"""Test runner for CI."""

import argparse
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

JOBS = [
    ("model", "python3 model/topo_model.py"),
    ("tables", "python3 model/tables.py build/ci/tables && diff -q build/ci/tables/topo_cosh_rom.sv rtl/topo_cosh_rom.sv && diff -q build/ci/tables/topo_cos_rom.sv rtl/topo_cos_rom.sv"),
    ("lock", "signoff lock"),
    ("tile-function", "signoff run signoff/topo_tile.toml --only lock,design,bench,coverage,mutants,faults --out build/signoff/ci_tile -j 3"),
    ("top-function", "signoff run signoff/topo_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top -j 9"),
    ("top-faults", "signoff run signoff/topo_top.toml --only faults --out build/signoff/ci_top_faults -j 5"),
    ("flow", "make --no-print-directory ci-flow"),
]

AFTER_FLOW = [
    ("own-checks", "make --no-print-directory test-own-checks own-checks-tile reset-x-top-rtl"),
]


def run(name, command, folder):
    log = folder / f"{name}.log"
    start = time.time()
    print(f"tests: {name}: started", flush=True)
    with open(log, "w") as out:
        result = subprocess.run(command, shell=True, stdout=out, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    verdict = "passed" if result.returncode == 0 else f"FAILED (exit {result.returncode})"
    print(f"tests: {name}: {verdict} in {seconds:.0f} s, log {log}", flush=True)
    return name, result.returncode == 0, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", nargs="*", help="names of the jobs to run")
    args = parser.parse_args()

    folder = Path("build/ci")
    folder.mkdir(parents=True, exist_ok=True)
    jobs = [job for job in JOBS if not args.only or job[0] in args.only]
    after = [job for job in AFTER_FLOW if not args.only or job[0] in args.only]

    results = []
    with ThreadPoolExecutor(max_workers=len(jobs) or 1) as pool:
        futures = {name: pool.submit(run, name, command, folder) for name, command in jobs}
        flow_ok = True
        if "flow" in futures:
            flow_ok = futures["flow"].result()[1]
        for name, command in after:
            if flow_ok:
                results.append(run(name, command, folder))
            else:
                print(f"tests: {name}: FAILED, not run because the flow failed", flush=True)
                results.append((name, False, None))
        results += [future.result() for future in futures.values()]

    failed = [r for r in results if not r[1]]
    for name, _, log in failed:
        if log is None:
            continue
        print(f"--- last lines of {log}")
        lines = log.read_text(errors="replace").splitlines()
        print("\n".join(lines[-30:]))
    for name, ok, _ in results:
        print(f"tests: {'pass' if ok else 'FAIL'} {name}")
    print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
