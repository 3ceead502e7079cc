// SDR SDRAM chip model with timing checks
`timescale 1ns/1ps
module sdram_chip_model #(
  parameter real CLOCK_NS        = 10.0,
  parameter int  T_RCD           = 3,
  parameter int  T_RP            = 3,
  parameter int  T_RAS           = 5,
  parameter int  T_RC            = 7,
  parameter int  T_WR            = 2,
  parameter int  T_RFC           = 7,
  parameter int  T_MRD           = 2,
  parameter int  T_RRD           = 2,
  parameter real POWER_UP_NS     = 200000.0,
  parameter real REFRESH_GAP_NS  = 7812.5,
  parameter real ROW_OPEN_MAX_NS = 100000.0,
  // Datasheet pin timing at the chip, -7 grade at CL 3 (assumed)
  parameter real TAC_NS          = 5.4,
  parameter real TOH_NS          = 2.5,
  parameter real THZ_NS          = 5.4,
  parameter real TIS_NS          = 1.5,
  parameter real TIH_NS          = 0.8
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
  input  logic [31:0] dq_in,
  input  logic        controller_driving,
  output logic [31:0] dq_out,
  output logic        dq_enable
);

  // Memory image, sparse
  logic [31:0] memory [int unsigned];

  int unsigned errors = 0;
  int unsigned commands = 0;
  int unsigned refreshes = 0;
  int unsigned reads = 0;
  int unsigned writes = 0;
  longint      cycle = 0;

  // Mode register state
  logic        mode_set = 1'b0;
  int          cas_latency = 0;
  logic        single_write = 1'b0;
  longint      mode_cycle = -100;

  // Bank state
  logic        bank_active [4];
  logic [12:0] bank_row [4];
  longint      last_active [4];
  longint      last_precharge [4];
  longint      last_write [4];
  real         active_time [4];
  longint      last_any_active = -100;
  longint      shortest_rcd = 1000;
  longint      last_refresh_cycle = -100;
  real         last_refresh_time = -1.0;
  real         last_command_time = -1.0;
  real         first_command_time = -1.0;
  real         longest_gap = 0.0;
  real         refresh_debt = 0.0;

  // Read burst state
  logic        burst = 1'b0;
  logic [1:0]  burst_bank;
  logic [8:0]  burst_column;

  // Words launched per edge, oldest first
  logic [31:0] pipe_data [8];
  logic        pipe_valid [8];
  logic [3:0]  dqm_history [4];
  logic        launching;
  logic        launched_last = 1'b0;

  initial begin
    for (int b = 0; b < 4; b++) begin
      bank_active[b] = 1'b0;
      last_active[b] = -100;
      last_precharge[b] = -100;
      last_write[b] = -100;
      active_time[b] = 0.0;
    end
    for (int i = 0; i < 8; i++) pipe_valid[i] = 1'b0;
    for (int i = 0; i < 4; i++) dqm_history[i] = '0;
    dq_out = '0;
    dq_enable = 1'b0;
  end

  function automatic int unsigned word_index(input logic [1:0] bank, input logic [12:0] row,
                                             input logic [8:0] column);
    return {row, bank, column};
  endfunction

  function automatic logic [31:0] read_word(input int unsigned index);
    if (memory.exists(index)) return memory[index];
    return 32'hC0DE_0000 ^ index;
  endfunction

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) $display("sdram model: error at %0t ns: %s", $time, text);
  endtask

  task automatic need(input bit condition, input string text);
    if (!condition) fail(text);
  endtask

  // Drive one word from tAC after this edge to tOH after the next, garbage around it
  task automatic launch(input logic [31:0] word);
    fork
      begin
        #(TAC_NS);
        dq_out    = word;
        dq_enable = 1'b1;
      end
      begin
        #(CLOCK_NS + TOH_NS);
        dq_out = word ^ 32'h5A5A_A5A5;
      end
    join_none
  endtask

  // Release the bus as late as tHZ allows
  task automatic release_bus();
    fork
      begin
        #(THZ_NS);
        dq_enable = 1'b0;
      end
    join_none
  endtask

  // Input setup and hold against this clock, from the first command on
  real   last_edge_time = -1.0e9;
  real   last_input_change = -1.0e9;
  real   last_data_change = -1.0e9;
  bit    write_at_last_edge = 1'b0;
  int unsigned pin_errors = 0;

  task automatic pin_fault(input string text);
    pin_errors++;
    fail(text);
  endtask

  always @(cs_n or ras_n or cas_n or we_n or ba or a or dqm or cke) begin
    if (first_command_time >= 0 && $realtime - last_edge_time < TIH_NS)
      pin_fault($sformatf("command or address hold, %0.3f ns after the edge", $realtime - last_edge_time));
    last_input_change = $realtime;
  end

  always @(dq_in) begin
    if (write_at_last_edge && $realtime - last_edge_time < TIH_NS)
      pin_fault($sformatf("write data hold, %0.3f ns after the edge", $realtime - last_edge_time));
    last_data_change = $realtime;
  end

  always @(posedge clk) begin
    logic [3:0] command;
    logic [31:0] word;
    int unsigned index;

    cycle++;
    command = {cs_n, ras_n, cas_n, we_n};

    // Check setup of the inputs sampled on this edge
    if (first_command_time >= 0 && $realtime - last_input_change < TIS_NS)
      pin_fault($sformatf("command or address setup, %0.3f ns before the edge", $realtime - last_input_change));
    write_at_last_edge = !cs_n && command == 4'b0100;
    if (write_at_last_edge && $realtime - last_data_change < TIS_NS)
      pin_fault($sformatf("write data setup, %0.3f ns before the edge", $realtime - last_data_change));
    last_edge_time = $realtime;

    // Bus contention
    if (controller_driving && dq_enable) fail("controller drives the data bus during a read");

    // Words of the read pipeline reach the bus CL-1 edges after they are read,
    // and DQM two edges before a word's edge masks it off the bus
    launching = mode_set && cas_latency >= 2 && pipe_valid[cas_latency-2] && dqm_history[0] == 4'b0000;
    if (launching) begin
      launch(pipe_data[cas_latency-2]);
    end else if (launched_last) begin
      release_bus();
    end
    launched_last = launching;
    for (int i = 7; i > 0; i--) begin
      pipe_valid[i] = pipe_valid[i-1];
      pipe_data[i]  = pipe_data[i-1];
    end
    pipe_valid[0] = 1'b0;
    for (int i = 3; i > 0; i--) dqm_history[i] = dqm_history[i-1];
    dqm_history[0] = dqm;

    if (!cke) fail("CKE low, clock suspend is not supported");

    // Power-up wait before the first command
    if (!cs_n && command != 4'b0111) begin
      commands++;
      if (first_command_time < 0) begin
        first_command_time = $realtime;
        need($realtime >= POWER_UP_NS, "command before the 200 us power-up wait");
      end
      need(cycle - mode_cycle >= T_MRD, "command within tMRD of a mode register set");
    end

    // A terminated or interrupted burst stops producing words
    if (!cs_n && burst) begin
      if (command == 4'b0110 || command == 4'b0101 || command == 4'b0100 ||
          (command == 4'b0010 && (a[10] || ba == burst_bank)))
        burst = 1'b0;
      if (command == 4'b0001) fail("refresh during a read burst");
    end

    // Next word of a running burst
    if (burst) begin
      burst_column++;
      pipe_valid[0] = 1'b1;
      pipe_data[0]  = read_word(word_index(burst_bank, bank_row[burst_bank], burst_column));
    end

    if (!cs_n) begin
      unique case (command)
        4'b0111: ;

        // Activate
        4'b0011: begin
          need(mode_set, "activate before the mode register is set");
          need(!bank_active[ba], $sformatf("activate of open bank %0d", ba));
          need(cycle - last_active[ba] >= T_RC, $sformatf("tRC violated on bank %0d", ba));
          need(cycle - last_precharge[ba] >= T_RP, $sformatf("tRP violated on bank %0d", ba));
          need(cycle - last_any_active >= T_RRD, "tRRD violated");
          need(cycle - last_refresh_cycle >= T_RFC, "tRFC violated by activate");
          bank_active[ba] = 1'b1;
          bank_row[ba]    = a;
          last_active[ba] = cycle;
          last_any_active = cycle;
          active_time[ba] = $realtime;
        end

        // Read, full-page burst
        4'b0101: begin
          need(mode_set, "read before the mode register is set");
          need(bank_active[ba], $sformatf("read of closed bank %0d", ba));
          need(cycle - last_active[ba] >= T_RCD, $sformatf("tRCD violated by read on bank %0d", ba));
          if (cycle - last_active[ba] < shortest_rcd) shortest_rcd = cycle - last_active[ba];
          need(!a[10], "read with auto precharge");
          reads++;
          burst        = 1'b1;
          burst_bank   = ba;
          burst_column = a[8:0];
          pipe_valid[0] = 1'b1;
          pipe_data[0]  = read_word(word_index(ba, bank_row[ba], a[8:0]));
        end

        // Write, single location
        4'b0100: begin
          need(mode_set && single_write, "write without single-location write mode");
          need(bank_active[ba], $sformatf("write to closed bank %0d", ba));
          need(cycle - last_active[ba] >= T_RCD, $sformatf("tRCD violated by write on bank %0d", ba));
          if (cycle - last_active[ba] < shortest_rcd) shortest_rcd = cycle - last_active[ba];
          need(!a[10], "write with auto precharge");
          need(controller_driving, "write without data driven");
          writes++;
          index = word_index(ba, bank_row[ba], a[8:0]);
          word  = read_word(index);
          for (int i = 0; i < 4; i++)
            if (!dqm[i]) word[8*i +: 8] = dq_in[8*i +: 8];
          memory[index] = word;
          last_write[ba] = cycle;
        end

        4'b0110: ;

        // Precharge one bank or all
        4'b0010: begin
          for (int b = 0; b < 4; b++) begin
            if (a[10] || ba == 2'(b)) begin
              if (bank_active[b]) begin
                need(cycle - last_active[b] >= T_RAS, $sformatf("tRAS violated on bank %0d", b));
                need(cycle - last_write[b] >= T_WR, $sformatf("tWR violated on bank %0d", b));
                need($realtime - active_time[b] <= ROW_OPEN_MAX_NS, "row open longer than tRAS maximum");
              end
              bank_active[b]    = 1'b0;
              last_precharge[b] = cycle;
            end
          end
        end

        // Auto refresh
        4'b0001: begin
          for (int b = 0; b < 4; b++) begin
            need(!bank_active[b], "refresh with a bank open");
            need(cycle - last_precharge[b] >= T_RP, "tRP violated by refresh");
          end
          need(cycle - last_refresh_cycle >= T_RFC, "tRFC violated by refresh");
          if (mode_set && last_refresh_time >= 0 && $realtime - last_refresh_time > longest_gap)
            longest_gap = $realtime - last_refresh_time;
          refreshes++;
          if (refresh_debt > -8.0) refresh_debt -= 1.0;
          last_refresh_cycle = cycle;
          last_refresh_time  = $realtime;
        end

        // Mode register set
        4'b0000: begin
          for (int b = 0; b < 4; b++) need(!bank_active[b], "mode register set with a bank open");
          need(cycle - last_refresh_cycle >= T_RFC, "tRFC violated by mode register set");
          need(a[2:0] == 3'b111 && !a[3], "burst mode is not full-page sequential");
          need(a[6:4] == 3'd2 || a[6:4] == 3'd3, "CAS latency is not 2 or 3");
          need(a[8:7] == 2'b00, "reserved operating mode");
          mode_set     = 1'b1;
          cas_latency  = int'(a[6:4]);
          single_write = a[9];
          mode_cycle   = cycle;
        end

        default: ;
      endcase
    end

    // Rows must close within tRAS maximum even without a precharge
    for (int b = 0; b < 4; b++)
      if (bank_active[b] && $realtime - active_time[b] > ROW_OPEN_MAX_NS + 10.0) begin
        fail("row open longer than tRAS maximum");
        active_time[b] = $realtime;
      end

    // At most eight refreshes may be postponed, and eight pulled in
    if (refreshes > 0) begin
      refresh_debt += CLOCK_NS / REFRESH_GAP_NS;
      if (refresh_debt > 8.0) begin
        fail("more than eight refreshes postponed");
        refresh_debt = 0.0;
      end
    end
  end

endmodule
