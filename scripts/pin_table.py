import argparse
import difflib
import re
import sys
from decimal import Decimal
from pathlib import Path

from port_check import read_lef_pins

ROOT = Path(__file__).resolve().parent.parent
REFERENCE = Path("views/release_1.1/vtx.lef")
TABLE = Path("flow/pin_table.tcl")


def database_units(path):
    match = re.search(r"^\s*DATABASE\s+MICRONS\s+(\d+)\s*;", Path(path).read_text(), re.M)
    if not match:
        raise ValueError(f"{path}: no DATABASE MICRONS")
    return int(match.group(1))


def signal_shapes(path, pins):
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            raise ValueError(f"{path}: pin {name} has {len(pin['shapes'])} shapes, the table takes one")
        yield name, pin["shapes"][0]


# ROWS
# One per signal pin, as a Tcl list: port, layer, centre x and y, width and
# height in um. place_pin takes a centre and a size, so each side must be an
# even number of database units or the centre falls off the grid.

def table_rows(path, layout="landscape"):
    units = database_units(path)
    rows = []
    pins = read_lef_pins(path)
    if layout == "portrait":
        pins = portrait_pins(path, pins)
    for name, (layer, x1, y1, x2, y2) in signal_shapes(path, pins):
        width = x2 - x1
        height = y2 - y1
        for side in (width, height):
            steps = side * units
            if side <= 0 or steps != steps.to_integral_value() or int(steps) % 2:
                raise ValueError(f"{path}: pin {name} is {width} by {height} um, not an even number of {units} per um on each side")
        centre_x = (x1 + x2) / 2
        centre_y = (y1 + y2) / 2
        port = f"{{{name}}}" if re.search(r"[\[\]{}\s\\$\"]", name) else name
        rows.append(" ".join([port, layer] + [format(value.normalize(), "f") for value in (centre_x, centre_y, width, height)]))
    if not rows:
        raise ValueError(f"{path}: no signal pin")
    return rows


# PORTRAIT DERIVATIVE
# The second chip's slot turns the die on its side (block specification,
# Portrait derivative). Each pin keeps its edge, its layer, its size and its
# order along the edge from the landscape abstract; each edge's group moves
# as a whole, by whole tracks, to where the plan puts it:
# - west, the track port: centred in the gap between bank 1's buffer 1 (top
#   at 832.49 um) and bank 2's buffer 0 (bottom at 910.98 um) that
#   flow/portrait/plan.tcl places;
# - east, the result port: centred at the die's middle;
# - north, the AHB port: centred over the strip east of the SRAM column,
#   from 717.91 um (column and keep-out) to the core's east edge at 1,363.20 um;
# - south, clk and rst_n: each x scaled by the die's new width, which keeps
#   them in the southwest corner;
# - south, the scan pins: each chain's pair at the middle of the strip that
#   the chain covers, and scan_en, test_mode and chain 7's pair at their
#   landscape distances from the pair before or after them. Scaled like clk,
#   six pairs would fall west of their chains, because the chains cut the
#   clk flops into strips of equal count and most of them are in the strip
#   east of the SRAM column. The middles are those of the derivative's run 7
#   placement (run record 26), which the scan pins do not move.
# Every pin stays on the 0.48 um or 0.42 um track grid of its layer.
LANDSCAPE_DIE = (Decimal("1779.36"), Decimal("1373.40"))
PORTRAIT_DIE = (Decimal("1373.40"), Decimal("1779.36"))
PORTRAIT_TARGETS = {
    "west": (Decimal("832.49") + Decimal("910.98")) / 2,
    "east": PORTRAIT_DIE[1] / 2,
    "north": (Decimal("717.91") + Decimal("1363.20")) / 2,
}
TRACK = {"x": Decimal("0.48"), "y": Decimal("0.42")}
PORTRAIT_CHAIN_MIDDLES = {0: "331.4", 1: "736.3", 2: "912.0", 3: "1030.8", 4: "1126.1", 5: "1205.5", 6: "1300.6"}
# Pins placed at a landscape distance from another pin: (pin, reference)
PORTRAIT_SOUTH_FOLLOWERS = [
    ("scan_en", "scan_in[0]"),
    ("test_mode", "scan_out[0]"),
    ("scan_in[7]", "scan_out[3]"),
    ("scan_out[7]", "scan_in[7]"),
]


def portrait_south(names, centres, width, new_width):
    """New centre x of each south pin of the portrait."""
    placed = {}
    for name in names:
        if name in ("clk", "rst_n"):
            placed[name] = snap(centres[name] * new_width / width, TRACK["x"])
    for chain, middle in PORTRAIT_CHAIN_MIDDLES.items():
        scan_in, scan_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        placed[scan_in] = snap(Decimal(middle), TRACK["x"])
        placed[scan_out] = placed[scan_in] + centres[scan_out] - centres[scan_in]
    for name, reference in PORTRAIT_SOUTH_FOLLOWERS:
        placed[name] = placed[reference] + centres[name] - centres[reference]
    missing = sorted(set(names) - set(placed))
    if missing:
        raise ValueError(f"no portrait place for the south pins {missing}")
    return {name: placed[name] - centres[name] for name in names}


def snap(value, pitch):
    return (value / pitch).to_integral_value() * pitch


def portrait_pins(path, pins):
    width, height = LANDSCAPE_DIE
    new_width, new_height = PORTRAIT_DIE
    edges = {}
    for name, (layer, x1, y1, x2, y2) in signal_shapes(path, pins):
        sides = [side for side, touches in (("west", x1 <= 0), ("east", x2 >= width), ("south", y1 <= 0), ("north", y2 >= height)) if touches]
        if len(sides) != 1:
            raise ValueError(f"{path}: pin {name} touches edges {sides}, the portrait takes one")
        edges.setdefault(sides[0], []).append(name)
    moved = {}
    for side, names in edges.items():
        along = "y" if side in ("west", "east") else "x"
        centres = {name: (pins[name]["shapes"][0][1 if along == "x" else 2] + pins[name]["shapes"][0][3 if along == "x" else 4]) / 2 for name in names}
        if side == "south":
            shift = portrait_south(names, centres, width, new_width)
        else:
            middle = (min(centres.values()) + max(centres.values())) / 2
            step = snap(PORTRAIT_TARGETS[side] - middle, TRACK[along])
            shift = {name: step for name in names}
        order = sorted(names, key=lambda name: centres[name])
        if sorted(names, key=lambda name: centres[name] + shift[name]) != order or len({centres[name] + shift[name] for name in names}) != len(names):
            raise ValueError(f"{path}: the {side} edge's pins lose their order in the portrait")
        for name in names:
            layer, x1, y1, x2, y2 = pins[name]["shapes"][0]
            if side == "east":
                x1, x2 = x1 - width + new_width, x2 - width + new_width
            if side == "north":
                y1, y2 = y1 - height + new_height, y2 - height + new_height
            if along == "x":
                x1, x2 = x1 + shift[name], x2 + shift[name]
            else:
                y1, y2 = y1 + shift[name], y2 + shift[name]
            moved[name] = dict(pins[name], shapes=[(layer, x1, y1, x2, y2)])
    return moved


def table_text(lef, shown_lef, layout="landscape"):
    lines = [
        f"# Generated by scripts/pin_table.py{' --layout portrait' if layout == 'portrait' else ''} from {shown_lef}; do not edit.",
        "# port layer centre_x centre_y width height (um)",
    ]
    return "\n".join(lines + table_rows(lef, layout)) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Pin table of the flow from the abstract whose pins the layout keeps.")
    parser.add_argument("--lef", default=str(REFERENCE), help="abstract, relative to the repository unless absolute")
    parser.add_argument("--table", default=str(TABLE), help="table to write or check, relative to the repository unless absolute")
    parser.add_argument("--check", action="store_true", help="fail unless the table equals one made again from the abstract")
    parser.add_argument("--layout", choices=("landscape", "portrait"), default="landscape",
                        help="the abstract's own places, or the portrait derivative's from the landscape abstract")
    arguments = parser.parse_args()

    lef = ROOT / arguments.lef
    table = ROOT / arguments.table
    try:
        text = table_text(lef, arguments.lef, arguments.layout)
    except (OSError, ValueError, ArithmeticError) as error:
        print(f"PIN-TABLE FAIL: {error}")
        return 1
    count = len(text.splitlines()) - 2

    if not arguments.check:
        table.write_text(text)
        print(f"PIN-TABLE: {count} pins from {arguments.lef} written to {arguments.table}")
        return 0

    try:
        committed = table.read_text()
    except OSError as error:
        print(f"PIN-TABLE FAIL: {error}")
        return 1
    if committed != text:
        difference = difflib.unified_diff(committed.splitlines(), text.splitlines(), arguments.table, f"made from {arguments.lef}", lineterm="")
        for line in list(difference)[:40]:
            print(f"  {line}")
        print(f"PIN-TABLE FAIL: {arguments.table} differs from the table made from {arguments.lef}")
        return 1
    print(f"PIN-TABLE PASS: {arguments.table} holds the {count} signal pins of {arguments.lef}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
