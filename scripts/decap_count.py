#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from spare_lattice import Def, read_lef

THRESHOLD = re.compile(r'_ASAP7_75t_(L|R|SL)$')
THRESHOLDS = ['L', 'R', 'SL']
NUMBER = re.compile(r'\d+(\.\d*)?')


def count_def(path, pattern):
    design = Def(path)
    return Counter(master for _, master, *_ in design.components if pattern.fullmatch(master))


def count_file(path, pattern):
    counts = Counter()
    total = None
    area = None
    for number, line in enumerate(path.read_text(errors='replace').splitlines(), start=1):
        words = line.split()
        if not words:
            continue
        if len(words) == 3 and words[0] == 'decap' and words[2].isdigit() and words[1] not in counts:
            if not pattern.fullmatch(words[1]):
                raise SystemExit(f'{path} line {number}: {words[1]} is not a decap master')
            counts[words[1]] = int(words[2])
        elif len(words) == 2 and words[0] == 'decaps' and words[1].isdigit() and total is None:
            total = int(words[1])
        elif len(words) == 2 and words[0] == 'decap_area_um2' and area is None and NUMBER.fullmatch(words[1]):
            area = float(words[1])
        else:
            raise SystemExit(f'{path} line {number}: not a decap count: {line.strip()[:80]}')
    if total is None:
        raise SystemExit(f'{path}: no "decaps TOTAL" line')
    if total != sum(counts.values()):
        raise SystemExit(f'{path}: decaps {total} is not the sum of its masters, {sum(counts.values())}')
    return counts, area


def read_reference(path, pattern):
    if not path.is_file():
        raise SystemExit(f'{path}: no such reference')
    with open(path, errors='replace') as handle:
        for line in handle:
            words = line.split()
            if words:
                break
        else:
            raise SystemExit(f'{path}: the reference is empty')
    if words[0] in ('decap', 'decaps', 'decap_area_um2'):
        return *count_file(path, pattern), 'count file'
    return count_def(path, pattern), None, 'DEF'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True, help='database to check, as DEF')
    parser.add_argument('--reference', required=True, help="rev D's DEF or the ECO stage's decap counts")
    parser.add_argument('--lef', nargs='+', required=True, help='cell LEFs, for the area of each decap')
    parser.add_argument('--pattern', default=r'DECAPx\w+_ASAP7_75t_(L|R|SL)', help='decap masters')
    args = parser.parse_args()

    pattern = re.compile(args.pattern)
    _, macros = read_lef(args.lef)
    checked = count_def(Path(args.def_file), pattern)
    reference, stated_area, kind = read_reference(Path(args.reference), pattern)
    masters = sorted(set(checked) | set(reference))
    for master in masters:
        if master not in macros or macros[master][1] is None:
            raise SystemExit(f'decaps: no LEF gives the size of {master}')
    area = {master: macros[master][1][0] * macros[master][1][1] for master in masters}
    expected_area = sum(reference[master] * area[master] for master in masters)

    # the count file rounds its area to 0.1 um2
    if stated_area is not None and abs(stated_area - expected_area) > 0.05 + 1e-6:
        raise SystemExit(f'decaps: {args.reference} states {stated_area} um2 but its counts give {expected_area:.3f}')

    def threshold(master):
        match = THRESHOLD.search(master)
        return match.group(1) if match else '-'

    # per master
    print(f'decaps of {args.def_file} against the {kind} {args.reference}')
    print(f'{"master":28} {"vt":>3} {"count":>8} {"reference":>10} {"change":>7} {"area um2":>10} {"reference":>10}')
    failures = []
    for master in masters:
        change = checked[master] - reference[master]
        print(f'{master:28} {threshold(master):>3} {checked[master]:8} {reference[master]:10} {change:+7}'
              f' {checked[master] * area[master]:10.3f} {reference[master] * area[master]:10.3f}')
        if change:
            failures.append(f'{master}: {checked[master]} against {reference[master]}')

    # per threshold and in all
    for flavour in THRESHOLDS + (['-'] if any(threshold(master) == '-' for master in masters) else []):
        group = [master for master in masters if threshold(master) == flavour]
        have = sum(checked[master] for master in group)
        want = sum(reference[master] for master in group)
        print(f'{"threshold " + flavour:28} {"":>3} {have:8} {want:10} {have - want:+7}'
              f' {sum(checked[master] * area[master] for master in group):10.3f}'
              f' {sum(reference[master] * area[master] for master in group):10.3f}')
    total = sum(checked.values())
    expected = sum(reference.values())
    total_area = sum(checked[master] * area[master] for master in masters)
    print(f'{"total":28} {"":>3} {total:8} {expected:10} {total - expected:+7} {total_area:10.3f}'
          f' {expected_area:10.3f}')

    if total != expected:
        failures.append(f'{total} decaps against {expected}')
    if not total:
        failures.append(f'{args.def_file} holds no decap')
    if not expected:
        failures.append(f'the reference {args.reference} holds no decap')
    for failure in failures:
        print(f'decaps: {failure}')
    print('DECAP COUNT ' + ('FAIL' if failures else 'PASS'))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
