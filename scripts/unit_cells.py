#!/usr/bin/env python3
# ============================================================================
# unit_cells.py -- cells and area per unit from the synthesis
# ============================================================================
"""Cells and area per unit from Yosys's hierarchical statistics.

  unit_cells.py build/channel_tile/reports/synth_hierarchy.json [--depth N]

Every module of the synthesis is kept for one instance, so its name ends in
the instance path, and a unit holds the modules below its path.
"""

import argparse
import json
from collections import defaultdict


def instance_path(module, top):
    name = module.lstrip("\\")
    if "$" not in name:
        return ""
    path = name.split("$", 1)[1]
    return path[len(top) + 1:] if path.startswith(top + ".") else path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("stat")
    parser.add_argument("--depth", type=int, default=1)
    arguments = parser.parse_args()

    text = open(arguments.stat).read()
    data = json.loads(text[text.index("{"):])
    modules = data["modules"]
    top = data["design"].get("top", "").lstrip("\\") if "design" in data else ""
    if not top:
        top = next(m.lstrip("\\") for m in modules if "$" not in m)
    names = set(modules)

    cells = defaultdict(int)
    flops = defaultdict(int)
    inverters = defaultdict(int)
    area = {}
    for module, stat in modules.items():
        path = instance_path(module, top)
        unit = ".".join(path.split(".")[:arguments.depth]) if path else f"({top} own)"
        for cell, count in stat.get("num_cells_by_type", {}).items():
            if cell in names or "\\" + cell in names:
                continue
            cells[unit] += count
            if cell.startswith(("DFF", "SDF")):
                flops[unit] += count
            if cell.startswith("INV"):
                inverters[unit] += count
        # A module's area includes its submodules
        if path == unit:
            area[unit] = stat.get("area", 0.0)

    total_area = data["design"]["area"]
    area[f"({top} own)"] = total_area - sum(area.values())

    print(f"{'unit':<32} {'cells':>8} {'flops':>7} {'inverters':>9} {'area_um2':>10}")
    for unit in sorted(cells, key=lambda u: -cells[u]):
        print(f"{unit:<32} {cells[unit]:8d} {flops[unit]:7d} {inverters[unit]:9d} "
              f"{area.get(unit, 0.0):10.1f}")
    print(f"{'total':<32} {sum(cells.values()):8d} {sum(flops.values()):7d} "
          f"{sum(inverters.values()):9d} {total_area:10.1f}")


if __name__ == "__main__":
    main()
