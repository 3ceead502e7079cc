// Block RAM and multiplier models against RTL
`timescale 1ps/1ps

module tb_primitives;
  import check_pkg::*;

  localparam integer FILL = 16384;
  localparam integer CYCLES = 40000;

  logic               clk = 1'b0;
  logic               write = 1'b0;
  logic [3:0]         byte_enable = '0;
  logic [13:0]        write_address = '0;
  logic [13:0]        read_address = '0;
  logic [35:0]        data = '0;
  logic signed [17:0] a = '0;
  logic signed [17:0] b = '0;

  // Same probe as RTL and as netlist
  typedef struct packed {
    logic [35:0] wide;
    logic [17:0] half;
    logic [17:0] first;
    logic [8:0]  nine;
    logic [3:0]  four;
    logic        one;
    logic [15:0] rom;
    logic [7:0]  lut;
    logic [35:0] signed_product;
    logic [31:0] unsigned_product;
    logic [35:0] mixed_product;
    logic [35:0] registered_product;
    logic [70:0] registered_wide;
    logic [15:0] registered_half;
    logic [94:0] registered_nine;
    logic [33:0] registered_split;
  } outputs_t;

  outputs_t rtl, gate;

  primitive_probe reference (
    .clk, .write, .byte_enable, .write_address, .read_address, .data, .a, .b,
    .wide_out(rtl.wide), .half_out(rtl.half), .first_out(rtl.first), .nine_out(rtl.nine),
    .four_out(rtl.four), .one_out(rtl.one), .rom_out(rtl.rom), .lut_out(rtl.lut), .signed_product(rtl.signed_product),
    .unsigned_product(rtl.unsigned_product), .mixed_product(rtl.mixed_product),
    .registered_product(rtl.registered_product), .registered_wide_out(rtl.registered_wide),
    .registered_half_out(rtl.registered_half), .registered_nine_out(rtl.registered_nine),
    .registered_split_out(rtl.registered_split)
  );

  primitive_probe_netlist netlist (
    .clk, .write, .byte_enable, .write_address, .read_address, .data, .a, .b,
    .wide_out(gate.wide), .half_out(gate.half), .first_out(gate.first), .nine_out(gate.nine),
    .four_out(gate.four), .one_out(gate.one), .rom_out(gate.rom), .lut_out(gate.lut), .signed_product(gate.signed_product),
    .unsigned_product(gate.unsigned_product), .mixed_product(gate.mixed_product),
    .registered_product(gate.registered_product), .registered_wide_out(gate.registered_wide),
    .registered_half_out(gate.registered_half), .registered_nine_out(gate.registered_nine),
    .registered_split_out(gate.registered_split)
  );

  always #5000 clk = ~clk;

  // Count differing cycles per output once every address has been written
  localparam integer OUTPUTS = 16;

  integer mismatches [OUTPUTS];
  string  first_mismatch [OUTPUTS];
  integer compared = 0;

  task automatic compare_outputs();
    logic [OUTPUTS-1:0] differs;
    differs = {rtl.wide != gate.wide, rtl.half != gate.half, rtl.first != gate.first,
               rtl.nine != gate.nine, rtl.four != gate.four, rtl.one != gate.one, rtl.rom != gate.rom, rtl.lut != gate.lut,
               rtl.signed_product != gate.signed_product, rtl.unsigned_product != gate.unsigned_product,
               rtl.mixed_product != gate.mixed_product, rtl.registered_product != gate.registered_product,
               rtl.registered_wide != gate.registered_wide, rtl.registered_half != gate.registered_half,
               rtl.registered_nine != gate.registered_nine, rtl.registered_split != gate.registered_split};
    for (integer index = 0; index < OUTPUTS; index++) begin
      if (differs[OUTPUTS - 1 - index] && mismatches[index] == 0)
        first_mismatch[index] = $sformatf(", first at cycle %0d: %h against %h", compared, gate, rtl);
      if (differs[OUTPUTS - 1 - index]) mismatches[index]++;
    end
    compared++;
  endtask

  initial begin
    string names [OUTPUTS] = '{"wide_36_byte_enables", "single_port_write_through", "single_port_read_first",
                               "width_9", "width_4", "width_1", "rom_initial_values", "lut_ram", "signed_multiply",
                               "unsigned_multiply", "mixed_sign_multiply", "registered_multiply",
                               "output_register_width_36", "output_register_width_18", "output_register_width_9",
                               "output_register_split_columns"};
    foreach (mismatches[index]) mismatches[index] = 0;
    $display("Block RAM and multiplier models");

    // Fill every address, then mix reads and writes
    for (integer cycle = 0; cycle < FILL + CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle >= FILL + 4) compare_outputs();
      write = cycle < FILL ? 1'b1 : ($urandom % 3 == 0);
      byte_enable = cycle < FILL ? 4'hF : 4'($urandom);
      write_address = cycle < FILL ? 14'(cycle) : 14'($urandom);
      read_address = cycle < FILL ? 14'(cycle) : ($urandom % 4 == 0 ? write_address : 14'($urandom));
      data = {4'($urandom), 32'($urandom)};
      a = 18'($urandom);
      b = 18'($urandom);
    end
    for (integer index = 0; index < OUTPUTS; index++)
      check(mismatches[index] == 0, names[index], $sformatf("%0d of %0d cycles differ%s", mismatches[index], compared, first_mismatch[index]));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
