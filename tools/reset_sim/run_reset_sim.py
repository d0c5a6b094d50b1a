#!/usr/bin/env python3
import argparse
import json
import pathlib
import shutil
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))
from simulation import (ROOT, MACRO_MODELS, KIT_SEQUENTIAL_FILE, SetupError, judge, judge_case,  # noqa: E402
                        netlist_sources, read_case, require, simulate)
from netlist import INVERTER, NetlistError, drivers, register_behind, with_connection  # noqa: E402

BENCH = ROOT / "tools" / "reset_sim" / "cfr_reset_tb.sv"
GATE_CHECK = ROOT / "tools" / "reset_sim" / "cfr_gate_enable_check.sv"
BENCH_TOP = "cfr_reset_tb"
PASS_LINE = "RESET SIM PASS"
LABEL = "reset sim"


def design_files():
    try:
        design = json.loads((ROOT / "design.json").read_text())
        return [ROOT / name for name in design["files"]]
    except (OSError, ValueError, KeyError) as error:
        raise SetupError(f"cannot read the RTL list of design.json: {error}")


# PLANTED FAULT
def patched_design(patch, folder):
    copy = folder / "patched"
    if copy.exists():
        shutil.rmtree(copy)
    files = design_files()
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


# PLANTED FAULT
# The register behind a port takes its own output at D in a copy of the netlist, as if its reset were cut
def unreset_netlist(netlist, port, folder):
    text = netlist.read_text()
    driven = drivers(text)
    try:
        register, path = register_behind(driven, port)
    except NetlistError as error:
        raise SetupError(str(error))

    # Its true output follows an odd number of inverters from QN; QN itself serves where there is none
    held = path[-1]
    inversions = 0
    for net in reversed(path[:-1]):
        inversions += INVERTER.match(driven[net].kind) is not None
        if inversions % 2 == 1:
            held = net
            break

    print(f"{LABEL}: {register.name} ({register.kind}) behind {port} takes {held} at D "
          f"in place of {register.pins.get('D')}")
    copy = folder / "netlist_unreset.v"
    try:
        copy.write_text(with_connection(text, register, "D", held))
    except NetlistError as error:
        raise SetupError(str(error))
    return copy


def run(arguments):
    if arguments.unreset and not arguments.netlist:
        raise SetupError("--unreset applies to a netlist only")
    if arguments.netlist:
        netlist = pathlib.Path(arguments.netlist).resolve()
        require([netlist])
        name = arguments.name or netlist.stem
    else:
        name = arguments.name or ("rtl_patched" if arguments.patch else "rtl")
    folder = pathlib.Path(arguments.work).resolve() / name
    folder.mkdir(parents=True, exist_ok=True)
    print(f"{LABEL}: {name}, log {folder / 'sim.log'}")

    if arguments.netlist:
        if arguments.patch:
            raise SetupError("a patch applies to the RTL only")
        if arguments.unreset:
            netlist = unreset_netlist(netlist, arguments.unreset, folder)
        sources = netlist_sources(netlist, folder)
    elif arguments.patch:
        sources = patched_design(pathlib.Path(arguments.patch).resolve(), folder)
    else:
        sources = design_files()
    if not arguments.netlist:
        # The clock gate wrapper instantiates the kit's cell, read from the kit's own model. Every
        # wrapper's enable must be known after the resets, which a netlist's flattened gates don't show.
        sources = sources + MACRO_MODELS + [KIT_SEQUENTIAL_FILE, GATE_CHECK]

    returncode, log = simulate(sources + [BENCH], BENCH_TOP, folder, arguments.threads, arguments.timeout,
                               netlist=bool(arguments.netlist))
    passed, reason = judge(returncode, log, PASS_LINE, arguments.timeout)
    return passed, reason, log


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of cfr")
    parser.add_argument("--netlist", help="a synthesized or routed netlist; default: the RTL of design.json")
    parser.add_argument("--patch", help="a patch to apply to a copy of the RTL first")
    parser.add_argument("--unreset", help="an output port whose register holds its own value in a copy of the netlist")
    parser.add_argument("--case", help="a folder whose case.txt gives the arguments and the outcome to expect")
    parser.add_argument("--name", help="run folder name")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "reset_sim"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    arguments = parser.parse_args()

    try:
        case = None
        if arguments.case:
            case = read_case(arguments.case)
            arguments = parser.parse_args(case["args"].split() + ["--name", pathlib.Path(arguments.case).name]
                                          + sys.argv[1:])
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
