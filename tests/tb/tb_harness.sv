// Harness checks without the image
`timescale 1ps/1ps

module tb_harness;
  import check_pkg::*;

  // Transmit clock from the TCXO through the PLL model
  localparam real TCXO_PERIOD = 78125.0 / (1.0 - 20.0e-6);

  logic tcxo = 1'b0;
  logic tx_clk, tx_lock;

  initial begin
    realtime next = 0.0;
    forever begin
      next = next + TCXO_PERIOD / 2.0;
      #(next - $realtime);
      tcxo = ~tcxo;
    end
  end

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(4), .FEEDBK_PATH("CLKOP"), .CLKOP_DIV(12), .CLKOP_CPHASE(11)
  ) tx_pll (
    .CLKI(tcxo), .CLKFB(tx_clk), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(tx_clk), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(tx_lock), .INTLOCK(), .REFCLK(),
    .CLKINTFB()
  );

  // Sample clock and ping sync, as the sequencer sends them
  integer  ping_stave_samples = 1024;
  integer  pings_to_send = 3;
  longint  tick = 0;
  longint  next_mark = -1;
  integer  ping_number = 0;
  integer  pings_sent = 0;
  logic    sample_clk = 1'b0;
  logic    ping_sync = 1'b0;

  initial if (!$value$plusargs("ping_stave_samples=%d", ping_stave_samples)) ping_stave_samples = 1024;

  function automatic logic sync_level(input longint edge_offset, input integer number);
    case (edge_offset)
      -6: return 1'b1;
      -5, -4, -3, -2: return number[edge_offset + 5];
      -1: return 1'b0;
      0: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  always @(posedge tx_clk) begin
    tick <= tick + 1;
    sample_clk <= (tick + 1) % 32 < 16;
    if ((tick + 1) % 32 == 16 && next_mark >= 0) begin
      longint offset;
      offset = ((tick + 1 + 16) - next_mark) / 32;
      ping_sync <= (offset >= -6 && offset <= 0) ? sync_level(offset, ping_number) : 1'b0;
      if (offset == 0) begin
        pings_sent <= pings_sent + 1;
        if (pings_sent + 1 < pings_to_send) begin
          next_mark <= next_mark + 32 * ping_stave_samples;
          ping_number <= ping_number + 1;
        end else begin
          next_mark <= -1;
        end
      end
    end
  end

  // Board into the harness receiver
  logic       link_clk;
  logic [7:0] link_data;

  board_model board (
    .sample_clk(sample_clk), .ping_sync(ping_sync), .link_clk(link_clk), .link_data(link_data)
  );

  link_probe_rx probe (.link_clk(link_clk), .link_data(link_data));

  // PHY looped back on itself, once centred and once edge-aligned
  logic       loop_clk, loop_ctl;
  logic [3:0] loop_data;
  logic       bad_clk, bad_ctl;
  logic [3:0] bad_data;

  phy_model phy (
    .rgmii_rxc(loop_clk), .rgmii_rx_ctl(loop_ctl), .rgmii_rxd(loop_data),
    .rgmii_txc(loop_clk), .rgmii_tx_ctl(loop_ctl), .rgmii_txd(loop_data)
  );

  phy_model #(.RX_SKEW_PS(0.0)) skewed_phy (
    .rgmii_rxc(bad_clk), .rgmii_rx_ctl(bad_ctl), .rgmii_rxd(bad_data),
    .rgmii_txc(bad_clk), .rgmii_tx_ctl(bad_ctl), .rgmii_txd(bad_data)
  );

  // SDRAM with a scripted controller
  logic        sd_clk = 1'b0;
  logic        sd_cs_n = 1'b1, sd_ras_n = 1'b1, sd_cas_n = 1'b1, sd_we_n = 1'b1;
  logic [1:0]  sd_ba = '0;
  logic [12:0] sd_a = '0;
  logic [3:0]  sd_dqm = '0;
  logic [31:0] sd_out = '0;
  logic        sd_oe = 1'b0;
  wire  [31:0] sd_dq;

  assign sd_dq = sd_oe ? sd_out : 32'hzzzzzzzz;

  initial forever #5000 sd_clk = ~sd_clk;

  sdram_model sdram (
    .clk(sd_clk), .cke(1'b1), .cs_n(sd_cs_n), .ras_n(sd_ras_n), .cas_n(sd_cas_n), .we_n(sd_we_n),
    .ba(sd_ba), .a(sd_a), .dqm(sd_dqm), .dq(sd_dq)
  );

  // Issue one command half a cycle before the edge that takes it
  task automatic issue(input logic [2:0] command, input logic [1:0] bank, input logic [12:0] address);
    @(negedge sd_clk);
    {sd_ras_n, sd_cas_n, sd_we_n} = command;
    sd_cs_n = 1'b0;
    sd_ba = bank;
    sd_a = address;
  endtask

  task automatic idle(input integer cycles);
    repeat (cycles) begin
      @(negedge sd_clk);
      sd_cs_n = 1'b1;
      {sd_ras_n, sd_cas_n, sd_we_n} = 3'b111;
    end
  endtask

  localparam logic [2:0] ACTIVE = 3'b011, READ = 3'b101, WRITE = 3'b100, PRECHARGE = 3'b010,
                         REFRESH = 3'b001, MODE = 3'b000;

  task automatic sdram_script(output integer data_errors);
    logic [31:0] seen [8];
    data_errors = 0;

    // Power-up and initialization
    #(101.0e6);
    issue(PRECHARGE, 2'd0, 13'h0400);
    idle(3);
    issue(REFRESH, 2'd0, 13'h0);
    idle(7);
    issue(REFRESH, 2'd0, 13'h0);
    idle(7);
    issue(MODE, 2'd0, 13'b000_0_00_010_0_011);
    idle(2);

    // Write a burst of eight and read it back with CAS latency 2
    issue(ACTIVE, 2'd1, 13'd100);
    idle(1);
    @(negedge sd_clk);
    {sd_ras_n, sd_cas_n, sd_we_n} = WRITE;
    sd_cs_n = 1'b0;
    sd_ba = 2'd1;
    sd_a = 13'd16;
    sd_oe = 1'b1;
    for (integer i = 0; i < 8; i++) begin
      sd_out = 32'hA5000000 + i;
      @(negedge sd_clk);
      sd_cs_n = 1'b1;
      {sd_ras_n, sd_cas_n, sd_we_n} = 3'b111;
    end
    sd_oe = 1'b0;
    idle(2);
    issue(READ, 2'd1, 13'd16);
    idle(1);
    for (integer i = 0; i < 9; i++) begin
      @(posedge sd_clk);
      if (i >= 1) seen[i - 1] = sd_dq;
    end
    for (integer i = 0; i < 8; i++) if (seen[i] !== 32'hA5000000 + i) data_errors = data_errors + 1;
    idle(2);
    issue(PRECHARGE, 2'd1, 13'h0);
    idle(3);
  endtask

  initial begin
    string  path;
    integer data_errors, previous, words, lanes_locked, narrow, closed, mismatch, mark_errors;
    $display("Harness checks");

    // SDRAM script, then one violation of each rule
    sdram_script(data_errors);
    check(data_errors == 0, "sdram_write_read_burst", $sformatf("%0d words wrong", data_errors));
    check(sdram.timing_errors == 0 && sdram.state_errors == 0 && sdram.pin_errors == 0 &&
          sdram.init_errors == 0 && sdram.mode_errors == 0, "sdram_clean_script_passes");

    previous = sdram.timing_errors;
    issue(ACTIVE, 2'd2, 13'd5);
    issue(READ, 2'd2, 13'd0);
    idle(1);
    check(sdram.timing_errors == previous + 1, "sdram_flags_trcd");
    previous = sdram.timing_errors;
    issue(PRECHARGE, 2'd2, 13'h0);
    idle(1);
    check(sdram.timing_errors == previous + 1, "sdram_flags_tras");
    previous = sdram.timing_errors;
    issue(ACTIVE, 2'd2, 13'd6);
    idle(1);
    check(sdram.timing_errors >= previous + 1, "sdram_flags_trp");
    idle(8);
    previous = sdram.state_errors;
    issue(ACTIVE, 2'd2, 13'd7);
    idle(1);
    check(sdram.state_errors == previous + 1, "sdram_flags_open_bank");
    idle(8);
    previous = sdram.contention_errors;
    issue(READ, 2'd2, 13'd0);
    issue(WRITE, 2'd2, 13'd0);
    idle(1);
    check(sdram.contention_errors == previous + 1, "sdram_flags_turnaround");
    previous = sdram.timing_errors;
    issue(WRITE, 2'd2, 13'd0);
    issue(PRECHARGE, 2'd2, 13'h0);
    idle(1);
    check(sdram.timing_errors == previous + 1, "sdram_flags_twr");
    idle(4);
    previous = sdram.pin_errors;
    @(posedge sd_clk);
    #(9500);
    sd_a = 13'h1234;
    #(1000);
    check(sdram.pin_errors == previous + 1, "sdram_flags_setup");
    previous = sdram.timing_errors;
    issue(REFRESH, 2'd0, 13'h0);
    issue(REFRESH, 2'd0, 13'h0);
    idle(1);
    check(sdram.timing_errors == previous + 1, "sdram_flags_trfc");
    previous = sdram.mode_errors;
    idle(8);
    issue(MODE, 2'd0, 13'b000_0_00_100_0_011);
    idle(1);
    check(sdram.mode_errors == previous + 1, "sdram_flags_bad_cas_latency");

    // Backdoor load and dump
    if ($value$plusargs("sdram_image=%s", path)) begin
      sdram.load_file(24'h040000, path, words);
      check(words > 0, "sdram_backdoor_load", $sformatf("%0d words", words));
      sdram.dump_file(24'h040000, words, {path, ".dump"});
    end else begin
      check(1'b0, "sdram_backdoor_load", "no +sdram_image");
    end

    // PHY loopback from its script
    if ($value$plusargs("phy_script=%s", path)) begin
      fork
        phy.run_script(path);
        skewed_phy.queue_hex({"ffffffffffff02484f5354010806",
                              "0000000000000000000000000000000000000000000000",
                              "0000000000000000000000000000000000000000000000"}, 1'b0, 1'b0);
      join
    end else begin
      check(1'b0, "phy_script_open", "no +phy_script");
    end
    #(20.0e6);
    check(phy.frames_received == 9 && phy.fcs_errors == 1 && phy.ip_errors == 1 && phy.udp_errors == 1,
          "phy_loopback_checks_fcs_ip_udp",
          $sformatf("%0d frames, %0d FCS, %0d IP, %0d UDP errors", phy.frames_received,
                    phy.fcs_errors, phy.ip_errors, phy.udp_errors));
    check(phy.command_frames == 4 && phy.data_datagrams == 1, "phy_loopback_decodes",
          $sformatf("%0d commands, %0d data datagrams", phy.command_frames, phy.data_datagrams));
    check(phy.retransmits == 2 && phy.timeouts == 1, "phy_retransmits_unanswered_command",
          $sformatf("%0d retransmits, %0d timeouts", phy.retransmits, phy.timeouts));
    check(phy.tx_timing_errors == 0 && phy.ifg_errors == 0, "phy_centred_clock_meets_timing");
    check(skewed_phy.tx_timing_errors > 0, "phy_flags_edge_aligned_clock",
          $sformatf("%0d violations", skewed_phy.tx_timing_errors));
    if (phy.data_log != 0) $fflush(phy.data_log);

    // Link training against the board
    probe.ready_to_train = 1'b1;
    lanes_locked = 0;
    for (integer wait_step = 0; wait_step < 400 && lanes_locked < 8; wait_step++) begin
      #(10.0e6);
      lanes_locked = 0;
      for (integer lane = 0; lane < 8; lane++) if (probe.locked[lane]) lanes_locked = lanes_locked + 1;
    end
    check(lanes_locked == 8, "link_lanes_lock", $sformatf("%0d lanes at %0.1f us", lanes_locked, $realtime / 1.0e6));
    narrow = 0;
    closed = 0;
    for (integer lane = 0; lane < 8; lane++) begin
      note($sformatf("lane %0d eye %0d taps, centre %0d, %0d bad taps", lane, probe.eye_width[lane],
                     probe.chosen_tap[lane], probe.bad_taps[lane]));
      if (probe.bad_taps[lane] > 16 || (probe.bad_taps[lane] > 0 && probe.bad_taps[lane] < 8))
        narrow = narrow + 1;
      if (probe.bad_taps[lane] > 0) closed = closed + 1;
    end
    check(narrow == 0 && closed >= 4, "link_eye_closes_over_capture_window",
          $sformatf("%0d lanes with a closure, %0d of an unexpected width", closed, narrow));

    // Pings, then a CRC burst and a dropped lane
    next_mark = ((tick / 32) + 40) * 32;
    wait (pings_sent == 1);
    #(100.0e6);
    board.crc_error_lane = 3;
    board.crc_error_frames = 5;
    #(20.0e6);
    board.dropped_lanes[5] = 1'b1;
    #(10.0e6);
    board.dropped_lanes[5] = 1'b0;
    wait (pings_sent == pings_to_send);
    #(100.0e6);

    mismatch = 0;
    mark_errors = 0;
    for (integer lane = 0; lane < 8; lane++) begin
      mismatch = mismatch + probe.mismatches[lane];
      if (probe.marks[lane] != pings_to_send || probe.last_ping[lane] != 4'(pings_to_send - 1))
        mark_errors = mark_errors + 1;
    end
    check(mismatch == 0 && probe.frames_good[0] > 2 * ping_stave_samples, "link_staves_match_file",
          $sformatf("%0d samples wrong, %0d good frames on lane 0", mismatch, probe.frames_good[0]));
    check(mark_errors == 0, "link_marks_and_ping_echo", $sformatf("%0d lanes wrong", mark_errors));
    check(probe.crc_errors[3] == 5 && probe.crc_errors[0] == 0, "link_crc_burst_seen",
          $sformatf("%0d CRC errors on lane 3", probe.crc_errors[3]));
    check(probe.frames_bad[5] > 0 && probe.frames_bad[4] == 0, "link_dropped_lane_seen",
          $sformatf("%0d bad frames on lane 5", probe.frames_bad[5]));
    board.report();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
