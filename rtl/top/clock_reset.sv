// Clocks and resets
module clock_reset #(
  parameter int CORE_COPIES  = 1,
  parameter int SDRAM_COPIES = 1,
  parameter int SDRAM_LOCAL  = 0
) (
  input  logic       osc_25m,
  input  logic       tcxo_12m8,
  input  logic       link_clk,
  input  logic       eth_rx_clk,
  input  logic [4:0] domain_reset,
  input  logic       link_clock_absent,

  output logic       core_clk,
  output logic       sdram_clk,
  output logic       sdram_pin_clk,
  output logic       eth_tx_clk,
  output logic       eth_txc_clk,
  output logic       tx_clk,

  output logic       link_reset,
  output logic [CORE_COPIES-1:0]  core_reset,
  output logic [SDRAM_COPIES-1:0] sdram_reset,
  output logic       eth_rx_reset,
  output logic       eth_tx_reset,
  output logic       tx_reset,

  output logic [2:0] pll_locked
);

  logic lock_a, lock_b, lock_c;
  logic core_pll, sdram_pll, sdram_pin_pll, eth_tx_pll, eth_txc_pll, tx_pll;

  // PLL A: 25 MHz to core 120 MHz and SDRAM 100 MHz, VCO 600 MHz
  // CLKOS2 lags CLKOS by 4.75 VCO periods (7.92 ns), which places the SDRAM
  // read window over the controller edge four cycles after a READ both in a
  // zero-delay simulation and with the board delays of doc/sdram.rst.
  (* BEL = "X1/Y4/EHXPLL_UL" *)
  EHXPLLL #(
    .CLKI_DIV(5), .CLKFB_DIV(24), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(4), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(6), .CLKOS_CPHASE(5), .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(6), .CLKOS2_CPHASE(9), .CLKOS2_FPHASE(6),
    .CLKOS3_ENABLE("DISABLED"), .CLKOS3_DIV(6),
    .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"), .DPHASE_SOURCE("DISABLED")
  ) pll_a (
    .CLKI(osc_25m), .CLKFB(core_pll), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(core_pll), .CLKOS(sdram_pll), .CLKOS2(sdram_pin_pll), .CLKOS3(),
    .LOCK(lock_a), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // PLL B: 25 MHz to Ethernet transmit 125 MHz and its pin copy, VCO 500 MHz
  // No pin reaches both PLL A and PLL B directly, so this reference comes
  // over general routing. A DCCA in its path was tried and left the PLL
  // input unrouted in nextpnr 0.11 without a warning.
  (* BEL = "X2/Y94/EHXPLL_LL" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(4), .CLKOP_CPHASE(3), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(4), .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("DISABLED"), .CLKOS2_DIV(4),
    .CLKOS3_ENABLE("DISABLED"), .CLKOS3_DIV(4),
    .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"), .DPHASE_SOURCE("DISABLED")
  ) pll_b (
    .CLKI(osc_25m), .CLKFB(eth_tx_pll), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(eth_tx_pll), .CLKOS(eth_txc_pll), .CLKOS2(), .CLKOS3(),
    .LOCK(lock_b), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // PLL C: 12.8 MHz TCXO to transmit 51.2 MHz, VCO 614.4 MHz
  (* BEL = "X125/Y4/EHXPLL_UR" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(4), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(12), .CLKOP_CPHASE(11), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("DISABLED"), .CLKOS_DIV(12),
    .CLKOS2_ENABLE("DISABLED"), .CLKOS2_DIV(12),
    .CLKOS3_ENABLE("DISABLED"), .CLKOS3_DIV(12),
    .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"), .DPHASE_SOURCE("DISABLED")
  ) pll_c (
    .CLKI(tcxo_12m8), .CLKFB(tx_pll), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(tx_pll), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(lock_c), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  assign pll_locked = {lock_c, lock_b, lock_a};

  // Global lines
  // Only global lines 0 to 7 reach logic inputs and the block RAM and
  // multiplier clocks, and nextpnr hands out the lowest free line to each
  // buffer in the order of its cell table, skipping without an error a
  // buffer that needs one of 0 to 7 when none is left. The six buffers here
  // and the two pin clocks that nextpnr promotes itself take exactly those
  // eight lines. The two pin-only clocks leave here unbuffered and take their
  // buffers in sonar_top, under names that sort first in the netlist, so
  // they come last in that order and take lines 8 and 9.
  DCCA global_h_eth_tx    (.CLKI(eth_tx_pll),    .CE(1'b1), .CLKO(eth_tx_clk));
  DCCA global_g_tx        (.CLKI(tx_pll),        .CE(1'b1), .CLKO(tx_clk));
  DCCA global_d_sdram     (.CLKI(sdram_pll),     .CE(1'b1), .CLKO(sdram_clk));
  DCCA global_c_core      (.CLKI(core_pll),      .CE(1'b1), .CLKO(core_clk));

  assign sdram_pin_clk = sdram_pin_pll;
  assign eth_txc_clk   = eth_txc_pll;

  // Watch the PHY receive clock from the core clock
  // The divider has no reset, so it keeps running while eth_rx is held in
  // reset, and its initial value keeps a four-state simulation known.
  logic [3:0] rx_divider = '0;
  logic       monitor_reset;
  logic       rx_toggle_seen;
  logic       rx_toggle_last;
  logic [5:0] rx_silence;
  logic [7:0] rx_edges;
  logic       rx_clock_absent = 1'b1;

  always_ff @(posedge eth_rx_clk) rx_divider <= rx_divider + 1'b1;

  reset_sync monitor_reset_sync (.clk(core_clk), .reset_in(!lock_a), .reset_out(monitor_reset));

  sync_bits #(.WIDTH(1)) rx_toggle_sync (
    .clk(core_clk), .reset(monitor_reset), .d(rx_divider[3]), .q(rx_toggle_seen)
  );

  // Call the clock absent after 64 core cycles without an edge, and present
  // again after 128 edges (1,024 receive cycles)
  always_ff @(posedge core_clk or posedge monitor_reset) begin
    if (monitor_reset) begin
      rx_toggle_last  <= 1'b0;
      rx_silence      <= '0;
      rx_edges        <= '0;
      rx_clock_absent <= 1'b1;
    end else begin
      rx_toggle_last <= rx_toggle_seen;
      if (rx_toggle_seen != rx_toggle_last) begin
        rx_silence <= '0;
        if (rx_edges != 8'd255) rx_edges <= rx_edges + 1'b1;
        if (rx_edges >= 8'd127) rx_clock_absent <= 1'b0;
      end else if (rx_silence == 6'd63) begin
        rx_edges        <= '0;
        rx_clock_absent <= 1'b1;
      end else begin
        rx_silence <= rx_silence + 1'b1;
      end
    end
  end

  // Stretch a core reset request on a register outside the core reset. The
  // request bit lives in the register file, which that reset clears, so
  // taking it straight into the synchronizer would close an asynchronous loop
  // whose pulse width is set by routing.
  logic [3:0] core_request_count;
  logic       core_request_hold;

  always_ff @(posedge core_clk or posedge monitor_reset) begin
    if (monitor_reset) begin
      core_request_count <= '0;
      core_request_hold  <= 1'b0;
    end else begin
      if (domain_reset[1])                core_request_count <= '1;
      else if (core_request_count != '0)  core_request_count <= core_request_count - 1'b1;
      core_request_hold <= domain_reset[1] || core_request_count != '0;
    end
  end

  // Assert each domain reset at once and release it on its own clock
  reset_sync link_reset_sync (
    .clk(link_clk), .reset_in(domain_reset[0] | link_clock_absent), .reset_out(link_reset)
  );
  logic core_reset_local, core_reset_global;
  logic [1:0] sdram_reset_local;
  logic sdram_reset_global;

  reset_sync core_reset_sync (
    .clk(core_clk), .reset_in(!lock_a | core_request_hold), .reset_out(core_reset_local)
  );
  reset_sync #(.COPIES(2)) sdram_reset_sync (
    .clk(sdram_clk), .reset_in(!lock_a | domain_reset[2]), .reset_out(sdram_reset_local)
  );

  // Carry the core and sdram resets on global lines
  // A fabric copy with a thousand loads spread over the die was routed for
  // over 8 ns, while a global line reaches every LSR input at one delay.
  // The SDRAM pin registers keep a fabric copy, because the global lines do
  // not reach the I/O cells' LSR inputs.
  DCCA global_f_sdram_reset (.CLKI(sdram_reset_local[0]), .CE(1'b1), .CLKO(sdram_reset_global));
  DCCA global_e_core_reset  (.CLKI(core_reset_local),     .CE(1'b1), .CLKO(core_reset_global));

  always_comb begin
    core_reset  = {CORE_COPIES{core_reset_global}};
    sdram_reset = {SDRAM_COPIES{sdram_reset_global}};
    sdram_reset[SDRAM_LOCAL] = sdram_reset_local[1];
  end

  reset_sync eth_rx_reset_sync (
    .clk(eth_rx_clk), .reset_in(rx_clock_absent | domain_reset[3]), .reset_out(eth_rx_reset)
  );
  reset_sync eth_tx_reset_sync (
    .clk(eth_tx_clk), .reset_in(!lock_b | domain_reset[3]), .reset_out(eth_tx_reset)
  );
  reset_sync tx_reset_sync (
    .clk(tx_clk), .reset_in(!lock_c | domain_reset[4]), .reset_out(tx_reset)
  );

endmodule
