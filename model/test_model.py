#!/usr/bin/env python3
import os
import sys
import traceback

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import pnt_model as m

CASES = os.path.join(os.path.dirname(HERE), "tests", "cases")
K = m.SUBCARRIERS


def c(value):
    return complex(value[0], value[1])


def quantized(values, bits=16):
    limit = 1 << (bits - 1)
    return [[(int(np.clip(round(v.real), -limit, limit - 1)), int(np.clip(round(v.imag), -limit, limit - 1)))
             for v in row] for row in values]


def as_array(samples):
    return np.array([[complex(a, b) for a, b in row] for row in samples])


def apply_taps(taps, values):
    # taps[0] multiplies the upper neighbour, as C[-1] does in the compensator
    return taps[1] * values + taps[0] * np.roll(values, -1, axis=-1) + taps[2] * np.roll(values, 1, axis=-1)


def loaded_solution(stats):
    r0l = stats["r0"] + max(stats["r0"] >> 6, 1024)
    r1, r2 = c(stats["r1"]), c(stats["r2"])
    matrix = np.array([[r0l, np.conj(r1), np.conj(r2)], [r1, r0l, np.conj(r1)], [r2, r1, r0l]])
    vector = np.array([c(stats["pm"]), c(stats["p0"]), c(stats["pp"])])
    return np.linalg.solve(matrix, vector)


def evm_db(values, ideal):
    return 10.0 * np.log10(np.sum(np.abs(values - ideal) ** 2) / np.sum(np.abs(ideal) ** 2))


def random_stats(rng, taps, amplitude, noise=0.01):
    z = (rng.normal(size=(2, K)) + 1j * rng.normal(size=(2, K))) * amplitude / np.sqrt(2.0)
    s = apply_taps(taps, z)
    s += (rng.normal(size=s.shape) + 1j * rng.normal(size=s.shape)) * amplitude * noise
    return m.correlate(quantized(z), quantized(s))


# number formats

def test_rounding_primitives():
    assert m.rnd(5, 1) == 3
    assert m.rnd(-5, 1) == -2
    assert m.rnd(-1, 1) == 0
    assert m.rnd(-3, 1) == -1
    assert m.rnd(7, 0) == 7
    assert m.rnd(-(1 << 20), 11) == -512
    assert m.sat(40000, 16) == 32767
    assert m.sat(-40000, 16) == -32768
    assert m.sat(-32768, 16) == -32768
    assert m.msb(1) == 0 and m.msb(1023) == 9 and m.msb(1024) == 10
    assert m.signed(0xFFFF, 16) == -1 and m.signed(0x7FFF, 16) == 32767


# compensator

def test_compensate_identity_and_wrap():
    rng = np.random.default_rng(1)
    grid = [[(int(a), int(b)) for a, b in rng.integers(-32768, 32768, size=(K, 2))] for _ in range(2)]
    assert m.compensate(grid, m.IDENTITY) == grid
    upper = ((16384, 0), (0, 0), (0, 0))
    lower = ((0, 0), (0, 0), (16384, 0))
    z_upper = m.compensate(grid, upper)
    z_lower = m.compensate(grid, lower)
    for p in range(2):
        assert z_upper[p][K - 1] == grid[p][0]
        assert z_upper[p][10] == grid[p][11]
        assert z_lower[p][0] == grid[p][K - 1]
        assert z_lower[p][10] == grid[p][9]


def test_compensate_full_scale():
    grid = [[(-32768, -32768)] * K for _ in range(2)]
    assert m.compensate(grid, ((0, 0), (32767, 0), (0, 0)))[0][0] == (-32768, -32768)
    assert m.compensate(grid, ((0, 0), (-32768, -32768), (0, 0)))[1][5] == (0, 32767)
    assert m.compensate(grid, ((-32768, 0), (-32768, 0), (-32768, 0)))[0][3] == (32767, 32767)
    grid = [[(-32767, 1)] * K for _ in range(2)]
    assert m.compensate(grid, ((0, 0), (-16384, 0), (0, 0)))[0][0] == (32767, -1)
    # a half rounds up on both signs
    grid = [[(1, -1)] * K for _ in range(2)]
    assert m.compensate(grid, ((0, 0), (8192, 0), (0, 0)))[0][0] == (1, 0)


# estimator

def test_reference_saturation():
    def one(h, x):
        return m.reference([[h], [h]], [x])[0][0]
    assert one((-32768, -32768), (-128, -128)) == (0, 32767)
    assert one((-32768, 0), (-128, 0)) == (32767, 0)
    assert one((32767, 0), (-128, 0)) == (-32767, 0)
    assert one((32767, 32767), (127, -128)) == (32767, -256)
    assert one((100, 0), (1, 0)) == (1, 0)
    assert one((-64, 0), (1, 0)) == (0, 0)
    assert one((-65, 0), (1, 0)) == (-1, 0)


def test_correlate_against_vector_form():
    rng = np.random.default_rng(2)
    z = rng.integers(-32768, 32768, size=(2, K, 2))
    s = rng.integers(-32768, 32768, size=(2, K, 2))
    stats = m.correlate([[tuple(v) for v in row] for row in z], [[tuple(v) for v in row] for row in s])

    zr, zi = z[..., 0], z[..., 1]
    sr, si = s[..., 0], s[..., 1]

    def lag_sum(ar, ai, br, bi):
        re = ((ar * br + ai * bi + 1024) >> 11).sum()
        im = ((ai * br - ar * bi + 1024) >> 11).sum()
        return (int(re), int(im))

    roll = lambda v, n: np.roll(v, -n, axis=1)
    assert stats["r0"] == int(((zr * zr + zi * zi + 1024) >> 11).sum())
    assert stats["r1"] == lag_sum(roll(zr, 1), roll(zi, 1), zr, zi)
    assert stats["r2"] == lag_sum(roll(zr, 2), roll(zi, 2), zr, zi)
    assert stats["pm"] == lag_sum(sr, si, roll(zr, 1), roll(zi, 1))
    assert stats["p0"] == lag_sum(sr, si, zr, zi)
    assert stats["pp"] == lag_sum(sr, si, roll(zr, -1), roll(zi, -1))


def test_correlate_full_scale_stays_in_range():
    z = [[(-32768, -32768)] * K for _ in range(2)]
    stats = m.correlate(z, z)
    assert stats["r0"] == 2 * K * (1 << 20)
    assert stats["r1"] == (2 * K * (1 << 20), 0)
    assert stats["p0"] == (2 * K * (1 << 20), 0)
    assert stats["r0"] < (1 << 31) - 1
    alternating = [[(32767, -32768) if k % 2 else (-32768, 32767) for k in range(K)] for _ in range(2)]
    stats = m.correlate(alternating, z)
    for name in ("r1", "pm", "p0", "pp"):
        assert all(abs(v) < (1 << 31) for v in stats[name])


# solver

def test_solver_recovers_least_squares():
    # tolerance: 2^-12 against the float solution of the same loaded system
    taps = np.array([0.06 - 0.02j, 0.9 + 0.3j, -0.04 + 0.05j])
    previous = ((492, -164), (18022, 3277), (-328, 0))
    for seed, amplitude in enumerate([16384.0, 1638.0, 6554.0, 16384.0]):
        rng = np.random.default_rng(10 + seed)
        stats = random_stats(rng, taps, amplitude)
        coef_in = m.IDENTITY if seed % 2 == 0 else previous
        trace = m.solve_trace(stats, coef_in, 256)
        assert not trace["held"]
        x = loaded_solution(stats)
        solved = np.array([c(trace["x1"]), c(trace["x2"]), c(trace["x3"])]) / 65536.0
        assert np.max(np.abs(solved - x)) < 2.0 ** -12, np.max(np.abs(solved - x))

        expected = np.convolve(x, np.array([c(v) for v in coef_in]) / 16384.0)[1:4]
        result = np.array([c(v) for v in trace["coef"]]) / 16384.0
        assert np.max(np.abs(result - expected)) < 2.0 ** -12

        # the loading of R0 / 64 pulls the solution about 1.5% towards zero
        assert np.max(np.abs(solved - taps)) < 0.02


def test_solver_trace_is_ldl():
    rng = np.random.default_rng(20)
    stats = random_stats(rng, np.array([0.1j, 1.0, 0.08]), 8000.0, noise=0.05)
    trace = m.solve_trace(stats, m.IDENTITY, 256)
    assert (1 << 16) <= trace["a0"] <= (1 << 17)
    assert -6 <= trace["sh"] <= 14
    for name in ("i1", "i2", "i3"):
        assert 0 < trace[name] < (1 << 23)
    unit = 65536.0
    a0 = trace["a0"] / unit
    a1, a2 = c(trace["a1"]) / unit, c(trace["a2"]) / unit
    lower = np.array([[1, 0, 0], [c(trace["l21"]) / unit, 1, 0], [c(trace["l31"]) / unit, c(trace["l32"]) / unit, 1]])
    pivots = np.diag([a0, trace["d2"] / unit, trace["d3"] / unit])
    matrix = np.array([[a0, np.conj(a1), np.conj(a2)], [a1, a0, np.conj(a1)], [a2, a1, a0]])
    assert np.max(np.abs(lower @ pivots @ lower.conj().T - matrix)) < 1e-3 * a0


def test_solver_normalization_extremes():
    small = {"r0": 0, "r1": (0, 0), "r2": (0, 0), "pm": (0, 0), "p0": (0, 0), "pp": (0, 0)}
    trace = m.solve_trace(small, m.IDENTITY, 0)
    assert trace["r0l"] == 1024 and trace["sh"] == -6 and trace["a0"] == 65536
    assert trace["coef"] == ((0, 0), (0, 0), (0, 0))

    large = {"r0": 2 * K * (1 << 20), "r1": (0, 0), "r2": (0, 0), "pm": (0, 0),
             "p0": (2 * K * (1 << 20), 0), "pp": (0, 0)}
    trace = m.solve_trace(large, m.IDENTITY, 256)
    assert trace["sh"] == 14
    coef = trace["coef"]
    assert coef[0] == (0, 0) and coef[2] == (0, 0)
    assert abs(coef[1][0] - round(16384 * 64 / 65)) <= 2

    # a cross-correlation far above the energy saturates the right-hand side
    strong = dict(small, r0=10000, p0=(-(1 << 31), (1 << 31) - 1))
    trace = m.solve_trace(strong, m.IDENTITY, 256)
    assert trace["b2"] == (-(1 << 23), (1 << 23) - 1)
    assert trace["coef"][1] == (-32768, 32767)


def test_recip_corners():
    assert m.recip(0) == (1 << 23) - 1
    assert m.recip(-7) == (1 << 23) - 1
    assert m.recip(1) == (1 << 23) - 1
    assert m.recip(512) == (1 << 23) - 1
    assert m.recip(513) == (1 << 32) // 513
    assert m.recip(65536) == 65536
    assert m.recip(3 << 16) == 21845


def test_threshold_hold():
    rng = np.random.default_rng(30)
    stats = random_stats(rng, np.array([0.0, 1.0, 0.0]), 4000.0)
    coef = ((12, -3), (15000, 900), (-7, 40))
    p0 = abs(stats["p0"][0]) + abs(stats["p0"][1])
    r0 = stats["r0"]

    assert m.solve(stats, coef, min(r0, p0))[1] is False
    held = m.solve(stats, coef, min(r0, p0) + 1)
    assert held == (coef, True)
    assert m.solve(dict(stats, p0=(0, 0)), coef, 1) == (coef, True)
    assert m.solve(dict(stats, r0=0), coef, 1) == (coef, True)
    assert m.solve(dict(stats, r0=0), coef, 0)[1] is False
    negative = dict(stats, r0=(1 << 31) - 1, p0=(-(1 << 31), -(1 << 31)))
    assert m.solve(negative, coef, (1 << 31) - 1)[1] is False


# re-equalizer

def test_reequalize_corners():
    zero = [[(0, 0)], [(0, 0)]]
    grid = [[(12345, -3000)], [(-32768, 32767)]]
    assert m.reequalize(zero, grid, 0) == [(0, 0, 0)]

    full = [[(-32768, -32768)], [(-32768, -32768)]]
    assert m.reequalize(full, full, 0) == [(65536, 0, 65535)]

    weak = [[(90, 90)], [(0, 0)]]
    xo_re, xo_im, go = m.reequalize(weak, [[(-32768, -32768)], [(0, 0)]], 1)[0]
    assert (xo_re, xo_im, go) == (-(1 << 23), 0, 0)

    h = [[(16384, 0)], [(0, 0)]]
    assert m.reequalize(h, h, 0)[0] == (65528, 0, 65528)

    # a power-of-two divisor hits the 2^18 - 1 limit of rm
    assert m.reequalize(h, h, 8192)[0] == (32768, 0, 32768)
    assert m.reequalize([[(64, 64)], [(0, 0)]], [[(1000, 1000)], [(0, 0)]], 1)[0] == (255999, 0, 0)


def test_reequalize_matches_float():
    rng = np.random.default_rng(40)
    h = (rng.normal(size=(2, K)) + 1j * rng.normal(size=(2, K))) * 8000
    x = (rng.choice([-1, 1], size=K) + 1j * rng.choice([-1, 1], size=K)) / np.sqrt(2)
    z = h * x + (rng.normal(size=(2, K)) + 1j * rng.normal(size=(2, K))) * 300
    ce, grid = quantized(h), quantized(z)
    sigma2 = 40
    out = m.reequalize(ce, grid, sigma2)
    hq, zq = as_array(ce), as_array(grid)
    gs = np.sum(np.abs(hq) ** 2, axis=0)
    xo = np.sum(np.conj(hq) * zq, axis=0) / (gs + sigma2 * 2 ** 15)
    go = gs / (gs + sigma2 * 2 ** 15)
    got_xo = np.array([complex(a, b) for a, b, _ in out]) / 65536.0
    got_go = np.array([g for _, _, g in out]) / 65536.0
    assert np.max(np.abs(got_xo - xo) / np.maximum(np.abs(xo), 0.05)) < 2e-3
    assert np.max(np.abs(got_go - np.minimum(go, 65535 / 65536))) < 2e-3


# tracker

def phase_noise_symbol(seed, rotation, ici):
    rng = np.random.default_rng(seed)
    k = np.arange(K)
    h = np.zeros((2, K), dtype=complex)
    for p in range(2):
        for delay in range(6):
            gain = (rng.normal() + 1j * rng.normal()) * np.exp(-delay / 2.0)
            h[p] += gain * np.exp(-2j * np.pi * k * delay * 2.0 / 1024)
        h[p] *= 16384.0 / np.sqrt(np.mean(np.abs(h[p]) ** 2))
    x = (rng.choice([-1, 1], size=K) + 1j * rng.choice([-1, 1], size=K)) / np.sqrt(2)
    common = np.exp(1j * rotation)
    taps = np.array([common * 1j * np.conj(ici), common, common * 1j * ici])
    y = apply_taps(taps, h * x)
    y += (rng.normal(size=y.shape) + 1j * rng.normal(size=y.shape)) * 16384.0 * np.sqrt(10 ** -2.5 / 2)
    soft = [(int(round(90 * np.sqrt(2) * v.real)), int(round(90 * np.sqrt(2) * v.imag))) for v in x]
    return quantized(y), quantized(h), soft, h * x


def test_tracker_converges_on_phase_noise():
    grid, ce, soft, ideal = phase_noise_symbol(50, 0.35, 0.07 * np.exp(0.6j))
    result = m.process_symbol(grid, ce, soft, m.IDENTITY, 3, 26, 256)
    errors = [evm_db(as_array(p["z"]), ideal) for p in result["passes"]]
    assert errors[0] > -12.0, errors
    assert errors[1] < errors[0] - 10.0, errors
    assert errors[2] < errors[1] + 0.2, errors
    assert errors[2] < -22.0, errors
    final = m.compensate(grid, result["coef"])
    assert evm_db(as_array(final), ideal) < errors[0] - 10.0
    assert not result["flagged"]


def test_tracker_restarts_and_slot_start_configuration():
    grid, ce, soft, _ = phase_noise_symbol(60, 0.2, 0.05)
    zero_soft = [(0, 0)] * K

    tracker = m.Tracker()
    tracker.sigma2 = 30
    first = tracker.process(1, 0, grid, ce, soft)
    assert first["passes"][0]["coef_in"] == m.IDENTITY
    second = tracker.process(1, 1, grid, ce, soft)
    assert second["passes"][0]["coef_in"] == first["coef"]

    # settings written in mid-slot wait for the next slot start
    tracker.sigma2 = 3000
    tracker.write_ctrl(1)
    third = tracker.process(1, 2, grid, ce, soft)
    assert third["iterations"] == 3
    assert [b[2] for b in third["output"]] == [b[2] for b in second["output"]]
    fourth = tracker.process(2, 0, grid, ce, soft)
    assert fourth["iterations"] == 1
    assert fourth["passes"][0]["coef_in"] == third["coef"]
    assert fourth["output"] != third["output"]

    # a flagged symbol sends the next one back to the identity
    flagged = tracker.process(2, 1, grid, ce, zero_soft)
    assert flagged["flagged"] and flagged["coef"] == fourth["coef"]
    after = tracker.process(2, 2, grid, ce, soft)
    assert after["passes"][0]["coef_in"] == m.IDENTITY
    assert tracker.last_info == (2 << 1) | (2 << 5) | (1 << 8)

    # COEF_RESET acts at the next slot start and only once
    tracker.write_ctrl(0x101)
    same_slot = tracker.process(2, 3, grid, ce, soft)
    assert same_slot["passes"][0]["coef_in"] == after["coef"]
    new_slot = tracker.process(3, 0, grid, ce, soft)
    assert new_slot["passes"][0]["coef_in"] == m.IDENTITY
    assert not tracker.coef_reset_pending
    next_slot = tracker.process(0, 0, grid, ce, soft)
    assert next_slot["passes"][0]["coef_in"] == new_slot["coef"]

    # reset and memory test
    tracker.reset()
    assert tracker.process(0, 1, grid, ce, soft)["passes"][0]["coef_in"] == m.IDENTITY
    tracker.memory_test()
    assert tracker.stats_memory == {}
    assert tracker.process(0, 2, grid, ce, soft)["passes"][0]["coef_in"] == m.IDENTITY


def test_iterations_by_units():
    assert m.iterations_for(0, 6) == 3
    assert m.iterations_for(0, 4) == 2
    assert m.iterations_for(3, 4) == 2
    assert m.iterations_for(2, 8) == 2
    assert m.iterations_for(1, 5) == 1


# packing

def test_beat_round_trips():
    rng = np.random.default_rng(70)
    grid = [[(int(a), int(b)) for a, b in rng.integers(-32768, 32768, size=(K, 2))] for _ in range(2)]
    beats = m.pack_rx_beats(grid)
    assert len(beats) == m.RX_BEATS
    assert m.unpack_rx_beats(beats) == grid
    assert beats[0] & 0xFFFF == grid[0][0][0] & 0xFFFF
    assert (beats[0] >> 48) & 0xFFFF == grid[1][0][1] & 0xFFFF
    assert (beats[3] >> 64) & 0xFFFF == grid[0][7][0] & 0xFFFF
    assert (beats[3] >> 112) & 0xFFFF == grid[1][7][1] & 0xFFFF

    soft = [(int(a), int(b)) for a, b in rng.integers(-128, 128, size=(K, 2))]
    beats = m.pack_soft_beats(soft)
    assert len(beats) == m.SOFT_BEATS
    assert m.unpack_soft_beats(beats) == soft
    assert (beats[5] >> 56) & 0xFF == soft[23][1] & 0xFF

    for beat in [(-(1 << 23), (1 << 23) - 1, 65535), (-1, 1, 0), (12345, -54321, 4096)]:
        word = m.pack_eq_beat(*beat)
        assert word >> 64 == 0
        assert m.unpack_eq_beat(word) == beat
    assert m.pack_eq_beat(-1, 0, 0) == 0xFFFFFF

    coef = ((-32768, 32767), (16384, -1), (0, -32768))
    word = m.pack_coef(coef)
    assert word & 0xFFFFFFFF == 0x7FFF8000
    assert m.unpack_coef(word) == coef


def test_tuser_fields():
    assert m.pack_rx_tuser(1, 1, 0, 3) == 0xC3
    assert m.unpack_rx_tuser(0xC3) == {"sos": 1, "ce": 1, "sym": 0, "slot": 3}
    assert m.pack_rx_tuser(0, 0, 13, 2) == (13 << 2) | (2 << 6)
    assert m.rx_tuser_valid(m.pack_rx_tuser(0, 0, 13, 1))
    assert not m.rx_tuser_valid(m.pack_rx_tuser(0, 0, 14, 1))
    assert not m.rx_tuser_valid(m.pack_rx_tuser(1, 0, 3, 1))
    assert not m.rx_tuser_valid(m.pack_rx_tuser(0, 1, 0, 1))
    assert not m.rx_tuser_valid(m.pack_rx_tuser(1, 1, 2, 1))
    assert m.pack_soft_tuser(1, 0, 2) == 0x41
    assert m.soft_tuser_valid(0x41)
    assert not m.soft_tuser_valid(m.pack_soft_tuser(0, 0, 2))
    assert not m.soft_tuser_valid(m.pack_soft_tuser(1, 4, 2))
    assert not m.soft_tuser_valid(m.pack_soft_tuser(0, 15, 2))


def test_stats_words():
    stats = {"r0": 2 * K * (1 << 20), "r1": (-5, 7), "r2": (-(1 << 31), (1 << 31) - 1),
             "pm": (1, -1), "p0": (123456789, -987654321), "pp": (-2, 3)}
    coef = ((-1, 2), (16384, 0), (-32768, 32767))
    even, odd = m.pack_stats_words(stats, coef, True, 3, 13, 2)
    assert even >> 256 == 0 and odd >> 256 == 0
    info = 1 | (3 << 1) | (13 << 3) | (2 << 7)
    assert even >> 224 == info and odd >> 224 == info
    assert (odd >> 160) & 0xFFFFFFFF == 0x00004000
    assert (odd >> 128) & 0xFFFFFFFF == 0x0002FFFF
    assert (even >> 32) & 0xFFFFFFFF == 0xFFFFFFFB
    back = m.unpack_stats_words(even, odd)
    assert back["stats"] == stats and back["coef"] == coef
    assert back["info"] == {"held": 1, "iteration": 3, "sym": 13, "slot": 2}

    grid, ce, soft, _ = phase_noise_symbol(80, 0.1, 0.04)
    tracker = m.Tracker()
    tracker.write_ctrl(1)
    result = tracker.process(1, 5, grid, ce, soft)
    words = result["stats_words"]
    assert sorted(words) == [20, 21, 22, 23]
    assert words[20] == words[22] and words[21] == words[23]

    tracker = m.Tracker()
    result = tracker.process(1, 5, grid, ce, soft)
    words = result["stats_words"]
    assert m.unpack_info(words[20] >> 224)["iteration"] == 3
    assert m.unpack_info(words[22] >> 224)["iteration"] == 1
    final = m.unpack_stats_words(words[20], words[21])
    assert final["coef"] == result["coef"]
    assert final["stats"] == result["passes"][2]["stats"]


# ingress

def packet_rx(kind, slot, sym=0, beats=m.RX_BEATS):
    if kind == "ce":
        return (m.pack_rx_tuser(1, 1, 0, slot), [slot << 8] * beats)
    return (m.pack_rx_tuser(0, 0, sym, slot), [(slot << 8) | (sym + 1)] * beats)


def packet_soft(slot, sym, beats=m.SOFT_BEATS):
    return (m.pack_soft_tuser(1 if sym == 0 else 0, sym, slot), [(slot << 8) | sym] * beats)


def released(result):
    return [(s["slot"], s["sym"]) for s in result["symbols"]]


def counters(result):
    return (result["rx_drops"], result["soft_drops"], result["grid_discards"], result["soft_discards"])


def test_ingress_clean_and_short_slot():
    rx = [packet_rx("ce", 1), packet_rx("g", 1, 0), packet_rx("g", 1, 1),
          packet_rx("ce", 2), packet_rx("g", 2, 0), packet_rx("g", 2, 1)]
    soft = [packet_soft(1, 0), packet_soft(1, 1), packet_soft(2, 0), packet_soft(2, 1)]
    result = m.run_ingress(rx, soft)
    assert released(result) == [(1, 0), (1, 1), (2, 0), (2, 1)]
    assert counters(result) == (0, 0, 0, 0)
    assert result["symbols"][2]["ce"] == [2 << 8] * m.RX_BEATS
    assert result["symbols"][1]["grid"][0] == (1 << 8) | 2


def test_ingress_missing_soft_symbol():
    rx = [packet_rx("ce", 1)] + [packet_rx("g", 1, s) for s in range(3)] + [packet_rx("ce", 2), packet_rx("g", 2, 0)]
    soft = [packet_soft(1, 0), packet_soft(1, 2), packet_soft(2, 0)]
    result = m.run_ingress(rx, soft)
    assert released(result) == [(1, 0), (2, 0)]
    assert counters(result) == (0, 1, 2, 0)


def test_ingress_wrong_length_and_resync():
    rx = [packet_rx("ce", 1), packet_rx("g", 1, 0), packet_rx("g", 1, 1, beats=395), packet_rx("g", 1, 2),
          packet_rx("ce", 2), packet_rx("g", 2, 0)]
    soft = [packet_soft(1, s) for s in range(3)] + [packet_soft(2, 0)]
    result = m.run_ingress(rx, soft)
    assert released(result) == [(1, 0), (2, 0)]
    assert counters(result) == (1, 0, 0, 2)
    assert result["rx_in_sync"] and result["soft_in_sync"]


def test_ingress_malformed_and_out_of_sync_start():
    rx = [packet_rx("g", 0, 12), packet_rx("g", 0, 13), packet_rx("ce", 1),
          (m.pack_rx_tuser(1, 0, 0, 1), [0] * m.RX_BEATS), packet_rx("g", 1, 0)]
    soft = [packet_soft(0, 13), (m.pack_soft_tuser(0, 0, 1), [0] * m.SOFT_BEATS), packet_soft(1, 0)]
    result = m.run_ingress(rx, soft)
    assert released(result) == []
    assert counters(result) == (1, 0, 0, 0)
    assert not result["rx_in_sync"] and result["soft_in_sync"]


def test_ingress_slot_wrap_ordering():
    rx = [packet_rx("ce", 3), packet_rx("g", 3, 0), packet_rx("g", 3, 1), packet_rx("ce", 0), packet_rx("g", 0, 0)]
    soft = [packet_soft(3, 0), packet_soft(0, 0)]
    result = m.run_ingress(rx, soft)
    assert released(result) == [(3, 0), (0, 0)]
    assert counters(result) == (0, 0, 1, 0)


def test_ingress_stalls_without_partner():
    rx = [packet_rx("ce", 1)] + [packet_rx("g", 1, s) for s in range(5)] + [packet_rx("g", 1, 9)]
    result = m.run_ingress(rx, [])
    assert released(result) == []
    assert counters(result) == (0, 0, 0, 0)


# generated vectors

def read_hex(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    assert lines[0] == "// generated by model/gen_vectors.py, do not edit", path
    return [int(line, 16) for line in lines[1:] if line and not line.startswith("//")]


def stream_packets(words, tuser_bits, tdata_bits):
    packets = []
    beats = []
    tuser = None
    for word in words:
        if tuser is None:
            tuser = (word >> tdata_bits) & ((1 << tuser_bits) - 1)
        beats.append(word & ((1 << tdata_bits) - 1))
        if word >> (tdata_bits + tuser_bits):
            packets.append((tuser, beats))
            beats = []
            tuser = None
    assert not beats
    return packets


def replay(folder, tracker, rx_name, soft_name, eq_name, stats_name):
    rx = stream_packets(read_hex(os.path.join(folder, rx_name)), 8, 128)
    soft = stream_packets(read_hex(os.path.join(folder, soft_name)), 7, 64)
    ingress, results = m.run_streams(rx, soft, tracker)
    assert counters(ingress) == (0, 0, 0, 0)
    eq = stream_packets(read_hex(os.path.join(folder, eq_name)), 7, 64)
    assert len(eq) == len(results)
    for packet, result in zip(eq, results):
        assert packet == (result["eq_tuser"], result["eq_beats"])
    stats = read_hex(os.path.join(folder, stats_name))
    assert len(stats) == m.STATS_WORDS
    written = set()
    for result in results:
        written.update(result["stats_words"])
    for word, line in enumerate(stats):
        assert (line >> 256) == (1 if word in written else 0)
        if word in written:
            assert line & ((1 << 256) - 1) == tracker.stats_memory[word]
    return results


def test_generated_cases_replay():
    expected = {"workload", "levels", "zeros", "sigma0", "slotpair"}
    assert os.path.isdir(CASES), "no generated cases in " + CASES
    assert expected <= set(os.listdir(CASES))
    for name in sorted(expected):
        folder = os.path.join(CASES, name)
        config = read_hex(os.path.join(folder, "config.hex"))
        files = sorted(f for f in os.listdir(folder) if f.endswith(".hex") and f != "config.hex")
        assert config[3:] == [len(read_hex(os.path.join(folder, f))) for f in files], name

        def fresh():
            tracker = m.Tracker()
            tracker.sigma2, tracker.thresh = config[0], config[1]
            tracker.write_ctrl(config[2])
            return tracker

        if name == "slotpair":
            tracker = fresh()
            replay(folder, tracker, "rx_a.hex", "soft_a.hex", "eq_a.hex", "stats_a.hex")
            replay(folder, tracker, "rx_b.hex", "soft_b.hex", "eq_b_cont.hex", "stats_b_cont.hex")
            replay(folder, fresh(), "rx_b.hex", "soft_b.hex", "eq_b_ident.hex", "stats_b_ident.hex")
        else:
            results = replay(folder, fresh(), "rx.hex", "soft.hex", "eq.hex", "stats.hex")
            if name == "zeros":
                assert [r["flagged"] for r in results][:3] == [False, True, True]
                assert not results[4]["flagged"] and not results[5]["flagged"]


def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_") and callable(value)]
    passed = 0
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print("FAIL " + name)
            traceback.print_exc()
        else:
            passed += 1
            print("pass " + name)
    print("{} passed, {} failed".format(passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
