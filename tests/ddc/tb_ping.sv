// Ping tracker testbench
`timescale 1ns/1ps

module tb_ping;
  import sonar_pkg::*;

  logic clk = 1'b0;
  logic tx_clk = 1'b0;
  logic reset = 1'b1;
  logic tx_reset = 1'b1;

  always #4.1667 clk = ~clk;
  always #9.7656 tx_clk = ~tx_clk;

  logic        desc_write_valid = 1'b0;
  ping_desc_t  desc_write_data = '0;
  logic        desc_write_ready;
  logic        mark_valid = 1'b0;
  logic [3:0]  mark_ping = '0;
  logic [15:0] mark_sample = '0;
  logic        mark_rephase = 1'b0;
  logic        stave_valid = 1'b0;
  logic [5:0]  stave_index = '0;
  logic        stave_error = 1'b0;
  logic        link_lost_tx = 1'b0;

  logic        ping_valid, ping_error, link_error_pulse, link_lost;
  logic        orphan_mark_pulse, orphan_ping_pulse;
  ping_desc_t  ping_desc;
  logic [15:0] ping_sample;

  ping_tracker #(.MARK_WAIT(4096), .DESC_LIMIT(65535)) dut (.*);

  // Cycles from a mark to its ping start when the descriptor waits, and
  // the wait after each mark, which leaves room for a dropped head first
  localparam int START_LATENCY = 4;
  localparam int START_WAIT    = 8;

  integer passed = 0;
  integer failed = 0;

  task automatic check(input bit good, input string name);
    if (good) passed++;
    else failed++;
    $display("%s %s", good ? "PASS" : "FAIL", name);
  endtask

  // Count what the tracker reports
  integer pings = 0, errors = 0, orphan_marks = 0, orphan_pings = 0, link_errors = 0;
  ping_desc_t  last_desc;
  logic [15:0] last_sample;
  logic        last_error;
  longint      cycle = 0;
  longint      last_mark_cycle = 0;
  longint      last_ping_cycle = 0;

  always @(posedge clk) begin
    cycle++;
    if (mark_valid) last_mark_cycle = cycle;
    if (ping_valid) begin
      last_ping_cycle = cycle;
      pings++;
      if (ping_error) errors++;
      last_desc   = ping_desc;
      last_sample = ping_sample;
      last_error  = ping_error;
    end
    if (orphan_mark_pulse) orphan_marks++;
    if (orphan_ping_pulse) orphan_pings++;
    if (link_error_pulse) link_errors++;
  end

  // Write one descriptor from the transmit side
  task automatic send_desc(input int number);
    @(negedge tx_clk);
    desc_write_data = '{ping_number: 16'(number), sweep: 16'(number / 8), position: 3'(number % 8),
                        sector: 3'(7 - number % 8), samples: 16'd20000};
    desc_write_valid = 1'b1;
    do @(posedge tx_clk); while (!desc_write_ready);
    @(negedge tx_clk);
    desc_write_valid = 1'b0;
  endtask

  task automatic send_mark(input int number, input int sample, input bit rephase);
    @(negedge clk);
    mark_valid = 1'b1;
    mark_ping = 4'(number);
    mark_sample = 16'(sample);
    mark_rephase = rephase;
    @(negedge clk);
    mark_valid = 1'b0;
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  initial begin
    integer earlier;
    integer accepted;

    repeat (4) @(posedge tx_clk);
    tx_reset = 1'b0;
    reset = 1'b0;
    settle(20);

    // Pair a descriptor with its mark
    send_desc(3);
    settle(40);
    send_mark(3, 1006, 1'b0);
    settle(START_WAIT);
    check(pings == 1 && !last_error && last_desc.ping_number == 3 && last_sample == 1006 &&
          last_desc.sector == 4, "descriptor and mark of ping 3 paired");
    check(last_ping_cycle - last_mark_cycle == START_LATENCY,
          $sformatf("ping start %0d cycles after its mark (want %0d)", last_ping_cycle - last_mark_cycle, START_LATENCY));

    // A descriptor whose mark never came is dropped at the next mark
    send_desc(4);
    send_desc(5);
    settle(40);
    send_mark(5, 2000, 1'b0);
    settle(START_WAIT);
    check(pings == 2 && !last_error && last_desc.ping_number == 5 && orphan_pings == 1,
          "orphan descriptor 4 dropped, ping 5 paired");

    // A mark without a descriptor gives an error ping start after the wait
    send_mark(6, 3000, 1'b0);
    settle(4000);
    check(pings == 2, "orphan mark held during the wait");
    settle(200);
    check(pings == 3 && last_error && orphan_marks == 1 && last_sample == 3000 &&
          last_desc.ping_number == 6, "orphan mark 6 reported with ping error");

    // A mark older than the head descriptor is an orphan at once
    send_desc(8);
    settle(40);
    send_mark(7, 4000, 1'b0);
    settle(START_WAIT);
    check(pings == 4 && last_error && orphan_marks == 2, "mark 7 behind descriptor 8 is an orphan");
    send_mark(8, 5000, 1'b0);
    settle(START_WAIT);
    check(pings == 5 && !last_error && last_desc.ping_number == 8, "descriptor 8 kept for its mark");

    // A re-phased mark pairs but carries a ping error
    send_desc(9);
    settle(40);
    send_mark(9, 6000, 1'b1);
    settle(START_WAIT);
    check(pings == 6 && last_error && last_desc.ping_number == 9, "re-phased mark flagged");

    // Echo numbers wrap at 16
    for (int n = 14; n < 19; n++) begin
      send_desc(n);
      settle(30);
      send_mark(n % 16, 7000 + n, 1'b0);
      settle(START_WAIT);
    end
    check(pings == 11 && !last_error && last_desc.ping_number == 18 && orphan_pings == 1,
          "echo wraps from 15 to 0");

    // A descriptor that no mark claims ages out
    earlier = orphan_pings;
    send_desc(19);
    settle(65600);
    check(orphan_pings == earlier + 1, "unclaimed descriptor dropped after the age limit");

    // Reset the transmit side alone just after a descriptor write
    earlier = orphan_pings;
    @(negedge tx_clk);
    desc_write_data = '{ping_number: 16'd20, sweep: 16'd2, position: 3'd4, sector: 3'd3, samples: 16'd20000};
    desc_write_valid = 1'b1;
    @(negedge tx_clk);
    desc_write_valid = 1'b0;
    tx_reset = 1'b1;
    repeat (3) @(posedge tx_clk);
    @(negedge tx_clk);
    tx_reset = 1'b0;

    // Try a write in the first cycle after the reset
    accepted = 0;
    desc_write_data = '{ping_number: 16'd21, sweep: 16'd2, position: 3'd5, sector: 3'd2, samples: 16'd20000};
    desc_write_valid = 1'b1;
    @(posedge tx_clk);
    if (desc_write_ready) accepted = 1;
    check(!desc_write_ready, "no descriptor write accepted in the first cycle after tx reset");
    while (!desc_write_ready) @(posedge tx_clk);
    @(negedge tx_clk);
    desc_write_valid = 1'b0;
    settle(40);
    send_mark(21, 9000, 1'b0);
    settle(START_WAIT);
    check(last_desc.ping_number == 21 && !last_error && orphan_pings == earlier,
          "tx reset cleared descriptor 20, descriptor 21 pairs");

    // Reset the core alone with a mark waiting
    earlier = pings;
    send_mark(22, 9100, 1'b0);
    settle(2);
    @(negedge clk);
    reset = 1'b1;
    settle(3);
    @(negedge clk);
    reset = 1'b0;
    check(pings == earlier && !ping_valid, "core reset drops the waiting mark");

    // Take a mark in the first cycle after the core reset
    mark_valid = 1'b1;
    mark_ping = 4'd7;
    mark_sample = 16'd9300;
    @(negedge clk);
    mark_valid = 1'b0;
    send_desc(23);
    settle(START_WAIT);
    check(last_desc.ping_number == 23 && !last_error, "pairing resumes after core reset");

    // Link errors and the watchdog state
    earlier = link_errors;
    for (int f = 0; f < 3; f++) begin
      for (int s = 0; s < 64; s++) begin
        @(negedge clk);
        stave_valid = 1'b1;
        stave_index = 6'(s);
        stave_error = (f == 1);
      end
      @(negedge clk);
      stave_valid = 1'b0;
    end
    settle(3);
    check(link_errors == earlier + 1, "one link error pulse per bad frame");
    link_lost_tx = 1'b1;
    settle(4);
    check(link_lost, "link lost reaches the core");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
