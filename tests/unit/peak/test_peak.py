# ============================================================================
# test_peak.py : peak model cases, vectors and unit benches
# ============================================================================

import filecmp
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
CASES = os.path.join(ROOT, "tests", "cases", "peak")
sys.path.insert(0, ROOT)

from model import peak  # noqa: E402

OPEN = (1 << 32) - 1


def spectrum_with(base, at, values):
    d = [base] * 256
    d[at:at + len(values)] = values
    return d


# ----------------------------------------------------------------------------
# Peak rule
# ----------------------------------------------------------------------------
def test_plateau_falling_to_a_minimum():
    # The 60 run has a lower right neighbour, so only 20 is a peak.
    # Offset (40 - 50) / (2 x 90) of a step is -14.2 / 256.
    d = spectrum_with(1000, 100, [90, 60, 60, 20, 70])
    assert peak.peaks(d, 4, OPEN) == [(103 * 256 - 14, 214748364)]


def test_plateau_rising_from_a_minimum():
    # Offset (980 - 40) / (2 x 1020) is 117.96 / 256
    d = spectrum_with(1000, 40, [20, 60, 60, 90])
    assert peak.peaks(d, 4, OPEN) == [(40 * 256 + 118, 214748364)]


def test_plateau_peak_refines_half_a_step():
    d = spectrum_with(1000, 70, [90, 60, 60, 60, 90])
    assert peak.peaks(d, 4, OPEN) == [(71 * 256 + 128, (1 << 32) // 60)]


def test_all_equal_has_no_peak():
    assert peak.peaks([777] * 256, 4, OPEN) == []


def test_edges():
    d = spectrum_with(500, 0, [3, 9])
    d[253:256] = [9, 3, 2]
    assert peak.peaks(d, 4, OPEN) == []
    d = spectrum_with(500, 0, [9, 3, 9])
    d[252:256] = [9, 3, 9, 12]
    assert [angle >> 8 for angle, _ in peak.peaks(d, 4, OPEN)] == [1, 253]


def test_runs_touching_the_edges():
    d = spectrum_with(500, 0, [4, 4, 4, 9])
    d[251:256] = [9, 7, 7, 7, 7]
    assert peak.peaks(d, 4, OPEN) == []


def test_threshold_is_strict():
    d = spectrum_with(1000, 10, [50, 20, 50])
    assert peak.peaks(d, 1, 20) == []
    assert len(peak.peaks(d, 1, 21)) == 1


def test_best_k_by_value_then_angle():
    d = [1000] * 256
    for t, value in [(200, 30), (100, 10), (50, 20), (220, 10)]:
        d[t] = value
    assert [a >> 8 for a, _ in peak.peaks(d, 4, OPEN)] == [100, 220, 50, 200]
    assert [a >> 8 for a, _ in peak.peaks(d, 3, OPEN)] == [100, 220, 50]
    assert [a >> 8 for a, _ in peak.peaks(d, 1, OPEN)] == [100]


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------
def test_offset_ties_round_away_from_zero():
    # a + b = 512 and |a - b| = 2 give exactly half of 1/256
    d = spectrum_with(5000, 60, [1257, 1000, 1255])
    assert peak.peaks(d, 1, OPEN)[0][0] == 61 * 256 + 1
    d = spectrum_with(5000, 60, [1255, 1000, 1257])
    assert peak.peaks(d, 1, OPEN)[0][0] == 61 * 256 - 1


def test_offset_limits():
    assert peak.fraction(1, 10 ** 9) == -128
    assert peak.fraction(5, 0) == 128
    assert peak.fraction(7, 7) == 0


def test_spectrum_saturates():
    assert peak.spectrum(1) == OPEN
    assert peak.spectrum(2) == 1 << 31
    assert peak.spectrum(OPEN) == 1


# ----------------------------------------------------------------------------
# Report beats
# ----------------------------------------------------------------------------
def test_header_layout():
    desc = {"tag": 0xBEEF, "drops": 255, "order": 3, "status": 8}
    beats = peak.report(desc, [(0x1234, 0x89ABCDEF)])
    assert beats == [(0xBEEF_FF03_1000_0008, 0), (0x1234_0000_89AB_CDEF, 1)]


def test_error_report_has_no_peaks():
    desc = {"tag": 7, "drops": 0, "order": 0, "status": 4}
    assert peak.report(desc, [(0x1234, 5)]) == [(0x0007_0000_0000_0004, 1)]


def test_descriptor_fields():
    word = peak.pack_descriptor(0xBEEF, 0xDEADBEEF, 4, 9, 200)
    assert peak.unpack_descriptor(word) == {
        "tag": 0xBEEF, "threshold": 0xDEADBEEF, "order": 4, "status": 9, "drops": 200}


# ----------------------------------------------------------------------------
# Vectors and benches
# ----------------------------------------------------------------------------
def test_vectors_match_the_model(tmp_path):
    subprocess.run([sys.executable, os.path.join(HERE, "make_cases.py"), str(tmp_path)],
                   check=True, capture_output=True)
    names = sorted(os.listdir(CASES))
    assert names == sorted(os.listdir(tmp_path))
    _, mismatch, errors = filecmp.cmpfiles(CASES, tmp_path, names, shallow=False)
    assert mismatch == [] and errors == []


def run_bench(target):
    result = subprocess.run(["make", "-C", HERE, target], capture_output=True, text=True)
    print(result.stdout[-4000:], result.stderr[-2000:])
    return result


def test_peak_bench():
    result = run_bench("peak")
    assert result.returncode == 0
    assert result.stdout.count("peak_tb: PASS") == 4


def test_report_bench():
    result = run_bench("report")
    assert result.returncode == 0
    assert result.stdout.count("report_tb: PASS") == 4
