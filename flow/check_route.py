#!/usr/bin/env python3
"""Reads the router's violation report of a routed layout and lists each violation as a miss.

Group 'notch' holds violations that the router draws between a port or fixed metal and the
die's notch, which it counts as an obstruction although no metal lies there; group 'drc'
holds all others. The report must exist and every line must parse.
"""
import argparse
import re
import sys

VIOLATION = re.compile(r"^violation type: (.+)$")
SOURCES = re.compile(r"^\tsrcs: (.*)$")
BOX = re.compile(r"^\tbbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$")


class ParseError(Exception):
    pass


def read_die(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.MULTILINE)
    area = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) )+);", text, re.MULTILINE)
    if not units or not area:
        raise ParseError(f"{path}: no UNITS or DIEAREA")
    scale = int(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", area.group(1))]
    if len(points) < 4:
        raise ParseError(f"{path}: DIEAREA has {len(points)} corners")
    return points


def inner_edges(points):
    # Edges of the outline that don't lie on its bounding box are the notch's
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    box = (min(xs), min(ys), max(xs), max(ys))
    edges = []
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        on_box = (x0 == x1 and x0 in (box[0], box[2])) or (y0 == y1 and y0 in (box[1], box[3]))
        if not on_box:
            edges.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return edges


def touches(box, edge, tolerance=0.001):
    x0, y0, x1, y1 = box
    return (x0 <= edge[2] + tolerance and x1 >= edge[0] - tolerance
            and y0 <= edge[3] + tolerance and y1 >= edge[1] - tolerance)


def read_report(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ParseError(f"report {path}: {error}")
    violations = []
    index = 0
    while index < len(lines):
        if not lines[index].strip():
            index += 1
            continue
        kind = VIOLATION.match(lines[index])
        sources = SOURCES.match(lines[index + 1]) if index + 1 < len(lines) else None
        box = BOX.match(lines[index + 2]) if index + 2 < len(lines) else None
        if not (kind and sources and box):
            raise ParseError(f"{path}:{index + 1}: unparsed line: {lines[index]!r}")
        corners = tuple(float(box.group(n)) for n in range(1, 5))
        violations.append((kind.group(1), sources.group(1), corners, box.group(5)))
        index += 3
    return violations


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True, help="the router's violation report")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed layout, for the die outline")
    arguments = parser.parse_args()
    try:
        edges = inner_edges(read_die(arguments.def_file))
        violations = read_report(arguments.report)
    except (OSError, ParseError) as error:
        print(f"check_route: {error}", file=sys.stderr)
        sys.exit(2)

    for kind, sources, box, layer in violations:
        bare = re.search(r"(^|\s)obstruction:(\s|$)", sources) is not None
        group = "notch" if bare and any(touches(box, edge) for edge in edges) else "drc"
        print(f"MISS {group}: {kind} on {layer} at ({box[0]:.3f}, {box[1]:.3f}) between {sources}")
    print(f"FIGURE route_violations {len(violations)}")
    if violations:
        print(f"check_route: {len(violations)} violations left by the router in {arguments.report}")
        sys.exit(1)
    print(f"check_route: no violation left by the router in {arguments.report}")


if __name__ == "__main__":
    main()
