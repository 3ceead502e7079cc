// Forwarded SDRAM clock spans
`timescale 1ps/1ps

module clock_pairs;
  import check_pkg::*;

  logic osc, core_pll, sdram_pll, pin_pll, pin_clk, sdram_clk;

  // Copy the oscillator and PLL A settings of the top-level testbench
  oscillator #(.NAME("25 MHz oscillator"), .PERIOD_PS(40000.0), .PPM(30.0), .PPM_PLUSARG("osc_ppm"))
    system_oscillator (.hold(1'b0), .clk(osc));

  EHXPLLL #(
    .CLKI_DIV(5), .CLKFB_DIV(24), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(4), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(6), .CLKOS_CPHASE(5), .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(6), .CLKOS2_CPHASE(9), .CLKOS2_FPHASE(6),
    .CLKOS3_ENABLE("DISABLED"), .CLKOS3_DIV(6)
  ) pll_a (
    .CLKI(osc), .CLKFB(core_pll), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(core_pll), .CLKOS(sdram_pll), .CLKOS2(pin_pll), .CLKOS3(),
    .LOCK(), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  DCCA pin_buffer (.CLKI(pin_pll), .CE(1'b1), .CLKO(pin_clk));
  ODDRX1F clock_register (.SCLK(pin_clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sdram_clk));

  // Count two-cycle spans at the SDRAM clock pin, and list those under tRP
  realtime last = -1.0e12;
  realtime before_last = -1.0e12;
  longint  edges = 0;
  longint  short_spans = 0;
  longint  spans [longint];
  real     stop_us = 82000.0;
  real     trp_ps = 20000.0;

  initial void'($value$plusargs("stop_us=%f", stop_us));

  always @(posedge sdram_clk) begin
    realtime now;
    longint  span;
    now = $realtime;
    span = longint'(now - before_last);
    edges = edges + 1;

    if (edges > 3) begin
      spans[span] = spans.exists(span) ? spans[span] + 1 : 1;
      if (now - before_last < trp_ps - 1.0) begin
        short_spans = short_spans + 1;
        note($sformatf("span of %0d ps ending at %0.6f us", span, now / 1.0e6));
      end
    end
    before_last = last;
    last = now;

    if (now > stop_us * 1.0e6) begin
      note($sformatf("%0d edges, %0d two-cycle spans under %0.0f ps", edges, short_spans, trp_ps - 1.0));
      foreach (spans[k]) note($sformatf("span %0d ps: %0d", k, spans[k]));
      $finish;
    end
  end

endmodule
