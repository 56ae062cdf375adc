#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

STAGES = ["floorplan", "scan", "grid", "place", "stitch"]
STAGE_DEF = {
    "floorplan": "1_floorplan.def",
    "scan": "2_scan.def",
    "grid": "3_grid.def",
    "place": "4_place.def",
    "stitch": "5_stitch.def",
}
LEVELS = {"part": "cwd_part", "chip": "cwd_chip"}

UTILIZATION_PCT = 62.0
# the outline is rounded up to whole sites and rows, which lowers the figure
# by under 0.2 points; the rest covers the rounding of the cell area
UTILIZATION_TOLERANCE = 0.5
CORE_LIMIT_MM2 = 7.0
DIE_ASPECT_LIMIT = 1.10
KEEPOUT_UM = 250.0
CHANNEL_LIMIT_UM = 50.0
# a supply pad counts as mid-edge within this share of the side's length
# from the side's centre
MID_EDGE_SHARE = 0.10
# room that an SRAM's pin edge needs in front of it
PIN_ROOM_UM = 10.0
SCAN_CHAINS = {"part": 2, "chip": 8}
SRAMS_TOTAL = 15

STRAP_DIRECTIONS = {
    "part": {"Metal5": "horizontal", "TopMetal1": "vertical"},
    "chip": {"Metal5": "horizontal", "TopMetal1": "vertical", "TopMetal2": "horizontal"},
}
TOP_ROUTING_LAYER = {"part": "Metal5", "chip": "TopMetal2"}
SRAM_SUPPLY_PINS = ("VDD!", "VDDARRAY!", "VSS!")
TOP_SRAMS = ("u_capture.", "u_dec8.u_hist_i.", "u_dec8.u_hist_q.")


class Missing(Exception):
    pass


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise Missing(f"{path} not found")
    return path.read_text(errors="replace")


def clean(name):
    return name.replace("\\", "")


# LEF

class Macro:
    def __init__(self, name):
        self.name = name
        self.cls = ""
        self.size = (0.0, 0.0)
        self.pins = {}


class Lef:
    def __init__(self):
        self.macros = {}
        self.sites = {}
        self.routing_layers = []
        self.layer_direction = {}
        self.vias = {}

    def read(self, path):
        text = read_text(path)
        for match in re.finditer(r"^\s*SITE\s+(\S+)(.*?)END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match[2])
            if size:
                self.sites[match[1]] = (float(size[1]), float(size[2]))
        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1", text, re.S | re.M):
            body = match[2]
            if re.search(r"TYPE\s+ROUTING", body):
                self.routing_layers.append(match[1])
                direction = re.search(r"DIRECTION\s+(\S+)", body)
                if direction:
                    self.layer_direction[match[1]] = direction[1].lower()
        for match in re.finditer(r"^\s*VIA\s+(\S+)(.*?)^\s*END\s+\1", text, re.S | re.M):
            self.vias[match[1]] = re.findall(r"LAYER\s+(\S+)\s*;", match[2])
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            macro = Macro(match[1])
            body = match[2]
            cls = re.search(r"CLASS\s+([^;]+);", body)
            macro.cls = cls[1].strip() if cls else ""
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                macro.size = (float(size[1]), float(size[2]))
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\S+)", pin[2])
                rects = []
                layer = None
                for token in re.finditer(r"LAYER\s+(\S+)\s*;|RECT\s+([-\d.\s]+);", pin[2]):
                    if token[1]:
                        layer = token[1]
                    else:
                        rects.append((layer, tuple(float(v) for v in token[2].split())))
                macro.pins[pin[1]] = {"direction": direction[1] if direction else "", "rects": rects}
            self.macros[macro.name] = macro


# DEF

def transform(rect, origin, orient, size):
    # a rect of a master into the die, for the eight DEF orientations
    x0, y0, x1, y1 = rect
    width, height = size
    points = [(x0, y0), (x1, y1)]
    out = []
    for x, y in points:
        if orient == "N":
            p = (x, y)
        elif orient == "S":
            p = (width - x, height - y)
        elif orient == "FN":
            p = (width - x, y)
        elif orient == "FS":
            p = (x, height - y)
        elif orient == "W":
            p = (height - y, x)
        elif orient == "E":
            p = (y, width - x)
        elif orient == "FW":
            p = (y, x)
        elif orient == "FE":
            p = (height - y, width - x)
        else:
            raise Missing(f"unknown orientation {orient}")
        out.append((origin[0] + p[0], origin[1] + p[1]))
    return (min(out[0][0], out[1][0]), min(out[0][1], out[1][1]),
            max(out[0][0], out[1][0]), max(out[0][1], out[1][1]))


def footprint(size, orient):
    return (size[1], size[0]) if orient in ("W", "E", "FW", "FE") else size


def section(text, name, required=True):
    match = re.search(rf"^{name}\b[^;]*;(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        if required:
            raise Missing(f"no {name} section")
        return ""
    return match[1]


class Def:
    def __init__(self, path):
        self.path = Path(path)
        text = read_text(path)
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not units or not die:
            raise Missing(f"{path}: no UNITS or DIEAREA")
        self.dbu = float(units[1])
        self.die = tuple(int(v) / self.dbu for v in die.groups())
        self.design = re.search(r"^DESIGN\s+(\S+)", text, re.M)[1]
        self.rows = []
        for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                               r"(?:\s+STEP\s+(\d+)\s+(\d+))?", text, re.M):
            self.rows.append((row[1], int(row[2]) / self.dbu, int(row[3]) / self.dbu, int(row[4]), int(row[5]),
                              int(row[6] or 0) / self.dbu, int(row[7] or 0) / self.dbu))
        self.vias = {}
        for via in re.finditer(r"^\s*-\s+(\S+)(.*?);", section(text, "VIAS", False), re.S | re.M):
            layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", via[2])
            self.vias[via[1]] = list(layers.groups()) if layers else re.findall(r"\+\s*RECT\s+(\S+)", via[2])
        self.components = {}
        self.timing_cells = set()
        for statement in section(text, "COMPONENTS").split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
            if not match:
                continue
            name = clean(match[1])
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", match[3])
            self.components[name] = {
                "master": match[2],
                "origin": (int(place[1]) / self.dbu, int(place[2]) / self.dbu) if place else None,
                "orient": place[3] if place else None,
            }
        self.pins = {}
        for statement in section(text, "PINS").split(";"):
            match = re.search(r"-\s+(\S+)\s+\+\s*NET\s+(\S+)(.*)", statement, re.S)
            if not match:
                continue
            body = match[3]
            use = re.search(r"\+\s*USE\s+(\S+)", body)
            direction = re.search(r"\+\s*DIRECTION\s+(\S+)", body)
            ports = []
            for port in re.split(r"\+\s*PORT\b", body):
                rects = [(layer, tuple(int(v) / self.dbu for v in values))
                         for layer, *values in re.findall(
                             r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)]
                place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", port)
                if not rects or not place:
                    continue
                origin = (int(place[1]) / self.dbu, int(place[2]) / self.dbu)
                for layer, rect in rects:
                    ports.append((layer, pin_rect(rect, origin, place[3])))
            self.pins[clean(match[1])] = {
                "net": clean(match[2]),
                "use": use[1] if use else "SIGNAL",
                "direction": direction[1] if direction else "",
                "shapes": ports,
            }
        self.blockages = []
        for statement in section(text, "BLOCKAGES", False).split(";"):
            kind = re.search(r"-\s+(LAYER\s+(\S+)|PLACEMENT)", statement)
            rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            if kind and rect:
                self.blockages.append((kind[2] or "PLACEMENT", tuple(int(v) / self.dbu for v in rect.groups())))
        self.special = []
        self.special_pins = {}
        for statement in section(text, "SPECIALNETS", False).split(";"):
            head = re.match(r"\s*-\s+(\S+)(.*?)(?=\+|$)", statement, re.S)
            if not head:
                continue
            net = clean(head[1])
            for pin in re.findall(r"\(\s*\*\s+(\S+)\s*\)", head[2]):
                self.special_pins[pin] = net
            for wire in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)((?:\s*\+\s*SHAPE\s+\S+)?)((?:\s*\([^)]*\))+)"
                                    r"(?:\s+(?!NEW\b)([A-Za-z]\w*))?", statement):
                layer, width = wire[1], int(wire[2]) / self.dbu
                shape = wire[3].replace("+", "").replace("SHAPE", "").strip() or "NONE"
                points = []
                for point in re.findall(r"\(([^)]*)\)", wire[4]):
                    values = point.split()
                    x = points[-1][0] if values[0] == "*" else int(values[0]) / self.dbu
                    y = points[-1][1] if values[1] == "*" else int(values[1]) / self.dbu
                    points.append((x, y))
                if wire[5]:
                    self.special.append({"net": net, "kind": "via", "via": wire[5], "point": points[-1], "shape": shape})
                for start, end in zip(points, points[1:]):
                    self.special.append({"net": net, "kind": "wire", "layer": layer, "width": width,
                                         "start": start, "end": end, "shape": shape})
        self.nets_text = section(text, "NETS", False)
        self.special_text = section(text, "SPECIALNETS", False)

    def core(self, lef):
        if not self.rows:
            raise Missing(f"{self.path}: no rows, so no core")
        boxes = []
        for site, x, y, count_x, count_y, step_x, step_y in self.rows:
            if site not in lef.sites:
                raise Missing(f"site {site} not in the LEF files")
            width, height = lef.sites[site]
            boxes.append((x, y, x + max(count_x - 1, 0) * step_x + width, y + max(count_y - 1, 0) * step_y + height))
        return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))

    def box(self, name, lef):
        component = self.components[name]
        if component["origin"] is None:
            raise Missing(f"{name} is not placed")
        macro = lef.macros.get(component["master"])
        if macro is None:
            raise Missing(f"master {component['master']} not in the LEF files")
        width, height = footprint(macro.size, component["orient"])
        x, y = component["origin"]
        return (x, y, x + width, y + height)

    def connections(self):
        nets = {}
        for statement in (self.nets_text + ";" + self.special_text).split(";"):
            head = re.match(r"\s*-\s+(\S+)(.*?)(?=\+|$)", statement, re.S)
            if head:
                nets[clean(head[1])] = [(clean(inst), pin) for inst, pin in
                                        re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[2])]
        return nets


def pin_rect(rect, origin, orient):
    x0, y0, x1, y1 = rect
    corners = [(x0, y0), (x1, y1)]
    rotated = []
    for x, y in corners:
        rotated.append({"N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x), "FN": (-x, y),
                        "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}[orient])
    return (origin[0] + min(p[0] for p in rotated), origin[1] + min(p[1] for p in rotated),
            origin[0] + max(p[0] for p in rotated), origin[1] + max(p[1] for p in rotated))


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] + 1e-6 and outer[1] <= inner[1] + 1e-6 and \
        outer[2] >= inner[2] - 1e-6 and outer[3] >= inner[3] - 1e-6


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


# report

def pending_rows(path):
    # the project's own misses stand in signoff/pending under keys without a colon
    rows = {}
    if path.exists():
        for line in path.read_text().splitlines():
            fields = line.split(None, 1)
            if fields and ":" not in fields[0] and not fields[0].startswith("#"):
                rows[fields[0]] = fields[1] if len(fields) > 1 else ""
    return rows


def pending_key(level, name):
    return "floorplan_" + level + "_" + re.sub(r"[^a-z0-9]+", "_", name.lower()).strip("_")


class Report:
    def __init__(self, level, pending):
        self.level = level
        self.counts = {"PASS": 0, "FAIL": 0, "LISTED": 0, "INFO": 0, "NOT CHECKED": 0}
        self.failed = []
        self.pending = pending_rows(pending)
        self.listed = set()

    def item(self, verdict, name, figure, target=""):
        key = pending_key(self.level, name)
        if verdict == "FAIL" and key in self.pending:
            verdict = "LISTED"
            self.listed.add(key)
        self.counts[verdict] += 1
        if verdict == "FAIL":
            self.failed.append(name)
        text = f"{verdict:<11} {name:<28} {figure}"
        if target:
            text += f"  (target: {target})"
        print(text, flush=True)

    def check(self, passed, name, figure, target):
        self.item("PASS" if passed else "FAIL", name, figure, target)

    def run(self, name, target, action):
        # an item that can't be made fails
        try:
            action()
        except Missing as error:
            self.item("FAIL", name, f"cannot check: {error}", target)

    def summary(self):
        counts = self.counts
        print(f"{LEVELS[self.level]}: {counts['PASS']} passed, {counts['FAIL']} failed, "
              f"{counts['LISTED']} failed and listed in signoff/pending, "
              f"{counts['NOT CHECKED']} not checked, {counts['INFO']} recorded")
        for name in self.failed:
            print(f"failed: {name} (pending key {pending_key(self.level, name)})")
        # a row under which nothing fails must go
        prefix = f"floorplan_{self.level}_"
        for key in sorted(self.pending):
            if key.startswith(prefix) and key not in self.listed:
                print(f"failed: signoff/pending row {key} lists nothing that fails")
                counts["FAIL"] += 1
        print("FAIL" if counts["FAIL"] else "PASS")
        return 1 if counts["FAIL"] else 0


# settings of the flow

def flow_settings(level):
    folder = ROOT / "flow" / level
    scripts = sorted(folder.glob("*.tcl"))
    if not scripts:
        raise Missing(f"no flow scripts in {folder}")
    return {path: path.read_text() for path in scripts}


def scan_twins(level):
    for path, text in flow_settings(level).items():
        match = re.search(r"set\s+scan_twins\s*\{([^}]*)\}", text)
        if match:
            words = match[1].split()
            if len(words) % 2:
                raise Missing(f"{path.name}: scan_twins has an odd number of names")
            return dict(zip(words[0::2], words[1::2]))
    raise Missing(f"no scan_twins in flow/{level}")


def is_flop(master):
    return re.match(r"sg13g2_s?df", master) is not None


def cancel_units():
    match = re.search(r"parameter\s+int\s+CANCEL_UNITS\s*=\s*(\d+)", read_text(ROOT / "rtl" / "cwd_pkg.sv"))
    if not match:
        raise Missing("no CANCEL_UNITS in the package")
    return int(match[1])


def chip_pins():
    text = read_text(ROOT / "doc" / "interface.rst")
    match = re.search(r"^Chip pins\n-+\n(.*?)\n(?=\S[^\n]*\n[-=^]+\n)", text, re.S | re.M)
    if not match:
        raise Missing("interface document has no 'Chip pins' section")
    pins = {}
    for line in match[1].splitlines():
        row = re.match(r"^(\w+)(?:\[(\d+):(\d+)\])?\s+(in|out)\s+(north|south|east|west)\b", line)
        if row:
            if row[2]:
                for bit in range(int(row[3]), int(row[2]) + 1):
                    pins[f"{row[1]}[{bit}]"] = row[5]
            else:
                pins[row[1]] = row[5]
    if not pins:
        raise Missing("the 'Chip pins' table has no rows")
    return pins


# items

def side_of(box, die):
    distances = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    return min(distances, key=distances.get)


def srams_of(design):
    return {name: c for name, c in design.components.items() if c["master"].startswith("RM_IHPSG13_")}


def pin_edge(design, name, lef):
    # the edge that a macro's signal pins lie on, after its orientation
    component = design.components[name]
    macro = lef.macros[component["master"]]
    box = design.box(name, lef)
    edges = {"west": 0, "east": 0, "south": 0, "north": 0}
    for pin in macro.pins.values():
        if pin["direction"] not in ("INPUT", "OUTPUT", "INOUT"):
            continue
        for layer, rect in pin["rects"]:
            placed = transform(rect, component["origin"], component["orient"], macro.size)
            if placed[1] - box[1] < 1.0:
                edges["south"] += 1
            elif box[3] - placed[3] < 1.0:
                edges["north"] += 1
            elif placed[0] - box[0] < 1.0:
                edges["west"] += 1
            elif box[2] - placed[2] < 1.0:
                edges["east"] += 1
    return max(edges, key=edges.get), box


def check_orientation(report, design, names, core, lef, label):
    macro_boxes = {n: design.box(n, lef) for n, c in design.components.items()
                   if lef.macros.get(c["master"]) and lef.macros[c["master"]].cls.startswith("BLOCK")}
    for name in names:
        edge, box = pin_edge(design, name, lef)
        room = {
            "south": (box[0], box[1] - PIN_ROOM_UM, box[2], box[1]),
            "north": (box[0], box[3], box[2], box[3] + PIN_ROOM_UM),
            "west": (box[0] - PIN_ROOM_UM, box[1], box[0], box[3]),
            "east": (box[2], box[1], box[2] + PIN_ROOM_UM, box[3]),
        }[edge]
        blocked = [other for other, other_box in macro_boxes.items() if other != name and overlap(room, other_box)]
        inside = covers(core, room)
        orient = design.components[name]["orient"]
        figure = f"{orient}, pins face {edge}"
        if not inside:
            figure += ", against the core edge"
        if blocked:
            figure += ", facing " + " ".join(blocked)
        report.check(inside and not blocked, f"{label} {name}", figure, "pin edge toward the logic")


def check_straps(report, design, level, core):
    targets = STRAP_DIRECTIONS[level]
    counts = {}
    wrong = []
    outside = 0
    for shape in design.special:
        if shape["kind"] != "wire" or shape["shape"] != "STRIPE":
            continue
        (x0, y0), (x1, y1) = shape["start"], shape["end"]
        if x0 == x1 and y0 == y1:
            continue
        direction = "horizontal" if y0 == y1 else "vertical" if x0 == x1 else "diagonal"
        extent = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
        if not overlap((extent[0] - 1e-3, extent[1] - 1e-3, extent[2] + 1e-3, extent[3] + 1e-3), core):
            outside += 1
            continue
        key = (shape["layer"], direction)
        counts[key] = counts.get(key, 0) + 1
        if targets.get(shape["layer"]) != direction:
            wrong.append(shape)
    if not counts:
        raise Missing("no supply straps in SPECIALNETS")
    figure = ", ".join(f"{layer} {direction} {count}" for (layer, direction), count in sorted(counts.items()))
    if wrong:
        first = wrong[0]
        figure += f"; {len(wrong)} off target, first {first['net']} {first['layer']} at {first['start']}"
    target = ", ".join(f"{layer} {direction}" for layer, direction in targets.items())
    report.check(not wrong, "strap directions", figure, target)
    if outside:
        report.item("INFO", "pad connections", f"{outside} strap segments outside the core, not judged")


def check_sram_vias(report, design, lef, names):
    via_layers = dict(lef.vias)
    via_layers.update(design.vias)
    via4 = {}
    for shape in design.special:
        if shape["kind"] == "via":
            layers = via_layers.get(shape["via"])
            if layers is None:
                raise Missing(f"via {shape['via']} not defined")
            if "Metal4" in layers and "Metal5" in layers:
                via4.setdefault(shape["net"], []).append(shape["point"])
    straps = [s for s in design.special if s["kind"] == "wire" and s["layer"] == "Metal5" and s["start"][1] == s["end"][1]
              and s["start"][0] != s["end"][0]]
    crossings = 0
    missing = []
    bare_pins = []
    for name in names:
        component = design.components[name]
        macro = lef.macros[component["master"]]
        for pin_name in SRAM_SUPPLY_PINS:
            pin = macro.pins.get(pin_name)
            if pin is None:
                raise Missing(f"{macro.name} has no pin {pin_name}")
            net = design.special_pins.get(pin_name)
            if net is None:
                raise Missing(f"no supply net joins {pin_name}")
            vias = via4.get(net, [])
            pin_vias = 0
            for layer, rect in pin["rects"]:
                if layer != "Metal4":
                    continue
                bar = transform(rect, component["origin"], component["orient"], macro.size)
                for strap in straps:
                    if strap["net"] != net:
                        continue
                    y = strap["start"][1]
                    low, high = sorted((strap["start"][0], strap["end"][0]))
                    if not (bar[1] <= y <= bar[3] and low <= bar[0] and high >= bar[2]):
                        continue
                    crossings += 1
                    hit = any(bar[0] <= vx <= bar[2] and abs(vy - y) <= strap["width"] / 2 for vx, vy in vias)
                    if hit:
                        pin_vias += 1
                    else:
                        missing.append(f"{name}/{pin_name} at y={y:.2f}")
            if pin_vias == 0:
                bare_pins.append(f"{name}/{pin_name}")
    figure = f"{crossings} crossings of Metal5 straps with SRAM supply bars, {crossings - len(missing)} with a Via4"
    if missing:
        figure += f"; missing at {missing[0]} and {len(missing) - 1} more"
    if bare_pins:
        figure += f"; no Via4 at all on {', '.join(bare_pins)}"
    report.check(crossings > 0 and not missing and not bare_pins, "SRAM supply Via4", figure,
                 "a Via4 at every crossing, every VDD!, VDDARRAY! and VSS! pin joined")


def check_scan_flops(report, design, level):
    twins = scan_twins(level)
    scan_masters = set(twins.values())
    flops = [c["master"] for c in design.components.values() if is_flop(c["master"])]
    plain = [m for m in flops if m not in scan_masters]
    figure = f"{len(flops) - len(plain)} of {len(flops)} flops are scan flops"
    if plain:
        kinds = sorted(set(plain))
        figure += f"; not: {', '.join(kinds[:4])}"
    report.check(flops and not plain, "scan flops", figure, "every flop a scan twin: " + " ".join(sorted(scan_masters)))


def check_routing_layers(report, level, lef, design):
    target = TOP_ROUTING_LAYER[level]
    order = lef.routing_layers
    if target not in order:
        raise Missing(f"{target} is not a routing layer of the technology")
    settings = []
    for path, text in flow_settings(level).items():
        for match in re.finditer(r"set_routing_layers\s+(.*)", text):
            for kind, span in re.findall(r"-(signal|clock)\s+(\S+)", match[1]):
                top = span.split("-")[-1]
                settings.append((path.name, kind, top))
    tops = []
    for name, kind, top in settings:
        if top not in order:
            raise Missing(f"{name}: unknown layer {top}")
        tops.append(top)
    if settings:
        highest = max(tops, key=order.index)
        figure = "; ".join(f"{name} {kind} up to {top}" for name, kind, top in settings)
    else:
        highest = order[-1]
        figure = f"no set_routing_layers in flow/{level}, so every layer up to {highest}"
    passed = highest == target if level == "chip" else order.index(highest) <= order.index(target)
    report.check(passed, "routing layers", figure, f"signals up to {target}")
    wires = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", design.nets_text))
    if wires:
        above = sorted(layer for layer in wires if layer in order and order.index(layer) > order.index(target))
        report.check(not above, "routed signal layers", ", ".join(sorted(wires)), f"none above {target}")


def trace_chains(design, lef, level):
    # walk back from each scan output through buffers, inverters, latches,
    # pads and partitions to a scan input, counting the flops on the way
    nets = design.connections()
    driver = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                if design.pins.get(pin, {}).get("direction") == "INPUT":
                    driver[net] = ("PIN", pin)
                continue
            master = lef.macros.get(design.components.get(inst, {}).get("master", ""))
            if master and master.pins.get(pin, {}).get("direction") == "OUTPUT":
                driver[net] = (inst, pin)
    net_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net

    def test_input(inst):
        # the input that test_mode selects, through any inverters on the select
        inverted = False
        net = net_of.get((inst, "S"))
        while net in driver and driver[net][0] != "PIN":
            source, _ = driver[net]
            master = design.components[source]["master"]
            if not re.match(r"sg13g2_(inv|buf)", master):
                break
            inverted ^= "inv" in master
            net = net_of.get((source, "A"))
        return "A0" if inverted else "A1"

    for net, pins in nets.items():
        for inst, pin in pins:
            master = design.components.get(inst, {}).get("master", "")
            if pin == "pad" and master.startswith("sg13g2_IOPadOut"):
                driver[net] = (inst, pin)

    if level == "part":
        outputs = [p for p in design.pins if re.match(r"scan_out\[\d+\]$", p)]
        inputs = {p for p in design.pins if re.match(r"scan_in\[\d+\]$", p)}
    else:
        outputs = [f"out_data[{bit}]" for bit in range(8)]
        inputs = {f"link_data[{bit}]" for bit in range(8)}
    chains = []
    flops_on_chains = set()
    for output in outputs:
        net = net_of.get(("PIN", output))
        seen = set()
        flops = []
        start = None
        while net and net not in seen:
            seen.add(net)
            source = driver.get(net)
            if source is None:
                break
            inst, pin = source
            if inst == "PIN":
                start = pin if pin in inputs else None
                break
            master = design.components[inst]["master"]
            if is_flop(master):
                flops.append(inst)
                net = net_of.get((inst, "SCD"))
            elif master == "cwd_part":
                net = net_of.get((inst, pin.replace("scan_out", "scan_in"))) if pin.startswith("scan_out") else None
            else:
                macro = lef.macros[master]
                ins = [p for p, d in macro.pins.items() if d["direction"] == "INPUT" and (inst, p) in net_of]
                if master.startswith("sg13g2_IOPadIn"):
                    ins = ["pad"]
                if master.startswith("sg13g2_mux2"):
                    ins = [test_input(inst)]
                net = net_of.get((inst, ins[0])) if len(ins) == 1 else None
        if start and flops:
            chains.append((output, start, len(flops)))
            flops_on_chains.update(flops)
    return chains, flops_on_chains


def check_chains(report, design, lef, level):
    flops = [n for n, c in design.components.items() if is_flop(c["master"])]
    if not design.nets_text:
        raise Missing(f"{design.path.name} has no NETS")
    nets = design.connections()
    looped = 0
    net_of = {(inst, pin): net for net, pins in nets.items() for inst, pin in pins}
    for name in flops:
        if net_of.get((name, "SCD")) is not None and net_of.get((name, "SCD")) == net_of.get((name, "Q")):
            looped += 1
    if looped:
        report.item("FAIL", "scan chains", f"not stitched yet: {looped} of {len(flops)} flops shift into themselves",
                    f"{SCAN_CHAINS[level]} chains")
        return
    chains, on_chains = trace_chains(design, lef, level)
    lengths = ", ".join(f"{start}->{end} {count}" for end, start, count in chains)
    report.check(len(chains) == SCAN_CHAINS[level] and len(on_chains) == len(flops), "scan chains",
                 f"{len(chains)} chains ({lengths}), {len(on_chains)} of {len(flops)} top flops on them",
                 f"{SCAN_CHAINS[level]} chains through every flop")


def utilization(design, lef):
    # pads, corners and bond pads are neither CORE nor BLOCK, so they drop out
    cells = 0.0
    macros = 0.0
    for component in design.components.values():
        macro = lef.macros.get(component["master"])
        if macro is None:
            raise Missing(f"master {component['master']} not in the LEF files")
        if macro.cls.startswith("CORE"):
            cells += macro.size[0] * macro.size[1]
        elif macro.cls.startswith("BLOCK"):
            macros += macro.size[0] * macro.size[1]
    return cells, macros


# levels

def check_part(report, args, lef, stage_index, design):
    core = design.core(lef)
    die = design.die

    def setting():
        text = read_text(ROOT / "Makefile")
        match = re.search(r"^UTILIZATION\s*:?=\s*([\d.]+)", text, re.M)
        if not match:
            raise Missing("no UTILIZATION in the Makefile")
        value = float(match[1])
        report.check(value == UTILIZATION_PCT, "utilization setting", f"{value:g}%", f"{UTILIZATION_PCT:g}%")
    report.run("utilization setting", f"{UTILIZATION_PCT:g}%", setting)

    def entering():
        if stage_index < STAGES.index("grid"):
            report.item("NOT CHECKED", "utilization at placement", "stage grid has not run")
            return
        entering_def = design if args.stage == "grid" else Def(args.layout / STAGE_DEF["grid"])
        cells, macros = utilization(entering_def, lef)
        figure = 100.0 * (cells + macros) / area(entering_def.core(lef))
        report.check(abs(figure - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE, "utilization at placement",
                     f"{figure:.2f}% ({cells / 1e6:.3f} mm2 cells, {macros / 1e6:.3f} mm2 SRAM, "
                     f"core {area(entering_def.core(lef)) / 1e6:.3f} mm2)",
                     f"{UTILIZATION_PCT:g}% +-{UTILIZATION_TOLERANCE:g}")
        if stage_index >= STAGES.index("place"):
            cells, macros = utilization(design, lef)
            report.item("INFO", "utilization placed", f"{100.0 * (cells + macros) / area(core):.2f}% after the "
                        "placer's buffers and repairs")
    report.run("utilization at placement", f"{UTILIZATION_PCT:g}%", entering)

    def ports():
        signal = {n: p for n, p in design.pins.items() if p["use"] not in ("POWER", "GROUND")}
        if not signal:
            raise Missing("no signal pins")
        off = [n for n, p in signal.items() if not p["shapes"] or
               any(side_of(box, die) != "south" or box[1] - die[1] > 1.0 for _, box in p["shapes"])]
        figure = f"{len(signal) - len(off)} of {len(signal)} on the south edge"
        if off:
            figure += f"; off it: {', '.join(sorted(off)[:5])}"
        report.check(not off, "port side", figure, "every port on the south (spine) edge")
    report.run("port side", "south edge", ports)

    def macros():
        units = cancel_units()
        expected = {"u_hist."} | {f"u_cancel[{k}].u_wgt." for k in range(units)}
        srams = srams_of(design)
        found = {prefix: [n for n in srams if n.startswith(prefix)] for prefix in expected}
        missing = [prefix.rstrip(".") for prefix, names in found.items() if len(names) != 1]
        report.check(not missing and len(srams) == len(expected), "SRAMs",
                     f"{len(srams)}: {', '.join(sorted(srams))}" + (f"; missing {', '.join(missing)}" if missing else ""),
                     f"u_hist and u_cancel[0..{units - 1}].u_wgt")
        check_orientation(report, design, sorted(srams), core, lef, "orientation")
    report.run("SRAMs", "three SRAMs", macros)

    report.run("routing layers", f"up to {TOP_ROUTING_LAYER['part']}",
               lambda: check_routing_layers(report, "part", lef, design))
    common_stage_items(report, args, lef, stage_index, design, core, "part", sorted(srams_of(design)))


def common_stage_items(report, args, lef, stage_index, design, core, level, srams):
    if stage_index < STAGES.index("scan"):
        report.item("NOT CHECKED", "scan flops", "stage scan has not run")
    else:
        report.run("scan flops", "every flop a scan flop", lambda: check_scan_flops(report, design, level))

    if stage_index < STAGES.index("grid"):
        report.item("NOT CHECKED", "strap directions", "stage grid has not run")
        report.item("NOT CHECKED", "SRAM supply Via4", "stage grid has not run")
    else:
        report.run("strap directions", "kit directions", lambda: check_straps(report, design, level, core))
        report.run("SRAM supply Via4", "a Via4 at every crossing", lambda: check_sram_vias(report, design, lef, srams))

    stitched = args.stitched or args.layout / STAGE_DEF["stitch"]
    if stage_index >= STAGES.index("stitch") or Path(stitched).exists():
        def chains():
            stitched_def = design if args.stage == "stitch" and not args.stitched else Def(stitched)
            check_chains(report, stitched_def, lef, level)
        report.run("scan chains", f"{SCAN_CHAINS[level]} chains", chains)
    else:
        report.item("NOT CHECKED", "scan chains", f"stage stitch has not run ({Path(stitched).name} absent)")


def check_chip(report, args, lef, stage_index, design):
    core = design.core(lef)
    die = design.die
    core_area = area(core) / 1e6
    report.check(core_area <= CORE_LIMIT_MM2, "core area",
                 f"{core_area:.3f} mm2 ({core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um)",
                 f"at most {CORE_LIMIT_MM2:g} mm2")
    die_size = (die[2] - die[0], die[3] - die[1])
    aspect = max(die_size) / min(die_size)
    report.check(aspect <= DIE_ASPECT_LIMIT, "die aspect", f"{aspect:.3f} ({die_size[0]:.0f} x {die_size[1]:.0f} um)",
                 f"at most {DIE_ASPECT_LIMIT:.2f}")

    keepout = (core[2] - KEEPOUT_UM, core[3] - KEEPOUT_UM, core[2], core[3])

    def keepout_cells():
        inside = [n for n, c in design.components.items() if c["origin"] is not None and
                  lef.macros.get(c["master"]) and lef.macros[c["master"]].cls.split()[0] in ("CORE", "BLOCK")
                  and overlap(design.box(n, lef), keepout)]
        report.check(not inside, "keep-out cells", f"{len(inside)} instances inside" +
                     (f": {', '.join(sorted(inside)[:4])}" if inside else ""),
                     f"none in the northeast {KEEPOUT_UM:g} um corner")
    report.run("keep-out cells", "none", keepout_cells)

    def keepout_routing():
        layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
        open_layers = [layer for layer in layers if not any(kind == layer and covers(rect, keepout)
                                                            for kind, rect in design.blockages)]
        crossing = sorted({s["layer"] for s in design.special if s["kind"] == "wire" and s["layer"] in layers and
                           overlap(wire_box(s), keepout)})
        figure = "blocked on " + (", ".join(layer for layer in layers if layer not in open_layers) or "no layer")
        if open_layers:
            figure += f"; open on {', '.join(open_layers)}"
        if crossing:
            figure += f"; supply wires on {', '.join(crossing)} cross it"
        report.check(not open_layers and not crossing, "keep-out routing", figure, "Metal1 to Metal5 blocked")
    report.run("keep-out routing", "Metal1 to Metal5 blocked", keepout_routing)

    def pads():
        wanted = chip_pins()
        wrong = []
        for name, side in wanted.items():
            pin = design.pins.get(name)
            if pin is None or not pin["shapes"]:
                wrong.append(f"{name} missing")
                continue
            found = side_of(pin["shapes"][0][1], die)
            if found != side:
                wrong.append(f"{name} on {found}")
        report.check(not wrong, "pin sides", f"{len(wanted) - len(wrong)} of {len(wanted)} on their side" +
                     (f"; {', '.join(wrong[:5])}" if wrong else ""), "the interface's chip pin table")
    report.run("pin sides", "chip pin table", pads)

    def supplies():
        expected = {"VDD": {"west": 1, "east": 1, "north": 1, "south": 2},
                    "VSS": {"west": 1, "east": 1, "north": 1, "south": 2},
                    "IOVDD": {"west": 1, "east": 1, "north": 1, "south": 1},
                    "IOVSS": {"west": 1, "east": 1, "north": 1, "south": 1}}
        problems = []
        figures = []
        for net, sides in expected.items():
            pin = design.pins.get(net)
            if pin is None:
                problems.append(f"{net} missing")
                continue
            count = {side: 0 for side in sides}
            middle = {side: False for side in sides}
            for _, box in pin["shapes"]:
                side = side_of(box, die)
                count[side] += 1
                centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                if side in ("west", "east"):
                    offset = abs(centre[1] - (die[1] + die[3]) / 2) / (die[3] - die[1])
                else:
                    offset = abs(centre[0] - (die[0] + die[2]) / 2) / (die[2] - die[0])
                middle[side] |= offset <= MID_EDGE_SHARE
            figures.append(f"{net} " + " ".join(f"{s[0].upper()}{count[s]}" for s in sides))
            for side, number in sides.items():
                if count[side] != number:
                    problems.append(f"{net} {count[side]} on {side}")
                elif net in ("VDD", "VSS") and not middle[side]:
                    problems.append(f"{net} not mid-edge on {side}")
        report.check(not problems, "supply pads", ", ".join(figures) + (f"; {', '.join(problems)}" if problems else ""),
                     "VDD, VSS mid-edge a side and a second pair south; IOVDD, IOVSS one a side")
    report.run("supply pads", "five VDD, five VSS", supplies)

    partitions = {n: c for n, c in design.components.items() if c["master"] == "cwd_part"}

    def placement_of_partitions():
        centre = ((core[0] + core[2]) / 2, (core[1] + core[3]) / 2)
        plan = {"u_part0": ("north", "west", "N"), "u_part1": ("north", "east", "N"),
                "u_part2": ("south", "west", "FS"), "u_part3": ("south", "east", "FS")}
        for name, (row, column, orient) in plan.items():
            if name not in partitions:
                report.item("FAIL", f"partition {name}", "missing", f"{row} row, {orient}")
                continue
            box = design.box(name, lef)
            found_row = "north" if (box[1] + box[3]) / 2 > centre[1] else "south"
            found_column = "west" if (box[0] + box[2]) / 2 < centre[0] else "east"
            found = partitions[name]["orient"]
            report.check((found_row, found_column, found) == (row, column, orient), f"partition {name}",
                         f"{found_row}{found_column} {found}", f"{row}{column} {orient}")
        if len(partitions) != 4:
            report.item("FAIL", "partitions", f"{len(partitions)} found", "four")
    report.run("partitions", "2 x 2, south row mirrored", placement_of_partitions)

    def channels():
        boxes = {n: design.box(n, lef) for n in partitions}
        srams = [design.box(n, lef) for n in srams_of(design)]
        for west, east in (("u_part0", "u_part1"), ("u_part2", "u_part3")):
            if west not in boxes or east not in boxes:
                raise Missing(f"{west} or {east} missing")
            gap = boxes[east][0] - boxes[west][2]
            span = (boxes[west][2], max(boxes[west][1], boxes[east][1]), boxes[east][0], min(boxes[west][3], boxes[east][3]))
            beside = any(overlap(span, box) for box in srams)
            report.check(gap <= CHANNEL_LIMIT_UM or beside, f"channel {west} {east}",
                         f"{gap:.2f} um" + (" beside an SRAM" if beside else ""), f"at most {CHANNEL_LIMIT_UM:g} um")
    report.run("channels", "at most 50 um", channels)

    def srams():
        top = srams_of(design)
        missing = [prefix.rstrip(".") for prefix in TOP_SRAMS if sum(n.startswith(prefix) for n in top) != 1]
        report.check(not missing and len(top) == len(TOP_SRAMS), "top SRAMs",
                     f"{len(top)}: {', '.join(sorted(top))}" + (f"; missing {', '.join(missing)}" if missing else ""),
                     ", ".join(p.rstrip(".") for p in TOP_SRAMS))
        check_orientation(report, design, sorted(top), core, lef, "orientation")
        part = Def(args.part_def)
        abstract = lef.macros["cwd_part"].size
        placed = (part.die[2] - part.die[0], part.die[3] - part.die[1])
        report.check(all(abs(a - b) < 0.01 for a, b in zip(abstract, placed)), "partition abstract",
                     f"{abstract[0]:.2f} x {abstract[1]:.2f} um, placed partition {placed[0]:.2f} x {placed[1]:.2f} um",
                     "the abstract is the placed partition's outline")
        part_srams = len(srams_of(part))
        total = len(top) + len(partitions) * part_srams
        report.check(total == SRAMS_TOTAL, "SRAM count",
                     f"{total} ({len(top)} top, {len(partitions)} x {part_srams} from {Path(args.part_def).name})",
                     f"{SRAMS_TOTAL}")
        record_utilization(report, design, part, lef, core, keepout, partitions)
    report.run("top SRAMs", "three", srams)

    report.run("routing layers", f"up to {TOP_ROUTING_LAYER['chip']}",
               lambda: check_routing_layers(report, "chip", lef, design))
    common_stage_items(report, args, lef, stage_index, design, core, "chip", sorted(srams_of(design)))


def wire_box(shape):
    (x0, y0), (x1, y1) = shape["start"], shape["end"]
    half = shape["width"] / 2
    if y0 == y1:
        return (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
    return (x0 - half, min(y0, y1), x0 + half, max(y0, y1))


def record_utilization(report, design, part, lef, core, keepout, partitions):
    # the top's own and the flat figures are recorded, since sign-off counts
    # the partitions as macros
    part_cells, part_srams = utilization(part, lef)
    cells, macros = utilization(design, lef)
    partition_area = sum(area(design.box(n, lef)) for n in partitions)
    top_srams = macros - partition_area
    free = area(core) - partition_area - area(keepout)
    report.item("INFO", "utilization top own", f"{100.0 * (cells + top_srams) / free:.1f}% "
                f"({(cells + top_srams) / 1e6:.3f} mm2 over {free / 1e6:.3f} mm2 free of partitions and keep-out)")
    flat = cells + top_srams + len(partitions) * (part_cells + part_srams)
    report.item("INFO", "utilization flat", f"{100.0 * flat / area(core):.1f}% ({flat / 1e6:.3f} mm2 of cells "
                f"and SRAMs at both levels)")
    report.item("INFO", "utilization as macros", f"{100.0 * (cells + macros) / area(core):.1f}% "
                "(partitions counted as macros)")


def default_lefs(level, build, part_lef=None):
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lef"
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    files = [platform / "sg13g2_tech.lef", platform / "sg13g2_stdcell.lef"]
    files += sorted((kit / "sg13g2_sram" / "lef").glob("RM_IHPSG13_*_bm_bist.lef"))
    if level == "chip":
        files += [platform / "sg13g2_io.lef", platform / "bondpad_70x70.lef"]
        files.append(Path(part_lef or Path(build) / "cwd_part" / "handoff" / "cwd_part.lef"))
    return files


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of one level")
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--stage", choices=STAGES, default="place", help="last stage that has run")
    parser.add_argument("--build", default=str(ROOT / "build"))
    parser.add_argument("--def", dest="def_file", help="the layout to check, instead of the stage's own")
    parser.add_argument("--part-def", help="the placed partition, for the chip's SRAM count and figures")
    parser.add_argument("--part-lef", help="the partition abstract that the chip was placed with")
    parser.add_argument("--stitched", help="the layout with stitched chains")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files")
    parser.add_argument("--pending", default=str(ROOT / "signoff" / "pending"),
                        help="the list of open items; the self-test's small layouts use a list of their own")
    args = parser.parse_args()

    level = LEVELS[args.level]
    args.layout = Path(args.build) / level / "layout"
    args.part_def = args.part_def or Path(args.build) / "cwd_part" / "layout" / STAGE_DEF["place"]
    stage_index = STAGES.index(args.stage)
    report = Report(args.level, Path(args.pending))
    print(f"floorplan check of {level} at stage {args.stage}")

    lef = Lef()
    try:
        for path in default_lefs(args.level, args.build, args.part_lef) + [Path(p) for p in args.lef]:
            lef.read(path)
        if "cwd_part" not in lef.macros and args.level == "chip":
            raise Missing("no cwd_part abstract")
        design = Def(args.def_file or args.layout / STAGE_DEF[args.stage])
    except Missing as error:
        report.item("FAIL", "inputs", f"cannot check: {error}")
        return report.summary()

    later = [stage for stage in STAGES[stage_index + 1:]]
    if later:
        print(f"stages not run: {', '.join(later)}")
    if args.level == "part":
        check_part(report, args, lef, stage_index, design)
    else:
        check_chip(report, args, lef, stage_index, design)
    return report.summary()


if __name__ == "__main__":
    sys.exit(main())
