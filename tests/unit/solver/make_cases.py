#!/usr/bin/env python3
# ============================================================================
# make_cases.py : solver bench vectors and accuracy figures
# ============================================================================
"""Writes tests/cases/solver/cases.hex for the solver bench.

Each case is a run of hexadecimal tokens:

    order  half  descriptor  diag_max  free_delay
    78 real words, 78 imaginary words (upper triangle, row-major)
    expected descriptor at commit, 1 if basis rows are written
    48 expected basis words, row m column k at 4m + k (real in [31:16])

A case with order 0 ends the file. The covariance words come from 16-bit
samples of random scenes (sources, SNR, level) and from the special cases
of the plan. The accuracy of W against the floating-point twin is printed.
With --accuracy N, only the accuracy over N random scenes is printed.
"""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))
from model import solver  # noqa: E402

CHANNELS = 12
SNAPSHOTS = 8
STATUS_SHIFT = 51
RANK_BIT = 1 << (STATUS_SHIFT + 3)
rng = np.random.default_rng(2026)
positions = np.arange(CHANNELS)


def steering(sine):
    return np.exp(1j * np.pi * positions * sine)


def covariance_words(samples):
    """floor(R / 16) of the upper triangle, exactly, from integer samples."""
    re_parts = np.real(samples).astype(np.int64)
    im_parts = np.imag(samples).astype(np.int64)
    re_words, im_words = [], []
    for i in range(CHANNELS):
        for j in range(i, CHANNELS):
            real = int(np.sum(re_parts[:, i] * re_parts[:, j] + im_parts[:, i] * im_parts[:, j]))
            imag = int(np.sum(im_parts[:, i] * re_parts[:, j] - re_parts[:, i] * im_parts[:, j]))
            re_words.append(real >> 4)
            im_words.append(imag >> 4)
    diag_max = max(re_words[solver.element_index(i, i)] for i in range(CHANNELS))
    return re_words, im_words, diag_max


def matrix(re_words, im_words):
    r = np.zeros((CHANNELS, CHANNELS), dtype=complex)
    for i in range(CHANNELS):
        for j in range(i, CHANNELS):
            e = solver.element_index(i, j)
            r[i, j] = re_words[e] + 1j * im_words[e]
            r[j, i] = np.conj(r[i, j])
    return r


def quantize(x):
    x = np.clip(np.round(x.real), -32768, 32767) + 1j * np.clip(np.round(x.imag), -32768, 32767)
    return x


def scene(sources, snr_db, level, noise=True):
    x = np.zeros((SNAPSHOTS, CHANNELS), dtype=complex)
    for s in range(sources):
        amplitude = 10 ** (snr_db[s] / 20)
        symbols = (rng.normal(size=SNAPSHOTS) + 1j * rng.normal(size=SNAPSHOTS)) / np.sqrt(2)
        x += np.outer(amplitude * symbols, steering(rng.uniform(-0.95, 0.95)))
    if noise:
        x += (rng.normal(size=x.shape) + 1j * rng.normal(size=x.shape)) / np.sqrt(2)
    peak = np.max(np.abs(np.concatenate([x.real.ravel(), x.imag.ravel()])))
    return quantize(x * level / peak) if peak > 0 else quantize(x)


def descriptor(order, status=0):
    tag = int(rng.integers(0, 1 << 16))
    threshold = int(rng.integers(0, 1 << 32))
    return tag | (threshold << 16) | (order << 48) | (status << STATUS_SHIFT)


def case_lines(order, half, desc, words, free_delay, error=False):
    re_words, im_words, diag_max = words
    tokens = [order, half, desc, diag_max, free_delay]
    tokens += [w & 0xFFFFFFFF for w in re_words]
    tokens += [w & 0xFFFFFFFF for w in im_words]
    if error:
        tokens += [desc, 0] + [0] * 48
        return tokens, None
    w_re, w_im, rank = solver.solve(re_words, im_words, diag_max, order)
    tokens += [desc | (RANK_BIT if rank else 0), 1]
    for m in range(CHANNELS):
        for k in range(4):
            tokens.append(((int(w_re[m, k]) & 0xFFFF) << 16) | (int(w_im[m, k]) & 0xFFFF))
    return tokens, (w_re, w_im, rank)


def accuracy(words, order, result):
    w_re, w_im, _ = result
    w = (w_re[:, :order] + 1j * w_im[:, :order]) / 16384.0
    w_float, _ = solver.solve_float(matrix(words[0], words[1]), order)
    orthogonality = np.max(np.abs(w.conj().T @ w - np.eye(order)))
    subspace = np.linalg.norm(w @ w.conj().T - w_float @ w_float.conj().T, 2)
    return orthogonality, subspace


def accuracy_study(count):
    """Error of W against the floating-point twin over random scenes."""
    grid = np.exp(1j * np.pi * np.outer(positions, np.linspace(-0.95, 0.95, 256)))
    results = {"orthogonality": [], "subspace, K <= sources": [], "subspace, K > sources": [],
               "spectrum, K <= sources": [], "spectrum, K > sources": []}
    for _ in range(count):
        order = int(rng.integers(1, 5))
        sources = int(rng.integers(1, 5))
        words = covariance_words(scene(sources, rng.uniform(0, 40, sources), 10 ** rng.uniform(1.5, 4.5)))
        w_re, w_im, _ = solver.solve(*words, order)
        w = (w_re[:, :order] + 1j * w_im[:, :order]) / 16384.0
        w_float, _ = solver.solve_float(matrix(words[0], words[1]), order)
        d = np.sum(np.abs(w.conj().T @ grid) ** 2, axis=0)
        d_float = np.sum(np.abs(w_float.conj().T @ grid) ** 2, axis=0)
        which = "K <= sources" if order <= sources else "K > sources"
        results["orthogonality"].append(np.max(np.abs(w.conj().T @ w - np.eye(order))))
        results["subspace, " + which].append(np.linalg.norm(w @ w.conj().T - w_float @ w_float.conj().T, 2))
        results["spectrum, " + which].append(np.max(np.abs(d - d_float)) / CHANNELS)
    for key, values in results.items():
        v = np.array(values)
        print("%-24s %4d scenes  median %.1e  99%% %.1e  largest %.1e"
              % (key, len(v), np.median(v), np.percentile(v, 99), np.max(v)))


def main(path):
    cases = []

    # Special cases
    zero = ([0] * 78, [0] * 78, 0)
    for order in range(1, 5):
        cases.append(("zero", order, zero, 0, False))
    full = covariance_words(np.full((SNAPSHOTS, CHANNELS), -32768 - 32768j))
    for order in range(1, 5):
        cases.append(("full scale", order, full, 0, False))
    for order in (1, 4):
        cases.append(("full-scale noise", order, covariance_words(scene(0, [], 32767)), 0, False))
    for order in (2, 3, 4):
        sine = rng.uniform(-0.9, 0.9)
        symbols = np.exp(2j * np.pi * rng.uniform(size=SNAPSHOTS))
        cases.append(("noiseless source", order,
                      covariance_words(quantize(np.outer(symbols, steering(sine)) * 30000)), 0, False))
    for order, sources in ((4, 1), (4, 2), (3, 1), (2, 1)):
        cases.append(("order above sources", order,
                      covariance_words(scene(sources, rng.uniform(10, 30, sources), 20000)), 0, False))
    cases.append(("tiny input", 2, covariance_words(scene(1, [3], 2)), 0, False))
    cases.append(("tiny input", 4, covariance_words(scene(2, [10, 5], 6)), 0, False))
    for status in (1, 2, 4):
        cases.append(("error status", 1 + status % 4, full, 0, status))

    # Random scenes
    for _ in range(48):
        order = int(rng.integers(1, 5))
        sources = int(rng.integers(1, 5))
        level = 10 ** rng.uniform(1.5, 4.5)
        words = covariance_words(scene(sources, rng.uniform(0, 40, sources), level))
        cases.append(("random", order, words, 0, False))

    # Basis store busy when the result is ready
    for order in (1, 4):
        words = covariance_words(scene(2, [20, 25], 10000))
        cases.append(("store busy", order, words, 900, False))

    tokens = []
    figures = {"orthogonality": [], "subspace": [], "subspace_order_above": []}
    for index, (name, order, words, delay, status) in enumerate(cases):
        desc = descriptor(order, status if status else 0)
        lines, result = case_lines(order, index % 2, desc, words, delay, error=bool(status))
        tokens += lines
        if result is not None and name not in ("zero", "error status"):
            o, s = accuracy(words, order, result)
            figures["orthogonality"].append(o)
            if name in ("order above sources", "noiseless source"):
                figures["subspace_order_above"].append(s)
            else:
                figures["subspace"].append(s)
    tokens += [0] * 5

    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as out:
        out.write("// generated by tests/unit/solver/make_cases.py\n")
        for t in tokens:
            out.write("%x\n" % t)

    print("cases %d" % len(cases))
    for key, values in figures.items():
        v = np.array(values)
        print("%-22s median %.2e  max %.2e" % (key, np.median(v), np.max(v)))


if __name__ == "__main__":
    if len(sys.argv) > 2 and sys.argv[1] == "--accuracy":
        accuracy_study(int(sys.argv[2]))
    else:
        main(sys.argv[1] if len(sys.argv) > 1 else
             os.path.join(os.path.dirname(__file__), "..", "..", "cases", "solver", "cases.hex"))
