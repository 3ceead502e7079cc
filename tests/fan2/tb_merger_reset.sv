// Volume merger testbench with each reset in mid-traffic
`timescale 1ns/1ps
module tb_merger_reset;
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

  // Payloads with random stalls; a datagram shorter than its length was cut
  // by a reset and is counted apart, and the sender drops the one it holds
  // when its own domain is reset
  typedef struct {
    int          number;
    int          bytes;
    logic [31:0] words [$];
  } payload_t;

  logic [31:0] received [$];
  int          received_length = 0;
  payload_t    got [$];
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
      if (received.size() == 0) received_length = int'(payload_length);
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
        if (first_open && !(first_starts && received.size() == (received_length + 3) / 4)) first_bad++;
        first_open = 1'b0;
        if (received.size() == (received_length + 3) / 4) begin
          payload_t entry;
          entry.number = int'(received[1]);
          entry.bytes  = received_length;
          entry.words  = received;
          got.push_back(entry);
        end else begin
          cut++;
        end
        received.delete();
      end
    end
  end

  // Ports while a domain is in reset
  int abandons = 0, overflows = 0, overflows_before_cut = -1;
  int ready_in_core_reset = 0, ready_in_sdram_reset = 0, core_reset_cycles = 0, sdram_reset_cycles = 0;
  int requests_in_sdram_reset = 0;

  always @(posedge core_clk) begin
    if (abandon_pulse) abandons++;
    if (ping_overflow) overflows++;
  end

  // Sample the ports just after each falling edge, where the testbench makes
  // its changes, so they hold what the next rising edge will take
  always @(negedge core_clk) begin
    #1;
    if (core_reset) core_reset_cycles++;
    if (core_reset && weight_ready) ready_in_core_reset++;
    if (sdram_reset && weight_ready) ready_in_sdram_reset++;
  end

  always @(negedge sdram_clk) begin
    #1;
    if (sdram_reset) begin
      sdram_reset_cycles++;
      if (req_valid[CLIENT_MERGE]) requests_in_sdram_reset++;
    end
  end

  // Payload port, FIFO write port and SDRAM requests around each eth_tx reset
  output_monitor output_watch (
    .sdram_clk, .eth_tx_clk, .eth_tx_reset,
    .payload_valid, .payload_ready, .payload_data, .payload_last, .payload_length,
    .write_valid(dut.output_fifo.fifo.wr_valid), .write_ready(dut.output_fifo.fifo.wr_ready),
    .write_entry(dut.output_fifo.fifo.wr_data),
    .request_valid(req_valid[CLIENT_MERGE]), .request_ready(req_ready[CLIENT_MERGE]),
    .request_length(req_length[CLIENT_MERGE])
  );

  // Merger phases in which an eth_tx reset asserts. A PLL B loss of 450 us
  // is 56,250 cycles of eth_tx, and the short reset is four.
  localparam int LONG = 56250, SHORT = 4;
  localparam int PHASE_PASS = 0, PHASE_HEAD = 1, PHASE_DATA = 2, PHASE_LAST = 3, PHASE_SENT = 4, PHASE_FAN = 5,
                 PHASE_IDLE = 6;

  function automatic bit in_phase(input int phase);
    string name;
    name = dut.state.name();
    unique case (phase)
      PHASE_PASS: return (name == "PASS_ASK" || name == "PASS_WAIT") && received.size() > 0;
      PHASE_HEAD: return name == "SEND_HEAD";
      PHASE_DATA: return name == "SEND_DATA" && dut.step >= 9'd16 && dut.step < 9'd128;
      PHASE_LAST: return name == "PAIR_SENT" && dut.drain >= 3'd5;
      PHASE_SENT: return name == "PAIR_SENT" && dut.drain <= 3'd3;
      PHASE_FAN:  return name == "FAN_SEND";
      default:    return name == "IDLE" && !dut.job.valid && !dut.queued.valid;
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
          $sformatf("merge state %s, step %0d, %0d words on the port", dut.state.name(), dut.step,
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

  // Write a weight table from a falling edge, so the first entry meets the
  // next rising edge; returns the rising edges that the first entry waited
  task automatic write_weights(input logic [15:0] values [64], output int first_wait);
    first_wait = 0;
    for (int i = 0; i < 64; i++) begin
      bit taken;
      weight_valid   = 1'b1;
      weight_address = 6'(i);
      weight_data    = values[i];
      do begin
        #0 taken = weight_ready;
        @(posedge core_clk);
        if (i == 0) first_wait++;
        @(negedge core_clk);
      end while (!taken);
    end
    weight_valid = 1'b0;
  endtask

  // Drive one ping into the fan writer, beams two cycles apart
  int fan_file;
  task automatic drive_ping(input int ping, input int sweep, input int position, input int sector,
                            input int beams, input int fan_bins, input int samples, input int idle);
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
    bin_flags    <= '0;
    bin_ping_end <= 1'b1;
    @(posedge core_clk);
    bin_ping_end <= 1'b0;
    repeat (idle) @(posedge core_clk);
  endtask

  task automatic wait_payloads(input int count);
    int waited = 0;
    while (got.size() < count && waited < 400000) begin @(posedge eth_tx_clk); waited++; end
  endtask

  // Expected payloads: volume number, what may be missing, words
  localparam int WHOLE = 0, PREFIX = 1, GAP = 2;

  payload_t expected [$];
  int       expected_loss [$];
  string    case_folder;

  initial begin
    int          file, count, wrong, first_wrong, prefix_got, prefix_full, g, weight_wait;
    int          ping, sweep, position, sector, beams, fan_bins, samples, flags;
    int          core_wait, sdram_wait, number_after_reset;
    int          group_start, number_after_gaps;
    int          gap_got, gap_lost, gap_unexplained, gap_full;
    int          lost_total, requested_most, refused_most, first_not_descriptor, requested_wrong;
    bit          stopped;
    string       weight_text;
    logic [15:0] values [64];

    if (!$value$plusargs("case=%s", case_folder)) case_folder = "build/fan2/merger_reset";
    core_wait = -1;
    sdram_wait = -1;
    number_after_reset = -1;

    file = $fopen({case_folder, "/payloads.txt"}, "r");
    check("payload list opens", file != 0, {case_folder, "/payloads.txt"});
    while (file != 0 && !$feof(file)) begin
      payload_t entry;
      int loss;
      entry.words.delete();
      count = $fscanf(file, "%d %d %d", entry.number, loss, entry.bytes);
      if (count != 3) break;
      for (int w = 0; w < (entry.bytes + 3) / 4; w++) begin
        logic [31:0] value;
        void'($fscanf(file, "%h", value));
        entry.words.push_back(value);
      end
      expected.push_back(entry);
      expected_loss.push_back(loss);
    end
    if (file != 0) $fclose(file);
    fan_file = $fopen({case_folder, "/fans.hex"}, "r");
    file = $fopen({case_folder, "/pings.txt"}, "r");
    check("case reads", file != 0 && fan_file != 0 && expected.size() == 160,
          $sformatf("%0d payloads", expected.size()));

    repeat (4) @(posedge sdram_clk);
    core_reset   <= 1'b0;
    sdram_reset  <= 1'b0;
    eth_tx_reset <= 1'b0;
    while (!memory_ready) @(posedge sdram_clk);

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
      end

      // Core reset in the read-out of volume 3, weights offered in the first cycle after it
      if (ping == 32) begin
        wait_payloads(40);
        $display("core reset before ping 32, %0d datagrams of volumes 2 and 3 out", got.size());
        check("core reset hits the read-out of volume 3", int'(dut.state) != 0 && got.size() < 64,
              $sformatf("merge state %0d, %0d datagrams", dut.state, got.size()));
        @(negedge core_clk);
        core_reset = 1'b1;
        repeat (20) @(negedge core_clk);
        core_reset = 1'b0;
        write_weights(values, core_wait);
        number_after_reset = int'(volume_number);
      end

      // Sdram reset in the read-out of volume 4, weights offered in the first core cycle after it
      else if (ping == 40) begin
        wait_payloads(72);
        $display("sdram reset before ping 40, %0d datagrams of volumes 2 to 4 out", got.size());
        check("sdram reset hits the read-out of volume 4", int'(dut.state) != 0 && got.size() < 96,
              $sformatf("merge state %0d, %0d datagrams", dut.state, got.size()));
        @(negedge sdram_clk);
        sdram_reset = 1'b1;
        repeat (20) @(negedge sdram_clk);
        sdram_reset = 1'b0;
        @(negedge core_clk);
        write_weights(values, sdram_wait);
      end

      // Eth_tx resets, long and short, in each phase of the read-out of volume 5
      else if (ping == 48) begin
        group_start = -1;
        for (int waited = 0; waited < 400000; waited++) begin
          @(posedge eth_tx_clk);
          if (group_start < 0 && got.size() > 0 && got[got.size() - 1].number == 5) group_start = got.size() - 1;
          if (group_start >= 0 && got.size() >= group_start + 2) break;
        end
        $display("eth_tx resets before ping 48, %0d datagrams of volumes 2 to 5 out", got.size());
        check("eth_tx resets start in the read-out of volume 5", group_start >= 0, "");
        reset_eth_tx(PHASE_DATA, SHORT, "1, short, data words");
        reset_eth_tx(PHASE_HEAD, SHORT, "2, short, header words");
        reset_eth_tx(PHASE_PASS, SHORT, "3, short, merge reads");
        reset_eth_tx(PHASE_LAST, SHORT, "4, short, last words in flight");
        reset_eth_tx(PHASE_DATA, LONG, "5, long, data words");
        reset_eth_tx(PHASE_HEAD, LONG, "6, long, header words");
        reset_eth_tx(PHASE_PASS, LONG, "7, long, merge reads");
        reset_eth_tx(PHASE_SENT, LONG, "8, long, after the last word");
        reset_eth_tx(PHASE_FAN, LONG, "9, long, fan header");
        reset_eth_tx(PHASE_FAN, SHORT, "10, short, fan header");
      end

      // Long eth_tx reset with the merger idle, so the job of volume 6 arrives in it
      else if (ping == 55) begin
        for (int waited = 0; waited < 400000 && !(int'(dut.state) == 0 && !dut.job.valid); waited++)
          @(posedge eth_tx_clk);
        repeat (1000) @(posedge core_clk);
        number_after_gaps = int'(volume_number);
        fork
          reset_eth_tx(PHASE_IDLE, LONG, "11, long, merger idle");
        join_none
      end

      // Sdram reset in the last ping of sweep 7, once volume 6 is out
      else if (ping == 63) begin
        for (int waited = 0; waited < 600000; waited++) begin
          @(posedge eth_tx_clk);
          if (got.size() > 0 && got[got.size() - 1].words[4][2] && got[got.size() - 1].number == 6) break;
        end
        $display("sdram reset in ping 63, the last of sweep 7, with the merger %s", dut.state.name());
        fork
          begin
            repeat (1000) @(negedge core_clk);
            @(negedge sdram_clk);
            overflows_before_cut = overflows;
            sdram_reset = 1'b1;
            repeat (20) @(negedge sdram_clk);
            sdram_reset = 1'b0;
          end
        join_none
      end

      else if (weight_text != "-") begin
        @(negedge core_clk);
        write_weights(values, weight_wait);
        repeat (50) @(posedge core_clk);
      end
      if (ping % 8 == 0) $display("sweep %0d from ping %0d", sweep, ping);
      drive_ping(ping, sweep, position, sector, beams, fan_bins, samples, (ping % 8 == 7) ? 0 : 4000);
    end

    // Let the last volume out
    repeat (600000) @(posedge eth_tx_clk) if (got.size() > 0 && got[got.size() - 1].words[4][2]
                                              && got[got.size() - 1].number == 6) break;
    repeat (2000) @(posedge eth_tx_clk);

    // Compare in order; volume 4 may stop after any datagram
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
      same = g < got.size() && got[g].bytes == expected[e].bytes && got[g].words.size() == expected[e].words.size();
      for (int w = 0; same && w < expected[e].words.size(); w++)
        if (got[g].words[w] !== expected[e].words[w]) same = 1'b0;

      // Only the datagrams that an eth_tx reset found written whole may be missing
      if (expected_loss[e] == GAP) begin
        gap_full++;
        if (same) begin
          gap_got++;
          g++;
        end else if (output_watch.take_lost(expected[e].words)) begin
          gap_lost++;
        end else begin
          gap_unexplained++;
          if (gap_unexplained <= 4)
            $display("payload %0d (volume %0d, layer %0d, word 3 0x%08x) missing and not lost by the rule", e,
                     expected[e].number, expected[e].words[0][7:0], expected[e].words[3]);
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
        if (first_wrong < 0) first_wrong = e;
        if (wrong <= 8 && g < got.size())
          for (int w = 0; w < expected[e].words.size() && w < got[g].words.size(); w++)
            if (got[g].words[w] !== expected[e].words[w]) begin
              $display("payload %0d (volume %0d) word %0d: 0x%08x, model 0x%08x", e, expected[e].number, w,
                       got[g].words[w], expected[e].words[w]);
              break;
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
      if (output_watch.requested_in[r] > ((reset_phase[r] == PHASE_PASS) ? 256 : 0)) requested_wrong++;
      if (output_watch.refused_in[r] > refused_most) refused_most = output_watch.refused_in[r];
      if (output_watch.first_entry_kind[r] != 2) first_not_descriptor++;
    end
    check("payload count", g == got.size(), $sformatf("%0d received whole, %0d matched in order", got.size(), g));
    check("volumes 2, 3 and 6 bit-equal to the model", wrong == 0,
          $sformatf("%0d of 96 wrong, first %0d", wrong, first_wrong));
    check("volume 4 sends a prefix and stops at the sdram reset", prefix_got > 0 && prefix_got < prefix_full,
          $sformatf("%0d of %0d datagrams", prefix_got, prefix_full));
    check("at most the datagram in flight is cut", cut <= 1, $sformatf("%0d cut", cut));
    check("eleven eth_tx resets", output_watch.resets == 11, $sformatf("%0d", output_watch.resets));
    check("volume 5 misses only datagrams written whole before a reset", gap_unexplained == 0
          && gap_got + gap_lost == gap_full,
          $sformatf("%0d of %0d missing and not lost by the rule", gap_unexplained, gap_full));
    check("every datagram written whole before a reset is lost", gap_lost == lost_total
          && output_watch.lost_checked == lost_total,
          $sformatf("%0d lost in %0d resets, %0d of them missing in order", lost_total, output_watch.resets,
                    gap_lost));
    check("every datagram taken whole was written whole", output_watch.delivered_unwritten == 0
          && output_watch.strays == 0, $sformatf("%0d not written whole, %0d entries outside a datagram",
          output_watch.delivered_unwritten, output_watch.strays));
    check("no SDRAM read starts in a hold but the pass in flight", requested_wrong == 0,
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
    check("volume 5 shown in VOLUME_NUMBER after its read-out", number_after_gaps == 5,
          $sformatf("%0d", number_after_gaps));
    check("weight port refuses throughout core reset", core_reset_cycles > 0 && ready_in_core_reset == 0,
          $sformatf("ready in %0d of %0d cycles", ready_in_core_reset, core_reset_cycles));
    check("weight port refuses throughout sdram reset", ready_in_sdram_reset == 0,
          $sformatf("ready in %0d cycles", ready_in_sdram_reset));
    check("weight offered in the first cycle after core reset taken there", core_wait == 1,
          $sformatf("taken after %0d cycles", core_wait));
    check("weight offered in the first cycle after sdram reset taken", sdram_wait >= 1 && sdram_wait <= 8,
          $sformatf("taken after %0d cycles", sdram_wait));
    check("no SDRAM request in sdram reset", sdram_reset_cycles > 0 && requests_in_sdram_reset == 0,
          $sformatf("%0d of %0d cycles", requests_in_sdram_reset, sdram_reset_cycles));
    check("volume number shown again after core reset", number_after_reset == 2 && volume_number == 32'd6,
          $sformatf("%0d after the reset, %0d at the end", number_after_reset, volume_number));
    check("sweep cut in its last ping by the sdram reset counted once", abandons == 1,
          $sformatf("%0d counted", abandons));
    check("fan writer kept every bin but the ping cut by the reset", overflows_before_cut == 0 && overflows == 1,
          $sformatf("%0d overflows before the cut, %0d in all", overflows_before_cut, overflows));
    check("SDRAM command timing", memory.timing_errors() == 0,
          $sformatf("%0d model errors", memory.timing_errors()));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
