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

# Cells joined by dedicated wiring (carry chains, wide multiplexers, distributed RAM write ports,
# and a flip-flop fed through DI by the LUT of its own slice) form one cluster for the legalizer,
# which moves it as a whole, so every cell of a cluster must share a region. The packer's carry
# feed cells have no hierarchical name, and synthesis merges equal registers of different tiles,
# so each group takes the tile of most of its named members. Write clock and write enable of a
# distributed RAM come over general routing and do not join a cluster.
DEDICATED = {"FCI", "FCO", "FXA", "FXB", "OFX0", "OFX1", "WDI0", "WDI1", "WDI2", "WDI3",
             "WAD0", "WAD1", "WAD2", "WAD3", "DI"}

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

# PYRAMID WRITE PORT
# The pyramid FIFO, its register stage, the port logic and the port's mem reset copy are kept
# beside the SDRAM controller at the top edge, where the EBR row at y 22 gives the FIFO its block
# RAM. Its write side is placed there too, so the long wires from capture run on CAM_PCLK, the
# slowest clock. The region spans only the columns that the controller takes, because it lies in
# the quadrants of tiles 0 and 1.
PYRAMID_PORT = (52, 2, 84, 24)

votes = collections.defaultdict(collections.Counter)
# Each tile's seed unpackers and their register stages join it. So do its result row buffer, with
# its block RAMs and the row completion logic on core_clk, and the first stages of its completed
# row count, which must lie beside their Gray register. The long wires of the buffer then carry
# the read side, on out_clk.
TILE_UNITS = r"(?:core\.gen_(?:tile|stream)|output_unit\.buffer\.g_tile)\[(\d)\]\."

for name, cell in ctx.cells:
    match = re.match(TILE_UNITS, name)
    if match:
        votes[find(name)][f"tile{match.group(1)}"] += 1
    elif name.startswith(("memory.pyramid_port.", "memory.gen_reset[0].")):
        votes[find(name)]["pyramid_port"] += 1

for tile, (x0, y0, x1, y1) in QUADRANTS.items():
    ctx.createRectangularRegion(f"tile{tile}", x0, y0, x1, y1)
ctx.createRectangularRegion("pyramid_port", *PYRAMID_PORT)

REGION_TYPES = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD"}

placed = collections.Counter()
by_type = collections.Counter()
for name, cell in ctx.cells:
    vote = votes.get(find(name))
    if vote and cell.type in REGION_TYPES:
        region = vote.most_common(1)[0][0]
        ctx.constrainCellToRegion(name, region)
        placed[region] += 1
        by_type[region, cell.type] += 1

mixed = sum(1 for vote in votes.values() if len(vote) > 1)
print(f"floorplan: {mixed} groups hold cells of more than one region")
rectangles = {f"tile{tile}": rectangle for tile, rectangle in QUADRANTS.items()}
rectangles["pyramid_port"] = PYRAMID_PORT
for region, rectangle in rectangles.items():
    types = ", ".join(f"{by_type[region, t]} {t}" for t in sorted(REGION_TYPES))
    print(f"floorplan: {placed[region]} cells of {region} in {rectangle}: {types}")
    if placed[region] == 0:
        raise RuntimeError(f"floorplan: no cell of {region} found")
if by_type["pyramid_port", "DP16KD"] == 0:
    raise RuntimeError("floorplan: the pyramid FIFO's block RAM is not in its region")
