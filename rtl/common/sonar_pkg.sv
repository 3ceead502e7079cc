// Sonar head shared definitions
package sonar_pkg;

  // Array and rates
  localparam int STAVES          = 64;
  localparam int LANES           = 8;
  localparam int STAVES_PER_LANE = 8;
  localparam int ENGINES         = 16;
  localparam int STAVES_PER_ENGINE = 4;
  localparam int ENGINE_GROUPS   = ENGINES / 4;

  // Core reset copies of the beam path: its own logic, the stream control,
  // the expander and one for each group of four engines
  localparam int BEAM_CORE_RESETS = 3 + ENGINE_GROUPS;

  localparam int MAX_BEAMS       = 280;
  localparam int BEAM_BITS       = 9;
  localparam int CYCLES_PER_SAMPLE = 1200;
  localparam int DECIMATION      = 16;
  localparam int PROJECTORS      = 16;
  localparam int SECTORS         = 8;

  // Link frame
  localparam int FRAME_BITS      = 150;
  localparam logic [7:0] FRAME_SYNC = 8'hB8;

  // Delays, in quanta of T/64
  localparam int DELAY_BITS      = 9;
  localparam int DELAY_OFFSET    = 256;
  localparam int QUANTA_PER_HALF = 32;
  localparam int APERTURES       = 64;
  localparam int APERTURE_BITS   = 6;

  // Stave buffer: 64 half-samples of 5 us per stave
  localparam int HALF_INDEX_BITS = 6;

  // Beam sums
  localparam int SAMPLE_BITS     = 16;
  localparam int TERM_BITS       = 18;
  localparam int BEAM_SUM_BITS   = 24;

  // Segment record, 128 bits
  localparam int RECORD_BITS     = 128;
  localparam int PREFETCH_RECORDS = 2048;
  localparam int GUARANTEED_RECORDS_PER_SAMPLE = 150;

  // SDRAM, 32-bit word addresses
  localparam int SDRAM_ADDR_BITS = 24;
  localparam logic [23:0] SLOT_BASE_WORD    = 24'h000000;   // slot s at s * 0x40000 words
  localparam logic [23:0] SLOT_STRIDE_WORD  = 24'h040000;
  localparam logic [23:0] SNAP_BASE_WORD    = 24'h100000;
  localparam logic [23:0] FAN_HEADER_BASE_WORD = 24'h140000;
  localparam logic [23:0] FAN_BASE_WORD     = 24'h400000;   // buffer k, sector s at (8k + s) * 0xC0000 words
  localparam logic [23:0] FAN_STRIDE_WORD   = 24'h0C0000;

  // Transmit
  localparam int TICKS_PER_CARRIER = 128;
  localparam int TICKS_PER_SAMPLE_CLOCK = 32;
  localparam int DEAD_TICKS      = 4;
  localparam int DUTY_RISE       = 31;
  localparam int DUTY_LEVEL_MAX  = 1587200;

  // Ping descriptor, from the sequencer to the core
  typedef struct packed {
    logic [15:0] ping_number;
    logic [15:0] sweep;
    logic [2:0]  position;     // ping within the sweep
    logic [2:0]  sector;
    logic [15:0] samples;      // ping period in baseband samples
  } ping_desc_t;

  // Ping flags, collected for the fan header
  typedef struct packed {
    logic link_lost;
    logic not_loaded;
    logic underflow;
    logic link_error;
  } ping_flags_t;

  // Configuration from the register file, core domain
  typedef struct packed {
    logic        run;
    logic [4:0]  domain_reset;   // link, core, sdram, eth, tx
    logic [15:0] ping_samples;
    logic [8:0]  pulse_cycles;
    logic [23:0] sector_order;
    logic [12:0] bin_count;
    logic [5:0]  detect_shift;
    logic [47:0] mac_address;
    logic [31:0] ip_address;
    logic [15:0] data_port;
    logic [15:0] snap_start;
    logic [15:0] volume_pace;
  } config_t;

  // Lane training result, taken at the end of each tap sweep
  typedef struct packed {
    logic [7:0] count;    // sweeps since the link reset, modulo 256
    logic [7:0] width;    // widest clean run in taps, 0 to 128
    logic [6:0] tap;      // middle of that run, 0 when the width is 0
  } lane_eye_t;

endpackage
