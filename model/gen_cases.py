#!/usr/bin/env python3
import argparse
import copy
import math
import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ulc_model as m

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_OUTPUT = os.path.join(REPOSITORY, "tests", "cases")
FULL_SCALE = 32768
RUN_LENGTH = {12: 48, 25: 48, 38: 48}

# a slot boundary must lie at least this many snapshots before a ring write,
# because snapshots still queued in the partitions and the aligner may start
# their slot after the new setting reached the core
RING_WRITE_CLEARANCE = 48

# the boundary solves of one slot must finish before the slot after next
# writes the same correlation bank, which the specification leaves to timing
MIN_PAIRS_BETWEEN_BOUNDARIES = 100

KIND_SNAPSHOT = 1
KIND_RESET = 2
KIND_RING = 3
KIND_IDLE = 4
KIND_PARTIAL = 5
KIND_CHECK = 6
KIND_END = 15


def sat16(value):
    return max(-32768, min(32767, value))


def quantize(values):
    return [(sat16(math.floor(v.real * FULL_SCALE + 0.5)), sat16(math.floor(v.imag * FULL_SCALE + 0.5)))
            for v in values]


def run_length(sb):
    return RUN_LENGTH.get(sb, 96)


# random source

class Source:
    # draws use only arithmetic and sqrt, so that no maths library can change a value
    def __init__(self, seed):
        self.random = random.Random(seed)

    def gauss(self):
        return (sum(self.random.random() for _ in range(4)) - 2.0) * math.sqrt(3.0)

    def complex_gauss(self):
        return complex(self.gauss(), self.gauss()) * math.sqrt(0.5)

    def qpsk(self):
        return complex(self.random.choice((-1, 1)), self.random.choice((-1, 1))) * math.sqrt(0.5)

    def unit_vector(self, size=m.N_COLUMNS):
        values = [self.complex_gauss() for _ in range(size)]
        norm = math.sqrt(sum(v.real * v.real + v.imag * v.imag for v in values))
        return [v / norm for v in values]


class Scene:
    """Rank-one user per group and subband, seen by every stream with its own steering vector."""

    def __init__(self, seed, signal=0.7, noise=0.01, modulation="qpsk"):
        self.source = Source(seed)
        self.signal = signal
        self.noise = noise
        self.modulation = modulation
        self.steering = {}
        self.gain = {}
        self.symbols = {}
        self.level = None

    def steering_vector(self, stream, sb):
        if (stream, sb) not in self.steering:
            self.steering[(stream, sb)] = self.source.unit_vector()
            self.gain[(stream, sb)] = self.source.complex_gauss() * 0.5 + 0.8
        return self.steering[(stream, sb)]

    def user_symbol(self, group, carrier):
        if (group, carrier) not in self.symbols:
            if self.modulation == "qpsk":
                self.symbols[(group, carrier)] = self.source.qpsk()
            else:
                self.symbols[(group, carrier)] = self.source.complex_gauss()
        return self.symbols[(group, carrier)]

    def columns(self, stream, sym, sb, carrier):
        h = self.steering_vector(stream, sb)
        signal, noise = self.signal, self.noise
        if self.level is not None:
            signal, noise = self.level(stream, sym, sb)
        s = self.user_symbol(stream % 2, carrier) * signal * self.gain[(stream, sb)]
        values = []
        for hi in h:
            value = s * hi
            if noise:
                value += self.source.complex_gauss() * noise
            values.append(value)
        return quantize(values)


# case builder and model run in one pass

class Case:
    def __init__(self, name, top, n_cmul):
        self.name = name
        self.top = top
        self.model = m.TopModel(n_cmul) if top else m.PartitionModel(n_cmul)
        self.records = []
        self.expected = []
        self.carrier = 0
        self.streams = range(4) if top else range(1)
        self.snapshots = 0

    def partition(self, stream=0):
        return self.model.partitions[stream] if self.top else self.model

    def reset(self, p0=0x8000, k=5, rho=3277, ring_reset=False):
        self.records.append((KIND_RESET, 0, p0 | k << 16 | (rho if self.top else 0) << 20 | int(ring_reset) << 36))
        if self.top:
            self.model.reset(p0, k, rho)
        else:
            self.model.reset(p0, k)
        self.expected.append((2, 0))

    def ring_write(self, k=None, rho=None):
        for stream in self.streams:
            banks = [sym >= 7 for sym, _ in self.recent_tags(stream, RING_WRITE_CLEARANCE + 1)]
            assert len(set(banks)) <= 1, "%s: slot boundary too close to a ring write" % self.name
        fields = (k or 0) << 16 | (rho or 0) << 20 | int(k is not None) << 37 | int(rho is not None) << 38
        self.records.append((KIND_RING, 0, fields))
        if self.top:
            self.model.ring_write(k=k, rho=rho)
        else:
            self.model.ring_write(k=k)

    def recent_tags(self, stream, count):
        tags = []
        for record in reversed(self.records):
            if record[0] == KIND_RESET:
                break
            if record[0] == KIND_SNAPSHOT and record[1] == stream and record[3] <= 13 and record[4] < 39:
                tags.append((record[3], record[4]))
                if len(tags) == count:
                    break
        return tags

    def idle(self, cycles):
        self.records.append((KIND_IDLE, 0, cycles))

    def check(self, address, hop=0):
        value = self.model.register(address, hop) if self.top else self.model.register(address)
        self.records.append((KIND_CHECK, 0, address | hop << 8 | value << 16))
        return value

    def snapshot(self, stream, sym, sb, x):
        self.records.append((KIND_SNAPSHOT, stream, x, sym, sb))
        self.snapshots += 1
        if self.top:
            for group, tag, out in self.model.snapshot(stream, sym, sb, x):
                self.expected.append((1, group << 44 | tag[0] << 40 | tag[1] << 32 | m.pack_complex(out, 16)))
        else:
            result = self.model.snapshot(sym, sb, x)
            if result is not None:
                self.expected.append((1, sym << 40 | sb << 32 | m.pack_complex(result, 16)))

    def partial(self, stream, sym, sb, x, last_beat, headless=False):
        self.records.append((KIND_PARTIAL, stream, x, sym, sb, last_beat | int(headless) << 2))

    def emit(self, scene, sequences):
        """sequences: stream -> list of (sym, sb, carrier), sent round robin."""
        length = max(len(sequence) for sequence in sequences.values())
        for index in range(length):
            for stream in sorted(sequences):
                if index < len(sequences[stream]):
                    sym, sb, carrier = sequences[stream][index]
                    self.snapshot(stream, sym, sb, scene.columns(stream, sym, sb, carrier))

    def flatten(self, plan):
        """plan: list of (sym, sb, length) -> list of (sym, sb, carrier)."""
        entries = []
        for sym, sb, length in plan:
            for _ in range(length):
                entries.append((sym, sb, self.carrier))
                self.carrier += 1
        return entries

    def traffic(self, scene, plan, group_plans=None):
        """Same plan on every stream, or one plan a group at the top."""
        if not self.top:
            self.emit(scene, {0: self.flatten(plan)})
            return
        sequences = {}
        for group in (0, 1):
            entries = self.flatten(group_plans[group] if group_plans else plan)
            sequences[group] = entries
            sequences[group + 2] = entries
        self.emit(scene, sequences)

    def finish(self):
        self.records.append((KIND_END, 0, 0))
        self.expected.append((15, 0))
        if self.top:
            for group in self.model.groups:
                for pairs, follows_boundary in group.finished_slots:
                    assert not follows_boundary or pairs >= MIN_PAIRS_BETWEEN_BOUNDARIES, \
                        "%s: slot of %d pairs between boundaries" % (self.name, pairs)

                # a second run of a subband in the last symbol of a slot may write its sums
                # before the solve queued by the first run has read them
                assert group.repeated_final_runs == 0, "%s: subband repeated in a final symbol" % self.name


# record encoding

def stimulus_word(record, top):
    kind = record[0]
    if kind in (KIND_SNAPSHOT, KIND_PARTIAL):
        stream, x, sym, sb = record[1:5]
        word = sym << 268 | sb << 262
        for i, xi in enumerate(x):
            word |= m.pack_complex(xi, 16) << (32 * i)
        if kind == KIND_PARTIAL:
            word |= record[5] << 256
        if top:
            word |= stream << 274
    else:
        word = record[2]
    return word | kind << (276 if top else 272)


def write_case(case, folder, command):
    width = 70 if case.top else 69
    expected_width = 13 if case.top else 12
    expected_shift = 48 if case.top else 44
    header = "// model/gen_cases.py: %s\n" % command
    with open(os.path.join(folder, case.name + ".in.hex"), "w") as stream:
        stream.write(header)
        for record in case.records:
            stream.write("%0*x\n" % (width, stimulus_word(record, case.top)))
    with open(os.path.join(folder, case.name + ".exp.hex"), "w") as stream:
        stream.write(header)
        for kind, fields in case.expected:
            stream.write("%0*x\n" % (expected_width, kind << expected_shift | fields))


# partition cases

def track_last(case, scene, filler, run):
    """Sends a filler run first where needed, so that the last snapshot of run is tracked."""
    partition = case.partition()
    sym, sb, length = run
    count = (-(partition.count + length - 1)) % partition.track_period
    case.traffic(scene, ([(sym, filler, count)] if count else []) + [run])
    assert (partition.count - 1) % partition.track_period == 0


def rotated_full_scale(weights):
    """Full-scale columns 45 degrees from each weight, so that both parts of the beam add up."""
    columns = []
    for wi in weights:
        quadrant = (wi[0] >= 0, wi[1] >= 0)
        columns.append({(True, True): (32767, 0), (False, True): (0, 32767),
                        (False, False): (-32768, 0), (True, False): (0, -32768)}[quadrant])
    return columns


def probe_columns():
    """One full-scale column a snapshot, so that each beam gives wf.re + wf.im and wf.re - wf.im."""
    probes = []
    for column in range(m.N_COLUMNS):
        x = [(0, 0)] * m.N_COLUMNS
        x[column] = (32767, 32767)
        probes.append(x)
    return probes


def probe(case, sym, sb, streams=(0,)):
    for x in probe_columns():
        for stream in streams:
            case.snapshot(stream, sym, sb, x)


# steered updates

def update_trace(state, x, k):
    trace = {}
    m.track_update(state, x, k, trace)
    return trace


def reciprocal_edges(error_step=0, product_step=0):
    """Inputs of the reciprocal whose R moves when the error e changes by error_step or the
    correction product S0 x e16 drops by product_step, the truncation edges of its Newton step."""
    edges = []
    for d in range(1 << 15, 1 << 16):
        trace = {}
        r = m.recip(d, trace)
        s0, e = trace["S0"], trace["e"]
        moved = [min((s0 + ((s0 * (e16 >> 9) - product_step) >> 22)) >> 1, 32767)
                 for e16 in (e - error_step, e + error_step)]
        if any(value != r for value in moved):
            edges.append(d)
    return edges


def random_columns(source, amplitude):
    return quantize([source.complex_gauss() * amplitude / FULL_SCALE for _ in range(m.N_COLUMNS)])


def steer_level(source, state, k, key, target, peak=24000.0, attempts=100):
    """Columns whose update gives trace[key] == target: a random direction is scaled by
    bisection, within one value of L, and then nudged by single counts."""
    for _ in range(attempts):
        direction = [source.complex_gauss() for _ in range(m.N_COLUMNS)]
        top = peak / max(max(abs(v.real), abs(v.imag)) for v in direction)

        def columns(scale):
            return quantize([v * scale / FULL_SCALE for v in direction])

        def level(scale):
            trace = update_trace(state, columns(scale), k)
            return trace[key], trace["L"]

        grid = [top * 2.0 ** (-12 + 12 * i / 240) for i in range(241)]
        for low, high in zip(grid, grid[1:]):
            value_low, l_low = level(low)
            value_high, l_high = level(high)
            if l_low != l_high or not value_low <= target <= value_high:
                continue
            for _ in range(40):
                middle = (low + high) / 2
                value, l_middle = level(middle)
                if value == target and l_middle == l_low:
                    return columns(middle)
                if l_middle != l_low or value > target:
                    high = middle
                else:
                    low = middle
            base = columns(low)
            for _ in range(4000):
                x = [(sat16(re + source.random.randint(-2, 2)), sat16(im + source.random.randint(-2, 2)))
                     for re, im in base]
                if update_trace(state, x, k)[key] == target:
                    return x
    raise AssertionError("no columns give %s = %d" % (key, target))


def steer_random(source, state, k, accept, low, high, lead=None, attempts=200000):
    """Random columns, log-uniform in amplitude between low and high, whose update passes accept.
    A lead column is drawn four times stronger than the others."""
    for _ in range(attempts):
        amplitude = low * (high / low) ** source.random.random()
        x = random_columns(source, amplitude)
        if lead is not None:
            x = [xi if i == lead else (xi[0] // 4, xi[1] // 4) for i, xi in enumerate(x)]
        if accept(update_trace(state, x, k), state):
            return x
    raise AssertionError("no columns pass the update condition")


def steered(case, sym, sb, filler, choose, streams=(0,)):
    """Filler snapshots of another subband until the next processed snapshot is tracked, then
    one snapshot of sb whose columns choose(state, k, stream) gives for each stream."""
    filler_sym, filler_sb, filler_columns = filler
    partition = case.partition(streams[0])
    while True:
        for stream in streams:
            case.snapshot(stream, filler_sym, filler_sb, filler_columns(stream))
        if partition.count % partition.track_period == 0:
            break
    for stream in streams:
        own = case.partition(stream)
        case.snapshot(stream, sym, sb, choose(own.working[sb], own.k, stream))


def plan_symbols(symbols, pattern):
    return [(sym, sb, length) for sym in symbols for sb, length in pattern(sym)]


def pol_workload(case):
    scene = Scene(101, signal=0.7, noise=0.02)
    case.reset(k=5)

    def pattern(sym):
        patterns = [
            [(3, 96), (12, 48), (20, 8), (21, 16)],
            [(4, 96), (25, 48), (3, 24)],
            [(3, 96), (38, 48), (20, 12), (4, 8)],
        ]
        return patterns[sym % 3]
    case.traffic(scene, [(4, 30, 4)])
    case.traffic(scene, plan_symbols([4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 0], pattern))


def pol_slots(case):
    scene = Scene(102, signal=0.5, noise=0.02)
    case.reset(k=4)
    case.traffic(scene, [(5, 0, 3)])
    case.traffic(scene, [(5, 1, 5), (5, 2, 1), (5, 3, 1), (5, 2, 2), (5, 7, 4)])
    case.traffic(scene, [(6, 7, 3), (6, 8, 1), (6, 9, 6)])

    # repeat across a slot boundary, last snapshot of the run tracked
    track_last(case, scene, 10, (6, 11, 5))
    case.traffic(scene, [(7, 11, 4), (7, 12, 1), (8, 12, 3), (8, 13, 2)])
    case.traffic(scene, [(9, 13, 7), (13, 13, 1), (13, 2, 2)])

    # runs of one across boundaries
    case.traffic(scene, [(0, 2, 1), (0, 3, 1), (7, 3, 1), (0, 3, 1), (1, 4, 1), (8, 4, 1), (8, 5, 1)])
    track_last(case, scene, 6, (8, 7, 3))
    case.traffic(scene, [(0, 7, 2), (1, 7, 2), (2, 7, 2), (9, 7, 1), (9, 1, 3), (2, 1, 1)])
    case.traffic(scene, plan_symbols([3, 4, 5, 6, 7, 8],
                                     lambda sym: [(sb, 6 + (sym + sb) % 5) for sb in range(0, 39, 3)]))


def pol_silent_then_full(case):
    silent_sb = 3
    phase = {"name": "silent"}
    scene = Scene(103, noise=0.0)

    def level(stream, sym, sb):
        if sb != silent_sb:
            return 0.5, 0.02
        return {"silent": (0.0, 0.0), "full": (2.0, 0.0), "strong": (0.9, 0.005),
                "weak": (0.003, 0.0003)}[phase["name"]]
    scene.level = level

    partition = case.partition()
    partition.log = []
    marks = []

    def mark():
        marks.append((phase["name"], partition.k_register, len(partition.log)))

    case.reset(p0=0x8000, k=4)
    case.traffic(scene, [(0, 5, 2)])
    mark()
    for sym in (0, 7, 1, 8, 2, 9):
        case.traffic(scene, [(sym, silent_sb, 48), (sym, 5, 24), (sym, 6, 16)])
    phase["name"] = "full"
    mark()
    for sym in (3, 10):
        case.traffic(scene, [(sym, silent_sb, 96), (sym, 5, 16)])

    case.reset(p0=0x8000, k=10)
    case.traffic(scene, [(0, 5, 2)])
    phase["name"] = "strong"
    mark()
    for sym in (0, 1, 7):
        case.traffic(scene, [(sym, silent_sb, 96), (sym, 6, 8)])
    phase["name"] = "weak"
    mark()
    for sym in (8, 9, 0, 1):
        case.traffic(scene, [(sym, silent_sb, 96), (sym, 6, 8)])
    phase["name"] = "silent"
    mark()
    for sym in (2, 7):
        case.traffic(scene, [(sym, silent_sb, 96), (sym, 6, 8)])
    mark()

    # P trajectory of the silent subband
    print("%s: P of subband %d" % (case.name, silent_sb))
    print("  %-7s %3s %8s %12s %12s" % ("phase", "k", "updates", "P first", "P last"))
    for (name, k, start), (_, _, end) in zip(marks, marks[1:]):
        values = [m.p_value(entry[5].p) for entry in partition.log[start:end] if entry[2] == silent_sb]
        if not values:
            continue
        print("  %-7s %3d %8d %12.6g %12.6g" % (name, k, len(values), values[0], values[-1]))
        updates = [entry for entry in partition.log[start:end] if entry[2] == silent_sb]
        if name == "silent":
            assert all(m.p_value(e[5].p) > m.p_value(e[4].p) or e[4].p == m.P_MAX for e in updates), name
        if name == "weak":
            assert values[-1] > values[0], "P did not move on weak updates"
    silent_at_k10 = [e for e in partition.log[marks[-2][2]:] if e[2] == silent_sb]
    assert silent_at_k10 and all(e[3] == 10 for e in silent_at_k10)


def pol_muted_column(case):
    partition = case.partition()
    for column in range(8):
        scene = Scene(104 + column, signal=0.6, noise=0.01)
        original = scene.columns

        def muted(stream, sym, sb, carrier, original=original, column=column):
            x = original(stream, sym, sb, carrier)
            x[column] = (0, 0)
            return x
        scene.columns = muted
        case.reset(p0=0x8000, k=4 + column % 3)
        case.traffic(scene, [(2, 0, 2)])
        case.traffic(scene, [(2, 1, 40), (2, 2, 24), (3, 1, 40), (3, 2, 24), (4, 1, 40)])
        weight = partition.working[1].w[column]
        assert abs(weight[0]) + abs(weight[1]) < 2896 // 4, (column, weight)


def pol_full_zero(case):
    partition = case.partition()
    zero = [(0, 0)] * 8

    def constant(x):
        def columns(stream, sym, sb, carrier):
            return list(x)
        return columns

    # zeros, then coherent full scale of both signs
    case.reset(p0=0x8000, k=3)
    scene = Scene(105)
    scene.columns = constant(zero)
    case.traffic(scene, [(1, 0, 2), (1, 1, 96), (1, 2, 96), (8, 1, 96)])
    scene.columns = constant([(-32768, -32768)] * 8)
    case.traffic(scene, [(8, 2, 48), (9, 1, 24)])
    scene.columns = constant([(32767, 32767)] * 8)
    case.traffic(scene, [(9, 2, 48), (2, 1, 24)])
    scene.columns = constant([(32767, -32768)] * 8)
    case.traffic(scene, [(2, 2, 24), (2, 3, 24)])

    # nearly orthogonal to the weights at a large P, so the weights saturate
    case.reset(p0=0xF800, k=2)
    source = Source(205)
    signs = [1, -1, 1, -1, -1, 1, -1, 1]
    orthogonal = [(sat16(32767 * s + 300), 300) for s in signs]
    scene.columns = constant(orthogonal)
    case.traffic(scene, [(3, 0, 2), (3, 4, 1)])
    assert all(abs(part) >= 16383 for w in partition.working[4].w for part in w), partition.working[4].w

    # full scale along the saturated weights in the next slot, so the beam saturates
    scene.columns = constant(rotated_full_scale(partition.working[4].w))
    case.traffic(scene, [(10, 4, 96)])
    scene.columns = lambda stream, sym, sb, carrier: [
        (source.random.choice((-32768, 32767)), source.random.choice((-32768, 32767))) for _ in range(8)]
    case.traffic(scene, [(10, 5, 48), (11, 4, 48)])
    scene.columns = constant(zero)
    case.traffic(scene, [(11, 5, 48), (11, 4, 24)])

    beams = [fields & 0xFFFFFFFF for kind, fields in case.expected if kind == 1]
    parts = [value >> shift & 0xFFFF for value in beams for shift in (0, 16)]
    assert 0x7FFF in parts and 0x8000 in parts


def pol_reset_mid(case):
    scene = Scene(106, signal=0.6, noise=0.02)
    pattern = lambda sym: [(5, 40), (6, 16), (12, 48)]
    segments = [
        (dict(p0=0x8000, k=5), [4, 5, 6, 7]),
        (dict(p0=0x7800, k=3), [8, 9]),
        (dict(p0=0x8C00, k=8, ring_reset=True), [13, 0, 1]),
        (dict(p0=0x4000, k=10), [2, 3]),
        (dict(p0=0xFFFF, k=1), [10, 11]),
    ]

    # every reset cuts a run, and the stream resumes inside it after a snapshot with a bad tag
    source = Source(206)
    bad_tags = [(14, 5), (3, 40), (15, 63), (13, 39), (14, 20)]
    remainder = [(4, 9, 3)]
    for index, (settings, symbols) in enumerate(segments):
        case.reset(**settings)
        case.snapshot(0, *bad_tags[index], quantize([source.complex_gauss() * 0.3 for _ in range(8)]))
        cut = 17 + 11 * index
        case.traffic(scene, remainder + plan_symbols(symbols, pattern) + [(symbols[-1], 20, cut)])
        remainder = [(symbols[-1], 20, 96 - cut)]


def scene_filler(case, scene, sym, sb):
    def columns(stream):
        case.carrier += 1
        return scene.columns(stream, sym, sb, case.carrier)
    return sym, sb, columns


def rounding_edge(column, part):
    """The update's sum for W' of one part lies within two counts below a rounding step, with W' unsaturated."""
    def accept(trace, state):
        shift = trace["P_new"][0] + trace["s_y"] + trace["s_v"] - 43
        total = trace["A"][column][part] + m.scale(trace["G"][column][part], shift) + (1 << 13)
        return total % (1 << 14) >= (1 << 14) - 2 and -(1 << 14) <= total >> 14 < (1 << 14) - 1
    return accept


def weak_step(s_v, least=1 << 8, lead=None):
    """An update at the given s_v whose G term moves some weight part by least counts or more,
    with s_v set by the lead column alone where one is given."""
    def accept(trace, state):
        if trace["s_v"] != s_v:
            return False
        if lead is not None and m.norm_shift([part for i, vi in enumerate(trace["V"]) if i != lead for part in vi]) >= s_v:
            return False
        shift = trace["P_new"][0] + trace["s_y"] + s_v - 43
        return max(abs(m.scale(g, shift)) >> 14 for gi in trace["G"] for g in gi) >= least
    return accept


def pol_corners(case):
    scene = Scene(108, signal=0.5, noise=0.02)
    source = Source(208)

    # updates on the truncation edges of the reciprocal, each frozen in the next slot and read back
    case.reset(p0=0x8000, k=2)
    case.traffic(scene, [(0, 0, 2)])
    edges = reciprocal_edges(error_step=4)
    assert len(edges) == 2, edges
    for sb, target in zip((1, 2), edges):
        steered(case, 0, sb, scene_filler(case, scene, 0, 20),
                lambda state, k, stream, target=target: steer_level(source, state, k, "Qm", target))

    # first updates of two subbands, whose weights are still real, round W' just below a step
    for sb, part in ((3, 1), (4, 0)):
        steered(case, 0, sb, scene_filler(case, scene, 0, 20),
                lambda state, k, stream, part=part: steer_random(source, state, k, rounding_edge(0, part), 4, 30000))
    for sb in (1, 2, 3, 4):
        probe(case, 7, sb)

    # weak users at a large P, where s_v is small and the G term still moves the weights
    case.reset(p0=0xF801, k=2)
    case.traffic(scene, [(1, 0, 2)])
    for index, s_v in enumerate((4, 4, 5, 5, 6, 6, 7, 7)):
        steered(case, 1, 5 + index, scene_filler(case, scene, 1, 20),
                lambda state, k, stream, s_v=s_v: steer_random(source, state, k, weak_step(s_v), 4, 4000))
    for index in range(8):
        probe(case, 8, 5 + index)


def pol_ring_mid(case):
    scene = Scene(107, signal=0.6, noise=0.02)
    source = Source(207)
    partition = case.partition()
    pattern = lambda sym: [(7, 48), (8, 32), (9, 16)]
    case.reset(p0=0x8000, k=5)
    case.traffic(scene, [(0, 6, 2)])
    case.traffic(scene, plan_symbols([0, 1], pattern))

    # bad tags and partial snapshots inside and between runs
    bad_tags = [(0, 39), (3, 63), (14, 4), (15, 0), (2, 45), (14, 38)]
    case.traffic(scene, [(2, 7, 20)])
    for index, (sym, sb) in enumerate(bad_tags):
        x = quantize([source.complex_gauss() * 0.3 for _ in range(8)])
        case.snapshot(0, sym, sb, x)
        case.partial(0, 2, 7, x, index % 3)
        case.traffic(scene, [(2, 7, 3)])
        case.partial(0, 2, 8, x, 3, headless=True)
    case.traffic(scene, [(2, 8, 40)])

    case.ring_write(k=9)
    assert partition.k == 5
    case.traffic(scene, [(3, 8, 20), (3, 9, 20)])
    assert partition.k == 5
    case.traffic(scene, plan_symbols([7, 8], pattern))
    assert partition.k == 9

    case.ring_write(k=15)
    case.traffic(scene, [(9, 8, 30)])
    case.traffic(scene, plan_symbols([0, 1], pattern))
    assert partition.k == 10
    case.idle(1000)
    assert case.check(0x08) == len(bad_tags)
    assert case.check(0x01) == 10
    case.check(0x00)
    case.check(0x09)


def pol_ring_writes(case):
    pol_ring_mid(case)
    scene = Scene(108, signal=0.6, noise=0.02)
    pattern = lambda sym: [(7, 48), (8, 32), (9, 16)]

    # one k a slot, used by the updates of the next slot and seen in the beams of the slot after
    missed = []
    for k, sym in zip([3, 8, 2, 6, 9, 4, None], [7, 0, 8, 1, 9, 2, 10]):
        if k is not None:
            missed.append((copy.deepcopy(case.model), len(case.records), len(case.expected)))
            case.ring_write(k=k)
        case.traffic(scene, plan_symbols([sym], pattern))

    # a core that misses any one of the writes gives other beams
    for model, start, first in missed:
        beams = []
        for record in case.records[start + 1:]:
            if record[0] == KIND_RING:
                model.ring_write(k=record[2] >> 16 & 0xF)
            elif record[0] == KIND_SNAPSHOT:
                result = model.snapshot(record[3], record[4], record[2])
                if result is not None:
                    beams.append(m.pack_complex(result, 16))
        assert beams != [fields & 0xFFFFFFFF for kind, fields in case.expected[first:] if kind == 1]
    assert case.check(0x01) == 4

    # settings for the next initialization
    case.reset(p0=0x6000, k=7)
    case.traffic(scene, plan_symbols([3, 7], pattern))
    assert case.check(0x02) == 0x6000
    assert case.check(0x01) == 7
    case.check(0x09)


# top cases

def top_workload(case):
    scene = Scene(201, signal=0.6, noise=0.02)
    case.reset(k=5, rho=3277)

    def pattern_0(sym):
        return [[(3, 48), (12, 24), (20, 8)], [(4, 40), (12, 32), (21, 8)]][sym % 2]

    def pattern_1(sym):
        return [[(25, 48), (30, 16), (31, 16)], [(26, 24), (38, 48), (30, 8)]][sym % 2]

    case.traffic(scene, None, {0: [(4, 0, 2)], 1: [(4, 1, 2)]})
    symbols = [5, 6, 7, 8, 9, 10, 11, 12, 13, 0, 1, 2, 3, 4, 5, 6, 7]
    case.traffic(scene, None, {0: plan_symbols(symbols, pattern_0), 1: plan_symbols(symbols, pattern_1)})


def top_first_slot(case):
    scene = Scene(202, signal=0.6, noise=0.02)

    def slot(symbols, subbands, length=24):
        return [(sym, sb, length) for sym in symbols for sb in subbands]

    # first slot starts mid-slot, sparse subbands
    case.reset(k=4, rho=3277)
    case.traffic(scene, [(3, 0, 2)])
    case.traffic(scene, slot([3, 4, 5, 6], [0, 5, 20, 38], 12))
    case.traffic(scene, slot([7, 8, 9, 10, 11, 12], [5, 6, 38], 12))
    case.traffic(scene, slot([0, 1, 2, 3, 4, 5, 6], [0, 5, 6, 20], 8))
    case.traffic(scene, slot([7, 8], [0, 5, 6, 20, 38, 9], 8))

    # first slot in bank 1, then a slot that misses its last symbol
    case.reset(k=6, rho=8000, p0=0x7000)
    case.traffic(scene, [(10, 7, 2)])
    case.traffic(scene, slot([10, 11, 12, 13], [7, 8], 12))
    case.traffic(scene, slot([0, 1, 2, 3, 4, 5], [7, 8, 9], 12))
    case.traffic(scene, slot([7, 8, 9], [7, 8, 9, 10], 12))

    absent = [entry for entry in case.model.groups[0].solve_log if entry[0] == 1 and entry[1] in (0, 20)]
    assert absent and all(entry[3] == entry[4] == 0 and entry[7] == (m.UNIT_WEIGHT, (0, 0)) for entry in absent)


def top_solver_corners(case):
    source = Source(303)
    scene = Scene(203, signal=0.6, noise=0.02)
    original = scene.columns
    pump = {}
    shared = {}

    def columns(stream, sym, sb, carrier):
        polarization = stream // 2
        if sb == 0:
            return [(0, 0)] * 8
        if sb in (1, 2):
            if (stream % 2, carrier) not in shared:
                shared[(stream % 2, carrier)] = original(stream % 2, sym, sb, carrier)
            x = shared[(stream % 2, carrier)]
            return x if sb == 1 or polarization == 0 else [(xi[0] // 2, xi[1] // 2) for xi in x]
        if sb == 3 and polarization == 0 or sb == 4 and polarization == 1:
            return [(0, 0)] * 8
        if sb == 5:
            return pump.get(stream % 2, original(stream % 2, sym, sb, carrier))
        if sb == 6:
            return [(source.random.choice((-1, 0, 1)), source.random.choice((-1, 0, 1))) for _ in range(8)]
        return original(stream, sym, sb, carrier)
    scene.columns = columns

    def plan(symbols, subbands=range(7), full_run=96):
        return [(sym, sb, 6 if sb != 5 else full_run) for sym in symbols for sb in subbands]

    # subband 5 stays away until its first update, which starts from the initial P
    case.reset(p0=0xF800, k=3, rho=128)
    case.traffic(scene, [(0, 9, 2)])
    case.traffic(scene, plan([0, 1, 2, 3, 4, 5], subbands=(0, 1, 2, 3, 4, 6)))

    # saturate the weights of subband 5 with its last update of the slot
    signs = [1, -1, 1, -1, -1, 1, -1, 1]
    for group in (0, 1):
        pump[group] = [(sat16(32767 * s + 200), 200) for s in signs]
    partition = case.partition(0)
    track_last(case, scene, 6, (6, 5, 1))
    case.traffic(scene, [(6, sb, 6) for sb in (0, 1, 2, 3, 4, 6)])
    weights = partition.working[5].w
    assert all(abs(part) >= 16383 for w in weights for part in w), weights
    for group in (0, 1):
        pump[group] = rotated_full_scale(case.partition(group).working[5].w)

    # full-scale slot on subband 5
    case.traffic(scene, plan([7, 8, 9, 10, 11, 12, 13]))
    pump.clear()
    case.traffic(scene, plan([0]))

    case.reset(p0=0x8000, k=5, rho=32767)
    case.traffic(scene, [(12, 9, 2)])
    case.traffic(scene, plan([12, 13, 0, 1, 2, 3, 4, 5, 6, 7], full_run=24))

    exponents = {entry[2] for group in case.model.groups for entry in group.solve_log if entry[1] == 5}
    floors = [entry for group in case.model.groups for entry in group.solve_log
              if entry[1] == 6 and entry[8].get("floor")]
    clamped = [entry for group in case.model.groups for entry in group.solve_log
               if entry[1] == 1 and not entry[8].get("floor") and entry[8]["F"] == 0]
    assert 11 in exponents, exponents
    assert floors and clamped


def top_skew_reset(case):
    scene = Scene(204, signal=0.6, noise=0.02)
    case.reset(k=5, rho=3277)
    case.traffic(scene, [(11, 0, 2)])
    tail = [(13, sb, run_length(sb)) for sb in (36, 37, 38)]
    head = [(0, sb, run_length(sb)) for sb in (0, 1, 2)]
    case.traffic(scene, plan_symbols([11, 12], lambda sym: [(sb, 40) for sb in (30, 36, 38)]) + tail[:1])

    # reset with the two polarizations of each group at different points
    before = case.flatten(tail[1:] + head)
    after = {}
    cut = {0: 96 + 30, 2: 96 + 48 + 20, 1: 60, 3: 96 + 10}
    sequences = {stream: before[:cut[stream]] for stream in range(4)}
    case.emit(scene, sequences)
    case.reset(k=6, rho=5000, ring_reset=True)
    for stream in range(4):
        after[stream] = before[cut[stream]:]
    case.emit(scene, after)
    assert case.model.groups[0].mismatch == 96
    assert case.model.groups[1].mismatch == 48

    # deliberately unequal tags within one slot
    runs = [(0, 3, 24), (0, 4, 10), (8, 5, 3), (1, 5, 10), (1, 6, 10), (1, 7, 5), (1, 8, 10),
            (1, 9, 4), (1, 10, 10), (1, 11, 30)]
    entries = {run[:2]: case.flatten([run]) for run in runs}
    only = {0: [(1, 7)], 2: [(8, 5), (1, 9)]}
    sequences = {}
    for stream in (0, 2):
        sequences[stream] = [entry for run in runs if run[:2] not in only[2 - stream]
                             for entry in entries[run[:2]]]
    sequences[1] = case.flatten([(0, 20, 40), (1, 20, 40), (1, 21, 40)])
    sequences[3] = sequences[1]
    case.emit(scene, sequences)
    assert case.model.groups[0].mismatch == 96 + 5 + 3 + 4, case.model.groups[0].mismatch

    case.traffic(scene, plan_symbols([2, 3, 4, 5, 6, 7], lambda sym: [(sb, 12) for sb in (3, 4, 5, 20)]))
    case.idle(1000)
    case.check(0x08)
    case.check(0x09)


def top_delayed_pol(case):
    scene = Scene(205, signal=0.6, noise=0.02, modulation="gauss")
    case.reset(k=5, rho=3277)
    case.traffic(scene, None, {0: [(12, 0, 2)], 1: [(12, 1, 2)]})
    case.traffic(scene, None, {
        0: plan_symbols([12, 13, 0, 1, 2, 3, 4, 5, 6, 7], lambda sym: [(2, 24), (12, 24), (14, 16)]),
        1: plan_symbols([12, 13, 0, 1, 2, 3, 4, 5, 6, 7], lambda sym: [(33, 40), (38, 24)]),
    })


def top_ring_mid(case):
    scene = Scene(206, signal=0.6, noise=0.02)
    pattern = lambda sym: [(10, 16), (11, 16), (12, 16)]
    case.reset(k=5, rho=3277)
    case.traffic(scene, [(5, 0, 2)])
    case.traffic(scene, plan_symbols([5, 6, 7, 8, 9, 10], pattern))

    case.ring_write(rho=20000)
    case.traffic(scene, plan_symbols([11, 12, 13], pattern))
    rho_before = {group.rho for group in case.model.groups}
    case.traffic(scene, plan_symbols([0, 1, 2, 3, 4, 5, 6], pattern))
    assert rho_before == {3277} and {group.rho for group in case.model.groups} == {20000}

    case.ring_write(k=2, rho=50)
    case.traffic(scene, plan_symbols([7, 8, 9, 10, 11, 12, 13, 0], pattern))
    assert case.partition(0).k == 2
    case.idle(1000)
    assert case.check(0x01) == 128
    for hop in (1, 4):
        assert case.check(0x01, hop) == 2


def solver_edges(rho):
    """A' of a subband with one polarization silent, for each truncation edge of the reciprocal
    that the solve reaches at this rho."""
    edges = set(reciprocal_edges(product_step=1 << 8))
    found = {}
    for a1 in range(1 << 13, 1 << 14):
        trace = {}
        m.solve(a1, 0, 0, 0, 0, rho, trace)
        if not trace["floor"] and trace["Dn"] in edges:
            found.setdefault(trace["Dn"], a1)
    return sorted(found.values())


def beam_of_power(a1, shift=14):
    """A beam whose power, scaled to 14 bits, is a1."""
    low, high = a1 << shift, (a1 + 1) << shift
    for re in range(math.isqrt(low) // 2, math.isqrt(high)):
        im = math.isqrt(low - re * re)
        for value in (im, im + 1):
            if low <= re * re + value * value < high:
                return re, value
    raise AssertionError("no beam of power %d" % a1)


def columns_for_beam(weights, target, source, accept=None):
    """Columns along the weights, turned to the phase of target and scaled by bisection, then nudged by
    single counts until the beam is target (or passes accept)."""
    accept = accept or (lambda value: value == target)
    turn = complex(*target) / abs(complex(*target))

    def along(scale):
        columns = []
        for w in weights:
            value = scale * turn * complex(*w) / abs(complex(*w))
            columns.append((sat16(math.floor(value.real + 0.5)), sat16(math.floor(value.imag + 0.5))))
        return columns

    def size(scale):
        value = m.beam(weights, along(scale))
        return (complex(*value) * turn.conjugate()).real

    low, high = 0.0, 32767.0
    for _ in range(60):
        middle = (low + high) / 2
        if size(middle) < abs(complex(*target)):
            low = middle
        else:
            high = middle
    base = along(low)
    for _ in range(200000):
        x = [(sat16(re + source.random.randint(-3, 3)), sat16(im + source.random.randint(-3, 3))) for re, im in base]
        if accept(m.beam(weights, x)):
            return x
    raise AssertionError("no columns for beam %s" % (target,))


def top_corners(case):
    # subbands of group 1 in which one polarization is silent, so that the other one alone drives the output
    leads_first = {14, 15}
    leads_second = set(range(26, 39))
    scene = Scene(209, signal=0.5, noise=0.02)

    def level(stream, sym, sb):
        silent = (stream == 1 and sb in leads_second or stream == 3 and sb in leads_first
                  or stream == 2 and sb in (9, 10))
        return (0.0, 0.0) if silent else (0.5, 0.02)
    scene.level = level
    source = Source(309)
    zero = [(0, 0)] * 8
    group_0 = (0, 2)
    group_1 = (1, 3)

    def pair(streams, sym, sb, columns):
        for stream in streams:
            case.snapshot(stream, sym, sb, columns(stream))

    case.reset(p0=0xF801, k=2, rho=1000)
    for stream in range(4):
        case.snapshot(stream, 14, 3, random_columns(source, 3000))
    case.traffic(scene, [(1, 0, 2)])

    # one pair each on the truncation edges of the solver's reciprocal, polarization 1 silent
    initial = [m.WEIGHT_INIT] * 8
    for sb, a1 in zip((9, 10), solver_edges(case.model.rho_register)):
        x = columns_for_beam(initial, beam_of_power(a1), source)
        pair(group_0, 1, sb, lambda stream: x if stream == 0 else zero)

    # weights of u_pol1 driven to saturation on subband 14, and of group 0 on subband 11 with polarization 1
    # at 0.414 of polarization 0, where the combiner's gain peaks at 1.207
    signs = [1, -1, 1, -1, -1, 1, -1, 1]
    pump = [(sat16(32767 * s + 300), 300) for s in signs]
    weaker = [(round(re * (math.sqrt(2) - 1)), round(im * (math.sqrt(2) - 1))) for re, im in pump]
    steered(case, 1, 11, scene_filler(case, scene, 1, 20), lambda state, k, stream: pump if stream == 0 else weaker,
            streams=group_0)
    assert all(abs(part) >= 16383 for stream in group_0 for w in case.partition(stream).working[11].w for part in w)
    steered(case, 1, 14, scene_filler(case, scene, 1, 20), lambda state, k, stream: pump if stream == 1 else zero,
            streams=group_1)
    assert all(abs(part) >= 16383 for w in case.partition(1).working[14].w for part in w)

    # weak users on u_pol3 at a large P, each with s_v set by one column alone
    for column in range(8):
        steered(case, 1, 26 + column, scene_filler(case, scene, 1, 20),
                lambda state, k, stream, column=column: steer_random(
                    source, state, k, weak_step(6, lead=column), 4, 4000, lead=column)
                if stream == 3 else zero, streams=group_1)

    # runs of one, so that a run starts while the update of the run before the last is in flight
    case.traffic(scene, None, {0: [(2, 16, 12)], 1: [(2, sb, 1) for sb in list(range(34, 39)) * 3]})

    # next slot: every weight above reaches an output
    for sb in (9, 10):
        weights = case.partition(0).working[sb].w
        size = int(0.6 * sum(abs(complex(*w)) for w in weights))
        strong = columns_for_beam(weights, (size, -size), source)
        for _ in range(6):
            pair(group_0, 7, sb, lambda stream: strong if stream == 0 else zero)
    full = {stream: columns_for_beam(case.partition(stream).working[11].w, (32767, 32767), source) for stream in group_0}
    for _ in range(4):
        pair(group_0, 7, 11, lambda stream: full[stream])
    for sb in range(26, 34):
        probe(case, 7, sb, streams=group_1)
    case.traffic(scene, None, {0: [], 1: [(7, sb, 4) for sb in range(34, 39)]})
    frozen = case.partition(1).working[14].w
    edge = columns_for_beam(frozen, (-32764, 0), source, lambda value: -32767 <= value[0] <= -32761)
    pair(group_1, 7, 14, lambda stream: edge if stream == 1 else zero)
    case.traffic(scene, None, {0: [(7, sb, 12) for sb in (16, 17, 18, 19)] + [(8, sb, 12) for sb in (16, 17, 18, 19)],
                               1: [(7, 14, 5), (8, 16, 12), (8, 17, 12), (8, 15, 6)]})

    # subband 15 of symbol 8 again first in symbol 0, the next slot
    case.traffic(scene, None, {0: [(0, 16, 12), (0, 17, 12)], 1: [(0, 15, 6), (0, 16, 12)]})


def top_reset(case):
    scene = Scene(207, signal=0.6, noise=0.02)
    pattern = lambda sym: [(8, 16), (9, 16), (38, 16)]

    # first segment, cut by rst_n alone with every stream in the same run
    case.reset(k=5, rho=3277)
    case.traffic(scene, [(2, 0, 2)])
    case.traffic(scene, plan_symbols([2, 3, 4, 5, 6, 7, 8], pattern) + [(9, 8, 16), (9, 9, 7)])

    # second segment, cut by both resets with the polarizations of group 1 in different runs
    case.reset(p0=0x7000, k=7, rho=1000)
    plan = [(9, 9, 9), (9, 38, 16)] + plan_symbols([10, 11, 12, 13, 0, 1], pattern) + [(2, 8, 16), (2, 9, 16)]
    entries = {group: case.flatten(plan) for group in (0, 1)}
    length = len(entries[0])
    cut = {0: length - 20, 1: length - 20, 2: length - 20, 3: length - 4}
    case.emit(scene, {stream: entries[stream % 2][:cut[stream]] for stream in range(4)})

    # streams resume inside the runs they were cut in
    case.reset(p0=0x9000, k=3, rho=20000, ring_reset=True)
    case.emit(scene, {stream: entries[stream % 2][cut[stream]:] for stream in range(4)})
    case.traffic(scene, [(2, 38, 16)] + plan_symbols([3, 4, 5, 6, 7], pattern))
    case.idle(1000)
    assert case.check(0x08) == 0 and case.check(0x09) == 16
    assert case.check(0x01) == 20000
    assert case.check(0x01, 2) == 3
    case.check(0x0A)


CASES = [
    ("pol_workload", False, pol_workload),
    ("pol_slots", False, pol_slots),
    ("pol_silent_then_full", False, pol_silent_then_full),
    ("pol_muted_column", False, pol_muted_column),
    ("pol_full_zero", False, pol_full_zero),
    ("pol_reset_mid", False, pol_reset_mid),
    ("pol_ring_mid", False, pol_ring_mid),
    ("pol_ring_writes", False, pol_ring_writes),
    ("pol_corners", False, pol_corners),
    ("top_workload", True, top_workload),
    ("top_first_slot", True, top_first_slot),
    ("top_solver_corners", True, top_solver_corners),
    ("top_skew_reset", True, top_skew_reset),
    ("top_delayed_pol", True, top_delayed_pol),
    ("top_ring_mid", True, top_ring_mid),
    ("top_reset", True, top_reset),
    ("top_corners", True, top_corners),
]


def generate(folder, names, n_cmul):
    os.makedirs(folder, exist_ok=True)
    for name, top, build in CASES:
        if names and name not in names:
            continue
        case = Case(name, top, n_cmul)
        build(case)
        case.finish()
        command = "python3 model/gen_cases.py --only %s" % name
        if n_cmul != 2:
            command += " --n-cmul %d" % n_cmul
        write_case(case, folder, command)
        outputs = sum(1 for kind, _ in case.expected if kind == 1)
        print("%-22s %6d snapshots %6d outputs" % (name, case.snapshots, outputs))


def main():
    parser = argparse.ArgumentParser(description="Write the stimulus and expected files of the benches.")
    parser.add_argument("--out", default=DEFAULT_OUTPUT)
    parser.add_argument("--only", action="append", help="case name, may be repeated")
    parser.add_argument("--n-cmul", type=int, default=2, choices=(2, 3, 4))
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare with --out")
    arguments = parser.parse_args()

    if not arguments.check:
        generate(arguments.out, arguments.only, arguments.n_cmul)
        return 0

    with tempfile.TemporaryDirectory() as folder:
        generate(folder, arguments.only, arguments.n_cmul)
        differing = []
        for name in sorted(os.listdir(folder)):
            committed = os.path.join(arguments.out, name)
            with open(os.path.join(folder, name)) as stream:
                fresh = stream.read()
            if not os.path.exists(committed):
                differing.append(name + " (missing)")
                continue
            with open(committed) as stream:
                if stream.read() != fresh:
                    differing.append(name)
    for name in differing:
        print("DIFFERS", name)
    print("%d case files differ" % len(differing))
    return 1 if differing else 0


if __name__ == "__main__":
    sys.exit(main())
