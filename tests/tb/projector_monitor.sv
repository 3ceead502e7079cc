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

  initial begin
    string path;
    if ($value$plusargs("out=%s", path)) log_file = $fopen({path, "/projector_edges.txt"}, "w");
  end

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
  end

  function automatic void report();
    check(overlaps == 0, "projector_bridge_never_shorted", $sformatf("%0d overlaps", overlaps));
    note($sformatf("projectors: %0d edges logged", edges));
    if (log_file != 0) $fflush(log_file);
  endfunction

endmodule
