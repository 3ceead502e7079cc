// Lane aligner
module lane_aligner
  import sonar_pkg::*;
#(
  parameter int FRAME_SPACING = 74,
  parameter int HOLD_LIMIT    = 256
) (
  input  logic        clk,
  input  logic        reset,

  input  logic [7:0]  lane_locked,
  input  logic [7:0]  fifo_valid,
  input  logic [35:0] fifo_data  [LANES],
  input  logic [9:0]  fifo_level [LANES],
  output logic [7:0]  fifo_pop,

  output logic        stave_valid,
  output logic [5:0]  stave_index,
  output logic [15:0] stave_sample,
  output logic        stave_mark,
  output logic [3:0]  stave_ping,
  output logic        stave_error,
  output logic        lanes_aligned,
  output logic [7:0]  lane_status,
  output logic        realign_pulse
);

  typedef enum logic [1:0] {A_ALIGN, A_IDLE, A_POP, A_EMIT} state_t;

  state_t      state;
  logic [7:0]  held;
  logic [7:0]  dropping;
  logic [7:0]  drop_next;
  logic [1:0]  drop_word [LANES];
  logic [7:0]  locked_last;
  logic [7:0]  has_frame;
  logic [7:0]  head_marked;
  logic [1:0]  pop_word;
  logic [6:0]  spacing;
  logic        spacing_done;
  (* keep *) logic [5:0] beat;
  logic [5:0]  beat_next;
  logic        beat_first;
  logic        lock_change;
  logic        restart_pending;
  logic        restart_now;
  logic        frame_go;
  logic        pop_start;

  // Shift the four words of every lane into the bank as they are popped
  logic [127:0] bank [LANES];
  logic [3:0]   tag  [LANES][2];

  logic [7:0]  head_first;
  logic [7:0]  head_plain;
  logic [7:0]  head_agreeing;
  logic        heads_agree;
  logic        frames_ready;

  logic [7:0]  over_limit;
  logic [7:0]  stale;
  logic        pop_last;
  logic        stale_any;

  // Register the FIFO heads, which come straight out of block RAM. A head
  // is stale for one cycle after its lane pops, so no lane decision uses it
  // then. Each lane's part of the head check is formed here too.
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      has_frame     <= '0;
      head_first    <= '0;
      head_plain    <= '0;
      head_agreeing <= '0;
      head_marked   <= '0;
      over_limit    <= '0;
      stale         <= '1;
      pop_last      <= 1'b1;
      stale_any     <= 1'b1;
      frames_ready  <= 1'b0;
      heads_agree   <= 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        has_frame[lane]     <= fifo_valid[lane] && fifo_level[lane] >= 10'd4;
        head_first[lane]    <= fifo_data[lane][35];
        head_plain[lane]    <= fifo_data[lane][35] && !(fifo_data[lane][34] && fifo_data[lane][33]);
        head_agreeing[lane] <= fifo_data[lane][35] && (!fifo_data[lane][34] || fifo_data[lane][33]);
        head_marked[lane]   <= fifo_data[lane][35] && fifo_data[lane][34] && fifo_data[lane][33];
        over_limit[lane]    <= fifo_level[lane] >= 10'(HOLD_LIMIT);
      end
      stale     <= fifo_pop;

      // Register the checks over all lanes a cycle behind the heads, so the
      // pop decision starts at flip-flops beside the state machine. They lag
      // the FIFOs by two cycles, so both cycles after any pop are masked.
      pop_last     <= fifo_pop != 8'h00;
      stale_any    <= fifo_pop != 8'h00 || pop_last;
      frames_ready <= has_frame == 8'hFF;

      // Require the marks at the heads of the good lanes to agree before a
      // pop, either no lane marked or every good lane marked
      heads_agree  <= head_plain == 8'hFF || head_agreeing == 8'hFF;
    end
  end

  // Check the popped frame in two steps, first its mark and echo, then
  // every lane against them. The tags are complete two cycles before the
  // first beat.
  logic [7:0] frame_good;
  logic [7:0] frame_marked;
  logic [7:0] frame_first;
  logic [3:0] frame_ping [LANES];
  logic       frame_mark;
  logic [3:0] mark_ping;
  logic       marks_agree;
  logic       frame_ok;
  logic       frame_mark_q;
  logic [3:0] mark_ping_q;
  logic       frame_error_q;

  always_comb begin
    frame_mark = 1'b0;
    mark_ping  = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      frame_first[lane]  = tag[lane][0][3];
      frame_good[lane]   = tag[lane][0][2];
      frame_marked[lane] = tag[lane][0][2] && tag[lane][0][1];
      frame_ping[lane]   = tag[lane][1];
    end
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (frame_marked[lane]) begin
        frame_mark = 1'b1;
        mark_ping  = frame_ping[lane];
      end
    end
  end

  always_comb begin
    marks_agree = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (frame_good[lane] && frame_marked[lane] != frame_mark_q) marks_agree = 1'b0;
      if (frame_marked[lane] && frame_ping[lane] != mark_ping_q) marks_agree = 1'b0;
      if (!frame_first[lane]) marks_agree = 1'b0;
    end
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      frame_ok      <= 1'b0;
      frame_mark_q  <= 1'b0;
      mark_ping_q   <= '0;
      frame_error_q <= 1'b0;
    end else begin
      frame_ok      <= marks_agree;
      frame_mark_q  <= frame_mark;
      mark_ping_q   <= mark_ping;
      frame_error_q <= frame_good != 8'hFF;
    end
  end

  // Finish a pop before restarting, so the FIFOs stay on frame boundaries
  assign restart_now = (lock_change || restart_pending) && state != A_POP;
  assign frame_go    = frames_ready && !stale_any && spacing_done;

  // Count the beats from the last pop word, and stand still on a frame
  // that fails its check. The counter is kept, because synthesis would
  // otherwise merge its low bit into a lane's copy of it. beat_first is
  // beat == 0 in every cycle, loaded from the next beat, so the frame check
  // at the first beat does not wait for a compare of the counter.
  always_comb begin
    beat_next = beat;
    if (state == A_POP && pop_word == 2'd3)               beat_next = '0;
    else if (state == A_EMIT && !(beat_first && !frame_ok)) beat_next = beat + 6'd1;
  end

  (* keep *)
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      beat       <= '0;
      beat_first <= 1'b1;
    end else begin
      beat       <= beat_next;
      beat_first <= beat_next == 6'd0;
    end
  end

  // Decide the discard of each lane for the next cycle, once for the lane
  // state and its registered pop
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      drop_next[lane] = dropping[lane] && drop_word[lane] != 2'd3;
      if (state == A_ALIGN && ((held[lane] && over_limit[lane]) ||
                               (!held[lane] && !dropping[lane] && !stale[lane] && has_frame[lane] &&
                                !head_marked[lane])))
        drop_next[lane] = 1'b1;
    end
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      state         <= A_ALIGN;
      held          <= '0;
      dropping      <= '0;
      restart_pending <= 1'b0;
      pop_start     <= 1'b0;
      locked_last   <= '0;
      lock_change   <= 1'b0;
      pop_word      <= '0;
      spacing       <= '0;
      spacing_done  <= 1'b0;
      lanes_aligned <= 1'b0;
      realign_pulse <= 1'b0;
      lane_status   <= '0;
      stave_mark    <= 1'b0;
      stave_ping    <= '0;
      stave_error   <= 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        drop_word[lane] <= '0;
        tag[lane][0]    <= '0;
        tag[lane][1]    <= '0;
      end
    end else begin
      // Judge the lock a cycle late, from the register and a registered
      // change, so the synchronizer output lands on flip-flops before the
      // decisions that spread over every lane
      locked_last   <= lane_locked;
      lock_change   <= lane_locked != locked_last;
      realign_pulse <= 1'b0;
      pop_start     <= 1'b0;
      dropping      <= drop_next;
      if (spacing != 7'(FRAME_SPACING - 1)) spacing <= spacing + 7'd1;

      // Flag the last spacing count a cycle ahead, cleared with the count
      spacing_done  <= (spacing_done || spacing == 7'(FRAME_SPACING - 2)) &&
                       !(state == A_IDLE && !pop_start && frame_go && heads_agree);

      // Discard whole frames of a lane that waits for its mark
      for (int lane = 0; lane < LANES; lane++)
        if (dropping[lane]) drop_word[lane] <= drop_word[lane] + 2'd1;

      case (state)
        // Hold each lane at its first marked frame until all lanes are there
        A_ALIGN: begin
          lanes_aligned <= 1'b0;
          for (int lane = 0; lane < LANES; lane++) begin
            if (held[lane] && over_limit[lane]) begin
              held[lane]      <= 1'b0;
              drop_word[lane] <= 2'd0;
            end else if (!held[lane] && !dropping[lane] && !stale[lane] && has_frame[lane]) begin
              if (head_marked[lane]) begin
                held[lane] <= 1'b1;
              end else begin
                // Drop a word at a time until the head starts a frame
                drop_word[lane] <= head_first[lane] ? 2'd0 : 2'd3;
              end
            end
          end
          if (held == 8'hFF && locked_last == 8'hFF) begin
            lanes_aligned <= 1'b1;
            state         <= A_IDLE;
          end
        end

        // Pop one frame from every lane together. The pop starts a cycle
        // after the decision, so the check over all lanes ends at a register
        // and the pops and shifts at the lanes follow from central flip-flops.
        A_IDLE: begin
          if (pop_start) begin
            pop_word <= '0;
            state    <= A_POP;
          end else if (frame_go) begin
            if (heads_agree) begin
              pop_start <= 1'b1;
              spacing   <= '0;
            end else begin
              // Keep the lanes that show the mark, the others catch up to it
              realign_pulse <= 1'b1;
              lanes_aligned <= 1'b0;
              held          <= head_marked;
              state         <= A_ALIGN;
            end
          end
        end

        A_POP: begin
          pop_word <= pop_word + 2'd1;
          if (pop_word == 2'd3) state <= A_EMIT;
        end

        // Emit the 64 staves, or start again on a mark that the lanes disagree on
        A_EMIT: begin
          if (beat_first && !frame_ok) begin
            realign_pulse <= 1'b1;
            lanes_aligned <= 1'b0;
            held          <= '0;
            state         <= A_ALIGN;
          end else begin
            if (beat_first) begin
              stave_mark  <= frame_mark_q;
              stave_ping  <= mark_ping_q;
              stave_error <= frame_error_q;
              for (int lane = 0; lane < LANES; lane++) lane_status[lane] <= tag[lane][0][0];
            end
            if (beat == 6'd63) state <= A_IDLE;
          end
        end

        default: state <= A_ALIGN;
      endcase

      if (state == A_POP) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (pop_word == 2'd0) tag[lane][0] <= fifo_data[lane][35:32];
          if (pop_word == 2'd1) tag[lane][1] <= fifo_data[lane][35:32];
        end
      end

      // Any lock or loss of lock starts the alignment again
      if (lock_change && state == A_POP) restart_pending <= 1'b1;
      if (restart_now) begin
        restart_pending <= 1'b0;
        lanes_aligned   <= 1'b0;
        held            <= '0;
        state           <= A_ALIGN;
      end
    end
  end

  // Shift each bank by a word on every pop, and again after its lane has
  // emitted a word, so the word being emitted is always at the top. Both
  // shifts take the same input, which keeps a plain enable on every flop.
  // The shift is decided a cycle ahead from the next state, and every word
  // of a bank has its own copy of it, because the banks sit at their FIFOs
  // while the state machine is central. The frame check stands for its own
  // next value while emitting, since the tags settle before the first beat.
  logic             pop_next;
  logic [7:0]       shift_next;
  logic [7:0][3:0]  bank_shift;
  logic [7:0]       beat_lane;
  logic [7:0]       beat_half;

  always_comb begin
    pop_next = (state == A_IDLE && pop_start) || (state == A_POP && pop_word != 2'd3);
    for (int lane = 0; lane < LANES; lane++)
      shift_next[lane] = !restart_now && (pop_next || (state == A_EMIT && frame_ok && !beat_half[lane] &&
                                                       beat_lane[lane]));
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_bank
    // Keep a copy of the beat's lane and half at every bank, loaded from the
    // next beat, so the counter itself drives only the central logic.
    // beat_lane is beat[5:3] == lane and beat_half is beat[0] in every cycle.
    (* keep *) logic lane_copy;
    (* keep *) logic half_copy;

    (* keep *)
    always_ff @(posedge clk or posedge reset) begin
      if (reset) begin
        lane_copy <= lane == 0;
        half_copy <= 1'b0;
      end else begin
        lane_copy <= beat_next[5:3] == 3'(lane);
        half_copy <= beat_next[0];
      end
    end

    assign beat_lane[lane] = lane_copy;
    assign beat_half[lane] = half_copy;

    for (genvar word = 0; word < 4; word++) begin : g_word
      (* keep *) logic shift_copy;

      (* keep *)
      always_ff @(posedge clk or posedge reset) begin
        if (reset) shift_copy <= 1'b0;
        else       shift_copy <= shift_next[lane];
      end

      assign bank_shift[lane][word] = shift_copy;
    end

    always_ff @(posedge clk) begin
      if (bank_shift[lane][0]) bank[lane][31:0] <= fifo_data[lane][31:0];
      for (int word = 1; word < 4; word++)
        if (bank_shift[lane][word]) bank[lane][32*word +: 32] <= bank[lane][32*(word-1) +: 32];
    end
  end

  // Pop all lanes while popping a frame, one lane alone while discarding. Both
  // follow a check of four words in the FIFO, so neither waits for rd_valid.
  // The pop is registered from the next state, so it reaches each FIFO from
  // a flip-flop of its own lane.
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      fifo_pop <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++)
        fifo_pop[lane] <= (pop_next && !restart_now) || drop_next[lane];
    end
  end

  // Stave 8L+2k+h is half h of word k of lane L, and word k is at the top
  // of its bank by then. A lane writes a bad frame with zero samples, so no
  // zeroing is needed here. Each lane offers its half under its own lane
  // select, which leaves an OR over the lanes in place of a wide multiplexer.
  logic [15:0] beat_stave;

  always_comb begin
    beat_stave = '0;
    for (int lane = 0; lane < LANES; lane++)
      if (beat_lane[lane])
        beat_stave = beat_stave | (beat_half[lane] ? bank[lane][111:96] : bank[lane][127:112]);
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      stave_valid  <= 1'b0;
      stave_index  <= '0;
      stave_sample <= '0;
    end else begin
      stave_valid  <= state == A_EMIT && !(beat_first && !frame_ok) && !restart_now;
      stave_index  <= beat;
      stave_sample <= beat_stave;
    end
  end

endmodule
