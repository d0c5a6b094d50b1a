#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))
from simulation import (ROOT, SetupError, judge, judge_case, netlist_sources, read_case,  # noqa: E402
                        require, simulate)

BENCH = ROOT / "tools" / "scan_sim" / "cfr_scan_tb.sv"
BENCH_TOP = "cfr_scan_tb"
PASS_LINE = "SCAN SIM PASS"
LABEL = "scan sim"
CHAINS = 16
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.MULTILINE)


# CHAIN REPORT
# Lines 'chain INDEX PORT EDGE LENGTH', each followed by its flops from scan input to scan output
def read_chains(path):
    require([path])
    chains = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            if len(words) != 5 or not words[1].isdigit() or not words[4].isdigit():
                raise SetupError(f"{path}:{number}: cannot read '{line}'")
            index = int(words[1])
            if index in chains:
                raise SetupError(f"{path}:{number}: chain {index} listed twice")
            if words[3] != "rising":
                raise SetupError(f"{path}:{number}: chain {index} shifts on the {words[3]} edge, which the bench does not drive")
            current = {"port": words[2], "length": int(words[4]), "flops": []}
            chains[index] = current
        elif line[0].isspace() and current is not None and len(words) == 1:
            current["flops"].append(words[0])
        else:
            raise SetupError(f"{path}:{number}: cannot read '{line}'")
    if sorted(chains) != list(range(CHAINS)):
        raise SetupError(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    for index, chain in chains.items():
        if chain["length"] < 1 or chain["length"] != len(chain["flops"]):
            raise SetupError(f"{path}: chain {index} gives length {chain['length']} and lists {len(chain['flops'])} flops")
    return chains


# The report gives database names, whose brackets carry a backslash
def verilog_name(name):
    name = re.sub(r"\\(.)", r"\1", name)
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name


# Every listed flop must be a scan flop; those that no chain lists are returned
def check_flops(netlist_text, chains):
    cells = {name: cell for cell, name in INSTANCE.findall(netlist_text)}
    for index, chain in chains.items():
        for flop in chain["flops"]:
            cell = cells.get(verilog_name(flop))
            if cell is None:
                raise SetupError(f"chain {index}: no instance {flop} in the netlist")
            if not cell.startswith("SDF"):
                raise SetupError(f"chain {index}: {flop} is a {cell}, not a scan flop")

    listed = [verilog_name(flop) for chain in chains.values() for flop in chain["flops"]]
    if len(set(listed)) != len(listed):
        raise SetupError("a flop is listed twice in the chains")
    return sorted(set(name for name, cell in cells.items() if cell.startswith("SDF")) - set(listed))


# BROKEN CHAIN
# Swaps the scan inputs of two flops of one chain, in a copy of the netlist
def scan_input_span(text, flop):
    pattern = re.compile(r"^\s*[A-Za-z_]\w*\s+" + re.escape(verilog_name(flop)) + r"\s*\(", re.MULTILINE)
    match = pattern.search(text)
    if match is None:
        raise SetupError(f"no instance {flop} in the netlist")
    end = text.index(";", match.end())
    connection = re.compile(r"\.SI\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)").search(text, match.end(), end)
    if connection is None:
        raise SetupError(f"{flop} has no SI connection")
    return connection.start(1), connection.end(1)


def swapped_netlist(text, chains, swap, folder):
    try:
        index, first, second = (int(value) for value in swap.split(":"))
        flops = [chains[index]["flops"][first], chains[index]["flops"][second]]
    except (ValueError, KeyError, IndexError):
        raise SetupError(f"--swap {swap}: give CHAIN:POSITION:POSITION of two flops of one chain")
    spans = sorted(scan_input_span(text, flop) for flop in flops)
    (start_a, end_a), (start_b, end_b) = spans
    net_a = text[start_a:end_a]
    net_b = text[start_b:end_b]
    text = text[:start_a] + net_b + text[end_a:start_b] + net_a + text[end_b:]
    print(f"{LABEL}: scan inputs of {flops[0]} and {flops[1]} swapped ({net_a.strip()}, {net_b.strip()})")
    copy = folder / "netlist_swapped.v"
    copy.write_text(text)
    return copy


def run(arguments):
    netlist = pathlib.Path(arguments.netlist).resolve()
    require([netlist])
    chains = read_chains(pathlib.Path(arguments.chains).resolve())
    name = arguments.name or netlist.stem
    folder = pathlib.Path(arguments.work).resolve() / name
    folder.mkdir(parents=True, exist_ok=True)
    print(f"{LABEL}: {name}, log {folder / 'sim.log'}")

    text = netlist.read_text()
    unlisted = check_flops(text, chains)
    if arguments.swap:
        netlist = swapped_netlist(text, chains, arguments.swap, folder)

    plusargs = [f"+chain_length_{index}={chain['length']}" for index, chain in sorted(chains.items())]
    returncode, log = simulate(netlist_sources(netlist, folder) + [BENCH], BENCH_TOP, folder, arguments.threads,
                               arguments.timeout, netlist=True, plusargs=plusargs)
    passed, reason = judge(returncode, log, PASS_LINE, arguments.timeout)
    if unlisted:
        print(f"  ERROR {len(unlisted)} scan flops of the netlist are on no chain, {unlisted[0]} among them")
        passed, reason = False, "scan flops on no chain"
    return passed, reason, log


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a stitched netlist")
    parser.add_argument("--netlist", help="the stitched netlist")
    parser.add_argument("--chains", help="the stitching report of the chains")
    parser.add_argument("--swap", help="CHAIN:POSITION:POSITION, swap two flops' scan inputs in a copy first")
    parser.add_argument("--case", help="a folder whose case.txt gives the arguments and the outcome to expect")
    parser.add_argument("--name", help="run folder name")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "scan_sim"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    arguments = parser.parse_args()

    try:
        case = None
        if arguments.case:
            case = read_case(arguments.case)
            arguments = parser.parse_args(case["args"].split() + ["--name", pathlib.Path(arguments.case).name]
                                          + sys.argv[1:])
        if not arguments.netlist or not arguments.chains:
            raise SetupError("give --netlist and --chains")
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
