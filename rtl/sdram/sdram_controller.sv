// SDR SDRAM controller
module sdram_controller
  import sdram_pkg::*;
#(
  parameter int INIT_WAIT_CYCLES = INIT_WAIT,
  parameter int REFRESH_CYCLES   = REFRESH_INTERVAL
) (
  input  logic                  clk,
  input  logic                  pin_clk,
  input  logic                  reset,
  output logic                  ready,

  // Chunks from the arbiter
  input  logic                  chunk_valid,
  output logic                  chunk_ready,
  input  logic                  chunk_write,
  input  logic [23:0]           chunk_address,
  input  logic [CHUNK_BITS-1:0] chunk_length,
  input  logic [2:0]            chunk_client,

  // Write data of the running chunk
  output logic [2:0]            write_client,
  input  logic                  write_valid,
  input  logic [31:0]           write_data,
  input  logic [3:0]            write_mask,
  output logic                  write_take,
  output logic                  write_end,

  // Read data, tagged with its client
  output logic                  read_valid,
  output logic [31:0]           read_data,
  output logic [2:0]            read_client,

  // Device pins
  output logic                  sdram_clk,
  output logic                  sdram_cke,
  output logic                  sdram_cs_n,
  output logic                  sdram_ras_n,
  output logic                  sdram_cas_n,
  output logic                  sdram_we_n,
  output logic [1:0]            sdram_ba,
  output logic [12:0]           sdram_a,
  output logic [3:0]            sdram_dqm,
  inout  wire  [31:0]           sdram_dq
);

  typedef enum logic [3:0] {
    INIT_WAITING,
    INIT_PRECHARGE,
    INIT_REFRESH,
    INIT_MODE,
    IDLE,
    PREPARE,
    ACCESS,
    REFRESH
  } state_t;

  state_t state, state_next;

  // Chunk buffer, filled while the current chunk runs
  logic                  queued;
  logic                  queued_write;
  logic [1:0]            queued_bank;
  logic [12:0]           queued_row;
  logic [8:0]            queued_column;
  logic [CHUNK_BITS-1:0] queued_length;
  logic [2:0]            queued_client;
  logic                  chunk_load;

  // Latched chunk
  logic                  current_write;
  logic [1:0]            current_bank;
  logic [12:0]           current_row;
  logic [8:0]            current_column;
  logic [CHUNK_BITS-1:0] current_length;
  logic [2:0]            current_client;
  logic [CHUNK_BITS-1:0] beat;
  logic                  first_beat;
  logic                  last_beat;
  logic                  write_started;

  // Bank state and timers
  logic [3:0]      bank_open;
  logic [12:0]     bank_row [4];
  logic [2:0]      ras_wait [4];
  logic [2:0]      rc_wait [4];
  logic [2:0]      rcd_wait [4];
  logic [2:0]      rrd_wait;
  logic [6:0]      turn_wait;
  logic [15:0]     wait_count;
  logic [3:0]      init_refreshes;
  logic            wait_done;
  logic            initializing;
  logic            burst_active;
  logic [9:0]      refresh_timer;
  logic            refresh_pending;
  /* verilator lint_off PROCASSINIT */
  logic            powered_up = 1'b0;
  /* verilator lint_on PROCASSINIT */
  localparam int RESTART_BITS = $clog2(T_RFC + 1);
  logic [RESTART_BITS-1:0] restart_count;
  logic            restart_done;

  // Bank state and timers of the next cycle
  logic [3:0]      bank_open_next;
  logic [12:0]     bank_row_next [4];
  logic [2:0]      ras_next [4];
  logic [2:0]      rc_next [4];
  logic [2:0]      rcd_next [4];
  logic [2:0]      rrd_next;
  logic [6:0]      turn_next;

  // Conditions and commands, registered a cycle ahead from the next state.
  // An issue flag is set exactly in the cycle that issues its command, and
  // prepare_access holds for the current chunk in PREPARE.
  logic [3:0]      queued_match;
  logic [3:0]      rcd_done;
  logic            row_hit;
  logic            prepare_access;
  logic            issue_active;
  logic            issue_precharge;
  logic            issue_precharge_all;
  logic            issue_read;
  logic            issue_refresh;
  logic            issue_init_refresh;
  logic            issue_mode;

  // Next values of the pin registers
  logic [3:0]      command;
  logic [1:0]      ba_next;
  logic [12:0]     a_next;
  logic [3:0]      dqm_next;
  logic            drive_next;
  logic [31:0]     dq_next;

  // Decisions of this cycle
  logic            take_chunk;
  logic            issue_write;
  logic            issue_terminate;
  logic            load_wait;
  logic [15:0]     wait_value;
  logic            beat_advance;
  logic            chunk_over;
  logic            clear_burst;

  logic            queued_hit;
  logic            can_continue;

  assign queued_hit   = bank_open[queued_bank] && queued_match[queued_bank] && rcd_done[queued_bank];

  // A read may be followed at once by a read to an open row; a write by any
  // access to an open row. A read followed by a write waits for the bus.
  assign can_continue = queued && !refresh_pending && queued_hit
                        && (current_write || !queued_write);

  assign write_client = current_client;

  assign issue_write     = write_take && write_valid;
  assign issue_terminate = state == IDLE && burst_active;

  always_comb begin
    state_next   = state;
    take_chunk   = 1'b0;
    load_wait    = 1'b0;
    wait_value   = '0;
    beat_advance = 1'b0;
    chunk_over   = 1'b0;
    clear_burst  = 1'b0;

    unique case (state)
      // Power-up wait with the outputs quiet
      INIT_WAITING: begin
        if ((wait_done || powered_up) && restart_done) state_next = INIT_PRECHARGE;
      end

      INIT_PRECHARGE: begin
        load_wait  = 1'b1;
        wait_value = 16'(T_RP - 1);
        state_next = INIT_REFRESH;
      end

      INIT_REFRESH: begin
        if (issue_init_refresh) begin
          load_wait  = 1'b1;
          wait_value = 16'(T_RFC - 1);
        end else if (wait_done) begin
          state_next = INIT_MODE;
        end
      end

      INIT_MODE: begin
        if (issue_mode) begin
          load_wait  = 1'b1;
          wait_value = 16'(T_MRD - 1);
          state_next = IDLE;
        end
      end

      // Close a read burst, refresh, or take the next chunk
      IDLE: begin
        if (burst_active) begin
          clear_burst = 1'b1;
        end else if (wait_done) begin
          if (refresh_pending) begin
            state_next = REFRESH;
          end else if (queued) begin
            take_chunk = 1'b1;
            state_next = PREPARE;
          end
        end
      end

      // Open the row, then start the access
      PREPARE: begin
        if (prepare_access) state_next = ACCESS;
      end

      // One beat per cycle. A write waits out its first cycle without data and
      // ends at the next one, which the arbiter sees from the same registers.
      ACCESS: begin
        if (current_write) begin
          beat_advance = issue_write;
          chunk_over   = write_valid ? last_beat : write_started;
        end else begin
          beat_advance = 1'b1;
          chunk_over   = last_beat;
        end
        if (chunk_over) begin
          if (can_continue) begin
            take_chunk = 1'b1;
          end else begin
            state_next = IDLE;
          end
        end
      end

      // Close every bank, then refresh
      REFRESH: begin
        if (issue_refresh) state_next = IDLE;
      end

      default: state_next = INIT_WAITING;
    endcase
  end

  // Pin values straight from the issue flags, which exclude each other, so
  // that no decision lies between a register and the I/O cells. A command
  // line is low for every command that pulls it low.
  assign command[3] = state == INIT_WAITING;
  assign command[2] = !(issue_active || issue_precharge || issue_precharge_all || state == INIT_PRECHARGE
                        || issue_refresh || issue_init_refresh || issue_mode);
  assign command[1] = !(issue_read || issue_write || issue_refresh || issue_init_refresh || issue_mode);
  assign command[0] = !(issue_write || issue_terminate || issue_precharge || issue_precharge_all
                        || state == INIT_PRECHARGE || issue_mode);

  assign ba_next    = (issue_active || issue_precharge || state == ACCESS) ? current_bank : 2'b00;
  assign a_next     = ({13{issue_active}} & current_row)
                    | ({13{state == ACCESS}} & {4'b0000, current_column})
                    | ({13{issue_mode}} & MODE_WORD)
                    | {2'b00, state == INIT_PRECHARGE || issue_precharge_all, 10'b0};
  assign dqm_next   = {4{initializing}} | (issue_write ? ~write_mask : 4'b0000);
  assign drive_next = issue_write;
  assign dq_next    = write_data;

  assign chunk_load = chunk_valid && chunk_ready;

  // Next bank state and timers
  always_comb begin
    bank_open_next = bank_open;
    rrd_next       = (rrd_wait != 0) ? rrd_wait - 1'b1 : rrd_wait;
    turn_next      = (turn_wait != 0) ? turn_wait - 1'b1 : turn_wait;
    for (int b = 0; b < 4; b++) begin
      bank_row_next[b] = bank_row[b];
      ras_next[b]      = (ras_wait[b] != 0) ? ras_wait[b] - 1'b1 : ras_wait[b];
      rc_next[b]       = (rc_wait[b] != 0) ? rc_wait[b] - 1'b1 : rc_wait[b];
      rcd_next[b]      = (rcd_wait[b] != 0) ? rcd_wait[b] - 1'b1 : rcd_wait[b];
    end

    // The access is issued a cycle after the tRCD wait ends, because
    // prepare_access is registered, so the wait loads two less than T_RCD.
    if (issue_active) begin
      bank_open_next[current_bank] = 1'b1;
      bank_row_next[current_bank]  = current_row;
      ras_next[current_bank]       = 3'(T_RAS - 1);
      rc_next[current_bank]        = 3'(T_RC - 1);
      rcd_next[current_bank]       = 3'(T_RCD - 2);
      rrd_next                     = 3'(T_RRD - 1);
    end

    if (issue_precharge) begin
      bank_open_next[current_bank] = 1'b0;
      if (rc_wait[current_bank] <= 3'(T_RP - 1)) rc_next[current_bank] = 3'(T_RP - 1);
    end

    if (issue_precharge_all) begin
      bank_open_next = '0;
      for (int b = 0; b < 4; b++)
        if (rc_wait[b] <= 3'(T_RP - 1)) rc_next[b] = 3'(T_RP - 1);
    end

    if (issue_refresh || issue_init_refresh)
      for (int b = 0; b < 4; b++) rc_next[b] = 3'(T_RFC - 1);

    // Write recovery before the bank may close
    if (issue_write && ras_wait[current_bank] <= 3'(T_WR - 1))
      ras_next[current_bank] = 3'(T_WR - 1);

    // Bus turnaround after the last read word
    if (issue_read) turn_next = 7'(current_length) + 7'(CAS_LATENCY + 1);
  end

  // A chunk enters PREPARE only from IDLE, where no bank changes, so the
  // prepare conditions follow the queued chunk in IDLE and the current one
  // after. In PREPARE the row can only come to match, by its own ACTIVE.
  logic [1:0] next_bank;
  logic       next_hit;
  logic       next_write;
  logic       wait_done_next;
  logic       refreshes_done_next;
  logic       first_beat_next;

  assign next_bank           = (state == IDLE) ? queued_bank : current_bank;
  assign next_hit            = (state == IDLE) ? queued_match[queued_bank] : row_hit || issue_active;
  assign next_write          = (state == IDLE) ? queued_write : current_write;
  assign wait_done_next      = load_wait ? wait_value == 0 : wait_count <= 1;
  assign refreshes_done_next = (issue_init_refresh ? init_refreshes - 1'b1 : init_refreshes) == 0;
  assign first_beat_next     = take_chunk || (first_beat && !beat_advance);

  // Check the timer loads at elaboration
  if (T_RCD < 2) begin : short_rcd
    $error("T_RCD is shorter than the controller's own ACTIVE to access");
  end
  if (T_RFC >= 2 ** RESTART_BITS) begin : narrow_restart
    $error("restart_count is too narrow to hold T_RFC");
  end
  if (T_RAS > 8 || T_RC > 8 || T_RCD > 9 || T_RFC > 8 || T_RRD > 8 || T_WR > 8 || T_RP > 8) begin : long_figure
    $error("a device figure does not fit the three-bit bank timers");
  end

  // Skip the power-up wait after a reset of this domain alone, so that the
  // refresh gap stays short. The flag is outside every reset.
  always_ff @(posedge clk) begin
    if (issue_mode) powered_up <= 1'b1;
  end

  // A reset may end in any cycle, even one right after a REFRESH, an ACTIVE
  // or a WRITE, and the restart skips the power-up wait. Holding the first
  // command for tRFC after the reset covers tRFC, tRAS, tRC, tWR and tRP of
  // whatever the device was doing.
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      restart_count <= RESTART_BITS'(T_RFC);
      restart_done  <= 1'b0;
    end else begin
      if (restart_count != 0) restart_count <= restart_count - 1'b1;
      restart_done <= restart_count <= RESTART_BITS'(1);
    end
  end

  // Controller state
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      state           <= INIT_WAITING;
      ready           <= 1'b0;
      chunk_ready     <= 1'b0;
      queued          <= 1'b0;
      queued_write    <= 1'b0;
      queued_bank     <= '0;
      queued_row      <= '0;
      queued_column   <= '0;
      queued_length   <= '0;
      queued_client   <= '0;
      write_take      <= 1'b0;
      write_started   <= 1'b0;
      write_end       <= 1'b0;
      wait_count      <= 16'(INIT_WAIT_CYCLES);
      wait_done       <= INIT_WAIT_CYCLES == 0;
      initializing    <= 1'b1;
      init_refreshes  <= 4'(INIT_REFRESHES);
      current_write   <= 1'b0;
      current_bank    <= '0;
      current_row     <= '0;
      current_column  <= '0;
      current_length  <= '0;
      current_client  <= '0;
      beat            <= '0;
      first_beat      <= 1'b1;
      last_beat       <= 1'b0;
      bank_open       <= '0;
      burst_active    <= 1'b0;
      rrd_wait        <= '0;
      turn_wait       <= '0;
      refresh_timer   <= 10'(REFRESH_CYCLES - 1);
      refresh_pending <= 1'b0;
      for (int b = 0; b < 4; b++) begin
        bank_row[b] <= '0;
        ras_wait[b] <= '0;
        rc_wait[b]  <= '0;
        rcd_wait[b] <= '0;
      end
      queued_match      <= '1;
      rcd_done          <= '1;
      row_hit           <= 1'b1;
      prepare_access      <= 1'b0;
      issue_active        <= 1'b0;
      issue_precharge     <= 1'b0;
      issue_precharge_all <= 1'b0;
      issue_read          <= 1'b0;
      issue_refresh       <= 1'b0;
      issue_init_refresh  <= 1'b0;
      issue_mode          <= 1'b0;
    end else begin
      state        <= state_next;
      initializing <= state_next == INIT_WAITING || state_next == INIT_PRECHARGE
                      || state_next == INIT_REFRESH || state_next == INIT_MODE;

      // Count down the FSM wait
      if (load_wait)            wait_count <= wait_value;
      else if (wait_count != 0) wait_count <= wait_count - 1'b1;
      wait_done <= wait_done_next;

      if (issue_init_refresh) init_refreshes <= init_refreshes - 1'b1;
      if (issue_mode) ready <= 1'b1;

      // Buffer the offered chunk; the buffer is free again on the cycle after it empties
      if (chunk_load) begin
        queued        <= 1'b1;
        queued_write  <= chunk_write;
        queued_bank   <= address_bank(chunk_address);
        queued_row    <= address_row(chunk_address);
        queued_column <= address_column(chunk_address);
        queued_length <= chunk_length;
        queued_client <= chunk_client;
      end else if (take_chunk) begin
        queued <= 1'b0;
      end
      chunk_ready <= ready && !chunk_load && !(queued && !take_chunk);

      // Take write data in every cycle of a write access
      write_take    <= state_next == ACCESS && (take_chunk ? queued_write : current_write);
      write_started <= state == ACCESS && current_write && !chunk_over;
      write_end     <= state == ACCESS && current_write && chunk_over;

      // Latch a new chunk; the last beat is flagged a cycle ahead
      if (take_chunk) begin
        current_write  <= queued_write;
        current_bank   <= queued_bank;
        current_row    <= queued_row;
        current_column <= queued_column;
        current_length <= queued_length;
        current_client <= queued_client;
        beat           <= '0;
        last_beat      <= queued_length == 1;
      end else if (beat_advance) begin
        current_column <= current_column + 1'b1;
        beat           <= beat + 1'b1;
        last_beat      <= beat + 6'd2 == current_length;
      end
      first_beat <= first_beat_next;

      // Refresh timer runs once the device is set up
      if (ready) begin
        if (refresh_timer == 0) begin
          refresh_timer   <= 10'(REFRESH_CYCLES - 1);
          refresh_pending <= 1'b1;
        end else begin
          refresh_timer <= refresh_timer - 1'b1;
        end
      end
      if (issue_refresh) refresh_pending <= 1'b0;

      // Bank state and timers
      bank_open <= bank_open_next;
      rrd_wait  <= rrd_next;
      turn_wait <= turn_next;
      for (int b = 0; b < 4; b++) begin
        bank_row[b] <= bank_row_next[b];
        ras_wait[b] <= ras_next[b];
        rc_wait[b]  <= rc_next[b];
        rcd_wait[b] <= rcd_next[b];
        rcd_done[b] <= rcd_next[b] == 0;
        queued_match[b] <= bank_row_next[b] == (chunk_load ? address_row(chunk_address) : queued_row);
      end

      if (issue_read) begin
        burst_active <= 1'b1;
      end else if (clear_burst || issue_precharge_all) begin
        burst_active <= 1'b0;
      end

      // Conditions and commands of the next cycle
      row_hit         <= next_hit;
      prepare_access  <= bank_open_next[next_bank] && next_hit && rcd_next[next_bank] == 0
                         && (!next_write || turn_next == 0);
      issue_precharge <= state_next == PREPARE && bank_open_next[next_bank] && !next_hit
                         && ras_next[next_bank] == 0;
      issue_active    <= state_next == PREPARE && !bank_open_next[next_bank] && rc_next[next_bank] == 0
                         && rrd_next == 0;
      issue_read      <= state_next == ACCESS && !(take_chunk ? queued_write : current_write)
                         && first_beat_next;
      issue_precharge_all <= state_next == REFRESH && bank_open_next != 0
                             && ras_next[0] == 0 && ras_next[1] == 0 && ras_next[2] == 0 && ras_next[3] == 0;
      issue_refresh       <= state_next == REFRESH && bank_open_next == 0
                             && rc_next[0] == 0 && rc_next[1] == 0 && rc_next[2] == 0 && rc_next[3] == 0;
      issue_init_refresh  <= state_next == INIT_REFRESH && wait_done_next && !refreshes_done_next;
      issue_mode          <= state_next == INIT_MODE && wait_done_next;
    end
  end

  // Read tags, lined up with the input register
  logic [READ_CAPTURE:0] tag_valid;
  logic [2:0]            tag_client [READ_CAPTURE+1];

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      tag_valid <= '0;
      for (int i = 0; i <= READ_CAPTURE; i++) tag_client[i] <= '0;
    end else begin
      tag_valid[0]  <= state == ACCESS && !current_write;
      tag_client[0] <= current_client;
      for (int i = 1; i <= READ_CAPTURE; i++) begin
        tag_valid[i]  <= tag_valid[i-1];
        tag_client[i] <= tag_client[i-1];
      end
    end
  end

  assign read_valid  = tag_valid[READ_CAPTURE];
  assign read_client = tag_client[READ_CAPTURE];

  // Pin registers in the I/O cells
  sdram_pins pins (
    .clk, .pin_clk, .reset,
    .command(4'(command)), .ba_next, .a_next, .dqm_next, .drive_next, .dq_next, .read_data,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq
  );

endmodule
