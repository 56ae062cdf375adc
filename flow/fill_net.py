import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
from fill_compare import read_spef  # noqa: E402


def layer_widths(lef):
    widths = {}
    layer = None
    for line in Path(lef).read_text().splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["END"]:
            layer = None
        elif layer and words[:1] == ["WIDTH"] and len(words) >= 2:
            widths.setdefault(layer, round(float(words[1]) * 1000))
    return widths


def net_routing(def_path, net):
    # the statement of one net in the NETS section, up to its semicolon
    head = re.compile(r"^\s*- %s\s" % re.escape(net))
    lines = []
    inside = False
    with open(def_path) as text:
        for line in text:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if not lines and line.startswith("END NETS"):
                break
            if lines or head.match(line):
                lines.append(line)
                if line.rstrip().endswith(";"):
                    break
    if not lines:
        raise SystemExit(f"net {net} is not in {def_path}")
    return " ".join(lines)


def wire_shapes(routing, widths):
    # wire segments and patches of the routed net, as boxes by layer
    shapes = {}
    for piece in re.split(r"\+ ROUTED|\bNEW\b", routing)[1:]:
        words = piece.replace("(", " ( ").replace(")", " ) ").split()
        layer = words[0]
        if layer not in widths:
            continue
        points = []
        index = 1
        while index < len(words):
            if words[index] == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                if points and words[index - 1] == "RECT":
                    x, y = points[-1]
                    dx1, dy1, dx2, dy2 = (int(value) for value in values)
                    shapes.setdefault(layer, db.Region()).insert(db.Box(x + dx1, y + dy1, x + dx2, y + dy2))
                    index = end + 1
                    continue
                previous = points[-1] if points else (0, 0)
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                points.append((x, y))
                index = end + 1
            else:
                index += 1
        half = widths[layer] // 2
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            box = db.Box(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
            shapes.setdefault(layer, db.Region()).insert(box)
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True, help="the technology LEF, for the layers' wire widths")
    parser.add_argument("--fill", required=True, help="fill boxes in the layout's coordinates")
    parser.add_argument("--net", required=True)
    parser.add_argument("--reach", type=float, default=0.5, help="fill within this many um of a wire edge counts")
    parser.add_argument("--spef", nargs=2, metavar=("WITHOUT", "WITH"))
    args = parser.parse_args()

    widths = layer_widths(args.lef)
    shapes = wire_shapes(net_routing(args.def_path, args.net), widths)
    if not shapes:
        raise SystemExit(f"net {args.net} has no routed wire")
    for region in shapes.values():
        region.merge()

    # fill on the wire's own layer and on the layers below and above it
    order = [name for name in widths if name.startswith(("Metal", "TopMetal"))]
    wanted = set()
    for layer in shapes:
        index = order.index(layer)
        wanted.update(order[max(index - 1, 0):index + 2])
    fill = {name: db.Region() for name in wanted}
    with open(args.fill) as text:
        for line in text:
            layer, *box = line.split()
            if layer in wanted:
                fill[layer].insert(db.Box(*(int(value) for value in box)))
    reach = round(args.reach * 1000)

    print(f"net {args.net}: wire edge with fill within {args.reach} um on its own layer, and wire over fill of the "
          f"layer below or under fill of the layer above")
    print(f"{'layer':10} {'wire (um)':>10} {'edge (um)':>10} {'beside fill (um)':>17} {'over fill':>10} {'under fill':>11}")
    for layer in sorted(shapes, key=order.index):
        region = shapes[layer]
        edges = region.edges()
        near = fill[layer].interacting(region.sized(reach))
        beside = edges.inside_part(near.sized(reach))
        index = order.index(layer)
        shares = []
        for other in (order[index - 1] if index > 0 else None, order[index + 1] if index + 1 < len(order) else None):
            covered = (region & fill[other]).area() if other else 0
            shares.append(covered / region.area() * 100)
        length = region.area() / widths[layer] / 1000
        print(f"{layer:10} {length:10.1f} {edges.length() / 1000:10.1f} {beside.length() / 1000:17.1f} "
              f"{shares[0]:9.1f}% {shares[1]:10.1f}%")

    if args.spef:
        without, with_fill = (read_spef(path) for path in args.spef)
        before, after = without.nets[args.net], with_fill.nets[args.net]
        print(f"wire capacitance {before * 1000:.2f} fF without fill, {after * 1000:.2f} fF with fill, "
              f"{(after - before) * 1000:+.2f} fF ({(after / before - 1) * 100:+.1f}%)")


if __name__ == "__main__":
    main()
