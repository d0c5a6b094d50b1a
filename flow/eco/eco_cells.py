#!/usr/bin/env python3
"""Cells of a changed netlist that the routed database lacks, written as database edits.

The new registers are the registers of the changed netlist that the start layout has no
register of the same name for. Their fan-in cones are followed back to registers, macros
and ports, and every cell on the way is copied as a new cell. A cone's leaves connect to
the start layout's nets: a register's or macro's output net, or a port's net.

Start registers named with --rebuild take the D-input cone of the changed netlist in the
same way. The start cells that then drive nothing, followed back from their old D nets, are
swept from the layout and listed. A tie cell in a rebuilt cone is named after the register's
bit, and gets an unconnected tie of the other value beside it.
"""
import argparse
import gzip
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w.\[\]$]*)\s*\((.*?)\)\s*;", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+|)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([\w, ]+);", re.MULTILINE)
DEF_PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
REGISTER = re.compile(r"^(DFF|SDF)")
KEPT = re.compile(r"^(DFF|SDF|ICG|fakeram)")
TIE = re.compile(r"^TIE(HI|LO)(x.*)$")
FLOP = re.compile(r"^DFFHQNx([1-3])_(ASAP7_75t_[A-Z]+)$")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
BIT = re.compile(r"\[(\d+)\]$")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def base(name):
    return SUFFIX.sub("", name)


def pattern(text):
    return re.compile(".*".join(re.escape(part) for part in text.split("*")))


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


# Components of the start layout and, where asked, the pins of each net
def read_start(def_path, with_nets):
    masters = {}
    nets = {}
    opener = gzip.open if def_path.endswith(".gz") else open
    section = None
    net = None
    in_pins = False
    with opener(def_path, "rt") as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("END COMPONENTS"):
                if not with_nets:
                    break
                section = None
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if section == "components" and stripped.startswith("- "):
                words = stripped.split()
                masters[words[1].replace("\\", "")] = words[2]
            elif section == "nets":
                if stripped.startswith("- "):
                    words = stripped.split(maxsplit=2)
                    net = words[1].replace("\\", "")
                    nets[net] = []
                    rest = words[2] if len(words) > 2 else ""
                    in_pins = True
                elif in_pins:
                    rest = stripped
                else:
                    continue
                ends = [position for position in (rest.find("+"), rest.find(";")) if position >= 0]
                cut = min(ends) if ends else len(rest)
                nets[net].extend((inst.replace("\\", ""), pin) for inst, pin in DEF_PIN.findall(rest[:cut]))
                if ends:
                    in_pins = False
    if with_nets and not nets:
        sys.exit(f"eco cells: FAIL {def_path} has no nets, which the sweep needs")
    return masters, nets


def tcl_word(text):
    return "{" + text + "}"


parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--netlist", required=True, help="synthesized netlist of the changed RTL")
parser.add_argument("--start-def", required=True, help="DEF of the start layout")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--changed", action="append", default=[],
                    help="pattern of start registers that the change rewires by hand (their cones are not copied)")
parser.add_argument("--rebuild", action="append", default=[],
                    help="pattern of start registers whose D-input cone is copied from the changed netlist")
parser.add_argument("--prefix", default="eco_", help="name prefix of new combinational cells and nets")
parser.add_argument("--tie-prefix", default="revision_tie_", help="name prefix of a rebuilt cone's tie cell, before its bit")
parser.add_argument("--spare-tie-prefix", default="revision_spare_tie_",
                    help="name prefix of the unconnected tie of the other value, before its bit")
parser.add_argument("--one-tie-each", action="store_true",
                    help="every rebuilt register's cone must hold exactly one tie cell of its own")
parser.add_argument("--edits", required=True, help="Tcl file of database edits")
parser.add_argument("--registers", required=True, help="list of new registers")
parser.add_argument("--cells", required=True, help="list of every new cell")
parser.add_argument("--swept", help="list of the start cells swept, with master and reason (needed with --rebuild)")
arguments = parser.parse_args()
if arguments.rebuild and not arguments.swept:
    sys.exit("eco cells: FAIL --rebuild needs --swept")

outputs = output_pins(arguments.lef)
ports, cells, drivers = read_netlist(arguments.netlist, outputs)
start_masters, start_nets = read_start(arguments.start_def, bool(arguments.rebuild))
start = set(start_masters)
start_bases = {base(name) for name in start}

registers = sorted(name for name, (master, _) in cells.items() if REGISTER.match(master))
new_registers = [name for name in registers if name not in start and base(name) not in start_bases]
renamed = [name for name in registers if name not in start and base(name) in start_bases]
patterns = [pattern(text) for text in arguments.changed]
changed = [name for name in renamed if any(item.fullmatch(name) for item in patterns)]
unexpected = sorted(set(renamed) - set(changed))
if unexpected:
    sys.exit(f"eco cells: FAIL {len(unexpected)} start registers changed their kind, first {unexpected[:5]}")

rebuilt = set()
for text in arguments.rebuild:
    found = [name for name in registers if pattern(text).fullmatch(name) or pattern(text).fullmatch(base(name))]
    if not found:
        sys.exit(f"eco cells: FAIL rebuild pattern {text} names no register of the changed netlist")
    missing = [name for name in found if name not in start]
    if missing:
        sys.exit(f"eco cells: FAIL rebuild pattern {text} names registers that the start layout lacks: {missing[:5]}")
    rebuilt.update(found)
rebuilt = sorted(rebuilt)
if not new_registers and not rebuilt:
    sys.exit("eco cells: FAIL the changed netlist has no new register and no register is rebuilt")
missing_macros = [name for name, (master, _) in cells.items() if master.startswith("fakeram") and name not in start]
if missing_macros:
    sys.exit(f"eco cells: FAIL macros not in the start layout: {missing_macros}")

# CONES
leaves = {}
new_register_set = set(new_registers)


def cone(roots):
    found = set()
    work = list(roots)
    while work:
        name, pin, net = work.pop()
        if net.startswith(("1'b", "1'h")):
            sys.exit(f"eco cells: FAIL {name}/{pin} is tied to a constant; synthesis should give a tie cell")
        if net in ports:
            leaves[net] = ("port", net, None)
            continue
        if net not in drivers:
            sys.exit(f"eco cells: FAIL net {net} at {name}/{pin} has no driver")
        driver, driver_pin = drivers[net]
        driver_master = cells[driver][0]
        if driver in found or driver in new_register_set:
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
        found.add(driver)
        for driver_input, input_net in cells[driver][1].items():
            if driver_input not in outputs[driver_master]:
                work.append((driver, driver_input, input_net))
    return found


copied = set()
for name in new_registers:
    master, pins = cells[name]
    copied |= cone([(name, pin, net) for pin, net in pins.items() if pin not in outputs[master] and pin != "CLK"])

tie_names = {}
tie_owner = {}
for name in rebuilt:
    if "D" not in cells[name][1]:
        sys.exit(f"eco cells: FAIL rebuilt register {name} has no D input")
    found = cone([(name, "D", cells[name][1]["D"])])
    copied |= found
    ties = sorted(cell for cell in found if TIE.match(cells[cell][0]))
    if arguments.one_tie_each and len(ties) != 1:
        sys.exit(f"eco cells: FAIL the fan-in of {name} holds {len(ties)} tie cells, not one")
    if not ties or not arguments.tie_prefix:
        continue
    if len(ties) > 1:
        sys.exit(f"eco cells: FAIL the fan-in of {name} holds {len(ties)} tie cells: {ties}")
    bit = BIT.search(base(name))
    if not bit:
        sys.exit(f"eco cells: FAIL rebuilt register {name} has no bit index to name its tie cell by")
    if ties[0] in tie_owner:
        sys.exit(f"eco cells: FAIL tie cell {ties[0]} feeds the fan-in of both {tie_owner[ties[0]]} and {name}")
    tie_owner[ties[0]] = name
    tie_names[ties[0]] = f"{arguments.tie_prefix}{bit.group(1)}"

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
for name in copied:
    new_cells[name] = cells[name][0]
cell_names = {name: tie_names.get(name, f"{arguments.prefix}{index}") for index, name in enumerate(sorted(copied))}
cell_names.update({name: name.replace("[", "\\[").replace("]", "\\]") for name in new_registers})
spare_ties = {}
for tie, name in tie_names.items():
    kind, rest = TIE.match(cells[tie][0]).groups()
    spare_ties[name.replace(arguments.tie_prefix, arguments.spare_tie_prefix, 1)] = f"TIE{'LO' if kind == 'HI' else 'HI'}{rest}"
clash = [name for name in list(cell_names.values()) + list(spare_ties) if name.replace("\\", "") in start]
if clash:
    sys.exit(f"eco cells: FAIL new names already in the start layout: {clash[:5]}")

# SWEEP
# Each rebuilt register lets go of its old D net. A start cell whose outputs are then left
# without loads goes, and so on back through its inputs. A port on a net keeps it alive.
swept = {}
emptied = []
rewired = set()
if rebuilt:
    pins_of = {}
    for net, pins in start_nets.items():
        for inst, pin in pins:
            if inst != "PIN":
                pins_of.setdefault(inst, []).append((pin, net))
    remaining = {net: list(pins) for net, pins in start_nets.items()}

    def output_of(inst, pin):
        return pin in outputs.get(start_masters.get(inst, ""), set())

    def loaded(net):
        return any(inst == "PIN" or not output_of(inst, pin) for inst, pin in remaining[net])

    work = []
    for name in rebuilt:
        old = [net for pin, net in pins_of.get(name, []) if pin == "D"]
        if len(old) != 1:
            sys.exit(f"eco cells: FAIL start register {name} has no D net in the start layout")
        remaining[old[0]].remove((name, "D"))
        work.append((old[0], name))
    while work:
        net, reason = work.pop()
        if loaded(net):
            rewired.add(net)
            continue
        for inst, pin in list(remaining[net]):
            if inst == "PIN" or inst in swept or not output_of(inst, pin):
                continue
            if any(loaded(other) for other_pin, other in pins_of[inst] if output_of(inst, other_pin)):
                continue
            if KEPT.match(start_masters[inst]):
                sys.exit(f"eco cells: FAIL the rebuilt fan-in of {reason} leaves {inst} ({start_masters[inst]}) "
                         "without loads, and registers, clock gates and macros are not swept")
            swept[inst] = reason
            for other_pin, other in pins_of[inst]:
                remaining[other].remove((inst, other_pin))
                if not output_of(inst, other_pin):
                    work.append((other, reason))
    emptied = sorted(net for net in start_nets if start_nets[net] and not remaining[net])
    rewired -= set(emptied)

# EDITS
nets = {}
lines = [
    "# Generated by flow/eco/eco_cells.py from the changed netlist; not edited by hand",
    "set block [ord::get_db_block]",
    "set db [ord::get_db]",
    "set eco_rewired {}",
    "proc eco_master {name} {",
    "  set master [[ord::get_db] findMaster $name]",
    "  if {$master == \"NULL\"} { error \"eco edits: no master $name\" }",
    "  return $master",
    "}",
    "proc eco_start_inst {name} {",
    "  set found [[ord::get_db_block] findInst $name]",
    "  if {$found == \"NULL\"} { set found [[ord::get_db_block] findInst [string map {\\[ \\\\\\[ \\] \\\\\\]} $name]] }",
    "  if {$found == \"NULL\"} { error \"eco edits: no start instance $name\" }",
    "  return $found",
    "}",
    "proc eco_start_named_net {name} {",
    "  set found [[ord::get_db_block] findNet $name]",
    "  if {$found == \"NULL\"} { set found [[ord::get_db_block] findNet [string map {\\[ \\\\\\[ \\] \\\\\\]} $name]] }",
    "  if {$found == \"NULL\"} { error \"eco edits: no start net $name\" }",
    "  return $found",
    "}",
    "proc eco_start_net {inst pin} {",
    "  set net [[[eco_start_inst $inst] findITerm $pin] getNet]",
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
# A spare tie drives a net of its own with no load. A metal change that later loads it then
# changes a net, not the netlist's cell list, where a cell without connections is not seen.
for name, master in sorted(spare_ties.items()):
    lines.append(f"odb::dbInst_create $block [eco_master {master}] {tcl_word(name)}")
    lines.append(f"odb::dbNet_create $block {tcl_word(name + '_net')}")
    pin = "H" if master.startswith("TIEHI") else "L"
    lines.append(f"[[$block findInst {tcl_word(name)}] findITerm {pin}] connect [$block findNet {tcl_word(name + '_net')}]")
net_index = 0


def target(net):
    global net_index
    if net in leaves:
        kind, owner, owner_pin = leaves[net]
        if kind == "port":
            return f"[eco_port_net {tcl_word(owner)}]"
        return f"[eco_start_net {tcl_word(owner)} {owner_pin}]"
    if net not in nets:
        nets[net] = f"{arguments.prefix}net_{net_index}"
        net_index += 1
        lines.append(f"odb::dbNet_create $block {nets[net]}")
    return f"[$block findNet {nets[net]}]"


for name in sorted(cell_names):
    master, pins = cells[name]
    for pin, net in sorted(pins.items()):
        if REGISTER.match(master) and pin == "CLK":
            continue
        lines.append(f"[[$block findInst {tcl_word(cell_names[name])}] findITerm {pin}] connect {target(net)}")

# Rebuilt registers take their new D net, and the swept cells and their emptied nets go
for name in rebuilt:
    net = cells[name][1]["D"]
    lines.append(f"set pin [[eco_start_inst {tcl_word(name)}] findITerm D]")
    lines.append("$pin disconnect")
    lines.append(f"$pin connect {target(net)}")
    if net in leaves:
        lines.append(f"lappend eco_rewired [[$pin getNet] getName]")
for name in sorted(swept):
    lines.append(f"odb::dbInst_destroy [eco_start_inst {tcl_word(name)}]")
for net in emptied:
    lines.append(f"odb::dbNet_destroy [eco_start_named_net {tcl_word(net)}]")
for net in sorted(rewired):
    lines.append(f"lappend eco_rewired [[eco_start_named_net {tcl_word(net)}] getName]")

# A new net that nothing loads would be a dead output: only new registers may leave one
loads = {}
for name in cell_names:
    master, pins = cells[name]
    for pin, net in pins.items():
        if pin not in outputs[master]:
            loads[net] = loads.get(net, 0) + 1
for name in rebuilt:
    net = cells[name][1]["D"]
    loads[net] = loads.get(net, 0) + 1
dangling = [net for net in nets if net not in loads and drivers.get(net, (None,))[0] not in new_registers]
if dangling:
    sys.exit(f"eco cells: FAIL copied cells drive nets with no load: {dangling[:5]}")

Path(arguments.edits).write_text("\n".join(lines) + "\n")
Path(arguments.registers).write_text("".join(f"{cell_names[name]}\n" for name in new_registers))
Path(arguments.cells).write_text("".join(f"{cell_names[name]} {new_cells[name]}\n" for name in sorted(cell_names))
                                 + "".join(f"{name} {master}\n" for name, master in sorted(spare_ties.items())))
if arguments.swept:
    Path(arguments.swept).write_text("".join(f"{name}\t{start_masters[name]}\tfan-in of {swept[name]} left without loads\n"
                                             for name in sorted(swept)))
print(f"eco cells: {len(new_registers)} new registers, {len(copied)} copied cells, {len(nets)} new nets, "
      f"{len(leaves)} nets of the start layout reached; changed by hand: {len(changed)}")
if rebuilt:
    print(f"eco cells: {len(rebuilt)} registers rebuilt, {len(tie_names)} tie cells named, {len(spare_ties)} spare ties, "
          f"{len(swept)} start cells swept, {len(emptied)} start nets emptied, {len(rewired)} start nets rewired")
