// Projector bridge drive
module transmitter
  import sonar_pkg::*;
(
  input  logic        tx_clk,
  input  logic        tx_reset,

  // Sequencer state of the current tick
  input  logic        sample_level,
  input  logic        sync_level,
  input  logic        ping_start,
  input  logic        pulse_fired,
  input  logic [15:0] pulse_tick,
  input  logic [15:0] pulse_length,
  input  logic [11:0] delays [PROJECTORS],

  // Limiter, one tick later
  output logic        limiter_start,
  output logic        limiter_request,
  input  logic        enable,

  // Pins
  output logic        sample_clk,
  output logic        ping_sync,
  output logic [PROJECTORS-1:0] proj_a,
  output logic [PROJECTORS-1:0] proj_b
);

  logic [PROJECTORS-1:0] raw_a, raw_b;
  logic [PROJECTORS-1:0] next_a, next_b;
  logic                  sync_delayed;
  logic                  sample_delayed = 1'b0;

  // Form each bridge output from its own fire tick
  always_comb begin
    for (int i = 0; i < PROJECTORS; i++) begin
      logic [16:0] offset;
      logic [6:0]  phase;
      logic        in_pulse;
      offset = {1'b0, pulse_tick} - {5'b0, delays[i]};
      phase  = offset[6:0];
      in_pulse = pulse_fired && pulse_tick != '1 && !offset[16] && offset[15:0] < pulse_length;
      next_a[i] = in_pulse && phase >= 7'(DEAD_TICKS) && phase < 7'(TICKS_PER_CARRIER / 2 - DEAD_TICKS);
      next_b[i] = in_pulse && phase >= 7'(TICKS_PER_CARRIER / 2 + DEAD_TICKS)
                         && phase < 7'(TICKS_PER_CARRIER - DEAD_TICKS);
    end
  end

  // Register the raw outputs beside the sample clock and ping sync
  always_ff @(posedge tx_clk or posedge tx_reset) begin
    if (tx_reset) begin
      raw_a          <= '0;
      raw_b          <= '0;
      limiter_start  <= 1'b0;
      sync_delayed   <= 1'b0;
    end else begin
      raw_a          <= next_a;
      raw_b          <= next_b;
      limiter_start  <= ping_start;
      sync_delayed   <= sync_level;
    end
  end

  // Keep the sample clock running through a tx reset
  always_ff @(posedge tx_clk) sample_delayed <= sample_level;

  assign limiter_request = |{raw_a, raw_b};

  // Launch every pin from a register in its I/O cell
  // The bridge outputs clear at once on a tx reset, so a PLL losing lock
  // can never leave a bridge driven.
  (* syn_useioff *) logic [PROJECTORS-1:0] a_pins = '0;
  (* syn_useioff *) logic [PROJECTORS-1:0] b_pins = '0;
  (* syn_useioff *) logic                  sync_pin = 1'b0;
  (* syn_useioff *) logic                  sample_pin = 1'b0;

  always_ff @(posedge tx_clk or posedge tx_reset) begin
    if (tx_reset) begin
      a_pins   <= '0;
      b_pins   <= '0;
      sync_pin <= 1'b0;
    end else begin
      a_pins   <= raw_a & {PROJECTORS{enable}};
      b_pins   <= raw_b & {PROJECTORS{enable}};
      sync_pin <= sync_delayed;
    end
  end

  always_ff @(posedge tx_clk) sample_pin <= sample_delayed;

  assign proj_a     = a_pins;
  assign proj_b     = b_pins;
  assign ping_sync  = sync_pin;
  assign sample_clk = sample_pin;

endmodule
