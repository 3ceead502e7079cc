// Transmit domain
module tx_domain
  import sonar_pkg::*;
#(
  parameter bit COOLED_AT_CONFIGURATION = 1'b0
) (
  input  logic             tx_clk,
  input  logic             tx_reset,
  input  logic             core_clk,
  input  logic             core_reset,
  input  logic             link_clk,

  // Core domain
  input  config_t          settings,
  input  logic             delay_write_valid,
  input  logic [6:0]       delay_write_address,
  input  logic [11:0]      delay_write_data,
  output logic             delay_write_ready,
  output logic             desc_valid,
  output ping_desc_t       desc,
  input  logic             desc_ready,
  output logic             link_lost_core,
  output logic             pinging_core,
  output logic             count_duty,
  output logic             count_link_lost,

  // Link domain
  input  logic [LANES-1:0] lane_good_toggle,

  // Tx domain, to the clock unit
  output logic             link_clock_absent,

  // Pins
  output logic             sample_clk,
  output logic             ping_sync,
  output logic [PROJECTORS-1:0] proj_a,
  output logic [PROJECTORS-1:0] proj_b
);

  logic        link_up, link_lost, lost_event;
  logic        sample_level, sync_level, ping_start, pulse_fired, pinging;
  logic [15:0] pulse_tick, pulse_length;
  logic [11:0] delays [PROJECTORS];
  logic        limiter_start, limiter_request, enable, duty_event;

  link_watchdog watchdog (
    .tx_clk, .tx_reset, .link_clk, .lane_good_toggle,
    .link_up, .link_lost, .lost_event, .link_clock_absent
  );

  ping_sequencer sequencer (
    .tx_clk, .tx_reset, .core_clk, .core_reset,
    .settings, .delay_write_valid, .delay_write_address, .delay_write_data, .delay_write_ready,
    .desc_valid, .desc, .desc_ready,
    .link_up,
    .sample_level, .sync_level, .ping_start, .pulse_fired, .pulse_tick, .pulse_length, .delays,
    .pinging
  );

  transmitter bridges (
    .tx_clk, .tx_reset,
    .sample_level, .sync_level, .ping_start, .pulse_fired, .pulse_tick, .pulse_length, .delays,
    .limiter_start, .limiter_request, .enable,
    .sample_clk, .ping_sync, .proj_a, .proj_b
  );

  duty_limiter #(.COOLED_AT_CONFIGURATION(COOLED_AT_CONFIGURATION)) limiter (
    .tx_clk, .tx_reset,
    .ping_start(limiter_start), .pulse_length, .request(limiter_request), .link_lost,
    .enable, .event_pulse(duty_event)
  );

  // Report to the core domain
  sync_bits #(.WIDTH(2), .RESET_VALUE(2'b10)) status_sync (
    .clk(core_clk), .reset(core_reset), .d({link_lost, pinging}), .q({link_lost_core, pinging_core})
  );

  // Count limiter and link events in the core domain
  // pulse_sync is not used here because a tx reset while its toggle is set
  // would count one event that never happened. These toggles have no reset,
  // and the core side ignores the toggles until its synchronizer has refilled
  // after its own reset.
  logic [1:0] event_toggle = '0;
  logic [1:0] event_seen, event_last;
  logic [1:0] primed;

  always_ff @(posedge tx_clk) begin
    if (duty_event) event_toggle[0] <= !event_toggle[0];
    if (lost_event) event_toggle[1] <= !event_toggle[1];
  end

  sync_bits #(.WIDTH(2)) event_sync (.clk(core_clk), .reset(core_reset), .d(event_toggle), .q(event_seen));

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      primed     <= '0;
      event_last <= '0;
    end else begin
      if (primed != 2'd3) primed <= primed + 1'b1;
      event_last <= event_seen;
    end
  end

  assign count_duty      = primed == 2'd3 && event_seen[0] != event_last[0];
  assign count_link_lost = primed == 2'd3 && event_seen[1] != event_last[1];

endmodule
