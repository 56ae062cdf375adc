#!/usr/bin/env python3
import argparse
import collections
import math
import re
import sys

BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate|dlyb|clkbuf|clkinv)")
CAPTURE = "u_capture."
CAPTURE_GROUP_BITS = 32


def read_outline(path):
    values = {}
    for line in open(path):
        match = re.match(r"set (\w+) \{?([-0-9. ]+)\}?", line.strip())
        if match:
            values[match.group(1)] = [float(v) for v in match.group(2).split()]
    return values


# technology and cell views

def read_lefs(paths):
    layers, macros = {}, {}
    for path in paths:
        tokens = re.sub(r"#[^\n]*", "", open(path).read()).split()
        i = 0
        while i < len(tokens):
            word = tokens[i]
            if word == "PROPERTYDEFINITIONS":
                i = tokens.index("PROPERTYDEFINITIONS", i + 1) + 1
                continue
            if word == "LAYER" and i + 2 < len(tokens) and tokens[i + 2] == "TYPE":
                name = tokens[i + 1]
                end = i
                while not (tokens[end] == "END" and tokens[end + 1] == name):
                    end += 1
                body = tokens[i + 2:end]
                if body[1] == "ROUTING":
                    layers[name] = {"direction": body[body.index("DIRECTION") + 1],
                                    "pitch": float(body[body.index("PITCH") + 1])}
                i = end + 2
                continue
            if word == "MACRO":
                name = tokens[i + 1]
                macro = {"size": (0.0, 0.0), "pins": {}, "class": "", "obs": set()}
                i += 2
                while not (tokens[i] == "END" and tokens[i + 1] == name):
                    if tokens[i] == "CLASS":
                        macro["class"] = tokens[i + 1]
                    elif tokens[i] == "SIZE":
                        macro["size"] = (float(tokens[i + 1]), float(tokens[i + 3]))
                    elif tokens[i] == "PIN":
                        pin = tokens[i + 1]
                        entry = {"direction": "INPUT", "use": "SIGNAL", "box": None}
                        i += 2
                        while not (tokens[i] == "END" and tokens[i + 1] == pin):
                            if tokens[i] == "DIRECTION":
                                entry["direction"] = tokens[i + 1]
                            elif tokens[i] == "USE":
                                entry["use"] = tokens[i + 1]
                            elif tokens[i] == "RECT" and entry["box"] is None:
                                entry["box"] = tuple(float(v) for v in tokens[i + 1:i + 5])
                            i += 1
                        macro["pins"][pin] = entry
                    elif tokens[i] == "OBS":
                        i += 1
                        while tokens[i] != "END":
                            if tokens[i] == "LAYER":
                                macro["obs"].add(tokens[i + 1].rstrip(";"))
                            i += 1
                    i += 1
                macros[name] = macro
            i += 1
    return layers, macros


# design

def statements(lines):
    words = []
    for line in lines:
        for word in line.split():
            if word == ";":
                yield words
                words = []
            else:
                words.append(word)


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special": [], "gcell": 7200, "dbu": 1000}
    section = None
    body = []
    with open(path) as handle:
        for line in handle:
            head = line.split(None, 2)
            if not head:
                continue
            if section is None:
                if head[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section, body = head[0], []
                elif head[0] == "UNITS":
                    design["dbu"] = int(line.split()[3])
                elif head[0] == "GCELLGRID" and head[1] == "X":
                    design["gcell"] = int(line.split()[6])
                continue
            if head[0] == "END" and len(head) > 1 and head[1].strip() == section:
                PARSERS[section](design, statements(body))
                section = None
                continue
            body.append(line)
    return design


def parse_components(design, items):
    for words in items:
        if words[0] != "-":
            continue
        name, master = words[1], words[2]
        location, orient = None, "N"
        for k, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                location = (int(words[k + 2]), int(words[k + 3]))
                orient = words[k + 5]
        design["components"][name] = (master, location, orient)


def parse_pins(design, items):
    for words in items:
        if words[0] != "-":
            continue
        name = words[1]
        net = words[words.index("NET") + 1] if "NET" in words else name
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
        location = None
        for k, word in enumerate(words):
            if word in ("PLACED", "FIXED"):
                location = (int(words[k + 2]), int(words[k + 3]))
        design["pins"][name] = (net, direction, location)


def route_points(words, start):
    # the points of one routed piece up to the next NEW or +
    points = []
    k = start
    while k < len(words) and words[k] not in ("NEW", "+"):
        if words[k] == "(":
            x = points[-1][0] if words[k + 1] == "*" else int(words[k + 1])
            y = points[-1][1] if words[k + 2] == "*" else int(words[k + 2])
            close = words.index(")", k)
            points.append((x, y))
            k = close + 1
            continue
        if words[k] == "RECT":
            k = words.index(")", k) + 1
            continue
        if words[k] == "VIRTUAL":
            points.append(None)
        k += 1
    return points, k


def wire_pieces(words, special):
    # (layer, width, points) of every ROUTED/FIXED/COVER/NEW piece
    k = 0
    while k < len(words):
        if words[k] in ("ROUTED", "FIXED", "COVER", "NEW") and k + 1 < len(words):
            layer = words[k + 1]
            k += 2
            width = 0
            if special:
                width = int(words[k])
                k += 1
            while k < len(words) and words[k] in ("+", "SHAPE", "MASK", "STYLE", "TAPER", "TAPERRULE") \
                    and words[k] != "NEW":
                k += 2 if words[k] in ("SHAPE", "MASK", "STYLE", "TAPERRULE") else 1
            points, k = route_points(words, k)
            yield layer, width, points
            continue
        k += 1


def parse_nets(design, items):
    for words in items:
        if words[0] != "-":
            continue
        name = words[1]
        terms = []
        k = 2
        while k < len(words) and words[k] == "(":
            terms.append((words[k + 1], words[k + 2]))
            k = words.index(")", k) + 1
        segments = []
        for layer, _, points in wire_pieces(words[k:], False):
            for a, b in zip(points, points[1:]):
                if a and b and a[1] == b[1] and a[0] != b[0]:
                    segments.append((layer, a[1], min(a[0], b[0]), max(a[0], b[0])))
        design["nets"][name] = {"terms": terms, "segments": segments}


def parse_specialnets(design, items):
    for words in items:
        if words[0] != "-":
            continue
        for layer, width, points in wire_pieces(words, True):
            if width == 0 or len(points) < 2:
                continue
            for a, b in zip(points, points[1:]):
                if a and b:
                    design["special"].append((layer, width, a, b))


PARSERS = {"COMPONENTS": parse_components, "PINS": parse_pins, "NETS": parse_nets,
           "SPECIALNETS": parse_specialnets}


def read_guides(path, gcell):
    # global route guides as horizontal runs from the centre of the first
    # gcell to the centre of the last, so a net that only touches a gcell
    # on the cut does not count as crossing it
    segments = collections.defaultdict(list)
    name = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if len(words) == 1 and words[0] not in ("(", ")"):
            name = words[0]
        elif len(words) == 5:
            x1, y1, x2, y2 = (int(v) for v in words[:4])
            if x2 - x1 > y2 - y1:
                segments[name].append((words[4], (y1 + y2) // 2, x1 + gcell // 2, x2 - gcell // 2))
    return segments


# netlist tracing

def strip_index(name):
    name = name.replace("\\", "")
    name = re.sub(r"\$_.*$", "", name)
    name = re.sub(r"\[\d+\]", "", name)
    return re.sub(r"_reg$", "", name)


class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.net_of = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for net, entry in design["nets"].items():
            for inst, pin in entry["terms"]:
                if inst == "PIN":
                    port = design["pins"].get(pin)
                    if port and port[1] in ("INPUT", "INOUT"):
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                self.net_of[(inst, pin)] = net
                direction = self.pin(inst, pin)["direction"]
                if direction in ("OUTPUT", "INOUT") and net not in self.driver:
                    self.driver[net] = (inst, pin)
                elif direction != "OUTPUT":
                    self.loads[net].append((inst, pin))
        self.origin_memo = {}
        self.destination_memo = {}

    def master(self, inst):
        return self.design["components"][inst][0]

    def pin(self, inst, pin):
        macro = self.macros.get(self.master(inst))
        if macro is None or pin not in macro["pins"]:
            return {"direction": "INPUT", "use": "SIGNAL", "box": None}
        return macro["pins"][pin]

    def is_buffer(self, inst):
        return inst != "PIN" and BUFFER.match(self.master(inst)) is not None

    def is_terminal(self, inst):
        if inst == "PIN":
            return True
        macro = self.macros.get(self.master(inst))
        if macro is None or macro["class"] != "CORE":
            return True
        if not any(e["direction"] == "INPUT" and e["use"] == "SIGNAL" for e in macro["pins"].values()):
            return True
        return any(p in ("CLK", "GATE") for p in macro["pins"])

    def is_diode(self, inst):
        return inst != "PIN" and self.master(inst).startswith("sg13g2_antenna")

    def group(self, inst, pin):
        if inst == "PIN":
            return "port " + strip_index(pin)
        master = self.master(inst)
        macro = self.macros.get(master, {"class": ""})
        if master == "cwd_part" or macro["class"] == "BLOCK":
            name = re.sub(r"^u_part\d$", "u_part*", inst)
            return name + "." + strip_index(pin)
        if macro["class"] == "CORE" and pin == "SCD":
            return "scan chain"
        if macro["class"] == "CORE" and not any(
                p["direction"] == "INPUT" and p["use"] == "SIGNAL" for p in macro["pins"].values()):
            return "tie"
        return strip_index(inst)

    def location(self, inst, pin):
        if inst == "PIN":
            return self.design["pins"][pin][2]
        master, (x, y), orient = self.design["components"][inst]
        macro = self.macros.get(master)
        dbu = self.design["dbu"]
        if macro is None:
            return (x, y)
        width, height = (round(v * dbu) for v in macro["size"])
        box = macro["pins"].get(pin, {}).get("box")
        if not box or macro["class"] == "CORE":
            return (x + width // 2, y + height // 2)
        px = round((box[0] + box[2]) / 2 * dbu)
        py = round((box[1] + box[3]) / 2 * dbu)
        if orient in ("FS", "S"):
            py = height - py
        if orient in ("FN", "S"):
            px = width - px
        return (x + px, y + py)

    def root(self, net):
        # back through buffers and inverters to the net that the logic drives
        seen = set()
        while net in self.driver and net not in seen:
            seen.add(net)
            inst, _ = self.driver[net]
            if not self.is_buffer(inst):
                break
            inputs = [p for p, e in self.macros[self.master(inst)]["pins"].items()
                      if e["direction"] == "INPUT" and e["use"] == "SIGNAL"]
            upstream = self.net_of.get((inst, inputs[0])) if inputs else None
            if upstream is None:
                break
            net = upstream
        return net

    def tree(self, root):
        # final loads of a buffered net
        nets, sinks = [root], []
        k = 0
        while k < len(nets):
            for inst, pin in self.loads.get(nets[k], []):
                if self.is_buffer(inst):
                    for out, entry in self.macros[self.master(inst)]["pins"].items():
                        if entry["direction"] == "OUTPUT" and (inst, out) in self.net_of:
                            nets.append(self.net_of[(inst, out)])
                elif not self.is_diode(inst):
                    sinks.append((inst, pin))
            k += 1
        return sinks

    def origin(self, inst):
        # registers, ports and macro pins that feed a piece of logic
        if inst in self.origin_memo:
            return self.origin_memo[inst]
        self.origin_memo[inst] = frozenset()
        found = set()
        for pin, entry in self.macros[self.master(inst)]["pins"].items():
            if entry["direction"] != "INPUT" or entry["use"] != "SIGNAL":
                continue
            net = self.net_of.get((inst, pin))
            if net is None:
                continue
            net = self.root(net)
            source = self.driver.get(net)
            if source is None:
                continue
            if self.is_terminal(source[0]):
                found.add(self.group(*source))
            else:
                found |= self.origin(source[0])
        self.origin_memo[inst] = frozenset(found)
        return self.origin_memo[inst]

    def destination(self, inst, pin):
        # registers, ports and macro pins that a load feeds
        if self.is_terminal(inst):
            return frozenset([self.group(inst, pin)])
        if inst in self.destination_memo:
            return self.destination_memo[inst]
        self.destination_memo[inst] = frozenset()
        found = set()
        for out, entry in self.macros[self.master(inst)]["pins"].items():
            if entry["direction"] != "OUTPUT" or (inst, out) not in self.net_of:
                continue
            for load in self.tree(self.net_of[(inst, out)]):
                found |= self.destination(*load)
        self.destination_memo[inst] = frozenset(found)
        return self.destination_memo[inst]

    def source_groups(self, root):
        source = self.driver.get(root)
        if source is None:
            return frozenset(["undriven"])
        if self.is_terminal(source[0]):
            return frozenset([self.group(*source)])
        return self.origin(source[0])


def group_sizes(netlist):
    sizes = collections.Counter()
    for inst, (master, _, _) in netlist.design["components"].items():
        macro = netlist.macros.get(master)
        if macro is None or not netlist.is_terminal(inst):
            continue
        if macro["class"] == "BLOCK":
            for pin, entry in macro["pins"].items():
                if entry["use"] == "SIGNAL":
                    sizes[netlist.group(inst, pin)] += 1
        else:
            sizes[netlist.group(inst, "")] += 1
    for pin in netlist.design["pins"]:
        sizes[netlist.group("PIN", pin)] += 1
    return sizes


def bus_name(groups, sizes, limit=1):
    # a bus is named after its widest source or load group, since the
    # select and enable registers that join a data path are narrow
    if not groups:
        return "undriven"
    names = sorted(groups, key=lambda g: (g == "tie", -sizes[g], g))
    return " + ".join(names[:limit])


# report

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--guides")
    parser.add_argument("--step", type=float, default=100.0)
    args = parser.parse_args()

    # one spine across the core, or a stepped one in a west and an east stretch
    outline = read_outline(args.outline)
    spines = [name for name in ("spine", "spine_west", "spine_east") if name in outline]
    if not spines:
        sys.exit(f"error: no spine, spine_west or spine_east in {args.outline}")
    layers, macros = read_lefs(args.lef)
    design = read_def(args.def_path)
    dbu = design["dbu"]
    if not design["nets"] or not design["components"]:
        sys.exit(f"error: no nets or components in {args.def_path}")

    horizontal = [name for name, layer in layers.items() if layer["direction"] == "HORIZONTAL"]
    routing = [name for name in horizontal if name != "Metal1"]

    # routed wires or global route guides
    if args.guides:
        segments = read_guides(args.guides, design["gcell"])
        source = f"global route guides {args.guides}"
    else:
        segments = {name: entry["segments"] for name, entry in design["nets"].items()}
        source = f"routed wires {args.def_path}"
    wired = sum(1 for runs in segments.values() if runs)
    if wired == 0:
        sys.exit(f"error: no routed wires or guides in {source}")

    # blocks in the spine
    srams, partitions = [], []
    for name, (master, location, orient) in design["components"].items():
        macro = macros.get(master)
        if macro is None or macro["class"] != "BLOCK" or location is None:
            continue
        width, height = macro["size"]
        x, y = location[0] / dbu, location[1] / dbu
        box = (x, y, x + width, y + height)
        if master == "cwd_part":
            partitions.append((name, box))
        else:
            srams.append((name, box, macro["obs"]))
    if not srams:
        sys.exit("error: no SRAM in the design")

    netlist = Netlist(design, macros)
    sizes = group_sizes(netlist)
    trees = {}
    print(f"source: {source}")
    busiest = []
    for name in spines:
        print()
        busiest.append((name, measure(name, outline, args, design, layers, macros, segments, srams, partitions,
                                      netlist, sizes, trees)))
    print()
    for name, row in busiest:
        print(f"busiest stretch of {name}: {row['a']:.2f} .. {row['b']:.2f} um, {row['demand']} nets on "
              f"{row['capacity']:.0f} tracks, use {row['use']:.3f}")


def measure(name, outline, args, design, layers, macros, segments, srams, partitions, netlist, sizes, trees):
    dbu = design["dbu"]
    horizontal = [layer for layer, entry in layers.items() if entry["direction"] == "HORIZONTAL"]
    routing = [layer for layer in horizontal if layer != "Metal1"]
    spine_x1, spine_y1, spine_x2, spine_y2 = outline[name]
    spine_height = spine_y2 - spine_y1
    low, high = round(spine_y1 * dbu), round(spine_y2 * dbu)

    # SRAMs that stand in this stretch
    srams = [sram for sram in srams if sram[1][0] < spine_x2 and sram[1][2] > spine_x1
             and sram[1][1] < spine_y2 and sram[1][3] > spine_y1]

    # cut lines
    edges = {spine_x1, spine_x2}
    for _, box, _ in srams:
        if box[1] < spine_y2 and box[3] > spine_y1:
            edges |= {box[0], box[2]}
    for _, box in partitions:
        edges |= {box[0], box[2]}
    if "channel" in outline:
        edges |= {outline["channel"][0], outline["channel"][2]}
    if "east_column" in outline:
        edges.add(outline["east_column"][0])
    edges |= {args.step * k for k in range(math.ceil(spine_x1 / args.step), math.floor(spine_x2 / args.step) + 1)}
    edges = sorted(e for e in edges if spine_x1 <= e <= spine_x2)
    stretches = [(a, b) for a, b in zip(edges, edges[1:]) if b - a > 1.0]

    # nets across a vertical line inside the spine, by layer
    by_layer = collections.defaultdict(list)
    for net, runs in segments.items():
        for layer, y, x1, x2 in runs:
            if low <= y <= high:
                by_layer[layer].append((x1, x2, net))

    def crossing(x):
        cut = round(x * dbu)
        found = {}
        for layer, runs in by_layer.items():
            found[layer] = {net for x1, x2, net in runs if x1 < cut < x2}
        return found

    def blocked(x, layer):
        sram = sum(max(0.0, min(box[3], spine_y2) - max(box[1], spine_y1))
                   for _, box, obs in srams if layer in obs and box[0] < x < box[2])
        cut = round(x * dbu)
        spans = []
        for shape_layer, width, a, b in design["special"]:
            if shape_layer != layer or a[1] != b[1] or not min(a[0], b[0]) <= cut <= max(a[0], b[0]):
                continue
            y1 = max(a[1] - width / 2, low)
            y2 = min(a[1] + width / 2, high)
            if y2 > y1:
                spans.append((y1, y2))
        spans.sort()
        strap, reach = 0.0, None
        for y1, y2 in spans:
            if reach is None or y1 > reach:
                strap += y2 - y1
                reach = y2
            elif y2 > reach:
                strap += y2 - reach
                reach = y2
        return sram, strap / dbu

    rows = []
    for a, b in stretches:
        cuts = [a + min(0.5, (b - a) / 4), b - min(0.5, (b - a) / 4)]
        counts = [crossing(x) for x in cuts]
        pick = max(range(2), key=lambda k: len(set().union(*(counts[k].get(l, set()) for l in horizontal))))
        x = cuts[pick]
        nets = {l: counts[pick].get(l, set()) for l in horizontal}
        tracks, free, sram_block, strap_block = {}, {}, {}, {}
        for layer in horizontal:
            sram_block[layer], strap_block[layer] = blocked(x, layer)
            pitch = layers[layer]["pitch"]
            tracks[layer] = (spine_height - sram_block[layer] - strap_block[layer]) / pitch
            free[layer] = (spine_height - strap_block[layer]) / pitch
        blocks = [sram for sram, box, _ in srams if box[0] < x < box[2]]
        demand = len(set().union(*(nets[l] for l in routing)))
        capacity = sum(tracks[l] for l in routing)
        rows.append({"a": a, "b": b, "x": x, "nets": nets, "tracks": tracks, "free": free,
                     "sram": sram_block, "strap": strap_block, "blocks": blocks,
                     "demand": demand, "capacity": capacity, "use": demand / capacity})

    print(f"{name}: x {spine_x1:.2f} .. {spine_x2:.2f} um, y {spine_y1:.2f} .. {spine_y2:.2f} um, "
          f"height {spine_height:.2f} um")
    for sram, box, obs in sorted(srams, key=lambda s: s[1][0]):
        print(f"sram: {sram} x {box[0]:.2f} .. {box[2]:.2f} y {box[1]:.2f} .. {box[3]:.2f} "
              f"obstructs {' '.join(sorted(obs))}")
    print("layers: " + ", ".join(f"{l} pitch {layers[l]['pitch']}" for l in horizontal)
          + f"; capacity counts {' '.join(routing)}")
    print()

    # stretch table
    header = f"{'stretch x um':>19} {'cut':>8} " + " ".join(f"{l:>9}" for l in horizontal) \
        + f" {'nets':>6} | " + " ".join(f"{l:>9}" for l in horizontal) + f" {'tracks':>7} {'no_sram':>7} {'use':>5}  srams"
    print("crossing nets | horizontal tracks (less SRAM obstructions and supply shapes)")
    print(header)
    for row in rows:
        no_sram = sum(row["free"][l] for l in routing)
        print(f"{row['a']:8.2f} .. {row['b']:8.2f} {row['x']:8.2f} "
              + " ".join(f"{len(row['nets'][l]):9d}" for l in horizontal)
              + f" {row['demand']:6d} | " + " ".join(f"{row['tracks'][l]:9.0f}" for l in horizontal)
              + f" {row['capacity']:7.0f} {no_sram:7.0f} {row['use']:5.2f}  {' '.join(row['blocks']) or '-'}")
    print()
    busiest = max(rows, key=lambda r: r["use"])
    widest = max(rows, key=lambda r: r["demand"])
    print(f"busiest stretch: {busiest['a']:.2f} .. {busiest['b']:.2f} um (cut {busiest['x']:.2f}), "
          f"{busiest['demand']} nets on {busiest['capacity']:.0f} tracks, use {busiest['use']:.3f}")
    print("busiest stretch by layer: " + ", ".join(
        f"{l} {len(busiest['nets'][l])}/{busiest['tracks'][l]:.0f} (SRAM {busiest['sram'][l]:.1f} um, "
        f"supply {busiest['strap'][l]:.1f} um)" for l in horizontal))
    cut = round(busiest["x"] * dbu)
    wires = collections.Counter(layer for layer, runs in by_layer.items() for x1, x2, _ in runs if x1 < cut < x2)
    print("busiest stretch, wires across the cut: " + ", ".join(f"{l} {n}" for l, n in sorted(wires.items())))
    print(f"most nets: {widest['a']:.2f} .. {widest['b']:.2f} um (cut {widest['x']:.2f}), {widest['demand']} nets, "
          f"use {widest['use']:.3f}")
    print()


    def describe(net):
        root = netlist.root(net)
        if root not in trees:
            sinks = netlist.tree(root)
            source = netlist.driver.get(root)
            origin = netlist.source_groups(root)
            destination = frozenset().union(*(netlist.destination(*s) for s in sinks)) if sinks else frozenset()
            capture_only = [s for s in sinks if netlist.destination(*s)
                            and all(g.startswith(CAPTURE) for g in netlist.destination(*s))]
            others = [s for s in sinks if s not in capture_only]
            start = netlist.location(*source) if source else None
            span = [p[0] for p in [start] + [netlist.location(*s) for s in others] if p]
            ends = [netlist.location(*s) for s in sinks]
            trees[root] = {"origin": origin, "destination": destination,
                           "capture": bool(capture_only), "span": (min(span), max(span)) if span else None,
                           "start": start[0] if start else None,
                           "end": sorted(p[0] for p in ends if p)[len(ends) // 2] if ends else None}
        return root, trees[root]

    def capture_bus(tree):
        return tree["capture"] and any(g.startswith("u_link.") for g in tree["origin"])

    def label(tree):
        if capture_bus(tree):
            return "u_link.slot", "u_capture (capture bus)"
        return bus_name(tree["origin"], sizes), bus_name(tree["destination"], sizes, 2)

    for row in rows:
        cut = round(row["x"] * dbu)
        capture, moved = 0, 0
        for net in set().union(*(row["nets"][l] for l in routing)):
            tree = describe(net)[1]
            if capture_bus(tree):
                capture += 1
                if tree["span"] is None or not tree["span"][0] < cut < tree["span"][1]:
                    moved += 1
        row["capture"] = capture
        row["capture_moved"] = moved

    buses = {}
    for layer in horizontal:
        for net in busiest["nets"][layer]:
            root, tree = describe(net)
            entry = buses.setdefault(label(tree), {"nets": set(), "roots": set(), "layers": collections.Counter(),
                                                   "start": [], "end": []})
            if layer in routing:
                entry["nets"].add(net)
                if root not in entry["roots"]:
                    entry["roots"].add(root)
                    entry["start"].append(tree["start"])
                    entry["end"].append(tree["end"])
            entry["layers"][layer] += 1

    def median(values):
        values = sorted(v for v in values if v is not None)
        return values[len(values) // 2] / dbu if values else float("nan")

    # a signal that a buffer splits into two nets on the same cut counts
    # twice as nets, since each takes a track
    print(f"buses across the busiest stretch (cut {busiest['x']:.2f} um), named by their widest source and loads")
    print(f"{'nets':>5} {'signals':>7} " + " ".join(f"{l:>9}" for l in horizontal)
          + f" {'from_x':>7} {'to_x':>7}  source -> loads")
    listed = sorted(buses.items(), key=lambda item: -len(item[1]["nets"]))
    rest = collections.Counter()
    for (origin, destination), entry in listed:
        if len(entry["nets"]) < 4:
            rest["nets"] += len(entry["nets"])
            rest["signals"] += len(entry["roots"])
            rest["buses"] += 1
            continue
        print(f"{len(entry['nets']):5d} {len(entry['roots']):7d} " + " ".join(f"{entry['layers'][l]:9d}" for l in horizontal)
              + f" {median(entry['start']):7.0f} {median(entry['end']):7.0f}  {origin} -> {destination}")
    print(f"{rest['nets']:5d} {rest['signals']:7d} in {rest['buses']} smaller buses (clocks, resets, scan enable, "
          "BIST and control)")
    print()

    print("capture bus (link head into u_capture) across each stretch; the moved nets cross only for u_capture")
    print(f"{'stretch x um':>19} {'nets':>6} {'capture':>8} {'moved':>6} {'share':>6}")
    for row in rows:
        share = row["capture"] / row["demand"] if row["demand"] else 0.0
        print(f"{row['a']:8.2f} .. {row['b']:8.2f} {row['demand']:6d} {row['capture']:8d} "
              f"{row['capture_moved']:6d} {share:6.2f}")
    print()

    # buffers in the spine, by the bus they carry
    kinds = collections.defaultdict(lambda: [0, 0.0])
    by_bus = collections.defaultdict(lambda: [0, 0.0])
    for inst, (master, location, _) in design["components"].items():
        if location is None or not BUFFER.match(master):
            continue
        x, y = location[0] / dbu, location[1] / dbu
        if not (spine_x1 <= x <= spine_x2 and spine_y1 <= y <= spine_y2):
            continue
        width, height = macros[master]["size"]
        if inst.startswith("clkbuf") or "clk" in inst:
            kind = "clock tree"
        elif re.fullmatch(r"_\d+_", inst):
            kind = "synthesis"
        else:
            kind = "repair"
        kinds[kind][0] += 1
        kinds[kind][1] += width * height
        if kind != "repair":
            continue
        inputs = [p for p, e in macros[master]["pins"].items() if e["direction"] == "INPUT" and e["use"] == "SIGNAL"]
        net = netlist.net_of.get((inst, inputs[0])) if inputs else None
        key = " -> ".join(label(describe(net)[1])) if net else "unconnected"
        by_bus[key][0] += 1
        by_bus[key][1] += width * height
    print("buffers and inverters placed in the spine: " + ", ".join(
        f"{kind} {count} ({area:.0f} um2)" for kind, (count, area) in sorted(kinds.items())))
    print(f"{'repair':>6} {'area_um2':>9}  source -> loads")
    listed = sorted(by_bus.items(), key=lambda item: -item[1][1])
    for key, (count, area) in listed[:20]:
        print(f"{count:6d} {area:9.0f}  {key}")
    rest = [sum(v[0] for _, v in listed[20:]), sum(v[1] for _, v in listed[20:])]
    print(f"{rest[0]:6d} {rest[1]:9.0f}  {len(listed) - 20 if len(listed) > 20 else 0} other buses")
    print()

    # spine height at the busiest stretch's use of its tracks
    use = busiest["use"]

    def height(row, demand, keep_srams):
        per_um = 0.0
        fixed = 0.0
        for layer in routing:
            pitch = layers[layer]["pitch"]
            per_um += (1.0 - row["strap"][layer] / spine_height) / pitch
            if keep_srams:
                fixed += row["sram"][layer] / pitch
        return (demand / use + fixed) / per_um

    print(f"spine height for the demand at use {use:.3f} of the free tracks")
    print(f"{'case':<40} {'height_um':>9}  stretch")
    cases = [("as routed, SRAMs where they stand", False, True),
             ("capture bus cut to 32 bits", True, True),
             ("SRAMs out of the spine", False, False),
             ("capture bus cut to 32 bits, SRAMs out", True, False)]
    for label, cut_capture, keep_srams in cases:
        best = None
        for row in rows:
            demand = row["demand"]
            if cut_capture and row["capture_moved"]:
                demand = demand - row["capture_moved"] + CAPTURE_GROUP_BITS
            need = height(row, demand, keep_srams)
            if best is None or need > best[0]:
                best = (need, row)
        print(f"{label:<40} {best[0]:9.1f}  {best[1]['a']:.2f} .. {best[1]['b']:.2f}")
    if not srams:
        print(f"no SRAM stands in {name}")
        return busiest
    stack = 0.0
    for _, box, _ in srams:
        over = [b for _, b, _ in srams if b[0] < box[2] and b[2] > box[0]]
        stack = max(stack, max(b[3] for b in over) - min(b[1] for b in over))
    print(f"SRAM columns in {name} stand {stack:.2f} um tall where they stand now; "
          f"the tallest SRAM alone is {max(b[3] - b[1] for _, b, _ in srams):.2f} um")
    return busiest


if __name__ == "__main__":
    main()
