import sys
import tomllib
from pathlib import Path

# The sign-off configuration names the grid's feed points at the supply
# pads; they move with the partition's outline, so they are held to the ones
# that the grid stage wrote for this layout.
config = tomllib.loads(Path(sys.argv[1]).read_text())
results = Path(sys.argv[2])
stated = config.get("power", {}).get("sources", {})

missing = []
lines = []
for net in ("VDD", "VSS"):
    built = []
    for line in (results / f"sources_{net}.txt").read_text().splitlines():
        x, y, _, _, layer, pad = [field.strip() for field in line.split(",")]
        built.append((layer, float(x), float(y)))
    given = [(layer, float(x), float(y)) for layer, x, y in stated.get(net, [])]
    for point in built:
        if not any(layer == point[0] and abs(x - point[1]) < 0.5 and abs(y - point[2]) < 0.5 for layer, x, y in given):
            missing.append((net, point))
    if len(given) != len(built):
        missing.append((net, f"{len(given)} points given, {len(built)} pads"))
    points = ", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in built)
    lines.append(f"sources.{net} = [{points}]")

if missing:
    for net, point in missing:
        print(f"sources: {net} feed point {point} is not in {sys.argv[1]}")
    print("this layout's feed points:")
    print("\n".join(lines))
    sys.exit(1)
print(f"sources: the {sys.argv[1]} feed points match this layout")
