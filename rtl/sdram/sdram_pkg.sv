// SDRAM unit definitions
package sdram_pkg;

  // Clients of the arbiter, in priority order
  localparam int CLIENTS          = 7;
  localparam int CLIENT_TABLE     = 0;
  localparam int CLIENT_FAN       = 1;
  localparam int CLIENT_SNAP_IN   = 2;
  localparam int CLIENT_MERGE     = 3;
  localparam int CLIENT_SNAP_OUT  = 4;
  localparam int CLIENT_HOST      = 5;
  localparam int CLIENT_CHECKER   = 6;

  // Arbiter chunk, the longest access that cannot be preempted
  localparam int CHUNK_WORDS      = 32;
  localparam int CHUNK_BITS       = 6;

  // Device timing in 10 ns cycles, from the assumed figures of a -7 part.
  // A figure of exactly two cycles would leave nothing for a clock that runs
  // fast, so 20 ns takes three. T_RCD counts from the ACTIVE to the READ or
  // WRITE as the controller issues them.
  localparam int CAS_LATENCY      = 3;
  localparam int T_RCD            = 3;     // 20 ns
  localparam int T_RP             = 3;     // 20 ns
  localparam int T_RAS            = 5;     // 42 ns
  localparam int T_RC             = 7;     // 63 ns
  localparam int T_WR             = 2;     // 14 ns
  localparam int T_RFC            = 7;     // 63 ns
  localparam int T_MRD            = 2;
  localparam int T_RRD            = 2;     // 14 ns
  localparam int REFRESH_INTERVAL = 700;   // 7.81 us less the longest deferral
  localparam int INIT_REFRESHES   = 8;
  localparam int INIT_WAIT        = 20000; // 200 us

  // Edges from a READ leaving its I/O register to word 0 in the input register
  localparam int READ_CAPTURE     = 4;

  // Mode register: full-page read bursts, single-location writes, CL 3
  localparam logic [12:0] MODE_WORD = 13'b000_1_00_011_0_111;

  // Commands as {cs_n, ras_n, cas_n, we_n}
  typedef enum logic [3:0] {
    CMD_INHIBIT   = 4'b1111,
    CMD_NOP       = 4'b0111,
    CMD_ACTIVE    = 4'b0011,
    CMD_READ      = 4'b0101,
    CMD_WRITE     = 4'b0100,
    CMD_TERMINATE = 4'b0110,
    CMD_PRECHARGE = 4'b0010,
    CMD_REFRESH   = 4'b0001,
    CMD_MODE      = 4'b0000
  } sdram_command_t;

  // Word address to bank, row and column, consecutive pages in consecutive banks
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [1:0] address_bank(input logic [23:0] address);
    return address[10:9];
  endfunction

  function automatic logic [12:0] address_row(input logic [23:0] address);
    return address[23:11];
  endfunction

  function automatic logic [8:0] address_column(input logic [23:0] address);
    return address[8:0];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

endpackage
