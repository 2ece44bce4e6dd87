#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) != 3:
        raise SystemExit('usage: drop_decaps.py DEF OUT')
    source, out = sys.argv[1:]
    with open(source, errors='replace') as handle:
        lines = handle.readlines()

    # the decaps go as a filler removal by class would take them
    kept = []
    header = None
    dropped = 0
    inside = False
    for line in lines:
        words = line.split()
        if words[:1] == ['COMPONENTS']:
            inside = True
            header = len(kept)
        elif words[:2] == ['END', 'COMPONENTS']:
            inside = False
        elif inside and len(words) > 2 and words[0] == '-' and words[2].startswith('DECAP'):
            dropped += 1
            continue
        kept.append(line)
    if header is None or not dropped:
        raise SystemExit(f'drop_decaps: {source} has no decap')
    declared = int(re.match(r'\s*COMPONENTS\s+(\d+)', kept[header]).group(1))
    kept[header] = f'COMPONENTS {declared - dropped} ;\n'
    with open(out, 'w') as handle:
        handle.writelines(kept)
    print(f'drop_decaps: {dropped} decaps left out of {out}')


if __name__ == '__main__':
    main()
