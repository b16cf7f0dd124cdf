#!/usr/bin/env python3
"""Hold the supply grid's currents to a fraction of the technology LEF's DC current limits."""

import argparse
import glob
import math
import os
import re
import sys

CSV_HEADER = ("Node0 Layer,Node0 X location,Node0 Y location,"
              "Node1 Layer,Node1 X location,Node1 Y location,Current")
BUCKET_UM = 20.0
TOLERANCE_UM = 0.005


class CheckError(Exception):
    pass


# TECHNOLOGY LEF
def read_lef(path):
    """Layers in stack order with type, minimum width and DC current density, and each fixed via's cut count."""
    layers = []
    vias = {}
    with open(path) as source:
        lines = source.read().splitlines()
    index = 0
    while index < len(lines):
        layer_start = re.match(r"LAYER\s+(\S+)\s*$", lines[index])
        via_start = re.match(r"VIA\s+(\S+)(\s+DEFAULT)?\s*$", lines[index])
        if layer_start:
            name = layer_start.group(1)
            layer = {"name": name, "type": None, "width": None, "density": None}
            index += 1
            while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                text = lines[index].split("#")[0]
                match = re.match(r"\s*TYPE\s+(\w+)\s*;", text)
                if match:
                    layer["type"] = match.group(1)
                match = re.match(r"\s*WIDTH\s+([0-9.]+)\s*;", text)
                if match:
                    layer["width"] = float(match.group(1))
                if "DCCURRENTDENSITY" in text:
                    match = re.match(r"\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;\s*$", text)
                    if not match:
                        raise CheckError(f"{path}:{index + 1}: DCCURRENTDENSITY in a form this check does not read")
                    layer["density"] = float(match.group(1))
                index += 1
            layers.append(layer)
        elif via_start:
            name = via_start.group(1)
            rects = []
            current = None
            index += 1
            while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                text = lines[index].split("#")[0]
                match = re.match(r"\s*LAYER\s+(\S+)\s*;", text)
                if match:
                    current = match.group(1)
                match = re.match(r"\s*RECT\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*;", text)
                if match and current is not None:
                    rects.append((current, [float(value) for value in match.groups()]))
                index += 1
            vias[name] = rects
        index += 1
    return layers, vias


def stack_of(layers):
    """Routing layers bottom up, and the cut layer above each."""
    routing = []
    cut_above = {}
    pending = None
    for layer in layers:
        if layer["type"] == "ROUTING":
            if pending is not None and routing:
                cut_above[routing[-1]] = pending
            routing.append(layer["name"])
            pending = None
        elif layer["type"] == "CUT":
            pending = layer["name"]
    return routing, cut_above


# LAYOUT DEF
def tokens_of(text):
    return re.findall(r"\(|\)|;|[^\s();]+", text)


def read_def(path, nets, lef_via_names):
    """Supply wires as rectangles with their widths, and supply vias with their cut arrays, in microns."""
    with open(path) as source:
        text = source.read()
    match = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not match:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    scale = float(match.group(1))

    # Vias of the DEF: generated arrays, or cut rectangles
    via_defs = {}
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.M | re.S)
    if section:
        for statement in section.group(1).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split()
            if words[0] != "-":
                raise CheckError(f"{path}: unread VIAS statement '{statement[:60]}'")
            name = words[1]
            rule = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
            if rule:
                cut = re.search(r"\+\s*CUTSIZE\s+(\d+)\s+(\d+)", statement)
                spacing = re.search(r"\+\s*CUTSPACING\s+(\d+)\s+(\d+)", statement)
                rowcol = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", statement)
                rows, cols = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
                if not cut or not spacing or re.search(r"\+\s*(ORIGIN|OFFSET|PATTERN)\b", statement):
                    raise CheckError(f"{path}: via {name} has a form this check does not read")
                half_x = (cols * int(cut.group(1)) + (cols - 1) * int(spacing.group(1))) / 2.0 / scale
                half_y = (rows * int(cut.group(2)) + (rows - 1) * int(spacing.group(2))) / 2.0 / scale
                via_defs[name] = {"bottom": rule.group(1), "cut": rule.group(2), "top": rule.group(3),
                                  "cuts": rows * cols, "half": (half_x, half_y)}
            else:
                rects = re.findall(r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                   statement)
                if not rects:
                    raise CheckError(f"{path}: via {name} has a form this check does not read")
                via_defs[name] = {"rects": [(rect[0], [int(value) / scale for value in rect[1:]]) for rect in rects]}

    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path}: no SPECIALNETS section")
    wires = {}
    placed_vias = []
    for statement in re.split(r";\s*\n", section.group(1)):
        words = tokens_of(statement)
        if not words:
            continue
        if words[0] != "-":
            raise CheckError(f"{path}: unread SPECIALNETS statement '{statement.strip()[:60]}'")
        net = words[1]
        if net not in nets:
            continue
        position = 2
        layer = None
        width = 0.0
        previous = None
        while position < len(words):
            word = words[position]
            if word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
                position += 1
                if word == "SHIELD":
                    position += 1
                layer = words[position]
                width = int(words[position + 1]) / scale
                position += 2
                previous = None
            elif word == "+":
                keyword = words[position + 1]
                if keyword in ("SHAPE", "STYLE", "MASK", "USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN",
                               "ESTCAP", "VOLTAGE"):
                    position += 3
                elif keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                    position += 1
                elif keyword == "RECT":
                    rect_layer = words[position + 2]
                    x0, y0, x1, y1 = (int(words[position + k]) / scale for k in (4, 5, 8, 9))
                    add_wire(wires, net, rect_layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1),
                             min(abs(x1 - x0), abs(y1 - y0)))
                    position += 11
                else:
                    raise CheckError(f"{path}: net {net}: '+ {keyword}' is not read by this check")
            elif word == "(":
                if layer is None:
                    # Pin references such as ( * VDD ) stand before the wiring.
                    closing = words.index(")", position)
                    position = closing + 1
                    continue
                closing = words.index(")", position)
                values = words[position + 1:closing]
                x = previous[0] if values[0] == "*" else int(values[0]) / scale
                y = previous[1] if values[1] == "*" else int(values[1]) / scale
                if previous is not None:
                    half = width / 2.0
                    add_wire(wires, net, layer, min(previous[0], x) - half, min(previous[1], y) - half,
                             max(previous[0], x) + half, max(previous[1], y) + half, width)
                previous = (x, y)
                position = closing + 1
            elif layer is not None and (word in via_defs or word in lef_via_names):
                if previous is None:
                    raise CheckError(f"{path}: net {net}: via {word} without a place")
                placed_vias.append((net, word, previous))
                position += 1
            elif layer is not None and re.fullmatch(r"N|S|E|W|FN|FS|FE|FW", word):
                position += 1
            elif layer is None:
                position += 1
            else:
                raise CheckError(f"{path}: net {net}: '{word}' is not read by this check")
    return wires, placed_vias, via_defs


def bucket_keys(x0, y0, x1, y1):
    for bx in range(int(math.floor(x0 / BUCKET_UM)), int(math.floor(x1 / BUCKET_UM)) + 1):
        for by in range(int(math.floor(y0 / BUCKET_UM)), int(math.floor(y1 / BUCKET_UM)) + 1):
            yield bx, by


def add_wire(wires, net, layer, x0, y0, x1, y1, width):
    index = wires.setdefault((net, layer), {})
    for key in bucket_keys(x0, y0, x1, y1):
        index.setdefault(key, []).append((x0, y0, x1, y1, width))


def overlaps(first, second):
    return (first[0] - TOLERANCE_UM <= second[2] and second[0] <= first[2] + TOLERANCE_UM
            and first[1] - TOLERANCE_UM <= second[3] and second[1] <= first[3] + TOLERANCE_UM)


def inside(box, x, y):
    return (box[0] - TOLERANCE_UM <= x <= box[2] + TOLERANCE_UM
            and box[1] - TOLERANCE_UM <= y <= box[3] + TOLERANCE_UM)


def via_shape(name, rects, by_name, routing):
    """Layers, cut count and cut box of a via drawn as rectangles."""
    cut_layers = {layer for layer, _ in rects if by_name.get(layer, {}).get("type") == "CUT"}
    if len(cut_layers) != 1:
        raise CheckError(f"via {name} does not have exactly one cut layer")
    cut = cut_layers.pop()
    order = [layer["name"] for layer in by_name.values()]
    below = [layer for layer in routing if order.index(layer) < order.index(cut)]
    above = [layer for layer in routing if order.index(layer) > order.index(cut)]
    if not below or not above:
        raise CheckError(f"via {name} has no routing layer on one side of {cut}")
    boxes = [corners for layer, corners in rects if layer == cut]
    box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    return {"bottom": below[-1], "cut": cut, "top": above[0], "cuts": len(boxes), "box": box}


def index_vias(placed_vias, via_defs, lef_vias, by_name, routing):
    """Each placed via as its cut box on the pair of routing layers that it joins, with its cut count."""
    shapes = {}
    vias = {}
    for net, name, (x, y) in placed_vias:
        if name not in shapes:
            definition = via_defs.get(name)
            if definition is None:
                if name not in lef_vias:
                    raise CheckError(f"via {name} is neither in the DEF nor in the technology LEF")
                shapes[name] = via_shape(name, lef_vias[name], by_name, routing)
            elif "rects" in definition:
                shapes[name] = via_shape(name, definition["rects"], by_name, routing)
            else:
                half_x, half_y = definition["half"]
                shapes[name] = {"bottom": definition["bottom"], "cut": definition["cut"], "top": definition["top"],
                                "cuts": definition["cuts"], "box": (-half_x, -half_y, half_x, half_y)}
        shape = shapes[name]
        bottom, top = shape["bottom"], shape["top"]
        if bottom not in routing or top not in routing or routing.index(top) != routing.index(bottom) + 1:
            raise CheckError(f"via {name} joins {bottom} and {top}, which are not neighbours in the stack")
        x0, y0, x1, y1 = shape["box"]
        box = (x + x0, y + y0, x + x1, y + y1, shape["cuts"])
        index = vias.setdefault((net, bottom, top), {})
        for key in bucket_keys(*box[:4]):
            index.setdefault(key, []).append(box)
    return vias


# CURRENTS
def read_currents(path):
    with open(path) as source:
        header = source.readline().rstrip("\r\n")
        if header != CSV_HEADER:
            raise CheckError(f"{path}:1: header is '{header}', expected '{CSV_HEADER}'")
        for number, line in enumerate(source, start=2):
            fields = line.rstrip("\r\n").split(",")
            if len(fields) != 7:
                raise CheckError(f"{path}:{number}: unparsed line '{line.strip()}'")
            try:
                values = (fields[0], float(fields[1]), float(fields[2]),
                          fields[3], float(fields[4]), float(fields[5]), float(fields[6]))
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed line '{line.strip()}'") from None
            if not all(math.isfinite(value) for value in values[1:3] + values[4:7]):
                raise CheckError(f"{path}:{number}: unparsed line '{line.strip()}'")
            yield number, values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder of NET.current.csv files")
    parser.add_argument("--lef", required=True, help="technology LEF with the kit's limits")
    parser.add_argument("--def", dest="layout", required=True, help="layout DEF that the currents were taken on")
    parser.add_argument("--fraction", type=float, default=0.5, help="share of the LEF's limit allowed")
    parser.add_argument("--derated-lef", help="run-time LEF copy whose limits must be the fraction of the kit's")
    parser.add_argument("--report", help="file for the worst item of each layer")
    parser.add_argument("--show", type=int, default=20, help="items over the limit that are printed")
    args = parser.parse_args()

    try:
        failures = run(args)
    except (CheckError, OSError) as error:
        print(f"current check: cannot run: {error}")
        return 1
    return 1 if failures else 0


def run(args):
    layers, lef_vias = read_lef(args.lef)
    by_name = {layer["name"]: layer for layer in layers}
    routing, cut_above = stack_of(layers)
    for name in routing + list(cut_above.values()):
        if by_name[name]["density"] is None:
            raise CheckError(f"{args.lef}: layer {name} has no DCCURRENTDENSITY")

    # The run-time copy of the LEF must hold exactly the fraction of each limit.
    failures = 0
    if args.derated_lef:
        derated, _ = read_lef(args.derated_lef)
        for layer in derated:
            original = by_name.get(layer["name"])
            if original is None or (original["density"] is None) != (layer["density"] is None):
                raise CheckError(f"{args.derated_lef}: layer {layer['name']} differs from {args.lef}")
            if original["density"] is not None and \
                    not math.isclose(layer["density"], args.fraction * original["density"], rel_tol=1e-9):
                print(f"MISS {args.derated_lef}: {layer['name']} limit {layer['density']:g}, "
                      f"expected {args.fraction * original['density']:g}")
                failures += 1

    paths = sorted(glob.glob(os.path.join(args.folder, "*.current.csv")))
    if not paths:
        raise CheckError(f"no NET.current.csv in {args.folder}")
    nets = {os.path.basename(path)[:-len(".current.csv")] for path in paths}
    wires, placed_vias, via_defs = read_def(args.layout, nets, set(lef_vias))
    vias = index_vias(placed_vias, via_defs, lef_vias, by_name, routing)

    # A segment takes the narrowest supply wire that holds both of its ends, a via the smallest array between its
    # ends (the grid's nodes need not lie on the via).
    # Where the layout has no such shape (cell and macro pins), the layer's minimum width or a single cut stands
    # in, which is never more than the real limit.
    worst = {}
    overs = []
    stand_ins = {}
    items = 0
    for path in paths:
        net = os.path.basename(path)[:-len(".current.csv")]
        for number, (layer0, x0, y0, layer1, x1, y1, current) in read_currents(path):
            items += 1
            for layer in (layer0, layer1):
                if layer not in routing:
                    raise CheckError(f"{path}:{number}: {layer} is not a routing layer of {args.lef}")
            milliamps = abs(current) * 1000.0
            if layer0 == layer1:
                kind = layer0
                width = None
                box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                for key in bucket_keys(*box):
                    for wire in wires.get((net, layer0), {}).get(key, ()):
                        if inside(wire, x0, y0) and inside(wire, x1, y1):
                            width = wire[4] if width is None else min(width, wire[4])
                if width is None:
                    width = by_name[layer0]["width"]
                    stand_ins[kind] = stand_ins.get(kind, 0) + 1
                limit = args.fraction * by_name[layer0]["density"] * width
                detail = f"{width:.3f} um wide"
            else:
                bottom, top = sorted((layer0, layer1), key=routing.index)
                if routing.index(top) != routing.index(bottom) + 1:
                    raise CheckError(f"{path}:{number}: {layer0} and {layer1} are not neighbours in the stack")
                kind = cut_above[bottom]
                cuts = None
                box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                for key in bucket_keys(*box):
                    for via in vias.get((net, bottom, top), {}).get(key, ()):
                        if overlaps(via, box):
                            cuts = via[4] if cuts is None else min(cuts, via[4])
                if cuts is None:
                    cuts = 1
                    stand_ins[kind] = stand_ins.get(kind, 0) + 1
                # IHP gives a cut layer's limit for each cut.
                limit = args.fraction * by_name[kind]["density"] * cuts
                detail = f"{cuts} cuts"
            ratio = milliamps / limit
            where = f"{net} {kind} ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}), {detail}"
            if (net, kind) not in worst or ratio > worst[(net, kind)][0]:
                worst[(net, kind)] = (ratio, milliamps, limit, where)
            if ratio > 1.0:
                overs.append((ratio, milliamps, limit, where))

    # REPORT
    lines = [f"{'net':<6} {'layer':<10} {'worst mA':>10} {'limit mA':>10} {'use':>7}  place"]
    for (net, kind), (ratio, milliamps, limit, where) in sorted(worst.items()):
        lines.append(f"{net:<6} {kind:<10} {milliamps:10.4f} {limit:10.4f} {100 * ratio:6.1f}%  {where}")
    for line in lines:
        print(line)
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    for kind, count in sorted(stand_ins.items()):
        print(f"note: {kind}: {count} lying on no supply shape of the layout, held to "
              f"{'the minimum width' if kind in routing else 'one cut'}")
    overs.sort(reverse=True)
    for ratio, milliamps, limit, where in overs[:args.show]:
        print(f"MISS {where}: {milliamps:.4f} mA over the limit of {limit:.4f} mA")
    failures += len(overs)
    print(f"current check: {items} segments and vias, {len(overs)} over {args.fraction:g} of the LEF limit, "
          f"{'FAIL' if failures else 'PASS'}")
    return failures


if __name__ == "__main__":
    sys.exit(main())
