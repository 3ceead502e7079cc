// Detector testbench against the reference bins
`timescale 1ns/1ps
module tb_detector;
  import sonar_pkg::*;

  logic clk = 1'b0;
  logic reset = 1'b1;
  always #4.167 clk = ~clk;

  logic [5:0]           detect_shift;
  logic                 beam_valid = 1'b0;
  logic [BEAM_BITS-1:0] beam_index;
  logic [15:0]          beam_sample;
  logic signed [23:0]   beam_i, beam_q;
  logic                 beam_ping_start = 1'b0, beam_ping_end = 1'b0;
  ping_desc_t           beam_desc;
  ping_flags_t          beam_flags;
  logic [BEAM_BITS-1:0] beam_count;
  logic                 bin_valid, bin_ping_start, bin_ping_end;
  logic [BEAM_BITS-1:0] bin_beam, bin_beam_count;
  logic [12:0]          bin_index;
  logic [15:0]          bin_value;
  ping_desc_t           bin_desc;
  ping_flags_t          bin_flags;

  detector dut (.*);

  int passed = 0, failed = 0;
  int expected_file, input_file;
  int bins_seen = 0, bins_wrong = 0, starts = 0, ends = 0, order_errors = 0;
  bit in_ping = 1'b0;

  // Cycle of each last sample of a bin and of each ping event, for the latency
  localparam int BIN_LATENCY   = 10;
  localparam int EVENT_LATENCY = 11;
  int cycle = 0;
  int bin_due[$], start_due[$], end_due[$];
  int late_bins = 0, late_events = 0;

  task automatic check(input string name, input bit ok, input string detail);
    if (ok) passed++; else failed++;
    $display("check %-44s %s  %s", name, ok ? "passed" : "FAILED", detail);
  endtask

  // Compare every bin with the next expected line
  always @(posedge clk) begin
    cycle++;
    if (beam_valid && beam_sample[1:0] == 2'd3) bin_due.push_back(cycle + BIN_LATENCY);
    if (beam_ping_start) start_due.push_back(cycle + EVENT_LATENCY);
    if (beam_ping_end) end_due.push_back(cycle + EVENT_LATENCY);
    if (bin_ping_start && (start_due.size() == 0 || start_due.pop_front() != cycle)) late_events++;
    if (bin_ping_end && (end_due.size() == 0 || end_due.pop_front() != cycle)) late_events++;
    if (bin_valid && (bin_due.size() == 0 || bin_due.pop_front() != cycle)) late_bins++;
    if (bin_ping_start) begin starts++; in_ping = 1'b1; end
    if (bin_valid) begin
      int beam, index, value;
      if (!in_ping) order_errors++;
      if ($fscanf(expected_file, "%d %d %d\n", beam, index, value) != 3) begin
        bins_wrong++;
      end else if (beam != int'(bin_beam) || index != int'(bin_index) || value != int'(bin_value)) begin
        bins_wrong++;
        if (bins_wrong <= 5)
          $display("bin beam %0d bin %0d value %0d, expected beam %0d bin %0d value %0d",
                   bin_beam, bin_index, bin_value, beam, index, value);
      end
      bins_seen++;
    end
    if (bin_ping_end) begin ends++; in_ping = 1'b0; end
  end

  initial begin
    string directory;
    int pings, shift, beams, samples;
    int expected_total;
    if (!$value$plusargs("cases=%s", directory)) directory = "build/fan";
    input_file    = $fopen({directory, "/detector_in.txt"}, "r");
    expected_file = $fopen({directory, "/detector_expected.txt"}, "r");
    check("case files open", input_file != 0 && expected_file != 0, directory);
    if (input_file == 0 || expected_file == 0) begin
      $display("%0d passed, %0d failed", passed, failed + 1);
      $finish;
    end
    void'($fscanf(input_file, "%d\n", pings));
    beam_desc  = '0;
    beam_flags = '0;
    repeat (5) @(posedge clk);
    reset <= 1'b0;
    expected_total = 0;

    for (int p = 0; p < pings; p++) begin
      void'($fscanf(input_file, "%d %d %d\n", shift, beams, samples));
      expected_total += beams * (samples / 4);
      $display("ping %0d: %0d beams, %0d samples, shift %0d", p, beams, samples, shift);
      @(posedge clk);
      detect_shift    <= 6'(shift);
      beam_count      <= BEAM_BITS'(beams);
      beam_desc.ping_number <= 16'(p);
      beam_ping_start <= 1'b1;
      @(posedge clk);
      beam_ping_start <= 1'b0;

      // One beam every four cycles, with random extra gaps
      for (int n = 0; n < samples; n++) begin
        for (int b = 0; b < beams; b++) begin
          int i_value, q_value;
          void'($fscanf(input_file, "%h %h\n", i_value, q_value));
          beam_valid  <= 1'b1;
          beam_index  <= BEAM_BITS'(b);
          beam_sample <= 16'(n);
          beam_i      <= 24'(i_value);
          beam_q      <= 24'(q_value);
          @(posedge clk);
          beam_valid <= 1'b0;
          repeat (3 + ($urandom % 4 == 0 ? $urandom % 5 : 0)) @(posedge clk);
        end
      end
      beam_flags    <= 4'(p);
      beam_ping_end <= 1'b1;
      @(posedge clk);
      beam_ping_end <= 1'b0;
      repeat (3) @(posedge clk);
    end
    repeat (20) @(posedge clk);

    check("every bin equals the reference", bins_wrong == 0 && bins_seen == expected_total,
          $sformatf("%0d of %0d bins, %0d wrong", bins_seen, expected_total, bins_wrong));
    check("bins lie between ping start and end", order_errors == 0 && starts == pings && ends == pings,
          $sformatf("%0d starts, %0d ends, %0d outside", starts, ends, order_errors));
    check("bins come 10 cycles after their last sample", late_bins == 0 && bin_due.size() == 0,
          $sformatf("%0d late or early, %0d never came", late_bins, bin_due.size()));
    check("ping events keep their delay of 11 cycles", late_events == 0 && start_due.size() == 0
          && end_due.size() == 0, $sformatf("%0d late or early", late_events));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
