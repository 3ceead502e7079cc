// Host port testbench top
module host_tb_top
  import sonar_pkg::*;
  import host_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        eth_rx_clk,
  input  logic        eth_rx_reset,
  input  logic        eth_tx_clk,
  input  logic        eth_txc_clk,
  input  logic        eth_tx_reset,
  input  logic        sdram_clk,
  input  logic        sdram_reset,

  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  output logic        rgmii_txc,
  output logic        mdc,
  output logic        mdio_oe,
  output logic        mdio_out,
  output logic        phy_reset_n,

  output config_t     config_out,
  input  logic [15:0] status_bits,
  input  logic [15:0] slot_error,
  input  logic [10:0] count_pulse,
  input  logic [31:0] ping_number,
  input  logic [31:0] volume_number,
  input  lane_eye_t [7:0] lane_eye,
  output logic        rx_bad_pulse,

  output logic        proj_delay_valid,
  output logic [6:0]  proj_delay_address,
  output logic [11:0] proj_delay_data,
  input  logic        proj_delay_ready,
  output logic        merge_weight_valid,
  output logic [5:0]  merge_weight_address,
  output logic [15:0] merge_weight_data,
  input  logic        merge_weight_ready,

  input  logic [3:0]  slot_write_allowed,
  input  logic [15:0] slot_state,
  output logic        slot_write_valid,
  output logic [1:0]  slot_write,
  output logic        slot_select_valid,
  output logic [1:0]  slot_select,
  input  logic        slot_select_done,
  input  logic        slot_select_refused,
  output logic        slot_commit_valid,
  output logic [1:0]  slot_commit,
  output logic [31:0] commit_length,
  output logic [31:0] commit_crc,
  output logic        snapshot_arm,
  input  logic        snapshot_busy,

  input  logic        volume_payload_valid,
  output logic        volume_payload_ready,
  input  logic [31:0] volume_payload_data,
  input  logic        volume_payload_last,
  input  logic [15:0] volume_payload_length,
  input  logic        snapshot_payload_valid,
  output logic        snapshot_payload_ready,
  input  logic [31:0] snapshot_payload_data,
  input  logic        snapshot_payload_last,
  input  logic [15:0] snapshot_payload_length,

  output logic        req_valid,
  input  logic        req_ready,
  output logic        req_write,
  output logic [23:0] req_address,
  output logic [8:0]  req_length,
  output logic        wr_valid,
  input  logic        wr_ready,
  output logic [31:0] wr_data,
  output logic [3:0]  wr_mask,

  // Slot state machine of the beam path, in place of the model while
  // real_slots is set
  input  logic        real_slots,
  input  logic        check_done_valid,
  input  logic [1:0]  check_slot,
  input  logic        check_pass,
  input  logic [3:0]  check_reason,
  input  logic        boundary_swap,
  input  logic        boundary_drop,
  output logic        reader_command_valid,
  output logic [3:0]  reader_command_word,
  input  logic        reader_busy,
  input  logic        stream_done,
  input  logic        flush_done,
  input  logic        init_valid,
  input  logic [31:0] init_word,
  output logic        init_ready,
  output logic        spare_loaded,
  output logic [15:0] real_slot_state,
  output logic        real_select_done,
  output logic        real_select_refused,

  // Receive delay cells and the trial, for the delay tests
  output logic        rx_delay_loadn,
  output logic        rx_delay_move,
  output logic        rx_delay_direction,
  output logic [34:0] rx_delay_taps,
  output logic [6:0]  rx_delay_count,
  output logic [6:0]  rx_delay_count_eth,
  output logic        rx_trial_running
);

  logic [3:0] real_write_allowed;

  beam_stream_control slots (
    .clk(core_clk), .reset(core_reset),
    .slot_write_valid(slot_write_valid), .slot_write(slot_write),
    .slot_select_valid(slot_select_valid), .slot_select(slot_select),
    .slot_commit_valid(slot_commit_valid), .slot_commit(slot_commit),
    .check_done_valid(check_done_valid), .check_slot(check_slot), .check_pass(check_pass),
    .check_reason(check_reason), .slot_state(real_slot_state), .slot_error(),
    .slot_select_status(), .slot_write_allowed(real_write_allowed),
    .slot_select_done(real_select_done), .slot_select_refused(real_select_refused),
    .boundary_swap(boundary_swap), .boundary_drop(boundary_drop), .link_lost(1'b0), .running_bank(1'b0),
    .run(1'b1), .sequencer_pinging(1'b0), .ping_forming(1'b0), .run_hold(),
    .command_valid(reader_command_valid), .command_word(reader_command_word), .command_busy(reader_busy),
    .stream_done(stream_done), .flush_done(flush_done), .reader_down(1'b0), .fifo_flush(),
    .init_valid(init_valid), .init_word(init_word), .init_ready(init_ready),
    .spare_loaded(spare_loaded), .spare_beams(), .spare_slot(), .spare_table_id(),
    .batch_push(), .batch_records(), .flush(), .load_write(), .aperture_load_valid(),
    .aperture_load_beam(), .aperture_load_value()
  );

  // Slot inputs of the host port, from the model or the real state machine
  logic [3:0]  host_write_allowed;
  logic [15:0] host_slot_state;
  logic        host_select_done, host_select_refused;

  assign host_write_allowed  = real_slots ? real_write_allowed : slot_write_allowed;
  assign host_slot_state     = real_slots ? real_slot_state : slot_state;
  assign host_select_done    = real_slots ? real_select_done : slot_select_done;
  assign host_select_refused = real_slots ? real_select_refused : slot_select_refused;

  logic        reg_valid, reg_write, reg_ready;
  logic        rx_good_pulse, rx_delay_alive, rx_delay_target_valid;
  logic [6:0]  rx_delay_target, rx_delay_cells_target;
  logic        rx_trial_start, rx_trial_confirm;
  logic [6:0]  rx_trial_word;
  logic [31:0] rx_trial_data, rx_delay_word, rx_trial_value, rx_trial_good, rx_trial_bad;
  logic [15:0] reg_address;
  logic [31:0] reg_wdata, reg_rdata;
  logic [2:0]  reg_status;

  host_port #(.PHY_RESET_CYCLES(2000)) host (
    .core_clk(core_clk), .core_reset(core_reset),
    .eth_rx_clk(eth_rx_clk), .eth_rx_reset(eth_rx_reset),
    .eth_tx_clk(eth_tx_clk), .eth_txc_clk(eth_txc_clk), .eth_tx_reset(eth_tx_reset),
    .sdram_clk(sdram_clk), .sdram_reset(sdram_reset),
    .rgmii_rxd(rgmii_rxd), .rgmii_rx_ctl(rgmii_rx_ctl),
    .rgmii_txd(rgmii_txd), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txc(rgmii_txc),
    .mdc(mdc), .mdio_out(mdio_out), .mdio_oe(mdio_oe), .phy_reset_n(phy_reset_n),
    .config_in(config_out), .rx_bad_pulse(rx_bad_pulse), .rx_good_pulse(rx_good_pulse),
    .rx_delay_target(rx_delay_target), .rx_delay_alive(rx_delay_alive),
    .rx_delay_target_valid(rx_delay_target_valid), .rx_delay_cells_target(rx_delay_cells_target),
    .rx_delay_count(rx_delay_count),
    .reg_valid(reg_valid), .reg_write(reg_write), .reg_address(reg_address), .reg_wdata(reg_wdata),
    .reg_ready(reg_ready), .reg_rdata(reg_rdata), .reg_status(reg_status),
    .slot_write_allowed(host_write_allowed), .slot_state(host_slot_state),
    .slot_write_valid(slot_write_valid), .slot_write(slot_write),
    .slot_select_valid(slot_select_valid), .slot_select(slot_select),
    .slot_select_done(host_select_done), .slot_select_refused(host_select_refused),
    .slot_commit_valid(slot_commit_valid), .slot_commit(slot_commit),
    .commit_length(commit_length), .commit_crc(commit_crc),
    .snapshot_arm(snapshot_arm), .snapshot_busy(snapshot_busy),
    .volume_payload_valid(volume_payload_valid), .volume_payload_ready(volume_payload_ready),
    .volume_payload_data(volume_payload_data), .volume_payload_last(volume_payload_last),
    .volume_payload_length(volume_payload_length),
    .snapshot_payload_valid(snapshot_payload_valid), .snapshot_payload_ready(snapshot_payload_ready),
    .snapshot_payload_data(snapshot_payload_data), .snapshot_payload_last(snapshot_payload_last),
    .snapshot_payload_length(snapshot_payload_length),
    .req_valid(req_valid), .req_ready(req_ready), .req_write(req_write),
    .req_address(req_address), .req_length(req_length),
    .wr_valid(wr_valid), .wr_ready(wr_ready), .wr_data(wr_data), .wr_mask(wr_mask)
  );

  // The host port counts its own dropped frames in COUNT_RX_BAD
  logic [10:0] counts;
  assign counts = count_pulse | (11'(rx_bad_pulse) << 9);

  register_file #(.ETH_RESET_CYCLES(256), .IDENTITY_FILE("tests/cases/identity_tb.hex")) registers (
    .clk(core_clk), .reset(core_reset),
    .reg_valid(reg_valid), .reg_write(reg_write), .reg_address(reg_address), .reg_wdata(reg_wdata),
    .reg_ready(reg_ready), .reg_rdata(reg_rdata), .reg_status(reg_status),
    .config_out(config_out), .status_bits(status_bits), .slot_state(host_slot_state), .slot_error(slot_error),
    .count_pulse(counts), .ping_number(ping_number), .volume_number(volume_number),
    .lane_eye(lane_eye), .lane_locked(status_bits[15:8]),
    .proj_delay_valid(proj_delay_valid), .proj_delay_address(proj_delay_address),
    .proj_delay_data(proj_delay_data), .proj_delay_ready(proj_delay_ready),
    .merge_weight_valid(merge_weight_valid), .merge_weight_address(merge_weight_address),
    .merge_weight_data(merge_weight_data), .merge_weight_ready(merge_weight_ready),
    .rx_trial_start(rx_trial_start), .rx_trial_confirm(rx_trial_confirm), .rx_trial_data(rx_trial_data),
    .rx_trial_running(rx_trial_running), .rx_trial_word(rx_trial_word), .rx_delay_word(rx_delay_word),
    .rx_trial_value(rx_trial_value), .rx_trial_good(rx_trial_good), .rx_trial_bad(rx_trial_bad)
  );

  // Receive delay trial, with a millisecond of 2,000 core cycles
  rx_delay_trial #(.CYCLES_PER_MS(2000)) rx_trial (
    .clk(core_clk), .reset(core_reset),
    .trial_start(rx_trial_start), .trial_confirm(rx_trial_confirm), .write_data(rx_trial_data),
    .running(rx_trial_running), .trial_word(rx_trial_word),
    .delay_word(rx_delay_word), .trial_value(rx_trial_value), .good_count(rx_trial_good), .bad_count(rx_trial_bad),
    .target(rx_delay_target), .cells_alive(rx_delay_alive), .cells_target_valid(rx_delay_target_valid),
    .cells_target(rx_delay_cells_target), .cells_count(rx_delay_count),
    .good_pulse(rx_good_pulse), .bad_pulse(rx_bad_pulse)
  );

  // Cell controls and words, taken from inside the port
  assign rx_delay_loadn     = host.receive_pins.delay_loadn;
  assign rx_delay_move      = host.receive_pins.delay_move;
  assign rx_delay_direction = host.receive_pins.delay_direction;
  assign rx_delay_count_eth = host.receive_pins.delay_count;
  assign rx_delay_taps = {host.receive_pins.ctl_delay.tap, host.receive_pins.data_delay[3].delay.tap,
                          host.receive_pins.data_delay[2].delay.tap, host.receive_pins.data_delay[1].delay.tap,
                          host.receive_pins.data_delay[0].delay.tap};

endmodule
