import argparse
import sys
from pathlib import Path

UNITS = {"PF": 1.0, "FF": 1e-3}


class Spef:
    def __init__(self, path):
        self.path = path
        self.scale = None
        self.nets = {}


def read_spef(path):
    # each net's total capacitance in pF, times the file's C_UNIT
    if not Path(path).is_file():
        raise SystemExit(f"FAIL {path} is missing")
    spef = Spef(path)
    names = {}
    totals = {}
    in_map = False
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if line.startswith("*C_UNIT"):
                words = line.split()
                if len(words) != 3 or words[2] not in UNITS:
                    raise SystemExit(f"FAIL {path}:{number}: unreadable unit: {line.strip()}")
                spef.scale = float(words[1]) * UNITS[words[2]]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET"):
                in_map = False
                words = line.split()
                try:
                    totals[words[1]] = float(words[2])
                except (IndexError, ValueError):
                    raise SystemExit(f"FAIL {path}:{number}: unreadable net: {line.strip()}")
            elif in_map and line.startswith("*") and not line.startswith(("*PORTS", "*POWER", "*GROUND")):
                words = line.split()
                if len(words) != 2:
                    raise SystemExit(f"FAIL {path}:{number}: unreadable name: {line.strip()}")
                names[words[0]] = words[1]
            elif in_map and line.startswith(("*PORTS", "*POWER", "*GROUND")):
                in_map = False
    if spef.scale is None:
        raise SystemExit(f"FAIL {path} has no C_UNIT")
    if not totals:
        raise SystemExit(f"FAIL {path} holds no nets")
    for key, total in totals.items():
        spef.nets[names.get(key, key).replace("\\", "")] = total * spef.scale
    return spef


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--without", required=True, help="SPEF of the layout without fill")
    parser.add_argument("--with", dest="fills", action="append", required=True, metavar="NAME=SPEF",
                        help="SPEF with one fill pattern, once for each pattern")
    parser.add_argument("--clock-nets", required=True, help="the clock nets, one a line")
    parser.add_argument("--top", type=int, default=10)
    parser.add_argument("--min-increase", type=float, default=0.5,
                        help="least rise of the total wire capacitance, in percent, that shows the fill counted")
    args = parser.parse_args()

    base = read_spef(args.without)
    patterns = {}
    for item in args.fills:
        name, _, path = item.partition("=")
        patterns[name] = read_spef(path)
    failures = []

    total = sum(base.nets.values())
    print(f"{args.level}: {len(base.nets)} nets, {total:.2f} pF of wire capacitance without fill "
          f"(C_UNIT {base.scale:g} pF)")
    print()
    print(f"{'fill of':10} {'with fill (pF)':>15} {'added (pF)':>11} {'share':>7} {'nets that gain':>15}")
    for name, spef in patterns.items():
        if set(spef.nets) != set(base.nets):
            failures.append(f"{spef.path} does not hold the same nets as {base.path}")
            continue
        with_fill = sum(spef.nets.values())
        gain = sum(1 for net, value in spef.nets.items() if value > base.nets[net] + 1e-9)
        share = (with_fill / total - 1) * 100
        print(f"{name:10} {with_fill:15.2f} {with_fill - total:11.2f} {share:6.2f}% {gain:15d}")
        if share < args.min_increase:
            failures.append(f"the fill of {name} adds {share:.2f}% of wire capacitance, under "
                            f"{args.min_increase}%, so the extraction did not count it")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        sys.exit(1)

    # the worst pattern for each net
    added = {}
    for net, value in base.nets.items():
        worst = max(patterns, key=lambda name: patterns[name].nets[net])
        added[net] = (patterns[worst].nets[net] - value, worst)

    def table(nets):
        print(f"{'net':40} {'fill of':10} {'without (fF)':>13} {'with (fF)':>10} {'added (fF)':>11} {'share':>7}")
        for net in nets:
            delta, worst = added[net]
            value = base.nets[net]
            share = delta / value * 100 if value > 0 else 0.0
            print(f"{net:40} {worst:10} {value * 1000:13.2f} {(value + delta) * 1000:10.2f} {delta * 1000:11.2f} "
                  f"{share:6.1f}%")

    print()
    print("largest added capacitance, worst fill pattern for each net")
    table(sorted(added, key=lambda net: -added[net][0])[:args.top])

    shares = sorted((added[net][0] / value, net) for net, value in base.nets.items() if value > 0)
    share, net = shares[-1]
    print()
    print(f"added share of a net's wire capacitance: median {shares[len(shares) // 2][0] * 100:.1f}%, "
          f"{sum(1 for share, _ in shares if share > 0.1)} nets over 10%, "
          f"{sum(1 for share, _ in shares if share > 0.2)} over 20%, largest {share * 100:.1f}% "
          f"({net}, {base.nets[net] * 1000:.2f} fF without fill)")

    if not Path(args.clock_nets).is_file():
        print(f"FAIL {args.clock_nets} is missing")
        sys.exit(1)
    clocks = [line.strip() for line in Path(args.clock_nets).read_text().splitlines() if line.strip()]
    found = [net for net in clocks if net in base.nets]
    if not found:
        print(f"FAIL none of the {len(clocks)} clock nets of {args.clock_nets} is in {base.path}")
        sys.exit(1)
    before = sum(base.nets[net] for net in found)
    after = sum(base.nets[net] + added[net][0] for net in found)
    print()
    print(f"clock nets: {len(found)} of {len(clocks)} extracted, {before:.3f} pF without fill, {after:.3f} pF with "
          f"the worst pattern for each net, {(after - before) * 1000:+.1f} fF ({(after / before - 1) * 100:+.2f}%)")
    table(sorted(found, key=lambda net: -added[net][0])[:3])
    print()
    print("PASS the extraction counts the fill of every pattern")


if __name__ == "__main__":
    main()
