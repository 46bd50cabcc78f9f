# the reset synchronizers in the top left corner and the four checkers in the
# other corners and the centre, so the domain resets cross the chip as in the
# full design
ctx.addClock("track_clock", 66.7)
ctx.addClock("system_clock", 80)

# tile grid of the LFE5U-85F
width, height = 126, 95
places = [(width - 24, 2), (2, height - 26), (width - 24, height - 26), (width // 2 - 11, height // 2 - 12)]
for i, (x, y) in enumerate(places):
    ctx.createRectangularRegion(f"link{i}", x, y, x + 21, y + 23)
ctx.createRectangularRegion("source", 2, 2, 6, 6)


def link_of(name):
    if name.startswith("links[") and "]." in name:
        return int(name[6:name.index("]")])
    return None


def is_source(name, cell):
    if name.startswith("track_sync") or name.startswith("system_sync"):
        return True
    # the last synchronizer flop can take the name of a link's reset input
    for port_name, port in cell.ports:
        if port_name in ("M", "DI") and port.net is not None and \
                port.net.name.startswith(("track_sync", "system_sync")):
            return True
    return False


# cells that packing created take the link of a net they connect to
for name, cell in ctx.cells:
    if is_source(name, cell):
        ctx.constrainCellToRegion(name, "source")
        continue
    link = link_of(name)
    if link is None and name.startswith("$nextpnr"):
        for port_name, port in cell.ports:
            if port.net is not None and link_of(port.net.name) is not None:
                link = link_of(port.net.name)
                break
    # the reset stages are left to the placer, as in the full design
    if link is not None and "reset_stages" not in name:
        ctx.constrainCellToRegion(name, f"link{link}")
