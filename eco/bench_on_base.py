#!/usr/bin/env python3
import json
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: eco/bench_on_base.py REPORT.json")
    try:
        with open(sys.argv[1]) as handle:
            report = json.load(handle)
        items = report["checks"]["gatesim"]["items"]
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"BENCH-ON-BASE FAIL: no gate-level result in {sys.argv[1]} ({error})")

    synth = [item for item in items if item["name"].startswith("synth/")]
    final = [item for item in items if item["name"].startswith("final/")]
    faults = []
    if not synth or not final or len(synth) + len(final) != len(items):
        faults.append(f"{len(synth)} synth and {len(final)} final runs among {len(items)} items")
    faults += [f"{item['name']} does not pass on the patched netlist" for item in synth if item["status"] != "pass"]
    faults += [f"{item['name']} passes on the release 1.0 netlist" for item in final if item["status"] != "fail"]
    for fault in faults:
        print(f"  {fault}")
    if faults:
        sys.exit(f"BENCH-ON-BASE FAIL: {len(faults)} faults")
    print(f"BENCH-ON-BASE PASS: {len(synth)} runs pass on the patched netlist and fail on the release 1.0 netlist")


if __name__ == "__main__":
    main()
