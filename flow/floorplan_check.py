import os
import re
import sys
from collections import Counter, defaultdict

STRENGTH_WEAK = sys.modules[type(ctx).__module__].STRENGTH_WEAK


def box_of(cell):
    return tuple(int(value) for value in str(cell.attrs["floorplan_box"]).split(","))


def inside(location, box):
    return box[0] <= location.x <= box[2] and box[1] <= location.y <= box[3]


def clustered(cell):
    """carry chains, wide multiplexers and distributed RAM move only as a whole"""
    if cell.type == "TRELLIS_RAMW":
        return True
    for item in cell.ports:
        if item.first in ("FCI", "FCO", "FXA", "FXB", "OFX", "WAD0", "WD") and item.second.net is not None:
            return True
    return False


# cells that the refinement moved out of their region
escaped = []
for name, cell in ctx.cells:
    if "floorplan_box" in cell.attrs and not inside(ctx.getBelLocation(cell.bel), box_of(cell)):
        escaped.append((name, cell))

# The SA refinement checks the region of the cell it moves but not of the
# cell it swaps with, so a few constrained cells end up beside their region.
# Each is moved to the nearest legal site inside it before routing, swapping
# with an unconstrained cell where no site is free.
sites = defaultdict(list)
if escaped:
    kinds = {cell.type for _, cell in escaped}
    for bel in ctx.getBels():
        kind = ctx.getBelType(bel)
        if kind in kinds:
            sites[kind].append((bel, ctx.getBelLocation(bel)))
moved = 0
for name, cell in escaped:
    if clustered(cell):
        continue
    here = ctx.getBelLocation(cell.bel)
    box = box_of(cell)
    old, strength = cell.bel, cell.belStrength
    nearest = sorted((site for site in sites[cell.type] if inside(site[1], box)),
                     key=lambda site: abs(site[1].x - here.x) + abs(site[1].y - here.y))
    for bel, _ in nearest:
        other = ctx.getBoundBelCell(bel)
        if other is not None and ("floorplan_box" in other.attrs or clustered(other)):
            continue
        ctx.unbindBel(old)
        if other is not None:
            other_strength = other.belStrength
            ctx.unbindBel(bel)
            ctx.bindBel(old, other, STRENGTH_WEAK)
        ctx.bindBel(bel, cell, STRENGTH_WEAK)
        if ctx.isBelLocationValid(bel, False) and ctx.isBelLocationValid(old, False):
            moved += 1
            break
        ctx.unbindBel(bel)
        if other is not None:
            ctx.unbindBel(old)
            ctx.bindBel(bel, other, other_strength)
        ctx.bindBel(old, cell, strength)


# every constrained cell now lies inside its box
placed = Counter()
outside = Counter()
spread = defaultdict(list)
for name, cell in ctx.cells:
    if cell.bel is None:
        continue
    location = ctx.getBelLocation(cell.bel)
    if cell.type in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD") and "." in name:
        spread[re.sub(r"\[\d+\]$", "", name.split(".", 1)[0])].append((location.x, location.y))
    if "floorplan_box" not in cell.attrs:
        continue
    box = box_of(cell)
    if inside(location, box):
        placed[box] += 1
    else:
        outside[box] += 1
        if outside[box] <= 5:
            print(f"floorplan check: {name} at ({location.x}, {location.y}) outside {box}")

lines = [f"moved back into their regions: {moved} of {len(escaped)} cells"]
lines += [f"placed inside {box}: {placed[box]}, outside: {outside[box]}" for box in sorted(set(placed) | set(outside))]

# where the placer put each unit, as the span of the middle 90 % of its cells
for unit, places in sorted(spread.items(), key=lambda item: -len(item[1])):
    if len(places) < 100:
        continue
    xs = sorted(x for x, _ in places)
    ys = sorted(y for _, y in places)
    low, high = len(places) // 20, len(places) - 1 - len(places) // 20
    lines.append(f"unit {unit}: {len(places)} cells, x {xs[low]} to {xs[high]}, y {ys[low]} to {ys[high]}")

# unit of every placed cell by tile, for the placement picture
def group_of(name):
    top = name.split(".", 1)[0] if "." in name else ""
    link = re.fullmatch(r"links\[(\d+)\]", top)
    if link:
        return "left_links" if int(link.group(1)) < 16 else "right_links"
    return {"builder": "builder", "network": "ethernet", "sdram": "sdram",
            "error_counters": "counters"}.get(top, "control")


if os.environ.get("FLOORPLAN_UNITS"):
    tiles = Counter()
    for name, cell in ctx.cells:
        if cell.bel is not None:
            location = ctx.getBelLocation(cell.bel)
            tiles[(location.x, location.y, group_of(name))] += 1
    with open(os.environ["FLOORPLAN_UNITS"], "w") as handle:
        for (x, y, group), count in sorted(tiles.items()):
            handle.write(f"{x} {y} {group} {count}\n")

report = "\n".join(lines) + "\n"
print(report, end="")
if os.environ.get("FLOORPLAN_REPORT"):
    with open(os.environ["FLOORPLAN_REPORT"], "a") as handle:
        handle.write(report)
if not placed:
    raise RuntimeError("floorplan check: no constrained cell found")
if outside:
    raise RuntimeError(f"floorplan check: {sum(outside.values())} cells outside their regions")
