import argparse
import sys
from pathlib import Path

CORNERS = ("slow", "fast")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("slacks", help="the sessions' lines: slack: LEVEL NAME MODE CORNER setup S hold H")
    parser.add_argument("--modes", required=True)
    parser.add_argument("--parts", required=True, help="the partition instances, each a fill pattern")
    args = parser.parse_args()
    modes = args.modes.split()
    patterns = {"cwd_part": args.parts.split(), "cwd_chip": ["fill"], "flat": ["fill"]}

    if not Path(args.slacks).is_file():
        print(f"FAIL {args.slacks} is missing")
        sys.exit(1)
    found = {}
    failures = []
    for number, line in enumerate(Path(args.slacks).read_text().splitlines(), 1):
        words = line.split()
        try:
            if words[0] != "slack:" or words[5] != "setup" or words[7] != "hold" or len(words) != 9:
                raise ValueError
            level, name, mode, corner = words[1:5]
            found[(level, name, mode, corner)] = (float(words[6]), float(words[8]))
        except (IndexError, ValueError):
            failures.append(f"{args.slacks}:{number}: unreadable: {line}")

    # a missing session is a failure, never a pass
    for level, names in patterns.items():
        for name in ["nofill"] + names:
            for mode in modes:
                for corner in CORNERS:
                    if (level, name, mode, corner) not in found:
                        failures.append(f"no slacks of {level} {name} {mode} {corner}")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        sys.exit(1)

    # with fill, the worst of the patterns
    def worst(level, mode, corner, check):
        index = 0 if check == "setup" else 1
        values = [(found[(level, name, mode, corner)][index], name) for name in patterns[level]]
        return min(values)

    print(f"{'level':9} {'mode':6} {'corner':6} {'setup without':>13} {'setup with':>10} "
          f"{'hold without':>12} {'hold with':>9}  worst fill")
    summary = {}
    for level in patterns:
        for mode in modes:
            for corner in CORNERS:
                setup, hold = found[(level, "nofill", mode, corner)]
                setup_fill, setup_name = worst(level, mode, corner, "setup")
                hold_fill, hold_name = worst(level, mode, corner, "hold")
                names = setup_name if setup_name == hold_name else f"{setup_name}, {hold_name}"
                print(f"{level:9} {mode:6} {corner:6} {setup:13.3f} {setup_fill:10.3f} {hold:12.3f} {hold_fill:9.3f}  {names}")
                entry = summary.setdefault((level, corner), [setup, setup_fill, hold, hold_fill])
                for index, value in enumerate((setup, setup_fill, hold, hold_fill)):
                    entry[index] = min(entry[index], value)

    print()
    print("worst over the modes")
    print(f"{'level':9} {'corner':6} {'setup without':>13} {'setup with':>10} {'hold without':>12} {'hold with':>9}")
    negative = []
    for (level, corner), (setup, setup_fill, hold, hold_fill) in summary.items():
        print(f"{level:9} {corner:6} {setup:13.3f} {setup_fill:10.3f} {hold:12.3f} {hold_fill:9.3f}")
        for check, value in (("setup", setup), ("setup with fill", setup_fill), ("hold", hold), ("hold with fill", hold_fill)):
            if value < 0:
                negative.append(f"{level} {corner} {check} {value:.3f} ns")
    print()
    if negative:
        for item in negative:
            print(f"FAIL {item}")
        sys.exit(1)
    print("PASS no negative slack with or without fill")


if __name__ == "__main__":
    main()
