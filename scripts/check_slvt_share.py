# SLVT share of the standard cells in netlists or databases
#   usage: openroad -python -exit -no_init scripts/check_slvt_share.py FILE[:COPIES] ...

import os
import re
import sys

LIMIT = 0.32
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(SL|L|R)$")

# Tap, fill and decap cells are not logic and would thin the share, so they are left out
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NETLIST_CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(?:SL|L|R))\s+\S")


def masters_of_netlist(path):
    with open(path) as netlist:
        for line in netlist:
            match = NETLIST_CELL.match(line)
            if match:
                yield match.group(1)


def masters_of_database(path):
    import odb

    # odb aborts the process on a missing file
    if not os.path.isfile(path):
        raise OSError(f"{path} does not exist")

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    for inst in block.getInsts():
        yield inst.getMaster().getName()


def count(path):
    counts = {flavour: 0 for flavour in FLAVOURS}
    masters = masters_of_database(path) if path.endswith(".odb") else masters_of_netlist(path)
    for master in masters:
        match = KIT_CELL.match(master)
        if match and not PHYSICAL.match(match.group(1)):
            counts[match.group(2)] += 1
    return counts


def share(counts):
    total = sum(counts.values())
    return counts["SL"] / total if total else 0.0


def line(name, counts):
    figures = ", ".join(f"{FLAVOURS[flavour]} {counts[flavour]:,}" for flavour in FLAVOURS)
    return f"{name}: {figures}, SLVT share {100 * share(counts):.1f}% (limit {100 * LIMIT:.0f}%)"


arguments = sys.argv[1:]
if not arguments:
    print("check_slvt_share: FAIL (no netlist or database given)")
    sys.exit(1)

failures = 0
unit = {flavour: 0 for flavour in FLAVOURS}
for argument in arguments:
    path, _, copies = argument.partition(":")
    copies = int(copies or 1)
    try:
        counts = count(path)
    except (OSError, AttributeError) as error:
        print(f"check_slvt_share: FAIL ({path} could not be read: {error})")
        failures += 1
        continue
    if sum(counts.values()) == 0:
        print(f"check_slvt_share: FAIL ({path} has no ASAP7 cells)")
        failures += 1
        continue
    name = path if copies == 1 else f"{path} x {copies}"
    print("check_slvt_share: " + line(name, counts))
    if share(counts) > LIMIT:
        failures += 1
    for flavour in FLAVOURS:
        unit[flavour] += copies * counts[flavour]

if len(arguments) > 1:
    print("check_slvt_share: " + line("together", unit))
    if share(unit) > LIMIT:
        failures += 1

if failures:
    print("check_slvt_share: FAIL")
    sys.exit(1)
print("check_slvt_share: pass")
