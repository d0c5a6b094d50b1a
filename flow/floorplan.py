#!/usr/bin/env python3
import argparse
import glob
import math
import os
import re
import sys

DBU = 1000
SITE_WIDTH = 54
ROW_HEIGHT = 270
ASPECT = 1.3
M4_OFFSET, M4_PITCH = 12, 48
M5_OFFSET, M5_PITCH = 12, 48
PIN_WIDTH, PIN_LENGTH = 24, 84
CORE_MARGIN = 4 * ROW_HEIGHT

# Channels in front of macro pin edges, in um
STATE_CHANNEL = 14.04
BUFFER_CHANNEL = 12.96
HISTORY_CHANNEL = 14.04
# Stacked macros keep this gap: a pin at a macro's bottom edge can't be reached beside the
# obstruction of a macro abutting it from below
STACK_GAP = 0.96

# Keep-outs, in um
HISTORY_A_WEST = 36.0
HISTORY_B_SOUTH = 27.0
PIN_CORNER_CLEARANCE = 2.0
SOUTH_PIN_MARGIN = 8.0

WEST_MIDDLE_PITCH = 10
NOTCH_PITCH = 20

APB_PORTS = ["pclk", "presetn", "paddr", "psel", "penable", "pwrite", "pwdata", "prdata", "pready", "pslverr"]
SCAN_PORTS = ["scan_en", "scan_in", "scan_out"]


def fail(message):
    sys.exit(f"floorplan: {message}")


def um(value):
    return value / DBU


def snap_down(value, pitch, offset=0):
    return (value - offset) // pitch * pitch + offset


def snap_up(value, pitch, offset=0):
    return -((offset - value) // pitch) * pitch + offset


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


# NETLIST

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "logic", "assign", "supply0", "supply1",
            "tri", "parameter", "localparam", "defparam", "genvar"}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"(?m)(?<!\\)//.*$", "", text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.instances = []


def declaration(module, tokens):
    direction = tokens[0]
    rest = [t for t in tokens[1:] if t not in ("wire", "reg", "logic", "signed")]
    width = 1
    if rest and rest[0] == "[":
        close = rest.index("]")
        bounds = "".join(rest[1:close]).split(":")
        try:
            width = abs(int(bounds[0]) - int(bounds[1])) + 1
        except (ValueError, IndexError):
            fail(f"cannot read the range of port declaration {' '.join(tokens)}")
        msb, lsb = int(bounds[0]), int(bounds[1])
        rest = rest[close + 1:]
    else:
        msb = lsb = None
    for name in [t for t in rest if t != ","]:
        name = name.lstrip("\\")
        module.ports[name] = (direction, width, msb, lsb)
        if name not in module.port_order:
            module.port_order.append(name)


def parse_verilog(path):
    try:
        with open(path) as handle:
            text = strip_comments(handle.read())
    except OSError as error:
        fail(f"cannot read netlist {path}: {error}")
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.S):
        module = Module(match.group(1).lstrip("\\"))
        body = match.group(2)
        header_end = body.find(";")
        header = TOKEN.findall(body[:header_end])
        if any(t in ("input", "output", "inout") for t in header):
            groups, current = [], []
            for token in header[1:-1] if header and header[0] == "(" else header:
                if token in ("input", "output", "inout") and current:
                    groups.append(current)
                    current = []
                current.append(token)
            groups.append(current)
            for group in groups:
                cut = [t for t in group]
                while cut and cut[-1] in (",", ")"):
                    cut.pop()
                if cut and cut[0] in ("input", "output", "inout"):
                    declaration(module, cut)
        for statement in body[header_end + 1:].split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            if tokens[0] in ("input", "output", "inout"):
                declaration(module, tokens)
                continue
            if tokens[0] in KEYWORDS:
                continue
            master = tokens[0].lstrip("\\")
            position = 1
            if len(tokens) > 1 and tokens[1] == "#":
                depth = 0
                for position in range(2, len(tokens)):
                    depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                    if depth == 0:
                        break
                position += 1
            if position + 1 >= len(tokens) or tokens[position + 1] != "(":
                fail(f"cannot parse statement in module {module.name}: {statement.strip()[:80]}")
            module.instances.append((master, tokens[position].lstrip("\\")))
        modules[module.name] = module
    if not modules:
        fail(f"no module in {path}")
    return modules


def flatten(modules, top):
    leaves = []

    def walk(module, prefix):
        for master, name in module.instances:
            path = f"{prefix}/{name}" if prefix else name
            if master in modules:
                walk(modules[master], path)
            else:
                leaves.append((master, path))

    walk(modules[top], "")
    return leaves


def find_top(modules, requested):
    if requested:
        if requested not in modules:
            fail(f"top module {requested} is not in the netlist")
        return requested
    used = {master for module in modules.values() for master, _ in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        fail(f"cannot tell the top module among {tops}; give --top")
    return tops[0]


def def_name(path):
    return re.sub(r"([\[\]])", r"\\\1", path)


# LIBRARY

def read_sizes(lef_files):
    sizes, classes = {}, {}
    for path in lef_files:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (round(float(words[1]) * DBU), round(float(words[3]) * DBU))
                elif macro and words[0] == "CLASS":
                    classes[macro] = words[1]
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def default_lefs(platform):
    found = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    found += sorted(glob.glob(os.path.join(platform, "lef", "fakeram7_*.lef")))
    if not found:
        fail(f"no LEF under {platform}/lef; set PLATFORM_DIR or give --lef")
    return found


# OUTLINE

class Outline:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.half_width = width // 2
        self.half_height = height // 2
        self.margin = CORE_MARGIN
        self.core_west = self.core_south = CORE_MARGIN
        self.core_east = width - CORE_MARGIN
        self.core_north = height - CORE_MARGIN
        self.inner_x = self.half_width - CORE_MARGIN
        self.inner_y = self.half_height - CORE_MARGIN

    def die_polygon(self):
        return [(0, 0), (self.width, 0), (self.width, self.half_height),
                (self.half_width, self.half_height), (self.half_width, self.height), (0, self.height)]

    def core_polygon(self):
        return [(self.core_west, self.core_south), (self.core_east, self.core_south),
                (self.core_east, self.inner_y), (self.inner_x, self.inner_y),
                (self.inner_x, self.core_north), (self.core_west, self.core_north)]

    def regions(self):
        return {
            "northwest_arm": (self.core_west, self.inner_y, self.inner_x, self.core_north),
            "southwest_quarter": (self.core_west, self.core_south, self.inner_x, self.inner_y),
            "southeast_quarter": (self.inner_x, self.core_south, self.core_east, self.inner_y),
        }

    def core_area(self):
        return sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in self.regions().values())


def size_outline(core_area_um2):
    half_height = snap_up(round(math.sqrt(core_area_um2 / (0.75 * ASPECT)) * DBU / 2), ROW_HEIGHT)
    while True:
        outline = Outline(2 * snap_up(round(ASPECT * half_height), SITE_WIDTH), 2 * half_height)
        if outline.core_area() >= core_area_um2 * DBU ** 2:
            return outline
        half_height += ROW_HEIGHT


def fixed_outline(width_um, height_um):
    width, height = round(width_um * DBU), round(height_um * DBU)
    if width % (2 * SITE_WIDTH) or height % (2 * ROW_HEIGHT):
        fail("an outline must be a multiple of 0.108 um wide and 0.54 um high")
    return Outline(width, height)


# MACROS

class Placement:
    def __init__(self, path, master, x, y, orient, pins_face):
        self.path = path
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient
        self.pins_face = pins_face


def select(leaves, master, unit, count):
    found = sorted([path for m, path in leaves if m == master and path.replace("/", ".").startswith(unit + ".")],
                   key=natural_key)
    if len(found) != count:
        fail(f"expected {count} {master} under {unit}, found {len(found)}")
    return found


def on_m4_tracks(y):
    return snap_down(y, M4_PITCH)


def stack_pitch(height):
    return height + round(STACK_GAP * DBU)


def pair_column(paths, master, sizes, west, top, channel, bottom=None):
    width, height = sizes[master]
    placements = []
    for index, path in enumerate(paths):
        row, side = divmod(index, 2)
        if bottom is None:
            y = on_m4_tracks(top - row * stack_pitch(height) - height)
        else:
            y = snap_up(bottom + row * stack_pitch(height), M4_PITCH)
        x = west if side == 0 else west + width + channel
        orient, face = ("FN", "east") if side == 0 else ("N", "west")
        placements.append(Placement(path, master, x, y, orient, face))
    return placements


def place_band(leaves, sizes, outline, band):
    states = select(leaves, "fakeram7_64x256", f"u_interpolator_{band}", 2)
    buffers = select(leaves, "fakeram7_256x32", f"u_buffers_{band}", 12)
    state_width, state_height = sizes["fakeram7_64x256"]
    buffer_width, buffer_height = sizes["fakeram7_256x32"]
    channel = snap_up(round(BUFFER_CHANNEL * DBU), SITE_WIDTH)
    pair = 2 * buffer_width + channel
    placements = []

    # Band A, northwest arm: states at the west edge, buffers along the north edge
    if band == "a":
        top = outline.core_north
        for index, path in enumerate(states):
            y = on_m4_tracks(top - index * stack_pitch(state_height) - state_height)
            placements.append(Placement(path, "fakeram7_64x256", outline.core_west, y, "FN", "east"))
        west = snap_up(outline.core_west + state_width + round(STATE_CHANNEL * DBU), SITE_WIDTH)
        for index, path in enumerate(buffers):
            row, slot = divmod(index, 6)
            column, side = divmod(slot, 2)
            x = west + column * pair + side * (buffer_width + channel)
            y = on_m4_tracks(top - row * stack_pitch(buffer_height) - buffer_height)
            orient, face = ("FN", "east") if side == 0 else ("N", "west")
            placements.append(Placement(path, "fakeram7_256x32", x, y, orient, face))
        return placements

    # Band B, southeast quarter: the point mirror of band A
    east = snap_down(outline.core_east - state_width, SITE_WIDTH)
    for index, path in enumerate(states):
        y = snap_up(outline.core_south + index * stack_pitch(state_height), M4_PITCH)
        placements.append(Placement(path, "fakeram7_64x256", east, y, "N", "west"))
    inner = snap_down(east - round(STATE_CHANNEL * DBU), SITE_WIDTH)
    for index, path in enumerate(buffers):
        row, slot = divmod(index, 6)
        column, side = divmod(slot, 2)
        x = inner - (column + 1) * pair + side * (buffer_width + channel)
        y = snap_up(outline.core_south + row * stack_pitch(buffer_height), M4_PITCH)
        orient, face = ("FN", "east") if side == 0 else ("N", "west")
        placements.append(Placement(path, "fakeram7_256x32", x, y, orient, face))
    return placements


def place_histories(leaves, sizes, outline):
    channel = snap_up(round(HISTORY_CHANNEL * DBU), SITE_WIDTH)
    width, height = sizes["fakeram7_128x64"]
    block_width = 2 * width + channel

    # Group A faces the northwest arm, group B the southeast quarter
    group_a = select(leaves, "fakeram7_128x64", "u_separator_a", 6)
    west_a = snap_up(outline.core_west + round(HISTORY_A_WEST * DBU), SITE_WIDTH)
    placements = pair_column(group_a, "fakeram7_128x64", sizes, west_a, outline.inner_y, channel)
    group_b = select(leaves, "fakeram7_128x64", "u_separator_b", 6)
    west_b = snap_down(outline.inner_x - block_width, SITE_WIDTH)
    placements += pair_column(group_b, "fakeram7_128x64", sizes, west_b, None, channel,
                              bottom=outline.core_south + round(HISTORY_B_SOUTH * DBU))
    return placements


def check_fit(placements, sizes, outline):
    boxes = []
    for p in placements:
        width, height = sizes[p.master]
        box = (p.x, p.y, p.x + width, p.y + height)
        inside = (box[0] >= outline.core_west and box[1] >= outline.core_south
                  and box[2] <= outline.core_east and box[3] <= outline.core_north)
        in_notch = box[2] > outline.inner_x and box[3] > outline.inner_y
        if not inside or in_notch:
            fail(f"{p.path} falls outside the L-shaped core: the outline is too small for the macro plan")
        for other, other_box in boxes:
            if min(box[2], other_box[2]) > max(box[0], other_box[0]) and \
               min(box[3], other_box[3]) > max(box[1], other_box[1]):
                fail(f"{p.path} overlaps {other}: the outline is too small for the macro plan")
        boxes.append((p.path, box))


# PINS

def port_bits(module, name):
    if name not in module.ports:
        fail(f"port {name} is not on module {module.name}")
    direction, width, msb, lsb = module.ports[name]
    if msb is None:
        return [(name, direction)]
    step = 1 if lsb <= msb else -1
    return [(f"{name}[{index}]", direction) for index in range(lsb, msb + step, step)]


def bus_range(module, name, low, high):
    return [bit for bit in port_bits(module, name) if low <= int(bit[0].split("[")[1][:-1]) <= high]


def pin_groups(module):
    west = (bus_range(module, "s_axis_tdata", 0, 31)
            + port_bits(module, "clk") + port_bits(module, "rst_n")
            + port_bits(module, "s_axis_tvalid") + port_bits(module, "s_axis_tready")
            + port_bits(module, "s_axis_tuser") + bus_range(module, "s_axis_tdata", 32, 63))
    notch_west = (port_bits(module, "m_axis_tvalid") + port_bits(module, "m_axis_tready")
                  + port_bits(module, "m_axis_tuser") + bus_range(module, "m_axis_tdata", 0, 31))
    notch_south = bus_range(module, "m_axis_tdata", 32, 63)
    south = [bit for name in APB_PORTS + SCAN_PORTS for bit in port_bits(module, name)]
    groups = {"west_middle": west, "notch_west": notch_west, "notch_south": notch_south, "south_west": south}
    placed = [bit for bits in groups.values() for bit in bits]
    every = [bit for name in module.port_order for bit in port_bits(module, name)]
    missing = sorted({b for b, _ in every} - {b for b, _ in placed})
    if missing:
        fail(f"ports without a side: {missing}")
    if len(placed) != len(every):
        fail("a port is given two sides")
    return groups


class Pin:
    def __init__(self, name, direction, layer, x, y, vertical_edge):
        self.name = name
        self.direction = direction
        self.layer = layer
        self.x = x
        self.y = y
        self.vertical_edge = vertical_edge


def place_pins(module, outline):
    groups = pin_groups(module)
    pins = []

    # Input stream and clock on the west edge, centred on the middle
    bits = groups["west_middle"]
    span = (len(bits) - 1) * WEST_MIDDLE_PITCH * M4_PITCH
    start = snap_down(outline.half_height - span // 2, M4_PITCH, M4_OFFSET)
    for index, (name, direction) in enumerate(bits):
        y = start + index * WEST_MIDDLE_PITCH * M4_PITCH
        pins.append(Pin(name, direction, "M4", PIN_LENGTH // 2, y, True))

    # Output stream on the notch's inner edges, control next to the corner
    clearance = round(PIN_CORNER_CLEARANCE * DBU)
    start = snap_up(outline.half_height + clearance, M4_PITCH, M4_OFFSET)
    for index, (name, direction) in enumerate(groups["notch_west"]):
        y = start + index * NOTCH_PITCH * M4_PITCH
        pins.append(Pin(name, direction, "M4", outline.half_width - PIN_LENGTH // 2, y, True))
    start = snap_up(outline.half_width + clearance, M5_PITCH, M5_OFFSET)
    for index, (name, direction) in enumerate(groups["notch_south"]):
        x = start + index * NOTCH_PITCH * M5_PITCH
        pins.append(Pin(name, direction, "M5", x, outline.half_height - PIN_LENGTH // 2, False))

    # APB and scan spread over the west half of the south edge
    bits = groups["south_west"]
    margin = round(SOUTH_PIN_MARGIN * DBU)
    tracks = (outline.half_width - 2 * margin) // M5_PITCH
    pitch = tracks // (len(bits) - 1) * M5_PITCH
    start = snap_up(margin, M5_PITCH, M5_OFFSET)
    for index, (name, direction) in enumerate(bits):
        pins.append(Pin(name, direction, "M5", start + index * pitch, PIN_LENGTH // 2, False))
    return pins


# DEF

def write_def(path, top, outline, placements, pins, command):
    lines = [
        f"# Generated by flow/floorplan.py: {command}",
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        f"DESIGN {top} ;",
        f"UNITS DISTANCE MICRONS {DBU} ;",
        "DIEAREA " + " ".join(f"( {x} {y} )" for x, y in outline.die_polygon()) + " ;",
    ]
    rows = (outline.core_north - outline.core_south) // ROW_HEIGHT
    for row in range(rows):
        y = outline.core_south + row * ROW_HEIGHT
        east = outline.core_east if y + ROW_HEIGHT <= outline.inner_y else outline.inner_x
        sites = (east - outline.core_west) // SITE_WIDTH
        orient = "N" if row % 2 == 0 else "FS"
        lines.append(f"ROW ROW_{row} asap7sc7p5t {outline.core_west} {y} {orient} DO {sites} BY 1 STEP {SITE_WIDTH} 0 ;")
    lines.append(f"COMPONENTS {len(placements)} ;")
    for p in placements:
        lines.append(f"- {def_name(p.path)} {p.master} + FIXED ( {p.x} {p.y} ) {p.orient} ;")
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(pins)} ;")
    for pin in pins:
        half_w, half_l = PIN_WIDTH // 2, PIN_LENGTH // 2
        box = f"( -{half_l} -{half_w} ) ( {half_l} {half_w} )" if pin.vertical_edge else \
              f"( -{half_w} -{half_l} ) ( {half_w} {half_l} )"
        use = "CLOCK" if pin.name in ("clk", "pclk") else "SIGNAL"
        lines.append(f"- {pin.name} + NET {pin.name} + DIRECTION {pin.direction.upper()} + USE {use}")
        lines.append(f"  + PORT + LAYER {pin.layer} {box} + PLACED ( {pin.x} {pin.y} ) N ;")
    lines.append("END PINS")
    lines.append("END DESIGN")
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# REPORT

def report(outline, std_area, macro_area, placements, sizes, utilization):
    core = outline.core_area() / DBU ** 2
    print(f"die      L-shaped, bounding box {um(outline.width):.3f} x {um(outline.height):.3f} um, "
          f"notch {um(outline.width - outline.half_width):.3f} x {um(outline.height - outline.half_height):.3f} um "
          f"at the northeast corner")
    print("die      " + " ".join(f"({um(x):.3f}, {um(y):.3f})" for x, y in outline.die_polygon()))
    print("core     " + " ".join(f"({um(x):.3f}, {um(y):.3f})" for x, y in outline.core_polygon()))
    print(f"areas    die {(outline.width * outline.height - outline.half_width * outline.half_height) / DBU ** 2:.1f} um2, "
          f"core {core:.1f} um2, std cells {std_area:.1f} um2, macros {macro_area:.1f} um2")
    print(f"util     {(std_area + macro_area) / core:.4f} over the L-shaped core (target {utilization})")
    print(f"freeze   --outline {um(outline.width):.3f} {um(outline.height):.3f}")
    for name, (x0, y0, x1, y1) in outline.regions().items():
        inside = sum(sizes[p.master][0] * sizes[p.master][1] for p in placements if x0 <= p.x < x1 and y0 <= p.y < y1)
        area = (x1 - x0) * (y1 - y0)
        print(f"region   {name}: {um(x1 - x0):.3f} x {um(y1 - y0):.3f} um, macros {inside / DBU ** 2:.1f} um2 "
              f"({inside / area:.3f} of it)")


def main():
    parser = argparse.ArgumentParser(description="Write the floorplan DEF of cfr from its synthesized netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--utilization", type=float, default=0.62)
    parser.add_argument("--top")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF with macro or cell sizes")
    parser.add_argument("--outline", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="frozen bounding box in um; otherwise sized from the netlist")
    parser.add_argument("--std-area", type=float, help="standard-cell area in um2 in place of the netlist's")
    args = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                                "platforms", "asap7")
    sizes, classes = read_sizes(default_lefs(platform) + args.lef)
    modules = parse_verilog(args.netlist)
    top = find_top(modules, args.top)
    leaves = flatten(modules, top)

    unknown = sorted({master for master, _ in leaves if master not in sizes})
    if unknown:
        fail(f"masters without a LEF size: {unknown[:10]}")
    macro_area = sum(sizes[m][0] * sizes[m][1] for m, _ in leaves if classes.get(m) == "BLOCK") / DBU ** 2
    std_area = sum(sizes[m][0] * sizes[m][1] for m, _ in leaves if classes.get(m) != "BLOCK") / DBU ** 2
    if args.std_area is not None:
        std_area = args.std_area

    if args.outline:
        outline = fixed_outline(*args.outline)
    else:
        outline = size_outline((std_area + macro_area) / args.utilization)

    placements = place_band(leaves, sizes, outline, "a") + place_band(leaves, sizes, outline, "b")
    placements += place_histories(leaves, sizes, outline)
    check_fit(placements, sizes, outline)
    macros = sorted(path for m, path in leaves if classes.get(m) == "BLOCK")
    if sorted(p.path for p in placements) != macros:
        fail("the netlist has macros that the floorplan does not place")

    pins = place_pins(modules[top], outline)
    command = " ".join(os.path.basename(a) if a == sys.argv[0] else a for a in sys.argv[1:])
    write_def(args.out, top, outline, placements, pins, command)
    report(outline, std_area, macro_area, placements, sizes, args.utilization)


if __name__ == "__main__":
    main()
