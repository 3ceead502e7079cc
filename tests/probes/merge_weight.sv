// Merge weight sdram reset probe
`timescale 1ns/1ps
module probe_merge_weight;
  import sonar_pkg::*;

  logic core_clk = 1'b0, sdram_clk = 1'b0, eth_tx_clk = 1'b0;
  logic core_reset = 1'b1, sdram_reset = 1'b1, eth_tx_reset = 1'b1;
  always #4.1667 core_clk   = ~core_clk;
  always #5.0    sdram_clk  = ~sdram_clk;
  always #4.0    eth_tx_clk = ~eth_tx_clk;

  logic        weight_valid = 1'b0, weight_ready;
  logic [5:0]  weight_address = '0;
  logic [15:0] weight_data = '0;
  logic        abandon_pulse;
  logic [31:0] volume_number;
  logic        req_valid, req_write, wr_valid;
  logic [23:0] req_address;
  logic [8:0]  req_length;
  logic [31:0] wr_data, payload_data;
  logic [3:0]  wr_mask;
  logic        payload_valid, payload_last;
  logic [15:0] payload_length;

  volume_merger merger (
    .core_clk, .core_reset, .weight_valid, .weight_address, .weight_data, .weight_ready,
    .volume_pace(16'd100), .abandon_pulse, .volume_number,
    .sdram_clk, .sdram_reset, .buffer_claim(1'b0), .claim_buffer(1'b0), .fan_closed(1'b0),
    .closed_buffer(1'b0), .closed_sector(3'd0), .closed_position(3'd0), .closed_sweep(16'd0),
    .req_valid, .req_ready(1'b0), .req_write, .req_address, .req_length,
    .wr_valid, .wr_ready(1'b0), .wr_data, .wr_mask, .rd_valid(1'b0), .rd_data(32'd0),
    .eth_tx_clk, .eth_tx_reset, .payload_valid, .payload_ready(1'b0), .payload_data,
    .payload_last, .payload_length
  );

  // Address weight 5 in the register set of the weight RAM
  localparam logic [7:0] REGISTER_WORD = 8'd128 + 8'd5;

  // Offer one weight and hold it until the crossing takes it
  task automatic write_weight(input logic [5:0] address, input logic [15:0] data);
    @(negedge core_clk);
    while (!weight_ready) @(negedge core_clk);
    weight_valid   = 1'b1;
    weight_address = address;
    weight_data    = data;
    @(negedge core_clk);
    weight_valid = 1'b0;
  endtask

  // Count arrivals at the sdram side
  int arrivals_after_reset = 0;
  bit after_reset = 1'b0;
  always @(posedge sdram_clk) if (after_reset && merger.weight_arrived) arrivals_after_reset++;

  // Stop a run that hangs
  initial begin
    #1ms;
    check_pkg::check(1'b0, "run_finished", "time-out at 1 ms");
    $display("%0d passed, %0d failed", check_pkg::passed, check_pkg::failed);
    $fatal(1, "merge_weight: time-out");
  end

  int offset = 0;

  initial begin
    logic [15:0] reading_before, reading_after;
    bit          held_at_reset;
    logic [21:0] entry_at_reset;
    logic [15:0] word_at_reset;

    void'($value$plusargs("offset=%d", offset));
    repeat (10) @(negedge sdram_clk);
    core_reset   = 1'b0;
    sdram_reset  = 1'b0;
    eth_tx_reset = 1'b0;
    repeat (50) @(negedge sdram_clk);

    // Write the old value of weight 5
    write_weight(6'd5, 16'h1111);
    repeat (50) @(negedge sdram_clk);
    reading_before = merger.weight_memory[REGISTER_WORD];
    $display("%t weight 5 in the register set: %04h", $time, reading_before);

    // Send the new value and reset the sdram side a cycle after it arrives
    write_weight(6'd5, 16'h2222);
    do @(posedge sdram_clk); while (!merger.weight_arrived);
    $display("%t weight 5 arrives at the sdram side", $time);
    repeat (offset) @(posedge sdram_clk);
    @(negedge sdram_clk);
    held_at_reset  = merger.held_write;
    entry_at_reset = merger.held_entry;
    word_at_reset  = merger.weight_memory[REGISTER_WORD];
    $display("%t sdram reset asserts, held_write %0b, weight 5 reads %04h", $time, held_at_reset, word_at_reset);
    sdram_reset = 1'b1;
    after_reset = 1'b1;
    repeat (5) @(negedge sdram_clk);
    sdram_reset = 1'b0;
    repeat (2000) @(negedge sdram_clk);
    reading_after = merger.weight_memory[REGISTER_WORD];
    $display("%t weight 5 in the register set: %04h", $time, reading_after);

    check_pkg::check(reading_before == 16'h1111, "old_weight_written", $sformatf("weight 5 reads %04h", reading_before));
    check_pkg::check(held_at_reset && entry_at_reset == {6'd5, 16'h2222} && word_at_reset == 16'h1111,
                     "reset_between_arrival_and_write",
                     $sformatf("held_write %0b, held entry %06h, weight 5 reads %04h at the reset", held_at_reset,
                               entry_at_reset, word_at_reset));

    // The merge weights are kept through an sdram reset, and the merger
    // refuses weights only while a side is in reset (specification, "What a
    // reset of one domain does", volume merger and snapshot table)
    check_pkg::check(reading_after == 16'h2222, "taken_weight_kept",
                     $sformatf("weight 5 reads %04h 2,000 sdram cycles after the reset, %0d arrivals since it",
                               reading_after, arrivals_after_reset));

    $display("%0d passed, %0d failed", check_pkg::passed, check_pkg::failed);
    if (check_pkg::failed != 0) $fatal(1, "merge_weight: %0d checks failed", check_pkg::failed);
    $finish;
  end

endmodule
