#!/usr/bin/env python3
"""Cells of a changed netlist that the routed database lacks, written as database edits.

The new registers are the registers of the changed netlist that the start layout has no
register of the same name for. Their fan-in cones are followed back to registers, macros
and ports, and every cell on the way is copied as a new cell. A cone's leaves connect to
the start layout's nets: a register's or macro's output net, or a port's net.
"""
import argparse
import gzip
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w.\[\]$]*)\s*\((.*?)\)\s*;", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+|)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([\w, ]+);", re.MULTILINE)
REGISTER = re.compile(r"^(DFF|SDF)")
TIE = re.compile(r"^TIE(HI|LO)")
FLOP = re.compile(r"^DFFHQNx([1-3])_(ASAP7_75t_[A-Z]+)$")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def base(name):
    return SUFFIX.sub("", name)


# Output pins of every cell and macro, from their LEF
def output_pins(lef_files):
    outputs = {}
    for path in lef_files:
        opener = gzip.open if path.endswith(".gz") else open
        macro = pin = None
        with opener(path, "rt") as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return outputs


def read_netlist(path, outputs):
    text = Path(path).read_text()
    module = text.index("module ")
    ports = {}
    for direction, _, high, low, names in DECLARATION.findall(text):
        for port in (word.strip() for word in names.split(",")):
            if not high:
                ports[port] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{port}[{bit}]"] = direction
    cells = {}
    drivers = {}
    for match in INSTANCE.finditer(text, module):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "inout", "wire"):
            continue
        if master not in outputs:
            sys.exit(f"eco cells: FAIL {master} of {plain(name)} is in no LEF")
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(body) if net.strip()}
        cells[plain(name)] = (master, pins)
        for pin, net in pins.items():
            if pin in outputs[master]:
                drivers[net] = (plain(name), pin)
    return ports, cells, drivers


def start_components(def_path):
    names = set()
    opener = gzip.open if def_path.endswith(".gz") else open
    with opener(def_path, "rt") as layout:
        inside = False
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                names.add(line.split()[1].replace("\\", ""))
    return names


def tcl_word(text):
    return "{" + text + "}"


parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--netlist", required=True, help="synthesized netlist of the changed RTL")
parser.add_argument("--start-def", required=True, help="DEF of the start layout")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--changed", action="append", default=[],
                    help="pattern of start registers that the change rewires by hand (their cones are not copied)")
parser.add_argument("--prefix", default="eco_", help="name prefix of new combinational cells and nets")
parser.add_argument("--edits", required=True, help="Tcl file of database edits")
parser.add_argument("--registers", required=True, help="list of new registers")
parser.add_argument("--cells", required=True, help="list of every new cell")
arguments = parser.parse_args()

outputs = output_pins(arguments.lef)
ports, cells, drivers = read_netlist(arguments.netlist, outputs)
start = start_components(arguments.start_def)
start_bases = {base(name) for name in start}

registers = sorted(name for name, (master, _) in cells.items() if REGISTER.match(master))
new_registers = [name for name in registers if name not in start and base(name) not in start_bases]
renamed = [name for name in registers if name not in start and base(name) in start_bases]
patterns = [re.compile(".*".join(re.escape(part) for part in pattern.split("*"))) for pattern in arguments.changed]
changed = [name for name in renamed if any(pattern.fullmatch(name) for pattern in patterns)]
unexpected = sorted(set(renamed) - set(changed))
if unexpected:
    sys.exit(f"eco cells: FAIL {len(unexpected)} start registers changed their kind, first {unexpected[:5]}")
if not new_registers:
    sys.exit("eco cells: FAIL the changed netlist has no new register")
missing_macros = [name for name, (master, _) in cells.items() if master.startswith("fakeram") and name not in start]
if missing_macros:
    sys.exit(f"eco cells: FAIL macros not in the start layout: {missing_macros}")

# CONES
copied = {}
leaves = {}
work = list(new_registers)
seen = set(new_registers)
while work:
    name = work.pop()
    master, pins = cells[name]
    for pin, net in pins.items():
        if pin in outputs[master] or (REGISTER.match(master) and pin == "CLK"):
            continue
        if net in ("1'b0", "1'b1") or net.startswith(("1'b", "1'h")):
            sys.exit(f"eco cells: FAIL {name}/{pin} is tied to a constant; synthesis should give a tie cell")
        if net in ports:
            leaves[net] = ("port", net, None)
            continue
        if net not in drivers:
            sys.exit(f"eco cells: FAIL net {net} at {name}/{pin} has no driver")
        driver, driver_pin = drivers[net]
        driver_master = cells[driver][0]
        if driver in seen:
            continue
        if REGISTER.match(driver_master) or driver_master.startswith("fakeram"):
            if driver in start:
                leaves[net] = ("start", driver, driver_pin)
                continue
            if base(driver) in start_bases:
                sys.exit(f"eco cells: FAIL cone reaches {driver}, which the start layout holds under another kind")
            sys.exit(f"eco cells: FAIL cone reaches register {driver}, which is neither new nor in the start layout")
        if driver_master.startswith("ICG"):
            sys.exit(f"eco cells: FAIL cone reaches clock gate {driver}; new registers take no clock gate")
        seen.add(driver)
        copied[driver] = True
        work.append(driver)

# Every new register sits on the core clock, which the start layout's tree carries
for name in new_registers:
    clock = cells[name][1].get("CLK")
    if clock != "clk":
        sys.exit(f"eco cells: FAIL new register {name} is clocked by {clock}, not by the port clk")

# NAMES
new_cells = {}
for name in new_registers:
    master = cells[name][0]
    flop = FLOP.match(master)
    if not flop:
        sys.exit(f"eco cells: FAIL new register {name} is a {master}, which has no scan twin")
    new_cells[name] = f"SDFHx{flop.group(1)}_{flop.group(2)}"
for index, name in enumerate(sorted(copied)):
    new_cells[name] = cells[name][0]
cell_names = {name: name if name in new_registers else f"{arguments.prefix}{index}" for index, name in enumerate(sorted(copied))}
cell_names.update({name: name.replace("[", "\\[").replace("]", "\\]") for name in new_registers})
clash = [cell_names[name] for name in cell_names if cell_names[name].replace("\\", "") in start]
if clash:
    sys.exit(f"eco cells: FAIL new names already in the start layout: {clash[:5]}")

# EDITS
nets = {}
lines = [
    "# Generated by flow/eco/eco_cells.py from the changed netlist; not edited by hand",
    "set block [ord::get_db_block]",
    "set db [ord::get_db]",
    "proc eco_master {name} {",
    "  set master [[ord::get_db] findMaster $name]",
    "  if {$master == \"NULL\"} { error \"eco edits: no master $name\" }",
    "  return $master",
    "}",
    "proc eco_start_net {inst pin} {",
    "  set found [[ord::get_db_block] findInst $inst]",
    "  if {$found == \"NULL\"} { error \"eco edits: no start instance $inst\" }",
    "  set net [[$found findITerm $pin] getNet]",
    "  if {$net == \"NULL\"} { error \"eco edits: $inst/$pin has no net\" }",
    "  return $net",
    "}",
    "proc eco_port_net {port} {",
    "  set bterm [[ord::get_db_block] findBTerm $port]",
    "  if {$bterm == \"NULL\"} { error \"eco edits: no port $port\" }",
    "  return [$bterm getNet]",
    "}",
]
for name in sorted(cell_names):
    lines.append(f"odb::dbInst_create $block [eco_master {new_cells[name]}] {tcl_word(cell_names[name])}")
net_index = 0
for name in sorted(cell_names):
    master, pins = cells[name]
    for pin, net in sorted(pins.items()):
        if REGISTER.match(master) and pin == "CLK":
            continue
        if net in leaves:
            kind, owner, owner_pin = leaves[net]
            if kind == "port":
                target = f"[eco_port_net {tcl_word(owner)}]"
            else:
                target = f"[eco_start_net {tcl_word(owner)} {owner_pin}]"
        else:
            if net not in nets:
                nets[net] = f"{arguments.prefix}net_{net_index}"
                net_index += 1
                lines.append(f"odb::dbNet_create $block {nets[net]}")
            target = f"[$block findNet {nets[net]}]"
        lines.append(f"[[$block findInst {tcl_word(cell_names[name])}] findITerm {pin}] connect {target}")

# A new net that nothing loads would be a dead output: only new registers may leave one
loads = {}
for name in cell_names:
    master, pins = cells[name]
    for pin, net in pins.items():
        if pin not in outputs[master]:
            loads[net] = loads.get(net, 0) + 1
dangling = [net for net in nets if net not in loads and drivers.get(net, (None,))[0] not in new_registers]
if dangling:
    sys.exit(f"eco cells: FAIL copied cells drive nets with no load: {dangling[:5]}")

Path(arguments.edits).write_text("\n".join(lines) + "\n")
Path(arguments.registers).write_text("".join(f"{cell_names[name]}\n" for name in new_registers))
Path(arguments.cells).write_text("".join(f"{cell_names[name]} {new_cells[name]}\n" for name in sorted(cell_names)))
print(f"eco cells: {len(new_registers)} new registers, {len(copied)} copied cells, {len(nets)} new nets, "
      f"{len(leaves)} nets of the start layout reached; changed by hand: {len(changed)}")
