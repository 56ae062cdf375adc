import multiprocessing
import time

import klayout.db as db

FILL_DATATYPE = 22

# Boxes of each layer as width, height and pitch in x and y, and an offset
# in x and y from the grid, in um, in passes (the second fills what the
# first leaves), and their space to drawn shapes. Activ and GatPoly share
# one 5 um grid: each GatPoly box is a square of 4.2 um centred on an Activ
# box of 3.4 um, so that it stands 0.4 um past the Activ on every side (the
# kit asks for 0.18 um, GFil.j) and 0.8 um from the next GatPoly box (GFil.c),
# within the kit's 5 um width (GFil.a). That is 70.6% GatPoly where the fill
# goes, against 44.8% for the two rows of 4.0 x 1.4 um boxes of release 1.2's
# candidate, whose chip stood at 14.79% global GatPoly against the kit's 15%
# (GFil.g). A GatPoly box is larger than its Activ box, so no GatPoly box
# ends on an Activ box. The GatPoly pattern of 7 um across ended 55,772 boxes
# on Activ fill. Metal2 to Metal5 take squares of 5, 2 and 1 um, the widest
# that the kit allows first, at its 0.6 um between fill boxes, and keep its
# 0.42 um from metal with a little in hand. With squares of 3.5 and 1 um at
# 1.5 um spacing, Metal2 reached 21.8% of the die against 35%, and Metal3 and
# Metal4 fell under 25% in the 800 um windows over the partitions.
METAL_PASSES = [(5.0, 5.0, 6.0, 6.0), (2.0, 2.0, 2.6, 2.6), (1.0, 1.0, 1.6, 1.6)]
LAYERS = [
    ("Activ", 1, [(3.4, 3.4, 5.0, 5.0)], 1.1),
    ("GatPoly", 5, [(4.2, 4.2, 5.0, 5.0, -0.4, -0.4)], 1.1),
    ("Metal1", 8, [(2.0, 5.0, 3.2, 6.2)], 1.0),
    ("Metal2", 10, METAL_PASSES, 0.45),
    ("Metal3", 30, METAL_PASSES, 0.45),
    ("Metal4", 50, METAL_PASSES, 0.45),
    ("Metal5", 67, METAL_PASSES, 0.45),
    ("TopMetal1", 126, [(5.0, 10.0, 8.0, 13.0)], 4.9),
    ("TopMetal2", 134, [(10.0, 5.0, 13.0, 8.0)], 4.9),
]

# Metal2 and Metal3 fill over the partitions stood under 25% in up to 16
# of the 800 um windows, while pieces of free area at least 1 um wide were
# left between the wires, because a box on the fixed grid is dropped where
# it crosses a wire. After the grid passes, boxes of these sizes are fitted
# into each free piece on an origin of its own, the shape along the layer's
# routing direction first.
# The fitted boxes keep 0.43 um from metal (the kit asks 0.42 um, MFil.c),
# since their snap to the grid moves them by at most 2.5 nm, and stay under
# the kit's 5 um fill width (MFil.a2).
FITTED = {
    "Metal2": [(2.0, 2.0), (1.0, 4.8), (4.8, 1.0), (1.0, 1.0)],
    "Metal3": [(2.0, 2.0), (4.8, 1.0), (1.0, 4.8), (1.0, 1.0)],
}
FITTED_SPACE = 0.43
FITTED_GAP = 0.61
FITTED_TILE = 400.0
GRID = 0.005

# front-end fill keeps this far from NWell and from the cells, whose
# outlines stand in for their own Activ, GatPoly and Cont
NWELL = 31
CELL_SPACE = 1.1

# Fill stays off the pads, bond pads and SRAMs, whose layouts are the kit's.
# The SRAMs draw Metal1 to Metal4 only, so fill above them may stand on
# Metal5 and the top metals, as the partition's Metal5 straps do. The
# partitions' SRAMs are found inside the partition's cell.
# Metal2 alone may fill the pad ring's cells: their Metal2 is 0 to 31% of
# each cell and carries no fill marker, while Metal1 and Metal3 to Metal5
# cover most of it already.
NO_FILL_CELLS = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad_")
SRAM_CELLS = "RM_IHPSG13_"
SRAM_LAYERS = ("Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4")
RING_FILL_LAYERS = ("Metal2",)
RING_CELLS = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler")

TILE = 200.0
THREADS = 4


def um(layout, value):
    return round(value / layout.dbu)


def box_region(layout, boxes):
    region = db.Region()
    for x1, y1, x2, y2 in boxes:
        region.insert(db.Box(um(layout, x1), um(layout, y1), um(layout, x2), um(layout, y2)))
    return region


def grid(layout, area, width, height, pitch_x, pitch_y, offset_x=0.0, offset_y=0.0):
    # boxes on a fixed grid over the area
    pitch_x, pitch_y = um(layout, pitch_x), um(layout, pitch_y)
    box_w, box_h = um(layout, width), um(layout, height)
    offset_x, offset_y = um(layout, offset_x), um(layout, offset_y)
    boxes = db.Region()
    bbox = area.bbox()
    y = (bbox.bottom // pitch_y + 1) * pitch_y + offset_y
    while y + box_h <= bbox.top:
        x = (bbox.left // pitch_x + 1) * pitch_x + offset_x
        while x + box_w <= bbox.right:
            boxes.insert(db.Box(x, y, x + box_w, y + box_h))
            x += pitch_x
        y += pitch_y
    return boxes


def tiled(layout, top, script, inputs, reach):
    # one expression over the die in tiles, each with the shapes around it
    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = THREADS
    processor.tile_size(TILE, TILE)
    processor.tile_border(reach, reach)
    for name, value in inputs.items():
        if isinstance(value, int):
            processor.input(name, layout, top.cell_index(), value)
        else:
            processor.input(name, value)
    result = db.Region()
    processor.output("result", result)
    processor.queue(script)
    processor.execute("fill")
    result.merge()
    return result


def snapped(layout, box):
    # the fitted origin may fall off the manufacturing grid
    step = um(layout, GRID)
    return box.moved(round(box.left / step) * step - box.left, round(box.bottom / step) * step - box.bottom)


def fit_tile(job):
    # boxes fitted into the free pieces of one tile, which keeps half the
    # gap from its edges so that neighbouring tiles keep the whole gap
    layout, top, number, blocked, shapes, space, tile = _FIT
    box = tile[job]
    gap = um(layout, FITTED_GAP)
    reach = box.enlarged(um(layout, space) + gap, um(layout, space) + gap)
    drawn = db.Region()
    for datatype in (0, 2):
        index = layout.find_layer(number, datatype)
        if index is not None:
            drawn += db.Region(db.RecursiveShapeIterator(layout, top, index, reach, False))
    placed = db.Region(top.begin_shapes_rec_overlapping(layout.layer(number, FILL_DATATYPE), reach))
    free = (db.Region(box.enlarged(-gap // 2, -gap // 2)) - blocked - drawn.sized(um(layout, space))
            - placed.sized(gap))
    scratch = db.Layout()
    scratch.dbu = layout.dbu
    holder = scratch.create_cell("fitted")
    target = scratch.layer(1, 0)
    boxes = []
    for width, height in shapes:
        cell = scratch.create_cell("box_%g_%g" % (width, height))
        shape = db.Box(0, 0, um(layout, width), um(layout, height))
        cell.shapes(target).insert(shape)
        while not free.is_empty():
            holder.clear_insts()
            holder.fill_region(free, cell.cell_index(), shape, db.Vector(shape.width() + gap, 0),
                               db.Vector(0, shape.height() + gap), None)
            # the fill comes as arrays of boxes, one box to each element
            new = db.Region([snapped(layout, shape.transformed(trans)) for instance in holder.each_inst()
                             for trans in instance.cell_inst.each_trans()])
            if new.is_empty():
                break
            # Each free piece takes an origin of its own, so boxes of two
            # pieces that meet at a corner can stand closer than the gap.
            # Those are dropped with their surroundings.
            new.merged_semantics = False
            crowded = db.Region([b.bbox().enlarged(gap // 2 - 1, gap // 2 - 1) for b in new.each()]).merged()
            crowded = crowded.interacting(new, 2)
            kept = new.not_interacting(crowded)
            free -= kept.sized(gap) + crowded
            boxes += [polygon.bbox() for polygon in kept.each()]
    return [(b.left, b.bottom, b.right, b.top) for b in boxes]


def fitted_fill(layout, top, number, blocked, shapes, space, frame):
    global _FIT
    step = um(layout, FITTED_TILE)
    bbox = frame.bbox()
    tiles = []
    for x in range(bbox.left, bbox.right, step):
        for y in range(bbox.bottom, bbox.top, step):
            tiles.append(db.Box(x, y, min(x + step, bbox.right), min(y + step, bbox.top)))
    _FIT = (layout, top, number, blocked, shapes, space, tiles)
    # sort the shape trees once, before the workers share them
    for datatype in (0, 2, FILL_DATATYPE):
        index = layout.find_layer(number, datatype)
        if index is not None:
            db.Region(top.begin_shapes_rec_overlapping(index, tiles[0])).count()
    with multiprocessing.get_context("fork").Pool(THREADS) as pool:
        results = pool.map(fit_tile, range(len(tiles)))
    fill = db.Region()
    for boxes in results:
        for left, bottom, right, top_edge in boxes:
            fill.insert(db.Box(left, bottom, right, top_edge))
    return fill


def add_fill(layout, top, outline):
    start = time.time()
    die = outline["die_area"]
    # inside the seal ring, whose inner edge lies within 60 um of the die's
    frame = box_region(layout, [(die[0] + 60.0, die[1] + 60.0, die[2] - 60.0, die[3] - 60.0)])
    keepout = box_region(layout, [outline["keepout"]])

    cells = db.Region()
    no_fill = db.Region()
    ring_no_fill = db.Region()
    srams = db.Region()
    for instance in top.each_inst():
        box = instance.bbox()
        cells.insert(box)
        if instance.cell.name.startswith(NO_FILL_CELLS):
            no_fill.insert(box)
            if not instance.cell.name.startswith(RING_CELLS):
                ring_no_fill.insert(box)
        if instance.cell.name.startswith(SRAM_CELLS):
            srams.insert(box)
        for inner in instance.cell.each_inst():
            if inner.cell.name.startswith(SRAM_CELLS):
                srams.insert(inner.bbox().transformed(instance.trans))
    cells.merge()
    srams.merge()
    print(f"fill stays off {srams.count()} SRAMs below Metal5")
    blocked = (no_fill + keepout).merged()
    ring_blocked = (ring_no_fill + keepout).merged()
    front_end_blocked = (blocked + cells.sized(um(layout, CELL_SPACE))).merged()

    for name, number, passes, space in LAYERS:
        target = layout.layer(number, FILL_DATATYPE)
        clearance = um(layout, space)
        if name in ("Activ", "GatPoly"):
            base = front_end_blocked
            near = "(drawn + active + nwell).sized(%d)" % clearance
        else:
            base = ring_blocked if name in RING_FILL_LAYERS else blocked
            near = "drawn.sized(%d)" % clearance
        if name in SRAM_LAYERS:
            base = (base + srams).merged()
        fill = db.Region()
        for width, height, pitch_x, pitch_y, *offset in passes:
            # a later pass keeps the gap of its own pattern to the boxes before it
            gap = um(layout, min(pitch_x - width, pitch_y - height))
            inputs = {"drawn": layout.layer(number, 0), "active": layout.layer(1, 0), "nwell": layout.layer(NWELL, 0),
                      "blocked": base + fill.sized(gap), "candidates": grid(layout, frame, width, height, pitch_x, pitch_y, *offset)}
            reach = space + max(pitch_x, pitch_y) + 1.0
            # each tile keeps the boxes that touch it; a box on a tile's edge
            # comes from both tiles and merges into one
            script = ("var area = Region.new(_tile.bbox.enlarged(%d, %d)) - blocked - %s; "
                      "_output(result, candidates.inside(area).interacting(_tile), false)"
                      % (um(layout, reach), um(layout, reach), near))
            fill += tiled(layout, top, script, inputs, reach)
        top.shapes(target).insert(fill)
        if name in FITTED:
            fitted = fitted_fill(layout, top, number, base, FITTED[name], FITTED_SPACE, frame)
            top.shapes(target).insert(fitted)
            print(f"fill {name}: {fitted.count()} fitted boxes, {fitted.area() * layout.dbu ** 2 / 1e6:.3f} mm2")
        print(f"fill {name}: {fill.count()} boxes, {fill.area() * layout.dbu ** 2 / 1e6:.3f} mm2, "
              f"{time.time() - start:.0f} s")
    print(f"fill done in {time.time() - start:.0f} s")
