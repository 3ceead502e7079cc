// ECP5 model checks
`timescale 1ps/1ps

module ecp5_models_tb;
  import check_pkg::*;

  // Board oscillators with their frequency offsets
  localparam real OSC_PERIOD  = 40000.0 / (1.0 + 30.0e-6);
  localparam real TCXO_PERIOD = 78125.0 / (1.0 - 20.0e-6);

  logic osc = 1'b0;
  logic tcxo = 1'b0;
  bit   osc_running = 1'b1;

  initial begin
    realtime next = 0.0;
    forever begin
      next = next + OSC_PERIOD / 2.0;
      #(next - $realtime);
      osc = osc_running ? ~osc : 1'b0;
    end
  end

  initial begin
    realtime next = 0.0;
    forever begin
      next = next + TCXO_PERIOD / 2.0;
      #(next - $realtime);
      tcxo = ~tcxo;
    end
  end

  // PLL A: core and SDRAM, with a 90 degree SDRAM copy
  logic core_clk, sdram_clk, sdram_late, pll_a_lock;

  EHXPLLL #(
    .CLKI_DIV(5), .CLKFB_DIV(24), .FEEDBK_PATH("CLKOP"),
    .CLKOP_DIV(5), .CLKOP_CPHASE(4), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(6), .CLKOS_CPHASE(5), .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(6), .CLKOS2_CPHASE(6), .CLKOS2_FPHASE(4)
  ) pll_a (
    .CLKI(osc), .CLKFB(core_clk), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(core_clk), .CLKOS(sdram_clk), .CLKOS2(sdram_late), .CLKOS3(),
    .LOCK(pll_a_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // PLL B: Ethernet transmit with its 90 degree pin clock
  logic eth_clk, eth_late, pll_b_lock;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
    .CLKOP_DIV(5), .CLKOP_CPHASE(4), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(5), .CLKOS_CPHASE(5), .CLKOS_FPHASE(2)
  ) pll_b (
    .CLKI(osc), .CLKFB(eth_clk), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(eth_clk), .CLKOS(eth_late), .CLKOS2(), .CLKOS3(),
    .LOCK(pll_b_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // PLL C: transmit clock from the TCXO, held in reset at first
  logic tx_clk, tx_unused, pll_c_lock;
  logic pll_c_reset = 1'b1;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(4), .FEEDBK_PATH("CLKOP"),
    .CLKOP_DIV(12), .CLKOP_CPHASE(11), .CLKOP_FPHASE(0),
    .CLKOS_DIV(12)
  ) pll_c (
    .CLKI(tcxo), .CLKFB(tx_clk), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(pll_c_reset),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(tx_clk), .CLKOS(tx_unused), .CLKOS2(), .CLKOS3(),
    .LOCK(pll_c_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  clock_meter osc_meter (.clk(osc));
  clock_meter core_meter (.clk(core_clk));
  clock_meter sdram_meter (.clk(sdram_clk));
  clock_meter late_meter (.clk(sdram_late));
  clock_meter eth_meter (.clk(eth_clk));
  clock_meter eth_late_meter (.clk(eth_late));
  clock_meter tx_meter (.clk(tx_clk));
  clock_meter tx_unused_meter (.clk(tx_unused));

  // Bit pattern shared by the DDR checks
  function automatic bit pattern(longint index);
    longint x = index * 64'h9E3779B97F4A7C15;
    return x[40] ^ x[17];
  endfunction

  // DDR capture path: a data source, a delay line and an input register
  localparam real BIT_CLOCK = 8334.0;
  logic ddr_clk = 1'b0;
  logic ddr_data = 1'b0;
  real  data_offset = 0.0;
  logic delay_loadn = 1'b1, delay_move = 1'b0, delay_direction = 1'b0;
  logic delayed_data, delay_flag;
  logic q0, q1;
  longint ddr_cycle = 0;

  initial begin
    forever begin
      #(BIT_CLOCK / 2.0);
      ddr_clk = ~ddr_clk;
      if (ddr_clk) ddr_cycle = ddr_cycle + 1;
    end
  end

  // Change the data a quarter cycle before each edge, plus the offset under test
  initial begin
    longint  bit_index = 0;
    realtime at;
    forever begin
      at = BIT_CLOCK * 1.75 + BIT_CLOCK / 2.0 * real'(bit_index) + data_offset;
      if (at > $realtime) #(at - $realtime);
      ddr_data = pattern(bit_index);
      bit_index = bit_index + 1;
    end
  end

  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) data_delay (
    .A(ddr_data), .LOADN(delay_loadn), .MOVE(delay_move), .DIRECTION(delay_direction),
    .Z(delayed_data), .CFLAG(delay_flag)
  );

  IDDRX1F capture (.D(delayed_data), .SCLK(ddr_clk), .RST(1'b0), .Q0(q0), .Q1(q1));

  // Second delay line for load and flag checks
  logic spare_loadn = 1'b1, spare_move = 1'b0, spare_direction = 1'b0;
  logic spare_in = 1'b0, spare_out, spare_flag;

  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(10)) spare_delay (
    .A(spare_in), .LOADN(spare_loadn), .MOVE(spare_move), .DIRECTION(spare_direction),
    .Z(spare_out), .CFLAG(spare_flag)
  );

  realtime spare_in_time, spare_out_time;
  always @(posedge spare_in) spare_in_time = $realtime;
  always @(posedge spare_out) spare_out_time = $realtime;

  // Delay line with a tap step of its own
  logic    wide_move = 1'b0, wide_out, wide_flag;
  realtime wide_out_time;

  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(10), .TAP_PS(30.0)) wide_delay (
    .A(spare_in), .LOADN(1'b1), .MOVE(wide_move), .DIRECTION(1'b0), .Z(wide_out), .CFLAG(wide_flag)
  );

  always @(posedge wide_out) wide_out_time = $realtime;

  // Output register pair
  logic oddr_d0 = 1'b0, oddr_d1 = 1'b0, oddr_q;
  longint oddr_index = 0;

  always @(posedge ddr_clk) begin
    oddr_d0 <= pattern(2 * oddr_index + 7);
    oddr_d1 <= pattern(2 * oddr_index + 8);
    oddr_index <= oddr_index + 1;
  end

  ODDRX1F send (.SCLK(ddr_clk), .RST(1'b0), .D0(oddr_d0), .D1(oddr_d1), .Q(oddr_q));

  // Clock gate and divider
  logic gate_enable = 1'b1, gated_clk, divided_clk;

  DCCA gate (.CLKI(ddr_clk), .CE(gate_enable), .CLKO(gated_clk));
  CLKDIVF #(.DIV("2.0")) divider (.CLKI(ddr_clk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(divided_clk));

  clock_meter gated_meter (.clk(gated_clk));
  clock_meter divided_meter (.clk(divided_clk));

  // Step a delay line by one tap
  task automatic move_delay(input bit down);
    delay_direction = down;
    #1000 delay_move = 1'b1;
    #1000 delay_move = 1'b0;
    #1000;
  endtask

  task automatic move_spare(input bit down);
    spare_direction = down;
    #1000 spare_move = 1'b1;
    #1000 spare_move = 1'b0;
    #1000;
  endtask

  // Count capture errors over a number of cycles, aligned and one bit late
  task automatic count_errors(input integer cycles, output integer aligned, output integer late);
    longint n;
    aligned = 0;
    late = 0;
    repeat (3) @(posedge ddr_clk);
    repeat (cycles) begin
      @(posedge ddr_clk);
      #1;
      n = 2 * ddr_cycle - 7;
      if (q0 != pattern(n) || q1 != pattern(n + 1)) aligned = aligned + 1;
      if (q0 != pattern(n - 1) || q1 != pattern(n)) late = late + 1;
    end
  endtask

  function automatic bit near(real value, real target, real tolerance);
    return value > target - tolerance && value < target + tolerance;
  endfunction

  task automatic wait_lock(ref logic lock, input realtime limit, output bit ok);
    realtime start = $realtime;
    while (!lock && $realtime - start < limit) #1000;
    ok = lock;
  endtask

  initial begin
    bit ok;
    integer aligned, late, worst, clean_early, clean_late, errors;
    realtime start;
    longint rises_before;

    $display("ECP5 model checks");

    // Lock and frequencies
    wait_lock(pll_a_lock, 50.0e6, ok);
    check(ok, "pll_a_lock", $sformatf("at %0.1f us", $realtime / 1.0e6));
    wait_lock(pll_b_lock, 50.0e6, ok);
    check(ok, "pll_b_lock");
    check(!pll_c_lock && tx_meter.rises == 0, "pll_c_held_in_reset");
    pll_c_reset = 1'b0;
    osc_meter.restart();
    core_meter.restart();
    sdram_meter.restart();
    eth_meter.restart();
    tx_meter.restart();
    #20.0e6;
    check(near(core_meter.average_period(), OSC_PERIOD * 5.0 / 24.0, 0.01), "pll_a_clkop_period",
          $sformatf("%0.4f ps", core_meter.average_period()));
    check(near(sdram_meter.average_period(), OSC_PERIOD / 4.0, 0.01), "pll_a_clkos_period",
          $sformatf("%0.4f ps", sdram_meter.average_period()));
    check(near(eth_meter.average_period(), OSC_PERIOD / 5.0, 0.01), "pll_b_clkop_period",
          $sformatf("%0.4f ps", eth_meter.average_period()));
    check(near(tx_meter.average_period(), TCXO_PERIOD / 4.0, 0.01), "pll_c_clkop_period",
          $sformatf("%0.4f ps", tx_meter.average_period()));
    check(pll_c_lock, "pll_c_lock_after_reset");
    check(tx_unused_meter.rises == 0, "pll_disabled_output_low");
    check(near(core_meter.shortest_high, OSC_PERIOD * 5.0 / 48.0, 1.5) &&
          near(core_meter.shortest_low, OSC_PERIOD * 5.0 / 48.0, 1.5), "pll_a_clkop_duty");

    // Phase relations
    aligned = 0;
    repeat (10) begin
      @(posedge osc);
      #100;
      if (near(osc_meter.last_rise - core_meter.last_rise, 0.0, 1.5)) aligned = aligned + 1;
    end
    check(aligned == 2, "pll_a_clkop_aligned_to_reference", $sformatf("%0d of 10 input edges", aligned));
    @(posedge sdram_late);
    #10;
    check(near(late_meter.last_rise - sdram_meter.last_rise, 2500.0, 2.0), "pll_a_clkos2_90_degrees",
          $sformatf("%0.1f ps", late_meter.last_rise - sdram_meter.last_rise));
    @(posedge eth_late);
    #10;
    check(near(eth_late_meter.last_rise - eth_meter.last_rise, 2000.0, 2.0), "pll_b_clkos_90_degrees",
          $sformatf("%0.1f ps", eth_late_meter.last_rise - eth_meter.last_rise));

    // Lock loss and recovery
    osc_running = 1'b0;
    start = $realtime;
    rises_before = core_meter.rises;
    while (pll_a_lock && $realtime - start < 1.0e6) #1000;
    check(!pll_a_lock && $realtime - start < 1.0e6, "pll_lock_drops_when_input_stops",
          $sformatf("after %0.0f ns", ($realtime - start) / 1000.0));
    #2.0e6;
    check(core_meter.rises > rises_before + 100, "pll_output_runs_on_without_input");
    osc_running = 1'b1;
    start = $realtime;
    wait_lock(pll_a_lock, 50.0e6, ok);
    check(ok, "pll_relock", $sformatf("after %0.1f us", ($realtime - start) / 1.0e6));
    core_meter.restart();
    #10.0e6;
    check(near(core_meter.average_period(), OSC_PERIOD * 5.0 / 24.0, 0.05) &&
          core_meter.shortest_high > OSC_PERIOD * 5.0 / 48.0 - 2.0, "pll_relock_period",
          $sformatf("%0.4f ps", core_meter.average_period()));

    // Input register order with a centred eye
    count_errors(2000, aligned, late);
    check(aligned == 0, "iddr_q0_rising_q1_falling", $sformatf("%0d errors in 2000 cycles", aligned));
    check(capture.violations == 0, "iddr_no_violation_in_centred_eye");

    // Input register inside the eye edge
    data_offset = BIT_CLOCK / 4.0 - 40.0;
    count_errors(2000, aligned, late);
    check(aligned > 200 && late > 200 && capture.violations > 0, "iddr_corrupts_inside_window",
          $sformatf("%0d and %0d errors, %0d violations", aligned, late, capture.violations));
    data_offset = 0.0;

    // Delay line steps
    spare_in = 1'b1;
    #5000;
    check(spare_out_time - spare_in_time == 250.0, "delayf_load_value",
          $sformatf("%0.0f ps", spare_out_time - spare_in_time));
    spare_in = 1'b0;
    repeat (117) move_spare(1'b0);
    check(spare_flag, "delayf_cflag_at_top");
    move_spare(1'b0);
    spare_in = 1'b1;
    #5000;
    check(spare_out_time - spare_in_time == 3175.0, "delayf_saturates_at_127",
          $sformatf("%0.0f ps", spare_out_time - spare_in_time));
    spare_in = 1'b0;
    move_spare(1'b1);
    spare_in = 1'b1;
    #5000;
    check(!spare_flag && spare_out_time - spare_in_time == 3150.0, "delayf_steps_down_from_top",
          $sformatf("%0.0f ps", spare_out_time - spare_in_time));
    spare_in = 1'b0;
    spare_loadn = 1'b0;
    #1000 spare_loadn = 1'b1;
    repeat (10) move_spare(1'b1);
    check(spare_flag, "delayf_cflag_at_bottom");
    spare_in = 1'b1;
    #5000;
    check(spare_out_time == spare_in_time, "delayf_zero_taps");
    spare_in = 1'b0;

    // Tap step set by instance
    #1000 spare_in = 1'b1;
    #5000;
    check(wide_out_time - spare_in_time == 300.0, "delayf_tap_step_parameter",
          $sformatf("%0.0f ps for 10 taps of 30 ps", wide_out_time - spare_in_time));
    spare_in = 1'b0;
    #1000 wide_move = 1'b1;
    #1000 wide_move = 1'b0;
    #1000 spare_in = 1'b1;
    #5000;
    check(wide_out_time - spare_in_time == 330.0, "delayf_tap_step_parameter_after_a_step",
          $sformatf("%0.0f ps for 11 taps of 30 ps", wide_out_time - spare_in_time));
    spare_in = 1'b0;

    // Sweep the capture delay across the eye
    worst = 0;
    clean_early = 0;
    clean_late = 0;
    errors = 0;
    for (integer tap = 0; tap < 128; tap = tap + 1) begin
      count_errors(200, aligned, late);
      if (tap < 70 && aligned == 0) clean_early = clean_early + 1;
      if (tap > 96 && late == 0) clean_late = clean_late + 1;
      if (tap >= 76 && tap <= 90 && aligned > 0 && late > 0) errors = errors + 1;
      move_delay(1'b0);
    end
    check(clean_early == 70 && clean_late == 31, "delayf_eye_open_away_from_edge",
          $sformatf("%0d of 70 early and %0d of 31 late taps clean", clean_early, clean_late));
    check(errors >= 6, "delayf_eye_closed_at_edge", $sformatf("%0d taps with errors", errors));
    check(delay_flag, "delayf_cflag_after_sweep");

    // Output register order
    errors = 0;
    repeat (4) @(posedge ddr_clk);
    repeat (500) begin
      longint n;
      @(posedge ddr_clk);
      #1;
      n = oddr_index - 2;
      #(BIT_CLOCK / 4.0 - 1.0);
      if (oddr_q != pattern(2 * n + 7)) errors = errors + 1;
      #(BIT_CLOCK / 2.0);
      if (oddr_q != pattern(2 * n + 8)) errors = errors + 1;
    end
    check(errors == 0, "oddr_d0_high_d1_low", $sformatf("%0d errors", errors));

    // Clock gate keeps whole pulses
    gated_meter.restart();
    divided_meter.restart();
    repeat (50) begin
      @(posedge ddr_clk);
      #(BIT_CLOCK / 4.0) gate_enable = ~gate_enable;
      #(BIT_CLOCK / 2.0) gate_enable = ~gate_enable;
      #(BIT_CLOCK / 8.0) gate_enable = $urandom_range(0, 1);
    end
    gate_enable = 1'b1;
    repeat (4) @(posedge ddr_clk);
    check(gated_meter.shortest_high > BIT_CLOCK / 2.0 - 1.0, "dcca_no_short_pulse",
          $sformatf("%0.0f ps", gated_meter.shortest_high));
    check(near(divided_meter.average_period(), 2.0 * BIT_CLOCK, 0.5), "clkdivf_divides_by_2");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
