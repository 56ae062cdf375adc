#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path


class SplitError(Exception):
    pass


CLASSES = [
    "scan flops", "plain flops", "latches", "clock gates", "multipliers and sums", "muxes", "inverters",
    "synthesis buffers", "other logic", "tie cells", "repair buffers", "clock tree", "fill and antenna",
    "SRAMs", "partitions", "pads and pad fill",
]
FUNCTIONS = ["port", "delay line", "state", "pipeline"]

SCAN_FLOP = re.compile(r"^sg13g2_sdfr?b?b?p")
PLAIN_FLOP = re.compile(r"^sg13g2_dfr?b?b?p")
LATCH = re.compile(r"^sg13g2_dl(hq|hr|hrq|lr|lrq)_")
CLOCK_GATE = re.compile(r"^sg13g2_(s?lgcp)_")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
FILL = re.compile(r"^sg13g2_(fill_|decap_|antennanp)|^FILL|^sg13g2_Filler")
MUX = re.compile(r"^sg13g2_mux[24]_")
INVERTER = re.compile(r"^sg13g2_inv_")
BUFFER = re.compile(r"^sg13g2_(buf_|dlygate)")
ADDER = re.compile(r"^sg13g2_x(n?or)")
PAD = re.compile(r"^sg13g2_(IOPad|Corner|Filler\d)|^bondpad")

# names the layout tools give to the cells they add
LAYOUT_NAME = re.compile(
    r"^(rebuffer|split|hold|wire|input|output|place|fanout|load_slew|max_cap|max_length|remap|clkbuf_|clkload"
    r"|ANTENNA_|partition_diode_)|_buffer\d+$")
CLOCK_NAME = re.compile(r"^(clkbuf_|clkload)")
MULTIPLIER = re.compile(r"^u_mult?(_\w+)?$")
SUFFIX = re.compile(r"\$.*$")
INDEX = re.compile(r"\[(\d+)\]")
CLOCK_PINS = {"CLK", "GATE", "GATE_N"}
SMALL_CONE = 6
SCAN_PINS = {"SCD", "SCE"}


# library

def read_lefs(paths):
    sizes = {}
    sites = {}
    directions = defaultdict(dict)
    macro_class = {}
    for path in paths:
        if not Path(path).is_file():
            raise SplitError(f"missing LEF {path}")
        macro = None
        site = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
                pin = None
            elif words[0] == "SITE" and len(words) == 2 and macro is None:
                site = words[1]
            elif site and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
                site = None
            elif macro and words[0] == "CLASS" and pin is None:
                macro_class[macro] = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1]
            elif macro and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return sizes, sites, directions, macro_class


# designs

class Design:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.source = {}
        self.pins = defaultdict(list)
        self.ports = {}
        self.die = None
        self.row_area = 0.0


def unescape(name):
    return name.replace("\\", "")


def read_def(path, sites):
    design = Design(path)
    section = None
    statement = ""
    net = None
    header = ""
    in_header = False
    units = 1000.0
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    design.die = ((numbers[2] - numbers[0]) / units, (numbers[3] - numbers[1]) / units)
                elif words[0] == "ROW":
                    if words[2] not in sites:
                        raise SplitError(f"{path}: site {words[2]} not in the LEF")
                    width, height = sites[words[2]]
                    design.row_area += int(words[7]) * int(words[9]) * width * height
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "NETS" and net is not None:
                    add_net(design, net, header)
                section = None
                net = None
                continue
            if section == "COMPONENTS":
                statement += line
                if ";" in line:
                    parts = statement.split()
                    if parts[0] != "-":
                        raise SplitError(f"{path}: unparsed component {statement.strip()}")
                    name = unescape(parts[1])
                    design.cells[name] = parts[2]
                    if "SOURCE" in parts:
                        design.source[name] = parts[parts.index("SOURCE") + 1]
                    statement = ""
            elif section == "PINS":
                statement += line
                if ";" in line:
                    parts = statement.split()
                    if parts[0] == "-" and "SPECIAL" not in parts:
                        direction = parts[parts.index("DIRECTION") + 1] if "DIRECTION" in parts else "INOUT"
                        design.ports[unescape(parts[1])] = direction
                    statement = ""
            elif section == "NETS":
                if words[0] == "-":
                    if net is not None:
                        add_net(design, net, header)
                    net = unescape(words[1])
                    line = line.split(None, 2)[2] if len(words) > 2 else ""
                    header = ""
                    in_header = True
                if in_header:
                    ends = " + " in f" {line}" or ";" in line
                    header += " " + re.split(r"(?:^|\s)\+\s|;", line)[0]
                    in_header = not ends
    if design.die is None or not design.cells:
        raise SplitError(f"{path}: no DIEAREA or COMPONENTS")
    return design


CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def add_net(design, net, header):
    for instance, pin in CONNECTION.findall(header):
        if instance == "PIN":
            design.pins[net].append(("", unescape(pin)))
        else:
            design.pins[net].append((unescape(instance), pin))


IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"


def read_verilog(path, directions):
    design = Design(path)
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text.split(";", 1)[1].rsplit("endmodule", 1)[0]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in ("input", "output", "inout"):
            match = re.fullmatch(r"(\w+)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)", statement)
            if not match:
                raise SplitError(f"{path}: unparsed port {statement}")
            name = match.group(4)
            if match.group(2):
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    design.ports[f"{name}[{bit}]"] = keyword.upper()
            else:
                design.ports[name] = keyword.upper()
            continue
        if keyword == "wire":
            continue
        match = re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", statement, flags=re.S)
        if not match:
            raise SplitError(f"{path}: unparsed statement {statement[:80]}")
        cell, name, connections = match.group(1), unescape(match.group(2)), match.group(3)
        design.cells[name] = cell
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", connections, flags=re.S):
            nets = [expression]
            if expression.startswith("{"):
                nets = [word.strip() for word in expression.strip("{} ").split(",")]
            if len(nets) == 1 and pin in directions.get(cell, {}):
                design.pins[net_name(nets[0])].append((name, pin))
                continue
            for position, item in enumerate(nets):
                bit = len(nets) - 1 - position
                design.pins[net_name(item)].append((name, f"{pin}[{bit}]"))
    for port in design.ports:
        design.pins[port].append(("", port))
    return design


def net_name(item):
    item = item.strip()
    if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", item):
        return "constant:" + item
    return unescape(item)


# classification

def register_name(name):
    return SUFFIX.sub("", name)


def unit_of(name):
    parts = register_name(name).split(".")
    if len(parts) < 2 or not parts[0].startswith("u_"):
        return None
    unit = parts[0]
    if len(parts) > 2 and MULTIPLIER.match(parts[1]):
        unit += "." + parts[1]
    return unit


def group_key(name):
    base = register_name(name)
    prefix, _, last = base.rpartition(".")
    return (prefix + "." if prefix else "") + INDEX.sub("", last)


def bit_of(name):
    indices = INDEX.findall(register_name(name))
    return indices[-1] if indices else None


class Split:
    def __init__(self, design, sizes, directions, macro_class, port_macros):
        self.design = design
        self.sizes = sizes
        self.directions = directions
        self.macro_class = macro_class
        self.port_macros = port_macros
        unknown = sorted({cell for cell in design.cells.values() if cell not in sizes})
        if unknown:
            raise SplitError(f"{design.path}: cells without a LEF size: {' '.join(unknown[:10])}")
        self.build_graph()
        self.classify_cells()
        self.assign_units()
        self.classify_registers()

    def kind(self, cell):
        if SCAN_FLOP.match(cell):
            return "scan flops"
        if PLAIN_FLOP.match(cell):
            return "plain flops"
        if LATCH.match(cell):
            return "latches"
        if CLOCK_GATE.match(cell):
            return "clock gates"
        if PAD.match(cell) or self.macro_class.get(cell) == "PAD":
            return "pads and pad fill"
        if self.macro_class.get(cell) == "BLOCK":
            return "partitions" if cell in self.port_macros else "SRAMs"
        if FILL.match(cell):
            return "fill and antenna"
        if TIE.match(cell):
            return "tie cells"
        return None

    def direction(self, instance, pin):
        if instance == "":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.design.ports.get(pin, "INOUT"), "INOUT")
        cell = self.design.cells.get(instance)
        if cell is None:
            raise SplitError(f"{self.design.path}: net pin on unknown instance {instance}")
        table = self.directions.get(cell, {})
        if pin in table:
            return table[pin]
        bus = re.sub(r"\[\d+\]$", "", pin)
        if bus in table:
            return table[bus]
        raise SplitError(f"{self.design.path}: pin {pin} of {cell} not in its LEF")

    def build_graph(self):
        self.driver = {}
        self.sinks = defaultdict(list)
        self.inputs = defaultdict(dict)
        self.outputs = defaultdict(list)
        for net, pins in self.design.pins.items():
            for instance, pin in pins:
                direction = self.direction(instance, pin)
                if direction == "OUTPUT":
                    self.driver[net] = (instance, pin)
                    if instance:
                        self.outputs[instance].append(net)
                elif direction == "INPUT":
                    self.sinks[net].append((instance, pin))
                    if instance:
                        self.inputs[instance][pin] = net

    def classify_cells(self):
        self.cell_class = {}
        self.sequential = set()
        for name, cell in self.design.cells.items():
            kind = self.kind(cell)
            added = self.design.source.get(name) == "TIMING" or LAYOUT_NAME.search(name)
            if kind in ("scan flops", "plain flops", "latches", "clock gates", "SRAMs", "partitions"):
                self.sequential.add(name)
            if kind is None and added:
                drives_clock = any(pin in CLOCK_PINS for net in self.outputs[name] for _, pin in self.sinks[net])
                kind = "clock tree" if CLOCK_NAME.match(name) or drives_clock else "repair buffers"
            if kind is None:
                if MUX.match(cell):
                    kind = "muxes"
                elif INVERTER.match(cell):
                    kind = "inverters"
                elif BUFFER.match(cell):
                    kind = "synthesis buffers"
                else:
                    kind = "other logic"
            self.cell_class[name] = kind
        self.registers = {name for name in self.sequential
                          if self.cell_class[name] in ("scan flops", "plain flops", "latches")}

        # combinational cells in the cones of the multiplier instances
        multiplier_registers = [name for name in self.registers
                                if (unit_of(name) or "").split(".")[-1].startswith("u_mul")]
        arithmetic = set()
        for register in multiplier_registers:
            arithmetic |= self.cone_back(self.data_nets(register))
            arithmetic |= self.cone_forward(self.outputs[register])
        for name in arithmetic:
            if self.cell_class[name] in ("muxes", "inverters", "synthesis buffers", "other logic"):
                self.cell_class[name] = "multipliers and sums"

    def combinational(self, name):
        return bool(name) and name not in self.sequential and self.cell_class[name] not in (
            "tie cells", "fill and antenna", "pads and pad fill")

    def data_nets(self, register):
        return [net for pin, net in self.inputs[register].items()
                if pin not in CLOCK_PINS and pin not in SCAN_PINS and pin != "RESET_B"]

    def cone_back(self, nets, limit=None):
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            instance, _ = self.driver.get(net, ("", ""))
            if self.combinational(instance) and instance not in seen:
                seen.add(instance)
                if limit and len(seen) > limit:
                    break
                stack.extend(self.inputs[instance].values())
        return seen

    def cone_forward(self, nets):
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            for instance, _ in self.sinks[net]:
                if self.combinational(instance) and instance not in seen:
                    seen.add(instance)
                    stack.extend(self.outputs[instance])
        return seen

    def assign_units(self):
        self.unit = {}
        for name in self.design.cells:
            kind = self.cell_class[name]
            if kind == "pads and pad fill":
                self.unit[name] = "pad ring"
            elif kind == "partitions":
                self.unit[name] = name
            elif kind == "fill and antenna" and not self.outputs[name] and not self.inputs[name]:
                self.unit[name] = "(fill)"
            elif not (self.design.source.get(name) == "TIMING" or LAYOUT_NAME.search(name)) and unit_of(name):
                self.unit[name] = unit_of(name)
            elif name in self.sequential and "." not in name:
                self.unit[name] = "(top)"

        # cells without a hierarchical name go with most of the registers they feed
        votes = {}

        def forward(name):
            if name in votes:
                return votes[name]
            votes[name] = Counter()
            total = Counter()
            for net in self.outputs[name]:
                for sink, _ in self.sinks[net]:
                    if sink == "":
                        total["(top)"] += 1
                    elif sink in self.unit:
                        total[self.unit[sink]] += 1
                    elif sink != name:
                        total.update(forward(sink))
            votes[name] = total
            return total

        sys.setrecursionlimit(100000)
        pending = [name for name in self.design.cells if name not in self.unit]
        for name in pending:
            total = forward(name)
            if total:
                self.unit[name] = total.most_common(1)[0][0]
        for name in pending:
            if name not in self.unit:
                sources = Counter(self.unit.get(self.driver.get(net, ("", ""))[0], "(top)")
                                  for net in self.inputs[name].values())
                self.unit[name] = sources.most_common(1)[0][0] if sources else "(top)"

    def transparent(self, name):
        return self.combinational(name) and BUFFER.match(self.design.cells[name]) or (
            self.combinational(name) and INVERTER.match(self.design.cells[name]))

    def port_like(self, instance, pin=""):
        if instance == "":
            return not pin.startswith("scan_")
        return self.design.cells.get(instance) in self.port_macros

    def near_port(self, register, cone):
        for net in self.data_nets(register) + [net for cell in cone for net in self.inputs[cell].values()]:
            instance, pin = self.driver.get(net, (None, ""))
            if instance is not None and self.port_like(instance, pin):
                return True
        stack = list(self.outputs[register])
        seen = set()
        while stack:
            net = stack.pop()
            for sink, pin in self.sinks[net]:
                if self.port_like(sink, pin):
                    return True
                if self.transparent(sink) and sink not in seen:
                    seen.add(sink)
                    stack.extend(self.outputs[sink])
        return False

    def support(self, register, limit):
        cone = self.cone_back(self.data_nets(register), limit)
        sources = set()
        for net in self.data_nets(register) + [net for cell in cone for net in self.inputs[cell].values()]:
            instance, _ = self.driver.get(net, ("", ""))
            if instance in self.registers:
                sources.add(instance)
        return cone, sources

    def classify_registers(self):
        groups = defaultdict(list)
        for name in self.registers:
            groups[group_key(name)].append(name)
        width = {key: len(names) for key, names in groups.items()}
        ordinal = {}
        for names in groups.values():
            ranked = sorted(names, key=lambda name: [int(index) for index in INDEX.findall(register_name(name))])
            ordinal.update((name, position) for position, name in enumerate(ranked))
        supports = {name: self.support(name, 400) for name in self.registers}

        self.function = {}
        for name in self.registers:
            cone, sources = supports[name]
            key = group_key(name)
            small = sum(1 for cell in cone if not self.transparent(cell)) <= SMALL_CONE
            others = [source for source in sources if source != name]
            kin = [source for source in others if group_key(source) == key]
            adding = any(ADDER.match(self.design.cells[cell]) for cell in cone)
            shifted = any(group_key(source) == key or (width[group_key(source)] == width[key] and (
                bit_of(source) == bit_of(name) or ordinal[source] == ordinal[name])) for source in others)
            if self.near_port(name, cone if small and not kin and not adding else ()):
                self.function[name] = "port"
            elif small and shifted and len(kin) <= 1 and not adding:
                self.function[name] = "delay line"
            elif name in sources or kin:
                self.function[name] = "state"
            else:
                self.function[name] = "pipeline"

        # registers that load the same net on the same clock
        loads = defaultdict(list)
        for name in self.registers:
            pins = self.inputs[name]
            if "D" in pins:
                loads[(self.root(pins["D"]), self.root(pins.get("CLK", pins.get("GATE"))))].append(name)
        self.duplicates = [sorted(names) for names in loads.values() if len(names) > 1]

    def root(self, net):
        instance, _ = self.driver.get(net, ("", ""))
        while instance and self.combinational(instance) and BUFFER.match(self.design.cells[instance]):
            net = next(iter(self.inputs[instance].values()))
            instance, _ = self.driver.get(net, ("", ""))
        return net

    def area(self, name):
        width, height = self.sizes[self.design.cells[name]]
        return width * height


# report

def table(header, rows, widths):
    lines = ["  ".join(f"{cell:>{w}}" if i else f"{cell:<{w}}" for i, (cell, w) in enumerate(zip(header, widths)))]
    lines.append("  ".join("-" * w for w in widths))
    for row in rows:
        lines.append("  ".join(f"{cell:>{w}}" if i else f"{cell:<{w}}" for i, (cell, w) in enumerate(zip(row, widths))))
    return lines


def report(split, label, top_groups):
    design = split.design
    out = [f"{label}: {design.path}"]
    total = sum(split.area(name) for name in design.cells)
    core_cells = sum(split.area(name) for name in design.cells
                     if split.cell_class[name] not in ("fill and antenna", "pads and pad fill"))
    if design.die:
        standard = sum(split.area(name) for name in design.cells if split.cell_class[name] not in (
            "fill and antenna", "pads and pad fill", "SRAMs", "partitions"))
        out.append(f"die {design.die[0]:.2f} x {design.die[1]:.2f} um, rows {design.row_area:.1f} um2, "
                   f"standard cells without fill {standard:.1f} um2 ({100 * standard / design.row_area:.1f}% of rows)")
    out.append(f"cells {len(design.cells)}, cell area {total:.1f} um2, without fill and pads {core_cells:.1f} um2")
    out.append("")

    by_class = defaultdict(lambda: [0, 0.0])
    for name in design.cells:
        entry = by_class[split.cell_class[name]]
        entry[0] += 1
        entry[1] += split.area(name)
    rows = [(kind, str(by_class[kind][0]), f"{by_class[kind][1]:.1f}", f"{100 * by_class[kind][1] / core_cells:.1f}")
            for kind in CLASSES if kind in by_class]
    out += table(["class", "cells", "um2", "% core cells"], rows, [22, 8, 12, 12])
    out.append("")

    columns = [("flops", ("scan flops", "plain flops", "latches")), ("gates", ("clock gates",)),
               ("mult", ("multipliers and sums",)), ("mux", ("muxes",)), ("inv", ("inverters",)),
               ("logic", ("synthesis buffers", "other logic", "tie cells")), ("repair", ("repair buffers",)),
               ("clock", ("clock tree",)), ("macro", ("SRAMs", "partitions")),
               ("other", ("fill and antenna", "pads and pad fill"))]
    by_unit = defaultdict(Counter)
    count_unit = Counter()
    for name in design.cells:
        by_unit[split.unit[name]][split.cell_class[name]] += split.area(name)
        count_unit[split.unit[name]] += 1
    rows = []
    for unit in sorted(by_unit, key=lambda unit: (-sum(by_unit[unit].values()), unit)):
        areas = by_unit[unit]
        rows.append([unit, str(count_unit[unit]), f"{sum(areas.values()):.0f}"]
                    + [f"{sum(areas[kind] for kind in kinds):.0f}" for _, kinds in columns])
    out.append("area by unit, um2")
    out += table(["unit", "cells", "total"] + [title for title, _ in columns], rows, [22, 7, 9] + [8] * len(columns))
    out.append("")

    by_function = defaultdict(Counter)
    areas = defaultdict(Counter)
    for name in split.registers:
        by_function[split.unit[name]][split.function[name]] += 1
        areas[split.unit[name]][split.function[name]] += split.area(name)
    rows = []
    for unit in sorted(by_function, key=lambda unit: (-sum(by_function[unit].values()), unit)):
        rows.append([unit, str(sum(by_function[unit].values()))] + [str(by_function[unit][f]) for f in FUNCTIONS])
    rows.append(["all", str(len(split.registers))]
                + [str(sum(by_function[unit][f] for unit in by_function)) for f in FUNCTIONS])
    out.append("flops by function")
    out += table(["unit", "flops"] + FUNCTIONS, rows, [22, 7] + [10] * len(FUNCTIONS))
    flop_area = {f: sum(areas[unit][f] for unit in areas) for f in FUNCTIONS}
    out.append("flop area by function, um2: " + ", ".join(f"{f} {flop_area[f]:.0f}" for f in FUNCTIONS))
    out.append("")

    groups = defaultdict(list)
    for name in split.registers:
        groups[group_key(name)].append(name)
    rows = []
    ranked = sorted(groups.items(), key=lambda item: (-len(item[1]), item[0]))
    for key, names in ranked[:top_groups]:
        functions = Counter(split.function[name] for name in names)
        kinds = ", ".join(f"{f} {n}" if len(functions) > 1 else f for f, n in functions.most_common())
        rows.append([key, str(len(names)), f"{sum(split.area(name) for name in names):.0f}", kinds])
    out.append(f"largest register groups, {top_groups} of {len(groups)}")
    out += table(["register", "bits", "um2", "function"], rows, [40, 6, 8, 30])
    out.append("")

    duplicated = sum(len(names) - 1 for names in split.duplicates)
    out.append(f"registers loading the same net on the same clock: {len(split.duplicates)} sets, {duplicated} extra flops")
    for names in sorted(split.duplicates, key=lambda names: (-len(names), names))[:10]:
        shown = " = ".join(names[:3]) + (f" and {len(names) - 3} more" if len(names) > 3 else "")
        out.append(f"  {shown}")
    out.append("")
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="synthesized netlist")
    parser.add_argument("--def", dest="defs", action="append", default=[], help="placed or routed DEF")
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--port-macro", action="append", default=[], help="macro whose pins count as ports")
    parser.add_argument("--top-groups", type=int, default=40)
    args = parser.parse_args()
    if not args.netlist and not args.defs:
        parser.error("give --netlist or --def")

    try:
        sizes, sites, directions, macro_class = read_lefs(args.lef)
        views = []
        if args.netlist:
            if not Path(args.netlist).is_file():
                raise SplitError(f"missing netlist {args.netlist}")
            views.append(("synthesized", read_verilog(args.netlist, directions)))
        for path in args.defs:
            if not Path(path).is_file():
                raise SplitError(f"missing DEF {path}")
            views.append((Path(path).stem, read_def(path, sites)))
        lines = []
        for label, design in views:
            split = Split(design, sizes, directions, macro_class, set(args.port_macro))
            lines += report(split, label, args.top_groups)
    except SplitError as error:
        print(f"area_split: {error}", file=sys.stderr)
        return 1
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
