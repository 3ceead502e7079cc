// SDRAM command timing properties
module sdram_formal #(
  parameter int REFRESH_CYCLES  = 12,
  parameter bit RESET_ANYTIME   = 1'b0,
  parameter int CLOCK_PERIOD_PS = 10000,
  parameter int CLOCK_FAST_PPM  = 50
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        chunk_valid,
  input  logic        chunk_write,
  input  logic [23:0] chunk_address,
  input  logic [5:0]  chunk_length,
  input  logic [2:0]  chunk_client,
  input  logic        write_valid,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_mask
);

  // Cycles that cover a device figure at the shortest clock period, the
  // nominal period less the board oscillator's tolerance. The period is
  // kept in attoseconds (ps times 10^-6), so the division is exact.
  localparam longint SHORTEST_PERIOD_AS = longint'(CLOCK_PERIOD_PS) * (1000000 - CLOCK_FAST_PPM);

  function automatic int cycles_for(input int nanoseconds);
    return int'((longint'(nanoseconds) * 1000000000 + SHORTEST_PERIOD_AS - 1) / SHORTEST_PERIOD_AS);
  endfunction

  // Device limits of the testbench SDRAM model
  localparam int TRCD = cycles_for(20);
  localparam int TRP  = cycles_for(20);
  localparam int TRAS = cycles_for(42);
  localparam int TRC  = cycles_for(63);
  localparam int TRRD = cycles_for(14);
  localparam int TRFC = cycles_for(63);
  localparam int TWR  = cycles_for(14);
  localparam int TMRD = 2;

  logic        ready, chunk_ready, write_take, write_end, read_valid;
  logic [2:0]  write_client, read_client;
  logic [31:0] read_data;
  logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;

  sdram_controller #(.INIT_WAIT_CYCLES(0), .REFRESH_CYCLES(REFRESH_CYCLES)) controller (
    .clk, .pin_clk(clk), .reset, .ready,
    .chunk_valid, .chunk_ready, .chunk_write, .chunk_address, .chunk_length, .chunk_client,
    .write_client, .write_valid, .write_data, .write_mask, .write_take, .write_end,
    .read_valid, .read_data, .read_client,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq
  );

  // Start in reset, and hold it off later unless asked
  logic first_cycle = 1'b1;

  always @(posedge clk) first_cycle <= 1'b0;

  always @* begin
    if (first_cycle) assume (reset);
    if (!RESET_ANYTIME && !first_cycle) assume (!reset);
    assume (chunk_length >= 1 && chunk_length <= 32);
  end

  // Decode the pins as the SDRAM model does
  wire       selected   = !sdram_cs_n && sdram_cke;
  wire [2:0] pins       = {sdram_ras_n, sdram_cas_n, sdram_we_n};
  wire       is_active  = selected && pins == 3'b011;
  wire       is_read    = selected && pins == 3'b101;
  wire       is_write   = selected && pins == 3'b100;
  wire       is_precharge = selected && pins == 3'b010;
  wire       is_refresh = selected && pins == 3'b001;
  wire       is_mode    = selected && pins == 3'b000;
  wire       is_command = selected && pins != 3'b111;

  // Cycles since each command, saturating
  logic [3:0] since_precharge [4];
  logic [3:0] since_active [4];
  logic [3:0] since_write [4];
  logic [3:0] since_active_any = 4'hf;
  logic [3:0] since_refresh = 4'hf;
  logic [3:0] since_mode = 4'hf;
  logic [3:0] open_bank = '0;

  initial
    for (int b = 0; b < 4; b++) begin
      since_precharge[b] = 4'hf;
      since_active[b]    = 4'hf;
      since_write[b]     = 4'hf;
    end

  function automatic logic [3:0] older(input logic [3:0] age);
    return (age == 4'hf) ? age : age + 1'b1;
  endfunction

  // Count from the first edge after reset, since the pin registers power up unknown
  always @(posedge clk) if (!first_cycle) begin
    since_active_any <= is_active ? 4'd1 : older(since_active_any);
    since_refresh    <= is_refresh ? 4'd1 : older(since_refresh);
    since_mode       <= is_mode ? 4'd1 : older(since_mode);
    for (int b = 0; b < 4; b++) begin
      since_precharge[b] <= (is_precharge && (sdram_a[10] || sdram_ba == b)) ? 4'd1 : older(since_precharge[b]);
      since_active[b]    <= (is_active && sdram_ba == b) ? 4'd1 : older(since_active[b]);
      since_write[b]     <= (is_write && sdram_ba == b) ? 4'd1 : older(since_write[b]);
      if (is_active && sdram_ba == b) open_bank[b] <= 1'b1;
      if (is_precharge && (sdram_a[10] || sdram_ba == b)) open_bank[b] <= 1'b0;
    end
  end

  // Check every command against the limits of the model
  always @* begin
    if (!first_cycle) begin
      if (is_command) assert (since_mode >= TMRD);
      if (is_command && !is_refresh) assert (since_refresh >= TRFC);

      if (is_refresh) begin
        assert (since_refresh >= TRFC);
        for (int b = 0; b < 4; b++) begin
          assert (!open_bank[b]);
          assert (since_precharge[b] >= TRP);
        end
      end

      if (is_mode) assert (open_bank == 0);

      if (is_active) begin
        assert (!open_bank[sdram_ba]);
        assert (since_precharge[sdram_ba] >= TRP);
        assert (since_active[sdram_ba] >= TRC);
        assert (since_active_any >= TRRD);
      end

      if (is_read || is_write) begin
        assert (open_bank[sdram_ba]);
        access_after_trcd: assert (since_active[sdram_ba] >= TRCD);
      end

      if (is_precharge)
        for (int b = 0; b < 4; b++)
          if ((sdram_a[10] || sdram_ba == b) && open_bank[b]) begin
            assert (since_active[b] >= TRAS);
            assert (since_write[b] >= TWR);
          end
    end
  end

  // Reach a refresh after traffic
  always @* cover (!first_cycle && is_refresh && ready && since_active_any < 4'hf);

endmodule
