#!/usr/bin/env python3
# ============================================================================
# make_case.py -- fast tile model with the slow clock to output
# ============================================================================
"""Writes the tile's FF model as a session with SS and FF loaded gives it:
every clock-to-output arc carries the SS delays; the early model is the
tile's own. check_timing_model.py must fail it at FF.

  make_case.py --views build/channel_tile/views --out DIR
"""

import argparse
import re
import shutil
import sys
from pathlib import Path

TILE = "channel_tile"
ARC = re.compile(r"(\n      timing\(\) \{\n        related_pin : \"clk\";\n"
                 r"        timing_type : rising_edge;\n.*?\n      \}\n)", re.S)
PIN = re.compile(r"pin\(\"([^\"]+)\"\) \{")


def arcs_by_pin(text):
    """{pin: clock-to-output timing group} of a model."""
    found = {}
    for match in ARC.finditer(text):
        pins = PIN.findall(text, 0, match.start())
        found[pins[-1]] = match.group(1)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--views", type=Path, default=Path("build") / TILE / "views")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    fast = (arguments.views / f"{TILE}_FF.lib").read_text()
    slow = arcs_by_pin((arguments.views / f"{TILE}_SS.lib").read_text())
    if not slow:
        sys.exit(f"no clock-to-output arc in {arguments.views / f'{TILE}_SS.lib'}")

    swapped = 0

    def replace(match):
        nonlocal swapped
        pin = PIN.findall(fast, 0, match.start())[-1]
        swapped += 1
        return slow[pin]

    mixed = ARC.sub(replace, fast)
    if swapped != len(slow):
        sys.exit(f"{swapped} clock-to-output arcs in the FF model, {len(slow)} in the SS model")

    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / f"{TILE}_FF.lib").write_text(mixed)
    shutil.copy(arguments.views / f"{TILE}_FF_early.lib", arguments.out / f"{TILE}_FF_early.lib")
    shutil.copy(arguments.views / f"{TILE}_func.sdc", arguments.out / f"{TILE}_func.sdc")
    print(f"{arguments.out / f'{TILE}_FF.lib'}: {swapped} clock-to-output arcs from SS")


if __name__ == "__main__":
    main()
