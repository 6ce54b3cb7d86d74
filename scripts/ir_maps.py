#!/usr/bin/env python3
# ============================================================================
# ir_maps.py -- static IR maps of both levels at 1.25x load
# ============================================================================
"""Static IR drop of the tile and the top at 1.25 times the workload power."""

import argparse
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


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    path.write_bytes(b"\x89PNG\r\n\x1a\n"
                     + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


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
# Table and verdict
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tile", type=pathlib.Path, default=pathlib.Path(f"build/signoff/{TILE}"))
    parser.add_argument("--top", type=pathlib.Path, default=pathlib.Path(f"build/signoff/{TOP}"))
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path("build/ir"))
    parser.add_argument("--pictures", type=pathlib.Path, default=pathlib.Path("runs"))
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)
    arguments.pictures.mkdir(parents=True, exist_ok=True)

    lines = [f"Static IR drop from the bumps, supply {SUPPLY_V:.3f} V, load {LOAD}x", ""]
    lines.append(f"{'level':<14} {'rail':<4} {'1x_mV':>7} {'1x_%':>6} {'1.25x_%':>8} {'share_%':>8}  worst pin")
    failures = []
    worst = {}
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
    lines += verdicts + failures
    lines.append("IR MAPS " + ("FAIL" if failures else "PASS"))
    text = "\n".join(lines) + "\n"
    (arguments.out / "ir_maps.txt").write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
