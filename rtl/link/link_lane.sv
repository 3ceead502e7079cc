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
  logic [4:0] bad_frames;
  logic [6:0] run_start;
  logic [7:0] run_length;
  logic [6:0] best_start;
  logic [7:0] best_length;
  logic [4:0] good_run;
  logic [2:0] bad_run;
  logic       tap_done;
  logic       tap_clean;
  logic       found;

  assign found = end_early || end_late;

  always_comb begin
    tap_done  = 1'b0;
    tap_clean = 1'b0;
    if (state == S_FIND && timer == 9'(FIND_LIMIT)) tap_done = 1'b1;
    if (state == S_COUNT && frame_end && frames == 5'(FRAMES_PER_TAP - 1)) begin
      tap_done  = 1'b1;
      tap_clean = bad_frames == 5'd0 && frame_good;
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
      bad_frames  <= '0;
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
    end else begin
      bad_pulse   <= 1'b0;
      frame_count <= frame_end ? 7'd0 : frame_count + 7'd1;
      frame_end   <= frame_count == 7'd73 && !((state == S_FIND || state == S_SEARCH) && found);
      timer       <= timer + 9'd1;

      // Record each tap of the sweep and keep the widest clean run
      if (tap_done) begin
        if (tap_clean) begin
          if (run_length == 8'd0) run_start <= tap;
          run_length <= run_length + 8'd1;
          if (run_length + 8'd1 > best_length) begin
            best_length <= run_length + 8'd1;
            best_start  <= (run_length == 8'd0) ? tap : run_start;
          end
        end else begin
          run_length <= '0;
        end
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
          frames     <= '0;
          bad_frames <= '0;
          if (found) begin
            slip        <= end_early;
            frame_count <= '0;
            state       <= S_COUNT;
          end
        end

        S_COUNT: begin
          if (frame_end) begin
            frames <= frames + 5'd1;
            if (!frame_good) bad_frames <= bad_frames + 5'd1;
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

      // Step to the next tap, or centre on the widest clean run
      if (tap_done) begin
        timer <= '0;
        if (tap != 7'(TAPS - 1)) begin
          state <= S_STEP;
        end else begin
          state    <= S_LOAD;
          sweeping <= 1'b1;
          if (best_length != 8'd0 || tap_clean) begin
            sweeping <= 1'b0;
            target   <= tap_clean && run_length + 8'd1 > best_length
                        ? (run_length == 8'd0 ? tap : run_start) + 7'((run_length + 8'd1) >> 1)
                        : best_start + 7'(best_length >> 1);
          end
          run_length  <= '0;
          best_length <= '0;
        end
      end
    end
  end

  // Register the room check, since the FIFO level comes through its pointer decoder
  logic room;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) room <= 1'b0;
    else       room <= fifo_level <= 10'd504;
  end

  // Write every frame of a locked lane as four words, or drop it whole
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      write_active   <= 1'b0;
      write_word     <= '0;
      frame_mark     <= 1'b0;
      frame_ping     <= '0;
      frame_status   <= 1'b0;
      frame_crc_good <= 1'b0;
    end else begin
      if (state == S_LOCKED && frame_end) begin
        write_active   <= fifo_ready && room;
        write_word     <= '0;
        frame_crc_good <= frame_good;
        frame_mark     <= frame_good && aligned[141];
        frame_ping     <= frame_good ? aligned[140:137] : 4'd0;
        frame_status   <= frame_good && aligned[136];
      end else if (write_active) begin
        write_word <= write_word + 2'd1;
        if (write_word == 2'd3 || !fifo_ready) write_active <= 1'b0;
      end
    end
  end

  // Word k sits 2k bits further along the aligned pairs k cycles after the end
  always_comb begin
    fifo_valid = write_active && fifo_ready;
    case (write_word)
      2'd0:    fifo_data = {1'b1, frame_crc_good, frame_mark, frame_status, aligned[137:106]};
      2'd1:    fifo_data = {frame_ping, aligned[107:76]};
      2'd2:    fifo_data = {4'd0, aligned[77:46]};
      default: fifo_data = {4'd0, aligned[47:16]};
    endcase
    if (!frame_crc_good) fifo_data[31:0] = '0;
  end

endmodule
