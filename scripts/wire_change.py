#!/usr/bin/env python3
"""The wires that a metal-only change adds and removes, read from the DEF before and after it.

Each net's regular wiring is taken apart into its elements (a segment, a via or a patch, one for each ROUTED or
NEW statement) and the two DEFs' elements are compared net by net. The report gives the nets changed, the layers
on which any element differs (the masks), the wire added and removed on each routing layer (segment length along
its axis, in um), the vias and patches added and removed, and each net's new wire. Special wiring is not read.
A statement that can't be read stops the script.
"""
import argparse
import collections
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def read_nets(path):
    """Net name -> list of statements (token lists) of its regular wiring, and the DEF's units per micron."""
    nets = {}
    units = None
    in_nets = False
    current = None
    buffer = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            if stripped.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if stripped.startswith("END NETS"):
                break
            buffer.append(stripped)
            if stripped.endswith(";"):
                text = " ".join(buffer)
                buffer = []
                match = re.match(r"-\s+(\S+)", text)
                if not match:
                    raise SystemExit(f"wire_change: {path}: a net entry that can't be read: {text[:120]}")
                current = match.group(1)
                nets[current] = statements(text, path, current)
    if units is None:
        raise SystemExit(f"wire_change: {path} has no UNITS DISTANCE MICRONS")
    if not in_nets:
        raise SystemExit(f"wire_change: {path} has no NETS section")
    return nets, units


def statements(text, path, net):
    """The ROUTED and NEW statements of a net entry, as lists of tokens; FIXED or COVER wiring stops the script."""
    parts = re.split(r"\+\s+(?=[A-Z])", text)
    found = []
    for part in parts:
        words = part.split()
        if not words:
            continue
        if words[0] in ("FIXED", "COVER", "NOSHIELD"):
            raise SystemExit(f"wire_change: {path}: net {net} has {words[0]} wiring, which is not read")
        if words[0] != "ROUTED":
            continue
        body = part[len("ROUTED"):].rstrip(" ;")
        for statement in re.split(r"\bNEW\b", body):
            statement = statement.strip()
            if statement:
                found.append(statement)
    return found


def element(statement, path, net):
    """(kind, layer, key, length): a statement's element with its absolute points."""
    words = statement.split()
    layer = words[0]
    rest = statement[len(layer):]
    points = []
    last = None
    position = 0
    for match in POINT.finditer(rest):
        x, y, extension = match.groups()
        x = last[0] if x == "*" else int(x)
        y = last[1] if y == "*" else int(y)
        last = (x, y)
        points.append((x, y, extension))
        position = match.end()
    tail = rest[position:].split()
    head = rest[:rest.find("(")].split() if "(" in rest else rest.split()
    if head and head[0] == "TAPER":
        head = head[1:]
    if head:
        raise SystemExit(f"wire_change: {path}: net {net}: statement that can't be read: {statement}")
    if tail and tail[0] == "RECT":
        numbers = re.findall(r"-?\d+", " ".join(tail[1:]))
        if len(numbers) != 4 or len(points) != 1:
            raise SystemExit(f"wire_change: {path}: net {net}: patch that can't be read: {statement}")
        return ("patch", layer, (layer, points[0][:2], tuple(int(n) for n in numbers)), 0)
    if tail and len(tail) == 1 and len(points) == 1:
        return ("via", tail[0], (layer, points[0][:2], tail[0]), 0)
    if tail:
        raise SystemExit(f"wire_change: {path}: net {net}: statement that can't be read: {statement}")
    if len(points) < 2:
        raise SystemExit(f"wire_change: {path}: net {net}: a wire of {len(points)} points: {statement}")
    length = sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(points, points[1:]))
    return ("segment", layer, (layer, tuple(p[:2] for p in points), tuple(p[2] for p in points)), length)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True, help="DEF before the change")
    parser.add_argument("--after", required=True, help="DEF after it")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF, for each via's cut layer")
    args = parser.parse_args()

    cuts = {}
    for lef in args.lef:
        name = None
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "VIA":
                    name = words[1]
                elif name and len(words) >= 2 and words[0] == "LAYER" and re.match(r"V\d+$", words[1].rstrip(";")):
                    cuts[name] = words[1].rstrip(";")
                elif name and words[:2] == ["END", name]:
                    name = None
    if not cuts:
        raise SystemExit("wire_change: the LEF files name no via")

    before, units = read_nets(args.before)
    after, units_after = read_nets(args.after)
    if units != units_after:
        raise SystemExit("wire_change: the two DEFs have different units")

    added = collections.Counter()
    removed = collections.Counter()
    masks = set()
    changed = []
    new_wire = {}
    for net in sorted(set(before) | set(after)):
        old = collections.Counter()
        new = collections.Counter()
        details = {}
        for path, source, counter in ((args.before, before.get(net, []), old), (args.after, after.get(net, []), new)):
            for statement in source:
                kind, layer, key, length = element(statement, path, net)
                counter[key] += 1
                details[key] = (kind, layer, length)
        if old == new:
            continue
        changed.append(net)
        length_added = 0
        for counter, sign in ((new - old, added), (old - new, removed)):
            for key, count in counter.items():
                kind, layer, length = details[key]
                if kind == "via":
                    if layer not in cuts:
                        raise SystemExit(f"wire_change: via {layer} of net {net} is in no LEF")
                    cut = cuts[layer]
                    lower = "M" + cut[1:]
                    upper = "M" + str(int(cut[1:]) + 1)
                    masks.update((cut, lower, upper))
                    sign[(cut, "vias")] += count
                else:
                    masks.add(layer)
                    sign[(layer, "um" if kind == "segment" else "patches")] += (length / units if kind == "segment" else 1) * count
                if kind == "segment" and sign is added:
                    length_added += length / units * count
        new_wire[net] = length_added

    order = lambda name: (int(re.sub(r"\D", "", name) or 0) * 2 + (1 if name.startswith("V") else 0))
    print(f"nets changed {len(changed)}")
    print(f"masks {' '.join(sorted(masks, key=order))}")
    print("layer\tkind\tadded\tremoved")
    for key in sorted(set(added) | set(removed), key=lambda k: (order(k[0]), k[1])):
        print(f"{key[0]}\t{key[1]}\t{added[key]:.3f}\t{removed[key]:.3f}")
    if new_wire:
        net, length = max(new_wire.items(), key=lambda item: item[1])
        print(f"longest new wire {length:.3f} um on {net}")
    print("net\tnew_wire_um")
    for net in changed:
        print(f"{net}\t{new_wire[net]:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
