#!/usr/bin/env python3
# MAC engine test vectors

import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import obs_model as model  # noqa: E402

SAMPLES = model.BAND_SAMPLES
ENTRIES = model.ENTRIES
ROWS = 256
SUM_MAX = (1 << 63) - 1
SUM_MIN = -(1 << 63)

# Step codes read by the testbench
RESET = 1
CLEAR = 2
LOAD = 3
POKE = 4
ALIGN = 5
ACCUMULATE = 6
CHECK = 7
ABORT = 8
SOLVER = 9


def word(value, width):
    return value & ((1 << width) - 1)


def sample_row(samples, row):
    value = 0
    for slot in range(4):
        i, q = samples[4 * row + slot]
        value |= ((word(i, 16) << 16) | word(q, 16)) << (32 * slot)
    return value


def sum_row(entry):
    return (word(entry[0], 64) << 64) | word(entry[1], 64)


def clip(value):
    return max(-32768, min(32767, value))


class Bench:
    def __init__(self, out, seed):
        self.out = out
        self.rng = random.Random(seed)
        self.steps = []
        self.files = 0
        self.data = None
        self.measured = [0, 0]
        self.locked = [0, 0]
        self.empty = [True, True]
        self.sat = [False, False]
        self.rows = [None] * (2 * ENTRIES)

    def name(self, suffix):
        self.files += 1
        return self.files, os.path.join(self.out, "%d_%s.hex" % (self.files, suffix))

    def step(self, code, argument=0, label="-"):
        self.steps.append("%d %d %s" % (code, argument, label))

    # Engine state changes
    def reset(self):
        self.measured = [0, 0]
        self.clear_sums()
        self.step(RESET)

    def clear_sums(self):
        self.locked = [0, 0]
        self.empty = [True, True]
        self.sat = [False, False]

    def clear(self):
        self.clear_sums()
        self.step(CLEAR)

    def load(self, data):
        self.data = data
        index, path = self.name("memories")
        with open(path, "w") as handle:
            for memory in ("x", "self", "cross", "y"):
                for row in range(ROWS):
                    band = row // 128
                    handle.write("%032x\n" % sample_row(data[memory][band], row % 128))
        self.step(LOAD, index)

    def align(self):
        for band in range(2):
            _, self.measured[band] = model.correlate(self.data["x"][band], self.data["y"][band])
        self.step(ALIGN)

    def new_sums(self, band):
        lag = self.measured[band] if self.empty[band] else self.locked[band]
        data = self.data
        return model.accumulate(data["x"][band], data["self"][band], data["cross"][band],
                                data["y"][band], lag)

    def accumulate(self):
        for band in range(2):
            if self.empty[band]:
                self.locked[band] = self.measured[band]
            new = self.new_sums(band)
            old = self.rows[ENTRIES * band:ENTRIES * (band + 1)]
            sums, saturated = model.add_sums(old, new, self.empty[band])
            self.rows[ENTRIES * band:ENTRIES * (band + 1)] = sums
            self.sat[band] = self.sat[band] or bool(saturated)
            self.empty[band] = False
        self.step(ACCUMULATE)

    def abort(self, cycles):
        self.measured = [0, 0]
        self.clear_sums()
        self.rows = [None] * (2 * ENTRIES)
        self.step(ABORT, cycles)

    def poke(self, rows):
        self.rows = list(rows[:2 * ENTRIES]) + [None] * (2 * ENTRIES - len(rows))
        index, path = self.name("poke")
        with open(path, "w") as handle:
            for row in range(ROWS):
                value = rows[row] if row < len(rows) else None
                if value is None:
                    handle.write("%032x\n" % self.rng.getrandbits(128))
                else:
                    handle.write("%032x\n" % sum_row(value))
        self.step(POKE, index)

    def check(self, label):
        index, path = self.name("expect")
        flags = [self.measured[0], self.measured[1], self.locked[0], self.locked[1],
                 int(self.empty[0]), int(self.empty[1]), int(self.sat[0]), int(self.sat[1])]
        with open(path, "w") as handle:
            handle.write(" ".join("%x" % value for value in flags) + "\n")
            for entry in self.rows:
                if entry is None:
                    handle.write("0 %032x\n" % 0)
                else:
                    handle.write("1 %032x\n" % sum_row(entry))
        self.step(CHECK, index, label)

    def solver(self, label, runs, full_scale=False):
        index, path = self.name("solver")
        beats = []
        results = []
        for length in runs:
            if length == 0:
                beats.append((0, 0, 0, 0, 0, 0, 0))
                continue
            init = (self.rng.randint(-(1 << 33), 1 << 33), self.rng.randint(-(1 << 33), 1 << 33))
            pairs = []
            for position in range(length):
                if full_scale:
                    a = (self.rng.choice((-32768, 32767)), self.rng.choice((-32768, 32767)))
                    b = (self.rng.choice((-32768, 32767)), self.rng.choice((-32768, 32767)))
                else:
                    a = (self.rng.randint(-32768, 32767), self.rng.randint(-32768, 32767))
                    b = (self.rng.randint(-32768, 32767), self.rng.randint(-32768, 32767))
                pairs.append((a, b))
                first = int(position == 0)
                last = int(position == length - 1)
                packed_a = (word(a[0], 16) << 16) | word(a[1], 16)
                packed_b = (word(b[0], 16) << 16) | word(b[1], 16)
                beat_init = init if first else (self.rng.getrandbits(35), self.rng.getrandbits(35))
                beats.append((1, first, last, packed_a, packed_b, word(beat_init[0], 36),
                              word(beat_init[1], 36)))
            total = model.lane_sum(pairs)
            results.append((init[0] + total[0], init[1] + total[1]))
        with open(path, "w") as handle:
            handle.write("%x %x\n" % (len(beats), len(results)))
            for beat in beats:
                handle.write("%x %x %x %08x %08x %09x %09x\n" % beat)
            for result in results:
                handle.write("%09x %09x\n" % (word(result[0], 36), word(result[1], 36)))
        self.step(SOLVER, index, label)

    def write_steps(self):
        with open(os.path.join(self.out, "steps.txt"), "w") as handle:
            handle.write("\n".join(self.steps) + "\n")


# Data sets
def random_band(rng, delay, scale):
    x = [(rng.randint(-scale, scale), rng.randint(-scale, scale)) for _ in range(SAMPLES)]
    angle = rng.uniform(0, 2 * math.pi)
    gain_i = round(0.8 * 32768 * math.cos(angle))
    gain_q = round(0.8 * 32768 * math.sin(angle))
    y = []
    for n in range(SAMPLES):
        source = x[n - delay] if n >= delay else (0, 0)
        rotated = model.mul(source, (gain_i, gain_q))
        y.append((clip(model.rnd(rotated[0], 15) + rng.randint(-1500, 1500)),
                  clip(model.rnd(rotated[1], 15) + rng.randint(-1500, 1500))))
    return x, y


def with_products(x, y):
    data = {"x": x, "y": y, "self": [], "cross": []}
    for band in range(2):
        self_band, cross_band = model.products(x[band], x[1 - band])
        data["self"].append(self_band)
        data["cross"].append(cross_band)
    return data


def random_data(rng, delays, scale=24000):
    bands = [random_band(rng, delay, scale) for delay in delays]
    return with_products([band[0] for band in bands], [band[1] for band in bands])


def full_scale_data(rng):
    def extreme():
        return [(rng.choice((-32768, 32767)), rng.choice((-32768, 32767))) for _ in range(SAMPLES)]

    data = {}
    for memory in ("x", "self", "cross", "y"):
        data[memory] = [extreme(), extreme()]
    return data


def shifted_data(rng, lags):
    x = []
    y = []
    for lag in lags:
        band = [(rng.randint(-30000, 30000), rng.randint(-30000, 30000)) for _ in range(SAMPLES)]
        x.append(band)
        y.append([band[n - lag] if n >= lag else (rng.randint(-30000, 30000), 0)
                  for n in range(SAMPLES)])
    return with_products(x, y)


def tie_data(rng, peaks):
    # x is a single impulse of 64, so C[l] equals y[300 + l] exactly
    x = []
    y = []
    for band_peaks in peaks:
        band_x = [(0, 0)] * SAMPLES
        band_x[300] = (64, 0)
        band_y = [(rng.randint(-200, 200), rng.randint(-200, 200)) for _ in range(SAMPLES)]
        for lag, value in band_peaks:
            band_y[300 + lag] = value
        x.append(band_x)
        y.append(band_y)
    return with_products(x, y)


def near_limits(rows, new_rows, band, part, positive):
    # Put one part of every entry of the band next to the limit that its new
    # sum moves toward, and leave the other part as it is
    poked = list(rows)
    for entry in range(ENTRIES):
        index = ENTRIES * band + entry
        value = new_rows[entry][part]
        if positive and value > 0:
            limit = SUM_MAX - value // 2
        elif not positive and value < 0:
            limit = SUM_MIN - value // 2
        elif value > 0:
            limit = SUM_MIN + 5
        else:
            limit = SUM_MAX - 5
        parts = list(rows[index])
        parts[part] = limit
        poked[index] = tuple(parts)
    return poked


def main():
    out = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    os.makedirs(out, exist_ok=True)
    rng = random.Random(seed)
    bench = Bench(out, seed)

    print("vectors: model/obs_model.py, seed %d" % seed)

    # Solver port from reset
    bench.reset()
    bench.solver("solver_single_and_twelve", [1, 12, 1, 1, 12, 12, 1, 0, 0, 12, 1, 0, 1, 12])

    # Random data into empty sums over garbage
    bench.poke([None] * ROWS)
    bench.load(random_data(rng, (6, 9)))
    bench.align()
    bench.check("random_align")
    bench.accumulate()
    bench.check("random_empty_accumulate")

    # Second capture adds with the locked lags
    bench.load(random_data(rng, (3, 12)))
    bench.align()
    bench.accumulate()
    bench.check("random_nonempty_accumulate")

    bench.clear()
    bench.check("clear")

    # Full-scale operands
    bench.load(full_scale_data(rng))
    bench.align()
    bench.accumulate()
    bench.check("full_scale_empty")
    bench.accumulate()
    bench.check("full_scale_nonempty")
    bench.solver("solver_full_scale", [12, 1, 12, 1, 1, 1, 12], full_scale=True)

    # Lags at both ends
    bench.clear()
    bench.load(shifted_data(rng, (0, 15)))
    bench.align()
    bench.check("lag_0_and_15_align")
    bench.accumulate()
    bench.check("lag_0_and_15_accumulate")

    # Ties across passes and inside one pass
    bench.clear()
    bench.load(tie_data(rng, [[(2, (300, -200)), (9, (-200, 300)), (14, (500, 0))],
                              [(13, (-250, 250)), (14, (250, -250)), (15, (0, 500))]]))
    bench.align()
    bench.check("tie_align")
    bench.accumulate()
    bench.check("tie_accumulate")
    bench.load(tie_data(rng, [[], []]))
    bench.align()
    bench.check("tie_all_small")

    # Saturation of the I parts of band 0 toward the maximum
    bench.load(random_data(rng, (5, 7)))
    bench.align()
    new0 = bench.new_sums(0)
    bench.poke(near_limits(bench.rows, new0, 0, 0, True))
    bench.accumulate()
    bench.check("saturate_band0_i_high")

    # Saturation of the Q parts of band 1 toward the minimum
    new1 = bench.new_sums(1)
    bench.poke(near_limits(bench.rows, new1, 1, 1, False))
    bench.accumulate()
    bench.check("saturate_band1_q_low")
    bench.accumulate()
    bench.check("saturated_sums_hold")

    bench.clear()
    bench.check("clear_after_saturation")

    # Reset in mid-accumulation, then a fresh update
    bench.load(random_data(rng, (4, 10)))
    bench.align()
    bench.abort(7000)
    bench.check("reset_mid_accumulation")
    bench.align()
    bench.accumulate()
    bench.check("after_reset_accumulate")

    bench.solver("solver_after_engine", [1] * 20 + [12] * 5 + [0, 1, 0, 12])

    bench.write_steps()
    print("vectors: %d steps written to %s" % (len(bench.steps), out))


if __name__ == "__main__":
    main()
