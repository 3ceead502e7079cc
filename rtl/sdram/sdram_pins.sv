// SDRAM pin registers
module sdram_pins (
  input  logic        clk,
  input  logic        pin_clk,
  input  logic        reset,
  input  logic [3:0]  command,
  input  logic [1:0]  ba_next,
  input  logic [12:0] a_next,
  input  logic [3:0]  dqm_next,
  input  logic        drive_next,
  input  logic [31:0] dq_next,
  output logic [31:0] read_data,

  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq
);

  logic [31:0] dq_out;
  logic [31:0] dq_tristate;
  logic [31:0] dq_pad;

  // Command, address and mask registers, idle and masked in reset. The
  // reset takes effect on the clock edge, because a reset asserted between
  // edges would change the pins inside the chip's setup and hold window.
  OFS1P3JX cs_register  (.PD(reset), .D(command[3]), .SP(1'b1), .SCLK(clk), .Q(sdram_cs_n));
  OFS1P3JX ras_register (.PD(reset), .D(command[2]), .SP(1'b1), .SCLK(clk), .Q(sdram_ras_n));
  OFS1P3JX cas_register (.PD(reset), .D(command[1]), .SP(1'b1), .SCLK(clk), .Q(sdram_cas_n));
  OFS1P3JX we_register  (.PD(reset), .D(command[0]), .SP(1'b1), .SCLK(clk), .Q(sdram_we_n));
  OFS1P3JX cke_register (.PD(reset), .D(1'b1), .SP(1'b1), .SCLK(clk), .Q(sdram_cke));

  for (genvar i = 0; i < 2; i++) begin : bank_pins
    OFS1P3IX ba_register (.CD(reset), .D(ba_next[i]), .SP(1'b1), .SCLK(clk), .Q(sdram_ba[i]));
  end

  for (genvar i = 0; i < 13; i++) begin : address_pins
    OFS1P3IX a_register (.CD(reset), .D(a_next[i]), .SP(1'b1), .SCLK(clk), .Q(sdram_a[i]));
  end

  for (genvar i = 0; i < 4; i++) begin : mask_pins
    OFS1P3JX dqm_register (.PD(reset), .D(dqm_next[i]), .SP(1'b1), .SCLK(clk), .Q(sdram_dqm[i]));
  end

  // Give each data pin its own enable register, so every one can go into its I/O cell
  for (genvar i = 0; i < 32; i++) begin : data_pins
    OFS1P3IX out_register (.CD(reset), .D(dq_next[i]), .SP(1'b1), .SCLK(clk), .Q(dq_out[i]));
    OFS1P3JX tristate_register (.PD(reset), .D(!drive_next), .SP(1'b1), .SCLK(clk), .Q(dq_tristate[i]));
    IFS1P3DX in_register (.CD(reset), .D(dq_pad[i]), .SP(1'b1), .SCLK(clk), .Q(read_data[i]));
    BB data_buffer (.I(dq_out[i]), .T(dq_tristate[i]), .O(dq_pad[i]), .B(sdram_dq[i]));
  end

  // Forward the shifted clock from an output DDR register
  ODDRX1F clock_register (.D0(1'b1), .D1(1'b0), .SCLK(pin_clk), .RST(1'b0), .Q(sdram_clk));

endmodule
