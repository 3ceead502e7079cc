// Receive delay trial
module rx_delay_trial
  import host_pkg::*;
#(
  parameter int CYCLES_PER_MS = 120_000
) (
  input  logic        clk,
  input  logic        reset,

  // Accepted writes, decided by the register file from running and word
  input  logic        trial_start,
  input  logic        trial_confirm,
  input  logic [31:0] write_data,
  output logic        running,
  output logic [6:0]  trial_word,

  // Register values
  output logic [31:0] delay_word,
  output logic [31:0] trial_value,
  output logic [31:0] good_count,
  output logic [31:0] bad_count,

  // Target of the cells, and their state seen from the eth_rx domain
  output logic [6:0]  target,
  input  logic        cells_alive,
  input  logic        cells_target_valid,
  input  logic [6:0]  cells_target,
  input  logic [6:0]  cells_count,
  input  logic        good_pulse,
  input  logic        bad_pulse
);

  logic [6:0]  working;
  logic        counting;
  logic [15:0] ms_left;
  logic [$clog2(CYCLES_PER_MS)-1:0] prescale;
  logic        millisecond, expire, holds_trial, settled;

  assign target      = running ? trial_word : working;
  assign millisecond = prescale == $bits(prescale)'(CYCLES_PER_MS - 1);
  assign expire      = running && millisecond && ms_left == 16'd1;

  // The cells hold a word when the eth_rx side steps toward it and has
  // reached it. Its own target is compared too, so a count that passes
  // the word on its way elsewhere does not count.
  assign holds_trial = cells_alive && cells_target_valid && cells_target == trial_word && cells_count == trial_word;
  assign settled     = cells_alive && cells_target_valid && cells_target == target && cells_count == target;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      working     <= 7'(RX_DELAY_TAPS);
      running     <= 1'b0;
      trial_word  <= '0;
      trial_value <= '0;
      counting    <= 1'b0;
      ms_left     <= '0;
      prescale    <= '0;
      good_count  <= '0;
      bad_count   <= '0;
      delay_word  <= '0;
    end else begin
      // Show the cells at the built-in word until the eth_rx side reports,
      // because LOADN holds them there through its reset
      delay_word <= {14'h0, settled, running, 1'b0, cells_alive ? cells_count : 7'(RX_DELAY_TAPS), 1'b0, working};

      // Time the trial in milliseconds
      if (running) begin
        prescale <= millisecond ? '0 : prescale + 1'b1;
        if (millisecond) ms_left <= ms_left - 16'd1;
      end

      // Count frames from the cycle the cells first hold the trial word
      if (running && holds_trial) counting <= 1'b1;
      if (counting && good_pulse && good_count != '1) good_count <= good_count + 32'd1;
      if (counting && bad_pulse && bad_count != '1)   bad_count  <= bad_count + 32'd1;

      // End the trial at its time-out, which returns the cells to the working word
      if (expire) begin
        running  <= 1'b0;
        counting <= 1'b0;
      end

      // Keep the trial word. A confirm decided in the cycle of the time-out
      // still takes effect, as the register file has answered it.
      if (trial_confirm) begin
        working  <= trial_word;
        running  <= 1'b0;
        counting <= 1'b0;
      end

      // Start a trial with cleared counts
      if (trial_start) begin
        running     <= 1'b1;
        trial_word  <= write_data[6:0];
        trial_value <= write_data;
        ms_left     <= write_data[31:16];
        prescale    <= '0;
        counting    <= 1'b0;
        good_count  <= '0;
        bad_count   <= '0;
      end
    end
  end

endmodule
