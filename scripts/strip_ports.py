#!/usr/bin/env python3
"""Netlist copy without some outputs."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    header_end = text.index(");")
    header = text[:header_end]
    for port in args.port:
        header, count = re.subn(rf",\s*\b{re.escape(port)}\b(?=\s*[,)]|\s*$)|\b{re.escape(port)}\b\s*,", "", header)
        if count != 1:
            sys.exit(f"strip ports: {port} not found in the port list of {args.netlist}")
    body = text[header_end:]
    for port in args.port:
        body, count = re.subn(rf"^(\s*)output(\s+(\[[^\]]*\]\s*)?){re.escape(port)}\s*;", rf"\1wire\2{port};", body, flags=re.M)
        if count != 1:
            sys.exit(f"strip ports: no output declaration of {port} in {args.netlist}")
    with open(args.output, "w") as handle:
        handle.write(header + body)
    print(f"strip ports: wrote {args.output} without {' '.join(args.port)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
