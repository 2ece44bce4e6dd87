#!/usr/bin/env python3
import argparse
import json
import shlex
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from timer_session import add_design_arguments, design_env, design_files, run_timer

ROOT = Path(__file__).resolve().parent.parent
RUNS = [("slow", "func"), ("slow", "shift"), ("fast", "func"), ("fast", "shift")]
CORNER_CODE = {"slow": "SS", "fast": "FF"}


def run_session(args, corner, mode):
    stem = args.out / f"{corner}_{mode}"
    figures = stem.with_suffix(".txt")
    figures.unlink(missing_ok=True)
    env = design_env(args, FLAT_CORNER=corner, FLAT_MODE=mode, FLAT_OUT=str(figures))
    command = shlex.split(args.timer) + [str(ROOT / "scripts" / "flat_timing.tcl")]
    problem = run_timer(command, env, stem.with_suffix(".log"), args.timeout)
    if problem:
        return corner, mode, None, problem
    values = {}
    if figures.exists():
        for line in figures.read_text().splitlines():
            key, _, value = line.partition(" ")
            values[key] = value
    try:
        numbers = {key: float(values[key]) / 1000.0
                   for key in ("setup_slack", "setup_tns", "hold_slack", "hold_tns")}
    except (KeyError, ValueError):
        return corner, mode, None, f"no figures in {figures}"
    return corner, mode, numbers, None


def main():
    parser = argparse.ArgumentParser()
    add_design_arguments(parser, ROOT)
    parser.add_argument("--report", type=Path, default=ROOT / "build/signoff/ulc_top/report.json")
    parser.add_argument("--out", type=Path, default=ROOT / "build/checks/flat_timing")
    args = parser.parse_args()

    # inputs
    needed = design_files(args) + [args.sdc, args.report]
    missing = [str(path) for path in needed if not path.is_file()]
    if missing:
        print("flat timing: missing " + ", ".join(missing))
        return 1
    args.out.mkdir(parents=True, exist_ok=True)
    hierarchical = json.loads(args.report.read_text()).get("figures", {})

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda run: run_session(args, *run), RUNS))

    # table against the hierarchical sign-off
    failed = False
    rows = []
    print(f"{'corner':6} {'mode':5} {'check':5} {'flat WNS':>9} {'flat TNS':>10} {'hierarchical':>12}")
    for corner, mode, numbers, problem in results:
        if problem:
            print(f"{corner:6} {mode:5} FAIL: {problem}")
            failed = True
            continue
        for check in ("setup", "hold"):
            if check == "setup" and corner == "fast":
                continue
            key = f"{check}_slack_{mode}_{CORNER_CODE[corner]}_ns"
            reference = hierarchical.get(key)
            slack = numbers[f"{check}_slack"]
            total = numbers[f"{check}_tns"]
            shown = f"{reference:.4f}" if isinstance(reference, (int, float)) else "none"
            print(f"{corner:6} {mode:5} {check:5} {slack:9.4f} {total:10.4f} {shown:>12}")
            rows.append({"corner": corner, "mode": mode, "check": check, "wns_ns": slack,
                         "tns_ns": total, "hierarchical_ns": reference})
            if slack < 0:
                failed = True
    (args.out / "summary.json").write_text(json.dumps(rows, indent=1) + "\n")

    print("FLAT TIMING " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
