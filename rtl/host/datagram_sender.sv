// Datagram sender
module datagram_sender
  import host_pkg::*;
#(
  parameter int LEVEL_BITS = 10
) (
  input  logic                  clk,
  input  logic                  reset,

  // Reply frames from the core, committed whole
  input  logic                  reply_hold,
  input  logic                  reply_descriptor_valid,
  input  reply_descriptor_t     reply_descriptor,
  output logic                  reply_descriptor_ready,
  input  logic                  reply_word_valid,
  input  logic [31:0]           reply_word_data,
  output logic                  reply_word_ready,
  input  logic [LEVEL_BITS-1:0] reply_level,

  // Data payloads: 0 volume merger, 1 snapshot
  input  logic [1:0]            payload_valid,
  output logic [1:0]            payload_ready,
  input  logic [1:0][31:0]      payload_data,
  input  logic [1:0]            payload_last,
  input  logic [1:0][15:0]      payload_length,

  // Addresses
  input  logic                  destination_valid,
  input  logic [47:0]           destination_mac,
  input  logic [31:0]           destination_ip,
  input  logic [47:0]           station_mac,
  input  logic [31:0]           station_ip,
  input  logic [15:0]           data_port,

  // Transmitter
  output logic                  frame_valid,
  output logic [10:0]           frame_bytes,
  input  logic                  frame_ready,
  output logic                  word_valid,
  output logic [31:0]           word_data,
  input  logic                  word_ready,
  input  logic                  underrun
);

  localparam int HEADER_WORDS  = 11;
  localparam int BUFFER_WORDS  = 512;
  localparam int PAYLOAD_WORDS = MAX_UDP_PAYLOAD / 4;

  typedef enum logic [2:0] { EMPTY, FILLING, SETTLE, HEADER, READY } buffer_state_t;
  typedef enum logic [1:0] { IDLE, START, SEND } state_t;

  buffer_state_t buffer_state;
  state_t        state;
  logic          source_reply;
  logic          send_done, data_done;

  // SEND split by source, set and cleared with the state
  logic          sending_reply, sending_data;

  // Data datagram buffer: the headers in words 0 to 10, the payload behind
  logic [31:0] buffer [0:BUFFER_WORDS-1];
  logic [8:0]  write_pointer, read_pointer;
  logic [31:0] buffer_output, buffer_word;
  logic        buffer_write;
  logic [31:0] buffer_write_data;
  logic        fill_source, last_source, fill_bad;
  logic [15:0] held_length;
  logic [8:0]  last_pointer;
  logic [3:0]  header_index;
  logic [2:0]  settle;
  logic        pick, accept;

  // Fill from one source at a time, alternating when both wait
  assign pick   = (payload_valid[0] && payload_valid[1]) ? ~last_source : payload_valid[1];
  assign accept = buffer_state == FILLING && payload_valid[fill_source];

  always_comb begin
    payload_ready = '0;
    if (buffer_state == FILLING) payload_ready[fill_source] = 1'b1;
  end

  // Size up each source's payload before the pick, so the source choice
  // only selects between finished values. The choice starts at the valid
  // of another unit and would otherwise pass through both adders.
  logic [1:0][8:0] source_last_pointer;
  logic [1:0]      source_bad;

  always_comb begin
    for (int source = 0; source < 2; source++) begin
      source_last_pointer[source] = 9'((payload_length[source] + 16'd3) >> 2) + 9'(HEADER_WORDS - 1);
      source_bad[source]          = payload_length[source] > 16'(MAX_UDP_PAYLOAD) || payload_length[source] == 16'd0;
    end
  end

  // Header sum without the identification, in registered steps while the
  // buffer settles
  logic [15:0] ip_identifier;
  logic [15:0] total_length, udp_length;
  logic [17:0] sum_fixed, sum_source, sum_destination;
  logic [19:0] sum_total;
  logic [16:0] sum_folded;
  logic [15:0] header_sum;

  always_ff @(posedge clk) begin
    total_length    <= held_length + 16'd28;
    udp_length      <= held_length + 16'd8;
    sum_fixed       <= 18'h4500 + 18'h4000 + 18'h4011 + 18'(total_length);
    sum_source      <= 18'(station_ip[31:16]) + 18'(station_ip[15:0]);
    sum_destination <= 18'(destination_ip[31:16]) + 18'(destination_ip[15:0]);
    sum_total       <= 20'(sum_fixed) + 20'(sum_source) + 20'(sum_destination);
    sum_folded      <= ones_fold_high(sum_total);
    header_sum      <= ones_fold_carry(sum_folded);
  end

  // Header words, two pad bytes first
  function automatic logic [31:0] header_field(input logic [3:0] index);
    case (index)
      4'd0:    return {16'h0, destination_mac[47:32]};
      4'd1:    return destination_mac[31:0];
      4'd2:    return station_mac[47:16];
      4'd3:    return {station_mac[15:0], ETHERTYPE_IPV4};
      4'd4:    return {16'h4500, total_length};
      4'd5:    return 32'h0000_4000;
      4'd6:    return {IP_TTL, PROTOCOL_UDP, 16'h0};
      4'd7:    return station_ip;
      4'd8:    return destination_ip;
      4'd9:    return {COMMAND_PORT, data_port};
      default: return {udp_length, 16'h0};
    endcase
  endfunction

  function automatic logic [7:0] header_byte(input logic [3:0] index, input int lane);
    logic [31:0] field;
    field = header_field(index);
    return field[8*lane +: 8];
  endfunction

  // Step the header index
  logic [3:0] header_index_next;

  always_comb begin
    header_index_next = header_index;
    if (accept && payload_last[fill_source]) header_index_next = '0;
    if (buffer_state == HEADER)              header_index_next = header_index + 1'b1;
  end

  // Choose each byte lane of the header word from its own copy of the
  // index. The copies are equal, so they are kept, or synthesis merges
  // them back into one register that drives every lane.
  logic [31:0] header_data;

  for (genvar lane = 0; lane < 4; lane++) begin : lanes
    (* keep *) logic [3:0] index_copy;

    (* keep *)
    always_ff @(posedge clk or posedge reset) begin
      if (reset) index_copy <= '0;
      else       index_copy <= header_index_next;
    end

    always_ff @(posedge clk) begin
      header_data[8*lane +: 8] <= header_byte(index_copy, lane);
    end
  end

  // Write each header word one cycle after it is chosen, so the field
  // multiplexer ends in a register and the buffer input sees a 3:1 choice.
  // The last word lands in the first READY cycle, long before it is read.
  logic        header_write;
  logic [3:0]  header_address;

  always_ff @(posedge clk) begin
    header_address <= header_index;
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) header_write <= 1'b0;
    else       header_write <= buffer_state == HEADER;
  end

  assign buffer_write      = (accept && !fill_bad) || header_write;
  assign buffer_write_data = header_write ? header_data : payload_data[fill_source];

  always_ff @(posedge clk) begin
    if (buffer_write) buffer[header_write ? 9'(header_address) : write_pointer] <= buffer_write_data;
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      buffer_state  <= EMPTY;
      fill_source   <= 1'b0;
      last_source   <= 1'b1;
      fill_bad      <= 1'b0;
      held_length   <= '0;
      last_pointer  <= '0;
      write_pointer <= '0;
      header_index  <= '0;
      settle        <= '0;
    end else begin
      header_index <= header_index_next;
      case (buffer_state)
        EMPTY: begin
          if (payload_valid != 2'b00) begin
            buffer_state  <= FILLING;
            fill_source   <= pick;
            last_source   <= pick;
            write_pointer <= 9'(HEADER_WORDS);
            held_length   <= payload_length[pick];
            last_pointer  <= source_last_pointer[pick];
            fill_bad      <= source_bad[pick];
          end
        end

        // Take a whole payload. A wrong length or no session drops it.
        FILLING: begin
          if (accept) begin
            if (!fill_bad) write_pointer <= write_pointer + 1'b1;
            if (write_pointer == 9'(HEADER_WORDS + PAYLOAD_WORDS)) fill_bad <= 1'b1;
            if (payload_last[fill_source]) begin
              settle <= '0;
              if (!fill_bad && destination_valid && write_pointer == last_pointer) buffer_state <= SETTLE;
              else                                                                 buffer_state <= EMPTY;
            end
          end
        end

        SETTLE: begin
          settle <= settle + 1'b1;
          if (settle == 3'd7) buffer_state <= HEADER;
        end

        HEADER: begin
          if (header_index == 4'(HEADER_WORDS - 1)) buffer_state <= READY;
        end

        READY: if (data_done) buffer_state <= EMPTY;

        default: buffer_state <= EMPTY;
      endcase
    end
  end

  // Read the buffer through two registers, one word every three cycles,
  // which is faster than the transmitter takes them
  logic [1:0] fetch_step;

  always_ff @(posedge clk) begin
    buffer_output <= buffer[read_pointer];
    buffer_word   <= buffer_output;
  end

  // Start a reply once all its words have crossed
  logic [10:0]           reply_bytes;
  logic [9:0]            reply_words;
  logic [LEVEL_BITS-1:0] reply_level_seen;
  logic                  reply_complete, reply_waiting;
  logic [1:0]            idle_cycles;

  assign reply_bytes = reply_descriptor.bytes;
  assign reply_words = 10'((reply_bytes + 11'd3) >> 2);

  // The level passes two registers, so wait three cycles in IDLE before
  // trusting it after the last pop. The level is compared in bytes, which
  // equals the word compare and keeps the rounding adder off the descriptor
  // read.
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      reply_level_seen <= '0;
      reply_complete   <= 1'b0;
      idle_cycles      <= '0;
    end else begin
      reply_level_seen <= reply_level;
      reply_complete   <= reply_descriptor_valid && 13'({reply_level_seen, 2'b00}) >= 13'(reply_bytes);
      if (state != IDLE)          idle_cycles <= '0;
      else if (idle_cycles != 2'd3) idle_cycles <= idle_cycles + 1'b1;
    end
  end

  assign reply_waiting = reply_descriptor_valid && !reply_hold && reply_complete && idle_cycles == 2'd3;
  assign reply_descriptor_ready = (state == IDLE) && reply_waiting;

  // Words pass through a two-entry stage, so no block RAM output reaches
  // the transmitter logic in the same cycle
  logic        push_valid, push_ready, push, data_push, fetched;
  logic [31:0] push_data;
  logic [9:0]  words_left;
  logic        final_word;

  fifo_stage #(.WIDTH(32)) word_stage (
    .clk(clk), .reset(reset), .flush(underrun),
    .in_valid(push_valid), .in_data(push_data), .in_ready(push_ready),
    .out_valid(word_valid), .out_data(word_data), .out_ready(word_ready), .count()
  );

  // Number every IPv4 frame as it leaves, so replies and data datagrams
  // share one identification sequence. Words 5 and 6 of the frame get the
  // number and the completed header checksum.
  logic        frame_ipv4;
  logic [15:0] frame_header_sum, frame_checksum;
  logic [16:0] frame_sum;
  logic [3:0]  push_index;
  logic [31:0] source_word;

  always_ff @(posedge clk) begin
    frame_sum      <= {1'b0, frame_header_sum} + {1'b0, ip_identifier};
    frame_checksum <= ~ones_fold_carry(frame_sum);
  end

  always_comb begin
    source_word = source_reply ? reply_word_data : buffer_word;
    push_data   = source_word;
    if (frame_ipv4 && push_index == 4'd5) push_data = {ip_identifier, 16'h4000};
    if (frame_ipv4 && push_index == 4'd6) push_data = {source_word[31:16], frame_checksum};
  end

  // Push from the send flags, so no push term decodes the state or picks
  // between the sources. The data frame's end is formed apart from the
  // reply's, which keeps the reply stage out of the buffer release.
  assign fetched          = fetch_step == 2'd2;
  assign push_valid       = (sending_reply && reply_word_valid) || (sending_data && fetched);
  assign push             = push_valid && push_ready;
  assign data_push        = sending_data && fetched && push_ready;
  assign reply_word_ready = sending_reply && push_ready;
  assign send_done        = (push && final_word) || ((sending_reply || sending_data) && underrun);
  assign data_done        = (data_push && final_word) || (sending_data && underrun);

  // Frame scheduler: a waiting reply goes before the next data datagram
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      state         <= IDLE;
      source_reply  <= 1'b0;
      words_left    <= '0;
      final_word    <= 1'b0;
      read_pointer  <= '0;
      fetch_step    <= '0;
      frame_valid   <= 1'b0;
      frame_bytes   <= '0;
      ip_identifier <= '0;
      frame_ipv4       <= 1'b0;
      frame_header_sum <= '0;
      push_index       <= '0;
      sending_reply    <= 1'b0;
      sending_data     <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          read_pointer <= '0;
          fetch_step   <= '0;
          push_index   <= '0;
          if (reply_waiting) begin
            source_reply     <= 1'b1;
            frame_ipv4       <= reply_descriptor.ipv4;
            frame_header_sum <= reply_descriptor.header_sum;
            words_left   <= reply_words;
            final_word   <= reply_words == 10'd1;
            frame_bytes  <= reply_bytes;
            frame_valid  <= 1'b1;
            state        <= START;
          end else if (buffer_state == READY) begin
            source_reply     <= 1'b0;
            frame_ipv4       <= 1'b1;
            frame_header_sum <= header_sum;
            words_left   <= 10'(HEADER_WORDS) + 10'((held_length + 16'd3) >> 2);
            final_word   <= 1'b0;
            frame_bytes  <= 11'(held_length) + 11'd44;
            frame_valid  <= 1'b1;
            state        <= START;
          end
        end

        START: begin
          if (frame_ready) begin
            frame_valid   <= 1'b0;
            state         <= SEND;
            sending_reply <= source_reply;
            sending_data  <= !source_reply;
          end
        end

        SEND: begin
          // Flag the last word a push ahead to keep the count compare off
          // the frame end decision
          if (push) begin
            words_left <= words_left - 1'b1;
            final_word <= words_left == 10'd2;
          end
          if (push && push_index != 4'd15) push_index <= push_index + 1'b1;
          if (fetch_step != 2'd2) fetch_step <= fetch_step + 1'b1;
          if (data_push) begin
            read_pointer <= read_pointer + 1'b1;
            fetch_step   <= '0;
          end
          if (send_done) begin
            state         <= IDLE;
            sending_reply <= 1'b0;
            sending_data  <= 1'b0;
            if (frame_ipv4) ip_identifier <= ip_identifier + 1'b1;
          end
        end

        default: begin
          state         <= IDLE;
          sending_reply <= 1'b0;
          sending_data  <= 1'b0;
        end
      endcase
    end
  end

endmodule
