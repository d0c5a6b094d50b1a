#!/usr/bin/env python3
import argparse
import os
import re
import sys

# Ports sampled from each interface
SAMPLE = [
    ("stream", "s_axis_tdata[0]"),
    ("stream", "s_axis_tdata[63]"),
    ("stream", "s_axis_tuser"),
    ("stream", "s_axis_tvalid"),
    ("stream", "s_axis_tready"),
    ("stream", "m_axis_tdata[0]"),
    ("stream", "m_axis_tdata[63]"),
    ("stream", "m_axis_tvalid"),
    ("stream", "m_axis_tready"),
    ("APB", "paddr[2]"),
    ("APB", "pwdata[31]"),
    ("APB", "psel"),
    ("APB", "penable"),
    ("APB", "prdata[0]"),
    ("APB", "pready"),
    ("APB", "pslverr"),
    ("scan", "scan_in[0]"),
    ("scan", "scan_in[15]"),
    ("scan", "scan_out[0]"),
    ("scan", "scan_out[15]"),
]
TOP = "cfr_model"
WIDE_DIFFERENCE = 30.0


class Failure(Exception):
    pass


# TIMING MODEL

def read_model(path):
    """Cell name and {port: direction} of a timing model, with bus bits by name."""
    if not os.path.isfile(path):
        raise Failure(f"no timing model {path}")
    text = open(path).read()
    cells = re.findall(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)', text)
    if len(cells) != 1:
        raise Failure(f"{path} holds {len(cells)} cells, not one")
    ports = {}
    for name, body in re.findall(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{([^{}]*)', text):
        direction = re.search(r"\bdirection\s*:\s*(\w+)", body)
        if not direction:
            raise Failure(f"{path}: pin {name} has no direction")
        ports[name] = direction.group(1)
    if not ports:
        raise Failure(f"{path}: no pins")
    return cells[0], ports


def wrapper(cell, ports):
    """A top that wires every port of the model straight to a port of its own."""
    groups = {}
    for name, direction in ports.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        group = groups.setdefault(base, [direction, []])
        if index is not None:
            group[1].append(index)
    names = sorted(groups)
    lines = [f"module {TOP} ({', '.join(names)});"]
    for base in names:
        direction, indices = groups[base]
        width = f"[{max(indices)}:{min(indices)}] " if indices else ""
        lines.append(f"  {direction} {width}{base};")
    connections = ", ".join(f".{base}({base})" for base in names)
    lines.append(f"  {cell} u_{cell} ({connections});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# SLACKS

def read_slack_file(path):
    """{(port, side): (slack or None, other end, its cell)}, {reference pin: (late, early)} and
    {side: worst slack} of a port slack file."""
    if not os.path.isfile(path):
        raise Failure(f"no port slack file {path}")
    slacks = {}
    references = {}
    worst = {}
    for number, line in enumerate(open(path).read().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "slack" and len(fields) == 7:
                slack = None if fields[4] == "none" else float(fields[4])
                slacks[(fields[1], fields[3])] = (slack, fields[5], fields[6])
            elif fields[0] == "reference" and len(fields) == 4:
                references[fields[1]] = (float(fields[2]), float(fields[3]))
            elif fields[0] == "worst" and len(fields) == 3 and fields[1] in ("max", "min"):
                worst[fields[1]] = float(fields[2])
            else:
                raise ValueError
        except ValueError:
            raise Failure(f"{path}:{number}: can't read '{line}'")
    if not slacks:
        raise Failure(f"{path}: no port slack")
    return slacks, references, worst


def read_slacks(path):
    slacks, references, _ = read_slack_file(path)
    return slacks, references


# CONSTRAINTS OF THE MODEL'S TOP

def sdc_commands(path):
    if not os.path.isfile(path):
        raise Failure(f"no written constraints {path}")
    commands = []
    pending = ""
    for line in open(path).read().splitlines():
        if line.startswith("#") and not pending:
            continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        command = (pending + line).strip()
        pending = ""
        if command:
            commands.append(command)
    return commands


def model_constraints(path, references):
    """The block's written constraints, with each budget counted from its reference register's
    arrival in place of the register itself, for a top that holds only the model."""
    lines = []
    for command in sdc_commands(path):
        words = command.split()
        if words[0] == "current_design":
            continue
        # The SRAMs' derates name cells that only the block holds
        if words[0] == "set_timing_derate" and "get_lib_cells" in command:
            continue
        if words[0] in ("set_input_delay", "set_output_delay") and "-reference_pin" in command:
            match = re.search(r"-reference_pin \[get_pins \{([^}]+)\}\]", command)
            if not match or match.group(1) not in references:
                raise Failure(f"{path}: no reference arrival for '{command}'")
            late, early = references[match.group(1)]
            command = command.replace(match.group(0), "").replace("  ", " ")
            sides = [side for side in ("-max", "-min") if side in words] or ["-max", "-min"]
            for side in sides:
                delay = float(words[1])
                if words[0] == "set_input_delay":
                    delay += late if side == "-max" else early
                else:
                    delay -= early if side == "-max" else late
                flags = "" if side in words else f" {side}"
                lines.append(re.sub(r"^(\S+) \S+", rf"\g<1> {delay:.4f}{flags}", command))
            continue
        if re.search(r"\bget_(pins|cells|nets)\b", command):
            raise Failure(f"{path}: '{command}' names an object inside the block")
        lines.append(command)
    return "\n".join(lines) + "\n"


def prepare(args):
    cell, ports = read_model(args.model)
    missing = [name for _, name in SAMPLE if name not in ports]
    if missing:
        raise Failure(f"{args.model} has no port {', '.join(missing)}")
    _, references = read_slacks(args.flat)
    with open(args.wrapper, "w") as handle:
        handle.write(wrapper(cell, ports))
    with open(args.sdc, "w") as handle:
        handle.write(model_constraints(args.flat_sdc, references))


# TABLE

def figure(value):
    return "none" if value is None else f"{value:.1f}"


def table(args):
    corners = []
    for item in args.corner:
        fields = item.split(",")
        if len(fields) != 4:
            raise Failure(f"--corner {item} is not NAME,MODEL,BLOCK_SLACKS,MODEL_SLACKS")
        name, model, flat, model_slacks = fields
        _, ports = read_model(model)
        flat_slacks, references = read_slacks(flat)
        modelled, _ = read_slacks(model_slacks)
        corners.append((name.upper(), model, ports, flat_slacks, references, modelled))

    lines = [
        "Port slack of the timing model against the routed block, functional mode",
        "",
        f"layout {args.source}",
        "Slack in ps under the specification's budgets. 'block' is the routed block with its",
        "extracted parasitics and the functional constraints. 'model' is the timing model of the",
        "same corner alone, with the block's derates and its budgets counted from the late (launch)",
        "or early (capture) arrival of the block's reference register. Setup is max, hold is min.",
        "A row marked 'estimate' has a path that starts or ends at an SRAM, whose view is typical only.",
        "",
    ]
    estimates = 0
    for name, model, ports, flat_slacks, references, modelled in corners:
        lines.append(f"corner {name}, model {model}")
        for pin, (late, early) in sorted(references.items()):
            lines.append(f"  reference {pin}: late {late:.1f} ps, early {early:.1f} ps")
        lines.append("")
        lines.append(f"  {'interface':9} {'port':17} {'dir':6} {'check':5} {'block':>8} {'model':>8} "
                     f"{'difference':>10}  block path end")
        for interface, port in SAMPLE:
            if port not in ports:
                raise Failure(f"corner {name}: the model has no port {port}")
            for side, check in (("max", "setup"), ("min", "hold")):
                key = (port, side)
                for source, slacks in (("block", flat_slacks), ("model", modelled)):
                    if key not in slacks:
                        raise Failure(f"corner {name}: no {check} slack of {port} for the {source}")
                block, far, cell = flat_slacks[key]
                model = modelled[key][0]
                if (block is None) != (model is None):
                    difference = "timed once"
                elif block is None:
                    difference = "-"
                else:
                    difference = f"{model - block:+.1f}"
                mark = ""
                if cell.startswith("fakeram7_"):
                    mark = ", estimate"
                    estimates += 1
                lines.append(f"  {interface:9} {port:17} {ports[port]:6} {check:5} {figure(block):>8} "
                             f"{figure(model):>8} {difference:>10}  {far} ({cell}{mark})")
        lines.append("")

        # Every port, beyond the sample
        differences = {"input": [], "output": []}
        once = []
        for (port, side), (block, _, _) in sorted(flat_slacks.items()):
            model = modelled.get((port, side), (None,))[0]
            direction = ports.get(port)
            if direction not in differences or (block is None and model is None):
                continue
            if (block is None) != (model is None):
                once.append(f"{port} {side}")
                continue
            differences[direction].append((model - block, port, side))
        wide = []
        for direction, values in differences.items():
            close = [value for value in values if abs(value[0]) <= WIDE_DIFFERENCE]
            wide += [f"{port} {side} {value:+.1f}" for value, port, side in sorted(values)
                     if abs(value) > WIDE_DIFFERENCE]
            if close:
                low, high = min(close), max(close)
                lines.append(f"  every {direction}: {len(close)} checks within {WIDE_DIFFERENCE:.0f} ps, model-block "
                             f"from {low[0]:+.1f} ({low[1]} {low[2]}) to {high[0]:+.1f} ({high[1]} {high[2]})")
        lines.append(f"  over {WIDE_DIFFERENCE:.0f} ps apart: {', '.join(wide) if wide else 'none'}")
        lines.append(f"  timed in one of the two only: {', '.join(once) if once else 'none'}")
        lines.append("")
    if not estimates:
        lines.append("No sampled path starts or ends at an SRAM.")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


# AGREEMENT
# Two timings of the same thing, such as the constraints as written against their source, or one
# model in two timers, must give every port and the worst paths the same slack.

def agree(args):
    expected, _, expected_worst = read_slack_file(args.expected)
    actual, _, actual_worst = read_slack_file(args.actual)
    misses = []
    for key in sorted(set(expected) | set(actual)):
        port, side = key
        if key not in expected or key not in actual:
            misses.append(f"{port} {side} is in {'the second' if key not in expected else 'the first'} file only")
            continue
        first, second = expected[key][0], actual[key][0]
        if (first is None) != (second is None):
            misses.append(f"{port} {side} is timed in one file only")
        elif first is not None and abs(second - first) > args.tolerance:
            misses.append(f"{port} {side} {figure(first)} against {figure(second)}")
    for side in ("max", "min"):
        if side not in expected_worst or side not in actual_worst:
            misses.append(f"no worst {side} slack in {args.expected if side not in expected_worst else args.actual}")
        elif abs(actual_worst[side] - expected_worst[side]) > args.tolerance:
            misses.append(f"worst {side} {expected_worst[side]:.2f} against {actual_worst[side]:.2f}")
    if misses:
        shown = "; ".join(misses[:10]) + (f"; and {len(misses) - 10} more" if len(misses) > 10 else "")
        raise Failure(f"{args.label}: {len(misses)} differences over {args.tolerance} ps: {shown}")
    timed = sum(1 for slack, _, _ in expected.values() if slack is not None)
    line = (f"{args.label}: {timed} timed port checks and the worst paths agree within {args.tolerance} ps "
            f"(worst setup {expected_worst['max']:+.2f}, hold {expected_worst['min']:+.2f} ps)")
    if args.out:
        with open(args.out, "a") as handle:
            handle.write(line + "\n")
    print(line)


def main():
    parser = argparse.ArgumentParser(description="Port slack of the block's timing model against the routed block.")
    actions = parser.add_subparsers(dest="action", required=True)
    setup = actions.add_parser("prepare", help="a top and constraints that time the model alone")
    setup.add_argument("--model", required=True)
    setup.add_argument("--flat", required=True, help="the routed block's port slack file, with reference arrivals")
    setup.add_argument("--flat-sdc", required=True, help="the constraints as the routed block's session wrote them")
    setup.add_argument("--wrapper", required=True)
    setup.add_argument("--sdc", required=True)
    compare = actions.add_parser("table", help="the comparison of sampled ports")
    compare.add_argument("--source", required=True, help="the routed layout, as the table names it")
    compare.add_argument("--corner", action="append", required=True, help="NAME,MODEL,BLOCK_SLACKS,MODEL_SLACKS")
    compare.add_argument("--out", required=True)
    same = actions.add_parser("agree", help="two port slack files of the same timing must agree")
    same.add_argument("--label", required=True)
    same.add_argument("--expected", required=True)
    same.add_argument("--actual", required=True)
    same.add_argument("--tolerance", type=float, default=0.05, help="ps")
    same.add_argument("--out", help="a file that each agreement is added to")
    args = parser.parse_args()
    try:
        {"prepare": prepare, "table": table, "agree": agree}[args.action](args)
    except Failure as failure:
        print(f"model comparison: FAIL {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
