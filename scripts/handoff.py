#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import textwrap
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
VIEW_CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}
MODES = ("func", "shift")


class PackageError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def substitute(text, variables):
    return re.sub(r"\$(\w+)", lambda match: variables.get(match.group(1), match.group(0)), text)


def load_config(path):
    data = tomllib.loads(path.read_text())
    included = data.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        inner = load_config(Path(name))
        for key in ("mode", "macro"):
            data[key] = inner.get(key, []) + data.get(key, [])
        data["vars"] = {**inner.get("vars", {}), **data.get("vars", {})}
        data["files"] = {**inner.get("files", {}), **data.get("files", {})}
    return data


def config_paths(config):
    variables = {**os.environ, **config.get("vars", {})}
    files = {key: Path(substitute(value, variables)) for key, value in config.get("files", {}).items()}
    modes = {mode["name"]: ([Path(substitute(sdc, variables)) for sdc in mode["sdc"]], mode.get("vars", {}))
             for mode in config.get("mode", [])}
    macros = []
    for macro in config.get("macro", []):
        lef = macro.get("lef")
        libs = macro.get("lib")
        if isinstance(libs, str):
            libs = dict.fromkeys(VIEW_CORNERS.values(), libs)
        macros.append((macro["name"], Path(substitute(lef, variables)) if lef else None,
                       {corner: Path(substitute(lib, variables)) for corner, lib in libs.items()} if libs else None))
    return files, modes, macros


def run_session(command, script, env, log, timeout):
    with open(log, "w") as out:
        process = subprocess.Popen(command + [str(script)], env=env, stdout=out, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise PackageError(f"{script.name}: time-out after {timeout} s, see {log}")
    if status != 0:
        tail = log.read_text(errors="replace").strip().splitlines()[-3:]
        raise PackageError(f"{script.name} exited {status}, see {log}: " + " / ".join(tail))
    return log.read_text(errors="replace")


def trim_report(source, keep):
    lines = source.read_text().splitlines()
    starts = [index for index, line in enumerate(lines) if line.startswith("Startpoint:")]
    if not starts:
        raise PackageError(f"{source}: no path")
    preamble = lines[:starts[0]]
    if any(line.strip() and not line.startswith("[WARNING") for line in preamble):
        raise PackageError(f"{source}: unread lines before the first path")
    groups = {}
    for start, end in zip(starts, starts[1:] + [len(lines)]):
        block = lines[start:end]
        group = next((line.split(":", 1)[1].strip() for line in block if line.startswith("Path Group:")), None)
        slack = next((re.match(r"\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", line) for line in block
                      if "slack (" in line), None)
        if group is None or slack is None:
            raise PackageError(f"{source}: path at line {start + 1} has no group or slack")
        groups.setdefault(group, []).append((float(slack.group(1)), block))
    kept = preamble[:]
    for paths in groups.values():
        for _, block in sorted(paths, key=lambda path: path[0])[:keep]:
            kept += block
    worst = min(slack for paths in groups.values() for slack, _ in paths)
    return "\n".join(kept) + "\n", len(starts), worst


def lef_facts(lef, level):
    text = lef.read_text()
    macro = re.search(rf"^MACRO {re.escape(level)}\s*$(.*?)^END {re.escape(level)}\s*$", text, re.S | re.M)
    if not macro:
        raise PackageError(f"{lef}: no MACRO {level}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro.group(1), re.M)
    if not size:
        raise PackageError(f"{lef}: MACRO {level} has no SIZE")
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.S | re.M):
        use = re.search(r"^\s*USE\s+(\w+)", pin.group(2), re.M)
        pins[pin.group(1)] = use.group(1) if use else "SIGNAL"
    return float(size.group(1)), float(size.group(2)), pins


def def_die(def_file):
    with open(def_file) as stream:
        head = stream.read(1 << 16)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", head, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", head, re.M)
    if not units or not die:
        raise PackageError(f"{def_file}: no UNITS or rectangular DIEAREA")
    x1, y1, x2, y2 = (int(value) / int(units.group(1)) for value in die.groups())
    return x2 - x1, y2 - y1


def gds_facts(gds):
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(str(gds))
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        raise PackageError(f"{gds}: {len(tops)} top cells ({', '.join(tops)})")
    box = layout.top_cell().dbbox()
    return tops[0], box.left, box.bottom, box.width(), box.height()


def git_state(root):
    env = dict(os.environ, GIT_OPTIONAL_LOCKS="0")
    try:
        commit = subprocess.run(["git", "-C", str(root), "rev-parse", "HEAD"], env=env, check=True,
                                capture_output=True, text=True).stdout.strip()
        status = subprocess.run(["git", "-C", str(root), "status", "--porcelain"], env=env, check=True,
                                capture_output=True, text=True).stdout.splitlines()
    except (OSError, subprocess.CalledProcessError) as error:
        raise PackageError(f"git: {error}")
    return commit, len(status)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--config", type=Path, required=True, help="sign-off configuration of the level")
    parser.add_argument("--flow", type=Path, required=True, help="folder of the routed level")
    parser.add_argument("--signoff", type=Path, required=True, help="folder of the sign-off reports")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True, help="folder of the session logs")
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--timer", required=True, help="timer command that writes the constraints")
    parser.add_argument("--reader", required=True, help="timer command that reads the package back")
    parser.add_argument("--pin-table", required=True, help="command that writes the pin table")
    parser.add_argument("--extra", action="append", default=[], metavar="FILE[=NAME]")
    parser.add_argument("--paths", type=int, default=3, help="paths kept of each path group")
    # the port delays of one file count from one register at all corners, while the sign-off takes the register
    # nearest each corner's own mean, so port paths may differ by the spread of the clock arrival at the registers
    parser.add_argument("--slack-tolerance-ps", type=float, default=30.0)
    # scan shift holds the clock gates' enables high, which the reader takes as a stopped clock with the kit's
    # clock-gate views, so the registers behind the gates go untimed there and shift slacks are not compared
    parser.add_argument("--compare", nargs="+", default=["func"], metavar="MODE",
                        help="modes whose read-back slacks must match the sign-off's")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    try:
        build(args)
    except PackageError as error:
        print(f"handoff {args.revision} {args.level}: {error}", file=sys.stderr)
        return 1
    print(f"handoff {args.revision} {args.level}: {args.out}")
    return 0


def build(args):
    level = args.level
    config = load_config(args.config)
    files, modes, macros = config_paths(config)

    # inputs
    flow = args.flow
    signoff = args.signoff
    copies = [
        (f"{level}.gds", flow / "final.gds", "routed layout"),
        (f"{level}.lef", flow / "views" / f"{level}.lef", "abstract"),
        *[(f"{level}_{corner}.lib", flow / "views" / f"{level}_{corner}.lib", f"timing model, {corner}")
          for corner in VIEW_CORNERS.values()],
        (f"{level}.v", flow / "final.v", "routed netlist"),
        *[(f"{level}_{corner}.spef", signoff / "parasitics" / f"{code}.spef", f"sign-off's extraction, {code}")
          for code, corner in VIEW_CORNERS.items()],
    ]
    reports = [(mode, code, side, signoff / "timing" / mode / code / f"{side}.rpt")
               for mode in MODES for code in VIEW_CORNERS for side in ("setup", "hold")]
    extras = []
    for entry in args.extra:
        source, _, name = entry.partition("=")
        source = Path(source)
        if not name:
            name = str(source) if not source.is_absolute() and ".." not in source.parts else source.name
        extras.append((name, source, "extra file"))
    missing_modes = [mode for mode in MODES if mode not in modes]
    if missing_modes:
        raise PackageError(f"{args.config} has no mode {', '.join(missing_modes)}")
    macro_lefs, macro_libs = [], {corner: [] for corner in VIEW_CORNERS.values()}
    for name, lef, libs in macros:
        macro_lefs.append(lef or args.platform / "lef" / f"{name}.lef")
        for corner in macro_libs:
            macro_libs[corner].append(libs[corner] if libs else args.platform / "lib" / "NLDM" / f"{name}.lib")
    needed = ([source for _, source, _ in copies + extras] + [report for *_, report in reports]
              + [flow / "final.def", signoff / "report.json"] + macro_lefs
              + [lib for libs in macro_libs.values() for lib in libs]
              + [sdc for sdcs, _ in modes.values() for sdc in sdcs])
    missing = sorted({str(path) for path in needed if not path.is_file()})
    if missing:
        raise PackageError("missing " + ", ".join(missing))

    # the sign-off judged exactly these files
    report = json.loads((signoff / "report.json").read_text())
    verdict = report.get("verdict")
    if verdict not in ("PASS", "OPEN", "FAIL"):
        raise PackageError(f"{signoff / 'report.json'}: verdict {verdict}, not that of a whole run")
    judged = report.get("inputs", {})
    for key, path in (("gds", flow / "final.gds"), ("def", flow / "final.def")):
        recorded = judged.get(str(files.get(key)))
        if recorded is None:
            raise PackageError(f"the sign-off recorded no {key} as {files.get(key)}")
        if recorded != sha256(path):
            raise PackageError(f"{path} differs from the {key} that the sign-off judged")
    read = set(judged.values())
    for mode in MODES:
        for sdc in modes[mode][0]:
            if sha256(sdc) not in read:
                raise PackageError(f"{sdc} differs from every constraint file that the sign-off read")
    for name, lef, libs in macros:
        for view in [lef] * bool(lef) + list((libs or {}).values()):
            if sha256(view) not in read:
                raise PackageError(f"{view} differs from every view of {name} that the sign-off read")

    commit, changed = git_state(Path.cwd())
    args.work.mkdir(parents=True, exist_ok=True)
    staging = args.out.with_name(args.out.name + ".partial")
    shutil.rmtree(staging, ignore_errors=True)
    (staging / "timing").mkdir(parents=True)
    manifest = []
    try:
        facts = assemble(args, staging, manifest, copies, reports, extras, modes, macro_lefs, macro_libs, report)
        write_readme(args, staging, manifest, facts, commit, changed, report)
    except BaseException:
        shutil.rmtree(staging, ignore_errors=True)
        raise
    shutil.rmtree(args.out, ignore_errors=True)
    staging.rename(args.out)


def assemble(args, staging, manifest, copies, reports, extras, modes, macro_lefs, macro_libs, report):
    level = args.level
    flow = args.flow
    figures = report.get("figures", {})
    facts = {"slacks": []}

    def figure(check, mode, code):
        key = f"{check}_slack_{mode}_{code}_ns"
        if key not in figures:
            raise PackageError(f"the sign-off has no figure {key}")
        return figures[key]

    # copies
    for name, source, what in copies + extras:
        target = staging / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)
        manifest.append((name, what, source))

    # layout against the abstract and the die
    width, height, lef_pins = lef_facts(staging / f"{level}.lef", level)
    top, left, bottom, gds_width, gds_height = gds_facts(staging / f"{level}.gds")
    if top != level:
        raise PackageError(f"{level}.gds: top cell {top}")
    if abs(left) > 0.001 or abs(bottom) > 0.001:
        raise PackageError(f"{level}.gds: bounding box starts at ({left:.3f}, {bottom:.3f}) um")
    for what, (x, y) in (("GDS", (gds_width, gds_height)), ("DEF die", def_die(flow / "final.def"))):
        if abs(x - width) > 0.001 or abs(y - height) > 0.001:
            raise PackageError(f"{what} of {x:.3f} x {y:.3f} um, the LEF's SIZE is {width:.3f} x {height:.3f} um")
    facts["size"] = (width, height)

    # timing models, whose pins must be those of the abstract
    base = dict(os.environ, PLATFORM_DIR=str(args.platform), HANDOFF_LEVEL=level,
                HANDOFF_LEFS=" ".join(map(str, macro_lefs)))
    for corner, libs in macro_libs.items():
        base[f"HANDOFF_LIBS_{corner}"] = " ".join(map(str, libs))
    for name in ("ULC_CLK_PERIOD", "ULC_NO_DRIVERS", "ULC_SCAN_EN_FREE"):
        base.pop(name, None)
    env = dict(base, **{f"HANDOFF_LIB_{corner}": str(staging / f"{level}_{corner}.lib")
                        for corner in VIEW_CORNERS.values()})
    text = run_session(shlex.split(args.reader), SCRIPTS / "handoff_liberty.tcl", env, args.work / "liberty.log",
                       args.timeout)
    signal_pins = {name for name, use in lef_pins.items() if use not in ("POWER", "GROUND")}
    for corner in VIEW_CORNERS.values():
        cell = re.search(rf"^liberty {corner} \S+ cells 1 (\S+)$", text, re.M)
        if not cell or cell.group(1) != level:
            raise PackageError(f"{level}_{corner}.lib: not one cell named {level}")
        names = re.findall(rf"^liberty_pin {corner} (\S+) \w+$", text, re.M)
        buses = {re.sub(r"\[\d+\]$", "", name) for name in names if name.endswith("]")}
        bits = {name for name in names if name not in buses}
        if bits != signal_pins:
            difference = sorted(bits ^ signal_pins)
            raise PackageError(f"{level}_{corner}.lib: {len(difference)} pins differ from the LEF "
                               f"({', '.join(difference[:5])})")
    facts["pins"] = len(signal_pins)

    # worst paths of the sign-off
    for mode, code, side, source in reports:
        name = f"timing/{level}_{mode}_{VIEW_CORNERS[code]}_{side}.rpt"
        text, count, worst = trim_report(source, args.paths)
        recorded = figure(side, mode, code)
        if abs(worst - recorded) > 0.0005:
            raise PackageError(f"{source}: worst slack {worst} ns, the sign-off's figure is {recorded} ns")
        (staging / name).write_text(text)
        manifest.append((name, f"worst {args.paths} paths of each path group, of {count}", source))

    # pin table
    pins = staging / "pins.csv"
    command = shlex.split(args.pin_table) + ["--def", str(flow / "final.def"), "--out", str(pins)]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise PackageError(f"pin table exited {result.returncode}: {result.stderr.strip()[-300:]}")
    if not pins.is_file() or len(pins.read_text().splitlines()) < 2:
        raise PackageError("pin table wrote no rows")
    manifest.append(("pins.csv", "pin table", flow / "final.def"))

    # resolved constraints, one timer session a mode
    def write_constraints(mode):
        sdcs, variables = modes[mode]
        target = staging / f"{level}_{mode}.sdc"
        env = dict(base, **{key: str(value) for key, value in variables.items()}, SIGNOFF_MODE=mode,
                   HANDOFF_DEF=str(flow / "final.def"), HANDOFF_SDC=" ".join(map(str, sdcs)),
                   HANDOFF_VARS=" ".join(f"{key} {value}" for key, value in variables.items()),
                   HANDOFF_OUT=str(target))
        for code, corner in VIEW_CORNERS.items():
            env[f"HANDOFF_SPEF_{corner}"] = str(args.signoff / "parasitics" / f"{code}.spef")
        run_session(shlex.split(args.timer), SCRIPTS / "handoff_sdc.tcl", env, args.work / f"sdc_{mode}.log",
                    args.timeout)
        # write_sdc leaves the units out, and the values are those of the libraries; the timer's own header
        # lines name the tool and the work folder, so they are dropped
        lines = target.read_text().splitlines(keepends=True)
        while lines and lines[0].startswith("#"):
            lines.pop(0)
        text, count = re.subn(r"^current_design ", "set_units -time ps -capacitance fF\ncurrent_design ",
                              "".join(lines), count=1, flags=re.M)
        if count != 1 or "create_clock" not in text:
            raise PackageError(f"{target.name}: no design or no clock written")
        target.write_text(text)
        return mode, sdcs

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for mode, sdcs in pool.map(write_constraints, MODES):
            manifest.append((f"{level}_{mode}.sdc", f"constraints of {mode}, resolved by write_sdc",
                             ", ".join(map(str, sdcs))))

    # constraints read back with the package's netlist and parasitics
    def read_back(mode):
        env = dict(base, HANDOFF_NETLIST=str(staging / f"{level}.v"), HANDOFF_SDC=str(staging / f"{level}_{mode}.sdc"))
        for corner in VIEW_CORNERS.values():
            env[f"HANDOFF_SPEF_{corner}"] = str(staging / f"{level}_{corner}.spef")
        log = args.work / f"readback_{mode}.log"
        text = run_session(shlex.split(args.reader), SCRIPTS / "handoff_readback.tcl", env, log, args.timeout)
        clocks = re.search(r"^clocks (\d+)$", text, re.M)
        slacks = {(corner, side): float(value) / 1000.0
                  for corner, side, value in re.findall(r"^slack (\w+) (max|min) (-?[\d.]+)$", text, re.M)}
        if not clocks or int(clocks.group(1)) == 0 or len(slacks) != 2 * len(VIEW_CORNERS):
            raise PackageError(f"read-back of {mode}: no clocks or slacks in {log}")
        return mode, slacks

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for mode, slacks in pool.map(read_back, MODES):
            for code, corner in VIEW_CORNERS.items():
                for side, check in (("max", "setup"), ("min", "hold")):
                    recorded = figure(check, mode, code)
                    ours = slacks[(corner, side)]
                    compared = mode in args.compare
                    if compared and abs(ours - recorded) * 1000.0 > args.slack_tolerance_ps:
                        raise PackageError(f"read-back of {mode}: {check} slack at {corner} {ours:.4f} ns, "
                                           f"the sign-off's {recorded:.4f} ns")
                    facts["slacks"].append((mode, corner, check, ours, recorded, compared))
    return facts


def write_readme(args, staging, manifest, facts, commit, changed, report):
    level = args.level
    state = "clean working tree" if changed == 0 else f"working tree with {changed} changed or untracked paths"
    width, height = facts["size"]
    reading = (f"Each mode's constraints were read back in {Path(shlex.split(args.reader)[0]).name} with the "
               "netlist and parasitics of this package and the kit's libraries.")
    if any(mode not in args.compare for mode in MODES):
        reading += (" In scan shift the clock gates' enables are held high, and the reader then passes no clock "
                    "through the kit's clock-gate views, so the registers behind the gates are untimed there and "
                    "the slacks of modes other than " + ", ".join(args.compare) + " are not compared.")
    reading += " Worst slack in ns:"
    lines = [
        f"{level}, revision {args.revision}",
        "",
        f"commit       {commit} ({state})",
        f"sign-off     {report.get('verdict')} ({args.signoff / 'report.json'}, sign-off {report.get('version')})",
        f"outline      {width:.3f} x {height:.3f} um, {facts['pins']} signal pins, and the GDS has a single top cell",
        f"             {level} whose bounding box equals the LEF's SIZE and the DEF's die area",
        "parasitics   the sign-off's extraction, one file per corner (SS, TT and FF as slow, typical and fast)",
        "constraints  one file per mode, in ps and fF, with propagated clocks and the port delays counted from",
        "             the register nearest the mean clock arrival at all three corners",
        "",
        *textwrap.wrap(reading, 100),
        "",
        f"{'mode':6} {'corner':8} {'check':6} {'read back':>10} {'sign-off':>10}",
    ]
    for mode, corner, check, ours, recorded, compared in facts["slacks"]:
        note = "" if compared else "  not compared"
        lines.append(f"{mode:6} {corner:8} {check:6} {ours:10.4f} {recorded:10.4f}{note}")
    lines += ["", f"{'file':40} {'bytes':>10}  {'sha256':64}  source"]
    for name, what, source in manifest:
        path = staging / name
        lines.append(f"{name:40} {path.stat().st_size:10d}  {sha256(path)}  {source} ({what})")
    (staging / "README.txt").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
