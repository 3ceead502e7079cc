// Detector feeding the fan writer, for synthesis and timing alone
module fan_timing_top
  import sonar_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_reset,
  input  logic                 sdram_clk,
  input  logic                 sdram_reset,
  input  logic [5:0]           detect_shift,
  input  logic [12:0]          bin_count,
  input  logic [1:0]           active_slot,
  input  logic                 beam_valid,
  input  logic [BEAM_BITS-1:0] beam_index,
  input  logic [15:0]          beam_sample,
  input  logic signed [23:0]   beam_i,
  input  logic signed [23:0]   beam_q,
  input  logic                 beam_ping_start,
  input  ping_desc_t           beam_desc,
  input  ping_flags_t          beam_flags,
  input  logic                 beam_ping_end,
  input  logic [BEAM_BITS-1:0] beam_count,
  output logic                 ping_overflow,
  input  logic [3:0][31:0]     table_id,
  output logic                 req_valid,
  input  logic                 req_ready,
  output logic                 req_write,
  output logic [23:0]          req_address,
  output logic [8:0]           req_length,
  output logic                 wr_valid,
  input  logic                 wr_ready,
  output logic [31:0]          wr_data,
  output logic [3:0]           wr_mask,
  output logic                 buffer_claim,
  output logic                 claim_buffer,
  output logic                 fan_closed,
  output logic                 closed_buffer,
  output logic [2:0]           closed_sector,
  output logic [2:0]           closed_position,
  output logic [15:0]          closed_sweep
);

  logic                 bin_valid, bin_ping_start, bin_ping_end;
  logic [BEAM_BITS-1:0] bin_beam, bin_beam_count;
  logic [12:0]          bin_index;
  logic [15:0]          bin_value;
  ping_desc_t           bin_desc;
  ping_flags_t          bin_flags;

  detector detect (.clk(core_clk), .reset(core_reset), .*);
  fan_writer writer (.*);

endmodule
