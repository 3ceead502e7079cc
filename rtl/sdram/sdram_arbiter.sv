// SDRAM client arbiter
module sdram_arbiter
  import sdram_pkg::*;
#(
  parameter int WAIT_LIMIT = 2048
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      memory_ready,

  // Client ports, client k in slice k
  input  logic [CLIENTS-1:0]        req_valid,
  output logic [CLIENTS-1:0]        req_ready,
  input  logic [CLIENTS-1:0]        req_write,
  input  logic [CLIENTS-1:0][23:0]  req_address,
  input  logic [CLIENTS-1:0][8:0]   req_length,
  input  logic [CLIENTS-1:0]        wr_valid,
  output logic [CLIENTS-1:0]        wr_ready,
  input  logic [CLIENTS-1:0][31:0]  wr_data,
  input  logic [CLIENTS-1:0][3:0]   wr_mask,
  output logic [CLIENTS-1:0]        rd_valid,
  output logic [31:0]               rd_data,

  // Controller side
  output logic                      chunk_valid,
  input  logic                      chunk_ready,
  output logic                      chunk_write,
  output logic [23:0]               chunk_address,
  output logic [CHUNK_BITS-1:0]     chunk_length,
  output logic [2:0]                chunk_client,
  input  logic [2:0]                write_client,
  output logic                      write_valid,
  output logic [31:0]               write_data,
  output logic [3:0]                write_mask,
  input  logic                      write_take,
  input  logic                      write_end,
  input  logic                      read_valid,
  input  logic [31:0]               read_data,
  input  logic [2:0]                read_client
);

  // Guaranteed shares as credit in twentieths of a word per cycle. The rates
  // sit above 600 and 100 per 1,000 to cover one blocking chunk, refresh and
  // the credit a client may hold at either end of a window.
  localparam int CREDIT_SCALE  = 20;   // charged below as 16 + 4 times the words
  localparam int TABLE_RATE    = 14;
  localparam int SNAPSHOT_RATE = 4;
  localparam int CREDIT_LIMIT  = 64 * CREDIT_SCALE;
  localparam int CREDIT_FLOOR  = -CHUNK_WORDS * CREDIT_SCALE;
  localparam int CREDIT_BITS   = 13;

  // Open request of each client
  logic [CLIENTS-1:0]        open;
  logic [CLIENTS-1:0]        open_write;
  logic [CLIENTS-1:0][23:0]  open_address;
  logic [CLIENTS-1:0][8:0]   open_remaining;
  logic [CLIENTS-1:0]        in_flight;
  logic [CLIENTS-1:0][11:0]  waited;
  logic [CLIENTS-1:0]        overdue;
  logic [CLIENTS-1:0]        eligible;
  logic [2:0]                overdue_next;

  logic signed [CREDIT_BITS-1:0] table_credit;
  logic signed [CREDIT_BITS-1:0] snapshot_credit;
  logic                          table_has_credit;
  logic                          snapshot_has_credit;

  // A take is applied to the open request one cycle later, to keep the
  // controller's accept decision off the long update paths. Offers pause
  // for three cycles after a take and a write chunk holds its client for
  // two cycles after its end, until every copy of the state has caught up.
  logic                  taken;
  logic                  taken_last;
  logic                  taken_later;
  logic                  end_later;
  logic [2:0]            end_client;
  logic [2:0]            taken_client;
  logic                  taken_write;
  logic [CHUNK_BITS-1:0] taken_length;
  logic                  beat_last;
  logic                  end_last;
  logic [2:0]            beat_client;

  assign req_ready = memory_ready ? ~open : '0;
  assign taken     = chunk_valid && chunk_ready;

  always_comb begin
    for (int k = 0; k < CLIENTS; k++)
      eligible[k] = open[k] && !in_flight[k] && (!open_write[k] || wr_valid[k]);
  end

  // Pick a client: guaranteed shares first, then the overdue in turn, then priority
  logic [2:0] pick;
  logic       pick_valid;

  always_comb begin
    pick       = '0;
    pick_valid = 1'b0;
    if (eligible[CLIENT_TABLE] && table_has_credit) begin
      pick       = 3'(CLIENT_TABLE);
      pick_valid = 1'b1;
    end else if (eligible[CLIENT_SNAP_IN] && snapshot_has_credit) begin
      pick       = 3'(CLIENT_SNAP_IN);
      pick_valid = 1'b1;
    end else if ((eligible & overdue) != 0) begin
      for (int k = 2 * CLIENTS - 1; k >= 0; k--) begin
        if (k >= int'(overdue_next) && eligible[k % CLIENTS] && overdue[k % CLIENTS])
          pick = 3'(k % CLIENTS);
      end
      pick_valid = 1'b1;
    end else begin
      for (int k = CLIENTS - 1; k >= 0; k--) begin
        if (eligible[k]) pick = 3'(k);
      end
      pick_valid = eligible != 0;
    end
  end

  // Next chunk length of every client, a cycle old; offers pause long
  // enough after a take for it to catch up
  logic [CLIENTS-1:0][CHUNK_BITS-1:0] next_length;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      next_length <= '0;
    end else begin
      for (int k = 0; k < CLIENTS; k++) begin
        if (req_valid[k] && req_ready[k])
          next_length[k] <= (req_length[k] > 9'(CHUNK_WORDS)) ? CHUNK_BITS'(CHUNK_WORDS)
                                                              : CHUNK_BITS'(req_length[k]);
        else
          next_length[k] <= (open_remaining[k] > 9'(CHUNK_WORDS)) ? CHUNK_BITS'(CHUNK_WORDS)
                                                                  : CHUNK_BITS'(open_remaining[k]);
      end
    end
  end

  // Register the offer; none while a take is being applied
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      chunk_valid   <= 1'b0;
      chunk_write   <= 1'b0;
      chunk_address <= '0;
      chunk_length  <= '0;
      chunk_client  <= '0;
    end else begin
      chunk_valid   <= pick_valid && !taken && !taken_last && !taken_later && memory_ready;
      chunk_write   <= open_write[pick];
      chunk_address <= open_address[pick];
      chunk_length  <= next_length[pick];
      chunk_client  <= pick;
    end
  end

  // Write data of the running chunk
  assign write_valid = wr_valid[write_client];
  assign write_data  = wr_data[write_client];
  assign write_mask  = wr_mask[write_client];

  always_comb begin
    wr_ready = '0;
    wr_ready[write_client] = write_take;
  end

  // Read data to its client
  always_comb begin
    rd_valid = '0;
    rd_valid[read_client] = read_valid;
  end
  assign rd_data = read_data;

  // Words charged to the guaranteed clients, times the credit scale
  logic [9:0] table_charge;
  logic [9:0] snapshot_charge;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      table_charge    <= '0;
      snapshot_charge <= '0;
    end else begin
      table_charge    <= '0;
      snapshot_charge <= '0;
      if (taken_last && !taken_write && taken_client == 3'(CLIENT_TABLE))
        table_charge <= {taken_length, 4'b0000} + {2'b00, taken_length, 2'b00};
      if (taken_last && !taken_write && taken_client == 3'(CLIENT_SNAP_IN))
        snapshot_charge <= {taken_length, 4'b0000} + {2'b00, taken_length, 2'b00};
      if (beat_last && beat_client == 3'(CLIENT_TABLE))   table_charge    <= 10'(CREDIT_SCALE);
      if (beat_last && beat_client == 3'(CLIENT_SNAP_IN)) snapshot_charge <= 10'(CREDIT_SCALE);
    end
  end

  // Credit earns while the client asks, stops at the limit and never falls
  // below the floor. The limit flag is a cycle old, which costs at most one
  // rate step above the limit.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic signed [CREDIT_BITS-1:0] next_credit(
      input logic signed [CREDIT_BITS-1:0] credit, input logic earn, input logic [4:0] rate,
      input logic [9:0] charge);
    logic signed [CREDIT_BITS+1:0] sum;
    logic signed [CREDIT_BITS+1:0] spent;
    spent = (CREDIT_BITS+2)'(credit) - (CREDIT_BITS+2)'($signed({1'b0, charge}));
    sum   = spent + (CREDIT_BITS+2)'($signed({1'b0, earn ? rate : 5'd0}));
    if (spent < (CREDIT_BITS+2)'(CREDIT_FLOOR)) sum = (CREDIT_BITS+2)'(CREDIT_FLOOR);
    return CREDIT_BITS'(sum);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic signed [CREDIT_BITS-1:0] table_credit_next;
  logic signed [CREDIT_BITS-1:0] snapshot_credit_next;
  logic                          table_full;
  logic                          snapshot_full;

  assign table_credit_next    = next_credit(table_credit, open[CLIENT_TABLE] && !table_full,
                                            5'(TABLE_RATE), table_charge);
  assign snapshot_credit_next = next_credit(snapshot_credit, open[CLIENT_SNAP_IN] && !snapshot_full,
                                            5'(SNAPSHOT_RATE), snapshot_charge);

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      table_credit        <= '0;
      snapshot_credit     <= '0;
      table_has_credit    <= 1'b0;
      snapshot_has_credit <= 1'b0;
      table_full          <= 1'b0;
      snapshot_full       <= 1'b0;
    end else begin
      table_credit        <= table_credit_next;
      snapshot_credit     <= snapshot_credit_next;
      table_has_credit    <= table_credit_next > 0;
      snapshot_has_credit <= snapshot_credit_next > 0;
      table_full          <= table_credit_next >= CREDIT_BITS'(CREDIT_LIMIT);
      snapshot_full       <= snapshot_credit_next >= CREDIT_BITS'(CREDIT_LIMIT);
    end
  end

  // Open requests, advanced by every chunk and write beat a cycle late
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      open           <= '0;
      open_write     <= '0;
      open_address   <= '0;
      open_remaining <= '0;
      in_flight      <= '0;
      waited         <= '0;
      overdue        <= '0;
      overdue_next   <= '0;
      taken_last     <= 1'b0;
      taken_later    <= 1'b0;
      end_later      <= 1'b0;
      end_client     <= '0;
      taken_client   <= '0;
      taken_write    <= 1'b0;
      taken_length   <= '0;
      beat_last      <= 1'b0;
      end_last       <= 1'b0;
      beat_client    <= '0;
    end else begin
      taken_last   <= taken;
      taken_later  <= taken_last;
      end_later    <= end_last;
      end_client   <= beat_client;
      taken_client <= chunk_client;
      taken_write  <= chunk_write;
      taken_length <= chunk_length;
      beat_last    <= write_take;
      end_last     <= write_end;
      beat_client  <= write_client;

      for (int k = 0; k < CLIENTS; k++) begin
        if (req_valid[k] && req_ready[k]) begin
          open[k]           <= 1'b1;
          open_write[k]     <= req_write[k];
          open_address[k]   <= req_address[k];
          open_remaining[k] <= req_length[k];
        end

        // Age a waiting client until it is served
        if (taken_last && taken_client == 3'(k)) begin
          waited[k]  <= '0;
          overdue[k] <= 1'b0;
        end else if (eligible[k] && !overdue[k]) begin
          waited[k]  <= waited[k] + 1'b1;
          overdue[k] <= waited[k] >= 12'(WAIT_LIMIT - 1);
        end else if (!open[k]) begin
          waited[k]  <= '0;
          overdue[k] <= 1'b0;
        end
      end

      // Serve the overdue in turn
      if (taken_last && overdue[taken_client])
        overdue_next <= (taken_client == 3'(CLIENTS - 1)) ? 3'd0 : taken_client + 1'b1;

      // A write chunk holds its client until it ends
      if (taken) begin
        if (chunk_write) in_flight[chunk_client] <= 1'b1;
      end

      if (taken_last && !taken_write) begin
        open_address[taken_client]   <= open_address[taken_client] + 24'(taken_length);
        open_remaining[taken_client] <= open_remaining[taken_client] - 9'(taken_length);
        if (open_remaining[taken_client] == 9'(taken_length)) open[taken_client] <= 1'b0;
      end

      if (beat_last) begin
        open_address[beat_client]   <= open_address[beat_client] + 1'b1;
        open_remaining[beat_client] <= open_remaining[beat_client] - 1'b1;
        if (open_remaining[beat_client] == 9'd1) open[beat_client] <= 1'b0;
      end

      if (end_later) in_flight[end_client] <= 1'b0;
    end
  end

endmodule
