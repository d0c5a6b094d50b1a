#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys
import tomllib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))
from simulation import ROOT, MACRO_MODELS, KIT_SEQUENTIAL_FILE, SetupError, judge, simulate  # noqa: E402

LABEL = "busy window"
PASS_LINE = "BENCH PASS"
TOP = "busy_window"
TIMESCALE = "1ns/1ps"
TOLERANCE_NS = 0.001
BUSY = re.compile(r"^BUSY (first_input_ns|last_output_ns) (\S+) cycle (\d+)$")
END = re.compile(r"^BUSY output_beats (\d+) end_ns (\S+)$")

# The last output beat of window 2 leaves 5,932 - 6 x 42 + 6 x 1,535 cycles after the first input beat
SPAN_CYCLES = 5932 - 6 * 42 + 6 * (3 * 512 - 1)


# SOURCES
def read_sources():
    try:
        design = json.loads((ROOT / "design.json").read_text())
        files = [ROOT / name for name in design["files"] + design["bench"]["files"]]
        period_ns = float(design["clocks"][0]["period_ns"])
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        raise SetupError(f"cannot read the RTL, bench and clock of design.json: {error}")
    return files + MACRO_MODELS + [KIT_SEQUENTIAL_FILE, pathlib.Path(__file__).parent / "busy_window.sv"], period_ns


def read_window(config):
    try:
        power = tomllib.loads(pathlib.Path(config).read_text())["power"]
        return float(power["from_ns"]), float(power["to_ns"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise SetupError(f"cannot read [power] from_ns and to_ns of {config}: {error}")


def main():
    parser = argparse.ArgumentParser(description="Times of the sustained workload's busy span against the power window.")
    parser.add_argument("--config", default="signoff/cfr.toml", help="sign-off configuration whose [power] window is held to the span")
    parser.add_argument("--out", default="build/checks/busy_window")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()
    folder = ROOT / arguments.out

    try:
        folder.mkdir(parents=True, exist_ok=True)
        sources, period_ns = read_sources()
        window = read_window(arguments.config)
        returncode, log = simulate(sources, TOP, folder, arguments.threads, arguments.timeout, False,
                                   ["--timescale-override", TIMESCALE, "+test=workload", f"+period_ns={period_ns}"])
    except SetupError as error:
        print(f"{LABEL}: FAIL {error}")
        return 1
    passed, reason = judge(returncode, log, PASS_LINE, arguments.timeout)
    if not passed:
        print(f"{LABEL}: FAIL {reason} ({log})")
        return 1

    # SPAN
    times = {}
    end_ns = None
    for line in log.read_text(errors="replace").splitlines():
        match = BUSY.match(line)
        if match:
            times[match.group(1)] = (float(match.group(2)), int(match.group(3)))
        match = END.match(line)
        if match:
            end_ns = float(match.group(2))
    if set(times) != {"first_input_ns", "last_output_ns"}:
        print(f"{LABEL}: FAIL the run printed {sorted(times)} of the first input and last output times ({log})")
        return 1
    (first_ns, first_cycle), (last_ns, last_cycle) = times["first_input_ns"], times["last_output_ns"]
    print(f"{LABEL}: first input beat at {first_ns:.3f} ns (cycle {first_cycle}), last output beat of window 2 "
          f"at {last_ns:.3f} ns (cycle {last_cycle}), {last_cycle - first_cycle} cycles")
    if last_cycle - first_cycle != SPAN_CYCLES:
        print(f"{LABEL}: FAIL the span is {last_cycle - first_cycle} cycles, the schedule gives {SPAN_CYCLES}")
        return 1
    if end_ns is None or end_ns < last_ns:
        print(f"{LABEL}: FAIL the run ends at {end_ns} ns, before the last output beat or without saying when")
        return 1
    if abs(first_ns - window[0]) > TOLERANCE_NS or abs(last_ns - window[1]) > TOLERANCE_NS:
        print(f"{LABEL}: FAIL {arguments.config} counts power from {window[0]} to {window[1]} ns, "
              f"the span runs from {first_ns:.3f} to {last_ns:.3f} ns")
        return 1
    print(f"{LABEL}: PASS {arguments.config} counts power over the span")
    return 0


if __name__ == "__main__":
    sys.exit(main())
