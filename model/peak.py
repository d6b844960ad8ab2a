# ============================================================================
# peak.py : peak unit and report beat model
# ============================================================================
"""Bit-accurate model of the peak unit and the report beats.

    found = peaks(d, order, threshold)
    beats = report(fields, found)

peaks() takes the 256 values of d (unsigned, each at least 1) of one
detection, its model order K and its threshold. It returns the refined peaks
in report order, as (angle, spectrum) pairs of the peak beat's fields.

report() takes the descriptor fields of one detection (a mapping with tag,
drops, order and status) and the list from peaks(). It returns the report
beats as (data, last) pairs, header first. A detection with an error status
(FRAME, GRID or SETTINGS) gets a header alone, whatever the list holds.

The rules, which the RTL follows exactly:

* A run is a maximal set of consecutive angles with equal d. It is a peak
  when both neighbours are strictly higher, it touches neither angle 0 nor
  angle 255, and its value is below the threshold (d < threshold).
* Peaks are ranked by d, then by angle. The first min(K, 4) are kept.
* Each kept peak is refined at the lowest angle t of its run, with
  a = d(t - 1) - d(t) and b = d(t + 1) - d(t). The parabola's offset
  (a - b) / (2 (a + b)) is rounded to 8 fraction bits, to nearest with
  ties away from zero:
      |f| = floor((256 |a - b| + (a + b)) / (2 (a + b)))
  and the angle field is 256 t + f, with f taking the sign of a - b.
  The offset lies in (-1/2, 1/2], so f is in -128 .. 128.
* The spectrum field is floor(2^32 / d(t)), saturated to 2^32 - 1.
"""

ANGLES = 256
SLOTS = 4
WORD = (1 << 32) - 1
STATUS_ERRORS = 0x7


# ----------------------------------------------------------------------------
# Descriptor
# ----------------------------------------------------------------------------
def unpack_descriptor(word):
    """Fields of a 63-bit descriptor word, laid out as in kittery_defs.vh."""
    return {
        "tag": word & 0xFFFF,
        "threshold": (word >> 16) & WORD,
        "order": (word >> 48) & 0x7,
        "status": (word >> 51) & 0xF,
        "drops": (word >> 55) & 0xFF,
    }


def pack_descriptor(tag, threshold, order, status, drops):
    """The 63-bit descriptor word of the given fields."""
    return (tag & 0xFFFF) | ((threshold & WORD) << 16) | ((order & 0x7) << 48) \
        | ((status & 0xF) << 51) | ((drops & 0xFF) << 55)


# ----------------------------------------------------------------------------
# Search
# ----------------------------------------------------------------------------
def candidates(d, threshold):
    """Every peak of d as (value, angle, a, b), in ascending angle order."""
    found = []
    start = 0
    for t in range(1, ANGLES + 1):
        if t < ANGLES and d[t] == d[start]:
            continue
        end = t - 1
        if start > 0 and end < ANGLES - 1:
            value = d[start]
            left = d[start - 1]
            right = d[end + 1]
            if left > value and right > value and value < threshold:
                found.append((value, start, left - value, d[start + 1] - value))
        start = t
    return found


# ----------------------------------------------------------------------------
# Refinement
# ----------------------------------------------------------------------------
def fraction(a, b):
    """Parabola offset in 1/256 of a grid step, rounded as the RTL does."""
    difference = a - b
    magnitude = abs(difference)
    denominator = a + b
    quotient = (256 * magnitude) // denominator
    rounded = (quotient + 1) >> 1
    return -rounded if difference < 0 else rounded


def spectrum(value):
    """floor(2^32 / d), saturated to 32 bits."""
    return min((1 << 32) // value, WORD)


def peaks(d, order, threshold):
    """Refined peaks of one detection in report order.

    d holds the 256 values of one detection, each an integer from 1 to
    2^32 - 1. order is the model order K and threshold the detection's
    32-bit threshold. Returns a list of at most min(K, 4) pairs
    (angle, spectrum): angle is the refined angle with 8 fraction bits
    (bits [63:48] of the peak beat), spectrum the 32-bit spectrum value.
    """
    values = [int(v) for v in d]
    if len(values) != ANGLES:
        raise ValueError("d must hold 256 values")
    if min(values) < 1 or max(values) > WORD:
        raise ValueError("d must lie in 1 .. 2^32 - 1")
    kept = sorted(candidates(values, threshold), key=lambda c: (c[0], c[1]))
    kept = kept[:min(order, SLOTS)]
    return [(256 * t + fraction(a, b), spectrum(value)) for value, t, a, b in kept]


# ----------------------------------------------------------------------------
# Report beats
# ----------------------------------------------------------------------------
def header(fields, count):
    """Header beat of a report with count peak beats."""
    word = (fields["tag"] & 0xFFFF) << 48
    word |= min(fields["drops"], 255) << 40
    word |= (fields["order"] & 0x7) << 32
    word |= (count & 0x7) << 28
    word |= fields["status"] & 0xF
    return word


def report(fields, found):
    """Report beats of one detection as (data, last) pairs.

    fields is a mapping with the descriptor fields tag, drops, order and
    status (other keys are ignored). found is the list that peaks() gave.
    A detection with FRAME, GRID or SETTINGS in its status is reported with
    its header alone. The last pair has last = 1.
    """
    if fields["status"] & STATUS_ERRORS:
        found = []
    beats = [header(fields, len(found))]
    for angle, value in found:
        beats.append(((angle & 0xFFFF) << 48) | (value & WORD))
    return [(word, int(i == len(beats) - 1)) for i, word in enumerate(beats)]
