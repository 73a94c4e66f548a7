#!/usr/bin/env python3
"""Flow timing against sign-off's, per corner, for the run records."""
import argparse
import re
import sys
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
CHECKS = {"setup": ("max", "slow"), "hold": ("min", "fast")}


def read_flow(path):
    summary = {}
    endpoints = {}
    summary_line = re.compile(r"^(\S+)\s+(setup|hold)\s+WNS\s+(-?[\d.]+) ns\s+TNS\s+(-?[\d.]+) ns$")
    for line in Path(path).read_text().splitlines():
        match = summary_line.match(line)
        if match:
            corner, check, wns, tns = match.groups()
            summary[(corner, check)] = (float(wns), float(tns))
        elif line.startswith("endpoint "):
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"correlate: unparsed line in {path}: {line}")
            _, corner, check, endpoint, slack = fields
            endpoints.setdefault((corner, check), {}).setdefault(endpoint, float(slack))
    for key in [(corner, check) for check, (_, corner) in CHECKS.items()]:
        if key not in summary or key not in endpoints:
            sys.exit(f"correlate: {path} has no {key[1]} figures for corner {key[0]}")
    return summary, endpoints


def read_signoff(folder, corner, kind):
    path = Path(folder) / "timing" / "func" / CORNERS[corner] / "sta.tsv"
    if not path.exists():
        sys.exit(f"correlate: {path} not found")
    slacks = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != kind:
            continue
        endpoint, value = fields[5], float(fields[4])
        slacks[endpoint] = min(value, slacks.get(endpoint, value))
    if not slacks:
        sys.exit(f"correlate: no {kind} slack in {path}")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow_report")
    parser.add_argument("signoff_out")
    args = parser.parse_args()
    summary, endpoints = read_flow(args.flow_report)

    for check, (kind, corner) in CHECKS.items():
        signoff = read_signoff(args.signoff_out, corner, kind)
        wns = min(signoff.values())
        tns = sum(min(0.0, value) for value in signoff.values())
        flow_wns, flow_tns = summary[(corner, check)]
        flow = endpoints[(corner, check)]
        print(f"{check} at {corner}")
        print(f"  WNS  flow {flow_wns:8.3f}  sign-off {wns:8.3f}  difference {flow_wns - wns:+.3f} ns")
        print(f"  TNS  flow {flow_tns:8.3f}  sign-off {tns:8.3f}")
        print(f"  {'ten worst endpoints of sign-off':64s} {'sign-off':>9s} {'flow':>9s} {'diff':>7s}")
        for endpoint, slack in sorted(signoff.items(), key=lambda item: item[1])[:10]:
            mine = flow.get(endpoint)
            text = f"{mine:9.3f} {mine - slack:+7.3f}" if mine is not None else "  not in the flow's 50 worst"
            print(f"  {endpoint:64s} {slack:9.3f} {text}")


if __name__ == "__main__":
    main()
