#!/usr/bin/env python3
"""Channels between the partitions of a level, from its DEF and the partition's LEF.

The requirements hold the channels between partitions to at most 10 um. The
partitions must stand in one row: each one's east neighbour overlaps it in y, and
the channel is the gap between the two outlines. The check fails on a missing
file, a missing SIZE or UNITS line, a count of partitions other than the one
expected, overlapping outlines, partitions not in one row, or a channel over the
limit.
"""
import argparse
import re
import sys

ORIENT_SWAPS = {"E", "W", "FE", "FW"}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def lef_size(path, macro):
    inside = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif inside and words[:1] == ["SIZE"]:
                return float(words[1]), float(words[3])
            elif inside and words[:2] == ["END", macro]:
                break
    fail(f"no SIZE of MACRO {macro} in {path}")


def def_partitions(path, macro):
    units = None
    found = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+" + re.escape(macro) +
                         r"\s+.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = pattern.match(line)
            if match:
                found.append((match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)))
    if units is None:
        fail(f"no UNITS DISTANCE MICRONS line in {path}")
    return [(name, x / units, y / units, orient) for name, x, y, orient in found]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--count", type=int, required=True)
    parser.add_argument("--max-um", type=float, required=True)
    args = parser.parse_args()

    width, height = lef_size(args.lef, args.macro)
    partitions = def_partitions(args.def_path, args.macro)
    if len(partitions) != args.count:
        fail(f"{len(partitions)} instances of {args.macro} in {args.def_path}, {args.count} expected")
    boxes = []
    for name, x, y, orient in partitions:
        dx, dy = (height, width) if orient in ORIENT_SWAPS else (width, height)
        boxes.append((x, y, x + dx, y + dy, name))
    boxes.sort()
    failures = 0
    widest = 0.0
    for west, east in zip(boxes, boxes[1:]):
        gap = east[0] - west[2]
        in_row = east[1] < west[3] and west[1] < east[3]
        state = "PASS" if in_row and 0.0 <= gap <= args.max_um else "FAIL"
        note = "" if in_row else ", not in one row"
        print(f"{state} channel {west[4]} to {east[4]}: {gap:.3f} um{note} (limit {args.max_um:g} um)")
        failures += state == "FAIL"
        widest = max(widest, gap)
    if failures:
        print(f"CHECK FAILED: {failures} of {len(boxes) - 1} channels")
        sys.exit(1)
    print(f"CHECK PASSED: {len(boxes) - 1} channels, widest {widest:.3f} um")


if __name__ == "__main__":
    main()
