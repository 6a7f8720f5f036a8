# The other domains reach into ctrl_top through their reset generators and crossings,
# so each gets its own clock at a third above its frequency.
ctx.addClock("cam_clk", 64)
ctx.addClock("mem_clk", 177.8)
ctx.addClock("core_clk", 120)
ctx.addClock("out_clk", 64)
