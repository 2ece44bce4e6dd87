#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

from netlist_leave_out import leave_out

ROOT = Path(__file__).resolve().parent.parent
CELL_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
VT_SUFFIXES = ("R", "L", "SL")
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
CLK_SAMPLE = re.compile(r"^x at clk edge (\d+): clk controls (\S+) scan_out (\S+)$")
RING_SAMPLE = re.compile(r"^x at ring_clk edge (\d+): ring_out_sof (\S+)$")

# bits of the harness's clk controls, lowest first
CONTROLS = {"pol": ["fe_ready", "bm_valid"],
            "top": ["fe0_ready", "fe1_ready", "fe2_ready", "fe3_ready", "fh0_valid", "fh1_valid"]}


def cell_models(args):
    # the kit models RVT only, and every flavour has the same function, so L and SL are the RVT text renamed
    supplied = set()
    for model in sorted(args.models.glob("*.sv")):
        supplied.update(MODULE.findall(model.read_text()))
    parts = []
    for group in CELL_GROUPS:
        matches = sorted((args.platform / "verilog/stdcell").glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if not matches:
            raise FileNotFoundError(f"no {group} cell models in {args.platform / 'verilog/stdcell'}")
        text = matches[0].read_text()
        for suffix in VT_SUFFIXES:
            renamed = re.sub(r"^(\s*module\s+\w+_ASAP7_75t)_R\b", rf"\1_{suffix}", text, flags=re.M)
            # the repository's own models replace the kit's, so that no module is defined twice
            for name in supplied:
                renamed = re.sub(rf"^\s*module\s+{name}\b.*?^\s*endmodule\b", "", renamed, flags=re.M | re.S)
            parts.append(renamed)
    cells = args.out / "cells.v"
    cells.write_text("\n".join(parts))
    return cells


def netlist_filelist(args, level, cells):
    netlists = [args.pol_dir / "final.v"] + ([args.top_dir / "final.v"] if level == "top" else [])
    missing = [path for path in netlists if not path.is_file()]
    if missing:
        raise FileNotFoundError(", ".join(str(path) for path in missing))
    if args.leave_out or args.leave_out_names:
        copies = []
        for path, netlist_level in zip(netlists, ["pol", "top"]):
            patterns = args.leave_out + args.leave_out_names.get(netlist_level, [])
            text, instances, wires = leave_out(path.read_text(), patterns)
            if not instances:
                raise LookupError(f"no instance of {path} matches {' '.join(args.leave_out) or 'the names given'}")
            missing = set(args.leave_out_exact.get(netlist_level, [])) - set(instances)
            if missing:
                raise LookupError(f"{len(missing)} names given for {path} are no instance of it, such as {sorted(missing)[0]}")
            copy = args.out / f"{level}_{path.parent.name}.v"
            copy.write_text(text)
            print(f"ulc_{level}: {len(instances)} instances of {path} left out by name, because {args.leave_out_reason}")
            copies.append(copy)
        netlists = copies
    sources = [cells, *sorted(args.models.glob("*.sv")), *netlists]
    filelist = args.out / f"{level}.f"
    filelist.write_text("".join(f"{path.resolve()}\n" for path in sources))
    return filelist, netlists


def unknown_signals(level, lines):
    first = {}
    for line in lines:
        names = []
        if match := CLK_SAMPLE.match(line):
            where = f"clk edge {match.group(1)}"
            names = [name for name, bit in zip(CONTROLS[level], reversed(match.group(2))) if bit in "xXzZ"]
            names += [f"scan_out[{index}]" for index, bit in enumerate(reversed(match.group(3))) if bit in "xXzZ"]
        elif match := RING_SAMPLE.match(line):
            where = f"ring_clk edge {match.group(1)}"
            names = ["ring_out_sof"] if match.group(2) in "xXzZ" else []
        for name in names:
            first.setdefault(name, where)
    return first


def compact(names):
    # scan_out[0], scan_out[1], scan_out[2] as scan_out[2:0]
    indices = sorted(int(name[9:-1]) for name in names if name.startswith("scan_out["))
    words = [name for name in names if not name.startswith("scan_out[")]
    start = None
    for position, index in enumerate(indices):
        if start is None:
            start = index
        if position + 1 == len(indices) or indices[position + 1] != index + 1:
            words.append(f"scan_out[{index}:{start}]" if index != start else f"scan_out[{index}]")
            start = None
    return ", ".join(words)


def stamp(paths):
    return [(path.stat().st_mtime_ns, path.stat().st_size) if path.is_file() else None for path in paths]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--command", required=True,
                        help="simulator command for one level, with {top}, {harness} and {filelist} in it")
    parser.add_argument("--root", type=Path, default=ROOT, help="folder that the file lists count from")
    parser.add_argument("--rtl", type=Path, default=Path("rtl"), help="folder of the simulation file lists, from the root")
    parser.add_argument("--levels", default="pol,top")
    parser.add_argument("--netlist", action="store_true", help="routed netlists with cell models instead of the RTL")
    parser.add_argument("--pol-dir", type=Path, default=ROOT / "build/flow/ulc_pol")
    parser.add_argument("--top-dir", type=Path, default=ROOT / "build/flow/ulc_top")
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7")
    parser.add_argument("--models", type=Path, default=ROOT / "rtl/models", help="SRAM and clock gate models")
    parser.add_argument("--probe", type=Path, action="append", default=[],
                        help="file read after the harness, such as the SRAM clock probe")
    parser.add_argument("--out", type=Path, default=ROOT / "build/checks/x_check")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--leave-out", action="append", default=[], help="instance names left out of the netlists")
    parser.add_argument("--leave-out-names", action="append", default=[],
                        help="LEVEL=FILE: instance names left out of that level's netlist, one a line")
    parser.add_argument("--leave-out-reason", default="")
    args = parser.parse_args()
    if (args.leave_out or args.leave_out_names) and not (args.netlist and args.leave_out_reason):
        parser.error("--leave-out needs --netlist and --leave-out-reason")
    names_files = args.leave_out_names
    args.leave_out_names, args.leave_out_exact = {}, {}
    for item in names_files:
        netlist_level, _, file_name = item.partition("=")
        path = Path(file_name)
        if netlist_level not in ("pol", "top") or not path.is_file():
            parser.error(f"--leave-out-names {item}: give pol= or top= and an existing file")
        names = path.read_text().split()
        if not names:
            parser.error(f"--leave-out-names {item}: the file names nothing")
        args.leave_out_exact[netlist_level] = names
        # names are exact: brackets and stars in them are no wildcards
        args.leave_out_names[netlist_level] = [re.sub(r"([\[\]*?])", r"[\1]", name) for name in names]

    args.out.mkdir(parents=True, exist_ok=True)
    harness = ROOT / "tests/xcheck/x_harness.sv"
    failed = False
    cells = None
    if args.netlist:
        try:
            cells = cell_models(args)
        except (OSError, re.error) as error:
            print(f"cell models: FAIL, {error}")
            print("X CHECK FAIL")
            return 1

    for level in args.levels.split(","):
        log = args.out / f"{level}.log"
        netlists = []
        if args.netlist:
            try:
                filelist, netlists = netlist_filelist(args, level, cells)
            except FileNotFoundError as error:
                print(f"ulc_{level}: FAIL, missing {error}")
                failed = True
                continue
            except LookupError as error:
                print(f"ulc_{level}: FAIL, {error}")
                failed = True
                continue
        else:
            filelist = args.root / args.rtl / f"ulc_{level}_sim.f"
            if not filelist.is_file():
                print(f"ulc_{level}: FAIL, missing {filelist}")
                failed = True
                continue
        missing = [path for path in [harness, *args.probe] if not path.is_file()]
        if missing:
            print(f"ulc_{level}: FAIL, missing {', '.join(str(path) for path in missing)}")
            failed = True
            continue

        stamps = stamp(netlists)
        sources = " ".join(str(path) for path in [harness, *args.probe])
        command = args.command.format(top=int(level == "top"), harness=sources, filelist=filelist)
        try:
            with open(log, "w") as out:
                status = subprocess.run(shlex.split(command), cwd=args.root, stdout=out,
                                        stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            print(f"ulc_{level}: FAIL, time-out after {args.timeout} s")
            failed = True
            continue

        # the layouts may be rewritten while the check runs
        if stamp(netlists) != stamps:
            print(f"ulc_{level}: FAIL, a netlist changed during the run")
            failed = True
            continue

        text = log.read_text(errors="replace")
        passed = re.search(r"^X CHECK PASS.*$", text, re.M)
        if status == 0 and passed:
            print(f"ulc_{level}: {passed.group(0)}")
            continue
        failed = True
        reasons = [line for line in text.splitlines() if line.startswith("x at ") or "X CHECK FAIL" in line]
        print(f"ulc_{level}: FAIL (exit {status}), see {log}")
        for line in reasons[:8] or text.splitlines()[-8:]:
            print("  " + line)
        first = unknown_signals(level, reasons)
        for where in dict.fromkeys(first.values()):
            names = [name for name in first if first[name] == where]
            print(f"  first unknown at {where}: {compact(names)}")

    print("X CHECK " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
