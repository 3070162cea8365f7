# Testbench case definitions

from signals import polar

FIRST_EDGE = 4002
FIXED_SPACING = 60000
DEFAULT_LOAD = 16
FLAGS_CHECKED = 0x1FF

# Band paths
LINEAR_PATHS = (
    {"gain": polar(0.82, 35), "delay": 4.6, "cross": polar(0.45, -60)},
    {"gain": polar(0.74, -110), "delay": 6.2, "cross": polar(0.45, 80)},
)

PA_PATHS = (
    {"gain": polar(0.82, 35), "delay": 4.6, "cross": polar(0.45, -60), "self": polar(0.3, 150)},
    {"gain": polar(0.74, -110), "delay": 6.2, "cross": polar(0.45, 80), "self": polar(0.25, -20)},
)

# Signals
REALISTIC = {
    "bandwidth": (0.3, 0.3),
    "level": (-9.0, -8.0),
    "obs_scale": 1400.0,
    "noise": 1.0,
    "path": PA_PATHS,
}

FULL_SCALE = dict(REALISTIC, level=(-3.0, -3.0), obs_scale=3000.0, corners=True)

# Keep the bands narrow at 5000 and 61000 so that neither band's cross
# term reaches the other band's spectrum.
NARROW = dict(REALISTIC, bandwidth=(0.16, 0.16))

LINEAR = dict(REALISTIC, path=LINEAR_PATHS)

# Band 0 near the corners of its range with the sign flipped every slot, so
# that the Gram entries of neighbouring taps fall by about 1.4e10 a capture.
# Five such captures take them below -2^36, and a capture without the sign
# flips brings them back above it.
ALTERNATING = dict(REALISTIC, patterns=({"level": 30500, "spread": 1500, "alternate": True}, None))
STEADY = dict(REALISTIC, patterns=({"level": 20000, "spread": 1500}, None))


def with_delay(signal, band, delay):
    paths = [dict(path) for path in signal["path"]]
    paths[band]["delay"] = delay
    return dict(signal, path=tuple(paths))


CASES = [
    {"name": "workload", "updates": 4, "schedule": "free", "freq": (16384, 49152),
     "signal": REALISTIC, "seed": 101},
    {"name": "backpressure", "updates": 3, "schedule": "free", "freq": (16384, 49152),
     "signal": REALISTIC, "seed": 102, "ref1_offset": 2},
    {"name": "fullscale", "updates": 4, "schedule": "free", "freq": (16384, 49152),
     "signal": FULL_SCALE, "seed": 103, "ref1_offset": 1},
    {"name": "coherent", "updates": 3, "schedule": "fixed", "freq": (5000, 61000),
     "signal": NARROW, "seed": 104, "ref1_offset": 3},
    {"name": "delay", "updates": 2, "schedule": "fixed", "freq": (16384, 49152),
     "signal": with_delay(with_delay(REALISTIC, 0, 6.0), 1, 5.5), "seed": 105},
    {"name": "linear", "updates": 1, "schedule": "fixed", "freq": (16384, 49152),
     "signal": LINEAR, "seed": 106},
    {"name": "pivot", "updates": 1, "schedule": "fixed", "freq": (16384, 49152),
     "signal": REALISTIC, "seed": 107, "load": 0, "zero_refs": True},
    {"name": "gap", "updates": 2, "schedule": "fixed", "freq": (16384, 49152),
     "signal": REALISTIC, "seed": 108,
     "obs_gaps": {0: (0, 1, 2, 700, 701, 1500, 2047)}, "ref1_stop": {1: 448}},
    {"name": "single", "updates": 1, "schedule": "fixed", "freq": (16384, 49152),
     "signal": REALISTIC, "seed": 101},
    {"name": "commit_alt", "updates": 2, "schedule": "free", "freq": (49152, 16384),
     "signal": REALISTIC, "seed": 111, "load": 32},
    {"name": "clear", "updates": 3, "schedule": "fixed", "freq": (16384, 49152),
     "signal": REALISTIC, "seed": 110, "clear_mask": 0b100,
     "signal_by_update": {1: with_delay(REALISTIC, 0, 7.0), 2: with_delay(REALISTIC, 0, 7.0)}},

    # One reference slot of (55, 5) against a steady observation of
    # (-2384, 8) at NCO 0 gives w = -2048 and a pivot of 2^16 in columns 0 to
    # 3, so each c is exactly -32768 before the clamp.
    {"name": "corner", "updates": 1, "schedule": "free", "freq": (0, 0),
     "signal": REALISTIC, "seed": 112, "impulse": (100, (55, 5)), "obs_level": (-298, 1),
     "clamps": ("c0", "c1", "c2", "c3"), "corners": ("c0", "c1", "c2", "c3")},
    {"name": "negative_sums", "updates": 6, "schedule": "free", "freq": (16384, 49152),
     "signal": ALTERNATING, "seed": 113, "signal_by_update": {5: STEADY},
     "crossing": -(1 << 36)},
]


def case(name):
    for entry in CASES:
        if entry["name"] == name:
            return entry
    raise KeyError(name)
