#!/usr/bin/env python3
# Writes sram_fill_good.gds, sram_fill_metal3.gds, sram_fill_parts.gds and
# sram_fill_no_activ.gds beside itself: a small chip cwd_chip with three SRAMs of its own and four
# cwd_part instances of three SRAMs each, fill around them on every layer
# that the SRAM check reads. Run with a Python that has klayout.
from pathlib import Path

import klayout.db as db

HERE = Path(__file__).resolve().parent
DRAWN = [(1, 0), (5, 0), (8, 0), (10, 0), (30, 0), (50, 0)]
FILL = [(1, 22), (5, 22), (8, 22), (10, 22), (30, 22), (50, 22)]
SRAMS = {"RM_IHPSG13_1P_256x32_c2_bm_bist": (41.6, 11.9), "RM_IHPSG13_2P_256x32_c2_bm_bist": (70.3, 13.7),
         "RM_IHPSG13_1P_512x32_c2_bm_bist": (41.6, 19.1)}


def box(layout, cell, layer, x0, y0, x1, y1):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(x0, y0, x1, y1))


def place(parent, child, x, y, mirror=False):
    parent.insert(db.DCellInstArray(child.cell_index(), db.DTrans(db.DTrans.M0 if mirror else db.DTrans.R0, db.DVector(x, y))))


def chip(partitions=4, extra=None, fill=FILL):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("cwd_chip")
    box(layout, top, (189, 4), 0, 0, 400, 400)

    srams = {}
    for name, (width, height) in SRAMS.items():
        sram = layout.create_cell(name)
        box(layout, sram, (189, 4), 0, 0, width, height)
        for layer in DRAWN:
            box(layout, sram, layer, 1, 1, width - 1, height - 1)
        srams[name] = sram

    # the partition, with its own wires and three SRAMs
    part = layout.create_cell("cwd_part")
    box(layout, part, (189, 4), 0, 0, 120, 134)
    box(layout, part, (10, 0), 2, 60, 118, 60.2)
    box(layout, part, (30, 0), 60, 2, 60.2, 132)
    place(part, srams["RM_IHPSG13_2P_256x32_c2_bm_bist"], 48, 1)
    place(part, srams["RM_IHPSG13_2P_256x32_c2_bm_bist"], 48, 119)
    place(part, srams["RM_IHPSG13_1P_256x32_c2_bm_bist"], 1, 70)
    spots = [(20, 20, False), (200, 20, True), (20, 200, False), (200, 200, True)]
    for x, y, mirror in spots[:partitions]:
        place(top, part, x, y + (134 if mirror else 0), mirror)

    place(top, srams["RM_IHPSG13_1P_512x32_c2_bm_bist"], 340, 160, True)
    place(top, srams["RM_IHPSG13_1P_256x32_c2_bm_bist"], 150, 160)
    place(top, srams["RM_IHPSG13_1P_256x32_c2_bm_bist"], 150, 175)

    # fill in a strip between the rows of partitions, clear of every SRAM
    for layer in fill:
        for x in range(10, 140, 4):
            box(layout, top, layer, x, 156, x + 2, 158)

    if extra:
        extra(layout, top)
    return layout


def metal3_in_partition_sram(layout, top):
    # the mirrored partition at (200, 154) puts its SRAM of (48, 1) at (248, 139.3) to (318.3, 153)
    box(layout, top, (30, 22), 260, 145, 262, 147)


chip().write(str(HERE / "sram_fill_good.gds"))
chip(extra=metal3_in_partition_sram).write(str(HERE / "sram_fill_metal3.gds"))
chip(partitions=3).write(str(HERE / "sram_fill_parts.gds"))
chip(fill=FILL[1:]).write(str(HERE / "sram_fill_no_activ.gds"))
