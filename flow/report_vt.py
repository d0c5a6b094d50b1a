#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import re
import sys
from collections import Counter

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
CELL_NAME = re.compile(r"^([A-Za-z0-9]+)_ASAP7_75t_(SL|L|R)$")

# Physical cells carry no logic and stay out of the share, in netlists and DEF alike
PHYSICAL_PREFIXES = {"FILLER": "fill", "TAPCELL": "tap", "DECAP": "decap"}

DEFAULT_MACROS = ["fakeram7_*"]
DEFAULT_LIMIT_PCT = 25.0

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<directive>`[A-Za-z_]+)
  | (?P<number>[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9][0-9_]*(\.[0-9]+)?)
  | (?P<string>"[^"\n]*")
  | (?P<symbol>[()\[\]{}:;,.#=+\-*/~&|^!<>?@%])
""", re.VERBOSE)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "logic", "tri", "wand", "wor",
                "supply0", "supply1", "assign", "parameter", "localparam", "specparam", "defparam"}


class InputError(Exception):
    pass


def open_text(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


# VERILOG

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.DOTALL)
    return re.sub(r"//[^\n]*", "", text)


def verilog_statements(path):
    with open_text(path) as handle:
        text = strip_comments(handle.read())
    statement = []
    line = 1
    start = 1
    position = 0
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            raise InputError(f"{path}:{line}: unexpected character {text[position]!r}")
        kind = match.lastgroup
        token = match.group(0)
        position = match.end()
        if kind == "space":
            line += token.count("\n")
            continue
        if kind == "directive":
            # Compiler directives run to the end of their line
            end = text.find("\n", position)
            position = len(text) if end < 0 else end
            continue
        if not statement:
            start = line
        if kind == "name" and token == "endmodule":
            if statement:
                raise InputError(f"{path}:{start}: statement without ';' before endmodule")
            yield start, ["endmodule"]
            continue
        if token == ";":
            yield start, statement
            statement = []
            continue
        statement.append(token)
    if statement:
        raise InputError(f"{path}:{start}: file ends inside a statement")


def read_verilog(path):
    modules = {}
    current = None
    for line, tokens in verilog_statements(path):
        head = tokens[0]
        if head == "module":
            if current is not None:
                raise InputError(f"{path}:{line}: module inside module {current}")
            if len(tokens) < 2:
                raise InputError(f"{path}:{line}: module without a name")
            current = tokens[1]
            modules[current] = Counter()
            continue
        if head == "endmodule":
            if current is None:
                raise InputError(f"{path}:{line}: endmodule without module")
            current = None
            continue
        if current is None:
            raise InputError(f"{path}:{line}: statement outside a module: {' '.join(tokens[:4])}")
        if head in DECLARATIONS:
            continue
        index = 1
        if len(tokens) > 1 and tokens[1] == "#":
            index = skip_group(tokens, 2, path, line)
        if index + 1 < len(tokens) and is_identifier(tokens[index]) and tokens[index + 1] == "(" and tokens[-1] == ")":
            if not is_identifier(head):
                raise InputError(f"{path}:{line}: cannot read instance of {head}")
            modules[current][head] += 1
            continue
        raise InputError(f"{path}:{line}: unrecognised statement: {' '.join(tokens[:6])}")
    if current is not None:
        raise InputError(f"{path}: module {current} has no endmodule")
    if not modules:
        raise InputError(f"{path}: no module found")
    return modules


def is_identifier(token):
    return token[0] == "\\" or re.match(r"[A-Za-z_]", token) is not None


def skip_group(tokens, index, path, line):
    if index >= len(tokens) or tokens[index] != "(":
        raise InputError(f"{path}:{line}: parameter list without '('")
    depth = 0
    while index < len(tokens):
        if tokens[index] == "(":
            depth += 1
        elif tokens[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise InputError(f"{path}:{line}: unbalanced parameter list")


def flatten(modules, top):
    cells = Counter()
    stack = []

    def walk(name, count):
        if name in stack:
            raise InputError(f"module {name} instantiates itself")
        stack.append(name)
        for child, child_count in modules[name].items():
            if child in modules:
                walk(child, count * child_count)
            else:
                cells[child] += count * child_count
        stack.pop()

    walk(top, 1)
    return cells


def netlist_cells(path, top):
    modules = read_verilog(path)
    if top is None:
        instantiated = {child for children in modules.values() for child in children}
        tops = [name for name in modules if name not in instantiated]
        if len(tops) != 1:
            raise InputError(f"{path}: {len(tops)} top modules ({' '.join(tops)}); name one with --top")
        top = tops[0]
    if top not in modules:
        raise InputError(f"{path}: no module {top}")
    return flatten(modules, top)


# DEF

def def_cells(path):
    cells = Counter()
    declared = None
    found = 0
    with open_text(path) as handle:
        words = iter(handle.read().split())
    for word in words:
        if word == "COMPONENTS":
            declared = int(next(words))
            break
    if declared is None:
        raise InputError(f"{path}: no COMPONENTS section")
    entry = []
    for word in words:
        if word == "END":
            if entry:
                raise InputError(f"{path}: COMPONENTS ends inside an entry")
            break
        entry.append(word)
        if word == ";":
            if len(entry) < 3 or entry[0] != "-":
                if entry == [";"]:
                    entry = []
                    continue
                raise InputError(f"{path}: cannot read component entry: {' '.join(entry[:4])}")
            cells[entry[2]] += 1
            found += 1
            entry = []
    else:
        raise InputError(f"{path}: COMPONENTS has no END")
    if found != declared:
        raise InputError(f"{path}: COMPONENTS declares {declared} entries and holds {found}")
    return cells


# CLASSIFICATION

def classify(cells, macro_patterns):
    flavours = Counter()
    excluded = Counter()
    unknown = []
    for name, count in cells.items():
        prefix = next((kind for start, kind in PHYSICAL_PREFIXES.items() if name.startswith(start)), None)
        if prefix and CELL_NAME.match(name):
            excluded[prefix] += count
        elif any(fnmatch.fnmatchcase(name, pattern) for pattern in macro_patterns):
            excluded["macro"] += count
        elif match := CELL_NAME.match(name):
            flavours[match.group(2)] += count
        else:
            unknown.append(name)
    return flavours, excluded, unknown


def main():
    parser = argparse.ArgumentParser(description="Standard cells by threshold flavour, and the SLVT share")
    parser.add_argument("layout", help="Verilog netlist (.v, .v.gz) or DEF (.def, .def.gz)")
    parser.add_argument("--top", help="top module of a netlist with several")
    parser.add_argument("--macro", action="append", help=f"macro master pattern (default {' '.join(DEFAULT_MACROS)})")
    parser.add_argument("--max-slvt-pct", type=float, default=DEFAULT_LIMIT_PCT)
    arguments = parser.parse_args()

    name = arguments.layout.removesuffix(".gz")
    try:
        if name.endswith(".def"):
            cells = def_cells(arguments.layout)
        elif name.endswith((".v", ".sv")):
            cells = netlist_cells(arguments.layout, arguments.top)
        else:
            raise InputError(f"{arguments.layout}: neither a netlist (.v) nor a DEF (.def)")
    except (InputError, ValueError, StopIteration) as error:
        print(f"report_vt: ERROR {error}")
        return 2

    flavours, excluded, unknown = classify(cells, arguments.macro or DEFAULT_MACROS)
    if unknown:
        for cell in sorted(unknown):
            print(f"report_vt: ERROR no threshold flavour for {cells[cell]} instances of {cell}")
        return 2
    total = sum(flavours.values())
    if total == 0:
        print(f"report_vt: ERROR no standard cells in {arguments.layout}")
        return 2

    print(f"layout {arguments.layout}")
    for suffix, label in FLAVOURS.items():
        print(f"{label:<6} {flavours[suffix]:>8} {100.0 * flavours[suffix] / total:6.2f} %")
    print(f"{'cells':<6} {total:>8}")
    print("excluded " + " ".join(f"{kind} {excluded[kind]}" for kind in ["macro", "fill", "tap", "decap"]))
    share = 100.0 * flavours["SL"] / total
    if share > arguments.max_slvt_pct:
        print(f"report_vt: FAIL SLVT share {share:.2f} % over {arguments.max_slvt_pct:g} %")
        return 1
    print(f"report_vt: PASS SLVT share {share:.2f} % within {arguments.max_slvt_pct:g} %")
    return 0


if __name__ == "__main__":
    sys.exit(main())
