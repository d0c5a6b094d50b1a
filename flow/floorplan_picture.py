#!/usr/bin/env python3
import argparse
import math
import re
import struct
import sys
import zlib
from array import array

WIDTH = 900
MARGIN_WEST, MARGIN_EAST, MARGIN_NORTH, MARGIN_SOUTH = 30, 14, 14, 40
TICK = 7.0
GAP = 16
LABEL_GAP = 12
LETTER_SIZE = 1.6
SWATCH, PITCH, PADDING = 14, 19, 10

# COLOURS
WHITE = (255, 255, 255)
DIE = (241, 241, 236)
OUTLINE = (60, 60, 60)
INK = (30, 30, 30)
MACRO = (84, 90, 98)
MACRO_EDGE = (30, 32, 36)
OTHER = (178, 178, 178)
PIN = (20, 20, 20)
SPARE = (0, 0, 0)

# Legend rows in data path order, each with its units and their colours
LEGEND = [
    ("u_input", [("u_input", "#00b7c7")]),
    ("u_sequencer", [("u_sequencer", "#a6d800")]),
    ("u_buffers_a, _b", [("u_buffers_a", "#a6611a"), ("u_buffers_b", "#dfc27d")]),
    ("u_interpolator_a, _b", [("u_interpolator_a", "#238b45"), ("u_interpolator_b", "#a1d99b")]),
    ("u_nco_a, _b", [("u_nco_a", "#6a3d9a"), ("u_nco_b", "#cab2d6")]),
    ("u_mixer_a, _b", [("u_mixer_a", "#e6550d"), ("u_mixer_b", "#fdae6b")]),
    ("u_clipper", [("u_clipper", "#f2c200")]),
    ("u_separator_a, _b", [("u_separator_a", "#1f65b4"), ("u_separator_b", "#9ecae1")]),
    ("u_subtractor_a, _b", [("u_subtractor_a", "#cb181d"), ("u_subtractor_b", "#fc9272")]),
    ("u_output", [("u_output", "#d4007a")]),
    ("u_registers", [("u_registers", "#4d4d00")]),
]

# Interfaces that are named as a group beside the pin edges
PORT_GROUPS = [("s_axis_", "s_axis"), ("m_axis_", "m_axis"), ("scan_", "scan")]
APB_PORTS = {"pclk", "presetn", "paddr", "psel", "penable", "pwrite", "pwdata", "prdata", "pready", "pslverr"}

UNIT_NAME = re.compile(r"(u_\w+)\\?[./]")

# Spare islands and revision ties, marked over the units with --spares
# (the spare flops' scan link buffers, spare_link_<n>, are drawn as other cells)
ISLAND_CELL = re.compile(r"^spare_(\d+)_")
SPARE_GATE = re.compile(r"^spare_gate_\d+$")
REVISION_PREFIX = "revision_"
SPARE_LEGEND = ["spare island", "spare clock gate", "revision tie"]
SPARE_PITCH = 16  # legend rows closer, so that the longer legend still fits the notch
MARK = 6


class PictureError(Exception):
    pass


def colour(text):
    return tuple(int(text[index:index + 2], 16) for index in (1, 3, 5))


# LIBRARY

def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = False
        try:
            handle = open(path)
        except OSError as error:
            raise PictureError(f"cannot read {path}: {error.strerror}")
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    master = words[1]
                    masters[master] = [0, 0, ""]
                    pin = False
                elif master is None:
                    continue
                elif words[0] == "SIZE" and not pin:
                    masters[master][0] = float(words[1])
                    masters[master][1] = float(words[3])
                elif words[0] == "CLASS" and not pin:
                    masters[master][2] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] in ("PIN", "OBS"):
                    pin = True
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == master:
                        master = None
                    else:
                        pin = False
    return masters


# DEF

class Layout:
    def __init__(self):
        self.units = 1000
        self.die = []
        self.components = []
        self.pins = []
        self.unplaced = 0
        self.sections = set()


def read_def(path):
    layout = Layout()
    try:
        handle = open(path)
    except OSError as error:
        raise PictureError(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "UNITS" and len(words) > 3:
                layout.units = int(words[3])
            elif keyword == "DIEAREA":
                while ";" not in words[-1]:
                    more = next(handle, None)
                    if more is None:
                        raise PictureError(f"{path} ends inside DIEAREA")
                    words += more.split()
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                points = list(zip(numbers[0::2], numbers[1::2]))
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
                layout.die = points
            elif keyword == "COMPONENTS":
                layout.sections.add(keyword)
                for item in section(handle):
                    read_component(layout, item)
            elif keyword == "PINS":
                layout.sections.add(keyword)
                for item in section(handle):
                    read_pin(layout, item)
            if {"COMPONENTS", "PINS"} <= layout.sections:
                break
    if len(layout.die) < 3:
        raise PictureError(f"{path} has no DIEAREA")
    for keyword in ("COMPONENTS", "PINS"):
        if keyword not in layout.sections:
            raise PictureError(f"{path} has no {keyword} section")
    return layout


def section(handle):
    words = []
    for line in handle:
        for word in line.replace(";", " ; ").split():
            if word == ";":
                yield words
                words = []
            elif word == "END" and not words:
                return
            else:
                words.append(word)
    raise PictureError("section without END")


def read_component(layout, item):
    if len(item) < 3 or item[0] != "-":
        raise PictureError(f"component not understood: {' '.join(item[:6])}")
    for index, word in enumerate(item):
        if word in ("PLACED", "FIXED", "COVER") and index + 5 < len(item) and item[index + 1] == "(":
            layout.components.append((item[1], item[2], int(item[index + 2]), int(item[index + 3]), item[index + 5]))
            return
    layout.unplaced += 1


def read_pin(layout, item):
    if len(item) < 2 or item[0] != "-":
        raise PictureError(f"pin not understood: {' '.join(item[:6])}")
    use = "SIGNAL"
    box = None
    for index, word in enumerate(item):
        if word == "USE":
            use = item[index + 1]
        elif word == "LAYER" and box is None:
            numbers = [int(value) for value in item[index + 2:index + 10] if value.lstrip("-").isdigit()]
            box = numbers[:4]
        elif word in ("PLACED", "FIXED", "COVER") and item[index + 1] == "(":
            x, y = int(item[index + 2]), int(item[index + 3])
            if use in ("POWER", "GROUND"):
                return
            if box and len(box) == 4:
                x0, y0, x1, y1 = oriented(box, item[index + 5])
                x, y = x + (x0 + x1) / 2, y + (y0 + y1) / 2
            layout.pins.append((item[1], x, y))
            return


def oriented(box, orient):
    x0, y0, x1, y1 = box
    turned = {
        "N": (x0, y0, x1, y1), "S": (-x1, -y1, -x0, -y0), "FN": (-x1, y0, -x0, y1), "FS": (x0, -y1, x1, -y0),
        "W": (-y1, x0, -y0, x1), "E": (y0, -x1, y1, -x0), "FW": (y0, x0, y1, x1), "FE": (-y1, -x1, -y0, -x0),
    }
    if orient not in turned:
        raise PictureError(f"orientation {orient} not understood")
    return turned[orient]


# RASTER

class Canvas:
    def __init__(self, width, height, background):
        self.width = width
        self.height = height
        self.pixels = bytearray(bytes(background) * (width * height))

    def blend(self, x, y, rgb, alpha):
        if alpha <= 0 or not (0 <= x < self.width and 0 <= y < self.height):
            return
        index = (y * self.width + x) * 3
        if alpha >= 1:
            self.pixels[index:index + 3] = bytes(rgb)
            return
        for channel in range(3):
            old = self.pixels[index + channel]
            self.pixels[index + channel] = round(old + (rgb[channel] - old) * alpha)

    def rectangle(self, x0, y0, x1, y1, rgb):
        for y in range(max(0, round(y0)), min(self.height, round(y1))):
            start = (y * self.width + max(0, round(x0))) * 3
            end = (y * self.width + min(self.width, round(x1))) * 3
            if end > start:
                self.pixels[start:end] = bytes(rgb) * ((end - start) // 3)

    def strokes(self, segments, width, rgb):
        half = width / 2
        cover = {}
        for (ax, ay), (bx, by) in segments:
            dx, dy = bx - ax, by - ay
            length = dx * dx + dy * dy
            for y in range(math.floor(min(ay, by) - half - 1), math.ceil(max(ay, by) + half + 1)):
                for x in range(math.floor(min(ax, bx) - half - 1), math.ceil(max(ax, bx) + half + 1)):
                    px, py = x + 0.5, y + 0.5
                    t = 0.0 if length == 0 else max(0.0, min(1.0, ((px - ax) * dx + (py - ay) * dy) / length))
                    distance = math.hypot(px - ax - t * dx, py - ay - t * dy)
                    alpha = min(1.0, half + 0.5 - distance)
                    if alpha > cover.get((x, y), 0):
                        cover[(x, y)] = alpha
        for (x, y), alpha in sorted(cover.items()):
            self.blend(x, y, rgb, alpha)

    def polygon(self, points, rgb):
        edges = list(zip(points, points[1:] + points[:1]))
        for y in range(self.height):
            centre = y + 0.5
            crossings = sorted(ax + (centre - ay) * (bx - ax) / (by - ay)
                               for (ax, ay), (bx, by) in edges if (ay <= centre) != (by <= centre))
            for left, right in zip(crossings[0::2], crossings[1::2]):
                self.rectangle(left, y, right, y + 1, rgb)

    def png(self):
        stride = self.width * 3
        raw = bytearray()
        for y in range(self.height):
            raw.append(0)
            raw += self.pixels[y * stride:(y + 1) * stride]

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        return (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(bytes(raw), 9))
                + chunk(b"IEND", b""))


# LETTERING
# A small stroke font on a grid with cap height 7 and x-height 5, so that labels scale and stay smooth

def arc(cx, cy, rx, ry, start, end):
    count = max(2, round(abs(end - start) / 15) + 1)
    return [(cx + rx * math.cos(math.radians(start + (end - start) * step / (count - 1))),
             cy + ry * math.sin(math.radians(start + (end - start) * step / (count - 1)))) for step in range(count)]


def font():
    bowl = arc(2, 2.5, 2, 2.5, 0, 360)
    glyphs = {
        " ": (2.2, []),
        "a": (4, [bowl, [(4, 5), (4, 0)]]),
        "b": (4, [bowl, [(0, 7), (0, 0)]]),
        "c": (4, [arc(2, 2.5, 2, 2.5, 40, 320)]),
        "d": (4, [bowl, [(4, 7), (4, 0)]]),
        "e": (4, [[(0, 2.5), (4, 2.5)] + arc(2, 2.5, 2, 2.5, 0, 320)]),
        "f": (3, [[(1, 0)] + arc(2.5, 5.5, 1.5, 1.5, 180, 40), [(0, 5), (2.8, 5)]]),
        "g": (4, [bowl, [(4, 5), (4, -0.5)] + arc(2, -0.5, 2, 1.5, 0, -150)]),
        "h": (4, [[(0, 7), (0, 0)], [(0, 3)] + arc(2, 3, 2, 2, 180, 0) + [(4, 0)]]),
        "i": (0.6, [[(0.3, 5), (0.3, 0)], [(0.3, 6.8), (0.3, 6.8)]]),
        "j": (1.8, [[(1.5, 5), (1.5, -1)] + arc(0.5, -1, 1, 1, 0, -150), [(1.5, 6.8), (1.5, 6.8)]]),
        "k": (3.8, [[(0, 7), (0, 0)], [(3.6, 5), (0, 1.8)], [(1.3, 2.9), (3.8, 0)]]),
        "l": (0.6, [[(0.3, 7), (0.3, 0)]]),
        "m": (5.4, [[(0, 5), (0, 0)], [(0, 3.4)] + arc(1.35, 3.4, 1.35, 1.6, 180, 0) + [(2.7, 0)],
                    [(2.7, 3.4)] + arc(4.05, 3.4, 1.35, 1.6, 180, 0) + [(5.4, 0)]]),
        "n": (4, [[(0, 5), (0, 0)], [(0, 3)] + arc(2, 3, 2, 2, 180, 0) + [(4, 0)]]),
        "o": (4, [bowl]),
        "p": (4, [bowl, [(0, 5), (0, -2)]]),
        "q": (4, [bowl, [(4, 5), (4, -2)]]),
        "r": (2.8, [[(0, 5), (0, 0)], [(0, 2.8)] + arc(2.6, 2.8, 2.6, 2.2, 180, 70)]),
        "s": (3.6, [arc(1.8, 3.75, 1.7, 1.25, 20, 270) + arc(1.8, 1.25, 1.8, 1.25, 90, -160)]),
        "t": (2.8, [[(1, 6.5), (1, 1)] + arc(2.2, 1, 1.2, 1, 180, 300), [(0, 5), (2.8, 5)]]),
        "u": (4, [[(0, 5), (0, 2)] + arc(2, 2, 2, 2, 180, 360), [(4, 5), (4, 0)]]),
        "v": (4, [[(0, 5), (2, 0), (4, 5)]]),
        "w": (5.4, [[(0, 5), (1.35, 0), (2.7, 4), (4.05, 0), (5.4, 5)]]),
        "x": (4, [[(0, 5), (4, 0)], [(0, 0), (4, 5)]]),
        "y": (4, [[(0, 5), (2, 0)], [(4, 5), (1.1, -2)]]),
        "z": (4, [[(0, 5), (4, 5), (0, 0), (4, 0)]]),
        "0": (4, [arc(2, 3.5, 2, 3.5, 0, 360)]),
        "1": (3, [[(0.4, 5.6), (2, 7), (2, 0)]]),
        "2": (4, [arc(2, 5, 2, 2, 155, -30) + [(0, 0), (4.1, 0)]]),
        "3": (4, [arc(2, 5.25, 1.9, 1.75, 150, -90) + arc(2, 1.75, 2, 1.75, 90, -150)]),
        "4": (4.2, [[(3.2, 0), (3.2, 7), (0, 2), (4.2, 2)]]),
        "5": (4, [[(3.8, 7), (0.4, 7), (0.2, 3.8)] + arc(2, 2.2, 2, 2.2, 130, -150)]),
        "6": (4, [arc(4.2, 2.5, 4.2, 4.5, 95, 180) + arc(2, 2.2, 2, 2.2, 180, 540)]),
        "7": (4, [[(0, 7), (4, 7), (1.2, 0)]]),
        "8": (4, [arc(2, 5.3, 1.7, 1.7, 0, 360), arc(2, 1.8, 2, 1.8, 0, 360)]),
        "9": (4, [arc(2, 4.8, 2, 2.2, 0, 360) + arc(-0.2, 4.5, 4.2, 4.5, 0, -85)]),
        "A": (4.6, [[(0, 0), (2.3, 7), (4.6, 0)], [(0.8, 2.4), (3.8, 2.4)]]),
        "B": (4.4, [[(0, 3.5), (2.5, 3.5)] + arc(2.5, 5.25, 1.75, 1.75, -90, 90) + [(0, 7), (0, 0), (2.5, 0)]
                    + arc(2.5, 1.75, 1.9, 1.75, -90, 90)]),
        "C": (4.8, [arc(2.6, 3.5, 2.6, 3.5, 40, 320)]),
        "D": (4.6, [[(1.3, 0), (0, 0), (0, 7), (1.3, 7)] + arc(1.3, 3.5, 3.3, 3.5, 90, -90)]),
        "E": (4, [[(4, 7), (0, 7), (0, 0), (4, 0)], [(0, 3.5), (3.2, 3.5)]]),
        "F": (4, [[(4, 7), (0, 7), (0, 0)], [(0, 3.5), (3.2, 3.5)]]),
        "G": (5, [arc(2.6, 3.5, 2.6, 3.5, 40, 360) + [(2.8, 3.5)]]),
        "H": (4.5, [[(0, 0), (0, 7)], [(4.5, 0), (4.5, 7)], [(0, 3.5), (4.5, 3.5)]]),
        "I": (0.6, [[(0.3, 0), (0.3, 7)]]),
        "K": (4.4, [[(0, 0), (0, 7)], [(4.2, 7), (0, 2.4)], [(1.5, 4), (4.4, 0)]]),
        "L": (3.8, [[(0, 7), (0, 0), (3.8, 0)]]),
        "M": (5.4, [[(0, 0), (0, 7), (2.7, 1.4), (5.4, 7), (5.4, 0)]]),
        "N": (4.5, [[(0, 0), (0, 7), (4.5, 0), (4.5, 7)]]),
        "O": (5.2, [arc(2.6, 3.5, 2.6, 3.5, 0, 360)]),
        "P": (4.2, [[(0, 0), (0, 7), (2.3, 7)] + arc(2.3, 5.1, 1.9, 1.9, 90, -90) + [(0, 3.2)]]),
        "R": (4.4, [[(0, 0), (0, 7), (2.3, 7)] + arc(2.3, 5.1, 1.9, 1.9, 90, -90) + [(0, 3.2)],
                    [(2.3, 3.2), (4.4, 0)]]),
        "S": (4.4, [arc(2.2, 5.25, 2.1, 1.75, 25, 270) + arc(2.2, 1.75, 2.2, 1.75, 90, -155)]),
        "T": (4.6, [[(0, 7), (4.6, 7)], [(2.3, 7), (2.3, 0)]]),
        "U": (4.5, [[(0, 7), (0, 2.3)] + arc(2.25, 2.3, 2.25, 2.3, 180, 360) + [(4.5, 7)]]),
        "V": (4.6, [[(0, 7), (2.3, 0), (4.6, 7)]]),
        "W": (6, [[(0, 7), (1.5, 0), (3, 6), (4.5, 0), (6, 7)]]),
        "X": (4.5, [[(0, 7), (4.5, 0)], [(0, 0), (4.5, 7)]]),
        "Y": (4.6, [[(0, 7), (2.3, 3.4), (4.6, 7)], [(2.3, 3.4), (2.3, 0)]]),
        "Z": (4.5, [[(0, 7), (4.5, 7), (0, 0), (4.5, 0)]]),
        "J": (3.6, [[(3.6, 7), (3.6, 2)] + arc(1.8, 2, 1.8, 2, 0, -180)]),
        "Q": (5.2, [arc(2.6, 3.5, 2.6, 3.5, 0, 360), [(3.2, 1.4), (5.4, -0.6)]]),
        "_": (4, [[(0, -1.3), (4, -1.3)]]),
        ".": (0.6, [[(0.3, 0.2), (0.3, 0.2)]]),
        ",": (1, [[(0.8, 0.4), (0, -1.4)]]),
        ":": (0.6, [[(0.3, 0.2), (0.3, 0.2)], [(0.3, 4.3), (0.3, 4.3)]]),
        "(": (2, [arc(2.6, 2.5, 2.3, 4.7, 117, 243)]),
        ")": (2, [arc(-0.6, 2.5, 2.3, 4.7, -63, 63)]),
        "[": (1.6, [[(1.6, 7), (0, 7), (0, -1.5), (1.6, -1.5)]]),
        "]": (1.6, [[(0, 7), (1.6, 7), (1.6, -1.5), (0, -1.5)]]),
        "/": (3, [[(0, -1), (3, 7)]]),
        "-": (2.6, [[(0, 3), (2.6, 3)]]),
    }
    return glyphs


GLYPHS = font()
LETTER_SPACE = 1.7


def text_width(text, size):
    return (sum(GLYPHS[char][0] + LETTER_SPACE for char in text) - LETTER_SPACE) * size


def lettering(canvas, text, x, y, size, rgb, upright=True, stroke=1.35):
    # x, y is the start of the baseline; a text that is not upright reads from bottom to top
    segments = []
    advance = 0.0
    for char in text:
        if char not in GLYPHS:
            raise PictureError(f"no glyph for {char!r}")
        width, paths = GLYPHS[char]
        for path in paths:
            points = []
            for gx, gy in path:
                along, across = (advance + gx) * size, gy * size
                points.append((x + along, y - across) if upright else (x - across, y - along))
            segments += list(zip(points, points[1:]))
        advance += width + LETTER_SPACE
    canvas.strokes(segments, stroke, rgb)


# PICTURE

# Die coordinates to pixels, x to the east and y to the south
class Frame:
    def __init__(self, layout, width, legend_room):
        xs = [x for x, _ in layout.die]
        ys = [y for _, y in layout.die]
        self.west, self.east, self.south, self.north = min(xs), max(xs), min(ys), max(ys)
        self.scale = (width - MARGIN_WEST - MARGIN_EAST - legend_room) / (self.east - self.west)
        self.width = width
        self.height = MARGIN_NORTH + MARGIN_SOUTH + math.ceil((self.north - self.south) * self.scale)

    def x(self, value):
        return MARGIN_WEST + (value - self.west) * self.scale

    def y(self, value):
        return MARGIN_NORTH + (self.north - value) * self.scale


def notch_of(points):
    # The bounding box corner that the die leaves out, and the inner corner opposite it
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(points) != 6 or len(xs) != 3 or len(ys) != 3:
        return None
    corners = [(x, y) for x in (xs[0], xs[2]) for y in (ys[0], ys[2])]
    missing = [corner for corner in corners if corner not in points]
    if len(missing) != 1:
        return None
    cx, cy = missing[0]
    inner = (xs[1], ys[1])
    return (min(cx, inner[0]), min(cy, inner[1]), max(cx, inner[0]), max(cy, inner[1]))


def unit_table():
    units = {}
    for _, members in LEGEND:
        for name, text in members:
            units[name] = len(units)
    colours = [colour(text) for _, members in LEGEND for _, text in members]
    return units, colours


def legend_size(size, spares=False):
    labels = [label for label, _ in LEGEND] + ["other cells", "SRAM macro", "pins"] + (SPARE_LEGEND if spares else [])
    width = 2 * SWATCH + 3 + 10 + max(text_width(label, size) for label in labels)
    pitch = SPARE_PITCH if spares else PITCH
    return math.ceil(width + 2 * PADDING), len(labels) * pitch + 2 * PADDING - (pitch - SWATCH)


def draw_legend(canvas, left, top, size, colours, spares=False):
    width, height = legend_size(size, spares)
    canvas.rectangle(left, top, left + width, top + height, WHITE)
    edge = [(left + 0.5, top + 0.5), (left + width - 0.5, top + 0.5), (left + width - 0.5, top + height - 0.5),
            (left + 0.5, top + height - 0.5), (left + 0.5, top + 0.5)]
    canvas.strokes(list(zip(edge, edge[1:])), 1.0, (150, 150, 150))
    x, y = left + PADDING, top + PADDING
    text_left = x + 2 * SWATCH + 3 + 10
    baseline = (SWATCH + 7 * size) / 2
    swatches = iter(colours)
    pitch = SPARE_PITCH if spares else PITCH
    for label, members in LEGEND:
        for column in range(len(members)):
            canvas.rectangle(x + column * (SWATCH + 3), y, x + column * (SWATCH + 3) + SWATCH, y + SWATCH,
                             next(swatches))
        lettering(canvas, label, text_left, y + baseline, size, INK)
        y += pitch
    canvas.rectangle(x, y, x + SWATCH, y + SWATCH, OTHER)
    lettering(canvas, "other cells", text_left, y + baseline, size, INK)
    y += pitch
    canvas.rectangle(x, y, x + SWATCH, y + SWATCH, MACRO_EDGE)
    canvas.rectangle(x + 1, y + 1, x + SWATCH - 1, y + SWATCH - 1, MACRO)
    lettering(canvas, "SRAM macro", text_left, y + baseline, size, INK)
    y += pitch
    canvas.strokes([((x + step + 0.5, y + 1), (x + step + 0.5, y + SWATCH - 1)) for step in range(1, SWATCH, 3)],
                   1.1, PIN)
    lettering(canvas, "pins", text_left, y + baseline, size, INK)
    if not spares:
        return
    y += pitch
    marks = [island_mark, gate_mark, lambda canvas, box: revision_marks(canvas, [box])]
    for label, mark in zip(SPARE_LEGEND, marks):
        centre = SWATCH / 2
        mark(canvas, (x + centre - MARK / 2, y + centre - MARK / 2, x + centre + MARK / 2, y + centre + MARK / 2))
        lettering(canvas, label, text_left, y + baseline, size, INK)
        y += pitch


# SPARE MARKS
# Each mark has a white rim, so that it stands out from every unit colour

def grown(box, least):
    left, top, right, bottom = box
    grow_x, grow_y = max(0.0, least - (right - left)) / 2, max(0.0, least - (bottom - top)) / 2
    return round(left - grow_x), round(top - grow_y), round(right + grow_x), round(bottom + grow_y)


def island_mark(canvas, box):
    left, top, right, bottom = grown(box, MARK)
    canvas.rectangle(left - 1, top - 1, right + 1, bottom + 1, WHITE)
    canvas.rectangle(left, top, right, bottom, SPARE)


def gate_mark(canvas, box):
    left, top, right, bottom = grown(box, MARK)
    canvas.rectangle(left - 1, top - 1, right + 1, bottom + 1, WHITE)
    canvas.rectangle(left, top, right, bottom, SPARE)
    canvas.rectangle(left + 2, top + 2, right - 2, bottom - 2, WHITE)


def revision_marks(canvas, boxes):
    # Edges first, so that the marks of neighbouring ties merge into one
    boxes = [grown(box, MARK) for box in boxes]
    for left, top, right, bottom in boxes:
        canvas.rectangle(left - 1, top - 1, right + 1, bottom + 1, SPARE)
    for left, top, right, bottom in boxes:
        canvas.rectangle(left, top, right, bottom, WHITE)


def port_label(names):
    groups = []
    for name in names:
        base = name.split("[")[0]
        group = "APB" if base in APB_PORTS else base
        for prefix, title in PORT_GROUPS:
            if base.startswith(prefix):
                group = title
        if group not in groups:
            groups.append(group)
    return ", ".join(groups)


def draw(layout, masters, width, spares=False):
    units, colours = unit_table()
    size = LETTER_SIZE
    notch = notch_of(layout.die)
    legend_width, legend_height = legend_size(size, spares)
    frame = Frame(layout, width, 0)
    if notch is None or ((notch[2] - notch[0]) * frame.scale < legend_width + 2 * GAP
                         or (notch[3] - notch[1]) * frame.scale < legend_height + 2 * GAP):
        notch = None
        frame = Frame(layout, width, legend_width + GAP)
    canvas = Canvas(frame.width, frame.height, WHITE)
    die = [(frame.x(x), frame.y(y)) for x, y in layout.die]
    canvas.polygon(die, DIE)

    # Standard cells, a coverage layer for each unit and one for all other logic. A pixel takes the
    # colour of the layer with the most area in it, at no less than 60% strength, so that the gaps
    # left by fill and taps do not wash out the units' regions.
    count = len(colours) + 1
    pixels = frame.width * frame.height
    coverage = [array("f", bytes(4 * pixels)) for _ in range(count)]
    touched = bytearray(pixels)
    macros = []
    islands = {}
    gates = []
    revision = []
    drawn = [0] * count
    for name, master, x, y, orient in layout.components:
        if master not in masters:
            raise PictureError(f"no LEF for master {master} of {name}")
        master_width, master_height, kind = masters[master]
        master_width, master_height = round(master_width * layout.units), round(master_height * layout.units)
        if orient in ("E", "W", "FE", "FW"):
            master_width, master_height = master_height, master_width
        if kind.startswith("BLOCK"):
            macros.append((x, y, x + master_width, y + master_height))
            continue
        if kind.startswith("CORE SPACER") or kind.startswith("CORE WELLTAP") or kind.startswith("ENDCAP"):
            continue
        island = ISLAND_CELL.match(name)
        if spares and (island or SPARE_GATE.match(name) or name.startswith(REVISION_PREFIX)):
            box = (x, y, x + master_width, y + master_height)
            if island:
                islands.setdefault(int(island.group(1)), []).append(box)
            elif name.startswith(REVISION_PREFIX):
                revision.append(box)
            else:
                gates.append(box)
            continue
        match = UNIT_NAME.match(name)
        if match and match.group(1) not in units:
            raise PictureError(f"unit {match.group(1)} of {name} has no colour")
        layer = units[match.group(1)] if match else count - 1
        drawn[layer] += 1
        values = coverage[layer]
        left, right = frame.x(x), frame.x(x + master_width)
        top, bottom = frame.y(y + master_height), frame.y(y)
        for row in range(max(0, math.floor(top)), min(frame.height, math.ceil(bottom))):
            height = min(bottom, row + 1) - max(top, row)
            for column in range(max(0, math.floor(left)), min(frame.width, math.ceil(right))):
                index = row * frame.width + column
                values[index] += height * (min(right, column + 1) - max(left, column))
                touched[index] = 1
    palette = colours + [OTHER]
    present = [layer for layer in range(count) if drawn[layer]]
    for index in range(pixels):
        if not touched[index]:
            continue
        best, best_area, total = None, 0.0, 0.0
        for layer in present:
            area = coverage[layer][index]
            total += area
            if area > best_area:
                best, best_area = layer, area
        if best is None:
            continue
        canvas.blend(index % frame.width, index // frame.width, palette[best], min(1.0, 0.6 + total))

    for x0, y0, x1, y1 in macros:
        left, right, top, bottom = round(frame.x(x0)), round(frame.x(x1)), round(frame.y(y1)), round(frame.y(y0))
        canvas.rectangle(left, top, right, bottom, MACRO_EDGE)
        canvas.rectangle(left + 1, top + 1, right - 1, bottom - 1, MACRO)
    canvas.strokes(list(zip(die, die[1:] + die[:1])), 1.6, OUTLINE)

    # Spare islands by their cells' bounding box, spare clock gates and revision ties one by one
    marks = {"islands": {}, "island_cells": 0, "gates": [], "revision": []}
    for island, boxes in sorted(islands.items()):
        box = (frame.x(min(box[0] for box in boxes)), frame.y(max(box[3] for box in boxes)),
               frame.x(max(box[2] for box in boxes)), frame.y(min(box[1] for box in boxes)))
        marks["islands"][island] = grown(box, MARK)
        marks["island_cells"] += len(boxes)
    for key, boxes in (("gates", gates), ("revision", revision)):
        for x0, y0, x1, y1 in boxes:
            marks[key].append(grown((frame.x(x0), frame.y(y1), frame.x(x1), frame.y(y0)), MARK))
    for box in marks["islands"].values():
        island_mark(canvas, box)
    for box in marks["gates"]:
        gate_mark(canvas, box)
    revision_marks(canvas, marks["revision"])

    # Legend in the notch, or beside the die when the notch is too small
    if notch:
        left, top = round(frame.x(notch[2])) - legend_width, round(frame.y(notch[3]))
    else:
        left, top = frame.width - MARGIN_EAST - legend_width, MARGIN_NORTH
    draw_legend(canvas, left, top, size, colours, spares)
    draw_pins(canvas, frame, layout, die, size, [(left, top, left + legend_width, top + legend_height)])

    # Scale bar under the south-east corner
    bar = scale_bar(frame, layout.units)
    right = frame.x(frame.east)
    left = right - bar * layout.units * frame.scale
    base = frame.height - 12
    canvas.rectangle(left, base - 3, right, base, INK)
    label = f"{bar} um"
    lettering(canvas, label, left - text_width(label, size) - 6, base + 1, size, INK)
    return canvas, drawn, len(macros), marks


def draw_pins(canvas, frame, layout, die, size, taken):
    # A tick for each pin to the outside of its edge, and one label an edge beside the ticks
    area = sum(ax * by - bx * ay for (ax, ay), (bx, by) in zip(die, die[1:] + die[:1]))
    edges = list(zip(layout.die, layout.die[1:] + layout.die[:1]))
    on_edge = {}
    for name, x, y in layout.pins:
        nearest = min(range(len(edges)), key=lambda index: edge_distance(edges[index], x, y))
        on_edge.setdefault(nearest, []).append((name, x, y))
    ticks = []
    tick_boxes = []
    labels = []
    for index, pins in sorted(on_edge.items()):
        (ax, ay), (bx, by) = [(frame.x(px), frame.y(py)) for px, py in edges[index]]
        length = math.hypot(bx - ax, by - ay)
        normal = ((by - ay) / length, -(bx - ax) / length) if area > 0 else (-(by - ay) / length, (bx - ax) / length)
        spots = []
        for name, x, y in pins:
            px, py = frame.x(x), frame.y(y)
            t = ((px - ax) * (bx - ax) + (py - ay) * (by - ay)) / (length * length)
            spots.append((ax + t * (bx - ax), ay + t * (by - ay)))
        ends = [(x + normal[0] * TICK, y + normal[1] * TICK) for x, y in spots]
        ticks += list(zip(spots, ends))
        tick_boxes.append((min(x for x, _ in spots + ends) - 1, min(y for _, y in spots + ends) - 1,
                           max(x for x, _ in spots + ends) + 1, max(y for _, y in spots + ends) + 1))
        middle = ((min(x for x, _ in spots) + max(x for x, _ in spots)) / 2,
                  (min(y for _, y in spots) + max(y for _, y in spots)) / 2)
        labels.append((port_label([name for name, _, _ in pins]), middle, normal))
    canvas.strokes(ticks, 1.1, PIN)

    # A label slides along its edge until it clears the ticks, the legend and the labels before it
    for label, middle, normal in labels:
        for shift in [0] + [sign * step for step in range(2, 400, 2) for sign in (1, -1)]:
            place = label_place(label, middle, normal, shift, size)
            box = place[3]
            inside = box[0] >= 0 and box[1] >= 0 and box[2] <= canvas.width and box[3] <= canvas.height
            if inside and not any(overlap(box, other) for other in tick_boxes) \
                    and not any(overlap(box, other, LABEL_GAP) for other in taken):
                break
        else:
            place = label_place(label, middle, normal, 0, size)
        upright, start, baseline, box = place
        taken.append(box)
        if upright:
            lettering(canvas, label, start, baseline, size, INK)
        else:
            lettering(canvas, label, baseline, start, size, INK, upright=False)


def label_place(label, middle, normal, shift, size):
    cap, descent, span = 7 * size, 2 * size, text_width(label, size)
    if abs(normal[1]) >= abs(normal[0]):
        baseline = middle[1] + normal[1] * (TICK + 6) + (cap if normal[1] > 0 else 0)
        start = middle[0] - span / 2 + shift
        return True, start, baseline, (start, baseline - cap, start + span, baseline + descent)
    baseline = middle[0] + normal[0] * (TICK + 6) + (cap if normal[0] > 0 else 0)
    start = middle[1] + span / 2 + shift
    return False, start, baseline, (baseline - cap, start - span, baseline + descent, start)


def overlap(first, second, gap=0):
    return (first[0] < second[2] + gap and second[0] < first[2] + gap and first[1] < second[3] + gap
            and second[1] < first[3] + gap)


def scale_bar(frame, units):
    # The round length in um nearest above a twelfth of the die's width
    span = (frame.east - frame.west) / units / 12
    for length in (1, 2, 5, 10, 20, 50, 100, 200, 500, 1000, 2000, 5000):
        if length > span:
            return length
    return 10000


def edge_distance(edge, x, y):
    (ax, ay), (bx, by) = edge
    dx, dy = bx - ax, by - ay
    length = dx * dx + dy * dy
    t = 0.0 if length == 0 else max(0.0, min(1.0, ((x - ax) * dx + (y - ay) * dy) / length))
    return math.hypot(x - ax - t * dx, y - ay - t * dy)


def main():
    parser = argparse.ArgumentParser(description="Picture of the floorplan: units by colour, macros and pins")
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the masters' sizes, repeated")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=WIDTH)
    parser.add_argument("--spares", action="store_true", help="mark spare islands, spare clock gates and revision ties")
    args = parser.parse_args()

    try:
        if not args.lef:
            raise PictureError("no LEF given")
        masters = read_lefs(args.lef)
        layout = read_def(args.layout)
        canvas, drawn, macros, marks = draw(layout, masters, args.width, args.spares)
        data = canvas.png()
        with open(args.out, "wb") as handle:
            handle.write(data)
    except (PictureError, OSError) as error:
        print(f"floorplan picture: FAIL {error}")
        return 1
    print(f"floorplan picture: {args.out}, {canvas.width} x {canvas.height} px")
    print(f"floorplan picture: {sum(drawn[:-1])} unit cells, {drawn[-1]} other cells, {macros} macros, "
          f"{len(layout.pins)} pins, {layout.unplaced} components unplaced")
    if args.spares:
        print(f"floorplan picture: {len(marks['islands'])} spare islands of {marks['island_cells']} cells, "
              f"{len(marks['gates'])} spare clock gates and {len(marks['revision'])} revision ties marked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
