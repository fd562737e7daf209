import argparse
import array
import collections
import os
import re
import sys

import numpy

CROWDED_AREA = (185.0, 105.0, 245.0, 160.0)
SCAN_PINS = {"SE", "SI"}
ASYNC_RESET_PINS = {"RESETN", "SETN"}
ROUTING_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
MACRO_BLOCKED_LAYERS = ("M1", "M2", "M3", "M4")
OVERFLOW_MARGIN = 1.15
SAMPLES = 30


class InputError(Exception):
    pass


def fail(message):
    print(f"wire_demand: {message}", file=sys.stderr)
    sys.exit(1)


def open_text(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    return open(path, encoding="utf-8", errors="replace")


def unescape(name):
    return name.replace("\\", "")


# library views

def read_lef(paths):
    masters = {}
    for path in paths:
        with open_text(path) as lef:
            master = pin = None
            in_port = in_obstruction = False
            for line in lef:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    master = {"class": "", "size": (0.0, 0.0), "pins": {}, "obstructions": []}
                    masters[words[1]] = master
                    in_obstruction = False
                elif master is None:
                    continue
                elif key == "OBS":
                    in_obstruction = True
                    layer = None
                elif in_obstruction and key == "LAYER":
                    layer = words[1]
                elif in_obstruction and key in ("RECT", "POLYGON"):
                    numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    master["obstructions"].append((layer, min(xs), min(ys), max(xs), max(ys)))
                elif in_obstruction and key == "END":
                    in_obstruction = False
                elif key == "CLASS" and pin is None:
                    master["class"] = " ".join(words[1:]).rstrip(" ;")
                elif key == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    pin = {"direction": "INPUT", "use": "SIGNAL", "box": None}
                    master["pins"][words[1]] = pin
                elif pin is not None and key == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and key == "USE":
                    pin["use"] = words[1]
                elif pin is not None and key == "PORT":
                    in_port = True
                elif in_port and key in ("RECT", "POLYGON"):
                    numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    box = pin["box"] or (min(xs), min(ys), max(xs), max(ys))
                    pin["box"] = (min(box[0], *xs), min(box[1], *ys), max(box[2], *xs), max(box[3], *ys))
                elif in_port and key == "END":
                    in_port = False
                elif key == "END" and pin is not None and len(words) > 1:
                    pin = None
                elif key == "END" and len(words) > 1 and words[1] in masters:
                    master = pin = None
    if not masters:
        raise InputError("no MACRO in the LEF files")
    return masters


def place_point(px, py, width, height, orient):
    transforms = {
        "N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
        "E": (height - py, px), "W": (py, width - px), "FE": (height - py, width - px), "FW": (py, px),
    }
    return transforms[orient]


# layout

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
RECT_PATCH = re.compile(r"RECT\s*\([^)]*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
BLOCKAGE_RECT = re.compile(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
VIA_RECT = re.compile(r"\+ RECT (\S+)(?: \+ MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")


def segment_length(text):
    total = 0
    for piece in RECT_PATCH.sub(" ", text).split("VIRTUAL"):
        last = None
        for x, y in POINT.findall(piece):
            if last is None:
                last = (int(x), int(y))
                continue
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            total += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
    return total


class Layout:
    def __init__(self):
        self.dbu = None
        self.cells = {}
        self.names = []
        self.masters = []
        self.places = []
        self.ports = {}
        self.nets = {}
        self.routed = False
        self.die = None
        self.tracks = collections.defaultdict(lambda: {"X": [], "Y": []})
        self.gcell_grid = {"X": [], "Y": []}
        self.vias = {}
        self.blockages = []
        self.placement_blockages = []
        self.special = []


def via_shapes(words):
    if "POLYGON" in words:
        raise InputError(f"via {words[1]} has polygons")
    shapes = [(layer, min(int(x0), int(x1)), min(int(y0), int(y1)), max(int(x0), int(x1)), max(int(y0), int(y1)))
              for layer, x0, y0, x1, y1 in VIA_RECT.findall(" ".join(words))]
    if "VIARULE" not in words:
        return shapes

    def values(key, count, default=None):
        if key not in words:
            if default is None:
                raise InputError(f"via {words[1]} has no {key}")
            return default
        start = words.index(key) + 1
        return [int(word) for word in words[start:start + count]]

    cut_width, cut_height = values("CUTSIZE", 2)
    space_x, space_y = values("CUTSPACING", 2)
    enclosure = values("ENCLOSURE", 4)
    rows, columns = values("ROWCOL", 2, [1, 1])
    origin = values("ORIGIN", 2, [0, 0])
    offset = values("OFFSET", 4, [0, 0, 0, 0])
    if "LAYERS" not in words:
        raise InputError(f"via {words[1]} has no LAYERS")
    bottom, _, top = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
    width = columns * cut_width + (columns - 1) * space_x
    height = rows * cut_height + (rows - 1) * space_y
    for layer, side in ((bottom, 0), (top, 2)):
        x = origin[0] + offset[side]
        y = origin[1] + offset[side + 1]
        half_x = width / 2 + enclosure[side]
        half_y = height / 2 + enclosure[side + 1]
        shapes.append((layer, x - half_x, y - half_y, x + half_x, y + half_y))
    return shapes


def wire_shape(layer, width, start, end):
    half = width / 2
    x0, x1 = sorted((start[0], end[0]))
    y0, y1 = sorted((start[1], end[1]))
    if y0 == y1:
        return layer, x0, y0 - half, x1, y1 + half
    if x0 == x1:
        return layer, x0 - half, y0, x1 + half, y1
    return layer, x0 - half, y0 - half, x1 + half, y1 + half


def special_shapes(words, vias):
    shapes = []
    index = 0
    count = len(words)
    while index < count:
        word = words[index]
        if word == "POLYGON":
            raise InputError(f"special net {words[1]} has polygons")
        if word == "RECT" and words[index - 1] == "+":
            rect = VIA_RECT.match(" ".join(["+"] + words[index:index + 11]))
            if not rect:
                raise InputError(f"special net {words[1]}: cannot read {' '.join(words[index:index + 11])}")
            layer, x0, y0, x1, y1 = rect.groups()
            shapes.append((layer, min(int(x0), int(x1)), min(int(y0), int(y1)),
                           max(int(x0), int(x1)), max(int(y0), int(y1))))
        if word not in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD"):
            index += 1
            continue
        index += 2 if word == "SHIELD" else 1
        layer, width = words[index], int(words[index + 1])
        index += 2
        last = None
        while index < count:
            word = words[index]
            if word == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
            elif word == "(":
                close = words.index(")", index)
                x, y = words[index + 1:index + 3]
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                if last is not None and width:
                    shapes.append(wire_shape(layer, width, last, point))
                last = point
                index = close + 1
            elif word in ("+", ";", "NEW"):
                break
            elif word in vias and last is not None:
                shapes.extend((via_layer, last[0] + x0, last[1] + y0, last[0] + x1, last[1] + y1)
                              for via_layer, x0, y0, x1, y1 in vias[word])
                index += 1
            else:
                raise InputError(f"special net {words[1]}: no DEF via or point at '{word}'")
    return shapes


def read_def(path, masters, unplaced=False):
    layout = Layout()
    seen = set()
    section = None
    statement = []
    net = None

    with open_text(path) as text:
        for number, line in enumerate(text, 1):
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    layout.dbu = int(words[3])
                    seen.add("UNITS")
                elif words[0] == "DIEAREA":
                    points = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    layout.die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
                elif words[0] == "TRACKS" and "LAYER" in words:
                    start, count, step = int(words[2]), int(words[4]), int(words[6])
                    for layer in words[words.index("LAYER") + 1:]:
                        if layer != ";":
                            layout.tracks[layer][words[1]].append((start, count, step))
                elif words[0] == "GCELLGRID":
                    layout.gcell_grid[words[1]].append((int(words[2]), int(words[4]), int(words[6])))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "VIAS", "BLOCKAGES", "SPECIALNETS"):
                    section = words[0]
                    seen.add(section)
                continue

            if stripped.startswith("END " + section):
                if statement or net is not None:
                    raise InputError(f"{path}:{number}: {section} ends inside a statement")
                section = None
                continue

            if section == "NETS":
                if stripped.startswith("- "):
                    words = stripped.split(None, 2)
                    net = {"name": unescape(words[1]), "pins": [], "use": "SIGNAL", "length": 0, "header": True}
                    stripped = words[2] if len(words) > 2 else ""
                if net is None:
                    if stripped:
                        raise InputError(f"{path}:{number}: line outside a net: {stripped[:60]}")
                    continue
                if net["header"]:
                    head, plus, rest = stripped.partition("+")
                    net["pins"].extend(CONNECTION.findall(head))
                    if plus:
                        net["header"] = False
                        stripped = plus + rest
                if not net["header"]:
                    use = re.search(r"\+ USE (\w+)", stripped)
                    if use:
                        net["use"] = use[1]
                    if "ROUTED" in stripped or stripped.startswith("NEW"):
                        layout.routed = True
                        net["length"] += segment_length(stripped)
                if stripped.endswith(";"):
                    layout.nets[net["name"]] = net
                    net = None
                continue

            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            words = " ".join(statement).split()
            statement = []
            if words[0] != "-":
                raise InputError(f"{path}:{number}: cannot read {section} statement")
            if section == "COMPONENTS":
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
                if not place and not unplaced:
                    raise InputError(f"{path}:{number}: component {words[1]} is not placed")
                layout.cells[unescape(words[1])] = len(layout.names)
                layout.names.append(unescape(words[1]))
                layout.masters.append(words[2])
                layout.places.append((int(place[1]), int(place[2]), place[3]) if place else None)
            elif section == "VIAS":
                layout.vias[words[1]] = via_shapes(words)
            elif section == "BLOCKAGES":
                if words[1] in ("LAYER", "PLACEMENT") and "POLYGON" in words:
                    raise InputError(f"{path}:{number}: blockage polygons are not read")
                rects = [tuple(int(value) for value in rect) for rect in BLOCKAGE_RECT.findall(" ".join(words))]
                if words[1] == "LAYER":
                    layout.blockages.extend((words[2], *rect) for rect in rects)
                elif words[1] == "PLACEMENT":
                    kind = "soft" if "SOFT" in words else "partial" if "PARTIAL" in words else "hard"
                    layout.placement_blockages.extend((kind, *rect) for rect in rects)
            elif section == "SPECIALNETS":
                try:
                    layout.special.extend(special_shapes(words, layout.vias))
                except InputError as error:
                    raise InputError(f"{path}:{number}: {error}")
            else:
                joined = " ".join(words)
                direction = re.search(r"\+ DIRECTION (\w+)", joined)
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", joined)
                layout.ports[unescape(words[1])] = (
                    direction[1] if direction else "INPUT",
                    (int(place[1]), int(place[2])) if place else None,
                )

    for needed in ("UNITS", "COMPONENTS", "PINS", "NETS"):
        if needed not in seen:
            raise InputError(f"{path}: no {needed} section")
    if section is not None:
        raise InputError(f"{path}: file ends inside {section}")
    missing = sorted({master for master in layout.masters if master not in masters})
    if missing:
        raise InputError(f"{path}: no LEF view of {', '.join(missing[:5])}")
    return layout


# congestion report

def read_congestion(path):
    entries = []
    with open_text(path) as text:
        for number, line in enumerate(text, 1):
            stripped = line.strip()
            if not stripped:
                continue
            if stripped.startswith("violation type:"):
                entries.append({"type": stripped.split(":", 1)[1].strip(), "line": number})
                continue
            entry = entries[-1] if entries else {}
            comment = re.fullmatch(r"comment: capacity:(\d+) usage:(\d+) congestion:(-?\d+)", stripped)
            box = re.fullmatch(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\) on Layer.*",
                               stripped)
            words = stripped.split()
            if entry and words[0] == "srcs:" and all(word.startswith("net:") for word in words[1:]):
                entry["nets"] = [unescape(word[4:]) for word in words[1:]]
            elif entry and comment:
                entry["capacity"], entry["usage"] = int(comment[1]), int(comment[2])
            elif entry and box:
                entry["box"] = tuple(float(value) for value in box.groups())
            else:
                raise InputError(f"{path}:{number}: cannot parse: {stripped[:80]}")
    if not entries:
        raise InputError(f"{path}: no congestion entries")
    for entry in entries:
        if any(key not in entry for key in ("nets", "capacity", "box")):
            raise InputError(f"{path}:{entry['line']}: entry is incomplete")
    return entries


# global-route guides

def lef_words(lef):
    quoted = False
    for line in lef:
        kept = []
        for index, piece in enumerate(line.split('"')):
            if index:
                quoted = not quoted
            if quoted:
                continue
            code, comment, _ = piece.partition("#")
            kept.append(code)
            if comment:
                break
        yield " ".join(kept).replace(";", " ; ").split()


def read_tech(path):
    layers = {}
    layer = None
    table = False
    with open_text(path) as lef:
        for words in lef_words(lef):
            if not words:
                continue
            if layer is None:
                if words[0] == "LAYER" and len(words) == 2:
                    layer = {"name": words[1], "type": "", "direction": "", "width": 0.0, "spacing": 0.0, "table": []}
                continue
            if words[:2] == ["END", layer["name"]]:
                if layer["type"] == "ROUTING":
                    layers[layer["name"]] = layer
                layer = None
                table = False
            elif words[0] == "SPACINGTABLE":
                table = True
            elif table:
                if words[0] == "WIDTH":
                    numbers = [float(word) for word in words[1:] if word != ";"]
                    layer["table"].append((numbers[0], numbers[-1]))
                table = ";" not in words
            elif words[0] == "TYPE":
                layer["type"] = words[1]
            elif words[0] == "DIRECTION":
                layer["direction"] = words[1]
            elif words[0] == "WIDTH" and not layer["width"]:
                layer["width"] = float(words[1])
            elif words[0] == "SPACING" and len(words) == 3 and not layer["spacing"]:
                layer["spacing"] = float(words[1])
    for name in ROUTING_LAYERS:
        found = layers.get(name)
        if not found or found["direction"] not in ("HORIZONTAL", "VERTICAL") or not found["width"] \
                or not found["spacing"]:
            raise InputError(f"{path}: no direction, width and spacing for routing layer {name}")
    return layers


def spacing_for(layer, width):
    spacing = layer["spacing"]
    for threshold, value in layer["table"]:
        if width >= threshold - 1e-9:
            spacing = max(spacing, value)
    return spacing


def read_adjustments(text, source):
    words = text.split()
    if len(words) % 2:
        raise InputError(f"{source}: adjustments come in layer and value pairs: {text}")
    adjustments = {}
    for layer, value in zip(words[0::2], words[1::2]):
        if layer not in ROUTING_LAYERS:
            raise InputError(f"{source}: {layer} is not a signal layer")
        adjustments[layer] = float(value)
    return adjustments


def flow_adjustments(path):
    with open_text(path) as settings:
        for line in settings:
            found = re.fullmatch(r"\s*set routing_adjustments \{([^}]*)\}\s*", line)
            if found:
                return read_adjustments(found[1], path)
    raise InputError(f"{path}: no routing_adjustments")


class Grid:
    def __init__(self, layout, gcell):
        x0, y0, x1, y1 = layout.die
        self.x = self.axis(layout.gcell_grid["X"], x0, x1, gcell)
        self.y = self.axis(layout.gcell_grid["Y"], y0, y1, gcell)
        self.columns = len(self.x) - 1
        self.rows = len(self.y) - 1

    @staticmethod
    def axis(lines, low, high, gcell):
        if lines:
            values = sorted({start + step * index for start, count, step in lines for index in range(count)})
        elif gcell:
            values = list(range(low, high - gcell + 1, gcell))
        else:
            raise InputError("the DEF has no GCELLGRID, so the gcell size must be given")
        values = [value for value in values if low <= value < high]
        if not values or values[0] != low:
            values.insert(0, low)
        return values + [high]


def read_guides(path, grid, tech):
    x_index = {value: index for index, value in enumerate(grid.x)}
    y_index = {value: index for index, value in enumerate(grid.y)}
    layer_index = {name: index for index, name in enumerate(ROUTING_LAYERS)}
    horizontal = [tech[name]["direction"] == "HORIZONTAL" for name in ROUTING_LAYERS]
    names = []
    columns = {key: array.array("i") for key in ("layer", "fixed", "first", "last", "net")}
    via_only = collections.Counter()
    skipped = collections.Counter()
    net = None
    inside = False

    with open_text(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if inside and len(words) == 5:
                try:
                    gx0, gy0 = x_index[int(words[0])], y_index[int(words[1])]
                    gx1, gy1 = x_index[int(words[2])] - 1, y_index[int(words[3])] - 1
                except (KeyError, ValueError):
                    raise InputError(f"{path}:{number}: not a rectangle on the gcell grid: {line.strip()[:80]}")
                layer = layer_index.get(words[4])
                if layer is None:
                    if words[4] not in tech:
                        raise InputError(f"{path}:{number}: unknown layer {words[4]}")
                    skipped[words[4]] += 1
                elif gx1 < gx0 or gy1 < gy0:
                    raise InputError(f"{path}:{number}: empty rectangle")
                elif gx0 == gx1 and gy0 == gy1:
                    via_only[words[4]] += 1
                elif horizontal[layer] and gy0 == gy1:
                    for key, value in zip(columns, (layer, gy0, gx0, gx1, net)):
                        columns[key].append(value)
                elif not horizontal[layer] and gx0 == gx1:
                    for key, value in zip(columns, (layer, gx0, gy0, gy1, net)):
                        columns[key].append(value)
                else:
                    skipped["across " + words[4]] += 1
            elif words == ["("] and net is not None and not inside:
                inside = True
            elif words == [")"] and inside:
                inside = False
                net = None
            elif len(words) == 1 and net is None:
                net = len(names)
                names.append(words[0])
            elif words:
                raise InputError(f"{path}:{number}: cannot parse: {line.strip()[:80]}")

    if net is not None:
        raise InputError(f"{path}: file ends inside the guides of net {names[-1]}")
    if not columns["net"]:
        raise InputError(f"{path}: no route segments")
    segments = {key: numpy.frombuffer(values, dtype=numpy.int32).astype(numpy.int64)
                for key, values in columns.items()}
    return names, segments, via_only, skipped


def layer_supply(name, tech_layer, tracks, grid, shapes, dbu):
    horizontal = tech_layer["direction"] == "HORIZONTAL"
    across = numpy.array(grid.y if horizontal else grid.x, dtype=float)
    along = numpy.array(grid.x if horizontal else grid.y, dtype=float)
    steps = (numpy.arange(SAMPLES) + 0.5) / SAMPLES
    samples = (along[:-1, None] + steps[None, :] * numpy.diff(along)[:, None]).ravel()
    if not len(tracks):
        raise InputError(f"the DEF has no preferred-direction TRACKS for {name}")
    owner = numpy.clip(numpy.searchsorted(across, tracks, "right") - 1, 0, len(across) - 2)
    starts = numpy.searchsorted(owner, numpy.arange(len(across) - 1), "left")
    ends = numpy.searchsorted(owner, numpy.arange(len(across) - 1), "right")

    def by_gcell(free):
        running = numpy.vstack([numpy.zeros((1, free.shape[1])), numpy.cumsum(free, axis=0)])
        total = running[ends] - running[starts]
        return total if horizontal else total.T

    # Samples along each track are marked where a shape, grown by its spacing, covers the track. A track counts as
    # free in a gcell by the share of its samples there that are unmarked.
    result = {"tracks": by_gcell(numpy.ones((len(tracks), len(along) - 1)))}
    blocked = numpy.zeros((len(tracks), len(samples)), dtype=bool)
    for kinds in (("macro",), ("macro", "power")):
        for kind, x0, y0, x1, y1 in shapes:
            if kind != kinds[-1]:
                continue
            low, high, first, last = (y0, y1, x0, x1) if horizontal else (x0, x1, y0, y1)
            spacing = spacing_for(tech_layer, min(x1 - x0, y1 - y0) / dbu) * dbu
            reach = spacing + tech_layer["width"] * dbu / 2
            track_low = numpy.searchsorted(tracks, low - reach, "right")
            track_high = numpy.searchsorted(tracks, high + reach, "left")
            sample_low = numpy.searchsorted(samples, first - spacing, "left")
            sample_high = numpy.searchsorted(samples, last + spacing, "right")
            blocked[track_low:track_high, sample_low:sample_high] = True
        marked = blocked.reshape(len(tracks), len(along) - 1, SAMPLES).sum(axis=2, dtype=numpy.int16)
        result[kinds[-1]] = by_gcell(1 - marked / SAMPLES)
        result[kinds[-1] + " whole"] = by_gcell((marked == 0).astype(float))
    return result


def blocking_shapes(layout, masters):
    shapes = collections.defaultdict(list)
    scale = layout.dbu
    for layer, *rect in layout.blockages:
        shapes[layer].append(("macro", *rect))
    for index, master_name in enumerate(layout.masters):
        master = masters[master_name]
        if not master["class"].startswith("BLOCK"):
            continue
        x, y, orient = layout.places[index]
        width, height = master["size"]
        rects = [(layer, 0.0, 0.0, width, height) for layer in MACRO_BLOCKED_LAYERS]
        rects += [rect for rect in master["obstructions"] if rect[0] not in MACRO_BLOCKED_LAYERS]
        for layer, left, bottom, right, top in rects:
            corners = [place_point(px, py, width, height, orient) for px, py in ((left, bottom), (right, top))]
            xs = sorted(x + corner[0] * scale for corner in corners)
            ys = sorted(y + corner[1] * scale for corner in corners)
            shapes[layer].append(("macro", xs[0], ys[0], xs[1], ys[1]))
    for layer, *rect in layout.special:
        shapes[layer].append(("power", *rect))
    return shapes


def guide_demand(layout, masters, tech, guides_path, adjustments, fill, gcell, net_units, area):
    if layout.die is None:
        raise InputError("the DEF has no DIEAREA")
    grid = Grid(layout, round(gcell * layout.dbu) if gcell else None)
    names, segments, via_only, skipped = read_guides(guides_path, grid, tech)
    shape = (grid.rows, grid.columns)
    shapes = blocking_shapes(layout, masters)

    # demand, a track per segment in each gcell that it crosses and half a track where it ends
    layers = []
    for index, name in enumerate(ROUTING_LAYERS):
        horizontal = tech[name]["direction"] == "HORIZONTAL"
        chosen = segments["layer"] == index
        fixed, first, last = segments["fixed"][chosen], segments["first"][chosen], segments["last"][chosen]
        length = grid.columns if horizontal else grid.rows
        width = grid.rows if horizontal else grid.columns
        ramp = numpy.bincount(fixed * (length + 1) + first, minlength=width * (length + 1)) \
            - numpy.bincount(fixed * (length + 1) + last + 1, minlength=width * (length + 1))
        through = numpy.cumsum(ramp.reshape(width, length + 1), axis=1)[:, :length].astype(float)
        ends = (numpy.bincount(fixed * length + first, minlength=width * length)
                + numpy.bincount(fixed * length + last, minlength=width * length)).reshape(width, length)
        if not horizontal:
            through, ends = through.T, ends.T

        axis = "Y" if horizontal else "X"
        tracks = numpy.unique(numpy.concatenate(
            [start + step * numpy.arange(count) for start, count, step in layout.tracks[name][axis]] or [[]]))
        supply = layer_supply(name, tech[name], tracks, grid, shapes.get(name, []), layout.dbu)
        layers.append({"name": name, "horizontal": horizontal, "demand": through - 0.5 * ends, "ends": ends,
                       "adjustment": adjustments.get(name, 0.0), **supply})

    # variants of supply and demand, the first one being the measure
    variants = [
        ("as counted", "power", True, False),
        ("no layer adjustment", "power", False, False),
        ("power grid not blocked", "macro", True, False),
        ("no adjustment, power grid not blocked", "macro", False, False),
        ("any blockage closes a track in its gcell", "power whole", True, False),
        ("segment ends as whole gcells", "power", True, True),
    ]
    figures = []
    for label, kind, adjusted, whole_ends in variants:
        demand_total = numpy.zeros(shape)
        supply_total = numpy.zeros(shape)
        over = 0.0
        for layer in layers:
            supply = fill * layer[kind] * ((1 - layer["adjustment"]) if adjusted else 1.0)
            demand = layer["demand"] + (0.5 * layer["ends"] if whole_ends else 0)
            demand_total += demand
            supply_total += supply
            over += numpy.clip(demand - OVERFLOW_MARGIN * supply, 0, None).sum()
        figures.append((label, float((demand_total > supply_total).mean()), over))

    supply_total = sum(fill * layer["power"] * (1 - layer["adjustment"]) for layer in layers)
    demand_total = sum(layer["demand"] for layer in layers)
    crowded = demand_total > supply_total
    centre_x = (numpy.array(grid.x[:-1]) + numpy.array(grid.x[1:])) / 2 / layout.dbu
    centre_y = (numpy.array(grid.y[:-1]) + numpy.array(grid.y[1:])) / 2 / layout.dbu
    inside = ((centre_x[None, :] >= area[0]) & (centre_x[None, :] <= area[2])
              & (centre_y[:, None] >= area[1]) & (centre_y[:, None] <= area[3]))

    # demand in crowded gcells by unit, from running sums of the crowded gcells along each segment
    unit_names = sorted(set(net_units.values()) | {"not in layout"})
    unit_of_net = numpy.array([unit_names.index(net_units.get(name, "not in layout")) for name in names])
    net_unit_index = unit_of_net[segments["net"]]
    totals = {}
    for label, mask in (("all", numpy.ones(shape, dtype=bool)), ("crowded", crowded),
                        ("crowded area", crowded & inside)):
        weight = numpy.zeros(len(segments["net"]))
        for index, layer in enumerate(layers):
            chosen = segments["layer"] == index
            plane = mask.astype(float) if layer["horizontal"] else mask.T.astype(float)
            running = numpy.hstack([numpy.zeros((plane.shape[0], 1)), numpy.cumsum(plane, axis=1)])
            fixed, first, last = segments["fixed"][chosen], segments["first"][chosen], segments["last"][chosen]
            weight[chosen] = (running[fixed, last + 1] - running[fixed, first]
                              - 0.5 * plane[fixed, first] - 0.5 * plane[fixed, last])
        sums = numpy.bincount(net_unit_index, weights=weight, minlength=len(unit_names))
        totals[label] = {unit: float(value) for unit, value in zip(unit_names, sums)}

    rows = []
    for layer in layers:
        supply = fill * layer["power"] * (1 - layer["adjustment"])
        rows.append({
            "name": layer["name"], "direction": "horizontal" if layer["horizontal"] else "vertical",
            "tracks": layer["tracks"].sum(), "macro": layer["tracks"].sum() - layer["macro"].sum(),
            "power": layer["macro"].sum() - layer["power"].sum(), "adjustment": layer["adjustment"],
            "supply": supply.sum(), "demand": layer["demand"].sum(),
            "over": int((layer["demand"] > supply).sum()),
            "margin": numpy.clip(layer["demand"] - OVERFLOW_MARGIN * supply, 0, None).sum(),
        })
    return {
        "grid": grid, "fill": fill, "nets": len(names), "segments": len(segments["net"]), "via_only": via_only,
        "skipped": skipped, "layers": rows, "figures": figures, "units": totals,
        "crowded": int(crowded.sum()), "crowded_inside": int((crowded & inside).sum()),
        "inside": int(inside.sum()), "unmatched": sum(name not in net_units for name in names),
    }


# units

def unit_of_name(name):
    return name.split(".", 1)[0] if name.startswith("u_") and "." in name else None


def assign_units(layout, masters):
    count = len(layout.names)
    unit = [None] * count
    drives = [[] for _ in range(count)]
    reads = [[] for _ in range(count)]
    driver_of = {}
    sequential = [False] * count

    # pin directions and net drivers
    for index, master_name in enumerate(layout.masters):
        master = masters[master_name]
        sequential[index] = master["class"].startswith("BLOCK") or any(
            pin["use"] == "CLOCK" for pin in master["pins"].values())
    clock_nets = set()
    for name, net in layout.nets.items():
        if net["use"] in ("POWER", "GROUND"):
            continue
        if net["use"] == "CLOCK":
            clock_nets.add(name)
        for instance, pin in net["pins"]:
            if instance == "PIN":
                if layout.ports.get(unescape(pin), ("INPUT",))[0] == "INPUT":
                    driver_of[name] = ("port", pin)
                continue
            index = layout.cells.get(unescape(instance))
            if index is None:
                raise InputError(f"net {name} names unknown instance {instance}")
            view = masters[layout.masters[index]]["pins"].get(pin)
            if view is None:
                raise InputError(f"net {name}: {layout.masters[index]} has no pin {pin}")
            if view["direction"] == "OUTPUT":
                driver_of[name] = ("cell", index)
                drives[index].append(name)
            else:
                reads[index].append((name, pin))
                if view["use"] == "CLOCK" or (sequential[index] and "clk" in pin.lower()):
                    clock_nets.add(name)

    # clock tree, back from the clock pins through plain cells
    pending = list(clock_nets)
    while pending:
        source = driver_of.get(pending.pop())
        if source is None or source[0] != "cell" or sequential[source[1]] or unit[source[1]]:
            continue
        unit[source[1]] = "clock"
        for name, _ in reads[source[1]]:
            if name not in clock_nets:
                clock_nets.add(name)
                pending.append(name)

    # reset trees hang off the flops with an asynchronous reset pin, the synchronizers, and take their unit
    reset_nets = set()
    pending = []
    for index in range(count):
        if sequential[index] and ASYNC_RESET_PINS & set(masters[layout.masters[index]]["pins"]):
            pending.extend((name, unit_of_name(layout.names[index]) or "other") for name in drives[index])
    while pending:
        name, owner = pending.pop()
        if name in reset_nets:
            continue
        reset_nets.add(name)
        for instance, pin in layout.nets[name]["pins"]:
            index = layout.cells.get(unescape(instance))
            if index is None or sequential[index] or unit[index] or len(reads[index]) != 1:
                continue
            unit[index] = owner
            pending.extend((output, owner) for output in drives[index])

    ignored = clock_nets | reset_nets

    # registers, macros and output ports seed the walk back through the logic
    frontier = []
    for index in range(count):
        if sequential[index]:
            unit[index] = unit_of_name(layout.names[index]) or "other"
            frontier.append(index)
    port_loads = collections.defaultdict(int)
    for name, net in layout.nets.items():
        for instance, pin in net["pins"]:
            if instance == "PIN" and layout.ports.get(unescape(pin), ("INPUT",))[0] == "OUTPUT":
                port_loads[name] += 1

    # one level of logic a round. A cell takes the most frequent unit among its nearest loads, the first one seen
    # on a tie, so the order of the layout file settles ties.
    votes = collections.OrderedDict()
    for name in port_loads:
        source = driver_of.get(name)
        if source and source[0] == "cell" and unit[source[1]] is None:
            votes.setdefault(source[1], collections.Counter())["ports"] += port_loads[name]
    while frontier or votes:
        for index in frontier:
            for name, pin in reads[index]:
                if name in ignored or (sequential[index] and pin in SCAN_PINS):
                    continue
                source = driver_of.get(name)
                if source and source[0] == "cell" and unit[source[1]] is None:
                    votes.setdefault(source[1], collections.Counter())[unit[index]] += 1
        frontier = []
        for index, tally in votes.items():
            unit[index] = tally.most_common(1)[0][0]
            frontier.append(index)
        votes = collections.OrderedDict()

    connected = set()
    for name, net in layout.nets.items():
        if net["use"] not in ("POWER", "GROUND"):
            connected.update(layout.cells[unescape(i)] for i, _ in net["pins"] if i != "PIN")
    for index in connected:
        if unit[index] is None:
            unit[index] = "other"
    return unit, driver_of, clock_nets, connected


# figures

def cell_center(layout, masters, index):
    x, y, orient = layout.places[index]
    width, height = masters[layout.masters[index]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / layout.dbu + width / 2, y / layout.dbu + height / 2


def half_perimeter(layout, masters, net):
    xs, ys = [], []
    for instance, pin in net["pins"]:
        if instance == "PIN":
            place = layout.ports.get(unescape(pin), (None, None))[1]
            if place:
                xs.append(place[0] / layout.dbu)
                ys.append(place[1] / layout.dbu)
            continue
        index = layout.cells[unescape(instance)]
        master = masters[layout.masters[index]]
        box = master["pins"][pin]["box"] or (0.0, 0.0, *master["size"])
        x, y, orient = layout.places[index]
        px, py = place_point((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, *master["size"], orient)
        xs.append(x / layout.dbu + px)
        ys.append(y / layout.dbu + py)
    if len(xs) < 2:
        return 0.0
    return max(xs) - min(xs) + max(ys) - min(ys)


def percentile(values, fraction):
    position = fraction * (len(values) - 1)
    low = int(position)
    high = min(low + 1, len(values) - 1)
    return values[low] + (values[high] - values[low]) * (position - low)


def net_unit(name, unit, driver_of, clock_nets):
    if name in clock_nets:
        return "clock"
    source = driver_of.get(name)
    if source is None:
        return "other"
    return "ports" if source[0] == "port" else unit[source[1]]


def crossings(entries, layout, unit, driver_of, clock_nets, area=None):
    nets = collections.Counter()
    tracks = collections.Counter()
    gcells = 0
    for entry in entries:
        x0, y0, x1, y1 = entry["box"]
        if area and not (area[0] <= (x0 + x1) / 2 <= area[2] and area[1] <= (y0 + y1) / 2 <= area[3]):
            continue
        gcells += 1
        for name in entry["nets"]:
            owner = net_unit(name, unit, driver_of, clock_nets) if name in layout.nets else "not in layout"
            nets[owner] += 1
            tracks[owner] += entry["usage"] / len(entry["nets"])
    return nets, tracks, gcells


# tables

def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        cells = [str(cell).rjust(width) if column else str(cell).ljust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return lines


def share(part, whole):
    return f"{100 * part / whole:.1f}%" if whole else "-"


def unit_order(cells, *others):
    names = set(cells).union(*others)
    tail = ["ports", "clock", "other", "not in layout"]
    units = sorted((name for name in names if name not in tail), key=lambda name: (-cells.get(name, 0), name))
    return units + [name for name in tail if name in names]


def guide_lines(guides, guides_path):
    grid = guides["grid"]
    gcells = grid.rows * grid.columns
    rows = []
    for layer in guides["layers"]:
        rows.append([layer["name"], layer["direction"], f"{layer['tracks']:,.0f}", f"{layer['macro']:,.0f}",
                     f"{layer['power']:,.0f}", f"{layer['adjustment']:g}", f"{layer['supply']:,.0f}",
                     f"{layer['demand']:,.0f}", share(layer["demand"], layer["supply"]), f"{layer['over']:,}",
                     f"{layer['margin']:,.0f}"])
    sums = {key: sum(layer[key] for layer in guides["layers"])
            for key in ("tracks", "macro", "power", "supply", "demand", "margin")}
    rows.append(["total", "", f"{sums['tracks']:,.0f}", f"{sums['macro']:,.0f}", f"{sums['power']:,.0f}", "",
                 f"{sums['supply']:,.0f}", f"{sums['demand']:,.0f}", share(sums["demand"], sums["supply"]),
                 f"{guides['crowded']:,}", f"{sums['margin']:,.0f}"])
    header = ["Layer", "Direction", "Tracks", "Under macros and blockages", "Under the power grid", "Adjustment",
              "Supply", "Demand", "Usage", "Gcells over supply", "Tracks over 115%"]
    via_only = sum(guides["via_only"].values())
    skipped = ", ".join(f"{count:,} on {name}" for name, count in sorted(guides["skipped"].items()))
    lines = [
        "",
        f"The global route of {os.path.basename(guides_path)} has {guides['segments']:,} route segments on M2 to M7 "
        f"for {guides['nets']:,} nets ({guides['unmatched']:,} of them not in the layout), on a grid of "
        f"{grid.columns} by {grid.rows} gcells. Its {via_only:,} single-gcell guides on these layers are via stacks "
        "and pin access and are not counted as demand"
        + (f", and the guides left out on other layers are {skipped}" if skipped else "") + ".",
        "",
        ".. table:: Global-route demand against detailed capacity by layer, in tracks through a gcell. A segment "
        "counts one track in every gcell that it crosses along its layer and half a track in each gcell where it "
        "ends. Supply is the preferred-direction tracks of the layer, less the length of each track that macros, "
        "routing blockages and power-grid shapes (grown by their spacing) take in the gcell, times one less the "
        "layer adjustment of the route stage"
        + (f", times {guides['fill']:g} for the share of tracks that detailed routing is taken to fill"
           if guides["fill"] != 1 else "")
        + ". A gcell is over supply where its demand exceeds its supply, and the "
        f"last column adds up the demand above {OVERFLOW_MARGIN:.0%} of supply.",
        "",
    ]
    lines += ["   " + line for line in rst_table(header, rows)]

    label, die_share, margin = guides["figures"][0]
    lines += [
        "",
        f"Summed over M2 to M7, {guides['crowded']:,} of the {gcells:,} gcells of the die ({100 * die_share:.1f}%) "
        f"ask for more tracks than they have, and {margin:,.0f} tracks lie above {OVERFLOW_MARGIN:.0%} of supply. "
        "The same figures for other readings of supply and demand are:",
        "",
    ]
    rows = [[label, f"{100 * value:.1f}%", f"{over:,.0f}"] for label, value, over in guides["figures"]]
    lines += ["   " + line for line in rst_table(["Reading", "Gcells over supply", "Tracks over 115%"], rows)]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Wiring demand of the layout by unit.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--congestion")
    parser.add_argument("--guides")
    parser.add_argument("--tech-lef")
    parser.add_argument("--adjustments", help="layer and value pairs, the route stage's by default")
    parser.add_argument("--fill", type=float, default=1.0, help="share of the free tracks that detailed routing fills")
    parser.add_argument("--gcell", type=float, help="gcell size in um where the DEF has no GCELLGRID")
    parser.add_argument("--area", default=",".join(f"{value:g}" for value in CROWDED_AREA))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    area = tuple(float(value) for value in args.area.split(","))
    if args.guides and not args.tech_lef:
        parser.error("--guides needs --tech-lef")

    try:
        masters = read_lef(args.lef)
        entries = read_congestion(args.congestion) if args.congestion else None
        tech = read_tech(args.tech_lef) if args.guides else None
        if not args.guides:
            adjustments = {}
        elif args.adjustments is not None:
            adjustments = read_adjustments(args.adjustments, "--adjustments")
        else:
            adjustments = flow_adjustments(os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir,
                                                        "flow", "settings.tcl"))
        layout = read_def(args.def_path, masters)
        unit, driver_of, clock_nets, connected = assign_units(layout, masters)
        guides = None
        if args.guides:
            net_units = {name: net_unit(name, unit, driver_of, clock_nets) for name, net in layout.nets.items()
                         if net["use"] not in ("POWER", "GROUND")}
            guides = guide_demand(layout, masters, tech, args.guides, adjustments, args.fill, args.gcell, net_units,
                                  area)
    except InputError as error:
        fail(str(error))
    except (ValueError, IndexError, KeyError) as error:
        fail(f"cannot read the inputs: {error!r}")

    cells = collections.Counter(unit[index] for index in connected)
    places = collections.defaultdict(list)
    for index in connected:
        places[unit[index]].append(cell_center(layout, masters, index))

    # wire by driving unit
    wire = collections.Counter()
    for name, net in layout.nets.items():
        if net["use"] in ("POWER", "GROUND"):
            continue
        length = net["length"] / layout.dbu if layout.routed else half_perimeter(layout, masters, net)
        wire[net_unit(name, unit, driver_of, clock_nets)] += length

    overall, overall_tracks, gcells = {}, {}, 0
    crowded, crowded_tracks, crowded_gcells = {}, {}, 0
    if entries:
        overall, overall_tracks, gcells = crossings(entries, layout, unit, driver_of, clock_nets)
        crowded, crowded_tracks, crowded_gcells = crossings(entries, layout, unit, driver_of, clock_nets, area)
    demand = guides["units"] if guides else {"all": {}, "crowded": {}, "crowded area": {}}

    total_cells = sum(cells.values())
    total_wire = sum(wire.values())
    total_crossings = sum(overall.values())
    total_crowded = sum(crowded.values())
    wire_label = "routed" if layout.routed else "half-perimeter"

    rows = []
    for name in unit_order(cells, wire, overall, {key for key, value in demand["all"].items() if value}):
        xs = sorted(point[0] for point in places[name])
        ys = sorted(point[1] for point in places[name])
        where = ["-", "-", "-"]
        if xs:
            where = [f"{percentile(xs, 0.1):.0f} to {percentile(xs, 0.9):.0f}",
                     f"{percentile(ys, 0.1):.0f} to {percentile(ys, 0.9):.0f}",
                     f"({sum(xs) / len(xs):.0f}, {sum(ys) / len(ys):.0f})"]
        row = [name, f"{cells[name]:,}", share(cells[name], total_cells),
               f"{wire[name] / 1000:.2f}", share(wire[name], total_wire)]
        if guides:
            row += [share(demand["all"].get(name, 0), sum(demand["all"].values())),
                    share(demand["crowded"].get(name, 0), sum(demand["crowded"].values()))]
        if entries:
            row += [share(overall_tracks.get(name, 0), sum(overall_tracks.values())), f"{overall.get(name, 0):,}"]
        rows.append(row + where)
    total = ["total", f"{total_cells:,}", "100%", f"{total_wire / 1000:.2f}", "100%"]
    if guides:
        total += [f"{sum(demand['all'].values()):,.0f}", f"{sum(demand['crowded'].values()):,.0f}"]
    if entries:
        total += ["100%", f"{total_crossings:,}"]
    rows.append(total + ["", "", ""])

    header = ["Unit", "Cells", "Share", f"Wire mm ({wire_label})", "Share"]
    if guides:
        header += ["Guide demand", "Tracks in gcells over capacity (guides)"]
    if entries:
        header += ["Router's leftover overflow", "Leftover crossings"]
    header += ["x, middle 80% (um)", "y, middle 80% (um)", "Centroid (um)"]

    sources = [os.path.basename(path) for path in (args.def_path, args.guides, args.congestion) if path]
    caption = (f".. table:: Cells, {wire_label} signal wire and the demand in crowded gcells, by unit. "
               "A register or macro belongs to the unit in its name and a clock-tree cell to clock. Every other cell "
               "takes the unit of the nearest register, macro or output port (ports) that it drives, the majority on "
               "a tie, with clock, reset, scan-enable and scan-in pins left out. Reset trees belong to their "
               "synchronizer, and cells that reach none of these are other. A net counts for the unit of its driver "
               "(ports for an input).")
    if guides:
        caption += (" Guide demand is the unit's share of the global route's tracks, and the next column its share "
                    "of the tracks in gcells whose demand exceeds their supply (the totals are in tracks).")
    if entries:
        caption += (" The router's leftover overflow is the congestion report's handful of gcells that the global "
                    "router could not clear, with the usage of each shared evenly among the nets through it.")
    lines = [
        "Wiring demand by unit",
        "=====================",
        "",
        f"Written by scripts/wire_demand.py from {', '.join(sources[:-1])} and {sources[-1]}."
        if len(sources) > 1 else f"Written by scripts/wire_demand.py from {sources[0]}.",
        "",
        caption,
        "",
    ]
    lines += ["   " + line for line in rst_table(header, rows)]
    if guides:
        lines += guide_lines(guides, args.guides)

    if entries or guides:
        x0, y0, x1, y1 = area
        rows = []
        for name in unit_order(cells, crowded, {key for key, value in demand["crowded area"].items() if value}):
            row = [name, share(cells[name], total_cells)]
            if guides:
                row.append(share(demand["crowded area"].get(name, 0), sum(demand["crowded area"].values())))
            if entries:
                row += [share(crowded_tracks.get(name, 0), sum(crowded_tracks.values())),
                        f"{crowded.get(name, 0):,}"]
            rows.append(row)
        total = ["total", "100%"]
        header = ["Unit", "Cell share"]
        caption = f".. table:: The same attribution for the crowded area ({x0:g}, {y0:g}) to ({x1:g}, {y1:g}) um"
        if guides:
            total.append(f"{sum(demand['crowded area'].values()):,.0f}")
            header.append("Tracks in gcells over capacity (guides)")
            caption += (f", over the {guides['crowded_inside']:,} of its {guides['inside']:,} gcells whose demand "
                        "exceeds their supply")
        if entries:
            total += ["100%", f"{total_crowded:,}"]
            header += ["Router's leftover overflow", "Leftover crossings"]
            caption += (f"{' and' if guides else ','} over the {crowded_gcells} of the router's {gcells} leftover "
                        "gcells whose centre lies in it")
        rows.append(total)
        lines += ["", caption + ".", ""]
        lines += ["   " + line for line in rst_table(header, rows)]

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as report:
        report.write("\n".join(lines) + "\n")
    summary = f"{total_cells} cells, {total_wire / 1000:.1f} mm {wire_label} wire"
    if guides:
        label, die_share, margin = guides["figures"][0]
        summary += (f", {guides['crowded']} of {guides['grid'].rows * guides['grid'].columns} gcells over supply "
                    f"({100 * die_share:.1f}%), {margin:.0f} tracks over {OVERFLOW_MARGIN:.0%}")
    if entries:
        summary += f", {total_crossings} crossings in {gcells} gcells ({total_crowded} in {crowded_gcells} crowded)"
    print(f"wire_demand: {summary} -> {args.out}")


if __name__ == "__main__":
    main()
