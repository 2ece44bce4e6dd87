import argparse
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw a routed level with its cells coloured by unit.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="cell, SRAM and partition LEFs")
parser.add_argument("--view", choices=("whole", "band"), default="whole")
parser.add_argument("--out", required=True)
args = parser.parse_args()
started = time.time()


def fail(message):
    sys.exit(f"picture: {message}")


# units, matched by instance name in this order; the one without a pattern takes the port buffers
UNITS = {
    "ulc_pol": [
        ("input buffer", "u_in", r"u_in", "#253494"),
        ("sequencer", "u_seq", r"u_seq", "#bcbd22"),
        ("state and SRAM port", "u_state", r"u_state", "#ff7f0e"),
        ("multiplier pool", "u_track.g_slot*.u_cmul", r"u_track\.g_slot\[\d+\]\.u_cmul", "#17becf"),
        ("reciprocal", "u_track.u_recip", r"u_track\.u_recip", "#9467bd"),
        ("tracker", "u_track", r"u_track", "#2ca02c"),
        ("beam", "u_beam", r"u_beam", "#d62728"),
        ("ring node", "u_ring", r"u_ring", "#8c564b"),
        ("reset", "u_rst_sync", r"u_rst_sync", "#e377c2"),
    ],
    "ulc_top": [
        ("beam pipes", "u_bm_pipe0-3", r"u_bm_pipe\d", "#253494"),
        ("aligners", "u_group*.u_align", r"u_group\d\.u_align", "#bcbd22"),
        ("correlators", "u_group*.u_corr", r"u_group\d\.u_corr", "#ff7f0e"),
        ("solvers", "u_group*.u_solve", r"u_group\d\.u_solve", "#9467bd"),
        ("combiners", "u_group*.u_comb", r"u_group\d\.u_comb", "#d62728"),
        ("multipliers, pair registers", "u_group*.u_cmul, u_group*", r"u_group\d(\.u_cmul)?", "#17becf"),
        ("ring", "u_ring, u_ring_ret", r"u_ring(_ret)?", "#8c564b"),
        ("reset", "u_reset_sync", r"u_reset_sync", "#e377c2"),
        ("port buffers", "ports to u_pol*", None, "#2ca02c"),
    ],
}
UNASSIGNED = ("clock and scan enable trees, unassigned", "#c8c8c8")
PIN_GROUPS = [
    ("front end", r"fe\d?_\w+", "#1f3f7a"),
    ("beam", r"bm_\w+", "#a01818"),
    ("fronthaul", r"fh\d_\w+", "#6a2c91"),
    ("ring", r"ring_(in|out)\w*", "#6b4423"),
    ("scan", r"scan_\w+", "#505050"),
    ("clock and reset", r"clk|rst_n|ring_clk|ring_rst_n", "#202020"),
]
CLOCK_PINS = {"CLK", "clk", "ring_clk"}
ENABLE_PINS = {"SE", "scan_en"}
SCAN_PINS = {"SI", "scan_in"}

# cell, SRAM and partition sizes and pin directions
macros = {}
for path in args.lef:
    macro = pin = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["MACRO"]:
            name = words[1]
            macro = macros.setdefault(name, {"size": None, "class": None, "pins": {}})
        elif macro is None:
            continue
        elif words[:1] == ["SIZE"]:
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[:1] == ["CLASS"] and pin is None:
            macro["class"] = words[1].rstrip(";")
        elif words[:1] == ["PIN"]:
            pin = re.sub(r"\[\d+\]$", "", words[1])
        elif words[:1] == ["DIRECTION"] and pin:
            macro["pins"][pin] = words[1].rstrip(";")
        elif words[:1] == ["END"] and pin and len(words) > 1 and re.sub(r"\[\d+\]$", "", words[1]) == pin:
            pin = None
        elif words[:1] == ["END"] and words[1:2] == [name]:
            macro = None

# placement and pins
text = Path(args.def_file).read_text()
design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
dbu_per_micron = re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)", text, re.M)
components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
pins_section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
if not (design and die and dbu_per_micron and components and pins_section):
    fail(f"{args.def_file} lacks its design, die area, units, components or pins")
level = design.group(1)
if level not in UNITS:
    fail(f"no units are known for {level}")
dbu = int(dbu_per_micron.group(1))
die_box = db.DBox(*(int(value) / dbu for value in die.groups()))
del text

placed = {}
for match in re.finditer(r"-\s+(\S+)\s+(\S+)([^;]*);", components.group(1)):
    name, master, rest = match.group(1).replace("\\", ""), match.group(2), match.group(3)
    place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", rest)
    if master not in macros or macros[master]["size"] is None:
        fail(f"{master} of {name} is in none of the LEFs")
    if not place:
        fail(f"{name} is not placed")
    width, height = macros[master]["size"]
    if place.group(3) in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = int(place.group(1)) / dbu, int(place.group(2)) / dbu
    placed[name] = (master, db.DBox(x, y, x + width, y + height))

ports = []
for match in re.finditer(r"-\s+(\S+)([^;]*);", pins_section.group(1)):
    rest = match.group(2)
    if re.search(r"\+\s*USE\s+(POWER|GROUND)", rest):
        continue
    place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
    if not place:
        fail(f"pin {match.group(1)} is not placed")
    ports.append((match.group(1).replace("\\", ""), int(place.group(1)) / dbu, int(place.group(2)) / dbu))
if not ports:
    fail(f"{args.def_file} has no signal pins")

# netlist
text = Path(args.netlist).read_text()
header = re.search(r"^\s*module\s+\S+\s*\(.*?\);", text, re.M | re.S)
if not header:
    fail(f"{args.netlist} has no module")
statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);[ \t]*$", re.M | re.S)
connection = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|\\\S+|[^\s()]*)\s*\)", re.S)
instances = {}
for match in statement.finditer(text, header.end()):
    master, name = match.group(1), match.group(2).lstrip("\\")
    if master not in macros:
        fail(f"{master} of {name} in the netlist is in none of the LEFs")
    pins = []
    for pin, nets in connection.findall(match.group(3)):
        for net in nets.strip("{}").split(","):
            net = net.strip().lstrip("\\")
            if net:
                pins.append((pin, net))
    instances[name] = (master, pins)
del text
if not instances:
    fail(f"{args.netlist} has no instances")
missing = [name for name in instances if name not in placed]
if missing:
    fail(f"{len(missing)} netlist instances are not in the DEF, such as {missing[0]}")

driver = {}
loads = defaultdict(list)
fanin = defaultdict(list)
fanout = defaultdict(list)
clock_nets = set()
enable_nets = set()
for name, (master, pins) in instances.items():
    directions = macros[master]["pins"]
    for pin, net in pins:
        if pin not in directions:
            fail(f"{master} has no pin {pin}")
        if directions[pin] == "OUTPUT":
            driver[net] = name
            fanout[name].append(net)
        elif pin in CLOCK_PINS:
            clock_nets.add(net)
        elif pin in ENABLE_PINS:
            enable_nets.add(net)
        elif pin not in SCAN_PINS:
            loads[net].append(name)
            fanin[name].append(net)
cells = [name for name, (master, _) in instances.items() if macros[master]["class"] == "CORE"]
is_cell = set(cells)

# named registers, clock gates and SRAMs; every cell is owned by an instance such as u_group0.u_solve
units = UNITS[level]
rules = [(re.compile(f"({pattern})[./]"), index) for index, (_, _, pattern, _) in enumerate(units) if pattern]
owner = {}
unit_of = {}
unknown = Counter()

# spare cells, where a layout has them, are a unit of their own in black
spares = [name for name in instances if name.startswith("spare_")]
if spares:
    units = units + [("spare cells", "spare_*", "spare_", "#000000")]
    unit_of["spares"] = len(units) - 1
    for name in spares:
        owner[name] = "spares"
for name in instances:
    if "." not in name and "/" not in name or name in owner:
        continue
    for rule, index in rules:
        match = rule.match(name)
        if match:
            owner[name] = match.group(1)
            unit_of[match.group(1)] = index
            break
    else:
        unknown[re.split(r"[./]", name)[0]] += 1
seeds = set(owner)

# the clock and scan enable trees serve every unit, so their buffers stay out of the walk and grey; hold and
# repair buffers on data paths are walked like logic
tree_cells = set()
for nets in (clock_nets, enable_nets):
    pending = list(nets)
    while pending:
        cell = driver.get(pending.pop())
        if cell is None or cell in seeds or cell in tree_cells:
            continue
        tree_cells.add(cell)
        pending.extend(fanin[cell])


def walk(start, step):
    """Breadth-first from the given cells; a cell takes the most common owner of the cells that reach it first."""
    frontier = list(start)
    while frontier:
        votes = defaultdict(Counter)
        for cell in frontier:
            for neighbour in step(cell):
                if neighbour in is_cell and neighbour not in owner and neighbour not in tree_cells:
                    votes[neighbour][owner[cell]] += 1
        for cell, count in votes.items():
            owner[cell] = min(count, key=lambda key: (-count[key], key))
        frontier = list(votes)


def drivers_of(cell):
    return [driver[net] for net in fanin[cell] if net in driver]


def loads_of(cell):
    return [load for net in fanout[cell] for load in loads[net]]


# back from register inputs, then forward from outputs
walk(seeds, drivers_of)
walk(list(owner), loads_of)

# port buffers
port_unit = next((index for index, entry in enumerate(units) if entry[2] is None), None)
if port_unit is not None:
    start = set()
    for name, _, _ in ports:
        start.update(loads.get(name, []))
        start.add(driver.get(name))
    start = [cell for cell in start if cell in is_cell and cell not in owner and cell not in tree_cells]
    for cell in start:
        owner[cell] = "ports"
    unit_of["ports"] = port_unit
    walk(start, lambda cell: drivers_of(cell) + loads_of(cell))

unit = {name: unit_of[key] for name, key in owner.items()}
counts = Counter(unit.get(name) for name in cells)
print(f"picture: {level}, {len(cells)} cells, {len(tree_cells)} in the clock and scan enable trees")
for index, (label, names, _, _) in enumerate(units):
    print(f"picture:   {label:30s} {names:28s} {counts[index]:7d}")
print(f"picture:   {'unassigned':30s} {'':28s} {counts[None]:7d} ({100 * counts[None] / len(cells):.1f}%)")
for prefix, count in unknown.items():
    print(f"picture: warning, {count} cells under {prefix} match no unit")

# views
# the bitmap font has a fixed size in pixels, so labels are laid out in pixels and converted with the scale
CHAR_WIDTH = {0: 8, 1: 9}
LINE_HEIGHT = {0: 14, 1: 16}
TICK = 6
GAP = 4
partitions = {name: box for name, (master, box) in placed.items() if master in UNITS}
srams = {name: box for name, (master, box) in placed.items() if macros[master]["class"] == "BLOCK" and master not in UNITS}
if args.view == "whole":
    windows = [die_box]
    settings = {"ulc_pol": {"scale": 7.0, "font": 1, "names": True, "detail": True},
                "ulc_top": {"width": 800, "font": 0, "names": False, "detail": False}}[level]
else:
    if not partitions:
        fail(f"{level} has no partitions above a band")
    settings = {"scale": 7.5, "font": 1, "names": True, "detail": True}
char_width = CHAR_WIDTH[settings["font"]]
line_height = LINE_HEIGHT[settings["font"]]


def text_size(string):
    lines = string.split("\n")
    return max(len(line) for line in lines) * char_width, len(lines) * line_height


def side_of(x, y):
    distances = {"west": x - die_box.left, "east": die_box.right - x, "south": y - die_box.bottom, "north": die_box.top - y}
    return min(distances, key=distances.get)


def real_sides(window):
    return [side for side, inside, edge in (("north", window.top, die_box.top), ("south", window.bottom, die_box.bottom),
                                             ("east", window.right, die_box.right), ("west", window.left, die_box.left))
            if abs(inside - edge) < 1e-6]


def label_of(group, stems):
    """The group's name, with its pins (ring_in*, ring_out*) or the prefix that they share (fe_*)."""
    short = [stem for stem in stems if not any(stem != other and stem.startswith(other) for other in stems)]
    shared = short[0]
    for stem in short[1:]:
        while not stem.startswith(shared):
            shared = shared[:-1]
    if len(short) <= 2:
        names = ", ".join(stem + ("*" if any(other.startswith(stem + "_") for other in stems) else "") for stem in short)
    else:
        names = shared + "*"
    return f"{PIN_GROUPS[group][0]} ({names})" if settings["names"] else PIN_GROUPS[group][0]


def runs_on(window, side):
    """Runs of pins of one group along one edge of the window, each with its span and label."""
    along = 0 if side in ("north", "south") else 1
    found = []
    for name, x, y in ports:
        if side_of(x, y) != side or not window.enlarged(0.5, 0.5).contains(db.DPoint(x, y)):
            continue
        stem = re.sub(r"\[\d+\]$", "", name)
        group = next((index for index, (_, pattern, _) in enumerate(PIN_GROUPS) if re.fullmatch(pattern, stem)), None)
        if group is None:
            fail(f"pin {name} is in no pin group")
        found.append(((x, y)[along], group, stem))
    runs = []
    for position, group, stem in sorted(found):
        if runs and runs[-1]["group"] == group and position - runs[-1]["high"] < 8.0:
            runs[-1]["high"] = position
            runs[-1]["pins"].append(position)
            if stem not in runs[-1]["stems"]:
                runs[-1]["stems"].append(stem)
        else:
            runs.append({"group": group, "low": position, "high": position, "pins": [position], "stems": [stem]})
    for run in runs:
        run["label"] = label_of(run["group"], run["stems"])
        run["centre"] = (run["low"] + run["high"]) / 2
    return runs


def side_margin(window, side):
    runs = runs_on(window, side) if side in real_sides(window) else []
    return TICK + 32 + max(text_size(run["label"])[0] for run in runs) + 8 if runs else 4


# the band is cut where its halves come out about as wide with their labels, clear of the pins and SRAMs
if args.view == "band":
    band_top = min(box.bottom for box in partitions.values()) + 6.0
    best = None
    for split in range(round(die_box.center().x) - 60, round(die_box.center().x) + 61):
        if any(abs(x - split) < 3.0 for _, x, y in ports if y < die_box.bottom + 1.0):
            continue
        if any(box.left - 1.0 < split < box.right + 1.0 for box in srams.values()):
            continue
        halves = [db.DBox(die_box.left, die_box.bottom, split, band_top), db.DBox(split, die_box.bottom, die_box.right, band_top)]
        width = max(half.width() * settings["scale"] + side_margin(half, "east") + side_margin(half, "west") for half in halves)
        if best is None or width < best[0]:
            best = (width, halves)
    if best is None:
        fail("no place to cut the band")
    windows = best[1]

panels = []
for window in windows:
    panels.append({"window": window, "runs": {side: runs_on(window, side) for side in real_sides(window)},
                   "margins": {"north": 4, "south": 4, "east": side_margin(window, "east"), "west": side_margin(window, "west")}})
if "scale" in settings:
    pixel = 1.0 / settings["scale"]
else:
    spare = settings["width"] - max(panel["margins"]["east"] + panel["margins"]["west"] for panel in panels)
    pixel = max(window.width() for window in windows) / spare


def stack_rows(runs, right):
    """Rows of the north or south labels: each text starts at its leader, and no leader crosses a text."""
    rows = []
    for run in sorted(runs, key=lambda run: -run["centre"]):
        anchor = run["centre"] / pixel
        width = text_size(run["label"])[0]
        start = anchor if anchor + width <= right else anchor - width
        span = (start - GAP, start + width + GAP)
        row = 0
        while any((other["row"] == row and other["span"][0] < span[1] and span[0] < other["span"][1])
                  or (other["row"] < row and other["span"][0] <= anchor <= other["span"][1])
                  or (other["row"] > row and span[0] <= other["anchor"] <= span[1]) for other in rows):
            row += 1
        rows.append({"run": run, "row": row, "anchor": anchor, "start": start, "span": span})
    return rows


for panel in panels:
    for side in ("north", "south"):
        if panel["runs"].get(side):
            panel[side] = stack_rows(panel["runs"][side], panel["window"].right / pixel + panel["margins"]["east"])
            rows = max(label["row"] for label in panel[side]) + 1
            panel["margins"][side] = TICK + 8 + rows * (line_height + 4) + GAP

# densest 20 um square of each instance
spots = {}
for window in windows:
    grids = defaultdict(Counter)
    for name in cells:
        key = owner.get(name)
        centre = placed[name][1].center()
        if key and key != "ports" and window.contains(centre):
            grids[key][(int((centre.x - window.left) // 4), int((centre.y - window.bottom) // 4))] += 1
    for key, grid in grids.items():
        total = sum(grid.values())
        _, (column, row) = max((sum(grid.get((column + i, row + j), 0) for i in range(-2, 3) for j in range(-2, 3)), (column, row))
                               for column, row in grid)
        if key not in spots or total > spots[key][0]:
            spots[key] = (total, window, db.DPoint(window.left + 4 * column + 2, window.bottom + 4 * row + 2))

# layers in drawing order
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(level)
styles = [("core", 0xf6f6f6, None, 1), ("edge", 0x404040, None, 0), ("unassigned", int(UNASSIGNED[1][1:], 16), None, 0)]
styles += [(f"unit{index}", int(value[1:], 16), None, 0) for index, (_, _, _, value) in enumerate(units)]
styles += [("halo", 0x202020, None, 0)] + [(f"mark{index}", int(value[1:], 16), None, 0) for index, (_, _, _, value) in enumerate(units)]
styles += [("sram", 0xe4e4e4, 0x303030, 1), ("partition", 0xdfe6f0, 0x303030, 1), ("tag", 0xffffff, 0x303030, 1)]
styles += [(f"pins{index}", int(value[1:], 16), None, 0) for index, (_, _, value) in enumerate(PIN_GROUPS)]
styles += [("leader", 0x606060, None, 0), ("text", 0x000000, None, 0)]
layers = {name: layout.layer(number + 1, 0) for number, (name, _, _, _) in enumerate(styles)}


def shapes(name):
    return top.shapes(layers[name])


def add_text(string, x, y, halign, valign):
    text = db.DText(string, db.DTrans(db.DVector(x, y)))
    text.halign = halign
    text.valign = valign
    shapes("text").insert(text)


def unit_layer(name):
    index = unit.get(name)
    return "unassigned" if index is None else f"unit{index}"


# panels from the top down
canvas_width = max(panel["window"].width() + (panel["margins"]["east"] + panel["margins"]["west"]) * pixel for panel in panels)
cursor = 0.0
for panel in panels:
    window = panel["window"]
    margins = panel["margins"]
    cursor -= margins["north"] * pixel
    shift = db.DVector(margins["west"] * pixel - window.left, cursor - window.top)
    cursor -= window.height() + (margins["south"] + 3 * GAP) * pixel
    frame = window.moved(shift)
    shapes("core").insert(frame)
    edge = 1.5 * pixel
    for side in real_sides(window):
        shapes("edge").insert({"north": db.DBox(frame.left, frame.top - edge, frame.right, frame.top),
                               "south": db.DBox(frame.left, frame.bottom, frame.right, frame.bottom + edge),
                               "east": db.DBox(frame.right - edge, frame.bottom, frame.right, frame.top),
                               "west": db.DBox(frame.left, frame.bottom, frame.left + edge, frame.top)}[side])

    for name in cells:
        box = placed[name][1] & window
        if box.width() > 0 and box.height() > 0:
            shapes(unit_layer(name)).insert(box.moved(shift))

    # a unit of a few cells would vanish among the others, so its cells are drawn larger
    for name in cells:
        index = unit.get(name)
        box = placed[name][1] & window
        if index is None or counts[index] >= 64 or box.width() <= 0 or box.height() <= 0:
            continue
        if settings["detail"]:
            shapes("halo").insert(box.moved(shift).enlarged(2 * pixel, 2 * pixel))
        shapes(f"mark{index}").insert(box.moved(shift).enlarged(pixel, pixel))

    taken = []
    for group, kind in ((srams, "sram"), (partitions, "partition")):
        for name, box in group.items():
            box = box & window
            if box.width() <= 0 or box.height() <= 0:
                continue
            box = box.moved(shift)
            taken.append(box)
            shapes(kind).insert(box)
            for string in (name, name.replace(".", ".\n")):
                width, height = text_size(string)
                if (width + 4) * pixel < box.width() and (height + 4) * pixel < box.height():
                    add_text(string, box.center().x, box.center().y, db.HAlign.HAlignCenter, db.VAlign.VAlignCenter)
                    break

    # instance names
    for key, (count, home, spot) in sorted(spots.items(), key=lambda item: -item[1][0]):
        if not settings["detail"] or home is not window:
            continue
        width, height = text_size(key)
        width, height = (width + 6) * pixel, (height + 2) * pixel
        centre = spot + shift
        for dy, dx in ((dy, dx) for dy in (0, 1, -1, 2, -2, 3, -3) for dx in (0, 0.5, -0.5, 1, -1)):
            box = db.DBox(centre.x - width / 2, centre.y - height / 2, centre.x + width / 2, centre.y + height / 2)
            box = box.moved(db.DVector(dx * width, dy * height))
            if frame.contains(box.p1) and frame.contains(box.p2) and not any(box.overlaps(other) for other in taken):
                break
        else:
            print(f"picture: no room for the name of {key}")
            continue
        taken.append(box)
        shapes("tag").insert(box)
        add_text(key, box.center().x, box.center().y, db.HAlign.HAlignCenter, db.VAlign.VAlignCenter)

    # pins, brackets and leaders
    half = max(0.012, 0.6 * pixel)
    for side, runs in panel["runs"].items():
        sign = 1 if side in ("north", "east") else -1
        edge = {"north": frame.top, "south": frame.bottom, "east": frame.right, "west": frame.left}[side]
        bracket = edge + sign * TICK * pixel
        across = sorted((edge, bracket + sign * 1.5 * pixel))
        for run in runs:
            pins = shapes(f"pins{run['group']}")
            offset = shift.x if side in ("north", "south") else shift.y
            for position in run["pins"] + [None]:
                low, high = (run["low"] + offset - half, run["high"] + offset + half) if position is None else \
                    (position + offset - half, position + offset + half)
                ends = sorted((bracket, bracket + sign * 1.5 * pixel)) if position is None else across
                if side in ("north", "south"):
                    pins.insert(db.DBox(low, ends[0], high, ends[1]))
                else:
                    pins.insert(db.DBox(ends[0], low, ends[1], high))

        if side in ("north", "south"):
            for label in panel[side]:
                run = label["run"]
                x = run["centre"] + shift.x
                end = bracket + sign * (8 + label["row"] * (line_height + 4)) * pixel
                shapes("leader").insert(db.DPath([db.DPoint(x, bracket), db.DPoint(x, end)], pixel))
                left = label["start"] == label["anchor"]
                add_text(run["label"], (label["start"] + (0 if left else text_size(run["label"])[0])) * pixel + shift.x, end,
                         db.HAlign.HAlignLeft if left else db.HAlign.HAlignRight,
                         db.VAlign.VAlignBottom if sign > 0 else db.VAlign.VAlignTop)
            continue

        # east and west labels in a column
        spacing = (line_height + 2) * pixel
        order = sorted(runs, key=lambda run: -run["centre"])
        heights = []
        for run in order:
            wanted = run["centre"] + shift.y
            heights.append(min(wanted, heights[-1] - spacing) if heights else wanted)
        floor = frame.bottom - margins["south"] * pixel + spacing / 2
        if heights and heights[-1] < floor:
            heights = [height + floor - heights[-1] for height in heights]
        for run, height in zip(order, heights):
            y = run["centre"] + shift.y
            knee, end = bracket + sign * 10 * pixel, bracket + sign * 20 * pixel
            points = [(bracket, y), (knee, y), (end, height), (end + sign * 4 * pixel, height)]
            shapes("leader").insert(db.DPath([db.DPoint(px, py) for px, py in points], pixel))
            add_text(run["label"], end + sign * 6 * pixel, height,
                     db.HAlign.HAlignLeft if sign > 0 else db.HAlign.HAlignRight, db.VAlign.VAlignCenter)

# legend
entries = [(f"{label} ({names})" if settings["names"] else label, f"unit{index}") for index, (label, names, _, _) in enumerate(units)]
entries.append((UNASSIGNED[0], "unassigned"))
for columns in range(len(entries), 0, -1):
    rows = -(-len(entries) // columns)
    widths = [max(text_size(label)[0] for label, _ in entries[start:start + rows]) + 40 for start in range(0, len(entries), rows)]
    if sum(widths) * pixel <= canvas_width or columns == 1:
        break
swatch = 12 * pixel
top_y = cursor - 2 * GAP * pixel
for index, (label, name) in enumerate(entries):
    x = (8 + sum(widths[:index // rows])) * pixel
    y = top_y - (index % rows) * (line_height + 4) * pixel
    shapes(name).insert(db.DBox(x, y - swatch, x + swatch, y))
    add_text(label, x + swatch + 6 * pixel, y - swatch / 2, db.HAlign.HAlignLeft, db.VAlign.VAlignCenter)
cursor = top_y - rows * (line_height + 4) * pixel - GAP * pixel
canvas_width = max(canvas_width, (sum(widths) + 8) * pixel)

# render, with the view's own layer list cleared, since it would draw every layer again in a palette colour
view = lay.LayoutView()
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-font", "0"),
                   ("default-font-size", str(settings["font"])), ("text-color", "#000000"), ("text-lazy-rendering", "false")):
    view.set_config(key, value)
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for name, fill, frame, width in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[name]).layer}/0@1"
    properties.fill_color = fill
    properties.frame_color = fill if frame is None else frame
    properties.dither_pattern = 0
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
canvas = db.DBox(0, cursor, canvas_width, 0)
width_px, height_px = round(canvas.width() / pixel), round(canvas.height() / pixel)
view.save_image_with_options(args.out, width_px, height_px, 0, 1, 0, canvas, False)
print(f"picture: {args.out}, {width_px} x {height_px} pixels, in {time.time() - started:.1f} s")
