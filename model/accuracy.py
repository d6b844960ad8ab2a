# ============================================================================
# accuracy.py : angle accuracy of the bit-accurate chain
# ============================================================================
"""Angle accuracy of the bit-accurate chain against the float reference.

    python3 -m model.accuracy [--trials N] [--seed S]

For one and two sources over SNR, source spacing and K, it runs the same
snapshots through the chain (model.kittery.compute, 12-bit loaded grid) and
through the reference (model.reference, ideal grid), and compares the
refined angles of the peaks that belong to sources. A source peak is the
reference peak near a true source (compare() gives the rule). The chain
finds it in the same place when it has a peak within half a step of it.
Angle errors are in grid steps. The grid, basis and chain columns give the largest error
with, in turn, the 12-bit grid alone, the solver's basis words on that grid
in float, and the whole chain; the rms columns are against the true angles.
"""

import argparse
import sys

import numpy as np

from model import kittery, lane, packets, reference

OPEN = (1 << 32) - 1

# Target: refined angle within TARGET steps of the reference, same places
TARGET = 0.1
TARGET_SNR = 10.0
TARGET_SPACING = 8
SOURCE_WINDOW = 2.0
MATCH = 0.5

GRID = packets.grid_words()
GRID_IDEAL = packets.grid_float()
GRID_ROUNDED = packets.grid_complex(*GRID)


def chain_angles(stages):
    return [(angle / 256.0, 2.0 ** 32 / max(spectrum, 1)) for angle, spectrum in stages["peaks"]]


def nearest(found, angle):
    if not found:
        return None
    return min(found, key=lambda peak: abs(peak[0] - angle))[0]


def compare(chain, ref, sources):
    """One record a source: reference, chain and true angles, errors.

    A source is resolved when the reference has a peak within SOURCE_WINDOW
    of it and within a quarter of the spacing to the nearest other source.
    """
    window = SOURCE_WINDOW
    for source in sources:
        for other in sources:
            if other != source:
                window = min(window, abs(other - source) / 4)
    records = []
    for source in sources:
        r = nearest(ref, source)
        if r is None or abs(r - source) > window:
            records.append({"source": source, "resolved": False})
            continue
        c = nearest(chain, r)
        same = c is not None and abs(c - r) <= MATCH
        records.append({
            "source": source,
            "resolved": True,
            "same": same,
            "reference": r,
            "chain": c,
            "error": abs(c - r) if same else None,
            "chain_true": abs(c - source) if same else None,
            "reference_true": abs(r - source),
        })
    return records


def trial(rng, angles, snr_db, order):
    samples = packets.snapshots(rng, angles, snr_db)
    stages = kittery.compute(samples, order, OPEN, *GRID)
    ref = reference.process(samples, order, OPEN, GRID_IDEAL)
    rounded = reference.process(samples, order, OPEN, GRID_ROUNDED)
    w = (np.asarray(stages["w_re"]) + 1j * np.asarray(stages["w_im"]))[:, :order] / 16384
    basis_d = np.maximum(lane.spectrum_float(w, GRID_ROUNDED), 1.0)
    basis_only = reference.peaks(basis_d, order, OPEN)
    records = compare(chain_angles(stages), ref["peaks"], angles)
    grid_only = compare(rounded["peaks"], ref["peaks"], angles)
    words_only = compare(basis_only, ref["peaks"], angles)
    for record, grid_record, words_record in zip(records, grid_only, words_only):
        record["grid_error"] = grid_record.get("error")
        record["basis_error"] = words_record.get("error")
    orthogonality = np.max(np.abs(w.conj().T @ w - np.eye(order)))
    return records, orthogonality


# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------
def cases():
    """(label, spacing or None, K, SNR) for every cell of the study."""
    for order in (1, 2, 3, 4):
        for snr in range(0, 45, 5):
            yield ("one source", None, order, snr)
    for spacing in (4, 6, 8, 12, 16, 24):
        for order in (2, 3, 4):
            for snr in range(0, 45, 10):
                yield ("two sources", spacing, order, snr)


def positions(rng, spacing):
    if spacing is None:
        return [rng.uniform(16, 240)]
    first = rng.uniform(16, 240 - spacing)
    return [first, first + spacing]


def in_target(spacing, snr):
    return snr >= TARGET_SNR and (spacing is None or spacing >= TARGET_SPACING)


def study(trials, seed):
    rng = np.random.default_rng(seed)
    rows = []
    misses = []
    worst_orthogonality = 0.0
    for label, spacing, order, snr in cases():
        records = []
        for number in range(trials):
            angles = positions(rng, spacing)
            result, orthogonality = trial(rng, angles, snr, order)
            worst_orthogonality = max(worst_orthogonality, orthogonality)
            for record in result:
                record["trial"] = number
                records.append(record)
                target_miss = record["resolved"] and (
                    not record["same"] or record["error"] > TARGET)
                if in_target(spacing, snr) and target_miss:
                    misses.append((label, spacing, order, snr, record))
        rows.append((label, spacing, order, snr, summarize(records)))
    return rows, misses, worst_orthogonality


def summarize(records):
    resolved = [r for r in records if r["resolved"]]
    same = [r for r in resolved if r["same"]]
    errors = np.array([r["error"] for r in same]) if same else np.zeros(1)
    grid_errors = np.array([r["grid_error"] for r in same if r["grid_error"] is not None])
    basis_errors = np.array([r["basis_error"] for r in same if r["basis_error"] is not None])
    chain_true = np.array([r["chain_true"] for r in same]) if same else np.zeros(1)
    ref_true = np.array([r["reference_true"] for r in resolved]) if resolved else np.zeros(1)
    return {
        "sources": len(records),
        "resolved": len(resolved),
        "same": len(same),
        "misses": sum(1 for r in resolved if not r["same"] or r["error"] > TARGET),
        "p95": float(np.percentile(errors, 95)),
        "max": float(np.max(errors)),
        "grid_max": float(np.max(grid_errors)) if len(grid_errors) else 0.0,
        "basis_max": float(np.max(basis_errors)) if len(basis_errors) else 0.0,
        "chain_rms": float(np.sqrt(np.mean(chain_true ** 2))),
        "reference_rms": float(np.sqrt(np.mean(ref_true ** 2))),
    }


def table(rows):
    lines = ["case         spacing  K  SNR  resolved  same   p95     max     "
             "grid    basis   chain rms  ref rms"]
    for label, spacing, order, snr, s in rows:
        lines.append(
            f"{label:12s} {spacing if spacing else '-':>7}  {order}  {snr:3d}  "
            f"{s['resolved']:3d}/{s['sources']:<3d}  {s['same']:4d}  "
            f"{s['p95']:6.4f}  {s['max']:6.4f}  {s['grid_max']:6.4f}  {s['basis_max']:6.4f}  "
            f"{s['chain_rms']:8.4f}  {s['reference_rms']:7.4f}")
    return "\n".join(lines)


def groups(rows):
    """Worst figures of each case group over the target's SNR range."""
    lines = ["case         spacing  sources  resolved  same   max     grid    basis   misses"]
    keys = []
    for label, spacing, _, _, _ in rows:
        if (label, spacing) not in keys:
            keys.append((label, spacing))
    for label, spacing in keys:
        cells = [s for l, sp, _, snr, s in rows
                 if (l, sp) == (label, spacing) and snr >= TARGET_SNR]
        resolved = sum(s["resolved"] for s in cells)
        same = sum(s["same"] for s in cells)
        lines.append(
            f"{label:12s} {spacing if spacing else '-':>7}  {sum(s['sources'] for s in cells):7d}  "
            f"{resolved:8d}  {same:4d}  {max(s['max'] for s in cells):6.4f}  "
            f"{max(s['grid_max'] for s in cells):6.4f}  {max(s['basis_max'] for s in cells):6.4f}  "
            f"{sum(s['misses'] for s in cells):6d}")
    return "\n".join(lines)


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--trials", type=int, default=20)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args(argv)
    rows, misses, orthogonality = study(args.trials, args.seed)
    print(table(rows))
    print(f"\nSNR >= {TARGET_SNR:g} dB, all K")
    print(groups(rows))
    print(f"\nlargest |W^H W - I| element: {orthogonality:.2e}")
    print(f"target: within {TARGET} steps of the reference, same places, "
          f"SNR >= {TARGET_SNR:g} dB, spacing >= {TARGET_SPACING} steps")
    print(f"misses inside the target region: {len(misses)}")
    for label, spacing, order, snr, record in misses:
        print(f"  {label} spacing {spacing} K {order} SNR {snr} trial {record['trial']}: "
              f"source {record['source']:.3f} reference {record['reference']:.3f} "
              f"chain {record['chain']}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
