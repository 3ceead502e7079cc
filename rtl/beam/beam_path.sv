// Beam path
module beam_path
  import sonar_pkg::*;
  import beam_pkg::*;
(
  input  logic                       core_clk,
  input  logic [BEAM_CORE_RESETS-1:0] core_resets,
  input  logic                       sdram_clk,
  input  logic                       sdram_reset,

  // Ping start, core
  input  logic                       ping_valid,
  input  ping_desc_t                 ping_desc,
  input  logic [15:0]                ping_sample,
  input  logic                       ping_error,
  input  logic                       link_error_pulse,
  input  logic                       link_lost,

  // Run and pinging state, core
  input  logic                       run,
  input  logic                       sequencer_pinging,
  output logic                       run_hold,

  // Half-sample stream, core
  input  logic                       half_valid,
  input  logic [5:0]                 half_stave,
  input  logic [15:0]                half_index,
  input  logic [15:0]                half_i,
  input  logic [15:0]                half_q,
  input  logic                       half_ready_valid,
  input  logic [15:0]                half_ready_sample,

  // Beam stream, core
  output logic                       beam_valid,
  output logic [8:0]                 beam_index,
  output logic [15:0]                beam_sample,
  output logic [23:0]                beam_i,
  output logic [23:0]                beam_q,
  output logic                       beam_ping_start,
  output logic                       beam_ping_end,
  output ping_desc_t                 beam_desc,
  output ping_flags_t                beam_flags,
  output logic [8:0]                 beam_count,
  output logic [31:0]                beam_table_id,
  output logic [1:0]                 beam_slot,

  // Slot control, core
  input  logic                       slot_write_valid,
  input  logic [1:0]                 slot_write,
  input  logic                       slot_select_valid,
  input  logic [1:0]                 slot_select,
  input  logic                       slot_commit_valid,
  input  logic [1:0]                 slot_commit,
  input  logic                       check_done_valid,
  input  logic [1:0]                 check_slot,
  input  logic                       check_pass,
  input  logic [3:0]                 check_reason,
  output logic [15:0]                slot_state,
  output logic [15:0]                slot_error,
  output logic [15:0]                slot_select_status,
  output logic [3:0]                 slot_write_allowed,
  output logic                       slot_select_done,
  output logic                       slot_select_refused,

  // Counter events, core
  output logic                       underflow_event,
  output logic                       not_loaded_event,

  // SDRAM client port 0, sdram
  output logic                       req_valid,
  input  logic                       req_ready,
  output logic                       req_write,
  output logic [SDRAM_ADDR_BITS-1:0] req_address,
  output logic [8:0]                 req_length,
  output logic                       wr_valid,
  input  logic                       wr_ready,
  output logic [31:0]                wr_data,
  output logic [3:0]                 wr_mask,
  input  logic                       rd_valid,
  input  logic [31:0]                rd_data
);

  // Reset copies
  logic core_reset;

  assign core_reset = core_resets[0];

  // Half-sample writes, registered once before the engines
  half_write_t half_write;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      half_write <= '0;
    end else begin
      half_write.valid <= half_valid;
      half_write.stave <= half_stave;
      half_write.index <= half_index[5:0];
      half_write.i     <= half_i;
      half_write.q     <= half_q;
    end
  end

  // Engines
  control_t    control;
  load_write_t load_write;
  logic signed [BEAM_SUM_BITS-1:0] chain_sum_i, chain_sum_q;
  logic [3:0]  fault_by_serial;
  logic        load_collision;

  beam_chain chain (
    .clk             (core_clk),
    .reset           (core_resets[3 +: ENGINE_GROUPS]),
    .control         (control),
    .half_write      (half_write),
    .load_write      (load_write),
    .sum_i           (chain_sum_i),
    .sum_q           (chain_sum_q),
    .fault_by_serial (fault_by_serial),
    .load_collision  (load_collision)
  );

  // Expander and sweep control
  logic        spare_loaded, batch_push, flush, running_bank;
  logic        boundary_swap, boundary_drop, ping_forming;
  logic [8:0]  spare_beams;
  logic [1:0]  spare_slot;
  logic [31:0] spare_table_id;
  logic [15:0] batch_records;
  logic        aperture_load_valid;
  logic [8:0]  aperture_load_beam;
  logic [5:0]  aperture_load_value;
  logic        record_valid, record_ready;
  logic [RECORD_BITS-1:0] record;
  logic        sweep_overrun;
  logic        vector_overwrite;

  beam_expander expander (
    .clk                 (core_clk),
    .reset               (core_resets[2]),
    .ping_valid          (ping_valid),
    .ping_desc           (ping_desc),
    .ping_sample         (ping_sample),
    .ping_error          (ping_error),
    .half_ready_valid    (half_ready_valid),
    .half_ready_sample   (half_ready_sample),
    .link_error_pulse    (link_error_pulse),
    .link_lost           (link_lost),
    .spare_loaded        (spare_loaded),
    .spare_beams         (spare_beams),
    .spare_slot          (spare_slot),
    .spare_table_id      (spare_table_id),
    .batch_push          (batch_push),
    .batch_records       (batch_records),
    .flush               (flush),
    .running_bank        (running_bank),
    .boundary_swap       (boundary_swap),
    .boundary_drop       (boundary_drop),
    .ping_forming        (ping_forming),
    .aperture_load_valid (aperture_load_valid),
    .aperture_load_beam  (aperture_load_beam),
    .aperture_load_value (aperture_load_value),
    .record_valid        (record_valid),
    .record              (record),
    .record_ready        (record_ready),
    .control             (control),
    .chain_sum_i         (chain_sum_i),
    .chain_sum_q         (chain_sum_q),
    .fault_by_serial     (fault_by_serial),
    .beam_valid          (beam_valid),
    .beam_index          (beam_index),
    .beam_sample         (beam_sample),
    .beam_i              (beam_i),
    .beam_q              (beam_q),
    .beam_ping_start     (beam_ping_start),
    .beam_ping_end       (beam_ping_end),
    .beam_desc           (beam_desc),
    .beam_flags          (beam_flags),
    .beam_count          (beam_count),
    .beam_table_id       (beam_table_id),
    .beam_slot           (beam_slot),
    .underflow_event     (underflow_event),
    .not_loaded_event    (not_loaded_event),
    .sweep_overrun       (sweep_overrun),
    .vector_overwrite    (vector_overwrite)
  );

  // Slot states, stream control, initial block loader
  logic        command_valid, command_busy;
  logic [3:0]  command_word;
  logic        stream_done_core, flush_done_core;
  logic        reader_down;
  logic        fifo_flush;
  logic        init_valid, init_ready;
  logic [31:0] init_word;

  beam_stream_control stream_control (
    .clk                 (core_clk),
    .reset               (core_resets[1]),
    .slot_write_valid    (slot_write_valid),
    .slot_write          (slot_write),
    .slot_select_valid   (slot_select_valid),
    .slot_select         (slot_select),
    .slot_commit_valid   (slot_commit_valid),
    .slot_commit         (slot_commit),
    .check_done_valid    (check_done_valid),
    .check_slot          (check_slot),
    .check_pass          (check_pass),
    .check_reason        (check_reason),
    .slot_state          (slot_state),
    .slot_error          (slot_error),
    .slot_select_status  (slot_select_status),
    .slot_write_allowed  (slot_write_allowed),
    .slot_select_done    (slot_select_done),
    .slot_select_refused (slot_select_refused),
    .boundary_swap       (boundary_swap),
    .boundary_drop       (boundary_drop),
    .link_lost           (link_lost),
    .running_bank        (running_bank),
    .run                 (run),
    .sequencer_pinging   (sequencer_pinging),
    .ping_forming        (ping_forming),
    .run_hold            (run_hold),
    .command_valid       (command_valid),
    .command_word        (command_word),
    .command_busy        (command_busy),
    .stream_done         (stream_done_core),
    .flush_done          (flush_done_core),
    .reader_down         (reader_down),
    .fifo_flush          (fifo_flush),
    .init_valid          (init_valid),
    .init_word           (init_word),
    .init_ready          (init_ready),
    .spare_loaded        (spare_loaded),
    .spare_beams         (spare_beams),
    .spare_slot          (spare_slot),
    .spare_table_id      (spare_table_id),
    .batch_push          (batch_push),
    .batch_records       (batch_records),
    .flush               (flush),
    .load_write          (load_write),
    .aperture_load_valid (aperture_load_valid),
    .aperture_load_beam  (aperture_load_beam),
    .aperture_load_value (aperture_load_value)
  );

  // Crossings between core and sdram
  logic       command_valid_sdram;
  logic [3:0] command_word_sdram;
  logic       stream_done_sdram, flush_done_sdram;

  bus_sync #(.WIDTH(4)) command_cross (
    .src_clk   (core_clk),
    .src_reset (core_reset),
    .src_valid (command_valid),
    .src_data  (command_word),
    .src_busy  (command_busy),
    .dst_clk   (sdram_clk),
    .dst_reset (sdram_reset),
    .dst_valid (command_valid_sdram),
    .dst_data  (command_word_sdram)
  );

  pulse_sync stream_done_cross (
    .src_clk   (sdram_clk),
    .src_reset (sdram_reset),
    .src_pulse (stream_done_sdram),
    .dst_clk   (core_clk),
    .dst_reset (core_reset),
    .dst_pulse (stream_done_core)
  );

  pulse_sync flush_done_cross (
    .src_clk   (sdram_clk),
    .src_reset (sdram_reset),
    .src_pulse (flush_done_sdram),
    .dst_clk   (core_clk),
    .dst_reset (core_reset),
    .dst_pulse (flush_done_core)
  );

  // The reader's reset seen in the core restarts the stream
  sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) reader_reset_cross (
    .clk   (core_clk),
    .reset (core_reset),
    .d     (sdram_reset),
    .q     (reader_down)
  );

  // Flushing resets both FIFOs from the core side; async_fifo holds the
  // write side too until both sides are out of reset. Each FIFO takes a
  // copy of its own, so that their reset synchronizers stay apart and each
  // FIFO's hold flag is placed by its own read logic.
  (* keep *) logic init_fifo_reset, record_fifo_reset;

  (* keep *)
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      init_fifo_reset   <= 1'b1;
      record_fifo_reset <= 1'b1;
    end else begin
      init_fifo_reset   <= fifo_flush;
      record_fifo_reset <= fifo_flush;
    end
  end

  // FIFOs from the reader
  logic        init_write_valid, init_write_ready;
  logic [31:0] init_write_word;
  logic [9:0]  init_write_level, init_read_level;
  logic        record_write_valid, record_write_ready;
  logic [RECORD_BITS-1:0] record_write;
  logic [11:0] record_write_level, record_read_level;

  // Register both FIFO outputs and their flags, so that the consumers see
  // flip-flops rather than block RAM and Gray compares
  // Show the initial block from the block RAMs' own output registers. The
  // port then passes one word in two cycles, which the bank loader needs
  // only in the header and aperture table, so a load takes about 70 cycles
  // longer.
  async_fifo #(.WIDTH(32), .DEPTH_LOG2(9), .FAST_FLAGS(1'b1), .OUTPUT_REG(1'b1),
               .RAM_OUTPUT(1'b1)) init_fifo (
    .wr_clk   (sdram_clk),
    .wr_reset (sdram_reset),
    .wr_valid (init_write_valid),
    .wr_data  (init_write_word),
    .wr_ready (init_write_ready),
    .wr_level (init_write_level),
    .rd_clk   (core_clk),
    .rd_reset (init_fifo_reset),
    .rd_valid (init_valid),
    .rd_data  (init_word),
    .rd_ready (init_ready),
    .rd_level (init_read_level)
  );

  // Keep only the fields that the expander reads (increments, aperture,
  // beam and boundary), 95 bits in 11 block RAMs in place of 15. The
  // reserved bits are zero in every table and come back as zero.
  localparam int STORED_BITS = STAVES + APERTURE_BITS + 9 + 16;

  logic [STORED_BITS-1:0] stored_write, stored_read;

  assign stored_write = {record_write[127:112], record_write[104:96],
                         record_write[64 +: APERTURE_BITS], record_write[STAVES-1:0]};
  assign record       = {stored_read[STORED_BITS-1 -: 16], 7'd0, stored_read[STAVES + APERTURE_BITS +: 9],
                         26'd0, stored_read[STAVES +: APERTURE_BITS], stored_read[STAVES-1:0]};

  // Show the records from the block RAMs' own output registers, because
  // the RAMs of a FIFO this deep spread along a row far from the expander
  async_fifo #(.WIDTH(STORED_BITS), .DEPTH_LOG2(11), .FAST_FLAGS(1'b1), .OUTPUT_REG(1'b1),
               .RAM_OUTPUT(1'b1)) record_fifo (
    .wr_clk   (sdram_clk),
    .wr_reset (sdram_reset),
    .wr_valid (record_write_valid),
    .wr_data  (stored_write),
    .wr_ready (record_write_ready),
    .wr_level (record_write_level),
    .rd_clk   (core_clk),
    .rd_reset (record_fifo_reset),
    .rd_valid (record_valid),
    .rd_data  (stored_read),
    .rd_ready (record_ready),
    .rd_level (record_read_level)
  );

  // Table stream reader, sdram
  table_reader reader (
    .clk           (sdram_clk),
    .reset         (sdram_reset),
    .command_valid (command_valid_sdram),
    .command_word  (command_word_sdram),
    .stream_done   (stream_done_sdram),
    .flush_done    (flush_done_sdram),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_write     (req_write),
    .req_address   (req_address),
    .req_length    (req_length),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_data       (wr_data),
    .wr_mask       (wr_mask),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .init_valid    (init_write_valid),
    .init_word     (init_write_word),
    .init_ready    (init_write_ready),
    .init_level    (init_write_level),
    .record_valid  (record_write_valid),
    .record        (record_write),
    .record_ready  (record_write_ready),
    .record_level  (record_write_level)
  );

endmodule
