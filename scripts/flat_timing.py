#!/usr/bin/env python3
# ============================================================================
# flat_timing.py -- flat sta sessions of trigger_top and its tiles
# ============================================================================
"""Flat timing and port register clock arrival of trigger_top with its tiles.

  flat_timing.py timing [--no-spef]   setup and hold, flat, in both modes at SS and FF
  flat_timing.py skew   [--no-spef]   clock arrival at the port registers of both levels

Without --no-spef the final netlists and SPEF files of the sign-off runs are
read. A run with --no-spef reads the flow's netlists without parasitics and
never passes.
"""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

TILES = [f"u_tile{index}" for index in range(8)]
MODES = ["func", "shift"]
CORNERS = ["SS", "FF"]
MAX_THREADS = 4
SESSION_TIMEOUT = 2 * 3600   # s
FLOW_STAGES = ["6_final.v", "3_place.v", "1_synth.v"]

# Tile interfaces, and those whose paths must be timed in each mode
INTERFACES = ["event", "readback", "request", "sample", "reset", "scan"]
REQUIRED = {"func": ["event", "readback", "request", "sample", "reset"], "shift": ["scan"]}

# Register sets that must not be empty
REQUIRED_SETS = {
    "tile": ["port:all", "port:event", "port:readback", "port:request", "port:sample"],
    "top": ["own_port:all", "own_boundary:all", "tile_boundary:all",
            "own_boundary:event", "own_boundary:readback", "own_boundary:request",
            "tile_boundary:event", "tile_boundary:readback", "tile_boundary:request",
            "tile_boundary:sample"] + [f"tile_boundary:{tile}" for tile in TILES],
}

NUMBER = r"(-?\d+\.\d+)"


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def latest_netlist(level):
    for stage in FLOW_STAGES:
        path = Path("build") / level / stage
        if path.is_file():
            return path
    return Path("build") / level / FLOW_STAGES[-1]


def modules(path):
    with open(path, errors="replace") as netlist:
        return set(re.findall(r"^\s*module\s+([^\s(]+)", netlist.read(), re.M))


def gather_inputs(args):
    """Netlists, SPEF files by corner, and the faults found in them."""
    if args.no_spef:
        tile_netlist = args.tile_netlist or latest_netlist("channel_tile")
        top_netlist = args.top_netlist or latest_netlist("trigger_top")
        spef = {}
    else:
        tile_netlist = args.tile_out / "layout" / "final.v"
        top_netlist = args.top_out / "layout" / "final.v"
        spef = {corner: {"tile": args.tile_out / "parasitics" / f"{corner}.spef",
                         "top": args.top_out / "parasitics" / f"{corner}.spef"}
                for corner in args.corners}

    faults = []
    files = [tile_netlist, top_netlist] + [path for pair in spef.values() for path in pair.values()]
    for path in files:
        if not Path(path).is_file():
            faults.append(f"missing input {path}")
    if not faults:
        tile_modules = modules(tile_netlist)
        top_modules = modules(top_netlist)
        if "channel_tile" not in tile_modules:
            faults.append(f"{tile_netlist} defines no module channel_tile")
        shared = sorted(tile_modules & top_modules)
        if shared:
            faults.append(f"both netlists define {', '.join(shared)}")
    return tile_netlist, top_netlist, spef, faults


def parasitics_list(spef, corner, level):
    """Tcl list of {instance file}, the top's first."""
    if not spef:
        return ""
    if level == "tile":
        return f"{{{{}} {spef[corner]['tile']}}}"
    entries = [f"{{{{}} {spef[corner]['top']}}}"]
    entries += [f"{{{tile} {spef[corner]['tile']}}}" for tile in TILES]
    return " ".join(entries)


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

def run_session(script, values, folder, threads):
    """Runs one sta session; returns its exit code, or a word for a fault."""
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.iterdir():
        if stale.is_file():
            stale.unlink()
    env = dict(os.environ, REPORT_DIR=str(folder), TILES=" ".join(TILES), **values)
    command = ["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit", script]
    with open(folder / "sta.log", "w") as log:
        try:
            return subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT,
                                  timeout=SESSION_TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            return "timed out"
        except OSError as error:
            return f"did not start ({error})"


def run_all(sessions, jobs, threads):
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(run_session, *session, threads) for session in sessions]
        return [future.result() for future in futures]


def log_tail(folder, count=5):
    lines = (folder / "sta.log").read_text(errors="replace").splitlines()
    return [line for line in lines if "Warning 1212" not in line][-count:]


# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

def parse_timing(folder, with_spef):
    """Figures of one session's summary, and the lines that did not parse."""
    figures = {"boundary": {}, "references": {}}
    unparsed = []
    patterns = [
        (r"(mode|corner|clocks|parasitics) (\S+)$", lambda m: figures.__setitem__(m[1], m[2])),
        (rf"worst slack (max|min) {NUMBER}$", lambda m: figures.__setitem__(f"wns_{m[1]}", float(m[2]))),
        (rf"tns (max|min) {NUMBER}$", lambda m: figures.__setitem__(f"tns_{m[1]}", float(m[2]))),
        (r"untimed endpoints (\d+)$", lambda m: figures.__setitem__("untimed", int(m[1]))),
        (r"annotation unannotated_loaded (\d+) partly_annotated (\d+)$",
         lambda m: figures.update(unannotated_loaded=int(m[1]), partly_annotated=int(m[2]))),
        (r"reference (\S+) (\S+)$", lambda m: figures["references"].__setitem__(m[1], m[2])),
        (rf"boundary (\S+)\s+(\S+)\s+(setup|hold)\s+(?:none|{NUMBER} (\S+) (\S+))$",
         lambda m: figures["boundary"].__setitem__(
             (m[1], m[2], m[3]), None if m[4] is None else (float(m[4]), m[5], m[6]))),
        (r"end$", lambda m: figures.__setitem__("end", True)),
    ]
    summary = folder / "summary.rpt"
    lines = summary.read_text().splitlines() if summary.is_file() else []
    for line in lines:
        for pattern, store in patterns:
            match = re.match(pattern, line)
            if match:
                store(match)
                break
        else:
            unparsed.append(f"{summary}: {line}")

    for key in ["mode", "corner", "clocks", "parasitics", "wns_max", "tns_max",
                "wns_min", "tns_min", "untimed", "end"]:
        if key not in figures:
            unparsed.append(f"{summary}: no '{key}' line")
    for tile in TILES:
        for interface in INTERFACES:
            for check in ["setup", "hold"]:
                if (tile, interface, check) not in figures["boundary"]:
                    unparsed.append(f"{summary}: no {tile} {interface} {check} line")

    if with_spef:
        unparsed += parse_annotation(folder, figures)
    return figures, unparsed


def parse_annotation(folder, figures):
    """sta's annotation report must hold both of its counts."""
    unparsed = []
    annotation = folder / "annotation.rpt"
    text = annotation.read_text() if annotation.is_file() else ""
    for pattern in [r"^Found \d+ unannotated drivers\.$", r"^Found \d+ partially unannotated drivers\.$"]:
        if not re.search(pattern, text, re.M):
            unparsed.append(f"{annotation}: no line '{pattern}'")
    if "unannotated_loaded" not in figures:
        unparsed.append(f"{folder}: no count of drivers without parasitics")
    return unparsed


def annotation_faults(label, figures):
    faults = []
    if figures.get("unannotated_loaded", 0) > 0:
        faults.append(f"{label}: {figures['unannotated_loaded']} loaded drivers without parasitics")
    if figures.get("partly_annotated", 0) > 0:
        faults.append(f"{label}: {figures['partly_annotated']} drivers with parasitics on part of their net")
    return faults


def judge_timing(mode, corner, figures):
    faults = []
    label = f"{mode} {corner}"
    if figures.get("wns_max", 0.0) < 0:
        faults.append(f"{label}: setup WNS {figures['wns_max']:.2f} ps, TNS {figures['tns_max']:.2f} ps")
    if figures.get("wns_min", 0.0) < 0:
        faults.append(f"{label}: hold WNS {figures['wns_min']:.2f} ps, TNS {figures['tns_min']:.2f} ps")
    if figures.get("untimed", 0) > 0:
        faults.append(f"{label}: {figures['untimed']} untimed endpoints")
    faults += annotation_faults(label, figures)
    for tile in TILES:
        for interface in REQUIRED[mode]:
            for check in ["setup", "hold"]:
                key = (tile, interface, check)
                if key in figures["boundary"] and figures["boundary"][key] is None:
                    faults.append(f"{label}: no {check} path through the {interface} pins of {tile}")
    return faults


def timing_report(results):
    lines = ["Flat timing of trigger_top with its eight tiles, slack in ps", ""]
    lines.append(f"{'mode':<6} {'corner':<6} {'clocks':<10} {'parasitics':<10} "
                 f"{'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>10} {'hold TNS':>11} {'untimed':>8} "
                 f"{'no RC':>6} {'part RC':>8}")
    for (mode, corner), figures in results.items():
        if "wns_max" not in figures:
            lines.append(f"{mode:<6} {corner:<6} (no figures)")
            continue
        lines.append(f"{mode:<6} {corner:<6} {figures['clocks']:<10} {figures['parasitics']:<10} "
                     f"{figures['wns_max']:>10.2f} {figures['tns_max']:>11.2f} "
                     f"{figures['wns_min']:>10.2f} {figures['tns_min']:>11.2f} {figures['untimed']:>8} "
                     f"{figures.get('unannotated_loaded', '-'):>6} {figures.get('partly_annotated', '-'):>8}")

    for (mode, corner), figures in results.items():
        boundary = figures["boundary"]
        if not boundary:
            continue
        lines += ["", f"Worst slack through the tile pins, setup / hold, {mode} at {corner}", ""]
        lines.append(f"{'tile':<8} " + " ".join(f"{interface:>17}" for interface in INTERFACES))
        for tile in TILES:
            cells = []
            for interface in INTERFACES:
                pair = []
                for check in ["setup", "hold"]:
                    worst = boundary.get((tile, interface, check))
                    pair.append("-" if worst is None else f"{worst[0]:.1f}")
                cells.append(f"{' / '.join(pair):>17}")
            lines.append(f"{tile:<8} " + " ".join(cells))
        for clock, pin in figures["references"].items():
            lines.append(f"port budgets of {clock} refer to {pin}")
        for interface in ["event", "readback"]:
            for check in ["setup", "hold"]:
                paths = [boundary[(tile, interface, check)] for tile in TILES
                         if boundary.get((tile, interface, check))]
                if paths:
                    slack, start, end = min(paths)
                    lines.append(f"worst {interface} {check}: {slack:.2f} ps, {start} -> {end}")
    return lines


def timing(args, tile_netlist, top_netlist, spef, folder):
    sessions = []
    for mode in args.modes:
        for corner in args.corners:
            values = {"MODE": mode, "CORNER": corner,
                      "TILE_NETLIST": str(tile_netlist), "TOP_NETLIST": str(top_netlist),
                      "PARASITICS": parasitics_list(spef, corner, "top")}
            sessions.append(("scripts/flat_timing.tcl", values, folder / f"{mode}_{corner}"))
    codes = run_all(sessions, args.jobs, args.threads // args.jobs)

    faults = []
    results = {}
    for (script, values, session_folder), code in zip(sessions, codes):
        key = (values["MODE"], values["CORNER"])
        figures, unparsed = parse_timing(session_folder, bool(spef))
        results[key] = figures
        if code != 0:
            faults.append(f"{key[0]} {key[1]}: sta {code if isinstance(code, str) else f'exited with {code}'}"
                          f" ({session_folder / 'sta.log'})")
            faults += [f"    {line}" for line in log_tail(session_folder)]
            continue
        faults += [f"unparsed {line}" for line in unparsed]
        if not unparsed:
            faults += judge_timing(*key, figures)
    return timing_report(results), faults, "FLAT TIMING"


# ----------------------------------------------------------------------------
# Clock arrival at port registers
# ----------------------------------------------------------------------------

def parse_skew(folder, with_spef):
    figures = {"sets": {}, "differences": {}}
    unparsed = []
    patterns = [
        (r"(level|corner|parasitics) (\S+)$", lambda m: figures.__setitem__(m[1], m[2])),
        (r"annotation unannotated_loaded (\d+) partly_annotated (\d+)$",
         lambda m: figures.update(unannotated_loaded=int(m[1]), partly_annotated=int(m[2]))),
        (r"set (\S+) none$", lambda m: figures["sets"].setdefault(m[1], {})),
        (rf"set (\S+) clock (\S+) registers (\d+) mean {NUMBER} spread {NUMBER} min {NUMBER} max {NUMBER}$",
         lambda m: figures["sets"].setdefault(m[1], {}).__setitem__(
             m[2], (int(m[3]), float(m[4]), float(m[5]), float(m[6]), float(m[7])))),
        (rf"difference (\S+) (\S+) clock (\S+) {NUMBER}$",
         lambda m: figures["differences"].__setitem__((m[1], m[2], m[3]), float(m[4]))),
        (r"end$", lambda m: figures.__setitem__("end", True)),
    ]
    summary = folder / "skew.rpt"
    lines = summary.read_text().splitlines() if summary.is_file() else []
    for line in lines:
        for pattern, store in patterns:
            match = re.match(pattern, line)
            if match:
                store(match)
                break
        else:
            unparsed.append(f"{summary}: {line}")
    for key in ["level", "corner", "parasitics", "end"]:
        if key not in figures:
            unparsed.append(f"{summary}: no '{key}' line")
    if with_spef:
        unparsed += parse_annotation(folder, figures)
    return figures, unparsed


def judge_skew(level, corner, figures):
    faults = annotation_faults(f"{level} {corner}", figures)
    for name in REQUIRED_SETS[level]:
        if not figures["sets"].get(name):
            faults.append(f"{level} {corner}: no registers in set {name}")
    if level == "top":
        for name in ["own_port:all", "own_boundary:all"]:
            if (name, "tile_boundary:all", "clk") not in figures["differences"]:
                faults.append(f"{level} {corner}: no clk difference of {name} to the tile boundary")
    return faults


def skew_report(results):
    lines = ["Clock arrival at port registers, midway between early and late, ps", ""]
    lines.append(f"{'level':<5} {'corner':<6} {'set':<24} {'clock':<8} {'registers':>9} "
                 f"{'mean':>9} {'spread':>8} {'min':>9} {'max':>9}")
    for (level, corner), figures in results.items():
        for name, clocks in figures["sets"].items():
            if not clocks:
                lines.append(f"{level:<5} {corner:<6} {name:<24} {'-':<8} {0:>9}")
            for clock, (count, mean, spread, low, high) in clocks.items():
                lines.append(f"{level:<5} {corner:<6} {name:<24} {clock:<8} {count:>9} "
                             f"{mean:>9.2f} {spread:>8.2f} {low:>9.2f} {high:>9.2f}")
    lines += ["", "Top's own registers less the tiles' boundary registers, mean arrival, ps", ""]
    for (level, corner), figures in results.items():
        for (name, reference, clock), value in figures["differences"].items():
            lines.append(f"{corner:<6} {name:<21} - {reference:<23} {clock:<8} {value + 0.0:>9.2f}")
    return lines


def skew(args, tile_netlist, top_netlist, spef, folder):
    sessions = []
    for level in ["tile", "top"]:
        for corner in args.corners:
            values = {"LEVEL": level, "CORNER": corner,
                      "TILE_NETLIST": str(tile_netlist), "TOP_NETLIST": str(top_netlist),
                      "PARASITICS": parasitics_list(spef, corner, level)}
            sessions.append(("scripts/clock_skew.tcl", values, folder / f"skew_{level}_{corner}"))
    codes = run_all(sessions, args.jobs, args.threads // args.jobs)

    faults = []
    results = {}
    for (script, values, session_folder), code in zip(sessions, codes):
        key = (values["LEVEL"], values["CORNER"])
        figures, unparsed = parse_skew(session_folder, bool(spef))
        results[key] = figures
        if code != 0:
            faults.append(f"{key[0]} {key[1]}: sta {code if isinstance(code, str) else f'exited with {code}'}"
                          f" ({session_folder / 'sta.log'})")
            faults += [f"    {line}" for line in log_tail(session_folder)]
            continue
        faults += [f"unparsed {line}" for line in unparsed]
        if not unparsed:
            faults += judge_skew(*key, figures)
    return skew_report(results), faults, "CLOCK SKEW"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("check", choices=["timing", "skew"])
    parser.add_argument("--tile-out", type=Path, default=Path("build/signoff/channel_tile"))
    parser.add_argument("--top-out", type=Path, default=Path("build/signoff/trigger_top"))
    parser.add_argument("--no-spef", action="store_true",
                        help="flow netlists without parasitics; never a pass")
    parser.add_argument("--tile-netlist", type=Path, help="with --no-spef; default the tile's latest stage")
    parser.add_argument("--top-netlist", type=Path, help="with --no-spef; default the top's latest stage")
    parser.add_argument("--out", type=Path, default=Path("build/flat_timing"), help="build folder")
    parser.add_argument("--modes", nargs="+", choices=MODES, default=MODES)
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=CORNERS)
    parser.add_argument("--threads", type=int, default=MAX_THREADS, help="for all sessions together")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once")
    args = parser.parse_args()

    if (args.tile_netlist or args.top_netlist) and not args.no_spef:
        parser.error("--tile-netlist and --top-netlist go with --no-spef")
    if not 1 <= args.threads <= MAX_THREADS or not 1 <= args.jobs <= args.threads:
        parser.error(f"need 1 <= jobs <= threads <= {MAX_THREADS}")

    folder = args.out / "no_spef" if args.no_spef else args.out
    tile_netlist, top_netlist, spef, faults = gather_inputs(args)
    name = "FLAT TIMING" if args.check == "timing" else "CLOCK SKEW"
    print(f"tile netlist  {tile_netlist}")
    print(f"top netlist   {top_netlist}")
    for corner, files in spef.items():
        print(f"SPEF {corner}       {files['tile']}, {files['top']}")
    if args.no_spef:
        print("run without parasitics: flow netlists, no clock trees")

    if not faults:
        run = timing if args.check == "timing" else skew
        lines, faults, name = run(args, tile_netlist, top_netlist, spef, folder)
        report = folder / ("timing.rpt" if args.check == "timing" else "clock_skew.rpt")
        report.write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        print(f"\nreport {report}")

    for fault in faults:
        print(fault if fault.startswith("    ") else f"FAIL {fault}")
    if args.no_spef:
        print(f"{name} NOT PASSED: run without parasitics on {tile_netlist} and {top_netlist}, "
              f"which are not the final layouts")
        return 1
    if faults:
        print(f"{name} FAIL")
        return 1
    print(f"{name} PASS" if args.check == "timing" else f"{name} MEASURED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
