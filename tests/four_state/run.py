#!/usr/bin/env python3
# ============================================================================
# run.py -- four-state reset simulation of one level
# ============================================================================

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(ROOT / "scripts"))

import asap7_models                                          # noqa: E402

LEVELS = {
    "tile": ("channel_tile", "channel_tile_four_state"),
    "top":  ("trigger_top", "trigger_top_four_state"),
}

TILE = "channel_tile"

DECLARATION = re.compile(r"^\s*(module|package)\s+(\w+)", re.MULTILINE)
COMMENT     = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)
TOKEN       = re.compile(r"\b\w+\b")


def fail(message):
    print(f"FOUR_STATE FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Source selection
# ----------------------------------------------------------------------------

def declarations(files):
    owner = {}
    kinds = {}
    for path in files:
        text = COMMENT.sub(" ", path.read_text())
        for kind, name in DECLARATION.findall(text):
            owner[name] = path
            kinds[path] = kinds.get(path, set()) | {kind}
    return owner, kinds


def closure(root, owner):
    """Files that the root module needs, found by the names they declare."""
    needed = []
    pending = [root]
    seen = set()
    while pending:
        name = pending.pop()
        path = owner.get(name)
        if path is None or path in seen:
            continue
        seen.add(path)
        needed.append(path)
        text = COMMENT.sub(" ", path.read_text())
        for token in set(TOKEN.findall(text)):
            if token in owner and owner[token] not in seen:
                pending.append(token)
    return needed


def sources(level, rtl_dir):
    design, harness = LEVELS[level]
    candidates = sorted(rtl_dir.glob("*.sv")) + sorted((ROOT / "tb" / "cells").glob("*.sv"))
    owner, kinds = declarations(candidates)
    if design not in owner:
        fail(f"module {design} not found in {rtl_dir}")
    files = closure(design, owner)
    if not any(path.parent == ROOT / "tb" / "cells" for path in files):
        files += sorted((ROOT / "tb" / "cells").glob("*.sv"))
    packages = [path for path in files if "package" in kinds.get(path, set())]
    others = [path for path in files if path not in packages]
    return packages + others + [HERE / f"{harness}.sv"], harness


def netlist_sources(level, netlist, tile_netlist, build):
    """Cell models, the level's netlist and, for the top, the tile's netlist
    unless the top's own file holds the tile."""
    design, harness = LEVELS[level]
    files = [netlist]
    if level == "top":
        files.append(tile_netlist)
    for path in files:
        if not path.is_file():
            fail(f"netlist {path} not found")
    declared = [set(name for _, name in DECLARATION.findall(COMMENT.sub(" ", path.read_text())))
                for path in files]
    if design not in declared[0]:
        fail(f"module {design} not found in {netlist}")
    if level == "top" and TILE in declared[0]:
        files = files[:1]
    elif level == "top" and TILE not in declared[1]:
        fail(f"module {TILE} not found in {tile_netlist}")
    library = build / "asap7_cells.v"
    try:
        asap7_models.write_library(library)
    except RuntimeError as error:
        fail(str(error))
    return [library] + files + [HERE / f"{harness}.sv"], harness


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="four-state reset simulation")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="RTL folder")
    parser.add_argument("--netlist", help="gate netlist of the level, simulated instead of the RTL")
    parser.add_argument("--tile-netlist", default=str(ROOT / "build" / TILE / "6_final.v"),
                        help="netlist of the tile macros of the top's netlist")
    parser.add_argument("--build", default=str(ROOT / "build" / "four_state"))
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    arguments = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")

    build = pathlib.Path(arguments.build).resolve() / (arguments.level + ("_netlist" if arguments.netlist else ""))
    build.mkdir(parents=True, exist_ok=True)
    if arguments.netlist:
        files, harness = netlist_sources(arguments.level, pathlib.Path(arguments.netlist).absolute(),
                                         pathlib.Path(arguments.tile_netlist).absolute(), build)
    else:
        files, harness = sources(arguments.level, pathlib.Path(arguments.rtl).resolve())
    image = build / f"{harness}.vvp"
    if image.exists():
        image.unlink()

    command = ["iverilog", "-g2012", "-s", harness, "-o", str(image)]
    command += [f"-D{define}" for define in arguments.define]
    command += [str(path) for path in files]
    (build / "compile.cmd").write_text(" ".join(command) + "\n")
    compiled = subprocess.run(command, capture_output=True, text=True)
    (build / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0 or not image.exists():
        lines = (compiled.stdout + compiled.stderr).splitlines()
        for line in [line for line in lines if "error" in line.lower()][:20]:
            print(line)
        fail(f"compilation failed, see {build / 'compile.log'}")

    try:
        simulated = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True,
                                   timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation did not finish in {arguments.timeout} s")
    output = simulated.stdout + simulated.stderr
    (build / "simulation.log").write_text(output)
    print(output, end="")

    if simulated.returncode != 0:
        fail(f"vvp exited with status {simulated.returncode}")
    if "FOUR_STATE FAIL" in output:
        sys.exit(1)
    if "FOUR_STATE PASS" not in output:
        fail("simulation ended without a verdict")
    return 0


if __name__ == "__main__":
    sys.exit(main())
