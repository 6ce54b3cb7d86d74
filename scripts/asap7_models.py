#!/usr/bin/env python3
# ============================================================================
# asap7_models.py -- ASAP7 cell models for gate-level simulation
# ============================================================================

import os
import pathlib
import re
import sys

FLAVOURS = ("R", "L", "SL")

# Flop outputs change 10 ps after the clock edge. Clock trees are zero-delay
# in simulation, so a flop reached through more buffers would otherwise see
# the new value of its scan input on the same edge.
CLOCK_TO_OUTPUT = "0.01"

MODULE = re.compile(r"^module\s+(\w+)\b.*?^endmodule", re.MULTILINE | re.DOTALL)
PORTS = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.MULTILINE)
FLOP_OUTPUT = re.compile(r"buf \((QN?), (int_fwire_IQN?)\);")
FLAVOUR = re.compile(r"_ASAP7_75t_R\b")
TIMING = re.compile(r"^\s*// Timing$.*?^\s*endspecify$", re.MULTILINE | re.DOTALL)
DELAYED_WIRES = re.compile(r"^\s*wire delayed_[A-Za-z0-9]+(, delayed_[A-Za-z0-9]+)*;\n", re.MULTILINE)
DELAYED = re.compile(r"\bdelayed_(\w+)")


def model_folder():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise RuntimeError("FLOW_HOME is not set")
    folder = pathlib.Path(home) / "platforms" / "asap7" / "verilog" / "stdcell"
    if not folder.is_dir():
        raise RuntimeError(f"no ASAP7 cell models in {folder}")
    return folder


def functional(text):
    """Keeps the function of every cell and drops its timing checks, with
    the gates that only feed them. The checks' delayed copies of the inputs
    become the inputs themselves. Flops get their output delay."""
    def edit(match):
        block = TIMING.sub("", match.group(0))
        block = DELAYED.sub(r"\1", DELAYED_WIRES.sub("", block))
        if "altos_dff" in block:
            block = FLOP_OUTPUT.sub(rf"buf #({CLOCK_TO_OUTPUT}) (\1, \2);", block)
        return block
    return MODULE.sub(edit, text)


def directions(text):
    """Pin directions of every module, by module name."""
    result = {}
    for match in MODULE.finditer(text):
        pins = {}
        for direction, names in PORTS.findall(match.group(0)):
            for name in names.split(","):
                pins[name.strip()] = direction
        result[match.group(1)] = pins
    return result


def write_library(path):
    """Writes the models of every flavour into one file. Returns the pin
    directions by master name."""
    folder = model_folder()
    # empty.v holds the physical-only cells, dff.v repeats the plain flops
    sources = sorted(folder.glob("asap7sc7p5t_*.v")) + [folder / "empty.v"]
    missing = [str(source) for source in sources if not source.is_file()]
    if len(sources) < 6 or missing:
        raise RuntimeError(f"ASAP7 cell models incomplete in {folder}")
    original = "\n".join(source.read_text() for source in sources)
    original = functional(original)

    library = "\n".join(FLAVOUR.sub(f"_ASAP7_75t_{flavour}", original) for flavour in FLAVOURS)
    pins = directions(library)

    path = pathlib.Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(library)
    return pins


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: asap7_models.py OUTPUT.v")
        sys.exit(2)
    masters = write_library(sys.argv[1])
    print(f"{len(masters)} cell models written to {sys.argv[1]}")
