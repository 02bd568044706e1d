# Cells as placed: the lane and the top against the unit's target
#   usage: openroad -python -exit -no_init scripts/check_cell_count.py --lane ODB --top ODB

import argparse
import os
import re
import sys

import odb

# The specification asks for about 108,000 cells and 24 SRAM macros. We read "about" as
# within 10% either way.
TARGET = 108000
TOLERANCE = 0.10
MACROS = 24
LANES = 4

# Counted as placed: standard cells without fill, tap and decap, and no macros
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def census(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    figures = {"cells": 0, "physical": 0, "lanes": 0, "macros": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() == "ssu_lane":
            figures["lanes"] += 1
        elif master.isBlock():
            figures["macros"] += 1
        elif PHYSICAL.match(master.getName()):
            figures["physical"] += 1
        else:
            figures["cells"] += 1
    return figures


parser = argparse.ArgumentParser()
parser.add_argument("--lane", required=True)
parser.add_argument("--top", required=True)
args = parser.parse_args()

# odb aborts the process on a missing file
for path in (args.lane, args.top):
    if not os.path.isfile(path):
        print(f"check_cell_count: FAIL ({path} does not exist)")
        sys.exit(1)

lane = census(args.lane)
top = census(args.top)
for name, figures in (("ssu_lane", lane), ("ssu_top", top)):
    print(f"check_cell_count: {name:<9} {figures['cells']:>7,} cells, {figures['macros']} macros, "
          f"{figures['physical']:,} tap, fill and decap cells left out")

unit_cells = top["lanes"] * lane["cells"] + top["cells"]
unit_macros = top["lanes"] * lane["macros"] + top["macros"]
low = TARGET * (1 - TOLERANCE)
high = TARGET * (1 + TOLERANCE)
print(f"check_cell_count: unit      {unit_cells:>7,} cells = {top['lanes']} x {lane['cells']:,} + "
      f"{top['cells']:,}, {100 * (unit_cells / TARGET - 1):+.1f}% against {TARGET:,} "
      f"(allowed {low:,.0f} to {high:,.0f})")
print(f"check_cell_count: unit      {unit_macros:>7} macros against {MACROS}")

failures = []
if top["lanes"] != LANES:
    failures.append(f"{args.top} holds {top['lanes']} lanes, not {LANES}")
if not low <= unit_cells <= high:
    failures.append(f"{unit_cells:,} cells lie outside {low:,.0f} to {high:,.0f}")
if unit_macros != MACROS:
    failures.append(f"{unit_macros} macros, not {MACROS}")

for failure in failures:
    print(f"check_cell_count: {failure}")
if failures:
    print("check_cell_count: FAIL")
    sys.exit(1)
print("check_cell_count: pass")
