#!/usr/bin/env python3
"""Congestion map of a global route: the gcells of the router's congestion report
drawn over the die, its partitions and SRAMs, as a PNG."""

import argparse
import re
import struct
import sys
import zlib

SCALE = 4  # pixels per micron


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    units = 1000.0
    die = None
    macros = []
    in_components = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(n) for n in re.findall(r"-?\d+", line)]
            die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if match and match.group(2) in sizes:
                width, height = sizes[match.group(2)]
                if match.group(5) in ("R90", "R270", "MXR90", "MYR90"):
                    width, height = height, width
                x = float(match.group(3)) / units
                y = float(match.group(4)) / units
                macros.append((match.group(2), (x, y, x + width, y + height)))
    if die is None:
        sys.exit(f"FAIL no DIEAREA in {path}")
    return die, macros


def read_congestion(path):
    text = open(path).read()
    cells = re.findall(r"comment: capacity:(\d+) usage:(\d+) congestion:\d+\s*\n\s*bbox = "
                       r"\(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
    if text.count("violation type:") != len(cells):
        sys.exit(f"FAIL {path}: {text.count('violation type:')} entries, {len(cells)} read")
    return [(int(c), int(u), (float(a), float(b), float(d), float(e))) for c, u, a, b, d, e in cells]


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, macros = read_def(args.def_file, read_sizes(args.lef))
    cells = read_congestion(args.report)
    width = int((die[2] - die[0]) * SCALE) + 1
    height = int((die[3] - die[1]) * SCALE) + 1
    pixels = bytearray([255] * width * height * 3)

    def fill(box, colour, outline=False):
        x0 = max(0, int((box[0] - die[0]) * SCALE))
        x1 = min(width - 1, int((box[2] - die[0]) * SCALE))
        y0 = max(0, int((die[3] - box[3]) * SCALE))
        y1 = min(height - 1, int((die[3] - box[1]) * SCALE))
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                if outline and x0 < x < x1 and y0 < y < y1:
                    continue
                pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(colour)

    for master, box in macros:
        fill(box, (215, 215, 215) if master == "frm_slice" else (160, 190, 230))
    for master, box in macros:
        fill(box, (90, 90, 90), outline=True)
    overflow = 0
    for capacity, usage, box in cells:
        over = usage - capacity
        overflow += max(0, over)
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        mark = (min(box[0], x - 1.0), min(box[1], y - 1.0), max(box[2], x + 1.0), max(box[3], y + 1.0))
        fill(mark, (220, 0, 0) if over > 0 else (255, 150, 0))
    fill(die, (0, 0, 0), outline=True)
    write_png(args.out, pixels, width, height)
    print(f"Congestion map: {len(cells)} gcells at or over capacity, {overflow} tracks over, {args.out}")


if __name__ == "__main__":
    main()
