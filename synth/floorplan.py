import collections
import re

# TILE REGIONS
# Each search tile is kept in one quadrant of the die, which holds two rows of 26 block RAMs for
# its 35, so that the band slice, its window rotators and the lanes stay together.
QUADRANTS = {
    0: (2, 2, 63, 47),
    1: (64, 2, 124, 47),
    2: (64, 48, 124, 93),
    3: (2, 48, 63, 93),
}

# Cells joined by dedicated wiring (carry chains, wide multiplexers, distributed RAM write ports)
# must share a region, because the legalizer moves them as one. The packer's carry feed cells have
# no hierarchical name, so each group takes the tile of its named members.
DEDICATED = {"FCI", "FCO", "FXA", "FXB", "OFX0", "OFX1", "WDI0", "WDI1", "WDI2", "WDI3",
             "WAD0", "WAD1", "WAD2", "WAD3", "WRE", "WCK"}

parent = {}


def find(name):
    while parent.setdefault(name, name) != name:
        parent[name] = parent[parent[name]]
        name = parent[name]
    return name


def join(first, second):
    parent[find(first)] = find(second)


for name, cell in ctx.cells:
    find(name)
    for port_name, port in cell.ports:
        if port_name not in DEDICATED or port.net is None:
            continue
        # Every dedicated connection has a dedicated input pin, so joining each such pin with its
        # driver links the whole group.
        if port.net.driver.cell is not None:
            join(name, port.net.driver.cell.name)

votes = collections.defaultdict(collections.Counter)
for name, cell in ctx.cells:
    match = re.match(r"core\.gen_tile\[(\d)\]\.", name)
    if match:
        votes[find(name)][int(match.group(1))] += 1

for tile, (x0, y0, x1, y1) in QUADRANTS.items():
    ctx.createRectangularRegion(f"tile{tile}", x0, y0, x1, y1)

REGION_TYPES = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD"}

placed = collections.Counter()
for name, cell in ctx.cells:
    vote = votes.get(find(name))
    if vote and cell.type in REGION_TYPES:
        tile = vote.most_common(1)[0][0]
        ctx.constrainCellToRegion(name, f"tile{tile}")
        placed[tile] += 1

for tile in QUADRANTS:
    print(f"floorplan: {placed[tile]} cells of tile {tile} in quadrant {QUADRANTS[tile]}")
    if placed[tile] == 0:
        raise RuntimeError(f"floorplan: no cell of tile {tile} found")
