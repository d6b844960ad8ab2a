# ============================================================================
# solver.py : bit-accurate model of the propagator solver
# ============================================================================
"""Bit-accurate model of the solver, and its floating-point twin.

    w_re, w_im, rank_limited = solve(re_words, im_words, diag_max, order)
    w, rank_limited = solve_float(r, order)

solve takes the 78 real and 78 imaginary covariance words of one half (upper
triangle, row-major, each floor(R / 16)), the largest diagonal real word and
the model order K (1 to 4). It returns W as two 12 x 4 integer arrays (value
= word / 16384, columns k >= K zero) and the rank-limited flag (STATUS_RANK).
It equals the RTL bit for bit.

solve_float takes a complex 12 x 12 covariance and runs the same algorithm,
loading and floors in float64. It returns W (12 x K complex) and the flag.

The arithmetic is that of the solver section of the plan: R scaled to 18
bits by a block exponent, M = G^H R exact, M stored in 24 bits, Gauss
elimination and back substitution of [A | C] with floating-point factors,
then modified Gram-Schmidt of the rows [D | D P] (the Cholesky factorization
of B = I + P P^H in row form) and the final scaling to unit norm.
"""

import numpy as np

CHANNELS = 12
ELEMENTS = 78
ORDER_MAX = 4

OPERAND_BITS = 18
STORE_BITS = 24
STORE_SHIFT = 16
GUARD = 8
LOADING_SHIFT = 10
LOADING = 2.0 ** -LOADING_SHIFT
PIVOT_FLOOR_MGS = 1
RECIPROCAL_STEPS = 18
RECIPROCAL_BITS = 20
ROOT_FRACTION = 20
ROOT_STEPS = (1, 2, 3, 4, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 13, 14, 15, 16, 17, 18)
SHIFT_MAX = 31
W_BITS = 16
W_FRACTION = 14


def element_index(i, j):
    return 12 * i - i * (i - 1) // 2 + (j - i)


# ----------------------------------------------------------------------------
# Integer primitives
# ----------------------------------------------------------------------------
def saturate(value, bits):
    limit = (1 << (bits - 1)) - 1
    return max(-limit, min(limit, value))


def magnitude(value):
    """One's-complement magnitude, as the RTL's sign XOR gives it."""
    return value if value >= 0 else ~value


def window_shift(or_magnitude):
    """Shift that brings a row's largest part to [2^16, 2^17) (negative: left)."""
    return or_magnitude.bit_length() - (OPERAND_BITS - 1)


def shift_right(value, shift):
    return value >> shift if shift >= 0 else value << -shift


def cmul_conj(g, r):
    """conj(g) * r, exact, as the lane's three multipliers compute it."""
    gx, gy = g
    u, v = r
    k1 = u * (gx + gy)
    k2 = gy * (v - u)
    k3 = gx * (u + v)
    return (k1 + k2, k3 - k1)


def normalize(value):
    """Complex integer to an 18-bit mantissa and the right shift applied."""
    re, im = value
    shift = max(0, (magnitude(re) | magnitude(im)).bit_length() - (OPERAND_BITS - 1))
    return (saturate(re >> shift, OPERAND_BITS), saturate(im >> shift, OPERAND_BITS)), shift


def clamp_shift(shift):
    return max(0, min(SHIFT_MAX, shift))


def reciprocal(d):
    """Linear-vectoring CORDIC: 1/d = mantissa * 2^-17 * 2^-exponent."""
    exponent = d.bit_length() - 1
    top = RECIPROCAL_BITS - 1
    if exponent <= top:
        x = d << (top - exponent)
    else:
        x = d >> (exponent - top)
    y = 1 << top
    z = 0
    for i in range(RECIPROCAL_STEPS):
        if y >= 0:
            y -= x >> i
            z += 1 << (RECIPROCAL_STEPS - 1 - i)
        else:
            y += x >> i
            z -= 1 << (RECIPROCAL_STEPS - 1 - i)
    return min(z, (1 << (OPERAND_BITS - 1)) - 1), exponent


def root(mantissa, odd):
    """Hyperbolic-vectoring CORDIC: gain * sqrt(v) in units of 2^-17.

    v = mantissa * 2^-17, or half of that when odd is set.
    """
    v = mantissa << (ROOT_FRACTION - 17 - (1 if odd else 0))
    quarter = 1 << (ROOT_FRACTION - 2)
    x = v + quarter
    y = v - quarter
    for i in ROOT_STEPS:
        if y >= 0:
            x, y = x - (y >> i), y - (x >> i)
        else:
            x, y = x + (y >> i), y + (x >> i)
    return x >> (ROOT_FRACTION - 17)


def root_gain():
    gain = 1.0
    for i in ROOT_STEPS:
        gain *= np.sqrt(1.0 - 2.0 ** (-2 * i))
    return gain


ROOT_CORRECTION = int(round(2 ** 16 / root_gain()))


# ----------------------------------------------------------------------------
# Row file and passes
# ----------------------------------------------------------------------------
class Rows:
    """Four rows of twelve complex 24-bit words, each with its OR register."""

    def __init__(self):
        self.data = [[(0, 0)] * CHANNELS for _ in range(ORDER_MAX)]
        self.mag = [0] * ORDER_MAX

    def clear_mag(self, row):
        self.mag[row] = 0

    def write(self, row, col, value):
        re = saturate(value[0], STORE_BITS)
        im = saturate(value[1], STORE_BITS)
        self.data[row][col] = (re, im)
        self.mag[row] |= magnitude(re) | magnitude(im)

    def shift(self, row):
        return window_shift(self.mag[row])

    def window(self, row, col, shift=None):
        if shift is None:
            shift = self.shift(row)
        re, im = self.data[row][col]
        return (shift_right(re, shift), shift_right(im, shift))


def update_pass(rows, src, targets, factors, zero_col):
    """row_t -= f_t * row_src for every t in targets, all twelve columns.

    factors[t] = (conjugated mantissa, exponent x): f = mantissa * 2^-x.
    """
    w = rows.shift(src)
    src_window = [rows.window(src, c, w) for c in range(CHANNELS)]
    for t in targets:
        rows.clear_mag(t)
    for c in range(CHANNELS):
        for t in targets:
            if c == zero_col:
                rows.write(t, c, (0, 0))
                continue
            mantissa, x = factors[t]
            a = clamp_shift(x - w - GUARD)
            p = cmul_conj(mantissa, src_window[c])
            old = rows.data[t][c]
            new = tuple(((o << GUARD) - (q >> a) + (1 << (GUARD - 1))) >> GUARD
                        for o, q in zip(old, p))
            rows.write(t, c, new)


def factor(product, exponent):
    """Normalize a product to a factor: (mantissa, x) with f = m * 2^-x."""
    mantissa, shift = normalize(product)
    return mantissa, exponent - shift


def conj(value):
    return (value[0], -value[1])


# ----------------------------------------------------------------------------
# Solver
# ----------------------------------------------------------------------------
def block_shift(diag_max):
    return max(-16, min(15, int(diag_max).bit_length() - OPERAND_BITS + 1))


def scale_word(word, shift):
    word = ((int(word) + (1 << 31)) & 0xFFFFFFFF) - (1 << 31)
    value = (word << 16) >> (shift + 16)
    return saturate(value, OPERAND_BITS)


def scaled_covariance(re_words, im_words, diag_max):
    shift = block_shift(diag_max)
    re = [scale_word(w, shift) for w in re_words]
    im = [scale_word(w, shift) for w in im_words]

    def element(i, j):
        if i <= j:
            e = element_index(i, j)
            return (re[e], im[e])
        e = element_index(j, i)
        return (re[e], -im[e])

    return element


def solve(re_words, im_words, diag_max, order):
    order = int(order)
    if not 1 <= order <= ORDER_MAX:
        raise ValueError("order must be 1 to 4")
    if len(re_words) != ELEMENTS or len(im_words) != ELEMENTS:
        raise ValueError("78 real and 78 imaginary words expected")
    element = scaled_covariance(re_words, im_words, diag_max)
    rows = Rows()
    rank = False

    # M = G^H R, column by column
    trace = 0
    for j in range(CHANNELS):
        for k in range(ORDER_MAX):
            if k >= order:
                continue
            if j < order and k > j:
                rows.write(k, j, (0, 0))
                continue
            total = [0, 0]
            for i in range(CHANNELS):
                p = cmul_conj(element(i, k), element(i, j))
                total[0] += p[0]
                total[1] += p[1]
            half = 1 << (STORE_SHIFT - 1)
            rows.write(k, j, ((total[0] + half) >> STORE_SHIFT,
                              (total[1] + half) >> STORE_SHIFT))
            if j == k:
                trace += rows.data[k][k][0]

    # Loading and floor
    loading = max(0, trace >> LOADING_SHIFT)
    floor = 2 * loading if loading > 0 else 1

    # Elimination
    reciprocals = [None] * order
    for k in range(order):
        pivot = saturate(rows.data[k][k][0] + loading, STORE_BITS)
        if pivot < floor:
            pivot = floor
            rank = True
        rows.write(k, k, (pivot, 0))
        reciprocals[k] = reciprocal(pivot)
        if k == order - 1:
            break
        z, e = reciprocals[k]
        w = rows.shift(k)
        factors = {}
        for i in range(k + 1, order):
            p = cmul_conj((z, 0), rows.window(k, i, w))
            factors[i] = factor(p, 17 + e - w)
        update_pass(rows, k, list(range(k + 1, order)), factors, k)

    # Back substitution
    for l in range(order - 1, 0, -1):
        z, e = reciprocals[l]
        factors = {}
        for k in range(l):
            wk = rows.shift(k)
            p = cmul_conj((z, 0), rows.window(k, l, wk))
            mantissa, x = factor(p, 17 + e - wk)
            factors[k] = (conj(mantissa), x)
        update_pass(rows, l, list(range(l)), factors, l)

    # Gram-Schmidt of the rows [D | D P]
    scales = [None] * order
    for k in range(order):
        wk = rows.shift(k)
        inner = {}
        for l in range(k, order):
            wl = rows.shift(l)
            total = [0, 0]
            for c in range(CHANNELS):
                p = cmul_conj(rows.window(k, c, wk), rows.window(l, c, wl))
                total[0] += p[0]
                total[1] += p[1]
            inner[l] = (total[0], total[1], wl)
        norm = inner[k][0]
        if norm < PIVOT_FLOOR_MGS:
            norm = PIVOT_FLOOR_MGS
            rank = True
        z, e = reciprocal(norm)
        scales[k] = (root(z, e & 1), e, wk)
        if k == order - 1:
            break
        factors = {}
        for l in range(k + 1, order):
            re, im, wl = inner[l]
            mantissa, shift = normalize((re, im))
            p = cmul_conj((z, 0), mantissa)
            mantissa, x = factor(p, 17 + e + wk - wl - shift)
            factors[l] = (conj(mantissa), x)
        update_pass(rows, k, list(range(k + 1, order)), factors, None)

    # Unit norm and output
    w_re = np.zeros((CHANNELS, ORDER_MAX), dtype=np.int64)
    w_im = np.zeros((CHANNELS, ORDER_MAX), dtype=np.int64)
    for k in range(order):
        root_mantissa, e, wk = scales[k]
        p = cmul_conj((ROOT_CORRECTION, 0), (root_mantissa, 0))
        mantissa, shift = normalize(p)
        a = clamp_shift(33 - shift + (e >> 1) - W_FRACTION - GUARD)
        for m in range(CHANNELS):
            q = cmul_conj(mantissa, rows.window(k, m, wk))
            re = saturate(((q[0] >> a) + (1 << (GUARD - 1))) >> GUARD, W_BITS)
            im = saturate(((q[1] >> a) + (1 << (GUARD - 1))) >> GUARD, W_BITS)
            w_re[m, k] = re
            w_im[m, k] = -im
    return w_re, w_im, rank


# ----------------------------------------------------------------------------
# Floating-point twin
# ----------------------------------------------------------------------------
def solve_float(r, order):
    """The same algorithm in float64 with no quantization."""
    r = np.asarray(r, dtype=complex)
    peak = np.max(r.diagonal().real)
    if peak > 0:
        r = r / peak
    g = r[:, :order]
    m = g.conj().T @ r
    trace = np.trace(m[:, :order]).real
    loading = LOADING * trace
    floor = 2 * loading if loading > 0 else 2.0 ** -40
    rank = False

    # Elimination and back substitution of [A | C]
    d = np.zeros(order)
    for k in range(order):
        pivot = m[k, k].real + loading
        if pivot < floor:
            pivot = floor
            rank = True
        m[k, k] = pivot
        d[k] = pivot
        for i in range(k + 1, order):
            f = np.conj(m[k, i]) / pivot
            m[i, :] -= f * m[k, :]
            m[i, k] = 0
    for l in range(order - 1, 0, -1):
        for k in range(l):
            f = m[k, l] / d[l]
            m[k, :] -= f * m[l, :]
            m[k, l] = 0

    # Gram-Schmidt of the rows
    y = m.copy()
    w = np.zeros((CHANNELS, order), dtype=complex)
    for k in range(order):
        norm = np.sum(np.abs(y[k]) ** 2)
        for l in range(k + 1, order):
            y[l] = y[l] - (np.vdot(y[k], y[l]) / norm) * y[k]
        w[:, k] = np.conj(y[k]) / np.sqrt(norm)
    return w, rank
