#!/usr/bin/env python3
"""Routed repair rounds on the crosstalk bound"""

import argparse
import os
import shlex
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import coupling_spef  # noqa: E402


def run(command, environment, log):
    print(f"eco rounds: {' '.join(command)}", flush=True)
    result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise RuntimeError(f"{command[0]} ended with {result.returncode}")


def main():
    parser = argparse.ArgumentParser(description="Extract, scale the coupling and repair a routed stage, round by round")
    parser.add_argument("--build", required=True, help="build folder of the level")
    parser.add_argument("--start", default="8_route", help="routed stage to start from")
    parser.add_argument("--finish", default="9_eco", help="stage that the last round saves")
    parser.add_argument("--rounds", type=int, default=2,
                        help="number of rounds, or with --until-clean the most rounds before the run fails")
    parser.add_argument("--until-clean", action="store_true",
                        help="run rounds until one finds nothing under the margins, and keep that round's stage")
    parser.add_argument("--early", type=float, required=True, help="coupling factor on early arrivals")
    parser.add_argument("--late", type=float, required=True, help="coupling factor on late arrivals")
    parser.add_argument("--lefs", required=True, help="technology, cell and block LEF files")
    parser.add_argument("--extract", required=True, help="command that runs the extraction script")
    parser.add_argument("--repair", required=True, help="command that runs the repair script")
    arguments = parser.parse_args()

    source = arguments.start
    report = os.path.join(arguments.build, "reports", f"{arguments.finish}.changes.rpt")
    os.makedirs(os.path.dirname(report), exist_ok=True)
    if os.path.exists(report):
        os.remove(report)
    try:
        clean = False
        for number in range(1, arguments.rounds + 1):
            if arguments.until_clean:
                target = f"{arguments.finish}_{number}"
            else:
                target = arguments.finish if number == arguments.rounds else f"{arguments.finish}_{number}"
            base = os.path.join(arguments.build, source)
            environment = dict(os.environ, EXTRACT_LEFS=arguments.lefs, EXTRACT_DEF=base + ".def",
                               EXTRACT_SPEF=base + ".signoff.spef")
            with open(os.path.join(arguments.build, "logs", f"{target}.extract.log"), "w") as log:
                run(shlex.split(arguments.extract), environment, log)
            for side, factor in (("early", arguments.early), ("late", arguments.late)):
                coupling_spef.scale(base + ".signoff.spef", f"{base}.{side}.spef", factor)
            environment = dict(os.environ, ECO_FROM=source, ECO_TO=target, ECO_ROUND=str(number),
                               ECO_UNTIL_CLEAN="1" if arguments.until_clean else "0")
            with open(os.path.join(arguments.build, "logs", f"{target}.repair.log"), "w") as log:
                run(shlex.split(arguments.repair), environment, log)
            with open(os.path.join(arguments.build, "reports", f"{target}.round.rpt")) as file:
                text = file.read()
            print(text, end="", flush=True)
            with open(report, "a") as file:
                file.write(f"round {number}, {source} to {target}\n{text}")
            source = target
            if arguments.until_clean and "\nclean: " in "\n" + text:
                clean = True
                for suffix in (".def", ".odb"):
                    shutil.copyfile(os.path.join(arguments.build, target + suffix),
                                    os.path.join(arguments.build, arguments.finish + suffix))
                print(f"eco rounds: round {number} found nothing under the margins; {target} is kept as "
                      f"{arguments.finish}", flush=True)
                break
        if arguments.until_clean and not clean:
            raise RuntimeError(f"no round of {arguments.rounds} found nothing under the margins")
    except (OSError, RuntimeError, ValueError) as error:
        print(f"eco rounds: FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
