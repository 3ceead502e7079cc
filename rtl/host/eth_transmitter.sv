// Ethernet frame transmitter
module eth_transmitter
  import host_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        frame_valid,
  input  logic [10:0] frame_bytes,
  output logic        frame_ready,

  input  logic        word_valid,
  input  logic [31:0] word_data,
  output logic        word_ready,

  output logic [7:0]  txd,
  output logic        tx_en,
  output logic        tx_er,
  output logic        underrun
);

  localparam int PREAMBLE_BYTES = 7;
  localparam int MIN_DATA_BYTES = MIN_FRAME_BYTES - 4;
  localparam int GAP_BYTES      = 12;

  typedef enum logic [2:0] { IDLE, PREAMBLE, SFD, DATA, PAD, FCS, GAP } state_t;

  state_t      state;
  logic [3:0]  count;
  logic [10:0] remaining;
  logic [10:0] sent;
  logic        final_byte, more_after_next, pad_needed;
  logic [1:0]  lane;
  logic [31:0] word;
  logic [31:0] crc;
  logic [7:0]  data_byte;

  // Shift the word up a byte at a time, so the CRC takes its byte straight
  // from a register and not through a lane multiplexer
  assign data_byte   = word[31:24];
  assign frame_ready = (state == IDLE) && !reset;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      state           <= IDLE;
      count           <= '0;
      remaining       <= '0;
      sent            <= '0;
      final_byte      <= 1'b0;
      more_after_next <= 1'b0;
      pad_needed      <= 1'b0;
      lane            <= '0;
      word            <= '0;
      word_ready      <= 1'b0;
      crc             <= '1;
      txd             <= '0;
      tx_en           <= 1'b0;
      tx_er           <= 1'b0;
      underrun        <= 1'b0;
    end else begin
      tx_er    <= 1'b0;
      underrun <= 1'b0;

      // Take a word in SFD and on the last lane of each word while bytes
      // remain. The flag is set a cycle ahead, so the word stage's pop
      // starts at a register and not at the byte count compare.
      word_ready <= 1'b0;

      // Pad bytes pass the same CRC step as data, from a cleared word
      if (state == DATA || state == PAD) crc <= crc32_byte(crc, data_byte);

      case (state)
        IDLE: begin
          tx_en <= 1'b0;
          txd   <= '0;
          if (frame_valid) begin
            remaining       <= frame_bytes - 11'd2;
            final_byte      <= frame_bytes - 11'd2 == 11'd1;
            more_after_next <= frame_bytes - 11'd3 > 11'd1;
            count           <= 4'(PREAMBLE_BYTES - 1);
            state           <= PREAMBLE;
          end
        end

        PREAMBLE: begin
          tx_en <= 1'b1;
          txd   <= 8'h55;
          count <= count - 1'b1;
          if (count == 0) begin
            state      <= SFD;
            word_ready <= 1'b1;
          end
        end

        // Take the first word and skip its two pad bytes
        SFD: begin
          txd        <= 8'hD5;
          crc        <= '1;
          sent       <= '0;
          pad_needed <= 11'd1 < 11'(MIN_DATA_BYTES);
          word       <= {word_data[15:0], 16'h0};
          lane       <= 2'd2;
          state      <= DATA;
          if (!word_valid) begin
            tx_er    <= 1'b1;
            underrun <= 1'b1;
            count    <= 4'(GAP_BYTES - 1);
            state    <= GAP;
          end
        end

        // Form the byte count flags a cycle ahead, so no count compare
        // reaches the state or the word stage
        DATA: begin
          txd             <= data_byte;
          sent            <= sent + 1'b1;
          pad_needed      <= sent + 11'd2 < 11'(MIN_DATA_BYTES);
          remaining       <= remaining - 1'b1;
          final_byte      <= remaining - 11'd1 == 11'd1;
          more_after_next <= remaining - 11'd2 > 11'd1;
          lane            <= lane + 1'b1;
          word            <= word << 8;
          if (lane == 2'd2 && !final_byte && more_after_next) word_ready <= 1'b1;
          if (final_byte) begin
            if (pad_needed) state <= PAD;
            else            state <= FCS;
            count <= 4'd3;
            word  <= '0;
          end else if (lane == 2'd3) begin
            word <= word_data;
            if (!word_valid) begin
              tx_er    <= 1'b1;
              underrun <= 1'b1;
              count    <= 4'(GAP_BYTES - 1);
              state    <= GAP;
            end
          end
        end

        PAD: begin
          txd        <= 8'h00;
          sent       <= sent + 1'b1;
          pad_needed <= sent + 11'd2 < 11'(MIN_DATA_BYTES);
          if (!pad_needed) state <= FCS;
        end

        // Send the inverted CRC, low byte first
        FCS: begin
          txd   <= ~crc[8*(3 - count) +: 8];
          count <= count - 1'b1;
          if (count == 0) begin
            count <= 4'(GAP_BYTES - 1);
            state <= GAP;
          end
        end

        GAP: begin
          tx_en <= 1'b0;
          txd   <= '0;
          count <= count - 1'b1;
          if (count == 0) state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
