# four checkers in the corners of the device and the reset synchronizers in
# its centre, so the domain resets cross the chip as in the full design
ctx.addClock("track_clock", 66.7)
ctx.addClock("system_clock", 80)

locations = [ctx.getBelLocation(bel) for bel in ctx.getBels()]
width = max(location.x for location in locations) + 1
height = max(location.y for location in locations) + 1
corners = [(2, 2), (width - 24, 2), (2, height - 26), (width - 24, height - 26)]
for i, (x, y) in enumerate(corners):
    ctx.createRectangularRegion(f"corner{i}", x, y, x + 21, y + 23)
centre = (width // 2, height // 2)
ctx.createRectangularRegion("centre", centre[0] - 2, centre[1] - 2, centre[0] + 2, centre[1] + 2)

for name, cell in ctx.cells:
    if name.startswith("links[") and "]." in name:
        ctx.constrainCellToRegion(name, f"corner{int(name[6:name.index(']')])}")
    elif name.startswith("track_sync") or name.startswith("system_sync"):
        ctx.constrainCellToRegion(name, "centre")
