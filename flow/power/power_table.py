#!/usr/bin/env python3
import argparse
import gzip
import json
import math
import pathlib
import re
import sys
import zlib
from collections import Counter, defaultdict

FIGURES = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "leakage_power_mw",
           "macro_power_mw", "internal_power_mw", "switching_power_mw"]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
POWER_COLUMNS = COLUMNS[2:]
SUM_TOLERANCE_PCT = 0.5

# KINDS
KINDS = [
    ("sram_macros", "SRAM macros"),
    ("flops", "flops"),
    ("clock_gates", "clock gates"),
    ("clock_tree", "clock tree buffers"),
    ("hold_buffers", "hold buffers"),
    ("repair_buffers", "repair buffers"),
    ("port_buffers", "port buffers"),
    ("qn_inverters", "inverters behind QN"),
    ("other_logic", "other logic"),
]
CELL_KINDS = [key for key, _ in KINDS if key != "sram_macros"]
LABELS = dict(KINDS)

MACRO_PREFIXES = ("fakeram",)
FLOP_PREFIXES = ("SDF", "DFF", "ASYNC_DFF")
GATE_PREFIXES = ("ICG",)
PHYSICAL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")
INVERTER_PREFIXES = ("INV",)
HOLD_NAMES = ("hold",)
REPAIR_NAMES = ("rebuffer", "split", "load_slew", "remap")
PORT_NAMES = ("input", "output")
TREE_NAMES = ("clkbuf_",)

UNIT_NAME = re.compile(r"^(u_[A-Za-z0-9_]+?)(?:_([ab]))?$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
ESCAPE = re.compile(r"\\(.)")
TOP = "top"


class InputError(Exception):
    pass


class CheckError(Exception):
    pass


def open_text(path):
    try:
        if str(path).endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def read_lines(path):
    try:
        with open_text(path) as handle:
            yield from handle
    except (OSError, EOFError, zlib.error, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}")


# SIGN-OFF FIGURES

def read_figures(path):
    try:
        with open_text(path) as handle:
            report = json.load(handle)
    except (OSError, UnicodeDecodeError, json.JSONDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}")
    if not isinstance(report, dict):
        raise CheckError(f"{path}: not a sign-off report")
    top = section(report, "figures")
    power = section(section(section(report, "checks"), "power"), "figures")
    figures = {}
    for name in FIGURES:
        value = top.get(name)
        if value is None and isinstance(power.get(name), dict):
            value = power[name].get("value")
        if value is None:
            raise CheckError(f"{path}: no figure {name}")
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise CheckError(f"{path}: figure {name} is not a number ({value!r})")
        figures[name] = float(value)
    items = section(section(report, "checks"), "power").get("items")
    items = items if isinstance(items, list) else []
    conditions = next((item.get("text", "") for item in items if isinstance(item, dict) and item.get("name") == "total"), "")
    return report.get("name", "unnamed"), conditions, figures


def section(parent, key):
    value = parent.get(key)
    return value if isinstance(value, dict) else {}


# PER-INSTANCE POWER

def read_instances(path):
    instances = {}
    lines = read_lines(path)
    header = next(lines, "").rstrip("\n").split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        raise CheckError(f"{path}: no column {' '.join(missing)} in header {' '.join(header)}")
    if len(set(header)) != len(header):
        raise CheckError(f"{path}: repeated column in header {' '.join(header)}")
    index = {column: header.index(column) for column in COLUMNS}
    width = len(header)
    number = 1
    for number, line in enumerate(lines, start=2):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != width:
            raise CheckError(f"{path}:{number}: cannot parse row, {len(fields)} fields for {width} columns")
        name = fields[index["instance"]]
        cell = fields[index["cell"]]
        if not name or not cell:
            raise CheckError(f"{path}:{number}: cannot parse row, empty instance or cell")
        try:
            values = [float(fields[index[column]]) for column in POWER_COLUMNS]
        except ValueError:
            raise CheckError(f"{path}:{number}: cannot parse row, power is not a number")
        if not all(math.isfinite(value) for value in values):
            raise CheckError(f"{path}:{number}: cannot parse row, power is not finite")
        internal, switching, leakage, total = values
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            raise CheckError(f"{path}:{number}: {name} total_w is not internal_w + switching_w + leakage_w")
        if name in instances:
            raise CheckError(f"{path}:{number}: instance {name} appears twice")
        instances[name] = (cell, internal, switching, leakage, total)
    if not instances:
        raise CheckError(f"{path}: no instance rows")
    return instances


# LIBRARY PINS

def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in read_lines(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master = words[1]
                masters[master] = {}
                pin = None
            elif master is None:
                continue
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                masters[master][pin] = ["INPUT", "SIGNAL"]
            elif words[0] == "OBS":
                pin = None
            elif words[0] == "DIRECTION" and pin is not None and len(words) > 1:
                masters[master][pin][0] = words[1]
            elif words[0] == "USE" and pin is not None and len(words) > 1:
                masters[master][pin][1] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == master:
                    master = None
                elif words[1] == pin:
                    pin = None
    if not masters:
        raise CheckError(f"no MACRO in {' '.join(paths)}")
    return masters


# LAYOUT

class Layout:
    def __init__(self):
        self.masters = {}
        self.port_directions = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)


def unescape(name):
    return ESCAPE.sub(r"\1", name) if "\\" in name else name


def def_entries(lines, path, section):
    # Entries of one section, each a list of words up to its ';'
    entry = []
    for line in lines:
        words = line.split()
        if not entry and words and words[0] == "END":
            if len(words) < 2 or words[1] != section:
                raise CheckError(f"{path}: {section} ends with {' '.join(words)}")
            return
        entry.extend(words)
        if entry and entry[-1] == ";":
            yield entry
            entry = []
    raise CheckError(f"{path}: {section} has no END")


def read_def(path, library):
    layout = Layout()
    lines = read_lines(path)
    sections = set()
    for line in lines:
        words = line.split()
        if not words or words[0] not in ("COMPONENTS", "PINS", "NETS"):
            continue
        section = words[0]
        try:
            declared = int(words[1])
        except (IndexError, ValueError):
            raise CheckError(f"{path}: cannot read the count of {section}")
        sections.add(section)
        if section == "NETS":
            found = read_nets(lines, path, layout, library)
        else:
            found = 0
            for entry in def_entries(lines, path, section):
                if len(entry) < 3 or entry[0] != "-":
                    raise CheckError(f"{path}: cannot read {section} entry {' '.join(entry[:4])}")
                found += 1
                name = unescape(entry[1])
                if section == "COMPONENTS":
                    if entry[2] not in library:
                        raise CheckError(f"{path}: component {name} is a {entry[2]}, which no LEF holds")
                    layout.masters[name] = entry[2]
                else:
                    direction = entry[entry.index("DIRECTION") + 1] if "DIRECTION" in entry else "INPUT"
                    layout.port_directions[name] = direction
        if found != declared:
            raise CheckError(f"{path}: {section} declares {declared} entries and holds {found}")
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in sections:
            raise CheckError(f"{path}: no {section} section")
    return layout


def read_nets(lines, path, layout, library):
    found = 0
    net = None
    collecting = False
    for line in lines:
        text = line.strip()
        if text.startswith("- "):
            words = text.split(None, 2)
            net = unescape(words[1])
            found += 1
            text = words[2] if len(words) > 2 else ""
            collecting = True
        elif text.startswith("END"):
            if text.split()[:2] != ["END", "NETS"]:
                raise CheckError(f"{path}: NETS ends with {text}")
            return found
        if not collecting:
            continue
        cut = len(text)
        for mark in ("+", ";"):
            position = text.find(mark)
            if position >= 0:
                cut = min(cut, position)
                collecting = False
        for owner, pin in CONNECTION.findall(text[:cut]):
            connect(layout, library, path, net, unescape(owner), unescape(pin))
    raise CheckError(f"{path}: NETS has no END")


def connect(layout, library, path, net, owner, pin):
    if owner == "PIN":
        if layout.port_directions.get(pin, "INPUT") == "INPUT":
            set_driver(layout, path, net, (None, pin))
        return
    master = layout.masters.get(owner)
    if master is None:
        raise CheckError(f"{path}: net {net} reaches {owner}, which is no component")
    direction = library[master].get(pin)
    if direction is None:
        raise CheckError(f"{path}: net {net} reaches pin {pin} of {owner}, which {master} does not have")
    if direction[0] == "OUTPUT":
        set_driver(layout, path, net, (owner, pin))
        layout.outputs[owner].append(net)
    else:
        layout.loads[net].append((owner, pin))
        layout.inputs[owner].append((pin, net))


def set_driver(layout, path, net, driver):
    if net in layout.drivers:
        raise CheckError(f"{path}: net {net} has two drivers")
    layout.drivers[net] = driver


# CLASSIFICATION

def clock_sinks(layout, library):
    for owner, pins in layout.inputs.items():
        master = layout.masters[owner]
        for pin, net in pins:
            if library[master][pin][1] == "CLOCK" or pin.lower() == "clk":
                yield owner, net


def clock_network(layout, library, is_gate):
    # Walk up from every clock pin through single-input cells. A clock gate's own clock pin is a sink too.
    tree = set()
    stops = Counter()
    seen = set()
    pending = [net for _, net in clock_sinks(layout, library)]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        owner, pin = layout.drivers.get(net, (None, None))
        if owner is None:
            continue
        if is_gate(owner):
            continue
        signal_inputs = [input_net for input_pin, input_net in layout.inputs[owner]
                         if library[layout.masters[owner]][input_pin][1] not in ("POWER", "GROUND")]
        if len(signal_inputs) == 1 and len(layout.outputs[owner]) == 1:
            tree.add(owner)
            pending.append(signal_inputs[0])
        else:
            stops[layout.masters[owner]] += 1
    return tree, stops


def gated_flops(layout, library, tree, is_gate, is_flop):
    # A flop is gated when its clock pin's net leads up through tree buffers to a clock gate
    gated = set()
    for owner, net in clock_sinks(layout, library):
        if not is_flop(owner):
            continue
        driver, _ = layout.drivers.get(net, (None, None))
        while driver in tree:
            driver, _ = layout.drivers.get(layout.inputs[driver][0][1], (None, None))
        if driver is not None and is_gate(driver):
            gated.add(owner)
    return gated


def classify(instances, layout, library):
    def master_is(name, prefixes):
        return layout.masters[name].startswith(prefixes)

    def is_gate(name):
        return master_is(name, GATE_PREFIXES)

    def is_flop(name):
        return master_is(name, FLOP_PREFIXES)

    tree, stops = clock_network(layout, library, is_gate)
    kinds = {}
    for name, row in instances.items():
        if master_is(name, MACRO_PREFIXES):
            kind = "sram_macros"
        elif is_flop(name):
            kind = "flops"
        elif is_gate(name):
            kind = "clock_gates"
        elif name in tree:
            kind = "clock_tree"
        elif name.startswith(HOLD_NAMES):
            kind = "hold_buffers"
        elif name.startswith(REPAIR_NAMES):
            kind = "repair_buffers"
        elif name.startswith(PORT_NAMES):
            kind = "port_buffers"
        elif master_is(name, INVERTER_PREFIXES) and behind_qn(name, layout, is_flop):
            kind = "qn_inverters"
        else:
            kind = "other_logic"
        kinds[name] = kind
    named = {name for name in instances if name.startswith(TREE_NAMES)}
    disagreements = sorted((named - tree) | (tree - named))
    return kinds, disagreements, stops, gated_flops(layout, library, tree, is_gate, is_flop)


def behind_qn(name, layout, is_flop):
    for _, net in layout.inputs[name]:
        owner, pin = layout.drivers.get(net, (None, None))
        if owner is not None and pin == "QN" and is_flop(owner):
            return True
    return False


# UNITS

def name_unit(name):
    head = name.split(".", 1)[0]
    if "." in name and UNIT_NAME.match(head):
        return head
    return None


def attribute_units(instances, layout):
    units = {name: name_unit(name) for name in instances}
    load_votes = {}

    def loads_of(name):
        return [owner for net in layout.outputs[name] for owner, _ in layout.loads[net] if owner in units]

    def drivers_of(name):
        found = []
        for _, net in layout.inputs[name]:
            owner = layout.drivers.get(net, (None, None))[0]
            if owner is not None and owner in units:
                found.append(owner)
        return found

    # Loads first, through chains of cells without a unit of their own
    resolved = {name: unit for name, unit in units.items() if unit}
    for start in instances:
        if start in resolved:
            continue
        stack = [(start, iter(loads_of(start)))]
        active = {start}
        while stack:
            name, remaining = stack[-1]
            child = next(remaining, None)
            if child is not None:
                if child not in resolved and child not in active and child not in load_votes:
                    active.add(child)
                    stack.append((child, iter(loads_of(child))))
                continue
            stack.pop()
            active.discard(name)
            votes = Counter(resolved[owner] for owner in loads_of(name) if owner in resolved)
            load_votes[name] = votes
            if votes:
                resolved[name] = max(sorted(votes), key=votes.__getitem__)

    # Then the driver, for cells whose loads name no unit
    for start in instances:
        if start in resolved:
            continue
        chain = [start]
        visited = {start}
        unit = None
        while True:
            candidates = [owner for owner in drivers_of(chain[-1]) if owner not in visited]
            known = [resolved[owner] for owner in candidates if owner in resolved]
            if known:
                votes = Counter(known)
                unit = max(sorted(votes), key=votes.__getitem__)
                break
            if not candidates:
                break
            chain.append(candidates[0])
            visited.add(candidates[0])
        for name in chain:
            if name not in resolved:
                resolved[name] = unit or TOP
    how = Counter()
    for name in instances:
        how["name" if units[name] else ("top" if resolved[name] == TOP else "connectivity")] += 1
    return resolved, how


def fold(unit):
    match = UNIT_NAME.match(unit)
    if not match:
        return unit, "-"
    return match.group(1), match.group(2) or "-"


# CHECKS

def check_layout_matches(instances, layout):
    absent = [name for name in instances if name not in layout.masters]
    if absent:
        raise CheckError(f"{len(absent)} instances of the power table are not in the DEF, first {absent[0]}")
    unpowered = [name for name, master in layout.masters.items()
                 if name not in instances and not master.startswith(PHYSICAL_PREFIXES)]
    if unpowered:
        raise CheckError(f"{len(unpowered)} DEF cells have no row in the power table, first {unpowered[0]}")
    for name, row in instances.items():
        if row[0] != layout.masters[name]:
            raise CheckError(f"{name} is {row[0]} in the power table and {layout.masters[name]} in the DEF")


def check_sums(figures, totals):
    cells_mw = figures["power_mw"] - figures["macro_power_mw"]
    summed = sum(totals[kind] for kind in CELL_KINDS)
    if cells_mw <= 0:
        raise CheckError(f"power_mw less macro_power_mw is {cells_mw:.3f} mW")
    difference = round(100.0 * (summed - cells_mw) / cells_mw, 3) + 0.0
    if abs(difference) > SUM_TOLERANCE_PCT:
        raise CheckError(f"standard-cell instances sum to {summed:.3f} mW against power_mw less macro_power_mw "
                         f"{cells_mw:.3f} mW ({difference:+.2f} %, more than {SUM_TOLERANCE_PCT} %)")
    if totals["sram_macros"] > figures["macro_power_mw"] * (1 + 1e-9) + 1e-9:
        raise CheckError(f"macro instances sum to {totals['sram_macros']:.3f} mW, over macro_power_mw "
                         f"{figures['macro_power_mw']:.3f} mW")
    return cells_mw, summed, difference


# OUTPUT

def simple_table(header, rows):
    cells = [header] + rows
    widths = [max(len(str(row[column])) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(value).ljust(width) if column == 0 else str(value).rjust(width)
                         for column, (value, width) in enumerate(zip(row, widths))).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def write_outputs(arguments, summary):
    figures = summary["figures"]
    totals = summary["totals"]
    counts = summary["counts"]
    by_unit = summary["by_unit"]
    by_band = summary["by_band"]
    cells_mw = summary["cells_mw"]
    units = sorted((unit for unit in by_unit if unit != TOP), key=lambda unit: -sum(by_unit[unit].values()))
    if TOP in by_unit:
        units.append(TOP)

    generator = "flow/power/power_table.py"
    text = [f".. Generated by {generator} from {arguments.signoff} and {arguments.def_file}",
            f".. Run {arguments.run}", ""]
    title = f"Power by kind of cell and by unit, run {arguments.run}"
    text += [title, "=" * len(title), ""]
    text += [f"Sign-off configuration {summary['configuration']}, {summary['conditions'] or 'conditions not stated'}.",
             f"Standard-cell power is power_mw less macro_power_mw, {cells_mw:.3f} mW. The instances sum to "
             f"{summary['summed']:.3f} mW ({summary['difference']:+.3f} %).",
             "Macro power rests on the SRAMs' typical-only models and is an estimate.", ""]

    # BY KIND
    rows = [[LABELS[kind], counts[kind], f"{totals[kind]:.3f}", f"{100.0 * totals[kind] / cells_mw:.1f}"]
            for kind in CELL_KINDS]
    rows.append(["standard cells", sum(counts[kind] for kind in CELL_KINDS), f"{summary['summed']:.3f}",
                 f"{100.0 * summary['summed'] / cells_mw:.1f}"])
    rows.append([LABELS["sram_macros"], counts["sram_macros"], f"{totals['sram_macros']:.3f}", "-"])
    text += ["By kind", "-------", ""] + simple_table(["kind", "cells", "mW", "% of cell power"], rows) + [""]
    text += [f"Physical cells (fill, decap, tap, boundary), {summary['physical']} of them at zero power, are left out.",
             f"Units by instance name {summary['how']['name']}, by connectivity {summary['how']['connectivity']}, "
             f"left at top {summary['how']['top']}.", ""]
    if summary["disagreements"]:
        shown = ", ".join(summary["disagreements"][:5])
        text += [f"The clock tree found from the clock pins and the tree builder's names disagree on "
                 f"{len(summary['disagreements'])} cells ({shown}).", ""]
    else:
        text += [f"The clock tree found from the clock pins holds exactly the {counts['clock_tree']} cells "
                 f"named {TREE_NAMES[0]}*.", ""]
    if summary["stops"]:
        shown = ", ".join(f"{master} {count}" for master, count in summary["stops"].most_common(5))
        text += [f"Clock nets driven by cells that are neither buffers nor gates, so counted as logic: {shown}.", ""]

    gated_count, gated_mw = summary["gated"]
    text += [f"Flops behind clock gates: {gated_count} of {counts['flops']}, drawing {gated_mw:.3f} mW, "
             f"under {counts['clock_gates']} gates.", ""]

    # SIGN-OFF FIGURES
    rows = [[name, f"{figures[name]:.3f}"] for name in FIGURES]
    text += ["Sign-off figures", "----------------", ""] + simple_table(["figure", "mW"], rows) + [""]

    # BY UNIT
    columns = CELL_KINDS
    header = ["unit"] + [LABELS[kind] for kind in columns] + ["cells", "macros"]
    rows = []
    for unit in units:
        values = by_unit[unit]
        rows.append([unit] + [f"{values[kind]:.3f}" for kind in columns]
                    + [f"{sum(values[kind] for kind in columns):.3f}", f"{values['sram_macros']:.3f}"])
    text += ["By unit (mW)", "------------", "",
             "Units of both bands are folded together. Per band, in mW of standard cells: "
             + ", ".join(f"{band} {sum(by_band[band][kind] for kind in columns):.3f}"
                         for band in sorted(by_band)) + ".", ""]
    text += simple_table(header, rows) + [""]

    try:
        pathlib.Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(arguments.out).write_text("\n".join(text))
        table = [f"# Generated by {generator} from {arguments.signoff} and {arguments.def_file}",
                 f"# run {arguments.run}",
                 "table\tname\tkind\tcells\tmw"]
        table += [f"figure\t{name}\t-\t-\t{figures[name]:.6f}" for name in FIGURES]
        table += [f"kind\tall\t{kind}\t{counts[kind]}\t{totals[kind]:.6f}" for kind, _ in KINDS]
        table += [f"gated\tall\tflops\t{gated_count}\t{gated_mw:.6f}"]
        table += [f"unit\t{unit}\t{kind}\t{summary['unit_counts'][unit][kind]}\t{by_unit[unit][kind]:.6f}"
                  for unit in units for kind, _ in KINDS if summary["unit_counts"][unit][kind]]
        table += [f"band\t{band}\t{kind}\t{summary['band_counts'][band][kind]}\t{by_band[band][kind]:.6f}"
                  for band in sorted(by_band) for kind, _ in KINDS if summary["band_counts"][band][kind]]
        pathlib.Path(arguments.table).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(arguments.table).write_text("\n".join(table) + "\n")
    except OSError as error:
        raise InputError(f"cannot write {error.filename}: {error.strerror}")
    return text


def summarize(arguments):
    signoff = pathlib.Path(arguments.signoff)
    configuration, conditions, figures = read_figures(signoff / "report.json")
    instances = read_instances(signoff / "power" / "instances.tsv")
    library = read_lefs(arguments.lef)
    layout = read_def(arguments.def_file, library)
    check_layout_matches(instances, layout)

    physical = {name for name in instances if instances[name][0].startswith(PHYSICAL_PREFIXES)}
    powered_physical = sum(instances[name][4] for name in physical)
    if powered_physical != 0.0:
        raise CheckError(f"physical cells carry {1e3 * powered_physical:.6f} mW")
    counted = {name: row for name, row in instances.items() if name not in physical}
    kinds, disagreements, stops, gated = classify(counted, layout, library)
    units, how = attribute_units(counted, layout)

    totals = Counter()
    counts = Counter()
    by_unit = defaultdict(Counter)
    unit_counts = defaultdict(Counter)
    by_band = defaultdict(Counter)
    band_counts = defaultdict(Counter)
    for name, row in counted.items():
        kind = kinds[name]
        power = 1e3 * row[4]
        unit, band = fold(units[name])
        totals[kind] += power
        counts[kind] += 1
        by_unit[unit][kind] += power
        unit_counts[unit][kind] += 1
        band = band if band != "-" else ("top" if unit == TOP else "shared")
        by_band[band][kind] += power
        band_counts[band][kind] += 1
    cells_mw, summed, difference = check_sums(figures, totals)
    gated_mw = sum(1e3 * counted[name][4] for name in gated if name in counted)
    return {"gated": (len(gated & set(counted)), gated_mw),"figures": figures, "configuration": configuration, "conditions": conditions, "totals": totals,
            "counts": counts, "by_unit": by_unit, "unit_counts": unit_counts, "by_band": by_band,
            "band_counts": band_counts, "cells_mw": cells_mw, "summed": summed, "difference": difference,
            "physical": len(physical), "how": how, "disagreements": disagreements, "stops": stops}


def main():
    parser = argparse.ArgumentParser(description="Sign-off power summed by kind of cell and by unit")
    parser.add_argument("--signoff", required=True, help="sign-off run folder with report.json and power/instances.tsv")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the same layout")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, for pin directions")
    parser.add_argument("--run", required=True, help="run name for the header lines")
    parser.add_argument("--out", required=True, help="reStructuredText table")
    parser.add_argument("--table", help="TSV of the same numbers (default: --out with .tsv)")
    arguments = parser.parse_args()
    if arguments.table is None:
        arguments.table = str(pathlib.Path(arguments.out).with_suffix(".tsv"))

    try:
        summary = summarize(arguments)
        text = write_outputs(arguments, summary)
    except InputError as error:
        print(f"power table: ERROR {error}")
        return 2
    except CheckError as error:
        print(f"power table: FAIL {error}")
        return 1
    print("\n".join(text))
    print(f"power table: PASS standard cells {summary['summed']:.3f} mW of {summary['cells_mw']:.3f} mW, "
          f"written to {arguments.out} and {arguments.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
