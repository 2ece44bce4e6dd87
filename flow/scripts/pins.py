#!/usr/bin/env python3
import argparse
import functools
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_data import ROW_HEIGHT, read_config, read_lef_pins, read_lef_sizes, read_pin_order, snap

parser = argparse.ArgumentParser()
parser.add_argument('--level', required=True)
parser.add_argument('--config', required=True)
parser.add_argument('--pins', required=True, help='pin order of the level')
parser.add_argument('--outline', required=True)
parser.add_argument('--ports', required=True, help='one port bit a line, as the netlist declares them')
parser.add_argument('--block-lef', default=None)
parser.add_argument('--macro-lef', default=None)
parser.add_argument('--out', required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f'pins {args.level}: {message}')


config = read_config(args.config)
groups, edges = read_pin_order(args.pins)
outline = {}
for line in Path(args.outline).read_text().splitlines():
    name, value = re.match(r'set (\w+) \{(.*)\}', line).groups()
    outline[name] = [float(v) for v in value.split()]
die = outline['die_area']
core = outline['core_area']
ports = Path(args.ports).read_text().split()
track = {'M4': 0.048, 'M5': 0.048}

# every port in exactly one group
committed = {port for group in groups.values() for port in group['ports']}
missing = sorted(set(ports) - committed)
if missing:
    fail('no group for ' + ' '.join(missing))
extra = sorted(committed - set(ports))
if extra:
    fail('not ports of the netlist: ' + ' '.join(extra))
for group in groups.values():
    if group['layer'] not in track:
        fail(f'no track grid for {group["layer"]} of {group["name"]}')


@functools.cache
def macro_size():
    if not args.macro_lef:
        fail('the SRAM spans need --macro-lef')
    return read_lef_sizes([args.macro_lef])[config['macro_master']]


@functools.cache
def block_size():
    if not args.block_lef:
        fail('the partition spans need --block-lef')
    return read_lef_sizes([args.block_lef])[config['partition']]


@functools.cache
def block_pins():
    if not args.block_lef:
        fail('pins over the partitions need --block-lef')
    return read_lef_pins(args.block_lef, config['partition'])


def column_left(index):
    return core[0] + index * (block_size()[0] + config['channel'])


def span(group):
    name = group.get('span')
    if name == 'core':
        return (core[0], core[2]) if group['side'] in ('north', 'south') else (core[1], core[3])
    if name == 'datapath':
        width = macro_size()[0]
        return core[0] + width + config['macro_halo'], core[2] - width - config['macro_halo']
    if name == 'under_sram':
        macro_low = core[1] + (core[3] - core[1] - macro_size()[1]) / 2
        return core[1] + 2 * ROW_HEIGHT, macro_low - config['macro_halo'] - ROW_HEIGHT
    if name == 'band':
        return core[1] + ROW_HEIGHT, core[3] - block_size()[1] - ROW_HEIGHT
    if name == 'column':
        left = column_left(group['column'])
        first, last = group['thirds']
        return left + first * block_size()[0] / 3, left + last * block_size()[0] / 3
    fail(f'{group["name"]} has no known span ({name})')


def step(group, low, high):
    pitch = group['pitch']
    return max(pitch, min(group.get('max_pitch', pitch), (high - low) / len(group['ports'])))


def spread(group):
    low, high = span(group)
    names = group['ports']
    spacing = step(group, low, high)
    start = (low + high) / 2 - spacing * (len(names) - 1) / 2
    if start < low - 1e-6 or start + spacing * (len(names) - 1) > high + 1e-6:
        fail(f'{len(names)} pins of {group["name"]} do not fit between {low} and {high}')
    grid = track[group['layer']]
    return [snap(start + i * spacing, grid) + 0.024 for i in range(len(names))]


def centred(group):
    low, high = span(group)
    names = group['ports']
    if group.get('centre') not in names:
        fail(f'{group["name"]} has no centre port')
    spacing = step(group, low, high)
    middle = (die[0] + die[2]) / 2 if group['side'] in ('north', 'south') else (die[1] + die[3]) / 2
    first = names.index(group['centre'])
    grid = track[group['layer']]
    positions = [snap(middle + (i - first) * spacing, grid) + 0.024 for i in range(len(names))]
    if positions[0] < low or positions[-1] > high:
        fail(f'{group["name"]} does not fit between {low} and {high}')
    return positions


def over(group):
    pins = block_pins()
    left = column_left(group['column'])
    old, new = group['rename']
    grid = track[group['layer']]
    positions = []
    for port in group['ports']:
        pin = new + port[len(old):] if port.startswith(old) else None
        if pin not in pins:
            fail(f'{port} of {group["name"]} matches no pin of {config["partition"]}')
        positions.append(snap(left + pins[pin][0] - 0.024, grid) + 0.024)
        if len(positions) > 1 and positions[-1] <= positions[-2]:
            fail(f'{port} of {group["name"]} is out of the order of the partition pins below it')
    return positions


def opposite(group):
    other = groups.get(group.get('of'))
    if other is None or len(other['ports']) != len(group['ports']):
        fail(f'{group["name"]} is opposite no group of its size')
    return positions_of(other)


placements = {'spread': spread, 'centred': centred, 'over': over, 'opposite': opposite}
placed = {}


def positions_of(group):
    if group['name'] not in placed:
        if group['place'] not in placements:
            fail(f'{group["name"]} has no known placement ({group["place"]})')
        placed[group['name']] = placements[group['place']](group)
    return placed[group['name']]


lines = []
for group in groups.values():
    side = group['side']
    for name, position in zip(group['ports'], positions_of(group)):
        x, y = {'north': (position, die[3]), 'south': (position, die[1]),
                'east': (die[2], position), 'west': (die[0], position)}[side]
        lines.append(f'{side} {name} {group["layer"]} {x:.3f} {y:.3f}\n')
Path(args.out).write_text(''.join(lines))
