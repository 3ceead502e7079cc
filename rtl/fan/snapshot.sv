// Stave snapshot
module snapshot
  import sonar_pkg::*;
(
  // Arm, ping start and baseband stream, core domain
  input  logic              core_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic              core_reset,
  /* verilator lint_on SYNCASYNCNET */
  input  logic              snapshot_arm,
  output logic              snapshot_busy,
  input  logic [15:0]       snap_start,
  input  logic [31:0]       ping_table_id,
  input  logic              ping_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  ping_desc_t        ping_desc,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]       ping_sample,
  input  logic              bb_valid,
  input  logic [5:0]        bb_stave,
  input  logic [15:0]       bb_i,
  input  logic [15:0]       bb_q,
  input  logic [15:0]       bb_sample,

  // SDRAM client 2 for capture and client 4 for readout, sdram domain
  input  logic              sdram_clk,
  input  logic              sdram_reset,
  output logic              capture_req_valid,
  input  logic              capture_req_ready,
  output logic              capture_req_write,
  output logic [23:0]       capture_req_address,
  output logic [8:0]        capture_req_length,
  output logic              capture_wr_valid,
  input  logic              capture_wr_ready,
  output logic [31:0]       capture_wr_data,
  output logic [3:0]        capture_wr_mask,
  output logic              readout_req_valid,
  input  logic              readout_req_ready,
  output logic              readout_req_write,
  output logic [23:0]       readout_req_address,
  output logic [8:0]        readout_req_length,
  output logic              readout_wr_valid,
  input  logic              readout_wr_ready,
  output logic [31:0]       readout_wr_data,
  output logic [3:0]        readout_wr_mask,
  input  logic              readout_rd_valid,
  input  logic [31:0]       readout_rd_data,

  // Snapshot payload stream, eth_tx domain
  input  logic              eth_tx_clk,
  input  logic              eth_tx_reset,
  output logic              payload_valid,
  input  logic              payload_ready,
  output logic [31:0]       payload_data,
  output logic              payload_last,
  output logic [15:0]       payload_length
);

  localparam int          SAMPLES       = 4096;
  localparam int          WORDS         = SAMPLES * STAVES;
  localparam int          IN_LOG2       = 9;
  localparam int          OUT_LOG2      = 9;
  localparam logic [15:0] DATA_MAGIC    = 16'h5344;
  localparam logic [7:0]  TYPE_SNAPSHOT = 8'd2;

  // Capture FIFO entries
  localparam logic [1:0] ENTRY_DATA  = 2'd0;
  localparam logic [1:0] ENTRY_START = 2'd1;
  localparam logic [1:0] ENTRY_END   = 2'd2;
  localparam logic [1:0] ENTRY_ABORT = 2'd3;

  // Output FIFO entries
  localparam logic [1:0] KIND_WORD       = 2'd0;
  localparam logic [1:0] KIND_LAST       = 2'd1;
  localparam logic [1:0] KIND_DESCRIPTOR = 2'd2;

  // ------------------------------------------------------------------
  // Core side: wait for the next ping, then for its first sample
  // ------------------------------------------------------------------

  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_ARMED,
    CORE_WAIT,
    CORE_CAPTURE,
    CORE_END
  } core_state_t;

  core_state_t core_state;
  logic [15:0] start_sample;
  logic [12:0] outputs;
  logic        outputs_last;
  logic        ended_well;
  logic [31:0] held_table_id;
  logic        push;
  logic [33:0] push_entry;
  logic        capture_room;
  logic        push_ready;
  logic [IN_LOG2:0] push_level;
  logic        sdram_busy_seen;

  // Register the beats, the ping start and their compares one cycle
  // behind the ports, so every push starts at a flip-flop
  logic        beat_valid, beat_first, beat_last, beat_match;
  logic [31:0] beat_data;
  logic        start_valid;
  logic [15:0] start_number, start_offset;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      beat_valid   <= 1'b0;
      beat_first   <= 1'b0;
      beat_last    <= 1'b0;
      beat_match   <= 1'b0;
      beat_data    <= '0;
      start_valid  <= 1'b0;
      start_number <= '0;
      start_offset <= '0;
    end else begin
      beat_valid   <= bb_valid;
      beat_first   <= bb_stave == 6'd0;
      beat_last    <= bb_stave == 6'd63;
      beat_match   <= bb_sample == start_sample;
      beat_data    <= {bb_i, bb_q};
      start_valid  <= ping_valid;
      start_number <= ping_desc.ping_number;
      start_offset <= snap_start;
    end
  end

  // Room for a whole output, a cycle old, with spare for the push in that cycle
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) capture_room <= 1'b0;
    else            capture_room <= int'(push_level) <= (1 << IN_LOG2) - STAVES - 4;
  end

  // Report busy in reset too, because an arm would then be lost
  assign snapshot_busy = core_reset || core_state != CORE_IDLE || snapshot_arm || sdram_busy_seen;

  always_comb begin
    push       = 1'b0;
    push_entry = {ENTRY_DATA, beat_data};
    unique case (core_state)
      CORE_ARMED: begin
        push       = start_valid && !sdram_busy_seen;
        push_entry = {ENTRY_START, start_number, start_offset};
      end
      CORE_WAIT: push = beat_valid && beat_first && beat_match && capture_room;
      CORE_CAPTURE: push = beat_valid && (!beat_first || capture_room);
      CORE_END: begin
        push       = 1'b1;
        push_entry = {ended_well ? ENTRY_END : ENTRY_ABORT, held_table_id};
      end
      default: ;
    endcase
  end

  // Whole outputs only: room for 64 words is checked at stave 0. The window
  // start is taken from the ping itself, a cycle ahead of its registered
  // copy, so that the beat after the ping already compares against it. An
  // arm waits while the sdram side is still busy, which it can be just
  // after a core reset.
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      core_state    <= CORE_IDLE;
      start_sample  <= '0;
      outputs       <= '0;
      outputs_last  <= 1'b0;
      ended_well    <= 1'b0;
      held_table_id <= '0;
    end else begin
      outputs_last <= outputs == 13'(SAMPLES - 1);
      if (core_state == CORE_ARMED && ping_valid) start_sample <= ping_sample + snap_start;

      unique case (core_state)
        CORE_IDLE: if (snapshot_arm && !sdram_busy_seen) core_state <= CORE_ARMED;

        CORE_ARMED: if (start_valid && push_ready && !sdram_busy_seen) core_state <= CORE_WAIT;

        // A FIFO that stops taking entries has lost them to an sdram reset,
        // so the capture ends at once and a new arm can follow
        CORE_WAIT: begin
          if (!push_ready) begin
            core_state <= CORE_IDLE;
          end else if (beat_valid && beat_first && beat_match) begin
            outputs       <= '0;
            held_table_id <= ping_table_id;
            ended_well    <= 1'b0;
            if (capture_room) core_state <= CORE_CAPTURE;
            else              core_state <= CORE_END;
          end
        end

        CORE_CAPTURE: begin
          if (!push_ready) begin
            core_state <= CORE_IDLE;
          end else if (beat_valid && beat_first && !capture_room) begin
            core_state <= CORE_END;
          end else if (beat_valid && beat_last) begin
            outputs <= outputs + 1'b1;
            if (outputs_last) begin
              ended_well <= 1'b1;
              core_state <= CORE_END;
            end
          end
        end

        CORE_END: if (push_ready) core_state <= CORE_IDLE;

        default: core_state <= CORE_IDLE;
      endcase
    end
  end

  // Cross to the sdram domain
  logic        crossed_valid;
  logic [33:0] crossed_entry;
  logic        crossed_take;
  logic        take_valid;
  logic [33:0] take_entry;
  logic        take;
  logic [IN_LOG2:0] take_level;
  logic        output_waiting;

  async_fifo #(.WIDTH(34), .DEPTH_LOG2(IN_LOG2), .FAST_FLAGS(1), .OUTPUT_REG(1), .INPUT_REG(1)) capture_fifo (
    .wr_clk(core_clk), .wr_reset(core_reset), .wr_valid(push), .wr_data(push_entry),
    .wr_ready(push_ready), .wr_level(push_level),
    .rd_clk(sdram_clk), .rd_reset(sdram_reset), .rd_valid(crossed_valid), .rd_data(crossed_entry),
    .rd_ready(crossed_take), .rd_level(take_level)
  );

  skid_buffer #(.WIDTH(34)) capture_stage (
    .clk(sdram_clk), .reset(sdram_reset),
    .in_valid(crossed_valid), .in_data(crossed_entry), .in_take(crossed_take),
    .out_valid(take_valid), .out_data(take_entry), .out_take(take)
  );

  // Learn of a core reset, which ends a capture without its end entry
  logic core_reset_seen;

  sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) core_reset_sync (
    .clk(sdram_clk), .reset(sdram_reset), .d(core_reset), .q(core_reset_seen)
  );

  // ------------------------------------------------------------------
  // SDRAM side: write the window, then read it out four samples at a time
  // ------------------------------------------------------------------

  typedef enum logic [3:0] {
    IDLE,
    CAPTURE,
    WRITE_ASK,
    WRITE,
    ROOM_WAIT,
    SEND_HEAD,
    READ_ASK,
    READ,
    SENT
  } state_t;

  state_t      state;
  logic        sdram_busy;
  logic [15:0] ping_number;
  logic [15:0] first_sample;
  logic [31:0] table_id;
  logic [15:0] snapshot_number;
  logic [18:0] words_written;
  logic [5:0]  write_left;
  logic        write_done;
  logic [9:0]  datagram;
  logic [8:0]  words_read;
  logic [2:0]  step;
  logic        out_push;
  logic [33:0] out_entry_in;
  logic [1:0]  take_kind;
  logic        flushing;
  logic        out_room;
  logic [OUT_LOG2:0] level_held;
  logic        out_ready;
  logic        out_cut;

  // Room in the output FIFO; its level can miss the last two pushes, so
  // eight entries are kept spare for them
  always_ff @(posedge sdram_clk or posedge sdram_reset) begin
    if (sdram_reset) out_room <= 1'b0;
    else             out_room <= int'(level_held) + 1 + 6 + 4 * STAVES <= (1 << OUT_LOG2) - 8;
  end

  assign take_kind  = take_entry[33:32];

  // Register the busy flag, because a decoded state must never feed a synchronizer
  always_ff @(posedge sdram_clk or posedge sdram_reset) begin
    if (sdram_reset) sdram_busy <= 1'b0;
    else             sdram_busy <= state != IDLE;
  end

  // A whole output is waiting when 63 more words follow the head; the
  // figure is a cycle old and only ever low, since only this side pops
  always_ff @(posedge sdram_clk or posedge sdram_reset) begin
    if (sdram_reset) output_waiting <= 1'b0;
    else             output_waiting <= int'(take_level) >= STAVES - 1 && state == CAPTURE;
  end

  sync_bits #(.WIDTH(1)) busy_sync (
    .clk(core_clk), .reset(core_reset), .d(sdram_busy), .q(sdram_busy_seen)
  );

  // Hand the words to the arbiter from a skid buffer, so that wr_ready
  // ends in its registers and the pop below reads only this unit's
  // registers. Without it, synthesis folded the capture state into the
  // arbiter's next-chunk logic and the path crossed the boundary twice.
  logic        capture_valid;
  logic        capture_take;
  logic [31:0] capture_word;

  assign capture_valid = state == WRITE && !write_done && (flushing || (take_valid && take_kind == ENTRY_DATA));
  assign capture_word  = flushing ? 32'd0 : take_entry[31:0];

  skid_buffer #(.WIDTH(32)) write_stage (
    .clk(sdram_clk), .reset(sdram_reset),
    .in_valid(capture_valid), .in_data(capture_word), .in_take(capture_take),
    .out_valid(capture_wr_valid), .out_data(capture_wr_data), .out_take(capture_wr_ready)
  );

  assign capture_req_write = 1'b1;
  assign capture_wr_mask   = 4'hF;

  // Pop control entries, written words and stray data outside a capture
  assign take = take_valid && (
                  (state == IDLE)
               || (state == CAPTURE && take_kind != ENTRY_DATA)
               || (state == WRITE && !flushing && take_kind == ENTRY_DATA && capture_take));

  // Read a datagram in one request, after its header
  logic read_start;
  logic unused_read_issued;

  assign read_start = state == SEND_HEAD && step == 3'd6 && out_ready;

  // Name the package in the port expression, because Icarus 13 takes a
  // wildcard-imported constant there for an implicit net and reads x
  sdram_reader #(.COUNT_BITS(9)) reader (
    .clk(sdram_clk), .reset(sdram_reset),
    .start(1'b0), .start_address('0), .start_words('0), .allow(1'b0),
    .single(read_start), .single_address(sonar_pkg::SNAP_BASE_WORD + {6'd0, datagram, 8'd0}),
    .single_length(9'(4 * STAVES)), .issued(unused_read_issued),
    .req_valid(readout_req_valid), .req_ready(readout_req_ready), .req_write(readout_req_write),
    .req_address(readout_req_address), .req_length(readout_req_length),
    .wr_valid(readout_wr_valid), .wr_ready(readout_wr_ready), .wr_data(readout_wr_data),
    .wr_mask(readout_wr_mask)
  );

  // Data header words of datagram d
  logic [31:0] header_word;

  always_comb begin
    unique case (step)
      3'd1:    header_word = {DATA_MAGIC, TYPE_SNAPSHOT, 8'd0};
      3'd2:    header_word = {16'd0, snapshot_number};
      3'd3:    header_word = {16'd0, ping_number};
      3'd4:    header_word = {first_sample + {4'd0, datagram, 2'd0}, 16'd4};
      3'd5:    header_word = {16'(STAVES), (datagram == 10'd1023) ? 16'd4 : 16'd0};
      default: header_word = table_id;
    endcase
  end

  always_ff @(posedge sdram_clk or posedge sdram_reset) begin
    if (sdram_reset) begin
      state               <= IDLE;
      ping_number         <= '0;
      first_sample        <= '0;
      table_id            <= '0;
      snapshot_number     <= '0;
      words_written       <= '0;
      write_left          <= '0;
      write_done          <= 1'b0;
      datagram            <= '0;
      words_read          <= '0;
      step                <= '0;
      capture_req_valid   <= 1'b0;
      capture_req_address <= '0;
      capture_req_length  <= '0;
      out_push            <= 1'b0;
      out_entry_in        <= '0;
      flushing            <= 1'b0;
    end else begin
      out_push <= 1'b0;

      unique case (state)
        IDLE: begin
          if (take_valid && take_kind == ENTRY_START) begin
            ping_number   <= take_entry[31:16];
            first_sample  <= take_entry[15:0];
            words_written <= '0;
            state         <= CAPTURE;
          end
        end

        // One request per baseband output, when all 64 words have crossed
        CAPTURE: begin
          if (core_reset_seen) begin
            state <= IDLE;
            snapshot_number <= snapshot_number + 1'b1;
          end else if (take_valid) begin
            unique case (take_kind)
              ENTRY_DATA: begin
                if (output_waiting) begin
                  capture_req_valid   <= 1'b1;
                  capture_req_address <= SNAP_BASE_WORD + 24'(words_written);
                  capture_req_length  <= 9'(STAVES);
                  write_left          <= 6'(STAVES - 1);
                  state               <= WRITE_ASK;
                end
              end
              ENTRY_START: begin
                ping_number     <= take_entry[31:16];
                first_sample    <= take_entry[15:0];
                words_written   <= '0;
                snapshot_number <= snapshot_number + 1'b1;
              end
              ENTRY_END: begin
                table_id <= take_entry[31:0];
                if (words_written == 19'(WORDS)) begin
                  datagram <= '0;
                  state    <= ROOM_WAIT;
                end else begin
                  snapshot_number <= snapshot_number + 1'b1;
                  state           <= IDLE;
                end
              end
              default: begin
                snapshot_number <= snapshot_number + 1'b1;
                state           <= IDLE;
              end
            endcase
          end
        end

        // A core reset empties the FIFO under an open request, whose words
        // are then written as zeros to close it
        WRITE_ASK: begin
          if (core_reset_seen) flushing <= 1'b1;
          if (capture_req_ready) begin
            capture_req_valid <= 1'b0;
            state             <= WRITE;
          end
        end

        // Leave only once the skid buffer is empty, because the ordering
        // of a later read behind these words starts at wr_ready
        WRITE: begin
          if (core_reset_seen) flushing <= 1'b1;
          if (capture_take) begin
            words_written <= words_written + 1'b1;
            write_left    <= write_left - 1'b1;
            if (write_left == 0) write_done <= 1'b1;
          end
          if (write_done && !capture_wr_valid) begin
            write_done <= 1'b0;
            flushing   <= 1'b0;
            if (flushing) state <= IDLE;
            else          state <= CAPTURE;
            if (flushing) snapshot_number <= snapshot_number + 1'b1;
          end
        end

        // Room for the descriptor, the header and 256 words. No read starts
        // while the output FIFO is held, and a hold seen before the read
        // cuts the header, so the datagram starts again.
        ROOM_WAIT: begin
          if (out_room && out_ready) begin
            step  <= '0;
            state <= SEND_HEAD;
          end
        end

        SEND_HEAD: begin
          out_push     <= 1'b1;
          out_entry_in <= (step == 3'd0) ? {KIND_DESCRIPTOR, 16'd0, 16'(24 + 16 * STAVES)}
                                         : {KIND_WORD, header_word};
          step <= step + 1'b1;
          if (read_start) begin
            words_read <= '0;
            state      <= READ_ASK;
          end else if (step == 3'd6) begin
            state <= ROOM_WAIT;
          end
        end

        READ_ASK: begin
          if (readout_rd_valid) words_read <= words_read + 1'b1;
          if (readout_req_ready) state <= READ;
        end

        READ: begin
          if (readout_rd_valid) words_read <= words_read + 1'b1;
          if (readout_rd_valid && words_read == 9'(4 * STAVES - 1)) begin
            step  <= '0;
            state <= SENT;
          end
        end

        // Read the datagram again when a hold cut it, once its last word
        // has reached the FIFO
        SENT: begin
          step <= step + 1'b1;
          if (step == 3'd1) begin
            if (out_cut) begin
              state <= ROOM_WAIT;
            end else begin
              datagram <= datagram + 1'b1;
              if (datagram == 10'd1023) begin
                snapshot_number <= snapshot_number + 1'b1;
                state           <= IDLE;
              end else begin
                state <= ROOM_WAIT;
              end
            end
          end
        end

        default: state <= IDLE;
      endcase

      // Read words go straight to the output
      if (readout_rd_valid) begin
        out_push     <= 1'b1;
        out_entry_in <= {(words_read == 9'(4 * STAVES - 1)) ? KIND_LAST : KIND_WORD, readout_rd_data};
      end
    end
  end

  // ------------------------------------------------------------------
  // Output FIFO and the payload stream
  // ------------------------------------------------------------------

  payload_fifo #(.PACED(1'b0), .DEPTH_LOG2(OUT_LOG2)) output_fifo (
    .push_clk(sdram_clk), .push_reset(sdram_reset), .push_valid(out_push), .push_entry(out_entry_in),
    .push_ready(out_ready), .push_level(level_held), .push_cut(out_cut),
    .out_clk(eth_tx_clk), .out_reset(eth_tx_reset), .pace(16'd0),
    .payload_valid, .payload_ready, .payload_data, .payload_last, .payload_length
  );

endmodule
