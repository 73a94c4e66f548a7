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


# PIN TABLE AND EDGES
# A flow pin table gives each signal pin's layer, centre and size. The edge
# check holds a layout's signal pins to another abstract's sides, order along
# each edge and layers, which the portrait derivative keeps from the landscape
# abstract although its places differ.

TABLE_ROW = re.compile(r"^(?:\{([^{}\s]+)\}|([^{}\s]+))\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$")


def read_pin_table(path):
    pins = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        match = TABLE_ROW.match(line)
        if not match:
            raise ValueError(f"{path}:{number}: expected port, layer, centre and size, found '{line}'")
        name = match.group(1) or match.group(2)
        layer = match.group(3)
        centre_x, centre_y, width, height = (Decimal(value) for value in match.groups()[3:])
        if width <= 0 or height <= 0:
            raise ValueError(f"{path}:{number}: pin {name} is {width} by {height} um")
        if name in pins:
            raise ValueError(f"{path}:{number}: pin {name} has a second row")
        shape = (layer, centre_x - width / 2, centre_y - height / 2, centre_x + width / 2, centre_y + height / 2)
        pins[name] = {"use": "SIGNAL", "shapes": [shape]}
    if not pins:
        raise ValueError(f"{path}: no pin row found")
    return pins


def table_faults(path, pins, table_path, table):
    faults = []
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(signals) | set(table)):
        if name not in signals:
            faults.append(f"{path}: no pin {name}, which {table_path} places")
        elif name not in table:
            faults.append(f"{path}: pin {name} has no row in {table_path}")
        elif signals[name]["shapes"] != table[name]["shapes"]:
            mine = ", ".join(describe_shape(shape) for shape in signals[name]["shapes"])
            faults.append(f"{path}: {name} is at {mine}, {table_path} places it at {describe_shape(table[name]['shapes'][0])}")
    return faults


def pin_edges(path, pins, die):
    """Side, centre along that side and layers of each signal pin; a pin on no edge or on two is a fault."""
    width, height = die
    edges = {}
    faults = []
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            faults.append(f"{path}: pin {name} has no shape")
            continue
        x1 = min(shape[1] for shape in pin["shapes"])
        y1 = min(shape[2] for shape in pin["shapes"])
        x2 = max(shape[3] for shape in pin["shapes"])
        y2 = max(shape[4] for shape in pin["shapes"])
        sides = [side for side, touches in (("west", x1 <= 0), ("east", x2 >= width), ("south", y1 <= 0), ("north", y2 >= height)) if touches]
        if len(sides) != 1:
            faults.append(f"{path}: pin {name} touches the edges {sides} of a {width} by {height} um die, it must touch one")
            continue
        along = (y1 + y2) / 2 if sides[0] in ("west", "east") else (x1 + x2) / 2
        edges[name] = (sides[0], along, sorted({shape[0] for shape in pin["shapes"]}))
    return edges, faults


def edge_order(edges, side):
    return [name for name, _ in sorted(((name, edge[1]) for name, edge in edges.items() if edge[0] == side), key=lambda item: item[1])]


def edge_faults(path, pins, die, reference_path, reference, reference_die):
    theirs, broken = pin_edges(reference_path, reference, reference_die)
    if broken:
        raise ValueError("; ".join(broken))
    mine, faults = pin_edges(path, pins, die)
    for name in sorted(set(mine) | set(theirs)):
        if name not in mine:
            if not any(fault.startswith(f"{path}: pin {name} ") for fault in faults):
                faults.append(f"{path}: no signal pin {name}, which {reference_path} has")
        elif name not in theirs:
            faults.append(f"{path}: pin {name} is not a signal pin of {reference_path}")
        else:
            if mine[name][0] != theirs[name][0]:
                faults.append(f"{path}: {name} is on the {mine[name][0]} edge, {reference_path} has it on the {theirs[name][0]} edge")
            if mine[name][2] != theirs[name][2]:
                faults.append(f"{path}: {name} is on {mine[name][2]}, {reference_path} has it on {theirs[name][2]}")
    for side in ("west", "east", "south", "north"):
        order = edge_order(mine, side)
        for first, second in zip(order, order[1:]):
            if mine[first][1] == mine[second][1]:
                faults.append(f"{path}: {first} and {second} share the place {mine[first][1]} um along the {side} edge")
        shared = set(order) & set(edge_order(theirs, side))
        order = [name for name in order if name in shared]
        reference_order = [name for name in edge_order(theirs, side) if name in shared]
        for index, (name, reference_name) in enumerate(zip(order, reference_order)):
            if name != reference_name:
                start = "south" if side in ("west", "east") else "west"
                faults.append(f"{path}: pin {index + 1} of the {side} edge from the {start} is {name}, {reference_path} has {reference_name} there")
                break
    return faults


def edge_summary(edges):
    counts = {}
    for side, _, _ in edges.values():
        counts[side] = counts.get(side, 0) + 1
    return ", ".join(f"{counts[side]} {side}" for side in ("west", "east", "south", "north") if side in counts)


def lef_die(path):
    outline = read_outline(path)
    if any(outline["ORIGIN"]):
        raise ValueError(f"{path}: ORIGIN {' '.join(str(value) for value in outline['ORIGIN'])}, the edge check takes 0 0")
    return outline["SIZE"]


# A pin table alone, before the layout has an abstract
def check_table(arguments):
    try:
        die = tuple(Decimal(value) for value in arguments.die)
        if min(die) <= 0:
            raise ValueError(f"die {die[0]} by {die[1]} um")
        table = read_pin_table(arguments.pin_table)
        faults = edge_faults(arguments.pin_table, table, die, arguments.edges_lef, read_lef_pins(arguments.edges_lef), lef_die(arguments.edges_lef))
        edges, _ = pin_edges(arguments.pin_table, table, die)
    except (OSError, ValueError, ArithmeticError) as error:
        print(f"PORT-CHECK FAIL: {error}")
        return 1
    for fault in faults:
        print(f"  {fault}")
    if faults:
        print(f"PORT-CHECK FAIL: {len(faults)} fault{'' if len(faults) == 1 else 's'}")
        return 1
    print(f"PORT-CHECK PASS: the {len(table)} pins of {arguments.pin_table} on a {die[0]} by {die[1]} um die ({edge_summary(edges)}) "
          f"keep the sides, order along each edge and layers of {arguments.edges_lef}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Ports of the LEF, Liberty and Verilog views must agree.")
    parser.add_argument("--lef")
    parser.add_argument("--liberty", action="append")
    parser.add_argument("--verilog")
    parser.add_argument("--module", default="vtx")
    parser.add_argument("--antenna", action="store_true", help="every signal pin of the LEF must have its antenna figure")
    parser.add_argument("--reference-lef", help="the LEF's signal and supply pins and its size must equal this one's: names, directions, layers and shapes")
    parser.add_argument("--pin-table", help="the LEF's signal pins must sit exactly at this flow pin table's places")
    parser.add_argument("--edges-lef", help="the signal pins must keep this abstract's sides, order along each edge and layers")
    parser.add_argument("--die", nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="die in um, which the LEF's size must equal; without --lef, the pin table's die")
    arguments = parser.parse_args()
    if arguments.lef is None:
        if not (arguments.pin_table and arguments.edges_lef and arguments.die) or \
                arguments.liberty or arguments.verilog or arguments.reference_lef or arguments.antenna:
            parser.error("without --lef, give --pin-table, --edges-lef and --die, and nothing else")
        return check_table(arguments)
    if not arguments.liberty or not arguments.verilog:
        parser.error("--lef needs --liberty and --verilog")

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
        if arguments.die:
            die = tuple(Decimal(value) for value in arguments.die)
            lef_size = read_outline(arguments.lef)["SIZE"]
        if arguments.pin_table:
            table = read_pin_table(arguments.pin_table)
        if arguments.edges_lef:
            edge_pins = read_lef_pins(arguments.edges_lef)
            lef_edge_faults = edge_faults(arguments.lef, lef_pins, lef_die(arguments.lef), arguments.edges_lef, edge_pins, lef_die(arguments.edges_lef))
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
    if arguments.die:
        if lef_size != die:
            faults.append(f"{arguments.lef}: SIZE {lef_size[0]} BY {lef_size[1]}, the die is {die[0]} by {die[1]} um")
        checked.append(f"its size is the die's {die[0]} by {die[1]} um")
    if arguments.pin_table:
        faults += table_faults(arguments.lef, lef_pins, arguments.pin_table, table)
        checked.append(f"its {len(table)} signal pins sit at the places of {arguments.pin_table}")
    if arguments.edges_lef:
        faults += lef_edge_faults
        checked.append(f"its signal pins keep the sides, order along each edge and layers of {arguments.edges_lef}")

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
