import re
import sys
import tomllib
from pathlib import Path

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r'\s*set\s+(\w+)\s+(.+?)\s*$', line)
        if not match:
            continue
        name, value = match.groups()
        if value.startswith('{') and value.endswith('}'):
            words = value[1:-1].split()
            settings[name] = [int(w) if w.isdigit() else w for w in words]
            continue
        try:
            settings[name] = float(value) if '.' in value else int(value)
        except ValueError:
            settings[name] = value
    return settings


PIN_SIDES = ('north', 'south', 'east', 'west')
PIN_GROUP_KEYS = {'layer', 'pitch', 'max_pitch', 'place', 'ports', 'span', 'column', 'thirds', 'centre', 'rename', 'of'}


def port_bits(pattern):
    """Bits of a port name or a bus range such as data[31:0], in the order the range is written."""
    match = re.fullmatch(r'(\w+)\[(\d+):(\d+)\]', pattern)
    if match:
        first, last = int(match.group(2)), int(match.group(3))
        step = 1 if last >= first else -1
        return [f'{match.group(1)}[{index}]' for index in range(first, last + step, step)]
    if re.fullmatch(r'\w+(\[\d+\])?', pattern):
        return [pattern]
    raise ValueError(f'{pattern} is neither a port nor a bus range')


def read_pin_order(path):
    """Port groups in the order of the file, each with its side and port bits, and the groups of each edge."""
    def fail(message):
        sys.exit(f'pin order {path}: {message}')

    try:
        with open(path, 'rb') as file:
            data = tomllib.load(file)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(str(error))
    if set(data) != {'edges', 'group'}:
        fail(f'tables {sorted(data)}, expected edges and group')
    edges = data['edges']
    groups = data['group']
    for side, names in edges.items():
        if side not in PIN_SIDES:
            fail(f'{side} is not an edge')
        for name in names:
            if name not in groups:
                fail(f'the {side} edge names {name}, which is not a group')
    owners = {}
    for side, names in edges.items():
        for name in names:
            if name in owners:
                fail(f'{name} stands on both the {owners[name]} and the {side} edge')
            owners[name] = side
    seen = {}
    for name, group in groups.items():
        if name not in owners:
            fail(f'group {name} is on no edge')
        unknown = set(group) - PIN_GROUP_KEYS
        missing = {'layer', 'pitch', 'place', 'ports'} - set(group)
        if unknown or missing:
            fail(f'group {name} has unknown keys {sorted(unknown)} or lacks {sorted(missing)}')
        group['name'] = name
        group['side'] = owners[name]
        try:
            group['ports'] = [bit for pattern in group['ports'] for bit in port_bits(pattern)]
        except ValueError as error:
            fail(f'group {name}: {error}')
        for port in group['ports']:
            if port in seen:
                fail(f'{port} is in both {seen[port]} and {name}')
            seen[port] = name
    return groups, edges


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == 'MACRO':
                name = words[1]
            elif name and len(words) >= 4 and words[0] == 'SIZE' and words[2] == 'BY':
                sizes[name] = (float(words[1]), float(words[3].rstrip(';')))
            elif name and words[:1] == ['END'] and words[1:2] == [name]:
                name = None
    return sizes


def read_lef_pins(path, macro):
    pins = {}
    inside = False
    pin = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:2] == ['MACRO', macro]:
            inside = True
        elif inside and words[:2] == ['END', macro]:
            break
        elif inside and words[:1] == ['PIN']:
            pin = words[1]
        elif inside and pin and words[:1] == ['RECT']:
            x1, y1, x2, y2 = (float(w) for w in words[1:5])
            pins.setdefault(pin, ((x1 + x2) / 2, (y1 + y2) / 2))
        elif inside and words[:1] == ['END'] and words[1:2] == [pin]:
            pin = None
    return pins


def read_netlist(path):
    """Modules with their cell instances: {module: [(master, name)]}."""
    modules = {}
    current = None
    text = Path(path).read_text()
    for line in text.splitlines():
        match = re.match(r'\s*module\s+([\w$]+)', line)
        if match:
            current = modules.setdefault(match.group(1), [])
            continue
        if re.match(r'\s*endmodule', line):
            current = None
            continue
        match = re.match(r'\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(', line)
        if current is not None and match and match.group(1) not in ('module', 'input', 'output', 'wire', 'assign'):
            current.append((match.group(1), match.group(2).lstrip('\\')))
    return modules


def flatten(modules, top, prefix=''):
    """Every leaf instance under top as (master, path)."""
    for master, name in modules[top]:
        path = prefix + name
        if master in modules:
            yield from flatten(modules, master, path + '/')
        else:
            yield master, path


def instances_of(modules, top, module, prefix=''):
    """Paths of the instances of a module, its copies that synthesis renamed (module$1) included."""
    for master, name in modules[top]:
        path = prefix + name
        if master == module or master.startswith(module + '$'):
            yield path
        elif master in modules:
            yield from instances_of(modules, master, module, path + '/')


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def snap_up(value, grid):
    steps = int(value / grid)
    if steps * grid < value - 1e-9:
        steps += 1
    return round(steps * grid, 4)
