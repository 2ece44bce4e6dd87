#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")


def read_voltages(path):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if not reader.fieldnames or not {"Instance", "Voltage"} <= set(reader.fieldnames):
            raise ValueError(f"{path}: no Instance and Voltage columns")
        for row in reader:
            rows.append((row["Instance"], float(row["Voltage"])))
    if not rows:
        raise ValueError(f"{path}: no rows")
    return rows


def drop_mv(rail, voltage, supply):
    return 1000.0 * (supply - voltage if rail == "VDD" else voltage)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", type=Path, required=True, help="partition's sign-off folder")
    parser.add_argument("--top", type=Path, required=True, help="top's sign-off folder")
    parser.add_argument("--instances", default=r"u_pol\d+", help="partition instances at the top")
    parser.add_argument("--supply", type=float, default=0.7, help="supply of the analysis, V")
    parser.add_argument("--max-pct", type=float, required=True, help="drop of a rail, both levels together")
    args = parser.parse_args()

    failed = False
    print(f"{'rail':5} {'partition own':>14} {'top at partition':>17} {'worst instance':>15} {'sum':>8}  limit {args.max_pct:.2f}%")
    for rail in RAILS:
        try:
            own = read_voltages(args.partition / "ir" / f"{rail}.voltage.csv")
            top = read_voltages(args.top / "ir" / f"{rail}.voltage.csv")
        except (OSError, ValueError) as error:
            print(f"{rail:5} FAIL, {error}")
            failed = True
            continue

        # the rail's source reads the supply exactly, else the analysis is of another voltage
        reference = args.supply if rail == "VDD" else 0.0
        if not any(abs(voltage - reference) < 1e-6 for _, voltage in own + top):
            print(f"{rail:5} FAIL, no node at {reference} V, so the supply is not {args.supply} V")
            failed = True
            continue

        own_mv = max(drop_mv(rail, voltage, args.supply) for _, voltage in own)
        at_blocks = [(drop_mv(rail, voltage, args.supply), name) for name, voltage in top
                     if re.fullmatch(args.instances, name)]
        if not at_blocks:
            print(f"{rail:5} FAIL, no terminal of {args.instances} in the top's analysis")
            failed = True
            continue
        block_mv, block = max(at_blocks)
        total_pct = 100.0 * (own_mv + block_mv) / (1000.0 * args.supply)
        verdict = "pass" if total_pct <= args.max_pct else "FAIL"
        failed |= verdict != "pass"
        own_pct = 100.0 * own_mv / (1000.0 * args.supply)
        block_pct = 100.0 * block_mv / (1000.0 * args.supply)
        print(f"{rail:5} {own_pct:13.2f}% {block_pct:16.2f}% {block:>15} {total_pct:7.2f}%  {verdict}")

    print("IR SPLIT " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
