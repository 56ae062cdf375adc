# The drop analysis feeds each supply at the points of the sign-off
# configuration, which must lie on the pad straps that the grid stage draws
# and lists in sources_NET.txt. A floorplan that moves the pads moves them.
import sys
import tomllib
from pathlib import Path

config = tomllib.loads(Path(sys.argv[1]).read_text())
layout = Path(sys.argv[2])
status = 0
for net, wanted in config["power"]["sources"].items():
    drawn = []
    for line in (layout / f"sources_{net}.txt").read_text().splitlines():
        fields = [field.strip() for field in line.split(",")]
        drawn.append([fields[4], float(fields[0]), float(fields[1])])
    given = [[layer, float(x), float(y)] for layer, x, y in wanted]
    if sorted(given) != sorted(drawn):
        status = 1
        print(f"feed points of {net}: the configuration gives {given}, the grid drew {drawn}")
    else:
        print(f"feed points of {net}: {len(drawn)} as drawn")
sys.exit(status)
