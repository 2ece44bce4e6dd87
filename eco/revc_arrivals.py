#!/usr/bin/env python3
import argparse
import csv
import math
import sys
from pathlib import Path

CORNERS = {'slow': 'SS', 'fast': 'FF'}
WIDTH = 34
NUMBERS = ['arrival_late', 'arrival_early', 'in_setup', 'in_hold', 'out_setup', 'out_hold']


def read_table(folder, corner):
    path = Path(folder) / f'srams_{corner}.tsv'
    if not path.is_file():
        raise SystemExit(f'arrivals: {path} is missing')
    rows = {}
    with open(path, newline='') as handle:
        reader = csv.DictReader(handle, delimiter='\t')
        missing = set(NUMBERS + ['sram', 'gate', 'gate_setup', 'gate_hold']) - set(reader.fieldnames or [])
        if missing:
            raise SystemExit(f'arrivals: {path} lacks the columns {sorted(missing)}')
        for line, row in enumerate(reader, start=2):
            try:
                for key in NUMBERS:
                    row[key] = float(row[key])
            except (TypeError, ValueError):
                raise SystemExit(f'arrivals: {path} line {line} is not a row of figures')
            if not all(math.isfinite(row[key]) for key in NUMBERS):
                raise SystemExit(f'arrivals: {path} line {line} has an untimed figure')
            rows[row['sram']] = row
    if not rows:
        raise SystemExit(f'arrivals: {path} has no SRAM')
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True, help='tables of the start database')
    parser.add_argument('--final', required=True, help='tables of the final database')
    parser.add_argument('--max-shift-ps', type=float, required=True)
    args = parser.parse_args()

    failures = []
    # arrivals late and early at each corner, the late one first
    print(f'{"sram":{WIDTH}} {"corner":6} {"arrival":>15} {"rev C":>15} {"shift":>11}'
          f' {"in setup":>9} {"in hold":>8} {"out setup":>10} {"out hold":>9} {"gate setup":>11} {"gate hold":>10}')
    for corner, label in CORNERS.items():
        start = read_table(args.start, corner)
        final = read_table(args.final, corner)
        if set(start) != set(final):
            failures.append(f'{label}: the SRAMs differ, {sorted(set(start) ^ set(final))}')
            continue
        for sram in sorted(start):
            before = start[sram]
            after = final[sram]
            late = after['arrival_late'] - before['arrival_late']
            early = after['arrival_early'] - before['arrival_early']
            print(f'{sram:{WIDTH}} {label:6} {before["arrival_late"]:7.1f} {before["arrival_early"]:7.1f}'
                  f' {after["arrival_late"]:7.1f} {after["arrival_early"]:7.1f} {late:+5.1f} {early:+5.1f}'
                  f' {before["in_setup"]:4.0f}>{after["in_setup"]:<4.0f} {before["in_hold"]:3.0f}>{after["in_hold"]:<4.0f}'
                  f' {before["out_setup"]:4.0f}>{after["out_setup"]:<5.0f} {before["out_hold"]:3.0f}>{after["out_hold"]:<5.0f}'
                  f' {after["gate_setup"]:>11} {after["gate_hold"]:>10}')
            for kind, shift in (('late', late), ('early', early)):
                if abs(shift) > args.max_shift_ps:
                    failures.append(f'{sram} {label}: {kind} clock arrival moved {shift:+.1f} ps')
            if after['gate'] == '-':
                failures.append(f'{sram}: no clock gate drives its clock pin')
            for check in ('gate_setup', 'gate_hold'):
                try:
                    slack = float(after[check])
                except ValueError:
                    slack = math.nan
                if not math.isfinite(slack):
                    failures.append(f'{sram} {label}: {check} was not timed ({after[check]})')
                    continue
                if slack < 0:
                    failures.append(f'{sram} {label}: {check} {slack:+.1f} ps')
            for check in ('in_setup', 'in_hold', 'out_setup', 'out_hold'):
                if after[check] < 0:
                    failures.append(f'{sram} {label}: {check} {after[check]:+.1f} ps')
    for failure in failures:
        print(f'arrivals: {failure}')
    print('ARRIVALS ' + ('FAIL' if failures else 'PASS'))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
