// RGMII transmit pins
module rgmii_tx (
  input  logic       clk,
  input  logic       txc_clk,
  input  logic [7:0] txd_byte,
  input  logic       tx_en,
  input  logic       tx_er,
  output logic [3:0] rgmii_txd,
  output logic       rgmii_tx_ctl,
  output logic       rgmii_txc
);

  // Send the low nibble and TX_EN on the rising edge
  for (genvar i = 0; i < 4; i++) begin : drive
    ODDRX1F data_ddr (.SCLK(clk), .RST(1'b0), .D0(txd_byte[i]), .D1(txd_byte[i+4]), .Q(rgmii_txd[i]));
  end
  ODDRX1F ctl_ddr (.SCLK(clk), .RST(1'b0), .D0(tx_en), .D1(tx_en ^ tx_er), .Q(rgmii_tx_ctl));

  // Forward the clock from the 90 degree copy, so the PHY sees its edges
  // in the middle of each nibble
  ODDRX1F clock_ddr (.SCLK(txc_clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));

endmodule
