# Deliberately bad pin file, which the pin checker must reject

# Clock on the complement pin of a primary clock pair
LOCATE COMP "osc_25m" SITE "C11";
IOBUF PORT "osc_25m" IO_TYPE=LVCMOS25;
FREQUENCY PORT "osc_25m" 25 MHZ;

# LVDS output on the complement pin of the link clock pair
LOCATE COMP "link_clk" SITE "G3";
IOBUF PORT "link_clk" IO_TYPE=LVDS;
LOCATE COMP "sample_clk" SITE "F3";
IOBUF PORT "sample_clk" IO_TYPE=LVDS;

# Pin that the package does not have
LOCATE COMP "proj_a[0]" SITE "Z99";
IOBUF PORT "proj_a[0]" IO_TYPE=LVCMOS33;

# 3.3 V output in the 2.5 V LVDS bank
LOCATE COMP "proj_a[1]" SITE "A4";
IOBUF PORT "proj_a[1]" IO_TYPE=LVCMOS33;

# Configuration bank, and one port located twice
LOCATE COMP "mdio" SITE "R1";
IOBUF PORT "mdio" IO_TYPE=LVCMOS33;
LOCATE COMP "mdc" SITE "E8";
LOCATE COMP "mdc" SITE "E9";
IOBUF PORT "mdc" IO_TYPE=LVCMOS25;

# Wrong transmit frequency and a statement the checker does not know
FREQUENCY NET "tx_clk" 50 MHZ;
BLOCK RESETPATHS;
