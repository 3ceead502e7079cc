// Bus crossing under one-sided resets
`timescale 1ps/1ps

module tb_bus_sync;

  localparam int WIDTH = 32;

  // Synchronizer latency in rising edges, without metastability
  localparam int SYNC_EDGES = 2;

  // Inputs and releases change this long after a clock edge
  localparam int DRIVE = 101;

  localparam int PHASE_STEP      = 250;
  localparam int CONTINUOUS_STEP = 500;
  localparam int RATIOS          = 8;

  // Half periods in ps, all multiples of 4, with the destination clock
  // 2 ps off that grid, so the two clocks never share an edge and every
  // reset and input change (odd times) falls between edges
  int    source_halves      [RATIOS] = '{4168, 9768, 4168, 5000, 4168, 4000, 4168, 16668};
  int    destination_halves [RATIOS] = '{9768, 4168, 5000, 4168, 4000, 4168, 16668, 4168};
  string ratio_names        [RATIOS] = '{"core to tx", "tx to core", "core to sdram", "sdram to core",
                                         "core to eth_tx", "eth_tx to core", "fast to slow 4:1",
                                         "slow to fast 1:4"};

  int   source_half      = 4168;
  int   destination_half = 4168;
  logic src_clk = 1'b0;
  logic dst_clk = 1'b0;

  initial forever begin
    #(source_half);
    src_clk = ~src_clk;
  end

  initial begin
    #1234;
    forever begin
      #(destination_half);
      dst_clk = ~dst_clk;
    end
  end

  logic             src_reset = 1'b1;
  logic             dst_reset = 1'b1;
  logic             src_valid = 1'b0;
  logic [WIDTH-1:0] src_data  = '0;
  logic             src_busy;
  logic             dst_valid;
  logic [WIDTH-1:0] dst_data;

  bus_sync #(.WIDTH(WIDTH)) dut (.*);

  // Bounds of the specification, for the synchronizer latency above
  longint source_period, destination_period, min_period;
  longint latency, round_trip, source_bound, destination_bound;

  function automatic void derive_bounds();
    source_period      = 2 * source_half;
    destination_period = 2 * destination_half;
    min_period         = source_period < destination_period ? source_period : destination_period;
    latency            = 2 * source_period + (SYNC_EDGES + 1) * destination_period;
    round_trip         = (SYNC_EDGES + 2) * (source_period + destination_period);
    destination_bound  = (SYNC_EDGES + 3) * (source_period + destination_period);
    source_bound       = (SYNC_EDGES + 3) * source_period + (2 * SYNC_EDGES + 3) * destination_period;
  endfunction

  // Scoreboard
  typedef struct {
    logic [WIDTH-1:0] word;
    longint           taken;
    bit               droppable;
  } entry_t;

  entry_t           expected [$];
  bit               shown [logic [WIDTH-1:0]];
  bit               one_shot;
  logic [WIDTH-1:0] current;
  longint           last_taken;
  longint           last_dst_release = 0;
  longint           last_release     = 0;
  longint           held_changed     = 0;
  longint           data_changed     = 0;
  logic [WIDTH-1:0] held_at_edge;
  longint           held_age;
  int unsigned      word_count = 0;
  event             delivered_event;

  // Fault counts of one group
  int     lost_faults, torn_faults, bound_faults, stall_faults, latency_faults;
  int     trials, delivered, dropped;
  longint worst_settle, worst_latency;
  string  first_faults [$];

  function automatic void fault(ref int counter, input string text);
    counter++;
    if (first_faults.size() < 4) first_faults.push_back($sformatf("  at %0t ps: %s", $time, text));
  endfunction

  function automatic logic [WIDTH-1:0] next_word();
    word_count++;
    return WIDTH'(word_count * 32'h9E3779B1);
  endfunction

  // Record every word the crossing takes
  // A word given while src_busy is high replaces the one waiting, which
  // only the source that sends all the time does.
  always @(posedge src_clk) begin
    if (!src_reset && src_valid) begin
      shown[src_data] = 1'b1;
      current         = src_data;
      last_taken      = $time;
      if (one_shot) expected.push_back('{src_data, $time, 1'b0});
    end
  end

  // Mark each delivery, as a reference for the reset phase
  always @(posedge dst_clk) if (dst_valid && !dst_reset) -> delivered_event;

  // Track the age of the held word
  initial forever begin
    @(dut.held);
    held_changed = $time;
  end

  // Check every delivery against the words taken, in order
  always @(posedge dst_clk) begin
    held_at_edge = dut.held;
    held_age     = $time - held_changed;
    if (one_shot && dst_valid && !dst_reset) deliver(dst_data);
  end

  function automatic void deliver(logic [WIDTH-1:0] word);
    longint bound;
    while (expected.size() > 0 && expected[0].word != word && expected[0].droppable) begin
      void'(expected.pop_front());
      dropped++;
    end
    if (expected.size() == 0 || expected[0].word != word) begin
      fault(lost_faults, $sformatf("word %h delivered, %s expected", word,
                                   expected.size() ? $sformatf("%h", expected[0].word) : "none"));
      return;
    end
    bound = expected[0].taken + latency + destination_period;
    if (expected[0].taken < last_release + destination_bound + 2 * round_trip) bound += round_trip;
    if (last_dst_release + 2 * destination_period > bound) bound = last_dst_release + 2 * destination_period;
    if ($time > bound)
      fault(latency_faults, $sformatf("word %h delivered %0d ps after it was taken, bound %0d ps",
                                      word, $time - expected[0].taken, bound - expected[0].taken));
    if ($time - expected[0].taken > worst_latency && bound == expected[0].taken + latency + destination_period)
      worst_latency = $time - expected[0].taken;
    void'(expected.pop_front());
    delivered++;
  endfunction

  // Check that every word shown was held long enough to have settled
  initial forever begin
    @(dst_data);
    if (!dst_reset) begin
      if (dst_data != held_at_edge || held_age < min_period)
        fault(torn_faults, $sformatf("destination took %h while the held word was %0d ps old",
                                     dst_data, held_age));
      if (dst_data != '0 && !shown.exists(dst_data))
        fault(torn_faults, $sformatf("destination shows %h, which the source never took", dst_data));
    end
    data_changed = $time;
  end

  // Drive one word in a free cycle; returns at the edge that takes it
  task automatic send(logic [WIDTH-1:0] word, bit at_once);
    longint deadline = $time + 4 * round_trip;
    if (!at_once) begin
      @(posedge src_clk);
      #DRIVE;
    end
    while (src_busy || src_reset) begin
      if (in_pulse) deadline = $time + 4 * round_trip;
      if ($time > deadline) begin
        fault(stall_faults, "the source stayed busy");
        return;
      end
      @(posedge src_clk);
      #DRIVE;
    end
    src_valid = 1'b1;
    src_data  = word;
    @(posedge src_clk);
    // Drop the word with the valid, as a user that moves on would
    fork
      begin
        #DRIVE;
        src_valid = 1'b0;
        src_data  = ~word;
      end
    join_none
  endtask

  // Reset pulses, asserted at once and released after an edge
  bit     pulse_destination;
  int     pulse_hold;
  bit     in_pulse = 1'b0;
  longint release_edge;

  task automatic pulse();
    in_pulse = 1'b1;
    if (pulse_destination) dst_reset = 1'b1;
    else begin
      src_reset = 1'b1;
      if (one_shot) begin
        foreach (expected[i]) if (expected[i].taken > $time - 2 * source_period) expected[i].droppable = 1'b1;
        current = '0;
      end
    end
    fork
      begin
        if (pulse_destination) repeat (pulse_hold) @(posedge dst_clk);
        else                   repeat (pulse_hold) @(posedge src_clk);
        release_edge = $time;
        #DRIVE;
        if (pulse_destination) begin
          dst_reset        = 1'b0;
          last_dst_release = release_edge;
        end else begin
          src_reset = 1'b0;
        end
        last_release = release_edge;
        in_pulse = 1'b0;
      end
    join_none
  endtask

  // Bring both sides back after a stall
  task automatic recover();
    @(posedge src_clk);
    #DRIVE;
    src_reset = 1'b1;
    dst_reset = 1'b1;
    src_valid = one_shot ? 1'b0 : 1'b1;
    repeat (3) @(posedge src_clk);
    repeat (3) @(posedge dst_clk);
    expected.delete();
    current = one_shot ? '0 : src_data;
    #DRIVE;
    src_reset = 1'b0;
    @(posedge dst_clk);
    #DRIVE;
    dst_reset        = 1'b0;
    last_dst_release = $time - DRIVE;
    #(4 * round_trip);
  endtask

  // Wait until the destination shows the source's word
  task automatic settle(longint timeout);
    longint deadline = $time + timeout;
    while ((dst_data != current || (one_shot && expected.size() != 0) || src_busy) && $time < deadline)
      #(min_period / 2 * 2 + 1);
  endtask

  // Check the word shown after a reset against the bound
  task automatic check_bound(bit destination);
    longint bound = destination ? destination_bound : source_bound;
    longint limit;
    #(DRIVE + 2);
    limit = release_edge + bound;
    if (last_taken > release_edge && last_taken + round_trip + latency > limit)
      limit = last_taken + round_trip + latency;
    #(limit + round_trip - $time);
    if (dst_data != current)
      fault(bound_faults, $sformatf("destination shows %h, source holds %h, %0d ps after the release",
                                    dst_data, current, $time - release_edge));
    else if (data_changed > limit)
      fault(bound_faults, $sformatf("destination took the source's word %0d ps after the release, bound %0d ps",
                                    data_changed - release_edge, limit - release_edge));
    else if (limit == release_edge + bound && data_changed > release_edge
             && data_changed - release_edge > worst_settle)
      worst_settle = data_changed - release_edge;
  endtask

  // Check that words still cross after a reset
  // Two or three words, so each trial leaves the request toggle at the
  // other level from the trials two before it
  task automatic resume(longint timeout);
    int stalls_before = stall_faults;
    if (one_shot) begin
      for (int i = 0; i < 2 + (trials / 2) % 2; i++) begin
        if (i > 0) #(DRIVE + 2);
        send(next_word(), i > 0);
        if (stall_faults != stalls_before) break;
      end
    end else begin
      @(posedge src_clk);
      #DRIVE;
      src_data = next_word();
    end
    settle(timeout);
    if (stall_faults == stalls_before && (dst_data != current || (one_shot && expected.size() != 0)))
      fault(stall_faults, $sformatf("words stopped crossing, destination shows %h, source holds %h, %0d waiting",
                                    dst_data, current, expected.size()));
    if (stall_faults != stalls_before) recover();
  endtask

  // One word taken, one reset at a phase of its handshake
  task automatic one_shot_trial(bit destination, longint phase, int hold, bit access);
    longint phase_odd = phase | 1;
    pulse_destination = destination;
    pulse_hold        = hold;
    if (phase_odd > 0) begin
      send(next_word(), 1'b0);
      #(phase_odd);
      pulse();
    end else begin
      @(posedge src_clk);
      #(-phase_odd);
      pulse();
      send(next_word(), 1'b0);
    end
    wait (!in_pulse);
    if (!destination && access) send(next_word(), 1'b1);
    check_bound(destination);
    resume(8 * round_trip);
    trials++;
  endtask

  // A source that sends all the time, reset at a phase after a transfer
  task automatic continuous_trial(bit destination, longint phase, int hold);
    pulse_destination = destination;
    pulse_hold        = hold;
    @(delivered_event);
    #(phase | 1);
    pulse();
    wait (!in_pulse);
    check_bound(destination);
    resume(8 * round_trip);
    trials++;
  endtask

  int    group_passed = 0;
  int    group_failed = 0;

  function automatic void report(bit ok, string text);
    if (ok) begin
      $display("PASS %s", text);
      group_passed++;
    end else begin
      $display("FAIL %s", text);
      group_failed++;
    end
  endfunction

  task automatic run_group(int ratio, bit continuous, bit destination);
    longint first, last, step;
    string  name, side, kind;
    int     index = 0;
    lost_faults    = 0;
    torn_faults    = 0;
    bound_faults   = 0;
    stall_faults   = 0;
    latency_faults = 0;
    trials         = 0;
    delivered      = 0;
    dropped        = 0;
    worst_settle   = 0;
    worst_latency  = 0;
    first_faults.delete();
    one_shot = 1'b0;
    side = destination ? "destination" : "source";
    kind = continuous ? "continuous" : "one-word";
    name = $sformatf("%s, %s reset, %s source", ratio_names[ratio], side, kind);
    $display("tb_bus_sync: %s (source %0d ps, destination %0d ps)", name, source_period, destination_period);

    if (continuous) begin
      @(posedge src_clk);
      #DRIVE;
      src_valid = 1'b1;
      src_data  = next_word();
      current   = src_data;
    end else begin
      @(posedge src_clk);
      #DRIVE;
      src_valid = 1'b0;
    end
    #(8 * round_trip + 1);
    settle(8 * round_trip);
    one_shot = !continuous;

    step  = continuous ? CONTINUOUS_STEP : PHASE_STEP;
    first = destination && !continuous ? -(source_period + 3 * destination_period) : 0;
    last  = round_trip + 2 * source_period + 2 * destination_period;
    for (longint phase = first; phase <= last; phase += step) begin
      int hold = index % 3 == 0 ? 40 : 2 + index % 3;
      if (continuous) continuous_trial(destination, phase, hold);
      else            one_shot_trial(destination, phase, hold, index % 2 == 0);
      index++;
    end

    if (!continuous)
      report(lost_faults == 0 && latency_faults == 0,
             $sformatf("%s: every word delivered once, in order (%0d delivered, %0d taken in the two cycles before a source reset and dropped, %0d lost or repeated, %0d late, worst %0d ps against %0d ps)",
                       name, delivered, dropped, lost_faults, latency_faults, worst_latency, latency + destination_period));
    report(torn_faults == 0, $sformatf("%s: no torn word (%0d trials, %0d faults)", name, trials, torn_faults));
    report(bound_faults == 0,
           $sformatf("%s: source word shown after each reset (worst %0d ps against %0d ps, %0d faults)",
                     name, worst_settle, destination ? destination_bound : source_bound, bound_faults));
    report(stall_faults == 0, $sformatf("%s: handshake resumes (%0d stalls)", name, stall_faults));
    foreach (first_faults[i]) $display("%s", first_faults[i]);
  endtask

  initial begin
    for (int ratio = 0; ratio < RATIOS; ratio++) begin
      @(posedge src_clk);
      #DRIVE;
      src_reset        = 1'b1;
      dst_reset        = 1'b1;
      source_half      = source_halves[ratio];
      destination_half = destination_halves[ratio];
      derive_bounds();
      current          = '0;
      repeat (4) @(posedge src_clk);
      repeat (4) @(posedge dst_clk);
      #DRIVE;
      src_reset = 1'b0;
      @(posedge dst_clk);
      #DRIVE;
      dst_reset        = 1'b0;
      last_dst_release = $time - DRIVE;
      for (int continuous = 0; continuous < 2; continuous++)
        for (int destination = 0; destination < 2; destination++)
          run_group(ratio, continuous[0], destination[0]);
    end
    $display("%0d passed, %0d failed", group_passed, group_failed);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(64'd2_000_000_000_000);
    $display("FAIL tb_bus_sync finished within its time limit");
    $display("%0d passed, %0d failed", group_passed, group_failed + 1);
    $finish;
  end

endmodule
