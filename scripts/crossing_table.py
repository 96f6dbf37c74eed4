#!/usr/bin/env python3
"""Crossing table of the core family, as reStructuredText, from the timing runs of each corner."""
import argparse
import re
import sys

FAMILY = ("core_clk", "div2_clk", "div4_clk")
COLUMNS = ["corner", "launch", "capture", "launch_edge_ps", "capture_edge_ps", "setup_relation_ps",
           "hold_relation_ps", "endpoints", "setup_slack_ps", "hold_slack_ps"]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_rows(path, corner):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != COLUMNS:
        fail(f"{path} has no header of the crossing table")
    rows = {}
    for line in lines[1:]:
        values = line.split("\t")
        if len(values) != len(COLUMNS):
            fail(f"{path}: line not understood: {line}")
        row = dict(zip(COLUMNS, values))
        if row["corner"] != corner or row["launch"] not in FAMILY or row["capture"] not in FAMILY:
            fail(f"{path}: unexpected row: {line}")
        for key in COLUMNS[3:]:
            if not re.fullmatch(r"-?\d+(\.\d+)?", row[key]) and not (key.endswith("slack_ps") and row[key] == "-"):
                fail(f"{path}: {key} is not a number: {line}")
        rows[(row["launch"], row["capture"])] = row
    missing = [f"{a} to {b}" for a in FAMILY for b in FAMILY if (a, b) not in rows]
    if missing:
        fail(f"{path} lacks the groups {', '.join(missing)}")
    return rows


def commands(path):
    """Each SDC command with its line number and the comment right above it (or right after it)."""
    lines = open(path).read().splitlines()
    found = []
    index = 0
    while index < len(lines):
        start = index
        text = lines[index]
        while text.rstrip().endswith("\\") and index + 1 < len(lines):
            index += 1
            text = text.rstrip()[:-1] + " " + lines[index].strip()
        index += 1
        if not text.strip() or text.lstrip().startswith("#"):
            continue
        above = []
        back = start - 1
        while back >= 0 and lines[back].lstrip().startswith("#"):
            above.insert(0, lines[back].lstrip("# ").strip())
            back -= 1
        after = []
        ahead = index
        while not above and ahead < len(lines) and lines[ahead].lstrip().startswith("#"):
            after.append(lines[ahead].lstrip("# ").strip())
            ahead += 1
        found.append((start + 1, text.strip(), " ".join(above or after)))
    return found


def clocks_in(text, option):
    match = re.search(rf"{option}\s+(\[[^\]]*\]|\S+)", text)
    return [name for name in FAMILY if match and re.search(rf"\b{name}\b", match.group(1))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tables", nargs="+", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--source", required=True, help="what was timed, for the table's caption")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    if len(options.corners) != len(options.tables):
        fail("give one table for each corner")

    # Exceptions
    multicycles = []
    for path in options.sdc:
        for line, text, reason in commands(path):
            command = text.split()[0]
            if command == "set_multicycle_path":
                if not reason:
                    fail(f"{path}:{line}: multicycle path without a reason")
                multicycles.append((f"{path}:{line}", text, reason))
            if command in ("set_false_path", "set_clock_groups"):
                if command == "set_false_path" and re.search(r"-(setup|hold)\b", text):
                    continue
                if command == "set_clock_groups":
                    groups = re.findall(r"-group\s+(\{[^}]*\}|\[[^\]]*\]|\S+)", text)
                    named = [group for group in groups if any(re.search(rf"\b{c}\b", group) for c in FAMILY)]
                    if len(named) > 1:
                        fail(f"{path}:{line}: the core family is split into clock groups")
                elif clocks_in(text, "-from") and clocks_in(text, "-to"):
                    fail(f"{path}:{line}: a false path between clocks of the core family")

    rows = {corner: read_rows(path, corner) for corner, path in zip(options.corners, options.tables)}

    # Relationships, which must agree between corners
    first = rows[options.corners[0]]
    for corner in options.corners[1:]:
        for key, row in rows[corner].items():
            if any(row[column] != first[key][column] for column in COLUMNS[3:8]):
                fail(f"{corner}: the relationship of {key[0]} to {key[1]} differs from {options.corners[0]}")
    period = float(first[("core_clk", "core_clk")]["setup_relation_ps"])

    def edge(value):
        cycles = float(value) / period
        if abs(cycles - round(cycles)) > 0.001:
            return f"{float(value):.1f} ps"
        return {0: "0", 1: "T"}.get(round(cycles), f"{round(cycles)}T")

    text = [".. Generated by scripts/crossing_table.py from the runs of scripts/crossing_table.tcl; do not edit.", "",
            "Crossing table", "==============", "",
            f"Functional mode, timed flat ({options.source}) with propagated clocks and extracted parasitics. "
            f"T is the ``core_clk`` period of {period / 1000:.4f} ns. Slacks are in ns, and a group without "
            "paths is marked as empty.", "",
            ".. list-table:: Relationships and worst slack by corner", "   :header-rows: 1", ""]
    header = ["launch to capture", "launch edge", "capture edge", "setup relation", "hold relation", "endpoints"]
    for corner in options.corners:
        header += [f"{corner} setup", f"{corner} hold"]
    text.append("   * - " + "\n     - ".join(header))
    negative = []
    for launch in FAMILY:
        for capture in FAMILY:
            row = first[(launch, capture)]
            cells = [f"``{launch}`` to ``{capture}``", edge(row["launch_edge_ps"]), edge(row["capture_edge_ps"]),
                     f"{float(row['setup_relation_ps']) / 1000:.3f} ns", f"{float(row['hold_relation_ps']) / 1000:.3f} ns",
                     row["endpoints"]]
            for corner in options.corners:
                for side in ("setup", "hold"):
                    value = rows[corner][(launch, capture)][f"{side}_slack_ps"]
                    if value == "-":
                        cells.append("empty")
                        continue
                    cells.append(f"{float(value) / 1000:.3f}")
                    if float(value) < 0:
                        negative.append(f"{corner} {side} {launch} to {capture}: {float(value):.1f} ps")
            text.append("   * - " + "\n     - ".join(cells))
    text += ["", "Multicycle exceptions", "---------------------", ""]
    if multicycles:
        text += [".. list-table::", "   :header-rows: 1", "", "   * - constraint", "     - command", "     - reason"]
        for place, command, reason in multicycles:
            text += [f"   * - {place}", f"     - ``{command}``", f"     - {reason}"]
    else:
        text.append("The functional constraints hold no multicycle exception, and none of these paths is false-pathed.")
    with open(options.out, "w") as output:
        output.write("\n".join(text) + "\n")
    print("\n".join(text))
    for item in negative:
        print(f"FAIL negative slack, {item}")
    print("FAIL crossing table" if negative else "PASS crossing table")
    return 1 if negative else 0


if __name__ == "__main__":
    sys.exit(main())
