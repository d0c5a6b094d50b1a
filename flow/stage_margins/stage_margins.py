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
        slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    if not slacks:
        raise InputError(f"{path}: no setup slacks")
    if not complete:
        raise InputError(f"{path}: no worst setup slack after the endpoints, so the file is incomplete")
    return slacks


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
    worst = max(excesses)
    return {"stage": stage, "margin": margin, "worst": worst[0], "endpoint": worst[1], "slack": worst[2],
            "signoff": signoff[worst[1]], "median": statistics.median(excess for excess, _, _ in excesses),
            "measured": len(excesses), "skipped": skipped}


# REPORT

def report_lines(rows, arguments, endpoints, signoff):
    lines = [f"sign-off: {arguments.signoff} ({arguments.mode}, {arguments.corner}), worst {len(endpoints)} "
             f"{CLOCK} setup endpoints, sign-off slack {signoff[endpoints[0]]:.1f} to {signoff[endpoints[-1]]:.1f} ps",
             "excess = stage slack - margin - sign-off slack, in ps; limit "
             f"{arguments.limit:g} ps",
             ""]
    lines.append(f"{'stage':14} {'margin':>7} {'worst':>7} {'median':>7} {'measured':>8}  endpoint")
    for row in rows:
        lines.append(f"{row['stage']:14} {row['margin']:7.1f} {row['worst']:7.1f} {row['median']:7.1f} "
                     f"{row['measured']:8d}  {row['endpoint']}")
    for row in rows:
        if row["skipped"]:
            lines.append(f"{row['stage']}: {row['skipped']} scan endpoints are not in the stage's netlist")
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
    arguments = parser.parse_args()

    try:
        stages = []
        for text in arguments.stage:
            stage, _, path = text.partition("=")
            if stage not in STAGES or not path:
                raise InputError(f"unknown stage '{text}', one of {', '.join(STAGES)}=FILE expected")
            stages.append((stage, path))
        margins = read_margins(arguments.settings, [stage for stage, _ in stages])
        signoff = read_signoff(arguments.signoff, arguments.mode, arguments.corner)
        check_same_layout(arguments.signoff, arguments.layout)
        slacks = {stage: read_stage(path) for stage, path in stages}
        last = stages[-1][0]
        endpoints = worst_endpoints(signoff, slacks[last], last, arguments.endpoints)
        rows = [compare(stage, slacks[stage], margins[stage], signoff, endpoints) for stage, _ in stages]
    except InputError as error:
        print(f"stage margins: {error}")
        sys.exit(2)

    lines = report_lines(rows, arguments, endpoints, signoff)
    if arguments.report:
        pathlib.Path(arguments.report).write_text("\n".join(lines) + "\n")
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
