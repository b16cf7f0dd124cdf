"""Find the nets of a placed netlist that compute given functions of its registers.

Usage: eco_nets.py NETLIST LIBERTY QUERIES OUT

NETLIST is a flat Verilog netlist of standard cells (the layout's, written from its DEF). QUERIES is a JSON file:

    {"sources": {"a0": "u_cfg_port.hold_addr[0]", ...},   # name -> register, by its instance name up to '$'
     "functions": {"status_read": "~a9 & ~a8 & ... & a0", ...},
     "nets": {"d5": "u_regs.acc_rdata[5]/D", ...}}      # name -> an instance's input pin

Every net whose combinational cone reaches only the named registers is evaluated on all their values, and each
function is matched against every such net and its complement. A function that no net computes, or that several
nets compute, is listed with what was found; the caller decides. "nets" resolves pins to their nets. The answer is
written to OUT as JSON: for each function the matching nets with their polarity and driver.
"""
import itertools
import json
import re
import sys

SEQUENTIAL = re.compile(r"^\s*(ff|latch|statetable)\s*\(", re.M)


def read_liberty(path):
    """Cell -> {"outputs": {pin: function}, "inputs": [pins], "sequential": bool}"""
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        body = text[start:index]
        cell = {"outputs": {}, "inputs": [], "sequential": bool(SEQUENTIAL.search(body))}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            pin_body = body[pin.end():pin.end() + 4000]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", pin_body.split("pin (")[0])
            if direction and direction.group(1) == "output":
                cell["outputs"][pin.group(1)] = function.group(1) if function else None
            elif direction and direction.group(1) == "input":
                cell["inputs"].append(pin.group(1))
        cells[name] = cell
    return cells


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def read_netlist(path):
    """Instances as (name, cell, {pin: net}); nets by name"""
    text = open(path).read()
    instances = []
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        cell, name, body = match.group(1), unescape(match.group(2)), match.group(3)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]\.]+)?\s*\)", body):
            if pin.group(2):
                pins[pin.group(1)] = unescape(pin.group(2))
        instances.append((name, cell, pins))
    return instances


def to_python(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)


def main(netlist_path, liberty_path, queries_path, out_path):
    cells = read_liberty(liberty_path)
    instances = read_netlist(netlist_path)
    queries = json.load(open(queries_path))

    # Drivers and register outputs
    driver = {}
    register_output = {}
    pin_net = {}
    for name, cell, pins in instances:
        library = cells.get(cell)
        register = name.split("$")[0]
        for pin, net in pins.items():
            pin_net[f"{name}/{pin}"] = net
            pin_net[f"{register}/{pin}"] = net
        if library is None:
            continue
        for pin in library["outputs"]:
            if pin in pins:
                if library["sequential"]:
                    register_output.setdefault(register, {})[pin] = pins[pin]
                else:
                    driver[pins[pin]] = (name, cell, pin, pins)

    sources = {}
    for key, register in queries["sources"].items():
        outputs = register_output.get(register)
        if not outputs or "Q" not in outputs:
            sys.exit(f"eco_nets.py: no register {register} with a Q output")
        sources[outputs["Q"]] = key
    keys = list(queries["sources"])
    width = 1 << len(keys)
    if len(keys) > 20:
        sys.exit("eco_nets.py: more than 20 sources")
    mask = (1 << width) - 1
    patterns = {}
    for position, key in enumerate(keys):
        bits = 0
        for pattern in range(width):
            if pattern >> position & 1:
                bits |= 1 << pattern
        patterns[key] = bits

    compiled = {}
    values = {}

    def value(net, depth=0):
        """Truth table of a net over the sources, or None where its cone leaves them"""
        if net in values:
            return values[net]
        values[net] = None
        if net in sources:
            values[net] = patterns[sources[net]]
            return values[net]
        if depth > 60 or net not in driver:
            return None
        name, cell, pin, pins = driver[net]
        function = cells[cell]["outputs"][pin]
        if function is None:
            return None
        inputs = {}
        for input_pin in cells[cell]["inputs"]:
            if input_pin not in pins:
                continue
            result = value(pins[input_pin], depth + 1)
            if result is None:
                return None
            inputs[input_pin] = result
        key = (cell, pin)
        if key not in compiled:
            compiled[key] = compile(to_python(function), cell, "eval")
        values[net] = eval(compiled[key], {}, {"v": inputs}) & mask
        return values[net]

    targets = {}
    for name, expression in queries["functions"].items():
        targets[name] = eval(compile(expression, name, "eval"), {}, dict(patterns)) & mask

    found = {name: [] for name in targets}
    for net in driver:
        table = value(net)
        if table is None:
            continue
        for name, target in targets.items():
            if table == target:
                found[name].append({"net": net, "polarity": "true", "driver": driver[net][0]})
            elif table == (~target & mask):
                found[name].append({"net": net, "polarity": "inverted", "driver": driver[net][0]})

    pins = {}
    for name, pin in queries.get("nets", {}).items():
        if pin not in pin_net:
            sys.exit(f"eco_nets.py: no pin {pin}")
        pins[name] = pin_net[pin]
    with open(out_path, "w") as out:
        for name, items in found.items():
            for item in items:
                out.write(f"function\t{name}\t{item['polarity']}\t{item['net']}\t{item['driver']}\n")
        for name, net in pins.items():
            out.write(f"pin\t{name}\t{net}\n")
    for name, items in found.items():
        print(f"{name}: {len(items)} nets")
        for item in items[:8]:
            print(f"  {item['polarity']:9s} {item['net']} ({item['driver']})")
    for name, net in pins.items():
        print(f"{name}: {net}")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    main(*sys.argv[1:])
