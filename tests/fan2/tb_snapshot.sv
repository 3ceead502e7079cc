// Snapshot testbench on the SDRAM model
`timescale 1ns/1ps
module tb_snapshot;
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

  // Payloads as they leave, with random stalls
  logic [31:0] received [$];
  logic [31:0] got [$][$];
  int          got_bytes [$];
  int          length_now = 0;

  always @(posedge eth_tx_clk) payload_ready <= ($urandom % 100) >= 25;

  always @(posedge eth_tx_clk) begin
    if (payload_valid && payload_ready) begin
      if (received.size() == 0) length_now = int'(payload_length);
      received.push_back(payload_data);
      if (payload_last) begin
        got.push_back(received);
        got_bytes.push_back(length_now);
        received.delete();
      end
    end
  end

  // Expected payloads, the stream and the pings
  logic [31:0] expected [$][$];
  int          expected_bytes [$];
  logic [31:0] stream [0:8700*64-1];
  int          ping_index [2], ping_number [2], ping_start [2];
  logic [31:0] ping_table [2];
  string       case_folder;

  // One output: 64 beats, then a gap to one output in 160 cycles
  task automatic drive_output(input int index);
    for (int s = 0; s < STAVES; s++) begin
      @(posedge core_clk);
      bb_valid  <= 1'b1;
      bb_stave  <= 6'(s);
      bb_sample <= 16'(64000 + index);
      bb_i      <= stream[index * STAVES + s][31:16];
      bb_q      <= stream[index * STAVES + s][15:0];
    end
    @(posedge core_clk);
    bb_valid <= 1'b0;
    repeat (95) @(posedge core_clk);
  endtask

  task automatic start_ping(input int which);
    @(posedge core_clk);
    ping_valid             <= 1'b1;
    ping_desc.ping_number  <= 16'(ping_number[which]);
    ping_sample            <= 16'(64000 + ping_index[which]);
    snap_start             <= 16'(ping_start[which]);
    ping_table_id          <= ping_table[which];
    @(posedge core_clk);
    ping_valid <= 1'b0;
  endtask

  task automatic arm();
    @(posedge core_clk);
    snapshot_arm <= 1'b1;
    @(posedge core_clk);
    snapshot_arm <= 1'b0;
  endtask

  initial begin
    int  file, count, bytes, wrong, first_wrong, outputs;
    bit  busy_through, busy_refused;
    if (!$value$plusargs("case=%s", case_folder)) case_folder = "build/fan2/snapshot";

    file = $fopen({case_folder, "/payloads.txt"}, "r");
    check("payload list opens", file != 0, {case_folder, "/payloads.txt"});
    while (file != 0 && !$feof(file)) begin
      logic [31:0] words [$];
      words.delete();
      count = $fscanf(file, "%d", bytes);
      if (count != 1) break;
      for (int w = 0; w < (bytes + 3) / 4; w++) begin
        logic [31:0] value;
        void'($fscanf(file, "%h", value));
        words.push_back(value);
      end
      expected.push_back(words);
      expected_bytes.push_back(bytes);
    end
    if (file != 0) $fclose(file);
    file = $fopen({case_folder, "/pings.txt"}, "r");
    for (int k = 0; k < 2; k++)
      count = $fscanf(file, "%d %d %d %h", ping_index[k], ping_number[k], ping_start[k], ping_table[k]);
    $fclose(file);
    outputs = 8700;
    $readmemh({case_folder, "/baseband.hex"}, stream);
    check("case reads", expected.size() == 2048 && count == 4, $sformatf("%0d payloads", expected.size()));

    repeat (4) @(posedge sdram_clk);
    core_reset   <= 1'b0;
    sdram_reset  <= 1'b0;
    eth_tx_reset <= 1'b0;
    while (!memory_ready) @(posedge sdram_clk);

    // First snapshot: armed early, its window wraps the output count
    $display("snapshot 0: ping %0d, SNAP_START %0d, window wraps sample 65535", ping_number[0], ping_start[0]);
    arm();
    busy_through = 1'b1;
    for (int n = 0; n < 4400; n++) begin
      if (n == ping_index[0]) start_ping(0);
      drive_output(n);
      if (!snapshot_busy && n > 0) busy_through = 1'b0;
    end
    begin
      int waited = 0;
      while (snapshot_busy && waited < 2000000) begin @(posedge core_clk); waited++; end
    end
    check("busy from arm until the last datagram is queued",
          busy_through && !snapshot_busy && got.size() >= 1022,
          $sformatf("%0d datagrams out when busy fell", got.size()));

    // An arm while busy is ignored; then the second snapshot
    $display("snapshot 1: ping %0d, SNAP_START %0d", ping_number[1], ping_start[1]);
    arm();
    busy_refused = snapshot_busy;
    for (int n = 4400; n < outputs; n++) begin
      if (n == ping_index[1]) start_ping(1);
      drive_output(n);
    end
    begin
      int waited = 0;
      while ((snapshot_busy || got.size() < 2048) && waited < 2000000) begin @(posedge core_clk); waited++; end
    end
    repeat (200) @(posedge eth_tx_clk);
    check("second arm makes the unit busy", busy_refused, "");

    // Compare every payload
    wrong = 0;
    first_wrong = -1;
    for (int e = 0; e < expected.size() && e < got.size(); e++) begin
      bit same;
      same = got_bytes[e] == expected_bytes[e] && got[e].size() == expected[e].size();
      for (int w = 0; same && w < expected[e].size(); w++) if (got[e][w] !== expected[e][w]) same = 1'b0;
      if (!same) begin
        wrong++;
        if (first_wrong < 0) begin
          first_wrong = e;
          for (int w = 0; w < expected[e].size() && w < got[e].size(); w++)
            if (got[e][w] !== expected[e][w]) begin
              $display("payload %0d word %0d: 0x%08x, model 0x%08x", e, w, got[e][w], expected[e][w]);
              break;
            end
        end
      end
    end
    check("payload count", got.size() == expected.size(),
          $sformatf("%0d received, %0d expected", got.size(), expected.size()));
    check("snapshot payloads bit-equal to the model encoder", wrong == 0 && got.size() == expected.size(),
          $sformatf("%0d wrong, first %0d", wrong, first_wrong));
    check("SDRAM command timing", memory.timing_errors() == 0,
          $sformatf("%0d model errors", memory.timing_errors()));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
