// Four-state reset check
`timescale 1ps/1ps

// Reset releases and clock cycles of one domain
module domain_watch #(
  parameter NAME = "domain"
) (
  input wire clk,
  input wire reset
);
  integer  releases = 0;
  integer  unknown_resets = 0;
  integer  cycles_after_release = 0;
  realtime first_release = -1.0;
  realtime last_release = -1.0;
  reg      released = 1'b0;
  reg      in_reset = 1'b0;

  // Count a release only after the reset was seen asserted, so that the
  // settling of an unknown reset at time 0 is not taken for one
  always @(reset) begin
    if (reset === 1'b0 && in_reset) begin
      in_reset = 1'b0;
      released = 1'b1;
      releases = releases + 1;
      cycles_after_release = 0;
      last_release = $realtime;
      if (first_release < 0.0) first_release = $realtime;
      $display("     %0s: reset released at %0.3f us", NAME, $realtime / 1.0e6);
      $fflush();
    end else if (reset === 1'b1 && !in_reset) begin
      in_reset = 1'b1;
      $display("     %0s: reset asserted at %0.3f us", NAME, $realtime / 1.0e6);
      $fflush();
    end else if (released && reset !== 1'b0 && reset !== 1'b1) begin
      unknown_resets = unknown_resets + 1;
      $display("     %0s: reset unknown at %0.3f us", NAME, $realtime / 1.0e6);
      $fflush();
    end
  end

  always @(posedge clk) if (released && !in_reset) cycles_after_release = cycles_after_release + 1;
endmodule

// Unknown values on one output, from the first release of its domain on.
// A change is looked at 1 ps later so that zero-delay steps settle, and
// every edge of the domain clock looks again.
module known_watch #(
  parameter NAME = "pin",
  parameter integer WIDTH = 1,
  parameter ALLOW_Z = 1'b0
) (
  input wire             clk,
  input wire             armed,
  input wire [WIDTH-1:0] value
);
  integer          samples = 0;
  integer          unknown_samples = 0;
  realtime         first_unknown = -1.0;
  reg [WIDTH-1:0]  first_value;

  function automatic unknown(input [WIDTH-1:0] sample);
    integer bit_index;
    begin
      unknown = 1'b0;
      for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1)
        if (sample[bit_index] === 1'bx || (!ALLOW_Z && sample[bit_index] === 1'bz)) unknown = 1'b1;
    end
  endfunction

  task automatic look;
    begin
      if (armed) begin
        samples = samples + 1;
        if (unknown(value)) begin
          if (unknown_samples == 0) begin
            first_unknown = $realtime;
            first_value = value;
            $display("     %0s: unknown value %b at %0.3f us", NAME, value, $realtime / 1.0e6);
            $fflush();
          end
          unknown_samples = unknown_samples + 1;
        end
      end
    end
  endtask

  always @(value or armed) #1 look;
  always @(clk) look;
endmodule

module tb_xcheck;
  import sonar_pkg::FAN_HEADER_BASE_WORD;

  // Oscillators
  reg osc_25m = 1'b0;
  reg tcxo_12m8 = 1'b0;

  always #20000 osc_25m = ~osc_25m;
  always #39063 tcxo_12m8 = ~tcxo_12m8;

  // PHY receive clock, forwarded 2 ns after the data as the PHY does
  reg  line_clk = 1'b0;
  wire rgmii_rxc;
  reg  rgmii_rx_ctl = 1'b0;
  reg  [3:0] rgmii_rxd = 4'h0;

  always #4000 line_clk = ~line_clk;
  assign #2000 rgmii_rxc = line_clk;

  wire        sample_clk, ping_sync, sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n;
  wire        sdram_we_n, rgmii_txc, rgmii_tx_ctl, mdc, phy_reset_n;
  wire [1:0]  sdram_ba;
  wire [12:0] sdram_a;
  wire [3:0]  sdram_dqm, rgmii_txd;
  wire [31:0] sdram_dq;
  wire        mdio;
  wire [15:0] proj_a, proj_b;
  wire        link_clk;
  wire [7:0]  link_data;

  pullup (mdio);

  // The duty limiter starts cooled and each tap trains on 4 frames, as in
  // the short top-level runs, to save 31 ms and 1 ms of simulated time
  sonar_top #(
    .COOLED_AT_CONFIGURATION(1'b1),
    .TRAINING_FRAMES_PER_TAP(4)
  ) dut (
    .osc_25m(osc_25m), .tcxo_12m8(tcxo_12m8), .link_clk(link_clk), .link_data(link_data),
    .sample_clk(sample_clk), .ping_sync(ping_sync),
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
    .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
    .sdram_ba(sdram_ba), .sdram_a(sdram_a), .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq),
    .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
    .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd),
    .mdc(mdc), .mdio(mdio), .phy_reset_n(phy_reset_n), .proj_a(proj_a), .proj_b(proj_b)
  );

  xcheck_board board (
    .sample_clk(sample_clk), .ping_sync(ping_sync), .link_clk(link_clk), .link_data(link_data)
  );

  xcheck_sdram sdram (
    .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
    .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm), .dq(sdram_dq)
  );

  // Domains
  domain_watch #(.NAME("link"))   link_domain   (.clk(link_clk),             .reset(dut.link_reset));
  domain_watch #(.NAME("core"))   core_domain   (.clk(dut.core_clk),         .reset(dut.core_reset));
  domain_watch #(.NAME("sdram"))  sdram_domain  (.clk(dut.sdram_domain_clk), .reset(dut.sdram_reset));
  domain_watch #(.NAME("eth_rx")) eth_rx_domain (.clk(rgmii_rxc),            .reset(dut.eth_rx_reset));
  domain_watch #(.NAME("eth_tx")) eth_tx_domain (.clk(dut.eth_tx_clk),       .reset(dut.eth_tx_reset));
  domain_watch #(.NAME("tx"))     tx_domain     (.clk(dut.tx_clk),           .reset(dut.tx_reset));

  // Control outputs, each armed by the first release of its domain
  wire tx_armed = tx_domain.released;
  wire sdram_armed = sdram_domain.released;
  wire eth_tx_armed = eth_tx_domain.released;
  wire core_armed = core_domain.released;

  known_watch #(.NAME("sample_clk"))                 w_sample_clk   (dut.tx_clk, tx_armed, sample_clk);
  known_watch #(.NAME("ping_sync"))                  w_ping_sync    (dut.tx_clk, tx_armed, ping_sync);
  known_watch #(.NAME("proj_a"), .WIDTH(16))         w_proj_a       (dut.tx_clk, tx_armed, proj_a);
  known_watch #(.NAME("proj_b"), .WIDTH(16))         w_proj_b       (dut.tx_clk, tx_armed, proj_b);
  known_watch #(.NAME("sdram_clk"))                  w_sdram_clk    (dut.sdram_domain_clk, sdram_armed, sdram_clk);
  known_watch #(.NAME("sdram_cke"))                  w_sdram_cke    (dut.sdram_domain_clk, sdram_armed, sdram_cke);
  known_watch #(.NAME("sdram_cs_n"))                 w_sdram_cs_n   (dut.sdram_domain_clk, sdram_armed, sdram_cs_n);
  known_watch #(.NAME("sdram_ras_n"))                w_sdram_ras_n  (dut.sdram_domain_clk, sdram_armed, sdram_ras_n);
  known_watch #(.NAME("sdram_cas_n"))                w_sdram_cas_n  (dut.sdram_domain_clk, sdram_armed, sdram_cas_n);
  known_watch #(.NAME("sdram_we_n"))                 w_sdram_we_n   (dut.sdram_domain_clk, sdram_armed, sdram_we_n);
  known_watch #(.NAME("sdram_ba"), .WIDTH(2))        w_sdram_ba     (dut.sdram_domain_clk, sdram_armed, sdram_ba);
  known_watch #(.NAME("sdram_a"), .WIDTH(13))        w_sdram_a      (dut.sdram_domain_clk, sdram_armed, sdram_a);
  known_watch #(.NAME("sdram_dqm"), .WIDTH(4))       w_sdram_dqm    (dut.sdram_domain_clk, sdram_armed, sdram_dqm);
  known_watch #(.NAME("sdram_dq"), .WIDTH(32), .ALLOW_Z(1'b1))
                                                     w_sdram_dq     (dut.sdram_domain_clk, sdram_armed, sdram_dq);
  known_watch #(.NAME("rgmii_txc"))                  w_rgmii_txc    (dut.eth_tx_clk, eth_tx_armed, rgmii_txc);
  known_watch #(.NAME("rgmii_tx_ctl"))               w_rgmii_tx_ctl (dut.eth_tx_clk, eth_tx_armed, rgmii_tx_ctl);
  known_watch #(.NAME("rgmii_txd"), .WIDTH(4))       w_rgmii_txd    (dut.eth_tx_clk, eth_tx_armed, rgmii_txd);
  known_watch #(.NAME("mdc"))                        w_mdc          (dut.core_clk, core_armed, mdc);
  known_watch #(.NAME("mdio"))                       w_mdio         (dut.core_clk, core_armed, mdio);
  known_watch #(.NAME("phy_reset_n"))                w_phy_reset_n  (dut.core_clk, core_armed, phy_reset_n);

  integer passed = 0;
  integer failed = 0;

  task check(input ok, input string name, input string detail);
    begin
      if (ok) passed = passed + 1;
      else    failed = failed + 1;
      if (detail == "") $display("%0s %0s", ok ? "PASS" : "FAIL", name);
      else              $display("%0s %0s  %0s", ok ? "PASS" : "FAIL", name, detail);
      $fflush();
    end
  endtask

  // Report simulated time, so the runner can work out the speed
  initial forever begin
    #(10.0e6);
    $display("     sim %0d us", $rtoi($realtime / 1.0e6));
    $fflush();
  end

  // Frames of the host script, preamble and FCS included. Each line of the
  // plan gives the wait before a frame in microseconds, its length in bytes
  // and a label. A line of length 0 waits up to its time for the event that
  // its label names (committed, fan), and the label end ends the plan.
  localparam integer MAX_STEPS = 64;

  reg [7:0]      frame_bytes [0:65535];
  integer        step_wait [0:MAX_STEPS-1];
  integer        step_length [0:MAX_STEPS-1];
  reg [8*40-1:0] step_label [0:MAX_STEPS-1];
  integer        steps = 0;
  integer        frames_sent = 0;
  integer        plan_done = 0;
  integer        plan_over = 0;

  task send_frame(input integer first, input integer length);
    integer index;
    begin
      @(posedge line_clk);
      for (index = first; index < first + length; index = index + 1) begin
        rgmii_rx_ctl = 1'b1;
        rgmii_rxd = frame_bytes[index][3:0];
        @(negedge line_clk);
        rgmii_rxd = frame_bytes[index][7:4];
        @(posedge line_clk);
      end
      rgmii_rx_ctl = 1'b0;
      rgmii_rxd = 4'h0;
      frames_sent = frames_sent + 1;
    end
  endtask

  // Count the frames sent by the image
  integer frames_received = 0;

  always @(posedge rgmii_tx_ctl) if (eth_tx_armed) frames_received = frames_received + 1;

  // Preload the table of slot 0 through the SDRAM backdoor
  reg [8*1024-1:0] table_path;
  integer          table_words;

  initial
    if ($value$plusargs("table=%s", table_path) && $value$plusargs("table_words=%d", table_words))
      $readmemh(table_path, sdram.memory, 0, table_words - 1);

  // Count projector edges between known levels, once the tx domain has come out of reset
  integer     projector_edges = 0;
  reg  [31:0] projector_last = 32'bx;
  reg  [31:0] projector_now;
  integer     projector_bit;

  always @(proj_a or proj_b) begin
    projector_now = {proj_b, proj_a};
    if (tx_armed)
      for (projector_bit = 0; projector_bit < 32; projector_bit = projector_bit + 1)
        if (^projector_last[projector_bit] !== 1'bx && ^projector_now[projector_bit] !== 1'bx &&
            projector_now[projector_bit] !== projector_last[projector_bit])
          projector_edges = projector_edges + 1;
    projector_last = projector_now;
  end

  // Name the driver of the first unknown on the data pins
  reg dq_unknown_seen = 1'b0;

  always @(sdram_dq)
    if (sdram_armed && !dq_unknown_seen && ^sdram_dq === 1'bx && sdram_dq !== 32'bz) begin
      #1;
      if (^sdram_dq === 1'bx && sdram_dq !== 32'bz) begin
        dq_unknown_seen = 1'b1;
        $display("     sdram_dq: %h at %0.3f us, SDRAM model driving bytes %b, %0d words read, %0d never written",
                 sdram_dq, $realtime / 1.0e6, sdram.drive_enable, sdram.words_read, sdram.unwritten_reads);
        $fflush();
      end
    end

  // Follow the fans that the fan writer closes
  integer   fans_closed = 0;
  realtime  first_fan_time = -1.0;
  reg [3:0] first_fan_index = 4'd0;

  always @(posedge dut.sdram_domain_clk)
    if (dut.fan_closed === 1'b1) begin
      fans_closed = fans_closed + 1;
      if (fans_closed == 1) begin
        first_fan_time = $realtime;
        first_fan_index = {dut.closed_buffer, dut.closed_sector};
        $display("     fans: first fan closed at %0.3f us, buffer %0d, sector %0d", $realtime / 1.0e6,
                 dut.closed_buffer, dut.closed_sector);
        $fflush();
      end
    end

  // Wait for an event of the plan
  integer events_missed = 0;
  reg     reached;

  task wait_event(input [8*40-1:0] name, input integer limit_us);
    realtime deadline;
    begin
      deadline = $realtime + 1.0e6 * limit_us;
      reached = 1'b0;
      while (!reached && $realtime < deadline) begin
        if (name == "committed") reached = dut.slot_state[3:0] === 4'd2;
        else if (name == "fan") reached = fans_closed > 0;
        if (!reached) #(1.0e6);
      end
      if (reached) $display("     host: %0s at %0.3f us", name, $realtime / 1.0e6);
      else begin
        events_missed = events_missed + 1;
        $display("     host: no %0s within %0d us, at %0.3f us", name, limit_us, $realtime / 1.0e6);
      end
      $fflush();
    end
  endtask

  // Wait for the first mode register load at the pins, which ends the
  // SDRAM start-up, then play the plan
  reg [8*1024-1:0] frames_path, plan_path;
  reg [8*40-1:0]   label;
  integer          plan_file, wait_us, length, first, got, total, step;
  reg              mode_loaded = 1'b0;

  always @(posedge sdram_clk)
    if (!mode_loaded && {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} === 4'b0000) begin
      mode_loaded = 1'b1;
      $display("     sdram: mode register loaded at %0.3f us", $realtime / 1.0e6);
    end

  initial begin
    $display("Four-state reset check");
    if (!$value$plusargs("frames=%s", frames_path) || !$value$plusargs("plan=%s", plan_path)) begin
      $display("FAIL host_plan_given  +frames and +plan are needed");
      $display("0 passed, 1 failed");
      $finish;
    end
    plan_file = $fopen(plan_path, "r");
    if (plan_file == 0) begin
      $display("FAIL host_plan_given  cannot open the plan");
      $display("0 passed, 1 failed");
      $finish;
    end

    // Read the plan, which must end in the step end
    total = 0;
    got = 3;
    while (got == 3 && steps < MAX_STEPS && (steps == 0 || step_label[steps - 1] != "end")) begin
      got = $fscanf(plan_file, "%d %d %s\n", wait_us, length, label);
      if (got == 3) begin
        step_wait[steps] = wait_us;
        step_length[steps] = length;
        step_label[steps] = label;
        steps = steps + 1;
        total = total + length;
      end
    end
    $fclose(plan_file);
    if (total > 0) $readmemh(frames_path, frame_bytes, 0, total - 1);

    while (!mode_loaded && $realtime < 1.0e9) #(1.0e6);
    check(mode_loaded, "sdram_start_up_at_pins", mode_loaded ? "mode register loaded" : "none within 1 ms");

    first = 0;
    for (step = 0; step < steps; step = step + 1) begin
      if (step_length[step] == 0 && step_label[step] != "end") wait_event(step_label[step], step_wait[step]);
      else #(1.0e6 * step_wait[step]);
      if (step_label[step] == "end") plan_done = 1;
      else if (step_length[step] > 0) begin
        $display("     host: %0s at %0.3f us", step_label[step], $realtime / 1.0e6);
        $fflush();
        send_frame(first, step_length[step]);
        first = first + step_length[step];
      end
    end
    plan_over = 1;
  end

  // Judge every output and every domain at the end of the plan
  localparam integer MIN_CYCLES = 2000;

  task judge_pin(input string name, input integer samples, input integer unknown_samples,
                 input realtime first_unknown);
    string detail;
    begin
      if (unknown_samples == 0)
        detail = $sformatf("%0d samples, none unknown", samples);
      else
        detail = $sformatf("%0d of %0d samples unknown, first at %0.3f us", unknown_samples, samples,
                 first_unknown / 1.0e6);
      check(samples > 0 && unknown_samples == 0, name, detail);
    end
  endtask

  // Fan header words 0 (magic) and 4 (valid flag and bin count)

  task fan_header(input [23:0] address);
    reg [31:0] magic, bins_word;
    begin
      magic = sdram.memory[address];
      bins_word = sdram.memory[address + 24'd4];
      check(fans_closed > 0 && magic === 32'h314E4146 && bins_word[16] === 1'b1 && bins_word[12:0] === 13'd64,
            "fan_closed_valid", $sformatf("%0d fans closed, first at %0.3f us, header %h %h", fans_closed,
                                          first_fan_time / 1.0e6, magic, bins_word));
    end
  endtask

  task judge_domain(input string name, input integer releases, input integer cycles,
                    input realtime last_release, input integer unknown_resets);
    string detail;
    begin
      detail = $sformatf("%0d releases, last at %0.3f us, %0d cycles after it, %0d unknown", releases,
               last_release / 1.0e6, cycles, unknown_resets);
      check(releases >= 2 && cycles >= MIN_CYCLES && unknown_resets == 0, name, detail);
    end
  endtask

  initial begin
    wait (plan_over);
    $display("     plan over at %0.3f us, %0d frames sent, %0d frames received",
             $realtime / 1.0e6, frames_sent, frames_received);
    check(plan_done && events_missed == 0, "host_plan_played", $sformatf("%0d events missed", events_missed));
    check(frames_received >= 7, "image_replied_to_host", $sformatf("%0d frames", frames_received));

    // One ping from RUN to its fan
    check(board.marks_seen > 0 && projector_edges > 0, "ping_fired",
          $sformatf("%0d marks at the board, %0d projector edges", board.marks_seen, projector_edges));
    fan_header(FAN_HEADER_BASE_WORD + 24'd8 * first_fan_index);
    judge_domain("link_reset_released_twice", link_domain.releases, link_domain.cycles_after_release,
                 link_domain.last_release, link_domain.unknown_resets);
    judge_domain("core_reset_released_twice", core_domain.releases, core_domain.cycles_after_release,
                 core_domain.last_release, core_domain.unknown_resets);
    judge_domain("sdram_reset_released_twice", sdram_domain.releases, sdram_domain.cycles_after_release,
                 sdram_domain.last_release, sdram_domain.unknown_resets);
    judge_domain("eth_rx_reset_released_twice", eth_rx_domain.releases, eth_rx_domain.cycles_after_release,
                 eth_rx_domain.last_release, eth_rx_domain.unknown_resets);
    judge_domain("eth_tx_reset_released_twice", eth_tx_domain.releases, eth_tx_domain.cycles_after_release,
                 eth_tx_domain.last_release, eth_tx_domain.unknown_resets);
    judge_domain("tx_reset_released_twice", tx_domain.releases, tx_domain.cycles_after_release,
                 tx_domain.last_release, tx_domain.unknown_resets);

    judge_pin("sample_clk_known", w_sample_clk.samples, w_sample_clk.unknown_samples, w_sample_clk.first_unknown);
    judge_pin("ping_sync_known", w_ping_sync.samples, w_ping_sync.unknown_samples, w_ping_sync.first_unknown);
    judge_pin("proj_a_known", w_proj_a.samples, w_proj_a.unknown_samples, w_proj_a.first_unknown);
    judge_pin("proj_b_known", w_proj_b.samples, w_proj_b.unknown_samples, w_proj_b.first_unknown);
    judge_pin("sdram_clk_known", w_sdram_clk.samples, w_sdram_clk.unknown_samples, w_sdram_clk.first_unknown);
    judge_pin("sdram_cke_known", w_sdram_cke.samples, w_sdram_cke.unknown_samples, w_sdram_cke.first_unknown);
    judge_pin("sdram_cs_n_known", w_sdram_cs_n.samples, w_sdram_cs_n.unknown_samples, w_sdram_cs_n.first_unknown);
    judge_pin("sdram_ras_n_known", w_sdram_ras_n.samples, w_sdram_ras_n.unknown_samples,
              w_sdram_ras_n.first_unknown);
    judge_pin("sdram_cas_n_known", w_sdram_cas_n.samples, w_sdram_cas_n.unknown_samples,
              w_sdram_cas_n.first_unknown);
    judge_pin("sdram_we_n_known", w_sdram_we_n.samples, w_sdram_we_n.unknown_samples, w_sdram_we_n.first_unknown);
    judge_pin("sdram_ba_known", w_sdram_ba.samples, w_sdram_ba.unknown_samples, w_sdram_ba.first_unknown);
    judge_pin("sdram_a_known", w_sdram_a.samples, w_sdram_a.unknown_samples, w_sdram_a.first_unknown);
    judge_pin("sdram_dqm_known", w_sdram_dqm.samples, w_sdram_dqm.unknown_samples, w_sdram_dqm.first_unknown);
    judge_pin("sdram_dq_never_x", w_sdram_dq.samples, w_sdram_dq.unknown_samples, w_sdram_dq.first_unknown);
    judge_pin("rgmii_txc_known", w_rgmii_txc.samples, w_rgmii_txc.unknown_samples, w_rgmii_txc.first_unknown);
    judge_pin("rgmii_tx_ctl_known", w_rgmii_tx_ctl.samples, w_rgmii_tx_ctl.unknown_samples,
              w_rgmii_tx_ctl.first_unknown);
    judge_pin("rgmii_txd_known", w_rgmii_txd.samples, w_rgmii_txd.unknown_samples, w_rgmii_txd.first_unknown);
    judge_pin("mdc_known", w_mdc.samples, w_mdc.unknown_samples, w_mdc.first_unknown);
    judge_pin("mdio_known", w_mdio.samples, w_mdio.unknown_samples, w_mdio.first_unknown);
    judge_pin("phy_reset_n_known", w_phy_reset_n.samples, w_phy_reset_n.unknown_samples,
              w_phy_reset_n.first_unknown);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
