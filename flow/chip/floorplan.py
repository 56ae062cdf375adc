import json
import math
import re
import sys
from pathlib import Path

import pads

# The east partitions stand one keep-out lower than the west ones, so the
# keep-out takes the northeast corner above u_part1 and no east column is
# needed. The spine is thus stepped: the east stretch (EAST_SPINE high, for
# the wires to the east partitions, the decimator and its SRAMs, and the
# output) and the west stretch, which is the keep-out's height taller.
CHANNEL = 40.0
EAST_SPINE = 170.0
KEEPOUT = 250.0
CORE_GAP = 35.0
BOND_PAD = 70.0
SEAL_RING = 70.0

# room along each spine edge that no SRAM takes
PIN_CLEARANCE = 20.0
WEST_RESERVE = 250.0
SRAM_SPACING = 10.0
# room in front of an SRAM's pins where another SRAM faces it
SRAM_ROOM = 30.0
# gap to the partition behind an SRAM, over the spacing of their edge metal
SRAM_STANDOFF = 2.0

# spine edge of each unit's SRAMs: south (MX, pins up) or north (R0)
SRAM_EDGE = {"u_capture": "MX", "u_dec8": "R0"}

# vertical TopMetal1 straps, a VDD and VSS pair a pitch
STRAP_WIDTH = 10.0
STRAP_SPACING = 5.0
STRAP_MARGIN = 5.0


def up(value, step):
    return round(math.ceil(round(value / step, 6)) * step, 3)


def down(value, step):
    return round(math.floor(round(value / step, 6)) * step, 3)


def outline(facts):
    site_width, row_height = facts["site"]
    partition = facts["masters"]["cwd_part"]
    width, height = partition["width"], partition["height"]

    columns = [0.0, up(width + CHANNEL, site_width)]
    core_width = up(columns[1] + width, site_width)
    east_rows = [0.0, up(height + EAST_SPINE, row_height)]
    core_height = up(east_rows[1] + height + KEEPOUT, row_height)
    west_rows = [0.0, round(core_height - height, 3)]

    margin = CORE_GAP + facts["pad_depth"] + BOND_PAD + SEAL_RING
    origin = (up(margin, site_width), up(margin, row_height))
    return {
        "origin": origin,
        "core": (core_width, core_height),
        "die": (up(2 * origin[0] + core_width, 1.0), up(2 * origin[1] + core_height, 1.0)),
        "partition": (width, height),
        "columns": columns,
        "rows": (west_rows, east_rows),
        # west and east stretches of the spine, as x1 y1 x2 y2 in the core
        "spines": ((0.0, height, columns[1], west_rows[1]), (columns[1], height, core_width, east_rows[1])),
        "keepout": (core_width - KEEPOUT, core_height - KEEPOUT, core_width, core_height),
    }


def strap_pitch(plan, site_width):
    # one pair centred in the column channel, the most pairs over the core,
    # and none astride a partition's edge
    width = plan["partition"][0]
    pair = 2 * STRAP_WIDTH + STRAP_SPACING
    channel = (width, plan["columns"][1])
    start = round((channel[0] + channel[1] - pair) / 2, 3)
    edges = [width, plan["columns"][1]]
    best = None
    pitch = up(50.0, site_width)
    while pitch <= 60.0:
        pairs = [start + k * pitch for k in range(-40, 60)]
        pairs = [x for x in pairs if 0.0 <= x and x + pair <= plan["core"][0]]
        astride = any(x - STRAP_MARGIN < edge < x + pair + STRAP_MARGIN for x in pairs for edge in edges)
        if not astride and (best is None or len(pairs) > best[0]):
            best = (len(pairs), pitch)
        pitch = round(pitch + site_width, 3)
    if best is None:
        raise SystemExit("floorplan: no TopMetal1 strap pitch keeps clear of the partitions' edges")
    pitch = best[1]
    # the grid's offset places the centre of a pair's first strap
    return pitch, round((start + STRAP_WIDTH / 2) % pitch, 3)


def owner(name):
    return re.split(r"[./]", name.lstrip("\\"))[0]


def partition_pin_span(facts):
    pins = facts["masters"]["cwd_part"]["pins"]
    edge = [box for box in pins if box[1] < 10.0]
    if not edge:
        raise SystemExit("floorplan: the partition abstract has no pins on its south edge")
    return min(box[0] for box in edge), max(box[2] for box in edge)


def free_spans(plan, facts, spine, column):
    # stretches of a spine edge that no partition pin and no mouth of the
    # column channel needs
    first, last = partition_pin_span(facts)
    width = plan["partition"][0]
    column_x = plan["columns"][column]
    taken = [(column_x + first - PIN_CLEARANCE, column_x + last + PIN_CLEARANCE),
             (width - SRAM_SPACING, plan["columns"][1] + SRAM_SPACING),
             (0.0, WEST_RESERVE)]
    spans = []
    start = spine[0]
    for low, high in sorted(taken):
        if low > start:
            spans.append((start, min(low, spine[2])))
        start = max(start, high)
    if start < spine[2]:
        spans.append((start, spine[2]))
    return [(low, high) for low, high in spans if high > low]


def overlaps(box, others):
    return any(box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3] for other in others)


def place_srams(plan, facts):
    # The SRAMs stand in the spine's west stretch, pins toward its middle,
    # clear of the partitions' pins, the channel's mouths and the link at
    # the west end, each on the edge that SRAM_EDGE gives and as far west as
    # it fits. The south edge stays free next to the east stretch, whose
    # height it shares: an SRAM there left the wires into the east stretch
    # only Metal5 above it.
    site_width = facts["site"][0]
    spine = plan["spines"][0]
    spans = free_spans(plan, facts, spine, 0)

    srams = [inst for inst in facts["instances"] if inst["master"].startswith("RM_IHPSG13_")]
    srams.sort(key=lambda inst: (-facts["masters"][inst["master"]]["height"], inst["name"]))

    placed = []
    boxes = []
    for inst in srams:
        master = facts["masters"][inst["master"]]
        width, height = master["width"], master["height"]
        orient = SRAM_EDGE.get(owner(inst["name"]))
        if orient is None:
            raise SystemExit(f"floorplan: no spine edge for {inst['name']}")
        if orient == "R0":
            y = down(spine[3] - height - SRAM_STANDOFF, 0.42)
            reach = (y - SRAM_ROOM, y + height)
        else:
            y = up(spine[1] + SRAM_STANDOFF, 0.42)
            reach = (y, y + height + SRAM_ROOM)
        found = None
        for low, high in spans:
            x = up(low, site_width)
            while found is None and x + width <= high:
                box = (x - SRAM_SPACING, reach[0], x + width + SRAM_SPACING, reach[1])
                if not overlaps(box, boxes):
                    found = (x, box)
                x = up(x + site_width, site_width)
        if found is None:
            raise SystemExit(f"floorplan: no room in the spine for {inst['name']}")
        boxes.append(found[1])
        placed.append((inst["name"], orient, found[0], y))
    return placed


def write_tcl(plan, facts, srams, folder):
    ox, oy = plan["origin"]
    core_width, core_height = plan["core"]
    die_width, die_height = plan["die"]
    width, height = plan["partition"]
    keepout = plan["keepout"]
    with open(folder / "floorplan_outline.tcl", "w") as out:
        out.write(f"set die_area {{0 0 {die_width:.3f} {die_height:.3f}}}\n")
        out.write(f"set core_area {{{ox:.3f} {oy:.3f} {ox + core_width:.3f} {oy + core_height:.3f}}}\n")
        out.write(f"set pad_depth {facts['pad_depth']:.3f}\n")
        out.write(f"set pad_offset {BOND_PAD + SEAL_RING:.3f}\n")
        out.write(f"set bond_depth {BOND_PAD:.3f}\n")
        out.write("set keepout {%.3f %.3f %.3f %.3f}\n" % (ox + keepout[0], oy + keepout[1], ox + keepout[2], oy + keepout[3]))
        strip = (plan["columns"][1], plan["rows"][1][1] + height, core_width, core_height)
        out.write("set northeast_strip {%.3f %.3f %.3f %.3f}\n" % (ox + strip[0], oy + strip[1], ox + strip[2], oy + strip[3]))
        for name, spine in zip(("spine_west", "spine_east"), plan["spines"]):
            out.write("set %s {%.3f %.3f %.3f %.3f}\n" % (name, ox + spine[0], oy + spine[1], ox + spine[2], oy + spine[3]))
        pitch, offset = strap_pitch(plan, facts["site"][0])
        out.write(f"set strap_pitch {pitch:.3f}\nset strap_offset {offset:.3f}\n")
        out.write(f"set strap_width {STRAP_WIDTH:.3f}\nset strap_spacing {STRAP_SPACING:.3f}\n")
        channel = (plan["columns"][0] + width, plan["columns"][1])
        out.write("set channel {%.3f %.3f %.3f %.3f}\n" % (ox + channel[0], oy, ox + channel[1], oy + core_height))

    partitions = sorted(inst["name"] for inst in facts["instances"] if inst["master"] == "cwd_part")
    if len(partitions) != 4:
        raise SystemExit(f"floorplan: expected four partitions, found {len(partitions)}")
    west_rows, east_rows = plan["rows"]
    slots = [
        (plan["columns"][0], west_rows[1], "R0"),
        (plan["columns"][1], east_rows[1], "R0"),
        (plan["columns"][0], west_rows[0], "MX"),
        (plan["columns"][1], east_rows[0], "MX"),
    ]
    with open(folder / "floorplan_macros.tcl", "w") as out:
        out.write("# partitions: north row upright, south row mirrored so that every port faces the spine\n")
        for name, (x, y, orient) in zip(partitions, slots):
            out.write(f"place_macro -macro_name {{{name}}} -location {{{ox + x:.3f} {oy + y:.3f}}} -orientation {orient} -exact\n")
        out.write("\n# SRAMs in the spine, pins facing its middle\n")
        for name, orient, x, y in srams:
            out.write(f"place_macro -macro_name {{{name}}} -location {{{ox + x:.3f} {oy + y:.3f}}} -orientation {orient} -exact\n")

    summary = {
        "die_um": plan["die"],
        "core_um": plan["core"],
        "core_origin_um": plan["origin"],
        "partition_um": plan["partition"],
        "partitions": {name: [ox + x, oy + y, orient] for name, (x, y, orient) in zip(partitions, slots)},
        "srams": {name: [ox + x, oy + y, orient] for name, orient, x, y in srams},
        "keepout_um": [ox + keepout[0], oy + keepout[1], ox + keepout[2], oy + keepout[3]],
    }
    return summary


def main():
    facts = {"instances": [], "masters": {}}
    for line in Path(sys.argv[1]).read_text().splitlines():
        entry = json.loads(line)
        if "instance" in entry:
            entry["name"] = entry.pop("instance")
            facts["instances"].append(entry)
        elif "master" in entry:
            facts["masters"][entry.pop("master")] = entry
        else:
            facts.update(entry)
    folder = Path(sys.argv[2])
    plan = outline(facts)
    srams = place_srams(plan, facts)
    summary = write_tcl(plan, facts, srams, folder)
    summary["pads"] = pads.write_tcl(plan, facts, folder / "floorplan_pads.tcl")
    (folder / "floorplan_plan.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(f"die {plan['die'][0]:.2f} x {plan['die'][1]:.2f} um, core {plan['core'][0]:.2f} x {plan['core'][1]:.2f} um")


if __name__ == "__main__":
    main()
