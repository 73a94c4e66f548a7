import argparse
import re
import sys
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


def read_lef(path):
    text = Path(path).read_text()
    pins = []
    supplies = set()
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        use = re.search(r"\bUSE\s+(\w+)\s*;", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies.add(name)
            continue
        direction = re.search(r"\bDIRECTION\s+(\w+)\s*;", body)
        if not direction:
            raise ValueError(f"{path}: pin {name} has no direction")
        pins.append((name, direction.group(1).lower()))
    if not pins:
        raise ValueError(f"{path}: no signal pin found")
    return collect(pins, path), supplies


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


def main():
    parser = argparse.ArgumentParser(description="Ports of the LEF, Liberty and Verilog views must agree.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--module", default="vtx")
    arguments = parser.parse_args()

    try:
        views = {}
        lef_ports, lef_supplies = read_lef(arguments.lef)
        views[arguments.lef] = lef_ports
        supplies = {arguments.lef: lef_supplies}
        for path in arguments.liberty:
            views[path], supplies[path] = read_liberty(path)
        views[arguments.verilog] = read_verilog(arguments.verilog, arguments.module)
    except (OSError, ValueError) as error:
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

    for fault in faults:
        print(f"  {fault}")
    bits = sum(max(1, len(bits)) for _, bits in views[reference].values())
    if faults:
        print(f"PORT-CHECK FAIL: {len(faults)} differences between {len(views)} views")
        return 1
    print(f"PORT-CHECK PASS: {len(views[reference])} ports ({bits} bits) and supplies {sorted(supplies[arguments.lef])} agree in {len(views)} views")
    return 0


if __name__ == "__main__":
    sys.exit(main())
