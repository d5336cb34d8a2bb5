#!/usr/bin/env python3
# Case generator for the reference model

import math
import os
import sys
import time

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import venosa_nta_model as model  # noqa: E402

REFERENCE_SCALE = 95


def lag_error(found, true_lag):
    # Return the error in 1/64 sample, taking the lag circularly.
    error = (found - 64 * true_lag) % model.LAG_MODULUS
    return error - model.LAG_MODULUS if error >= model.LAG_MODULUS / 2 else error


def absolute_peak(sequence_values, reference, gain, lag):
    # Return the exponent-corrected peak power that a lone path gives at its nearest integer lag.
    nearest = round(lag) % model.POINTS
    weights = sequence_values * np.conj(reference) * np.exp(2j * np.pi * model.BINS * (nearest - lag) / model.POINTS)
    return abs(gain * np.sum(weights) / 256) ** 2


def predicted_amplitude(sequence_values, reference, gain, forward_exponent, energy):
    return 16 * gain * np.sum(sequence_values * np.conj(reference)) / (2 ** forward_exponent * energy)


class Case:
    def __init__(self, name, purpose):
        self.name = name
        self.purpose = purpose
        self.paths = []
        self.notes = []


# Synthetic symbol

def synthetic(name, purpose, seed, level_dbfs, noise_db, paths, count, threshold_db=None,
              preroll=0, reference_scale=REFERENCE_SCALE, allow_clipping=False, values=None, corner_index=None):
    # Levels are powers relative to the first path, and the noise is white over all 2,048 bins.
    generator = np.random.default_rng(seed)
    values = model.zadoff_chu() if values is None else values
    reference_real, reference_imaginary = model.quantize_reference(values, reference_scale)
    if corner_index is not None:
        reference_real[corner_index], reference_imaginary[corner_index] = -128, -128
    reference = reference_real + 1j * reference_imaginary
    base_gain = model.gain_for_level(level_dbfs)

    case = Case(name, purpose)
    for power_db, lag, phase in paths:
        gain = base_gain * 10 ** (power_db / 20) * np.exp(1j * phase)
        case.paths.append((power_db, lag, gain))
    noise_rms = 32768 * 10 ** ((level_dbfs + noise_db) / 20)
    real, imaginary, preroll_real, preroll_imaginary, clipped = model.received_symbol(
        values, [(gain, lag) for _, lag, gain in case.paths], noise_rms, generator, preroll)
    assert allow_clipping or clipped == 0, f"{name}: {clipped} components clipped"
    case.clipped = clipped

    threshold = 0
    if threshold_db is not None:
        first = absolute_peak(values, reference, case.paths[0][2], case.paths[0][1])
        threshold = model.threshold_register(first * 10 ** (threshold_db / 10))
        case.first_power = first
    case.reference_words = model.pack_reference(reference_real, reference_imaginary)
    case.words, case.sequence = model.build_case(real, imaginary, case.reference_words, count - 1, threshold,
                                                 preroll_real, preroll_imaginary)
    case.values, case.reference = values, reference
    case.threshold_db = threshold_db
    case.samples = (real, imaginary)
    return case


# Report

def report(case):
    sequence = case.sequence
    print(model.describe(sequence))
    if getattr(case, "clipped", 0):
        print(f"  clipped components {case.clipped}")
    if case.threshold_db is not None:
        print(f"  threshold {case.threshold_db} dB below the first path, register 0x{case.words[2]:08x}")
    forward_exponent = sequence.forward.exponent
    energy = sequence.cross.energy
    found = sequence.results
    case.errors = []
    for power_db, lag, gain in case.paths:
        if not found:
            break
        nearest = min(found, key=lambda arrival: abs(lag_error(arrival.lag, lag)))
        error = lag_error(nearest.lag, lag)
        expected = predicted_amplitude(case.values, case.reference, gain, forward_exponent, energy)
        seen = complex(*nearest.amplitude)
        print(f"  path {power_db:6.1f} dB at {lag:9.4f}: found {nearest.lag / 64:9.4f} (error {error:+.2f}/64), "
              f"|a| {abs(seen):8.1f} against {abs(expected):8.1f}, "
              f"phase {math.degrees(np.angle(seen / expected)) if abs(seen) else float('nan'):+6.2f} deg")
        case.errors.append(error)
    for index, arrival in enumerate(sequence.arrivals):
        power = model.corrected_power(arrival.peak, forward_exponent, arrival.inverse_exponent)
        reference_power = getattr(case, "first_power", None)
        if reference_power:
            print(f"  search {index}: corrected peak {10 * math.log10(power / reference_power):+7.2f} dB"
                  f"{' (stopped)' if arrival.stopped else ''}")
    for note in case.notes:
        print(f"  {note}")


def require(condition, message):
    if not condition:
        raise SystemExit(f"case check failed: {message}")


def matched(case, limit=1):
    return len(case.errors) == len(case.paths) and all(abs(error) <= limit for error in case.errors)


# Cases

def single_fraction():
    # Subtract at 100 + 1/16, halfway between zoom points, so the remainder of a
    # nearest-point subtraction (about -24 dB) would be reported as a third arrival.
    case = synthetic("single_fraction", "fitted subtraction halfway between zoom points, second path 30 dB down",
                     seed=101, level_dbfs=-12, noise_db=-40,
                     paths=[(0, 100 + 1 / 16, 0.7), (-30, 357.25, 2.1)],
                     count=8, threshold_db=-40, preroll=16)
    report(case)
    require(len(case.sequence.results) == 2, "single_fraction must find exactly two arrivals")
    require(matched(case), "single_fraction lags")
    require(case.sequence.results[0].lag == 6404, "single_fraction first lag must be 100 + 4/64")
    return case


def bfp_overflow():
    # Drive full-scale pre-roll samples, because a design that captured them would change every shift.
    case = Case("bfp_overflow", "stage of span 1024 with (16000, 16000) and (-16000, -16000), twiddle at 45 degrees")
    real = np.zeros(model.POINTS, dtype=np.int64)
    imaginary = np.zeros(model.POINTS, dtype=np.int64)
    real[256], imaginary[256] = 16000, 16000
    real[1280], imaginary[1280] = -16000, -16000
    preroll_real = np.array([32767, -32768, 32767, -32768, 32767], dtype=np.int64)
    preroll_imaginary = np.array([-32768, 32767, -32768, 32767, -32768], dtype=np.int64)

    reference_real, reference_imaginary = model.quantize_reference(model.zadoff_chu(), REFERENCE_SCALE)
    case.reference_words = model.pack_reference(reference_real, reference_imaginary)
    case.words, case.sequence = model.build_case(real, imaginary, case.reference_words, 1, 0,
                                                 preroll_real, preroll_imaginary)
    case.threshold_db = None

    first_real, first_imaginary, shift, saturated = model.run_stage(real, imaginary, 10, inverse=False)
    case.notes.append(f"first stage: shift {shift}, output 256 = ({first_real[256]}, {first_imaginary[256]}), "
                      f"1280 = ({first_real[1280]}, {first_imaginary[1280]}), saturated {int(saturated)}")
    report(case)
    require(shift == 1 and not saturated, "bfp_overflow first stage")
    require((first_real[1280], first_imaginary[1280]) == (22627, 0), "bfp_overflow difference times twiddle")
    require(not case.sequence.saturated, "bfp_overflow must not saturate")
    return case


def clipped():
    case = synthetic("clipped", "capture clipped at full scale, first stage shifts by 2",
                     seed=202, level_dbfs=-3, noise_db=-30,
                     paths=[(0, 40.3, 1.0), (-6, 211.7, -2.0)],
                     count=2, preroll=64, allow_clipping=True)
    report(case)
    require(case.clipped > 50, "clipped must clip")
    require(case.sequence.forward.shifts[0] == 2, "clipped first shift")
    require(matched(case, limit=2), "clipped lags")
    return case


def threshold_stop():
    case = synthetic("threshold_stop", "absolute threshold 25 dB down stops after the second of two paths",
                     seed=303, level_dbfs=-14, noise_db=-35,
                     paths=[(0, 612.4, -0.4), (-20, 790.0, 1.3)],
                     count=8, threshold_db=-25, preroll=7)
    report(case)
    require(len(case.sequence.results) == 2 and case.sequence.arrivals[2].stopped, "threshold_stop must stop at the third search")
    require(matched(case), "threshold_stop lags")
    return case


def full_scale():
    # Map the sequence to the corners of the 8-bit range and put the path at lag 0, so
    # every bin of X has its largest magnitude. Then step the level over one octave,
    # because block floating point hides the input level, and keep the largest sums.
    sequence = model.zadoff_chu()
    corners = (np.sign(sequence.real) + 1j * np.sign(sequence.imag)) / math.sqrt(2)
    purpose = "one path at lag 0 near full scale with a corner reference, largest zoom sums"
    best = None
    for step in range(61):
        level = -16 + 0.1 * step
        trial = synthetic("full_scale", purpose, seed=404, level_dbfs=level, noise_db=-60, paths=[(0, 0.0, 0.0)],
                          count=1, preroll=1, reference_scale=127 * math.sqrt(2), allow_clipping=True,
                          values=corners)
        if trial.clipped:
            continue
        largest = max(trial.sequence.results[0].magnitudes)
        if best is None or largest > best[0]:
            best = (largest, trial)
    largest, case = best
    real, imaginary = case.samples
    case.notes.append(f"largest sample component {max(int(np.abs(real).max()), int(np.abs(imaginary).max()))}, "
                      f"largest |c| {largest} = 2^{math.log2(largest):.2f} (40-bit range 2^39, 44-bit 2^43)")
    report(case)
    require(largest > 2 ** 38, "full_scale zoom sums too small")
    require(matched(case), "full_scale lag")
    return case


def workload():
    # Eight transmitters of one network, the last one a pre-echo ahead of the first. One reference bin
    # holds (-128, -128), whose |R|^2 of 2^15 is the largest that a subtract pass weights by.
    paths = [(0, 37.4, 0.1), (-1.5, 52.9, 1.9), (-3, 88.3, -2.6), (-4.5, 141.6, 0.8),
             (-6.5, 230.05, -1.1), (-9, 310.8, 2.9), (-12, 497.7, -0.5), (-15, 2048 - 59.8, 1.4)]
    case = synthetic("workload", "eight transmitters at spread lags and powers, every one found",
                     seed=505, level_dbfs=-20, noise_db=-35, paths=paths, count=8, preroll=32, corner_index=1000)
    report(case)
    require(len(case.sequence.results) == 8, "workload must find eight arrivals")
    require(matched(case, limit=2), "workload lags")
    return case


def random_case(name, seed, paths_count, count, threshold_db=None):
    generator = np.random.default_rng(seed)
    lags = []
    while len(lags) < paths_count:
        lag = float(generator.uniform(0, model.POINTS))
        if all(min(abs(lag - other), model.POINTS - abs(lag - other)) > 16 for other in lags):
            lags.append(lag)
    powers = [0.0] + sorted(generator.uniform(-15, -1, paths_count - 1), reverse=True)
    phases = generator.uniform(-math.pi, math.pi, paths_count)
    paths = [(float(power), lag, float(phase)) for power, lag, phase in zip(powers, lags, phases)]
    level = float(generator.uniform(-26, -15))
    noise = float(generator.uniform(-40, -30))
    preroll = int(generator.integers(0, model.CASE_PREROLL_MAX + 1))
    case = synthetic(name, f"{paths_count} random paths at {level:.1f} dBFS, noise {noise:.1f} dB, pre-roll {preroll}",
                     seed=seed + 1, level_dbfs=level, noise_db=noise, paths=paths, count=count,
                     threshold_db=threshold_db, preroll=preroll)
    report(case)
    require(len(case.sequence.results) == paths_count, f"{name} arrival count")
    require(matched(case, limit=2), f"{name} lags")
    return case


def amplitude_saturation():
    # Scale the reference down to magnitude 2 so that a strong path overflows the amplitude. The path's
    # phase of -0.8 rad drives the real part to the positive bound and the imaginary part to the negative one.
    case = synthetic("amplitude_saturation", "reference at magnitude 2, amplitude saturates and sets SATURATED",
                     seed=606, level_dbfs=-9, noise_db=-40, paths=[(0, 1500.55, -0.8)],
                     count=2, preroll=3, reference_scale=2)
    report(case)
    require(case.sequence.saturated, "amplitude_saturation must saturate")
    require(case.sequence.results[0].amplitude == (32767, -32768), "amplitude_saturation must reach both bounds")
    return case


def rounding_margin(arrival):
    # Return how far the fit's rounding is from its nearest boundary, as a fraction of one 1/64 step.
    y, best = arrival.magnitudes, arrival.best
    if best in (0, len(y) - 1):
        return 0.5
    denominator = 2 * y[best] - y[best - 1] - y[best + 1]
    numerator = 4 * (y[best + 1] - y[best - 1])
    fraction = (2 * abs(numerator) + denominator) / (2 * denominator)
    return min(fraction % 1, 1 - fraction % 1)


def fit_boundary():
    # Put the first path where the parabola's vertex falls within 1e-4 of a 1/64 step of a rounding
    # boundary of the offset, so that its lag depends on the last bit of every zoom magnitude. The lag
    # was found by bisection on the rounded offset.
    case = synthetic("fit_boundary", "first path with its fitted vertex on a rounding boundary of the offset",
                     seed=909, level_dbfs=-18, noise_db=-45, paths=[(0, 700.4764932866435, 0.4), (-6, 1200.3, 2.0)],
                     count=2)
    margin = rounding_margin(case.sequence.results[0])
    case.notes.append(f"first fit {margin:.2e} of a step from its rounding boundary")
    report(case)
    require(margin < 1e-4, "fit_boundary must lie on a rounding boundary")
    require(matched(case), "fit_boundary lags")
    return case


def zero_reference():
    # With every reference bin zero, E_R is zero and the amplitude is zero by definition. The zoom sums
    # are zero too, so the lag is the first zoom point of lag 0.
    case = Case("zero_reference", "reference all zero, so E_R = 0 and the amplitude is zero")
    generator = np.random.default_rng(808)
    gain = model.gain_for_level(-20) * np.exp(0.3j)
    real, imaginary, _, _, _ = model.received_symbol(model.zadoff_chu(), [(gain, 300.3)],
                                                     32768 * 10 ** (-55 / 20), generator)
    case.reference_words = [0] * model.REFERENCE_WORDS
    case.words, case.sequence = model.build_case(real, imaginary, case.reference_words, 0, 0)
    case.threshold_db = None
    report(case)
    found = case.sequence.results
    require(case.sequence.cross.energy == 0 and len(found) == 1, "zero_reference must find one arrival")
    require(found[0].amplitude == (0, 0) and found[0].lag == model.LAG_MODULUS - 64, "zero_reference result")
    return case


def periodic_profile():
    # Keep the reference on the bins k = 0 mod 4 alone, so that every butterfly of the last two inverse
    # stages has one nonzero operand and the lag profile repeats every 512 lags. With the path at lag 511,
    # the four equal peaks at 511, 1023, 1535 and 2047 must give the smallest lag. The stage of span 512
    # shifts by one and the last stage by none, so the span-512 stage's inputs at address 511, read last
    # in that stage, hold four times the peak power, and a search that took any value but the last
    # stage's outputs would report them.
    values = model.zadoff_chu()
    reference_real, reference_imaginary = model.quantize_reference(values, REFERENCE_SCALE)
    kept = model.BINS % 4 == 0
    reference_real = np.where(kept, reference_real, 0)
    reference_imaginary = np.where(kept, reference_imaginary, 0)

    case = Case("periodic_profile", "reference on every fourth bin, path at lag 511, four equal peaks a period apart")
    generator = np.random.default_rng(1001)
    gain = model.gain_for_level(-18) * np.exp(0.3j)
    real, imaginary, _, _, _ = model.received_symbol(values, [(gain, 511.0)], 32768 * 10 ** (-68 / 20), generator)
    case.reference_words = model.pack_reference(reference_real, reference_imaginary)
    case.words, case.sequence = model.build_case(real, imaginary, case.reference_words, 0, 0)
    case.threshold_db = None

    arrival = case.sequence.arrivals[0]
    profile = arrival.profile
    power = profile.real * profile.real + profile.imaginary * profile.imaginary
    peaks = [int(power[511 + 512 * copy]) for copy in range(4)]
    case.notes.append(f"inverse shifts {profile.shifts}, peak powers at 511 + 512 m: {peaks}")
    report(case)
    require(profile.shifts[9] == 1 and profile.shifts[10] == 0, "periodic_profile shifts of the last two stages")
    require(len(set(peaks)) == 1 and peaks[0] == int(power.max()), "periodic_profile must have four equal peaks")
    require(arrival.integer_lag == 511 and arrival.lag == 64 * 511, "periodic_profile lag")
    return case


# Generate

def main():
    started = time.time()
    builders = [
        single_fraction,
        bfp_overflow,
        clipped,
        threshold_stop,
        full_scale,
        workload,
        lambda: random_case("random_1", 701, 1, 1),
        lambda: random_case("random_3", 703, 3, 3),
        lambda: random_case("random_5", 705, 5, 8, threshold_db=-25),
        amplitude_saturation,
        zero_reference,
        fit_boundary,
        periodic_profile,
    ]
    cases = []
    for build in builders:
        case = build()
        path = os.path.join(HERE, f"{case.name}.hex")
        model.write_case(path, case.name, case.words)

        # Read the file back, so the written words are what the model gives.
        mismatches, _ = model.check_case(model.read_case(path))
        require(not mismatches, f"{case.name} does not read back")
        print(f"wrote {case.name}.hex: {case.purpose}")
        cases.append(case)

    print()
    for case in cases:
        registers = case.sequence.registers()
        print(f"{case.name + '.hex':26s} arrivals {registers['RESULT_COUNT']} of {(case.words[1] & 7) + 1}, "
              f"exponent {registers['FORWARD_EXPONENT']:2d}, saturated {registers['SATURATED']}, "
              f"pre-roll {case.words[7]:2d}: {case.purpose}")
    print(f"{len(cases)} cases in {time.time() - started:.1f} s")


if __name__ == "__main__":
    main()
