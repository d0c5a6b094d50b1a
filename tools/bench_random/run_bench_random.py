#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))
from simulation import ROOT, MACRO_MODELS, KIT_SEQUENTIAL_FILE, SetupError, read_case, require  # noqa: E402

LABEL = "bench random start"
DESIGN_MODULE = "cfr"
PASS_LINE = "BENCH PASS"
RANDOM_NOTE = "--two-state"

# The core reset reaches the gate of the design's assertions at the fourth clk edge, so an
# assertion of the design that fires before the fifth edge judges the random start itself
RESET_EDGES = 4

# The kit's cell models set 10 ps, which would round the clk period. Every source takes the
# sign-off bench's time unit instead, so the simulator also reports times in ps.
TIMESCALE = "1ns/1ps"

ASSERTION = re.compile(r"^ERROR: (\S+): (.*)$")
ASSERTION_PLACE = re.compile(r"^\s+Time: (\d+)\s+Scope: (\S+)")


# SOURCES
def read_design():
    try:
        design = json.loads((ROOT / "design.json").read_text())
        return ([ROOT / name for name in design["files"]], [ROOT / name for name in design["bench"]["files"]],
                design["bench"]["top"], float(design["clocks"][0]["period_ns"]))
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        raise SetupError(f"cannot read the RTL, bench and clock of design.json: {error}")


# PLANTED FAULT
def patched_design(files, patch, folder):
    copy = folder / "patched"
    if copy.exists():
        shutil.rmtree(copy)
    require(files + [patch])
    for path in files:
        target = copy / path.relative_to(ROOT)
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(path, target)
    result = subprocess.run(["patch", "-p1", "--forward", "--batch", "-d", str(copy), "-i", str(patch)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise SetupError(f"patch {patch} does not apply:\n{result.stdout}{result.stderr}")
    return [copy / path.relative_to(ROOT) for path in files]


# ONE RUN
# Returns the exit code, or None when the run was stopped at its time limit, the log and the seconds taken
def simulate(sources, top, folder, test, seed, period_ns, threads, timeout):
    folder.mkdir(parents=True, exist_ok=True)
    file_list = folder / "files.f"
    file_list.write_text("\n".join(str(path) for path in sources) + "\n")
    command = ["poppy", "sim", "--threads", str(threads), "--build-threads", str(threads),
               "--timescale-override", TIMESCALE, f"--two-state=random:{seed}", "--two-state-module", DESIGN_MODULE,
               "-f", str(file_list), "--top", top, f"+test={test}", f"+period_ns={period_ns}"]
    (folder / "command.txt").write_text(" ".join(command) + "\n")
    log = folder / "sim.log"
    began = time.monotonic()
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except OSError as error:
            raise SetupError(f"cannot start the simulator: {error.strerror}")
        try:
            returncode = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            returncode = None
    return returncode, log, time.monotonic() - began


# JUDGEMENT
# A run passes when the simulator took the random start, the bench printed its pass line and
# nothing failed, and every error came from an assertion of the design before the reset acted
def judge(returncode, log, period_ns, timeout):
    if returncode is None:
        return False, f"the simulator did not finish in {timeout} s", []
    if not log.is_file():
        return False, f"no log {log}", []
    lines = log.read_text(errors="replace").splitlines()
    limit_ps = (RESET_EDGES + 0.5) * period_ns * 1000.0
    early = []
    problems = []
    for number, line in enumerate(lines):
        match = ASSERTION.match(line)
        if match:
            place = ASSERTION_PLACE.match(lines[number + 1]) if number + 1 < len(lines) else None
            if place is None:
                problems.append(f"cannot read the time and scope of '{line}'")
            elif place.group(2).startswith("cfr_tb.dut.") and int(place.group(1)) < limit_ps:
                early.append(f"{match.group(2)} at {place.group(1)} ps in {place.group(2)}")
            else:
                problems.append(f"{line.strip()} at {place.group(1)} ps in {place.group(2)}")
        elif line.startswith("ERROR") or line.startswith("BENCH FAIL"):
            problems.append(line.strip())
    bench_lines = [line.strip() for line in lines if line.startswith("BENCH")]
    if not any(RANDOM_NOTE in line for line in lines if line.startswith("poppy:")):
        problems.append("the simulator did not report the random start")
    if not bench_lines or bench_lines[-1] != PASS_LINE:
        problems.append(f"the bench's last line is not '{PASS_LINE}'")
    if returncode not in (0, 1) or (returncode == 1 and not early):
        problems.append(f"the simulator exited with {returncode}")
    notes = [f"left out before the reset acted: {line}" for line in early]
    if problems:
        notes.append(f"log: {log}")
        if not any(line.startswith("ERROR") for line in lines):
            notes.extend(lines[-5:])
        return False, "; ".join(problems[:3]), notes
    return True, PASS_LINE, notes


def run(arguments):
    design, bench, top, period_ns = read_design()
    name = arguments.name or ("rtl_patched" if arguments.patch else "rtl")
    folder = pathlib.Path(arguments.work).resolve() / name
    folder.mkdir(parents=True, exist_ok=True)
    print(f"{LABEL}: {name}, tests {' '.join(arguments.tests)}, seeds {' '.join(map(str, arguments.seeds))}, "
          f"runs in {folder}")
    if arguments.patch:
        design = patched_design(design, pathlib.Path(arguments.patch).resolve(), folder)

    # The clock gate wrapper instantiates the kit's cell, read from the kit's own model
    sources = MACRO_MODELS + [KIT_SEQUENTIAL_FILE] + design + bench
    require(sources)

    runs = [(test, seed) for test in arguments.tests for seed in arguments.seeds]
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        started = {}
        for test, seed in runs:
            run_folder = folder / f"{test}_seed{seed}"
            future = pool.submit(simulate, sources, top, run_folder, test, seed, period_ns,
                                 arguments.threads, arguments.timeout)
            started[future] = (test, seed)
        for future in concurrent.futures.as_completed(started):
            test, seed = started[future]
            returncode, log, seconds = future.result()
            results[(test, seed)] = judge(returncode, log, period_ns, arguments.timeout) + (seconds, log)

    logs = []
    for test, seed in runs:
        passed, reason, notes, seconds, log = results[(test, seed)]
        logs.append(log)
        print(f"  {test:12s} seed {seed:<4d} {'PASS' if passed else 'FAIL'} {seconds:6.0f} s  {reason}")
        for line in notes:
            print(f"    {line}")
    return all(result[0] for result in results.values()), logs


def main():
    parser = argparse.ArgumentParser(description="Reset runs of the bench from random two-state start states of cfr")
    parser.add_argument("--tests", nargs="+", default=["reset_both", "reset_core"], help="runs start in this order")
    parser.add_argument("--seeds", nargs="+", type=int, default=[1, 2, 3])
    parser.add_argument("--patch", help="a patch to apply to a copy of the RTL first")
    parser.add_argument("--case", help="a folder whose case.txt gives the arguments and the outcome to expect")
    parser.add_argument("--name", help="run folder name")
    parser.add_argument("--work", default=str(ROOT / "build" / "tb_bench" / "random_start"))
    parser.add_argument("--jobs", type=int, default=4, help="runs side by side")
    parser.add_argument("--threads", type=int, default=1, help="threads of each run")
    parser.add_argument("--timeout", type=int, default=900, help="seconds a run")
    arguments = parser.parse_args()

    try:
        case = None
        if arguments.case:
            case = read_case(arguments.case)
            arguments = parser.parse_args(case["args"].split() + ["--name", pathlib.Path(arguments.case).name]
                                          + sys.argv[1:])
        passed, logs = run(arguments)
    except (SetupError, OSError) as error:
        print(f"{LABEL}: FAIL {error}")
        return 1

    if case is not None:
        expect = case["expect"]
        found = any(log.is_file() and expect in log.read_text(errors="replace") for log in logs)
        if passed:
            print(f"{LABEL}: FAIL the case passed, but should fail with '{expect}'")
            return 1
        if not found:
            print(f"{LABEL}: FAIL the case failed without '{expect}'")
            return 1
        print(f"{LABEL}: PASS the case failed as expected: {expect}")
        return 0
    print(f"{LABEL}: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
