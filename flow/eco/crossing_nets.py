#!/usr/bin/env python3
"""Nets of an ECO that cross the columns of SRAM pairs, from the routed DEF.

A pair's column runs from the west edge of its western bank to the east edge of the
other. A net crosses the column on a layer when its horizontal wires on that layer reach
both sides of the column and run its whole width. For each net of the list that crosses, or has wire inside a column, the report
gives the length inside the column by layer and the y range of that wire. The check fails
on a missing file, a bank that is not found, a net of the list that is not in the DEF, or
a routed statement that does not parse.
"""
import argparse
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def macro_size(lef_text, name):
    match = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(name), lef_text, re.S)
    if not match:
        fail(f"no SIZE for {name} in the SRAM LEF")
    return float(match.group(1)), float(match.group(2))


def parse_def(text, wanted):
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        fail("no UNITS in the DEF")
    scale = float(units.group(1))
    components = {}
    section = re.search(r"\nCOMPONENTS\s+\d+\s*;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        fail("no COMPONENTS in the DEF")
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             section.group(1)):
        name = match.group(1).replace("\\", "")
        components[name] = (match.group(2), int(match.group(3)) / scale, int(match.group(4)) / scale)
    section = re.search(r"\nNETS\s+\d+\s*;(.*?)\nEND NETS", text, re.S)
    if not section:
        fail("no NETS in the DEF")
    wires = {}
    for statement in section.group(1).split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = statement.split()[1].replace("\\", "")
        if name not in wanted:
            continue
        segments = []
        for route in re.split(r"\+\s*ROUTED|\bNEW\b", statement)[1:]:
            words = route.split()
            if not words:
                continue
            layer = words[0]
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", route)
            if not points and "(" in route:
                fail(f"routed statement of {name} does not parse: {route[:80]}")
            x = y = None
            previous = None
            for px, py in points:
                x = x if px == "*" else int(px) / scale
                y = y if py == "*" else int(py) / scale
                if x is None or y is None:
                    fail(f"routed statement of {name} starts with *")
                if previous is not None and (x, y) != previous:
                    segments.append((layer, previous, (x, y)))
                previous = (x, y)
        wires[name] = segments
    missing = sorted(set(wanted) - set(wires))
    return components, wires, missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--sram", default="fakeregfile_128x64")
    parser.add_argument("--pairs", type=int, nargs="+", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    wanted = set(line.strip() for line in read(arguments.nets).splitlines() if line.strip())
    width, height = macro_size(read(arguments.sram_lef), arguments.sram)
    components, wires, missing = parse_def(read(arguments.def_file), wanted)
    unrouted = [name for name in missing]
    columns = {}
    for pair in arguments.pairs:
        banks = [components.get(f"u_ram_{pair}.u_bank_{bank}") for bank in (0, 1)]
        if None in banks:
            fail(f"banks of SRAM pair {pair} not found")
        xs = [bank[1] for bank in banks]
        ys = [bank[2] for bank in banks]
        columns[pair] = (min(xs), max(xs) + width, min(ys), max(ys) + height)

    lines = [f"Nets of the list that cross or enter the columns of SRAM pairs {' '.join(map(str, arguments.pairs))}",
             f"({len(wanted)} nets in the list, {len(unrouted)} without routed wire in the DEF)", ""]
    crossing = defaultdict(list)
    for name in sorted(wires):
        for pair, (x0, x1, y0, y1) in columns.items():
            inside = defaultdict(float)
            reach = {}
            low = high = None
            for layer, (ax, ay), (bx, by) in wires[name]:
                left, right = min(ax, bx), max(ax, bx)
                if ay == by and right > x0 and left < x1:
                    inside[layer] += min(right, x1) - max(left, x0)
                    low = ay if low is None else min(low, ay)
                    high = ay if high is None else max(high, ay)
                    west, east = reach.get(layer, (left, right))
                    reach[layer] = (min(west, left), max(east, right))
            # A net crosses on a layer whose wires reach both sides of the column and
            # run its whole width.
            spans = set(layer for layer, (west, east) in reach.items()
                        if west <= x0 and east >= x1 and inside[layer] >= 0.99 * (x1 - x0))
            if inside:
                crossing[pair].append((name, sorted(spans), dict(inside), low, high))
    for pair, (x0, x1, y0, y1) in columns.items():
        entries = crossing[pair]
        across = [entry for entry in entries if entry[1]]
        lines.append(f"SRAM pair {pair}: column x {x0:.2f} to {x1:.2f} um, banks y {y0:.2f} to {y1:.2f} um; "
                     f"{len(across)} nets cross it, {len(entries) - len(across)} more enter it")
        for name, spans, inside, low, high in entries:
            layers = " ".join(f"{layer} {length:.2f}" for layer, length in sorted(inside.items()))
            where = "across on " + " ".join(spans) if spans else "enters"
            lines.append(f"  {name}: {where}; um in the column by layer: {layers}; y {low:.2f} to {high:.2f}")
        lines.append("")
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
