"""Writes the design description of the 160.32 MHz speed grade.

Generated file: design_160.json is made by this script from design.json, with
the same RTL, bench runs and files, and the core clock clk at the grade's
period, so that the bench runs at 6.237 ns (block specification, Speed
grades). Run by make generated; make check-generated fails when the committed
copy differs.
"""
import argparse
import json
from pathlib import Path

CORE_CLOCK = "clk"


def main() -> None:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--period", type=float, default=6.237, help="core clock period of the grade, ns")
    parser.add_argument("--out", default="design_160.json")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    clocks = [clock for clock in design["clocks"] if clock["port"] == CORE_CLOCK]
    if len(clocks) != 1:
        raise SystemExit(f"design_grade.py: {args.design} has {len(clocks)} clocks named {CORE_CLOCK}, one expected")
    if design["clocks"][0]["port"] != CORE_CLOCK:
        raise SystemExit(f"design_grade.py: the first clock of {args.design} is not {CORE_CLOCK}, so the bench would not take its period")
    clocks[0]["period_ns"] = args.period
    clocks[0]["target_ns"] = args.period
    Path(args.out).write_text(json.dumps(design, indent=1) + "\n")


if __name__ == "__main__":
    main()
