#!/usr/bin/env python3
"""Standard cells by unit from a hierarchical Yosys statistics report."""
import re
import sys
from collections import defaultdict

UNITS = [
    ("bank", r"g_bank\[\d+\]\.u_bank"),
    ("input", r"u_input"),
    ("kernel", r"u_kernel"),
    ("scan", r"u_scan"),
    ("peak list", r"u_peak_list"),
    ("merge", r"u_merge"),
    ("output", r"u_output"),
    ("regs", r"u_regs"),
    ("reset sync", r"u_reset_sync"),
]


def unit_of(path):
    for name, pattern in UNITS:
        if re.match(r"vtx\." + pattern + r"(\.|$)", path):
            return name
    if path == "vtx":
        return "top"
    raise SystemExit(f"cells_by_unit: no unit for {path}")


def main(report):
    cells = defaultdict(int)
    buffers = defaultdict(int)
    module = None
    for line in open(report):
        if "design hierarchy" in line:
            break
        header = re.match(r"=== (\S+) ===", line)
        if header:
            name = header.group(1)
            module = name.split("$", 1)[1] if "$" in name else name
            continue
        entry = re.match(r"\s+(\d+)\s+\S+\s+(sg13g2_\w+)$", line)
        if entry and module:
            count = int(entry.group(1))
            cells[unit_of(module)] += count
            if entry.group(2).startswith("sg13g2_buf_"):
                buffers[unit_of(module)] += count
    if not cells:
        raise SystemExit(f"cells_by_unit: no cells read from {report}")
    print("| unit | cells | of which buffers |")
    print("|---|---:|---:|")
    for unit in sorted(cells, key=lambda item: -cells[item]):
        print(f"| {unit} | {cells[unit]:,} | {buffers[unit]:,} |")
    print(f"| total | {sum(cells.values()):,} | {sum(buffers.values()):,} |")


if __name__ == "__main__":
    main(sys.argv[1])
