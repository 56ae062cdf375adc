#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

VOLTS = 1.2
GROUPS = ("clock", "registers", "combinational", "sram", "pads")
SCAN_PINS = {"SCD", "SCE"}
BUFFER = re.compile(r"^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)")
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK", "A_BIST_CLK", "B_BIST_CLK", "clk"}
BENCH_RANDOM = re.compile(r"^(grp_data|ref_data|cfg_wdata|cfg_addr)\[\d+\]$|^cfg_write$")

# Datapaths with the register banks that feed their multipliers and adders,
# and the registers whose loads take each bank's result. The datapath's
# logic counts as taken in the widest of those duties.
DATAPATHS = {
    **{f"canceller unit {unit}": [
        (f"u_cancel[{unit}].read_a", ["u_cancel_ctrl.use_weight", "u_cancel_ctrl.weight_load"]),
        (f"u_cancel[{unit}].read_b", ["u_cancel_ctrl.use_weight"]),
        (f"u_cancel[{unit}].ref_even", ["u_cancel_ctrl.acc_en", "u_cancel_ctrl.weight_load"]),
        (f"u_cancel[{unit}].ref_odd", ["u_cancel_ctrl.acc_en", "u_cancel_ctrl.weight_load"]),
        (f"u_cancel[{unit}].u_mul_even.k*", ["u_cancel_ctrl.acc_en", "u_cancel_ctrl.weight_load"]),
        (f"u_cancel[{unit}].u_mul_odd.k*", ["u_cancel_ctrl.acc_en", "u_cancel_ctrl.weight_load"]),
        (f"u_cancel[{unit}].step_*", ["u_cancel_ctrl.weight_load"]),
    ] for unit in (0, 1)},
    "halfbands": [
        ("u_hb.operand", ["u_hb.term_valid[4]"]),
        ("u_hb.operand_coef", ["u_hb.term_valid[4]"]),
        ("u_hb.u_mult_*", ["u_hb.term_valid[4]"]),
    ],
    "group weights": [
        ("u_weight.mult_*", ["u_weight.tag_valid[1]"]),
        ("u_weight.u_mult.*", ["u_weight.tag_valid[1]"]),
        ("u_weight.value", ["u_weight.value_valid"]),
    ],
}


def read_tsv(path):
    with open(path) as stream:
        return list(csv.DictReader(stream, delimiter="\t"))


def unit_of(name):
    """The first level of a hierarchical name, or None for a flat one."""
    depth = 0
    for index, char in enumerate(name):
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        elif char == "." and depth == 0:
            return name[:index]
    return None


def bank_of(name):
    stem = name.split("$_")[0]
    return re.sub(r"(\[\d+\])+$", "", stem)


class Level:
    def __init__(self, folder, top_unit):
        self.folder = Path(folder)
        self.top_unit = top_unit
        self.cells = {}
        for row in read_tsv(self.folder / "cells.tsv"):
            self.cells[row["instance"]] = {
                "master": row["master"],
                "internal": float(row["internal_w"]),
                "switching": float(row["switching_w"]),
                "leakage": float(row["leakage_w"]),
            }
        self.pins = defaultdict(dict)
        self.drivers = {}
        self.loads = defaultdict(list)
        for row in read_tsv(self.folder / "pins.tsv"):
            pin = {"net": row["net"], "direction": row["direction"], "density": float(row["density"]),
                   "duty": float(row["duty"]), "origin": row["origin"]}
            self.pins[row["instance"]][row["pin"]] = pin
            if row["direction"] == "output":
                self.drivers[row["net"]] = (row["instance"], row["pin"])
            else:
                self.loads[row["net"]].append((row["instance"], row["pin"]))
        self.ports = {row["port"]: row for row in read_tsv(self.folder / "ports.tsv")}
        for port, row in self.ports.items():
            if row["direction"] == "input":
                self.drivers[row["net"]] = (None, port)
            elif row["direction"] == "output":
                self.loads[row["net"]].append((None, port))
        self.caps = {row["net"]: (float(row["pin_f"]), float(row["wire_f"])) for row in read_tsv(self.folder / "nets.tsv")}
        self.classify()
        self.trace_clocks()
        self.attribute()

    def total(self, name):
        cell = self.cells[name]
        return cell["internal"] + cell["switching"] + cell["leakage"]

    def net_density(self, net):
        driver = self.drivers.get(net)
        if driver and driver[0] is not None:
            return self.pins[driver[0]][driver[1]]["density"]
        return max((self.pins[inst][pin]["density"] for inst, pin in self.loads.get(net, []) if inst), default=0.0)

    def classify(self):
        self.kind = {}
        for name, cell in self.cells.items():
            master = cell["master"]
            if master.startswith("RM_"):
                kind = "sram"
            elif master == "cwd_part":
                kind = "partition"
            elif master.startswith("sg13g2_IOPad"):
                kind = "pad"
            elif "slgcp" in master:
                kind = "gate"
            elif "CLK" in self.pins.get(name, {}):
                kind = "register"
            elif not self.pins.get(name):
                kind = "physical"
            else:
                kind = "logic"
            self.kind[name] = kind

    def trace_clocks(self):
        """Walk up from every clock sink through buffers, inverters, muxes and gates."""
        self.clock_cells = set()
        self.clock_root = {}
        self.gated = {}
        memo = {}

        def up(net):
            if net in memo:
                return memo[net]
            memo[net] = (net, False)
            inst, pin = self.drivers.get(net, (None, None))
            if inst is None:
                result = (pin or net, False)
            else:
                master = self.cells[inst]["master"]
                kind = self.kind[inst]
                own = self.pins[inst]
                if kind == "gate":
                    self.clock_cells.add(inst)
                    root, _ = up(own["CLK"]["net"])
                    result = (root, True)
                elif kind == "logic" and (BUFFER.match(master) or "mux2" in master):
                    self.clock_cells.add(inst)
                    density = own[pin]["density"]
                    inputs = [own[name] for name in ("A", "A0", "A1") if name in own]
                    chosen = min(inputs, key=lambda entry: abs(entry["density"] - density))
                    for entry in inputs:
                        if entry is not chosen:
                            up(entry["net"])
                    result = up(chosen["net"])
                else:
                    result = (f"{inst}/{pin}", False)
            memo[net] = result
            return result

        for name, pins in self.pins.items():
            kind = self.kind[name]
            for pin, entry in pins.items():
                if entry["direction"] == "input" and (pin in CLOCK_PINS and kind in ("register", "gate", "sram", "partition")):
                    root, gated = up(entry["net"])
                    self.clock_root[(name, pin)] = root
                    self.gated[(name, pin)] = gated
        self.clock_cells = {name for name in self.clock_cells if self.kind[name] == "logic"}

        # buffers hung on the tree for a clock that leaves the level
        front = list(self.clock_cells)
        while front:
            for entry in self.pins[front.pop()].values():
                if entry["direction"] != "output":
                    continue
                for load, _ in self.loads.get(entry["net"], []):
                    if load and load not in self.clock_cells and self.kind[load] == "logic" and BUFFER.match(self.cells[load]["master"]):
                        self.clock_cells.add(load)
                        front.append(load)
        self.root_density = {}
        for root in set(self.clock_root.values()):
            if "/" in root:
                inst, pin = root.rsplit("/", 1)
                self.root_density[root] = self.pins[inst][pin]["density"]
            else:
                net = self.ports[root]["net"] if root in self.ports else root
                self.root_density[root] = self.net_density(net)

    def named_unit(self, name):
        unit = unit_of(name)
        if unit:
            return unit
        if self.kind[name] == "register":
            return self.top_unit
        return None

    def attribute(self):
        """Share of each cell's power by unit."""
        self.share = {}
        for name in self.cells:
            unit = self.named_unit(name)
            if unit:
                self.share[name] = {unit: 1.0}

        # clock cells by the sinks below them
        below = {}

        def sinks(inst):
            if inst in below:
                return below[inst]
            below[inst] = {}
            counts = defaultdict(float)
            for pin, entry in self.pins[inst].items():
                if entry["direction"] != "output":
                    continue
                for load, load_pin in self.loads.get(entry["net"], []):
                    if load is None:
                        counts["ports"] += 1
                    elif load in self.clock_cells:
                        for unit, count in sinks(load).items():
                            counts[unit] += count
                    elif self.kind[load] == "partition":
                        counts["clock to the partitions"] += 1
                    elif self.named_unit(load):
                        counts[self.named_unit(load)] += 1
            below[inst] = dict(counts)
            return below[inst]

        for inst in self.clock_cells:
            counts = sinks(inst)
            whole = sum(counts.values())
            self.share[inst] = {unit: count / whole for unit, count in counts.items()} if whole else {"unattributed": 1.0}

        # other unnamed cells: forward to the first named cells that their
        # output reaches, else back to those that drive them
        forward, backward = {}, {}

        def blend(parts):
            total = defaultdict(float)
            parts = [part for part in parts if part]
            for part in parts:
                for unit, weight in part.items():
                    total[unit] += weight / len(parts)
            return dict(total)

        def ahead(inst):
            if inst in self.share:
                return self.share[inst]
            if inst in forward:
                return forward[inst]
            forward[inst] = {}
            parts = []
            for pin, entry in self.pins[inst].items():
                if entry["direction"] != "output":
                    continue
                for load, load_pin in self.loads.get(entry["net"], []):
                    if load is None or self.kind[load] == "partition" or load_pin in SCAN_PINS:
                        continue
                    parts.append(ahead(load))
            forward[inst] = blend(parts)
            return forward[inst]

        def behind(inst):
            if inst in self.share:
                return self.share[inst]
            if inst in backward:
                return backward[inst]
            backward[inst] = {}
            parts = []
            for pin, entry in self.pins[inst].items():
                if entry["direction"] != "input":
                    continue
                driver, _ = self.drivers.get(entry["net"], (None, None))
                if driver is not None and self.kind[driver] != "partition":
                    parts.append(behind(driver))
            backward[inst] = blend(parts)
            return backward[inst]

        sys.setrecursionlimit(1000000)
        self.rule = {}
        for name in self.cells:
            if name in self.share or self.kind[name] == "physical":
                continue
            share = ahead(name)
            self.rule[name] = "forward"
            if not share:
                share = behind(name)
                self.rule[name] = "backward"
            if not share:
                share = {"unattributed": 1.0}
                self.rule[name] = "none"
            self.share[name] = share

    def group_of(self, name):
        kind = self.kind[name]
        if kind == "gate" or name in self.clock_cells:
            return "clock"
        if kind == "register":
            return "registers"
        if kind == "sram":
            return "sram"
        if kind == "pad":
            return "pads"
        if kind == "partition":
            return "partition"
        return "combinational"

    def groups(self):
        table = defaultdict(lambda: defaultdict(float))
        for name, cell in self.cells.items():
            group = self.group_of(name)
            for part in ("internal", "switching", "leakage"):
                table[group][part] += cell[part]
        return table

    def clock_split(self):
        """Clock network power by cell kind, with the nets' switching split into wire and pins."""
        split = defaultdict(float)
        for name in self.clock_cells | {name for name, kind in self.kind.items() if kind == "gate"}:
            cell = self.cells[name]
            label = "clock gates" if self.kind[name] == "gate" else "clock buffers and inverters"
            split[label + ", internal and leakage"] += cell["internal"] + cell["leakage"]
            wire = pins = 0.0
            for entry in self.pins[name].values():
                if entry["direction"] == "output":
                    pin_f, wire_f = self.caps.get(entry["net"], (0.0, 0.0))
                    wire += wire_f
                    pins += pin_f
            if wire + pins > 0:
                split["clock nets, wire"] += cell["switching"] * wire / (wire + pins)
                split["clock nets, sink and buffer pins"] += cell["switching"] * pins / (wire + pins)
        return split

    def units(self):
        table = defaultdict(lambda: defaultdict(float))
        for name in self.cells:
            group = self.group_of(name)
            power = self.total(name)
            for unit, weight in self.share.get(name, {"unattributed": 1.0}).items():
                table[unit][group] += power * weight
        return table

    def banks(self):
        found = defaultdict(list)
        for name, kind in self.kind.items():
            if kind == "register":
                found[bank_of(name)].append(name)
        rows = []
        for bank, bits in found.items():
            roots = {self.clock_root.get((bit, "CLK")) for bit in bits}
            root = sorted(roots, key=str)[0]
            frequency = self.root_density[root] / 2
            q = [self.pins[bit]["Q"]["density"] / frequency for bit in bits if "Q" in self.pins[bit]]
            clk = [self.pins[bit]["CLK"]["density"] / (2 * frequency) for bit in bits]
            gated = any(self.gated.get((bit, "CLK")) for bit in bits)
            enabled = any("$_DFFE_" in bit or "$_SDFFE" in bit or "$_SDFFCE" in bit for bit in bits)
            service = " and ".join(word for word, flag in (("clock gate", gated), ("enable", enabled)) if flag) or "free-running"
            rows.append({
                "bank": bank,
                "unit": unit_of(bit := bits[0]) or self.top_unit,
                "bits": len(bits),
                "power_mw": sum(self.total(bit) for bit in bits) * 1e3,
                "q_toggle_mean": sum(q) / len(q) if q else 0.0,
                "q_toggle_max": max(q) if q else 0.0,
                "clock_duty": sum(clk) / len(clk),
                "service": service,
                "clock": root,
            })
        return sorted(rows, key=lambda row: -row["power_mw"])

    def bank_rate(self, pattern):
        """Mean Q toggles per cycle over the banks that match, and their bits."""
        regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
        bits = [name for name, kind in self.kind.items() if kind == "register" and regex.match(bank_of(name))]
        if not bits:
            return None, [], []
        rates = [self.pins[bit]["Q"]["density"] / (self.root_density[self.clock_root[(bit, "CLK")]] / 2) for bit in bits]
        return sum(rates) / len(rates), bits, rates

    def register(self, name):
        return next(cell for cell, kind in self.kind.items() if kind == "register" and cell.split("$_")[0] == name)

    def cone(self, sources):
        """Unnamed and named logic cells reached from the given nets before any register or macro."""
        seen, front = set(), list(sources)
        nets = set(front)
        while front:
            net = front.pop()
            for load, _ in self.loads.get(net, []):
                if load is None or load in seen or self.kind[load] != "logic" or load in self.clock_cells:
                    continue
                seen.add(load)
                for entry in self.pins[load].values():
                    if entry["direction"] == "output" and entry["net"] not in nets:
                        nets.add(entry["net"])
                        front.append(entry["net"])
        return seen, nets


def clock_pin_energies(liberty, pin):
    """{condition: rise energy in pJ} of a macro clock pin's internal power."""
    text = Path(liberty).read_text()
    start = re.search(r"pin\s*\(\s*%s\s*\)" % re.escape(pin), text)
    block = text[start.end():]
    block = block[:re.search(r"\n\s*(pin|bus)\s*\(", block).start()]
    energies = {}
    for when, body in re.findall(r'internal_power\s*\(\s*\)\s*\{\s*when\s*:\s*"([^"]*)"\s*;(.*?)\n\s*\}\s*\n', block, re.S):
        value = re.search(r'rise_power\s*\(\s*"?scalar"?\s*\)\s*\{\s*values\s*\(\s*"?([-\d.eE]+)', body)
        energies[re.sub(r"\s+", "", when)] = float(value[1]) if value else 0.0
    return energies


def probability(when, duty):
    result = 1.0
    for term in when.split("&"):
        term = term.strip()
        name = term.lstrip("!").strip()
        result *= (1 - duty[name]) if term.startswith("!") else duty[name]
    return result


def sram_rows(level, liberties):
    rows = []
    for name, kind in sorted(level.kind.items()):
        if kind != "sram":
            continue
        master = level.cells[name]["master"]
        liberty = next(path for path in liberties if Path(path).name.startswith(master))
        pins = level.pins[name]
        frequency = pins["A_CLK"]["density"] / 2
        row = {"sram": name, "master": master, "power_mw": level.total(name) * 1e3, "ports": {}}
        for port in ("A", "B"):
            if f"{port}_CLK" not in pins:
                continue
            duty = {f"{port}_{signal}": pins[f"{port}_{signal}"]["duty"] for signal in ("MEN", "WEN", "REN")}
            energies = clock_pin_energies(liberty, f"{port}_CLK")
            independent = sum(probability(when, duty) * energy for when, energy in energies.items())
            exclusive = (duty[f"{port}_REN"] * energies[f"{port}_MEN&!{port}_WEN&{port}_REN"]
                         + duty[f"{port}_WEN"] * energies[f"{port}_MEN&{port}_WEN&!{port}_REN"])
            row["ports"][port] = {
                "men": duty[f"{port}_MEN"], "wen": duty[f"{port}_WEN"], "ren": duty[f"{port}_REN"],
                "clock_mw_independent": independent * frequency * 1e-12 * 1e3,
                "clock_mw_exclusive": exclusive * frequency * 1e-12 * 1e3,
            }
        rows.append(row)
    return rows


def frame_cycles(level, valid_pin):
    inst, pin = valid_pin
    if inst is None:
        net = level.ports[pin]["net"]
        density = level.net_density(net)
    else:
        density = level.pins[inst][pin]["density"]
    clock = max(level.root_density.values())
    return clock / density if density else float("inf")


def quiet_sets(level):
    """Pins to hold still: the first stage behind the inputs that the bench
    randomizes, and then also the free-running registers that copy them."""
    ports = [port for port in level.ports if BENCH_RANDOM.match(port)]
    first_cells, first_nets = level.cone([level.ports[port]["net"] for port in ports])
    first = set()
    behind = set()
    for net in first_nets:
        for load, pin in level.loads.get(net, []):
            if load is None:
                continue
            first.add(f"{load}/{pin}")
            if level.kind[load] == "register" and pin == "D" and "$_DFF_" in load:
                behind.add(load)
    for cell in first_cells:
        for pin, entry in level.pins[cell].items():
            first.add(f"{cell}/{pin}")
    second = set(first)
    copies_cells, copies_nets = level.cone([level.pins[reg]["Q"]["net"] for reg in behind])
    for reg in behind:
        second.add(f"{reg}/Q")
    for net in copies_nets:
        for load, pin in level.loads.get(net, []):
            if load is not None:
                second.add(f"{load}/{pin}")
    for cell in copies_cells:
        for pin in level.pins[cell]:
            second.add(f"{cell}/{pin}")
    return ports, first, second, sorted(behind)


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def quiet_total(folder):
    return sum(float(row["internal_w"]) + float(row["switching_w"]) + float(row["leakage_w"])
               for row in read_tsv(Path(folder) / "cells.tsv"))


def report(args):
    out = Path(args.out)
    part = Level(args.part, "cwd_part")
    chip = Level(args.chip, "spine return registers")
    part_signoff = json.loads(Path(args.part_report).read_text())["figures"]["power_mw"]
    chip_signoff = json.loads(Path(args.chip_report).read_text())["figures"]["power_mw"]
    text = []

    # groups
    part_groups = part.groups()
    chip_groups = chip.groups()
    part_total = sum(sum(parts.values()) for parts in part_groups.values())
    chip_own = sum(sum(parts.values()) for group, parts in chip_groups.items() if group != "partition")
    rows = []
    for group in GROUPS:
        own = part_groups.get(group, {})
        top = chip_groups.get(group, {})
        part_mw = sum(own.values()) * 1e3
        top_mw = sum(top.values()) * 1e3
        rows.append([group, f"{own.get('internal', 0) * 1e3:.3f}", f"{own.get('switching', 0) * 1e3:.3f}",
                     f"{own.get('leakage', 0) * 1e3:.4f}", f"{part_mw:.3f}", f"{100 * part_mw / (part_total * 1e3):.1f}",
                     f"{top_mw:.3f}", f"{top_mw + 4 * part_mw:.3f}"])
    chip_total = chip_own + 4 * part_total
    rows.append(["total", "", "", "", f"{part_total * 1e3:.3f}", "100.0", f"{chip_own * 1e3:.3f}", f"{chip_total * 1e3:.3f}"])
    rows.append(["sign-off", "", "", "", f"{part_signoff:.3f}", "", f"{chip_signoff - 4 * part_signoff:.3f}", f"{chip_signoff:.3f}"])
    rows.append(["difference %", "", "", "", f"{100 * (part_total * 1e3 / part_signoff - 1):+.4f}", "",
                 f"{100 * (chip_own * 1e3 / (chip_signoff - 4 * part_signoff) - 1):+.4f}",
                 f"{100 * (chip_total * 1e3 / chip_signoff - 1):+.4f}"])
    text.append("groups, mW: partition (internal, switching, leakage, total, share), top's own cells, chip")
    text.append(table(["group", "internal", "switching", "leakage", "partition", "%", "top own", "chip"], rows))

    for name, level in (("partition", part), ("top", chip)):
        split = level.clock_split()
        text.append(f"\nclock network of the {name}, mW")
        text.append(table(["part", "mW"], [[key, f"{value * 1e3:.3f}"] for key, value in sorted(split.items())]))
        roots = defaultdict(int)
        for root in level.clock_root.values():
            roots[root] += 1
        text.append(f"clock sinks by root: " + ", ".join(f"{root} {count} at {level.root_density[root] / 2e6:.3f} MHz"
                                                         for root, count in sorted(roots.items())))
        rules = defaultdict(float)
        counts = defaultdict(int)
        for cell, rule in level.rule.items():
            rules[rule] += level.total(cell)
            counts[rule] += 1
        text.append("unnamed cells by attribution rule: " + ", ".join(f"{rule} {counts[rule]} cells {rules[rule] * 1e3:.3f} mW"
                                                                     for rule in sorted(rules)))

    # units
    for name, level, total in (("partition", part, part_total), ("top", chip, chip_own)):
        units = level.units()
        rows = []
        for unit, groups in sorted(units.items(), key=lambda item: -sum(item[1].values())):
            whole = sum(value for group, value in groups.items() if group != "partition")
            if whole < 1e-9:
                continue
            rows.append([unit] + [f"{groups.get(group, 0) * 1e3:.3f}" for group in GROUPS]
                        + [f"{whole * 1e3:.3f}", f"{100 * whole / total:.1f}"])
        if level is chip:
            rows.append(["4 x cwd_part"] + [f"{4 * sum(part_groups.get(group, {}).values()) * 1e3:.3f}" for group in GROUPS]
                        + [f"{4 * part_total * 1e3:.3f}", ""])
            rows.append(["chip"] + [f"{(sum(chip_groups.get(group, {}).values()) + 4 * sum(part_groups.get(group, {}).values())) * 1e3:.3f}"
                                    for group in GROUPS] + [f"{chip_total * 1e3:.3f}", ""])
        text.append(f"\nunits of the {name}, mW")
        text.append(table(["unit", *GROUPS, "total", "%"], rows))

    # banks
    banks_path = out / "banks.tsv"
    with open(banks_path, "w") as stream:
        stream.write("level\tbank\tunit\tbits\tpower_mw\tq_toggles_per_cycle_mean\tq_toggles_per_cycle_max\tclock_duty\tservice\tclock_root\n")
        for name, level in (("cwd_part", part), ("cwd_chip", chip)):
            for row in level.banks():
                stream.write(f"{name}\t{row['bank']}\t{row['unit']}\t{row['bits']}\t{row['power_mw']:.4f}\t"
                             f"{row['q_toggle_mean']:.4f}\t{row['q_toggle_max']:.4f}\t{row['clock_duty']:.4f}\t"
                             f"{row['service']}\t{row['clock']}\n")
    for name, level in (("partition", part), ("top", chip)):
        rows = [[row["bank"], row["bits"], f"{row['power_mw']:.3f}", f"{row['q_toggle_mean']:.3f}", f"{row['q_toggle_max']:.3f}",
                 f"{row['clock_duty']:.3f}", row["service"]] for row in level.banks()[:args.banks]]
        text.append(f"\nregister banks of the {name} by power")
        text.append(table(["bank", "bits", "mW", "Q mean", "Q max", "clock", "service"], rows))
        services = defaultdict(lambda: [0, 0.0])
        for row in level.banks():
            services[row["service"]][0] += row["bits"]
            services[row["service"]][1] += row["power_mw"]
        text.append("by service: " + ", ".join(f"{service} {bits} bits {power:.3f} mW" for service, (bits, power) in sorted(services.items())))

    # SRAMs
    part_frame = frame_cycles(part, (None, "grp_valid"))
    chip_frame = frame_cycles(chip, ("u_part0", "grp_valid"))
    text.append(f"\nframes: partition bench one beat every {part_frame:.2f} cycles, chip workload every {chip_frame:.2f} cycles")
    rows = []
    for name, level, frame in (("cwd_part", part, part_frame), ("cwd_chip", chip, chip_frame)):
        for row in sram_rows(level, args.sram_lib):
            for port, duties in row["ports"].items():
                rows.append([f"{name} {row['sram']}", port, f"{duties['men']:.3f}", f"{duties['ren']:.3f}", f"{duties['wen']:.3f}",
                             f"{duties['ren'] * frame:.1f}", f"{duties['wen'] * frame:.1f}",
                             f"{duties['clock_mw_independent']:.3f}", f"{duties['clock_mw_exclusive']:.3f}", f"{row['power_mw']:.3f}"])
    text.append("SRAM duties, accesses a frame, clock-pin power with independent and with exclusive enables, total power (mW)")
    text.append(table(["sram", "port", "MEN", "REN", "WEN", "reads/frame", "writes/frame", "clock indep", "clock excl", "power"], rows))

    # operands
    rows, paths = [], []
    for path, banks in DATAPATHS.items():
        sources, widest = [], 0.0
        for pattern, takes in banks:
            rate, bits, _ = part.bank_rate(pattern)
            taken = sum(part.pins[part.register(name)]["Q"]["duty"] for name in takes)
            widest = max(widest, taken)
            sources += [part.pins[bit]["Q"]["net"] for bit in bits]
            rows.append([pattern, len(bits), f"{rate:.3f}", " + ".join(name.split(".")[-1] for name in takes), f"{taken:.3f}",
                         f"{max(0.0, rate - taken):.3f}"])
        cells, _ = part.cone(sources)
        cone = sum(part.total(cell) for cell in cells) * 1e3
        paths.append([path, len(cells), f"{cone:.3f}", f"{widest:.3f}", f"{cone * (1 - widest):.3f}"])
    text.append("\noperand banks: Q toggles a cycle, duty of the registers that take the result, and the toggles a cycle "
                "that must fall outside those cycles")
    text.append(table(["operands", "bits", "Q rate", "taken by", "duty", "outside"], rows))
    text.append("datapath logic between those banks and the next registers (mW), and its part outside the taken cycles "
                "if toggles fell evenly over the cycles")
    text.append(table(["datapath", "cells", "logic mW", "taken duty", "outside mW"], paths))

    # spine inputs
    rows = []
    for bus in ("grp_data", "ref_data", "cfg_wdata"):
        rates = [part.net_density(row["net"]) for port, row in part.ports.items() if port.startswith(bus + "[")]
        rows.append(["partition bench", bus, len(rates), f"{sum(rates) / len(rates) / (max(part.root_density.values()) / 2):.4f}"])
    for instance in ("u_part0", "u_part1", "u_part2", "u_part3"):
        for bus in ("grp_data", "ref_data", "cfg_wdata"):
            rates = [entry["density"] for pin, entry in chip.pins[instance].items() if pin.startswith(bus + "[")]
            rows.append(["chip workload", f"{instance} {bus}", len(rates),
                         f"{sum(rates) / len(rates) / (max(chip.root_density.values()) / 2):.4f}"])
    text.append("\npartition inputs: toggles a cycle per bit")
    text.append(table(["run", "bus", "bits", "toggles"], rows))

    ports, first, second, copies = quiet_sets(part)
    port_mw = 0.0
    for port in ports:
        net = part.ports[port]["net"]
        pin_f, wire_f = part.caps.get(net, (0.0, 0.0))
        port_mw += 0.5 * (pin_f + wire_f) * VOLTS ** 2 * part.net_density(net) * 1e3
    first_mw = quiet_total(args.part_quiet_first) * 1e3
    second_mw = quiet_total(args.part_quiet_second) * 1e3
    text.append(f"\ninput toggling of the partition bench ({len(ports)} ports: grp_data, ref_data, cfg_wdata, cfg_addr, cfg_write)")
    text.append(table(["case", "mW"], [
        ["port nets' switching, outside the partition's figure", f"{port_mw:.3f}"],
        ["partition as run", f"{part_total * 1e3:.3f}"],
        [f"first stage held still ({len(first)} pins)", f"{first_mw:.3f}"],
        ["share of the first stage", f"{part_total * 1e3 - first_mw:.3f}"],
        [f"and the {len(copies)} free-running copies behind it held ({len(second)} pins)", f"{second_mw:.3f}"],
        ["share of the copies and their cone", f"{first_mw - second_mw:.3f}"],
    ]))
    text.append("free-running registers loaded from those inputs: " + ", ".join(sorted({bank_of(name) for name in copies})))

    (out / "breakdown.txt").write_text("\n".join(text) + "\n")
    print("\n".join(text))


def quiet(args):
    level = Level(args.part, "cwd_part")
    ports, first, second, _ = quiet_sets(level)

    def duty(name):
        if "/" not in name:
            inst, pin = level.loads[level.ports[name]["net"]][0]
            return level.pins[inst][pin]["duty"]
        inst, pin = name.rsplit("/", 1)
        return level.pins[inst][pin]["duty"]

    for path, names in ((args.first, first), (args.second, second)):
        Path(path).write_text("".join(f"{name}\t{duty(name)}\n" for name in sorted(names) + ports))


def main():
    parser = argparse.ArgumentParser(description="power of a sign-off run by group, unit, register bank and SRAM")
    commands = parser.add_subparsers(dest="command", required=True)
    held = commands.add_parser("quiet", help="pin lists for the runs with the bench's random inputs held still")
    held.add_argument("--part", required=True)
    held.add_argument("--first", required=True)
    held.add_argument("--second", required=True)
    whole = commands.add_parser("report", help="tables from both levels' dumps")
    whole.add_argument("--part", required=True)
    whole.add_argument("--chip", required=True)
    whole.add_argument("--part-quiet-first", required=True)
    whole.add_argument("--part-quiet-second", required=True)
    whole.add_argument("--part-report", required=True)
    whole.add_argument("--chip-report", required=True)
    whole.add_argument("--sram-lib", nargs="+", required=True)
    whole.add_argument("--banks", type=int, default=40)
    whole.add_argument("--out", required=True)
    args = parser.parse_args()
    quiet(args) if args.command == "quiet" else report(args)


if __name__ == "__main__":
    main()
