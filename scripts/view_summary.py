#!/usr/bin/env python3
"""Figures of the hand-off views for the integration notes.

usage: view_summary.py VIEWS_FOLDER

Reads the views of ssu_lane and ssu_top that make views writes and prints, for each level, the
abstract's pins and layers, each timing model's pins, arcs and clock-to-output range at the
smallest load, the netlists' instance counts and any trace of the withdrawn macro. It stops with
an error where a view is missing or a section is not found.
"""
import os
import re
import sys

LEVELS = ["ssu_lane", "ssu_top"]
CORNERS = ["slow", "typical", "fast"]
WITHDRAWN = "fakeram_256x128"
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def fail(message):
    sys.exit(f"view_summary: {message}")


def read(path):
    if not os.path.isfile(path):
        fail(f"missing view {path}")
    with open(path, errors="replace") as handle:
        return handle.read()


def abstract(path):
    text = read(path)
    pins = re.findall(r"^  PIN (\S+)\s*$", text, re.M)
    if not pins:
        fail(f"no pins in {path}")
    supplies = {}
    for name, body in re.findall(r"^  PIN (\S+)\s*\n(.*?)^  END \1", text, re.M | re.S):
        if re.search(r"USE (POWER|GROUND)", body):
            supplies[name] = sorted(set(re.findall(r"LAYER (\S+) ;", body)))
    found = re.search(r"^  OBS\s*\n(.*?)^  END", text, re.M | re.S)
    if not found:
        fail(f"no obstructions in {path}")
    obstructions = [layer for layer in re.findall(r"LAYER (\S+) ;", found.group(1)) if re.fullmatch(r"M\d", layer)]
    return len(pins), supplies, obstructions


def timing_model(path):
    text = read(path)
    pins = 0
    clock_to_output = []
    for block in re.split(r"^\s*pin\(", text, flags=re.M)[1:]:
        if block.startswith(('"VDD"', '"VSS"')):
            continue
        pins += 1
        head = block.split("pin(")[0]
        for arc in re.findall(r"timing\(\)\s*\{(.*?)\n\s{6}\}", head, re.S):
            if "timing_type : rising_edge" not in arc:
                continue
            for table in re.findall(r"cell_(?:rise|fall)\(\w+\)\s*\{[^}]*values\(\"([^\"]+)\"\)", arc):
                clock_to_output.append(float(table.split(",")[0]))
    arcs = len(re.findall(r"timing_type : rising_edge;", text))
    if pins == 0 or arcs == 0 or not clock_to_output:
        fail(f"no pins or clock-to-output arcs in {path}")
    return pins, arcs, min(clock_to_output), max(clock_to_output)


def instances(path):
    count = 0
    lanes = 0
    for line in read(path).splitlines():
        found = re.match(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w\[\].$]*)\s*\(", line)
        if found and found.group(1) not in KEYWORDS:
            count += 1
            if found.group(1) == "ssu_lane":
                lanes += 1
    if count == 0:
        fail(f"no instances in {path}")
    return count, lanes


def main():
    if len(sys.argv) != 2:
        fail("usage: view_summary.py VIEWS_FOLDER")
    folder = sys.argv[1]
    for level in LEVELS:
        base = os.path.join(folder, level, level)
        pins, supplies, obstructions = abstract(base + ".lef")
        print(f"{level} abstract: {pins} pins, obstructions on {' '.join(obstructions)}")
        for name, layers in sorted(supplies.items()):
            print(f"{level} abstract: supply pin {name} on {' '.join(layers)}")
        for corner in CORNERS:
            pins, arcs, fastest, slowest = timing_model(f"{base}_{corner}.lib")
            print(f"{level} model {corner}: {pins} pins, {arcs} clock-to-output arcs, "
                  f"clock to output {fastest:.1f} to {slowest:.1f} ps at the smallest load")
        logic, lanes = instances(base + ".v")
        physical, _ = instances(base + ".pg.v")
        print(f"{level} netlists: {logic} instances ({lanes} lanes), {physical} with physical cells")
        hits = [suffix for suffix in [".lef", ".v", ".pg.v"] + [f"_{corner}.lib" for corner in CORNERS]
                if WITHDRAWN in read(base + suffix)]
        print(f"{level} withdrawn macro: {'found in ' + ' '.join(hits) if hits else 'none'}")


main()
