# ============================================================================
# test_front_models.py : parser and covariance model checks
# ============================================================================

import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3]))

from model import accum, parser  # noqa: E402

RNG = np.random.default_rng(7)
SHAPE = (parser.SNAPSHOTS, parser.CHANNELS)


def head(kind, fields=0, last=0):
    return ((kind << 28) | fields, 1, last)


def payload(words, last=True):
    beats = [(int(w) & 0xFFFFFFFF, 0, 0) for w in words]
    if last:
        beats[-1] = (beats[-1][0], 0, 1)
    return beats


def detection(tag, words=None):
    words = RNG.integers(0, 1 << 32, 96) if words is None else words
    return [head(parser.TYPE_DETECTION, tag)] + payload(words)


def settings(order, threshold):
    return [head(parser.TYPE_SETTINGS, order), (threshold, 0, 1)]


def strays(count):
    return payload(range(count), last=False)


# ----------------------------------------------------------------------------
# Covariance
# ----------------------------------------------------------------------------
def naive(samples):
    x = np.asarray(samples)
    re_words = []
    im_words = []
    for i, j in accum.elements():
        total = sum(complex(x[n, i]) * complex(x[n, j]).conjugate() for n in range(8))
        re_words.append(int(total.real) // 16)
        im_words.append(int(total.imag) // 16)
    return re_words, im_words


def test_covariance_matches_complex_sums():
    cases = [RNG.integers(-32768, 32768, SHAPE) + 1j * RNG.integers(-32768, 32768, SHAPE),
             RNG.choice([-32768, 32767], SHAPE) + 1j * RNG.choice([-32768, 32767], SHAPE),
             np.full(SHAPE, -32768 - 32768j),
             np.zeros(SHAPE, dtype=complex)]
    for samples in cases:
        re_words, im_words, diag_max = accum.covariance(samples)
        assert (re_words, im_words) == naive(samples)
        assert diag_max == max(re_words[accum.element_index(i, i)] for i in range(12))
        assert all(-(1 << 31) <= w < (1 << 31) for w in re_words + im_words)


def test_full_scale_words():
    re_words, im_words, diag_max = accum.covariance(np.full(SHAPE, -32768 - 32768j))
    assert diag_max == 1 << 30
    assert set(im_words) == {0}


def test_element_order():
    assert [accum.element_index(i, j) for i, j in accum.elements()] == list(range(78))


def test_integer_pairs_equal_complex():
    pairs = RNG.integers(-32768, 32768, SHAPE + (2,))
    samples = pairs[..., 0] + 1j * pairs[..., 1]
    assert accum.covariance(pairs) == accum.covariance(samples)


# ----------------------------------------------------------------------------
# Parser
# ----------------------------------------------------------------------------
def test_drop_count_rules():
    events = strays(3)
    events += [head(0x7)] + strays(4)
    events += settings(0, 1) + settings(5, 1)
    events += [head(parser.TYPE_SETTINGS, 2, last=1)]
    events += [head(parser.TYPE_SETTINGS, 2)] + payload([1, 2, 3])
    events += [head(parser.TYPE_SETTINGS, 2)]
    events += detection(1)
    record = parser.run(events)[0]
    assert record.drops == 3 + 5 + 2 + 2 + 1 + 4 + 1
    assert record.status == parser.STATUS_GRID | parser.STATUS_SETTINGS
    assert (record.order, record.threshold) == (0, 0)


def test_frame_cases():
    events = settings(2, 9)
    events += detection(1)[:40]
    events += detection(2)[:97]
    events[-1] = (events[-1][0], 0, 0)
    events += strays(3)
    events += [head(parser.TYPE_DETECTION, 3, last=1)]
    events += detection(4)
    records = parser.run(events)
    assert [r.tag for r in records] == [1, 2, 3, 4]
    assert [r.status & parser.STATUS_FRAME for r in records] == [1, 1, 1, 0]
    assert [r.drops for r in records] == [0, 0, 3, 0]
    assert records[0].samples is None and records[3].samples is not None


def test_steering_words_fill_each_bank_once():
    model = parser.Parser(record_writes=True)
    words = RNG.integers(0, 1 << 32, parser.STEERING_WORDS)
    parser.run([head(parser.TYPE_STEERING)] + payload(words), model)
    assert model.grid.valid
    places = {(bank, address) for bank, address, _ in model.writes}
    assert len(places) == parser.STEERING_WORDS
    assert {bank for bank, _ in places} == set(range(6))


def test_loads_and_reset():
    words = RNG.integers(0, 1 << 32, parser.STEERING_WORDS)
    model = parser.Parser()
    events = [head(parser.TYPE_STEERING)] + payload(words) + settings(1, 4)
    events += detection(1)
    events += [head(parser.TYPE_STEERING)] + payload(words[:100])
    events += detection(2)
    events += [head(parser.TYPE_STEERING)] + payload(list(words) + [0])
    events += detection(3)
    records = parser.run(events, model)
    assert [r.status for r in records] == [0, parser.STATUS_GRID, parser.STATUS_GRID]
    assert records[0].grid is not records[1].grid
    assert records[2].drops == 1

    kept = model.grid.grid_i.copy()
    model.reset()
    record = parser.run(detection(4), model)[0]
    assert record.status == parser.STATUS_GRID | parser.STATUS_SETTINGS
    assert np.array_equal(record.grid_i, kept)
