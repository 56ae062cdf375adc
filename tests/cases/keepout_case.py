#!/usr/bin/env python3
# Writes keepout_good.gds, keepout_metal3.gds and keepout_cell.gds beside
# itself: a 1 x 1 mm chip whose core (keepout_chip.def) has its keep-out at
# (650.16, 650) to (900.16, 900) um. Run with a Python that has klayout.
from pathlib import Path

import klayout.db as db

HERE = Path(__file__).resolve().parent
LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Metal1": (8, 0), "Metal1.pin": (8, 2), "Metal1.text": (8, 25),
          "Metal2": (10, 0), "Metal3": (30, 0), "Metal4.fill": (50, 22), "Metal5": (67, 0),
          "TopMetal1": (126, 0), "TopVia2": (133, 0), "TopMetal2": (134, 0), "prBoundary": (189, 4)}


def box(layout, cell, layer, x0, y0, x1, y1):
    cell.shapes(layout.layer(*LAYERS[layer])).insert(db.DBox(x0, y0, x1, y1))


def chip(extra=None):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("keepout_chip")
    box(layout, top, "prBoundary", 0, 0, 1000, 1000)

    # a standard cell, in a row west and south of the keep-out
    inverter = layout.create_cell("inverter")
    box(layout, inverter, "Activ", 0.2, 0.3, 1.2, 3.4)
    box(layout, inverter, "GatPoly", 0.6, 0.1, 0.8, 3.6)
    box(layout, inverter, "Metal1", 0, -0.15, 1.44, 0.15)
    box(layout, inverter, "Metal1.pin", 1.0, 1.0, 1.2, 2.0)
    inverter.shapes(layout.layer(*LAYERS["Metal1.text"])).insert(db.DText("Y", 1.1, 1.5))
    step = db.DVector(1.44, 0)
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(db.DVector(100, 600)), step, db.DVector(0, 0), 380, 1))

    # wires around the keep-out, one ending on its west edge
    box(layout, top, "Metal2", 100, 640, 900, 640.2)
    box(layout, top, "Metal3", 640, 100, 640.2, 900)
    for x in range(100, 640, 10):
        box(layout, top, "Metal4.fill", x, 620, x + 3.5, 623.5)
    box(layout, top, "Metal4.fill", 646.66, 700, 650.16, 703.5)
    box(layout, top, "Metal5", 100, 500, 900, 502)

    # the supply straps that cross it, with a via cell at their crossing
    box(layout, top, "TopMetal1", 700, 100, 710, 900)
    box(layout, top, "TopMetal2", 100, 800, 900, 810)
    via = layout.create_cell("via_top2")
    box(layout, via, "TopMetal1", -5, -5, 5, 5)
    box(layout, via, "TopVia2", -4, -4, 4, 4)
    box(layout, via, "TopMetal2", -5, -5, 5, 5)
    top.insert(db.DCellInstArray(via.cell_index(), db.DTrans(db.DVector(705, 805))))

    if extra:
        extra(layout, top)
    return layout


def metal3_wire(layout, top):
    box(layout, top, "Metal3", 700, 659.9, 720, 660.1)


def monitor_cell(layout, top):
    monitor = layout.create_cell("monitor")
    box(layout, monitor, "Activ", 0, 0, 20, 20)
    box(layout, monitor, "GatPoly", 5, -1, 6, 21)
    top.insert(db.DCellInstArray(monitor.cell_index(), db.DTrans(db.DVector(800, 700))))


for name, extra in (("keepout_good", None), ("keepout_metal3", metal3_wire), ("keepout_cell", monitor_cell)):
    chip(extra).write(str(HERE / f"{name}.gds"))
