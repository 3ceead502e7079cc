// Block RAM probe for the packer report

module flow_pack_probe #(
  parameter int COPIES = 4
) (
  input  logic       clk,
  input  logic [9:0] address,
  input  logic       data,
  input  logic       write,
  output logic       result
);
  logic [COPIES-1:0] q;

  for (genvar i = 0; i < COPIES; i++) begin : g_copy
    DP16KD #(.DATA_WIDTH_A(18), .DATA_WIDTH_B(18)) memory (
      .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .WEA(write), .RSTA(1'b0),
      .ADA4(address[0]), .ADA5(address[1]), .ADA6(address[2]), .ADA7(address[3]), .ADA8(address[4]),
      .ADA9(address[5]), .ADA10(address[6]), .ADA11(address[7]), .ADA12(address[8]), .ADA13(address[9]),
      .DIA0(data ^ 1'(i % 2)), .DOA0(q[i])
    );
  end

  assign result = ^q;
endmodule
