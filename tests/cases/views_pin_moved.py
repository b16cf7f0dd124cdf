#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copies a LEF abstract with one pin moved to the opposite edge or to "
                                             "another layer.")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("pin")
parser.add_argument("--move", choices=["edge", "layer"], required=True)
parser.add_argument("--layer", default="Metal4", help="layer that the pin moves to")
options = parser.parse_args()

text = open(options.source).read()
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
pin = re.search(rf"^\s*PIN {re.escape(options.pin)}\s*$.*?^\s*END {re.escape(options.pin)}\s*$", text, re.M | re.S)
if not size or not pin:
    sys.exit(f"{options.source} has no size or no pin {options.pin}")
width = float(size.group(1))


def mirror(match):
    x0, y0, x1, y1 = (float(value) for value in match.group(2).split())
    return f"{match.group(1)}{width - x1:.3f} {y0:.3f} {width - x0:.3f} {y1:.3f} ;"


body = pin.group(0)
if options.move == "edge":
    moved = re.sub(r"(RECT\s+)([-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+)\s*;", mirror, body)
else:
    moved = re.sub(r"(LAYER\s+)\S+(\s*;)", rf"\g<1>{options.layer}\g<2>", body)
if moved == body:
    sys.exit(f"pin {options.pin} has no shape to move")
open(options.target, "w").write(text[:pin.start()] + moved + text[pin.end():])
