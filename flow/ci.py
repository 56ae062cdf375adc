#!/usr/bin/env python3
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LOGS = ROOT / "build" / "ci"

# each lane runs in order; a step that fails stops the steps that need it
LANES = [
    [
        ("model", "model-test", []),
        ("own checks on bad inputs", "own-selftest", []),
        ("function cwd_part", "function-part", []),
        ("function cwd_chip", "function-chip", []),
    ],
    [
        ("BIST start in traffic", "bist-start", []),
        ("interface timing", "interface-timing", []),
        ("chip testbench, stepped starts", "chip-steps", []),
        ("canceller gate enables", "gate-enable-check", []),
        ("reset simulation", "reset-x", []),
    ],
    [
        ("flow cwd_part", "flow-part", []),
        ("gate cwd_part", "gate-part", ["flow cwd_part"]),
        ("early cwd_part", "early-part", ["flow cwd_part"]),
        ("equivalence cwd_part", "equiv-part", ["flow cwd_part"]),
        ("flow cwd_chip", "flow-chip chip-eco", ["flow cwd_part"]),
        ("gate cwd_chip", "gate-chip", ["flow cwd_chip"]),
        ("early cwd_chip", "early-chip", ["flow cwd_chip"]),
        ("equivalence cwd_chip", "equiv-chip", ["flow cwd_chip"]),
        ("floorplan targets", "floorplan-check", ["flow cwd_part", "flow cwd_chip"]),
        ("gate on bad inputs", "gate-selftest", ["flow cwd_part", "flow cwd_chip"]),
        ("shift drop on bad inputs", "shift-drop-selftest", ["flow cwd_part", "flow cwd_chip"]),
    ],
]


def listed_misses():
    # a step of the project's own that is known to fail stands in the pending
    # list under ci_TARGET, a key without a colon
    rows = {}
    path = ROOT / "signoff" / "pending"
    if path.exists():
        for line in path.read_text().splitlines():
            fields = line.split(None, 1)
            if fields and fields[0].startswith("ci_"):
                rows[fields[0][3:]] = fields[1] if len(fields) > 1 else ""
    return rows


LISTED = listed_misses()
results = {}
lock = threading.Lock()


def run_lane(steps):
    for name, target, needs in steps:
        missing = [need for need in needs if results.get(need) not in ("PASS", "LISTED")]
        if missing:
            verdict = "FAIL"
            detail = "not run: needs " + ", ".join(missing)
        else:
            log = LOGS / (target.split()[0] + ".log")
            start = time.time()
            with open(log, "w") as handle:
                code = subprocess.call(["make", "--no-print-directory"] + target.split(),
                                       cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
            verdict = "PASS" if code == 0 else "FAIL"
            detail = f"{time.time() - start:.0f} s, log build/ci/{target.split()[0]}.log"
            if verdict == "FAIL" and target in LISTED:
                verdict = "LISTED"
                detail += f"; listed in signoff/pending: {LISTED[target]}"
            elif verdict == "PASS" and target in LISTED:
                verdict = "FAIL"
                detail += "; passes, so its row in signoff/pending must go"
        with lock:
            results[name] = verdict
            print(f"{verdict} {name} ({detail})", flush=True)


def main():
    LOGS.mkdir(parents=True, exist_ok=True)
    threads = [threading.Thread(target=run_lane, args=(lane,)) for lane in LANES]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()
    passed = sum(1 for verdict in results.values() if verdict == "PASS")
    listed = sum(1 for verdict in results.values() if verdict == "LISTED")
    failed = len(results) - passed - listed
    for name, verdict in results.items():
        if verdict == "FAIL":
            print(f"failed step: {name}")
        elif verdict == "LISTED":
            print(f"listed miss: {name}")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
