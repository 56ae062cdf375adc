import re

# a gap for an I/O filler on each side of a supply pad, since some of the
# kit's supply pads break its rules where they abut another pad
SUPPLY_GAP = 10.0

SUPPLIES = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}

SIDE_OF_PREFIX = [("link_", "WEST"), ("out_", "EAST"), ("ring_", "NORTH"), ("", "SOUTH")]

# pad order along each side, south to north or west to east. Each group is
# centred at its anchor, which is the spine's west or east stretch for the
# link and output clocks,
# the middle of the side for the supply pairs, and the southeast partition
# for the second south pair. The east side's core supply pair stands just
# north of out_clk, which the east stretch of the spine holds about 130 um
# below the side's middle, so that the pair's centre comes close to the
# middle of the side, as the specification's pad plan asks.
GROUPS = {
    "WEST": [
        (["link_rst_n", "link_data[0:6]", "IOVSS", "VSS", "link_clk", "VDD", "IOVDD", "link_frame", "link_data[7:13]"],
         ["link_clk"], "west_spine"),
    ],
    "EAST": [
        (["out_data[0:3]", "IOVSS", "out_clk", "VSS", "VDD", "IOVDD", "out_frame", "out_data[4:7]"],
         ["out_clk"], "east_spine"),
    ],
    "NORTH": [
        (["IOVSS", "ring_rst_n", "ring_clk", "ring_frame_in", "ring_data_in", "ring_frame_out", "ring_data_out",
          "VSS", "VDD", "IOVDD"],
         ["VSS", "VDD"], "middle"),
    ],
    "SOUTH": [
        (["IOVSS", "test_mode", "scan_en", "rst_n", "clk", "VSS", "VDD", "IOVDD"], ["VSS", "VDD"], "middle"),
        (["VSS", "VDD"], ["VSS", "VDD"], "southeast"),
    ],
}

SIDE_WORDS = {"north": "NORTH", "south": "SOUTH", "east": "EAST", "west": "WEST"}


def expand(token):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", token)
    if not match:
        return [token]
    name, first, last = match[1], int(match[2]), int(match[3])
    step = 1 if last >= first else -1
    return [f"{name}[{index}]" for index in range(first, last + step, step)]


def side_of_port(port):
    return next(side for prefix, side in SIDE_OF_PREFIX if port.startswith(prefix))


def collect(facts):
    # signal pads by their port, supply pads by kind and by the side their name gives
    signals = {}
    supplies = {}
    for inst in facts["instances"]:
        if not inst["master"].startswith("sg13g2_IOPad"):
            continue
        kind = SUPPLIES.get(inst["master"])
        if kind is None:
            if not inst["pad_net"]:
                raise SystemExit(f"pads: {inst['name']} has no port on its pad pin")
            signals[inst["pad_net"]] = inst
            continue
        words = [side for word, side in SIDE_WORDS.items() if word in inst["name"].lower()]
        if len(words) != 1:
            raise SystemExit(f"pads: the supply pad {inst['name']} does not name one side")
        supplies.setdefault((words[0], kind), []).append(inst)
    for found in supplies.values():
        found.sort(key=lambda inst: inst["name"])
    return signals, supplies


def anchors(plan, facts):
    ox, oy = plan["origin"]
    width, height = plan["partition"]
    west, east = plan["spines"]
    return {
        "west_spine": oy + (west[1] + west[3]) / 2,
        "east_spine": oy + (east[1] + east[3]) / 2,
        "middle": plan["die"][0] / 2,
        "southeast": ox + plan["columns"][1] + width / 2,
    }


def write_tcl(plan, facts, path):
    signals, supplies = collect(facts)
    targets = anchors(plan, facts)
    length = {"NORTH": plan["die"][0], "SOUTH": plan["die"][0], "EAST": plan["die"][1], "WEST": plan["die"][1]}
    ring_start = facts["pad_depth"] + 70.0 + 70.0

    used = set()
    placed = {}
    lines = []
    for side, groups in GROUPS.items():
        taken = {}
        rows = []
        for tokens, anchor, target in groups:
            members = []
            for token in tokens:
                for name in expand(token):
                    if name in SUPPLIES.values():
                        index = taken.get(name, 0)
                        found = supplies.get((side, name), [])
                        if index >= len(found):
                            raise SystemExit(f"pads: no {name} pad left for the {side.lower()} side")
                        taken[name] = index + 1
                        members.append((name, found[index], True))
                    else:
                        if name not in signals:
                            raise SystemExit(f"pads: no pad for the port {name}")
                        if side_of_port(name) != side:
                            raise SystemExit(f"pads: {name} belongs on the {side_of_port(name).lower()} side")
                        members.append((name, signals[name], False))

            position = 0.0
            offsets = []
            for index, (name, inst, supply) in enumerate(members):
                width = facts["masters"][inst["master"]]["width"]
                before = supply or (index > 0 and members[index - 1][2])
                if index > 0 and before:
                    position += SUPPLY_GAP
                offsets.append((name, inst, position, width))
                position += width
            ends = [(offset, offset + width) for name, inst, offset, width in offsets if name in anchor]
            centre = (min(low for low, high in ends) + max(high for low, high in ends)) / 2
            shift = round(targets[target] - centre)
            rows.extend((name, inst, offset + shift, width) for name, inst, offset, width in offsets)

        rows.sort(key=lambda row: row[2])
        low, high = ring_start, length[side] - ring_start
        for (name, inst, offset, width), following in zip(rows, rows[1:] + [None]):
            if offset < low or offset + width > high:
                raise SystemExit(f"pads: {name} falls outside the {side.lower()} pad row")
            if following and following[2] < offset + width:
                raise SystemExit(f"pads: {name} and {following[0]} overlap on the {side.lower()} side")
        lines.append(f"\n# {side.lower()}")
        for name, inst, offset, width in rows:
            lines.append(f"place_pad -row IO_{side} -location {offset:.1f} {{{inst['name']}}}")
            placed[inst["name"]] = [side, name, offset]
            used.add(inst["name"])

    left = [inst["name"] for inst in facts["instances"] if inst["master"].startswith("sg13g2_IOPad") and inst["name"] not in used]
    if left:
        raise SystemExit(f"pads: no place for {', '.join(left)}")
    with open(path, "w") as out:
        out.write("\n".join(lines).lstrip() + "\n")
    return placed
