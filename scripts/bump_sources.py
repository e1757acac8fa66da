# Bump feed points for the top's IR analysis

import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--pitch", type=float, default=45.0)
parser.add_argument("--row-offset", type=float, default=22.5)
parser.add_argument("--pad", type=float, default=20.0)
parser.add_argument("--layer", default="M9")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
dbu = block.getDefUnits()
die = block.getDieArea()
width = die.xMax() / dbu
height = die.yMax() / dbu
print(f"bump_sources: die {width:.3f} x {height:.3f} um", file=sys.stderr)

# Straps of each rail on the top layer
straps = {"VDD": [], "VSS": []}
for name in straps:
    net = block.findNet(name)
    if net is None:
        sys.exit(f"bump_sources: no net {name}")
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != args.layer:
                continue
            straps[name].append((box.xMin() / dbu, box.xMax() / dbu, box.yMin() / dbu, box.yMax() / dbu))
    if not straps[name]:
        sys.exit(f"bump_sources: {name} has no {args.layer} straps")

# Place the bumps in two rows, centered, alternating VDD and VSS along each
# row and between the rows
count = int(width // args.pitch)
first_x = (width - (count - 1) * args.pitch) / 2.0
rows = [height / 2.0 - args.row_offset, height / 2.0 + args.row_offset]
points = {"VDD": [], "VSS": []}
for row, y in enumerate(rows):
    for index in range(count):
        x = first_x + index * args.pitch
        rail = "VDD" if (index + row) % 2 == 0 else "VSS"

        # Feed each strap of the rail under the pad at three heights
        half = args.pad / 2.0
        found = 0
        for x1, x2, y1, y2 in straps[rail]:
            center = (x1 + x2) / 2.0
            if abs(center - x) > half or y1 > y - half or y2 < y + half:
                continue
            for offset in (-0.4 * args.pad, 0.0, 0.4 * args.pad):
                points[rail].append((center, y + offset))
            found += 1
        if found == 0:
            sys.exit(f"bump_sources: no {rail} strap under the bump at {x:.1f}, {y:.1f}")
print(f"bump_sources: {count} bumps a row, {len(points['VDD'])} VDD and {len(points['VSS'])} VSS points",
      file=sys.stderr)

# Write the TOML table
print("# Bump feed points, written by scripts/bump_sources.py from the top's grid")
print("[power]")
for rail in ("VDD", "VSS"):
    entries = ", ".join(f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in points[rail])
    print(f"sources.{rail} = [{entries}]")
