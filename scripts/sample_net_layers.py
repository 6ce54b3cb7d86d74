# ============================================================================
# sample_net_layers.py -- routed layers and port delay of sample nets
# ============================================================================
"""Routed length by metal layer of every sample port net of trigger_top and,
with --spef, the delay from each port to its spine buffer at SS.

Run under OpenROAD's Python from the repository root:
  openroad -python -no_splash scripts/sample_net_layers.py --odb ODB [--spef SPEF]
"""

import argparse
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

import odb

CHANNELS = 8
SAMPLE_BITS = 120
LANE_BITS = 12
PLANNED_LAYER = "M7"
LAYER_CLASSES = ["M7", "M5", "M3", "other"]
CORNER = "SS"
DRIVER_ALLOWANCE = 40.0     # ps, the port's driver and its wire
THREADS = 4
SESSION_TIMEOUT = 1800      # s

NUMBER = r"(-?\d+\.\d+)"

failures = []


def fail(message):
    print(f"FAIL  {message}")
    failures.append(message)


class DecodeError(Exception):
    pass


# ----------------------------------------------------------------------------
# Routed wires
# ----------------------------------------------------------------------------

DECODER = odb.dbWireDecoder
OPCODE_NAMES = {getattr(DECODER, name): name for name in
                ["PATH", "JUNCTION", "SHORT", "VWIRE", "POINT", "POINT_EXT", "VIA", "TECH_VIA",
                 "RECT", "ITERM", "BTERM", "RULE", "END_DECODE"]}

# Patches, pin connections and wire rules add no length
NO_LENGTH = {DECODER.RECT, DECODER.ITERM, DECODER.BTERM, DECODER.RULE}


def layer_lengths(net):
    """{layer: length in DBU} of the net's routed wire."""
    wire = net.getWire()
    if wire is None:
        raise DecodeError(f"{net.getName()} has no routed wire")
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    lengths = defaultdict(int)
    layer = None
    previous = None
    while True:
        opcode = decoder.next()
        if opcode == DECODER.END_DECODE:
            break
        if opcode == DECODER.PATH:
            layer = decoder.getLayer().getName()
            previous = None
        elif opcode in (DECODER.POINT, DECODER.POINT_EXT):
            if opcode == DECODER.POINT:
                x, y = decoder.getPoint()
            else:
                x, y, _ = decoder.getPoint_ext()
            if previous is not None:
                if x != previous[0] and y != previous[1]:
                    raise DecodeError(f"{net.getName()}: diagonal segment on {layer} at ({x}, {y})")
                lengths[layer] += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
        elif opcode in (DECODER.VIA, DECODER.TECH_VIA):
            layer = decoder.getLayer().getName()
        elif opcode not in NO_LENGTH:
            # Junction, short and virtual paths stop the run. The router
            # writes every segment as its own path, and only those are read.
            name = OPCODE_NAMES.get(opcode, str(opcode))
            raise DecodeError(f"{net.getName()}: wire item {name} is not decoded")
    if not lengths:
        raise DecodeError(f"{net.getName()} has a wire of no length")
    return dict(lengths)


def sample_names():
    return [f"adc{channel}_data[{bit}]" for channel in range(CHANNELS) for bit in range(SAMPLE_BITS)]


def sample_nets(block):
    """{port: (lengths in um, load pin)} for every sample port."""
    scale = block.getDbUnitsPerMicron()
    pattern = re.compile(r"adc\d+_data\[\d+\]$")
    found = {bterm.getName() for bterm in block.getBTerms() if pattern.match(bterm.getName())}
    expected = sample_names()
    missing = [name for name in expected if name not in found]
    extra = sorted(found - set(expected))
    if missing:
        fail(f"{len(missing)} of {len(expected)} sample ports missing, first {missing[0]}")
    if extra:
        fail(f"{len(extra)} unexpected sample ports, first {extra[0]}")

    nets = {}
    for name in expected:
        if name not in found:
            continue
        net = block.findBTerm(name).getNet()
        if net is None:
            fail(f"{name} has no net")
            continue
        loads = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()]
        if len(loads) != 1:
            fail(f"{name} drives {len(loads)} pins, not one buffer")
            continue
        try:
            lengths = layer_lengths(net)
        except DecodeError as error:
            fail(str(error))
            continue
        nets[name] = ({layer: length / scale for layer, length in lengths.items()}, loads[0])
    return nets


def main_layer(lengths):
    return max(lengths, key=lengths.get)


def layer_class(layer):
    return layer if layer in LAYER_CLASSES else "other"


def layer_order(layer):
    return int(layer[1:]) if re.fullmatch(r"M\d+", layer) else 99


# ----------------------------------------------------------------------------
# Layer tables
# ----------------------------------------------------------------------------

def print_layer_table(nets):
    groups = defaultdict(list)
    for lengths, _ in nets.values():
        groups[main_layer(lengths)].append(lengths)
    print("Main layer  Nets  Min um  Mean um  Max um  On M7")
    rows = [(layer, groups[layer]) for layer in sorted(groups, key=layer_order)]
    rows.append(("all", [lengths for lengths, _ in nets.values()]))
    for layer, members in rows:
        totals = [sum(lengths.values()) for lengths in members]
        planned = sum(lengths.get(PLANNED_LAYER, 0.0) for lengths in members)
        print(f"{layer:<10} {len(members):>5} {min(totals):>7.2f} {sum(totals) / len(totals):>8.2f}"
              f" {max(totals):>7.2f} {100 * planned / sum(totals):>5.1f}%")


def print_layer_counts(nets, title, key, count):
    layers = sorted({main_layer(lengths) for lengths, _ in nets.values()}, key=layer_order)
    print(f"{title:<8}" + "".join(f"{layer:>6}" for layer in layers))
    tally = defaultdict(Counter)
    for name, (lengths, _) in nets.items():
        channel, bit = map(int, re.findall(r"\d+", name))
        tally[key(channel, bit)][main_layer(lengths)] += 1
    for index in range(count):
        print(f"{index:<8}" + "".join(f"{tally[index][layer]:>6}" for layer in layers))


# ----------------------------------------------------------------------------
# Port delay
# ----------------------------------------------------------------------------

def port_delays(arguments):
    """{port: (load pin, arrival rise, fall, slew rise, fall, buffer output
    arrival rise, fall, tile pin, tile pin arrival rise, fall)} from an sta
    session, in ps."""
    script = Path(__file__).with_suffix(".tcl")
    env = dict(os.environ, CORNER=CORNER, NETLIST=str(arguments.netlist), SPEF=str(arguments.spef),
               TILE_LIBERTY=str(arguments.tile_liberty))
    command = ["sta", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit", str(script)]
    try:
        session = subprocess.run(command, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                 text=True, timeout=SESSION_TIMEOUT)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"sta session: {error}")
        return {}
    lines = session.stdout.splitlines()
    if session.returncode != 0 or "end" not in lines:
        tail = [line for line in lines if "Warning 1212" not in line][-5:]
        fail(f"sta session ended with status {session.returncode}: {' | '.join(tail)}")
        return {}

    delays = {}
    sample = re.compile(r"sample (\S+) (\S+)" + rf" {NUMBER}" * 6 + r" (\S+)" + rf" {NUMBER}" * 2 + "$")
    for line in lines:
        if line.startswith("buffer "):
            fail(line)
        elif line.startswith("unannotated "):
            fail(f"{line.split()[1]} has no parasitics in {arguments.spef}")
        elif line.startswith("sample "):
            match = sample.match(line)
            if match is None:
                fail(f"sta line not read: {line}")
            elif match[1] in delays:
                fail(f"{match[1]} drives more than one pin in {arguments.netlist}")
            else:
                values = match.groups()
                delays[match[1]] = ((values[1],) + tuple(float(value) for value in values[2:8])
                                    + (values[8],) + tuple(float(value) for value in values[9:]))
    return delays


def print_delay_table(nets, delays):
    classes = defaultdict(list)
    for name, (lengths, load) in nets.items():
        if name not in delays:
            fail(f"{name}: no arrival at its buffer in the sta session")
            continue
        pin, rise, fall, slew_rise, slew_fall, output_rise, output_fall, _, tile_rise, tile_fall = delays[name]
        if pin != load:
            fail(f"{name} drives {pin} in the netlist and {load} in the database")
            continue
        classes[layer_class(main_layer(lengths))].append(
            (max(rise, fall), name, max(slew_rise, slew_fall), max(output_rise - rise, output_fall - fall),
             max(tile_rise, tile_fall)))

    print(f"Class  Nets  Worst ps  Mean ps  Over {DRIVER_ALLOWANCE:.0f}  Input slew ps  Buffer ps"
          f"  To tile pin ps  Worst port")
    for layer in LAYER_CLASSES + ["all"]:
        members = [row for rows in classes.values() for row in rows] if layer == "all" else classes[layer]
        if not members:
            print(f"{layer:<6} {0:>4}")
            continue
        worst = max(members)
        mean = sum(row[0] for row in members) / len(members)
        over = sum(1 for row in members if row[0] > DRIVER_ALLOWANCE)
        print(f"{layer:<6} {len(members):>4} {worst[0]:>9.2f} {mean:>8.2f} {over:>7}"
              f" {max(row[2] for row in members):>14.2f} {max(row[3] for row in members):>10.2f}"
              f" {max(row[4] for row in members):>15.2f}  {worst[1]}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", type=Path, default=Path("build/trigger_top/6_final.odb"))
    parser.add_argument("--spef", type=Path, help="the top's SPEF, for the port delay")
    parser.add_argument("--netlist", type=Path, default=Path("build/trigger_top/6_final.v"))
    parser.add_argument("--tile-liberty", type=Path,
                        default=Path(f"build/channel_tile/views/channel_tile_{CORNER}.lib"))
    arguments = parser.parse_args()

    inputs = [arguments.odb]
    if arguments.spef is not None:
        inputs += [arguments.spef, arguments.netlist, arguments.tile_liberty]
    for path in inputs:
        if not path.is_file():
            fail(f"{path} is missing")

    if not failures:
        database = odb.dbDatabase.create()
        odb.read_db(database, str(arguments.odb))
        block = database.getChip().getBlock()
        print(f"Sample port nets of {arguments.odb}")
        nets = sample_nets(block)
        if nets:
            print()
            print_layer_table(nets)
            print()
            print_layer_counts(nets, "Channel", lambda channel, bit: channel, CHANNELS)
            print()
            print_layer_counts(nets, "Lane", lambda channel, bit: bit // LANE_BITS, SAMPLE_BITS // LANE_BITS)

        if nets and arguments.spef is not None:
            print()
            print(f"Port to spine buffer input at {CORNER}, driven by BUFx4_ASAP7_75t_L, no derate")
            delays = port_delays(arguments)
            if delays:
                print_delay_table(nets, delays)

    print(f"{len(failures)} failed")
    # OpenROAD's Python reports any SystemExit as a failure, so the process
    # ends here with the verdict as its status
    sys.stdout.flush()
    os._exit(1 if failures else 0)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"FAIL  {type(error).__name__}: {error}")
        sys.stdout.flush()
        os._exit(1)
