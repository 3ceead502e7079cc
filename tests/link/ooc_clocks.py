# Out-of-context clocks of the link receiver, 160 MHz on both domains
ctx.addClock("link_clk", 160)
ctx.addClock("core_clk", 160)
