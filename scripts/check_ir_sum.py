#!/usr/bin/env python3
# Static IR drop of the lane and the top added per rail, against the unit's 2% of the supply
#   usage: scripts/check_ir_sum.py LANE_REPORT TOP_REPORT   (report.json of each level's whole signoff run)

import json
import re
import sys

# A lane's grid hangs from the top's at its M6 pins, so the two drops add on every rail.
LIMIT_PCT = 2.0

# signoff's ir check gives each supply net an item drop/NET whose text starts with the drop in
# percent of the supply, such as "0.41 % (at most 0.6), 2.9 mV at ...".
ITEM = re.compile(r"^drop/(\S+)$")
VALUE = re.compile(r"^\s*([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) %")


class Unreadable(Exception):
    pass


def drops(path):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise Unreadable(f"{path}: not JSON ({error})")

    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        raise Unreadable(f"{path}: no ir check (verdict {report.get('verdict')}, the run left it out)")

    found = {}
    for item in check.get("items", []):
        match = ITEM.match(item.get("name", ""))
        if not match:
            continue
        rail = match.group(1)
        value = VALUE.match(item.get("text", ""))
        if item.get("status") == "error" or not value:
            raise Unreadable(f"{path}: drop/{rail} has no figure ({item.get('text', '')!r})")
        found[rail] = float(value.group(1))
    if not found:
        first = (check.get("items") or [{}])[0]
        raise Unreadable(f"{path}: the ir check ({check.get('status')}) has no drop/NET item"
                         f" ({first.get('name')}: {first.get('text')})")

    # The figure is the worst rail, so it must match the items read above
    figure = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if not isinstance(figure, (int, float)) or abs(figure - max(found.values())) > 1e-3:
        raise Unreadable(f"{path}: figure ir_drop_pct ({figure!r}) is not the worst of {found}")
    return found


def main():
    if len(sys.argv) != 3:
        print("usage: check_ir_sum.py LANE_REPORT TOP_REPORT")
        return 2

    try:
        lane = drops(sys.argv[1])
        top = drops(sys.argv[2])
    except Unreadable as error:
        print(f"check_ir_sum: FAIL ({error})")
        return 1

    failures = 0
    for rail in sorted(lane.keys() | top.keys()):
        if rail not in lane or rail not in top:
            level = "lane" if rail not in lane else "top"
            print(f"check_ir_sum: FAIL  {rail:<6} no drop at the {level}")
            failures += 1
            continue
        total = lane[rail] + top[rail]
        passed = total <= LIMIT_PCT
        print(f"check_ir_sum: {'pass' if passed else 'FAIL'}  {rail:<6} lane {lane[rail]:.3f}% + top {top[rail]:.3f}%"
              f" = {total:.3f}% (at most {LIMIT_PCT}%)")
        failures += not passed

    if failures:
        print(f"check_ir_sum: FAIL ({failures} of {len(lane.keys() | top.keys())} rails)")
        return 1
    print(f"check_ir_sum: pass ({len(lane)} rails)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
