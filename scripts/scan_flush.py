#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PERIOD_NS = 10
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "module", "endmodule"}
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)


class Netlist:
    def __init__(self, path, module):
        text = path.read_text()
        match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(module), text, re.S)
        if not match:
            raise SystemExit(f"scan flush: module {module} not in {path}")
        self.cells = {}
        self.loads = {}
        for statement in match.group(1).split(";"):
            word = statement.split(None, 1)[0] if statement.strip() else ""
            if word in KEYWORDS or not word or word.startswith("("):
                continue
            found = INSTANCE.match(statement)
            if not found:
                continue
            cell, name, body = found.groups()
            pins = {}
            for pin, net in PIN.findall(body):
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net[1:-1].split(",")]
                    width = len(bits)
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{width - 1 - index}]"] = bit
                else:
                    pins[pin] = net.strip()
            self.cells[name.strip()] = (cell, pins)
            for pin, net in pins.items():
                self.loads.setdefault(net, []).append((name.strip(), pin))

    def targets(self, net):
        # scan inputs reached from net through buffers and inverters, with the inversions on the way
        found = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            current, inversions = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if re.fullmatch(r"scan_out\[\d+\]", current):
                found.append(("port", current, inversions))
            for name, pin in self.loads.get(current, []):
                cell, pins = self.cells[name]
                if cell.startswith("SDFH") and pin == "SI":
                    found.append(("flop", name, inversions))
                elif cell == "ulc_pol" and pin.startswith("scan_in["):
                    found.append(("block", (name, pin), inversions))
                elif PASS_THROUGH.match(cell) and pin == "A":
                    flip = 1 if INVERTING.match(cell) else 0
                    frontier.append((pins["Y"], inversions + flip))
        return found


def trace(netlist, count, blocks=None, on_chains=None):
    chains = []
    for chain in range(count):
        net = f"scan_in[{chain}]"
        length = 0
        inversions = 0
        while True:
            found = netlist.targets(net)
            if len(found) != 1:
                raise SystemExit(f"scan flush: chain {chain} branches or breaks after {length} flops at net {net}: {found}")
            kind, what, flips = found[0]
            inversions += flips
            if kind == "port":
                end = int(what[len("scan_out["):-1])
                break
            if kind == "flop":
                if on_chains is not None:
                    on_chains.add(what)
                length += 1
                inversions += 1
                net = netlist.cells[what][1]["QN"]
                continue
            name, pin = what
            index = int(pin[len("scan_in["):-1])
            inner = blocks[index]
            length += inner["length"]
            inversions += inner["inversions"]
            net = netlist.cells[name][1][f"scan_out[{index}]"]
        chains.append({"chain": chain, "length": length, "inversions": inversions, "scan_out": end})
    return chains


def pattern(chain, length, cycles):
    # 0011 with a phase of its own, then a walking one in zeros at a place of its own
    split = length + 32
    bits = []
    for cycle in range(cycles):
        if cycle < split:
            bits.append(((cycle + chain) >> 1) & 1)
        else:
            bits.append(1 if (cycle - split) % 64 == chain % 64 else 0)
    return bits


def liberty_cells(args, work):
    cells = work / "cells.v"
    if cells.exists():
        return cells
    lib_dir = args.platform / "lib/NLDM"
    commands = []
    for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
        for vt in ("LVT", "RVT", "SLVT"):
            matches = sorted(lib_dir.glob(f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*"))
            if not matches:
                raise SystemExit(f"scan flush: no {group} {vt} library in {lib_dir}")
            source = matches[0]
            target = work / source.name.replace(".gz", "")
            if source.suffix == ".gz":
                target.write_bytes(gzip.decompress(source.read_bytes()))
            else:
                target.write_bytes(source.read_bytes())
            commands.append(f"read_liberty -ignore_miss_func {target}")
    commands.append(f"write_verilog -noattr {cells}.part")
    result = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit("scan flush: cell models from Liberty failed\n" + result.stderr[-2000:])
    os.replace(f"{cells}.part", cells)
    return cells


# Liberty gives no function for the clock gates, so each one that a netlist places is the repository's model of
# ICGx1_ASAP7_75t_R under its own name: every drive and flavour gates the same way
def clock_gate_models(netlists, work):
    model = (ROOT / "rtl/models/ICGx1_ASAP7_75t_R.sv").read_text()
    names = {"ICGx1_ASAP7_75t_R"}
    for path in netlists:
        names.update(re.findall(r"^\s*(ICG\w+_ASAP7_75t_\w+)\s", Path(path).read_text(), re.M))
    models = work / "clock_gates.sv"
    models.write_text("\n".join(re.sub(r"\bICGx1_ASAP7_75t_R\b", name, model) for name in sorted(names)))
    return models


def simulate(args, level, chains, netlists, work):
    ports = len(chains)
    longest = max(chain["length"] for chain in chains)
    cycles = 2 * longest + 200
    stimulus = [pattern(chain["chain"], chain["length"], cycles) for chain in chains]
    with open(work / "stimulus.mem", "w") as out:
        for cycle in range(cycles):
            word = sum(stimulus[chain][cycle] << chain for chain in range(ports))
            out.write(f"{word:x}\n")

    # build
    binary = work / "obj" / "scan_harness"
    sources = [str(work.parent / "cells.v"), str(clock_gate_models(netlists, work)),
               str(ROOT / "rtl/models/fakeram7_64x256.sv"), str(ROOT / "rtl/models/fakeram7_128x64.sv"),
               *[str(path) for path in netlists], str(ROOT / "tests/scan/scan_harness.sv")]
    build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
             "--x-initial", "unique", "--x-assign", "unique", "-O1", "-j", str(args.jobs),
             "--top-module", "scan_harness", f"-GLEVEL=\"{level}\"", f"-GPORTS={ports}",
             f"-GCYCLES={cycles}", f"-GPERIOD={PERIOD_NS}", "--timescale", "1ns/1ps",
             "--Mdir", str(work / "obj"), "-o", "scan_harness", *sources]
    with open(work / "build.log", "w") as log:
        if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode != 0:
            raise SystemExit(f"scan flush: build of the {level} harness failed, see {work / 'build.log'}")

    # run
    trace_file = work / "scan_out.txt"
    trace_file.unlink(missing_ok=True)
    command = [str(binary), f"+stimulus={work / 'stimulus.mem'}", f"+trace={trace_file}",
               "+verilator+rand+reset+2", "+verilator+seed+5"]
    with open(work / "run.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode != 0:
            raise SystemExit(f"scan flush: {level} simulation failed, see {work / 'run.log'}")
    lines = trace_file.read_text().split() if trace_file.exists() else []
    if len(lines) != cycles:
        raise SystemExit(f"scan flush: {level} wrote {len(lines)} of {cycles} cycles")

    # compare each scan_out with its scan_in, delayed by the chain and inverted by its odd stages
    failures = 0
    for chain in chains:
        port = chain["scan_out"]
        parity = chain["inversions"] & 1
        length = chain["length"]
        wrong = []
        checked = 0
        for cycle in range(length, cycles):
            seen = lines[cycle][ports - 1 - port]
            expected = str(stimulus[chain["chain"]][cycle - length] ^ parity)
            checked += 1
            if seen != expected:
                wrong.append(cycle)
        chain["cycles_checked"] = checked
        chain["mismatches"] = len(wrong)
        if wrong or port != chain["chain"]:
            failures += 1
            chain["first_mismatch"] = wrong[0] if wrong else None
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", type=Path, default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7")
    parser.add_argument("--pol", type=Path, default=ROOT / "build/flow/ulc_pol/final.v")
    parser.add_argument("--top", type=Path, default=ROOT / "build/flow/ulc_top/final.v")
    parser.add_argument("--out", type=Path, default=ROOT / "build/checks/scan_flush")
    parser.add_argument("--levels", default="pol,top")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--leave-out", action="append", default=[], help="names of scan flops that no chain takes")
    parser.add_argument("--leave-out-names", action="append", default=[],
                        help="LEVEL=FILE: instance names of that level that no chain takes, one a line")
    parser.add_argument("--leave-out-reason", default="")
    args = parser.parse_args()
    if (args.leave_out or args.leave_out_names) and not args.leave_out_reason:
        parser.error("--leave-out needs --leave-out-reason")
    names_by_level = {}
    for item in args.leave_out_names:
        level, _, file_name = item.partition("=")
        path = Path(file_name)
        if level not in ("pol", "top") or not path.is_file():
            parser.error(f"--leave-out-names {item}: give pol= or top= and an existing file")
        names_by_level[level] = set(path.read_text().split())
        if not names_by_level[level]:
            parser.error(f"--leave-out-names {item}: the file names nothing")

    for path in (args.pol, args.top):
        if not path.is_file():
            print(f"scan flush: missing {path}")
            return 1
    args.out.mkdir(parents=True, exist_ok=True)

    # chains from the netlists
    pol = Netlist(args.pol, "ulc_pol")
    pol_flops = set()
    pol_chains = trace(pol, 4, on_chains=pol_flops)
    levels = {"pol": (pol_chains, [args.pol])}
    counted = {"pol": (pol, pol_flops)}
    if "top" in args.levels:
        top = Netlist(args.top, "ulc_top")
        top_flops = set()
        levels["top"] = (trace(top, 20, pol_chains, on_chains=top_flops), [args.pol, args.top])
        counted["top"] = (top, top_flops)

    # every scan flop of a level is on a chain, unless its name is left out with a reason
    failed = False
    for level, (netlist, on_chains) in counted.items():
        flops = {name for name, (cell, pins) in netlist.cells.items() if cell.startswith("SDFH")}
        listed = names_by_level.get(level, set())
        left_out = {name for name in flops - on_chains
                    if name in listed or any(fnmatch.fnmatchcase(name, pattern) for pattern in args.leave_out)}
        off_chains = sorted(flops - on_chains - left_out)
        print(f"ulc_{level}: {len(flops)} scan flops, {len(on_chains)} on chains, {len(left_out)} left out by name")
        if args.leave_out or listed:
            described = " ".join(args.leave_out + ([f"{len(listed)} names listed for ulc_{level}"] if listed else []))
            if not left_out:
                print(f"  no flop off the chains matches {described}")
                failed = True
            else:
                print(f"  left out: {described}, because {args.leave_out_reason}")
        if off_chains:
            print(f"  {len(off_chains)} scan flops on no chain, such as {off_chains[:5]}")
            failed = True
    if failed:
        print("SCAN FLUSH FAIL")
        return 1

    liberty_cells(args, args.out)
    summary = {}
    for level in args.levels.split(","):
        chains, netlists = levels[level]
        work = args.out / level
        work.mkdir(exist_ok=True)
        failures = simulate(args, level, chains, netlists, work)
        failed |= failures > 0
        summary[level] = chains
        print(f"ulc_{level}: {len(chains)} chains")
        for chain in chains:
            verdict = "ok" if not chain["mismatches"] and chain["scan_out"] == chain["chain"] else "FAIL"
            polarity = "inverted" if chain["inversions"] & 1 else "true"
            print(f"  scan_in[{chain['chain']}] -> scan_out[{chain['scan_out']}]  {chain['length']:5d} flops  "
                  f"{polarity:8s}  {chain['mismatches']} of {chain['cycles_checked']} cycles wrong  {verdict}")
    (args.out / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")

    print("SCAN FLUSH " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
