import argparse
import json
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent / "chip"))
from fill import FILL_DATATYPE, LAYERS  # noqa: E402

# The extraction rules know the routing metals only, so the front-end fill
# (Activ, GatPoly) is left out.
METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")

# the top routes over the partitions on these layers alone
OVER_PARTITIONS = ("TopMetal1", "TopMetal2")


def write_boxes(path, boxes):
    count = 0
    with open(path, "w") as out:
        for name, region in boxes:
            for polygon in region.each():
                pieces = [polygon] if polygon.is_box() else polygon.decompose_trapezoids()
                for piece in pieces:
                    if not piece.is_box():
                        raise SystemExit(f"{path}: a {name} fill shape is not rectangular: {piece}")
                    box = piece.bbox()
                    out.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
                    count += 1
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--plan", required=True, help="the chip floorplan's plan (floorplan_plan.json)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in (args.gds, args.plan):
        if not Path(path).is_file():
            raise SystemExit(f"{path} is missing")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    if layout.dbu != 0.001:
        raise SystemExit(f"database unit {layout.dbu} um, where the layout's DEF has 1000 to the um")
    numbers = {name: number for name, number, *_ in LAYERS}

    fill = {}
    for name in METALS:
        index = layout.find_layer(numbers[name], FILL_DATATYPE)
        fill[name] = db.Region(top.shapes(index)) if index is not None else db.Region()
        fill[name].merged_semantics = False
    for name in ("Metal2", "Metal3"):
        if fill[name].is_empty():
            raise SystemExit(f"the GDS holds no {name} fill ({numbers[name]}/{FILL_DATATYPE})")

    # partition instances, named by their place in the plan
    plan = json.loads(Path(args.plan).read_text())
    places = {}
    for name, (x, y, orient) in plan["partitions"].items():
        places[(round(x * 1000), round(y * 1000), orient)] = name
    found = {}
    for instance in top.each_inst():
        if instance.cell.name != "cwd_part":
            continue
        box = instance.bbox()
        orient = {"r0": "R0", "m0": "MX"}.get(instance.trans.to_s().split()[0], "other")
        key = (box.left, box.bottom, orient)
        if key not in places:
            raise SystemExit(f"cwd_part at {box} ({instance.trans}) is not a place of the plan")
        found[places[key]] = instance
    missing = sorted(set(plan["partitions"]) - set(found))
    if missing:
        raise SystemExit(f"no cwd_part instance for {', '.join(missing)}")

    # each partition's fill in its own coordinates
    outlines = db.Region()
    for name in sorted(found):
        instance = found[name]
        outline = db.Region(instance.bbox())
        outlines += outline
        back = instance.cplx_trans.inverted()
        boxes = [(layer, (fill[layer] & outline).transformed(back)) for layer in METALS]
        count = write_boxes(out / f"{name}.fill", boxes)
        print(f"{name}: {count} fill boxes ({instance.trans})")

    # the top's fill, off the partitions below TopMetal1
    boxes = [(layer, fill[layer] if layer in OVER_PARTITIONS else fill[layer] - outlines) for layer in METALS]
    count = write_boxes(out / "cwd_chip.fill", boxes)
    print(f"cwd_chip: {count} fill boxes")


if __name__ == "__main__":
    main()
