# CLOCKS
ctx.addClock("out_clk", 64)
ctx.addClock("core_clk", 120)

# BLOCK RAMS
# The static placer leaves three or four of the 20 result buffer RAMs on top of
# each other and never reaches its legalisation step, with any seed. They are
# therefore fixed to one EBR row, at the sites the heap placer picks for them.
# The statistics RAM is left to the placer.
sites = [
    "X28/Y22/EBR3", "X31/Y22/EBR0", "X33/Y22/EBR1", "X35/Y22/EBR2", "X37/Y22/EBR3",
    "X40/Y22/EBR0", "X42/Y22/EBR1", "X44/Y22/EBR2", "X46/Y22/EBR3", "X49/Y22/EBR0",
    "X51/Y22/EBR1", "X53/Y22/EBR2", "X55/Y22/EBR3", "X58/Y22/EBR0", "X60/Y22/EBR1",
    "X62/Y22/EBR2", "X64/Y22/EBR3", "X69/Y22/EBR0", "X71/Y22/EBR1", "X73/Y22/EBR2",
]

# The cell map iterator of these bindings cannot be used in a for loop.
rams = []
cells = ctx.cells.__iter__()
while True:
    try:
        item = cells.__next__()
    except StopIteration:
        break
    if item.second.type == "DP16KD" and item.first.startswith("buffer."):
        rams.append(item.first)

if len(rams) != len(sites):
    raise RuntimeError("expected %d result buffer RAMs, found %d" % (len(sites), len(rams)))
for name, site in zip(sorted(rams), sites):
    ctx.cells[name].setAttr("BEL", site)
