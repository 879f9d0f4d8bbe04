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
    # The specification's table gives 1056824 for n = 7 and 1052689 for
    # n = 8, which contradicts its own formula round(2^20 2^n / (2^n - 1)).
    # The model follows the formula.
    table = {4: 1118481, 5: 1082401, 6: 1065220, 7: 1056833, 8: 1052688}
    for n, value in table.items():
        assert arith.c_n(n) == value, (n, arith.c_n(n))
        exact = Fraction(1 << (20 + n), (1 << n) - 1)
        assert abs(value - exact) < Fraction(1, 2)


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
    m.fabric_reset(0, 4)
    m.core_reset(0, 24)
    m.idle_wait(64)
    return m


def test_spacing_and_latency():
    m = started_model()
    m.sample(0, -2048, 1, 2)
    m.sample(2, -2047, 1, 2)
    m.sample(0, -2046, 1, 2)
    assert [s["accepted"] for s in m.samples] == [True, False, True]
    assert m.counts["drop"] == [1, 1]
    assert m.clean == [0, 0]
    assert m.counts["seq"] == [1, 0]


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


def test_reset_kills_output():
    m = started_model()
    m.ahb_write(0, model.REG_MEM_DATA[0], 4096)
    for address in (1, 2):
        m.ahb_write(0, model.REG_MEM_ADDR, address)
        m.ahb_write(0, model.REG_MEM_CMD, 1)
    for index in range(-2048, 0):
        m.sample(3, index, 0, 0)
    m.sample(3, 1, 100, 0)
    m.sample(3, 2, 200, 0)
    # first reset edge (op cycle + 3) on the output edge of bin 2
    m.core_reset(8, 24)
    m.end(100)
    assert [record.index for record in m.outputs] == [1]


def test_timing_dependent_write_raises():
    m = started_model()
    m.ahb_write(0, model.REG_MEM_DATA[0], 4096)
    m.ahb_write(0, model.REG_MEM_ADDR, 1)
    m.ahb_write(0, model.REG_MEM_CMD, 1)
    m.idle_wait(0)
    for index in range(-2048, 0):
        m.sample(3, index, 0, 0)
    m.ahb_write(0, model.REG_CTRL, 1, nonblocking=True)
    try:
        m.sample(2, 1, 100, 0)
    except model.AmbiguityError:
        return
    raise AssertionError("CTRL write racing a dispatch decision accepted")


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
