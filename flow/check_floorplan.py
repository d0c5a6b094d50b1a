#!/usr/bin/env python3
import argparse
from bisect import bisect_left
import glob
import os
import re
import sys
from collections import defaultdict

GROUPS = ["outline", "notch", "utilization", "keepouts", "macros", "pins", "layers", "scan"]

ASPECT = 1.3
ROW_HEIGHT = 270
SITE_WIDTH = 54
TRACK_OFFSET, TRACK_PITCH = 12, 48

# Starting utilization of the plan plus 12 points for scan, taps, tree and repair
MAX_CORE_UTILIZATION = 0.74
MAX_REGION_UTILIZATION = {"northwest_arm": 0.76, "southwest_quarter": 0.69, "southeast_quarter": 0.76}

# Keep-outs, in um
NOTCH_CLEARANCE = 14.0
SOUTH_PIN_ZONE = 20.0
WEST_INPUT_ZONE = 20.0
WEST_INPUT_SPAN = 25.0
MACRO_CHANNEL = 12.0
MACRO_HALO = 1.0
EDGE_ROWS = 90.0
CORNER_PIN_REACH = 8.0
WEST_PIN_REACH = 30.0

MACRO_GROUPS = [
    ("fakeram7_64x256", "u_interpolator_a", 2, "northwest_arm", "east"),
    ("fakeram7_64x256", "u_interpolator_b", 2, "southeast_quarter", "west"),
    ("fakeram7_256x32", "u_buffers_a", 12, "northwest_arm", None),
    ("fakeram7_256x32", "u_buffers_b", 12, "southeast_quarter", None),
    ("fakeram7_128x64", "u_separator_a", 6, "southwest_quarter", None),
    ("fakeram7_128x64", "u_separator_b", 6, "southwest_quarter", None),
]

APB_PORTS = {"pclk", "presetn", "paddr", "psel", "penable", "pwrite", "pwdata", "prdata", "pready", "pslverr"}
SCAN_PORTS = {"scan_en", "scan_in", "scan_out"}
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
SCAN_CHAINS = 16


class ParseError(Exception):
    pass


# LIBRARY

class Master:
    def __init__(self, name):
        self.name = name
        self.width = self.height = 0
        self.kind = ""
        self.pins = {}
        self.pin_x = []
        self.pin_y = []


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = masters.setdefault(words[1], Master(words[1]))
                elif master is None:
                    continue
                elif words[0] == "SIZE":
                    master.width = round(float(words[1]) * 1000)
                    master.height = round(float(words[3]) * 1000)
                elif words[0] == "CLASS" and not pin:
                    master.kind = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = words[1]
                elif pin and words[0] == "DIRECTION":
                    master.pins[pin] = words[1]
                elif pin and words[0] == "RECT" and master.kind.startswith("BLOCK") and pin not in ("VDD", "VSS"):
                    master.pin_x.append((float(words[1]) + float(words[3])) / 2 * 1000)
                    master.pin_y.append((float(words[2]) + float(words[4])) / 2 * 1000)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        master = None
    return masters


def platform_lefs():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                                "platforms", "asap7")
    found = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    found += sorted(glob.glob(os.path.join(platform, "lef", "fakeram7_*.lef")))
    return platform, found


# DEF

class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = self.y = 0
        self.orient = "N"
        self.box = None


class Port:
    def __init__(self, name):
        self.name = name
        self.net = name
        self.direction = ""
        self.use = "SIGNAL"
        self.shapes = []
        self.placed = None
        self.orient = "N"
        self.boxes = []


def orient_box(box, orient):
    x0, y0, x1, y1 = box
    turned = {
        "N": (x0, y0, x1, y1), "S": (-x1, -y1, -x0, -y0), "FN": (-x1, y0, -x0, y1), "FS": (x0, -y1, x1, -y0),
        "W": (-y1, x0, -y0, x1), "E": (y0, -x1, y1, -x0), "FW": (y0, x0, y1, x1), "FE": (-y1, -x1, -y0, -x0),
    }
    if orient not in turned:
        raise ParseError(f"orientation {orient}")
    return turned[orient]


class Design:
    def __init__(self):
        self.die = []
        self.rows = []
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.special_layers = set()


def read_def(path):
    design = Design()
    try:
        with open(path) as handle:
            text = "\n".join(line for line in handle if not line.lstrip().startswith("#"))
    except OSError as error:
        raise ParseError(str(error))
    tokens = text.replace(";", " ; ").split()
    position = 0

    def section(start):
        nonlocal position
        items = []
        statement = []
        index = start
        while True:
            if index >= len(tokens):
                raise ParseError("section without END")
            token = tokens[index]
            index += 1
            if token == "END" and not statement:
                position = index + 1
                return items
            if token == ";":
                items.append(statement)
                statement = []
            else:
                statement.append(token)

    while position < len(tokens):
        token = tokens[position]
        if token == "DIEAREA":
            end = tokens.index(";", position)
            numbers = [int(t) for t in tokens[position + 1:end] if t not in ("(", ")")]
            design.die = list(zip(numbers[0::2], numbers[1::2]))
            position = end + 1
        elif token == "ROW":
            end = tokens.index(";", position)
            words = tokens[position:end]
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            design.rows.append((x, y, x + count * step, y + ROW_HEIGHT))
            position = end + 1
        elif token == "COMPONENTS":
            for item in section(tokens.index(";", position) + 1):
                read_component(design, item)
        elif token == "PINS":
            for item in section(tokens.index(";", position) + 1):
                read_port(design, item)
        elif token == "NETS":
            for item in section(tokens.index(";", position) + 1):
                read_net(design, item)
        elif token == "SPECIALNETS":
            for item in section(tokens.index(";", position) + 1):
                for index, word in enumerate(item):
                    if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(item):
                        design.special_layers.add(item[index + 1])
        elif token in ("VIAS", "BLOCKAGES", "NONDEFAULTRULES", "GROUPS", "REGIONS", "PROPERTYDEFINITIONS"):
            section(tokens.index(";", position) + 1)
        else:
            position += 1
    if len(design.die) < 2:
        raise ParseError("no DIEAREA")
    return design


def read_component(design, item):
    if len(item) < 3 or item[0] != "-":
        raise ParseError(f"component {' '.join(item[:4])}")
    component = Component(item[1], item[2])
    for index, word in enumerate(item):
        if word in ("PLACED", "FIXED", "COVER") and item[index + 1] == "(":
            component.status = word
            component.x, component.y = int(item[index + 2]), int(item[index + 3])
            component.orient = item[index + 5]
    design.components[component.name] = component


def read_port(design, item):
    if len(item) < 2 or item[0] != "-":
        raise ParseError(f"pin {' '.join(item[:4])}")
    port = Port(item[1])
    index = 2
    while index < len(item):
        word = item[index]
        if word == "NET":
            port.net = item[index + 1]
        elif word == "DIRECTION":
            port.direction = item[index + 1]
        elif word == "USE":
            port.use = item[index + 1]
        elif word == "LAYER":
            layer = item[index + 1]
            numbers = [int(t) for t in item[index + 2:index + 10] if t.lstrip("-").isdigit()][:4]
            port.shapes.append((layer, tuple(numbers)))
        elif word in ("PLACED", "FIXED", "COVER") and item[index + 1] == "(":
            port.placed = (int(item[index + 2]), int(item[index + 3]))
            port.orient = item[index + 5]
            x, y = port.placed
            for layer, box in port.shapes[len(port.boxes):]:
                x0, y0, x1, y1 = orient_box(box, port.orient)
                port.boxes.append((layer, (x + x0, y + y0, x + x1, y + y1)))
        index += 1
    design.ports[port.name] = port


def read_net(design, item):
    if len(item) < 2 or item[0] != "-":
        raise ParseError(f"net {' '.join(item[:4])}")
    connections = []
    index = 2
    while index + 3 < len(item) and item[index] == "(":
        connections.append((item[index + 1], item[index + 2]))
        index += 4
    design.nets[item[1]] = connections


# GEOMETRY

class Plan:
    def __init__(self, design):
        points = design.die
        xs = sorted({x for x, _ in points})
        ys = sorted({y for _, y in points})
        if len(points) != 6 or len(xs) != 3 or len(ys) != 3 or xs[0] != 0 or ys[0] != 0:
            raise ParseError(f"DIEAREA is not an L with its corner at the origin: {points}")
        self.width, self.height = xs[2], ys[2]
        self.notch_x, self.notch_y = xs[1], ys[1]
        self.notch_present = (xs[2], ys[2]) not in points and (xs[1], ys[1]) in points
        if not design.rows:
            raise ParseError("no rows")
        self.margin = min(row[0] for row in design.rows)
        m = self.margin
        self.core_west, self.core_south = m, m
        self.core_east, self.core_north = self.width - m, self.height - m
        self.inner_x, self.inner_y = self.notch_x - m, self.notch_y - m
        self.regions = {
            "northwest_arm": (m, self.inner_y, self.inner_x, self.core_north),
            "southwest_quarter": (m, m, self.inner_x, self.inner_y),
            "southeast_quarter": (self.inner_x, m, self.core_east, self.inner_y),
        }

    def notch(self):
        return (self.notch_x, self.notch_y, self.width, self.height)

    def region_of(self, box):
        cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        for name, (x0, y0, x1, y1) in self.regions.items():
            if x0 <= cx < x1 and y0 <= cy < y1:
                return name
        return None


def overlap(a, b):
    return max(0, min(a[2], b[2]) - max(a[0], b[0])) * max(0, min(a[3], b[3]) - max(a[1], b[1]))


def um(value):
    return value / 1000


def plain(name):
    return name.replace("\\", "").replace("/", ".")


# CHECKS

class Report:
    def __init__(self):
        self.misses = []

    def miss(self, group, message):
        self.misses.append((group, message))
        print(f"MISS {group}: {message}")

    def figure(self, name, value):
        print(f"FIGURE {name} {value}")


def place_boxes(design, masters, report):
    for component in design.components.values():
        master = masters.get(component.master)
        if master is None:
            raise ParseError(f"no LEF for master {component.master}")
        if component.status == "UNPLACED":
            report.miss("placement", f"{component.name} is not placed")
            continue
        w, h = (master.width, master.height) if component.orient in ("N", "S", "FN", "FS") else (master.height, master.width)
        component.box = (component.x, component.y, component.x + w, component.y + h)


def check_outline(design, plan, report, frozen):
    if not plan.notch_present:
        report.miss("outline", "the die has no notch at its northeast corner")
    if abs(plan.width - ASPECT * plan.height) > 2 * SITE_WIDTH:
        report.miss("outline", f"bounding box {um(plan.width)} x {um(plan.height)} um is not 1.3 to 1")
    if plan.notch_x * 2 != plan.width or plan.notch_y * 2 != plan.height:
        report.miss("outline", f"notch corner ({um(plan.notch_x)}, {um(plan.notch_y)}) is not at the middle "
                               f"of the bounding box")
    if frozen and (plan.width, plan.height) != tuple(round(v * 1000) for v in frozen):
        report.miss("outline", f"bounding box {um(plan.width)} x {um(plan.height)} um is not the frozen "
                               f"{frozen[0]} x {frozen[1]} um")
    report.figure("die_width_um", um(plan.width))
    report.figure("die_height_um", um(plan.height))


def check_notch(design, plan, report):
    notch = plan.notch()
    for component in design.components.values():
        if component.box and overlap(component.box, notch) > 0:
            report.miss("notch", f"{component.name} lies in the notch")
    for row in design.rows:
        if overlap(row, notch) > 0:
            report.miss("notch", f"a row at y {um(row[1])} reaches into the notch")
    for port in design.ports.values():
        for layer, box in port.boxes:
            if overlap(box, notch) > 0:
                report.miss("notch", f"pin {port.name} lies in the notch")


def check_utilization(design, plan, masters, report):
    used = defaultdict(float)
    for component in design.components.values():
        master = masters[component.master]
        if component.box is None or master.kind.startswith("CORE SPACER"):
            continue
        for name, region in plan.regions.items():
            used[name] += overlap(component.box, region)
    total_area = 0
    total_used = 0
    for name, (x0, y0, x1, y1) in plan.regions.items():
        area = (x1 - x0) * (y1 - y0)
        total_area += area
        total_used += used[name]
        utilization = used[name] / area
        report.figure(f"utilization_{name}", f"{utilization:.4f}")
        if utilization > MAX_REGION_UTILIZATION[name]:
            report.miss("utilization", f"{name} at {utilization:.3f}, above {MAX_REGION_UTILIZATION[name]}")
    utilization = total_used / total_area
    report.figure("utilization_core", f"{utilization:.4f}")
    if utilization > MAX_CORE_UTILIZATION:
        report.miss("utilization", f"L-shaped core at {utilization:.3f}, above {MAX_CORE_UTILIZATION}")


def pin_side(master, orient):
    if not master.pin_x:
        return None
    left = sum(master.pin_x) / len(master.pin_x) < master.width / 2
    flipped = orient in ("FN", "S")
    if orient not in ("N", "FN", "S", "FS"):
        return None
    return "west" if left != flipped else "east"


def macro_list(design, masters):
    return [c for c in design.components.values() if masters[c.master].kind.startswith("BLOCK") and c.box]


def channel_strip(component, side):
    x0, y0, x1, y1 = component.box
    depth = round(MACRO_CHANNEL * 1000)
    return (x1, y0, x1 + depth, y1) if side == "east" else (x0 - depth, y0, x0, y1)


def check_keepouts(design, plan, masters, report):
    macros = macro_list(design, masters)
    clearance = round(NOTCH_CLEARANCE * 1000)
    for macro in macros:
        x0, y0, x1, y1 = macro.box
        if y1 > plan.inner_y and plan.inner_x - x1 < clearance:
            report.miss("keepouts", f"{macro.name} stands within {NOTCH_CLEARANCE} um of the notch's west edge")
        if x1 > plan.inner_x and plan.inner_y - y1 < clearance:
            report.miss("keepouts", f"{macro.name} stands within {NOTCH_CLEARANCE} um of the notch's south edge")
        if x0 < plan.notch_x and y0 - plan.core_south < round(SOUTH_PIN_ZONE * 1000):
            report.miss("keepouts", f"{macro.name} stands along the south edge's pin zone")
        middle = plan.height / 2
        span = WEST_INPUT_SPAN * 1000
        if y0 < middle + span and y1 > middle - span and x0 - plan.core_west < round(WEST_INPUT_ZONE * 1000):
            report.miss("keepouts", f"{macro.name} stands at the middle of the west edge")

        side = pin_side(masters[macro.master], macro.orient)
        if side:
            strip = channel_strip(macro, side)
            if strip[0] < plan.core_west or strip[2] > plan.core_east:
                report.miss("keepouts", f"{macro.name} has its pins toward the core edge")
            for other in macros:
                if other is not macro and overlap(strip, other.box) > 0:
                    report.miss("keepouts", f"{other.name} stands in the pin channel of {macro.name}")

    halo = round(MACRO_HALO * 1000)
    cells = sorted((c for c in design.components.values()
                    if c.box and not masters[c.master].kind.startswith("BLOCK")), key=lambda c: c.box[0])
    starts = [c.box[0] for c in cells]
    for macro in macros:
        x0, y0, x1, y1 = macro.box
        for cell in cells[bisect_left(starts, x0 - halo - 20000):bisect_left(starts, x1 + halo)]:
            if overlap(cell.box, (x0 - halo + 1, y0 - halo + 1, x1 + halo - 1, y1 + halo - 1)) > 0:
                report.miss("keepouts", f"{cell.name} stands within {MACRO_HALO} um of {macro.name}")


def check_macros(design, plan, masters, report):
    macros = macro_list(design, masters)
    claimed = set()
    for master_name, unit, count, region, facing in MACRO_GROUPS:
        members = [m for m in macros if m.master == master_name and plain(m.name).startswith(unit + ".")]
        claimed.update(m.name for m in members)
        if len(members) != count:
            report.miss("macros", f"{len(members)} {master_name} under {unit}, {count} planned")
        for macro in members:
            master = masters[macro.master]
            side = pin_side(master, macro.orient)
            if macro.orient not in ("N", "FN"):
                report.miss("macros", f"{macro.name} is {macro.orient}; N or FN keeps its M4 pins on track")
            elif master.pin_y and (macro.y + master.pin_y[0] - TRACK_OFFSET) % TRACK_PITCH:
                report.miss("macros", f"{macro.name} has its pins off the M4 tracks")
            if macro.status != "FIXED":
                report.miss("macros", f"{macro.name} is {macro.status}, not FIXED")
            if plan.region_of(macro.box) != region:
                report.miss("macros", f"{macro.name} is outside the {region}")
            if facing and side != facing:
                report.miss("macros", f"{macro.name} has its pins facing {side}, not {facing}")
            if facing == "east" and macro.box[0] != plan.core_west:
                report.miss("macros", f"{macro.name} is not at the west edge")
            if facing == "west" and plan.core_east - macro.box[2] >= SITE_WIDTH:
                report.miss("macros", f"{macro.name} is not at the east edge")
            if master_name == "fakeram7_256x32":
                edge = plan.core_north - macro.box[3] if unit.endswith("_a") else macro.box[1] - plan.core_south
                if edge > EDGE_ROWS * 1000:
                    report.miss("macros", f"{macro.name} is not along the {'north' if unit.endswith('_a') else 'south'} edge")
            if facing is None and side:
                ahead = [o for o in members if o is not macro and o.box[1] == macro.box[1]
                         and (o.box[0] >= macro.box[2] if side == "east" else o.box[2] <= macro.box[0])]
                nearest = min(ahead, key=lambda o: abs(o.box[0] - macro.box[0]), default=None)
                if nearest is None or pin_side(masters[nearest.master], nearest.orient) == side:
                    report.miss("macros", f"{macro.name} has no mirrored partner across its pin channel")
    for macro in macros:
        if macro.name not in claimed:
            report.miss("macros", f"{macro.name} ({macro.master}) belongs to no planned group")


def port_base(name):
    match = re.match(r"^(\w+?)(?:\[(\d+)\])?$", name)
    if not match:
        return name, None
    return match.group(1), int(match.group(2)) if match.group(2) else None


def check_pins(design, plan, report):
    corner = (plan.notch_x, plan.notch_y)
    for port in design.ports.values():
        if port.use in ("POWER", "GROUND"):
            layers = {layer for layer, _ in port.boxes} or {layer for layer, _ in port.shapes}
            if layers != {"M9"}:
                report.miss("pins", f"supply pin {port.name} is on {sorted(layers)}, not on the M9 straps")
            continue
        if len(port.boxes) != 1:
            report.miss("pins", f"pin {port.name} has {len(port.boxes)} placed shapes")
            continue
        layer, (x0, y0, x1, y1) = port.boxes[0]
        cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
        base, index = port_base(port.name)
        if base in ("clk", "rst_n") or base.startswith("s_axis_"):
            expected = "west"
            good = x0 == 0 and abs(cy - plan.height / 2) <= WEST_PIN_REACH * 1000
        elif base in ("m_axis_tvalid", "m_axis_tready", "m_axis_tuser"):
            expected = "notch corner"
            on_edge = (x1 == plan.notch_x and cy > plan.notch_y) or (y1 == plan.notch_y and cx > plan.notch_x)
            good = on_edge and abs(cx - corner[0]) + abs(cy - corner[1]) <= CORNER_PIN_REACH * 1000
        elif base == "m_axis_tdata" and index is not None and index < 32:
            expected = "notch west"
            good = x1 == plan.notch_x and y0 >= plan.notch_y
        elif base == "m_axis_tdata" and index is not None:
            expected = "notch south"
            good = y1 == plan.notch_y and x0 >= plan.notch_x
        elif base in APB_PORTS or base in SCAN_PORTS:
            expected = "south west"
            good = y0 == 0 and x1 <= plan.notch_x
        else:
            report.miss("pins", f"pin {port.name} has no planned side")
            continue
        if not good:
            report.miss("pins", f"pin {port.name} at ({um(cx)}, {um(cy)}) is not on the {expected} edge")
        vertical_edge = expected in ("west", "notch west") or (expected == "notch corner" and x1 == plan.notch_x)
        if vertical_edge and (layer != "M4" or (cy - TRACK_OFFSET) % TRACK_PITCH):
            report.miss("pins", f"pin {port.name} is not on an M4 track")
        if not vertical_edge and (layer != "M5" or (cx - TRACK_OFFSET) % TRACK_PITCH):
            report.miss("pins", f"pin {port.name} is not on an M5 track")


def read_settings(paths, platform):
    settings = {}
    defaults = {}
    for path in paths + [os.path.join(platform, "config.mk")]:
        try:
            with open(path) as handle:
                lines = handle.readlines()
        except OSError as error:
            raise ParseError(f"settings {path}: {error}")
        for line in lines:
            match = re.match(r"^\s*(?:export\s+)?(\w+)\s*(\?=|:=|=)\s*([^#]*?)\s*(?:#.*)?$", line)
            if not match:
                continue
            name, operator, value = match.groups()
            if operator == "?=":
                defaults.setdefault(name, value)
            else:
                settings[name] = value
    return {**defaults, **settings}


def check_layers(design, settings, report):
    top = settings.get("MAX_ROUTING_LAYER")
    if top is None or top not in SIGNAL_LAYERS:
        report.miss("layers", f"MAX_ROUTING_LAYER is {top!r}; signals must stay on M1 to M7")
    for port in design.ports.values():
        if port.use not in ("POWER", "GROUND"):
            for layer, _ in port.boxes:
                if layer not in SIGNAL_LAYERS:
                    report.miss("layers", f"signal pin {port.name} is on {layer}")
    if design.special_layers and not {"M8", "M9"} <= design.special_layers:
        report.miss("layers", "the supply grid has no M8 and M9 mesh")


def check_scan(design, masters, report):
    comps = design.components
    pin_nets = {}
    for net, connections in design.nets.items():
        for component, pin in connections:
            pin_nets[(component, pin)] = net
    port_of_net = defaultdict(list)
    for port in design.ports.values():
        port_of_net[port.net].append(port)

    def direction(component, pin):
        master = masters.get(comps[component].master) if component in comps else None
        if master is None or pin not in master.pins:
            raise ParseError(f"no direction for pin {pin} of {component}")
        return master.pins[pin]

    def driver(net):
        for port in port_of_net.get(net, []):
            if port.direction == "INPUT":
                return ("PIN", port.name)
        for component, pin in design.nets.get(net, []):
            if component != "PIN" and direction(component, pin) == "OUTPUT":
                return (component, pin)
        return None

    def is_repeater(component):
        return re.match(r"^(BUF|HB|INV|CKINV|CKBUF)", comps[component].master) is not None

    def root(net, through_gates):
        for _ in range(200):
            source = driver(net)
            if source is None:
                return None
            component, pin = source
            if component == "PIN":
                return pin
            master = comps[component].master
            if master.startswith("ICG") and through_gates:
                net = pin_nets.get((component, "CLK"))
            elif is_repeater(component):
                net = pin_nets.get((component, "A"))
            else:
                return None
            if net is None:
                return None
        return None

    flops = [c for c in comps.values() if re.match(r"^SDF[HL]x", c.master)]
    for plain_flop in [c for c in comps.values() if re.match(r"^(DFF|DHL|DLL)", c.master)]:
        report.miss("scan", f"{plain_flop.name} ({plain_flop.master}) is not a scan flop")
    if not flops:
        report.miss("scan", "no scan flops")
        return

    domain = {}
    for flop in flops:
        clock = root(pin_nets.get((flop.name, "CLK")), True)
        if clock is None:
            report.miss("scan", f"clock of {flop.name} does not trace to a port")
        domain[flop.name] = clock
        enable = root(pin_nets.get((flop.name, "SE")), False)
        if enable != "scan_en":
            report.miss("scan", f"SE of {flop.name} is not driven from scan_en")

    # A run of spare flops leaves through an AND2 with the scan enable, which passes the bit in shift
    def is_scan_gate(component, pin):
        if pin not in ("A", "B") or not re.match(r"^AND2x", comps[component].master):
            return False
        other = pin_nets.get((component, "B" if pin == "A" else "A"))
        return other is not None and root(other, False) == "scan_en"

    def next_hops(net):
        hops, ends = [], []
        frontier = [net]
        for _ in range(50):
            if not frontier:
                break
            following = []
            for current in frontier:
                for port in port_of_net.get(current, []):
                    if port.direction == "OUTPUT":
                        ends.append(port.name)
                for component, pin in design.nets.get(current, []):
                    if component == "PIN":
                        continue
                    if pin == "SI" and re.match(r"^SDF", comps[component].master):
                        hops.append(component)
                    elif pin == "A" and is_repeater(component):
                        following.append(pin_nets.get((component, "Y")))
                    elif is_scan_gate(component, pin):
                        following.append(pin_nets.get((component, "Y")))
            frontier = [n for n in following if n]
        return hops, ends

    seen = set()
    lengths = defaultdict(list)
    chains = 0
    for index in range(SCAN_CHAINS):
        start = f"scan_in[{index}]"
        if start not in design.ports:
            report.miss("scan", f"no port {start}")
            continue
        net = design.ports[start].net
        chain = []
        while True:
            hops, ends = next_hops(net)
            if len(hops) > 1:
                report.miss("scan", f"chain {index} forks after {chain[-1] if chain else start}")
                break
            if not hops:
                if ends != [f"scan_out[{index}]"]:
                    report.miss("scan", f"chain {index} ends at {ends or 'nothing'}, not scan_out[{index}]")
                else:
                    chains += 1
                break
            flop = hops[0]
            if flop in seen:
                report.miss("scan", f"chain {index} reaches {flop} a second time")
                break
            seen.add(flop)
            chain.append(flop)
            net = pin_nets.get((flop, "QN"))
            if net is None:
                report.miss("scan", f"{flop} drives nothing from QN")
                break
        if not chain:
            continue
        domains = {domain.get(f) for f in chain}
        if len(domains) > 1:
            report.miss("scan", f"chain {index} mixes clock domains {sorted(str(d) for d in domains)}")
        clock = "pclk" if index == SCAN_CHAINS - 1 else "clk"
        if domains != {clock}:
            report.miss("scan", f"chain {index} is clocked by {sorted(str(d) for d in domains)}, the constraints time it on {clock}")
        if "stage_first" in chain[-1]:
            report.miss("scan", f"chain {index} ends on synchroniser first stage {chain[-1]}")
        lengths[domains.pop()].append(len(chain))
        report.figure(f"scan_chain_{index}_length", len(chain))
    if chains != SCAN_CHAINS:
        report.miss("scan", f"{chains} complete chains, {SCAN_CHAINS} planned")
    unchained = [f.name for f in flops if f.name not in seen]
    if unchained:
        report.miss("scan", f"{len(unchained)} scan flops in no chain, first {unchained[0]}")
    for clock, values in lengths.items():
        if max(values) - min(values) > 2:
            report.miss("scan", f"{clock} chains range from {min(values)} to {max(values)} flops")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed cfr layout to its floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", action="append", default=[], help="flow settings (make syntax)")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--outline", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), help="frozen die in um")
    parser.add_argument("--only", help="comma-separated groups: " + ",".join(GROUPS))
    args = parser.parse_args()
    groups = args.only.split(",") if args.only else GROUPS
    for group in groups:
        if group not in GROUPS:
            sys.exit(f"check_floorplan: unknown group {group}")

    report = Report()
    try:
        platform, lefs = platform_lefs()
        if not lefs:
            raise ParseError(f"no LEF under {platform}")
        masters = read_lefs(lefs + args.lef)
        design = read_def(args.def_file)
        plan = Plan(design)
        place_boxes(design, masters, report)
        if "outline" in groups:
            check_outline(design, plan, report, args.outline)
        if "notch" in groups:
            check_notch(design, plan, report)
        if "utilization" in groups:
            check_utilization(design, plan, masters, report)
        if "keepouts" in groups:
            check_keepouts(design, plan, masters, report)
        if "macros" in groups:
            check_macros(design, plan, masters, report)
        if "pins" in groups:
            check_pins(design, plan, report)
        if "layers" in groups:
            if not args.config:
                raise ParseError("the layers group needs the flow settings (--config)")
            check_layers(design, read_settings(args.config, platform), report)
        if "scan" in groups:
            check_scan(design, masters, report)
    except (ParseError, ValueError, IndexError, KeyError) as error:
        print(f"check_floorplan: cannot check {args.def_file}: {error}")
        sys.exit(2)

    if report.misses:
        print(f"check_floorplan: {len(report.misses)} misses in {args.def_file}")
        sys.exit(1)
    print(f"check_floorplan: {args.def_file} meets the floorplan and scan targets ({', '.join(groups)})")


if __name__ == "__main__":
    main()
