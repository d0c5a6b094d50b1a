#!/usr/bin/env python3
import argparse
import os
import re
import sys

import numpy as np

DBU = 1000
ROW_HEIGHT = 270
BIN = 1000  # coverage grid, 1 um


def fail(message):
    sys.exit(f"spare islands: {message}")


def setting(name):
    value = os.environ.get(name, "").strip()
    if not value:
        fail(f"{name} is not set")
    return value


def parse_mix(text):
    mix = []
    for entry in text.split():
        parts = entry.split(":")
        if len(parts) != 3 or not parts[2].isdigit():
            fail(f"mix entry {entry} is not kind:master:count")
        mix.append((parts[0], parts[1], int(parts[2])))
    return mix


# LIBRARY

def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        in_pin = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"width": 0, "height": 0, "class": ""}
                elif name is None:
                    continue
                elif words[0] == "PIN":
                    in_pin = True
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                    in_pin = False
                elif words[0] == "SIZE":
                    masters[name]["width"] = round(float(words[1]) * DBU)
                    masters[name]["height"] = round(float(words[3]) * DBU)
                elif words[0] == "CLASS" and not in_pin:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
    return masters


# LAYOUT

def read_def(path, masters):
    die = []
    rows = []
    regions = []
    cells = []
    with open(path) as handle:
        section = None
        statement = ""
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("DIEAREA"):
                    numbers = [int(t) for t in re.findall(r"-?\d+", text)]
                    die = list(zip(numbers[0::2], numbers[1::2]))
                elif text.startswith("ROW "):
                    words = text.split()
                    x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                    rows.append((x, y, x + count * step, y + ROW_HEIGHT))
                elif text.startswith("REGIONS "):
                    section = "REGIONS"
                elif text.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                elif text.startswith("NETS ") or text.startswith("SPECIALNETS "):
                    break
                continue
            if text.startswith("END " + section):
                if section == "COMPONENTS":
                    break
                section = None
                continue
            statement += " " + text
            if not text.endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if section == "REGIONS":
                numbers = [int(t) for t in re.findall(r"-?\d+", " ".join(words[2:]))]
                for index in range(0, len(numbers) - 3, 4):
                    x0, y0, x1, y1 = numbers[index:index + 4]
                    regions.append((words[1], (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
                continue
            name, master = words[1], words[2]
            if master not in masters:
                fail(f"{name} is a {master}, which no LEF gives")
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                    x, y = int(words[index + 2]), int(words[index + 3])
                    orient = words[index + 5]
                    width, height = masters[master]["width"], masters[master]["height"]
                    if orient in ("W", "E", "FW", "FE"):
                        width, height = height, width
                    cells.append((name.replace("\\", ""), master, (x, y, x + width, y + height)))
                    break
    if len(die) < 2 or not rows:
        fail(f"{path} has no die area or no rows")
    return die, rows, regions, cells


def is_fill(master):
    return re.match(r"^(FILLER|DECAP)", master) is not None


def is_tap(master):
    return master.startswith("TAPCELL")


def unit_of(name):
    head = name.split(".")[0]
    return head if head.startswith("u_") else None


# GRIDS

def to_bin(value):
    return int(value // BIN)


def diamond(radius):
    size = 2 * radius + 1
    offsets = np.abs(np.arange(size) - radius)
    return (offsets[:, None] + offsets[None, :] <= radius).astype(float)


class Convolver:
    """Sums of a grid over a Manhattan diamond around every bin, by FFT."""

    def __init__(self, shape, radius):
        self.shape = shape
        self.radius = radius
        self.size = (1 << int(np.ceil(np.log2(shape[0] + 2 * radius + 1))),
                     1 << int(np.ceil(np.log2(shape[1] + 2 * radius + 1))))
        kernel = np.zeros(self.size)
        kernel[:2 * radius + 1, :2 * radius + 1] = diamond(radius)
        self.kernel = np.fft.rfft2(kernel)

    def __call__(self, grid):
        padded = np.zeros(self.size)
        padded[:grid.shape[0], :grid.shape[1]] = grid
        full = np.fft.irfft2(np.fft.rfft2(padded) * self.kernel, self.size)
        r = self.radius
        return np.rint(full[r:r + self.shape[0], r:r + self.shape[1]] * 1e6) / 1e6


def reach_mask(shape, x, y, radius):
    xs = np.abs(np.arange(shape[0]) - x)[:, None]
    ys = np.abs(np.arange(shape[1]) - y)[None, :]
    return xs + ys <= radius


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


# MEASURE
# Reach of the placed spares: every function cell's distance to the nearest island cell, and the
# spare flops and gates within the reach of each unit's cells

def nearest_distances(points, targets, chunk=2000):
    best = np.empty(len(points))
    for start in range(0, len(points), chunk):
        block = points[start:start + chunk]
        distance = (np.abs(block[:, None, 0] - targets[None, :, 0])
                    + np.abs(block[:, None, 1] - targets[None, :, 1]))
        best[start:start + chunk] = distance.min(axis=1)
    return best


def measure(args, masters):
    reach = float(setting("SPARE_REACH")) * DBU
    _, _, _, cells = read_def(args.def_file, masters)
    spare_pattern = re.compile(r"^spare_(\d+)_([a-z0-9]+)")
    function, spares, units = [], [], []
    area = {}
    for name, master, box in cells:
        if masters[master]["class"].startswith("BLOCK") or is_tap(master) or is_fill(master):
            continue
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if name.startswith("spare_"):
            match = spare_pattern.match(name)
            kind = match.group(2) if match else name.split("_")[1]
            area[kind] = area.get(kind, 0) + (box[2] - box[0]) * (box[3] - box[1])
            if match:
                spares.append((centre, kind))
            continue
        function.append(centre)
        units.append(unit_of(name) or "")
    if not spares:
        fail(f"{args.def_file} holds no island cell")
    points = np.array(function)
    targets = np.array([c for c, _ in spares])
    distance = nearest_distances(points, targets)
    names = [n for n, m, b in cells if not (masters[m]["class"].startswith("BLOCK") or is_tap(m) or is_fill(m)
                                            or n.startswith("spare_"))]
    lines = [f"spare reach, {args.def_file}",
             f"function cells {len(function)}, island cells {len(spares)}, reach {reach / DBU:g} um",
             f"worst distance to an island cell {distance.max() / DBU:.2f} um ({names[int(distance.argmax())]})",
             f"cells beyond the reach {int((distance > reach).sum())}", "",
             "kind      area_um2"]
    for kind in sorted(area):
        lines.append(f"{kind:9s} {area[kind] / DBU ** 2:8.2f}")
    lines.append(f"{'all':9s} {sum(area.values()) / DBU ** 2:8.2f}")
    lines += ["", "unit                  cells  flops  gates  islands"]
    flops = np.array([kind == "flop" for _, kind in spares])
    gates = np.array([kind not in ("flop", "tiehi", "tielo") for _, kind in spares])
    island_of = np.array([int(spare_pattern.match(n).group(1)) for n, _, _ in cells if spare_pattern.match(n)])
    unit_array = np.array(units)
    misses = 0
    for unit in sorted(set(units) - {""}):
        unit_points = points[unit_array == unit]
        near = nearest_distances(targets, unit_points) <= reach
        count_flops, count_gates = int((near & flops).sum()), int((near & gates).sum())
        lines.append(f"{unit:20s} {len(unit_points):6d} {count_flops:6d} {count_gates:6d} {len(set(island_of[near])):8d}")
        misses += count_flops < 8 or count_gates < 40
    lines += ["", "cells beyond the reach, distance in um"]
    for index in np.argsort(-distance):
        if distance[index] <= reach:
            break
        lines.append(f"{names[index]}\t{distance[index] / DBU:.2f}")
    with open(args.measure, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:4 + len(area) + 4]))
    print(f"spare reach: {misses} units below 8 spare flops or 40 spare gates within the reach")


def main():
    parser = argparse.ArgumentParser(description="Plan the spare cell islands of an ECO")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", help="islands planned on the DEF")
    parser.add_argument("--far", help="list of function cells out of reach, with their distance")
    parser.add_argument("--measure", help="report of the reach of the spares placed in the DEF")
    args = parser.parse_args()
    if bool(args.out) == bool(args.measure):
        fail("give either --out or --measure")
    if args.measure:
        measure(args, read_lefs(args.lef))
        return

    reach = float(setting("SPARE_REACH"))
    plan_reach = int(float(setting("SPARE_PLAN_REACH")))
    spread = int(float(setting("SPARE_SPREAD")))
    halo = round(float(setting("SPARE_HALO")) * DBU)
    channel_width = round(float(setting("SPARE_CHANNEL_WIDTH")) * DBU)
    cells_per_island = int(setting("SPARE_CELLS_PER_ISLAND"))
    unit_islands = int(setting("SPARE_UNIT_ISLANDS"))
    mix = parse_mix(setting("SPARE_MIX"))

    masters = read_lefs(args.lef)
    for kind, master, count in mix:
        if master not in masters:
            fail(f"{master} of the island mix is in no LEF")
    island_area = sum(masters[m]["width"] * masters[m]["height"] * n for _, m, n in mix)
    die, rows, regions, cells = read_def(args.def_file, masters)

    width = max(x for x, _ in die)
    height = max(y for _, y in die)
    shape = (to_bin(width) + 1, to_bin(height) + 1)

    # KEEP-OUTS
    # Macro halos and the ports' register regions
    macros = [(n, box) for n, m, box in cells if masters[m]["class"].startswith("BLOCK")]
    keepouts = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for _, b in macros]
    keepouts += [box for _, box in regions]

    # FREE SITES AND FUNCTION CELLS
    free = np.zeros(shape)
    function = np.zeros(shape)
    unit_cells = {}
    function_cells = []
    for name, master, box in cells:
        if masters[master]["class"].startswith("BLOCK") or is_tap(master):
            continue
        cx, cy = (box[0] + box[2]) // 2, (box[1] + box[3]) // 2
        if is_fill(master):
            if not any(overlaps(box, k) for k in keepouts):
                free[to_bin(cx), to_bin(cy)] += (box[2] - box[0]) * (box[3] - box[1])
            continue
        if name.startswith("spare_"):
            fail(f"{name} is already in the layout")
        function[to_bin(cx), to_bin(cy)] += 1
        function_cells.append((name, cx, cy))
        unit = unit_of(name)
        if unit:
            unit_cells.setdefault(unit, []).append((to_bin(cx), to_bin(cy)))
    print(f"spare islands: {len(function_cells)} function cells, {len(macros)} macros, "
          f"island of {sum(n for _, _, n in mix)} cells and {island_area / DBU ** 2:.2f} um2")

    # CANDIDATE CENTRES
    # A centre needs free sites for about twice the island within its spread, so that the
    # island stays compact whatever the sites' shapes.
    free_near = Convolver(shape, spread)(free)
    valid = free_near >= 2 * island_area
    for box in keepouts:
        x0, y0 = max(to_bin(box[0]), 0), max(to_bin(box[1]), 0)
        valid[x0:to_bin(box[2]) + 1, y0:to_bin(box[3]) + 1] = False
    print(f"spare islands: {int(valid.sum())} candidate centres of {shape[0] * shape[1]} bins")

    reach_sum = Convolver(shape, plan_reach)
    islands = []

    def add(x, y, reason):
        islands.append((x, y, reason))

    # COVERAGE
    # A lattice whose reach diamonds tile the plane, every point moved to the nearest centre with
    # free sites, at the offset that needs the fewest islands. A greedy cover then takes what the
    # lattice leaves, mostly cells between macros and at the core's edges.
    valid_points = np.argwhere(valid)
    pitch = 2 * plan_reach

    def lattice(offset_u, offset_v):
        chosen = []
        for u in range(offset_u - pitch, shape[0] + shape[1] + pitch, pitch):
            for v in range(offset_v - shape[1] - pitch, shape[0] + pitch, pitch):
                if (u + v) % 2:
                    continue
                x, y = (u + v) // 2, (u - v) // 2
                if not (-plan_reach < x < shape[0] + plan_reach and -plan_reach < y < shape[1] + plan_reach):
                    continue
                distance = np.abs(valid_points[:, 0] - x) + np.abs(valid_points[:, 1] - y)
                best = int(np.argmin(distance))
                if distance[best] > plan_reach // 2:
                    continue
                px, py = valid_points[best]
                if not chosen or (px, py) not in chosen:
                    chosen.append((int(px), int(py)))
        uncovered = function.copy()
        kept = []
        for x, y in chosen:
            mask = reach_mask(shape, x, y, plan_reach)
            if uncovered[mask].sum() > 0:
                kept.append((x, y))
                uncovered[mask] = 0
        extra = []
        while uncovered.sum() > 0:
            score = np.where(valid, reach_sum(uncovered), -1)
            x, y = np.unravel_index(np.argmax(score), shape)
            if score[x, y] <= 0:
                break
            extra.append((int(x), int(y)))
            uncovered[reach_mask(shape, x, y, plan_reach)] = 0
        return kept, extra

    best = None
    step = max(pitch // 4, 1)
    for offset_u in range(0, pitch, step):
        for offset_v in range(0, pitch, step):
            kept, extra = lattice(offset_u, offset_v)
            if best is None or len(kept) + len(extra) < len(best[0]) + len(best[1]):
                best = (kept, extra)
    for x, y in best[0]:
        add(x, y, "lattice")
    for x, y in best[1]:
        add(x, y, "cover")

    # DENSITY
    # Further islands go where the cells per reaching island are highest, so denser units get more
    reached = np.zeros(shape)
    for x, y, _ in islands:
        reached[reach_mask(shape, x, y, plan_reach)] += 1
    target = -(-len(function_cells) // cells_per_island)
    while len(islands) < target:
        score = np.where(valid, reach_sum(function / (1.0 + reached)), -1)
        x, y = np.unravel_index(np.argmax(score), shape)
        add(x, y, "density")
        reached[reach_mask(shape, x, y, plan_reach)] += 1

    # UNITS
    # Each unit reaches its share of islands within the reach, wherever its cells stand
    reach_bins = int(reach)
    for unit in sorted(unit_cells):
        points = unit_cells[unit]
        region = np.zeros(shape)
        for x, y in points:
            region[x, y] += 1
        near = Convolver(shape, reach_bins)(region) > 0
        while sum(1 for x, y, _ in islands if near[x, y]) < unit_islands:
            score = np.where(valid & near, reach_sum(region), -1)
            x, y = np.unravel_index(np.argmax(score), shape)
            if score[x, y] < 0:
                print(f"spare islands: {unit} has no free centre within {reach:g} um")
                break
            add(x, y, "unit")

    # KIND AND UNIT OF EACH ISLAND
    # A channel island has macros within the channel width on both sides of it
    def kind_of(x, y):
        px, py = x * BIN + BIN // 2, y * BIN + BIN // 2
        west = east = south = north = False
        for box in keepouts[:len(macros)]:
            if box[1] <= py <= box[3]:
                west |= 0 <= px - box[2] <= channel_width
                east |= 0 <= box[0] - px <= channel_width
            if box[0] <= px <= box[2]:
                south |= 0 <= py - box[3] <= channel_width
                north |= 0 <= box[1] - py <= channel_width
        return "channel" if (west and east) or (south and north) else "core"

    unit_grid = {}
    for unit, points in unit_cells.items():
        grid = np.zeros(shape)
        for x, y in points:
            grid[x, y] += 1
        unit_grid[unit] = reach_sum(grid)

    function_reach = reach_sum(function)
    with open(args.out, "w") as handle:
        handle.write("island\tx\ty\tkind\tunit\treason\tcells_reached\n")
        for index, (x, y, reason) in enumerate(islands):
            unit = max(unit_grid, key=lambda u: unit_grid[u][x, y])
            handle.write(f"{index}\t{(x * BIN + BIN // 2) / DBU:.3f}\t{(y * BIN + BIN // 2) / DBU:.3f}\t"
                         f"{kind_of(x, y)}\t{unit}\t{reason}\t{int(function_reach[x, y])}\n")

    # OUT OF REACH
    centres = np.array([(x * BIN + BIN // 2, y * BIN + BIN // 2) for x, y, _ in islands])
    far = []
    for name, cx, cy in function_cells:
        distance = np.min(np.abs(centres[:, 0] - cx) + np.abs(centres[:, 1] - cy)) / DBU
        if distance > plan_reach:
            far.append((distance, name))
    far.sort(reverse=True)
    if args.far:
        with open(args.far, "w") as handle:
            for distance, name in far:
                handle.write(f"{name}\t{distance:.2f}\n")
    kinds = [kind_of(x, y) for x, y, _ in islands]
    print(f"spare islands: {len(islands)} islands ({sum(1 for i in islands if i[2] == 'lattice')} on the lattice, "
          f"{sum(1 for i in islands if i[2] == 'cover')} to cover the rest, "
          f"{sum(1 for i in islands if i[2] == 'density')} for density, {sum(1 for i in islands if i[2] == 'unit')} for units), "
          f"{kinds.count('core')} core and {kinds.count('channel')} channel; "
          f"{len(far)} cells beyond {plan_reach} um of a centre"
          + (f", the farthest {far[0][1]} at {far[0][0]:.1f} um" if far else ""))


if __name__ == "__main__":
    main()
