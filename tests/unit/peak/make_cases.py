#!/usr/bin/env python3
# ============================================================================
# make_cases.py : peak unit stimulus and expected beats
# ============================================================================
"""Writes tests/cases/peak/stream_lN.hex and expect_lN.hex for N = 1 to 4.

The stimulus plays the scan unit. Computed detections form one stream of
(detection, angle) pairs dealt to the lanes a round at a time, a round every
12 cycles or slower, and each round's values arrive a fixed lane latency
after its issue. A detection is announced when its first pair is issued, so
its pk_start comes before the last values of the one ahead, and a round can
carry the end of one detection and the start of the next. Error detections
are announced without values, at once or a few rounds later, sometimes in
bursts.

Stimulus line, 256 bits, one active cycle:

    [255:244]  cycles since the previous line
    [243]      pk_start          [242]  pk_start_par
    [240]      reset: rst_n low for the cycles in [183:176]
    [239:176]  descriptor
    [175:172]  pk_valid          [171:168]  pk_par
    [40l+39:40l]  lane l: angle (8 bits) and d (32 bits)

Expected line, 72 bits: [71:68] 1 for a beat, [65] segment (0 before the
reset, 1 after it), [64] last, [63:0] data. A line of zeros ends each file.
"""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, ROOT)

from model import peak  # noqa: E402

ROUND = 12
LATENCY = 17
RESET_CYCLES = 5
WORD = (1 << 32) - 1

FRAME, GRID, SETTINGS, RANK = 1, 2, 4, 8

# lanes, detections, computed detections leading, seed, mid-traffic reset
PLAN = [(1, 20, 4, 11, False), (2, 24, 5, 12, False), (3, 72, 18, 13, True), (4, 30, 8, 14, False)]


# ----------------------------------------------------------------------------
# Spectra
# ----------------------------------------------------------------------------
def place(d, at, pattern):
    d = list(d)
    d[at:at + len(pattern)] = pattern
    return d


def smooth(rng, dips):
    floor = rng.choice([5000, 1 << 20, 1 << 30, WORD - 100])
    d = [floor] * 256
    for _ in range(dips):
        centre = rng.uniform(-2, 258)
        width = rng.uniform(1.5, 12)
        depth = rng.uniform(0.3, 1.0)
        for t in range(256):
            x = (t - centre) / width
            if abs(x) < 1:
                d[t] = min(d[t], int(floor * (1 - depth * (1 - x * x))))
    noise = rng.choice([0, 0, 3, 200])
    return [min(max(v + rng.randint(-noise, noise), 1), WORD) for v in d]


def edge_minima(rng):
    """Minima one to three angles in from each edge, for the straddle."""
    d = smooth(rng, rng.randint(0, 3))
    low = rng.randint(2, 1 << 20)
    for t in (rng.randint(1, 3), rng.randint(252, 254)):
        d[t] = low + rng.randint(0, 3)
    return d


def spectra(rng):
    """Hand-made cases mixed with random ones."""
    made = [
        place([1000] * 256, 100, [90, 60, 60, 20, 70]),
        place([1000] * 256, 40, [20, 60, 60, 90]),
        place([1000] * 256, 70, [90, 60, 60, 60, 90]),
        [777] * 256,
        place(place([500] * 256, 0, [3, 9]), 253, [9, 3, 2]),
        place(place([500] * 256, 0, [4, 4, 4, 9]), 251, [9, 7, 7, 7, 7]),
        place(place([500] * 256, 0, [9, 3, 9]), 252, [9, 3, 9, 12]),
        place([1 << 16] * 256, 30, [5, 1, 5, 2, 1, 1, 2, 9, 1, 3]),
        place([WORD] * 256, 200, [WORD - 1, 1, WORD, WORD - 7, WORD - 9]),
        [100 + (40 if t % 4 else 0) for t in range(256)],
        [1 + (t * 37) % 11 for t in range(256)],
    ]
    while True:
        roll = rng.random()
        if made and roll < 0.4:
            yield made.pop(0)
        elif roll < 0.55:
            yield edge_minima(rng)
        elif roll < 0.65:
            yield [rng.randint(1, WORD) for _ in range(256)]
        elif roll < 0.75:
            yield [rng.randint(1, 6) for _ in range(256)]
        else:
            yield smooth(rng, rng.randint(0, 7))


# ----------------------------------------------------------------------------
# Detections
# ----------------------------------------------------------------------------
def threshold_for(rng, d, order):
    """Mostly open; else exactly at, or one above, a candidate minimum."""
    values = sorted(c[0] for c in peak.candidates(d, WORD + 1))
    roll = rng.random()
    if not values or roll < 0.6:
        return WORD
    if roll < 0.7:
        return rng.choice([0, 1, 2, rng.randint(1, WORD)])
    pick = values[rng.randrange(min(len(values), order + 1))]
    return min(pick + rng.choice([0, 1]), WORD)


def error_detection(rng, tag):
    status = rng.choice([FRAME, GRID, SETTINGS, FRAME | GRID, GRID | RANK])
    order = 0 if status & SETTINGS else rng.randint(1, 4)
    return {"tag": tag, "order": order, "status": status, "drops": rng.choice([0, 7, 255]),
            "threshold": rng.randint(0, WORD), "d": None}


def make_detections(rng, count, leading):
    source = spectra(rng)
    out = []
    while len(out) < count:
        tag = len(out)
        roll = rng.random() if tag >= leading else 1.0
        if tag == leading and leading > 0:
            out += [error_detection(rng, tag + i) for i in range(12)]
            continue
        if tag > 2 and roll < 0.05:
            out += [error_detection(rng, tag + i) for i in range(rng.randint(6, 10))]
            continue
        if tag > 2 and roll < 0.2:
            out.append(error_detection(rng, tag))
            continue
        d = next(source)
        order = rng.randint(1, 4)
        out.append({"tag": tag, "order": order, "status": RANK if rng.random() < 0.15 else 0,
                    "drops": rng.choice([0, 0, 3, 255]),
                    "threshold": threshold_for(rng, d, order), "d": d})
    return out


def descriptor(detection):
    return peak.pack_descriptor(detection["tag"], detection["threshold"], detection["order"],
                                detection["status"], detection["drops"])


# ----------------------------------------------------------------------------
# Schedule
# ----------------------------------------------------------------------------
def schedule(rng, detections, lanes):
    """Events by cycle: start (descriptor, parity) and beat (pairs)."""
    events = {}
    stream = []
    cycle = 20
    index = 0
    parity = 0

    def announce(detection, c):
        nonlocal parity
        while "start" in events.get(c, {}):
            c += 1
        events.setdefault(c, {})["start"] = (descriptor(detection), parity)
        parity ^= 1
        return c

    while index < len(detections) or stream:
        while index < len(detections):
            detection = detections[index]
            if detection["d"] is None:
                if stream and rng.random() < 0.5:
                    break
                cycle = announce(detection, cycle + rng.choice([0, 1, 1, 2])) + 1
            else:
                if len(stream) >= lanes:
                    break
                if stream and rng.random() < 0.15:
                    break
                if not stream and rng.random() < 0.3:
                    cycle += rng.randint(1, 80)
                announce(detection, cycle)
                stream += [(detection["tag"], t, detection["d"][t]) for t in range(256)]
            index += 1
        if stream:
            events.setdefault(cycle + LATENCY, {})["beat"] = stream[:lanes]
            stream = stream[lanes:]
            cycle += ROUND if rng.random() < 0.9 else ROUND + rng.randint(1, 30)
    return events


def add_reset(events):
    """Reset before a start in mid-traffic; that start falls in the first
    cycle after rst_n rises. Returns the tags announced before the reset."""
    starts = [c for c in sorted(events) if "start" in events[c]]
    middle = len(starts) // 2
    while starts[middle] - starts[middle - 1] <= RESET_CYCLES:
        middle += 1
    resume = starts[middle]
    reset = resume - RESET_CYCLES
    before = {events[c]["start"][0] & 0xFFFF for c in starts[:middle]}
    for c in [c for c in events if c >= reset]:
        event = events[c]
        if "start" in event and event["start"][0] & 0xFFFF in before:
            del event["start"]
        if "beat" in event:
            event["beat"] = [p for p in event["beat"] if p[0] not in before]
            if not event["beat"]:
                del event["beat"]
        if not event:
            del events[c]
    events.setdefault(reset, {})["reset"] = RESET_CYCLES
    return before


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
def stimulus_line(delay, event):
    assert 0 < delay < 1 << 12
    word = delay << 244
    if "start" in event:
        descriptor_word, parity = event["start"]
        word |= (1 << 243) | (parity << 242) | (descriptor_word << 176)
    if "reset" in event:
        word |= (1 << 240) | (event["reset"] << 176)
    for lane, (tag, t, value) in enumerate(event.get("beat", [])):
        word |= 1 << (172 + lane)
        word |= (tag & 1) << (168 + lane)
        word |= ((t << 32) | value) << (40 * lane)
    return "%064x" % word


def coverage(beats):
    """Counts of the cases that the expected beats hold."""
    counts = dict.fromkeys(["reports", "errors", "peak beats", "full K = 4", "saturated",
                            "half step", "offset < 0", "offset > 0"], 0)
    for report in beats:
        head = report[0][0]
        found = (head >> 28) & 7
        counts["reports"] += 1
        counts["errors"] += int(bool(head & 7))
        counts["full K = 4"] += int(found == 4)
        for data, _ in report[1:]:
            fraction = (data >> 48) & 0xFF
            counts["peak beats"] += 1
            counts["saturated"] += int(data & WORD == WORD)
            counts["half step"] += int(fraction == 0x80)
            counts["offset < 0"] += int(fraction > 0x80)
            counts["offset > 0"] += int(0 < fraction < 0x80)
    return counts


def write_cases(lanes, count, leading, seed, reset, out):
    rng = random.Random(seed)
    detections = make_detections(rng, count, leading)
    events = schedule(rng, detections, lanes)
    before = add_reset(events) if reset else {detection["tag"] for detection in detections}

    header = "// generated by tests/unit/peak/make_cases.py (lanes %d, seed %d)\n" % (lanes, seed)
    lines = [header]
    previous = 0
    for c in sorted(events):
        lines.append(stimulus_line(c - previous, events[c]) + "\n")
        previous = c
    lines.append("0" * 64 + "\n")
    with open(os.path.join(out, "stream_l%d.hex" % lanes), "w") as f:
        f.writelines(lines)

    lines = [header]
    reports = []
    for detection in detections:
        found = []
        if detection["d"] is not None:
            found = peak.peaks(detection["d"], detection["order"], detection["threshold"])
        segment = 0 if detection["tag"] in before and reset else int(reset)
        reports.append(peak.report(detection, found))
        for data, last in reports[-1]:
            lines.append("%018x\n" % ((1 << 68) | (segment << 65) | (last << 64) | data))
    lines.append("0" * 18 + "\n")
    with open(os.path.join(out, "expect_l%d.hex" % lanes), "w") as f:
        f.writelines(lines)
    return coverage(reports)


def main():
    out = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "tests", "cases", "peak")
    os.makedirs(out, exist_ok=True)
    for lanes, count, leading, seed, reset in PLAN:
        counts = write_cases(lanes, count, leading, seed, reset, out)
        print("lanes %d: " % lanes + ", ".join("%s %d" % item for item in counts.items()))


if __name__ == "__main__":
    main()
