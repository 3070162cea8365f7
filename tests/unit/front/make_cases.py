#!/usr/bin/env python3
"""Write the pin stimulus and expected SRAM contents of the front-end unit test."""

import argparse
import pathlib
import random
import sys

REPO = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(REPO / "model"))

import obs_model  # noqa: E402

CAPTURE_SAMPLES = obs_model.CAPTURE_SAMPLES
BAND_SAMPLES = obs_model.BAND_SAMPLES

# Cycles of pin data before the first arm
MARGIN = 64
# Room for one whole update, readback included
UPDATE_SPACING = 8192
# The testbench releases the first reset so that cycle 8 is edge 0
FIRST_EDGE = 8
# A reset in mid-update holds rst_n low for 8 cycles
RESET_CYCLES = 8


class Pins:
    """Pin values sampled at each clock cycle, random where a case leaves them open."""

    def __init__(self, generator, first, count):
        self.first = first
        self.count = count
        self.obs = []
        self.ref = [[], []]
        for _ in range(count):
            self.obs.append([generator.random() < 0.5,
                             generator.randint(-2048, 2047),
                             generator.randint(-2048, 2047)])
            for band in range(2):
                self.ref[band].append([generator.random() < 0.3,
                                       generator.randint(-32768, 32767),
                                       generator.randint(-32768, 32767)])

    def index(self, cycle):
        return cycle - self.first

    def word(self, position):
        obs_valid, obs_i, obs_q = self.obs[position]
        value = int(obs_valid)
        value = (value << 12) | (obs_i & 0xFFF)
        value = (value << 12) | (obs_q & 0xFFF)
        for band in range(2):
            ref_valid, ref_i, ref_q = self.ref[band][position]
            value = (value << 1) | int(ref_valid)
            value = (value << 16) | (ref_i & 0xFFFF)
            value = (value << 16) | (ref_q & 0xFFFF)
        return value


def obs_value(generator, style):
    if style == "full":
        return generator.choice((-2048, 2047))
    return generator.randint(-2048, 2047)


def ref_value(generator, style):
    if style == "full":
        return generator.choice((-32768, 32767))
    return generator.randint(-32768, 32767)


def ref_valid(style, band, k, generator):
    """style is (kind, offset, stop): kind steady, every, random or none"""
    kind, offset, stop = style[band]
    if stop is not None and k >= stop:
        return False
    if kind == "steady":
        return (k - offset) % 4 == 0 and k >= offset
    if kind == "every":
        return k >= offset
    if kind == "random":
        return generator.random() < 0.3
    return False


def plan_update(pins, generator, arm_cycle, update):
    """Fill the pins of one capture and return the cycle of its start edge."""
    # the capture starts at the first edge at or after the arm with ref0_valid
    lead = update.get("lead", 0)
    for cycle in range(arm_cycle, arm_cycle + lead):
        pins.ref[0][pins.index(cycle)][0] = False
    start = arm_cycle + lead
    gaps = update.get("gaps", 0.0)
    for k in range(CAPTURE_SAMPLES):
        position = pins.index(start + k)
        valid = generator.random() >= gaps
        pins.obs[position] = [valid,
                              obs_value(generator, update["obs"]),
                              obs_value(generator, update["obs"])]
        for band in range(2):
            valid_ref = ref_valid(update["refs"], band, k, generator)
            if band == 0 and k == 0:
                valid_ref = True
            pins.ref[band][position] = [valid_ref,
                                        ref_value(generator, update["ref_style"]),
                                        ref_value(generator, update["ref_style"])]
    return start


def expected_update(pins, start, edge_zero, freq0, freq1):
    window = range(pins.index(start), pins.index(start) + CAPTURE_SAMPLES)
    obs_with_valid = [tuple(pins.obs[position]) for position in window]
    refs = [[tuple(pins.ref[band][position]) for position in window] for band in range(2)]
    stored = obs_model.capture(obs_with_valid, refs[0], refs[1])
    time = (start - edge_zero - 2) & 0xFFFF
    phase0 = [obs_model.nco_phase(freq0, time), obs_model.nco_phase(freq1, time)]
    y = [obs_model.demux(stored["obs"], phase0[0], freq0),
         obs_model.demux(stored["obs"], phase0[1], freq1)]
    x = [stored["x0"], stored["x1"]]
    built = [obs_model.products(x[0], x[1]), obs_model.products(x[1], x[0])]
    return stored, time, phase0, x, y, built


def capture_rows(obs):
    rows = []
    for row in range(2 * 256):
        word = 0
        for slot in range(4):
            sample_i, sample_q = obs[4 * row + slot]
            word |= (((sample_i & 0xFFF) << 12) | (sample_q & 0xFFF)) << (24 * slot)
        rows.append(word)
    return rows[:256], rows[256:]


def sample_rows(bands):
    rows = []
    for samples in bands:
        for row in range(BAND_SAMPLES // 4):
            word = 0
            for slot in range(4):
                sample_i, sample_q = samples[4 * row + slot]
                word |= (((sample_i & 0xFFFF) << 16) | (sample_q & 0xFFFF)) << (32 * slot)
            rows.append(word)
    return rows


def write_rows(path, rows):
    path.write_text("".join("%032x\n" % row for row in rows))


# Each case: NCO frequencies, the arm cycle of the first update and its
# updates. An update with "reset" gets a core reset that many cycles after
# its capture start and is not compared.
CASES = [
    {"name": "random_steady", "seed": 1, "freq": (5000, 16384), "arm": 300,
     "updates": [{"obs": "random", "ref_style": "random",
                  "refs": (("steady", 0, None), ("steady", 0, None))}]},
    {"name": "full_scale", "seed": 2, "freq": (65535, 0), "arm": 411,
     "updates": [{"obs": "full", "ref_style": "full", "lead": 3,
                  "refs": (("steady", 0, None), ("steady", 1, None))}]},
    {"name": "freq_zero_offset2", "seed": 3, "freq": (0, 65535), "arm": 1000,
     "updates": [{"obs": "random", "ref_style": "random", "lead": 5,
                  "refs": (("steady", 0, None), ("steady", 2, None))}]},
    {"name": "gaps_offset3", "seed": 4, "freq": (16384, 5000), "arm": 123,
     "updates": [{"obs": "random", "ref_style": "random", "gaps": 0.1,
                  "refs": (("steady", 0, None), ("steady", 3, None))}]},
    {"name": "refs_stop", "seed": 5, "freq": (5000, 65535), "arm": 700,
     "updates": [{"obs": "random", "ref_style": "random",
                  "refs": (("steady", 0, 1201), ("steady", 1, 406))}]},
    {"name": "refs_every_cycle", "seed": 6, "freq": (12345, 16384), "arm": 200,
     "updates": [{"obs": "full", "ref_style": "full",
                  "refs": (("every", 0, None), ("every", 0, None))}]},
    {"name": "refs_random", "seed": 7, "freq": (40000, 2), "arm": 333,
     "updates": [{"obs": "random", "ref_style": "random", "gaps": 0.02,
                  "refs": (("random", 0, None), ("random", 0, None))}]},
    {"name": "band1_silent", "seed": 8, "freq": (5000, 5000), "arm": 250,
     "updates": [{"obs": "random", "ref_style": "random",
                  "refs": (("every", 0, 2), ("none", 0, None))}]},
    {"name": "time_wrap", "seed": 9, "freq": (5000, 16384), "arm": FIRST_EDGE + 65536 + 2 + 1000,
     "updates": [{"obs": "random", "ref_style": "random",
                  "refs": (("steady", 0, None), ("steady", 2, None))}]},
    {"name": "time_last", "seed": 10, "freq": (65535, 5000), "arm": FIRST_EDGE + 65537 - 2,
     "updates": [{"obs": "random", "ref_style": "full", "lead": 2,
                  "refs": (("steady", 0, None), ("steady", 1, None))}]},
    {"name": "two_updates", "seed": 11, "freq": (16384, 65535), "arm": 500,
     "updates": [{"obs": "random", "ref_style": "random", "gaps": 0.05,
                  "refs": (("steady", 0, 900), ("steady", 3, None))},
                 {"obs": "full", "ref_style": "random", "lead": 1,
                  "refs": (("steady", 0, None), ("steady", 0, None))}]},
    {"name": "reset_in_capture", "seed": 12, "freq": (5000, 40000), "arm": 600,
     "updates": [{"obs": "random", "ref_style": "random", "reset": 1203,
                  "refs": (("every", 0, None), ("every", 1, None))},
                 {"obs": "random", "ref_style": "random",
                  "refs": (("steady", 0, None), ("steady", 2, None))}]},
    {"name": "reset_in_demux", "seed": 13, "freq": (16384, 5000), "arm": 900,
     "updates": [{"obs": "random", "ref_style": "random", "reset": 2048 + 1500,
                  "refs": (("steady", 0, None), ("steady", 1, 700))},
                 {"obs": "full", "ref_style": "full",
                  "refs": (("steady", 0, None), ("steady", 3, None))}]},
]


def make_case(case, folder):
    generator = random.Random(case["seed"])
    freq0, freq1 = case["freq"]
    updates = case["updates"]
    first = case["arm"] - MARGIN
    count = 2 * MARGIN + UPDATE_SPACING * len(updates)
    pins = Pins(generator, first, count)
    folder.mkdir(parents=True, exist_ok=True)

    settings = [first, count, freq0, freq1, len(updates), FIRST_EDGE, RESET_CYCLES]
    arm_cycle = case["arm"]
    edge_zero = FIRST_EDGE
    summary = []
    for number, update in enumerate(updates):
        start = plan_update(pins, generator, arm_cycle, update)
        stored, time, phase0, x, y, built = expected_update(pins, start, edge_zero, freq0, freq1)
        flags = (int(stored["obs_gap"]) | int(stored["ref_short0"]) << 1
                 | int(stored["ref_short1"]) << 2)
        reset = start + update["reset"] if "reset" in update else 0
        settings += [arm_cycle, start, time, phase0[0], phase0[1], flags, reset]
        capture0, capture1 = capture_rows(stored["obs"])
        write_rows(folder / ("u%d_capture0.hex" % number), capture0)
        write_rows(folder / ("u%d_capture1.hex" % number), capture1)
        write_rows(folder / ("u%d_reference.hex" % number), sample_rows(x))
        write_rows(folder / ("u%d_band_store.hex" % number), sample_rows(y))
        write_rows(folder / ("u%d_product_self.hex" % number),
                   sample_rows([built[0][0], built[1][0]]))
        write_rows(folder / ("u%d_product_cross.hex" % number),
                   sample_rows([built[0][1], built[1][1]]))
        if reset:
            # the next edge 0 follows the released reset
            edge_zero = reset + RESET_CYCLES + 1
            summary.append("K %d, reset at %d" % (start, reset))
        else:
            summary.append("K %d T0 %d phase0 %d/%d flags %d" % (start, time, phase0[0], phase0[1], flags))
        arm_cycle += UPDATE_SPACING

    (folder / "pins.hex").write_text("".join("%024x\n" % pins.word(position)
                                             for position in range(count)))
    (folder / "settings.hex").write_text("".join("%08x\n" % value for value in settings))
    return summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--only", default=None)
    arguments = parser.parse_args()
    for case in CASES:
        if arguments.only and case["name"] != arguments.only:
            continue
        summary = make_case(case, arguments.folder / case["name"])
        print("case %s: %s" % (case["name"], "; ".join(summary)))


if __name__ == "__main__":
    main()
