import argparse
import math
import re
import sys
from decimal import Decimal
from pathlib import Path

BIT = re.compile(r"^(.*)\[(\d+)\]$")


def split_bit(name):
    match = BIT.match(name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


# READERS
# Each returns {port: (direction, bits)}, with bits a sorted tuple of indices
# or () for a scalar port

def collect(pins, source):
    ports = {}
    for name, direction in pins:
        base, index = split_bit(name)
        previous = ports.get(base)
        if previous and previous[0] != direction:
            raise ValueError(f"{source}: {name} is {direction}, other bits of {base} are {previous[0]}")
        bits = set(previous[1]) if previous else set()
        if index is not None:
            bits.add(index)
        ports[base] = (direction, bits)
    return {name: (direction, tuple(sorted(bits))) for name, (direction, bits) in ports.items()}


# A LEF pin is kept whole for the antenna and reference checks, its shapes as
# exact decimals

PIN_STATEMENTS = [
    ("direction", re.compile(r"DIRECTION\s+(\w+)\s*;")),
    ("use", re.compile(r"USE\s+(\w+)\s*;")),
    ("shape", re.compile(r"SHAPE\s+\w+\s*;")),
    ("port", re.compile(r"PORT")),
    ("port class", re.compile(r"CLASS\s+\w+\s*;")),
    ("end", re.compile(r"END")),
    ("layer", re.compile(r"LAYER\s+(\S+)\s*;")),
    ("rect", re.compile(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")),
    ("model", re.compile(r"ANTENNAMODEL\s+(OXIDE\d)\s*;")),
    ("antenna", re.compile(r"(ANTENNA\w+)\s+(\S+)(?:\s+LAYER\s+(\S+))?\s*;")),
]


def read_pin(path, name, body):
    pin = {"direction": None, "use": "SIGNAL", "shapes": [], "ports": [], "gate": [], "diff": []}
    layer = None
    port = None
    model = "OXIDE1"
    for line in body.splitlines():
        line = line.strip()
        if not line:
            continue
        for kind, pattern in PIN_STATEMENTS:
            match = pattern.fullmatch(line)
            if match:
                break
        else:
            raise ValueError(f"{path}: pin {name}: cannot read '{line}'")
        if kind in ("direction", "use"):
            pin[kind] = match.group(1)
        elif kind == "port":
            port = []
            pin["ports"].append(port)
            layer = None
        elif kind == "end":
            port = None
        elif kind == "layer":
            layer = match.group(1)
        elif kind == "rect":
            if port is None or layer is None:
                raise ValueError(f"{path}: pin {name}: RECT outside a PORT or before its LAYER")
            x1, y1, x2, y2 = (Decimal(value) for value in match.groups())
            shape = (layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            pin["shapes"].append(shape)
            port.append(shape)
        elif kind == "model":
            model = match.group(1)
        elif kind == "antenna":
            keyword, value, on_layer = match.groups()
            figure = {"ANTENNAGATEAREA": "gate", "ANTENNADIFFAREA": "diff"}.get(keyword)
            if figure == "gate" and model != "OXIDE1":
                continue
            if figure:
                pin[figure].append((float(value), on_layer))
    pin["shapes"].sort()
    pin["ports"] = sorted(tuple(sorted(port)) for port in pin["ports"])
    return pin


def read_lef_pins(path):
    text = Path(path).read_text()
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        pins[match.group(1)] = read_pin(path, match.group(1), match.group(2))
    if not pins:
        raise ValueError(f"{path}: no pin found")
    return pins


def read_outline(path):
    text = Path(path).read_text()
    sizes = re.findall(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if len(sizes) != 1:
        raise ValueError(f"{path}: expected one macro SIZE, found {len(sizes)}")
    origins = re.findall(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", text, re.M)
    if len(origins) > 1:
        raise ValueError(f"{path}: {len(origins)} ORIGIN statements")
    origin = origins[0] if origins else ("0", "0")
    return {"SIZE": tuple(Decimal(value) for value in sizes[0]), "ORIGIN": tuple(Decimal(value) for value in origin)}


def read_lef(path):
    lef_pins = read_lef_pins(path)
    pins = []
    supplies = set()
    for name, pin in lef_pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            supplies.add(name)
            continue
        if not pin["direction"]:
            raise ValueError(f"{path}: pin {name} has no direction")
        pins.append((name, pin["direction"].lower()))
    if not pins:
        raise ValueError(f"{path}: no signal pin found")
    return collect(pins, path), supplies, lef_pins


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    cells = re.findall(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
    if len(cells) != 1:
        raise ValueError(f"{path}: expected one cell, found {len(cells)}")
    widths = {}
    for match in re.finditer(r"\btype\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", text, re.S):
        width = re.search(r"bit_width\s*:\s*(\d+)", match.group(2))
        if width:
            widths[match.group(1)] = int(width.group(1))
    pins = []
    for match in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{\s*direction\s*:\s*(\w+)\s*;", text):
        pins.append((match.group(1), match.group(2)))
    supplies = set(re.findall(r"\bpg_pin\s*\(\s*\"?(\w+)\"?\s*\)", text))
    ports = collect(pins, path)
    for match in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*bus_type\s*:\s*\"?(\w+)\"?\s*;", text):
        name, bus_type = match.groups()
        declared = widths.get(bus_type)
        found = len(ports.get(name, ("", ()))[1])
        if declared != found:
            raise ValueError(f"{path}: bus {name} declares {declared} bits and has {found} pins")
    if not ports:
        raise ValueError(f"{path}: no pin found")
    return ports, supplies


def read_verilog(path, module):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    match = re.search(rf"\bmodule\s+{module}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ValueError(f"{path}: no module {module}")
    pins = []
    declaration = re.compile(
        r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(?:signed\s*)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([A-Za-z_]\w*(?:\s*,\s*(?!(?:input|output|inout)\b)[A-Za-z_]\w*)*)"
    )
    for port in declaration.finditer(match.group(1)):
        direction, high, low, names = port.groups()
        for name in re.split(r"\s*,\s*", names.strip()):
            if high is None:
                pins.append((name, direction))
            else:
                step = 1 if int(high) >= int(low) else -1
                for index in range(int(low), int(high) + step, step):
                    pins.append((f"{name}[{index}]", direction))
    if not pins:
        raise ValueError(f"{path}: module {module} has no ports")
    return collect(pins, path)


# COMPARISON

def describe(port):
    direction, bits = port
    if not bits:
        return direction
    return f"{direction} [{max(bits)}:{min(bits)}]" if len(bits) == max(bits) - min(bits) + 1 else f"{direction} bits {list(bits)}"


# ANTENNA FIGURES
# Every input states the gate area behind it and every output the diffusion
# area of its driver, on a layer of the pin's own shapes. An unused input has
# a gate area of 0.

def antenna_faults(path, pins):
    faults = []
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND") or pin["direction"] not in ("INPUT", "OUTPUT"):
            continue
        figure, keyword = ("gate", "ANTENNAGATEAREA") if pin["direction"] == "INPUT" else ("diff", "ANTENNADIFFAREA")
        layers = {shape[0] for shape in pin["shapes"]}
        if not pin[figure]:
            faults.append(f"{path}: {pin['direction'].lower()} {name} has no {keyword}")
        for value, layer in pin[figure]:
            if layer not in layers:
                faults.append(f"{path}: {name} has its {keyword} on {layer or 'no layer'}, its shapes are on {sorted(layers)}")
            if not math.isfinite(value) or value < 0 or (figure == "diff" and value == 0):
                faults.append(f"{path}: {name} has {keyword} {value}")
    return faults


# REFERENCE ABSTRACT

def describe_shape(shape):
    layer, *corners = shape
    return f"{layer} ({' '.join(str(value) for value in corners)})"


def reference_faults(path, pins, outline, reference_path, reference, reference_outline):
    faults = []
    for key in ("SIZE", "ORIGIN"):
        if outline[key] != reference_outline[key]:
            mine, theirs = (" ".join(str(value) for value in figures[key]) for figures in (outline, reference_outline))
            faults.append(f"{path}: {key} {mine}, {reference_path} has {theirs}")
    if not any(pin["use"] in ("POWER", "GROUND") for pin in reference.values()):
        faults.append(f"{reference_path}: no supply pin to hold the LEF's to")
    for name in sorted(set(pins) | set(reference)):
        mine = pins.get(name)
        theirs = reference.get(name)
        if mine is None:
            faults.append(f"{path}: no pin {name}, which {reference_path} has")
            continue
        if theirs is None:
            faults.append(f"{path}: pin {name} is not in {reference_path}")
            continue
        for key in ("direction", "use"):
            if mine[key] != theirs[key]:
                faults.append(f"{path}: {name} has {key} {mine[key]}, {reference_path} has {theirs[key]}")
        if mine["shapes"] != theirs["shapes"]:
            extra = [describe_shape(shape) for shape in mine["shapes"] if shape not in theirs["shapes"]]
            missing = [describe_shape(shape) for shape in theirs["shapes"] if shape not in mine["shapes"]]
            faults.append(f"{path}: {name} shapes differ from {reference_path}: only here {extra[:3]}, only there {missing[:3]}")
        elif mine["ports"] != theirs["ports"]:
            faults.append(f"{path}: {name} has its shapes in {len(mine['ports'])} PORTs of {[len(port) for port in mine['ports']]} shapes, "
                          f"{reference_path} in {len(theirs['ports'])} of {[len(port) for port in theirs['ports']]}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Ports of the LEF, Liberty and Verilog views must agree.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--module", default="vtx")
    parser.add_argument("--antenna", action="store_true", help="every signal pin of the LEF must have its antenna figure")
    parser.add_argument("--reference-lef", help="the LEF's signal and supply pins and its size must equal this one's: names, directions, layers and shapes")
    arguments = parser.parse_args()

    try:
        views = {}
        lef_ports, lef_supplies, lef_pins = read_lef(arguments.lef)
        views[arguments.lef] = lef_ports
        supplies = {arguments.lef: lef_supplies}
        for path in arguments.liberty:
            views[path], supplies[path] = read_liberty(path)
        views[arguments.verilog] = read_verilog(arguments.verilog, arguments.module)
        if arguments.reference_lef:
            reference_pins = read_lef_pins(arguments.reference_lef)
            reference_outline = read_outline(arguments.reference_lef)
            lef_outline = read_outline(arguments.lef)
    except (OSError, ValueError, ArithmeticError) as error:
        print(f"PORT-CHECK FAIL: {error}")
        return 1

    reference = arguments.verilog
    faults = []
    for path, ports in views.items():
        if path == reference:
            continue
        for name in sorted(set(ports) | set(views[reference])):
            mine = ports.get(name)
            theirs = views[reference].get(name)
            if mine is None:
                faults.append(f"{path}: no port {name} ({describe(theirs)} in {reference})")
            elif theirs is None:
                faults.append(f"{path}: port {name} ({describe(mine)}) is not in {reference}")
            elif mine != theirs:
                faults.append(f"{path}: {name} is {describe(mine)}, {reference} has {describe(theirs)}")
    for path in arguments.liberty:
        if supplies[path] != supplies[arguments.lef]:
            faults.append(f"{path}: supply pins {sorted(supplies[path])}, {arguments.lef} has {sorted(supplies[arguments.lef])}")

    checked = [f"agree in {len(views)} views"]
    if arguments.antenna:
        faults += antenna_faults(arguments.lef, lef_pins)
        checked.append("every signal pin of the LEF has its antenna figure")
    if arguments.reference_lef:
        faults += reference_faults(arguments.lef, lef_pins, lef_outline, arguments.reference_lef, reference_pins, reference_outline)
        supply_shapes = sum(len(pin["shapes"]) for pin in lef_pins.values() if pin["use"] in ("POWER", "GROUND"))
        size = " by ".join(str(value) for value in lef_outline["SIZE"])
        checked.append(f"the LEF's {len(lef_pins)} pins ({supply_shapes} supply shapes among them) and its size of {size} um equal those of {arguments.reference_lef}")

    for fault in faults:
        print(f"  {fault}")
    bits = sum(max(1, len(bits)) for _, bits in views[reference].values())
    if faults:
        print(f"PORT-CHECK FAIL: {len(faults)} fault{'' if len(faults) == 1 else 's'}")
        return 1
    print(f"PORT-CHECK PASS: {len(views[reference])} ports ({bits} bits) and supplies {sorted(supplies[arguments.lef])} {'; '.join(checked)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
