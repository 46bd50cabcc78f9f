#!/usr/bin/env python3
"""Draw the used logic of a nextpnr placed SVG as a small picture, coloured by unit."""
import re
import struct
import sys
import zlib

USED = re.compile(r'<rect x="([0-9.]+)" y="([0-9.]+)" width="[0-9.]+" height="[0-9.]+" stroke="#FF3030" fill="#FF8080"/>')
SITE = re.compile(r'<rect x="([0-9.]+)" y="([0-9.]+)" width="[0-9.]+" height="[0-9.]+" stroke="#808080" fill="none"/>')
BOX = re.compile(r"\((\d+), (\d+), (\d+), (\d+)\)")
VIEW = re.compile(r'viewBox="0 0 ([0-9.]+) ([0-9.]+)"')

# nextpnr draws one tile in 50 SVG units
TILE = 50.0

GROUPS = [
    ("left_links", "LEFT LINKS 0-15", (40, 80, 200)),
    ("right_links", "RIGHT LINKS 16-31", (80, 200, 230)),
    ("builder", "BUILDER", (240, 150, 30)),
    ("ethernet", "ETHERNET", (50, 160, 70)),
    ("sdram", "SDRAM", (150, 70, 190)),
    ("counters", "COUNTERS", (220, 40, 40)),
    ("control", "CONTROL AND CLOCKS", (120, 120, 120)),
]
REGION_COLOUR = (0, 0, 0)

FONT = {
    "A": ["01110", "10001", "10001", "11111", "10001", "10001", "10001"],
    "B": ["11110", "10001", "10001", "11110", "10001", "10001", "11110"],
    "C": ["01110", "10001", "10000", "10000", "10000", "10001", "01110"],
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "E": ["11111", "10000", "10000", "11110", "10000", "10000", "11111"],
    "F": ["11111", "10000", "10000", "11110", "10000", "10000", "10000"],
    "G": ["01110", "10001", "10000", "10111", "10001", "10001", "01111"],
    "H": ["10001", "10001", "10001", "11111", "10001", "10001", "10001"],
    "I": ["01110", "00100", "00100", "00100", "00100", "00100", "01110"],
    "K": ["10001", "10010", "10100", "11000", "10100", "10010", "10001"],
    "L": ["10000", "10000", "10000", "10000", "10000", "10000", "11111"],
    "M": ["10001", "11011", "10101", "10101", "10001", "10001", "10001"],
    "N": ["10001", "11001", "10101", "10011", "10001", "10001", "10001"],
    "O": ["01110", "10001", "10001", "10001", "10001", "10001", "01110"],
    "R": ["11110", "10001", "10001", "11110", "10100", "10010", "10001"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "T": ["11111", "00100", "00100", "00100", "00100", "00100", "00100"],
    "U": ["10001", "10001", "10001", "10001", "10001", "10001", "01110"],
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "-": ["00000", "00000", "00000", "11111", "00000", "00000", "00000"],
    " ": ["00000"] * 7,
}


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def put(rows, x, y, colour):
    if 0 <= y < len(rows) and 0 <= 3 * x < len(rows[y]):
        rows[y][3 * x:3 * x + 3] = list(colour)


def text(rows, x, y, label):
    for character in label:
        for line, bits in enumerate(FONT[character]):
            for column, bit in enumerate(bits):
                if bit == "1":
                    put(rows, x + column, y + line, (0, 0, 0))
        x += 6


def read_units(path):
    """unit map of flow/floorplan_check.py: tile x, tile y, group, cells"""
    units = {}
    known = {name for name, _, _ in GROUPS}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 4 or fields[2] not in known:
            sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
        units.setdefault((int(fields[0]), int(fields[1])), {})[fields[2]] = int(fields[3])
    if not units:
        sys.exit(f"{path}: no placed cells")
    return units


def main():
    source, target = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 640
    regions = open(sys.argv[4]).read() if len(sys.argv) > 4 else ""
    units = read_units(sys.argv[5]) if len(sys.argv) > 5 else None
    text_source = open(source).read()
    view = VIEW.search(text_source)
    if not view:
        sys.exit(f"{source}: no viewBox")

    # sites are binned in squares of about two tiles, so the picture shows
    # utilisation instead of single cells
    bins_across = width // 8
    bin_size = float(view.group(1)) / bins_across
    bins_down = int(float(view.group(2)) / bin_size) + 1
    height = bins_down * 8
    width = bins_across * 8

    used = [[0] * bins_across for _ in range(bins_down)]
    sites = [[0] * bins_across for _ in range(bins_down)]
    count = 0
    for pattern, grid in ((USED, used), (SITE, sites)):
        for match in pattern.finditer(text_source):
            column = min(bins_across - 1, int(float(match.group(1)) / bin_size))
            row = min(bins_down - 1, int(float(match.group(2)) / bin_size))
            grid[row][column] += 1
            count += pattern is USED
    if count == 0:
        sys.exit(f"{source}: no placed cells found")

    # cells of each unit per bin, from the tile of each cell
    mixed = [[None] * bins_across for _ in range(bins_down)]
    if units:
        colours = {name: colour for name, _, colour in GROUPS}
        weights = [[[0.0, 0.0, 0.0, 0] for _ in range(bins_across)] for _ in range(bins_down)]
        for (x, y), cells in units.items():
            column = min(bins_across - 1, int((x + 0.5) * TILE / bin_size))
            row = min(bins_down - 1, int((y + 0.5) * TILE / bin_size))
            for name, number in cells.items():
                weight = weights[row][column]
                for channel in range(3):
                    weight[channel] += number * colours[name][channel]
                weight[3] += number
        for row in range(bins_down):
            for column in range(bins_across):
                weight = weights[row][column]
                if weight[3]:
                    mixed[row][column] = [weight[channel] / weight[3] for channel in range(3)]

    # fraction of used sites per bin, from white to the colour of its units
    # at the fullest bin, grey where no unit was placed, or to dark red
    # without a unit map
    fullest = max(used[row][column] / (used[row][column] + sites[row][column])
                  for row in range(bins_down) for column in range(bins_across) if used[row][column])
    rows = []
    for row in range(height):
        pixels = []
        for column in range(width):
            total = used[row // 8][column // 8] + sites[row // 8][column // 8]
            fill = used[row // 8][column // 8] / total if total else 0.0
            colour = mixed[row // 8][column // 8]
            if total == 0:
                pixels += [255, 255, 255]
            elif colour is None and units:
                pixels += [int(255 - 120 * fill)] * 3
            elif colour is None:
                pixels += [255 - int(90 * fill), int(240 * (1 - fill)), int(240 * (1 - fill))]
            else:
                pixels += [int(255 - fill / fullest * (255 - channel)) for channel in colour]
        rows.append(pixels)

    # floorplan regions from the report of flow/floorplan.py, two pixels wide
    boxes = [tuple(int(value) for value in match.groups()) for match in BOX.finditer(regions)]
    for x0, y0, x1, y1 in boxes:
        left, right = int(TILE * x0 / bin_size * 8), min(width - 2, int(TILE * (x1 + 1) / bin_size * 8))
        top, bottom = int(TILE * y0 / bin_size * 8), min(height - 2, int(TILE * (y1 + 1) / bin_size * 8))
        for x in range(left, right + 2):
            for y in (top, top + 1, bottom, bottom + 1):
                put(rows, x, y, REGION_COLOUR)
        for y in range(top, bottom + 2):
            for x in (left, left + 1, right, right + 1):
                put(rows, x, y, REGION_COLOUR)

    # legend in two columns below the map
    if units:
        entries = [(label, colour) for _, label, colour in GROUPS]
        if boxes:
            entries.append(("BLOCK RAM REGION", None))
        lines = (len(entries) + 1) // 2
        legend_top = height + 6
        rows += [[255] * (3 * width) for _ in range(12 * lines + 10)]
        for index, (label, colour) in enumerate(entries):
            x = 8 + (width // 2) * (index // lines)
            y = legend_top + 12 * (index % lines)
            for dy in range(8):
                for dx in range(8):
                    edge = dx in (0, 7) or dy in (0, 7)
                    if colour is None:
                        if edge or dx in (1, 6) or dy in (1, 6):
                            put(rows, x + dx, y + dy, REGION_COLOUR)
                    else:
                        put(rows, x + dx, y + dy, colour)
            text(rows, x + 12, y, label)
        height = len(rows)

    write_png(target, width, height, rows)
    print(f"{count} placed cells drawn into {width} x {height} pixels")


main()
