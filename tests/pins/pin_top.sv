// Pin plan test top
module sonar_top (
  input  logic        osc_25m,
  input  logic        tcxo_12m8,
  input  logic        link_clk,
  input  logic [7:0]  link_data,
  output logic        sample_clk,
  output logic        ping_sync,
  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        mdc,
  inout  wire         mdio,
  output logic        phy_reset_n,
  output logic [15:0] proj_a,
  output logic [15:0] proj_b
);

  logic core_clk, sdram_domain_clk, sdram_pin_clk, eth_tx_clk, eth_txc_clk, tx_clk;
  logic link_reset, core_reset, sdram_reset, eth_rx_reset, eth_tx_reset, tx_reset;
  logic [2:0] pll_locked;
  logic [4:0] domain_reset;
  logic       link_clock_absent;
  logic [31:0] status;

  clock_reset clocks (
    .osc_25m, .tcxo_12m8, .link_clk, .eth_rx_clk(rgmii_rxc), .domain_reset, .link_clock_absent,
    .core_clk, .sdram_clk(sdram_domain_clk), .sdram_pin_clk, .eth_tx_clk, .eth_txc_clk, .tx_clk,
    .link_reset, .core_reset, .sdram_reset, .eth_rx_reset, .eth_tx_reset, .tx_reset, .pll_locked
  );

  // Link inputs
  logic [7:0] lanes;
  logic [7:0] lanes_core;
  always_ff @(posedge link_clk) lanes <= link_reset ? '0 : lanes ^ link_data;
  always_ff @(posedge core_clk) lanes_core <= lanes;
  always_ff @(posedge core_clk) domain_reset <= core_reset ? '0 : lanes_core[4:0] & {5{pll_locked[0]}};

  // SDRAM pins
  logic [31:0] sdram_state;
  always_ff @(posedge sdram_domain_clk)
    sdram_state <= sdram_reset ? '0 : {sdram_state[30:0], ^sdram_dq ^ lanes_core[5] ^ status[31]};
  assign sdram_dq = sdram_state[0] ? sdram_state : 'z;
  assign {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a,
          sdram_dqm} = sdram_state[26:0];
  ODDRX1F sdram_clock_out (.SCLK(sdram_pin_clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sdram_clk));

  // RGMII and management pins
  logic [5:0] receive;
  logic [5:0] transmit;
  always_ff @(posedge rgmii_rxc)
    receive <= eth_rx_reset ? '0 : receive ^ {rgmii_rx_ctl, rgmii_rxd, mdio};
  always_ff @(posedge eth_tx_clk) transmit <= eth_tx_reset ? '0 : transmit + receive;
  assign {rgmii_tx_ctl, rgmii_txd, mdc} = transmit;
  ODDRX1F txc_out (.SCLK(eth_txc_clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));
  assign mdio = transmit[0] ? transmit[1] : 1'bz;
  assign phy_reset_n = !core_reset;

  // Transmit domain on its real pins
  sonar_pkg::config_t   settings;
  sonar_pkg::ping_desc_t desc;
  logic                 desc_valid, delay_write_ready, link_lost_core, pinging_core;
  logic                 count_duty, count_link_lost;

  always_ff @(posedge core_clk) begin
    settings              <= '0;
    settings.run          <= lanes_core[6];
    settings.ping_samples <= {lanes_core, sdram_state[7:0]};
    settings.pulse_cycles <= {lanes_core[0], sdram_state[15:8]};
    settings.sector_order <= sdram_state[31:8];
  end

  tx_domain tx_unit (
    .tx_clk, .tx_reset, .core_clk, .core_reset, .link_clk,
    .settings, .delay_write_valid(lanes_core[7]), .delay_write_address(sdram_state[6:0]),
    .delay_write_data(sdram_state[18:7]), .delay_write_ready,
    .desc_valid, .desc, .desc_ready(1'b1),
    .link_lost_core, .pinging_core, .count_duty, .count_link_lost,
    .lane_good_toggle(lanes), .link_clock_absent,
    .sample_clk, .ping_sync, .proj_a, .proj_b
  );

  // Register the transmit outputs before folding them, so this stand-in
  // logic stays off the block RAM read of the descriptor FIFO
  logic [$bits(desc) + 5:0] tx_outputs;

  always_ff @(posedge core_clk) begin
    tx_outputs <= {desc_valid, desc, delay_write_ready, link_lost_core, pinging_core, count_duty,
                   count_link_lost};
    status     <= {status[30:0], ^tx_outputs};
  end

endmodule
