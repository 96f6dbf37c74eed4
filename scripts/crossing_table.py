#!/usr/bin/env python3
"""Crossing table of the core family, as reStructuredText, from the timing runs of each corner."""
import argparse
import os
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
    """Each SDC command with its line number and the comment lines right above it (or right after it).

    A command that follows another with no blank line between shares that command's comment, as
    the setup and hold halves of a multicycle path do."""
    lines = open(path).read().splitlines()
    found = []
    index = 0
    previous = None
    while index < len(lines):
        start = index
        text = lines[index]
        while text.rstrip().endswith("\\") and index + 1 < len(lines):
            index += 1
            text = text.rstrip()[:-1] + " " + lines[index].strip()
        index += 1
        if not text.strip() or text.lstrip().startswith("#"):
            previous = None
            continue
        above = []
        back = start - 1
        while back >= 0 and lines[back].lstrip().startswith("#"):
            above.insert(0, lines[back].lstrip("# ").strip())
            back -= 1
        if not above and previous is not None and start > 0 and lines[start - 1].strip():
            above = previous
        after = []
        ahead = index
        while not above and ahead < len(lines) and lines[ahead].lstrip().startswith("#"):
            after.append(lines[ahead].lstrip("# ").strip())
            ahead += 1
        previous = above or after
        found.append((start + 1, text.strip(), previous))
    return found


# A multicycle path's comment names what shows it safe on a line of its own, as
# "Assertion: FILE LABEL" or "Proof: FILE LABEL", and FILE must hold LABEL.
EVIDENCE = re.compile(r"(Proof|Assertion):\s*(\S+)\s+(\S+)\s*\.?$")


def evidence(place, comment, root):
    """The reason and the proof or testbench assertion in a multicycle path's comment."""
    reason = " ".join(line for line in comment if not EVIDENCE.match(line)).strip()
    if not reason:
        fail(f"{place}: multicycle path without a reason")
    named = [EVIDENCE.match(line) for line in comment if EVIDENCE.match(line)]
    if not named:
        fail(f"{place}: multicycle path without a proof or testbench assertion")
    found = []
    for match in named:
        kind, path, label = match.groups()
        try:
            source = open(os.path.join(root, path)).read()
        except OSError:
            fail(f"{place}: the {kind.lower()} {label} is in {path}, which cannot be read")
        if not re.search(rf"(?<![\w$]){re.escape(label)}(?![\w$])", source):
            fail(f"{place}: {path} holds no {kind.lower()} {label}")
        found.append(f"{kind.lower()} ``{label}`` in ``{path}``")
    return reason, ", ".join(found)


def read_record(path, corner):
    """The commit, date and inputs of a corner's timing run, as crossing_table.tcl records them beside its table."""
    record_path = re.sub(r"\.tsv$", ".run", path)
    try:
        lines = open(record_path).read().splitlines()
    except OSError as error:
        fail(f"{corner}: no record of the timing run: {error}")
    record = dict(line.split("\t", 1) for line in lines if "\t" in line)
    missing = [key for key in ("commit", "date", "top_netlist", "top_spef", "partition_netlist", "partition_spef")
               if not record.get(key)]
    if missing:
        fail(f"{record_path} lacks {', '.join(missing)}")
    return record


def clocks_in(text, option):
    match = re.search(rf"{option}\s+(\[[^\]]*\]|\S+)", text)
    return [name for name in FAMILY if match and re.search(rf"\b{name}\b", match.group(1))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tables", nargs="+", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--source", required=True, help="what was timed, for the table's caption")
    parser.add_argument("--run", help="the run that made the timed netlists and parasitics")
    parser.add_argument("--root", default=".", help="the project's root, for the proofs and assertions")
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
                multicycles.append((f"{path}:{line}", text, *evidence(f"{path}:{line}", reason, options.root)))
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

    # Provenance: every corner must time the same netlists, and a commit made between
    # the corners' runs is named with the corners that saw it.
    records = [read_record(path, corner) for corner, path in zip(options.corners, options.tables)]
    for key in ("top_netlist", "partition_netlist"):
        if len({record[key] for record in records}) > 1:
            fail(f"the corners differ in {key}: {', '.join(record[key] for record in records)}")
    commits = {}
    for corner, record in zip(options.corners, records):
        commits.setdefault(record["commit"], []).append(corner)
    if len(commits) == 1:
        revision = f"at commit {records[0]['commit']}"
    else:
        revision = "at commits " + " and ".join(f"{commit} ({', '.join(corners)})" for commit, corners in commits.items())
    dates = sorted({record["date"].split()[0] for record in records})
    def named(keys, convert=lambda path: path):
        paths = dict.fromkeys(convert(os.path.relpath(records[0][key], options.root)) for key in keys)
        return " and ".join(f"``{path}``" for path in paths)
    inputs = named(("top_netlist", "partition_netlist"))
    parasitics = named(("top_spef", "partition_spef"), os.path.dirname)
    run = f" from {options.run}" if options.run else ""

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
            f"The table was made by ``scripts/crossing_table.py`` from one run of ``scripts/crossing_table.tcl`` "
            f"at each corner on {' and '.join(dates)}, {revision}. The runs timed {inputs}{run}, "
            f"with the parasitics of each corner from {parasitics}.", "",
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
        text += [".. list-table::", "   :header-rows: 1", "", "   * - constraint", "     - command", "     - reason",
                 "     - proof or assertion"]
        for place, command, reason, proof in multicycles:
            text += [f"   * - {place}", f"     - ``{command}``", f"     - {reason}", f"     - {proof}"]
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
