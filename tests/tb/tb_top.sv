// Top-level testbench
`timescale 1ps/1ps

`ifndef BEAM_PATH
`define BEAM_PATH dut.beam
`endif

module tb_top #(
  // The short run starts the duty limiter cooled and trains each tap on 4
  // frames, to save 31 ms and 1 ms of simulated time. The full run keeps
  // the production values.
  parameter bit SHORT_RUN = 1'b1
);
  import check_pkg::*;
  import sonar_pkg::*;

  // Oscillators, +30 ppm and -20 ppm unless +osc_ppm and +tcxo_ppm say
  // otherwise. The TCXO stops for +tcxo_stop_length_us at +tcxo_stop_us or
  // when the host script asks, which makes PLL C lose lock. The 25 MHz
  // oscillator stops when the host script asks, for as long as it says,
  // which makes PLL A and PLL B lose lock.
  integer tcxo_stop_us = -1;
  integer tcxo_stop_length_us = 20;
  bit     tcxo_held = 1'b0;
  bit     osc_held = 1'b0;
  logic   osc_25m, tcxo_12m8;

  initial begin
    if ($value$plusargs("tcxo_stop_us=%d", tcxo_stop_us)) ;
    if ($value$plusargs("tcxo_stop_length_us=%d", tcxo_stop_length_us)) ;
  end

  oscillator #(.NAME("25 MHz oscillator"), .PERIOD_PS(40000.0), .PPM(30.0), .PPM_PLUSARG("osc_ppm"))
    system_oscillator (.hold(osc_held), .clk(osc_25m));

  oscillator #(.NAME("12.8 MHz TCXO"), .PERIOD_PS(78125.0), .PPM(-20.0), .PPM_PLUSARG("tcxo_ppm"),
               .PHASE_PS(3100.0))
    tcxo (.hold(tcxo_held), .clk(tcxo_12m8));

  // Stop the TCXO for a while
  task automatic hold_tcxo();
    tcxo_held = 1'b1;
    note($sformatf("tcxo: stopped at %0.1f us for %0d us", $realtime / 1.0e6, tcxo_stop_length_us));
    #(1.0e6 * tcxo_stop_length_us);
    tcxo_held = 1'b0;
  endtask

  initial begin
    #1;
    if (tcxo_stop_us >= 0) begin
      #(1.0e6 * tcxo_stop_us);
      hold_tcxo();
    end
  end

  initial begin
    integer requests = 0;
    forever begin
      wait (phy.tcxo_stop_requests > requests);
      requests = phy.tcxo_stop_requests;
      hold_tcxo();
    end
  end

  // Stop the 25 MHz oscillator when the host script asks, and see PLL A lose lock
  initial begin
    integer requests = 0;
    bit     lock_lost;
    forever begin
      wait (phy.osc_stop_requests > requests);
      requests = phy.osc_stop_requests;
      osc_held = 1'b1;
      lock_lost = 1'b0;
      note($sformatf("25 MHz oscillator: stopped at %0.1f us for %0d us", $realtime / 1.0e6,
                     phy.osc_stop_length_us));
      repeat (10 * phy.osc_stop_length_us) begin
        #(100000);
        if (!dut.pll_locked[0]) lock_lost = 1'b1;
      end
      osc_held = 1'b0;
      check(lock_lost, $sformatf("osc_stop_%0d_pll_a_lock_lost", requests),
            $sformatf("oscillator released at %0.1f us", $realtime / 1.0e6));
    end
  end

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

  sonar_top #(
    .COOLED_AT_CONFIGURATION(SHORT_RUN),
    .TRAINING_FRAMES_PER_TAP(SHORT_RUN ? 4 : 16),
    .IDENTITY_FILE("tests/cases/identity_tb.hex")
  ) dut (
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

  // Report simulated time, so the runner can work out the speed
  initial begin
    integer heartbeat_us;
    if (!$value$plusargs("heartbeat_us=%d", heartbeat_us)) heartbeat_us = 500;
    forever begin
      #(1.0e6 * heartbeat_us);
      $display("     sim %0d us", integer'($realtime / 1.0e6));
      $fflush();
    end
  end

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

  // Fan writer's sdram side taking the first start entry of a ping, in the
  // writer's own state and entry names
  wire fan_ping_start = dut.fans.state == dut.fans.TAKE && dut.fans.head_valid && !dut.fans.discard &&
                        dut.fans.head_type == dut.fans.ENTRY_START_A;

  // Domain reset tests and the port checks of every crossing FIFO
  domain_resets resets ();

  // Fan writer held off the SDRAM for +fan_stall_length_us from
  // +fan_stall_us into ping +fan_stall_ping, and the bin FIFO room checks
  fan_stall stall ();

  // Receive delay cells against the words that the host script names
  rx_delay_cells delay_cells ();

  // Restart load placed against an sdram reset
  restart_watch restart ();

  // Marks, ping starts and CONTROL writes for the aimed resets
  reset_aim aiming ();

  // sdram resets aimed at the tail of a fan, from its header writes
  fan_tail tail ();

  // Core resets aimed at a bin in the fan writer, from its writes in earlier pings
  core_bins bin_resets ();

`ifdef RATE_MONITOR
  rate_monitor rates ();
`endif

  bind async_fifo fifo_port_check reset_ports (.*);

  // Ethernet receive port around a reset of the Ethernet domains alone
  integer rx_reset_cycles = 0;
  integer rx_frame_cycles_in_reset = 0;
  integer rx_accepted_in_reset = 0;
  integer rx_releases = 0;
  integer rx_frame_at_release = 0;
  logic   rx_reset_before = 1'b1;

  always @(posedge rgmii_rxc) begin
    if (dut.eth_rx_reset) begin
      rx_reset_cycles = rx_reset_cycles + 1;
      if (rgmii_rx_ctl) rx_frame_cycles_in_reset = rx_frame_cycles_in_reset + 1;
      if (dut.host.rx_push_valid || dut.host.rx_descriptor_push)
        rx_accepted_in_reset = rx_accepted_in_reset + 1;
    end else if (rx_reset_before) begin
      rx_releases = rx_releases + 1;
      if (rgmii_rx_ctl) rx_frame_at_release = rx_frame_at_release + 1;
    end
    rx_reset_before = dut.eth_rx_reset;
  end

  always @(dut.eth_rx_reset) phy.dut_rx_reset = dut.eth_rx_reset;
  always @(pings_ended) phy.pings_seen = pings_ended;

  // Beam stream probe, written per ping in the model's layout
  string   out_dir = ".";
  integer  beam_file = 0;
  integer  beam_order_errors = 0;
  integer  pings_ended = 0;
  integer  beams_seen = 0;
  integer  beam_pings = 0;
  bit      beams_by_order = 1'b0;
  logic [8:0]  expected_beam = '0;
  logic [15:0] expected_sample = '0;

  // Name the files by ping start rather than ping number when resets can
  // restart the numbers
  initial beams_by_order = $test$plusargs("beams_by_order");

  always @(posedge `BEAM_PATH.core_clk) begin
    if (`BEAM_PATH.beam_ping_start) begin
      if (beam_file != 0) $fclose(beam_file);
      if (beams_by_order)
        beam_file = $fopen($sformatf("%s/dut_ping_%0d.bin", out_dir, beam_pings), "wb");
      else
        beam_file = $fopen($sformatf("%s/dut_beams_%0d.bin", out_dir,
                                     `BEAM_PATH.beam_desc.ping_number), "wb");
      beam_pings = beam_pings + 1;
      expected_beam = '0;
      expected_sample = '0;
    end
    if (`BEAM_PATH.beam_valid) begin
      logic [31:0] i_word, q_word;
      if (`BEAM_PATH.beam_index != expected_beam || `BEAM_PATH.beam_sample != expected_sample)
        beam_order_errors = beam_order_errors + 1;
      i_word = 32'(signed'(`BEAM_PATH.beam_i));
      q_word = 32'(signed'(`BEAM_PATH.beam_q));
      if (beam_file != 0)
        $fwrite(beam_file, "%c%c%c%c%c%c%c%c", i_word[7:0], i_word[15:8], i_word[23:16], i_word[31:24],
                q_word[7:0], q_word[15:8], q_word[23:16], q_word[31:24]);
      beams_seen = beams_seen + 1;
      if (`BEAM_PATH.beam_index + 1 >= `BEAM_PATH.beam_count) begin
        expected_beam = '0;
        expected_sample = `BEAM_PATH.beam_sample + 1;
      end else begin
        expected_beam = `BEAM_PATH.beam_index + 1;
      end
    end
    if (`BEAM_PATH.beam_ping_end) begin
      if (beam_file != 0) $fclose(beam_file);
      beam_file = 0;
      pings_ended = pings_ended + 1;
      note($sformatf("beam stream: ping %0d ended at %0.1f us", pings_ended, $realtime / 1.0e6));
    end
  end

  // Preload table slots through the SDRAM backdoor once the controller has initialized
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

  // Dump every fan with a valid header from the SDRAM backdoor
  task automatic dump_fans();
    logic [23:0] header;
    logic [31:0] words [8];
    integer fans = 0;
    for (integer index = 0; index < 16; index++) begin
      header = FAN_HEADER_BASE_WORD + 24'(index * 8);
      for (integer w = 0; w < 8; w++) words[w] = sdram.memory[sdram.word_location(header + 24'(w))];
      if (words[0] == 32'h314E4146) begin
        fans = fans + 1;
        sdram.dump_file(header, 8, $sformatf("%s/dut_fan_header_%0d.bin", out_dir, words[1]));
        sdram.dump_file(FAN_BASE_WORD + 24'(index) * FAN_STRIDE_WORD,
                        integer'(words[4][15:0]) * integer'(words[3][31:16]) / 2,
                        $sformatf("%s/dut_fan_%0d.bin", out_dir, words[1]));
      end
    end
    note($sformatf("sdram: %0d fans dumped", fans));
  endtask

  // Log every read of the fan headers and fans at the SDRAM pins with
  // +fan_read_log, after a line with the map that the judge needs
  initial begin
    string path;
    if ($value$plusargs("fan_read_log=%s", path)) begin
      sdram.read_log = $fopen(path, "w");
      sdram.read_log_from = FAN_HEADER_BASE_WORD;
      $fdisplay(sdram.read_log, "map %h %h %h", FAN_HEADER_BASE_WORD, FAN_BASE_WORD, FAN_STRIDE_WORD);
    end
  end

  // Log every write of the fan header block with +fan_header_log
  initial begin
    string path;
    if ($value$plusargs("fan_header_log=%s", path)) begin
      sdram.write_log = $fopen(path, "w");
      sdram.write_log_from = FAN_HEADER_BASE_WORD;
      sdram.write_log_to = FAN_HEADER_BASE_WORD + 24'(16 * 8);
      $fdisplay(sdram.write_log, "map %h", FAN_HEADER_BASE_WORD);
    end
  end

  // Drop the link, and retime it if asked, when the host script asks for it
  initial begin
    integer requests = 0;
    forever begin
      wait (phy.link_drop_requests > requests);
      requests = phy.link_drop_requests;
      if (phy.link_drop_retime)
        board.drop_and_retime(phy.link_drop_length_us, real'(phy.link_drop_offset_ps), phy.link_drop_delays);
      else
        board.drop_link(board.marks_seen - 1, phy.link_drop_length_us);
    end
  end

  // Log every tap of the lanes' delay cells with +lane_cell_log, so that a
  // judge can follow each training from the cells alone
  integer cell_log = 0;

  initial begin
    string path;
    if ($value$plusargs("lane_cell_log=%s", path)) begin
      cell_log = $fopen(path, "w");
      $fdisplay(cell_log, "step %0.3f setup %0.3f hold %0.3f",
                dut.link.g_lane[0].receiver.capture.input_delay.TAP_PS,
                dut.link.g_lane[0].receiver.capture.input_ddr.setup_time,
                dut.link.g_lane[0].receiver.capture.input_ddr.hold_time);
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : lane_cells
    always @(dut.link.g_lane[lane].receiver.capture.input_delay.tap)
      if (cell_log != 0)
        $fdisplay(cell_log, "%0d %0.0f %0d", lane, $realtime,
                  dut.link.g_lane[lane].receiver.capture.input_delay.tap);
  end

  // Write the identity words that the block RAM holds at configuration
  initial begin
    string  path;
    integer file;
    #1;
    if ($value$plusargs("identity_log=%s", path)) begin
      file = $fopen(path, "w");
      for (integer word = 0; word < 3; word++)
        $fdisplay(file, "%08x", dut.registers.identity.words[word]);
      $fclose(file);
    end
  end

  // Corrupt three frames of lane 2 when the host script asks for it, one
  // fewer than loses the lane its lock
  initial begin
    wait (phy.crc_burst_requests > 0);
    note("board: CRC error burst of 3 frames on lane 2");
    board.crc_error_lane = 2;
    board.crc_error_frames = 3;
  end

  // Faults from plusargs, each at its own time
  task automatic inject_faults();
    integer at_us, length_us, lane;
    fork
      if ($value$plusargs("crc_burst_us=%d", at_us)) begin
        #(1.0e6 * at_us);
        note("board: CRC error burst on lane 2");
        board.crc_error_lane = 2;
        board.crc_error_frames = 6;
      end
      if ($value$plusargs("link_drop_us=%d", at_us)) begin
        if (!$value$plusargs("link_drop_length_us=%d", length_us)) length_us = 20;
        #(1.0e6 * at_us);
        note("board: link dropped");
        board.link_dropped = 1'b1;
        #(1.0e6 * length_us);
        board.link_dropped = 1'b0;
        note("board: link restored");
      end
      if ($value$plusargs("clock_stop_us=%d", at_us)) begin
        if (!$value$plusargs("clock_stop_length_us=%d", length_us)) length_us = 20;
        #(1.0e6 * at_us);
        note("board: link clock stopped");
        board.clock_stopped = 1'b1;
        #(1.0e6 * length_us);
        board.clock_stopped = 1'b0;
      end
      if ($value$plusargs("lane_drop_us=%d", at_us)) begin
        if (!$value$plusargs("lane_drop_lane=%d", lane)) lane = 6;
        #(1.0e6 * at_us);
        board.dropped_lanes[lane] = 1'b1;
        #(20.0e6);
        board.dropped_lanes[lane] = 1'b0;
      end
    join_none
  endtask

  initial begin
    string   path;
    integer  pings_expected, timeout_us, tail_us, skip_marks;
    realtime started;

    $display("Top-level testbench");
    if (!$value$plusargs("out=%s", out_dir)) out_dir = ".";
    if (!$value$plusargs("pings=%d", pings_expected)) pings_expected = 1;
    if (!$value$plusargs("timeout_us=%d", timeout_us)) timeout_us = 100000;
    if (!$value$plusargs("tail_us=%d", tail_us)) tail_us = 2000;
    inject_faults();

    // Wait for the controller to finish its power-up sequence, then preload
    wait (sdram.mode_set);
    note($sformatf("sdram initialized at %0.1f us", $realtime / 1.0e6));
    preload_tables();

    // Configure over the network and wait for the pings to pass the probe
    started = $realtime;
    if ($value$plusargs("phy_script=%s", path)) begin
      fork
        phy.run_script(path);
      join_none
    end else begin
      check(1'b0, "host_script_given");
    end
    while (!(phy.script_done && pings_ended >= pings_expected) &&
           $realtime - started < 1.0e6 * timeout_us)
      #(1.0e6);
    check(phy.script_done, "host_script_finished", $sformatf("at %0.1f us", $realtime / 1.0e6));
    check(pings_ended >= pings_expected, "beam_stream_pings",
          $sformatf("%0d of %0d pings ended", pings_ended, pings_expected));
    #(1.0e6 * tail_us);

    // End of run checks
    dump_fans();
    if (pings_expected > 0)
      check(beam_order_errors == 0 && beams_seen > 0, "beam_stream_order",
            $sformatf("%0d beams, %0d out of order", beams_seen, beam_order_errors));
    else
      check(beams_seen == 0 && beam_pings == 0, "beam_stream_idle",
            $sformatf("%0d beams in %0d pings", beams_seen, beam_pings));
    if (rx_releases < 2 && $test$plusargs("reset_plan")) begin
      note("no eth_rx reset in this case");
    end else begin
      check(rx_frame_cycles_in_reset > 0 && rx_accepted_in_reset == 0, "eth_rx_port_idle_in_reset",
            $sformatf("%0d of %0d reset cycles carried a frame, %0d words or frames accepted",
                      rx_frame_cycles_in_reset, rx_reset_cycles, rx_accepted_in_reset));
      // A case that moves the PHY's data edge past the first RXC edge
      // cannot place a frame there, and says so with +rx_first_cycle_unplaced
      if ($test$plusargs("rx_first_cycle_unplaced"))
        note($sformatf("eth_rx: %0d releases, no frame placed on the first edge", rx_releases));
      else
        check(rx_releases >= 2 && rx_frame_at_release > 0, "eth_rx_frame_in_first_cycle_after_reset",
              $sformatf("%0d releases, %0d with a frame on the first edge", rx_releases, rx_frame_at_release));
    end
    resets.report();
    stall.report();
    restart.report();
    tail.report();
    bin_resets.report();
    board.report();
    resets.excuse_cut_frames();
    phy.report();
    sdram.report(1'b1);
    projectors.report();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
