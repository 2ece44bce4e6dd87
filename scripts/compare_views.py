#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def numbers_and_frame(text):
    numbers = [float(match) for match in NUMBER.findall(text)]
    return numbers, NUMBER.sub("#", text)


def arcs(text):
    found = set()
    pin = related = ""
    for line in text.splitlines():
        if match := re.match(r'\s*pin\s*\(\s*"?([^")]+)', line):
            pin, related = match.group(1), ""
        elif match := re.match(r'\s*related_pin\s*:\s*"?([^";]+)', line):
            related = match.group(1)
        elif match := re.match(r'\s*timing_type\s*:\s*"?([^";]+)', line):
            found.add((pin, related, match.group(1)))
    return found


def compare_liberty(old, new, shown):
    old_text, new_text = old.read_text(), new.read_text()
    old_lines, new_lines = old_text.splitlines(), new_text.splitlines()
    if arcs(old_text) != arcs(new_text) or len(old_lines) != len(new_lines):
        print(f"{new.name}: the pins or arcs differ from {old}")
        return False

    # each changed figure under the pin, related pin and kind of arc that holds it; a table whose breakpoints
    # moved across a step can change its size, and is counted apart
    groups = {}
    reshaped = 0
    pin = related = kind = ""
    for old_line, new_line in zip(old_lines, new_lines):
        if match := re.match(r'\s*pin\s*\(\s*"?([^")]+)', new_line):
            pin, related, kind = match.group(1), "", ""
        elif match := re.match(r'\s*related_pin\s*:\s*"?([^";]+)', new_line):
            related = match.group(1)
        elif match := re.match(r'\s*timing_type\s*:\s*"?([^";]+)', new_line):
            kind = match.group(1)
        if old_line == new_line:
            continue
        old_numbers, old_frame = numbers_and_frame(old_line)
        new_numbers, new_frame = numbers_and_frame(new_line)
        if old_frame != new_frame:
            reshaped += 1
            continue
        for a, b in zip(old_numbers, new_numbers):
            if a != b:
                key = (pin, related, kind or new_line.split(":")[0].split("(")[0].strip())
                count, worst = groups.get(key, (0, 0.0))
                groups[key] = (count + 1, max(worst, b - a, key=abs))
    changed = sum(count for count, _ in groups.values())
    print(f"{new.name}: the same pins and arcs; {changed} figures differ, in {len(groups)} groups of pin, related pin "
          f"and kind, and {reshaped} lines of tables changed size")
    for (pin, related, kind), (count, worst) in sorted(groups.items(), key=lambda item: -abs(item[1][1]))[:shown]:
        print(f"  {pin:<14} {related:<10} {kind:<22} {count:5d} figures, worst {worst:+.3f}")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", type=Path, required=True, help="views folder of the earlier revision")
    parser.add_argument("--new", type=Path, required=True, help="views folder of this revision")
    parser.add_argument("--level", required=True)
    parser.add_argument("--shown", type=int, default=8, help="groups of changed figures printed for each corner")
    args = parser.parse_args()

    passed = True
    lef_old, lef_new = args.old / f"{args.level}.lef", args.new / f"{args.level}.lef"
    for path in [lef_old, lef_new] + [folder / f"{args.level}_{corner}.lib" for folder in (args.old, args.new)
                                      for corner in ("slow", "typical", "fast")]:
        if not path.is_file():
            print(f"missing {path}")
            print("VIEWS FAIL")
            return 1
    if lef_old.read_text() == lef_new.read_text():
        print(f"{lef_new.name}: equal to {lef_old}")
    else:
        print(f"{lef_new.name}: differs from {lef_old}")
        passed = False
    for corner in ("slow", "typical", "fast"):
        name = f"{args.level}_{corner}.lib"
        passed &= compare_liberty(args.old / name, args.new / name, args.shown)
    print("VIEWS PASS" if passed else "VIEWS FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
