# Placer regions of the two receiver sides, run by nextpnr --pre-place
# Side A's transceiver, SRAM and delay lines sit on the left banks (6, 7, 0),
# side B's on the right (3, 2, 1). Each side keeps to its own half with a few
# columns of overlap, and the register block and the framer stay free.
REGIONS = {
    "side_a.": ("left_half", 1, 1, 66, 94),
    "side_b.": ("right_half", 60, 1, 125, 94),
}

for prefix, (region, x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(region, x0, y0, x1, y1)

counts = {region: 0 for region, *_ in REGIONS.values()}
for name, cell in ctx.cells:
    if cell.bel is not None and str(cell.bel) != "":
        continue
    for prefix, (region, *_) in REGIONS.items():
        if name.startswith(prefix):
            ctx.constrainCellToRegion(name, region)
            counts[region] += 1
            break

for region, count in counts.items():
    print(f"floorplan: {count} cells constrained to {region}")
