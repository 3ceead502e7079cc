// Table loader checks
module table_checker
  import sonar_pkg::*;
(
  // Slot control, core domain
  input  logic              core_clk,
  input  logic              core_reset,
  input  logic              slot_commit_valid,
  input  logic [1:0]        slot_commit,
  input  logic [31:0]       commit_length,
  input  logic [31:0]       commit_crc,
  output logic              check_done_valid,
  output logic [1:0]        check_slot,
  output logic              check_pass,
  output logic [3:0]        check_reason,

  // SDRAM client 6 and the figures of committed tables, sdram domain
  input  logic              sdram_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic              sdram_reset,
  /* verilator lint_on SYNCASYNCNET */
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
  output logic [3:0][31:0]  table_id,
  output logic [3:0][8:0]   table_beams
);

  // Reasons, in the order they are checked
  localparam logic [3:0] REASON_CRC       = 4'd1;
  localparam logic [3:0] REASON_HEADER    = 4'd2;
  localparam logic [3:0] REASON_ORDER     = 4'd3;
  localparam logic [3:0] REASON_APERTURE  = 4'd4;
  localparam logic [3:0] REASON_CODE      = 4'd5;
  localparam logic [3:0] REASON_FIFO      = 4'd6;
  localparam logic [3:0] REASON_BOUNDARY  = 4'd7;

  // Image layout in words
  localparam logic [31:0] TABLE_MAGIC       = 32'h3154_4453;
  localparam int          SLOT_BYTES        = 1 << 20;
  localparam int          HEADER_BYTES      = 64;
  localparam int          MAX_RECORDS       = 61440;
  localparam logic [18:0] APERTURE_WORD     = 19'h00010;
  localparam logic [18:0] INITIAL_APERTURE_WORD = 19'h00880;
  localparam logic [18:0] INITIAL_DELAY_WORD    = 19'h00900;
  localparam logic [18:0] RECORD_WORD       = 19'h04000;
  localparam int          COUNTER_WORDS     = MAX_BEAMS * 16;
  localparam int          INPUT_LOG2        = 9;

  // ------------------------------------------------------------------
  // Core side: one commit in flight, the others wait by slot
  // ------------------------------------------------------------------

  logic [3:0]        pending;
  logic [3:0][31:0]  pending_length;
  logic [3:0][31:0]  pending_crc;
  logic              in_flight;
  logic [1:0]        flight_slot;
  logic              sdram_reset_seen;
  logic              commit_busy;
  logic              commit_send;
  logic [66:0]       commit_message;
  logic              send_valid;
  logic [66:0]       send_message;
  logic [1:0]        send_slot;
  logic              result_valid;
  logic [6:0]        result_message;

  // Sample the sdram reset as data, to learn that a commit was lost
  sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) sdram_reset_sync (
    .clk(core_clk), .reset(core_reset), .d(sdram_reset), .q(sdram_reset_seen)
  );

  logic [3:0] pending_next;
  logic [3:0] pending_seen;
  logic [1:0] first_pending;

  // Register the commit where it arrives. It comes from the command
  // processor, which the placer can put far from here, and a commit waits
  // many cycles for its check anyway.
  logic        commit_arrived;
  logic [1:0]  arrived_slot;
  logic [31:0] arrived_length;
  logic [31:0] arrived_crc;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) commit_arrived <= 1'b0;
    else            commit_arrived <= slot_commit_valid;
  end

  always_ff @(posedge core_clk) begin
    arrived_slot   <= slot_commit;
    arrived_length <= commit_length;
    arrived_crc    <= commit_crc;
  end

  // Pick the slot to send a cycle early and hold it in registers, so the
  // 64 message multiplexers are driven from flip-flops and not from the
  // priority logic. The control logic and each quarter of the message take
  // copies of their own, which are kept because they are equal. The pick
  // leaves out the clear of a slot being sent, which keeps commit_send off
  // its path. It then differs from the lowest pending slot only in the
  // cycle after a send, when in_flight holds off the next one.
  always_comb begin
    pending_seen = pending;
    if (sdram_reset_seen && in_flight) pending_seen[flight_slot] = 1'b1;
    if (commit_arrived) pending_seen[arrived_slot] = 1'b1;

    pending_next = pending;
    if (commit_send) pending_next[send_slot] = 1'b0;
    if (sdram_reset_seen && in_flight) pending_next[flight_slot] = 1'b1;
    if (commit_arrived) pending_next[arrived_slot] = 1'b1;

    first_pending = 2'd0;
    for (int s = 3; s >= 0; s--) if (pending_seen[s]) first_pending = 2'(s);
  end

  logic [3:0][63:0] pending_words;
  logic [63:0]      message_words;

  (* keep *)
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) send_slot <= '0;
    else            send_slot <= first_pending;
  end

  for (genvar quarter = 0; quarter < 4; quarter++) begin : slot_copies
    (* keep *) logic [1:0] message_slot;

    (* keep *)
    always_ff @(posedge core_clk or posedge core_reset) begin
      if (core_reset) message_slot <= '0;
      else            message_slot <= first_pending;
    end

    logic [3:0][15:0] slot_quarters;

    for (genvar s = 0; s < 4; s++) begin : quarters
      assign slot_quarters[s] = pending_words[s][16*quarter +: 16];
    end

    assign message_words[16*quarter +: 16] = slot_quarters[message_slot];
  end

  for (genvar s = 0; s < 4; s++) begin : slot_words
    assign pending_words[s] = {pending_length[s], pending_crc[s]};
  end

  assign commit_send    = pending != 0 && !in_flight && !commit_busy && !sdram_reset_seen;
  assign commit_message = {1'b1, send_slot, message_words};

  // Hand the commit to the crossing from registers a cycle after the
  // decision, because the crossing loads all 67 bits on its valid. The
  // message register loads every cycle, so the decision drives only a few
  // flags. In the cycle between, in_flight already holds off another send.
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) send_valid <= 1'b0;
    else            send_valid <= commit_send;
  end

  always_ff @(posedge core_clk) send_message <= commit_message;

  // A commit lost to an sdram reset is sent again, since the slot stays
  // CHECKING until its result arrives
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      pending          <= '0;
      pending_length   <= '0;
      pending_crc      <= '0;
      in_flight        <= 1'b0;
      flight_slot      <= '0;
      check_done_valid <= 1'b0;
      check_slot       <= '0;
      check_pass       <= 1'b0;
      check_reason     <= '0;
    end else begin
      check_done_valid <= 1'b0;
      pending          <= pending_next;

      if (commit_send) begin
        in_flight   <= 1'b1;
        flight_slot <= send_slot;
      end

      if (sdram_reset_seen && in_flight) begin
        in_flight <= 1'b0;
      end else if (result_valid && result_message[6] && in_flight
                   && result_message[5:4] == flight_slot) begin
        in_flight        <= 1'b0;
        check_done_valid <= 1'b1;
        check_slot       <= flight_slot;
        check_pass       <= result_message[3:0] == 4'd0;
        check_reason     <= result_message[3:0];
      end

      if (commit_arrived) begin
        pending_length[arrived_slot] <= arrived_length;
        pending_crc[arrived_slot]    <= arrived_crc;
      end
    end
  end

  // Cross the commit and the result; bit 66 and bit 6 mark a real message,
  // so the zero that a reset leaves in a crossing is ignored
  logic        job_valid;
  logic [66:0] job_message;
  logic        result_send;
  logic [6:0]  result_out;
  logic        result_busy;

  bus_sync #(.WIDTH(67)) commit_cross (
    .src_clk(core_clk), .src_reset(core_reset), .src_valid(send_valid), .src_data(send_message),
    .src_busy(commit_busy),
    .dst_clk(sdram_clk), .dst_reset(sdram_reset), .dst_valid(job_valid), .dst_data(job_message)
  );

  bus_sync #(.WIDTH(7)) result_cross (
    .src_clk(sdram_clk), .src_reset(sdram_reset), .src_valid(result_send), .src_data(result_out),
    .src_busy(result_busy),
    .dst_clk(core_clk), .dst_reset(core_reset), .dst_valid(result_valid), .dst_data(result_message)
  );

  // ------------------------------------------------------------------
  // SDRAM side
  // ------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    START,
    RUN,
    TAIL,
    FINISH,
    REPORT
  } state_t;

  state_t      state;
  logic [1:0]  slot;
  logic [20:0] length;
  logic [31:0] expected_crc;
  logic        held_valid;
  logic [1:0]  held_slot;
  logic [20:0] held_length;
  logic [31:0] held_crc;
  logic        held_too_long;
  logic        held_too_short;

  // Keep a commit that arrives during a check; at most one can, after a reset.
  // Its length is judged here, so that no 32-bit compare follows the state.
  always_ff @(posedge sdram_clk or posedge sdram_reset) begin
    if (sdram_reset) begin
      held_valid     <= 1'b0;
      held_slot      <= '0;
      held_length    <= '0;
      held_crc       <= '0;
      held_too_long  <= 1'b0;
      held_too_short <= 1'b0;
    end else begin
      if (job_valid && job_message[66]) begin
        held_valid     <= 1'b1;
        held_slot      <= job_message[65:64];
        held_length    <= job_message[52:32];
        held_crc       <= job_message[31:0];
        held_too_long  <= job_message[63:32] > 32'(SLOT_BYTES);
        held_too_short <= job_message[63:32] < 32'(HEADER_BYTES);
      end else if (state == IDLE) begin
        held_valid <= 1'b0;
      end
    end
  end

  // Input FIFO, 512 words, written by the read data. The pointers and the
  // count of requested words carry one bit more than the address, so the
  // promised room and the last-word test are differences of registers, and
  // the pop drives only enables and the empty flag.
  logic [31:0]         input_memory [0:(1 << INPUT_LOG2) - 1];
  logic [INPUT_LOG2:0] input_write, input_read;
  logic [INPUT_LOG2:0] requested;
  logic                input_empty;
  logic                input_last;
  logic                pop;
  logic [31:0]         fetched;
  logic                fetch_valid;
  logic [31:0]         word;
  logic                word_valid;
  logic [18:0]         pop_index;

  // Register the popped word once more, off the block RAM output
  always_ff @(posedge sdram_clk) begin
    if (rd_valid) input_memory[input_write[INPUT_LOG2-1:0]] <= rd_data;
    fetched <= input_memory[input_read[INPUT_LOG2-1:0]];
    word    <= fetched;
  end

  // Reader: 256-word requests from the page-aligned slot, so that only the
  // last one is short and none crosses a page, when the FIFO has room
  logic room;
  logic request_taken;
  logic unused_issued;

  // Name the package in the port expression, because Icarus 13 takes a
  // wildcard-imported constant there for an implicit net and reads x
  sdram_reader #(.COUNT_BITS(19)) reader (
    .clk(sdram_clk), .reset(sdram_reset),
    .start(state == START), .start_address(sonar_pkg::SLOT_BASE_WORD + {4'd0, slot, 18'd0}),
    .start_words(19'((length + 21'd3) >> 2)), .allow(state == RUN && !request_taken && room),
    .single(1'b0), .single_address('0), .single_length('0), .issued(unused_issued),
    .req_valid, .req_ready, .req_write, .req_address, .req_length,
    .wr_valid, .wr_ready, .wr_data, .wr_mask
  );

  assign input_last = (INPUT_LOG2+1)'(input_write - input_read) == (INPUT_LOG2+1)'(1);

  always_ff @(posedge sdram_clk or posedge sdram_reset) begin
    if (sdram_reset) begin
      requested     <= '0;
      input_write   <= '0;
      input_read    <= '0;
      input_empty   <= 1'b1;
      room          <= 1'b0;
      request_taken <= 1'b0;
    end else begin
      // Register the room a cycle ahead; the reader waits a cycle after each
      // take, so that it is never stale. Room is promised at the request and
      // returned at the pop.
      room          <= (INPUT_LOG2+1)'(requested - input_read) <= (INPUT_LOG2+1)'(256);
      request_taken <= req_valid && req_ready;

      if (rd_valid) input_write <= input_write + 1'b1;
      if (pop) input_read <= input_read + 1'b1;
      input_empty <= !rd_valid && (input_empty || (input_last && pop));
      if (req_valid && req_ready) requested <= requested + (INPUT_LOG2+1)'(req_length);
    end
  end

  // ------------------------------------------------------------------
  // Word checks
  // ------------------------------------------------------------------

  logic [31:0] crc;
  logic [31:0] magic;
  logic [15:0] beams;
  logic [31:0] records;
  logic [15:0] first_boundary;
  logic [15:0] last_boundary;
  logic [31:0] image_table_id;
  logic        crc_bad, header_bad, order_bad, aperture_bad, code_bad, fifo_bad, boundary_bad;
  logic [1:0]  tail_bytes;
  logic [31:0] tail_word;

  // Aperture table: flags in registers, staves in a small RAM
  logic [63:0] aperture_bad_flag;
  (* ram_style = "block" *) logic [11:0] aperture_memory [0:63];
  logic [11:0] aperture_entry;
  logic [5:0]  aperture_lookup;

  // Place of each word, decoded at its pop from the index and carried along
  logic        fetch_header, word_header;
  logic [2:0]  fetch_field, word_field;
  logic        fetch_table, word_table;
  logic [5:0]  fetch_entry, word_entry;
  logic        fetch_initial, word_initial;
  logic [3:0]  fetch_beam_ok, word_beam_ok;
  logic        fetch_delay, word_delay;
  logic [13:0] fetch_delay_word, word_delay_word;
  logic        fetch_record, record_here;
  logic        fetch_stop, word_stop;
  logic [1:0]  fetch_quarter, word_quarter;
  logic        fetch_final, word_final;
  logic        check_valid;
  logic [31:0] check_word;
  logic        check_header, check_table, check_initial;
  logic [2:0]  check_field;
  logic [5:0]  check_entry;
  logic [3:0]  check_beam_ok;
  logic [18:0] last_index;
  logic        pop_more;
  logic        pop_record;
  logic [19:0] record_end;
  logic [18:0] delay_end;
  logic        beams_fit;

  // Region limits from the header, a few cycles old when its first user pops
  always_ff @(posedge sdram_clk) begin
    record_end <= records[31:17] != 0 ? 20'hFFFFF : 20'(RECORD_WORD) + {1'b0, records[16:0], 2'b00};
    delay_end  <= INITIAL_DELAY_WORD + {beams[13:0], 5'd0};
    beams_fit  <= beams <= 16'(MAX_BEAMS);
  end

  assign pop_record = pop_index >= RECORD_WORD && {1'b0, pop_index} < record_end;

  always_ff @(posedge sdram_clk) begin
    fetch_header      <= pop_index < 19'd8;
    fetch_field       <= pop_index[2:0];
    fetch_table       <= pop_index >= APERTURE_WORD && pop_index < APERTURE_WORD + 19'd64;
    fetch_entry       <= 6'(pop_index - APERTURE_WORD);
    fetch_initial     <= pop_index >= INITIAL_APERTURE_WORD && pop_index < INITIAL_APERTURE_WORD + 19'd70;
    for (int j = 0; j < 4; j++)
      fetch_beam_ok[j] <= 16'({7'(pop_index - INITIAL_APERTURE_WORD), 2'(j)}) < beams;
    fetch_delay       <= pop_index >= INITIAL_DELAY_WORD && pop_index < delay_end && beams_fit;
    fetch_delay_word  <= 14'(pop_index - INITIAL_DELAY_WORD);
    fetch_record      <= pop_record;
    fetch_quarter     <= pop_index[1:0];
    fetch_final       <= pop_index == last_index;

    word_header       <= fetch_header;
    word_field        <= fetch_field;
    word_table        <= fetch_table;
    word_entry        <= fetch_entry;
    word_initial      <= fetch_initial;
    word_beam_ok      <= fetch_beam_ok;
    word_delay        <= fetch_delay;
    word_delay_word   <= fetch_delay_word;
    record_here       <= fetch_record;
    word_quarter      <= fetch_quarter;
    word_final        <= fetch_final;
  end

  // Register the word once more for the header, aperture table and initial
  // aperture checks, so that their compares read registers placed beside
  // them. Their results are used thousands of words later, or in REPORT.
  always_ff @(posedge sdram_clk) begin
    check_word    <= word;
    check_header  <= word_header;
    check_field   <= word_field;
    check_table   <= word_table;
    check_entry   <= word_entry;
    check_initial <= word_initial;
    check_beam_ok <= word_beam_ok;
  end

  always_ff @(posedge sdram_clk) begin
    if (check_valid && check_table) aperture_memory[check_entry] <= {check_word[13:8], check_word[5:0]};
    aperture_entry <= aperture_memory[aperture_lookup];
  end

  // Code counters: beam b, staves 4q to 4q + 3 at word 16b + q, 9 bits each.
  // Each bank of 32 beams is a block RAM with its own output register, so
  // that the bank select follows a register and not the RAM output.
  localparam int COUNTER_BANKS = (COUNTER_WORDS + 511) / 512;

  logic                          counter_write;
  logic [12:0]                   counter_write_address;
  logic [35:0]                   counter_write_data;
  logic [35:0]                   bank_write_data;
  logic [12:0]                   counter_read_address;
  logic [COUNTER_BANKS-1:0][35:0] bank_data;
  logic [COUNTER_BANKS-1:0]       fetch_select;
  logic [3:0]                    read_bank, fetch_bank;
  logic [35:0]                   bank_selected;

  // A counter is read only after the write of its previous update, so the
  // RAMs are built without the bypass that Yosys adds for a read and write
  // of one address in the same cycle. That bypass compared the shared write
  // address with the read address across all nine banks. The testbench
  // counts such collisions on reads that are used.
  for (genvar b = 0; b < COUNTER_BANKS; b++) begin : counter_banks
    (* no_rw_check *) logic [35:0] memory [0:511];
    logic [35:0] read_data;

    // Register the enable and address of each bank beside its RAM, and the
    // bank's own select for the fetch, so that the select needs no decode
    (* keep *) logic       write_enable;
    (* keep *) logic [8:0] write_address;
    (* keep *) logic       select;

    (* keep *)
    always_ff @(posedge sdram_clk or posedge sdram_reset) begin
      if (sdram_reset) begin
        write_enable  <= 1'b0;
        write_address <= '0;
        select        <= b == 0;
      end else begin
        write_enable  <= counter_write && counter_write_address[12:9] == 4'(b);
        write_address <= counter_write_address[8:0];
        select        <= read_bank == 4'(b);
      end
    end

    assign fetch_select[b] = select;

    always_ff @(posedge sdram_clk) begin
      if (write_enable) memory[write_address] <= bank_write_data;
      read_data    <= memory[counter_read_address[8:0]];
      bank_data[b] <= read_data;
    end
  end

  // Select the fetched bank as a sum of masked banks, three LUT levels
  // rather than a chain of compares on the bank number
  always_comb begin
    bank_selected = '0;
    for (int b = 0; b < COUNTER_BANKS; b++)
      bank_selected = bank_selected | (bank_data[b] & {36{fetch_select[b]}});
  end

`ifndef SYNTHESIS
  // Check the sum against the select by bank number that it stands for
  logic [35:0] bank_by_number;

  always_comb begin
    bank_by_number = '0;
    for (int b = 0; b < COUNTER_BANKS; b++)
      if (fetch_bank == 4'(b)) bank_by_number = bank_data[b];
  end

  always_ff @(posedge sdram_clk)
    if (!sdram_reset && bank_selected !== bank_by_number)
      $fatal(1, "table_checker: counter bank sum differs from the select by bank number");
`endif

  // Register the write data, so that the RAM inputs follow registers too
  always_ff @(posedge sdram_clk or posedge sdram_reset) begin
    if (sdram_reset) begin
      bank_write_data    <= '0;
      read_bank          <= '0;
      fetch_bank         <= '0;
    end else begin
      bank_write_data    <= counter_write_data;
      read_bank          <= counter_read_address[12:9];
      fetch_bank         <= read_bank;
    end
  end

  // Record fields from its four words
  logic [31:0] record_low;
  logic [31:0] record_middle;
  logic [5:0]  record_aperture;

  // Record in check: compares, then the FIFO model and the mask, then the
  // code updates nibble by nibble
  typedef enum logic [2:0] {
    RECORD_IDLE,
    RECORD_LOOKUP,
    RECORD_HOLD,
    RECORD_MASK,
    RECORD_CHECK,
    RECORD_UPDATE
  } record_state_t;

  // Cycles from the last counter read to its write, with a margin of two
  localparam logic [2:0] DRAIN_CYCLES = 3'd7;

  record_state_t record_state;
  logic [63:0]   increments;
  logic [8:0]    beam;
  logic [15:0]   boundary;
  logic [5:0]    aperture;
  logic [15:0]   nibbles_left;
  logic [3:0]    nibble_first;
  logic [3:0]    nibble;
  logic          nibble_pick;
  logic          have_previous;
  logic          first_record;
  logic [24:0]   previous_key;
  logic [15:0]   run_boundary;
  logic [11:0]   run_level;
  logic [11:0]   run_need;
  logic [11:0]   at_first_count;
  logic [15:0]   lowest_boundary;
  logic [15:0]   highest_boundary;
  logic          key_not_after;
  logic          beam_outside;
  logic          aperture_flagged;
  logic          boundary_same;
  logic          need_full;
  logic          at_first;
  logic          update_valid, update_read, update_fetch, update_settle;
  logic [3:0]    update_bits, read_bits, fetch_bits, settle_bits;
  logic [12:0]   update_address, read_address, fetch_address, settle_address;
  logic [35:0]   counter_held;
  logic [2:0]    drain;
  logic [11:0]   entry_held;
  logic [63:0]   mask_held;
  logic          refill_due;
  logic [11:0]   after_held;
  logic [15:0]   gap_held;
  logic          refill_full;
  logic [10:0]   refill_step;
  logic          initial_valid;
  logic [3:0][15:0] initial_group;
  logic [3:0][3:0]  initial_stave;
  logic [3:0]    initial_outside;
  logic [3:0]    initial_beam_ok;
  logic [3:0]    initial_hit;

  // Look up the initial aperture of each beam in two steps: the 16 flags
  // that its top stave bits pick, then one of them
  always_ff @(posedge sdram_clk) begin
    for (int j = 0; j < 4; j++) begin
      initial_group[j]   <= aperture_bad_flag[16 * check_word[8*j+4 +: 2] +: 16];
      initial_stave[j]   <= check_word[8*j +: 4];
      initial_outside[j] <= check_word[8*j+6 +: 2] != 2'd0;
      initial_beam_ok[j] <= check_beam_ok[j];
    end
  end

  // Lowest counter word still to update
  always_comb begin
    nibble_first = 4'd0;
    for (int q = 15; q >= 0; q--) if (nibbles_left[q]) nibble_first = 4'(q);
  end

  // Stave mask of an aperture
  function automatic logic [63:0] aperture_mask(input logic [5:0] first, input logic [5:0] last);
    logic [63:0] mask;
    for (int s = 0; s < 64; s++) mask[s] = (6'(s) >= first) && (6'(s) <= last);
    return mask;
  endfunction

  // CRC-32 of IEEE 802.3, reflected, bytes taken low first
  function automatic logic [31:0] crc_step(input logic [31:0] value, input logic [31:0] data,
                                           input int bits);
    logic [31:0] next;
    next = value;
    for (int i = 0; i < bits; i++)
      next = (next >> 1) ^ ((next[0] ^ data[i]) ? 32'hEDB8_8320 : 32'h0);
    return next;
  endfunction

  // Build each CRC bit as one XOR over the state and data bits. The bit-serial loop
  // maps to a chain about a dozen LUTs deep, where a balanced tree needs three.
  function automatic logic [32*64-1:0] crc_matrix(input int bits);
    logic [32*64-1:0] matrix;
    logic [31:0]       column;
    matrix = '0;
    for (int i = 0; i < 64; i++) begin
      column = (i < 32) ? crc_step(32'd1 << i, 32'd0, bits) : crc_step(32'd0, 32'd1 << (i - 32), bits);
      for (int k = 0; k < 32; k++) matrix[64*k + i] = column[k];
    end
    return matrix;
  endfunction

  localparam logic [32*64-1:0] CRC_WORD_MATRIX = crc_matrix(32);
  localparam logic [32*64-1:0] CRC_BYTE_MATRIX = crc_matrix(8);

  function automatic logic [31:0] crc_word(input logic [31:0] value, input logic [31:0] data);
    logic [31:0] next;
    for (int k = 0; k < 32; k++) next[k] = ^({data, value} & CRC_WORD_MATRIX[64*k +: 64]);
    return next;
  endfunction

  function automatic logic [31:0] crc_byte(input logic [31:0] value, input logic [7:0] data);
    logic [31:0] next;
    for (int k = 0; k < 32; k++) next[k] = ^({24'd0, data, value} & CRC_BYTE_MATRIX[64*k +: 64]);
    return next;
  endfunction

  logic busy;

  // Stop popping at the last word of a record, in either stage, until its
  // check ends. The pop needs no state decode, because pop_more is set only
  // as RUN starts and falls at the last pop.
  assign busy     = record_state != RECORD_IDLE || drain != 0;
  assign pop      = pop_more && !input_empty && !busy && !fetch_stop && !word_stop;
  assign aperture_lookup = aperture;

  // Counter port: initial codes while loading, updates while checking
  logic [17:0] load_low;

  always_comb begin
    counter_write         = 1'b0;
    counter_write_address = settle_address;
    counter_write_data    = counter_held;
    if (word_valid && state == RUN && word_delay && word_delay_word[0]) begin
      counter_write         = 1'b1;
      counter_write_address = word_delay_word[13:1];
      counter_write_data    = {word[24:16], word[8:0], load_low};
    end else if (update_settle) begin
      counter_write = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (settle_bits[j]) counter_write_data[9*j +: 9] = counter_held[9*j +: 9] - 9'd1;
      end
    end
  end

  assign counter_read_address = update_address;

  // Final judgements, registered every cycle from settled figures
  logic        finish_settled;
  logic [31:0] records_end;
  logic        crc_wrong;
  logic        header_wrong;
  logic        boundary_wrong;

  always_ff @(posedge sdram_clk) begin
    crc_wrong    <= ~crc != expected_crc;
    records_end  <= 32'h10000 + {records[27:0], 4'd0};
    header_wrong <= magic != TABLE_MAGIC || (beams != 16'd256 && beams != 16'd280)
                    || records == 0 || records > 32'(MAX_RECORDS) || records_end > 32'(length);
    boundary_wrong <= 1'b0;
    if (32'(at_first_count) != 32'(beams) || lowest_boundary < first_boundary
        || highest_boundary > last_boundary)
      boundary_wrong <= 1'b1;
  end

  always_ff @(posedge sdram_clk or posedge sdram_reset) begin
    if (sdram_reset) begin
      state            <= IDLE;
      slot             <= '0;
      length           <= '0;
      expected_crc     <= '0;
      fetch_valid      <= 1'b0;
      word_valid       <= 1'b0;
      fetch_stop       <= 1'b0;
      word_stop        <= 1'b0;
      check_valid      <= 1'b0;
      pop_index        <= '0;
      last_index       <= '0;
      pop_more         <= 1'b0;
      finish_settled   <= 1'b0;
      crc              <= '1;
      magic            <= '0;
      beams            <= '0;
      records          <= '0;
      first_boundary   <= '0;
      last_boundary    <= '0;
      image_table_id   <= '0;
      crc_bad          <= 1'b0;
      header_bad       <= 1'b0;
      order_bad        <= 1'b0;
      aperture_bad     <= 1'b0;
      code_bad         <= 1'b0;
      fifo_bad         <= 1'b0;
      boundary_bad     <= 1'b0;
      tail_bytes       <= '0;
      tail_word        <= '0;
      aperture_bad_flag <= '0;
      initial_valid    <= 1'b0;
      initial_hit      <= '0;
      record_low       <= '0;
      record_middle    <= '0;
      record_aperture  <= '0;
      record_state     <= RECORD_IDLE;
      increments       <= '0;
      beam             <= '0;
      boundary         <= '0;
      aperture         <= '0;
      nibbles_left     <= '0;
      nibble           <= '0;
      nibble_pick      <= 1'b0;
      have_previous    <= 1'b0;
      first_record     <= 1'b0;
      previous_key     <= '0;
      run_boundary     <= '0;
      run_level        <= '0;
      run_need         <= '0;
      at_first_count   <= '0;
      lowest_boundary  <= '0;
      highest_boundary <= '0;
      key_not_after    <= 1'b0;
      beam_outside     <= 1'b0;
      aperture_flagged <= 1'b0;
      boundary_same    <= 1'b0;
      need_full        <= 1'b0;
      at_first         <= 1'b0;
      update_valid     <= 1'b0;
      update_read      <= 1'b0;
      update_fetch     <= 1'b0;
      update_settle    <= 1'b0;
      update_bits      <= '0;
      read_bits        <= '0;
      fetch_bits       <= '0;
      settle_bits      <= '0;
      update_address   <= '0;
      read_address     <= '0;
      fetch_address    <= '0;
      settle_address   <= '0;
      counter_held     <= '0;
      drain            <= '0;
      entry_held       <= '0;
      mask_held        <= '0;
      refill_due       <= 1'b0;
      after_held       <= '0;
      gap_held         <= '0;
      refill_full      <= 1'b0;
      refill_step      <= '0;
      load_low         <= '0;
      result_send      <= 1'b0;
      result_out       <= '0;
    end else begin
      result_send <= 1'b0;
      fetch_valid <= pop;
      word_valid  <= fetch_valid;
      fetch_stop  <= pop && pop_record && pop_index[1:0] == 2'd3;
      word_stop   <= fetch_stop;
      check_valid <= word_valid && state == RUN;
      if (pop) pop_index <= pop_index + 1'b1;
      if (pop && pop_index == last_index) pop_more <= 1'b0;
      if (drain != 0) drain <= drain - 1'b1;
      finish_settled <= state == FINISH;

      // Flag a bad initial aperture a cycle after its lookup. The flag lands
      // four cycles after the word, a cycle after the earliest REPORT, but an
      // image that ends inside the initial apertures always fails its header
      // check, which is reported first.
      initial_valid <= check_valid && check_initial;
      initial_hit   <= '0;
      if (initial_hit != 0) aperture_bad <= 1'b1;
      if (initial_valid) begin
        for (int j = 0; j < 4; j++)
          initial_hit[j] <= initial_beam_ok[j] && (initial_outside[j] || 1'(initial_group[j] >> initial_stave[j]));
      end

      if (check_valid) begin
        // Header fields
        if (check_header) begin
          unique case (check_field)
            3'd0: magic <= check_word;
            3'd1: beams <= check_word[15:0];
            3'd2: records <= check_word;
            3'd3: begin
              first_boundary <= check_word[15:0];
              last_boundary  <= check_word[31:16];
            end
            3'd5: image_table_id <= check_word;
            default: ;
          endcase
        end

        // Aperture table entries
        if (check_table)
          aperture_bad_flag[check_entry] <= check_word[7:0] > check_word[15:8] || check_word[15:8] >= 8'd64;
      end

      unique case (state)
        // Take a commit; a length past the slot or inside the header fails at once
        IDLE: begin
          if (held_valid) begin
            slot         <= held_slot;
            length       <= held_too_long ? 21'(SLOT_BYTES) : held_length;
            expected_crc <= held_crc;
            crc_bad      <= 1'b0;
            header_bad   <= 1'b1;
            order_bad    <= 1'b0;
            aperture_bad <= 1'b0;
            code_bad     <= 1'b0;
            fifo_bad     <= 1'b0;
            boundary_bad <= 1'b0;
            if (held_too_long || held_too_short) begin
              state <= REPORT;
            end else begin
              state <= START;
            end
          end
        end

        START: begin
          last_index       <= 19'((length - 21'd1) >> 2);
          pop_more         <= 1'b1;
          pop_index        <= '0;
          crc              <= '1;
          crc_bad          <= 1'b0;
          header_bad       <= 1'b0;
          order_bad        <= 1'b0;
          aperture_bad     <= 1'b0;
          code_bad         <= 1'b0;
          fifo_bad         <= 1'b0;
          boundary_bad     <= 1'b0;
          have_previous    <= 1'b0;
          at_first_count   <= '0;
          aperture_bad_flag <= '0;
          state            <= RUN;
        end

        // Every word passes the CRC; the last partial word goes byte by byte
        RUN: begin
          if (word_valid) begin
            if (word_final && length[1:0] != 2'd0) begin
              tail_bytes <= length[1:0];
              tail_word  <= word;
              state      <= TAIL;
            end else begin
              crc <= crc_word(crc, word);
              if (word_final) state <= FINISH;
            end

            // Initial codes, two words to a counter word
            if (word_delay && !word_delay_word[0]) load_low <= {word[24:16], word[8:0]};

            // Record words
            if (record_here) begin
              unique case (word_quarter)
                2'd0: record_low <= word;
                2'd1: record_middle <= word;
                2'd2: record_aperture <= word[5:0];
                default: begin
                  increments   <= {record_middle, record_low};
                  beam         <= word[8:0];
                  boundary     <= word[31:16];
                  aperture     <= record_aperture;
                  record_state <= RECORD_LOOKUP;
                end
              endcase
            end
          end
        end

        TAIL: begin
          crc        <= crc_byte(crc, tail_word[7:0]);
          tail_word  <= tail_word >> 8;
          tail_bytes <= tail_bytes - 1'b1;
          if (tail_bytes == 2'd1) state <= FINISH;
        end

        // Header ranges, the boundaries, then the first failing reason. The
        // judgements lag a cycle, so the first cycle here only lets them settle.
        FINISH: begin
          if (!busy && finish_settled) begin
            state <= REPORT;
            if (crc_wrong) crc_bad <= 1'b1;
            if (header_wrong) header_bad <= 1'b1;
            if (boundary_wrong) boundary_bad <= 1'b1;
          end
        end

        // Wait for the crossing, so that no result is merged into another
        REPORT: if (!result_busy && !result_send) begin
          result_send <= 1'b1;
          result_out[6:4] <= {1'b1, slot};
          if (crc_bad)           result_out[3:0] <= REASON_CRC;
          else if (header_bad)   result_out[3:0] <= REASON_HEADER;
          else if (order_bad)    result_out[3:0] <= REASON_ORDER;
          else if (aperture_bad) result_out[3:0] <= REASON_APERTURE;
          else if (code_bad)     result_out[3:0] <= REASON_CODE;
          else if (fifo_bad)     result_out[3:0] <= REASON_FIFO;
          else if (boundary_bad) result_out[3:0] <= REASON_BOUNDARY;
          else                   result_out[3:0] <= 4'd0;
          state <= IDLE;
        end

        default: state <= IDLE;
      endcase

      // Counter updates: read, bank register, select, then lower and write back
      update_valid   <= nibble_pick;
      if (nibble_pick) begin
        update_address <= {beam, nibble};
        update_bits    <= increments[4*nibble +: 4];
      end
      update_read    <= update_valid;
      read_bits      <= update_bits;
      read_address   <= update_address;
      update_fetch   <= update_read;
      fetch_bits     <= read_bits;
      fetch_address  <= read_address;
      update_settle  <= update_fetch;
      settle_bits    <= fetch_bits;
      settle_address <= fetch_address;
      counter_held   <= bank_selected;
      if (update_settle) begin
        for (int j = 0; j < 4; j++)
          if (settle_bits[j] && counter_held[9*j +: 9] == 9'd0) code_bad <= 1'b1;
      end

      nibble_pick <= 1'b0;

      unique case (record_state)
        // Compare the record with the running state; the results act next cycle
        RECORD_LOOKUP: begin
          record_state     <= RECORD_HOLD;
          key_not_after    <= have_previous && {boundary, beam} <= previous_key;
          first_record     <= !have_previous;
          previous_key     <= {boundary, beam};
          have_previous    <= 1'b1;
          beam_outside     <= 16'(beam) >= beams;
          aperture_flagged <= aperture_bad_flag[aperture];
          boundary_same    <= boundary == run_boundary;
          need_full        <= run_need + 1'b1 > run_level;
          at_first         <= boundary == first_boundary;
          for (int q = 0; q < 16; q++) nibbles_left[q] <= increments[4*q +: 4] != 4'd0;

          // Level left and samples passed, used only at a new boundary
          after_held   <= run_level - run_need;
          gap_held     <= boundary - run_boundary;
        end

        // Order, beam and aperture flags; FIFO model, full at the first boundary
        RECORD_HOLD: begin
          entry_held   <= aperture_entry;
          record_state <= RECORD_MASK;
          if (key_not_after) order_bad <= 1'b1;
          if (beam_outside || aperture_flagged) aperture_bad <= 1'b1;

          if (first_record) begin
            run_boundary    <= boundary;
            run_level       <= 12'(PREFETCH_RECORDS);
            run_need        <= 12'd1;
            lowest_boundary <= boundary;
          end else if (boundary_same) begin
            if (need_full) fifo_bad <= 1'b1;
            if (run_need != 12'hFFF) run_need <= run_need + 1'b1;
          end else begin
            run_boundary <= boundary;
            refill_due   <= 1'b1;
            run_need     <= 12'd1;
          end
          highest_boundary <= boundary;
          if (at_first && at_first_count != 12'hFFF) at_first_count <= at_first_count + 1'b1;
        end

        // Stave mask off the held entry; the refill of the FIFO model in two steps
        RECORD_MASK: begin
          mask_held    <= aperture_mask(entry_held[5:0], entry_held[11:6]);
          record_state <= RECORD_CHECK;
          refill_full  <= gap_held >= 16'd14;
          refill_step  <= 11'(gap_held[3:0]) * 11'(GUARANTEED_RECORDS_PER_SAMPLE);
        end

        RECORD_CHECK: begin
          if ((increments & ~mask_held) != 0) aperture_bad <= 1'b1;
          if (refill_due)
            run_level <= (refill_full || 13'(after_held) + 13'(refill_step) > 13'(PREFETCH_RECORDS))
                         ? 12'(PREFETCH_RECORDS) : 12'(after_held) + 12'(refill_step);
          refill_due   <= 1'b0;
          if (beam < 9'(MAX_BEAMS)) record_state <= RECORD_UPDATE;
          else                      record_state <= RECORD_IDLE;
          if (beam >= 9'(MAX_BEAMS)) drain <= DRAIN_CYCLES;
        end

        // Pick each counter word that has a set bit; it is lowered five cycles later
        RECORD_UPDATE: begin
          if (nibbles_left == 0) begin
            record_state <= RECORD_IDLE;
            drain        <= DRAIN_CYCLES;
          end else begin
            nibbles_left[nibble_first] <= 1'b0;
            nibble       <= nibble_first;
            nibble_pick  <= 1'b1;
          end
        end

        default: ;
      endcase
    end
  end

  // Table figures per slot, kept over an sdram reset because the slot
  // states in the core domain survive it
  always_ff @(posedge sdram_clk) begin
    if (state == REPORT && !crc_bad && !header_bad && !order_bad && !aperture_bad && !code_bad
        && !fifo_bad && !boundary_bad) begin
      table_id[slot]    <= image_table_id;
      table_beams[slot] <= beams[8:0];
    end
  end

endmodule
