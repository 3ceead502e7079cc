// SDRAM controller and arbiter testbench
`timescale 1ns/1ps
module tb_sdram;
  import sdram_pkg::*;

  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input bit ok, input string detail);
    if (ok) passed++;
    else    failed++;
    $display("check %-44s %s  %s", name, ok ? "passed" : "FAILED", detail);
  endtask

  // Clocks: the pin clock lags by 4.75 VCO periods of PLL A (CLKOS2 against CLKOS)
  localparam real PIN_CLOCK_LAG_NS = 4.75 * 10.0 / 6.0;
  real  pin_lag_ns = PIN_CLOCK_LAG_NS;
  logic clk = 1'b0;
  logic pin_clk = 1'b0;
  logic reset = 1'b1;
  always #5 clk = ~clk;

  initial begin
    if ($value$plusargs("pin_lag_ns=%f", pin_lag_ns)) $display("pin clock lag set to %0.3f ns", pin_lag_ns);
    #(pin_lag_ns);
    forever #5 pin_clk = ~pin_clk;
  end

  // Board and I/O delays of one corner of the pin timing budget in "SDRAM
  // controller and arbiter". The input register's setup is added to the slow
  // read path and its hold taken from the fast one, so the model's datasheet
  // window checks them too.
  string corner_name = "zero-delay";
  real   clock_out_ns = 0.0;
  real   command_out_ns = 0.0;
  real   data_in_ns = 0.0;

  task automatic set_corner(input int index);
    case (index)
      1: begin
        corner_name = "fast read, slow command";
        clock_out_ns = 2.508; command_out_ns = 3.561; data_in_ns = 0.913;
      end
      2: begin
        corner_name = "slow read, fast command";
        clock_out_ns = 3.736; command_out_ns = 3.237; data_in_ns = 1.787;
      end
      default: begin
        corner_name = "zero-delay";
        clock_out_ns = 0.0; command_out_ns = 0.0; data_in_ns = 0.0;
      end
    endcase
  endtask

  // Client ports
  logic [CLIENTS-1:0]       req_valid, req_ready, req_write;
  logic [CLIENTS-1:0][23:0] req_address;
  logic [CLIENTS-1:0][8:0]  req_length;
  logic [CLIENTS-1:0]       wr_valid, wr_ready;
  logic [CLIENTS-1:0][31:0] wr_data;
  logic [CLIENTS-1:0][3:0]  wr_mask;
  logic [CLIENTS-1:0]       rd_valid;
  logic [31:0]              rd_data;
  int                       words_now [CLIENTS];

  int mode [CLIENTS];
  int stall_percent = 20;

  // Arbiter to controller
  logic                  chunk_valid, chunk_ready, chunk_write;
  logic [23:0]           chunk_address;
  logic [CHUNK_BITS-1:0] chunk_length;
  logic [2:0]            chunk_client, write_client, read_client;
  logic                  write_valid, write_take, write_end, read_valid;
  logic [31:0]           write_data, read_data;
  logic [3:0]            write_mask;
  logic                  memory_ready;

  // Pins at the FPGA
  wire         sdram_clk;
  wire         sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [12:0] sdram_a;
  wire  [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;
  logic [31:0] model_dq;
  logic        model_enable;

  // Pins at the chip, behind the corner's delays
  logic        chip_clk;
  logic [3:0]  chip_command;
  logic        chip_cke;
  logic [1:0]  chip_ba;
  logic [12:0] chip_a;
  logic [3:0]  chip_dqm;
  logic [31:0] chip_dq_in;
  logic        chip_driving;
  logic [31:0] chip_dq_out;
  logic        chip_enable;

  board_delay #(.WIDTH(1)) clock_trace (.delay_ns(clock_out_ns), .a(sdram_clk), .z(chip_clk));
  board_delay #(.WIDTH(25)) command_traces (
    .delay_ns(command_out_ns),
    .a({sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_cke, sdram_ba, sdram_a, sdram_dqm}),
    .z({chip_command, chip_cke, chip_ba, chip_a, chip_dqm})
  );
  board_delay #(.WIDTH(33)) write_traces (
    .delay_ns(command_out_ns),
    .a({sdram_dq, !controller.pins.dq_tristate[0]}), .z({chip_dq_in, chip_driving})
  );
  board_delay #(.WIDTH(33)) read_traces (
    .delay_ns(data_in_ns), .a({chip_dq_out, chip_enable}), .z({model_dq, model_enable})
  );

  assign sdram_dq = model_enable ? model_dq : 'z;

  // Random clients, and directed ones that take over a port in some phases
  logic [CLIENTS-1:0]       random_req_valid, random_req_ready, random_req_write;
  logic [CLIENTS-1:0][23:0] random_req_address;
  logic [CLIENTS-1:0][8:0]  random_req_length;
  logic [CLIENTS-1:0]       random_wr_valid, random_wr_ready, random_rd_valid;
  logic [CLIENTS-1:0][31:0] random_wr_data;
  logic [CLIENTS-1:0][3:0]  random_wr_mask;

  logic [CLIENTS-1:0]       directed = '0;
  logic [CLIENTS-1:0]       drive_req_valid = '0;
  logic [CLIENTS-1:0]       drive_req_write = '0;
  logic [CLIENTS-1:0][23:0] drive_req_address = '0;
  logic [CLIENTS-1:0][8:0]  drive_req_length = '0;
  logic [CLIENTS-1:0]       drive_wr_valid = '0;
  logic [CLIENTS-1:0][31:0] drive_wr_data = '0;

  always_comb begin
    for (int k = 0; k < CLIENTS; k++) begin
      req_valid[k]          = directed[k] ? drive_req_valid[k]   : random_req_valid[k];
      req_write[k]          = directed[k] ? drive_req_write[k]   : random_req_write[k];
      req_address[k]        = directed[k] ? drive_req_address[k] : random_req_address[k];
      req_length[k]         = directed[k] ? drive_req_length[k]  : random_req_length[k];
      wr_valid[k]           = directed[k] ? drive_wr_valid[k]    : random_wr_valid[k];
      wr_data[k]            = directed[k] ? drive_wr_data[k]     : random_wr_data[k];
      wr_mask[k]            = directed[k] ? 4'hF                 : random_wr_mask[k];
      random_req_ready[k]   = !directed[k] && req_ready[k];
      random_wr_ready[k]    = !directed[k] && wr_ready[k];
      random_rd_valid[k]    = !directed[k] && rd_valid[k];
    end
  end

  for (genvar k = 0; k < CLIENTS; k++) begin : clients
    traffic_client #(.ID(k)) client (
      .clk, .reset, .mode(mode[k]), .stall_percent,
      .req_valid(random_req_valid[k]), .req_ready(random_req_ready[k]), .req_write(random_req_write[k]),
      .req_address(random_req_address[k]), .req_length(random_req_length[k]),
      .wr_valid(random_wr_valid[k]), .wr_ready(random_wr_ready[k]), .wr_data(random_wr_data[k]),
      .wr_mask(random_wr_mask[k]), .rd_valid(random_rd_valid[k]), .rd_data
    );
  end

  sdram_arbiter arbiter (
    .clk, .reset, .memory_ready,
    .req_valid, .req_ready, .req_write, .req_address, .req_length,
    .wr_valid, .wr_ready, .wr_data, .wr_mask, .rd_valid, .rd_data,
    .chunk_valid, .chunk_ready, .chunk_write, .chunk_address, .chunk_length, .chunk_client,
    .write_client, .write_valid, .write_data, .write_mask, .write_take, .write_end,
    .read_valid, .read_data, .read_client
  );

  // Words granted this cycle, reads when their chunk is taken, writes as they pass
  always_comb begin
    for (int k = 0; k < CLIENTS; k++) words_now[k] = 0;
    if (chunk_valid && chunk_ready && !chunk_write) words_now[chunk_client] = int'(chunk_length);
    if (write_take && write_valid) words_now[write_client] = 1;
  end

  sdram_controller controller (
    .clk, .pin_clk, .reset, .ready(memory_ready),
    .chunk_valid, .chunk_ready, .chunk_write, .chunk_address, .chunk_length, .chunk_client,
    .write_client, .write_valid, .write_data, .write_mask, .write_take, .write_end,
    .read_valid, .read_data, .read_client,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq
  );

  sdram_chip_model chip (
    .clk(chip_clk), .cke(chip_cke), .cs_n(chip_command[3]), .ras_n(chip_command[2]),
    .cas_n(chip_command[1]), .we_n(chip_command[0]), .ba(chip_ba), .a(chip_a), .dqm(chip_dqm),
    .dq_in(chip_dq_in), .controller_driving(chip_driving),
    .dq_out(chip_dq_out), .dq_enable(chip_enable)
  );

  // The arbiter follows the controller's write chunks: every word goes to the
  // chunk's client, both end a chunk on the same cycle, and no write chunk is
  // taken while two are queued
  int   follow_errors = 0;
  int   write_chunks = 0;
  logic head_end_last = 1'b0;

  always @(posedge clk) begin
    if (!reset) begin
      if (write_take && write_valid && arbiter.head_client != write_client) follow_errors++;
      if (write_take && arbiter.head_select == 0) follow_errors++;
      if (head_end_last != write_end) follow_errors++;
      if (chunk_valid && chunk_ready && chunk_write && arbiter.pending_select != 0 && !arbiter.head_end)
        follow_errors++;
      if (write_end) write_chunks++;
    end
    head_end_last <= !reset && arbiter.head_end;
  end

  // Conditions and commands that the controller and arbiter register a cycle
  // ahead must equal the expressions on the state they stand for, in every cycle
  int   ahead_errors = 0;
  int   prepare_cycles = 0;
  int   overdue_cycles = 0;
  logic [CLIENTS-1:0] wr_valid_seen = '0;

  task automatic expect_ahead(input bit registered, input bit expected);
    if (registered != expected) ahead_errors++;
  endtask

  always @(posedge clk) begin
    if (!reset) begin
      automatic int  b = int'(controller.current_bank);
      automatic bit  ras_idle = 1'b1;
      automatic bit  rc_idle = 1'b1;
      automatic bit  in_prepare = controller.state == controller.PREPARE;
      automatic bit  in_refresh = controller.state == controller.REFRESH;
      automatic bit  row_open = controller.bank_open[b];
      automatic bit  row_same = controller.bank_row[b] == controller.current_row;
      for (int i = 0; i < 4; i++) begin
        if (controller.ras_wait[i] != 0) ras_idle = 1'b0;
        if (controller.rc_wait[i] != 0) rc_idle = 1'b0;
        expect_ahead(controller.rcd_done[i], controller.rcd_wait[i] == 0);
        expect_ahead(controller.queued_match[i], controller.bank_row[i] == controller.queued_row);
      end
      expect_ahead(arbiter.write_valid, (arbiter.head_select & arbiter.skid_any) != 0);
      expect_ahead(arbiter.eligible == (arbiter.open & ~arbiter.in_flight & (~arbiter.open_write | wr_valid_seen)), 1'b1);
      expect_ahead(arbiter.overdue_asking == (arbiter.eligible & arbiter.overdue), 1'b1);
      expect_ahead(arbiter.overdue_turn == (arbiter.overdue_asking & arbiter.overdue_from), 1'b1);
      if (arbiter.overdue_asking != 0) overdue_cycles++;
      expect_ahead(controller.wait_done, controller.wait_count == 0);
      expect_ahead(controller.first_beat, controller.beat == 0);
      expect_ahead(controller.initializing, controller.state inside {controller.INIT_WAITING,
                   controller.INIT_PRECHARGE, controller.INIT_REFRESH, controller.INIT_MODE});
      expect_ahead(controller.issue_precharge, in_prepare && row_open && !row_same && controller.ras_wait[b] == 0);
      expect_ahead(controller.issue_active, in_prepare && !row_open && controller.rc_wait[b] == 0
                   && controller.rrd_wait == 0);
      expect_ahead(controller.issue_read, controller.state == controller.ACCESS && !controller.current_write
                   && controller.beat == 0);
      expect_ahead(controller.issue_precharge_all, in_refresh && controller.bank_open != 0 && ras_idle);
      expect_ahead(controller.issue_refresh, in_refresh && controller.bank_open == 0 && rc_idle);
      expect_ahead(controller.issue_init_refresh, controller.state == controller.INIT_REFRESH
                   && controller.wait_count == 0 && controller.init_refreshes != 0);
      expect_ahead(controller.issue_mode, controller.state == controller.INIT_MODE && controller.wait_count == 0);
      if (in_prepare) begin
        prepare_cycles++;
        expect_ahead(controller.prepare_access, row_open && row_same && controller.rcd_wait[b] == 0
                     && (!controller.current_write || controller.turn_wait == 0));
      end
    end
    wr_valid_seen <= reset ? '0 : wr_valid;
  end

  // Cycle count, and the cycles of the last commands, for the latency checks
  longint cycle = 0;
  longint active_cycle = 0;
  longint read_cycle = 0;
  longint write_cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (controller.issue_active) active_cycle <= cycle;
    if (controller.issue_read) read_cycle <= cycle;
    if (controller.issue_write) write_cycle <= cycle;
  end

  // Read words of the directed reader, client 3
  localparam int READER = 3;
  localparam int WRITER = 6;
  logic [31:0] reader_words [$];
  longint      reader_first = 0;

  always @(posedge clk) begin
    if (directed[READER] && rd_valid[READER]) begin
      if (reader_words.size() == 0) reader_first = cycle;
      reader_words.push_back(rd_data);
    end
  end

  // Directed request, returning the cycle in which it was accepted
  task automatic directed_request(input int k, input bit write, input logic [23:0] address,
                                  input int length, output longint accepted);
    drive_req_valid[k]   <= 1'b1;
    drive_req_write[k]   <= write;
    drive_req_address[k] <= address;
    drive_req_length[k]  <= 9'(length);
    accepted = -1;
    for (int wait_cycles = 0; wait_cycles < 200000 && accepted < 0; wait_cycles++) begin
      @(posedge clk);
      if (drive_req_valid[k] && req_ready[k]) accepted = cycle;
    end

    drive_req_valid[k] <= 1'b0;
  endtask

  // Directed write data with stalls, returning the cycles of the first and last word
  task automatic directed_data(input int k, input logic [31:0] words [$], input int stall,
                               output longint first, output longint last);
    int sent;
    sent  = 0;
    first = -1;
    last  = -1;
    drive_wr_valid[k] <= ($urandom % 100 >= stall);
    drive_wr_data[k]  <= words[0];
    for (int wait_cycles = 0; wait_cycles < 200000 && sent < words.size(); wait_cycles++) begin
      @(posedge clk);
      if (drive_wr_valid[k] && wr_ready[k]) begin
        if (sent == 0) first = cycle;
        last = cycle;
        sent++;
      end
      if (sent < words.size()) begin
        drive_wr_valid[k] <= ($urandom % 100 >= stall);
        drive_wr_data[k]  <= words[sent];
      end else begin
        drive_wr_valid[k] <= 1'b0;
      end
    end
  endtask

  // Random clients quiet and every request finished
  function automatic bit random_idle();
    bit idle;
    idle = 1'b1;
    for (int k = 0; k < CLIENTS; k++) if (arbiter.open[k] || req_valid[k]) idle = 1'b0;
    return idle;
  endfunction

  // Transfers accepted while the memory is not ready
  int early_accepts = 0;
  always @(posedge clk)
    if ((reset || !memory_ready) && (req_valid & req_ready) != 0) early_accepts++;

  // Shares over a sliding window of 1,000 cycles
  localparam int WINDOW = 1000;
  bit   measuring = 1'b0;
  int   history_table  [WINDOW];
  int   history_snap   [WINDOW];
  int   history_credit [WINDOW];
  int   history_limit  [WINDOW];
  int   window_table;
  int   window_snap;
  int   window_limit;
  int   window_fill;
  int   window_index;
  int   worst_table;
  int   worst_snap;
  int   worst_start_credit;
  int   worst_end_credit;
  int   worst_limit_cycles;
  int   limit_cycles;
  int   worst_limited_snap;
  bit   table_asked;
  int   measured_cycles;
  int   measured_table;
  int   most_table_credit;
  int   snapshot_wait;
  int   longest_snapshot_wait;

  // Bounds of the Arbiter section of the SDRAM controller and arbiter
  // document. Client 0 holds at most 61.6 words of credit, and client 2
  // waits at most 174 cycles with credit for its next word, whatever the
  // table stream's read length.
  localparam int TABLE_CREDIT_HELD = 1232;
  localparam int SNAPSHOT_WAIT     = 174;

  task automatic clear_shares();
    for (int i = 0; i < WINDOW; i++) begin
      history_table[i]  = 0;
      history_snap[i]   = 0;
      history_credit[i] = 0;
      history_limit[i]  = 0;
    end
    window_table          = 0;
    window_snap           = 0;
    window_limit          = 0;
    window_fill           = 0;
    window_index          = 0;
    worst_table           = WINDOW;
    worst_snap            = WINDOW;
    worst_start_credit    = 0;
    worst_end_credit      = 0;
    worst_limit_cycles    = 0;
    limit_cycles          = 0;
    worst_limited_snap    = WINDOW;
    table_asked           = 1'b1;
    measured_cycles       = 0;
    measured_table        = 0;
    most_table_credit     = 0;
    snapshot_wait         = 0;
    longest_snapshot_wait = 0;
  endtask

  always @(posedge clk) begin
    if (measuring) begin
      automatic int credit     = int'(arbiter.snapshot_credit);
      automatic int at_limit   = int'(arbiter.snapshot_full && arbiter.open[CLIENT_SNAP_IN]);
      automatic int credit_old = history_credit[window_index];

      window_table -= history_table[window_index];
      window_snap  -= history_snap[window_index];
      window_limit -= history_limit[window_index];
      history_table[window_index]  = words_now[CLIENT_TABLE];
      history_snap[window_index]   = words_now[CLIENT_SNAP_IN];
      history_credit[window_index] = credit;
      history_limit[window_index]  = at_limit;
      window_table += words_now[CLIENT_TABLE];
      window_snap  += words_now[CLIENT_SNAP_IN];
      window_limit += at_limit;
      window_index = (window_index + 1) % WINDOW;
      measured_cycles++;
      measured_table += words_now[CLIENT_TABLE];
      if (!(arbiter.open[CLIENT_TABLE] || req_valid[CLIENT_TABLE])) table_asked = 1'b0;
      if (window_fill < WINDOW) window_fill++;
      else begin
        if (window_table < worst_table) worst_table = window_table;
        if (window_snap < worst_snap) begin
          worst_snap         = window_snap;
          worst_start_credit = credit_old;
          worst_end_credit   = credit;
          worst_limit_cycles = window_limit;
        end
        if (window_limit > 0 && window_snap < worst_limited_snap) worst_limited_snap = window_snap;
      end
      limit_cycles += at_limit;

      // Cycles that client 2 asks with credit and no word of its own passes
      if (arbiter.open[CLIENT_SNAP_IN] && credit > 0 && words_now[CLIENT_SNAP_IN] == 0) snapshot_wait++;
      else snapshot_wait = 0;
      if (snapshot_wait > longest_snapshot_wait) longest_snapshot_wait = snapshot_wait;

      if (int'(arbiter.table_credit) > most_table_credit) most_table_credit = int'(arbiter.table_credit);
    end
  end

  // Saturate clients 0 and 2 with the others random, and measure the shares
  task automatic measure_shares(input int table_mode);
    mode[CLIENT_TABLE]   = table_mode;
    mode[CLIENT_SNAP_IN] = 2;
    stall_percent = 5;
    for (int k = 0; k < CLIENTS; k++) longest_run[k] = 0;
    repeat (2000) @(posedge clk);
    clear_shares();
    measuring = 1'b1;
    repeat (200000) @(posedge clk);
    measuring = 1'b0;
    $display("snapshot worst window: credit %0.2f words at its start, %0.2f at its end, %0d cycles at the limit",
             real'(worst_start_credit) / 20.0, real'(worst_end_credit) / 20.0, worst_limit_cycles);
    if (limit_cycles > 0)
      $display("snapshot credit at the limit for %0d cycles, fewest words in a window with any of them %0d",
               limit_cycles, worst_limited_snap);
    else
      $display("snapshot credit never at the limit");
  endtask

  // Longest run of an open request without a word
  int run_length [CLIENTS];
  int longest_run [CLIENTS];
  initial for (int k = 0; k < CLIENTS; k++) begin run_length[k] = 0; longest_run[k] = 0; end
  always @(posedge clk) begin
    for (int k = 0; k < CLIENTS; k++) begin
      if (!reset && arbiter.open[k] && words_now[k] == 0) begin
        run_length[k]++;
        if (run_length[k] > longest_run[k]) longest_run[k] = run_length[k];
      end else begin
        run_length[k] = 0;
      end
    end
  end

  function automatic int total_mismatches();
    return clients[0].client.mismatches + clients[1].client.mismatches + clients[2].client.mismatches +
           clients[3].client.mismatches + clients[4].client.mismatches + clients[5].client.mismatches +
           clients[6].client.mismatches;
  endfunction

  function automatic int total_checked();
    return clients[0].client.checked + clients[1].client.checked + clients[2].client.checked +
           clients[3].client.checked + clients[4].client.checked + clients[5].client.checked +
           clients[6].client.checked;
  endfunction

  function automatic int total_unexpected();
    return clients[0].client.unexpected + clients[1].client.unexpected + clients[2].client.unexpected +
           clients[3].client.unexpected + clients[4].client.unexpected + clients[5].client.unexpected +
           clients[6].client.unexpected;
  endfunction

  function automatic int fewest_requests();
    int fewest;
    fewest = clients[0].client.requests;
    if (clients[1].client.requests < fewest) fewest = clients[1].client.requests;
    if (clients[2].client.requests < fewest) fewest = clients[2].client.requests;
    if (clients[3].client.requests < fewest) fewest = clients[3].client.requests;
    if (clients[4].client.requests < fewest) fewest = clients[4].client.requests;
    if (clients[5].client.requests < fewest) fewest = clients[5].client.requests;
    if (clients[6].client.requests < fewest) fewest = clients[6].client.requests;
    return fewest;
  endfunction

  // Bound on the service gap of a lower client. With clients 0 and 2
  // saturated at least 1.2% of the cycles are left over for these traffic
  // patterns, a free chunk every 16,000 cycles, and an overdue client waits
  // for at most the six others.
  localparam int WAIT_BOUND = 2048 + 6 * 16000;

  // Latencies in cycles, as derived in "SDRAM controller and arbiter"
  // (Latency and bandwidth)
  localparam int READ_TO_ACTIVE  = 5;
  localparam int READ_RETURN     = 6;
  localparam int WRITE_TO_ACTIVE = 6;
  localparam int WRITE_TO_DATA   = 5;
  localparam int WRITE_HELD      = 1;
  localparam int HANDOFF_ROUNDS  = 200;

  longint start_cycle;
  int     ready_cycles;
  int     errors_before;
  int     checked_before;
  int     mismatches_before;

  initial begin
    int seed;
    int corner_index;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("corner=%d", corner_index)) corner_index = seed % 3;
    set_corner(corner_index % 3);
    $display("sdram testbench, seed %0d, %s corner, pin clock lag %0.3f ns", seed, corner_name, pin_lag_ns);
    for (int k = 0; k < CLIENTS; k++) mode[k] = 1;

    // Power-up, with every client asking from the first cycle
    #95 reset = 1'b0;
    ready_cycles = 0;
    while (!memory_ready && ready_cycles < 30000) begin
      @(posedge clk);
      ready_cycles++;
    end
    check("power-up sequence ends in ready", memory_ready && ready_cycles >= INIT_WAIT,
          $sformatf("%0d cycles", ready_cycles));
    // Let the mode register command cross the board
    repeat (2) @(posedge clk);
    check("power-up commands meet the model", chip.errors == 0 && chip.mode_set,
          $sformatf("%0d model errors, CL %0d", chip.errors, chip.cas_latency));

    // Random traffic with write stalls
    $display("random traffic, 7 clients, %0d%% write stalls", stall_percent);
    repeat (150000) @(posedge clk);
    check("random traffic reads match the image", total_mismatches() == 0 && total_checked() > 10000,
          $sformatf("%0d words checked, %0d wrong", total_checked(), total_mismatches()));
    check("no read word without a request", total_unexpected() == 0,
          $sformatf("%0d", total_unexpected()));
    check("every client is served", fewest_requests() > 50,
          $sformatf("fewest requests %0d", fewest_requests()));
    check("refresh gap within 7.81 us", chip.longest_gap > 0 && chip.longest_gap <= 7812.5,
          $sformatf("longest %0.1f ns", chip.longest_gap));
    check("pin setup and hold at the chip", chip.pin_errors == 0,
          $sformatf("%0d violations", chip.pin_errors));
    check("command timing meets the model", chip.errors == 0,
          $sformatf("%0d errors, %0d refreshes, %0d reads, %0d writes", chip.errors, chip.refreshes,
                    chip.reads, chip.writes));
    check("ACTIVE to first access takes exactly T_RCD", chip.shortest_rcd == T_RCD,
          $sformatf("shortest %0d cycles, T_RCD %0d", chip.shortest_rcd, T_RCD));

    // Saturate the table stream and snapshot capture under load
    $display("shares, clients 0 and 2 saturating with 256-word table reads, others random");
    measure_shares(2);
    check("table stream gets 600 of every 1,000 cycles", table_asked && worst_table >= 600,
          $sformatf("worst window %0d words", worst_table));
    // Credit earns 0.7 words a cycle, and a read costs one word of credit
    check("table stream takes no more than its credit", measured_table * 1000 <= 701 * measured_cycles,
          $sformatf("%0d words in %0d cycles, at most 0.701 a cycle", measured_table, measured_cycles));
    check("snapshot capture gets 100 of every 1,000 cycles", worst_snap >= 100,
          $sformatf("worst window %0d words", worst_snap));
    check("table stream holds at most 61.6 words of credit",
          most_table_credit > 0 && most_table_credit <= TABLE_CREDIT_HELD,
          $sformatf("most %0.2f words", real'(most_table_credit) / 20.0));
    check("snapshot capture waits at most 174 cycles with credit",
          longest_snapshot_wait > 0 && longest_snapshot_wait <= SNAPSHOT_WAIT,
          $sformatf("longest %0d cycles with credit and no word", longest_snapshot_wait));
    check("lower clients are served within the bound",
          longest_run[1] <= WAIT_BOUND && longest_run[3] <= WAIT_BOUND && longest_run[4] <= WAIT_BOUND &&
          longest_run[5] <= WAIT_BOUND && longest_run[6] <= WAIT_BOUND,
          $sformatf("longest gaps %0d %0d %0d %0d %0d against %0d", longest_run[1], longest_run[3],
                    longest_run[4], longest_run[5], longest_run[6], WAIT_BOUND));
    check("reads under load match the image", total_mismatches() == 0,
          $sformatf("%0d words checked, %0d wrong", total_checked(), total_mismatches()));

    // The same with 32-word table reads, each opening a row, the pattern that
    // keeps client 0's credit positive longest
    $display("shares, clients 0 and 2 saturating with 32-word table reads, others random");
    measure_shares(3);
    check("snapshot capture gets 100 of every 1,000 cycles, short table reads", worst_snap >= 100,
          $sformatf("worst window %0d words, table stream %0d", worst_snap, worst_table));
    check("snapshot capture waits at most 174 cycles, short table reads",
          longest_snapshot_wait > 0 && longest_snapshot_wait <= SNAPSHOT_WAIT,
          $sformatf("longest %0d cycles with credit and no word", longest_snapshot_wait));
    check("reads under short table reads match the image", total_mismatches() == 0,
          $sformatf("%0d words checked, %0d wrong", total_checked(), total_mismatches()));

    // Latency on an idle memory, just after a refresh has closed every row
    $display("latency on an idle memory");
    for (int k = 0; k < CLIENTS; k++) mode[k] = 0;
    repeat (3000) @(posedge clk);
    check("random clients finish", random_idle(), "");
    directed[READER] = 1'b1;
    directed[WRITER] = 1'b1;
    begin
      longint      accepted, first, last;
      logic [31:0] words [$];
      int          refreshes_seen;

      refreshes_seen = chip.refreshes;
      for (int wait_cycles = 0; wait_cycles < 2000 && chip.refreshes == refreshes_seen; wait_cycles++)
        @(posedge clk);
      repeat (20) @(posedge clk);
      reader_words.delete();
      directed_request(READER, 1'b0, {10'd5, 3'd7, 2'd1, 9'd16}, 8, accepted);
      repeat (40) @(posedge clk);
      check("read: request to ACTIVE", active_cycle - accepted == READ_TO_ACTIVE,
            $sformatf("%0d cycles, documented %0d", active_cycle - accepted, READ_TO_ACTIVE));
      check("read: READ to first word at the client", reader_first - read_cycle == READ_RETURN,
            $sformatf("%0d cycles, documented %0d", reader_first - read_cycle, READ_RETURN));

      refreshes_seen = chip.refreshes;
      for (int wait_cycles = 0; wait_cycles < 2000 && chip.refreshes == refreshes_seen; wait_cycles++)
        @(posedge clk);
      repeat (20) @(posedge clk);
      words.delete();
      for (int i = 0; i < 8; i++) words.push_back($urandom);
      fork
        directed_request(WRITER, 1'b1, {10'd6, 3'd7, 2'd2, 9'd40}, 8, accepted);
        begin
          @(posedge clk);
          directed_data(WRITER, words, 0, first, last);
        end
      join
      repeat (40) @(posedge clk);
      check("write: request to ACTIVE", active_cycle - accepted == WRITE_TO_ACTIVE,
            $sformatf("%0d cycles, documented %0d", active_cycle - accepted, WRITE_TO_ACTIVE));
      check("write: request to first word taken", first - accepted == WRITE_TO_DATA,
            $sformatf("%0d cycles, documented %0d", first - accepted, WRITE_TO_DATA));
      check("write: last word taken to its WRITE", write_cycle - last == WRITE_HELD,
            $sformatf("%0d cycles, documented %0d", write_cycle - last, WRITE_HELD));
    end

    // A read asked for after the last word of a write was taken returns that
    // word, for a reader above the writer in priority, under random traffic
    $display("read after write between clients, under load");
    for (int k = 0; k < CLIENTS; k++) if (!directed[k]) mode[k] = 1;
    mode[CLIENT_TABLE] = 2;
    begin
      longint      accepted, first, last;
      logic [31:0] words [$];
      logic [23:0] address;
      int          length, rounds, wrong;

      rounds = 0;
      wrong  = 0;
      for (int round = 0; round < HANDOFF_ROUNDS; round++) begin
        if (round == HANDOFF_ROUNDS / 8) mode[CLIENT_TABLE] = 1;
        length  = $urandom_range(64, 1);
        address = {10'($urandom), 3'd7, 2'($urandom), 9'($urandom_range(512 - length, 0))};
        words.delete();
        for (int i = 0; i < length; i++) words.push_back($urandom);
        directed_request(WRITER, 1'b1, address, length, accepted);
        directed_data(WRITER, words, 30, first, last);
        if (accepted < 0 || last < 0) break;
        reader_words.delete();
        directed_request(READER, 1'b0, address, length, accepted);
        for (int wait_cycles = 0; wait_cycles < 200000 && reader_words.size() < length; wait_cycles++)
          @(posedge clk);
        if (accepted < 0 || reader_words.size() != length) break;
        for (int i = 0; i < length; i++) if (reader_words[i] !== words[i]) wrong++;
        rounds++;
      end
      check("reads after writes see every word", rounds == HANDOFF_ROUNDS && wrong == 0,
            $sformatf("%0d of %0d rounds, %0d words wrong", rounds, HANDOFF_ROUNDS, wrong));
    end
    check("arbiter follows the controller's write chunks", follow_errors == 0 && write_chunks > 1000,
          $sformatf("%0d write chunks, %0d disagreements", write_chunks, follow_errors));
    for (int k = 0; k < CLIENTS; k++) mode[k] = 0;
    repeat (3000) @(posedge clk);
    directed = '0;
    for (int k = 0; k < CLIENTS; k++) mode[k] = 1;

    // Reset the domain alone in mid-traffic
    $display("reset of the sdram domain in mid-traffic");
    mode[CLIENT_TABLE]   = 1;
    mode[CLIENT_SNAP_IN] = 1;
    stall_percent = 20;
    repeat (5000) @(posedge clk);
    errors_before     = chip.errors;
    checked_before    = total_checked();
    mismatches_before = total_mismatches();
    @(posedge clk);
    #1 reset = 1'b1;
    repeat (150) @(posedge clk);
    #1 reset = 1'b0;
    chip.last_refresh_time = -1.0;
    ready_cycles = 0;
    while (!memory_ready && ready_cycles < 30000) begin
      @(posedge clk);
      ready_cycles++;
    end
    check("restart skips the power-up wait", memory_ready && ready_cycles < 200,
          $sformatf("ready after %0d cycles", ready_cycles));
    check("nothing accepted in reset or before ready", early_accepts == 0,
          $sformatf("%0d", early_accepts));
    repeat (60000) @(posedge clk);
    check("first accesses after the reset complete", fewest_requests() > 100,
          $sformatf("fewest requests %0d", fewest_requests()));
    check("reads after the reset match the image",
          total_mismatches() == mismatches_before && total_checked() > checked_before + 2000,
          $sformatf("%0d more words checked, %0d wrong", total_checked() - checked_before,
                    total_mismatches() - mismatches_before));
    check("command timing across the reset meets the model", chip.errors == errors_before,
          $sformatf("%0d new errors", chip.errors - errors_before));
    check("registered conditions equal their expressions", ahead_errors == 0 && prepare_cycles > 10000,
          $sformatf("%0d differences, %0d cycles in PREPARE, %0d with an overdue client", ahead_errors,
                    prepare_cycles, overdue_cycles));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

// Transport delay of a group of traces, every edge kept
module board_delay #(
  parameter int WIDTH = 1
) (
  input  real              delay_ns,
  input  logic [WIDTH-1:0] a,
  output logic [WIDTH-1:0] z
);

  real              due [$];
  logic [WIDTH-1:0] level [$];
  event             pushed;

  initial z = '0;

  always @(a) begin
    due.push_back($realtime + delay_ns);
    level.push_back(a);
    -> pushed;
  end

  initial begin
    forever begin
      if (due.size() == 0) @(pushed);
      while (due.size() > 0) begin
        if (due[0] > $realtime) #(due[0] - $realtime);
        z = level.pop_front();
        void'(due.pop_front());
      end
    end
  end

endmodule
