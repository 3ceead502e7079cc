// Register file
module register_file
  import sonar_pkg::*;
  import host_pkg::*;
#(
  parameter logic [31:0] VERSION          = 32'h0001_0000,
  parameter int          ETH_RESET_CYCLES = 4096,
  parameter              IDENTITY_FILE    = "rtl/generated/identity_pattern.hex"
) (
  input  logic              clk,
  input  logic              reset,

  // Register bus
  input  logic              reg_valid,
  input  logic              reg_write,
  input  logic [15:0]       reg_address,
  input  logic [31:0]       reg_wdata,
  output logic              reg_ready,
  output logic [31:0]       reg_rdata,
  output logic [2:0]        reg_status,

  // Units
  output config_t           config_out,
  input  logic [15:0]       status_bits,
  input  logic [15:0]       slot_state,
  input  logic [15:0]       slot_error,
  input  logic [COUNTERS-1:0] count_pulse,
  input  logic [31:0]       ping_number,
  input  logic [31:0]       volume_number,
  input  lane_eye_t [LANES-1:0] lane_eye,
  input  logic [LANES-1:0]  lane_locked,

  // Table write ports
  output logic              proj_delay_valid,
  output logic [6:0]        proj_delay_address,
  output logic [11:0]       proj_delay_data,
  input  logic              proj_delay_ready,
  output logic              merge_weight_valid,
  output logic [5:0]        merge_weight_address,
  output logic [15:0]       merge_weight_data,
  input  logic              merge_weight_ready,

  // Receive delay trial
  output logic              rx_trial_start,
  output logic              rx_trial_confirm,
  output logic [31:0]       rx_trial_data,
  input  logic              rx_trial_running,
  input  logic [6:0]        rx_trial_word,
  input  logic [31:0]       rx_delay_word,
  input  logic [31:0]       rx_trial_value,
  input  logic [31:0]       rx_trial_good,
  input  logic [31:0]       rx_trial_bad
);

  // Scalar registers
  logic        run;
  logic [4:0]  domain_reset;
  logic [15:0] ping_samples;
  logic [8:0]  pulse_cycles;
  logic [23:0] sector_order;
  logic [12:0] bin_count;
  logic [5:0]  detect_shift;
  logic [47:0] mac_address;
  logic [31:0] ip_address;
  logic [15:0] data_port;
  logic [15:0] snap_start;
  logic [15:0] volume_pace;
  logic [31:0] counter [COUNTERS];
  logic [$clog2(ETH_RESET_CYCLES+1)-1:0] eth_reset_timer;

  (* keep *) logic [12:0] bin_count_copy;
  (* keep *) logic [5:0]  detect_shift_copy;

  assign config_out.run          = run;
  assign config_out.domain_reset = domain_reset;
  assign config_out.ping_samples = ping_samples;
  assign config_out.pulse_cycles = pulse_cycles;
  assign config_out.sector_order = sector_order;
  assign config_out.bin_count    = bin_count_copy;
  assign config_out.detect_shift = detect_shift_copy;
  assign config_out.mac_address  = mac_address;
  assign config_out.ip_address   = ip_address;
  assign config_out.data_port    = data_port;
  assign config_out.snap_start   = snap_start;
  assign config_out.volume_pace  = volume_pace;

  // Copy the settings of the far units at the output, one register for each
  // unit, so that the placer can put it beside its loads. A write reaches
  // these units one cycle after the others.
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      bin_count_copy    <= DEFAULT_BINS;
      detect_shift_copy <= DEFAULT_DETECT_SHIFT;
    end else begin
      bin_count_copy    <= bin_count;
      detect_shift_copy <= detect_shift;
    end
  end

  // Delay and weight copies: delays at 0 to 127, weights at 128 to 191.
  // No word read in a cycle that writes is ever used, so the block RAM
  // needs no bypass logic for a read during a write.
  (* no_rw_check *) logic [15:0] table_memory [0:255];
  logic        table_write;
  logic [7:0]  table_write_address;
  logic [15:0] table_write_data;
  logic [7:0]  table_read_address;
  logic [15:0] table_read_data;
  logic [15:0] table_read_hold;

  always_ff @(posedge clk) begin
    if (table_write) table_memory[table_write_address] <= table_write_data;
    table_read_data <= table_memory[table_read_address];
  end

  // Register the read word beside the block RAM. Its output delay and the
  // route to the far units do not fit one core cycle together, so every
  // reader takes the word two cycles after its read.
  always_ff @(posedge clk) table_read_hold <= table_read_data;

  // Bus access in six steps: accept, identify, check, decode, access, respond
  typedef enum logic [2:0] { INIT, IDLE, IDENTIFY, CHECK, DECODE, ACCESS, RESPOND } state_t;

  state_t      state;

  // Flag each step that other blocks act on, registered from the step
  // before it, so that the state register drives the machine alone. It
  // drove about 400 loads across the unit.
  (* keep *) logic step_identify, step_check, step_decode, step_access;

  (* keep *)
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      step_identify <= 1'b0;
      step_check    <= 1'b0;
      step_decode   <= 1'b0;
      step_access   <= 1'b0;
    end else begin
      step_identify <= state == IDLE && reg_valid;
      step_check    <= state == IDENTIFY;
      step_decode   <= state == CHECK;
      step_access   <= state == DECODE;
    end
  end

`ifndef SYNTHESIS
  // Check the flags against the state they stand for
  always_ff @(posedge clk)
    if (step_identify != (state == IDENTIFY) || step_check != (state == CHECK)
        || step_decode != (state == DECODE) || step_access != (state == ACCESS))
      $fatal(1, "register_file: step flags differ from the state");
`endif
  logic [7:0]  init_index;
  logic        init_done;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;
  logic [31:0] setting_rdata, status_rdata;
  logic [31:0] setting_read, status_read, counter_read, eye_image_read;
  logic [31:0] read_result;
  logic [2:0]  access_status;

  // Decoded access, registered
  typedef enum logic [3:0] {
    TARGET_NONE, TARGET_CONTROL, TARGET_PING_SAMPLES, TARGET_PULSE_CYCLES, TARGET_SECTOR_ORDER,
    TARGET_BINS, TARGET_DETECT_SHIFT, TARGET_MAC_HIGH, TARGET_MAC_LOW, TARGET_IP_ADDRESS,
    TARGET_DATA_PORT, TARGET_SNAP_START, TARGET_VOLUME_PACE
  } target_t;

  target_t             write_target;
  logic                table_read_request, delay_target;
  logic [7:0]          table_index_decoded;
  logic [COUNTERS-1:0] counter_clear_select;

  // Address decode
  typedef enum logic [5:0] {
    ID_NONE, ID_ID, ID_VERSION, ID_STATUS, ID_CONTROL, ID_PING_SAMPLES, ID_PULSE_CYCLES,
    ID_SECTOR_ORDER, ID_BINS, ID_DETECT_SHIFT, ID_SLOT_SELECT, ID_SLOT_STATE, ID_SLOT_ERROR,
    ID_MAC_HIGH, ID_MAC_LOW, ID_IP_ADDRESS, ID_DATA_PORT, ID_SNAP_START, ID_VOLUME_PACE,
    ID_PING_NUMBER, ID_VOLUME_NUMBER, ID_COUNTER, ID_DELAY, ID_WEIGHT,
    ID_RX_DELAY, ID_RX_TRIAL, ID_RX_CONFIRM, ID_TRIAL_GOOD, ID_TRIAL_BAD,
    ID_LANE_EYE, ID_IMAGE
  } register_id_t;

  // Every scalar register and counter sits in the first 256 bytes, so the
  // word offset alone names one of them
  function automatic register_id_t decode_offset(input logic [7:2] offset);
    if (offset[7:6] == REG_COUNT_FIRST[7:6] && offset[5:2] < 4'(COUNTERS)) return ID_COUNTER;
    if (offset[7:5] == REG_LANE_EYE[7:5]) return ID_LANE_EYE;
    case ({8'h00, offset, 2'b00})
      REG_ID:            return ID_ID;
      REG_VERSION:       return ID_VERSION;
      REG_STATUS:        return ID_STATUS;
      REG_CONTROL:       return ID_CONTROL;
      REG_PING_SAMPLES:  return ID_PING_SAMPLES;
      REG_PULSE_CYCLES:  return ID_PULSE_CYCLES;
      REG_SECTOR_ORDER:  return ID_SECTOR_ORDER;
      REG_BINS:          return ID_BINS;
      REG_DETECT_SHIFT:  return ID_DETECT_SHIFT;
      REG_SLOT_SELECT:   return ID_SLOT_SELECT;
      REG_SLOT_STATE:    return ID_SLOT_STATE;
      REG_SLOT_ERROR:    return ID_SLOT_ERROR;
      REG_MAC_HIGH:      return ID_MAC_HIGH;
      REG_MAC_LOW:       return ID_MAC_LOW;
      REG_IP_ADDRESS:    return ID_IP_ADDRESS;
      REG_DATA_PORT:     return ID_DATA_PORT;
      REG_SNAP_START:    return ID_SNAP_START;
      REG_VOLUME_PACE:   return ID_VOLUME_PACE;
      REG_PING_NUMBER:   return ID_PING_NUMBER;
      REG_VOLUME_NUMBER: return ID_VOLUME_NUMBER;
      REG_RX_DELAY:         return ID_RX_DELAY;
      REG_RX_DELAY_TRIAL:   return ID_RX_TRIAL;
      REG_RX_DELAY_CONFIRM: return ID_RX_CONFIRM;
      REG_TRIAL_GOOD:       return ID_TRIAL_GOOD;
      REG_TRIAL_BAD:        return ID_TRIAL_BAD;
      REG_IMAGE_RELEASE: return ID_IMAGE;
      REG_IMAGE_COMMIT:  return ID_IMAGE;
      REG_IMAGE_SEED:    return ID_IMAGE;
      default:           return ID_NONE;
    endcase
  endfunction

  // The bus lands in registers in the accept step, and the identify step
  // decodes the word offset and the page apart. The check step joins them,
  // so neither step has more than the depth of one compare. A decode in the
  // accept step would hang behind the routing from the command processor.
  register_id_t offset_id, address_id;
  logic         page_scalar, page_weight, page_delay;
  logic         is_delay, is_counter, table_hit;
  logic         on_scalar_page, on_weight_page, on_delay_page;
  logic [7:0]   table_index;
  logic [3:0]   counter_index;

  assign table_index   = (access_address[15:8] == 8'h01) ? {2'b10, access_address[7:2]} : {1'b0, access_address[8:2]};
  assign on_scalar_page = access_address[15:8] == 8'h00 && access_address[1:0] == 2'b00;
  assign on_weight_page = access_address[15:8] == 8'h01 && access_address[1:0] == 2'b00;
  assign on_delay_page  = access_address[15:9] == 7'b0000_010 && access_address[1:0] == 2'b00;
  assign counter_index = access_address[5:2];

  always_comb begin
    if (page_scalar)      address_id = offset_id;
    else if (page_weight) address_id = ID_WEIGHT;
    else if (page_delay)  address_id = ID_DELAY;
    else                  address_id = ID_NONE;
  end

  // Copy the counter index for each half of the counter read mux, because
  // a single copy drives more than 160 loads per bit
  (* keep *) logic [3:0] counter_index_low, counter_index_high;

  (* keep *)
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      counter_index_low  <= '0;
      counter_index_high <= '0;
    end else if (step_check) begin
      counter_index_low  <= counter_index;
      counter_index_high <= counter_index;
    end
  end

  // Register the unit inputs where they arrive
  logic [15:0]         status_seen, slot_state_seen, slot_error_seen;
  logic [31:0]         ping_number_seen, volume_number_seen;
  logic [COUNTERS-1:0] count_seen;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      status_seen        <= '0;
      slot_state_seen    <= '0;
      slot_error_seen    <= '0;
      ping_number_seen   <= '0;
      volume_number_seen <= '0;
      count_seen         <= '0;
    end else begin
      status_seen        <= status_bits;
      slot_state_seen    <= slot_state;
      slot_error_seen    <= slot_error;
      ping_number_seen   <= ping_number;
      volume_number_seen <= volume_number;
      count_seen         <= count_pulse;
    end
  end

  // Slot selection seen from the slot states, registered
  logic [1:0]  active_slot, pending_slot;
  logic        any_active, any_pending;
  logic [31:0] slot_select_word;

  always_comb begin
    active_slot  = '0;
    pending_slot = '0;
    any_active   = 1'b0;
    any_pending  = 1'b0;
    for (int s = 0; s < 4; s++) begin
      if (slot_state_seen[4*s +: 4] == SLOT_ACTIVE) begin
        active_slot = 2'(s);
        any_active  = 1'b1;
      end
      if (slot_state_seen[4*s +: 4] == SLOT_PENDING || slot_state_seen[4*s +: 4] == SLOT_LOADING) begin
        pending_slot = 2'(s);
        any_pending  = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) slot_select_word <= '0;
    else       slot_select_word <= {19'h0, any_pending, 2'b00, pending_slot, 3'b000, any_active, 2'b00, active_slot};
  end

  // Count unit events from the registered pulses, saturating. A clearing
  // write wins over a pulse in the same cycle.
  for (genvar i = 0; i < COUNTERS; i++) begin : counters
    logic clear;
    assign clear = step_access && counter_clear_select[i];

    always_ff @(posedge clk or posedge reset) begin
      if (reset)                                  counter[i] <= '0;
      else if (clear)                             counter[i] <= '0;
      else if (count_seen[i] && counter[i] != '1) counter[i] <= counter[i] + 1'b1;
    end
  end

  // Read values in groups, each registered in the decode step and all of
  // them merged in the access step. Every group selects with flags set in
  // the check step, which also hold the read qualifier, because a decode of
  // the register identifier here drives too many loads to settle in one
  // cycle.
  localparam int SETTINGS = 14;

  logic [SETTINGS-1:0] setting_select;
  logic [31:0]         setting_value [SETTINGS];

  assign setting_value = '{ID_VALUE, VERSION, {19'h0, domain_reset, 7'h0, run}, {16'h0, ping_samples},
                           {23'h0, pulse_cycles}, {8'h0, sector_order}, {19'h0, bin_count},
                           {26'h0, detect_shift}, {16'h0, mac_address[47:32]}, mac_address[31:0],
                           ip_address, {16'h0, data_port}, {16'h0, snap_start}, {16'h0, volume_pace}};

  always_comb begin
    setting_rdata = '0;
    for (int k = 0; k < SETTINGS; k++)
      if (setting_select[k]) setting_rdata |= setting_value[k];
  end

  logic [5:0] status_select;

  always_comb begin
    status_rdata = '0;
    if (status_select[0]) status_rdata |= {16'h0, status_seen};
    if (status_select[1]) status_rdata |= slot_select_word;
    if (status_select[2]) status_rdata |= {16'h0, slot_state_seen};
    if (status_select[3]) status_rdata |= {16'h0, slot_error_seen};
    if (status_select[4]) status_rdata |= ping_number_seen;
    if (status_select[5]) status_rdata |= volume_number_seen;
  end

  // Lane eye words from the link crossing, registered where they arrive
  logic [31:0] eye_word [LANES];

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      for (int lane = 0; lane < LANES; lane++) eye_word[lane] <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++)
        eye_word[lane] <= {lane_eye[lane].count, 7'h0, lane_locked[lane], lane_eye[lane].width, 1'b0,
                           lane_eye[lane].tap};
    end
  end

  // Identity memory, read from the held bus address. The word offset is
  // turned by 0x38 so that IMAGE_RELEASE, IMAGE_COMMIT and IMAGE_SEED are
  // words 0 to 2, and all nine address bits stay live, which keeps
  // synthesis from shrinking the ROM out of its block RAM.
  logic [31:0] image_word, image_hold;

  image_identity #(.WORDS_FILE(IDENTITY_FILE)) identity (
    .clk, .address(access_address[10:2] ^ 9'h038), .word(image_word)
  );

  // Register the word beside the block RAM, as for the table memory
  always_ff @(posedge clk) image_hold <= image_word;

  logic [LANES-1:0] eye_select;
  logic             image_select;
  logic [31:0]      eye_image_rdata;

  always_comb begin
    eye_image_rdata = image_select ? image_hold : 32'h0;
    for (int lane = 0; lane < LANES; lane++)
      if (eye_select[lane]) eye_image_rdata |= eye_word[lane];
  end

  // Map a register to the value check of its writes, one bit for each
  // check in the order of the flags below, and to the setting it writes.
  // Neither is used for a read.
  localparam int CHECKS = 8;

  function automatic logic [CHECKS-1:0] check_of(input register_id_t id);
    case (id)
      ID_CONTROL:      return 8'b0000_0001;
      ID_PING_SAMPLES: return 8'b0000_0010;
      ID_PULSE_CYCLES: return 8'b0000_0100;
      ID_SECTOR_ORDER: return 8'b0000_1000;
      ID_BINS:         return 8'b0001_0000;
      ID_DETECT_SHIFT: return 8'b0010_0000;
      ID_MAC_HIGH, ID_DATA_PORT, ID_SNAP_START, ID_VOLUME_PACE, ID_WEIGHT:
                       return 8'b0100_0000;
      ID_DELAY:        return 8'b1000_0000;
      default:         return 8'b0000_0000;
    endcase
  endfunction

  function automatic logic writable_id(input register_id_t id);
    case (id)
      ID_CONTROL, ID_PING_SAMPLES, ID_PULSE_CYCLES, ID_SECTOR_ORDER, ID_BINS, ID_DETECT_SHIFT,
      ID_MAC_HIGH, ID_MAC_LOW, ID_IP_ADDRESS, ID_DATA_PORT, ID_SNAP_START, ID_VOLUME_PACE,
      ID_COUNTER, ID_DELAY, ID_WEIGHT:
               return 1'b1;
      ID_RX_TRIAL, ID_RX_CONFIRM:
               return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic target_t target_of(input register_id_t id);
    case (id)
      ID_CONTROL:      return TARGET_CONTROL;
      ID_PING_SAMPLES: return TARGET_PING_SAMPLES;
      ID_PULSE_CYCLES: return TARGET_PULSE_CYCLES;
      ID_SECTOR_ORDER: return TARGET_SECTOR_ORDER;
      ID_BINS:         return TARGET_BINS;
      ID_DETECT_SHIFT: return TARGET_DETECT_SHIFT;
      ID_MAC_HIGH:     return TARGET_MAC_HIGH;
      ID_MAC_LOW:      return TARGET_MAC_LOW;
      ID_IP_ADDRESS:   return TARGET_IP_ADDRESS;
      ID_DATA_PORT:    return TARGET_DATA_PORT;
      ID_SNAP_START:   return TARGET_SNAP_START;
      ID_VOLUME_PACE:  return TARGET_VOLUME_PACE;
      default:         return TARGET_NONE;
    endcase
  endfunction

  // Value checks of the write data, registered in the identify step while
  // the address is decoded. The check step masks them with the checks of
  // the decoded register, so the decode step forms the write status from
  // nine registered flags.
  logic upper_clear, control_bad, ping_bad, pulse_bad, sector_bad, bins_bad, bins_long, shift_bad, delay_bad;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      upper_clear <= 1'b0;
      control_bad <= 1'b0;
      ping_bad    <= 1'b0;
      pulse_bad   <= 1'b0;
      sector_bad  <= 1'b0;
      bins_bad    <= 1'b0;
      bins_long   <= 1'b0;
      shift_bad   <= 1'b0;
      delay_bad   <= 1'b0;
    end else if (step_identify) begin
      upper_clear <= access_data[31:16] == 16'h0;
      control_bad <= (access_data & ~32'h0000_1F01) != 0;
      ping_bad    <= access_data[31:16] != 16'h0 || access_data[15:0] < 16'(MIN_PING_SAMPLES);
      pulse_bad   <= access_data < 32'(MIN_PULSE_CYCLES) || access_data > 32'(MAX_PULSE_CYCLES);
      sector_bad  <= access_data[31:24] != 8'h0;
      bins_bad    <= access_data < 32'(MIN_BINS) || access_data > 32'(MAX_BINS) || access_data[0];
      bins_long   <= {access_data[15:0], 2'b00} > {2'b00, ping_samples};
      shift_bad   <= access_data > 32'd63;
      delay_bad   <= access_data > 32'd4095;
    end
  end

  // Failed checks, read selects and the table access, registered in the
  // check step
  logic              address_bad, write_allowed;
  logic [CHECKS-1:0] value_fault;
  logic [2:0]        write_status;
  target_t           write_candidate;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      address_bad         <= 1'b0;
      value_fault         <= '0;
      write_candidate     <= TARGET_NONE;
      is_delay            <= 1'b0;
      is_counter          <= 1'b0;
      table_hit           <= 1'b0;
      setting_select      <= '0;
      status_select       <= '0;
      table_read_request  <= 1'b0;
      eye_select          <= '0;
      image_select        <= 1'b0;
    end else if (step_check) begin
      address_bad         <= access_write && !writable_id(address_id);
      value_fault         <= {CHECKS{access_write}} & check_of(address_id)
                             & {delay_bad, !upper_clear, shift_bad, bins_bad || bins_long, sector_bad, pulse_bad, ping_bad,
                                control_bad};
      write_candidate     <= target_of(address_id);
      is_delay            <= address_id == ID_DELAY;
      is_counter          <= address_id == ID_COUNTER;
      table_hit           <= address_id == ID_WEIGHT || address_id == ID_DELAY;
      setting_select      <= {SETTINGS{!access_write}} & {address_id == ID_VOLUME_PACE, address_id == ID_SNAP_START,
                                                         address_id == ID_DATA_PORT, address_id == ID_IP_ADDRESS,
                                                         address_id == ID_MAC_LOW, address_id == ID_MAC_HIGH,
                                                         address_id == ID_DETECT_SHIFT, address_id == ID_BINS,
                                                         address_id == ID_SECTOR_ORDER, address_id == ID_PULSE_CYCLES,
                                                         address_id == ID_PING_SAMPLES, address_id == ID_CONTROL,
                                                         address_id == ID_VERSION, address_id == ID_ID};
      status_select       <= {6{!access_write}} & {address_id == ID_VOLUME_NUMBER, address_id == ID_PING_NUMBER,
                                                   address_id == ID_SLOT_ERROR, address_id == ID_SLOT_STATE,
                                                   address_id == ID_SLOT_SELECT, address_id == ID_STATUS};
      table_read_request  <= !access_write && (address_id == ID_WEIGHT || address_id == ID_DELAY);
      for (int lane = 0; lane < LANES; lane++)
        eye_select[lane]  <= !access_write && address_id == ID_LANE_EYE && access_address[4:2] == 3'(lane);
      image_select        <= !access_write && address_id == ID_IMAGE;
    end
  end

  // Receive delay registers
  // A trial or confirm goes to the trial one cycle after the decode step,
  // from flip-flops, and is taken or refused there in the same cycle as
  // its answer is set, so a time-out never falls between the answer and
  // the outcome. A confirm in the cycle of the time-out is taken.
  logic        rx_trial_format_bad, rx_confirm_format_bad;
  logic        rx_is_trial, rx_is_confirm, rx_value_fault, rx_confirm_match;
  logic        rx_trial_request, rx_confirm_request;
  logic [3:0]  rx_delay_select;
  logic [31:0] rx_delay_rdata, rx_delay_read;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      rx_trial_format_bad   <= 1'b0;
      rx_confirm_format_bad <= 1'b0;
    end else if (step_identify) begin
      rx_trial_format_bad   <= access_data[15:7] != 9'h0 || access_data[31:16] == 16'h0;
      rx_confirm_format_bad <= access_data[31:7] != 25'h0;
    end
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      rx_is_trial      <= 1'b0;
      rx_is_confirm    <= 1'b0;
      rx_value_fault   <= 1'b0;
      rx_confirm_match <= 1'b0;
      rx_delay_select  <= '0;
    end else if (step_check) begin
      rx_is_trial      <= access_write && address_id == ID_RX_TRIAL;
      rx_is_confirm    <= access_write && address_id == ID_RX_CONFIRM;
      rx_value_fault   <= access_write && (address_id == ID_RX_TRIAL && rx_trial_format_bad
                                           || address_id == ID_RX_CONFIRM && rx_confirm_format_bad);
      rx_confirm_match <= access_data[6:0] == rx_trial_word;
      rx_delay_select  <= {4{!access_write}} & {address_id == ID_TRIAL_BAD, address_id == ID_TRIAL_GOOD,
                                                address_id == ID_RX_TRIAL, address_id == ID_RX_DELAY};
    end
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      rx_trial_request   <= 1'b0;
      rx_confirm_request <= 1'b0;
    end else begin
      rx_trial_request   <= step_decode && rx_is_trial && !rx_value_fault;
      rx_confirm_request <= step_decode && rx_is_confirm && !rx_value_fault;
    end
  end

  assign rx_trial_start   = rx_trial_request && !rx_trial_running;
  assign rx_trial_confirm = rx_confirm_request && rx_trial_running && rx_confirm_match;
  assign rx_trial_data    = access_data;

  always_comb begin
    rx_delay_rdata = '0;
    if (rx_delay_select[0]) rx_delay_rdata |= rx_delay_word;
    if (rx_delay_select[1]) rx_delay_rdata |= rx_trial_value;
    if (rx_delay_select[2]) rx_delay_rdata |= rx_trial_good;
    if (rx_delay_select[3]) rx_delay_rdata |= rx_trial_bad;
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset)                rx_delay_read <= '0;
    else if (step_decode)     rx_delay_read <= rx_delay_rdata;
  end

  always_comb begin
    if (address_bad)                              write_status = STATUS_BAD_ADDRESS;
    else if (value_fault != '0 || rx_value_fault) write_status = STATUS_BAD_VALUE;
    else                                          write_status = STATUS_OK;
  end

  assign write_allowed = access_write && write_status == STATUS_OK;

  // Table sweeps: a write to a table marks it, and a marked table is sent
  // whole through its port. A write during a sweep marks it again, so the
  // last value of every entry always reaches the unit.
  logic       bus_table_read, bus_table_write;
  logic       delay_marked, delay_sweeping, weight_marked, weight_sweeping;
  logic [6:0] delay_index;
  logic [5:0] weight_index;
  logic       delay_read, weight_read, delay_taken, weight_taken, delay_held, weight_held, prefer_weight;
  logic       delay_free, weight_free;

  // The bus reads a table in the check step, so that the word is held in
  // the access step, and writes it in the access step. Both flags are
  // registered a step ahead, which keeps the state decode out of the block
  // RAM address.
  assign delay_free      = !proj_delay_valid && !delay_taken && !delay_held;
  assign weight_free     = !merge_weight_valid && !weight_taken && !weight_held;

  always_comb begin
    delay_read  = 1'b0;
    weight_read = 1'b0;
    if (init_done && !bus_table_read && !bus_table_write) begin
      if (weight_sweeping && weight_free && (prefer_weight || !(delay_sweeping && delay_free)))
        weight_read = 1'b1;
      else if (delay_sweeping && delay_free)
        delay_read = 1'b1;
    end
  end

  always_comb begin
    table_write         = 1'b0;
    table_write_address = table_index_decoded;
    table_write_data    = access_data[15:0];
    if (state == INIT) begin
      table_write         = 1'b1;
      table_write_address = init_index;
      table_write_data    = (init_index >= 8'd128 && init_index[5:3] == init_index[2:0]) ? MERGE_WEIGHT_ONE : 16'h0;
    end else if (bus_table_write) begin
      table_write = 1'b1;
    end
    if (bus_table_read)   table_read_address = table_index_decoded;
    else if (weight_read) table_read_address = {2'b10, weight_index};
    else                  table_read_address = {1'b0, delay_index};
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      delay_marked         <= 1'b1;
      delay_sweeping       <= 1'b0;
      delay_index          <= '0;
      weight_marked        <= 1'b1;
      weight_sweeping      <= 1'b0;
      weight_index         <= '0;
      delay_taken          <= 1'b0;
      weight_taken         <= 1'b0;
      delay_held           <= 1'b0;
      weight_held          <= 1'b0;
      prefer_weight        <= 1'b0;
      proj_delay_valid     <= 1'b0;
      proj_delay_address   <= '0;
      proj_delay_data      <= '0;
      merge_weight_valid   <= 1'b0;
      merge_weight_address <= '0;
      merge_weight_data    <= '0;
    end else begin
      if (proj_delay_valid && proj_delay_ready)     proj_delay_valid   <= 1'b0;
      if (merge_weight_valid && merge_weight_ready) merge_weight_valid <= 1'b0;

      // Start a sweep of each marked table
      if (init_done && delay_marked && !delay_sweeping) begin
        delay_marked   <= 1'b0;
        delay_sweeping <= 1'b1;
        delay_index    <= '0;
      end
      if (init_done && weight_marked && !weight_sweeping) begin
        weight_marked   <= 1'b0;
        weight_sweeping <= 1'b1;
        weight_index    <= '0;
      end

      // Read one entry, present it two cycles later
      delay_taken  <= delay_read;
      weight_taken <= weight_read;
      delay_held   <= delay_taken;
      weight_held  <= weight_taken;
      if (delay_read || weight_read) prefer_weight <= delay_read;
      if (delay_read) begin
        proj_delay_address <= delay_index;
        delay_index        <= delay_index + 1'b1;
        if (delay_index == 7'd127) delay_sweeping <= 1'b0;
      end
      if (weight_read) begin
        merge_weight_address <= weight_index;
        weight_index         <= weight_index + 1'b1;
        if (weight_index == 6'd63) weight_sweeping <= 1'b0;
      end
      if (delay_held) begin
        proj_delay_valid <= 1'b1;
        proj_delay_data  <= table_read_hold[11:0];
      end
      if (weight_held) begin
        merge_weight_valid <= 1'b1;
        merge_weight_data  <= table_read_hold;
      end

      // Mark a table on every write to it
      if (bus_table_write && delay_target)  delay_marked  <= 1'b1;
      if (bus_table_write && !delay_target) weight_marked <= 1'b1;
    end
  end

  // Bus side and scalar registers
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      state           <= INIT;
      init_index      <= '0;
      init_done       <= 1'b0;
      access_write    <= 1'b0;
      access_address  <= '0;
      offset_id       <= ID_NONE;
      page_scalar     <= 1'b0;
      page_weight     <= 1'b0;
      page_delay      <= 1'b0;
      access_data     <= '0;
      access_status   <= STATUS_OK;
      write_target          <= TARGET_NONE;
      bus_table_read        <= 1'b0;
      bus_table_write       <= 1'b0;
      table_index_decoded   <= '0;
      counter_clear_select  <= '0;
      delay_target          <= 1'b0;
      setting_read    <= '0;
      status_read     <= '0;
      counter_read    <= '0;
      eye_image_read  <= '0;
      read_result     <= '0;
      run             <= 1'b0;
      domain_reset    <= '0;
      ping_samples    <= DEFAULT_PING_SAMPLES;
      pulse_cycles    <= DEFAULT_PULSE_CYCLES;
      sector_order    <= DEFAULT_SECTOR_ORDER;
      bin_count       <= DEFAULT_BINS;
      detect_shift    <= DEFAULT_DETECT_SHIFT;
      mac_address     <= DEFAULT_MAC;
      ip_address      <= DEFAULT_IP;
      data_port       <= DEFAULT_DATA_PORT;
      snap_start      <= '0;
      volume_pace     <= DEFAULT_VOLUME_PACE;
      eth_reset_timer <= '0;
    end else begin
      // Release the Ethernet reset by itself, since no command can reach
      // the register file while the Ethernet domains are held
      if (domain_reset[3]) begin
        eth_reset_timer <= eth_reset_timer + 1'b1;
        if (eth_reset_timer == $bits(eth_reset_timer)'(ETH_RESET_CYCLES - 1)) begin
          domain_reset[3] <= 1'b0;
          eth_reset_timer <= '0;
        end
      end

      bus_table_read  <= 1'b0;
      bus_table_write <= 1'b0;

      case (state)
        INIT: begin
          init_index <= init_index + 1'b1;
          if (init_index == 8'd191) begin
            init_done <= 1'b1;
            state     <= IDLE;
          end
        end

        IDLE: begin
          if (reg_valid) begin
            access_write   <= reg_write;
            access_address <= reg_address;
            access_data    <= reg_wdata;
            state          <= IDENTIFY;
          end
        end

        IDENTIFY: begin
          offset_id           <= decode_offset(access_address[7:2]);
          page_scalar         <= on_scalar_page;
          page_weight         <= on_weight_page;
          page_delay          <= on_delay_page;
          table_index_decoded <= table_index;
          bus_table_read      <= !access_write && (on_weight_page || on_delay_page);
          state               <= CHECK;
        end

        DECODE: begin
          setting_read          <= setting_rdata;
          status_read           <= status_rdata;
          eye_image_read        <= eye_image_rdata;
          counter_read          <= (is_counter && !access_write)
                                   ? {counter[counter_index_high][31:16], counter[counter_index_low][15:0]} : 32'h0;
          access_status         <= write_status;
          bus_table_write       <= table_hit && write_allowed;
          for (int i = 0; i < COUNTERS; i++)
            counter_clear_select[i] <= is_counter && access_write && counter_index == 4'(i);
          delay_target          <= is_delay;
          if (write_allowed) write_target <= write_candidate;
          else               write_target <= TARGET_NONE;
          state <= ACCESS;
        end

        ACCESS: begin
          state       <= RESPOND;
          if (rx_trial_request && rx_trial_running) access_status <= STATUS_BUSY;
          if (rx_confirm_request && !(rx_trial_running && rx_confirm_match)) access_status <= STATUS_BAD_VALUE;
          read_result <= table_read_request ? {16'h0, table_read_hold}
                                            : setting_read | status_read | counter_read | rx_delay_read
                                              | eye_image_read;
          case (write_target)
            TARGET_CONTROL: begin
              run             <= access_data[0];
              domain_reset    <= access_data[12:8];
              eth_reset_timer <= '0;
            end
            TARGET_PING_SAMPLES: ping_samples       <= access_data[15:0];
            TARGET_PULSE_CYCLES: pulse_cycles       <= access_data[8:0];
            TARGET_SECTOR_ORDER: sector_order       <= access_data[23:0];
            TARGET_BINS:         bin_count          <= access_data[12:0];
            TARGET_DETECT_SHIFT: detect_shift       <= access_data[5:0];
            TARGET_MAC_HIGH:     mac_address[47:32] <= access_data[15:0];
            TARGET_MAC_LOW:      mac_address[31:0]  <= access_data;
            TARGET_IP_ADDRESS:   ip_address         <= access_data;
            TARGET_DATA_PORT:    data_port          <= access_data[15:0];
            TARGET_SNAP_START:   snap_start         <= access_data[15:0];
            TARGET_VOLUME_PACE:  volume_pace        <= access_data[15:0];
            default:             ;
          endcase
        end

        CHECK: state <= DECODE;

        RESPOND: state <= IDLE;

        default: state <= IDLE;
      endcase
    end
  end

  assign reg_ready  = (state == RESPOND);
  assign reg_status = access_status;

  assign reg_rdata = read_result;

endmodule
