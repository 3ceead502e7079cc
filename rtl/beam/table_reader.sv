// Table stream reader
module table_reader
  import sonar_pkg::*;
  import beam_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,

  // Commands from the core
  input  logic                       command_valid,
  input  logic [3:0]                 command_word,
  output logic                       stream_done,
  output logic                       flush_done,

  // SDRAM client port
  output logic                       req_valid,
  input  logic                       req_ready,
  output logic                       req_write,
  output logic [SDRAM_ADDR_BITS-1:0] req_address,
  output logic [8:0]                 req_length,
  output logic                       wr_valid,
  input  logic                       wr_ready,
  output logic [31:0]                wr_data,
  output logic [3:0]                 wr_mask,
  input  logic                       rd_valid,
  input  logic [31:0]                rd_data,

  // Initial block words, into their FIFO
  output logic                       init_valid,
  output logic [31:0]                init_word,
  input  logic                       init_ready,
  input  logic [9:0]                 init_level,

  // Records, into the prefetch FIFO
  output logic                       record_valid,
  output logic [RECORD_BITS-1:0]     record,
  input  logic                       record_ready,
  input  logic [11:0]                record_level
);

  localparam int INIT_DEPTH   = 512;
  localparam int RECORD_DEPTH = PREFETCH_RECORDS;

  assign req_write = 1'b0;
  assign wr_valid  = 1'b0;
  assign wr_data   = '0;
  assign wr_mask   = '0;

  typedef enum logic [2:0] {
    READ_IDLE,
    READ_INIT,
    READ_STREAM,
    READ_DRAIN
  } read_state_t;

  // Image regions of the initial block, in word offsets within a slot
  typedef enum logic [2:0] {
    REGION_HEADER,
    REGION_APERTURE_TABLE,
    REGION_WEIGHTS,
    REGION_INITIAL_APERTURES,
    REGION_CODES,
    REGION_END
  } region_t;

  read_state_t state;
  region_t     region;
  logic [1:0]  slot;
  logic [17:0] offset;           // next word to request, within the slot
  logic [17:0] region_left;      // words of the region still to request
  logic [8:0]  table_beams;
  logic [17:0] stream_left;      // record words still to request
  logic        header_seen;
  logic [10:0] outstanding;      // words requested and not yet returned
  logic [8:0]  chunk_q;
  logic        space_q;
  logic [1:0]  settle;
  logic [1:0]  word_count;
  logic [2:0]  header_index;
  logic        record_mode;
  logic        region_index_header;
  logic [9:0]  beams_rounded;

  assign beams_rounded = 10'(table_beams) + 10'd3;

  // Register the read data at the reader, because the arbiter that drives
  // it is placed far away. The reader then sees every word one cycle
  // later, which its count of words in flight follows.
  logic        word_valid;
  logic [31:0] word;

  always_ff @(posedge clk) begin
    if (reset) word_valid <= 1'b0;
    else       word_valid <= rd_valid;
  end

  always_ff @(posedge clk) word <= rd_data;

  // Chunk of at most 256 words that stays in its 512-word page, in two
  // register stages: the words left and the page room first, then the
  // smaller of the two
  logic [17:0] left;
  logic [8:0]  left_chunk_q;
  logic [8:0]  page_room_q;
  logic        page_start_q;
  logic [11:0] used_q;
  logic        fifo_ready_q;

  assign left = state == READ_STREAM ? stream_left : region_left;

  always_ff @(posedge clk) begin
    left_chunk_q <= left < 18'd256 ? left[8:0] : 9'd256;
    page_room_q  <= 9'd511 - offset[8:0] + 9'd1;
    page_start_q <= offset[8:0] == 9'd0;
  end

  // Count what the FIFO holds and the words still in flight, taken in the
  // same cycle so that a word is never counted in neither
  always_ff @(posedge clk) begin
    if (state == READ_STREAM) begin
      used_q       <= 12'(record_level) + 12'((outstanding + 11'd7) >> 2);
      fifo_ready_q <= record_ready;
    end else begin
      used_q       <= 12'(init_level) + 12'(outstanding);
      fifo_ready_q <= init_ready;
    end
  end

  // Test the space with the words-left chunk, which is never smaller than
  // the chunk requested, so the check stays on the safe side
  always_ff @(posedge clk) begin
    chunk_q <= page_room_q < left_chunk_q && !page_start_q ? page_room_q : left_chunk_q;
    if (state == READ_STREAM)
      space_q <= used_q + 12'(left_chunk_q >> 2) <= 12'(RECORD_DEPTH) && fifo_ready_q;
    else
      space_q <= used_q + 12'(left_chunk_q) <= 12'(INIT_DEPTH) && fifo_ready_q;
  end

  function automatic logic [17:0] region_start(input region_t which);
    case (which)
      REGION_HEADER:            return 18'h00000;
      REGION_APERTURE_TABLE:    return 18'h00010;
      REGION_WEIGHTS:           return 18'h00080;
      REGION_INITIAL_APERTURES: return 18'h00880;
      default:                  return 18'h00900;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      state       <= READ_IDLE;
      region      <= REGION_END;
      req_valid   <= 1'b0;
      stream_done <= 1'b0;
      flush_done  <= 1'b0;
      header_seen <= 1'b0;
      outstanding <= '0;
      record_mode <= 1'b0;
      table_beams <= 9'd256;
      stream_left <= '0;
      slot        <= '0;
    end else begin
      stream_done <= 1'b0;
      flush_done  <= 1'b0;
      settle      <= settle == 2'd0 ? 2'd0 : settle - 2'd1;

      // Count returned words
      if (word_valid) outstanding <= outstanding - 11'd1;

      // Present a request, held until it is accepted
      if (req_valid && req_ready) begin
        req_valid   <= 1'b0;
        settle      <= 2'd2;
        outstanding <= outstanding + 11'(req_length) - 11'(word_valid);
      end

      case (state)
        READ_INIT: begin
          if (!req_valid && settle == 2'd0) begin
            if (region_left == '0) begin
              if (region == REGION_CODES) state <= READ_IDLE;
              else if (region != REGION_WEIGHTS || header_seen) begin
                settle      <= 2'd2;
                region      <= region_t'(region + 3'd1);
                offset      <= region_start(region_t'(region + 3'd1));
                case (region_t'(region + 3'd1))
                  REGION_APERTURE_TABLE:    region_left <= 18'(INIT_APERTURE_WORDS);
                  REGION_WEIGHTS:           region_left <= 18'(INIT_WEIGHT_WORDS);
                  REGION_INITIAL_APERTURES: region_left <= 18'(beams_rounded[9:2]);
                  default:                  region_left <= {4'd0, table_beams, 5'd0};
                endcase
              end
            end else if (space_q) begin
              req_valid   <= 1'b1;
              req_address <= SLOT_BASE_WORD + 24'({slot, 18'd0}) + 24'(offset);
              req_length  <= chunk_q;
              offset      <= offset + 18'(chunk_q);
              region_left <= region_left - 18'(chunk_q);
            end
          end
        end
        READ_STREAM: begin
          if (!req_valid && settle == 2'd0) begin
            if (stream_left == '0) begin
              if (outstanding == '0) begin
                stream_done <= 1'b1;
                state       <= READ_IDLE;
              end
            end else if (space_q) begin
              req_valid   <= 1'b1;
              req_address <= SLOT_BASE_WORD + 24'({slot, 18'd0}) + 24'(offset);
              req_length  <= chunk_q;
              offset      <= offset + 18'(chunk_q);
              stream_left <= stream_left - 18'(chunk_q);
            end
          end
        end
        READ_DRAIN: begin
          if (!req_valid && outstanding == '0) begin
            flush_done <= 1'b1;
            state      <= READ_IDLE;
          end
        end
        default: ;
      endcase

      // Commands
      if (command_valid) begin
        case (stream_command_t'(command_word[3:2]))
          COMMAND_LOAD_INIT: begin
            settle      <= 2'd2;
            state       <= READ_INIT;
            slot        <= command_word[1:0];
            region      <= REGION_HEADER;
            offset      <= 18'h00000;
            region_left <= 18'(INIT_HEADER_WORDS);
            header_seen <= 1'b0;
            record_mode <= 1'b0;
          end
          COMMAND_STREAM: begin
            settle      <= 2'd2;
            state       <= READ_STREAM;
            offset      <= 18'h04000;
            record_mode <= 1'b1;
          end
          COMMAND_FLUSH: state <= READ_DRAIN;
          default: ;
        endcase
      end

      // Take the beam and record counts from the header as it returns
      if (word_valid && !record_mode && header_index == 3'd1 && region_index_header)
        table_beams <= word[15:0] == 16'd280 ? 9'd280 : 9'd256;
      if (word_valid && !record_mode && header_index == 3'd2 && region_index_header) begin
        stream_left <= word > 32'd61440 ? 18'd245760 : {word[15:0], 2'b00};
        header_seen <= 1'b1;
      end
    end
  end

  // Returned words: the first six of a load are the header
  always_ff @(posedge clk) begin
    if (reset || (command_valid && command_word[3:2] == COMMAND_LOAD_INIT)) begin
      header_index <= '0;
    end else if (word_valid && !record_mode && header_index != 3'd7) begin
      header_index <= header_index + 3'd1;
    end
  end

  assign region_index_header = header_index < 3'd6;

  // Route returned words, four to a record
  always_ff @(posedge clk) begin
    if (reset) begin
      init_valid   <= 1'b0;
      record_valid <= 1'b0;
      word_count   <= '0;
    end else begin
      init_valid   <= word_valid && !record_mode;
      record_valid <= 1'b0;
      if (command_valid) word_count <= '0;
      if (word_valid && record_mode) begin
        word_count <= word_count + 2'd1;
        record[32 * word_count +: 32] <= word;
        if (word_count == 2'd3) record_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    init_word <= word;
  end

endmodule
