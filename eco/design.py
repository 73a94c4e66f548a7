"""Writes the design description of the patched copy of release 1.5.

Generated file: the output (build/eco/src/design.json) is made by this script
from the project's design.json, with every RTL, bench and model path moved to
the copy, and the bench runs that release 1.5 adds. Paths stay relative to the
project's root, as sign-off reads them.
"""
import argparse
import json
from pathlib import Path

ADDED_RUNS = ["+test=status"]


def main() -> None:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--src", required=True, help="the patched copy, relative to the project's root")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    src = args.src.rstrip("/")

    def moved(path: str) -> str:
        for folder in ("rtl/", "tb/", "model/"):
            if path.startswith(folder):
                copy = f"{src}/{path}"
                if not Path(copy).exists():
                    raise SystemExit(f"design.py: {copy} is missing from the patched copy")
                return copy
        raise SystemExit(f"design.py: {path} lies outside rtl/, tb/ and model/")

    design["files"] = [moved(p) for p in design["files"]]
    design["bench"]["files"] = [moved(p) for p in design["bench"]["files"]]
    design["model"] = moved(design["model"])

    # Runs of release 1.5
    for plusargs in ADDED_RUNS:
        if plusargs not in design["bench"]["plusargs"]:
            design["bench"]["plusargs"].append(plusargs)

    Path(args.out).write_text(json.dumps(design, indent=1) + "\n")


if __name__ == "__main__":
    main()
