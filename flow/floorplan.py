import os
import re
from collections import Counter, defaultdict

# area of each cell by hierarchy prefix
SIDE_LINKS = 16
UNITS = {
    "network": "ethernet",
    "sdram": "sdram",
    "builder": "centre",
    "error_counters": "centre",
}


def area_of(name):
    link = re.match(r"links\[(\d+)\]\.", name)
    if link:
        return "links_left" if int(link.group(1)) < SIDE_LINKS else "links_right"
    side = re.match(r"error_counters\.(left|right)_(scanner|fifo)\.", name)
    if side:
        return "links_" + side.group(1)
    if "." not in name:
        return None
    return UNITS.get(name.split(".", 1)[0])


# Regions by floorplan. With the Ethernet, SDRAM and centre boxes as logic
# regions, the legalisers of both placers stalled at this fill, so the strips
# are the only logic regions. The block RAM legalisation runs first and takes
# regions at once, so "rams" holds only the block RAMs of the Ethernet and
# SDRAM units beside their pins and lets the placer draw their logic after.
MODE = os.environ.get("FLOORPLAN", "strips")
if MODE == "strips":
    REGIONS = ("links_left", "links_right")
    FABRIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")
elif MODE == "rams":
    REGIONS = ("ethernet", "sdram")
    FABRIC = ("DP16KD",)
else:
    raise RuntimeError(f"floorplan: unknown floorplan {MODE}")

# logic fill aimed at, close to the device's own fill
FILL = 0.9
# columns that a region shares with its neighbour, so that its edge is no hard wall
OVERLAP = 2

# sites per tile
comb_sites = Counter()
ram_sites = Counter()
ram_bel_tiles = {}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind == "TRELLIS_COMB":
        location = ctx.getBelLocation(bel)
        comb_sites[location.x, location.y] += 1
    elif kind == "DP16KD":
        location = ctx.getBelLocation(bel)
        ram_sites[location.x, location.y] += 1
        ram_bel_tiles[bel] = (location.x, location.y)
left = min(x for x, _ in comb_sites)
right = max(x for x, _ in comb_sites)
top = min(y for _, y in comb_sites)
bottom = max(y for _, y in comb_sites)


def capacity(sites, box):
    x0, y0, x1, y1 = box
    return sum(count for (x, y), count in sites.items() if x0 <= x <= x1 and y0 <= y <= y1)


def intersection(a, b):
    box = (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))
    return box if box[0] <= box[2] and box[1] <= box[3] else None


# cells of each area
members = defaultdict(list)
logic = Counter()
rams = Counter()
for name, cell in ctx.cells:
    if cell.type not in FABRIC or cell.bel is not None:
        continue
    area = area_of(name)
    if area is None:
        continue
    members[area].append(name)
    if cell.type == "TRELLIS_COMB":
        logic[area] += 1
    elif cell.type == "DP16KD":
        rams[area] += 1
for area in REGIONS + ("ethernet", "sdram"):
    if not members[area]:
        raise RuntimeError(f"floorplan: no cells for {area}")

# pin anchors, taken from the LOCATE sites that the packer has copied to each pad
pins = defaultdict(list)
for name, cell in ctx.cells:
    if cell.type == "TRELLIS_IO" and "BEL" in cell.attrs:
        location = ctx.getBelLocation(cell.attrs["BEL"])
        port = re.sub(r"[\[$].*", "", name)
        # the data pads are instances of the sdram unit, named after their buffer
        if name.startswith("sdram.") and "pad_buffer" in name:
            port = "sdram_dq"
        pins[port].append((location.x, location.y))
for port in ("rgmii_txd", "rgmii_rxd", "sdram_a", "sdram_dq"):
    if not pins[port]:
        raise RuntimeError(f"floorplan: port {port} has no placed pin")


def fits(area, box):
    return capacity(comb_sites, box) * FILL >= logic[area] and capacity(ram_sites, box) >= rams[area]


def square_from(x, y, area):
    """smallest square on the pin edge or corner at (x, y) that holds the area"""
    for size in range(1, max(right - left, bottom - top) + 2):
        x0 = min(max(x - size // 2, left), right - size + 1) if left < x < right else (left if x <= left else right - size + 1)
        y0 = top if y <= top else (bottom - size + 1 if y >= bottom else max(top, y - size // 2))
        box = (max(x0, left), max(y0, top), min(x0 + size - 1, right), min(y0 + size - 1, bottom))
        if fits(area, box):
            return box
    raise RuntimeError(f"floorplan: {area} does not fit the device")


# ethernet and register bridge below the phy pins, two block ram rows deep
phy = pins["rgmii_txd"] + pins["rgmii_rxd"]
phy_x = round(sum(x for x, _ in phy) / len(phy))
boxes = {"ethernet": square_from(phy_x, top, "ethernet")}

# sdram in the corner of banks 3 and 4
boxes["sdram"] = square_from(right, bottom, "sdram")


def strip(area, from_left):
    """full-height strip on one side, wide enough for its cells and the share
    of the boxes that it overlaps"""
    for width in range(1, right - left + 2):
        box = (left, top, left + width - 1, bottom) if from_left else (right - width + 1, top, right, bottom)
        needed = logic[area] / FILL
        for other in ("ethernet", "sdram"):
            shared = intersection(box, boxes[other])
            if shared:
                needed += logic[other] / FILL * capacity(comb_sites, shared) / capacity(comb_sites, boxes[other])
        if capacity(comb_sites, box) >= needed and capacity(ram_sites, box) >= rams[area]:
            return box
    raise RuntimeError(f"floorplan: {area} does not fit the device")


# receivers, checkers and side scanners beside banks 7 and 2
boxes["links_left"] = strip("links_left", True)
boxes["links_right"] = strip("links_right", False)

# builder and counters between the sides
middle = (boxes["links_left"][2] + boxes["links_right"][0]) // 2
for half in range(1, right - left):
    box = (max(left, min(boxes["links_left"][2] + 1, middle - half)), top,
           min(right, max(boxes["links_right"][0] - 1, middle + half)), bottom)
    if fits("centre", box):
        break
boxes["centre"] = box

# report and constrain
# The block RAMs of a strip get a region of the strip's block RAM sites alone.
lines = [f"{'area':12s} {'box':>20s} {'logic':>7s} {'sites':>7s} {'fill':>5s} {'rams':>5s} {'sites':>5s}  kind"]
ram_owner = {}
for area, box in boxes.items():
    x0, y0, x1, y1 = box
    if area in REGIONS:
        x0 = max(left, x0 - OVERLAP)
        x1 = min(right, x1 + OVERLAP)
    box = (x0, y0, x1, y1)
    sites = capacity(comb_sites, box)
    kind = "region" if area in REGIONS else "reserved"
    if area in REGIONS:
        ram_bels = [bel for bel, tile in ram_bel_tiles.items()
                    if x0 <= tile[0] <= x1 and y0 <= tile[1] <= y1 and bel not in ram_owner]
        if len(ram_bels) < rams[area]:
            raise RuntimeError(f"floorplan: {area} has {len(ram_bels)} block RAM sites for {rams[area]}")
        for bel in ram_bels:
            ram_owner[bel] = area
        ctx.createRectangularRegion(area, x0, y0, x1, y1)
        first = ram_bel_tiles[ram_bels[0]]
        ctx.createRectangularRegion(area + "_ram", first[0], first[1], first[0], first[1])
        for bel in ram_bels[1:]:
            ctx.addBelToRegion(area + "_ram", bel)
        for name in members[area]:
            cell = ctx.cells[name]
            ctx.constrainCellToRegion(name, area + "_ram" if cell.type == "DP16KD" else area)
            cell.setAttr("floorplan_box", ",".join(str(value) for value in box))
    if MODE == "strips" or area in REGIONS:
        lines.append(f"{area:12s} {str(box):>20s} {logic[area]:7d} {sites:7d} {logic[area] / sites:5.2f} "
                     f"{rams[area]:5d} {capacity(ram_sites, box):5d}  {kind}")
report = "\n".join(lines) + "\n"
print(report, end="")
if os.environ.get("FLOORPLAN_REPORT"):
    with open(os.environ["FLOORPLAN_REPORT"], "w") as handle:
        handle.write(report)
