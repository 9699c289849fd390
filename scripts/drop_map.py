#!/usr/bin/env python3
# ==============================================================================
# drop_map.py: static drop maps from sign-off voltage reports
# ==============================================================================

import argparse
import csv
import struct
import sys
import zlib

import numpy

# Dark blue (no drop) through green and yellow to red (largest drop)
COLOURS = numpy.array([[20, 30, 110], [30, 120, 190], [60, 180, 120], [240, 220, 60], [220, 50, 40]], float)


def read_drop(path, net, supply):
    xs, ys, drops = [], [], []
    with open(path) as handle:
        rows = csv.DictReader(handle)
        for field in ("X location", "Y location", "Voltage"):
            if field not in (rows.fieldnames or []):
                raise ValueError(f"{path} has no column '{field}'")
        for row in rows:
            voltage = float(row["Voltage"])
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(supply - voltage if net == "VDD" else voltage)
    if not drops:
        raise ValueError(f"{path} has no pins")
    return numpy.array(xs), numpy.array(ys), numpy.array(drops) * 1000.0


def raster(xs, ys, drops, width, height, bin_um):
    columns, rows = int(width / bin_um) + 1, int(height / bin_um) + 1
    grid = numpy.full((rows, columns), numpy.nan)
    index_x = numpy.clip((xs / bin_um).astype(int), 0, columns - 1)
    index_y = numpy.clip((ys / bin_um).astype(int), 0, rows - 1)
    worst = numpy.full(rows * columns, -numpy.inf)
    numpy.maximum.at(worst, index_y * columns + index_x, drops)
    worst = worst.reshape(rows, columns)
    grid[numpy.isfinite(worst)] = worst[numpy.isfinite(worst)]
    return grid[::-1]


def colour(grid, top):
    scaled = numpy.clip(numpy.nan_to_num(grid, nan=0.0) / top, 0.0, 1.0) * (len(COLOURS) - 1)
    low = numpy.floor(scaled).astype(int).clip(0, len(COLOURS) - 2)
    fraction = (scaled - low)[..., None]
    image = COLOURS[low] * (1 - fraction) + COLOURS[low + 1] * fraction
    image[numpy.isnan(grid)] = [235, 235, 235]
    return image.astype(numpy.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Drop maps of VDD and VSS from one or more sign-off ir folders.")
    parser.add_argument("ir_dirs", nargs="+", help="sign-off ir folders, drawn left to right")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--die", type=float, nargs=2, default=[217.89, 145.26], metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--east", type=float, default=198.57, help="x in um from which the east strip is counted")
    parser.add_argument("--bin", type=float, default=1.0, help="map resolution in um")
    parser.add_argument("--scale", type=int, default=2, help="pixels per bin")
    parser.add_argument("--png")
    args = parser.parse_args()

    panels, top = [], 0.0
    print(f"{'folder':40s} {'net':4s} {'worst mV':>9s} {'east worst mV':>14s} {'east mean mV':>13s}")
    for folder in args.ir_dirs:
        column = []
        for net in ("VDD", "VSS"):
            try:
                xs, ys, drops = read_drop(f"{folder}/{net}.voltage.csv", net, args.supply)
            except (OSError, ValueError) as error:
                print(f"ERROR: {error}", file=sys.stderr)
                return 2
            east = drops[xs >= args.east]
            if east.size == 0:
                print(f"ERROR: {folder}/{net} has no pin east of x = {args.east} um", file=sys.stderr)
                return 2
            print(f"{folder:40s} {net:4s} {drops.max():9.2f} {east.max():14.2f} {east.mean():13.2f}")
            grid = raster(xs, ys, drops, args.die[0], args.die[1], args.bin)
            top = max(top, numpy.nanmax(grid))
            column.append(grid)
        panels.append(column)

    if args.png:
        gap = 6
        tiles = []
        for column in panels:
            images = [numpy.kron(colour(grid, top), numpy.ones((args.scale, args.scale, 1), numpy.uint8))
                      for grid in column]
            spacer = numpy.full((gap, images[0].shape[1], 3), 255, numpy.uint8)
            tiles.append(numpy.concatenate([images[0], spacer, images[1]], axis=0))
        spacer = numpy.full((tiles[0].shape[0], gap, 3), 255, numpy.uint8)
        picture = tiles[0]
        for tile in tiles[1:]:
            picture = numpy.concatenate([picture, spacer, tile], axis=1)
        bar = numpy.linspace(0, top, picture.shape[1])[None, :].repeat(12, axis=0)
        picture = numpy.concatenate([picture, numpy.full((gap, picture.shape[1], 3), 255, numpy.uint8),
                                     colour(bar, top)], axis=0)
        write_png(args.png, picture)
        print(f"colour scale 0 to {top:.2f} mV, left to right in the bottom bar")
    return 0


if __name__ == "__main__":
    sys.exit(main())
