import argparse
import collections
import math
import os
import struct
import sys
import zlib

import klayout.db as db
import numpy

from wire_demand import InputError, assign_units, read_def, read_lef

# canvas units per pixel, the unit of every region drawn
PIXEL = 1000

UNITS = [
    ("u_xpose", "#4e79a7"),
    ("u_load", "#f28e2b"),
    ("u_drain", "#59a14f"),
    ("u_agen", "#e15759"),
    ("u_lsq", "#b07aa1"),
    ("u_wb", "#edc948"),
    ("u_sdb", "#76b7b2"),
    ("small", "#ff9da7"),
    ("clock", "#1b1b1b"),
    ("other", "#a0a0a0"),
]

# names ending in an underscore are prefixes
PIN_GROUPS = [
    ("issue", ("issue_",), "#8c2d04"),
    ("register-file lanes", ("rf_",), "#08519c"),
    ("cache request and response", ("dc_req_", "dc_rsp_"), "#006d2c"),
    ("AHB", ("ahb_",), "#6a51a3"),
    ("scan", ("scan_",), "#b8860b"),
    ("clock and reset pins", ("clk", "hclk", "rst_n", "hresetn"), "#d7301f"),
    ("other pins", (), "#737373"),
]

MACRO_GROUPS = {"u_sdb": "store data", "u_xpose": "transposer"}

INK = (0.15, 0.15, 0.15)
WHITE = (1.0, 1.0, 1.0)
MACRO_FILL = (0.86, 0.86, 0.86)
KEEPOUT_HATCH = (0.62, 0.62, 0.62)
TEXT_SIZE = 8.0
FONT = "/usr/share/fonts/truetype/dejavu/DejaVuSans.ttf"


class Font:
    def __init__(self, path):
        with open(path, "rb") as font_file:
            self.data = font_file.read()
        count = struct.unpack_from(">H", self.data, 4)[0]
        self.tables = {}
        for index in range(count):
            tag, _, offset, _ = struct.unpack_from(">4sIII", self.data, 12 + 16 * index)
            self.tables[tag.decode("latin-1")] = offset
        head = self.tables["head"]
        self.units = struct.unpack_from(">H", self.data, head + 18)[0]
        self.long_offsets = struct.unpack_from(">h", self.data, head + 50)[0] == 1
        self.metrics = struct.unpack_from(">H", self.data, self.tables["hhea"] + 34)[0]
        self.characters = self.character_map()
        self.outlines = {}
        self.capital = max(y for contour in self.contours(self.characters["H"]) for _, y, _ in contour) / self.units

    def character_map(self):
        cmap = self.tables["cmap"]
        for index in range(struct.unpack_from(">H", self.data, cmap + 2)[0]):
            platform, encoding, offset = struct.unpack_from(">HHI", self.data, cmap + 4 + 8 * index)
            table = cmap + offset
            if (platform, encoding) == (3, 1) and struct.unpack_from(">H", self.data, table)[0] == 4:
                break
        else:
            raise InputError("the font has no Unicode character map")
        segments = struct.unpack_from(">H", self.data, table + 6)[0] // 2
        ends = table + 14
        starts = ends + 2 * segments + 2
        deltas = starts + 2 * segments
        ranges = deltas + 2 * segments
        characters = {}
        for segment in range(segments):
            end, start = (struct.unpack_from(">H", self.data, at + 2 * segment)[0] for at in (ends, starts))
            delta = struct.unpack_from(">h", self.data, deltas + 2 * segment)[0]
            range_offset = struct.unpack_from(">H", self.data, ranges + 2 * segment)[0]
            for code in range(start, min(end, 127) + 1):
                if range_offset:
                    at = ranges + 2 * segment + range_offset + 2 * (code - start)
                    glyph = struct.unpack_from(">H", self.data, at)[0]
                    glyph = (glyph + delta) % 65536 if glyph else 0
                else:
                    glyph = (code + delta) % 65536
                characters[chr(code)] = glyph
        return characters

    def advance(self, glyph):
        index = min(glyph, self.metrics - 1)
        return struct.unpack_from(">H", self.data, self.tables["hmtx"] + 4 * index)[0]

    def contours(self, glyph):
        if glyph in self.outlines:
            return self.outlines[glyph]
        loca = self.tables["loca"]
        if self.long_offsets:
            start, end = struct.unpack_from(">II", self.data, loca + 4 * glyph)
        else:
            start, end = (2 * value for value in struct.unpack_from(">HH", self.data, loca + 2 * glyph))
        contours = []
        at = self.tables["glyf"] + start
        if end > start:
            count = struct.unpack_from(">h", self.data, at)[0]
            contours = self.simple(at, count) if count >= 0 else self.composite(at)
        self.outlines[glyph] = contours
        return contours

    def simple(self, at, count):
        ends = struct.unpack_from(f">{count}H", self.data, at + 10)
        at += 10 + 2 * count
        at += 2 + struct.unpack_from(">H", self.data, at)[0]
        total = ends[-1] + 1 if ends else 0
        flags = []
        while len(flags) < total:
            flag = self.data[at]
            at += 1
            repeat = 1
            if flag & 8:
                repeat += self.data[at]
                at += 1
            flags += [flag] * repeat
        coordinates = []
        for short, same in ((2, 16), (4, 32)):
            values, value = [], 0
            for flag in flags:
                if flag & short:
                    value += self.data[at] if flag & same else -self.data[at]
                    at += 1
                elif not flag & same:
                    value += struct.unpack_from(">h", self.data, at)[0]
                    at += 2
                values.append(value)
            coordinates.append(values)
        points = list(zip(coordinates[0], coordinates[1], (flag & 1 for flag in flags)))
        contours, first = [], 0
        for last in ends:
            contours.append(points[first:last + 1])
            first = last + 1
        return contours

    def composite(self, at):
        at += 10
        contours = []
        while True:
            flags, glyph = struct.unpack_from(">HH", self.data, at)
            at += 4
            if not flags & 2:
                raise InputError("composite glyphs with point matching are not read")
            dx, dy = struct.unpack_from(">hh" if flags & 1 else ">bb", self.data, at)
            at += 4 if flags & 1 else 2
            at += 2 if flags & 8 else 4 if flags & 64 else 8 if flags & 128 else 0
            contours += [[(x + dx, y + dy, on) for x, y, on in contour] for contour in self.contours(glyph)]
            if not flags & 32:
                return contours

    def region(self, string, size):
        # TrueType outlines are quadratic splines, with an on-curve point implied between two off-curve ones
        scale = size * PIXEL / self.units
        region = db.Region()
        pen = 0
        for character in string:
            glyph = self.characters.get(character, 0)
            for contour in self.contours(glyph):
                if not any(on for _, _, on in contour):
                    continue
                turn = next(index for index, point in enumerate(contour) if point[2])
                contour = contour[turn:] + contour[:turn + 1]
                outline = [contour[0][:2]]
                index = 1
                while index < len(contour):
                    x, y, on = contour[index]
                    index += 1
                    if on:
                        outline.append((x, y))
                        continue
                    following = contour[index]
                    if following[2]:
                        end = following[:2]
                        index += 1
                    else:
                        end = ((x + following[0]) / 2, (y + following[1]) / 2)
                    begin = outline[-1]
                    for step in range(1, 5):
                        t = step / 4
                        outline.append(((1 - t) ** 2 * begin[0] + 2 * t * (1 - t) * x + t * t * end[0],
                                        (1 - t) ** 2 * begin[1] + 2 * t * (1 - t) * y + t * t * end[1]))
                points = [db.Point(round((pen + x) * scale), round(y * scale)) for x, y in outline]
                region ^= db.Region(db.Polygon(points))
            pen += self.advance(glyph)
        return region


def fail(message):
    print(f"unit_picture: {message}", file=sys.stderr)
    sys.exit(1)


def rgb(colour):
    return tuple(int(colour[index:index + 2], 16) / 255 for index in (1, 3, 5))


def unit_group(unit):
    if unit in ("clock", "other") or any(unit == name for name, _ in UNITS):
        return unit
    return "small" if unit.startswith("u_") else "other"


def unit_label(name, members):
    if name == "clock":
        return "clock tree"
    if name == "other":
        return "port logic and other"
    if name != "small":
        return name
    names = [member for member, _ in members.most_common() if not member.endswith("_reset")]
    if len(names) < len(members):
        names.append("resets")
    return ", ".join(names)


def pin_group(name):
    base = name.split("[", 1)[0]
    for index, (_, names, _) in enumerate(PIN_GROUPS):
        if any(base == pattern or (pattern.endswith("_") and base.startswith(pattern)) for pattern in names):
            return index
    return len(PIN_GROUPS) - 1


class Canvas:
    def __init__(self, width, height, font):
        self.width = width
        self.height = height
        self.font = font
        self.pixels = numpy.ones((height, width, 3))

    def coverage(self, region):
        box = region.bbox()
        if box.empty():
            return None, None
        left = max(0, box.left // PIXEL)
        bottom = max(0, box.bottom // PIXEL)
        right = min(self.width, -(-box.right // PIXEL))
        top = min(self.height, -(-box.top // PIXEL))
        if right <= left or top <= bottom:
            return None, None
        areas = region.rasterize(db.Point(left * PIXEL, bottom * PIXEL), db.Vector(PIXEL, PIXEL),
                                 right - left, top - bottom)
        return (slice(bottom, top), slice(left, right)), numpy.array(areas) / PIXEL ** 2

    def paint(self, region, colour, alpha=1.0):
        window, share = self.coverage(region)
        if window is None:
            return
        share = numpy.clip(share * alpha, 0, 1)[:, :, None]
        self.pixels[window] = self.pixels[window] * (1 - share) + numpy.array(colour) * share

    def glyphs(self, string, size):
        if self.font:
            return self.font.region(string, size / self.font.capital)
        # the generator has capitals only, 0.7 of its magnification high
        return db.TextGenerator.default_generator().text(string, 1.0 / PIXEL, size / 0.7)

    def text_width(self, string, size=TEXT_SIZE):
        return self.glyphs(string, size).bbox().width() / PIXEL

    def text(self, string, x, y, size=TEXT_SIZE, colour=INK, anchor="left", rotate=False, halo=False):
        glyphs = self.glyphs(string, size)
        box = glyphs.bbox()
        glyphs.move(-box.width() // 2 if anchor == "centre" else 0, -round(size * PIXEL / 2))
        if rotate:
            glyphs.transform(db.Trans(db.Trans.R90))
        glyphs.move(int(x * PIXEL), int(y * PIXEL))
        if halo:
            self.paint(glyphs.sized(int(1.5 * PIXEL)), WHITE, 0.85)
        self.paint(glyphs, colour)

    def frame(self, left, bottom, right, top, colour=INK, width=1):
        outer = db.Region(db.Box(*(int(round(value)) * PIXEL for value in (left, bottom, right, top))))
        self.paint(outer - outer.sized(-width * PIXEL), colour)

    def png(self, path, notes):
        image = (numpy.clip(self.pixels[::-1], 0, 1) * 255 + 0.5).astype(numpy.uint8)
        rows = b"".join(b"\0" + row.tobytes() for row in image)

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        data = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0))
        for key, value in notes.items():
            data += chunk(b"tEXt", key.encode("latin-1") + b"\0" + value.encode("latin-1"))
        data += chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b"")
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        with open(path, "wb") as image_file:
            image_file.write(data)


def blur(values):
    padded = numpy.pad(values, [(1, 1), (1, 1)] + [(0, 0)] * (values.ndim - 2), mode="edge")
    rows, columns = values.shape[:2]
    return sum(padded[row:row + rows, column:column + columns] for row in range(3) for column in range(3)) / 9


def hatch(canvas, box, colour, step, width):
    stripes = db.Region()
    for start in range(box.left - box.height(), box.right, step):
        stripes.insert(db.Polygon([db.Point(start, box.bottom), db.Point(start + width, box.bottom),
                                   db.Point(start + width + box.height(), box.top),
                                   db.Point(start + box.height(), box.top)]))
    canvas.paint(db.Region(box), WHITE)
    canvas.paint(stripes & db.Region(box), colour)


def placed_box(layout, masters, index):
    x, y, orient = layout.places[index]
    width, height = masters[layout.masters[index]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + round(width * layout.dbu), y + round(height * layout.dbu)


def pin_segments(layout, gap):
    x0, y0, x1, y1 = layout.die
    signal_ports = {pin for net in layout.nets.values() for instance, pin in net["pins"] if instance == "PIN"}
    places = collections.defaultdict(list)
    for name, (_, place) in layout.ports.items():
        if place is None or name not in signal_ports:
            continue
        x, y = place
        distances = {"left": x - x0, "right": x1 - x, "bottom": y - y0, "top": y1 - y}
        edge = min(distances, key=distances.get)
        places[pin_group(name), edge].append((x if edge in ("top", "bottom") else y, name))

    # Pins of a group form one band per edge unless they are more than a gap apart. Bands of one or two pins
    # (the clocks and resets) are drawn as marks, because they sit inside other groups' bands.
    segments = []
    for (group, edge), points in places.items():
        points.sort()
        run = [points[0]]
        for point in points[1:] + [None]:
            if point is not None and point[0] - run[-1][0] <= gap:
                run.append(point)
                continue
            segments.append({"group": group, "edge": edge, "low": run[0][0], "high": run[-1][0],
                             "mark": len(run) <= 2})
            run = [point]
    return segments


def main():
    parser = argparse.ArgumentParser(description="Placed standard cells coloured by unit, with macros and pins.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
    parser.add_argument("--font", default=FONT, help="TrueType font of the labels, capitals of a stroke font if missing")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        font = Font(args.font) if os.path.isfile(args.font) else None
        masters = read_lef(args.lef)
        layout = read_def(args.def_path, masters)
        unit, _, _, connected = assign_units(layout, masters)
        if layout.die is None:
            raise InputError(f"{args.def_path}: no DIEAREA")
        segments = pin_segments(layout, 10 * layout.dbu)
    except InputError as error:
        fail(str(error))
    except (ValueError, IndexError, KeyError, struct.error) as error:
        fail(f"cannot read the inputs: {error!r}")
    if font is None:
        print(f"unit_picture: no font {args.font}, labels in capitals")

    # picture geometry, with room for pin bands and their labels on the edges that have pins
    die = layout.die
    margins = {edge: 30 if any(segment["edge"] == edge for segment in segments) else 12
               for edge in ("left", "right", "bottom", "top")}
    pixel_dbu = math.ceil((die[2] - die[0]) / (args.width - margins["left"] - margins["right"]))
    die_width = math.ceil((die[2] - die[0]) / pixel_dbu)
    die_height = math.ceil((die[3] - die[1]) / pixel_dbu)
    legend_height = 96
    origin_x, origin_y = margins["left"], legend_height + margins["bottom"]
    canvas = Canvas(origin_x + die_width + margins["right"], origin_y + die_height + margins["top"], font)

    def to_canvas(x, y):
        return origin_x + (x - die[0]) / pixel_dbu, origin_y + (y - die[1]) / pixel_dbu

    def canvas_box(x0, y0, x1, y1):
        left, bottom = to_canvas(x0, y0)
        right, top = to_canvas(x1, y1)
        return db.Box(round(left * PIXEL), round(bottom * PIXEL), round(right * PIXEL), round(top * PIXEL))

    # cells by unit
    regions = collections.defaultdict(db.Region)
    cells = collections.Counter()
    members = collections.Counter()
    macros = []
    for index in sorted(connected):
        if masters[layout.masters[index]]["class"].startswith("BLOCK"):
            macros.append(index)
            continue
        group = unit_group(unit[index])
        regions[group].insert(canvas_box(*placed_box(layout, masters, index)))
        cells[group] += 1
        if group == "small":
            members[unit[index]] += 1
    density = numpy.zeros((canvas.height, canvas.width))
    colour_sum = numpy.zeros((canvas.height, canvas.width, 3))
    for name, colour in UNITS:
        window, share = canvas.coverage(regions[name])
        if window is not None:
            density[window] += share
            colour_sum[window] += share[:, :, None] * numpy.array(rgb(colour))

    # Placed cells cover about 0.6 of a pixel (the median after the blur), so the colours reach full strength
    # at 0.55 and sparse areas stay pale.
    density = blur(density)
    colour_sum = blur(colour_sum)
    mix = colour_sum / numpy.maximum(density, 1e-9)[:, :, None]
    strength = numpy.clip(density / 0.55, 0, 1)[:, :, None]
    canvas.pixels = canvas.pixels * (1 - strength) + mix * strength

    # keep-out
    for kind, *rect in layout.placement_blockages:
        if kind != "hard":
            continue
        box = canvas_box(*rect)
        hatch(canvas, box, KEEPOUT_HATCH, 6 * PIXEL, 2 * PIXEL)
        canvas.frame(box.left / PIXEL, box.bottom / PIXEL, box.right / PIXEL, box.top / PIXEL, KEEPOUT_HATCH)
        canvas.text("keep-out", box.center().x / PIXEL, box.center().y / PIXEL, anchor="centre", halo=True)

    # macros, labelled across where the name does not fit
    for index in macros:
        box = canvas_box(*placed_box(layout, masters, index))
        canvas.paint(db.Region(box), MACRO_FILL)
        canvas.frame(box.left / PIXEL, box.bottom / PIXEL, box.right / PIXEL, box.top / PIXEL)
        label = MACRO_GROUPS.get(layout.names[index].split(".", 1)[0], layout.masters[index])
        across = box.width() < box.height() and box.width() < (canvas.text_width(label) + 6) * PIXEL
        canvas.text(label, box.center().x / PIXEL, box.center().y / PIXEL, size=TEXT_SIZE * (0.8 if across else 1),
                    anchor="centre", rotate=across)

    canvas.frame(origin_x, origin_y, origin_x + die_width, origin_y + die_height)

    # pin bands, marks last and longer
    segments.sort(key=lambda segment: (segment["mark"], segment["low"] - segment["high"]))
    for segment in segments:
        edge = segment["edge"]
        if edge in ("top", "bottom"):
            low, high = (to_canvas(value, 0)[0] for value in (segment["low"], segment["high"]))
        else:
            low, high = (to_canvas(0, value)[1] for value in (segment["low"], segment["high"]))
        middle = (low + high) / 2
        low, high = min(low - 1, middle - 2), max(high + 1, middle + 2)
        near, far = 2, 12 if segment["mark"] else 7
        box = {
            "top": (low, origin_y + die_height + near, high, origin_y + die_height + far),
            "bottom": (low, origin_y - far, high, origin_y - near),
            "left": (origin_x - far, low, origin_x - near, high),
            "right": (origin_x + die_width + near, low, origin_x + die_width + far, high),
        }[edge]
        canvas.paint(db.Region(db.Box(*(round(value * PIXEL) for value in box))), rgb(PIN_GROUPS[segment["group"]][2]))
        segment["span"] = (low, high)

    # band labels, short bands first, each slid along its band until it clears the labels placed before it
    taken = collections.defaultdict(list)
    bands = [segment for segment in segments if not segment["mark"]]
    for segment in sorted(bands, key=lambda segment: segment["span"][1] - segment["span"][0]):
        edge = segment["edge"]
        low, high = segment["span"]
        label, _, colour = PIN_GROUPS[segment["group"]]
        half = canvas.text_width(label) / 2 + 4
        centre = (low + high) / 2
        position = centre
        for shift in range(0, int(high - low) // 2, 4):
            clear = [place for place in (centre + shift, centre - shift)
                     if all(place + half < other[0] or place - half > other[1] for other in taken[edge])]
            if clear:
                position = clear[0]
                break
        taken[edge].append((position - half, position + half))
        x, y = {
            "top": (position, origin_y + die_height + 20),
            "bottom": (position, origin_y - 20),
            "left": (origin_x - 20, position),
            "right": (origin_x + die_width + 20, position),
        }[edge]
        canvas.text(label, x, y, colour=rgb(colour), anchor="centre", rotate=edge in ("left", "right"))

    # legend
    entries = [(f"{unit_label(name, members)} ({cells[name]:,})", rgb(colour), "fill")
               for name, colour in UNITS]
    entries += [("macro", MACRO_FILL, "macro"), ("keep-out", KEEPOUT_HATCH, "hatch")]
    entries += [(PIN_GROUPS[group][0], rgb(PIN_GROUPS[group][2]), "mark")
                for group in sorted({segment["group"] for segment in segments if segment["mark"]})]
    column_width = (canvas.width - 2 * margins["left"]) / 4
    for position, (label, colour, kind) in enumerate(entries):
        row, column = divmod(position, 4)
        x = margins["left"] + column * column_width
        y = legend_height - 14 - row * 18
        swatch = db.Box(round(x * PIXEL), round((y - 5) * PIXEL), round((x + 11) * PIXEL), round((y + 6) * PIXEL))
        if kind == "hatch":
            hatch(canvas, swatch, colour, 4 * PIXEL, PIXEL)
        elif kind == "mark":
            centre = swatch.center().x
            canvas.paint(db.Region(db.Box(centre - 2 * PIXEL, swatch.bottom, centre + 2 * PIXEL, swatch.top)), colour)
        else:
            canvas.paint(db.Region(swatch), colour)
        if kind in ("macro", "hatch"):
            canvas.frame(swatch.left / PIXEL, swatch.bottom / PIXEL, swatch.right / PIXEL, swatch.top / PIXEL)
        canvas.text(label, x + 17, y)

    # scale bar
    bar = 50 * layout.dbu / pixel_dbu
    right = canvas.width - margins["right"] - 10
    canvas.paint(db.Region(db.Box(round((right - bar) * PIXEL), 10 * PIXEL, round(right * PIXEL), 12 * PIXEL)), INK)
    canvas.text("50 um", right - bar / 2, 20, anchor="centre")

    canvas.png(args.out, {
        "Title": "vlsu standard cells by unit",
        "Software": "scripts/unit_picture.py",
        "Source": os.path.basename(args.def_path),
    })
    print(f"unit_picture: {len(connected) - len(macros):,} cells, {len(macros)} macros, {len(segments)} pin bands, "
          f"{canvas.width} x {canvas.height} px at {pixel_dbu / layout.dbu:.3f} um a pixel -> {args.out}")


if __name__ == "__main__":
    main()
