"""Draws a congestion heat map (CSV of gcells and percent of capacity) as a
PNG, with the outlines of the blocks placed in the DEF."""

import argparse
import re
import struct
import zlib


def colour(percent):
    # blue below half, through green and yellow, to red at and above 100
    if percent <= 0:
        return (16, 16, 24)
    t = min(percent, 100.0) / 100.0
    stops = [(0.0, (20, 40, 120)), (0.5, (30, 160, 60)), (0.8, (230, 210, 30)), (1.0, (220, 30, 30))]
    for (t0, c0), (t1, c1) in zip(stops, stops[1:]):
        if t <= t1:
            f = (t - t0) / (t1 - t0)
            return tuple(int(a + (b - a) * f) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--csv", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    scale = args.width / die[2]
    height = int(die[3] * scale) + 1
    pixels = [[16, 16, 24] * args.width for _ in range(height)]

    def fill(x0, y0, x1, y1, rgb):
        for py in range(max(0, int((die[3] - y1) * scale)), min(height, int((die[3] - y0) * scale) + 1)):
            row = pixels[py]
            for px in range(max(0, int(x0 * scale)), min(args.width, int(x1 * scale) + 1)):
                row[3 * px:3 * px + 3] = rgb

    cells = 0
    with open(args.csv) as source:
        next(source)
        for line in source:
            x0, y0, x1, y1, value = (float(v) for v in line.split(","))
            fill(x0, y0, x1, y1, colour(value))
            cells += 1
    if cells == 0:
        raise SystemExit("heatmap: no gcells in " + args.csv)

    # Blocks in grey, since the heat map shows their gcells as full
    sizes = {}
    for lef in args.lef:
        for name, w, h in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S):
            sizes[name] = (float(w), float(h))
    blocks = 0
    for master, x, y, orient in re.findall(r"- \S+ (\S+) \+ (?:FIXED|FIRM|PLACED) \( (\d+) (\d+) \) (\S+) ;", text):
        if master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        x0, y0 = float(x) / units, float(y) / units
        fill(x0, y0, x0 + w, y0 + h, (90, 90, 90))
        blocks += 1
    write_png(args.png, args.width, height, pixels)
    print(f"heatmap: {cells} gcells and {blocks} blocks drawn to {args.png}")


if __name__ == "__main__":
    main()
