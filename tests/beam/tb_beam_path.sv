// Beam path testbench
`timescale 1ps/1ps
module tb_beam_path;
  import sonar_pkg::*;

  localparam int HALF_WORDS    = 1 << 20;
  localparam int SDRAM_WORDS   = 4 * 32'h40000;
  localparam int BEAM_WORDS    = 1 << 20;
  localparam int MAX_EVENTS    = 64;
  localparam int START_CYCLE   = 200;

  // Clocks and resets
  logic core_clk = 1'b0, sdram_clk = 1'b0;
  logic core_reset = 1'b1, sdram_reset = 1'b1;
  logic [BEAM_CORE_RESETS-1:0] core_resets;

  assign core_resets = {BEAM_CORE_RESETS{core_reset}};
  int   cycle = 0;

  always #4167 core_clk = ~core_clk;
  always #5000 sdram_clk = ~sdram_clk;

  always @(posedge core_clk) cycle <= cycle + 1;

  // Case files
  string       case_dir;
  logic [31:0] half_memory  [0:HALF_WORDS-1];
  logic [31:0] sdram_memory [0:SDRAM_WORDS-1];
  logic [47:0] beam_memory  [0:BEAM_WORDS-1];

  int outputs;
  int select_count = 0, commit_count = 0, stall_count = 0, ping_count = 0, expect_count = 0;
  int select_cycle [MAX_EVENTS], select_slot [MAX_EVENTS];
  int commit_cycle [MAX_EVENTS], commit_slot [MAX_EVENTS];
  int stall_first  [MAX_EVENTS], stall_last  [MAX_EVENTS];
  int ping_start   [MAX_EVENTS], ping_number [MAX_EVENTS], ping_samples [MAX_EVENTS];
  int lost_first = -1, lost_last = -1, reset_first = -1, reset_last = -1;
  bit reset_streaming = 1'b0;
  int lost_count = 0, gap_count = 0;
  int lost_start [MAX_EVENTS], lost_end [MAX_EVENTS];
  int gap_output [MAX_EVENTS], gap_cycles [MAX_EVENTS];
  int expect_number [MAX_EVENTS], expect_kind [MAX_EVENTS], expect_slot [MAX_EVENTS];
  int expect_beams  [MAX_EVENTS], expect_table [MAX_EVENTS], expect_offset [MAX_EVENTS];

  int passed = 0, failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
      $display("PASS %s", message);
    end else begin
      failed++;
      $display("FAIL %s", message);
    end
  endtask

  initial begin
    int    file, fields, a, b, c;
    string kind;
    if (!$value$plusargs("case=%s", case_dir)) $fatal(1, "no +case= given");
    $readmemh({case_dir, "/half.hex"}, half_memory);
    $readmemh({case_dir, "/sdram.hex"}, sdram_memory);
    $readmemh({case_dir, "/beams.hex"}, beam_memory);

    file = $fopen({case_dir, "/events.txt"}, "r");
    if (file == 0) $fatal(1, "cannot open events");
    fields = $fscanf(file, "%s %d\n", kind, outputs);
    while (!$feof(file)) begin
      fields = $fscanf(file, "%s", kind);
      if (kind == "select") begin
        fields = $fscanf(file, "%d %d\n", a, b);
        select_cycle[select_count] = a; select_slot[select_count] = b; select_count++;
      end else if (kind == "commit") begin
        fields = $fscanf(file, "%d %d\n", a, b);
        commit_cycle[commit_count] = a; commit_slot[commit_count] = b; commit_count++;
      end else if (kind == "stall") begin
        fields = $fscanf(file, "%d %d\n", a, b);
        stall_first[stall_count] = a; stall_last[stall_count] = b; stall_count++;
      end else if (kind == "linklost") begin
        fields = $fscanf(file, "%d %d\n", a, b);
        lost_start[lost_count] = a; lost_end[lost_count] = b; lost_count++;
        if (lost_first < 0) begin
          lost_first = a;
          lost_last  = b;
        end
      end else if (kind == "corereset" || kind == "corereset_streaming") begin
        fields = $fscanf(file, "%d %d\n", reset_first, reset_last);
        reset_streaming = kind == "corereset_streaming";
      end else if (kind == "gap") begin
        fields = $fscanf(file, "%d %d\n", a, b);
        gap_output[gap_count] = a; gap_cycles[gap_count] = b; gap_count++;
      end else if (kind == "ping") begin
        fields = $fscanf(file, "%d %d %d\n", a, b, c);
        ping_start[ping_count] = a; ping_number[ping_count] = b; ping_samples[ping_count] = c;
        ping_count++;
      end else begin
        fields = $fscanf(file, "%d %d %d\n", a, b, c);
        break;
      end
    end
    $fclose(file);

    file = $fopen({case_dir, "/expect.txt"}, "r");
    if (file == 0) $fatal(1, "cannot open expectations");
    forever begin
      int number, kind_code, slot, beams, table_id, offset;
      fields = $fscanf(file, "%d %d %d %d %d %d\n", number, kind_code, slot, beams, table_id, offset);
      if (fields != 6 || number < 0) break;
      expect_number[expect_count] = number; expect_kind[expect_count] = kind_code;
      expect_slot[expect_count] = slot; expect_beams[expect_count] = beams;
      expect_table[expect_count] = table_id; expect_offset[expect_count] = offset;
      expect_count++;
    end
    $fclose(file);
    $display("case %s: %0d outputs, %0d pings, %0d selects, %0d stalls",
             case_dir, outputs, ping_count, select_count, stall_count);
  end

  // Device under test
  logic        ping_valid = 1'b0, ping_error = 1'b0, link_error_pulse = 1'b0, link_lost = 1'b0;
  ping_desc_t  ping_desc = '0;
  logic [15:0] ping_sample = '0;
  logic        run = 1'b1, sequencer_pinging = 1'b0, run_hold;
  logic        half_valid = 1'b0, half_ready_valid = 1'b0;
  logic [5:0]  half_stave = '0;
  logic [15:0] half_index = '0, half_i = '0, half_q = '0, half_ready_sample = '0;
  logic        beam_valid, beam_ping_start, beam_ping_end;
  logic [8:0]  beam_index, beam_count;
  logic [15:0] beam_sample;
  logic [23:0] beam_i, beam_q;
  ping_desc_t  beam_desc;
  ping_flags_t beam_flags;
  logic [31:0] beam_table_id;
  logic [1:0]  beam_slot;
  logic        slot_write_valid = 1'b0, slot_select_valid = 1'b0, slot_commit_valid = 1'b0;
  logic        check_done_valid = 1'b0, check_pass = 1'b0;
  logic [1:0]  slot_write = '0, slot_select = '0, slot_commit = '0, check_slot = '0;
  logic [3:0]  check_reason = '0;
  logic [15:0] slot_state, slot_error, slot_select_status;
  logic [3:0]  slot_write_allowed;
  logic        slot_select_done, slot_select_refused;
  logic        underflow_event, not_loaded_event;
  logic        req_valid, req_ready, req_write, wr_valid, wr_ready, rd_valid;
  logic [23:0] req_address;
  logic [8:0]  req_length;
  logic [31:0] wr_data, rd_data;
  logic [3:0]  wr_mask;

  beam_path dut (.*);

  assign wr_ready = 1'b0;

  // Resets
  initial begin
    repeat (20) @(posedge core_clk);
    core_reset <= 1'b0;
    @(posedge sdram_clk);
    sdram_reset <= 1'b0;
  end

  // Lost link and core reset windows. The reset is low from cycle
  // reset_last on, the cycle in which a commit event of that cycle is
  // offered, so the commit is the access in the first cycle after it. Its
  // check result follows a cycle later, and each takes effect in the slot
  // states four cycles after it arrives
  int flushes_in_loss = 0;
  bit reset_commit_seen = 1'b0;

  always @(posedge core_clk) begin
    if (lost_count > 0) begin
      automatic bit lost = 1'b0;
      for (int index = 0; index < lost_count; index++)
        if (cycle >= lost_start[index] && cycle < lost_end[index]) lost = 1'b1;
      link_lost <= lost;
    end
    if (reset_first >= 0 && cycle >= reset_first - 1 && cycle < reset_last - 1) core_reset <= 1'b1;
    if (reset_first >= 0 && cycle == reset_last - 1) core_reset <= 1'b0;
    if (lost_first >= 0 && cycle >= lost_first && cycle < lost_last + 2000 && dut.flush) flushes_in_loss++;
    // Show the reader just ahead of the core reset, which empties both FIFOs at once
    if (reset_first >= 0 && cycle == reset_first - 2)
      $display("cycle %0d: before the core reset, reader state %0d, %0d words in flight, %0d records and %0d words queued",
               cycle, dut.reader.state, dut.reader.outstanding, dut.record_write_level, dut.init_write_level);
    if (reset_first >= 0 && cycle == reset_first - 2 && reset_streaming)
      check(dut.reader.state == 2 && dut.reader.outstanding > 0 && dut.record_write_level > 0,
            "core reset meets the reader streaming records with reads in flight");
    if (reset_first >= 0 && cycle == reset_last + 5)
      reset_commit_seen = slot_state[3:0] == 4'd2 && dut.stream_control.commit_wait == 4'd0;
  end

  // Slot commands: commit and pass the check, then select
  initial begin
    int next_commit = 0, next_select = 0;
    forever begin
      @(posedge core_clk);
      slot_commit_valid <= 1'b0;
      slot_select_valid <= 1'b0;
      check_done_valid  <= 1'b0;
      if (next_commit < commit_count && cycle >= commit_cycle[next_commit]) begin
        slot_commit_valid <= 1'b1;
        slot_commit       <= 2'(commit_slot[next_commit]);
        @(posedge core_clk);
        slot_commit_valid <= 1'b0;
        check_done_valid  <= 1'b1;
        check_slot        <= 2'(commit_slot[next_commit]);
        check_pass        <= 1'b1;
        next_commit++;
      end else if (next_select < select_count && cycle >= select_cycle[next_select]) begin
        slot_select_valid <= 1'b1;
        slot_select       <= 2'(select_slot[next_select]);
        $display("cycle %0d: select slot %0d", cycle, select_slot[next_select]);
        next_select++;
      end
    end
  end

  // Half-sample stream: both half-samples of every stave, then the ready
  // pulse; output j starts near START_CYCLE + 1200 j, with a little jitter.
  // Each gap holds the stream before its output and delays every later one,
  // and the output numbers go on without a jump, as the down-converter's do
  // across a link loss.
  initial begin
    int next_ping = 0;
    int delay = 0;
    @(negedge core_reset);
    while (cycle < START_CYCLE) @(posedge core_clk);
    for (int j = 0; j < outputs; j++) begin
      automatic int target;
      for (int index = 0; index < gap_count; index++) begin
        if (j == gap_output[index]) begin
          delay += gap_cycles[index];
          $display("cycle %0d: stream held for %0d cycles before output %0d", cycle, gap_cycles[index], j);
        end
      end
      target = START_CYCLE + 1200 * j + delay + $urandom_range(0, 3);
      while (cycle < target) @(posedge core_clk);
      if (next_ping < ping_count && ping_start[next_ping] == j) begin
        ping_valid             <= 1'b1;
        ping_sample            <= 16'(j);
        ping_desc              <= '0;
        ping_desc.ping_number  <= 16'(ping_number[next_ping]);
        ping_desc.samples      <= 16'(ping_samples[next_ping]);
        next_ping++;
        @(posedge core_clk);
        ping_valid <= 1'b0;
      end
      for (int stave = 0; stave < 64; stave++) begin
        for (int half = 0; half < 2; half++) begin
          automatic int m = 2 * j + half;
          half_valid <= 1'b1;
          half_stave <= 6'(stave);
          half_index <= 16'(m);
          half_i     <= half_memory[m * 64 + stave][31:16];
          half_q     <= half_memory[m * 64 + stave][15:0];
          @(posedge core_clk);
        end
      end
      half_valid        <= 1'b0;
      half_ready_valid  <= 1'b1;
      half_ready_sample <= 16'(j);
      @(posedge core_clk);
      half_ready_valid  <= 1'b0;
    end
    repeat (3000) @(posedge core_clk);
    finish_run();
  end

  // SDRAM client responder with random stalls
  int   queue_address [$];
  int   queue_length  [$];
  int   head_wait = 0;
  bit   stalled;

  always_comb begin
    stalled = 1'b0;
    for (int index = 0; index < stall_count; index++)
      if (cycle >= stall_first[index] && cycle < stall_last[index]) stalled = 1'b1;
  end

  // The responder works on the falling edge, so that it and the reader
  // agree on every handshake at the rising edge that follows
  initial begin
    req_ready = 1'b0;
    rd_valid  = 1'b0;
    rd_data   = '0;
    forever begin
      @(negedge sdram_clk);
      req_ready = !stalled && queue_address.size() < 2 && $urandom_range(0, 9) < 7;
      if (req_valid && req_ready) begin
        queue_address.push_back(int'(req_address));
        queue_length.push_back(int'(req_length));
        if (trace) $display("request %h %0d at cycle %0d", req_address, req_length, cycle);
        if (req_length == 0 || req_length > 256 || (int'(req_address) % 512) + int'(req_length) > 512)
          $display("FAIL request at %h of %0d words breaks the client port rules", req_address, req_length);
      end
      rd_valid = 1'b0;
      if (queue_address.size() > 0) begin
        head_wait++;
        if (head_wait > 5 && $urandom_range(0, 9) != 0) begin
          rd_valid = 1'b1;
          rd_data  = sdram_memory[queue_address[0]];
          queue_address[0]++;
          queue_length[0]--;
          if (queue_length[0] == 0) begin
            void'(queue_address.pop_front());
            void'(queue_length.pop_front());
            head_wait = 0;
          end
        end
      end
    end
  end

  // Stave buffer reads in use against the newest word written for their
  // stave. The next output writes the three words from the newest on, so a
  // read must stay at least one word behind it, whatever the beat timing
  int buffer_collisions = 0, weight_collisions = 0;

  for (genvar engine = 0; engine < 16; engine++) begin : buffer_watch
    logic [5:0] newest [0:3];
    logic [5:0] distance;

    assign distance = newest[dut.chain.engines[engine].unit.stave_s3]
                      - dut.chain.engines[engine].unit.read_offset;

    // Weight reads in use, eleven stages behind the buffer read, against
    // the bank that the loader writes
    logic [14:4] weight_in_use;

    always @(posedge core_clk) begin
      weight_in_use <= {weight_in_use[13:4], dut.chain.engines[engine].unit.valid_s3};
      if (weight_in_use[14] && dut.chain.engines[engine].unit.load_weight
          && dut.chain.engines[engine].unit.load_q.bank == dut.chain.engines[engine].unit.weight_address_s14[14][8])
        weight_collisions++;
    end

    always @(posedge core_clk) begin
      if (dut.chain.engines[engine].unit.half_write)
        newest[dut.chain.engines[engine].unit.half_q.stave[1:0]] <= dut.chain.engines[engine].unit.half_q.index[5:0];
      if (dut.chain.engines[engine].unit.valid_s3 && (distance == 6'd0 || distance > 6'd61))
        buffer_collisions++;
    end
  end

  // Delay reads in use that meet a write of their word, from the write-back
  // or the loader, in the bank that the term uses
  int delay_collisions = 0;

  for (genvar engine = 0; engine < 16; engine++) begin : delay_watch
    logic [10:0] read_word;
    logic        read_bank, write_back, load_write;

    assign read_word  = {dut.chain.engines[engine].unit.control_in.beam, dut.chain.engines[engine].unit.control_in.stave};
    assign read_bank  = dut.chain.engines[engine].unit.control_in.bank;
    assign write_back = read_bank ? dut.chain.engines[engine].unit.rmw_bank1 : dut.chain.engines[engine].unit.rmw_bank0;
    assign load_write = read_bank ? dut.chain.engines[engine].unit.load_bank1 : dut.chain.engines[engine].unit.load_bank0;

    always @(posedge core_clk)
      if (dut.chain.engines[engine].unit.control_in.valid
          && ((write_back && dut.chain.engines[engine].unit.address_s3 == read_word)
              || (load_write && dut.chain.engines[engine].unit.load_q.address == read_word)))
        delay_collisions++;
  end

  // Vector and aperture lookups in use that meet a write of their word, at
  // the RAM ports
  int lookup_collisions = 0;
  logic lookup_in_use;
  logic [9:0] vector_word, aperture_word;

  assign lookup_in_use = dut.expander.issuing && dut.expander.phase == 2'd0 && !dut.expander.read_done
                         && !dut.expander.sweep.null_ping && !dut.expander.sweep.end_only;
  assign vector_word   = {dut.expander.sweep.sample[0], dut.expander.read_beam};
  assign aperture_word = {dut.expander.sweep.bank, dut.expander.read_beam};

  always @(posedge core_clk)
    if (lookup_in_use
        && ((dut.expander.even_write && {1'b0, dut.expander.even_address} == vector_word)
            || (dut.expander.odd_write && {1'b1, dut.expander.odd_address} == vector_word)
            || (dut.expander.bank0_write && {1'b0, dut.expander.bank0_address} == aperture_word)
            || (dut.expander.bank1_write && {1'b1, dut.expander.bank1_address} == aperture_word)))
      lookup_collisions++;

  // Expander RAM write ports, formed a cycle ahead, against the write
  // requests of their own cycle, and the registered FIFO ready against the
  // head it stands for
  int port_errors = 0, ready_errors = 0;

  function automatic bit port_matches(input bit write, input logic [8:0] address, input logic [70:0] data,
                                      input bit write_a, input logic [9:0] address_a, input logic [70:0] data_a,
                                      input bit write_b, input logic [9:0] address_b, input logic [70:0] data_b,
                                      input bit upper);
    bit from_a = write_a && address_a[9] == upper;
    bit from_b = write_b && address_b[9] == upper;
    if (write != (from_a || from_b)) return 1'b0;
    if (from_a) return address == address_a[8:0] && data === data_a;
    if (from_b) return address == address_b[8:0] && data === data_b;
    return 1'b1;
  endfunction

  always @(posedge core_clk) begin
    if (!core_reset) begin
      if (!port_matches(dut.expander.even_write, dut.expander.even_address, dut.expander.even_data,
                        dut.expander.vector_write_a, dut.expander.vector_address_a, '0,
                        dut.expander.vector_write_b, dut.expander.vector_address_b, dut.expander.vector_data_b, 1'b0)
          || !port_matches(dut.expander.odd_write, dut.expander.odd_address, dut.expander.odd_data,
                           dut.expander.vector_write_a, dut.expander.vector_address_a, '0,
                           dut.expander.vector_write_b, dut.expander.vector_address_b, dut.expander.vector_data_b, 1'b1)
          || !port_matches(dut.expander.bank0_write, dut.expander.bank0_address, 71'(dut.expander.bank0_data),
                           dut.expander.aperture_write_a, dut.expander.aperture_address_a, 71'(dut.expander.aperture_data_a),
                           dut.expander.aperture_write_b, dut.expander.aperture_address_b, 71'(dut.expander.aperture_data_b), 1'b0)
          || !port_matches(dut.expander.bank1_write, dut.expander.bank1_address, 71'(dut.expander.bank1_data),
                           dut.expander.aperture_write_a, dut.expander.aperture_address_a, 71'(dut.expander.aperture_data_a),
                           dut.expander.aperture_write_b, dut.expander.aperture_address_b, 71'(dut.expander.aperture_data_b), 1'b1))
        port_errors++;
      if (dut.expander.head_free != (!dut.expander.head_valid && !dut.expander.clearing))
        ready_errors++;
    end
  end

  // Select answers, one for each select taken out of reset
  int selects_taken = 0, selects_answered = 0;

  always @(posedge core_clk) begin
    if (slot_select_valid && !core_reset) selects_taken++;
    if (slot_select_done) selects_answered++;
  end

  // Beam monitor
  int seen_pings = 0;
  int current = -1;
  int beam_errors = 0, beams_seen = 0, order_errors = 0;
  int overruns = 0, collisions = 0;

  always @(posedge core_clk) begin
    if (dut.sweep_overrun) overruns++;
    if (dut.load_collision || dut.vector_overwrite) collisions++;

    if (beam_ping_start) begin
      current = seen_pings;
      seen_pings++;
      beam_errors = 0;
      beams_seen  = 0;
      order_errors = 0;
      if (current < expect_count) begin
        $display("cycle %0d: ping %0d starts, slot %0d, %0d beams, flags %b", cycle,
                 beam_desc.ping_number, beam_slot, beam_count, beam_flags);
        check(beam_desc.ping_number == 16'(expect_number[current]),
              $sformatf("ping %0d start carries its ping number", expect_number[current]));
        check(beam_flags.not_loaded == (expect_kind[current] == 1),
              $sformatf("ping %0d not-loaded flag at start is %0d", expect_number[current], expect_kind[current] == 1));
        if (expect_kind[current] != 1 && expect_kind[current] != 5) begin
          check(beam_slot == 2'(expect_slot[current]) && beam_table_id == 32'(expect_table[current])
                && beam_count == 9'(expect_beams[current]),
                $sformatf("ping %0d uses slot %0d, table %h, %0d beams", expect_number[current],
                          expect_slot[current], expect_table[current], expect_beams[current]));
        end
      end else begin
        check(1'b0, "no ping start beyond the expected pings");
      end
    end

    if (beam_valid && current >= 0 && current < expect_count) begin
      beams_seen++;
      if (trace) $display("beam %0d %0d %0d %0d %0d", expect_number[current], beam_sample, beam_index,
                          $signed(beam_i), $signed(beam_q));
      if (expect_kind[current] == 0) begin
        automatic int index = expect_offset[current] + int'(beam_sample) * expect_beams[current] + int'(beam_index);
        if (int'(beam_index) >= expect_beams[current]
            || int'(beam_sample) >= ping_samples[current]) begin
          order_errors++;
        end else if ({beam_i, beam_q} !== beam_memory[index]) begin
          if (beam_errors < 5)
            $display("  ping %0d sample %0d beam %0d: got %h %h, expected %h %h",
                     expect_number[current], beam_sample, beam_index, beam_i, beam_q,
                     beam_memory[index][47:24], beam_memory[index][23:0]);
          beam_errors++;
        end
      end
    end

    if (beam_ping_end && current >= 0 && current < expect_count) begin
      case (expect_kind[current])
        0: begin
          check(beam_errors == 0 && order_errors == 0
                && beams_seen == ping_samples[current] * expect_beams[current],
                $sformatf("ping %0d beams bit-equal (%0d of %0d, %0d differ)", expect_number[current],
                          beams_seen - beam_errors, ping_samples[current] * expect_beams[current], beam_errors));
          check(beam_flags == '0, $sformatf("ping %0d ends with clean flags (%b)", expect_number[current], beam_flags));
        end
        1: check(beams_seen == 0 && beam_flags.not_loaded,
                 $sformatf("ping %0d dropped as not loaded with no beams", expect_number[current]));
        2: check(beam_flags.underflow,
                 $sformatf("ping %0d ends flagged underflow", expect_number[current]));
        4: check(beam_flags.link_lost,
                 $sformatf("ping %0d ends flagged link lost", expect_number[current]));
        5: check(beams_seen == 0 && beam_flags.link_lost && !beam_flags.not_loaded,
                 $sformatf("ping %0d overtaken before its first sweep ends flagged link lost with no beams",
                           expect_number[current]));
        default: check(1'b0, $sformatf("ping %0d cut by a reset ends no ping", expect_number[current]));
      endcase
    end
  end

  // Optional trace of the stream control
  bit trace;
  initial trace = $test$plusargs("trace");

  always @(posedge core_clk) begin
    if (trace && dut.stream_control.stream_state != $past(dut.stream_control.stream_state))
      $display("cycle %0d: stream state %0d, slots %h", cycle, dut.stream_control.stream_state, slot_state);
    if (trace && dut.boundary_swap) $display("cycle %0d: bank swap", cycle);
    if (trace && dut.boundary_drop) $display("cycle %0d: ping dropped", cycle);
    if (trace && cycle % 2000 == 0)
      $display("cycle %0d: reader %0d outstanding %0d region %0d left %0d init level %0d loader part %0d word %0d",
               cycle, dut.reader.state, dut.reader.outstanding, dut.reader.region, dut.reader.region_left,
               dut.init_write_level, dut.stream_control.part, dut.stream_control.word_index);
    if (trace && cycle % 2000 == 0) $display("  responder queue %0d head %0d left %0d", queue_address.size(), queue_address.size() ? queue_address[0] : 0, queue_length.size() ? queue_length[0] : 0);
  end

  task automatic finish_run();
    check(seen_pings == expect_count, $sformatf("%0d of %0d pings seen", seen_pings, expect_count));
    check(overruns == 0, $sformatf("no sweep overrun (%0d)", overruns));
    check(collisions == 0, $sformatf("no loader or popper write met a write-back or clear (%0d)", collisions));
    check(buffer_collisions == 0,
          $sformatf("every stave buffer read in use clear of the next writes (%0d)", buffer_collisions));
    check(lookup_collisions == 0,
          $sformatf("no vector or aperture lookup in use met a write of its word (%0d)", lookup_collisions));
    check(port_errors == 0,
          $sformatf("expander RAM write ports equal the write requests in every cycle (%0d differ)", port_errors));
    check(ready_errors == 0,
          $sformatf("record FIFO ready equals an empty head out of clearing in every cycle (%0d differ)", ready_errors));
    check(delay_collisions == 0,
          $sformatf("no delay read in use met a write of its word (%0d)", delay_collisions));
    check(weight_collisions == 0,
          $sformatf("no weight read in use met a load of its bank (%0d)", weight_collisions));
    if (reset_first < 0)
      check(selects_answered == selects_taken,
            $sformatf("every select answered once (%0d selects, %0d answers)", selects_taken, selects_answered));
    if (lost_first >= 0)
      check(flushes_in_loss > 0, $sformatf("stream flushed after the link loss (%0d)", flushes_in_loss));
    if (reset_first >= 0)
      check(reset_commit_seen, "commit in the first cycle after the core reset taken and checked");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "beam path checks failed");
    $finish;
  endtask

  // Time limit
  initial begin
    #(64'd10_000_000_000);
    check(1'b0, "run finished before the time limit");
    $display("%0d passed, %0d failed", passed, failed);
    $fatal(1, "time limit");
  end

endmodule
