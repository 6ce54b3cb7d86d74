#!/usr/bin/env python3
# ============================================================================
# ir_maps.py -- static IR maps of both levels at 1.25x load
# ============================================================================
"""Static IR drop of the tile and the top at 1.25 times the workload power."""

import argparse
import base64
import csv
import json
import pathlib
import struct
import sys
import tomllib
import zlib

import numpy

TILE = "channel_tile"
TOP = "trigger_top"
NETS = ("VDD", "VSS")

LOAD = 1.25        # static drop scales linearly with current
LIMIT_PCT = 3.0    # per rail, tile and top together, at 1.25x
SUPPLY_V = 0.70    # ASAP7 TT, the sign-off's default power corner

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# ----------------------------------------------------------------------------
# Voltage files
# ----------------------------------------------------------------------------


class Unreadable(Exception):
    pass


def read_drops(path, net):
    """Each pin's (x, y, drop in volts, instance) from one voltage file."""
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    pins = []
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header is None or [field.strip() for field in header] != HEADER:
            raise Unreadable(f"{path}:1: header is not {','.join(HEADER)}")
        for row in rows:
            line = rows.line_num
            if len(row) != len(HEADER):
                raise Unreadable(f"{path}:{line}: {len(row)} fields, {len(HEADER)} expected")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise Unreadable(f"{path}:{line}: location or voltage is not a number") from None
            if x < 0 or y < 0:
                raise Unreadable(f"{path}:{line}: location ({x}, {y}) lies off the die")
            drop = SUPPLY_V - volts if net == "VDD" else volts
            # A drop outside the supply means the run used another corner
            if not -1e-9 <= drop <= SUPPLY_V:
                raise Unreadable(f"{path}:{line}: {volts} V lies outside 0 to {SUPPLY_V} V")
            pins.append((x, y, max(drop, 0.0), row[0].replace("\\", "")))
    if not pins:
        raise Unreadable(f"{path} has no pins")
    return pins


def die_size(folder):
    """Die width and height from the run's placement figures, else none."""
    report = folder / "report.json"
    if not report.is_file():
        return 0.0, 0.0
    figures = json.loads(report.read_text()).get("figures", {})
    size = [figures.get(name) for name in ("die_width_um", "die_height_um")]
    return tuple(value if isinstance(value, (int, float)) else 0.0 for value in size)


def level_share(level):
    """The level's share of the limit at 1.25x. Its limits file gives the
    share at the workload's own power (0.6 and 1.8, 2.4% together), which is
    3% at 1.25x."""
    limits = tomllib.loads(pathlib.Path(f"signoff/{level}.limits.toml").read_text())
    return LOAD * float(limits["limits"]["ir_drop_pct"])


# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# Viridis anchors, low to high drop
ANCHORS = numpy.array([[68, 1, 84], [59, 82, 139], [33, 145, 140], [94, 201, 98], [253, 231, 37]], float)
OVER = (214, 39, 40)
EMPTY = (48, 48, 48)
WIDTH_PX = 480


def colours(fractions):
    position = numpy.clip(fractions, 0.0, 1.0) * (len(ANCHORS) - 1)
    low = numpy.minimum(position.astype(int), len(ANCHORS) - 2)
    weight = (position - low)[..., None]
    return ((1 - weight) * ANCHORS[low] + weight * ANCHORS[low + 1]).astype(numpy.uint8)


def png_bytes(pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    return (b"\x89PNG\r\n\x1a\n"
            + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
            + chunk(b"IDAT", zlib.compress(raw, 9))
            + chunk(b"IEND", b""))


def write_png(path, pixels):
    path.write_bytes(png_bytes(pixels))


def draw_map(path, pins, share_pct, die):
    """Worst drop at 1.25x in each square micron, from 0 to the level's share."""
    x = numpy.array([pin[0] for pin in pins])
    y = numpy.array([pin[1] for pin in pins])
    percent = numpy.array([pin[2] for pin in pins]) * LOAD * 100.0 / SUPPLY_V

    columns = int(max(die[0], x.max())) + 1
    rows = int(max(die[1], y.max())) + 1
    worst = numpy.full((rows, columns), -numpy.inf)
    column = x.astype(int)
    row = rows - 1 - y.astype(int)
    numpy.maximum.at(worst, (row, column), percent)

    image = numpy.empty((rows, columns, 3), numpy.uint8)
    image[:] = EMPTY
    filled = numpy.isfinite(worst)
    image[filled] = colours(worst[filled] / share_pct)
    image[filled & (worst > share_pct)] = OVER

    # Worst pin
    top = numpy.argmax(percent)
    for offset in range(-2, 3):
        image[row[top], numpy.clip(column[top] + offset, 0, columns - 1)] = 255
        image[numpy.clip(row[top] + offset, 0, rows - 1), column[top]] = 255

    scale = max(1, round(WIDTH_PX / columns))
    image = image.repeat(scale, axis=0).repeat(scale, axis=1)

    # Scale bar from 0 at the bottom to the share, with ticks at quarters
    height = image.shape[0]
    bar = numpy.full((height, 32, 3), 255, numpy.uint8)
    bar[8:, 8:24] = colours(numpy.linspace(1.0, 0.0, height - 8))[:, None, :]
    bar[:8, 8:24] = OVER
    for quarter in range(5):
        bar[8 + round((1 - quarter / 4) * (height - 9)), 24:30] = 0
    write_png(path, numpy.concatenate([image, bar], axis=1))


# ----------------------------------------------------------------------------
# Whole die
# ----------------------------------------------------------------------------

DIE_WIDTH_PX = 1100
PAD_UM = 16.0
BUMP_GAP_UM = 10.0


def read_placement(path):
    """Die size and each tile instance's origin and orientation, in microns."""
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    units = None
    die = None
    tiles = {}
    inside = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        try:
            if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(fields[3])
            elif fields[:1] == ["DIEAREA"]:
                die = [float(fields[6]), float(fields[7])]
            elif fields[:1] == ["COMPONENTS"]:
                inside = True
            elif fields[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and fields[:1] == ["-"] and len(fields) > 2 and fields[2] == TILE:
                at = fields.index("(")
                tiles[fields[1]] = (float(fields[at + 1]), float(fields[at + 2]), fields[at + 4])
        except (ValueError, IndexError):
            raise Unreadable(f"{path}:{number}: cannot read {' '.join(fields[:3])}") from None
    if units is None or die is None:
        raise Unreadable(f"{path} has no UNITS DISTANCE MICRONS or DIEAREA")
    if not tiles:
        raise Unreadable(f"{path} places no {TILE}")
    tiles = {name: (x / units, y / units, orient) for name, (x, y, orient) in tiles.items()}
    return (die[0] / units, die[1] / units), tiles


def read_bumps(path, net):
    """Centre of each bump of the rail, from its feed points."""
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    try:
        points = tomllib.loads(path.read_text())["power"]["sources"][net]
        points = numpy.array([[float(x), float(y)] for _, x, y in points])
    except (KeyError, ValueError, TypeError, tomllib.TOMLDecodeError) as error:
        raise Unreadable(f"{path}: no sources.{net} list of [layer, x, y] ({error})") from None
    if not len(points):
        raise Unreadable(f"{path}: sources.{net} is empty")

    # Points within one pad are joined into one bump
    label = numpy.full(len(points), -1)
    bumps = []
    for seed in range(len(points)):
        if label[seed] >= 0:
            continue
        label[seed] = len(bumps)
        members = [seed]
        for member in members:
            near = numpy.hypot(*(points - points[member]).T) <= BUMP_GAP_UM
            new = numpy.flatnonzero(near & (label < 0))
            label[new] = len(bumps)
            members.extend(new.tolist())
        group = points[members]
        bumps.append((group.min(axis=0) + group.max(axis=0)) / 2)
    return bumps


def place(x, y, origin, size):
    """Tile coordinates to die coordinates for one instance."""
    x0, y0, orient = origin
    width, height = size
    if orient in ("N", "R0"):
        return x0 + x, y0 + y
    if orient in ("FS", "MX"):
        return x0 + x, y0 + (height - y)
    if orient in ("FN", "MY"):
        return x0 + (width - x), y0 + y
    if orient in ("S", "R180"):
        return x0 + (width - x), y0 + (height - y)
    raise Unreadable(f"orientation {orient} is not handled")


def whole_die(tile_pins, top_pins, tiles, tile_size):
    """Die x, y, summed drop in volts and instance of every point."""
    points = [(x, y, drop, "top") for x, y, drop, instance in top_pins if instance not in tiles]
    tile_x = numpy.array([pin[0] for pin in tile_pins])
    tile_y = numpy.array([pin[1] for pin in tile_pins])
    tile_drop = numpy.array([pin[2] for pin in tile_pins])
    for name, origin in sorted(tiles.items()):
        nodes = numpy.array([(x, y, drop) for x, y, drop, instance in top_pins if instance == name])
        if not len(nodes):
            raise Unreadable(f"the top has no supply node of {name}")
        x, y = place(tile_x, tile_y, origin, tile_size)
        nearest = numpy.argmin((x[:, None] - nodes[None, :, 0]) ** 2 + (y[:, None] - nodes[None, :, 1]) ** 2, axis=1)
        drop = tile_drop + nodes[nearest, 2]
        points += zip(x.tolist(), y.tolist(), drop.tolist(), [name] * len(drop))
    return points


def draw_die(path, net, points, die, tiles, tile_size, bumps):
    """Whole-die map at 1.25x from 0 to the limit, with tiles, bumps and worst point."""
    x = numpy.array([point[0] for point in points])
    y = numpy.array([point[1] for point in points])
    percent = numpy.array([point[2] for point in points]) * LOAD * 100.0 / SUPPLY_V

    columns = int(max(die[0], x.max())) + 1
    rows = int(max(die[1], y.max())) + 1
    worst = numpy.full((rows, columns), -numpy.inf)
    numpy.maximum.at(worst, (rows - 1 - y.astype(int), x.astype(int)), percent)
    image = numpy.empty((rows, columns, 3), numpy.uint8)
    image[:] = EMPTY
    filled = numpy.isfinite(worst)
    image[filled] = colours(worst[filled] / LIMIT_PCT)
    image[filled & (worst > LIMIT_PCT)] = OVER
    scale = max(1, round(DIE_WIDTH_PX / columns))
    image = image.repeat(scale, axis=0).repeat(scale, axis=1)
    encoded = base64.b64encode(png_bytes(image)).decode()

    # Layout in pixels, with die y upwards
    left, top = 20, 40
    map_width, map_height = columns * scale, rows * scale
    bar_left = left + map_width + 30
    width, height = bar_left + 150, top + map_height + 50

    def at(x_um, y_um):
        return left + x_um * scale, top + (rows - y_um) * scale

    out = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width}" height="{height}" '
           f'viewBox="0 0 {width} {height}" font-family="sans-serif" font-size="12">',
           f'<rect width="{width}" height="{height}" fill="white"/>',
           f'<text x="{left}" y="24" font-size="15">{TOP} {net}: static IR drop of both levels at '
           f'{LOAD}x load, 0 to {LIMIT_PCT}% of {SUPPLY_V:.2f} V, red above</text>',
           f'<image x="{left}" y="{top}" width="{map_width}" height="{map_height}" '
           f'style="image-rendering:pixelated" href="data:image/png;base64,{encoded}"/>']

    # Tiles
    for name, origin in sorted(tiles.items()):
        corners = [place(u, v, origin, tile_size) for u, v in ((0.0, 0.0), tile_size)]
        x0, y0 = at(min(c[0] for c in corners), max(c[1] for c in corners))
        x1, y1 = at(max(c[0] for c in corners), min(c[1] for c in corners))
        out.append(f'<rect x="{x0:.1f}" y="{y0:.1f}" width="{x1 - x0:.1f}" height="{y1 - y0:.1f}" '
                   f'fill="none" stroke="#d0d0d0" stroke-width="1.5"/>')
        # Names sit at the die edge to keep the spine free for the worst point's label
        name_y = y1 - 6 if origin[2] in ("FS", "MX", "S", "R180") else y0 + 15
        out.append(f'<text x="{x0 + 5:.1f}" y="{name_y:.1f}" fill="white">{name} {origin[2]}</text>')

    # Bumps
    for centre in bumps:
        x0, y0 = at(centre[0] - PAD_UM / 2, centre[1] + PAD_UM / 2)
        out.append(f'<rect x="{x0:.1f}" y="{y0:.1f}" width="{PAD_UM * scale:.1f}" '
                   f'height="{PAD_UM * scale:.1f}" fill="none" stroke="white" stroke-width="1"/>')

    # Worst point
    index = numpy.argmax(percent)
    worst_x, worst_y, worst_drop, instance = points[index]
    millivolts = 1e3 * worst_drop * LOAD
    cross_x, cross_y = at(worst_x, worst_y)
    out.append(f'<path d="M{cross_x - 8:.1f},{cross_y - 8:.1f} L{cross_x + 8:.1f},{cross_y + 8:.1f} '
               f'M{cross_x - 8:.1f},{cross_y + 8:.1f} L{cross_x + 8:.1f},{cross_y - 8:.1f}" '
               f'stroke="white" stroke-width="2.5"/>')
    anchor = "end" if cross_x > left + map_width / 2 else "start"
    shift = -12 if anchor == "end" else 12
    label_y = min(max(cross_y + 4, top + 14), top + map_height - 6)
    out.append(f'<text x="{cross_x + shift:.1f}" y="{label_y:.1f}" text-anchor="{anchor}" fill="white" '
               f'stroke="black" stroke-width="3" paint-order="stroke">worst {percent[index]:.3f}% at {LOAD}x '
               f'({millivolts:.2f} mV) at ({worst_x:.2f}, {worst_y:.2f}) in {instance}</text>')
    out.append(f'<text x="{left}" y="{top + map_height + 20}">Squares are the {net} bumps '
               f'({PAD_UM:.0f} um pads), outlines the {TILE} instances.</text>')

    # Scale bar from 0 at the bottom to the limit, red above
    stops = "".join(f'<stop offset="{1 - step / (len(ANCHORS) - 1):.2f}" stop-color="rgb({r:.0f},{g:.0f},{b:.0f})"/>'
                    for step, (r, g, b) in enumerate(ANCHORS))
    out.append(f'<defs><linearGradient id="scale" x1="0" y1="0" x2="0" y2="1">{stops}</linearGradient></defs>')
    out.append(f'<rect x="{bar_left}" y="{top}" width="16" height="12" fill="rgb{OVER}"/>')
    out.append(f'<rect x="{bar_left}" y="{top + 12}" width="16" height="{map_height - 12}" fill="url(#scale)"/>')
    for quarter in range(5):
        tick_y = top + 12 + (1 - quarter / 4) * (map_height - 12)
        tick_pct = LIMIT_PCT * quarter / 4
        out.append(f'<path d="M{bar_left + 16},{tick_y:.1f} h6" stroke="black"/>')
        out.append(f'<text x="{bar_left + 26}" y="{tick_y + 4:.1f}">{10 * tick_pct * SUPPLY_V:.2f} mV '
                   f'{tick_pct:.2f}%</text>')
    out.append("</svg>")
    path.write_text("\n".join(out) + "\n")
    return percent[index], millivolts, worst_x, worst_y, instance


# ----------------------------------------------------------------------------
# Table and verdict
# ----------------------------------------------------------------------------


def whole_die_lines(arguments, drops, failures):
    """One line per rail on the summed map, and the map itself."""
    lines = []
    for net in NETS:
        picture = arguments.pictures / f"ir_die_{net}.svg"
        try:
            if (TILE, net) not in drops or (TOP, net) not in drops:
                raise Unreadable("a level's drops are not known")
            tile_size = die_size(arguments.tile)
            if not all(tile_size):
                raise Unreadable(f"{arguments.tile / 'report.json'} gives no die size")
            die, tiles = read_placement(arguments.top_def)
            bumps = read_bumps(pathlib.Path(f"signoff/{TOP}.power.toml"), net)
            points = whole_die(drops[TILE, net], drops[TOP, net], tiles, tile_size)
            percent, millivolts, x, y, instance = draw_die(picture, net, points, die, tiles, tile_size, bumps)
        except Unreadable as error:
            failures.append(f"FAIL whole die {net}: {error}")
            lines.append(f"Whole die {net}: no figure")
            picture.unlink(missing_ok=True)
            continue
        lines.append(f"Whole die {net}: worst {percent:.3f}% at {LOAD}x ({millivolts:.2f} mV) "
                     f"at ({x:.2f}, {y:.2f}) in {instance}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tile", type=pathlib.Path, default=pathlib.Path(f"build/signoff/{TILE}"))
    parser.add_argument("--top", type=pathlib.Path, default=pathlib.Path(f"build/signoff/{TOP}"))
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path("build/ir"))
    parser.add_argument("--pictures", type=pathlib.Path, default=pathlib.Path("runs"))
    parser.add_argument("--top-def", type=pathlib.Path, default=pathlib.Path(f"build/{TOP}/6_final.def"))
    parser.add_argument("--no-die", action="store_true", help="skip the whole-die maps")
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)
    arguments.pictures.mkdir(parents=True, exist_ok=True)

    lines = [f"Static IR drop from the bumps, supply {SUPPLY_V:.3f} V, load {LOAD}x", ""]
    lines.append(f"{'level':<14} {'rail':<4} {'1x_mV':>7} {'1x_%':>6} {'1.25x_%':>8} {'share_%':>8}  worst pin")
    failures = []
    worst = {}
    drops = {}
    for level, folder in ((TILE, arguments.tile), (TOP, arguments.top)):
        share = level_share(level)
        for net in NETS:
            path = folder / "ir" / f"{net}.voltage.csv"
            picture = arguments.pictures / f"ir_{level}_{net}.png"
            try:
                pins = read_drops(path, net)
            except Unreadable as error:
                failures.append(f"FAIL {level} {net}: {error}")
                lines.append(f"{level:<14} {net:<4} {'-':>7} {'-':>6} {'-':>8} {share:8.2f}  no figure")
                picture.unlink(missing_ok=True)
                continue
            drops[level, net] = pins
            x, y, drop, instance = max(pins, key=lambda pin: pin[2])
            percent = 100.0 * drop / SUPPLY_V
            worst[level, net] = percent * LOAD
            lines.append(f"{level:<14} {net:<4} {1e3 * drop:7.2f} {percent:6.3f} {percent * LOAD:8.3f} "
                         f"{share:8.2f}  {instance} ({x:.2f}, {y:.2f})")
            draw_map(picture, pins, share, die_size(folder))

    lines += ["", f"Sum of the levels at {LOAD}x against {LIMIT_PCT}%", ""]
    lines.append(f"{'rail':<4} {'tile_%':>7} {'top_%':>7} {'sum_%':>7} {'limit_%':>8}")
    verdicts = []
    for net in NETS:
        if (TILE, net) not in worst or (TOP, net) not in worst:
            failures.append(f"FAIL {net}: no sum, since a level's drop is not known")
            continue
        tile, top = worst[TILE, net], worst[TOP, net]
        total = tile + top
        lines.append(f"{net:<4} {tile:7.3f} {top:7.3f} {total:7.3f} {LIMIT_PCT:8.1f}")
        verdict = "PASS" if total <= LIMIT_PCT else "FAIL"
        line = f"{verdict} {net}: {total:.3f}% at {LOAD}x, tile {tile:.3f}% + top {top:.3f}%, limit {LIMIT_PCT}%"
        (verdicts if verdict == "PASS" else failures).append(line)

    lines += ["", f"Maps: worst drop at {LOAD}x in each square micron, coloured from 0 to the level's share,",
              "red above the share, with a white cross at the worst pin.", ""]
    if not arguments.no_die:
        lines += whole_die_lines(arguments, drops, failures) + [""]
    lines += verdicts + failures
    lines.append("IR MAPS " + ("FAIL" if failures else "PASS"))
    text = "\n".join(lines) + "\n"
    (arguments.out / "ir_maps.txt").write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
