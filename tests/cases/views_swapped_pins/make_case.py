#!/usr/bin/env python3
# ============================================================================
# make_case.py -- tile abstract with two sample pins swapped
# ============================================================================
"""Writes the tile's abstract with the shapes of sample_data[0] and
sample_data[1] exchanged, so that the lane-major order breaks. check_lef_pins.py
must fail it.

  make_case.py --views build/channel_tile/views --out DIR
"""

import argparse
import re
import sys
from pathlib import Path

TILE = "channel_tile"
PINS = ("sample_data[0]", "sample_data[1]")


def port(text, pin):
    match = re.search(rf"  PIN {re.escape(pin)}\n.*?(    PORT\n.*?    END\n)", text, re.S)
    if match is None:
        sys.exit(f"no pin {pin} in the abstract")
    return match


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--views", type=Path, default=Path("build") / TILE / "views")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    text = (arguments.views / f"{TILE}.lef").read_text()
    first, second = (port(text, pin) for pin in PINS)
    if first.group(1) == second.group(1):
        sys.exit(f"{PINS[0]} and {PINS[1]} already share their shapes")
    spans = sorted([(first.span(1), second.group(1)), (second.span(1), first.group(1))], reverse=True)
    for (start, end), replacement in spans:
        text = text[:start] + replacement + text[end:]

    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / f"{TILE}.lef").write_text(text)
    print(f"{arguments.out / f'{TILE}.lef'}: {PINS[0]} and {PINS[1]} swapped")


if __name__ == "__main__":
    main()
