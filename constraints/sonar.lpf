# Sonar head pins and clocks, LFE5U-85F-8BG381

# Board oscillator, 25 MHz, bank 0 at 2.5 V
# nextpnr ignores MAXDELAY and false paths on ECP5, so none are given here
# and the clock crossings rely on their synchronizers.
# PCLKT0_0 reaches PLL A (EHXPLL_UL) directly. PLL B takes it over the
# primary clock network.
LOCATE COMP "osc_25m" SITE "B11";
IOBUF PORT "osc_25m" IO_TYPE=LVCMOS25;
FREQUENCY PORT "osc_25m" 25 MHZ;

# Core clock, 120 MHz, PLL A
FREQUENCY NET "core_clk" 120 MHZ;

# SDRAM clock, 100 MHz, PLL A, and its phase-shifted pin copy
FREQUENCY NET "sdram_domain_clk" 100 MHZ;
FREQUENCY NET "sdram_pin_clk" 100 MHZ;

# Ethernet transmit clock, 125 MHz, PLL B, and its 90 degree pin copy
FREQUENCY NET "eth_tx_clk" 125 MHZ;
FREQUENCY NET "eth_txc_clk" 125 MHZ;

# Transmit TCXO, 12.8 MHz, bank 2 at 3.3 V
# PCLKT2_0 reaches PLL C (EHXPLL_UR) directly.
LOCATE COMP "tcxo_12m8" SITE "J20";
IOBUF PORT "tcxo_12m8" IO_TYPE=LVCMOS33;
FREQUENCY PORT "tcxo_12m8" 12.8 MHZ;

# Transmit clock, 51.2 MHz, PLL C
FREQUENCY NET "tx_clk" 51.2 MHZ;

# Acquisition link, 120 MHz forwarded clock, bank 7 at 2.5 V
# Every LVDS port sits on the A pin of a true LVDS pair, with its B pin
# implied. The clock takes PCLKT7_1.
LOCATE COMP "link_clk" SITE "G3";
IOBUF PORT "link_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "link_clk" 120 MHZ;

# Lanes 0 to 3, bank 7
LOCATE COMP "link_data[0]" SITE "H4";
LOCATE COMP "link_data[1]" SITE "C1";
LOCATE COMP "link_data[2]" SITE "A2";
LOCATE COMP "link_data[3]" SITE "F4";
IOBUF PORT "link_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;

# Lanes 4 to 7, bank 6
LOCATE COMP "link_data[4]" SITE "G2";
LOCATE COMP "link_data[5]" SITE "J4";
LOCATE COMP "link_data[6]" SITE "K2";
LOCATE COMP "link_data[7]" SITE "M4";
IOBUF PORT "link_data[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_data[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_data[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_data[7]" IO_TYPE=LVDS DIFFRESISTOR=100;

# Sample clock to the board, bank 7, and ping sync, bank 6, tx clock
LOCATE COMP "sample_clk" SITE "E4";
LOCATE COMP "ping_sync" SITE "N3";
IOBUF PORT "sample_clk" IO_TYPE=LVDS;
IOBUF PORT "ping_sync" IO_TYPE=LVDS;

# Projector bridges, bank 1 at 3.3 V, tx clock
# Each bridge takes both pins of one pair, A output on the A pin.
LOCATE COMP "proj_a[0]" SITE "D11";
LOCATE COMP "proj_b[0]" SITE "E11";
LOCATE COMP "proj_a[1]" SITE "B12";
LOCATE COMP "proj_b[1]" SITE "C12";
LOCATE COMP "proj_a[2]" SITE "D12";
LOCATE COMP "proj_b[2]" SITE "E12";
LOCATE COMP "proj_a[3]" SITE "A12";
LOCATE COMP "proj_b[3]" SITE "A13";
LOCATE COMP "proj_a[4]" SITE "B13";
LOCATE COMP "proj_b[4]" SITE "C13";
LOCATE COMP "proj_a[5]" SITE "D13";
LOCATE COMP "proj_b[5]" SITE "E13";
LOCATE COMP "proj_a[6]" SITE "A14";
LOCATE COMP "proj_b[6]" SITE "C14";
LOCATE COMP "proj_a[7]" SITE "D14";
LOCATE COMP "proj_b[7]" SITE "E14";
LOCATE COMP "proj_a[8]" SITE "B15";
LOCATE COMP "proj_b[8]" SITE "C15";
LOCATE COMP "proj_a[9]" SITE "D15";
LOCATE COMP "proj_b[9]" SITE "E15";
LOCATE COMP "proj_a[10]" SITE "A16";
LOCATE COMP "proj_b[10]" SITE "B16";
LOCATE COMP "proj_a[11]" SITE "C16";
LOCATE COMP "proj_b[11]" SITE "D16";
LOCATE COMP "proj_a[12]" SITE "B17";
LOCATE COMP "proj_b[12]" SITE "C17";
LOCATE COMP "proj_a[13]" SITE "A17";
LOCATE COMP "proj_b[13]" SITE "B18";
LOCATE COMP "proj_a[14]" SITE "A18";
LOCATE COMP "proj_b[14]" SITE "B19";
LOCATE COMP "proj_a[15]" SITE "A19";
LOCATE COMP "proj_b[15]" SITE "B20";
IOBUF PORT "proj_a[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "proj_b[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "proj_a[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "proj_b[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "proj_a[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "proj_b[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "proj_a[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "proj_b[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "proj_a[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "proj_b[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "proj_a[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "proj_b[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "proj_a[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "proj_b[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "proj_a[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "proj_b[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "proj_a[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "proj_b[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "proj_a[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "proj_b[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "proj_a[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "proj_b[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "proj_a[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "proj_b[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "proj_a[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "proj_b[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "proj_a[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "proj_b[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "proj_a[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "proj_b[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "proj_a[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "proj_b[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;

# SDRAM clock and command, banks 2 and 3 at 3.3 V, sdram clock
LOCATE COMP "sdram_clk" SITE "L20";
LOCATE COMP "sdram_cke" SITE "M20";
LOCATE COMP "sdram_cs_n" SITE "L19";
LOCATE COMP "sdram_ras_n" SITE "M19";
LOCATE COMP "sdram_cas_n" SITE "L16";
LOCATE COMP "sdram_we_n" SITE "L17";
IOBUF PORT "sdram_clk" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_cke" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_cs_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_ras_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_cas_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# SDRAM bank and row or column address, bank 2
LOCATE COMP "sdram_ba[0]" SITE "K19";
LOCATE COMP "sdram_ba[1]" SITE "K20";
LOCATE COMP "sdram_a[0]" SITE "C20";
LOCATE COMP "sdram_a[1]" SITE "D19";
LOCATE COMP "sdram_a[2]" SITE "D20";
LOCATE COMP "sdram_a[3]" SITE "E19";
LOCATE COMP "sdram_a[4]" SITE "E20";
LOCATE COMP "sdram_a[5]" SITE "F19";
LOCATE COMP "sdram_a[6]" SITE "F20";
LOCATE COMP "sdram_a[7]" SITE "G20";
LOCATE COMP "sdram_a[8]" SITE "G19";
LOCATE COMP "sdram_a[9]" SITE "H20";
LOCATE COMP "sdram_a[10]" SITE "J18";
LOCATE COMP "sdram_a[11]" SITE "K18";
LOCATE COMP "sdram_a[12]" SITE "J19";
IOBUF PORT "sdram_ba[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_ba[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# SDRAM data bytes 0 and 1 with their masks, bank 2
LOCATE COMP "sdram_dq[0]" SITE "C18";
LOCATE COMP "sdram_dq[1]" SITE "D17";
LOCATE COMP "sdram_dq[2]" SITE "E16";
LOCATE COMP "sdram_dq[3]" SITE "F16";
LOCATE COMP "sdram_dq[4]" SITE "D18";
LOCATE COMP "sdram_dq[5]" SITE "E17";
LOCATE COMP "sdram_dq[6]" SITE "E18";
LOCATE COMP "sdram_dq[7]" SITE "F18";
LOCATE COMP "sdram_dq[8]" SITE "F17";
LOCATE COMP "sdram_dq[9]" SITE "G18";
LOCATE COMP "sdram_dq[10]" SITE "G16";
LOCATE COMP "sdram_dq[11]" SITE "H16";
LOCATE COMP "sdram_dq[12]" SITE "H18";
LOCATE COMP "sdram_dq[13]" SITE "H17";
LOCATE COMP "sdram_dq[14]" SITE "J17";
LOCATE COMP "sdram_dq[15]" SITE "J16";
LOCATE COMP "sdram_dqm[0]" SITE "K16";
LOCATE COMP "sdram_dqm[1]" SITE "K17";

# SDRAM data bytes 2 and 3 with their masks, bank 3
LOCATE COMP "sdram_dqm[2]" SITE "L18";
LOCATE COMP "sdram_dqm[3]" SITE "M18";
LOCATE COMP "sdram_dq[16]" SITE "N16";
LOCATE COMP "sdram_dq[17]" SITE "M17";
LOCATE COMP "sdram_dq[18]" SITE "N18";
LOCATE COMP "sdram_dq[19]" SITE "P17";
LOCATE COMP "sdram_dq[20]" SITE "N17";
LOCATE COMP "sdram_dq[21]" SITE "P16";
LOCATE COMP "sdram_dq[22]" SITE "R16";
LOCATE COMP "sdram_dq[23]" SITE "R17";
LOCATE COMP "sdram_dq[24]" SITE "N19";
LOCATE COMP "sdram_dq[25]" SITE "N20";
LOCATE COMP "sdram_dq[26]" SITE "P19";
LOCATE COMP "sdram_dq[27]" SITE "P18";
LOCATE COMP "sdram_dq[28]" SITE "P20";
LOCATE COMP "sdram_dq[29]" SITE "R20";
LOCATE COMP "sdram_dq[30]" SITE "T20";
LOCATE COMP "sdram_dq[31]" SITE "U20";

# SDRAM data and mask buffers
IOBUF PORT "sdram_dqm[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dqm[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dqm[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dqm[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# RGMII receive, bank 0 at 2.5 V, 125 MHz PHY clock on PCLKT0_1
LOCATE COMP "rgmii_rxc" SITE "A10";
LOCATE COMP "rgmii_rx_ctl" SITE "A11";
LOCATE COMP "rgmii_rxd[0]" SITE "A9";
LOCATE COMP "rgmii_rxd[1]" SITE "B10";
LOCATE COMP "rgmii_rxd[2]" SITE "B9";
LOCATE COMP "rgmii_rxd[3]" SITE "C10";
IOBUF PORT "rgmii_rxc" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rx_ctl" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[3]" IO_TYPE=LVCMOS25;
FREQUENCY PORT "rgmii_rxc" 125 MHZ;

# RGMII transmit, bank 0, eth_tx clock
LOCATE COMP "rgmii_txc" SITE "D9";
LOCATE COMP "rgmii_tx_ctl" SITE "E9";
LOCATE COMP "rgmii_txd[0]" SITE "A7";
LOCATE COMP "rgmii_txd[1]" SITE "A8";
LOCATE COMP "rgmii_txd[2]" SITE "C8";
LOCATE COMP "rgmii_txd[3]" SITE "B8";
IOBUF PORT "rgmii_txc" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "rgmii_tx_ctl" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[0]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[1]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[2]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[3]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;

# PHY management and reset, bank 0
LOCATE COMP "mdc" SITE "E8";
LOCATE COMP "mdio" SITE "D8";
LOCATE COMP "phy_reset_n" SITE "C6";
IOBUF PORT "mdc" IO_TYPE=LVCMOS25 DRIVE=4 SLEWRATE=SLOW;
IOBUF PORT "mdio" IO_TYPE=LVCMOS25 DRIVE=4 SLEWRATE=SLOW PULLMODE=UP;
IOBUF PORT "phy_reset_n" IO_TYPE=LVCMOS25 DRIVE=4 SLEWRATE=SLOW;
