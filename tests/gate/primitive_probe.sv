// Block RAM and multiplier probe
module primitive_probe (
  input  logic               clk,
  input  logic               write,
  input  logic [3:0]         byte_enable,
  input  logic [13:0]        write_address,
  input  logic [13:0]        read_address,
  input  logic [35:0]        data,
  input  logic signed [17:0] a,
  input  logic signed [17:0] b,
  output logic [35:0]        wide_out,
  output logic [17:0]        half_out,
  output logic [17:0]        first_out,
  output logic [8:0]         nine_out,
  output logic [3:0]         four_out,
  output logic               one_out,
  output logic [15:0]        rom_out,
  output logic [7:0]         lut_out,
  output logic signed [35:0] signed_product,
  output logic [31:0]        unsigned_product,
  output logic signed [35:0] mixed_product,
  output logic signed [35:0] registered_product,
  output logic [70:0]        registered_wide_out,
  output logic [15:0]        registered_half_out,
  output logic [94:0]        registered_nine_out,
  output logic [33:0]        registered_split_out
);

  // 512 x 36, simple dual port with byte enables
  (* ram_style = "block" *) logic [35:0] wide [0:511];

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++)
      if (write && byte_enable[index]) wide[write_address[8:0]][9 * index +: 9] <= data[9 * index +: 9];
    wide_out <= wide[read_address[8:0]];
  end

  // 1024 x 18, one port, new data on a write
  (* ram_style = "block" *) logic [17:0] half [0:1023];

  always_ff @(posedge clk) begin
    if (write) begin
      half[write_address[9:0]] <= data[17:0];
      half_out <= data[17:0];
    end else begin
      half_out <= half[write_address[9:0]];
    end
  end

  // 1024 x 18, one port, old data on a write
  (* ram_style = "block" *) logic [17:0] first [0:1023];

  always_ff @(posedge clk) begin
    if (write) first[write_address[9:0]] <= data[35:18];
    first_out <= first[write_address[9:0]];
  end

  // 2048 x 9, 4096 x 4 and 16384 x 1, simple dual port
  (* ram_style = "block" *) logic [8:0] nine [0:2047];
  (* ram_style = "block" *) logic [3:0] four [0:4095];
  (* ram_style = "block" *) logic       one [0:16383];

  always_ff @(posedge clk) begin
    if (write) begin
      nine[write_address[10:0]] <= data[8:0];
      four[write_address[11:0]] <= data[12:9];
      one[write_address] <= data[13];
    end
    nine_out <= nine[read_address[10:0]];
    four_out <= four[read_address[11:0]];
    one_out <= one[read_address];
  end

  // ROM of 1024 x 16 from a fixed sequence
  (* rom_style = "block" *) logic [15:0] rom [0:1023];

  initial begin
    for (int index = 0; index < 1024; index++) rom[index] = 16'(index * 40503 + 12345);
  end

  always_ff @(posedge clk) rom_out <= rom[read_address[9:0]];

  // 16 x 8 in LUT RAM, read without a clock
  (* ram_style = "distributed" *) logic [7:0] lut [0:15];

  always_ff @(posedge clk) if (write) lut[write_address[3:0]] <= data[7:0];

  assign lut_out = lut[read_address[3:0]];

  // Multipliers, combinational into fabric registers
  always_ff @(posedge clk) begin
    signed_product <= a * b;
    unsigned_product <= a[15:0] * b[15:0];
    mixed_product <= a * $signed({1'b0, b[16:0]});
  end

  // Multiplier with its own input and output registers
  ddc_multiply registered (.clk(clk), .a(a), .b(b), .product(registered_product));

  // Block RAMs read through their output registers in the 36-bit, 18-bit
  // and 9-bit modes, with both read enables driven
  registered_ram #(.WIDTH(71), .DEPTH_LOG2(9)) registered_wide (
    .write_clk(clk), .write_enable(write), .write_address(write_address[8:0]), .write_data({data[34:0], data}),
    .read_clk(clk), .read_enable(byte_enable[1]), .read_address(read_address[8:0]),
    .output_enable(byte_enable[0]), .read_data(registered_wide_out));

  registered_ram #(.WIDTH(16), .DEPTH_LOG2(9)) registered_half (
    .write_clk(clk), .write_enable(write), .write_address(write_address[8:0]), .write_data(data[15:0]),
    .read_clk(clk), .read_enable(byte_enable[1]), .read_address(read_address[8:0]),
    .output_enable(byte_enable[0]), .read_data(registered_half_out));

  registered_ram #(.WIDTH(95), .DEPTH_LOG2(11)) registered_nine (
    .write_clk(clk), .write_enable(write), .write_address(write_address[10:0]),
    .write_data({data[22:0], data, data}),
    .read_clk(clk), .read_enable(byte_enable[1]), .read_address(read_address[10:0]),
    .output_enable(byte_enable[0]), .read_data(registered_nine_out));

  // Wide RAM declared across two clocks, which takes 18-bit columns
  registered_ram #(.WIDTH(34), .DEPTH_LOG2(9), .ONE_CLOCK(1'b0)) registered_split (
    .write_clk(clk), .write_enable(write), .write_address(write_address[8:0]), .write_data(data[33:0]),
    .read_clk(clk), .read_enable(byte_enable[1]), .read_address(read_address[8:0]),
    .output_enable(byte_enable[0]), .read_data(registered_split_out));

endmodule
