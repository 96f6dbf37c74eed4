#!/usr/bin/env python3
"""Boundary slack of a Liberty view or model of a layout against flat timing of the same layout."""
import argparse
import math
import os
import re
import sys

COLUMNS = ["kind", "group", "check", "status", "slack", "startpoint", "endpoint", "launch", "capture", "bound"]
TREE_COLUMNS = ["kind", "check", "launch", "capture", "where", "endpoints", "worst_slack", "startpoint", "endpoint"]
STATUSES = ("timed", "held", "untimed")
NUMBER = re.compile(r"-?\d+(\.\d+)?")


def stop(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_table(path, columns):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != columns:
        stop(f"{path} has no header {' '.join(columns)}")
    return [line.split("\t") for line in lines[1:]]


def mode_and_corner(path):
    match = re.fullmatch(r"([a-z]+)-([A-Z]+)", os.path.basename(os.path.dirname(os.path.abspath(path))))
    if not match:
        stop(f"{path} is not in a folder named MODE-CORNER")
    return match.group(1), match.group(2)


def read_slacks(path, kind):
    """{(group, check): row}"""
    rows = {}
    for values in read_table(path, COLUMNS):
        if len(values) != len(COLUMNS) or values[0] != kind:
            stop(f"{path}: line not understood: {' '.join(values)}")
        row = dict(zip(COLUMNS, values))
        if row["status"] not in STATUSES or row["check"] not in ("setup", "hold"):
            stop(f"{path}: line not understood: {' '.join(values)}")
        if row["status"] == "timed":
            if not NUMBER.fullmatch(row["slack"]) or row["bound"] not in ("yes", "no"):
                stop(f"{path}: line not understood: {' '.join(values)}")
            row["slack"] = float(row["slack"])
        elif row["slack"] != "-":
            stop(f"{path}: {row['status']} group with a slack: {' '.join(values)}")
        key = (row["group"], row["check"])
        if key in rows:
            stop(f"{path}: {row['group']} {row['check']} given twice")
        rows[key] = row
    if not rows:
        stop(f"{path} has no group")
    return rows


def read_pair(first_path, second_path, kind):
    mode, corner = mode_and_corner(first_path)
    if mode_and_corner(second_path) != (mode, corner):
        stop(f"{first_path} and {second_path} are not of one mode and corner")
    return mode, corner, read_slacks(first_path, kind), read_slacks(second_path, kind)


def views_on_path(rows, partitions, own_views):
    """Liberty views between the worst path and the flat netlist: the first run's own (the top's model),
    and one for each end of the path inside a partition"""
    inside = 0
    for row in rows:
        ends = (row["startpoint"], row["endpoint"])
        inside = max(inside, sum(any(end.startswith(f"{name}/") for name in partitions) for end in ends))
    return max(own_views + inside, 1)


def compare(pairs, kind, names, tolerance, partitions, own_views):
    """Rows of the table and the failures, over every file pair"""
    table = []
    failures = []
    for first_path, second_path in pairs:
        mode, corner, first, second = read_pair(first_path, second_path, kind)
        for key in sorted(set(first) | set(second)):
            group, check = key
            label = f"{group} {mode} {corner} {check}"
            for name, rows, path in zip(names, (first, second), (first_path, second_path)):
                if key not in rows:
                    failures.append(f"{label}: the group is missing from the {name} run ({path})")
            if key not in first or key not in second:
                continue
            one, other = first[key], second[key]
            timed = [row["status"] == "timed" for row in (one, other)]
            if all(timed):
                difference = one["slack"] - other["slack"]
                views = views_on_path((one, other), partitions, own_views)
                allowed = tolerance * views
                bound = "yes" if one["bound"] == "yes" else ""
                verdict = "ok"
                if one["bound"] != other["bound"]:
                    verdict = "FAIL"
                    failures.append(f"{label}: the worst path is under set_max_delay in one run only")
                elif abs(difference) > allowed:
                    verdict = "FAIL"
                    reading = "optimistic" if difference > 0 else "pessimistic"
                    failures.append(f"{label}: {names[0]} {one['slack']:.1f} ps, {names[1]} {other['slack']:.1f} ps, "
                                    f"{names[0]} {abs(difference):.1f} ps {reading}, beyond {allowed:g} ps")
                table.append([group, mode, corner, check, f"{one['slack']:.1f}", f"{other['slack']:.1f}",
                              f"{difference:+.1f}", str(views), f"{allowed:g}", bound, verdict])
            elif any(timed):
                status = (other if timed[0] else one)["status"]
                failures.append(f"{label}: timed in the {names[timed.index(True)]} run only, "
                                f"{status} in the {names[timed.index(False)]} run")
                table.append([group, mode, corner, check,
                              f"{one['slack']:.1f}" if timed[0] else one["status"],
                              f"{other['slack']:.1f}" if timed[1] else other["status"], "-", "", "", "", "FAIL"])
            else:
                table.append([group, mode, corner, check, one["status"], other["status"], "-", "", "", "", "ok"])
    return table, failures


def derate_change(pairs, plain_pairs, kind):
    """Rows of the difference without the SDC's derates, next to the difference with them"""
    table = []
    for (first_path, second_path), (first_plain, second_plain) in zip(pairs, plain_pairs):
        mode, corner, first, second = read_pair(first_path, second_path, kind)
        if mode_and_corner(first_plain) != (mode, corner):
            stop(f"{first_plain} is not of the mode and corner of {first_path}")
        _, _, first_without, second_without = read_pair(first_plain, second_plain, kind)
        for key in sorted(set(first_without) | set(second_without)):
            rows = [table_rows.get(key) for table_rows in (first_without, second_without, first, second)]
            if any(row is None for row in rows):
                stop(f"{key[0]} {key[1]} {mode} {corner} is missing from a run with or without derates")
            if any(row["status"] != "timed" for row in rows):
                continue
            plain = rows[0]["slack"] - rows[1]["slack"]
            derated = rows[2]["slack"] - rows[3]["slack"]
            table.append([key[0], mode, corner, key[1], f"{rows[0]['slack']:.1f}", f"{rows[1]['slack']:.1f}",
                          f"{plain:+.1f}", f"{derated:+.1f}", f"{derated - plain:+.1f}"])
    return table


def worst_paths(pairs, kind, names):
    lines = []
    for first_path, second_path in pairs:
        mode, corner = mode_and_corner(first_path)
        for name, path in zip(names, (first_path, second_path)):
            for (group, check), row in sorted(read_slacks(path, kind).items()):
                if row["status"] != "timed":
                    continue
                lines.append([name, group, mode, corner, check, f"{row['slack']:.1f}",
                              f"{row['launch']} to {row['capture']}", f"{row['startpoint']} -> {row['endpoint']}"])
    return lines


def trees(paths):
    table = []
    for path in paths:
        mode, corner = mode_and_corner(path)
        for values in read_table(path, TREE_COLUMNS):
            if len(values) != len(TREE_COLUMNS) or values[0] not in ("failing", "pair"):
                stop(f"{path}: line not understood: {' '.join(values)}")
            row = dict(zip(TREE_COLUMNS, values))
            if not row["endpoints"].isdigit() or not (NUMBER.fullmatch(row["worst_slack"]) or row["worst_slack"] == "-"):
                stop(f"{path}: line not understood: {' '.join(values)}")
            if row["launch"].startswith("port "):
                continue
            path = "" if row["startpoint"] == "-" else f"{row['startpoint']} -> {row['endpoint']}"
            table.append([row["kind"], mode, corner, row["check"], row["launch"], row["capture"], row["where"],
                          row["endpoints"], row["worst_slack"], path])
    return table


def layout(header, rows):
    widths = [max(len(str(value)) for value in column) for column in zip(header, *rows)]
    lines = ["  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    lines += ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kind", required=True, choices=["pin", "port"])
    parser.add_argument("--names", nargs=2, required=True, help="names of the two runs, as in the table")
    parser.add_argument("--pairs", nargs="+", required=True, help="a table of the first run, then the second, ...")
    parser.add_argument("--without-derates", nargs="*", default=[], help="the same pairs, timed without derates")
    parser.add_argument("--trees", nargs="*", default=[], help="failing endpoints by clock tree")
    parser.add_argument("--partitions", nargs="+", required=True, help="partition instances of the flat netlist")
    parser.add_argument("--own-views", type=int, default=0, help="views that the first run itself adds to every path")
    parser.add_argument("--tolerance", type=float, required=True, help="ps for each view on the path")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if len(args.pairs) % 2 or len(args.without_derates) % 2:
        stop("--pairs and --without-derates need an even count of tables")
    if args.without_derates and len(args.without_derates) != len(args.pairs):
        stop("--without-derates needs one pair for each pair of --pairs")
    if not math.isfinite(args.tolerance) or args.tolerance < 0 or args.own_views < 0:
        stop(f"tolerance {args.tolerance} or views {args.own_views} not understood")
    pairs = list(zip(args.pairs[0::2], args.pairs[1::2]))
    table, failures = compare(pairs, args.kind, args.names, args.tolerance, args.partitions, args.own_views)

    first, second = args.names
    lines = [args.title, ""]
    lines.append(f"Slack in ps, difference = {first} - {second}, so a positive difference reads {first} optimistic. "
                 f"Both runs apply the SDC's derates, take the port budgets from the clock edge at the port, and "
                 f"count the clock latency on every bound (set_max_delay) from or to a port, so these slacks are "
                 f"not the sign-off slacks.")
    lines.append(f"Tolerance: {args.tolerance:g} ps for each Liberty view between the worst path and the flat netlist "
                 f"(views), either way. held: every pin of the group is constant; untimed: no constrained path; "
                 f"bound: the worst path is under set_max_delay.")
    lines.append("")
    lines += layout(["group", "mode", "corner", "check", first, second, "difference", "views", "tolerance", "bound",
                     "result"], table)
    if args.without_derates:
        plain_pairs = list(zip(args.without_derates[0::2], args.without_derates[1::2]))
        lines += ["", f"Without derates, for information. The {first}'s check arcs keep the derates of the session "
                      f"that wrote them, so its inputs read pessimistic here. 'from derates' is what the SDC's derates "
                      f"change in the difference.", ""]
        lines += layout(["group", "mode", "corner", "check", first, second, "difference", "with derates",
                         "from derates"], derate_change(pairs, plain_pairs, args.kind))
    if args.trees:
        lines += ["", "Failing endpoints by the clock trees of their worst path (failing), and the worst path of each",
                  "pair of different trees inside the partitions (pair). Paths from ports are left out, since these runs",
                  "time them from the clock edge.", ""]
        lines += layout(["kind", "mode", "corner", "check", "launch", "capture", "where", "endpoints", "worst slack",
                         "worst path"], trees(args.trees))
    lines += ["", "Worst path of each timed group", ""]
    lines += layout(["run", "group", "mode", "corner", "check", "slack", "clocks", "path"],
                    worst_paths(pairs, args.kind, args.names))
    lines.append("")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"{'FAIL' if failures else 'PASS'} {first} against {second} timing")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    shown = lines[:lines.index("Worst path of each timed group") - 1] + lines[-len(failures) - 1:]
    print("\n".join(shown))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
