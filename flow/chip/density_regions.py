"""Density of every layer that the kit's density rules name, on a chip GDS,
split by region of the floorplan.

This is a measurement for choosing the fill, not a check: the verdict on the
density rules is the sign-off command's DRC. The figures follow the kit's
density deck as it is written: Activ counts drawn, fill and mask shapes,
GatPoly drawn and fill, each metal drawn and fill less its slits; the chip
area is the prBoundary shape, else the seal ring's boundary, else the
layout's extent; windows of 800 um step by 400 um from the chip's lower-left
corner, with one more row and column ending on the top and right edges.

Every figure is summed from pieces: each piece is one region of the
floorplan within one cell of the grid that the window edges draw, so the
global figures, the windows and the regions come from the same areas.
"""
import argparse
import hashlib
import json
import multiprocessing
import os
import re
from pathlib import Path

import klayout.db as db

PARTITION = "cwd_part"
SRAM_PREFIX = "RM_IHPSG13_"
RING_PREFIXES = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad_")
# the fill's frame: inside the seal ring, whose inner edge lies within 60 um of the die's
SEAL_UM = 60.0

# layer: (GDS number, datatypes added, datatypes taken away), as the deck derives them
LAYERS = {
    "Activ": (1, (0, 22, 20), ()),
    "GatPoly": (5, (0, 22), ()),
    "Metal1": (8, (0, 22), (24,)),
    "Metal2": (10, (0, 22), (24,)),
    "Metal3": (30, (0, 22), (24,)),
    "Metal4": (50, (0, 22), (24,)),
    "Metal5": (67, (0, 22), (24,)),
    "TopMetal1": (126, (0, 22), (24,)),
    "TopMetal2": (134, (0, 22), (24,)),
}
FILL_DATATYPE = 22
PRBOUNDARY = (189, 0)
EDGESEAL = (39, 4)

# rule name, layer, kind, key of the minimum, key of the maximum in the kit's values
GLOBAL_RULES = [("AFil.g / AFil.g1", "Activ", "AFil_g", "AFil_g1"), ("GFil.g", "GatPoly", "GFil_g", None),
                ("M1.j / M1.k", "Metal1", "M1_j", "M1_k")] + \
               [(f"M{n}.j / M{n}.k", f"Metal{n}", "Mn_j", "Mn_k") for n in range(2, 6)] + \
               [("TM1.c / TM1.d", "TopMetal1", "TM1_c", "TM1_d"), ("TM2.c / TM2.d", "TopMetal2", "TM2_c", "TM2_d")]
WINDOW_RULES = [("AFil.g2 / AFil.g3", "Activ", "AFil_g2", "AFil_g3", "AFil_g_w")] + \
               [(f"M{n}Fil.h / M{n}Fil.k", f"Metal{n}", "MFil_h", "MFil_k", "MFil_h_w") for n in range(1, 6)]
THIN_PT = 0.5


def kit_values():
    # the deck's own values: its default file, overridden by the kit's technology file
    base = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.tech" / "klayout"
    values = json.loads((base / "tech" / "drc" / "rule_decks" / "sg13g2_tech_default.json").read_text())["drc_rules"]
    mod = base / "python" / "sg13g2_pycell_lib" / "sg13g2_tech_mod.json"
    if mod.exists():
        values.update(json.loads(mod.read_text()).get("drc_rules", {}))
    return values


def read_outline(path):
    text = Path(path).read_text()
    values = {}
    for name in ("die_area", "core_area", "keepout", "northeast_strip"):
        found = re.search(r"set %s \{([^}]*)\}" % name, text)
        if not found:
            raise SystemExit(f"{path} gives no {name}")
        values[name] = [float(number) for number in found[1].split()]
    return values


def window_starts(low, high, size, step):
    # the deck's windows along one axis, the backup one ending on the far edge included
    starts = [low]
    while starts[-1] + step + size <= high + 1:
        starts.append(starts[-1] + step)
    if high > starts[-1] + size:
        starts.append(high - size)
    return starts


def measure_piece(job):
    layout, top, pieces = _STATE
    key = job
    piece = pieces[key]
    box = piece.bbox()
    areas = {}
    for name, (number, added, removed) in LAYERS.items():
        shapes = db.Region()
        for datatype in added:
            index = layout.find_layer(number, datatype)
            if index is not None:
                shapes += db.Region(db.RecursiveShapeIterator(layout, top, index, box, False))
        for datatype in removed:
            index = layout.find_layer(number, datatype)
            if index is not None:
                shapes -= db.Region(db.RecursiveShapeIterator(layout, top, index, box, False))
        areas[name] = (shapes & piece).area()
    return key, areas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--outline", required=True, help="the chip floorplan's floorplan_outline.tcl")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--window", action="append", default=[],
                        help="lower-left corner X,Y in um of a window to split by region (the lowest of each "
                             "window rule is always split)")
    args = parser.parse_args()

    values = kit_values()
    outline = read_outline(args.outline)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu

    def box(x1, y1, x2, y2):
        return db.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu))

    chip = None
    for source, (number, datatype) in (("prBoundary", PRBOUNDARY), ("seal ring boundary", EDGESEAL)):
        index = layout.find_layer(number, datatype)
        if index is not None:
            shapes = db.Region(top.begin_shapes_rec(index))
            if not shapes.is_empty():
                chip, chip_source = shapes.merged(), source
                break
    if chip is None:
        chip, chip_source = db.Region(top.bbox()), "layout extent"
    chip_area = chip.area() * dbu * dbu
    bbox = chip.bbox()

    # regions in order, each without the ones before
    ring, partitions, srams = db.Region(), db.Region(), db.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        if name == PARTITION:
            partitions.insert(instance.bbox())
        elif name.startswith(SRAM_PREFIX):
            srams.insert(instance.bbox())
        elif name.startswith(RING_PREFIXES):
            ring.insert(instance.bbox())
    if partitions.count() != 4:
        raise SystemExit(f"{partitions.count()} instances of {PARTITION} in {top.name}, not 4")
    die = outline["die_area"]
    core = db.Region(box(*outline["core_area"]))
    keepout = db.Region(box(*outline["keepout"]))
    strip = db.Region(box(*outline["northeast_strip"]))
    frame = db.Region(box(die[0] + SEAL_UM, die[1] + SEAL_UM, die[2] - SEAL_UM, die[3] - SEAL_UM))
    order = [
        ("partitions", partitions),
        ("keep-out", keepout),
        ("strip above u_part1", strip),
        ("top SRAMs", srams),
        ("spine, channels, top rows", core),
        ("pad ring cells", ring),
        ("seal ring and die edge", chip - frame),
        ("between pad ring and core", chip),
    ]
    regions = {}
    taken = db.Region()
    for name, region in order:
        region = (region.merged() & chip) - taken
        regions[name] = region
        taken = (taken + region).merged()
    region_sum = sum(region.area() for region in regions.values()) * dbu * dbu
    if abs(region_sum - chip_area) > 1.0:
        raise SystemExit(f"regions cover {region_sum:.1f} um2 of the chip's {chip_area:.1f} um2")

    # the grid of every window edge, in both rules' window sizes
    xs, ys = set(), set()
    sizes = {values[rule[4]] for rule in WINDOW_RULES}
    for size in sizes:
        for start in window_starts(bbox.left * dbu, bbox.right * dbu, size, size / 2):
            xs |= {round(start, 3), round(min(start + size, bbox.right * dbu), 3)}
        for start in window_starts(bbox.bottom * dbu, bbox.top * dbu, size, size / 2):
            ys |= {round(start, 3), round(min(start + size, bbox.top * dbu), 3)}
    xs, ys = sorted(xs), sorted(ys)
    pieces = {}
    for i, (x1, x2) in enumerate(zip(xs, xs[1:])):
        for j, (y1, y2) in enumerate(zip(ys, ys[1:])):
            cell = db.Region(box(x1, y1, x2, y2))
            for name, region in regions.items():
                piece = region & cell
                if not piece.is_empty():
                    pieces[(i, j, name)] = piece
    global _STATE
    _STATE = (layout, top, pieces)
    jobs = sorted(pieces, key=lambda key: -pieces[key].area())
    with multiprocessing.get_context("fork").Pool(args.threads) as pool:
        results = dict(pool.map(measure_piece, jobs, chunksize=1))
    area = {key: pieces[key].area() * dbu * dbu for key in pieces}
    layer_area = {key: {name: value * dbu * dbu for name, value in found.items()} for key, found in results.items()}

    digest = hashlib.sha256(Path(args.gds).read_bytes()).hexdigest()[:16]
    print(f"GDS {args.gds} (sha256 {digest}...), top cell {top.name}")
    print(f"chip area from the {chip_source}: {chip_area / 1e6:.4f} mm2, "
          f"({bbox.left * dbu:.2f}, {bbox.bottom * dbu:.2f}) to ({bbox.right * dbu:.2f}, {bbox.top * dbu:.2f})")
    print(f"{len(pieces)} pieces: {len(regions)} regions within a grid of {len(xs) - 1} x {len(ys) - 1} cells")
    print("margin: the figure less the kit's minimum, or its maximum less the figure, in points; "
          f"'thin' marks a margin under {THIN_PT:g} point")

    def total(layer, keys):
        return sum(layer_area[key][layer] for key in keys)

    every = list(pieces)
    print("\nglobal density")
    print(f"{'rule':<18} {'layer':<10} {'figure %':>9} {'min %':>6} {'max %':>6} {'margin pt':>10}")
    for rule, layer, low, high in GLOBAL_RULES:
        figure = 100 * total(layer, every) / chip_area
        margins = [figure - 100 * values[low]] + ([100 * values[high] - figure] if high else [])
        margin = min(margins)
        print(f"{rule:<18} {layer:<10} {figure:>9.3f} {100 * values[low]:>6.1f} "
              f"{(100 * values[high] if high else float('nan')):>6.1f} {margin:>10.3f}"
              + ("  thin" if margin < THIN_PT else ""))

    print("\nwindow density (lowest and highest window of each rule, by lower-left corner in um)")
    print(f"{'rule':<20} {'layer':<8} {'windows':>7} {'lowest %':>9} {'at':>13} {'min %':>6} {'margin':>7} "
          f"{'thin':>5} {'highest %':>10} {'at':>13} {'max %':>6} {'margin':>7}")
    split = {}
    for rule, layer, low, high, size_key in WINDOW_RULES:
        size = values[size_key]
        figures = []
        for x in window_starts(bbox.left * dbu, bbox.right * dbu, size, size / 2):
            for y in window_starts(bbox.bottom * dbu, bbox.top * dbu, size, size / 2):
                x2, y2 = min(x + size, bbox.right * dbu), min(y + size, bbox.top * dbu)
                keys = [key for key in pieces if xs[key[0]] >= round(x, 3) - 1e-6 and xs[key[0] + 1] <= round(x2, 3) + 1e-6
                        and ys[key[1]] >= round(y, 3) - 1e-6 and ys[key[1] + 1] <= round(y2, 3) + 1e-6]
                window_area = sum(area[key] for key in keys)
                figures.append((100 * total(layer, keys) / window_area, x, y, keys))
        figures.sort(key=lambda item: item[0])
        lowest, highest = figures[0], figures[-1]
        thin = sum(1 for figure in figures if figure[0] - 100 * values[low] < THIN_PT)
        print(f"{rule:<20} {layer:<8} {len(figures):>7} {lowest[0]:>9.3f} {f'({lowest[1]:.0f},{lowest[2]:.0f})':>13} "
              f"{100 * values[low]:>6.1f} {lowest[0] - 100 * values[low]:>7.3f} {thin:>5} {highest[0]:>10.3f} "
              f"{f'({highest[1]:.0f},{highest[2]:.0f})':>13} {100 * values[high]:>6.1f} "
              f"{100 * values[high] - highest[0]:>7.3f}")
        split[(layer, lowest[1], lowest[2])] = lowest[3]
        for figure, x, y, keys in figures[1:]:
            if figure - 100 * values[low] < THIN_PT:
                split[(layer, x, y)] = keys
        for text in args.window:
            wx, wy = (float(value) for value in text.split(","))
            for figure, x, y, keys in figures:
                if abs(x - wx) < 1e-6 and abs(y - wy) < 1e-6:
                    split[(layer, x, y)] = keys

    print("\nglobal figures by region: the region's area, the layer's density within it, and the points it gives "
          "the chip's figure")
    for layer in LAYERS:
        print(f"\n{layer}")
        print(f"{'region':<28} {'area mm2':>9} {'share %':>8} {'layer mm2':>10} {'density %':>10} {'gives pt':>9}")
        for name in regions:
            keys = [key for key in pieces if key[2] == name]
            region_area = sum(area[key] for key in keys)
            found = total(layer, keys)
            print(f"{name:<28} {region_area / 1e6:>9.4f} {100 * region_area / chip_area:>8.2f} {found / 1e6:>10.4f} "
                  f"{(100 * found / region_area if region_area else 0.0):>10.2f} {100 * found / chip_area:>9.3f}")

    print("\nwindows by region: the lowest window of each rule and those within "
          f"{THIN_PT:g} point of the minimum")
    for (layer, x, y), keys in sorted(split.items()):
        window_area = sum(area[key] for key in keys)
        print(f"\n{layer} window ({x:.0f}, {y:.0f}): {100 * total(layer, keys) / window_area:.3f}%")
        print(f"{'region':<28} {'area mm2':>9} {'share %':>8} {'layer mm2':>10} {'density %':>10} {'gives pt':>9}")
        for name in regions:
            inside = [key for key in keys if key[2] == name]
            region_area = sum(area[key] for key in inside)
            if not region_area:
                continue
            found = total(layer, inside)
            print(f"{name:<28} {region_area / 1e6:>9.4f} {100 * region_area / window_area:>8.2f} "
                  f"{found / 1e6:>10.4f} {100 * found / region_area:>10.2f} {100 * found / window_area:>9.3f}")


if __name__ == "__main__":
    main()
