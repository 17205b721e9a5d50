"""Feed points of the top's supply, as the specification's Power section states them.

Run as: openroad -python -exit flow/bump_sources.py ODB
Prints the [power] sources of signoff/rfe_top.toml. Each rail has a bump every 50 um in x and y, VDD's offset
by half a pitch from VSS's, with a 16 um pad; the points are on the rail's M9 straps under the pad, every 4 um.
"""
import sys

import odb
from openroad import Design, Tech

PITCH = 50.0
PAD = 16.0
STEP = 4.0

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width, height = die.xMax() / dbu, die.yMax() / dbu

offsets = {"VDD": PITCH / 4, "VSS": 3 * PITCH / 4}
for name, offset in offsets.items():
    straps = []
    for swire in block.findNet(name).getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != "M9":
                continue
            straps.append((box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
    if not straps:
        sys.exit(f"no M9 strap on {name}")
    points = []
    bump_x = offset
    while bump_x < width:
        bump_y = offset
        while bump_y < height:
            for x0, y0, x1, y1 in straps:
                centre = (x0 + x1) / 2
                if abs(centre - bump_x) > PAD / 2:
                    continue
                y = bump_y - PAD / 2
                while y <= bump_y + PAD / 2 + 1e-6:
                    if y0 <= y <= y1:
                        points.append((centre, y))
                    y += STEP
            bump_y += PITCH
        bump_x += PITCH
    if not points:
        sys.exit(f"no feed point on {name}")
    text = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points)
    print(f"sources.{name} = [{text}]")
