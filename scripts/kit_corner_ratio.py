#!/usr/bin/env python3
"""Slow-to-typical delay ratios of the kit's RVT buffers and flip-flops, at every table point.

The SRAM macros have a typical view only, so their slow-corner timing is taken as the typical one
scaled by the range that the kit's own cells show. Buffers give the ratio of a driven wire, and the
flip-flops' clock-to-output arcs that of a clocked read.
"""
import argparse
import gzip
import re
import sys

CELLS = re.compile(r"^(BUFx\w+|DFFHQNx\w+)_ASAP7_75t_R$")
ARCS = {"BUF": ("Y", "A"), "DFFHQN": ("QN", "CLK")}


def fail(text):
    print(f"kit_corner_ratio: FAIL {text}")
    sys.exit(1)


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt") as stream:
                return stream.read()
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def block_end(text, start):
    """Index just past the brace that closes the block opened at text[start]."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("unbalanced braces")


def blocks(text, keyword):
    """(name, body) of every group such as cell (NAME) { ... } directly in text."""
    found = []
    pattern = re.compile(r"\b" + keyword + r"\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            return found
        end = block_end(text, match.end() - 1)
        found.append((match.group(1), text[match.end():end - 1]))
        position = end


def delay_tables(path):
    """{(cell, pin, related pin, table): [values]} for the arcs that ARCS names."""
    tables = {}
    for cell, cell_body in blocks(read_text(path), "cell"):
        if not CELLS.match(cell):
            continue
        output, related = ARCS["BUF" if cell.startswith("BUF") else "DFFHQN"]
        for pin, pin_body in blocks(cell_body, "pin"):
            if pin != output:
                continue
            for _, timing_body in blocks(pin_body, "timing"):
                match = re.search(r"related_pin\s*:\s*\"?(\w+)\"?", timing_body)
                if not match or match.group(1) != related:
                    continue
                for table in ("cell_rise", "cell_fall"):
                    for _, table_body in blocks(timing_body, table):
                        values = re.search(r"values\s*\(([^)]*)\)", table_body)
                        if not values:
                            fail(f"{path}: {cell} {table} has no values")
                        numbers = [float(v) for v in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", values.group(1))]
                        tables[(cell, pin, related, table)] = numbers
    return tables


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--typical", nargs="+", required=True, help="TT Liberty files")
    parser.add_argument("--slow", nargs="+", required=True, help="SS Liberty files, in the same order")
    arguments = parser.parse_args()
    if len(arguments.typical) != len(arguments.slow):
        fail("as many slow as typical files are needed")

    lowest = highest = None
    points = 0
    for typical_path, slow_path in zip(arguments.typical, arguments.slow):
        typical = delay_tables(typical_path)
        slow = delay_tables(slow_path)
        if not typical:
            fail(f"{typical_path}: no buffer or flip-flop delay table")
        if set(typical) != set(slow):
            fail(f"{typical_path} and {slow_path} hold other arcs")
        for key, typical_values in typical.items():
            slow_values = slow[key]
            if len(typical_values) != len(slow_values):
                fail(f"{key[0]} {key[3]}: tables of other sizes")
            for index, (fast_value, slow_value) in enumerate(zip(typical_values, slow_values)):
                if fast_value <= 0:
                    fail(f"{key[0]} {key[3]}: typical delay {fast_value} at point {index}")
                ratio = slow_value / fast_value
                points += 1
                if lowest is None or ratio < lowest[0]:
                    lowest = (ratio, key[0], key[3], index)
                if highest is None or ratio > highest[0]:
                    highest = (ratio, key[0], key[3], index)

    print(f"kit_corner_ratio: {points} table points")
    print(f"kit_corner_ratio: lowest {lowest[0]:.3f} at {lowest[1]} {lowest[2]} point {lowest[3]}")
    print(f"kit_corner_ratio: highest {highest[0]:.3f} at {highest[1]} {highest[2]} point {highest[3]}")
    print(f"KIT_RATIO_LOW={lowest[0]:.4f}")
    print(f"KIT_RATIO_HIGH={highest[0]:.4f}")


if __name__ == "__main__":
    main()
