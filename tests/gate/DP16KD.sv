// DP16KD block RAM model
`timescale 1ps/1ps

// The array is held as 2,048 units of 9 bits. A 9-bit word is one unit, an
// 18-bit word two and a 36-bit word four, lowest unit first. Words of 1, 2
// and 4 bits use the low 8 bits of a unit and never its ninth bit. This is
// the word layout that the Yosys block RAM mapping and its INITVAL slicing
// assume. A read that meets a write of the other port on the same clock
// edge returns the old data, which the mapping never relies on.
module DP16KD #(
  parameter integer DATA_WIDTH_A = 18,
  parameter integer DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter GSR = "ENABLED",
  parameter INIT_DATA = "STATIC",
  parameter [319:0] INITVAL_00 = '0, parameter [319:0] INITVAL_01 = '0,
  parameter [319:0] INITVAL_02 = '0, parameter [319:0] INITVAL_03 = '0,
  parameter [319:0] INITVAL_04 = '0, parameter [319:0] INITVAL_05 = '0,
  parameter [319:0] INITVAL_06 = '0, parameter [319:0] INITVAL_07 = '0,
  parameter [319:0] INITVAL_08 = '0, parameter [319:0] INITVAL_09 = '0,
  parameter [319:0] INITVAL_0A = '0, parameter [319:0] INITVAL_0B = '0,
  parameter [319:0] INITVAL_0C = '0, parameter [319:0] INITVAL_0D = '0,
  parameter [319:0] INITVAL_0E = '0, parameter [319:0] INITVAL_0F = '0,
  parameter [319:0] INITVAL_10 = '0, parameter [319:0] INITVAL_11 = '0,
  parameter [319:0] INITVAL_12 = '0, parameter [319:0] INITVAL_13 = '0,
  parameter [319:0] INITVAL_14 = '0, parameter [319:0] INITVAL_15 = '0,
  parameter [319:0] INITVAL_16 = '0, parameter [319:0] INITVAL_17 = '0,
  parameter [319:0] INITVAL_18 = '0, parameter [319:0] INITVAL_19 = '0,
  parameter [319:0] INITVAL_1A = '0, parameter [319:0] INITVAL_1B = '0,
  parameter [319:0] INITVAL_1C = '0, parameter [319:0] INITVAL_1D = '0,
  parameter [319:0] INITVAL_1E = '0, parameter [319:0] INITVAL_1F = '0,
  parameter [319:0] INITVAL_20 = '0, parameter [319:0] INITVAL_21 = '0,
  parameter [319:0] INITVAL_22 = '0, parameter [319:0] INITVAL_23 = '0,
  parameter [319:0] INITVAL_24 = '0, parameter [319:0] INITVAL_25 = '0,
  parameter [319:0] INITVAL_26 = '0, parameter [319:0] INITVAL_27 = '0,
  parameter [319:0] INITVAL_28 = '0, parameter [319:0] INITVAL_29 = '0,
  parameter [319:0] INITVAL_2A = '0, parameter [319:0] INITVAL_2B = '0,
  parameter [319:0] INITVAL_2C = '0, parameter [319:0] INITVAL_2D = '0,
  parameter [319:0] INITVAL_2E = '0, parameter [319:0] INITVAL_2F = '0,
  parameter [319:0] INITVAL_30 = '0, parameter [319:0] INITVAL_31 = '0,
  parameter [319:0] INITVAL_32 = '0, parameter [319:0] INITVAL_33 = '0,
  parameter [319:0] INITVAL_34 = '0, parameter [319:0] INITVAL_35 = '0,
  parameter [319:0] INITVAL_36 = '0, parameter [319:0] INITVAL_37 = '0,
  parameter [319:0] INITVAL_38 = '0, parameter [319:0] INITVAL_39 = '0,
  parameter [319:0] INITVAL_3A = '0, parameter [319:0] INITVAL_3B = '0,
  parameter [319:0] INITVAL_3C = '0, parameter [319:0] INITVAL_3D = '0,
  parameter [319:0] INITVAL_3E = '0, parameter [319:0] INITVAL_3F = '0
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4,
         DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA,
  input  CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4,
         DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4,
         DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB,
  input  CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4,
         DOB3, DOB2, DOB1, DOB0
);

  localparam logic [64 * 320 - 1:0] INITVAL = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

  // Pins as buses
  wire [17:0] data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7,
                           DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7,
                           DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2,
                           ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2,
                           ADB1, ADB0};
  wire clock_a = CLKAMUX == "INV" ? ~CLKA : CLKA;
  wire clock_b = CLKBMUX == "INV" ? ~CLKB : CLKB;

  // Reject what the model does not cover
  function automatic bit width_known(integer width);
    return width == 1 || width == 2 || width == 4 || width == 9 || width == 18 || width == 36;
  endfunction

  initial begin
    if (!width_known(DATA_WIDTH_A) || !width_known(DATA_WIDTH_B) || DATA_WIDTH_B == 36 && DATA_WIDTH_A != 36)
      $fatal(1, "DP16KD %m: data widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
      $fatal(1, "DP16KD %m: chip select decode is not modelled");
    if (REGMODE_A != "NOREG" && REGMODE_A != "OUTREG" || REGMODE_B != "NOREG" && REGMODE_B != "OUTREG")
      $fatal(1, "DP16KD %m: output register mode is not modelled");
    if (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
      $fatal(1, "DP16KD %m: reset mode is not modelled");
    if (CLKAMUX != "CLKA" && CLKAMUX != "INV" || CLKBMUX != "CLKB" && CLKBMUX != "INV")
      $fatal(1, "DP16KD %m: clock inversion setting is not modelled");
  end

  // Array and its initial contents
  logic [8:0] units [0:2047];

  initial begin
    for (integer row = 0; row < 1024; row++) begin
      units[2 * row]     = INITVAL[320 * (row / 16) + 20 * (row % 16) +: 9];
      units[2 * row + 1] = INITVAL[320 * (row / 16) + 20 * (row % 16) + 9 +: 9];
    end
  end

  // Read one word of a port
  function automatic logic [35:0] read_word(integer width, logic [13:0] address);
    logic [35:0] word = '0;
    logic [8:0] unit;
    case (width)
      36: word = {units[{address[13:5], 2'd3}], units[{address[13:5], 2'd2}],
                  units[{address[13:5], 2'd1}], units[{address[13:5], 2'd0}]};
      18: word[17:0] = {units[{address[13:4], 1'b1}], units[{address[13:4], 1'b0}]};
      9:  word[8:0] = units[address[13:3]];
      4:  begin unit = units[address[13:3]]; word[3:0] = unit[4 * address[2] +: 4]; end
      2:  begin unit = units[address[13:3]]; word[1:0] = unit[2 * address[2:1] +: 2]; end
      default: begin unit = units[address[13:3]]; word[0] = unit[address[2:0]]; end
    endcase
    return word;
  endfunction

  // Locate the units of a write
  function automatic logic [10:0] first_unit(integer width, logic [13:0] address);
    case (width)
      36: return {address[13:5], 2'd0};
      18: return {address[13:4], 1'b0};
      default: return address[13:3];
    endcase
  endfunction

  // Byte enables sit on the low address pins in the 18- and 36-bit modes
  function automatic logic [3:0] unit_enables(integer width, logic [13:0] address);
    case (width)
      36: return address[3:0];
      18: return {2'b00, address[1:0]};
      default: return 4'b0001;
    endcase
  endfunction

  // Merge written data into the units it touches
  function automatic logic [35:0] written_units(integer width, logic [13:0] address, logic [35:0] data);
    logic [35:0] units_now = '0;
    logic [10:0] first = first_unit(width, address);
    logic [3:0]  enables = unit_enables(width, address);
    for (integer index = 0; index < 4; index++)
      if (index < (width + 8) / 9) units_now[9 * index +: 9] = units[first + 11'(index)];
    case (width)
      36, 18, 9: begin
        for (integer index = 0; index < 4; index++)
          if (enables[index]) units_now[9 * index +: 9] = data[9 * index +: 9];
      end
      4: units_now[4 * address[2] +: 4] = data[3:0];
      2: units_now[2 * address[2:1] +: 2] = data[1:0];
      default: units_now[address[2:0]] = data[0];
    endcase
    return units_now;
  endfunction

  // Word that a write-through port shows
  function automatic logic [35:0] written_word(integer width, logic [13:0] address, logic [35:0] data);
    logic [35:0] merged = written_units(width, address, data);
    case (width)
      36, 18, 9: return merged;
      default: return data & ((36'h1 << width) - 36'h1);
    endcase
  endfunction

  // Port A
  logic [35:0] latch_a = '0;
  logic [35:0] register_a = '0;
  wire  async_reset_a = RESETMODE == "ASYNC" ? RSTA : 1'b0;
  wire  [35:0] write_data_a = DATA_WIDTH_A == 36 ? {data_in_b, data_in_a} : {18'h0, data_in_a};

  always @(posedge clock_a or posedge async_reset_a) begin
    if (RSTA) begin
      latch_a <= '0;
      register_a <= '0;
    end else begin
      if (CEA) begin
        if (WEA && {CSA2, CSA1, CSA0} == 3'b000) begin
          logic [35:0] merged;
          logic [10:0] first;
          merged = written_units(DATA_WIDTH_A, address_a, write_data_a);
          first = first_unit(DATA_WIDTH_A, address_a);
          for (integer index = 0; index < 4; index++)
            if (index < (DATA_WIDTH_A + 8) / 9) units[first + 11'(index)] <= merged[9 * index +: 9];
          if (WRITEMODE_A == "WRITETHROUGH")
            latch_a <= written_word(DATA_WIDTH_A, address_a, write_data_a);
          else if (WRITEMODE_A == "READBEFOREWRITE")
            latch_a <= read_word(DATA_WIDTH_A, address_a);
        end else if (DATA_WIDTH_A != 36) begin
          latch_a <= read_word(DATA_WIDTH_A, address_a);
        end
      end
      if (OCEA) register_a <= latch_a;
    end
  end

  // Port B, which only reads when port A writes 36-bit words
  logic [35:0] latch_b = '0;
  logic [35:0] register_b = '0;
  wire  async_reset_b = RESETMODE == "ASYNC" ? RSTB : 1'b0;

  always @(posedge clock_b or posedge async_reset_b) begin
    if (RSTB) begin
      latch_b <= '0;
      register_b <= '0;
    end else begin
      if (CEB) begin
        if (WEB && {CSB2, CSB1, CSB0} == 3'b000 && DATA_WIDTH_A != 36) begin
          logic [35:0] merged;
          logic [10:0] first;
          merged = written_units(DATA_WIDTH_B, address_b, {18'h0, data_in_b});
          first = first_unit(DATA_WIDTH_B, address_b);
          for (integer index = 0; index < 2; index++)
            if (index < (DATA_WIDTH_B + 8) / 9) units[first + 11'(index)] <= merged[9 * index +: 9];
          if (WRITEMODE_B == "WRITETHROUGH")
            latch_b <= written_word(DATA_WIDTH_B, address_b, {18'h0, data_in_b});
          else if (WRITEMODE_B == "READBEFOREWRITE")
            latch_b <= read_word(DATA_WIDTH_B, address_b);
        end else begin
          latch_b <= read_word(DATA_WIDTH_B, address_b);
        end
      end
      if (OCEB) register_b <= latch_b;
    end
  end

  // Outputs; a 36-bit read puts its low half on port A and a narrower read
  // beside a 36-bit write comes out on port B
  wire [35:0] word_a = REGMODE_A == "OUTREG" ? register_a : latch_a;
  wire [35:0] word_b = REGMODE_B == "OUTREG" ? register_b : latch_b;
  wire [17:0] data_out_a = DATA_WIDTH_A == 36 ? word_b[17:0] : word_a[17:0];
  wire [17:0] data_out_b = DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36 ? word_b[35:18] : word_b[17:0];

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4,
          DOA3, DOA2, DOA1, DOA0} = data_out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4,
          DOB3, DOB2, DOB1, DOB0} = data_out_b;

endmodule
