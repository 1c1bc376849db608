#!/usr/bin/env python3
"""Accuracy search of the CORDIC and the interpolator"""

import argparse
import functools
import itertools
import math
import multiprocessing
import sys
import time
from fractions import Fraction
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import afe, farrow

PHASE_SPAN = 1 << afe.PHASE_BITS
MU_CODES = 1 << farrow.MU_BITS
X_MIN = -(1 << (afe.AUX_BITS - 1))
X_MAX = (1 << (afe.AUX_BITS - 1)) - 1
SAMPLE_MIN = -2048
SAMPLE_MAX = 2047
RMS_RADIUS = 4800
RMS_BAND = 24
RMS_AMPLITUDE = 300
GRID_FULL = (-2048, -2047, -2046, -1, 0, 1, 2045, 2046, 2047)
GRID_QUICK = (-2048, -1, 0, 2047)
CORNER_STEPS = {3: 32, 4: 12, 5: 7, 6: 5}
FOCUS_STEPS = {3: 256, 4: 64, 5: 24, 6: 16}
FOCUS_CODES = 32

failures = []


def say(text):
    print(f"accuracy_search: {text}", flush=True)


def fail(text):
    say(f"FAIL, {text}")
    failures.append(text)


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def fits(value, bits):
    return (value >= -(1 << (bits - 1))) & (value < (1 << (bits - 1)))


# Vectorized CORDIC

def cordic_phase(i, q):
    """Phase codes and an overflow flag for arrays of I and Q."""
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    left = i < 0
    x = np.where(left, -i, i) << afe.CORDIC_GUARD
    y = np.where(left, -q, q) << afe.CORDIC_GUARD
    angle = (1 << (afe.ANGLE_BITS - afe.PHASE_BITS - 1)) + (left << (afe.ANGLE_BITS - 1))
    overflow = np.zeros(i.shape, dtype=bool)

    for stage in range(afe.CORDIC_ITERATIONS // 2):
        first = 2 * stage
        second = first + 1
        cross = first + second
        bits = afe.CORDIC_Y_BITS[stage]
        overflow |= ~fits(y, bits)
        sign = np.where(y >= 0, 1, -1)
        y_turn = y - sign * (x >> first)
        overflow |= ~fits(y_turn, bits)
        turn = np.where(y_turn >= 0, 1, -1)
        x, y = (x + sign * (y >> first) + turn * (y >> second) - sign * turn * (x >> cross),
                y - sign * (x >> first) - turn * (x >> second) - sign * turn * (y >> cross))
        angle = angle + sign * afe.ATAN_TABLE[first] + turn * afe.ATAN_TABLE[second]
        overflow |= ~fits(x, afe.CORDIC_WIDTH)

    angle &= (1 << afe.ANGLE_BITS) - 1
    return angle >> (afe.ANGLE_BITS - afe.PHASE_BITS), overflow


def phase_error(phase, i, q):
    """Signed error in phase LSB against the exact angle."""
    ideal = np.mod(np.arctan2(q, i) / (2.0 * math.pi), 1.0) * PHASE_SPAN
    return np.mod(phase - ideal + PHASE_SPAN / 2, PHASE_SPAN) - PHASE_SPAN / 2


def reachable_q():
    """Every Q code that some set of eight tap differences gives."""
    span = 2 * (X_MAX - X_MIN)
    largest = sum(afe.HILBERT_COEFFS) * span
    reach = np.zeros(largest + 1, dtype=bool)
    reach[0] = True

    # Add one coefficient at a time, each difference from -1023 to 1023
    for coeff in afe.HILBERT_COEFFS:
        padded = np.concatenate([reach, np.zeros(-reach.size % coeff, dtype=bool)]).reshape(-1, coeff)
        counts = np.concatenate([np.zeros((1, coeff), dtype=np.int64), np.cumsum(padded, axis=0)])
        rows = np.arange(padded.shape[0])
        window = counts[rows + 1] - counts[np.maximum(rows - span, 0)]
        reach = (window > 0).reshape(-1)[:largest + 1]

    acc = np.flatnonzero(reach) - largest // 2
    return np.unique((acc + (1 << (afe.Q_SHIFT - 1))) >> afe.Q_SHIFT)


def cordic_block(task):
    """Worst errors and RMS sums for a block of centre samples."""
    x_values, q_codes = task
    q = q_codes[np.newaxis, :]
    i = (np.asarray(x_values, dtype=np.int64) << afe.I_SHIFT)[:, np.newaxis]
    i, q = np.broadcast_arrays(i, q)
    phase, overflow = cordic_phase(i, q)
    error = np.abs(phase_error(phase, i, q))
    magnitude = np.hypot(i, q)
    result = {"count": i.size, "overflow": int(overflow.sum())}

    for floor in (2000, 4000, 8000, 16000):
        masked = np.where(magnitude >= floor, error, -1.0)
        index = int(np.argmax(masked))
        result[floor] = (float(masked.flat[index]), int(i.flat[index]), int(q.flat[index]))

    band = np.abs(magnitude - RMS_RADIUS) <= RMS_BAND
    result["band"] = (int(band.sum()), float(np.sum(error[band] ** 2)))
    return result


# Vectorized interpolator

def setting_arrays(taps):
    setting = farrow.params(taps)
    return setting, np.array(setting["num"], dtype=np.int64), setting["offsets"].index(0)


def interpolate(windows, mu, taps):
    """Results for windows (..., TAPS) and mu codes broadcast against them."""
    setting, num, centre = setting_arrays(taps)
    frac = setting["frac"]
    hb = setting["h_bits"]
    shift = setting["shift"]
    half = 1 << (farrow.MU_BITS - 1)
    sub = wrap(windows @ num.T, setting["u_bits"])
    acc = wrap(sub[..., taps - 1] << frac, hb)
    in_range = np.broadcast_to(fits(acc, hb), np.broadcast_shapes(acc.shape, np.shape(mu))).copy()

    for power in range(taps - 2, 0, -1):
        total = (sub[..., power] << frac) + ((acc * mu + half) >> farrow.MU_BITS)
        in_range &= fits(total, hb)
        acc = wrap(total, hb)

    scaled_mu = (mu * setting["k"] + half) >> farrow.MU_BITS
    term = (acc * scaled_mu + (1 << (shift - 1))) >> shift
    wide = wrap((windows[..., centre] << farrow.OUT_FRAC) + term, farrow.Y_WIDE_BITS)
    return np.clip(wide, farrow.Y_MIN, farrow.Y_MAX), in_range


def exact_value(windows, mu, taps):
    """Lagrange value at m + mu in output LSB, in floating point."""
    setting, num, centre = setting_arrays(taps)
    sub = windows @ num.T
    value = mu / float(MU_CODES)
    total = sub[..., taps - 1].astype(np.float64)
    for power in range(taps - 2, 0, -1):
        total = total * value + sub[..., power]
    scale = float(1 << farrow.OUT_FRAC) / setting["den"]
    return windows[..., centre] * float(1 << farrow.OUT_FRAC) + total * value * scale


def farrow_block(task):
    """Worst error of a block of windows, over every given mu code or one each."""
    taps, windows, mu, paired = task
    windows = np.asarray(windows, dtype=np.int64)
    mu = np.asarray(mu, dtype=np.int64)
    if paired:
        windows = windows.reshape(-1, taps)
        mu = np.broadcast_to(mu, windows.shape[:1])
    else:
        windows = windows[:, np.newaxis, :]
        mu = mu[np.newaxis, :]
    y, in_range = interpolate(windows, mu, taps)
    reference = exact_value(windows, mu, taps)
    inside = (reference >= farrow.Y_MIN) & (reference <= farrow.Y_MAX)
    error = np.where(inside, np.abs(y - reference), -1.0)
    high = (reference > farrow.Y_MAX) & (y != farrow.Y_MAX)
    low = (reference < farrow.Y_MIN) & (y != farrow.Y_MIN)
    index = np.unravel_index(int(np.argmax(error)), error.shape)
    window = windows[index[0]].reshape(-1)
    code = mu[index] if paired else mu[0, index[1]]
    return {
        "inside": int(inside.sum()),
        "width": int((~in_range).sum()),
        "clip": int((high | low).sum()),
        "worst": (float(error[index]), tuple(int(v) for v in window), int(code)),
    }


@functools.lru_cache(maxsize=4)
def inward_steps(taps, steps, first):
    """Every step pattern, with the first tap's step fixed unless first is None."""
    if first is None:
        return np.array(list(itertools.product(range(steps), repeat=taps)), dtype=np.int64)
    rest = np.array(list(itertools.product(range(steps), repeat=taps - 1)), dtype=np.int64)
    return np.concatenate([np.full((len(rest), 1), first), rest], axis=1)


def corner_block(task):
    """Windows near the corner that maximizes the Horner value at one mu code.

    Each tap steps inwards from the corner, so the rounding residues change while
    the slope error of M keeps close to its largest effect.
    """
    taps, code, steps, first = task
    _, num, _ = setting_arrays(taps)
    mu = code / float(MU_CODES)
    weights = sum(num[p] * mu ** (p - 1) for p in range(1, taps))
    inwards = inward_steps(taps, steps, first)
    results = []
    for direction in (1, -1):
        corner = np.where(weights * direction >= 0, SAMPLE_MAX, SAMPLE_MIN)
        windows = corner - np.sign(corner) * inwards
        results.append(farrow_block((taps, windows, np.int64(code), True)))
    return merge(results)


def farrow_bounds(taps):
    """Bound on the error at every mu code from the rounding steps, exact fractions."""
    setting = farrow.params(taps)
    num = setting["num"]
    shift = setting["shift"]
    bounds = []

    for code in range(MU_CODES):
        mu = Fraction(code, MU_CODES)

        # Horner value of the largest full-scale window
        weights = [sum(num[p][k] * mu ** (p - 1) for p in range(1, taps)) for k in range(taps)]
        high = sum(max(w * SAMPLE_MAX, w * SAMPLE_MIN) for w in weights)
        low = sum(min(w * SAMPLE_MAX, w * SAMPLE_MIN) for w in weights)
        horner = max(high, -low) * 2 ** setting["frac"]

        # Add the error of M against mu / D, the Horner rounding and the output rounding
        scaled_mu = (code * setting["k"] + MU_CODES // 2) // MU_CODES
        slope = abs(scaled_mu - Fraction(code * 2 ** setting["scale"], MU_CODES * setting["den"]))
        rounding = Fraction(1, 2) * sum(mu ** j for j in range(taps - 2))
        bounds.append((horner * slope + rounding * scaled_mu) / 2 ** shift + Fraction(1, 2))
    return bounds


# Checks against the models

def check_cordic(count, generator):
    say(f"CORDIC: comparing with model.afe.cordic_phase on {count:,} inputs")
    corners = [(-32768, -32768), (-32768, 32767), (32767, -32768), (32767, 32767), (0, 0), (-1, 0),
               (-3664, 2332), (3968, -1370)]
    i = np.concatenate([[c[0] for c in corners], generator.integers(-32768, 32768, count // 2),
                        generator.integers(X_MIN, X_MAX + 1, count - count // 2) << afe.I_SHIFT])
    q = np.concatenate([[c[1] for c in corners], generator.integers(-32768, 32768, count // 2),
                        generator.integers(-16832, 16833, count - count // 2)])
    phase, overflow = cordic_phase(i, q)
    wrong = 0
    for n in range(i.size):
        try:
            expected = afe.cordic_phase(int(i[n]), int(q[n]))
            good = not overflow[n] and phase[n] == expected
        except OverflowError:
            good = bool(overflow[n])
        wrong += not good
    say(f"CORDIC: {i.size - wrong:,} of {i.size:,} inputs match")
    if wrong:
        fail(f"vectorized CORDIC differs from the model on {wrong} inputs")


def check_farrow(count, generator, examples):
    for taps in farrow.TAPS_RANGE:
        setting = farrow.params(taps)
        windows = generator.integers(SAMPLE_MIN, SAMPLE_MAX + 1, (count, taps))
        windows[: count // 5] = generator.choice([SAMPLE_MIN, SAMPLE_MAX], (count // 5, taps))
        mu = generator.integers(0, MU_CODES, count)
        mu[: count // 10] = generator.choice([0, 1, 2048, 4095], count // 10)
        windows = np.concatenate([windows, [examples[taps][0]]])
        mu = np.concatenate([mu, [examples[taps][1]]])
        y, _ = interpolate(windows, mu, taps)
        reference = exact_value(windows, mu, taps)
        wrong = 0
        worst = 0.0
        for n in range(mu.size):
            window = [int(v) for v in windows[n]]
            wrong += y[n] != farrow.interpolate(window, int(mu[n]), setting)[0]
            exact = farrow.exact(window, int(mu[n]), setting)
            worst = max(worst, abs(float(exact) - reference[n]))
        say(f"TAPS {taps}: {mu.size - wrong:,} of {mu.size:,} results match model.farrow.interpolate, "
            f"exact value within {worst:.1e} LSB of model.farrow.exact")
        if wrong:
            fail(f"vectorized interpolator differs from the model at TAPS {taps} on {wrong} cases")
        if worst > 1e-6:
            fail(f"floating-point exact value off by {worst:.1e} LSB at TAPS {taps}")


# Searches

class Deadline:
    def __init__(self, seconds):
        self.end = time.monotonic() + seconds if seconds else None

    def passed(self):
        return self.end is not None and time.monotonic() > self.end


def run_blocks(pool, function, tasks, deadline, label):
    """Map the tasks over the pool, None if the deadline passes first."""
    results = []
    start = time.monotonic()
    step = max(1, len(tasks) // 10)
    for n, result in enumerate(pool.imap_unordered(function, tasks), 1):
        results.append(result)
        if n % step == 0 or n == len(tasks):
            say(f"{label}: {n} of {len(tasks)} blocks, {time.monotonic() - start:.0f} s")
        if deadline.passed() and n < len(tasks):
            say(f"{label}: time limit reached after {n} of {len(tasks)} blocks")
            return None
    return results


def search_cordic(pool, quick, deadline):
    q_codes = reachable_q()
    say(f"CORDIC: {q_codes.size:,} Q codes reachable, {q_codes[0]} to {q_codes[-1]}")
    if q_codes.size != q_codes[-1] - q_codes[0] + 1:
        fail("reachable Q codes are not contiguous")
    x_values = np.arange(X_MIN, X_MAX + 1)
    if quick:
        x_values = x_values[::16]
    tasks = [(block, q_codes) for block in np.array_split(x_values, max(1, x_values.size // 8))]
    say(f"CORDIC: {x_values.size} centre samples x {q_codes.size:,} Q codes")
    results = run_blocks(pool, cordic_block, tasks, deadline, "CORDIC")
    if results is None:
        fail("CORDIC search did not complete")
        return None

    summary = {"count": sum(r["count"] for r in results), "overflow": sum(r["overflow"] for r in results)}
    for floor in (2000, 4000, 8000, 16000):
        summary[floor] = max(r[floor] for r in results)
    band_count = sum(r["band"][0] for r in results)
    summary["band"] = (band_count, math.sqrt(sum(r["band"][1] for r in results) / band_count))
    if summary["overflow"]:
        fail(f"CORDIC width exceeded on {summary['overflow']} inputs")

    # Sweep a tone of the nominal amplitude through every phase code
    angle = 2.0 * math.pi * np.arange(PHASE_SPAN) / PHASE_SPAN
    i = np.rint(RMS_AMPLITUDE * np.cos(angle)).astype(np.int64) << afe.I_SHIFT
    q = np.rint(RMS_RADIUS * np.sin(angle)).astype(np.int64)
    phase, _ = cordic_phase(i, q)
    error = phase_error(phase, i, q)
    summary["sweep"] = (i.size, float(np.sqrt(np.mean(error ** 2))), float(np.max(np.abs(error))))
    return summary


def grid_windows(values, taps):
    return np.array(list(itertools.product(values, repeat=taps)), dtype=np.int64)


def merge(results):
    return {
        "inside": sum(r["inside"] for r in results),
        "width": sum(r["width"] for r in results),
        "clip": sum(r["clip"] for r in results),
        "worst": max(r["worst"] for r in results),
    }


def neighbours(window, code, reach, generator, count):
    """Windows and mu codes near a case, each tap moved by up to reach."""
    taps = len(window)
    moves = generator.integers(-reach, reach + 1, (count, taps))
    moves[generator.random((count, taps)) < 0.5] = 0
    windows = np.clip(np.array(window) + moves, SAMPLE_MIN, SAMPLE_MAX)
    codes = np.clip(code + generator.integers(-reach, reach + 1, count), 0, MU_CODES - 1)
    return windows, codes


def search_farrow(pool, taps, quick, deadline, generator, bounds):
    mu = np.arange(MU_CODES)
    values = GRID_QUICK if quick else GRID_FULL
    random_count = 2000 if quick else 200000
    runs = []

    # Every mu code for every window of the grid values
    windows = grid_windows(values, taps)
    block = max(1, 262144 // MU_CODES)
    tasks = [(taps, windows[n:n + block], mu, False) for n in range(0, len(windows), block)]
    results = run_blocks(pool, farrow_block, tasks, deadline, f"TAPS {taps} grid")
    if results is None:
        return None
    runs.append((f"{len(windows):,} grid windows x 4,096 mu", merge(results)))

    # Every mu code for random windows, uniform and near full scale
    uniform = generator.integers(SAMPLE_MIN, SAMPLE_MAX + 1, (random_count, taps))
    anchors = generator.choice([SAMPLE_MIN, 0, SAMPLE_MAX], (random_count, taps))
    near = np.clip(anchors + generator.integers(-15, 16, (random_count, taps)), SAMPLE_MIN, SAMPLE_MAX)
    windows = np.concatenate([uniform, near])
    tasks = [(taps, windows[n:n + block], mu, False) for n in range(0, len(windows), block)]
    results = run_blocks(pool, farrow_block, tasks, deadline, f"TAPS {taps} random")
    if results is None:
        return None
    runs.append((f"{len(windows):,} random windows x 4,096 mu", merge(results)))

    # Every mu code at its own corner, each tap stepped inwards
    steps = 3 if quick else CORNER_STEPS[taps]
    codes = mu[::64] if quick else mu
    tasks = [(taps, int(code), steps, None) for code in codes]
    results = run_blocks(pool, corner_block, tasks, deadline, f"TAPS {taps} corners")
    if results is None:
        return None
    runs.append((f"{2 * steps ** taps:,} corner windows x {len(codes):,} mu", merge(results)))

    # Step further in at the mu codes with the highest bounds
    steps = 6 if quick else FOCUS_STEPS[taps]
    codes = sorted(range(MU_CODES), key=lambda code: bounds[code], reverse=True)[:4 if quick else FOCUS_CODES]
    tasks = [(taps, code, steps, first) for code in codes for first in range(steps)]
    results = run_blocks(pool, corner_block, tasks, deadline, f"TAPS {taps} focus")
    if results is None:
        return None
    runs.append((f"{2 * steps ** taps:,} corner windows x {len(codes)} mu", merge(results)))

    # Move the worst case found so far by a few LSB in every tap and in mu
    rounds = 4 if quick else 12
    per_round = 20000 if quick else 400000
    best = max(run[1]["worst"] for run in runs)
    local = []
    for round_number in range(rounds):
        reach = (1, 2, 4, 16)[round_number % 4]
        near_windows, near_codes = neighbours(best[1], best[2], reach, generator, per_round)
        parts = np.array_split(np.arange(per_round), 8)
        tasks = [(taps, near_windows[part], near_codes[part], True) for part in parts]
        local.extend(pool.map(farrow_block, tasks))
        best = max(best, merge(local)["worst"])
        if (round_number + 1) % 10 == 0 or round_number == rounds - 1:
            say(f"TAPS {taps} local: {round_number + 1} of {rounds} rounds, worst {best[0]:.3f} LSB")
        if deadline.passed() and round_number < rounds - 1:
            say(f"TAPS {taps} local: time limit reached after {round_number + 1} of {rounds} rounds")
            return None
    runs.append((f"{rounds * per_round:,} cases near the worst", merge(local)))
    return runs


def confirm(taps, worst):
    """Recompute a case with the model and exact fractions."""
    _, window, code = worst
    setting = farrow.params(taps)
    y, _ = farrow.interpolate(list(window), code, setting)
    exact = farrow.exact(list(window), code, setting)
    return y, exact, abs(float(y - exact))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--quick", action="store_true", help="small searches for CI")
    parser.add_argument("--jobs", type=int, default=min(4, multiprocessing.cpu_count()))
    parser.add_argument("--time-limit", type=float, default=0.0, help="seconds, 0 for none")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    start = time.monotonic()
    deadline = Deadline(arguments.time_limit)
    generator = np.random.default_rng(arguments.seed)
    say(f"{'quick' if arguments.quick else 'full'} run, {arguments.jobs} jobs, seed {arguments.seed}")

    # Compare the vectorized arithmetic with the models
    check_count = 20000 if arguments.quick else 100000
    examples = {
        3: ((-1684, -1485, -772), 4080),
        4: ((2046, -2047, 2046, -2047), 3440),
        5: ((0, 0, -2048, 2046, 2046), 3968),
        6: ((-1, -2047, -2047, 2046, 2047, -2047), 4039),
    }
    check_cordic(check_count, generator)
    check_farrow(check_count, generator, examples)
    if failures:
        say("stopped, the vectorized arithmetic does not match the models")
        return 1

    with multiprocessing.Pool(arguments.jobs) as pool:
        cordic_start = time.monotonic()
        cordic = search_cordic(pool, arguments.quick, deadline)
        cordic_time = time.monotonic() - cordic_start

        farrow_results = {}
        for taps in farrow.TAPS_RANGE:
            taps_start = time.monotonic()
            bounds = farrow_bounds(taps)
            runs = search_farrow(pool, taps, arguments.quick, deadline, generator, bounds)
            if runs is None:
                fail(f"TAPS {taps} search did not complete")
                break
            bound = max(bounds)
            bound_code = bounds.index(bound)
            farrow_results[taps] = (runs, bound, bound_code, time.monotonic() - taps_start)

    # Report the CORDIC
    if cordic:
        print()
        print(f"CORDIC over {cordic['count']:,} inputs, {cordic_time:.0f} s")
        print(f"{'Magnitude':<12}{'Worst (LSB)':>12}{'I':>8}{'Q':>8}{'Size':>9}{'Phase':>8}{'Exact':>11}")
        for floor in (2000, 4000, 8000, 16000):
            error, i, q = cordic[floor]
            exact = math.atan2(q, i) / (2.0 * math.pi) % 1.0 * PHASE_SPAN
            print(f"{'>= ' + str(floor):<12}{error:>12.3f}{i:>8}{q:>8}{math.hypot(i, q):>9.0f}"
                  f"{afe.cordic_phase(i, q):>8}{exact:>11.2f}")
        count, rms = cordic["band"]
        print(f"RMS over every input of magnitude {RMS_RADIUS} +- {RMS_BAND}: {rms:.3f} LSB ({count:,} inputs)")
        count, rms, worst = cordic["sweep"]
        print(f"RMS over {count:,} phases of I = 16 round({RMS_AMPLITUDE} cos), Q = round({RMS_RADIUS} sin): "
              f"{rms:.3f} LSB, worst {worst:.3f} LSB")

    # Report the interpolator
    if farrow_results:
        print()
        print(f"{'TAPS':<6}{'Search':<40}{'In range':>16}{'Worst (LSB)':>13}  {'Window':<40}{'mu':>6}")
    for taps, (runs, bound, bound_code, seconds) in farrow_results.items():
        for label, run in runs:
            error, window, code = run["worst"]
            print(f"{taps:<6}{label:<40}{run['inside']:>16,}{error:>13.3f}  {str(window):<40}{code:>6}")
            if run["width"] or run["clip"]:
                fail(f"TAPS {taps} {label}: {run['width']} width and {run['clip']} saturation faults")
        worst = max(run["worst"] for _, run in runs)
        y, exact, error = confirm(taps, worst)
        print(f"{taps:<6}worst y {y}, exact {float(exact):.3f}, error {error:.3f} LSB, "
              f"bound {float(bound):.3f} LSB at mu {bound_code}, {seconds:.0f} s")
        if error > bound:
            fail(f"TAPS {taps} error {error:.3f} LSB above the bound {float(bound):.3f} LSB")

    print()
    say(f"{len(failures)} failures, {time.monotonic() - start:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
