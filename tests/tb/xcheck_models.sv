// Board and SDRAM models of the four-state run
`timescale 1ps/1ps

// Acquisition board with silent staves. The frames carry zeros, the mark
// and ping number decoded from ping sync, and a good CRC, serialized on
// eight lanes with the lane skew of the top-level board model.
module xcheck_board (
  input  wire       sample_clk,
  input  wire       ping_sync,
  output reg        link_clk,
  output reg  [7:0] link_data
);
  localparam integer BITS = 150;
  localparam integer LATENCY = 2;
  localparam real CLOCK_OFFSET_PS = 1300.0;
  localparam real LEAD_PS = 2000.0;

  reg [BITS-1:0] frame_ring [0:7];
  integer        lane_skew [0:7];
  integer        edge_count = 0;
  realtime       edge_time = 0.0;
  real           sample_period = 625000.0;
  integer        sync_position = -1;
  reg [3:0]      sync_number = 4'h0;
  integer        marks_seen = 0;
  integer        index;

  initial begin
    link_clk = 1'b0;
    link_data = 8'h00;
    lane_skew[0] = 0; lane_skew[1] = 1; lane_skew[2] = 2; lane_skew[3] = 1;
    lane_skew[4] = 0; lane_skew[5] = 2; lane_skew[6] = 1; lane_skew[7] = 2;
    for (index = 0; index < 8; index = index + 1) frame_ring[index] = {BITS{1'b0}};
  end

  function [7:0] crc8(input [133:0] body);
    integer bit_index;
    reg [7:0] crc;
    reg feedback;
    begin
      crc = 8'h00;
      for (bit_index = 133; bit_index >= 0; bit_index = bit_index - 1) begin
        feedback = crc[7] ^ body[bit_index];
        crc = {crc[6:0], 1'b0};
        if (feedback) crc = crc ^ 8'h07;
      end
      crc8 = crc;
    end
  endfunction

  // Decode ping sync and build the frame of each sample edge
  reg         mark;
  reg [133:0] body;

  always @(posedge sample_clk) begin
    if (edge_count > 0 && $realtime - edge_time < 1.5 * sample_period) sample_period = $realtime - edge_time;
    edge_time = $realtime;
    mark = 1'b0;
    if (sync_position < 0) begin
      if (ping_sync === 1'b1) sync_position = 0;
    end else begin
      sync_position = sync_position + 1;
      if (sync_position >= 1 && sync_position <= 4) sync_number[sync_position - 1] = ping_sync;
      else if (sync_position == 5 && ping_sync === 1'b1) sync_position = -1;
      else if (sync_position == 6) begin
        mark = ping_sync === 1'b1;
        sync_position = -1;
      end
    end
    if (mark) begin
      marks_seen = marks_seen + 1;
      $display("     board: mark of ping number %0d at %0.3f us", sync_number, $realtime / 1.0e6);
      $fflush();
    end
    body = {mark, mark ? sync_number : 4'h0, 1'b1, 128'd0};
    frame_ring[edge_count % 8] = {8'hB8, body, crc8(body)};
    edge_count = edge_count + 1;
  end

  // Serialize the frame of sample k - LATENCY in the period after edge k,
  // the clock CLOCK_OFFSET_PS after the data
  integer  edge_seen, frame, earlier, position, bit_index, lane;
  realtime start, at;
  real     step;

  initial begin
    forever begin
      @(posedge sample_clk);
      #1;
      edge_seen = edge_count - 1;
      start = edge_time;
      step = sample_period / BITS;
      frame = (edge_seen - LATENCY + 8) % 8;
      earlier = (frame + 7) % 8;
      for (bit_index = 0; bit_index < BITS; bit_index = bit_index + 1) begin
        at = start + step * bit_index + LEAD_PS;
        if (at > $realtime) #(at - $realtime);
        for (lane = 0; lane < 8; lane = lane + 1) begin
          position = bit_index - lane_skew[lane];
          if (edge_seen < LATENCY + 1) link_data[lane] = 1'b0;
          else if (position >= 0) link_data[lane] = frame_ring[frame][BITS - 1 - position];
          else link_data[lane] = frame_ring[earlier][-1 - position];
        end
        #(CLOCK_OFFSET_PS);
        link_clk = (bit_index % 2) == 0;
      end
    end
  end
endmodule

// SDR SDRAM, 16M x 32, addressed by the controller's word address (row,
// bank, column), with the mode register's burst length and CAS latency.
// Timing is not checked here; the top-level testbench's model does that.
module xcheck_sdram (
  input  wire        clk,
  input  wire        cke,
  input  wire        cs_n,
  input  wire        ras_n,
  input  wire        cas_n,
  input  wire        we_n,
  input  wire [1:0]  ba,
  input  wire [12:0] a,
  input  wire [3:0]  dqm,
  inout  wire [31:0] dq
);
  localparam real HOLD_PS = 2500.0;

  reg [31:0] memory [0:(1 << 24) - 1];
  reg [12:0] open_row [0:3];
  integer    burst_length = 1;
  reg        full_page = 1'b0;
  reg        single_write = 1'b0;
  integer    cas_latency = 3;
  reg        mode_set = 1'b0;

  // Burst in progress
  reg        reading = 1'b0;
  reg        writing = 1'b0;
  integer    burst_left = 0;
  reg [1:0]  burst_bank = 2'd0;
  reg [8:0]  burst_start = 9'd0;
  reg [8:0]  burst_column = 9'd0;
  integer    words_read = 0;
  integer    words_written = 0;

  // Read beats by the cycle they are due, and the DQM of the last cycles
  integer    cycle = 0;
  reg        due_valid [0:7];
  reg [31:0] due_data [0:7];
  reg [3:0]  dqm_history [0:1];
  reg [31:0] drive_value = 32'd0;
  reg [3:0]  drive_enable = 4'h0;

  genvar byte_index;
  generate
    for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1) begin : pins
      assign dq[8 * byte_index +: 8] = drive_enable[byte_index] ? drive_value[8 * byte_index +: 8] : 8'bz;
    end
  endgenerate

  integer index;

  initial begin
    for (index = 0; index < 8; index = index + 1) due_valid[index] = 1'b0;
    for (index = 0; index < 4; index = index + 1) open_row[index] = 13'd0;
    dqm_history[0] = 4'h0;
    dqm_history[1] = 4'h0;
  end

  function [23:0] word_address(input [1:0] bank, input [8:0] column);
    word_address = {open_row[bank], bank, column};
  endfunction

  task step_column;
    integer span;
    reg [8:0] base;
    begin
      span = full_page ? 512 : burst_length;
      base = burst_start & ~(span - 1);
      burst_column = base | ((burst_column + 9'd1) & (span - 1));
      burst_left = burst_left - 1;
      if (burst_left == 0) begin
        reading = 1'b0;
        writing = 1'b0;
      end
    end
  endtask

  task write_word;
    reg [31:0] word;
    integer lane_byte;
    begin
      word = memory[word_address(burst_bank, burst_column)];
      for (lane_byte = 0; lane_byte < 4; lane_byte = lane_byte + 1)
        if (!dqm[lane_byte]) word[8 * lane_byte +: 8] = dq[8 * lane_byte +: 8];
      memory[word_address(burst_bank, burst_column)] = word;
      words_written = words_written + 1;
      step_column;
    end
  endtask

  // Read a word never written as zero, because a real part returns some
  // known value there, and count such reads
  integer unwritten_reads = 0;

  task read_word;
    reg [31:0] word;
    begin
      word = memory[word_address(burst_bank, burst_column)];
      if (^word === 1'bx) begin
        word = 32'd0;
        unwritten_reads = unwritten_reads + 1;
      end
      due_valid[(cycle + cas_latency) % 8] = 1'b1;
      due_data[(cycle + cas_latency) % 8] = word;
      words_read = words_read + 1;
      step_column;
    end
  endtask

  // Drive a beat after the hold time of the last one
  task drive(input valid, input [31:0] data, input [3:0] mask);
    begin
      #(HOLD_PS);
      drive_value = data;
      drive_enable = valid ? ~mask : 4'h0;
    end
  endtask

  reg [2:0] command;
  reg       continuing;

  always @(posedge clk) begin
    cycle = cycle + 1;

    // Present the read beat due at the next edge
    if (due_valid[(cycle + 1) % 8]) begin
      due_valid[(cycle + 1) % 8] = 1'b0;
      fork drive(1'b1, due_data[(cycle + 1) % 8], dqm_history[0]); join_none
    end else if (drive_enable != 4'h0) begin
      fork drive(1'b0, 32'd0, 4'hF); join_none
    end
    dqm_history[1] = dqm_history[0];
    dqm_history[0] = dqm;

    // Continue a burst on NOP, deselect or ACTIVE
    command = {ras_n, cas_n, we_n};
    continuing = cs_n === 1'b1 || command === 3'b111 || command === 3'b011;
    if (writing && continuing) write_word;
    else if (reading && continuing) read_word;

    if (cs_n === 1'b0 && cke === 1'b1) begin
      case (command)
        3'b011: open_row[ba] = a;
        3'b101, 3'b100: begin
          burst_bank = ba;
          burst_start = a[8:0];
          burst_column = a[8:0];
          burst_left = (command == 3'b100 && single_write) ? 1 : full_page ? 512 : burst_length;
          reading = command == 3'b101;
          writing = command == 3'b100;
          if (writing) write_word;
          else read_word;
        end
        3'b010: if (a[10] || ba == burst_bank) begin
          reading = 1'b0;
          writing = 1'b0;
        end
        3'b110: begin
          reading = 1'b0;
          writing = 1'b0;
        end
        3'b000: begin
          case (a[2:0])
            3'b001: burst_length = 2;
            3'b010: burst_length = 4;
            3'b011: burst_length = 8;
            3'b111: burst_length = 512;
            default: burst_length = 1;
          endcase
          full_page = a[2:0] == 3'b111;
          cas_latency = a[6:4];
          single_write = a[9];
          mode_set = 1'b1;
        end
        default: ;
      endcase
    end
  end
endmodule
