// Clock edge meter
`timescale 1ps/1ps

module clock_meter (
  input logic clk
);

  realtime first_rise = 0.0;
  realtime last_rise = 0.0;
  realtime last_fall = 0.0;
  realtime shortest_high = 1.0e12;
  realtime shortest_low = 1.0e12;
  longint  rises = 0;

  // Start a new measurement window
  function automatic void restart();
    rises = 0;
    shortest_high = 1.0e12;
    shortest_low = 1.0e12;
  endfunction

  function automatic real average_period();
    return rises > 1 ? (last_rise - first_rise) / real'(rises - 1) : 0.0;
  endfunction

  always @(posedge clk) begin
    if (rises > 0 && $realtime - last_fall < shortest_low) shortest_low = $realtime - last_fall;
    if (rises == 0) first_rise = $realtime;
    last_rise = $realtime;
    rises = rises + 1;
  end

  always @(negedge clk) begin
    if (rises > 0 && $realtime - last_rise < shortest_high) shortest_high = $realtime - last_rise;
    last_fall = $realtime;
  end

endmodule
