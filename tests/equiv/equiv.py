#!/usr/bin/env python3
"""Cycle-equivalence of retimed units against their release 1.5 RTL, proved with sby.

    equiv.py [UNIT ...]              prove the units (default: every unit of units.toml with check on)
    equiv.py --bad UNIT --rtl DIR    the unit from DIR (a copy with a fault) must FAIL with a trace

For each unit: Yosys (read_slang) elaborates NAME_ref from tests/equiv/ref/ and NAME from rtl/ with
the models of tests/equiv/models/, builds the miter (`miter -equiv -flatten -make_outputs`), and
tests/equiv/miter_model.py applies the clock gate and SRAM models, the starting state, the reset and
one assertion per output. sby proves it (`prep`, then the unit's engine) under a time-out:
by default k-induction (smtbmc yices, length 1) strengthened by the pairings of equally named
registers, which miter_model.py asserts and reduces the miter on; a pairing that fails is dropped and
the proof run again, and if the induction still does not close, abc pdr takes the miter with the
pairings left. Only PASS passes; FAIL, UNKNOWN, TIMEOUT and ERROR fail the unit, and a bounded run
(mode bmc) says so with its depth.

Each unit prints one line, EQUIV PASS unit NAME ... or EQUIV FAIL unit NAME ..., and leaves its files in
build/equiv/NAME/ (yosys.log, miter.json, facts.json, equiv.sby, sby/ with logfile.txt and any trace).
"""

import argparse
import json
import os
import re
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
sys.path.insert(0, str(HERE))
import gen_ref  # noqa: E402
import miter_model  # noqa: E402

DEFAULTS = {"engine": "smtbmc yices", "mode": "prove", "depth": 1, "fallback": "abc pdr", "timeout": 600, "parameters": {},
            "resets": ["rst_n", "hresetn"], "state_map": {}, "macro_map": {}, "gate_model": "enable",
            "strengthen": True, "drop": [], "check": True}
ENV = dict(os.environ, TMPDIR="/tmp", TERM=os.environ.get("TERM") or "xterm")
if ENV["TERM"] == "dumb":
    ENV["TERM"] = "xterm"  # Yosys's abc hangs where TERM is unset or dumb


def load_config(path):
    config = tomllib.loads(Path(path).read_text())
    units = {}
    for name, settings in config.get("unit", {}).items():
        unknown = set(settings) - set(DEFAULTS)
        if unknown:
            sys.exit(f"equiv: unit {name}: unknown settings {sorted(unknown)}")
        units[name] = {**DEFAULTS, **settings}
    return config, units


def sv_files(folder):
    return sorted(str(p) for p in Path(folder).glob("*.sv"))


def elaborate(name, unit, rtl, work):
    """Yosys: both sides and the miter, written as JSON. Returns the seconds taken."""
    files = sv_files(HERE / "models") + sv_files(HERE / "ref") + sv_files(rtl)
    params = " ".join(f"-G {k}={v}" for k, v in unit["parameters"].items())
    script = "\n".join([
        f"read_slang {' '.join(files)} --top {name}_ref --top {name} {params}",
        "proc",
        "memory -nomap",
        "memory_map",
        "opt_clean",
        f"miter -equiv -flatten -make_outputs {name}_ref {name} miter",
        "hierarchy -top miter",
        "opt_clean",
        "check -assert -noinit",
        f"write_json {work / 'miter_raw.json'}",
        "",
    ])
    (work / "elaborate.ys").write_text(script)
    start = time.time()
    run = subprocess.run(["yosys", "-q", "-l", str(work / "yosys.log"), str(work / "elaborate.ys")],
                         capture_output=True, text=True, env=ENV)
    if run.returncode != 0:
        tail = (run.stderr or run.stdout).strip().splitlines()[-3:]
        raise RuntimeError("yosys: " + " | ".join(tail))
    return time.time() - start


def write_sby(unit, work, timeout):
    engine, mode, depth = unit["engine"], unit["mode"], unit["depth"]
    if mode not in ("prove", "bmc"):
        raise RuntimeError(f"mode {mode}: prove or bmc")
    if mode == "bmc" and not depth:
        raise RuntimeError("a bmc run needs its depth")
    options = [f"mode {mode}", f"timeout {timeout}"]
    if unit["gate_model"] == "latch":
        options.append("multiclock on")
    if depth and (mode == "bmc" or engine.startswith("smtbmc")):
        options.append(f"depth {depth}")
    (work / "equiv.sby").write_text("\n".join([
        "[options]", *options, "",
        "[engines]", engine, "",
        "[script]", "read_json miter.json", "prep -top miter", "",
        "[files]", str(work / "miter.json"), "",
    ]))


def run_sby(unit, work, timeout):
    """One sby run: a dict with status, seconds, failed [(phase, assertion)], step, trace, error."""
    start = time.time()
    out = {"status": "ERROR", "seconds": 0.0, "failed": [], "step": None, "trace": None, "error": ""}
    try:
        subprocess.run(["sby", "-f", "-d", str(work / "sby"), str(work / "equiv.sby")],
                       capture_output=True, text=True, env=ENV, timeout=timeout + 300)
    except subprocess.TimeoutExpired:
        out.update(status="TIMEOUT", seconds=time.time() - start, error="sby did not stop")
        return out
    out["seconds"] = time.time() - start
    status_file = work / "sby" / "status"
    if status_file.exists() and status_file.read_text().split():
        out["status"] = status_file.read_text().split()[0]
    log = work / "sby" / "logfile.txt"
    lines = log.read_text().splitlines() if log.exists() else []
    step = None
    for line in lines:
        found = re.search(r"(?:Checking assertions in|Checking assumptions in|BMC) step (\d+)", line)
        if found:
            step = found.group(1)
        found = re.search(r"(basecase|induction)?: .*Assert(?:ion)? failed in \S+: (\S+)", line)
        if found:
            phase = found.group(1) or "basecase"
            out["failed"].append((phase, found.group(2)))
            if phase == "basecase" and out["step"] is None:
                out["step"] = step
    traces = sorted((work / "sby").glob("engine_*/trace*.vcd"))
    if traces:
        out["trace"] = str(traces[0].relative_to(ROOT)) if traces[0].is_relative_to(ROOT) else str(traces[0])
    if out["status"] not in ("PASS", "FAIL"):
        errors = [line.strip() for line in lines if "ERROR" in line or "error" in line.lower()]
        out["error"] = errors[-1] if errors else ""
    return out


def describe(stage):
    how = stage["engine"]
    if stage["gate_model"] == "latch":
        how += ", latch gates, multiclock"
    if stage["mode"] == "bmc":
        how += f", bounded to depth {stage['depth']}"
    elif stage["depth"] and stage["engine"].startswith("smtbmc"):
        how += f", induction length {stage['depth']}"
    return how


def stages_of(unit):
    """The unit's engine, then its fallback engine if the first leaves the proof open."""
    first = dict(unit, strengthen=unit["strengthen"] and unit["mode"] == "prove")
    out = [first]
    if unit["fallback"] and unit["mode"] == "prove":
        out.append(dict(first, engine=unit["fallback"], depth=None))
    return out


def check_unit(name, unit, rtl, expect_fail=False, label=None):
    label = label or name
    work = ROOT / "build" / "equiv" / label
    work.mkdir(parents=True, exist_ok=True)
    for stale in ("miter_raw.json", "miter.json", "facts.json", "result.txt"):
        (work / stale).unlink(missing_ok=True)
    what = f"unit {name}" + (f" against {rtl}" if expect_fail else "")
    drop = set(unit["drop"])
    total, notes, real_fail = 0.0, [], False
    try:
        prep_seconds = elaborate(name, unit, rtl, work)
        stages = stages_of(unit)
        for number, stage in enumerate(stages):
            rounds = 0
            while True:
                rounds += 1
                design = json.loads((work / "miter_raw.json").read_text())
                facts = miter_model.model(design, unit["resets"], unit["state_map"], unit["macro_map"],
                                          unit["gate_model"], drop if stage["strengthen"] else None)
                (work / "miter.json").write_text(json.dumps(design))
                (work / "facts.json").write_text(json.dumps(facts, indent=1) + "\n")
                left = max(1, int(unit["timeout"] - total))
                write_sby(stage, work, left)
                run = run_sby(stage, work, left)
                total += run["seconds"]
                failed_corr = {n[len("equiv_corr."):] for _, n in run["failed"] if n.startswith("equiv_corr.")}
                real_fail = (run["status"] == "FAIL" and not failed_corr
                             and any(phase == "basecase" for phase, _ in run["failed"]))
                if not stage["strengthen"] or run["status"] == "PASS" or real_fail:
                    break
                # A pairing that fails, in a counterexample or in the induction step, is dropped: what
                # is left is still proved along with the outputs, so dropping keeps the proof sound
                if not failed_corr or total >= unit["timeout"]:
                    break
                drop |= failed_corr
            how = describe(stage)
            if stage["strengthen"]:
                kept = len(facts["candidates"]) - len(drop & set(facts["candidates"]))
                how += (f", strengthened by {kept} of {len(facts['candidates'])} register pairings"
                        f" in {rounds} round{'s' if rounds != 1 else ''}")
            if run["status"] == "PASS" or real_fail or total >= unit["timeout"] or number == len(stages) - 1:
                break
            notes.append(f"{how}: {run['status']} after {run['seconds']:.1f} s")
    except (RuntimeError, miter_model.ModelError) as error:
        line = f"EQUIV FAIL {what}: ERROR {error}"
        (work / "result.txt").write_text(line + "\n")
        return False, line
    except Exception as error:  # a fault of this script is a failure too, never a pass
        line = f"EQUIV FAIL {what}: ERROR {type(error).__name__}: {error}"
        (work / "result.txt").write_text(line + "\n")
        return False, line
    status = run["status"]
    bits = facts["state_bits"]
    size = f"state bits {bits['gold']} release 1.5 / {bits['gate']} now"
    timing = f"{total:.1f} s proof, {prep_seconds:.1f} s elaboration"
    before = f" [before: {'; '.join(notes)}]" if notes else ""
    if status == "PASS":
        verdict = f"bounded to {unit['depth']} cycles, no difference" if unit["mode"] == "bmc" else "proved"
        line = f"EQUIV PASS {what} ({how}): {verdict}, {timing}, {size}{before}"
    else:
        if real_fail:
            outs = [n for phase, n in run["failed"] if phase == "basecase"]
            verdict = f"FAIL, counterexample: {outs[0]} differs in cycle {run['step']}"
        elif status == "FAIL":
            verdict = "not closed: the induction step fails on " + ", ".join(
                sorted({n for _, n in run["failed"]})[:3])
        else:
            verdict = status + (f" ({run['error']})" if run["error"] else "")
        if run["trace"]:
            verdict += f", trace {run['trace']}"
        line = f"EQUIV FAIL {what} ({how}): {verdict}, {timing}, {size}{before}"
    if facts["unpaired_gold"] or facts["unpaired_gate"]:
        line += (f"; registers without reset left unpaired: release 1.5 {len(facts['unpaired_gold'])},"
                 f" now {len(facts['unpaired_gate'])} (facts.json)")
    (work / "result.txt").write_text(line + "\n")
    if expect_fail:
        return real_fail and bool(run["trace"]), line
    return status == "PASS", line


def unproved_files(config_path, rtl, names):
    """Files of rtl that differ from the reference commit, or are new, and that no checked unit needs."""
    config = tomllib.loads(Path(config_path).read_text())
    commit = gen_ref.git("rev-parse", "--verify", f"{config['reference']}^{{commit}}").strip()
    reference, _ = gen_ref.load_rtl(commit)
    current = {path.name: path.read_text() for path in map(Path, sv_files(rtl))}
    defined = {}
    for name, text in current.items():
        for _, ident in gen_ref.DEFINITION.findall(gen_ref.strip_comments(text)):
            defined[ident] = name
    covered = set()
    for name in names:
        covered.update(gen_ref.closure(name, current, defined))
    changed = [name for name, text in sorted(current.items()) if reference.get(name) != text]
    allowed = config.get("changed", {})
    stale = sorted(name for name in allowed if name not in changed or name in covered)
    if stale:
        sys.exit(f"equiv: changed lists {', '.join(stale)}, which a checked unit covers or which equals the reference")
    for name in changed:
        if name in allowed and name not in covered:
            print(f"EQUIV NOT HELD {name}: {allowed[name]}", flush=True)
    return [name for name in changed if name not in covered and name not in allowed]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("units", nargs="*", help="units to prove (default: every unit with check on)")
    parser.add_argument("--config", default=str(HERE / "units.toml"))
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="folder of the current RTL")
    parser.add_argument("--bad", metavar="UNIT", help="the unit from --rtl must fail with a counterexample")
    parser.add_argument("--engine", help="sby engine line for this run, instead of the unit's")
    parser.add_argument("--mode", choices=("prove", "bmc"))
    parser.add_argument("--depth", type=int)
    parser.add_argument("--timeout", type=int)
    parser.add_argument("--gate-model", choices=("enable", "latch"),
                        help="clock gate model: enable (one clock, default) or latch (multiclock on)")
    parser.add_argument("--strengthen", type=lambda v: v in ("1", "on", "true", "yes"), metavar="on|off",
                        help="strengthen by register pairings (default on)")
    parser.add_argument("--fallback", metavar="ENGINE", help='engine if the first leaves the proof open ("" none)')
    parser.add_argument("--label", help="build/equiv/LABEL for this run (one unit only)")
    parser.add_argument("--suffix", default="", help="build/equiv/NAME-SUFFIX for each unit of this run")
    parser.add_argument("-j", "--jobs", type=int, default=4)
    args = parser.parse_args()
    _, units = load_config(args.config)

    def settings(name):
        if name not in units:
            sys.exit(f"equiv: no unit {name} in {args.config}")
        unit = dict(units[name])
        for key in ("engine", "mode", "depth", "timeout", "gate_model", "strengthen", "fallback"):
            if getattr(args, key) is not None:
                unit[key] = getattr(args, key)
        return unit

    if args.bad:
        unit = settings(args.bad)
        ok, line = check_unit(args.bad, unit, args.rtl, expect_fail=True, label=args.label or f"{args.bad}-bad")
        print(line, flush=True)
        print(f"EQUIV-BAD {'PASS' if ok else 'FAIL'} unit {args.bad}: "
              + ("the copy with a fault fails with a counterexample, as it must" if ok
                 else "the copy with a fault was not shown failing with a counterexample"))
        sys.exit(0 if ok else 1)

    names = args.units or [n for n, u in units.items() if u["check"]]
    if not args.units:
        uncovered = unproved_files(args.config, args.rtl, names)
        if uncovered:
            print(f"EQUIV FAIL coverage: {', '.join(uncovered)} changed since the reference commit "
                  "and elaborated by no checked unit", flush=True)
            sys.exit(1)
    if args.label and len(names) != 1:
        sys.exit("equiv: --label takes one unit")
    results = {}
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = {n: pool.submit(check_unit, n, settings(n), args.rtl, False,
                                  args.label or (f"{n}-{args.suffix}" if args.suffix else None)) for n in names}
        for n in names:
            ok, line = futures[n].result()
            results[n] = ok
            print(line, flush=True)
    passed = sum(results.values())
    print(f"equiv: {passed} passed, {len(results) - passed} failed")
    sys.exit(0 if passed == len(results) else 1)


if __name__ == "__main__":
    main()
