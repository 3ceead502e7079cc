// Small design for the flow scripts

module probe_memory (
  input  logic        clk,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [15:0] data,
  output logic [15:0] q,
  output logic [23:0] count
);
  logic [15:0] memory [0:511];

  always_ff @(posedge clk) begin
    if (write) memory[address] <= data;
    q <= memory[address];
    count <= count + 24'(q);
  end
endmodule

module probe_multiply (
  input  logic        clk,
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [31:0] p,
  output logic [31:0] sum
);
  logic [15:0] a_reg, b_reg;

  always_ff @(posedge clk) begin
    a_reg <= a;
    b_reg <= b;
    p <= a_reg * b_reg;
    sum <= sum + p;
  end
endmodule

module flow_probe (
  input  logic        clk,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [15:0] data,
  output logic [23:0] count,
  output logic [31:0] sum
);
  logic [15:0] q;
  logic [31:0] p;

  probe_memory left (.clk, .write, .address, .data, .q, .count);
  probe_multiply right (.clk, .a(q), .b(data), .p, .sum);
endmodule
