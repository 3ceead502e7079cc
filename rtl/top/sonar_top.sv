// Sonar head top level
module sonar_top
  import sonar_pkg::*;
#(
  // Production values; a short testbench run may start the duty limiter
  // cooled and train the lanes on fewer frames per tap
  parameter bit COOLED_AT_CONFIGURATION = 1'b0,
  parameter int TRAINING_FRAMES_PER_TAP = 16,
  // The testbench gives its own identity words; make pack writes the
  // image's own into the bitstream
  parameter IDENTITY_FILE = "rtl/generated/identity_pattern.hex"
) (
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

  // Clocks and resets
  logic core_clk, sdram_domain_clk, sdram_pin_clk, eth_tx_clk, eth_txc_clk, tx_clk;
  logic sdram_pin_pll, eth_txc_pll;
  logic link_reset, eth_rx_reset, eth_tx_reset, tx_reset;

  // Domain reset copies, one for each unit and one for each part of the
  // beam path. Every copy is the last synchronizer stage, so all of them
  // change in the same cycle.
  localparam int CORE_LINK      = 0;
  localparam int CORE_DDC       = 1;
  localparam int CORE_HALFBAND  = 2;
  localparam int CORE_TRANSMIT  = 3;
  localparam int CORE_PINGS     = 4;
  localparam int CORE_DETECT    = 5;
  localparam int CORE_FANS      = 6;
  localparam int CORE_CHECKER   = 7;
  localparam int CORE_MERGER    = 8;
  localparam int CORE_SNAPSHOT  = 9;
  localparam int CORE_HOST      = 10;
  localparam int CORE_REGISTERS = 11;
  localparam int CORE_BEAMS     = 12;
  localparam int CORE_COPIES    = CORE_BEAMS + BEAM_CORE_RESETS;

  localparam int SDRAM_BEAMS    = 0;
  localparam int SDRAM_FANS     = 1;
  localparam int SDRAM_CHECKER  = 2;
  localparam int SDRAM_MERGER   = 3;
  localparam int SDRAM_SNAPSHOT = 4;
  localparam int SDRAM_ARBITER  = 5;
  localparam int SDRAM_MEMORY   = 6;
  localparam int SDRAM_HOST     = 7;
  localparam int SDRAM_COPIES   = 8;

  logic [CORE_COPIES-1:0]  core_resets;
  logic [SDRAM_COPIES-1:0] sdram_resets;
  logic                    core_reset, sdram_reset;

  assign core_reset  = core_resets[CORE_LINK];
  assign sdram_reset = sdram_resets[SDRAM_BEAMS];
  logic [2:0] pll_locked;
  logic link_clock_absent;
  config_t settings;

  clock_reset #(.CORE_COPIES(CORE_COPIES), .SDRAM_COPIES(SDRAM_COPIES), .SDRAM_LOCAL(SDRAM_MEMORY)) clocks (
    .osc_25m(osc_25m), .tcxo_12m8(tcxo_12m8), .link_clk(link_clk), .eth_rx_clk(rgmii_rxc),
    .domain_reset(settings.domain_reset), .link_clock_absent(link_clock_absent),
    .core_clk(core_clk), .sdram_clk(sdram_domain_clk), .sdram_pin_clk(sdram_pin_pll),
    .eth_tx_clk(eth_tx_clk), .eth_txc_clk(eth_txc_pll), .tx_clk(tx_clk),
    .link_reset(link_reset), .core_reset(core_resets), .sdram_reset(sdram_resets),
    .eth_rx_reset(eth_rx_reset), .eth_tx_reset(eth_tx_reset), .tx_reset(tx_reset),
    .pll_locked(pll_locked)
  );

  // Buffer the two pin clocks
  // The capital names sort ahead of every other cell of the netlist, so
  // nextpnr reaches these buffers last and gives them global lines 8 and 9,
  // leaving lines 0 to 7 to the clocks and resets that reach logic (see
  // clock_reset).
  DCCA CLOCK_BUFFER_ETH_TXC   (.CLKI(eth_txc_pll),   .CE(1'b1), .CLKO(eth_txc_clk));
  DCCA CLOCK_BUFFER_SDRAM_PIN (.CLKI(sdram_pin_pll), .CE(1'b1), .CLKO(sdram_pin_clk));

  // Link receiver
  logic        stave_valid, stave_mark, stave_error, lanes_aligned;
  logic [5:0]  stave_index;
  logic [15:0] stave_sample;
  logic [3:0]  stave_ping;
  logic [7:0]  lane_locked, good_frame_toggle, lane_locked_core, lane_status_core;
  logic        link_activity_toggle, crc_error_pulse, realign_pulse;
  lane_eye_t [7:0] lane_eye_core;

  link_receiver #(.FRAMES_PER_TAP(TRAINING_FRAMES_PER_TAP)) link (
    .link_clk(link_clk), .link_reset(link_reset), .link_data(link_data),
    .core_clk(core_clk), .core_reset(core_resets[CORE_LINK]),
    .stave_valid(stave_valid), .stave_index(stave_index), .stave_sample(stave_sample),
    .stave_mark(stave_mark), .stave_ping(stave_ping), .stave_error(stave_error),
    .lanes_aligned(lanes_aligned), .lane_locked(lane_locked),
    .good_frame_toggle(good_frame_toggle), .link_activity_toggle(link_activity_toggle),
    .lane_locked_core(lane_locked_core), .lane_status_core(lane_status_core),
    .lane_eye_core(lane_eye_core),
    .crc_error_pulse(crc_error_pulse), .realign_pulse(realign_pulse)
  );

  // Down-converter and half-band
  logic        bb_valid, bb_lead;
  logic [5:0]  bb_stave;
  logic [15:0] bb_i, bb_q, bb_sample;
  logic        mark_valid, mark_rephase, ddc_overrun;
  logic [3:0]  mark_ping;
  logic [15:0] mark_sample;

  downconverter ddc (
    .clk(core_clk), .reset(core_resets[CORE_DDC]),
    .stave_valid(stave_valid), .stave_index(stave_index), .stave_sample(stave_sample),
    .stave_mark(stave_mark), .stave_ping(stave_ping), .stave_error(stave_error),
    .lanes_aligned(lanes_aligned),
    .bb_valid(bb_valid), .bb_stave(bb_stave), .bb_i(bb_i), .bb_q(bb_q), .bb_sample(bb_sample),
    .bb_lead(bb_lead),
    .mark_valid(mark_valid), .mark_ping(mark_ping), .mark_sample(mark_sample),
    .mark_rephase(mark_rephase), .overrun(ddc_overrun)
  );

  logic        half_valid, half_ready_valid;
  logic [5:0]  half_stave;
  logic [15:0] half_index, half_i, half_q, half_ready_sample;

  halfband interpolator (
    .clk(core_clk), .reset(core_resets[CORE_HALFBAND]),
    .bb_valid(bb_valid), .bb_stave(bb_stave), .bb_i(bb_i), .bb_q(bb_q), .bb_sample(bb_sample),
    .bb_lead(bb_lead),
    .half_valid(half_valid), .half_stave(half_stave), .half_index(half_index),
    .half_i(half_i), .half_q(half_q),
    .half_ready_valid(half_ready_valid), .half_ready_sample(half_ready_sample)
  );

  // Transmit domain
  logic       desc_valid, desc_ready, link_lost_core, pinging_core, count_duty, count_link_lost;
  ping_desc_t desc;
  logic       proj_delay_valid, proj_delay_ready;
  logic [6:0] proj_delay_address;
  logic [11:0] proj_delay_data;

  // Hold the run to the sequencer during a restart load
  logic    run_hold;
  config_t transmit_settings;

  always_comb begin
    transmit_settings     = settings;
    transmit_settings.run = settings.run && !run_hold;
  end

  tx_domain #(.COOLED_AT_CONFIGURATION(COOLED_AT_CONFIGURATION)) transmit (
    .tx_clk(tx_clk), .tx_reset(tx_reset), .core_clk(core_clk), .core_reset(core_resets[CORE_TRANSMIT]),
    .link_clk(link_clk), .settings(transmit_settings),
    .delay_write_valid(proj_delay_valid), .delay_write_address(proj_delay_address),
    .delay_write_data(proj_delay_data), .delay_write_ready(proj_delay_ready),
    .desc_valid(desc_valid), .desc(desc), .desc_ready(desc_ready),
    .link_lost_core(link_lost_core), .pinging_core(pinging_core),
    .count_duty(count_duty), .count_link_lost(count_link_lost),
    .lane_good_toggle(good_frame_toggle), .link_clock_absent(link_clock_absent),
    .sample_clk(sample_clk), .ping_sync(ping_sync), .proj_a(proj_a), .proj_b(proj_b)
  );

  // Ping tracker
  logic        ping_valid, ping_error, link_error_pulse, link_lost;
  logic        orphan_mark_pulse, orphan_ping_pulse;
  ping_desc_t  ping_desc;
  logic [15:0] ping_sample;

  // The sequencer already brings its descriptors into the core domain, so
  // the tracker's own descriptor FIFO is written on the core clock
  ping_tracker pings (
    .clk(core_clk), .reset(core_resets[CORE_PINGS]), .tx_clk(core_clk), .tx_reset(core_resets[CORE_PINGS]),
    .desc_write_valid(desc_valid), .desc_write_data(desc), .desc_write_ready(desc_ready),
    .mark_valid(mark_valid), .mark_ping(mark_ping), .mark_sample(mark_sample),
    .mark_rephase(mark_rephase),
    .stave_valid(stave_valid), .stave_index(stave_index), .stave_error(stave_error),
    .link_lost_tx(link_lost_core),
    .ping_valid(ping_valid), .ping_desc(ping_desc), .ping_sample(ping_sample),
    .ping_error(ping_error), .link_error_pulse(link_error_pulse), .link_lost(link_lost),
    .orphan_mark_pulse(orphan_mark_pulse), .orphan_ping_pulse(orphan_ping_pulse)
  );

  // SDRAM clients, in priority order
  localparam int CLIENTS = 7;
  logic [CLIENTS-1:0]        req_valid, req_ready, req_write, wr_valid, wr_ready, rd_valid;
  logic [CLIENTS-1:0][23:0]  req_address;
  logic [CLIENTS-1:0][8:0]   req_length;
  logic [CLIENTS-1:0][31:0]  wr_data;
  logic [CLIENTS-1:0][3:0]   wr_mask;
  logic [31:0]               rd_data;

  // Beam path
  logic        beam_valid, beam_ping_start, beam_ping_end;
  logic [8:0]  beam_index, beam_count;
  logic [15:0] beam_sample;
  logic [23:0] beam_i, beam_q;
  ping_desc_t  beam_desc;
  ping_flags_t beam_flags;
  logic [31:0] beam_table_id;
  logic [1:0]  beam_slot;
  logic        slot_write_valid, slot_select_valid, slot_commit_valid;
  logic        slot_select_done, slot_select_refused;
  logic [1:0]  slot_write, slot_select, slot_commit;
  logic [31:0] commit_length, commit_crc;
  logic        check_done_valid, check_pass;
  logic [1:0]  check_slot;
  logic [3:0]  check_reason;
  logic [15:0] slot_state, slot_error, slot_select_status;
  logic [3:0]  slot_write_allowed;
  logic        underflow_event, not_loaded_event;

  beam_path beams (
    .core_clk(core_clk), .core_resets(core_resets[CORE_BEAMS +: BEAM_CORE_RESETS]),
    .sdram_clk(sdram_domain_clk), .sdram_reset(sdram_resets[SDRAM_BEAMS]),
    .ping_valid(ping_valid), .ping_desc(ping_desc), .ping_sample(ping_sample),
    .ping_error(ping_error), .link_error_pulse(link_error_pulse), .link_lost(link_lost),
    .run(settings.run), .sequencer_pinging(pinging_core), .run_hold(run_hold),
    .half_valid(half_valid), .half_stave(half_stave), .half_index(half_index),
    .half_i(half_i), .half_q(half_q),
    .half_ready_valid(half_ready_valid), .half_ready_sample(half_ready_sample),
    .beam_valid(beam_valid), .beam_index(beam_index), .beam_sample(beam_sample),
    .beam_i(beam_i), .beam_q(beam_q), .beam_ping_start(beam_ping_start),
    .beam_ping_end(beam_ping_end), .beam_desc(beam_desc), .beam_flags(beam_flags),
    .beam_count(beam_count), .beam_table_id(beam_table_id), .beam_slot(beam_slot),
    .slot_write_valid(slot_write_valid), .slot_write(slot_write),
    .slot_select_valid(slot_select_valid), .slot_select(slot_select),
    .slot_commit_valid(slot_commit_valid), .slot_commit(slot_commit),
    .check_done_valid(check_done_valid), .check_slot(check_slot), .check_pass(check_pass),
    .check_reason(check_reason), .slot_state(slot_state), .slot_error(slot_error),
    .slot_select_status(slot_select_status), .slot_write_allowed(slot_write_allowed),
    .slot_select_done(slot_select_done), .slot_select_refused(slot_select_refused),
    .underflow_event(underflow_event), .not_loaded_event(not_loaded_event),
    .req_valid(req_valid[0]), .req_ready(req_ready[0]), .req_write(req_write[0]),
    .req_address(req_address[0]), .req_length(req_length[0]),
    .wr_valid(wr_valid[0]), .wr_ready(wr_ready[0]), .wr_data(wr_data[0]), .wr_mask(wr_mask[0]),
    .rd_valid(rd_valid[0]), .rd_data(rd_data)
  );

  // Detector and fan writer
  logic        bin_valid, bin_ping_start, bin_ping_end, ping_overflow;
  logic [8:0]  bin_beam, bin_beam_count;
  logic [12:0] bin_index;
  logic [15:0] bin_value;
  ping_desc_t  bin_desc;
  ping_flags_t bin_flags;
  logic [3:0][31:0] table_id;
  logic [3:0][8:0]  table_beams;
  logic        buffer_claim, claim_buffer, fan_closed, closed_buffer;
  logic [2:0]  closed_sector, closed_position;
  logic [15:0] closed_sweep;

  detector detect (
    .clk(core_clk), .reset(core_resets[CORE_DETECT]), .detect_shift(settings.detect_shift),
    .beam_valid(beam_valid), .beam_index(beam_index), .beam_sample(beam_sample),
    .beam_i(beam_i), .beam_q(beam_q), .beam_ping_start(beam_ping_start), .beam_desc(beam_desc),
    .beam_flags(beam_flags), .beam_ping_end(beam_ping_end), .beam_count(beam_count),
    .bin_valid(bin_valid), .bin_beam(bin_beam), .bin_index(bin_index), .bin_value(bin_value),
    .bin_ping_start(bin_ping_start), .bin_desc(bin_desc), .bin_flags(bin_flags),
    .bin_ping_end(bin_ping_end), .bin_beam_count(bin_beam_count)
  );

  fan_writer fans (
    .core_clk(core_clk), .core_reset(core_resets[CORE_FANS]), .bin_count(settings.bin_count),
    .active_slot(beam_slot),
    .bin_valid(bin_valid), .bin_beam(bin_beam), .bin_index(bin_index), .bin_value(bin_value),
    .bin_ping_start(bin_ping_start), .bin_desc(bin_desc), .bin_flags(bin_flags),
    .bin_ping_end(bin_ping_end), .bin_beam_count(bin_beam_count), .ping_overflow(ping_overflow),
    .sdram_clk(sdram_domain_clk), .sdram_reset(sdram_resets[SDRAM_FANS]), .table_id(table_id),
    .req_valid(req_valid[1]), .req_ready(req_ready[1]), .req_write(req_write[1]),
    .req_address(req_address[1]), .req_length(req_length[1]),
    .wr_valid(wr_valid[1]), .wr_ready(wr_ready[1]), .wr_data(wr_data[1]), .wr_mask(wr_mask[1]),
    .buffer_claim(buffer_claim), .claim_buffer(claim_buffer), .fan_closed(fan_closed),
    .closed_buffer(closed_buffer), .closed_sector(closed_sector),
    .closed_position(closed_position), .closed_sweep(closed_sweep)
  );

  // Table checker
  table_checker table_check (
    .core_clk(core_clk), .core_reset(core_resets[CORE_CHECKER]),
    .slot_commit_valid(slot_commit_valid), .slot_commit(slot_commit),
    .commit_length(commit_length), .commit_crc(commit_crc),
    .check_done_valid(check_done_valid), .check_slot(check_slot), .check_pass(check_pass),
    .check_reason(check_reason),
    .sdram_clk(sdram_domain_clk), .sdram_reset(sdram_resets[SDRAM_CHECKER]),
    .req_valid(req_valid[6]), .req_ready(req_ready[6]), .req_write(req_write[6]),
    .req_address(req_address[6]), .req_length(req_length[6]),
    .wr_valid(wr_valid[6]), .wr_ready(wr_ready[6]), .wr_data(wr_data[6]), .wr_mask(wr_mask[6]),
    .rd_valid(rd_valid[6]), .rd_data(rd_data), .table_id(table_id), .table_beams(table_beams)
  );

  // Volume merger and snapshot
  logic        volume_payload_valid, volume_payload_ready, volume_payload_last;
  logic [31:0] volume_payload_data;
  logic [15:0] volume_payload_length;
  logic        snapshot_payload_valid, snapshot_payload_ready, snapshot_payload_last;
  logic [31:0] snapshot_payload_data;
  logic [15:0] snapshot_payload_length;
  logic        snapshot_arm, snapshot_busy;
  logic        merge_weight_valid, merge_weight_ready;
  logic [5:0]  merge_weight_address;
  logic [15:0] merge_weight_data;
  logic        volume_abandoned;
  logic [31:0] volume_number;

  volume_merger merger (
    .core_clk(core_clk), .core_reset(core_resets[CORE_MERGER]),
    .weight_valid(merge_weight_valid), .weight_address(merge_weight_address),
    .weight_data(merge_weight_data), .weight_ready(merge_weight_ready),
    .volume_pace(settings.volume_pace), .abandon_pulse(volume_abandoned),
    .volume_number(volume_number),
    .sdram_clk(sdram_domain_clk), .sdram_reset(sdram_resets[SDRAM_MERGER]),
    .buffer_claim(buffer_claim), .claim_buffer(claim_buffer), .fan_closed(fan_closed),
    .closed_buffer(closed_buffer), .closed_sector(closed_sector),
    .closed_position(closed_position), .closed_sweep(closed_sweep),
    .req_valid(req_valid[3]), .req_ready(req_ready[3]), .req_write(req_write[3]),
    .req_address(req_address[3]), .req_length(req_length[3]),
    .wr_valid(wr_valid[3]), .wr_ready(wr_ready[3]), .wr_data(wr_data[3]), .wr_mask(wr_mask[3]),
    .rd_valid(rd_valid[3]), .rd_data(rd_data),
    .eth_tx_clk(eth_tx_clk), .eth_tx_reset(eth_tx_reset),
    .payload_valid(volume_payload_valid), .payload_ready(volume_payload_ready),
    .payload_data(volume_payload_data), .payload_last(volume_payload_last),
    .payload_length(volume_payload_length)
  );

  snapshot snapshots (
    .core_clk(core_clk), .core_reset(core_resets[CORE_SNAPSHOT]),
    .snapshot_arm(snapshot_arm), .snapshot_busy(snapshot_busy),
    .snap_start(settings.snap_start), .ping_table_id(beam_table_id),
    .ping_valid(ping_valid), .ping_desc(ping_desc), .ping_sample(ping_sample),
    .bb_valid(bb_valid), .bb_stave(bb_stave), .bb_i(bb_i), .bb_q(bb_q), .bb_sample(bb_sample),
    .sdram_clk(sdram_domain_clk), .sdram_reset(sdram_resets[SDRAM_SNAPSHOT]),
    .capture_req_valid(req_valid[2]), .capture_req_ready(req_ready[2]),
    .capture_req_write(req_write[2]), .capture_req_address(req_address[2]),
    .capture_req_length(req_length[2]), .capture_wr_valid(wr_valid[2]),
    .capture_wr_ready(wr_ready[2]), .capture_wr_data(wr_data[2]), .capture_wr_mask(wr_mask[2]),
    .readout_req_valid(req_valid[4]), .readout_req_ready(req_ready[4]),
    .readout_req_write(req_write[4]), .readout_req_address(req_address[4]),
    .readout_req_length(req_length[4]), .readout_wr_valid(wr_valid[4]),
    .readout_wr_ready(wr_ready[4]), .readout_wr_data(wr_data[4]), .readout_wr_mask(wr_mask[4]),
    .readout_rd_valid(rd_valid[4]), .readout_rd_data(rd_data),
    .eth_tx_clk(eth_tx_clk), .eth_tx_reset(eth_tx_reset),
    .payload_valid(snapshot_payload_valid), .payload_ready(snapshot_payload_ready),
    .payload_data(snapshot_payload_data), .payload_last(snapshot_payload_last),
    .payload_length(snapshot_payload_length)
  );

  // SDRAM controller and arbiter
  logic                  memory_ready, chunk_valid, chunk_ready, chunk_write;
  logic [23:0]           chunk_address;
  logic [sdram_pkg::CHUNK_BITS-1:0] chunk_length;
  logic [2:0]            chunk_client, write_client, read_client;
  logic                  write_valid, write_take, write_end, read_valid;
  logic [31:0]           write_data, read_data;
  logic [3:0]            write_mask;

  sdram_arbiter arbiter (
    .clk(sdram_domain_clk), .reset(sdram_resets[SDRAM_ARBITER]), .memory_ready(memory_ready),
    .req_valid(req_valid), .req_ready(req_ready), .req_write(req_write),
    .req_address(req_address), .req_length(req_length),
    .wr_valid(wr_valid), .wr_ready(wr_ready), .wr_data(wr_data), .wr_mask(wr_mask),
    .rd_valid(rd_valid), .rd_data(rd_data),
    .chunk_valid(chunk_valid), .chunk_ready(chunk_ready), .chunk_write(chunk_write),
    .chunk_address(chunk_address), .chunk_length(chunk_length), .chunk_client(chunk_client),
    .write_client(write_client), .write_valid(write_valid), .write_data(write_data),
    .write_mask(write_mask), .write_take(write_take), .write_end(write_end),
    .read_valid(read_valid), .read_data(read_data), .read_client(read_client)
  );

  sdram_controller memory (
    .clk(sdram_domain_clk), .pin_clk(sdram_pin_clk), .reset(sdram_resets[SDRAM_MEMORY]), .ready(memory_ready),
    .chunk_valid(chunk_valid), .chunk_ready(chunk_ready), .chunk_write(chunk_write),
    .chunk_address(chunk_address), .chunk_length(chunk_length), .chunk_client(chunk_client),
    .write_client(write_client), .write_valid(write_valid), .write_data(write_data),
    .write_mask(write_mask), .write_take(write_take), .write_end(write_end),
    .read_valid(read_valid), .read_data(read_data), .read_client(read_client),
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
    .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
    .sdram_ba(sdram_ba), .sdram_a(sdram_a), .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq)
  );

  // Host port and registers
  logic        reg_valid, reg_write, reg_ready, rx_bad_pulse, rx_good_pulse;
  logic [6:0]  rx_delay_target, rx_delay_cells_target, rx_delay_count;
  logic        rx_delay_alive, rx_delay_target_valid;
  logic [15:0] reg_address;
  logic [31:0] reg_wdata, reg_rdata;
  logic [2:0]  reg_status;
  logic        mdio_out, mdio_oe;

  host_port host (
    .core_clk(core_clk), .core_reset(core_resets[CORE_HOST]), .eth_rx_clk(rgmii_rxc),
    .eth_rx_reset(eth_rx_reset), .eth_tx_clk(eth_tx_clk), .eth_txc_clk(eth_txc_clk),
    .eth_tx_reset(eth_tx_reset), .sdram_clk(sdram_domain_clk), .sdram_reset(sdram_resets[SDRAM_HOST]),
    .rgmii_rxd(rgmii_rxd), .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_txd(rgmii_txd),
    .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txc(rgmii_txc), .mdc(mdc), .mdio_out(mdio_out),
    .mdio_oe(mdio_oe), .phy_reset_n(phy_reset_n),
    .config_in(settings), .rx_bad_pulse(rx_bad_pulse), .rx_good_pulse(rx_good_pulse),
    .rx_delay_target(rx_delay_target), .rx_delay_alive(rx_delay_alive),
    .rx_delay_target_valid(rx_delay_target_valid), .rx_delay_cells_target(rx_delay_cells_target),
    .rx_delay_count(rx_delay_count),
    .reg_valid(reg_valid), .reg_write(reg_write), .reg_address(reg_address),
    .reg_wdata(reg_wdata), .reg_ready(reg_ready), .reg_rdata(reg_rdata), .reg_status(reg_status),
    .slot_write_allowed(slot_write_allowed), .slot_state(slot_state),
    .slot_write_valid(slot_write_valid), .slot_write(slot_write),
    .slot_select_valid(slot_select_valid), .slot_select(slot_select),
    .slot_select_done(slot_select_done), .slot_select_refused(slot_select_refused),
    .slot_commit_valid(slot_commit_valid), .slot_commit(slot_commit),
    .commit_length(commit_length), .commit_crc(commit_crc),
    .snapshot_arm(snapshot_arm), .snapshot_busy(snapshot_busy),
    .volume_payload_valid(volume_payload_valid), .volume_payload_ready(volume_payload_ready),
    .volume_payload_data(volume_payload_data), .volume_payload_last(volume_payload_last),
    .volume_payload_length(volume_payload_length),
    .snapshot_payload_valid(snapshot_payload_valid),
    .snapshot_payload_ready(snapshot_payload_ready),
    .snapshot_payload_data(snapshot_payload_data), .snapshot_payload_last(snapshot_payload_last),
    .snapshot_payload_length(snapshot_payload_length),
    .req_valid(req_valid[5]), .req_ready(req_ready[5]), .req_write(req_write[5]),
    .req_address(req_address[5]), .req_length(req_length[5]),
    .wr_valid(wr_valid[5]), .wr_ready(wr_ready[5]), .wr_data(wr_data[5]), .wr_mask(wr_mask[5])
  );

  assign mdio = mdio_oe ? mdio_out : 1'bz;

  // Status and counters
  logic [15:0] status_bits;
  logic [10:0] count_pulse;

  // Synchronize SDRAM ready and the PLL locks for STATUS
  logic       memory_ready_core;
  logic [2:0] pll_locked_core;

  sync_bits #(.WIDTH(4)) status_sync (
    .clk(core_clk), .reset(core_resets[CORE_REGISTERS]),
    .d({memory_ready, pll_locked}), .q({memory_ready_core, pll_locked_core})
  );

  assign status_bits = {lane_locked_core, 1'b0, memory_ready_core, pinging_core, lanes_aligned,
                        !link_lost, pll_locked_core};

  assign count_pulse = {count_duty, rx_bad_pulse, crc_error_pulse, realign_pulse, count_link_lost,
                        volume_abandoned, not_loaded_event, underflow_event, orphan_ping_pulse,
                        orphan_mark_pulse, not_loaded_event | ping_overflow | orphan_ping_pulse};

  logic        rx_trial_start, rx_trial_confirm, rx_trial_running;
  logic [6:0]  rx_trial_word;
  logic [31:0] rx_trial_data, rx_delay_word, rx_trial_value, rx_trial_good, rx_trial_bad;

  register_file #(.IDENTITY_FILE(IDENTITY_FILE)) registers (
    .clk(core_clk), .reset(core_resets[CORE_REGISTERS]),
    .reg_valid(reg_valid), .reg_write(reg_write), .reg_address(reg_address),
    .reg_wdata(reg_wdata), .reg_ready(reg_ready), .reg_rdata(reg_rdata), .reg_status(reg_status),
    .config_out(settings), .status_bits(status_bits), .slot_state(slot_state),
    .slot_error(slot_error), .count_pulse(count_pulse),
    .ping_number({16'h0, ping_desc.ping_number}), .volume_number(volume_number),
    .lane_eye(lane_eye_core), .lane_locked(lane_locked_core),
    .proj_delay_valid(proj_delay_valid), .proj_delay_address(proj_delay_address),
    .proj_delay_data(proj_delay_data), .proj_delay_ready(proj_delay_ready),
    .merge_weight_valid(merge_weight_valid), .merge_weight_address(merge_weight_address),
    .merge_weight_data(merge_weight_data), .merge_weight_ready(merge_weight_ready),
    .rx_trial_start(rx_trial_start), .rx_trial_confirm(rx_trial_confirm), .rx_trial_data(rx_trial_data),
    .rx_trial_running(rx_trial_running), .rx_trial_word(rx_trial_word), .rx_delay_word(rx_delay_word),
    .rx_trial_value(rx_trial_value), .rx_trial_good(rx_trial_good), .rx_trial_bad(rx_trial_bad)
  );

  // Receive delay trial
  rx_delay_trial rx_trial (
    .clk(core_clk), .reset(core_resets[CORE_REGISTERS]),
    .trial_start(rx_trial_start), .trial_confirm(rx_trial_confirm), .write_data(rx_trial_data),
    .running(rx_trial_running), .trial_word(rx_trial_word),
    .delay_word(rx_delay_word), .trial_value(rx_trial_value), .good_count(rx_trial_good), .bad_count(rx_trial_bad),
    .target(rx_delay_target), .cells_alive(rx_delay_alive), .cells_target_valid(rx_delay_target_valid),
    .cells_target(rx_delay_cells_target), .cells_count(rx_delay_count),
    .good_pulse(rx_good_pulse), .bad_pulse(rx_bad_pulse)
  );

endmodule
