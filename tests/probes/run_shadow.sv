// Sequencer run after a core reset probe
`timescale 1ns/1ps
module probe_run_shadow;
  import sonar_pkg::*;

  logic core_clk = 1'b0, tx_clk = 1'b0;
  logic core_reset = 1'b1, tx_reset = 1'b1;
  always #4.1667 core_clk = ~core_clk;
  always #9.765625 tx_clk = ~tx_clk;

  // Model the run bit of the register file
  logic run_register;
  logic set_run = 1'b0;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset)   run_register <= 1'b0;
    else if (set_run) run_register <= 1'b1;

  config_t settings;

  always_comb begin
    settings              = '0;
    settings.run          = run_register;
    settings.ping_samples = 16'd256;
    settings.pulse_cycles = 9'd8;
    settings.sector_order = 24'hFAC688;
  end

  logic        delay_write_ready, desc_valid;
  ping_desc_t  desc;
  logic        sample_level, sync_level, ping_start, pulse_fired, pinging;
  logic [15:0] pulse_tick, pulse_length;
  logic [11:0] delays [PROJECTORS];

  ping_sequencer dut (
    .tx_clk, .tx_reset, .core_clk, .core_reset, .settings,
    .delay_write_valid(1'b0), .delay_write_address('0), .delay_write_data('0), .delay_write_ready,
    .desc_valid, .desc, .desc_ready(1'b1), .link_up(1'b1),
    .sample_level, .sync_level, .ping_start, .pulse_fired, .pulse_tick, .pulse_length, .delays, .pinging
  );

  // Count the tx cycles in which an announcement would fire
  // fire is what the sequencer samples at its announcement point, so a
  // high fire after the reset is a ping announced on the RUN of before it.
  bit measuring = 1'b0;
  int open_cycles = 0;
  always @(posedge tx_clk) if (measuring && dut.fire) open_cycles++;

  task automatic pulse_run();
    @(negedge core_clk);
    set_run = 1'b1;
    @(negedge core_clk);
    set_run = 1'b0;
  endtask

  // Stop a run that hangs
  initial begin
    #1s;
    check_pkg::check(1'b0, "run_finished", "time-out at 1 s");
    $display("%0d passed, %0d failed", check_pkg::passed, check_pkg::failed);
    $fatal(1, "run_shadow: time-out");
  end

  localparam int TRIALS = 40;

  initial begin
    int worst = 0, opened = 0, run_seen = 0, held_seen = 0, fired_in_reset = 0;

    repeat (10) @(negedge core_clk);
    core_reset = 1'b0;
    tx_reset   = 1'b0;
    repeat (20) @(negedge core_clk);
    pulse_run();
    repeat (200) @(negedge core_clk);

    for (int trial = 0; trial < TRIALS; trial++) begin
      // Step the reset release against the tx clock
      #(0.37 * trial);
      if (dut.shadow_run) run_seen++;
      core_reset = 1'b1;
      repeat (20) @(negedge core_clk);
      if (dut.core_held) held_seen++;
      if (dut.fire) fired_in_reset++;
      open_cycles = 0;
      measuring   = 1'b1;
      core_reset  = 1'b0;
      repeat (100) @(negedge core_clk);
      measuring = 1'b0;
      if (open_cycles > 0) opened++;
      if (open_cycles > worst) worst = open_cycles;
      $display("%t trial %0d: %0d tx cycles with fire high after the release", $time, trial, open_cycles);

      // Set the run again for the next trial
      pulse_run();
      repeat (200) @(negedge core_clk);
    end

    check_pkg::check(run_seen == TRIALS, "run_set_before_each_reset",
                     $sformatf("the sequencer held RUN at %0d of %0d resets", run_seen, TRIALS));
    check_pkg::check(held_seen == TRIALS && fired_in_reset == 0, "no_fire_during_reset",
                     $sformatf("core seen in reset at %0d of %0d, fire high in %0d", held_seen, TRIALS,
                               fired_in_reset));

    // RUN returns to its default with the core reset (specification, "What
    // a reset of one domain does"), and a ping is announced only while RUN
    // is set (interface specification, "Ping sync code")
    check_pkg::check(worst == 0, "no_fire_on_old_run",
                     $sformatf("%0d of %0d trials left fire high after the release, up to %0d tx cycles", opened,
                               TRIALS, worst));

    $display("%0d passed, %0d failed", check_pkg::passed, check_pkg::failed);
    if (check_pkg::failed != 0) $fatal(1, "run_shadow: %0d checks failed", check_pkg::failed);
    $finish;
  end

endmodule
