// DELAYG simulation model
`timescale 1ps/1ps

`ifndef ECP5_DELAY_TAP_PS
`define ECP5_DELAY_TAP_PS 25.0
`endif

module DELAYG #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter integer DEL_VALUE = 0,
  parameter real TAP_PS = `ECP5_DELAY_TAP_PS
) (
  input  A,
  output Z
);

  // Take DEL_VALUE taps in every mode, as the flow does. Synthesis writes
  // DEL_VALUE into the netlist and nextpnr lets it override a fixed mode,
  // so a fixed mode is refused here rather than simulated with its word.
  localparam realtime DELAY = TAP_PS * DEL_VALUE;

  initial begin
    if (DEL_MODE != "USER_DEFINED")
      $error("DELAYG %m: DEL_MODE %s is lost in synthesis, give the word as USER_DEFINED", DEL_MODE);
    if (DEL_VALUE < 0 || DEL_VALUE > 127) $error("DELAYG %m: DEL_VALUE %0d outside 0 to 127", DEL_VALUE);
  end

  logic z = 1'b0;

  assign Z = z;

  // Queue every edge so that none is lost inside the delay
  realtime due [$];
  logic    level [$];
  event    pushed;

  always @(A) begin
    due.push_back($realtime + DELAY);
    level.push_back(A);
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
