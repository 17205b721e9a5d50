#!/usr/bin/env python3
# SLVT share

import os
import re
import sys
from collections import Counter

LIMIT_PCT = 35.0
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KIT = re.compile(r"\w+_ASAP7_75t_(R|L|SL)")
MACRO = re.compile(r"^(fakeram\w+|rfe_lane)$")


def fail(detail):
    print(f"FAIL slvt: {detail}", flush=True)
    sys.exit(1)


# Read the masters of a netlist's cells
def netlist_masters(path):
    with open(path) as netlist:
        text = netlist.read()
    modules = re.findall(r"^module (\S+)", text, re.M)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, expected one flat level")
    masters = re.findall(r"^\s*(\S+)\s+(?:\\\S+ |[A-Za-z_][\w$]*)\s*\(", text, re.M)
    masters = [master for master in masters if master not in ("module", "input", "output", "inout", "wire", "assign")]
    return [(master, "physical" if PHYSICAL.match(master) else "macro" if MACRO.match(master) else "cell")
            for master in masters]


# Read the masters of a database's instances
def database_masters(path):
    try:
        import odb
    except ImportError:
        os.execvp("openroad", ["openroad", "-no_init", "-exit", "-python", os.path.abspath(__file__), *sys.argv[1:]])
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"{path} holds no block")
    masters = []
    for inst in db.getChip().getBlock().getInsts():
        master = inst.getMaster()
        if master.isBlock():
            kind = "macro"
        elif master.isFiller() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER") or PHYSICAL.match(master.getName()):
            kind = "physical"
        else:
            kind = "cell"
        masters.append((master.getName(), kind))
    return masters


if len(sys.argv) != 2:
    print("usage: slvt_share.py DATABASE.odb|NETLIST.v")
    sys.exit(2)
path = sys.argv[1]
if not os.path.isfile(path):
    fail(f"{path} is missing")
masters = database_masters(path) if path.endswith(".odb") else netlist_masters(path)
print(f"slvt: {len(masters)} instances in {path}", flush=True)

# Count standard cells by threshold flavour
counts = Counter()
left_out = Counter()
unknown = set()
for master, kind in masters:
    if kind == "cell":
        match = KIT.fullmatch(master)
        if not match:
            unknown.add(master)
            continue
        counts[FLAVOURS[match.group(1)]] += 1
    else:
        left_out[kind] += 1
total = sum(counts.values())
if unknown:
    fail(f"cells of no known flavour: {sorted(unknown)[:8]}")
if total == 0:
    fail(f"no standard cells in {path}")
for flavour in FLAVOURS.values():
    print(f"slvt: {flavour:5} {counts[flavour]:7d} cells, {100.0 * counts[flavour] / total:5.1f}%")
print(f"slvt: {total} standard cells, left out {left_out['macro']} macros and {left_out['physical']} tap, fill and decap cells")

# Judge the share
share = 100.0 * counts["SLVT"] / total
passed = share <= LIMIT_PCT
print(f"{'PASS' if passed else 'FAIL'} slvt: {counts['SLVT']} of {total} cells are SLVT, {share:.1f}%, limit {LIMIT_PCT:.0f}%")
sys.exit(0 if passed else 1)
