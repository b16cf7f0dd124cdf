#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copies written constraints with every output's -max delay lowered.")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--by", type=float, default=0.1, help="ns taken off each output's -max delay")
options = parser.parse_args()

count = 0


def lower(match):
    global count
    count += 1
    return f"set_output_delay {float(match.group(1)) - options.by:.6f} {match.group(2)}"


text = re.sub(r"^set_output_delay (\S+) (.*\s-max\s.*)$", lower, open(options.source).read(), flags=re.M)
if not count:
    sys.exit(f"{options.source} has no output -max delay")
open(options.target, "w").write(text)
