#!/usr/bin/env python3
"""Equivalence job of one level."""

import argparse
import os
import shlex
import shutil
import subprocess
import sys


def run(command, folder=None):
    print("equivalence: " + " ".join(command), flush=True)
    return subprocess.call(command, cwd=folder)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="work folder, a real path")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--template", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--threads", default="4")
    parser.add_argument("--budget", default="900")
    parser.add_argument("--reference-command", required=True)
    parser.add_argument("--check-command", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    args = parser.parse_args()

    folder = os.path.realpath(args.folder)
    inputs = os.path.join(folder, "in")
    if os.path.exists(folder):
        shutil.rmtree(folder)
    os.makedirs(inputs)

    # Write the reference from the RTL, without the ports that scan adds
    reference = os.path.join(inputs, "reference.v")
    command = shlex.split(args.reference_command) + ["--top", args.top, "-o", reference,
                                                      "--findings", os.path.join(folder, "findings.txt")]
    for liberty in args.liberty:
        command += ["--lib", liberty]
    for port in args.remove_port:
        command += ["--remove-port", port]
    for box in args.blackbox:
        command += ["--blackbox", box]
    if run(command + [os.path.realpath(path) for path in args.rtl]) != 0:
        print("equivalence: FAIL, no reference")
        return 1

    # Copy the netlist without the scan outputs, and the stages of synthesis
    strip = [sys.executable, "scripts/strip_ports.py", args.netlist, os.path.join(inputs, "netlist.v")]
    for port in args.remove_port:
        strip += ["--port", port]
    if run(strip) != 0:
        return 1
    shutil.copytree(args.stages, os.path.join(inputs, "stages"))

    with open(args.template) as handle:
        job = handle.read()
    job = (job.replace("@TOP@", args.top)
              .replace("@LIBERTY@", ", ".join(f"'{os.path.realpath(path)}'" for path in args.liberty))
              .replace("@CLOCKS@", ", ".join(args.clocks))
              .replace("@THREADS@", str(args.threads))
              .replace("@BUDGET@", str(args.budget)))
    with open(os.path.join(folder, "job.yaml"), "w") as handle:
        handle.write(job)

    status = run(shlex.split(args.check_command) + ["job.yaml"], folder)
    if status != 0:
        print(f"equivalence: FAIL, exit {status}")
        return 1
    print("equivalence: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
