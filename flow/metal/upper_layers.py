#!/usr/bin/env python3
"""Compares the wires and vias of the frozen layers in a changed layout's DEF with the base release's."""
import argparse
import collections
import re
import sys

STATEMENT_STARTS = {"ROUTED", "FIXED", "COVER", "NEW", "SHIELD", "NOSHIELD"}
NET_KEYWORDS = {"USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "PROPERTY", "NONDEFAULTRULE",
                "VOLTAGE", "FIXEDBUMP", "RECT", "POLYGON", "VIA"}


class LayerError(Exception):
    pass


def read_lef_vias(paths):
    vias = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise LayerError(f"{path}: {error}")
        for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.MULTILINE | re.DOTALL):
            vias[name] = set(re.findall(r"^\s*LAYER (\S+) ;", body, re.MULTILINE))
    return vias


def sections(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise LayerError(f"{path}: {error}")
    found = {}
    for name in ("VIAS", "SPECIALNETS", "NETS", "FILLS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.MULTILINE | re.DOTALL)
        if match:
            found[name] = match.group(1)
    for name in ("SPECIALNETS", "NETS"):
        if name not in found:
            raise LayerError(f"{path}: no {name} section")
    return found


def def_vias(text):
    vias = {}
    for entry in entries(text):
        name = entry[1]
        layers = set()
        for index, token in enumerate(entry):
            if token == "LAYERS":
                layers.update(entry[index + 1:index + 4])
            elif token in ("RECT", "POLYGON") and index + 1 < len(entry) and entry[index + 1] != "(":
                layers.add(entry[index + 1])
        vias[name] = layers
    return vias


def entries(text, keep=None):
    """Yields the tokens of each '- NAME ... ;' entry of a section, or only of those whose text matches keep."""
    lines = []
    for line in text.splitlines(keepends=True):
        if not lines and not line.strip():
            continue
        if not lines and not line.lstrip().startswith("- "):
            raise LayerError(f"unparsed line between entries: {line.strip()!r}")
        lines.append(line)
        if line.rstrip().endswith(";"):
            entry = "".join(lines)
            lines = []
            if keep is None or keep.search(entry):
                yield entry.split()[:-1]
    if lines:
        raise LayerError(f"entry {lines[0].split()[1]} has no end")


def expand_points(tokens):
    # A '*' repeats the previous point's coordinate
    result = []
    previous = None
    index = 0
    while index < len(tokens):
        if tokens[index] == "(":
            end = tokens.index(")", index)
            point = tokens[index + 1:end]
            if previous is not None:
                point = [previous[n] if value == "*" and n < len(previous) else value for n, value in enumerate(point)]
            if len(point) >= 2:
                previous = point
            result.append("(" + " ".join(point) + ")")
            index = end + 1
        else:
            result.append(tokens[index])
            index += 1
    return result


def statements(entry):
    """Splits a net's tokens into its routing statements, each its layer and the rest."""
    found = []
    current = None
    index = 2
    while index < len(entry):
        token = entry[index]
        if token in STATEMENT_STARTS and index + 1 < len(entry):
            if current:
                found.append(current)
            skip = 2 if token == "SHIELD" else 1  # SHIELD names the shielded net first
            current = [entry[index + skip]]
            index += skip + 1
            continue
        if token == "+" and index + 1 < len(entry) and entry[index + 1] in NET_KEYWORDS:
            if current:
                found.append(current)
                current = None
            if entry[index + 1] in ("RECT", "POLYGON", "VIA"):
                current = [entry[index + 2], entry[index + 1]] if entry[index + 1] != "VIA" else ["", "VIA"]
                index += 3
                continue
            index += 2
            continue
        if current is not None and token != "+":
            current.append(token)
        index += 1
    if current:
        found.append(current)
    return found


def frozen_shapes(path, frozen, lef_vias):
    found = sections(path)
    vias = dict(lef_vias)
    if "VIAS" in found:
        vias.update(def_vias(found["VIAS"]))
    # Only entries that name a frozen layer or a via on one are read token by token
    names = frozen | {name for name, layers in vias.items() if layers & frozen}
    keep = re.compile(r"(?<!\S)(" + "|".join(re.escape(name) for name in sorted(names)) + r")(?!\S)")
    shapes = collections.defaultdict(collections.Counter)
    for section in ("SPECIALNETS", "NETS", "FILLS"):
        if section not in found:
            continue
        for entry in entries(found[section], keep):
            if section == "FILLS":
                layer = entry[2] if entry[1] == "LAYER" else ""
                via = entry[2] if entry[1] == "VIA" else ""
                name = "fill"
                items = [[layer, *entry[3:]]] if layer else [["", via, *entry[3:]]]
            else:
                name = f"{section.lower()} {entry[1]}"
                items = statements(entry)
            for item in items:
                layers = {item[0]}
                for token in item[1:]:
                    if token in vias:
                        layers |= vias[token]
                if layers & frozen:
                    shapes[name][" ".join(expand_points(item))] += 1
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the base release's final DEF")
    parser.add_argument("--def", dest="def_file", required=True, help="the changed layout's DEF")
    parser.add_argument("--lef", action="append", default=[], help="a LEF with via definitions, once each")
    parser.add_argument("--layers", required=True, help="the frozen layers, separated by spaces")
    parser.add_argument("--report", help="the differences, one a line")
    args = parser.parse_args()
    frozen = set(args.layers.split())
    try:
        if not frozen:
            raise LayerError("no frozen layer given")
        lef_vias = read_lef_vias(args.lef)
        before = frozen_shapes(args.base, frozen, lef_vias)
        after = frozen_shapes(args.def_file, frozen, lef_vias)
    except (LayerError, ValueError) as error:
        print(f"upper layers: FAIL {error}")
        return 2
    if not before:
        print(f"upper layers: FAIL {args.base} has no wire or via on {' '.join(sorted(frozen))}")
        return 2

    differences = []
    for name in sorted(set(before) | set(after)):
        for shape, count in (before[name] - after[name]).items():
            differences.append(f"removed {name}: {shape} (x{count})")
        for shape, count in (after[name] - before[name]).items():
            differences.append(f"added {name}: {shape} (x{count})")
    total = sum(sum(counter.values()) for counter in before.values())
    if args.report:
        with open(args.report, "w") as handle:
            handle.writelines(line + "\n" for line in differences)
    for line in differences[:20]:
        print(f"upper layers: MISS {line}")
    if len(differences) > 20:
        print(f"upper layers: and {len(differences) - 20} more differences")
    verdict = "FAIL" if differences else "PASS"
    print(f"upper layers: {verdict} {len(differences)} differences in {total} statements on "
          f"{' '.join(sorted(frozen))} of {len(before)} nets, {args.def_file} against {args.base}")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
