// Transmit domain testbench
`timescale 1ps/1ps

module tx_tb;
  import sonar_pkg::*;
  import check_pkg::*;

  localparam real TX_PERIOD   = 1.0e6 / 51.2;
  localparam real CORE_PERIOD = 1.0e6 / 120.0;
  localparam real LINK_PERIOD = 1.0e6 / 120.0;

  // Clocks
  logic tx_clk = 1'b0, core_clk = 1'b0, link_clk = 1'b0;
  bit   link_clock_running = 1'b1;

  initial forever #(TX_PERIOD / 2.0) tx_clk = ~tx_clk;
  initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  initial begin
    #3100;
    forever begin
      #(LINK_PERIOD / 2.0);
      link_clk = link_clock_running ? ~link_clk : 1'b0;
    end
  end

  // Design under test
  logic             tx_reset = 1'b1, core_reset = 1'b1;
  config_t          settings;
  logic             delay_write_valid = 1'b0;
  logic [6:0]       delay_write_address = '0;
  logic [11:0]      delay_write_data = '0;
  logic             delay_write_ready;
  logic             desc_valid;
  ping_desc_t       desc;
  logic             link_lost_core, pinging_core, count_duty, count_link_lost;
  logic [LANES-1:0] lane_good_toggle = '0;
  logic             link_clock_absent;
  logic             sample_clk, ping_sync;
  logic [PROJECTORS-1:0] proj_a, proj_b;

  tx_domain dut (
    .tx_clk, .tx_reset, .core_clk, .core_reset, .link_clk,
    .settings, .delay_write_valid, .delay_write_address, .delay_write_data, .delay_write_ready,
    .desc_valid, .desc, .desc_ready(1'b1),
    .link_lost_core, .pinging_core, .count_duty, .count_link_lost,
    .lane_good_toggle, .link_clock_absent,
    .sample_clk, .ping_sync, .proj_a, .proj_b
  );

  // Acquisition board frames, one per lane every 75 link clocks
  bit frames_running = 1'b1;
  int link_count = 0;

  always @(posedge link_clk) begin
    link_count <= link_count == 74 ? 0 : link_count + 1;
    if (link_count == 74 && frames_running) lane_good_toggle <= ~lane_good_toggle;
  end

  // Record every pin change, one line per change, in tx cycles
  int      events;
  longint  cycle = 0;
  logic    last_sample = 1'b0, last_sync = 1'b0, last_lost = 1'b1, last_reset = 1'b1;
  logic [PROJECTORS-1:0] last_a = '0, last_b = '0;
  string   event_path;

  initial begin
    if (!$value$plusargs("events=%s", event_path)) event_path = "tx_events.txt";
    events = $fopen(event_path, "w");
  end

  always @(posedge tx_clk) begin
    cycle = cycle + 1;
    #1;
    if (sample_clk !== last_sample) $fwrite(events, "S %0d %0d\n", cycle, sample_clk);
    if (ping_sync !== last_sync) $fwrite(events, "P %0d %0d\n", cycle, ping_sync);
    for (int i = 0; i < PROJECTORS; i++) begin
      if (proj_a[i] !== last_a[i]) $fwrite(events, "A %0d %0d %0d\n", cycle, i, proj_a[i]);
      if (proj_b[i] !== last_b[i]) $fwrite(events, "B %0d %0d %0d\n", cycle, i, proj_b[i]);
    end
    if (dut.link_lost !== last_lost) $fwrite(events, "L %0d %0d\n", cycle, dut.link_lost);
    if (tx_reset !== last_reset) $fwrite(events, "R %0d %0d\n", cycle, tx_reset);
    if (dut.duty_event) $fwrite(events, "U %0d\n", cycle);
    if (dut.limiter_start) $fwrite(events, "H %0d %0d %0d\n", cycle, dut.limiter.on_level, dut.pulse_length);
    last_sample = sample_clk;
    last_sync = ping_sync;
    last_a = proj_a;
    last_b = proj_b;
    last_lost = dut.link_lost;
    last_reset = tx_reset;
  end

  // Record descriptors and counter pulses from the core side
  int duty_counts = 0, lost_counts = 0;

  always @(posedge core_clk) begin
    if (desc_valid)
      $fwrite(events, "Q %0d %0d %0d %0d %0d %0d\n", cycle, desc.ping_number, desc.sweep,
              desc.position, desc.sector, desc.samples);
    if (count_duty) duty_counts++;
    if (count_link_lost) lost_counts++;
  end

  // Register writes from the core side
  task automatic apply(input logic run, input int samples, input int cycles, input logic [23:0] order);
    @(posedge core_clk);
    settings.run <= run;
    settings.ping_samples <= 16'(samples);
    settings.pulse_cycles <= 9'(cycles);
    settings.sector_order <= order;
    $fwrite(events, "C %0d %0d %0d %0d %0d\n", cycle, run, samples, cycles, order);
  endtask

  task automatic write_delay(input int sector, input int projector, input int value);
    @(posedge core_clk);
    delay_write_valid <= 1'b1;
    delay_write_address <= 7'(16 * sector + projector);
    delay_write_data <= 12'(value);
    @(posedge core_clk);
    while (!delay_write_ready) @(posedge core_clk);
    delay_write_valid <= 1'b0;
    $fwrite(events, "D %0d %0d %0d %0d\n", cycle, sector, projector, value);
  endtask

  // Wait for tx cycles, or for a bridge output to be driven
  task automatic wait_cycles(input longint count);
    repeat (count) @(posedge tx_clk);
  endtask

  task automatic wait_pulse(input longint limit);
    longint start = cycle;
    while (!(|{proj_a, proj_b}) && cycle - start < limit) @(posedge tx_clk);
  endtask

  function automatic int steering(input int sector, input int projector);
    // Spread the fire ticks over the whole 12-bit range for some sectors
    return (sector * 509 + projector * (sector + 1) * 263) % 4096;
  endfunction

  // Scenario
  longint t0;
  bit     all_low;

  initial begin
    settings = '0;
    settings.run = 1'b1;
    settings.ping_samples = 16'd256;
    settings.pulse_cycles = 9'd400;
    settings.sector_order = 24'hFAC688;
    $fwrite(events, "C 0 1 256 400 %0d\n", 24'hFAC688);

    wait_cycles(20);
    @(posedge core_clk) core_reset <= 1'b0;
    @(posedge tx_clk) tx_reset <= 1'b0;
    note("reset released");
    for (int s = 0; s < SECTORS; s++)
      for (int i = 0; i < PROJECTORS; i++) write_delay(s, i, steering(s, i));
    note("delays written");

    // Power-up: the longest pulse waits for a full cool-down
    wait_pulse(2_500_000);
    check(cycle > 1_587_200, "first 400-cycle pulse waits for the cool-down",
          $sformatf("first drive at cycle %0d", cycle));

    // Normal pings over more than one sweep, with a ping period change
    apply(1, 256, 8, 24'hFAC688);
    wait_cycles(6 * 131_072);
    apply(1, 300, 8, 24'h053977);
    wait_cycles(6 * 153_600);
    note("normal pings done");

    // Pulses too close together
    apply(1, 256, 300, 24'h053977);
    wait_cycles(3 * 131_072);
    apply(1, 256, 8, 24'h053977);
    wait_cycles(2 * 131_072);
    note("close pulses done");

    // Transmit reset in mid-pulse, then a long pulse that the level must refuse
    apply(1, 256, 200, 24'h053977);
    wait_pulse(300_000);
    wait_cycles(5_000);
    @(posedge tx_clk);
    #2 tx_reset = 1'b1;
    #2 all_low = proj_a == '0 && proj_b == '0;
    check(all_low, "bridges low at once on a tx reset");
    wait_cycles(50);
    check(proj_a == '0 && proj_b == '0 && sample_clk !== 1'bx, "bridges held low in reset");
    @(posedge tx_clk);
    #2 tx_reset = 1'b0;
    apply(1, 256, 400, 24'h053977);
    wait_cycles(3 * 131_072);
    apply(1, 256, 200, 24'h053977);
    wait_cycles(2 * 131_072);
    note("transmit reset done");

    // Link lost in mid-pulse, then recovery by itself
    wait_pulse(300_000);
    wait_cycles(3_000);
    frames_running = 1'b0;
    t0 = cycle;
    wait (dut.link_lost);
    check(cycle - t0 <= 4 * 32 + 8, "link lost four sample periods after the last frame",
          $sformatf("%0d cycles", cycle - t0));
    wait_cycles(2);
    check(proj_a == '0 && proj_b == '0, "bridges low one tick after link lost");
    wait_cycles(2 * 131_072);
    frames_running = 1'b1;
    t0 = cycle;
    wait (!dut.link_lost);
    check(cycle - t0 >= 1023 * 32 && cycle - t0 <= 1025 * 32 + 8,
          "link up after 1,024 good frames", $sformatf("%0d cycles", cycle - t0));
    apply(1, 256, 8, 24'h053977);
    wait_cycles(3 * 131_072);
    note("link loss done");

    // Forwarded clock stopping and returning
    check(!link_clock_absent, "link clock present while running");
    link_clock_running = 1'b0;
    t0 = cycle;
    wait (link_clock_absent);
    check(cycle - t0 <= 30, "absent link clock seen", $sformatf("%0d cycles", cycle - t0));
    wait_cycles(200);
    link_clock_running = 1'b1;
    t0 = cycle;
    wait (!link_clock_absent);
    check(cycle - t0 >= 400 && cycle - t0 <= 460, "link clock present after 1,024 ticks",
          $sformatf("%0d cycles", cycle - t0));

    wait_cycles(1000);
    check(lost_counts == 2, "link losses counted in the core domain",
          $sformatf("%0d", lost_counts));
    $fwrite(events, "N %0d %0d\n", cycle, duty_counts);
    $fclose(events);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
