import argparse
import re
import sys
from pathlib import Path


def read_report(path):
    figures = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 5:
            raise ValueError(f"{path}:{number}: expected five words, found {line!r}")
        port, direction, check, figure, slack = words
        figures[(port, direction, check)] = (figure, slack)
    if not figures:
        raise ValueError(f"{path}: no port timing")
    return figures


def corner_of(path):
    match = re.match(r"(block|view)(_ocv)?\.(.+)\.txt$", Path(path).name)
    if not match:
        raise ValueError(f"{path}: not a block, view, block_ocv or view_ocv report of a corner")
    kind, derated, corner = match.groups()
    return kind, corner + ("_ocv" if derated else "")


def main():
    parser = argparse.ArgumentParser(description="The Liberty view's timing at the ports must agree with the block's.")
    parser.add_argument("reports", nargs="+", help="block.CORNER.txt and view.CORNER.txt of each corner; block_ocv and view_ocv pairs are only reported")
    parser.add_argument("--absolute", type=float, default=0.001, help="ns that any figure may differ by")
    parser.add_argument("--relative", type=float, default=0.01, help="share of the block's figure that it may differ by")
    parser.add_argument("--out", help="table of every port and check")
    arguments = parser.parse_args()

    try:
        reports = {}
        for path in arguments.reports:
            kind, corner = corner_of(path)
            reports.setdefault(corner, {})[kind] = read_report(path)
        for corner, kinds in reports.items():
            if set(kinds) != {"block", "view"}:
                raise ValueError(f"corner {corner} needs both a block and a view report")
    except (OSError, ValueError) as error:
        print(f"VIEW-TIMING FAIL: {error}")
        return 1

    table = ["corner port direction check block_ns view_ns difference_ps block_slack_ns view_slack_ns"]
    faults = 0
    summary = []
    for corner, kinds in reports.items():
        block, view = kinds["block"], kinds["view"]
        worst = {}
        compared = 0
        for key in sorted(set(block) | set(view)):
            port, direction, check = key
            block_figure, block_slack = block.get(key, ("missing", "missing"))
            view_figure, view_slack = view.get(key, ("missing", "missing"))
            if "missing" in (block_figure, view_figure) or "none" in (block_figure, view_figure):
                agree = block_figure == view_figure
                difference = "-"
            else:
                delta = float(view_figure) - float(block_figure)
                bound = max(arguments.absolute, arguments.relative * abs(float(block_figure)))
                agree = abs(delta) <= bound
                difference = f"{delta * 1000:+.1f}"
                kind = f"{direction} {check}"
                if kind not in worst or abs(delta) > abs(worst[kind][0]):
                    worst[kind] = (delta, port)
                compared += 1
            if not agree and not corner.endswith("_ocv"):
                faults += 1
                print(f"  {corner} {port} {check}: block {block_figure}, view {view_figure}")
            table.append(f"{corner} {port} {direction} {check} {block_figure} {view_figure} {difference} {block_slack} {view_slack}")
        if compared == 0 and not corner.endswith("_ocv"):
            faults += 1
            print(f"  {corner}: no port has a timed figure in both reports")
        derated = ", with the mode's derates in both, reported only" if corner.endswith("_ocv") else ""
        summary.append(f"{corner}: {compared} port checks compared{derated}")
        for kind, (delta, port) in sorted(worst.items()):
            summary.append(f"  {kind:<13} largest difference {delta * 1000:+.1f} ps ({port})")

    if arguments.out:
        Path(arguments.out).write_text("\n".join(table + [""] + summary) + "\n")
    for line in summary:
        print(line)
    bound = f"{arguments.absolute * 1000:g} ps or {arguments.relative * 100:g}%"
    if faults:
        print(f"VIEW-TIMING FAIL: {faults} port checks differ by more than {bound}")
        return 1
    print(f"VIEW-TIMING PASS: every port check agrees within {bound}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
