"""README layout picture"""

import argparse
import os
import re
import struct
import sys
import time
import zlib

import numpy as np

LEF_FILES = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram_256x64.lef",
    "fakeram7_64x256.lef",
]
FONT = "/usr/share/fonts/truetype/dejavu/DejaVuSans-Bold.ttf"

UNITS = [
    ("u_intake", "intake", (0x4E, 0x79, 0xA7)),
    ("u_wqe_store", "WQE store", (0x9C, 0x75, 0x5F)),
    ("u_sgl_store", "scatter-list store", (0xB0, 0x7A, 0xA1)),
    ("u_rrq", "read-request queue", (0x76, 0xB7, 0xB2)),
    ("u_dispatch", "dispatcher", (0xF2, 0x8E, 0x2B)),
    ("g_lane", "walker lanes", (0x59, 0xA1, 0x4F)),
    ("u_xbar", "bank crossbar", (0xED, 0xC9, 0x48)),
    ("u_arbiter", "arbiter", (0xE1, 0x57, 0x59)),
    ("u_cpl", "completion", (0x8C, 0x56, 0xC8)),
    ("u_ring", "ring", (0x1F, 0x9E, 0xD8)),
]
BUFFERS = len(UNITS)
BUFFER_LABEL = "clock tree and buffers"
BUFFER_COLOUR = (0x9A, 0x9A, 0x9A)
BUFFER_PREFIXES = ("clkbuf", "rebuffer", "hold", "load_slew", "input", "output", "scan_out_driver")

MACRO_KINDS = [
    ("u_wqe_sram", "WQE store"),
    ("u_ctx_sram", "context banks"),
    ("u_rrq_sram", "read-request store"),
    ("u_sgl_sram", "scatter-list banks"),
]
MACRO_SHADE = 0.5

PIN_GROUPS = [
    ("work requests", ("wr_",)),
    ("read requests", ("rr_",)),
    ("descriptors", ("desc0_",)),
    ("descriptors", ("desc1_",)),
    ("completions", ("cpl_",)),
    ("ring", ("ring_",)),
    ("scan", ("scan_",)),
    ("clock", ("core_clk",)),
]

WIDTH, HEIGHT = 960, 744
INK = (0x20, 0x20, 0x20)
WHITE = (0xFF, 0xFF, 0xFF)


class PictureError(Exception):
    pass


def read_lef_sizes(lef_dir):
    sizes = {}
    for name in LEF_FILES:
        path = os.path.join(lef_dir, name)
        if not os.path.isfile(path):
            raise PictureError(f"LEF file not found: {path}")
        macro = None
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    macro = fields[1]
                elif macro and len(fields) >= 4 and fields[0] == "SIZE" and fields[2] == "BY":
                    sizes[macro] = (float(fields[1]), float(fields[3].rstrip(";")))
                elif macro and fields[:2] == ["END", macro]:
                    macro = None
    if not sizes:
        raise PictureError(f"no MACRO SIZE lines found in the LEF files under {lef_dir}")
    return sizes


def unit_of(name):
    top = re.split(r"[./]", name, 1)[0]
    for index, (prefix, _, _) in enumerate(UNITS):
        if top == prefix or top.startswith(prefix + "\\["):
            return index
    if name.startswith(BUFFER_PREFIXES):
        return BUFFERS
    return -1


def read_def(path, sizes):
    if not os.path.isfile(path):
        raise PictureError(f"DEF file not found: {path}")
    with open(path, "rb") as stream:
        text = stream.read().decode("ascii", errors="replace")

    # Find the die and the sections
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise PictureError(f"{path}: no UNITS DISTANCE MICRONS or rectangular DIEAREA line, "
                           "not a DEF this script can read")
    scale = 1.0 / int(units.group(1))
    die_box = [int(value) * scale for value in die.groups()]

    def section(keyword):
        found = re.search(rf"^{keyword} (\d+) ;\n(.*?)^END {keyword}\n", text, re.M | re.S)
        if not found:
            raise PictureError(f"{path}: no complete {keyword} section")
        return int(found.group(1)), found.group(2)

    # Read placed components
    declared, body = section("COMPONENTS")
    pattern = re.compile(r"^\s*- (\S+) (\S+)(.*?);", re.M | re.S)
    place = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    cells, macros, unknown = [], [], set()
    count = 0
    for found in pattern.finditer(body):
        count += 1
        name, master, rest = found.groups()
        if master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        where = place.search(rest)
        if not where:
            raise PictureError(f"{path}: component {name} is not placed")
        x, y = int(where.group(1)) * scale, int(where.group(2)) * scale
        width, height = sizes[master]
        if where.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        if master.startswith("fakeram"):
            macros.append((name, x, y, width, height))
        else:
            cells.append((name, x + width / 2, y + height / 2, width * height))
    if count != declared:
        raise PictureError(f"{path}: COMPONENTS declares {declared} entries but {count} were parsed")
    if unknown:
        raise PictureError(f"{path}: masters missing from the LEF files: {' '.join(sorted(unknown)[:8])}")

    # Read signal pins
    declared, body = section("PINS")
    pattern = re.compile(r"^\s*- (\S+) \+ NET \S+(.*?);", re.M | re.S)
    pins = []
    count = 0
    for found in pattern.finditer(body):
        count += 1
        name, rest = found.groups()
        if "+ USE SIGNAL" not in rest and "+ USE CLOCK" not in rest:
            continue
        where = place.search(rest)
        if where:
            pins.append((name, int(where.group(1)) * scale, int(where.group(2)) * scale))
    if count != declared:
        raise PictureError(f"{path}: PINS declares {declared} entries but {count} were parsed")

    # Read instance-to-net connections, leaving out clock, scan and routing
    declared, body = section("NETS")
    nets = []
    current = None
    count = 0
    connection = re.compile(r"\( (\S+) (\S+) \)")
    for line in body.split("\n"):
        if line.startswith("    - "):
            count += 1
            name = line.split(None, 2)[1]
            current = [] if not name.startswith(("clknet", "core_clk", "ring_clk")) else None
            if current is not None:
                nets.append(current)
        elif not line.startswith("      ( "):
            current = None
            continue
        if current is None:
            continue
        for instance, pin in connection.findall(line.split(" + ", 1)[0]):
            if instance != "PIN" and pin not in ("CLK", "SI", "SE"):
                current.append(instance)
        if " + " in line or line.rstrip().endswith(";"):
            current = None
    if count != declared:
        raise PictureError(f"{path}: NETS declares {declared} entries but {count} were parsed")
    return die_box, cells, macros, pins, nets


def assign_units(cells, nets):
    index = {name: number for number, (name, _, _, _) in enumerate(cells)}
    label = np.array([unit_of(name) for name, _, _, _ in cells], dtype=np.int64)
    named = int((label >= 0).sum())

    # Build the cell-net incidence, skipping high-fanout control nets
    cell_of_edge, net_of_edge = [], []
    for number, members in enumerate(nets):
        if 2 <= len(members) <= 40:
            for instance in members:
                cell = index.get(instance)
                if cell is not None:
                    cell_of_edge.append(cell)
                    net_of_edge.append(number)
    cell_of_edge = np.array(cell_of_edge, dtype=np.int64)
    net_of_edge = np.array(net_of_edge, dtype=np.int64)

    # Spread logic units outwards through shared nets, buffers included
    # Buffers keep their own group for the picture but pass on the unit they sit in.
    logic = np.where(label < BUFFERS, label, -1)
    count = len(UNITS)
    for _ in range(200):
        known = logic[cell_of_edge] >= 0
        votes = np.bincount(net_of_edge[known] * count + logic[cell_of_edge][known],
                            minlength=len(nets) * count).reshape(len(nets), count)
        tally = np.zeros((len(cells), count))
        for unit in range(count):
            tally[:, unit] = np.bincount(cell_of_edge, weights=votes[net_of_edge, unit], minlength=len(cells))
        open_cells = (logic < 0) & (tally.sum(axis=1) > 0)
        if not open_cells.any():
            break
        logic[open_cells] = tally[open_cells].argmax(axis=1)
    spread = int(((label < 0) & (logic >= 0)).sum())
    label = np.where(label < 0, logic, label)
    return label, named, spread


def box_blur(plane, radius):
    for axis in (0, 1):
        total = np.cumsum(plane, axis=axis)
        total = np.concatenate([np.zeros_like(total.take([0], axis=axis)), total], axis=axis)
        size = plane.shape[axis]
        upper = np.clip(np.arange(size) + radius + 1, 0, size)
        lower = np.clip(np.arange(size) - radius, 0, size)
        plane = (total.take(upper, axis=axis) - total.take(lower, axis=axis)) / (2 * radius + 1)
    return plane


class Font:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise PictureError(f"label font not found: {path} (give another TrueType file with --font)")
        with open(path, "rb") as stream:
            self.data = data = stream.read()
        try:
            tables = {}
            for number in range(struct.unpack_from(">H", data, 4)[0]):
                tag, _, offset, _ = struct.unpack_from(">4sIII", data, 12 + 16 * number)
                tables[tag.decode("latin-1")] = offset
            head = tables["head"]
            self.em = struct.unpack_from(">H", data, head + 18)[0]
            long_offsets = struct.unpack_from(">h", data, head + 50)[0]
            glyphs = struct.unpack_from(">H", data, tables["maxp"] + 4)[0]
            metrics = struct.unpack_from(">H", data, tables["hhea"] + 34)[0]
            self.advances = struct.unpack_from(f">{metrics * 2}H", data, tables["hmtx"])[0::2]
            if long_offsets:
                self.offsets = struct.unpack_from(f">{glyphs + 1}I", data, tables["loca"])
            else:
                self.offsets = [2 * value for value in struct.unpack_from(f">{glyphs + 1}H", data, tables["loca"])]
            self.glyf = tables["glyf"]
            self.glyph_of = self.read_cmap(tables["cmap"])
        except (KeyError, struct.error) as error:
            raise PictureError(f"{path}: not a TrueType font this script can read ({error})")
        self.cache = {}

    def read_cmap(self, cmap):
        data = self.data
        for number in range(struct.unpack_from(">H", data, cmap + 2)[0]):
            platform, encoding, offset = struct.unpack_from(">HHI", data, cmap + 4 + 8 * number)
            table = cmap + offset
            if (platform, encoding) in ((3, 1), (0, 3)) and struct.unpack_from(">H", data, table)[0] == 4:
                break
        else:
            raise PictureError("font has no Unicode format 4 character map")
        segments = struct.unpack_from(">H", data, table + 6)[0] // 2
        ends = struct.unpack_from(f">{segments}H", data, table + 14)
        starts = struct.unpack_from(f">{segments}H", data, table + 16 + 2 * segments)
        deltas = struct.unpack_from(f">{segments}h", data, table + 16 + 4 * segments)
        ranges_at = table + 16 + 6 * segments
        ranges = struct.unpack_from(f">{segments}H", data, ranges_at)
        glyph_of = {}
        for code in range(32, 127):
            for segment in range(segments):
                if starts[segment] <= code <= ends[segment]:
                    if ranges[segment] == 0:
                        glyph = (code + deltas[segment]) & 0xFFFF
                    else:
                        at = ranges_at + 2 * segment + ranges[segment] + 2 * (code - starts[segment])
                        glyph = struct.unpack_from(">H", data, at)[0]
                        glyph = (glyph + deltas[segment]) & 0xFFFF if glyph else 0
                    glyph_of[chr(code)] = glyph
                    break
        return glyph_of

    def advance(self, glyph):
        return self.advances[min(glyph, len(self.advances) - 1)]

    def contours(self, glyph):
        if glyph in self.cache:
            return self.cache[glyph]
        data = self.data
        start = self.glyf + self.offsets[glyph]
        result = []
        if self.offsets[glyph + 1] > self.offsets[glyph]:
            count = struct.unpack_from(">h", data, start)[0]
            if count >= 0:
                result = self.simple_contours(start, count)
            else:
                result = self.compound_contours(start + 10)
        self.cache[glyph] = result
        return result

    def simple_contours(self, start, count):
        data = self.data
        ends = struct.unpack_from(f">{count}H", data, start + 10)
        at = start + 12 + 2 * count + struct.unpack_from(">H", data, start + 10 + 2 * count)[0]
        total = ends[-1] + 1 if count else 0
        flags = []
        while len(flags) < total:
            flag = data[at]
            at += 1
            flags.append(flag)
            if flag & 8:
                flags.extend([flag] * data[at])
                at += 1
        coordinates = []
        for short, same in ((2, 16), (4, 32)):
            value, values = 0, []
            for flag in flags:
                if flag & short:
                    value += data[at] if flag & same else -data[at]
                    at += 1
                elif not flag & same:
                    value += struct.unpack_from(">h", data, at)[0]
                    at += 2
                values.append(value)
            coordinates.append(values)
        points = list(zip(coordinates[0], coordinates[1], [flag & 1 for flag in flags]))
        contours, first = [], 0
        for end in ends:
            contours.append(flatten(points[first:end + 1]))
            first = end + 1
        return contours

    def compound_contours(self, at):
        data = self.data
        contours = []
        while True:
            flags, glyph = struct.unpack_from(">HH", data, at)
            at += 4
            if flags & 1:
                dx, dy = struct.unpack_from(">hh", data, at)
                at += 4
            else:
                dx, dy = struct.unpack_from(">bb", data, at)
                at += 2
            at += 2 if flags & 8 else 4 if flags & 0x40 else 8 if flags & 0x80 else 0
            for contour in self.contours(glyph):
                contours.append(contour + np.array([dx, dy]) if flags & 2 else contour)
            if not flags & 0x20:
                return contours

    def outline(self, text, size):
        scale = size / self.em
        pen, polygons = 0.0, []
        for character in text:
            glyph = self.glyph_of.get(character, 0)
            for contour in self.contours(glyph):
                polygons.append(np.column_stack([pen + contour[:, 0] * scale, -contour[:, 1] * scale]))
            pen += self.advance(glyph) * scale
        return polygons, pen


def flatten(points):
    # Turn quadratic B-spline contours into polygons, adding the implied on-curve midpoints
    if not any(on for _, _, on in points):
        points = [((points[0][0] + points[1][0]) / 2, (points[0][1] + points[1][1]) / 2, 1)] + points
    while not points[0][2]:
        points = points[1:] + points[:1]
    expanded = []
    for number, point in enumerate(points):
        following = points[(number + 1) % len(points)]
        expanded.append(point)
        if not point[2] and not following[2]:
            expanded.append(((point[0] + following[0]) / 2, (point[1] + following[1]) / 2, 1))
    result = [expanded[0][:2]]
    number = 1
    while number <= len(expanded):
        point = expanded[number % len(expanded)]
        if point[2]:
            result.append(point[:2])
            number += 1
            continue
        begin, end = result[-1], expanded[(number + 1) % len(expanded)]
        for step in (0.25, 0.5, 0.75, 1.0):
            rest = 1 - step
            result.append((rest * rest * begin[0] + 2 * rest * step * point[0] + step * step * end[0],
                           rest * rest * begin[1] + 2 * rest * step * point[1] + step * step * end[1]))
        number += 2
    return np.array(result[:-1], dtype=float)


def coverage(polygons, samples=4):
    # Fill with the even-odd rule on a supersampled grid, then average down
    points = np.vstack(polygons)
    left, top = np.floor(points.min(axis=0)).astype(int)
    right, bottom = np.ceil(points.max(axis=0)).astype(int)
    width, height = right - left + 1, bottom - top + 1
    starts = np.vstack(polygons)
    ends = np.vstack([np.roll(polygon, -1, axis=0) for polygon in polygons])
    sample_y = top + (np.arange(height * samples) + 0.5) / samples
    sample_x = left + (np.arange(width * samples) + 0.5) / samples
    above_start = starts[None, :, 1] <= sample_y[:, None]
    above_end = ends[None, :, 1] <= sample_y[:, None]
    rise = ends[:, 1] - starts[:, 1]
    rise = np.where(rise == 0, 1, rise)
    slope = (ends[:, 0] - starts[:, 0]) / rise
    crossing = starts[None, :, 0] + (sample_y[:, None] - starts[None, :, 1]) * slope[None, :]
    crossing = np.sort(np.where(above_start != above_end, crossing, np.inf), axis=1)
    inside = np.empty((height * samples, width * samples))
    for row in range(height * samples):
        inside[row] = np.searchsorted(crossing[row], sample_x) % 2
    return inside.reshape(height, samples, width, samples).mean(axis=(1, 3)), left, top


class Canvas:
    def __init__(self, width, height, font):
        self.pixels = np.full((height, width, 3), 255.0)
        self.font = font

    def blend(self, left, top, alpha, colour):
        rows, columns = alpha.shape
        height, width, _ = self.pixels.shape
        clip_top, clip_left = max(top, 0), max(left, 0)
        clip_bottom, clip_right = min(top + rows, height), min(left + columns, width)
        if clip_bottom <= clip_top or clip_right <= clip_left:
            return
        alpha = alpha[clip_top - top:clip_bottom - top, clip_left - left:clip_right - left, None]
        view = self.pixels[clip_top:clip_bottom, clip_left:clip_right]
        view[:] = view * (1 - alpha) + np.array(colour, dtype=float) * alpha

    def fill(self, left, top, right, bottom, colour, alpha=1.0):
        left, top, right, bottom = (int(round(value)) for value in (left, top, right, bottom))
        if right > left and bottom > top:
            self.blend(left, top, np.full((bottom - top, right - left), alpha), colour)

    def frame(self, left, top, right, bottom, colour, width=1):
        self.fill(left, top, right, top + width, colour)
        self.fill(left, bottom - width, right, bottom, colour)
        self.fill(left, top, left + width, bottom, colour)
        self.fill(right - width, top, right, bottom, colour)

    def text_width(self, text, size):
        return self.font.outline(text, size)[1]

    def text(self, text, x, y, size, colour, anchor="centre", vertical=False):
        # Place the text by its advance width and cap height, so labels line up whatever their letters
        polygons, width = self.font.outline(text, size)
        shift_x = {"left": 0.0, "right": -width, "centre": -width / 2}[anchor]
        shift_y = 0.36 * size
        placed = []
        for polygon in polygons:
            along, across = polygon[:, 0] + shift_x, polygon[:, 1] + shift_y
            if vertical:
                placed.append(np.column_stack([x + across, y - along]))
            else:
                placed.append(np.column_stack([x + along, y + across]))
        if placed:
            alpha, left, top = coverage(placed)
            self.blend(left, top, alpha, colour)

    def write_png(self, path):
        pixels = np.clip(np.round(self.pixels), 0, 255).astype(np.uint8)
        height, width, _ = pixels.shape
        raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        with open(path, "wb") as stream:
            stream.write(b"\x89PNG\r\n\x1a\n")
            stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
            stream.write(chunk(b"IDAT", zlib.compress(raw, 6)))
            stream.write(chunk(b"IEND", b""))


def spans(values, gap):
    values = sorted(values)
    result = [[values[0], values[0]]]
    for value in values[1:]:
        if value - result[-1][1] > gap:
            result.append([value, value])
        else:
            result[-1][1] = value
    return result


def draw(die_box, cells, labels, macros, pins, font, png):
    clusters = {}
    for name, x, y, _ in cells:
        match = re.match(r"(spare_c\d+)_", name)
        if match:
            clusters.setdefault(match.group(1), []).append((x, y))
    # A layout with spares gets a fifth legend row
    legend_rows = 5 if clusters else 4
    height = HEIGHT + 27 * (legend_rows - 4)
    canvas = Canvas(WIDTH, height, font)
    die_left, die_bottom, die_right, die_top = die_box
    top_margin, legend_height = 44, 132
    scale = (HEIGHT - top_margin - legend_height) / (die_top - die_bottom)
    plot_width = int(round((die_right - die_left) * scale))
    plot_height = int(round((die_top - die_bottom) * scale))
    left_margin = (WIDTH - plot_width) // 2

    def to_x(x):
        return left_margin + (x - die_left) * scale

    def to_y(y):
        return top_margin + (die_top - y) * scale

    # Bin cell area per unit onto the plot grid
    groups = len(UNITS) + 1
    xs = np.array([x for _, x, _, _ in cells])
    ys = np.array([y for _, _, y, _ in cells])
    areas = np.array([area for _, _, _, area in cells])
    # Show the few cells without a unit grey, with the buffers
    group = np.where(labels >= 0, labels, BUFFERS)
    columns = np.clip(((xs - die_left) * scale).astype(np.int64), 0, plot_width - 1)
    rows = np.clip(((die_top - ys) * scale).astype(np.int64), 0, plot_height - 1)
    flat = (group * plot_height + rows) * plot_width + columns
    planes = np.bincount(flat, weights=areas, minlength=groups * plot_height * plot_width)
    planes = planes.reshape(groups, plot_height, plot_width)

    # Smooth into regions, colour by the leading unit and shade by utilisation
    radius = 4
    smooth = np.stack([box_blur(box_blur(plane, radius), radius) for plane in planes])
    density = smooth.sum(axis=0) * scale * scale
    leader = smooth.argmax(axis=0)
    palette = np.array([colour for _, _, colour in UNITS] + [BUFFER_COLOUR], dtype=float)
    strength = 0.9 * np.clip(density / 0.6, 0, 1) ** 0.8
    plot = canvas.pixels[top_margin:top_margin + plot_height, left_margin:left_margin + plot_width]
    plot[:] = plot * (1 - strength[..., None]) + palette[leader] * strength[..., None]

    # Draw the macros in a dark shade of their unit's colour
    slots = {}
    for name, x, y, width, height in macros:
        kind = next((number for number, (key, _) in enumerate(MACRO_KINDS) if key in name), None)
        owner = unit_of(name)
        if kind is None or not 0 <= owner < BUFFERS:
            raise PictureError(f"macro {name} is of no known kind or unit")
        box = (to_x(x), to_y(y + height), to_x(x + width), to_y(y))
        shade = tuple(MACRO_SHADE * value for value in UNITS[owner][2])
        canvas.fill(*box, shade)
        canvas.frame(*box, WHITE, 1)
        row = "north" if y + height / 2 > (die_top + die_bottom) / 2 else "south"
        slot = slots.setdefault((kind, row, round(x, 1)), list(box))
        slot[:] = [min(slot[0], box[0]), min(slot[1], box[1]), max(slot[2], box[2]), max(slot[3], box[3])]

    # Label one slot of each kind per row, the one nearest the middle of the kind's slots
    for kind, (_, label) in enumerate(MACRO_KINDS):
        for row in ("north", "south"):
            boxes = sorted(box for (number, side, _), box in slots.items() if number == kind and side == row)
            if not boxes:
                continue
            middle = (boxes[0][0] + boxes[-1][2]) / 2
            left, top, right, bottom = min(boxes, key=lambda box: abs((box[0] + box[2]) / 2 - middle))
            centre_x, centre_y = (left + right) / 2, (top + bottom) / 2
            if right - left > 60:
                words = label.replace("-", "- ").split()
                size = min(20, 20 * (right - left - 6) / max(canvas.text_width(word, 20) for word in words))
                for line, word in enumerate(words):
                    canvas.text(word, centre_x, centre_y + (line - (len(words) - 1) / 2) * 1.2 * size, size, WHITE)
            else:
                size = min(20, 20 * (bottom - top - 8) / canvas.text_width(label, 20))
                canvas.text(label, centre_x, centre_y, size, WHITE, vertical=True)

    # Outline the die and give its size
    canvas.frame(left_margin - 2, top_margin - 2, left_margin + plot_width + 2, top_margin + plot_height + 2, INK, 2)
    canvas.text(f"die {die_right - die_left:.1f} x {die_top - die_bottom:.1f} um", left_margin, top_margin - 22, 18,
                INK, anchor="left")

    # Mark each spare cluster at the mean of its cells
    for members in clusters.values():
        centre_x = to_x(np.mean([x for x, _ in members]))
        centre_y = to_y(np.mean([y for _, y in members]))
        canvas.fill(centre_x - 5, centre_y - 5, centre_x + 5, centre_y + 5, WHITE)
        canvas.fill(centre_x - 3, centre_y - 3, centre_x + 3, centre_y + 3, INK)

    # Mark the pin groups on their edges
    # A side label that would overlap an earlier one moves out by one column, with a leader.
    side_labels = []
    for label, prefixes in PIN_GROUPS:
        members = [(x, y) for name, x, y in pins if name.startswith(prefixes)]
        if not members:
            raise PictureError(f"no pins for the {label} group ({', '.join(prefixes)})")
        distances = {"west": np.mean([x for x, _ in members]) - die_left,
                     "east": die_right - np.mean([x for x, _ in members]),
                     "south": np.mean([y for _, y in members]) - die_bottom,
                     "north": die_top - np.mean([y for _, y in members])}
        side = min(distances, key=distances.get)
        if side in ("west", "east"):
            parts = sorted((to_y(high), to_y(low)) for low, high in spans([y for _, y in members], 4.0))
            edge = left_margin - 4 if side == "west" else left_margin + plot_width + 4
            outer = edge - 12 if side == "west" else edge + 12
            for top, bottom in parts:
                canvas.fill(min(edge, outer), top - 1, max(edge, outer), bottom + 1, INK)
            if len(parts) > 1:
                canvas.fill(outer - 2, parts[0][0], outer, parts[-1][1], INK)
            centre = (parts[0][0] + parts[-1][1]) / 2
            half = canvas.text_width(label, 20) / 2
            column = 0
            while any((side, column) == (other_side, other_column)
                      and abs(centre - other_centre) < half + other_half + 8
                      for other_side, other_column, other_centre, other_half in side_labels):
                column += 1
            side_labels.append((side, column, centre, half))
            offset = 26 + column * 28
            label_x = outer - offset if side == "west" else outer + offset
            if column:
                canvas.fill(min(outer, label_x), centre - 1, max(outer, label_x), centre + 1, INK)
            canvas.text(label, label_x, centre, 20, INK, vertical=True)
        else:
            parts = [(to_x(low), to_x(high)) for low, high in spans([x for x, _ in members], 4.0)]
            edge = top_margin - 4 if side == "north" else top_margin + plot_height + 4
            outer = edge - 10 if side == "north" else edge + 10
            for low, high in parts:
                widen = max(0, 6 - (high - low)) / 2
                canvas.fill(low - widen, min(edge, outer), high + widen, max(edge, outer), INK)
            if len(parts) > 1:
                canvas.fill(parts[0][0] - 2, outer - 1, parts[-1][1] + 2, outer + 1, INK)
            centre = (parts[0][0] + parts[-1][1]) / 2
            canvas.text(label, centre, outer - 16 if side == "north" else outer + 16, 20, INK)

    # Add the legend, units down the columns and the macro shades last
    entries = [(label, [colour]) for _, label, colour in UNITS] + [(BUFFER_LABEL, [BUFFER_COLOUR])]
    owners = sorted({unit_of(name) for name, _, _, _, _ in macros})
    entries.append(("SRAM macros", [tuple(MACRO_SHADE * value for value in UNITS[owner][2]) for owner in owners]))
    legend_top = top_margin + plot_height + 20
    for number, (label, colours) in enumerate(entries):
        column, row = number // 4, number % 4
        x = left_margin + column * plot_width / 3
        y = legend_top + row * 27
        for part, colour in enumerate(colours):
            canvas.fill(x + 24 * part / len(colours), y, x + 24 * (part + 1) / len(colours), y + 20, colour)
        canvas.text(label, x + 32, y + 10, 18, INK, anchor="left")
    if clusters:
        x, y = left_margin, legend_top + 4 * 27
        canvas.fill(x + 7, y + 5, x + 17, y + 15, INK)
        canvas.text(f"spare cluster ({len(clusters)} in all)", x + 32, y + 10, 18, INK, anchor="left")

    canvas.write_png(png)


def main():
    parser = argparse.ArgumentParser(description="README layout picture from the final DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--font", default=FONT)
    options = parser.parse_args()
    started = time.time()

    try:
        font = Font(options.font)
        sizes = read_lef_sizes(options.lef_dir)
        print(f"readme_picture: {len(sizes)} LEF masters")
        die_box, cells, macros, pins, nets = read_def(options.def_file, sizes)
        print(f"readme_picture: {len(cells)} standard cells, {len(macros)} macros, {len(pins)} signal pins, "
              f"{len(nets)} nets ({time.time() - started:.1f} s)")
        if not cells or not macros:
            raise PictureError(f"{options.def_file}: no placed standard cells or no macros")
        labels, named, spread = assign_units(cells, nets)
        print(f"readme_picture: {named} cells named by unit or buffer, {spread} more placed in a unit through "
              f"their nets, {int((labels < 0).sum())} left unassigned ({time.time() - started:.1f} s)")
        for number, label in enumerate([label for _, label, _ in UNITS] + [BUFFER_LABEL]):
            print(f"readme_picture:   {label:24s} {int((labels == number).sum()):7d}")
        draw(die_box, cells, labels, macros, pins, font, options.png)
    except PictureError as error:
        print(f"readme_picture: error: {error}", file=sys.stderr)
        return 1
    print(f"readme_picture: wrote {options.png} ({time.time() - started:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
