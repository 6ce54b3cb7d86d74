# ============================================================================
# bump_sources.py -- bump feed points on the top's M9 straps
# ============================================================================
"""Feed points of each bump on the M9 straps of its rail that lie under its pad.

Run under OpenROAD's Python:  openroad -python bump_sources.py ODB
"""

import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bumps                                                             # noqa: E402

ALONG = (-bumps.PAD / 2 + 1, 0.0, bumps.PAD / 2 - 1)


def straps(block, net):
    """(x centre, y bottom, y top) of every M9 strap of a supply net, in um."""
    scale = block.getDbUnitsPerMicron()
    found = []
    for wire in block.findNet(net).getSWires():
        for box in wire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == bumps.FEED_LAYER:
                found.append(((box.xMin() + box.xMax()) / 2 / scale, box.yMin() / scale, box.yMax() / scale,
                              box.getDX() / scale))
    return found


def main():
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    die = block.getDieArea()
    scale = block.getDbUnitsPerMicron()
    width, height = die.dx() / scale, die.dy() / scale

    # A strap feeds a bump where the whole strap width lies under the pad,
    # at three points along the pad that the strap reaches
    points = {net: [] for net in bumps.NETS}
    unfed = []
    for name, net, x, y in bumps.bumps(width, height):
        before = len(points[net])
        for centre, bottom, top, strap_width in straps(block, net):
            if abs(centre - x) > bumps.PAD / 2 - strap_width / 2:
                continue
            for along in ALONG:
                if bottom <= y + along <= top:
                    points[net].append(f'["{bumps.FEED_LAYER}", {centre:.3f}, {y + along:.3f}]')
        if len(points[net]) == before:
            unfed.append(name)

    print(f"# die {width:.3f} x {height:.3f} um, pads {bumps.PAD:.0f} um, "
          f"{len(unfed)} bumps with no strap under the pad{': ' + ' '.join(unfed) if unfed else ''}")
    for net, entries in points.items():
        print(f"sources.{net} = [{', '.join(entries)}]")
    sys.stdout.flush()
    os._exit(0 if all(points.values()) else 1)


main()
