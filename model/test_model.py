import math
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ulc_model as m


def random_unit(rng, size=m.N_COLUMNS):
    h = rng.standard_normal(size) + 1j * rng.standard_normal(size)
    return h / np.linalg.norm(h)


def to_int_vector(values, full_scale):
    return [(int(round(v.real * full_scale)), int(round(v.imag * full_scale))) for v in values]


def weights_as_complex(w):
    return np.array([complex(re, im) for re, im in w]) / 2.0 ** 13


# reciprocal

def test_recip_range_ends_and_midpoints():
    for d in (1 << 15, (1 << 15) + 1, 40000, 1 << 15 | 1 << 14, 55555, (1 << 16) - 1):
        assert abs(m.recip(d) - 2.0 ** 30 / d) <= 2.01, d


def test_recip_every_input():
    errors = [m.recip(d) - 2.0 ** 30 / d for d in range(1 << 15, 1 << 16)]
    assert min(errors) > -3.0 and max(errors) < 1.0
    assert m.recip((1 << 16) - 1) == 16383


def test_recip_rejects_unnormalized_input():
    for d in (0, (1 << 15) - 1, 1 << 16):
        try:
            m.recip(d)
        except ValueError:
            continue
        raise AssertionError("accepted %d" % d)


# beam and packing

def test_beam_coherent_full_scale():
    x = [(32767, 0)] * 8
    assert m.beam([m.WEIGHT_INIT] * 8, x) == (23167, 0)
    assert m.beam([(16383, 16383)] * 8, [(-32768, -32768)] * 8) == (-32768, 0)
    assert m.beam([(16383, -16383)] * 8, [(32767, 32767)] * 8) == (0, 32767)


def test_state_word_round_trip():
    rng = random.Random(1)
    for _ in range(200):
        w = [(rng.randrange(-16384, 16384), rng.randrange(-16384, 16384)) for _ in range(8)]
        state = m.State(w, (rng.randrange(32), rng.randrange(2048)))
        word = m.state_pack(state)
        assert word >> 256 == 0
        assert m.state_unpack(word) == state
    assert m.state_pack(m.initial_state(0x8000)) >> 240 == 0x8000
    assert m.state_pack(m.initial_state(0x8000)) & 0x3FFFFFFF == 2896


# tracker

def test_tracker_converges_to_planted_eigenvector():
    rng = np.random.default_rng(7)
    h = random_unit(rng)
    state = m.initial_state(0x8000)
    for _ in range(300):
        s = (rng.standard_normal() + 1j * rng.standard_normal()) / math.sqrt(2)
        noise = (rng.standard_normal(8) + 1j * rng.standard_normal(8)) * 0.01
        state = m.track_update(state, to_int_vector(0.25 * s * h + noise, 32768), 5)
    w = weights_as_complex(state.w)
    alignment = abs(np.vdot(w, h)) / np.linalg.norm(w)
    assert alignment > 0.995, alignment
    assert 0.5 < np.linalg.norm(w) < 2.0


def test_silent_update_moves_p_for_every_k():
    silent = [(0, 0)] * 8
    for k in range(1, 11):
        for mantissa in range(2048):
            for exponent in (0, 16, 30):
                state = m.State([m.WEIGHT_INIT] * 8, (exponent, mantissa))
                new = m.track_update(state, silent, k)
                ratio = m.p_value(new.p) / m.p_value(state.p)
                assert ratio > 1.0, (k, exponent, mantissa)
                assert abs(ratio * (1 - 2.0 ** -k) - 1) < 2.0 ** -10, (k, exponent, mantissa)
                assert abs(new.w[0][0] - 2896) <= 1 and new.w[0][1] == 0


def test_p_saturates_at_both_ends():
    silent = [(0, 0)] * 8
    assert m.track_update(m.State([m.WEIGHT_INIT] * 8, m.P_MAX), silent, 1).p == m.P_MAX
    loud = [(32767, 32767)] * 8
    state = m.State([(16383, 0)] * 8, m.P_MIN)
    assert m.track_update(state, loud, 10).p == m.P_MIN


def test_tracker_trace_matches_float():
    rng = np.random.default_rng(3)
    w = to_int_vector(random_unit(rng) * 0.9, 8192)
    x = to_int_vector((rng.standard_normal(8) + 1j * rng.standard_normal(8)) * 0.1, 32768)
    state = m.State(w, (16, 0))
    trace = {}
    new = m.track_update(state, x, 4, trace)
    wf = weights_as_complex(w)
    xf = np.array([complex(*v) for v in x]) / 2.0 ** 15
    y = np.vdot(wf, xf)
    beta = 1 - 2.0 ** -4
    r = 1 / (beta + abs(y) ** 2)
    w_new = beta * r * wf + r * np.conj(y) * xf
    assert abs(trace["q"] / 2.0 ** 30 - (beta + abs(y) ** 2)) < 1e-3
    assert abs(m.p_value(new.p) - r) < 1e-3
    assert np.max(np.abs(weights_as_complex(new.w) - w_new)) < 3 * 2.0 ** -13
    for key in ("Y", "s_y", "Y16", "Q", "s_q", "Q16", "T", "U", "q", "L", "Qm", "R", "Z",
                "P_new", "C", "V", "s_v", "V16", "G", "A", "W_new"):
        assert key in trace, key


# correlation

def test_full_scale_slot_exponent():
    sums = m.ZERO_SUMS
    for _ in range(672):
        sums = m.corr_accumulate(sums, (-32768, -32768), (-32768, -32768))
    exp, a, c, b = m.corr_normalize(sums)
    assert exp == 11, exp
    assert a == c == 672 << 20 and b == (672 << 20, 0)


def test_correlation_words():
    low, high = m.corr_pack(11, 5, (1 << 30) - 1, (-1, 7))
    assert low == 11 << 60 | ((1 << 30) - 1) << 30 | 5
    assert high == 7 << 32 | 0xFFFFFFFF


def test_normalize_saturates_at_exponent_15():
    exp, a, c, b = m.corr_normalize(m.Sums(1 << 50, 5, (-(1 << 48), 1 << 48)))
    assert (exp, a, c, b) == (15, (1 << 30) - 1, 0, (-(1 << 31), (1 << 31) - 1))


def test_weak_subband_keeps_precision():
    sums = m.ZERO_SUMS
    for _ in range(672):
        sums = m.corr_accumulate(sums, (33, -12), (20, 5))
    exp, a, c, b = m.corr_normalize(sums)
    assert exp == 0 and a == sums.a


# solver

def solve_closed_form(a, c, b, d, k):
    f = max(a * c - abs(b) ** 2, 0)
    den = f + d * (a + c) + d * d
    if k == 0:
        return np.array([f + a * d, d * np.conj(b)]) / den
    return np.array([d * b, f + c * d]) / den


def test_solve_against_float():
    rng = np.random.default_rng(11)
    worst_scaled = 0.0
    worst_float = 0.0
    for trial in range(300):
        z = (rng.standard_normal((2, 50)) + 1j * rng.standard_normal((2, 50))) * rng.uniform(10, 3000)
        if trial % 3 == 0:
            z[1] = z[0] * (rng.uniform(0.1, 2) * np.exp(1j * rng.uniform(0, 6.3))) + z[1] * 0.01
        r = z @ z.conj().T
        a, c, b = int(r[0, 0].real), int(r[1, 1].real), complex(r[0, 1])
        rho = int(rng.integers(128, 32768))
        trace = {}
        v0, v1 = m.solve(a, c, int(b.real), int(b.imag), int(rng.integers(0, 4)), rho, trace)
        got = np.array([complex(*v0), complex(*v1)])
        scaled = solve_closed_form(trace["A"], trace["C"], complex(*trace["B"]), trace["D"], trace["k"])
        worst_scaled = max(worst_scaled, float(np.max(np.abs(got - scaled * 16384))))
        if trial % 3:
            k = trace["k"]
            d = rho / 2.0 ** 15 * (a + c) / 2
            exact = np.linalg.solve(r + d * np.eye(2), r[:, k])
            worst_float = max(worst_float, float(np.max(np.abs(got - exact * 16384))))
    assert worst_scaled < 3.0, worst_scaled
    assert worst_float < 6.0, worst_float


def test_solve_corners():
    assert m.solve(0, 0, 0, 0, 0, 3277) == ((16384, 0), (0, 0))
    assert m.solve(100, 120, 0, 0, 0, 3277) == ((0, 0), (16384, 0))
    v0, v1 = m.solve(1 << 29, 1 << 29, 1 << 29, 0, 11, 128)
    assert v0[1] == 0 and abs(v0[0] - v1[0] - 0) <= 1 << 6
    v0, v1 = m.solve((1 << 30) - 1, (1 << 30) - 1, (1 << 31) - 1, -(1 << 31), 15, 32767)
    assert all(-32768 <= part < 32768 for part in v0 + v1)


def test_combine():
    assert m.combine((16384, 0), (0, 0), (1234, -5678), (99, 99)) == (1234, -5678)
    assert m.combine((-32768, 0), (-32768, 0), (-32768, -32768), (-32768, -32768)) == (32767, 32767)
    assert m.combine((0, 16384), (0, 0), (100, 0), (0, 0)) == (0, -100)


# partition stream

def snapshot_columns(seed):
    rng = random.Random(seed)
    return [(rng.randrange(-8000, 8000), rng.randrange(-8000, 8000)) for _ in range(8)]


def test_partition_drops_until_tag_changes():
    partition = m.PartitionModel()
    partition.reset(0x8000, 5)
    assert [partition.snapshot(2, 5, snapshot_columns(i)) for i in range(3)] == [None] * 3
    assert partition.snapshot(15, 6, snapshot_columns(3)) is None
    x = snapshot_columns(4)
    assert partition.snapshot(2, 6, x) == m.beam([m.WEIGHT_INIT] * 8, x)
    assert partition.working[6] == m.track_update(m.initial_state(0x8000), x, 5)
    before = partition.working[6]
    partition.snapshot(2, 6, snapshot_columns(5))
    assert partition.working[6] == before
    assert partition.snapshot(2, 5, snapshot_columns(6)) is not None
    assert partition.tag_errors == 1


def test_partition_track_period():
    for n_cmul, period in ((2, 3), (3, 2), (4, 2)):
        partition = m.PartitionModel(n_cmul)
        partition.log = []
        partition.snapshot(0, 0, snapshot_columns(0))
        for i in range(12):
            partition.snapshot(0, 1 + i // 5, snapshot_columns(i))
        assert [entry[0] for entry in partition.log] == list(range(0, 12, period))


def test_freeze_includes_last_update_of_previous_slot():
    partition = m.PartitionModel()
    partition.reset(0x8000, 3)
    partition.snapshot(5, 1, snapshot_columns(0))
    partition.snapshot(6, 9, snapshot_columns(1))
    partition.snapshot(6, 9, snapshot_columns(2))
    partition.snapshot(6, 9, snapshot_columns(3))
    updated = partition.working[9].w
    assert updated != [m.WEIGHT_INIT] * 8
    x = snapshot_columns(4)
    assert partition.snapshot(7, 9, x) == m.beam(updated, x)
    x = snapshot_columns(5)
    weights = partition.working[9].w
    assert partition.snapshot(6, 9, x) == m.beam(weights, x)


def test_k_changes_at_slot_boundary_only():
    partition = m.PartitionModel()
    partition.reset(0x8000, 5)
    partition.snapshot(0, 0, snapshot_columns(0))
    partition.snapshot(0, 1, snapshot_columns(1))
    partition.ring_write(k=12)
    partition.snapshot(1, 1, snapshot_columns(2))
    assert partition.k == 5 and partition.register(0x01) == 10
    partition.snapshot(7, 1, snapshot_columns(3))
    assert partition.k == 10


def test_metal_revision_at_address_3():
    assert m.PartitionModel().register(0x03) == 0
    assert m.PartitionModel(metal_revision=1).register(0x03) == 1
    top = m.TopModel()
    assert [top.register(0x03, hop) for hop in range(5)] == [0] * 5
    top = m.TopModel(metal_revision=1, partition_revision=2)
    assert [top.register(0x03, hop) for hop in range(5)] == [1, 2, 2, 2, 2]
    partition = m.PartitionModel(metal_revision=1)
    partition.ring_write(k=7, p0=0x1234)
    partition.reset()
    assert partition.register(0x03) == 1 and partition.register(0x04) == 0


# top stream

def test_alignment_drop_at_subframe_wrap():
    group = m.GroupModel()
    beam = (100, -100)
    outputs = []
    for tag in ((13, 38), (13, 38), (0, 0), (0, 0)):
        outputs += group.push(0, tag, beam, 3277)
    for tag in ((0, 0), (0, 0)):
        outputs += group.push(1, tag, beam, 3277)
    assert group.mismatch == 2
    assert [tag for tag, _ in outputs] == [(0, 0), (0, 0)]
    assert outputs[0][1] == beam


def test_alignment_seven_symbols_apart_drops_second_polarization():
    group = m.GroupModel()
    group.push(0, (2, 5), (1, 1), 3277)
    group.push(1, (9, 5), (1, 1), 3277)
    assert group.mismatch == 1 and list(group.heads[0]) and not group.heads[1]
    assert m.earlier((13, 38), (0, 0)) and not m.earlier((0, 0), (13, 38))
    assert m.earlier((4, 3), (4, 7)) and not m.earlier((4, 7), (4, 3))


def test_correlation_seeded_from_stored_mantissas():
    group = m.GroupModel()
    z0 = (30000, -30000)
    z1 = (-20000, 25000)
    sums = m.ZERO_SUMS
    for tag in [(1, 5)] * 3 + [(1, 6)] + [(1, 5)] * 2 + [(1, 6)]:
        group.push(0, tag, z0, 3277)
        group.push(1, tag, z1, 3277)
    for _ in range(3):
        sums = m.corr_accumulate(sums, z0, z1)
    sums = m.corr_load(*m.corr_normalize(sums))
    for _ in range(2):
        sums = m.corr_accumulate(sums, z0, z1)
    assert group.stored[5] == m.corr_normalize(sums)


def test_first_slot_weights_and_absent_subbands():
    group = m.GroupModel()
    z0 = (1000, 2000)
    z1 = (-3000, 500)
    assert group.push(0, (6, 3), z0, 5000) == []
    assert group.push(1, (6, 3), z1, 5000) == [((6, 3), z0)]
    group.push(0, (7, 4), z0, 5000)
    outputs = group.push(1, (7, 4), z1, 5000)
    assert outputs == [((7, 4), z0)]
    assert group.rho == 5000
    solved = {sb: v for bank, sb, exp, a, c, b, rho, v, trace in group.solve_log}
    assert sorted(solved) == list(range(39))
    assert solved[4] == (m.UNIT_WEIGHT, (0, 0))
    exp, a, c, b = m.corr_normalize(m.corr_accumulate(m.ZERO_SUMS, z0, z1))
    assert solved[3] == m.solve(a, c, b[0], b[1], exp, 5000)
    assert solved[3][1][1] == 0 and solved[3][1][0] > 0


if __name__ == "__main__":
    failures = 0
    names = [name for name in sorted(globals()) if name.startswith("test_")]
    for name in names:
        try:
            globals()[name]()
            print("PASS", name)
        except AssertionError as error:
            failures += 1
            print("FAIL", name, error)
    print("%d of %d passed" % (len(names) - failures, len(names)))
    sys.exit(1 if failures else 0)
