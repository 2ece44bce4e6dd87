#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) != 4:
        raise SystemExit('usage: drop_cluster.py DEF CLUSTER OUT')
    source, cluster, out = sys.argv[1:]
    prefix = f'spare_{cluster}_'
    with open(source, errors='replace') as handle:
        lines = handle.readlines()

    # pick a cluster at the edge of the lattice: an inner one is covered by its
    # four neighbours at exactly the pitch, so the lattice check still passes
    kept = []
    header = None
    dropped = 0
    inside = False
    statement = []
    for line in lines:
        words = line.split()
        if words[:1] == ['COMPONENTS']:
            inside = True
            header = len(kept)
        elif words[:2] == ['END', 'COMPONENTS']:
            inside = False
        elif inside and (words or statement):
            statement.append(line)
            if not line.rstrip().endswith(';'):
                continue
            if statement[0].split()[1].startswith(prefix):
                dropped += 1
            else:
                kept.extend(statement)
            statement = []
            continue
        kept.append(line)
    if header is None or not dropped:
        raise SystemExit(f'drop_cluster: {source} has no instance {prefix}*')

    declared = int(re.match(r'\s*COMPONENTS\s+(\d+)', kept[header]).group(1))
    kept[header] = f'COMPONENTS {declared - dropped} ;\n'
    with open(out, 'w') as handle:
        handle.writelines(kept)
    print(f'drop_cluster: {dropped} instances of cluster {cluster} left out of {out}')


if __name__ == '__main__':
    main()
