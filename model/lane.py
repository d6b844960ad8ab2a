# ============================================================================
# lane.py : bit-accurate model of the scan lanes
# ============================================================================
"""Spectrum denominator d(t) over the 256 grid angles, as the lanes give it.

    d = spectrum(w_re, w_im, grid_i, grid_q)

w_re and w_im are the basis words (12 x 4, value * 2^14, 16-bit), grid_i
and grid_q the steering words (256 x 12, value * 2^11, 12-bit). The result
is a list of 256 ints, each at least 1, in units of 2^-22.

For every angle the lane forms, in exact integer arithmetic,

    s_k    = sum over m of conj(W(m, k)) a_m          (units of 2^-25)
    v_k    = sat20((s_k + 2^8) >> 9)                   (units of 2^-16)
    q_k    = (v_k^2 + 2^9) >> 10, for each part        (units of 2^-22)
    d      = sum over m of |a_m|^2 - sum over k of q_k
    output = max(d, 1)

where sat20 saturates each part to [-2^19, 2^19 - 1] and >> is an
arithmetic shift. The saturation never acts with a basis of unit-norm
columns.
"""

import numpy as np

ANGLES = 256
CHANNELS = 12
COLUMNS = 4
PART_SHIFT = 9
PART_BITS = 20
SQUARE_SHIFT = 10
PART_MIN = -(1 << (PART_BITS - 1))
PART_MAX = (1 << (PART_BITS - 1)) - 1
D_UNIT = 2.0 ** 22


def rescale(s):
    return np.clip((s + (1 << (PART_SHIFT - 1))) >> PART_SHIFT, PART_MIN, PART_MAX)


def square(v):
    return (v * v + (1 << (SQUARE_SHIFT - 1))) >> SQUARE_SHIFT


def spectrum(w_re, w_im, grid_i, grid_q):
    """Bit-accurate d for all 256 angles, clamped to at least 1."""
    w_re = np.asarray(w_re, dtype=np.int64).reshape(CHANNELS, COLUMNS)
    w_im = np.asarray(w_im, dtype=np.int64).reshape(CHANNELS, COLUMNS)
    a_i = np.asarray(grid_i, dtype=np.int64).reshape(ANGLES, CHANNELS)
    a_q = np.asarray(grid_q, dtype=np.int64).reshape(ANGLES, CHANNELS)

    # Projection on each column
    s_re = a_i @ w_re + a_q @ w_im
    s_im = a_q @ w_re - a_i @ w_im
    v_re = rescale(s_re)
    v_im = rescale(s_im)

    # Residual power
    power = np.sum(a_i * a_i + a_q * a_q, axis=1)
    d = power - np.sum(square(v_re) + square(v_im), axis=1)
    return [int(value) for value in np.maximum(d, 1)]


def spectrum_float(w, a):
    """Floating-point d for a complex basis w (12 x K) and grid a (256 x 12).

    Both are in natural units (the words divided by 2^14 and 2^11). The
    result is in units of 2^-22, unclamped, for comparison with spectrum().
    """
    w = np.asarray(w, dtype=complex)
    a = np.asarray(a, dtype=complex)
    power = np.sum(np.abs(a) ** 2, axis=1)
    projection = np.sum(np.abs(a @ w.conj()) ** 2, axis=1)
    return (power - projection) * D_UNIT
