# ============================================================================
# test_lane_model.py : lane model against floating point
# ============================================================================

import importlib.util
import pathlib
import sys

import numpy as np
import pytest

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
sys.path.insert(0, str(ROOT))

from model import lane  # noqa: E402

spec = importlib.util.spec_from_file_location("make_cases", HERE / "make_cases.py")
make_cases = importlib.util.module_from_spec(spec)
spec.loader.exec_module(make_cases)


@pytest.fixture(scope="module")
def grid():
    return make_cases.make_grid(np.random.default_rng(1))


def words_to_complex(w_re, w_im, grid_i, grid_q):
    w = (np.asarray(w_re) + 1j * np.asarray(w_im)) / 2.0 ** 14
    a = (np.asarray(grid_i) + 1j * np.asarray(grid_q)) / 2.0 ** 11
    return w, a


@pytest.mark.parametrize("order", [1, 2, 3, 4])
def test_rounding_is_the_only_error(grid, order):
    # With the same words, the model differs from exact arithmetic only by
    # rounding each projection part to 2^-16, at most (|v| + 1/4) / 2^10 per
    # part, and each square to 2^-22, at most 1/2.
    grid_i, grid_q = grid
    rng = np.random.default_rng(order)
    w_re, w_im = make_cases.subspace(rng, grid_i, grid_q, order)
    w, a = words_to_complex(w_re, w_im, grid_i, grid_q)
    exact = lane.spectrum_float(w, a)
    model = np.array(lane.spectrum(w_re, w_im, grid_i, grid_q))
    parts = np.abs(np.concatenate([(a @ w.conj()).real, (a @ w.conj()).imag], axis=1))
    bound = np.sum(parts * 2 ** 6 + 2 ** -12 + 0.5, axis=1) + 1
    unclamped = model > 1
    assert np.all(np.abs(model - exact)[unclamped] <= bound[unclamped])


def test_clamp_and_saturation(grid):
    grid_i, grid_q = grid
    w_re, w_im = make_cases.full_scale(np.random.default_rng(5))
    d = lane.spectrum(w_re, w_im, grid_i, grid_q)
    assert len(d) == lane.ANGLES
    assert min(d) == 1
    assert all(isinstance(v, int) for v in d)


def test_noiseless_source_reaches_the_floor(grid):
    grid_i, grid_q = grid
    w_re, w_im = make_cases.on_grid(grid_i, grid_q, 40)
    d = lane.spectrum(w_re, w_im, grid_i, grid_q)
    power = int(np.sum(grid_i[40] ** 2 + grid_q[40] ** 2))
    assert d[40] < power // 10000
    assert d[40] == min(d)


def test_committed_vectors_are_current(tmp_path):
    make_cases.main(str(tmp_path))
    for name in ("grid", "desc", "basis", "expected", "count"):
        committed = (ROOT / "tests" / "cases" / "scan" / f"{name}.hex").read_text()
        assert committed == (tmp_path / f"{name}.hex").read_text()
