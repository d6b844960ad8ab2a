# ============================================================================
# accum.py : bit-accurate covariance words of the accumulator
# ============================================================================
"""Bit-accurate covariance words of the accumulator.

    re_words, im_words, diag_max = covariance(samples)

samples is 8 x 12 (snapshot, channel): a complex array with integer parts,
or an integer array of shape (8, 12, 2) holding (I, Q). Parts are 16-bit
two's complement. The result lists the 78 elements of the upper triangle in
row-major order (element_index), each floor(R / 16) of the real or
imaginary part of R(i, j) = sum over n of x_i(n) conj(x_j(n)), as signed
Python integers that fit 32 bits. diag_max is the largest diagonal real
word. word32() gives the unsigned 32-bit form that the SRAM holds.
"""

import numpy as np

SNAPSHOTS = 8
CHANNELS = 12
ELEMENTS = CHANNELS * (CHANNELS + 1) // 2


def element_index(i, j):
    return 12 * i - i * (i - 1) // 2 + (j - i)


def elements():
    """(i, j) of every element in storage order."""
    return [(i, j) for i in range(CHANNELS) for j in range(i, CHANNELS)]


def parts(samples):
    x = np.asarray(samples)
    if np.iscomplexobj(x):
        x = np.stack([x.real, x.imag], axis=-1)
    x = np.rint(x).astype(np.int64).reshape(SNAPSHOTS, CHANNELS, 2)
    if x.min() < -32768 or x.max() > 32767:
        raise ValueError("sample parts must fit 16 bits")
    return x[..., 0], x[..., 1]


def covariance(samples):
    i_part, q_part = parts(samples)

    # Sums of 8 products stay below 2^35, exact in int64
    real = i_part.T @ i_part + q_part.T @ q_part
    imag = q_part.T @ i_part - i_part.T @ q_part

    re_words = [int(real[i, j]) >> 4 for i, j in elements()]
    im_words = [int(imag[i, j]) >> 4 for i, j in elements()]
    diag_max = max(re_words[element_index(i, i)] for i in range(CHANNELS))
    return re_words, im_words, diag_max


def word32(value):
    return int(value) & 0xFFFFFFFF
