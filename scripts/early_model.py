#!/usr/bin/env python3
# ============================================================================
# early_model.py -- early timing model of a level from its late model
# ============================================================================
"""Writes a level's early timing model: a copy of the late model that
write_timing_model gave, in which every clock-to-output arc carries the early
arrival and slew that flow/views.tcl measured at each load of the arc's
tables. Input setup and hold arcs and the clock tree arcs stay as they are.
OpenSTA reads it with read_liberty -min beside the late model with -max.

  early_model.py --model LEVEL_CORNER.lib --arrivals LEVEL_CORNER_early.txt --out LEVEL_CORNER_early.lib
"""

import argparse
import re
import sys
from pathlib import Path

CLOCK_TO_OUTPUT = ("rising_edge", "falling_edge")
TABLES = {"cell_rise": 0, "cell_fall": 1, "rise_transition": 2, "fall_transition": 3}

TABLE = re.compile(r"(?P<kind>cell_rise|cell_fall|rise_transition|fall_transition)\((?P<template>\w+)\) \{"
                   r"(?P<body>[^{}]*)\}")
INDEX = re.compile(r"index_1\(\"([^\"]*)\"\);")
VALUES = re.compile(r"values\(\"([^\"]*)\"\);")


def read_arrivals(path):
    """{(total load, port): [arrival rise, fall, slew rise, fall]} in ps, None
    where no path ends."""
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        sys.exit(f"{path}: incomplete (no end line)")
    arrivals = {}
    for line in lines[:-1]:
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 7:
            sys.exit(f"{path}: unread line: {line}")
        load, port, _, *values = fields
        arrivals[(f"{float(load):.5f}", port)] = [None if value == "INF" else float(value) for value in values]
    if not arrivals:
        sys.exit(f"{path}: no arrival")
    return arrivals


def blocks(text, keyword):
    """(name, start, end) of each group 'keyword("name") { ... }', end past its
    closing brace."""
    for match in re.finditer(rf"\b{keyword}\(\"([^\"]+)\"\) \{{", text):
        depth = 0
        for position in range(match.end() - 1, len(text)):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
                if depth == 0:
                    yield match.group(1), match.start(), position + 1
                    break
        else:
            sys.exit(f"{keyword} {match.group(1)}: unclosed group")


def timing_groups(text):
    """(start, end) of each timing() group of a pin's text."""
    for match in re.finditer(r"\btiming\(\) \{", text):
        depth = 0
        for position in range(match.end() - 1, len(text)):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
                if depth == 0:
                    yield match.start(), position + 1
                    break


def extended(port, kind, loads, measured, counts):
    """The table's values at its loads. A load below the pin's own capacitance
    was not measured (the net's total never falls below it): its value is
    extended along the line through the next two measured loads."""
    values = []
    for position, load in enumerate(loads):
        if load in measured:
            values.append(measured[load])
            continue
        later = [other for other in loads[position + 1:] if other in measured][:2]
        if len(later) < 2 or any(other in measured for other in loads[:position]):
            sys.exit(f"{port} {kind}: no arrival measured at {load} fF")
        (x0, y0), (x1, y1) = ((float(x), measured[x]) for x in later)
        values.append(y0 + (y1 - y0) / (x1 - x0) * (float(load) - x0))
        counts["extended"] += 1
    return values


def early_group(group, port, arrivals, counts):
    """The timing group with its four tables at the early values."""
    found = set()

    def table(match):
        kind = match.group("kind")
        body = match.group("body")
        index = INDEX.search(body)
        if index is None:
            sys.exit(f"{port} {kind}: a scalar table, no load index")
        loads = [f"{float(value):.5f}" for value in index.group(1).split(",")]
        measured = {}
        for load in loads:
            if (load, port) in arrivals:
                value = arrivals[(load, port)][TABLES[kind]]
                if value is None:
                    sys.exit(f"{port} {kind}: the model has an arc, the netlist no early path at {load} fF")
                measured[load] = value
        values = extended(port, kind, loads, measured, counts)
        late = [float(value) for value in VALUES.search(body).group(1).split(",")]
        if kind.startswith("cell"):
            counts["above_late"] += sum(1 for early, value in zip(values, late) if early > value)
            counts["gap"] = max(counts["gap"], max(value - early for early, value in zip(values, late)))
        found.add(kind)
        text = ",".join(f"{value:.5f}" for value in values)
        return match.group(0)[:match.start("body") - match.start()] + VALUES.sub(
            lambda _: f'values("{text}");', body) + "}"

    result = TABLE.sub(table, group)
    if found != set(TABLES):
        sys.exit(f"{port}: clock-to-output arc without {' '.join(sorted(set(TABLES) - found))}")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--model", type=Path, required=True)
    parser.add_argument("--arrivals", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    text = arguments.model.read_text()
    arrivals = read_arrivals(arguments.arrivals)
    library = re.search(r"^library \((\w+)\) \{", text, re.M)
    if library is None:
        sys.exit(f"{arguments.model}: no library group")

    pieces = []
    last = 0
    arcs = 0
    counts = {"above_late": 0, "gap": 0.0, "extended": 0}
    for port, start, end in blocks(text, "pin"):
        pin = text[start:end]
        if not re.search(r"direction : output;", pin):
            continue
        for group_start, group_end in timing_groups(pin):
            group = pin[group_start:group_end]
            kind = re.search(r"timing_type : (\w+);", group)
            if kind is None or kind.group(1) not in CLOCK_TO_OUTPUT:
                continue
            pieces.append(text[last:start + group_start])
            pieces.append(early_group(group, port, arrivals, counts))
            last = start + group_end
            arcs += 1
    pieces.append(text[last:])
    early = "".join(pieces)
    if arcs == 0:
        sys.exit(f"{arguments.model}: no clock-to-output arc")

    name = f"{library.group(1)}_early"
    header = (f"/* Early timing model {name}: generated by scripts/early_model.py from\n"
              f"   {arguments.model.name} and the early arrivals that flow/views.tcl measured\n"
              f"   ({arguments.arrivals.name}). Read it with read_liberty -min beside\n"
              f"   {arguments.model.name} with -max. */\n")
    early = header + early.replace(library.group(0), f"library ({name}) {{", 1)
    arguments.out.write_text(early)
    print(f"{arguments.out}: {arcs} clock-to-output arcs at the early arrival; "
          f"largest late minus early delay {counts['gap']:.2f} ps; "
          f"{counts['above_late']} table entries above the late model's; "
          f"{counts['extended']} entries below a pin's own capacitance extended")
    return 0


if __name__ == "__main__":
    sys.exit(main())
