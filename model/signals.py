# Test signal synthesis

import numpy as np

from obs_model import CAPTURE_SAMPLES, BAND_SAMPLES, COS_TAB, SIN_TAB, H1, H2

REF_FULL_SCALE = 32768

# Reference samples kept before and after the capture so that the
# interpolator and the path delay see a signal history at both ends.
HISTORY = 48

CORNERS = (-32768 - 32768j, 32767 + 32767j, -32768 + 32767j, 32767 - 32768j)

INTERPOLATOR_HALF_WIDTH = 16
KAISER_BETA = 8.0


def kaiser_sinc(offsets, half_width, bandwidth=1.0):
    inside = np.clip(1.0 - (offsets / half_width) ** 2, 0.0, None)
    window = np.i0(KAISER_BETA * np.sqrt(inside)) / np.i0(KAISER_BETA)
    window[np.abs(offsets) >= half_width] = 0.0
    return bandwidth * np.sinc(bandwidth * offsets) * window


def band_reference(rng, bandwidth, level_dbfs, count):
    """Filtered complex noise with two-sided bandwidth given as a fraction
    of the reference rate, scaled to an RMS level in dBFS."""
    half = 24
    taps = kaiser_sinc(np.arange(-half, half + 1, dtype=float), half + 1, bandwidth)
    white = rng.standard_normal(count + 2 * half) + 1j * rng.standard_normal(count + 2 * half)
    filtered = np.convolve(white, taps, mode="valid")
    rms = np.sqrt(np.mean(np.abs(filtered) ** 2))
    return filtered * (REF_FULL_SCALE * 10 ** (level_dbfs / 20) / rms)


def corner_reference(rng, pattern, count):
    """Samples near the corner level + level j, spread uniformly by the given
    amount per part, with the sign flipped on every other slot if asked."""
    parts = pattern["level"] + pattern["spread"] * rng.uniform(-1.0, 1.0, size=(2, count))
    values = parts[0] + 1j * parts[1]
    if pattern.get("alternate"):
        values = values * (-1.0) ** np.arange(count)
    return values


def quantize(values, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    parts_i = np.clip(np.floor(values.real + 0.5), low, high).astype(np.int64)
    parts_q = np.clip(np.floor(values.imag + 0.5), low, high).astype(np.int64)
    return parts_i + 1j * parts_q


def polar(magnitude, degrees):
    return magnitude * np.exp(1j * np.deg2rad(degrees))


def path_terms(own, other, path):
    """Linear, self and cross-band terms of a band at the reference rate, in
    units of reference full scale."""
    own_norm = own / REF_FULL_SCALE
    other_norm = other / REF_FULL_SCALE
    linear = path["gain"] * own_norm
    self_term = path.get("self", 0.0) * own_norm * np.abs(own_norm) ** 2
    cross_term = path.get("cross", 0.0) * own_norm * np.abs(other_norm) ** 2
    return linear, self_term, cross_term


def to_wideband(values, delay, offset):
    """Band-limited interpolation by 4 with a fractional delay. Entry m of
    values is reference slot m - HISTORY, driven at wideband time 4m + offset."""
    width = INTERPOLATOR_HALF_WIDTH
    out = np.zeros(CAPTURE_SAMPLES, dtype=complex)
    for phase in range(4):
        shift = (phase - delay - offset) / 4.0
        whole = int(np.floor(shift))
        taps = kaiser_sinc(np.arange(-width, width + 1) + (shift - whole), width)
        filtered = np.convolve(values, taps)
        first = HISTORY + whole + width
        out[phase::4] = filtered[first:first + CAPTURE_SAMPLES // 4]
    return out


def carrier(freq, time0):
    steps = (freq * (time0 + np.arange(CAPTURE_SAMPLES, dtype=np.int64))) % 65536
    return np.exp(2j * np.pi * steps / 65536.0)


def synthesize(rng, setup, time0, noise_rng=None):
    """One capture of both bands. setup holds per band "bandwidth", "level"
    and "path", and "freq", "obs_scale", "noise", "ref1_offset", "corners".
    An entry of "patterns" replaces that band's noise with corner_reference().
    A separate noise_rng keeps the references of rng while the noise changes."""
    count = BAND_SAMPLES + 2 * HISTORY
    references = []
    patterns = setup.get("patterns", (None, None))
    for band in range(2):
        if patterns[band]:
            raw = corner_reference(rng, patterns[band], count)
        else:
            raw = band_reference(rng, setup["bandwidth"][band], setup["level"][band], count)
        references.append(quantize(raw, 16))

    # Place full-scale corners in the captured references
    if setup.get("corners"):
        for band in range(2):
            for index, value in enumerate(CORNERS):
                references[band][HISTORY + 64 + 128 * band + 3 * index] = value

    offsets = (0, setup.get("ref1_offset", 0))
    components = {"linear": [], "self": [], "cross": []}
    for band in range(2):
        terms = path_terms(references[band], references[1 - band], setup["path"][band])
        wave = carrier(setup["freq"][band], time0) * setup["obs_scale"]
        delay = setup["path"][band]["delay"]
        for name, values in zip(("linear", "self", "cross"), terms):
            components[name].append(wave * to_wideband(values, delay, offsets[band]))

    noise_rng = noise_rng or rng
    noise = setup.get("noise", 0.0) * (noise_rng.standard_normal(CAPTURE_SAMPLES)
                                       + 1j * noise_rng.standard_normal(CAPTURE_SAMPLES))
    total = noise + sum(sum(parts) for parts in components.values())
    observation = quantize(total, 12)

    return {
        "obs": observation,
        "refs": [values[HISTORY:HISTORY + BAND_SAMPLES] for values in references],
        "components": components,
        "noise": noise,
        "clipped": int(np.sum(np.abs(total.real) > 2047) + np.sum(np.abs(total.imag) > 2047)),
    }


def float_demux(observation, phase0, freq):
    """The demux of the model without rounding, for signals that are not
    quantized (for example one component of the observation)."""
    index = ((phase0 + np.arange(CAPTURE_SAMPLES, dtype=np.int64) * freq) & 0xFFFF) >> 8
    tables = (np.array(COS_TAB, dtype=float)[index] - 1j * np.array(SIN_TAB, dtype=float)[index])
    mixed = observation * tables / 4096.0
    half = np.convolve(mixed, np.array(H1, dtype=float))[0:2048:2] / 32.0
    return np.convolve(half, np.array(H2, dtype=float))[0:1024:2] / 512.0


def as_valid_list(values):
    return [(1, int(value.real), int(value.imag)) for value in values]
