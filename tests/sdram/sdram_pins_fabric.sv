// SDRAM pin registers in the fabric, for out-of-context timing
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

  // Stand-ins for the I/O registers, so the fabric paths are timed alone
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= '1;
      sdram_cke <= 1'b1;
      sdram_ba  <= '0;
      sdram_a   <= '0;
      sdram_dqm <= '1;
      read_data <= '0;
    end else begin
      {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= command;
      sdram_cke <= 1'b1;
      sdram_ba  <= ba_next;
      sdram_a   <= a_next;
      sdram_dqm <= dqm_next;
      read_data <= sdram_dq ^ dq_next ^ {32{drive_next}};
    end
  end

  assign sdram_clk = pin_clk;

endmodule
