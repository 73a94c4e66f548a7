"""The formal models and the checks of a miter, applied to the miter as Yosys writes it in JSON.

tests/equiv/equiv.py elaborates the release 1.5 unit (gold, NAME_ref) and the current one (gate, NAME)
with `miter -equiv -flatten -make_outputs`, the kit's clock gate and SRAM macro kept as black boxes,
and hands the miter's JSON to model(), which returns the miter that sby proves:

clock gates (sg13g2_slgcp_1)
    Every register clocked by a gate's GCLK is clocked by the one clock and enabled by GATE | SCE of
    the gate (and of every gate in series before it). The cell's latch is open while CLK is low, so the
    enable that reaches an edge is GATE | SCE just before it: on one global clock, a clock enable.
    One clock, and no latch state to build: this proves faster than `multiclock on` with a latch model,
    which doubles the steps and adds a past-value register for each register and clock.
SRAM macros (MACROS below)
    Each macro of gold is paired with the gate macro of the same path. Each port's data out is a
    register that loads at an edge where its clock is on and MEN and REN are high, and holds otherwise;
    what it loads is a free value shared by the two macros of a pair, and its value before the first
    read is free but the same on both sides. Every input pin is compared every cycle, a clock pin as
    "clock on and MEN high".
starting state
    Registers without a reset or an initial value start free, and a register of gate starts equal to
    the gold register of the same name (or of the name that the unit's state_map gives), pairing each
    register bit at most once. A register that has a reset on one side only is not paired.
reset
    Each listed reset input is low in the first cycle, and free after it.
outputs
    Every output of gate equals the same output of gold in every cycle, the first one included: one
    assertion per output, named after it.
"""

import re

FF_PLAIN = {"$dff", "$dffe"}
FF_ASYNC = {"$adff", "$adffe", "$aldff", "$aldffe"}
FF_OTHER = {"$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre", "$ff"}
LATCHES = {"$dlatch", "$adlatch", "$dlatchsr", "$sr", "$_SR_"}
MEMORIES = {"$mem", "$mem_v2", "$memrd", "$memrd_v2", "$memwr", "$memwr_v2", "$meminit", "$meminit_v2"}

GATE_CELL = "sg13g2_slgcp_1"

# Macro type -> its ports: (clock pin, memory enable, read enable, data out)
MACROS = {
    "RM_IHPSG13_2P_256x32_c2_bm_bist": [
        ("A_CLK", "A_MEN", "A_REN", "A_DOUT"),
        ("B_CLK", "B_MEN", "B_REN", "B_DOUT"),
    ],
}
# Clock pins compared together with their enable; other clock pins of a macro alone
MACRO_CLOCK_QUALIFIER = {"A_CLK": "A_MEN", "B_CLK": "B_MEN", "A_BIST_CLK": "A_BIST_MEN", "B_BIST_CLK": "B_BIST_MEN"}

SIDE = re.compile(r"^(?:\$flatten\\)?(gold|gate)\.")


class ModelError(Exception):
    pass


def b32(value):
    return format(value, "032b")


class Miter:
    def __init__(self, design):
        self.design = design
        self.module = design["modules"]["miter"]
        self.cells = self.module["cells"]
        self.netnames = self.module["netnames"]
        self.next_bit = 1 + max([b for n in self.netnames.values() for b in n["bits"] if isinstance(b, int)]
                                + [b for c in self.cells.values() for s in c["connections"].values()
                                   for b in s if isinstance(b, int)] + [1])
        self.serial = 0
        self.checking = False      # cells made while this is set belong to the checks, not the design
        self.checker_cells = set()

    # ---- building blocks
    def bits(self, width):
        out = list(range(self.next_bit, self.next_bit + width))
        self.next_bit += width
        return out

    def name(self, stem):
        self.serial += 1
        return f"$equiv${stem}${self.serial}"

    def add_cell(self, ctype, params, conns, dirs, name=None, src=""):
        cname = name or self.name(ctype.lstrip("$"))
        if cname in self.cells:
            raise ModelError(f"cell name {cname} taken")
        if self.checking:
            self.checker_cells.add(cname)
        self.cells[cname] = {
            "hide_name": 1 if cname.startswith("$") else 0,
            "type": ctype,
            "parameters": {k: (b32(v) if isinstance(v, int) else v) for k, v in params.items()},
            "attributes": {"src": src} if src else {},
            "port_directions": dirs,
            "connections": conns,
        }
        return cname

    def add_net(self, name, bits, hidden=False):
        self.netnames[name] = {"hide_name": 1 if hidden else 0, "bits": bits, "attributes": {}}

    def binop(self, op, a, b):
        if op == "$and":
            if a == ["1"]:
                return b
            if b == ["1"]:
                return a
            if "0" in (a[0], b[0]) and len(a) == len(b) == 1:
                return ["0"]
        if op == "$or" and len(a) == len(b) == 1:
            if a == ["0"]:
                return b
            if b == ["0"]:
                return a
            if "1" in (a[0], b[0]):
                return ["1"]
        y = self.bits(1 if op in ("$eq", "$ne") else max(len(a), len(b)))
        self.add_cell(op, {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": len(a), "B_WIDTH": len(b), "Y_WIDTH": len(y)},
                      {"A": a, "B": b, "Y": y}, {"A": "input", "B": "input", "Y": "output"})
        return y

    def not_(self, a):
        if a == ["0"]:
            return ["1"]
        if a == ["1"]:
            return ["0"]
        y = self.bits(len(a))
        self.add_cell("$not", {"A_SIGNED": 0, "A_WIDTH": len(a), "Y_WIDTH": len(y)}, {"A": a, "Y": y},
                      {"A": "input", "Y": "output"})
        return y

    def initstate(self):
        if not hasattr(self, "_initstate"):
            y = self.bits(1)
            self.add_cell("$initstate", {}, {"Y": y}, {"Y": "output"})
            self._initstate = y
        return self._initstate

    def check(self, kind, a, name, src):
        self.add_cell(kind, {}, {"A": a, "EN": ["1"]}, {"A": "input", "EN": "input"}, name=name, src=src)

    # ---- names
    def names_of_bits(self):
        """bit -> list of (side, path, index) for the visible names of gold and gate."""
        names = {}
        for net, info in sorted(self.netnames.items()):
            if info.get("hide_name"):
                continue
            m = re.match(r"^(gold|gate)\.(.*)$", net)
            if not m:
                continue
            for i, bit in enumerate(info["bits"]):
                if isinstance(bit, int):
                    names.setdefault(bit, []).append((m.group(1), m.group(2), i))
        return names

    def side_of(self, cname, cell):
        m = SIDE.match(cname)
        if m:
            return m.group(1)
        sides = {s for bit in cell["connections"].get("Q", []) for s, _, _ in self.bit_names.get(bit, [])}
        return sides.pop() if len(sides) == 1 else None


def model(design, resets, state_map=None, macro_map=None, gate_model="enable", correspondence=None):
    """Apply the models and checks in place; return a dict of facts for the report.

    gate_model "enable" is the one-clock model above. "latch" keeps each gate as the cell is, a latch
    open while CLK is low and GCLK = CLK & latch, for sby's `multiclock on`: each step is then half a
    clock cycle, the clock toggles every step and starts low. It is there to measure the choice.

    correspondence, a set of register names (maybe empty), asks for the strengthening: every register
    of gate with a gold register of the same name (or state_map's) is asserted equal to it, one
    assertion equiv_corr.NAME per register, except the names in the set. Being assertions, they are
    proved with the outputs, so the strengthening is sound; equiv.py drops the ones that fail.
    """
    if gate_model not in ("enable", "latch"):
        raise ModelError(f"gate model {gate_model}: enable or latch")
    mit = Miter(design)
    cells, ports = mit.cells, mit.module["ports"]
    state_map = state_map or {}
    macro_map = macro_map or {}

    for cname, cell in cells.items():
        if cell["type"] in LATCHES:
            raise ModelError(f"latch {cname}: the one-clock model has no latches")
        if cell["type"] in MEMORIES:
            raise ModelError(f"memory {cname} left after memory_map")

    mit.bit_names = mit.names_of_bits()
    inputs = {p[3:]: info["bits"] for p, info in ports.items() if info["direction"] == "input" and p.startswith("in_")}

    # ---- clock gates
    gates = {cname: c for cname, c in cells.items() if c["type"] == GATE_CELL}
    gclk = {}
    for cname, c in gates.items():
        out = c["connections"]["GCLK"]
        if len(out) != 1 or not isinstance(out[0], int):
            raise ModelError(f"gate {cname} has no GCLK net")
        gclk[out[0]] = cname
    enables = {}

    def gate_enable(cname, depth=0):
        if cname in enables:
            return enables[cname]
        if depth > len(gates):
            raise ModelError(f"gate {cname} is in a loop of gates")
        c = cells[cname]["connections"]
        clock, enable = clock_of(c["CLK"], f"CLK of gate {cname}", depth + 1)
        en = mit.binop("$and", enable, mit.binop("$or", c["GATE"], c["SCE"]))
        mit.add_net(f"equiv.clock_enable.{cname}", en)
        enables[cname] = (clock, en)
        return enables[cname]

    base_clocks = set()

    def clock_of(sig, what, depth=0):
        """(base clock bit, enable signal) of a clock pin; the enable is ["1"] on the bare clock."""
        if len(sig) != 1:
            raise ModelError(f"{what} is {len(sig)} bits wide")
        bit = sig[0]
        if bit in gclk:
            return gate_enable(gclk[bit], depth)
        if bit in ("0", "1"):
            return None, ["0"]
        if not any(bit in bits for bits in inputs.values()):
            raise ModelError(f"{what} is neither an input nor a clock gate's output")
        base_clocks.add(bit)
        return bit, ["1"]

    gated = 0
    if gate_model == "latch":
        # GCLK = CLK & L, L a latch of GATE | SCE open while CLK is low; clock pins stay as they are
        for cname in sorted(gates):
            c = cells[cname]["connections"]
            latch = mit.bits(1)
            mit.add_net(f"equiv.gate_latch.{cname}", latch)
            mit.add_cell("$dlatch", {"WIDTH": 1, "EN_POLARITY": 0},
                         {"EN": c["CLK"], "D": mit.binop("$or", c["GATE"], c["SCE"]), "Q": latch},
                         {"EN": "input", "D": "input", "Q": "output"})
            mit.add_cell("$and", {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
                         {"A": c["CLK"], "B": latch, "Y": c["GCLK"]},
                         {"A": "input", "B": "input", "Y": "output"})

        def clock_of(sig, what, depth=0):  # noqa: F811 - the pin is its own clock here
            if len(sig) != 1:
                raise ModelError(f"{what} is {len(sig)} bits wide")
            return sig[0], ["1"]

        def pulse(sig, what):
            return sig
    else:
        def pulse(sig, what):
            return clock_of(sig, what)[1]

        for cname in sorted(gates):
            gate_enable(cname)
        # ---- registers
        for cname, cell in list(cells.items()):
            t = cell["type"]
            if t not in FF_PLAIN | FF_ASYNC | FF_OTHER:
                continue
            if t == "$ff":
                raise ModelError(f"register {cname} on the global clock")
            conn, par = cell["connections"], cell["parameters"]
            clock, en = clock_of(conn["CLK"], f"clock of register {cname}")
            if clock is None:
                continue  # never clocked: holds its starting value
            if int(par["CLK_POLARITY"], 2) != 1:
                raise ModelError(f"register {cname} takes the falling edge")
            if en == ["1"]:
                continue
            if t in FF_OTHER:
                raise ModelError(f"register {cname} of type {t} behind a clock gate: not modelled")
            conn["CLK"] = [clock]
            if t.endswith("e"):
                old = conn["EN"] if int(par["EN_POLARITY"], 2) == 1 else mit.not_(conn["EN"])
                conn["EN"] = mit.binop("$and", old, en)
            else:
                cell["type"] = t + "e"
                cell["port_directions"]["EN"] = "input"
                conn["EN"] = en
            par["EN_POLARITY"] = b32(1)
            gated += 1

    # ---- every use of a gated clock must be one that the models take
    if gate_model == "latch":
        gclk = {}
    allowed = {(cname, "CLK") for cname, c in cells.items() if c["type"] in FF_PLAIN | FF_ASYNC | FF_OTHER}
    allowed |= {(cname, "CLK") for cname in gates}
    allowed |= {(cname, pin) for cname, c in cells.items() if c["type"] in MACROS
                for pin in c["connections"] if pin.endswith("CLK")}
    for cname, c in cells.items():
        for pin, sig in c["connections"].items():
            if c.get("port_directions", {}).get(pin) == "output":
                continue
            if any(b in gclk for b in sig) and (cname, pin) not in allowed:
                raise ModelError(f"a gated clock reaches pin {pin} of {cname}, which the model does not take")
    for p, info in ports.items():
        if info["direction"] == "output" and any(b in gclk for b in info["bits"]):
            raise ModelError(f"a gated clock reaches output {p}")

    # ---- macros
    ties = []  # (gold bits, gate bits) that start equal
    macros = {side: {} for side in ("gold", "gate")}
    for cname, c in cells.items():
        if c["type"] in MACROS:
            m = re.match(r"^(gold|gate)\.(.*)$", cname)
            if not m:
                raise ModelError(f"macro {cname} is on neither side")
            macros[m.group(1)][m.group(2)] = cname
    pairs = []
    for path, gate_cell in sorted(macros["gate"].items()):
        gold_path = macro_map.get(path, path)
        if gold_path not in macros["gold"]:
            raise ModelError(f"macro gate.{path} has no macro gold.{gold_path} to pair with")
        pairs.append((macros["gold"].pop(gold_path), gate_cell, path))
    if macros["gold"]:
        raise ModelError(f"macros of release 1.5 left without a pair: {sorted(macros['gold'])}")
    state = {"gold": 0, "gate": 0}
    for gold_cell, gate_cell, path in pairs:
        g, h = cells[gold_cell], cells[gate_cell]
        if g["type"] != h["type"]:
            raise ModelError(f"macro {path}: {g['type']} against {h['type']}")
        dirs = g["port_directions"]
        mit.checking = True
        for pin in sorted(dirs):
            if dirs[pin] != "input":
                continue
            a, b = g["connections"][pin], h["connections"][pin]
            if pin.endswith("CLK"):
                qual = MACRO_CLOCK_QUALIFIER.get(pin)
                ea = pulse(a, f"{pin} of {gold_cell}")
                eb = pulse(b, f"{pin} of {gate_cell}")
                if qual:
                    ea = mit.binop("$and", ea, g["connections"][qual])
                    eb = mit.binop("$and", eb, h["connections"][qual])
                a, b = ea, eb
            ok = mit.binop("$eq", a, b)
            mit.check("$assert", ok, f"equiv_macro_pin.{path}.{pin}", f"macro {path} pin {pin}")
        mit.checking = False
        for clk_pin, men, ren, dout in MACROS[g["type"]]:
            width = len(g["connections"][dout])
            shared = mit.bits(width)
            mit.add_cell("$anyseq", {"WIDTH": width}, {"Y": shared}, {"Y": "output"})
            mit.add_net(f"equiv.read_value.{path}.{dout}", shared)
            for side, cname, c in (("gold", gold_cell, g), ("gate", gate_cell, h)):
                clock, en = clock_of(c["connections"][clk_pin], f"{clk_pin} of {cname}")
                q = c["connections"][dout]
                load = mit.binop("$and", mit.binop("$and", en, c["connections"][men]), c["connections"][ren])
                mit.add_cell("$dffe", {"WIDTH": width, "CLK_POLARITY": 1, "EN_POLARITY": 1},
                             {"CLK": [clock] if clock is not None else ["0"], "EN": load, "D": shared, "Q": q},
                             {"CLK": "input", "EN": "input", "D": "input", "Q": "output"},
                             name=f"{side}.{path}.{dout}.model")
                state[side] += width
            ties.append((g["connections"][dout], h["connections"][dout]))
    # ---- one clock for registers, gates and macros alike
    # A macro clock pin on another input (a data input, say) would never see the unit's clock edge, and
    # its pins compared as "clock on and MEN high" could still agree, so the unit is refused.
    if gate_model == "latch":
        input_bits = {b for bits in inputs.values() for b in bits}
        for cname, c in cells.items():
            if c["type"] in FF_PLAIN | FF_ASYNC | FF_OTHER or cname in gates or c["type"] in MACROS:
                for pin, sig in c["connections"].items():
                    if (pin == "CLK" or (c["type"] in MACROS and pin.endswith("CLK"))) and sig[0] in input_bits:
                        base_clocks.add(sig[0])
    if len(base_clocks) > 1:
        raise ModelError("more than one input clocks registers, gates or macros: not a one-clock unit")

    cells_removed, cells_macro_q = {}, {}
    for gold_cell, gate_cell, _ in pairs:
        for cname in (gold_cell, gate_cell):
            cells_removed[cname] = cells[cname]["type"]
            cells_macro_q[cname] = {dout: cells[cname]["connections"][dout]
                                    for _, _, _, dout in MACROS[cells[cname]["type"]]}
        del cells[gold_cell], cells[gate_cell]
    for cname in gates:
        del cells[cname]

    # ---- starting state of registers without a reset
    mit.checking = True
    regs = {"gold": [], "gate": []}
    for cname, c in cells.items():
        if c["type"] not in FF_PLAIN | FF_ASYNC | FF_OTHER or cname.endswith(".model"):
            continue
        side = mit.side_of(cname, c)
        if side is None:
            raise ModelError(f"register {cname} is on neither side")
        q = c["connections"]["Q"]
        state[side] += len(q)
        init = any("init" in info.get("attributes", {}) for info in mit.netnames.values()
                   if set(info["bits"]) & set(b for b in q if isinstance(b, int)))
        if init:
            raise ModelError(f"register {cname} has an initial value, which silicon does not give: not modelled")
        free = c["type"] not in FF_ASYNC
        regs[side].append((cname, q, free))
    free_bits = {side: {b for _, q, free in regs[side] if free for b in q if isinstance(b, int)} for side in regs}
    all_bits = {side: {b for _, q, _ in regs[side] for b in q if isinstance(b, int)} for side in regs}

    def match(gold_bits, gate_bits):
        """(gold bit, gate bit, gold register name) by equal names, or state_map; each bit once."""
        gold_key = {}
        for bit in sorted(gold_bits):
            for side, path, i in mit.bit_names.get(bit, []):
                if side == "gold":
                    gold_key.setdefault((path, i), (bit, path))
        used, out = set(), []
        for bit in sorted(gate_bits):
            keys = []
            for side, path, i in mit.bit_names.get(bit, []):
                if side == "gate":
                    if path in state_map:
                        keys.insert(0, (state_map[path], i))
                    keys.append((path, i))
            for key in keys:
                found = gold_key.get(key)
                if found is not None and found[0] not in used:
                    used.add(found[0])
                    out.append((found[0], bit, found[1]))
                    break
        return out

    pairs_start = match(free_bits["gold"], free_bits["gate"])
    tied_gold = {g for g, _, _ in pairs_start}
    tied_gate = {h for _, h, _ in pairs_start}
    tie_gold = [g for g, _, _ in pairs_start]
    tie_gate = [h for _, h, _ in pairs_start]
    for a, b in ties:
        tie_gold += a
        tie_gate += b
    if tie_gold:
        eq = mit.binop("$eq", tie_gold, tie_gate)
        start = mit.binop("$or", mit.not_(mit.initstate()), eq)
        mit.check("$assume", start, "equiv_start_state", "registers without a reset start paired")

    # ---- strengthening: equal registers of the two sides, asserted, so proved along with the outputs
    candidates = []
    speculate = {}
    if correspondence is not None:
        groups = {}
        for g, h, path in match(all_bits["gold"], all_bits["gate"]):
            groups.setdefault(path, ([], []))
            groups[path][0].append(g)
            groups[path][1].append(h)
        for k, (gold_cell, gate_cell, path) in enumerate(pairs):
            for _, _, _, dout in MACROS[cells_removed[gold_cell]]:
                groups[f"{path}.{dout}"] = (cells_macro_q[gold_cell][dout], cells_macro_q[gate_cell][dout])
        for path in sorted(groups):
            candidates.append(path)
            if path in correspondence:
                continue
            a, b = groups[path]
            mit.check("$assert", mit.binop("$eq", a, b), f"equiv_corr.{path}", f"register {path} equal")
            speculate.update(zip(b, a))

    def unpaired(side, tied):
        out = []
        for bit in sorted(free_bits[side] - tied):
            names = [f"{p}[{i}]" for s, p, i in mit.bit_names.get(bit, []) if s == side]
            out.append(names[0] if names else f"bit {bit}")
        return out

    # ---- reset in the first cycle
    held = []
    for r in resets:
        if r in inputs:
            low = mit.binop("$or", mit.not_(mit.initstate()), mit.not_(inputs[r]))
            mit.check("$assume", low, f"equiv_reset.{r}", f"reset {r} low in the first cycle")
            held.append(r)

    # ---- latch model: each clock input low in the first step and toggling at every step
    if gate_model == "latch":
        clock_bits = {b for c in cells.values() if c["type"] in FF_PLAIN | FF_ASYNC | FF_OTHER
                      for b in c["connections"]["CLK"]} | {b for c in gates.values() for b in c["connections"]["CLK"]}
        for name, bits in sorted(inputs.items()):
            if len(bits) == 1 and bits[0] in clock_bits:
                base_clocks.add(bits[0])
                past = mit.bits(1)
                mit.add_cell("$ff", {"WIDTH": 1}, {"D": bits, "Q": past}, {"D": "input", "Q": "output"})
                toggles = mit.binop("$ne", bits, past)
                rule = mit.binop("$or", mit.binop("$and", mit.initstate(), mit.not_(bits)),
                                 mit.binop("$and", mit.not_(mit.initstate()), toggles))
                mit.check("$assume", rule, f"equiv_clock.{name}", f"clock {name} toggles, low first")

    # ---- outputs
    outputs = sorted(p[5:] for p, info in ports.items() if info["direction"] == "output" and p.startswith("gold_"))
    for p in outputs:
        if f"gate_{p}" not in ports:
            raise ModelError(f"output {p} missing from the unit")
        ok = mit.binop("$eq", ports[f"gold_{p}"]["bits"], ports[f"gate_{p}"]["bits"])
        mit.check("$assert", ok, f"equiv_output.{p}", f"output {p}")
    # ---- speculative reduction: the design's logic of gate reads each paired register from gold.
    # The pairings are asserted on the registers themselves, so once they are proved (in every
    # reachable state of this model) the reduced gate computes what the real one does, and the output
    # assertions hold for the real one. Only the design's cells are rewired, never the checks.
    if speculate:
        for cname, c in cells.items():
            if cname in mit.checker_cells:
                continue
            dirs = c.get("port_directions", {})
            if set(dirs) != set(c["connections"]):
                raise ModelError(f"cell {cname} has no port directions")
            for pin, sig in c["connections"].items():
                if dirs[pin] == "input":
                    c["connections"][pin] = [speculate.get(b, b) for b in sig]

    design["modules"] = {"miter": mit.module}
    return {
        "state_bits": state,
        "gates": len(gates),
        "gate_model": gate_model,
        "gated_registers": gated,
        "macro_pairs": len(pairs),
        "tied_bits": len(tie_gold),
        "candidates": candidates,
        "dropped": sorted(correspondence or []),
        "unpaired_gold": unpaired("gold", tied_gold),
        "unpaired_gate": unpaired("gate", tied_gate),
        "resets": held,
        "outputs": outputs,
        "clock": sorted(n for n, b in inputs.items() if any(x in base_clocks for x in b)),
    }
