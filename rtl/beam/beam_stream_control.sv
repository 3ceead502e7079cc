// Slot states, stream control and initial block loader
module beam_stream_control
  import sonar_pkg::*;
  import beam_pkg::*;
(
  input  logic               clk,
  input  logic               reset,

  // Slot control from the host port and the table checker
  input  logic               slot_write_valid,
  input  logic [1:0]         slot_write,
  input  logic               slot_select_valid,
  input  logic [1:0]         slot_select,
  input  logic               slot_commit_valid,
  input  logic [1:0]         slot_commit,
  input  logic               check_done_valid,
  input  logic [1:0]         check_slot,
  input  logic               check_pass,
  input  logic [3:0]         check_reason,
  output logic [15:0]        slot_state,
  output logic [15:0]        slot_error,
  output logic [15:0]        slot_select_status,
  output logic [3:0]         slot_write_allowed,

  // Ping boundary and link
  input  logic               boundary_swap,
  input  logic               boundary_drop,
  input  logic               link_lost,
  input  logic               running_bank,

  // Reader commands and status
  output logic               command_valid,
  output logic [3:0]         command_word,
  input  logic               command_busy,
  input  logic               stream_done,
  input  logic               flush_done,
  input  logic               reader_down,
  output logic               fifo_flush,

  // Initial block words
  input  logic               init_valid,
  input  logic [31:0]        init_word,
  output logic               init_ready,

  // Spare bank and records for the expander
  output logic               spare_loaded,
  output logic [8:0]         spare_beams,
  output logic [1:0]         spare_slot,
  output logic [31:0]        spare_table_id,
  output logic               batch_push,
  output logic [15:0]        batch_records,
  output logic               flush,

  // Spare bank writes
  output load_write_t        load_write,
  output logic               aperture_load_valid,
  output logic [8:0]         aperture_load_beam,
  output logic [5:0]         aperture_load_value
);

  // Register the slot requests before the state machine
  logic       select_valid_q, write_valid_q, commit_valid_q, check_valid_q;
  logic [1:0] select_slot_q, write_slot_q, commit_slot_q, check_slot_q;
  logic       check_pass_q;
  logic [3:0] check_reason_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid_q <= 1'b0;
      write_valid_q  <= 1'b0;
      commit_valid_q <= 1'b0;
      check_valid_q  <= 1'b0;
    end else begin
      select_valid_q <= slot_select_valid;
      write_valid_q  <= slot_write_valid;
      commit_valid_q <= slot_commit_valid;
      check_valid_q  <= check_done_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_slot_q  <= slot_select;
    write_slot_q   <= slot_write;
    commit_slot_q  <= slot_commit;
    check_slot_q   <= check_slot;
    check_pass_q   <= check_pass;
    check_reason_q <= check_reason;
  end

  // Slot state machine
  slot_state_t state [0:3];
  logic [3:0]  error [0:3];
  logic        active_valid, pending_valid;
  logic [1:0]  active_slot, pending_slot;
  logic        load_start;
  logic        load_abandon;
  logic        load_go;
  logic        checking_any;
  logic        loading_valid;

  always_ff @(posedge clk) begin : slots
    slot_state_t next_state [0:3];
    logic        next_active_valid, next_pending_valid, next_loading;
    logic [1:0]  next_active_slot, next_pending_slot;
    if (reset) begin
      for (int slot = 0; slot < 4; slot++) begin
        state[slot] <= SLOT_EMPTY;
        error[slot] <= '0;
      end
      active_valid  <= 1'b0;
      pending_valid <= 1'b0;
      active_slot   <= '0;
      pending_slot  <= '0;
    end else begin
      for (int slot = 0; slot < 4; slot++) next_state[slot] = state[slot];
      next_active_valid  = active_valid;
      next_active_slot   = active_slot;
      next_pending_valid = pending_valid;
      next_pending_slot  = pending_slot;

      // Loaded slot takes over at the ping boundary
      if (boundary_swap && !(active_valid && active_slot == spare_slot)) begin
        if (active_valid) next_state[active_slot] = SLOT_COMMITTED;
        next_state[spare_slot] = SLOT_ACTIVE;
        next_active_valid      = 1'b1;
        next_active_slot       = spare_slot;
      end

      // Spare bank load starts from the pending slot
      if (load_go && pending_valid) begin
        next_state[pending_slot] = SLOT_LOADING;
        next_pending_valid       = 1'b0;
      end

      // Abandoned load returns its slot to waiting, behind a newer selection
      if (load_abandon && state[spare_slot] == SLOT_LOADING && !boundary_swap) begin
        if (pending_valid) next_state[spare_slot] = SLOT_COMMITTED;
        else begin
          next_state[spare_slot] = SLOT_PENDING;
          next_pending_valid     = 1'b1;
          next_pending_slot      = spare_slot;
        end
      end

      next_loading = 1'b0;
      for (int slot = 0; slot < 4; slot++)
        if (next_state[slot] == SLOT_LOADING) next_loading = 1'b1;

      // Host selection, after the load start of the same cycle. A pending
      // or loading slot stays as it is, and the active slot cancels a
      // pending selection unless another slot is loading
      if (select_valid_q) begin
        case (next_state[select_slot_q])
          SLOT_COMMITTED: begin
            if (next_pending_valid) next_state[next_pending_slot] = SLOT_COMMITTED;
            next_state[select_slot_q] = SLOT_PENDING;
            next_pending_valid        = 1'b1;
            next_pending_slot         = select_slot_q;
          end
          SLOT_ACTIVE: begin
            if (next_pending_valid && !next_loading) begin
              next_state[next_pending_slot] = SLOT_COMMITTED;
              next_pending_valid            = 1'b0;
            end
          end
          default: ;
        endcase
      end

      // Writes, commits and check results touch idle slots only
      if (write_valid_q && slot_write_allowed[write_slot_q])
        next_state[write_slot_q] = SLOT_EMPTY;
      if (commit_valid_q && slot_write_allowed[commit_slot_q] && !checking_any)
        next_state[commit_slot_q] = SLOT_CHECKING;
      if (check_valid_q && state[check_slot_q] == SLOT_CHECKING) begin
        next_state[check_slot_q] = check_pass_q ? SLOT_COMMITTED : SLOT_REJECTED;
        if (!check_pass_q) error[check_slot_q] <= check_reason_q;
      end

      for (int slot = 0; slot < 4; slot++) state[slot] <= next_state[slot];
      active_valid  <= next_active_valid;
      active_slot   <= next_active_slot;
      pending_valid <= next_pending_valid;
      pending_slot  <= next_pending_slot;
    end
  end

  always_comb begin
    loading_valid = 1'b0;
    checking_any  = 1'b0;
    for (int slot = 0; slot < 4; slot++) begin
      slot_state[4 * slot +: 4] = state[slot];
      slot_error[4 * slot +: 4] = error[slot];
      slot_write_allowed[slot]  = state[slot] == SLOT_EMPTY || state[slot] == SLOT_COMMITTED
                                  || state[slot] == SLOT_REJECTED;
      if (state[slot] == SLOT_LOADING)  loading_valid = 1'b1;
      if (state[slot] == SLOT_CHECKING) checking_any  = 1'b1;
    end
    slot_select_status = {3'd0, pending_valid || loading_valid, 2'd0,
                          pending_valid ? pending_slot : spare_slot,
                          3'd0, active_valid, 2'd0, active_slot};
  end

  // Stream control
  typedef enum logic [2:0] {
    STREAM_RECOVER,
    STREAM_FLUSH_WAIT,
    STREAM_SETTLE,
    STREAM_IDLE,
    STREAM_LOAD,
    STREAM_START,
    STREAM_RUN
  } stream_state_t;

  stream_state_t stream_state;
  logic [5:0]    settle_count;
  logic          link_lost_q;
  logic          load_finished;
  logic          load_allowed;

  // Decide a load from registers only, one cycle behind the reader's busy
  // flag. In the idle state only the load itself can make the reader busy
  // or the spare bank loaded, so the late view never starts a second load
  always_ff @(posedge clk) begin
    if (reset) load_allowed <= 1'b0;
    else       load_allowed <= !spare_loaded && !command_busy && !command_valid && !boundary_swap;
  end

  assign load_go = stream_state == STREAM_IDLE && load_allowed && (pending_valid || active_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      stream_state  <= STREAM_RECOVER;
      settle_count  <= '0;
      link_lost_q   <= 1'b0;
      command_valid <= 1'b0;
      command_word  <= '0;
      fifo_flush    <= 1'b0;
      flush         <= 1'b0;
      spare_loaded  <= 1'b0;
      spare_slot    <= '0;
      batch_push    <= 1'b0;
      load_start    <= 1'b0;
      load_abandon  <= 1'b0;
    end else begin
      link_lost_q   <= link_lost;
      command_valid <= 1'b0;
      batch_push    <= 1'b0;
      flush         <= 1'b0;
      load_start    <= 1'b0;
      load_abandon  <= 1'b0;
      if (boundary_swap) spare_loaded <= 1'b0;

      case (stream_state)
        STREAM_RECOVER: begin
          if (!command_busy && !reader_down && !command_valid) begin
            command_valid <= 1'b1;
            command_word  <= {COMMAND_FLUSH, 2'd0};
            stream_state  <= STREAM_FLUSH_WAIT;
          end
        end
        STREAM_FLUSH_WAIT: begin
          if (flush_done) begin
            fifo_flush   <= 1'b1;
            flush        <= 1'b1;
            spare_loaded <= 1'b0;
            load_abandon <= 1'b1;
            settle_count <= '0;
            stream_state <= STREAM_SETTLE;
          end
        end
        STREAM_SETTLE: begin
          settle_count <= settle_count + 6'd1;
          if (settle_count == 6'd15) fifo_flush <= 1'b0;
          if (settle_count == 6'd63) stream_state <= STREAM_IDLE;
        end
        STREAM_IDLE: begin
          if (load_go) begin
            load_start    <= 1'b1;
            spare_slot    <= pending_valid ? pending_slot : active_slot;
            command_valid <= 1'b1;
            command_word  <= {COMMAND_LOAD_INIT, pending_valid ? pending_slot : active_slot};
            stream_state  <= STREAM_LOAD;
          end
        end
        STREAM_LOAD: begin
          if (load_finished) stream_state <= STREAM_START;
        end
        STREAM_START: begin
          if (!command_busy && !command_valid) begin
            spare_loaded  <= 1'b1;
            batch_push    <= 1'b1;
            command_valid <= 1'b1;
            command_word  <= {COMMAND_STREAM, spare_slot};
            stream_state  <= STREAM_RUN;
          end
        end
        STREAM_RUN: begin
          if (stream_done) stream_state <= STREAM_IDLE;
        end
        default: stream_state <= STREAM_RECOVER;
      endcase

      // Restart the stream after a dropped ping, a lost link or a reader reset
      if (reader_down)
        stream_state <= STREAM_RECOVER;
      else if ((boundary_drop || (link_lost && !link_lost_q))
               && stream_state != STREAM_RECOVER && stream_state != STREAM_FLUSH_WAIT)
        stream_state <= STREAM_RECOVER;
    end
  end

  // Initial block loader: header, aperture table, weights, initial
  // apertures and initial codes, in that order
  typedef enum logic [2:0] {
    PART_HEADER,
    PART_APERTURE_TABLE,
    PART_WEIGHTS,
    PART_INITIAL_APERTURES,
    PART_CODES,
    PART_DONE
  } part_t;

  part_t       part;
  logic [31:0] word;
  logic        word_valid;
  logic [13:0] word_index;
  logic [1:0]  step;
  logic [13:0] part_words;
  logic [8:0]  table_beams;
  logic [7:0]  aperture_first [0:63];
  logic [7:0]  aperture_last  [0:63];
  logic [5:0]  weight_aperture;
  logic [5:0]  weight_stave;
  logic [15:0] weight_value;
  logic        weight_inside;
  logic [8:0]  code_beam;
  logic [5:0]  code_stave;
  logic [8:0]  aperture_beam;
  logic        word_last_step;
  logic        take;
  logic [9:0]  beams_rounded;

  assign beams_rounded = 10'(table_beams) + 10'd3;

  assign weight_aperture = word_index[10:5];
  assign weight_stave    = {word_index[4:0], step[0]};
  assign weight_value    = step[0] ? word[31:16] : word[15:0];
  assign weight_inside   = {2'd0, weight_stave} >= aperture_first[weight_aperture]
                           && {2'd0, weight_stave} <= aperture_last[weight_aperture];
  assign code_beam       = word_index[13:5];
  assign code_stave      = {word_index[4:0], step[0]};
  assign aperture_beam   = {word_index[6:0], step};

  always_comb begin
    case (part)
      PART_HEADER:            part_words = 14'(INIT_HEADER_WORDS);
      PART_APERTURE_TABLE:    part_words = 14'(INIT_APERTURE_WORDS);
      PART_WEIGHTS:           part_words = 14'(INIT_WEIGHT_WORDS);
      PART_INITIAL_APERTURES: part_words = 14'(beams_rounded[9:2]);
      default:                part_words = {table_beams, 5'd0};
    endcase
    case (part)
      PART_WEIGHTS, PART_CODES: word_last_step = step == 2'd1;
      PART_INITIAL_APERTURES:   word_last_step = step == 2'd3;
      default:                  word_last_step = 1'b1;
    endcase
  end

  // Hold the FIFO head in a register, since its data comes straight from
  // block RAM
  assign take       = word_valid && part != PART_DONE && stream_state == STREAM_LOAD;
  assign init_ready = stream_state == STREAM_LOAD && (!word_valid || (take && word_last_step));

  always_ff @(posedge clk) begin
    if (reset || load_start || fifo_flush) word_valid <= 1'b0;
    else if (init_ready)                   word_valid <= init_valid;
  end

  always_ff @(posedge clk) begin
    if (init_ready && init_valid) word <= init_word;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      part                <= PART_DONE;
      word_index          <= '0;
      step                <= '0;
      load_finished       <= 1'b0;
      load_write          <= '0;
      aperture_load_valid <= 1'b0;
      table_beams         <= 9'd256;
    end else begin
      load_finished       <= 1'b0;
      load_write.valid    <= 1'b0;
      aperture_load_valid <= 1'b0;

      if (load_start) begin
        part       <= PART_HEADER;
        word_index <= '0;
        step       <= '0;
      end else if (stream_state != STREAM_LOAD) begin
        part <= PART_DONE;
      end else if (take) begin
        step <= word_last_step ? 2'd0 : step + 2'd1;
        if (word_last_step) begin
          if (word_index + 14'd1 == part_words) begin
            word_index <= '0;
            part       <= part_t'(part + 3'd1);
            if (part == PART_CODES) load_finished <= 1'b1;
          end else begin
            word_index <= word_index + 14'd1;
          end
        end

        case (part)
          PART_HEADER: begin
            if (word_index == 14'd1) begin
              table_beams <= word[15:0] == 16'd280 ? 9'd280 : 9'd256;
              spare_beams <= word[15:0] == 16'd280 ? 9'd280 : 9'd256;
            end
            if (word_index == 14'd2)
              batch_records <= word[31:0] > 32'd61440 ? 16'd61440 : word[15:0];
            if (word_index == 14'd5) spare_table_id <= word;
          end
          PART_WEIGHTS: begin
            load_write.valid   <= 1'b1;
            load_write.engine  <= weight_stave[5:2];
            load_write.weight  <= 1'b1;
            load_write.bank    <= ~running_bank;
            load_write.address <= {3'd0, weight_aperture, weight_stave[1:0]};
            load_write.data    <= weight_inside ? weight_value : 16'd0;
          end
          PART_INITIAL_APERTURES: begin
            aperture_load_valid <= aperture_beam < table_beams;
            aperture_load_beam  <= aperture_beam;
            aperture_load_value <= word[8 * step +: 6];
          end
          PART_CODES: begin
            load_write.valid   <= 1'b1;
            load_write.engine  <= code_stave[5:2];
            load_write.weight  <= 1'b0;
            load_write.bank    <= ~running_bank;
            load_write.address <= {code_beam, code_stave[1:0]};
            load_write.data    <= step[0] ? word[31:16] : word[15:0];
          end
          default: ;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && part == PART_APERTURE_TABLE) begin
      aperture_first[word_index[5:0]] <= word[7:0];
      aperture_last[word_index[5:0]]  <= word[15:8];
    end
  end

endmodule
