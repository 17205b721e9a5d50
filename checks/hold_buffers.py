#!/usr/bin/env python3
# Hold buffer area

import os
import re
import sys
from collections import Counter

LIMIT_PCT = 10.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# repair_timing -hold names its buffers holdN, and the kit's delay cells are the HB family.
HOLD_NAME = re.compile(r"^hold\d+$")
DELAY_MASTER = re.compile(r"^HB\d+xp67_ASAP7_75t_(R|L|SL)$")


def fail(detail):
    print(f"FAIL hold: {detail}", flush=True)
    sys.exit(1)


try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-no_init", "-exit", "-python", os.path.abspath(__file__), *sys.argv[1:]])

if len(sys.argv) != 3:
    print("usage: hold_buffers.py LEVEL DATABASE")
    sys.exit(2)
level, path = sys.argv[1:]
if not os.path.isfile(path):
    fail(f"{path} is missing")
print(f"hold: {level} from {path}", flush=True)
db = odb.dbDatabase.create()
odb.read_db(db, path)
if db.getChip() is None or db.getChip().getBlock() is None:
    fail(f"{path} holds no block")
block = db.getChip().getBlock()
if block.getName() != level:
    fail(f"{path} holds {block.getName()}, not {level}")
dbu = block.getDefUnits()

# Sum the standard cells and the hold buffers
cell_area = 0.0
hold_area = 0.0
hold_count = Counter()
families = Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.isFiller() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
        continue
    if PHYSICAL.match(master.getName()):
        continue
    area = master.getWidth() * master.getHeight() / dbu ** 2
    cell_area += area
    leaf = inst.getName().split("/")[-1]
    by_name = bool(HOLD_NAME.match(leaf))
    by_master = bool(DELAY_MASTER.match(master.getName()))
    if by_name or by_master:
        hold_area += area
        hold_count["named holdN" if by_name else "delay cell"] += 1
    elif master.getName().startswith("BUF"):
        families[re.sub(r"\d+$", "N", leaf) if re.match(r"^[a-z_]+\d+$", leaf) else "other names"] += 1
if cell_area == 0:
    fail(f"no standard cells in {path}")

# Report
print(f"hold: standard cells {cell_area:.1f} um2 without macros, taps, fill and decap")
print(f"hold: hold buffers {sum(hold_count.values())} ({dict(hold_count) or 'none'}), {hold_area:.1f} um2")
print(f"hold: other buffers by name: {', '.join(f'{name} {count}' for name, count in families.most_common(8))}")
share = 100.0 * hold_area / cell_area
passed = share < LIMIT_PCT
print(f"{'PASS' if passed else 'FAIL'} hold {level}: hold buffers {share:.2f}% of cell area, limit under {LIMIT_PCT:.0f}%")
sys.exit(0 if passed else 1)
