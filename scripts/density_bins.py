#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

from spare_lattice import Def, read_lef

PHYSICAL = re.compile(r'^(FILLER|DECAP|TAPCELL)')


def bins(design, macros, size):
    scale = design.units
    area = defaultdict(float)
    for name, master, status, x, y, orient in design.components:
        cell_class, cell_size = macros.get(master, (None, None))
        if x is None or cell_size is None or cell_class == 'BLOCK' or PHYSICAL.match(master):
            continue
        width, height = cell_size
        key = (int(x / scale // size), int(y / scale // size))
        area[key] += width * height
    return area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--before', required=True, help='DEF of the start database')
    parser.add_argument('--after', required=True, help='DEF of the final database')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--bin', type=float, default=10.0, help='bin edge in um')
    parser.add_argument('--count', type=int, default=5)
    args = parser.parse_args()

    sites, macros = read_lef(args.lef)
    before = bins(Def(args.before), macros, args.bin)
    after = bins(Def(args.after), macros, args.bin)
    full = args.bin * args.bin
    print(f'standard-cell area per {args.bin:g} um bin, fillers, decaps and taps left out, densest after first')
    print(f'{"bin x um":>9} {"bin y um":>9} {"before %":>9} {"after %":>8}')
    for key in sorted(after, key=lambda key: -after[key])[:args.count]:
        print(f'{key[0] * args.bin:9.0f} {key[1] * args.bin:9.0f} {100 * before.get(key, 0) / full:9.1f} {100 * after[key] / full:8.1f}')
    print(f'densest before {100 * max(before.values()) / full:.1f}%, after {100 * max(after.values()) / full:.1f}%')
    return 0


if __name__ == '__main__':
    sys.exit(main())
