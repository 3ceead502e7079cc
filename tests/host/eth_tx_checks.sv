// Transmit flag checks
module datagram_sender_checks (
  input logic clk,
  input logic reset,
  input logic sending_reply,
  input logic sending_data,
  input logic reply_wanted,
  input logic data_wanted
);

  // Stop the run when a send flag differs from the SEND state and source
  // that it stands for
  always @(posedge clk) begin
    if (!reset) begin
      assert (sending_reply == reply_wanted && sending_data == data_wanted)
      else begin
        $display("FAIL datagram sender send flags reply %b data %b differ from SEND with the source (%b %b)",
                 sending_reply, sending_data, reply_wanted, data_wanted);
        $error("send flags differ from the SEND state");
      end
    end
  end

endmodule

module eth_transmitter_checks (
  input logic clk,
  input logic reset,
  input logic word_ready,
  input logic word_wanted,
  input logic counting,
  input logic final_byte,
  input logic final_wanted,
  input logic padding,
  input logic pad_needed,
  input logic pad_wanted
);

  // Stop the run when a flag formed a cycle ahead differs from the count
  // compare that it replaces
  always @(posedge clk) begin
    if (!reset) begin
      assert (word_ready == word_wanted)
      else begin
        $display("FAIL transmitter word_ready %b differs from the byte count (%b)", word_ready, word_wanted);
        $error("word_ready differs from the byte count");
      end

      assert (!counting || final_byte == final_wanted)
      else begin
        $display("FAIL transmitter final_byte %b differs from the byte count (%b)", final_byte, final_wanted);
        $error("final_byte differs from the byte count");
      end

      assert (!padding || pad_needed == pad_wanted)
      else begin
        $display("FAIL transmitter pad_needed %b differs from the bytes sent (%b)", pad_needed, pad_wanted);
        $error("pad_needed differs from the bytes sent");
      end
    end
  end

endmodule

bind datagram_sender datagram_sender_checks send_flag_check (
  .clk          (clk),
  .reset        (reset),
  .sending_reply(sending_reply),
  .sending_data (sending_data),
  .reply_wanted (state == SEND && source_reply),
  .data_wanted  (state == SEND && !source_reply)
);

bind eth_transmitter eth_transmitter_checks count_flag_check (
  .clk         (clk),
  .reset       (reset),
  .word_ready  (word_ready),
  .word_wanted (state == SFD || (state == DATA && remaining > 11'd1 && lane == 2'd3)),
  .counting    (state == DATA),
  .final_byte  (final_byte),
  .final_wanted(remaining == 11'd1),
  .padding     (state == DATA || state == PAD),
  .pad_needed  (pad_needed),
  .pad_wanted  (sent + 11'd1 < 11'(MIN_DATA_BYTES))
);
