#!/usr/bin/env python3
import argparse
import csv
import math
import sys
from pathlib import Path

CORNERS = {'slow': 'SS', 'fast': 'FF'}
KINDS = ['sram', 'port']
COLUMNS = ['kind', 'name', 'pin', 'arrival_late', 'arrival_early']
FIGURES = ['arrival_late', 'arrival_early']
UNTIMED = {'INF', '-INF', '-', 'inf', '-inf', 'nan'}


def figure(text):
    if text in UNTIMED:
        return None
    value = float(text)
    return value if math.isfinite(value) else None


def read_table(folder, corner):
    path = Path(folder) / f'arrivals_{corner}.tsv'
    if not path.is_file():
        raise SystemExit(f'arrivals: {path} is missing')
    rows = {}
    with open(path, newline='') as handle:
        reader = csv.DictReader(handle, delimiter='\t')
        missing = set(COLUMNS) - set(reader.fieldnames or [])
        if missing:
            raise SystemExit(f'arrivals: {path} lacks the columns {sorted(missing)}')
        for line, row in enumerate(reader, start=2):
            if None in row or None in row.values():
                raise SystemExit(f'arrivals: {path} line {line} does not have {len(reader.fieldnames)} fields')
            if row['kind'] not in KINDS:
                raise SystemExit(f'arrivals: {path} line {line} has the kind "{row["kind"]}"')
            try:
                values = {key: figure(row[key].strip()) for key in FIGURES}
            except ValueError:
                raise SystemExit(f'arrivals: {path} line {line} is not a row of figures')
            key = (row['kind'], row['name'])
            if key in rows:
                raise SystemExit(f'arrivals: {path} line {line} repeats {row["kind"]} {row["name"]}')
            rows[key] = {'pin': row['pin'], 'text': {name: row[name].strip() for name in FIGURES}, **values}
    if not rows:
        raise SystemExit(f'arrivals: {path} has no row')
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True, help='tables of the rev C database')
    parser.add_argument('--final', required=True, help='tables of the rev D database')
    parser.add_argument('--max-shift-ps', type=float, required=True)
    args = parser.parse_args()

    tables = {corner: (read_table(args.start, corner), read_table(args.final, corner)) for corner in CORNERS}
    width = max(len(name) for start, final in tables.values() for _, name in list(start) + list(final))
    failures = []
    worst = {}

    # every row at both corners
    print(f'{"kind":5} {"name":{width}} {"corner":6} {"rev C late":>10} {"early":>7} {"rev D late":>10} {"early":>7}'
          f' {"shift late":>10} {"early":>7}')
    for corner, label in CORNERS.items():
        start, final = tables[corner]
        for side, table in (('rev C', start), ('rev D', final)):
            if not any(kind == 'sram' for kind, _ in table):
                failures.append(f'{label} {side}: no sram row')
        for key in sorted(set(start) | set(final), key=lambda key: (KINDS.index(key[0]), key[1])):
            kind, name = key
            if key not in start or key not in final:
                failures.append(f'{kind} {name} {label}: missing from {"rev C" if key not in start else "rev D"}')
                continue
            before = start[key]
            after = final[key]
            shifts = {}
            for column in FIGURES:
                if before[column] is None or after[column] is None:
                    shifts[column] = None
                    failures.append(f'{kind} {name} {label}: {column} is untimed'
                                    f' (rev C {before["text"][column]}, rev D {after["text"][column]})')
                    continue
                # round to the tables' 0.01 ps, or a shift of exactly the bound fails on float noise
                shifts[column] = round(after[column] - before[column], 2)
                if abs(shifts[column]) > args.max_shift_ps:
                    failures.append(f'{kind} {name} {label}: {column} moved {shifts[column]:+.2f} ps')
                record = worst.setdefault((kind, label, column), shifts[column])
                if abs(shifts[column]) > abs(record):
                    worst[(kind, label, column)] = shifts[column]
            if before['pin'] != after['pin']:
                failures.append(f'{kind} {name} {label}: clock pin {before["pin"]} became {after["pin"]}')
            text = [f'{shifts[column]:+.2f}' if shifts[column] is not None else '-' for column in FIGURES]
            print(f'{kind:5} {name:{width}} {label:6} {before["text"]["arrival_late"]:>10}'
                  f' {before["text"]["arrival_early"]:>7} {after["text"]["arrival_late"]:>10}'
                  f' {after["text"]["arrival_early"]:>7} {text[0]:>10} {text[1]:>7}')

    # worst shift per kind and corner
    print()
    print(f'{"kind":5} {"corner":6} {"rows":>5} {"worst late":>10} {"worst early":>11}  limit {args.max_shift_ps:g} ps')
    for kind in KINDS:
        for corner, label in CORNERS.items():
            rows = sum(1 for key in tables[corner][1] if key[0] == kind and key in tables[corner][0])
            late, early = (worst.get((kind, label, column)) for column in FIGURES)
            print(f'{kind:5} {label:6} {rows:5} {"-" if late is None else f"{late:+.2f}":>10}'
                  f' {"-" if early is None else f"{early:+.2f}":>11}')

    for failure in failures:
        print(f'arrivals: {failure}')
    print('ARRIVALS ' + ('FAIL' if failures else 'PASS'))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
