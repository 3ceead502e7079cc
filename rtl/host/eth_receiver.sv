// Ethernet frame receiver
module eth_receiver
  import host_pkg::*;
(
  input  logic           clk,
  input  logic           reset,
  input  logic           hold,

  input  logic           data_valid,
  input  logic [7:0]     data,
  input  logic           data_error,
  input  logic           frame_end,

  // Room flags are registered copies of the FIFO levels, with margin for
  // the push in flight
  output logic           word_valid,
  output logic [31:0]    word_data,
  input  logic           word_room,

  output logic           descriptor_valid,
  output rx_descriptor_t descriptor,
  input  logic           descriptor_room,

  output logic           bad_frame,
  output logic           good_frame
);

  logic        active, reserved, writing, aborted, overflow, too_long, at_limit, errored;
  logic [31:0] crc;
  logic [10:0] bytes;
  logic [9:0]  words;
  logic [1:0]  lane;
  logic [23:0] assembly;
  logic [31:0] assembly_next;
  logic [31:0] assembly_partial;
  logic        closing;
  logic        good;

  assign good = !errored && !overflow && !too_long && bytes >= 11'(MIN_FRAME_BYTES)
                && crc == CRC32_RESIDUE;

  // Shift bytes in from the right and move a partial last word left
  assign assembly_next = {assembly[23:0], data};

  always_comb begin
    case (lane)
      2'd1:    assembly_partial = {assembly[7:0], 24'h0};
      2'd2:    assembly_partial = {assembly[15:0], 16'h0};
      default: assembly_partial = {assembly[23:0], 8'h0};
    endcase
  end

  // Load the word on every byte and at every frame end. The FIFO takes it
  // only with word_valid, so the push decision stays off the data inputs.
  always_ff @(posedge clk or posedge reset) begin
    if (reset)          word_data <= '0;
    else if (frame_end) word_data <= assembly_partial;
    else                word_data <= assembly_next;
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      active           <= 1'b0;
      reserved         <= 1'b0;
      writing          <= 1'b0;
      aborted          <= 1'b0;
      overflow         <= 1'b0;
      too_long         <= 1'b0;
      errored          <= 1'b0;
      at_limit         <= 1'b0;
      crc              <= '1;
      bytes            <= '0;
      words            <= '0;
      lane             <= 2'd2;
      assembly         <= '0;
      closing          <= 1'b0;
      word_valid       <= 1'b0;
      descriptor_valid <= 1'b0;
      descriptor       <= '0;
      bad_frame        <= 1'b0;
      good_frame       <= 1'b0;
    end else begin
      word_valid       <= 1'b0;
      descriptor_valid <= 1'b0;
      bad_frame        <= 1'b0;
      good_frame       <= 1'b0;
      if (word_valid) words <= words + 1'b1;

      // Drop the frame without a trace when the core side resets
      if (hold && (active || closing)) begin
        aborted <= 1'b1;
        writing <= 1'b0;
      end

      // Start of frame: reserve a descriptor entry first
      if (data_valid && !active) begin
        active   <= 1'b1;
        reserved <= descriptor_room && !hold;
        aborted  <= hold;
        overflow <= !descriptor_room && !hold;
        writing  <= descriptor_room && !hold;
        too_long <= 1'b0;
        at_limit <= 1'b0;
        errored  <= data_error;
        crc      <= crc32_byte('1, data);
        bytes    <= 11'd1;
        words    <= '0;
        lane     <= 2'd3;
        assembly <= {16'h0, data};

      // Frame bytes, packed four to a word behind two pad bytes
      end else if (data_valid) begin
        crc     <= crc32_byte(crc, data);
        errored <= errored | data_error;
        if (bytes != '1) bytes <= bytes + 1'b1;
        at_limit <= at_limit || bytes >= 11'(MAX_FRAME_BYTES - 1);
        lane     <= lane + 1'b1;
        assembly <= assembly_next[23:0];
        if (at_limit) begin
          too_long <= 1'b1;
          writing  <= 1'b0;
        end else if (lane == 2'd3 && writing && !hold) begin
          if (word_room) begin
            word_valid <= 1'b1;
          end else begin
            overflow <= 1'b1;
            writing  <= 1'b0;
          end
        end
      end

      // Flush the last partial word
      if (frame_end && active) begin
        active  <= 1'b0;
        closing <= 1'b1;
        if (lane != 2'd0 && writing && !hold) begin
          if (word_room) begin
            word_valid <= 1'b1;
          end else begin
            overflow <= 1'b1;
            writing  <= 1'b0;
          end
        end
      end

      // Commit the frame with its descriptor
      if (closing) begin
        closing <= 1'b0;
        if (!aborted && !hold) begin
          descriptor_valid <= reserved;
          descriptor.good  <= good;
          descriptor.words <= words + 10'(word_valid);
          descriptor.bytes <= bytes;
          bad_frame        <= !good;
          good_frame       <= good;
        end
      end
    end
  end

endmodule
