#!/usr/bin/env python3
"""Copy a gate netlist with two nets exchanged wherever they are named."""

import re
import sys


def main():
    netlist, output, first, second = sys.argv[1:5]
    with open(netlist) as source:
        text = source.read()
    pattern = re.compile(r"(?<![\w\\.$])(" + re.escape(first) + "|" + re.escape(second) + r")(?![\w\[$])")
    count = len(pattern.findall(text))
    if not count:
        sys.exit(f"swap_nets: neither {first} nor {second} is named in {netlist}")
    text = pattern.sub(lambda match: second if match.group(1) == first else first, text)
    with open(output, "w") as target:
        target.write(text)
    print(f"swapped {first} and {second} at {count} places")


if __name__ == "__main__":
    main()
