import re

# TILE REGIONS
# Each search tile is kept in one quadrant, which holds two rows of 26 block RAMs for its 35, so
# that the band slice, its window rotators and the lanes stay together. Other units are free.
QUADRANTS = {
    0: (2, 2, 63, 47),
    1: (64, 2, 124, 47),
    2: (64, 48, 124, 93),
    3: (2, 48, 63, 93),
}

for tile, (x0, y0, x1, y1) in QUADRANTS.items():
    ctx.createRectangularRegion(f"tile{tile}", x0, y0, x1, y1)

placed = {tile: 0 for tile in QUADRANTS}
for name, cell in ctx.cells:
    match = re.match(r"core\.gen_tile\[(\d)\]\.", name)
    if match:
        tile = int(match.group(1))
        ctx.constrainCellToRegion(name, f"tile{tile}")
        placed[tile] += 1

for tile, count in placed.items():
    print(f"floorplan: {count} cells of tile {tile} in quadrant {QUADRANTS[tile]}")
    if count == 0:
        raise RuntimeError(f"floorplan: no cell of tile {tile} found")
