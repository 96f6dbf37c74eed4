#!/usr/bin/env python3
"""East-west routing demand against the free tracks at the columns of SRAM pairs.

The column of a pair runs from the west edge of its western bank to the east
edge of the other, and every boundary of the DEF's GCELLGRID X inside it is a
cut. At a cut, the demand of a horizontal layer is the number of guide
rectangles of that layer with xmin < x < xmax. Its free tracks are the TRACKS Y
of that layer in the die that no blocking shape of the layer covers at x. The
blocking shapes are the macros' OBS and PIN shapes from the LEFs, the special
nets' wires and vias (defined in the DEF or in the technology LEF), and the DEF's
layer blockages. A shape covers a track when
xmin <= x <= xmax and the track's centre line lies in ymin <= y <= ymax, with no
allowance for the wire's width or spacing. The DEF's regular wiring is not read
(global routing leaves none).

The worst cut of a column is the one with the largest total demand over free
tracks. Its figures are split into zones by the y-ranges of the partition under
the pair and of the pair itself. The column counted against the limit is the band
above the partition and the partition's own M6, which crossing nets can take
without a repeater; the south edge under the partition is shown but not counted.
Cuts lie over a bank, not in the gap between the banks. A note names each layer
of the band whose own use exceeds the limit. A guide counts in the zone that holds its
centre, so a gcell that straddles a zone edge can put demand in a zone with no
free track of its layer. The check fails when the worst use exceeds the limit,
and on a missing file or section, a guide line that does not parse, a bank not
found or a cut with no free track. Lines of the guide file that start with # are
comments.
"""
import argparse
import bisect
import re
import sys

ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
report_path = None


def fail(message):
    print(f"FAIL {message}")
    if report_path:
        with open(report_path, "w") as report:
            report.write(f"FAIL {message}\n")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# LEF: size and blocking shapes per layer, in microns
def read_lef(path, layers):
    macros = {}
    macro = None
    layer = None
    for line in read(path).splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["MACRO"]:
            macro = {"size": None, "shapes": []}
            macros[words[1]] = macro
        elif macro is None or not words:
            continue
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer in layers:
            numbers = [float(word) for word in words[1:] if word != "MASK"][-4:]
            macro["shapes"].append((layer, *numbers))
        elif words[0] == "POLYGON" and layer in layers:
            fail(f"POLYGON on {layer} in {path} is not read")
    for name, macro in macros.items():
        if macro["size"] is None:
            fail(f"no SIZE of MACRO {name} in {path}")
    if not macros:
        fail(f"no MACRO in {path}")
    return macros


# Technology LEF: the fixed vias, which a DEF's special nets may use without defining them
def read_lef_vias(path, layers):
    vias = {}
    via = None
    layer = None
    for line in read(path).splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["VIA"] and len(words) > 1:
            via = vias.setdefault(words[1], [])
        elif words[:1] == ["END"] and via is not None:
            via = None
        elif via is None or not words:
            continue
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer in layers:
            via.append((layer, *[float(word) for word in words[1:] if word != "MASK"][-4:]))
        elif words[0] == "POLYGON" and layer in layers:
            fail(f"via POLYGON on {layer} in {path} is not read")
    if not vias:
        fail(f"no VIA in {path}")
    return vias


def place(box, width, height, orient):
    xmin, ymin, xmax, ymax = box
    corners = []
    for x, y in ((xmin, ymin), (xmax, ymax)):
        corners.append({"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y),
                        "FS": (x, height - y), "W": (height - y, x), "E": (y, width - x),
                        "FW": (y, x), "FE": (height - y, width - x)}[orient])
    (x1, y1), (x2, y2) = corners
    return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


# DEF sections
def statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.M | re.S)
    return [] if match is None else [part.strip() for part in match.group(1).split(";") if part.strip()]


def via_shapes(text, layers):
    vias = {}
    for statement in statements(text, "VIAS"):
        name = statement.split()[1]
        shapes = []
        for layer, x1, y1, x2, y2 in re.findall(r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*"
                                                 r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            if layer in layers:
                shapes.append((layer, int(x1), int(y1), int(x2), int(y2)))
        if "+ VIARULE" in statement:
            fields = dict((match.group(1), match.group(2).split()) for match in
                          re.finditer(r"\+\s*(\w+)\s+([^+]*)", statement))
            cut_x, cut_y = map(int, fields["CUTSIZE"])
            space_x, space_y = map(int, fields["CUTSPACING"])
            rows, columns = map(int, fields.get("ROWCOL", ["1", "1"]))
            enclosure = list(map(int, fields["ENCLOSURE"]))
            offset = list(map(int, fields.get("OFFSET", ["0"] * 4)))
            origin_x, origin_y = map(int, fields.get("ORIGIN", ["0", "0"]))
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            bottom, _, top = fields["LAYERS"]
            for layer, index in ((bottom, 0), (top, 2)):
                if layer in layers:
                    x = origin_x + offset[index]
                    y = origin_y + offset[index + 1]
                    grow_x = half_x + enclosure[index]
                    grow_y = half_y + enclosure[index + 1]
                    shapes.append((layer, x - grow_x, y - grow_y, x + grow_x, y + grow_y))
        vias[name] = shapes
    return vias


def special_shapes(text, layers, vias):
    shapes = []
    for statement in statements(text, "SPECIALNETS"):
        for segment in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\s|\bNEW\b", statement)[1:]:
            segment = re.split(r"\+\s*(?!SHAPE|STYLE|MASK|RECT|POLYGON)[A-Z]", segment)[0]
            if "POLYGON" in segment:
                fail("special-net POLYGON is not read")
            rect = re.match(r"\s*\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", segment)
            if rect:
                if rect.group(1) in layers:
                    x1, y1, x2, y2 = map(int, rect.groups()[1:])
                    shapes.append((rect.group(1), min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                continue
            segment = re.sub(r"\+\s*(?:SHAPE|STYLE|MASK)\s+\S+", " ", segment)
            tokens = re.findall(r"\([^)]*\)|\S+", segment)
            layer, half = tokens[0], int(tokens[1]) / 2
            point = None
            for token in tokens[2:]:
                if token.startswith("("):
                    words = token.strip("()").split()
                    x = point[0] if words[0] == "*" else int(words[0])
                    y = point[1] if words[1] == "*" else int(words[1])
                    if point is not None and layer in layers:
                        shapes.append((layer, min(x, point[0]) - (half if x == point[0] else 0),
                                       min(y, point[1]) - (half if y == point[1] else 0),
                                       max(x, point[0]) + (half if x == point[0] else 0),
                                       max(y, point[1]) + (half if y == point[1] else 0)))
                    point = (x, y)
                elif token in vias:
                    shapes += [(via_layer, point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2)
                               for via_layer, x1, y1, x2, y2 in vias[token]]
                elif token not in ORIENTS:
                    fail(f"special-net wiring not read at '{token}'")
    return shapes


def read_def(path, layers, lefs, lef_vias):
    text = read(path)
    units = re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    if units is None or die is None:
        fail(f"no UNITS DISTANCE MICRONS or DIEAREA in {path}")
    units = int(units.group(1))
    numbers = [int(number) for number in re.findall(r"-?\d+", die.group(1))]
    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))

    gcells = set()
    for start, count, step in re.findall(r"^GCELLGRID\s+X\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)", text, re.M):
        gcells.update(int(start) + index * int(step) for index in range(int(count)))
    if not gcells:
        fail(f"no GCELLGRID X in {path}")

    tracks = {layer: set() for layer in layers}
    for start, count, step, names in re.findall(r"^TRACKS\s+Y\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)"
                                                r"[^;]*?\bLAYER\s+([^;]*);", text, re.M):
        for layer in set(names.split()) & set(layers):
            tracks[layer].update(int(start) + index * int(step) for index in range(int(count)))
    for layer in layers:
        if not tracks[layer]:
            fail(f"no TRACKS Y of layer {layer} in {path}")
        tracks[layer] = sorted(y for y in tracks[layer] if die[1] <= y <= die[3])

    instances = {}
    shapes = []
    masters = {name: macro for lef in lefs for name, macro in lef.items()}
    for statement in statements(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s*(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         statement, re.S)
        if match is None or match.group(2) not in masters:
            continue
        name, master, x, y, orient = match.groups()
        macro = masters[master]
        width, height = (round(size * units) for size in macro["size"])
        x, y = int(x), int(y)
        swap = orient in ("E", "W", "FE", "FW")
        instances[name] = (master, x, y, x + (height if swap else width), y + (width if swap else height))
        for layer, *box in macro["shapes"]:
            x1, y1, x2, y2 = place([round(value * units) for value in box], width, height, orient)
            shapes.append((layer, x + x1, y + y1, x + x2, y + y2))

    for statement in statements(text, "BLOCKAGES"):
        layer = re.match(r"-\s+LAYER\s+(\S+)", statement)
        if layer and layer.group(1) in layers:
            if "POLYGON" in statement:
                fail(f"layer blockage POLYGON on {layer.group(1)} is not read")
            for x1, y1, x2, y2 in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                             statement):
                x1, y1, x2, y2 = map(int, (x1, y1, x2, y2))
                shapes.append((layer.group(1), min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))

    vias = {name: [(layer, *[round(value * units) for value in box]) for layer, *box in via]
            for name, via in lef_vias.items()}
    vias.update(via_shapes(text, layers))
    shapes += special_shapes(text, layers, vias)
    return units, die, sorted(gcells), tracks, instances, shapes


def read_guides(path, layers, columns):
    guides = []
    state = "name"
    for number, line in enumerate(read(path).splitlines(), 1):
        words = line.split()
        if line.startswith("#"):
            continue
        elif state == "name" and len(words) == 1 and words[0] not in "()":
            state = "open"
        elif state == "open" and words == ["("]:
            state = "rects"
        elif state == "rects" and words == [")"]:
            state = "name"
        elif state == "rects" and len(words) == 5 and all(re.fullmatch(r"-?\d+", word) for word in words[:4]):
            xmin, ymin, xmax, ymax = map(int, words[:4])
            if words[4] in layers and any(xmin < east and xmax > west for west, east in columns):
                guides.append((words[4], xmin, ymin, xmax, ymax))
        elif words or state == "open":
            fail(f"{path} line {number} does not parse: {line.strip()!r}")
    if state != "name":
        fail(f"{path} ends inside a net")
    return guides


def use(demand, free):
    return f"{100.0 * demand / free:.1f}%" if free else "-"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--pairs", nargs="+", default=["3", "4"])
    parser.add_argument("--layers", nargs="+", default=["M2", "M4", "M6"])
    parser.add_argument("--limit", type=float, default=0.90)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    global report_path
    report_path = args.report

    layers = args.layers
    partition_lef = read_lef(args.partition_lef, layers)
    sram_lef = read_lef(args.sram_lef, layers)
    units, die, gcells, tracks, instances, shapes = read_def(args.def_path, layers, [partition_lef, sram_lef],
                                                             read_lef_vias(args.tech_lef, layers))
    partitions = [box for box in instances.values() if box[0] in partition_lef]

    columns = []
    for pair in args.pairs:
        banks = []
        for bank in (0, 1):
            name = f"u_ram_{pair}.u_bank_{bank}"
            if name not in instances or instances[name][0] not in sram_lef:
                fail(f"no instance {name} of the SRAM in {args.def_path}")
            banks.append(instances[name])
        west, east = min(bank[1] for bank in banks), max(bank[3] for bank in banks)
        below = [box for box in partitions if box[1] < east and box[3] > west]
        if not below:
            fail(f"no partition under SRAM pair {pair}")
        columns.append((pair, west, east, banks, below))
    guides = read_guides(args.guide, layers, [(west, east) for _, west, east, _, _ in columns])

    lines = [f"East-west demand and free tracks at the columns of SRAM pairs {', '.join(args.pairs)}",
             f"DEF {args.def_path}", f"Guides {args.guide}",
             "A track is blocked when its centre line lies inside a shape of its layer at the cut.", ""]
    failed = []
    for pair, west, east, banks, below in columns:
        partition_low, partition_high = min(box[2] for box in below), max(box[4] for box in below)
        sram_low, sram_high = min(bank[2] for bank in banks), max(bank[4] for bank in banks)
        bounds = [die[1], partition_low, partition_high, sram_low, sram_high, die[3]]
        if bounds != sorted(bounds):
            fail(f"SRAM pair {pair} does not stand above its partition")
        zones = ["south edge", "partition", "below SRAMs", "SRAMs", "above SRAMs"]

        def zone_of(y):
            return min(bisect.bisect_right(bounds, y) - 1, len(zones) - 1)

        local_guides = [guide for guide in guides if guide[1] < east and guide[3] > west]
        local_shapes = [shape for shape in shapes if shape[1] <= east and shape[3] >= west]
        cuts = [x for x in gcells if west < x < east and any(bank[1] <= x <= bank[3] for bank in banks)]
        if not cuts:
            fail(f"no gcell boundary inside the column of SRAM pair {pair}")
        worst = None
        for x in cuts:
            table = {(layer, zone): [0, 0] for layer in layers for zone in range(len(zones))}
            for layer, xmin, ymin, xmax, ymax in local_guides:
                if xmin < x < xmax:
                    table[layer, zone_of((ymin + ymax) / 2)][0] += 1
            for layer in layers:
                blocked = set()
                for shape_layer, xmin, ymin, xmax, ymax in local_shapes:
                    if shape_layer == layer and xmin <= x <= xmax:
                        low = bisect.bisect_left(tracks[layer], ymin)
                        blocked.update(range(low, bisect.bisect_right(tracks[layer], ymax)))
                for index, y in enumerate(tracks[layer]):
                    if index not in blocked:
                        table[layer, zone_of(y)][1] += 1
            demand = sum(value[0] for (layer, zone), value in table.items() if zone > 0)
            free = sum(value[1] for (layer, zone), value in table.items() if zone > 0)
            if free == 0:
                fail(f"no free track at x {x / units:.3f} um in the column of SRAM pair {pair}")
            if worst is None or demand / free > worst[0]:
                worst = (demand / free, x, table, demand, free)
        ratio, x, table, demand, free = worst

        lines.append(f"SRAM pair {pair}: column x {west / units:.3f} to {east / units:.3f} um, {len(cuts)} cuts, "
                     f"worst at x {x / units:.3f} um")
        lines.append(f"  {'zone':<12} {'y (um)':<15}" + "".join(f" {layer + ' demand/free':>21}" for layer in layers)
                     + f" {'total':>21}")
        for zone, name in enumerate(zones):
            cells = [table[layer, zone] for layer in layers]
            zone_demand, zone_free = sum(cell[0] for cell in cells), sum(cell[1] for cell in cells)
            span = f"{bounds[zone] / units:.3f}-{bounds[zone + 1] / units:.3f}"
            lines.append(f"  {name:<12} {span:<15}" + "".join(
                f" {f'{cell[0]}/{cell[1]} {use(*cell)}':>21}" for cell in cells + [[zone_demand, zone_free]]))
        band = [[sum(table[layer, zone][index] for zone in (2, 3, 4)) for index in (0, 1)] for layer in layers]
        lines.append(f"  {'band':<12} {'':<15}" + "".join(
            f" {f'{cell[0]}/{cell[1]} {use(*cell)}':>21}" for cell in band
            + [[sum(cell[0] for cell in band), sum(cell[1] for cell in band)]]))
        sums = [[sum(table[layer, zone][index] for zone in range(1, len(zones))) for index in (0, 1)] for layer in layers]
        lines.append(f"  {'column':<12} {'':<15}" + "".join(
            f" {f'{cell[0]}/{cell[1]} {use(*cell)}':>21}" for cell in sums + [[demand, free]]))
        for zone in (2, 3, 4):
            for layer in layers:
                zone_demand, zone_free = table[layer, zone]
                if zone_free and zone_demand > args.limit * zone_free:
                    lines.append(f"  note: {layer} {zones[zone]} at {100 * zone_demand / zone_free:.1f}%, "
                                 f"over {100 * args.limit:g}% of its own free tracks")
        if ratio > args.limit:
            failed.append(pair)
            lines.append(f"FAIL SRAM pair {pair} column: {demand} crossings on {free} free tracks, "
                          f"{100 * ratio:.1f}% over the {100 * args.limit:g}% limit at x {x / units:.3f} um")
        else:
            lines.append(f"PASS SRAM pair {pair} column: {demand} crossings on {free} free tracks, "
                         f"{100 * ratio:.1f}% (limit {100 * args.limit:g}%)")
        lines.append("")
    lines.append(f"{'FAIL' if failed else 'PASS'} columns of SRAM pairs {', '.join(args.pairs)}")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
