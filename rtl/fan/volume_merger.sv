// Volume merger
module volume_merger
  import sonar_pkg::*;
(
  // Merge weights, pace and figures for the register file, core domain
  input  logic              core_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic              core_reset,
  /* verilator lint_on SYNCASYNCNET */
  input  logic              weight_valid,
  input  logic [5:0]        weight_address,
  input  logic [15:0]       weight_data,
  output logic              weight_ready,
  input  logic [15:0]       volume_pace,
  output logic              abandon_pulse,
  output logic [31:0]       volume_number,

  // Fan writer hand-shake and SDRAM client 3, sdram domain
  input  logic              sdram_clk,
  input  logic              sdram_reset,
  input  logic              buffer_claim,
  input  logic              claim_buffer,
  input  logic              fan_closed,
  input  logic              closed_buffer,
  input  logic [2:0]        closed_sector,
  input  logic [2:0]        closed_position,
  input  logic [15:0]       closed_sweep,
  output logic              req_valid,
  input  logic              req_ready,
  output logic              req_write,
  output logic [23:0]       req_address,
  output logic [8:0]        req_length,
  output logic              wr_valid,
  input  logic              wr_ready,
  output logic [31:0]       wr_data,
  output logic [3:0]        wr_mask,
  input  logic              rd_valid,
  input  logic [31:0]       rd_data,

  // Data payload stream, eth_tx domain
  input  logic              eth_tx_clk,
  input  logic              eth_tx_reset,
  output logic              payload_valid,
  input  logic              payload_ready,
  output logic [31:0]       payload_data,
  output logic              payload_last,
  output logic [15:0]       payload_length
);

  localparam logic [31:0] FAN_MAGIC    = 32'h314E_4146;
  localparam logic [15:0] DATA_MAGIC   = 16'h5344;
  localparam logic [7:0]  TYPE_VOLUME  = 8'd1;
  localparam logic [7:0]  TYPE_HEADER  = 8'd3;
  localparam int          OUT_LOG2     = 9;
  localparam int          OUT_WORDS    = 1 << OUT_LOG2;
  localparam int          HEADER_WORDS = 6;

  // Output FIFO entries
  localparam logic [1:0] KIND_WORD       = 2'd0;
  localparam logic [1:0] KIND_LAST       = 2'd1;
  localparam logic [1:0] KIND_DESCRIPTOR = 2'd2;

  // ------------------------------------------------------------------
  // Crossings
  // ------------------------------------------------------------------

  // Weights, one entry per handshake; bit 22 marks a real entry, so the
  // zero that a reset leaves in the crossing is never written
  logic        weight_busy;
  logic        weight_arrived;
  logic [22:0] weight_entry;
  logic        sdram_reset_at_core;

  // Refuse weights while either side is in reset, because the crossing
  // would drop them
  reset_sync sdram_reset_cross (.clk(core_clk), .reset_in(sdram_reset), .reset_out(sdram_reset_at_core));

  assign weight_ready = !weight_busy && !core_reset && !sdram_reset_at_core;

  bus_sync #(.WIDTH(23)) weight_cross (
    .src_clk(core_clk), .src_reset(core_reset), .src_valid(weight_valid && weight_ready),
    .src_data({1'b1, weight_address, weight_data}), .src_busy(weight_busy),
    .dst_clk(sdram_clk), .dst_reset(sdram_reset), .dst_valid(weight_arrived), .dst_data(weight_entry)
  );

  // Pace, sent over and over so that a reset on either side heals itself
  logic        pace_busy;
  logic        pace_arrived;
  logic [15:0] pace_value;
  logic [15:0] pace;

  bus_sync #(.WIDTH(16)) pace_cross (
    .src_clk(core_clk), .src_reset(core_reset), .src_valid(!pace_busy), .src_data(volume_pace),
    .src_busy(pace_busy),
    .dst_clk(eth_tx_clk), .dst_reset(eth_tx_reset), .dst_valid(pace_arrived), .dst_data(pace_value)
  );

  always_ff @(posedge eth_tx_clk or posedge eth_tx_reset) begin
    if (eth_tx_reset)      pace <= 16'd5000;
    else if (pace_arrived) pace <= pace_value;
  end

  // Volume number of the last volume sent, sent over and over so that a
  // core reset shows it again
  logic        number_busy;
  logic [16:0] number_out;
  logic        number_arrived;
  logic [16:0] number_in;

  bus_sync #(.WIDTH(17)) number_cross (
    .src_clk(sdram_clk), .src_reset(sdram_reset), .src_valid(!number_busy), .src_data(number_out),
    .src_busy(number_busy),
    .dst_clk(core_clk), .dst_reset(core_reset), .dst_valid(number_arrived), .dst_data(number_in)
  );

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset)                         volume_number <= '0;
    else if (number_arrived && number_in[16]) volume_number <= {16'd0, number_in[15:0]};
  end

  // Abandoned volumes, one pulse at a time and at least eight cycles apart
  logic [2:0] abandons_waiting;
  logic [2:0] abandon_spacing;
  logic       abandon_event;
  logic       abandon_toggle;

  always_ff @(posedge sdram_clk or posedge sdram_reset) begin
    if (sdram_reset) begin
      abandons_waiting <= '0;
      abandon_spacing  <= '0;
      abandon_toggle   <= 1'b0;
    end else begin
      if (abandon_spacing != 0) abandon_spacing <= abandon_spacing - 1'b1;
      if (abandons_waiting != 0 && abandon_spacing == 0) begin
        abandon_toggle   <= 1'b1;
        abandon_spacing  <= 3'd7;
        abandons_waiting <= abandons_waiting - 1'b1 + 3'(abandon_event);
      end else begin
        abandon_toggle <= 1'b0;
        if (abandon_event && abandons_waiting != 3'd7) abandons_waiting <= abandons_waiting + 1'b1;
      end
    end
  end

  pulse_sync abandon_cross (
    .src_clk(sdram_clk), .src_reset(sdram_reset), .src_pulse(abandon_toggle),
    .dst_clk(core_clk), .dst_reset(core_reset), .dst_pulse(abandon_pulse)
  );

  // ------------------------------------------------------------------
  // Weight sets: 0 and 1 for the sweep buffers, 2 for the register copy
  // ------------------------------------------------------------------

  logic [15:0] weight_memory [0:255];
  logic        weight_write;
  logic [7:0]  weight_write_address;
  logic [15:0] weight_write_data;
  logic        weight_read;
  logic [7:0]  weight_read_address;
  logic [15:0] weight_read_data;

  always_ff @(posedge sdram_clk) begin
    if (weight_write) weight_memory[weight_write_address] <= weight_write_data;
    if (weight_read)  weight_read_data <= weight_memory[weight_read_address];
  end

  // One port, in turn: a register write, a copy step, a layer load step
  logic        held_write;
  logic [21:0] held_entry;
  logic        copy_busy;
  logic        copy_set;
  logic [5:0]  copy_word;
  logic [1:0]  copy_phase;
  logic [15:0] copy_data;
  logic        copy_request_valid;
  logic        copy_request_set;
  logic        copy_start;
  logic        load_request;
  logic        load_busy;
  logic        load_set;
  logic [2:0]  load_layer;
  logic [3:0]  load_step;
  logic        load_done;
  logic [7:0][15:0] layer_weight;
  logic        port_write, port_copy_read, port_copy_write, port_load;

  always_comb begin
    port_write      = held_write;
    port_copy_read  = !held_write && copy_busy && copy_phase == 2'd0;
    port_copy_write = !held_write && copy_busy && copy_phase == 2'd2;
    port_load       = !held_write && !copy_busy && load_busy && load_step < 4'd8;

    weight_write         = port_write || port_copy_write;
    weight_write_address = port_write ? {2'b10, held_entry[21:16]} : {1'b0, copy_set, copy_word};
    weight_write_data    = port_write ? held_entry[15:0] : copy_data;
    weight_read          = port_copy_read || port_load;
    weight_read_address  = port_copy_read ? {2'b10, copy_word}
                                          : {1'b0, load_set, load_layer, load_step[2:0]};
  end

  logic       load_capture;
  logic [2:0] load_capture_index;

  assign copy_start = !copy_busy && copy_request_valid;

  always_ff @(posedge sdram_clk or posedge sdram_reset) begin
    if (sdram_reset) begin
      held_write         <= 1'b0;
      held_entry         <= '0;
      copy_busy          <= 1'b0;
      copy_set           <= 1'b0;
      copy_word          <= '0;
      copy_phase         <= '0;
      copy_data          <= '0;
      load_busy          <= 1'b0;
      load_step          <= '0;
      load_done          <= 1'b0;
      load_capture       <= 1'b0;
      load_capture_index <= '0;
      layer_weight       <= '0;
    end else begin
      load_done <= 1'b0;

      if (weight_arrived && weight_entry[22]) begin
        held_write <= 1'b1;
        held_entry <= weight_entry[21:0];
      end else if (port_write) begin
        held_write <= 1'b0;
      end

      // Copy the register set into a buffer's set: read, register the block
      // RAM output, then write
      if (copy_start) begin
        copy_busy  <= 1'b1;
        copy_set   <= copy_request_set;
        copy_word  <= '0;
        copy_phase <= '0;
      end else if (port_copy_read) begin
        copy_phase <= 2'd1;
      end else if (copy_busy && copy_phase == 2'd1) begin
        copy_data  <= weight_read_data;
        copy_phase <= 2'd2;
      end else if (port_copy_write) begin
        copy_word  <= copy_word + 1'b1;
        copy_phase <= 2'd0;
        if (copy_word == 6'd63) copy_busy <= 1'b0;
      end

      // Load the eight weights of one layer
      load_capture <= port_load;
      load_capture_index <= load_step[2:0];
      if (load_capture) layer_weight[load_capture_index] <= weight_read_data;
      if (load_request && !load_busy) begin
        load_busy <= 1'b1;
        load_step <= '0;
      end else if (port_load) begin
        load_step <= load_step + 1'b1;
      end else if (load_busy && load_step == 4'd8 && !load_capture) begin
        load_busy <= 1'b0;
        load_done <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Sweep tracking and the job queue
  // ------------------------------------------------------------------

  typedef struct packed {
    logic        valid;
    logic        buffer;
    logic [15:0] sweep;
    logic [2:0]  first_sector;
    logic [2:0]  first_position;
  } job_t;

  job_t        job, queued;
  logic        abort;
  logic        job_take;
  logic        job_end;
  logic        job_abandon;

  // Track the open sweep outside the sdram reset
  // An sdram reset drops the running ping, which may be the last of its
  // sweep, and the first fan of the next sweep must still find the cut sweep
  // to count it. No fan closes during the reset, so these registers hold.
  /* verilator lint_off PROCASSINIT */
  logic        tracking       = 1'b0;
  logic [15:0] track_sweep    = '0;
  logic [2:0]  track_sector   = '0;
  logic [2:0]  track_position = '0;
  /* verilator lint_on PROCASSINIT */
  logic        sweep_cut;
  logic        sweep_same;

  assign sweep_cut  = tracking && closed_sweep != track_sweep;
  assign sweep_same = tracking && closed_sweep == track_sweep;

  always_ff @(posedge sdram_clk) begin
    if (fan_closed) begin
      if (!sweep_same) begin
        track_sweep    <= closed_sweep;
        track_sector   <= closed_sector;
        track_position <= closed_position;
      end
      tracking <= closed_position != 3'd7;
    end
  end

  // Abandon a sweep that a later one interrupts, queue one whose last fan closed
  always_ff @(posedge sdram_clk or posedge sdram_reset) begin
    if (sdram_reset) begin
      queued             <= '0;
      job                <= '0;
      abort              <= 1'b0;
      abandon_event      <= 1'b0;
      copy_request_valid <= 1'b0;
      copy_request_set   <= 1'b0;
    end else begin
      abandon_event <= 1'b0;
      if (copy_start) copy_request_valid <= 1'b0;

      if (job_end) begin
        job   <= '0;
        abort <= 1'b0;
        if (job_abandon) abandon_event <= 1'b1;
      end

      if (job_take) begin
        job    <= queued;
        queued <= '0;
      end

      if (fan_closed) begin
        if (sweep_cut) abandon_event <= 1'b1;
        if (closed_position == 3'd7) begin
          if (queued.valid && !job_take) begin
            abandon_event <= 1'b1;
          end else begin
            queued.valid          <= 1'b1;
            queued.buffer         <= closed_buffer;
            queued.sweep          <= closed_sweep;
            queued.first_sector   <= sweep_same ? track_sector : closed_sector;
            queued.first_position <= sweep_same ? track_position : closed_position;
          end
        end
      end

      // A claimed buffer loses its volume and takes the registered weights
      if (buffer_claim) begin
        copy_request_valid <= 1'b1;
        copy_request_set   <= claim_buffer;
        if (job.valid && job.buffer == claim_buffer && !job_end) abort <= 1'b1;
        if (job_take && queued.buffer == claim_buffer) abort <= 1'b1;
        if (queued.valid && queued.buffer == claim_buffer && !job_take) begin
          queued.valid  <= 1'b0;
          abandon_event <= 1'b1;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Merge
  // ------------------------------------------------------------------

  typedef enum logic [4:0] {
    IDLE,
    HEAD_ASK,
    HEAD_READ,
    HEAD_JUDGE,
    PAIR_START,
    PASS_SETUP,
    PASS_ASK,
    PASS_WAIT,
    LAYER_LOAD,
    LAYER_WAIT,
    MIX_SEEK,
    MIX_SETUP,
    MIX,
    PAIR_DRAIN,
    ROOM_WAIT,
    SEND_HEAD,
    SEND_DATA,
    NEXT_LAYER,
    FAN_ROOM,
    FAN_SEND,
    FINISH,
    PAIR_SENT,
    FAN_SENT
  } state_t;

  state_t      state;
  logic [2:0]  layer;
  logic [2:0]  sector;
  logic [12:0] first_bin;
  logic [12:0] fan_bins;
  logic [8:0]  beams;
  logic [1:0]  pair_count;
  logic [8:0]  pair_words;
  logic [19:0] pair_offset;
  logic        first_pass;
  logic        layer_empty;
  logic [15:0] pass_weight;
  logic [8:0]  mix_word;
  logic [10:0] mix_address;
  logic [8:0]  pass_received;
  logic        pass_at_end;
  logic        pass_near_end;
  logic [8:0]  step;
  logic [2:0]  drain;
  logic [15:0] first_ping;
  logic [15:0] data_flags;
  logic [31:0] volume_table_id;
  logic        headers_bad;
  logic [5:0]  header_index;
  logic        out_ready;
  logic        out_cut;

  // Fan slot (8 x buffer + sector) times 0xC0000 words
  function automatic logic [23:0] fan_offset(input logic buffer, input logic [2:0] fan_sector);
    logic [3:0] index;
    index = {buffer, fan_sector};
    return {index, 20'd0} - {2'd0, index, 18'd0};
  endfunction

  // Pair buffer row of a sector
  // A row is 280 words, written as shifts because synthesis places a
  // product with a constant on a multiplier.
  function automatic logic [11:0] pair_base(input logic [2:0] pair_sector);
    return {1'b0, pair_sector, 8'd0} + {5'd0, pair_sector, 4'd0} + {6'd0, pair_sector, 3'd0};
  endfunction

  if (MAX_BEAMS != 280) begin : row_check
    $error("pair_base assumes rows of 280 words");
  end

  // Next sector with a weight at or after the current one
  logic [7:0] weight_nonzero;
  logic [7:0] ahead;
  logic       pass_found;
  logic [2:0] pass_sector;

  logic       seek_found;
  logic [2:0] seek_sector;

  always_ff @(posedge sdram_clk or posedge sdram_reset) begin
    if (sdram_reset) weight_nonzero <= '0;
    else for (int s = 0; s < 8; s++) weight_nonzero[s] <= layer_weight[s] != 16'd0;
  end

  always_comb begin
    ahead       = weight_nonzero & (8'hFF << sector);
    pass_found  = ahead != 0;
    pass_sector = 3'd0;
    for (int s = 7; s >= 0; s--) if (ahead[s]) pass_sector = 3'(s);
  end

  // Request the header block at once, then a run of chunks for each fan.
  // Neither starts while the output FIFO is held, so an eth_tx reset
  // leaves the next datagram unformed rather than dropped.
  logic head_start;
  logic pass_start;
  logic pass_issued;

  assign head_start = state == IDLE && job.valid && !job_end && out_ready;
  assign pass_start = state == PASS_SETUP && !abort && out_ready;

  // Name the package in the port expression, because Icarus 13 takes a
  // wildcard-imported constant there for an implicit net and reads x
  sdram_reader #(.COUNT_BITS(9)) reader (
    .clk(sdram_clk), .reset(sdram_reset),
    .start(pass_start),
    .start_address(sonar_pkg::FAN_BASE_WORD + fan_offset(job.buffer, sector) + 24'(pair_offset)),
    .start_words(pair_words), .allow(state == PASS_ASK),
    .single(head_start),
    .single_address(sonar_pkg::FAN_HEADER_BASE_WORD + {17'd0, job.buffer, 6'd0}), .single_length(9'd64),
    .issued(pass_issued),
    .req_valid, .req_ready, .req_write, .req_address, .req_length,
    .wr_valid, .wr_ready, .wr_data, .wr_mask
  );

  // Header words: read back with the fields checked as they pass
  logic [31:0] header_memory [0:63];
  logic [5:0]  header_read_address;
  logic [31:0] header_read_data;

  always_ff @(posedge sdram_clk) begin
    if (state == HEAD_READ && rd_valid) header_memory[header_index] <= rd_data;
    header_read_data <= header_memory[header_read_address];
  end

  // Pair buffer, one bin pair of all eight fans
  // Sectors 0 to 6 share a RAM of 2,048 words and sector 7 has its own, so
  // each RAM is one column of blocks with the output register in the
  // blocks, and only a two-way select follows them.
  logic        buffer_write;
  logic        buffer_write_high;
  logic [10:0] buffer_write_address;
  logic [8:0]  buffer_write_word;
  logic [31:0] buffer_write_data;
  logic [31:0] buffer_low_data, buffer_high_data;

  always_ff @(posedge sdram_clk or posedge sdram_reset) begin
    if (sdram_reset) begin
      buffer_write         <= 1'b0;
      buffer_write_high    <= 1'b0;
      buffer_write_address <= '0;
      buffer_write_word    <= '0;
      buffer_write_data    <= '0;
    end else begin
      buffer_write         <= rd_valid && (state == PASS_ASK || state == PASS_WAIT);
      buffer_write_high    <= sector == 3'd7;
      buffer_write_address <= 11'(pair_base(sector) + 12'(pass_received));
      buffer_write_word    <= pass_received;
      buffer_write_data    <= rd_data;
    end
  end

  registered_ram #(.WIDTH(32), .DEPTH_LOG2(11)) pair_buffer_low (
    .write_clk(sdram_clk), .write_enable(buffer_write && !buffer_write_high),
    .write_address(buffer_write_address), .write_data(buffer_write_data),
    .read_clk(sdram_clk), .read_enable(1'b1), .read_address(mix_address), .output_enable(1'b1),
    .read_data(buffer_low_data)
  );

  registered_ram #(.WIDTH(32), .DEPTH_LOG2(9)) pair_buffer_high (
    .write_clk(sdram_clk), .write_enable(buffer_write && buffer_write_high),
    .write_address(buffer_write_word), .write_data(buffer_write_data),
    .read_clk(sdram_clk), .read_enable(1'b1), .read_address(mix_word), .output_enable(1'b1),
    .read_data(buffer_high_data)
  );

  // Accumulator: two 35-bit sums per word, bin k then bin k + 1 of every beam
  logic [69:0] accumulator [0:MAX_BEAMS-1];
  logic        sum_write;
  logic [8:0]  sum_write_address;
  logic [69:0] sum_write_data;
  logic [8:0]  sum_read_address;
  logic [69:0] sum_read_data;

  always_ff @(posedge sdram_clk) begin
    if (sum_write) accumulator[sum_write_address] <= sum_write_data;
    sum_read_data <= accumulator[sum_read_address];
  end

  // Multiply and add, seven stages behind the pair buffer read; the sum
  // read back is held a cycle because the block RAM output is slow
  logic        mix_valid, pair_valid, data_valid, product_valid, held_valid, add_valid;
  logic [8:0]  mix_index, pair_index, data_index, product_index, held_index, add_index;
  logic        mix_first, pair_first, data_first, product_first, held_first;
  logic [2:0]  mix_sector;
  logic        pair_high;
  logic [31:0] data_word;

  // Give each multiplier its own weight register, so that both can be
  // placed beside their multipliers. The copies are equal, so they are
  // kept, or synthesis merges them into one register with two loads
  (* keep *) logic [15:0] data_weight_low;
  (* keep *) logic [15:0] data_weight_high;

  (* keep *)
  always_ff @(posedge sdram_clk or posedge sdram_reset) begin
    if (sdram_reset) begin
      data_weight_low  <= '0;
      data_weight_high <= '0;
    end else begin
      data_weight_low  <= pass_weight;
      data_weight_high <= pass_weight;
    end
  end
  logic [31:0] product_low, product_high, held_low, held_high;
  logic [69:0] held_sum;
  logic [34:0] sum_low, sum_high;

  assign sum_write         = add_valid;
  assign sum_write_address = add_index;
  assign sum_write_data    = {sum_high, sum_low};

  always_ff @(posedge sdram_clk or posedge sdram_reset) begin
    if (sdram_reset) begin
      mix_valid     <= 1'b0;
      mix_index     <= '0;
      mix_first     <= 1'b0;
      mix_sector    <= '0;
      pair_valid    <= 1'b0;
      pair_index    <= '0;
      pair_first    <= 1'b0;
      pair_high     <= 1'b0;
      pass_weight   <= '0;
      data_valid    <= 1'b0;
      data_index    <= '0;
      data_first    <= 1'b0;
      data_word     <= '0;
      product_valid <= 1'b0;
      product_index <= '0;
      product_first <= 1'b0;
      product_low   <= '0;
      product_high  <= '0;
      held_valid    <= 1'b0;
      held_index    <= '0;
      held_first    <= 1'b0;
      held_low      <= '0;
      held_high     <= '0;
      held_sum      <= '0;
      add_valid     <= 1'b0;
      add_index     <= '0;
      sum_low       <= '0;
      sum_high      <= '0;
    end else begin
      mix_valid  <= state == MIX;
      mix_index  <= mix_word;
      mix_first  <= first_pass;
      mix_sector <= sector;

      pair_valid  <= mix_valid;
      pair_index  <= mix_index;
      pair_first  <= mix_first;
      pair_high   <= mix_sector == 3'd7;
      pass_weight <= layer_weight[mix_sector];

      data_valid <= pair_valid;
      data_index <= pair_index;
      data_first <= pair_first;
      data_word  <= pair_high ? buffer_high_data : buffer_low_data;

      product_valid <= data_valid;
      product_index <= data_index;
      product_first <= data_first;
      product_low   <= data_weight_low * data_word[15:0];
      product_high  <= data_weight_high * data_word[31:16];

      held_valid <= product_valid;
      held_index <= product_index;
      held_first <= product_first;
      held_low   <= product_low;
      held_high  <= product_high;
      held_sum   <= sum_read_data;

      add_valid <= held_valid;
      add_index <= held_index;
      sum_low   <= (held_first ? 35'd0 : held_sum[34:0]) + 35'(held_low);
      sum_high  <= (held_first ? 35'd0 : held_sum[69:35]) + 35'(held_high);
    end
  end

  // Datagram words: issued here, memories read, converted, then pushed
  logic        issue_valid;
  logic [1:0]  issue_kind;
  logic [1:0]  issue_source;
  logic [31:0] issue_constant;
  logic [2:0]  issue_field;
  logic        stage_valid, late_valid;
  logic [1:0]  stage_kind, late_kind;
  logic [1:0]  stage_source, late_source;
  logic [31:0] stage_constant, late_constant;
  logic [2:0]  stage_field, late_field;
  logic [69:0] late_sum;
  logic [31:0] late_header;
  logic        push_valid;
  logic [33:0] push_entry;
  logic        room_pair, room_fan;
  logic [OUT_LOG2:0] level_held;

  // Room in the output FIFO from its level, which is two registers behind
  // the pointer crossing; the states wait six cycles after a push and keep
  // eight entries spare
  always_ff @(posedge sdram_clk or posedge sdram_reset) begin
    if (sdram_reset) begin
      room_pair  <= 1'b0;
      room_fan   <= 1'b0;
    end else begin
      room_pair  <= int'(level_held) + 1 + HEADER_WORDS + int'(pair_words) <= OUT_WORDS - 8;
      room_fan   <= int'(level_held) + 1 + HEADER_WORDS + 8 <= OUT_WORDS - 8;
    end
  end

  localparam logic [1:0] SOURCE_CONSTANT = 2'd0;
  localparam logic [1:0] SOURCE_SUM      = 2'd1;
  localparam logic [1:0] SOURCE_HEADER   = 2'd2;
  localparam logic [1:0] SOURCE_ZERO     = 2'd3;

  function automatic logic [15:0] layer_value(input logic [34:0] sum);
    logic [20:0] scaled;
    scaled = 21'((36'(sum) + 36'h4000) >> 15);
    return (scaled > 21'hFFFF) ? 16'hFFFF : scaled[15:0];
  endfunction

  // Fan header words in network order
  function automatic logic [31:0] header_network(input logic [31:0] value, input logic [2:0] field);
    unique case (field)
      3'd3:    return {value[7:0], value[15:8], value[31:16]};
      3'd4:    return {value[15:0], value[31:16]};
      3'd5:    return {value[15:0], value[31:16]};
      default: return value;
    endcase
  endfunction

  always_ff @(posedge sdram_clk or posedge sdram_reset) begin
    if (sdram_reset) begin
      stage_valid    <= 1'b0;
      stage_kind     <= '0;
      stage_source   <= '0;
      stage_constant <= '0;
      stage_field    <= '0;
      late_valid     <= 1'b0;
      late_kind      <= '0;
      late_source    <= '0;
      late_constant  <= '0;
      late_field     <= '0;
      late_sum       <= '0;
      late_header    <= '0;
      push_valid     <= 1'b0;
      push_entry     <= '0;
    end else begin
      stage_valid    <= issue_valid;
      stage_kind     <= issue_kind;
      stage_source   <= issue_source;
      stage_constant <= issue_constant;
      stage_field    <= issue_field;

      late_valid    <= stage_valid;
      late_kind     <= stage_kind;
      late_source   <= stage_source;
      late_constant <= stage_constant;
      late_field    <= stage_field;
      late_sum      <= sum_read_data;
      late_header   <= header_read_data;

      push_valid <= late_valid;
      unique case (late_source)
        SOURCE_SUM:    push_entry <= {late_kind, layer_value(late_sum[34:0]), layer_value(late_sum[69:35])};
        SOURCE_HEADER: push_entry <= {late_kind, header_network(late_header, late_field)};
        SOURCE_ZERO:   push_entry <= {late_kind, 32'd0};
        default:       push_entry <= {late_kind, late_constant};
      endcase
    end
  end

  // Data header words of the datagram being issued
  logic        fan_datagram;
  logic [31:0] header_word;
  logic [15:0] datagram_bytes;

  assign datagram_bytes = fan_datagram ? 16'd56 : 16'(24 + 4 * int'(pair_words));

  always_comb begin
    unique case (step[2:0])
      3'd1:    header_word = {DATA_MAGIC, fan_datagram ? TYPE_HEADER : TYPE_VOLUME,
                              fan_datagram ? 8'd0 : {5'd0, layer}};
      3'd2:    header_word = {16'd0, job.sweep};
      3'd3:    header_word = {16'd0, first_ping};
      3'd4:    header_word = fan_datagram ? 32'd0 : {3'd0, first_bin, 14'd0, pair_count};
      3'd5:    header_word = {7'd0, beams, data_flags | ((fan_datagram && sector == 3'd7) ? 16'd4 : 16'd0)};
      default: header_word = volume_table_id;
    endcase
  end

  always_comb begin
    issue_valid         = 1'b0;
    issue_kind          = KIND_WORD;
    issue_source        = SOURCE_CONSTANT;
    issue_constant      = header_word;
    issue_field         = step[2:0];
    sum_read_address    = data_index;
    header_read_address = {sector, step[2:0]};
    fan_datagram        = state == FAN_ROOM || state == FAN_SEND;
    unique case (state)
      SEND_HEAD, FAN_SEND: begin
        issue_valid = !(state == FAN_SEND && step >= 9'd15);
        if (step == 9'd0) begin
          issue_kind     = KIND_DESCRIPTOR;
          issue_constant = {16'd0, datagram_bytes};
        end else if (step >= 9'd7) begin
          issue_source        = SOURCE_HEADER;
          issue_field         = 3'(step - 9'd7);
          header_read_address = {sector, 3'(step - 9'd7)};
          if (step == 9'd14) issue_kind = KIND_LAST;
        end
      end
      SEND_DATA: begin
        issue_valid      = 1'b1;
        issue_source     = layer_empty ? SOURCE_ZERO : SOURCE_SUM;
        sum_read_address = step;
        if (step == pair_words - 1'b1) issue_kind = KIND_LAST;
      end
      default: ;
    endcase
  end

  // Merge control
  logic        header_field_bad;
  logic [31:0] header_field;

  assign header_field = rd_data;

  always_comb begin
    header_field_bad = 1'b0;
    unique case (header_index[2:0])
      3'd0: header_field_bad = header_field != FAN_MAGIC;
      3'd2: header_field_bad = header_field[15:0] != job.sweep;
      3'd3: header_field_bad = header_index[5:3] != 3'd0 && header_field[24:16] != beams;
      3'd4: header_field_bad = !header_field[16]
                               || (header_index[5:3] != 3'd0 && header_field[12:0] != fan_bins);
      default: ;
    endcase
  end

  always_ff @(posedge sdram_clk or posedge sdram_reset) begin
    if (sdram_reset) begin
      state           <= IDLE;
      layer           <= '0;
      sector          <= '0;
      first_bin       <= '0;
      fan_bins        <= '0;
      beams           <= '0;
      pair_count      <= '0;
      pair_words      <= '0;
      pair_offset     <= '0;
      first_pass      <= 1'b0;
      layer_empty     <= 1'b0;
      mix_word        <= '0;
      mix_address     <= '0;
      pass_received   <= '0;
      pass_at_end     <= 1'b1;
      pass_near_end   <= 1'b0;
      step            <= '0;
      drain           <= '0;
      first_ping      <= '0;
      data_flags      <= '0;
      volume_table_id <= '0;
      headers_bad     <= 1'b0;
      header_index    <= '0;
      load_request    <= 1'b0;
      load_set        <= 1'b0;
      load_layer      <= '0;
      job_take        <= 1'b0;
      job_end         <= 1'b0;
      job_abandon     <= 1'b0;
      number_out      <= '0;
      seek_found      <= 1'b0;
      seek_sector     <= '0;
    end else begin
      job_take     <= 1'b0;
      job_end      <= 1'b0;
      job_abandon  <= 1'b0;
      load_request <= 1'b0;
      if (drain != 0) drain <= drain - 1'b1;

      // Compare the received count a word ahead. The read data valid arrives
      // from the arbiter at a high fan-out, so it only selects between the
      // two flags and never passes through the adder and compare.
      if ((state == PASS_ASK || state == PASS_WAIT) && rd_valid) begin
        pass_at_end   <= pass_near_end;
        pass_near_end <= pass_received + 9'd2 == pair_words;
      end

      unique case (state)
        IDLE: begin
          if (queued.valid && !job.valid && !job_take && !job_end) job_take <= 1'b1;
          if (head_start) begin
            header_index <= '0;
            headers_bad  <= 1'b0;
            data_flags   <= '0;
            state        <= HEAD_ASK;
          end
        end

        HEAD_ASK: if (req_ready) state <= HEAD_READ;

        // Every sector needs a valid fan of this sweep with the same shape
        HEAD_READ: begin
          if (rd_valid) begin
            header_index <= header_index + 1'b1;
            if (header_field_bad) headers_bad <= 1'b1;
            if (header_index == 6'd3) beams <= rd_data[24:16];
            if (header_index == 6'd4) fan_bins <= rd_data[12:0];
            if (header_index[2:0] == 3'd4) data_flags <= data_flags | {14'd0, rd_data[18:17]};
            if (header_index[5:3] == job.first_sector && header_index[2:0] == 3'd1)
              first_ping <= rd_data[15:0] - {13'd0, job.first_position};
            if (header_index == 6'd6) volume_table_id <= rd_data;
            if (header_index == 6'd63) state <= HEAD_JUDGE;
          end
        end

        HEAD_JUDGE: begin
          if (headers_bad || abort || beams == 0 || fan_bins == 0) begin
            job_end     <= 1'b1;
            job_abandon <= 1'b1;
            state       <= IDLE;
          end else begin
            first_bin   <= '0;
            pair_offset <= '0;
            state       <= PAIR_START;
          end
        end

        PAIR_START: begin
          layer       <= '0;
          sector      <= '0;
          pair_count  <= (fan_bins - first_bin >= 13'd2) ? 2'd2 : 2'd1;
          pair_words  <= (fan_bins - first_bin >= 13'd2) ? beams : {1'b0, beams[8:1]};
          state       <= PASS_SETUP;
        end

        // Read the pair's words of each fan once into the pair buffer
        PASS_SETUP: begin
          if (abort) begin
            job_end     <= 1'b1;
            job_abandon <= 1'b1;
            state       <= IDLE;
          end else if (out_ready) begin
            pass_received <= '0;
            pass_at_end   <= pair_words == 9'd0;
            pass_near_end <= pair_words == 9'd1;
            state         <= PASS_ASK;
          end
        end

        PASS_ASK: begin
          if (rd_valid) pass_received <= pass_received + 1'b1;
          if (pass_issued) state <= PASS_WAIT;
        end

        PASS_WAIT: begin
          if (rd_valid) pass_received <= pass_received + 1'b1;
          if (rd_valid ? pass_near_end : pass_at_end) begin
            sector      <= sector + 1'b1;
            if (sector == 3'd7) state <= LAYER_LOAD;
            else                state <= PASS_SETUP;
          end
        end

        LAYER_LOAD: begin
          load_request <= 1'b1;
          load_set     <= job.buffer;
          load_layer   <= layer;
          state        <= LAYER_WAIT;
        end

        LAYER_WAIT: begin
          if (load_done) begin
            sector     <= '0;
            first_pass <= 1'b1;
            state      <= MIX_SEEK;
          end
        end

        // One mix pass per sector with a weight in this layer, then the datagram
        MIX_SEEK: begin
          seek_found  <= pass_found;
          seek_sector <= pass_sector;
          state       <= MIX_SETUP;
        end

        // Start a pass once the sums of the previous one are written, which
        // matters only for fans of a few beams
        MIX_SETUP: begin
          if (!seek_found) begin
            layer_empty <= first_pass;
            drain       <= 3'd7;
            state       <= PAIR_DRAIN;
          end else if (drain == 0) begin
            sector      <= seek_sector;
            mix_word    <= '0;
            mix_address <= 11'(pair_base(seek_sector));
            state       <= MIX;
          end
        end

        MIX: begin
          mix_word    <= mix_word + 1'b1;
          mix_address <= mix_address + 1'b1;
          if (mix_word == pair_words - 1'b1) begin
            first_pass  <= 1'b0;
            layer_empty <= 1'b0;
            sector      <= sector + 1'b1;
            drain       <= 3'd4;
            if (sector == 3'd7) begin
              drain <= 3'd7;
              state <= PAIR_DRAIN;
            end else begin
              state <= MIX_SEEK;
            end
          end
        end

        PAIR_DRAIN: begin
          if (drain == 0) state <= ROOM_WAIT;
        end

        ROOM_WAIT: begin
          if (abort) begin
            job_end     <= 1'b1;
            job_abandon <= 1'b1;
            state       <= IDLE;
          end else if (room_pair && drain == 0 && out_ready) begin
            step  <= '0;
            state <= SEND_HEAD;
          end
        end

        SEND_HEAD: begin
          step <= step + 1'b1;
          if (step == 9'd6) begin
            step  <= '0;
            state <= SEND_DATA;
          end
        end

        SEND_DATA: begin
          step <= step + 1'b1;
          if (step == pair_words - 1'b1) begin
            drain <= 3'd7;
            state <= PAIR_SENT;
          end
        end

        // Form a datagram again from its start when a hold cut it
        PAIR_SENT: begin
          if (drain == 0) begin
            if (out_cut) state <= ROOM_WAIT;
            else         state <= NEXT_LAYER;
          end
        end

        // Eight layers of a pair, then the next pair
        NEXT_LAYER: begin
          layer <= layer + 1'b1;
          if (layer != 3'd7) begin
            state <= LAYER_LOAD;
          end else if (first_bin + 13'd2 >= fan_bins) begin
            sector <= '0;
            state  <= FAN_ROOM;
          end else begin
            first_bin   <= first_bin + 13'd2;
            pair_offset <= pair_offset + 20'(beams);
            state       <= PAIR_START;
          end
        end

        // Eight fan header datagrams, the last one flagged
        FAN_ROOM: begin
          if (abort) begin
            job_end     <= 1'b1;
            job_abandon <= 1'b1;
            state       <= IDLE;
          end else if (room_fan && drain == 0 && out_ready) begin
            step  <= '0;
            state <= FAN_SEND;
          end
        end

        FAN_SEND: begin
          step <= step + 1'b1;
          if (step == 9'd15) begin
            drain <= 3'd7;
            state <= FAN_SENT;
          end
        end

        FAN_SENT: begin
          if (drain == 0 && out_cut) begin
            state <= FAN_ROOM;
          end else if (drain == 0) begin
            sector <= sector + 1'b1;
            if (sector == 3'd7) state <= FINISH;
            else                state <= FAN_ROOM;
          end
        end

        FINISH: begin
          number_out  <= {1'b1, job.sweep};
          job_end     <= 1'b1;
          state       <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // ------------------------------------------------------------------
  // Output FIFO and the payload stream
  // ------------------------------------------------------------------

  payload_fifo #(.PACED(1'b1), .DEPTH_LOG2(OUT_LOG2)) output_fifo (
    .push_clk(sdram_clk), .push_reset(sdram_reset), .push_valid, .push_entry,
    .push_ready(out_ready), .push_level(level_held), .push_cut(out_cut),
    .out_clk(eth_tx_clk), .out_reset(eth_tx_reset), .pace,
    .payload_valid, .payload_ready, .payload_data, .payload_last, .payload_length
  );

endmodule
