#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db

# the specification's keep-out, the northeast corner of the core
KEEPOUT_UM = 250.0
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
# the supply straps that the floorplan lets cross the keep-out, with their vias
STRAP_LAYERS = ["TopMetal1", "TopVia2", "TopMetal2"]
TOLERANCE_UM = 0.001
BAND_UM = 20.0
SHOWN = 20


class CheckError(Exception):
    pass


def need(path, what):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{what} {path} is missing")
    return path


# GDS layer numbers of each layer name in the kit's LEF/DEF layer map
def read_layer_map(path):
    numbers = {}
    for number, line in enumerate(need(path, "layer map").read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
            raise CheckError(f"{path}:{number} is not read: {line.strip()}")
        name = fields[1].split("/")[0] if fields[0] == "NAME" else fields[0]
        numbers.setdefault(name, set()).add(int(fields[2]))
    table = {}
    for name in METALS + STRAP_LAYERS:
        found = numbers.get(name, set())
        if len(found) != 1:
            raise CheckError(f"{path} gives {name} {len(found)} layer numbers instead of one")
        table[name] = found.pop()
    return table


def read_sites(path):
    text = need(path, "cell LEF").read_text()
    sites = {}
    for match in re.finditer(r"^\s*SITE\s+(\S+)\s*\n(.*?)^\s*END\s+\1", text, re.S | re.M):
        size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", match[2])
        if size:
            sites[match[1]] = (float(size[1]), float(size[2]))
    return sites


# design, die and rows from the DEF's head; the core is the rows' bounding box
def read_def_head(path, sites):
    design = dbu = die = None
    rows = []
    with open(need(path, "DEF")) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                break
            if words[0] == "DESIGN":
                design = words[1]
            elif words[0] == "UNITS":
                dbu = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = numbers[:4]
            elif words[0] == "ROW":
                row = re.fullmatch(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+)(?: STEP (\d+) (\d+))? ;",
                                   " ".join(words))
                if row is None:
                    raise CheckError(f"{path}: row not read: {line.strip()}")
                rows.append(row.groups())
    if design is None or dbu is None or die is None:
        raise CheckError(f"{path}: no DESIGN, UNITS or DIEAREA ahead of the components")
    if not rows:
        raise CheckError(f"{path}: no rows, so no core")
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            raise CheckError(f"site {site} of {path} is not in the cell LEF")
        width, height = sites[site]
        x, y = int(x) / dbu, int(y) / dbu
        step_x, step_y = int(step_x or 0) / dbu, int(step_y or 0) / dbu
        boxes.append((x, y, x + (int(count_x) - 1) * step_x + width, y + (int(count_y) - 1) * step_y + height))
    core = tuple(round(value, 3) for value in (min(b[0] for b in boxes), min(b[1] for b in boxes),
                                               max(b[2] for b in boxes), max(b[3] for b in boxes)))
    return design, tuple(value / dbu for value in die), core, len(rows)


def read_outline(path):
    text = need(path, "floorplan outline").read_text()
    values = {}
    for name in ("core_area", "keepout"):
        match = re.search(r"^set %s \{([^}]*)\}" % name, text, re.M)
        if match is None:
            raise CheckError(f"{path} has no '{name}'")
        try:
            values[name] = tuple(float(number) for number in match[1].split())
        except ValueError:
            raise CheckError(f"{path}: '{name}' is not read: {match[1]}")
        if len(values[name]) != 4:
            raise CheckError(f"{path}: '{name}' has {len(values[name])} numbers instead of four")
    return values


def same(first, second):
    return all(abs(a - b) <= TOLERANCE_UM for a, b in zip(first, second))


def um(box, dbu):
    return f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f})"


# shapes of one layer that reach into the square, through every level of the hierarchy
def shapes_inside(layout, top, index, square):
    square_region = db.Region(square)
    found = []
    shapes = db.RecursiveShapeIterator(layout, top, index, square, True)
    while not shapes.at_end():
        shape = shapes.shape()
        if shape.is_text():
            point = shapes.trans() * shape.text.trans.disp
            if square.left < point.x < square.right and square.bottom < point.y < square.top:
                found.append((shapes.cell().name, db.Box(point, point), "text"))
        elif shape.is_box() or shape.is_polygon() or shape.is_path() or shape.is_simple_polygon():
            polygon = shape.polygon.transformed(shapes.trans())
            if not (db.Region(polygon) & square_region).is_empty():
                found.append((shapes.cell().name, polygon.bbox(), "shape"))
        else:
            raise CheckError(f"a shape of kind {shape.type()} in {shapes.cell().name} is not read")
        shapes.next()
    return found


def run_check(args):
    table = read_layer_map(args.layer_map)
    design, die, core, row_count = read_def_head(args.def_file, read_sites(args.cell_lef))
    outline = read_outline(args.outline)
    keepout = (round(core[2] - KEEPOUT_UM, 3), round(core[3] - KEEPOUT_UM, 3), core[2], core[3])
    failures = []

    print(f"layer map {args.layer_map}: " + ", ".join(f"{name} {table[name]}" for name in METALS))
    print(f"DEF {args.def_file}: design {design}, {row_count} rows, core ({core[0]:.3f}, {core[1]:.3f}) "
          f"to ({core[2]:.3f}, {core[3]:.3f})")
    print(f"keep-out, the core's northeast {KEEPOUT_UM:g} um: ({keepout[0]:.3f}, {keepout[1]:.3f}) "
          f"to ({keepout[2]:.3f}, {keepout[3]:.3f})")
    print(f"outline {args.outline}: core {outline['core_area']}, keep-out {outline['keepout']}")
    if not same(outline["core_area"], core):
        failures.append(f"the outline's core {outline['core_area']} is not the rows' core {core}")
    if not same(outline["keepout"], keepout):
        failures.append(f"the outline's keep-out {outline['keepout']} is not the core's northeast "
                        f"{KEEPOUT_UM:g} um {keepout}")

    layout = db.Layout()
    layout.read(str(need(args.gds, "GDS")))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{args.gds} has {len(tops)} top cells instead of one")
    top = tops[0]
    dbu = layout.dbu
    bbox = top.bbox()
    print(f"GDS {args.gds}: top cell {top.name}, {layout.cells()} cells, dbu {dbu:g} um, "
          f"extent {um(bbox, dbu)}")
    if top.name != design:
        failures.append(f"the GDS's top cell {top.name} is not the DEF's design {design}")
    if not same((bbox.left * dbu, bbox.bottom * dbu, bbox.right * dbu, bbox.top * dbu), die):
        failures.append(f"the GDS's extent {um(bbox, dbu)} is not the DEF's die {die}")
    square = db.Box(*(round(value / dbu) for value in keepout))
    band = square.enlarged(round(BAND_UM / dbu), round(BAND_UM / dbu))

    # every datatype of each metal, as stored and as flattened into the square
    print(f"\n{'layer':<10} {'GDS':<8} {'stored':>10} {'within 20 um':>13} {'inside':>7}")
    hits = []
    for name in METALS:
        indexes = [index for index in layout.layer_indexes() if layout.get_info(index).layer == table[name]]
        if not indexes:
            failures.append(f"the GDS holds no layer {table[name]} ({name}), so the layer map or the GDS is wrong")
            continue
        for index in sorted(indexes, key=lambda index: layout.get_info(index).datatype):
            info = layout.get_info(index)
            stored = sum(cell.shapes(index).size() for cell in layout.each_cell())
            near = db.RecursiveShapeIterator(layout, top, index, band, True)
            nearby = 0
            while not near.at_end():
                nearby += 1
                near.next()
            inside = shapes_inside(layout, top, index, square)
            hits += [(f"{name} {info.layer}/{info.datatype}",) + hit for hit in inside]
            print(f"{name:<10} {f'{info.layer}/{info.datatype}':<8} {stored:>10} {nearby:>13} {len(inside):>7}")
    if hits:
        failures.append(f"{len(hits)} Metal1 to Metal5 shapes inside the keep-out")
        print("\nshapes inside the keep-out")
        for layer, cell, box, kind in hits[:SHOWN]:
            print(f"  {layer} {kind} of {cell} at {um(box, dbu)}")
        if len(hits) > SHOWN:
            print(f"  and {len(hits) - SHOWN} more")

    # cell instances in the square; strap vias hold nothing below TopMetal1
    strap_numbers = {table[name] for name in STRAP_LAYERS}
    layers_of = {}
    straps = Counter()
    cells = []
    instances = db.RecursiveInstanceIterator(layout, top, square, True)
    instances.max_depth = 0
    while not instances.at_end():
        cell = instances.inst_cell()
        box = cell.bbox().transformed(instances.trans() * instances.inst_trans())
        if not (box & square).empty() and (box & square).area() > 0:
            if cell.cell_index() not in layers_of:
                layers_of[cell.cell_index()] = {layout.get_info(index).layer for index in layout.layer_indexes()
                                                if not cell.bbox(index).empty()}
            if layers_of[cell.cell_index()] <= strap_numbers:
                straps[cell.name] += 1
            else:
                cells.append((cell.name, box))
        instances.next()
    print(f"\nstrap vias in the keep-out: {sum(straps.values())}"
          + (f" ({', '.join(f'{count} {name}' for name, count in straps.most_common())})" if straps else ""))
    print(f"cell instances in the keep-out: {len(cells)}")
    for name, box in cells[:SHOWN]:
        print(f"  {name} at {um(box, dbu)}")
    if cells:
        failures.append(f"{len(cells)} cell instances inside the keep-out")

    print()
    for failure in failures:
        print(f"FAIL {failure}")
    return not failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", help="the DEF the GDS was streamed from (final.def beside it)")
    parser.add_argument("--outline", help="the floorplan's outline (floorplan_outline.tcl beside the DEF)")
    parser.add_argument("--layer-map", default=os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map"))
    parser.add_argument("--cell-lef", default=os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"))
    args = parser.parse_args()
    args.def_file = args.def_file or str(Path(args.gds).with_name("final.def"))
    args.outline = args.outline or str(Path(args.def_file).with_name("floorplan_outline.tcl"))
    try:
        passed = run_check(args)
    except (CheckError, OSError, RuntimeError, ValueError, IndexError) as error:
        print(f"FAIL {type(error).__name__}: {error}")
        passed = False
    print("PASS" if passed else "FAIL")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
