#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_data import ROW_HEIGHT, read_config, read_lef_pins, read_lef_sizes, snap

parser = argparse.ArgumentParser()
parser.add_argument('--level', required=True)
parser.add_argument('--config', required=True)
parser.add_argument('--outline', required=True)
parser.add_argument('--ports', required=True, help='one port bit a line, as the netlist declares them')
parser.add_argument('--block-lef', default=None)
parser.add_argument('--macro-lef', default=None)
parser.add_argument('--out', required=True)
args = parser.parse_args()

config = read_config(args.config)
outline = {}
for line in Path(args.outline).read_text().splitlines():
    name, value = re.match(r'set (\w+) \{(.*)\}', line).groups()
    outline[name] = [float(v) for v in value.split()]
die = outline['die_area']
core = outline['core_area']
ports = Path(args.ports).read_text().split()
track = {'M4': 0.048, 'M5': 0.048}


def bits(pattern):
    """Port bits that match a bus or a name, in the order of the port list, highest index first."""
    found = [p for p in ports if re.fullmatch(re.escape(pattern).replace(r'\*', r'.*'), p)]
    def index(name):
        match = re.search(r'\[(\d+)\]$', name)
        return (re.sub(r'\[\d+\]$', '', name), -int(match.group(1)) if match else 0)
    return sorted(found, key=index)


def spread(names, low, high, pitch):
    """Centres of names along [low, high], at least pitch apart, centred."""
    if not names:
        return []
    step = max(pitch, min(2 * pitch, (high - low) / len(names)))
    start = (low + high) / 2 - step * (len(names) - 1) / 2
    if start < low - 1e-6 or start + step * (len(names) - 1) > high + 1e-6:
        sys.exit(f'pins: {len(names)} pins do not fit between {low} and {high}')
    return [snap(start + i * step, track['M5']) + 0.024 for i in range(len(names))]


placed = []


def edge(side, names, positions):
    layer = config['pin_layer_vertical'] if side in ('north', 'south') else config['pin_layer_horizontal']
    for name, position in zip(names, positions):
        if side == 'north':
            placed.append((side, name, layer, position, die[3]))
        elif side == 'south':
            placed.append((side, name, layer, position, die[1]))
        elif side == 'east':
            placed.append((side, name, layer, die[2], position))
        else:
            placed.append((side, name, layer, die[0], position))


pitch = config['pin_pitch']
if args.level == 'ulc_pol':
    macro_width, macro_height = read_lef_sizes([args.macro_lef])[config['macro_master']]
    inner_low = core[0] + macro_width + config['macro_halo']
    inner_high = core[2] - macro_width - config['macro_halo']

    # front end over the datapath
    north = [b for p in ('fe_data[*]', 'fe_valid', 'fe_first', 'fe_sb[*]', 'fe_sym[*]', 'fe_ready') for b in bits(p)]
    edge('north', north, spread(north, inner_low, inner_high, pitch))

    # beam output west of the clock, test and reset pins east of it
    beam = [b for p in ('bm_data[*]', 'bm_valid', 'bm_sb[*]', 'bm_sym[*]', 'bm_ready') for b in bits(p)]
    rest = [b for p in ('rst_n', 'scan_en', 'ring_clk', 'ring_rst_n', 'scan_in[*]', 'scan_out[*]') for b in bits(p)]
    south = beam + ['clk'] + rest
    middle = (die[0] + die[2]) / 2
    step = pitch * 2 if len(south) * pitch * 2 < inner_high - inner_low else pitch
    positions = [snap(middle + (i - len(beam)) * step, track['M5']) + 0.024 for i in range(len(south))]
    if positions[0] < core[0] or positions[-1] > core[2]:
        sys.exit('pins: the south edge is too crowded')
    edge('south', south, positions)

    # ring below the SRAMs, at the same heights on both sides so that hops run straight
    ring_in = bits('ring_in[*]') + bits('ring_in_sof')
    ring_out = bits('ring_out[*]') + bits('ring_out_sof')
    macro_low = core[1] + (core[3] - core[1] - macro_height) / 2
    heights = spread(ring_in, core[1] + 2 * ROW_HEIGHT, macro_low - config['macro_halo'] - ROW_HEIGHT, pitch)
    edge('east', ring_in, heights)
    edge('west', ring_out, heights)
else:
    count = config['partition_count']
    block_width, block_height = read_lef_sizes([args.block_lef])[config['partition']]
    block_pins = read_lef_pins(args.block_lef, config['partition'])
    channel = config['channel']

    # each front end straight over its partition's pins
    for index in range(count):
        left = core[0] + index * (block_width + channel)
        names = []
        positions = []
        for pin, (x, _) in sorted(block_pins.items(), key=lambda item: item[1][0]):
            if pin.startswith('fe_'):
                names.append(f'fe{index}_' + pin[3:])
                positions.append(snap(left + x - 0.024, track['M5']) + 0.024)
        edge('north', names, positions)

    # fronthaul under the two middle partitions, clock and reset at the centre
    middle = (die[0] + die[2]) / 2
    for group, index in ((0, 1), (1, 2)):
        names = [b for p in (f'fh{group}_data[*]', f'fh{group}_valid', f'fh{group}_sb[*]', f'fh{group}_sym[*]',
                             f'fh{group}_ready') for b in bits(p)]
        left = core[0] + index * (block_width + channel)
        centre = left + block_width / 2 + (-1 if group == 0 else 1) * block_width / 6
        edge('south', names, spread(names, centre - block_width / 3, centre + block_width / 3, pitch))
    edge('south', ['clk', 'rst_n'], [snap(middle, track['M5']) + 0.024, snap(middle + 4 * pitch, track['M5']) + 0.024])

    # ring, scan and resets on the east edge, in the band
    east = [b for p in ('ring_clk', 'ring_rst_n', 'ring_in[*]', 'ring_in_sof', 'ring_out[*]', 'ring_out_sof',
                        'scan_en', 'scan_in[*]', 'scan_out[*]') for b in bits(p)]
    edge('east', east, spread(east, core[1] + ROW_HEIGHT, core[3] - block_height - ROW_HEIGHT, pitch))

missing = sorted(set(ports) - {p[1] for p in placed})
if missing:
    sys.exit('pins: no side for ' + ' '.join(missing))
with open(args.out, 'w') as out:
    for side, name, layer, x, y in placed:
        out.write(f'{side} {name} {layer} {x:.3f} {y:.3f}\n')
