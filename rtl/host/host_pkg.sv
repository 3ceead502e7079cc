// Host port definitions
package host_pkg;

  // Network constants
  localparam logic [15:0] ETHERTYPE_IPV4 = 16'h0800;
  localparam logic [15:0] ETHERTYPE_ARP  = 16'h0806;
  localparam logic [7:0]  PROTOCOL_ICMP  = 8'd1;
  localparam logic [7:0]  PROTOCOL_UDP   = 8'd17;
  localparam logic [15:0] COMMAND_PORT   = 16'd5000;
  localparam logic [7:0]  IP_TTL         = 8'd64;

  // Frame limits in bytes, FCS included
  localparam int MIN_FRAME_BYTES = 64;
  localparam int MAX_FRAME_BYTES = 1518;
  localparam int MAX_UDP_PAYLOAD = 1472;

  // Command header
  localparam logic [15:0] COMMAND_MAGIC    = 16'h534E;
  localparam logic [7:0]  PROTOCOL_VERSION = 8'd1;
  localparam int          MAX_COMMAND_PAYLOAD = 1440;

  localparam logic [7:0] OP_OPEN        = 8'h01;
  localparam logic [7:0] OP_READ        = 8'h02;
  localparam logic [7:0] OP_WRITE       = 8'h03;
  localparam logic [7:0] OP_SLOT_WRITE  = 8'h10;
  localparam logic [7:0] OP_SLOT_COMMIT = 8'h11;
  localparam logic [7:0] OP_SLOT_SELECT = 8'h12;
  localparam logic [7:0] OP_SNAPSHOT    = 8'h20;

  localparam logic [2:0] STATUS_OK          = 3'd0;
  localparam logic [2:0] STATUS_BAD_SESSION = 3'd1;
  localparam logic [2:0] STATUS_BAD_OPCODE  = 3'd2;
  localparam logic [2:0] STATUS_BAD_ADDRESS = 3'd3;
  localparam logic [2:0] STATUS_BAD_VALUE   = 3'd4;
  localparam logic [2:0] STATUS_SLOT_BUSY   = 3'd5;
  localparam logic [2:0] STATUS_BUSY        = 3'd6;

  // Slot states
  localparam logic [3:0] SLOT_EMPTY     = 4'd0;
  localparam logic [3:0] SLOT_CHECKING  = 4'd1;
  localparam logic [3:0] SLOT_COMMITTED = 4'd2;
  localparam logic [3:0] SLOT_REJECTED  = 4'd3;
  localparam logic [3:0] SLOT_PENDING   = 4'd4;
  localparam logic [3:0] SLOT_LOADING   = 4'd5;
  localparam logic [3:0] SLOT_ACTIVE    = 4'd6;
  localparam int         SLOT_BYTES     = 1 << 20;

  // Register addresses
  localparam logic [15:0] REG_ID            = 16'h0000;
  localparam logic [15:0] REG_VERSION       = 16'h0004;
  localparam logic [15:0] REG_STATUS        = 16'h0008;
  localparam logic [15:0] REG_CONTROL       = 16'h000C;
  localparam logic [15:0] REG_PING_SAMPLES  = 16'h0010;
  localparam logic [15:0] REG_PULSE_CYCLES  = 16'h0014;
  localparam logic [15:0] REG_SECTOR_ORDER  = 16'h0018;
  localparam logic [15:0] REG_BINS          = 16'h001C;
  localparam logic [15:0] REG_DETECT_SHIFT  = 16'h0020;
  localparam logic [15:0] REG_SLOT_SELECT   = 16'h0024;
  localparam logic [15:0] REG_SLOT_STATE    = 16'h0028;
  localparam logic [15:0] REG_SLOT_ERROR    = 16'h002C;
  localparam logic [15:0] REG_MAC_HIGH      = 16'h0030;
  localparam logic [15:0] REG_MAC_LOW       = 16'h0034;
  localparam logic [15:0] REG_IP_ADDRESS    = 16'h0038;
  localparam logic [15:0] REG_DATA_PORT     = 16'h003C;
  localparam logic [15:0] REG_SNAP_START    = 16'h0040;
  localparam logic [15:0] REG_VOLUME_PACE   = 16'h0044;
  localparam logic [15:0] REG_COUNT_FIRST   = 16'h0080;
  localparam logic [15:0] REG_PING_NUMBER   = 16'h00AC;
  localparam logic [15:0] REG_VOLUME_NUMBER = 16'h00B0;

  // Receive delay registers
  localparam logic [15:0] REG_RX_DELAY         = 16'h0048;
  localparam logic [15:0] REG_RX_DELAY_TRIAL   = 16'h004C;
  localparam logic [15:0] REG_RX_DELAY_CONFIRM = 16'h0050;
  localparam logic [15:0] REG_TRIAL_GOOD       = 16'h0054;
  localparam logic [15:0] REG_TRIAL_BAD        = 16'h0058;
  localparam logic [15:0] REG_LANE_EYE      = 16'h00C0;
  localparam logic [15:0] REG_IMAGE_RELEASE = 16'h00E0;
  localparam logic [15:0] REG_IMAGE_COMMIT  = 16'h00E4;
  localparam logic [15:0] REG_IMAGE_SEED    = 16'h00E8;
  localparam logic [15:0] REG_MERGE_WEIGHT  = 16'h0100;
  localparam logic [15:0] REG_PROJ_DELAY    = 16'h0400;
  localparam int          COUNTERS          = 11;

  // Register defaults and limits
  localparam logic [31:0] ID_VALUE             = 32'h534F_4E31;
  localparam logic [15:0] DEFAULT_PING_SAMPLES = 16'd20000;
  localparam logic [8:0]  DEFAULT_PULSE_CYCLES = 9'd8;
  localparam logic [23:0] DEFAULT_SECTOR_ORDER = 24'hFAC688;
  localparam logic [12:0] DEFAULT_BINS         = 13'd5000;
  localparam logic [5:0]  DEFAULT_DETECT_SHIFT = 6'd24;
  localparam logic [47:0] DEFAULT_MAC          = 48'h0253_4F4E_4152;
  localparam logic [31:0] DEFAULT_IP           = 32'hC0A8_0132;
  localparam logic [15:0] DEFAULT_DATA_PORT    = 16'd5001;
  localparam logic [15:0] DEFAULT_VOLUME_PACE  = 16'd5000;
  localparam int          MIN_PING_SAMPLES     = 256;
  localparam int          MIN_PULSE_CYCLES     = 8;
  localparam int          MAX_PULSE_CYCLES     = 400;
  localparam int          MIN_BINS             = 16;
  localparam int          MAX_BINS             = 5600;
  localparam logic [15:0] MERGE_WEIGHT_ONE     = 16'h8000;

  // Built-in word of the RGMII receive delay cells, the word nextpnr sets
  // for SCLK_CENTERED. The cells load it at configuration and whenever
  // LOADN is low, and it is the working word after a core reset.
  localparam int RX_DELAY_TAPS = 39;

  // Reply frame descriptor, core to eth_tx. The transmit side numbers every
  // IPv4 frame, so a reply leaves with identification zero and the sum of
  // its other header words, from which the checksum is completed.
  typedef struct packed {
    logic        ipv4;
    logic [15:0] header_sum;
    logic [10:0] bytes;    // frame bytes behind two pad bytes, FCS excluded
  } reply_descriptor_t;

  // Receive frame descriptor, eth_rx to core
  typedef struct packed {
    logic        good;
    logic [9:0]  words;    // words written to the data FIFO
    logic [10:0] bytes;    // frame bytes after the SFD, FCS included
  } rx_descriptor_t;

  // CRC-32 of IEEE 802.3, reflected, one byte
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] c;
    c = crc;
    for (int i = 0; i < 8; i++) begin
      if (c[0] ^ data[i]) c = (c >> 1) ^ 32'hEDB8_8320;
      else                c = c >> 1;
    end
    return c;
  endfunction

  localparam logic [31:0] CRC32_RESIDUE = 32'hDEBB_20E3;

  // Fold a plain sum of up to sixteen 16-bit terms into one's complement,
  // in two steps of one carry chain each so that they can be registered
  function automatic logic [16:0] ones_fold_high(input logic [19:0] sum);
    return {1'b0, sum[15:0]} + {13'b0, sum[19:16]};
  endfunction

  function automatic logic [15:0] ones_fold_carry(input logic [16:0] sum);
    return sum[15:0] + {15'b0, sum[16]};
  endfunction

endpackage
