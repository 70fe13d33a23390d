# ------------------------------------------------------------------
# congestion_map.py
# Global-route congestion map from the route guides
# ------------------------------------------------------------------

import argparse
import math
import re
import struct
import sys
import zlib
from array import array
from bisect import bisect_left, bisect_right

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
THRESHOLDS = (0.8, 0.9, 1.0)


def fail(message):
    raise SystemExit("congestion_map: " + message)


def open_text(path, what):
    try:
        return open(path, encoding="ascii")
    except OSError as error:
        fail(f"cannot read the {what} {path}: {error.strerror}")


# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

def read_grid(path):
    grid = {"region": [], "macros": [], "layers": {}, "tracks": {},
            "blockages": {layer: [] for layer in LAYERS}}
    with open_text(path, "grid file") as stream:
        try:
            lines = stream.readlines()
        except UnicodeDecodeError:
            fail(f"{path} is not a text file")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        try:
            if kind == "units" and len(fields) == 2:
                grid["units"] = int(fields[1])
            elif kind == "die" and len(fields) == 5:
                grid["die"] = tuple(int(value) for value in fields[1:])
            elif kind == "region" and len(fields) == 6:
                grid["region"].append(tuple(int(value) for value in fields[2:]))
            elif kind == "layer" and len(fields) == 6 and fields[2] in ("HORIZONTAL", "VERTICAL"):
                grid["layers"][fields[1]] = (fields[2], int(fields[3]), int(fields[4]), int(fields[5]))
            elif kind == "tracks" and len(fields) > 2:
                grid["tracks"][fields[1]] = sorted(int(value) for value in fields[2:])
            elif kind == "macro" and len(fields) == 6:
                grid["macros"].append((fields[1], tuple(int(value) for value in fields[2:])))
            elif kind == "blockage" and len(fields) == 6 and fields[1] in LAYERS:
                grid["blockages"][fields[1]].append(tuple(int(value) for value in fields[2:]))
            else:
                raise ValueError
        except ValueError:
            fail(f"{path}:{number}: unreadable line: {line.strip()[:80]}")

    for key in ("units", "die"):
        if key not in grid:
            fail(f"{path} gives no {key}")
    if not grid["region"]:
        fail(f"{path} gives no region box")
    if not grid["macros"]:
        fail(f"{path} gives no macros")
    for layer in LAYERS:
        if layer not in grid["layers"] or layer not in grid["tracks"]:
            fail(f"{path} gives no direction or tracks for {layer}")
    return grid


# The flow applies route_adjustments pair by pair, so the same list is
# read here rather than repeated.
def read_adjustments(path):
    with open_text(path, "route settings") as stream:
        text = stream.read()
    match = re.search(r"^\s*set\s+route_adjustments\s+\{([^}]*)\}", text, re.M)
    if not match:
        fail(f"{path} sets no route_adjustments")
    fields = match.group(1).split()
    if len(fields) % 2:
        fail(f"route_adjustments in {path} is not a list of layer and value pairs")
    adjustments = {}
    for layer, value in zip(fields[0::2], fields[1::2]):
        try:
            adjustments[layer] = float(value)
        except ValueError:
            fail(f"route_adjustments in {path} gives {layer} the value {value}")
        if not 0.0 <= adjustments[layer] < 1.0:
            fail(f"route_adjustments in {path} gives {layer} the value {value}")
    missing = [layer for layer in LAYERS if layer not in adjustments]
    if missing:
        fail(f"route_adjustments in {path} has no value for {' '.join(missing)}")
    return adjustments


BOX_LINE = re.compile(r"^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (M[1-9])$")


# Boxes are kept in flat arrays, because a full guide file holds
# millions of them
def read_guides(path, die):
    boxes = {name: array("i") for name in ("net", "layer", "xl", "yl", "xh", "yh")}
    layer_names = []
    layer_index = {}
    nets = 0
    empty_nets = 0
    state = "name"
    net_boxes = 0
    number = 0

    with open_text(path, "guide file") as stream:
        try:
            for number, line in enumerate(stream, 1):
                text = line.strip()
                if state == "name":
                    if not text or " " in text or text in ("(", ")"):
                        fail(f"{path}:{number}: expected a net name, found '{text[:80]}'")
                    state = "open"
                elif state == "open":
                    if text != "(":
                        fail(f"{path}:{number}: expected '(', found '{text[:80]}'")
                    state = "box"
                    net_boxes = 0
                elif text == ")":
                    if net_boxes == 0:
                        empty_nets += 1
                    nets += 1
                    state = "name"
                else:
                    match = BOX_LINE.match(text)
                    if not match:
                        fail(f"{path}:{number}: unparsed guide line '{text[:80]}'")
                    xl, yl, xh, yh = (int(value) for value in match.group(1, 2, 3, 4))
                    if xl >= xh or yl >= yh or xl < die[0] or yl < die[1] or xh > die[2] or yh > die[3]:
                        fail(f"{path}:{number}: guide box outside the die or empty: '{text}'")
                    layer = match.group(5)
                    if layer not in layer_index:
                        layer_index[layer] = len(layer_names)
                        layer_names.append(layer)
                    boxes["net"].append(nets)
                    boxes["layer"].append(layer_index[layer])
                    boxes["xl"].append(xl)
                    boxes["yl"].append(yl)
                    boxes["xh"].append(xh)
                    boxes["yh"].append(yh)
                    net_boxes += 1
        except UnicodeDecodeError:
            fail(f"{path}:{number + 1}: not a text line")

    if state != "name":
        fail(f"{path}: the file ends inside a net at line {number}")
    if nets == 0:
        fail(f"{path} holds no nets")
    return boxes, layer_names, nets, empty_nets


# ------------------------------------------------------------------
# Gcell grid
# ------------------------------------------------------------------

# Guides are whole gcells, and the grid starts at the lower-left die
# corner. The pitch is the greatest common divisor of every guide edge
# measured from that corner, die edges left out, and the smallest guide
# must be exactly one pitch wide or high. The last row or column runs
# to the die edge, and is split only where a guide edge says so.
def gcell_bounds(low, high, lows, highs, axis, track_pitch):
    edges = (set(lows) | set(highs)) - {low, high}
    pitch = 0
    for edge in edges:
        pitch = math.gcd(pitch, edge - low)
    if pitch == 0:
        fail(f"no guide edge inside the die in {axis}")
    smallest = min(upper - lower for lower, upper in zip(lows, highs) if upper < high)
    if pitch < 4 * track_pitch:
        fail(f"guide edges in {axis} give a gcell pitch of {pitch}, which is not a grid")
    if smallest != pitch:
        fail(f"the smallest guide in {axis} is {smallest} wide against a pitch of {pitch}")
    bounds = list(range(low, high, pitch))
    if bounds[-1] not in edges and len(bounds) > 1 and high - bounds[-1] < pitch:
        bounds.pop()
    bounds.append(high)
    return pitch, bounds


def span(bounds, low, high):
    return bisect_right(bounds, low) - 1, bisect_left(bounds, high) - 1


# ------------------------------------------------------------------
# Demand and capacity
# ------------------------------------------------------------------

# A net counts once in every gcell that one of its guides covers on the
# layer. With wires set it counts instead on every gcell edge that a
# guide crosses in the layer direction, and a gcell takes the larger of
# its two edges, which leaves out pin and via stubs of one gcell.
def demand_map(boxes, layer_names, bounds_x, bounds_y, directions, wires):
    columns = len(bounds_x) - 1
    rows = len(bounds_y) - 1
    cells = columns * rows
    demand = {layer: array("i", bytes(4 * cells)) for layer in LAYERS}
    offset = {index: LAYERS.index(name) for index, name in enumerate(layer_names) if name in LAYERS}

    covered = set()
    current = -1
    count = len(boxes["net"])
    for box in range(count + 1):
        net = boxes["net"][box] if box < count else -2
        if net != current:
            for key in covered:
                demand[LAYERS[key // cells]][key % cells] += 1
            covered = set()
            current = net
        if box == count or boxes["layer"][box] not in offset:
            continue
        layer = offset[boxes["layer"][box]]
        column_low, column_high = span(bounds_x, boxes["xl"][box], boxes["xh"][box])
        row_low, row_high = span(bounds_y, boxes["yl"][box], boxes["yh"][box])
        if wires and directions[LAYERS[layer]] == "HORIZONTAL":
            column_high -= 1
        elif wires:
            row_high -= 1
        for row in range(row_low, row_high + 1):
            start = layer * cells + row * columns
            covered.update(range(start + column_low, start + column_high + 1))

    if wires:
        for layer in LAYERS:
            horizontal = directions[layer] == "HORIZONTAL"
            step = 1 if horizontal else columns
            edges = demand[layer]
            gcells = array("i", edges)
            for cell in range(cells):
                if (cell % columns if horizontal else cell // columns) > 0:
                    gcells[cell] = max(edges[cell], edges[cell - step])
            demand[layer] = gcells
    return demand


# Tracks crossing each gcell, less the share of their length taken by
# macro obstructions and supply wires, then less the layer adjustment.
# A blockage removes every track that a minimum wire could not pass
# within spacing of it.
def capacity_map(grid, layer, adjustment, bounds_x, bounds_y):
    direction, _, width, spacing = grid["layers"][layer]
    tracks = grid["tracks"][layer]
    if direction == "HORIZONTAL":
        across, along = bounds_y, bounds_x
    else:
        across, along = bounds_x, bounds_y
    lines = len(across) - 1
    steps = len(along) - 1

    free = []
    for line in range(lines):
        count = bisect_left(tracks, across[line + 1]) - bisect_left(tracks, across[line])
        free.append([float(count)] * steps)

    halo = spacing + width // 2
    for xl, yl, xh, yh in grid["blockages"][layer]:
        if direction == "HORIZONTAL":
            low, high, start, end = yl, yh, xl, xh
        else:
            low, high, start, end = xl, xh, yl, yh
        start -= spacing
        end += spacing
        first = bisect_right(tracks, low - halo)
        last = bisect_left(tracks, high + halo)
        for track in tracks[first:last]:
            line = bisect_right(across, track) - 1
            if not 0 <= line < lines:
                continue
            step_low, step_high = span(along, max(start, along[0]), min(end, along[-1]))
            for step in range(max(step_low, 0), min(step_high, steps - 1) + 1):
                overlap = min(end, along[step + 1]) - max(start, along[step])
                if overlap > 0:
                    free[line][step] -= overlap / (along[step + 1] - along[step])

    columns = len(bounds_x) - 1
    capacity = array("d", bytes(8 * columns * (len(bounds_y) - 1)))
    for line in range(lines):
        for step in range(steps):
            row, column = (line, step) if direction == "HORIZONTAL" else (step, line)
            capacity[row * columns + column] = max(free[line][step], 0.0) * (1.0 - adjustment)
    return capacity


def usage_of(demand, capacity):
    if capacity > 0:
        return demand / capacity
    return math.inf if demand else None


# ------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------

def inside(boxes, x, y):
    return any(xl <= x < xh and yl <= y < yh for xl, yl, xh, yh in boxes)


def print_figures(title, usages, region_mask, bounds_x, bounds_y, units, demand, capacity):
    columns = len(bounds_x) - 1
    print(title)
    print(f"{'layer':<7}{'area':<9}{'gcells':>7}{'mean':>8}{'>80%':>8}{'>90%':>8}{'>100%':>8}{'no track':>10}"
          f"{'worst':>8}   {'at x, y (um)':<18}{'demand / capacity'}")
    for name in LAYERS + ["max"]:
        for area, wanted in (("region", True), ("outside", False)):
            cells = [cell for cell, usage in enumerate(usages[name])
                     if usage is not None and region_mask[cell] == wanted]
            if not cells:
                fail(f"no routable gcell on {name} {area}")
            shares = "".join(f"{100.0 * sum(1 for cell in cells if usages[name][cell] > limit) / len(cells):>7.1f}%"
                             for limit in THRESHOLDS)
            trackless = sum(1 for cell in cells if usages[name][cell] == math.inf)
            finite = [cell for cell in cells if usages[name][cell] != math.inf]
            worst = max(finite, key=lambda cell: usages[name][cell])
            row, column = divmod(worst, columns)
            place = f"{bounds_x[column] / units:.2f}, {bounds_y[row] / units:.2f}"
            if name == "max":
                mean = "-"
                detail = f"on {worst_layer(usages, worst)}"
            else:
                mean = f"{100.0 * sum(demand[name][cell] for cell in cells) / sum(capacity[name][cell] for cell in cells):.1f}%"
                detail = f"{demand[name][worst]} / {capacity[name][worst]:.1f}"
            print(f"{name:<7}{area:<9}{len(cells):>7}{mean:>8}{shares}{trackless:>10}"
                  f"{100 * usages[name][worst]:>7.0f}%   {place:<18}{detail}")
    print()


def worst_layer(usages, cell):
    values = [(usages[name][cell], name) for name in LAYERS
              if usages[name][cell] is not None and usages[name][cell] != math.inf]
    return max(values)[1]


# ------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------

COLOUR_STOPS = [(0.0, (30, 40, 140)), (0.5, (40, 170, 90)), (0.8, (240, 220, 40)),
                (0.9, (245, 140, 30)), (1.0, (215, 30, 30))]
OVERFLOW = (200, 0, 200)
BLOCKED = (165, 165, 165)
BACKGROUND = (255, 255, 255)

# 5 x 7 glyphs for panel titles and the scale
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    "M": ["10001", "11011", "10101", "10101", "10001", "10001", "10001"],
    "A": ["01110", "10001", "10001", "11111", "10001", "10001", "10001"],
    "X": ["10001", "10001", "01010", "00100", "01010", "10001", "10001"],
    "C": ["01110", "10001", "10000", "10000", "10000", "10001", "01110"],
    "E": ["11111", "10000", "10000", "11110", "10000", "10000", "11111"],
    "G": ["01110", "10001", "10000", "10111", "10001", "10001", "01111"],
    "K": ["10001", "10010", "10100", "11000", "10100", "10010", "10001"],
    "N": ["10001", "10001", "11001", "10101", "10011", "10001", "10001"],
    "O": ["01110", "10001", "10001", "10001", "10001", "10001", "01110"],
    "R": ["11110", "10001", "10001", "11110", "10100", "10010", "10001"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "T": ["11111", "00100", "00100", "00100", "00100", "00100", "00100"],
    "U": ["10001", "10001", "10001", "10001", "10001", "10001", "01110"],
    "B": ["11110", "10001", "10001", "11110", "10001", "10001", "11110"],
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "I": ["01110", "00100", "00100", "00100", "00100", "00100", "01110"],
    "L": ["10000", "10000", "10000", "10000", "10000", "10000", "11111"],
    "P": ["11110", "10001", "10001", "11110", "10000", "10000", "10000"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "W": ["10001", "10001", "10001", "10101", "10101", "10101", "01010"],
    "%": ["11001", "11010", "00010", "00100", "01000", "01011", "10011"],
    ">": ["01000", "00100", "00010", "00001", "00010", "00100", "01000"],
    "-": ["00000", "00000", "00000", "11111", "00000", "00000", "00000"],
    " ": ["00000"] * 7,
}


def colour_of(usage):
    if usage is None:
        return BLOCKED
    if usage > 1.0:
        return OVERFLOW
    for (low, low_colour), (high, high_colour) in zip(COLOUR_STOPS, COLOUR_STOPS[1:]):
        if usage <= high:
            share = (usage - low) / (high - low)
            return tuple(int(a + share * (b - a)) for a, b in zip(low_colour, high_colour))
    return COLOUR_STOPS[-1][1]


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(bytes(BACKGROUND) * (width * height))

    def fill(self, x0, y0, x1, y1, colour):
        x0, x1 = max(x0, 0), min(x1, self.width)
        if x1 <= x0:
            return
        run = bytes(colour) * (x1 - x0)
        for y in range(max(y0, 0), min(y1, self.height)):
            start = 3 * (y * self.width + x0)
            self.pixels[start:start + len(run)] = run

    def frame(self, x0, y0, x1, y1, colour, thickness):
        self.fill(x0, y0, x1, y0 + thickness, colour)
        self.fill(x0, y1 - thickness, x1, y1, colour)
        self.fill(x0, y0, x0 + thickness, y1, colour)
        self.fill(x1 - thickness, y0, x1, y1, colour)

    def text(self, x, y, string, scale, colour=(0, 0, 0)):
        for character in string:
            for row, bits in enumerate(GLYPHS[character]):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        self.fill(x + column * scale, y + row * scale,
                                  x + (column + 1) * scale, y + (row + 1) * scale, colour)
            x += 6 * scale

    def write_png(self, path):
        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))
        stride = 3 * self.width
        raw = b"".join(b"\x00" + bytes(self.pixels[row * stride:(row + 1) * stride])
                       for row in range(self.height))
        try:
            with open(path, "wb") as stream:
                stream.write(b"\x89PNG\r\n\x1a\n")
                stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
                stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
                stream.write(chunk(b"IEND", b""))
        except OSError as error:
            fail(f"cannot write {path}: {error.strerror}")


def pixel_offset(bounds, value, scale):
    index = min(max(bisect_right(bounds, value) - 1, 0), len(bounds) - 2)
    fraction = (value - bounds[index]) / (bounds[index + 1] - bounds[index])
    return round((index + fraction) * scale)


def draw_panel(canvas, left, top, scale, title, usages, grid, bounds_x, bounds_y):
    columns = len(bounds_x) - 1
    rows = len(bounds_y) - 1
    height = rows * scale
    canvas.text(left, top, title, 2)
    top += 20
    for row in range(rows):
        y = top + height - (row + 1) * scale
        for column in range(columns):
            colour = colour_of(usages[row * columns + column])
            canvas.fill(left + column * scale, y, left + (column + 1) * scale, y + scale, colour)

    def pixel_box(box):
        xl, yl, xh, yh = box
        return (left + pixel_offset(bounds_x, xl, scale), top + height - pixel_offset(bounds_y, yh, scale),
                left + pixel_offset(bounds_x, xh, scale), top + height - pixel_offset(bounds_y, yl, scale))

    for _, box in grid["macros"]:
        canvas.frame(*pixel_box(box), (0, 0, 0), max(1, scale // 2))
    for box in grid["region"]:
        canvas.frame(*pixel_box(box), (255, 255, 255), max(2, scale))
    canvas.frame(left - 1, top - 1, left + columns * scale + 1, top + height + 1, (0, 0, 0), 1)
    return top + height


def draw_scale(canvas, left, top):
    length = 400
    for step in range(length):
        canvas.fill(left + step, top, left + step + 1, top + 20, colour_of(step / (length - 1)))
    canvas.fill(left + length + 30, top, left + length + 60, top + 20, OVERFLOW)
    canvas.fill(left + length + 130, top, left + length + 160, top + 20, BLOCKED)
    for value in (0, 50, 80, 90, 100):
        x = left + round(value / 100 * (length - 1))
        canvas.fill(x, top + 20, x + 1, top + 26, (0, 0, 0))
        canvas.text(x - 3 * len(str(value)), top + 30, str(value), 1)
    canvas.text(left + length + 27, top + 30, ">100", 1)
    canvas.text(left + length + 115, top + 30, "NO TRACKS", 1)
    canvas.text(left, top + 44, "USAGE %", 2)


def draw_picture(path, cover, wires, grid, bounds_x, bounds_y):
    columns = len(bounds_x) - 1
    rows = len(bounds_y) - 1
    scale = max(1, 450 // columns)
    gap = 24
    title = 20
    width = max(4 * columns * scale + gap, 3 * columns * scale + 2 * gap) + 2 * gap
    height = 3 * gap + 2 * title + 2 * rows * scale + 2 * (gap + title + rows * scale) + 80
    canvas = Canvas(width, height)

    bottom = draw_panel(canvas, gap, gap, 2 * scale, "MAX M2-M7 COVER", cover["max"], grid, bounds_x, bounds_y)
    draw_panel(canvas, 2 * gap + 2 * columns * scale, gap, 2 * scale, "MAX M2-M7 WIRES", wires["max"],
               grid, bounds_x, bounds_y)
    for index, layer in enumerate(LAYERS):
        left = gap + (index % 3) * (columns * scale + gap)
        top = bottom + gap + (index // 3) * (rows * scale + title + gap)
        draw_panel(canvas, left, top, scale, layer + " COVER", cover[layer], grid, bounds_x, bounds_y)
    draw_scale(canvas, gap, height - 80)
    canvas.write_png(path)


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Congestion map from global route guides")
    parser.add_argument("guide")
    parser.add_argument("grid")
    parser.add_argument("settings")
    parser.add_argument("png")
    arguments = parser.parse_args()

    grid = read_grid(arguments.grid)
    adjustments = read_adjustments(arguments.settings)
    die = grid["die"]
    units = grid["units"]
    boxes, layer_names, nets, empty_nets = read_guides(arguments.guide, die)
    if not boxes["net"]:
        fail(f"{arguments.guide} holds no guide boxes")
    missing = [layer for layer in LAYERS if layer not in layer_names]
    if missing:
        fail(f"{arguments.guide} has no guides on {' '.join(missing)}")

    largest_pitch = max(grid["layers"][layer][1] for layer in LAYERS)
    pitch_x, bounds_x = gcell_bounds(die[0], die[2], boxes["xl"], boxes["xh"], "x", largest_pitch)
    pitch_y, bounds_y = gcell_bounds(die[1], die[3], boxes["yl"], boxes["yh"], "y", largest_pitch)
    if pitch_x != pitch_y:
        fail(f"gcell pitch {pitch_x} in x differs from {pitch_y} in y")
    columns = len(bounds_x) - 1
    rows = len(bounds_y) - 1
    cells = columns * rows

    counts = {name: 0 for name in layer_names}
    for index in boxes["layer"]:
        counts[layer_names[index]] += 1
    print(f"guide: {nets} nets, {len(boxes['net'])} boxes "
          + ", ".join(f"{name} {counts[name]}" for name in sorted(layer_names))
          + (f", {empty_nets} nets without a box" if empty_nets else ""))
    print(f"gcells: {columns} x {rows} at {pitch_x / units:.3f} um, inferred from the guide edges"
          f" (last column {(bounds_x[-1] - bounds_x[-2]) / units:.3f} um, last row {(bounds_y[-1] - bounds_y[-2]) / units:.3f} um)")
    print("adjustments: " + " ".join(f"{layer} {adjustments[layer]:.2f}" for layer in LAYERS))

    region_mask = []
    for row in range(rows):
        y = (bounds_y[row] + bounds_y[row + 1]) / 2
        for column in range(columns):
            x = (bounds_x[column] + bounds_x[column + 1]) / 2
            region_mask.append(inside(grid["region"], x, y))
    print(f"region lane_cluster: {sum(region_mask)} of {cells} gcells")

    capacity = {layer: capacity_map(grid, layer, adjustments[layer], bounds_x, bounds_y) for layer in LAYERS}
    for layer in LAYERS:
        print(f"{layer}: {grid['layers'][layer][0].lower():<10} pitch {grid['layers'][layer][1] / units:.3f} um,"
              f" {sum(capacity[layer]):.0f} adjusted track gcells")
    print()

    directions = {layer: grid["layers"][layer][0] for layer in LAYERS}
    usages = {}
    for mode, title in (("cover", "Usage, nets whose guides cover the gcell"),
                        ("wires", "Usage, nets whose guides cross a gcell edge along the layer")):
        demand = demand_map(boxes, layer_names, bounds_x, bounds_y, directions, mode == "wires")
        usage = {layer: [usage_of(demand[layer][cell], capacity[layer][cell]) for cell in range(cells)]
                 for layer in LAYERS}
        usage["max"] = []
        for cell in range(cells):
            values = [usage[layer][cell] for layer in LAYERS if usage[layer][cell] is not None]
            usage["max"].append(max(values) if values else None)
        print_figures(title, usage, region_mask, bounds_x, bounds_y, units, demand, capacity)
        usages[mode] = usage

    draw_picture(arguments.png, usages["cover"], usages["wires"], grid, bounds_x, bounds_y)
    print(f"map written to {arguments.png}")


if __name__ == "__main__":
    sys.exit(main())
