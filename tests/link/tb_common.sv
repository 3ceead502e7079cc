// Crossing cells testbench
`timescale 1ps/1ps

module tb_common #(
  parameter bit FAST_FLAGS = 1'b0,
  parameter bit OUTPUT_REG = 1'b0,
  parameter bit INPUT_REG  = 1'b0,
  parameter bit RAM_OUTPUT = 1'b0
);

  localparam int DEPTH_LOG2 = 4;
  localparam int DEPTH      = 1 << DEPTH_LOG2;

  logic fast_clk = 1'b0;
  logic slow_clk = 1'b0;

  always #4167 fast_clk = ~fast_clk;
  always #9766 slow_clk = ~slow_clk;

  integer passed = 0;
  integer failed = 0;

  task automatic check(input bit good, input string name);
    if (good) passed++;
    else failed++;
    $display("%s %s", good ? "PASS" : "FAIL", name);
  endtask

  // Pulse synchronizer, fast source into slow destination
  logic src_reset = 1'b1;
  logic dst_reset = 1'b1;
  logic src_pulse = 1'b0;
  logic dst_pulse;
  integer arrived = 0;

  pulse_sync events (
    .src_clk(fast_clk), .src_reset, .src_pulse,
    .dst_clk(slow_clk), .dst_reset, .dst_pulse
  );

  always @(posedge slow_clk) if (dst_pulse === 1'b1) arrived++;

  task automatic send_pulse();
    @(negedge fast_clk) src_pulse = 1'b1;
    @(negedge fast_clk) src_pulse = 1'b0;
  endtask

  task automatic settle();
    repeat (12) @(posedge slow_clk);
  endtask

  // Asynchronous FIFO, fast writer and slow reader, with epochs across resets
  logic        wr_reset = 1'b1;
  logic        rd_reset = 1'b1;
  logic        wr_valid = 1'b0;
  logic [31:0] wr_data  = '0;
  logic        wr_ready;
  logic [DEPTH_LOG2:0] wr_level;
  logic        rd_valid;
  logic [31:0] rd_data;
  logic        rd_ready = 1'b0;
  logic [DEPTH_LOG2:0] rd_level;

  async_fifo #(.WIDTH(32), .DEPTH_LOG2(DEPTH_LOG2), .FAST_FLAGS(FAST_FLAGS), .OUTPUT_REG(OUTPUT_REG),
               .INPUT_REG(INPUT_REG), .RAM_OUTPUT(RAM_OUTPUT)) fifo (
    .wr_clk(fast_clk), .wr_reset, .wr_valid, .wr_data, .wr_ready, .wr_level,
    .rd_clk(slow_clk), .rd_reset, .rd_valid, .rd_data, .rd_ready, .rd_level
  );

  integer write_chance = 70;
  integer read_chance  = 50;
  bit     traffic      = 1'b0;
  logic [15:0] write_epoch = 16'd0;
  logic [15:0] write_seq   = 16'd0;
  bit     held_before  = 1'b0;
  integer accepted     = 0;
  integer wr_mismatch  = 0;
  integer full_cycles  = 0;

  // Start a new epoch whenever the write side is held, since every word
  // accepted before the hold is discarded
  always @(posedge fast_clk) begin
    if (wr_valid && wr_ready) begin
      accepted++;
      write_seq = write_seq + 16'd1;
    end
    if (fifo.wr_hold && !held_before) begin
      write_epoch = write_epoch + 16'd1;
      write_seq   = 16'd0;
    end
    held_before = fifo.wr_hold;
    if (!fifo.wr_hold && (wr_ready !== (wr_level < (DEPTH_LOG2+1)'(DEPTH)) || wr_level > (DEPTH_LOG2+1)'(DEPTH)))
      wr_mismatch++;
    if (!fifo.wr_hold && !wr_ready) full_cycles++;
  end

  always @(negedge fast_clk) begin
    if (!wr_valid || wr_ready) wr_valid = traffic && ($urandom_range(99) < write_chance);
    wr_data = {write_epoch, write_seq};
  end

  logic [15:0] read_epoch = 16'd0;
  logic [15:0] read_seq   = 16'd0;
  bit     read_any     = 1'b0;
  bit     reset_seen   = 1'b0;
  integer delivered    = 0;
  integer order_errors = 0;
  integer stale_reads  = 0;
  integer rd_mismatch  = 0;

  always @(posedge slow_clk) begin
    if (!fifo.rd_hold && (rd_valid !== (rd_level != '0) || rd_level > (DEPTH_LOG2+1)'(DEPTH + int'(OUTPUT_REG))))
      rd_mismatch++;
    if (rd_valid && rd_ready) begin
      delivered++;
      if (reset_seen) begin
        // The first word after a reset must open a newer epoch
        if (!(rd_data[31:16] > read_epoch && rd_data[15:0] == 16'd0)) stale_reads++;
        reset_seen = 1'b0;
      end else if (read_any && !(rd_data[31:16] == read_epoch && rd_data[15:0] == read_seq + 16'd1)) begin
        order_errors++;
      end else if (!read_any && rd_data[15:0] != 16'd0) begin
        order_errors++;
      end
      read_any   = 1'b1;
      read_epoch = rd_data[31:16];
      read_seq   = rd_data[15:0];
    end
    if (fifo.rd_hold) reset_seen = read_any;
  end

  bit draining = 1'b0;

  always @(negedge slow_clk) rd_ready = draining || (traffic && ($urandom_range(99) < read_chance));

  task automatic run_traffic(input int cycles);
    traffic = 1'b1;
    repeat (cycles) @(posedge slow_clk);
  endtask

  task automatic drain();
    traffic  = 1'b0;
    draining = 1'b1;
    @(negedge slow_clk);
    while (rd_level != '0 || wr_level != '0 || wr_valid) @(negedge slow_clk);
    draining = 1'b0;
    repeat (8) @(posedge slow_clk);
  endtask

  initial begin
    integer count_then;
    bit     first_ready;
    bit     first_valid;

    repeat (4) @(posedge slow_clk);
    @(negedge fast_clk) begin
      src_reset = 1'b0;
      wr_reset  = 1'b0;
    end
    @(negedge slow_clk) begin
      dst_reset = 1'b0;
      rd_reset  = 1'b0;
    end
    settle();

    // Pulses in normal operation
    $display("tb_common: pulse synchronizer");
    repeat (20) begin
      send_pulse();
      repeat (6) @(posedge slow_clk);
    end
    settle();
    check(arrived == 20, $sformatf("20 pulses give %0d destination pulses", arrived));

    // Reset the source while its toggle is set
    send_pulse();
    settle();
    check(events.src_toggle === 1'b1 && arrived == 21, "toggle set before the source reset");
    count_then = arrived;
    @(negedge fast_clk) src_reset = 1'b1;
    repeat (10) @(negedge fast_clk);
    src_reset = 1'b0;
    settle();
    check(arrived == count_then, $sformatf("source reset with the toggle set gives %0d pulses", arrived - count_then));

    // Reset the destination while the toggle is set
    send_pulse();
    settle();
    check(events.src_toggle === 1'b1, "toggle set before the destination reset");
    count_then = arrived;
    @(negedge slow_clk) dst_reset = 1'b1;
    repeat (10) @(negedge slow_clk);
    dst_reset = 1'b0;
    settle();
    check(arrived == count_then, $sformatf("destination reset with the toggle set gives %0d pulses", arrived - count_then));

    // Pulse in the first source cycle after a source reset
    count_then = arrived;
    @(negedge fast_clk) src_reset = 1'b1;
    repeat (10) @(negedge fast_clk);
    src_reset = 1'b0;
    src_pulse = 1'b1;
    @(negedge fast_clk) src_pulse = 1'b0;
    settle();
    check(arrived == count_then + 1, "pulse in the first cycle after a source reset arrives once");

    // Pulses keep flowing after the resets
    count_then = arrived;
    repeat (5) begin
      send_pulse();
      repeat (6) @(posedge slow_clk);
    end
    settle();
    check(arrived == count_then + 5, "5 pulses after the resets give 5 destination pulses");

    // FIFO traffic with a slow reader, so it fills
    $display("tb_common: asynchronous FIFO, fast flags %0d, output register %0d, input register %0d, in the RAM %0d",
             FAST_FLAGS, OUTPUT_REG, INPUT_REG, RAM_OUTPUT);
    write_chance = 90;
    read_chance  = 30;
    run_traffic(1500);
    write_chance = 40;
    read_chance  = 95;
    run_traffic(1500);
    drain();
    check(delivered == accepted && order_errors == 0,
          $sformatf("%0d words delivered in order of %0d accepted", delivered, accepted));
    check(full_cycles > 0, $sformatf("FIFO full for %0d write cycles", full_cycles));
    check(wr_mismatch == 0, "wr_ready exactly when wr_level is below the depth");
    check(rd_mismatch == 0, "rd_valid exactly when rd_level is above zero");

    // Reset the write side in mid-traffic
    write_chance = 90;
    read_chance  = 20;
    run_traffic(300);
    check(rd_level > 4, $sformatf("%0d words waiting before the write reset", rd_level));
    @(negedge fast_clk) wr_reset = 1'b1;
    repeat (6) @(negedge fast_clk);
    wr_reset = 1'b0;
    @(posedge fast_clk);
    #1;
    first_ready = wr_ready;
    check(first_ready === 1'b0, "write side not ready in the first cycle after the write reset");
    read_chance = 60;
    run_traffic(600);

    // Reset the read side in mid-traffic
    read_chance = 20;
    run_traffic(300);
    check(rd_level > 4, $sformatf("%0d words waiting before the read reset", rd_level));
    @(negedge slow_clk) rd_reset = 1'b1;
    repeat (6) @(negedge slow_clk);
    rd_reset = 1'b0;
    @(posedge slow_clk);
    #1;
    first_valid = rd_valid;
    check(first_valid === 1'b0, "nothing offered in the first cycle after the read reset");
    read_chance = 60;
    run_traffic(600);
    drain();
    check(stale_reads == 0 && order_errors == 0, "no stale word after either reset, order kept");
    check(wr_mismatch == 0 && rd_mismatch == 0, "flags agree with the levels through the resets");

    $display("tb_common: %0d pulses, %0d words delivered", arrived, delivered);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(longint'(2000000000));
    $display("FAIL time limit reached");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
