// Beam path types
package beam_pkg;

  import sonar_pkg::*;

  localparam int BEAM_ADDRESS_BITS = 11;          // {beam, stave in engine}
  localparam int LOCAL_SUM_BITS    = TERM_BITS + 2;
  localparam int ENGINE_LATENCY    = 26;          // control in to chain sum out
  localparam int CHAIN_LATENCY     = ENGINES + ENGINE_LATENCY;

  // Phasor table, round(65536 (cos, sin)(2 pi p / 16)), entry 0 in the top
  // bits. The tables are flat vectors because Icarus takes no array
  // parameter.
  localparam logic [16*18-1:0] PHASOR_C_BITS = {
    18'sd65536,  18'sd60547,  18'sd46341,  18'sd25080,
    18'sd0,     -18'sd25080, -18'sd46341, -18'sd60547,
   -18'sd65536, -18'sd60547, -18'sd46341, -18'sd25080,
    18'sd0,      18'sd25080,  18'sd46341,  18'sd60547};
  localparam logic [16*18-1:0] PHASOR_S_BITS = {
    18'sd0,      18'sd25080,  18'sd46341,  18'sd60547,
    18'sd65536,  18'sd60547,  18'sd46341,  18'sd25080,
    18'sd0,     -18'sd25080, -18'sd46341, -18'sd60547,
   -18'sd65536, -18'sd60547, -18'sd46341, -18'sd25080};

  // Select at constant offsets only, because a computed offset is
  // synthesized as a multiplier and a shifter
  function automatic logic signed [17:0] phasor_c(input logic [3:0] p);
    logic signed [17:0] value;
    value = '0;
    for (int entry = 0; entry < 16; entry++)
      if (p == 4'(entry)) value = PHASOR_C_BITS[18*(15-entry) +: 18];
    return value;
  endfunction

  function automatic logic signed [17:0] phasor_s(input logic [3:0] p);
    logic signed [17:0] value;
    value = '0;
    for (int entry = 0; entry < 16; entry++)
      if (p == 4'(entry)) value = PHASOR_S_BITS[18*(15-entry) +: 18];
    return value;
  endfunction

  // Control word, one per term, passed engine to engine
  typedef struct packed {
    logic        valid;
    logic [1:0]  stave;          // stave within the engine
    logic [8:0]  beam;
    logic [5:0]  aperture;
    logic        bank;           // delay, weight and aperture bank of the ping
    logic [4:0]  sample_low;     // bits 4:0 of the sweep's down-converter output
    logic [1:0]  serial;         // ping serial, for fault attribution
    logic [63:0] increments;
  } control_t;

  // Half-sample write, broadcast to the engines
  typedef struct packed {
    logic        valid;
    logic [5:0]  stave;
    logic [5:0]  index;          // half-sample index mod 64
    logic [15:0] i;
    logic [15:0] q;
  } half_write_t;

  // Spare bank write from the initial block loader
  typedef struct packed {
    logic        valid;
    logic [3:0]  engine;
    logic        weight;         // 0 delay code, 1 weight
    logic        bank;
    logic [10:0] address;        // delay {beam, stave}, weight {aperture, stave}
    logic [15:0] data;
  } load_write_t;

  // Marker travelling beside the chain to the beam output
  typedef struct packed {
    logic        beam_valid;
    logic        ping_start;
    logic        ping_end;
    logic [1:0]  serial;
    logic [8:0]  beam;
    logic [15:0] sample;
  } marker_t;

  // Table stream commands, core to sdram
  typedef enum logic [1:0] {
    COMMAND_NONE      = 2'd0,
    COMMAND_LOAD_INIT = 2'd1,
    COMMAND_STREAM    = 2'd2,
    COMMAND_FLUSH     = 2'd3
  } stream_command_t;

  // Slot states
  typedef enum logic [3:0] {
    SLOT_EMPTY     = 4'd0,
    SLOT_CHECKING  = 4'd1,
    SLOT_COMMITTED = 4'd2,
    SLOT_REJECTED  = 4'd3,
    SLOT_PENDING   = 4'd4,
    SLOT_LOADING   = 4'd5,
    SLOT_ACTIVE    = 4'd6
  } slot_state_t;

  // Initial block words, in stream order
  localparam int INIT_HEADER_WORDS   = 6;
  localparam int INIT_APERTURE_WORDS = 64;
  localparam int INIT_WEIGHT_WORDS   = 2048;

endpackage
