// Snapshot testbench with each reset in mid-traffic
`timescale 1ns/1ps
module tb_snapshot_reset;
  import sonar_pkg::*;
  import sdram_pkg::*;

  logic core_clk = 1'b0, sdram_clk = 1'b0, eth_tx_clk = 1'b0;
  logic core_reset = 1'b1, sdram_reset = 1'b1, eth_tx_reset = 1'b1;
  always #4.167 core_clk = ~core_clk;
  always #5.0   sdram_clk = ~sdram_clk;
  always #4.0   eth_tx_clk = ~eth_tx_clk;

  int passed = 0, failed = 0;
  task automatic check(input string name, input bit ok, input string detail);
    if (ok) passed++; else failed++;
    $display("check %-52s %s  %s", name, ok ? "passed" : "FAILED", detail);
  endtask

  // Memory with capture on client 2 and readout on client 4
  logic [CLIENTS-1:0]       req_valid, req_ready, req_write, wr_valid, wr_ready, rd_valid;
  logic [CLIENTS-1:0][23:0] req_address;
  logic [CLIENTS-1:0][8:0]  req_length;
  logic [CLIENTS-1:0][31:0] wr_data;
  logic [CLIENTS-1:0][3:0]  wr_mask;
  logic [31:0]              rd_data;
  logic                     memory_ready;

  always_comb begin
    for (int k = 0; k < CLIENTS; k++) begin
      if (k != CLIENT_SNAP_IN && k != CLIENT_SNAP_OUT) begin
        req_valid[k] = 1'b0; req_write[k] = 1'b0; req_address[k] = '0; req_length[k] = '0;
        wr_valid[k] = 1'b0; wr_data[k] = '0; wr_mask[k] = '0;
      end
    end
  end

  memory_system memory (
    .clk(sdram_clk), .reset(sdram_reset), .memory_ready,
    .req_valid, .req_ready, .req_write, .req_address, .req_length,
    .wr_valid, .wr_ready, .wr_data, .wr_mask, .rd_valid, .rd_data
  );

  logic        snapshot_arm = 1'b0, snapshot_busy;
  logic [15:0] snap_start = '0;
  logic [31:0] ping_table_id = '0;
  logic        ping_valid = 1'b0;
  ping_desc_t  ping_desc = '0;
  logic [15:0] ping_sample = '0;
  logic        bb_valid = 1'b0;
  logic [5:0]  bb_stave = '0;
  logic [15:0] bb_i = '0, bb_q = '0, bb_sample = '0;
  logic        payload_valid, payload_ready, payload_last;
  logic [31:0] payload_data;
  logic [15:0] payload_length;

  snapshot dut (
    .core_clk, .core_reset, .snapshot_arm, .snapshot_busy, .snap_start, .ping_table_id,
    .ping_valid, .ping_desc, .ping_sample, .bb_valid, .bb_stave, .bb_i, .bb_q, .bb_sample,
    .sdram_clk, .sdram_reset,
    .capture_req_valid(req_valid[CLIENT_SNAP_IN]), .capture_req_ready(req_ready[CLIENT_SNAP_IN]),
    .capture_req_write(req_write[CLIENT_SNAP_IN]), .capture_req_address(req_address[CLIENT_SNAP_IN]),
    .capture_req_length(req_length[CLIENT_SNAP_IN]), .capture_wr_valid(wr_valid[CLIENT_SNAP_IN]),
    .capture_wr_ready(wr_ready[CLIENT_SNAP_IN]), .capture_wr_data(wr_data[CLIENT_SNAP_IN]),
    .capture_wr_mask(wr_mask[CLIENT_SNAP_IN]),
    .readout_req_valid(req_valid[CLIENT_SNAP_OUT]), .readout_req_ready(req_ready[CLIENT_SNAP_OUT]),
    .readout_req_write(req_write[CLIENT_SNAP_OUT]), .readout_req_address(req_address[CLIENT_SNAP_OUT]),
    .readout_req_length(req_length[CLIENT_SNAP_OUT]), .readout_wr_valid(wr_valid[CLIENT_SNAP_OUT]),
    .readout_wr_ready(wr_ready[CLIENT_SNAP_OUT]), .readout_wr_data(wr_data[CLIENT_SNAP_OUT]),
    .readout_wr_mask(wr_mask[CLIENT_SNAP_OUT]), .readout_rd_valid(rd_valid[CLIENT_SNAP_OUT]),
    .readout_rd_data(rd_data),
    .eth_tx_clk, .eth_tx_reset, .payload_valid, .payload_ready, .payload_data, .payload_last,
    .payload_length
  );

  // Payloads as they leave, with random stalls; a datagram shorter than its
  // length was cut by a reset and is counted apart, and the sender drops
  // the one it holds when its own domain is reset
  logic [31:0] received [$];
  logic [31:0] got [$][$];
  int          got_bytes [$];
  int          length_now = 0;
  int          cut = 0, cut_by_eth_tx = 0;
  bit          ready_forced = 1'b0;
  bit          watch_first = 1'b0, first_open = 1'b0, first_starts = 1'b0;
  int          first_taken = 0, first_bad = 0, first_word_wait = 0, first_word_longest = 0;

  always @(posedge eth_tx_clk) payload_ready <= ready_forced || ($urandom % 100) >= 25;

  always @(posedge eth_tx_clk) begin
    if (watch_first) first_word_wait++;
    if (eth_tx_reset) begin
      if (received.size() > 0) cut_by_eth_tx++;
      received.delete();
    end else if (payload_valid && payload_ready) begin
      if (received.size() == 0) length_now = int'(payload_length);
      if (watch_first) begin
        first_taken++;
        first_starts = received.size() == 0;
        first_open   = 1'b1;
        watch_first  = 1'b0;
        ready_forced = 1'b0;
        if (first_word_wait > first_word_longest) first_word_longest = first_word_wait;
      end
      received.push_back(payload_data);
      if (payload_last) begin
        if (first_open && !(first_starts && received.size() == (length_now + 3) / 4)) first_bad++;
        first_open = 1'b0;
        if (received.size() == (length_now + 3) / 4) begin
          got.push_back(received);
          got_bytes.push_back(length_now);
        end else begin
          cut++;
        end
        received.delete();
      end
    end
  end

  // Ports while a domain is in reset
  int busy_low_in_core_reset = 0, core_reset_cycles = 0;
  int pushes_in_reset = 0, requests_in_sdram_reset = 0, sdram_reset_cycles = 0;

  // Sample the ports just after each falling edge, where the testbench makes
  // its changes, so they hold what the next rising edge will take
  bit watch_busy = 1'b0;
  int busy_low_in_read_out = 0;

  always @(negedge core_clk) begin
    #1;
    if (watch_busy && !snapshot_busy && int'(dut.state) != 0) busy_low_in_read_out++;
    if (core_reset) begin
      core_reset_cycles++;
      if (!snapshot_busy) busy_low_in_core_reset++;
    end
    if ((core_reset || sdram_reset) && dut.push && dut.push_ready) pushes_in_reset++;
  end

  always @(negedge sdram_clk) begin
    #1;
    if (sdram_reset) begin
      sdram_reset_cycles++;
      if (req_valid[CLIENT_SNAP_IN] || req_valid[CLIENT_SNAP_OUT]) requests_in_sdram_reset++;
    end
  end

  // Payload port, FIFO write port and read-out requests around each eth_tx reset
  output_monitor output_watch (
    .sdram_clk, .eth_tx_clk, .eth_tx_reset,
    .payload_valid, .payload_ready, .payload_data, .payload_last, .payload_length,
    .write_valid(dut.output_fifo.fifo.wr_valid), .write_ready(dut.output_fifo.fifo.wr_ready),
    .write_entry(dut.output_fifo.fifo.wr_data),
    .request_valid(req_valid[CLIENT_SNAP_OUT]), .request_ready(req_ready[CLIENT_SNAP_OUT]),
    .request_length(req_length[CLIENT_SNAP_OUT])
  );

  // Stream hash, the same as the case writer's: I in bits 31:16, Q in 15:0
  function automatic logic [31:0] beat_word(input int index, input int stave);
    logic [31:0] x;
    x = 32'(index) * 32'd40503 + 32'(stave) * 32'd2654435761 + 32'd12345;
    x = x ^ (x >> 15);
    x = x * 32'd2246822519;
    x = x ^ (x >> 13);
    return x;
  endfunction

  // One output: 64 beats, then a gap to one output in 160 cycles
  int next_output = 0;

  task automatic drive_output();
    for (int s = 0; s < STAVES; s++) begin
      logic [31:0] word;
      word = beat_word(next_output, s);
      @(posedge core_clk);
      bb_valid  <= 1'b1;
      bb_stave  <= 6'(s);
      bb_sample <= 16'(64000 + next_output);
      bb_i      <= word[31:16];
      bb_q      <= word[15:0];
    end
    @(posedge core_clk);
    bb_valid <= 1'b0;
    repeat (95) @(posedge core_clk);
    next_output++;
  endtask

  // Pings from the case: output index, number, SNAP_START, table, snapshot number
  int          ping_index [$], ping_number [$], ping_start [$], ping_snapshot [$];
  logic [31:0] ping_table [$];

  task automatic drive_to(input int last_output);
    while (next_output < last_output) begin
      for (int k = 0; k < ping_index.size(); k++) begin
        if (ping_index[k] == next_output) begin
          @(posedge core_clk);
          ping_valid            <= 1'b1;
          ping_desc.ping_number <= 16'(ping_number[k]);
          ping_sample           <= 16'(64000 + ping_index[k]);
          snap_start            <= 16'(ping_start[k]);
          ping_table_id         <= ping_table[k];
          @(posedge core_clk);
          ping_valid <= 1'b0;
        end
      end
      drive_output();
    end
  endtask

  task automatic arm();
    @(posedge core_clk);
    snapshot_arm <= 1'b1;
    @(posedge core_clk);
    snapshot_arm <= 1'b0;
  endtask

  // Reset a domain for a while, then offer an arm in the first core cycle
  // after it; changes are made at falling edges, away from the rising ones
  task automatic reset_then_arm(input bit core_domain, output bit armed);
    if (core_domain) begin
      @(negedge core_clk);
      core_reset = 1'b1;
      repeat (20) @(negedge core_clk);
      core_reset = 1'b0;
    end else begin
      @(negedge sdram_clk);
      sdram_reset = 1'b1;
      repeat (20) @(negedge sdram_clk);
      sdram_reset = 1'b0;
      @(negedge core_clk);
    end
    snapshot_arm = 1'b1;
    @(negedge core_clk);
    snapshot_arm = 1'b0;
    repeat (2) @(negedge core_clk);
    armed = int'(dut.core_state) == 1;
  endtask

  // Read-out phases in which an eth_tx reset asserts. A PLL B loss of
  // 450 us is 56,250 cycles of eth_tx, and the short reset is four.
  localparam int LONG = 56250, SHORT = 4;
  localparam int PHASE_ROOM = 0, PHASE_HEAD = 1, PHASE_ASK = 2, PHASE_DATA = 3, PHASE_SENT = 4;

  function automatic bit in_phase(input int phase);
    string name;
    name = dut.state.name();
    unique case (phase)
      PHASE_ROOM: return name == "ROOM_WAIT" && received.size() > 0;
      PHASE_HEAD: return name == "SEND_HEAD";
      PHASE_ASK:  return name == "READ_ASK";
      PHASE_DATA: return name == "READ" && dut.words_read >= 9'd16 && dut.words_read < 9'd128;
      default:    return name == "SENT";
    endcase
  endfunction

  // Assert the reset in its phase with the sender ready throughout, and keep
  // the sender ready from the first cycle after it to the first word
  int resets_on_wire = 0;
  int reset_phase [$];

  task automatic reset_eth_tx(input int phase, input int cycles, input string name);
    bit reached;
    reached = 1'b0;
    for (int waited = 0; waited < 400000 && (watch_first || first_open); waited++) @(negedge eth_tx_clk);
    for (int waited = 0; waited < 400000; waited++) begin
      @(negedge eth_tx_clk);
      if (in_phase(phase)) begin
        reached = 1'b1;
        break;
      end
    end
    check({"eth_tx reset ", name, " asserts in its phase"}, reached,
          $sformatf("sdram state %s, %0d words read, %0d words on the port", dut.state.name(), dut.words_read,
                    received.size()));
    if (received.size() > 0) resets_on_wire++;
    reset_phase.push_back(phase);
    ready_forced = 1'b1;
    eth_tx_reset = 1'b1;
    repeat (cycles) @(negedge eth_tx_clk);
    eth_tx_reset    = 1'b0;
    first_word_wait = 0;
    watch_first     = 1'b1;
  endtask

  task automatic wait_payloads(input int count);
    int waited = 0;
    while (got.size() < count && waited < 4000000) begin @(posedge eth_tx_clk); waited++; end
  endtask

  task automatic wait_idle(input bit armed_ahead);
    int waited = 0;
    while (((snapshot_busy && !armed_ahead) || int'(dut.state) != 0) && waited < 4000000) begin
      @(posedge core_clk);
      waited++;
    end
  endtask

  // Core reset at a point of the sdram side's capture. It empties the
  // capture FIFO but leaves the sdram state and the skid buffer behind it.
  localparam int AT_STAGE_FULL = 0, AT_OUTPUT_WAITING = 1, AT_WRITE_ASK = 2, AT_WRITE = 3;

  function automatic bit at_point(input int point);
    unique case (point)
      AT_STAGE_FULL:     return dut.state.name() == "CAPTURE" && dut.capture_stage.second_valid;
      AT_OUTPUT_WAITING: return dut.state.name() == "CAPTURE" && dut.output_waiting;
      AT_WRITE_ASK:      return dut.state.name() == "WRITE_ASK";
      default:           return dut.state.name() == "WRITE" && !dut.write_done
                                && dut.write_left >= 6'd20 && dut.write_left <= 6'd40;
    endcase
  endfunction

  task automatic core_reset_at(input int point, input int first_output, output bit reached, output string met);
    reached = 1'b0;
    met     = "none";
    fork
      drive_to(first_output + 24);
      begin
        for (int waited = 0; waited < 200000 && !reached; waited++) begin
          @(negedge sdram_clk);
          if (at_point(point)) reached = 1'b1;
        end
        if (reached) begin
          met = $sformatf("%s with %0d entries in the capture stage", dut.state.name(),
                          int'(dut.capture_stage.out_valid) + int'(dut.capture_stage.second_valid));
          $display("snapshot F: core reset with the sdram side in %s, %0d entries in the capture stage",
                   dut.state.name(), int'(dut.capture_stage.out_valid) + int'(dut.capture_stage.second_valid));
          core_reset = 1'b1;
          repeat (20) @(negedge core_clk);
          core_reset = 1'b0;
        end
      end
    join
  endtask

  // Check the next window against the stream. Header word 3 carries the
  // first sample, and four outputs of 64 staves follow the six header words.
  task automatic capture_after(input string name, input int ping_output, input int offset, input int number);
    int base, wrong, short;
    base = got.size();
    ping_index.push_back(ping_output);
    ping_number.push_back(number);
    ping_start.push_back(offset);
    ping_table.push_back(32'h0000_f000 + 32'(number));
    ping_snapshot.push_back(-1);
    arm();
    drive_to(ping_output + offset + 4096 + 8);
    wait_payloads(base + 1024);
    wait_idle(1'b0);
    wrong = 0;
    short = 0;
    for (int d = 0; d < 1024; d++) begin
      if (base + d >= got.size() || got[base + d].size() != 6 + 4 * STAVES) begin
        short++;
        continue;
      end
      if (got[base + d][3][31:16] != 16'(offset + 4 * d)) wrong++;
      for (int w = 0; w < 4 * STAVES; w++)
        if (got[base + d][6 + w] !== beat_word(ping_output + offset + 4 * d + w / STAVES, w % STAVES)) wrong++;
    end
    check({name, " next window whole and equal to the stream"}, short == 0 && wrong == 0
          && got.size() == base + 1024,
          $sformatf("%0d datagrams, %0d missing or short, %0d words wrong", got.size() - base, short, wrong));
  endtask

  // Expected payloads: group (ping), what may be missing, words
  localparam int WHOLE = 0, PREFIX = 1, GAP = 2;

  logic [31:0] expected [$][$];
  int          expected_bytes [$], expected_group [$], expected_loss [$];
  string       case_folder;

  initial begin
    int  file, count, bytes, group, loss;
    int  wrong, first_wrong, prefix_got, prefix_full, g;
    int  group_start;
    int  gap_got, gap_lost, gap_unexplained, gap_full;
    int  lost_total, requested_most, refused_most, first_not_descriptor, requested_wrong;
    bit  armed, stopped;
    if (!$value$plusargs("case=%s", case_folder)) case_folder = "build/fan2/snapshot_reset";

    file = $fopen({case_folder, "/payloads.txt"}, "r");
    check("payload list opens", file != 0, {case_folder, "/payloads.txt"});
    while (file != 0 && !$feof(file)) begin
      logic [31:0] words [$];
      words.delete();
      count = $fscanf(file, "%d %d %d", group, loss, bytes);
      if (count != 3) break;
      for (int w = 0; w < (bytes + 3) / 4; w++) begin
        logic [31:0] value;
        void'($fscanf(file, "%h", value));
        words.push_back(value);
      end
      expected.push_back(words);
      expected_bytes.push_back(bytes);
      expected_group.push_back(group);
      expected_loss.push_back(loss);
    end
    if (file != 0) $fclose(file);
    file = $fopen({case_folder, "/pings.txt"}, "r");
    count = 0;
    while (file != 0 && !$feof(file)) begin
      int          index, number, start, snapshot, fields;
      logic [31:0] table_id;
      fields = $fscanf(file, "%d %d %d %h %d", index, number, start, table_id, snapshot);
      if (fields != 5) break;
      ping_index.push_back(index);
      ping_number.push_back(number);
      ping_start.push_back(start);
      ping_table.push_back(table_id);
      ping_snapshot.push_back(snapshot);
      count += fields;
    end
    if (file != 0) $fclose(file);
    check("case reads", expected.size() == 8 * 1024 && count == 55,
          $sformatf("%0d payloads, %0d ping fields", expected.size(), count));

    repeat (4) @(posedge sdram_clk);
    core_reset   <= 1'b0;
    sdram_reset  <= 1'b0;
    eth_tx_reset <= 1'b0;
    while (!memory_ready) @(posedge sdram_clk);

    // A0: core reset in mid-capture, then A1 armed in the first cycle after it
    $display("snapshot A0: core reset at output 400, 297 outputs into the capture");
    arm();
    drive_to(400);
    check("A0 reset hits a running capture", int'(dut.core_state) == 3 && int'(dut.state) inside {[1:3]},
          $sformatf("core state %0d, sdram state %0d", dut.core_state, dut.state));
    reset_then_arm(1'b1, armed);
    check("A1 arm in the first cycle after core reset taken", armed && snapshot_busy, "");
    drive_to(4600);
    wait_payloads(1024);
    wait_idle(1'b0);

    // B0: core reset in mid-read-out, then B1 armed in the first cycle after it
    $display("snapshot B0: SNAP_START 0, core reset after 100 datagrams of its read-out");
    arm();
    drive_to(8800);
    wait_payloads(1024 + 100);
    check("B0 reset hits a running read-out", int'(dut.state) inside {[4:8]} && got.size() < 2048,
          $sformatf("sdram state %0d, %0d datagrams", dut.state, got.size()));
    reset_then_arm(1'b1, armed);
    check("B1 arm in the first cycle after core reset taken", armed && snapshot_busy, "");
    $display("snapshot Bx: ping at output 8810 during the read-out of B0");
    drive_to(8830);
    check("B1 stays armed through a ping during the read-out", int'(dut.core_state) == 1
          && int'(dut.state) inside {[4:8]}, $sformatf("core state %0d, sdram state %0d", dut.core_state, dut.state));
    wait_payloads(2048);
    wait_idle(1'b1);
    $display("snapshot B1: armed during the read-out of B0");
    drive_to(13000);
    wait_payloads(3072);
    wait_idle(1'b0);

    // C0: sdram reset in mid-capture, then C1 armed in the first core cycle after it
    $display("snapshot C0: sdram reset at output 13400, 296 outputs into the capture");
    arm();
    drive_to(13400);
    check("C0 reset hits a running capture", int'(dut.core_state) == 3 && int'(dut.state) inside {[1:3]},
          $sformatf("core state %0d, sdram state %0d", dut.core_state, dut.state));
    reset_then_arm(1'b0, armed);
    check("C1 arm in the first core cycle after sdram reset taken", armed && snapshot_busy,
          $sformatf("core state %0d", dut.core_state));
    drive_to(17600);
    wait_payloads(4096);
    wait_idle(1'b0);

    // D0: sdram reset in mid-read-out, then D1 armed in the first core cycle after it
    $display("snapshot D0: sdram reset after 100 datagrams of its read-out");
    arm();
    drive_to(21805);
    wait_payloads(4096 + 100);
    check("D0 reset hits a running read-out", int'(dut.state) inside {[4:8]} && got.size() < 5120,
          $sformatf("sdram state %0d, %0d datagrams", dut.state, got.size()));
    reset_then_arm(1'b0, armed);
    check("D1 arm in the first core cycle after sdram reset taken", armed && snapshot_busy, "");
    drive_to(26000);
    wait_idle(1'b0);
    repeat (3000) @(posedge eth_tx_clk);

    // E0: eth_tx resets, long and short, in each phase of its read-out, then E1 whole
    $display("snapshot E0: eth_tx resets from 100 datagrams into its read-out");
    group_start = got.size();
    arm();
    drive_to(30210);
    wait_payloads(group_start + 100);
    check("E0 resets start in its read-out", int'(dut.state) inside {[4:8]},
          $sformatf("sdram state %s", dut.state.name()));
    watch_busy = 1'b1;
    reset_eth_tx(PHASE_DATA, LONG, "1, long, data words");
    reset_eth_tx(PHASE_DATA, SHORT, "2, short, data words");
    reset_eth_tx(PHASE_HEAD, LONG, "3, long, header words");
    reset_eth_tx(PHASE_HEAD, SHORT, "4, short, header words");
    reset_eth_tx(PHASE_ASK, LONG, "5, long, read in flight");
    reset_eth_tx(PHASE_ASK, SHORT, "6, short, read in flight");
    reset_eth_tx(PHASE_ROOM, LONG, "7, long, waiting for room");
    reset_eth_tx(PHASE_ROOM, SHORT, "8, short, waiting for room");
    reset_eth_tx(PHASE_SENT, SHORT, "9, short, after the last word");
    reset_eth_tx(PHASE_SENT, LONG, "10, long, after the last word");
    for (int waited = 0; waited < 4000000 && int'(dut.state) != 0; waited++) @(posedge core_clk);
    watch_busy = 1'b0;
    wait_idle(1'b0);
    repeat (3000) @(posedge eth_tx_clk);
    $display("snapshot E1: armed after the read-out of E0");
    arm();
    drive_to(34500);
    wait_idle(1'b0);
    repeat (3000) @(posedge eth_tx_clk);

    // Compare in order; D0 may stop after any datagram
    wrong = 0;
    first_wrong = -1;
    prefix_got = 0;
    prefix_full = 0;
    stopped = 1'b0;
    gap_got = 0;
    gap_lost = 0;
    gap_unexplained = 0;
    gap_full = 0;
    g = 0;
    for (int e = 0; e < expected.size(); e++) begin
      bit same;
      same = g < got.size() && got_bytes[g] == expected_bytes[e] && got[g].size() == expected[e].size();
      for (int w = 0; same && w < expected[e].size(); w++) if (got[g][w] !== expected[e][w]) same = 1'b0;

      // Only the datagrams that an eth_tx reset found written whole may be missing
      if (expected_loss[e] == GAP) begin
        gap_full++;
        if (same) begin
          gap_got++;
          g++;
        end else if (output_watch.take_lost(expected[e])) begin
          gap_lost++;
        end else begin
          gap_unexplained++;
          if (gap_unexplained <= 4)
            $display("payload %0d (ping %0d, first sample %0d) missing and not lost by the rule", e,
                     expected_group[e], expected[e][3][31:16]);
        end
        continue;
      end

      if (expected_loss[e] == PREFIX) begin
        prefix_full++;
        if (same && !stopped) begin
          prefix_got++;
          g++;
        end else begin
          stopped = 1'b1;
        end
        continue;
      end
      if (!same) begin
        wrong++;
        if (first_wrong < 0) begin
          first_wrong = e;
          $display("payload %0d (ping %0d) differs from received %0d", e, expected_group[e], g);
        end
      end
      g++;
    end
    lost_total = output_watch.lost_size.size();
    requested_most = 0;
    refused_most = 0;
    first_not_descriptor = 0;
    requested_wrong = 0;
    for (int r = 0; r < output_watch.resets; r++) begin
      if (output_watch.requested_in[r] > requested_most) requested_most = output_watch.requested_in[r];
      if (output_watch.requested_in[r] > ((reset_phase[r] == PHASE_ASK) ? 4 * STAVES : 0)) requested_wrong++;
      if (output_watch.refused_in[r] > refused_most) refused_most = output_watch.refused_in[r];
      if (output_watch.first_entry_kind[r] != 2) first_not_descriptor++;
    end
    check("payload count", g == got.size(), $sformatf("%0d received whole, %0d matched in order", got.size(), g));
    check("A1, B0, B1, C1, D1 and E1 bit-equal to the model", wrong == 0,
          $sformatf("%0d wrong, first %0d", wrong, first_wrong));
    check("D0 sends a prefix and stops at the sdram reset", prefix_got > 0 && prefix_got < prefix_full,
          $sformatf("%0d of %0d datagrams", prefix_got, prefix_full));
    check("at most the datagram in flight is cut", cut <= 1, $sformatf("%0d cut", cut));
    check("ten eth_tx resets", output_watch.resets == 10, $sformatf("%0d", output_watch.resets));
    check("E0 misses only datagrams written whole before a reset", gap_unexplained == 0
          && gap_got + gap_lost == gap_full,
          $sformatf("%0d of %0d missing and not lost by the rule", gap_unexplained, gap_full));
    check("every datagram written whole before a reset is lost", gap_lost == lost_total
          && output_watch.lost_checked == lost_total,
          $sformatf("%0d lost in %0d resets, %0d of them missing in order", lost_total, output_watch.resets,
                    gap_lost));
    check("every datagram taken whole was written whole", output_watch.delivered_unwritten == 0
          && output_watch.strays == 0, $sformatf("%0d not written whole, %0d entries outside a datagram",
          output_watch.delivered_unwritten, output_watch.strays));
    check("no SDRAM read starts in a hold but the read in flight", requested_wrong == 0,
          $sformatf("%0d holds with more, at most %0d words requested in one hold", requested_wrong,
                    requested_most));
    check("at most one entry offered in each hold", refused_most <= 1,
          $sformatf("at most %0d refused in one hold", refused_most));
    check("first entry written after each hold is a descriptor", first_not_descriptor == 0,
          $sformatf("%0d holds followed by another entry", first_not_descriptor));
    check("sender drops only the datagram on the wire", cut_by_eth_tx == resets_on_wire,
          $sformatf("%0d dropped with words taken, %0d resets with words on the port", cut_by_eth_tx,
                    resets_on_wire));
    check("no payload offered in eth_tx reset",
          output_watch.eth_tx_reset_cycles > 0 && output_watch.valid_in_eth_tx_reset == 0,
          $sformatf("valid in %0d of %0d cycles, ready held high", output_watch.valid_in_eth_tx_reset,
                    output_watch.eth_tx_reset_cycles));
    check("first word after each eth_tx reset starts a whole datagram",
          first_taken == output_watch.resets && first_bad == 0,
          $sformatf("%0d of %0d resets followed by a word, %0d not starting a whole datagram, longest wait %0d",
                    first_taken, output_watch.resets, first_bad, first_word_longest));
    check("output FIFO refuses pushes only in eth_tx reset", output_watch.refused_elsewhere == 0,
          $sformatf("%0d refused elsewhere", output_watch.refused_elsewhere));
    check("snapshot_busy high through the read-out of E0", busy_low_in_read_out == 0,
          $sformatf("low in %0d core cycles", busy_low_in_read_out));
    check("arm refused throughout core reset", core_reset_cycles > 0 && busy_low_in_core_reset == 0,
          $sformatf("busy low in %0d of %0d cycles", busy_low_in_core_reset, core_reset_cycles));
    check("capture FIFO takes nothing in either reset", pushes_in_reset == 0, $sformatf("%0d pushes", pushes_in_reset));
    check("no SDRAM request in sdram reset", sdram_reset_cycles > 0 && requests_in_sdram_reset == 0,
          $sformatf("%0d of %0d cycles", requests_in_sdram_reset, sdram_reset_cycles));
    check("SDRAM command timing", memory.timing_errors() == 0,
          $sformatf("%0d model errors", memory.timing_errors()));

    // F: core reset at each point of a capture, then a whole window
    begin
      string point_name [4] = '{"F0 stage full", "F1 output waiting", "F2 write asked", "F3 mid-write"};
      for (int point = 0; point < 4; point++) begin
        int    first_output;
        bit    reached;
        string met;
        first_output = next_output + 4;
        ping_index.push_back(first_output);
        ping_number.push_back(900 + 2 * point);
        ping_start.push_back(16);
        ping_table.push_back(32'h0000_e000 + 32'(point));
        ping_snapshot.push_back(-1);
        $display("snapshot %s: core reset in a capture, then a new window", point_name[point]);
        arm();
        core_reset_at(point, first_output, reached, met);
        check({point_name[point], " core reset meets its point"}, reached, met);
        wait_idle(1'b0);
        capture_after(point_name[point], next_output + 4, 16, 901 + 2 * point);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
