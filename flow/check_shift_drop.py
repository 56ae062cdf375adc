#!/usr/bin/env python3
import argparse
import sys
import tomllib
from pathlib import Path

NETS = ("VDD", "VSS")


class CheckError(Exception):
    pass


def read_summary(path):
    figures = {}
    lines = Path(path).read_text().splitlines()
    if not lines:
        raise CheckError(f"{path} is empty")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) != 2:
            raise CheckError(f"{path}:{number} is not read: {line!r}")
        key, value = words
        if key != "level":
            try:
                value = float(value)
            except ValueError:
                raise CheckError(f"{path}:{number} is not read: {line!r}") from None
        figures[key] = value
    return figures


def lef_resistances(path):
    ohms = {}
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.split("#")[0].split()
        if len(words) == 2 and words[0] == "LAYER":
            layer = words[1]
        elif layer and words == ["END", layer]:
            layer = None
        elif layer and words[:1] == ["RESISTANCE"] and words[-1] == ";":
            ohms[layer] = float(words[-2])
    if not ohms:
        raise CheckError(f"{path} gives no layer resistances")
    return ohms


# The solver must see the kit's resistances, not the wire estimates that the
# layout flow stores in the database.
def resistance_faults(figures, path):
    faults = []
    for layer, ohms in lef_resistances(path).items():
        solved = figures.get(f"ohms_{layer}")
        if solved is None:
            faults.append(f"{layer}: no resistance in the summary")
        elif abs(solved - ohms) > 1e-6 * ohms:
            faults.append(f"{layer} solved at {solved:g} ohm, the technology LEF gives {ohms:g}")
    return faults


# The sign-off limits hold the workload at 1.0 times, the level's share
# divided by 1.25; the shift figure at 1.25 times is held to the share itself.
def limit_pct(path, scale):
    limits = tomllib.loads(Path(path).read_text()).get("limits", {})
    if "ir_drop_pct" not in limits:
        raise CheckError(f"{path} gives no [limits] ir_drop_pct")
    return limits["ir_drop_pct"] * scale


def run_check(args):
    figures = read_summary(args.summary)
    level = figures.get("level")
    if level not in ("cwd_part", "cwd_chip"):
        raise CheckError(f"{args.summary} names no level")
    for key in ("registers", "toggle", "power_mw"):
        if key not in figures:
            raise CheckError(f"{args.summary} has no {key}")
    if figures["registers"] <= 0 or figures["power_mw"] <= 0:
        raise CheckError(f"{args.summary}: no shift activity ({figures['registers']:.0f} registers, "
                         f"{figures['power_mw']} mW)")
    if level == "cwd_chip":
        if figures.get("partitions", 0) <= 0 or figures.get("partition_mw", 0) <= 0:
            raise CheckError(f"{args.summary}: the partitions draw no power, so the top's currents lack their load")

    ohms_faults = resistance_faults(figures, args.tech_lef)
    share = limit_pct(args.limits, args.scale)
    limit_mv = share / 100 * args.supply * 1000
    print(f"{level}: scan shift, {figures['registers']:.0f} registers toggling at {figures['toggle']:g} a shift cycle")
    print(f"own cells {figures['power_mw']:.1f} mW", end="")
    if level == "cwd_chip":
        print(f", {figures['partitions']:.0f} partitions at {figures['partition_mw']:.1f} mW each", end="")
    print(f"; figures at {args.scale:g} times, limit {share:.2f}% ({limit_mv:.1f} mV) of {args.supply:g} V")
    print()
    header = ("net", "load (mW)", "drop (mV)", f"at {args.scale:g} times (mV)", "share", "limit (mV)", "verdict")
    rows = []
    failures = []
    for net in NETS:
        missing = [key for key in ("load_mw", "drop_mv", "max_current_ma") if f"{net}_{key}" not in figures]
        if missing:
            failures.append(f"{net}: no {', '.join(missing)} in {args.summary}")
            continue
        drop = figures[f"{net}_drop_mv"] * args.scale
        verdict = "PASS" if drop <= limit_mv else "FAIL"
        if verdict == "FAIL":
            failures.append(f"{net} drops {drop:.2f} mV at {args.scale:g} times, over {limit_mv:.1f} mV")
        rows.append((net, f"{figures[f'{net}_load_mw']:.1f}", f"{figures[f'{net}_drop_mv']:.3f}", f"{drop:.3f}",
                     f"{100 * drop / (args.supply * 1000):.3f}%", f"{limit_mv:.1f}", verdict))
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(cell).ljust(widths[i]) for i, cell in enumerate(row)).rstrip())
    print()
    if not ohms_faults:
        print(f"layer resistances as in {Path(args.tech_lef).name}")
    failures += ohms_faults
    for failure in failures:
        print(f"FAIL {failure}")
    return not failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--summary", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--supply", type=float, default=1.2)
    args = parser.parse_args()
    try:
        passed = run_check(args)
    except (CheckError, OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL {type(error).__name__}: {error}")
        passed = False
    print("PASS" if passed else "FAIL")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
