# Out-of-context clock targets, about a third above each domain
ctx.addClock("sdram_clk", 133)
ctx.addClock("core_clk", 160)
