# ============================================================================
# packets.py : input events, steering grid and source scenarios
# ============================================================================
"""Input events, packet builders, the test steering grid and source scenes.

Events are the model's input and the bench's stimulus, in order:

    Beat(data, user, last, gap)   one input beat, offered after gap idle cycles
    Reset(cycles)                 rst_n held low for that many core cycles
    Wait()                        wait for every report expected so far
    Idle(cycles)                  no input for that many core cycles

Only Beat and Reset change what the block reports; Wait and Idle shape the
timing of a bench run.

The test array is a 12-element virtual uniform linear array (3 transmitters
by 4 receivers, half-wavelength spacing). The grid covers a field of view of
plus or minus 60 degrees uniformly in u = sin(theta): grid angle t sits at
u = sin(60 deg) (t - 128) / 128. A grid over all of [-1, 1) would wrap, so
that sources at its two ends would lie a few steps apart. Element m of the
steering vector is exp(j (pi m u + phase_m)), where phase_m is a fixed
per-channel error that the calibrated grid carries.
"""

from dataclasses import dataclass

import numpy as np

CHANNELS = 12
SNAPSHOTS = 8
ANGLES = 256

TYPE_DETECTION = 0x1
TYPE_STEERING = 0x2
TYPE_SETTINGS = 0x3

STEERING_SCALE = 2047
FIELD = np.sin(np.deg2rad(60.0))

# Channel phase errors in degrees, carried by the calibrated grid
CALIBRATION_DEGREES = (0.0, 4.0, -3.0, 7.0, -6.0, 2.0, 5.0, -8.0, 3.0, -2.0, 6.0, -4.0)


# ----------------------------------------------------------------------------
# Events
# ----------------------------------------------------------------------------
@dataclass(frozen=True)
class Beat:
    data: int
    user: int = 0
    last: int = 0
    gap: int = 0


@dataclass(frozen=True)
class Reset:
    cycles: int = 8


@dataclass(frozen=True)
class Wait:
    pass


@dataclass(frozen=True)
class Idle:
    cycles: int


def sample_word(i, q):
    return ((int(i) & 0xFFFF) << 16) | (int(q) & 0xFFFF)


def header(kind, fields=0):
    return Beat(data=(kind << 28) | fields, user=1)


def finish(beats):
    """Set tlast on the final beat of a packet."""
    last = beats[-1]
    beats[-1] = Beat(last.data, last.user, 1, last.gap)
    return beats


# ----------------------------------------------------------------------------
# Packets
# ----------------------------------------------------------------------------
def detection(tag, samples):
    """Detection packet; samples is 8 x 12 complex with integer parts."""
    beats = [header(TYPE_DETECTION, tag & 0xFFFF)]
    for n in range(SNAPSHOTS):
        for m in range(CHANNELS):
            value = samples[n][m]
            beats.append(Beat(sample_word(value.real, value.imag)))
    return finish(beats)


def steering(grid_i, grid_q):
    """Steering load from 256 x 12 arrays of 12-bit parts."""
    beats = [header(TYPE_STEERING)]
    for t in range(ANGLES):
        for m in range(CHANNELS):
            word = ((int(grid_i[t][m]) & 0xFFF) << 16) | (int(grid_q[t][m]) & 0xFFF)
            beats.append(Beat(word))
    return finish(beats)


def settings(order, threshold):
    beats = [header(TYPE_SETTINGS, order & 0x7), Beat(threshold & 0xFFFFFFFF)]
    return finish(beats)


# ----------------------------------------------------------------------------
# Steering grid
# ----------------------------------------------------------------------------
def angle_to_u(t):
    return FIELD * (np.asarray(t, dtype=float) - ANGLES // 2) / (ANGLES // 2)


def calibration():
    return np.deg2rad(np.array(CALIBRATION_DEGREES))


def manifold(u, calibrated=True):
    """Array response to a source at u, with the channel phase errors."""
    m = np.arange(CHANNELS)
    phase = np.pi * m * u
    if calibrated:
        phase = phase + calibration()
    return np.exp(1j * phase)


def grid_float(calibrated=True):
    """Ideal grid, 256 x 12 complex, in the lanes' units (word / 2^11)."""
    t = np.arange(ANGLES)
    rows = [manifold(angle_to_u(k), calibrated) for k in t]
    return np.array(rows) * STEERING_SCALE / 2048


def grid_words(calibrated=True):
    """Grid rounded to 12-bit parts: (grid_i, grid_q) as int arrays."""
    scaled = grid_float(calibrated) * 2048
    grid_i = np.round(scaled.real).astype(np.int64)
    grid_q = np.round(scaled.imag).astype(np.int64)
    return grid_i, grid_q


def grid_complex(grid_i, grid_q):
    """Loaded words as complex values in the lanes' units."""
    return (np.asarray(grid_i) + 1j * np.asarray(grid_q)) / 2048


# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
def snapshots(rng, angles, snr_db, amplitude=6000.0, powers=None):
    """Eight snapshots of sources at grid positions angles (fractional).

    Each source has constant modulus and a random phase per snapshot; powers
    gives each source's power relative to the first. The noise is complex
    Gaussian, snr_db below the first source's power per channel. The result
    is rounded and saturated to 16-bit parts and returned as complex ints.
    """
    angles = np.atleast_1d(np.asarray(angles, dtype=float))
    if powers is None:
        powers = np.ones(len(angles))
    x = np.zeros((SNAPSHOTS, CHANNELS), dtype=complex)
    for angle, power in zip(angles, powers):
        response = manifold(angle_to_u(angle))
        phases = np.exp(2j * np.pi * rng.random(SNAPSHOTS))
        x += amplitude * np.sqrt(power) * np.outer(phases, response)
    if snr_db is not None:
        sigma = amplitude / np.sqrt(2.0) * 10.0 ** (-snr_db / 20.0)
        noise = rng.standard_normal((SNAPSHOTS, CHANNELS, 2)) * sigma
        x += noise[..., 0] + 1j * noise[..., 1]
    return quantize(x)


def quantize(x):
    real = np.clip(np.round(np.real(x)), -32768, 32767)
    imag = np.clip(np.round(np.imag(x)), -32768, 32767)
    return real + 1j * imag


def full_scale():
    """Every part at -32768: the largest covariance words."""
    return np.full((SNAPSHOTS, CHANNELS), -32768 - 32768j)


def zero():
    return np.zeros((SNAPSHOTS, CHANNELS), dtype=complex)
