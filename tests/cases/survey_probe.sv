// Small design for the timing survey

module survey_sequencer (
  input  logic        clk,
  input  logic        start,
  output logic        reset,
  output logic [23:0] count
);
  logic [2:0] hold;

  always_ff @(posedge clk) begin
    hold <= {hold[1:0], start};
    reset <= &hold;
    count <= reset ? 24'd0 : count + 24'd1;
  end
endmodule

module survey_control (
  input  logic        clk,
  input  logic        start,
  output logic        reset,
  output logic [23:0] count,
  output logic        match
);
  survey_sequencer sequencer (.clk, .start, .reset, .count);

  always_ff @(posedge clk) match <= count[23:12] == count[11:0];
endmodule

module survey_datapath (
  input  logic        clk,
  input  logic        reset,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [15:0] data,
  input  logic [23:0] count,
  output logic [35:0] product,
  output logic [31:0] total,
  output logic [3:0]  table_out
);
  logic [15:0] memory [0:511];
  logic [15:0] word, word_q;
  logic [3:0]  small [0:15];
  logic [31:0] scaled;
  logic [17:0] multiplicand, multiplier_in;

  assign multiplicand = {2'b00, word_q};
  assign multiplier_in = {2'b00, count[15:0]};

  // Block RAM with a registered read
  always_ff @(posedge clk) begin
    if (write) memory[address] <= data;
    word <= memory[address];
    word_q <= word;
  end

  // Multiplier with its input and output registers inside the block
  MULT18X18D #(
    .REG_INPUTA_CLK("CLK0"), .REG_INPUTB_CLK("CLK0"), .REG_OUTPUT_CLK("CLK0"),
    .GSR("DISABLED"), .RESETMODE("SYNC")
  ) multiplier (
    .A0(multiplicand[0]), .A1(multiplicand[1]), .A2(multiplicand[2]), .A3(multiplicand[3]), .A4(multiplicand[4]), .A5(multiplicand[5]),
    .A6(multiplicand[6]), .A7(multiplicand[7]), .A8(multiplicand[8]), .A9(multiplicand[9]), .A10(multiplicand[10]), .A11(multiplicand[11]),
    .A12(multiplicand[12]), .A13(multiplicand[13]), .A14(multiplicand[14]), .A15(multiplicand[15]), .A16(multiplicand[16]), .A17(multiplicand[17]),
    .B0(multiplier_in[0]), .B1(multiplier_in[1]), .B2(multiplier_in[2]), .B3(multiplier_in[3]), .B4(multiplier_in[4]), .B5(multiplier_in[5]),
    .B6(multiplier_in[6]), .B7(multiplier_in[7]), .B8(multiplier_in[8]), .B9(multiplier_in[9]), .B10(multiplier_in[10]), .B11(multiplier_in[11]),
    .B12(multiplier_in[12]), .B13(multiplier_in[13]), .B14(multiplier_in[14]), .B15(multiplier_in[15]), .B16(multiplier_in[16]), .B17(multiplier_in[17]),
    .P0(product[0]), .P1(product[1]), .P2(product[2]), .P3(product[3]), .P4(product[4]), .P5(product[5]),
    .P6(product[6]), .P7(product[7]), .P8(product[8]), .P9(product[9]), .P10(product[10]), .P11(product[11]),
    .P12(product[12]), .P13(product[13]), .P14(product[14]), .P15(product[15]), .P16(product[16]), .P17(product[17]),
    .P18(product[18]), .P19(product[19]), .P20(product[20]), .P21(product[21]), .P22(product[22]), .P23(product[23]),
    .P24(product[24]), .P25(product[25]), .P26(product[26]), .P27(product[27]), .P28(product[28]), .P29(product[29]),
    .P30(product[30]), .P31(product[31]), .P32(product[32]), .P33(product[33]), .P34(product[34]), .P35(product[35]),
    .SIGNEDA(1'b0), .SIGNEDB(1'b0), .CLK0(clk), .CE0(1'b1), .RST0(1'b0)
  );

  // Distributed RAM read without a register
  always_ff @(posedge clk) if (write) small[address[3:0]] <= data[3:0];
  assign table_out = small[count[3:0]];

  // Accumulators behind the reset
  logic [3:0][31:0] lanes;

  always_ff @(posedge clk) begin
    scaled <= {word_q, word_q} ^ {8'd0, count};
    for (int lane = 0; lane < 4; lane++)
      if (reset) lanes[lane] <= '0;
      else lanes[lane] <= lanes[lane] + (scaled >> lane) + {16'd0, word_q};
    total <= lanes[0] ^ lanes[1] ^ lanes[2] ^ lanes[3];
  end
endmodule

module survey_probe (
  input  logic        clk,
  input  logic        slow_clk,
  input  logic        start,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [15:0] data,
  output logic [35:0] product,
  output logic [31:0] total,
  output logic [3:0]  table_out,
  output logic        match,
  output logic [3:0]  slow_total
);
  logic        reset;
  logic [23:0] count;

  survey_control control (.clk, .start, .reset, .count, .match);
  survey_datapath datapath (.clk, .reset, .write, .address, .data, .count, .product, .total, .table_out);

  // Paths into a second clock, which the survey leaves out
  always_ff @(posedge slow_clk) slow_total <= total[31:28] + slow_total;
endmodule
