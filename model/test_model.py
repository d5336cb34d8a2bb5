# Reference model checks

import glob
import math
import os
import sys
import traceback

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import venosa_nta_model as model  # noqa: E402

CASE_DIRECTORY = os.path.join(HERE, "..", "tests", "cases")
REFERENCE_WORDS = model.pack_reference(*model.quantize_reference(model.zadoff_chu(), 95))


def lag_error(found, true_lag):
    error = (found - 64 * true_lag) % model.LAG_MODULUS
    return error - model.LAG_MODULUS if error >= model.LAG_MODULUS / 2 else error


def gaussian_capture(seed, level_dbfs):
    generator = np.random.default_rng(seed)
    scale = 32768 * 10 ** (level_dbfs / 20)
    parts = [np.clip(np.rint(scale * generator.standard_normal(model.POINTS)), -32768, 32767).astype(np.int64)
             for _ in range(2)]
    return parts[0], parts[1]


def paths_capture(paths, seed, level_dbfs=-12, noise_db=-40):
    generator = np.random.default_rng(seed)
    gain = model.gain_for_level(level_dbfs)
    scaled = [(gain * 10 ** (power_db / 20) * np.exp(1j * phase), lag) for power_db, lag, phase in paths]
    noise_rms = 32768 * 10 ** ((level_dbfs + noise_db) / 20)
    real, imaginary, _, _, clipped = model.received_symbol(model.zadoff_chu(), scaled, noise_rms, generator)
    assert clipped == 0
    return real, imaginary


# Forward transform

def float_forward(values, shifts, offset=None):
    # Run the forward stages in floating point with the same shifts and twiddle table.
    # With offset given, add it after every shift instead of transforming the values.
    values = np.array(values, dtype=complex)
    address = np.arange(model.POINTS)
    for stage, span_log2 in enumerate(range(10, -1, -1)):
        values = values / 2 ** shifts[stage]
        if offset is not None:
            values = values + offset(shifts[stage])
        first = address[((address >> span_log2) & 1) == 0]
        second = first + (1 << span_log2)
        index = model.stage_twiddle_index(first, span_log2)
        twiddle = (model.TWIDDLE_COS[index] - 1j * model.TWIDDLE_SIN[index]) / 32768
        x0, x1 = values[first].copy(), values[second].copy()
        values[first] = x0 + x1
        values[second] = (x0 - x1) * twiddle
    return values


def expected_rounding_energy(shifts):
    # Every shift floors (mean and variance) and every multiply rounds (variance 1/12).
    # Each later stage doubles an error's energy and each later shift divides it by 4**shift.
    energy = np.sum(np.abs(float_forward(np.zeros(model.POINTS), shifts,
                                         offset=lambda shift: -(1 - 2.0 ** -shift) / 2 * (1 + 1j))) ** 2)
    for stage in range(11):
        later = sum(shifts[stage + 1:])
        floor_variance = (4 ** shifts[stage] - 1) / (12 * 4 ** shifts[stage])
        energy += model.POINTS * 2 * floor_variance * 2 ** (11 - stage) / 4 ** later
        energy += model.POINTS * (1 / 12) * 2 ** (10 - stage) / 4 ** later
    return energy


def test_forward_against_numpy():
    for seed, level in enumerate((-40, -30, -20, -12, -6, -3)):
        real, imaginary = gaussian_capture(seed, level)
        transform = model.forward_transform(real, imaginary)
        fixed = transform.real + 1j * transform.imaginary
        exact = np.fft.fft(real + 1j * imaginary)[model.BIT_REVERSE] / 2 ** transform.exponent
        same_steps = float_forward(real + 1j * imaginary, transform.shifts)

        rounding = np.sum(np.abs(fixed - same_steps) ** 2) / expected_rounding_energy(transform.shifts)
        table = math.sqrt(np.sum(np.abs(same_steps - exact) ** 2) / np.sum(np.abs(exact) ** 2))
        total_db = 10 * math.log10(np.sum(np.abs(fixed - exact) ** 2) / np.sum(np.abs(exact) ** 2))
        print(f"    {level:4d} dBFS: shifts {transform.shifts}, rounding energy {rounding:.2f} of expected, "
              f"table error {table:.1e}, total {total_db:.1f} dB")
        assert 0.75 < rounding < 1.33
        # Allow 11 stages of twiddle magnitude error, 32767/32768 plus half an LSB each.
        assert table < 11 * 1.6 / 32768
        assert total_db < -55
        assert not transform.saturated


def test_review_vector():
    real = np.zeros(model.POINTS, dtype=np.int64)
    imaginary = np.zeros(model.POINTS, dtype=np.int64)
    real[256], imaginary[256] = 16000, 16000
    real[1280], imaginary[1280] = -16000, -16000
    stage_real, stage_imaginary, shift, saturated = model.run_stage(real, imaginary, 10, inverse=False)
    assert shift == 1 and not saturated
    assert (stage_real[256], stage_imaginary[256]) == (0, 0)
    assert (stage_real[1280], stage_imaginary[1280]) == (22627, 0)
    assert not model.forward_transform(real, imaginary).saturated


def test_inverse_restores_forward():
    real, imaginary = gaussian_capture(9, -12)
    forward = model.forward_transform(real, imaginary)
    inverse = model.inverse_transform(forward.real, forward.imaginary)
    scale = 2.0 ** (forward.exponent + inverse.exponent) / model.POINTS
    restored = (inverse.real + 1j * inverse.imaginary) * scale
    error_db = 10 * math.log10(np.sum(np.abs(restored - (real + 1j * imaginary)) ** 2) / np.sum(real ** 2 + imaginary ** 2))
    print(f"    round trip error {error_db:.1f} dB, exponents {forward.exponent} and {inverse.exponent}")
    assert error_db < -50


# Banks and tables

def test_bank_mapping():
    address = np.arange(model.POINTS)
    places = model.bank(address) * 512 + model.bank_word(address)
    assert sorted(places.tolist()) == list(range(model.POINTS))
    for span_log2 in range(11):
        operands = model.stage_pairs(span_log2)
        assert len(operands[0]) == 512
        banks = np.stack([model.bank(operand) for operand in operands])
        assert np.all(np.sort(banks, axis=0) == np.arange(4)[:, None]), f"span 2^{span_log2}"
        covered = np.sort(np.concatenate(operands))
        assert np.array_equal(covered, address)

        first = model.stage_twiddle_index(operands[0], span_log2)
        second = model.stage_twiddle_index(operands[2], span_log2)
        if span_log2 <= 9:
            assert np.array_equal(first, second)
        else:
            assert np.array_equal(second, first + 512)
            assert np.array_equal(model.TWIDDLE_COS[second], -model.TWIDDLE_SIN[first])
            assert np.array_equal(model.TWIDDLE_SIN[second], model.TWIDDLE_COS[first])


def test_twiddle_table():
    index = np.arange(1024)
    assert np.max(np.abs(model.TWIDDLE_COS - 32767 * np.cos(2 * np.pi * index / 2048))) <= 0.5
    assert np.max(np.abs(model.TWIDDLE_SIN - 32767 * np.sin(2 * np.pi * index / 2048))) <= 0.5
    assert (model.TWIDDLE_COS[0], model.TWIDDLE_SIN[0]) == (32767, 0)
    assert (model.TWIDDLE_COS[256], model.TWIDDLE_SIN[256]) == (23170, 23170)
    assert (model.TWIDDLE_COS[512], model.TWIDDLE_SIN[512]) == (0, 32767)
    assert np.array_equal(model.TWIDDLE_COS[512:], -model.TWIDDLE_SIN[:512])
    assert np.array_equal(model.TWIDDLE_SIN[512:], model.TWIDDLE_COS[:512])


def test_phasor_table():
    phase = np.arange(model.LAG_MODULUS)
    cosine, sine = model.phasor(phase)
    error = np.abs(cosine + 1j * sine - 32767 * np.exp(2j * np.pi * phase / model.LAG_MODULUS))
    print(f"    largest phasor error {error.max():.2f} LSB over {model.LAG_MODULUS} phases")
    # Half a 12-bit phase step is 25.1 LSB, and the rotation rounds by up to one more.
    assert error.max() < 27
    assert (cosine[0], sine[0]) == (32766, 0)
    turned_cosine, turned_sine = model.phasor((phase + (1 << 15)) % model.LAG_MODULUS)
    assert np.array_equal(turned_cosine, -sine) and np.array_equal(turned_sine, cosine)
    assert model.PHASOR_C[8] == 30273 and model.PHASOR_G[31] == 1558


def test_reference_layout():
    real = np.arange(model.ACTIVE) % 256 - 128
    imaginary = 127 - np.arange(model.ACTIVE) % 256
    words = model.pack_reference(real, imaginary)
    assert words[0] == (0x80 | 0x7F << 8 | 0x81 << 16 | 0x7E << 24)
    assert words[749] >> 16 == 0
    unpacked_real, unpacked_imaginary = model.unpack_reference(words)
    assert np.array_equal(unpacked_real, real) and np.array_equal(unpacked_imaginary, imaginary)


# Zoom, fit and threshold

def test_zoom_sum_exact():
    # Align a full-scale residual with the phasor, so the sum passes 2**40 and
    # must still equal a sum in Python integers.
    tau64 = 6404
    cosine, sine = model.phasor(model.bin_phase(tau64)[0])
    residual_real = np.where(cosine >= 0, 32767, -32768)
    residual_imaginary = np.where(sine >= 0, -32768, 32767)
    total = model.zoom_sums(residual_real, residual_imaginary, [tau64])[0]
    exact_real = sum(int(xr) * int(c) - int(xi) * int(s) for xr, xi, c, s in zip(residual_real, residual_imaginary, cosine, sine))
    exact_imaginary = sum(int(xr) * int(s) + int(xi) * int(c) for xr, xi, c, s in zip(residual_real, residual_imaginary, cosine, sine))
    print(f"    zoom sum ({total[0]}, {total[1]}), |c| = 2^{math.log2(model.magnitude(total)):.2f}")
    assert total == (exact_real, exact_imaginary)
    assert model.magnitude(total) > 2 ** 40
    assert model.magnitude(total) == math.isqrt(exact_real ** 2 + exact_imaginary ** 2)


def test_fit_offset():
    flat = [0] * 16
    assert model.fit_offset(flat) == (0, 0)
    assert model.fit_offset([9] + [1] * 15) == (0, 0)
    assert model.fit_offset([1] * 15 + [9]) == (15, 0)

    # Check rounding half away from zero at a vertex of exactly 1.5/8 sample.
    values = [0] * 16
    values[6:9] = [0, 11, 6]
    assert model.fit_offset(values) == (7, 2)
    values[6:9] = [6, 11, 0]
    assert model.fit_offset(values) == (7, -2)
    values[6:9] = [90, 100, 95]
    assert model.fit_offset(values) == (7, 1)

    # Keep the first of two equal points, which puts the vertex at the 4/64 limit.
    values[6:9] = [0, 10, 10]
    assert model.fit_offset(values) == (7, 4)


def test_threshold_encoding():
    for power in (1, 65535, 65536, 123456789, 3 << 80):
        register = model.threshold_register(power)
        mantissa, exponent = model.threshold_fields(register)
        assert mantissa << exponent <= power < (mantissa + 1) << exponent
    assert not model.below_threshold(0, 0, 0, 0)
    assert model.below_threshold(99, 1, 0, model.threshold_register(400))
    assert not model.below_threshold(100, 1, 0, model.threshold_register(400))


# Arrivals

def test_single_arrival_lag():
    generator = np.random.default_rng(42)
    lags = [100 + 1 / 16, 0.5, 2047.97] + list(generator.uniform(0, model.POINTS, 12))
    worst = 0
    for index, lag in enumerate(lags):
        real, imaginary = paths_capture([(0, lag, generator.uniform(-math.pi, math.pi))], seed=index)
        sequence = model.run_sequence(real, imaginary, REFERENCE_WORDS, 0, 0)
        error = lag_error(sequence.results[0].lag, lag)
        worst = max(worst, abs(error))
        assert abs(error) <= 1, f"lag {lag}: found {sequence.results[0].lag / 64}"
    print(f"    {len(lags)} lags, largest error {worst:.2f}/64 sample")


def test_second_arrival_after_subtraction():
    paths = [(0, 100 + 1 / 16, 0.3), (-30, 612.6, -1.2)]
    real, imaginary = paths_capture(paths, seed=7)
    sequence = model.run_sequence(real, imaginary, REFERENCE_WORDS, 1, 0)
    first, second = sequence.results
    assert first.lag == 6404
    assert abs(lag_error(second.lag, 612.6)) <= 1
    ratio_db = 20 * math.log10(abs(complex(*second.amplitude)) / abs(complex(*first.amplitude)))
    print(f"    second arrival at {second.lag / 64:.4f}, {ratio_db:.2f} dB")
    assert abs(ratio_db + 30) < 1


def test_nearest_point_leaves_false_arrival():
    real, imaginary = paths_capture([(0, 100 + 1 / 16, 0.0)], seed=8)
    sequence = model.run_sequence(real, imaginary, REFERENCE_WORDS, 0, 0)
    cross = sequence.cross
    reference_real, reference_imaginary = model.unpack_reference(REFERENCE_WORDS)
    first_power = model.corrected_power(sequence.arrivals[0].peak, sequence.forward.exponent,
                                        sequence.arrivals[0].inverse_exponent)
    remainders = {}
    for tau64 in (6400, 6404, 6408):
        total = model.zoom_sums(cross.residual_real, cross.residual_imaginary, [tau64])[0]
        amplitude, _ = model.amplitude(total, cross.energy)
        residual = model.subtract(cross.residual_real, cross.residual_imaginary,
                                  reference_real, reference_imaginary, amplitude, tau64)
        profile = model.inverse_transform(*model.active_to_buffer(residual[0], residual[1]))
        _, peak = model.peak_search(profile)
        power = model.corrected_power(peak, sequence.forward.exponent, profile.exponent)
        remainders[tau64] = 10 * math.log10(power / first_power)
    print("    remainder after subtraction at " + ", ".join(f"{tau / 64:.4f}: {db:.1f} dB" for tau, db in remainders.items()))
    assert remainders[6400] > -26 and remainders[6408] > -26
    assert remainders[6404] < -50


# Case files

def case_paths():
    paths = sorted(glob.glob(os.path.join(CASE_DIRECTORY, "*.hex")))
    assert paths, f"no case files in {CASE_DIRECTORY}"
    return paths


def test_case_files_agree():
    for path in case_paths():
        with open(path) as stream:
            title = stream.readline().strip()
        name = os.path.basename(path)[:-4]
        assert title == f"// generated by tests/cases/gen_cases.py, case {name}", path
        words = model.read_case(path)
        mismatches, sequence = model.check_case(words)
        assert not mismatches, f"{name}: {mismatches[:4]}"
        assert words[0x008:0x010] == [0] * 8 and words[0x030:0x040] == [0] * 16
        assert words[0x32E:0x400] == [0] * (0x400 - 0x32E)
        assert words[0x007] <= model.CASE_PREROLL_MAX
        print(f"    {name}: {len(sequence.results)} arrivals agree")


def test_wrong_expectation_detected():
    # Negative check: corrupt one expected word and require the comparison to name it.
    words = model.read_case(os.path.join(CASE_DIRECTORY, "single_fraction.hex"))
    words[0x010] += 1
    mismatches, _ = model.check_case(words)
    assert [address for address, _, _ in mismatches] == [0x010], mismatches
    print(f"    corrupted LAG0 reported: file {mismatches[0][1]:08x}, model {mismatches[0][2]:08x}")


def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_") and callable(value)]
    passed = failed = 0
    for name, test in tests:
        print(f"{name} ...", flush=True)
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
        else:
            passed += 1
            print(f"pass {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
