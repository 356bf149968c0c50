#!/usr/bin/env python3
"""Content-hashed flow stages."""

import argparse
import hashlib
import os
import subprocess
import sys


def digest(paths, command, variables):
    summary = hashlib.sha256()
    summary.update("\0".join(command).encode())
    for name in sorted(variables):
        summary.update(f"{name}={os.environ.get(name, '')}\0".encode())
    for path in sorted(paths):
        summary.update(path.encode() + b"\0")
        if os.path.isdir(path):
            for root, _, files in sorted(os.walk(path)):
                for name in sorted(files):
                    with open(os.path.join(root, name), "rb") as handle:
                        summary.update(handle.read())
        elif os.path.exists(path):
            with open(path, "rb") as handle:
                summary.update(handle.read())
        else:
            sys.exit(f"stage: input {path} is missing")
    return summary.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--variables", nargs="*", default=[])
    parser.add_argument("--log")
    words = sys.argv[1:]
    if "--" not in words:
        sys.exit("stage: give the command after --")
    split = words.index("--")
    args = parser.parse_args(words[:split])
    command = words[split + 1:]

    name = os.path.basename(args.stamp)
    expected = digest(args.inputs, command, args.variables)
    if os.path.exists(args.stamp) and all(os.path.exists(path) for path in args.outputs):
        with open(args.stamp) as handle:
            if handle.read().strip() == expected:
                print(f"stage {name}: inputs unchanged, kept")
                return 0

    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    print(f"stage {name}: running {' '.join(command)}", flush=True)
    if args.log:
        os.makedirs(os.path.dirname(args.log) or ".", exist_ok=True)
        with open(args.log, "w") as log:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            for line in process.stdout:
                log.write(line)
                if line.startswith(("floorplan:", "scan:", "slices:", "timing", "saved stage", "restored stage", "place:", "check", "Error", "[ERROR")):
                    print(f"  {line.rstrip()}", flush=True)
            status = process.wait()
    else:
        status = subprocess.call(command)
    if status != 0:
        print(f"stage {name}: failed with status {status}" + (f", see {args.log}" if args.log else ""))
        return status
    missing = [path for path in args.outputs if not os.path.exists(path)]
    if missing:
        print(f"stage {name}: did not write {' '.join(missing)}")
        return 1
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    with open(args.stamp, "w") as handle:
        handle.write(expected + "\n")
    print(f"stage {name}: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
