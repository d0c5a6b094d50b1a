#!/usr/bin/env python3
import argparse
import re
import sys

# Cells, signal routing and the M8 mesh cover these layers over the whole die
FULL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8"]
# The supply straps are the block's pins on this layer, and nothing else is drawn there
SUPPLY_LAYER = "M9"
SIGNAL_PIN_LAYERS = {"M2", "M3", "M4", "M5", "M6", "M7"}
SUPPLY_USE = {"VDD": "POWER", "VSS": "GROUND"}


class ParseError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = ""
        self.use = ""
        self.shapes = set()


# DEF

def read_def(path):
    """Die polygon and pins, in database units, from the head of a DEF up to END PINS."""
    units = None
    polygon = None
    pins = {}
    try:
        handle = open(path)
    except OSError as error:
        raise ParseError(f"{path}: {error.strerror}")
    with handle:
        in_pins = False
        item = []
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not in_pins:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) > 3 and words[3].isdigit():
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    points = list(zip(numbers[0::2], numbers[1::2]))
                    if len(points) == 2:
                        (x0, y0), (x1, y1) = points
                        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
                    polygon = points
                elif words[0] == "PINS":
                    in_pins = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            item.extend(words)
            if words[-1] == ";":
                pin = read_def_pin(item, path)
                pins[pin.name] = pin
                item = []
        else:
            raise ParseError(f"{path}: no complete PINS section")
    if units is None or polygon is None:
        raise ParseError(f"{path}: no UNITS or DIEAREA before the pins")
    if len(polygon) < 4:
        raise ParseError(f"{path}: DIEAREA has {len(polygon)} points")
    return units, polygon, pins


def read_def_pin(words, path):
    """One pin entry, its shapes moved to each port's placement; orientation N only."""
    if words[0] != "-" or len(words) < 2:
        raise ParseError(f"{path}: pin entry starts with {words[0]}")
    pin = Pin(words[1])
    ports = [[[], None]]
    try:
        for index, word in enumerate(words):
            if word == "DIRECTION":
                pin.direction = words[index + 1]
            elif word == "USE":
                pin.use = words[index + 1]
            elif word == "PORT" and (ports[-1][0] or ports[-1][1]):
                ports.append([[], None])
            elif word == "LAYER":
                numbers = [int(value) for value in words[index + 2:index + 10] if re.fullmatch(r"-?\d+", value)]
                if len(numbers) != 4:
                    raise ValueError
                ports[-1][0].append((words[index + 1], numbers))
            elif word in ("POLYGON", "VIA"):
                raise ParseError(f"{path}: pin {pin.name} has a {word} shape, which is not read")
            elif word in ("PLACED", "FIXED", "COVER"):
                if words[index + 5] != "N":
                    raise ParseError(f"{path}: pin {pin.name} has orientation {words[index + 5]}, only N is read")
                ports[-1][1] = (int(words[index + 2]), int(words[index + 3]))
    except (IndexError, ValueError):
        raise ParseError(f"{path}: pin {pin.name} can't be read")
    for boxes, place in ports:
        if place is None or not boxes:
            raise ParseError(f"{path}: pin {pin.name} has a port without a placed shape")
        for layer, (x0, y0, x1, y1) in boxes:
            pin.shapes.add((layer, place[0] + min(x0, x1), place[1] + min(y0, y1), place[0] + max(x0, x1),
                            place[1] + max(y0, y1)))
    return pin


# LEF

class Macro:
    def __init__(self):
        self.name = None
        self.size = None
        self.pins = {}
        self.obstructions = {}


def to_units(value, units):
    return round(float(value) * units)


def read_lef(path, units):
    """The one macro of an abstract: its size, pins and obstructions, in database units."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ParseError(f"{path}: {error.strerror}")
    macro = Macro()
    pin = None
    section = None
    layer = None
    ended = False
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        try:
            if keyword == "MACRO":
                if macro.name:
                    raise ParseError(f"{path}:{number}: a second MACRO")
                macro.name = words[1]
            elif macro.name is None:
                continue
            elif keyword == "SIZE":
                macro.size = (to_units(words[1], units), to_units(words[3], units))
            elif keyword == "PIN":
                pin = macro.pins.setdefault(words[1], Pin(words[1]))
                section = "pin"
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "LAYER" and section in ("pin", "obs"):
                layer = words[1]
            elif keyword == "RECT" and section in ("pin", "obs"):
                if layer is None:
                    raise ParseError(f"{path}:{number}: RECT before any LAYER")
                values = [to_units(value, units) for value in words[1:5]]
                box = (min(values[0], values[2]), min(values[1], values[3]),
                       max(values[0], values[2]), max(values[1], values[3]))
                if section == "pin":
                    pin.shapes.add((layer, *box))
                else:
                    macro.obstructions.setdefault(layer, []).append(box)
            elif keyword in ("POLYGON", "VIA", "PATH"):
                raise ParseError(f"{path}:{number}: {keyword} shapes are not read")
            elif keyword == "DIRECTION" and section == "pin":
                pin.direction = words[1]
            elif keyword == "USE" and section == "pin":
                pin.use = words[1]
            elif keyword == "END" and len(words) > 1 and words[1] == macro.name:
                ended = True
                break
            elif keyword == "END" and section == "pin" and pin and len(words) > 1 and words[1] == pin.name:
                section, layer, pin = None, None, None
            elif keyword == "END" and section == "obs" and len(words) == 1:
                section, layer = None, None
        except (IndexError, ValueError):
            raise ParseError(f"{path}:{number}: can't read '{line.strip()}'")
    if macro.name is None or macro.size is None or not ended:
        raise ParseError(f"{path}: no complete MACRO with a SIZE")
    return macro


# GEOMETRY

def inside(polygon, x, y):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def rectangles(polygon, holes=()):
    """The rectilinear polygon less the holes, as few rectangles as rows and columns allow."""
    xs = sorted({x for x, _ in polygon} | {box[0] for box in holes} | {box[2] for box in holes})
    ys = sorted({y for _, y in polygon} | {box[1] for box in holes} | {box[3] for box in holes})
    rows = []
    for y0, y1 in zip(ys, ys[1:]):
        runs = []
        for x0, x1 in zip(xs, xs[1:]):
            middle = ((x0 + x1) / 2, (y0 + y1) / 2)
            covered = inside(polygon, *middle) and not any(
                box[0] < middle[0] < box[2] and box[1] < middle[1] < box[3] for box in holes)
            if covered and runs and runs[-1][1] == x0:
                runs[-1][1] = x1
            elif covered:
                runs.append([x0, x1])
        rows.append((y0, y1, [tuple(run) for run in runs]))
    boxes = []
    open_boxes = {}
    for y0, y1, runs in rows:
        still_open = {}
        for run in runs:
            if run in open_boxes:
                box = open_boxes.pop(run)
                box[3] = y1
            else:
                box = [run[0], y0, run[1], y1]
                boxes.append(box)
            still_open[run] = box
        open_boxes = still_open
    return [tuple(box) for box in boxes]


def area(boxes):
    return sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in boxes)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def on_boundary(polygon, box):
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if x0 == x1 and box[0] <= x0 <= box[2] and box[3] > min(y0, y1) and box[1] < max(y0, y1):
            return True
        if y0 == y1 and box[1] <= y0 <= box[3] and box[2] > min(x0, x1) and box[0] < max(x0, x1):
            return True
    return False


def bounding_box(polygon):
    return (min(x for x, _ in polygon), min(y for _, y in polygon),
            max(x for x, _ in polygon), max(y for _, y in polygon))


# WRITE

def microns(value, units):
    text = f"{value / units:.4f}".rstrip("0").rstrip(".")
    return text if text != "-0" else "0"


def obstruction_lines(polygon, supply_boxes, units):
    lines = ["  OBS"]
    for layer, holes in [(layer, []) for layer in FULL_LAYERS] + [(SUPPLY_LAYER, supply_boxes)]:
        lines.append(f"    LAYER {layer} ;")
        for box in rectangles(polygon, holes):
            lines.append(f"      RECT {' '.join(microns(value, units) for value in box)} ;")
    lines.append("  END")
    return lines


def write(raw_path, def_path, out_path):
    units, polygon, pins = read_def(def_path)
    macro = read_lef(raw_path, units)
    supply_boxes = [shape[1:] for name in SUPPLY_USE if name in pins
                    for shape in pins[name].shapes if shape[0] == SUPPLY_LAYER]
    x0, y0, x1, y1 = bounding_box(polygon)
    if (x0, y0) != (0, 0) or macro.size != (x1, y1):
        raise ParseError(f"{raw_path}: SIZE {macro.size} is not the die's bounding box {(x1 - x0, y1 - y0)}")
    corners = " ".join(f"({microns(x, units)} {microns(y, units)})" for x, y in polygon)

    # The writer's own obstructions are replaced, and everything else is kept as written
    kept = []
    skipping = False
    for line in open(raw_path).read().splitlines():
        words = line.split()
        if words[:1] == ["OBS"]:
            skipping = True
            continue
        if skipping:
            if words == ["END"]:
                skipping = False
            continue
        if words[:2] == ["END", macro.name]:
            kept.append(f"  # The die is the polygon {corners}.")
            kept.append("  # SIZE is its bounding box, and the notch is left free of obstructions on every layer.")
            kept.extend(obstruction_lines(polygon, supply_boxes, units))
        kept.append(line)
    with open(out_path, "w") as handle:
        handle.write("\n".join(kept) + "\n")


# CHECK

def check(lef_path, def_path):
    units, polygon, pins = read_def(def_path)
    macro = read_lef(lef_path, units)
    misses = []
    box = bounding_box(polygon)
    if box[:2] != (0, 0) or macro.size != box[2:]:
        misses.append(f"outline: SIZE {macro.size} is not the die's bounding box {box[2:]} from the origin")

    # Pins as placed in the layout
    for name, placed in sorted(pins.items()):
        pin = macro.pins.get(name)
        if pin is None:
            misses.append(f"pins: {name} is not in the abstract")
            continue
        if pin.direction != placed.direction or pin.use != placed.use:
            misses.append(f"pins: {name} is {pin.direction} {pin.use} in the abstract, "
                          f"{placed.direction} {placed.use} in the layout")
        if pin.shapes != placed.shapes:
            misses.append(f"pins: {name} has other shapes in the abstract than in the layout")
    for name in sorted(set(macro.pins) - set(pins)):
        misses.append(f"pins: {name} is in the abstract only")

    # Supply pins
    for name, use in SUPPLY_USE.items():
        pin = macro.pins.get(name)
        if pin is None:
            continue
        if pin.use != use:
            misses.append(f"supply: {name} has USE {pin.use or 'none'}, not {use}")
        layers = {shape[0] for shape in pin.shapes}
        if not pin.shapes or layers != {SUPPLY_LAYER}:
            misses.append(f"supply: {name} is on {sorted(layers)}, not on {SUPPLY_LAYER} alone")

    # Signal pins on the die's edges
    for name, pin in sorted(macro.pins.items()):
        if name in SUPPLY_USE:
            continue
        for layer, *shape in sorted(pin.shapes):
            if layer not in SIGNAL_PIN_LAYERS:
                misses.append(f"pins: {name} is on {layer}")
            if not on_boundary(polygon, shape) or not inside(polygon, (shape[0] + shape[2]) / 2,
                                                            (shape[1] + shape[3]) / 2):
                misses.append(f"pins: {name} is not on an edge of the die")

    # Obstructions inside the L-shaped die only
    die_area = area(rectangles(polygon))
    outside = rectangles(list(((box[0], box[1]), (box[0], box[3]), (box[2], box[3]), (box[2], box[1]))),
                         rectangles(polygon))
    supply_boxes = [shape[1:] for name in SUPPLY_USE if name in macro.pins
                    for shape in macro.pins[name].shapes]
    for layer in FULL_LAYERS + [SUPPLY_LAYER]:
        boxes = macro.obstructions.get(layer, [])
        if not boxes:
            misses.append(f"obstructions: none on {layer}")
            continue
        if any(overlaps(obstruction, notch) for obstruction in boxes for notch in outside):
            misses.append(f"obstructions: {layer} reaches into the notch")
            continue
        if any(overlaps(a, b) for index, a in enumerate(boxes) for b in boxes[index + 1:]):
            misses.append(f"obstructions: {layer} has overlapping rectangles")
            continue
        expected = die_area
        if layer == SUPPLY_LAYER:
            if any(overlaps(obstruction, strap) for obstruction in boxes for strap in supply_boxes):
                misses.append(f"obstructions: {layer} covers a supply pin")
                continue
            expected -= area(supply_boxes)
        if area(boxes) != expected:
            misses.append(f"obstructions: {layer} covers {area(boxes) / units ** 2:.3f} um2, "
                          f"not {expected / units ** 2:.3f} um2")
    for layer in sorted(set(macro.obstructions) - set(FULL_LAYERS) - {SUPPLY_LAYER}):
        misses.append(f"obstructions: {layer} is obstructed, where the abstract obstructs metal layers only")
    return misses, len(pins)


def main():
    parser = argparse.ArgumentParser(description="Cut an abstract's obstructions to the die, or check an abstract "
                                                 "against the layout's DEF.")
    parser.add_argument("action", choices=["write", "check"])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True, help="the abstract to check, or the one to write")
    parser.add_argument("--raw", help="the abstract as the router wrote it (write)")
    args = parser.parse_args()
    try:
        if args.action == "write":
            if not args.raw:
                raise ParseError("write needs --raw")
            write(args.raw, args.def_path, args.lef)
            print(f"abstract: wrote {args.lef}")
            return 0
        misses, count = check(args.lef, args.def_path)
    except ParseError as error:
        print(f"abstract: FAIL {error}")
        return 2
    for miss in misses:
        print(f"MISS {miss}")
    print(f"abstract: {count} pins of the layout")
    print("abstract: FAIL" if misses else "abstract: PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
