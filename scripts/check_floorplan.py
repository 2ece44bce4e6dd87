#!/usr/bin/env python3
"""Hold a placed level and the flow's settings to the floorplan and scan targets."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / 'flow' / 'scripts'))
from layout_data import read_config, read_lef_sizes, read_pin_order  # noqa: E402

TARGET_UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.03
TOP_LAYER = {'ulc_pol': 'M6', 'ulc_top': 'M7'}
CHAINS = {'ulc_pol': {'clk': 3, 'ring_clk': 1}, 'ulc_top': {'clk': 3, 'ring_clk': 1}}
CHAIN_SPREAD = 0.10
MAX_CHANNEL = 10.0
STRIP_ASPECT = (3.5, 4.5)
LAYERS = ['M1', 'M2', 'M3', 'M4', 'M5', 'M6', 'M7', 'M8', 'M9', 'Pad']


class Def:
    def __init__(self, path):
        text = Path(path).read_text()
        self.scale = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
        die = [int(v) for v in re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text).groups()]
        self.die = [v / self.scale for v in die]
        self.rows = []
        for match in re.finditer(r'^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)', text, re.M):
            x, y, count, step = (int(v) for v in match.groups())
            self.rows.append((x / self.scale, y / self.scale, (x + count * step) / self.scale))
        self.components = {}
        section = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, re.M | re.S).group(1)
        for entry in section.split(';'):
            match = re.search(r'-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)',
                              entry, re.S)
            if match:
                name, master, status, x, y, orient = match.groups()
                self.components[name.replace('\\', '')] = (master, int(x) / self.scale, int(y) / self.scale, orient)
            else:
                match = re.search(r'-\s+(\S+)\s+(\S+)', entry)
                if match:
                    self.components[match.group(1).replace('\\', '')] = (match.group(2), None, None, None)
        self.pins = {}
        self.pin_uses = {}
        section = re.search(r'^PINS \d+ ;(.*?)^END PINS', text, re.M | re.S)
        for entry in (section.group(1).split(';') if section else []):
            name = re.search(r'-\s+(\S+)', entry)
            where = re.search(r'\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', entry)
            layer = re.search(r'\+\s+LAYER\s+(\S+)', entry)
            net = re.search(r'\+\s+NET\s+(\S+)', entry)
            use = re.search(r'\+\s+USE\s+(\S+)', entry)
            if name:
                self.pin_uses[name.group(1)] = use.group(1) if use else None
            if name and where:
                self.pins[name.group(1)] = (int(where.group(1)) / self.scale, int(where.group(2)) / self.scale,
                                            layer.group(1) if layer else None, net.group(1) if net else None)
        self.nets = {}
        section = re.search(r'^NETS \d+ ;(.*?)^END NETS', text, re.M | re.S)
        for entry in (section.group(1).split(';') if section else []):
            name = re.search(r'-\s+(\S+)', entry)
            if name:
                self.nets[name.group(1)] = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', entry)
        self.special_layers = set()
        section = re.search(r'^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS', text, re.M | re.S)
        if section:
            self.special_layers = set(re.findall(r'(?:ROUTED|NEW)\s+(M\d|Pad)\b', section.group(1)))


def side_of(die, x, y):
    gaps = {'west': x - die[0], 'east': die[2] - x, 'south': y - die[1], 'north': die[3] - y}
    return min(gaps, key=gaps.get)


def check_settings(level, config, failures):
    if config.get('max_routing_layer') != TOP_LAYER[level]:
        failures.append(f'settings: max_routing_layer is {config.get("max_routing_layer")}, not {TOP_LAYER[level]}')
    if config.get('grid_top_layer') != TOP_LAYER[level]:
        failures.append(f'settings: grid_top_layer is {config.get("grid_top_layer")}, not {TOP_LAYER[level]}')
    chains = config.get('scan_chains', [])
    if dict(zip(chains[::2], chains[1::2])) != CHAINS[level]:
        failures.append(f'settings: scan_chains {chains} differ from {CHAINS[level]}')
    if level == 'ulc_pol' and abs(config.get('core_utilization', 0) - TARGET_UTILIZATION) > 1e-6:
        failures.append(f'settings: core_utilization is {config.get("core_utilization")}, not {TARGET_UTILIZATION}')
    if level == 'ulc_top' and config.get('channel', 99) > MAX_CHANNEL:
        failures.append(f'settings: channel of {config.get("channel")} um is over {MAX_CHANNEL} um')


def check_utilization(layout, sizes, failures):
    cells = macros = 0.0
    for master, *_ in layout.components.values():
        width, height = sizes[master]
        if height > 0.3:
            macros += width * height
        else:
            cells += width * height
    rows = layout.rows
    core = (max(r[2] for r in rows) - min(r[0] for r in rows)) * (max(r[1] for r in rows) + 0.27 - min(r[1] for r in rows))
    utilization = (cells + macros) / core
    if abs(utilization - TARGET_UTILIZATION) > UTILIZATION_TOLERANCE:
        failures.append(f'utilization: {utilization:.3f} at the floorplan, target {TARGET_UTILIZATION}')
    return utilization


def macro_boxes(layout, sizes):
    boxes = {}
    for name, (master, x, y, orient) in layout.components.items():
        width, height = sizes[master]
        if height > 0.3 and x is not None:
            if orient in ('E', 'W', 'FE', 'FW'):
                width, height = height, width
            boxes[name] = (master, x, y, x + width, y + height, orient)
    return boxes


def check_keepouts(layout, sizes, boxes, halo, failures):
    for name, (master, x1, y1, x2, y2, _) in boxes.items():
        for row_x1, row_y, row_x2 in layout.rows:
            if row_y + 0.27 > y1 - halo + 1e-6 and row_y < y2 + halo - 1e-6 and row_x2 > x1 - halo + 1e-6 and row_x1 < x2 + halo - 1e-6:
                failures.append(f'keep-out: a row at y {row_y} reaches into the {halo} um keep-out of {name}')
                break
        for cell, (cell_master, x, y, _) in layout.components.items():
            if cell in boxes or x is None:
                continue
            width, height = sizes[cell_master]
            if x + width > x1 - halo + 1e-6 and x < x2 + halo - 1e-6 and y + height > y1 - halo + 1e-6 and y < y2 + halo - 1e-6:
                failures.append(f'keep-out: {cell} lies within {halo} um of {name}')
                break


def check_orientation(level, boxes, pin_edges, die, partition, failures):
    srams = {n: b for n, b in boxes.items() if b[0] in pin_edges}
    columns = [b for b in boxes.values() if b[0] == partition]
    for name, (master, x1, y1, x2, y2, orient) in srams.items():
        edge = pin_edges[master]
        faces_east = (edge == 'left') == (orient in ('FN', 'S'))
        if level == 'ulc_pol':
            centre = (die[0] + die[2]) / 2
        else:
            # an SRAM group belongs to the partition column above it
            column = [c for c in columns if c[1] <= (x1 + x2) / 2 <= c[3]]
            group = [b for b in srams.values() if column and column[0][1] <= (b[1] + b[3]) / 2 <= column[0][3]]
            centre = sum((b[1] + b[3]) / 2 for b in group) / len(group) if group else (die[0] + die[2]) / 2
        middle = (x1 + x2) / 2
        if abs(middle - centre) < 1.0:
            continue
        if faces_east != (middle < centre):
            failures.append(f'orientation: {name} ({orient}) turns its pins away from the centre at x {centre:.1f}')


def listed(names, limit=8):
    return ' '.join(names[:limit]) + (f' and {len(names) - limit} more' if len(names) > limit else '')


def check_pin_order(groups, edges, layout, failures):
    committed = [port for names in edges.values() for name in names for port in groups[name]['ports']]
    signals = [name for name, use in layout.pin_uses.items() if use not in ('POWER', 'GROUND')]
    missing = [port for port in committed if port not in layout.pin_uses]
    unplaced = [port for port in committed if port in layout.pin_uses and port not in layout.pins]
    extra = sorted(set(signals) - set(committed))
    if missing:
        failures.append(f'pins: {len(missing)} ports of the pin order are not in the DEF: {listed(missing)}')
    if unplaced:
        failures.append(f'pins: {len(unplaced)} ports are not placed: {listed(unplaced)}')
    if extra:
        failures.append(f'pins: {len(extra)} ports are not in the pin order: {listed(extra)}')

    # positions in database units, so that a pitch compares exactly
    for side, names in edges.items():
        along = 0 if side in ('north', 'south') else 1
        previous = None
        for name in names:
            group = groups[name]
            pitch = round(group['pitch'] * layout.scale)
            for port in group['ports']:
                if port not in layout.pins:
                    continue
                x, y, layer, _ = layout.pins[port]
                found = side_of(layout.die, x, y)
                if found != side:
                    failures.append(f'pins: {port} is on the {found} edge, not the {side} edge')
                    continue
                if layer != group['layer']:
                    failures.append(f'pins: {port} is on {layer}, not {group["layer"]}')
                position = round((x, y)[along] * layout.scale)
                if previous:
                    last_port, last_position, last_group, last_pitch = previous
                    needed = pitch if last_group == name else max(pitch, last_pitch)
                    if position <= last_position:
                        failures.append(f'pins: {port} of {name} is out of order, before {last_port} of {last_group} '
                                        f'along the {side} edge')
                    elif position - last_position < needed:
                        failures.append(f'pins: {last_port} and {port} are {(position - last_position) / layout.scale:.3f}'
                                        f' um apart, under the pitch of {needed / layout.scale:.3f} um')
                previous = (port, position, name, pitch)


def check_layers(level, layout, failures):
    limit = LAYERS.index(TOP_LAYER[level])
    used = {p[2] for p in layout.pins.values() if p[2]} | layout.special_layers
    for layer in sorted(used):
        if layer in LAYERS and LAYERS.index(layer) > limit:
            failures.append(f'layers: {layer} is used above {TOP_LAYER[level]}')


def check_chains(level, layout, failures):
    at_pin = {}
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            at_pin[(inst.replace('\\', ''), pin)] = net
    loads = {}
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            loads.setdefault(net, []).append((inst.replace('\\', ''), pin))
    pin_nets = {name: net for name, (_, _, _, net) in layout.pins.items()}

    def clock_of(inst):
        net = at_pin.get((inst, 'CLK'))
        for _ in range(64):
            ports = [p for p, n in pin_nets.items() if n == net and p in ('clk', 'ring_clk')]
            if ports:
                return ports[0]
            drivers = [(i, p) for i, p in loads.get(net, []) if p in ('GCLK', 'Y')]
            if not drivers:
                return None
            driver = drivers[0][0]
            net = at_pin.get((driver, 'CLK')) or at_pin.get((driver, 'A'))
        return None

    masters = {name: c[0] for name, c in layout.components.items()}

    def reach(net):
        """Nets and load pins reached from a net through buffers and inverters."""
        nets, pins, todo = {net}, [], [net]
        while todo:
            for inst, pin in loads.get(todo.pop(), []):
                if re.match(r'(BUF|INV|HB)', masters.get(inst, '')) and pin == 'A':
                    out = at_pin.get((inst, 'Y'))
                    if out and out not in nets:
                        nets.add(out)
                        todo.append(out)
                else:
                    pins.append((inst, pin))
        return nets, pins

    lengths = {}
    scan_ins = sorted(p for p in layout.pins if p.startswith('scan_in['))
    for port in scan_ins:
        index = port[port.index('['):]
        net = pin_nets[port]
        chain = []
        seen = set()
        while True:
            nets, pins = reach(net)
            followers = [i for i, p in pins if p == 'SI']
            if len(followers) > 1:
                failures.append(f'scan: {len(followers)} flops follow {chain[-1] if chain else port}')
            if not followers:
                break
            inst = followers[0]
            if inst in seen:
                failures.append(f'scan: chain from {port} loops at {inst}')
                break
            seen.add(inst)
            chain.append(inst)
            net = at_pin.get((inst, 'QN'))
        if not chain:
            continue
        if pin_nets.get('scan_out' + index) not in nets:
            failures.append(f'scan: chain from {port} does not end at scan_out{index}')
        clocks = {clock_of(inst) for inst in chain}
        if len(clocks) != 1:
            failures.append(f'scan: chain from {port} mixes clocks {sorted(map(str, clocks))}')
        lengths.setdefault(next(iter(clocks)), []).append(len(chain))
    scan_flops = sum(1 for master, *_ in layout.components.values() if master.startswith('SDF'))
    if sum(sum(v) for v in lengths.values()) != scan_flops:
        failures.append(f'scan: chains hold {sum(sum(v) for v in lengths.values())} of {scan_flops} scan flops')
    for clock, count in CHAINS[level].items():
        found = lengths.get(clock, [])
        if len(found) != count:
            failures.append(f'scan: {len(found)} chains on {clock}, {count} expected')
        elif found and (max(found) - min(found)) > CHAIN_SPREAD * max(found) + 1:
            failures.append(f'scan: chain lengths on {clock} are {found}, not about equal')
    return lengths


def check_strip(layout, boxes, partition, failures):
    blocks = sorted((b for b in boxes.values() if b[0] == partition), key=lambda b: b[1])
    for left, right in zip(blocks, blocks[1:]):
        if right[1] - left[3] > MAX_CHANNEL + 1e-6:
            failures.append(f'channel: {right[1] - left[3]:.2f} um between partitions, over {MAX_CHANNEL} um')
    width = layout.die[2] - layout.die[0]
    height = layout.die[3] - layout.die[1]
    if not STRIP_ASPECT[0] <= width / height <= STRIP_ASPECT[1]:
        failures.append(f'strip: {width:.1f} x {height:.1f} um is {width / height:.2f} to 1, not about 4 to 1')


def pin_edge(lef):
    """The edge (left or right, in R0) that holds every signal pin of each macro."""
    edges = {}
    for path in lef:
        text = Path(path).read_text()
        for macro, body in re.findall(r'^MACRO (\S+)(.*?)^END \1', text, re.M | re.S):
            width = float(re.search(r'SIZE ([\d.]+) BY', body).group(1))
            xs = []
            for pin in re.findall(r'^\s*PIN \S+(.*?)^\s*END \S+', body, re.M | re.S):
                if 'USE SIGNAL' in pin:
                    xs += [(float(a) + float(b)) / 2 for a, b in re.findall(r'RECT ([\d.]+) [\d.]+ ([\d.]+) [\d.]+', pin)]
            if xs and max(xs) < width / 2:
                edges[macro] = 'left'
            elif xs and min(xs) > width / 2:
                edges[macro] = 'right'
    return edges


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--level', required=True, choices=sorted(TOP_LAYER))
    parser.add_argument('--config', required=True)
    parser.add_argument('--pins', help='pin order of the level, by default LEVEL_pins.toml beside the settings')
    parser.add_argument('--floorplan', required=True, help='DEF after the floorplan stage')
    parser.add_argument('--placed', required=True, help='DEF after placement, chains stitched')
    parser.add_argument('--lef', nargs='+', required=True, help='cell, SRAM and partition LEF files')
    parser.add_argument('--sram-lef', nargs='+', required=True)
    args = parser.parse_args()

    failures = []
    config = read_config(args.config)
    groups, edges = read_pin_order(args.pins or Path(args.config).with_name(f'{args.level}_pins.toml'))
    sizes = read_lef_sizes(args.lef + args.sram_lef)
    floorplan = Def(args.floorplan)
    placed = Def(args.placed)
    missing = sorted({c[0] for c in placed.components.values()} - set(sizes))
    if missing:
        sys.exit(f'check_floorplan: no LEF size for {missing[:5]}')

    check_settings(args.level, config, failures)
    boxes = macro_boxes(placed, sizes)
    if not boxes:
        failures.append('macros: none placed')
    check_keepouts(placed, sizes, boxes, config['macro_halo'] - 0.01, failures)
    check_orientation(args.level, boxes, pin_edge(args.sram_lef), placed.die, config.get('partition'), failures)
    check_pin_order(groups, edges, placed, failures)
    print(f'pin order: {sum(len(g["ports"]) for g in groups.values())} ports in {len(groups)} groups')
    check_layers(args.level, placed, failures)
    lengths = check_chains(args.level, placed, failures)
    if args.level == 'ulc_pol':
        utilization = check_utilization(floorplan, sizes, failures)
        print(f'utilization at the floorplan: {utilization:.3f}')
    else:
        check_strip(placed, boxes, config['partition'], failures)
    print('scan chains:', ', '.join(f'{clock} {sorted(found)}' for clock, found in lengths.items()))
    for failure in failures:
        print('FAIL', failure)
    print(f'check_floorplan {args.level}: {"FAIL" if failures else "PASS"}')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
