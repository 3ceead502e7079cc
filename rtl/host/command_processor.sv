// Host command processor
module command_processor
  import sonar_pkg::SLOT_BASE_WORD;
  import host_pkg::*;
#(
  parameter int LEVEL_BITS = 10
) (
  input  logic                  clk,
  input  logic                  reset,

  // Received frames, committed whole
  input  logic                  rx_hold,
  input  logic                  rx_descriptor_valid,
  input  rx_descriptor_t        rx_descriptor,
  output logic                  rx_descriptor_ready,
  input  logic                  rx_word_valid,
  input  logic [31:0]           rx_word_data,
  output logic                  rx_word_ready,

  // Reply frames
  input  logic                  tx_hold,
  output logic                  reply_word_valid,
  output logic [31:0]           reply_word_data,
  input  logic [LEVEL_BITS-1:0] reply_level,
  output logic                  reply_descriptor_valid,
  output reply_descriptor_t     reply_descriptor,
  input  logic [5:0]            reply_descriptor_level,

  // Station and data destination
  input  logic [47:0]           station_mac,
  input  logic [31:0]           station_ip,
  output logic                  destination_valid,
  output logic [47:0]           destination_mac,
  output logic [31:0]           destination_ip,

  // Register bus master
  output logic                  reg_valid,
  output logic                  reg_write,
  output logic [15:0]           reg_address,
  output logic [31:0]           reg_wdata,
  input  logic                  reg_ready,
  input  logic [31:0]           reg_rdata,
  input  logic [2:0]            reg_status,

  // Slot control
  input  logic [3:0]            slot_write_allowed,
  input  logic [15:0]           slot_state,
  output logic                  slot_write_valid,
  output logic [1:0]            slot_write,
  output logic                  slot_select_valid,
  output logic [1:0]            slot_select,
  input  logic                  slot_select_done,
  input  logic                  slot_select_refused,
  output logic                  slot_commit_valid,
  output logic [1:0]            slot_commit,
  output logic [31:0]           commit_length,
  output logic [31:0]           commit_crc,

  // Slot data towards the SDRAM client
  input  logic                  sdram_hold,
  output logic                  burst_valid,
  output logic [32:0]           burst,
  input  logic [4:0]            burst_level,
  output logic                  data_valid,
  output logic [31:0]           data,
  input  logic [LEVEL_BITS-1:0] data_level,
  input  logic [5:0]            bursts_written,

  // Snapshot
  output logic                  snapshot_arm,
  input  logic                  snapshot_busy
);

  // Frame memory: received frame in words 0 to 383, stored reply from 384,
  // unstored replies from 456
  localparam int          HEADER_WORDS = 17;
  localparam int          FRAME_WORDS  = 384;
  localparam logic [8:0]  STORE_BASE   = 9'd384;
  localparam logic [8:0]  SCRATCH_BASE = 9'd456;

  // No step reads a word in the cycle in which it is written, so the block
  // RAM needs no bypass logic for a read during a write
  (* no_rw_check *) logic [31:0] memory [0:511];
  logic        memory_write, memory_write_q;
  logic [8:0]  memory_write_address, memory_write_address_q;
  logic [31:0] memory_write_data, memory_write_data_q;
  logic [8:0]  memory_read_address;
  logic [31:0] memory_output, memory_read_data;

  // Writes land a cycle after their step. Register the block RAM output
  // once more, so reads take two cycles.
  always_ff @(posedge clk) begin
    memory_write_q         <= memory_write;
    memory_write_address_q <= memory_write_address;
    memory_write_data_q    <= memory_write_data;
    if (memory_write_q) memory[memory_write_address_q] <= memory_write_data_q;
    memory_output    <= memory[memory_read_address];
    memory_read_data <= memory_output;
  end

  // FIFO room from levels registered twice, with a margin of four entries
  // for the pushes that the levels do not show yet
  localparam int FIFO_WORDS = 1 << (LEVEL_BITS - 1);

  logic [LEVEL_BITS-1:0] reply_level_seen, data_level_seen, reply_free, data_free;
  logic [5:0]            reply_descriptor_level_seen;
  logic [4:0]            burst_level_seen;
  logic                  reply_descriptor_room, burst_room;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      reply_level_seen            <= '0;
      data_level_seen             <= '0;
      reply_descriptor_level_seen <= '0;
      burst_level_seen            <= '0;
      reply_free                  <= '0;
      data_free                   <= '0;
      reply_descriptor_room       <= 1'b0;
      burst_room                  <= 1'b0;
    end else begin
      reply_level_seen            <= reply_level;
      data_level_seen             <= data_level;
      reply_descriptor_level_seen <= reply_descriptor_level;
      burst_level_seen            <= burst_level;
      reply_free                  <= LEVEL_BITS'(FIFO_WORDS - 4) - reply_level_seen;
      data_free                   <= LEVEL_BITS'(FIFO_WORDS - 4) - data_level_seen;
      reply_descriptor_room       <= reply_descriptor_level_seen < 6'd28;
      burst_room                  <= burst_level_seen < 5'd12;
    end
  end

  // Register the station address where it arrives, because the register
  // file that holds it is placed away from the header compares
  logic [47:0] own_mac;
  logic [31:0] own_ip;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      own_mac <= '0;
      own_ip  <= '0;
    end else begin
      own_mac <= station_mac;
      own_ip  <= station_ip;
    end
  end

  typedef enum logic [5:0] {
    WAIT_FRAME, COPY, COPY_END, DRAIN, CLASSIFY, CHECK_SUM, CHECK_FOLD, CHECK_PAYLOAD, CHECK_RESULT, DECIDE,
    PRECHECK, PREPARE,
    COMMAND,
    READ_BUS, READ_TAIL,
    WRITE_SCAN, WRITE_STEP, WRITE_SETUP, WRITE_FETCH, WRITE_FETCH_NEXT, WRITE_WAIT, WRITE_TAKE, WRITE_BUS,
    SLOT_PLAN, SLOT_ROOM, SLOT_STREAM, SLOT_BURST, COMMIT_WAIT, SELECT_WAIT,
    FINISH, SUM, SUM_ADD, SUM_FOLD, SUM_CARRY, EMIT_WAIT, EMIT, DESCRIPTOR
  } state_t;

  typedef enum logic [1:0] { REPLY_ARP, REPLY_ICMP, REPLY_UDP } reply_kind_t;

  // Keep the state one-hot, so each step decodes from a single flip-flop
  (* fsm_encoding = "one-hot" *) state_t state;
  logic [31:0] header [0:HEADER_WORDS-1];
  logic [9:0]  frame_last;

  // Received words pass one register before their many users
  logic                    copy_valid;
  logic [31:0]             copy_data;
  logic [8:0]              copy_index;
  logic [HEADER_WORDS-1:0] header_write;
  logic [10:0] frame_bytes;
  logic [9:0]  word_index;

  // Header fields
  logic [47:0] eth_destination, eth_source;
  logic [15:0] ethertype;
  logic [15:0] ip_total_length;
  logic [31:0] ip_source;
  logic [15:0] udp_source_port, udp_destination_port, udp_length;
  logic [7:0]  opcode;
  logic [15:0] command_session, command_sequence, payload_length;
  logic [47:0] arp_sender_mac;
  logic [31:0] arp_sender_ip;

  assign eth_destination      = {header[0][15:0], header[1]};
  assign eth_source           = {header[2], header[3][31:16]};
  assign ethertype            = header[3][15:0];
  assign ip_total_length      = header[4][15:0];
  assign ip_source            = header[7];
  assign udp_source_port      = header[9][31:16];
  assign udp_destination_port = header[9][15:0];
  assign udp_length           = header[10][31:16];
  assign opcode               = header[11][7:0];
  assign command_session      = header[12][31:16];
  assign command_sequence     = header[12][15:0];
  assign payload_length       = header[13][31:16];
  assign arp_sender_mac       = {header[6], header[7][31:16]};
  assign arp_sender_ip        = {header[7][15:0], header[8][31:16]};

  // Payload checksum of ICMP and UDP, summed while the frame is copied: the
  // words are masked at the end of the IP payload (ICMP) or of the UDP
  // datagram, then added in two registered steps
  logic [9:0]  payload_end_word;
  logic        copy_beyond, copy_at_end;
  logic [1:0]  payload_end_lane;
  logic        sum_valid, pair_valid;
  logic [15:0] sum_high, sum_low;
  logic [16:0] pair_sum;
  logic [25:0] payload_sum;
  logic [17:0] pseudo_a, pseudo_b;
  logic [19:0] pseudo_sum;
  logic [25:0] payload_total;
  logic [16:0] payload_folded;
  logic [11:0] payload_length_field;
  logic [11:0] payload_end;

  // End of the checked bytes in padded frame positions (two pad bytes)
  assign payload_length_field = (header[6][23:16] == PROTOCOL_UDP) ? rx_word_data[27:16]
                                                                    : header[4][11:0] - 12'd20;
  assign payload_end          = 12'd36 + payload_length_field;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      payload_end_word <= '0;
      payload_end_lane <= '0;
      copy_beyond      <= 1'b0;
      copy_at_end      <= 1'b0;
      sum_valid        <= 1'b0;
      sum_high         <= '0;
      sum_low          <= '0;
      pair_valid       <= 1'b0;
      pair_sum         <= '0;
      payload_sum      <= '0;
    end else begin
      sum_valid  <= 1'b0;
      pair_valid <= sum_valid;
      pair_sum   <= {1'b0, sum_high} + {1'b0, sum_low};
      if (state == WAIT_FRAME) payload_sum <= '0;
      else if (pair_valid)     payload_sum <= payload_sum + 26'(pair_sum);

      // The end comes from word 10 as it is taken, and each later word is
      // compared with it as it is taken
      if (state == COPY && rx_word_valid && word_index == 10'd10) begin
        payload_end_word <= 10'(payload_end[11:2]);
        payload_end_lane <= payload_end[1:0];
      end
      copy_beyond <= word_index >= 10'd11 && word_index > payload_end_word;
      copy_at_end <= word_index >= 10'd11 && word_index == payload_end_word;

      if (copy_valid && copy_index >= 9'd9) begin
        sum_valid <= 1'b1;
        sum_high  <= copy_data[31:16];
        sum_low   <= copy_data[15:0];
        if (copy_beyond) begin
          sum_high <= '0;
          sum_low  <= '0;
        end else if (copy_at_end) begin
          case (payload_end_lane)
            2'd0: begin
              sum_high <= '0;
              sum_low  <= '0;
            end
            2'd1: begin
              sum_high <= {copy_data[31:24], 8'h0};
              sum_low  <= '0;
            end
            2'd2: sum_low <= '0;
            default: sum_low <= {copy_data[15:8], 8'h0};
          endcase
        end
      end
    end
  end

  // Classification, registered
  logic        is_arp_request, is_ipv4, is_echo, is_udp, is_command_udp, command_header_ok, ip_length_fits;
  logic [19:0] ip_header_sum_low, ip_header_sum_high, ip_header_sum;
  logic [16:0] ip_header_pair [5];
  logic [16:0] ip_length_end, payload_end_udp;
  logic        payload_length_ok, udp_length_match;
  logic [16:0] ip_header_folded;

  // Partial address compares, registered a step ahead of the classification
  logic        to_own_mac, to_broadcast, arp_fixed_ok, arp_target_own, ipv4_fixed_ok, ip_target_own;
  logic [5:0]  own_mac_slices, broadcast_slices;
  logic [3:0]  arp_target_slices, ip_target_slices;

  // Command decode, registered one step ahead of its use
  logic        is_open, nonce_match, session_match, sequence_next, sequence_repeat;
  logic        ip_header_ok, echo_ok, command_ok;
  logic        op_read, op_write, op_slot_write, op_slot_commit, op_slot_select, op_snapshot;
  logic        open_ok, open_new, open_same, run_bad_session, run_replay, run_discard, run_execute;
  logic        reply_long;
  logic        execute_next;
  logic        exec_read, exec_write, exec_slot_write, exec_commit, exec_select, exec_snapshot;
  logic [2:0]  early_status;
  logic        fits, read_shape_ok, slot_shape_ok, slot_number_ok, slot_range_ok;
  logic        slot_writable, length_is_0, length_is_1, length_is_4, length_is_10;

  // Session state
  logic        session_open;
  logic [31:0] session_nonce;
  logic [15:0] last_sequence;
  logic        stored_valid;
  logic [8:0]  stored_length;

  // Number the sessions outside every reset
  // A core reset closes the session and keeps its number, so the next OPEN
  // takes a number that no command sent before the reset carries. The
  // initial value is the configuration state of these flip-flops.
  logic [15:0] session = '0;
  logic [15:0] session_following = 16'd1;

  always_ff @(posedge clk) begin
    session_following <= (session == 16'hFFFF) ? 16'd1 : session + 1'b1;
    if (state == COMMAND && open_new) session <= session_following;
  end

  // Reply being built. The kind is held once more as one flag per kind for
  // the header word selects, so that they share no logic with the
  // descriptor or the SUM steps.
  reply_kind_t reply_kind;
  (* keep *) logic header_arp, header_icmp, header_udp;
  logic [8:0]  reply_base;
  logic [8:0]  reply_length;
  logic [2:0]  status;
  logic [7:0]  reply_index_byte;
  logic [15:0] reply_session;
  logic [15:0] reply_open_session;
  logic        reply_stored;
  logic        body_written;
  logic [2:0]  finish_step;

  // Command work registers
  logic [6:0]  count;
  logic [6:0]  item;
  logic [10:0] byte_offset;
  logic [7:0]  pending_byte;
  logic        write_refused;
  logic        scan_stop, scan_bad;
  logic [31:0] fetched;
  logic [1:0]  slot;
  logic [23:0] sdram_address;
  logic [8:0]  words_left;
  logic [8:0]  burst_length;
  logic [8:0]  data_index;
  logic [15:0] previous_word;
  logic [9:0]  page_room, burst_limit;

  // Burst limit: 256 words and the end of the 512-word page
  assign page_room   = 10'd512 - {1'b0, sdram_address[8:0]};
  assign burst_limit = (page_room > 10'd256) ? 10'd256 : page_room;

  // Reply emission
  logic [9:0]  emit_index, emit_words, emit_last;
  logic [10:0] emit_bytes;
  logic [15:0] reply_total_length;
  logic [15:0] reply_udp_length;
  logic [16:0] own_ip_pair, source_ip_pair;
  logic [17:0] address_sum;
  logic [19:0] checksum_base, checksum_total;
  logic [16:0] checksum_folded, echo_sum;
  logic [15:0] ip_checksum, icmp_checksum;
  logic [15:0] echo_checksum_inverted;

  // Fixed words of the reply IPv4 header sum: version and length, flags,
  // and the TTL with the protocol
  localparam logic [19:0] CHECKSUM_FIXED_UDP  = 20'h4500 + 20'h4000 + 20'({IP_TTL, PROTOCOL_UDP});
  localparam logic [19:0] CHECKSUM_FIXED_ICMP = 20'h4500 + 20'h4000 + 20'({IP_TTL, PROTOCOL_ICMP});

  // Echo reply checksum: the type drops from 8 to 0 (RFC 1624, equation 3)
  assign echo_checksum_inverted = ~header[9][15:0];

  // Add the address halves of the IP checksum ahead of SUM, two cycles
  // behind the addresses. The source address holds from the frame copy on,
  // and a write of the station address lands at least five cycles before
  // the SUM step of its own reply.
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      own_ip_pair    <= '0;
      source_ip_pair <= '0;
      address_sum    <= '0;
    end else begin
      own_ip_pair    <= 17'(own_ip[31:16]) + 17'(own_ip[15:0]);
      source_ip_pair <= 17'(ip_source[31:16]) + 17'(ip_source[15:0]);
      address_sum    <= 18'(own_ip_pair) + 18'(source_ip_pair);
    end
  end

  logic [31:0] emit_word;
  logic [9:0]  stream_step;

  // Flag stream_step >= 2 in a register, so that the FIFO push needs no compare
  logic        stream_data;

  // Command decode helpers
  logic [3:0]  slot_state_of [4];
  logic        slot_idle, slot_checking_any;
  logic [1:0]  payload_slot;
  logic [31:0] payload_offset;
  logic [10:0] slot_data_bytes, slot_bytes;
  logic [20:0] slot_end;
  logic        read_wrapped;
  logic [16:0] read_address_next;
  logic        payload_fits;

  for (genvar s = 0; s < 4; s++) begin : slot_fields
    assign slot_state_of[s] = slot_state[4*s +: 4];
  end

  assign payload_slot     = header[14][25:24];
  assign payload_offset   = {header[14][15:0], header[15][31:16]};
  assign slot_data_bytes  = 11'(payload_length) - 11'd6;
  assign slot_idle        = slot_state_of[payload_slot] == SLOT_EMPTY
                            || slot_state_of[payload_slot] == SLOT_COMMITTED
                            || slot_state_of[payload_slot] == SLOT_REJECTED;
  assign slot_checking_any = slot_state_of[0] == SLOT_CHECKING || slot_state_of[1] == SLOT_CHECKING
                             || slot_state_of[2] == SLOT_CHECKING || slot_state_of[3] == SLOT_CHECKING;
  assign read_address_next = {1'b0, reg_address} + 17'd4;
  assign payload_fits     = payload_length_ok && udp_length_match;
  assign execute_next     = !is_open && session_match && !sequence_repeat && sequence_next;

  // Memory ports. The reply stream reads two words ahead of its push, and
  // never stalls because its room was checked before it started.
  logic [8:0] read_address;
  logic [8:0] fetch_address, fetch_address_next;

  // Register the pair addresses, which WRITE_SETUP gives a cycle to settle
  always_ff @(posedge clk) begin
    fetch_address      <= 9'(10'd14 + 10'(byte_offset[10:2]));
    fetch_address_next <= 9'(10'd15 + 10'(byte_offset[10:2]));
  end

  // The first address of the emission, formed a cycle ahead of SUM_CARRY,
  // which loads it. The reply kind and base are set while the command is
  // taken and hold through the SUM steps, so the subtraction stays off the
  // path from the state decode into the read address.
  logic [8:0] emit_start;
  always_ff @(posedge clk) emit_start <= (reply_kind == REPLY_UDP) ? reply_base - 9'd9 : 9'd2;

  always_comb begin
    memory_read_address = '0;
    case (state)
      WRITE_FETCH:      memory_read_address = fetch_address;
      WRITE_FETCH_NEXT: memory_read_address = fetch_address_next;
      SLOT_STREAM,
      EMIT:             memory_read_address = read_address;
      default:          memory_read_address = '0;
    endcase
  end

  // Register each word of the command reply header before the memory write
  // mux, so its field mux and the source mux sit in separate steps. These
  // words land a cycle later than the other writes, in the SUM step at the
  // latest, long before the emission reads them.
  logic        finish_write;
  logic [8:0]  finish_write_address;
  logic [31:0] finish_write_data;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      finish_write         <= 1'b0;
      finish_write_address <= '0;
      finish_write_data    <= '0;
    end else begin
      finish_write         <= state == FINISH && (finish_step < 3'd3 || !body_written);
      finish_write_address <= reply_base + 9'(finish_step);
      case (finish_step)
        3'd0:    finish_write_data <= {COMMAND_MAGIC, PROTOCOL_VERSION, opcode | 8'h80};
        3'd1:    finish_write_data <= {reply_session, command_sequence};
        3'd2:    finish_write_data <= {7'h0, reply_length - 9'd12, 16'h0};
        3'd3:    finish_write_data <= is_open
                                      ? {5'h0, status, reply_open_session, header[14][31:24]}
                                      : {5'h0, status, reply_index_byte, 16'h0};
        default: finish_write_data <= {header[14][23:0], 8'h0};
      endcase
    end
  end

  // Gate each write source by its own flag and OR them. The sources never
  // meet in one cycle: copies write in COPY and COPY_END, register reads in
  // READ_BUS and READ_TAIL, and header words in FINISH and SUM.
  logic       read_bus, read_tail;
  logic [8:0] read_store_address;

  assign read_bus           = state == READ_BUS;
  assign read_tail          = state == READ_TAIL;
  assign read_store_address = STORE_BASE + 9'd3 + 9'(read_tail ? count : item);

  always_comb begin
    memory_write         = copy_valid || (read_bus && reg_ready) || read_tail || finish_write;
    memory_write_address = ({9{copy_valid}} & copy_index)
                           | ({9{read_bus || read_tail}} & read_store_address)
                           | ({9{finish_write}} & finish_write_address);
    memory_write_data    = ({32{copy_valid}} & copy_data)
                           | ({32{read_bus || read_tail}} & {pending_byte, 24'h0})
                           | ({32{read_bus && !read_wrapped}} & {8'h0, reg_rdata[31:8]})
                           | ({32{finish_write}} & finish_write_data);
  end

  // Frame input
  assign rx_descriptor_ready = (state == WAIT_FRAME) && !rx_hold;
  assign rx_word_ready       = (state == COPY || state == DRAIN) && !rx_hold;

  // Reply header words in distributed RAM, written and read one word a
  // cycle. The writer starts in SUM and takes three steps a word: a one-hot
  // select of the word's source, the selected sources ORed in four groups,
  // and the word as the OR of the groups. Each word lands at least a cycle
  // before EMIT reads it, so neither side waits for the other. Word 6 takes
  // the IP checksum, which holds from EMIT_WAIT on, three cycles before the
  // writer takes that word.
  localparam logic [3:0] REPLY_HEADER_WORDS = 4'd11;
  localparam int         HEADER_GROUPS      = 4;

  // Header word sources
  localparam int SOURCE_HOST_MAC_HIGH    = 0;
  localparam int SOURCE_HOST_MAC_LOW     = 1;
  localparam int SOURCE_ARP_MAC_HIGH     = 2;
  localparam int SOURCE_ARP_MAC_LOW      = 3;
  localparam int SOURCE_OWN_MAC_HIGH     = 4;
  localparam int SOURCE_ETHERTYPE_ARP    = 5;
  localparam int SOURCE_ETHERTYPE_IPV4   = 6;
  localparam int SOURCE_ARP_TYPES        = 7;
  localparam int SOURCE_ARP_SIZES        = 8;
  localparam int SOURCE_ARP_OWN_MAC_IP   = 9;
  localparam int SOURCE_ARP_OWN_IP_MAC   = 10;
  localparam int SOURCE_ARP_TARGET_IP    = 11;
  localparam int SOURCE_IP_LENGTH        = 12;
  localparam int SOURCE_IP_FLAGS         = 13;
  localparam int SOURCE_IP_CHECKSUM_UDP  = 14;
  localparam int SOURCE_IP_CHECKSUM_ICMP = 15;
  localparam int SOURCE_OWN_IP           = 16;
  localparam int SOURCE_IP_SOURCE        = 17;
  localparam int SOURCE_UDP_PORTS        = 18;
  localparam int SOURCE_UDP_LENGTH       = 19;
  localparam int SOURCE_ICMP_CHECKSUM    = 20;
  localparam int SOURCE_ICMP_ECHO_ID     = 21;
  localparam int HEADER_SOURCES          = 22;

  // Group of each source: the received addresses, the received IP, UDP and
  // ICMP fields, the station addresses, and the words with constants,
  // lengths or checksums. No group ORs more than five variable sources into
  // one bit. Packed two bits a source, source 0 lowest, because Icarus 13
  // takes no unpacked array parameter.
  localparam logic [2*HEADER_SOURCES-1:0] SOURCE_GROUP = {
    2'd1, 2'd1, 2'd3, 2'd1, 2'd1, 2'd2, 2'd3, 2'd3, 2'd3, 2'd3, 2'd0, 2'd2, 2'd2, 2'd3, 2'd3, 2'd3, 2'd3, 2'd2, 2'd0, 2'd0, 2'd0, 2'd0
  };

  logic [3:0]                emit_slot;
  logic                      emit_header;
  logic [31:0]               reply_header [0:15];
  logic [3:0]                reply_header_step;
  logic [9:0]                header_step;
  logic [10:0]               header_step_next;
  logic                      header_start;
  logic [HEADER_SOURCES-1:0] header_select, header_select_next;
  logic [31:0]               header_sources [HEADER_SOURCES];
  logic [31:0]               header_group_next [HEADER_GROUPS];
  logic [31:0]               header_group [HEADER_GROUPS];
  logic                      header_group_valid;
  logic [3:0]                header_group_address;
  logic                      reply_header_write;
  logic [3:0]                reply_header_address;
  logic [31:0]               reply_header_data;

  // Select the sources of the next cycle's word. The one-hot step and the
  // kind flags are registers of their own, so each select is a single LUT.
  assign header_start     = state == SUM;
  assign header_step_next = {header_step[9:0], header_start};

  always_comb begin
    header_select_next = '0;
    header_select_next[SOURCE_HOST_MAC_HIGH]    = header_step_next[0] && !header_arp;
    header_select_next[SOURCE_ARP_MAC_HIGH]     = header_step_next[0] && header_arp;
    header_select_next[SOURCE_HOST_MAC_LOW]     = header_step_next[1] && !header_arp;
    header_select_next[SOURCE_ARP_MAC_LOW]      = (header_step_next[1] || header_step_next[9]) && header_arp;
    header_select_next[SOURCE_OWN_MAC_HIGH]     = header_step_next[2] || (header_step_next[6] && header_arp);
    header_select_next[SOURCE_ETHERTYPE_ARP]    = header_step_next[3] && header_arp;
    header_select_next[SOURCE_ETHERTYPE_IPV4]   = header_step_next[3] && !header_arp;
    header_select_next[SOURCE_ARP_TYPES]        = header_step_next[4] && header_arp;
    header_select_next[SOURCE_IP_LENGTH]        = header_step_next[4] && !header_arp;
    header_select_next[SOURCE_ARP_SIZES]        = header_step_next[5] && header_arp;
    header_select_next[SOURCE_IP_FLAGS]         = header_step_next[5] && !header_arp;
    header_select_next[SOURCE_IP_CHECKSUM_UDP]  = header_step_next[6] && header_udp;
    header_select_next[SOURCE_IP_CHECKSUM_ICMP] = header_step_next[6] && header_icmp;
    header_select_next[SOURCE_ARP_OWN_MAC_IP]   = header_step_next[7] && header_arp;
    header_select_next[SOURCE_OWN_IP]           = header_step_next[7] && !header_arp;
    header_select_next[SOURCE_ARP_OWN_IP_MAC]   = header_step_next[8] && header_arp;
    header_select_next[SOURCE_IP_SOURCE]        = header_step_next[8] && !header_arp;
    header_select_next[SOURCE_UDP_PORTS]        = header_step_next[9] && header_udp;
    header_select_next[SOURCE_ICMP_CHECKSUM]    = header_step_next[9] && header_icmp;
    header_select_next[SOURCE_ARP_TARGET_IP]    = header_step_next[10] && header_arp;
    header_select_next[SOURCE_UDP_LENGTH]       = header_step_next[10] && header_udp;
    header_select_next[SOURCE_ICMP_ECHO_ID]     = header_step_next[10] && header_icmp;
  end

  // Count the words and register the selects
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      reply_header_step  <= REPLY_HEADER_WORDS;
      header_step        <= '0;
      header_select      <= '0;
      header_group_valid <= 1'b0;
      reply_header_write <= 1'b0;
    end else begin
      if (header_start)                                 reply_header_step <= '0;
      else if (reply_header_step != REPLY_HEADER_WORDS) reply_header_step <= reply_header_step + 1'b1;
      header_step        <= header_step_next[9:0];
      header_select      <= header_select_next;
      header_group_valid <= reply_header_step != REPLY_HEADER_WORDS;
      reply_header_write <= header_group_valid;
    end
  end

  assign header_sources[SOURCE_HOST_MAC_HIGH]    = {16'h0, eth_source[47:32]};
  assign header_sources[SOURCE_HOST_MAC_LOW]     = eth_source[31:0];
  assign header_sources[SOURCE_ARP_MAC_HIGH]     = {16'h0, arp_sender_mac[47:32]};
  assign header_sources[SOURCE_ARP_MAC_LOW]      = arp_sender_mac[31:0];
  assign header_sources[SOURCE_OWN_MAC_HIGH]     = own_mac[47:16];
  assign header_sources[SOURCE_ETHERTYPE_ARP]    = {own_mac[15:0], ETHERTYPE_ARP};
  assign header_sources[SOURCE_ETHERTYPE_IPV4]   = {own_mac[15:0], ETHERTYPE_IPV4};
  assign header_sources[SOURCE_ARP_TYPES]        = 32'h0001_0800;
  assign header_sources[SOURCE_ARP_SIZES]        = 32'h0604_0002;
  assign header_sources[SOURCE_ARP_OWN_MAC_IP]   = {own_mac[15:0], own_ip[31:16]};
  assign header_sources[SOURCE_ARP_OWN_IP_MAC]   = {own_ip[15:0], arp_sender_mac[47:32]};
  assign header_sources[SOURCE_ARP_TARGET_IP]    = arp_sender_ip;
  assign header_sources[SOURCE_IP_LENGTH]        = {16'h4500, reply_total_length};
  assign header_sources[SOURCE_IP_FLAGS]         = 32'h0000_4000;
  assign header_sources[SOURCE_IP_CHECKSUM_UDP]  = {IP_TTL, PROTOCOL_UDP, ip_checksum};
  assign header_sources[SOURCE_IP_CHECKSUM_ICMP] = {IP_TTL, PROTOCOL_ICMP, ip_checksum};
  assign header_sources[SOURCE_OWN_IP]           = own_ip;
  assign header_sources[SOURCE_IP_SOURCE]        = ip_source;
  assign header_sources[SOURCE_UDP_PORTS]        = {COMMAND_PORT, udp_source_port};
  assign header_sources[SOURCE_UDP_LENGTH]       = {reply_udp_length, 16'h0};
  assign header_sources[SOURCE_ICMP_CHECKSUM]    = {8'h00, header[9][23:16], icmp_checksum};
  assign header_sources[SOURCE_ICMP_ECHO_ID]     = header[10];

  always_comb begin
    for (int g = 0; g < HEADER_GROUPS; g++) header_group_next[g] = '0;
    for (int i = 0; i < HEADER_SOURCES; i++)
      header_group_next[SOURCE_GROUP[2*i +: 2]] |= {32{header_select[i]}} & header_sources[i];
  end

  // OR the groups and write the word
  always_ff @(posedge clk) begin
    for (int g = 0; g < HEADER_GROUPS; g++) header_group[g] <= header_group_next[g];
    header_group_address <= reply_header_step;
    reply_header_address <= header_group_address;
    reply_header_data    <= header_group[0] | header_group[1] | header_group[2] | header_group[3];
    if (reply_header_write) reply_header[reply_header_address] <= reply_header_data;
  end

  // Reply word mux, two pad bytes first. The header flag stands for
  // emit_slot <= 10.
  assign emit_word = emit_header ? reply_header[emit_slot] : memory_read_data;

  // Push the reply words and then the descriptor from registers. The FIFOs
  // ignore pushes while they hold, and every step that pushes leaves on a
  // hold, so the valids need not see the hold themselves.
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      reply_word_valid       <= 1'b0;
      reply_word_data        <= '0;
      reply_descriptor_valid <= 1'b0;
    end else begin
      reply_word_valid       <= (state == EMIT) && !tx_hold;
      reply_word_data        <= emit_word;
      reply_descriptor_valid <= (state == DESCRIPTOR) && !tx_hold;
    end
  end

  // Copy the descriptor fields every cycle. Their sources are final by
  // EMIT_WAIT and hold until the next frame is decided, long after the
  // push, so the FIFO write data comes straight from these flip-flops. Keep
  // them apart, because synthesis otherwise merges the kind and checksum
  // logic behind them with the header word selects.
  (* keep *) reply_descriptor_t descriptor;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      descriptor <= '0;
    end else begin
      descriptor.ipv4       <= reply_kind != REPLY_ARP;
      descriptor.header_sum <= ~ip_checksum;
      descriptor.bytes      <= emit_bytes;
    end
  end

  assign reply_descriptor = descriptor;

  // Slot data word: image bytes in order, little-endian in the SDRAM word
  assign data_valid  = (state == SLOT_STREAM) && stream_data;
  assign data        = {memory_read_data[23:16], memory_read_data[31:24],
                        previous_word[7:0], previous_word[15:8]};
  assign burst_valid = (state == SLOT_BURST) && burst_room;
  assign burst       = {sdram_address, burst_length};

  // Count the bursts requested since the last hold, to compare with the
  // Gray count of bursts written that the sdram side returns
  logic [5:0] bursts_issued, bursts_issued_gray;
  logic       writes_landed;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      bursts_issued      <= '0;
      bursts_issued_gray <= '0;
      writes_landed      <= 1'b0;
    end else if (sdram_hold) begin
      bursts_issued      <= '0;
      bursts_issued_gray <= '0;
      writes_landed      <= 1'b0;
    end else begin
      if (burst_valid) bursts_issued <= bursts_issued + 1'b1;
      bursts_issued_gray <= bursts_issued ^ (bursts_issued >> 1);
      writes_landed      <= bursts_written == bursts_issued_gray && burst_level_seen == '0
                            && data_level_seen == '0;
    end
  end

  // Register the select decision as it arrives from the beam path
  logic select_done_seen, select_refused_seen;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      select_done_seen    <= 1'b0;
      select_refused_seen <= 1'b0;
    end else begin
      select_done_seen    <= slot_select_done;
      select_refused_seen <= slot_select_refused;
    end
  end

  // Compare the addresses in 8-bit slices every cycle, for COPY_END to AND.
  // Header words 8 and 10 land at least four cycles before COPY_END, and a
  // station address write takes effect here a cycle later than elsewhere.
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      own_mac_slices    <= '0;
      broadcast_slices  <= '0;
      arp_target_slices <= '0;
      ip_target_slices  <= '0;
    end else begin
      for (int i = 0; i < 6; i++) begin
        own_mac_slices[i]   <= eth_destination[8*i +: 8] == own_mac[8*i +: 8];
        broadcast_slices[i] <= eth_destination[8*i +: 8] == 8'hFF;
      end
      for (int i = 0; i < 4; i++) begin
        arp_target_slices[i] <= header[10][8*i +: 8] == own_ip[8*i +: 8];
        ip_target_slices[i]  <= header[8][8*i +: 8] == own_ip[8*i +: 8];
      end
    end
  end

  // Compares that steer the state machine, registered. The levels only rise
  // while a step waits on them, so a flag a cycle old is safe. A stream
  // ends at step burst_length + 1, so its end is flagged one cycle ahead,
  // at step burst_length.
  logic       emit_room_ok, slot_room_ok, room_settled;
  logic [6:0] count_last;
  logic       stream_end;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      emit_room_ok <= 1'b0;
      slot_room_ok <= 1'b0;
      room_settled <= 1'b0;
      count_last   <= '0;
      stream_end   <= 1'b0;
    end else begin
      emit_room_ok <= reply_descriptor_room && reply_free >= emit_words;
      slot_room_ok <= data_free >= LEVEL_BITS'(burst_length);
      room_settled <= state == SLOT_ROOM;
      count_last   <= count - 1'b1;
      stream_end   <= state == SLOT_STREAM && stream_step == 10'(burst_length);
    end
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      state              <= WAIT_FRAME;
      for (int i = 0; i < HEADER_WORDS; i++) header[i] <= '0;
      frame_last         <= '0;
      copy_valid         <= 1'b0;
      header_write       <= '0;
      copy_data          <= '0;
      copy_index         <= '0;
      frame_bytes        <= '0;
      word_index         <= '0;
      is_arp_request     <= 1'b0;
      is_ipv4            <= 1'b0;
      is_echo            <= 1'b0;
      is_udp             <= 1'b0;
      ip_length_fits     <= 1'b0;
      is_command_udp     <= 1'b0;
      command_header_ok  <= 1'b0;
      ip_header_sum_low  <= '0;
      for (int i = 0; i < 5; i++) ip_header_pair[i] <= '0;
      ip_length_end      <= '0;
      payload_end_udp    <= '0;
      payload_length_ok  <= 1'b0;
      udp_length_match   <= 1'b0;
      ip_header_sum_high <= '0;
      ip_header_sum      <= '0;
      ip_header_folded   <= '0;
      to_own_mac         <= 1'b0;
      to_broadcast       <= 1'b0;
      arp_fixed_ok       <= 1'b0;
      arp_target_own     <= 1'b0;
      ipv4_fixed_ok      <= 1'b0;
      ip_target_own      <= 1'b0;
      slot_bytes         <= '0;
      slot_end           <= '0;
      pseudo_a           <= '0;
      pseudo_b           <= '0;
      pseudo_sum         <= '0;
      payload_total      <= '0;
      payload_folded     <= '0;
      is_open            <= 1'b0;
      ip_header_ok       <= 1'b0;
      echo_ok            <= 1'b0;
      command_ok         <= 1'b0;
      op_read            <= 1'b0;
      op_write           <= 1'b0;
      op_slot_write      <= 1'b0;
      op_slot_commit     <= 1'b0;
      op_slot_select     <= 1'b0;
      op_snapshot        <= 1'b0;
      open_ok            <= 1'b0;
      open_new           <= 1'b0;
      open_same          <= 1'b0;
      run_bad_session    <= 1'b0;
      run_replay         <= 1'b0;
      run_discard        <= 1'b0;
      run_execute        <= 1'b0;
      reply_long         <= 1'b0;
      nonce_match        <= 1'b0;
      session_match      <= 1'b0;
      sequence_next      <= 1'b0;
      sequence_repeat    <= 1'b0;
      exec_read          <= 1'b0;
      exec_write         <= 1'b0;
      exec_slot_write    <= 1'b0;
      exec_commit        <= 1'b0;
      exec_select        <= 1'b0;
      exec_snapshot      <= 1'b0;
      early_status       <= STATUS_OK;
      session_open       <= 1'b0;
      session_nonce      <= '0;
      last_sequence      <= '0;
      stored_valid       <= 1'b0;
      stored_length      <= '0;
      reply_kind         <= REPLY_UDP;
      header_arp         <= 1'b0;
      header_icmp        <= 1'b0;
      header_udp         <= 1'b1;
      reply_base         <= STORE_BASE;
      reply_length       <= '0;
      status             <= STATUS_OK;
      reply_index_byte   <= '0;
      reply_session      <= '0;
      reply_open_session <= '0;
      reply_stored       <= 1'b0;
      body_written       <= 1'b0;
      finish_step        <= '0;
      count              <= '0;
      item               <= '0;
      byte_offset        <= '0;
      pending_byte       <= '0;
      write_refused      <= 1'b0;
      scan_stop          <= 1'b0;
      scan_bad           <= 1'b0;
      fetched            <= '0;
      read_wrapped       <= 1'b0;
      slot               <= '0;
      sdram_address      <= '0;
      words_left         <= '0;
      burst_length       <= '0;
      data_index         <= '0;
      previous_word      <= '0;
      stream_step        <= '0;
      stream_data        <= 1'b0;
      read_address       <= '0;
      emit_index         <= '0;
      emit_slot          <= '0;
      emit_header        <= 1'b1;
      emit_words         <= '0;
      emit_last          <= '0;
      emit_bytes         <= '0;
      reply_total_length <= '0;
      reply_udp_length   <= '0;
      checksum_base      <= '0;
      checksum_total     <= '0;
      checksum_folded    <= '0;
      echo_sum           <= '0;
      ip_checksum        <= '0;
      icmp_checksum      <= '0;
      destination_valid  <= 1'b0;
      destination_mac    <= '0;
      destination_ip     <= '0;
      reg_valid          <= 1'b0;
      reg_write          <= 1'b0;
      reg_address        <= '0;
      reg_wdata          <= '0;
      slot_write_valid   <= 1'b0;
      slot_write         <= '0;
      slot_select_valid  <= 1'b0;
      slot_select        <= '0;
      slot_commit_valid  <= 1'b0;
      slot_commit        <= '0;
      commit_length      <= '0;
      commit_crc         <= '0;
      snapshot_arm       <= 1'b0;
    end else begin
      slot_write_valid  <= 1'b0;
      slot_select_valid <= 1'b0;
      slot_commit_valid <= 1'b0;
      snapshot_arm      <= 1'b0;
      exec_read         <= 1'b0;
      exec_write        <= 1'b0;
      exec_slot_write   <= 1'b0;
      exec_commit       <= 1'b0;
      exec_select       <= 1'b0;
      exec_snapshot     <= 1'b0;

      // Keep the popped word for the memory, the headers and the sums
      copy_valid <= state == COPY && rx_word_valid && !rx_hold;
      copy_data  <= rx_word_data;
      copy_index <= word_index[8:0];
      for (int i = 0; i < HEADER_WORDS; i++) begin
        header_write[i] <= state == COPY && rx_word_valid && !rx_hold && word_index == 10'(i);
        if (header_write[i]) header[i] <= copy_data;
      end

      case (state)
        // Take the next committed frame, keeping only good ones that fit
        WAIT_FRAME: begin
          word_index <= '0;
          if (rx_descriptor_valid && !rx_hold) begin
            frame_last  <= rx_descriptor.words - 1'b1;
            frame_bytes <= rx_descriptor.bytes;
            if (rx_descriptor.words == 10'd0) state <= WAIT_FRAME;
            else if (rx_descriptor.good && rx_descriptor.words <= 10'(FRAME_WORDS)) state <= COPY;
            else state <= DRAIN;
          end
        end

        COPY, DRAIN: begin
          if (rx_hold) begin
            state <= WAIT_FRAME;
          end else if (rx_word_valid) begin
            word_index <= word_index + 1'b1;
            if (word_index == frame_last) begin
              if (state == COPY) state <= COPY_END;
              else               state <= WAIT_FRAME;
            end
          end
        end

        // Add the IPv4 header words in pairs first, to keep each step to
        // two carry chains. The address compares are ANDed from their slices.
        // A good frame has at least 17 words, so header words 0 to 15 are
        // in place although the last word is still on its way.
        COPY_END: begin
          ip_length_end  <= {1'b0, ip_total_length} + 17'd18;
          for (int i = 0; i < 5; i++)
            ip_header_pair[i] <= 17'(header[4+i][31:16]) + 17'(header[4+i][15:0]);
          to_own_mac     <= &own_mac_slices;
          to_broadcast   <= &broadcast_slices;
          arp_fixed_ok   <= ethertype == ETHERTYPE_ARP && header[4] == 32'h0001_0800
                            && header[5] == 32'h0604_0001;
          arp_target_own <= &arp_target_slices;
          ipv4_fixed_ok  <= ethertype == ETHERTYPE_IPV4 && header[4][31:24] == 8'h45
                            && header[5][13:0] == 14'h0 && ip_total_length >= 16'd28;
          ip_target_own  <= &ip_target_slices;
          state          <= CLASSIFY;
        end

        CLASSIFY: begin
          is_arp_request <= arp_fixed_ok && (to_own_mac || to_broadcast) && arp_target_own;
          is_ipv4        <= ipv4_fixed_ok && to_own_mac && ip_target_own;
          ip_length_fits <= ip_length_end <= 17'(frame_bytes);
          payload_length_ok <= payload_length <= 16'(MAX_COMMAND_PAYLOAD);
          payload_end_udp   <= {1'b0, payload_length} + 17'd20;
          ip_header_sum_low  <= 20'(ip_header_pair[0]) + 20'(ip_header_pair[1]) + 20'(ip_header_pair[2]);
          ip_header_sum_high <= 20'(ip_header_pair[3]) + 20'(ip_header_pair[4]);
          is_echo        <= header[6][23:16] == PROTOCOL_ICMP && header[9][31:16] == 16'h0800;
          is_udp         <= header[6][23:16] == PROTOCOL_UDP;
          is_command_udp <= header[6][23:16] == PROTOCOL_UDP && udp_destination_port == COMMAND_PORT
                            && udp_length >= 16'd20 && {1'b0, udp_length} + 17'd20 <= {1'b0, ip_total_length};
          command_header_ok <= header[11][31:8] == {COMMAND_MAGIC, PROTOCOL_VERSION};
          pseudo_a          <= 18'(header[7][31:16]) + 18'(header[7][15:0]) + 18'(header[8][31:16]);
          pseudo_b          <= 18'(header[8][15:0]) + 18'(PROTOCOL_UDP) + 18'(udp_length);
          slot_bytes        <= slot_data_bytes;
          state          <= CHECK_SUM;
        end

        CHECK_SUM: begin
          ip_header_sum <= ip_header_sum_low + ip_header_sum_high;
          slot_end      <= {1'b0, payload_offset[19:0]} + 21'(slot_bytes);
          pseudo_sum    <= 20'(pseudo_a) + 20'(pseudo_b);
          state         <= CHECK_FOLD;
        end

        // A folded sum with its carry set cannot reach 0xFFFF, so the carry
        // step is not needed for the check
        CHECK_FOLD: begin
          ip_header_folded <= ones_fold_high(ip_header_sum);
          payload_total    <= payload_sum + (is_udp ? 26'(pseudo_sum) : 26'h0);
          state            <= CHECK_PAYLOAD;
        end

        CHECK_PAYLOAD: begin
          payload_folded <= {1'b0, payload_total[15:0]} + {7'h0, payload_total[25:16]};
          state          <= CHECK_RESULT;
        end

        CHECK_RESULT: begin
          ip_header_ok <= is_ipv4 && ip_length_fits && ip_header_folded == 17'h0FFFF;
          udp_length_match <= payload_end_udp == {1'b0, udp_length};
          echo_ok      <= is_echo && payload_folded == 17'h0FFFF;
          command_ok   <= is_command_udp && command_header_ok
                          && (header[10][15:0] == 16'h0 || payload_folded == 17'h0FFFF);
          state        <= DECIDE;
        end

        DECIDE: begin
          state <= WAIT_FRAME;
          if (is_arp_request) begin
            reply_kind  <= REPLY_ARP;
            header_arp  <= 1'b1;
            header_icmp <= 1'b0;
            header_udp  <= 1'b0;
            state       <= SUM;
          end else if (ip_header_ok && echo_ok) begin
            reply_kind  <= REPLY_ICMP;
            header_arp  <= 1'b0;
            header_icmp <= 1'b1;
            header_udp  <= 1'b0;
            state       <= SUM;
          end else if (ip_header_ok && command_ok) begin
            reply_kind  <= REPLY_UDP;
            header_arp  <= 1'b0;
            header_icmp <= 1'b0;
            header_udp  <= 1'b1;
            state       <= PRECHECK;
          end
        end

        // Check the payload fields
        PRECHECK: begin
          fits            <= payload_fits;
          read_shape_ok   <= payload_length == 16'd3 && header[14][15:8] != 8'd0 && header[14][15:8] <= 8'd64;
          slot_shape_ok   <= payload_length >= 16'd10 && payload_length <= 16'd1430 && payload_length[1:0] == 2'd2;
          slot_number_ok  <= header[14][31:26] == 6'd0;
          slot_range_ok   <= payload_offset[1:0] == 2'b00 && payload_offset[31:20] == 12'h0
                             && slot_end <= 21'(SLOT_BYTES);
          slot_writable   <= slot_idle && slot_write_allowed[payload_slot];
          length_is_0     <= payload_length == 16'd0;
          length_is_1     <= payload_length == 16'd1;
          length_is_4     <= payload_length == 16'd4;
          length_is_10    <= payload_length == 16'd10;
          is_open         <= opcode == OP_OPEN;
          op_read         <= opcode == OP_READ;
          op_write        <= opcode == OP_WRITE;
          op_slot_write   <= opcode == OP_SLOT_WRITE;
          op_slot_commit  <= opcode == OP_SLOT_COMMIT;
          op_slot_select  <= opcode == OP_SLOT_SELECT;
          op_snapshot     <= opcode == OP_SNAPSHOT;
          nonce_match     <= session_open && header[14] == session_nonce;
          session_match   <= session_open && command_session == session;
          sequence_next   <= command_sequence == last_sequence + 1'b1;
          sequence_repeat <= command_sequence == last_sequence && stored_valid;
          state           <= PREPARE;
        end

        // Decode the command from the registered opcode flags, and choose
        // the session outcome. The command to start is flagged here, so the
        // enables of its registers in COMMAND need no state decode.
        PREPARE: begin
          early_status <= STATUS_OK;
          if (!fits) begin
            early_status <= STATUS_BAD_OPCODE;
          end else if (op_read) begin
            if (!read_shape_ok) early_status <= STATUS_BAD_OPCODE;
            else                exec_read <= execute_next;
          end else if (op_write) begin
            exec_write <= execute_next;
          end else if (op_slot_write) begin
            if (!slot_shape_ok)                       early_status <= STATUS_BAD_OPCODE;
            else if (!slot_number_ok || !slot_range_ok) early_status <= STATUS_BAD_ADDRESS;
            else if (!slot_writable)                  early_status <= STATUS_SLOT_BUSY;
            else                                      exec_slot_write <= execute_next;
          end else if (op_slot_commit) begin
            if (!length_is_10)        early_status <= STATUS_BAD_OPCODE;
            else if (!slot_number_ok) early_status <= STATUS_BAD_ADDRESS;
            else if (!slot_idle || slot_checking_any) early_status <= STATUS_SLOT_BUSY;
            else                      exec_commit <= execute_next;
          end else if (op_slot_select) begin
            if (!length_is_1)         early_status <= STATUS_BAD_OPCODE;
            else if (!slot_number_ok) early_status <= STATUS_BAD_ADDRESS;
            else                      exec_select <= execute_next;
          end else if (op_snapshot) begin
            if (!length_is_0)       early_status <= STATUS_BAD_OPCODE;
            else if (snapshot_busy) early_status <= STATUS_BUSY;
            else                    exec_snapshot <= execute_next;
          end else if (!is_open || !length_is_4) begin
            early_status <= STATUS_BAD_OPCODE;
          end

          open_ok         <= is_open && fits && length_is_4;
          open_same       <= is_open && fits && length_is_4 && nonce_match;
          open_new        <= is_open && fits && length_is_4 && !nonce_match;
          run_bad_session <= !is_open && !session_match;
          run_replay      <= !is_open && session_match && sequence_repeat;
          run_discard     <= !is_open && session_match && !sequence_repeat && !sequence_next;
          run_execute     <= !is_open && session_match && !sequence_repeat && sequence_next;
          state           <= COMMAND;
        end

        // Apply the session and sequence rules
        COMMAND: begin
          reply_session      <= command_session;
          reply_open_session <= '0;
          reply_index_byte   <= '0;
          body_written       <= 1'b0;
          finish_step        <= '0;
          item               <= '0;
          byte_offset        <= '0;
          count              <= '0;
          slot               <= payload_slot;
          reply_base         <= STORE_BASE;
          reply_stored       <= 1'b1;
          reply_length       <= 9'd13;
          reply_long         <= open_ok;
          status             <= early_status;
          state              <= FINISH;
          if (is_open) begin
            reply_base   <= SCRATCH_BASE;
            reply_stored <= 1'b0;
            if (open_ok) reply_length <= 9'd19;
            if (open_same) begin
              reply_open_session <= session;
            end else if (open_new) begin
              reply_open_session <= session_following;
              session_open       <= 1'b1;
              session_nonce      <= header[14];
              last_sequence      <= '0;
              stored_valid       <= 1'b0;
              destination_valid  <= 1'b1;
              destination_mac    <= eth_source;
              destination_ip     <= ip_source;
            end
          end else if (run_bad_session) begin
            reply_base   <= SCRATCH_BASE;
            reply_stored <= 1'b0;
            status       <= STATUS_BAD_SESSION;
          end else if (run_replay) begin
            reply_length <= stored_length;
            state        <= SUM;
          end else if (run_discard) begin
            state <= WAIT_FRAME;
          end else if (run_execute) begin
            last_sequence <= command_sequence;
            stored_valid  <= 1'b1;
          end
        end

        // Read one register per value, packed behind the status byte. An
        // address past 0xFFFC reads zero.
        READ_BUS: begin
          if (reg_ready) begin
            pending_byte <= read_wrapped ? 8'h0 : reg_rdata[7:0];
            item         <= item + 1'b1;
            reg_address  <= read_address_next[15:0];
            if (read_address_next[16]) read_wrapped <= 1'b1;
            if (item == count_last) begin
              reg_valid <= 1'b0;
              state     <= READ_TAIL;
            end
          end
        end

        READ_TAIL: state <= FINISH;

        // Count the pairs first, so that a bad length executes nothing. The
        // compares are registered, so each pair takes two steps.
        WRITE_SCAN: begin
          scan_stop <= byte_offset >= 11'(payload_length) || count == 7'd65;
          scan_bad  <= byte_offset != 11'(payload_length) || count == 7'd0 || count > 7'd64;
          state     <= WRITE_STEP;
        end

        WRITE_STEP: begin
          if (scan_stop) begin
            byte_offset <= '0;
            if (scan_bad) begin
              status       <= STATUS_BAD_OPCODE;
              reply_length <= 9'd13;
              state        <= FINISH;
            end else begin
              state <= WRITE_SETUP;
            end
          end else begin
            byte_offset <= byte_offset + 11'd6;
            count       <= count + 1'b1;
            state       <= WRITE_SCAN;
          end
        end

        WRITE_SETUP:      state <= WRITE_FETCH;
        WRITE_FETCH:      state <= WRITE_FETCH_NEXT;
        WRITE_FETCH_NEXT: state <= WRITE_WAIT;

        WRITE_WAIT: begin
          fetched <= memory_read_data;
          state   <= WRITE_TAKE;
        end

        WRITE_TAKE: begin
          reg_valid   <= 1'b1;
          reg_write   <= 1'b1;
          reg_address <= byte_offset[1] ? fetched[15:0] : fetched[31:16];
          reg_wdata   <= byte_offset[1] ? memory_read_data : {fetched[15:0], memory_read_data[31:16]};
          state       <= WRITE_BUS;
        end

        // Apply every pair and name the first refused one
        WRITE_BUS: begin
          if (reg_ready) begin
            reg_valid <= 1'b0;
            if (reg_status != STATUS_OK && !write_refused) begin
              write_refused    <= 1'b1;
              status           <= reg_status;
              reply_index_byte <= 8'(item);
            end
            if (item == count_last) begin
              if (!write_refused && reg_status == STATUS_OK) reply_index_byte <= 8'(count);
              state <= FINISH;
            end else begin
              item        <= item + 1'b1;
              byte_offset <= byte_offset + 11'd6;
              state       <= WRITE_SETUP;
            end
          end
        end

        // Stream each burst of a slot write once the data FIFO has room for
        // all of it, and request it after its data
        SLOT_PLAN: begin
          burst_length <= (10'(words_left) < burst_limit) ? words_left : 9'(burst_limit);
          stream_step  <= '0;
          stream_data  <= 1'b0;
          read_address <= 9'd16 + data_index;
          if (sdram_hold) state <= FINISH;
          else            state <= SLOT_ROOM;
        end

        SLOT_ROOM: begin
          if (sdram_hold)                               state <= FINISH;
          else if (room_settled && slot_room_ok)           state <= SLOT_STREAM;
        end

        SLOT_STREAM: begin
          stream_step  <= stream_step + 1'b1;
          stream_data  <= stream_step != 10'd0;
          read_address <= read_address + 1'b1;
          if (stream_data) previous_word <= memory_read_data[15:0];
          if (sdram_hold) begin
            state <= FINISH;
          end else if (stream_end) begin
            data_index <= data_index + burst_length;
            words_left <= words_left - burst_length;
            state      <= SLOT_BURST;
          end
        end

        SLOT_BURST: begin
          if (sdram_hold) begin
            state <= FINISH;
          end else if (burst_room) begin
            sdram_address <= sdram_address + 24'(burst_length);
            if (words_left == 9'd0) state <= FINISH;
            else                    state <= SLOT_PLAN;
          end
        end

        // Let every queued slot write reach the controller before the
        // commit. Empty FIFOs are not enough, because the sdram side still
        // holds the last words of a burst in its output stages.
        COMMIT_WAIT: begin
          if (sdram_hold || writes_landed) begin
            slot_commit_valid <= 1'b1;
            slot_commit       <= slot;
            state             <= FINISH;
          end
        end

        // Answer a select with the decision of the slot state machine, not
        // with the states seen in the check, because a load start or a ping
        // boundary can come in between. No time-out is needed, because the
        // decision follows within a few cycles and a core reset clears both.
        SELECT_WAIT: begin
          if (select_done_seen) begin
            status <= select_refused_seen ? STATUS_SLOT_BUSY : STATUS_OK;
            state  <= FINISH;
          end
        end

        // Write the reply header and its status word
        FINISH: begin
          finish_step <= finish_step + 1'b1;
          if (finish_step == 3'd4 || (finish_step == 3'd3 && !reply_long)) begin
            if (reply_stored) stored_length <= reply_length;
            state <= SUM;
          end
        end

        // Sizes and IPv4 header checksum of the reply
        SUM: begin
          emit_index  <= '0;
          emit_slot   <= '0;
          emit_header <= 1'b1;
          case (reply_kind)
            REPLY_ARP: begin
              emit_words <= 10'd11;
              emit_bytes <= 11'd44;
            end
            REPLY_ICMP: begin
              reply_total_length <= ip_total_length;
              emit_words         <= 10'((ip_total_length + 16'd19) >> 2);
              emit_bytes         <= 11'(ip_total_length + 16'd16);
            end
            default: begin
              reply_total_length <= 16'(reply_length) + 16'd28;
              emit_words         <= 10'd11 + 10'((reply_length + 9'd3) >> 2);
              emit_bytes         <= 11'(reply_length) + 11'd44;
            end
          endcase
          reply_udp_length   <= 16'(reply_length) + 16'd8;
          checksum_base      <= 20'(address_sum) + ((reply_kind == REPLY_UDP) ? CHECKSUM_FIXED_UDP
                                                                               : CHECKSUM_FIXED_ICMP);
          echo_sum           <= {1'b0, echo_checksum_inverted} + 17'h0F7FF;
          state              <= SUM_ADD;
        end

        SUM_ADD: begin
          checksum_total <= checksum_base + 20'(reply_total_length);
          icmp_checksum  <= ~ones_fold_carry(echo_sum);
          state          <= SUM_FOLD;
        end

        SUM_FOLD: begin
          checksum_folded <= ones_fold_high(checksum_total);
          emit_last       <= emit_words - 1'b1;
          state           <= SUM_CARRY;
        end

        // Start the reads at reply word 2. UDP payload word 0 is reply
        // word 11.
        SUM_CARRY: begin
          ip_checksum  <= ~ones_fold_carry(checksum_folded);
          read_address <= emit_start;
          if (tx_hold) state <= WAIT_FRAME;
          else         state <= EMIT_WAIT;
        end

        // Wait for room for the whole frame. A reset of the transmit side
        // drops the reply.
        EMIT_WAIT: begin
          if (tx_hold)                                                 state <= WAIT_FRAME;
          else if (emit_room_ok)                                       state <= EMIT;
        end

        EMIT: begin
          if (tx_hold) begin
            state <= WAIT_FRAME;
          end else begin
            emit_index   <= emit_index + 1'b1;
            read_address <= read_address + 1'b1;
            if (emit_slot != 4'd11) emit_slot <= emit_slot + 1'b1;
            emit_header  <= emit_slot < 4'd10;
            if (emit_index == emit_last) state <= DESCRIPTOR;
          end
        end

        DESCRIPTOR: begin
          state <= WAIT_FRAME;
        end

        default: state <= WAIT_FRAME;
      endcase

      // Start the command flagged in PREPARE. It runs in the COMMAND step and
      // overrides the defaults set there.
      if (exec_read) begin
        count        <= header[14][14:8];
        pending_byte <= {5'h0, STATUS_OK};
        read_wrapped <= 1'b0;
        reply_length <= 9'd13 + {header[14][14:8], 2'b00};
        body_written <= 1'b1;
        reg_valid    <= 1'b1;
        reg_write    <= 1'b0;
        reg_address  <= header[14][31:16];
        state        <= READ_BUS;
      end

      if (exec_write) begin
        reply_length  <= 9'd14;
        write_refused <= 1'b0;
        state         <= WRITE_SCAN;
      end

      if (exec_slot_write) begin
        slot_write_valid <= 1'b1;
        slot_write       <= payload_slot;
        sdram_address    <= SLOT_BASE_WORD + {4'h0, payload_slot, payload_offset[19:2]};
        words_left       <= 9'(slot_data_bytes[10:2]);
        data_index       <= '0;
        previous_word    <= header[15][15:0];
        state            <= SLOT_PLAN;
      end

      if (exec_commit) begin
        commit_length <= {header[14][15:0], header[15][31:16]};
        commit_crc    <= {header[15][15:0], header[16][31:16]};
        state         <= COMMIT_WAIT;
      end

      if (exec_select) begin
        slot_select_valid <= 1'b1;
        slot_select       <= payload_slot;
        state             <= SELECT_WAIT;
      end

      if (exec_snapshot) snapshot_arm <= 1'b1;
    end
  end

endmodule
