# ============================================================================
# parser.py : packet-level model of the input parser
# ============================================================================
"""Packet-level model of the input parser and its descriptors.

    parser = Parser()                      state after reset
    closed = parser.beat(data, user, last) one accepted beat
    parser.reset()                         core-domain reset
    records = run(events)                  a whole event list

beat() takes one accepted input beat (32-bit data, tuser, tlast) and returns
the list of Detection records that the beat closes, in order (none, or one).
run() takes a list whose items are (data, user, last) tuples, objects with
data, user and last attributes (model.packets.Beat), or a reset (the string
"reset" or any object whose class is named Reset); other items are ignored.
It returns every record in header order.

A Detection record holds the descriptor fields stamped when its header was
accepted (tag, order, threshold, status, drops), the samples and the grid:

    samples   8 x 12 complex array (snapshot, channel) with integer parts,
              or None when the detection has the FRAME status
    grid      the Grid it is scanned with; grid_i and grid_q are its
              256 x 12 integer arrays (angle, channel)
    descriptor()  the 63-bit descriptor word that the parser pushes

A Grid holds the steering words as loaded (12-bit parts, sign-extended) and
its valid bit. A steering load starts a new Grid, so the records taken
before it keep the one they saw. After reset the words are kept and the
grid is invalid. Words never loaded read as zero.

Parser(record_writes=True) also lists every steering bank write in writes,
as (bank, address, 24-bit word) in order.

The model is timing-free. A detection open at reset gives no record.
"""

from dataclasses import dataclass

import numpy as np

SNAPSHOTS = 8
CHANNELS = 12
ANGLES = 256
DETECTION_SAMPLES = SNAPSHOTS * CHANNELS
STEERING_WORDS = ANGLES * CHANNELS

TYPE_DETECTION = 0x1
TYPE_STEERING = 0x2
TYPE_SETTINGS = 0x3

STATUS_FRAME = 1
STATUS_GRID = 2
STATUS_SETTINGS = 4
STATUS_RANK = 8

DROPS_MAX = 255

OUTSIDE = "outside"
DETECTION = "detection"
SETTINGS = "settings"
STEERING = "steering"


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def steering_location(t, m):
    """Bank and word address of steering element (t, m)."""
    return (t + m) % 6, 2 * t + (1 if m >= 6 else 0)


class Grid:
    def __init__(self, grid_i=None, grid_q=None, valid=False):
        shape = (ANGLES, CHANNELS)
        self.grid_i = np.zeros(shape, dtype=np.int64) if grid_i is None else grid_i.copy()
        self.grid_q = np.zeros(shape, dtype=np.int64) if grid_q is None else grid_q.copy()
        self.valid = valid

    def copy(self, valid):
        return Grid(self.grid_i, self.grid_q, valid)

    def bank_word(self, bank, address):
        """The 24-bit word at a bank address, {I, Q}, or None if none maps there."""
        t, upper = divmod(address, 2)
        for m in range(6 * upper, 6 * upper + 6):
            if (t + m) % 6 == bank:
                return ((int(self.grid_i[t, m]) & 0xFFF) << 12) | (int(self.grid_q[t, m]) & 0xFFF)
        return None


@dataclass
class Detection:
    tag: int
    order: int
    threshold: int
    status: int
    drops: int
    grid: Grid
    samples: np.ndarray = None

    @property
    def grid_i(self):
        return self.grid.grid_i

    @property
    def grid_q(self):
        return self.grid.grid_q

    def descriptor(self):
        word = self.tag & 0xFFFF
        word |= (self.threshold & 0xFFFFFFFF) << 16
        word |= (self.order & 0x7) << 48
        word |= (self.status & 0xF) << 51
        word |= (self.drops & 0xFF) << 55
        return word


class Parser:
    def __init__(self, record_writes=False):
        self.grid = Grid()
        self.writes = [] if record_writes else None
        self.reset()

    def reset(self):
        self.state = OUTSIDE
        self.drops = 0
        self.settings_valid = False
        self.order = 0
        self.threshold = 0
        self.pending_order = 0
        self.grid = self.grid.copy(valid=False)
        self.open = None
        self.count = 0

    def count_drops(self, beats):
        self.drops = min(DROPS_MAX, self.drops + beats)

    def beat(self, data, user, last):
        data &= 0xFFFFFFFF
        closed = []
        if user:
            self.close_by_header(closed)
            self.header(data, last, closed)
        else:
            self.payload(data, last, closed)
        return closed

    # A header ends whatever is open
    def close_by_header(self, closed):
        if self.state == DETECTION:
            self.open.status |= STATUS_FRAME
            self.open.samples = None
            closed.append(self.open)
        elif self.state == SETTINGS:
            self.count_drops(1)
        self.open = None
        self.state = OUTSIDE

    def header(self, data, last, closed):
        kind = data >> 28
        if kind == TYPE_DETECTION:
            status = 0
            if not self.grid.valid:
                status |= STATUS_GRID
            if not self.settings_valid:
                status |= STATUS_SETTINGS
            self.open = Detection(data & 0xFFFF, self.order, self.threshold,
                                  status, self.drops, self.grid,
                                  np.zeros((SNAPSHOTS, CHANNELS), dtype=complex))
            self.drops = 0
            self.count = 0
            self.state = DETECTION
            if last:
                self.close_detection(closed, good=False)
        elif kind == TYPE_STEERING:
            self.grid = self.grid.copy(valid=False)
            self.count = 0
            self.state = OUTSIDE if last else STEERING
        elif kind == TYPE_SETTINGS:
            self.pending_order = data & 0x7
            if last:
                self.count_drops(1)
            else:
                self.state = SETTINGS
        else:
            self.count_drops(1)

    def payload(self, data, last, closed):
        if self.state == OUTSIDE:
            self.count_drops(1)
        elif self.state == DETECTION:
            n, m = divmod(self.count, CHANNELS)
            self.open.samples[n, m] = complex(signed(data >> 16, 16), signed(data, 16))
            self.count += 1
            if self.count == DETECTION_SAMPLES:
                self.close_detection(closed, good=bool(last))
            elif last:
                self.close_detection(closed, good=False)
        elif self.state == SETTINGS:
            if last and 1 <= self.pending_order <= 4:
                self.order = self.pending_order
                self.threshold = data
                self.settings_valid = True
            else:
                self.count_drops(2)
            self.state = OUTSIDE
        elif self.state == STEERING:
            t, m = divmod(self.count, CHANNELS)
            self.grid.grid_i[t, m] = signed(data >> 16, 12)
            self.grid.grid_q[t, m] = signed(data, 12)
            if self.writes is not None:
                bank, address = steering_location(t, m)
                self.writes.append((bank, address, ((data >> 4) & 0xFFF000) | (data & 0xFFF)))
            self.count += 1
            if self.count == STEERING_WORDS:
                self.grid.valid = bool(last)
                self.state = OUTSIDE
            elif last:
                self.state = OUTSIDE

    def close_detection(self, closed, good):
        if not good:
            self.open.status |= STATUS_FRAME
            self.open.samples = None
        closed.append(self.open)
        self.open = None
        self.state = OUTSIDE


def is_reset(item):
    return item == "reset" or type(item).__name__ == "Reset"


def run(events, parser=None):
    """Every detection record of an event list, in header order."""
    parser = parser or Parser()
    records = []
    for item in events:
        if is_reset(item):
            parser.reset()
        elif isinstance(item, tuple):
            records += parser.beat(*item)
        elif hasattr(item, "user"):
            records += parser.beat(item.data, item.user, item.last)
    return records
