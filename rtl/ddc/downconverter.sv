// Stave down-converter
module downconverter
  import sonar_pkg::*;
  import filter_coeffs_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        stave_valid,
  input  logic [5:0]  stave_index,
  input  logic [15:0] stave_sample,
  input  logic        stave_mark,
  input  logic [3:0]  stave_ping,
  input  logic        stave_error,
  input  logic        lanes_aligned,

  output logic        bb_valid,
  output logic [5:0]  bb_stave,
  output logic [15:0] bb_i,
  output logic [15:0] bb_q,
  output logic [15:0] bb_sample,
  output logic        bb_lead,

  output logic        mark_valid,
  output logic [3:0]  mark_ping,
  output logic [15:0] mark_sample,
  output logic        mark_rephase,
  output logic        overrun
);

  localparam int STAGES     = 12;
  localparam int SLOT       = 17;
  localparam int STEPS      = STAVES * SLOT;
  localparam int BANKS      = 3;
  localparam int CHAIN_BITS = 38;
  localparam int ACC_BITS   = 42;
  localparam int LEAD       = 6;
  localparam int LATENCY    = STAGES + 5;

  typedef struct packed {
    logic       active;
    logic [5:0] stave;
    logic [4:0] cycle;
    logic [3:0] block;
    logic [1:0] bank;
  } step_t;

  // Negating a tap of -2^17 would not fit the multiplier
  function automatic bit coef_range_ok();
    for (int k = 0; k < DDC_TAPS; k++) if (ddc_coef(k) == -18'sd131072) return 1'b0;
    return 1'b1;
  endfunction

  if (DDC_TAPS != 193 || !coef_range_ok()) begin : g_bad_coefficients
    $error("downconverter needs 193 taps, none of them -2^17");
  end

  // Tap of stage p in slot cycle c, with the mixing sign folded in. Cycle 0
  // carries tap 192 on the last stage only, cycles 1 to 16 read block
  // samples 0 to 15, which are taps 16p+15 down to 16p.
  function automatic logic signed [17:0] stage_coef(input int p, input logic [4:0] c);
    logic [3:0] i;
    logic [7:0] k;
    if (c == 0) return (p == STAGES - 1) ? ddc_coef(192) : 18'sd0;
    i = 4'(c - 5'd1);
    k = 8'(16 * p + 15) - 8'(i);
    return (i[1] == 1'b0) ? -ddc_coef(int'(k)) : ddc_coef(int'(k));
  endfunction

  // Keep the taps of cycle c in bits 18c+17:18c, because Icarus takes no
  // array parameter
  typedef logic [SLOT*18-1:0] coef_table_t;

  function automatic coef_table_t stage_table(input int p);
    coef_table_t table_out;
    for (int c = 0; c < SLOT; c++) table_out[18*c +: 18] = stage_coef(p, 5'(c));
    return table_out;
  endfunction

  // Use a sample only if it is not before the phase mark
  function automatic logic stage_live(input int p, input logic [4:0] c, input logic [3:0] block);
    if (c == 0) return (p == STAGES - 1) && (block >= 4'(STAGES));
    return (block > 4'(p)) || (block == 4'(p) && c == 5'd16);
  endfunction

  function automatic logic signed [ACC_BITS-1:0] round_shift(input logic signed [ACC_BITS-1:0] value);
    return (value + (ACC_BITS'(1) <<< (DDC_SHIFT - 1))) >>> DDC_SHIFT;
  endfunction

  function automatic logic [15:0] saturate(input logic signed [ACC_BITS-1:0] value);
    if (value > 32767) return 16'h7FFF;
    if (value < -32768) return 16'h8000;
    return value[15:0];
  endfunction

  // Register the stave stream
  logic        in_valid;
  logic [5:0]  in_index;
  logic [15:0] in_sample;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      in_valid  <= 1'b0;
      in_index  <= '0;
      in_sample <= '0;
    end else begin
      in_valid  <= stave_valid;
      in_index  <= stave_index;
      in_sample <= stave_sample;
    end
  end

  // Track the input phase from the ping mark
  logic       phase_set;
  logic [3:0] phase;
  logic       frame_store;
  logic [3:0] frame_slot;
  logic       frame_mark;
  logic       frame_fresh;
  logic       frame_rephase;
  logic [3:0] frame_ping;
  logic [3:0] blocks_since_set;
  logic       frame_start;

  assign frame_start = stave_valid && stave_index == 6'd0;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      phase_set     <= 1'b0;
      phase         <= '0;
      frame_store   <= 1'b0;
      frame_slot    <= '0;
      frame_mark    <= 1'b0;
      frame_fresh   <= 1'b0;
      frame_rephase <= 1'b0;
      frame_ping    <= '0;
    end else if (!lanes_aligned) begin
      phase_set   <= 1'b0;
      frame_store <= 1'b0;
    end else if (frame_start) begin
      frame_mark    <= stave_mark;
      frame_ping    <= stave_ping;
      frame_fresh   <= stave_mark && (!phase_set || phase != 4'd0);
      frame_rephase <= stave_mark && phase_set && phase != 4'd0;
      if (stave_mark) begin
        phase_set   <= 1'b1;
        phase       <= 4'd1;
        frame_store <= 1'b1;
        frame_slot  <= 4'd15;
      end else begin
        phase       <= phase + 4'd1;
        frame_store <= phase_set;
        frame_slot  <= phase - 4'd1;
      end
    end
  end

  // Close a block on its last sample and queue it
  logic [1:0] write_bank;
  logic [1:0] read_bank;
  logic [1:0] pending;
  logic       block_close;
  logic       period_start;
  logic       busy;
  logic [3:0] bank_block   [BANKS];
  logic       bank_mark    [BANKS];
  logic       bank_rephase [BANKS];
  logic [3:0] bank_ping    [BANKS];

  assign block_close = in_valid && in_index == 6'd63 && frame_store && frame_slot == 4'd15;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      write_bank       <= '0;
      blocks_since_set <= '0;
      overrun          <= 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        bank_block[b]   <= '0;
        bank_mark[b]    <= 1'b0;
        bank_rephase[b] <= 1'b0;
        bank_ping[b]    <= '0;
      end
    end else if (block_close) begin
      bank_block[write_bank]   <= frame_fresh ? 4'd0 : blocks_since_set;
      bank_mark[write_bank]    <= frame_mark;
      bank_rephase[write_bank] <= frame_rephase;
      bank_ping[write_bank]    <= frame_ping;
      blocks_since_set <= frame_fresh ? 4'd1 :
                          (blocks_since_set == 4'd15) ? 4'd15 : blocks_since_set + 4'd1;
      write_bank <= (write_bank == 2'(BANKS - 1)) ? 2'd0 : write_bank + 2'd1;
      if (32'(pending) + 32'(busy && !period_start) + 1 > BANKS - 1) overrun <= 1'b1;
    end
  end

  // Start one filter period per closed block
  logic [10:0] step;
  logic [5:0]  step_stave;
  logic [4:0]  step_cycle;
  logic [3:0]  run_block;
  logic [1:0]  run_bank;
  logic [15:0] output_count;

  assign period_start = (!busy || step == 11'(STEPS - 1)) && pending != 2'd0;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      pending      <= '0;
      read_bank    <= '0;
      busy         <= 1'b0;
      step         <= '0;
      step_stave   <= '0;
      step_cycle   <= '0;
      run_block    <= '0;
      run_bank     <= '0;
      output_count <= '0;
      mark_valid   <= 1'b0;
      mark_ping    <= '0;
      mark_sample  <= '0;
      mark_rephase <= 1'b0;
    end else begin
      pending    <= pending + 2'(block_close) - 2'(period_start);
      mark_valid <= 1'b0;

      if (period_start) begin
        busy         <= 1'b1;
        step         <= '0;
        step_stave   <= '0;
        step_cycle   <= '0;
        run_block    <= bank_block[read_bank];
        run_bank     <= read_bank;
        read_bank    <= (read_bank == 2'(BANKS - 1)) ? 2'd0 : read_bank + 2'd1;
        output_count <= output_count + 16'd1;
        mark_valid   <= bank_mark[read_bank];
        mark_ping    <= bank_ping[read_bank];
        mark_rephase <= bank_rephase[read_bank];
        mark_sample  <= output_count + 16'(LEAD);
      end else if (busy) begin
        if (step == 11'(STEPS - 1)) busy <= 1'b0;
        step <= step + 11'd1;
        if (step_cycle == 5'(SLOT - 1)) begin
          step_cycle <= '0;
          step_stave <= step_stave + 6'd1;
        end else begin
          step_cycle <= step_cycle + 5'd1;
        end
      end
    end
  end

  // Delay the step control down the stages. The array is packed, because
  // Icarus cannot select a field of an unpacked array element.
  step_t [LATENCY+1:0] control;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      for (int d = 0; d < LATENCY + 2; d++) control[d] <= '0;
    end else begin
      control[0].active <= busy;
      control[0].stave  <= step_stave;
      control[0].cycle  <= step_cycle;
      control[0].block  <= run_block;
      control[0].bank   <= run_bank;
      for (int d = 1; d < LATENCY + 2; d++) control[d] <= control[d-1];
    end
  end

  // Fill the input banks from the stream and read them in stage 0. Every
  // block RAM output is registered before any logic, to keep its slow
  // clock-to-out off the fabric paths. No read whose data is used meets a
  // write of the same address (the testbench counts such collisions), so
  // no_rw_check keeps synthesis from building bypass logic behind the RAMs.
  logic [15:0] stage_data   [STAGES];
  logic [9:0]  read_address [STAGES];
  logic [15:0] bank_data    [BANKS];
  logic [1:0]  data_bank;

  // Address the block of each stage, the first and the last stage a cycle
  // early. Stage 0 takes its address from the step counters, which hold the
  // next control word.
  assign read_address[0] = {step_stave, step_cycle[3:0] - 4'd1};

  for (genvar p = 1; p < STAGES; p++) begin : g_read
    localparam int STEP = (p == STAGES - 1) ? p - 1 : p;
    assign read_address[p] = {control[STEP].stave, control[STEP].cycle[3:0] - 4'd1};
  end

  // Start every delay line RAM at zero in simulation, as the device clears
  // its RAMs at configuration. The first outputs after the stream starts
  // read taps that were never written, which are zero in hardware and in
  // the model. Synthesis keeps the default INITVAL.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    (* ram_style = "block", no_rw_check *) logic [15:0] memory [0:1023];
    logic [15:0] raw;

`ifndef SYNTHESIS
    initial for (int word = 0; word < 1024; word++) memory[word] = '0;
`endif

    always_ff @(posedge clk) begin
      if (in_valid && frame_store && write_bank == 2'(b)) memory[{in_index, frame_slot}] <= in_sample;
      raw          <= memory[read_address[0]];
      bank_data[b] <= raw;
    end
  end

  // Select the bank into a register, so the multiplier input comes
  // straight from a flip-flop
  always_ff @(posedge clk) begin
    data_bank     <= control[0].bank;
    stage_data[0] <= bank_data[data_bank];
  end

  // Stage p reads its block and hands it on to stage p+1
  logic [15:0] forward_data    [STAGES];
  logic [9:0]  forward_address [STAGES];
  logic        forward_write   [STAGES];

  for (genvar p = 0; p < STAGES; p++) begin : g_stage
    always_ff @(posedge clk or posedge reset) begin
      if (reset) begin
        forward_write[p]   <= 1'b0;
        forward_address[p] <= '0;
        forward_data[p]    <= '0;
      end else begin
        forward_write[p]   <= control[p+2].active && control[p+2].cycle != 5'd0;
        forward_address[p] <= {control[p+2].stave, control[p+2].cycle[3:0] - 4'd1};
        forward_data[p]    <= stage_data[p];
      end
    end

    if (p > 0 && p < STAGES - 1) begin : g_ram
      (* ram_style = "block", no_rw_check *) logic [15:0] memory [0:1023];
      logic [15:0] raw;

`ifndef SYNTHESIS
      initial for (int word = 0; word < 1024; word++) memory[word] = '0;
`endif

      always_ff @(posedge clk) begin
        if (forward_write[p-1]) memory[forward_address[p-1]] <= forward_data[p-1];
        raw           <= memory[read_address[p]];
        stage_data[p] <= raw;
      end
    end

    // Last stage also keeps the newest sample of each stave for tap 192.
    // Read its block a cycle early and register it once more, so the tap
    // 192 select works on a flip-flop instead of the block RAM output. The
    // write of the same address still follows the read, by three cycles.
    if (p == STAGES - 1) begin : g_last
      (* ram_style = "block", no_rw_check *) logic [15:0] memory [0:1023];
      (* ram_style = "distributed" *) logic [15:0] oldest [0:63];
      logic [15:0] oldest_raw;
      logic [15:0] early;
      logic [15:0] raw;

`ifndef SYNTHESIS
      initial begin
        for (int word = 0; word < 1024; word++) memory[word] = '0;
        for (int stave = 0; stave < 64; stave++) oldest[stave] = '0;
      end
`endif

      always_ff @(posedge clk) begin
        if (forward_write[p-1]) memory[forward_address[p-1]] <= forward_data[p-1];
        early <= memory[read_address[p]];
        raw   <= early;
      end
      always_ff @(posedge clk) begin
        if (forward_write[p] && forward_address[p][3:0] == 4'd15)
          oldest[forward_address[p][9:4]] <= forward_data[p];
        oldest_raw <= oldest[control[p].stave];
      end
      always_ff @(posedge clk) stage_data[p] <= (control[p+1].cycle == 5'd0) ? oldest_raw : raw;
    end
  end

  // Multiply and add down the chain, one cycle of skew per stage
  logic signed [17:0]          sample  [STAGES];
  logic signed [17:0]          coef    [STAGES];
  logic signed [35:0]          product [STAGES];
  logic signed [35:0]          held    [STAGES];
  logic signed [CHAIN_BITS-1:0] chain  [STAGES];

  for (genvar p = 0; p < STAGES; p++) begin : g_mac
    localparam coef_table_t TAPS = stage_table(p);

    // Pick the tap two cycles ahead and pass it through a second register,
    // so the selection stays beside the control word and the register at
    // the multiplier input is reached by one hop. A zero tap stands in for
    // a sample that is not live, so the sample goes to the multiplier
    // without a gate. Each cycle selects its tap by a constant index, so
    // synthesis builds a small table and no shifter.
    logic signed [17:0] tap;

    always_ff @(posedge clk) begin
      tap <= 18'sd0;
      if (control[p].active && stage_live(p, control[p].cycle, control[p].block))
        for (int c = 0; c < SLOT; c++)
          if (control[p].cycle == 5'(c)) tap <= TAPS[18*c +: 18];
      coef[p] <= tap;
    end

    assign sample[p] = 18'(signed'(stage_data[p]));

    ddc_multiply multiplier (.clk, .a(sample[p]), .b(coef[p]), .product(product[p]));

    // Hold the product in the fabric before the add, because the multiplier
    // may be placed far from the chain
    always_ff @(posedge clk) begin
      held[p] <= product[p];
      if (p == 0) chain[p] <= CHAIN_BITS'(held[p]);
      else        chain[p] <= chain[p-1] + CHAIN_BITS'(held[p]);
    end
  end

  // Accumulate I on even slot cycles and Q on odd ones
  logic signed [ACC_BITS-1:0] acc_i;
  logic signed [ACC_BITS-1:0] acc_q;

  always_ff @(posedge clk) begin
    if (control[LATENCY].active) begin
      if (!control[LATENCY].cycle[0])
        acc_i <= (control[LATENCY].cycle == 5'd0) ? ACC_BITS'(chain[STAGES-1]) : acc_i + ACC_BITS'(chain[STAGES-1]);
      else
        acc_q <= (control[LATENCY].cycle == 5'd1) ? ACC_BITS'(chain[STAGES-1]) : acc_q + ACC_BITS'(chain[STAGES-1]);
    end
  end

  // Round, then saturate and emit, zero before output 0 of a fresh phase
  logic                       round_valid;
  logic [5:0]                 round_stave;
  logic                       round_zero;
  logic signed [ACC_BITS-1:0] round_i;
  logic signed [ACC_BITS-1:0] round_q;
  logic [15:0]                emit_count;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      round_valid <= 1'b0;
      round_stave <= '0;
      round_zero  <= 1'b0;
      round_i     <= '0;
      round_q     <= '0;
      bb_valid    <= 1'b0;
      bb_stave    <= '0;
      bb_i        <= '0;
      bb_q        <= '0;
      bb_sample   <= '0;
      bb_lead     <= 1'b0;
      emit_count  <= '0;
    end else begin
      round_valid <= control[LATENCY+1].active && control[LATENCY+1].cycle == 5'(SLOT - 1);
      round_stave <= control[LATENCY+1].stave;
      round_zero  <= control[LATENCY+1].block < 4'(LEAD);
      round_i     <= round_shift(acc_i);
      round_q     <= round_shift(acc_q);

      bb_valid <= round_valid;
      if (round_valid) begin
        bb_stave  <= round_stave;
        bb_i      <= round_zero ? 16'd0 : saturate(round_i);
        bb_q      <= round_zero ? 16'd0 : saturate(round_q);
        bb_sample <= emit_count;
        bb_lead   <= round_zero;
        if (round_stave == 6'd63) emit_count <= emit_count + 16'd1;
      end
    end
  end

  // Bad frames arrive already zeroed
  logic unused;
  assign unused = stave_error;

endmodule
