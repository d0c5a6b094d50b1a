#!/usr/bin/env python3
import argparse
import hashlib
import os
import pathlib
import re
import sys

import numpy as np

CHECKED_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
WIRE_KINDS = ["signal", "clock"]
LIMIT_PCT = 5.0
DOMINANCE = 0.5
MIN_NETS = 50

CAP_SCALE = {"FF": 1.0, "PF": 1e3}
RES_SCALE = {"OHM": 1.0, "KOHM": 1e3}
SPEF_HEADER = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
               "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT", "*POWER_NETS",
               "*GROUND_NETS"}
MAP_INDEX = re.compile(r"^\*\d+$")
ENVIRONMENT_REFERENCE = re.compile(r"\$::env\((\w+)\)")


class InputError(Exception):
    pass


def open_input(path):
    try:
        return open(path, "rb")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def plain_name(name):
    return name.replace("\\", "")


# WIRES

def read_wires(path):
    names = []
    kinds = []
    lengths = []
    vias = []
    seen = set()
    header = None
    with open_input(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.decode().rstrip("\n")
            if line.startswith("#"):
                continue
            fields = line.split("\t")
            if header is None:
                header = fields
                layers = [field for field in header[2:] if re.fullmatch(r"M\d+", field)]
                cuts = header[2 + len(layers):]
                if header[:2] != ["net", "kind"] or not layers \
                        or not all(re.fullmatch(r"V\d+", cut) for cut in cuts):
                    raise InputError(f"{path}:{number}: unrecognised header")
                continue
            if len(fields) != len(header) or fields[1] not in WIRE_KINDS:
                raise InputError(f"{path}:{number}: unparsed line")
            try:
                run = [float(field) for field in fields[2:2 + len(layers)]]
                count = [int(field) for field in fields[2 + len(layers):]]
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line")
            if min(run + count, default=0) < 0:
                raise InputError(f"{path}:{number}: negative length or count")
            name = plain_name(fields[0])
            if name in seen:
                raise InputError(f"{path}:{number}: net {name} measured twice")
            seen.add(name)
            names.append(name)
            kinds.append(fields[1])
            lengths.append(run)
            vias.append(count)
    if not names:
        raise InputError(f"{path}: no measured nets")
    return {"names": names, "kinds": np.array(kinds), "layers": layers, "cuts": cuts,
            "lengths": np.array(lengths), "vias": np.array(vias, dtype=float)}


# EXTRACTION

def read_spef(path):
    nets = {}
    names = {}
    meta = {}
    digest = hashlib.sha256()
    state = "header"
    net = None
    with open_input(path) as handle:
        for number, raw in enumerate(handle, 1):
            digest.update(raw)
            line = raw.decode().strip()
            if not line or line.startswith("//"):
                continue
            tokens = line.split()
            keyword = tokens[0]

            if state == "map" and MAP_INDEX.match(keyword) and len(tokens) == 2:
                names[keyword] = tokens[1]
                continue
            if state == "ports" and not keyword.startswith("*") and len(tokens) >= 2 and tokens[1] in ("I", "O", "B"):
                continue

            if state == "opened":
                if keyword != "*CONN":
                    raise InputError(f"{path}:{number}: unparsed line")
                state = "conn"
                continue
            if state in ("conn", "cap", "res"):
                if keyword in ("*I", "*P", "*N") and state == "conn":
                    continue
                if keyword == "*CAP" and state == "conn":
                    state = "cap"
                    continue
                if keyword == "*RES" and state in ("conn", "cap"):
                    state = "res"
                    continue
                if keyword == "*END":
                    name, total, capacitance, resistance = net
                    if abs(capacitance - total) > 1e-3 * total + 1e-9:
                        raise InputError(f"{path}:{number}: capacitance of {name} does not add up to its total")
                    nets[name] = (total * meta["cap_scale"], resistance * meta["res_scale"])
                    state = "nets"
                    continue
                try:
                    if state == "cap" and len(tokens) in (3, 4):
                        net[2] += float(tokens[-1])
                        continue
                    if state == "res" and len(tokens) == 4:
                        net[3] += float(tokens[3])
                        continue
                except ValueError:
                    pass
                raise InputError(f"{path}:{number}: unparsed line")

            if keyword in SPEF_HEADER and state == "header":
                meta[keyword] = " ".join(tokens[1:]).strip('"')
                if keyword in ("*C_UNIT", "*R_UNIT"):
                    scales = CAP_SCALE if keyword == "*C_UNIT" else RES_SCALE
                    if len(tokens) != 3 or tokens[2].upper() not in scales:
                        raise InputError(f"{path}:{number}: unknown unit")
                    meta["cap_scale" if keyword == "*C_UNIT" else "res_scale"] = \
                        float(tokens[1]) * scales[tokens[2].upper()]
                continue
            if keyword == "*NAME_MAP" and state == "header":
                state = "map"
                continue
            if keyword == "*PORTS" and state in ("header", "map"):
                state = "ports"
                continue
            if keyword == "*D_NET" and len(tokens) == 3 and state != "header":
                if "cap_scale" not in meta or "res_scale" not in meta:
                    raise InputError(f"{path}:{number}: net before the units")
                name = plain_name(names.get(tokens[1], tokens[1]))
                if name in nets:
                    raise InputError(f"{path}:{number}: net {name} extracted twice")
                try:
                    net = [name, float(tokens[2]), 0.0, 0.0]
                except ValueError:
                    raise InputError(f"{path}:{number}: unparsed line")
                state = "opened"
                continue
            raise InputError(f"{path}:{number}: unparsed line")

    if state in ("opened", "conn", "cap", "res"):
        raise InputError(f"{path}: ends inside net {net[0]}")
    if not nets:
        raise InputError(f"{path}: no extracted nets")
    meta["digest"] = digest.hexdigest()[:12]
    return nets, meta


# SETTINGS

def parse_rc_line(tokens):
    command = tokens[0]
    words = tokens[1:]
    name = None
    if command == "set_wire_rc" and words[:1] in (["-signal"], ["-clock"]):
        name = words[0].lstrip("-")
        words = words[1:]
    elif command != "set_layer_rc":
        return None
    if len(words) % 2:
        return None
    values = {}
    for option, text in zip(words[::2], words[1::2]):
        if option in ("-layer", "-via") and command == "set_layer_rc" and name is None:
            name = text
            continue
        quantity = option.lstrip("-")
        if option not in ("-resistance", "-capacitance") or quantity in values:
            return None
        try:
            value = float(text)
        except ValueError:
            return None
        if not np.isfinite(value) or value < 0:
            return None
        values[quantity] = value
    if name is None or not values:
        return None
    return name, values


def expand_environment(text, where):
    if re.search(r"[$\[\]{}\"\\]", ENVIRONMENT_REFERENCE.sub("", text)):
        raise InputError(f"{where}: unparsed line")
    unset = [name for name in ENVIRONMENT_REFERENCE.findall(text) if name not in os.environ]
    if unset:
        raise InputError(f"{where}: {unset[0]} is not set in the environment")
    return ENVIRONMENT_REFERENCE.sub(lambda match: os.environ[match.group(1)], text)


# Later lines and sourced files replace earlier values, as in the flow. The second result holds
# only the quantities that the file itself sets.
def read_rc_settings(path, values=None, chain=()):
    values = {} if values is None else values
    own = {}
    if path in chain:
        raise InputError(f"{path} sources itself")
    with open_input(path) as handle:
        for number, raw in enumerate(handle, 1):
            tokens = raw.decode().split()
            if not tokens or tokens[0].startswith("#"):
                continue
            where = f"{path}:{number}"
            if tokens[0] == "source" and len(tokens) == 2:
                read_rc_settings(expand_environment(tokens[1], where), values, chain + (path,))
                continue
            parsed = parse_rc_line(tokens)
            if parsed is None:
                raise InputError(f"{where}: unparsed line")
            name, quantities = parsed
            values.setdefault(name, {}).update(quantities)
            own.setdefault(name, set()).update(quantities)
    return values, own


# LEAST SQUARES

# Active-set method of Lawson and Hanson
def nonnegative_least_squares(matrix, target):
    columns = matrix.shape[1]
    solution = np.zeros(columns)
    active = np.zeros(columns, dtype=bool)
    gradient = matrix.T @ target
    tolerance = 1e-10 * max(np.abs(gradient).max(), 1e-30)
    for _ in range(3 * columns + 10):
        if active.all() or gradient[~active].max() <= tolerance:
            break
        active[np.argmax(np.where(active, -np.inf, gradient))] = True
        while True:
            trial = np.zeros(columns)
            trial[active] = np.linalg.lstsq(matrix[:, active], target, rcond=None)[0]
            if (trial[active] > 0).all():
                solution = trial
                break
            falling = active & (trial <= 0)
            step = np.min(solution[falling] / (solution[falling] - trial[falling]))
            solution = solution + step * (trial - solution)
            active &= solution > 1e-15
            solution[~active] = 0.0
        gradient = matrix.T @ (target - matrix @ solution)
    return solution


# FIT

def relative_error(estimate, extracted):
    return 100.0 * (estimate.sum() - extracted.sum()) / extracted.sum()


def median_net_error(estimate, extracted):
    return 100.0 * float(np.median(np.abs(estimate / np.maximum(extracted, 1e-30) - 1.0)))


def extracted_nets(wires, extraction):
    missing = [name for name in wires["names"] if name not in extraction]
    if missing:
        raise InputError(f"{len(missing)} measured nets have no extraction, first {missing[0]}")
    total = wires["lengths"].sum(axis=1)
    routed = total > 0
    return {"capacitance": np.array([extraction[name][0] for name in wires["names"]]),
            "resistance": np.array([extraction[name][1] for name in wires["names"]]),
            "total": total, "routed": routed,
            "share": wires["lengths"] / np.where(routed, total, 1.0)[:, None]}


def layer_errors(nets, index, resistance_estimate, capacitance_estimate):
    dominated = nets["routed"] & (nets["share"][:, index] >= DOMINANCE)
    entry = {"nets": int(dominated.sum())}
    if dominated.sum():
        resistance = nets["resistance"][dominated]
        capacitance = nets["capacitance"][dominated]
        entry.update({
            "resistance_error": relative_error(resistance_estimate[dominated], resistance),
            "capacitance_error": relative_error(capacitance_estimate[dominated], capacitance),
            "resistance_median": median_net_error(resistance_estimate[dominated], resistance),
            "capacitance_median": median_net_error(capacitance_estimate[dominated], capacitance),
            "resistance_total": float(resistance.sum()), "capacitance_total": float(capacitance.sum()),
            "resistance_used": float(resistance_estimate[dominated].sum()),
            "capacitance_used": float(capacitance_estimate[dominated].sum())})
    return entry


def fit(wires, extraction):
    nets = extracted_nets(wires, extraction)
    capacitance = nets["capacitance"]
    resistance = nets["resistance"]
    total = nets["total"]
    routed = nets["routed"]
    lengths = wires["lengths"]
    vias = wires["vias"]

    used_layers = [i for i, _ in enumerate(wires["layers"]) if lengths[:, i].sum() > 0]
    used_cuts = [i for i, _ in enumerate(wires["cuts"]) if (vias[:, i] > 0).sum() >= MIN_NETS]
    layer_matrix = lengths[:, used_layers]
    via_matrix = vias[:, used_cuts]

    resistance_matrix = np.hstack([layer_matrix, via_matrix])[routed]

    # Each net weighted by one over its routed length: a net's extraction departs from any per-um value
    # by the sum of its segments' departures, so its variance grows with its length, and this weighting
    # is the least-squares fit of that model. Unweighted, long nets set every value, and the short nets
    # that most M2 and M3 nets are, whose sums the check measures, were off by up to 5 %.
    weight = 1.0 / np.sqrt(total[routed])[:, None]
    capacitance_fit = nonnegative_least_squares(layer_matrix[routed] * weight, capacitance[routed] * weight[:, 0])
    resistance_fit = nonnegative_least_squares(resistance_matrix * weight, resistance[routed] * weight[:, 0])
    capacitance_estimate = layer_matrix @ capacitance_fit
    resistance_estimate = np.hstack([layer_matrix, via_matrix]) @ resistance_fit

    result = {"nets": int(routed.sum()), "layers": [], "cuts": [], "wires": [],
              "unique": np.linalg.matrix_rank(resistance_matrix) == resistance_matrix.shape[1]}
    for column, i in enumerate(used_layers):
        result["layers"].append({"name": wires["layers"][i], "resistance": resistance_fit[column],
                                 "capacitance": capacitance_fit[column],
                                 **layer_errors(nets, i, resistance_estimate, capacitance_estimate)})
    for column, i in enumerate(used_cuts):
        result["cuts"].append({"name": wires["cuts"][i], "nets": int((vias[:, i] > 0).sum()),
                               "resistance": resistance_fit[len(used_layers) + column]})

    # Ratio of totals: the least-squares value with each net weighted by one over its length
    for kind in WIRE_KINDS:
        chosen = routed & (wires["kinds"] == kind)
        entry = {"name": kind, "nets": int(chosen.sum())}
        if chosen.sum():
            length = total[chosen]
            entry["resistance"] = resistance[chosen].sum() / length.sum()
            entry["capacitance"] = capacitance[chosen].sum() / length.sum()
            entry["resistance_median"] = median_net_error(entry["resistance"] * length, resistance[chosen])
            entry["capacitance_median"] = median_net_error(entry["capacitance"] * length, capacitance[chosen])
        result["wires"].append(entry)

    result["overall_resistance_error"] = relative_error(resistance_estimate[routed], resistance[routed])
    result["overall_capacitance_error"] = relative_error(capacitance_estimate[routed], capacitance[routed])
    return result


# Given values on the fit's nets, by the fit's measure
def check(wires, extraction, used):
    nets = extracted_nets(wires, extraction)
    lengths = wires["lengths"]
    vias = wires["vias"]
    layer_resistance = np.zeros(len(wires["layers"]))
    layer_capacitance = np.zeros(len(wires["layers"]))
    via_resistance = np.zeros(len(wires["cuts"]))

    for i, name in enumerate(wires["layers"]):
        users = int((lengths[:, i] > 0).sum())
        if not users:
            continue
        value = used.get(name, {})
        if "resistance" not in value or "capacitance" not in value:
            raise InputError(f"no resistance and capacitance for layer {name}, which {users} nets use")
        layer_resistance[i] = value["resistance"] * 1e3
        layer_capacitance[i] = value["capacitance"]
    for i, name in enumerate(wires["cuts"]):
        users = int((vias[:, i] > 0).sum())
        if not users:
            continue
        if "resistance" not in used.get(name, {}):
            raise InputError(f"no resistance for via {name}, which {users} nets use")
        via_resistance[i] = used[name]["resistance"] * 1e3

    resistance_estimate = lengths @ layer_resistance + vias @ via_resistance
    capacitance_estimate = lengths @ layer_capacitance
    routed = nets["routed"]
    result = {"nets": int(routed.sum()), "layers": [], "cuts": []}
    for i, name in enumerate(wires["layers"]):
        if lengths[:, i].sum() > 0:
            result["layers"].append({"name": name, "length": float(lengths[:, i].sum()),
                                     "resistance": layer_resistance[i],
                                     "capacitance": layer_capacitance[i],
                                     **layer_errors(nets, i, resistance_estimate, capacitance_estimate)})
    for i, name in enumerate(wires["cuts"]):
        if vias[:, i].sum() > 0:
            result["cuts"].append({"name": name, "nets": int((vias[:, i] > 0).sum()),
                                   "resistance": via_resistance[i]})
    result["overall_resistance_error"] = relative_error(resistance_estimate[routed], nets["resistance"][routed])
    result["overall_capacitance_error"] = relative_error(capacitance_estimate[routed], nets["capacitance"][routed])
    return result


def judge_layers(result):
    misses = []
    short = []
    layers = {entry["name"]: entry for entry in result["layers"]}
    for name in CHECKED_LAYERS:
        entry = layers.get(name)
        if entry is None or entry["nets"] < MIN_NETS:
            short.append(f"TOO FEW NETS: {name} has {entry['nets'] if entry else 0} nets with half their "
                         f"length on it, {MIN_NETS} needed")
            continue
        for quantity in ("resistance", "capacitance"):
            error = entry[f"{quantity}_error"]
            if abs(error) > LIMIT_PCT:
                misses.append((name, f"{quantity} {error:+.2f} % on {entry['nets']} nets, "
                                     f"the specification's limit is {LIMIT_PCT:g} %"))
    return misses, short


def judge(result):
    misses, short = judge_layers(result)
    for entry in result["wires"]:
        if entry["nets"] < MIN_NETS:
            short.append(f"TOO FEW NETS: {entry['nets']} {entry['name']} nets, {MIN_NETS} needed")
    if not result["unique"]:
        short.append("NOT UNIQUE: the layers' lengths and via counts depend on each other over these nets")
    return misses, short


# OUTPUT

def format_value(value):
    return "-" if value is None else f"{value:.5E}"


def format_percent(value, signed=True):
    if value is None:
        return "-"
    return f"{value:+.2f}%" if signed else f"{value:.1f}%"


def definition_lines():
    return [
        "Resistance in kilohm and capacitance in fF, per um of routed length, per via for cut layers.",
        f"Layer error: over the nets with at least {DOMINANCE:.0%} of their routed length on the layer, "
        "summed estimate less summed extraction, over summed extraction.",
        f"Median: the median of |estimate / extraction - 1| over the same nets. Limit {LIMIT_PCT:g} % "
        f"on {CHECKED_LAYERS[0]} to {CHECKED_LAYERS[-1]}, with at least {MIN_NETS} nets."]


def verdict_lines(misses, short):
    lines = [""] + [f"MISS {name}: {text}" for name, text in misses] + short
    lines.append("result: " + ("PASS" if not misses and not short else "FAIL"))
    return lines


def save_report(path, lines):
    pathlib.Path(path).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(path).write_text("\n".join(lines) + "\n")
    return lines


def write_report(path, result, source, platform, misses, short):
    platform = platform or {}
    lines = [
        f"Wire RC fit of {source['design']} from {source['database']} and {source['spef']} "
        f"(SPEF sha256 {source['digest']}), {result['nets']} routed nets.",
        *definition_lines(),
        "",
        f"{'layer':<6} {'nets':>7} {'R/um':>12} {'platform':>12} {'R error':>8} {'median':>7} "
        f"{'C/um':>12} {'platform':>12} {'C error':>8} {'median':>7}",
    ]
    for entry in result["layers"]:
        reference = platform.get(entry["name"], {})
        errors = [format_percent(entry.get(key), key.endswith("error")) for key in
                  ("resistance_error", "resistance_median", "capacitance_error", "capacitance_median")]
        lines.append(
            f"{entry['name']:<6} {entry['nets']:>7} {entry['resistance'] / 1e3:>12.5E} "
            f"{format_value(reference.get('resistance')):>12} {errors[0]:>8} {errors[1]:>7} "
            f"{entry['capacitance']:>12.5E} {format_value(reference.get('capacitance')):>12} "
            f"{errors[2]:>8} {errors[3]:>7}")
    lines += ["", f"{'via':<6} {'nets':>7} {'R each':>12} {'platform':>12}"]
    for entry in result["cuts"]:
        reference = platform.get(entry["name"], {})
        lines.append(f"{entry['name']:<6} {entry['nets']:>7} {entry['resistance'] / 1e3:>12.5E} "
                     f"{format_value(reference.get('resistance')):>12}")
    lines += ["", "Wires before global route, as totals over routed length:",
              f"{'kind':<6} {'nets':>7} {'R/um':>12} {'platform':>12} {'median':>7} "
              f"{'C/um':>12} {'platform':>12} {'median':>7}"]
    for entry in result["wires"]:
        if not entry["nets"]:
            lines.append(f"{entry['name']:<6} {0:>7}")
            continue
        reference = platform.get(entry["name"], {})
        medians = [format_percent(entry[f"{quantity}_median"], False) for quantity in ("resistance", "capacitance")]
        lines.append(f"{entry['name']:<6} {entry['nets']:>7} {entry['resistance'] / 1e3:>12.5E} "
                     f"{format_value(reference.get('resistance')):>12} {medians[0]:>7} "
                     f"{entry['capacitance']:>12.5E} {format_value(reference.get('capacitance')):>12} {medians[1]:>7}")
    lines += ["", f"All nets: resistance {result['overall_resistance_error']:+.2f} %, "
                  f"capacitance {result['overall_capacitance_error']:+.2f} %."]
    return save_report(path, lines + verdict_lines(misses, short))


def write_check_report(path, result, refit, source, misses, short):
    refit_layers = {entry["name"]: entry for entry in refit["layers"]}
    refit_cuts = {entry["name"]: entry for entry in refit["cuts"]}
    lines = [
        f"Wire RC check of the values in {source['settings']} on {source['design']}, from {source['database']} "
        f"and {source['spef']} (SPEF sha256 {source['digest']}), {result['nets']} routed nets.",
        "Used: the values that the flow reads from the settings, files that they source included. "
        "Refit: values fitted on this layout, for comparison only.",
        *definition_lines(),
        "",
        f"{'layer':<6} {'nets':>7} {'used R/um':>12} {'R error':>8} {'median':>7} {'refit R/um':>12} {'R error':>8} "
        f"{'used C/um':>12} {'C error':>8} {'median':>7} {'refit C/um':>12} {'C error':>8}",
    ]
    for entry in result["layers"]:
        refit_entry = refit_layers.get(entry["name"], {})
        columns = [f"{entry['name']:<6}", f"{entry['nets']:>7}"]
        for quantity, scale in (("resistance", 1e-3), ("capacitance", 1.0)):
            refit_value = refit_entry.get(quantity)
            columns += [f"{entry[quantity] * scale:>12.5E}",
                        f"{format_percent(entry.get(f'{quantity}_error')):>8}",
                        f"{format_percent(entry.get(f'{quantity}_median'), False):>7}",
                        f"{format_value(None if refit_value is None else refit_value * scale):>12}",
                        f"{format_percent(refit_entry.get(f'{quantity}_error')):>8}"]
        lines.append(" ".join(columns))
    lines += ["", f"{'via':<6} {'nets':>7} {'used R':>12} {'refit R':>12}"]
    for entry in result["cuts"]:
        refit_value = refit_cuts.get(entry["name"], {}).get("resistance")
        lines.append(f"{entry['name']:<6} {entry['nets']:>7} {entry['resistance'] / 1e3:>12.5E} "
                     f"{format_value(None if refit_value is None else refit_value / 1e3):>12}")
    lines += ["", f"All nets, used values: resistance {result['overall_resistance_error']:+.2f} %, "
                  f"capacitance {result['overall_capacitance_error']:+.2f} %.",
              f"All nets, refit: resistance {refit['overall_resistance_error']:+.2f} %, "
              f"capacitance {refit['overall_capacitance_error']:+.2f} %."]
    return save_report(path, lines + verdict_lines(misses, short))


def write_settings(path, result, source):
    layers = {entry["name"]: entry for entry in result["layers"]}
    worst_resistance = max(abs(layers[name]["resistance_error"]) for name in CHECKED_LAYERS)
    worst_capacitance = max(abs(layers[name]["capacitance_error"]) for name in CHECKED_LAYERS)
    lines = [
        f"# Generated by flow/rc_fit/fit_rc.py from {source['database']} and {source['spef']}",
        f"# ({source['design']}, SPEF sha256 {source['digest']}, {result['nets']} routed nets); "
        "'make rc-fit' writes it again.",
        f"# Largest error on {CHECKED_LAYERS[0]} to {CHECKED_LAYERS[-1]}: resistance {worst_resistance:.2f} %, "
        f"capacitance {worst_capacitance:.2f} %.",
        "",
        "# Layers that are not fitted keep the platform's values.",
        "source $::env(PLATFORM_DIR)/setRC.tcl",
        "",
        "# ROUTING LAYERS",
    ]
    for entry in result["layers"]:
        if entry["nets"] >= MIN_NETS:
            lines.append(f"set_layer_rc -layer {entry['name']} -resistance {entry['resistance'] / 1e3:.5E} "
                         f"-capacitance {entry['capacitance']:.5E}")
    lines += ["", "# VIAS"]
    for entry in result["cuts"]:
        lines.append(f"set_layer_rc -via {entry['name']} -resistance {entry['resistance'] / 1e3:.5E}")
    lines += ["", "# WIRES BEFORE GLOBAL ROUTE"]
    for entry in result["wires"]:
        lines.append(f"set_wire_rc -{entry['name']} -resistance {entry['resistance'] / 1e3:.5E} "
                     f"-capacitance {entry['capacitance']:.5E}")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


# One line a layer: the nets that lie mostly on it, all nets' routed length on it, and the
# extracted and estimated totals of those nets
def write_table(path, result, source, run):
    lines = [f"# Generated by flow/rc_fit/fit_rc.py --table from run {run}: {source['database']} and {source['spef']}, "
             f"values of {source['settings']}; R in ohm, C in fF, length in um, error = used / extracted - 1",
             "\t".join(["layer", "nets", "length_um", "extracted_r", "used_r", "r_error_pct",
                        "extracted_c", "used_c", "c_error_pct"])]
    for entry in result["layers"]:
        if "resistance_total" not in entry:
            continue
        lines.append("\t".join([entry["name"], str(entry["nets"]), f"{entry['length']:.0f}",
                                f"{entry['resistance_total']:.0f}", f"{entry['resistance_used']:.0f}",
                                f"{entry['resistance_error']:+.2f}", f"{entry['capacitance_total']:.1f}",
                                f"{entry['capacitance_used']:.1f}", f"{entry['capacitance_error']:+.2f}"]))
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Per-layer wire R and C fitted to extraction")
    parser.add_argument("--wires", required=True, help="routed length by layer, from measure_wires.tcl")
    parser.add_argument("--spef", required=True, help="extraction of the same database")
    parser.add_argument("--database", required=True, help="the routed database, named in the outputs")
    parser.add_argument("--platform-rc", help="the platform's values, for comparison in the report")
    parser.add_argument("--report", required=True)
    parser.add_argument("--table", help="with --check: file for the per-layer table")
    parser.add_argument("--run", default="unnamed", help="name of the run, for the table's title")
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--settings", help="Tcl file of fitted values, written on a pass")
    mode.add_argument("--check", metavar="SETTINGS_TCL",
                      help="hold the values that this settings file gives to the extraction, writing no settings")
    arguments = parser.parse_args()

    try:
        if arguments.check:
            used, own = read_rc_settings(arguments.check)
            unset = [name for name in CHECKED_LAYERS if not {"resistance", "capacitance"} <= own.get(name, set())]
            if unset:
                raise InputError(f"{arguments.check}: no set_layer_rc line with resistance and capacitance "
                                 f"for {' '.join(unset)}")
        wires = read_wires(arguments.wires)
        extraction, meta = read_spef(arguments.spef)
        platform = read_rc_settings(arguments.platform_rc)[0] if arguments.platform_rc else None
        result = fit(wires, extraction)
        checked = check(wires, extraction, used) if arguments.check else None
    except InputError as error:
        print(f"rc_fit: ERROR {error}")
        return 2

    source = {"design": meta.get("*DESIGN", "?"), "database": arguments.database, "spef": arguments.spef,
              "digest": meta["digest"], "settings": arguments.check}
    if checked is not None:
        misses, short = judge_layers(checked)
        lines = write_check_report(arguments.report, checked, result, source, misses, short)
        if arguments.table:
            write_table(arguments.table, checked, source, arguments.run)
    else:
        misses, short = judge(result)
        lines = write_report(arguments.report, result, source, platform, misses, short)
    for line in lines:
        print(line)
    if short:
        return 2
    if misses:
        return 1
    if checked is not None:
        return 0
    write_settings(arguments.settings, result, source)
    print(f"rc_fit: wrote {arguments.settings}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
