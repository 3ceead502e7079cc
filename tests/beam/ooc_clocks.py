# Out-of-context clocks for the beam path, a third above their domains
ctx.addClock("core_clk", 160)
ctx.addClock("sdram_clk", 133)
