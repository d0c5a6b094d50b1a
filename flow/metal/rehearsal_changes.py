#!/usr/bin/env python3
"""Writes the rehearsal's change list, REVISION 0x01 to 0x02, from release 1.3's final DEF."""
import argparse
import hashlib
import re
import sys

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
ISLAND_TIE = re.compile(r"^spare_(.+)_tiehi$")
ISLAND_CELL = re.compile(r"^spare_(.+)_[a-z0-9]+_\d+$")
TIE_PINS = {"TIEHI": "H", "TIELO": "L"}


class RehearsalError(Exception):
    pass


def read_def(path):
    components = {}
    nets = {}
    units = None
    section = None
    head = None
    try:
        handle = open(path)
    except OSError as error:
        raise RehearsalError(f"{path}: {error}")
    with handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("NETS "):
                section = "nets"
            elif line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
            elif section == "components" and line.lstrip().startswith("- "):
                match = COMPONENT.match(line)
                if not match:
                    raise RehearsalError(f"{path}: unplaced or unparsed component: {line.strip()!r}")
                name, master, x, y = match.groups()
                components[name] = (master, int(x), int(y))
            elif section == "nets":
                # The connections stand ahead of the first '+' of the net
                if line.startswith("    - ") or (line.startswith("- ")):
                    head = [line.split()[1], line]
                elif head is not None:
                    head[1] += line
                if head is not None and ("+" in line or line.rstrip().endswith(";")):
                    name, text = head
                    nets[name] = CONNECTION.findall(text.split("+", 1)[0])
                    head = None
    if units is None or not components or not nets:
        raise RehearsalError(f"{path}: no UNITS, COMPONENTS or NETS")
    return units, components, nets


def tie_kind(master):
    for kind in TIE_PINS:
        if master.startswith(kind):
            return kind
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="release 1.3's final DEF")
    parser.add_argument("--min-distance", type=float, default=20.0, help="least distance of the island, in um")
    parser.add_argument("--out", required=True, help="the change list")
    args = parser.parse_args()

    try:
        units, components, nets = read_def(args.def_file)
        net_of = {(instance, pin): name for name, pins in nets.items() for instance, pin in pins}

        def tie(name, kind):
            if name not in components:
                raise RehearsalError(f"no cell {name}")
            if tie_kind(components[name][0]) != kind:
                raise RehearsalError(f"{name} is {components[name][0]}, not a {kind} cell as REVISION 0x01 has it")
            return TIE_PINS[kind]

        def loads(name, pin):
            net = net_of.get((name, pin))
            found = [connection for connection in nets.get(net, []) if connection[0] != name]
            if not found:
                raise RehearsalError(f"{name}/{pin} drives nothing")
            return found

        def is_open(name, pin):
            net = net_of.get((name, pin))
            return net is None or all(instance == name for instance, _ in nets[net])

        # Bit 0 goes from 1 to 0, and bit 1 from 0 to 1
        high_pin = tie("revision_tie_0", "TIEHI")
        spare_low_pin = tie("revision_spare_tie_0", "TIELO")
        low_pin = tie("revision_tie_1", "TIELO")
        if not is_open("revision_spare_tie_0", spare_low_pin):
            raise RehearsalError("revision_spare_tie_0 is connected already")
        bit_0_loads = loads("revision_tie_0", high_pin)
        bit_1_loads = loads("revision_tie_1", low_pin)

        # Islands with a tie-high and two open buffers, at least the given distance from bit 1's loads
        target = components[bit_1_loads[0][0]]
        candidates = []
        for name, (master, x, y) in components.items():
            match = ISLAND_TIE.match(name)
            if not match or tie_kind(master) != "TIEHI":
                continue
            island = match.group(1)
            buffers = sorted(cell for cell, (cell_master, _, _) in components.items()
                             if cell_master.startswith("BUF") and ISLAND_CELL.match(cell)
                             and ISLAND_CELL.match(cell).group(1) == island and is_open(cell, "Y"))
            distance = (abs(x - target[1]) + abs(y - target[2])) / units
            if len(buffers) >= 2 and distance >= args.min_distance:
                candidates.append((distance, island, name, buffers[:2]))
        if not candidates:
            raise RehearsalError(f"no island with a tie-high and two open buffers lies {args.min_distance:g} um or more "
                                 f"from {bit_1_loads[0][0]}")
        distance, island, tiehi, (first, second) = min(candidates)
    except RehearsalError as error:
        print(f"rehearsal changes: FAIL {error}")
        return 1

    with open(args.def_file, "rb") as handle:
        digest = hashlib.file_digest(handle, "sha256").hexdigest()
    tiehi_net = net_of.get((tiehi, "H"))
    lines = [
        "# REVISION 0x01 to 0x02 (ID 0x4346_5202), rehearsed on release 1.3",
        f"# Written by flow/metal/rehearsal_changes.py from {args.def_file} (SHA-256 {digest[:16]})",
        "",
        "# Bit 0 from revision_tie_0 (tie-high) to the tie-low beside it",
    ]
    for instance, pin in bit_0_loads:
        lines += [f"disconnect {instance}/{pin}", f"connect {instance}/{pin} driver revision_spare_tie_0/{spare_low_pin}"]
    lines += [
        "",
        f"# Bit 1 from revision_tie_1 (tie-low) to island {island}'s tie-high, {distance:.1f} um from "
        f"{bit_1_loads[0][0]}, through two of its buffers",
    ]
    if tiehi_net is None or net_of.get((first, "A")) != tiehi_net:
        if (first, "A") in net_of:
            lines.append(f"disconnect {first}/A")
        lines.append(f"connect {first}/A driver {tiehi}/H")
    if (second, "A") in net_of:
        lines.append(f"disconnect {second}/A")
    lines.append(f"connect {second}/A driver {first}/Y")
    for instance, pin in bit_1_loads:
        lines += [f"disconnect {instance}/{pin}", f"connect {instance}/{pin} driver {second}/Y"]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"rehearsal changes: island {island}, {distance:.1f} um from {bit_1_loads[0][0]}; "
          f"{len(bit_0_loads)} and {len(bit_1_loads)} loads moved; {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
