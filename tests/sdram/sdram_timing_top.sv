// Arbiter and controller, for synthesis and timing alone
module sdram_timing_top
  import sdram_pkg::*;
(
  input  logic                      clk,
  input  logic                      pin_clk,
  input  logic                      reset,
  output logic                      ready,
  input  logic [CLIENTS-1:0]        req_valid,
  output logic [CLIENTS-1:0]        req_ready,
  input  logic [CLIENTS-1:0]        req_write,
  input  logic [CLIENTS-1:0][23:0]  req_address,
  input  logic [CLIENTS-1:0][8:0]   req_length,
  input  logic [CLIENTS-1:0]        wr_valid,
  output logic [CLIENTS-1:0]        wr_ready,
  input  logic [CLIENTS-1:0][31:0]  wr_data,
  input  logic [CLIENTS-1:0][3:0]   wr_mask,
  output logic [CLIENTS-1:0]        rd_valid,
  output logic [31:0]               rd_data,
  output logic                      sdram_clk,
  output logic                      sdram_cke,
  output logic                      sdram_cs_n,
  output logic                      sdram_ras_n,
  output logic                      sdram_cas_n,
  output logic                      sdram_we_n,
  output logic [1:0]                sdram_ba,
  output logic [12:0]               sdram_a,
  output logic [3:0]                sdram_dqm,
  inout  wire  [31:0]               sdram_dq
);

  logic                  chunk_valid, chunk_ready, chunk_write;
  logic [23:0]           chunk_address;
  logic [CHUNK_BITS-1:0] chunk_length;
  logic [2:0]            chunk_client, write_client, read_client;
  logic                  write_valid, write_take, write_end, read_valid;
  logic [31:0]           write_data, read_data;
  logic [3:0]            write_mask;

  sdram_arbiter arbiter (
    .clk, .reset, .memory_ready(ready),
    .req_valid, .req_ready, .req_write, .req_address, .req_length,
    .wr_valid, .wr_ready, .wr_data, .wr_mask, .rd_valid, .rd_data,
    .chunk_valid, .chunk_ready, .chunk_write, .chunk_address, .chunk_length, .chunk_client,
    .write_client, .write_valid, .write_data, .write_mask, .write_take, .write_end,
    .read_valid, .read_data, .read_client
  );

  sdram_controller controller (
    .clk, .pin_clk, .reset, .ready,
    .chunk_valid, .chunk_ready, .chunk_write, .chunk_address, .chunk_length, .chunk_client,
    .write_client, .write_valid, .write_data, .write_mask, .write_take, .write_end,
    .read_valid, .read_data, .read_client,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq
  );

endmodule
