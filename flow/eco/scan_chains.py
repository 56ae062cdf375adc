#!/usr/bin/env python3
"""Scan segments of a chip netlist, traced back from the partitions' scan inputs.

Each segment is followed from a partition's scan_in bit through the scan
flops' SCD pins and any buffers or delay cells between them, to the pad
that feeds it. The lengths go out in the stitch report's format, so that
the shift simulation takes them as it takes the stitch stage's, and the
order of every segment goes to a second file.
"""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
OUTPUTS = {"X", "Y", "Q", "Q_N", "p2c"}
PASS_THROUGH = re.compile(r"^sg13g2_(buf|dlygate|dlyb|dly)\w*$")
SCAN_FLOP = re.compile(r"^sg13g2_sdf\w+$")


def bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [part.strip() for part in expression[1:-1].split(",")]
    return [expression]


def parse(path):
    text = open(path).read()
    cells = {}
    drivers = {}
    for cell, name, pins in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {pin: bits(net) for pin, net in PIN.findall(pins)}
        cells[name] = (cell, connections)
        for pin, nets in connections.items():
            if pin in OUTPUTS:
                for net in nets:
                    drivers[net] = (name, pin)
    return cells, drivers


def trace(cells, drivers, net, limit):
    order = []
    while len(order) <= limit:
        if net not in drivers:
            return order, f"undriven net {net}"
        name, pin = drivers[net]
        cell, connections = cells[name]
        if SCAN_FLOP.match(cell):
            order.append(name)
            net = connections["SCD"][0]
        elif PASS_THROUGH.match(cell):
            net = connections["A"][0]
        else:
            return order, name
    return order, "a loop"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--partitions", type=int, default=4)
    parser.add_argument("--bits", type=int, default=2)
    parser.add_argument("--order", required=True)
    options = parser.parse_args()

    cells, drivers = parse(options.netlist)
    flops = sum(1 for cell, _ in cells.values() if SCAN_FLOP.match(cell))
    seen = set()
    failed = False
    with open(options.order, "w") as order_file:
        for part in range(options.partitions):
            name = f"u_part{part}"
            if name not in cells:
                print(f"FAIL no instance {name}")
                return 1
            scan_in = cells[name][1]["scan_in"]
            for bit in range(options.bits):
                segment = part * options.bits + bit
                net = scan_in[len(scan_in) - 1 - bit]
                order, source = trace(cells, drivers, net, flops)
                order.reverse()
                if not source.startswith("\\u_pads.g_link_data"):
                    print(f"FAIL segment {segment}: ends at {source}, not at a link_data pad")
                    failed = True
                twice = seen.intersection(order)
                if twice:
                    print(f"FAIL segment {segment}: {len(twice)} flops also on another segment")
                    failed = True
                seen.update(order)
                print(f"segment {segment}: {len(order)} flops, from {source.lstrip(chr(92))} to {name}/scan_in[{bit}]")
                order_file.write(f"segment {segment}\n")
                for flop in order:
                    order_file.write(f"  {flop.lstrip(chr(92))}\n")
    print(f"{options.partitions * options.bits} segments, {len(seen)} of {flops} scan flops on them")
    if len(seen) != flops:
        print(f"FAIL {flops - len(seen)} scan flops on no segment")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
