// Link lane capture and training
module link_lane
  import sonar_pkg::*;
#(
  parameter int FRAMES_PER_TAP = 16
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        pad,

  output logic        locked,
  output logic        good_toggle,
  output logic        bad_pulse,
  output logic        eye_valid,
  output lane_eye_t   eye,

  output logic        fifo_valid,
  output logic [35:0] fifo_data,
  input  logic        fifo_ready,
  input  logic [9:0]  fifo_level
);

  localparam int TAPS       = 128;
  localparam int HISTORY    = 149;
  localparam int ALIGNED    = 142;
  localparam int SETTLE     = 16;
  localparam int FIND_LIMIT = 160;
  localparam int LOCK_FRAMES = 16;
  localparam int UNLOCK_FRAMES = 4;
  localparam logic [7:0] X142 = 8'h89;   // x^142 mod x^8+x^2+x+1

  // Input delay and double-rate capture
  logic loadn;
  logic move;
  logic early_bit;
  logic late_bit;

  link_capture capture (
    .clk, .reset, .pad, .loadn, .move, .early_bit, .late_bit
  );

  // Bit history, newest bit in bit 0
  logic [HISTORY-1:0] history;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) history <= '0;
    else       history <= {history[HISTORY-3:0], early_bit, late_bit};
  end

  // Sliding CRC of the last 142 bits, zero on a frame end
  function automatic logic [7:0] crc_step(input logic [7:0] value, input logic entering, input logic leaving);
    logic [7:0] next;
    next = {value[6:0], entering} ^ (value[7] ? 8'h07 : 8'h00);
    return next ^ (leaving ? X142 : 8'h00);
  endfunction

  logic [7:0] window_crc;
  logic [7:0] crc_middle;
  logic [7:0] crc_end;
  logic       end_early;
  logic       end_late;

  assign crc_middle = crc_step(window_crc, early_bit, history[141]);
  assign crc_end    = crc_step(crc_middle, late_bit, history[140]);

  // Register the frame-end detection, so all frame timing runs one cycle late
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      end_early <= 1'b0;
      end_late  <= 1'b0;
    end else begin
      end_early <= crc_middle == 8'h00 && history[148:141] == FRAME_SYNC;
      end_late  <= crc_end == 8'h00 && history[147:140] == FRAME_SYNC;
    end
  end

  // Reset the CRC with the history, since the window never corrects itself
  always_ff @(posedge clk or posedge reset) begin
    if (reset) window_crc <= '0;
    else       window_crc <= crc_end;
  end

  // Pairs aligned to the frame by the bit slip
  logic               slip;
  logic [1:0]         pair;
  logic [ALIGNED-1:0] aligned;

  assign pair = slip ? {history[0], early_bit} : {early_bit, late_bit};

  always_ff @(posedge clk) aligned <= {aligned[ALIGNED-3:0], pair};

  // Frame timing from the last frame end found, the end flag registered a cycle ahead
  logic [6:0] frame_count;
  logic       frame_end;
  logic       frame_good;

  assign frame_good = slip ? end_early : end_late;

  // Training and lock
  typedef enum logic [3:0] {
    S_LOAD, S_STEP, S_SETTLE, S_FIND, S_COUNT, S_SEARCH, S_LOCKING, S_LOCKED
  } state_t;

  state_t     state;
  logic       sweeping;
  logic [6:0] tap;
  logic [6:0] target;
  logic [8:0] timer;
  logic [4:0] frames;
  logic       tap_dirty;
  logic [6:0] run_start;
  logic [7:0] run_length;
  logic [6:0] best_start;
  logic [7:0] best_length;
  logic [4:0] good_run;
  logic [2:0] bad_run;
  logic       tap_done;
  logic       tap_clean;
  logic       found;
  logic       record_due;
  logic       compare_due;
  logic       centre_due;
  logic       clean_seen;
  logic       last_seen;
  logic [6:0] tap_seen;

  assign found = end_early || end_late;

  always_comb begin
    tap_done  = 1'b0;
    tap_clean = 1'b0;
    if (state == S_FIND && timer == 9'(FIND_LIMIT)) tap_done = 1'b1;
    if (state == S_COUNT && frame_end && frames == 5'(FRAMES_PER_TAP - 1)) begin
      tap_done  = 1'b1;
      tap_clean = !tap_dirty && frame_good;
    end
  end

  // Frame header and the four payload words of the last frame
  logic       write_active;
  logic [1:0] write_word;
  logic       frame_mark;
  logic [3:0] frame_ping;
  logic       frame_status;
  logic       frame_crc_good;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      state       <= S_LOAD;
      sweeping    <= 1'b1;
      loadn       <= 1'b1;
      move        <= 1'b0;
      tap         <= '0;
      target      <= '0;
      timer       <= '0;
      frames      <= '0;
      tap_dirty   <= 1'b0;
      run_start   <= '0;
      run_length  <= '0;
      best_start  <= '0;
      best_length <= '0;
      good_run    <= '0;
      bad_run     <= '0;
      slip        <= 1'b0;
      frame_count <= '0;
      frame_end   <= 1'b0;
      locked      <= 1'b0;
      good_toggle <= 1'b0;
      bad_pulse   <= 1'b0;
      record_due  <= 1'b0;
      compare_due <= 1'b0;
      centre_due  <= 1'b0;
      clean_seen  <= 1'b0;
      last_seen   <= 1'b0;
      tap_seen    <= '0;
      eye_valid   <= 1'b0;
      eye         <= '0;
    end else begin
      bad_pulse   <= 1'b0;
      frame_count <= frame_end ? 7'd0 : frame_count + 7'd1;
      frame_end   <= frame_count == 7'd73 && !((state == S_FIND || state == S_SEARCH) && found);
      timer       <= timer + 9'd1;

      // Record each tap over the idle cycles after it: extend or end the
      // clean run, keep the widest run, and after the last tap centre on it.
      // The three steps fit in the four cycles of S_LOAD.
      record_due  <= tap_done;
      compare_due <= record_due;
      centre_due  <= compare_due && last_seen;
      if (tap_done) begin
        clean_seen <= tap_clean;
        last_seen  <= tap == 7'(TAPS - 1);
        tap_seen   <= tap;
      end

      if (record_due) begin
        if (clean_seen) begin
          if (run_length == 8'd0) run_start <= tap_seen;
          run_length <= run_length + 8'd1;
        end else begin
          run_length <= '0;
        end
      end

      if (compare_due && run_length > best_length) begin
        best_length <= run_length;
        best_start  <= run_start;
      end

      if (centre_due) begin
        sweeping    <= best_length == 8'd0;
        target      <= best_start + 7'(best_length >> 1);
        run_length  <= '0;
        best_length <= '0;
      end

      // Report the sweep result beside the target it sets
      eye_valid <= centre_due;
      if (centre_due) begin
        eye.count <= eye.count + 8'd1;
        eye.width <= best_length;
        eye.tap   <= best_length == 8'd0 ? 7'd0 : best_start + 7'(best_length >> 1);
      end

      case (state)
        // Return the delay to tap 0
        S_LOAD: begin
          loadn <= 1'b0;
          move  <= 1'b0;
          tap   <= '0;
          if (timer == 9'd3) begin
            loadn <= 1'b1;
            timer <= '0;
            state <= S_SETTLE;
          end
        end

        // Pulse MOVE to add one tap
        S_STEP: begin
          move <= timer < 9'd2;
          if (timer == 9'd3) begin
            tap   <= tap + 7'd1;
            timer <= '0;
            state <= S_SETTLE;
          end
        end

        S_SETTLE: begin
          if (timer == 9'(SETTLE)) begin
            timer <= '0;
            if (sweeping)           state <= S_FIND;
            else if (tap != target) state <= S_STEP;
            else                    state <= S_SEARCH;
          end
        end

        // Find any frame end at this tap, then count bad frames from it
        S_FIND: begin
          frames    <= '0;
          tap_dirty <= 1'b0;
          if (found) begin
            slip        <= end_early;
            frame_count <= '0;
            state       <= S_COUNT;
          end
        end

        S_COUNT: begin
          if (frame_end) begin
            frames <= frames + 5'd1;
            if (!frame_good) tap_dirty <= 1'b1;
          end
        end

        // Search the frame boundary at the chosen tap
        S_SEARCH: begin
          good_run <= '0;
          if (found) begin
            slip        <= end_early;
            frame_count <= '0;
            state       <= S_LOCKING;
          end else if (timer == 9'd300) begin
            sweeping <= 1'b1;
            timer    <= '0;
            state    <= S_LOAD;
          end
        end

        S_LOCKING: begin
          if (frame_end) begin
            if (frame_good) begin
              good_toggle <= ~good_toggle;
              good_run    <= good_run + 5'd1;
              if (good_run == 5'(LOCK_FRAMES - 2)) begin
                locked  <= 1'b1;
                bad_run <= '0;
                state   <= S_LOCKED;
              end
            end else begin
              timer <= '0;
              state <= S_SEARCH;
            end
          end
        end

        S_LOCKED: begin
          if (frame_end) begin
            if (frame_good) begin
              good_toggle <= ~good_toggle;
              bad_run     <= '0;
            end else begin
              bad_pulse <= 1'b1;
              bad_run   <= bad_run + 3'd1;
              if (bad_run == 3'(UNLOCK_FRAMES - 1)) begin
                locked   <= 1'b0;
                sweeping <= 1'b1;
                timer    <= '0;
                state    <= S_LOAD;
              end
            end
          end
        end

        default: state <= S_LOAD;
      endcase

      // Step to the next tap, or return to tap 0 after the last
      if (tap_done) begin
        timer <= '0;
        if (tap != 7'(TAPS - 1)) state <= S_STEP;
        else                     state <= S_LOAD;
      end
    end
  end

  // Register the room check for a whole frame, off the path of the write itself
  logic room;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) room <= 1'b0;
    else       room <= fifo_level <= 10'd504;
  end

  // Write every frame of a locked lane as four words 16 cycles apart, or drop
  // it whole. The pairs shift by 32 bits in 16 cycles, so every word is taken
  // from the same place and no word multiplexer is needed.
  logic write_slot;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      write_active   <= 1'b0;
      write_slot     <= 1'b0;
      write_word     <= '0;
      frame_mark     <= 1'b0;
      frame_ping     <= '0;
      frame_status   <= 1'b0;
      frame_crc_good <= 1'b0;
    end else begin
      write_slot <= frame_end || frame_count[3:0] == 4'd15;
      if (state == S_LOCKED && frame_end) begin
        write_active   <= fifo_ready && room;
        write_word     <= '0;
        frame_crc_good <= frame_good;
        frame_mark     <= frame_good && aligned[141];
        frame_ping     <= frame_good ? aligned[140:137] : 4'd0;
        frame_status   <= frame_good && aligned[136];
      end else if (write_active && write_slot) begin
        write_word <= write_word + 2'd1;
        if (write_word == 2'd3 || !fifo_ready) write_active <= 1'b0;
      end
    end
  end

  // Tag the first word with the frame header and the second with the echo
  always_comb begin
    fifo_valid = write_active && write_slot && fifo_ready;
    case (write_word)
      2'd0:    fifo_data[35:32] = {1'b1, frame_crc_good, frame_mark, frame_status};
      2'd1:    fifo_data[35:32] = frame_ping;
      default: fifo_data[35:32] = 4'd0;
    endcase
    fifo_data[31:0] = frame_crc_good ? aligned[137:106] : 32'd0;
  end

endmodule
