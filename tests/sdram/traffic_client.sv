// Random SDRAM client for the testbench
`timescale 1ns/1ps
module traffic_client #(
  parameter int ID = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  int          mode,          // 0 quiet, 1 random, 2 saturating, 3 saturating with short reads
  input  int          stall_percent,

  output logic        req_valid,
  input  logic        req_ready,
  output logic        req_write,
  output logic [23:0] req_address,
  output logic [8:0]  req_length,
  output logic        wr_valid,
  input  logic        wr_ready,
  output logic [31:0] wr_data,
  output logic [3:0]  wr_mask,
  input  logic        rd_valid,
  input  logic [31:0] rd_data
);

  // Shadow of the words this client owns; a row is ours when its low bits are ID
  logic [31:0] shadow [int unsigned];
  logic        known  [int unsigned];

  // Expected read words, in order
  logic [31:0] expect_data  [$];
  logic        expect_known [$];
  logic [23:0] expect_index [$];

  // Recent write ranges, read back later
  logic [23:0] recent_address [16];
  logic [8:0]  recent_length [16];
  int          recent_count = 0;

  int unsigned mismatches = 0;
  int unsigned checked = 0;
  int unsigned requests = 0;
  int unsigned beats_written = 0;
  int unsigned words_read = 0;
  int unsigned unexpected = 0;

  // Outputs are computed here and driven with nonblocking assignments
  logic        r_valid = 1'b0;
  logic        r_write = 1'b0;
  logic [23:0] r_address = '0;
  logic [8:0]  r_length = '0;
  logic        w_valid = 1'b0;
  logic [31:0] w_data = '0;
  logic [3:0]  w_mask = '0;
  logic        after_reset = 1'b0;

  logic [23:0] write_address;
  int          write_left = 0;
  logic [23:0] open_address;
  int          open_length = 0;
  logic        open_write = 1'b0;

  function automatic logic [23:0] random_address(input int length);
    logic [12:0] row;
    logic [1:0]  bank;
    int          column;
    row    = {10'($urandom), 3'(ID)};
    bank   = 2'($urandom);
    column = $urandom_range(512 - length, 0);
    return {row, bank, 9'(column)};
  endfunction

  int unsigned short_reads = 0;

  task automatic new_request();
    int length;
    if (mode == 3 && ID == 0) begin
      // Saturating with short reads: 32 words, each in a row of its own
      r_write     = 1'b0;
      r_length    = 9'd32;
      r_address   = {10'(short_reads), 3'(ID), 2'($urandom), 4'($urandom), 5'd0};
      short_reads++;
    end else if (mode >= 2) begin
      // Saturating: client 0 reads half pages, the others write 64 words
      if (ID == 0) begin
        r_write     = 1'b0;
        r_length    = 9'd256;
        r_address = {10'($urandom), 3'(ID), 2'($urandom), 1'($urandom), 8'd0};
      end else begin
        r_write     = 1'b1;
        r_length    = 9'd64;
        r_address = {10'($urandom), 3'(ID), 2'($urandom), 3'($urandom), 6'd0};
      end
    end else begin
      length = ($urandom % 4 == 0) ? $urandom_range(256, 1) : $urandom_range(40, 1);
      r_write = $urandom % 2 == 0;
      if (!req_write && recent_count > 0 && $urandom % 4 != 0) begin
        int pick;
        pick = $urandom % (recent_count < 16 ? recent_count : 16);
        r_address = recent_address[pick];
        r_length    = recent_length[pick];
      end else begin
        r_address = random_address(length);
        r_length    = 9'(length);
      end
    end
    r_valid = 1'b1;
  endtask

  task automatic next_write_beat();
    w_data  = $urandom;
    w_mask  = ($urandom % 8 == 0) ? 4'($urandom) : 4'hF;
    w_valid = (mode >= 2) || ($urandom % 100 >= stall_percent);
  endtask

  always @(posedge clk or posedge reset) begin
    if (reset) begin
      // Words of a write cut by the reset may hold either value
      if (open_write)
        for (int i = 0; i < open_length; i++) known[int'(open_address) + i] = 1'b0;
      if (r_valid && r_write)
        for (int i = 0; i < int'(r_length); i++) known[int'(r_address) + i] = 1'b0;
      r_valid     = 1'b0;
      w_valid     = 1'b0;
      write_left  = 0;
      after_reset = 1'b1;
      expect_data.delete();
      expect_known.delete();
      expect_index.delete();
    end else begin
      // Check read data
      if (rd_valid) begin
        words_read++;
        if (expect_data.size() == 0) begin
          unexpected++;
        end else begin
          logic [31:0] value;
          logic        is_known;
          logic [23:0] index;
          value    = expect_data.pop_front();
          is_known = expect_known.pop_front();
          index    = expect_index.pop_front();
          if (is_known) begin
            checked++;
            if (rd_data !== value) begin
              mismatches++;
              if (mismatches <= 5)
                $display("client %0d: read 0x%06x gave 0x%08x, expected 0x%08x at %0t ns",
                         ID, index, rd_data, value, $time);
            end
          end
        end
      end

      // Write beat taken at this edge
      if (w_valid && wr_ready) begin
        int unsigned index;
        logic [31:0] word;
        index = int'(write_address);
        word  = shadow.exists(index) ? shadow[index] : 32'h0;
        for (int b = 0; b < 4; b++) if (w_mask[b]) word[8*b +: 8] = w_data[8*b +: 8];
        shadow[index] = word;
        known[index]  = (known.exists(index) && known[index]) || w_mask == 4'hF;
        beats_written++;
        write_address = write_address + 1'b1;
        write_left--;
        w_valid = 1'b0;
      end

      // Request taken at this edge
      if (r_valid && req_ready) begin
        requests++;
        r_valid      = 1'b0;
        open_address = r_address;
        open_length  = int'(r_length);
        open_write   = r_write;
        if (r_write) begin
          write_address = r_address;
          write_left    = int'(r_length);
          recent_address[recent_count % 16] = r_address;
          recent_length[recent_count % 16]  = r_length;
          recent_count++;
        end else begin
          for (int i = 0; i < int'(r_length); i++) begin
            int unsigned index;
            index = int'(r_address) + i;
            expect_index.push_back(24'(index));
            if (known.exists(index) && known[index]) begin
              expect_data.push_back(shadow[index]);
              expect_known.push_back(1'b1);
            end else begin
              expect_data.push_back('0);
              expect_known.push_back(1'b0);
            end
          end
        end
      end

      // Offer the next write beat, with stalls
      if (write_left > 0 && !w_valid) next_write_beat();

      // Ask again once the last write beat has gone, at once after a reset
      if (!r_valid && write_left == 0 && mode != 0) begin
        if (after_reset || mode >= 2 || $urandom % 512 == 0) new_request();
      end
      after_reset = 1'b0;
    end

    req_valid   <= r_valid;
    req_write   <= r_write;
    req_address <= r_address;
    req_length  <= r_length;
    wr_valid    <= w_valid;
    wr_data     <= w_data;
    wr_mask     <= w_mask;
  end

endmodule
