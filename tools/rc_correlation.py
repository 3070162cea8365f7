#!/usr/bin/env python3
# Parasitic correlation of the global-route estimate against extraction

import argparse
import sys
from pathlib import Path

import numpy as np

FIT_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SIGNAL_LAYERS = FIT_LAYERS[1:]
VIAS = ["V1", "V2", "V3", "V4", "V5", "V6", "V7"]
FANOUT_BINS = [(2, 5), (6, 20), (21, 10 ** 6)]
NEAR_CRITICAL_PS = 50.0
SPEF_CAP_UNITS = {"FF": 1.0, "PF": 1e3}
SPEF_RES_UNITS = {"OHM": 1.0, "KOHM": 1e3}


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number") from None


# Readers

def read_table(path, columns):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: missing")
    rows = []
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        missing = [column for column in columns if column not in header]
        if missing:
            raise InputError(f"{path}: no column {', '.join(missing)}")
        for line_number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise InputError(f"{path}:{line_number}: {len(fields)} fields, the header has {len(header)}")
            rows.append(dict(zip(header, fields)))
    if not rows:
        raise InputError(f"{path}: no rows")
    return rows


def read_summary(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: missing")
    summary = {}
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) < 2:
            raise InputError(f"{path}:{line_number}: no value")
        summary[fields[0]] = fields[1:]
    for key in ("worst_slack_ps", "tns_ps", "violating_endpoints"):
        if key not in summary:
            raise InputError(f"{path}: no {key}")
    return summary


def read_run(folder, arcs=False):
    folder = Path(folder)
    run = {
        "summary": read_summary(folder / "summary.tsv"),
        "paths": read_table(folder / "paths.tsv", ["rank", "endpoint", "slack_ps"]),
        "delays": {},
        "nets": {},
    }
    for row in read_table(folder / "delays.tsv", ["driver", "load", "rise_ps", "fall_ps"]):
        where = f"{folder}/delays.tsv {row['driver']}"
        run["delays"][(plain(row["driver"]), plain(row["load"]))] = max(
            number(row["rise_ps"], where), number(row["fall_ps"], where))
    for row in read_table(folder / "nets.tsv", ["net", "type", "pins", "total_ff", "pin_ff", "wire_ff"]):
        where = f"{folder}/nets.tsv {row['net']}"
        run["nets"][plain(row["net"])] = {
            "type": row["type"],
            "pins": int(number(row["pins"], where)),
            "total": number(row["total_ff"], where),
            "wire": number(row["wire_ff"], where),
        }
    run["endpoints"] = {}
    for row in read_table(folder / "endpoints.tsv", ["endpoint", "slack_ps"]):
        endpoint = plain(row["endpoint"])
        slack = number(row["slack_ps"], f"{folder}/endpoints.tsv {endpoint}")
        run["endpoints"][endpoint] = min(slack, run["endpoints"].get(endpoint, slack))
    if arcs:
        run["arcs"] = read_table(folder / "arcs.tsv", ["rank", "part", "clock", "net", "driver", "load"])
    return run


def read_wire_lengths(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: missing")
    lengths = {"grt": {}, "drt": {}}
    with path.open() as report:
        header = report.readline().split()
        if header[:5] != ["tool", "net", "total_wl", "#pins", "#vias"]:
            raise InputError(f"{path}:1: not a report_wire_length file")
        layers = [column[:-3] for column in header[5:]]
        for line_number, line in enumerate(report, 2):
            fields = line.split()
            if len(fields) != len(header) or fields[0] not in ("grt:", "drt:"):
                raise InputError(f"{path}:{line_number}: cannot read '{line.strip()}'")
            where = f"{path}:{line_number}"
            values = [number(field, where) for field in fields[2:]]
            net = {"total": values[0], "vias": values[2]}
            net.update(zip(layers, values[3:]))
            lengths[fields[0][:-1]][plain(fields[1])] = net
    if not lengths["grt"] and not lengths["drt"]:
        raise InputError(f"{path}: no nets")
    return lengths


def read_spef(path):
    """Per net: the wire capacitance in fF (the *D_NET total, since the file holds no pin capacitance),
    the sum of its *CAP lines, and the sum of its resistors in ohm."""
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: missing")
    names = {}
    nets = {}
    cap_unit = res_unit = None
    section = "header"
    net = None
    with path.open() as spef:
        for line_number, line in enumerate(spef, 1):
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            keyword = fields[0]
            if keyword in ("*C_UNIT", "*R_UNIT"):
                units = SPEF_CAP_UNITS if keyword == "*C_UNIT" else SPEF_RES_UNITS
                if len(fields) != 3 or fields[2].upper() not in units:
                    raise InputError(f"{path}:{line_number}: cannot read '{line.strip()}'")
                scale = number(fields[1], f"{path}:{line_number}") * units[fields[2].upper()]
                if keyword == "*C_UNIT":
                    cap_unit = scale
                else:
                    res_unit = scale
            elif keyword in ("*NAME_MAP", "*PORTS"):
                section = keyword
            elif keyword == "*D_NET":
                if net is not None:
                    raise InputError(f"{path}:{line_number}: *D_NET inside another net")
                if cap_unit is None or res_unit is None:
                    raise InputError(f"{path}:{line_number}: *D_NET ahead of the units")
                name = plain(names.get(fields[1], fields[1]))
                net = nets[name] = {"total": number(fields[2], f"{path}:{line_number}") * cap_unit,
                                    "caps": 0.0, "res": 0.0, "resistors": 0}
                section = "*D_NET"
            elif keyword in ("*CONN", "*CAP", "*RES") and net is not None:
                section = keyword
            elif keyword == "*END" and net is not None:
                net = None
                section = "between"
            elif section == "header" and keyword.startswith("*"):
                continue
            elif section == "*NAME_MAP" and len(fields) == 2 and keyword.startswith("*"):
                names[keyword] = fields[1]
            elif section == "*PORTS" and len(fields) >= 2:
                continue
            elif section == "*CONN" and keyword in ("*I", "*P"):
                continue
            elif section == "*CAP" and len(fields) in (3, 4):
                net["caps"] += number(fields[-1], f"{path}:{line_number}") * cap_unit
            elif section == "*RES" and len(fields) == 4:
                net["res"] += number(fields[3], f"{path}:{line_number}") * res_unit
                net["resistors"] += 1
            else:
                raise InputError(f"{path}:{line_number}: cannot read '{line.strip()[:80]}' in {section}")
    if net is not None:
        raise InputError(f"{path}: the last *D_NET has no *END")
    if not nets:
        raise InputError(f"{path}: no *D_NET")
    return nets


def read_layer_rc(path, platform_dir, values=None):
    """set_layer_rc values, in the timer's units of this platform: kohm and fF per um, kohm per via."""
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: missing")
    values = {} if values is None else values
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        where = f"{path}:{line_number}"
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "source" and len(words) == 2:
            read_layer_rc(words[1].replace("$::env(PLATFORM_DIR)", str(platform_dir)), platform_dir, values)
        elif words[0] in ("set_layer_rc", "set_wire_rc"):
            pairs = words[2:] if words[0] == "set_wire_rc" else words[1:]
            options = dict(zip(pairs[0::2], pairs[1::2]))
            if words[0] == "set_wire_rc":
                key = "wire_" + words[1].lstrip("-")
            else:
                key = options.get("-layer") or options.get("-via")
            if len(pairs) % 2 or key is None or not set(options) <= {"-layer", "-via", "-resistance", "-capacitance"}:
                raise InputError(f"{where}: cannot read '{line.strip()}'")
            entry = values.setdefault(key, {})
            for option in ("-resistance", "-capacitance"):
                if option in options:
                    entry[option[1:]] = number(options[option], where)
        else:
            raise InputError(f"{where}: cannot read '{line.strip()}'")
    return values


# Statistics

def stats(values):
    values = np.asarray(values, dtype=float)
    if not len(values):
        return dict.fromkeys(("mean", "std", "p5", "median", "p95", "max"), np.nan) | {"n": 0}
    return {
        "n": len(values),
        "mean": values.mean(),
        "std": values.std(ddof=1) if len(values) > 1 else 0.0,
        "p5": np.percentile(values, 5),
        "median": np.median(values),
        "p95": np.percentile(values, 95),
        "max": values.max(),
    }


def shown(value, digits):
    return "-" if np.isnan(value) else f"{value:.{digits}f}"


def stats_row(label, values, digits=3):
    result = stats(values)
    if not result["n"]:
        return [label, "0"] + ["-"] * 6
    keys = ("mean", "std", "p5", "median", "p95", "max")
    return [label, str(result["n"])] + [f"{result[key]:.{digits}f}" for key in keys]


STATS_HEADER = ["", "n", "mean", "std", "p5", "median", "p95", "max"]


def print_table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    print(f"\n{title}")
    print("  ".join(str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                    for column, (cell, width) in enumerate(zip(header, widths))))
    for row in rows:
        print("  ".join(str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                        for column, (cell, width) in enumerate(zip(row, widths))))


def fit(matrix, target):
    """Least squares on the columns that hold anything; an empty column gets NaN."""
    used = np.abs(matrix).sum(axis=0) > 0
    solution = np.full(matrix.shape[1], np.nan)
    solution[used], _, rank, _ = np.linalg.lstsq(matrix[:, used], target, rcond=None)
    if rank < used.sum():
        raise InputError(f"the fit is singular (rank {rank} of {used.sum()})")
    predicted = matrix[:, used] @ solution[used]
    residual = target - predicted
    total = ((target - target.mean()) ** 2).sum()
    return solution, 1.0 - (residual ** 2).sum() / total, predicted


# Path comparison

def compare_paths(extracted, estimated, label):
    """Net capacitance, wire delay and endpoint slack of the extracted run's paths, on one estimate."""
    nets = {}
    arcs = []
    for row in extracted["arcs"]:
        net = plain(row["net"])
        key = (plain(row["driver"]), plain(row["load"]))
        for run, name in ((extracted, "extracted"), (estimated, label)):
            if net not in run["nets"] or key not in run["delays"]:
                raise InputError(f"{name} has no data for the arc {key[0]} -> {key[1]}")
        clock = row["clock"] == "1"
        entry = nets.setdefault(net, {"clock": False, "pins": extracted["nets"][net]["pins"]})
        entry["clock"] |= clock
        arcs.append({"rank": int(row["rank"]), "part": row["part"], "clock": clock, "net": net, "key": key,
                     "pins": extracted["nets"][net]["pins"],
                     "extracted": extracted["delays"][key], "estimated": estimated["delays"][key]})
    for net, entry in nets.items():
        for field in ("total", "wire"):
            entry[f"extracted_{field}"] = extracted["nets"][net][field]
            entry[f"estimated_{field}"] = estimated["nets"][net][field]

    if len(extracted["paths"]) != len(estimated["paths"]):
        raise InputError(f"{len(extracted['paths'])} extracted paths against {len(estimated['paths'])} on {label}")
    slacks = {}
    for row_extracted, row_estimated in zip(extracted["paths"], estimated["paths"]):
        if plain(row_extracted["endpoint"]) != plain(row_estimated["endpoint"]):
            raise InputError(f"endpoint {row_extracted['endpoint']} against {row_estimated['endpoint']}")
        slacks[int(row_extracted["rank"])] = {
            "endpoint": plain(row_extracted["endpoint"]),
            "extracted": number(row_extracted["slack_ps"], "extracted paths.tsv"),
            "estimated": number(row_estimated["slack_ps"], f"{label} paths.tsv"),
            "wire": 0.0,
        }

    # Wire delay part of each slack gap, with the late and early net derates of common.sdc
    for arc in arcs:
        change = arc["extracted"] - arc["estimated"]
        if arc["part"] == "launch":
            slacks[arc["rank"]]["wire"] += 1.05 * change
        else:
            slacks[arc["rank"]]["wire"] -= 0.95 * change
    return nets, arcs, slacks


def report_paths(nets, arcs, slacks, label):
    rows = []
    for clock, kind in ((False, "data"), (True, "clock")):
        chosen = [entry for entry in nets.values() if entry["clock"] == clock]
        rows.append(stats_row(f"{kind} net total C, extracted/estimated",
                              [entry["extracted_total"] / entry["estimated_total"] for entry in chosen
                               if entry["estimated_total"] > 0]))
        rows.append(stats_row(f"{kind} net wire C, extracted/estimated",
                              [entry["extracted_wire"] / entry["estimated_wire"] for entry in chosen
                               if entry["estimated_wire"] > 0.05]))
        chosen_arcs = list({arc["key"]: arc for arc in arcs if arc["clock"] == clock}.values())
        rows.append(stats_row(f"{kind} wire delay >= 0.5 ps, extracted/estimated",
                              [arc["extracted"] / arc["estimated"] for arc in chosen_arcs if arc["estimated"] >= 0.5]))
        rows.append(stats_row(f"{kind} wire delay, extracted - estimated (ps)",
                              [arc["extracted"] - arc["estimated"] for arc in chosen_arcs]))
    print_table(f"Nets on the paths, extraction against {label}", STATS_HEADER, rows)
    sums = []
    for clock, kind in ((False, "data"), (True, "clock")):
        chosen = [entry for entry in nets.values() if entry["clock"] == clock]
        chosen_arcs = {arc["key"]: arc for arc in arcs if arc["clock"] == clock}.values()
        extracted_wire = sum(entry["extracted_wire"] for entry in chosen)
        estimated_wire = sum(entry["estimated_wire"] for entry in chosen)
        extracted_delay = sum(arc["extracted"] for arc in chosen_arcs)
        estimated_delay = sum(arc["estimated"] for arc in chosen_arcs)
        sums.append([kind, str(len(chosen)), f"{extracted_wire:.1f}", f"{estimated_wire:.1f}",
                     f"{extracted_wire / estimated_wire:.3f}", f"{extracted_delay:.1f}", f"{estimated_delay:.1f}",
                     f"{extracted_delay / estimated_delay:.3f}"])
    print_table(f"Sums over the path nets, extraction against {label}",
                ["", "nets", "wire C ext (fF)", "wire C est (fF)", "ratio", "wire delay ext (ps)",
                 "wire delay est (ps)", "ratio"], sums)

    rows = []
    for low, high in FANOUT_BINS:
        chosen = {arc["key"]: arc for arc in arcs if not arc["clock"] and low <= arc["pins"] <= high}.values()
        chosen_nets = [entry for entry in nets.values() if not entry["clock"] and low <= entry["pins"] <= high]
        if not chosen_nets:
            continue
        extracted_delay = sum(arc["extracted"] for arc in chosen)
        estimated_delay = sum(arc["estimated"] for arc in chosen)
        extracted_wire = sum(entry["extracted_wire"] for entry in chosen_nets)
        estimated_wire = sum(entry["estimated_wire"] for entry in chosen_nets)
        rows.append([f"{low}-{high}" if high < 10 ** 6 else f"{low} and more", str(len(chosen_nets)), str(len(chosen)),
                     f"{extracted_wire / estimated_wire:.3f}",
                     f"{extracted_delay / estimated_delay:.3f}" if estimated_delay else "-",
                     f"{max(arc['extracted'] - arc['estimated'] for arc in chosen):.1f}"])
    print_table(f"Data nets on the paths by pin count, extraction against {label}",
                ["pins", "nets", "arcs", "wire C ratio", "wire delay ratio", "largest delay increase (ps)"], rows)

    worst = sorted({arc["key"]: arc for arc in arcs}.values(), key=lambda arc: arc["extracted"] - arc["estimated"])
    print_table(f"Wire arcs with the largest delay increase over {label}",
                ["net", "pins", "load", "extracted (ps)", "estimated (ps)", "wire C ext/est (fF)"],
                [[arc["net"], str(arc["pins"]), arc["key"][1], f"{arc['extracted']:.1f}", f"{arc['estimated']:.1f}",
                  f"{nets[arc['net']]['extracted_wire']:.1f}/{nets[arc['net']]['estimated_wire']:.1f}"]
                 for arc in worst[:-11:-1]])

    gaps = [entry["estimated"] - entry["extracted"] for entry in slacks.values()]
    wire = [entry["wire"] for entry in slacks.values()]
    print_table(f"Worst paths: endpoint slack, {label} minus extracted (ps)", STATS_HEADER, [
        stats_row("slack gap", gaps, 2),
        stats_row("wire delay part of the gap", wire, 2),
        stats_row(f"slack on {label}", [entry["estimated"] for entry in slacks.values()], 2),
        stats_row("slack on extraction", [entry["extracted"] for entry in slacks.values()], 2),
    ])
    return stats(gaps)


def report_endpoints(extracted, estimated, label):
    """Slack gap over every endpoint, and over those that the estimate puts near critical."""
    common = [endpoint for endpoint in extracted["endpoints"] if endpoint in estimated["endpoints"]]
    if len(common) < 0.99 * len(extracted["endpoints"]):
        raise InputError(f"only {len(common)} of {len(extracted['endpoints'])} endpoints are timed on {label}")
    gap = {endpoint: estimated["endpoints"][endpoint] - extracted["endpoints"][endpoint] for endpoint in common}
    near = [endpoint for endpoint in common if estimated["endpoints"][endpoint] < NEAR_CRITICAL_PS]
    failing = [endpoint for endpoint in common if extracted["endpoints"][endpoint] < 0]
    print_table(f"Every endpoint: slack, {label} minus extracted (ps)", STATS_HEADER, [
        stats_row("every endpoint", list(gap.values()), 2),
        stats_row(f"slack on {label} < {NEAR_CRITICAL_PS:.0f} ps", [gap[endpoint] for endpoint in near], 2),
        stats_row("failing on extraction", [gap[endpoint] for endpoint in failing], 2),
    ])
    if failing:
        print(f"largest slack on {label} of an endpoint failing on extraction: "
              f"{max(estimated['endpoints'][endpoint] for endpoint in failing):.2f} ps")
    return stats([gap[endpoint] for endpoint in near])


# Layer values

def layer_fits(extracted_folder, spef, layer_rc, estimated_lengths, extracted_nets, estimated_nets):
    wires = read_table(Path(extracted_folder) / "wires.tsv",
                       ["net"] + [f"{layer}_um" for layer in FIT_LAYERS] + [f"{via}_vias" for via in VIAS])
    names, lengths, vias, caps, resistances = [], [], [], [], []
    missing = 0
    for row in wires:
        net = plain(row["net"])
        if net not in spef or net not in extracted_nets:
            missing += 1
            continue
        if extracted_nets[net]["type"] != "SIGNAL":
            continue
        where = f"wires.tsv {net}"
        length = [number(row[f"{layer}_um"], where) for layer in FIT_LAYERS]
        if sum(length) <= 0 or spef[net]["resistors"] == 0:
            continue
        names.append(net)
        lengths.append(length)
        vias.append([number(row[f"{via}_vias"], where) for via in VIAS])
        caps.append(spef[net]["total"])
        resistances.append(spef[net]["res"])
    if missing > 0.01 * len(wires):
        raise InputError(f"{missing} of {len(wires)} routed nets are missing from the SPEF or the net table")
    lengths = np.array(lengths)
    vias = np.array(vias)
    caps = np.array(caps)
    resistances = np.array(resistances)
    print(f"\nLayer fit on {len(names)} routed signal nets ({missing} not found in the SPEF)")

    # Capacitance on the routed lengths
    cap_fit, cap_r2, cap_predicted = fit(lengths, caps)
    cap_error = np.abs(cap_predicted - caps) / np.maximum(caps, 1e-3)

    # Resistance on the routed lengths, with the vias at their layer_rc values or free
    via_ohms = np.array([layer_rc.get(via, {}).get("resistance", 0.0) * 1e3 for via in VIAS])
    res_fixed, res_fixed_r2, _ = fit(lengths, resistances - vias @ via_ohms)
    res_free, res_free_r2, _ = fit(np.hstack([lengths, vias[:, :6]]), resistances)

    # Nets with 90% of their length on one layer
    single = {}
    for index, layer in enumerate(FIT_LAYERS):
        total = lengths.sum(axis=1)
        chosen = (lengths[:, index] >= 0.9 * total) & (total >= 10.0)
        if chosen.sum() >= 20:
            single[layer] = (int(chosen.sum()), np.median(caps[chosen] / total[chosen]),
                             np.median((resistances[chosen] - vias[chosen] @ via_ohms) / total[chosen]))

    rows = []
    routed_length = lengths.sum(axis=0)
    for index, layer in enumerate(FIT_LAYERS):
        given = layer_rc.get(layer, {})
        c_given = given.get("capacitance", 0.0)
        r_given = given.get("resistance", 0.0) * 1e3
        count, c_single, r_single = single.get(layer, (0, np.nan, np.nan))
        rows.append([layer, f"{routed_length[index] / 1e3:.1f}", f"{c_given:.4f}", shown(cap_fit[index], 4),
                     shown(cap_fit[index] / c_given, 3) if c_given > 1e-6 else "-", shown(c_single, 4),
                     f"{r_given:.2f}", shown(res_fixed[index], 2), shown(res_free[index], 2),
                     shown(res_fixed[index] / r_given, 3), shown(r_single, 2), str(count)])
    print_table("Per layer: layer_rc against extraction on the routed lengths",
                ["layer", "routed mm", "C layer_rc fF/um", "C fit", "ratio", "C 1-layer", "R layer_rc ohm/um",
                 "R fit", "R fit, free vias", "ratio", "R 1-layer", "1-layer nets"], rows)
    print(f"capacitance fit R2 {cap_r2:.4f}, median error {np.median(cap_error) * 100:.1f}%, "
          f"95th percentile {np.percentile(cap_error, 95) * 100:.1f}%; "
          f"resistance fit R2 {res_fixed_r2:.4f} (vias fixed), {res_free_r2:.4f} (vias free)")
    print_table("Vias: layer_rc against the free fit (ohm per single-cut via)", ["via", "layer_rc", "fit", "vias"],
                [[via, f"{via_ohms[index]:.1f}", f"{res_free[len(FIT_LAYERS) + index]:.1f}",
                  f"{vias[:, index].sum():.0f}"] for index, via in enumerate(VIAS[:6])])

    # Capacitance and resistance on the global-route lengths
    # The estimate's own wire capacitance is fitted on the same lengths, and the ratio of the two fits is
    # the factor for layer_rc, since the estimator does not count length exactly as report_wire_length does.
    # The resistance fit has one more column, the global-route via count, whose value is what one
    # global-route via stands for in extraction.
    grt = estimated_lengths["grt"]
    chosen = [index for index, net in enumerate(names)
              if net in grt and grt[net]["total"] > 0 and net in estimated_nets]
    grt_lengths = np.array([[grt[names[index]].get(layer, 0.0) for layer in SIGNAL_LAYERS] for index in chosen])
    grt_vias = np.array([grt[names[index]]["vias"] for index in chosen])
    routed_vias = vias[chosen].sum(axis=1)
    effective_cap, effective_cap_r2, _ = fit(grt_lengths, caps[chosen])
    estimated_caps = np.array([estimated_nets[names[index]]["wire"] for index in chosen])
    estimate_cap, estimate_cap_r2, _ = fit(grt_lengths, estimated_caps)
    solution, effective_res_r2, _ = fit(np.hstack([grt_lengths, grt_vias[:, None]]), resistances[chosen])
    effective_res, effective_via = solution[:-1], solution[-1]
    factor = effective_cap / estimate_cap
    rows = []
    for index, layer in enumerate(SIGNAL_LAYERS):
        given = layer_rc[layer]
        rows.append([layer, f"{grt_lengths[:, index].sum() / 1e3:.1f}",
                     f"{lengths[chosen][:, index + 1].sum() / 1e3:.1f}",
                     f"{given['capacitance']:.4f}", f"{estimate_cap[index]:.4f}", f"{effective_cap[index]:.4f}",
                     f"{factor[index]:.3f}", f"{given['resistance'] * 1e3:.2f}", f"{effective_res[index]:.2f}",
                     f"{effective_res[index] / (given['resistance'] * 1e3):.3f}"])
    print_table(f"Per layer: estimate and extraction on the global-route lengths ({len(chosen)} nets)",
                ["layer", "grt mm", "routed mm", "C layer_rc fF/um", "C est fit", "C ext fit", "ext/est",
                 "R layer_rc ohm/um", "R ext fit", "ratio"], rows)
    via_ratio = routed_vias.sum() / grt_vias.sum()
    print(f"capacitance fit R2 {effective_cap_r2:.4f} (extraction), {estimate_cap_r2:.4f} (estimate); "
          f"resistance fit R2 {effective_res_r2:.4f}, one global-route via fits as {effective_via:.1f} ohm")
    print(f"vias: {grt_vias.sum():.0f} in the global routes, {routed_vias.sum():.0f} single-cut "
          f"equivalents routed ({via_ratio:.2f}x)")
    return {
        "routed": {layer: (res_fixed[index + 1], cap_fit[index + 1], routed_length[index + 1])
                   for index, layer in enumerate(SIGNAL_LAYERS)},
        "global-route": {layer: (layer_rc[layer]["resistance"] * 1e3, layer_rc[layer]["capacitance"] * factor[index],
                                 grt_lengths[:, index].sum()) for index, layer in enumerate(SIGNAL_LAYERS)},
        "via_ratio": via_ratio,
    }


# Route lengths

def report_lengths(extracted_lengths, estimated_lengths, extracted_folder, path_nets, extracted, estimated):
    grt = estimated_lengths["grt"]
    drt = extracted_lengths["drt"]
    groups = {
        "data nets on the paths": [net for net, entry in path_nets.items() if not entry["clock"]],
        "clock nets on the paths": [net for net, entry in path_nets.items() if entry["clock"]],
        "every signal net": [net for net, entry in extracted["nets"].items() if entry["type"] == "SIGNAL"],
        "every clock net": [net for net, entry in extracted["nets"].items() if entry["type"] == "CLOCK"],
    }
    rows = []
    for label, chosen in groups.items():
        chosen = [net for net in chosen if net in grt and net in drt and grt[net]["total"] > 0]
        if not chosen:
            continue
        grt_total = sum(grt[net]["total"] for net in chosen)
        drt_total = sum(drt[net]["total"] for net in chosen)
        ratios = [drt[net]["total"] / grt[net]["total"] for net in chosen]
        extracted_cap = sum(extracted["nets"][net]["wire"] for net in chosen if net in extracted["nets"])
        estimated_cap = sum(estimated["nets"][net]["wire"] for net in chosen if net in estimated["nets"])
        rows.append([label, str(len(chosen)), f"{grt_total / 1e3:.2f}", f"{drt_total / 1e3:.2f}",
                     f"{drt_total / grt_total:.3f}", f"{np.median(ratios):.3f}", f"{np.percentile(ratios, 5):.3f}",
                     f"{np.percentile(ratios, 95):.3f}", f"{sum(grt[net]['vias'] for net in chosen):.0f}",
                     f"{sum(drt[net]['vias'] for net in chosen):.0f}", f"{estimated_cap / grt_total:.4f}",
                     f"{extracted_cap / drt_total:.4f}"])
    print_table("Global route against detailed route length",
                ["nets", "n", "grt mm", "routed mm", "routed/grt", "median", "p5", "p95", "grt vias", "routed vias",
                 "est C/grt fF/um", "ext C/routed fF/um"], rows)

    # Decoded wires against the router's own per-layer report
    wires = read_table(Path(extracted_folder) / "wires.tsv", ["net"] + [f"{layer}_um" for layer in FIT_LAYERS])
    decoded = {layer: 0.0 for layer in FIT_LAYERS}
    reported = {layer: 0.0 for layer in FIT_LAYERS}
    for row in wires:
        net = plain(row["net"])
        if net not in drt:
            continue
        for layer in FIT_LAYERS:
            decoded[layer] += number(row[f"{layer}_um"], f"wires.tsv {net}")
            reported[layer] += drt[net].get(layer, 0.0)
    print_table("Routed length by layer: decoded wires against report_wire_length (mm)",
                ["layer", "decoded", "reported", "ratio"],
                [[layer, f"{decoded[layer] / 1e3:.2f}", f"{reported[layer] / 1e3:.2f}",
                  f"{decoded[layer] / reported[layer]:.4f}" if reported[layer] else "-"] for layer in FIT_LAYERS])


# Tables for the run record

def write_tables(folder, nets, arcs, slacks, extracted_lengths, estimated_lengths):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    grt = estimated_lengths["grt"]
    drt = extracted_lengths["drt"]
    with (folder / "path_nets.tsv").open("w") as table:
        table.write("net\tclock\tpins\ttotal_ext_ff\ttotal_est_ff\twire_ext_ff\twire_est_ff\t"
                    "routed_um\tgrt_um\trouted_vias\tgrt_vias\n")
        for net, entry in sorted(nets.items()):
            routed = drt.get(net, {"total": 0.0, "vias": 0})
            estimate = grt.get(net, {"total": 0.0, "vias": 0})
            fields = [net, int(entry["clock"]), entry["pins"], f"{entry['extracted_total']:.4f}",
                      f"{entry['estimated_total']:.4f}", f"{entry['extracted_wire']:.4f}",
                      f"{entry['estimated_wire']:.4f}", f"{routed['total']:.3f}", f"{estimate['total']:.3f}",
                      f"{routed['vias']:.0f}", f"{estimate['vias']:.0f}"]
            table.write("\t".join(str(field) for field in fields) + "\n")
    with (folder / "path_arcs.tsv").open("w") as table:
        table.write("rank\tpart\tclock\tnet\tdriver\tload\tdelay_ext_ps\tdelay_est_ps\n")
        for arc in arcs:
            table.write(f"{arc['rank']}\t{arc['part']}\t{int(arc['clock'])}\t{arc['net']}\t{arc['key'][0]}\t"
                        f"{arc['key'][1]}\t{arc['extracted']:.4f}\t{arc['estimated']:.4f}\n")
    with (folder / "path_slack.tsv").open("w") as table:
        table.write("rank\tendpoint\tslack_ext_ps\tslack_est_ps\tgap_ps\twire_part_ps\n")
        for rank, entry in sorted(slacks.items()):
            table.write(f"{rank}\t{entry['endpoint']}\t{entry['extracted']:.4f}\t{entry['estimated']:.4f}\t"
                        f"{entry['estimated'] - entry['extracted']:.4f}\t{entry['wire']:.4f}\n")
    print(f"\nwrote path_nets.tsv, path_arcs.tsv and path_slack.tsv to {folder}")


# Corrected layer values

def write_layer_rc(path, source, layer_rc, fits, correction, scale_vias):
    """A copy of layer_rc.tcl with the corrections after it. Layers with at least 5 mm of signal wire
    take the fitted values, and the rest keep layer_rc's."""
    lines = Path(source).read_text().rstrip("\n").splitlines() + [""]
    if correction != "none":
        if correction == "routed":
            lines.append("# Set the values fitted to extraction on the routed lengths")
        else:
            lines.append("# Scale the capacitance by extraction over estimate on the global-route lengths")
        for layer in SIGNAL_LAYERS:
            resistance, capacitance, length = fits[correction][layer]
            if length >= 5000:
                lines.append(f"set_layer_rc -layer {layer} -resistance {resistance / 1e3:.5E} "
                             f"-capacitance {capacitance:.5E}")
    if scale_vias:
        lines += ["", f"# Scale the vias by the {fits['via_ratio']:.2f} routed vias for each global-route via"]
        for via in VIAS[:6]:
            lines.append(f"set_layer_rc -via {via} -resistance {layer_rc[via]['resistance'] * fits['via_ratio']:.5E}")
    Path(path).write_text("\n".join(lines) + "\n")
    print(f"\nwrote {path}")


def main():
    parser = argparse.ArgumentParser(description="Correlate the global-route parasitic estimate with extraction.")
    parser.add_argument("--extracted", required=True, help="rc_correlation.tcl output on the routed database with SPEF")
    parser.add_argument("--estimated", required=True, help="rc_correlation.tcl output on 5_1_grt.odb")
    parser.add_argument("--after", help="rc_correlation.tcl output on 5_1_grt.odb with corrected layer values")
    parser.add_argument("--spef", required=True, help="the SPEF that the extracted run read")
    parser.add_argument("--layer-rc", required=True, help="the layer_rc.tcl of the estimated run")
    parser.add_argument("--platform-dir", required=True,
                        help="PLATFORM_DIR, for the setRC.tcl that layer_rc.tcl sources")
    parser.add_argument("--tables", help="write the per-net, per-arc and per-path figures to this folder")
    parser.add_argument("--write-layer-rc", help="write corrected layer values to this Tcl file")
    parser.add_argument("--correction", choices=["routed", "global-route", "none"], default="routed",
                        help="layer values for --write-layer-rc: fitted on the routed or the global-route lengths")
    parser.add_argument("--scale-vias", action="store_true",
                        help="scale the via resistance in --write-layer-rc by the routed vias per global-route via")
    arguments = parser.parse_args()

    try:
        print("reading the runs")
        extracted = read_run(arguments.extracted, arcs=True)
        estimated = read_run(arguments.estimated)
        layer_rc = read_layer_rc(arguments.layer_rc, arguments.platform_dir)

        # Units: the estimated run reads its layer values back in ohm/um and fF/um
        for layer in FIT_LAYERS + VIAS:
            key = f"estimate_rc_{layer}"
            if key not in estimated["summary"]:
                raise InputError(f"{arguments.estimated}/summary.tsv: no {key}")
            resistance, capacitance = (number(text, key) for text in estimated["summary"][key][:2])
            given = layer_rc.get(layer, {})
            if abs(resistance - given.get("resistance", 0.0) * 1e3) > 1e-3 * max(resistance, 1e-9) or \
                    abs(capacitance - given.get("capacitance", 0.0)) > 1e-3 * max(capacitance, 1e-9):
                raise InputError(f"{layer}: the estimate holds {resistance} ohm/um and {capacitance} fF/um, where "
                                 f"layer_rc.tcl read in kohm and fF gives {given.get('resistance', 0.0) * 1e3} ohm/um "
                                 f"and {given.get('capacitance', 0.0)} fF/um")
        print("layer_rc.tcl units confirmed: kohm/um and fF/um (kohm per via)")

        print(f"reading {arguments.spef}")
        spef = read_spef(arguments.spef)
        matched = [net for net in extracted["nets"] if net in spef]
        if len(matched) < 0.99 * len(extracted["nets"]):
            raise InputError(f"only {len(matched)} of {len(extracted['nets'])} nets are in the SPEF")
        deviation = [abs(spef[net]["total"] - extracted["nets"][net]["wire"]) for net in matched]
        mismatch = [abs(spef[net]["total"] - spef[net]["caps"]) / max(spef[net]["total"], 1e-6) for net in matched]
        print(f"SPEF: {len(spef)} nets; timer wire C against *D_NET total: largest difference {max(deviation):.4f} fF; "
              f"*D_NET total against its *CAP lines: largest {max(mismatch) * 100:.2f}%")

        print_table("Design slack", ["run", "worst (ps)", "TNS (ps)", "violating endpoints"],
                    [[name, run["summary"]["worst_slack_ps"][0], run["summary"]["tns_ps"][0],
                      run["summary"]["violating_endpoints"][0]] for name, run in
                     (("extracted", extracted), ("estimated", estimated))])

        # Whole-design wire capacitance
        rows = []
        for kind in ("SIGNAL", "CLOCK"):
            chosen = [net for net, entry in extracted["nets"].items()
                      if entry["type"] == kind and net in estimated["nets"] and estimated["nets"][net]["wire"] > 0.05]
            ext_sum = sum(extracted["nets"][net]["wire"] for net in chosen)
            est_sum = sum(estimated["nets"][net]["wire"] for net in chosen)
            ratios = [extracted["nets"][net]["wire"] / estimated["nets"][net]["wire"] for net in chosen]
            rows.append([kind.lower(), str(len(chosen)), f"{ext_sum / 1e3:.2f}", f"{est_sum / 1e3:.2f}",
                         f"{ext_sum / est_sum:.3f}", f"{np.median(ratios):.3f}", f"{np.percentile(ratios, 5):.3f}",
                         f"{np.percentile(ratios, 95):.3f}"])
        print_table("Wire capacitance of every net, extracted against estimated",
                    ["nets", "n", "ext pF", "est pF", "ratio", "median", "p5", "p95"], rows)

        nets, arcs, slacks = compare_paths(extracted, estimated, "estimate")
        before = report_paths(nets, arcs, slacks, "estimate")
        before_near = report_endpoints(extracted, estimated, "estimate")

        extracted_lengths = read_wire_lengths(Path(arguments.extracted) / "wire_length.txt")
        estimated_lengths = read_wire_lengths(Path(arguments.estimated) / "wire_length.txt")
        report_lengths(extracted_lengths, estimated_lengths, arguments.extracted, nets, extracted, estimated)
        if arguments.tables:
            write_tables(arguments.tables, nets, arcs, slacks, extracted_lengths, estimated_lengths)
        fits = layer_fits(arguments.extracted, spef, layer_rc, estimated_lengths, extracted["nets"], estimated["nets"])

        print(f"\nsetup margin from the 95th percentile of the slack gap: {before['p95']:.2f} ps on the "
              f"{before['n']} worst paths, {before_near['p95']:.2f} ps on the {before_near['n']} endpoints "
              f"under {NEAR_CRITICAL_PS:.0f} ps on the estimate")

        if arguments.write_layer_rc:
            write_layer_rc(arguments.write_layer_rc, arguments.layer_rc, layer_rc, fits, arguments.correction,
                           arguments.scale_vias)

        if arguments.after:
            after = read_run(arguments.after)
            nets_after, arcs_after, slacks_after = compare_paths(extracted, after, "corrected estimate")
            after_stats = report_paths(nets_after, arcs_after, slacks_after, "corrected estimate")
            after_near = report_endpoints(extracted, after, "corrected estimate")
            print_table("Before and after", ["", "estimate", "corrected estimate"], [
                ["worst slack (ps)", estimated["summary"]["worst_slack_ps"][0], after["summary"]["worst_slack_ps"][0]],
                ["TNS (ps)", estimated["summary"]["tns_ps"][0], after["summary"]["tns_ps"][0]],
                ["violating endpoints", estimated["summary"]["violating_endpoints"][0],
                 after["summary"]["violating_endpoints"][0]],
                ["worst paths: slack gap mean (ps)", f"{before['mean']:.2f}", f"{after_stats['mean']:.2f}"],
                ["worst paths: slack gap std (ps)", f"{before['std']:.2f}", f"{after_stats['std']:.2f}"],
                ["worst paths: slack gap p95 (ps)", f"{before['p95']:.2f}", f"{after_stats['p95']:.2f}"],
                ["near critical: endpoints", str(before_near["n"]), str(after_near["n"])],
                ["near critical: slack gap mean (ps)", f"{before_near['mean']:.2f}", f"{after_near['mean']:.2f}"],
                ["near critical: slack gap std (ps)", f"{before_near['std']:.2f}", f"{after_near['std']:.2f}"],
                ["near critical: slack gap p95 (ps)", f"{before_near['p95']:.2f}", f"{after_near['p95']:.2f}"],
            ])
    except InputError as error:
        print(f"rc_correlation: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
