// Identity memory probe for the pack checks

module flow_identity_probe (
  input  logic clk,
  output logic parity
);
  logic [8:0]  address = '0;
  logic [31:0] word;

  image_identity memory (.clk, .address, .word);

  always_ff @(posedge clk) begin
    address <= address + 9'd1;
    parity  <= ^word;
  end
endmodule
