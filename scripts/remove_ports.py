#!/usr/bin/env python3
"""Copy a flat gate netlist with some ports of its top turned into plain wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="port to remove, may be repeated")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # TOP MODULE HEADER
    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\(([^;]*)\)\s*;", text)
    if not header:
        sys.exit(f"remove_ports: no module {args.top} in {args.netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in args.port:
        if port not in names:
            sys.exit(f"remove_ports: {args.top} has no port {port}")
    kept = [name for name in names if name not in args.port]
    body_start = header.end()
    body_end = text.find("endmodule", body_start)
    if body_end < 0:
        sys.exit(f"remove_ports: module {args.top} has no end")
    body = text[body_start:body_end]

    # DECLARATIONS
    # The net keeps its name and its drivers, so only the direction changes.
    for port in args.port:
        pattern = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = pattern.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body, count=1)
        if count != 1:
            sys.exit(f"remove_ports: no output declaration of {port} in {args.top}")

    result = (text[: header.start()] + f"module {args.top}(" + ",\n    ".join(kept) + ");"
              + body + text[body_end:])
    with open(args.output, "w") as target:
        target.write(result)


if __name__ == "__main__":
    main()
