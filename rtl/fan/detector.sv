// Beam power detector
module detector
  import sonar_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic [5:0]              detect_shift,

  // Beam stream
  input  logic                    beam_valid,
  input  logic [BEAM_BITS-1:0]    beam_index,
  input  logic [15:0]             beam_sample,
  input  logic signed [23:0]      beam_i,
  input  logic signed [23:0]      beam_q,
  input  logic                    beam_ping_start,
  input  ping_desc_t              beam_desc,
  input  ping_flags_t             beam_flags,
  input  logic                    beam_ping_end,
  input  logic [BEAM_BITS-1:0]    beam_count,

  // Bin stream
  output logic                    bin_valid,
  output logic [BEAM_BITS-1:0]    bin_beam,
  output logic [12:0]             bin_index,
  output logic [15:0]             bin_value,
  output logic                    bin_ping_start,
  output ping_desc_t              bin_desc,
  output ping_flags_t             bin_flags,
  output logic                    bin_ping_end,
  output logic [BEAM_BITS-1:0]    bin_beam_count
);

  localparam int DEPTH = 9;

  // Stage valid bits and the beam, bin and phase that travel with them
  logic [6:0]           stage_valid;
  logic [BEAM_BITS-1:0] stage_beam [DEPTH];
  logic [12:0]          stage_bin [DEPTH];
  logic [1:0]           stage_phase [DEPTH];

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[5:0], beam_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_beam[0]  <= beam_index;
    stage_bin[0]   <= beam_sample[14:2];
    stage_phase[0] <= beam_sample[1:0];
    for (int s = 1; s < DEPTH; s++) begin
      stage_beam[s]  <= stage_beam[s-1];
      stage_bin[s]   <= stage_bin[s-1];
      stage_phase[s] <= stage_phase[s-1];
    end
  end

  // Take magnitudes, so each square is three 12 x 12 products. The operand
  // register holds I in the first cycle and Q in the second, so the shared
  // multipliers start at a flip-flop. Beams are at least four cycles apart,
  // so the two never meet. The multipliers register their inputs and their
  // product inside the block, because the beam engines take nearly every
  // multiplier site and one of these can be placed far from its logic.
  logic [23:0] magnitude_q;
  logic [23:0] operand;
  logic [23:0] product_high, product_middle, product_low;
  logic [47:0] square_i, square_q;
  logic [50:0] accumulated;

  always_ff @(posedge clk) begin
    if (beam_valid) begin
      operand     <= beam_i[23] ? 24'(-beam_i) : 24'(beam_i);
      magnitude_q <= beam_q[23] ? 24'(-beam_q) : 24'(beam_q);
    end else if (stage_valid[0]) begin
      operand <= magnitude_q;
    end
  end

  logic signed [35:0] full_high, full_middle, full_low;

  beam_multiply high_multiplier (
    .clk(clk), .a({6'd0, operand[23:12]}), .b({6'd0, operand[23:12]}), .product(full_high)
  );
  beam_multiply middle_multiplier (
    .clk(clk), .a({6'd0, operand[23:12]}), .b({6'd0, operand[11:0]}), .product(full_middle)
  );
  beam_multiply low_multiplier (
    .clk(clk), .a({6'd0, operand[11:0]}), .b({6'd0, operand[11:0]}), .product(full_low)
  );

  assign product_high   = full_high[23:0];
  assign product_middle = full_middle[23:0];
  assign product_low    = full_low[23:0];

  // Products of two 12-bit magnitudes fit in 24 bits
  logic unused_product_bits;
  assign unused_product_bits = ^{full_high[35:24], full_middle[35:24], full_low[35:24]};

  function automatic logic [47:0] combine(input logic [23:0] high, input logic [23:0] middle,
                                          input logic [23:0] low);
    return {high, 24'd0} + {11'd0, middle, 13'd0} + {24'd0, low};
  endfunction

  // Take the products into fabric registers before the adders. A multiplier
  // can be placed across the die from this logic, so its output route gets a
  // cycle of its own.
  logic [23:0] held_high, held_middle, held_low;

  always_ff @(posedge clk) begin
    held_high   <= product_high;
    held_middle <= product_middle;
    held_low    <= product_low;
  end

  // Add the I square to the running sum while the Q square is formed, so the
  // bin sum stays where it was and each cycle holds one adder
  logic [50:0] partial;

  always_ff @(posedge clk) begin
    if (stage_valid[3]) square_i <= combine(held_high, held_middle, held_low);
    if (stage_valid[4]) square_q <= combine(held_high, held_middle, held_low);
    if (stage_valid[4]) partial  <= ((stage_phase[4] == 0) ? 51'd0 : accumulated) + 51'(square_i);
  end

  // Accumulate four samples per beam and bin
  (* ram_style = "block" *) logic [50:0] accumulator [0:511];
  logic [50:0] accumulated_raw;
  logic [50:0] bin_sum;

  // Read three stages early and register the block RAM output. The read
  // comes four cycles before the write of the same stage, so a beam may not
  // return within five cycles; a table has 256 or 280 beams.
  always_ff @(posedge clk) begin
    accumulated_raw <= accumulator[stage_beam[2]];
    accumulated     <= accumulated_raw;
    if (stage_valid[5]) bin_sum <= partial + 51'(square_q);
    if (stage_valid[6]) accumulator[stage_beam[6]] <= bin_sum;
  end

  // Scale and saturate a complete bin
  logic [5:0]  shift_amount;
  logic        complete, scaled;
  logic [23:0] coarse;
  logic [3:0]  high_bytes;
  logic [2:0]  coarse_step, fine_step;
  logic [7:0]  fine_mask;
  logic [15:0] fine;
  logic        over_coarse, over_fine;

  // Register the shift setting beside the shifter, because the register
  // file's copy drives 52 loads from across the die. A write of the setting
  // reaches the bins one cycle later.
  always_ff @(posedge clk) begin
    shift_amount <= detect_shift;
  end

  // Shift by whole bytes and mark the nonzero bytes above the window. The
  // shift and its saturation take two cycles of at most three LUT levels,
  // because the bin sum reaches them over a long route.
  always_ff @(posedge clk) begin
    coarse      <= 24'(bin_sum >> {shift_amount[5:3], 3'd0});
    high_bytes  <= {|bin_sum[50:48], |bin_sum[47:40], |bin_sum[39:32], |bin_sum[31:24]};
    coarse_step <= shift_amount[5:3];
    fine_step   <= shift_amount[2:0];
    fine_mask   <= 8'hFF << shift_amount[2:0];
  end

  // Shift the last 0 to 7 bits and test the top byte
  always_ff @(posedge clk) begin
    fine        <= 16'(coarse >> fine_step);
    over_fine   <= |(coarse[23:16] & fine_mask);
    over_coarse <= (high_bytes >> coarse_step) != 4'd0;
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      bin_valid <= 1'b0;
      bin_beam  <= '0;
      bin_index <= '0;
      bin_value <= '0;
      complete  <= 1'b0;
      scaled    <= 1'b0;
    end else begin
      complete  <= stage_valid[6] && stage_phase[6] == 2'd3;
      scaled    <= complete;
      bin_valid <= scaled;
      bin_beam  <= stage_beam[8];
      bin_index <= stage_bin[8];
      bin_value <= (over_coarse || over_fine) ? 16'hFFFF : fine;
    end
  end

  // Ping events keep their place behind the bins
  logic [DEPTH:0]   start_delay, end_delay;
  ping_desc_t       start_desc;
  ping_flags_t      start_flags, end_flags;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      start_delay    <= '0;
      end_delay      <= '0;
      start_desc     <= '0;
      start_flags    <= '0;
      end_flags      <= '0;
      bin_ping_start <= 1'b0;
      bin_ping_end   <= 1'b0;
      bin_desc       <= '0;
      bin_flags      <= '0;
    end else begin
      start_delay <= {start_delay[DEPTH-1:0], beam_ping_start};
      end_delay   <= {end_delay[DEPTH-1:0], beam_ping_end};
      if (beam_ping_start) begin
        start_desc  <= beam_desc;
        start_flags <= beam_flags;
      end
      if (beam_ping_end) end_flags <= beam_flags;
      bin_ping_start <= start_delay[DEPTH];
      bin_ping_end   <= end_delay[DEPTH];
      if (start_delay[DEPTH]) begin
        bin_desc  <= start_desc;
        bin_flags <= start_flags;
      end
      if (end_delay[DEPTH]) bin_flags <= end_flags;
    end
  end

  // Register the beam count where it enters, because it comes from the far
  // expander and feeds the room compare of the fan writer. It changes at the
  // expander's ping start, long before that ping's first bin.
  always_ff @(posedge clk or posedge reset) begin
    if (reset) bin_beam_count <= BEAM_BITS'(256);
    else       bin_beam_count <= beam_count;
  end

  // Samples past 32,767 never reach a fan
  logic unused_sample_bit;
  assign unused_sample_bit = beam_sample[15];

endmodule
