import argparse
import re
import sys
from pathlib import Path

# Chains 0 to 6 shift on clk, chain 7 on hclk
CHAINS = 8
CHAIN_CLOCK = ["clk"] * 7 + ["hclk"]

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


class NetlistError(Exception):
    pass


# CELL PORT DIRECTIONS

def read_directions(model_files):
    directions = {}
    for path in model_files:
        text = re.sub(r"//.*", "", Path(path).read_text(errors="replace"))
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = directions.setdefault(module.group(1), {})
            for declaration in re.finditer(r"\b(input|output|inout)\b\s*(\[[^\]]*\])?\s*([^;]*);", module.group(2)):
                for name in declaration.group(3).split(","):
                    pins[name.strip()] = declaration.group(1)
    return directions


# NETLIST

def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(^|\s)//[^\n]*", " ", text)
    return TOKEN.findall(text)


def net_reference(items, position):
    """Net name at items[position] with an optional bit select, and the next position."""
    name = items[position]
    position += 1
    if position < len(items) and items[position] == "[":
        close = items.index("]", position)
        name += "[" + "".join(items[position + 1:close]) + "]"
        position = close + 1
    return name, position


def parse_netlist(path):
    items = tokens(Path(path).read_text())
    modules = [i for i, item in enumerate(items) if item == "module"]
    if len(modules) != 1:
        raise NetlistError(f"{path} holds {len(modules)} modules; a flat netlist of one module is expected")

    ports = {}
    instances = {}
    aliases = []
    position = items.index(";", modules[0]) + 1
    while position < len(items) and items[position] != "endmodule":
        end = items.index(";", position)
        statement = items[position:end]
        position = end + 1
        keyword = statement[0]

        if keyword in ("input", "output", "inout"):
            width = 1
            rest = statement[1:]
            if rest and rest[0] == "[":
                close = rest.index("]")
                high, low = int(rest[1]), int(rest[3])
                width = abs(high - low) + 1
                bits = range(min(high, low), max(high, low) + 1)
                rest = rest[close + 1:]
            for name in [item for item in rest if item != ","]:
                if width == 1:
                    ports[name] = keyword
                else:
                    for bit in bits:
                        ports[f"{name}[{bit}]"] = keyword
        elif keyword in ("wire", "supply0", "supply1", "tri"):
            continue
        elif keyword == "assign":
            left, after = net_reference(statement, 1)
            if statement[after] != "=":
                raise NetlistError(f"unreadable assign: {' '.join(statement)}")
            right, _ = net_reference(statement, after + 1)
            aliases.append((left, right))
        else:
            if len(statement) < 3 or statement[2] != "(":
                raise NetlistError(f"unreadable statement: {' '.join(statement[:8])}")
            master, name = keyword, statement[1]
            pins = {}
            index = 3
            while index < len(statement) - 1:
                if statement[index] == ",":
                    index += 1
                    continue
                if statement[index] != ".":
                    raise NetlistError(f"instance {name}: positional connections are not read")
                pin = statement[index + 1]
                index += 3
                nets = []
                depth = 1
                while depth:
                    item = statement[index]
                    if item == "(":
                        depth += 1
                    elif item == ")":
                        depth -= 1
                    elif item not in ("{", "}", ","):
                        net, index = net_reference(statement, index)
                        nets.append(net)
                        continue
                    index += 1
                pins[pin] = nets
            instances[name] = (master, pins)
    return ports, instances, aliases


# CONNECTIVITY

class Design:
    def __init__(self, ports, instances, aliases, directions):
        self.ports = ports
        self.instances = instances
        self.parent = {}
        for left, right in aliases:
            self.parent[self.net(left)] = self.net(right)

        self.driver = {}
        for name, direction in ports.items():
            if direction == "input":
                self.add_driver(name, ("port", name))
        for name, (master, pins) in instances.items():
            if master not in directions:
                raise NetlistError(f"instance {name}: no model of {master}")
            for pin, nets in pins.items():
                if pin not in directions[master]:
                    raise NetlistError(f"instance {name}: {master} has no pin {pin}")
                if directions[master][pin] == "output":
                    for net in nets:
                        self.add_driver(net, (name, pin))

    def net(self, name):
        while name in self.parent:
            name = self.parent[name]
        return name

    def add_driver(self, net, source):
        net = self.net(net)
        if net in self.driver:
            raise NetlistError(f"net {net} has two drivers, {self.driver[net]} and {source}")
        self.driver[net] = source

    def pin_net(self, instance, pin):
        nets = self.instances[instance][1].get(pin, [])
        if len(nets) != 1:
            raise NetlistError(f"instance {instance}: pin {pin} is not connected to one net")
        return self.net(nets[0])


def is_scan_flop(pins):
    return "SCD" in pins and ("Q" in pins or "Q_N" in pins)


def pass_through(master):
    """Input pin and inversion of a single-input buffer or inverter, else None."""
    if re.fullmatch(r"sg13g2_(buf_\d+|dlygate4sd\d_1)", master):
        return "A", False
    if re.fullmatch(r"sg13g2_inv_\d+", master):
        return "A", True
    return None


def trace_chain(design, chain):
    scan_in = f"scan_in[{chain}]"
    scan_out = f"scan_out[{chain}]"
    for port, direction in ((scan_in, "input"), (scan_out, "output")):
        if design.ports.get(port) != direction:
            raise NetlistError(f"chain {chain}: no {direction} port {port}")

    flops = []
    seen = set()
    inverted = False
    net = design.net(scan_out)
    while True:
        source = design.driver.get(net)
        if source is None:
            raise NetlistError(f"chain {chain}: net {net} has no driver, {len(flops)} flops from {scan_out}")
        if source[0] == "port":
            if source[1] != scan_in:
                raise NetlistError(f"chain {chain}: reaches input port {source[1]} instead of {scan_in}")
            break
        instance, pin = source
        if instance in seen:
            raise NetlistError(f"chain {chain}: loop through {instance}")
        seen.add(instance)
        master, pins = design.instances[instance]
        if is_scan_flop(pins) and pin in ("Q", "Q_N"):
            flops.append(instance)
            inverted ^= pin == "Q_N"
            net = design.pin_net(instance, "SCD")
            continue
        through = pass_through(master)
        if through is None:
            raise NetlistError(f"chain {chain}: net {net} is driven by {master} {instance} pin {pin}, "
                               f"after {len(flops)} flops from {scan_out}")
        inverted ^= through[1]
        net = design.pin_net(instance, through[0])
    flops.reverse()
    return flops, inverted


def clock_port(design, instance, cache):
    """Clock input port that reaches a flop's CLK through buffers, inverters and clock gates."""
    net = design.pin_net(instance, "CLK")
    path = []
    while net not in cache:
        path.append(net)
        source = design.driver.get(net)
        if source is None:
            cache[net] = "undriven"
            break
        if source[0] == "port":
            cache[net] = source[1]
            break
        master, pins = design.instances[source[0]]
        if source[1] == "GCLK" and "CLK" in pins:
            net = design.pin_net(source[0], "CLK")
        elif pass_through(master) is not None:
            net = design.pin_net(source[0], "A")
        else:
            cache[net] = f"{master} {source[0]}"
            break
        if len(path) > 1000:
            raise NetlistError(f"clock of {instance}: no port within 1000 stages")
    port = cache[net]
    for stage in path:
        cache[stage] = port
    return port


# DEFECT FOR THE FAILURE DEMONSTRATION

def break_chains(netlist, design, chains, output):
    """Swap the SCD nets of two flops ten apart on chain 2, and tie one SCE low on chain 5."""
    text = Path(netlist).read_text()
    first = len(chains[2][0]) // 3
    swapped = chains[2][0][first], chains[2][0][first + 10]
    tied = chains[5][0][len(chains[5][0]) // 2]
    nets = [design.instances[flop][1]["SCD"][0] for flop in swapped]

    def edit(flop, pin, old, new):
        nonlocal text
        master = design.instances[flop][0]
        found = re.search(rf"^\s*{master}\s+{re.escape(flop)}\s*\(", text, re.M)
        if found is None:
            raise NetlistError(f"defect: instance {flop} not found")
        end = text.index(";", found.end())
        statement, count = re.subn(rf"\.{pin}\(\s*{re.escape(old)}\s*\)", lambda match: f".{pin}({new} )",
                                   text[found.start():end])
        if count != 1:
            raise NetlistError(f"defect: pin {pin} of {flop} is not connected to {old}")
        text = text[:found.start()] + statement + text[end:]

    edit(swapped[0], "SCD", nets[0], nets[1])
    edit(swapped[1], "SCD", nets[1], nets[0])
    edit(tied, "SCE", design.instances[tied][1]["SCE"][0], "1'b0")
    Path(output).write_text(text)
    print(f"SCAN-SHIFT: defect injected, SCD of {swapped[0]} and {swapped[1]} swapped on chain 2, "
          f"SCE of {tied} tied low on chain 5")


# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--header", required=True)
    parser.add_argument("--break-copy")
    arguments = parser.parse_args()

    problems = []
    try:
        directions = read_directions(arguments.models)
        design = Design(*parse_netlist(arguments.netlist), directions)
        chains = [trace_chain(design, chain) for chain in range(CHAINS)]
    except (NetlistError, ValueError, IndexError) as error:
        print(f"SCAN-SHIFT FAIL: {error}")
        return 1

    if arguments.break_copy:
        break_chains(arguments.netlist, design, chains, arguments.break_copy)
        return 0

    # Spare flops hold SCE and SCD at a tie cell and must stay off the chains.
    # Their Q is open, so the netlist shows no Q pin for them.
    spare_flops = {name for name, (master, pins) in design.instances.items()
                   if name.startswith("spare_") and "SCD" in pins}
    scan_flops = {name for name, (master, pins) in design.instances.items() if is_scan_flop(pins)} - spare_flops
    owner = {}
    clocks = {}
    for chain, (flops, inverted) in enumerate(chains):
        for flop in flops:
            if flop in owner:
                problems.append(f"{flop} is on chains {owner[flop]} and {chain}")
            owner[flop] = chain
        ports = sorted({clock_port(design, flop, clocks) for flop in flops})
        print(f"SCAN-SHIFT CHAIN {chain}: {len(flops)} flops, clock {', '.join(ports) or 'none'}"
              f"{', inverted' if inverted else ''}")
        if not flops:
            problems.append(f"chain {chain} holds no flop")
        if ports != [CHAIN_CLOCK[chain]]:
            problems.append(f"chain {chain} is clocked by {', '.join(ports)}, not {CHAIN_CLOCK[chain]} alone")
    off_chain = sorted(scan_flops - set(owner))
    if off_chain:
        problems.append(f"{len(off_chain)} scan flops are on no chain, first {off_chain[0]}")
    spares_on_chains = sorted(spare_flops & set(owner))
    if spares_on_chains:
        problems.append(f"{len(spares_on_chains)} spare flops are on a chain, first {spares_on_chains[0]}")
    print(f"SCAN-SHIFT: {len(scan_flops)} scan flops, {len(owner)} on the {CHAINS} chains, "
          f"{len(spare_flops)} spare flops")

    lines = ["function automatic int chain_length(input int chain);", "  case (chain)"]
    lines += [f"    {chain}: return {len(flops)};" for chain, (flops, _) in enumerate(chains)]
    lines += ["    default: return 0;", "  endcase", "endfunction", "",
              "function automatic bit chain_inverted(input int chain);", "  case (chain)"]
    lines += [f"    {chain}: return 1'b{int(inverted)};" for chain, (_, inverted) in enumerate(chains)]
    lines += ["    default: return 1'b0;", "  endcase", "endfunction", ""]
    Path(arguments.header).write_text(f"localparam int CHAINS = {CHAINS};\n\n" + "\n".join(lines))

    for problem in problems:
        print(f"SCAN-SHIFT ERROR: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
