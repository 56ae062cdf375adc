#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUCKET = 10000


class CheckError(Exception):
    pass


def expand(path):
    return Path(os.path.expandvars(str(path)))


HEADERS = ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "PIN", "PORT", "OBS", "END", "UNITS",
           "PROPERTYDEFINITIONS", "NONDEFAULTRULE", "SPACING")


# a header line has no semicolon and stands alone
def lef_statements(path):
    text = re.sub(r"#[^\n]*", "", expand(path).read_text())
    text = re.sub(r'"[^"]*"', '""', text)
    pending = []
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] in HEADERS and ";" not in line:
            if pending:
                yield pending
                pending = []
            yield words
            continue
        for word in line.replace(";", " ; ").split():
            if word == ";":
                if pending:
                    yield pending
                pending = []
            else:
                pending.append(word)
    if pending:
        yield pending


def rect_of(words):
    values = words[1:]
    if values[0] == "MASK":
        values = values[2:]
    return box(*(round(float(value) * 1000) for value in values[:4]))


# technology LEF: layer order, kind, pitch and DC limit, and its vias
def read_tech(path):
    layers = []
    kinds = {}
    limits = {}
    pitches = {}
    vias = {}
    block = None
    layer = None
    for words in lef_statements(path):
        head = words[0]
        if block is None:
            if head in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(words) >= 2:
                block = (head, words[1])
                if head == "LAYER":
                    layers.append(words[1])
                elif head == "VIA":
                    vias[words[1]] = []
                    layer = None
            elif head in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                block = (head, head)
            continue
        if head == "END" and len(words) >= 2 and words[1] == block[1]:
            block = None
            continue
        kind, name = block
        if kind == "LAYER":
            if head == "TYPE":
                kinds[name] = words[1]
            elif head == "PITCH":
                pitches[name] = float(words[1])
            elif head == "DCCURRENTDENSITY":
                limits[name] = float(words[2]) if len(words) == 3 and words[1] == "AVERAGE" else None
        elif kind == "VIA":
            if head == "LAYER":
                layer = words[1]
            elif head == "RECT" and layer:
                vias[name].append((layer,) + rect_of(words))
    return layers, kinds, limits, pitches, vias


# macro LEF: supply pin shapes of each master
def read_macros(paths, masters):
    for path in paths:
        macro = None
        pin = None
        nested = None
        layer = None
        for words in lef_statements(path):
            head = words[0]
            if macro is None:
                if head == "MACRO" and len(words) == 2:
                    name = words[1]
                    macro = {"class": "", "size": (0, 0), "origin": (0, 0), "pins": {}}
                    masters[name] = macro
                continue
            if nested is not None:
                if words == ["END"]:
                    nested = None
                elif nested == "PORT" and head == "LAYER":
                    layer = words[1]
                elif nested == "PORT" and head == "RECT" and layer:
                    macro["pins"][pin].append((layer,) + rect_of(words))
                elif nested == "PORT" and head == "POLYGON" and layer:
                    macro["pins"][pin].append((layer, None, None, None, None))
                continue
            if head == "END" and len(words) >= 2:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == name:
                    macro = None
                continue
            if head in ("PORT", "OBS"):
                nested = head
                layer = None
            elif head == "PIN":
                pin = words[1]
                macro["pins"][pin] = []
            elif pin is None and head == "CLASS":
                macro["class"] = words[1]
            elif pin is None and head == "SIZE":
                macro["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif pin is None and head == "ORIGIN":
                macro["origin"] = (round(float(words[1]) * 1000), round(float(words[2]) * 1000))


def place_point(x, y, width, height, orient):
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def pin_point(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "FN": (-x, y), "FS": (x, -y),
        "W": (-y, x), "E": (y, -x), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def box(x0, y0, x1, y1):
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def def_statements(path, sections):
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in sections:
                    section = words[0]
                elif words[0] == "UNITS":
                    yield "UNITS", words
                elif words[0] == "DIEAREA":
                    yield "DIEAREA", words
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if words[-1] == ";":
                yield section, statement
                statement = []


def via_from_rule(words):
    rule = {}
    index = 0
    while index < len(words):
        if words[index] == "+":
            key = words[index + 1]
            values = []
            index += 2
            while index < len(words) and words[index] not in ("+", ";"):
                values.append(words[index])
                index += 1
            rule.setdefault(key, []).append(values)
        else:
            index += 1
    if "PATTERN" in rule:
        raise CheckError(f"via {words[1]} has a cut PATTERN, so its cut count is not read")
    if "VIARULE" in rule:
        width, height = (int(value) for value in rule["CUTSIZE"][0])
        bottom, cut, top = rule["LAYERS"][0]
        space_x, space_y = (int(value) for value in rule["CUTSPACING"][0])
        below_x, below_y, above_x, above_y = (int(value) for value in rule["ENCLOSURE"][0])
        rows, columns = (int(value) for value in rule.get("ROWCOL", [["1", "1"]])[0])
        origin_x, origin_y = (int(value) for value in rule.get("ORIGIN", [["0", "0"]])[0])
        offsets = [int(value) for value in rule.get("OFFSET", [["0", "0", "0", "0"]])[0]]
        array_x = columns * width + (columns - 1) * space_x
        array_y = rows * height + (rows - 1) * space_y
        cut_box = (origin_x - array_x // 2, origin_y - array_y // 2,
                   origin_x + array_x - array_x // 2, origin_y + array_y - array_y // 2)
        rects = [(bottom, cut_box[0] - below_x + offsets[0], cut_box[1] - below_y + offsets[1],
                  cut_box[2] + below_x + offsets[0], cut_box[3] + below_y + offsets[1]),
                 (top, cut_box[0] - above_x + offsets[2], cut_box[1] - above_y + offsets[3],
                  cut_box[2] + above_x + offsets[2], cut_box[3] + above_y + offsets[3])]
        return {"layers": (bottom, top), "cut": cut, "cuts": rows * columns, "cut_box": cut_box, "rects": rects}
    rects = []
    for values in rule.get("RECT", []):
        numbers = [int(value) for value in values[1:] if value not in ("(", ")")]
        rects.append((values[0],) + box(*numbers[:4]))
    if "POLYGON" in rule:
        raise CheckError(f"via {words[1]} has polygons, so its cuts are not read")
    return rects


class Layout:
    def __init__(self, def_path, tech, macro_lefs):
        self.layers, self.kinds, self.limits, self.pitches, tech_vias = tech
        self.masters = {}
        read_macros(macro_lefs, self.masters)
        self.vias = {}
        for name, rects in tech_vias.items():
            self.add_via(name, rects)
        self.components = {}
        self.pins = defaultdict(list)
        self.nets = {}
        self.dbu = 1000
        for section, words in def_statements(def_path, ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS")):
            if section == "UNITS":
                self.dbu = int(words[3])
                if self.dbu != 1000:
                    raise CheckError(f"the DEF has {self.dbu} units a micron, and the LEF shapes are read at 1000")
            elif section == "VIAS":
                result = via_from_rule(words)
                if isinstance(result, dict):
                    self.vias[words[1]] = result
                else:
                    self.add_via(words[1], result)
            elif section == "COMPONENTS":
                self.read_component(words)
            elif section == "PINS":
                self.read_pin(words)
            elif section == "SPECIALNETS":
                self.nets[words[1]] = words

    def add_via(self, name, rects):
        routing = [rect for rect in rects if self.kinds.get(rect[0]) == "ROUTING"]
        cuts = [rect for rect in rects if self.kinds.get(rect[0]) == "CUT"]
        order = sorted({rect[0] for rect in routing}, key=self.layers.index)
        if len(order) != 2 or not cuts:
            return
        cut_box = (min(r[1] for r in cuts), min(r[2] for r in cuts), max(r[3] for r in cuts), max(r[4] for r in cuts))
        self.vias[name] = {"layers": tuple(order), "cut": cuts[0][0], "cuts": len(cuts),
                           "cut_box": cut_box, "rects": routing}

    def read_component(self, words):
        if len(words) < 3:
            return
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                x, y = int(words[index + 2]), int(words[index + 3])
                self.components[words[1].replace("\\", "")] = (words[2], x, y, words[index + 5])
                return

    def read_pin(self, words):
        net = words[words.index("NET") + 1] if "NET" in words else None
        shapes = []
        index = 0
        while index < len(words):
            word = words[index]
            if word == "PORT" and shapes:
                self.pins[net].extend(shapes)
                shapes = []
            if word == "LAYER":
                layer = words[index + 1]
                numbers = []
                index += 2
                while len(numbers) < 4 and index < len(words):
                    if words[index] not in ("(", ")"):
                        if words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                            index += 2
                            continue
                        numbers.append(int(words[index]))
                    index += 1
                shapes.append([layer, box(*numbers), None])
                continue
            if word == "POLYGON":
                raise CheckError(f"pin {words[1]} has a polygon, which this check does not read")
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                for shape in shapes:
                    if shape[2] is None:
                        corner0 = pin_point(shape[1][0], shape[1][1], orient)
                        corner1 = pin_point(shape[1][2], shape[1][3], orient)
                        shape[1] = box(corner0[0] + x, corner0[1] + y, corner1[0] + x, corner1[1] + y)
                        shape[2] = orient
                index += 6
                continue
            index += 1
        self.pins[net].extend(shapes)


class NetShapes:
    def __init__(self, layout, net):
        self.layout = layout
        self.net = net
        self.buckets = defaultdict(lambda: defaultdict(list))
        self.vias = defaultdict(list)
        self.unread = []
        self.pin_names = set()
        self.instance_pins = set()
        self.core_index = None
        self.loaded = set()
        self.missing_masters = set()
        words = layout.nets.get(net)
        if words is None:
            raise CheckError(f"{net} has no special wiring in the DEF")
        self.read_routing(words)
        for layer, rect, orient in layout.pins.get(net, []):
            if orient is None:
                raise CheckError(f"a pin of {net} is not placed")
            self.add(layer, rect)
        self.pin_shapes = [(layer, rect) for layer, rect, _ in layout.pins.get(net, [])]
        for name, (master, x, y, orient) in layout.components.items():
            macro = layout.masters.get(master)
            if macro is None or macro["class"] == "CORE":
                continue
            self.add_component(name)

    def add(self, layer, rect):
        x0, y0, x1, y1 = rect
        for bx in range(x0 // BUCKET, x1 // BUCKET + 1):
            for by in range(y0 // BUCKET, y1 // BUCKET + 1):
                self.buckets[layer][(bx, by)].append(rect)

    def connected(self, instance, pin):
        return pin in self.pin_names or (instance, pin) in self.instance_pins

    def add_component(self, name):
        master, x, y, orient = self.layout.components[name]
        macro = self.layout.masters.get(master)
        if macro is None:
            self.missing_masters.add(master)
            return
        width, height = macro["size"]
        for pin, shapes in macro["pins"].items():
            if not self.connected(name, pin):
                continue
            for layer, *corners in shapes:
                if corners[0] is None:
                    self.unread.append(f"{master} pin {pin} has a polygon on {layer}")
                    continue
                corner0 = place_point(corners[0] + macro["origin"][0], corners[1] + macro["origin"][1], width, height, orient)
                corner1 = place_point(corners[2] + macro["origin"][0], corners[3] + macro["origin"][1], width, height, orient)
                self.add(layer, box(corner0[0] + x, corner0[1] + y, corner1[0] + x, corner1[1] + y))

    def read_routing(self, words):
        index = 2
        while index < len(words) and words[index] == "(":
            instance, pin = words[index + 1], words[index + 2]
            if instance == "*":
                self.pin_names.add(pin)
            elif instance != "PIN":
                self.instance_pins.add((instance.replace("\\", ""), pin))
            index += 4
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "FIXED", "COVER", "NEW"):
                index = self.read_wire(words, index + 1)
                continue
            if word == "RECT" and words[index - 1] == "+":
                layer = words[index + 1]
                numbers = [int(value) for value in words[index + 2:index + 10] if value not in ("(", ")")]
                self.add(layer, box(*numbers[:4]))
                index += 8
                continue
            if word == "POLYGON":
                self.unread.append(f"a polygon of {self.net} on {words[index + 1]}")
            index += 1

    def read_wire(self, words, index):
        layer = words[index]
        width = int(words[index + 1])
        index += 2
        point = None
        while index < len(words):
            word = words[index]
            if word == "+":
                if words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    index += 3
                    continue
                return index
            if word in ("NEW", ";"):
                return index
            if word == "(":
                values = []
                index += 1
                while words[index] != ")":
                    values.append(words[index])
                    index += 1
                index += 1
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                extension = 0 if len(values) < 3 or values[2] == "*" else int(values[2])
                if point is not None and width > 0:
                    half = width // 2
                    if y == point[1]:
                        self.add(layer, (min(x, point[0]) - extension, y - half, max(x, point[0]) + extension, y + half))
                    elif x == point[0]:
                        self.add(layer, (x - half, min(y, point[1]) - extension, x + half, max(y, point[1]) + extension))
                    else:
                        self.unread.append(f"a diagonal wire of {self.net} on {layer}")
                point = (x, y)
                continue
            if word in self.layout.vias:
                steps = [(0, 0)]
                if index + 1 < len(words) and words[index + 1] == "DO":
                    count_x, count_y = int(words[index + 2]), int(words[index + 4])
                    step_x, step_y = int(words[index + 6]), int(words[index + 7])
                    steps = [(i * step_x, j * step_y) for i in range(count_x) for j in range(count_y)]
                    index += 7
                for dx, dy in steps:
                    self.place_via(word, point[0] + dx, point[1] + dy)
                index += 1
                continue
            if word == "MASK" or re.fullmatch(r"[0-9]+", word):
                index += 1
                continue
            self.unread.append(f"via {word} of {self.net} has no definition")
            index += 1
        return index

    def place_via(self, name, x, y):
        via = self.layout.vias[name]
        for layer, x0, y0, x1, y1 in via["rects"]:
            self.add(layer, (x0 + x, y0 + y, x1 + x, y1 + y))
        x0, y0, x1, y1 = via["cut_box"]
        self.vias[via["layers"]].append({"box": (x0 + x, y0 + y, x1 + x, y1 + y), "cuts": via["cuts"], "cut": via["cut"]})

    def load_cells_at(self, x, y):
        if self.core_index is None:
            self.core_index = defaultdict(list)
            for name, (master, cx, cy, orient) in self.layout.components.items():
                macro = self.layout.masters.get(master)
                if macro is None or macro["class"] != "CORE":
                    continue
                width, height = macro["size"]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                for bx in range(cx // BUCKET, (cx + width) // BUCKET + 1):
                    for by in range(cy // BUCKET, (cy + height) // BUCKET + 1):
                        self.core_index[(bx, by)].append((name, cx, cy, cx + width, cy + height))
        for name, x0, y0, x1, y1 in self.core_index.get((x // BUCKET, y // BUCKET), []):
            if name not in self.loaded and x0 <= x <= x1 and y0 <= y <= y1:
                self.loaded.add(name)
                self.add_component(name)

    def rects_at(self, layer, x, y):
        return [r for r in self.buckets[layer].get((x // BUCKET, y // BUCKET), ())
                if r[0] <= x <= r[2] and r[1] <= y <= r[3]]

    # conductor width across the current's direction at one point
    def width_at(self, layer, x, y, along_x):
        hits = self.rects_at(layer, x, y)
        if not hits:
            self.load_cells_at(x, y)
            hits = self.rects_at(layer, x, y)
            if not hits:
                return None
        if along_x:
            low, high = min(r[1] for r in hits), max(r[3] for r in hits)
        else:
            low, high = min(r[0] for r in hits), max(r[2] for r in hits)
        spans = []
        seen = set()
        while True:
            for step in range(low // BUCKET, high // BUCKET + 1):
                key = (x // BUCKET, step) if along_x else (step, y // BUCKET)
                if key in seen:
                    continue
                seen.add(key)
                for r in self.buckets[layer].get(key, ()):
                    if along_x and r[0] <= x <= r[2]:
                        spans.append((r[1], r[3]))
                    elif not along_x and r[1] <= y <= r[3]:
                        spans.append((r[0], r[2]))
            grown = True
            start = (low, high)
            while grown:
                grown = False
                for first, last in spans:
                    if first <= high and last >= low and (first < low or last > high):
                        low, high = min(low, first), max(high, last)
                        grown = True
            if (low, high) == start:
                return high - low


def read_currents(path, dbu):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or len(header) != 7 or "Current" not in header[6]:
            raise CheckError(f"{path} has no current header")
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != 7:
                    raise ValueError
                rows.append((row[0], round(float(row[1]) * dbu), round(float(row[2]) * dbu),
                             row[3], round(float(row[4]) * dbu), round(float(row[5]) * dbu), abs(float(row[6]))))
            except ValueError:
                raise CheckError(f"{path}:{number} is not read: {','.join(row)}")
    if not rows:
        raise CheckError(f"{path} holds no segment")
    return rows


def gap(rect, x, y):
    return max(rect[0] - x, 0, x - rect[2], rect[1] - y, y - rect[3])


class Checker:
    def __init__(self, layout, scale):
        self.layout = layout
        self.scale = scale
        self.elements = []
        self.failures = []

    # the solver merges nodes within half of min(10 um, 10 pitches) of each other
    def merge_radius(self, layer):
        pitch = self.layout.pitches.get(layer)
        if pitch is None:
            return 5000
        return min(10000, round(10 * pitch * 1000)) // 2

    def cut_between(self, bottom, top):
        layers = self.layout.layers
        low, high = sorted((layers.index(bottom), layers.index(top)))
        cuts = [layer for layer in layers[low + 1:high] if self.layout.kinds.get(layer) == "CUT"]
        return cuts[0] if len(cuts) == 1 else None

    def check_net(self, net, rows):
        shapes = NetShapes(self.layout, net)
        for reason in shapes.unread:
            self.failures.append(f"{net}: {reason}")
        via_rows = defaultdict(list)
        for row in rows:
            layer0, x0, y0, layer1, x1, y1, amps = row
            if layer0 != layer1:
                for layer in (layer0, layer1):
                    if layer not in self.layout.layers:
                        self.failures.append(f"{net}: layer {layer} is not in the technology LEF")
                        break
                else:
                    pair = tuple(sorted((layer0, layer1), key=self.layout.layers.index))
                    via_rows[pair].append(row)
                continue
            self.check_wire(net, shapes, row)
        for pair, pair_rows in via_rows.items():
            self.check_vias(net, shapes, pair, pair_rows)
        return shapes

    def check_wire(self, net, shapes, row):
        layer, x0, y0, _, x1, y1, amps = row
        limit = self.layout.limits.get(layer)
        place = f"({x0 / 1000:.2f}, {y0 / 1000:.2f})-({x1 / 1000:.2f}, {y1 / 1000:.2f})"
        if layer not in self.layout.limits:
            self.failures.append(f"{net}: {layer} has no DCCURRENTDENSITY AVERAGE in the technology LEF")
            return
        if limit is None:
            self.failures.append(f"{net}: {layer} has a DC limit table, which this check does not read")
            return
        along_x = abs(x1 - x0) >= abs(y1 - y0)
        widths = []
        for fraction in (0.25, 0.5, 0.75):
            x = round(x0 + (x1 - x0) * fraction)
            y = round(y0 + (y1 - y0) * fraction)
            width = shapes.width_at(layer, x, y, along_x)
            if width is None:
                reason = f"{net}: no shape of {net} on {layer} at ({x / 1000:.3f}, {y / 1000:.3f}), so the width of {place} is not known"
                if shapes.missing_masters:
                    reason += f" (no LEF for {', '.join(sorted(shapes.missing_masters))})"
                self.failures.append(reason)
                return
            widths.append(width)
        width_um = min(widths) / 1000
        limit_ma = limit * width_um
        current_ma = amps * 1000 * self.scale
        self.elements.append({"net": net, "layer": layer, "kind": "wire", "place": place,
                              "points": ((layer, x0, y0), (layer, x1, y1)), "current": current_ma,
                              "size": f"{width_um:.2f} um", "limit": limit_ma, "share": current_ma / limit_ma})

    def check_vias(self, net, shapes, pair, rows):
        cut = self.cut_between(*pair)
        if cut is None:
            self.failures.append(f"{net}: no single cut layer between {pair[0]} and {pair[1]}")
            return
        if cut not in self.layout.limits:
            self.failures.append(f"{net}: {cut} has no DCCURRENTDENSITY AVERAGE in the technology LEF")
            return
        limit = self.layout.limits[cut]
        if limit is None:
            self.failures.append(f"{net}: {cut} has a DC limit table, which this check does not read")
            return
        placed = shapes.vias.get(pair, [])
        reach = max(self.merge_radius(pair[0]), self.merge_radius(pair[1]))

        # vias within the solver's merge radius share nodes, so they are judged as one array
        index = defaultdict(list)
        for number, via in enumerate(placed):
            x0, y0, x1, y1 = via["box"]
            for bx in range((x0 - reach) // BUCKET, (x1 + reach) // BUCKET + 1):
                for by in range((y0 - reach) // BUCKET, (y1 + reach) // BUCKET + 1):
                    index[(bx, by)].append(number)
        parent = list(range(len(placed)))

        def root(number):
            while parent[number] != number:
                parent[number] = parent[parent[number]]
                number = parent[number]
            return number

        for number, via in enumerate(placed):
            x0, y0, x1, y1 = via["box"]
            for other in index[(((x0 + x1) // 2) // BUCKET, ((y0 + y1) // 2) // BUCKET)]:
                if other <= number:
                    continue
                ox0, oy0, ox1, oy1 = placed[other]["box"]
                if max(ox0 - x1, x0 - ox1, 0) <= reach and max(oy0 - y1, y0 - oy1, 0) <= reach:
                    parent[root(other)] = root(number)
        groups = defaultdict(lambda: {"amps": 0.0, "points": []})
        for row in rows:
            layer0, x0, y0, layer1, x1, y1, amps = row
            best = None
            for x, y in ((x0, y0), (x1, y1)):
                for number in index.get((x // BUCKET, y // BUCKET), ()):
                    distance = gap(placed[number]["box"], x, y)
                    if distance <= reach and (best is None or distance < best[0]):
                        best = (distance, number)
            if best is None:
                self.failures.append(f"{net}: no {cut} via of {net} near ({x0 / 1000:.2f}, {y0 / 1000:.2f}), "
                                     f"so the cut count of that element is not known")
                continue
            group = groups[root(best[1])]
            group["amps"] += amps
            group["points"].extend(((layer0, x0, y0), (layer1, x1, y1)))
        members = defaultdict(list)
        for number in range(len(placed)):
            members[root(number)].append(placed[number])
        for key, group in groups.items():
            vias = members[key]
            cuts = sum(via["cuts"] for via in vias)
            x0 = min(via["box"][0] for via in vias)
            y0 = min(via["box"][1] for via in vias)
            x1 = max(via["box"][2] for via in vias)
            y1 = max(via["box"][3] for via in vias)
            current_ma = group["amps"] * 1000 * self.scale
            limit_ma = limit * cuts
            size = f"{cuts} cuts" if len(vias) == 1 else f"{cuts} cuts in {len(vias)} vias"
            self.elements.append({"net": net, "layer": cut, "kind": "via", "box": (x0, y0, x1, y1),
                                  "place": f"({(x0 + x1) / 2000:.2f}, {(y0 + y1) / 2000:.2f})",
                                  "points": group["points"], "current": current_ma, "size": size,
                                  "limit": limit_ma, "share": current_ma / limit_ma})


def feeds_of(config, layout, net, shapes):
    sources = config.get("power", {}).get("sources", {}).get(net)
    feeds = []
    if sources:
        for layer, x, y in sources:
            x, y = round(x * 1000), round(y * 1000)
            hits = shapes.rects_at(layer, x, y)
            if not hits:
                raise CheckError(f"{net}: the feed point ({x / 1000}, {y / 1000}) lies on no {layer} shape of the net")
            region = (min(r[0] for r in hits), min(r[1] for r in hits), max(r[2] for r in hits), max(r[3] for r in hits))
            feeds.append((f"{layer} ({x / 1000:g}, {y / 1000:g})", layer, region))
        return feeds
    pins = shapes.pin_shapes
    if not pins:
        raise CheckError(f"{net} has neither power.sources nor block pins")
    top = max((layer for layer, _ in pins), key=layout.layers.index)
    for layer, rect in sorted(pins, key=lambda pin: pin[1]):
        if layer == top:
            feeds.append((f"{layer} pin at x {(rect[0] + rect[2]) / 2000:.2f}", layer, rect))
    return feeds


def inside(rect, x, y):
    return rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]


# elements that cross a feed's edge, or vias that land in it
def feed_elements(elements, net, layer, region):
    found = []
    for element in elements:
        if element["net"] != net:
            continue
        flags = [inside(region, x, y) and point_layer == layer for point_layer, x, y in element["points"]]
        if element["kind"] == "via" and any(flags):
            found.append(element)
        elif element["kind"] == "wire" and flags[0] != flags[1]:
            found.append(element)
    return found


# the drop analysis's own list of watts, one name and value a pair
def listed_watts(path):
    lines = [line for line in path.read_text().splitlines() if line.startswith("set ::so::watts ")]
    if len(lines) != 1:
        raise CheckError(f"{path} holds {len(lines)} lists of watts instead of one")
    body = re.fullmatch(r'set ::so::watts \[list((?:\s+"(?:[^"\\]|\\.)*")*)\s*\]\s*', lines[0])
    if body is None:
        raise CheckError(f"{path}: the list of watts is not read")
    words = [re.sub(r"\\(.)", r"\1", word) for word in re.findall(r'"((?:[^"\\]|\\.)*)"', body[1])]
    if len(words) % 2:
        raise CheckError(f"{path}: the list of watts has a name without a value")
    watts = {}
    for name, value in zip(words[0::2], words[1::2]):
        try:
            watts[name] = float(value)
        except ValueError:
            raise CheckError(f"{path}: the watts of {name} read '{value}'")
    return watts


# the shift session's table of the loads it gave the solver
def table_watts(path):
    watts = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                watts[row["instance"].replace("\\", "")] = float(row["total_w"])
            except (TypeError, ValueError):
                raise CheckError(f"{path}: the row of {row.get('instance')} is not read")
    return watts


# A hardened block left out of the solver's loads leaves its share of the
# load out of the currents. Sign-off's power table gives a block none, so at
# a sign-off run only the drop analysis's list of each net counts.
def block_loads(config, run, layout, nets, source):
    blocks = {name for name, macro in layout.masters.items() if macro["class"] == "BLOCK"}
    placed = {name: master for name, (master, *_) in layout.components.items() if master in blocks}
    if not placed:
        return []
    reports = {macro["name"]: ROOT / macro["report"] for macro in config.get("macro", []) if "report" in macro}
    if source == "table":
        lists = {"power/instances.tsv": run / "power" / "instances.tsv"}
    else:
        lists = {f"ir/{net}.tcl": run / "ir" / f"{net}.tcl" for net in nets}
    problems = []
    for label, path in lists.items():
        if not path.exists():
            problems.append(f"{path} is missing, so the load of {len(placed)} blocks is not known")
            continue
        watts = table_watts(path) if source == "table" else listed_watts(path)
        if not watts:
            problems.append(f"{label} lists no load, so the currents lack every block's")
            continue
        for instance, master in sorted(placed.items()):
            if instance not in watts:
                problems.append(f"{label} does not name {instance} ({master}), so the currents lack its load")
                continue
            report = reports.get(master, ROOT / "build" / "signoff" / master / "report.json")
            own_mw = json.loads(report.read_text())["figures"]["power_mw"] if report.exists() else None
            if watts[instance] <= 0 or (own_mw and watts[instance] * 1000 < 0.9 * own_mw):
                own = f", its own run {own_mw:.1f} mW" if own_mw else ""
                problems.append(f"{label} gives {instance} ({master}) {watts[instance] * 1000:.1f} mW{own}, "
                                f"so the currents lack its load")
    print(f"block loads from {', '.join(lists)}: {len(placed)} blocks placed")
    return problems


def macro_lefs(config):
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lef"
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    paths = [expand(path) for path in config.get("platform", {}).get("lef", [])]
    if not paths:
        paths = [platform / "sg13g2_stdcell.lef", platform / "sg13g2_io.lef"]
    for macro in config.get("macro", []):
        if "lef" in macro:
            paths.append(ROOT / expand(macro["lef"]))
            continue
        for folder in (platform, kit / "sg13g2_sram" / "lef"):
            if (folder / f"{macro['name']}.lef").exists():
                paths.append(folder / f"{macro['name']}.lef")
                break
    missing = [str(path) for path in paths if not path.exists()]
    if missing:
        raise CheckError(f"LEF missing: {', '.join(missing)}")
    return [path for path in paths if not path.name.endswith("_tech.lef")]


def table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    lines = ["  ".join(str(cell).ljust(widths[i]) for i, cell in enumerate(header)).rstrip()]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(widths[i]) for i, cell in enumerate(row)).rstrip())
    return "\n".join(lines)


def element_row(element):
    return [element["net"], element["layer"], element["kind"], element["place"], f"{element['current']:.3f}",
            element["size"], f"{element['limit']:.1f}", f"{100 * element['share']:.2f}%"]


# the grid stage's feed points, as x, y, size, volts, layer and pad a line
def read_sources(folder, nets):
    sources = {}
    for net in nets:
        path = Path(folder) / f"sources_{net}.txt"
        points = []
        for number, line in enumerate(path.read_text().splitlines(), 1):
            fields = [field.strip() for field in line.split(",")]
            if len(fields) != 6:
                raise CheckError(f"{path}:{number} is not read")
            points.append([fields[4], float(fields[0]), float(fields[1])])
        if not points:
            raise CheckError(f"{path} holds no feed point")
        sources[net] = points
    return sources


def run_check(args):
    run = Path(args.run)
    config = tomllib.loads(Path(args.config).read_text())
    for item in args.macro_lef:
        name, _, path = item.partition("=")
        macros = [macro for macro in config.get("macro", []) if macro["name"] == name]
        if not macros or not path:
            raise CheckError(f"--macro-lef {item}: no macro {name} in {args.config}")
        macros[0]["lef"] = str(Path(path).resolve())
    tech_path = expand(args.tech)
    if not tech_path.exists():
        raise CheckError(f"technology LEF {tech_path} is missing")
    def_path = Path(args.def_file) if args.def_file else run / "layout" / "final.def"
    if not def_path.exists():
        def_path = ROOT / config.get("files", {}).get("def", "")
        if not def_path.is_file():
            raise CheckError(f"no DEF in {run / 'layout'} nor in the configuration's [files]")
    current_files = sorted((run / "ir").glob("*.current.csv"))
    if not current_files:
        raise CheckError(f"no ir/NET.current.csv in {run}")
    nets = [path.name.split(".")[0] for path in current_files]
    if args.sources:
        config.setdefault("power", {})["sources"] = read_sources(args.sources, nets)

    print(f"run {run}, DEF {def_path}")
    print(f"limit {100 * args.share:.0f}% of the technology LEF's DCCURRENTDENSITY AVERAGE, "
          f"currents scaled by {args.scale:g}")
    layout = Layout(def_path, read_tech(tech_path), macro_lefs(config))
    checker = Checker(layout, args.scale)
    checker.failures.extend(block_loads(config, run, layout, nets, args.loads))
    feeds = {}
    for path in current_files:
        net = path.name.split(".")[0]
        shapes = checker.check_net(net, read_currents(path, layout.dbu))
        feeds[net] = feeds_of(config, layout, net, shapes)

    elements = checker.elements
    over = [element for element in elements if element["share"] > args.share]
    header = ["net", "layer", "kind", "place (um)", "current (mA)", "width or cuts", "limit (mA)", "share"]
    print("\nworst elements")
    print(table([element_row(e) for e in sorted(elements, key=lambda e: -e["share"])[:10]], header))

    print("\nper layer")
    worst = {}
    counts = defaultdict(int)
    for element in elements:
        key = (element["net"], element["layer"])
        counts[key] += 1
        if key not in worst or element["share"] > worst[key]["share"]:
            worst[key] = element
    rows = [[net, layer, counts[(net, layer)], f"{worst[(net, layer)]['current']:.3f}", worst[(net, layer)]["size"],
             f"{100 * worst[(net, layer)]['share']:.2f}%"]
            for net, layer in sorted(worst, key=lambda key: (key[0], layout.layers.index(key[1])))]
    print(table(rows, ["net", "layer", "elements", "worst current (mA)", "width or cuts", "worst share"]))

    print("\npad connections")
    rows = []
    for net, net_feeds in feeds.items():
        for name, layer, region in net_feeds:
            found = feed_elements(elements, net, layer, region)
            if not found:
                checker.failures.append(f"{net}: no element of the current file meets the feed {name}")
                continue
            top = max(found, key=lambda e: e["share"])
            rows.append([net, name, len(found), f"{sum(e['current'] for e in found):.3f}", top["layer"],
                         top["size"], f"{100 * top['share']:.2f}%"])
    print(table(rows, ["net", "feed", "elements", "current (mA)", "worst layer", "width or cuts", "worst share"]))

    for element in over:
        checker.failures.append(f"{element['net']} {element['layer']} {element['kind']} at {element['place']}: "
                                f"{100 * element['share']:.1f}% of its limit")
    print()
    for failure in checker.failures[:40]:
        print(f"FAIL {failure}")
    if len(checker.failures) > 40:
        print(f"FAIL and {len(checker.failures) - 40} more")
    print(f"{len(elements)} elements, {len(over)} over {100 * args.share:.0f}%, worst "
          f"{100 * max((e['share'] for e in elements), default=0):.2f}%")
    return not checker.failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--tech", default="$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--share", type=float, default=0.70)
    parser.add_argument("--loads", choices=("drop", "table"), default="drop",
                        help="blocks' loads from the drop analysis's ir/NET.tcl (sign-off) or power/instances.tsv")
    parser.add_argument("--sources", help="folder with the grid stage's sources_NET.txt, in place of power.sources")
    parser.add_argument("--macro-lef", action="append", default=[], metavar="NAME=PATH",
                        help="LEF of a macro in place of the configuration's")
    args = parser.parse_args()
    try:
        passed = run_check(args)
    except (CheckError, OSError, KeyError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL {type(error).__name__}: {error}")
        passed = False
    print("PASS" if passed else "FAIL")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
