// Payload FIFO testbench with holds around and inside datagrams
`timescale 1ns/1ps
module tb_payload_fifo;

  logic push_clk = 1'b0, out_clk = 1'b0;
  logic push_reset = 1'b1, out_reset = 1'b1;
  always #5.0 push_clk = ~push_clk;
  always #4.0 out_clk = ~out_clk;

  int passed = 0, failed = 0;
  task automatic check(input string name, input bit ok, input string detail);
    if (ok) passed++; else failed++;
    $display("check %-52s %s  %s", name, ok ? "passed" : "FAILED", detail);
  endtask

  logic        push_valid = 1'b0;
  logic [33:0] push_entry = '0;
  logic        push_ready, push_cut;
  logic [9:0]  push_level;
  logic        payload_valid, payload_last;
  logic        payload_ready = 1'b1;
  logic [31:0] payload_data;
  logic [15:0] payload_length;

  payload_fifo #(.PACED(1'b0), .DEPTH_LOG2(9)) dut (
    .push_clk, .push_reset, .push_valid, .push_entry, .push_ready, .push_level, .push_cut,
    .out_clk, .out_reset, .pace(16'd0),
    .payload_valid, .payload_ready, .payload_data, .payload_last, .payload_length
  );

  // Whole datagrams at the port, by the tag in their first word
  int delivered [$];
  int port_words = 0, port_length = 0, port_tag = 0;

  always @(posedge out_clk) begin
    if (out_reset) begin
      port_words = 0;
    end else if (payload_valid && payload_ready) begin
      if (port_words == 0) begin
        port_length = int'(payload_length);
        port_tag    = int'(payload_data);
      end
      port_words++;
      if (payload_last) begin
        if (port_words == port_length / 4) delivered.push_back(port_tag);
        port_words = 0;
      end
    end
  end

  // Entries written into the FIFO after each hold: the first must be a descriptor
  bit watching = 1'b0, hold_seen = 1'b0;
  int first_after_hold_wrong = 0, holds_followed = 0;

  always @(posedge push_clk) begin
    if (watching && !dut.fifo.wr_ready) hold_seen = 1'b1;
    if (hold_seen && dut.fifo.wr_valid && dut.fifo.wr_ready) begin
      holds_followed++;
      if (dut.fifo.wr_data[33:32] != 2'd2) first_after_hold_wrong++;
      hold_seen = 1'b0;
    end
  end

  // Reset the sending side from a falling edge
  task automatic reset_out(input int cycles);
    @(negedge out_clk);
    out_reset = 1'b1;
    repeat (cycles) @(negedge out_clk);
    out_reset = 1'b0;
  endtask

  // Push a datagram, one entry a cycle whether or not the FIFO takes it,
  // with a tag in its first word and a gap of idle cycles after `split`
  // words. A reset of `reset_cycles` asserts `reset_at` cycles into the gap.
  task automatic datagram(input int tag, input int words, input int split, input int gap,
                          input int reset_at, input int reset_cycles);
    @(negedge push_clk);
    push_valid = 1'b1;
    push_entry = {2'd2, 32'(4 * words)};
    for (int w = 0; w < words; w++) begin
      if (w == split) begin
        for (int k = 0; k < gap; k++) begin
          @(negedge push_clk);
          push_valid = 1'b0;
          if (k == reset_at) reset_out(reset_cycles);
        end
      end
      @(negedge push_clk);
      push_valid = 1'b1;
      push_entry = {w == words - 1 ? 2'd1 : 2'd0, w == 0 ? 32'(tag) : 32'(tag * 1000 + w)};
    end
    @(negedge push_clk);
    push_valid = 1'b0;
    repeat (2) @(negedge push_clk);
  endtask

  function automatic bit was_delivered(input int tag);
    foreach (delivered[i]) if (delivered[i] == tag) return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    bit cut_1, cut_2, cut_3, cut_4, cut_5;

    repeat (4) @(posedge push_clk);
    push_reset = 1'b0;
    out_reset  = 1'b0;
    repeat (10) @(posedge push_clk);
    watching = 1'b1;

    // Whole datagrams
    $display("datagrams 1 and 2 without a reset");
    datagram(1, 20, 0, 0, -1, 0);
    cut_1 = push_cut;
    datagram(2, 20, 7, 30, -1, 0);
    cut_2 = push_cut;
    repeat (200) @(posedge out_clk);
    check("whole datagrams arrive", was_delivered(1) && was_delivered(2) && !cut_1 && !cut_2,
          $sformatf("%0d delivered, push_cut %0d %0d", delivered.size(), cut_1, cut_2));

    // A hold in the gap of an open datagram, over before its next entry
    $display("datagram 3 with a four-cycle reset in its gap");
    datagram(3, 20, 7, 40, 5, 4);
    cut_3 = push_cut;
    datagram(4, 20, 0, 0, -1, 0);
    cut_4 = push_cut;
    repeat (200) @(posedge out_clk);
    check("hold between the entries of a datagram cuts it", cut_3 && !was_delivered(3),
          $sformatf("push_cut %0d, delivered %0d", cut_3, was_delivered(3)));
    check("datagram after a cut one arrives whole", !cut_4 && was_delivered(4),
          $sformatf("push_cut %0d, delivered %0d", cut_4, was_delivered(4)));

    // A hold while entries are pushed
    $display("datagram 5 with a long reset across its entries");
    fork
      datagram(5, 40, 0, 0, -1, 0);
      begin
        repeat (15) @(negedge push_clk);
        reset_out(30);
      end
    join
    cut_5 = push_cut;
    datagram(6, 20, 0, 0, -1, 0);
    repeat (200) @(posedge out_clk);
    check("hold while entries are pushed cuts the datagram", cut_5 && !was_delivered(5),
          $sformatf("push_cut %0d, delivered %0d", cut_5, was_delivered(5)));
    check("datagram after it arrives whole", was_delivered(6), "");

    // A hold after the last entry leaves the datagram whole in the FIFO,
    // where the reset erases it
    $display("datagram 7 with the sender stalled and a reset after its last entry");
    payload_ready = 1'b0;
    datagram(7, 20, 0, 0, -1, 0);
    reset_out(4);
    repeat (6) @(negedge push_clk);
    check("hold after the last entry leaves push_cut low", !push_cut, $sformatf("push_cut %0d", push_cut));
    payload_ready = 1'b1;
    datagram(8, 20, 0, 0, -1, 0);
    repeat (200) @(posedge out_clk);
    check("reset erases a datagram written whole", !was_delivered(7) && was_delivered(8),
          $sformatf("7 delivered %0d, 8 delivered %0d", was_delivered(7), was_delivered(8)));

    check("first entry written after each hold is a descriptor", holds_followed == 3 && first_after_hold_wrong == 0,
          $sformatf("%0d holds followed by an entry, %0d by another kind", holds_followed, first_after_hold_wrong));
    check("delivered in order without repeats", delivered.size() == 5 && delivered[0] == 1 && delivered[1] == 2
          && delivered[2] == 4 && delivered[3] == 6 && delivered[4] == 8, $sformatf("%p", delivered));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
