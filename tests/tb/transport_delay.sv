// Transport delay line
`timescale 1ps/1ps

// Every edge is kept, however close, because a plain delayed assignment
// in Verilator waits inside its process and misses edges meanwhile.
module transport_delay #(
  parameter real DELAY_PS = 0.0
) (
  input  logic a,
  output logic z
);

  realtime due [$];
  logic    level [$];
  event    pushed;

  initial z = 1'b0;

  always @(a) begin
    due.push_back($realtime + DELAY_PS);
    level.push_back(a);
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
