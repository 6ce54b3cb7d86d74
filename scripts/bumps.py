#!/usr/bin/env python3
# ============================================================================
# bumps.py -- supply bump map of trigger_top
# ============================================================================
"""Supply bump map of trigger_top.

  bumps.py tcl     [--die W H]   strap plan for the top's power grid script
  bumps.py table   [--die W H]   one row per bump

The die size is read from the top's floorplan metrics unless given.
"""

import argparse
import json
import pathlib

PITCH = 50.0       # um between bumps of one rail
STEP = PITCH / 2   # um between neighbouring bumps of the two rails
NETS = ("VDD", "VSS")
PAD = 16.0         # um, square pad
STRAP_WIDTH = 1.6  # um, M8 and M9
UNDER_PAD = 4.0    # um from the pad centre to each of its two straps
FEED_LAYER = "M9"

METRICS = pathlib.Path("build/trigger_top/reports/floorplan_metrics.json")


def die_size(arguments):
    if arguments.die:
        return arguments.die
    metrics = json.loads(METRICS.read_text())
    return metrics["die_width_um"], metrics["die_height_um"]


# The lattice holds as many bumps as fit with whole pads and is centred on
# the die, so that both rails reach near each edge. With the first bump at
# 25 um and 50 um, the east end of a die 547.6 um wide lay 47.6 um from the
# last VSS column, and the top's VSS drop read 1.871% against 1.8% at the
# trigger record's registers there.
def lattice(extent):
    """Bump centres along one axis, both rails, centred on the die."""
    count = int((extent - PAD) // STEP) + 1
    start = (extent - (count - 1) * STEP) / 2
    return [start + STEP * index for index in range(count)]


def rail_positions(net, extent):
    """VDD on the lattice's even points of both axes, VSS on its odd ones."""
    parity = NETS.index(net)
    return [value for index, value in enumerate(lattice(extent)) if index % 2 == parity]


def bumps(width, height):
    rows = []
    for net in NETS:
        for y in rail_positions(net, height):
            for x in rail_positions(net, width):
                rows.append((f"{net}_{int(x)}_{int(y)}", net, x, y))
    return rows


def strap_centres(first):
    return [first - UNDER_PAD, first + UNDER_PAD]


def strap_plan(extent):
    return " ".join(
        f"{net} {{{' '.join(f'{c:.3f}' for c in strap_centres(rail_positions(net, extent)[0]))}}}"
        for net in NETS
    )


def print_tcl(width, height):
    print(f"pitch {PITCH} width {STRAP_WIDTH} "
          f"straps_x {{{strap_plan(width)}}} straps_y {{{strap_plan(height)}}}")


def print_table(width, height):
    print(f"# die {width:.3f} x {height:.3f} um, pads {PAD:.0f} um")
    print(f"{'bump':<16} {'net':<4} {'x_um':>8} {'y_um':>8}")
    for name, net, x, y in bumps(width, height):
        print(f"{name:<16} {net:<4} {x:8.2f} {y:8.2f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("view", choices=["tcl", "table"])
    parser.add_argument("--die", nargs=2, type=float, metavar=("W", "H"))
    arguments = parser.parse_args()
    if arguments.view == "tcl":
        print_tcl(*die_size(arguments))
    else:
        print_table(*die_size(arguments))


if __name__ == "__main__":
    main()
