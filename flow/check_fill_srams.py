#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as db

# the layers that the SRAMs' own layouts draw, and fill must keep off
MAP_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4"]
FRONT_END_LAYERS = ["Activ", "GatPoly"]
FILL_DATATYPE = 22
SRAM_PREFIX = "RM_IHPSG13_"
PARTITION = "cwd_part"
TOP_SRAMS = 3
PARTITION_SRAMS = 12
SHOWN = 10


class CheckError(Exception):
    pass


def need(path, what):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{what} {path} is missing")
    return path


# fill layer of each metal in the kit's LEF/DEF layer map (purpose FILL)
def read_layer_map(path):
    found = {}
    for number, line in enumerate(need(path, "layer map").read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
            raise CheckError(f"{path}:{number} is not read: {line.strip()}")
        if fields[0] in MAP_LAYERS and "FILL" in fields[1].split(","):
            found.setdefault(fields[0], set()).add((int(fields[2]), int(fields[3])))
    table = {}
    for name in MAP_LAYERS:
        pairs = found.get(name, set())
        if len(pairs) != 1:
            raise CheckError(f"{path} gives {name} {len(pairs)} fill layers instead of one")
        table[name] = pairs.pop()
    return table


# The LEF/DEF map has no front-end layers, so Activ and GatPoly fill are
# taken from the kit's layer properties, which must agree with the map on
# the metals.
def read_layer_properties(path, metals):
    text = need(path, "layer properties").read_text()
    found = {}
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<]*)</source>", text):
        match = re.fullmatch(r"(\w+)\.filler", name.strip())
        pair = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", source.strip())
        if match and pair:
            found.setdefault(match[1], set()).add((int(pair[1]), int(pair[2])))
    table = {}
    for name in FRONT_END_LAYERS + MAP_LAYERS:
        pairs = found.get(name, set())
        if len(pairs) != 1:
            raise CheckError(f"{path} gives {name}.filler {len(pairs)} layers instead of one")
        table[name] = pairs.pop()
    for name, pair in metals.items():
        if table[name] != pair:
            raise CheckError(f"{path} gives {name} fill {table[name]}, the layer map {pair}")
    return {name: table[name] for name in FRONT_END_LAYERS}


def read_gds(path):
    layout = db.Layout()
    try:
        layout.read(str(need(path, "GDS")))
    except RuntimeError as error:
        raise CheckError(f"{path} is not read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top cells instead of one")
    return layout, tops[0]


def um_box(box, dbu):
    return f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f})"


# every SRAM instance with the cells above it, descending only into cells that hold SRAMs
def find_srams(layout, top):
    sram_cells = {cell.cell_index() for cell in layout.each_cell() if cell.name.startswith(SRAM_PREFIX)}
    holders = {cell.cell_index() for cell in layout.each_cell()
               if cell.cell_index() not in sram_cells and sram_cells & set(cell.called_cells())}
    srams = []

    def visit(cell, parents, trans):
        for instance in cell.each_inst():
            index = instance.cell_index
            if index not in sram_cells and index not in holders:
                continue
            for member in instance.cell_inst.each_cplx_trans():
                placed = trans * member
                if index in sram_cells:
                    srams.append((layout.cell(index).name, parents, layout.cell(index).bbox().transformed(placed)))
                else:
                    visit(layout.cell(index), parents + [layout.cell(index).name], placed)

    visit(top, [], db.ICplxTrans())
    return srams


def run_check(args):
    metals = read_layer_map(args.layer_map)
    front_end = read_layer_properties(args.layer_properties, metals)
    layers = dict(front_end, **metals)
    print(f"layer map {args.layer_map}: " + ", ".join(f"{name} {metals[name][0]}/{metals[name][1]}" for name in MAP_LAYERS))
    print(f"layer properties {args.layer_properties}: "
          + ", ".join(f"{name} {front_end[name][0]}/{front_end[name][1]}" for name in FRONT_END_LAYERS))
    failures = []
    for name, (layer, datatype) in layers.items():
        if datatype != FILL_DATATYPE:
            failures.append(f"{name} fill is datatype {datatype}, not {FILL_DATATYPE}")

    layout, top = read_gds(args.gds)
    dbu = layout.dbu
    print(f"GDS {args.gds}: top cell {top.name}, {layout.cells()} cells, dbu {dbu:g} um")

    srams = sorted(find_srams(layout, top), key=lambda sram: (len(sram[1]), sram[2].bottom, sram[2].left))
    partitions = [instance for instance in top.each_inst() if instance.cell.name == PARTITION]
    partition_count = sum(instance.size() for instance in partitions)
    at_top = [sram for sram in srams if not sram[1]]
    in_partitions = [sram for sram in srams if sram[1] and sram[1][0] == PARTITION]
    elsewhere = [sram for sram in srams if sram[1] and sram[1][0] != PARTITION]
    print(f"SRAMs: {len(srams)} ({len(at_top)} in {top.name}, {len(in_partitions)} within {partition_count} "
          f"{PARTITION} instances, {len(elsewhere)} elsewhere)")
    for name, parents, box in srams:
        print(f"  {'/'.join(parents + [name])} at {um_box(box, dbu)}")
    if len(at_top) != args.top_srams:
        failures.append(f"{len(at_top)} SRAMs in {top.name} instead of {args.top_srams}")
    if len(in_partitions) != args.partition_srams:
        failures.append(f"{len(in_partitions)} SRAMs within {PARTITION} instead of {args.partition_srams}")
    if elsewhere:
        failures.append(f"{len(elsewhere)} SRAMs outside {top.name} and {PARTITION}")

    # fill shapes of every level that reach into an SRAM's outline
    outlines = db.Region([box for _, _, box in srams])
    print(f"\n{'layer':<8} {'GDS':<7} {'fill shapes':>12} {'inside':>7} {'area inside um2':>16}")
    hits = []
    for name in FRONT_END_LAYERS + MAP_LAYERS:
        index = layout.find_layer(*layers[name])
        if index is None:
            failures.append(f"the GDS holds no {name} fill ({layers[name][0]}/{layers[name][1]}), so it is not "
                            f"the filled chip GDS or the layer table is wrong")
            print(f"{name:<8} {'%d/%d' % layers[name]:<7} {'none':>12}")
            continue
        total = 0
        count = 0
        inside = db.Region()
        for _, _, box in srams:
            shapes = db.RecursiveShapeIterator(layout, top, index, box, False)
            while not shapes.at_end():
                shape = shapes.shape()
                if not (shape.is_box() or shape.is_polygon() or shape.is_path() or shape.is_simple_polygon()):
                    raise CheckError(f"a {name} fill shape of kind {shape.type()} in {shapes.cell().name} is not read")
                polygon = shape.polygon.transformed(shapes.trans())
                if not (db.Region(polygon) & db.Region(box)).is_empty():
                    inside.insert(polygon)
                    count += 1
                    hits.append((name, shapes.cell().name, polygon.bbox()))
                shapes.next()
        for cell in layout.each_cell():
            total += cell.shapes(index).size()
        area = (inside.merged() & outlines).area() * dbu * dbu
        print(f"{name:<8} {'%d/%d' % layers[name]:<7} {total:>12} {count:>7} {area:>16.3f}")
        if not inside.is_empty():
            failures.append(f"{name} fill inside the SRAMs' outlines: {area:.3f} um2")
    if hits:
        print("\nfill inside the SRAMs' outlines")
        for name, cell, box in hits[:SHOWN]:
            print(f"  {name} in {cell} at {um_box(box, dbu)}")
        if len(hits) > SHOWN:
            print(f"  and {len(hits) - SHOWN} more")

    print()
    for failure in failures:
        print(f"FAIL {failure}")
    return not failures


def main():
    tech = "$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/"
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-map", default=os.path.expandvars(tech + "sg13g2.map"))
    parser.add_argument("--layer-properties", default=os.path.expandvars(tech + "sg13g2.lyp"))
    parser.add_argument("--top-srams", type=int, default=TOP_SRAMS)
    parser.add_argument("--partition-srams", type=int, default=PARTITION_SRAMS)
    args = parser.parse_args()
    try:
        passed = run_check(args)
    except (CheckError, OSError, RuntimeError, ValueError, IndexError) as error:
        print(f"FAIL {type(error).__name__}: {error}")
        passed = False
    print("PASS" if passed else "FAIL")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
