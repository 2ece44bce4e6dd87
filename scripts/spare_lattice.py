#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import numpy as np

PLACEMENT = re.compile(r'\+\s*(PLACED|FIXED|COVER|LOCKED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)')
COMPONENT = re.compile(r'-\s+(\S+)\s+(\S+)(.*);$')
ROW = re.compile(r'ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)'
                 r'(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(-?\d+)\s+(-?\d+))?)?\s*(?:\+[^;]*)?;$')
ROTATED = {'E', 'W', 'FE', 'FW'}
BLOCKS = {'PROPERTYDEFINITIONS', 'VIAS', 'STYLES', 'NONDEFAULTRULES', 'REGIONS', 'PINPROPERTIES',
          'BLOCKAGES', 'SLOTS', 'FILLS', 'GROUPS', 'SCANCHAINS', 'PINS', 'SPECIALNETS', 'NETS', 'BEGINEXT'}
CHUNK = 1 << 16


def read_lef(paths, pins=None):
    sites = {}
    macros = {}
    for path in map(Path, paths):
        if not path.is_file():
            raise SystemExit(f'{path}: no such LEF')
        block = None
        pin = None
        with open(path, errors='replace') as handle:
            for number, line in enumerate(handle, start=1):
                words = line.split()
                if not words or words[0].startswith('#'):
                    continue
                if block is None:
                    if words[0] == 'PROPERTYDEFINITIONS':
                        block = {'kind': words[0], 'name': words[0]}
                    elif words[0] in ('MACRO', 'SITE') and len(words) == 2:
                        block = {'kind': words[0], 'name': words[1], 'class': None, 'size': None}
                    continue
                if block['kind'] == 'PROPERTYDEFINITIONS':
                    if words[:2] == ['END', block['name']]:
                        block = None
                    continue
                if pin is not None:
                    if words == ['END'] if pin == 'OBS' else words[:2] == ['END', pin]:
                        pin = None
                    elif pins is not None and pin != 'OBS' and words[0] == 'DIRECTION' and len(words) > 1:
                        block.setdefault('pins', {})[pin] = words[1].rstrip(';')
                    continue
                if words[0] == 'PIN' and len(words) > 1:
                    pin = words[1]
                    if pins is not None and block['kind'] == 'MACRO':
                        block.setdefault('pins', {})[pin] = None
                elif words[0] == 'OBS':
                    pin = 'OBS'
                elif words[:2] == ['END', block['name']]:
                    target = sites if block['kind'] == 'SITE' else macros
                    target[block['name']] = (block['class'], block['size'])
                    if pins is not None and block['kind'] == 'MACRO':
                        pins[block['name']] = block.get('pins', {})
                    block = None
                elif words[0] == 'CLASS' and block['class'] is None and len(words) > 1:
                    block['class'] = words[1].rstrip(';')
                elif words[0] == 'SIZE' and block['size'] is None:
                    try:
                        if words[2] != 'BY':
                            raise ValueError
                        block['size'] = (float(words[1]), float(words[3].rstrip(';')))
                    except (IndexError, ValueError):
                        raise SystemExit(f'{path} line {number}: not a SIZE statement: {line.strip()}')
        if block is not None:
            raise SystemExit(f'{path}: ends inside {block["kind"]} {block["name"]}')
    return sites, macros


class Def:
    def __init__(self, path, connectivity=False):
        self.path = Path(path)
        self.units = None
        self.rows = []
        self.components = []
        self.connectivity = connectivity
        self.nets = {}
        self.ports = {}
        self.sections = set()
        if not self.path.is_file():
            raise SystemExit(f'{self.path}: no such DEF')
        with open(self.path, errors='replace') as handle:
            self._read(handle)

    def _fail(self, number, message):
        raise SystemExit(f'{self.path} line {number}: {message}')

    def _read(self, handle):
        skipping = None
        declared = None
        pending = []
        lines = enumerate(handle, start=1)
        for number, line in lines:
            text = line.strip()
            if declared is not None:
                if not pending and (not text or text.startswith('#')):
                    continue
                # stop here: DEF puts the rows ahead of the components, and the nets fill most of the file
                if text.startswith('END COMPONENTS'):
                    if pending:
                        self._fail(number, f'component statement without its ";": {pending[0][:80]}')
                    if len(self.components) != declared:
                        self._fail(number, f'COMPONENTS declares {declared} but holds {len(self.components)}')
                    if not self.connectivity:
                        break
                    declared = None
                    self.sections.add('COMPONENTS')
                    continue
                pending.append(text)
                if not text.endswith(';'):
                    continue
                statement = ' '.join(pending)
                pending = []
                self._component(number, statement)
                continue

            if skipping:
                if text.split()[:2] == ['END', skipping]:
                    skipping = None
                continue
            words = text.split()
            if not words or words[0].startswith('#'):
                continue
            keyword = words[0]
            if self.connectivity and keyword in ('NETS', 'SPECIALNETS'):
                self._nets(lines, number, keyword, words)
            elif self.connectivity and keyword == 'PINS':
                self._pins(lines, number, words)
            elif keyword in BLOCKS:
                skipping = keyword
            elif keyword == 'UNITS':
                if words[1:3] != ['DISTANCE', 'MICRONS'] or len(words) < 4:
                    self._fail(number, f'not a UNITS statement: {text}')
                self.units = int(words[3])
            elif keyword == 'ROW':
                match = ROW.match(text)
                if not match:
                    self._fail(number, f'not a ROW statement: {text}')
                name, site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
                self.rows.append((name, site, int(x), int(y), orient, int(count_x or 1), int(count_y or 1),
                                  int(step_x or 0), int(step_y or 0)))
            elif keyword == 'COMPONENTS':
                if len(words) < 2 or not words[1].isdigit():
                    self._fail(number, f'not a COMPONENTS statement: {text}')
                declared = int(words[1])
        else:
            if declared is not None:
                raise SystemExit(f'{self.path}: ends inside COMPONENTS after {len(self.components)} of {declared}')
            if skipping:
                raise SystemExit(f'{self.path}: ends inside {skipping}')
            for section in ('COMPONENTS', 'NETS') if self.connectivity else ('COMPONENTS',):
                if section not in self.sections:
                    raise SystemExit(f'{self.path}: no {section} section')
        if self.units is None:
            raise SystemExit(f'{self.path}: no UNITS DISTANCE MICRONS statement')

    def _nets(self, lines, start, section, words):
        if len(words) < 2 or not words[1].isdigit():
            self._fail(start, f'not a {section} statement: {" ".join(words)}')
        declared = int(words[1])
        count = 0
        name = None
        for number, line in lines:
            text = line.strip()
            if name is None:
                if not text or text.startswith('#'):
                    continue
                words = text.split()
                if words[:2] == ['END', section]:
                    if count != declared:
                        self._fail(number, f'{section} declares {declared} but holds {count}')
                    self.sections.add(section)
                    return
                if words[0] != '-' or len(words) < 2:
                    self._fail(number, f'not a net: {text[:80]}')
                name = words[1]
                tokens = words[2:]
                header = True
                group = None
                connections = self.nets.setdefault(name, [])
            else:
                tokens = text.split() if header else ()

            # connections come first, and the first "+" starts the wiring and the other properties
            for token in tokens:
                if group is not None:
                    if token == ')':
                        self._connection(number, section, name, group, connections)
                        group = None
                    else:
                        group.append(token)
                elif token == '(':
                    group = []
                elif token in ('+', ';'):
                    header = False
                    break
                else:
                    self._fail(number, f'net {name}: not a connection: {token}')
            if text.endswith(';'):
                if group is not None:
                    self._fail(number, f'net {name}: connection without its ")"')
                count += 1
                name = None
        raise SystemExit(f'{self.path}: ends inside {section} after {count} of {declared}')

    def _connection(self, number, section, name, group, connections):
        if len(group) == 4 and group[2:] == ['+', 'SYNTHESIZED']:
            group = group[:2]
        if len(group) != 2:
            self._fail(number, f'net {name}: not a connection: ( {" ".join(group)} )')
        if group[0] == '*':
            # power pins of every instance
            if section == 'SPECIALNETS':
                return
            self._fail(number, f'net {name}: wildcard connection ( {" ".join(group)} ) is not read')
        connections.append((group[0], group[1]))

    def _pins(self, lines, start, words):
        if len(words) < 2 or not words[1].isdigit():
            self._fail(start, f'not a PINS statement: {" ".join(words)}')
        declared = int(words[1])
        statement = []
        for number, line in lines:
            text = line.strip()
            if not statement:
                if not text or text.startswith('#'):
                    continue
                if text.split()[:2] == ['END', 'PINS']:
                    if len(self.ports) != declared:
                        self._fail(number, f'PINS declares {declared} but holds {len(self.ports)}')
                    self.sections.add('PINS')
                    return
                if not text.startswith('- '):
                    self._fail(number, f'not a pin: {text[:80]}')
            statement.extend(text.split())
            if not text.endswith(';'):
                continue
            direction = None
            for index in range(2, len(statement) - 1):
                if statement[index] == 'DIRECTION' and statement[index - 1] == '+':
                    direction = statement[index + 1]
            self.ports[statement[1]] = direction
            statement = []
        raise SystemExit(f'{self.path}: ends inside PINS after {len(self.ports)} of {declared}')

    def _component(self, number, statement):
        match = COMPONENT.match(statement)
        if not match:
            self._fail(number, f'not a component: {statement[:80]}')
        name, master, rest = match.groups()
        placed = PLACEMENT.search(rest)
        if placed:
            status, x, y, orient = placed.groups()
            self.components.append((name, master, status, int(x), int(y), orient))
        else:
            self.components.append((name, master, None, None, None, None))


def parse_composition(text):
    composition = {}
    for item in text.split(','):
        master, _, count = item.strip().partition('=')
        if not master or not count.isdigit() or int(count) < 1 or master in composition:
            raise SystemExit(f'lattice: bad cluster composition item "{item}"')
        composition[master] = int(count)
    return composition


def outline(design, macros, name, master, x, y, orient):
    entry = macros.get(master)
    if entry is None or entry[1] is None:
        raise SystemExit(f'lattice: no LEF gives the size of {master} ({name})')
    width, height = entry[1]
    if orient in ROTATED:
        width, height = height, width
    x0 = x / design.units
    y0 = y / design.units
    return (x0, y0, x0 + width, y0 + height)


def site_size(sites, row):
    name, site, orient = row[0], row[1], row[4]
    if site not in sites or sites[site][1] is None:
        raise SystemExit(f'lattice: no LEF gives the size of site {site} (row {name})')
    width, height = sites[site][1]
    return (height, width) if orient in ROTATED else (width, height)


def site_grid(design, sites, rows):
    xs = []
    ys = []
    owners = []
    for index, row in enumerate(rows):
        x, y, count_x, count_y, step_x, step_y = row[2], row[3], *row[5:]
        width, height = site_size(sites, row)
        column = (x + np.arange(count_x) * step_x) / design.units + width / 2
        line = (y + np.arange(count_y) * step_y) / design.units + height / 2
        grid_x, grid_y = np.meshgrid(column, line)
        xs.append(grid_x.ravel())
        ys.append(grid_y.ravel())
        owners.append(np.full(grid_x.size, index, dtype=np.int32))
    if not xs:
        return np.empty(0), np.empty(0), np.empty(0, dtype=np.int32)
    return np.concatenate(xs), np.concatenate(ys), np.concatenate(owners)


def row_top(design, sites, row):
    y, count_y, step_y = row[3], row[6], row[8]
    return y + (count_y - 1) * step_y + round(site_size(sites, row)[1] * design.units)


def nearest_boxes(site_x, site_y, boxes):
    distance = np.empty(site_x.size)
    nearest = np.empty(site_x.size, dtype=np.int64)
    for start in range(0, site_x.size, CHUNK):
        x = site_x[start:start + CHUNK, None]
        y = site_y[start:start + CHUNK, None]
        dx = np.maximum(np.maximum(boxes[:, 0] - x, x - boxes[:, 2]), 0.0)
        dy = np.maximum(np.maximum(boxes[:, 1] - y, y - boxes[:, 3]), 0.0)
        total = dx + dy
        choice = total.argmin(axis=1)
        nearest[start:start + CHUNK] = choice
        distance[start:start + CHUNK] = total[np.arange(choice.size), choice]
    return distance, nearest


def spare_usage(design, pins):
    masters = {name: master for name, master, *_ in design.components}
    spares = sorted(name for name in masters if name.startswith('spare_'))

    # an output port is a load and an input port a driver; a port without a direction counts as a load
    def direction(instance, pin, net):
        if instance == 'PIN':
            if pin not in design.ports:
                raise SystemExit(f'{design.path}: net {net} connects port {pin}, which has no PINS statement')
            return {'INPUT': 'OUTPUT', 'OUTPUT': 'INPUT'}.get(design.ports[pin], 'INOUT')
        if instance not in masters:
            raise SystemExit(f'{design.path}: net {net} connects {instance}, which is no component')
        master = masters[instance]
        if master not in pins:
            raise SystemExit(f'{design.path}: no LEF gives the pins of {master} ({instance})')
        if pins[master].get(pin) is None:
            raise SystemExit(f'{design.path}: no LEF gives the direction of pin {pin} of {master} ({instance})')
        return pins[master][pin]

    connected = {name: [] for name in spares}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            if instance in connected:
                connected[instance].append((pin, net))
            elif instance == 'PIN' and pin not in design.ports:
                raise SystemExit(f'{design.path}: net {net} connects port {pin}, which has no PINS statement')
            elif instance != 'PIN' and instance not in masters:
                raise SystemExit(f'{design.path}: net {net} connects {instance}, which is no component')

    records = {}
    for name in spares:
        outputs = sorted({net for pin, net in connected[name] if direction(name, pin, net) == 'OUTPUT'})
        loads = []
        for net in outputs:
            for instance, pin in dict.fromkeys(design.nets[net]):
                if instance == name and direction(instance, pin, net) == 'OUTPUT':
                    continue
                if direction(instance, pin, net) == 'OUTPUT':
                    driver = f'port {pin}' if instance == 'PIN' else f'{instance}/{pin}'
                    raise SystemExit(f'{design.path}: net {net} of {name} has a second driver, {driver}')
                loads.append((instance, pin))
        cluster, separator, _ = name[len('spare_'):].partition('_')
        records[name] = {'cluster': cluster if separator else '', 'master': masters[name], 'nets': outputs,
                         'loads': loads, 'used': False}

    # a load on another spare counts only when that spare is used, so a term built from a chain of spares is used,
    # and so is a tie whose net still reaches a used spare
    changed = True
    while changed:
        changed = False
        for record in records.values():
            if record['used']:
                continue
            if any(instance not in records or records[instance]['used'] for instance, _ in record['loads']):
                record['used'] = True
                changed = True
    return records


def kind_figures(design, macros, records, kinds, site_x, site_y):
    placement = {name: (status, x, y, orient) for name, _, status, x, y, orient in design.components}
    figures = {}
    for kind in kinds:
        members = [name for name, record in records.items() if record['master'] == kind]
        free = [name for name in members if not records[name]['used'] and placement[name][0] is not None]
        figure = {'spares': len(members), 'used': sum(records[name]['used'] for name in members),
                  'free': free, 'worst': float('nan'), 'site': None, 'nearest': None}
        if free and site_x.size:
            boxes = np.array([outline(design, macros, name, kind, *placement[name][1:]) for name in free])
            distance, nearest = nearest_boxes(site_x, site_y, boxes)
            worst = int(distance.argmax())
            figure.update(worst=float(distance[worst]), site=worst, nearest=free[nearest[worst]], distance=distance)
        figures[kind] = figure
    return figures


def read_figures(path):
    path = Path(path)
    if not path.is_file():
        raise SystemExit(f'{path}: no such figures file')
    lines = path.read_text().splitlines()
    if not lines or lines[0].split('\t') != ['kind', 'worst_um']:
        raise SystemExit(f'{path} line 1: not a figures file, the header is not "kind<TAB>worst_um"')
    figures = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split('\t')
        try:
            if len(fields) != 2 or not fields[0] or fields[0] in figures:
                raise ValueError
            figures[fields[0]] = float(fields[1])
        except ValueError:
            raise SystemExit(f'{path} line {number}: not a kind and its figure: {line}')
    return figures


def free_kinds(args, design, pins, macros, composition, site_x, site_y, rows, owner):
    failures = []
    records = spare_usage(design, pins)
    used = [name for name, record in records.items() if record['used']]
    print(f'spare cells by their nets: {len(records)}, {len(used)} used' + (': ' + ' '.join(used) if used else ''))

    # a tie cell has no input, so it is no kind of its own
    missing = [master for master in composition if master not in pins]
    if missing:
        raise SystemExit(f'lattice: no LEF gives the pins of {missing[0]}')
    kinds = [master for master in composition if any(direction == 'INPUT' for direction in pins[master].values())]
    figures = kind_figures(design, macros, records, kinds, site_x, site_y)

    reference = None
    if args.reference:
        if args.reference.endswith('.def'):
            earlier = Def(args.reference, connectivity=True)
            unknown = sorted({master for _, master, *_ in earlier.components if master not in macros})
            if unknown:
                raise SystemExit(f'lattice: {len(unknown)} masters of {earlier.path} are in no LEF, first {unknown[0]}')
            # the reference is measured over this design's sites, which a metal-only change keeps
            earlier_figures = kind_figures(earlier, macros, spare_usage(earlier, pins), kinds, site_x, site_y)
            reference = {kind: figure['worst'] for kind, figure in earlier_figures.items()}
        else:
            reference = read_figures(args.reference)
        missing = [kind for kind in kinds if kind not in reference]
        if missing:
            raise SystemExit(f'lattice: the reference {args.reference} gives no figure for {missing[0]}')

    print(f'free spares of each kind, every site within {args.max_kind_distance:g} um of one'
          + (f', against {args.reference}' if reference else ''))
    header = f'{"kind":22} {"spares":>6} {"used":>4} {"free":>4} {"worst um":>8}'
    if reference:
        header += f' {"reference":>9} {"change":>7}'
    print(header + '  worst site, nearest free spare')
    for kind, figure in figures.items():
        line = f'{kind:22} {figure["spares"]:6} {figure["used"]:4} {len(figure["free"]):4} {figure["worst"]:8.2f}'
        if reference:
            line += f' {reference[kind]:9.2f} {round(figure["worst"], 2) - round(reference[kind], 2) + 0.0:+7.2f}'
        if figure['site'] is not None:
            site = figure['site']
            line += f'  ({site_x[site]:.3f}, {site_y[site]:.3f}) in {rows[owner[site]][0]}, {figure["nearest"]}'
        print(line)

        if not figure['free']:
            failures.append(f'no free {kind}')
        elif site_x.size:
            over = int((figure['distance'] > args.max_kind_distance).sum())
            if over:
                site = figure['site']
                failures.append(f'{over} sites over {args.max_kind_distance:g} um from a free {kind}, the farthest'
                                f' {figure["worst"]:.2f} um at ({site_x[site]:.3f}, {site_y[site]:.3f})'
                                f' in {rows[owner[site]][0]} from {figure["nearest"]}')

    if args.figures:
        with open(args.figures, 'w') as handle:
            handle.write('kind\tworst_um\n')
            for kind, figure in figures.items():
                handle.write(f'{kind}\t{figure["worst"]:.2f}\n')
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True, help='placed DEF of the level')
    parser.add_argument('--lef', nargs='+', required=True, help='technology, cell and macro LEFs')
    parser.add_argument('--cluster', required=True, help='MASTER=COUNT,... that every cluster holds')
    parser.add_argument('--max-distance', type=float, default=25.0, help='um, Manhattan')
    parser.add_argument('--max-spread', type=float, default=10.0, help='um, half-perimeter of a cluster')
    parser.add_argument('--halo', type=float, default=1.08, help='um around every block macro')
    parser.add_argument('--region', choices=['core', 'band'], default='core')
    parser.add_argument('--band-below', metavar='MASTER', help='band rows lie wholly below this master')
    parser.add_argument('--expect-clusters', type=int, help='number of full clusters')
    parser.add_argument('--free-kinds', action='store_true',
                        help='read the nets: a spare whose output has a load is used, and each kind is measured'
                             ' to its nearest free spare')
    parser.add_argument('--max-kind-distance', type=float, default=50.0, help='um, Manhattan, to a free spare')
    parser.add_argument('--reference', help='earlier DEF, or a figures file, whose kind figures are printed beside')
    parser.add_argument('--figures', help='file that the kind figures are written to')
    args = parser.parse_args()
    if args.region == 'band' and not args.band_below:
        parser.error('--region band needs --band-below')
    if (args.reference or args.figures) and not args.free_kinds:
        parser.error('--reference and --figures need --free-kinds')

    composition = parse_composition(args.cluster)
    pins = {} if args.free_kinds else None
    sites, macros = read_lef(args.lef, pins)
    design = Def(args.def_file, connectivity=args.free_kinds)
    if not design.rows:
        raise SystemExit(f'lattice: {design.path} has no ROW statement')
    failures = []

    # masters and blocks
    unknown = sorted({master for _, master, *_ in design.components if master not in macros})
    if unknown:
        raise SystemExit(f'lattice: {len(unknown)} masters of {design.path} are in no LEF, first {unknown[0]}')
    blocks = []
    for name, master, status, x, y, orient in design.components:
        if macros[master][0] != 'BLOCK':
            continue
        if status is None:
            raise SystemExit(f'lattice: block {name} is not placed')
        blocks.append((name, outline(design, macros, name, master, x, y, orient)))

    # spare clusters
    members = {}
    for name, master, status, x, y, orient in design.components:
        if not name.startswith('spare_'):
            continue
        cluster, separator, _ = name[len('spare_'):].partition('_')
        if not cluster or not separator:
            failures.append(f'{name} names no cluster')
            continue
        members.setdefault(cluster, []).append((name, master, status, x, y, orient))

    clusters = {}
    for cluster, cells in sorted(members.items()):
        reasons = []
        unplaced = [name for name, _, status, *_ in cells if status is None]
        if unplaced:
            reasons.append(f'{unplaced[0]} not placed')
        have = Counter(master for _, master, *_ in cells)
        for master in sorted(set(have) | set(composition)):
            difference = have[master] - composition.get(master, 0)
            if difference < 0:
                reasons.append(f'missing {-difference} {master}')
            elif difference > 0:
                reasons.append(f'{difference} extra {master}')
        outlines = [outline(design, macros, name, master, x, y, orient)
                    for name, master, status, x, y, orient in cells if status is not None]
        box = None
        spread = float('nan')
        if outlines:
            corners = np.array(outlines)
            box = (corners[:, 0].min(), corners[:, 1].min(), corners[:, 2].max(), corners[:, 3].max())
            spread = (box[2] - box[0]) + (box[3] - box[1])
            if spread > args.max_spread:
                reasons.append(f'spread {spread:.2f} um over {args.max_spread:g} um')
        clusters[cluster] = {'cells': len(cells), 'box': box, 'spread': spread, 'reasons': reasons}

    full = [name for name, cluster in clusters.items() if not cluster['reasons']]
    print(f'spare clusters: {len(clusters)} found, {len(full)} full, {len(clusters) - len(full)} not full'
          f' (each {args.cluster}, spread at most {args.max_spread:g} um)')
    print(f'{"cluster":12} {"cells":>5} {"centre x":>9} {"centre y":>9} {"spread":>7}  state')
    for name, cluster in clusters.items():
        box = cluster['box']
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) if box else (float('nan'), float('nan'))
        state = 'full' if not cluster['reasons'] else 'not full: ' + ', '.join(cluster['reasons'])
        print(f'{name:12} {cluster["cells"]:5} {centre[0]:9.3f} {centre[1]:9.3f} {cluster["spread"]:7.2f}  {state}')
    if args.expect_clusters is not None and len(full) != args.expect_clusters:
        failures.append(f'{len(full)} full clusters, expected {args.expect_clusters}')

    # rows of the region
    rows = design.rows
    if args.region == 'band':
        floors = [y for _, master, status, x, y, _ in design.components if master == args.band_below and status]
        if not floors:
            raise SystemExit(f'lattice: no placed instance of {args.band_below} bounds the band')
        rows = [row for row in rows if row_top(design, sites, row) <= min(floors)]
    site_x, site_y, owner = site_grid(design, sites, rows)
    usable = np.ones(site_x.size, dtype=bool)
    for _, (x0, y0, x1, y1) in blocks:
        usable &= ~((site_x >= x0 - args.halo) & (site_x <= x1 + args.halo)
                    & (site_y >= y0 - args.halo) & (site_y <= y1 + args.halo))
    print(f'sites: {int(usable.sum())} in {len(rows)} rows of region {args.region},'
          f' {int((~usable).sum())} under {len(blocks)} block halos of {args.halo:g} um left out')
    site_x = site_x[usable]
    site_y = site_y[usable]
    owner = owner[usable]

    # distance to the nearest full cluster
    if not site_x.size:
        failures.append('no usable site in the region')
    if not full:
        failures.append('no full spare cluster')
    if site_x.size and full:
        boxes = np.array([clusters[name]['box'] for name in full])
        distance, nearest = nearest_boxes(site_x, site_y, boxes)
        worst = int(distance.argmax())
        where = f'({site_x[worst]:.3f}, {site_y[worst]:.3f}) in {rows[owner[worst]][0]}'
        print(f'worst distance {distance[worst]:.2f} um at {where}, nearest full cluster {full[nearest[worst]]}')
        over = int((distance > args.max_distance).sum())
        edges = list(np.arange(0.0, args.max_distance, 5.0)) + [args.max_distance]
        counts, _ = np.histogram(distance[distance <= args.max_distance], bins=edges)
        print(f'{"distance um":>13} {"sites":>9}')
        for low, high, count in zip(edges, edges[1:], counts):
            print(f'{f"{low:g}-{high:g}":>13} {count:9}')
        print(f'{f"over {args.max_distance:g}":>13} {over:9}')
        if over:
            failures.append(f'{over} sites over {args.max_distance:g} um, the farthest {distance[worst]:.2f} um'
                            f' at {where} from cluster {full[nearest[worst]]}')

    if args.free_kinds:
        failures += free_kinds(args, design, pins, macros, composition, site_x, site_y, rows, owner)

    for failure in failures:
        print(f'lattice: {failure}')
    print('SPARE LATTICE ' + ('FAIL' if failures else 'PASS'))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
