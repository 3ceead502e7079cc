// Image identity memory
module image_identity #(
  parameter WORDS_FILE = "rtl/generated/identity_pattern.hex"
) (
  input  logic        clk,
  input  logic [8:0]  address,
  output logic [31:0] word
);

  // Fill the whole block RAM from the file. The netlist then carries the
  // fixed pattern in every bit column, which is what ecpbram looks for when
  // make pack writes the release, commit and seed into a copy of the routed
  // configuration.
  logic [31:0] words [0:511];

  initial $readmemh(WORDS_FILE, words);

  always_ff @(posedge clk) word <= words[address];

endmodule
