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

  // Domains of the reset tests, in the order of the CONTROL reset bits
  // with the Ethernet pair split; the last entry collects power-up
  localparam int DOMAINS = 6;
  localparam int POWER_UP = DOMAINS;
  localparam string DOMAIN_NAMES [DOMAINS + 1] = '{"link", "core", "sdram", "eth_rx", "eth_tx", "tx",
                                                   "power_up"};

  // Domain whose reset test is running, set by the testbench
  int reset_window = POWER_UP;

  // Port events of each window
  int    transfers_in_reset [DOMAINS + 1];
  string first_transfer_in_reset [DOMAINS + 1];
  int    releases_seen [DOMAINS + 1];
  int    offered_at_release [DOMAINS + 1];
  int    offers_followed [DOMAINS + 1];
  int    taken_after_release [DOMAINS + 1];
  int    withdrawn_after_release [DOMAINS + 1];
  int    late_after_release [DOMAINS + 1];
  int    earliest_offer [DOMAINS + 1];
  int    longest_take [DOMAINS + 1];
  string first_late_offer [DOMAINS + 1];

  function automatic void port_transfer_in_reset(string port, int window);
    if (transfers_in_reset[window] == 0)
      first_transfer_in_reset[window] = $sformatf("%s at %0.3f us", port, $realtime / 1.0e6);
    transfers_in_reset[window]++;
  endfunction

  function automatic void port_release(int window, bit offered);
    releases_seen[window]++;
    if (offered) offered_at_release[window]++;
  endfunction

  // Outcome of the first access offered after a release
  function automatic void port_offer_outcome(string port, int window, int delay, int cycles, bit taken,
                                             bit late);
    offers_followed[window]++;
    if (offers_followed[window] == 1 || delay < earliest_offer[window]) earliest_offer[window] = delay;
    if (taken) begin
      taken_after_release[window]++;
      if (cycles > longest_take[window]) longest_take[window] = cycles;
    end else if (late) begin
      late_after_release[window]++;
      if (first_late_offer[window] == "")
        first_late_offer[window] = $sformatf("%s waited %0d cycles at %0.3f us", port, cycles,
                                             $realtime / 1.0e6);
    end else begin
      withdrawn_after_release[window]++;
    end
  endfunction

endpackage
