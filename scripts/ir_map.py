#!/usr/bin/env python3
"""Power-virus IR map from the voltage files of a sign-off ir check.

usage: python3 scripts/ir_map.py IR_FOLDER SUPPLY_V FACTOR LIMIT_PCT OUT_PREFIX

IR_FOLDER holds NET.voltage.csv for each supply net (columns Instance, X location, Y location, Voltage), as the ir
check of `signoff run` writes them. A static drop is linear in the current, so the drop at FACTOR times the power
of the run is FACTOR times the drop of the run. A net whose mean voltage lies above half the supply is a power net
(drop = SUPPLY_V - V), any other a ground net (drop = V). For each net the script writes OUT_PREFIX.NET.png, a map
of the worst drop in squares of 1 um, and OUT_PREFIX.txt with the figures. It exits 1 when a net is over LIMIT_PCT, when a folder holds no voltage file, or when a line cannot be read.
"""
import csv
import math
import pathlib
import struct
import sys
import zlib

SQUARE_UM = 1.0
PIXELS_PER_SQUARE = 2


def fail(text):
    print(f"{pathlib.Path(sys.argv[0]).stem}: FAIL {text}")
    sys.exit(1)


def read_points(path):
    points = []
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        wanted = {"Instance", "X location", "Y location", "Voltage"}
        if reader.fieldnames is None or not wanted <= set(name.strip() for name in reader.fieldnames):
            fail(f"{path}: header {reader.fieldnames} lacks {sorted(wanted)}")
        for number, row in enumerate(reader, start=2):
            row = {key.strip(): value for key, value in row.items() if key is not None}
            try:
                x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            except (TypeError, ValueError):
                fail(f"{path}:{number}: cannot read {row}")
            if not all(math.isfinite(value) for value in (x, y, volts)):
                fail(f"{path}:{number}: a value is not finite")
            points.append((x, y, volts, row["Instance"].strip()))
    if not points:
        fail(f"{path}: no points")
    return points


def colour(share, top, limit):
    if share > limit:
        return (255, 255, 255)
    t = max(0.0, min(1.0, share / top)) if top > 0 else 0.0
    # blue, cyan, green, yellow, red
    stops = [(0.0, (20, 40, 160)), (0.25, (0, 170, 220)), (0.5, (40, 190, 60)), (0.75, (240, 220, 0)), (1.0, (220, 30, 20))]
    for (t0, c0), (t1, c1) in zip(stops, stops[1:]):
        if t <= t1:
            f = (t - t0) / (t1 - t0)
            return tuple(round(a + f * (b - a)) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 6:
        print(__doc__)
        sys.exit(2)
    folder, prefix = pathlib.Path(sys.argv[1]), sys.argv[5]
    supply, factor, limit = float(sys.argv[2]), float(sys.argv[3]), float(sys.argv[4])
    files = sorted(folder.glob("*.voltage.csv"))
    if not files:
        fail(f"no voltage file in {folder}")

    lines = [f"IR map at {factor:g} times the power of the run in {folder}, supply {supply:g} V, limit {limit:g}%"]
    verdict = "PASS"
    for path in files:
        net = path.name[: -len(".voltage.csv")]
        points = read_points(path)
        power = sum(volts for _, _, volts, _ in points) / len(points) > supply / 2
        drops = [(x, y, factor * (supply - volts if power else volts), instance) for x, y, volts, instance in points]
        x, y, worst, instance = max(drops, key=lambda item: item[2])
        share = 100.0 * worst / supply
        status = "PASS" if share <= limit else "FAIL"
        if status == "FAIL":
            verdict = "FAIL"
        lines.append(f"{net} ({'power' if power else 'ground'}): {len(points)} points, worst {1e3 * worst:.2f} mV = {share:.2f}% "
                     f"at ({x:g}, {y:g}) {instance}, {status}; map {prefix}.{net}.png, red at {share:.2f}%")

        left = min(point[0] for point in drops)
        bottom = min(point[1] for point in drops)
        columns = int((max(point[0] for point in drops) - left) // SQUARE_UM) + 1
        rows_count = int((max(point[1] for point in drops) - bottom) // SQUARE_UM) + 1
        grid = {}
        for px, py, drop, _ in drops:
            key = (int((px - left) // SQUARE_UM), int((py - bottom) // SQUARE_UM))
            grid[key] = max(grid.get(key, 0.0), drop)
        image = []
        for row in range(rows_count - 1, -1, -1):
            line = []
            for column in range(columns):
                pixel = colour(100.0 * grid[(column, row)] / supply, share, limit) if (column, row) in grid else (0, 0, 0)
                line.extend(pixel * PIXELS_PER_SQUARE)
            image.extend([line] * PIXELS_PER_SQUARE)
        write_png(f"{prefix}.{net}.png", columns * PIXELS_PER_SQUARE, rows_count * PIXELS_PER_SQUARE, image)
    lines.append(f"ir_map: {verdict}")
    text = "\n".join(lines) + "\n"
    pathlib.Path(f"{prefix}.txt").write_text(text)
    print(text, end="")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
