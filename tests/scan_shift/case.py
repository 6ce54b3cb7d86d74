#!/usr/bin/env python3
# ============================================================================
# case.py -- planted scan fault and the report it must give
# ============================================================================

import argparse
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
RUN = ROOT / "tests" / "scan_shift" / "run.py"

DESIGNS = {"tile": "channel_tile", "top": "trigger_top"}
KEYS = ("level", "cut", "patterns", "chain", "position", "instance")

BREAK = re.compile(r"^BREAK scan input of chain (\d+) position (\d+) instance (\S+) cut, in (\S+)$")
TRACED = re.compile(r"^SCAN_SHIFT FAIL: chain (\d+) position (\d+) instance (\S+): scan input is (.+)$")
LOCATED = re.compile(r"^SCAN_SHIFT FAIL: chain (\d+): (\d+) strobed and (\d+) scan-out miscompares, "
                     r"the failing cell nearest scan-in is position (\d+) instance (\S+)$")
MISCOMPARE = re.compile(r"^MISCOMPARE chain (\d+) position (\d+) instance (\S+) pattern ")
MORE = re.compile(r"^MISCOMPARE chain (\d+): \d+ more of this kind")

# Exit status 1 is a report that differs from the case, 2 a case or log
# that can't be read, so that a must-fail run can tell them apart
# A chain or position is a number, or 'listing' (plus an offset) for the
# place that the intact netlist's chain order gives the cut cell, so that a
# new placement needs no new case
LISTED = re.compile(r"(\d+)|listing([+-]\d+)?")

MISMATCH = 1
UNUSABLE = 2


def unusable(name, message):
    print(f"SCAN_CASE FAIL {name}: {message}")
    sys.exit(UNUSABLE)


def read_case(path):
    name = path.stem
    if not path.is_file():
        unusable(name, f"case {path} not found")
    case = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(None, 1)
        if len(fields) != 2 or fields[0] not in KEYS or fields[0] in case:
            unusable(name, f"{path} line {number} unreadable: {line}")
        case[fields[0]] = fields[1].strip()
    missing = [key for key in KEYS if key not in case]
    if missing:
        unusable(name, f"{path} lacks {', '.join(missing)}")
    if case["level"] not in DESIGNS or not all(LISTED.fullmatch(case[key]) for key in ("chain", "position")):
        unusable(name, f"{path}: level, chain or position unreadable")
    return name, case


def expected_place(case, placed):
    """Chain and position of the case, a number or 'listing' with an offset,
    where the listing is the intact netlist's chain order."""
    place = []
    for key, listed in (("chain", int(placed.group(1))), ("position", int(placed.group(2)))):
        match = LISTED.fullmatch(case[key])
        if match.group(1) is not None:
            place.append(int(match.group(1)))
        else:
            place.append(listed + int(match.group(2) or 0))
    return tuple(place)


def simulate(name, case, arguments, log):
    command = [sys.executable, str(RUN), case["level"], "--break", "cut", "--at", case["cut"],
               "--patterns", case["patterns"], "--build", str(arguments.build / name),
               "--jobs", str(arguments.jobs)]
    if arguments.netlist:
        command += ["--netlist", arguments.netlist]
    if arguments.tile_netlist:
        command += ["--tile-netlist", arguments.tile_netlist]
    print(" ".join(command))
    started = time.time()
    result = subprocess.run(command, capture_output=True, text=True)
    log.parent.mkdir(parents=True, exist_ok=True)
    log.write_text(result.stdout + result.stderr)
    print(f"shift simulation of the broken copy: {time.time() - started:.0f} s, exit {result.returncode}, log {log}")


def check(name, case, text):
    """Mismatches between the case and the log of its simulation."""
    design = DESIGNS[case["level"]]
    lines = text.splitlines()
    mismatches = []

    if f"SCAN_SHIFT PASS {design}" in lines:
        mismatches.append("the shift simulation passed the broken copy")
    elif not any(re.fullmatch(rf"SCAN_SHIFT FAIL {design}: \d+ faults", line) for line in lines):
        unusable(name, "the shift simulation ended without its closing line")

    # Break as placed, from the chain order of the intact netlist
    placed = [BREAK.match(line) for line in lines if BREAK.match(line)]
    if len(placed) != 1:
        unusable(name, f"{len(placed)} BREAK lines in the log, not 1")
    print(placed[0].group(0))
    expected = expected_place(case, placed[0]) + (case["instance"],)
    if placed[0].group(3) != case["cut"]:
        mismatches.append(f"the break was placed at {placed[0].group(3)}, not at {case['cut']}")
    where = (int(placed[0].group(1)), int(placed[0].group(2)), placed[0].group(3))
    if where != expected:
        mismatches.append(f"the intact netlist holds {where[2]} at chain {where[0]} position {where[1]}, "
                          "not where the case expects it")

    # Tracer, simulation summary and first miscompare must each name the cell
    traced = [TRACED.match(line) for line in lines if TRACED.match(line)]
    located = [LOCATED.match(line) for line in lines if LOCATED.match(line)]
    reported = [MISCOMPARE.match(line) for line in lines if MISCOMPARE.match(line)]
    checks = [("trace", traced, lambda match: (int(match.group(1)), int(match.group(2)), match.group(3))),
              ("simulation", located, lambda match: (int(match.group(1)), int(match.group(4)), match.group(5)))]
    for label, matches, fields in checks:
        for match in matches:
            print(match.group(0))
        if len(matches) != 1:
            mismatches.append(f"{len(matches)} {label} faults reported, not 1")
        elif fields(matches[0]) != expected:
            found = fields(matches[0])
            mismatches.append(f"{label} reports chain {found[0]} position {found[1]} instance {found[2]}, "
                              f"the case expects chain {expected[0]} position {expected[1]} instance {expected[2]}")

    chains = {int(match.group(1)) for match in reported} | {int(MORE.match(line).group(1))
                                                            for line in lines if MORE.match(line)}
    if chains != {expected[0]}:
        mismatches.append(f"miscompares on chains {sorted(chains)}, not on chain {expected[0]} alone")
    if reported:
        print(reported[0].group(0) + "...")
        first = (int(reported[0].group(1)), int(reported[0].group(2)), reported[0].group(3))
        if first != expected:
            mismatches.append(f"the first miscompare is at chain {first[0]} position {first[1]} "
                              f"instance {first[2]}, not at the case's cell")
    return mismatches


def main():
    parser = argparse.ArgumentParser(description="planted scan fault against its expected report")
    parser.add_argument("case", help="case file")
    parser.add_argument("--netlist", help="netlist to copy and break (default: the level's final netlist)")
    parser.add_argument("--tile-netlist", help="netlist linked in for the tile macros of the top")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "scan_shift" / "cases")
    parser.add_argument("--log", type=pathlib.Path, help="check this log of an earlier run instead of simulating")
    parser.add_argument("--jobs", type=int, default=2, help="compiler jobs for Verilator")
    arguments = parser.parse_args()
    arguments.build = arguments.build.absolute()

    name, case = read_case(pathlib.Path(arguments.case))
    if arguments.log:
        if not arguments.log.is_file():
            unusable(name, f"log {arguments.log} not found")
        log = arguments.log
    else:
        log = arguments.build / f"{name}.log"
        simulate(name, case, arguments, log)

    mismatches = check(name, case, log.read_text())
    for mismatch in mismatches:
        print(f"SCAN_CASE FAIL {name}: {mismatch}")
    if mismatches:
        return MISMATCH
    print(f"SCAN_CASE PASS {name}: instance {case['instance']} as the case places it ({case['chain']}, {case['position']})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
