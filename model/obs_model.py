# Meadowlark-OBS reference model

import math

CAPTURE_SAMPLES = 2048
BAND_SAMPLES = 512
LAGS = 16
ALIGN_SAMPLES = 497
SUM_FIRST = 3
SUM_LAST = 496
TAPS = 4
COLUMNS = 12
GRAM_ENTRIES = 78
ENTRIES = 90

H1 = (-1, 0, 9, 16, 9, 0, -1)
H2 = (3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3)

FLAG_BITS = {
    "sat0": 0,
    "sat1": 1,
    "pivot0": 2,
    "pivot1": 3,
    "obs_gap": 4,
    "ref_short0": 5,
    "ref_short1": 6,
    "empty0": 7,
    "empty1": 8,
}


# Integer operators

def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    if value > high:
        return high
    if value < low:
        return low
    return value


def sym(value, width):
    limit = (1 << (width - 1)) - 1
    return max(-limit, min(limit, value))


def is_saturated(value, width):
    return sat(value, width) != value


def lane_round(value):
    return rnd(value, 6)


def conj_mul(a, b):
    return (a[0] * b[0] + a[1] * b[1], a[0] * b[1] - a[1] * b[0])


def mul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def lane_sum(pairs):
    """Sum of rnd(conj(a) * b, 6) per part over the (a, b) pairs"""
    total_i = 0
    total_q = 0
    for a, b in pairs:
        total_i += (a[0] * b[0] + a[1] * b[1] + 32) >> 6
        total_q += (a[0] * b[1] - a[1] * b[0] + 32) >> 6
    return (total_i, total_q)


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


# Capture

def capture(obs_with_valid, ref0_with_valid, ref1_with_valid):
    """obs_with_valid holds the 2,048 capture cycles as (valid, I, Q). Each
    reference list holds what its band offered during the capture, in order."""
    if len(obs_with_valid) != CAPTURE_SAMPLES:
        raise ValueError("a capture has 2048 observation cycles")

    obs = []
    obs_gap = False
    for valid, sample_i, sample_q in obs_with_valid:
        if valid:
            check_range(sample_i, 12)
            check_range(sample_q, 12)
            obs.append((sample_i, sample_q))
        else:
            obs.append((0, 0))
            obs_gap = True

    result = {"obs": obs, "obs_gap": obs_gap}
    for band, offered in enumerate((ref0_with_valid, ref1_with_valid)):
        stored = []
        for valid, sample_i, sample_q in offered:
            if valid and len(stored) < BAND_SAMPLES:
                check_range(sample_i, 16)
                check_range(sample_q, 16)
                stored.append((sample_i, sample_q))
        short = len(stored) < BAND_SAMPLES
        stored.extend([(0, 0)] * (BAND_SAMPLES - len(stored)))
        result["x%d" % band] = stored
        result["ref_short%d" % band] = short
    return result


def check_range(value, width):
    if is_saturated(value, width):
        raise ValueError("%d does not fit %d bits" % (value, width))


# Band demux

def nco_tables():
    cos_tab = [round(32767 * math.cos(2 * math.pi * index / 256)) for index in range(256)]
    sin_tab = [round(32767 * math.sin(2 * math.pi * index / 256)) for index in range(256)]
    return cos_tab, sin_tab


COS_TAB, SIN_TAB = nco_tables()


def nco_phase(freq, time):
    return (freq * time) & 0xFFFF


def mix(obs, phase0, freq):
    mixed = []
    for k, (obs_i, obs_q) in enumerate(obs):
        index = ((phase0 + k * freq) & 0xFFFF) >> 8
        cosine = COS_TAB[index]
        sine = SIN_TAB[index]
        mixed.append((rnd(obs_i * cosine + obs_q * sine, 12),
                      rnd(obs_q * cosine - obs_i * sine, 12)))
    return mixed


def halfband(samples, taps, shift, count):
    out = []
    for m in range(count):
        acc_i = 0
        acc_q = 0
        for j, tap in enumerate(taps):
            index = 2 * m - j
            if tap and index >= 0:
                acc_i += tap * samples[index][0]
                acc_q += tap * samples[index][1]
        out.append((rnd(acc_i, shift), rnd(acc_q, shift)))
    return out


def demux(obs, phase0, freq):
    mixed = mix(obs, phase0, freq)
    half = halfband(mixed, H1, 5, 1024)
    return halfband(half, H2, 9, BAND_SAMPLES)


# Product builder

def products(x_band, x_other):
    self_band = []
    cross_band = []
    for x, other in zip(x_band, x_other):
        q_self = min((x[0] * x[0] + x[1] * x[1] + (1 << 14)) >> 15, 65535)
        q_cross = min((other[0] * other[0] + other[1] * other[1] + (1 << 14)) >> 15, 65535)
        self_band.append((sat(rnd(x[0] * q_self, 16), 16), sat(rnd(x[1] * q_self, 16), 16)))
        cross_band.append((sat(rnd(x[0] * q_cross, 16), 16), sat(rnd(x[1] * q_cross, 16), 16)))
    return self_band, cross_band


# Alignment

def correlate(x, y):
    sums = []
    for lag in range(LAGS):
        sums.append(lane_sum((x[n], y[n + lag]) for n in range(ALIGN_SAMPLES)))
    magnitudes = [abs(value[0]) + abs(value[1]) for value in sums]
    measured = magnitudes.index(max(magnitudes))
    return sums, measured


# Basis and accumulation

def delayed(values, tap):
    return [(0, 0)] * tap + list(values[:len(values) - tap])


def basis(x, self_band, cross_band):
    columns = []
    for term in (x, self_band, cross_band):
        for tap in range(TAPS):
            columns.append(delayed(term, tap))
    return columns


def aligned(y, lag):
    out = []
    for n in range(BAND_SAMPLES):
        index = n + lag - 1
        out.append(y[index] if 0 <= index < BAND_SAMPLES else (0, 0))
    return out


def entry_pairs():
    pairs = []
    for j in range(COLUMNS):
        for k in range(j, COLUMNS):
            pairs.append((j, k))
    return pairs


ENTRY_PAIRS = entry_pairs()


def accumulate(x, self_band, cross_band, y, lag):
    summed = slice(SUM_FIRST, SUM_LAST + 1)
    columns = [column[summed] for column in basis(x, self_band, cross_band)]
    observed = aligned(y, lag)[summed]
    entries = []
    for j, k in ENTRY_PAIRS:
        entries.append(lane_sum(zip(columns[j], columns[k])))
    for j in range(COLUMNS):
        entries.append(lane_sum(zip(columns[j], observed)))
    return entries


def add_sums(old, new, empty):
    if empty:
        return [tuple(value) for value in new], False
    sums = []
    saturated = False
    for previous, value in zip(old, new):
        total_i = previous[0] + value[0]
        total_q = previous[1] + value[1]
        if is_saturated(total_i, 64) or is_saturated(total_q, 64):
            saturated = True
        sums.append((sat(total_i, 64), sat(total_q, 64)))
    return sums, saturated


# Solver

def rsqrt(value):
    """(R, e) for a positive pivot d: 2^14 <= d / 4^e < 2^16, R = floor(sqrt(2^46 / m))"""
    exponent = (value.bit_length() - 15) // 2
    if exponent >= 0:
        mantissa = value >> (2 * exponent)
    else:
        mantissa = value << (-2 * exponent)
    return math.isqrt((1 << 46) // mantissa), exponent


def scale_complex(value, factor, shift, events, name, corners=None):
    out = []
    for part in value:
        exact = rnd(part * factor, shift)
        clamped = sym(exact, 16)
        if clamped != exact:
            events.append(name)

        # Record a value in [-32768, -32767.5), which rounds to -32768 and still clamps
        if corners is not None and (2 * part * factor) >> shift == -(1 << 16):
            corners.append(name)
        out.append(clamped)
    return tuple(out)


def column_shift(diagonal):
    shift = 0
    while diagonal >= 1 << (14 + 2 * shift):
        shift += 1
    return shift


def solve(sums, load):
    """Returns (coef12, pivot_error, trace). The trace lists every clamped
    value in "saturations", the values that lie in [-32768, -32767.5) before
    rounding in "corners", and the largest lane sum in "lane_peak"."""
    gram = dict(zip(ENTRY_PAIRS, sums[:GRAM_ENTRIES]))
    cross = sums[GRAM_ENTRIES:ENTRIES]
    events = []
    corners = []
    lane_peak = 0

    # Scale columns
    shifts = [column_shift(gram[j, j][0]) for j in range(COLUMNS)]
    scaled = [[None] * COLUMNS for _ in range(COLUMNS)]
    for (j, k), value in gram.items():
        scaled[j][k] = scale_complex(value, 1, shifts[j] + shifts[k], events, "A%d,%d" % (j, k),
                                      corners)
        if k != j:
            scaled[k][j] = conj(scaled[j][k])

    # Scale right-hand side
    common = 0
    while not all(-(1 << 14) <= part >> (shifts[j] + common) < (1 << 14)
                  for j in range(COLUMNS) for part in cross[j]):
        common += 1
    rhs = [scale_complex(cross[j], 1, shifts[j] + common, events, "w%d" % j, corners)
           for j in range(COLUMNS)]

    trace = {"A": scaled, "s": shifts, "t": common, "w": rhs, "L": None,
             "R": [], "e": [], "z": [], "c": [], "saturations": events, "corners": corners,
             "pivot_column": None}

    # Factor
    lower = [[None] * COLUMNS for _ in range(COLUMNS)]
    recips = []
    exponents = []
    for j in range(COLUMNS):
        products_sum = lane_sum((lower[j][k], lower[j][k]) for k in range(j))
        lane_peak = max(lane_peak, abs(products_sum[0]))
        pivot = ((scaled[j][j][0] + load) << 10) - products_sum[0]
        if pivot <= 0:
            trace.update(L=lower, R=recips, e=exponents, pivot_column=j, lane_peak=lane_peak)
            return [(0, 0)] * COLUMNS, True, trace
        recip, exponent = rsqrt(pivot)
        recips.append(recip)
        exponents.append(exponent)
        for i in range(j + 1, COLUMNS):
            products_sum = lane_sum((lower[j][k], lower[i][k]) for k in range(j))
            lane_peak = max(lane_peak, abs(products_sum[0]), abs(products_sum[1]))
            numerator = ((scaled[i][j][0] << 10) - products_sum[0],
                         (scaled[i][j][1] << 10) - products_sum[1])
            lower[i][j] = scale_complex(numerator, recip, 20 + exponent, events, "L%d,%d" % (i, j),
                                        corners)

    # Forward substitution
    forward = []
    for i in range(COLUMNS):
        products_sum = lane_sum((conj(lower[i][k]), forward[k]) for k in range(i))
        lane_peak = max(lane_peak, abs(products_sum[0]), abs(products_sum[1]))
        acc = ((rhs[i][0] << 8) - products_sum[0], (rhs[i][1] << 8) - products_sum[1])
        forward.append(scale_complex(acc, recips[i], 20 + exponents[i], events, "z%d" % i,
                                     corners))

    # Back substitution
    solution = [None] * COLUMNS
    for i in reversed(range(COLUMNS)):
        products_sum = lane_sum((lower[k][i], solution[k]) for k in range(i + 1, COLUMNS))
        lane_peak = max(lane_peak, abs(products_sum[0]), abs(products_sum[1]))
        acc = ((forward[i][0] << 6) - products_sum[0], (forward[i][1] << 6) - products_sum[1])
        solution[i] = scale_complex(acc, recips[i], 20 + exponents[i], events, "c%d" % i,
                                    corners)

    # Scale to Q8.24
    coefs = []
    for j in range(COLUMNS):
        shift = common - shifts[j] + 14
        parts = []
        for part in solution[j]:
            exact = part << shift if shift >= 0 else rnd(part, -shift)
            if is_saturated(exact, 32):
                events.append("coef%d" % j)
            parts.append(sat(exact, 32))
        coefs.append(tuple(parts))

    trace.update(L=lower, R=recips, e=exponents, z=forward, c=solution, lane_peak=lane_peak)
    return coefs, False, trace


# Separation

def separate(coefs, x, cross_band, y, lag):
    linear = [tuple(sat(rnd(part, 12), 16) for part in coefs[d]) for d in range(TAPS)]
    intermod = [tuple(sat(rnd(part, 12), 16) for part in coefs[2 * TAPS + d]) for d in range(TAPS)]
    observed = aligned(y, lag)
    out = []
    for n in range(BAND_SAMPLES):
        error_i = observed[n][0] << 12
        error_q = observed[n][1] << 12
        imd_i = 0
        imd_q = 0
        for d in range(TAPS):
            if n - d < 0:
                continue
            term = mul(linear[d], x[n - d])
            error_i -= term[0]
            error_q -= term[1]
            term = mul(intermod[d], cross_band[n - d])
            imd_i += term[0]
            imd_q += term[1]
        out.append((sat(error_i - imd_i, 32), sat(error_q - imd_q, 32),
                    sat(imd_i, 32), sat(imd_q, 32)))
    return out


# Core state across updates

class Analyzer:
    """Core state from a reset. lock_lag=False is not a mode of the block.
    It takes the measured lag in every accumulation, for comparison only."""

    def __init__(self, lock_lag=True):
        self.lock_lag = lock_lag
        self.sums = [[(0, 0)] * ENTRIES for _ in range(2)]
        self.update_count = 0
        self.clear()

    def clear(self):
        self.empty = [True, True]
        self.sat = [False, False]
        self.locked_lag = [0, 0]

    def run_update(self, obs_with_valid, ref0_with_valid, ref1_with_valid,
                   freq0, freq1, load, T0, clear_before=False):
        if clear_before:
            self.clear()
        self.update_count += 1

        stored = capture(obs_with_valid, ref0_with_valid, ref1_with_valid)
        freqs = (freq0, freq1)
        phase0 = [nco_phase(freq, T0) for freq in freqs]
        x = [stored["x0"], stored["x1"]]
        y = [demux(stored["obs"], phase0[band], freqs[band]) for band in range(2)]
        built = [products(x[0], x[1]), products(x[1], x[0])]

        correlations = []
        measured = []
        for band in range(2):
            sums, lag = correlate(x[band], y[band])
            correlations.append(sums)
            measured.append(lag)

        for band in range(2):
            if self.empty[band] or not self.lock_lag:
                self.locked_lag[band] = measured[band]
            self_band, cross_band = built[band]
            new = accumulate(x[band], self_band, cross_band, y[band], self.locked_lag[band])
            self.sums[band], saturated = add_sums(self.sums[band], new, self.empty[band])
            self.sat[band] = self.sat[band] or saturated
            self.empty[band] = False

        coefs = []
        pivots = []
        traces = []
        for band in range(2):
            band_coefs, pivot, trace = solve(self.sums[band], load)
            coefs.append(band_coefs)
            pivots.append(pivot)
            traces.append(trace)

        errors = []
        for band in range(2):
            errors.append(separate(coefs[band], x[band], built[band][1], y[band],
                                   self.locked_lag[band]))

        flags = {
            "sat0": self.sat[0],
            "sat1": self.sat[1],
            "pivot0": pivots[0],
            "pivot1": pivots[1],
            "obs_gap": stored["obs_gap"],
            "ref_short0": stored["ref_short0"],
            "ref_short1": stored["ref_short1"],
            "empty0": self.empty[0],
            "empty1": self.empty[1],
        }
        flags_word = sum(1 << FLAG_BITS[name] for name, value in flags.items() if value)
        lags_word = (measured[0] | measured[1] << 4
                     | self.locked_lag[0] << 8 | self.locked_lag[1] << 12)

        return {
            "coef": coefs[0] + coefs[1],
            "err0": errors[0],
            "err1": errors[1],
            "measured_lag": measured,
            "locked_lag": list(self.locked_lag),
            "flags": flags,
            "FLAGS": flags_word,
            "LAGS": lags_word,
            "PHASE0": phase0[0] | phase0[1] << 16,
            "UPDATE_COUNT": self.update_count,
            "phase0": phase0,
            "capture": stored,
            "x": x,
            "y": y,
            "self": [built[0][0], built[1][0]],
            "cross": [built[0][1], built[1][1]],
            "correlation": correlations,
            "sums": [list(self.sums[0]), list(self.sums[1])],
            "trace": traces,
        }
