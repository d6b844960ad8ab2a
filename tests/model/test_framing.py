# ============================================================================
# test_framing.py : framing, settings and reset semantics of the model
# ============================================================================

import numpy as np

from model import kittery, packets
from model.packets import Beat, Reset

OPEN = (1 << 32) - 1
FRAME, GRID_STATUS, SETTINGS = 1, 2, 4
GRID = packets.grid_words()
RNG = np.random.default_rng(30)
SAMPLES = packets.snapshots(RNG, [80.3, 160.8], 25.0)
READY = tuple(packets.steering(*GRID) + packets.settings(2, OPEN))


def detect(tag, samples=SAMPLES):
    return packets.detection(tag, samples)


def untie(beats):
    final = beats[-1]
    return beats[:-1] + [Beat(final.data, final.user, 0)]


def strays(count):
    return [Beat(k) for k in range(count - 1)] + [Beat(0, 0, 1)]


def results(events):
    return [r for r in kittery.reports(kittery.run(events)) if r != kittery.BOUNDARY]


def fields(report):
    return report["tag"], report["status"], report["order"], report["count"], report["drops"]


# ----------------------------------------------------------------------------
# Settings and grid state
# ----------------------------------------------------------------------------
def test_detection_before_grid_and_settings():
    found = results(detect(1) + packets.settings(3, OPEN) + detect(2))
    assert fields(found[0]) == (1, GRID_STATUS | SETTINGS, 0, 0, 0)
    assert fields(found[1]) == (2, GRID_STATUS, 3, 0, 0)


def test_settings_apply_from_the_next_header():
    events = list(READY) + detect(1) + packets.settings(4, OPEN) + detect(2)
    found = results(events)
    assert (found[0]["order"], found[0]["count"]) == (2, 2)
    assert (found[1]["order"], found[1]["count"]) == (4, 4)


def test_threshold_is_strict():
    d = kittery.compute(SAMPLES, 2, OPEN, *GRID)["d"]
    best = min(d[t] for t in range(1, 255) if d[t - 1] > d[t] < d[t + 1])
    counts = []
    for threshold in (best - 1, best, best + 1):
        events = packets.steering(*GRID) + packets.settings(2, threshold) + detect(1)
        counts.append(results(events)[0]["count"])
    assert counts == [0, 0, 1]


def test_bad_settings_are_dropped_and_counted():
    events = list(READY)
    for order in (0, 5, 7):
        events += packets.settings(order, 5)
    events += [Beat(packets.header(packets.TYPE_SETTINGS, 1).data, 1, 1)]
    events += packets.settings(1, 5)[:1] + [Beat(5), Beat(5, 0, 1)]
    events += detect(1)
    found = results(events)
    assert fields(found[0]) == (1, 0, 2, 2, 2 + 2 + 2 + 1 + 3)


# ----------------------------------------------------------------------------
# Framing (R4)
# ----------------------------------------------------------------------------
def test_truncated_detection_keeps_the_next():
    events = list(READY) + packets.detection(1, SAMPLES)[:61] + detect(2)
    found = results(events)
    assert fields(found[0])[:4] == (1, FRAME, 2, 0)
    assert fields(found[1]) == (2, 0, 2, 2, 0)


def test_early_and_missing_tlast():
    early = packets.detection(1, SAMPLES)[:51]
    early[-1] = Beat(early[-1].data, 0, 1)
    events = list(READY) + early + strays(7) + untie(detect(2)) + strays(4) + detect(3)
    found = results(events)
    assert [f["status"] for f in found] == [FRAME, FRAME, 0]
    assert [f["drops"] for f in found] == [0, 7, 4]


def test_header_with_tlast_and_unknown_types():
    events = list(READY) + [Beat(packets.header(packets.TYPE_DETECTION, 1).data, 1, 1)]
    for kind in (0x0, 0x4, 0xF):
        events += [packets.header(kind)] + strays(2)
    events += detect(2)
    found = results(events)
    assert fields(found[0])[:2] == (1, FRAME)
    assert fields(found[1]) == (2, 0, 2, 2, 9)


def test_drop_count_saturates():
    found = results(list(READY) + strays(300) + detect(1) + strays(3) + detect(2))
    assert [f["drops"] for f in found] == [255, 3]


def test_tags_follow_header_order():
    events = list(READY)
    for tag in (7, 3, 65535, 0):
        events += detect(tag)
    assert [f["tag"] for f in results(events)] == [7, 3, 65535, 0]


# ----------------------------------------------------------------------------
# Steering loads (R3)
# ----------------------------------------------------------------------------
def test_bad_loads_leave_the_grid_invalid():
    load = packets.steering(*GRID)
    short = load[:101]
    short[-1] = Beat(short[-1].data, 0, 1)
    cases = [short, untie(load) + [Beat(1, 0, 1)], load[:501], untie(load)]
    for bad in cases:
        found = results(list(READY) + bad + detect(1))
        assert found[0]["status"] == GRID_STATUS, len(bad)


def test_load_behind_detections_keeps_their_grid():
    shifted = [np.roll(part, -10, axis=0) for part in GRID]
    events = list(READY) + detect(1) + detect(2) + packets.steering(*shifted) + detect(3)
    found = results(events)
    assert found[0]["peaks"] == found[1]["peaks"]
    before = sorted(a for a, _ in found[0]["peaks"])
    after = sorted(a for a, _ in found[2]["peaks"])
    assert [b - a for a, b in zip(after, before)] == [10 * 256, 10 * 256]


# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
def test_reset_clears_settings_grid_and_drops():
    events = list(READY) + detect(1) + packets.detection(2, SAMPLES)[:40] + [Reset(4)]
    events += detect(3) + strays(5) + [Reset(4)] + packets.settings(2, OPEN) + detect(4)
    found = kittery.reports(kittery.run(events))
    boundary = kittery.BOUNDARY
    assert [f if f == boundary else f["tag"] for f in found] == [1, boundary, 3, boundary, 4]
    assert fields(found[2]) == (3, GRID_STATUS | SETTINGS, 0, 0, 0)
    assert fields(found[4]) == (4, GRID_STATUS, 2, 0, 0)


def test_grid_after_reset_needs_a_full_load():
    load = packets.steering(*GRID)
    events = list(READY) + load[:300] + [Reset(4)] + packets.settings(2, OPEN) + detect(1)
    events += load + detect(2)
    found = results(events)
    assert found[0]["status"] == GRID_STATUS
    assert found[1]["status"] == 0 and found[1]["count"] == 2
