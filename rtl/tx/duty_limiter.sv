// Projector duty limiter
module duty_limiter
  import sonar_pkg::*;
#(
  // Configuration state of the limiter; a testbench may start it cooled
  parameter bit COOLED_AT_CONFIGURATION = 1'b0
) (
  input  logic        tx_clk,
  input  logic        tx_reset,

  input  logic        ping_start,     // tick E0 of a ping that fires
  input  logic [15:0] pulse_length,   // PULSE_CYCLES x 128 ticks
  input  logic        request,        // some raw bridge output is high this tick
  input  logic        link_lost,

  output logic        enable,         // outputs may drive this tick
  output logic        event_pulse     // a pulse was refused or cut
);

  localparam logic [20:0] LEVEL_MAX = 21'(DUTY_LEVEL_MAX);
  localparam logic [20:0] RISE      = 21'(DUTY_RISE);

  logic        granted;
  logic        stopped;
  logic        fits;
  logic        at_max;
  logic        driven;
  logic [21:0] needed;
  logic [21:0] rise_total;

  // Hold the on-time level outside every reset
  // The initial value is the configuration state of these flip-flops, so
  // the first pulse waits a full cool-down and no reset can lower the level.
  logic [20:0] on_level = COOLED_AT_CONFIGURATION ? '0 : LEVEL_MAX;

  // Arm once the level has first reached zero, also outside every reset
  logic        armed = COOLED_AT_CONFIGURATION;

  always_ff @(posedge tx_clk) begin
    if (on_level == 0) armed <= 1'b1;
  end

  // Test the whole pulse against the level at E0
  // The rise is multiplied as 32 - 1, which keeps the limiter off the
  // multipliers.
  if (DUTY_RISE != 31) begin : rise_check
    $error("duty_limiter multiplies by DUTY_RISE as 32 - 1");
  end

  assign rise_total = (22'(pulse_length) << 5) - 22'(pulse_length);
  assign needed     = 22'(on_level) + rise_total;
  assign fits       = armed && needed <= 22'(LEVEL_MAX);
  assign at_max     = on_level >= LEVEL_MAX;

  assign enable = granted && !stopped && !at_max && !link_lost;
  assign driven = request && enable;

  always_ff @(posedge tx_clk) begin
    if (driven)
      on_level <= (on_level > LEVEL_MAX - RISE) ? LEVEL_MAX : on_level + RISE;
    else if (on_level != 0)
      on_level <= on_level - 1'b1;
  end

  // Grant, cut and stop the pulse of each ping
  always_ff @(posedge tx_clk or posedge tx_reset) begin
    if (tx_reset) begin
      granted     <= 1'b0;
      stopped     <= 1'b0;
      event_pulse <= 1'b0;
    end else begin
      event_pulse <= 1'b0;
      if (ping_start) begin
        granted     <= fits;
        stopped     <= 1'b0;
        event_pulse <= !fits;
      end else if (granted) begin
        if (at_max && !stopped) begin
          granted     <= 1'b0;
          event_pulse <= 1'b1;
        end
        if (link_lost) stopped <= 1'b1;
      end
    end
  end

endmodule
