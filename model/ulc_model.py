from collections import deque, namedtuple

N_SUBBANDS = 39
N_COLUMNS = 8
P_MIN = (0, 0)
P_MAX = (31, 2047)
WEIGHT_INIT = (2896, 0)
UNIT_WEIGHT = (16384, 0)

State = namedtuple("State", ["w", "p"])


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def scale(value, exponent):
    """value x 2^exponent, floor division for a negative exponent."""
    return value << exponent if exponent >= 0 else value >> -exponent


def log2_floor(value):
    return value.bit_length() - 1


def cmul_conj(a, b):
    """conj(a) x b for complex integers given as (re, im)."""
    return (a[0] * b[0] + a[1] * b[1], a[0] * b[1] - a[1] * b[0])


def dot_conj(w, x):
    re = 0
    im = 0
    for wi, xi in zip(w, x):
        pr, pi = cmul_conj(wi, xi)
        re += pr
        im += pi
    return (re, im)


def norm_shift(values, bits=16):
    """Least s >= 0 for which every floor(v / 2^s) fits a signed word."""
    shift = 0
    while not all(fits(v >> shift, bits) for v in values):
        shift += 1
    return shift


def pack_complex(value, bits):
    mask = (1 << bits) - 1
    return ((value[1] & mask) << bits) | (value[0] & mask)


def unpack_complex(word, bits):
    mask = (1 << bits) - 1
    return (to_signed(word & mask, bits), to_signed((word >> bits) & mask, bits))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# reciprocal

def recip_seed(index):
    divisor = 129 + 2 * index
    return ((1 << 24) + divisor) // (2 * divisor)


def recip(d, trace=None):
    if not (1 << 15) <= d < (1 << 16):
        raise ValueError("reciprocal input %d outside [2^15, 2^16)" % d)
    index = (d >> 9) - 64
    s0 = recip_seed(index)
    e = (1 << 31) - d * s0
    e16 = e >> 9
    r16 = s0 + ((s0 * e16) >> 22)
    r = min(r16 >> 1, 32767)
    if trace is not None:
        trace.update(i=index, S0=s0, e=e, e16=e16, R16=r16, R=r)
    return r


# beam

def beam(wf, x):
    b = dot_conj(wf, x)
    return tuple(sat((part + (1 << 14)) >> 15, 16) for part in b)


# P format

def p_word(p):
    return (p[0] << 11) | p[1]


def p_from_word(word):
    return ((word >> 11) & 31, word & 2047)


def p_value(p):
    return (2048 + p[1]) * 2.0 ** (p[0] - 27)


# tracker

def track_update(state, x, k, trace=None):
    w, p = state
    e_old, m_old = p
    pm = 2048 + m_old

    y = dot_conj(w, x)
    s_y = norm_shift(y)
    y16 = (y[0] >> s_y, y[1] >> s_y)

    q_full = y16[0] * y16[0] + y16[1] * y16[1]
    s_q = 0
    while (q_full >> s_q) >= (1 << 15):
        s_q += 1
    q16 = q_full >> s_q

    t = pm * q16
    u = scale(t, e_old + s_q + 2 * s_y - 53)
    q = (1 << 30) - (1 << (30 - k)) + u
    l = log2_floor(q)
    qm = q >> (l - 15)

    r = recip(qm)

    # new P
    z = pm * r
    n = log2_floor(z)
    pm_new = (z + (1 << (n - 12))) >> (n - 11)
    if pm_new == 1 << 12:
        pm_new = 1 << 11
        n += 1
    e_new = e_old + n - l + 4
    if e_new < 0:
        p_new = P_MIN
    elif e_new > 31:
        p_new = P_MAX
    else:
        p_new = (e_new, pm_new - 2048)
    pm_sat = 2048 + p_new[1]

    c = (r - (r >> k)) >> (l - 29)

    # weight update
    v = [cmul_conj(y16, xi) for xi in x]
    s_v = norm_shift([part for vi in v for part in vi])
    v16 = [(vi[0] >> s_v, vi[1] >> s_v) for vi in v]
    g = [(pm_sat * vi[0], pm_sat * vi[1]) for vi in v16]
    a = [(c * wi[0], c * wi[1]) for wi in w]
    g_shift = p_new[0] + s_y + s_v - 43
    w_new = []
    for ai, gi in zip(a, g):
        w_new.append(tuple(
            sat((ap + scale(gp, g_shift) + (1 << 13)) >> 14, 15)
            for ap, gp in zip(ai, gi)))

    if trace is not None:
        trace.update(Y=y, s_y=s_y, Y16=y16, Q=q_full, s_q=s_q, Q16=q16, T=t,
                     U=u, q=q, L=l, Qm=qm, R=r, Z=z, n=n, P_new=p_new, C=c,
                     V=v, s_v=s_v, V16=v16, G=g, A=a, W_new=w_new)
    return State(w_new, p_new)


def initial_state(p0_word):
    return State([WEIGHT_INIT] * N_COLUMNS, p_from_word(p0_word))


def state_pack(state):
    word = 0
    for i, wi in enumerate(state.w):
        word |= pack_complex(wi, 15) << (30 * i)
    return word | (p_word(state.p) << 240)


def state_unpack(word):
    w = [unpack_complex(word >> (30 * i), 15) for i in range(N_COLUMNS)]
    return State(w, p_from_word(word >> 240))


# correlation

Sums = namedtuple("Sums", ["a", "c", "b"])
ZERO_SUMS = Sums(0, 0, (0, 0))


def corr_accumulate(sums, z0, z1):
    b = cmul_conj(z1, z0)
    return Sums(sums.a + z0[0] ** 2 + z0[1] ** 2,
                sums.c + z1[0] ** 2 + z1[1] ** 2,
                (sums.b[0] + b[0], sums.b[1] + b[1]))


def corr_normalize(sums):
    """Block floating point as stored: (exp, a, c, (b.re, b.im))."""
    for exp in range(16):
        a = sums.a >> exp
        c = sums.c >> exp
        b = (sums.b[0] >> exp, sums.b[1] >> exp)
        if a < (1 << 30) and c < (1 << 30) and fits(b[0], 32) and fits(b[1], 32):
            return exp, a, c, b
    top = (1 << 30) - 1
    return 15, min(a, top), min(c, top), (sat(b[0], 32), sat(b[1], 32))


def corr_load(exp, a, c, b):
    return Sums(a << exp, c << exp, (b[0] << exp, b[1] << exp))


def corr_pack(exp, a, c, b):
    return (exp << 60) | (c << 30) | a, pack_complex(b, 32)


# solver

def solve(a, c, br, bi, exp, rho, trace=None):
    k = 1 if c > a else 0
    unit = [UNIT_WEIGHT, (0, 0)] if k == 0 else [(0, 0), UNIT_WEIGHT]
    if (exp == 0 and a + c < 256) or max(a, c) == 0:
        if trace is not None:
            trace.update(k=k, floor=True)
        return tuple(unit)

    t = log2_floor(max(a, c))
    a1 = scale(a, 13 - t)
    c1 = scale(c, 13 - t)
    b1 = (scale(br, 13 - t), scale(bi, 13 - t))

    d = (rho * ((a1 + c1) >> 1)) >> 15
    f = max(a1 * c1 - b1[0] ** 2 - b1[1] ** 2, 0)
    n = f + (a1 if k == 0 else c1) * d
    den = f + d * (a1 + c1) + d * d
    l = log2_floor(den)

    dn = scale(den, 15 - l)
    nk = scale(n, 14 - l)
    off = (d * b1[0], -d * b1[1]) if k == 0 else (d * b1[0], d * b1[1])
    o = (scale(off[0], 14 - l), scale(off[1], 14 - l))
    r = recip(dn)

    diagonal = ((nk * r) >> 15, 0)
    off_diagonal = ((o[0] * r) >> 15, (o[1] * r) >> 15)
    if trace is not None:
        trace.update(k=k, floor=False, t=t, A=a1, C=c1, B=b1, D=d, F=f, N=n,
                     Den=den, L=l, Dn=dn, Nk=nk, O=o, R=r)
    if k == 0:
        return diagonal, off_diagonal
    return off_diagonal, diagonal


# combiner

def combine(v0, v1, z0, z1):
    p0 = cmul_conj(v0, z0)
    p1 = cmul_conj(v1, z1)
    return tuple(sat((p0[i] + p1[i] + (1 << 13)) >> 14, 16) for i in range(2))


# partition stream

ID_POL = 0x0C01
ID_TOP = 0x0C00


def clamp(value, low, high):
    return max(low, min(high, value))


def earlier(tag, other):
    """(sym, sb) ordering of the aligner, modulo 14 symbols."""
    distance = (other[0] - tag[0]) % 14
    return 1 <= distance <= 6 or (distance == 0 and tag[1] < other[1])


class PartitionModel:
    def __init__(self, n_cmul=2, metal_revision=0):
        self.track_period = 3 if n_cmul == 2 else 2
        self.metal_revision = metal_revision
        self.k_register = 5
        self.p0_register = 0x8000
        self.log = None
        self.reset()

    def ring_write(self, k=None, p0=None):
        if k is not None:
            self.k_register = clamp(k, 1, 10)
        if p0 is not None:
            self.p0_register = p0 & 0xFFFF

    def reset(self, p0=None, k=None):
        self.ring_write(k, p0)
        start = initial_state(self.p0_register)
        self.working = [start] * N_SUBBANDS
        self.frozen_weights = [start.w] * N_SUBBANDS
        self.frozen = [False] * N_SUBBANDS
        self.first_tag = None
        self.dropping = True
        self.last_tag = None
        self.beam_weights = None
        self.k = None
        self.count = 0
        self.tag_errors = 0
        self.slot_starts = []

    def register(self, address):
        values = {0x00: ID_POL, 0x01: self.k_register, 0x02: self.p0_register,
                  0x03: self.metal_revision, 0x08: self.tag_errors, 0x09: 1}
        return values.get(address, 0)

    def snapshot(self, sym, sb, x):
        """Returns the beam (re, im), or None for a snapshot that is not processed."""
        if sb >= N_SUBBANDS or sym > 13:
            self.tag_errors = min(self.tag_errors + 1, 0xFFFF)
            return None

        tag = (sym, sb)
        if self.dropping:
            if self.first_tag is None:
                self.first_tag = tag
            if tag == self.first_tag:
                return None
            self.dropping = False

        # run start
        if tag != self.last_tag:
            if self.last_tag is None or (sym >= 7) != (self.last_tag[0] >= 7):
                self.frozen = [False] * N_SUBBANDS
                self.k = self.k_register
                self.slot_starts.append(self.count)
            if not self.frozen[sb]:
                self.frozen_weights[sb] = self.working[sb].w
                self.frozen[sb] = True
            self.beam_weights = self.frozen_weights[sb]
            self.last_tag = tag

        result = beam(self.beam_weights, x)

        if self.count % self.track_period == 0:
            before = self.working[sb]
            self.working[sb] = track_update(before, x, self.k)
            if self.log is not None:
                self.log.append((self.count, sym, sb, self.k, before, self.working[sb]))
        self.count += 1
        return result


# top stream

class GroupModel:
    def __init__(self):
        self.finished_slots = []
        self.solve_log = []
        self.repeated_final_runs = 0
        self.reset()

    def reset(self):
        self.heads = (deque(), deque())
        self.mismatch = 0
        self.weights = [[(UNIT_WEIGHT, (0, 0))] * N_SUBBANDS for _ in range(2)]
        self.run_tag = None
        self.sums = ZERO_SUMS
        self.stored = {}
        self.solved = set()
        self.bank = None
        self.rho = None
        self.slot_pairs = 0
        self.slot_follows_boundary = False

    def push(self, polarization, tag, z, rho_register):
        self.heads[polarization].append((tag, z))
        outputs = []
        first, second = self.heads
        while first and second:
            tag0, z0 = first[0]
            tag1, z1 = second[0]
            if tag0 == tag1:
                first.popleft()
                second.popleft()
                outputs.append((tag0, self.pair(tag0, z0, z1, rho_register)))
            else:
                (first if earlier(tag0, tag1) else second).popleft()
                self.mismatch = min(self.mismatch + 1, 0xFFFF)
        return outputs

    def pair(self, tag, z0, z1, rho_register):
        sym, sb = tag
        bank = int(sym >= 7)
        if tag != self.run_tag:
            if self.run_tag is not None:
                self.end_run()
            if bank != self.bank:
                if self.bank is not None:
                    self.end_slot()
                self.slot_follows_boundary = self.bank is not None
                self.bank = bank
                self.rho = rho_register
                self.stored = {}
                self.solved = set()
                self.slot_pairs = 0
            self.run_tag = tag
            self.sums = corr_load(*self.stored[sb]) if sb in self.stored else ZERO_SUMS

        self.sums = corr_accumulate(self.sums, z0, z1)
        self.slot_pairs += 1
        v0, v1 = self.weights[bank][sb]
        return combine(v0, v1, z0, z1)

    def end_run(self):
        sym, sb = self.run_tag
        self.stored[sb] = corr_normalize(self.sums)
        if sym == 6 + 7 * self.bank:
            if sb in self.solved:
                self.repeated_final_runs += 1
            else:
                self.solve(sb)

    def end_slot(self):
        self.finished_slots.append((self.slot_pairs, self.slot_follows_boundary))
        for sb in range(N_SUBBANDS):
            if sb not in self.solved:
                self.solve(sb)

    def solve(self, sb):
        exp, a, c, b = self.stored.get(sb, (0, 0, 0, (0, 0)))
        trace = {}
        self.weights[1 - self.bank][sb] = solve(a, c, b[0], b[1], exp, self.rho, trace)
        self.solved.add(sb)
        self.solve_log.append((self.bank, sb, exp, a, c, b, self.rho, self.weights[1 - self.bank][sb], trace))


class TopModel:
    def __init__(self, n_cmul=2, metal_revision=0, partition_revision=0):
        self.partitions = [PartitionModel(n_cmul, partition_revision) for _ in range(4)]
        self.groups = [GroupModel(), GroupModel()]
        self.metal_revision = metal_revision
        self.rho_register = 3277

    def ring_write(self, k=None, rho=None, p0=None):
        for partition in self.partitions:
            partition.ring_write(k, p0)
        if rho is not None:
            self.rho_register = clamp(rho, 128, 32767)

    def reset(self, p0=None, k=None, rho=None):
        for partition in self.partitions:
            partition.reset(p0, k)
        if rho is not None:
            self.rho_register = clamp(rho, 128, 32767)
        for group in self.groups:
            group.reset()

    def register(self, address, hop=0):
        if hop:
            return self.partitions[4 - hop].register(address)
        values = {0x00: ID_TOP, 0x01: self.rho_register, 0x03: self.metal_revision,
                  0x08: self.groups[0].mismatch, 0x09: self.groups[1].mismatch, 0x0A: 1}
        return values.get(address, 0)

    def snapshot(self, stream, sym, sb, x):
        """Returns the combined samples (group, (sym, sb), (re, im)) that the snapshot completes."""
        z = self.partitions[stream].snapshot(sym, sb, x)
        if z is None:
            return []
        group = stream % 2
        outputs = self.groups[group].push(stream // 2, (sym, sb), z, self.rho_register)
        return [(group, tag, out) for tag, out in outputs]
