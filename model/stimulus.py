# Case stimulus

import numpy as np

import case_table
import obs_model
import signals


def capture_edge(case, update):
    """Edge K of a capture. Free captures start wherever the testbench can
    place them, and every such edge with K = 2 mod 4 gives the same phases
    because both frequencies are multiples of 16384."""
    first = case.get("first_edge", case_table.FIRST_EDGE)
    if case["schedule"] == "free":
        if any(freq % 16384 for freq in case["freq"]):
            raise ValueError("%s: a free schedule needs multiples of 16384" % case["name"])
        return first
    return first + update * case.get("spacing", case_table.FIXED_SPACING)


def garbage(rng, width, count):
    high = 1 << (width - 1)
    return [(int(rng.integers(-high, high)), int(rng.integers(-high, high))) for _ in range(count)]


def update_inputs(case, update):
    rng = np.random.default_rng([case["seed"], update])
    signal = case.get("signal_by_update", {}).get(update, case["signal"])
    setup = dict(signal, freq=case["freq"], ref1_offset=case.get("ref1_offset", 0))
    edge = capture_edge(case, update)
    time0 = edge - 2
    synthesis = signals.synthesize(rng, setup, time0)

    # Observation with gaps
    obs = signals.as_valid_list(synthesis["obs"])
    if "obs_level" in case:
        obs = [(1,) + tuple(case["obs_level"])] * obs_model.CAPTURE_SAMPLES
    gaps = case.get("obs_gaps", {}).get(update, ())
    for cycle, (sample_i, sample_q) in zip(gaps, garbage(rng, 12, len(gaps))):
        obs[cycle] = (0, sample_i, sample_q)

    # References, zeroed or cut short
    refs = []
    for band in range(2):
        values = synthesis["refs"][band]
        if case.get("zero_refs") or "impulse" in case:
            values = np.zeros(obs_model.BAND_SAMPLES, dtype=complex)
        if "impulse" in case:
            slot, value = case["impulse"]
            values[slot] = complex(*value)
        slots = signals.as_valid_list(values)
        stop = case.get("ref%d_stop" % band, {}).get(update)
        if stop is not None:
            junk = garbage(rng, 16, obs_model.BAND_SAMPLES - stop)
            slots[stop:] = [(0, sample_i, sample_q) for sample_i, sample_q in junk]
        refs.append(slots)

    return {
        "obs": obs,
        "ref0": refs[0],
        "ref1": refs[1],
        "edge": edge,
        "T0": time0,
        "clear_before": bool(case.get("clear_mask", 0) >> update & 1),
        "synthesis": synthesis,
        "setup": setup,
    }


def run_case(case, analyzer=None):
    """Inputs and model results of every update of a case, in order."""
    analyzer = analyzer or obs_model.Analyzer()
    load = case.get("load", case_table.DEFAULT_LOAD)
    updates = []
    for update in range(case["updates"]):
        inputs = update_inputs(case, update)
        result = analyzer.run_update(inputs["obs"], inputs["ref0"], inputs["ref1"],
                                     case["freq"][0], case["freq"][1], load,
                                     inputs["T0"], inputs["clear_before"])
        updates.append((inputs, result))
    return updates
