#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

DECLARATION = re.compile(r"^\s*(wire|reg)\b\s*(\[[^\]]*\]\s*)?(\\\S+|\S+)\s*$", re.S)
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\(", re.S)
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "module", "endmodule"}


def leave_out(text, patterns):
    # statements end at semicolons, and the cell names that a pattern matches go with their own wires
    kept = []
    instances = []
    wires = []
    for statement in text.split(";"):
        name = None
        if match := DECLARATION.match(statement):
            name = match.group(3).lstrip("\\")
            bucket = wires
        elif (match := INSTANCE.match(statement)) and match.group(1) not in KEYWORDS:
            name = match.group(2).lstrip("\\")
            bucket = instances
        if name is not None and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            bucket.append(name)
            continue
        kept.append(statement)
    return ";".join(kept), instances, wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pattern", action="append", default=[], help="instance and wire names left out")
    parser.add_argument("--names", type=Path, help="file of instance names left out, one a line")
    parser.add_argument("--reason", required=True)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("out", type=Path)
    args = parser.parse_args()

    if not args.netlist.is_file():
        print(f"leave out: missing {args.netlist}")
        return 1
    patterns = list(args.pattern)
    described = patterns[:]
    if args.names:
        if not args.names.is_file():
            print(f"leave out: missing {args.names}")
            return 1
        names = args.names.read_text().split()
        if not names:
            print(f"leave out: {args.names} names nothing")
            return 1
        # names are exact: brackets and stars in them are no wildcards
        patterns += [re.sub(r"([\[\]*?])", r"[\1]", name) for name in names]
        described.insert(0, f"the {len(names)} names of {args.names}")
    if not patterns:
        parser.error("give --pattern or --names")
    text, instances, wires = leave_out(args.netlist.read_text(), patterns)
    if not instances:
        print(f"leave out: no instance of {args.netlist} matches {' '.join(described)}")
        return 1
    if args.names:
        missing = set(names) - set(instances)
        if missing:
            print(f"leave out: {len(missing)} names of {args.names} are no instance of {args.netlist}, such as {sorted(missing)[0]}")
            return 1
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(f"left out of {args.netlist.name}: {len(instances)} instances and {len(wires)} wires named "
          f"{' '.join(described)}, because {args.reason}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
