// Fan writer and volume merger testbench on the SDRAM model
`timescale 1ns/1ps
module tb_volume_merger;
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
    $display("check %-48s %s  %s", name, ok ? "passed" : "FAILED", detail);
  endtask

  // Memory with the fan writer on client 1 and the merger on client 3
  logic [CLIENTS-1:0]       req_valid, req_ready, req_write, wr_valid, wr_ready, rd_valid;
  logic [CLIENTS-1:0][23:0] req_address;
  logic [CLIENTS-1:0][8:0]  req_length;
  logic [CLIENTS-1:0][31:0] wr_data;
  logic [CLIENTS-1:0][3:0]  wr_mask;
  logic [31:0]              rd_data;
  logic                     memory_ready;

  always_comb begin
    for (int k = 0; k < CLIENTS; k++) begin
      if (k != CLIENT_FAN && k != CLIENT_MERGE) begin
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

  // Fan writer
  logic [12:0]          bin_count = 13'd6;
  logic [1:0]           active_slot = 2'd1;
  logic                 bin_valid = 1'b0, bin_ping_start = 1'b0, bin_ping_end = 1'b0;
  logic [BEAM_BITS-1:0] bin_beam = '0, bin_beam_count = '0;
  logic [12:0]          bin_index = '0;
  logic [15:0]          bin_value = '0;
  ping_desc_t           bin_desc = '0;
  ping_flags_t          bin_flags = '0;
  logic                 ping_overflow;
  logic [3:0][31:0]     table_id = {32'h0, 32'h0, 32'hCAFE0001, 32'h0};
  logic                 buffer_claim, claim_buffer, fan_closed, closed_buffer;
  logic [2:0]           closed_sector, closed_position;
  logic [15:0]          closed_sweep;

  fan_writer writer (
    .core_clk, .core_reset, .bin_count, .active_slot, .bin_valid, .bin_beam, .bin_index, .bin_value,
    .bin_ping_start, .bin_desc, .bin_flags, .bin_ping_end, .bin_beam_count, .ping_overflow,
    .sdram_clk, .sdram_reset, .table_id,
    .req_valid(req_valid[CLIENT_FAN]), .req_ready(req_ready[CLIENT_FAN]),
    .req_write(req_write[CLIENT_FAN]), .req_address(req_address[CLIENT_FAN]),
    .req_length(req_length[CLIENT_FAN]), .wr_valid(wr_valid[CLIENT_FAN]),
    .wr_ready(wr_ready[CLIENT_FAN]), .wr_data(wr_data[CLIENT_FAN]), .wr_mask(wr_mask[CLIENT_FAN]),
    .buffer_claim, .claim_buffer, .fan_closed, .closed_buffer, .closed_sector, .closed_position,
    .closed_sweep
  );

  // Merger
  logic        weight_valid = 1'b0, weight_ready;
  logic [5:0]  weight_address = '0;
  logic [15:0] weight_data = '0;
  logic [15:0] volume_pace = 16'd7;
  logic        abandon_pulse;
  logic [31:0] volume_number;
  logic        payload_valid, payload_ready, payload_last;
  logic [31:0] payload_data;
  logic [15:0] payload_length;

  volume_merger dut (
    .core_clk, .core_reset, .weight_valid, .weight_address, .weight_data, .weight_ready,
    .volume_pace, .abandon_pulse, .volume_number,
    .sdram_clk, .sdram_reset, .buffer_claim, .claim_buffer, .fan_closed, .closed_buffer,
    .closed_sector, .closed_position, .closed_sweep,
    .req_valid(req_valid[CLIENT_MERGE]), .req_ready(req_ready[CLIENT_MERGE]),
    .req_write(req_write[CLIENT_MERGE]), .req_address(req_address[CLIENT_MERGE]),
    .req_length(req_length[CLIENT_MERGE]), .wr_valid(wr_valid[CLIENT_MERGE]),
    .wr_ready(wr_ready[CLIENT_MERGE]), .wr_data(wr_data[CLIENT_MERGE]), .wr_mask(wr_mask[CLIENT_MERGE]),
    .rd_valid(rd_valid[CLIENT_MERGE]), .rd_data,
    .eth_tx_clk, .eth_tx_reset, .payload_valid, .payload_ready, .payload_data, .payload_last,
    .payload_length
  );

  // Counters
  int abandons = 0, overflows = 0;
  always @(posedge core_clk) begin
    if (abandon_pulse) abandons++;
    if (ping_overflow) overflows++;
  end

  // Merger reads by volume and word address, and the merge time of each bin pair
  localparam int OVERLAP_VOLUME = 10, EVERY_VOLUME = 11;
  int reads [longint];
  int read_words [int];
  int pair_cycles [int];
  int room_cycles [int];

  always @(posedge sdram_clk) begin
    if (req_valid[CLIENT_MERGE] && req_ready[CLIENT_MERGE] && !req_write[CLIENT_MERGE])
      for (int w = 0; w < int'(req_length[CLIENT_MERGE]); w++) begin
        longint key;
        key = {32'(dut.job.sweep), 8'd0, req_address[CLIENT_MERGE] + 24'(w)};
        reads[key] = reads.exists(key) ? reads[key] + 1 : 1;
      end
    if (rd_valid[CLIENT_MERGE])
      read_words[int'(dut.job.sweep)] = read_words.exists(int'(dut.job.sweep)) ? read_words[int'(dut.job.sweep)] + 1 : 1;
    if (dut.job.valid && !(dut.state.name() inside {"IDLE", "HEAD_ASK", "HEAD_READ", "HEAD_JUDGE", "FAN_ROOM",
                                                     "FAN_SEND", "FAN_SENT", "FINISH"})) begin
      int key;
      key = int'(dut.job.sweep);
      pair_cycles[key] = pair_cycles.exists(key) ? pair_cycles[key] + 1 : 1;
      if (dut.state.name() == "ROOM_WAIT" || (dut.state.name() == "PASS_SETUP" && !dut.out_ready))
        room_cycles[key] = room_cycles.exists(key) ? room_cycles[key] + 1 : 1;
    end
  end

  // Fan and header words of a volume not read exactly once, and its words read in all
  function automatic int reads_wrong(input int volume, input int beams, input int fan_bins, output int total);
    int          wrong;
    logic [23:0] address;
    wrong = 0;
    total = 0;
    foreach (reads[key]) if (int'(key[63:32]) == volume) total += reads[key];
    for (int s = 0; s < 8; s++)
      for (int w = 0; w < fan_bins * beams / 2; w++) begin
        address = FAN_BASE_WORD + 24'((8 * (volume % 2) + s) * 'hC0000 + w);
        if (!reads.exists({32'(volume), 8'd0, address}) || reads[{32'(volume), 8'd0, address}] != 1) wrong++;
      end
    for (int w = 0; w < 64; w++) begin
      address = FAN_HEADER_BASE_WORD + 24'(64 * (volume % 2) + w);
      if (!reads.exists({32'(volume), 8'd0, address}) || reads[{32'(volume), 8'd0, address}] != 1) wrong++;
    end
    return wrong;
  endfunction

  // Expected payloads
  typedef struct {
    int          number;
    bit          prefix;
    int          bytes;
    logic [31:0] words [$];
  } payload_t;

  payload_t expected [$];
  string    case_folder;

  // Payload monitor with random stalls and a hold while the test asks for it
  bit          hold_output = 1'b0;
  bit          hold_after_first_of_aborted = 1'b1;
  logic [31:0] received [$];
  int          received_length = 0;
  payload_t    got [$];
  int          gap = 0, shortest_gap = 1 << 30, last_seen = 0;
  int          stall_percent = 25;
  bit          in_payload = 1'b0;

  always @(posedge eth_tx_clk) begin
    payload_ready <= !hold_output && ($urandom % 100 >= stall_percent);
  end

  always @(posedge eth_tx_clk) begin
    if (!in_payload) gap++;
    if (payload_valid && !in_payload) begin
      in_payload = 1'b1;
      received_length = int'(payload_length);
      if (got.size() > 0 && gap < shortest_gap) shortest_gap = gap;
    end
    if (payload_valid && payload_ready) begin
      received.push_back(payload_data);
      if (payload_length != 16'(received_length)) received_length = -1;
      if (payload_last) begin
        payload_t entry;
        entry.number = int'(received.size() > 1 ? received[1] : 32'hFFFF_FFFF);
        entry.prefix = 1'b0;
        entry.bytes  = received_length;
        entry.words  = received;
        got.push_back(entry);
        received.delete();
        in_payload = 1'b0;
        gap = 0;
        if (hold_after_first_of_aborted && entry.number == 7) begin
          hold_output = 1'b1;
          hold_after_first_of_aborted = 1'b0;
          $display("holding the output after the first datagram of volume 7");
        end
      end
    end
  end

  // Drive the register file's weight port
  task automatic write_weights(input logic [15:0] values [64]);
    for (int i = 0; i < 64; i++) begin
      @(posedge core_clk);
      weight_valid   <= 1'b1;
      weight_address <= 6'(i);
      weight_data    <= values[i];
      @(posedge core_clk);
      while (!weight_ready) @(posedge core_clk);
      weight_valid <= 1'b0;
      repeat (2) @(posedge core_clk);
    end
  endtask

  // Drive one ping into the fan writer, beams two cycles apart
  int fan_file;
  task automatic drive_ping(input int ping, input int sweep, input int position, input int sector,
                            input int beams, input int fan_bins, input int samples, input int flags);
    @(posedge core_clk);
    bin_desc.ping_number <= 16'(ping);
    bin_desc.sweep       <= 16'(sweep);
    bin_desc.position    <= 3'(position);
    bin_desc.sector      <= 3'(sector);
    bin_desc.samples     <= 16'(samples);
    bin_beam_count       <= BEAM_BITS'(beams);
    bin_ping_start       <= 1'b1;
    @(posedge core_clk);
    bin_ping_start <= 1'b0;
    repeat (30) @(posedge core_clk);
    for (int k = 0; k < fan_bins; k++) begin
      for (int b = 0; b < beams; b++) begin
        int value;
        void'($fscanf(fan_file, "%h\n", value));
        bin_valid <= 1'b1;
        bin_beam  <= BEAM_BITS'(b);
        bin_index <= 13'(k);
        bin_value <= 16'(value);
        @(posedge core_clk);
        bin_valid <= 1'b0;
        @(posedge core_clk);
      end
    end
    bin_flags    <= ping_flags_t'(flags);
    bin_ping_end <= 1'b1;
    @(posedge core_clk);
    bin_ping_end <= 1'b0;

    // Leave the merger about the share of a sweep that it has in operation
    repeat (4000) @(posedge core_clk);
  endtask

  initial begin
    int          file, count, payloads_expected, abandons_expected, last_volume;
    int          wrong, first_wrong;
    int          aborted_got, aborted_full;
    bit          aborted_prefix, aborted_last;
    int          ping, sweep, position, sector, beams, fan_bins, samples, flags;
    string       weight_text;
    logic [15:0] values [64];

    if (!$value$plusargs("case=%s", case_folder)) case_folder = "build/fan2/merger";

    // Read the expected payloads and the summary
    file = $fopen({case_folder, "/payloads.txt"}, "r");
    check("payload list opens", file != 0, {case_folder, "/payloads.txt"});
    while (file != 0 && !$feof(file)) begin
      payload_t entry;
      int prefix;
      entry.words.delete();
      count = $fscanf(file, "%d %d %d", entry.number, prefix, entry.bytes);
      if (count != 3) break;
      entry.prefix = prefix != 0;
      for (int w = 0; w < (entry.bytes + 3) / 4; w++) begin
        logic [31:0] value;
        void'($fscanf(file, "%h", value));
        entry.words.push_back(value);
      end
      expected.push_back(entry);
    end
    if (file != 0) $fclose(file);
    file = $fopen({case_folder, "/summary.txt"}, "r");
    count = (file != 0) ? $fscanf(file, "%d %d %d", payloads_expected, abandons_expected, last_volume) : 0;
    check("summary reads", count == 3 && expected.size() == payloads_expected,
          $sformatf("%0d payloads listed", expected.size()));
    if (file != 0) $fclose(file);

    fan_file = $fopen({case_folder, "/fans.hex"}, "r");
    file = $fopen({case_folder, "/pings.txt"}, "r");
    check("ping list opens", file != 0 && fan_file != 0, "");

    // Out of reset, then wait for the memory
    repeat (4) @(posedge sdram_clk);
    core_reset   <= 1'b0;
    sdram_reset  <= 1'b0;
    eth_tx_reset <= 1'b0;
    while (!memory_ready) @(posedge sdram_clk);

    // Pings in order, weights written where the list says
    while (file != 0 && !$feof(file)) begin
      count = $fscanf(file, "%d %d %d %d %d %d %d %d %s", ping, sweep, position, sector, beams, fan_bins,
                      samples, flags, weight_text);
      if (count != 9) break;
      if (weight_text != "-") begin
        values[0] = 16'(weight_text.atohex());
        for (int i = 1; i < 64; i++) begin
          int value;
          void'($fscanf(file, "%h", value));
          values[i] = 16'(value);
        end
        write_weights(values);
        repeat (50) @(posedge core_clk);
      end
      if (ping % 8 == 0) $display("sweep %0d from ping %0d, %0d beams", sweep, ping, beams);
      drive_ping(ping, sweep, position, sector, beams, fan_bins, samples, flags);
      if (ping == 72 && hold_output) begin
        repeat (3000) @(posedge core_clk);
        $display("releasing the output after sweep 9 claimed the buffer of sweep 7");
        hold_output = 1'b0;
      end
    end

    // Let the last volume out
    repeat (400000) @(posedge eth_tx_clk) if (got.size() >= expected.size() && !payload_valid) break;
    repeat (2000) @(posedge eth_tx_clk);

    // Compare in order; the aborted volume may stop early
    wrong = 0;
    first_wrong = -1;
    aborted_got = 0;
    aborted_full = 0;
    aborted_prefix = 1'b1;
    aborted_last = 1'b0;
    begin
      int g = 0;
      for (int e = 0; e < expected.size(); e++) begin
        bit same;
        if (expected[e].prefix) aborted_full++;
        if (expected[e].prefix && (g >= got.size() || got[g].number != expected[e].number)) continue;
        same = g < got.size() && got[g].bytes == expected[e].bytes &&
               got[g].words.size() == expected[e].words.size();
        for (int w = 0; same && w < expected[e].words.size(); w++)
          if (got[g].words[w] !== expected[e].words[w]) same = 1'b0;
        if (expected[e].prefix) begin
          aborted_got++;
          if (!same) aborted_prefix = 1'b0;
          if (g < got.size() && got[g].words[4][2]) aborted_last = 1'b1;
        end else if (!same) begin
          wrong++;
          if (first_wrong < 0) begin
            first_wrong = e;
            if (g < got.size()) begin
              for (int w = 0; w < expected[e].words.size() && w < got[g].words.size(); w++)
                if (got[g].words[w] !== expected[e].words[w]) begin
                  $display("payload %0d word %0d: 0x%08x, model 0x%08x (%0d and %0d bytes)", e, w,
                           got[g].words[w], expected[e].words[w], got[g].bytes, expected[e].bytes);
                  break;
                end
            end
          end
        end
        g++;
      end
      check("payload count", g == got.size(),
            $sformatf("%0d received, %0d matched in order", got.size(), g));
    end
    check("merged volumes bit-equal to the model", wrong == 0,
          $sformatf("%0d of %0d payloads wrong, first %0d", wrong, expected.size() - aborted_full, first_wrong));
    check("aborted volume sends a prefix without its last datagram",
          aborted_got > 0 && aborted_got < aborted_full && aborted_prefix && !aborted_last,
          $sformatf("%0d of %0d datagrams", aborted_got, aborted_full));
    check("abandoned volumes counted", abandons == abandons_expected,
          $sformatf("%0d counted, %0d expected", abandons, abandons_expected));
    check("volume number of the last volume", volume_number == 32'(last_volume),
          $sformatf("%0d", volume_number));
    check("gap between datagrams at least VOLUME_PACE", shortest_gap >= int'(volume_pace),
          $sformatf("shortest %0d cycles", shortest_gap));
    check("fan writer kept every bin", overflows == 0, $sformatf("%0d overflows", overflows));

    // One read of every fan word and header word, whatever the weights
    begin
      int total, wrong, wanted;
      wanted = 8 * 6 * MAX_BEAMS / 2 + 64;
      wrong = reads_wrong(OVERLAP_VOLUME, MAX_BEAMS, 6, total);
      check("overlapping weights read each fan word once", wrong == 0 && total == wanted,
            $sformatf("%0d words requested, %0d returned, %0d wanted, %0d not read exactly once", total,
                      read_words[OVERLAP_VOLUME], wanted, wrong));
      wrong = reads_wrong(EVERY_VOLUME, MAX_BEAMS, 6, total);
      check("every weight nonzero reads each fan word once", wrong == 0 && total == wanted,
            $sformatf("%0d words requested, %0d returned, %0d wanted, %0d not read exactly once", total,
                      read_words[EVERY_VOLUME], wanted, wrong));
      $display("merge of volume %0d, every weight nonzero, %0d beams: %0d cycles for 3 bin pairs, %0d of them waiting for room",
               EVERY_VOLUME, MAX_BEAMS, pair_cycles[EVERY_VOLUME], room_cycles[EVERY_VOLUME]);
    end
    check("SDRAM command timing", memory.timing_errors() == 0,
          $sformatf("%0d model errors", memory.timing_errors()));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
