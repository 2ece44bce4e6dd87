#!/usr/bin/env python3
import argparse
import sys

from spare_lattice import Def, read_lef, spare_usage


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True, help='routed DEF of the level')
    parser.add_argument('--lef', nargs='+', required=True, help='cell and macro LEFs, for pin directions')
    parser.add_argument('--table', help='spare-cell table, tab-separated')
    parser.add_argument('--leave-out', help='unused spares and tie cells, one instance name a line')
    args = parser.parse_args()
    if not args.table and not args.leave_out:
        parser.error('give --table, --leave-out or both')

    pins = {}
    read_lef(args.lef, pins)
    design = Def(args.def_file, connectivity=True)
    records = spare_usage(design, pins)
    if not records:
        raise SystemExit(f'spare table: {design.path} has no spare cell')
    unnamed = [name for name, record in records.items() if not record['cluster']]
    if unnamed:
        raise SystemExit(f'spare table: {unnamed[0]} names no cluster')
    placement = {name: (status, x, y) for name, _, status, x, y, _ in design.components}
    unplaced = [name for name in records if placement[name][0] is None]
    if unplaced:
        raise SystemExit(f'spare table: {unplaced[0]} is not placed')

    # a tie cell is used, and kept, while its net reaches a used spare
    left_out = [name for name, record in records.items() if not record['used']]
    if args.table:
        with open(args.table, 'w') as handle:
            handle.write('cluster\tinstance\tcell\tx\ty\tused\tnet\tloads\n')
            for name, record in records.items():
                _, x, y = placement[name]
                loads = ' '.join(f'PIN:{pin}' if instance == 'PIN' else f'{instance}/{pin}'
                                 for instance, pin in record['loads'])
                handle.write(f'{record["cluster"]}\t{name}\t{record["master"]}\t{x / design.units:.3f}'
                             f'\t{y / design.units:.3f}\t{"yes" if record["used"] else "no"}'
                             f'\t{",".join(record["nets"])}\t{loads}\n')
    if args.leave_out:
        with open(args.leave_out, 'w') as handle:
            handle.writelines(f'{name}\n' for name in left_out)

    clusters = {record['cluster'] for record in records.values()}
    used = [name for name, record in records.items() if record['used']]
    print(f'spare table: {len(records)} spare cells in {len(clusters)} clusters of {design.path.name},'
          f' {len(used)} used, {len(left_out)} left out')
    for name in used:
        record = records[name]
        loads = ' '.join(f'port {pin}' if instance == 'PIN' else f'{instance}/{pin}'
                         for instance, pin in record['loads'])
        print(f'used {name} {record["master"]}, net {",".join(record["nets"])}, loads {loads}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
