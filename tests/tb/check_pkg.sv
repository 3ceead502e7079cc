// Testbench check reporting
package check_pkg;

  int passed = 0;
  int failed = 0;

  // Report one check on its own line
  function automatic void check(bit ok, string name, string detail = "");
    if (ok) begin
      passed++;
      $display("PASS %s%s%s", name, detail == "" ? "" : "  ", detail);
    end else begin
      failed++;
      $display("FAIL %s%s%s", name, detail == "" ? "" : "  ", detail);
    end
    $fflush();
  endfunction

  function automatic void note(string text);
    $display("     %s", text);
    $fflush();
  endfunction

endpackage
