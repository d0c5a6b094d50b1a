#!/usr/bin/env python3
import argparse
import pathlib
import re
import statistics
import sys

STAGES = {
    "synthesis": "SYNTH_SETUP_MARGIN",
    "placement": "PLACE_SETUP_MARGIN",
    "clock_tree": "CTS_SETUP_MARGIN",
    "global_route": "GRT_SETUP_MARGIN",
}
CLOCK = "clk"

# Scan flops replace the registers after the floorplan and the chains are stitched after
# global placement, so the synthesized netlist has no scan data pins and no driven scan outputs.
SCAN_ENDPOINT = re.compile(r"/SI$|^scan_out\[\d+\]$")

# Endpoint classes, for finding which kind of path a stage misjudges
STREAM_INPUT = re.compile(r"^(s_axis_t(data\[\d+\]|user|valid)|m_axis_tready)$")
STREAM_OUTPUT = re.compile(r"^(m_axis_t(data\[\d+\]|user|valid)|s_axis_tready)$")
CLASSES = ["stream inputs", "stream outputs", "scan data pins", "SRAM pins", "register to register"]

SETTING = re.compile(r"^\s*(?:export\s+)?([A-Z][A-Z0-9_]*)\s*[:?]?=\s*([^#]*?)\s*(?:#.*)?$")


class InputError(Exception):
    pass


# INPUTS

def read_lines(path):
    try:
        return pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def read_margins(paths, stages):
    values = {}
    for path in paths:
        for line in read_lines(path):
            match = SETTING.match(line)
            if match:
                values[match.group(1)] = (match.group(2), path)
    margins = {}
    for stage in stages:
        name = STAGES[stage]
        if name not in values:
            raise InputError(f"no {name} in {', '.join(paths)}")
        text, path = values[name]
        try:
            margins[stage] = float(text)
        except ValueError:
            raise InputError(f"{path}: {name} = '{text}' is not a number of ps")
    return margins


def read_signoff(folder, mode, corner):
    folder = pathlib.Path(folder)
    if not (folder / "report.json").exists():
        raise InputError(f"{folder} holds no report.json, so its run has not finished")
    return read_signoff_slacks(folder / "timing" / mode / corner / "sta.tsv")


def path_class(endpoint, startpoint, macros):
    if STREAM_INPUT.match(startpoint):
        return "stream inputs"
    if STREAM_OUTPUT.match(endpoint):
        return "stream outputs"
    if SCAN_ENDPOINT.search(endpoint):
        return "scan data pins"
    if endpoint.rpartition("/")[0] in macros or startpoint.rpartition("/")[0] in macros:
        return "SRAM pins"
    return "register to register"


def layout_macros(path):
    macros = set()
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) > 2 and fields[0] == "-" and fields[2].startswith("fakeram"):
                    macros.add(fields[1].replace("\\", ""))
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    return macros


def layout_size(path):
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("COMPONENTS"):
                    return line.split()[1]
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    raise InputError(f"{path}: no COMPONENTS section")


# A sign-off run of another layout names mostly the same endpoints, so its slacks would be
# compared without complaint. Its exported DEF keeps every component of the layout it was given.
def check_same_layout(folder, layout):
    signed = layout_size(pathlib.Path(folder) / "layout" / "final.def")
    given = layout_size(layout)
    if signed != given:
        raise InputError(f"sign-off timed a layout of {signed} components, {layout} has {given}")


# Sign-off writes the worst setup slack after every endpoint's, so a file without it was cut short.
def read_signoff_slacks(path):
    slacks = {}
    starts = {}
    complete = False
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        if fields[:2] == ["worst", "max"]:
            complete = True
        if fields[0] != "slack":
            continue
        try:
            if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1"):
                raise ValueError
            slack = float(fields[4]) * 1000.0
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed line")
        if fields[1] != "max" or fields[2] not in ("setup", "output setup"):
            continue
        endpoint = fields[5]
        if endpoint not in slacks or slack < slacks[endpoint]:
            slacks[endpoint] = slack
            starts[endpoint] = fields[6]
    if not slacks:
        raise InputError(f"{path}: no setup slacks")
    if not complete:
        raise InputError(f"{path}: no worst setup slack after the endpoints, so the file is incomplete")
    return slacks, starts


def read_stage(path):
    slacks = {}
    for number, line in enumerate(read_lines(path), 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        try:
            if len(fields) != 4 or not all(fields):
                raise ValueError
            slack = float(fields[0])
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed line")
        clocks = slacks.setdefault(fields[2], {})
        clocks[fields[1]] = min(slack, clocks.get(fields[1], slack))
    if not slacks:
        raise InputError(f"{path}: no endpoints")
    return slacks


# SELECTION
# The capture clock of an endpoint is read from the last stage, which times the same constraints.

def worst_endpoints(signoff, reference, reference_name, count):
    chosen = []
    for endpoint in sorted(signoff, key=lambda name: (signoff[name], name)):
        if endpoint not in reference:
            raise InputError(f"endpoint {endpoint} of sign-off not found at {reference_name}")
        if CLOCK in reference[endpoint]:
            chosen.append(endpoint)
            if len(chosen) == count:
                return chosen
    raise InputError(f"sign-off has {len(chosen)} {CLOCK} setup endpoints, {count} needed")


def compare(stage, slacks, margin, signoff, endpoints):
    excesses = []
    skipped = 0
    for endpoint in endpoints:
        clocks = slacks.get(endpoint, {})
        if CLOCK not in clocks:
            if stage == "synthesis" and SCAN_ENDPOINT.search(endpoint):
                skipped += 1
                continue
            raise InputError(f"endpoint {endpoint} not found at {stage}")
        excess = round(clocks[CLOCK] - margin - signoff[endpoint], 3)
        excesses.append((excess, endpoint, clocks[CLOCK]))
    if not excesses:
        raise InputError(f"no endpoint measured at {stage}")
    return summary(stage, margin, excesses, signoff) | {"skipped": skipped, "excesses": excesses}


def summary(stage, margin, excesses, signoff):
    worst = max(excesses)
    return {"stage": stage, "margin": margin, "worst": worst[0], "endpoint": worst[1], "slack": worst[2],
            "signoff": signoff[worst[1]], "median": statistics.median(excess for excess, _, _ in excesses),
            "measured": len(excesses)}


def by_class(rows, classes, signoff):
    lines = []
    for row in rows:
        for name in CLASSES:
            chosen = [item for item in row["excesses"] if classes[item[1]] == name]
            if chosen:
                part = summary(row["stage"], row["margin"], chosen, signoff)
                lines.append(f"{row['stage']:14} {name:21} {part['worst']:7.1f} {part['median']:7.1f} "
                             f"{part['measured']:8d}  {part['endpoint']}")
    return lines


# REPORT

def report_lines(rows, arguments, endpoints, signoff, classes):
    lines = [f"sign-off: {arguments.signoff} ({arguments.mode}, {arguments.corner}), worst {len(endpoints)} "
             f"{CLOCK} setup endpoints, sign-off slack {signoff[endpoints[0]]:.1f} to {signoff[endpoints[-1]]:.1f} ps",
             "excess = stage slack - margin - sign-off slack, in ps; limit "
             f"{arguments.limit:g} ps",
             ""]
    lines.append(f"{'stage':14} {'margin':>7} {'worst':>7} {'median':>7} {'measured':>8}  endpoint")
    for row in rows:
        lines.append(f"{row['stage']:14} {row['margin']:7.1f} {row['worst']:7.1f} {row['median']:7.1f} "
                     f"{row['measured']:8d}  {row['endpoint']}")
    lines += ["", "by class of path:", f"{'stage':14} {'class':21} {'worst':>7} {'median':>7} {'measured':>8}  endpoint"]
    lines += by_class(rows, classes, signoff)
    for row in rows:
        if row["skipped"]:
            lines.append(f"{row['stage']}: {row['skipped']} scan endpoints are not in the stage's netlist")
    return lines


# One line for each endpoint: class, sign-off slack, then each stage's slack and excess
def table_lines(rows, arguments, endpoints, signoff, classes):
    lines = [f"# Generated by flow/stage_margins/stage_margins.py from sign-off run {arguments.run or arguments.signoff} "
             f"({arguments.mode}, {arguments.corner}); slack and excess in ps, excess = stage slack - margin - sign-off slack",
             "\t".join(["endpoint", "class", "signoff"] + [f"{row['stage']}_{kind}" for row in rows
                                                            for kind in ("slack", "excess")])]
    found = [{endpoint: (excess, slack) for excess, endpoint, slack in row["excesses"]} for row in rows]
    for endpoint in endpoints:
        fields = [endpoint, classes[endpoint], f"{signoff[endpoint]:.1f}"]
        for stage in found:
            excess, slack = stage.get(endpoint, (None, None))
            fields += ["-", "-"] if excess is None else [f"{slack:.1f}", f"{excess:.1f}"]
        lines.append("\t".join(fields))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off's output folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--layout", required=True, help="the run's final DEF, which sign-off must have timed")
    parser.add_argument("--stage", action="append", required=True, metavar="STAGE=SLACKS",
                        help="a stage and its endpoint slacks, in flow order")
    parser.add_argument("--settings", action="append", required=True, help="a settings file with the margins")
    parser.add_argument("--endpoints", type=int, default=500)
    parser.add_argument("--limit", type=float, default=15.0, help="ps")
    parser.add_argument("--report")
    parser.add_argument("--table", help="file for the per-endpoint table")
    parser.add_argument("--run", help="name of the sign-off run, for the table's title")
    arguments = parser.parse_args()

    try:
        stages = []
        for text in arguments.stage:
            stage, _, path = text.partition("=")
            if stage not in STAGES or not path:
                raise InputError(f"unknown stage '{text}', one of {', '.join(STAGES)}=FILE expected")
            stages.append((stage, path))
        margins = read_margins(arguments.settings, [stage for stage, _ in stages])
        signoff, starts = read_signoff(arguments.signoff, arguments.mode, arguments.corner)
        check_same_layout(arguments.signoff, arguments.layout)
        macros = layout_macros(arguments.layout)
        slacks = {stage: read_stage(path) for stage, path in stages}
        last = stages[-1][0]
        endpoints = worst_endpoints(signoff, slacks[last], last, arguments.endpoints)
        rows = [compare(stage, slacks[stage], margins[stage], signoff, endpoints) for stage, _ in stages]
        classes = {endpoint: path_class(endpoint, starts[endpoint], macros) for endpoint in endpoints}
    except InputError as error:
        print(f"stage margins: {error}")
        sys.exit(2)

    lines = report_lines(rows, arguments, endpoints, signoff, classes)
    if arguments.report:
        pathlib.Path(arguments.report).write_text("\n".join(lines) + "\n")
    if arguments.table:
        pathlib.Path(arguments.table).write_text("\n".join(table_lines(rows, arguments, endpoints, signoff, classes)) + "\n")
    print("\n".join(lines))

    misses = [row for row in rows if row["worst"] > arguments.limit]
    for row in misses:
        print(f"MISS {row['stage']}: {row['endpoint']} is {row['worst']:.1f} ps over sign-off "
              f"(stage slack {row['slack']:.1f} ps, margin {row['margin']:g} ps, sign-off {row['signoff']:.1f} ps), "
              f"limit {arguments.limit:g} ps")
    if misses:
        sys.exit(1)


if __name__ == "__main__":
    main()
