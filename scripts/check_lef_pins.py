# ============================================================================
# check_lef_pins.py -- abstract pins against layout, GDS and pin plan
# ============================================================================
"""Pins of a level's LEF abstract against its routed database, its GDS and
the floorplan's pin plan.

Run under OpenROAD's Python:
  openroad -python check_lef_pins.py LEVEL [--lef LEF] [--gds GDS] [--odb ODB]
"""

import argparse
import ast
import os
import re
import sys
import types
from pathlib import Path

import klayout.db as kdb
import odb

KIT = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms" / "asap7"
TECH_LEF = KIT / "lef" / "asap7_tech_1x_201209.lef"
LAYER_MAP = KIT / "KLayout" / "asap7.lyt"
FEED_LAYER = "M9"
SHOWN = 10          # mismatches printed one by one

failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def listing(items):
    shown = ", ".join(items[:SHOWN])
    return shown + (f" and {len(items) - SHOWN} more" if len(items) > SHOWN else "")


# ----------------------------------------------------------------------------
# Abstract, database and GDS
# ----------------------------------------------------------------------------

def supply(sig_type):
    return sig_type in ("POWER", "GROUND")


def lef_pins(path, level):
    """{pin: (signal type, direction, {(layer, box)})} of the abstract, in DBU."""
    database = odb.dbDatabase.create()
    odb.read_lef(database, str(TECH_LEF))
    odb.read_lef(database, str(path))
    master = database.findMaster(level)
    if master is None:
        raise RuntimeError(f"{path} has no macro {level}")
    pins = {}
    for mterm in master.getMTerms():
        shapes = {(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                  for mpin in mterm.getMPins() for box in mpin.getGeometry()}
        pins[mterm.getName()] = (mterm.getSigType(), mterm.getIoType(), shapes)
    return pins, (master.getWidth(), master.getHeight()), database.getTech().getDbUnitsPerMicron()


def block_pins(block):
    pins = {}
    for bterm in block.getBTerms():
        shapes = {(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                  for bpin in bterm.getBPins() for box in bpin.getBoxes()}
        pins[bterm.getName()] = (bterm.getSigType(), bterm.getIoType(), shapes)
    return pins


def layer_numbers():
    """{(layer, purpose): (number, datatype)} from the kit's KLayout layer map."""
    text = LAYER_MAP.read_text()
    numbers = {}
    for name, purpose, number, datatype in re.findall(r"'(M\d)(?:\.(LABEL|PIN))? : (\d+)/(\d+)'", text):
        numbers[(name, purpose or "DRAWING")] = (int(number), int(datatype))
    if not numbers:
        raise RuntimeError(f"{LAYER_MAP} has no metal layer map")
    return numbers


def gds_pins(path, level, numbers, scale):
    """Labels {name: [(layer, x, y)]}, pin shapes {(layer, box)} and the drawn
    feed layer of the top cell, in the abstract's DBU."""
    layout = kdb.Layout()
    layout.read(str(path))
    top = layout.cell(level)
    if top is None:
        raise RuntimeError(f"{path} has no cell {level}")
    factor = layout.dbu * scale
    labels = {}
    pin_shapes = set()
    feed = kdb.Region()
    for (layer, purpose), (number, datatype) in numbers.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        shapes = top.shapes(index)
        if purpose == "LABEL":
            for shape in shapes.each(kdb.Shapes.STexts):
                text = shape.text
                labels.setdefault(text.string, []).append(
                    (layer, round(text.x * factor), round(text.y * factor)))
        elif purpose == "PIN":
            for shape in shapes.each(kdb.Shapes.SBoxes | kdb.Shapes.SPolygons):
                box = shape.bbox()
                pin_shapes.add((layer, (round(box.left * factor), round(box.bottom * factor),
                                        round(box.right * factor), round(box.top * factor))))
        elif layer == FEED_LAYER:
            feed = kdb.Region(shapes).merged().transformed(kdb.ICplxTrans(factor))
    return labels, pin_shapes, feed


def inside(point, box):
    x, y = point
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_against_database(level, lef, routed, block, scale):
    signals = sorted(name for name, (kind, _, _) in lef.items() if not supply(kind))
    routed_signals = sorted(name for name, (kind, _, _) in routed.items() if not supply(kind))
    missing = sorted(set(routed_signals) - set(signals))
    extra = sorted(set(signals) - set(routed_signals))
    check(not missing and not extra,
          f"{len(signals)} signal pins in the LEF, {len(routed_signals)} in the routed database"
          + (f"; not in the LEF: {listing(missing)}" if missing else "")
          + (f"; not in the database: {listing(extra)}" if extra else ""))

    moved = [name for name in signals if name in routed and lef[name][2] != routed[name][2]]
    turned = [name for name in signals if name in routed and lef[name][1] != routed[name][1]]
    check(not moved, f"signal pin shapes equal the database's ({len(moved)} differ"
          + (f": {listing(moved)})" if moved else ")"))
    check(not turned, f"signal pin directions equal the database's ({len(turned)} differ"
          + (f": {listing(turned)})" if turned else ")"))

    supplies = sorted(name for name, (kind, _, _) in lef.items() if supply(kind))
    check(supplies == ["VDD", "VSS"], f"supply pins {supplies}")
    for name in supplies:
        if name in routed:
            check(lef[name][2] == routed[name][2], f"{name} shapes equal the database's supply pin")
            continue
        # A level without supply pins offers the bump sites on its M9 straps
        straps = [(box.xMin(), box.yMin(), box.xMax(), box.yMax())
                  for wire in block.findNet(name).getSWires() for box in wire.getWires()
                  if not box.isVia() and box.getTechLayer().getName() == FEED_LAYER]
        off = [shape for shape in lef[name][2]
               if shape[0] != FEED_LAYER or not any(
                   strap[0] <= shape[1][0] and strap[1] <= shape[1][1]
                   and shape[1][2] <= strap[2] and shape[1][3] <= strap[3] for strap in straps)]
        check(lef[name][2] and not off, f"{name}: {len(lef[name][2])} bump sites, each on an "
              f"{FEED_LAYER} strap of {name} ({len(off)} off the straps)")


def check_against_gds(level, lef, labels, pin_shapes, feed):
    signals = sorted(name for name, (kind, _, _) in lef.items() if not supply(kind))
    unlabelled, misplaced, unshaped = [], [], []
    for name in signals:
        shapes = lef[name][2]
        found = labels.get(name, [])
        if len(found) != 1:
            unlabelled.append(f"{name} ({len(found)} labels)")
            continue
        layer, x, y = found[0]
        if not any(shape_layer == layer and inside((x, y), box) for shape_layer, box in shapes):
            misplaced.append(name)
        if not shapes <= pin_shapes:
            unshaped.append(name)
    check(not unlabelled, f"every signal pin has one GDS label ({len(unlabelled)} do not"
          + (f": {listing(unlabelled)})" if unlabelled else ")"))
    check(not misplaced, f"every label lies on its pin's LEF shape and layer ({len(misplaced)} off"
          + (f": {listing(misplaced)})" if misplaced else ")"))
    check(not unshaped, f"every LEF pin shape is a GDS pin shape ({len(unshaped)} are not"
          + (f": {listing(unshaped)})" if unshaped else ")"))
    strays = sorted(set(labels) - set(lef))
    check(not strays, f"every GDS label names a LEF pin ({len(strays)} do not"
          + (f": {listing(strays)})" if strays else ")"))

    for name in sorted(name for name, (kind, _, _) in lef.items() if supply(kind)):
        shapes = lef[name][2]
        if name in labels:
            placed = [label for label in labels[name]
                      if any(layer == label[0] and inside(label[1:], box) for layer, box in shapes)]
            check(len(placed) == len(labels[name]),
                  f"{name}: {len(labels[name])} GDS labels, {len(placed)} on its LEF shapes")
            continue
        # No supply label at a level that the bumps feed: the sites must be
        # drawn M9 metal of the GDS
        bare = [box for layer, box in shapes
                if layer != FEED_LAYER or not (kdb.Region(kdb.Box(*box)) - feed).is_empty()]
        check(shapes and not bare, f"{name}: no GDS label; {len(shapes)} sites on drawn {FEED_LAYER} "
              f"metal of the GDS ({len(bare)} not)")


# ----------------------------------------------------------------------------
# Pin plan
# ----------------------------------------------------------------------------

def floorplan_check():
    """scripts/check_floorplan.py without its closing call, which runs its
    checks and ends the process."""
    path = Path(__file__).with_name("check_floorplan.py")
    tree = ast.parse(path.read_text(), str(path))
    tree.body = [node for node in tree.body
                 if not (isinstance(node, ast.Expr) and isinstance(node.value, ast.Call)
                         and getattr(node.value.func, "id", "") == "main")]
    module = types.ModuleType("check_floorplan")
    module.__file__ = str(path)
    exec(compile(tree, str(path), "exec"), module.__dict__)
    return module


def check_pin_plan(level, lef, database_path):
    """The floorplan check of the level, run on the routed database with every
    pin replaced by the LEF's shapes."""
    database = odb.dbDatabase.create()
    odb.read_db(database, str(database_path))
    block = database.getChip().getBlock()
    tech = database.getTech()
    for bterm in block.getBTerms():
        if bterm.getName() not in lef:
            continue
        for bpin in list(bterm.getBPins()):
            odb.dbBPin.destroy(bpin)
        bpin = odb.dbBPin.create(bterm)
        for layer, box in lef[bterm.getName()][2]:
            odb.dbBox.create(bpin, tech.findLayer(layer), *box)
        bpin.setPlacementStatus("FIRM")

    plan = floorplan_check()
    plan.load = lambda path: (block, block.getDbUnitsPerMicron())
    checker = plan.check_tile if level == "channel_tile" else plan.check_top
    print(f"floorplan check on {database_path} with the LEF's pins:")
    checker(database_path)
    for message in plan.failures:
        failures.append(f"floorplan: {message}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=["channel_tile", "trigger_top"])
    parser.add_argument("--lef", type=Path, help="abstract (build/LEVEL/views/LEVEL.lef)")
    parser.add_argument("--gds", type=Path, help="layout (build/LEVEL/6_final.gds)")
    parser.add_argument("--odb", type=Path, help="routed database (build/LEVEL/6_final.odb)")
    arguments = parser.parse_args()
    level = arguments.level
    build = Path("build") / level
    lef_path = arguments.lef or build / "views" / f"{level}.lef"
    gds_path = arguments.gds or build / "6_final.gds"
    odb_path = arguments.odb or build / "6_final.odb"

    for path in (lef_path, gds_path, odb_path, TECH_LEF, LAYER_MAP):
        if not path.is_file():
            check(False, f"{path} exists")
    if not failures:
        try:
            print(f"{level}: {lef_path} against {odb_path} and {gds_path}")
            lef, size, scale = lef_pins(lef_path, level)
            database = odb.dbDatabase.create()
            odb.read_db(database, str(odb_path))
            block = database.getChip().getBlock()
            die = block.getDieArea()
            check(block.getDbUnitsPerMicron() == scale, f"LEF and database both at {scale} units per um")
            check(size == (die.dx(), die.dy()), f"macro {size[0] / scale:.3f} x {size[1] / scale:.3f} um "
                  f"is the die ({die.dx() / scale:.3f} x {die.dy() / scale:.3f} um)")
            check_against_database(level, lef, block_pins(block), block, scale)
            labels, pin_shapes, feed = gds_pins(gds_path, level, layer_numbers(), scale)
            check_against_gds(level, lef, labels, pin_shapes, feed)
            check_pin_plan(level, lef, odb_path)
        except Exception as error:
            check(False, str(error))

    print(f"{len(failures)} failed")
    # OpenROAD's Python reports any SystemExit as a failure, so the process
    # ends here with the verdict as its status
    sys.stdout.flush()
    os._exit(1 if failures else 0)


main()
