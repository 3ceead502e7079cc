# Out-of-context clock targets, about a third above each domain
ctx.addClock("tx_clk", 70)
ctx.addClock("core_clk", 160)
ctx.addClock("link_clk", 160)
