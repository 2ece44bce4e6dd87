#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--command", required=True,
                        help="simulator command for one level, with {top}, {harness} and {filelist} in it")
    parser.add_argument("--root", type=Path, default=ROOT, help="folder that the file lists count from")
    parser.add_argument("--levels", default="pol,top")
    parser.add_argument("--out", type=Path, default=ROOT / "build/checks/x_check")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    harness = ROOT / "tests/xcheck/x_harness.sv"
    failed = False
    for level in args.levels.split(","):
        filelist = args.root / f"rtl/ulc_{level}_sim.f"
        log = args.out / f"{level}.log"
        if not filelist.is_file() or not harness.is_file():
            print(f"ulc_{level}: FAIL, missing {filelist if not filelist.is_file() else harness}")
            failed = True
            continue
        command = args.command.format(top=int(level == "top"), harness=harness, filelist=filelist)
        try:
            with open(log, "w") as out:
                status = subprocess.run(shlex.split(command), cwd=args.root, stdout=out,
                                        stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            print(f"ulc_{level}: FAIL, time-out after {args.timeout} s")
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

    print("X CHECK " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
