// DELAYG simulation model
`timescale 1ps/1ps

module DELAYG #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter integer DEL_VALUE = 0
) (
  input  A,
  output Z
);

  localparam realtime DELAY = DEL_MODE == "USER_DEFINED" ? 25.0 * DEL_VALUE : 0.0;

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
