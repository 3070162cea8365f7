#!/usr/bin/env python3
# Reference model checks

import math
import sys
import time
from fractions import Fraction
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import case_table
import obs_model as om
import signals
import stimulus

# Take figures over the samples that the sums cover, because the first three
# lack the taps before the capture and the last lag - 1 have no observation.
SUMMED = slice(3, 497)

results = {"passed": 0, "failed": 0}


def check(name, condition, detail=""):
    status = "PASS" if condition else "FAIL"
    results["passed" if condition else "failed"] += 1
    print("  %s  %s%s" % (status, name, "  (%s)" % detail if detail else ""))


def power_db(signal, reference):
    return 10 * math.log10(np.sum(np.abs(signal[SUMMED]) ** 2) / np.sum(np.abs(reference[SUMMED]) ** 2))


def complex_array(samples):
    return np.array([complex(i, q) for i, q in samples])


def band_view(result, band):
    lag = result["locked_lag"][band]
    columns = np.array([complex_array(column) for column in
                        om.basis(result["x"][band], result["self"][band], result["cross"][band])]).T
    observed = complex_array(om.aligned(result["y"][band], lag))
    errors = result["err%d" % band]
    linear_error = np.array([complex(e[0], e[1]) for e in errors]) / 4096.0
    intermod = np.array([complex(e[2], e[3]) for e in errors]) / 4096.0
    coefs = np.array([complex(i, q) for i, q in result["coef"][12 * band:12 * band + 12]]) / 2 ** 24
    return {"lag": lag, "columns": columns, "v": observed, "lin": linear_error,
            "imd": intermod, "coef": coefs}


def aligned_float(values, lag):
    return np.array([values[n + lag - 1] if 0 <= n + lag - 1 < om.BAND_SAMPLES else 0
                     for n in range(om.BAND_SAMPLES)])


def least_squares(columns, observed, loading):
    gram = columns[SUMMED].conj().T @ columns[SUMMED] + np.diag(loading)
    cross = columns[SUMMED].conj().T @ observed[SUMMED]
    return np.linalg.solve(gram, cross)


def reported_error(columns, observed, coefs):
    """Linear error as the block reports it, with the self term left in."""
    return observed - columns[:, :4] @ coefs[:4] - columns[:, 8:] @ coefs[8:]


def scaled_solution_error(trace, coefs, load=case_table.DEFAULT_LOAD):
    """Relative distance of the coefficients from the exact solution of the
    solver's own scaled and loaded system."""
    scaled = np.array([[complex(*trace["A"][j][k]) for k in range(om.COLUMNS)]
                       for j in range(om.COLUMNS)])
    rhs = np.array([complex(*value) for value in trace["w"]])
    solution = np.linalg.solve(scaled + load * np.eye(om.COLUMNS), rhs)
    exact = solution * 2.0 ** (trace["t"] - np.array(trace["s"]))
    return np.linalg.norm(coefs - exact) / np.linalg.norm(exact)


def model_loading(trace, load):
    """The solver's diagonal loading in units of the exact products. A sum
    counts in units of 2^6 because the lane drops 6 bits of every product."""
    return np.array([load * 4.0 ** shift * 64 for shift in trace["s"]])


def run_fixed(setup, captures, load=case_table.DEFAULT_LOAD, analyzer=None, time_override=None):
    """Feed (rng, noise_rng, time0) captures of one setup to an analyzer."""
    analyzer = analyzer or om.Analyzer()
    out = []
    for rng, noise_rng, time0 in captures:
        synthesis = signals.synthesize(rng, setup, time0, noise_rng)
        model_time = time0 if time_override is None else time_override
        result = analyzer.run_update(signals.as_valid_list(synthesis["obs"]),
                                     signals.as_valid_list(synthesis["refs"][0]),
                                     signals.as_valid_list(synthesis["refs"][1]),
                                     setup["freq"][0], setup["freq"][1], load, model_time)
        out.append((synthesis, result))
    return out


# Definitions

def test_definitions():
    print("definitions")

    margins = []
    for index in range(256):
        for value in (math.cos(2 * math.pi * index / 256), math.sin(2 * math.pi * index / 256)):
            margins.append(abs((32767 * value) % 1 - 0.5))
    check("NCO tables have no entry on a half", min(margins) > 1e-3,
          "closest %.4f" % min(margins))

    check("rnd, sat and sym", om.rnd(-3, 1) == -1 and om.rnd(3, 1) == 2 and om.rnd(-96, 6) == -1
          and om.rnd(-97, 6) == -2 and om.sat(40000, 16) == 32767 and om.sat(-40000, 16) == -32768
          and om.sym(40000, 16) == 32767 and om.sym(-40000, 16) == -32767 and om.sym(-32767, 16) == -32767)

    wrong = 0
    values = list(range(1, 70000, 7)) + [int(1.37 ** k) for k in range(1, 85)]
    for value in values:
        recip, exponent = om.rsqrt(value)
        mantissa = value >> 2 * exponent if exponent >= 0 else value << -2 * exponent
        if not ((1 << 14) * 4.0 ** exponent <= value < (1 << 16) * 4.0 ** exponent):
            wrong += 1
        if not (recip * recip * mantissa <= 1 << 46 < (recip + 1) ** 2 * mantissa and recip < 1 << 17):
            wrong += 1
    check("reciprocal square root meets its definition", wrong == 0,
          "%d pivots from 1 to %d" % (len(values), max(values)))

    corner = (-32768, -32768)
    largest = max(abs(om.lane_round(part)) for part in om.conj_mul(corner, corner))
    check("lane product after rounding is at most 2^25", largest == 1 << 25,
          "512 of them reach 2^34, below 2^35")


def worst_observation(freq, phase0, taps, step, target):
    """Corner observation that drives output target of an FIR over the mixer
    output (taps applied at the given step) to its negative limit."""
    obs = []
    for k in range(om.CAPTURE_SAMPLES):
        index = ((phase0 + k * freq) & 0xFFFF) >> 8
        tap = step * target - k
        sign = np.sign(taps[tap]) if 0 <= tap < len(taps) else 0
        obs.append(min(((i, q) for i in (-2048, 2047) for q in (-2048, 2047)),
                       key=lambda pair: sign * (pair[0] * om.COS_TAB[index] + pair[1] * om.SIN_TAB[index])))
    return obs


def test_extremes():
    print("data path extremes")

    # Hold every sample at table index 32, where both entries are 23170.
    freq = 1
    phase0 = 8192
    upsampled = np.zeros(21, dtype=int)
    upsampled[::2] = om.H2
    cascade = np.convolve(upsampled, om.H1)

    peaks = []
    for taps, step in ((om.H1, 2), (cascade, 4)):
        obs = worst_observation(freq, phase0, taps, step, 30)
        mixed = om.mix(obs, phase0, freq)
        half = om.halfband(mixed, om.H1, 5, 1024)
        decimated = om.halfband(half, om.H2, 9, om.BAND_SAMPLES)
        stages = (mixed, half, decimated)
        peaks.append([max(abs(part) for sample in values for part in sample) for values in stages])
    reached = [max(stage) for stage in zip(*peaks)]
    check("mixer, first and second half-band stay in 16 bits", max(reached) < 32768,
          "reached %d, %d and %d" % tuple(reached))

    self_band, cross_band = om.products([(32767, 32767)], [(-32768, -32768)])
    check("product builder at full scale", self_band[0] == (32765, 32765)
          and cross_band[0] == (32767, 32767), "q clamps at 65535")


def shift_round(values, shift):
    return (values + (1 << (shift - 1))) >> shift


def parts(samples):
    array = np.array(samples, dtype=np.int64).reshape(-1, 2)
    return array[:, 0], array[:, 1]


def delayed_parts(values, tap):
    out = np.zeros_like(values)
    out[tap:] = values[:len(values) - tap]
    return out


def test_cross_check():
    print("vectorized cross-check (case coherent, update 0)")
    case = case_table.case("coherent")
    inputs, result = stimulus.run_case(case)[0]
    obs_i, obs_q = parts(result["capture"]["obs"])
    freq = case["freq"]
    count = om.BAND_SAMPLES
    for band in range(2):
        # Demux
        index = ((result["phase0"][band] + np.arange(om.CAPTURE_SAMPLES) * freq[band]) & 0xFFFF) >> 8
        cosine = np.array(om.COS_TAB, dtype=np.int64)[index]
        sine = np.array(om.SIN_TAB, dtype=np.int64)[index]
        y = []
        for mixed in (shift_round(obs_i * cosine + obs_q * sine, 12),
                      shift_round(obs_q * cosine - obs_i * sine, 12)):
            half = shift_round(np.convolve(mixed, np.array(om.H1, dtype=np.int64))[0:2048:2], 5)
            y.append(shift_round(np.convolve(half, np.array(om.H2, dtype=np.int64))[0:1024:2], 9))
        check("band %d demux" % band, np.array_equal(np.stack(y, 1), np.array(result["y"][band])))

        # Products
        x_i, x_q = parts(result["x"][band])
        other_i, other_q = parts(result["x"][1 - band])
        terms = [(x_i, x_q)]
        for power in (x_i * x_i + x_q * x_q, other_i * other_i + other_q * other_q):
            scale = np.minimum((power + (1 << 14)) >> 15, 65535)
            terms.append(tuple(np.clip(shift_round(part * scale, 16), -32768, 32767) for part in (x_i, x_q)))
        check("band %d products" % band,
              np.array_equal(np.stack(terms[1], 1), np.array(result["self"][band]))
              and np.array_equal(np.stack(terms[2], 1), np.array(result["cross"][band])))

        # Alignment
        y_i, y_q = y
        magnitudes = []
        for lag in range(om.LAGS):
            rows = slice(0, om.ALIGN_SAMPLES)
            shifted = slice(lag, lag + om.ALIGN_SAMPLES)
            sum_i = shift_round(x_i[rows] * y_i[shifted] + x_q[rows] * y_q[shifted], 6).sum()
            sum_q = shift_round(x_i[rows] * y_q[shifted] - x_q[rows] * y_i[shifted], 6).sum()
            magnitudes.append(abs(sum_i) + abs(sum_q))
        check("band %d measured lag" % band, int(np.argmax(magnitudes)) == result["measured_lag"][band])

        # Accumulation
        lag = result["locked_lag"][band]
        columns = [tuple(delayed_parts(part, tap) for part in term) for term in terms for tap in range(4)]
        observed = [np.zeros(count, dtype=np.int64) for _ in range(2)]
        last = count - lag + 1
        for part, source in zip(observed, y):
            part[max(0, 1 - lag):last] = source[max(0, lag - 1):]
        entries = []
        for left, right in list(om.ENTRY_PAIRS) + [(j, None) for j in range(om.COLUMNS)]:
            a_i, a_q = (part[SUMMED] for part in columns[left])
            b_i, b_q = (part[SUMMED] for part in (observed if right is None else columns[right]))
            entries.append((int(shift_round(a_i * b_i + a_q * b_q, 6).sum()),
                            int(shift_round(a_i * b_q - a_q * b_i, 6).sum())))
        check("band %d accumulation" % band, entries == result["sums"][band])

        # Separation
        coefs = np.array(result["coef"][12 * band:12 * band + 12], dtype=np.int64)
        scaled = np.clip(shift_round(coefs, 12), -32768, 32767)
        error_i = observed[0] << 12
        error_q = observed[1] << 12
        imd_i = np.zeros(count, dtype=np.int64)
        imd_q = np.zeros(count, dtype=np.int64)
        for tap in range(4):
            for weight, (term_i, term_q), sign, out in ((scaled[tap], columns[tap], -1, (error_i, error_q)),
                                                        (scaled[8 + tap], columns[8 + tap], 1, (imd_i, imd_q))):
                out[0][:] += sign * (weight[0] * term_i - weight[1] * term_q)
                out[1][:] += sign * (weight[0] * term_q + weight[1] * term_i)
        limit = (-(1 << 31), (1 << 31) - 1)
        expected = np.stack([np.clip(error_i - imd_i, *limit), np.clip(error_q - imd_q, *limit),
                             np.clip(imd_i, *limit), np.clip(imd_q, *limit)], 1)
        check("band %d separation" % band, np.array_equal(expected, np.array(result["err%d" % band])))


def plain_solve(sums, load):
    """The solver written out again from its definition, loop by loop."""
    def rounded(value, shift):
        return value if shift == 0 else (value + 2 ** (shift - 1)) // 2 ** shift

    def clamp(value, width):
        return max(-2 ** (width - 1), min(2 ** (width - 1) - 1, value))

    def symmetric(value):
        return max(-32767, min(32767, value))

    def product(a, b):
        return (rounded(a[0] * b[0] + a[1] * b[1], 6), rounded(a[0] * b[1] - a[1] * b[0], 6))

    gram = {}
    entry = 0
    for j in range(12):
        for k in range(j, 12):
            gram[j, k] = sums[entry]
            entry += 1
    cross = sums[78:]
    shifts = []
    for j in range(12):
        shift = 0
        while not gram[j, j][0] < 2 ** (14 + 2 * shift):
            shift += 1
        shifts.append(shift)
    scaled = {}
    for (j, k), value in gram.items():
        scaled[j, k] = tuple(symmetric(rounded(part, shifts[j] + shifts[k])) for part in value)
        scaled[k, j] = (scaled[j, k][0], -scaled[j, k][1])
    common = 0
    while any(not -2 ** 14 <= part // 2 ** (shifts[j] + common) < 2 ** 14 for j in range(12) for part in cross[j]):
        common += 1
    rhs = [tuple(symmetric(rounded(part, shifts[j] + common)) for part in cross[j]) for j in range(12)]

    lower = {}
    recips = []
    for j in range(12):
        acc = (scaled[j, j][0] + load) * 2 ** 10 - sum(product(lower[j, k], lower[j, k])[0] for k in range(j))
        if acc <= 0:
            return [(0, 0)] * 12, True
        exponent = -20
        while not 2 ** 14 <= acc / Fraction(4) ** exponent < 2 ** 16:
            exponent += 1
        mantissa = int(acc / Fraction(4) ** exponent)
        low, high = 0, 2 ** 17
        while high - low > 1:
            middle = (low + high) // 2
            low, high = (middle, high) if middle * middle * mantissa <= 2 ** 46 else (low, middle)
        recips.append((low, exponent))
        for i in range(j + 1, 12):
            total = [sum(product(lower[j, k], lower[i, k])[part] for k in range(j)) for part in (0, 1)]
            lower[i, j] = tuple(symmetric(rounded((scaled[i, j][part] * 2 ** 10 - total[part]) * low, 20 + exponent))
                                for part in (0, 1))

    def divide(acc, i):
        recip, exponent = recips[i]
        return tuple(symmetric(rounded(part * recip, 20 + exponent)) for part in acc)

    forward = []
    for i in range(12):
        total = [sum(product((lower[i, k][0], -lower[i, k][1]), forward[k])[part] for k in range(i)) for part in (0, 1)]
        forward.append(divide([rhs[i][part] * 2 ** 8 - total[part] for part in (0, 1)], i))
    solution = [None] * 12
    for i in range(11, -1, -1):
        total = [sum(product(lower[k, i], solution[k])[part] for k in range(i + 1, 12)) for part in (0, 1)]
        solution[i] = divide([forward[i][part] * 2 ** 6 - total[part] for part in (0, 1)], i)
    coefs = []
    for j in range(12):
        shift = common - shifts[j] + 14
        coefs.append(tuple(clamp(part * 2 ** shift if shift >= 0 else rounded(part, -shift), 32)
                           for part in solution[j]))
    return coefs, False


def corner_sums(entry, rhs):
    """Sums whose column 1 is nearly a multiple of column 0. With D just under
    2^16 the scaled diagonal of column 1 rounds up to 2^14, so an entry (0, 1)
    of +-32767 or +-32767j drives L[1][0] to 2^15 in magnitude at LOAD 1."""
    sums = [(0, 0)] * om.ENTRIES
    for index, (j, k) in enumerate(om.ENTRY_PAIRS):
        if j == k:
            sums[index] = ({0: 16383, 1: 65535}.get(j, 8192), 0)
    sums[om.ENTRY_PAIRS.index((0, 1))] = entry
    sums[om.GRAM_ENTRIES:] = rhs
    return sums


def solver_parts(trace):
    """Every I and Q part of A, w, L, z and c in a solver trace."""
    values = [value for row in trace["A"] for value in row]
    values += [value for row in trace["L"] for value in row if value is not None]
    values += trace["w"] + trace["z"] + trace["c"]
    return [part for value in values for part in value]


def test_solver():
    print("solver against a second reading")
    cases = []
    for case in case_table.CASES:
        for _, result in stimulus.run_case(case):
            cases.extend((case["name"], sums, case.get("load", case_table.DEFAULT_LOAD)) for sums in result["sums"])
    rng = np.random.default_rng(801)
    for index in range(20):
        # Random Gram matrices of random tall columns, some nearly dependent
        columns = rng.integers(-3000, 3000, (40, 12)) + 1j * rng.integers(-3000, 3000, (40, 12))
        columns[:, 5] = columns[:, 4] * (1 + 0.001 * index)
        columns *= 2.0 ** rng.integers(0, 12, 12)
        gram = columns.conj().T @ columns
        target = columns @ (rng.standard_normal(12) + 1j * rng.standard_normal(12)) * 10 ** rng.uniform(-2, 3)
        rhs = columns.conj().T @ target
        sums = [(int(gram[j, k].real), int(gram[j, k].imag)) for j, k in om.ENTRY_PAIRS]
        sums += [(int(value.real), int(value.imag)) for value in rhs]
        cases.append(("random %d" % index, sums, int(rng.integers(0, 64))))

    # Add systems that clamp L, z and c at both limits
    for entry in ((0, 32767), (0, -32767), (32767, 0), (-32767, 0)):
        for trial in range(3):
            rhs = [tuple(int(part) for part in rng.integers(-2000, 2000, 2)) for _ in range(om.COLUMNS)]
            cases.append(("corner %s %d" % (entry, trial), corner_sums(entry, rhs), 1))

    mismatches = []
    pivots = 0
    clamped = 0
    lowest = 0
    for name, sums, load in cases:
        coefs, pivot, trace = om.solve(sums, load)
        pivots += pivot
        clamped += bool(trace["saturations"])
        lowest = min([lowest] + solver_parts(trace))
        if (coefs, pivot) != plain_solve(sums, load):
            mismatches.append(name)
    check("coefficients and pivot flags agree", not mismatches,
          "%d systems, %d with a pivot error, %d with a clamped value%s"
          % (len(cases), pivots, clamped, ", differ: %s" % " ".join(mismatches) if mismatches else ""))
    check("no solver value reaches -32768", lowest == -32767, "lowest %d" % lowest)


def test_capture():
    print("capture")
    obs = [(1, k % 2048 - 1024, -(k % 2048) + 1023) for k in range(om.CAPTURE_SAMPLES)]
    obs[5] = (0, 100, 100)
    refs = [(1, m, -m) for m in range(600)]
    refs[3] = (0, 7, 7)
    short = [(1, m, m) for m in range(300)]
    stored = om.capture(obs, refs, short)
    check("a missing observation is stored as zero and flagged",
          stored["obs"][5] == (0, 0) and stored["obs_gap"] and stored["obs"][6] == (-1018, 1017))
    check("the first 512 valid references are taken",
          stored["x0"][3] == (4, -4) and stored["x0"][511] == (512, -512) and not stored["ref_short0"])
    check("a short band is padded with zeros and flagged",
          stored["x1"][299] == (299, 299) and stored["x1"][300] == (0, 0) and stored["ref_short1"])


def test_sums():
    print("64-bit sums")
    limit = (1 << 63) - 1
    old = [(limit - 10, -limit + 5)] * om.ENTRIES
    sums, saturated = om.add_sums(old, [(100, -100)] * om.ENTRIES, False)
    check("sum past the limit saturates and flags", saturated and sums[0] == (limit, -limit - 1))
    sums, saturated = om.add_sums(old, [(10, -6)] * om.ENTRIES, False)
    check("sum up to the limit is exact", not saturated and sums[0] == (limit, -limit - 1))
    sums, saturated = om.add_sums(old, [(3, -4)] * om.ENTRIES, True)
    check("an empty band takes the new sums", not saturated and sums[0] == (3, -4))

    # Follow the neighbouring-tap entries of case negative_sums across -2^36
    case = case_table.case("negative_sums")
    level = case["crossing"]
    history = [result["sums"][0] for _, result in stimulus.run_case(case)]
    lowest = [min(entry[0] for entry in sums) for sums in history]
    rising = [index for index, (before, after) in enumerate(zip(history[-2], history[-1]))
              if before[0] < level <= after[0]]
    check("band 0 sums fall below -2^36 and the last capture lifts %d back" % len(rising),
          len(rising) > 0 and lowest[-2] > 2 * level,
          "lowest I part per update %s" % " ".join("%.3g" % value for value in lowest))


# Model cases

def test_linear():
    print("linear path with a planted cross-band term (case linear)")
    case = case_table.case("linear")
    inputs, result = stimulus.run_case(case)[0]
    for band in range(2):
        view = band_view(result, band)
        columns = view["columns"]
        observed = view["v"]
        phase0 = result["phase0"][band]
        freq = case["freq"][band]
        synthesis = inputs["synthesis"]
        planted = aligned_float(signals.float_demux(synthesis["components"]["cross"][band], phase0, freq),
                                view["lag"])
        noise = aligned_float(signals.float_demux(synthesis["noise"], phase0, freq), view["lag"])

        # Fit the same sums exactly, with and without the loading
        loading = model_loading(result["trace"][band], case_table.DEFAULT_LOAD)
        exact = least_squares(columns, observed, loading)
        unloaded = least_squares(columns, observed, 0 * loading)

        floor = power_db(reported_error(columns, observed, exact), observed)
        lin_db = power_db(view["lin"], observed)
        imd_db = power_db(view["imd"] - planted, planted)
        exact_imd_db = power_db(view["imd"] - columns[:, 8:] @ exact[8:], planted)
        floor_imd_db = power_db(columns[:, 8:] @ exact[8:] - planted, planted)
        print("    band %d: lag %d, noise %.1f dB, planted term %.1f dB, floor %.1f dB, %.1f dB without loading"
              % (band, view["lag"], power_db(noise, observed), power_db(planted, observed), floor,
                 power_db(reported_error(columns, observed, unloaded), observed)))
        print("    band %d: linear error %.1f dB, estimate error %.1f dB (%.1f dB with the exact fit)"
              % (band, lin_db, imd_db, floor_imd_db))
        solver_error = scaled_solution_error(result["trace"][band], view["coef"])
        check("band %d solver within 2%% of its exact solution" % band, solver_error < 0.02,
              "%.2f %%" % (100 * solver_error))
        check("band %d linear error reaches the floor" % band, lin_db < floor + 2.0,
              "%.1f dB against %.1f dB" % (lin_db, floor))
        check("band %d estimate follows the exact fit" % band, exact_imd_db < -35.0,
              "difference %.1f dB" % exact_imd_db)
        check("band %d estimate matches the planted term" % band, imd_db < -20.0,
              "error %.1f dB" % imd_db)


def test_coherent():
    print("coherent sums at NCO_FREQ 5000 and 61000")
    setup = dict(case_table.NARROW, freq=(5000, 61000), ref1_offset=0)
    times = [4000, 64000 + 4 * 1013, 124000 + 4 * 2203, 184000 + 4 * 7777]
    print("    start phases band 0: %s" % " ".join(str(om.nco_phase(5000, time0)) for time0 in times))

    def captures():
        return [(np.random.default_rng(501), np.random.default_rng([502, index]), time0)
                for index, time0 in enumerate(times)]

    coherent = run_fixed(setup, captures())
    frozen = run_fixed(setup, captures(), time_override=times[0])
    for band in range(2):
        first = band_view(coherent[0][1], band)
        columns = first["columns"]
        figures = []
        for runs in (coherent, frozen):
            change = band_view(runs[-1][1], band)["coef"] - first["coef"]
            linear = power_db(columns[:, :4] @ change[:4], columns[:, :4] @ first["coef"][:4])
            cross = power_db(columns[:, 8:] @ change[8:], columns[:, 8:] @ first["coef"][8:])
            figures.append((linear, cross))
        print("    band %d: sum of %d against the first capture, linear %.1f dB, cross %.1f dB "
              "(with the phase frozen at the first start: %.1f dB, %.1f dB)"
              % (band, len(times), figures[0][0], figures[0][1], figures[1][0], figures[1][1]))
        check("band %d summed linear response within -50 dB" % band, figures[0][0] < -50.0,
              "%.1f dB" % figures[0][0])
        check("band %d summed cross response within -35 dB" % band, figures[0][1] < -35.0,
              "%.1f dB" % figures[0][1])
        check("band %d a frozen phase is detected" % band, figures[1][0] > -10.0,
              "%.1f dB" % figures[1][0])


def test_delays():
    print("fractional delays over one sample")
    base = dict(case_table.LINEAR, freq=(16384, 49152), ref1_offset=0)
    lags = set()
    residuals = []
    for step in range(9):
        delay = 3.0 + 0.5 * step
        setup = case_table.with_delay(base, 0, delay)
        _, result = run_fixed(setup, [(np.random.default_rng(601), None, 4000)])[0]
        view = band_view(result, 0)
        columns = view["columns"]
        exact = least_squares(columns, view["v"], model_loading(result["trace"][0], case_table.DEFAULT_LOAD))
        floor = power_db(reported_error(columns, view["v"], exact), view["v"])
        residual = power_db(view["lin"], view["v"])
        residuals.append(residual)
        lags.add(view["lag"])
        check("delay %.3f samples, peak at %.3f" % (delay / 4, (13 + delay) / 4),
              residual < -35.0 and residual < floor + 2.0,
              "lag %d, residual %.1f dB, floor %.1f dB" % (view["lag"], residual, floor))
    check("peaks round both down and up", lags == {4, 5}, "lags %s" % sorted(lags))
    check("residual below -35 dB at every delay", max(residuals) < -35.0,
          "%.1f to %.1f dB" % (min(residuals), max(residuals)))


def test_lag_lock():
    print("lag locking with the correlation peak at lag 5.5")
    setup = case_table.with_delay(dict(case_table.LINEAR, freq=(16384, 49152), ref1_offset=0, noise=4.0),
                                  0, 9.0)
    figures = {}
    for lock in (True, False):
        captures = [(np.random.default_rng([701, index]), None, 4000) for index in range(6)]
        runs = run_fixed(setup, captures, analyzer=om.Analyzer(lock_lag=lock))
        measured = [result["measured_lag"][0] for _, result in runs]
        residuals = [power_db(band_view(result, 0)["lin"], band_view(result, 0)["v"]) for _, result in runs]
        figures[lock] = (measured, residuals)
        print("    %s: measured lags %s, residuals %s dB"
              % ("locked" if lock else "unlocked", measured, " ".join("%.1f" % r for r in residuals)))
    measured, locked = figures[True]
    _, unlocked = figures[False]
    check("measured lag alternates between 5 and 6", set(measured) == {5, 6})
    check("locked sums stay coherent", max(locked) < -30.0, "worst %.1f dB" % max(locked))
    check("locking beats the unlocked sums by 10 dB", max(unlocked) - max(locked) > 10.0,
          "worst unlocked %.1f dB" % max(unlocked))


def test_state():
    print("sums across updates (case clear)")
    updates = stimulus.run_case(case_table.case("clear"))
    first, second, third = (result for _, result in updates)
    check("the lag stays locked while the sums are kept",
          second["measured_lag"][0] == 5 and second["locked_lag"][0] == first["measured_lag"][0] == 4)
    own = om.accumulate(second["x"][0], second["self"][0], second["cross"][0], second["y"][0], 4)
    expected, _ = om.add_sums(first["sums"][0], own, False)
    check("the second update adds into the first", second["sums"][0] == expected)

    inputs = updates[2][0]
    fresh = om.Analyzer().run_update(inputs["obs"], inputs["ref0"], inputs["ref1"], 16384, 49152,
                                     case_table.DEFAULT_LOAD, inputs["T0"])
    check("a clear starts from empty sums with a newly locked lag",
          third["coef"] == fresh["coef"] and third["err0"] == fresh["err0"]
          and third["locked_lag"] == [5, 5])


def test_pivot():
    print("pivot not positive (case pivot)")
    case = case_table.case("pivot")
    _, result = stimulus.run_case(case)[0]
    check("PIVOT0 and PIVOT1 set", result["FLAGS"] == 0x00C, "FLAGS %03x" % result["FLAGS"])
    check("coefficients are zero", all(coef == (0, 0) for coef in result["coef"]))
    good = True
    for band in range(2):
        observed = om.aligned(result["y"][band], result["locked_lag"][band])
        for sample, out in zip(observed, result["err%d" % band]):
            good = good and out == (sample[0] << 12, sample[1] << 12, 0, 0)
    check("linear error is the aligned observation and the estimate is zero", good)


def test_symmetric_clamp():
    print("solver corner at L of -32768")
    # Take the exact L[1][0] to -32768j
    sums = corner_sums((0, 32767), [(1000, -500)] * om.COLUMNS)
    coefs, pivot, trace = om.solve(sums, 1)
    check("L[1][0] is clamped to -32767j", not pivot and trace["L"][1][0] == (0, -32767)
          and "L1,0" in trace["saturations"], "L[1][0] = %s with LOAD = 1" % (trace["L"][1][0],))
    check("every conjugate and negation fits 16 bits", min(solver_parts(trace)) >= -32767,
          "clamped %s" % " ".join(sorted(set(trace["saturations"]))))


def test_cases_hold():
    print("case files")
    for case in case_table.CASES:
        updates = stimulus.run_case(case)
        peaks = [trace["lane_peak"] for _, result in updates for trace in result["trace"]]
        events = [event for _, result in updates for trace in result["trace"]
                  for event in trace["saturations"]]
        lowest = min(part for _, result in updates for trace in result["trace"]
                     for part in solver_parts(trace))
        if "clamps" not in case:
            check("%s solver stays in range" % case["name"],
                  not events and lowest > -32767 and max(peaks) < 1 << 30,
                  "largest lane sum 2^%.1f, lowest value %d" % (math.log2(max(max(peaks), 1)), lowest))
            continue

        # A case built for the clamp reaches exactly its own corners
        corners = [sorted(set(trace["corners"])) for _, result in updates for trace in result["trace"]]
        check("%s solver clamps only at %s" % (case["name"], " ".join(case["clamps"])),
              sorted(set(events)) == sorted(case["clamps"]) and lowest == -32767
              and max(peaks) < 1 << 30, "clamped %s" % " ".join(sorted(set(events))))
        check("%s values lie in [-32768, -32767.5) before the clamp" % case["name"],
              all(band == sorted(case["corners"]) for band in corners),
              "corners %s" % " / ".join(" ".join(band) for band in corners))


def main():
    start = time.time()
    for test in (test_definitions, test_extremes, test_cross_check, test_solver, test_capture, test_sums, test_linear, test_coherent,
                 test_delays, test_lag_lock, test_state, test_pivot, test_symmetric_clamp, test_cases_hold):
        test()
    print("%d passed, %d failed (%.1f s)" % (results["passed"], results["failed"], time.time() - start))
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
