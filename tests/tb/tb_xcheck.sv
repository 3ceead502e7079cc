// Four-state reset check
`timescale 1ps/1ps

module tb_xcheck;

  // Clocks and quiet inputs
  reg osc_25m = 1'b0;
  reg tcxo_12m8 = 1'b0;
  reg link_clk = 1'b0;
  reg rgmii_rxc = 1'b0;

  always #20000 osc_25m = ~osc_25m;
  always #39063 tcxo_12m8 = ~tcxo_12m8;
  always #4167 link_clk = ~link_clk;
  always #4000 rgmii_rxc = ~rgmii_rxc;

  wire        sample_clk, ping_sync, sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n;
  wire        sdram_we_n, rgmii_txc, rgmii_tx_ctl, mdc, phy_reset_n;
  wire [1:0]  sdram_ba;
  wire [12:0] sdram_a;
  wire [3:0]  sdram_dqm, rgmii_txd;
  wire [31:0] sdram_dq;
  wire        mdio;
  wire [15:0] proj_a, proj_b;

  pullup (mdio);

  sonar_top dut (
    .osc_25m(osc_25m), .tcxo_12m8(tcxo_12m8), .link_clk(link_clk), .link_data(8'h00),
    .sample_clk(sample_clk), .ping_sync(ping_sync),
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
    .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
    .sdram_ba(sdram_ba), .sdram_a(sdram_a), .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq),
    .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
    .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(1'b0), .rgmii_rxd(4'h0),
    .mdc(mdc), .mdio(mdio), .phy_reset_n(phy_reset_n), .proj_a(proj_a), .proj_b(proj_b)
  );

  integer passed = 0;
  integer failed = 0;

  task check_known(input [1023:0] name, input unknown);
    begin
      if (unknown) begin
        failed = failed + 1;
        $display("FAIL %0s_known_after_reset", name);
      end else begin
        passed = passed + 1;
        $display("PASS %0s_known_after_reset", name);
      end
    end
  endtask

  // Let every PLL lock and every reset release, then look at the control outputs
  initial begin
    $display("Four-state reset check");
    #(200.0e6);
    check_known("proj_a", ^proj_a === 1'bx);
    check_known("proj_b", ^proj_b === 1'bx);
    check_known("sample_clk", ^sample_clk === 1'bx);
    check_known("ping_sync", ^ping_sync === 1'bx);
    check_known("sdram_command", ^{sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} === 1'bx);
    check_known("sdram_address", ^{sdram_ba, sdram_a, sdram_dqm} === 1'bx);
    check_known("sdram_clk", ^sdram_clk === 1'bx);
    check_known("rgmii_tx", ^{rgmii_txc, rgmii_tx_ctl, rgmii_txd} === 1'bx);
    check_known("phy_management", ^{mdc, phy_reset_n} === 1'bx);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
