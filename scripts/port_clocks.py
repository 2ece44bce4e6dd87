#!/usr/bin/env python3
import argparse
import json
import math
import shlex
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from timer_session import add_design_arguments, design_env, design_files, run_timer

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ["slow", "fast"]
INSTANCES = [f"u_pol{index}" for index in range(4)]
CLOCKS = ["clk", "ring_clk"]
DIRECTIONS = ["input", "output"]
SIDES = ["partition", "outside"]

# the bound that sign-off puts on port registers within a level on ASAP7, taken across the boundary
BOUND_PS = 30.0


def run_session(args, corner):
    stem = args.out / corner
    figures = stem.with_suffix(".txt")
    figures.unlink(missing_ok=True)
    env = design_env(args, PORT_CORNER=corner, PORT_INJECT=str(args.inject.resolve()) if args.inject else "",
                     PORT_OUT=str(figures))
    command = shlex.split(args.timer) + [str(ROOT / "scripts" / "port_clocks.tcl")]
    problem = run_timer(command, env, stem.with_suffix(".log"), args.timeout)
    if problem:
        return None, problem
    if not figures.is_file():
        return None, f"no figures file {figures}"
    return parse_figures(figures, corner)


def parse_figures(path, corner):
    registers = {}
    pins = {}
    others = []
    header = {}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        try:
            if fields[0] in ("corner", "mode") and len(fields) == 2:
                header[fields[0]] = fields[1]
            elif fields[0] == "pins" and len(fields) == 4:
                pins[fields[1]] = (int(fields[2]), int(fields[3]))
            elif fields[0] == "register" and len(fields) == 8:
                instance, clock, direction, side = fields[1:5]
                if instance not in INSTANCES or clock not in CLOCKS or direction not in DIRECTIONS \
                        or side not in SIDES:
                    raise ValueError
                arrival = (float(fields[5]) + float(fields[6])) / 2
                if not math.isfinite(arrival):
                    raise ValueError
                registers.setdefault((instance, clock, direction, side), {})[fields[7]] = arrival
            elif fields[0] == "other" and len(fields) == 6:
                others.append(" ".join(fields[1:]))
            elif fields == ["end"]:
                ended = True
            else:
                raise ValueError
        except (IndexError, ValueError):
            return None, f"{path}:{number}: cannot read '{line}'"
    if header != {"corner": corner, "mode": "func"}:
        return None, f"{path}: header {header}"
    if not ended:
        return None, f"{path}: no end line"
    missing = [instance for instance in INSTANCES if min(pins.get(instance, (0, 0))) == 0]
    if missing:
        return None, f"{path}: no data pins on {', '.join(missing)}"
    return {"registers": registers, "others": others}, None


def statistics(arrivals):
    values = list(arrivals.values())
    if not values:
        return None
    return {"count": len(values), "min": min(values), "mean": sum(values) / len(values), "max": max(values)}


def compare(registers, instance, clock, direction):
    sides = {}
    for side in SIDES:
        merged = {}
        for each in ([direction] if direction != "both" else DIRECTIONS):
            merged.update(registers.get((instance, clock, each, side), {}))
        sides[side] = merged
    partition = statistics(sides["partition"])
    outside = statistics(sides["outside"])
    top = sum(1 for name in sides["outside"] if name.split("/")[0] not in INSTANCES)
    difference = outside["mean"] - partition["mean"] if partition and outside else None
    return {"instance": instance, "clock": clock, "direction": direction, "partition": partition,
            "outside": outside, "outside_top": top, "difference_ps": difference}


def spread(figures):
    if figures is None:
        return f"{'-':>7} {'-':>7} {'-':>7}"
    return f"{figures['min']:7.1f} {figures['mean']:7.1f} {figures['max']:7.1f}"


def count(figures):
    return figures["count"] if figures else 0


def main():
    parser = argparse.ArgumentParser()
    add_design_arguments(parser, ROOT)
    parser.add_argument("--inject", type=Path, help="Tcl file sourced after the constraints")
    parser.add_argument("--out", type=Path, default=ROOT / "build/checks/port_clocks")
    args = parser.parse_args()

    # inputs
    layouts = design_files(args)
    needed = layouts + [args.sdc] + ([args.inject] if args.inject else [])
    missing = [str(path) for path in needed if not path.is_file()]
    if missing:
        print("port clocks: missing " + ", ".join(missing))
        print("PORT CLOCKS FAIL")
        return 1
    args.out.mkdir(parents=True, exist_ok=True)
    stamps = [(path.stat().st_mtime_ns, path.stat().st_size) for path in layouts]

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda corner: run_session(args, corner), CORNERS))

    # the top may be rebuilt during the run
    failed = False
    if [(path.stat().st_mtime_ns, path.stat().st_size) if path.is_file() else None for path in layouts] != stamps:
        print("port clocks: a netlist or SPEF changed during the run")
        failed = True

    # table of the means, outside minus partition
    rows = []
    print(f"{'corner':6} {'instance':8} {'clock':8} {'paths':6} "
          f"{'partition':>5} {'min':>7} {'mean':>7} {'max':>7}   "
          f"{'outside':>5} {'top':>4} {'min':>7} {'mean':>7} {'max':>7} {'diff':>7}")
    for corner, (session, problem) in zip(CORNERS, results):
        if problem:
            print(f"{corner:6} FAIL: {problem}")
            failed = True
            continue
        for instance in INSTANCES:
            for clock in CLOCKS:
                for direction in ["both"] + DIRECTIONS:
                    row = compare(session["registers"], instance, clock, direction)
                    row["corner"] = corner
                    rows.append(row)
                    difference = row["difference_ps"]
                    verdict = ""
                    if difference is None:
                        verdict = "FAIL: no registers"
                        failed = True
                    elif abs(difference) > BOUND_PS:
                        verdict = f"FAIL: more than {BOUND_PS:.0f} ps"
                        failed = True
                    text = f"{difference:7.1f}" if difference is not None else f"{'-':>7}"
                    print(f"{corner:6} {instance:8} {clock:8} {direction:6} "
                          f"{count(row['partition']):5d} {spread(row['partition'])}   "
                          f"{count(row['outside']):5d} {row['outside_top']:4d} {spread(row['outside'])} "
                          f"{text} {verdict}".rstrip())
        if session["others"]:
            print(f"{corner:6} not counted, as no rising-edge register: {len(session['others'])} cells, "
                  f"first {session['others'][0]}")
    (args.out / "summary.json").write_text(json.dumps(rows, indent=1) + "\n")

    print("PORT CLOCKS " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
