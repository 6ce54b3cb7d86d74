#!/usr/bin/env python3
# ============================================================================
# make_case.py -- tile views whose early model is the late one
# ============================================================================
"""Writes the tile's FF views as they were before the early models: the
early model is a copy of the late model (only its library is renamed), so
that every clock-to-output arc carries the late arrival for min paths too.
check_timing_model.py must fail it at FF on the early arrivals.

  make_case.py --views build/channel_tile/views --out DIR
"""

import argparse
import re
import shutil
import sys
from pathlib import Path

TILE = "channel_tile"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--views", type=Path, default=Path("build") / TILE / "views")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    late = (arguments.views / f"{TILE}_FF.lib").read_text()
    early, count = re.subn(rf"^library \({TILE}_FF\) \{{", f"library ({TILE}_FF_early) {{", late, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"no library group {TILE}_FF in {arguments.views / f'{TILE}_FF.lib'}")

    arguments.out.mkdir(parents=True, exist_ok=True)
    shutil.copy(arguments.views / f"{TILE}_FF.lib", arguments.out / f"{TILE}_FF.lib")
    (arguments.out / f"{TILE}_FF_early.lib").write_text(early)
    shutil.copy(arguments.views / f"{TILE}_func.sdc", arguments.out / f"{TILE}_func.sdc")
    print(f"{arguments.out / f'{TILE}_FF_early.lib'}: the late model as the early one")


if __name__ == "__main__":
    main()
