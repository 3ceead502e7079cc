// DELAYF simulation model
`timescale 1ps/1ps

// Tap step in ps, which no database gives. A build can set it for every
// cell with +define+ECP5_DELAY_TAP_PS=<ps>, or an instance by TAP_PS.
`ifndef ECP5_DELAY_TAP_PS
`define ECP5_DELAY_TAP_PS 25.0
`endif

module DELAYF #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter integer DEL_VALUE = 0,
  parameter real TAP_PS = `ECP5_DELAY_TAP_PS
) (
  input  A,
  input  LOADN,
  input  MOVE,
  input  DIRECTION,
  output Z,
  output CFLAG
);

  localparam realtime TAP = TAP_PS;
  localparam integer LOAD_VALUE = DEL_MODE == "USER_DEFINED" ? DEL_VALUE : 0;

  initial begin
    if (DEL_MODE != "USER_DEFINED")
      $error("DELAYF %m: DEL_MODE %s is lost in synthesis, give the word as USER_DEFINED", DEL_MODE);
    if (DEL_VALUE < 0 || DEL_VALUE > 127) $error("DELAYF %m: DEL_VALUE %0d outside 0 to 127", DEL_VALUE);
    if (TAP_PS <= 0.0) $error("DELAYF %m: tap step %0.1f ps", TAP_PS);
  end

  integer tap = LOAD_VALUE;
  logic   going_down = 1'b0;
  logic   z = 1'b0;

  assign Z = z;
  assign CFLAG = (going_down && tap == 0) || (!going_down && tap == 127);

  // Queue every edge, because a delayed assignment would wait in its
  // process and miss the edges that arrive meanwhile
  realtime due [$];
  logic    level [$];
  event    pushed;

  always @(A) begin
    realtime at;
    at = $realtime + TAP * tap;
    if (due.size() > 0 && at < due[due.size() - 1]) at = due[due.size() - 1];
    due.push_back(at);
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

  // Return to the load value while LOADN is low
  always @(LOADN) begin
    if (!LOADN) begin
      tap = LOAD_VALUE;
      going_down = 1'b0;
    end
  end

  // Step one tap on the falling edge of MOVE, DIRECTION 1 lowering the delay
  always @(negedge MOVE) begin
    if (LOADN) begin
      going_down = DIRECTION;
      if (DIRECTION && tap > 0) tap = tap - 1;
      else if (!DIRECTION && tap < 127) tap = tap + 1;
    end
  end

endmodule
