// Arbiter, controller and SDRAM chip model for the testbenches
`timescale 1ns/1ps
module memory_system
  import sdram_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  output logic                      memory_ready,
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
  output logic [31:0]               rd_data
);

  // Pin clock 4.75 VCO periods of PLL A behind the system clock, which
  // starts low and toggles every 5 ns
  parameter real PIN_CLOCK_LAG_NS = 4.75 * 10.0 / 6.0;
  logic pin_clk = 1'b0;
  initial begin
    #(PIN_CLOCK_LAG_NS);
    forever #5 pin_clk = ~pin_clk;
  end

  logic                  chunk_valid, chunk_ready, chunk_write;
  logic [23:0]           chunk_address;
  logic [CHUNK_BITS-1:0] chunk_length;
  logic [2:0]            chunk_client, write_client, read_client;
  logic                  write_valid, write_take, write_end, read_valid;
  logic [31:0]           write_data, read_data;
  logic [3:0]            write_mask;

  wire         sdram_clk;
  wire         sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [12:0] sdram_a;
  wire  [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;
  logic [31:0] model_dq;
  logic        model_enable;

  assign sdram_dq = model_enable ? model_dq : 'z;

  sdram_arbiter arbiter (
    .clk, .reset, .memory_ready,
    .req_valid, .req_ready, .req_write, .req_address, .req_length,
    .wr_valid, .wr_ready, .wr_data, .wr_mask, .rd_valid, .rd_data,
    .chunk_valid, .chunk_ready, .chunk_write, .chunk_address, .chunk_length, .chunk_client,
    .write_client, .write_valid, .write_data, .write_mask, .write_take, .write_end,
    .read_valid, .read_data, .read_client
  );

  sdram_controller controller (
    .clk, .pin_clk, .reset, .ready(memory_ready),
    .chunk_valid, .chunk_ready, .chunk_write, .chunk_address, .chunk_length, .chunk_client,
    .write_client, .write_valid, .write_data, .write_mask, .write_take, .write_end,
    .read_valid, .read_data, .read_client,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq
  );

  sdram_chip_model chip (
    .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n),
    .cas_n(sdram_cas_n), .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm),
    .dq_in(sdram_dq), .controller_driving(!controller.pins.dq_tristate[0]),
    .dq_out(model_dq), .dq_enable(model_enable)
  );

  // Word address to the model's index, which is the address itself
  task automatic poke(input logic [23:0] address, input logic [31:0] word);
    chip.memory[{8'd0, address}] = word;
  endtask

  function automatic logic [31:0] peek(input logic [23:0] address);
    return chip.read_word({8'd0, address});
  endfunction

  function automatic int timing_errors();
    return int'(chip.errors);
  endfunction

endmodule
