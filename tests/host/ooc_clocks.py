# Out-of-context clock targets, a third above the domain clocks
for name, mhz in [("core_clk", 160), ("clk", 160), ("eth_rx_clk", 166), ("eth_tx_clk", 166),
                  ("eth_txc_clk", 166), ("sdram_clk", 133)]:
    if name in ctx.nets:
        ctx.addClock(name, mhz)
