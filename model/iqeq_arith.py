# ============================================================================
# iqeq_arith.py : bit-exact filter, slicer and update arithmetic
# ============================================================================

# Values are Python integers holding the two's complement value of each
# quantity, scaled by 2^f for its Qm.f format.

# ----------------------------------------------------------------------------
# Formats (fraction bits, width)
# ----------------------------------------------------------------------------

X_FRAC, X_WIDTH = 15, 16
W_FRAC, W_WIDTH = 12, 14
E_FRAC, E_WIDTH = 15, 17
P_FRAC, P_WIDTH = 15, 18
PI_FRAC, PI_WIDTH = 16, 20
DELTA_FRAC, DELTA_WIDTH = 19, 24
M_FRAC = 22
R0_FRAC = 10
RM_FRAC, RM_WIDTH = 16, 18
G_FRAC, G_WIDTH = 15, 20
C_FRAC = 20

DELTA_MIN = 1 << (DELTA_FRAC - 1)
DELTA_MAX = (1 << (DELTA_WIDTH - 1)) - 1

N_MIN, N_MAX = 4, 8

COEF_FIELDS = 8
CORR_FIELDS = 4
COEF_BITS = 117
CORR_BITS = 78
PROFILE_BITS = 64

PILOT_LEVEL = 16384


# ----------------------------------------------------------------------------
# Rounding and saturation
# ----------------------------------------------------------------------------

def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    if value > high:
        return high
    if value < low:
        return low
    return value


def round_half_even(value, drop):
    if drop <= 0:
        return value << -drop
    kept = value >> drop
    rest = value - (kept << drop)
    half = 1 << (drop - 1)
    if rest > half or (rest == half and kept & 1):
        kept += 1
    return kept


def round_sat(value, drop, width):
    return saturate(round_half_even(value, drop), width)


def overflows(value, drop, width):
    rounded = round_half_even(value, drop)
    return rounded != saturate(rounded, width)


def to_signed(field, width):
    field &= (1 << width) - 1
    if field >> (width - 1):
        field -= 1 << width
    return field


def to_field(value, width):
    if value != saturate(value, width):
        raise ValueError("%d does not fit %d bits" % (value, width))
    return value & ((1 << width) - 1)


# ----------------------------------------------------------------------------
# Memory words
# ----------------------------------------------------------------------------

def pack_coef(w):
    word = 0
    for position, value in enumerate(w):
        word |= to_field(value, W_WIDTH) << (W_WIDTH * position)
    return word


def unpack_coef(word):
    return [to_signed(word >> (W_WIDTH * position), W_WIDTH)
            for position in range(COEF_FIELDS)]


def pack_corr(p):
    word = 0
    for position, value in enumerate(p):
        word |= to_field(value, P_WIDTH) << (P_WIDTH * position)
    return word


def unpack_corr(word):
    return [to_signed(word >> (P_WIDTH * position), P_WIDTH)
            for position in range(CORR_FIELDS)]


def profile_code(word, index):
    return (word >> (4 * (index & 15))) & 15


# ----------------------------------------------------------------------------
# Filter
# ----------------------------------------------------------------------------

def filter_sums(w, x_pos, x_neg):
    w11r, w11i, w12r, w12i, w21r, w21i, w22r, w22i = w
    a, b = x_pos
    c, d = x_neg
    re_y1 = w11r * a - w11i * b + w12r * c + w12i * d
    im_y1 = w11r * b + w11i * a + w12i * c - w12r * d
    re_y2 = w21r * a - w21i * b + w22r * c + w22i * d
    im_y2 = w21r * b + w21i * a + w22i * c - w22r * d
    return re_y1, im_y1, re_y2, im_y2


def filter_pair(w, x_pos, x_neg):
    re_y1, im_y1, re_y2, im_y2 = filter_sums(w, x_pos, x_neg)
    drop = W_FRAC + X_FRAC - X_FRAC
    return (round_sat(re_y1, drop, X_WIDTH),
            round_sat(im_y1, drop, X_WIDTH),
            round_sat(re_y2, drop, X_WIDTH),
            round_sat(-im_y2, drop, X_WIDTH))


# ----------------------------------------------------------------------------
# Slicer
# ----------------------------------------------------------------------------

def is_qam(code):
    return code is not None and 4 <= code <= 12


def qam_level(value, code):
    levels_log2 = (code + 1) // 2
    step = 1 << (X_FRAC - levels_log2)
    index = value // step
    top = 1 << (levels_log2 - 1)
    index = max(-top, min(top - 1, index))
    return index * step + step // 2


def slice_bin(code, i, q):
    if code == 1:
        d_i = PILOT_LEVEL if i >= 0 else -PILOT_LEVEL
        d_q = 0
    elif is_qam(code):
        d_i = qam_level(i, code)
        d_q = qam_level(q, code)
    else:
        return 0, 0, 0, 0
    return d_i, d_q, d_i - i, d_q - q


# ----------------------------------------------------------------------------
# Reciprocal
# ----------------------------------------------------------------------------

def divide_rounded(numerator, denominator):
    return (2 * numerator + denominator) // (2 * denominator)


SEED_TABLE = tuple(divide_rounded(1 << 17, 129 + 2 * i) for i in range(64))

C_N = {n: divide_rounded(1 << (C_FRAC + n), (1 << n) - 1)
       for n in range(N_MIN, N_MAX + 1)}


def seed(index):
    return SEED_TABLE[index]


def c_n(n):
    return C_N[n]


def normalize(delta):
    exponent = delta.bit_length() - 1 - DELTA_FRAC
    mantissa = delta << (M_FRAC - DELTA_FRAC - exponent)
    return mantissa, exponent


def newton(mantissa):
    index = (mantissa >> (M_FRAC - 6)) & 63
    r0 = SEED_TABLE[index]
    two = 2 << (M_FRAC + R0_FRAC)
    product = r0 * (two - mantissa * r0)
    rm = round_sat(product, M_FRAC + 2 * R0_FRAC - RM_FRAC, RM_WIDTH)
    return index, r0, rm


# ----------------------------------------------------------------------------
# Update
# ----------------------------------------------------------------------------

def update(w, p, x_pos, x_neg, e_pos, e_neg, n, trace=None):
    p11, p22, p12r, p12i = p
    a, b = x_pos
    c = x_neg[0]
    d = -x_neg[1]

    # pi = P u
    pi_drop = P_FRAC + X_FRAC - PI_FRAC
    pi1r = round_sat(p11 * a + p12r * c - p12i * d, pi_drop, PI_WIDTH)
    pi1i = round_sat(p11 * b + p12r * d + p12i * c, pi_drop, PI_WIDTH)
    pi2r = round_sat(p12r * a + p12i * b + p22 * c, pi_drop, PI_WIDTH)
    pi2i = round_sat(p12r * b - p12i * a + p22 * d, pi_drop, PI_WIDTH)

    # delta = lambda + Re(u^H pi)
    sum_frac = PI_FRAC + X_FRAC
    lam = (1 << sum_frac) - (1 << (sum_frac - n))
    quad = a * pi1r + b * pi1i + c * pi2r + d * pi2i
    delta = round_sat(lam + quad, sum_frac - DELTA_FRAC, DELTA_WIDTH)
    delta = max(DELTA_MIN, min(DELTA_MAX, delta))

    # reciprocal
    mantissa, exponent = normalize(delta)
    index, r0, rm = newton(mantissa)

    # gain g = rm pi 2^-e_d
    g_drop = RM_FRAC + PI_FRAC + exponent - G_FRAC
    g1r = round_sat(rm * pi1r, g_drop, G_WIDTH)
    g1i = round_sat(rm * pi1i, g_drop, G_WIDTH)
    g2r = round_sat(rm * pi2r, g_drop, G_WIDTH)
    g2i = round_sat(rm * pi2i, g_drop, G_WIDTH)

    # W' = W + e conj(g), row 2 takes conj(e_neg)
    w11r, w11i, w12r, w12i, w21r, w21i, w22r, w22i = w
    e1r, e1i = e_pos
    e2r, e2i = e_neg[0], -e_neg[1]
    w_shift = E_FRAC + G_FRAC - W_FRAC
    w_new = []
    for wr, wi, er, ei, gr, gi in (
            (w11r, w11i, e1r, e1i, g1r, g1i),
            (w12r, w12i, e1r, e1i, g2r, g2i),
            (w21r, w21i, e2r, e2i, g1r, g1i),
            (w22r, w22i, e2r, e2i, g2r, g2i)):
        re = (wr << w_shift) + er * gr + ei * gi
        im = (wi << w_shift) + ei * gr - er * gi
        w_new.append(round_sat(re, w_shift, W_WIDTH))
        w_new.append(round_sat(im, w_shift, W_WIDTH))

    # Q = P - g pi^H at full precision
    q_shift = G_FRAC + PI_FRAC - P_FRAC
    q11 = (p11 << q_shift) - (g1r * pi1r + g1i * pi1i)
    q22 = (p22 << q_shift) - (g2r * pi2r + g2i * pi2i)
    q12r = (p12r << q_shift) - (g1r * pi2r + g1i * pi2i)
    q12i = (p12i << q_shift) - (g1i * pi2r - g1r * pi2i)
    q = (q11, q22, q12r, q12i)
    q_frac = G_FRAC + PI_FRAC

    # P' = c_n Q, or Q alone when any term would saturate
    scale = C_N[n]
    hold = any(overflows(scale * term, q_frac + C_FRAC - P_FRAC, P_WIDTH)
               for term in q)
    if hold:
        p_new = [round_sat(term, q_frac - P_FRAC, P_WIDTH) for term in q]
    else:
        p_new = [round_sat(scale * term, q_frac + C_FRAC - P_FRAC, P_WIDTH)
                 for term in q]

    if trace is not None:
        trace.update(
            pi=(pi1r, pi1i, pi2r, pi2i),
            lam=lam,
            delta=delta,
            m=mantissa,
            e_d=exponent,
            seed_index=index,
            r0=r0,
            rm=rm,
            g=(g1r, g1i, g2r, g2i),
            Q=[round_sat(term, q_frac - P_FRAC, P_WIDTH) for term in q],
            Q_full=q,
            Q_frac=q_frac,
            c_n=scale,
            hold=hold,
        )
    return w_new, p_new
