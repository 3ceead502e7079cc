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
  integer      pings_started = 0;
  logic [31:0] started_pings [$];

  always @(posedge tb_top.`BEAM_PATH.core_clk) begin
    if (tb_top.`BEAM_PATH.beam_ping_start) begin
      if (ping_log != 0) begin
        $fdisplay(ping_log, "%0d %0d %0d %0.0f %0d %0d", pings_started,
                  tb_top.`BEAM_PATH.beam_desc.ping_number, tb_top.`BEAM_PATH.beam_desc.sweep,
                  $realtime, tb_top.`BEAM_PATH.beam_slot, tb_top.`BEAM_PATH.beam_table_id);
        $fflush(ping_log);
      end
      started_pings.push_back({tb_top.`BEAM_PATH.beam_desc.ping_number, tb_top.`BEAM_PATH.beam_desc.sweep});
      pings_started = pings_started + 1;
    end
  end

  // Follow each ping start into the fan writer's bin FIFO and out of it,
  // so that every fan is logged with the ordinal of its ping. Ping and
  // sweep numbers start again at 0 after a tx reset, so they only confirm
  // the ordinal. The detector delays a ping start by a few cycles, so the
  // start entry belongs to the latest ping started. Entries that a reset
  // empties from the FIFO are skipped at the next start entry taken, and
  // an sdram reset of the writer empties both sides.
  typedef struct {
    integer      ordinal;
    logic [31:0] ping;
  } start_entry_t;

  start_entry_t fan_starts [$];
  integer       fan_ping = -1;

  always @(posedge tb_top.dut.core_clk) begin
    if (tb_top.dut.fans.bin_fifo.push && tb_top.dut.fans.bin_fifo.wr_data[34:32] == 3'd1) begin
      start_entry_t entry;
      entry.ping = tb_top.dut.fans.bin_fifo.wr_data[31:0];
      entry.ordinal = (pings_started > 0 && started_pings[pings_started - 1] == entry.ping)
                      ? pings_started - 1 : -1;
      fan_starts.push_back(entry);
    end
  end

  // Log every closed fan from the SDRAM backdoor once its header has landed,
  // and look out for the fan of a ping placed after an sdram reset
  integer      fans_closed = 0;
  logic [15:0] placed_fan_ping = '0;
  bit          placed_fan_wanted = 1'b0;
  integer      placed_fan_closed = 0;

  integer closed_pings [$];

  task automatic log_fan(input integer buffer_index);
    logic [23:0] header;
    logic [31:0] words [8];
    integer number;
    integer ordinal;
    #(2.0e6);
    ordinal = closed_pings.pop_front();
    number = fans_closed;
    fans_closed = fans_closed + 1;
    header = FAN_HEADER_BASE_WORD + 24'(buffer_index * 8);
    for (integer w = 0; w < 8; w++) words[w] = tb_top.sdram.memory[tb_top.sdram.word_location(header + 24'(w))];
    if (placed_fan_wanted && words[1][15:0] == placed_fan_ping) placed_fan_closed = placed_fan_closed + 1;
    if (fan_log != 0) begin
      $fdisplay(fan_log, "%0d %0d %0d %0d %0d %0.0f %0d", number, words[1], words[2], words[3][2:0],
                words[4][20:16], $realtime, ordinal);
      $fflush(fan_log);
    end
    tb_top.sdram.dump_file(header, 8, $sformatf("%s/dut_fan_header_order_%0d.bin", out_dir, number));
    tb_top.sdram.dump_file(FAN_BASE_WORD + 24'(buffer_index) * FAN_STRIDE_WORD,
                           integer'(words[4][15:0]) * integer'(words[3][31:16]) / 2,
                           $sformatf("%s/dut_fan_order_%0d.bin", out_dir, number));
  endtask

  // Close a fan before taking the next start entry, which can come in the
  // same cycle. The ordinal is queued here, because a forked call reads its
  // arguments only once it runs.
  always @(posedge tb_top.dut.sdram_domain_clk) begin
    if (tb_top.dut.fan_closed) begin
      integer buffer_index;
      buffer_index = 8 * integer'(tb_top.dut.closed_buffer) + integer'(tb_top.dut.closed_sector);
      closed_pings.push_back(fan_ping);
      fork log_fan(buffer_index); join_none
    end

    if (tb_top.dut.fans.sdram_reset) begin
      fan_starts.delete();
      fan_ping = -1;
    end else if (tb_top.fan_ping_start) begin
      bit found;
      found = 1'b0;
      fan_ping = -1;
      while (fan_starts.size() > 0 && !found) begin
        start_entry_t entry;
        entry = fan_starts.pop_front();
        found = entry.ping == tb_top.dut.fans.head_payload;
        if (found) fan_ping = entry.ordinal;
        else note($sformatf("fans: start entry of ping %0d lost before the SDRAM side", entry.ordinal));
      end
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
  // lost, because a later sweep would otherwise hide the loss. A core reset
  // drops a write still on its source side of the crossing, and returns
  // the register file's table to its defaults, which it then sends whole;
  // such a write is counted as cut, and its entry must be taken again
  // after the reset and arrive.
  logic [127:0] delay_pending = '0;
  logic [127:0] delay_cut = '0;
  integer       delay_writes_taken = 0;
  integer       delay_writes_arrived = 0;
  integer       delay_writes_lost = 0;
  integer       delay_writes_cut = 0;
  integer       delay_cut_resent = 0;
  string        first_lost_delay = "";

  always @(posedge tb_top.dut.core_clk) begin
    if (tb_top.dut.transmit.sequencer.core_reset && delay_pending != '0) begin
      delay_writes_cut = delay_writes_cut + $countones(delay_pending);
      delay_cut = delay_cut | delay_pending;
      delay_pending = '0;
    end
    if (tb_top.dut.proj_delay_valid && tb_top.dut.proj_delay_ready) begin
      if (delay_cut[tb_top.dut.proj_delay_address]) begin
        delay_cut[tb_top.dut.proj_delay_address] = 1'b0;
        delay_cut_resent = delay_cut_resent + 1;
      end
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

  // Accesses placed on the cycle where a port opens after a release. A
  // diagnostic run can move each of them by some cycles of its port's
  // clock, to see the checks fail.
  integer first_access_shift = 0;
  localparam int PLACE_ATTEMPTS = 3;

  initial if ($value$plusargs("first_access_shift=%d", first_access_shift)) ;

  // Command frames that the host script leaves for the testbench to send
  string script_frames [string];

  initial begin
    string path, line, name, text;
    integer file;
    if ($value$plusargs("phy_script=%s", path)) begin
      file = $fopen(path, "r");
      if (file != 0) begin
        while (!$feof(file)) begin
          line = "";
          void'($fgets(line, file));
          if ($sscanf(line, "# frame %s %s", name, text) == 2) script_frames[name] = text;
        end
        $fclose(file);
      end
    end
  end

  // Send a command frame as the host, with the next sequence number
  task automatic send_frame(input string name);
    if (!script_frames.exists(name)) begin
      note($sformatf("reset: the host script gives no frame %s", name));
      return;
    end
    tb_top.phy.sequence_counter = tb_top.phy.sequence_counter + 16'd1;
    tb_top.phy.queue_hex(script_frames[name], 1'b0, 1'b1, tb_top.phy.sequence_counter);
  endtask

  function automatic longint floor_div(input longint value, input longint divisor);
    return value >= 0 ? value / divisor : -((-value + divisor - 1) / divisor);
  endfunction

  // Core edges, counted from power-up, and the latest sdram edge
  longint  core_index = 0;
  realtime core_time = 0.0;
  longint  core_base_index = 0;
  realtime core_base_time = 0.0;
  real     core_period = 8333.3;
  realtime sdram_time = 0.0;

  // Half-band ready events, by sample
  longint  half_edges [$];
  int      half_samples [$];

  // Ping starts at the snapshot (ping_valid) and at the fan writer, each
  // timed from the half-band event before it. A ping that the beam path
  // drops starts the fan writer a few cycles early, so the delay most
  // often seen is the one aimed at.
  integer  pings_valid = 0;
  int      ping_sample_last = 0;
  int      ping_sample_step = 0;
  longint  ping_valid_edge = 0;
  int      valid_sample_offset = 0;
  longint  valid_delays [$];
  integer  bin_starts = 0;
  longint  bin_start_edge = 0;
  int      bin_sample_offset = 0;
  longint  bin_delays [$];
  logic [15:0] bin_start_ping = '0;

  function automatic longint usual_delay(input longint delays [$]);
    longint usual = -1;
    int     most = 0;
    foreach (delays[i]) begin
      int count = 0;
      foreach (delays[j]) if (delays[j] == delays[i]) count++;
      if (count >= most) begin
        most = count;
        usual = delays[i];
      end
    end
    return usual;
  endfunction

  // Edge on which the sdram reset request last changed
  logic    sdram_request_seen = 1'b1;
  longint  sdram_request_edge = 0;

  always @(posedge tb_top.dut.core_clk) begin
    core_index = core_index + 1;
    core_time = $realtime;
    if (core_index == 1000) begin
      core_base_index = core_index;
      core_base_time = $realtime;
    end else if (core_index > 2000) begin
      core_period = ($realtime - core_base_time) / real'(core_index - core_base_index);
    end

    // Keep a run of consecutive samples
    if (tb_top.dut.half_ready_valid) begin
      if (half_samples.size() > 0 && 16'(tb_top.dut.half_ready_sample) != 16'(half_samples[$] + 1)) begin
        half_edges.delete();
        half_samples.delete();
      end
      half_edges.push_back(core_index);
      half_samples.push_back(int'(tb_top.dut.half_ready_sample));
      if (half_edges.size() > 1000) begin
        void'(half_edges.pop_front());
        void'(half_samples.pop_front());
      end
    end

    if (tb_top.dut.ping_valid) begin
      if (pings_valid > 0) ping_sample_step = int'(tb_top.dut.ping_sample) - ping_sample_last;
      ping_sample_last = int'(tb_top.dut.ping_sample);
      ping_valid_edge = core_index;
      pings_valid = pings_valid + 1;
      if (half_edges.size() > 0) begin
        valid_sample_offset = ping_sample_last - half_samples[$];
        valid_delays.push_back(core_index - half_edges[$]);
        if (valid_delays.size() > 8) void'(valid_delays.pop_front());
      end
    end

    if (tb_top.dut.bin_ping_start) begin
      bin_start_edge = core_index;
      bin_start_ping = tb_top.dut.bin_desc.ping_number;
      bin_starts = bin_starts + 1;
      if (half_edges.size() > 0) begin
        bin_sample_offset = half_samples[$] - ping_sample_last;
        bin_delays.push_back(core_index - half_edges[$]);
        if (bin_delays.size() > 8) void'(bin_delays.pop_front());
      end
    end

    if (tb_top.dut.settings.domain_reset[2] !== sdram_request_seen) begin
      sdram_request_seen = tb_top.dut.settings.domain_reset[2];
      sdram_request_edge = core_index - 1;
    end
  end

  always @(posedge tb_top.dut.sdram_domain_clk) sdram_time = $realtime;

  // PHY line clock, the receive clock behind it, frame starts and the
  // receiver's first byte and descriptor push
  realtime line_time = 0.0;
  real     rx_skew = 2000.0;
  realtime frame_started_at = 0.0;
  realtime first_byte_at = 0.0;
  realtime descriptor_at = 0.0;
  integer  frame_starts = 0;

  always @(posedge tb_top.phy.line_clk) line_time = $realtime;
  always @(posedge tb_top.rgmii_rx_ctl) begin
    frame_started_at = $realtime;
    frame_starts = frame_starts + 1;
  end

  always @(posedge tb_top.rgmii_rxc) begin
    if ($realtime > line_time && $realtime - line_time < tb_top.phy.clock_period) rx_skew = $realtime - line_time;
    if (tb_top.dut.host.receiver.data_valid && !tb_top.dut.host.receiver.active) first_byte_at = $realtime;
    if (tb_top.dut.host.rx_descriptor_push) descriptor_at = $realtime;
  end

  function automatic realtime core_edge_time(input longint index);
    return core_time + real'(index - core_index) * core_period;
  endfunction

  // Receive cycles from the frame start to an event on the receive clock
  function automatic integer receive_cycles(input realtime from_line, input realtime at_rxc);
    return integer'((at_rxc - rx_skew - from_line) / tb_top.phy.clock_period);
  endfunction

  // Time at which to queue a frame so that its start on the pins is
  // `cycles` receive cycles ahead of the receive edge `at_rxc`
  function automatic realtime queue_time(input realtime at_rxc, input integer cycles);
    return at_rxc - rx_skew - (real'(cycles) + 0.5) * tb_top.phy.clock_period;
  endfunction

  // Half-band events repeat their pattern of 1,200 and 1,201 core cycles
  // with the beat of the oscillators. Return the shortest period that the
  // whole history keeps, or 0 before it has been seen twice.
  function automatic int half_period();
    int last = half_edges.size() - 1;
    for (int period = 1; period <= 400 && 2 * period <= last; period++) begin
      bit same = 1'b1;
      for (int i = period + 1; same && i <= last; i++)
        if (half_edges[i] - half_edges[i - 1] != half_edges[i - period] - half_edges[i - period - 1]) same = 1'b0;
      if (same) return period;
    end
    return 0;
  endfunction

  // Core edge of the half-band event of a sample, looked up or stepped on
  // from the latest one with the intervals one period earlier
  function automatic longint half_edge_of(input int sample);
    int      last = half_edges.size() - 1;
    int      period, ahead;
    longint  steps [$];
    longint  edge_index;
    if (last < 1) return -1;
    ahead = sample - half_samples[last];
    if (ahead <= 0) return -ahead <= last ? half_edges[last + ahead] : -1;
    period = half_period();
    edge_index = half_edges[last];
    for (int step = 1; step <= ahead; step++) begin
      longint interval;
      int     earlier = last + step - period;
      if (period == 0) interval = 1200;
      else if (earlier <= last) interval = half_edges[earlier] - half_edges[earlier - 1];
      else interval = steps[earlier - last - 1];
      steps.push_back(interval);
      edge_index = edge_index + interval;
    end
    return edge_index;
  endfunction

  // Core edge on which the write hold of a core-to-sdram FIFO lifts when
  // the sdram reset request falls on core edge `request`. Core and sdram
  // edges lie on the 600 MHz grid of PLL A, five and six steps apart, and
  // an edge that meets the request or the reset in the same step does not
  // count, as in the RTL. The sdram reset and the FIFO hold are each
  // released by a three-stage reset_sync. Should a hold lift elsewhere,
  // the difference is kept for that phase of the request and used from
  // then on.
  localparam int SDRAM_SYNC_EDGES = 3;
  localparam int HOLD_LIFT_EDGES = 3;
  integer hold_correction [2][6];

  initial for (int unit = 0; unit < 2; unit++) for (int phase = 0; phase < 6; phase++) hold_correction[unit][phase] = 0;

  function automatic longint grid_offset();
    return longint'($floor((sdram_time - core_time) / (core_period / 5.0) + 0.5));
  endfunction

  function automatic int request_phase(input longint request);
    longint at = 5 * (request - core_index) - grid_offset();
    return int'(((at % 30) + 30) % 30) / 5;
  endfunction

  function automatic longint hold_lift(input int unit, input longint request);
    longint offset = grid_offset();
    longint at = 5 * (request - core_index);
    longint released = offset + 6 * (floor_div(at - offset, 6) + SDRAM_SYNC_EDGES);
    return core_index + floor_div(released, 5) + HOLD_LIFT_EDGES + hold_correction[unit][request_phase(request)];
  endfunction

  // Command path of a CONTROL write, from the frame start to the request
  // edge, measured on each write
  integer control_line_cycles = 0;
  integer control_core_edges = 0;

  task automatic measure_control_write(input integer starts, output bit measured);
    realtime started, give_up;
    logic    request_was;
    longint  first_edge;
    measured = 1'b0;
    give_up = $realtime + 20.0e6;
    while (frame_starts <= starts && $realtime < give_up) @(posedge tb_top.dut.core_clk);
    started = frame_started_at;
    request_was = sdram_request_seen;
    while (!(descriptor_at > started && sdram_request_seen !== request_was) && $realtime < give_up)
      @(posedge tb_top.dut.core_clk);
    if ($realtime >= give_up) return;
    control_line_cycles = receive_cycles(started, descriptor_at);
    first_edge = core_index + 1 - longint'($ceil((core_time - descriptor_at - 1.0) / core_period));
    control_core_edges = integer'(sdram_request_edge - first_edge + 1);
    measured = 1'b1;
  endtask

  // Placements after an sdram reset: a ping start reaching the snapshot
  // (unit 0, capture FIFO) or the fan writer (unit 1, bin FIFO) on the
  // core edge where the FIFO's write hold lifts. The snapshot pushes its
  // start entry one edge later, the fan writer its first entry two later.
  localparam string PLACE_NAMES [2] = '{"capture", "bin"};
  localparam int    PLACE_PUSH [2] = '{1, 2};

  integer placed_requested = 0;
  integer place_attempts [2] = '{0, 0};
  integer placed_taken [2] = '{0, 0};
  integer placed_wait [2] = '{-1, -1};
  integer placed_opening [2] = '{-1, -1};
  integer capture_started = 0;
  longint place_opening_edge [2] = '{0, 0};
  string  place_detail [2] = '{"not reached", "not reached"};

  // Core edge on which the write hold of each FIFO last lifted
  longint fifo_opening [2] = '{0, 0};
  integer fifo_openings [2] = '{0, 0};

  always @(negedge tb_top.dut.snapshots.capture_fifo.wr_hold) begin
    fifo_opening[0] = core_index;
    fifo_openings[0] = fifo_openings[0] + 1;
  end

  always @(negedge tb_top.dut.fans.bin_fifo.wr_hold) begin
    fifo_opening[1] = core_index;
    fifo_openings[1] = fifo_openings[1] + 1;
  end

  task automatic wait_half_sample(input int sample, input realtime give_up);
    while ((half_samples.size() == 0 || half_samples[$] < sample) && $realtime < give_up)
      @(posedge tb_top.dut.core_clk);
  endtask

  task automatic place_after_sdram(input int unit, output bit aimed);
    int      target_sample, event_sample;
    longint  target, request, chosen, event_edge, opening, foreseen;
    int      phase;
    realtime give_up, low, high, queue_at, pushed;
    integer  pings_before, starts_before, starts, openings_before;
    bit      measured, release_measured;
    string   name = PLACE_NAMES[unit];
    aimed = 1'b0;
    give_up = $realtime + 8.0e9;

    // Time the next ping from the last two, once the latest has reached
    // the fan writer
    while (!(pings_valid >= 2 && valid_delays.size() > 0 && (unit == 0 || bin_start_edge > ping_valid_edge)) &&
           $realtime < give_up)
      @(posedge tb_top.dut.core_clk);
    pings_before = pings_valid;
    starts_before = bin_starts;
    event_sample = ping_sample_last + ping_sample_step;
    target_sample = unit == 0 ? event_sample - valid_sample_offset : event_sample + bin_sample_offset;

    // Reset the domain 50 us ahead, and arm the snapshot while it lasts
    wait_half_sample(target_sample - 5, give_up);
    starts = frame_starts;
    send_frame("sdram_reset");
    measure_control_write(starts, measured);
    if (unit == 0) begin
      #(2.0e6);
      send_frame("snapshot_arm");
    end

    // Aim the release once the half-band event before the target is seen
    wait_half_sample(target_sample - 1, give_up);
    target = half_edge_of(target_sample) + usual_delay(unit == 0 ? valid_delays : bin_delays);
    chosen = -1;
    for (request = target; request > target - 40 && chosen < 0; request--)
      if (hold_lift(unit, request) == target - first_access_shift) chosen = request;
    queue_at = -1.0;
    if (chosen >= 0 && measured) begin
      // Push the descriptor between the two core edges ahead of the path
      // from it to the request
      low = core_edge_time(chosen - control_core_edges) + 2.0;
      high = core_edge_time(chosen - control_core_edges + 1) - 2.0;
      pushed = line_time + rx_skew + tb_top.phy.clock_period *
               $ceil((low - line_time - rx_skew) / tb_top.phy.clock_period);
      if (pushed < high) queue_at = queue_time(pushed, control_line_cycles);
    end
    place_attempts[unit] = place_attempts[unit] + 1;
    if (queue_at > $realtime) #(queue_at - $realtime);
    starts = frame_starts;
    openings_before = fifo_openings[unit];
    send_frame("sdram_release");
    measure_control_write(starts, release_measured);

    // See where the ping start landed against the opening
    while (!(fifo_openings[unit] > openings_before &&
             (unit == 0 ? pings_valid > pings_before : bin_starts > starts_before)) && $realtime < give_up)
      @(posedge tb_top.dut.core_clk);
    opening = fifo_opening[unit];
    place_opening_edge[unit] = opening;
    event_edge = unit == 0 ? ping_valid_edge : bin_start_edge;
    note($sformatf("reset: %s placement %0d aimed the ping start at core edge %0d with the request on %0d (%0s), ping start on %0d, FIFO open on %0d, request on %0d",
                   name, place_attempts[unit], target, chosen, queue_at > 0.0 ? "placed" : "no fit",
                   event_edge, opening, sdram_request_edge));

    // Learn the phase correction where the hold lifted elsewhere than foreseen
    foreseen = hold_lift(unit, chosen);
    phase = request_phase(chosen);
    if (release_measured && chosen == sdram_request_edge && opening != foreseen)
      hold_correction[unit][phase] = hold_correction[unit][phase] + integer'(opening - foreseen);
    aimed = event_edge - opening == first_access_shift;
    if (!aimed)
      place_detail[unit] = $sformatf("ping start %0d core edges after the FIFO opened, %0d wanted, in %0d placements",
                                     event_edge - opening, first_access_shift, place_attempts[unit]);
  endtask

  task automatic place_sdram_first();
    bit aimed;
    placed_requested = placed_requested + 1;
    for (int unit = 0; unit < 2; unit++) begin
      aimed = 1'b0;
      for (int attempt = 0; attempt < PLACE_ATTEMPTS && !aimed; attempt++) begin
        place_after_sdram(unit, aimed);
        if (aimed) judge_placement(unit);
      end
    end
    tb_top.phy.script_mark = "";
  endtask

  // Judge a placement that landed where it was aimed, from the port check
  // of the FIFO's write side and what the sdram side did with the entry
  task automatic judge_placement(input int unit);
    realtime give_up, opened;
    integer  delay, expected;
    bit      taken, judged;
    longint  first_edge;
    give_up = $realtime + 5.0e6;
    while (!(unit == 0 ? tb_top.dut.snapshots.capture_fifo.reset_ports.write_port.first_judged
                       : tb_top.dut.fans.bin_fifo.reset_ports.write_port.first_judged) && $realtime < give_up)
      @(posedge tb_top.dut.core_clk);
    if (unit == 0) begin
      judged = tb_top.dut.snapshots.capture_fifo.reset_ports.write_port.first_judged;
      opened = tb_top.dut.snapshots.capture_fifo.reset_ports.write_port.opened_at;
      delay = tb_top.dut.snapshots.capture_fifo.reset_ports.write_port.first_delay;
      placed_wait[unit] = tb_top.dut.snapshots.capture_fifo.reset_ports.write_port.first_wait;
      taken = tb_top.dut.snapshots.capture_fifo.reset_ports.write_port.first_taken;
    end else begin
      judged = tb_top.dut.fans.bin_fifo.reset_ports.write_port.first_judged;
      opened = tb_top.dut.fans.bin_fifo.reset_ports.write_port.opened_at;
      delay = tb_top.dut.fans.bin_fifo.reset_ports.write_port.first_delay;
      placed_wait[unit] = tb_top.dut.fans.bin_fifo.reset_ports.write_port.first_wait;
      taken = tb_top.dut.fans.bin_fifo.reset_ports.write_port.first_taken;
    end

    // Cycles after the first one after the release, as the port check counts
    first_edge = core_index - longint'($floor((core_time - opened) / core_period + 0.5));
    placed_opening[unit] = integer'(place_opening_edge[unit] - first_edge);
    expected = placed_opening[unit] + PLACE_PUSH[unit];
    if (judged && taken && placed_wait[unit] == 0 && delay == expected) placed_taken[unit] = 1;
    if (judged)
      place_detail[unit] = $sformatf("FIFO open on core edge %0d after the release, first entry offered on edge %0d (%0d wanted) and %0s after %0d cycles, %0d placements",
                                     placed_opening[unit] + 1, delay + 1, expected + 1,
                                     taken ? "taken" : "not taken", placed_wait[unit], place_attempts[unit]);
    else
      place_detail[unit] = $sformatf("FIFO open on core edge %0d after the release, no entry offered within 5 us, %0d placements",
                                     placed_opening[unit] + 1, place_attempts[unit]);

    if (unit == 0) begin
      give_up = $realtime + 2.0e6;
      while (tb_top.dut.snapshots.state.name() != "CAPTURE" && $realtime < give_up)
        @(posedge tb_top.dut.sdram_domain_clk);
      if (tb_top.dut.snapshots.state.name() == "CAPTURE") capture_started = 1;
    end else begin
      placed_fan_ping = bin_start_ping;
      placed_fan_wanted = 1;
    end
    note($sformatf("reset: %s placement: %s", PLACE_NAMES[unit], place_detail[unit]));
  endtask

  // Placement after a core reset: a command whose first byte reaches the
  // receiver on the receive cycle where it opens again. A first core reset
  // measures the reset length and that cycle.
  integer  core_reset_edges = 0;
  integer  receiver_open_cycle = 0;
  integer  first_byte_cycles = 0;
  integer  core_placed = 0;
  integer  core_placed_right = 0;
  integer  core_placed_cycle = -1;
  integer  core_placed_offer = -1;
  integer  core_placed_wait = -1;
  bit      core_placed_taken = 1'b0;
  bit      core_placed_answered = 1'b0;
  string   core_placed_detail = "not reached";

  // Receive cycles after a core release until the receiver would take the
  // first byte of a frame: its hold lifted and its room flags set again
  task automatic receiver_opening(output integer cycles);
    cycles = 0;
    do begin
      @(posedge tb_top.rgmii_rxc);
      cycles = cycles + 1;
    end while ((tb_top.dut.host.rx_hold_eth || !tb_top.dut.host.rx_descriptor_room) && cycles < 64);
  endtask

  task automatic calibrate_core();
    realtime asserted;
    integer  starts;
    wait (resets[1]);
    asserted = $realtime;
    wait (!resets[1]);
    core_reset_edges = integer'(($realtime - asserted) / core_period);
    receiver_opening(receiver_open_cycle);

    // Receive cycles from a frame start to its first byte at the receiver
    starts = frame_starts;
    while (!(frame_starts > starts && first_byte_at > frame_started_at)) @(posedge tb_top.rgmii_rxc);
    first_byte_cycles = receive_cycles(frame_started_at, first_byte_at);
    note($sformatf("reset: core reset lasts %0d core cycles, the receiver opens %0d receive cycles after it, a first byte reaches it %0d cycles after the frame starts",
                   core_reset_edges, receiver_open_cycle, first_byte_cycles));
  endtask

  task automatic place_after_core();
    realtime asserted, released, first_rx, first_byte, queue_at, give_up;
    integer  frames_before, starts, landed;
    longint  asserted_edge;
    core_placed = core_placed + 1;
    wait (resets[1]);
    asserted = $realtime;
    asserted_edge = core_index;

    // The release falls on a known core edge, and the receive edges after it
    // follow from the line clock
    released = core_edge_time(asserted_edge + core_reset_edges);
    first_rx = line_time + rx_skew + tb_top.phy.clock_period *
               ($floor((released + 1.0 - line_time - rx_skew) / tb_top.phy.clock_period) + 1.0);
    first_byte = first_rx + real'(receiver_open_cycle + first_access_shift - 1) * tb_top.phy.clock_period;
    queue_at = queue_time(first_byte, first_byte_cycles);
    frames_before = tb_top.phy.frames_received;
    starts = frame_starts;
    if (queue_at > $realtime) #(queue_at - $realtime);
    tb_top.phy.script_mark = "";

    // See where the first byte landed and whether the command was answered
    if (resets[1]) @(negedge resets[1]);
    note($sformatf("reset: core released at %0.3f ns, %0.3f ns foreseen", $realtime / 1000.0, released / 1000.0));
    released = $realtime;
    give_up = $realtime + 20.0e6;
    while (!(frame_starts > starts && first_byte_at > frame_started_at) && $realtime < give_up)
      @(posedge tb_top.rgmii_rxc);
    landed = integer'($floor((first_byte_at - released) / tb_top.phy.clock_period)) + 1;
    core_placed_cycle = landed;
    if (landed == receiver_open_cycle + first_access_shift) core_placed_right = core_placed_right + 1;
    while (!tb_top.dut.host.rx_data_fifo.reset_ports.write_port.first_judged && $realtime < give_up)
      @(posedge tb_top.rgmii_rxc);
    if (tb_top.dut.host.rx_data_fifo.reset_ports.write_port.first_judged)
      core_placed_offer = tb_top.dut.host.rx_data_fifo.reset_ports.write_port.first_delay;
    core_placed_wait = tb_top.dut.host.rx_data_fifo.reset_ports.write_port.first_wait;
    core_placed_taken = tb_top.dut.host.rx_data_fifo.reset_ports.write_port.first_taken;
    give_up = $realtime + 100.0e6;
    while (!(tb_top.phy.frames_received > frames_before && tb_top.phy.reply_opcode == 8'h81) && $realtime < give_up)
      #(50000);
    core_placed_answered = tb_top.phy.frames_received > frames_before && tb_top.phy.reply_opcode == 8'h81;
    core_placed_detail = $sformatf("first byte on receive cycle %0d after the release (the receiver opens on %0d), %0s, OPEN %0s",
                                   landed, receiver_open_cycle,
                                   core_placed_offer < 0 ? "no word offered within 20 us" :
                                   $sformatf("first word offered on cycle %0d and %0s after %0d cycles", core_placed_offer + 1,
                                             core_placed_taken ? "taken" : "not taken", core_placed_wait),
                                   core_placed_answered ? "answered" : "not answered");
    note($sformatf("reset: command placed at the core release: %s", core_placed_detail));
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
          fork place_after_core(); join_none
        end else if (first_mark_seen == "calibrate_core") begin
          fork calibrate_core(); join_none
        end else if (first_mark_seen == "place_sdram_first") begin
          fork place_sdram_first(); join_none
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
      if (d == 1 || d == 3 || d == 5 || first_requested[d] == 0) continue;
      check(first_commands[d] == first_requested[d] && first_commands_late[d] == 0 &&
            first_commands_kept[d] == first_commands[d], $sformatf("reset_%s_command_in_first_receive_cycle", name),
            $sformatf("%0d of %0d commands placed, latest %0.1f ns after the release (one receive cycle is %0.1f ns), %0d committed by the receiver",
                      first_commands[d], first_requested[d], first_command_delay[d] / 1000.0,
                      RX_PERIOD_PS / 1000.0, first_commands_kept[d]));
    end
    if (core_placed > 0)
      check(core_placed_right == core_placed && core_placed_taken && core_placed_wait == 0 &&
            core_placed_offer == receiver_open_cycle + 1 && core_placed_answered,
            "reset_core_command_at_receiver_opening", core_placed_detail);
    if (placed_requested > 0) begin
      check(placed_taken[0] == 1 && capture_started == 1, "reset_sdram_capture_start_at_fifo_opening",
            $sformatf("%s, capture %0s", place_detail[0], capture_started == 1 ? "started" : "not started"));
      check(placed_taken[1] == 1 && placed_fan_closed > 0, "reset_sdram_bin_entry_at_fifo_opening",
            $sformatf("%s, fan of ping %0d %0s", place_detail[1], placed_fan_ping,
                      placed_fan_closed > 0 ? "closed" : "not closed"));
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
          $sformatf("%0d writes taken, %0d arrived, %0d lost before the same entry was written again%s, %0d still on their way, %0d cut by a core reset",
                    delay_writes_taken, delay_writes_arrived, delay_writes_lost,
                    first_lost_delay == "" ? "" : {" (first ", first_lost_delay, ")"}, $countones(delay_pending),
                    delay_writes_cut));
    check(delay_cut == '0 && delay_cut_resent == delay_writes_cut,
          "delay_writes_cut_by_core_reset_sent_again",
          $sformatf("%0d cut, %0d of their entries taken again after the reset, %0d not yet", delay_writes_cut,
                    delay_cut_resent, $countones(delay_cut)));
  endfunction

endmodule
