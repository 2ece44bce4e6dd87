#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / 'scripts'))
from spare_lattice import Def, outline, read_lef


def clock_pins(paths):
    clocks = set()
    macro = pin = None
    for path in paths:
        with open(path, errors='replace') as handle:
            for line in handle:
                words = line.replace(';', ' ').split()
                if words[:1] == ['MACRO'] and len(words) > 1:
                    macro = words[1]
                elif words[:1] == ['PIN'] and len(words) > 1:
                    pin = words[1]
                elif words == ['USE', 'CLOCK']:
                    clocks.add((macro, pin))
    return clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('source', help='routed DEF')
    parser.add_argument('out', help='DEF written with the spares used')
    parser.add_argument('--lef', nargs='+', required=True, help='cell and macro LEFs, for pin directions and sizes')
    parser.add_argument('--kind', required=True, help='master of the spares to use')
    point = parser.add_mutually_exclusive_group(required=True)
    point.add_argument('--at', nargs=2, type=float, metavar=('X', 'Y'), help='um')
    point.add_argument('--near', metavar='INSTANCE', help='the centre of this instance')
    parser.add_argument('--radius', type=float, required=True, help='um, Manhattan, to the spare outline')
    args = parser.parse_args()

    pins = {}
    _, macros = read_lef(args.lef, pins)
    design = Def(args.source, connectivity=True)
    if args.kind not in pins:
        raise SystemExit(f'use_spares: no LEF gives the pins of {args.kind}')
    outputs = sorted(pin for pin, direction in pins[args.kind].items() if direction == 'OUTPUT')
    if len(outputs) != 1:
        raise SystemExit(f'use_spares: {args.kind} has {len(outputs)} output pins, not one')

    if args.near:
        found = [component for component in design.components if component[0] == args.near]
        if not found or found[0][2] is None:
            raise SystemExit(f'use_spares: {args.source} has no placed instance {args.near}')
        x0, y0, x1, y1 = outline(design, macros, *found[0][:2], *found[0][3:])
        args.at = [(x0 + x1) / 2, (y0 + y1) / 2]

    # the spares of the kind around the point
    chosen = []
    for name, master, status, x, y, orient in design.components:
        if not name.startswith('spare_') or master != args.kind or status is None:
            continue
        x0, y0, x1, y1 = outline(design, macros, name, master, x, y, orient)
        distance = max(x0 - args.at[0], 0, args.at[0] - x1) + max(y0 - args.at[1], 0, args.at[1] - y1)
        if distance <= args.radius:
            chosen.append((name, (x0 + x1) / 2, (y0 + y1) / 2))
    if not chosen:
        raise SystemExit(f'use_spares: no placed {args.kind} spare within {args.radius:g} um of {tuple(args.at)}')

    # data input pins of the other cells, by the place of their cell
    clocks = clock_pins(args.lef)
    masters = {name: master for name, master, *_ in design.components}
    places = {name: (x / design.units, y / design.units) for name, _, status, x, y, _ in design.components if status}
    inputs = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            if instance == 'PIN' or instance.startswith('spare_') or instance not in places:
                continue
            if pins.get(masters[instance], {}).get(pin) == 'INPUT' and (masters[instance], pin) not in clocks:
                inputs.setdefault(instance, []).append((pin, net))
    candidates = sorted(inputs)
    where = np.array([places[name] for name in candidates])
    taken = np.zeros(len(candidates), dtype=bool)

    # each spare takes over one input of the nearest other cell, as a metal fix moves a load to a new gate
    moves = []
    for name, x, y in chosen:
        distance = np.abs(where[:, 0] - x) + np.abs(where[:, 1] - y)
        distance[taken] = np.inf
        index = int(distance.argmin())
        if not np.isfinite(distance[index]):
            raise SystemExit('use_spares: no input pin left to move')
        taken[index] = True
        pin, net = sorted(inputs[candidates[index]])[0]
        moves.append((name, candidates[index], pin, net))

    removals = {}
    for name, instance, pin, net in moves:
        removals.setdefault(net, []).append(re.compile(r'\(\s+' + re.escape(instance) + r'\s+' + re.escape(pin)
                                                       + r'\s+\)'))
    lines = Path(args.source).read_text(errors='replace').splitlines(keepends=True)
    written = []
    section = None
    net = None
    removed = 0
    for line in lines:
        words = line.split()
        if words[:1] == ['NETS']:
            section = 'NETS'
            line = f'NETS {int(words[1]) + len(moves)} ;\n'
        elif words[:2] == ['END', 'NETS']:
            for name, instance, pin, _ in moves:
                written.append(f'    - {name}_{outputs[0]} ( {name} {outputs[0]} ) ( {instance} {pin} )'
                               ' + USE SIGNAL ;\n')
            section = None
        elif section == 'NETS':
            if words[:1] == ['-']:
                net = words[1]
            for pattern in removals.get(net, ()):
                line, count = pattern.subn('', line)
                removed += count
        written.append(line)
    if removed != len(moves):
        raise SystemExit(f'use_spares: moved {removed} of {len(moves)} input pins')
    Path(args.out).write_text(''.join(written))
    print(f'use_spares: {len(moves)} {args.kind} within {args.radius:g} um of ({args.at[0]:g}, {args.at[1]:g})'
          f' take a load in {args.out}')
    for name, instance, pin, net in moves:
        print(f'{name} drives {instance}/{pin}, taken from net {net}')


if __name__ == '__main__':
    main()
