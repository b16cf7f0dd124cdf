#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from bisect import bisect_right
from pathlib import Path

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
GRID_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
CORNER_CONDITIONS = {"slow": (1.08, 125.0), "typical": (1.20, 25.0), "fast": (1.32, -40.0)}
SPEF_SCALE = {"slow": 1.12, "typical": 1.0, "fast": 0.88}
MODES = ["func", "shift"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SKIPPED_LEF_WORDS = ("PORT", "END", "DIRECTION", "USE", "SHAPE", "CLASS")

# An arc of a timing model must lie within 20 ps or 2% of flat timing, whichever is larger, because the model's
# tables are interpolated between the library's slew and load steps and its late delay arcs carry the late cell
# derate on their wire delay as well.
TOLERANCE_NS = 0.020
TOLERANCE_SHARE = 0.02


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"'{text}' is no number in {where}")


# LEF
def read_lef(path):
    text = read_text(path)
    macro = re.search(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S)
    if not macro:
        raise Unreadable(f"{path} holds no macro")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise Unreadable(f"{path} gives no size")
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        pins[name] = {"direction": direction.group(1) if direction else "", "use": use.group(1) if use else "SIGNAL",
                      "shapes": shapes_of(pin_body, f"pin {name} of {path}")}
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    obstructions = shapes_of(obstruction.group(1), f"the obstructions of {path}") if obstruction else []
    width, height = number(size.group(1), path), number(size.group(2), path)
    x0, y0 = (number(origin.group(1), path), number(origin.group(2), path)) if origin else (0.0, 0.0)
    return {"name": macro.group(1), "outline": (-x0, -y0, width - x0, height - y0), "pins": pins,
            "obstructions": obstructions}


def shapes_of(text, where):
    shapes = []
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words or words[0] in SKIPPED_LEF_WORDS or words[0].startswith("ANTENNA"):
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer and len(words) == 5:
            shapes.append((layer, tuple(number(word, where) for word in words[1:])))
        else:
            raise Unreadable(f"cannot read '{line.strip()}' in {where}")
    return shapes


def side_of(box, outline):
    x0, y0, x1, y1 = outline
    distance = {"W": box[0] - x0, "E": x1 - box[2], "S": box[1] - y0, "N": y1 - box[3]}
    return min(distance, key=distance.get)


def union_area(boxes):
    edges = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] < right and box[2] > left)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def read_database(path):
    outline, pins = None, {}
    for line in read_text(path).splitlines():
        words = line.split()
        if words and words[0] == "outline" and len(words) == 5:
            outline = tuple(number(word, path) for word in words[1:])
        elif words and words[0] == "pin" and len(words) == 10:
            name, direction, use, layer, side = words[1:6]
            pin = pins.setdefault(name, {"direction": direction, "use": use, "shapes": [], "sides": set()})
            pin["shapes"].append((layer, tuple(number(word, path) for word in words[6:])))
            pin["sides"].add(side)
        elif line.strip():
            raise Unreadable(f"cannot read '{line}' in {path}")
    if outline is None or not pins:
        raise Unreadable(f"{path} has no outline or no pins")
    return outline, pins


def lef_items(lef, database):
    outline, pins = database
    items = []
    width, height = outline[2] - outline[0], outline[3] - outline[1]
    lef_width, lef_height = lef["outline"][2] - lef["outline"][0], lef["outline"][3] - lef["outline"][1]
    items.append(("lef outline", abs(lef_width - width) < 1e-3 and abs(lef_height - height) < 1e-3,
                  f"{lef_width:.3f} x {lef_height:.3f} um against the database's {width:.3f} x {height:.3f} um"))

    missing = sorted(set(pins) - set(lef["pins"]))
    extra = sorted(set(lef["pins"]) - set(pins))
    items.append(("lef pin names", not missing and not extra,
                  f"{len(lef['pins'])} pins; missing {', '.join(missing[:5]) or 'none'}; "
                  f"not in the database {', '.join(extra[:5]) or 'none'}"))

    common = sorted(set(pins) & set(lef["pins"]))

    def layers(pin):
        return "/".join(sorted({layer for layer, _ in pin["shapes"]}))

    wrong_layers = [f"{name} on {layers(lef['pins'][name])} not {layers(pins[name])}"
                    for name in common if layers(lef["pins"][name]) != layers(pins[name])]
    items.append(("lef pin layers", not wrong_layers,
                  f"{len(common) - len(wrong_layers)} of {len(common)} pins on the database's layers"
                  + (f"; {'; '.join(wrong_layers[:5])}" if wrong_layers else "")))

    signal = [name for name in common if pins[name]["use"] not in ("POWER", "GROUND")]
    wrong_sides = []
    for name in signal:
        sides = {side_of(box, lef["outline"]) for _, box in lef["pins"][name]["shapes"]}
        if sides != pins[name]["sides"]:
            wrong_sides.append(f"{name} {'/'.join(sorted(sides))} not {'/'.join(sorted(pins[name]['sides']))}")
    items.append(("lef pin sides", not wrong_sides,
                  f"{len(signal) - len(wrong_sides)} of {len(signal)} signal pins on the database's edge"
                  + (f"; {'; '.join(wrong_sides[:5])}" if wrong_sides else "")))

    moved = [name for name in common
             if sorted(lef["pins"][name]["shapes"]) != sorted((layer, tuple(round(value, 3) for value in box))
                                                              for layer, box in pins[name]["shapes"])]
    items.append(("lef pin shapes", not moved,
                  f"{len(common) - len(moved)} of {len(common)} pins with the database's shapes"
                  + (f"; differ: {', '.join(moved[:5])}" if moved else "")))

    supply_faults = []
    for name, use in SUPPLIES.items():
        pin = lef["pins"].get(name)
        if not pin or pin["use"] != use:
            supply_faults.append(f"no {use} pin {name}")
        elif {layer for layer, _ in pin["shapes"]} != {GRID_LAYER}:
            supply_faults.append(f"{name} not on {GRID_LAYER} alone")
    stripes = sum(len(lef["pins"][name]["shapes"]) for name in SUPPLIES if name in lef["pins"])
    items.append(("lef supply pins", not supply_faults,
                  "; ".join(supply_faults) or f"VDD and VSS with {stripes} {GRID_LAYER} stripes"))

    outline_area = lef_width * lef_height
    cover_faults, coverage = [], []
    for layer in SIGNAL_LAYERS + [GRID_LAYER]:
        boxes = [box for shape_layer, box in lef["obstructions"] if shape_layer == layer]
        share = union_area(boxes) / outline_area if boxes else 0.0
        coverage.append(f"{layer} {100 * share:.1f}%")
        if layer in SIGNAL_LAYERS and share < 0.99:
            cover_faults.append(f"{layer} only {100 * share:.1f}% covered")
        pin_boxes = [(name, box) for name, pin in lef["pins"].items()
                     for pin_layer, box in pin["shapes"] if pin_layer == layer]
        blocked = sorted({name for name, pin_box in pin_boxes for box in boxes if overlaps(pin_box, box)})
        if blocked:
            cover_faults.append(f"{layer} obstruction over pins {', '.join(blocked[:5])}")
    items.append(("lef obstructions", not cover_faults,
                  "; ".join(cover_faults) or ", ".join(coverage) + " of the outline, no pin covered"))

    chip_shapes = [name for name, pin in lef["pins"].items() for layer, _ in pin["shapes"] if layer == CHIP_LAYER]
    chip_shapes += ["OBS" for layer, _ in lef["obstructions"] if layer == CHIP_LAYER]
    items.append((f"lef {CHIP_LAYER} free", not chip_shapes,
                  f"no shape on {CHIP_LAYER}" if not chip_shapes else f"{len(chip_shapes)} shapes on {CHIP_LAYER}"))
    return items


# LIBERTY
class Group:
    def __init__(self, kind, args):
        self.kind, self.args = kind, args
        self.attributes, self.complex, self.groups = {}, {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([A-Za-z0-9_.+\-\[\]!$\']+)|([(){}:;,]))')


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.S).replace("\\\n", " ")
    tokens, position = [], 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise Unreadable(f"cannot read {path} near '{text[position:position + 40].strip()}'")
            break
        tokens.append(next(group for group in match.groups() if group is not None))
        position = match.end()

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def statement(index, parent):
        name = tokens[index]
        if tokens[index + 1] == ":":
            end = tokens.index(";", index)
            parent.attributes[name] = " ".join(value(token) for token in tokens[index + 2:end])
            return end + 1
        if tokens[index + 1] != "(":
            raise Unreadable(f"cannot read {path} at '{name} {tokens[index + 1]}'")
        close = tokens.index(")", index)
        args = [value(token) for token in tokens[index + 2:close] if token != ","]
        if tokens[close + 1] == ";":
            parent.complex[name] = args
            return close + 2
        if tokens[close + 1] != "{":
            raise Unreadable(f"cannot read {path} after '{name}(...)'")
        group = Group(name, args)
        index = close + 2
        while tokens[index] != "}":
            index = statement(index, group)
        parent.groups.append(group)
        return index + 1

    root = Group("file", [])
    try:
        index = 0
        while index < len(tokens):
            index = statement(index, root)
    except (IndexError, ValueError):
        raise Unreadable(f"{path} ends before a group or statement is closed")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise Unreadable(f"{path} holds {len(libraries)} libraries")
    return libraries[0]


def numbers(text, where):
    return [number(word, where) for word in text.replace(",", " ").split()]


class Table:
    def __init__(self, group, templates, where):
        template = templates.get(group.args[0] if group.args else "scalar")
        self.variables, self.indices = [], []
        for position in (1, 2):
            variable = template.attributes.get(f"variable_{position}") if template else None
            index = group.complex.get(f"index_{position}")
            if not index and template:
                index = template.complex.get(f"index_{position}")
            if variable:
                if not index:
                    raise Unreadable(f"{where}: no index_{position} for {variable}")
                self.variables.append(variable)
                self.indices.append(numbers(" ".join(index), where))
        rows = [numbers(row, where) for row in group.complex.get("values", [])]
        if not rows:
            raise Unreadable(f"{where}: a table without values")
        self.values = rows if len(self.variables) == 2 else [[value for row in rows for value in row]]

    def at(self, point):
        if not self.variables:
            return self.values[0][0]
        coordinates = [point[variable] for variable in self.variables]
        if len(self.variables) == 1:
            return interpolate(self.indices[0], self.values[0], coordinates[0])
        column = [interpolate(self.indices[1], row, coordinates[1]) for row in self.values]
        return interpolate(self.indices[0], column, coordinates[0])


def interpolate(axis, values, x):
    if len(axis) != len(values):
        raise Unreadable("a table whose values do not match its index")
    if len(axis) == 1:
        return values[0]
    position = min(max(bisect_right(axis, x) - 1, 0), len(axis) - 2)
    x0, x1 = axis[position], axis[position + 1]
    return values[position] + (values[position + 1] - values[position]) * (x - x0) / (x1 - x0)


def model_arcs(library, where):
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise Unreadable(f"{where} holds {len(cells)} cells")
    pins = {}

    def collect(group):
        for pin in group.find("pin"):
            pins[pin.args[0]] = pin
        for bus in group.find("bus"):
            collect(bus)

    collect(cells[0])
    arcs = {}
    for name, pin in pins.items():
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", "")
            early = "sdf_cond" in timing.attributes or kind == "min_clock_tree_path"
            tables = {table.kind: Table(table, templates, f"{where} pin {name}") for table in timing.groups}
            arcs.setdefault(name, []).append({"type": kind, "related": related, "early": early, "tables": tables})
    return cells[0], pins, arcs


def read_flat(path):
    figures = {"clock": {}, "slew": {}, "required": [], "arrival": [], "latency": {}, "annotation": None}
    for line in read_text(path).splitlines():
        words = line.split()
        if not words:
            continue
        kind = words[0]

        def times(values):
            return [None if value == "---" else number(value, path) for value in values]

        if kind == "clock" and len(words) == 4:
            figures["clock"][words[1]] = {"port": words[2], "period": number(words[3], path)}
        elif kind == "slew" and len(words) == 6:
            figures["slew"][words[1]] = dict(zip(("min_rise", "max_rise", "min_fall", "max_fall"), times(words[2:])))
        elif kind in ("required", "arrival") and len(words) == 7:
            figures[kind].append((words[1], words[2], dict(zip(("rise_early", "rise_late", "fall_early", "fall_late"),
                                                               times(words[3:])))))
        elif kind == "annotation" and len(words) == 3:
            figures["annotation"] = (int(number(words[1], path)), int(number(words[2], path)))
        elif kind == "latency" and len(words) == 5:
            figures["latency"].setdefault(words[1], {})[words[2]] = times(words[3:])
        else:
            raise Unreadable(f"cannot read '{line}' in {path}")
    if not figures["clock"] or not figures["required"] or not figures["arrival"] or figures["annotation"] is None:
        raise Unreadable(f"{path} lacks clocks, inputs, outputs or the parasitic annotation")
    return figures


def output_loads(sdc_path):
    loads = {}
    for line in read_text(sdc_path).splitlines():
        match = re.match(r"set_load -pin_load (\S+) \[get_ports \{([^}]*)\}\]$", line)
        if match:
            for port in match.group(2).split():
                loads[port] = number(match.group(1), sdc_path)
    return loads


# The timer adds an output pin's own capacitance, which holds the block's wire to the pin, to the load that the
# chip puts on it.
def own_capacitance(pin, edge, where):
    value = pin.attributes.get(f"{edge}_capacitance", pin.attributes.get("capacitance"))
    if value is None:
        raise Unreadable(f"{where}: output {pin.args[0]} has no capacitance")
    return number(value, where)


def within(model, flat):
    return abs(model - flat) <= max(TOLERANCE_NS, TOLERANCE_SHARE * abs(flat))


def compare(label, pairs, count_note=""):
    misses = [(name, model, flat) for name, model, flat in pairs if not within(model, flat)]
    worst = max(pairs, key=lambda pair: abs(pair[1] - pair[2]), default=None)
    detail = f"{len(pairs) - len(misses)} of {len(pairs)} arcs within tolerance"
    if worst:
        detail += f", worst {worst[0]} {worst[1]:.4f} ns against flat {worst[2]:.4f} ns"
    if misses:
        detail += "; out: " + ", ".join(f"{name} {model:.4f}/{flat:.4f}" for name, model, flat in misses[:4])
    return (label, bool(pairs) and not misses, detail + count_note)


def liberty_items(corner, liberty_path, flat_path, sdc_path, design):
    label = f"liberty {corner}"
    library = read_liberty(liberty_path)
    cell, pins, arcs = model_arcs(library, liberty_path)
    flat = read_flat(flat_path)
    loads = output_loads(sdc_path)
    items = []

    loaded, floating = flat["annotation"]
    items.append((f"flat {corner} parasitics", loaded == 0,
                  f"{loaded} drivers with loads lack parasitics in whole or part "
                  f"({floating} outputs that drive nothing aside)"))

    voltage, temperature = CORNER_CONDITIONS[corner]
    stated_voltage = number(library.attributes.get("nom_voltage", "nan"), liberty_path)
    stated_temperature = number(library.attributes.get("nom_temperature", "nan"), liberty_path)
    items.append((f"{label} conditions", cell.args == [design] and abs(stated_voltage - voltage) < 1e-6
                  and abs(stated_temperature - temperature) < 1e-6,
                  f"cell {cell.args[0]} at {stated_voltage} V and {stated_temperature} C, "
                  f"corner {voltage} V and {temperature} C"))

    clock_ports = {clock["port"]: name for name, clock in flat["clock"].items()}

    def slew(port, side, edge):
        value = flat["slew"].get(port, {}).get(f"{side}_{edge}")
        if value is None:
            raise Unreadable(f"{flat_path} gives no {side} {edge} slew of {port}")
        return value

    def arc(port, kind, related, early=None):
        found = [entry for entry in arcs.get(port, []) if entry["type"] == kind and entry["related"] == related
                 and (early is None or entry["early"] == early)]
        return found[0] if len(found) == 1 else None

    # Setup is the capture period less the late required time, hold the early required time.
    checks = {"setup": [], "hold": []}
    unclocked, unmodelled = [], []
    for port, clock, times in flat["required"]:
        if clock == "-":
            unclocked.append(port)
            continue
        clock_port = flat["clock"][clock]["port"]
        period = flat["clock"][clock]["period"]
        for check, side, time, flat_value in (("setup", "max", "late", lambda value: period - value),
                                              ("hold", "min", "early", lambda value: value)):
            entry = arc(port, f"{check}_rising", clock_port)
            for edge in ("rise", "fall"):
                if times[f"{edge}_{time}"] is None:
                    continue
                table = entry["tables"].get(f"{edge}_constraint") if entry else None
                if table is None:
                    unmodelled.append(f"{port} {check} {edge}")
                    continue
                point = {"related_pin_transition": slew(clock_port, side, "rise"),
                         "constrained_pin_transition": slew(port, side, edge)}
                checks[check].append((f"{port} {edge}", table.at(point), flat_value(times[f"{edge}_{time}"])))

    late, early = [], []
    for port, clock, times in flat["arrival"]:
        if port not in loads:
            raise Unreadable(f"{sdc_path} sets no load on {port}")
        clock_port = flat["clock"][clock]["port"]
        for is_early, pairs in ((False, late), (True, early)):
            entry = arc(port, "rising_edge", clock_port, is_early)
            side = "early" if is_early else "late"
            for edge in ("rise", "fall"):
                if times[f"{edge}_{side}"] is None:
                    continue
                table = entry["tables"].get(f"cell_{edge}") if entry else None
                if table is None:
                    unmodelled.append(f"{port} {side} clock to output {edge}")
                    continue
                point = {"input_net_transition": slew(clock_port, "max" if side == "late" else "min", "rise"),
                         "total_output_net_capacitance": loads[port] + own_capacitance(pins[port], edge, liberty_path)}
                pairs.append((f"{port} {edge}", table.at(point), times[f"{edge}_{side}"]))

    latency = []
    for clock, edges in flat["latency"].items():
        clock_port = flat["clock"][clock]["port"]
        for kind, position in (("min_clock_tree_path", 0), ("max_clock_tree_path", 1)):
            entry = arc(clock_port, kind, clock_port) or arc(clock_port, kind, "")
            for edge, values in edges.items():
                table = entry["tables"].get(f"cell_{edge}") if entry else None
                if table is None:
                    unmodelled.append(f"{clock_port} {kind} {edge}")
                    continue
                point = {"input_net_transition": slew(clock_port, "max" if position else "min", edge)}
                latency.append((f"{clock_port} {kind.split('_')[0]} {edge}", table.at(point), values[position]))

    flat_ports = {port for port, _, _ in flat["required"]} | {port for port, _, _ in flat["arrival"]}
    extra = sorted(port for port, entries in arcs.items()
                   if port not in flat_ports and port not in clock_ports
                   and any(entry["type"] in ("setup_rising", "hold_rising", "rising_edge") for entry in entries))
    items.append(compare(f"{label} setup", checks["setup"]))
    items.append(compare(f"{label} hold", checks["hold"]))
    items.append(compare(f"{label} clock to output late", late))
    items.append(compare(f"{label} clock to output early", early))
    items.append(compare(f"{label} clock latency", latency))
    items.append((f"{label} coverage", not unmodelled and not extra,
                  f"flat arcs without a model arc: {', '.join(unmodelled[:4]) or 'none'}; "
                  f"model ports without flat timing: {', '.join(extra[:4]) or 'none'}; "
                  f"not compared: {', '.join(unclocked) or 'none'} (path delay bounds, no clock)"))
    return items


# OTHER VIEWS
def sdc_items(views, design, corners):
    faults, count = [], 0
    for mode in MODES:
        for corner in corners:
            path = views / f"{design}_{mode}_{corner}.sdc"
            text = read_text(path)
            count += 1
            commands = [line for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]
            if re.search(r"reference_pin|^\s*source\b|at_mean_arrival", "\n".join(commands), re.M):
                faults.append(f"{path.name} names a reference pin or another file")
            if not re.search(r"^create_clock .*\[get_ports \{clk\}\]", text, re.M) \
                    or not re.search(r"^set_input_delay ", text, re.M):
                faults.append(f"{path.name} lacks the clock or the port delays")
    return [("sdc", not faults, "; ".join(faults) or f"{count} files self-contained, port delays in numbers")]


def read_slacks(path):
    slacks = {}
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) != 4 or words[0] != "slack" or words[2] not in ("max", "min"):
            raise Unreadable(f"cannot read '{line}' in {path}")
        slacks[(words[1], words[2])] = number(words[3], path)
    if not slacks:
        raise Unreadable(f"{path} holds no port slack")
    return slacks


# The written constraints must time every port that the mode's constraints time, and none better. Inputs keep their
# slack, outputs may lose the credit for a clock path shared with the reference pin.
def slack_items(figures, corners):
    items = []
    for mode in MODES:
        for corner in corners:
            label = f"sdc {mode} {corner} slack"
            try:
                given = read_slacks(figures / f"slack_{mode}_{corner}_constraints.txt")
                written = read_slacks(figures / f"slack_{mode}_{corner}_view.txt")
            except Unreadable as error:
                items.append((label, False, str(error)))
                continue
            lost = sorted(set(given) - set(written))
            better = sorted(key for key in given.keys() & written.keys() if written[key] > given[key] + 1e-4)
            loss = max((given[key] - written[key] for key in given.keys() & written.keys()), default=0.0)
            worst = {check: min((value for (_, side), value in written.items() if side == check), default=None)
                     for check in ("max", "min")}
            detail = (f"{len(written)} port checks, worst setup {worst['max']:.4f} and hold {worst['min']:.4f} ns, "
                      f"largest loss against the constraints {loss:.4f} ns")
            if lost:
                detail += f"; unconstrained now: {', '.join(f'{port} {side}' for port, side in lost[:4])}"
            if better:
                detail += f"; better than the constraints: {', '.join(f'{port} {side}' for port, side in better[:4])}"
            items.append((label, not lost and not better, detail))
    return items


def spef_items(views, design, corners):
    faults, nets = [], {}
    for corner in corners:
        path = views / f"{design}_{corner}.spef"
        try:
            with open(path) as spef:
                head = [next(spef) for _ in range(40)]
                count = sum(1 for line in spef if line.startswith("*D_NET"))
        except (OSError, StopIteration):
            raise Unreadable(f"cannot read {path}")
        unit = next((line.split()[1] for line in head if line.startswith("*C_UNIT")), None)
        if unit is None or abs(number(unit, path) - SPEF_SCALE[corner]) > 1e-9:
            faults.append(f"{path.name} has capacitance unit {unit}, not {SPEF_SCALE[corner]} PF")
        nets[corner] = count + sum(1 for line in head if line.startswith("*D_NET"))
    if len(set(nets.values())) != 1 or not min(nets.values()):
        faults.append("nets per corner " + ", ".join(f"{corner} {count}" for corner, count in nets.items()))
    return [("spef", not faults, "; ".join(faults) or f"{', '.join(corners)} with {min(nets.values())} nets each")]


def netlist_items(views, design):
    plain = read_text(views / f"{design}.v")
    supplied = read_text(views / f"{design}_pg.v")
    faults = []
    if re.search(r"\bsg13g2_fill_\d", plain):
        faults.append(f"{design}.v holds fill cells")
    if re.search(r"\.(VDD|VSS)\s*\(", plain):
        faults.append(f"{design}.v has supply pins")
    if not re.search(r"\.VDD\s*\(", supplied) or not re.search(r"\.VSS\s*\(", supplied):
        faults.append(f"{design}_pg.v has no supply pins")
    return [("netlists", not faults, "; ".join(faults) or "without supply pins and fill, and with supply pins")]


def gds_items(views, design, routed_gds):
    digests = []
    for path in (views / f"{design}.gds", Path(routed_gds)):
        try:
            digests.append(hashlib.md5(path.read_bytes()).hexdigest())
        except OSError:
            raise Unreadable(f"cannot read {path}")
    same = digests[0] == digests[1]
    return [("gds", same, f"{'equal to' if same else 'differs from'} {routed_gds}")]


def equivalence_items(status_path):
    text = read_text(status_path).strip()
    if not text.isdigit():
        raise Unreadable(f"no exit status in {status_path}")
    return [("netlist equivalence", text == "0", f"equivalence checker exit {text} (0 is proved equal to the RTL)")]


def main():
    parser = argparse.ArgumentParser(description="Checks the hand-off views against the routed database and flat "
                                                 "timing.")
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--figures", required=True, type=Path, help="folder of database.txt and flat_CORNER.txt")
    parser.add_argument("--work", required=True, type=Path, help="folder of the model constraints")
    parser.add_argument("--design", default="fbe")
    parser.add_argument("--corners", default="slow typical fast")
    parser.add_argument("--lef", type=Path, help="LEF to check in place of the view")
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILE",
                        help="Liberty to check in place of the corner's view")
    parser.add_argument("--gds", help="routed GDS that the view copies")
    parser.add_argument("--equivalence", type=Path, help="file with the equivalence checker's exit status")
    options = parser.parse_args()
    corners = options.corners.split()
    replaced = dict(entry.split("=", 1) for entry in options.liberty)

    jobs = [("lef", lambda: lef_items(read_lef(options.lef or options.views / f"{options.design}.lef"),
                                      read_database(options.figures / "database.txt")))]
    for corner in corners:
        jobs.append((f"liberty {corner}", lambda corner=corner: liberty_items(
            corner, replaced.get(corner, options.views / f"{options.design}_{corner}.lib"),
            options.figures / f"flat_{corner}.txt", options.work / f"{options.design}_func_{corner}_model.sdc",
            options.design)))
    jobs.append(("sdc", lambda: sdc_items(options.views, options.design, corners)))
    jobs.append(("sdc slack", lambda: slack_items(options.figures, corners)))
    jobs.append(("spef", lambda: spef_items(options.views, options.design, corners)))
    jobs.append(("netlists", lambda: netlist_items(options.views, options.design)))
    if options.gds:
        jobs.append(("gds", lambda: gds_items(options.views, options.design, options.gds)))
    if options.equivalence:
        jobs.append(("netlist equivalence", lambda: equivalence_items(options.equivalence)))

    failed = total = 0
    for name, job in jobs:
        try:
            items = job()
        except Unreadable as error:
            items = [(name, False, str(error))]
        for label, passed, detail in items:
            total += 1
            failed += not passed
            print(f"{'PASS' if passed else 'FAIL'} {label}: {detail}")
    print(f"views check: {'PASS' if not failed else 'FAIL'}, {total - failed} of {total} items passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
