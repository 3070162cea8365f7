#!/usr/bin/env python3
"""Separation unit test vectors"""

import argparse
import pathlib
import random
import sys

REPO = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(REPO / "model"))

import obs_model  # noqa: E402

BAND_SAMPLES = obs_model.BAND_SAMPLES
COLUMNS = obs_model.COLUMNS
ROWS_PER_BAND = BAND_SAMPLES // 4

# Ready patterns, as the testbench reads them: mode, then three numbers.
# always: ready high. random: high with the given percentage.
# stretch: low for a random length in [a, b] cycles, then high for up to c.
READY_ALWAYS = (0, 0, 0, 0)


def ready_random(percent):
    return (1, percent, 0, 0)


def ready_stretch(low_min, low_max, high_max):
    return (2, low_min, low_max, high_max)


# Data sets

def random_samples(rng, count, limit):
    return [(rng.randint(-limit, limit - 1), rng.randint(-limit, limit - 1)) for _ in range(count)]


def full_scale_samples(rng, count):
    corners = (-32768, 32767)
    return [(rng.choice(corners), rng.choice(corners)) for _ in range(count)]


def random_coefs(rng, limit):
    return [(rng.randint(-limit, limit - 1), rng.randint(-limit, limit - 1)) for _ in range(COLUMNS)]


def saturating_coefs(rng):
    # Put values on both sides of the Q4.12 limits, with the rounding bit set
    # or clear, together with the extremes of the 32-bit word.
    edges = [
        32767 * 4096 + 2047,
        32767 * 4096 + 2048,
        -32768 * 4096 - 2048,
        -32768 * 4096 - 2049,
        (1 << 31) - 1,
        -(1 << 31),
        40000 * 4096,
        -40000 * 4096,
    ]
    values = []
    for _ in range(COLUMNS):
        values.append((rng.choice(edges), rng.choice(edges)))
    return values


def full_scale_coefs(rng):
    extremes = ((1 << 31) - 1, -(1 << 31))
    return [(rng.choice(extremes), rng.choice(extremes)) for _ in range(COLUMNS)]


# Packing

def word(sample):
    return ((sample[0] & 0xFFFF) << 16) | (sample[1] & 0xFFFF)


def rows(band_values):
    out = []
    for band in range(2):
        values = band_values[band]
        for row in range(ROWS_PER_BAND):
            packed = 0
            for slot in range(4):
                packed |= word(values[4 * row + slot]) << (32 * slot)
            out.append(packed)
    return out


def coef_word(coef):
    return ((coef[0] & 0xFFFFFFFF) << 32) | (coef[1] & 0xFFFFFFFF)


def result_word(result):
    parts = [value & 0xFFFFFFFF for value in result]
    return (parts[0] << 96) | (parts[1] << 64) | (parts[2] << 32) | parts[3]


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


# Cases

def make_cases(rng):
    cases = []

    def add(name, lags, data, coefs, ready0, ready1):
        cases.append(dict(name=name, lags=lags, data=data, coefs=coefs, ready=(ready0, ready1)))

    add("random_lag0_lag1", (0, 1), "random", "moderate", READY_ALWAYS, READY_ALWAYS)
    add("random_lag15_lag0", (15, 0), "random", "moderate", READY_ALWAYS, READY_ALWAYS)
    add("random_lag1_lag15", (1, 15), "random", "moderate", ready_random(70), ready_random(40))
    add("random_lags", (rng.randint(0, 15), rng.randint(0, 15)), "random", "moderate",
        ready_random(50), ready_random(50))
    add("coef_saturation", (1, 15), "random", "saturating", ready_random(60), READY_ALWAYS)
    add("output_saturation", (0, 15), "full_scale", "full_scale", ready_random(30), ready_random(80))
    add("long_stall", (15, 1), "random", "moderate",
        ready_stretch(200, 1500, 40), ready_stretch(300, 2000, 20))
    add("single_beat_bursts", (rng.randint(0, 15), rng.randint(0, 15)), "random", "moderate",
        ready_stretch(1, 12, 1), ready_stretch(1, 12, 1))
    add("small_values", (0, 0), "small", "moderate", ready_random(90), ready_random(90))
    add("random_lags_back_to_back", (rng.randint(0, 15), rng.randint(0, 15)), "random", "moderate",
        READY_ALWAYS, ready_random(65))
    return cases


def build(case, rng):
    if case["data"] == "full_scale":
        x = [full_scale_samples(rng, BAND_SAMPLES) for _ in range(2)]
        cross = [full_scale_samples(rng, BAND_SAMPLES) for _ in range(2)]
        y = [full_scale_samples(rng, BAND_SAMPLES) for _ in range(2)]
    elif case["data"] == "small":
        x = [random_samples(rng, BAND_SAMPLES, 64) for _ in range(2)]
        cross = [random_samples(rng, BAND_SAMPLES, 64) for _ in range(2)]
        y = [random_samples(rng, BAND_SAMPLES, 64) for _ in range(2)]
    else:
        x = [random_samples(rng, BAND_SAMPLES, 32768) for _ in range(2)]
        cross = [random_samples(rng, BAND_SAMPLES, 32768) for _ in range(2)]
        y = [random_samples(rng, BAND_SAMPLES, 32768) for _ in range(2)]

    coefs = []
    for band in range(2):
        if case["coefs"] == "saturating":
            coefs.append(saturating_coefs(rng))
        elif case["coefs"] == "full_scale":
            coefs.append(full_scale_coefs(rng))
        else:
            coefs.append(random_coefs(rng, 1 << 26))

    results = []
    for band in range(2):
        results += obs_model.separate(coefs[band], x[band], cross[band], y[band], case["lags"][band])
    return x, cross, y, coefs, results


def saturated_count(results):
    limit = (1 << 31) - 1
    return sum(1 for result in results for value in result if value in (limit, -limit - 1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)
    cases = make_cases(rng)

    with open(args.out / "separation_cases.txt", "w") as listing:
        for index, case in enumerate(cases):
            x, cross, y, coefs, results = build(case, rng)
            prefix = args.out / f"separation_{index}"
            write_hex(f"{prefix}_ram.hex", rows(x) + rows(cross) + rows(y), 32)
            write_hex(f"{prefix}_coef.hex", [coef_word(coef) for coef in coefs[0] + coefs[1]], 16)
            write_hex(f"{prefix}_expect.hex", [result_word(result) for result in results], 32)
            fields = list(case["lags"]) + list(case["ready"][0]) + list(case["ready"][1])
            listing.write(case["name"] + " " + " ".join(str(field) for field in fields) + "\n")
            print(f"case {index} {case['name']}: lags {case['lags'][0]} and {case['lags'][1]}, "
                  f"{saturated_count(results)} saturated output parts")

    print(f"wrote {len(cases)} separation cases to {args.out}")


if __name__ == "__main__":
    main()
