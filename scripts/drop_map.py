#!/usr/bin/env python3
"""Static drop map of one supply net as a PNG.

usage: drop_map.py NET.voltage.csv OUT.png SUPPLY_V LIMIT_PCT [ZOOM]

Reads the node voltages that the sign-off drop analysis writes and colours
each square micron by the worst drop of the nodes in it, from blue (none) through
green and yellow to red at the limit; pixels over the limit are white.
"""
import csv
import struct
import sys
import zlib


def colour(fraction):
    if fraction > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (20, 40, 160)), (0.33, (20, 170, 90)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, a), (high, b) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a[i] + t * (b[i] - a[i])) for i in range(3))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    source, target, supply, limit = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])
    zoom = int(sys.argv[5]) if len(sys.argv) > 5 else 4
    nodes = []
    with open(source) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = volts if volts < supply / 2 else supply - volts
            nodes.append((float(row["X location"]), float(row["Y location"]), drop))
    if not nodes:
        sys.exit(f"FAIL no nodes in {source}")
    width = int(max(x for x, _, _ in nodes)) + 1
    height = int(max(y for _, y, _ in nodes)) + 1
    worst = [[-1.0] * width for _ in range(height)]
    for x, y, drop in nodes:
        column, line = int(x), height - 1 - int(y)
        worst[line][column] = max(worst[line][column], drop)
    limit_volts = supply * limit / 100.0
    rows = []
    for line in worst:
        pixels = []
        for drop in line:
            pixels.extend(((235, 235, 235) if drop < 0 else colour(drop / limit_volts)) * zoom)
        rows.extend([pixels] * zoom)
    write_png(target, width * zoom, height * zoom, rows)
    peak = max(drop for _, _, drop in nodes)
    print(f"{target}: {len(nodes)} nodes, worst drop {peak * 1000:.2f} mV ({100 * peak / supply:.3f}%), "
          f"red at {limit_volts * 1000:.2f} mV ({limit}%)")


if __name__ == "__main__":
    main()
