#!/usr/bin/env python3
# ============================================================================
# check_timing_model.py -- timing models against their extracted netlists
# ============================================================================
"""Timing models of a level against the extracted netlist they came from.

Each corner has a late model (LEVEL_CORNER.lib, read with -max) and an early
model (LEVEL_CORNER_early.lib, read with -min). Setup and hold at every input
and the late and early clock to output at every output are judged.

  check_timing_model.py LEVEL [--views DIR] [--tile-views DIR] [--corners SS TT FF]
"""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

TILE = "channel_tile"
LEVELS = [TILE, "trigger_top"]
CORNERS = ["SS", "TT", "FF"]

# The views are written with a 25 ps slew at every input and the SDC's load
# at every output. The model's arcs have scalar constraints and load tables,
# so they are probed at that slew, at the SDC's load, and at loads up to the
# kit's capacitance limit of 23.04 fF, which no output may exceed; the
# heaviest load on a tile output in the top is 17 fF.
SLEW = 25.0                                        # ps
LOADS = {TILE: [4.0, 10.0, 15.0, 17.0, 20.0, 23.04],
         "trigger_top": [5.0, 10.0, 15.0, 17.0, 20.0, 23.04]}   # fF

# Where a model holds, it differs from its netlist by the interpolation in its
# load tables alone. A quarter of the hold uncertainty.
TOLERANCE = 2.0                                    # ps

# The late arcs, from write_timing_model, leave out the resistance of the
# wire to each output port, so their error grows with the load. They are
# judged up to this load: the heaviest tile output load in the top, and the
# top's SDC load, since its scan outputs have long wires (2.6 ps at 10 fF on
# the build of 815dec7). Above it their differences are printed. The early
# arcs are measured with the extracted wires and judged at every load.
LATE_LOAD_LIMIT = {TILE: 17.0, "trigger_top": 5.0}   # fF

SESSION_TIMEOUT = 1800                             # s
SESSION_TCL = Path(__file__).with_suffix(".tcl")

failures = []


def fail(message):
    print(f"FAIL {message}")
    failures.append(message)


# ----------------------------------------------------------------------------
# Session inputs
# ----------------------------------------------------------------------------

def port_declarations(netlist, design):
    """Input and output declarations of the design's module, in order."""
    text = netlist.read_text(errors="replace")
    match = re.search(rf"^module\s+{re.escape(design)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if match is None:
        raise RuntimeError(f"{netlist}: no module {design}")
    declarations = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", match.group(2), re.M)
    if not declarations:
        raise RuntimeError(f"{netlist}: module {design} declares no ports")
    return declarations


def write_wrapper(path, design, declarations):
    """A module with the design's ports around one instance of its model."""
    names = [name for _, _, name in declarations]
    lines = [f"module {design}_model ({', '.join(names)});"]
    for direction, width, name in declarations:
        lines.append(f"  {direction} {width.strip() + ' ' if width else ''}{name};")
    connections = ", ".join(f".{name}({name})" for name in names)
    lines.append(f"  {design} u_model ({connections});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def write_probe(path, constraints):
    """The clocks and constants of the level's functional constraints, and the
    inputs whose hold checks they cut.

    The model is written under the level's exceptions, and a model arc has no
    place for them: it includes the clock latency that a max delay may ignore,
    and leaves out the hold arc of an input that a false path cuts. The probe
    therefore carries no exception, and such an input must have no hold arc."""
    text = constraints.read_text().replace("\\\n", " ")
    lines = text.splitlines()
    probe = [line for line in lines if line.startswith(("create_clock ", "set_case_analysis "))]
    if not any(line.startswith("create_clock ") for line in probe):
        raise RuntimeError(f"{constraints}: no clock")
    path.write_text("\n".join(probe) + "\n")
    constants = {name for line in probe if line.startswith("set_case_analysis ")
                 for name in re.findall(r"get_ports \{([^}]+)\}", line)}
    hold_cut = {name for line in lines
                if line.startswith("set_false_path ") and "-hold" in line
                and "-to " not in line and "-through " not in line and "get_pins" not in line
                for name in re.findall(r"get_ports \{([^}]+)\}", line)}
    return constants, hold_cut


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

def run_session(work, tag, environment):
    report = work / f"{tag}.txt"
    log = work / f"{tag}.log"
    environment = dict(environment, REPORT=str(report))
    report.unlink(missing_ok=True)
    command = ["sta", "-no_splash", "-exit", str(SESSION_TCL)]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, env={**os.environ, **environment},
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT)
    except FileNotFoundError:
        return None, f"{tag}: sta is not installed"
    except subprocess.TimeoutExpired:
        return None, f"{tag}: sta ran past {SESSION_TIMEOUT} s (log {log})"
    if result.returncode != 0:
        return None, f"{tag}: sta exited with {result.returncode} (log {log})"
    return parse_report(report, tag)


def parse_report(report, tag):
    if not report.is_file():
        return None, f"{tag}: no report {report}"
    lines = report.read_text().splitlines()
    if not lines or lines[-1] != "end":
        return None, f"{tag}: {report} is incomplete"
    ports = {}
    for line in lines[:-1]:
        fields = line.split()
        if len(fields) != 9 or fields[0] != "port":
            return None, f"{tag}: unread line in {report}: {line}"
        _, load, name, direction, *slacks, connections = fields
        values = [None if value == "INF" else float(value) for value in slacks]
        ports[(float(load), name)] = (direction, values, int(connections))
    if not ports:
        return None, f"{tag}: {report} lists no port"
    return ports, None


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

FIELDS = ["late rise", "late fall", "early rise", "early fall"]

# Differences that the late model cannot carry are printed and not judged:
# it leaves out the resistance of the wire to each output port, which tells
# at heavier loads.
HEAVY_LOAD = "the late model leaves out the resistance of the wire to the port"


def paths(values, connections, constant):
    """The four slacks, with None where no path starts or ends at the port.
    sta gives a slack of 0 for a port that is constant or has no connection."""
    if (constant or connections == 0) and all(value in (0.0, None) for value in values):
        return [None] * 4
    return values


def compare(level, corner, netlist, model, constants, hold_cut, late_limit):
    """Worst differences {(label, load): (difference, where, note)} and the
    inputs without hold arcs."""
    worst = {}
    cut = set()
    for key in sorted(netlist):
        load, name = key
        direction, netlist_values, connections = netlist[key]
        if key not in model:
            fail(f"{level} {corner} {name}: not a pin of the model")
            continue
        netlist_values = paths(netlist_values, connections, name in constants)
        model_values = paths(model[key][1], model[key][2], name in constants)
        for index, field in enumerate(FIELDS):
            expected = netlist_values[index]
            found = model_values[index]
            side, edge = field.split()
            if direction == "input":
                label, slot_load, note = ("setup" if side == "late" else "hold"), None, ""
            elif side == "early":
                label, slot_load, note = "clock to output, early", load, ""
            else:
                label, slot_load, note = "clock to output, late", load, "" if load <= late_limit else HEAVY_LOAD
            if expected is None and found is None:
                continue
            if found is None and name in hold_cut and label == "hold":
                cut.add(name)
                continue
            if expected is None or found is None:
                fail(f"{level} {corner} {load:g} fF {name} {field}: "
                     f"{'no arc in the model' if found is None else 'no path in the netlist'}")
                continue
            difference = found - expected
            slot = (label, slot_load)
            if slot not in worst or abs(difference) > abs(worst[slot][0]):
                worst[slot] = (difference, f"{name} {edge}", note)
            if not note and abs(difference) > TOLERANCE:
                fail(f"{level} {corner} {load:g} fF {name} {field}: model slack {found:.2f} ps, "
                     f"netlist {expected:.2f} ps, {difference:+.2f} ps")
    for name in sorted({key[1] for key in model if key not in netlist}):
        fail(f"{level} {corner} {name}: a pin of the model only")
    return worst, cut


def print_summary(level, corner, count, worst, cut):
    print(f"{level} {corner}: {count} ports, worst model minus netlist slack, judged within {TOLERANCE:.1f} ps")
    notes = []
    order = ["setup", "hold", "clock to output, late", "clock to output, early"]
    for (label, load), (difference, where, note) in sorted(
            worst.items(), key=lambda item: (item[1][2] != "", order.index(item[0][0]), item[0][1] or 0)):
        name = label if load is None else f"{label} at {load:g} fF"
        line = f"  {name:<32} {round(difference, 2) + 0.0:+8.2f} ps  {where}"
        if note:
            notes.append(f"{line}  ({note})")
        else:
            print(line)
    if cut:
        print(f"  no hold arc, cut by a false path: {' '.join(sorted(cut))}")
    if notes:
        print("  not judged:")
        for line in notes:
            print(line)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--views", type=Path, help="models and mode constraints (build/LEVEL/views)")
    parser.add_argument("--tile-views", type=Path, default=Path("build") / TILE / "views")
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=CORNERS)
    parser.add_argument("--work", type=Path, help="session files (build/checks/timing_model/LEVEL)")
    parser.add_argument("--jobs", type=int, default=3)
    arguments = parser.parse_args()

    level = arguments.level
    build = Path("build") / level
    views = arguments.views or build / "views"
    work = arguments.work or Path("build") / "checks" / "timing_model" / level
    work.mkdir(parents=True, exist_ok=True)

    netlist = build / "6_final.v"
    spef = build / "6_final.spef"
    constraints = views / f"{level}_func.sdc"
    models = {corner: views / f"{level}_{corner}.lib" for corner in arguments.corners}
    early_models = {corner: views / f"{level}_{corner}_early.lib" for corner in arguments.corners}
    macros = {corner: [arguments.tile_views / f"{TILE}_{corner}.lib"] if level != TILE else []
              for corner in arguments.corners}
    early_macros = {corner: [arguments.tile_views / f"{TILE}_{corner}_early.lib"] if level != TILE else []
                    for corner in arguments.corners}
    inputs = [netlist, spef, constraints, *models.values(), *early_models.values(),
              *(f for files in macros.values() for f in files),
              *(f for files in early_macros.values() for f in files)]
    absent = [str(path) for path in inputs if not path.is_file()]
    if absent:
        for path in absent:
            fail(f"{path} is missing")
        print(f"{level}: {len(failures)} failed")
        return 1

    try:
        wrapper = work / f"{level}_model.v"
        write_wrapper(wrapper, level, port_declarations(netlist, level))
        probe = work / f"{level}_probe.sdc"
        constants, hold_cut = write_probe(probe, constraints)
    except RuntimeError as error:
        fail(str(error))
        print(f"{level}: {len(failures)} failed")
        return 1

    loads = " ".join(f"{load:g}" for load in LOADS[level])
    common = {"DESIGN": level, "SLEW": f"{SLEW:g}", "LOADS": loads, "PROBE_SDC": str(probe)}
    sessions = {}
    for corner in arguments.corners:
        base = dict(common, CORNER=corner, MACRO_LIBERTY=" ".join(str(f) for f in macros[corner]),
                    MACRO_LIBERTY_EARLY=" ".join(str(f) for f in early_macros[corner]))
        sessions[(corner, "netlist")] = dict(base, SIDE="netlist", NETLIST=str(netlist), SPEF=str(spef))
        sessions[(corner, "model")] = dict(base, SIDE="model", MODEL=str(models[corner]),
                                           EARLY_MODEL=str(early_models[corner]), WRAPPER=str(wrapper))

    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        futures = {key: pool.submit(run_session, work, f"{level}_{key[0]}_{key[1]}", environment)
                   for key, environment in sessions.items()}
        results = {key: future.result() for key, future in futures.items()}

    for corner in arguments.corners:
        netlist_ports, netlist_error = results[(corner, "netlist")]
        model_ports, model_error = results[(corner, "model")]
        if netlist_error or model_error:
            for error in (netlist_error, model_error):
                if error:
                    fail(error)
            continue
        worst, cut = compare(level, corner, netlist_ports, model_ports, constants, hold_cut, LATE_LOAD_LIMIT[level])
        count = len({name for _, name in netlist_ports})
        print_summary(level, corner, count, worst, cut)

    print(f"{level}: {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
