import os
import sys
from collections import Counter, defaultdict

STRENGTH_WEAK = sys.modules[type(ctx).__module__].STRENGTH_WEAK


def port_net(cell, port):
    for item in cell.ports:
        if item.first == port:
            return item.second.net.name if item.second.net is not None else None
    return None


def tile_of(bel):
    location = ctx.getBelLocation(bel)
    return location.x, location.y


def box_of(cell):
    if "floorplan_box" not in cell.attrs:
        return None
    return tuple(int(value) for value in str(cell.attrs["floorplan_box"]).split(","))


# write enables and flip-flop resets by tile
write_enables = defaultdict(set)
resets = defaultdict(Counter)
for name, cell in ctx.cells:
    if cell.bel is None:
        continue
    if cell.type == "TRELLIS_COMB" and port_net(cell, "WRE") is not None:
        write_enables[tile_of(cell.bel)].add(port_net(cell, "WRE"))
    elif cell.type == "TRELLIS_FF" and port_net(cell, "LSR") is not None:
        resets[tile_of(cell.bel)][port_net(cell, "LSR")] += 1


def shares_write_enable(tile, reset):
    return bool(write_enables.get(tile)) and reset not in write_enables[tile]


# A distributed RAM takes the write enable from the second of the tile's two
# LSR lines, and both lines are fed from the same dozen wires. A reset from
# far away that must reach the first line in a block of such tiles has been
# ripped up and rerouted thousands of times in router1's first pass, so every
# flip-flop with another reset is moved out of a RAM tile before routing.
crowded = []
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF" or cell.bel is None:
        continue
    reset = port_net(cell, "LSR")
    if reset is None or not shares_write_enable(tile_of(cell.bel), reset):
        continue
    # DI reaches a flip-flop only from the LUT beside it, so such a pair stays
    if port_net(cell, "DI") is None:
        crowded.append((name, cell, reset))

# A moved flip-flop takes its input through the slice's M input, which the
# logic cell beside it may use, so only sites with an empty logic cell are
# taken.
free = []
if crowded:
    bels = {}
    for bel in ctx.getBels():
        if ctx.getBelType(bel) in ("TRELLIS_FF", "TRELLIS_COMB"):
            bels[str(bel)] = bel
    for name, bel in bels.items():
        if ctx.getBelType(bel) != "TRELLIS_FF" or ctx.getBoundBelCell(bel) is not None:
            continue
        partner = bels.get(name.replace(".FF", ".K"))
        if partner is not None and ctx.getBoundBelCell(partner) is None:
            free.append((bel, ctx.getBelLocation(bel)))

# nearest free site, preferring a tile whose flip-flops already take the same reset
# Sites up to 60 tiles away, taken without this limit, cost seed 4 of run 24
# its eth and sdr clocks, so a flip-flop moves by a few tiles at most.
MAX_DISTANCE = 4
moved = 0
for name, cell, reset in crowded:
    here = ctx.getBelLocation(cell.bel)
    box = box_of(cell)
    old, strength = cell.bel, cell.belStrength

    def cost(site):
        location = site[1]
        tile = (location.x, location.y)
        return 2 * (abs(location.x - here.x) + abs(location.y - here.y)) + (0 if resets[tile][reset] else 1)

    for index, (bel, location) in sorted(enumerate(free), key=lambda item: cost(item[1])):
        tile = (location.x, location.y)
        if abs(location.x - here.x) + abs(location.y - here.y) > MAX_DISTANCE:
            break
        if bel is None or shares_write_enable(tile, reset):
            continue
        if box and not (box[0] <= location.x <= box[2] and box[1] <= location.y <= box[3]):
            continue
        ctx.unbindBel(old)
        ctx.bindBel(bel, cell, STRENGTH_WEAK)
        if ctx.isBelLocationValid(bel, False):
            resets[(here.x, here.y)][reset] -= 1
            resets[tile][reset] += 1
            free[index] = (None, here)
            moved += 1
            break
        ctx.unbindBel(bel)
        ctx.bindBel(old, cell, strength)

# A flip-flop with no valid site within MAX_DISTANCE stays where it is
# and is listed.
left = [name for name, cell, reset in crowded if shares_write_enable(tile_of(cell.bel), reset)]
report = f"ram tiles: {len(write_enables)} with a write enable, {moved} of {len(crowded)} flip-flops with another reset and no LUT input moved out\n"
for name in left:
    report += f"ram tiles: {name} stays beside a write enable\n"
print(report, end="")
if os.environ.get("FLOORPLAN_REPORT"):
    with open(os.environ["FLOORPLAN_REPORT"], "a") as handle:
        handle.write(report)
if not write_enables:
    raise RuntimeError("ram tiles: no distributed RAM write enable found")
