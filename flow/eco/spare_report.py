#!/usr/bin/env python3
import argparse
import importlib.util
import math
import pathlib
import re
import sys
from collections import Counter, defaultdict

import numpy

ROOT = pathlib.Path(__file__).resolve().parents[2]
GENERATOR = "flow/eco/spare_report.py"
SETTINGS = {
    "SPARE_REPORT_REACH_UM": float,
    "SPARE_REPORT_UNIT_FLOPS": int,
    "SPARE_REPORT_UNIT_GATES": int,
    "SPARE_REPORT_MIX": str,
    "SPARE_REPORT_RTL_CLOCK_GATES": int,
    "SPARE_REPORT_POWER_MW": float,
    "SPARE_REPORT_RADIUS_UM": float,
    "SPARE_REPORT_SKEW_PS": float,
    "SPARE_REPORT_TIE_TOP_LAYER": str,
}
ARRIVAL_COLUMNS = ["instance", "pin", "clock", "arrival_ps"]

# CELL FAMILIES
# A master's family is its name up to the drive strength (NAND2xp5_ASAP7_75t_R is NAND2)
FAMILY = re.compile(r"^([A-Z0-9]+?)x(?:p?\d)")
PHYSICAL_FAMILIES = {"FILLER", "DECAP", "TAPCELL"}
FLOP_PREFIXES = ("SDF", "DFF", "ASYNC_DFF")
CLOCK_GATE_FAMILIES = {"ICG"}
TIE_FAMILIES = {"TIEHI", "TIELO"}
MIX_FAMILIES = {
    "nand2": {"NAND2"},
    "nor2": {"NOR2"},
    "inv": {"INV"},
    "xor2": {"XOR2"},
    "xnor2": {"XNOR2"},
    "aoi22": {"AOI22", "AO22"},
    "buffer": {"BUF"},
    "delay": {"HB1", "HB2", "HB3", "HB4"},
    "flop": {"SDFH", "SDFL"},
    "tiehi": {"TIEHI"},
    "tielo": {"TIELO"},
}
MUX_GROUP = "mux2"
MUX_KIND = "mux"

# NAMES
ISLAND_CELL = re.compile(r"^spare_(\d+)_(\w+?)(?:_(\d+))?$")
SPARE_GATE = re.compile(r"^spare_gate_(\d+)$")
SCAN_LINK = re.compile(r"^spare_link_(\d+)$")
SPARE_PREFIX = "spare_"
REVISION_PREFIX = "revision_"
UNIT_NAME = re.compile(r"^(u_\w+?)\\?[./]")
ESCAPE = re.compile(r"\\(.)")

# ROUTING IN THE DEF
# A wire's layer follows ROUTED, FIXED, COVER or NEW; a via's name gives the two metals it joins
# (VIA56 joins M5 and M6)
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
WIRE_LAYER = re.compile(r"(?:^|\s)(?:\+ ROUTED|\+ FIXED|\+ COVER|NEW) M(\d+)\b")
VIA_NAME = re.compile(r"\bVIA(\d)(\d)\w*")
NUMBER = re.compile(r"^(-|[-+]?\d+(\.\d+)?)$")


class InputError(Exception):
    pass


def load_power_table():
    path = ROOT / "flow" / "power" / "power_table.py"
    spec = importlib.util.spec_from_file_location("power_table", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


power_table = load_power_table()


def family(master):
    match = FAMILY.match(master)
    return match.group(1) if match else master.split("_")[0]


def is_flop(master):
    return master.startswith(FLOP_PREFIXES)


def open_lines(path):
    try:
        with open(path) as handle:
            yield from handle
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {path}: {getattr(error, 'strerror', None) or error}")


# SETTINGS

def read_settings(path):
    values = {}
    for number, line in enumerate(open_lines(path), start=1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        match = re.match(r"^(?:export\s+)?(\w+)\s*(?:\?=|:=|=)\s*(.*)$", text)
        if not match:
            raise InputError(f"{path}:{number}: cannot parse {text}")
        values[match.group(1)] = match.group(2).strip()
    settings = {}
    for name, kind in SETTINGS.items():
        if name not in values:
            raise InputError(f"{path}: no setting {name}")
        try:
            settings[name] = kind(values[name])
        except ValueError:
            raise InputError(f"{path}: {name} is not a number ({values[name]})")
    mix = {}
    for item in settings["SPARE_REPORT_MIX"].split():
        group, _, count = item.partition(":")
        if group != MUX_GROUP and group not in MIX_FAMILIES:
            raise InputError(f"{path}: SPARE_REPORT_MIX names {group}, which is no kind of spare")
        if not count.isdigit():
            raise InputError(f"{path}: SPARE_REPORT_MIX item {item} has no count")
        mix[group] = int(count)
    if not mix:
        raise InputError(f"{path}: SPARE_REPORT_MIX is empty")
    settings["SPARE_REPORT_MIX"] = mix
    if not re.fullmatch(r"M\d+", settings["SPARE_REPORT_TIE_TOP_LAYER"]):
        raise InputError(f"{path}: SPARE_REPORT_TIE_TOP_LAYER is no metal layer "
                         f"({settings['SPARE_REPORT_TIE_TOP_LAYER']})")
    return settings


# LIBRARY

def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        depth = 0
        for line in open_lines(path):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master = words[1]
                masters[master] = {"class": "", "size": None}
                depth = 0
            elif master is None:
                continue
            elif words[0] in ("PIN", "OBS"):
                depth += 1
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
            elif words[0] == "END" and depth:
                depth -= 1
            elif depth == 0 and words[0] == "CLASS":
                masters[master]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif depth == 0 and words[0] == "SIZE":
                try:
                    masters[master]["size"] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise InputError(f"{path}: cannot parse the size of {master}: {line.strip()}")
    if not masters:
        raise InputError(f"no MACRO in {' '.join(paths)}")
    return masters


# LAYOUT

class Cell:
    __slots__ = ("name", "master", "box")

    def __init__(self, name, master, box):
        self.name = name
        self.master = master
        self.box = box


def unescape(name):
    return ESCAPE.sub(r"\1", name) if "\\" in name else name


def read_def(path, masters):
    lines = open_lines(path)
    units = None
    design = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "DESIGN" and len(words) > 1:
            design = words[1]
        elif words[0] == "UNITS":
            try:
                units = int(words[3])
            except (IndexError, ValueError):
                raise InputError(f"{path}: cannot parse {line.strip()}")
        elif words[0] == "COMPONENTS":
            if units is None:
                raise InputError(f"{path}: COMPONENTS before UNITS")
            try:
                declared = int(words[1])
            except (IndexError, ValueError):
                raise InputError(f"{path}: cannot read the count of COMPONENTS")
            cells = read_components(lines, path, masters, units)
            if len(cells) != declared:
                raise InputError(f"{path}: COMPONENTS declares {declared} entries and holds {len(cells)}")
            return design or "unnamed", units, cells
    raise InputError(f"{path}: no COMPONENTS section")


def read_components(lines, path, masters, units):
    cells = []
    entry = []
    for line in lines:
        words = line.replace(";", " ; ").split()
        if not entry and words[:2] == ["END", "COMPONENTS"]:
            return cells
        entry.extend(words)
        if entry and entry[-1] == ";":
            cells.append(component(entry, path, masters, units))
            entry = []
    raise InputError(f"{path}: COMPONENTS has no END")


def component(entry, path, masters, units):
    if len(entry) < 4 or entry[0] != "-":
        raise InputError(f"{path}: cannot parse component {' '.join(entry[:6])}")
    name, master = unescape(entry[1]), entry[2]
    if master not in masters:
        raise InputError(f"{path}: component {name} is a {master}, which no LEF holds")
    size = masters[master]["size"]
    if size is None:
        raise InputError(f"{path}: the LEF gives no size for {master}")
    for index, word in enumerate(entry):
        if word in ("PLACED", "FIXED", "COVER"):
            try:
                if entry[index + 1] != "(" or entry[index + 4] != ")":
                    raise ValueError
                x, y, orient = int(entry[index + 2]), int(entry[index + 3]), entry[index + 5]
            except (IndexError, ValueError):
                raise InputError(f"{path}: cannot parse the location of {name}")
            width, height = round(size[0] * units), round(size[1] * units)
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            elif orient not in ("N", "S", "FN", "FS"):
                raise InputError(f"{path}: orientation {orient} of {name} not understood")
            return Cell(name, master, (x, y, x + width, y + height))
    raise InputError(f"{path}: component {name} is not placed")


# SIGN-OFF POWER

def read_power(signoff):
    path = pathlib.Path(signoff) / "power" / "instances.tsv"
    try:
        return path, power_table.read_instances(path)
    except (power_table.InputError, power_table.CheckError) as error:
        raise InputError(str(error))


# CLOCK ARRIVALS

def read_arrivals(path):
    notes = []
    header = None
    arrivals = {}
    for number, line in enumerate(open_lines(path), start=1):
        text = line.rstrip("\n")
        if text.startswith("#"):
            notes.append(text.lstrip("# "))
            continue
        fields = text.split("\t")
        if header is None:
            header = fields
            missing = [column for column in ARRIVAL_COLUMNS if column not in header]
            if missing:
                raise InputError(f"{path}: no column {' '.join(missing)} in header {' '.join(header)}")
            index = {column: header.index(column) for column in ARRIVAL_COLUMNS}
            continue
        if len(fields) != len(header):
            raise InputError(f"{path}:{number}: cannot parse row, {len(fields)} fields for {len(header)} columns")
        name = fields[index["instance"]]
        value = fields[index["arrival_ps"]]
        if not name:
            raise InputError(f"{path}:{number}: cannot parse row, no instance")
        if value == "none":
            arrival = None
        else:
            try:
                arrival = float(value)
            except ValueError:
                raise InputError(f"{path}:{number}: cannot parse arrival {value}")
            if not math.isfinite(arrival):
                raise InputError(f"{path}:{number}: arrival {value} is not finite")
        if name in arrivals:
            raise InputError(f"{path}:{number}: instance {name} appears twice")
        arrivals[name] = (fields[index["clock"]], arrival)
    if header is None:
        raise InputError(f"{path}: no header")
    return notes, arrivals


# SORTING THE LAYOUT

class Spares:
    def __init__(self):
        self.island_cells = []
        self.islands = defaultdict(list)
        self.gates = []
        self.links = []
        self.revision = []


def sort_cells(cells, masters):
    function = []
    spares = Spares()
    rtl_gates = 0
    for cell in cells:
        kind = masters[cell.master]["class"]
        if not kind.startswith("CORE") or kind.split()[1:2] in (["SPACER"], ["WELLTAP"], ["ENDCAP"]):
            continue
        if family(cell.master) in PHYSICAL_FAMILIES:
            continue
        if cell.name.startswith(REVISION_PREFIX):
            spares.revision.append(cell)
        elif cell.name.startswith(SPARE_PREFIX):
            island = ISLAND_CELL.match(cell.name)
            if SPARE_GATE.match(cell.name):
                spares.gates.append(cell)
            elif SCAN_LINK.match(cell.name):
                spares.links.append(cell)
            elif island:
                spares.island_cells.append(cell)
                spares.islands[int(island.group(1))].append((island.group(2), cell))
            else:
                raise InputError(f"spare cell {cell.name} is named neither spare_<island>_<kind>_<n>, "
                                 f"spare_gate_<n> nor spare_link_<n>")
        else:
            function.append(cell)
            if family(cell.master) in CLOCK_GATE_FAMILIES:
                rtl_gates += 1
    return function, spares, rtl_gates


def spare_role(master):
    if is_flop(master):
        return "flop"
    name = family(master)
    if name in TIE_FAMILIES:
        return "tie"
    if name in CLOCK_GATE_FAMILIES:
        return "clock gate"
    return "gate"


def mix_group(kind, master):
    if kind.startswith(MUX_KIND) and spare_role(master) == "gate":
        return MUX_GROUP
    name = family(master)
    for group, families in MIX_FAMILIES.items():
        if name in families:
            return group
    return "other"


def unit_of(name):
    match = UNIT_NAME.match(name)
    return match.group(1) if match else None


# DISTANCES
# Manhattan distance between cell outlines, in database units, a block of rows at a time

def boxes(cells):
    return numpy.array([cell.box for cell in cells], dtype=numpy.int64).reshape(-1, 4)


def distances(rows, columns):
    dx = numpy.maximum(numpy.maximum(columns[None, :, 0] - rows[:, None, 2], rows[:, None, 0] - columns[None, :, 2]), 0)
    dy = numpy.maximum(numpy.maximum(columns[None, :, 1] - rows[:, None, 3], rows[:, None, 1] - columns[None, :, 3]), 0)
    return dx + dy


def measure_reach(function, spares, units_of_cells):
    # Nearest island cell for every function cell, and each unit's distance to every island cell
    order = sorted(range(len(function)), key=lambda index: (units_of_cells[index] or "~", index))
    cells = [function[index] for index in order]
    units = [units_of_cells[index] for index in order]
    rows = boxes(cells)
    columns = boxes(spares.island_cells)
    nearest = numpy.full(len(cells), numpy.iinfo(numpy.int64).max, dtype=numpy.int64)
    nearest_index = numpy.zeros(len(cells), dtype=numpy.int64)
    unit_distance = {}
    if len(columns) == 0:
        return cells, nearest, nearest_index, unit_distance
    block = max(1, 4_000_000 // len(columns))
    for start in range(0, len(cells), block):
        end = min(len(cells), start + block)
        table = distances(rows[start:end], columns)
        nearest[start:end] = table.min(axis=1)
        nearest_index[start:end] = table.argmin(axis=1)
        first = start
        while first < end:
            unit = units[first]
            last = first
            while last < end and units[last] == unit:
                last += 1
            if unit is not None:
                reached = table[first - start:last - start].min(axis=0)
                unit_distance[unit] = numpy.minimum(unit_distance[unit], reached) if unit in unit_distance else reached
            first = last
    return cells, nearest, nearest_index, unit_distance


def centres(cells):
    array = boxes(cells)
    return numpy.stack([array[:, 0] + array[:, 2], array[:, 1] + array[:, 3]], axis=1)


# CHECKS

class Report:
    def __init__(self):
        self.checks = []
        self.rows = []

    def check(self, name, passed, text):
        self.checks.append((name, passed, text))

    def figure(self, check, item, name, value, bound, status):
        self.rows.append((check, item, name, value, bound, status))


def status(passed):
    return "pass" if passed else "fail"


def check_reach(report, cells, nearest, nearest_index, spares, units, reach):
    limit = round(reach * units)
    if not spares.island_cells:
        report.check("reach", False, "no spare island in the layout")
        report.figure("reach", "all", "worst_um", "-", reach, "fail")
        return [], None
    far = [(nearest[index] / units, cells[index].name, island_number(spares, nearest_index[index]))
           for index in numpy.nonzero(nearest > limit)[0]]
    far.sort(key=lambda item: (-item[0], item[1]))
    worst = int(numpy.argmax(nearest))
    worst_um = nearest[worst] / units
    passed = not far
    text = (f"worst distance {worst_um:.2f} um ({cells[worst].name}), {len(far)} of {len(cells)} function cells "
            f"beyond {reach:g} um")
    report.check("reach", passed, text)
    report.figure("reach", "all", "worst_um", f"{worst_um:.3f}", reach, status(passed))
    report.figure("reach", "all", "cells_beyond", len(far), 0, status(passed))
    for distance, name, island in far:
        report.figure("reach", name, "distance_um", f"{distance:.3f}", reach, "fail")
    return far, (worst_um, cells[worst].name)


def island_number(spares, index):
    return ISLAND_CELL.match(spares.island_cells[index].name).group(1)


def check_units(report, unit_distance, unit_cells, spares, units, settings):
    limit = round(settings["SPARE_REPORT_REACH_UM"] * units)
    roles = numpy.array([spare_role(cell.master) for cell in spares.island_cells])
    table = []
    misses = []
    for unit in sorted(unit_cells):
        if unit in unit_distance:
            within = unit_distance[unit] <= limit
            flops = int(numpy.count_nonzero(within & (roles == "flop")))
            gates = int(numpy.count_nonzero(within & (roles == "gate")))
        else:
            flops = gates = 0
        passed = flops >= settings["SPARE_REPORT_UNIT_FLOPS"] and gates >= settings["SPARE_REPORT_UNIT_GATES"]
        table.append((unit, unit_cells[unit], flops, gates, status(passed)))
        report.figure("unit", unit, "flops", flops, settings["SPARE_REPORT_UNIT_FLOPS"],
                      status(flops >= settings["SPARE_REPORT_UNIT_FLOPS"]))
        report.figure("unit", unit, "gates", gates, settings["SPARE_REPORT_UNIT_GATES"],
                      status(gates >= settings["SPARE_REPORT_UNIT_GATES"]))
        if not passed:
            misses.append(f"{unit} {flops} flops {gates} gates")
    if not unit_cells:
        report.check("units", False, "no unit (u_<name>) among the function cells")
    elif misses:
        report.check("units", False, f"{len(misses)} of {len(unit_cells)} units reach too few spares: "
                     + ", ".join(misses))
    else:
        fewest_flops = min(row[2] for row in table)
        fewest_gates = min(row[3] for row in table)
        report.check("units", True, f"every one of {len(unit_cells)} units reaches at least {fewest_flops} spare "
                     f"flops and {fewest_gates} spare gates within {settings['SPARE_REPORT_REACH_UM']:g} um")
    return table


def check_mix(report, spares, rtl_gates, settings):
    mix = settings["SPARE_REPORT_MIX"]
    table = []
    short = []
    for island in sorted(spares.islands):
        counts = Counter(mix_group(kind, cell.master) for kind, cell in spares.islands[island])
        missing = [f"{group} {counts[group]}/{need}" for group, need in mix.items() if counts[group] < need]
        table.append((island, len(spares.islands[island]), counts, status(not missing)))
        for group, need in mix.items():
            report.figure("island", island, group, counts[group], need, status(counts[group] >= need))
        if counts["other"]:
            report.figure("island", island, "other", counts["other"], "-", "-")
        if missing:
            short.append(f"island {island} ({', '.join(missing)})")
    if not spares.islands:
        report.check("mix", False, "no spare island in the layout")
    elif short:
        report.check("mix", False, f"{len(short)} of {len(spares.islands)} islands lack kinds: " + "; ".join(short))
    else:
        report.check("mix", True, f"{len(spares.islands)} islands of {len(spares.island_cells)} cells hold the mix")

    expected = settings["SPARE_REPORT_RTL_CLOCK_GATES"]
    passed = rtl_gates == expected
    report.check("clock gates", passed, f"{rtl_gates} RTL clock gates (expected {expected}) "
                 f"and {len(spares.gates)} spare clock gates")
    report.figure("clock_gates", "rtl", "count", rtl_gates, expected, status(passed))
    report.figure("clock_gates", "spare", "count", len(spares.gates), "-", "-")
    return table


def check_power(report, spares, instances, power_path, bound):
    # The scan chains' link buffers of the spare flops draw power for the spares too
    spare_cells = spares.island_cells + spares.gates + spares.links
    links = {cell.name for cell in spares.links}
    names = {cell.name for cell in spare_cells}
    extra = sorted(name for name in instances if name.startswith(SPARE_PREFIX) and name not in names)
    if extra:
        raise InputError(f"{power_path}: {len(extra)} spare instances are not in the layout, first {extra[0]}")
    by_role = Counter()
    counts = Counter()
    for cell in spare_cells:
        row = instances.get(cell.name)
        if row is None:
            raise InputError(f"{power_path}: no power row for {cell.name}")
        if row[0] != cell.master:
            raise InputError(f"{power_path}: {cell.name} is {row[0]} in the power table and {cell.master} "
                             f"in the layout")
        role = "scan link" if cell.name in links else spare_role(cell.master)
        by_role[role] += 1e3 * row[4]
        counts[role] += 1
    revision = 0.0
    for cell in spares.revision:
        row = instances.get(cell.name)
        if row is None:
            raise InputError(f"{power_path}: no power row for {cell.name}")
        revision += 1e3 * row[4]
    total = sum(by_role.values())
    passed = total <= bound
    report.check("power", passed, f"spares draw {total:.4f} mW in {len(spare_cells)} cells (bound {bound:g} mW)")
    report.figure("power", "spares", "mw", f"{total:.6f}", bound, status(passed))
    for role in sorted(by_role):
        report.figure("power", role, "mw", f"{by_role[role]:.6f}", "-", "-")
    report.figure("power", "revision", "mw", f"{revision:.6f}", "-", "-")
    return total, by_role, counts, revision


def read_tie_nets(path, tie_cells):
    """For each net of the DEF that a spare tie cell drives, the highest metal of its wires and vias."""
    nets = {}
    inside = False
    name = None
    statement = []
    for number, line in enumerate(open_lines(path), start=1):
        text = line.strip()
        if not inside:
            if text.startswith("NETS ") and text.endswith(";"):
                inside = True
            continue
        if text.startswith("END NETS"):
            return nets
        if not text:
            continue
        if name is None:
            if not text.startswith("- "):
                raise InputError(f"{path}:{number}: unparsed line in NETS: {text!r}")
            name = text.split()[1]
            statement = []
        statement.append(text)
        if text.endswith(";"):
            whole = " ".join(statement)
            driven = [unescape(instance) for instance, _ in CONNECTION.findall(whole)
                      if unescape(instance) in tie_cells]
            if driven:
                layers = [int(layer) for layer in WIRE_LAYER.findall(whole)]
                layers += [int(upper) for _, upper in VIA_NAME.findall(whole)]
                nets[unescape(name)] = max(layers) if layers else 0
            name = None
    raise InputError(f"{path}: no NETS section" if not inside else f"{path}: NETS has no END")


def check_tie_nets(report, def_path, spares, settings):
    # A metal-only change frees a spare input by cutting it from its tie net, and routes that net
    # again below the layers that it keeps; a tie net with wires above them can not be cut so.
    tie_cells = {cell.name for cell in spares.island_cells + spares.revision if family(cell.master) in TIE_FAMILIES}
    top = int(settings["SPARE_REPORT_TIE_TOP_LAYER"][1:])
    nets = read_tie_nets(def_path, tie_cells) if tie_cells else {}
    high = sorted((layer, name) for name, layer in nets.items() if layer > top)
    passed = not high and bool(nets)
    worst = f", the highest on M{high[-1][0]} ({high[-1][1]})" if high else ""
    report.check("tie nets", passed, f"{len(high)} of {len(nets)} spare and revision tie nets have wires or vias above "
                 f"{settings['SPARE_REPORT_TIE_TOP_LAYER']}{worst}")
    report.figure("tie nets", "above top layer", "nets", len(high), 0, status(passed))
    report.figure("tie nets", "all", "nets", len(nets), "-", "-")
    return len(nets), high


def check_skew(report, spares, function, arrivals, arrival_path, units, settings):
    spare_flops = [cell for cell in spares.island_cells if is_flop(cell.master)]
    flops = [cell for cell in function if is_flop(cell.master)]
    bound = settings["SPARE_REPORT_SKEW_PS"]
    if not spare_flops:
        report.check("skew", False, "no spare flop in the layout")
        return []
    radius = 2 * settings["SPARE_REPORT_RADIUS_UM"] * units
    own = centres(spare_flops)
    others = centres(flops) if flops else numpy.zeros((0, 2), dtype=numpy.int64)
    table = []
    misses = []
    for index, cell in enumerate(spare_flops):
        if cell.name not in arrivals:
            raise InputError(f"{arrival_path}: no arrival for spare flop {cell.name}")
        clock, arrival = arrivals[cell.name]
        offsets = others - own[index]
        near = numpy.nonzero((offsets ** 2).sum(axis=1) <= radius * radius)[0]
        times = []
        for other in near:
            name = flops[other].name
            if name not in arrivals:
                raise InputError(f"{arrival_path}: no arrival for {name}, a neighbour of {cell.name}")
            other_clock, other_arrival = arrivals[name]
            if other_clock == clock and other_arrival is not None:
                times.append(other_arrival)
        if arrival is None:
            misses.append(f"{cell.name} has no clock arrival")
            table.append((cell.name, clock, None, len(times), None, None, None, "fail"))
            report.figure("skew", cell.name, "difference_ps", "-", bound, "fail")
            continue
        if not times:
            misses.append(f"{cell.name} has no neighbour of clock {clock}")
            table.append((cell.name, clock, arrival, 0, None, None, None, "fail"))
            report.figure("skew", cell.name, "difference_ps", "-", bound, "fail")
            continue
        worst = max(abs(arrival - min(times)), abs(arrival - max(times)))
        passed = worst <= bound
        table.append((cell.name, clock, arrival, len(times), min(times), max(times), worst, status(passed)))
        report.figure("skew", cell.name, "difference_ps", f"{worst:.1f}", bound, status(passed))
        if not passed:
            misses.append(f"{cell.name} {worst:.1f} ps")
    if misses:
        report.check("skew", False, f"{len(misses)} of {len(spare_flops)} spare flops: " + ", ".join(misses))
    else:
        worst = max(table, key=lambda row: row[6])
        report.check("skew", True, f"worst spare flop {worst[0]} is {worst[6]:.1f} ps from a neighbour "
                     f"(bound {bound:g} ps, {len(spare_flops)} spare flops)")
    return table


# OUTPUT

def simple_table(header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    numeric = [bool(rows) and all(NUMBER.match(row[column]) for row in cells[1:]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(value.rjust(width) if numeric[column] else value.ljust(width)
                         for column, (value, width) in enumerate(zip(row, widths))).rstrip()

    return [rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule]


def number(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def write_report(arguments, summary, report):
    settings = summary["settings"]
    spares = summary["spares"]
    sources = f"{arguments.def_file}, {summary['power_path']} and {arguments.arrivals}"
    text = [f".. Generated by {GENERATOR} from {sources}", ""]
    title = f"Spare cells of {summary['design']}"
    text += [title, "=" * len(title), ""]
    text += [f"The layout holds {len(spares.islands)} spare islands of {len(spares.island_cells)} cells, "
             f"{len(spares.gates)} spare clock gates, {len(spares.links)} scan link buffers of the spare flops "
             f"and {len(spares.revision)} revision ties, beside "
             f"{summary['function']} function cells and {summary['rtl_gates']} RTL clock gates.", ""]

    rows = [[name, "PASS" if passed else "FAIL", detail] for name, passed, detail in report.checks]
    text += ["Checks", "------", ""] + simple_table(["check", "result", "figures"], rows) + [""]

    far, worst = summary["far"], summary["worst"]
    text += ["Reach", "-----", ""]
    if worst is None:
        text += ["No island stands in the layout, so no cell is within reach.", ""]
    else:
        text += [f"The farthest function cell, {worst[1]}, lies {worst[0]:.2f} um from an island "
                 f"(bound {settings['SPARE_REPORT_REACH_UM']:g} um). {len(far)} cells lie beyond.", ""]
        if far:
            text += simple_table(["cell", "um", "nearest island"],
                                 [[name, f"{distance:.2f}", island] for distance, name, island in far]) + [""]

    text += ["Units", "-----", "",
             f"Spares within {settings['SPARE_REPORT_REACH_UM']:g} um of a unit's cells, at least "
             f"{settings['SPARE_REPORT_UNIT_FLOPS']} flops and {settings['SPARE_REPORT_UNIT_GATES']} gates for "
             f"each unit.", ""]
    text += simple_table(["unit", "cells", "spare flops", "spare gates", "result"], summary["units"]) + [""]

    mix = settings["SPARE_REPORT_MIX"]
    groups = list(mix)
    text += ["Islands", "-------", "",
             "Least counts: " + ", ".join(f"{group} {need}" for group, need in mix.items()) + ".", ""]
    if summary["islands"]:
        rows = [[island, cells] + [counts[group] for group in groups] + [counts["other"], result]
                for island, cells, counts, result in summary["islands"]]
        text += simple_table(["island", "cells"] + groups + ["other", "result"], rows) + [""]

    total, by_role, counts, revision = summary["power"]
    text += ["Power", "-----", "",
             f"Sign-off's per-instance power from {summary['power_path']}, bound "
             f"{settings['SPARE_REPORT_POWER_MW']:g} mW for the spares.", ""]
    rows = [[role, counts[role], f"{by_role[role]:.4f}"] for role in sorted(by_role)]
    rows.append(["spares", sum(counts.values()), f"{total:.4f}"])
    rows.append(["revision ties", len(spares.revision), f"{revision:.4f}"])
    text += simple_table(["cells", "count", "mW"], rows) + [""]

    tie_count, high = summary["ties"]
    text += ["Tie nets", "--------", "",
             f"{len(high)} of the {tie_count} nets that the islands' tie cells and the revision ties drive have wires or vias above "
             f"{settings['SPARE_REPORT_TIE_TOP_LAYER']}, which a metal-only change keeps.", ""]
    if high:
        text += simple_table(["net", "highest metal"], [[name, f"M{layer}"] for layer, name in high]) + [""]

    text += ["Clock arrival", "-------------", "",
             f"Each spare flop against the flops of its clock within {settings['SPARE_REPORT_RADIUS_UM']:g} um, "
             f"bound {settings['SPARE_REPORT_SKEW_PS']:g} ps. The table {arguments.arrivals} reads: "
             + ("; ".join(summary["notes"]) if summary["notes"] else "no conditions stated") + ".", ""]
    if summary["skew"]:
        rows = [[name, clock, number(arrival), count, number(early), number(late), number(worst), result]
                for name, clock, arrival, count, early, late, worst, result in summary["skew"]]
        text += simple_table(["spare flop", "clock", "ps", "neighbours", "earliest", "latest", "difference",
                              "result"], rows) + [""]

    table = [f"# Generated by {GENERATOR} from {sources}", "check\titem\tfigure\tvalue\tbound\tstatus"]
    table += ["\t".join(str(value) for value in row) for row in report.rows]
    try:
        for path, lines in ((arguments.out, text), (arguments.table, table)):
            pathlib.Path(path).parent.mkdir(parents=True, exist_ok=True)
            pathlib.Path(path).write_text("\n".join(lines) + "\n")
    except OSError as error:
        raise InputError(f"cannot write {error.filename}: {error.strerror}")


def summarize(arguments, report):
    settings = read_settings(arguments.settings)
    masters = read_lefs(arguments.lef)
    design, units, cells = read_def(arguments.def_file, masters)
    power_path, instances = read_power(arguments.signoff)
    notes, arrivals = read_arrivals(arguments.arrivals)

    function, spares, rtl_gates = sort_cells(cells, masters)
    if not function:
        raise InputError(f"{arguments.def_file}: no function cell")
    units_of_cells = [unit_of(cell.name) for cell in function]
    unit_cells = Counter(unit for unit in units_of_cells if unit)
    ordered, nearest, nearest_index, unit_distance = measure_reach(function, spares, units_of_cells)
    far, worst = check_reach(report, ordered, nearest, nearest_index, spares, units, settings["SPARE_REPORT_REACH_UM"])
    return {
        "settings": settings, "design": design, "spares": spares, "function": len(function), "rtl_gates": rtl_gates,
        "power_path": power_path, "notes": notes, "far": far, "worst": worst,
        "units": check_units(report, unit_distance, unit_cells, spares, units, settings),
        "islands": check_mix(report, spares, rtl_gates, settings),
        "power": check_power(report, spares, instances, power_path, settings["SPARE_REPORT_POWER_MW"]),
        "skew": check_skew(report, spares, function, arrivals, arguments.arrivals, units, settings),
        "ties": check_tie_nets(report, arguments.def_file, spares, settings),
    }


def main():
    parser = argparse.ArgumentParser(description="Reach, mix, power and clock arrival of the spare cells")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, repeated")
    parser.add_argument("--signoff", required=True, help="sign-off run folder with power/instances.tsv")
    parser.add_argument("--arrivals", required=True, help="clock arrivals of the spare flops and their neighbours")
    parser.add_argument("--settings", required=True, help="settings in make syntax")
    parser.add_argument("--out", required=True, help="reStructuredText report")
    parser.add_argument("--table", help="TSV of the figures (default: --out with .tsv)")
    arguments = parser.parse_args()
    if arguments.table is None:
        arguments.table = str(pathlib.Path(arguments.out).with_suffix(".tsv"))

    report = Report()
    try:
        summary = summarize(arguments, report)
        write_report(arguments, summary, report)
    except InputError as error:
        print(f"spare report: ERROR {error}")
        return 2
    for name, passed, detail in report.checks:
        print(f"spare report: {'PASS' if passed else 'FAIL'} {name}, {detail}")
    failed = [name for name, passed, _ in report.checks if not passed]
    if failed:
        print(f"spare report: FAIL {', '.join(failed)}; see {arguments.out} and {arguments.table}")
        return 1
    print(f"spare report: PASS, written to {arguments.out} and {arguments.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
