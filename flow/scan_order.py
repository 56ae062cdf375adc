#!/usr/bin/env python3
"""Order scan flops into chain segments by location.

The input lists the segments with the places where each starts and ends, the
flops with their place and clock edge, and synchronizer stages that must
follow their first stage. The output gives each segment's flops in shift
order, one "segment name" line per flop.
"""

import argparse
import sys

import numpy as np


def read_flops(path):
    segments = {}
    flops = {}
    follows = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "segment":
                index = int(words[1])
                start = (float(words[2]), float(words[3]))
                end = (float(words[4]), float(words[5]))
                segments[index] = (start, end)
            elif words[0] == "flop":
                flops[words[1]] = (float(words[2]), float(words[3]), words[4])
            elif words[0] == "follows":
                follows[words[2]] = words[1]
            else:
                raise SystemExit(f"scan_order: cannot read {line.strip()}")
    return segments, flops, follows


def make_units(flops, follows):
    # a unit is a flop, or a synchronizer's first stage with its second
    seconds = set(follows.values())
    units = []
    for name, (x, y, edge) in sorted(flops.items()):
        if name in seconds:
            continue
        members = [name]
        if name in follows:
            second = follows[name]
            if flops[second][2] != edge:
                raise SystemExit(f"scan_order: {name} and {second} shift on different edges")
            members.append(second)
        units.append({"members": members, "x": x, "y": y, "edge": edge})
    return units


def split(units, segments, keys, result):
    # recursive bisection: the segments are halved along the axis on which
    # their ends lie furthest apart, and the flops along the same axis, in
    # proportion to the number of segments on each side
    if len(segments) == 1:
        result[segments[0]] = units
        return
    xs = [keys[s][0] for s in segments]
    ys = [keys[s][1] for s in segments]
    axis = "x" if max(xs) - min(xs) >= max(ys) - min(ys) else "y"
    segments = sorted(segments, key=lambda s: keys[s][0 if axis == "x" else 1])
    low = segments[: len(segments) // 2]
    high = segments[len(segments) // 2:]
    units = sorted(units, key=lambda u: (u[axis], u["x"] + u["y"]))
    total = sum(len(u["members"]) for u in units)
    target = total * len(low) / len(segments)
    count = 0
    cut = 0
    while cut < len(units) and abs(count + len(units[cut]["members"]) - target) <= abs(count - target):
        count += len(units[cut]["members"])
        cut += 1
    split(units[:cut], low, keys, result)
    split(units[cut:], high, keys, result)


def nearest_path(units, start):
    # greedy nearest neighbour in Manhattan distance
    if not units:
        return []
    places = np.array([(u["x"], u["y"]) for u in units])
    left = np.ones(len(units), dtype=bool)
    order = []
    here = np.array(start)
    for _ in range(len(units)):
        distance = np.abs(places - here).sum(axis=1)
        distance[~left] = np.inf
        chosen = int(np.argmin(distance))
        left[chosen] = False
        order.append(units[chosen])
        here = places[chosen]
    return order


def order_segment(units, start):
    # falling-edge flops lead their segment, so every change of edge is from
    # falling to rising and no lock-up latch is needed
    falling = nearest_path([u for u in units if u["edge"] == "fall"], start)
    here = (falling[-1]["x"], falling[-1]["y"]) if falling else start
    rising = nearest_path([u for u in units if u["edge"] == "rise"], here)
    return falling + rising


def wire_length(points):
    return sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("flops")
    parser.add_argument("order")
    args = parser.parse_args()

    segments, flops, follows = read_flops(args.flops)
    if not segments or not flops:
        raise SystemExit("scan_order: no segments or no flops")
    units = make_units(flops, follows)
    keys = {i: ((s[0] + e[0]) / 2, (s[1] + e[1]) / 2) for i, (s, e) in segments.items()}
    groups = {}
    split(units, sorted(segments), keys, groups)

    with open(args.order, "w") as out:
        for index in sorted(segments):
            start, end = segments[index]
            ordered = order_segment(groups[index], start)
            names = [name for unit in ordered for name in unit["members"]]
            for name in names:
                out.write(f"{index} {name}\n")
            points = [start] + [(u["x"], u["y"]) for u in ordered] + [end]
            hops = [abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:])]
            falling = sum(len(u["members"]) for u in ordered if u["edge"] == "fall")
            print(f"segment {index}: {len(names)} flops, {falling} on the falling edge, "
                  f"{wire_length(points):.0f} um, longest hop {max(hops):.0f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
