#!/usr/bin/env python3
import argparse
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
from simulation import ROOT, SetupError, judge_case, read_case, require  # noqa: E402
from netlist import OUTPUT_PINS, REGISTER, NetlistError, drivers, register_behind, with_kind  # noqa: E402

LABEL = "eqcheck"
SCAN_CELL = re.compile(r"^\s*SDF[HL]x\d+_ASAP7_75t_[A-Z]+\s", re.MULTILINE)
UNCONNECTED_CELL = re.compile(r"^\s*[A-Za-z_]\w*\s+(?:\\\S+|[A-Za-z_]\w*)\s*\(\s*\)\s*;[ \t]*\n", re.MULTILINE)
SCAN_PORTS = ["scan_out"]
OPEN_FINDINGS = ("x", "undriven", "full_case", "parallel_case")
REFUSED_FINDINGS = ("z", "stop")


def read_design(path):
    try:
        design = json.loads((ROOT / path).read_text())
        return design["top"], [ROOT / name for name in design["files"]], \
            [clock["port"] for clock in design["clocks"]], design["macros"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise SetupError(f"cannot read {path}: {error}")


# REFERENCE
def write_reference(top, files, macros, libraries, inputs, threads, log):
    command = ["gatesyn", "ref", "--top", top, "-o", "reference.v", "--findings", "reference.findings",
               "--threads", str(threads)]
    for library in libraries:
        command += ["--lib", str(library)]
    for macro in macros:
        command += ["--blackbox", macro]
    command += [str(path) for path in files]
    log.write(" ".join(command) + "\n")
    log.flush()
    result = subprocess.run(command, cwd=inputs, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise SetupError(f"the reference was not written (exit {result.returncode})")

    findings = {}
    for line in (inputs / "reference.findings").read_text().splitlines():
        kind, _, place = line.partition(" ")
        findings.setdefault(kind, []).append(place)
    refused = [f"{kind} {place}" for kind in REFUSED_FINDINGS for place in findings.get(kind, [])]
    if refused:
        raise SetupError("the reference holds " + ", ".join(refused))
    return [f"{kind} {place}" for kind in OPEN_FINDINGS for place in findings.get(kind, [])]


# NETLIST COPY
# The scan outputs leave the port list and stay as inner wires
def remove_output_ports(text, top, ports):
    header = re.compile(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", re.DOTALL).search(text)
    if header is None:
        raise SetupError(f"no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            raise SetupError(f"the netlist has no port {port}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[\d+:\d+\]\s*)?" + re.escape(port) + r"\s*;)", re.MULTILINE)
        text, count = declaration.subn(r"\1wire\2", text, count=1)
        if count != 1:
            raise SetupError(f"no output declaration of {port} in the netlist")
    return text


# PLANTED FAULT
# The first two-input AND, OR, NAND or NOR gate met going back from the D pin of the register behind a
# port becomes its dual, in the copy of the netlist
DUALS = {"AND2": "OR2", "OR2": "AND2", "NAND2": "NOR2", "NOR2": "NAND2"}
TWO_INPUT_GATE = re.compile(r"^(AND2|OR2|NAND2|NOR2)(x\w+)$")


def swap_gate(text, port):
    driven = drivers(text)
    try:
        register, _ = register_behind(driven, port)
    except NetlistError as error:
        raise SetupError(str(error))
    frontier = [register.pins.get("D")]
    seen = set()
    for _ in range(8):
        following = []
        for net in frontier:
            cell = driven.get(net)
            if cell is None or cell.name in seen:
                continue
            seen.add(cell.name)
            gate = TWO_INPUT_GATE.match(cell.kind)
            if gate:
                kind = DUALS[gate.group(1)] + gate.group(2)
                print(f"{LABEL}: {cell.name} ({cell.kind}) before {register.name} becomes {kind} in the netlist copy")
                return with_kind(text, cell, kind)
            if not REGISTER.match(cell.kind):
                following += [net for pin, net in cell.pins.items() if pin not in OUTPUT_PINS]
        frontier = following
    raise SetupError(f"no two-input gate within 8 levels before {register.name}")


# JOB
def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def write_job(folder, golden, candidate, top, libraries, clocks, claim, constants, threads, budget):
    lines = [
        "input_paths:",
        f"  - {quoted(golden)}",
        f"  - {quoted(candidate)}",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {quoted(libraries)}",
        *claim,
        f"clock: {quoted(clocks)}",
        "control_rule: off",
        f"threads: {threads}",
        f"budget_wall_s: {budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if constants:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")
    (folder / "job.yaml").write_text("\n".join(lines) + "\n")


# The budget ends the search itself; the kill is for a run that overstays it
def run_eqcheck(folder, budget, log):
    command = ["eqcheck", "--config", "job.yaml"]
    log.write(" ".join(command) + "\n")
    log.flush()
    process = subprocess.Popen(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
    try:
        returncode = process.wait(timeout=budget + 300)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        returncode = None

    eqcheck_log = folder / "eqcheck.log"
    lines = eqcheck_log.read_text(errors="replace").splitlines() if eqcheck_log.is_file() else []
    verdicts = [line.split("] ", 3)[-1] for line in lines if "Verdict:" in line or "diagnosis:" in line]
    for line in verdicts:
        print(f"  {line}")
    if returncode is None:
        return f"eqcheck did not end within {budget + 300} s"
    if returncode != 0:
        return f"eqcheck exited with {returncode}"
    if not any("Verdict: EQUIVALENT" in line for line in verdicts):
        return "eqcheck exited with 0 but gave no verdict EQUIVALENT"
    return None


def new_folder(folder):
    (folder / "inputs").mkdir(parents=True)
    return folder


# Taps and fill have no pins and no library
def netlist_copy(path, top, scan_ports):
    text, physical = UNCONNECTED_CELL.subn("", path.read_text())
    if physical:
        print(f"{LABEL}: {physical} cells without connections left out of the copy of {path.name}")
    if scan_ports:
        text = remove_output_ports(text, top, scan_ports)
    return text


# RTL AGAINST SYNTHESIS
def prove_synthesized(folder, netlist_text, top, files, clocks, macros, libraries, arguments, log):
    (folder / "inputs" / "netlist.v").write_text(netlist_text)
    open_findings = write_reference(top, files, macros, libraries, folder / "inputs", arguments.threads, log)
    golden_x = "dont_care" if open_findings else "free"
    for finding in open_findings:
        print(f"{LABEL}: the RTL leaves a value open ({finding}), so golden_x is dont_care")
    claim = ["mode: replace", f"golden_x: {golden_x}", "coarse_cells: true"]
    write_job(folder, ["inputs/reference.v", "inputs/reference.v.boxes"], ["inputs/netlist.v", "inputs/reference.v.boxes"],
              top, libraries, clocks, claim, {}, arguments.threads, arguments.budget)
    return run_eqcheck(folder, arguments.budget, log)


# SYNTHESIS AGAINST LAYOUT
# Layout keeps every register of synthesis under its name, so they are paired one to one
def prove_layout(folder, synthesized_text, candidate_text, top, clocks, libraries, arguments, log):
    (folder / "inputs" / "synthesized.v").write_text(remove_output_ports(synthesized_text, top, SCAN_PORTS))
    (folder / "inputs" / "netlist.v").write_text(candidate_text)
    write_job(folder, ["inputs/synthesized.v"], ["inputs/netlist.v"], top, libraries, clocks, ["registers: paired"],
              {"scan_en": 0}, arguments.threads, arguments.budget)
    return run_eqcheck(folder, arguments.budget, log)


def run(arguments):
    netlist = pathlib.Path(arguments.netlist).resolve()
    synthesized = pathlib.Path(arguments.synthesized).resolve()
    libraries = [pathlib.Path(library).resolve() for library in arguments.lib]
    if not libraries:
        raise SetupError("give the cell and macro libraries with --lib")
    top, files, clocks, macros = read_design(arguments.design)
    require([netlist, synthesized] + libraries + files)

    name = arguments.name or netlist.stem
    folder = pathlib.Path(arguments.work).resolve() / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    print(f"{LABEL}: {name}, logs in {folder}")
    scan = SCAN_CELL.search(netlist.read_text()) is not None
    candidate = netlist_copy(netlist, top, SCAN_PORTS if scan else [])
    if arguments.swap_gate:
        candidate = swap_gate(candidate, arguments.swap_gate)

    start = time.monotonic()
    log_path = folder / "run.log"
    with open(log_path, "w") as log:
        if not scan:
            failure = prove_synthesized(new_folder(folder / "rtl"), candidate, top, files, clocks, macros, libraries,
                                        arguments, log)
        else:
            print(f"{LABEL}: scan flops found, so the proof goes through the synthesized netlist {arguments.synthesized}")
            print(f"{LABEL}: step 1, the RTL against the synthesized netlist")
            synthesized_text = netlist_copy(synthesized, top, [])
            failure = prove_synthesized(new_folder(folder / "rtl"), synthesized_text, top, files, clocks, macros,
                                        libraries, arguments, log)
            if failure is None and arguments.spares:
                # The spare cells drive nothing in that netlist, so its function is the synthesized one's,
                # and the layout's spare flops find their partners in it
                print(f"{LABEL}: step 2 takes {arguments.spares}, the synthesized netlist with the layout's spare cells, which drive nothing")
                require([pathlib.Path(arguments.spares)])
                synthesized_text = netlist_copy(pathlib.Path(arguments.spares).resolve(), top, [])
            if failure is None:
                print(f"{LABEL}: step 2, the synthesized netlist against {netlist.name}, scan_en at 0, scan_out left out")
                failure = prove_layout(new_folder(folder / "layout"), synthesized_text, candidate, top, clocks,
                                       libraries, arguments, log)
    minutes = (time.monotonic() - start) / 60

    if failure is not None:
        return False, f"{failure} after {minutes:.1f} min", log_path
    return True, f"EQUIVALENT in {minutes:.1f} min", log_path


def main():
    parser = argparse.ArgumentParser(description="Equivalence of a netlist of cfr with the RTL of design.json")
    parser.add_argument("--netlist", help="a synthesized or laid-out netlist")
    parser.add_argument("--design", default="design.json", help="the design description whose RTL is the reference")
    parser.add_argument("--lib", action="append", default=[], help="a cell or macro library, once per file")
    parser.add_argument("--synthesized", help="the synthesized netlist that a laid-out netlist came from")
    parser.add_argument("--spares", help="the synthesized netlist with the layout's spare cells added, for step 2")
    parser.add_argument("--swap-gate", help="an output port: a gate before its register becomes its dual in a copy")
    parser.add_argument("--case", help="a folder whose case.txt gives the arguments and the outcome to expect")
    parser.add_argument("--name", help="run folder name")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "eqcheck"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--budget", type=int, default=900, help="seconds of search")
    arguments = parser.parse_args()

    try:
        case = None
        if arguments.case:
            case = read_case(arguments.case)
            arguments = parser.parse_args(case["args"].split() + ["--name", pathlib.Path(arguments.case).name]
                                          + sys.argv[1:])
        if not arguments.netlist or not arguments.synthesized:
            raise SetupError("give --netlist and --synthesized")
        passed, reason, log = run(arguments)
    except (SetupError, OSError) as error:
        print(f"{LABEL}: FAIL {error}")
        return 1

    if case is not None:
        return judge_case(passed, reason, log, case, LABEL)
    print(f"{LABEL}: {'PASS' if passed else 'FAIL'} {reason}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
