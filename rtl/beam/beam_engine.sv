// Beam engine
module beam_engine
  import sonar_pkg::*;
  import beam_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic                               clk,
  input  logic                               reset,

  input  control_t                           control_in,
  output control_t                           control_out,
  input  logic signed [BEAM_SUM_BITS-1:0]    sum_i_in,
  input  logic signed [BEAM_SUM_BITS-1:0]    sum_q_in,
  output logic signed [BEAM_SUM_BITS-1:0]    sum_i_out,
  output logic signed [BEAM_SUM_BITS-1:0]    sum_q_out,

  input  half_write_t                        half_in,
  input  load_write_t                        load_in,
  input  logic [1:0]                         half_mine,
  input  logic [1:0]                         load_mine,

  output logic                               fault,
  output logic [1:0]                         fault_serial,
  output logic                               load_collision
);

  // Chain hop
  always_ff @(posedge clk) begin
    if (reset) control_out <= '0;
    else       control_out <= control_in;
  end

  // Local copies of the broadcast write buses. Each copy loads only the
  // writes of its own engine, so the sixteen copies differ in their enables
  // and synthesis cannot merge them back into one register. The chain
  // decodes the enables (half_mine, load_mine) in its copy stage and sends
  // two equal copies of each, which share out the clock enables below.
  half_write_t half_q;
  load_write_t load_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      half_q.valid <= 1'b0;
      load_q.valid <= 1'b0;
    end else begin
      half_q.valid <= half_mine[1];
      load_q.valid <= load_mine[0];
    end
  end

  always_ff @(posedge clk) begin
    if (half_mine[0]) begin
      half_q.stave <= half_in.stave;
      half_q.index <= half_in.index;
      half_q.i     <= half_in.i;
    end
    if (half_mine[1]) half_q.q <= half_in.q;
    if (load_mine[0]) begin
      load_q.weight  <= load_in.weight;
      load_q.bank    <= load_in.bank;
      load_q.address <= load_in.address;
    end
    if (load_mine[1]) load_q.data <= load_in.data;
  end

  // Term pipeline registers, named by the stage that holds them
  logic        valid_s1, valid_s2, valid_s3;
  logic        increment_s1, increment_s2;
  logic        bank_s1, bank_s2, bank_s3;
  logic [1:0]  serial_s1, serial_s2, serial_s3;
  logic [1:0]  stave_s1, stave_s2, stave_s3;
  logic [BEAM_ADDRESS_BITS-1:0] address_s1, address_s2, address_s3;
  logic [4:0]  sample_s1, sample_s2, sample_s3;
  logic [8:0]  weight_address_s1, weight_address_s2, weight_address_s3;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_s1 <= 1'b0;
      valid_s2 <= 1'b0;
      valid_s3 <= 1'b0;
    end else begin
      valid_s1 <= control_in.valid;
      valid_s2 <= valid_s1;
      valid_s3 <= valid_s2;
    end
  end

  // Copy the increments out of the control word, because Icarus cannot
  // index a struct field with a variable
  logic [63:0] increments_in;

  assign increments_in = control_in.increments;

  always_ff @(posedge clk) begin
    increment_s1      <= increments_in[{4'(INDEX), control_in.stave}];
    bank_s1           <= control_in.bank;
    serial_s1         <= control_in.serial;
    stave_s1          <= control_in.stave;
    address_s1        <= {control_in.beam, control_in.stave};
    sample_s1         <= control_in.sample_low;
    weight_address_s1 <= {control_in.bank, control_in.aperture, control_in.stave};

    increment_s2      <= increment_s1;
    bank_s2           <= bank_s1;
    serial_s2         <= serial_s1;
    stave_s2          <= stave_s1;
    address_s2        <= address_s1;
    sample_s2         <= sample_s1;
    weight_address_s2 <= weight_address_s1;

    bank_s3           <= bank_s2;
    serial_s3         <= serial_s2;
    stave_s3          <= stave_s2;
    address_s3        <= address_s2;
    sample_s3         <= sample_s2;
    weight_address_s3 <= weight_address_s2;
  end

  // Delay banks, read and written back once per term. A term's word is
  // written back three cycles after its read, and the next read of that
  // word is a sweep later. The loader writes only the spare bank, whose
  // reads are discarded. A read never meets a write of its word in use, so
  // the read during a write is left to the block RAM, and tb_beam_path
  // counts any such meeting. Both banks read through the block RAM's own
  // output register (code0_s2, code1_s2), because the clock-to-output of an
  // unregistered read left too little of the cycle for the decrement.
  logic [DELAY_BITS-1:0] code0_s2, code1_s2;
  logic [DELAY_BITS-1:0] code_s2, code_s3;
  logic [DELAY_BITS:0]   lowered_s2;
  logic                  fault_s3;

  // Apply the increment, holding a code that would go below zero. The
  // borrow out of the decrement marks a zero code, so the zero test rides
  // on the carry chain instead of a compare beside it
  assign code_s2    = bank_s2 ? code1_s2 : code0_s2;
  assign lowered_s2 = {1'b0, code_s2} - 1'b1;

  always_ff @(posedge clk) begin
    if (increment_s2 && !lowered_s2[DELAY_BITS]) code_s3 <= lowered_s2[DELAY_BITS-1:0];
    else                                         code_s3 <= code_s2;
    fault_s3 <= valid_s2 && increment_s2 && lowered_s2[DELAY_BITS];
  end

  // Write back the new code, or a spare bank code from the loader. The
  // write-back takes the bank's port, and a loader write that meets it is
  // dropped and reported.
  logic load_delay;
  logic rmw_bank0, rmw_bank1, load_bank0, load_bank1, load_weight;

  assign load_delay = load_q.valid && !load_q.weight;

  // Decide the bank writes a cycle ahead, from the stage 2 term and the
  // loader word arriving in load_q, so that every enable and multiplexer
  // select of the block RAM ports leaves a flip-flop
  always_ff @(posedge clk) begin
    if (reset) begin
      rmw_bank0   <= 1'b0;
      rmw_bank1   <= 1'b0;
      load_bank0  <= 1'b0;
      load_bank1  <= 1'b0;
      load_weight <= 1'b0;
    end else begin
      rmw_bank0   <= valid_s2 && !bank_s2;
      rmw_bank1   <= valid_s2 && bank_s2;
      load_bank0  <= load_mine[0] && !load_in.weight && !load_in.bank && !(valid_s2 && !bank_s2);
      load_bank1  <= load_mine[0] && !load_in.weight && load_in.bank && !(valid_s2 && bank_s2);
      load_weight <= load_mine[0] && load_in.weight;
    end
  end

  // Select the address by the write-back and the data by the loader. The
  // two never write in one cycle, so either flag can steer either
  // multiplexer, and splitting them halves each select's fan-out.
  logic [BEAM_ADDRESS_BITS-1:0] delay_read_address;

  assign delay_read_address = {control_in.beam, control_in.stave};

  registered_ram #(.WIDTH(DELAY_BITS), .DEPTH_LOG2(BEAM_ADDRESS_BITS)) delay_bank0 (
    .write_clk     (clk),
    .write_enable  (rmw_bank0 || load_bank0),
    .write_address (rmw_bank0 ? address_s3 : load_q.address),
    .write_data    (load_bank0 ? load_q.data[DELAY_BITS-1:0] : code_s3),
    .read_clk      (clk),
    .read_enable   (1'b1),
    .read_address  (delay_read_address),
    .output_enable (1'b1),
    .read_data     (code0_s2)
  );

  registered_ram #(.WIDTH(DELAY_BITS), .DEPTH_LOG2(BEAM_ADDRESS_BITS)) delay_bank1 (
    .write_clk     (clk),
    .write_enable  (rmw_bank1 || load_bank1),
    .write_address (rmw_bank1 ? address_s3 : load_q.address),
    .write_data    (load_bank1 ? load_q.data[DELAY_BITS-1:0] : code_s3),
    .read_clk      (clk),
    .read_enable   (1'b1),
    .read_address  (delay_read_address),
    .output_enable (1'b1),
    .read_data     (code1_s2)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      fault          <= 1'b0;
      fault_serial   <= '0;
      load_collision <= 1'b0;
    end else begin
      fault          <= fault_s3;
      fault_serial   <= serial_s3;
      load_collision <= load_delay && (load_q.bank ? rmw_bank1 : rmw_bank0);
    end
  end

  // Stave buffer in pair layout: low word holds half-sample m, high word m + 1.
  // The sweep for sample n reads words 2n - 8 to 2n + 7 and starts after
  // output n + 4, so the writes during it (words 2n + 9 on) never reach a
  // word in use, and the read during a write is left to the block RAM.
  // Both copies read through the block RAM's own output register
  // (pair_low_s5, pair_high_s5), because the clock-to-output of an
  // unregistered read leaves too little of the cycle for routing.
  logic       half_write;
  logic [7:0] half_low_address, half_high_address;

  assign half_write        = half_q.valid;
  assign half_low_address  = {half_q.stave[1:0], half_q.index};
  assign half_high_address = {half_q.stave[1:0], half_q.index - 6'd1};

  // Read both half-samples around the delay, m0 = 2n + (d >> 5)
  logic [5:0]  read_offset;
  logic [7:0]  read_address;
  logic [31:0] pair_low_s5, pair_high_s5, pair_low_s6, pair_high_s6;

  assign read_offset  = {sample_s3, 1'b0} + {{3{~code_s3[8]}}, code_s3[7:5]};
  assign read_address = {stave_s3, read_offset};

  registered_ram #(.WIDTH(32), .DEPTH_LOG2(8)) buffer_low (
    .write_clk     (clk),
    .write_enable  (half_write),
    .write_address (half_low_address),
    .write_data    ({half_q.i, half_q.q}),
    .read_clk      (clk),
    .read_enable   (1'b1),
    .read_address  (read_address),
    .output_enable (1'b1),
    .read_data     (pair_low_s5)
  );

  registered_ram #(.WIDTH(32), .DEPTH_LOG2(8)) buffer_high (
    .write_clk     (clk),
    .write_enable  (half_write),
    .write_address (half_high_address),
    .write_data    ({half_q.i, half_q.q}),
    .read_clk      (clk),
    .read_enable   (1'b1),
    .read_address  (read_address),
    .output_enable (1'b1),
    .read_data     (pair_high_s5)
  );

  always_ff @(posedge clk) begin
    pair_low_s6  <= pair_low_s5;
    pair_high_s6 <= pair_high_s5;
  end

  // Carry the fraction and phasor index with the samples
  logic [4:0] fraction_s7 [4:7];
  logic [3:0] phase_s10 [4:10];

  always_ff @(posedge clk) begin
    fraction_s7[4] <= code_s3[4:0];
    phase_s10[4]   <= code_s3[3:0];
    for (int stage = 5; stage <= 7; stage++) fraction_s7[stage] <= fraction_s7[stage - 1];
    for (int stage = 5; stage <= 10; stage++) phase_s10[stage] <= phase_s10[stage - 1];
  end

  // Interpolate, u = (32 x0 + f (x1 - x0) + 16) >> 5
  logic signed [16:0] difference_i_s7, difference_q_s7;
  logic signed [15:0] x0_i_s10 [7:10];
  logic signed [15:0] x0_q_s10 [7:10];
  logic signed [35:0] interp_i_s9, interp_q_s9;
  logic signed [22:0] interp_i_s10, interp_q_s10;
  logic signed [22:0] rounded_i, rounded_q;
  logic signed [15:0] u_i_s11, u_q_s11;

  always_ff @(posedge clk) begin
    difference_i_s7 <= $signed(pair_high_s6[31:16]) - $signed(pair_low_s6[31:16]);
    difference_q_s7 <= $signed(pair_high_s6[15:0])  - $signed(pair_low_s6[15:0]);
    x0_i_s10[7]     <= pair_low_s6[31:16];
    x0_q_s10[7]     <= pair_low_s6[15:0];
    for (int stage = 8; stage <= 10; stage++) begin
      x0_i_s10[stage] <= x0_i_s10[stage - 1];
      x0_q_s10[stage] <= x0_q_s10[stage - 1];
    end
  end

  beam_multiply interp_i_multiply (
    .clk(clk), .a(18'(difference_i_s7)), .b({13'd0, fraction_s7[7]}), .product(interp_i_s9));
  beam_multiply interp_q_multiply (
    .clk(clk), .a(18'(difference_q_s7)), .b({13'd0, fraction_s7[7]}), .product(interp_q_s9));

  always_ff @(posedge clk) begin
    interp_i_s10 <= interp_i_s9[22:0];
    interp_q_s10 <= interp_q_s9[22:0];
  end

  assign rounded_i = 23'($signed({x0_i_s10[10], 5'd0})) + interp_i_s10 + 23'sd16;
  assign rounded_q = 23'($signed({x0_q_s10[10], 5'd0})) + interp_q_s10 + 23'sd16;

  always_ff @(posedge clk) begin
    u_i_s11 <= rounded_i[20:5];
    u_q_s11 <= rounded_q[20:5];
  end

  // Gauss operand tables S - C and C + S, formed from the phasor table at
  // elaboration, entry 0 in the top bits like it
  function automatic logic [16*18-1:0] gauss_table(input bit sum);
    logic [16*18-1:0] bits;
    for (int entry = 0; entry < 16; entry++)
      bits[18*(15-entry) +: 18] = sum ? phasor_c(4'(entry)) + phasor_s(4'(entry))
                                      : phasor_s(4'(entry)) - phasor_c(4'(entry));
    return bits;
  endfunction

  localparam logic [16*18-1:0] GAUSS_DIFFERENCE_BITS = gauss_table(1'b0);
  localparam logic [16*18-1:0] GAUSS_SUM_BITS        = gauss_table(1'b1);

  // Look an entry up at constant offsets only. A part-select at a computed
  // offset is synthesized as a multiplier and a shifter, and the table
  // operands would then pass through an adder as well.
  function automatic logic signed [17:0] table_entry(input logic [16*18-1:0] bits, input logic [3:0] index);
    logic signed [17:0] value;
    value = '0;
    for (int entry = 0; entry < 16; entry++)
      if (index == 4'(entry)) value = bits[18*(15-entry) +: 18];
    return value;
  endfunction

  // Rotate with three multipliers: k1 = C (uI + uQ), k2 = uI (S - C), k3 = uQ (C + S)
  logic signed [16:0] gauss_a1_s12;
  logic signed [15:0] gauss_a2_s12, gauss_a3_s12;
  logic signed [17:0] gauss_b1_s11, gauss_b2_s11, gauss_b3_s11;
  logic signed [17:0] gauss_b1_s12, gauss_b2_s12, gauss_b3_s12;
  logic signed [35:0] gauss_k1_s14, gauss_k2_s14, gauss_k3_s14;
  logic signed [35:0] gauss_k1_s15, gauss_k2_s15, gauss_k3_s15;
  logic signed [35:0] rotated_i_s16, rotated_q_s16;
  logic signed [35:0] rounded_rotated_i, rounded_rotated_q;
  logic signed [TERM_BITS-1:0] r_i_s17, r_q_s17;

  // Look the table operands up a stage early and pass them through one
  // more register. Synthesis maps a lookup onto the set and reset pins of
  // its register, and a lookup at the multipliers drew the phase register's
  // fan-out of 35 across the die into those pins.
  always_ff @(posedge clk) begin
    gauss_b1_s11 <= table_entry(PHASOR_C_BITS, phase_s10[10]);
    gauss_b2_s11 <= table_entry(GAUSS_DIFFERENCE_BITS, phase_s10[10]);
    gauss_b3_s11 <= table_entry(GAUSS_SUM_BITS, phase_s10[10]);
  end

  always_ff @(posedge clk) begin
    gauss_a1_s12 <= u_i_s11 + u_q_s11;
    gauss_a2_s12 <= u_i_s11;
    gauss_a3_s12 <= u_q_s11;
    gauss_b1_s12 <= gauss_b1_s11;
    gauss_b2_s12 <= gauss_b2_s11;
    gauss_b3_s12 <= gauss_b3_s11;
  end

  beam_multiply gauss_k1_multiply (
    .clk(clk), .a(18'(gauss_a1_s12)), .b(gauss_b1_s12), .product(gauss_k1_s14));
  beam_multiply gauss_k2_multiply (
    .clk(clk), .a(18'(gauss_a2_s12)), .b(gauss_b2_s12), .product(gauss_k2_s14));
  beam_multiply gauss_k3_multiply (
    .clk(clk), .a(18'(gauss_a3_s12)), .b(gauss_b3_s12), .product(gauss_k3_s14));

  always_ff @(posedge clk) begin
    gauss_k1_s15  <= gauss_k1_s14;
    gauss_k2_s15  <= gauss_k2_s14;
    gauss_k3_s15  <= gauss_k3_s14;
    rotated_i_s16 <= gauss_k1_s15 - gauss_k3_s15;
    rotated_q_s16 <= gauss_k1_s15 + gauss_k2_s15;
  end

  assign rounded_rotated_i = rotated_i_s16 + 36'sd32768;
  assign rounded_rotated_q = rotated_q_s16 + 36'sd32768;

  always_ff @(posedge clk) begin
    r_i_s17 <= rounded_rotated_i[16 +: TERM_BITS];
    r_q_s17 <= rounded_rotated_q[16 +: TERM_BITS];
  end

  // Weight banks, read so that the weight meets the rotated sample. The
  // loader writes only the spare bank, so a read in use never meets a write
  // of its word. The read passes the block RAM's own output register
  // (weight_s16) and then one fabric register, because the RAM can be
  // placed far from the multipliers.
  logic [8:0]  weight_address_s14 [4:14];
  logic [15:0] weight_s16, weight_s17;

  always_ff @(posedge clk) begin
    weight_address_s14[4] <= weight_address_s3;
    for (int stage = 5; stage <= 14; stage++)
      weight_address_s14[stage] <= weight_address_s14[stage - 1];
  end

  registered_ram #(.WIDTH(16), .DEPTH_LOG2(9)) weights (
    .write_clk     (clk),
    .write_enable  (load_weight),
    .write_address ({load_q.bank, load_q.address[7:0]}),
    .write_data    (load_q.data),
    .read_clk      (clk),
    .read_enable   (1'b1),
    .read_address  (weight_address_s14[14]),
    .output_enable (1'b1),
    .read_data     (weight_s16)
  );

  always_ff @(posedge clk) weight_s17 <= weight_s16;

  // Scale by the aperture weight, t = (r W + 2^15) >> 16
  logic signed [35:0] weighted_i_s19, weighted_q_s19;
  logic signed [34:0] weighted_i_s20, weighted_q_s20;
  logic signed [34:0] rounded_weighted_i, rounded_weighted_q;
  logic signed [TERM_BITS-1:0] term_i_s21, term_q_s21;

  beam_multiply weight_i_multiply (
    .clk(clk), .a(r_i_s17), .b({2'd0, weight_s17}), .product(weighted_i_s19));
  beam_multiply weight_q_multiply (
    .clk(clk), .a(r_q_s17), .b({2'd0, weight_s17}), .product(weighted_q_s19));

  always_ff @(posedge clk) begin
    weighted_i_s20 <= weighted_i_s19[34:0];
    weighted_q_s20 <= weighted_q_s19[34:0];
  end

  assign rounded_weighted_i = weighted_i_s20 + 35'sd32768;
  assign rounded_weighted_q = weighted_q_s20 + 35'sd32768;

  always_ff @(posedge clk) begin
    term_i_s21 <= rounded_weighted_i[16 +: TERM_BITS];
    term_q_s21 <= rounded_weighted_q[16 +: TERM_BITS];
  end

  // Sum the four staves of a beam
  logic [1:0] stave_s19 [4:19];
  logic signed [LOCAL_SUM_BITS-1:0] local_i_s22, local_q_s22;

  always_ff @(posedge clk) begin
    stave_s19[4] <= stave_s3;
    for (int stage = 5; stage <= 19; stage++)
      stave_s19[stage] <= stave_s19[stage - 1];
  end

  // Decode the first stave two stages early into a pair of flags for each
  // sum, each pair kept apart. The second flag of a pair loads only its
  // adder and is fed by a plain register, so a long hop can fall only on a
  // net of one load. With the decode in front of the adder's own flag, seed
  // 4 of the full device placed that flag 74 columns from its 20 loads.
  (* keep *) logic first_i_s20, first_q_s20, first_i_s21, first_q_s21;

  (* keep *)
  always_ff @(posedge clk) begin
    first_i_s20 <= stave_s19[19] == 2'd0;
    first_q_s20 <= stave_s19[19] == 2'd0;
    first_i_s21 <= first_i_s20;
    first_q_s21 <= first_q_s20;
  end

  always_ff @(posedge clk) begin
    if (first_i_s21) local_i_s22 <= LOCAL_SUM_BITS'(term_i_s21);
    else             local_i_s22 <= local_i_s22 + LOCAL_SUM_BITS'(term_i_s21);
  end

  always_ff @(posedge clk) begin
    if (first_q_s21) local_q_s22 <= LOCAL_SUM_BITS'(term_q_s21);
    else             local_q_s22 <= local_q_s22 + LOCAL_SUM_BITS'(term_q_s21);
  end

  // Add to the partial sum from the previous engine; only the cycle after
  // stave 3 carries a complete beam, the others are ignored downstream
  always_ff @(posedge clk) begin
    sum_i_out <= sum_i_in + BEAM_SUM_BITS'(local_i_s22);
    sum_q_out <= sum_q_in + BEAM_SUM_BITS'(local_q_s22);
  end

endmodule
