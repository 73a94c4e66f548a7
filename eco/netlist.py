"""Gate-level netlist of the flow, with the library's cell functions, evaluated bit-parallel."""
import re
import sys
from pathlib import Path

SEQUENTIAL_OUTPUTS = {"IQ", "IQN", "CLK * int_GATE"}


def liberty_functions(path):
    """Output pin functions of every cell, as Python expressions over the pin names."""
    functions = {}
    cell = pin = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            functions[cell] = {}
            continue
        match = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell:
            text = match.group(1)
            if text in SEQUENTIAL_OUTPUTS:
                functions[cell][pin] = None
            else:
                functions[cell][pin] = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return functions


class Netlist:
    """Instances, drivers and loads of a flat Verilog netlist."""

    def __init__(self, verilog, liberty):
        self.functions = liberty_functions(liberty)
        self.instances = {}
        self.ports = set()
        text = Path(verilog).read_text()
        for match in re.finditer(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([^;]+);", text, re.M):
            names = [n.strip() for n in match.group(5).split(",")]
            for name in names:
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports.add(f"{name}[{bit}]")
                else:
                    self.ports.add(name)
        for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
            cell, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
            pins = {pin: self.clean(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
            self.instances[name] = [cell, pins]
        self.index()

    @staticmethod
    def clean(net):
        net = net.strip()
        return net[1:].strip() if net.startswith("\\") else net

    def index(self):
        self.drivers = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            outputs = self.functions.get(cell, {})
            for pin, net in pins.items():
                if not net or net.startswith("{"):
                    continue
                if pin in outputs:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_source(self, net):
        """A register or macro output, a clock gate, a port or an undriven net."""
        driver = self.drivers.get(net)
        if driver is None:
            return True
        cell = self.instances[driver[0]][0]
        return self.functions[cell][driver[1]] is None

    def support(self, net, limit=24, memo=None):
        """The sources that a net depends on, or None past the limit."""
        memo = {} if memo is None else memo
        if net in memo:
            return memo[net]
        memo[net] = None
        if self.is_source(net):
            result = frozenset([net])
        else:
            name, pin = self.drivers[net]
            cell, pins = self.instances[name]
            function = self.functions[cell][pin]
            result = frozenset()
            for input_pin, input_net in pins.items():
                if input_pin == pin or not re.search(rf"\b{input_pin}\b", function):
                    continue
                sub = self.support(input_net, limit, memo)
                if sub is None:
                    result = None
                    break
                result |= sub
                if len(result) > limit:
                    result = None
                    break
        memo[net] = result
        return result

    def value(self, net, sources, mask, memo):
        """Bit-parallel value of a net from the source values."""
        if net in memo:
            return memo[net]
        if net in sources:
            return sources[net]
        if self.is_source(net):
            raise KeyError(f"source {net} has no value")
        name, pin = self.drivers[net]
        cell, pins = self.instances[name]
        function = self.functions[cell][pin]
        if function in ("0", "1"):
            result = mask if function == "1" else 0
        else:
            env = {p: self.value(n, sources, mask, memo) for p, n in pins.items()
                   if p != pin and re.search(rf"\b{p}\b", function)}
            result = eval(function, {}, env) & mask
        memo[net] = result
        return result


def patterns(names, count=None, seed=1):
    """Exhaustive patterns over up to 12 names, else random ones."""
    import random
    if count is None and len(names) <= 12:
        width = 1 << len(names)
        values = {}
        for position, name in enumerate(names):
            bits = 0
            for row in range(width):
                if row >> position & 1:
                    bits |= 1 << row
            values[name] = bits
        return values, (1 << width) - 1
    generator = random.Random(seed)
    width = count or 4096
    return {name: generator.getrandbits(width) for name in names}, (1 << width) - 1


if __name__ == "__main__":
    sys.exit("netlist.py is a module")
