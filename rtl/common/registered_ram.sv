// Block RAM with output register
module registered_ram #(
  parameter int WIDTH      = 16,
  parameter int DEPTH_LOG2 = 9,
  parameter bit ONE_CLOCK  = 1'b1
) (
  input  logic                  write_clk,
  input  logic                  write_enable,
  input  logic [DEPTH_LOG2-1:0] write_address,
  input  logic [WIDTH-1:0]      write_data,

  input  logic                  read_clk,
  input  logic                  read_enable,
  input  logic [DEPTH_LOG2-1:0] read_address,
  input  logic                  output_enable,
  output logic [WIDTH-1:0]      read_data
);

`ifdef SYNTHESIS
  // Instantiate the DP16KD directly, because Yosys maps every inferred
  // block RAM with REGMODE NOREG and leaves the register after it in the
  // fabric. Port A writes and port B reads. Memories of 512 words or fewer
  // that are wider than 18 bits take the 36-bit mode, which reads through
  // both output ports, so both carry the output register there and the
  // two clocks must then be one net. A RAM across two clock domains
  // (ONE_CLOCK clear) takes 18-bit columns instead, because the output
  // register of port A would run on the write clock.
  localparam bit WIDE_MODE  = ONE_CLOCK && DEPTH_LOG2 <= 9 && WIDTH > 18;
  localparam int PORT_WIDTH = WIDE_MODE ? 36 : DEPTH_LOG2 <= 10 ? 18 : 9;
  localparam int LOW_BITS   = PORT_WIDTH == 36 ? 5 : PORT_WIDTH == 18 ? 4 : 3;
  localparam int COLUMNS    = (WIDTH + PORT_WIDTH - 1) / PORT_WIDTH;

  if (DEPTH_LOG2 > 11) begin : g_check
    $error("registered_ram: %0d address bits do not fit one DP16KD column", DEPTH_LOG2);
  end

  // Place the word address above the low pins, which carry the byte
  // enables in the 18-bit and 36-bit modes
  localparam logic [4:0] WRITE_LOW = PORT_WIDTH == 36 ? 5'b01111 : PORT_WIDTH == 18 ? 5'b00011 : 5'b00000;

  logic [13:0] address_a, address_b;

  assign address_a = 14'({write_address, WRITE_LOW[LOW_BITS-1:0]});
  assign address_b = 14'({read_address, LOW_BITS'(0)});

  logic [COLUMNS*PORT_WIDTH-1:0] data_in, data_out;

  assign data_in   = (COLUMNS*PORT_WIDTH)'(write_data);
  assign read_data = data_out[WIDTH-1:0];

  for (genvar column = 0; column < COLUMNS; column++) begin : columns
    logic [35:0] column_in, column_out;
    logic [17:0] out_a, out_b;

    assign column_in = 36'(data_in[column*PORT_WIDTH +: PORT_WIDTH]);
    assign column_out = PORT_WIDTH == 36 ? {out_b, out_a} : {18'd0, out_b};
    assign data_out[column*PORT_WIDTH +: PORT_WIDTH] = column_out[PORT_WIDTH-1:0];

    DP16KD #(
      .DATA_WIDTH_A        (PORT_WIDTH),
      .DATA_WIDTH_B        (PORT_WIDTH),
      .REGMODE_A           (PORT_WIDTH == 36 ? "OUTREG" : "NOREG"),
      .REGMODE_B           ("OUTREG"),
      .RESETMODE           ("SYNC"),
      .ASYNC_RESET_RELEASE ("SYNC"),
      .CSDECODE_A          ("0b000"),
      .CSDECODE_B          ("0b000"),
      .WRITEMODE_A         ("NORMAL"),
      .WRITEMODE_B         ("NORMAL"),
      .GSR                 ("DISABLED")
    ) block (
      .CLKA(write_clk), .CEA(write_enable), .WEA(write_enable), .RSTA(1'b0),
      .OCEA(PORT_WIDTH == 36 ? output_enable : 1'b0),
      .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
      .ADA13(address_a[13]), .ADA12(address_a[12]), .ADA11(address_a[11]), .ADA10(address_a[10]),
      .ADA9(address_a[9]), .ADA8(address_a[8]), .ADA7(address_a[7]), .ADA6(address_a[6]),
      .ADA5(address_a[5]), .ADA4(address_a[4]), .ADA3(address_a[3]), .ADA2(address_a[2]),
      .ADA1(address_a[1]), .ADA0(address_a[0]),
      .DIA17(column_in[17]), .DIA16(column_in[16]), .DIA15(column_in[15]), .DIA14(column_in[14]),
      .DIA13(column_in[13]), .DIA12(column_in[12]), .DIA11(column_in[11]), .DIA10(column_in[10]),
      .DIA9(column_in[9]), .DIA8(column_in[8]), .DIA7(column_in[7]), .DIA6(column_in[6]),
      .DIA5(column_in[5]), .DIA4(column_in[4]), .DIA3(column_in[3]), .DIA2(column_in[2]),
      .DIA1(column_in[1]), .DIA0(column_in[0]),
      .DOA17(out_a[17]), .DOA16(out_a[16]), .DOA15(out_a[15]), .DOA14(out_a[14]),
      .DOA13(out_a[13]), .DOA12(out_a[12]), .DOA11(out_a[11]), .DOA10(out_a[10]),
      .DOA9(out_a[9]), .DOA8(out_a[8]), .DOA7(out_a[7]), .DOA6(out_a[6]),
      .DOA5(out_a[5]), .DOA4(out_a[4]), .DOA3(out_a[3]), .DOA2(out_a[2]),
      .DOA1(out_a[1]), .DOA0(out_a[0]),

      .CLKB(read_clk), .CEB(read_enable), .WEB(1'b0), .RSTB(1'b0), .OCEB(output_enable),
      .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
      .ADB13(address_b[13]), .ADB12(address_b[12]), .ADB11(address_b[11]), .ADB10(address_b[10]),
      .ADB9(address_b[9]), .ADB8(address_b[8]), .ADB7(address_b[7]), .ADB6(address_b[6]),
      .ADB5(address_b[5]), .ADB4(address_b[4]), .ADB3(address_b[3]), .ADB2(address_b[2]),
      .ADB1(address_b[1]), .ADB0(address_b[0]),
      .DIB17(column_in[35]), .DIB16(column_in[34]), .DIB15(column_in[33]), .DIB14(column_in[32]),
      .DIB13(column_in[31]), .DIB12(column_in[30]), .DIB11(column_in[29]), .DIB10(column_in[28]),
      .DIB9(column_in[27]), .DIB8(column_in[26]), .DIB7(column_in[25]), .DIB6(column_in[24]),
      .DIB5(column_in[23]), .DIB4(column_in[22]), .DIB3(column_in[21]), .DIB2(column_in[20]),
      .DIB1(column_in[19]), .DIB0(column_in[18]),
      .DOB17(out_b[17]), .DOB16(out_b[16]), .DOB15(out_b[15]), .DOB14(out_b[14]),
      .DOB13(out_b[13]), .DOB12(out_b[12]), .DOB11(out_b[11]), .DOB10(out_b[10]),
      .DOB9(out_b[9]), .DOB8(out_b[8]), .DOB7(out_b[7]), .DOB6(out_b[6]),
      .DOB5(out_b[5]), .DOB4(out_b[4]), .DOB3(out_b[3]), .DOB2(out_b[2]),
      .DOB1(out_b[1]), .DOB0(out_b[0])
    );
  end
`else
  // Model the two read stages of the block: the word read at the address
  // register, then the output register
  logic [WIDTH-1:0] words [0:(1<<DEPTH_LOG2)-1];
  logic [WIDTH-1:0] read_word;

  // Start at zero, as the device clears every block RAM at configuration.
  // The engines' stave buffers are read before the stream has written
  // every word, and the model takes those half-samples as zero.
  initial begin
    for (int word = 0; word < (1 << DEPTH_LOG2); word++) words[word] = '0;
  end

  always_ff @(posedge write_clk) begin
    if (write_enable) words[write_address] <= write_data;
  end

  always_ff @(posedge read_clk) begin
    if (read_enable) read_word <= words[read_address];
  end

  always_ff @(posedge read_clk) begin
    if (output_enable) read_data <= read_word;
  end
`endif

endmodule
