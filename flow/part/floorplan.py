#!/usr/bin/env python3
import json
import math
import re
import sys
from pathlib import Path

facts = json.loads(Path(sys.argv[1]).read_text())
out = Path(sys.argv[2])
site_width, row_height = facts["site"]


def snap(value, step):
    return round(math.floor(value / step + 1e-6) * step, 3)


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-6) * step, 3)


# outline: cells after the scan swap and SRAMs at the starting utilization,
# about as wide as high, so that the chip's stepped spine keeps its die
# near-square
macro_area = sum(m["width"] * m["height"] for m in facts["macros"])
core_area = (facts["cell_area"] + macro_area) / (facts["utilization"] / 100.0)
core_width = snap_up(math.sqrt(core_area / facts["aspect"]), site_width)
core_height = snap_up(core_area / core_width, row_height)
print(f"floorplan.py: core {core_width:.2f} x {core_height:.2f} um, starting utilization "
      f"{100.0 * (facts['cell_area'] + macro_area) / (core_width * core_height):.1f}%")

# die margin: the chip's channels give the room for its wires, so the
# partition keeps only enough for its edge pins and the grid's ends
margin_x = 16 * site_width
margin_y = 2 * row_height
core = (margin_x, margin_y, margin_x + core_width, margin_y + core_height)
die = (0.0, 0.0, core[2] + margin_x, core[3] + margin_y)

# macros: the weight SRAMs on the spine edge and the far edge, the history
# SRAM on the west edge beside the halfband engine; pin edges face the logic
weights = sorted((m for m in facts["macros"] if "_2P_" in m["master"]), key=lambda m: m["name"])
histories = [m for m in facts["macros"] if "_1P_" in m["master"]]
if len(weights) not in (1, 2, 3) or len(histories) != 1:
    sys.exit(f"floorplan.py: expected 1 to 3 weight SRAMs and one history SRAM, found {len(weights)} and {len(histories)}")

placed = []
south, north = weights[0], weights[1] if len(weights) > 1 else None
south_x = snap(core[2] - south["width"], site_width)
placed.append((south, south_x, core[1], "MX"))
if north:
    y = snap(core[3] - north["height"] - core[1], row_height) + core[1]
    placed.append((north, south_x, y, "R0"))
if len(weights) == 3:
    middle = weights[2]
    y = snap((core[1] + core[3] - middle["height"]) / 2 - core[1], row_height) + core[1]
    placed.append((middle, south_x, y, "R0"))

history = histories[0]
y = snap(0.42 * core_height, row_height) + core[1]
placed.append((history, core[0], y, "R0"))

# halos: a wide channel in front of the pin edge, narrower on the others
pin_channel = 30.0
side_channel = 15.0
blockages = []
for macro, x, y, orient in placed:
    x0, y0, x1, y1 = x, y, x + macro["width"], y + macro["height"]
    pins_up = orient == "MX"
    below = side_channel if pins_up else pin_channel
    above = pin_channel if pins_up else side_channel
    blockages.append((max(core[0], x0 - side_channel), max(core[1], y0 - below),
                      min(core[2], x1 + side_channel), min(core[3], y1 + above)))

# ports on the spine edge, west of the south weight SRAM, in data-flow order
order = ["grp_valid", "grp_data", "ref_valid", "ref_data", "grp_ready", "cfg_", "rst_n", "clk",
         "test_mode", "scan_", "bist_", "pb_valid", "pb_data"]


def rank(port):
    name = port["name"]
    match = re.match(r"(.*)\[(\d+)\]$", name)
    base, bit = (match[1], int(match[2])) if match else (name, 0)
    group = next((i for i, prefix in enumerate(order) if base.startswith(prefix)), len(order))
    return (group, base, bit)


# Pins stand two Metal4 tracks apart, or on every track where a narrow
# outline (fewer canceller units) leaves too little of the edge.
ports = sorted(facts["ports"], key=rank)
span_start = core[0] + side_channel
span_end = south_x - 2 * side_channel
for pin_pitch in (2 * site_width, site_width):
    needed = pin_pitch * (len(ports) - 1)
    if needed <= span_end - span_start:
        break
else:
    sys.exit(f"floorplan.py: {len(ports)} ports need {needed:.1f} um, the spine edge has {span_end - span_start:.1f} um")
first = snap(span_start + (span_end - span_start - needed) / 2, site_width)

with open(out / "floorplan_outline.tcl", "w") as tcl:
    tcl.write(f"initialize_floorplan -die_area {{{die[0]} {die[1]} {die[2]:.3f} {die[3]:.3f}}} "
              f"-core_area {{{core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}}} -site CoreSite\n")

with open(out / "floorplan_placement.tcl", "w") as tcl:
    tcl.write("set block [ord::get_db_block]\nset dbu [$block getDefUnits]\n")
    for macro, mx, my, orient in placed:
        tcl.write(f"place_macro -macro_name {{{macro['name']}}} -location {{{mx:.3f} {my:.3f}}} -orientation {orient} -exact\n")
    for x0, y0, x1, y1 in blockages:
        tcl.write(f"odb::dbBlockage_create $block [expr {{round({x0:.3f} * $dbu)}}] [expr {{round({y0:.3f} * $dbu)}}] "
                  f"[expr {{round({x1:.3f} * $dbu)}}] [expr {{round({y1:.3f} * $dbu)}}]\n")
    for index, port in enumerate(ports):
        tcl.write(f"place_pin -pin_name {{{port['name']}}} -layer Metal4 "
                  f"-location {{{first + index * pin_pitch:.3f} 0.0}} -force_to_die_boundary\n")

summary = {
    "cell_area_um2": round(facts["cell_area"]),
    "macro_area_um2": round(macro_area),
    "utilization_pct": round(100.0 * (facts["cell_area"] + macro_area) / (core_width * core_height), 1),
    "core_um": [round(core_width, 2), round(core_height, 2)],
    "die_um": [round(die[2], 2), round(die[3], 2)],
    "macros": [{"name": m["name"], "x": px, "y": py, "orientation": o} for m, px, py, o in placed],
    "ports": len(ports),
    "pin_pitch_um": pin_pitch,
    "port_span_um": [round(first, 2), round(first + needed, 2)],
}
(out / "floorplan.json").write_text(json.dumps(summary, indent=1) + "\n")
print(json.dumps(summary))
