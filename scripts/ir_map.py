#!/usr/bin/env python3
"""Drop map of a static IR analysis, as a PNG picture for the run records.

usage: scripts/ir_map.py IR_DIR OUT.png [--net VDD] [--pixel 1.0] [--bumps BUMPS.toml]

Reads NET.voltage.csv from an IR folder of a sign-off run (Instance, Terminal, Layer, X location,
Y location, Voltage), takes the drop of each point from the highest voltage of a supply net or from
zero for a ground net (VSS), keeps the worst drop in each pixel of --pixel um, and colours it from
blue (no drop) through green and yellow to red (the worst drop of the map). Feed points from a bump
file (sources.NET lists of [layer, x, y] under [power]) are drawn as white squares. The scale is printed.
Any line that does not parse, an empty file or a missing file ends the script with an error.
"""
import argparse
import csv
import re
import struct
import sys
import zlib


def fail(message):
    print(f"ir_map: {message}", file=sys.stderr)
    sys.exit(1)


def read_points(path):
    points = []
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        want = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
        if header is None or [field.strip() for field in header] != want:
            fail(f"{path}: header {header} is not {want}")
        for number, row in enumerate(rows, start=2):
            if len(row) != 6:
                fail(f"{path}:{number}: {len(row)} fields, not 6")
            try:
                points.append((float(row[3]), float(row[4]), float(row[5])))
            except ValueError:
                fail(f"{path}:{number}: unparsed line {row}")
    if not points:
        fail(f"{path}: no points")
    return points


def read_bumps(path, net):
    # the bump file is written by flow/fernbird_dpr/bumps.tcl: sources.NET = [ ["LAYER", x, y], ... ]
    text = open(path).read()
    match = re.search(r"^sources\." + re.escape(net) + r"\s*=\s*\[(.*?)^\]", text, flags=re.M | re.S)
    if not match:
        fail(f"{path}: no sources.{net}")
    bumps = []
    for line in match.group(1).splitlines():
        line = line.strip()
        if not line:
            continue
        point = re.fullmatch(r'\["\w+",\s*([-\d.]+),\s*([-\d.]+)\],?', line)
        if not point:
            fail(f"{path}: unparsed line {line}")
        bumps.append((float(point.group(1)), float(point.group(2))))
    if not bumps:
        fail(f"{path}: no feed points for {net}")
    return bumps


def colour(fraction):
    # blue, cyan, green, yellow, red
    stops = [(0, 0, 160), (0, 170, 220), (0, 190, 0), (240, 220, 0), (220, 0, 0)]
    fraction = min(max(fraction, 0.0), 1.0) * (len(stops) - 1)
    index = min(int(fraction), len(stops) - 2)
    part = fraction - index
    low, high = stops[index], stops[index + 1]
    return tuple(int(low[k] + (high[k] - low[k]) * part) for k in range(3))


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_dir")
    parser.add_argument("out")
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--pixel", type=float, default=1.0)
    parser.add_argument("--bumps")
    arguments = parser.parse_args()

    points = read_points(f"{arguments.ir_dir}/{arguments.net}.voltage.csv")
    ground = arguments.net.upper().startswith("VSS")
    reference = 0.0 if ground else max(v for _, _, v in points)
    drops = [(x, y, (v - reference) if ground else (reference - v)) for x, y, v in points]
    worst = max(d for _, _, d in drops)
    if worst <= 0.0:
        fail("no drop on any point")
    x0 = min(x for x, _, _ in drops)
    y0 = min(y for _, y, _ in drops)
    width = int((max(x for x, _, _ in drops) - x0) / arguments.pixel) + 1
    height = int((max(y for _, y, _ in drops) - y0) / arguments.pixel) + 1
    grid = [-1.0] * (width * height)
    for x, y, d in drops:
        i = int((x - x0) / arguments.pixel)
        j = height - 1 - int((y - y0) / arguments.pixel)
        grid[j * width + i] = max(grid[j * width + i], d)
    pixels = bytearray(width * height * 3)
    for k, d in enumerate(grid):
        pixels[3 * k:3 * k + 3] = bytes((24, 24, 24)) if d < 0 else bytes(colour(d / worst))
    if arguments.bumps:
        for bx, by in read_bumps(arguments.bumps, arguments.net):
            i = int((bx - x0) / arguments.pixel)
            j = height - 1 - int((by - y0) / arguments.pixel)
            for dj in range(-2, 3):
                for di in range(-2, 3):
                    if 0 <= i + di < width and 0 <= j + dj < height:
                        k = (j + dj) * width + i + di
                        pixels[3 * k:3 * k + 3] = b"\xff\xff\xff"
    write_png(arguments.out, width, height, pixels)
    print(f"{arguments.net}: {len(points)} points, reference {reference:.4f} V, worst drop {worst * 1000:.2f} mV "
          f"(red), blue 0 mV, {arguments.pixel} um a pixel, {width} x {height} pixels")


if __name__ == "__main__":
    main()
