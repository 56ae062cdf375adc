#!/usr/bin/env python3
"""Copy a stitched partition netlist with one flop cut out of a chain.

The flop DEPTH places before scan_out[CHAIN] takes its scan data from the
flop two places up the chain, so the one between drops out and the chain is
one flop short. The shift simulation must fail on the copy.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--chain", type=int, default=1)
    parser.add_argument("--depth", type=int, default=1000)
    args = parser.parse_args()

    text = open(args.netlist).read()
    cells = {}
    driver = {}
    for match in INSTANCE.finditer(text):
        master, name = match[1], match[2]
        pins = {pin: net.strip() for pin, net in PIN.findall(match[3])}
        cells[name] = (master, pins, match.span(3))
        for pin in ("Q", "X", "Y"):
            if pin in pins:
                driver[pins[pin]] = name

    # walk up the chain from the output port through buffers, inverters and flops
    net = f"scan_out[{args.chain}]"
    flops = []
    while net in driver and len(flops) <= args.depth + 1:
        name = driver[net]
        master, pins, _ = cells[name]
        if "SCD" in pins:
            flops.append(name)
            net = pins["SCD"]
        else:
            net = pins["A"]
    if len(flops) <= args.depth + 1:
        raise SystemExit(f"scan_chain_skip: chain {args.chain} has only {len(flops)} flops")

    cut, skipped = flops[args.depth], flops[args.depth + 1]
    master, pins, (start, end) = cells[cut]
    skipped_data = re.search(r"\.SCD\(([^()]*)\)", text[slice(*cells[skipped][2])])[1]
    body = re.sub(r"\.SCD\([^()]*\)", lambda _: f".SCD({skipped_data})", text[start:end])
    with open(args.copy, "w") as out:
        out.write(text[:start] + body + text[end:])
    print(f"scan_chain_skip: {skipped.strip()} left out of chain {args.chain}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
