# ============================================================================
# test_chain.py : numeric cases of the bit-accurate chain
# ============================================================================

import numpy as np
import pytest

from model import accuracy, kittery, packets, reference, solver

OPEN = (1 << 32) - 1
GRID = packets.grid_words()
GRID_IDEAL = packets.grid_float()


def compute(samples, order, grid=GRID):
    return kittery.compute(samples, order, OPEN, *grid)


def angles(stages):
    return [angle / 256 for angle, _ in stages["peaks"]]


def check_stages(stages, order):
    """Properties that every detection must have, whatever its input."""
    assert len(stages["d"]) == 256
    assert min(stages["d"]) >= 1
    assert max(stages["d"]) < 1 << 32
    assert len(stages["peaks"]) <= order
    w_re = np.asarray(stages["w_re"])
    w_im = np.asarray(stages["w_im"])
    assert w_re.shape == (12, 4)
    assert not np.any(w_re[:, order:]) and not np.any(w_im[:, order:])
    assert np.all(np.abs(w_re) < 1 << 15) and np.all(np.abs(w_im) < 1 << 15)
    values = [v for _, v in stages["peaks"]]
    assert values == sorted(values, reverse=True)


def agrees(samples, order, sources):
    """Every source peak of the reference is met within the target."""
    stages = compute(samples, order)
    ref = reference.process(samples, order, OPEN, GRID_IDEAL)
    records = accuracy.compare(accuracy.chain_angles(stages), ref["peaks"], sources)
    return all(r["resolved"] and r["same"] and r["error"] <= accuracy.TARGET
               for r in records)


# ----------------------------------------------------------------------------
# Limits of the input (R5)
# ----------------------------------------------------------------------------
@pytest.mark.parametrize("order", [1, 2, 3, 4])
def test_zero_input(order):
    stages = compute(packets.zero(), order)
    check_stages(stages, order)
    assert stages["diag_max"] == 0
    assert stages["rank_limited"]


@pytest.mark.parametrize("order", [1, 4])
def test_full_scale_input(order):
    stages = compute(packets.full_scale(), order)
    check_stages(stages, order)
    assert set(stages["re_words"]) == {1 << 30}
    assert set(stages["im_words"]) == {0}
    assert stages["diag_max"] == 1 << 30


def test_full_scale_source():
    rng = np.random.default_rng(11)
    samples = packets.snapshots(rng, [100.0], None, amplitude=32767.0)
    assert np.max(np.abs(samples.real)) > 32000
    stages = compute(samples, 1)
    check_stages(stages, 1)
    assert abs(angles(stages)[0] - 100.0) < 0.05


# ----------------------------------------------------------------------------
# Noiseless sources and K above the number of sources (R5, R6)
# ----------------------------------------------------------------------------
@pytest.mark.parametrize("angle", [100.0, 137.4])
def test_noiseless_source_at_order_four(angle):
    rng = np.random.default_rng(12)
    stages = compute(packets.snapshots(rng, [angle], None), 4)
    check_stages(stages, 4)
    assert abs(angles(stages)[0] - angle) < 0.05


def test_noiseless_source_on_grid_angle():
    rng = np.random.default_rng(13)
    stages = compute(packets.snapshots(rng, [100.0], None), 1)
    check_stages(stages, 1)
    assert stages["peaks"][0][0] >> 8 in (99, 100)
    assert abs(angles(stages)[0] - 100.0) < 0.02
    assert stages["d"][100] < 2000


@pytest.mark.parametrize("order,count", [(2, 1), (3, 1), (4, 1), (3, 2), (4, 2), (4, 3)])
def test_order_above_sources(order, count):
    rng = np.random.default_rng(100 + 10 * order + count)
    sources = [50.3, 120.6, 201.2][:count]
    samples = packets.snapshots(rng, sources, 25.0)
    check_stages(compute(samples, order), order)
    assert agrees(samples, order, sources)


# ----------------------------------------------------------------------------
# Edges and plateaus
# ----------------------------------------------------------------------------
def test_peaks_next_to_the_edges():
    rng = np.random.default_rng(14)
    samples = packets.snapshots(rng, [1.3, 253.6], 30.0)
    stages = compute(samples, 2)
    check_stages(stages, 2)
    found = sorted(angles(stages))
    assert abs(found[0] - 1.3) < 0.3 and abs(found[1] - 253.6) < 0.3


def test_edges_are_not_peaks():
    rng = np.random.default_rng(15)
    samples = packets.snapshots(rng, [0.0, 255.0], None)
    stages = compute(samples, 2)
    d = stages["d"]
    assert d[0] < d[1] and d[255] < d[254]
    assert all(1.0 < a < 254.0 for a in angles(stages))


def numeric_grid():
    grid_i, grid_q = (part.copy() for part in GRID)
    for t in (56, 63, 180):
        grid_i[t + 1] = grid_i[t]
        grid_q[t + 1] = grid_q[t]
    return grid_i, grid_q


def test_equal_pairs_on_a_slope_are_not_peaks():
    rng = np.random.default_rng(16)
    stages = compute(packets.snapshots(rng, [60.0], None), 4, numeric_grid())
    d = stages["d"]
    assert d[55] > d[56] == d[57] > d[58]
    assert d[62] < d[63] == d[64] < d[65]
    assert not any(55.0 < a < 59.0 or 62.0 < a < 66.0 for a in angles(stages))
    assert abs(angles(stages)[0] - 60.0) < 0.05


def test_plateau_is_one_peak_at_its_centre():
    rng = np.random.default_rng(17)
    stages = compute(packets.snapshots(rng, [180.0], None), 1, numeric_grid())
    assert stages["d"][180] == stages["d"][181]
    assert stages["peaks"][0][0] == 180 * 256 + 128


# ----------------------------------------------------------------------------
# Straddle: back-to-back detections do not disturb each other
# ----------------------------------------------------------------------------
def test_back_to_back_detections_are_independent():
    rng = np.random.default_rng(18)
    first = packets.snapshots(rng, [2.2, 252.9], 30.0)
    second = packets.snapshots(rng, [1.6, 253.8], 30.0)
    setup = packets.steering(*GRID) + packets.settings(2, OPEN)
    both = kittery.run(setup + packets.detection(1, first) + packets.detection(2, second))
    alone = kittery.run(setup + packets.detection(2, second))
    assert both[-len(alone):] == alone
    found = kittery.reports(both)
    assert [r["count"] for r in found] == [2, 2]


# ----------------------------------------------------------------------------
# Agreement with the reference
# ----------------------------------------------------------------------------
@pytest.mark.parametrize("seed", range(6))
def test_reference_agrees_within_target(seed):
    rng = np.random.default_rng(200 + seed)
    order = 1 + seed % 4
    count = min(order, 1 + seed % 2)
    sources = [40.0 + 60.0 * k + rng.uniform(0, 10) for k in range(count)]
    samples = packets.snapshots(rng, sources, 10.0 + 5.0 * seed)
    assert agrees(samples, order, sources)


def test_comparison_catches_a_moved_peak():
    ref = [(100.2, 1000.0), (150.7, 2000.0)]
    good = accuracy.compare([(100.25, 0), (150.68, 0)], ref, [100.0, 151.0])
    moved = accuracy.compare([(100.4, 0), (150.68, 0)], ref, [100.0, 151.0])
    missing = accuracy.compare([(100.25, 0)], ref, [100.0, 151.0])
    assert all(r["same"] and r["error"] <= accuracy.TARGET for r in good)
    assert moved[0]["error"] > accuracy.TARGET
    assert not missing[1]["same"]


def test_reference_basis_is_orthonormal():
    rng = np.random.default_rng(19)
    samples = packets.snapshots(rng, [70.0, 90.0], 20.0)
    for order in (1, 2, 3, 4):
        w, _ = reference.basis(reference.covariance(samples), order)
        assert np.allclose(w.conj().T @ w, np.eye(order), atol=1e-12)


@pytest.mark.parametrize("order", [1, 2, 3, 4])
def test_reference_basis_spans_the_solver_float_subspace(order):
    rng = np.random.default_rng(20 + order)
    for sources, snr in (([70.0, 90.0], 20.0), ([30.5], None), ([40.0, 120.0, 200.0], 10.0)):
        r = reference.covariance(packets.snapshots(rng, sources, snr))
        w, rank = reference.basis(r, order)
        twin, twin_rank = solver.solve_float(r, order)
        assert rank == twin_rank
        assert np.allclose(w @ w.conj().T, twin @ twin.conj().T, atol=1e-9)
