// Cut datagram probe
`timescale 1ns/1ps
module probe_cut_datagram;
  import host_pkg::*;

  logic push_clk = 1'b0, out_clk = 1'b0;
  logic push_reset = 1'b1, out_reset = 1'b1;
  always #5.0 push_clk = ~push_clk;
  always #4.0 out_clk  = ~out_clk;

  logic        push_valid = 1'b0;
  logic [33:0] push_entry = '0;
  logic        push_ready, push_cut;
  logic [9:0]  push_level;
  logic        payload_valid, payload_last, payload_ready;
  logic [31:0] payload_data;
  logic [15:0] payload_length;

  payload_fifo #(.PACED(1'b0), .DEPTH_LOG2(9)) fifo (
    .push_clk, .push_reset, .push_valid, .push_entry, .push_ready, .push_level, .push_cut,
    .out_clk, .out_reset, .pace(16'd0),
    .payload_valid, .payload_ready, .payload_data, .payload_last, .payload_length
  );

  logic frame_valid, frame_ready, word_valid, word_ready;
  logic [10:0] frame_bytes;
  logic [31:0] word_data;
  logic [1:0]  ready_pair;

  assign payload_ready = ready_pair[0];

  datagram_sender sender (
    .clk(out_clk), .reset(out_reset), .reply_hold(1'b0),
    .reply_descriptor_valid(1'b0), .reply_descriptor('0), .reply_descriptor_ready(),
    .reply_word_valid(1'b0), .reply_word_data('0), .reply_word_ready(), .reply_level('0),
    .payload_valid({1'b0, payload_valid}), .payload_ready(ready_pair),
    .payload_data({32'd0, payload_data}), .payload_last({1'b0, payload_last}),
    .payload_length({16'd0, payload_length}),
    .destination_valid(1'b1), .destination_mac(48'h0200_0000_0001), .destination_ip(32'h0A00_0001),
    .station_mac(48'h0200_0000_0002), .station_ip(32'h0A00_0002), .data_port(16'd5001),
    .frame_valid, .frame_bytes, .frame_ready, .word_valid, .word_data, .word_ready,
    .underrun(1'b0)
  );

  // Take every frame and word at once
  assign frame_ready = 1'b1;
  assign word_ready  = 1'b1;

  localparam int WORDS = 8;
  localparam int HEADER_WORDS = 11;

  // Count the payload words that the sender takes from the FIFO
  int taken = 0;
  always @(posedge out_clk) if (payload_valid && payload_ready) taken++;

  // Log each frame and its payload words
  int          frames = 0, frame_word = 0;
  int          frame_length [$];
  logic [31:0] frame_payload [$][$];
  logic [31:0] no_words [$];

  always @(posedge out_clk) begin
    if (frame_valid && frame_ready) begin
      frames++;
      frame_word = 0;
      frame_length.push_back(int'(frame_bytes));
      frame_payload.push_back(no_words);
      $display("%t frame %0d starts, %0d bytes", $time, frames, frame_bytes);
    end
    if (word_valid && word_ready) begin
      if (frame_word >= HEADER_WORDS) begin
        frame_payload[frames - 1].push_back(word_data);
        $display("%t   payload word %0d = %08h", $time, frame_word - HEADER_WORDS, word_data);
      end
      frame_word++;
    end
  end

  // Push one entry of the given kind
  task automatic push(input logic [1:0] kind, input logic [31:0] data);
    @(negedge push_clk);
    push_valid = 1'b1;
    push_entry = {kind, data};
    @(negedge push_clk);
    push_valid = 1'b0;
  endtask

  // Stop a run that hangs
  initial begin
    #1ms;
    check_pkg::check(1'b0, "run_finished", "time-out at 1 ms");
    $display("%0d passed, %0d failed", check_pkg::passed, check_pkg::failed);
    $fatal(1, "cut_datagram: time-out");
  end

  int missing = 1;
  int taken_at_reset, level_at_reset;
  bit sending_at_reset;

  initial begin
    bit    b_whole;
    int    a_words, b_frames;
    string a_frame;

    void'($value$plusargs("missing=%d", missing));
    repeat (10) @(negedge push_clk);
    push_reset = 1'b0;
    out_reset  = 1'b0;
    repeat (20) @(negedge push_clk);

    // Write datagram A up to word N - 1 and let it cross
    $display("push datagram A, %0d of %0d words", WORDS - missing, WORDS);
    push(2'd2, 32'(4 * WORDS));
    for (int w = 0; w < WORDS - missing; w++) push(2'd0, 32'hA000_0000 + w);
    repeat (40) @(negedge push_clk);

    // Reset the push side (sdram) before word N
    taken_at_reset   = taken;
    level_at_reset   = int'(push_level);
    sending_at_reset = fifo.out_state == fifo.OUT_SEND;
    $display("%t reset the push side, %0d words taken by the sender", $time, taken_at_reset);
    push_reset = 1'b1;
    repeat (5) @(negedge push_clk);
    push_reset = 1'b0;
    repeat (20) @(negedge push_clk);

    // Write datagram B whole
    $display("push datagram B, %0d words", WORDS);
    push(2'd2, 32'(4 * WORDS));
    for (int w = 0; w < WORDS - 1; w++) push(2'd0, 32'hB000_0000 + w);
    push(2'd1, 32'hB000_0000 + WORDS - 1);
    repeat (400) @(negedge push_clk);

    // Judge the frames at the transmitter port
    a_words  = 0;
    b_frames = 0;
    b_whole  = 1'b0;
    a_frame  = "";
    foreach (frame_payload[f]) begin
      bit whole;
      whole = frame_payload[f].size() == WORDS && frame_length[f] == 44 + 4 * WORDS;
      foreach (frame_payload[f][w]) begin
        if (frame_payload[f][w][31:28] == 4'hA) a_words++;
        if (frame_payload[f][w] != 32'hB000_0000 + w) whole = 1'b0;
      end
      if (frame_payload[f].size() > 0 && frame_payload[f][0][31:28] == 4'hA)
        a_frame = $sformatf(", frame %0d holds %0d words of A and ends with %08h", f + 1,
                            frame_payload[f].size(), frame_payload[f][frame_payload[f].size() - 1]);
      if (frame_payload[f].size() > 0 && frame_payload[f][0][31:28] == 4'hB) begin
        b_frames++;
        b_whole = whole;
      end
    end

    // Check the placement of the reset
    check_pkg::check(missing >= 1 && missing < WORDS && taken_at_reset == WORDS - missing && sending_at_reset
                     && level_at_reset == 0, "reset_before_the_last_word",
                     $sformatf("%0d of %0d words written and %0d taken by the sender, FIFO level %0d, output side %0s",
                               WORDS - missing, WORDS, taken_at_reset, level_at_reset,
                               sending_at_reset ? "sending" : "idle"));

    // An sdram reset empties the output FIFO and the host port drops the
    // datagram that it was taking (specification, "What a reset of one
    // domain does", volume merger and snapshot table)
    check_pkg::check(a_words == 0, "cut_datagram_dropped",
                     $sformatf("%0d frames sent, %0d words of datagram A in them%0s", frames, a_words, a_frame));
    check_pkg::check(b_frames == 1 && b_whole, "next_datagram_whole",
                     $sformatf("%0d frames start with datagram B, %0s", b_frames,
                               b_whole ? "equal to the words written" : "not equal to the words written"));
    check_pkg::check(frames == 1, "one_frame_sent", $sformatf("%0d frames", frames));

    $display("%0d passed, %0d failed", check_pkg::passed, check_pkg::failed);
    if (check_pkg::failed != 0) $fatal(1, "cut_datagram: %0d checks failed", check_pkg::failed);
    $finish;
  end

endmodule
