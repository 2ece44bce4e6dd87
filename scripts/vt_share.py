#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
DECLARATIONS = {"input", "output", "inout", "wire", "assign", "module", "endmodule", "supply0", "supply1", "tri"}
INSTANCE = re.compile(r"^([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(", re.S)


def count_cells(netlist, macros):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", netlist.read_text(errors="replace"), flags=re.S)
    counts = {name: 0 for name in FLAVOURS.values()}
    skipped = {}
    unparsed = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        first = statement.split(None, 1)[0]
        if first in DECLARATIONS or first.startswith("("):
            continue
        match = INSTANCE.match(statement)
        if not match:
            unparsed.append(statement.splitlines()[0][:80])
            continue
        master = match.group(1)
        flavour = CELL.search(master)
        if flavour:
            counts[FLAVOURS[flavour.group(1)]] += 1
        elif any(re.fullmatch(pattern, master) for pattern in macros):
            skipped[master] = skipped.get(master, 0) + 1
        else:
            unparsed.append(statement.splitlines()[0][:80])
    return counts, skipped, unparsed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+", help="LEVEL=NETLIST, the level's own cells")
    parser.add_argument("--max-pct", type=float, required=True, help="SLVT cells over all standard cells")
    parser.add_argument("--macro", action="append", default=[], help="master pattern that is not a standard cell")
    args = parser.parse_args()

    failed = False
    print(f"{'level':10} {'cells':>8} {'LVT':>8} {'RVT':>8} {'SLVT':>8} {'SLVT %':>8}  limit {args.max_pct:.1f}%")
    for item in args.netlists:
        level, _, path = item.partition("=")
        netlist = Path(path)
        if not path or not netlist.is_file():
            print(f"{level:10} FAIL, no netlist {path}")
            failed = True
            continue
        counts, skipped, unparsed = count_cells(netlist, args.macro)
        total = sum(counts.values())
        if unparsed:
            print(f"{level:10} FAIL, {len(unparsed)} statements not understood, first: {unparsed[0]}")
            failed = True
            continue
        if total == 0:
            print(f"{level:10} FAIL, no standard cells in {netlist}")
            failed = True
            continue
        share = 100.0 * counts["SLVT"] / total
        verdict = "pass" if share <= args.max_pct else "FAIL"
        failed |= verdict != "pass"
        others = ", ".join(f"{count} {master}" for master, count in sorted(skipped.items()))
        print(f"{level:10} {total:8} {counts['LVT']:8} {counts['RVT']:8} {counts['SLVT']:8} {share:8.1f}  {verdict}"
              + (f" (not counted: {others})" if others else ""))

    print("VT SHARE " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
