#!/usr/bin/env python3
# ============================================================================
# test_model.py : checks of the reference arithmetic and model
# ============================================================================

import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import iqeq_arith as arith
import iqeq_model as model


# ----------------------------------------------------------------------------
# Independent reference on exact fractions
# ----------------------------------------------------------------------------

def quantize(value, frac, width):
    scaled = value * (1 << frac)
    floor = scaled.numerator // scaled.denominator
    rest = scaled - floor
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and floor % 2):
        floor += 1
    high = (1 << (width - 1)) - 1
    return max(-high - 1, min(high, floor))


def cmul(x, y):
    return (x[0] * y[0] - x[1] * y[1], x[0] * y[1] + x[1] * y[0])


def cadd(x, y):
    return (x[0] + y[0], x[1] + y[1])


def conj(x):
    return (x[0], -x[1])


def scaled(values, frac):
    return [Fraction(v, 1 << frac) for v in values]


def reference_filter(w, x_pos, x_neg):
    w = scaled(w, 12)
    u1 = tuple(scaled(x_pos, 15))
    u2 = conj(tuple(scaled(x_neg, 15)))
    y1 = cadd(cmul((w[0], w[1]), u1), cmul((w[2], w[3]), u2))
    y2 = cadd(cmul((w[4], w[5]), u1), cmul((w[6], w[7]), u2))
    neg = conj(y2)
    return tuple(quantize(v, 15, 16) for v in (y1[0], y1[1], neg[0], neg[1]))


def reference_saturates(w, x_pos, x_neg):
    """Whether any output, rounded to 15 fraction bits, leaves Q1.15."""
    w = scaled(w, 12)
    u1 = tuple(scaled(x_pos, 15))
    u2 = conj(tuple(scaled(x_neg, 15)))
    y1 = cadd(cmul((w[0], w[1]), u1), cmul((w[2], w[3]), u2))
    y2 = cadd(cmul((w[4], w[5]), u1), cmul((w[6], w[7]), u2))
    return any(not -32768 <= quantize(v, 15, 40) <= 32767
               for v in (y1[0], y1[1], y2[0], -y2[1]))


def reference_update(w, p, x_pos, x_neg, e_pos, e_neg, n):
    p11, p22, p12r, p12i = scaled(p, 15)
    p12 = (p12r, p12i)
    zero = Fraction(0)
    u1 = tuple(scaled(x_pos, 15))
    u2 = conj(tuple(scaled(x_neg, 15)))
    pi1 = cadd(cmul((p11, zero), u1), cmul(p12, u2))
    pi2 = cadd(cmul(conj(p12), u1), cmul((p22, zero), u2))
    pi1 = tuple(Fraction(quantize(v, 16, 20), 1 << 16) for v in pi1)
    pi2 = tuple(Fraction(quantize(v, 16, 20), 1 << 16) for v in pi2)
    lam = 1 - Fraction(1, 1 << n)
    quad = cadd(cmul(conj(u1), pi1), cmul(conj(u2), pi2))[0]
    delta = Fraction(quantize(lam + quad, 19, 24), 1 << 19)
    delta = max(Fraction(1, 2), min(16 - Fraction(1, 1 << 19), delta))
    exponent = 0
    while delta / (2 ** exponent) >= 2:
        exponent += 1
    while delta / Fraction(2) ** exponent < 1:
        exponent -= 1
    mantissa = delta / Fraction(2) ** exponent
    index = int((mantissa - 1) * 64)
    r0 = Fraction(quantize(Fraction(1 << 17, 129 + 2 * index), 0, 12), 1 << 10)
    rm = Fraction(quantize(r0 * (2 - mantissa * r0), 16, 18), 1 << 16)
    scale = Fraction(1, 1) / Fraction(2) ** exponent
    g1 = tuple(Fraction(quantize(rm * v * scale, 15, 20), 1 << 15)
               for v in pi1)
    g2 = tuple(Fraction(quantize(rm * v * scale, 15, 20), 1 << 15)
               for v in pi2)
    e1 = tuple(scaled(e_pos, 15))
    e2 = conj(tuple(scaled(e_neg, 15)))
    wf = scaled(w, 12)
    w_new = []
    for row, error in ((0, e1), (1, e2)):
        for column, gain in ((0, g1), (1, g2)):
            base = 4 * row + 2 * column
            value = cadd((wf[base], wf[base + 1]), cmul(error, conj(gain)))
            w_new += [quantize(value[0], 12, 14), quantize(value[1], 12, 14)]
    q11 = p11 - cmul(g1, conj(pi1))[0]
    q22 = p22 - cmul(g2, conj(pi2))[0]
    q12 = cadd(p12, tuple(-v for v in cmul(g1, conj(pi2))))
    q = (q11, q22, q12[0], q12[1])
    c = Fraction(round(Fraction(1 << (20 + n), (1 << n) - 1)), 1 << 20)
    full = [quantize(c * v, 15, 40) for v in q]
    if any(v != quantize(c * t, 15, 18) for v, t in zip(full, q)):
        return w_new, [quantize(v, 15, 18) for v in q], True
    return w_new, [quantize(c * v, 15, 18) for v in q], False


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def test_round_ties():
    # value, fraction bits dropped, width, result
    cases = [
        (1, 1, 8, 0), (3, 1, 8, 2), (5, 1, 8, 2), (7, 1, 8, 4),
        (-1, 1, 8, 0), (-3, 1, 8, -2), (-5, 1, 8, -2), (-7, 1, 8, -4),
        (6, 2, 8, 2), (10, 2, 8, 2), (14, 2, 8, 4), (-6, 2, 8, -2),
        (9, 2, 8, 2), (11, 2, 8, 3), (-9, 2, 8, -2), (-11, 2, 8, -3),
        (255, 1, 8, 127), (-257, 1, 8, -128), (-256, 1, 8, -128),
        (253, 1, 8, 126), (254, 1, 8, 127), (-255, 1, 8, -128),
        (0x7FFF8000, 16, 16, 32767), (-0x80008000, 16, 16, -32768),
        (12345, 0, 16, 12345), (40000, 0, 16, 32767),
    ]
    for value, drop, width, result in cases:
        got = arith.round_sat(value, drop, width)
        assert got == result, (value, drop, width, got, result)


def test_seed_table():
    assert len(arith.SEED_TABLE) == 64
    assert arith.SEED_TABLE[0] == 1016
    assert arith.SEED_TABLE[31] == 686
    assert arith.SEED_TABLE[63] == 514
    for index, entry in enumerate(arith.SEED_TABLE):
        exact = Fraction(1 << 17, 129 + 2 * index)
        assert abs(entry - exact) < Fraction(1, 2), index
        middle = 1 + Fraction(2 * index + 1, 128)
        assert abs(Fraction(entry, 1024) - 1 / middle) <= Fraction(1, 2048)


def test_c_n():
    # formula round(2^20 2^n / (2^n - 1)), then the specification's table
    for n in range(4, 9):
        exact = Fraction(1 << (20 + n), (1 << n) - 1)
        assert exact.denominator != 2
        assert arith.c_n(n) == round(exact), (n, arith.c_n(n))
    table = {4: 1118481, 5: 1082401, 6: 1065220, 7: 1056833, 8: 1052688}
    for n, value in table.items():
        assert arith.c_n(n) == value, (n, arith.c_n(n))


def double_rounded(w, p, x_pos, x_neg, e_pos, e_neg, n):
    """P' with Q rounded to Q3.15 before the factor c_n, the wrong order."""
    trace = {}
    arith.update(w, p, x_pos, x_neg, e_pos, e_neg, n, trace)
    if trace["hold"]:
        return trace["Q"]
    return [arith.round_sat(arith.c_n(n) * q, 20, 18) for q in trace["Q"]]


def test_q_full_precision():
    # Q keeps 31 fraction bits and P' is rounded once from c_n Q
    generator = random.Random(31)
    differs = 0
    for _ in range(300):
        w = [generator.randint(-8192, 8191) for _ in range(8)]
        p = [generator.randint(2000, 60000), generator.randint(2000, 60000),
             generator.randint(-500, 500), generator.randint(-500, 500)]
        x_pos = (generator.randint(-20000, 20000),
                 generator.randint(-20000, 20000))
        x_neg = (generator.randint(-20000, 20000),
                 generator.randint(-20000, 20000))
        e_pos = (generator.randint(-4000, 4000), generator.randint(-4000, 4000))
        e_neg = (generator.randint(-4000, 4000), generator.randint(-4000, 4000))
        n = generator.randint(4, 8)
        trace = {}
        _, p_new = arith.update(w, p, x_pos, x_neg, e_pos, e_neg, n, trace)
        assert trace["Q_frac"] == 31
        expected = reference_update(w, p, x_pos, x_neg, e_pos, e_neg, n)
        assert p_new == expected[1]
        if p_new != double_rounded(w, p, x_pos, x_neg, e_pos, e_neg, n):
            differs += 1
    # the order of rounding is visible, so the check above can fail
    assert differs > 10, differs


def test_m_unsigned():
    for delta in (arith.DELTA_MIN, arith.DELTA_MIN + 1, 1 << 19,
                  (1 << 20) - 1, 3 << 19, arith.DELTA_MAX):
        mantissa, exponent = arith.normalize(delta)
        assert 1 << 22 <= mantissa < 1 << 23, (delta, mantissa)
        assert -1 <= exponent <= 3
        assert Fraction(mantissa, 1 << 22) * Fraction(2) ** exponent == \
            Fraction(delta, 1 << 19)


def test_conjugate_at_minimum():
    # W12 = W22 = 1: y1 = u2 = conj(-1 - j) = -1 + j saturates only on Q,
    # and eq_neg = conj(y2) = -1 - j is exact.
    w = [0, 0, 4096, 0, 0, 0, 4096, 0]
    x_neg = (-32768, -32768)
    assert arith.filter_pair(w, (0, 0), x_neg) == (-32768, 32767, -32768,
                                                   -32768)
    # y2 = -j u1 = j: Im y2 = +1 is negated before saturation
    w = [4096, 0, 0, 0, 0, -4096, 0, 0]
    got = arith.filter_pair(w, (-32768, 0), (0, 0))
    assert got == (-32768, 0, 0, -32768), got
    w = [8191, -8192, -8192, 8191, -8192, 8191, 8191, -8192]
    for x_pos in ((-32768, -32768), (32767, -32768), (-32768, 32767)):
        for x_neg in ((-32768, -32768), (-32768, 32767), (32767, -32768)):
            assert arith.filter_pair(w, x_pos, x_neg) == reference_filter(
                w, x_pos, x_neg)
    p = [131071, 131071, -131072, 131071]
    e = (65535, -65536)
    w_new, p_new = arith.update(w, p, (-32768, -32768), (-32768, -32768),
                                e, e, 4)
    assert (w_new, p_new) == reference_update(w, p, (-32768, -32768),
                                              (-32768, -32768), e, e, 4)[:2]


def test_hold():
    # Near-zero input and a large P: c_n Q would pass 4, so Q is stored.
    w = [4096, 0, 0, 0, 0, 0, 4096, 0]
    p = [127000, 126000, 300, -200]
    trace = {}
    w_new, p_new = arith.update(w, p, (3, -2), (1, 2), (4096, 0), (0, 4096),
                                4, trace)
    assert trace["hold"]
    q_values = [arith.round_sat(v, trace["Q_frac"] - 15, 18)
                for v in trace["Q_full"]]
    assert p_new == q_values == trace["Q"]
    assert abs(p_new[0] - p[0]) <= 2 and abs(p_new[1] - p[1]) <= 2
    assert p_new[0] * p_new[1] > p_new[2] ** 2 + p_new[3] ** 2

    # Same input with a small P grows P by c_n.
    p = [20000, 21000, 300, -200]
    trace = {}
    w_new, p_new = arith.update(w, p, (3, -2), (1, 2), (4096, 0), (0, 4096),
                                4, trace)
    assert not trace["hold"]
    assert p_new[0] == arith.round_sat(arith.c_n(4) * trace["Q_full"][0],
                                       trace["Q_frac"] + 20 - 15, 18)
    assert p_new[0] > 21000


def test_against_reference():
    generator = random.Random(20240607)
    extremes = (-32768, -32767, -1, 0, 1, 32767)
    for trial in range(400):
        def sample():
            if generator.random() < 0.2:
                return (generator.choice(extremes), generator.choice(extremes))
            return (generator.randint(-32768, 32767),
                    generator.randint(-32768, 32767))
        w = [generator.randint(-8192, 8191) for _ in range(8)]
        if trial % 3 == 0:
            p = [generator.randint(0, 131071), generator.randint(0, 131071),
                 generator.randint(-131072, 131071),
                 generator.randint(-131072, 131071)]
        else:
            p = [generator.randint(100, 40000), generator.randint(100, 40000),
                 generator.randint(-60, 60), generator.randint(-60, 60)]
        x_pos = sample()
        x_neg = sample()
        scale = generator.choice((1, 64, 1024, 32768))
        x_pos = (x_pos[0] // scale, x_pos[1] // scale)
        x_neg = (x_neg[0] // scale, x_neg[1] // scale)
        e_pos = (generator.randint(-65536, 65535),
                 generator.randint(-65536, 65535))
        e_neg = (generator.randint(-65536, 65535),
                 generator.randint(-65536, 65535))
        n = generator.randint(4, 8)
        assert arith.filter_pair(w, x_pos, x_neg) == reference_filter(
            w, x_pos, x_neg)
        trace = {}
        got = arith.update(w, p, x_pos, x_neg, e_pos, e_neg, n, trace)
        expected = reference_update(w, p, x_pos, x_neg, e_pos, e_neg, n)
        assert got == expected[:2], (trial, got, expected)
        assert trace["hold"] == expected[2]


def test_newton_near_ties():
    # The extremes case holds pairs whose Newton sum lies next to a rounding
    # boundary of rm, one of them on an exact tie.
    import gen_cases
    identity = [4096, 0, 0, 0, 0, 0, 4096, 0]
    ties = 0
    for p, x_pos, x_neg in gen_cases.NEWTON_PAIRS.values():
        eq = arith.filter_pair(identity, x_pos, x_neg)
        e_pos = arith.slice_bin(12, eq[0], eq[1])[2:]
        e_neg = arith.slice_bin(12, eq[2], eq[3])[2:]
        trace = {}
        got = arith.update(identity, p, x_pos, x_neg, e_pos, e_neg, 4, trace)
        expected = reference_update(identity, p, x_pos, x_neg, e_pos, e_neg,
                                    4)
        assert got == expected[:2], (p, got, expected)
        remainder = gen_cases.newton_remainder(trace)
        assert abs(remainder) <= gen_cases.NEWTON_MARGIN, (p, remainder)
        ties += remainder == 0
    assert ties


def test_slicer():
    assert arith.slice_bin(0, 1234, -77) == (0, 0, 0, 0)
    assert arith.slice_bin(2, 1234, -77) == (0, 0, 0, 0)
    assert arith.slice_bin(13, 1234, -77) == (0, 0, 0, 0)
    assert arith.slice_bin(1, 0, 500) == (16384, 0, 16384, -500)
    assert arith.slice_bin(1, -1, 500) == (-16384, 0, -16383, -500)
    # 16-QAM: levels at +-4096 and +-12288
    assert arith.slice_bin(4, 100, -100) == (4096, -4096, 3996, -3996)
    assert arith.slice_bin(4, 32767, -32768) == (12288, -12288, -20479,
                                                 20480)
    # 32-QAM uses the 64-QAM grid
    assert arith.slice_bin(5, 8191, 8192) == (6144, 10240, -2047, 2048)
    # 4096-QAM outermost level
    assert arith.slice_bin(12, -32768, 32767)[:2] == (-16128, 16128)


def test_words():
    w = [-8192, 8191, -1, 0, 1, 4096, -4096, 17]
    assert arith.unpack_coef(arith.pack_coef(w)) == w
    assert arith.pack_coef(w) >> 112 == 0
    p = [-131072, 131071, -1, 5]
    assert arith.unpack_corr(arith.pack_corr(p)) == p
    assert arith.pack_corr([1, 0, 0, 0]) == 1
    assert arith.pack_corr([0, 1, 0, 0]) == 1 << 18
    assert arith.pack_coef([0] * 7 + [-1]) == ((1 << 14) - 1) << 98


# ----------------------------------------------------------------------------
# Stream model
# ----------------------------------------------------------------------------

def started_model():
    m = model.IqeqModel()
    m.fabric_reset(0, model.FABRIC_RESET_MIN_HCLK)
    m.core_reset(0, model.CORE_RESET_MIN_CYCLES)
    m.idle_wait(64)
    return m


def write_word(m, memory, address, value):
    for lane in range((model.MEM_WIDTH[memory] + 31) // 32):
        m.ahb_write(0, model.REG_MEM_DATA[lane],
                    (value >> (32 * lane)) & 0xFFFFFFFF, nonblocking=True)
    m.ahb_write(0, model.REG_MEM_ADDR, (memory << 16) | address,
                nonblocking=True)
    m.ahb_write(0, model.REG_MEM_CMD, 1, nonblocking=True)


def loaded_model(pairs, code=4):
    """Every bin QAM, identity W and a P for the given pairs, CTRL = 1."""
    m = started_model()
    word = sum(code << (4 * lane) for lane in range(16))
    for address in range(256):
        write_word(m, model.MEM_PROFILE, address, word)
    identity = arith.pack_coef([4096, 0, 0, 0, 0, 0, 4096, 0])
    for k in range(16):
        write_word(m, model.MEM_COEF, k, identity)
    for k in pairs:
        write_word(m, model.MEM_CORR, k, arith.pack_corr([30000, 30000, 0,
                                                          0]))
    m.ahb_write(0, model.REG_CTRL, 1)
    m.idle_wait(0)
    return m


def negative_half(m, skip=(), spacing=4):
    for index in range(-2048, 0):
        if index not in skip:
            m.sample(spacing - 1, index, 1000 + index, -300)


def test_spacing_and_latency():
    m = started_model()
    records = [m.sample(0, -2048, 1, 2), m.sample(2, -2047, 1, 2),
               m.sample(0, -2046, 1, 2), m.sample(3, -2045, 1, 2)]
    # 3 cycles after an accepted sample is dropped, 4 is accepted
    assert [r["capture"] - records[0]["capture"] for r in records] == \
        [0, 3, 4, 8]
    assert [r["accepted"] for r in records] == [True, False, True, True]
    assert m.counts["drop"] == 1
    assert (m.clean, m.flag) == (0, 0)
    # after the drop every negative bin counts, in order or not
    assert m.counts["seq"] == 2
    assert model.LATENCY_CYCLES == 12


def test_first_sample_after_reset():
    m = started_model()
    m.sample(0, -2048, 1, 2)
    m.core_reset(0, model.CORE_RESET_MIN_CYCLES)
    # capture edges a + 1 to b + 1 are ignored, b + 2 is the first accepted
    m.sample(model.CORE_RESET_MIN_CYCLES, 7, 1, 2)
    m.sample(0, 8, 1, 2)
    assert m.samples[-2].get("ignored") and not m.samples[-2]["dropped"]
    assert m.samples[-1]["accepted"]
    assert m.counts["drop"] == 0
    assert (m.parity, m.toggle, m.n_shadow) == (0, 1, 6)


def test_flag_and_dispatch():
    m = loaded_model(range(1, 12))
    negative_half(m)
    assert (m.flag, m.clean, m.parity, m.toggle) == (1, 1, 1, 1)
    records = [m.sample(3, k, 9000, -3000) for k in range(0, 8)]
    # one engine: only toggle 0, the odd bins of a parity-1 symbol
    assert [r["dispatched"] for r in records[1:]] == [True, False] * 3 + \
        [True]
    assert records[0]["dispatched"] is False
    # a drop in the positive half clears the flag for the rest of it
    m.sample(1, 8, 9000, -3000)
    assert m.samples[-1]["dropped"] and (m.flag, m.clean) == (0, 0)
    late = [m.sample(3, k, 9000, -3000) for k in (8, 9, 10, 11)]
    assert [r["dispatched"] for r in late] == [False] * 4
    assert [r["skipped"] for r in late] == [False, True, False, True]
    assert m.counts == {"drop": 1, "seq": 0, "skip": 2, "update": 4}
    # a repeated bin counts in SEQ_COUNT and is not dispatched
    again = m.sample(3, 11, 9000, -3000)
    assert not again["order"] and m.counts["seq"] == 1


def test_sequence_rules():
    m = loaded_model([])
    negative_half(m)
    m.core_reset(0, model.CORE_RESET_MIN_CYCLES)
    m.idle_wait(20)
    # order tracking runs before any bin -2048
    for k in (5, 3, 9):
        m.sample(3, k, 100, 100)
    assert m.counts["seq"] == 1
    # a negative bin out of order clears clean, and every later one counts
    for index in (-2048, -2047, -2045, -2044, -2043):
        m.sample(3, index, 100, 100)
    assert m.counts["seq"] == 4 and (m.clean, m.flag) == (0, 0)
    # bin -2048 starts a clean symbol again and flips the parity
    m.sample(3, -2048, 100, 100)
    assert (m.clean, m.parity, m.toggle) == (1, 0, 0)


def test_lambda_copy():
    m = loaded_model([1])
    m.ahb_write(0, model.REG_LAMBDA, 8)
    m.idle_wait(0)
    negative_half(m)
    m.ahb_write(0, model.REG_LAMBDA, 4)
    m.idle_wait(0)
    m.sample(3, 0, 100, 100)
    record = m.sample(3, 1, 100, 100)
    assert record["update"]["n"] == 8
    assert m.ahb_write(0, model.REG_LAMBDA, 0xF3) is True
    assert m.n == 4


def test_writeback_edge():
    m = loaded_model([1, 3])
    negative_half(m)
    m.sample(3, 0, 9000, -3000)
    first = m.sample(3, 1, 9000, -3000)
    write = first["writeback"][0]
    assert write.low == write.high == first["capture"] + model.WRITEBACK_EDGE_OFFSET
    # a positive bin accepted on the write-back edge holds it one edge
    m.sample(first["capture"] + model.WRITEBACK_EDGE_OFFSET - 2 - m.cycle, 2, 100, 100)
    assert write.low == write.high == first["capture"] + model.WRITEBACK_EDGE_OFFSET + 1 and write.held
    probe = m.samples[-1]
    assert probe["outputs"] == arith.filter_pair(
        first["update"]["w"], (100, 100), probe["image"])
    # a core reset whose first edge is the write-back edge loses the update
    third = m.sample(3, 3, 9000, -3000)
    edge = third["capture"] + model.WRITEBACK_EDGE_OFFSET
    m.core_reset(edge - 3 - m.cycle, model.CORE_RESET_MIN_CYCLES)
    assert third["writeback"][0].cancelled
    assert not write.cancelled


def test_writeback_kept_one_edge_before_reset():
    m = loaded_model([1])
    negative_half(m)
    m.sample(3, 0, 9000, -3000)
    first = m.sample(3, 1, 9000, -3000)
    m.core_reset(first["capture"] + model.WRITEBACK_EDGE_OFFSET + 1 - 3 - m.cycle,
                 model.CORE_RESET_MIN_CYCLES)
    assert not first["writeback"][0].cancelled


def test_reset_kills_output():
    m = loaded_model([1, 2])
    negative_half(m)
    m.sample(3, 1, 100, 0)
    m.sample(3, 2, 200, 0)
    # first reset edge (op cycle + 3) on the output edge of bin 2
    m.core_reset(m.samples[-1]["capture"] + 11 - 3 - m.cycle,
                 model.CORE_RESET_MIN_CYCLES)
    m.end(100)
    assert [record.index for record in m.outputs] == [1]


def test_unknown_lane_raises():
    m = started_model()
    m.ahb_write(0, model.REG_MEM_DATA[0], 4096)
    m.ahb_write(0, model.REG_MEM_ADDR, 5)
    m.ahb_write(0, model.REG_MEM_CMD, 1)
    m.sample(0, 5, 100, 100)
    try:
        m.end()
    except model.ModelError:
        return
    raise AssertionError("unknown image bin reached an output")


def test_timing_dependent_write_raises():
    m = loaded_model([1])
    negative_half(m)
    m.sample(3, 0, 100, 0)
    # positive bins take the copy, so a CTRL write beside them is safe
    m.ahb_write(0, model.REG_CTRL, 0, nonblocking=True)
    assert m.sample(14, 1, 100, 0)["dispatched"]
    m.sample(3, -2048, 100, 0)
    m.idle_wait(0)
    m.ahb_write(0, model.REG_CTRL, 1, nonblocking=True)
    try:
        m.sample(14, -2048, 100, 0)
    except model.AmbiguityError:
        return
    raise AssertionError("CTRL write racing the UPDATE_EN copy accepted")


# ----------------------------------------------------------------------------
# UPDATE_EN copy
# ----------------------------------------------------------------------------

def status(m):
    return m.ahb_read(0, model.REG_STATUS)[1]


def positive_half(m, pairs=range(0, 9)):
    records = [m.sample(3, k, 9000, -3000) for k in pairs]
    return [r["pair"] for r in records if r["dispatched"]], \
        [r["pair"] for r in records if r["skipped"]]


def test_update_copy_per_symbol_pair():
    m = loaded_model(range(9))
    negative_half(m)
    m.ahb_write(0, model.REG_CTRL, 0)
    assert m.ahb_read(0, model.REG_CTRL)[1] == 0
    assert status(m) == 0xF
    assert positive_half(m)[0] == [1, 3, 5, 7]

    # the copy holds through the parity-0 symbol
    negative_half(m)
    m.ahb_write(0, model.REG_CTRL, 1)
    assert status(m) == 0xD
    assert positive_half(m)[0] == [0, 2, 4, 6, 8]

    # and is loaded again at the parity-1 bin -2048 only
    m.ahb_write(0, model.REG_CTRL, 0)
    m.idle_wait(0)
    negative_half(m)
    m.ahb_write(0, model.REG_CTRL, 1)
    assert status(m) == 0x7
    assert positive_half(m)[0] == []
    negative_half(m)
    assert positive_half(m)[0] == []
    negative_half(m)
    assert status(m) == 0xF
    assert m.counts == {"drop": 0, "seq": 0, "skip": 0, "update": 9}


def test_skip_follows_copy():
    m = loaded_model(range(9))
    negative_half(m, skip=(-5,))
    m.ahb_write(0, model.REG_CTRL, 0)
    assert positive_half(m)[1] == [1, 3, 5, 7]
    m.ahb_write(0, model.REG_CTRL, 1)
    m.sample(3, -2048, 0, 0)
    m.ahb_write(0, model.REG_CTRL, 0)
    assert positive_half(m)[1] == [0, 2, 4, 6, 8]
    m.sample(3, -2048, 0, 0)
    m.ahb_write(0, model.REG_CTRL, 1)
    assert positive_half(m) == ([], [])
    assert m.counts["skip"] == 9 and m.counts["update"] == 0


def test_update_copy_after_core_reset():
    m = loaded_model(range(9))
    negative_half(m)
    assert status(m) == 0xF
    m.core_reset(0, model.CORE_RESET_MIN_CYCLES)
    m.idle_wait(20)
    assert status(m) == 0
    m.ahb_write(0, model.REG_CTRL, 1)
    m.idle_wait(0)
    assert positive_half(m) == ([], [])
    # the first bin -2048 after the reset has parity 1 and loads the copy
    negative_half(m)
    assert status(m) == 0xF
    assert positive_half(m)[0] == [1, 3, 5, 7]


def test_update_copy_write_timing():
    # a CTRL write issued at s lands within edges s + 10 to s + 29
    earliest = model.ADDRESS_MIN + model.LAND_MIN
    latest = model.ADDRESS_MAX + model.REGISTER_LAND_MAX
    for delay, copy in ((earliest - 1, 0), (latest + 1, 1)):
        m = loaded_model(range(9))
        m.ahb_write(0, model.REG_CTRL, 0)
        m.idle_wait(40)
        issue = m.cycle
        m.ahb_write(0, model.REG_CTRL, 1, nonblocking=True)
        record = m.sample(issue + delay - 2 - m.cycle, -2048, 0, 0)
        assert record["capture"] + 1 == issue + delay
        assert m.update_copy == copy and m.ctrl == 1
    for delay in (earliest, latest):
        m = loaded_model(range(9))
        m.idle_wait(40)
        issue = m.cycle
        m.ahb_write(0, model.REG_CTRL, 0, nonblocking=True)
        try:
            m.sample(issue + delay - 2 - m.cycle, -2048, 0, 0)
        except model.AmbiguityError:
            continue
        raise AssertionError("bin -2048 at s + %d accepted" % delay)

    # a parity-0 bin -2048 takes no copy, so the write may meet it
    m = loaded_model(range(9))
    negative_half(m)
    issue = m.cycle
    m.ahb_write(0, model.REG_CTRL, 0, nonblocking=True)
    m.sample(issue + earliest - 2 - m.cycle, -2048, 0, 0)
    assert (m.parity, m.update_copy) == (0, 1)


def test_transfer_across_core_reset():
    m = started_model()
    m.ahb_write(0, model.REG_MEM_DATA[0], 5, nonblocking=True)
    try:
        m.core_reset(10, model.CORE_RESET_MIN_CYCLES)
    except model.AmbiguityError:
        pass
    else:
        raise AssertionError("write in flight at a core reset accepted")
    # a register write cut by the reset never runs after it
    for register, value in ((model.REG_MEM_DATA[0], 5),
                            (model.REG_LAMBDA, 8)):
        m = started_model()
        m.ahb_write(0, register, value, nonblocking=True, either=True)
        m.core_reset(10, model.CORE_RESET_MIN_CYCLES)
        assert not m.mem_unknown
        assert m.ahb_read(20, model.REG_MEM_DATA[0])[1] == 0
        assert m.ahb_read(0, model.REG_LAMBDA)[1] == model.LAMBDA_RESET


def test_no_wait_after_core_reset():
    m = started_model()
    m.ahb_write(0, model.REG_CTRL, 1, nonblocking=True, either=True)
    reset = m.core_reset(10, model.CORE_RESET_MIN_CYCLES)
    m.ahb_write(reset.settled_edge + 20 - m.cycle, model.REG_CTRL, 1,
                nonblocking=True)
    transfer = m.transfers[-1]
    assert transfer.done[1] - transfer.address[1] == model.REGISTER_DONE_MAX


def memory_write_at_reset(delay):
    """Word 1 written with a new value, a core reset delay cycles after the
    MEM_CMD write, then words 0 and 1 read back."""
    m = started_model()
    old = {0: 0x11111111_22222222_33333333, 1: 0x0ABC_00000007_0000FFFE}
    for address, value in old.items():
        write_word(m, model.MEM_COEF, address, value)
    m.idle_wait(0)
    for lane, register in enumerate(model.REG_MEM_DATA):
        m.ahb_write(0, register, ((old[1] + 1) >> (32 * lane)) & 0xFFFFFFFF)
    m.ahb_write(0, model.REG_MEM_ADDR, 1)
    m.ahb_write(0, model.REG_MEM_CMD, 1, nonblocking=True, either=True)
    m.core_reset(delay - 1, model.CORE_RESET_MIN_CYCLES)
    words = []
    for address in (0, 1):
        m.ahb_write(120, model.REG_MEM_ADDR, address)
        m.ahb_write(0, model.REG_MEM_CMD, 0)
        words.append([m.ahb_read(0, lane)[1] for lane in model.REG_MEM_DATA])
    return m, words


def test_memory_write_at_core_reset():
    # before its access window, inside it, after it
    for delay, word_1 in ((2, (0x0000FFFE, 0)), (10, (0x0000FFFE, 1)),
                          (31, (0x0000FFFF, 0))):
        m, words = memory_write_at_reset(delay)
        assert words[0] == [0x33333333, 0x22222222, 0x11111111, 0]
        assert (words[1][0], m.mem_range.get(0, 0)) == word_1
        assert words[1][1:4] == [0x7, 0xABC, 0]
    # the lane 0 read of word 1 carries its range to the testbench
    m, _ = memory_write_at_reset(10)
    assert (m.ops[-4] >> 72) & 0xFFFF == 1 and (m.ops[-3] >> 72) & 0xFFFF == 0
    m.ahb_write(0, model.REG_MEM_ADDR, 2)
    try:
        m.ahb_write(0, model.REG_MEM_CMD, 1)
    except model.ModelError:
        pass
    else:
        raise AssertionError("MEM_DATA written back before it is known")


def test_queued_memory_write_at_core_reset_raises():
    # the last transfer may be served after the reset, so the word is open
    m = started_model()
    for lane in model.REG_MEM_DATA:
        m.ahb_write(0, lane, 3, nonblocking=True)
    m.ahb_write(0, model.REG_MEM_CMD, 1, nonblocking=True, either=True)
    try:
        m.core_reset(0, model.CORE_RESET_MIN_CYCLES)
    except model.AmbiguityError:
        return
    raise AssertionError("MEM_CMD write served after a core reset accepted")


def test_last_bin_before_core_reset():
    m = started_model()
    for index in range(-16, -8):
        m.sample(3, index, index, 1)
    # bin -9 one edge before the first low sample of rst_n, then one after
    for accepted, q in ((True, 2), (False, 3)):
        for index in range(-16, -9):
            m.sample(3, index, index, q)
        if accepted:
            m.sample(3, -9, -9, q)
            m.core_reset(0, model.CORE_RESET_MIN_CYCLES)
        else:
            m.core_reset(1, model.CORE_RESET_MIN_CYCLES)
            m.sample(0, -9, -9, q)
        assert m.samples[-1]["accepted"] == accepted
        m.idle_wait(40)
        assert m.buffer[254] == [(index, 2) for index in range(-16, -8)]


def test_refused_transfer_ends_early():
    # A write refused during a core reset may end 4 hclk edges after its
    # address phase, so the next operation's wait must not count on more.
    m = started_model()
    reset = m.core_reset(0, 160)
    start = m.cycle
    assert m.ahb_write(0, model.REG_CTRL, 1) is True
    assert m.cycle <= start + model.ADDRESS_MIN + model.ERROR_END
    try:
        m.ahb_read(reset.settled_edge - 20 - m.cycle, model.REG_CTRL)
    except model.AmbiguityError:
        pass
    else:
        raise AssertionError("read at the end of the core reset accepted")


def test_reset_minimum_lengths():
    m = started_model()
    for call, length in ((m.core_reset, model.CORE_RESET_MIN_CYCLES - 1),
                         (m.fabric_reset, model.FABRIC_RESET_MIN_HCLK - 1)):
        try:
            call(0, length)
        except model.ModelError:
            continue
        raise AssertionError("reset shorter than its minimum accepted")


# ----------------------------------------------------------------------------
# Saturation counter
# ----------------------------------------------------------------------------

SAT_W = [8191, 0, 8191, 0, 0, 0, 4096, 0]


def saturating_model():
    """Pairs 1 to 15 with W11 = W12 = 2, CTRL = 0 and one stored half."""
    m = loaded_model([])
    gain = arith.pack_coef(SAT_W)
    for k in range(1, 16):
        write_word(m, model.MEM_COEF, k, gain)
    m.ahb_write(0, model.REG_CTRL, 0)
    m.idle_wait(0)
    negative_half(m)
    return m


def test_saturation_flag():
    import gen_cases
    for k, w, x_pos, x_neg, saturates in gen_cases.edge_pairs():
        assert model.output_saturates(w, x_pos, x_neg) == saturates, k
        assert reference_saturates(w, x_pos, x_neg) == saturates, k
    generator = random.Random(77)
    extremes = (-32768, -32767, -16384, 0, 16383, 32767)
    seen = set()
    for _ in range(2000):
        w = [generator.choice((-8192, -4096, 0, 4096, 8191,
                               generator.randint(-8192, 8191)))
             for _ in range(8)]
        x_pos = (generator.choice(extremes), generator.choice(extremes))
        x_neg = (generator.choice(extremes), generator.choice(extremes))
        got = model.output_saturates(w, x_pos, x_neg)
        assert got == reference_saturates(w, x_pos, x_neg), (w, x_pos, x_neg)
        seen.add(got)
    assert seen == {False, True}


def test_exact_limit_not_counted():
    # W = I passes -1 - j through exactly, and Im y2 = -1 saturates eq_neg_q
    identity = [4096, 0, 0, 0, 0, 0, 4096, 0]
    assert not model.output_saturates(identity, (-32768, -32768), (0, 0))
    assert not model.output_saturates(identity, (32767, 32767), (0, 0))
    assert model.output_saturates([0, 0, 0, 0, 4096, 0, 0, 0],
                                  (0, -32768), (0, 0))
    assert not model.output_saturates([0, 0, 0, 0, 4096, 0, 0, 0],
                                      (0, 32767), (0, 0))


def test_sat_count_edge_and_stop():
    m = saturating_model()
    m.sample(3, 1, 20000, 0)
    record = m.sample(3, 2, 100, 0)
    assert m.samples[-2]["saturated"] and not record["saturated"]
    assert m.saturated == [1, 1]
    # a read whose window holds edge t + 12 of a counted pair is refused
    m.sample(3, 3, -20000, 0)
    try:
        m.ahb_read(0, model.REG_SAT_COUNT)
    except model.AmbiguityError:
        pass
    else:
        raise AssertionError("read racing a saturation event accepted")
    m = saturating_model()
    m.saturated = [model.COUNT_MAX - 1] * 2
    for k in (1, 2, 3):
        m.sample(3, k, 20000, 0)
    assert m.saturated == [model.COUNT_MAX] * 2
    m.idle_wait(20)
    assert m.ahb_read(0, model.REG_SAT_COUNT)[1] == model.COUNT_MAX


def test_sat_clear_range():
    m = saturating_model()
    m.sample(3, 1, 20000, 0)
    m.idle_wait(20)
    # any data clears, a refused write does not
    assert m.ahb_write(0, model.REG_SAT_COUNT, 0x1234, hsize=1) is True
    assert m.saturated == [1, 1]
    assert m.ahb_write(0, model.REG_SAT_COUNT, 0xFFFFFFFF) is False
    assert m.saturated == [0, 0]
    # pairs streamed across a non-blocking clear give a range of values
    m.sample(20, 2, 20000, 0)
    for k in range(3, 12):
        m.sample(3, k, 20000, 0)
        if k == 5:
            m.ahb_write(0, model.REG_SAT_COUNT, 0, nonblocking=True)
    low, high = m.saturated
    assert 0 < low < high < 9, m.saturated
    m.idle_wait(20)
    error, data = m.ahb_read(0, model.REG_SAT_COUNT, nonblocking=True)
    assert (error, data, m.read_span) == (False, low, high - low)
    assert (m.ops[-1] >> 72) & 0xFFFF == high - low


def test_sat_register_map():
    m = started_model()
    assert m.ahb_read(0, model.REG_ID)[1] == 0x49510003
    assert m.ahb_read(0, model.REG_SAT_COUNT) == (False, 0)
    assert m.ahb_read(0, 0x2C)[0] is True
    assert m.ahb_write(0, 0x2C, 1) is True
    assert m.ahb_read(0, model.REG_SAT_COUNT + 2)[0] is True


def test_sat_follow_up():
    m = saturating_model()
    for k in (1, 2, 3):
        m.sample(3, k, 20000, 0)
    m.fabric_reset(20, model.FABRIC_RESET_MIN_HCLK, 2, model.FOLLOW_SAT_COUNT)
    payload = m.ops[-1] & ((1 << 96) - 1)
    assert (payload >> 20) & 1 and (payload >> 32) & 0xFFFF == 3
    m.core_reset(0, model.CORE_RESET_MIN_CYCLES, 1, model.FOLLOW_SAT_COUNT)
    payload = m.ops[-1] & ((1 << 96) - 1)
    assert (payload >> 20) & 1 and (payload >> 32) & 0xFFFF == 0
    assert m.saturated == [0, 0]
    replayed = model.replay([op for op in m.ops]
                            + [model.encode_op(model.OP_END, 0, 0)])
    assert replayed.ops[:len(m.ops)] == m.ops


if __name__ == "__main__":
    checks = [(name, item) for name, item in sorted(globals().items())
              if name.startswith("test_") and callable(item)]
    failed = 0
    for name, check in checks:
        try:
            check()
        except Exception as error:
            failed += 1
            print("FAIL %s: %r" % (name, error))
    print("%d passed, %d failed" % (len(checks) - failed, failed))
    sys.exit(1 if failed else 0)
