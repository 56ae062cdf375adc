import time

import klayout.db as db

FILL_DATATYPE = 22

# box width and height, gap between boxes and space to drawn shapes, in um,
# from the kit's fill rules; the metal spaces are those that the kit's own
# fill keeps to shapes other than fill
LAYERS = [
    ("Activ", 1, 3.4, 3.4, 1.6, 1.1),
    ("GatPoly", 5, 5.0, 1.4, 3.6, 1.1),
    ("Metal1", 8, 2.0, 5.0, 1.2, 1.0),
    ("Metal2", 10, 5.0, 2.0, 1.2, 1.0),
    ("Metal3", 30, 2.0, 5.0, 1.2, 1.0),
    ("Metal4", 50, 5.0, 2.0, 1.2, 1.0),
    ("Metal5", 67, 2.0, 5.0, 1.2, 1.0),
    ("TopMetal1", 126, 5.0, 10.0, 3.0, 4.9),
    ("TopMetal2", 134, 10.0, 5.0, 3.0, 4.9),
]

# front-end fill keeps this far from NWell and from the cells, whose
# outlines stand in for their own Activ, GatPoly and Cont
NWELL = 31
CELL_SPACE = 1.1

# fill stays off the pads, bond pads and SRAMs, whose layouts are the kit's
NO_FILL_CELLS = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad_", "RM_IHPSG13_")

TILE = 200.0
THREADS = 4


def um(layout, value):
    return round(value / layout.dbu)


def box_region(layout, boxes):
    region = db.Region()
    for x1, y1, x2, y2 in boxes:
        region.insert(db.Box(um(layout, x1), um(layout, y1), um(layout, x2), um(layout, y2)))
    return region


def grid(layout, area, width, height, gap):
    # boxes on a fixed grid over the area
    pitch_x, pitch_y = um(layout, width + gap), um(layout, height + gap)
    box_w, box_h = um(layout, width), um(layout, height)
    boxes = db.Region()
    bbox = area.bbox()
    y = (bbox.bottom // pitch_y) * pitch_y
    while y + box_h <= bbox.top:
        x = (bbox.left // pitch_x) * pitch_x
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


def add_fill(layout, top, outline):
    start = time.time()
    die = outline["die_area"]
    # inside the seal ring, whose inner edge lies within 60 um of the die's
    frame = box_region(layout, [(die[0] + 60.0, die[1] + 60.0, die[2] - 60.0, die[3] - 60.0)])
    keepout = box_region(layout, [outline["keepout"]])

    cells = db.Region()
    no_fill = db.Region()
    for instance in top.each_inst():
        box = instance.bbox()
        cells.insert(box)
        if instance.cell.name.startswith(NO_FILL_CELLS):
            no_fill.insert(box)
    cells.merge()
    blocked = (no_fill + keepout).merged()
    front_end_blocked = (blocked + cells.sized(um(layout, CELL_SPACE))).merged()

    placed_active = db.Region()
    for name, number, width, height, gap, space in LAYERS:
        target = layout.layer(number, FILL_DATATYPE)
        inputs = {"drawn": layout.layer(number, 0), "candidates": grid(layout, frame, width, height, gap)}
        clearance = um(layout, space)
        if name in ("Activ", "GatPoly"):
            inputs["blocked"] = front_end_blocked + placed_active.sized(clearance)
            inputs["active"] = layout.layer(1, 0)
            inputs["nwell"] = layout.layer(NWELL, 0)
            near = "(drawn + active + nwell).sized(%d)" % clearance
        else:
            inputs["blocked"] = blocked
            near = "drawn.sized(%d)" % clearance
        reach = space + max(width, height) + 1.0
        # each tile keeps the boxes that touch it; a box on a tile's edge comes
        # from both tiles and merges into one
        script = ("var area = Region.new(_tile.bbox.enlarged(%d, %d)) - blocked - %s; "
                  "_output(result, candidates.inside(area).interacting(_tile), false)"
                  % (um(layout, reach), um(layout, reach), near))
        fill = tiled(layout, top, script, inputs, reach)
        if name == "Activ":
            placed_active = fill
        top.shapes(target).insert(fill)
        print(f"fill {name}: {fill.count()} boxes, {fill.area() * layout.dbu ** 2 / 1e6:.3f} mm2, "
              f"{time.time() - start:.0f} s")
    print(f"fill done in {time.time() - start:.0f} s")
