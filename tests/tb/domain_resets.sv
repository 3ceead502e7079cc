// Domain reset tests through the pins
`timescale 1ps/1ps

`ifndef BEAM_PATH
`define BEAM_PATH dut.beam
`endif

module domain_resets;
  import check_pkg::*;
  import sonar_pkg::*;

  string out_dir = ".";
  integer reset_log = 0;
  integer ping_log = 0;
  integer fan_log = 0;

  initial begin
    if (!$value$plusargs("out=%s", out_dir)) out_dir = ".";
    reset_log = $fopen({out_dir, "/resets.txt"}, "w");
    ping_log = $fopen({out_dir, "/pings.txt"}, "w");
    fan_log = $fopen({out_dir, "/fans.txt"}, "w");
  end

  // Domain resets, in the order of check_pkg
  logic [DOMAINS-1:0] resets;
  assign resets = {tb_top.dut.tx_reset, tb_top.dut.eth_tx_reset, tb_top.dut.eth_rx_reset,
                   tb_top.dut.sdram_reset, tb_top.dut.core_reset, tb_top.dut.link_reset};

  // SDRAM client requests stay closed while the arbiter is in reset. A
  // request offered as the reset ends waits for the controller start-up
  // (62 cycles) and at most the 2,048-cycle overdue limit behind others.
  for (genvar client = 0; client < 7; client++) begin : clients
    port_watch #(.OFFERS(1'b1), .TAKE_LIMIT(2200)) request (
      .clk(tb_top.dut.sdram_domain_clk), .reset(tb_top.dut.sdram_reset),
      .valid(tb_top.dut.req_valid[client]), .ready(tb_top.dut.req_ready[client])
    );
  end

  // Register bus and projector delay writes from the core
  port_watch #(.OFFERS(1'b0)) register_bus (
    .clk(tb_top.dut.core_clk), .reset(tb_top.dut.core_reset),
    .valid(tb_top.dut.reg_valid), .ready(tb_top.dut.reg_ready)
  );

  port_watch #(.OFFERS(1'b0)) delay_writes (
    .clk(tb_top.dut.core_clk), .reset(tb_top.dut.core_reset),
    .valid(tb_top.dut.proj_delay_valid), .ready(tb_top.dut.proj_delay_ready)
  );

  // Open a test window on the first reset after a quiet spell, so a reset
  // that another one causes (the link after tx) stays in its window
  localparam real QUIET_PS = 20.0e6;
  realtime all_clear_at = -1.0;
  realtime window_start = 0.0;
  integer  window_domain = -1;
  integer  windows [DOMAINS];
  logic [DOMAINS-1:0] resets_before = '1;

  initial for (integer d = 0; d < DOMAINS; d++) windows[d] = 0;

  function automatic void close_window();
    if (window_domain >= 0 && reset_log != 0) begin
      $fdisplay(reset_log, "%s %0.0f %0.0f", DOMAIN_NAMES[window_domain], window_start, all_clear_at);
      $fflush(reset_log);
    end
  endfunction

  always @(resets) begin
    if (resets != '0 && resets_before == '0 && all_clear_at >= 0.0 &&
        $realtime - all_clear_at >= QUIET_PS) begin
      integer domain;
      close_window();
      domain = 0;
      while (domain < DOMAINS - 1 && !resets[domain]) domain = domain + 1;
      window_domain = domain;
      window_start = $realtime;
      windows[domain] = windows[domain] + 1;
      reset_window = domain;
      note($sformatf("reset: %s domain test at %0.3f us", DOMAIN_NAMES[domain], $realtime / 1.0e6));
    end
    if (resets == '0) all_clear_at = $realtime;
    resets_before = resets;
  end

  // Reset the Ethernet receive domain alone by stopping the PHY receive
  // clock at the pin while a frame is on the wire
  integer  rx_clock_stops = 0;
  integer  rx_frames_cut = 0;

  task automatic stop_rx_clock();
    wait (tb_top.phy.sending);
    #(200000);
    if (tb_top.rgmii_rx_ctl) rx_frames_cut = rx_frames_cut + 1;
    note($sformatf("reset: PHY receive clock stopped at %0.3f us", $realtime / 1.0e6));
    force tb_top.rgmii_rxc = 1'b0;
    #(2.0e6);
    release tb_top.rgmii_rxc;
    rx_clock_stops = rx_clock_stops + 1;
  endtask

  // Reset the Ethernet transmit domain alone by dropping the lock of PLL B
  // while a frame leaves the image
  integer  tx_frames_cut = 0;
  integer  phy_bad_cut = 0;
  integer  phy_fcs_cut = 0;
  integer  phy_length_cut = 0;
  integer  phy_preamble_cut = 0;

  // Hold it past the host's first retransmission, so the stored reply of
  // the cut command meets the reset too
  integer eth_tx_reset_us = 450;
  integer pll_b_cuts_requested = 0;

  task automatic unlock_pll_b();
    realtime give_up;
    give_up = $realtime + 2.0e9;
    while (!tb_top.rgmii_tx_ctl && $realtime < give_up) @(posedge tb_top.rgmii_txc);
    #(300000);
    if (tb_top.rgmii_tx_ctl) tx_frames_cut = tx_frames_cut + 1;
    phy_fcs_cut = tb_top.phy.fcs_errors;
    phy_length_cut = tb_top.phy.length_errors;
    phy_preamble_cut = tb_top.phy.preamble_errors;
    note($sformatf("reset: PLL B lock dropped at %0.3f us", $realtime / 1.0e6));
    force tb_top.dut.clocks.lock_b = 1'b0;
    #(1.0e6 * eth_tx_reset_us);
    release tb_top.dut.clocks.lock_b;
    #(20.0e6);
    phy_fcs_cut = tb_top.phy.fcs_errors - phy_fcs_cut;
    phy_length_cut = tb_top.phy.length_errors - phy_length_cut;
    phy_preamble_cut = tb_top.phy.preamble_errors - phy_preamble_cut;
    phy_bad_cut = phy_fcs_cut + phy_length_cut + phy_preamble_cut;
  endtask

  // Reset the transmit domain alone by dropping the lock of PLL C in the
  // middle of a pulse, so the outputs must fall at once
  integer  pulses_cut = 0;
  integer  outputs_left_high = 0;
  realtime tx_reset_end = 0.0;

  task automatic unlock_pll_c();
    wait ((tb_top.proj_a | tb_top.proj_b) != '0);
    // Stop 5.5 us in, where output A drives, clear of the dead time at the
    // start of a carrier cycle
    #(5.5e6);
    note($sformatf("reset: PLL C lock dropped at %0.3f us, in a pulse", $realtime / 1.0e6));
    if ((tb_top.proj_a | tb_top.proj_b) != '0) pulses_cut = pulses_cut + 1;
    force tb_top.dut.clocks.lock_c = 1'b0;
    #(20000);
    if ((tb_top.proj_a | tb_top.proj_b) != '0) outputs_left_high = outputs_left_high + 1;
    #(2.0e6);
    release tb_top.dut.clocks.lock_c;
  endtask

  // A slot whose upload an sdram reset cut is rejected exactly when its
  // image in SDRAM differs from the file
  integer uploads_checked = 0;
  integer upload_words_wrong = 0;
  integer upload_state = -1;

  task automatic check_cut_upload();
    string  path;
    integer file, got, words;
    logic [7:0]  bytes [4];
    logic [23:0] base;
    logic [31:0] seen;
    if (!$value$plusargs("slot2_image=%s", path)) return;
    file = $fopen(path, "rb");
    if (file == 0) return;
    base = SLOT_BASE_WORD + 24'(2) * SLOT_STRIDE_WORD;
    words = 0;
    upload_words_wrong = 0;
    forever begin
      got = $fread(bytes, file);
      if (got < 4) break;
      seen = tb_top.sdram.memory[tb_top.sdram.word_location(base + 24'(words))];
      if (seen != {bytes[3], bytes[2], bytes[1], bytes[0]}) upload_words_wrong = upload_words_wrong + 1;
      words = words + 1;
    end
    $fclose(file);
    upload_state = integer'(tb_top.dut.slot_state[11:8]);
    uploads_checked = uploads_checked + 1;
    note($sformatf("reset: slot 2 after the cut upload reads state %0d, %0d of %0d words differ",
                   upload_state, upload_words_wrong, words));
  endtask

  // Run a forced reset when the host script reaches its mark, then let
  // the script go on
  initial begin
    forever begin
      #(50000);
      if (tb_top.phy.script_mark == "reset_eth_rx") begin
        fork stop_rx_clock(); join_none
        tb_top.phy.script_mark = "";
      end else if (tb_top.phy.script_mark == "reset_eth_tx") begin
        pll_b_cuts_requested = pll_b_cuts_requested + 1;
        fork unlock_pll_b(); join_none
        tb_top.phy.script_mark = "";
      end else if (tb_top.phy.script_mark == "reset_tx") begin
        fork unlock_pll_c(); join_none
        tb_top.phy.script_mark = "";
      end else if (tb_top.phy.script_mark == "check_slot_2") begin
        check_cut_upload();
        tb_top.phy.script_mark = "";
      end
    end
  end

  // Outputs low and the link domain held after a tx reset
  realtime link_held_after_tx = 0.0;
  realtime link_released_at = 0.0;

  always @(negedge tb_top.dut.tx_reset) tx_reset_end = $realtime;

  always @(negedge tb_top.dut.link_reset) begin
    link_released_at = $realtime;
    if (window_domain == 5 && tx_reset_end > 0.0 && $realtime - tx_reset_end > link_held_after_tx)
      link_held_after_tx = $realtime - tx_reset_end;
  end

  // A lane frame on the pins at the first link edge after a link reset
  integer link_releases_with_data = 0;
  integer link_releases = 0;

  always @(negedge tb_top.dut.link_reset) begin
    if (window_domain == 0 || window_domain == 5) begin
      link_releases = link_releases + 1;
      @(posedge tb_top.link_clk);
      if (!tb_top.board.link_dropped && !tb_top.board.clock_stopped)
        link_releases_with_data = link_releases_with_data + 1;
    end
  end

  // Lanes relocked after each reset that retrains them
  realtime lanes_down_at = -1.0;
  realtime longest_relock = 0.0;
  integer  relocks = 0;

  always @(tb_top.dut.lane_locked) begin
    if (tb_top.dut.lane_locked == 8'h00 && lanes_down_at < 0.0 && window_domain >= 0)
      lanes_down_at = $realtime;
    if (tb_top.dut.lane_locked == 8'hFF && lanes_down_at >= 0.0) begin
      relocks = relocks + 1;
      if ($realtime - lanes_down_at > longest_relock) longest_relock = $realtime - lanes_down_at;
      note($sformatf("reset: every lane locked again %0.1f us after losing lock",
                     ($realtime - lanes_down_at) / 1.0e6));
      lanes_down_at = -1.0;
    end
  end

  // Log every ping start of the beam path
  integer pings_started = 0;

  always @(posedge tb_top.`BEAM_PATH.core_clk) begin
    if (tb_top.`BEAM_PATH.beam_ping_start) begin
      if (ping_log != 0) begin
        $fdisplay(ping_log, "%0d %0d %0d %0.0f %0d %0d", pings_started,
                  tb_top.`BEAM_PATH.beam_desc.ping_number, tb_top.`BEAM_PATH.beam_desc.sweep,
                  $realtime, tb_top.`BEAM_PATH.beam_slot, tb_top.`BEAM_PATH.beam_table_id);
        $fflush(ping_log);
      end
      pings_started = pings_started + 1;
    end
  end

  // Log every closed fan from the SDRAM backdoor once its header has landed
  integer fans_closed = 0;

  task automatic log_fan(input integer buffer_index);
    logic [23:0] header;
    logic [31:0] words [8];
    integer number;
    #(2.0e6);
    number = fans_closed;
    fans_closed = fans_closed + 1;
    header = FAN_HEADER_BASE_WORD + 24'(buffer_index * 8);
    for (integer w = 0; w < 8; w++) words[w] = tb_top.sdram.memory[tb_top.sdram.word_location(header + 24'(w))];
    if (fan_log != 0) begin
      $fdisplay(fan_log, "%0d %0d %0d %0d %0d %0.0f", number, words[1], words[2], words[3][2:0],
                words[4][20:16], $realtime);
      $fflush(fan_log);
    end
    tb_top.sdram.dump_file(header, 8, $sformatf("%s/dut_fan_header_order_%0d.bin", out_dir, number));
    tb_top.sdram.dump_file(FAN_BASE_WORD + 24'(buffer_index) * FAN_STRIDE_WORD,
                           integer'(words[4][15:0]) * integer'(words[3][31:16]) / 2,
                           $sformatf("%s/dut_fan_order_%0d.bin", out_dir, number));
  endtask

  always @(posedge tb_top.dut.sdram_domain_clk) begin
    if (tb_top.dut.fan_closed) begin
      integer buffer_index;
      buffer_index = 8 * integer'(tb_top.dut.closed_buffer) + integer'(tb_top.dut.closed_sector);
      fork log_fan(buffer_index); join_none
    end
  end

  // Take the frame that the eth_tx reset cut out of the PHY's receive
  // errors, because the specification loses it on purpose
  function automatic void excuse_cut_frames();
    if (phy_bad_cut == 0 || phy_bad_cut > tx_frames_cut) return;
    note($sformatf("reset: %0d frame cut by the eth_tx reset left out of the PHY's errors", phy_bad_cut));
    tb_top.phy.fcs_errors = tb_top.phy.fcs_errors - phy_fcs_cut;
    tb_top.phy.length_errors = tb_top.phy.length_errors - phy_length_cut;
    tb_top.phy.preamble_errors = tb_top.phy.preamble_errors - phy_preamble_cut;
  endfunction

  // Projector delay writes against a tx reset. The port is in the core
  // domain, but the table behind it is in the tx domain.
  port_watch #(.OFFERS(1'b1), .TAKE_LIMIT(64)) delay_writes_tx (
    .clk(tb_top.dut.core_clk), .reset(tb_top.dut.tx_reset),
    .valid(tb_top.dut.proj_delay_valid), .ready(tb_top.dut.proj_delay_ready)
  );

  // Follow every delay write from its port to the sequencer's table. A
  // write taken again to an entry whose last write never arrived counts as
  // lost, because a later sweep would otherwise hide the loss.
  logic [127:0] delay_pending = '0;
  integer       delay_writes_taken = 0;
  integer       delay_writes_arrived = 0;
  integer       delay_writes_lost = 0;
  string        first_lost_delay = "";

  always @(posedge tb_top.dut.core_clk) begin
    if (tb_top.dut.proj_delay_valid && tb_top.dut.proj_delay_ready) begin
      if (delay_pending[tb_top.dut.proj_delay_address]) begin
        if (delay_writes_lost == 0)
          first_lost_delay = $sformatf("entry %0d, written again at %0.3f us", tb_top.dut.proj_delay_address,
                                       $realtime / 1.0e6);
        delay_writes_lost = delay_writes_lost + 1;
      end
      delay_pending[tb_top.dut.proj_delay_address] = 1'b1;
      delay_writes_taken = delay_writes_taken + 1;
    end
  end

  always @(posedge tb_top.dut.tx_clk) begin
    if (tb_top.dut.transmit.sequencer.delay_write_arrived) begin
      delay_pending[tb_top.dut.transmit.sequencer.delay_write_word[18:12]] = 1'b0;
      delay_writes_arrived = delay_writes_arrived + 1;
    end
  end

  // Merge weights against an sdram reset, whose port is in the core domain
  port_watch #(.OFFERS(1'b1), .TAKE_LIMIT(64)) weights_sdram (
    .clk(tb_top.dut.core_clk), .reset(tb_top.dut.sdram_reset),
    .valid(tb_top.dut.merge_weight_valid), .ready(tb_top.dut.merge_weight_ready)
  );

  // Follow every merge weight from its port to the merger's sdram side.
  // Bit 22 of the crossing marks a real entry.
  logic [63:0] weight_pending = '0;
  integer      weights_taken = 0;
  integer      weights_arrived = 0;
  integer      weights_lost = 0;

  always @(posedge tb_top.dut.core_clk) begin
    if (tb_top.dut.merge_weight_valid && tb_top.dut.merge_weight_ready) begin
      if (weight_pending[tb_top.dut.merge_weight_address]) weights_lost = weights_lost + 1;
      weight_pending[tb_top.dut.merge_weight_address] = 1'b1;
      weights_taken = weights_taken + 1;
    end
  end

  always @(posedge tb_top.dut.sdram_domain_clk) begin
    if (tb_top.dut.merger.weight_arrived && tb_top.dut.merger.weight_entry[22]) begin
      weight_pending[tb_top.dut.merger.weight_entry[21:16]] = 1'b0;
      weights_arrived = weights_arrived + 1;
    end
  end

  // A merge weight waiting at the sdram release must be offered in the
  // first core cycle after it and taken once the merger opens
  integer weight_releases = 0;
  integer weight_offers_at_release = 0;
  integer weight_offers_taken = 0;
  integer weight_take_cycles = 0;

  task automatic weight_at_release();
    integer cycles;
    wait (resets[2]);
    wait (!resets[2]);
    weight_releases = weight_releases + 1;
    @(posedge tb_top.dut.core_clk);
    if (tb_top.dut.merge_weight_valid) weight_offers_at_release = weight_offers_at_release + 1;
    cycles = 0;
    while (!(tb_top.dut.merge_weight_valid && tb_top.dut.merge_weight_ready) && cycles < 256) begin
      @(posedge tb_top.dut.core_clk);
      cycles = cycles + 1;
    end
    if (tb_top.dut.merge_weight_valid && tb_top.dut.merge_weight_ready) weight_offers_taken = weight_offers_taken + 1;
    weight_take_cycles = cycles;
    note($sformatf("reset: merge weight offered at the sdram release taken %0d core cycles later", cycles));
  endtask

  // First accesses after a release, each started by its script mark. The
  // host script waits on the mark, so clearing it at the release puts the
  // next command on the receive pins at the next PHY clock edge.
  localparam real RX_PERIOD_PS = 8000.0;

  // A diagnostic run can place the accesses late, to see the checks fail
  integer first_access_late_ns = 0;
  integer tx_register_cycle_limit = 64;

  initial begin
    if ($value$plusargs("first_access_late_ns=%d", first_access_late_ns)) ;
    if ($value$plusargs("tx_register_cycle_limit=%d", tx_register_cycle_limit)) ;
  end

  integer  first_requested [DOMAINS];
  integer  first_commands [DOMAINS];
  integer  first_commands_late [DOMAINS];
  integer  first_commands_kept [DOMAINS];
  realtime first_command_delay [DOMAINS];

  initial for (integer d = 0; d < DOMAINS; d++) begin
    first_requested[d] = 0;
    first_commands[d] = 0;
    first_commands_late[d] = 0;
    first_commands_kept[d] = 0;
    first_command_delay[d] = 0.0;
  end

  task automatic command_after_release(input integer domain);
    realtime released, started;
    integer  cycles, started_cycles;
    bit      kept;
    string   outcome;
    wait (resets[domain]);
    wait (!resets[domain]);
    released = $realtime;
    #(1000.0 * first_access_late_ns);
    tb_top.phy.script_mark = "";
    wait (tb_top.rgmii_rx_ctl);
    started = $realtime;
    first_commands[domain] = first_commands[domain] + 1;
    if (started - released > first_command_delay[domain]) first_command_delay[domain] = started - released;
    if (started - released > RX_PERIOD_PS) first_commands_late[domain] = first_commands_late[domain] + 1;

    // Count the receive cycles until the receiver starts the frame
    started_cycles = 0;
    while (!tb_top.dut.host.receiver.active && started_cycles < 64) begin
      @(posedge tb_top.rgmii_rxc);
      started_cycles = started_cycles + 1;
    end

    // Wait for the receiver to commit the frame, or give up after a
    // frame's worth of cycles
    kept = 1'b0;
    cycles = 0;
    while (!kept && cycles < 4000) begin
      @(posedge tb_top.rgmii_rxc);
      if (tb_top.dut.host.rx_descriptor_push && tb_top.dut.host.rx_descriptor_in.good) kept = 1'b1;
      cycles = cycles + 1;
    end
    outcome = "not committed";
    if (kept) begin
      first_commands_kept[domain] = first_commands_kept[domain] + 1;
      outcome = "committed";
    end
    note($sformatf("reset: command on the receive pins %0.1f ns after the %s release, started by the receiver %0d cycles later, %s",
                   (started - released) / 1000.0, DOMAIN_NAMES[domain], started_cycles, outcome));
  endtask

  // Reset the Ethernet transmit domain again between frames, with the
  // host waiting to send a command at its release
  task automatic eth_tx_reset_between_frames();
    while (tb_top.rgmii_tx_ctl) @(posedge tb_top.rgmii_txc);
    note($sformatf("reset: PLL B lock dropped between frames at %0.3f us", $realtime / 1.0e6));
    force tb_top.dut.clocks.lock_b = 1'b0;
    #(20.0e6);
    release tb_top.dut.clocks.lock_b;
    command_after_release(4);
  endtask

  // Reset the transmit domain while the register file sweeps the delay
  // table. The lock drops just after a write leaves the core side, before
  // the tx side has seen it, which is the worst moment for the crossing.
  integer  delay_resets = 0;
  integer  delay_offers_at_release = 0;
  integer  delay_offers_taken = 0;
  integer  delay_take_cycles = 0;

  task automatic tx_reset_in_delay_sweep();
    integer cycles;
    wait (tb_top.dut.proj_delay_valid);
    repeat (8) @(posedge tb_top.dut.proj_delay_ready);
    @(negedge tb_top.dut.transmit.sequencer.delay_write_sync.request);
    note($sformatf("reset: PLL C lock dropped at %0.3f us, in a delay table sweep", $realtime / 1.0e6));
    force tb_top.dut.clocks.lock_c = 1'b0;
    #(2.0e6);
    release tb_top.dut.clocks.lock_c;
    wait (!tb_top.dut.tx_reset);
    delay_resets = delay_resets + 1;

    // A delay write must be waiting in the first core cycle after the release
    @(posedge tb_top.dut.core_clk);
    if (tb_top.dut.proj_delay_valid) delay_offers_at_release = delay_offers_at_release + 1;
    cycles = 0;
    while (!(tb_top.dut.proj_delay_valid && tb_top.dut.proj_delay_ready) && cycles < 256) begin
      @(posedge tb_top.dut.core_clk);
      cycles = cycles + 1;
    end
    if (tb_top.dut.proj_delay_valid && tb_top.dut.proj_delay_ready) delay_offers_taken = delay_offers_taken + 1;
    delay_take_cycles = cycles;
    note($sformatf("reset: delay write offered at the tx release taken %0d core cycles later", cycles));
  endtask

  // Registers reach the sequencer again after every tx release
  integer tx_register_releases = 0;
  integer tx_register_wrong = 0;
  integer tx_register_cycles = 0;

  always @(negedge tb_top.dut.tx_reset) begin
    integer cycles;
    logic [49:0] core_side;
    if (window_domain == 5) begin
      cycles = 0;
      while (!tb_top.dut.transmit.sequencer.settings_valid && cycles < tx_register_cycle_limit) begin
        @(posedge tb_top.dut.tx_clk);
        cycles = cycles + 1;
      end
      core_side = {tb_top.dut.settings.run, tb_top.dut.settings.ping_samples,
                   tb_top.dut.settings.pulse_cycles, tb_top.dut.settings.sector_order};
      tx_register_releases = tx_register_releases + 1;
      if (!tb_top.dut.transmit.sequencer.settings_valid ||
          tb_top.dut.transmit.sequencer.settings_bits != core_side)
        tx_register_wrong = tx_register_wrong + 1;
      if (cycles > tx_register_cycles) tx_register_cycles = cycles;
    end
  end

  // A lane frame on the pins at the first link edge after a core reset
  integer core_releases = 0;
  integer core_releases_with_data = 0;

  always @(negedge tb_top.dut.core_reset) begin
    if (window_domain == 1) begin
      core_releases = core_releases + 1;
      @(posedge tb_top.link_clk);
      if (!tb_top.board.link_dropped && !tb_top.board.clock_stopped)
        core_releases_with_data = core_releases_with_data + 1;
    end
  end

  // Slot data written in the first command after an sdram reset must be
  // in SDRAM exactly as the file has it
  integer slot3_checked = 0;
  integer slot3_words = 0;
  integer slot3_wrong = 0;
  integer slot3_expected = 0;

  task automatic check_first_slot_write(input string mark);
    string  path;
    integer file, got, bytes_written;
    logic [7:0]  bytes [4];
    logic [23:0] base;
    logic [31:0] seen;
    slot3_checked = slot3_checked + 1;
    bytes_written = 0;
    void'($sscanf(mark.substr(13, mark.len() - 1), "%d", bytes_written));
    slot3_expected = (bytes_written + 3) / 4;
    if (!$value$plusargs("slot3_image=%s", path) && !$value$plusargs("table0=%s", path)) return;
    file = $fopen(path, "rb");
    if (file == 0) return;
    base = SLOT_BASE_WORD + 24'(3) * SLOT_STRIDE_WORD;
    slot3_words = 0;
    slot3_wrong = 0;
    while (4 * slot3_words < bytes_written) begin
      got = $fread(bytes, file);
      if (got < 4) break;
      seen = tb_top.sdram.memory[tb_top.sdram.word_location(base + 24'(slot3_words))];
      if (seen != {bytes[3], bytes[2], bytes[1], bytes[0]}) slot3_wrong = slot3_wrong + 1;
      slot3_words = slot3_words + 1;
    end
    $fclose(file);
    note($sformatf("reset: slot 3 holds %0d words of the first command after the sdram reset, %0d differ",
                   slot3_words, slot3_wrong));
  endtask

  // Payload FIFOs of the volume merger (unit 0) and the snapshot (unit 1).
  // Neither writer offers an entry while its FIFO is held, so the access
  // placed at an eth_tx release is a datagram that the reset cut and that
  // waits in its writer to be written again.
  localparam int PAYLOAD_UNITS = 2;
  localparam string PAYLOAD_NAMES [PAYLOAD_UNITS] = '{"volume", "snapshot"};

  // The hold lifts on the third sdram edge after the release and the
  // writers leave ROOM_WAIT on the fourth. The merger's descriptor then
  // passes its three output stages, the snapshot's only its entry register.
  localparam int PAYLOAD_TAKE_EDGE [PAYLOAD_UNITS] = '{8, 6};

  // A diagnostic run can hold the FIFO longer, to see the check fail
  integer payload_hold_extra_cycles = 0;

  initial if ($value$plusargs("payload_hold_extra_cycles=%d", payload_hold_extra_cycles)) ;

  integer payload_requested [PAYLOAD_UNITS];
  integer payload_cuts [PAYLOAD_UNITS];
  integer payload_waiting [PAYLOAD_UNITS];
  integer payload_take_edge [PAYLOAD_UNITS];
  integer payload_first_kind [PAYLOAD_UNITS];
  integer payload_at_pins [PAYLOAD_UNITS];
  integer payload_model_wrong [PAYLOAD_UNITS];
  string  payload_cut_detail [PAYLOAD_UNITS];
  string  payload_pins_detail [PAYLOAD_UNITS];

  initial for (integer unit = 0; unit < PAYLOAD_UNITS; unit++) begin
    payload_requested[unit] = 0;
    payload_cuts[unit] = 0;
    payload_waiting[unit] = 0;
    payload_take_edge[unit] = -1;
    payload_first_kind[unit] = -1;
    payload_at_pins[unit] = 0;
    payload_model_wrong[unit] = -1;
    payload_cut_detail[unit] = "not reached";
    payload_pins_detail[unit] = "not reached";
  end

  function automatic string payload_state(input integer unit);
    return unit == 0 ? tb_top.dut.merger.state.name() : tb_top.dut.snapshots.state.name();
  endfunction

  function automatic bit payload_cut(input integer unit);
    return unit == 0 ? tb_top.dut.merger.output_fifo.push_cut : tb_top.dut.snapshots.output_fifo.push_cut;
  endfunction

  function automatic bit payload_taken(input integer unit);
    return unit == 0 ? tb_top.dut.merger.output_fifo.fifo.wr_valid && tb_top.dut.merger.output_fifo.fifo.wr_ready
                     : tb_top.dut.snapshots.output_fifo.fifo.wr_valid && tb_top.dut.snapshots.output_fifo.fifo.wr_ready;
  endfunction

  function automatic integer payload_kind(input integer unit);
    return unit == 0 ? integer'(tb_top.dut.merger.output_fifo.fifo.wr_data[33:32])
                     : integer'(tb_top.dut.snapshots.output_fifo.fifo.wr_data[33:32]);
  endfunction

  function automatic integer payload_level(input integer unit);
    return unit == 0 ? integer'(tb_top.dut.merger.output_fifo.fifo.wr_level)
                     : integer'(tb_top.dut.snapshots.output_fifo.fifo.wr_level);
  endfunction

  // First datagram of a read-out, with some of its words already pushed
  function automatic bit payload_writing(input integer unit);
    if (unit == 0)
      return tb_top.dut.merger.state.name() == "SEND_DATA" && tb_top.dut.merger.step >= 9'd32 &&
             tb_top.dut.merger.layer == 3'd0 && tb_top.dut.merger.first_bin == 13'd0;
    return tb_top.dut.snapshots.state.name() == "READ" && tb_top.dut.snapshots.datagram == 10'd0 &&
           tb_top.dut.snapshots.words_read >= 9'd32;
  endfunction

  // Hold the write side of the FIFO for the diagnostic knob
  task automatic hold_payload_fifo(input integer unit, input bit hold);
    if (unit == 0) begin
      if (hold) force tb_top.dut.merger.output_fifo.fifo.wr_hold = 1'b1;
      else      release tb_top.dut.merger.output_fifo.fifo.wr_hold;
    end else begin
      if (hold) force tb_top.dut.snapshots.output_fifo.fifo.wr_hold = 1'b1;
      else      release tb_top.dut.snapshots.output_fifo.fifo.wr_hold;
    end
  endtask

  // Collect the next frame on the transmit pins as the PHY model does,
  // without its preamble
  byte unsigned pins_frame [$];

  task automatic next_pins_frame(input realtime give_up);
    logic [3:0] low;
    bit         enabled;
    pins_frame.delete();
    enabled = 1'b0;
    while ($realtime < give_up) begin
      @(posedge tb_top.rgmii_txc);
      low = tb_top.rgmii_txd;
      if (tb_top.rgmii_tx_ctl) enabled = 1'b1;
      else if (enabled) break;
      @(negedge tb_top.rgmii_txc);
      if (enabled) pins_frame.push_back({tb_top.rgmii_txd, low});
    end
    if (pins_frame.size() < 8) pins_frame.delete();
    else repeat (8) void'(pins_frame.pop_front());
  endtask

  // Compare a volume datagram from the pins with the model's volume file
  function automatic integer volume_words_wrong(input integer number, input integer layer, input integer first,
                                                input integer count, input integer width);
    integer file, size, layer_bins, wrong, at;
    logic [7:0] pair [2];
    file = $fopen($sformatf("%s/model/volume_%0d.bin", out_dir, number), "rb");
    if (file == 0) return -1;
    void'($fseek(file, 0, 2));
    size = $ftell(file);
    layer_bins = size / (2 * 8 * width);
    wrong = 0;
    for (integer row = 0; row < count; row++) begin
      void'($fseek(file, 2 * ((layer * layer_bins + first + row) * width), 0));
      for (integer beam = 0; beam < width; beam++) begin
        at = 42 + 24 + 2 * (row * width + beam);
        if ($fread(pair, file) != 2 || {pair[1], pair[0]} != {pins_frame[at], pins_frame[at + 1]})
          wrong = wrong + 1;
      end
    end
    $fclose(file);
    return wrong;
  endfunction

  task automatic payload_reset(input integer unit);
    string   name, other_state, sender_state;
    integer  edge_count, phy_errors, wanted_number, wanted_first, other_level;
    realtime give_up, cut_at;
    bit      quiet, found;
    name = PAYLOAD_NAMES[unit];

    // Wait for the first datagram of the read-out
    give_up = $realtime + 12.0e9;
    while (!payload_writing(unit) && $realtime < give_up) @(posedge tb_top.dut.sdram_domain_clk);
    if (!payload_writing(unit)) begin
      payload_cut_detail[unit] = $sformatf("no %s read-out by %0.3f us", name, $realtime / 1.0e6);
      tb_top.phy.script_mark = "";
      return;
    end

    // Nothing whole may wait elsewhere, so that the reset loses no datagram
    other_state = payload_state(1 - unit);
    other_level = payload_level(1 - unit);
    sender_state = tb_top.dut.host.sender.buffer_state.name();
    quiet = other_level == 0 && !tb_top.rgmii_tx_ctl && tb_top.dut.host.sender.state.name() == "IDLE" &&
            (sender_state == "EMPTY" || sender_state == "FILLING");
    if (unit == 0) begin
      wanted_number = integer'(tb_top.dut.merger.job.sweep);
      wanted_first = 0;
    end else begin
      wanted_number = integer'(tb_top.dut.snapshots.snapshot_number);
      wanted_first = integer'(tb_top.dut.snapshots.first_sample);
    end
    phy_errors = tb_top.phy.fcs_errors + tb_top.phy.length_errors + tb_top.phy.preamble_errors;
    cut_at = $realtime;
    note($sformatf("reset: PLL B lock dropped at %0.3f us, in the first %s datagram", $realtime / 1.0e6, name));
    force tb_top.dut.clocks.lock_b = 1'b0;
    repeat (4) @(posedge tb_top.dut.sdram_domain_clk);
    if (quiet && payload_cut(unit)) payload_cuts[unit] = payload_cuts[unit] + 1;
    payload_cut_detail[unit] = $sformatf("reset at %0.3f us in %s, other writer in %s with %0d entries, sender %s, push_cut %0d",
                                         cut_at / 1.0e6, payload_state(unit), other_state, other_level, sender_state,
                                         payload_cut(unit));
    #(20.0e6);
    release tb_top.dut.clocks.lock_b;

    // Follow the waiting datagram from the first sdram edge after the release
    wait (tb_top.dut.eth_tx_reset);
    @(negedge tb_top.dut.eth_tx_reset);
    if (payload_hold_extra_cycles > 0) hold_payload_fifo(unit, 1'b1);
    edge_count = 1;
    @(posedge tb_top.dut.sdram_domain_clk);
    if (payload_state(unit) == "ROOM_WAIT" && payload_cut(unit)) payload_waiting[unit] = 1;
    while (!payload_taken(unit) && edge_count < 256) begin
      if (payload_hold_extra_cycles > 0 && edge_count == 3 + payload_hold_extra_cycles) begin
        @(negedge tb_top.dut.sdram_domain_clk);
        hold_payload_fifo(unit, 1'b0);
      end
      @(posedge tb_top.dut.sdram_domain_clk);
      edge_count = edge_count + 1;
    end
    if (payload_hold_extra_cycles > 0) hold_payload_fifo(unit, 1'b0);
    if (payload_taken(unit)) begin
      payload_take_edge[unit] = edge_count;
      payload_first_kind[unit] = payload_kind(unit);
    end
    note($sformatf("reset: %s datagram waiting at the eth_tx release, first entry taken on sdram edge %0d after it",
                   name, payload_take_edge[unit]));

    // The next datagram of this writer at the pins is the one cut
    found = 1'b0;
    give_up = $realtime + 200.0e6;
    while (!found && $realtime < give_up) begin
      next_pins_frame(give_up);
      if (pins_frame.size() >= 66 && {pins_frame[12], pins_frame[13]} == 16'h0800 && pins_frame[23] == 8'd17 &&
          {pins_frame[36], pins_frame[37]} == tb_top.phy.data_port && pins_frame[44] == 8'(unit == 0 ? 1 : 2))
        found = 1'b1;
    end
    if (found) begin
      integer layer, number, first, count, width, bytes;
      layer = integer'(pins_frame[45]);
      number = integer'({pins_frame[46], pins_frame[47], pins_frame[48], pins_frame[49]});
      first = integer'({pins_frame[54], pins_frame[55]});
      count = integer'({pins_frame[56], pins_frame[57]});
      width = integer'({pins_frame[58], pins_frame[59]});
      bytes = integer'({pins_frame[38], pins_frame[39]}) - 8;
      if (unit == 0) payload_model_wrong[unit] = volume_words_wrong(number, layer, first, count, width);

      // Let the PHY model judge the frame before its counts are read
      repeat (4) @(posedge tb_top.rgmii_txc);
      if (number == wanted_number && first == wanted_first && layer == 0 &&
          bytes == 24 + (unit == 0 ? 2 : 4) * count * width &&
          tb_top.phy.fcs_errors + tb_top.phy.length_errors + tb_top.phy.preamble_errors == phy_errors)
        payload_at_pins[unit] = 1;
      payload_pins_detail[unit] = $sformatf("number %0d, layer %0d, first %0d, %0d x %0d values in %0d bytes, %0d frames damaged on the wire%s",
                                            number, layer, first, count, width, bytes,
                                            tb_top.phy.fcs_errors + tb_top.phy.length_errors +
                                            tb_top.phy.preamble_errors - phy_errors,
                                            unit == 0 ? $sformatf(", %0d values differ from the model", payload_model_wrong[unit]) : "");
    end else begin
      payload_pins_detail[unit] = "no datagram of this writer at the pins within 200 us";
    end
    note($sformatf("reset: %s datagram at the pins: %s", name, payload_pins_detail[unit]));

    // Let the read-out end before the host script goes on
    give_up = $realtime + 20.0e9;
    while (payload_state(unit) != "IDLE" && $realtime < give_up) #(1.0e6);
    #(100.0e6);
    tb_top.phy.script_mark = "";
  endtask

  // Start each first access when the host script reaches its mark
  string first_mark_seen = "";

  initial begin
    forever begin
      #(10000);
      if (tb_top.phy.script_mark != first_mark_seen) begin
        first_mark_seen = tb_top.phy.script_mark;
        if (first_mark_seen == "first_cycle_core") begin
          first_requested[1] = first_requested[1] + 1;
          fork command_after_release(1); join_none
        end else if (first_mark_seen == "first_cycle_sdram") begin
          first_requested[2] = first_requested[2] + 1;
          fork command_after_release(2); join_none
          fork weight_at_release(); join_none
        end else if (first_mark_seen == "first_cycle_eth_tx") begin
          first_requested[4] = first_requested[4] + 1;
          fork eth_tx_reset_between_frames(); join_none
        end else if (first_mark_seen == "payload_volume") begin
          payload_requested[0] = payload_requested[0] + 1;
          fork payload_reset(0); join_none
        end else if (first_mark_seen == "payload_snapshot") begin
          payload_requested[1] = payload_requested[1] + 1;
          fork payload_reset(1); join_none
        end else if (first_mark_seen == "reset_tx_delays") begin
          first_requested[5] = first_requested[5] + 1;
          fork tx_reset_in_delay_sweep(); join_none
          tb_top.phy.script_mark = "";
        end else if (first_mark_seen.len() > 13 && first_mark_seen.substr(0, 12) == "check_slot_3:") begin
          check_first_slot_write(first_mark_seen);
          tb_top.phy.script_mark = "";
        end
      end
    end
  end

  // Report the port and domain checks of every window that ran
  function automatic void report();
    string tested, plan;
    bit planned_run;
    close_window();
    planned_run = $test$plusargs("reset_plan");
    if ($value$plusargs("reset_plan=%s", plan)) begin
      for (integer d = 0; d < DOMAINS; d++) begin
        string name = DOMAIN_NAMES[d];
        bit planned = 1'b0;
        for (integer at = 0; at + name.len() <= plan.len(); at++)
          if (plan.substr(at, at + name.len() - 1) == name && (at == 0 || plan.getc(at - 1) == ",") &&
              (at + name.len() == plan.len() || plan.getc(at + name.len()) == ",")) planned = 1'b1;
        if (planned) check(windows[d] > 0, $sformatf("reset_%s_ran", name), $sformatf("%0d windows", windows[d]));
      end
    end
    tested = "";
    for (integer d = 0; d < DOMAINS; d++) if (windows[d] > 0) tested = {tested, " ", DOMAIN_NAMES[d]};
    note($sformatf("reset: domains tested:%s", tested));
    check(transfers_in_reset[POWER_UP] == 0, "power_up_ports_closed_in_reset",
          transfers_in_reset[POWER_UP] == 0 ? $sformatf("%0d releases", releases_seen[POWER_UP])
                                            : first_transfer_in_reset[POWER_UP]);
    // Every reset keeps its ports closed. The rest needs a reset plan, so
    // runs that reset a domain for other reasons are not judged by it.
    for (integer d = 0; d < DOMAINS; d++) begin
      string name = DOMAIN_NAMES[d];
      if (windows[d] == 0) continue;
      check(transfers_in_reset[d] == 0, $sformatf("reset_%s_ports_closed", name),
            transfers_in_reset[d] == 0 ? $sformatf("%0d port releases", releases_seen[d])
                                       : $sformatf("%0d transfers, first %s", transfers_in_reset[d],
                                                   first_transfer_in_reset[d]));
      if (!planned_run) continue;
      check(taken_after_release[d] > 0 && late_after_release[d] == 0,
            $sformatf("reset_%s_access_after_release_taken", name),
            $sformatf("%0d ports offered in the first cycle, %0d followed, %0d taken (longest wait %0d cycles, earliest offer %0d cycles after), %0d withdrawn by their unit, %0d kept waiting%s",
                      offered_at_release[d], offers_followed[d], taken_after_release[d], longest_take[d],
                      earliest_offer[d], withdrawn_after_release[d], late_after_release[d],
                      first_late_offer[d] == "" ? "" : {", first ", first_late_offer[d]}));
    end

    if (!planned_run) return;

    // Causes that the testbench drives itself
    if (windows[3] > 0)
      check(rx_clock_stops > 0 && rx_frames_cut > 0, "reset_eth_rx_frame_on_the_wire",
            $sformatf("%0d clock stops, %0d frames cut", rx_clock_stops, rx_frames_cut));
    // The frame checks belong to the reset that cuts a reply, so they are
    // left out only where the run places payload datagrams instead
    if (windows[4] > 0 && (pll_b_cuts_requested > 0 || payload_requested[0] + payload_requested[1] == 0)) begin
      check(tx_frames_cut > 0, "reset_eth_tx_frame_leaving", $sformatf("%0d frames cut", tx_frames_cut));
      check(phy_bad_cut <= tx_frames_cut, "reset_eth_tx_only_the_cut_frame_lost",
            $sformatf("%0d frames seen bad by the PHY", phy_bad_cut));
      check(tb_top.phy.retransmits > 0 && tb_top.phy.timeouts == 0, "reset_eth_tx_reply_retransmitted",
            $sformatf("%0d retransmits, %0d commands unanswered", tb_top.phy.retransmits,
                      tb_top.phy.timeouts));
    end
    if (windows[5] > 0) begin
      check(pulses_cut > 0 && outputs_left_high == 0, "reset_tx_outputs_low_at_once",
            $sformatf("%0d pulses cut, %0d outputs high 20 ns later", pulses_cut, outputs_left_high));
      check(link_held_after_tx >= 1024.0 * 8333.0, "reset_tx_link_held_1024_ticks",
            $sformatf("link domain released %0.2f us after the tx reset", link_held_after_tx / 1.0e6));
    end
    if ($test$plusargs("slot2_image"))
      check(uploads_checked == 1 && (upload_words_wrong > 0 ? upload_state == 3 : upload_state == 2),
            "reset_sdram_cut_upload_judged_by_its_image",
            $sformatf("%0d words differ, slot state %0d", upload_words_wrong, upload_state));
    if (windows[0] > 0 || windows[5] > 0)
      check(link_releases > 0 && link_releases_with_data == link_releases, "reset_link_frame_at_first_edge",
            $sformatf("%0d of %0d link releases with the board sending", link_releases_with_data,
                      link_releases));
    if (windows[0] > 0 || windows[5] > 0)
      check(relocks >= windows[0] + windows[5] && lanes_down_at < 0.0, "reset_lanes_lock_again",
            $sformatf("%0d relocks, longest %0.1f us", relocks, longest_relock / 1.0e6));

    // Accesses placed in the first cycle after a release
    for (integer d = 1; d < DOMAINS; d++) begin
      string name = DOMAIN_NAMES[d];
      if (d == 3 || d == 5 || first_requested[d] == 0) continue;
      check(first_commands[d] == first_requested[d] && first_commands_late[d] == 0 &&
            first_commands_kept[d] == first_commands[d], $sformatf("reset_%s_command_in_first_receive_cycle", name),
            $sformatf("%0d of %0d commands placed, latest %0.1f ns after the release (one receive cycle is %0.1f ns), %0d committed by the receiver",
                      first_commands[d], first_requested[d], first_command_delay[d] / 1000.0,
                      RX_PERIOD_PS / 1000.0, first_commands_kept[d]));
    end
    if (windows[1] > 0)
      check(core_releases > 0 && core_releases_with_data == core_releases, "reset_core_frame_at_first_link_edge",
            $sformatf("%0d of %0d core releases with the board sending", core_releases_with_data, core_releases));
    if (first_requested[2] > 0)
      check(slot3_checked == 1 && slot3_expected > 0 && slot3_words == slot3_expected && slot3_wrong == 0,
            "reset_sdram_first_slot_write_in_sdram",
            $sformatf("%0d checks, %0d of %0d words compared, %0d differ", slot3_checked, slot3_words,
                      slot3_expected, slot3_wrong));
    if (first_requested[2] > 0)
      check(weight_releases == first_requested[2] && weight_offers_at_release == weight_releases &&
            weight_offers_taken == weight_releases, "reset_sdram_merge_weight_in_first_cycle_taken",
            $sformatf("%0d releases in a weight sweep, %0d with a weight offered in the first core cycle, %0d taken (%0d cycles)",
                      weight_releases, weight_offers_at_release, weight_offers_taken, weight_take_cycles));

    // Datagrams cut at a payload FIFO and written again after the release
    for (integer unit = 0; unit < PAYLOAD_UNITS; unit++) begin
      string name = PAYLOAD_NAMES[unit];
      if (payload_requested[unit] == 0) continue;
      check(payload_cuts[unit] == payload_requested[unit], $sformatf("reset_eth_tx_%s_datagram_cut", name),
            payload_cut_detail[unit]);
      check(payload_waiting[unit] == 1 && payload_first_kind[unit] == 2 &&
            payload_take_edge[unit] == PAYLOAD_TAKE_EDGE[unit],
            $sformatf("reset_eth_tx_%s_datagram_written_at_release", name),
            $sformatf("%s in the first sdram cycle after the release, first entry of kind %0d taken on sdram edge %0d (specification: edge %0d)",
                      payload_waiting[unit] == 1 ? string'("waiting") : string'("not waiting"), payload_first_kind[unit],
                      payload_take_edge[unit], PAYLOAD_TAKE_EDGE[unit]));
      check(payload_at_pins[unit] == 1 && (unit == 1 || payload_model_wrong[unit] == 0),
            $sformatf("reset_eth_tx_%s_datagram_at_the_pins", name), payload_pins_detail[unit]);
    end
    check(weight_pending == '0 && weights_lost == 0, "merge_weights_reach_the_merger",
          $sformatf("%0d weights taken, %0d arrived, %0d lost before the same entry was written again, %0d still on their way",
                    weights_taken, weights_arrived, weights_lost, $countones(weight_pending)));
    if (windows[5] > 0)
      check(tx_register_releases >= windows[5] && tx_register_wrong == 0, "reset_tx_registers_after_release",
            $sformatf("%0d tx releases, registers in the sequencer at most %0d tx cycles later, %0d wrong",
                      tx_register_releases, tx_register_cycles, tx_register_wrong));
    if (first_requested[5] > 0) begin
      check(delay_resets == first_requested[5] && delay_offers_at_release == delay_resets &&
            delay_offers_taken == delay_resets, "reset_tx_delay_write_in_first_cycle_taken",
            $sformatf("%0d resets in a delay sweep, %0d with a write offered in the first core cycle, %0d taken (%0d cycles)",
                      delay_resets, delay_offers_at_release, delay_offers_taken, delay_take_cycles));
    end
    check(delay_pending == '0 && delay_writes_lost == 0, "delay_writes_reach_the_sequencer",
          $sformatf("%0d writes taken, %0d arrived, %0d lost before the same entry was written again%s, %0d still on their way",
                    delay_writes_taken, delay_writes_arrived, delay_writes_lost,
                    first_lost_delay == "" ? "" : {" (first ", first_lost_delay, ")"}, $countones(delay_pending)));
  endfunction

endmodule
