#!/usr/bin/env python3
"""Maps the detailed router's markers.

Reads a marker report written by detailed_route -output_drc (or one of its per-iteration copies)
and prints the markers by layer and type, the share that lies on the power grid's via-stack
columns, and the densest 20 um tiles. With --png it also draws the markers' density over the die,
one pixel per square micron, darker where there are more.

  marker_map.py REPORT [--die W H] [--columns ORIGIN PITCH] [--png FILE]

The via-stack columns stand under the M9 straps: the first at the core's left edge plus the
strap offset (1.08 + 1.35 um), then one every half strap pitch (2.7 um), alternating nets.
A report with no marker line, or a line that names a layer but cannot be read, is an error.
"""
import argparse
import collections
import re
import struct
import sys
import zlib

BOX = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)")
NEAR = 0.06  # um from a column's centre line: the stack pads are at most 0.12 um wide


def read_markers(path):
    markers = []
    kind = None
    sources = ""
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if line.startswith("violation type:"):
            kind = line.split(":", 1)[1].strip()
        elif line.startswith("srcs:"):
            sources = line[5:].split()
        elif line.startswith("bbox"):
            match = BOX.search(line)
            if not match or kind is None:
                sys.exit(f"marker_map: {path}:{number}: unreadable marker line: {line}")
            x0, y0, x1, y1 = map(float, match.groups()[:4])
            grid = any(source in ("net:VDD", "net:VSS") for source in sources)
            markers.append((kind, match.group(5), (x0 + x1) / 2, (y0 + y1) / 2, grid))
    if not markers:
        sys.exit(f"marker_map: {path}: no markers read")
    return markers


def write_png(path, width, height, rows):
    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 0, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--die", nargs=2, type=float, default=[234.144, 180.36])
    parser.add_argument("--columns", nargs=2, type=float, default=[2.43, 2.7])
    parser.add_argument("--png")
    args = parser.parse_args()
    markers = read_markers(args.report)
    origin, pitch = args.columns

    by_kind = collections.Counter((layer, kind) for kind, layer, _, _, _ in markers)
    print(f"markers {len(markers)}")
    for (layer, kind), count in by_kind.most_common(12):
        print(f"  {layer:4s} {kind:28s} {count}")

    def on_column(x):
        offset = (x - origin) % pitch
        return min(offset, pitch - offset) < NEAR
    near = [m for m in markers if on_column(m[2])]
    share = NEAR * 2 / pitch
    print(f"on the via-stack columns (within {NEAR} um, {100 * share:.1f}% of the width): "
          f"{len(near)} ({100 * len(near) / len(markers):.1f}%), {sum(m[4] for m in near)} of them against VDD or VSS")
    for (layer, kind), count in collections.Counter((m[1], m[0]) for m in near).most_common(4):
        print(f"  {layer:4s} {kind:28s} {count}")

    tiles = collections.Counter((int(m[2] // 20) * 20, int(m[3] // 20) * 20) for m in markers)
    print("densest 20 um tiles (x, y of the lower left corner):")
    for (x, y), count in tiles.most_common(8):
        print(f"  ({x:3d}, {y:3d}) {count}")

    if args.png:
        width, height = int(args.die[0]) + 1, int(args.die[1]) + 1
        counts = [[0] * width for _ in range(height)]
        for _, _, x, y, _ in markers:
            if 0 <= x < width and 0 <= y < height:
                counts[height - 1 - int(y)][int(x)] += 1
        # Black from the 99th percentile of the squares that hold a marker, so one corner
        # does not wash the rest out.
        filled = sorted(c for row in counts for c in row if c)
        top = filled[int(0.99 * (len(filled) - 1))]
        rows = [[255 - min(255, round(255 * min(1.0, c / top))) for c in row] for row in counts]
        write_png(args.png, width, height, rows)
        print(f"wrote {args.png}: {width} x {height} px, black from {top} markers per um2, most {filled[-1]}")


if __name__ == "__main__":
    main()
