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
        ("function cwd_part", "function-part", []),
        ("function cwd_chip", "function-chip", []),
    ],
    [
        ("flow cwd_part", "flow-part", []),
        ("early cwd_part", "early-part", ["flow cwd_part"]),
        ("equivalence cwd_part", "equiv-part", ["flow cwd_part"]),
        ("flow cwd_chip", "flow-chip", ["flow cwd_part"]),
        ("early cwd_chip", "early-chip", ["flow cwd_chip"]),
        ("equivalence cwd_chip", "equiv-chip", ["flow cwd_chip"]),
        ("floorplan targets", "floorplan-check", ["flow cwd_part", "flow cwd_chip"]),
    ],
]

results = {}
lock = threading.Lock()


def run_lane(steps):
    for name, target, needs in steps:
        missing = [need for need in needs if results.get(need) != "PASS"]
        if missing:
            verdict = "FAIL"
            detail = "not run: needs " + ", ".join(missing)
        else:
            log = LOGS / (target + ".log")
            start = time.time()
            with open(log, "w") as handle:
                code = subprocess.call(["make", "--no-print-directory", target],
                                       cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
            verdict = "PASS" if code == 0 else "FAIL"
            detail = f"{time.time() - start:.0f} s, log build/ci/{target}.log"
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
    failed = len(results) - passed
    for name, verdict in results.items():
        if verdict != "PASS":
            print(f"failed step: {name}")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
