#!/usr/bin/env python3
# ============================================================================
# run.py -- scan shift simulation through every chain of a netlist
# ============================================================================

import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

import asap7_models                                          # noqa: E402
import scan_netlist                                          # noqa: E402
from scan_netlist import hierarchical, readable, trace_chains  # noqa: E402

# Icarus shifts the tile in about 3 minutes. At that rate the top, with eight
# times the cells and four times the shifts, would take about two hours, so
# it is built with Verilator instead (about 40 minutes to build, 12 to run).
LEVELS = {
    "tile": {"design": "channel_tile", "clocks": ("clk",), "held": {"scan_en": 1, "rst_n": 1},
             "break_chain": 1, "simulator": "icarus"},
    "top":  {"design": "trigger_top", "clocks": ("clk", "reg_clk"),
             "held": {"scan_en": 1, "test_mode": 1, "rst_n": 1, "reg_rst_n": 1},
             "break_chain": 8, "simulator": "verilator"},
}
TILE = "channel_tile"

# Shift clock of 100 MHz; inputs change and outputs are strobed before the rising edge
PERIOD_NS = 10
STROBE_NS = 4

# Cell states after each load, by position from scan-out. Pairs test both
# values in every cell, alternation sets neighbours apart so that two
# swapped cells show.
PATTERNS = {
    "pairs":         lambda position: (position // 2) % 2,
    "inverse pairs": lambda position: 1 - (position // 2) % 2,
    "alternating":   lambda position: position % 2,
}

LISTED_PER_CHAIN = 10


def fail(message):
    print(f"SCAN_SHIFT FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

def load_design(level, netlist, tile_netlist, cell_pins):
    """The level's netlist and, for the top, the tile's netlist unless the
    top's own file already holds the tile."""
    paths = [netlist] + ([tile_netlist] if level == "top" else [])
    try:
        return scan_netlist.load_design(LEVELS[level]["design"], paths, cell_pins,
                                        TILE if level == "top" else None)
    except scan_netlist.DesignError as error:
        fail(str(error))


def compare_order(reference, simulated):
    faults = []
    for index in sorted(reference):
        if index not in simulated:
            continue
        expected = [tuple(cell[0]) for cell in reference[index]["cells"]]
        found = [tuple(cell[0]) for cell in simulated[index]["cells"]]
        for position in range(max(len(expected), len(found))):
            want = expected[position] if position < len(expected) else None
            have = found[position] if position < len(found) else None
            if want != have:
                faults.append(f"chain {index} position {position}: reference instance "
                              f"{readable(want) if want else 'none'}, netlist instance "
                              f"{readable(have) if have else 'none'}")
                break
    return faults


# ----------------------------------------------------------------------------
# Broken copy
# ----------------------------------------------------------------------------

def make_break(kind, location, level, design, chains, netlist_path, output):
    """Writes a copy of the netlist with one break, at CHAIN:POSITION or at
    a named instance of the level's own netlist."""
    settings = LEVELS[level]
    if location and re.fullmatch(r"\d+:\d+", location):
        index, position = (int(part) for part in location.split(":"))
    elif location:
        found = [(index, position) for index, chain in chains.items()
                 for position, (path, _, _) in enumerate(chain["cells"]) if readable(path) == location]
        if not found:
            fail(f"instance {location} is on no traced chain")
        index, position = found[0]
    else:
        index = settings["break_chain"]
        position = len(chains.get(index, {"cells": []})["cells"]) // 2
    if index not in chains:
        fail(f"no traced chain {index} to break")
    cells = chains[index]["cells"]
    if not 1 <= position < len(cells) - 1:
        fail(f"position {position} is not inside chain {index} of {len(cells)} cells")
    involved = cells[position - 1:position + 2]
    if any(len(path) != 1 for path, _, _ in involved):
        fail(f"chain {index} position {position} is not in the level's own netlist")

    module = design.modules[settings["design"]]
    below, cell, above = (module.instances[path[0]] for path, _, _ in involved)
    text = netlist_path.read_text()
    if kind == "cut":
        edits = [(cell.spans["SI"], "")]
        description = f"scan input of chain {index} position {position} instance {readable([cell.name])} cut"
    else:
        source = {instance.name: text[slice(*instance.spans["SI"])] for instance in (below, cell, above)}
        edits = [(cell.spans["SI"], source[above.name]),
                 (above.spans["SI"], source[below.name]),
                 (below.spans["SI"], source[cell.name])]
        description = (f"chain {index} positions {position} and {position + 1} swapped "
                       f"(instances {readable([cell.name])} and {readable([above.name])})")
    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    output.write_text(text)
    return description


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def expectations(chains, patterns):
    """Scan-in bits per shift, expected scan-out per shift and expected QN
    of every cell after each load. Shorter chains are loaded with zeros
    first, which are not compared when they come out."""
    order = sorted(chains)
    shifts = max(len(chains[index]["cells"]) for index in order)
    loads = len(patterns) + 1
    stimulus = [[0] * len(order) for _ in range(loads * shifts)]
    expected = [["x"] * len(order) for _ in range(loads * shifts)]
    strobes = {}

    for column, index in enumerate(order):
        cells = chains[index]["cells"]
        length = len(cells)

        phase = scan_netlist.stored_phases(chains[index])
        unload = scan_netlist.unload_phases(chains[index])

        previous = None
        for load in range(loads):
            state = None
            if load < len(patterns):
                rule = PATTERNS[patterns[load]]
                state = [rule(position) for position in range(length)]
            for shift in range(shifts):
                position = shift - (shifts - length)
                row = load * shifts + shift
                if position >= 0 and state is not None:
                    stimulus[row][column] = state[position] ^ phase[position]
                if previous is not None and shift < length:
                    expected[row][column] = str(previous[shift] ^ unload[shift])
            if state is not None:
                strobes[(load, index)] = [1 ^ bit for bit in state]
            previous = state
    return order, shifts, loads, stimulus, expected, strobes


def port_connections(module, settings):
    connections = []
    for name in module.ports:
        direction = module.directions[name]
        if name == "scan_in":
            value = "scan_in"
        elif name == "scan_out":
            value = "scan_out"
        elif direction != "input":
            value = ""
        elif name in settings["clocks"]:
            value = "clk"
        elif name in settings["held"]:
            value = f"1'b{settings['held'][name]}"
        else:
            value = "'0"
        connections.append(f"    .{name} ({value})")
    return ",\n".join(connections)


def write_bench(build, level, design, chains, patterns):
    settings = LEVELS[level]
    module = design.modules[settings["design"]]
    order, shifts, loads, stimulus, expected, strobes = expectations(chains, patterns)
    width = len(module.port_bits("scan_out"))
    columns = {index: column for column, index in enumerate(order)}

    # Columns run from chain 0 on the right, so that a row reads as scan_in[width-1:0]
    def row_text(row, filler):
        bits = [filler] * width
        for index, column in columns.items():
            bits[width - 1 - index] = str(row[column])
        return "".join(bits)

    (build / "stimulus.mem").write_text("\n".join(row_text(row, "0") for row in stimulus) + "\n")
    (build / "expected.mem").write_text(
        "\n".join(row_text([0 if bit == "x" else bit for bit in row], "0") for row in expected) + "\n")
    (build / "compared.mem").write_text(
        "\n".join(row_text([int(bit != "x") for bit in row], "0") for row in expected) + "\n")

    cells = [(index, position, path) for index in order
             for position, (path, _, _) in enumerate(chains[index]["cells"])]
    strobe_bits = [str(bit) for pattern in range(len(patterns)) for index in order
                   for bit in strobes[(pattern, index)]]
    (build / "strobe.mem").write_text("\n".join(strobe_bits) + "\n")
    (build / "cells.txt").write_text(
        "\n".join(f"{number} {index} {position} {readable(path)}"
                  for number, (index, position, path) in enumerate(cells)) + "\n")

    taps = "\n".join(f"  assign strobe[{number}] = dut.{hierarchical(path)}.QN;"
                     for number, (_, _, path) in enumerate(cells))
    bench = f"""// ============================================================================
// scan_shift_bench.sv -- scan shift of {settings['design']}, written by run.py
// ============================================================================

`timescale 1ns/1ps

module scan_shift_bench;

  localparam int WIDTH    = {width};
  localparam int SHIFTS   = {shifts};
  localparam int LOADS    = {loads};
  localparam int PATTERNS = {len(patterns)};
  localparam int CELLS    = {len(cells)};

  logic             clk = 1'b0;
  logic [WIDTH-1:0] scan_in = '0;
  wire  [WIDTH-1:0] scan_out;
  wire  [CELLS-1:0] strobe;

  logic [WIDTH-1:0] stimulus [LOADS*SHIFTS];
  logic [WIDTH-1:0] expected [LOADS*SHIFTS];
  logic [WIDTH-1:0] compared [LOADS*SHIFTS];
  logic             strobe_expected [PATTERNS*CELLS];

  int serial_miscompares   = 0;
  int parallel_miscompares = 0;

  {settings['design']} dut (
{port_connections(module, settings)}
  );

  // Parallel strobe of every scan cell
{taps}

  initial begin
    $readmemb("{build / 'stimulus.mem'}", stimulus);
    $readmemb("{build / 'expected.mem'}", expected);
    $readmemb("{build / 'compared.mem'}", compared);
    $readmemb("{build / 'strobe.mem'}", strobe_expected);
    for (int load = 0; load < LOADS; load++) begin
      for (int shift = 0; shift < SHIFTS; shift++) begin
        scan_in = stimulus[load*SHIFTS + shift];
        #{STROBE_NS};
        if (load > 0 && shift == 0)
          for (int number = 0; number < CELLS; number++)
            if (strobe[number] !== strobe_expected[(load-1)*CELLS + number]) begin
              parallel_miscompares++;
              $display("PARALLEL %0d %0d %b %b", load - 1, number,
                       strobe_expected[(load-1)*CELLS + number], strobe[number]);
            end
        if (load > 0)
          for (int chain = 0; chain < WIDTH; chain++)
            if (compared[load*SHIFTS + shift][chain] &&
                scan_out[chain] !== expected[load*SHIFTS + shift][chain]) begin
              serial_miscompares++;
              $display("SERIAL %0d %0d %0d %b %b", load - 1, shift, chain,
                       expected[load*SHIFTS + shift][chain], scan_out[chain]);
            end
        clk = 1'b1;
        #{PERIOD_NS // 2};
        clk = 1'b0;
        #{PERIOD_NS - PERIOD_NS // 2 - STROBE_NS};
      end
    end
    $display("SHIFT END %0d %0d %0d", LOADS*SHIFTS, serial_miscompares, parallel_miscompares);
    $finish;
  end

endmodule
"""
    path = build / "scan_shift_bench.sv"
    path.write_text(bench)
    return path, cells, shifts, loads


# ----------------------------------------------------------------------------
# Simulation and report
# ----------------------------------------------------------------------------

def simulate(build, files, simulator, jobs, timeout):
    sources = [str(path) for path in files]
    if simulator == "icarus":
        image = build / "scan_shift.vvp"
        if image.exists():
            image.unlink()
        command = ["iverilog", "-g2012", "-s", "scan_shift_bench", "-o", str(image)] + sources
        run_command = ["vvp", "-n", str(image)]
    else:
        objects = build / "verilator"
        image = objects / "scan_shift_bench"
        shutil.rmtree(objects, ignore_errors=True)
        # Optimization is cut down, since the compiler's time outweighs the run
        command = ["verilator", "--binary", "--timing", "--threads", "1", "-j", str(jobs),
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "scan_shift_bench",
                   "--Mdir", str(objects), "-o", image.name,
                   "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"] + sources
        run_command = [str(image)]
    (build / "compile.cmd").write_text(" ".join(command) + "\n")
    started = time.time()
    try:
        compiled = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"compilation did not finish in {timeout} s")
    (build / "compile.log").write_text(compiled.stdout + compiled.stderr)
    compile_seconds = time.time() - started
    if compiled.returncode != 0 or not image.exists():
        errors = [line for line in (compiled.stdout + compiled.stderr).splitlines() if "error" in line.lower()]
        for line in errors[:20]:
            print(line)
        fail(f"compilation failed, see {build / 'compile.log'}")

    started = time.time()
    try:
        simulated = subprocess.run(run_command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation did not finish in {timeout} s")
    output = simulated.stdout + simulated.stderr
    (build / "simulation.log").write_text(output)
    if simulated.returncode != 0:
        fail(f"simulation exited with status {simulated.returncode}, see {build / 'simulation.log'}")
    return output, compile_seconds, time.time() - started


def report(output, chains, cells, patterns, listing):
    """Miscompares by chain, position and instance, all of them in the
    listing file and the first of each chain on the console. Returns the
    fault lines and the number of shifts made.

    Position 0 is the cell next to scan-out, so a position is also the
    number of shifts that bring the cell's bit out. A scan-out miscompare
    names its pattern, port and shift as well, and a parallel strobe
    miscompare its pattern. This follows "Reducing Debug time for Scan
    pattern using Parallel Strobe Data (PSD) Flow", sections "Debugging
    Parallel Mismatches with PSD FLOW" and "Practical examples"."""
    ending = [line for line in output.splitlines() if line.startswith("SHIFT END ")]
    if len(ending) != 1:
        fail("simulation ended without its summary line")
    _, _, shifts, serial_count, parallel_count = ending[0].split()

    by_chain = {}
    for line in output.splitlines():
        fields = line.split()
        if not fields or fields[0] not in ("SERIAL", "PARALLEL"):
            continue
        if fields[0] == "SERIAL":
            pattern, shift, index, want, have = int(fields[1]), int(fields[2]), int(fields[3]), fields[4], fields[5]
            position = shift
            path = chains[index]["cells"][position][0]
            where = f"scan_out[{index}] at shift {shift}"
        else:
            pattern, number, want, have = int(fields[1]), int(fields[2]), fields[3], fields[4]
            index, position, path = cells[number]
            where = "parallel strobe"
        name = patterns[pattern]
        label = f"{list(PATTERNS).index(name)} ({name})"
        by_chain.setdefault(index, []).append((position, readable(path), label, where, want, have))

    # Strobed cells are listed from scan-in down, since the failing cell
    # nearest scan-in is where a break lies and where the trace back to the
    # source of an X starts, as in "Reduce ATPG Simulation Failure Debug
    # Time by Understanding and Editing SPF", section "Simulation Failure
    # debug and its solution". Scan-out bits follow in shift order.
    faults = []
    lines = []
    for index in sorted(by_chain):
        strobed = sorted((entry for entry in by_chain[index] if entry[3] == "parallel strobe"), reverse=True)
        shifted = sorted(entry for entry in by_chain[index] if entry[3] != "parallel strobe")
        for entries in (strobed, shifted):
            for number, (position, instance, pattern, where, want, have) in enumerate(entries):
                line = (f"MISCOMPARE chain {index} position {position} instance {instance} "
                        f"pattern {pattern} {where}: expected {want}, observed {have}")
                lines.append(line)
                if number < LISTED_PER_CHAIN:
                    print(line)
            if len(entries) > LISTED_PER_CHAIN:
                print(f"MISCOMPARE chain {index}: {len(entries) - LISTED_PER_CHAIN} more of this kind in {listing}")
        nearest = (strobed or sorted(shifted, reverse=True))[0]
        faults.append(f"chain {index}: {len(strobed)} strobed and {len(shifted)} scan-out miscompares, "
                      f"the failing cell nearest scan-in is position {nearest[0]} instance {nearest[1]}")
    listing.write_text("".join(line + "\n" for line in lines))
    if int(serial_count) + int(parallel_count) != len(lines):
        faults.append("miscompare count of the testbench differs from its listing")
    return faults, int(shifts)


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of a gate netlist")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--netlist", help="netlist of the level (default: the flow's final netlist)")
    parser.add_argument("--tile-netlist", help="netlist linked in for the tile macros of the top")
    parser.add_argument("--reference", help="netlist whose chain order is expected (default: the netlist)")
    parser.add_argument("--break", dest="break_kind", choices=("cut", "swap"),
                        help="simulate a copy with one chain connection cut or two cells swapped")
    parser.add_argument("--at", help="place of the break, CHAIN:POSITION or an instance of the level")
    parser.add_argument("--patterns", default=",".join(PATTERNS),
                        help=f"patterns to load, from {', '.join(PATTERNS)} (default: all)")
    parser.add_argument("--build", default=str(ROOT / "build" / "scan_shift"))
    parser.add_argument("--simulator", choices=("icarus", "verilator"),
                        help="default: Icarus for the tile, Verilator for the top")
    parser.add_argument("--jobs", type=int, default=3, help="compiler jobs for Verilator")
    parser.add_argument("--timeout", type=int, default=4 * 3600, help="seconds")
    arguments = parser.parse_args()

    settings = LEVELS[arguments.level]
    design_name = settings["design"]
    simulator = arguments.simulator or settings["simulator"]
    patterns = [name.strip() for name in arguments.patterns.split(",")]
    unknown = [name for name in patterns if name not in PATTERNS]
    if unknown or not patterns:
        fail(f"unknown pattern {', '.join(unknown)}; known: {', '.join(PATTERNS)}")
    for tool in ("iverilog", "vvp") if simulator == "icarus" else ("verilator",):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")

    netlist = pathlib.Path(arguments.netlist or ROOT / "build" / design_name / "6_final.v").absolute()
    tile_netlist = pathlib.Path(arguments.tile_netlist or ROOT / "build" / TILE / "6_final.v").absolute()
    name = arguments.level + (f"_{arguments.break_kind}" if arguments.break_kind else "")
    build = pathlib.Path(arguments.build).absolute() / name
    build.mkdir(parents=True, exist_ok=True)

    try:
        cell_library = build / "asap7_cells.v"
        cell_pins = asap7_models.write_library(cell_library)
    except RuntimeError as error:
        fail(str(error))

    # Netlists and their chains
    started = time.time()
    design, files = load_design(arguments.level, netlist, tile_netlist, cell_pins)
    chains, faults = trace_chains(design, design_name)
    print("netlist " + ", ".join(str(path) for path in files))

    # A broken copy is held to the chain order of the netlist it was made from
    reference, reference_path, reference_faults = chains, netlist, faults
    if arguments.reference:
        reference_path = pathlib.Path(arguments.reference).absolute()
        reference_design = load_design(arguments.level, reference_path, tile_netlist, cell_pins)[0]
        reference, reference_faults = trace_chains(reference_design, design_name)
    if arguments.reference or arguments.break_kind:
        if reference_faults:
            for fault in reference_faults:
                print(f"SCAN_SHIFT FAIL: reference {reference_path}: {fault}")
            fail("the reference netlist's chains cannot be traced")
        print(f"reference chain order from {reference_path}")

    if arguments.break_kind:
        broken = build / f"{design_name}_{arguments.break_kind}.v"
        description = make_break(arguments.break_kind, arguments.at, arguments.level, design,
                                 reference, netlist, broken)
        print(f"BREAK {description}, in {broken}")
        design, files = load_design(arguments.level, broken, tile_netlist, cell_pins)
        chains, faults = trace_chains(design, design_name)

    if reference is not chains:
        faults += compare_order(reference, chains)
    for fault in faults:
        print(f"SCAN_SHIFT FAIL: {fault}")
    if not reference:
        fail("no chain could be traced")
    scan_netlist.write_listing(build / "chains.csv", reference)
    for index in sorted(reference):
        print(f"chain {index}: {len(reference[index]['cells'])} cells")
    trace_seconds = time.time() - started

    # Simulation
    bench, cells, shifts, loads = write_bench(build, arguments.level, design, reference, patterns)
    output, compile_seconds, simulation_seconds = simulate(
        build, [cell_library] + files + [bench], simulator, arguments.jobs, arguments.timeout)
    miscompares, simulated_shifts = report(output, reference, cells, patterns, build / "miscompares.txt")
    if simulated_shifts != shifts * loads:
        miscompares.append(f"the testbench shifted {simulated_shifts} times, not {shifts * loads}")
    for fault in miscompares:
        print(f"SCAN_SHIFT FAIL: {fault}")
    print(f"{len(reference)} chains, {len(cells)} cells, {len(patterns)} patterns, {shifts * loads} shifts, {simulator}; "
          f"trace {trace_seconds:.0f} s, compile {compile_seconds:.0f} s, simulation {simulation_seconds:.0f} s")

    faults += miscompares
    if faults:
        print(f"SCAN_SHIFT FAIL {design_name}: {len(faults)} faults")
        return 1
    print(f"SCAN_SHIFT PASS {design_name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
