# ============================================================================
# kittery.py : packet-level model of the whole block
# ============================================================================
"""Packet-level model of the whole block.

    lines = run(events)

takes the input events of model.packets (beats and resets; waits and idles
change nothing) and returns the expected report stream in order: Report
lines (64-bit data and the tlast flag) and the BOUNDARY marker wherever a
reset falls. Reports before a marker belong to detections accepted before
that reset, and any prefix of them may be lost. A detection still open when
the reset comes is discarded.

Each detection takes the settings and grid that hold when its header is
accepted. A steering load waits for every detection ahead of it, so in this
sequential model it simply replaces the grid for the detections after it.
A reset clears the settings, grid-valid and the drop count; the steering
words stay.

The chain for one detection is the units' own bit-accurate models:
parser, accum.covariance, solver.solve, lane.spectrum, peak.peaks and
peak.report.
"""

from dataclasses import dataclass

import numpy as np

from model import accum, lane, packets, parser, peak, solver

STATUS_ERRORS = parser.STATUS_FRAME | parser.STATUS_GRID | parser.STATUS_SETTINGS


@dataclass(frozen=True)
class Report:
    data: int
    last: int


BOUNDARY = "boundary"


# ----------------------------------------------------------------------------
# Chain
# ----------------------------------------------------------------------------
def compute(samples, order, threshold, grid_i, grid_q):
    """Bit-accurate data path of one well-formed detection, stage by stage."""
    samples = np.asarray(samples, dtype=complex).reshape(packets.SNAPSHOTS, packets.CHANNELS)
    re_words, im_words, diag_max = accum.covariance(samples)
    w_re, w_im, rank_limited = solver.solve(re_words, im_words, diag_max, order)
    d = lane.spectrum(w_re, w_im, grid_i, grid_q)
    found = peak.peaks(d, order, threshold)
    return {
        "re_words": re_words,
        "im_words": im_words,
        "diag_max": diag_max,
        "w_re": w_re,
        "w_im": w_im,
        "rank_limited": bool(rank_limited),
        "d": [int(v) for v in d],
        "peaks": found,
    }


def detection_report(record):
    """Report beats of one closed detection, with its computed stages."""
    status = record.status
    stages = None
    found = []
    if not status & STATUS_ERRORS:
        stages = compute(record.samples, record.order, record.threshold,
                         record.grid_i, record.grid_q)
        found = stages["peaks"]
        if stages["rank_limited"]:
            status |= parser.STATUS_RANK
    desc = {"tag": record.tag, "drops": record.drops, "order": record.order,
            "status": status, "threshold": record.threshold}
    beats = [Report(int(data), int(last)) for data, last in peak.report(desc, found)]
    return beats, stages


class Model:
    """The block, one event at a time."""

    def __init__(self):
        self.parser = parser.Parser()
        self.lines = []

    def event(self, event):
        if isinstance(event, packets.Beat):
            for record in self.parser.beat(event.data, event.user, event.last):
                beats, _ = detection_report(record)
                self.lines += beats
        elif isinstance(event, packets.Reset):
            self.parser.reset()
            self.lines.append(BOUNDARY)


def run(events):
    model = Model()
    for event in events:
        model.event(event)
    return model.lines


def reports(lines):
    """Split report lines into dicts of header fields and (angle, spectrum)."""
    result = []
    current = None
    for line in lines:
        if line == BOUNDARY:
            result.append(BOUNDARY)
            continue
        if current is None:
            data = line.data
            current = {"tag": data >> 48, "drops": (data >> 40) & 0xFF,
                       "order": (data >> 32) & 0x7, "count": (data >> 28) & 0x7,
                       "status": data & 0xF, "peaks": []}
        else:
            current["peaks"].append((line.data >> 48, line.data & 0xFFFFFFFF))
        if line.last:
            result.append(current)
            current = None
    return result
