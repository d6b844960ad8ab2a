# ============================================================================
# test_solver_model.py : checks of the solver model's special cases
# ============================================================================

import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.dirname(__file__))
from model import solver  # noqa: E402
import make_cases  # noqa: E402


def basis(words, order):
    w_re, w_im, rank = solver.solve(*words, order)
    return (w_re + 1j * w_im) / 16384.0, w_re, w_im, rank


def test_zero_input_gives_identity():
    for order in range(1, 5):
        _, w_re, w_im, rank = basis(([0] * 78, [0] * 78, 0), order)
        expected = np.zeros((12, 4), dtype=np.int64)
        expected[:order, :order] = 16384 * np.eye(order, dtype=np.int64)
        assert rank
        assert np.array_equal(w_re, expected)
        assert not w_im.any()


def test_full_scale_input():
    words = make_cases.covariance_words(np.full((8, 12), -32768 - 32768j))
    w, _, _, rank = basis(words, 1)
    w_float, _ = solver.solve_float(make_cases.matrix(words[0], words[1]), 1)
    assert not rank
    assert np.max(np.abs(w[:, 0] - w_float[:, 0])) * 16384 <= 2
    _, _, _, rank = basis(words, 4)
    assert rank


def test_noiseless_source_at_order_four():
    steering = make_cases.steering(0.3)
    symbols = np.exp(2j * np.pi * np.arange(8) / 8)
    words = make_cases.covariance_words(make_cases.quantize(np.outer(symbols, steering) * 30000))
    w, _, _, rank = basis(words, 4)
    assert rank
    assert np.max(np.abs(w.conj().T @ w - np.eye(4))) < 1e-3
    residual = 1 - np.sum(np.abs(w.conj().T @ steering) ** 2) / 12
    assert abs(residual) < 1e-3


def test_columns_above_order_are_zero():
    words = make_cases.covariance_words(make_cases.scene(2, [20, 10], 10000))
    for order in range(1, 4):
        _, w_re, w_im, _ = basis(words, order)
        assert not w_re[:, order:].any()
        assert not w_im[:, order:].any()


def test_close_to_float_twin():
    for _ in range(20):
        sources = int(make_cases.rng.integers(1, 5))
        words = make_cases.covariance_words(
            make_cases.scene(sources, make_cases.rng.uniform(10, 40, sources), 20000))
        order = sources
        w, _, _, _ = basis(words, order)
        w = w[:, :order]
        w_float, _ = solver.solve_float(make_cases.matrix(words[0], words[1]), order)
        assert np.max(np.abs(w.conj().T @ w - np.eye(order))) < 1e-3
        assert np.linalg.norm(w @ w.conj().T - w_float @ w_float.conj().T, 2) < 3e-2


def test_root_correction_matches_gain():
    assert solver.ROOT_CORRECTION == round(2 ** 16 / solver.root_gain())
