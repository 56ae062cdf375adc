"""Antenna ratios of a chip GDS with the kit's antenna deck made strict.

The kit's deck takes a net as protected once any diffusion joins it, even
one that only a higher metal reaches, and sign-off's own antenna check does
not see the nets that cross into a hardened partition, whose abstract has
no antenna areas. The strict copy counts a net as protected only by a diode
of more than 0.16 um2 and holds every other net to the unprotected limits.
It is written from the kit's deck at run time; each of its edits must match
the deck exactly once. Any marker fails.
"""
import argparse
import hashlib
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

DECK = Path("ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")

# deck text: the kit's, then the strict copy's
EDITS = [
    ("put('has_diode', area(d) > 0.16 ? 1 : 0)", "put('has_diode', 0)"),
    ("{ var => eval(layer.to_s) },", "{ 'd' => diode, var => eval(layer.to_s) },"),
    ("\"put('#{ratio_name}', area(#{var}) / area)\"",
     "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
    ("script_dir = File.expand_path(File.dirname(__FILE__))", None),
]


def strict_deck(kit_deck):
    text = kit_deck.read_text()
    for old, new in EDITS:
        count = text.count(old)
        if count != 1:
            raise SystemExit(f"the kit's antenna deck holds '{old}' {count} times, not once")
        # the deck finds its rule values beside itself
        text = text.replace(old, new if new is not None else f"script_dir = '{kit_deck.parent}'")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="folder for the deck, the report and the log")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    gds = Path(args.gds).resolve()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    kit_deck = Path(os.environ["PDK_ROOT"]) / DECK
    deck = out / "antenna_strict.drc"
    deck.write_text(strict_deck(kit_deck))
    report = out / "antenna_strict.lyrdb"
    report.unlink(missing_ok=True)

    digest = hashlib.sha256(gds.read_bytes()).hexdigest()[:16]
    print(f"GDS {args.gds} (sha256 {digest}...), top cell {args.top}")
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
    with open(out / "antenna_strict.log", "w") as log:
        code = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
    if code != 0 or not report.exists():
        print(f"the deck stopped (exit {code}); see {out / 'antenna_strict.log'}")
        print("FAIL")
        return 1

    root = ElementTree.parse(report).getroot()
    listed = root.find("categories")
    categories = [element.findtext("name").strip("'") for element in listed.iter("category")] if listed is not None else []
    if "Ant.b_Metal1" not in categories or "Ant.b_TopMetal2" not in categories:
        print(f"the report names {len(categories)} rules, without Ant.b_Metal1 and Ant.b_TopMetal2")
        print("FAIL")
        return 1
    markers = {}
    items = root.find("items")
    for item in items if items is not None else []:
        rule = item.findtext("category").strip("'")
        markers[rule] = markers.get(rule, 0) + 1

    print(f"{len(categories)} rules, {sum(markers.values())} markers")
    for rule, count in sorted(markers.items()):
        print(f"  {rule}: {count}")
    print("FAIL" if markers else "PASS")
    return 1 if markers else 0


if __name__ == "__main__":
    sys.exit(main())
