// SDR SDRAM model, 16M x 32
`timescale 1ps/1ps

// Timing figures are those of a typical -7 speed grade part at 100 MHz and
// are assumed, not taken from the board's chosen device.
module sdram_model #(
  parameter real TRCD_PS = 20000.0,
  parameter real TRP_PS = 20000.0,
  parameter real TRAS_MIN_PS = 42000.0,
  parameter real TRAS_MAX_PS = 100.0e6,
  parameter real TRC_PS = 63000.0,
  parameter real TRRD_PS = 14000.0,
  parameter real TRFC_PS = 63000.0,
  parameter integer TWR_CYCLES = 2,
  parameter integer TMRD_CYCLES = 2,
  parameter real REFRESH_INTERVAL_PS = 7812500.0,
  parameter integer REFRESH_POSTPONE = 8,
  parameter real POWER_UP_PS = 100.0e6,
  parameter real TIS_PS = 1500.0,
  parameter real TIH_PS = 800.0,
  parameter real TAC_PS = 5400.0,
  parameter real TOH_PS = 2500.0,
  parameter string ADDRESS_MAP = "ROW_BANK_COLUMN"
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [3:0]  dqm,
  inout  wire  [31:0] dq
);
  import check_pkg::*;

  // Array, indexed by bank, row and column
  logic [31:0] memory [0:(1 << 24) - 1];

  // Bank state
  bit      bank_open [4];
  logic [12:0] open_row [4];
  realtime activate_time [4];
  realtime precharge_time [4];
  longint  last_write_cycle [4];
  realtime last_activate_any = -1.0e12;
  realtime last_refresh = -1.0e12;
  realtime first_refresh = -1.0e12;
  longint  refreshes = 0;
  realtime longest_refresh_gap = 0.0;
  realtime run_end = 0.0;

  // Mode register and initialization
  bit      mode_set = 1'b0;
  integer  burst_length = 1;
  bit      full_page = 1'b0;
  bit      single_write = 1'b0;
  integer  cas_latency = 3;
  bit      precharged_all = 1'b0;
  integer  init_refreshes = 0;
  longint  mode_cycle = -100;

  // Clock
  longint  cycle = 0;
  realtime edge_time = 0.0;
  real     clock_period = 10000.0;

  // Error counts by rule
  integer timing_errors = 0;
  integer state_errors = 0;
  integer init_errors = 0;
  integer mode_errors = 0;
  integer pin_errors = 0;
  integer contention_errors = 0;
  integer refresh_errors = 0;
  integer first_errors_shown = 0;
  longint words_read = 0;
  longint words_written = 0;
  longint commands [8];

  // Reads at or above read_log_from and writes from write_log_from up to
  // write_log_to, logged by controller word address when the testbench
  // opens read_log or write_log
  integer      read_log = 0;
  logic [23:0] read_log_from = '0;
  integer      write_log = 0;
  logic [23:0] write_log_from = '0;
  logic [23:0] write_log_to = '0;

  function automatic void fault(ref integer counter, input string text);
    counter = counter + 1;
    if (first_errors_shown < 20) begin
      first_errors_shown = first_errors_shown + 1;
      note($sformatf("sdram: %s at %0.3f us", text, $realtime / 1.0e6));
    end
  endfunction

  function automatic logic [23:0] location(input logic [1:0] bank, input logic [12:0] row,
                                           input logic [8:0] column);
    return {bank, row, column};
  endfunction

  // Map a word address of the controller onto bank, row and column
  function automatic logic [23:0] word_location(input logic [23:0] address);
    if (ADDRESS_MAP == "BANK_ROW_COLUMN") return address;
    return location(address[10:9], address[23:11], address[8:0]);
  endfunction

  // Map bank, row and column back onto a word address of the controller
  function automatic logic [23:0] word_address(input logic [1:0] bank, input logic [12:0] row,
                                               input logic [8:0] column);
    if (ADDRESS_MAP == "BANK_ROW_COLUMN") return {bank, row, column};
    return {row, bank, column};
  endfunction

  // Read data drive
  logic [31:0] drive_value = '0;
  logic [3:0]  drive_enable = '0;
  bit          driving = 1'b0;

  for (genvar i = 0; i < 32; i++) begin : pins
    assign dq[i] = drive_enable[i / 8] ? drive_value[i] : 1'bz;
  end

  // Burst in progress
  bit      reading = 1'b0;
  bit      writing = 1'b0;
  integer  burst_left = 0;
  logic [1:0]  burst_bank;
  logic [8:0]  burst_column;
  logic [8:0]  burst_start;
  bit      burst_auto_precharge = 1'b0;

  // Read beats waiting for their CAS latency, by cycle
  typedef struct {
    longint      at_cycle;
    bit          valid;
    logic [31:0] data;
  } beat_t;
  beat_t   read_pipe [$];
  longint  last_read_cycle = -1;
  logic [3:0] dqm_history [4];

  // Pin timing at the chip, checked from the first command on
  bit      started = 1'b0;
  realtime last_command_change = -1.0e12;
  realtime last_dq_change = -1.0e12;
  bit      write_beat_now = 1'b0;

  always @(cs_n or ras_n or cas_n or we_n or ba or a or dqm or cke) begin
    if (started && $realtime - edge_time < TIH_PS)
      fault(pin_errors, "command or address hold");
    last_command_change = $realtime;
  end

  always @(dq) begin
    if (!driving) begin
      if (write_beat_now && $realtime - edge_time < TIH_PS) fault(pin_errors, "write data hold");
      last_dq_change = $realtime;
    end
  end

  // Output timing, which a diagnostic run may override
  real access_ps = TAC_PS;
  real hold_ps = TOH_PS;

  initial begin
    if ($value$plusargs("sdram_tac_ps=%f", access_ps)) note($sformatf("sdram: tAC set to %0.0f ps", access_ps));
    if ($value$plusargs("sdram_toh_ps=%f", hold_ps)) note($sformatf("sdram: tOH set to %0.0f ps", hold_ps));
  end

  task automatic drive_beat(input bit valid, input logic [31:0] data, input logic [3:0] mask);
    // Hold the old word for tOH, then show garbage until tAC
    fork
      begin
        #(hold_ps);
        if (valid) begin
          driving = 1'b1;
          drive_value = $urandom;
          drive_enable = ~mask;
          if (access_ps > hold_ps) #(access_ps - hold_ps);
          drive_value = data;
        end else begin
          drive_enable = '0;
          driving = 1'b0;
        end
      end
    join_none
  endtask

  initial begin
    for (integer b = 0; b < 4; b++) begin
      bank_open[b] = 1'b0;
      activate_time[b] = -1.0e12;
      precharge_time[b] = -1.0e12;
      last_write_cycle[b] = -100;
      dqm_history[b] = '0;
    end
    for (integer c = 0; c < 8; c++) commands[c] = 0;
  end

  // Recent commands, shown with the first few timing faults
  string   history [$];

  function automatic void remember(input logic [2:0] command);
    string names [8] = '{"MODE", "REFRESH", "PRECHARGE", "ACTIVE", "WRITE", "READ", "TERMINATE", "NOP"};
    history.push_back($sformatf("cycle %0d %0.3f us %s bank %0d a %h dqm %b", cycle, $realtime / 1.0e6,
                                names[command], ba, a, dqm));
    if (history.size() > 12) void'(history.pop_front());
  endfunction

  function automatic void show_history();
    if (first_errors_shown <= 4)
      foreach (history[i]) note($sformatf("sdram:   %s", history[i]));
  endfunction

  function automatic void close_bank(input integer bank);
    if (bank_open[bank]) begin
      if ($realtime - activate_time[bank] < TRAS_MIN_PS - 1.0) fault(timing_errors, "tRAS short");
      if ($realtime - activate_time[bank] > TRAS_MAX_PS) fault(timing_errors, "tRAS long");
      if (cycle - last_write_cycle[bank] < TWR_CYCLES) begin
        fault(timing_errors, $sformatf("tWR on bank %0d, last write in cycle %0d, closed in cycle %0d",
                                       bank, last_write_cycle[bank], cycle));
        show_history();
      end
    end
    bank_open[bank] = 1'b0;
    precharge_time[bank] = $realtime;
  endfunction

  function automatic void end_burst();
    if (burst_auto_precharge) close_bank(burst_bank);
    reading = 1'b0;
    writing = 1'b0;
    burst_left = 0;
    burst_auto_precharge = 1'b0;
  endfunction

  // Decode one command per rising edge
  always @(posedge clk) begin
    logic [2:0] command;
    logic [3:0] read_mask;
    if (cycle > 0) clock_period = $realtime - edge_time;
    edge_time = $realtime;
    cycle = cycle + 1;
    run_end = $realtime;

    if (started && $realtime - last_command_change < TIS_PS)
      fault(pin_errors, "command or address setup");

    // Present read data for the beat due at the next edge
    dqm_history[3] = dqm_history[2];
    dqm_history[2] = dqm_history[1];
    dqm_history[1] = dqm_history[0];
    dqm_history[0] = dqm;
    if (read_pipe.size() > 0 && read_pipe[0].at_cycle == cycle + 1) begin
      beat_t beat;
      beat = read_pipe.pop_front();
      last_read_cycle = beat.at_cycle;
      read_mask = dqm_history[1];
      drive_beat(1'b1, beat.data, read_mask);
    end else if (driving) begin
      drive_beat(1'b0, '0, '1);
    end

    // Take write data in the burst
    write_beat_now = 1'b0;
    if (writing && burst_left > 0 && (cs_n || {ras_n, cas_n, we_n} == 3'b111 || {ras_n, cas_n, we_n} == 3'b011)) begin
      write_word(dqm);
      if (burst_left == 0) end_burst();
    end

    // Continue a read burst
    if (reading && burst_left > 0 && (cs_n || {ras_n, cas_n, we_n} == 3'b111 || {ras_n, cas_n, we_n} == 3'b011)) begin
      read_word();
      if (burst_left == 0) end_burst();
    end

    command = {ras_n, cas_n, we_n};
    if (!cs_n && cke) begin
      if (command != 3'b111) begin
        commands[command] = commands[command] + 1;
        started = 1'b1;
        remember(command);
      end
      if (command != 3'b111 && cycle - mode_cycle < TMRD_CYCLES) fault(timing_errors, "tMRD");
      if (command != 3'b111 && $realtime < POWER_UP_PS) fault(init_errors, "command before power-up wait");
      if (command != 3'b111 && command != 3'b001 && $realtime - last_refresh < TRFC_PS - 1.0)
        fault(timing_errors, "tRFC");
      case (command)
        3'b011: activate();
        3'b101: column_command(1'b0);
        3'b100: column_command(1'b1);
        3'b010: precharge();
        3'b001: refresh();
        3'b000: load_mode();
        3'b110: if (reading || writing) end_burst();
        default: ;
      endcase
    end
  end

  function automatic void activate();
    integer bank = ba;
    if (!mode_set || init_refreshes < 2) fault(init_errors, "ACTIVE before initialization");
    if (bank_open[bank]) fault(state_errors, "ACTIVE to an open bank");
    if ($realtime - precharge_time[bank] < TRP_PS - 1.0) fault(timing_errors, "tRP");
    if ($realtime - activate_time[bank] < TRC_PS - 1.0) fault(timing_errors, "tRC");
    if ($realtime - last_activate_any < TRRD_PS - 1.0) fault(timing_errors, "tRRD");
    bank_open[bank] = 1'b1;
    open_row[bank] = a;
    activate_time[bank] = $realtime;
    last_activate_any = $realtime;
  endfunction

  function automatic void column_command(input bit write);
    integer bank = ba;
    if (!bank_open[bank]) begin
      fault(state_errors, write ? "WRITE to a closed bank" : "READ from a closed bank");
      return;
    end
    if ($realtime - activate_time[bank] < TRCD_PS - 1.0) fault(timing_errors, "tRCD");

    // A new column command ends the running burst
    if (reading || writing) begin
      burst_auto_precharge = 1'b0;
      end_burst();
    end
    if (write && (read_pipe.size() > 0 || last_read_cycle >= cycle))
      fault(contention_errors, "WRITE while read data is due");
    burst_bank = ba;
    burst_start = a[8:0];
    burst_column = a[8:0];
    // A set write burst mode bit makes every write a single location,
    // whatever the burst length
    burst_left = (write && single_write) ? 1 : full_page ? 1 << 30 : burst_length;
    burst_auto_precharge = a[10];
    if (write) begin
      writing = 1'b1;
      write_word(dqm);
    end else begin
      reading = 1'b1;
      read_word();
    end
    if (burst_left == 0) end_burst();
  endfunction

  function automatic void write_word(input logic [3:0] mask);
    logic [23:0] index = location(burst_bank, open_row[burst_bank], burst_column);
    logic [31:0] word = memory[index];
    write_beat_now = 1'b1;
    if ($realtime - last_dq_change < TIS_PS) fault(pin_errors, "write data setup");
    for (integer b = 0; b < 4; b++) if (!mask[b]) word[8 * b +: 8] = dq[8 * b +: 8];
    memory[index] = word;
    words_written = words_written + 1;
    if (write_log != 0) begin
      logic [23:0] address = word_address(burst_bank, open_row[burst_bank], burst_column);
      if (address >= write_log_from && address < write_log_to) $fdisplay(write_log, "%h %h", address, word);
    end
    last_write_cycle[burst_bank] = cycle;
    advance_column();
  endfunction

  function automatic void read_word();
    beat_t beat;
    beat.at_cycle = cycle + cas_latency;
    beat.valid = 1'b1;
    beat.data = memory[location(burst_bank, open_row[burst_bank], burst_column)];
    read_pipe.push_back(beat);
    words_read = words_read + 1;
    if (read_log != 0) begin
      logic [23:0] address = word_address(burst_bank, open_row[burst_bank], burst_column);
      if (address >= read_log_from) $fdisplay(read_log, "%h %h", address, beat.data);
    end
    advance_column();
  endfunction

  // Step the column, wrapping within the burst or the page
  function automatic void advance_column();
    integer span = full_page ? 512 : burst_length;
    logic [8:0] base = burst_start & ~9'(span - 1);
    burst_column = base | ((burst_column + 9'd1) & 9'(span - 1));
    burst_left = burst_left - 1;
  endfunction

  function automatic void precharge();
    if (reading || writing) begin
      if (a[10] || ba == burst_bank) begin
        burst_auto_precharge = 1'b0;
        end_burst();
      end
    end
    if (a[10]) begin
      for (integer b = 0; b < 4; b++) close_bank(b);
      precharged_all = 1'b1;
    end else begin
      close_bank(ba);
    end
  endfunction

  function automatic void refresh();
    for (integer b = 0; b < 4; b++) begin
      if (bank_open[b]) fault(state_errors, "REFRESH with an open bank");
      if ($realtime - precharge_time[b] < TRP_PS - 1.0) fault(timing_errors, "tRP before REFRESH");
    end
    if ($realtime - last_refresh < TRFC_PS - 1.0) fault(timing_errors, "tRFC");
    if (refreshes > 0 && $realtime - last_refresh > longest_refresh_gap)
      longest_refresh_gap = $realtime - last_refresh;
    if (refreshes == 0) first_refresh = $realtime;
    if (!mode_set || init_refreshes < 2) begin
      if (!precharged_all) fault(init_errors, "REFRESH before PRECHARGE ALL");
      init_refreshes = init_refreshes + 1;
    end
    refreshes = refreshes + 1;
    last_refresh = $realtime;
  endfunction

  function automatic void load_mode();
    for (integer b = 0; b < 4; b++) if (bank_open[b]) fault(state_errors, "LOAD MODE with an open bank");
    if (!precharged_all) fault(init_errors, "LOAD MODE before PRECHARGE ALL");
    case (a[2:0])
      3'b000: burst_length = 1;
      3'b001: burst_length = 2;
      3'b010: burst_length = 4;
      3'b011: burst_length = 8;
      3'b111: burst_length = 512;
      default: fault(mode_errors, $sformatf("reserved burst length %b", a[2:0]));
    endcase
    full_page = a[2:0] == 3'b111;
    if (a[3] && a[2:0] != 3'b000) fault(mode_errors, "interleaved bursts are not modelled");
    cas_latency = a[6:4];
    if (a[6:4] != 3'd2 && a[6:4] != 3'd3) fault(mode_errors, $sformatf("CAS latency %0d", a[6:4]));
    if (a[6:4] == 3'd2 && clock_period < 9990.0) fault(mode_errors, "CAS latency 2 above 100 MHz");
    if (a[8:7] != 2'b00 || a[12:10] != 3'b000) fault(mode_errors, "reserved mode bits set");
    single_write = a[9];
    mode_set = 1'b1;
    mode_cycle = cycle;
  endfunction

  // Backdoor preload of little-endian words from a file
  task automatic load_file(input logic [23:0] address, input string path, output integer words);
    integer file, got;
    logic [7:0] bytes [4];
    words = 0;
    file = $fopen(path, "rb");
    if (file == 0) return;
    forever begin
      got = $fread(bytes, file);
      if (got <= 0) break;
      for (integer i = got; i < 4; i++) bytes[i] = 8'h00;
      memory[word_location(address + 24'(words))] = {bytes[3], bytes[2], bytes[1], bytes[0]};
      words = words + 1;
      if (got < 4) break;
    end
    $fclose(file);
  endtask

  // Backdoor dump of words as little-endian bytes
  task automatic dump_file(input logic [23:0] address, input integer words, input string path);
    integer file;
    logic [31:0] word;
    file = $fopen(path, "wb");
    for (integer i = 0; i < words; i++) begin
      word = memory[word_location(address + 24'(i))];
      $fwrite(file, "%c%c%c%c", word[7:0], word[15:8], word[23:16], word[31:24]);
    end
    $fclose(file);
  endtask

  // Report the chip checks at the end of a run
  function automatic void report(input bit expect_traffic);
    realtime span = run_end - (first_refresh > 0.0 ? first_refresh : run_end);
    if (refreshes > 1 && longest_refresh_gap > REFRESH_POSTPONE * REFRESH_INTERVAL_PS + REFRESH_INTERVAL_PS)
      refresh_errors = refresh_errors + 1;
    if (refreshes > 0 && span > 0.0 &&
        real'(refreshes) < span / REFRESH_INTERVAL_PS - REFRESH_POSTPONE)
      refresh_errors = refresh_errors + 1;
    if (expect_traffic) begin
      check(mode_set && init_refreshes >= 2 && init_errors == 0, "sdram_initialization",
            $sformatf("%0d init errors, %0d init refreshes", init_errors, init_refreshes));
      check(refreshes > 0 && refresh_errors == 0, "sdram_refresh_interval",
            $sformatf("%0d refreshes, longest gap %0.2f us", refreshes, longest_refresh_gap / 1.0e6));
    end
    check(timing_errors == 0, "sdram_command_timing", $sformatf("%0d violations", timing_errors));
    check(state_errors == 0, "sdram_bank_state", $sformatf("%0d violations", state_errors));
    check(mode_errors == 0, "sdram_mode_register", $sformatf("%0d errors", mode_errors));
    check(pin_errors == 0, "sdram_pin_timing", $sformatf("%0d setup or hold violations", pin_errors));
    check(contention_errors == 0, "sdram_bus_turnaround", $sformatf("%0d conflicts", contention_errors));
    note($sformatf("sdram: %0d words read, %0d written, %0d refreshes", words_read, words_written, refreshes));
    if (read_log != 0) $fclose(read_log);
    if (write_log != 0) $fclose(write_log);
    read_log = 0;
    write_log = 0;
  endfunction

endmodule
