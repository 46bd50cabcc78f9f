#!/usr/bin/env python3
"""Draw the used logic of a nextpnr placed SVG as a small density picture."""
import re
import struct
import sys
import zlib

USED = re.compile(r'<rect x="([0-9.]+)" y="([0-9.]+)" width="[0-9.]+" height="[0-9.]+" stroke="#FF3030" fill="#FF8080"/>')
SITE = re.compile(r'<rect x="([0-9.]+)" y="([0-9.]+)" width="[0-9.]+" height="[0-9.]+" stroke="#808080" fill="none"/>')
BOX = re.compile(r"\((\d+), (\d+), (\d+), (\d+)\)")
VIEW = re.compile(r'viewBox="0 0 ([0-9.]+) ([0-9.]+)"')


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    source, target = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 640
    regions = open(sys.argv[4]).read() if len(sys.argv) > 4 else ""
    text = open(source).read()
    view = VIEW.search(text)
    if not view:
        sys.exit(f"{source}: no viewBox")
    # sites are binned in squares of about two tiles, so the picture shows
    # utilisation instead of single cells
    bins_across = width // 8
    bin_size = float(view.group(1)) / bins_across
    bins_down = int(float(view.group(2)) / bin_size) + 1
    height = bins_down * 8

    used = [[0] * bins_across for _ in range(bins_down)]
    sites = [[0] * bins_across for _ in range(bins_down)]
    count = 0
    for pattern, grid in ((USED, used), (SITE, sites)):
        for match in pattern.finditer(text):
            column = min(bins_across - 1, int(float(match.group(1)) / bin_size))
            row = min(bins_down - 1, int(float(match.group(2)) / bin_size))
            grid[row][column] += 1
            count += pattern is USED
    if count == 0:
        sys.exit(f"{source}: no placed cells found")

    # fraction of used sites per bin, white to dark red
    rows = []
    for row in range(height):
        pixels = []
        for column in range(bins_across * 8):
            total = used[row // 8][column // 8] + sites[row // 8][column // 8]
            fill = used[row // 8][column // 8] / total if total else 0.0
            if total == 0:
                pixels += [255, 255, 255]
            else:
                pixels += [255 - int(90 * fill), int(240 * (1 - fill)), int(240 * (1 - fill))]
        rows.append(pixels)
    width = bins_across * 8

    # floorplan regions from the report of flow/floorplan.py, in tiles of 50 SVG units
    for match in BOX.finditer(regions):
        x0, y0, x1, y1 = (int(value) for value in match.groups())
        left, right = int(50 * x0 / bin_size * 8), min(width - 1, int(50 * (x1 + 1) / bin_size * 8))
        top, bottom = int(50 * y0 / bin_size * 8), min(height - 1, int(50 * (y1 + 1) / bin_size * 8))
        for x in range(left, right + 1):
            for y in (top, bottom):
                rows[y][3 * x:3 * x + 3] = [20, 40, 160]
        for y in range(top, bottom + 1):
            for x in (left, right):
                rows[y][3 * x:3 * x + 3] = [20, 40, 160]
    write_png(target, width, height, rows)
    print(f"{count} placed cells drawn into {width} x {height} pixels")


main()
