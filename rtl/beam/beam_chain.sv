// Beam engine chain
module beam_chain
  import sonar_pkg::*;
  import beam_pkg::*;
(
  input  logic                            clk,
  input  logic [ENGINE_GROUPS-1:0]         reset,
  input  control_t                        control,
  input  half_write_t                     half_write,
  input  load_write_t                     load_write,
  output logic signed [BEAM_SUM_BITS-1:0] sum_i,
  output logic signed [BEAM_SUM_BITS-1:0] sum_q,
  output logic [3:0]                      fault_by_serial,
  output logic                            load_collision
);

  control_t                        control_link [0:ENGINES];
  logic signed [BEAM_SUM_BITS-1:0] sum_i_link [0:ENGINES];
  logic signed [BEAM_SUM_BITS-1:0] sum_q_link [0:ENGINES];
  logic [ENGINES-1:0]              fault;
  logic [1:0]                      fault_serial [0:ENGINES-1];
  logic [ENGINES-1:0]              collision;

  // Copy the broadcast write buses once for each group of four engines,
  // placed near the group. The copies are equal, so they are kept, or
  // synthesis merges them back into one register with sixteen loads
  half_write_t half_group [0:ENGINE_GROUPS-1];
  load_write_t load_group [0:ENGINE_GROUPS-1];
  logic [1:0]  half_mine [0:ENGINES-1];
  logic [1:0]  load_mine [0:ENGINES-1];

  for (genvar group = 0; group < ENGINE_GROUPS; group++) begin : groups
    (* keep *) half_write_t half_copy;
    (* keep *) load_write_t load_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      if (reset[group]) begin
        half_copy <= '0;
        load_copy <= '0;
      end else begin
        half_copy <= half_write;
        load_copy <= load_write;
      end
    end

    assign half_group[group] = half_copy;
    assign load_group[group] = load_copy;

    // Decode the owner of each write in the copy stage, so that every
    // engine's write enables leave a flip-flop and not a compare. Each
    // enable is held twice to share its forty clock enables between two
    // drivers, and the equal pair is kept apart in synthesis.
    for (genvar member = 0; member < 4; member++) begin : members
      localparam logic [3:0] ENGINE = 4'(group * 4 + member);

      for (genvar copy = 0; copy < 2; copy++) begin : copies
        (* keep *) logic half_mine_copy, load_mine_copy;

        (* keep *)
        always_ff @(posedge clk) begin
          if (reset[group]) begin
            half_mine_copy <= 1'b0;
            load_mine_copy <= 1'b0;
          end else begin
            half_mine_copy <= half_write.valid && half_write.stave[5:2] == ENGINE;
            load_mine_copy <= load_write.valid && load_write.engine == ENGINE;
          end
        end

        assign half_mine[group * 4 + member][copy] = half_mine_copy;
        assign load_mine[group * 4 + member][copy] = load_mine_copy;
      end
    end
  end

  assign control_link[0] = control;
  assign sum_i_link[0]   = '0;
  assign sum_q_link[0]   = '0;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : engines
    beam_engine #(.INDEX(engine)) unit (
      .clk            (clk),
      .reset          (reset[engine / 4]),
      .control_in     (control_link[engine]),
      .control_out    (control_link[engine + 1]),
      .sum_i_in       (sum_i_link[engine]),
      .sum_q_in       (sum_q_link[engine]),
      .sum_i_out      (sum_i_link[engine + 1]),
      .sum_q_out      (sum_q_link[engine + 1]),
      .half_in        (half_group[engine / 4]),
      .load_in        (load_group[engine / 4]),
      .half_mine      (half_mine[engine]),
      .load_mine      (load_mine[engine]),
      .fault          (fault[engine]),
      .fault_serial   (fault_serial[engine]),
      .load_collision (collision[engine])
    );
  end

  assign sum_i = sum_i_link[ENGINES];
  assign sum_q = sum_q_link[ENGINES];

  // Collect faults by ping serial
  logic [3:0] fault_collect;

  always_comb begin
    fault_collect = '0;
    for (int engine = 0; engine < ENGINES; engine++)
      if (fault[engine]) fault_collect[fault_serial[engine]] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset[0]) begin
      fault_by_serial <= '0;
      load_collision  <= 1'b0;
    end else begin
      fault_by_serial <= fault_collect;
      load_collision  <= |collision;
    end
  end

endmodule
