// Ping sequencer
module ping_sequencer
  import sonar_pkg::*;
(
  input  logic        tx_clk,
  input  logic        tx_reset,
  input  logic        core_clk,
  input  logic        core_reset,

  // Registers and projector delays, core domain
  // verilator lint_off UNUSEDSIGNAL
  input  config_t     settings,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        delay_write_valid,
  input  logic [6:0]  delay_write_address,   // 16 x sector + projector
  input  logic [11:0] delay_write_data,
  output logic        delay_write_ready,

  // Ping descriptors, core domain
  output logic        desc_valid,
  output ping_desc_t  desc,
  input  logic        desc_ready,

  // Link state, tx domain
  input  logic        link_up,

  // Timing of the current tick, tx domain
  output logic        sample_level,
  output logic        sync_level,
  output logic        ping_start,
  output logic        pulse_fired,
  output logic [15:0] pulse_tick,
  output logic [15:0] pulse_length,
  output logic [11:0] delays [PROJECTORS],
  output logic        pinging
);

  localparam int SETTINGS_BITS = 1 + 16 + 9 + 24;
  localparam int DELAY_WRITE_BITS = 7 + 12;
  localparam logic [15:0] MIN_PING_SAMPLES = 16'd256;

  // Divide the sample clock without a reset
  // The acquisition board derives its line clock from this output, so it
  // keeps running through a tx reset and the link need not lose its clock.
  logic [4:0] stave_tick = '0;

  always_ff @(posedge tx_clk) stave_tick <= stave_tick + 1'b1;

  assign sample_level = !stave_tick[4];

  // Bring the registers over, refreshed all the time
  // The offer is taken low in reset rather than tied high, which changes
  // nothing outside reset. Tied high, the crossing's pending flag is a bare
  // reset release flop, and synthesis merges it with every such flop of the
  // core domain, so the load enable of the held word reads a flop placed
  // beside another unit.
  logic [SETTINGS_BITS-1:0] settings_bits;
  logic                     settings_valid;

  bus_sync #(.WIDTH(SETTINGS_BITS)) settings_sync (
    .src_clk(core_clk), .src_reset(core_reset), .src_valid(!core_reset),
    .src_data({settings.run, settings.ping_samples, settings.pulse_cycles, settings.sector_order}),
    .src_busy(),
    .dst_clk(tx_clk), .dst_reset(tx_reset), .dst_valid(settings_valid), .dst_data(settings_bits)
  );

  logic        shadow_run;
  logic [15:0] shadow_samples;
  logic [8:0]  shadow_pulse_cycles;
  logic [23:0] shadow_sector_order;

  always_ff @(posedge tx_clk or posedge tx_reset) begin
    if (tx_reset) begin
      shadow_run          <= 1'b0;
      shadow_samples      <= MIN_PING_SAMPLES;
      shadow_pulse_cycles <= 9'd8;
      shadow_sector_order <= 24'hFAC688;
    end else if (settings_valid) begin
      shadow_run          <= settings_bits[49];
      shadow_samples      <= settings_bits[48:33] < MIN_PING_SAMPLES ? MIN_PING_SAMPLES
                                                                     : settings_bits[48:33];
      shadow_pulse_cycles <= settings_bits[32:24];
      shadow_sector_order <= settings_bits[23:0];
    end
  end

  // Note a core reset, so no ping fires whose descriptor would be lost
  logic core_held;

  reset_sync core_reset_seen (.clk(tx_clk), .reset_in(core_reset), .reset_out(core_held));

  // Take projector delay writes into the shadow table
  // One write crosses per handshake, about 0.15 us, which is faster than the
  // host port delivers them and saves a block RAM over a FIFO.
  logic [DELAY_WRITE_BITS-1:0] delay_write_word;
  logic                        delay_write_arrived;
  logic                        delay_write_busy;
  logic                        loading;
  (* ram_style = "distributed" *) logic [11:0] delay_table [128];

  initial for (int i = 0; i < 128; i++) delay_table[i] = '0;

  bus_sync #(.WIDTH(DELAY_WRITE_BITS)) delay_write_sync (
    .src_clk(core_clk), .src_reset(core_reset), .src_valid(delay_write_valid && delay_write_ready),
    .src_data({delay_write_address, delay_write_data}), .src_busy(delay_write_busy),
    .dst_clk(tx_clk), .dst_reset(tx_reset), .dst_valid(delay_write_arrived), .dst_data(delay_write_word)
  );

  // Refuse delay writes while the tx side is in reset too, so none is taken
  // that the sequencer cannot have written
  logic tx_reset_at_core;

  reset_sync tx_reset_cross (.clk(core_clk), .reset_in(tx_reset), .reset_out(tx_reset_at_core));

  assign delay_write_ready = !delay_write_busy && !core_reset && !tx_reset_at_core;

  always_ff @(posedge tx_clk) begin
    if (delay_write_arrived) delay_table[delay_write_word[18:12]] <= delay_write_word[11:0];
  end

  // Ping grid in stave sample periods
  logic [19:0] period_count;
  logic [19:0] ping_periods;
  logic [19:0] next_periods;
  logic        announce_point;
  logic        last_tick;
  logic        boundary_next;

  assign last_tick      = stave_tick == 5'd31;
  assign boundary_next  = last_tick && period_count == ping_periods - 1'b1;
  assign announce_point = stave_tick == 5'd15 && period_count == ping_periods - 20'd7;

  // Sweep and ping state
  logic        announcing;
  logic [6:0]  code_shift;
  logic        sweep_open;
  logic        sweep_started;
  logic [15:0] sweep;
  logic [2:0]  position;
  logic [23:0] sector_order;
  logic [15:0] next_sweep;
  logic [2:0]  next_position;
  logic [2:0]  next_sector;
  logic [15:0] next_samples;
  logic        fire;
  logic        new_sweep;
  logic [23:0] order_for_next;
  logic [15:0] ping_number;

  assign fire      = shadow_run && link_up && !core_held;

  // Drop a code whose mark is not out yet when the link goes, so the board
  // ignores it and no frame carries a mark for a ping that never fired
  logic abort;

  assign abort = !announce_point && !link_up && code_shift[6:1] != '0;
  assign new_sweep = !sweep_open || position == 3'd7;
  assign order_for_next = new_sweep ? shadow_sector_order : sector_order;

  // Table load for the sector of the next ping
  logic [4:0]  load_count;
  logic [3:0]  load_index;
  logic [11:0] load_word;
  logic [3:0]  store_index;
  logic        storing = 1'b0;

  // Run the ping grid, the ping sync code and the pulse clock
  always_ff @(posedge tx_clk or posedge tx_reset) begin
    if (tx_reset) begin
      period_count  <= '0;
      ping_periods  <= {MIN_PING_SAMPLES, 4'b0};
      next_periods  <= {MIN_PING_SAMPLES, 4'b0};
      next_samples  <= MIN_PING_SAMPLES;
      announcing    <= 1'b0;
      code_shift    <= '0;
      sync_level    <= 1'b0;
      sweep_open    <= 1'b0;
      sweep_started <= 1'b0;
      sweep         <= '0;
      position      <= '0;
      sector_order  <= 24'hFAC688;
      next_sweep    <= '0;
      next_position <= '0;
      next_sector   <= '0;
      pulse_length  <= '0;
      ping_start    <= 1'b0;
      pulse_fired   <= 1'b0;
      pulse_tick    <= '1;
      pinging       <= 1'b0;
      ping_number   <= '0;
      loading       <= 1'b0;
      load_count    <= '0;
    end else begin
      ping_start <= 1'b0;

      // Step through the ping
      if (last_tick) period_count <= boundary_next ? '0 : period_count + 1'b1;

      // Decide the next ping and announce it
      if (announce_point) begin
        next_periods  <= {shadow_samples, 4'b0};
        next_samples  <= shadow_samples;
        pulse_length  <= {shadow_pulse_cycles, 7'b0};
        announcing    <= fire;
        code_shift    <= fire ? {1'b1, 1'b0, ping_number[3:0], 1'b1} : '0;
        next_position <= new_sweep ? 3'd0 : position + 1'b1;
        next_sweep    <= new_sweep ? (sweep_started ? sweep + 1'b1 : sweep) : sweep;
        next_sector   <= order_for_next[3 * (new_sweep ? 0 : position + 1) +: 3];
        if (new_sweep) sector_order <= shadow_sector_order;
        if (!fire) sweep_open <= 1'b0;
        loading       <= 1'b1;
        load_count    <= '0;
      end else if (abort) begin
        announcing <= 1'b0;
        code_shift <= '0;
        sweep_open <= 1'b0;
      end

      // Change ping sync half a sample period before each edge
      if (stave_tick == 5'd15) begin
        if (announce_point) begin
          sync_level <= fire;
        end else begin
          sync_level <= abort ? 1'b0 : code_shift[1];
          code_shift <= abort ? '0 : code_shift >> 1;
        end
      end

      if (loading) begin
        load_count <= load_count + 1'b1;
        if (load_count == 5'd17) loading <= 1'b0;
      end

      // Start the ping at E0
      if (boundary_next) begin
        ping_periods <= next_periods;
        pinging      <= announcing;
        pulse_fired  <= announcing;
        pulse_tick   <= '0;
        ping_start   <= announcing;
        announcing   <= 1'b0;
        if (announcing) begin
          sweep         <= next_sweep;
          position      <= next_position;
          sweep_open    <= 1'b1;
          sweep_started <= 1'b1;
          ping_number   <= ping_number + 1'b1;
        end
      end else if (pulse_tick != '1) begin
        pulse_tick <= pulse_tick + 1'b1;
      end
    end
  end

  // Copy the 16 delays of the next sector from the shadow table
  assign load_index = load_count[3:0];

  always_ff @(posedge tx_clk) begin
    load_word   <= delay_table[{next_sector, load_index}];
    store_index <= load_index;
    storing     <= loading && load_count < 5'd16;
  end

  always_ff @(posedge tx_clk or posedge tx_reset) begin
    if (tx_reset) begin
      for (int i = 0; i < PROJECTORS; i++) delays[i] <= '0;
    end else if (storing) begin
      delays[store_index] <= load_word;
    end
  end

  // Send one descriptor for every ping that fires
  ping_desc_t fired_desc;
  logic       fired_valid;

  always_ff @(posedge tx_clk or posedge tx_reset) begin
    if (tx_reset) begin
      fired_valid <= 1'b0;
      fired_desc  <= '0;
    end else begin
      fired_valid <= boundary_next && announcing;
      fired_desc.ping_number <= ping_number;
      fired_desc.sweep       <= next_sweep;
      fired_desc.position    <= next_position;
      fired_desc.sector      <= next_sector;
      fired_desc.samples     <= next_samples;
    end
  end

  async_fifo #(.WIDTH($bits(ping_desc_t)), .DEPTH_LOG2(4)) desc_fifo (
    .wr_clk(tx_clk), .wr_reset(tx_reset), .wr_valid(fired_valid), .wr_data(fired_desc),
    .wr_ready(), .wr_level(),
    .rd_clk(core_clk), .rd_reset(core_reset), .rd_valid(desc_valid), .rd_data(desc),
    .rd_ready(desc_ready), .rd_level()
  );

endmodule
