// Clock and reset unit testbench
`timescale 1ps/1ps

module clock_reset_tb;
  import check_pkg::*;

  // Board clocks
  logic osc = 1'b0, tcxo = 1'b0, link_clk = 1'b0, rx_clk = 1'b0;
  bit   rx_running = 1'b0;

  initial forever #20000 osc = ~osc;
  initial forever #39062 tcxo = ~tcxo;
  initial forever #4167 link_clk = ~link_clk;
  initial forever begin
    #4000;
    rx_clk = rx_running ? ~rx_clk : 1'b0;
  end

  logic [4:0] domain_reset_bits = '0;
  logic [4:0] domain_reset;
  logic       core_request = 1'b0;

  // The core reset bit lives in the register file, which the core reset
  // clears, as in the image
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) core_request <= 1'b0;
    else if (self_clearing_request) core_request <= 1'b1;
  end

  logic self_clearing_request = 1'b0;
  assign domain_reset = domain_reset_bits | {3'b000, core_request, 1'b0};
  logic       link_clock_absent = 1'b1;
  logic       core_clk, sdram_clk, sdram_pin_clk, eth_tx_clk, eth_txc_clk, tx_clk;
  logic       link_reset, core_reset, sdram_reset, eth_rx_reset, eth_tx_reset, tx_reset;
  logic [2:0] pll_locked;

  clock_reset dut (
    .osc_25m(osc), .tcxo_12m8(tcxo), .link_clk, .eth_rx_clk(rx_clk), .domain_reset,
    .link_clock_absent, .core_clk, .sdram_clk, .sdram_pin_clk, .eth_tx_clk, .eth_txc_clk, .tx_clk,
    .link_reset, .core_reset, .sdram_reset, .eth_rx_reset, .eth_tx_reset, .tx_reset, .pll_locked
  );

  // Measure a clock over 200 of its periods
  task automatic measure(ref logic clk, input string name, input real expected);
    realtime first, last;
    @(posedge clk) first = $realtime;
    repeat (200) @(posedge clk);
    last = $realtime;
    check((last - first) / 200.0 > expected * 0.999 && (last - first) / 200.0 < expected * 1.001,
          {name, " period"}, $sformatf("%.1f ps, expected %.1f ps", (last - first) / 200.0, expected));
  endtask

  // Measure how late one clock rises after another
  task automatic lag(ref logic reference, ref logic late, input string name, input real expected);
    realtime at;
    @(posedge reference) at = $realtime;
    @(posedge late);
    check($realtime - at > expected - 50.0 && $realtime - at < expected + 50.0, {name, " phase"},
          $sformatf("%.0f ps late, expected %.0f ps", $realtime - at, expected));
  endtask

  function automatic logic [5:0] resets();
    return {tx_reset, eth_tx_reset, eth_rx_reset, sdram_reset, core_reset, link_reset};
  endfunction

  // Pulse one register reset and see that only its own domains follow
  task automatic register_reset(input int bit_index, input logic [5:0] expected, input string name);
    logic [5:0] seen;
    @(posedge core_clk) domain_reset_bits[bit_index] <= 1'b1;
    #200000;
    seen = resets();
    check(seen == expected, {name, " register reset alone"}, $sformatf("resets %b, expected %b", seen, expected));
    @(posedge core_clk) domain_reset_bits[bit_index] <= 1'b0;
    #200000;
    check(resets() == '0, {name, " released"}, $sformatf("resets %b", resets()));
  endtask

  // Set the core bit once, as a register write does, and measure the reset
  task automatic self_clearing_core_reset();
    integer cycles = 0;
    @(posedge core_clk) self_clearing_request <= 1'b1;
    @(posedge core_clk) self_clearing_request <= 1'b0;
    wait (core_reset);
    while (core_reset && cycles < 1000) begin
      @(posedge core_clk);
      cycles++;
    end
    check(cycles >= 16 && !core_reset, "core reset from its own register lasts 16 cycles or more",
          $sformatf("%0d cycles", cycles));
    check(!core_request && resets() == '0, "core reset bit cleared by its own reset",
          $sformatf("resets %b", resets()));
  endtask

  initial begin
    // Power-up with every reset held
    #1000;
    check(resets() == 6'b111111, "every reset asserted at power-up", $sformatf("%b", resets()));
    wait (pll_locked == 3'b111);
    note("all three PLLs locked");
    #100000;
    check({tx_reset, eth_tx_reset, sdram_reset, core_reset} == '0, "PLL domains out of reset after lock");
    check(eth_rx_reset, "eth_rx held while the PHY clock is absent");
    check(link_reset, "link held while its clock is absent");

    // Clock figures
    measure(core_clk, "core_clk", 1.0e6 / 120.0);
    measure(sdram_clk, "sdram_clk", 10000.0);
    measure(sdram_pin_clk, "sdram_pin_clk", 10000.0);
    measure(eth_tx_clk, "eth_tx_clk", 8000.0);
    measure(eth_txc_clk, "eth_txc_clk", 8000.0);
    measure(tx_clk, "tx_clk", 1.0e6 / 51.2);
    lag(sdram_clk, sdram_pin_clk, "sdram_pin_clk 285 degrees", 7917.0);
    lag(eth_tx_clk, eth_txc_clk, "eth_txc_clk 90 degrees", 2000.0);

    // PHY clock starts, and stops again
    rx_running = 1'b1;
    #4000000;
    check(eth_rx_reset, "eth_rx still held before 1,024 PHY cycles");
    #8000000;
    check(!eth_rx_reset, "eth_rx released after the PHY clock has run");
    rx_running = 1'b0;
    #1000000;
    check(eth_rx_reset, "eth_rx reset when the PHY clock stops");
    rx_running = 1'b1;
    #12000000;
    check(!eth_rx_reset, "eth_rx released when the PHY clock returns");

    // Link clock present, then absent again
    link_clock_absent = 1'b0;
    #100000;
    check(!link_reset, "link released when its clock is present");
    link_clock_absent = 1'b1;
    #1;
    check(link_reset, "link reset at once when its clock is absent");
    link_clock_absent = 1'b0;
    #100000;

    // Every register reset alone
    register_reset(0, 6'b000001, "link");
    register_reset(1, 6'b000010, "core");
    register_reset(2, 6'b000100, "sdram");
    register_reset(3, 6'b011000, "Ethernet");
    register_reset(4, 6'b100000, "transmit");
    self_clearing_core_reset();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #200ms;
    check(1'b0, "clock unit testbench finished in time");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
