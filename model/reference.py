# ============================================================================
# reference.py : floating-point reference of the data path
# ============================================================================
"""Floating-point reference of the data path, without quantization.

It follows the block's algorithm step by step in float64: covariance,
block scaling, diagonal loading, propagator, whitened basis, spectrum, peak
search and parabolic refinement. The loading fraction and the pivot floor
rule are the solver's. The spectrum denominator d is given in the lanes' units
(2^-22 for steering elements of magnitude one), so the peak threshold has
the same meaning here as in the block.
"""

import numpy as np

from model import solver

D_UNIT = 2.0 ** 22
ANGLES = 256


def covariance(samples):
    """R(i, j) = sum over n of x_i(n) conj(x_j(n)); samples is 8 x 12."""
    x = np.asarray(samples, dtype=complex)
    return x.T @ x.conj()


def cholesky(a, floor):
    """Lower factor of a Hermitian matrix; a pivot below floor is set to it."""
    size = a.shape[0]
    lower = np.zeros_like(a, dtype=complex)
    floored = False
    for k in range(size):
        pivot = a[k, k].real - np.sum(np.abs(lower[k, :k]) ** 2)
        if pivot < floor:
            pivot = floor
            floored = True
        lower[k, k] = np.sqrt(pivot)
        for i in range(k + 1, size):
            total = a[i, k] - np.sum(lower[i, :k] * lower[k, :k].conj())
            lower[i, k] = total / lower[k, k]
    return lower, floored


def basis(r, order):
    """Whitened signal-subspace basis W (12 x K) and the rank-limited flag.

    G^H G is loaded with the solver's fraction of its trace, and a pivot
    below twice the loading is raised to it and flags the rank.
    """
    r = np.asarray(r, dtype=complex)

    # Block scaling
    peak = np.max(r.diagonal().real)
    if peak > 0:
        r = r * 2.0 ** -np.floor(np.log2(peak))

    # Propagator
    g = r[:, :order]
    h = r[:, order:]
    a = g.conj().T @ g
    loading = solver.LOADING * np.trace(a).real
    floor = 2.0 * loading if loading > 0 else 2.0 ** -40
    a = a + loading * np.eye(order)
    c = g.conj().T @ h
    lower, floored = cholesky(a, floor)
    y = np.linalg.solve(lower, c)
    p = np.linalg.solve(lower.conj().T, y)

    # Whitening
    b = np.eye(order) + p @ p.conj().T
    lower_b, _ = cholesky(b, floor)
    stacked = np.vstack([np.eye(order), p.conj().T])
    w = np.linalg.solve(lower_b.conj(), stacked.T).T
    return w, floored


def spectrum(w, grid):
    """d(t) = |a|^2 - sum over k of |W(:, k)^H a|^2 in the lanes' units."""
    grid = np.asarray(grid, dtype=complex)
    power = np.sum(np.abs(grid) ** 2, axis=1)
    projection = np.sum(np.abs(grid @ w.conj()) ** 2, axis=1)
    return np.maximum((power - projection) * D_UNIT, 1.0)


def peaks(d, order, threshold):
    """Refined peaks as (angle, d) pairs, lowest d first.

    A peak is a run of equal values at consecutive angles whose neighbours
    are both higher, below the threshold and clear of angles 0 and 255. It
    is refined by a parabola through the run's lowest angle and its two
    neighbours.
    """
    found = []
    t = 1
    while t < ANGLES - 1:
        end = t
        while end + 1 < ANGLES and d[end + 1] == d[t]:
            end += 1
        if end < ANGLES - 1 and d[t - 1] > d[t] < d[end + 1] and d[t] < threshold:
            found.append((d[t], t))
        t = end + 1
    found.sort()
    result = []
    for value, t in found[:order]:
        left = d[t - 1]
        right = d[t + 1]
        fraction = (left - right) / (2.0 * (left - 2.0 * value + right))
        result.append((t + fraction, value))
    return result


def process(samples, order, threshold, grid):
    """Whole data path for one detection; returns a dict of its stages."""
    r = covariance(samples)
    w, rank_limited = basis(r, order)
    d = spectrum(w, grid)
    return {
        "covariance": r,
        "basis": w,
        "rank_limited": rank_limited,
        "d": d,
        "peaks": peaks(d, order, threshold),
    }
