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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]                write_client,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                      write_valid,
  output logic [31:0]               write_data,
  output logic [3:0]                write_mask,
  input  logic                      write_take,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                      write_end,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      read_valid,
  input  logic [31:0]               read_data,
  input  logic [2:0]                read_client
);

  // The arbiter follows the write chunks itself, from the same registers that
  // the controller decides on, so write_client and write_end are only checked
  // by the testbench.

  // Guaranteed shares as credit in twentieths of a word per cycle. The rates
  // sit above 600 and 100 per 1,000 to cover one blocking chunk, refresh and
  // the credit a client may hold at either end of a window.
  localparam int CREDIT_SCALE  = 20;   // charged below as 16 + 4 times the words
  localparam int TABLE_RATE    = 14;
  localparam int SNAPSHOT_RATE = 4;
  localparam int CREDIT_LIMIT  = 64 * CREDIT_SCALE;
  localparam int CREDIT_FLOOR  = -CHUNK_WORDS * CREDIT_SCALE;
  localparam int CREDIT_BITS   = 13;

  // Chunks of other clients after which client 2, asking with credit, goes
  // ahead of client 0
  localparam int SNAPSHOT_PASS = 4;

  // Controller ready, a cycle late, so that no client path starts in the controller
  logic memory_seen;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) memory_seen <= 1'b0;
    else       memory_seen <= memory_ready;
  end

  // Open request of each client
  logic [CLIENTS-1:0]        open;
  logic [CLIENTS-1:0]        open_write;
  logic [CLIENTS-1:0][23:0]  open_address;
  logic [CLIENTS-1:0][8:0]   open_remaining;
  logic [CLIENTS-1:0]        in_flight;
  logic [CLIENTS-1:0]        open_next;
  logic [CLIENTS-1:0]        open_write_next;
  logic [CLIENTS-1:0]        in_flight_next;
  logic [CLIENTS-1:0]        eligible_next;
  logic [CLIENTS-1:0][11:0]  waited;
  logic [CLIENTS-1:0]        overdue;
  logic [CLIENTS-1:0]        overdue_from;
  logic [CLIENTS-1:0]        overdue_next;
  logic [CLIENTS-1:0]        overdue_from_next;
  logic [CLIENTS-1:0]        overdue_asking;
  logic [CLIENTS-1:0]        overdue_turn;
  logic [CLIENTS-1:0]        eligible;

  logic signed [CREDIT_BITS-1:0] table_credit;
  logic signed [CREDIT_BITS-1:0] snapshot_credit;
  logic                          table_has_credit;
  logic                          snapshot_has_credit;
  logic [2:0]                    snapshot_passed;
  logic [2:0]                    snapshot_passed_next;
  logic                          snapshot_due;

  // Write data skid buffers, data and mask, two words per client
  logic [CLIENTS-1:0][35:0]           skid_head;
  logic [CLIENTS-1:0][35:0]           skid_tail;
  logic [CLIENTS-1:0]                 skid_any;
  logic [CLIENTS-1:0]                 skid_any_next;
  logic [CLIENTS-1:0]                 skid_full;
  logic [CLIENTS-1:0][CHUNK_BITS-1:0] skid_budget;
  logic [CLIENTS-1:0]                 skid_open;
  logic [CLIENTS-1:0]                 push;
  logic [CLIENTS-1:0]                 pop;

  // Write chunks taken and not yet ended, in the controller's order
  logic [CLIENTS-1:0]    head_select;
  logic [CLIENTS-1:0]    head_select_next;
  logic [2:0]            head_client;
  logic [CHUNK_BITS-1:0] head_left;
  logic                  head_started;
  logic [CLIENTS-1:0]    pending_select;
  logic [2:0]            pending_client;
  logic [CHUNK_BITS-1:0] pending_length;

  logic                  taken;
  logic                  taken_last;
  logic                  transfer;
  logic                  head_end;
  logic [CLIENTS-1:0]    chunk_select;
  logic [CLIENTS-1:0]    grant;
  logic [CLIENTS-1:0]    grant_select;
  logic                  beat_last;
  logic [2:0]            beat_client;

  assign req_ready = memory_seen ? ~open : '0;
  assign taken     = chunk_valid && chunk_ready;

  // Write data of the head chunk. The controller decides on write_valid
  // directly for the pins, so it is registered from the next head and buffers.
  always_ff @(posedge clk or posedge reset) begin
    if (reset) write_valid <= 1'b0;
    else       write_valid <= |(head_select_next & skid_any_next);
  end

  always_comb begin
    write_data  = '0;
    write_mask  = '0;
    for (int k = 0; k < CLIENTS; k++) begin
      if (head_select[k]) {write_mask, write_data} = {write_mask, write_data} | skid_head[k];
    end
  end

  // The controller ends a write chunk on its last word, or on a cycle without
  // data after its first; the arbiter sees the same registers
  assign transfer = write_valid && write_take;
  assign head_end = write_take && (write_valid ? head_left == 1 : head_started);
  assign pop      = transfer ? head_select : '0;

  // A client writes into its skid buffer only for a chunk already taken, so
  // every accepted word is ordered before every later chunk. An empty buffer
  // under a started chunk takes no word, because that cycle can end the chunk.
  always_comb begin
    for (int k = 0; k < CLIENTS; k++) begin
      wr_ready[k] = skid_open[k] && !skid_full[k] && !(head_select[k] && head_started && !skid_any[k]);
      push[k]     = wr_valid[k] && wr_ready[k];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < CLIENTS; k++) begin
      if (push[k] && (!skid_any[k] || pop[k]))
        skid_head[k] <= {wr_mask[k], wr_data[k]};
      else if (pop[k])
        skid_head[k] <= skid_tail[k];
      if (push[k] && skid_any[k] && !pop[k])
        skid_tail[k] <= {wr_mask[k], wr_data[k]};
    end
  end

  always_comb begin
    for (int k = 0; k < CLIENTS; k++) begin
      if (push[k] && !pop[k])      skid_any_next[k] = 1'b1;
      else if (pop[k] && !push[k]) skid_any_next[k] = skid_full[k];
      else                         skid_any_next[k] = skid_any[k];
    end
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      skid_any    <= '0;
      skid_full   <= '0;
      skid_budget <= '0;
      skid_open   <= '0;
    end else begin
      skid_any <= skid_any_next;
      for (int k = 0; k < CLIENTS; k++) begin
        if (push[k] && !pop[k])      skid_full[k] <= skid_any[k];
        else if (pop[k] && !push[k]) skid_full[k] <= 1'b0;

        // Words the client may still hand over for its chunk
        if (taken && chunk_write && chunk_select[k]) begin
          skid_budget[k] <= chunk_length;
          skid_open[k]   <= 1'b1;
        end else if (head_end && head_select[k]) begin
          skid_open[k]   <= 1'b0;
        end else if (push[k]) begin
          skid_budget[k] <= skid_budget[k] - 1'b1;
          if (skid_budget[k] == 1) skid_open[k] <= 1'b0;
        end
      end
    end
  end

  // Queue the write chunks; the head changes on the cycle that ends it
  always_comb begin
    head_select_next = head_select;
    if (head_end)
      head_select_next = (pending_select != 0) ? pending_select : (taken && chunk_write) ? chunk_select : '0;
    else if (taken && chunk_write && head_select == 0)
      head_select_next = chunk_select;
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      head_select    <= '0;
      head_client    <= '0;
      head_left      <= '0;
      head_started   <= 1'b0;
      pending_select <= '0;
      pending_client <= '0;
      pending_length <= '0;
    end else begin
      head_started <= write_take && head_select != 0 && !head_end;
      head_select  <= head_select_next;

      if (head_end) begin
        if (pending_select != 0) begin
          head_client    <= pending_client;
          head_left      <= pending_length;
          pending_select <= (taken && chunk_write) ? chunk_select : '0;
          pending_client <= chunk_client;
          pending_length <= chunk_length;
        end else begin
          head_client <= chunk_client;
          head_left   <= chunk_length;
        end
      end else begin
        if (transfer) head_left <= head_left - 1'b1;
        if (taken && chunk_write) begin
          if (head_select == 0) begin
            head_client <= chunk_client;
            head_left   <= chunk_length;
          end else begin
            pending_select <= chunk_select;
            pending_client <= chunk_client;
            pending_length <= chunk_length;
          end
        end
      end
    end
  end

  // Pick a client: guaranteed shares first, client 2 ahead of client 0 once
  // four chunks have passed it, then the overdue in turn, then priority
  function automatic logic [CLIENTS-1:0] lowest(input logic [CLIENTS-1:0] requests);
    logic [CLIENTS-1:0] first;
    first = '0;
    for (int k = CLIENTS - 1; k >= 0; k--) begin
      if (requests[k]) first = '0;
      if (requests[k]) first[k] = 1'b1;
    end
    return first;
  endfunction

  // Form the grant as one sum of terms rather than a chain of choices. The
  // overdue clients in turn are a subset of the overdue ones, so an empty
  // set of overdue clients also means that no client is in turn.
  logic               shares_first;
  logic               snapshot_turn;
  logic [CLIENTS-1:0] turn_first;
  logic [CLIENTS-1:0] asking_first;
  logic [CLIENTS-1:0] eligible_first;

  always_comb begin
    shares_first   = (eligible[CLIENT_TABLE] && table_has_credit)
                     || (eligible[CLIENT_SNAP_IN] && snapshot_has_credit);
    snapshot_turn  = eligible[CLIENT_SNAP_IN] && snapshot_has_credit && snapshot_due;
    turn_first     = lowest(overdue_turn);
    asking_first   = lowest(overdue_asking);
    eligible_first = lowest(eligible);

    for (int k = 0; k < CLIENTS; k++)
      grant[k] = !shares_first && (turn_first[k] || (overdue_turn == 0 && asking_first[k])
                                   || (overdue_asking == 0 && eligible_first[k]));
    if (eligible[CLIENT_TABLE] && table_has_credit && !snapshot_turn)
      grant[CLIENT_TABLE] = 1'b1;
    else if (eligible[CLIENT_SNAP_IN] && snapshot_has_credit)
      grant[CLIENT_SNAP_IN] = 1'b1;
  end

  // Count the chunks taken since client 2's last one, up to the limit
  always_comb begin
    snapshot_passed_next = snapshot_passed;
    if (taken && chunk_select[CLIENT_SNAP_IN])
      snapshot_passed_next = '0;
    else if (taken && snapshot_passed != 3'(SNAPSHOT_PASS))
      snapshot_passed_next = snapshot_passed + 1'b1;
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      snapshot_passed <= '0;
      snapshot_due    <= 1'b0;
    end else begin
      snapshot_passed <= snapshot_passed_next;
      snapshot_due    <= snapshot_passed_next == 3'(SNAPSHOT_PASS);
    end
  end

  // Register the grant, then the offer from it. The offer is withheld for two
  // cycles after a take, until the grant has seen the open request advance.
  logic [CLIENTS-1:0][8:0] granted_remaining;
  logic [8:0]              remaining_select;
  logic [23:0]             address_select;

  always_comb begin
    remaining_select = '0;
    address_select   = '0;
    for (int k = 0; k < CLIENTS; k++) begin
      granted_remaining[k] = grant_select[k] ? open_remaining[k] : '0;
      remaining_select     = remaining_select | granted_remaining[k];
      if (grant_select[k]) address_select = address_select | open_address[k];
    end
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      grant_select  <= '0;
      chunk_valid   <= 1'b0;
      chunk_select  <= '0;
      chunk_client  <= '0;
      chunk_write   <= 1'b0;
      chunk_address <= '0;
      chunk_length  <= '0;
    end else begin
      grant_select  <= grant;
      chunk_valid   <= grant_select != 0 && !taken && !taken_last && memory_seen;
      chunk_select  <= grant_select;
      chunk_write   <= (grant_select & open_write) != 0;
      chunk_address <= address_select;
      chunk_length  <= (remaining_select[8:5] != 0) ? CHUNK_BITS'(CHUNK_WORDS)
                                                    : CHUNK_BITS'(remaining_select[4:0]);
      chunk_client  <= '0;
      for (int k = 0; k < CLIENTS; k++)
        if (grant_select[k]) chunk_client <= 3'(k);
    end
  end

  // Read data to its client, registered on the way
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      rd_valid <= '0;
      rd_data  <= '0;
    end else begin
      for (int k = 0; k < CLIENTS; k++) rd_valid[k] <= read_valid && read_client == 3'(k);
      rd_data <= read_data;
    end
  end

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
      if (taken && !chunk_write && chunk_select[CLIENT_TABLE])
        table_charge <= {chunk_length, 4'b0000} + {2'b00, chunk_length, 2'b00};
      if (taken && !chunk_write && chunk_select[CLIENT_SNAP_IN])
        snapshot_charge <= {chunk_length, 4'b0000} + {2'b00, chunk_length, 2'b00};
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

  // Open requests, advanced by every read chunk at its take and every write word.
  // A request never crosses a page, so only the column moves.
  logic [CLIENTS-1:0][CHUNK_BITS-1:0] step;

  // Step the column only. The function takes the whole address, because
  // Icarus cannot select part of a packed element picked by a variable.
  function automatic logic [23:0] column_step(input logic [23:0] address, input logic [CHUNK_BITS-1:0] words);
    return {address[23:9], address[8:0] + 9'(words)};
  endfunction

  always_comb begin
    for (int k = 0; k < CLIENTS; k++)
      step[k] = (taken && !chunk_write && chunk_select[k]) ? chunk_length : CHUNK_BITS'(1);
  end

  // Form the next request state, from which the eligible flags are
  // registered. The grant then starts at those flags, not at the open
  // request, whose register is placed near the client that reads req_ready.
  always_comb begin
    for (int k = 0; k < CLIENTS; k++) begin
      open_next[k]       = open[k];
      open_write_next[k] = open_write[k];
      if (req_valid[k] && req_ready[k]) begin
        open_next[k]       = 1'b1;
        open_write_next[k] = req_write[k];
      end else if (taken && !chunk_write && chunk_select[k]) begin
        if (open_remaining[k] == 9'(chunk_length)) open_next[k] = 1'b0;
      end else if (pop[k]) begin
        if (open_remaining[k] == 9'd1) open_next[k] = 1'b0;
      end

      // A write chunk holds its client until it ends
      in_flight_next[k] = in_flight[k];
      if (taken && chunk_write && chunk_select[k]) in_flight_next[k] = 1'b1;
      else if (head_end && head_select[k])         in_flight_next[k] = 1'b0;

      // A write client asks once wr_valid has been high for a cycle
      eligible_next[k] = open_next[k] && !in_flight_next[k] && (!open_write_next[k] || wr_valid[k]);
    end
  end

  // Form the next overdue state, registered beside the eligible flags so
  // that the grant reads the overdue requests from registers alone
  always_comb begin
    for (int k = 0; k < CLIENTS; k++) begin
      overdue_next[k] = overdue[k];
      if (taken && chunk_select[k])        overdue_next[k] = 1'b0;
      else if (eligible[k] && !overdue[k]) overdue_next[k] = waited[k] >= 12'(WAIT_LIMIT - 1);
      else if (!open[k])                   overdue_next[k] = 1'b0;
    end

    // Serve the overdue in turn, starting after the one just served
    overdue_from_next = overdue_from;
    if (taken && (overdue & chunk_select) != 0) begin
      for (int k = 0; k < CLIENTS; k++)
        overdue_from_next[k] = (chunk_select & CLIENTS'((1 << k) - 1)) != 0;
      if (chunk_select[CLIENTS-1]) overdue_from_next = '1;
    end
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      open           <= '0;
      open_write     <= '0;
      open_address   <= '0;
      open_remaining <= '0;
      in_flight      <= '0;
      eligible       <= '0;
      waited         <= '0;
      overdue        <= '0;
      overdue_from   <= '1;
      overdue_asking <= '0;
      overdue_turn   <= '0;
      taken_last     <= 1'b0;
      beat_last      <= 1'b0;
      beat_client    <= '0;
    end else begin
      taken_last   <= taken;
      beat_last    <= transfer;
      beat_client  <= head_client;
      open       <= open_next;
      open_write <= open_write_next;
      in_flight  <= in_flight_next;

      eligible       <= eligible_next;
      overdue        <= overdue_next;
      overdue_from   <= overdue_from_next;
      overdue_asking <= eligible_next & overdue_next;
      overdue_turn   <= eligible_next & overdue_next & overdue_from_next;

      for (int k = 0; k < CLIENTS; k++) begin
        if (req_valid[k] && req_ready[k]) begin
          open_address[k]   <= req_address[k];
          open_remaining[k] <= req_length[k];
        end else if ((taken && !chunk_write && chunk_select[k]) || pop[k]) begin
          open_address[k]   <= column_step(open_address[k], step[k]);
          open_remaining[k] <= open_remaining[k] - 9'(step[k]);
        end

        // Age a waiting client until it is served
        if (taken && chunk_select[k])           waited[k] <= '0;
        else if (eligible[k] && !overdue[k])    waited[k] <= waited[k] + 1'b1;
        else if (!open[k])                      waited[k] <= '0;
      end
    end
  end

endmodule

