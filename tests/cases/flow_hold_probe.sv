// Hold probe for the flow checks
//
// The second clock is the first one delayed through twelve look-up tables,
// so nextpnr relates the two and reports a hold violation between them.

module flow_hold_probe (
  input  logic clk,
  input  logic d,
  output logic q
);
  logic divided = 1'b0;
  logic [12:0] chain;
  logic launch, launch_next, capture, capture_next, back;

  always_ff @(posedge clk) divided <= ~divided;

  assign chain[0] = divided;
  for (genvar i = 0; i < 12; i++) begin : g_delay
    (* keep *) LUT4 #(.INIT(16'hAAAA)) buffer (.A(chain[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(chain[i+1]));
  end

  always_ff @(posedge divided) begin
    launch <= d;
    launch_next <= launch;
  end

  always_ff @(posedge chain[12]) begin
    capture <= launch_next;
    capture_next <= capture;
  end

  always_ff @(posedge divided) back <= capture_next;

  assign q = back;
endmodule
