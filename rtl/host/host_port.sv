// Host port
module host_port
  import sonar_pkg::*;
  import host_pkg::*;
#(
  parameter int PHY_RESET_CYCLES = 1_200_000
) (
  input  logic             core_clk,
  input  logic             core_reset,
  input  logic             eth_rx_clk,
  input  logic             eth_rx_reset,
  input  logic             eth_tx_clk,
  input  logic             eth_txc_clk,
  input  logic             eth_tx_reset,
  input  logic             sdram_clk,
  input  logic             sdram_reset,

  // PHY pins
  input  logic [3:0]       rgmii_rxd,
  input  logic             rgmii_rx_ctl,
  output logic [3:0]       rgmii_txd,
  output logic             rgmii_tx_ctl,
  output logic             rgmii_txc,
  output logic             mdc,
  output logic             mdio_out,
  output logic             mdio_oe,
  output logic             phy_reset_n,

  // Core domain, of whose configuration only the station addresses are used
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t          config_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             rx_bad_pulse,
  output logic             rx_good_pulse,

  // Receive delay cells, target in and state out in the core domain
  input  logic [6:0]       rx_delay_target,
  output logic             rx_delay_alive,
  output logic             rx_delay_target_valid,
  output logic [6:0]       rx_delay_cells_target,
  output logic [6:0]       rx_delay_count,

  output logic             reg_valid,
  output logic             reg_write,
  output logic [15:0]      reg_address,
  output logic [31:0]      reg_wdata,
  input  logic             reg_ready,
  input  logic [31:0]      reg_rdata,
  input  logic [2:0]       reg_status,

  input  logic [3:0]       slot_write_allowed,
  input  logic [15:0]      slot_state,
  output logic             slot_write_valid,
  output logic [1:0]       slot_write,
  output logic             slot_select_valid,
  output logic [1:0]       slot_select,
  input  logic             slot_select_done,
  input  logic             slot_select_refused,
  output logic             slot_commit_valid,
  output logic [1:0]       slot_commit,
  output logic [31:0]      commit_length,
  output logic [31:0]      commit_crc,

  output logic             snapshot_arm,
  input  logic             snapshot_busy,

  // Data payload streams, eth_tx domain
  input  logic             volume_payload_valid,
  output logic             volume_payload_ready,
  input  logic [31:0]      volume_payload_data,
  input  logic             volume_payload_last,
  input  logic [15:0]      volume_payload_length,
  input  logic             snapshot_payload_valid,
  output logic             snapshot_payload_ready,
  input  logic [31:0]      snapshot_payload_data,
  input  logic             snapshot_payload_last,
  input  logic [15:0]      snapshot_payload_length,

  // SDRAM client 5, sdram domain
  output logic             req_valid,
  input  logic             req_ready,
  output logic             req_write,
  output logic [23:0]      req_address,
  output logic [8:0]       req_length,
  output logic             wr_valid,
  input  logic             wr_ready,
  output logic [31:0]      wr_data,
  output logic [3:0]       wr_mask
);

  // Hold each side of a crossing while the far side is in reset. These
  // copies of the FIFO hold logic assert in the same instant as the FIFO
  // flush, so a unit can drop a frame or burst that the flush has cut.
  // They release two cycles after the FIFO hold, so nothing is pushed into
  // a FIFO that still holds.
  localparam int HOLD_STAGES = 5;

  logic rx_hold_eth, rx_hold_core, tx_hold_core, tx_hold_eth, sdram_hold_core, sdram_hold_sdram;

  reset_sync #(.STAGES(HOLD_STAGES)) rx_hold_at_eth (
    .clk(eth_rx_clk), .reset_in(core_reset | eth_rx_reset), .reset_out(rx_hold_eth));
  reset_sync #(.STAGES(HOLD_STAGES)) rx_hold_at_core (
    .clk(core_clk), .reset_in(eth_rx_reset | core_reset), .reset_out(rx_hold_core));
  reset_sync #(.STAGES(HOLD_STAGES)) tx_hold_at_core (
    .clk(core_clk), .reset_in(eth_tx_reset | core_reset), .reset_out(tx_hold_core));
  reset_sync #(.STAGES(HOLD_STAGES)) tx_hold_at_eth (
    .clk(eth_tx_clk), .reset_in(core_reset | eth_tx_reset), .reset_out(tx_hold_eth));
  reset_sync #(.STAGES(HOLD_STAGES)) sdram_hold_at_core (
    .clk(core_clk), .reset_in(sdram_reset | core_reset), .reset_out(sdram_hold_core));
  reset_sync #(.STAGES(HOLD_STAGES)) sdram_hold_at_sdram (
    .clk(sdram_clk), .reset_in(core_reset | sdram_reset), .reset_out(sdram_hold_sdram));

  // Receive delay word, core to eth_rx and back, refreshed continuously.
  // A bus_sync keeps its last word through a reset of the sending side, and
  // the hold copies release before the first word sent after the reset can
  // arrive. Each side therefore takes the far side's word as known only from
  // the first word delivered after its own copy of the hold releases.
  logic       delay_target_fresh, delay_target_known, delay_state_fresh;
  logic [6:0] delay_target_eth, delay_count_eth;

  bus_sync #(.WIDTH(7)) delay_target_cross (
    .src_clk(core_clk), .src_reset(core_reset), .src_valid(!core_reset), .src_data(rx_delay_target),
    .src_busy(), .dst_clk(eth_rx_clk), .dst_reset(eth_rx_reset), .dst_valid(delay_target_fresh),
    .dst_data(delay_target_eth)
  );

  // Hold the target unknown through a core reset, so the cells step to the built-in word
  always_ff @(posedge eth_rx_clk or posedge rx_hold_eth) begin
    if (rx_hold_eth)             delay_target_known <= 1'b0;
    else if (delay_target_fresh) delay_target_known <= 1'b1;
  end

  bus_sync #(.WIDTH(15)) delay_state_cross (
    .src_clk(eth_rx_clk), .src_reset(eth_rx_reset), .src_valid(!eth_rx_reset),
    .src_data({delay_target_known, delay_target_eth, delay_count_eth}), .src_busy(),
    .dst_clk(core_clk), .dst_reset(core_reset), .dst_valid(delay_state_fresh),
    .dst_data({rx_delay_target_valid, rx_delay_cells_target, rx_delay_count})
  );

  // Hold the cell state unknown until the eth_rx side reports after its reset
  always_ff @(posedge core_clk or posedge rx_hold_core) begin
    if (rx_hold_core)           rx_delay_alive <= 1'b0;
    else if (delay_state_fresh) rx_delay_alive <= 1'b1;
  end

  // Receive path, eth_rx
  logic       rx_data_valid, rx_data_error, rx_frame_end;
  logic [7:0] rx_data;

  rgmii_rx receive_pins (
    .clk(eth_rx_clk), .reset(eth_rx_reset),
    .rxd(rgmii_rxd), .rx_ctl(rgmii_rx_ctl),
    .data_valid(rx_data_valid), .data(rx_data), .data_error(rx_data_error), .frame_end(rx_frame_end),
    .delay_target_valid(delay_target_known), .delay_target(delay_target_eth), .delay_count(delay_count_eth)
  );

  logic           rx_push_valid, rx_descriptor_push, rx_word_room, rx_descriptor_room, rx_bad_eth, rx_good_eth;
  logic [31:0]    rx_push_data;
  logic [9:0]     rx_data_level;
  logic [5:0]     rx_descriptor_level;
  rx_descriptor_t rx_descriptor_in;

  // Room from levels registered twice, with a margin of four entries for
  // the pushes that the levels do not show yet
  logic [9:0] rx_data_level_seen;
  logic [5:0] rx_descriptor_level_seen;

  always_ff @(posedge eth_rx_clk or posedge rx_hold_eth) begin
    if (rx_hold_eth) begin
      rx_data_level_seen       <= '0;
      rx_descriptor_level_seen <= '0;
      rx_word_room             <= 1'b0;
      rx_descriptor_room       <= 1'b0;
    end else begin
      rx_data_level_seen       <= rx_data_level;
      rx_descriptor_level_seen <= rx_descriptor_level;
      rx_word_room             <= rx_data_level_seen < 10'd508;
      rx_descriptor_room       <= rx_descriptor_level_seen < 6'd28;
    end
  end

  eth_receiver receiver (
    .clk(eth_rx_clk), .reset(eth_rx_reset), .hold(rx_hold_eth),
    .data_valid(rx_data_valid), .data(rx_data), .data_error(rx_data_error), .frame_end(rx_frame_end),
    .word_valid(rx_push_valid), .word_data(rx_push_data), .word_room(rx_word_room),
    .descriptor_valid(rx_descriptor_push), .descriptor(rx_descriptor_in), .descriptor_room(rx_descriptor_room),
    .bad_frame(rx_bad_eth), .good_frame(rx_good_eth)
  );

  // Receive crossing, eth_rx to core, with registered output stages
  logic           rx_fifo_valid, rx_fifo_ready, rx_descriptor_fifo_valid, rx_descriptor_fifo_ready;
  logic [31:0]    rx_fifo_data;
  rx_descriptor_t rx_descriptor_fifo_data, rx_descriptor_out;
  logic           rx_word_valid, rx_word_ready, rx_descriptor_valid, rx_descriptor_ready;
  logic [31:0]    rx_word_data;

  async_fifo #(.WIDTH(32), .DEPTH_LOG2(9), .FAST_FLAGS(1'b1), .OUTPUT_REG(1'b1)) rx_data_fifo (
    .wr_clk(eth_rx_clk), .wr_reset(eth_rx_reset), .wr_valid(rx_push_valid), .wr_data(rx_push_data),
    .wr_ready(), .wr_level(rx_data_level),
    .rd_clk(core_clk), .rd_reset(core_reset), .rd_valid(rx_fifo_valid), .rd_data(rx_fifo_data),
    .rd_ready(rx_fifo_ready), .rd_level()
  );

  fifo_stage #(.WIDTH(32)) rx_data_stage (
    .clk(core_clk), .reset(rx_hold_core), .flush(1'b0),
    .in_valid(rx_fifo_valid), .in_data(rx_fifo_data), .in_ready(rx_fifo_ready),
    .out_valid(rx_word_valid), .out_data(rx_word_data), .out_ready(rx_word_ready), .count()
  );

  async_fifo #(.WIDTH($bits(rx_descriptor_t)), .DEPTH_LOG2(5), .FAST_FLAGS(1'b1), .OUTPUT_REG(1'b1)) rx_descriptor_fifo (
    .wr_clk(eth_rx_clk), .wr_reset(eth_rx_reset), .wr_valid(rx_descriptor_push), .wr_data(rx_descriptor_in),
    .wr_ready(), .wr_level(rx_descriptor_level),
    .rd_clk(core_clk), .rd_reset(core_reset), .rd_valid(rx_descriptor_fifo_valid),
    .rd_data(rx_descriptor_fifo_data), .rd_ready(rx_descriptor_fifo_ready), .rd_level()
  );

  fifo_stage #(.WIDTH($bits(rx_descriptor_t))) rx_descriptor_stage (
    .clk(core_clk), .reset(rx_hold_core), .flush(1'b0),
    .in_valid(rx_descriptor_fifo_valid), .in_data(rx_descriptor_fifo_data), .in_ready(rx_descriptor_fifo_ready),
    .out_valid(rx_descriptor_valid), .out_data(rx_descriptor_out), .out_ready(rx_descriptor_ready), .count()
  );

  pulse_sync rx_bad_cross (
    .src_clk(eth_rx_clk), .src_reset(eth_rx_reset), .src_pulse(rx_bad_eth),
    .dst_clk(core_clk), .dst_reset(rx_hold_core), .dst_pulse(rx_bad_pulse)
  );

  pulse_sync rx_good_cross (
    .src_clk(eth_rx_clk), .src_reset(eth_rx_reset), .src_pulse(rx_good_eth),
    .dst_clk(core_clk), .dst_reset(rx_hold_core), .dst_pulse(rx_good_pulse)
  );

  // Command processor, core
  logic        reply_push_valid, reply_descriptor_push;
  logic [31:0] reply_push_data;
  reply_descriptor_t reply_descriptor_in;
  logic [9:0]  reply_push_level;
  logic [5:0]  reply_descriptor_push_level;
  logic        destination_valid;
  logic [47:0] destination_mac;
  logic [31:0] destination_ip;
  logic        burst_push, slot_data_push;
  logic [32:0] burst_in;
  logic [31:0] slot_data_in;
  logic [4:0]  burst_level;
  logic [9:0]  slot_data_level;
  logic [5:0]  bursts_written_sdram, bursts_written_core;

  command_processor commands (
    .clk(core_clk), .reset(core_reset),
    .rx_hold(rx_hold_core),
    .rx_descriptor_valid(rx_descriptor_valid), .rx_descriptor(rx_descriptor_out),
    .rx_descriptor_ready(rx_descriptor_ready),
    .rx_word_valid(rx_word_valid), .rx_word_data(rx_word_data), .rx_word_ready(rx_word_ready),
    .tx_hold(tx_hold_core),
    .reply_word_valid(reply_push_valid), .reply_word_data(reply_push_data), .reply_level(reply_push_level),
    .reply_descriptor_valid(reply_descriptor_push), .reply_descriptor(reply_descriptor_in),
    .reply_descriptor_level(reply_descriptor_push_level),
    .station_mac(config_in.mac_address), .station_ip(config_in.ip_address),
    .destination_valid(destination_valid), .destination_mac(destination_mac), .destination_ip(destination_ip),
    .reg_valid(reg_valid), .reg_write(reg_write), .reg_address(reg_address), .reg_wdata(reg_wdata),
    .reg_ready(reg_ready), .reg_rdata(reg_rdata), .reg_status(reg_status),
    .slot_write_allowed(slot_write_allowed), .slot_state(slot_state),
    .slot_write_valid(slot_write_valid), .slot_write(slot_write),
    .slot_select_valid(slot_select_valid), .slot_select(slot_select),
    .slot_select_done(slot_select_done), .slot_select_refused(slot_select_refused),
    .slot_commit_valid(slot_commit_valid), .slot_commit(slot_commit),
    .commit_length(commit_length), .commit_crc(commit_crc),
    .sdram_hold(sdram_hold_core),
    .burst_valid(burst_push), .burst(burst_in), .burst_level(burst_level),
    .data_valid(slot_data_push), .data(slot_data_in), .data_level(slot_data_level),
    .bursts_written(bursts_written_core),
    .snapshot_arm(snapshot_arm), .snapshot_busy(snapshot_busy)
  );

  // Reply crossing, core to eth_tx, with registered output stages
  logic        reply_fifo_valid, reply_fifo_ready, reply_descriptor_fifo_valid, reply_descriptor_fifo_ready;
  logic [31:0] reply_fifo_data;
  reply_descriptor_t reply_descriptor_fifo_data;
  logic [9:0]  reply_fifo_level;
  logic [1:0]  reply_stage_count;
  logic        reply_word_valid, reply_word_ready, reply_descriptor_valid, reply_descriptor_ready;
  logic [31:0] reply_word_data;
  reply_descriptor_t reply_descriptor;
  logic [9:0]  reply_level;

  async_fifo #(.WIDTH(32), .DEPTH_LOG2(9), .FAST_FLAGS(1'b1), .OUTPUT_REG(1'b1)) reply_data_fifo (
    .wr_clk(core_clk), .wr_reset(core_reset), .wr_valid(reply_push_valid), .wr_data(reply_push_data),
    .wr_ready(), .wr_level(reply_push_level),
    .rd_clk(eth_tx_clk), .rd_reset(eth_tx_reset), .rd_valid(reply_fifo_valid), .rd_data(reply_fifo_data),
    .rd_ready(reply_fifo_ready), .rd_level(reply_fifo_level)
  );

  fifo_stage #(.WIDTH(32)) reply_data_stage (
    .clk(eth_tx_clk), .reset(tx_hold_eth), .flush(1'b0),
    .in_valid(reply_fifo_valid), .in_data(reply_fifo_data), .in_ready(reply_fifo_ready),
    .out_valid(reply_word_valid), .out_data(reply_word_data), .out_ready(reply_word_ready),
    .count(reply_stage_count)
  );

  assign reply_level = reply_fifo_level + 10'(reply_stage_count);

  async_fifo #(.WIDTH($bits(reply_descriptor_t)), .DEPTH_LOG2(5), .FAST_FLAGS(1'b1), .OUTPUT_REG(1'b1)) reply_descriptor_fifo (
    .wr_clk(core_clk), .wr_reset(core_reset), .wr_valid(reply_descriptor_push), .wr_data(reply_descriptor_in),
    .wr_ready(), .wr_level(reply_descriptor_push_level),
    .rd_clk(eth_tx_clk), .rd_reset(eth_tx_reset), .rd_valid(reply_descriptor_fifo_valid),
    .rd_data(reply_descriptor_fifo_data), .rd_ready(reply_descriptor_fifo_ready), .rd_level()
  );

  fifo_stage #(.WIDTH($bits(reply_descriptor_t))) reply_descriptor_stage (
    .clk(eth_tx_clk), .reset(tx_hold_eth), .flush(1'b0),
    .in_valid(reply_descriptor_fifo_valid), .in_data(reply_descriptor_fifo_data),
    .in_ready(reply_descriptor_fifo_ready),
    .out_valid(reply_descriptor_valid), .out_data(reply_descriptor), .out_ready(reply_descriptor_ready),
    .count()
  );

  // Addresses for data datagrams, refreshed continuously
  localparam int ADDRESS_BITS = 1 + 48 + 32 + 48 + 32 + 16;

  logic [ADDRESS_BITS-1:0] address_core;
  logic                    destination_valid_tx;
  logic [47:0]             destination_mac_tx, station_mac_tx;
  logic [31:0]             destination_ip_tx, station_ip_tx;
  logic [15:0]             data_port_tx;

  assign address_core = {destination_valid, destination_mac, destination_ip,
                         config_in.mac_address, config_in.ip_address, config_in.data_port};

  // Offered low in reset, not tied high, so that its pending flag is not
  // merged with the reset release flops of other units
  bus_sync #(.WIDTH(ADDRESS_BITS)) address_cross (
    .src_clk(core_clk), .src_reset(core_reset), .src_valid(!core_reset), .src_data(address_core), .src_busy(),
    .dst_clk(eth_tx_clk), .dst_reset(tx_hold_eth), .dst_valid(),
    .dst_data({destination_valid_tx, destination_mac_tx, destination_ip_tx,
               station_mac_tx, station_ip_tx, data_port_tx})
  );

  // Transmit path, eth_tx
  logic        frame_valid, frame_ready, tx_word_valid, tx_word_ready, underrun;
  logic [10:0] frame_bytes;
  logic [31:0] tx_word_data;
  logic [7:0]  txd_byte;
  logic        tx_en, tx_er;

  datagram_sender sender (
    .clk(eth_tx_clk), .reset(eth_tx_reset),
    .reply_hold(tx_hold_eth),
    .reply_descriptor_valid(reply_descriptor_valid), .reply_descriptor(reply_descriptor),
    .reply_descriptor_ready(reply_descriptor_ready),
    .reply_word_valid(reply_word_valid), .reply_word_data(reply_word_data), .reply_word_ready(reply_word_ready),
    .reply_level(reply_level),
    .payload_valid({snapshot_payload_valid, volume_payload_valid}),
    .payload_ready({snapshot_payload_ready, volume_payload_ready}),
    .payload_data({snapshot_payload_data, volume_payload_data}),
    .payload_last({snapshot_payload_last, volume_payload_last}),
    .payload_length({snapshot_payload_length, volume_payload_length}),
    .destination_valid(destination_valid_tx), .destination_mac(destination_mac_tx),
    .destination_ip(destination_ip_tx), .station_mac(station_mac_tx), .station_ip(station_ip_tx),
    .data_port(data_port_tx),
    .frame_valid(frame_valid), .frame_bytes(frame_bytes), .frame_ready(frame_ready),
    .word_valid(tx_word_valid), .word_data(tx_word_data), .word_ready(tx_word_ready),
    .underrun(underrun)
  );

  eth_transmitter transmitter (
    .clk(eth_tx_clk), .reset(eth_tx_reset),
    .frame_valid(frame_valid), .frame_bytes(frame_bytes), .frame_ready(frame_ready),
    .word_valid(tx_word_valid), .word_data(tx_word_data), .word_ready(tx_word_ready),
    .txd(txd_byte), .tx_en(tx_en), .tx_er(tx_er), .underrun(underrun)
  );

  rgmii_tx transmit_pins (
    .clk(eth_tx_clk), .txc_clk(eth_txc_clk),
    .txd_byte(txd_byte), .tx_en(tx_en), .tx_er(tx_er),
    .rgmii_txd(rgmii_txd), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txc(rgmii_txc)
  );

  // Slot data crossing, core to sdram, with registered output stages
  logic        burst_fifo_valid, burst_fifo_ready, slot_fifo_valid, slot_fifo_ready;
  logic [32:0] burst_fifo_data;
  logic [31:0] slot_fifo_data;
  logic [9:0]  slot_fifo_level;
  logic [1:0]  slot_stage_count;
  logic        burst_valid, burst_ready, slot_data_valid, slot_data_ready;
  logic [32:0] burst;
  logic [31:0] slot_data;
  logic [9:0]  slot_data_level_sdram;

  async_fifo #(.WIDTH(33), .DEPTH_LOG2(4), .FAST_FLAGS(1'b1), .OUTPUT_REG(1'b1)) burst_fifo (
    .wr_clk(core_clk), .wr_reset(core_reset), .wr_valid(burst_push), .wr_data(burst_in),
    .wr_ready(), .wr_level(burst_level),
    .rd_clk(sdram_clk), .rd_reset(sdram_reset), .rd_valid(burst_fifo_valid), .rd_data(burst_fifo_data),
    .rd_ready(burst_fifo_ready), .rd_level()
  );

  fifo_stage #(.WIDTH(33)) burst_stage (
    .clk(sdram_clk), .reset(sdram_hold_sdram), .flush(1'b0),
    .in_valid(burst_fifo_valid), .in_data(burst_fifo_data), .in_ready(burst_fifo_ready),
    .out_valid(burst_valid), .out_data(burst), .out_ready(burst_ready), .count()
  );

  async_fifo #(.WIDTH(32), .DEPTH_LOG2(9), .FAST_FLAGS(1'b1), .OUTPUT_REG(1'b1)) slot_data_fifo (
    .wr_clk(core_clk), .wr_reset(core_reset), .wr_valid(slot_data_push), .wr_data(slot_data_in),
    .wr_ready(), .wr_level(slot_data_level),
    .rd_clk(sdram_clk), .rd_reset(sdram_reset), .rd_valid(slot_fifo_valid), .rd_data(slot_fifo_data),
    .rd_ready(slot_fifo_ready), .rd_level(slot_fifo_level)
  );

  fifo_stage #(.WIDTH(32)) slot_data_stage (
    .clk(sdram_clk), .reset(sdram_hold_sdram), .flush(1'b0),
    .in_valid(slot_fifo_valid), .in_data(slot_fifo_data), .in_ready(slot_fifo_ready),
    .out_valid(slot_data_valid), .out_data(slot_data), .out_ready(slot_data_ready),
    .count(slot_stage_count)
  );

  assign slot_data_level_sdram = slot_fifo_level + 10'(slot_stage_count);

  slot_writer writer (
    .clk(sdram_clk), .reset(sdram_reset), .hold(sdram_hold_sdram),
    .burst_valid(burst_valid), .burst(burst), .burst_ready(burst_ready),
    .data_valid(slot_data_valid), .data(slot_data), .data_ready(slot_data_ready),
    .data_level(slot_data_level_sdram),
    .req_valid(req_valid), .req_ready(req_ready), .req_write(req_write),
    .req_address(req_address), .req_length(req_length),
    .wr_valid(wr_valid), .wr_ready(wr_ready), .wr_data(wr_data), .wr_mask(wr_mask),
    .bursts_written(bursts_written_sdram)
  );

  // Written burst count, sdram to core, one Gray bit changing at a time
  sync_bits #(.WIDTH(6)) bursts_written_cross (
    .clk(core_clk), .reset(sdram_hold_core), .d(bursts_written_sdram), .q(bursts_written_core)
  );

  // Management interface idle
  assign mdc      = 1'b0;
  assign mdio_out = 1'b0;
  assign mdio_oe  = 1'b0;

  // Hold the PHY in reset for 10 ms of running core clock after
  // configuration. The count starts from its configuration value and no
  // reset clears it, so a domain reset never resets the PHY.
  logic [$clog2(PHY_RESET_CYCLES+1)-1:0] phy_reset_count = '0;

  always_ff @(posedge core_clk) begin
    if (!core_reset && phy_reset_count != $bits(phy_reset_count)'(PHY_RESET_CYCLES))
      phy_reset_count <= phy_reset_count + 1'b1;
    phy_reset_n <= phy_reset_count == $bits(phy_reset_count)'(PHY_RESET_CYCLES);
  end

endmodule
