// Fan writer
module fan_writer
  import sonar_pkg::*;
(
  // Bin stream, core domain
  input  logic                  core_clk, /* verilator lint_off SYNCASYNCNET */
  input  logic                  core_reset, /* verilator lint_on SYNCASYNCNET */
  input  logic [12:0]           bin_count,
  input  logic [1:0]            active_slot,
  input  logic                  bin_valid,
  input  logic [BEAM_BITS-1:0]  bin_beam,
  input  logic [12:0]           bin_index,
  input  logic [15:0]           bin_value,
  input  logic                  bin_ping_start,
  input  ping_desc_t            bin_desc,
  input  ping_flags_t           bin_flags,
  input  logic                  bin_ping_end,
  input  logic [BEAM_BITS-1:0]  bin_beam_count,
  output logic                  ping_overflow,

  // SDRAM client 1 and the merger, sdram domain
  input  logic                  sdram_clk,
  input  logic                  sdram_reset,
  input  logic [3:0][31:0]      table_id,
  output logic                  req_valid,
  input  logic                  req_ready,
  output logic                  req_write,
  output logic [23:0]           req_address,
  output logic [8:0]            req_length,
  output logic                  wr_valid,
  input  logic                  wr_ready,
  output logic [31:0]           wr_data,
  output logic [3:0]            wr_mask,
  output logic                  buffer_claim,
  output logic                  claim_buffer,
  output logic                  fan_closed,
  output logic                  closed_buffer,
  output logic [2:0]            closed_sector,
  output logic [2:0]            closed_position,
  output logic [15:0]           closed_sweep
);

  // FIFO entries: data, descriptor A and B, start C, end
  typedef enum logic [2:0] {
    ENTRY_DATA    = 3'd0,
    ENTRY_START_A = 3'd1,
    ENTRY_START_B = 3'd2,
    ENTRY_START_C = 3'd3,
    ENTRY_END     = 3'd4
  } entry_t;

  localparam int FIFO_LOG2  = 9;
  localparam int FIFO_WORDS = 1 << FIFO_LOG2;
  localparam int RESERVE    = 8;
  localparam logic [31:0] FAN_MAGIC = 32'h314E_4146;

  logic              push;
  logic [34:0]       push_entry;
  logic              fifo_ready;
  logic [FIFO_LOG2:0] fifo_level;

  // Core side: pack beam pairs and keep whole bins only
  logic [15:0]          even_value;
  logic                 dropping;
  logic                 accept_bin;
  logic [BEAM_BITS-1:0] beams;
  logic [1:0]           start_step;
  ping_desc_t           held_desc;
  logic [1:0]           held_slot;
  logic [12:0]          held_bins;
  logic                 end_pending;
  ping_flags_t          end_flags;
  logic                 core_in_ping;
  logic                 ping_lost;
  logic                 refused;
  logic                 bin_taken;
  logic                 data_entry;
  logic                 data_push;
  logic                 overflow_pulse;
  logic                 end_push;

  assign beams = bin_beam_count;

  // Judge the room for a whole bin a cycle ahead
  logic [FIFO_LOG2:0] room_limit;
  logic               bin_room;

  // The limit follows the beam count, which changes only between pings, so
  // its register is current long before the first bin. The room flag is a
  // cycle old when beam 0 arrives. The level rises by at most one push a
  // cycle and falls only as the reader moves, so the limit is one entry
  // lower than the room that the bin needs.
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      room_limit <= '0;
      bin_room   <= 1'b0;
    end else begin
      room_limit <= (FIFO_LOG2+1)'(FIFO_WORDS - RESERVE - int'(beams) / 2 - 5);
      bin_room   <= fifo_level <= room_limit;
    end
  end

  // Refused is a push that the FIFO did not take, or a FIFO not ready in a ping
  assign refused   = (core_in_ping || push) && !fifo_ready;
  assign bin_taken  = bin_valid && bin_index < held_bins && !ping_lost;

  // Push the odd beams on accept_bin alone, which beam 0 clears for a bin
  // past the fan. Every beam of a bin carries the index of its beam 0, so
  // the bin compare and its carry chain stay off the entry enables.
  assign data_entry = bin_valid && bin_beam[0] && accept_bin && !ping_lost;
  assign data_push  = data_entry && fifo_ready;

  // Form the next entry and the even value without the FIFO handshake,
  // which gates only push and the ping state. fifo_ready starts at the
  // FIFO's reset crossing and would otherwise drive about 50 enables. A bin
  // is taken only inside a ping, so a bin that meets a low fifo_ready is
  // refused and its ping dropped, and the entry formed in that cycle is
  // never pushed.
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      push_entry <= '0;
    end else if (data_entry) begin
      push_entry <= {ENTRY_DATA, bin_value, even_value};
    end else if (!bin_ping_start && start_step != 0) begin
      unique case (start_step)
        2'd1: push_entry <= {ENTRY_START_A, held_desc.ping_number, held_desc.sweep};
        2'd2: push_entry <= {ENTRY_START_B, held_desc.samples, 7'd0, beams};
        default: push_entry <= {ENTRY_START_C, 5'd0, held_desc.sector, 1'b0, held_desc.position,
                                2'd0, held_slot, 3'd0, held_bins};
      endcase
    end else if (!bin_ping_start && end_pending) begin
      push_entry <= {ENTRY_END, 27'd0, dropping, end_flags};
    end
  end

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      push          <= 1'b0;
      even_value    <= '0;
      dropping      <= 1'b0;
      accept_bin    <= 1'b0;
      start_step    <= '0;
      held_desc     <= '0;
      held_slot     <= '0;
      held_bins     <= '0;
      end_pending   <= 1'b0;
      end_flags     <= '0;
      overflow_pulse <= 1'b0;
      end_push      <= 1'b0;
      core_in_ping  <= 1'b0;
      ping_lost     <= 1'b0;
    end else begin
      push          <= data_push;
      end_push      <= 1'b0;
      overflow_pulse <= 1'b0;

      // Drop the rest of the ping, end entry included, once the FIFO refuses.
      // An sdram reset empties the FIFO, so no later entry of this ping could be used.
      if (bin_ping_start) begin
        held_desc    <= bin_desc;
        held_slot    <= active_slot;
        held_bins    <= bin_count;
        start_step   <= 2'd1;
        dropping     <= 1'b0;
        core_in_ping <= 1'b1;
        ping_lost    <= 1'b0;
      end else if (refused) begin
        if (!dropping) overflow_pulse <= 1'b1;
        dropping     <= 1'b1;
        ping_lost    <= 1'b1;
        core_in_ping <= 1'b0;
        start_step   <= '0;
        end_pending  <= 1'b0;
        accept_bin   <= 1'b0;
      end else if (start_step != 0) begin
        push       <= 1'b1;
        start_step <= start_step == 2'd3 ? 2'd0 : start_step + 1'b1;
      end else if (end_pending) begin
        push         <= 1'b1;
        end_push     <= !dropping && !end_flags.not_loaded;
        end_pending  <= 1'b0;
        core_in_ping <= 1'b0;
      end

      // Decide at beam 0 whether the whole bin fits
      if (bin_taken && fifo_ready) begin
        if (bin_beam == 0) begin
          if (!dropping && bin_room) begin
            accept_bin <= 1'b1;
          end else begin
            accept_bin <= 1'b0;
            if (!dropping) overflow_pulse <= 1'b1;
            dropping <= 1'b1;
          end
        end
      end
      if (bin_valid && bin_beam == 0 && bin_index >= held_bins) accept_bin <= 1'b0;

      // Keep every even beam, since only a taken odd beam pushes it
      if (bin_valid && !bin_beam[0]) even_value <= bin_value;

      if (bin_ping_end && !ping_lost && !refused) begin
        end_pending <= 1'b1;
        end_flags   <= bin_flags;
      end
    end
  end

  // Cross to the sdram domain
  logic        fifo_valid;
  logic [34:0] fifo_entry;
  logic        fifo_take;
  logic [FIFO_LOG2:0] fifo_count;
  logic        head_valid;
  logic [34:0] head_entry;
  logic        fifo_pop;

  async_fifo #(.WIDTH(35), .DEPTH_LOG2(FIFO_LOG2), .FAST_FLAGS(1), .OUTPUT_REG(1)) bin_fifo (
    .wr_clk(core_clk), .wr_reset(core_reset), .wr_valid(push), .wr_data(push_entry),
    .wr_ready(fifo_ready), .wr_level(fifo_level),
    .rd_clk(sdram_clk), .rd_reset(sdram_reset), .rd_valid(fifo_valid), .rd_data(fifo_entry),
    .rd_ready(fifo_take), .rd_level(fifo_count)
  );

  // Learn of a core reset, which empties the FIFO at once through its hold
  // but reaches neither the head stage nor the ping state below
  logic core_held;

  sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) core_reset_sync (
    .clk(sdram_clk), .reset(sdram_reset), .d(core_reset), .q(core_held)
  );

  // Hold the head in a skid buffer, so wr_ready from the arbiter ends at
  // these registers and never reaches the FIFO pointers or block RAM.
  // While a core reset is seen the stage takes nothing and gives up its
  // two entries, which the reset has cut from their ping; the FIFO shows
  // nothing from the moment that reset asserts, so the entries it shows
  // once the stage takes again are all from after the reset.
  skid_buffer #(.WIDTH(35)) head_stage (
    .clk(sdram_clk), .reset(sdram_reset),
    .in_valid(fifo_valid && !core_held), .in_data(fifo_entry), .in_take(fifo_take),
    .out_valid(head_valid), .out_data(head_entry), .out_take(fifo_pop)
  );

  // Count the fans that an sdram reset keeps from closing
  // Every end entry of a ping not already counted, for room or for its
  // bank, stays queued until its fan closes. The FIFO holds entries from
  // the moment an sdram reset asserts, so nothing is queued during it, and
  // the count is taken as sdram_held releases, three core cycles after the
  // reset ends. A close made before the reset asserted has counted by then,
  // because it needs three core cycles to pass close_sync and close_seen.
  logic       sdram_held, held_before;
  logic       close_toggle_core, close_seen;
  logic       close_arrived, end_taken, lost_pulse;
  logic [7:0] fans_queued, fans_lost, fans_lost_next;

  /* verilator lint_off PROCASSINIT */
  logic       close_toggle = 1'b0;
  /* verilator lint_on PROCASSINIT */

  reset_sync sdram_reset_cross (.clk(core_clk), .reset_in(sdram_reset), .reset_out(sdram_held));

  sync_bits close_sync (.clk(core_clk), .reset(core_reset), .d(close_toggle), .q(close_toggle_core));

  assign end_taken     = end_push && fifo_ready;
  assign close_arrived = close_toggle_core != close_seen && fans_queued != 0;

  // Offer one lost fan a cycle, taken only in a cycle without a room drop,
  // since the two pulses share one count
  assign fans_lost_next = fans_lost + ((held_before && !sdram_held) ? fans_queued : 8'd0)
                          - 8'(lost_pulse && !overflow_pulse);
  assign ping_overflow  = overflow_pulse || lost_pulse;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      held_before   <= 1'b0;
      close_seen    <= 1'b0;
      fans_queued   <= '0;
      fans_lost     <= '0;
      lost_pulse    <= 1'b0;
    end else begin
      held_before <= sdram_held;
      close_seen  <= close_toggle_core;

      // Move the queued fans to the lost count as the hold releases
      if (held_before && !sdram_held) begin
        fans_queued <= '0;
      end else begin
        fans_queued <= fans_queued + 8'(end_taken) - 8'(close_arrived);
      end

      fans_lost  <= fans_lost_next;
      lost_pulse <= fans_lost_next != 0;
    end
  end

  // SDRAM side
  typedef enum logic [2:0] {
    TAKE,
    ASK,
    STREAM,
    HEADER_ASK,
    HEADER,
    CLOSE
  } state_t;

  state_t      state;
  entry_t      head_type;
  logic [31:0] head_payload;
  logic [15:0] ping_number, sweep, samples;
  logic [8:0]  fan_beams;
  logic [2:0]  sector, position;
  logic [1:0]  slot;
  logic [12:0] fan_bins, bin;
  logic [7:0]  word, words_per_bin, segment;
  logic [23:0] bin_base, address;
  logic [4:1]  flags;
  logic        overflowed;
  logic [2:0]  header_word;
  logic [12:0] bins_written;
  logic [7:0]  segment_next;
  logic [1:0]  settle;
  logic [1:0]  start_seen;
  logic        in_ping;
  logic        cut;
  logic        flushing;
  logic [24:0] fan_end;
  logic        bin_fits;
  logic        discard;
  logic [1:0]  stage_words;
  logic [FIFO_LOG2+1:0] words_waiting;
  logic        segment_ready;

  assign head_type    = entry_t'(head_entry[34:32]);
  assign head_payload = head_entry[31:0];

  // Fan header words, little-endian fields as in the fan header table
  logic        fan_valid;
  logic [15:0] overlap_bin;
  logic [31:0] header_data;

  assign fan_valid   = !flags[4] && !flags[3] && !flags[2] && !overflowed && bins_written == fan_bins;

  // First overlapping bin, ceil(samples / 4) - 4, equal to the bin count when none overlaps
  logic [14:0] quarter_samples;
  logic [14:0] overlap_first;
  logic [14:0] overlap_first_q;

  assign quarter_samples = 15'(({1'b0, samples} + 17'd3) >> 2);
  assign overlap_first   = (quarter_samples > 15'd4) ? quarter_samples - 15'd4 : 15'd0;
  assign overlap_bin     = (overlap_first_q > 15'(fan_bins)) ? 16'(fan_bins) : 16'(overlap_first_q);

  // Register the two fields that take carry chains, so the write data port
  // sees at most a multiplexer. Their inputs are last changed by the end
  // entry, and HEADER comes two cycles or more after it (HEADER_ASK raises
  // the request and waits for its grant), so the registered values are the
  // current ones whenever a header word is written. The overlap can take
  // two stages, because its inputs change only at the start entries, which
  // come before the end entry.
  logic        fan_valid_q;
  logic [15:0] overlap_bin_q;

  always_ff @(posedge sdram_clk) begin
    fan_valid_q     <= fan_valid;
    overlap_first_q <= overlap_first;
    overlap_bin_q   <= overlap_bin;
  end

  always_comb begin
    unique case (header_word)
      3'd0: header_data = FAN_MAGIC;
      3'd1: header_data = {16'd0, ping_number};
      3'd2: header_data = {16'd0, sweep};
      3'd3: header_data = {7'd0, fan_beams, 6'd0, slot, 5'd0, sector};
      3'd4: header_data = {11'd0, flags[4:1], fan_valid_q, 3'd0, fan_bins};
      3'd5: header_data = {16'd0, overlap_bin_q};
      3'd6: header_data = table_id[slot];
      default: header_data = 32'd0;
    endcase
  end

  // Fan slot (8 x buffer + sector) times 0xC0000 words
  function automatic logic [23:0] fan_offset(input logic buffer, input logic [2:0] fan_sector);
    logic [3:0] index;
    index = {buffer, fan_sector};
    return {index, 20'd0} - {2'd0, index, 18'd0};
  endfunction

  // Next word address, segment length and whether its words are queued,
  // registered; TAKE waits for them to settle after the position moves. The
  // queued count is two cycles old, so it can miss the latest pushes but
  // never a pop, because settle covers every pop before a request.
  always_ff @(posedge sdram_clk or posedge sdram_reset) begin
    if (sdram_reset) begin
      address       <= '0;
      segment_next  <= '0;
      bin_fits      <= 1'b0;
      stage_words   <= '0;
      words_waiting <= '0;
      segment_ready <= 1'b0;
    end else begin
      address       <= bin_base + 24'(word);
      segment_next  <= segment_length(word, words_per_bin, address[8:0]);
      bin_fits      <= words_per_bin != 0 && bin < fan_bins && 25'(bin_base) + 25'(words_per_bin) <= fan_end;
      stage_words   <= stage_words + 2'(fifo_valid && fifo_take) - 2'(head_valid && fifo_pop);
      words_waiting <= (FIFO_LOG2+2)'(fifo_count) + (FIFO_LOG2+2)'(stage_words);
      segment_ready <= words_waiting >= (FIFO_LOG2+2)'(segment_next);
    end
  end

  // A segment asked for or being written when a core reset is seen is
  // ended with masked words, since the reset has removed its words
  assign flushing = cut || core_held;

  // Discard entries outside a ping, out of order or past the fan, so that a
  // FIFO emptied by a reset in mid-ping never writes over another region
  assign discard = state == TAKE && head_valid
                   && ((head_type == ENTRY_DATA && settle == 0 && (!in_ping || !bin_fits))
                    || (head_type == ENTRY_END && !in_ping)
                    || (head_type == ENTRY_START_B && start_seen != 2'd1)
                    || (head_type == ENTRY_START_C && start_seen != 2'd2)
                    || head_type > ENTRY_END);

  always_ff @(posedge sdram_clk or posedge sdram_reset) begin
    if (sdram_reset) begin
      settle        <= '0;
      state         <= TAKE;
      ping_number   <= '0;
      sweep         <= '0;
      samples       <= '0;
      fan_beams     <= '0;
      sector        <= '0;
      position      <= '0;
      slot          <= '0;
      fan_bins          <= '0;
      bin           <= '0;
      word          <= '0;
      words_per_bin <= '0;
      segment       <= '0;
      bin_base      <= '0;
      flags         <= '0;
      overflowed    <= 1'b0;
      header_word   <= '0;
      bins_written  <= '0;
      start_seen    <= '0;
      in_ping       <= 1'b0;
      cut           <= 1'b0;
      fan_end       <= '0;
      req_valid     <= 1'b0;
      req_address   <= '0;
      req_length    <= '0;
      buffer_claim  <= 1'b0;
      claim_buffer  <= 1'b0;
      fan_closed    <= 1'b0;
      closed_buffer <= 1'b0;
      closed_sector <= '0;
      closed_position <= '0;
      closed_sweep  <= '0;
    end else begin
      buffer_claim <= 1'b0;
      fan_closed   <= 1'b0;
      if (settle != 0) settle <= settle - 1'b1;

      // A core reset ends the ping in hand, so only a new start sequence
      // begins the next one, as after an sdram reset. A fan whose end
      // entry was taken is complete and still gets its header.
      if (core_held) begin
        in_ping    <= 1'b0;
        start_seen <= '0;
        if (state == ASK || state == STREAM) cut <= 1'b1;
      end

      unique case (state)
        // Read control entries; start a segment when its words are queued
        TAKE: begin
          if (head_valid && !discard && !core_held) begin
            unique case (head_type)
              ENTRY_START_A: begin
                ping_number <= head_payload[31:16];
                sweep       <= head_payload[15:0];
                start_seen  <= 2'd1;
                in_ping     <= 1'b0;
              end
              ENTRY_START_B: begin
                samples       <= head_payload[31:16];
                fan_beams     <= head_payload[8:0];
                words_per_bin <= 8'(head_payload[8:1]);
                start_seen    <= 2'd2;
              end
              ENTRY_START_C: begin
                start_seen   <= 2'd0;
                in_ping      <= 1'b1;
                fan_end      <= 25'(FAN_BASE_WORD) + 25'(fan_offset(sweep[0], head_payload[26:24])) + 25'h0C_0000;
                fan_bins     <= head_payload[12:0];
                slot         <= head_payload[17:16];
                position     <= head_payload[22:20];
                sector       <= head_payload[26:24];
                bin_base     <= FAN_BASE_WORD + fan_offset(sweep[0], head_payload[26:24]);
                bin          <= '0;
                word         <= '0;
                bins_written <= '0;
                settle       <= 2'd3;
                overflowed   <= 1'b0;
                flags        <= '0;
                buffer_claim <= head_payload[22:20] == 3'd0;
                claim_buffer <= sweep[0];
              end
              ENTRY_END: begin
                in_ping     <= 1'b0;
                flags       <= head_payload[3:0];
                overflowed  <= head_payload[4];
                header_word <= '0;
                state       <= HEADER_ASK;
              end
              default: begin
                // Segment up to the end of the bin or the page
                if (settle == 0 && segment_next != 0 && segment_ready) begin
                  segment     <= segment_next;
                  req_valid   <= 1'b1;
                  req_address <= address;
                  req_length  <= 9'(segment_next);
                  state       <= ASK;
                end
              end
            endcase
          end
        end

        ASK: begin
          if (req_ready) begin
            req_valid <= 1'b0;
            state     <= STREAM;
          end
        end

        // Stream the segment from the FIFO
        STREAM: begin
          if (wr_valid && wr_ready) begin
            segment <= segment - 1'b1;
            if (word + 1'b1 == words_per_bin) begin
              word         <= '0;
              bin          <= bin + 1'b1;
              bins_written <= bins_written + 1'b1;
              bin_base     <= bin_base + 24'(words_per_bin);
            end else begin
              word <= word + 1'b1;
            end
            if (segment == 1) begin
              state  <= TAKE;
              settle <= 2'd3;
              cut    <= 1'b0;
            end
          end
        end

        HEADER_ASK: begin
          if (!req_valid) begin
            req_valid   <= 1'b1;
            req_address <= FAN_HEADER_BASE_WORD + {17'd0, sweep[0], sector, 3'd0};
            req_length  <= 9'd8;
          end else if (req_ready) begin
            req_valid <= 1'b0;
            state     <= HEADER;
          end
        end

        HEADER: begin
          if (wr_ready) begin
            header_word <= header_word + 1'b1;
            if (header_word == 3'd7) state <= CLOSE;
          end
        end

        // Tell the merger
        CLOSE: begin
          fan_closed      <= 1'b1;
          closed_buffer   <= sweep[0];
          closed_sector   <= sector;
          closed_position <= position;
          closed_sweep    <= sweep;
          state           <= TAKE;
        end

        default: state <= TAKE;
      endcase
    end
  end

  function automatic logic [7:0] segment_length(input logic [7:0] at, input logic [7:0] per_bin,
                                                input logic [8:0] column);
    logic [9:0] to_page;
    logic [7:0] to_bin;
    to_page = 10'd512 - {1'b0, column};
    to_bin  = per_bin - at;
    return (10'(to_bin) < to_page) ? to_bin : to_page[7:0];
  endfunction

  // Toggle for each fan closed from a ping not already counted
  // It is kept through an sdram reset, so the core side never sees a close
  // that did not happen.
  always_ff @(posedge sdram_clk) begin
    if (state == CLOSE && !overflowed && !flags[3]) close_toggle <= !close_toggle;
  end

  // FIFO pops: control entries in TAKE, the end entry included, since a
  // core reset in the header may empty the stage under it; data while
  // streaming; and every entry while a core reset is seen
  assign fifo_pop = core_held || discard
                    || (state == TAKE && head_valid && head_type != ENTRY_DATA)
                    || (state == STREAM && !flushing && wr_valid && wr_ready);

  // A mask bit of 1 writes its byte, so a flushed word writes nothing
  assign wr_valid = (state == STREAM && (flushing || (head_valid && head_type == ENTRY_DATA))) || state == HEADER;
  assign wr_data  = (state == HEADER) ? header_data : head_payload;
  assign wr_mask  = (state == STREAM && flushing) ? 4'h0 : 4'hF;

  // Every request of the fan writer is a write. A register set only in its
  // reset branch was taken as a constant x by synthesis, which then issued
  // reads, so the level is driven here.
  assign req_write = 1'b1;

endmodule
