# ============================================================================
# check_floorplan.py -- placed levels against the floorplan and scan targets
# ============================================================================
"""Holds the placed tile and top, and the flow settings, to the floorplan.

Run under OpenROAD's Python:  openroad -python check_floorplan.py [--tile ODB] [--top ODB]
"""

import argparse
import json
import os
import re
import sys
from pathlib import Path

import odb

TILE_UTILIZATION = 0.54      # starting, from the scan netlist's cell area
UTILIZATION_TOLERANCE = 0.01
TILE_ASPECT = 1.5
ASPECT_TOLERANCE = 0.02
PLACED_UTILIZATION_MAX = 0.75
TILE_PIN_LAYER = "M5"
TILE_SUPPLY_LAYER = "M6"
PIN_BAND = 3.0               # um kept free of M6 straps at the pin edge
STRAP_PIN_CLEAR = 0.3        # um from any M5 strap to a pin centre
TILE_CHAINS = 4
CHANNEL_PLANNED = 8.0
CHANNEL_MAX = 10.0
SPINE_PLANNED = 24.0
SPINE_TOLERANCE = 1.0
TOP_SIGNAL_LAYERS = {"M2", "M3", "M4", "M5", "M6", "M7"}
TOP_POWER_ONLY = {"M8", "M9"}
ROUTING_TOP = {"channel_tile": "M6", "trigger_top": "M7"}
SLVT_MAX = 0.28
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")

failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    block = database.getChip().getBlock()
    return block, block.getDbUnitsPerMicron()


def setting(design, name):
    text = Path(f"flow/{design}/setup.tcl").read_text()
    match = re.search(rf"^set\s+{name}\s+(\S+)", text, re.MULTILINE)
    return match.group(1) if match else None


def metrics(design, stage):
    return json.loads(Path(f"build/{design}/reports/{stage}_metrics.json").read_text())


def bterm_centre(bterm, scale):
    box = bterm.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / scale, (box.yMin() + box.yMax()) / 2 / scale)


def bterm_layers(bterm):
    return {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}


def bterm_side(bterm, die):
    box = bterm.getBBox()
    if box.yMin() == die.yMin():
        return "south"
    if box.yMax() == die.yMax():
        return "north"
    if box.xMin() == die.xMin():
        return "west"
    if box.xMax() == die.xMax():
        return "east"
    return "inside"


def supply_boxes(block, layer):
    boxes = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == layer:
                    boxes.append(box)
    return boxes


def bit(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


# ----------------------------------------------------------------------------
# Tile pin order
# ----------------------------------------------------------------------------

def lane_pins(lane):
    pins = [f"sample_data[{12 * lane + b}]" for b in range(12)]
    pins.append(f"event_valid[{lane}]")
    pins += [f"event_type[{3 * lane + b}]" for b in range(3)]
    pins.append(f"event_level[{lane}]")
    return pins


def bus(name, width):
    return [f"{name}[{b}]" for b in range(width)]


def tile_pin_order():
    centre = (bus("scan_in", 4) + ["scan_en", "cfg_req", "cfg_we"] + bus("cfg_addr", 8)
              + bus("cfg_wdata", 32) + ["rst_n", "clk", "cfg_ack"] + bus("cfg_rdata", 32)
              + bus("scan_out", 4))
    order = []
    for lane in range(5):
        order += lane_pins(lane)
    order += centre
    for lane in range(5, 10):
        order += lane_pins(lane)
    return order


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Hold repair's delay cells (HB*) on chain links and at ports are buffers too
def is_buffer(inst):
    return inst.getMaster().getName().startswith(("BUF", "HB"))


def downstream(net):
    """Input pins on a net and on the nets behind its buffers."""
    loads = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if is_buffer(inst):
            loads += downstream(inst.findITerm("Y").getNet())
        else:
            loads.append(iterm)
    return loads


def reaches_port(net, port):
    if any(bterm.getName() == port for bterm in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and is_buffer(inst):
            if reaches_port(inst.findITerm("Y").getNet(), port):
                return True
    return False


def source(iterm):
    """What drives a pin past buffers and inverters: a port name or an instance."""
    net = iterm.getNet()
    while net is not None:
        ports = list(net.getBTerms())
        if ports:
            return ports[0].getName()
        drivers = [t for t in net.getITerms() if t.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        if not inst.getMaster().getName().startswith(("BUF", "HB", "INV")):
            return inst
        net = inst.findITerm("A").getNet()
    return None


def clock_of(inst):
    """The clock port behind a flop's CLK pin, through buffers and clock gates."""
    net = inst.findITerm("CLK").getNet()
    while net is not None:
        ports = list(net.getBTerms())
        if ports:
            return ports[0].getName()
        drivers = [t for t in net.getITerms() if t.isOutputSignal()]
        if not drivers:
            return None
        cell = drivers[0].getInst()
        pin = "CLK" if cell.getMaster().getName().startswith("ICG") else "A"
        net = cell.findITerm(pin).getNet()
    return None


def is_first_stage(inst, asynchronous):
    driver = source(inst.findITerm("D"))
    if isinstance(driver, str):
        return driver in asynchronous
    if driver is not None and driver.getMaster().getName().startswith("SDFH"):
        return clock_of(driver) != clock_of(inst)
    return False


def check_scan(block, chains, enable, asynchronous=()):
    flops = [i for i in block.getInsts() if i.getMaster().getName().startswith("SDFH")]
    plain = [i for i in block.getInsts() if i.getMaster().getName().startswith("DFF")]
    check(not plain, f"every flop is a scan flop ({len(plain)} plain flops)")

    enable_net = block.findBTerm(enable).getNet()
    enabled = {iterm.getInst().getName() for iterm in downstream(enable_net)
               if iterm.getMTerm().getName() == "SE"}
    check(all(f.getName() in enabled for f in flops),
          f"every scan flop's SE is driven from {enable}")

    seen = set()
    for chain in chains:
        net = block.findBTerm(f"scan_in[{chain}]").getNet()
        length = 0
        while True:
            following = [t for t in downstream(net) if t.getMTerm().getName() == "SI"]
            if reaches_port(net, f"scan_out[{chain}]") or not following or length > len(flops):
                break
            inst = following[0].getInst()
            if inst.getName() in seen:
                break
            seen.add(inst.getName())
            length += 1
            net = inst.findITerm("QN").getNet()
        ended = reaches_port(net, f"scan_out[{chain}]")
        check(ended and length > 0, f"chain {chain} runs from scan_in to scan_out through {length} flops")
        if length > 0:
            check(not is_first_stage(inst, asynchronous),
                  f"chain {chain} ends on {inst.getName()}, no first synchronizer stage")
    check(len(seen) == len(flops), f"the chains hold all {len(flops)} scan flops ({len(seen)} found)")


# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------

def check_slvt(block):
    cells = [i.getMaster().getName() for i in block.getInsts()
             if i.getMaster().getType() == "CORE" and not i.getMaster().getName().startswith(PHYSICAL_ONLY)]
    slvt = sum(1 for name in cells if name.endswith("_ASAP7_75t_SL"))
    share = slvt / max(1, len(cells))
    check(share <= SLVT_MAX, f"SLVT on {slvt} of {len(cells)} cells, {100 * share:.1f}% (at most {100 * SLVT_MAX:.0f}%)")


def check_tile(path):
    print(f"channel_tile: {path}")
    block, scale = load(path)
    die = block.getDieArea()
    core = block.getCoreArea()
    core_width = core.dx() / scale
    core_height = core.dy() / scale
    core_area = core_width * core_height

    scan_area = metrics("channel_tile", "floorplan")["scan_area_um2"]
    start = scan_area / core_area
    check(abs(start - TILE_UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"starting utilization {start:.3f} (target {TILE_UTILIZATION})")
    aspect = core_width / core_height
    check(abs(aspect - TILE_ASPECT) <= ASPECT_TOLERANCE,
          f"core {core_width:.2f} x {core_height:.2f} um, aspect {aspect:.3f} (target {TILE_ASPECT})")
    placed = sum(i.getMaster().getWidth() * i.getMaster().getHeight()
                 for i in block.getInsts() if i.getMaster().getType() == "CORE"
                 and not i.getMaster().getName().startswith(("FILLER", "DECAP"))) / scale / scale
    check(placed / core_area <= PLACED_UTILIZATION_MAX,
          f"placed utilization {placed / core_area:.3f} (at most {PLACED_UTILIZATION_MAX})")

    bterms = [b for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")]
    sides = {bterm_side(b, die) for b in bterms}
    check(sides == {"south"}, f"all {len(bterms)} pins on the south edge (found {sorted(sides)})")
    layers = set().union(*(bterm_layers(b) for b in bterms))
    check(layers == {TILE_PIN_LAYER}, f"pins on {TILE_PIN_LAYER} (found {sorted(layers)})")
    order = [b.getName() for b in sorted(bterms, key=lambda b: bterm_centre(b, scale)[0])]
    expected = tile_pin_order()
    misplaced = [n for n, e in zip(order, expected) if n != e]
    check(order == expected, f"pins in lane-major order, centre group in the middle "
          f"({len(misplaced)} out of place)")

    pin_x = [bterm_centre(b, scale)[0] for b in bterms]
    m5 = supply_boxes(block, "M5")
    crossing = [box for box in m5 for x in pin_x
                if box.xMin() / scale - STRAP_PIN_CLEAR < x < box.xMax() / scale + STRAP_PIN_CLEAR]
    check(m5 and not crossing, f"{len(m5)} M5 straps, none over a pin ({len(crossing)} crossings)")
    m6 = supply_boxes(block, "M6")
    lowest = min(box.yMin() for box in m6) / scale - die.yMin() / scale
    check(lowest >= PIN_BAND - 0.01, f"M6 straps start {lowest:.2f} um above the pin edge "
          f"(at least {PIN_BAND})")
    supply_layers = {box.getTechLayer().getName() for n in block.getNets()
                     if n.getSigType() in ("POWER", "GROUND")
                     for w in n.getSWires() for box in w.getWires() if not box.isVia()}
    check(max(supply_layers) <= TILE_SUPPLY_LAYER,
          f"power grid on {sorted(supply_layers)}, none above {TILE_SUPPLY_LAYER}")
    supply_pins = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for bterm in net.getBTerms():
                supply_pins |= bterm_layers(bterm)
    check(supply_pins == {TILE_SUPPLY_LAYER}, f"supply pins on {sorted(supply_pins)}")
    check(setting("channel_tile", "max_routing_layer") == ROUTING_TOP["channel_tile"]
          and setting("channel_tile", "min_routing_layer") == "M2",
          "flow routes the tile on M2 to M6")

    check_scan(block, range(TILE_CHAINS), "scan_en")
    check_slvt(block)


# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

def check_top(path):
    print(f"trigger_top: {path}")
    block, scale = load(path)
    die = block.getDieArea()
    tiles = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            tiles[int(re.search(r"(\d+)$", inst.getName()).group(1))] = inst
    check(sorted(tiles) == list(range(8)), f"eight tiles ({len(tiles)} found)")
    box = {k: t.getBBox() for k, t in tiles.items()}

    for channel, inst in sorted(tiles.items()):
        orient = str(inst.getOrient())
        wanted = "R0" if channel < 4 else "MX"
        check(orient == wanted and inst.getPlacementStatus() in ("FIRM", "LOCKED"),
              f"tile {channel} fixed in {orient} (wanted {wanted})")
    for column in range(4):
        check(box[column].xMin() == box[column + 4].xMin(),
              f"column {column}: channels {column} and {column + 4} aligned")
        check(box[column].yMin() > box[column + 4].yMax(),
              f"column {column}: channel {column} above channel {column + 4}")
    channels = []
    for row in ([0, 1, 2, 3], [4, 5, 6, 7]):
        for west, east in zip(row, row[1:]):
            channels.append((box[east].xMin() - box[west].xMax()) / scale)
    check(all(abs(c - CHANNEL_PLANNED) < 0.1 and c <= CHANNEL_MAX for c in channels),
          f"channels between tiles {min(channels):.2f} to {max(channels):.2f} um "
          f"(planned {CHANNEL_PLANNED}, at most {CHANNEL_MAX})")
    spine_y0 = box[4].yMax() / scale
    spine_y1 = box[0].yMin() / scale
    spine = spine_y1 - spine_y0
    check(abs(spine - SPINE_PLANNED) <= SPINE_TOLERANCE, f"spine {spine:.2f} um high (planned about {SPINE_PLANNED})")

    halo = float(setting("trigger_top", "macro_halo")) * scale
    intruders = 0
    captured = {channel: [0, 0] for channel in range(8)}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        cell = inst.getBBox()
        for tile in box.values():
            if (cell.xMin() < tile.xMax() + halo and tile.xMin() - halo < cell.xMax()
                    and cell.yMin() < tile.yMax() + halo and tile.yMin() - halo < cell.yMax()):
                intruders += 1
        match = re.match(r"u_capture(\d)\.", inst.getName())
        if match:
            channel = int(match.group(1))
            tile = box[channel % 4]
            x = (cell.xMin() + cell.xMax()) / 2
            y = (cell.yMin() + cell.yMax()) / 2 / scale
            beside = tile.xMin() <= x <= tile.xMax() and spine_y0 <= y <= spine_y1
            captured[channel][0 if beside else 1] += 1
    check(intruders == 0, f"no cell inside the {halo / scale:.1f} um keep-out around the tiles "
          f"({intruders} found)")
    check(all(away == 0 and near > 0 for near, away in captured.values()),
          "every S1 capture cell in the spine under its own tile's column")

    ports = {b.getName(): b for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")}
    for channel in range(8):
        column = channel % 4
        names = [n for n in ports if n.startswith(f"adc{channel}_data")]
        xs = [bterm_centre(ports[n], scale)[0] for n in names]
        west = box[column].xMin() / scale
        east = box[column].xMax() / scale
        sides = {bterm_side(ports[n], die) for n in names}
        layers = set().union(*(bterm_layers(ports[n]) for n in names))
        check(sides == {"south"} and layers == {"M7"} and all(west <= x <= east for x in xs),
              f"adc{channel}_data: {len(names)} ports on the south edge, M7, inside column {column}")
        ordered = sorted(names, key=lambda n: bterm_centre(ports[n], scale)[0])
        check([bit(n) for n in ordered] == list(range(len(names))),
              f"adc{channel}_data in lane-major order")

    def spine_side(names, side):
        inside = all(bterm_side(ports[n], die) == side
                     and spine_y0 <= bterm_centre(ports[n], scale)[1] <= spine_y1 for n in names)
        check(inside, f"{len(names)} ports on the {side} edge at the spine")

    spine_side([n for n in ports if n.startswith(("reg_", "scan_")) or n == "test_mode"], "west")
    spine_side([n for n in ports if n.startswith("trig_")], "east")
    centre_west = box[1].xMax() / scale
    centre_east = box[2].xMin() / scale
    for name in ("clk", "rst_n"):
        x = bterm_centre(ports[name], scale)[0]
        check(bterm_side(ports[name], die) == "south" and centre_west <= x <= centre_east,
              f"{name} on the south edge in the central channel")

    layers = set().union(*(bterm_layers(b) for b in ports.values()))
    check(layers <= TOP_SIGNAL_LAYERS, f"signal pins on {sorted(layers)}")
    signal_wires = {box.getTechLayer().getName() for n in block.getNets()
                    if n.getSigType() not in ("POWER", "GROUND")
                    for w in n.getSWires() for box in w.getWires() if not box.isVia()}
    check(not (signal_wires & TOP_POWER_ONLY), "no signal wire on M8 or M9")
    for layer in sorted(TOP_POWER_ONLY):
        check(len(supply_boxes(block, layer)) > 0, f"power straps on {layer}")
    check(setting("trigger_top", "max_routing_layer") == ROUTING_TOP["trigger_top"],
          "flow routes top signals on M2 to M7")

    check_scan(block, [8, 9], "scan_en", ("rst_n", "reg_rst_n"))
    check_slvt(block)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tile", default="build/channel_tile/3_place.odb")
    parser.add_argument("--top", default="build/trigger_top/3_place.odb")
    parser.add_argument("--level", choices=["tile", "top", "both"], default="both")
    arguments = parser.parse_args()
    for level, path, checker in (("tile", arguments.tile, check_tile), ("top", arguments.top, check_top)):
        if arguments.level not in (level, "both"):
            continue
        if not Path(path).exists():
            check(False, f"{path} exists")
            continue
        checker(path)
    print(f"{len(failures)} failed")
    # OpenROAD's Python reports any SystemExit as a failure, so the process
    # ends here with the verdict as its status
    sys.stdout.flush()
    os._exit(1 if failures else 0)


if __name__ == "__main__":
    main()
