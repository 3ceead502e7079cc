// Projector output monitor
`timescale 1ps/1ps

module projector_monitor (
  input logic [15:0] proj_a,
  input logic [15:0] proj_b
);
  import check_pkg::*;

  integer     log_file = 0;
  longint     edges = 0;
  integer     overlaps = 0;
  logic [15:0] last_a = '0;
  logic [15:0] last_b = '0;

  // Duty level replayed from the pins, in transmit ticks
  // It follows the limiter rule of the interface: +31 for every tick in
  // which any output is high, up to LEVEL_MAX, and -1 for every other tick,
  // down to zero. +duty_level gives the level at configuration (zero for a
  // limiter started cooled) and +tcxo_ppm the tick length.
  localparam real LEVEL_MAX = 1587200.0;
  localparam real RISE = 31.0;

  real     tick_ps = 19531.25;
  real     level = 0.0;
  real     peak_level = 0.0;
  real     high_at_max = 0.0;
  real     longest_at_max = 0.0;
  real     high_ticks = 0.0;
  realtime last_change = 0.0;
  bit      any_high = 1'b0;
  longint  high_spans = 0;

  initial begin
    string path;
    real   ppm;
    if ($value$plusargs("out=%s", path)) log_file = $fopen({path, "/projector_edges.txt"}, "w");
    if (!$value$plusargs("tcxo_ppm=%f", ppm)) ppm = -20.0;
    if (!$value$plusargs("duty_level=%f", level)) level = 0.0;
    tick_ps = 19531.25 / (1.0 + ppm * 1.0e-6);
    peak_level = level;
  end

  // Carry the level up to now at the current output state
  function automatic void advance(realtime now);
    real ticks, to_max, at_max;
    ticks = (now - last_change) / tick_ps;
    if (any_high) begin
      high_ticks = high_ticks + ticks;
      to_max = (LEVEL_MAX - level) / RISE;
      if (ticks > to_max) begin
        at_max = ticks - to_max;
        level = LEVEL_MAX;
        high_at_max = high_at_max + at_max;
        if (at_max > longest_at_max) longest_at_max = at_max;
      end else begin
        level = level + RISE * ticks;
      end
      if (level > peak_level) peak_level = level;
    end else begin
      level = level > ticks ? level - ticks : 0.0;
    end
    last_change = now;
  endfunction

  // Log every edge with its time, and never both outputs of a bridge high
  always @(proj_a or proj_b) begin
    for (integer i = 0; i < 16; i++) begin
      if (proj_a[i] != last_a[i]) begin
        edges = edges + 1;
        if (log_file != 0) $fdisplay(log_file, "%0.0f %0d a %0d", $realtime, i, proj_a[i]);
      end
      if (proj_b[i] != last_b[i]) begin
        edges = edges + 1;
        if (log_file != 0) $fdisplay(log_file, "%0.0f %0d b %0d", $realtime, i, proj_b[i]);
      end
      if (proj_a[i] && proj_b[i]) overlaps = overlaps + 1;
    end
    last_a = proj_a;
    last_b = proj_b;
    if ((|{proj_a, proj_b}) != any_high) begin
      advance($realtime);
      any_high = |{proj_a, proj_b};
      if (any_high) high_spans = high_spans + 1;
    end
  end

  // An output may stay high for part of the tick in which the level reaches
  // its limit, because the limiter sees the level one tick before the pins
  function automatic void report();
    advance($realtime);
    check(overlaps == 0, "projector_bridge_never_shorted", $sformatf("%0d overlaps", overlaps));
    check(longest_at_max < 1.0, "projector_duty_within_limit",
          $sformatf("peak level %0.0f of %0.0f, longest drive at the limit %0.2f ticks, %0.0f ticks driven in %0.0f",
                    peak_level, LEVEL_MAX, longest_at_max, high_ticks, $realtime / tick_ps));
    note($sformatf("projectors: %0d edges logged", edges));
    if (log_file != 0) $fflush(log_file);
  endfunction

endmodule
