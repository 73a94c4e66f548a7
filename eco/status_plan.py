"""Plans the release 1.5 metal fix on release 1.4's netlist, and checks the fixed netlist.

plan: finds each net that the fix taps by its function over named registers and
ports, and writes the spare gates, their connections and the pins that move as
a Tcl file for eco/status_fix.tcl, with the cone as a report.

check: compares every register that the fix touches, in the fixed netlist,
with the same register of the patched RTL synthesized again, on random
register and port values.
"""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, patterns  # noqa: E402

FANOUT_LIMIT = 8
PATTERNS = 65536


def fail(message):
    sys.exit(f"status_plan: FAIL {message}")


# REGISTERS
def register(netlist, pattern):
    """Q net and polarity of the one register whose instance matches; reset-to-one flops store the inverse."""
    found = [name for name in netlist.instances if re.fullmatch(pattern, name)]
    if len(found) != 1:
        fail(f"{len(found)} registers match {pattern}")
    name = found[0]
    cell, pins = netlist.instances[name]
    if not cell.startswith("sg13g2_sdfrbpq"):
        fail(f"{name} is a {cell}, not a scan flop")
    return pins["Q"], name.endswith("_PN1_"), name


# NETS BY FUNCTION
def find(netlist, sources, function, exclude_ports=True):
    """Nets equal to a function of the given source nets, with their fanout, best first."""
    names = sorted(sources)
    values, mask = patterns(names)
    wanted = function(values, mask) & mask
    memo = {}
    matches = []
    for net in set(netlist.drivers) | set(netlist.loads):
        if exclude_ports and net in netlist.ports:
            continue
        support = netlist.support(net, limit=len(names), memo=memo)
        if not support or not support <= set(names):
            continue
        if netlist.value(net, values, mask, {}) == wanted:
            matches.append((len(netlist.loads.get(net, [])), net))
    return sorted(matches)


def pick(netlist, role, sources, function, extra_loads=1, cone=None):
    matches = find(netlist, sources, function)
    usable = [(fanout, net) for fanout, net in matches if fanout + extra_loads <= FANOUT_LIMIT]
    if not usable:
        fail(f"no net gives {role} with room for {extra_loads} more loads (found {matches})")
    fanout, net = usable[0]
    if cone is not None:
        cone.append(f"{role:14s} {net} (fanout {fanout}; {len(matches)} nets give it)")
    return net


# PLAN
def plan(args):
    netlist = Netlist(args.netlist, args.liberty)
    cone = []

    def reg(role, pattern):
        net, inverted, name = register(netlist, pattern)
        cone.append(f"{role:14s} {net} from {name}{' (stored inverted)' if inverted else ''}")
        return net, inverted

    def bit(values, mask, net, inverted):
        return values[net] ^ mask if inverted else values[net]

    overflow_pending = reg("ovf_pending", r"u_regs\.overflow_pending\$.*")
    saturated_pending = reg("sat_pending", r"u_regs\.saturated_pending\$.*")
    core_reset_pending = reg("reset_pending", r"u_regs\.core_reset_pending\$.*")
    request = reg("request", r"u_regs\.status_request\$.*")
    acknowledge_sync = reg("ack_sync", r"u_regs\.u_status_acknowledge_sync\.q\$.*")
    request_sync = reg("request_sync", r"u_regs\.u_status_request_sync\.q\$.*")
    acknowledge = reg("acknowledge", r"u_regs\.status_acknowledge\$.*")
    write_status = reg("write_status", r"u_regs\.write_status\$.*")
    write_mask = reg("write_mask0", r"u_regs\.write_mask\[0\]\$.*")
    count = [reg(f"count{i}", rf"u_output\.count\[{i}\]\$.*") for i in range(6)]

    def any_pending(values, mask):
        return (bit(values, mask, *overflow_pending) | bit(values, mask, *saturated_pending)
                | bit(values, mask, *core_reset_pending))

    pendings = {overflow_pending[0], saturated_pending[0], core_reset_pending[0]}
    none_pending = pick(netlist, "none_pending", pendings, lambda v, m: ~any_pending(v, m), 0, cone)

    def idle(values, mask):
        return ~bit(values, mask, *request) & ~bit(values, mask, *acknowledge_sync)

    launch_sources = pendings | {request[0], acknowledge_sync[0]}
    launch_n = pick(netlist, "launch_n", launch_sources, lambda v, m: ~(idle(v, m) & any_pending(v, m)), 2, cone)
    take = pick(netlist, "take", {request_sync[0], acknowledge[0]},
                lambda v, m: ~bit(v, m, *request_sync) & bit(v, m, *acknowledge), 1, cone)

    ports = lambda *names: {n for n in names}  # noqa: E731
    read_request = pick(netlist, "read_request", ports("hsel", "hready", "htrans[1]", "hwrite"),
                        lambda v, m: v["hsel"] & v["hready"] & v["htrans[1]"] & ~v["hwrite"], 2, cone)
    read_request_n = pick(netlist, "read_request_n", ports("hsel", "hready", "htrans[1]", "hwrite"),
                          lambda v, m: ~(v["hsel"] & v["hready"] & v["htrans[1]"] & ~v["hwrite"]), 1, cone)
    address = [f"haddr[{i}]" for i in range(2, 8)]

    def word(values, mask, number):
        result = mask
        for position, name in enumerate(address):
            result &= values[name] if number >> position & 1 else ~values[name]
        return result

    bus = ports("hsel", "hready", "htrans[1]", "hwrite") | set(address)

    def read(values, mask):
        return values["hsel"] & values["hready"] & values["htrans[1]"] & ~values["hwrite"]

    # The ID decode exists only as 'no read, or a read of ID', which the read request qualifies
    select_id = pick(netlist, "read_id_or_no", bus, lambda v, m: ~(read(v, m) & ~word(v, m, 0)), 1, cone)
    select_status = pick(netlist, "select_status", set(address), lambda v, m: word(v, m, 5), 1, cone)
    hwdata2 = pick(netlist, "hwdata2", {"hwdata[2]"}, lambda v, m: v["hwdata[2]"], 1, cone)
    write_status_mask = find(netlist, {write_status[0], write_mask[0]},
                             lambda v, m: bit(v, m, *write_status) & bit(v, m, *write_mask))
    write_status_mask = [(f, n) for f, n in write_status_mask if f < FANOUT_LIMIT]
    counts = {net for net, _ in count}

    def zero(values, mask):
        result = mask
        for net, inverted in count:
            result &= ~bit(values, mask, net, inverted)
        return result

    zero_nets = [(f, n) for f, n in find(netlist, counts, zero) if f < FANOUT_LIMIT]
    nonzero_nets = [(f, n) for f, n in find(netlist, counts, lambda v, m: ~zero(v, m)) if f < FANOUT_LIMIT]
    if zero_nets:
        zero_net, zero_inverted = zero_nets[0][1], False
    elif nonzero_nets:
        zero_net, zero_inverted = nonzero_nets[0][1], True
    else:
        fail("no net decodes a zero count")
    cone.append(f"{'count_zero':14s} {zero_net}{' (count non-zero, inverted by a spare)' if zero_inverted else ''}")

    # Existing registers whose D input moves to a spare gate
    hrdata = {}
    for position in range(3):
        name = [n for n in netlist.instances if re.fullmatch(rf"u_regs\.hrdata\[{position}\]\$.*", n)]
        if len(name) != 1:
            fail(f"{len(name)} registers for hrdata[{position}]")
        hrdata[position] = (name[0], netlist.instances[name[0]][1]["D"])
        cone.append(f"{'hrdata' + str(position) + '_d':14s} {hrdata[position][1]} at {name[0]}/D")
    held_neighbour = register(netlist, r"u_regs\.status_held_overflow\$.*")[2]
    pending_neighbour = register(netlist, r"u_regs\.overflow_pending\$.*")[2]
    flag_neighbour = register(netlist, r"u_regs\.overflow\$.*")[2]
    output_neighbour = register(netlist, r"u_output\.res_valid\$.*")[2]

    # GATES
    # kind, name, {pin: net}, output net; LOW is the cluster's tie-low net
    gates = []
    if zero_inverted:
        gates.append(("inv", "zero", {"A": zero_net}, "eco_count_zero"))
        zero_net = "eco_count_zero"
    gates += [
        ("xor2", "toggle", {"A": "status_empty_toggle", "B": zero_net}, "eco_empty_toggle_next"),
        ("mux2", "launch", {"A0": none_pending, "A1": "LOW", "S": "u_regs.empty_pending"}, "eco_none_pending"),
        ("xor2", "event", {"A": "TOGGLE_AT_REGS", "B": "u_regs.empty_toggle_copy"}, "eco_empty_event"),
        ("a21oi", "pending", {"A1": "u_regs.empty_pending", "A2": launch_n, "B1": "eco_empty_event"},
         "eco_empty_pending_next_n"),
        ("inv", "pending_next", {"A": "eco_empty_pending_next_n"}, "eco_empty_pending_next"),
        ("mux2", "held", {"A0": "u_regs.empty_pending", "A1": "u_regs.status_held_empty", "S": launch_n},
         "eco_status_held_empty_next"),
        ("nand2", "clear", {"A": "WRITE_STATUS_MASK", "B": hwdata2}, "eco_empty_clear_n"),
        ("mux2", "take", {"A0": "LOW", "A1": "u_regs.status_held_empty", "S": take}, "eco_empty_take"),
        ("a21oi", "flag", {"A1": "u_regs.empty", "A2": "eco_empty_clear_n", "B1": "eco_empty_take"},
         "eco_empty_next_n"),
        ("inv", "flag_next", {"A": "eco_empty_next_n"}, "u_regs.empty_next"),
        ("nand2", "read_id", {"A": read_request, "B": select_id}, "eco_read_id_n"),
        ("mux2", "read_bit0", {"A0": "LOW", "A1": hrdata[0][1], "S": "eco_read_id_n"}, "eco_hrdata0_next"),
        ("inv", "read_bit1_n", {"A": hrdata[1][1]}, "eco_hrdata1_old_n"),
        ("nand2", "read_bit1", {"A": "eco_hrdata1_old_n", "B": "eco_read_id_n"}, "eco_hrdata1_next"),
        ("nand2", "read_empty_n", {"A": select_status, "B": "u_regs.empty_next"}, "eco_read_empty_n"),
        ("nor2", "read_empty", {"A": "eco_read_empty_n", "B": read_request_n}, "eco_read_empty"),
        ("nor2", "read_bit2_n", {"A": hrdata[2][1], "B": "eco_read_empty"}, "eco_hrdata2_next_n"),
        ("inv", "read_bit2", {"A": "eco_hrdata2_next_n"}, "eco_hrdata2_next"),
    ]
    # The status write of byte lane 0, from an existing net or a mux on the lane's mask or its inverse
    if write_status_mask:
        write_status_mask = write_status_mask[0][1]
    else:
        lane = pick(netlist, "write_mask0_n", {write_mask[0]}, lambda v, m: ~bit(v, m, *write_mask), 1, cone)
        if netlist.loads.get(write_status[0]) and len(netlist.loads[write_status[0]]) >= FANOUT_LIMIT:
            fail("write_status has no room for another load")
        gates.append(("mux2", "write_mask", {"A0": write_status[0], "A1": "LOW", "S": lane},
                      "eco_write_status_mask"))
        write_status_mask = "eco_write_status_mask"
    cone.append(f"{'status_write0':14s} {write_status_mask}")
    for index, (kind, role, pins, output) in enumerate(gates):
        gates[index] = (kind, role, {p: write_status_mask if n == "WRITE_STATUS_MASK" else n
                                     for p, n in pins.items()}, output)

    # FLOPS
    # role, Q net, D net, clock pattern of the plan's gate, reset neighbour (its RESET_B net)
    # The register unit's two clusters hold four flops on two high ties, and a
    # tie must keep a load, so only three of them are free for the held flag and
    # two flops with a reset; the copy, at the end of the toggle path, is taken
    # last and may come from the nearest other cluster
    flops = [
        ("toggle", "status_empty_toggle", "eco_empty_toggle_next", "u_output.result_clk", output_neighbour, "output"),
        ("held", "u_regs.status_held_empty", "eco_status_held_empty_next", "u_regs.clk_gated", held_neighbour,
         "regs"),
        ("pending", "u_regs.empty_pending", "eco_empty_pending_next", "u_regs.clk_sync", pending_neighbour, "regs"),
        ("flag", "u_regs.empty", "u_regs.empty_next", "u_regs.hclk_gated", flag_neighbour, "regs"),
        ("copy", "u_regs.empty_toggle_copy", "TOGGLE_AT_REGS", "u_regs.clk_sync", pending_neighbour, "regs"),
    ]
    # Loads that move: every load of the none-pending net goes to the new term, and the
    # read-data registers take their new D nets
    moves = [("NET", none_pending, "eco_none_pending")]
    for position, net in ((0, "eco_hrdata0_next"), (1, "eco_hrdata1_next"), (2, "eco_hrdata2_next")):
        moves.append(("PIN", f"{hrdata[position][0]}/D", net))

    write_plan(args.out, gates, flops, moves)
    Path(args.report).write_text("\n".join(cone) + "\n")
    print("\n".join(cone))
    print(f"status_plan: {len(gates)} spare gates, {len(flops)} spare flops, {len(moves)} moves -> {args.out}")


def tcl_word(text):
    return "{" + text + "}"


def write_plan(path, gates, flops, moves):
    lines = ["# Generated by eco/status_plan.py from release 1.4's netlist; do not edit"]
    lines.append("set ::eco_gates {")
    for kind, role, pins, output in gates:
        pin_list = " ".join(f"{pin} {tcl_word(net)}" for pin, net in pins.items())
        lines.append(f"  {{{kind} {role} {{{pin_list}}} {tcl_word(output)}}}")
    lines.append("}")
    lines.append("set ::eco_flops {")
    for role, q_net, d_net, clock, neighbour, unit in flops:
        lines.append(f"  {{{role} {tcl_word(q_net)} {tcl_word(d_net)} {tcl_word(clock)} {tcl_word(neighbour)} {unit}}}")
    lines.append("}")
    lines.append("set ::eco_moves {")
    for kind, what, net in moves:
        lines.append(f"  {{{kind} {tcl_word(what)} {tcl_word(net)}}}")
    lines.append("}")
    Path(path).write_text("\n".join(lines) + "\n")


# CHECK
def base_name(instance):
    return instance.split("$")[0]


def check(args):
    fixed = Netlist(args.netlist, args.liberty)
    reference = Netlist(args.reference, args.liberty)

    # Registers go by their RTL name: the instance's, or for a spare flop its Q net's
    reference_names = {}
    for name, (cell, pins) in reference.instances.items():
        if pins.get("Q"):
            reference_names[pins["Q"]] = base_name(name)

    def canonical(netlist, spare_by_net):
        names = {}
        points = {}
        for name, (cell, pins) in netlist.instances.items():
            if pins.get("Q"):
                rtl = spare_by_net.get(pins["Q"], pins["Q"]) if name.startswith("spare_") else base_name(name)
                names[pins["Q"]] = rtl
                points[rtl] = pins.get("D")
            if cell.startswith("sg13g2_slgcp"):
                points[f"{name}/GATE"] = pins.get("GATE")
        return names, points

    fixed_names, fixed_points = canonical(fixed, reference_names)
    reference_names_all, reference_points = canonical(reference, {})
    touched = [line.split()[0] for line in Path(args.registers).read_text().split("\n") if line.strip()]
    failures = 0
    for point in touched:
        missing = [label for label, points in (("fixed", fixed_points), ("reference", reference_points))
                   if not points.get(point)]
        if missing:
            print(f"FAIL {point}: not found in the {' and '.join(missing)} netlist")
            failures += 1
            continue
        fixed_net, reference_net = fixed_points[point], reference_points[point]
        fixed_support = fixed.support(fixed_net, limit=400)
        reference_support = reference.support(reference_net, limit=400)
        if fixed_support is None or reference_support is None:
            print(f"FAIL {point}: cone too wide to compare")
            failures += 1
            continue
        names = sorted({fixed_names.get(n, n) for n in fixed_support}
                       | {reference_names_all.get(n, n) for n in reference_support})
        values, mask = patterns(names, count=PATTERNS, seed=len(names))
        fixed_values = {n: values[fixed_names.get(n, n)] for n in fixed_support}
        reference_values = {n: values[reference_names_all.get(n, n)] for n in reference_support}
        difference = fixed.value(fixed_net, fixed_values, mask, {}) ^ reference.value(reference_net, reference_values, mask, {})
        differing = bin(difference).count("1")
        failures += differing != 0
        status = "PASS" if differing == 0 else "FAIL"
        print(f"{status} {point}: over {len(names)} sources, {differing} of {PATTERNS} random patterns differ")
    print(f"SUMMARY {len(touched) - failures} of {len(touched)} points equal to the patched RTL")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=["plan", "check"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out")
    parser.add_argument("--report")
    parser.add_argument("--reference", help="the patched RTL synthesized again (check)")
    parser.add_argument("--registers", help="Q nets of the registers to compare, one a line (check)")
    args = parser.parse_args()
    if args.mode == "plan":
        plan(args)
        return 0
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
