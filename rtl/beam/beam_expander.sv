// Sweep control and delay expander
module beam_expander
  import sonar_pkg::*;
  import beam_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,

  // Ping starts and half-sample progress
  input  logic                            ping_valid,
  input  ping_desc_t                      ping_desc,
  input  logic [15:0]                     ping_sample,
  input  logic                            ping_error,
  input  logic                            half_ready_valid,
  input  logic [15:0]                     half_ready_sample,
  input  logic                            link_error_pulse,
  input  logic                            link_lost,

  // Spare bank state from the stream control
  input  logic                            spare_loaded,
  input  logic [8:0]                      spare_beams,
  input  logic [1:0]                      spare_slot,
  input  logic [31:0]                     spare_table_id,
  input  logic                            batch_push,
  input  logic [15:0]                     batch_records,
  input  logic                            flush,
  output logic                            running_bank,
  output logic                            boundary_swap,
  output logic                            boundary_drop,
  output logic                            ping_forming,

  // Initial apertures into the spare bank
  input  logic                            aperture_load_valid,
  input  logic [8:0]                      aperture_load_beam,
  input  logic [5:0]                      aperture_load_value,

  // Segment records
  input  logic                            record_valid,
  input  logic [RECORD_BITS-1:0]          record,
  output logic                            record_ready,

  // Engine chain
  output control_t                        control,
  input  logic signed [BEAM_SUM_BITS-1:0] chain_sum_i,
  input  logic signed [BEAM_SUM_BITS-1:0] chain_sum_q,
  input  logic [3:0]                      fault_by_serial,

  // Beam stream
  output logic                            beam_valid,
  output logic [8:0]                      beam_index,
  output logic [15:0]                     beam_sample,
  output logic signed [BEAM_SUM_BITS-1:0] beam_i,
  output logic signed [BEAM_SUM_BITS-1:0] beam_q,
  output logic                            beam_ping_start,
  output logic                            beam_ping_end,
  output ping_desc_t                      beam_desc,
  output ping_flags_t                     beam_flags,
  output logic [8:0]                      beam_count,
  output logic [31:0]                     beam_table_id,
  output logic [1:0]                      beam_slot,

  // Events for the counters
  output logic                            underflow_event,
  output logic                            not_loaded_event,
  output logic                            sweep_overrun,
  output logic                            vector_overwrite
);

  // Register the inputs from other units. The ping start is registered
  // twice, once for the sweep decision and once to load the ping being
  // received, since the two have about a hundred loads between them. The
  // copies are equal, so they are kept, or synthesis merges them.
  (* keep *) logic ping_valid_q;
  (* keep *) logic ping_take;
  logic        half_ready_q, link_error_q, link_lost_q;

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) ping_valid_q <= 1'b0;
    else       ping_valid_q <= ping_valid && !ping_error;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) ping_take <= 1'b0;
    else       ping_take <= ping_valid && !ping_error;
  end

  ping_desc_t  ping_desc_q;
  logic [15:0] ping_sample_q, half_sample_q;

  // Kept, so that synthesis does not merge half_ready_q with its copy
  // half_ready_select below
  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      half_ready_q <= 1'b0;
      link_error_q <= 1'b0;
      link_lost_q  <= 1'b0;
    end else begin
      half_ready_q <= half_ready_valid;
      link_error_q <= link_error_pulse;
      link_lost_q  <= link_lost;
    end
  end

  always_ff @(posedge clk) begin
    ping_desc_q   <= ping_desc;
    ping_sample_q <= ping_sample;
    half_sample_q <= half_ready_sample;
  end

  // Sweep requests, one queued behind the sweep being issued
  typedef struct packed {
    logic        null_ping;      // dropped ping: start and end markers only
    logic        end_only;       // end marker of a ping cut short
    logic        first;
    logic        last;
    logic [1:0]  serial;
    logic        bank;
    logic [8:0]  beams;
    logic [15:0] sample;
    logic [15:0] end_sample;
    logic [4:0]  sample_low;
  } sweep_t;

  sweep_t      request;
  logic        request_valid;
  logic        issue_take;

  // Ping being received and ping being formed
  logic        pending_valid;
  ping_desc_t  pending_desc;
  logic [15:0] pending_start;
  logic        pending_link_error;
  logic        pending_link_lost;
  logic        running_active;
  logic [15:0] running_start;
  logic [15:0] running_sample;
  logic [15:0] running_end;
  logic [8:0]  running_beams;
  logic [1:0]  serial;

  // Pings overtaken before their first sweep, as when a link loss stops the
  // half-sample stream, wait to be closed with start and end markers and
  // no beams. Their records follow the running ping's, so two can wait
  // beside the running ping and the next one in the four records.
  logic [1:0]  record_serial;
  logic [1:0]  closes_due;
  logic        ping_overtaken, close_taken;

  logic        boundary;
  logic [15:0] cut_length;
  ping_desc_t  info_desc      [0:3];
  logic [31:0] info_table_id  [0:3];
  logic [1:0]  info_slot      [0:3];
  logic [8:0]  info_beams     [0:3];
  ping_flags_t info_flags     [0:3];

  // Precompute the sweep decision beside the input registers. Each value
  // is formed from the raw input and the next value of the register that
  // it is measured from, so it matches what the decision cycle would see
  logic [15:0] ping_origin_q, ping_origin_less_q;
  logic [15:0] pending_origin, pending_origin_less;
  logic [15:0] running_origin, running_origin_less;
  logic        start_match_q;
  logic [15:0] running_sample_next_q;
  logic [15:0] cut_length_q;

  // Form each value against both origins and pick one at the register, so
  // that the swap select meets no carry chain. The select has its own
  // copies of the boundary terms, since the boundary itself has over a
  // hundred loads.
  (* keep *) logic start_match_select, half_ready_select, pending_valid_select;
  logic        swap_select;
  logic [15:0] sample_from_pending, sample_from_running;
  logic [15:0] sample_next_from_pending, sample_next_from_running;
  logic [15:0] cut_from_pending, cut_from_running;

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      start_match_select   <= 1'b0;
      half_ready_select    <= 1'b0;
      pending_valid_select <= 1'b0;
    end else begin
      start_match_select <= ping_valid_q ? half_ready_sample == ping_origin_q
                                         : half_ready_sample == pending_origin;
      half_ready_select  <= half_ready_valid;
      if (boundary)          pending_valid_select <= 1'b0;
      else if (ping_valid_q) pending_valid_select <= 1'b1;
    end
  end

  assign swap_select = half_ready_select && pending_valid_select && start_match_select && spare_loaded;

  assign sample_from_pending      = half_ready_sample - pending_origin;
  assign sample_from_running      = half_ready_sample - running_origin;
  assign sample_next_from_pending = half_ready_sample - pending_origin_less;
  assign sample_next_from_running = half_ready_sample - running_origin_less;
  assign cut_from_pending         = ping_sample - pending_start;
  assign cut_from_running         = ping_sample - running_start;

  always_ff @(posedge clk) begin
    ping_origin_q         <= ping_sample + 16'd4;
    ping_origin_less_q    <= ping_sample + 16'd3;
    start_match_q         <= ping_valid_q ? half_ready_sample == ping_origin_q
                                          : half_ready_sample == pending_origin;
    running_sample        <= swap_select ? sample_from_pending : sample_from_running;
    running_sample_next_q <= swap_select ? sample_next_from_pending : sample_next_from_running;
    cut_length_q          <= swap_select ? cut_from_pending : cut_from_running;
  end

  assign boundary   = half_ready_q && pending_valid && start_match_q;

  // Copy the running flag for the stream control, which can be placed far
  // from the sweep decision that loads the flag itself
  (* keep *) logic forming_copy;

  always_ff @(posedge clk) forming_copy <= running_active;

  assign ping_forming = forming_copy;
  assign cut_length = cut_length_q;

  // Load the ping being received
  always_ff @(posedge clk) begin
    if (ping_take) begin
      pending_desc        <= ping_desc_q;
      pending_start       <= ping_sample_q;
      pending_origin      <= ping_origin_q;
      pending_origin_less <= ping_origin_less_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid      <= 1'b0;
      pending_link_error <= 1'b0;
      pending_link_lost  <= 1'b0;
      running_active     <= 1'b0;
      running_bank       <= 1'b0;
      running_beams      <= 9'd256;
      serial             <= '0;
      request_valid      <= 1'b0;
      boundary_swap      <= 1'b0;
      boundary_drop      <= 1'b0;
      not_loaded_event   <= 1'b0;
      sweep_overrun      <= 1'b0;
    end else begin
      boundary_swap    <= 1'b0;
      boundary_drop    <= 1'b0;
      not_loaded_event <= 1'b0;
      sweep_overrun    <= 1'b0;
      if (issue_take) request_valid <= 1'b0;

      // Accept a ping start and cut the running ping short at it
      if (ping_valid_q) begin
        pending_valid      <= 1'b1;
        pending_link_error <= 1'b0;
        pending_link_lost  <= link_lost_q;
        if (running_active && cut_length < running_end) running_end <= cut_length;
      end else begin
        if (link_error_q) pending_link_error <= 1'b1;
        if (link_lost_q)  pending_link_lost  <= 1'b1;
      end

      // Decide the sweep for this down-converter output
      if (half_ready_q) begin
        if (request_valid && !issue_take) sweep_overrun <= 1'b1;
        request.sample_low <= 5'(half_sample_q - 16'd4);
        request.null_ping  <= 1'b0;
        request.end_only   <= 1'b0;
        request.first      <= 1'b0;
        request.last       <= 1'b0;
        request.serial     <= serial;
        request.bank       <= running_bank;
        request.beams      <= running_beams;
        request.sample     <= running_sample;
        request.end_sample <= running_end;
        if (boundary) begin
          pending_valid <= 1'b0;
          serial        <= record_serial;
          request_valid <= 1'b1;
          request.serial <= record_serial;
          if (spare_loaded) begin
            boundary_swap      <= 1'b1;
            running_active     <= pending_desc.samples > 16'd1;
            running_start      <= pending_start;
            running_origin      <= pending_origin;
            running_origin_less <= pending_origin_less;
            running_end        <= pending_desc.samples;
            running_bank       <= ~running_bank;
            running_beams      <= spare_beams;
            request.first      <= 1'b1;
            request.last       <= pending_desc.samples <= 16'd1;
            request.bank       <= ~running_bank;
            request.beams      <= spare_beams;
            request.sample     <= 16'd0;
            request.end_sample <= pending_desc.samples;
          end else begin
            boundary_drop    <= 1'b1;
            not_loaded_event <= 1'b1;
            running_active   <= 1'b0;
            request.null_ping <= 1'b1;
          end
        end else if (running_active) begin
          request_valid  <= 1'b1;
          request.sample <= running_sample;
          if (running_sample < running_end) begin
            request.last <= running_sample_next_q >= running_end;
            if (running_sample_next_q >= running_end) running_active <= 1'b0;
          end else begin
            request.end_only <= 1'b1;
            running_active   <= 1'b0;
          end
        end else if (close_taken) begin
          // Close the oldest overtaken ping once the running ping has ended.
          // No bank swaps and the stream is not flushed, because the ping
          // that overtook it needs both.
          serial            <= serial + 2'd1;
          request_valid     <= 1'b1;
          request.serial    <= serial + 2'd1;
          request.null_ping <= 1'b1;
        end
      end
    end
  end

  // Count the overtaken pings. A third one finds no free record and is
  // given up, and a boundary gives up any still waiting, since it takes the
  // record after them.
  assign ping_overtaken = ping_take && pending_valid && closes_due != 2'd2;
  assign close_taken    = half_ready_q && !boundary && !running_active && closes_due != 2'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      record_serial <= 2'd1;
      closes_due    <= '0;
    end else if (half_ready_q && boundary) begin
      record_serial <= record_serial + 2'd1;
      closes_due    <= '0;
    end else begin
      if (ping_overtaken) record_serial <= record_serial + 2'd1;
      closes_due <= closes_due + 2'(ping_overtaken) - 2'(close_taken);
    end
  end

  // Record what the output needs of each ping, at its boundary or when the
  // next ping start overtakes it. The overtake is decided a cycle early from
  // the next state of its terms, so that the write takes one LUT from
  // flip-flops, and the flags, which sit apart from the other records, take
  // a write of their own from a kept copy.
  logic       pending_valid_next;
  logic [1:0] closes_due_next;
  logic       overtaken_next;

  assign pending_valid_next = !boundary && (ping_valid_q || pending_valid);
  assign closes_due_next    = (half_ready_q && boundary) ? 2'd0
                            : closes_due + 2'(ping_overtaken) - 2'(close_taken);
  assign overtaken_next     = ping_valid && !ping_error && pending_valid_next && closes_due_next != 2'd2;

  (* keep *) logic info_overtaken, info_overtaken_flags;
  logic            info_write, info_write_flags;

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      info_overtaken       <= 1'b0;
      info_overtaken_flags <= 1'b0;
    end else begin
      info_overtaken       <= overtaken_next;
      info_overtaken_flags <= overtaken_next;
    end
  end

  assign info_write       = boundary || info_overtaken;
  assign info_write_flags = boundary || info_overtaken_flags;

`ifndef SYNTHESIS
  // Check the early decision against the terms it stands for
  always_ff @(posedge clk)
    if (info_overtaken != ping_overtaken || info_overtaken_flags != ping_overtaken)
      $fatal(1, "beam_expander: overtake decided early differs from its terms");
`endif

  always_ff @(posedge clk) begin
    if (info_write) begin
      info_desc[record_serial]     <= pending_desc;
      info_table_id[record_serial] <= spare_table_id;
      info_slot[record_serial]     <= spare_slot;
      info_beams[record_serial]    <= spare_loaded && !info_overtaken ? spare_beams : 9'd0;
    end
  end

  // Flags collect from several places, so each is set on its own
  logic [3:0] flag_underflow_set;

  // Work on a copy of each entry, because Icarus cannot write a field of an
  // array element
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 4; entry++) begin
      ping_flags_t flags;
      flags = info_flags[entry];
      if (info_write_flags && 2'(entry) == record_serial) begin
        flags.link_error = pending_link_error || link_error_q;
        flags.link_lost  = pending_link_lost || link_lost_q;
        flags.not_loaded = !spare_loaded && !info_overtaken_flags;
        flags.underflow  = 1'b0;
      end else begin
        if (flag_underflow_set[entry] || fault_by_serial[entry]) flags.underflow = 1'b1;
        if (2'(entry) == serial && running_active) begin
          if (link_error_q && !pending_valid) flags.link_error = 1'b1;
          if (link_lost_q)                    flags.link_lost  = 1'b1;
        end
      end
      if (reset) info_flags[entry] <= '0;
      else       info_flags[entry] <= flags;
    end
  end

  // Vector RAM: two buffers of one entry per beam, cleared as they are used
  localparam int VECTOR_BITS = 1 + APERTURE_BITS + STAVES;

  // Each buffer and each aperture bank is its own RAM with one read and one
  // write port. The sweep clears only the buffer it reads and the popper
  // fills only the other one, and write-back and loader never meet in one
  // aperture bank. The lookup read in phase 0 therefore never meets a write
  // of its word, so a read during a write is left undefined to keep the
  // bypass multiplexers off the block RAM outputs, and tb_beam_path counts
  // any such meeting
  logic [9:0]             vector_address_a, vector_address_b;
  logic                   vector_write_a, vector_write_b;
  logic [VECTOR_BITS-1:0] vector_data_b, vector_read;
  logic [VECTOR_BITS-1:0] vector_even_q, vector_odd_q;
  logic                   vector_collision;
  logic [9:0]             aperture_address_a, aperture_address_b;
  logic                   aperture_write_a, aperture_write_b;
  logic [5:0]             aperture_data_a, aperture_data_b, aperture_read;
  logic [5:0]             aperture_bank0_q, aperture_bank1_q;
  logic                   read_parity, read_bank, read_parity_q, read_bank_q;
  logic [9:0]             vector_read_address, aperture_read_address;

  // Lookup stages of the issue below, declared here for the write ports
  logic [2:0]             lookup_valid;

  // Write requests of the next cycle
  logic                   vector_write_a_next, vector_write_b_next;
  logic [9:0]             vector_address_a_next, vector_address_b_next, aperture_address_a_next;
  logic [VECTOR_BITS-1:0] vector_data_b_next;
  logic [5:0]             aperture_data_a_next;
  logic                   even_from_a, odd_from_a, bank0_from_a, bank1_from_a;

  // Write ports, one register set for each RAM
  logic                   even_write, odd_write, bank0_write, bank1_write;
  logic [8:0]             even_address, odd_address, bank0_address, bank1_address;
  logic [VECTOR_BITS-1:0] even_data, odd_data;
  logic [5:0]             bank0_data, bank1_data;

  always_ff @(posedge clk) read_parity <= vector_read_address[9];

  // Form the write ports a cycle ahead from the next requests, so that the
  // RAM inputs come straight from flip-flops, which can sit beside the RAM.
  // The port registers equal the requests of their own cycle, and the
  // clear wins over the popper in one buffer, as the collision flag shows.
  // A lookup in flight steers its buffer's address and data to the clear
  // whether it hits or not, so the vector read reaches only the write
  // enables. Clearing a word that missed writes zeros that no lookup uses.
  logic even_lookup, odd_lookup;

  assign even_lookup = lookup_valid[1] && !vector_address_a_next[9];
  assign odd_lookup  = lookup_valid[1] && vector_address_a_next[9];
  assign even_from_a = vector_write_a_next && !vector_address_a_next[9];
  assign odd_from_a  = vector_write_a_next && vector_address_a_next[9];

  always_ff @(posedge clk) begin
    if (reset) begin
      even_write <= 1'b0;
      odd_write  <= 1'b0;
    end else begin
      even_write <= even_from_a || (vector_write_b_next && !vector_address_b_next[9]);
      odd_write  <= odd_from_a || (vector_write_b_next && vector_address_b_next[9]);
    end
    even_address <= even_lookup ? vector_address_a_next[8:0] : vector_address_b_next[8:0];
    even_data    <= even_lookup ? '0 : vector_data_b_next;
    odd_address  <= odd_lookup ? vector_address_a_next[8:0] : vector_address_b_next[8:0];
    odd_data     <= odd_lookup ? '0 : vector_data_b_next;
  end

  // Register the reads in the block RAMs before the buffer select. The
  // output register takes the place of the fabric register that followed
  // the read, so the lookup keeps its latency, and the RAM's clock-to-output
  // delay drops from 4.26 ns to 0.72 ns.
  registered_ram #(.WIDTH(VECTOR_BITS), .DEPTH_LOG2(9)) vectors_even (
    .write_clk     (clk),
    .write_enable  (even_write),
    .write_address (even_address),
    .write_data    (even_data),
    .read_clk      (clk),
    .read_enable   (1'b1),
    .read_address  (vector_read_address[8:0]),
    .output_enable (1'b1),
    .read_data     (vector_even_q)
  );

  registered_ram #(.WIDTH(VECTOR_BITS), .DEPTH_LOG2(9)) vectors_odd (
    .write_clk     (clk),
    .write_enable  (odd_write),
    .write_address (odd_address),
    .write_data    (odd_data),
    .read_clk      (clk),
    .read_enable   (1'b1),
    .read_address  (vector_read_address[8:0]),
    .output_enable (1'b1),
    .read_data     (vector_odd_q)
  );

  always_ff @(posedge clk) read_parity_q <= read_parity;

  assign vector_read      = read_parity_q ? vector_odd_q : vector_even_q;
  assign vector_collision = lookup_valid[2] && vector_write_b && vector_address_a[9] == vector_address_b[9];

  always_ff @(posedge clk) read_bank <= aperture_read_address[9];

  // Form the aperture write ports the same way. The write-back of the next
  // cycle is the vector clear, and the loader's request of this cycle is
  // that of the next, since it is registered once.
  logic bank0_lookup, bank1_lookup;

  assign bank0_lookup = lookup_valid[1] && !aperture_address_a_next[9];
  assign bank1_lookup = lookup_valid[1] && aperture_address_a_next[9];
  assign bank0_from_a = vector_write_a_next && !aperture_address_a_next[9];
  assign bank1_from_a = vector_write_a_next && aperture_address_a_next[9];

  always_ff @(posedge clk) begin
    if (reset) begin
      bank0_write <= 1'b0;
      bank1_write <= 1'b0;
    end else begin
      bank0_write <= bank0_from_a || (aperture_load_valid && running_bank);
      bank1_write <= bank1_from_a || (aperture_load_valid && !running_bank);
    end
    bank0_address <= bank0_lookup ? aperture_address_a_next[8:0] : aperture_load_beam;
    bank0_data    <= bank0_lookup ? aperture_data_a_next : aperture_load_value;
    bank1_address <= bank1_lookup ? aperture_address_a_next[8:0] : aperture_load_beam;
    bank1_data    <= bank1_lookup ? aperture_data_a_next : aperture_load_value;
  end

  // Register the aperture reads in the block RAMs too
  registered_ram #(.WIDTH(APERTURE_BITS), .DEPTH_LOG2(9)) apertures_bank0 (
    .write_clk     (clk),
    .write_enable  (bank0_write),
    .write_address (bank0_address),
    .write_data    (bank0_data),
    .read_clk      (clk),
    .read_enable   (1'b1),
    .read_address  (aperture_read_address[8:0]),
    .output_enable (1'b1),
    .read_data     (aperture_bank0_q)
  );

  registered_ram #(.WIDTH(APERTURE_BITS), .DEPTH_LOG2(9)) apertures_bank1 (
    .write_clk     (clk),
    .write_enable  (bank1_write),
    .write_address (bank1_address),
    .write_data    (bank1_data),
    .read_clk      (clk),
    .read_enable   (1'b1),
    .read_address  (aperture_read_address[8:0]),
    .output_enable (1'b1),
    .read_data     (aperture_bank1_q)
  );

  always_ff @(posedge clk) read_bank_q <= read_bank;

  assign aperture_read = read_bank_q ? aperture_bank1_q : aperture_bank0_q;

  // Issue: four cycles per beam, reading the vector of a beam in phase 0
  // and clearing it with its new aperture written back in phase 3
  sweep_t      sweep;
  logic        issuing;
  logic [1:0]  phase;
  logic [8:0]  read_beam;
  logic        read_done;
  logic        null_step;
  logic [8:0]  lookup_beam [0:2];
  logic [VECTOR_BITS-1:0] vector_q;
  logic [5:0]  aperture_q;
  logic        vector_hit;
  logic [5:0]  aperture_selected;
  marker_t     marker_in;

  assign issue_take = request_valid && !issuing;

  always_ff @(posedge clk) begin
    if (reset) begin
      issuing      <= 1'b0;
      phase        <= '0;
      read_beam    <= '0;
      read_done    <= 1'b0;
      null_step    <= 1'b0;
      lookup_valid <= '0;
    end else begin
      lookup_valid <= {lookup_valid[1:0], issuing && !sweep.null_ping && !sweep.end_only
                                          && phase == 2'd0 && !read_done};
      if (issue_take) begin
        sweep     <= request;
        issuing   <= 1'b1;
        phase     <= '0;
        read_beam <= '0;
        read_done <= 1'b0;
        null_step <= 1'b0;
      end else if (issuing) begin
        phase <= phase + 2'd1;
        if (sweep.null_ping || sweep.end_only) begin
          null_step <= 1'b1;
          if (null_step || sweep.end_only) issuing <= 1'b0;
        end else begin
          if (phase == 2'd0 && !read_done) begin
            read_beam <= read_beam + 9'd1;
            if (read_beam + 9'd1 >= sweep.beams) read_done <= 1'b1;
          end
          if (read_done && lookup_valid == '0 && phase == 2'd3) issuing <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    lookup_beam[0] <= read_beam;
    lookup_beam[1] <= lookup_beam[0];
    lookup_beam[2] <= lookup_beam[1];
    vector_q       <= vector_read;
    aperture_q     <= aperture_read;
  end

  assign vector_hit        = vector_q[VECTOR_BITS-1];
  assign aperture_selected = vector_hit ? vector_q[STAVES +: APERTURE_BITS] : aperture_q;

  // Lookup in phase 0, clear and write back in phase 3. The write of the
  // next cycle is known from the lookup stage before it, and the sweep
  // cannot change while a lookup is in flight.
  always_comb begin
    vector_read_address     = {sweep.sample[0], read_beam};
    aperture_read_address   = {sweep.bank, read_beam};
    vector_write_a          = lookup_valid[2] && vector_hit;
    vector_address_a        = {sweep.sample[0], lookup_beam[2]};
    aperture_write_a        = vector_write_a;
    aperture_address_a      = {sweep.bank, lookup_beam[2]};
    aperture_data_a         = aperture_selected;
    vector_write_a_next     = lookup_valid[1] && vector_read[VECTOR_BITS-1];
    vector_address_a_next   = {sweep.sample[0], lookup_beam[1]};
    aperture_address_a_next = {sweep.bank, lookup_beam[1]};
    aperture_data_a_next    = vector_read[STAVES +: APERTURE_BITS];
  end

  // Control word, held for the four staves of a beam
  always_ff @(posedge clk) begin
    if (reset) begin
      control <= '0;
    end else if (lookup_valid[2]) begin
      control.valid      <= 1'b1;
      control.stave      <= 2'd0;
      control.beam       <= lookup_beam[2];
      control.aperture   <= aperture_selected;
      control.bank       <= sweep.bank;
      control.sample_low <= sweep.sample_low;
      control.serial     <= sweep.serial;
      control.increments <= vector_hit ? vector_q[STAVES-1:0] : '0;
    end else if (control.valid) begin
      control.stave <= control.stave + 2'd1;
      if (control.stave == 2'd3) control.valid <= 1'b0;
    end
  end

  // Markers beside the chain
  marker_t marker_line [0:CHAIN_LATENCY-1];

  always_comb begin
    marker_in = '0;
    marker_in.serial = sweep.serial;
    marker_in.sample = sweep.sample;
    marker_in.beam   = lookup_beam[2];
    if (lookup_valid[2]) begin
      marker_in.beam_valid = 1'b1;
      marker_in.ping_start = sweep.first && lookup_beam[2] == 9'd0;
      marker_in.ping_end   = sweep.last && lookup_beam[2] + 9'd1 == sweep.beams;
    end else if (issuing && sweep.null_ping) begin
      marker_in.ping_start = !null_step;
      marker_in.ping_end   = null_step;
    end else if (issuing && sweep.end_only) begin
      marker_in.ping_end   = 1'b1;
    end
  end

  // Copy the ping serial of the last stage for each group of ping records
  // it selects, because a single copy addresses every record and was the
  // start of the longest routed core path
  (* keep *) logic [1:0] tap_serial_desc, tap_serial_table, tap_serial_flags;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 0; stage < CHAIN_LATENCY; stage++) marker_line[stage] <= '0;
    end else begin
      marker_line[0] <= marker_in;
      for (int stage = 1; stage < CHAIN_LATENCY; stage++) marker_line[stage] <= marker_line[stage - 1];
    end
  end

  marker_t marker_early;

  assign marker_early = marker_line[CHAIN_LATENCY-2];

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      tap_serial_desc  <= '0;
      tap_serial_table <= '0;
      tap_serial_flags <= '0;
    end else begin
      tap_serial_desc  <= marker_early.serial;
      tap_serial_table <= marker_early.serial;
      tap_serial_flags <= marker_early.serial;
    end
  end

  // Beam output: the start event one cycle ahead of beam 0, the end event
  // one cycle after the last beam
  marker_t     tap;
  logic        valid_a, end_a, end_b;
  logic [8:0]  index_a;
  logic [15:0] sample_a;
  logic [1:0]  serial_a, serial_b;
  logic signed [BEAM_SUM_BITS-1:0] sum_i_a, sum_q_a;

  assign tap = marker_line[CHAIN_LATENCY-1];

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_a         <= 1'b0;
      end_a           <= 1'b0;
      end_b           <= 1'b0;
      beam_valid      <= 1'b0;
      beam_ping_start <= 1'b0;
      beam_ping_end   <= 1'b0;
      beam_count      <= 9'd256;
    end else begin
      valid_a         <= tap.beam_valid;
      end_a           <= tap.ping_end;
      end_b           <= end_a;
      beam_valid      <= valid_a;
      beam_ping_start <= tap.ping_start;
      beam_ping_end   <= end_b;
      if (tap.ping_start && info_beams[tap_serial_flags] != 9'd0) beam_count <= info_beams[tap_serial_flags];
    end
  end

  always_ff @(posedge clk) begin
    index_a     <= tap.beam;
    sample_a    <= tap.sample;
    serial_a    <= tap.serial;
    serial_b    <= serial_a;
    sum_i_a     <= chain_sum_i;
    sum_q_a     <= chain_sum_q;
    beam_index  <= index_a;
    beam_sample <= sample_a;
    beam_i      <= sum_i_a;
    beam_q      <= sum_q_a;
    if (tap.ping_start) begin
      beam_desc     <= info_desc[tap_serial_desc];
      beam_flags    <= info_flags[tap_serial_flags];
      beam_table_id <= info_table_id[tap_serial_table];
      beam_slot     <= info_slot[tap_serial_table];
    end else if (end_b) begin
      beam_flags    <= info_flags[serial_b];
    end
  end

  // Record popper: one decision in two cycles, so the FIFO pop is a register
  logic        batch_valid, batch_bound, next_batch_valid, next_batch_bound;
  logic [1:0]  batch_serial, next_batch_serial;
  logic [15:0] batch_remaining, next_batch_records;
  logic        batch_has_records, batch_last, next_batch_has, next_batch_last;
  logic [15:0] batch_remaining_less;
  logic        batch_steady;
  logic        push_has, push_last;
  logic        popper_active;
  logic [1:0]  popper_serial;
  logic [8:0]  popper_beams;
  logic [15:0] popper_next;
  logic [15:0] popper_end;
  logic        sweep_check;
  logic        action_pending;
  logic        clearing;
  logic [9:0]  clear_address;

  logic [15:0] record_boundary;
  logic [8:0]  record_beam;
  logic        evaluate;
  logic        decide_write, decide_discard, decide_late;

  // Hold the record at the FIFO head in a register, since the FIFO data
  // comes straight from block RAM
  logic                   head_valid;
  logic [15:0]            head_boundary;
  logic [8:0]             head_beam;
  logic [VECTOR_BITS-1:0] head_vector;

  // Compares of the head record against the sweep being popped, one cycle
  // behind the head and the popper registers
  logic compare_ready;
  logic discard_due, decision_due, boundary_before, boundary_due;

  // Offer the FIFO a registered ready, high while the head is empty and
  // the RAM is not being cleared, so its pop starts at a flip-flop. A record
  // taken in a flush cycle is dropped with the head, as the FIFO is reset
  // behind the flush.
  logic head_free, head_load;

  assign record_ready    = head_free;
  assign head_load       = head_free && record_valid;
  assign record_boundary = head_boundary;
  assign record_beam     = head_beam;

  // Hold the register half of the qualifier in one flip-flop, formed from
  // the next values of its registers, so that only the request and the
  // flush stand in front of the decision
  logic decision_armed;

  assign evaluate = decision_armed && !issue_take && !flush;

  always_comb begin
    decide_write   = 1'b0;
    decide_discard = 1'b0;
    decide_late    = 1'b0;
    if (evaluate) begin
      if (discard_due)
        decide_discard = 1'b1;
      else if (boundary_before)
        decide_late = 1'b1;
      else if (boundary_due)
        decide_write = 1'b1;
    end
  end

  // Redo the compares whenever the head or the popper registers change, and
  // hold off the decision until they match both again. A new batch changes
  // the batch serial without a new compare, but no decision is taken in the
  // cycle after it
  logic discard_now, compare_ready_next;

  assign compare_ready_next = head_valid && !issue_take && !flush && !(evaluate && decision_due);

  assign discard_now = !popper_active || batch_serial != popper_serial
                       || head_beam >= popper_beams || head_boundary >= popper_end;

  always_ff @(posedge clk) begin
    discard_due     <= discard_now;
    decision_due    <= discard_now || head_boundary <= popper_next;
    boundary_before <= head_boundary < popper_next;
    boundary_due    <= head_boundary == popper_next;
    if (reset) compare_ready <= 1'b0;
    else       compare_ready <= compare_ready_next;
  end

  // Form the decremented count a cycle ahead. Decisions are at least three
  // cycles apart, and none is taken in the cycle after a new batch is
  // loaded, so the count below is always that of the current register
  logic batch_remaining_two;

  always_ff @(posedge clk) begin
    batch_remaining_less <= batch_remaining - 16'd1;
    batch_remaining_two  <= batch_remaining == 16'd2;
  end

  // Judge the record count of a new batch ahead of its push. The stream
  // control sets the count from the table header while the initial block
  // loads, thousands of cycles before it pushes the batch
  always_ff @(posedge clk) begin
    push_has  <= batch_records != '0;
    push_last <= batch_records == 16'd1;
  end

  always_ff @(posedge clk) begin : popper
    logic        current_valid, current_bound, waiting_valid, waiting_bound;
    logic [1:0]  current_serial, waiting_serial;
    logic [15:0] remaining, waiting_records;
    logic        has, last, waiting_has, waiting_last, loaded;
    logic        head_next, clearing_next;
    if (reset) begin
      decision_armed   <= 1'b0;
      batch_steady     <= 1'b0;
      batch_valid      <= 1'b0;
      batch_bound      <= 1'b0;
      next_batch_valid <= 1'b0;
      popper_active    <= 1'b0;
      sweep_check      <= 1'b0;
      action_pending   <= 1'b0;
      head_valid       <= 1'b0;
      vector_write_b   <= 1'b0;
      clearing         <= 1'b1;
      clear_address    <= '0;
      underflow_event  <= 1'b0;
      flag_underflow_set <= '0;
    end else begin
      vector_write_b     <= vector_write_b_next;
      vector_address_b   <= vector_address_b_next;
      vector_data_b      <= vector_data_b_next;
      action_pending     <= 1'b0;
      if (head_load) head_valid <= 1'b1;
      if (head_free) begin
        head_boundary <= record[127:112];
        head_beam     <= record[104:96];
        head_vector   <= {1'b1, record[64 +: APERTURE_BITS], record[STAVES-1:0]};
      end
      underflow_event    <= 1'b0;
      flag_underflow_set <= '0;
      sweep_check        <= issue_take && !request.null_ping && !request.end_only;

      // Clear the vector RAM after reset
      clearing_next = clearing;
      if (clearing) begin
        clear_address <= clear_address + 10'd1;
        if (clear_address == 10'd1023) begin
          clearing      <= 1'b0;
          clearing_next = 1'b0;
        end
      end

      // Follow the sweeps being issued
      if (issue_take) begin
        popper_serial <= request.serial;
        popper_active <= !request.null_ping && !request.end_only;
        popper_beams  <= request.beams;
        popper_next   <= request.sample + 16'd1;
        popper_end    <= request.end_sample;
      end

      // Mark underflow when records are still due but none is waiting
      if (sweep_check && popper_active && batch_valid && batch_bound
          && batch_serial == popper_serial && batch_has_records && !head_valid && !record_valid) begin
        flag_underflow_set[popper_serial] <= 1'b1;
        underflow_event <= 1'b1;
      end

      // Act on the decision. The batch flags are kept beside the count, so
      // that no decision waits for a zero compare of the new count
      remaining = batch_remaining;
      has       = batch_has_records;
      last      = batch_last;
      if (evaluate && decision_due) begin
        action_pending <= 1'b1;
        head_valid     <= 1'b0;
        remaining      = batch_remaining_less;
        has            = !batch_last;
        last           = batch_remaining_two;
        if (decide_late) begin
          flag_underflow_set[popper_serial] <= 1'b1;
          underflow_event <= 1'b1;
        end
      end

      // Batches: the current one is popped, the next waits behind it
      current_valid  = batch_valid;
      current_bound  = batch_bound;
      current_serial = batch_serial;
      waiting_valid  = next_batch_valid;
      waiting_bound  = next_batch_bound;
      waiting_serial = next_batch_serial;
      waiting_records = next_batch_records;
      waiting_has     = next_batch_has;
      waiting_last    = next_batch_last;
      loaded          = 1'b0;

      // Bind the unbound batch to the ping whose first sweep starts
      if (issue_take && request.first) begin
        if (current_valid && !current_bound) begin
          current_bound  = 1'b1;
          current_serial = request.serial;
        end else if (waiting_valid && !waiting_bound) begin
          waiting_bound  = 1'b1;
          waiting_serial = request.serial;
        end
      end

      // Move to the next batch once the current one is used up, judged from
      // the registered count to keep the decrement off this decision
      if (current_valid && !batch_has_records && !action_pending) begin
        current_valid  = waiting_valid;
        current_bound  = waiting_bound;
        current_serial = waiting_serial;
        remaining      = waiting_records;
        has            = waiting_has;
        last           = waiting_last;
        loaded         = 1'b1;
        waiting_valid  = 1'b0;
      end

      // Queue the records of a newly loaded spare bank
      if (batch_push) begin
        if (!current_valid) begin
          current_valid = 1'b1;
          current_bound = 1'b0;
          remaining     = batch_records;
          has           = push_has;
          last          = push_last;
          loaded        = 1'b1;
        end else begin
          waiting_valid   = 1'b1;
          waiting_bound   = 1'b0;
          waiting_records = batch_records;
          waiting_has     = push_has;
          waiting_last    = push_last;
        end
      end

      batch_valid        <= current_valid;
      batch_bound        <= current_bound;
      batch_serial       <= current_serial;
      batch_remaining    <= remaining;
      batch_has_records  <= has;
      batch_last         <= last;
      batch_steady       <= !loaded;
      next_batch_valid   <= waiting_valid;
      next_batch_bound   <= waiting_bound;
      next_batch_serial  <= waiting_serial;
      next_batch_records <= waiting_records;
      next_batch_has     <= waiting_has;
      next_batch_last    <= waiting_last;

      // Arm the next decision from the values just formed
      head_next = (head_valid || head_load) && !(evaluate && decision_due);
      decision_armed <= head_next && compare_ready_next && current_valid && current_bound && has
                        && !loaded && !clearing_next && !flush;

      if (flush) begin
        batch_valid      <= 1'b0;
        next_batch_valid <= 1'b0;
        head_valid       <= 1'b0;
      end
    end
  end

  // Clear the vector RAM after reset, and otherwise stage the head record
  // for it in every cycle, so that only the write strobe waits for the
  // decision
  assign vector_write_b_next   = clearing || (evaluate && decision_due && decide_write);
  assign vector_address_b_next = clearing ? clear_address : {head_boundary[0], head_beam};
  assign vector_data_b_next    = clearing ? '0 : head_vector;

  // Form the ready from the next head and clear state
  always_ff @(posedge clk) begin
    if (reset) head_free <= 1'b0;
    else       head_free <= (flush || (!(head_valid && !(evaluate && decision_due)) && !head_load))
                            && !(clearing && clear_address != 10'd1023);
  end

  always_ff @(posedge clk) begin
    if (reset) vector_overwrite <= 1'b0;
    else       vector_overwrite <= vector_collision;
  end

  // Initial apertures go into the spare bank, registered once
  always_ff @(posedge clk) begin
    if (reset) aperture_write_b <= 1'b0;
    else       aperture_write_b <= aperture_load_valid;
    aperture_address_b <= {~running_bank, aperture_load_beam};
    aperture_data_b    <= aperture_load_value;
  end

endmodule
