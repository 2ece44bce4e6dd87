#!/usr/bin/env python3
"""Write the pin table of a level from its routed DEF, in the order of its pin file."""
import argparse
import csv
import io
import math
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / 'flow' / 'scripts'))
from layout_data import read_pin_order  # noqa: E402

POINT = r'\(\s*(-?\d+)\s+(-?\d+)\s*\)'
SIGNAL_PIN = re.compile(
    r'-\s+(?P<name>\S+)\s+\+\s+NET\s+\S+\s+\+\s+DIRECTION\s+(?P<direction>INPUT|OUTPUT|INOUT|FEEDTHRU)'
    r'\s+\+\s+USE\s+(?P<use>\w+)(?:\s+\+\s+PORT)?\s+\+\s+LAYER\s+(?P<layer>\S+)\s+' + POINT + r'\s+' + POINT +
    r'\s+\+\s+(?:PLACED|FIXED|COVER)\s+' + POINT + r'\s+(?P<orient>N|S|E|W|FN|FS|FE|FW)')
ORIENTATIONS = {
    'N': lambda x, y: (x, y), 'W': lambda x, y: (-y, x), 'S': lambda x, y: (-x, -y), 'E': lambda x, y: (y, -x),
    'FN': lambda x, y: (-x, y), 'FW': lambda x, y: (y, x), 'FS': lambda x, y: (x, -y), 'FE': lambda x, y: (-y, -x),
}


def fail(message):
    sys.exit(f'pin_table: {message}')


def read_def(path):
    design = scale = die = None
    section = []
    count = None
    try:
        with open(path) as file:
            for line in file:
                words = line.split()
                if words[:1] == ['DESIGN']:
                    design = words[1]
                elif words[:3] == ['UNITS', 'DISTANCE', 'MICRONS']:
                    scale = int(words[3])
                elif words[:1] == ['DIEAREA']:
                    points = re.findall(POINT, line)
                    if len(points) != 2:
                        fail(f'{path}: the die is not a rectangle')
                    die = [int(value) for point in points for value in point]
                elif words[:1] == ['PINS']:
                    count = int(words[1])
                    for line in file:
                        if line.split()[:2] == ['END', 'PINS']:
                            break
                        section.append(line)
                    else:
                        fail(f'{path}: no END PINS')
                    break
    except (OSError, UnicodeDecodeError, ValueError, IndexError) as error:
        fail(f'{path}: {error}')
    if design is None or scale is None or die is None or count is None:
        fail(f'{path}: no DESIGN, UNITS, DIEAREA or PINS before the pins')

    entries = [entry.strip() for entry in ''.join(section).split(';') if entry.strip()]
    if len(entries) != count:
        fail(f'{path}: {len(entries)} pins, where the PINS line gives {count}')
    pins = {}
    for entry in entries:
        use = re.search(r'\+\s+USE\s+(\w+)', entry)
        if use and use.group(1) in ('POWER', 'GROUND'):
            continue
        match = SIGNAL_PIN.fullmatch(entry)
        if not match:
            fail(f'{path}: cannot read the pin entry "{" ".join(entry.split())[:120]}"')
        x1, y1, x2, y2, x, y = (int(value) for value in match.groups()[4:10])
        turn = ORIENTATIONS[match.group('orient')]
        corners = [turn(x1, y1), turn(x2, y2)]
        box = (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
               x + max(c[0] for c in corners), y + max(c[1] for c in corners))
        pins[match.group('name')] = (match.group('direction').lower(), match.group('layer'), box)
    return design, scale, die, pins


def side_of(name, box, die):
    if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
        fail(f'{name} reaches outside the die')
    sides = [side for side, touches in (('west', box[0] == die[0]), ('south', box[1] == die[1]),
                                        ('east', box[2] == die[2]), ('north', box[3] == die[3])) if touches]
    if not sides:
        fail(f'{name} is off the die edge')
    if len(sides) > 1:
        fail(f'{name} stands at a corner of the die')
    return sides[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='layout', required=True, help='routed DEF of the level')
    parser.add_argument('--out', required=True, help='pin table to write, CSV')
    parser.add_argument('--pins', help='pin order, by default flow/config/DESIGN_pins.toml')
    args = parser.parse_args()

    design, scale, die, pins = read_def(args.layout)
    groups, edges = read_pin_order(args.pins or ROOT / 'flow' / 'config' / f'{design}_pins.toml')
    order = [port for names in edges.values() for name in names for port in groups[name]['ports']]
    missing = [port for port in order if port not in pins]
    if missing:
        fail(f'{len(missing)} ports of the pin order are not in the DEF: {" ".join(missing[:8])}')
    extra = sorted(set(pins) - set(order))
    if extra:
        fail(f'{len(extra)} pins of the DEF are not in the pin order: {" ".join(extra[:8])}')

    decimals = max(0, math.ceil(math.log10(scale)))
    table = io.StringIO()
    writer = csv.writer(table, lineterminator='\n')
    writer.writerow(['port', 'direction', 'side', 'layer', 'x_um', 'y_um'])
    for port in order:
        direction, layer, box = pins[port]
        x = (box[0] + box[2]) / 2 / scale
        y = (box[1] + box[3]) / 2 / scale
        writer.writerow([port, direction, side_of(port, box, die), layer, f'{x:.{decimals}f}', f'{y:.{decimals}f}'])
    Path(args.out).write_text(table.getvalue())
    print(f'pin_table {design}: {len(order)} pins written to {args.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
