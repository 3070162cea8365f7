#!/usr/bin/env python3
# Solver unit test vectors

import argparse
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import obs_model as model

MASK64 = (1 << 64) - 1
MAX_CASES = 64
LIMIT = (1 << 63) - 1


def clip16(value):
    return max(-32768, min(32767, int(round(value))))


def complex_samples(rng, count, amplitude):
    return [(clip16(rng.gauss(0, amplitude)), clip16(rng.gauss(0, amplitude))) for _ in range(count)]


def tone_samples(rng, count, amplitude, tones):
    freqs = [rng.uniform(-0.02, 0.02) for _ in range(tones)]
    phases = [rng.uniform(0, 2 * math.pi) for _ in range(tones)]
    out = []
    for n in range(count):
        value = sum(cmath.exp(1j * (2 * math.pi * f * n + p)) for f, p in zip(freqs, phases))
        value *= amplitude / tones
        out.append((clip16(value.real), clip16(value.imag)))
    return out


def constant_envelope(rng, count, amplitude):
    out = []
    for _ in range(count):
        angle = rng.uniform(0, 2 * math.pi)
        out.append((clip16(amplitude * math.cos(angle)), clip16(amplitude * math.sin(angle))))
    return out


def observe(rng, x, cross, noise):
    """A short linear path on x plus a cross-band term and noise"""
    taps = [complex(rng.uniform(-0.8, 0.8), rng.uniform(-0.8, 0.8)) for _ in range(3)]
    gain = complex(rng.uniform(-0.3, 0.3), rng.uniform(-0.3, 0.3))
    y = []
    for n in range(len(x)):
        value = 0j
        for d, tap in enumerate(taps):
            if n - d >= 0:
                value += tap * complex(*x[n - d])
        value += gain * complex(*cross[n])
        value += complex(rng.gauss(0, noise), rng.gauss(0, noise))
        y.append((clip16(value.real), clip16(value.imag)))
    return y


def capture_sums(rng, make_x, noise):
    x0 = make_x()
    x1 = make_x()
    bands = []
    for x, other in ((x0, x1), (x1, x0)):
        self_band, cross_band = model.products(x, other)
        y = observe(rng, x, cross_band, noise)
        bands.append(model.accumulate(x, self_band, cross_band, y, 1))
    return bands


def accumulated(rng, make_x, captures, noise=30.0):
    sums = [None, None]
    for index in range(captures):
        bands = capture_sums(rng, make_x, noise)
        for band in range(2):
            sums[band], _ = model.add_sums(sums[band], bands[band], index == 0)
    return sums


def saturate_scaled(sums, shifts):
    """Column j scaled by 2^shifts[j] on both sides, saturated to 64 bits"""
    out = []
    for (j, k), value in zip(model.ENTRY_PAIRS, sums[:model.GRAM_ENTRIES]):
        scale = shifts[j] + shifts[k]
        out.append(tuple(model.sat(part << scale, 64) for part in value))
    for j, value in enumerate(sums[model.GRAM_ENTRIES:]):
        out.append(tuple(model.sat(part << shifts[j], 64) for part in value))
    return out


def limit_pattern(rng):
    choices = (LIMIT, -LIMIT - 1, 0, 1, -1)
    out = []
    for j, k in model.ENTRY_PAIRS:
        if j == k:
            out.append((LIMIT, rng.choice(choices)))
        else:
            out.append((rng.choice(choices), rng.choice(choices)))
    for _ in range(model.COLUMNS):
        out.append((rng.choice(choices), rng.choice(choices)))
    return out


def random_words(rng):
    return [(rng.randint(-LIMIT - 1, LIMIT), rng.randint(-LIMIT - 1, LIMIT)) for _ in range(model.ENTRIES)]


def build_cases(seed, search):
    rng = random.Random(seed)
    cases = []

    def add(name, sums, load):
        cases.append((name, sums, load))

    # Random basis data at several levels, one or more captures
    for index, (amplitude, captures) in enumerate(((2000, 1), (8000, 1), (20000, 1), (6000, 3), (12000, 2))):
        add("random_basis_%d" % index,
            accumulated(rng, lambda: complex_samples(rng, 512, amplitude), captures), 16)
    add("random_basis_load0", accumulated(rng, lambda: complex_samples(rng, 512, 5000), 1), 0)
    add("random_basis_load_max", accumulated(rng, lambda: complex_samples(rng, 512, 9000), 1), 65535)
    add("random_basis_small", accumulated(rng, lambda: complex_samples(rng, 512, 40), 1), 3)

    # Ill-conditioned: narrowband references and constant envelopes
    for index, (tones, load) in enumerate(((1, 16), (2, 16), (3, 0), (1, 0), (2, 1))):
        add("narrowband_%d" % index,
            accumulated(rng, lambda: tone_samples(rng, 512, 15000, tones), 1, noise=2.0), load)
    for index, load in enumerate((0, 16)):
        add("constant_envelope_%d" % index,
            accumulated(rng, lambda: constant_envelope(rng, 512, 12000), 1, noise=1.0), load)

    # Zero sums
    zeros = [(0, 0)] * model.ENTRIES
    add("zeros_load0", [zeros, zeros], 0)
    add("zeros_load16", [zeros, zeros], 16)
    good = accumulated(rng, lambda: complex_samples(rng, 512, 7000), 1)
    add("zeros_band1", [good[0], zeros], 0)
    add("zeros_band0", [zeros, good[1]], 0)

    # Sums at and near the 64-bit limits
    for index, load in enumerate((0, 16, 65535)):
        add("limits_pattern_%d" % index, [limit_pattern(rng), limit_pattern(rng)], load)
    for index in range(3):
        base = accumulated(rng, lambda: complex_samples(rng, 512, 16000), 1)
        scaled = [saturate_scaled(base[band], [rng.randint(0, 24) for _ in range(12)]) for band in range(2)]
        add("limits_scaled_%d" % index, scaled, 16)
    for index in range(4):
        add("random_words_%d" % index, [random_words(rng), random_words(rng)], rng.choice((0, 16, 1000)))

    # Right-hand side far above and below the matrix
    base = accumulated(rng, lambda: complex_samples(rng, 512, 3000), 1)
    high = [list(base[band]) for band in range(2)]
    for band in range(2):
        for j in range(model.COLUMNS):
            high[band][model.GRAM_ENTRIES + j] = (rng.choice((LIMIT, -LIMIT - 1)), rng.randint(-LIMIT, LIMIT))
    add("rhs_limits", high, 16)
    low = [list(base[band]) for band in range(2)]
    for band in range(2):
        for j in range(model.COLUMNS):
            low[band][model.GRAM_ENTRIES + j] = (rng.randint(-3, 3), rng.randint(-3, 3))
    add("rhs_small", low, 16)

    # A right-hand side far from the range of an ill-conditioned matrix clamps z and c
    for index, load in enumerate((2, 16)):
        base = accumulated(rng, lambda: tone_samples(rng, 512, 15000, 3), 1, noise=2.0)
        for band in range(2):
            entries = list(base[band])
            for j in range(model.COLUMNS):
                entries[model.GRAM_ENTRIES + j] = (rng.randint(-2 ** 40, 2 ** 40), rng.randint(-2 ** 40, 2 ** 40))
            base[band] = entries
        add("clamped_solution_%d" % index, base, load)

    # One strong column, so that its coefficient is rounded down rather than shifted up
    base = accumulated(rng, lambda: complex_samples(rng, 512, 1000), 1)
    strong = [saturate_scaled(base[band], [18 if j == band else 0 for j in range(12)]) for band in range(2)]
    add("strong_column", strong, 16)

    # Off-diagonal sums at the limits clamp A to -32767 or 32767, and a full
    # loading keeps the pivots positive
    clamp_rng = random.Random(seed + 3)
    for index in range(4):
        sums = accumulated(clamp_rng, lambda: complex_samples(clamp_rng, 512, 6000), 1)
        for band in range(2):
            entries = list(sums[band])
            for _ in range(3):
                j = clamp_rng.randint(0, 10)
                k = clamp_rng.randint(j + 1, 11)
                entries[model.ENTRY_PAIRS.index((j, k))] = (clamp_rng.choice((-LIMIT - 1, LIMIT)),
                                                            clamp_rng.choice((-LIMIT - 1, LIMIT)))
            sums[band] = entries
        add("clamped_matrix_%d" % index, sums, 65535)

    # Entries that round to exactly -32768 before the symmetric clamp
    sums = accumulated(clamp_rng, lambda: complex_samples(clamp_rng, 512, 6000), 1)
    for band in range(2):
        entries = list(sums[band])
        shifts = [model.column_shift(entries[model.ENTRY_PAIRS.index((j, j))][0]) for j in range(model.COLUMNS)]
        for j, k in ((0, 1), (2, 7), (5, 9)):
            entries[model.ENTRY_PAIRS.index((j, k))] = (-32768 << (shifts[j] + shifts[k]),
                                                        -32768 << (shifts[j] + shifts[k]))
        sums[band] = entries
    add("exact_lowest", sums, 65535)

    # Clamped L that the solve survives
    # A unit pivot in column k with a clamped A[k][i] gives a clamped L[i][k],
    # and a loading above 2^14 keeps the pivot of row i positive.
    search_rng = random.Random(seed + 1)
    found = 0
    for _ in range(search):
        sums = accumulated(search_rng, lambda: complex_samples(search_rng, 512, 6000), 1)
        for band in range(2):
            k = search_rng.randint(0, 10)
            i = search_rng.randint(k + 1, 11)
            entries = list(sums[band])
            for e, pair in enumerate(model.ENTRY_PAIRS):
                if k in pair:
                    entries[e] = (0, 0)
            entries[model.ENTRY_PAIRS.index((k, k))] = (1, 0)
            entries[model.ENTRY_PAIRS.index((k, i))] = (search_rng.randint(-1000, 1000), LIMIT)
            sums[band] = entries
        load = search_rng.randint(17000, 30000)
        outcomes = [model.solve(sums[band], load) for band in range(2)]
        if all(not pivot and clamped_lower(trace) for _, pivot, trace in outcomes):
            add("clamped_lower_%d" % found, sums, load)
            found += 1
            if found == 3:
                break

    return cases


def clamped_lower(trace):
    return any(name.startswith("L") for name in trace["saturations"])


def hex_row(value):
    return "%032x" % (((value[0] & MASK64) << 64) | (value[1] & MASK64))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--search", type=int, default=400,
                        help="random sums to try for cases with a clamped L")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    cases = build_cases(args.seed, args.search)

    if len(cases) > MAX_CASES:
        raise SystemExit("%d cases, the testbench holds %d" % (len(cases), MAX_CASES))

    sums_lines = []
    expected_lines = []
    names = []
    fill = random.Random(args.seed + 2)
    for name, sums, load in cases:
        coefs = []
        flags = 0
        notes = []
        for band in range(2):
            band_coefs, pivot, trace = model.solve(sums[band], load)
            coefs.extend(band_coefs)
            flags |= int(pivot) << band
            if pivot:
                notes.append("pivot%d at column %d" % (band, trace["pivot_column"]))
            if trace["saturations"]:
                notes.append("%d saturations in band %d" % (len(trace["saturations"]), band))
        print("case %-22s load %5d  %s" % (name, load, ", ".join(notes) or "clean"))
        rows = list(sums[0]) + list(sums[1])
        for row in range(256):
            if row < len(rows):
                sums_lines.append(hex_row(rows[row]))
            else:
                sums_lines.append("%032x" % fill.getrandbits(128))
        expected_lines.append("%016x" % load)
        expected_lines.append("%016x" % flags)
        for coef in coefs:
            expected_lines.append("%016x" % (((coef[0] & 0xFFFFFFFF) << 32) | (coef[1] & 0xFFFFFFFF)))
        names.append(name)

    with open(os.path.join(args.out, "sums.hex"), "w") as handle:
        handle.write("\n".join(sums_lines) + "\n")
    with open(os.path.join(args.out, "expected.hex"), "w") as handle:
        handle.write("\n".join(expected_lines) + "\n")
    with open(os.path.join(args.out, "names.txt"), "w") as handle:
        handle.write("\n".join(names) + "\n")
    print("wrote %d cases to %s" % (len(cases), args.out))


if __name__ == "__main__":
    main()
