#!/usr/bin/env python3
"""Netlist that holds one instance of a level, every port of the level's own netlist joined to a port of its own."""
import argparse
import re
import sys


def ports(path, module):
    text = open(path).read()
    start = re.search(rf"^\s*module\s+{re.escape(module)}\s*\(", text, re.M)
    if not start:
        sys.exit(f"FAIL {path} has no module {module}")
    end = re.search(r"^\s*endmodule\b", text[start.end():], re.M)
    body = text[start.end():start.end() + end.start()] if end else ""
    found = []
    for statement in body.split(";"):
        match = re.fullmatch(r"\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\]\s*)?(\S+)\s*", statement)
        if match:
            found.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
    if not found:
        sys.exit(f"FAIL {path}: no port declarations in module {module}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("module")
    parser.add_argument("out")
    options = parser.parse_args()
    declared = ports(options.netlist, options.module)
    names = [name for _, _, name in declared]
    lines = [f"// Made by flow/handoff/wrapper.py from {options.netlist}",
             f"module {options.module}_holder ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in declared]
    connections = ",\n".join(f"    .{name}({name})" for name in names)
    lines += [f"  {options.module} u_{options.module} (\n{connections}\n  );", "endmodule"]
    with open(options.out, "w") as output:
        output.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
