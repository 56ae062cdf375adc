#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"
ITEM = re.compile(r"^gate: ([^\s:]+:[^\s:]+:\S+)(?: (\S+))?\s*$")


def expected_keys(name, modes, supplies):
    keys = [f"{name}:{key}" for key in ("constrained:views", "placement:legal", "grid:pins",
                                        "routing:unrouted", "routing:opens", "routing:router_violations")]
    keys += [f"{name}:grid:connected/{supply}" for supply in supplies]
    for mode in modes:
        keys += [f"{name}:sdc:read/{mode}", f"{name}:constrained:endpoints/{mode}",
                 f"{name}:slack:setup/{mode}/{SLOW}", f"{name}:slack:hold/{mode}/{FAST}"]
    return keys


def read_pending(path):
    rows = []
    if not path.exists():
        return rows
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        # keys without a colon are the project's own scripts
        if ":" in key:
            rows.append((key, reason.strip()))
    return rows


def listed(key, rows):
    name, check, item = key.split(":", 2)
    for row, reason in rows:
        parts = row.split(":", 2)
        if len(parts) == 2:
            if fnmatch.fnmatchcase(name, parts[0]) and parts[1] == check:
                return reason
        elif fnmatch.fnmatchcase(key, row):
            return reason
    return None


# A figure is a slack in ns for the slack check and a count for every other
# one; anything else is unread and fails.
def judge(key, figure):
    check = key.split(":")[1]
    try:
        value = float(figure) if check == "slack" else int(figure)
    except (TypeError, ValueError):
        return None
    return value >= 0 if check == "slack" else value == 0


def worse(key, old, new):
    if judge(key, old) is None:
        return old
    if judge(key, new) is None:
        return new
    if key.split(":")[1] == "slack":
        return new if float(new) < float(old) else old
    return new if int(new) > int(old) else old


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--supplies", nargs="+", required=True)
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    parser.add_argument("logs", nargs="+", type=Path)
    args = parser.parse_args()

    figures = {}
    broken = []
    for log in args.logs:
        if not log.exists():
            broken.append(f"{log}: no log")
            continue
        lines = log.read_text(errors="replace").splitlines()
        if not any(line.startswith("gate: done") for line in lines):
            broken.append(f"{log}: the session did not finish")
        if "gate: exit 0" not in lines:
            broken.append(f"{log}: the session did not exit with 0")
        for line in lines:
            match = ITEM.match(line)
            if not match:
                continue
            key, figure = match[1], match[2]
            if not key.startswith(args.name + ":"):
                broken.append(f"{log}: item of another design: {line}")
                continue
            figures[key] = worse(key, figures[key], figure) if key in figures else figure

    rows = read_pending(args.pending)
    counts = {"PASS": 0, "LISTED": 0, "FAIL": 0}
    keys = expected_keys(args.name, args.modes, args.supplies)
    keys += sorted(key for key in figures if key not in keys)
    for key in keys:
        figure = figures.get(key)
        verdict = judge(key, figure)
        note = ""
        if figure is None:
            figure, verdict = "missing", False
        elif verdict is None:
            note = "  (unread)"
            verdict = False
        if verdict:
            status = "PASS"
        else:
            reason = listed(key, rows) if note == "" and figure != "missing" else None
            status = "FAIL" if reason is None else "LISTED"
            if reason:
                note = f"  ({reason})"
        counts[status] += 1
        print(f"{status:6} {key} {figure}{note}")
    for problem in broken:
        counts["FAIL"] += 1
        print(f"FAIL   {problem}")
    print(f"gate {args.name}: {counts['PASS']} pass, {counts['LISTED']} listed, {counts['FAIL']} fail")
    return 1 if counts["FAIL"] else 0


if __name__ == "__main__":
    sys.exit(main())
