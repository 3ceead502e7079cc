// Half-band midpoint interpolator
module halfband
  import filter_coeffs_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        bb_valid,
  input  logic [5:0]  bb_stave,
  input  logic [15:0] bb_i,
  input  logic [15:0] bb_q,
  input  logic [15:0] bb_sample,
  input  logic        bb_lead,

  output logic        half_valid,
  output logic [5:0]  half_stave,
  output logic [15:0] half_index,
  output logic [15:0] half_i,
  output logic [15:0] half_q,
  output logic        half_ready_valid,
  output logic [15:0] half_ready_sample
);

  localparam int SIDE     = 4;
  localparam int HISTORY  = 2 * SIDE;
  localparam int ACC_BITS = 38;

  localparam int ROUND_BITS = ACC_BITS - HB_SHIFT;

  function automatic logic signed [ROUND_BITS-1:0] round_shift(input logic signed [ACC_BITS-1:0] value);
    return ROUND_BITS'((value + (ACC_BITS'(1) <<< (HB_SHIFT - 1))) >>> HB_SHIFT);
  endfunction

  function automatic logic [15:0] saturate(input logic signed [ROUND_BITS-1:0] value);
    if (value > 32767) return 16'h7FFF;
    if (value < -32768) return 16'h8000;
    return value[15:0];
  endfunction

  // Keep the last eight outputs of every stave. A job never reads the slot
  // being written, so no bypass logic is built behind the block RAM.
  (* ram_style = "block", no_rw_check *) logic [31:0] history [0:64*HISTORY-1];

  // Count outputs in sequence since reset
  logic [6:0]  waiting;
  logic [15:0] newest;
  logic [15:0] expected;
  logic [15:0] bit_equal;
  logic        arrived;
  logic        in_sequence;
  logic [3:0]  seen;
  logic [3:0]  seen_next;
  logic        seen_full;
  logic [4:0]  lead_line;
  logic        job_start;

  // Compare an arriving sample bit by bit against the last one plus one and
  // count the run a cycle later, so that the sample, which comes from the
  // down-converter, lands on flip-flops through one LUT. A job starting in
  // that cycle takes the count as it will be.
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      waiting   <= '0;
      newest    <= '0;
      expected  <= 16'd1;
      bit_equal <= '0;
      arrived   <= 1'b0;
      seen      <= '0;
      lead_line <= '0;
    end else begin
      waiting <= waiting + 7'(bb_valid) - 7'(job_start);
      arrived <= bb_valid && bb_stave == 6'd0;
      if (bb_valid && bb_stave == 6'd0) begin
        newest    <= bb_sample;
        expected  <= bb_sample + 16'd1;
        bit_equal <= ~(bb_sample ^ expected);
        lead_line <= {lead_line[3:0], bb_lead};
      end
      if (arrived) seen <= seen_next;
    end
  end

  assign in_sequence = &bit_equal;
  assign seen_next   = (seen == 4'd0 || !in_sequence) ? 4'd1
                     : (seen == 4'(HISTORY))          ? seen
                     :                                  seen + 4'd1;
  assign seen_full   = (arrived ? seen_next : seen) == 4'(HISTORY);

  // An output before output 0 of its phase (bb_lead) gives zero for both of
  // its half-samples, as the model has zero before the stream. lead_line[4]
  // is the flag of output newest - 4, the centre of the job. Such a job is
  // written even before eight outputs have arrived since reset, so that the
  // first half-samples after a reset overwrite those of before it, but only
  // a job with a full history tells the beam path with half_ready.

  // Run one eight-cycle job per arrived beat, in stave order
  logic        job_active;
  logic [2:0]  job_phase;
  logic [5:0]  job_stave;
  logic [15:0] job_output;
  logic        job_live;
  logic        job_zero;
  logic        job_tell;
  logic [2:0]  read_slot;

  assign job_start = (!job_active || job_phase == 3'd7) && waiting != 7'd0;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      job_active <= 1'b0;
      job_phase  <= '0;
      job_stave  <= '0;
      job_output <= '0;
      job_live   <= 1'b0;
      job_zero   <= 1'b0;
      job_tell   <= 1'b0;
    end else if (job_start) begin
      job_active <= 1'b1;
      job_phase  <= '0;
      job_stave  <= job_active ? job_stave + 6'd1 : job_stave;
      job_output <= newest;
      job_live   <= seen_full || lead_line[4];
      job_zero   <= lead_line[4];
      job_tell   <= seen_full;
    end else if (job_active) begin
      job_phase <= job_phase + 3'd1;
      if (job_phase == 3'd7) begin
        job_active <= 1'b0;
        job_stave  <= job_stave + 6'd1;
      end
    end
  end

  // Read the pairs outermost first: n-7 with n, n-6 with n-1, and so on
  always_comb begin
    case (job_phase)
      3'd0:    read_slot = job_output[2:0] - 3'd7;
      3'd1:    read_slot = job_output[2:0];
      3'd2:    read_slot = job_output[2:0] - 3'd6;
      3'd3:    read_slot = job_output[2:0] - 3'd1;
      3'd4:    read_slot = job_output[2:0] - 3'd5;
      3'd5:    read_slot = job_output[2:0] - 3'd2;
      3'd6:    read_slot = job_output[2:0] - 3'd4;
      default: read_slot = job_output[2:0] - 3'd3;
    endcase
  end

  logic [31:0] read_data;
  logic        read_valid;
  logic [2:0]  read_phase;
  logic [5:0]  read_stave;
  logic [15:0] read_output;
  logic        read_live;
  logic        read_zero;
  logic        read_tell;

  // Register the block RAM output before the pre-adder
  logic [31:0] raw_data;
  logic        raw_valid;
  logic [2:0]  raw_phase;
  logic [5:0]  raw_stave;
  logic [15:0] raw_output;
  logic        raw_live;
  logic        raw_zero;
  logic        raw_tell;

  always_ff @(posedge clk) begin
    if (bb_valid) history[{bb_sample[2:0], bb_stave}] <= {bb_i, bb_q};
    raw_data  <= history[{read_slot, job_stave}];
    read_data <= raw_data;
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      raw_valid   <= 1'b0;
      raw_phase   <= '0;
      raw_stave   <= '0;
      raw_output  <= '0;
      raw_live    <= 1'b0;
      raw_zero    <= 1'b0;
      raw_tell    <= 1'b0;
      read_valid  <= 1'b0;
      read_phase  <= '0;
      read_stave  <= '0;
      read_output <= '0;
      read_live   <= 1'b0;
      read_zero   <= 1'b0;
      read_tell   <= 1'b0;
    end else begin
      raw_valid   <= job_active;
      raw_phase   <= job_phase;
      raw_stave   <= job_stave;
      raw_output  <= job_output;
      raw_live    <= job_live;
      raw_zero    <= job_zero;
      raw_tell    <= job_tell;
      read_valid  <= raw_valid;
      read_phase  <= raw_phase;
      read_stave  <= raw_stave;
      read_output <= raw_output;
      read_live   <= raw_live;
      read_zero   <= raw_zero;
      read_tell   <= raw_tell;
    end
  end

  // Decode the loads of the pre-add stage from the raw stage, one kept
  // register for each group of loads. Decoded from read_valid they left one
  // LUT with about 60 loads spread over the unit, some of them set and reset
  // pins of the tap registers.
  (* keep *) logic take_first, take_centre, take_pair, take_sum, take_last, take_tag;

  (* keep *)
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      take_first  <= 1'b0;
      take_centre <= 1'b0;
      take_pair   <= 1'b0;
      take_sum    <= 1'b0;
      take_last   <= 1'b0;
      take_tag    <= 1'b0;
    end else begin
      take_first  <= raw_valid && !raw_phase[0];
      take_centre <= raw_valid && raw_phase == 3'd6;
      take_pair   <= raw_valid && raw_phase[0];
      take_sum    <= raw_valid && raw_phase[0];
      take_last   <= raw_valid && raw_phase == 3'd7;
      take_tag    <= raw_valid && raw_phase == 3'd7;
    end
  end

  // Pre-add each pair
  logic signed [15:0] first_i, first_q;
  logic signed [16:0] pair_q;
  logic signed [17:0] pair_coef;
  logic               pair_valid;
  logic               pair_last;
  logic [15:0]        pair_centre_i, pair_centre_q;
  logic [15:0]        centre_i, centre_q;
  logic [5:0]         pair_stave;
  logic [15:0]        pair_output;
  logic               pair_live;
  logic               pair_zero;
  logic               pair_tell;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      pair_valid <= 1'b0;
      pair_last  <= 1'b0;
    end else begin
      pair_valid <= read_valid && read_phase[0];
      pair_last  <= read_valid && read_phase == 3'd7;
    end
  end

  always_ff @(posedge clk) begin
    if (take_first) begin
      first_i <= read_data[31:16];
      first_q <= read_data[15:0];
    end
    if (take_centre) begin
      centre_i <= read_data[31:16];
      centre_q <= read_data[15:0];
    end
    if (take_pair) begin
      pair_q    <= 17'(first_q) + 17'(signed'(read_data[15:0]));
      // Index the taps by constants, so synthesis builds no shifter
      for (int k = 0; k < 4; k++)
        if (read_phase[2:1] == 2'(k)) pair_coef <= hb_coef(3 - k);
    end
    if (take_last) begin
      pair_centre_i <= centre_i;
      pair_centre_q <= centre_q;
    end
    if (take_tag) begin
      pair_stave    <= read_stave;
      pair_output   <= read_output;
      pair_live     <= read_live;
      pair_zero     <= read_zero;
      pair_tell     <= read_tell;
    end
  end

  // Share one multiplier between I and Q of each pair
  logic               second;
  logic               second_last;
  logic               first_pair;
  logic               issue_valid, issue_q, issue_first, issue_last;
  logic               product_valid, product_q, product_first, product_last;
  logic               held_valid, held_q, held_first, held_last;
  logic signed [17:0] multiplicand;
  logic signed [35:0] product;
  logic signed [35:0] held;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      second        <= 1'b0;
      second_last   <= 1'b0;
      first_pair    <= 1'b1;
      issue_valid   <= 1'b0;
      issue_q       <= 1'b0;
      issue_first   <= 1'b0;
      issue_last    <= 1'b0;
      product_valid <= 1'b0;
      product_q     <= 1'b0;
      product_first <= 1'b0;
      product_last  <= 1'b0;
      held_valid    <= 1'b0;
      held_q        <= 1'b0;
      held_first    <= 1'b0;
      held_last     <= 1'b0;
    end else begin
      second        <= pair_valid;
      second_last   <= pair_last;
      issue_valid   <= pair_valid || second;
      issue_q       <= second;
      issue_first   <= first_pair;
      issue_last    <= second && second_last;
      if (second) first_pair <= second_last;
      product_valid <= issue_valid;
      product_q     <= issue_q;
      product_first <= issue_first;
      product_last  <= issue_last;
      held_valid    <= product_valid;
      held_q        <= product_q;
      held_first    <= product_first;
      held_last     <= product_last;
    end
  end

  // Form the I sum of a pair straight into the register that feeds the
  // multiplier, and load the Q sum in the cycle after, so no select sits in
  // front of the multiplier
  always_ff @(posedge clk) begin
    if (take_sum)                    multiplicand <= 18'(17'(first_i) + 17'(signed'(read_data[31:16])));
    else                             multiplicand <= 18'(pair_q);
  end

  ddc_multiply multiplier (.clk, .a(multiplicand), .b(pair_coef), .product(product));

  // Hold the product in the fabric before the accumulators, because the
  // multiplier may be placed far from them
  always_ff @(posedge clk) held <= product;

  // Accumulate the four pairs
  logic signed [ACC_BITS-1:0] acc_i, acc_q;
  logic                       acc_done;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) acc_done <= 1'b0;
    else       acc_done <= held_valid && held_last;
  end

  always_ff @(posedge clk) begin
    if (held_valid && !held_q)
      acc_i <= held_first ? ACC_BITS'(held) : acc_i + ACC_BITS'(held);
    if (held_valid && held_q)
      acc_q <= held_first ? ACC_BITS'(held) : acc_q + ACC_BITS'(held);
  end

  // Emit the output and then its midpoint, which is rounded in the first
  // of the two cycles and saturated in the second
  logic                         emit_second;
  logic                         emit_ready;
  logic                         emit_tell;
  logic signed [ROUND_BITS-1:0] mid_i, mid_q;
  logic [15:0] emit_output;
  logic [5:0]  emit_stave;
  logic [15:0] pair_centre_index;

  assign pair_centre_index = pair_output - 16'(SIDE);

  // The midpoint of a lead output is cleared rather than selected, so the
  // zero costs no logic level after the rounding adder
  always_ff @(posedge clk) begin
    if (acc_done && pair_live) begin
      mid_i <= pair_zero ? '0 : round_shift(acc_i);
      mid_q <= pair_zero ? '0 : round_shift(acc_q);
    end
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      half_valid        <= 1'b0;
      half_stave        <= '0;
      half_index        <= '0;
      half_i            <= '0;
      half_q            <= '0;
      half_ready_valid  <= 1'b0;
      half_ready_sample <= '0;
      emit_second       <= 1'b0;
      emit_ready        <= 1'b0;
      emit_tell         <= 1'b0;
      emit_output       <= '0;
      emit_stave        <= '0;
    end else begin
      half_valid       <= 1'b0;
      half_ready_valid <= 1'b0;
      emit_second      <= 1'b0;
      emit_ready       <= 1'b0;
      if (acc_done && pair_live) begin
        half_valid  <= 1'b1;
        half_stave  <= pair_stave;
        half_index  <= {pair_centre_index[14:0], 1'b0};
        half_i      <= pair_centre_i;
        half_q      <= pair_centre_q;
        emit_tell   <= pair_tell;
        emit_output <= pair_centre_index;
        emit_stave  <= pair_stave;
        emit_second <= 1'b1;
      end
      if (emit_second) begin
        half_valid <= 1'b1;
        half_index <= {emit_output[14:0], 1'b1};
        half_i     <= saturate(mid_i);
        half_q     <= saturate(mid_q);
        emit_ready <= emit_tell && emit_stave == 6'd63;
      end
      if (emit_ready) begin
        half_ready_valid  <= 1'b1;
        half_ready_sample <= emit_output;
      end
    end
  end

endmodule
