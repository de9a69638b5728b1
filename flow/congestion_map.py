"""Congestion map of a global route"""

import argparse
import re
import struct
import zlib

import numpy as np


def parse_arguments():
    parser = argparse.ArgumentParser(description="Draw the routing demand of a global route as a PNG")
    parser.add_argument("--guides", required=True, help="guide file of the global route")
    parser.add_argument("--report", required=True, help="congestion report of the global route")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed level, for the die")
    parser.add_argument("--tile", type=float, default=2.16, help="tile edge in um")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def read_die(path):
    units = None
    with open(path) as file:
        for line in file:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                x0, y0, x1, y1 = (int(value) for value in match.groups())
                return units, x0, y0, x1, y1
    raise SystemExit(f"Congestion map: no UNITS and DIEAREA in {path}")


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(rows, 6)))
        file.write(chunk(b"IEND", b""))


def main():
    arguments = parse_arguments()
    units, die_x0, die_y0, die_x1, die_y1 = read_die(arguments.def_file)
    tile = arguments.tile * units
    columns = int(np.ceil((die_x1 - die_x0) / tile))
    rows = int(np.ceil((die_y1 - die_y0) / tile))
    demand = np.zeros((rows, columns))

    # Add each guide box's length to the tiles that it covers
    box = re.compile(r"^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (\S+)")
    guides = 0
    with open(arguments.guides) as file:
        for line in file:
            match = box.match(line)
            if not match:
                continue
            x0, y0, x1, y1 = (int(value) for value in match.groups()[:4])
            column0 = int((x0 - die_x0) // tile)
            column1 = int((x1 - die_x0 - 1) // tile)
            row0 = int((y0 - die_y0) // tile)
            row1 = int((y1 - die_y0 - 1) // tile)
            demand[max(row0, 0):min(row1, rows - 1) + 1, max(column0, 0):min(column1, columns - 1) + 1] += 1
            guides += 1
    if not guides:
        raise SystemExit(f"Congestion map: no guide boxes in {arguments.guides}")

    # Scale demand to grey and paint the overflowing edges red
    level = np.clip(demand / max(np.percentile(demand, 99.5), 1.0), 0.0, 1.0)
    grey = (255 * (1.0 - level)).astype(np.uint8)
    pixels = np.stack([grey, grey, grey], axis=-1)
    overflow = 0
    with open(arguments.report) as file:
        for line in file:
            match = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
            if match:
                x0, y0, x1, y1 = (float(value) * units for value in match.groups())
                column = min(int(((x0 + x1) / 2 - die_x0) // tile), columns - 1)
                row = min(int(((y0 + y1) / 2 - die_y0) // tile), rows - 1)
                pixels[row, column] = (255, 0, 0)
                overflow += 1

    # Enlarge each tile and put north up
    scale = max(1, 800 // max(rows, columns))
    pixels = np.repeat(np.repeat(pixels[::-1], scale, axis=0), scale, axis=1)
    write_png(arguments.out, np.ascontiguousarray(pixels))
    print(f"Congestion map: {guides} guide boxes on {columns} x {rows} tiles of {arguments.tile} um, "
          f"{overflow} overflowing edges, wrote {arguments.out}")


if __name__ == "__main__":
    main()
