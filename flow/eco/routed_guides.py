#!/usr/bin/env python3
"""Horizontal wires of a routed DEF, written as route guides for scripts/check_columns.py."""
import argparse
import re
import sys


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--layers", nargs="+", default=["M2", "M4", "M6"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(args.def_path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {args.def_path}: {error.strerror}")
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if section is None:
        fail(f"no NETS in {args.def_path}")

    # Segments of each net, joined where they touch on one track
    layers = set(args.layers)
    nets = []
    for statement in section.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        wiring = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\s", statement)
        if name is None or len(wiring) < 2:
            continue
        spans = {}
        for piece in re.split(r"\bNEW\b", " ".join(wiring[1:])):
            piece = re.split(r"\+\s*[A-Z]", piece)[0]
            words = piece.split()
            if not words or words[0] not in layers:
                continue
            point = None
            for token in re.findall(r"VIRTUAL\s*\([^)]*\)|RECT\s*\([^)]*\)|\([^)]*\)", piece):
                if not token.startswith("("):
                    point = None
                    continue
                values = token.strip("()").split()
                if point is None:
                    point = (int(values[0]), int(values[1]))
                    continue
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                if y == point[1] and x != point[0]:
                    spans.setdefault((words[0], y), []).append((min(x, point[0]), max(x, point[0])))
                point = (x, y)
        rects = []
        for (layer, y), pieces in sorted(spans.items()):
            pieces.sort()
            low, high = pieces[0]
            for start, end in pieces[1:] + [(None, None)]:
                if start is not None and start <= high:
                    high = max(high, end)
                    continue
                rects.append((low, y, high, y, layer))
                low, high = start, end
        if rects:
            nets.append((name.group(1), rects))

    if not nets:
        fail(f"no routed wire on {' '.join(args.layers)} in {args.def_path}")
    with open(args.out, "w") as out:
        out.write(f"# Horizontal wires of {args.def_path} on {' '.join(args.layers)}\n")
        for name, rects in nets:
            out.write(f"{name}\n(\n")
            out.writelines(f"{xmin} {ymin} {xmax} {ymax} {layer}\n" for xmin, ymin, xmax, ymax, layer in rects)
            out.write(")\n")
    print(f"{sum(len(rects) for _, rects in nets)} wires of {len(nets)} nets on {' '.join(args.layers)}")


if __name__ == "__main__":
    main()
