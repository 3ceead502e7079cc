// Gate-level smoke testbench
`timescale 1ps/1ps

module tb_gate;
  import check_pkg::*;
  import sonar_pkg::*;

  // Oscillators, 25 MHz at +30 ppm and the 12.8 MHz TCXO at -20 ppm
  logic osc_25m, tcxo_12m8;

  oscillator #(.NAME("25 MHz oscillator"), .PERIOD_PS(40000.0), .PPM(30.0), .PPM_PLUSARG("osc_ppm"))
    system_oscillator (.hold(1'b0), .clk(osc_25m));

  oscillator #(.NAME("12.8 MHz TCXO"), .PERIOD_PS(78125.0), .PPM(-20.0), .PPM_PLUSARG("tcxo_ppm"),
               .PHASE_PS(3100.0))
    tcxo (.hold(1'b0), .clk(tcxo_12m8));

  // Pins
  logic        link_clk;
  logic [7:0]  link_data;
  logic        sample_clk, ping_sync;
  logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;
  logic        rgmii_txc, rgmii_tx_ctl, rgmii_rxc, rgmii_rx_ctl;
  logic [3:0]  rgmii_txd, rgmii_rxd;
  logic        mdc, phy_reset_n;
  wire         mdio;
  logic [15:0] proj_a, proj_b;

  pullup (mdio);

  // Synthesized netlist, which carries its parameters, or for the reference
  // run the RTL with the same values as the netlist's synthesis
`ifdef RTL_REFERENCE
  sonar_top #(.COOLED_AT_CONFIGURATION(1'b1), .TRAINING_FRAMES_PER_TAP(4)) dut (
`else
  sonar_top dut (
`endif
    .osc_25m(osc_25m), .tcxo_12m8(tcxo_12m8),
    .link_clk(link_clk), .link_data(link_data), .sample_clk(sample_clk), .ping_sync(ping_sync),
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
    .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
    .sdram_ba(sdram_ba), .sdram_a(sdram_a), .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq),
    .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
    .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd),
    .mdc(mdc), .mdio(mdio), .phy_reset_n(phy_reset_n),
    .proj_a(proj_a), .proj_b(proj_b)
  );

  // Board, PHY, SDRAM and projector monitor
  board_model board (
    .sample_clk(sample_clk), .ping_sync(ping_sync), .link_clk(link_clk), .link_data(link_data)
  );

  phy_model phy (
    .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd),
    .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd)
  );

  sdram_model sdram (
    .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n),
    .cas_n(sdram_cas_n), .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm),
    .dq(sdram_dq)
  );

  projector_monitor projectors (.proj_a(proj_a), .proj_b(proj_b));

  // Report simulated time, so the runner can work out the speed
  initial begin
    integer heartbeat_us;
    if (!$value$plusargs("heartbeat_us=%d", heartbeat_us)) heartbeat_us = 100;
    forever begin
      #(1.0e6 * heartbeat_us);
      $display("     sim %0d us", integer'($realtime / 1.0e6));
      $fflush();
    end
  end

  // Count the valid fans in SDRAM, since the beam stream inside the netlist
  // cannot be probed; the host script waits on this count
  localparam logic [31:0] FAN_MAGIC = 32'h314E4146;
  integer fans_closed = 0;

  function automatic logic [31:0] header_word(integer index, integer word);
    return sdram.memory[sdram.word_location(FAN_HEADER_BASE_WORD + 24'(index * 8 + word))];
  endfunction

  function automatic integer valid_fans();
    integer count = 0;
    for (integer index = 0; index < 16; index++)
      if (header_word(index, 0) == FAN_MAGIC && header_word(index, 4) & 32'h10000) count++;
    return count;
  endfunction

  initial begin
    forever begin
      #(10.0e6);
      if (valid_fans() != fans_closed) begin
        fans_closed = valid_fans();
        phy.pings_seen = fans_closed;
        note($sformatf("sdram: %0d valid fans at %0.1f us", fans_closed, $realtime / 1.0e6));
      end
    end
  end

  // Preload table slots through the SDRAM backdoor
  task automatic preload_tables();
    string  path;
    integer words;
    for (integer slot = 0; slot < 4; slot++) begin
      if ($value$plusargs($sformatf("table%0d=%%s", slot), path)) begin
        sdram.load_file(SLOT_BASE_WORD + 24'(slot) * SLOT_STRIDE_WORD, path, words);
        check(words > 0, $sformatf("sdram_preload_slot_%0d", slot), $sformatf("%0d words", words));
      end
    end
  endtask

  // Dump every fan with a header from the SDRAM backdoor
  task automatic dump_fans(input string out_dir);
    integer fans = 0;
    for (integer index = 0; index < 16; index++) begin
      if (header_word(index, 0) == FAN_MAGIC) begin
        fans = fans + 1;
        sdram.dump_file(FAN_HEADER_BASE_WORD + 24'(index * 8), 8,
                        $sformatf("%s/dut_fan_header_%0d.bin", out_dir, header_word(index, 1)));
        sdram.dump_file(FAN_BASE_WORD + 24'(index) * FAN_STRIDE_WORD,
                        integer'(header_word(index, 4) & 32'hFFFF) * integer'(header_word(index, 3) >> 16) / 2,
                        $sformatf("%s/dut_fan_%0d.bin", out_dir, header_word(index, 1)));
      end
    end
    note($sformatf("sdram: %0d fans dumped", fans));
  endtask

  initial begin
    string   path, out_dir;
    integer  fans_expected, timeout_us, tail_us;
    realtime started;

    $display("Gate-level testbench");
    if (!$value$plusargs("out=%s", out_dir)) out_dir = ".";
    if (!$value$plusargs("fans=%d", fans_expected)) fans_expected = 1;
    if (!$value$plusargs("timeout_us=%d", timeout_us)) timeout_us = 20000;
    if (!$value$plusargs("tail_us=%d", tail_us)) tail_us = 100;

    // Wait for the controller to finish its power-up sequence, then preload
    wait (sdram.mode_set);
    note($sformatf("sdram initialized at %0.1f us", $realtime / 1.0e6));
    preload_tables();

    // Configure over the network and run the script, which waits for the fans
    started = $realtime;
    if ($value$plusargs("phy_script=%s", path)) begin
      fork
        phy.run_script(path);
      join_none
    end else begin
      check(1'b0, "host_script_given");
    end
    while (!phy.script_done && $realtime - started < 1.0e6 * timeout_us)
      #(10.0e6);
    check(phy.script_done, "host_script_finished", $sformatf("at %0.1f us", $realtime / 1.0e6));
    check(fans_closed >= fans_expected, "fans_closed",
          $sformatf("%0d of %0d valid fans in SDRAM", fans_closed, fans_expected));
    #(1.0e6 * tail_us);

    // End of run checks
    dump_fans(out_dir);
    board.report();
    phy.report();
    sdram.report(1'b1);
    projectors.report();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
