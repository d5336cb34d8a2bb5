#!/usr/bin/env python3
# Zoom lane vectors

import argparse
import math
import os
import random
import sys

BINS = 1499
HALF_BAND = 749
LAG_MODULUS = 1 << 17
SUM_BITS = 44
SMALL_LIMIT = 1 << 39
FULL_SCALE = 32767


def rounded(value):
    return math.floor(value + 0.5)


COARSE_COSINE = [rounded(32767 * math.cos(2 * math.pi * h / 128)) for h in range(32)]
COARSE_SINE = [rounded(32767 * math.sin(2 * math.pi * h / 128)) for h in range(32)]
FINE_COSINE = [rounded(32767 * math.cos(2 * math.pi * l / 4096)) for l in range(32)]
FINE_SINE = [rounded(32767 * math.sin(2 * math.pi * l / 4096)) for l in range(32)]


def phasor(phase):
    # 12-bit phase, quadrant, coarse and fine index
    u = ((phase + 16) >> 5) % 4096
    quadrant = u >> 10
    coarse = (u >> 5) % 32
    fine = u % 32

    # rotation of the coarse phasor by the fine one
    c1 = (COARSE_COSINE[coarse] * FINE_COSINE[fine] - COARSE_SINE[coarse] * FINE_SINE[fine] + (1 << 14)) >> 15
    s1 = (COARSE_SINE[coarse] * FINE_COSINE[fine] + COARSE_COSINE[coarse] * FINE_SINE[fine] + (1 << 14)) >> 15
    return [(c1, s1), (-s1, c1), (-c1, -s1), (s1, -c1)][quadrant]


def phases(tau, count):
    return [((j - HALF_BAND) * tau) % LAG_MODULUS for j in range(count)]


def zoom_sums(words, tau):
    total_real = 0
    total_imag = 0
    for (x_real, x_imag), phase in zip(words, phases(tau, len(words))):
        p_cos, p_sin = phasor(phase)
        total_real += x_real * p_cos - x_imag * p_sin
        total_imag += x_real * p_sin + x_imag * p_cos
    return total_real, total_imag


def full_scale(positive):
    return FULL_SCALE if positive else -FULL_SCALE - 1


def aligned(tau, count, real_weight, imag_weight):
    # Pick each component at full scale with the sign that adds to
    # real_weight * c_r + imag_weight * c_i.
    words = []
    for phase in phases(tau, count):
        p_cos, p_sin = phasor(phase)
        words.append((full_scale(real_weight * p_cos + imag_weight * p_sin >= 0),
                      full_scale(imag_weight * p_cos - real_weight * p_sin >= 0)))
    return words


def constant(value, count):
    return [(value, value)] * count


def make_cases(generator):
    random_tau = generator.randrange(LAG_MODULUS)
    cases = []

    # ordinary sums
    cases.append(("random", random_tau, [(generator.randrange(-32768, 32768), generator.randrange(-32768, 32768))
                                         for _ in range(BINS)]))
    cases.append(("random with gaps", generator.randrange(LAG_MODULUS),
                  [(generator.randrange(-32768, 32768), generator.randrange(-32768, 32768)) for _ in range(BINS)]))

    # Find the constant input whose lag-0 sum lies just inside and just outside 2^39.
    phase_zero_cosine = phasor(0)[0]
    edge = -(-SMALL_LIMIT // (BINS * phase_zero_cosine))
    cases.append(("lag 0 just below 2^39", 0, constant(edge - 1, BINS)))
    cases.append(("lag 0 just above 2^39", 0, constant(edge, BINS)))
    cases.append(("lag 0 below -2^39", 0, constant(-edge, BINS)))
    cases.append(("lag 0 full scale negative", 0, constant(-32768, BINS)))

    # full scale in every bin, in phase with the phasor
    for name, real_weight, imag_weight in (("real positive", 1, 0), ("real negative", -1, 0),
                                           ("imaginary positive", 0, 1), ("imaginary negative", 0, -1),
                                           ("diagonal", 1, 1)):
        tau = generator.randrange(LAG_MODULUS)
        cases.append((f"in phase, {name}", tau, aligned(tau, BINS, real_weight, imag_weight)))

    # The lane has no word count, so a longer stream than one pass reaches bit 42.
    tau = generator.randrange(LAG_MODULUS)
    cases.append(("in phase, four passes long", tau, aligned(tau, 4 * BINS, -1, 0)))
    return cases


def parse_arguments():
    parser = argparse.ArgumentParser(description="Write zoom lane stimulus and the exact expected sums.")
    parser.add_argument("out", help="folder for vectors.txt")
    parser.add_argument("--seed", type=int, default=1)
    return parser.parse_args()


def main():
    args = parse_arguments()
    generator = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)
    path = os.path.join(args.out, "vectors.txt")
    mask = (1 << SUM_BITS) - 1

    # Write each case and its words, with a gap count before every word
    with open(path, "w") as stream:
        for index, (name, tau, words) in enumerate(make_cases(generator)):
            total_real, total_imag = zoom_sums(words, tau)
            if max(abs(total_real), abs(total_imag)) >= 1 << (SUM_BITS - 1):
                sys.exit(f"zoom lane: case {name} leaves the signed {SUM_BITS}-bit range")
            stream.write(f"case {index} {tau:05x} {len(words)} {total_real & mask:011x} {total_imag & mask:011x}\n")
            gaps = "gaps" in name
            for x_real, x_imag in words:
                gap = generator.choice((0, 0, 0, 1, 2)) if gaps else 0
                stream.write(f"{x_real & 0xFFFF:04x}{x_imag & 0xFFFF:04x} {gap}\n")
            size = max(abs(total_real), abs(total_imag))
            print(f"zoom lane: case {index:2d} {name:30s} tau {tau:6d}, {len(words):4d} words, "
                  f"c = ({total_real}, {total_imag}), larger part 2^{math.log2(max(size, 1)):.2f}"
                  f"{', beyond 2^39' if size > SMALL_LIMIT else ''}", flush=True)
        stream.write("end\n")
    print(f"zoom lane: vectors written to {path}", flush=True)


if __name__ == "__main__":
    main()
