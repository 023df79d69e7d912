# ============================================================================
# ir_map.py
# Static drop map of one rail from sign-off
# ============================================================================

import argparse
import csv
import struct
import sys
import zlib


def read_voltages(path):
    """Instance, x, y and voltage of every supply terminal in the file."""
    points = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            points.append((row["Instance"], float(row["X location"]),
                           float(row["Y location"]), float(row["Voltage"])))
    if not points:
        sys.exit(f"ir_map: no terminal read from {path}")
    return points


def colour(fraction):
    """Blue through green and yellow to red for 0 to 1."""
    stops = [(0.0, (20, 40, 160)), (0.33, (20, 170, 80)),
             (0.66, (240, 210, 30)), (1.0, (210, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    """Eight-bit RGB PNG from rows of (r, g, b) tuples."""
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel)
                   for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltages", required=True)
    parser.add_argument("--nominal", type=float, required=True)
    parser.add_argument("--ground", action="store_true")
    parser.add_argument("--bin", type=float, default=2.0)
    parser.add_argument("--scale", type=int, default=3)
    parser.add_argument("--png", required=True)
    arguments = parser.parse_args()

    # Drop of each terminal in mV
    # A supply rail drops below its nominal voltage and a ground rail
    # rises above zero, so both come out as positive drops.
    points = read_voltages(arguments.voltages)
    if arguments.ground:
        drops = [(name, x, y, volts * 1000.0) for name, x, y, volts in points]
    else:
        drops = [(name, x, y, (arguments.nominal - volts) * 1000.0)
                 for name, x, y, volts in points]

    # Worst drop in each bin
    columns = int(max(x for _, x, _, _ in drops) / arguments.bin) + 1
    rows = int(max(y for _, _, y, _ in drops) / arguments.bin) + 1
    grid = [[None] * columns for _ in range(rows)]
    for _, x, y, drop in drops:
        column = int(x / arguments.bin)
        row = rows - 1 - int(y / arguments.bin)
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop

    # Picture, black where no terminal lies
    worst = max(drops, key=lambda item: item[3])
    scale = worst[3] if worst[3] > 0 else 1.0
    pixels = []
    for row in grid:
        line = []
        for value in row:
            pixel = (0, 0, 0) if value is None else colour(value / scale)
            line.extend([pixel] * arguments.scale)
        pixels.extend([line] * arguments.scale)
    write_png(arguments.png, columns * arguments.scale, rows * arguments.scale, pixels)

    # Hot spot
    name, x, y, drop = worst
    percent = drop / (arguments.nominal * 1000.0) * 100.0
    print(f"ir_map: {len(drops)} terminals, worst drop {drop:.2f} mV ({percent:.2f}%) "
          f"at {name} ({x:.2f}, {y:.2f}) um, {columns} x {rows} bins of {arguments.bin} um")


if __name__ == "__main__":
    main()
