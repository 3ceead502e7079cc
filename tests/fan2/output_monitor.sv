// Output FIFO and eth_tx reset monitor
module output_monitor (
  input logic        sdram_clk,
  input logic        eth_tx_clk,
  input logic        eth_tx_reset,

  // Payload port
  input logic        payload_valid,
  input logic        payload_ready,
  input logic [31:0] payload_data,
  input logic        payload_last,
  input logic [15:0] payload_length,

  // Write port of the FIFO inside the payload FIFO
  input logic        write_valid,
  input logic        write_ready,
  input logic [33:0] write_entry,

  // SDRAM read requests of the unit
  input logic        request_valid,
  input logic        request_ready,
  input logic [8:0]  request_length
);

  // A datagram is written whole when its descriptor and every entry up to
  // its last are taken with no hold in between. An eth_tx reset must lose
  // exactly the datagrams written whole and not yet taken whole at the
  // payload port when it asserts, so they are kept in order until either
  // happens.
  logic [31:0] written_words [$];
  int          written_size [$];
  logic [31:0] lost_words [$];
  int          lost_size [$];
  int          lost_checked = 0, lost_words_checked = 0;

  logic [31:0] writing [$];
  bit          write_open = 1'b0, write_whole = 1'b0;
  int          strays = 0;

  logic [31:0] port_words [$];
  int          port_length = 0;
  int          delivered = 0, delivered_unwritten = 0;

  // Figures of each eth_tx reset
  int resets = 0;
  int lost_in [$], words_on_wire [$], requested_in [$], requests_in [$], refused_in [$];
  int held_cycles [$], first_entry_kind [$];
  int valid_in_eth_tx_reset = 0, eth_tx_reset_cycles = 0, refused_elsewhere = 0;
  bit holding = 1'b0, first_pending = 1'b0;

  // Move the written datagrams to the lost ones as a reset asserts, from
  // the first one after the reset at the start
  always @(posedge eth_tx_reset) if ($time > 0) begin
    int lost, size;
    lost = 0;
    while (written_size.size() > 0) begin
      size = written_size.pop_front();
      lost_size.push_back(size);
      for (int w = 0; w < size; w++) lost_words.push_back(written_words.pop_front());
      lost++;
    end
    resets++;
    lost_in.push_back(lost);
    words_on_wire.push_back(port_words.size());
    requested_in.push_back(0);
    requests_in.push_back(0);
    refused_in.push_back(0);
    held_cycles.push_back(0);
    first_entry_kind.push_back(-1);
    holding = 1'b1;
    $display("eth_tx reset %0d asserts: %0d datagrams written whole and not taken, %0d words of one on the port",
             resets, lost, port_words.size());
  end

  // Payload port, taken at each rising edge
  always @(posedge eth_tx_clk) begin
    if (eth_tx_reset) begin
      eth_tx_reset_cycles++;
      if (payload_valid) valid_in_eth_tx_reset++;
      port_words.delete();
    end else if (payload_valid && payload_ready) begin
      if (port_words.size() == 0) port_length = int'(payload_length);
      port_words.push_back(payload_data);
      if (payload_last) begin
        if (port_words.size() == (port_length + 3) / 4) begin
          bit same;
          int size;
          delivered++;
          same = written_size.size() > 0 && written_size[0] == port_words.size();
          for (int w = 0; same && w < port_words.size(); w++)
            if (written_words[w] !== port_words[w]) same = 1'b0;
          if (same) begin
            size = written_size.pop_front();
            for (int w = 0; w < size; w++) void'(written_words.pop_front());
          end else begin
            delivered_unwritten++;
          end
        end
        port_words.delete();
      end
    end
  end

  // FIFO write port and the unit's requests, taken at each rising edge
  always @(posedge sdram_clk) begin
    int last;
    last = resets - 1;

    if (holding && !eth_tx_reset && write_ready) begin
      holding       = 1'b0;
      first_pending = 1'b1;
      $display("eth_tx reset %0d released after %0d sdram cycles of hold: %0d SDRAM words in %0d requests, %0d entries refused",
               resets, held_cycles[last], requested_in[last], requests_in[last], refused_in[last]);
    end
    if (holding) held_cycles[last]++;

    if (request_valid && request_ready && holding) begin
      requested_in[last] += int'(request_length);
      requests_in[last]++;
    end

    if (write_valid && !write_ready) begin
      if (holding) refused_in[last]++;
      else         refused_elsewhere++;
    end

    if (write_valid && write_ready) begin
      if (first_pending) begin
        first_entry_kind[last] = int'(write_entry[33:32]);
        first_pending = 1'b0;
      end
      if (write_entry[33:32] == 2'd2) begin
        write_open  = 1'b1;
        write_whole = 1'b1;
        writing.delete();
      end else if (write_open) begin
        writing.push_back(write_entry[31:0]);
        if (write_entry[33:32] == 2'd1) begin
          write_open = 1'b0;
          if (write_whole) begin
            written_size.push_back(writing.size());
            foreach (writing[w]) written_words.push_back(writing[w]);
          end
        end
      end else begin
        strays++;
      end
    end else if (write_open && !write_ready) begin
      write_whole = 1'b0;
    end
  end

  // Take the next lost datagram when it equals these words
  function automatic bit take_lost(logic [31:0] words [$]);
    bit same;
    if (lost_checked >= lost_size.size()) return 1'b0;
    same = lost_size[lost_checked] == words.size();
    for (int w = 0; same && w < words.size(); w++)
      if (lost_words[lost_words_checked + w] !== words[w]) same = 1'b0;
    if (same) begin
      lost_words_checked += lost_size[lost_checked];
      lost_checked++;
    end
    return same;
  endfunction

endmodule
