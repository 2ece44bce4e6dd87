#!/usr/bin/env python3
import argparse
import json
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_data import (ROW_HEIGHT, SITE_WIDTH, flatten, instances_of, read_config,
                         read_lef_sizes, read_netlist, snap_up)

parser = argparse.ArgumentParser()
parser.add_argument('--level', required=True)
parser.add_argument('--config', required=True)
parser.add_argument('--netlist', required=True)
parser.add_argument('--lef', nargs='+', required=True)
parser.add_argument('--block-lef', default=None)
parser.add_argument('--out', required=True)
args = parser.parse_args()

config = read_config(args.config)
sizes = read_lef_sizes(args.lef + ([args.block_lef] if args.block_lef else []))
modules = read_netlist(args.netlist)
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)

# cell area after the scan swap
syncs = sorted(instances_of(modules, args.level, 'ulc_sync'))
std_area = 0.0
macro_area = 0.0
blocks = []
cells = 0
flops = 0
for master, path in flatten(modules, args.level):
    if master not in sizes:
        sys.exit(f'outline: no LEF size for {master} ({path})')
    width, height = sizes[master]
    if master.startswith(('DFFHQN', 'DFFLQN')) and not any(path.startswith(s + '/') for s in syncs):
        width, height = sizes[master.replace('DFFHQN', 'SDFH').replace('DFFLQN', 'SDFL')]
        flops += 1
    if height > ROW_HEIGHT + 1e-6:
        if master == config.get('partition'):
            blocks.append((path, width, height))
        else:
            macro_area += width * height
    else:
        std_area += width * height
        cells += 1

margin = config['core_margin']
summary = {'cells': cells, 'scan_flops': flops, 'cell_area': round(std_area, 2),
           'macro_area': round(macro_area, 2), 'sync_instances': syncs}

if args.level == 'ulc_pol':
    core = (std_area + macro_area) / config['core_utilization']
    width = math.sqrt(core / config['core_aspect'])
    core_width = snap_up(width, SITE_WIDTH)
    core_height = snap_up(core / core_width, ROW_HEIGHT)
else:
    if len(blocks) != config['partition_count']:
        sys.exit(f'outline: {len(blocks)} partitions in the netlist, {config["partition_count"]} expected')
    block_width, block_height = blocks[0][1], blocks[0][2]
    count = config['partition_count']
    core_width = snap_up(count * block_width + (count - 1) * config['channel'], SITE_WIDTH)
    core_height = snap_up(config['edge_rows'] * ROW_HEIGHT + block_height + config['band_height'], ROW_HEIGHT)
    row_area = core_width * (core_height - block_height)
    summary['partition'] = [block_width, block_height]
    summary['row_area'] = round(row_area, 2)
    summary['row_utilization'] = round((std_area + macro_area) / row_area, 4)

die_width = round(core_width + 2 * margin, 4)
die_height = round(core_height + 2 * margin, 4)
summary['core'] = [core_width, core_height]
summary['die'] = [die_width, die_height]
summary['utilization'] = round((std_area + macro_area) / (core_width * core_height), 4)
summary['aspect'] = round(die_width / die_height, 3)

(out / 'outline.tcl').write_text(
    f'set die_area {{0 0 {die_width} {die_height}}}\n'
    f'set core_area {{{margin} {margin} {round(margin + core_width, 4)} {round(margin + core_height, 4)}}}\n')
(out / 'sync_instances.txt').write_text(''.join(s + '\n' for s in syncs))
(out / 'outline.json').write_text(json.dumps(summary, indent=1) + '\n')
print(json.dumps({k: v for k, v in summary.items() if k != 'sync_instances'}))
