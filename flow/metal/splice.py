#!/usr/bin/env python3
"""Splices the changed nets' wiring from the routing session into the patched DEF and counts the rerouted nets."""
import argparse
import re
import sys
import tomllib

CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
VIOLATION = re.compile(r"^violation type: (.+)$")
SOURCES = re.compile(r"^\tsrcs: (.*)$")
BOX = re.compile(r"^\tbbox = \(.*\) on Layer (\S+)$")


class SpliceError(Exception):
    pass


def net_blocks(path):
    """Returns the DEF's lines and, for each net of its NETS section, its first and last line."""
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise SpliceError(f"{path}: {error}")
    blocks = {}
    start = next((index for index, line in enumerate(lines) if line.startswith("NETS ")), None)
    if start is None:
        raise SpliceError(f"{path}: no NETS section")
    index = start + 1
    while index < len(lines) and not lines[index].startswith("END NETS"):
        first = lines[index]
        if not first.startswith("    - "):
            raise SpliceError(f"{path}:{index + 1}: unparsed line in NETS: {first.rstrip()!r}")
        name = first.split()[1]
        end = index
        while not lines[end].rstrip().endswith(";"):
            end += 1
            if end >= len(lines) or lines[end].startswith("END NETS"):
                raise SpliceError(f"{path}: net {name} has no end")
        if name in blocks:
            raise SpliceError(f"{path}: net {name} stands twice")
        blocks[name] = (index, end)
        index = end + 1
    if index >= len(lines):
        raise SpliceError(f"{path}: no END NETS")
    return lines, blocks


def components(lines, path):
    start = next((index for index, line in enumerate(lines) if line.startswith("COMPONENTS ")), None)
    if start is None:
        raise SpliceError(f"{path}: no COMPONENTS section")
    found = {}
    for line in lines[start + 1:]:
        if line.startswith("END COMPONENTS"):
            return found
        fields = line.split()
        if len(fields) < 3 or fields[0] != "-":
            raise SpliceError(f"{path}: unparsed component: {line.strip()!r}")
        found[fields[1]] = " ".join(fields[2:]).rstrip(" ;")
    raise SpliceError(f"{path}: no END COMPONENTS")


def split_block(lines, span):
    text = "".join(lines[span[0]:span[1] + 1])
    head, _, route = text.partition("+ ROUTED")
    return frozenset(CONNECTION.findall(head)), " ".join(route.split())


def changed_violations(path, changed):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise SpliceError(f"route violations {path}: {error}")
    found = []
    others = 0
    index = 0
    while index < len(lines):
        if not lines[index].strip():
            index += 1
            continue
        kind = VIOLATION.match(lines[index])
        sources = SOURCES.match(lines[index + 1]) if index + 1 < len(lines) else None
        box = BOX.match(lines[index + 2]) if index + 2 < len(lines) else None
        if not (kind and sources and box):
            raise SpliceError(f"{path}:{index + 1}: unparsed line: {lines[index]!r}")
        nets = {source[4:] for source in sources.group(1).split() if source.startswith("net:")}
        if nets & changed:
            found.append(f"{kind.group(1)} on {box.group(1)}: {sources.group(1)}")
        else:
            others += 1
        index += 3
    return found, others


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the base release's final DEF")
    parser.add_argument("--patched", required=True, help="the patched DEF, with the changed nets unrouted")
    parser.add_argument("--routed", required=True, help="the routing session's DEF")
    parser.add_argument("--changed", required=True, help="the changed nets, one a line")
    parser.add_argument("--drc", required=True, help="the routing session's violation report")
    parser.add_argument("--max-rerouted", type=int, required=True, help="bound on the rerouted nets")
    parser.add_argument("--config", help="the change's sign-off configuration, whose bound must be the same")
    parser.add_argument("--out", required=True, help="the spliced DEF")
    parser.add_argument("--report", required=True, help="the rerouted nets and their count")
    args = parser.parse_args()

    try:
        if args.config:
            try:
                with open(args.config, "rb") as handle:
                    goals = tomllib.load(handle).get("goal", [])
            except (OSError, tomllib.TOMLDecodeError) as error:
                raise SpliceError(f"{args.config}: {error}")
            bounds = [goal.get("max") for goal in goals if goal.get("figure") == "nets_rerouted"]
            if bounds != [args.max_rerouted]:
                raise SpliceError(f"{args.config} bounds nets_rerouted by {bounds or 'nothing'}, "
                                  f"and the change's settings by {args.max_rerouted}")
        with open(args.changed) as handle:
            changed = {line.strip() for line in handle if line.strip()}
        if not changed:
            raise SpliceError(f"{args.changed}: no changed net")

        # Violations of the changed nets
        violations, held_violations = changed_violations(args.drc, changed)
        for violation in violations:
            print(f"metal splice: MISS route violation {violation}")

        # Splice
        patched_lines, patched = net_blocks(args.patched)
        routed_lines, routed = net_blocks(args.routed)
        replacements = {}
        for name in sorted(changed):
            if name not in patched or name not in routed:
                raise SpliceError(f"changed net {name} is missing from the {'patched' if name not in patched else 'routed'} DEF")
            patched_pins, _ = split_block(patched_lines, patched[name])
            routed_pins, _ = split_block(routed_lines, routed[name])
            if patched_pins != routed_pins:
                raise SpliceError(f"the routing session changed the pins of {name}: "
                                  f"{sorted(patched_pins ^ routed_pins)[:6]}")
            replacements[patched[name][0]] = (patched[name][1], routed_lines[routed[name][0]:routed[name][1] + 1])
        spliced = []
        index = 0
        while index < len(patched_lines):
            if index in replacements:
                end, block = replacements[index]
                spliced.extend(block)
                index = end + 1
            else:
                spliced.append(patched_lines[index])
                index += 1
        with open(args.out, "w") as handle:
            handle.writelines(spliced)

        # Rerouted nets and cells, against the base release
        spliced_lines, spliced_blocks = net_blocks(args.out)
        base_lines, base = net_blocks(args.base)
        base_cells = components(base_lines, args.base)
        spliced_cells = components(spliced_lines, args.out)
        moved_cells = sorted(name for name in set(base_cells) | set(spliced_cells)
                             if base_cells.get(name) != spliced_cells.get(name))
        rerouted = []
        stray = []
        for name in sorted(set(base) | set(spliced_blocks)):
            before = split_block(base_lines, base[name]) if name in base else (frozenset(), "")
            after = split_block(spliced_lines, spliced_blocks[name]) if name in spliced_blocks else (frozenset(), "")
            if before == after:
                continue
            if name not in changed:
                stray.append(name)
            elif before[1] != after[1]:
                rerouted.append(name)
    except SpliceError as error:
        print(f"metal splice: FAIL {error}")
        return 2

    with open(args.report, "w") as handle:
        handle.write(f"nets_rerouted {len(rerouted)}\n")
        handle.write(f"max_rerouted {args.max_rerouted}\n")
        for name in rerouted:
            handle.write(f"rerouted {name}\n")
        for name in sorted(changed - set(rerouted)):
            handle.write(f"unchanged_route {name}\n")
    print(f"metal splice: {len(changed)} changed nets, {len(rerouted)} rerouted (bound {args.max_rerouted}); "
          f"{held_violations} route violations lie on held nets alone; "
          f"{len(base_cells) - len(moved_cells)} of {len(base_cells)} cells as in the base")
    status = 0
    for name in moved_cells[:20]:
        print(f"metal splice: MISS cell {name} differs from the base release: "
              f"{base_cells.get(name, 'none')} against {spliced_cells.get(name, 'none')}")
        status = 1
    for name in stray:
        print(f"metal splice: MISS {name} differs from the base release but is no changed net")
        status = 1
    if len(rerouted) > args.max_rerouted:
        print(f"metal splice: MISS {len(rerouted)} rerouted nets exceed the bound of {args.max_rerouted}")
        status = 1
    if violations:
        status = 1
    print(f"metal splice: {'FAIL' if status else 'PASS'} {args.out}")
    return status


if __name__ == "__main__":
    sys.exit(main())
