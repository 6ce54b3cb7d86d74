#!/usr/bin/env python3
# ============================================================================
# scan_chains.py -- scan cell listing of a final netlist
# ============================================================================

import argparse
import pathlib
import sys
import tempfile

import asap7_models
import scan_netlist

DESIGNS = {"tile": "channel_tile", "top": "trigger_top"}
TILE = "channel_tile"


def fail(message):
    print(f"SCAN_CHAINS FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="scan cell listing of a gate netlist")
    parser.add_argument("level", choices=sorted(DESIGNS))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tile-netlist", help="netlist linked in for the tile macros of the top")
    parser.add_argument("--out", required=True, help="CSV file to write")
    arguments = parser.parse_args()

    if arguments.level == "top" and not arguments.tile_netlist:
        fail("the top needs --tile-netlist")
    design_name = DESIGNS[arguments.level]
    paths = [pathlib.Path(arguments.netlist)]
    if arguments.level == "top":
        paths.append(pathlib.Path(arguments.tile_netlist))

    # Only the pin directions of the models are needed
    with tempfile.TemporaryDirectory() as folder:
        try:
            cell_pins = asap7_models.write_library(pathlib.Path(folder) / "cells.v")
        except RuntimeError as error:
            fail(str(error))

    try:
        design, files = scan_netlist.load_design(design_name, paths, cell_pins,
                                                 TILE if arguments.level == "top" else None)
    except scan_netlist.DesignError as error:
        fail(str(error))
    chains, faults = scan_netlist.trace_chains(design, design_name)
    for fault in faults:
        print(f"SCAN_CHAINS FAIL: {fault}")
    if faults or not chains:
        fail(f"the chains of {design_name} cannot be listed")

    out = pathlib.Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    partial = out.with_name(out.name + ".partial")
    scan_netlist.write_listing(partial, chains)
    partial.replace(out)

    lengths = ", ".join(str(len(chains[index]["cells"])) for index in sorted(chains))
    print(f"{out}: {design_name}, {len(chains)} chains ({lengths}), "
          f"from {', '.join(str(path) for path in files)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
