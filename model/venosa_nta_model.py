# Venosa-NTA reference model

import math
import sys
from dataclasses import dataclass, field

import numpy as np

POINTS = 2048
HALF_BAND = 749
ACTIVE = 2 * HALF_BAND + 1
REFERENCE_WORDS = 750
MAX_ARRIVALS = 8
ZOOM_POINTS = 16
LAG_MODULUS = 1 << 17
SUM_LIMIT = 1 << 43
ENERGY_LIMIT = 1 << 26
ROUND_15 = 1 << 14

CASE_MAGIC = 0x4E544341
CASE_WORDS = 0xC40
CASE_REFERENCE = 0x040
CASE_SAMPLES = 0x400
CASE_PREROLL = 0xC00
CASE_PREROLL_MAX = 64

BINS = np.arange(-HALF_BAND, HALF_BAND + 1, dtype=np.int64)


# Tables

def round_table(values):
    # Refuse a value on a .5 boundary, because rounding modes would then differ.
    fraction = values - np.floor(values)
    assert np.all(np.abs(fraction - 0.5) > 1e-6), "table value on a rounding boundary"
    return np.floor(values + 0.5).astype(np.int64)


def bit_reverse_table():
    table = np.zeros(POINTS, dtype=np.int64)
    for address in range(POINTS):
        table[address] = int(format(address, "011b")[::-1], 2)
    return table


BIT_REVERSE = bit_reverse_table()
ACTIVE_ADDRESS = BIT_REVERSE[BINS % POINTS]

TWIDDLE_INDEX = np.arange(POINTS // 2)
TWIDDLE_COS = round_table(32767 * np.cos(2 * np.pi * TWIDDLE_INDEX / POINTS))
TWIDDLE_SIN = round_table(32767 * np.sin(2 * np.pi * TWIDDLE_INDEX / POINTS))

COARSE = np.arange(32)
PHASOR_C = round_table(32767 * np.cos(2 * np.pi * COARSE / 128))
PHASOR_S = round_table(32767 * np.sin(2 * np.pi * COARSE / 128))
PHASOR_F = round_table(32767 * np.cos(2 * np.pi * COARSE / 4096))
PHASOR_G = round_table(32767 * np.sin(2 * np.pi * COARSE / 4096))


# Basic arithmetic

def saturate(values):
    clipped = np.clip(values, -32768, 32767)
    return clipped, bool(np.any(clipped != values))


def complex_multiply(ur, ui, wr, wi):
    real = (ur * wr - ui * wi + ROUND_15) >> 15
    imaginary = (ur * wi + ui * wr + ROUND_15) >> 15
    return real, imaginary


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# FFT buffer banks

def bank(address):
    address = np.asarray(address, dtype=np.int64)
    high = np.zeros_like(address)
    low = np.zeros_like(address)
    for bit in (9, 7, 5, 3, 1):
        high ^= (address >> bit) & 1
    for bit in (10, 8, 6, 4, 2, 0):
        low ^= (address >> bit) & 1
    return 2 * high + low


def bank_word(address):
    return np.asarray(address, dtype=np.int64) >> 2


def stage_pairs(span_log2):
    # Return the four operands of each cycle's two butterflies, indexed by cycle.
    partner_log2 = span_log2 + 1 if span_log2 <= 9 else 9
    address = np.arange(POINTS, dtype=np.int64)
    clear = (((address >> span_log2) & 1) == 0) & (((address >> partner_log2) & 1) == 0)
    base = address[clear]
    span = 1 << span_log2
    partner = 1 << partner_log2
    return base, base + span, base + partner, base + partner + span


def stage_twiddle_index(first_address, span_log2):
    return (first_address % (1 << span_log2)) << (10 - span_log2)


# Block floating point

def block_shift(real, imaginary):
    assert real.min() >= -32768 and real.max() <= 32767
    assert imaginary.min() >= -32768 and imaginary.max() <= 32767
    largest = max(int((real ^ (real >> 15)).max()), int((imaginary ^ (imaginary >> 15)).max()))
    if largest >= 16384:
        return 2
    if largest >= 8192:
        return 1
    return 0


@dataclass
class Transform:
    real: np.ndarray
    imaginary: np.ndarray
    shifts: list
    saturated: bool

    @property
    def exponent(self):
        return sum(self.shifts)


def run_stage(real, imaginary, span_log2, inverse):
    # Shift from the whole buffer, which holds exactly the stage's input set.
    shift = block_shift(real, imaginary)
    real = real >> shift
    imaginary = imaginary >> shift

    address = np.arange(POINTS, dtype=np.int64)
    first = address[((address >> span_log2) & 1) == 0]
    second = first + (1 << span_log2)
    index = stage_twiddle_index(first, span_log2)
    wr = TWIDDLE_COS[index]
    wi = TWIDDLE_SIN[index] if inverse else -TWIDDLE_SIN[index]

    x0r, x0i = real[first], imaginary[first]
    x1r, x1i = real[second], imaginary[second]
    if inverse:
        tr, ti = complex_multiply(x1r, x1i, wr, wi)
        y0r, y0i, y1r, y1i = x0r + tr, x0i + ti, x0r - tr, x0i - ti
    else:
        y0r, y0i = x0r + x1r, x0i + x1i
        y1r, y1i = complex_multiply(x0r - x1r, x0i - x1i, wr, wi)

    saturated = False
    result_real = np.empty_like(real)
    result_imaginary = np.empty_like(imaginary)
    for target, values, positions in (
        (result_real, y0r, first), (result_imaginary, y0i, first),
        (result_real, y1r, second), (result_imaginary, y1i, second),
    ):
        clipped, flag = saturate(values)
        target[positions] = clipped
        saturated |= flag
    return result_real, result_imaginary, shift, saturated


def forward_transform(real, imaginary):
    real = np.asarray(real, dtype=np.int64)
    imaginary = np.asarray(imaginary, dtype=np.int64)
    shifts = []
    saturated = False
    for span_log2 in range(10, -1, -1):
        real, imaginary, shift, flag = run_stage(real, imaginary, span_log2, inverse=False)
        shifts.append(shift)
        saturated |= flag
    return Transform(real, imaginary, shifts, saturated)


def inverse_transform(real, imaginary):
    real = np.asarray(real, dtype=np.int64)
    imaginary = np.asarray(imaginary, dtype=np.int64)
    shifts = []
    saturated = False
    for span_log2 in range(11):
        real, imaginary, shift, flag = run_stage(real, imaginary, span_log2, inverse=True)
        shifts.append(shift)
        saturated |= flag
    return Transform(real, imaginary, shifts, saturated)


def spectrum_bins(transform):
    # Return the forward output by bin k = -749..749.
    return transform.real[ACTIVE_ADDRESS], transform.imaginary[ACTIVE_ADDRESS]


# Reference words

def pack_reference(reference_real, reference_imaginary):
    words = []
    for word in range(REFERENCE_WORDS):
        value = 0
        for half in range(2):
            index = 2 * word + half
            if index < ACTIVE:
                pair = (int(reference_real[index]) & 0xFF) | ((int(reference_imaginary[index]) & 0xFF) << 8)
                value |= pair << (16 * half)
        words.append(value)
    return words


def unpack_reference(words):
    real = np.zeros(ACTIVE, dtype=np.int64)
    imaginary = np.zeros(ACTIVE, dtype=np.int64)
    for index in range(ACTIVE):
        pair = (words[index // 2] >> (16 * (index % 2))) & 0xFFFF
        real[index] = sign_extend(pair, 8)
        imaginary[index] = sign_extend(pair >> 8, 8)
    return real, imaginary


# Cross-spectrum pass

@dataclass
class CrossSpectrum:
    buffer_real: np.ndarray
    buffer_imaginary: np.ndarray
    residual_real: np.ndarray
    residual_imaginary: np.ndarray
    energy: int
    saturated: bool


def active_to_buffer(residual_real, residual_imaginary):
    real = np.zeros(POINTS, dtype=np.int64)
    imaginary = np.zeros(POINTS, dtype=np.int64)
    real[ACTIVE_ADDRESS] = residual_real
    imaginary[ACTIVE_ADDRESS] = residual_imaginary
    return real, imaginary


def cross_spectrum(transform, reference_real, reference_imaginary):
    yr, yi = spectrum_bins(transform)
    rr = np.asarray(reference_real, dtype=np.int64)
    ri = np.asarray(reference_imaginary, dtype=np.int64)
    xr, flag_real = saturate((yr * rr + yi * ri) >> 8)
    xi, flag_imaginary = saturate((yi * rr - yr * ri) >> 8)
    energy = int(np.sum(rr * rr + ri * ri))
    assert energy < ENERGY_LIMIT
    buffer_real, buffer_imaginary = active_to_buffer(xr, xi)
    return CrossSpectrum(buffer_real, buffer_imaginary, xr, xi, energy, flag_real or flag_imaginary)


# Peak search and threshold

def peak_search(profile):
    power = profile.real * profile.real + profile.imaginary * profile.imaginary
    lag = int(np.argmax(power))
    return lag, int(power[lag])


def threshold_fields(register):
    return register & 0xFFFF, (register >> 16) & 0x7F


def corrected_power(peak, forward_exponent, inverse_exponent):
    return peak << (2 * (forward_exponent + inverse_exponent))


def below_threshold(peak, forward_exponent, inverse_exponent, register):
    mantissa, exponent = threshold_fields(register)
    return corrected_power(peak, forward_exponent, inverse_exponent) < (mantissa << exponent)


def threshold_register(power):
    # Encode an absolute power as mantissa and exponent, rounding down.
    power = int(power)
    exponent = max(0, power.bit_length() - 16)
    assert exponent <= 0x7F
    return ((power >> exponent) & 0xFFFF) | (exponent << 16)


# Phasor

def phasor(phase):
    phase = np.asarray(phase, dtype=np.int64)
    step = ((phase + 16) >> 5) % 4096
    quadrant = step >> 10
    coarse = (step >> 5) % 32
    fine = step % 32
    ch, sh = PHASOR_C[coarse], PHASOR_S[coarse]
    fl, gl = PHASOR_F[fine], PHASOR_G[fine]
    c1 = (ch * fl - sh * gl + ROUND_15) >> 15
    s1 = (sh * fl + ch * gl + ROUND_15) >> 15
    cosine = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [c1, -s1, -c1], s1)
    sine = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [s1, c1, -s1], -c1)
    return cosine, sine


def bin_phase(tau64):
    tau64 = np.atleast_1d(np.asarray(tau64, dtype=np.int64))
    return (BINS[None, :] * tau64[:, None]) % LAG_MODULUS


# Zoom

def zoom_sums(residual_real, residual_imaginary, lags):
    pc, ps = phasor(bin_phase(lags))
    xr = np.asarray(residual_real, dtype=np.int64)[None, :]
    xi = np.asarray(residual_imaginary, dtype=np.int64)[None, :]
    # The sums stay below 2**42, so int64 holds them exactly.
    sum_real = np.sum(xr * pc - xi * ps, axis=1)
    sum_imaginary = np.sum(xr * ps + xi * pc, axis=1)
    sums = [(int(r), int(i)) for r, i in zip(sum_real, sum_imaginary)]
    for r, i in sums:
        assert -SUM_LIMIT <= r < SUM_LIMIT and -SUM_LIMIT <= i < SUM_LIMIT, "zoom sum outside 44 bits"
    return sums


def magnitude(total):
    return math.isqrt(total[0] * total[0] + total[1] * total[1])


def zoom_lags(integer_lag):
    return [(64 * integer_lag + 8 * (point - 8)) % LAG_MODULUS for point in range(ZOOM_POINTS)]


def fit_offset(magnitudes):
    best = 0
    for point in range(1, len(magnitudes)):
        if magnitudes[point] > magnitudes[best]:
            best = point
    if best == 0 or best == len(magnitudes) - 1:
        return best, 0
    denominator = 2 * magnitudes[best] - magnitudes[best - 1] - magnitudes[best + 1]
    numerator = 4 * (magnitudes[best + 1] - magnitudes[best - 1])
    offset = (2 * abs(numerator) + denominator) // (2 * denominator)
    if numerator < 0:
        offset = -offset
    return best, max(-4, min(4, offset))


def fitted_lag(integer_lag, best, offset):
    return (64 * integer_lag + 8 * (best - 8) + offset) % LAG_MODULUS


# Amplitude and subtract

def amplitude(total, energy):
    if energy == 0:
        return (0, 0), False
    values = []
    saturated = False
    for part in total:
        value = (part + 4 * energy) // (8 * energy)
        if value > 32767 or value < -32768:
            saturated = True
            value = max(-32768, min(32767, value))
        values.append(value)
    return (values[0], values[1]), saturated


def subtract(residual_real, residual_imaginary, reference_real, reference_imaginary, arrival_amplitude, tau64):
    pc, ps = phasor(bin_phase(tau64)[0])
    ar, ai = arrival_amplitude
    br = (ar * pc + ai * ps + ROUND_15) >> 15
    bi = (ai * pc - ar * ps + ROUND_15) >> 15
    rr = np.asarray(reference_real, dtype=np.int64)
    ri = np.asarray(reference_imaginary, dtype=np.int64)
    weight = rr * rr + ri * ri
    xr, flag_real = saturate(residual_real - ((br * weight) >> 12))
    xi, flag_imaginary = saturate(residual_imaginary - ((bi * weight) >> 12))
    return xr, xi, flag_real or flag_imaginary


# Arrival sequence

@dataclass
class Arrival:
    profile: Transform
    integer_lag: int
    peak: int
    zoom: list = field(default_factory=list)
    magnitudes: list = field(default_factory=list)
    best: int = 0
    offset: int = 0
    lag: int = 0
    final_sum: tuple = (0, 0)
    amplitude: tuple = (0, 0)
    stopped: bool = False
    residual_real: np.ndarray = None
    residual_imaginary: np.ndarray = None

    @property
    def inverse_exponent(self):
        return self.profile.exponent


@dataclass
class Sequence:
    forward: Transform
    cross: CrossSpectrum
    arrivals: list
    saturated: bool

    @property
    def results(self):
        return [arrival for arrival in self.arrivals if not arrival.stopped]

    def registers(self):
        values = {
            "FORWARD_EXPONENT": self.forward.exponent,
            "ENERGY": self.cross.energy,
            "RESULT_COUNT": len(self.results),
            "SATURATED": int(self.saturated),
        }
        for index in range(MAX_ARRIVALS):
            found = self.results[index] if index < len(self.results) else None
            values[f"LAG{index}"] = found.lag if found else 0
            values[f"AMPLITUDE{index}"] = ((found.amplitude[0] & 0xFFFF) << 16 | (found.amplitude[1] & 0xFFFF)) if found else 0
            values[f"PEAK{index}"] = found.peak if found else 0
            values[f"INFO{index}"] = found.inverse_exponent if found else 0
        return values


def find_arrival(cross, residual_real, residual_imaginary, buffer_real, buffer_imaginary, forward_exponent, threshold):
    profile = inverse_transform(buffer_real, buffer_imaginary)
    integer_lag, peak = peak_search(profile)
    arrival = Arrival(profile, integer_lag, peak)
    saturated = profile.saturated
    if below_threshold(peak, forward_exponent, profile.exponent, threshold):
        arrival.stopped = True
        return arrival, saturated

    arrival.zoom = zoom_sums(residual_real, residual_imaginary, zoom_lags(integer_lag))
    arrival.magnitudes = [magnitude(total) for total in arrival.zoom]
    arrival.best, arrival.offset = fit_offset(arrival.magnitudes)
    arrival.lag = fitted_lag(integer_lag, arrival.best, arrival.offset)
    arrival.final_sum = zoom_sums(residual_real, residual_imaginary, [arrival.lag])[0]
    arrival.amplitude, flag = amplitude(arrival.final_sum, cross.energy)
    return arrival, saturated or flag


def run_sequence(sample_real, sample_imaginary, reference_words, config, threshold):
    reference_real, reference_imaginary = unpack_reference(reference_words)
    count = (config & 7) + 1

    forward = forward_transform(sample_real, sample_imaginary)
    cross = cross_spectrum(forward, reference_real, reference_imaginary)
    saturated = forward.saturated or cross.saturated

    residual_real, residual_imaginary = cross.residual_real, cross.residual_imaginary
    buffer_real, buffer_imaginary = cross.buffer_real, cross.buffer_imaginary
    arrivals = []
    for index in range(count):
        arrival, flag = find_arrival(cross, residual_real, residual_imaginary,
                                     buffer_real, buffer_imaginary, forward.exponent, threshold)
        arrival.residual_real, arrival.residual_imaginary = residual_real, residual_imaginary
        arrivals.append(arrival)
        saturated |= flag
        if arrival.stopped or index == count - 1:
            break

        residual_real, residual_imaginary, flag = subtract(
            residual_real, residual_imaginary, reference_real, reference_imaginary,
            arrival.amplitude, arrival.lag)
        saturated |= flag
        buffer_real, buffer_imaginary = active_to_buffer(residual_real, residual_imaginary)

    return Sequence(forward, cross, arrivals, saturated)


# Stimulus

def zadoff_chu(root=137):
    index = np.arange(ACTIVE)
    return np.exp(-1j * np.pi * root * index * (index + 1) / ACTIVE)


def quantize_reference(sequence, scale):
    real = np.rint(scale * sequence.real).astype(np.int64)
    imaginary = np.rint(scale * sequence.imag).astype(np.int64)
    assert real.min() >= -128 and real.max() <= 127 and imaginary.min() >= -128 and imaginary.max() <= 127
    return real, imaginary


def gain_for_level(level_dbfs):
    # Return the spectrum gain whose symbol has this RMS per component, in dB below 32768.
    return 10 ** (level_dbfs / 20) * 32768 * math.sqrt(2) * POINTS / math.sqrt(ACTIVE)


def received_symbol(sequence, paths, noise_rms, generator, preroll=0):
    # Delay each path in the frequency domain, so a fractional lag is exact and the
    # symbol is periodic. The pre-roll is then the cyclic prefix.
    spectrum = np.zeros(POINTS, dtype=complex)
    for gain, lag in paths:
        spectrum[BINS % POINTS] += gain * sequence * np.exp(-2j * np.pi * BINS * lag / POINTS)
    clean = np.fft.ifft(spectrum)
    symbol = np.concatenate([clean[POINTS - preroll:], clean]) if preroll else clean
    noise = generator.standard_normal(len(symbol)) + 1j * generator.standard_normal(len(symbol))
    symbol = symbol + noise_rms * noise

    real = np.rint(symbol.real)
    imaginary = np.rint(symbol.imag)
    clipped = int(np.sum((real > 32767) | (real < -32768)) + np.sum((imaginary > 32767) | (imaginary < -32768)))
    real = np.clip(real, -32768, 32767).astype(np.int64)
    imaginary = np.clip(imaginary, -32768, 32767).astype(np.int64)
    return real[preroll:], imaginary[preroll:], real[:preroll], imaginary[:preroll], clipped


# Case files

def sample_word(real, imaginary):
    return ((int(real) & 0xFFFF) << 16) | (int(imaginary) & 0xFFFF)


def split_sample(word):
    return sign_extend(word >> 16, 16), sign_extend(word, 16)


def expected_words(sequence):
    registers = sequence.registers()
    words = {
        0x003: registers["FORWARD_EXPONENT"],
        0x004: registers["ENERGY"],
        0x005: registers["RESULT_COUNT"],
        0x006: registers["SATURATED"],
    }
    for index in range(MAX_ARRIVALS):
        for place, name in enumerate(("LAG", "AMPLITUDE", "PEAK", "INFO")):
            words[0x010 + 4 * index + place] = registers[f"{name}{index}"]
    return words


def build_case(sample_real, sample_imaginary, reference_words, config, threshold, preroll_real=(), preroll_imaginary=()):
    assert len(sample_real) == POINTS and len(reference_words) == REFERENCE_WORDS
    assert len(preroll_real) <= CASE_PREROLL_MAX
    words = [0] * CASE_WORDS
    words[0x000] = CASE_MAGIC
    words[0x001] = config & 7
    words[0x002] = threshold
    words[0x007] = len(preroll_real)
    for word, value in enumerate(reference_words):
        words[CASE_REFERENCE + word] = value
    for index in range(POINTS):
        words[CASE_SAMPLES + index] = sample_word(sample_real[index], sample_imaginary[index])
    for index in range(len(preroll_real)):
        words[CASE_PREROLL + index] = sample_word(preroll_real[index], preroll_imaginary[index])

    sequence = run_sequence(sample_real, sample_imaginary, reference_words, config, threshold)
    for address, value in expected_words(sequence).items():
        words[address] = value & 0xFFFFFFFF
    return words, sequence


def write_case(path, name, words):
    with open(path, "w") as stream:
        stream.write(f"// generated by tests/cases/gen_cases.py, case {name}\n")
        for value in words:
            stream.write(f"{value:08x}\n")


def read_case(path):
    words = []
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if line and not line.startswith("//"):
                words.append(int(line, 16))
    assert len(words) == CASE_WORDS, f"{path}: {len(words)} words"
    assert words[0] == CASE_MAGIC, f"{path}: bad magic"
    return words


def case_inputs(words):
    samples = [split_sample(words[CASE_SAMPLES + index]) for index in range(POINTS)]
    sample_real = np.array([sample[0] for sample in samples], dtype=np.int64)
    sample_imaginary = np.array([sample[1] for sample in samples], dtype=np.int64)
    reference_words = words[CASE_REFERENCE:CASE_REFERENCE + REFERENCE_WORDS]
    return sample_real, sample_imaginary, reference_words, words[0x001], words[0x002]


def check_case(words):
    # Return (address, expected in file, model value) for every disagreeing word.
    sample_real, sample_imaginary, reference_words, config, threshold = case_inputs(words)
    sequence = run_sequence(sample_real, sample_imaginary, reference_words, config, threshold)
    mismatches = []
    for address, value in sorted(expected_words(sequence).items()):
        if words[address] != value & 0xFFFFFFFF:
            mismatches.append((address, words[address], value & 0xFFFFFFFF))
    return mismatches, sequence


def describe(sequence):
    lines = [f"  forward exponent {sequence.forward.exponent} (shifts {sequence.forward.shifts}), "
             f"energy {sequence.cross.energy}, saturated {int(sequence.saturated)}"]
    for index, arrival in enumerate(sequence.arrivals):
        if arrival.stopped:
            lines.append(f"  arrival {index}: stopped at lag {arrival.integer_lag}, peak {arrival.peak}, "
                         f"inverse exponent {arrival.inverse_exponent}")
            continue
        lines.append(f"  arrival {index}: lag {arrival.lag} ({arrival.lag / 64:.4f} samples), "
                     f"amplitude {arrival.amplitude}, peak {arrival.peak}, inverse exponent {arrival.inverse_exponent}, "
                     f"best point {arrival.best}, offset {arrival.offset}")
    return "\n".join(lines)


def main(paths):
    failures = 0
    for path in paths:
        words = read_case(path)
        mismatches, sequence = check_case(words)
        print(f"{path}: {len(sequence.results)} arrivals, {'ok' if not mismatches else 'MISMATCH'}")
        print(describe(sequence))
        for address, expected, model in mismatches:
            print(f"  word 0x{address:03x}: file {expected:08x}, model {model:08x}")
        failures += bool(mismatches)
    print(f"{len(paths) - failures} cases agree, {failures} disagree")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
