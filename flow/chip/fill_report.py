import argparse
import multiprocessing
import os
import re
from pathlib import Path

import klayout.db as db

FILL_DATATYPE = 22
SRAM_PREFIX = "RM_IHPSG13_"
PARTITION = "cwd_part"

# the density rule's window and step, and the spaces that bound free area
# (MFil.c to metal, the fill's own gap, its smallest box)
WINDOW_UM = 800.0
STEP_UM = 400.0
METAL_SPACE_UM = 0.42
FILL_SPACE_UM = 0.6
FREE_WIDTH_UM = 1.0
CONTEXT_UM = 2.0

PARTS = ["partition", "SRAMs", "top", "fill"]

# routed signal wires of the partition are its own shapes narrower than this
SIGNAL_WIDTH_UM = 0.3


def read_layer_map(path, names):
    found = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
            raise SystemExit(f"{path}:{number} is not read: {line.strip()}")
        if fields[0] in names and "NET" in fields[1].split(","):
            found.setdefault(fields[0], set()).add(int(fields[2]))
    numbers = {}
    for name in names:
        if len(found.get(name, ())) != 1:
            raise SystemExit(f"{path} gives {name} {len(found.get(name, ()))} layer numbers instead of one")
        numbers[name] = found[name].pop()
    return numbers


# windows of a sign-off density report, by their lower-left corner
def read_markers(path, names):
    text = Path(path).read_text()
    windows = set()
    for item in re.findall(r"<item>.*?</item>", text, re.S):
        category = re.search(r"<category>'?(\w+)Fil\.h'?</category>", item)
        corner = re.search(r"window_bbox_um\s*:\s*\(([-\d.]+),([-\d.]+)\)", item)
        if category and corner and f"Metal{category[1][1:]}" in names:
            windows.add((float(corner[1]), float(corner[2])))
    return sorted(windows)


def find_instances(layout, top):
    srams = []
    partitions = []
    sram_cells = {cell.cell_index() for cell in layout.each_cell() if cell.name.startswith(SRAM_PREFIX)}
    for instance in top.each_inst():
        for member in instance.cell_inst.each_cplx_trans():
            if instance.cell_index in sram_cells:
                srams.append((instance.cell_index, member))
            elif instance.cell.name == PARTITION:
                partitions.append((instance.cell_index, member))
                for inner in instance.cell.each_inst():
                    if inner.cell_index in sram_cells:
                        for inner_member in inner.cell_inst.each_cplx_trans():
                            srams.append((inner.cell_index, member * inner_member))
    return srams, partitions, sram_cells


def shapes_under(layout, cell_index, trans, index, box, skipped=()):
    # shapes of one cell's hierarchy that reach into the box, in the top's coordinates
    local = box.transformed(trans.inverted())
    shapes = db.RecursiveShapeIterator(layout, layout.cell(cell_index), index, local, False)
    if skipped:
        shapes.unselect_cells(list(skipped))
    return db.Region(shapes).transformed(trans)


def measure_tile(job):
    layout, top, numbers, srams, partitions, sram_cells = _STATE
    name, x, y = job
    dbu = layout.dbu
    tile = db.Box(round(x / dbu), round(y / dbu), round((x + STEP_UM) / dbu), round((y + STEP_UM) / dbu))
    context = tile.enlarged(round(CONTEXT_UM / dbu), round(CONTEXT_UM / dbu))
    drawn_index = layout.find_layer(numbers[name], 0)
    fill_index = layout.find_layer(numbers[name], FILL_DATATYPE)

    outlines = db.Region()
    sram = db.Region()
    for cell_index, trans in srams:
        outline = layout.cell(cell_index).bbox().transformed(trans)
        if outline.overlaps(context):
            outlines.insert(outline)
            if drawn_index is not None:
                sram += shapes_under(layout, cell_index, trans, drawn_index, context)
    partition = db.Region()
    top_drawn = db.Region()
    if drawn_index is not None:
        for cell_index, trans in partitions:
            partition += shapes_under(layout, cell_index, trans, drawn_index, context, sram_cells)
        skipped = set(sram_cells) | {cell_index for cell_index, _ in partitions}
        top_drawn = shapes_under(layout, top.cell_index(), db.ICplxTrans(), drawn_index, context, skipped)
    fill = db.Region()
    if fill_index is not None:
        fill = db.Region(db.RecursiveShapeIterator(layout, top, fill_index, context, False))

    area = db.Region(tile)
    sram.merge()
    partition = partition.merged() - sram
    top_drawn = top_drawn.merged() - sram - partition
    fill = fill.merged()
    metal = (sram + partition + top_drawn).merged()
    added = fill - metal
    figures = {
        "partition": (partition & area).area(),
        "SRAMs": (sram & area).area(),
        "top": (top_drawn & area).area(),
        "fill": (added & area).area(),
        "total": ((metal + fill).merged() & area).area(),
        "fill in SRAMs": (fill & outlines & area).area(),
    }

    # free area that a box of the smallest size could still take
    half = round(FREE_WIDTH_UM / 2 / dbu) - 1
    free = (db.Region(context) - metal.sized(round(METAL_SPACE_UM / dbu)) - fill.sized(round(FILL_SPACE_UM / dbu))
            - outlines)
    free = free.sized(-half).sized(half) & db.Region(context)
    figures["free"] = (free & area).area()
    return name, x, y, {key: value * dbu * dbu for key, value in figures.items()}


# Length of the partitions' signal wires with fill within the distance, as
# wire edge: a wire with fill along both sides counts twice. Edge lengths
# are summed tile by tile because KLayout keeps them in 32 bits.
def beside_fill(layout, top, number, partitions, distance):
    dbu = layout.dbu
    drawn_index = layout.find_layer(number, 0)
    fill_index = layout.find_layer(number, FILL_DATATYPE)
    if drawn_index is None or fill_index is None:
        raise SystemExit(f"the GDS holds no {number}/0 or {number}/{FILL_DATATYPE}")
    half = round(SIGNAL_WIDTH_UM / 2 / dbu)
    step = round(STEP_UM / dbu)
    edge = 0
    near = 0
    for cell_index, trans in partitions:
        cell = layout.cell(cell_index)
        own = db.Region(cell.shapes(drawn_index)).merged()
        signal = (own - own.sized(-half).sized(half)).transformed(trans)
        # short edges are wire ends and cuts at wide shapes
        edges = signal.edges().with_length(half * 2 + 10, None, False)
        outline = cell.bbox().transformed(trans)
        for x in range(outline.left, outline.right, step):
            for y in range(outline.bottom, outline.top, step):
                tile = db.Box(x, y, min(x + step, outline.right), min(y + step, outline.top))
                part = edges.inside_part(db.Region(tile))
                fill = db.Region(db.RecursiveShapeIterator(layout, top, fill_index,
                                                           tile.enlarged(round(2 * distance / dbu)), False))
                edge += part.length()
                near += part.inside_part(fill.sized(round(distance / dbu))).length()
    return edge / 2 * dbu, near * dbu


def main():
    tech = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", default="Metal2,Metal3")
    parser.add_argument("--window", action="append", default=[], help="lower-left corner X,Y in um")
    parser.add_argument("--markers", help="a sign-off density report (lyrdb) whose windows are taken")
    parser.add_argument("--layer-map", default=tech)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--beside-fill", type=float, help="distance in um: the partitions' signal wires with fill this near")
    args = parser.parse_args()

    names = args.layers.split(",")
    numbers = read_layer_map(args.layer_map, names)
    windows = [tuple(float(value) for value in window.split(",")) for window in args.window]
    if args.markers:
        windows += read_markers(args.markers, names)
    windows = sorted(set(windows))
    if not windows:
        raise SystemExit("no windows given")
    for x, y in windows:
        if x % STEP_UM or y % STEP_UM:
            raise SystemExit(f"window ({x:g}, {y:g}) is not on the {STEP_UM:g} um step")

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    for name in names:
        for datatype in (0, FILL_DATATYPE):
            if layout.find_layer(numbers[name], datatype) is None:
                raise SystemExit(f"the GDS holds no {name} {numbers[name]}/{datatype}")
    srams, partitions, sram_cells = find_instances(layout, top)
    print(f"GDS {args.gds}: top cell {top.name}, {len(partitions)} {PARTITION}, {len(srams)} SRAMs")
    print("layers: " + ", ".join(f"{name} {numbers[name]}/0 drawn, {numbers[name]}/{FILL_DATATYPE} fill" for name in names))
    print(f"free: at least {METAL_SPACE_UM:g} um from metal, {FILL_SPACE_UM:g} um from fill and "
          f"{FREE_WIDTH_UM:g} um wide, off the SRAMs' outlines")

    # each window is the sum of its four tiles
    tiles = sorted({(name, x + dx, y + dy) for name in names for x, y in windows
                    for dx in (0.0, STEP_UM) for dy in (0.0, STEP_UM)})
    global _STATE
    _STATE = (layout, top, numbers, srams, partitions, sram_cells)
    if args.threads > 1:
        with multiprocessing.get_context("fork").Pool(args.threads) as pool:
            results = pool.map(measure_tile, tiles)
    else:
        results = [measure_tile(tile) for tile in tiles]
    figures = {(name, x, y): values for name, x, y, values in results}

    window_area = WINDOW_UM * WINDOW_UM
    columns = PARTS + ["total", "free"]
    print(f"\n{'layer':<7} {'window':>12} " + " ".join(f"{column + ' %':>12}" for column in columns)
          + f" {'fill in SRAMs um2':>18}")
    for name in names:
        for x, y in windows:
            sums = {key: sum(figures[name, x + dx, y + dy][key] for dx in (0.0, STEP_UM) for dy in (0.0, STEP_UM))
                    for key in columns + ["fill in SRAMs"]}
            print(f"{name:<7} {f'({x:g},{y:g})':>12} "
                  + " ".join(f"{100 * sums[key] / window_area:>12.3f}" for key in columns)
                  + f" {sums['fill in SRAMs']:>18.1f}")

    if args.beside_fill:
        print(f"\nsignal wires of the {len(partitions)} partitions (own shapes under {SIGNAL_WIDTH_UM:g} um wide) "
              f"with fill within {args.beside_fill:g} um, as wire edge over wire length")
        print(f"{'layer':<7} {'wire mm':>10} {'edge near fill mm':>18} {'share %':>8}")
        for name in names:
            length, near = beside_fill(layout, top, numbers[name], partitions, args.beside_fill)
            print(f"{name:<7} {length / 1000:>10.1f} {near / 1000:>18.2f} {100 * near / length:>8.2f}")


if __name__ == "__main__":
    main()
