#!/usr/bin/env python3
import argparse
import collections
import json
import pathlib
import re
import sys
import tomllib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))
from simulation import ROOT, MACRO_MODELS, KIT_SEQUENTIAL_FILE, SetupError, judge, simulate  # noqa: E402

LABEL = "gate duty"
PASS_LINE = "BENCH PASS"
TOP = "cfr_tb"
TIMESCALE = "1ns/1ps"
DUTY = re.compile(r"^DUTY (\S+) (\d+) (\d+) (\d+) (\d+) (\d+)$")
INSTANCE = re.compile(r"^cfr_tb\.dut\.(.+)\.u_duty$")


# SOURCES
def read_sources():
    try:
        design = json.loads((ROOT / "design.json").read_text())
        files = [ROOT / name for name in design["files"] + design["bench"]["files"]]
        period_ns = float(design["clocks"][0]["period_ns"])
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        raise SetupError(f"cannot read the RTL, bench and clock of design.json: {error}")
    return files + MACRO_MODELS + [KIT_SEQUENTIAL_FILE, pathlib.Path(__file__).parent / "cfr_gate_duty.sv"], period_ns


def read_span(config):
    try:
        power = tomllib.loads(pathlib.Path(config).read_text())["power"]
        return float(power["from_ns"]), float(power["to_ns"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise SetupError(f"cannot read [power] from_ns and to_ns of {config}: {error}")


# GROUPS
# Gates of one register group differ only in their indices
def group_name(instance):
    return re.sub(r"\[\d+\]", "[*]", instance)


def main():
    parser = argparse.ArgumentParser(description="Share of cycles in which each clock gate is closed on the sustained workload.")
    parser.add_argument("--config", default="signoff/cfr.toml", help="sign-off configuration whose [power] window is the busy span")
    parser.add_argument("--steady-from-ns", type=float, required=True)
    parser.add_argument("--steady-to-ns", type=float, required=True)
    parser.add_argument("--out", default="build/checks/gate_duty")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()
    folder = ROOT / arguments.out

    try:
        folder.mkdir(parents=True, exist_ok=True)
        sources, period_ns = read_sources()
        span = read_span(arguments.config)
        plusargs = ["--timescale-override", TIMESCALE, "+test=workload", f"+period_ns={period_ns}",
                    f"+span_from_ns={span[0]}", f"+span_to_ns={span[1]}",
                    f"+steady_from_ns={arguments.steady_from_ns}", f"+steady_to_ns={arguments.steady_to_ns}"]
        returncode, log = simulate(sources, TOP, folder, arguments.threads, arguments.timeout, False, plusargs)
    except SetupError as error:
        print(f"{LABEL}: FAIL {error}")
        return 1
    passed, reason = judge(returncode, log, PASS_LINE, arguments.timeout)
    if not passed:
        print(f"{LABEL}: FAIL {reason} ({log})")
        return 1

    # COUNTS
    groups = collections.OrderedDict()
    problems = []
    for line in log.read_text(errors="replace").splitlines():
        if not line.startswith("DUTY"):
            continue
        match = DUTY.match(line)
        instance = INSTANCE.match(match.group(1)) if match else None
        if not instance:
            problems.append(f"cannot read '{line}'")
            continue
        span_cycles, span_closed, steady_cycles, steady_closed, unknown = (int(match.group(n)) for n in range(2, 7))
        if span_cycles == 0 or steady_cycles == 0:
            problems.append(f"{instance.group(1)} saw no clock edge in a window")
        if unknown:
            problems.append(f"{instance.group(1)} has an unknown enable in {unknown} cycles of the span")
        counts = groups.setdefault(group_name(instance.group(1)), [0, 0, 0, 0, 0])
        for index, value in enumerate((1, span_cycles, span_closed, steady_cycles, steady_closed)):
            counts[index] += value
    if not groups:
        problems.append("the run printed no gate")

    # TABLE
    rows = [f"{'gates':>5}  {'span closed':>11}  {'steady closed':>13}  group"]
    for name, (gates, span_cycles, span_closed, steady_cycles, steady_closed) in groups.items():
        span_share = 100.0 * span_closed / span_cycles if span_cycles else 0.0
        steady_share = 100.0 * steady_closed / steady_cycles if steady_cycles else 0.0
        rows.append(f"{gates:5d}  {span_share:10.1f}%  {steady_share:12.1f}%  {name}")
    report = folder / "gate_duty.txt"
    report.write_text("\n".join(rows) + "\n")
    print("\n".join(rows))
    for problem in problems:
        print(f"{LABEL}: FAIL {problem}")
    if problems:
        return 1
    print(f"{LABEL}: PASS {sum(counts[0] for counts in groups.values())} gates ({report})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
