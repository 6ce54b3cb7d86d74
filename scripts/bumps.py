#!/usr/bin/env python3
# ============================================================================
# bumps.py -- supply bump map of trigger_top
# ============================================================================
"""Supply bump map of trigger_top.

  bumps.py tcl                   strap plan for the top's power grid script
  bumps.py table   [--die W H]   one row per bump

The die size is read from the top's floorplan metrics unless given.
"""

import argparse
import json
import pathlib

PITCH = 50.0       # um between bumps of one rail
ORIGIN = {         # first bump of each rail, x and y
    "VDD": 25.0,
    "VSS": 50.0,
}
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


def positions(origin, extent):
    """Bump centres along one axis whose whole pad lies on the die."""
    values = []
    value = origin
    while value + PAD / 2 <= extent:
        if value - PAD / 2 >= 0:
            values.append(value)
        value += PITCH
    return values


def bumps(width, height):
    rows = []
    for net, origin in ORIGIN.items():
        for y in positions(origin, height):
            for x in positions(origin, width):
                rows.append((f"{net}_{int(x)}_{int(y)}", net, x, y))
    return rows


def strap_centres(origin):
    return [origin - UNDER_PAD, origin + UNDER_PAD]


def print_tcl():
    straps = " ".join(
        f"{net} {{{' '.join(f'{c:.3f}' for c in strap_centres(origin))}}}"
        for net, origin in ORIGIN.items()
    )
    print(f"pitch {PITCH} width {STRAP_WIDTH} straps {{{straps}}}")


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
        print_tcl()
    else:
        print_table(*die_size(arguments))


if __name__ == "__main__":
    main()
