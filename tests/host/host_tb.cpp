// Host port testbench
#include <cstdint>
#include <cstdio>
#include <cstring>
#include <deque>
#include <fstream>
#include <sstream>
#include <functional>
#include <map>
#include <random>
#include <string>
#include <vector>

#include "Vhost_tb_top.h"
#include "Vhost_tb_top___024root.h"
#include "verilated.h"

using Bytes = std::vector<uint8_t>;

static Vhost_tb_top* top;
static std::mt19937 random_source(12345);
static int passed = 0;
static int failed = 0;

// With +negate every check is inverted, to show that each one can fail
static bool negate = false;

static void check(const std::string& name, bool condition, const std::string& detail = "") {
  if (negate) condition = !condition;
  if (condition) {
    passed++;
    std::printf("PASS %s\n", name.c_str());
  } else {
    failed++;
    std::printf("FAIL %s %s\n", name.c_str(), detail.c_str());
  }
  std::fflush(stdout);
}

static bool chance(int percent) { return int(random_source() % 100) < percent; }

// Byte helpers
static void put16(Bytes& b, unsigned v) { b.push_back(v >> 8); b.push_back(v & 0xFF); }
static void put32(Bytes& b, uint32_t v) { put16(b, v >> 16); put16(b, v & 0xFFFF); }
static unsigned get16(const Bytes& b, size_t i) { return (b[i] << 8) | b[i + 1]; }
static uint32_t get32(const Bytes& b, size_t i) { return (get16(b, i) << 16) | get16(b, i + 2); }

static uint32_t crc32(const uint8_t* data, size_t length) {
  uint32_t crc = 0xFFFFFFFF;
  for (size_t i = 0; i < length; i++) {
    crc ^= data[i];
    for (int k = 0; k < 8; k++) crc = (crc & 1) ? (crc >> 1) ^ 0xEDB88320 : crc >> 1;
  }
  return ~crc;
}

static unsigned ones_sum(const Bytes& b, size_t from, size_t length, uint32_t start = 0) {
  uint32_t sum = start;
  for (size_t i = 0; i < length; i += 2) sum += (b[from + i] << 8) | (i + 1 < length ? b[from + i + 1] : 0);
  while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
  return sum;
}

// Frame encoder
using Mac = uint64_t;
static const Mac STATION_MAC = 0x02534F4E4152ULL;
static const uint32_t STATION_IP = 0xC0A80132;
static const Mac BROADCAST = 0xFFFFFFFFFFFFULL;

static void put_mac(Bytes& b, Mac m) { for (int i = 5; i >= 0; i--) b.push_back((m >> (8 * i)) & 0xFF); }
static Mac get_mac(const Bytes& b, size_t i) { Mac m = 0; for (int k = 0; k < 6; k++) m = (m << 8) | b[i + k]; return m; }

static Bytes ethernet(Mac destination, Mac source, unsigned type, const Bytes& payload, bool bad_fcs = false) {
  Bytes f;
  put_mac(f, destination);
  put_mac(f, source);
  put16(f, type);
  f.insert(f.end(), payload.begin(), payload.end());
  while (f.size() < 60) f.push_back(0);
  uint32_t fcs = crc32(f.data(), f.size());
  if (bad_fcs) fcs ^= 0x00010000;
  for (int i = 0; i < 4; i++) f.push_back((fcs >> (8 * i)) & 0xFF);
  return f;
}

static Bytes ipv4(uint32_t source, uint32_t destination, unsigned protocol, const Bytes& payload) {
  static unsigned identifier = 100;
  Bytes p;
  put16(p, 0x4500);
  put16(p, 20 + payload.size());
  put16(p, identifier++);
  put16(p, 0x4000);
  p.push_back(64);
  p.push_back(protocol);
  put16(p, 0);
  put32(p, source);
  put32(p, destination);
  unsigned sum = ones_sum(p, 0, 20);
  p[10] = (~sum >> 8) & 0xFF;
  p[11] = ~sum & 0xFF;
  p.insert(p.end(), payload.begin(), payload.end());
  return p;
}

static Bytes udp(uint32_t source, uint32_t destination, unsigned source_port, unsigned destination_port,
                 const Bytes& payload) {
  Bytes u;
  put16(u, source_port);
  put16(u, destination_port);
  put16(u, 8 + payload.size());
  put16(u, 0);
  u.insert(u.end(), payload.begin(), payload.end());
  Bytes pseudo;
  put32(pseudo, source);
  put32(pseudo, destination);
  put16(pseudo, 17);
  put16(pseudo, u.size());
  unsigned sum = ones_sum(u, 0, u.size(), ones_sum(pseudo, 0, pseudo.size()));
  unsigned checksum = (~sum) & 0xFFFF;
  if (checksum == 0) checksum = 0xFFFF;
  u[6] = checksum >> 8;
  u[7] = checksum & 0xFF;
  return u;
}

static Bytes command(unsigned opcode, unsigned session, unsigned sequence, const Bytes& payload) {
  Bytes c;
  put16(c, 0x534E);
  c.push_back(1);
  c.push_back(opcode);
  put16(c, session);
  put16(c, sequence);
  put16(c, payload.size());
  put16(c, 0);
  c.insert(c.end(), payload.begin(), payload.end());
  return c;
}

// Host under test
struct Host {
  Mac mac;
  uint32_t ip;
  unsigned port;
};
static Host host_a = {0x0A0000000001ULL, 0xC0A80164, 40000};
static Host host_b = {0x0A0000000002ULL, 0xC0A80165, 40001};

static Bytes command_frame(const Host& h, const Bytes& command_bytes) {
  return ethernet(STATION_MAC, h.mac, 0x0800,
                  ipv4(h.ip, STATION_IP, 17, udp(h.ip, STATION_IP, h.port, 5000, command_bytes)));
}

// Clocks in picoseconds
enum ClockIndex { CORE, RX, RX_DATA, TX, TXC, SDRAM, CLOCKS };
struct Clock {
  uint64_t half;
  uint64_t next;
  bool level;
};
static Clock clocks[CLOCKS] = {
  {4167, 4167, false},   // core 120 MHz
  {4001, 3001, false},   // PHY receive clock, a little slow
  {4001, 5001, false},   // receive data changes a quarter period off the clock
  {4000, 4000, false},   // eth_tx 125 MHz
  {4000, 6000, false},   // eth_txc, 90 degrees late
  {5000, 5000, false},   // sdram 100 MHz
};
static uint64_t now_ps = 0;
static uint64_t core_cycles = 0;

// Resets driven by the test, in addition to the CONTROL register resets
static bool test_core_reset = true, test_rx_reset = true, test_tx_reset = true, test_sdram_reset = true;

// PHY receive side: one entry per clock edge, the low nibble with RX_DV on
// the rising edge and the high nibble with RX_DV ^ RX_ER on the falling one
struct RxNibble {
  bool ctl;
  uint8_t data;
  bool byte_start;
};
static std::deque<RxNibble> rx_queue;
static std::function<void()> rx_byte_hook;
static std::function<void()> rx_edge_hook;
static std::function<void()> core_edge_hook;

static void phy_byte(bool dv, bool er, uint8_t data) {
  rx_queue.push_back({dv, uint8_t(data & 0xF), true});
  rx_queue.push_back({bool(dv ^ er), uint8_t(data >> 4), false});
}

// A crossed frame starts on a falling edge, so the receiver must pair the
// nibbles the other way
static void phy_send(const Bytes& frame, bool error_in_middle = false, bool crossed = false) {
  if (crossed) rx_queue.push_back({false, 0, false});
  for (int i = 0; i < 7; i++) phy_byte(true, false, 0x55);
  phy_byte(true, false, 0xD5);
  for (size_t i = 0; i < frame.size(); i++) phy_byte(true, error_in_middle && i == frame.size() / 2, frame[i]);
  for (int i = 0; i < 12; i++) phy_byte(false, false, 0);
  if (crossed) rx_queue.push_back({false, 0, false});
}

// PHY transmit side
struct TxFrame {
  Bytes data;
  bool fcs_ok;
  bool error;
  uint64_t end_ps;
};
static std::deque<TxFrame> tx_frames;
static Bytes tx_collect;
static bool tx_active = false, tx_error = false, tx_last_txc = false;
static uint8_t tx_low = 0;
static bool tx_low_en = false;
static int tx_frame_count = 0;

static void phy_receive_edge(bool rising) {
  bool ctl = top->rgmii_tx_ctl;
  uint8_t nibble = top->rgmii_txd & 0xF;
  if (rising) {
    tx_low = nibble;
    tx_low_en = ctl;
    return;
  }
  bool en = tx_low_en;
  bool er = tx_low_en ^ ctl;
  if (en) {
    tx_active = true;
    tx_collect.push_back(tx_low | (nibble << 4));
    if (er) tx_error = true;
  } else if (tx_active) {
    TxFrame f;
    f.error = tx_error;
    f.fcs_ok = false;
    size_t start = 0;
    while (start < tx_collect.size() && tx_collect[start] == 0x55) start++;
    if (start >= 1 && start < tx_collect.size() && tx_collect[start] == 0xD5 && tx_collect.size() >= start + 5) {
      f.data.assign(tx_collect.begin() + start + 1, tx_collect.end() - 4);
      uint32_t fcs = 0;
      for (int i = 0; i < 4; i++) fcs |= uint32_t(tx_collect[tx_collect.size() - 4 + i]) << (8 * i);
      f.fcs_ok = crc32(f.data.data(), f.data.size()) == fcs && f.data.size() >= 60;
    }
    f.end_ps = now_ps;
    tx_frames.push_back(f);
    tx_frame_count++;
    tx_collect.clear();
    tx_active = false;
    tx_error = false;
  }
}

// SDRAM client model
static std::map<uint32_t, uint32_t> sdram;
static int sdram_protocol_errors = 0;
static int burst_beats_left = 0;
static uint32_t burst_address = 0;
static int bursts_seen = 0;

static uint8_t sdram_byte(uint32_t byte_address) {
  auto it = sdram.find(byte_address >> 2);
  if (it == sdram.end()) return 0;
  return (it->second >> (8 * (byte_address & 3))) & 0xFF;
}

// Slot state model of the beam path and table checker
static int slot_states[4] = {0, 0, 0, 0};
static int slot_timer[4] = {0, 0, 0, 0};
static uint32_t slot_commit_length[4], slot_commit_crc[4];
static bool slot_commit_image_ok[4];
static int slot_busy_writes = 0;
static const int CHECK_CYCLES = 30000;
static bool slot_idle(int s) { return slot_states[s] == 0 || slot_states[s] == 2 || slot_states[s] == 3; }

// Select decisions of the model, taken SELECT_DELAY cycles after the select
// from the states of that cycle, as the beam path does
struct SelectRequest {
  int slot;
  int cycles;
};
static const int SELECT_DELAY = 3;
static std::deque<SelectRequest> select_requests;
static std::function<void()> select_race_hook;
static bool select_never_answers = false;
static bool select_done_out = false, select_refused_out = false;
static int selects_seen = 0;

static bool select_accepted(int s) {
  bool loading = false;
  for (int k = 0; k < 4; k++) loading |= slot_states[k] == 5;
  if (slot_states[s] == 2) {
    for (int k = 0; k < 4; k++) if (slot_states[k] == 4) slot_states[k] = 2;
    slot_states[s] = 4;
    slot_timer[s] = 3000;
    return true;
  }
  if (slot_states[s] == 4 || slot_states[s] == 5) return true;
  if (slot_states[s] == 6 && !loading) {
    for (int k = 0; k < 4; k++) if (slot_states[k] == 4) slot_states[k] = 2;
    return true;
  }
  return false;
}

static void slot_model_edge() {
  if (top->slot_write_valid) {
    int s = top->slot_write;
    if (!slot_idle(s)) slot_busy_writes++;
    slot_states[s] = 0;
  }
  if (top->slot_commit_valid) {
    int s = top->slot_commit;
    if (!slot_idle(s)) slot_busy_writes++;
    slot_states[s] = 1;
    slot_timer[s] = CHECK_CYCLES;
    slot_commit_length[s] = top->commit_length;
    slot_commit_crc[s] = top->commit_crc;

    // The checker reads the image as it stands when the commit arrives
    Bytes image(slot_commit_length[s] & 0xFFFFF);
    for (size_t i = 0; i < image.size(); i++) image[i] = sdram_byte(s * 0x100000 + i);
    slot_commit_image_ok[s] = crc32(image.data(), image.size()) == slot_commit_crc[s];
  }
  select_done_out = select_refused_out = false;
  if (top->core_reset) select_requests.clear();
  if (top->slot_select_valid) {
    selects_seen++;
    select_requests.push_back({int(top->slot_select), SELECT_DELAY});
    if (select_race_hook) {
      select_race_hook();
      select_race_hook = nullptr;
    }
  }
  if (!select_requests.empty() && !select_never_answers && --select_requests.front().cycles == 0) {
    select_done_out = true;
    select_refused_out = !select_accepted(select_requests.front().slot);
    select_requests.pop_front();
  }
  for (int s = 0; s < 4; s++) {
    if (slot_timer[s] > 0 && --slot_timer[s] == 0) {
      if (slot_states[s] == 1) {
        slot_states[s] = slot_commit_image_ok[s] ? 2 : 3;
      } else if (slot_states[s] == 4) {
        slot_states[s] = 5;
        slot_timer[s] = 3000;
      } else if (slot_states[s] == 5) {
        for (int k = 0; k < 4; k++) if (slot_states[k] == 6) slot_states[k] = 2;
        slot_states[s] = 6;
      }
    }
  }
}

// Snapshot model
static int snapshot_arms = 0;
static int snapshot_busy_cycles = 0;

// Table write port models
static uint32_t proj_delay_seen[128];
static uint32_t merge_weight_seen[64];

// Table memory of the register file: cycles that write it during a sweep,
// and cycles that also take a word from it, which its block RAM does not
// allow
static uint64_t table_writes_in_sweep = 0, table_read_write_cycles = 0;

// Counter pulses requested by the test
static int count_pulse_pending[11];

// Payload sources in eth_tx
struct Payload {
  std::vector<uint32_t> words;
  unsigned length;
};
static std::deque<Payload> payload_queue[2];
static size_t payload_position[2] = {0, 0};

static void drive_payloads() {
  for (int s = 0; s < 2; s++) {
    bool valid = !payload_queue[s].empty();
    uint32_t data = 0;
    bool last = false;
    unsigned length = 0;
    if (valid) {
      const Payload& p = payload_queue[s].front();
      data = p.words[payload_position[s]];
      last = payload_position[s] + 1 == p.words.size();
      length = p.length;
    }
    if (s == 0) {
      top->volume_payload_valid = valid;
      top->volume_payload_data = data;
      top->volume_payload_last = last;
      top->volume_payload_length = length;
    } else {
      top->snapshot_payload_valid = valid;
      top->snapshot_payload_data = data;
      top->snapshot_payload_last = last;
      top->snapshot_payload_length = length;
    }
  }
}

static unsigned config_bits(int low, int width) {
  unsigned value = 0;
  for (int i = 0; i < width; i++) {
    int bit = low + i;
    if ((top->config_out[bit / 32] >> (bit % 32)) & 1) value |= 1u << i;
  }
  return value;
}

static unsigned domain_reset_bits() { return config_bits(196, 5); }

// The Ethernet reset of CONTROL asserts the eth_rx reset at once and
// releases it on a receive clock edge, as the image's reset synchronizer does
static bool rx_control_reset = false;

static void apply_resets() {
  unsigned d = domain_reset_bits();
  if (d & 8) rx_control_reset = true;
  top->core_reset = test_core_reset;
  top->eth_rx_reset = test_rx_reset || rx_control_reset;
  top->eth_tx_reset = test_tx_reset || (d & 8);
  top->sdram_reset = test_sdram_reset || (d & 4);
}

// Table reader and checker of the beam path, serving the real slot state
// machine. A load takes every initial word of a 256-beam table.
static const unsigned INIT_WORDS = 6 + 64 + 2048 + 64 + 256 * 32;
static bool reader_hold = false;
static int reader_command = 0;
static int reader_countdown = 0;
static unsigned init_index = 0;
static int check_countdown = 0;
static unsigned check_slot_next = 0;
static bool flush_done_out = false, stream_done_out = false, check_done_out = false;
static bool swap_request = false;

// Select and decision cycles of the real state machine, and its states by cycle
static std::vector<uint16_t> real_history;
static uint64_t real_valid_cycle = 0, real_done_cycle = 0;
static bool real_refused = false;
static int real_decisions = 0;
static uint64_t real_latency_max = 0;

// Test event at a chosen core cycle, or a number of cycles after the next
// select when that number is positive
static uint64_t event_cycle = 0;
static std::function<void()> event_action;
static int event_after_select = 0;

static uint32_t init_word_at(unsigned index) {
  if (index == 1) return 256;
  if (index == 2) return 16;
  if (index >= 6 && index < 70) return 0x3F00;
  return index;
}

static void reader_edge() {
  flush_done_out = stream_done_out = check_done_out = false;
  if (real_history.size() <= core_cycles) real_history.resize(core_cycles + 1);
  real_history[core_cycles] = top->real_slot_state;
  if (top->slot_select_valid) {
    real_valid_cycle = core_cycles;
    if (event_after_select > 0) event_cycle = core_cycles + event_after_select;
    event_after_select = 0;
  }
  if (top->real_select_done) {
    real_done_cycle = core_cycles;
    real_refused = top->real_select_refused;
    real_decisions++;
    real_latency_max = std::max<uint64_t>(real_latency_max, core_cycles - real_valid_cycle);
  }
  if (top->core_reset) {
    reader_command = 0;
    check_countdown = 0;
    return;
  }
  if (top->reader_command_valid) {
    reader_command = top->reader_command_word >> 2;
    reader_countdown = reader_command == 3 ? 10 : 30;
    init_index = 0;
  } else if (reader_command == 1) {
    if (top->init_valid && top->init_ready) init_index++;
    if (init_index == INIT_WORDS) reader_command = 0;
  } else if (reader_command != 0 && --reader_countdown == 0) {
    (reader_command == 3 ? flush_done_out : stream_done_out) = true;
    reader_command = 0;
  }
  if (top->slot_commit_valid) {
    check_countdown = 20;
    check_slot_next = top->slot_commit;
  } else if (check_countdown > 0 && --check_countdown == 0) {
    check_done_out = true;
  }
}

static void drive_reader() {
  if (event_action && core_cycles == event_cycle) {
    auto action = event_action;
    event_action = nullptr;
    action();
  }
  top->reader_busy = reader_hold || reader_command != 0;
  top->flush_done = flush_done_out;
  top->stream_done = stream_done_out;
  top->init_valid = reader_command == 1 && init_index < INIT_WORDS;
  top->init_word = init_word_at(init_index);
  top->check_done_valid = check_done_out;
  top->check_slot = check_slot_next;
  top->check_pass = 1;
  top->check_reason = 0;
  top->boundary_swap = swap_request;
  top->boundary_drop = 0;
  swap_request = false;
}

// Before a rising edge: take the transfers that this edge completes
static void before_rising(int c) {
  if (c == CORE) {
    slot_model_edge();
    reader_edge();
    if (top->snapshot_arm) {
      snapshot_arms++;
      snapshot_busy_cycles = 2000;
    }
    if (top->proj_delay_valid && top->proj_delay_ready) proj_delay_seen[top->proj_delay_address] = top->proj_delay_data;
    if (top->merge_weight_valid && top->merge_weight_ready) merge_weight_seen[top->merge_weight_address] = top->merge_weight_data;
    auto* root = top->rootp;
    if (root->host_tb_top__DOT__registers__DOT__table_write) {
      if (root->host_tb_top__DOT__registers__DOT__delay_sweeping
          || root->host_tb_top__DOT__registers__DOT__weight_sweeping)
        table_writes_in_sweep++;
      if (root->host_tb_top__DOT__registers__DOT__delay_read || root->host_tb_top__DOT__registers__DOT__weight_read
          || root->host_tb_top__DOT__registers__DOT__bus_table_read)
        table_read_write_cycles++;
    }
  } else if (c == SDRAM) {
    // The controller drops its burst in its own reset
    if (top->sdram_reset) burst_beats_left = 0;
    if (top->req_valid && top->req_ready) {
      if (burst_beats_left != 0) sdram_protocol_errors++;
      unsigned length = top->req_length;
      if (length < 1 || length > 256 || (top->req_address % 512) + length > 512 || !top->req_write)
        sdram_protocol_errors++;
      burst_beats_left = length;
      burst_address = top->req_address;
      bursts_seen++;
    }
    if (top->wr_valid && top->wr_ready) {
      if (burst_beats_left == 0) {
        sdram_protocol_errors++;
      } else {
        uint32_t old = sdram.count(burst_address) ? sdram[burst_address] : 0;
        uint32_t merged = 0;
        for (int k = 0; k < 4; k++) {
          uint32_t lane = 0xFFu << (8 * k);
          merged |= ((top->wr_mask >> k) & 1) ? (top->wr_data & lane) : (old & lane);
        }
        sdram[burst_address] = merged;
        burst_address++;
        burst_beats_left--;
      }
    }
  } else if (c == TX) {
    for (int s = 0; s < 2; s++) {
      bool valid = s == 0 ? top->volume_payload_valid : top->snapshot_payload_valid;
      bool ready = s == 0 ? top->volume_payload_ready : top->snapshot_payload_ready;
      if (valid && ready) {
        payload_position[s]++;
        if (payload_position[s] == payload_queue[s].front().words.size()) {
          payload_queue[s].pop_front();
          payload_position[s] = 0;
        }
      }
    }
  }
}

// After a rising edge: drive the next inputs
static void after_rising(int c) {
  if (c == CORE) {
    core_cycles++;
    unsigned states = 0, allowed = 0;
    for (int s = 0; s < 4; s++) {
      states |= slot_states[s] << (4 * s);
      if (slot_idle(s)) allowed |= 1 << s;
    }
    top->slot_state = states;
    top->slot_write_allowed = allowed;
    top->slot_select_done = select_done_out;
    top->slot_select_refused = select_refused_out;
    drive_reader();
    if (snapshot_busy_cycles > 0) snapshot_busy_cycles--;
    top->snapshot_busy = snapshot_busy_cycles > 0;
    top->proj_delay_ready = chance(30);
    top->merge_weight_ready = chance(30);
    unsigned pulses = 0;
    for (int k = 0; k < 11; k++) {
      if (count_pulse_pending[k] > 0 && chance(50)) {
        count_pulse_pending[k]--;
        pulses |= 1 << k;
      }
    }
    top->count_pulse = pulses;
  } else if (c == SDRAM) {
    top->req_ready = chance(40);
    top->wr_ready = chance(70);
  } else if (c == TX) {
    drive_payloads();
  } else if (c == RX) {
    if (!(domain_reset_bits() & 8)) rx_control_reset = false;
  }
  apply_resets();
}

static void set_clock(int c, bool level) {
  switch (c) {
    case CORE: top->core_clk = level; break;
    case RX: top->eth_rx_clk = level; break;
    case TX: top->eth_tx_clk = level; break;
    case TXC: top->eth_txc_clk = level; break;
    case SDRAM: top->sdram_clk = level; break;
    default: break;
  }
}

static void step() {
  int c = 0;
  for (int k = 1; k < CLOCKS; k++) if (clocks[k].next < clocks[c].next) c = k;
  now_ps = clocks[c].next;
  clocks[c].next += clocks[c].half;

  // Receive data: drive the nibble for the coming edge
  if (c == RX_DATA) {
    RxNibble nibble = {false, 0, false};
    if (!rx_queue.empty()) {
      nibble = rx_queue.front();
      rx_queue.pop_front();
      if (nibble.byte_start && rx_byte_hook) rx_byte_hook();
    }
    top->rgmii_rxd = nibble.data;
    top->rgmii_rx_ctl = nibble.ctl;
    top->eval();
    return;
  }

  bool rising = !clocks[c].level;
  if (rising) before_rising(c);
  clocks[c].level = rising;
  set_clock(c, rising);
  top->eval();
  if (rising) {
    after_rising(c);
    top->eval();
    if (c == RX && rx_edge_hook) rx_edge_hook();
    if (c == CORE && core_edge_hook) core_edge_hook();
  }
  if (top->rgmii_txc != tx_last_txc) {
    tx_last_txc = top->rgmii_txc;
    phy_receive_edge(tx_last_txc);
  }
}

static void run_ns(uint64_t ns) {
  uint64_t end = now_ps + ns * 1000;
  while (now_ps < end) step();
}

static bool run_until(const std::function<bool()>& condition, uint64_t timeout_ns) {
  uint64_t end = now_ps + timeout_ns * 1000;
  while (now_ps < end) {
    step();
    if (condition()) return true;
  }
  return false;
}

static void wait_rx_idle() { run_until([] { return rx_queue.empty(); }, 200000); }

// Reply parsing
struct Reply {
  bool present = false;
  bool well_formed = false;
  unsigned opcode = 0, session = 0, sequence = 0, status = 0xFF;
  Bytes payload;
  Bytes frame;
};

static bool ip_header_valid(const Bytes& f) {
  return f.size() >= 34 && ones_sum(f, 14, 20) == 0xFFFF;
}

static bool is_command_reply(const TxFrame& t, const Host& h) {
  const Bytes& f = t.data;
  return t.fcs_ok && f.size() >= 42 && get_mac(f, 0) == h.mac && get16(f, 12) == 0x0800 && f[23] == 17
         && get16(f, 34) == 5000 && get16(f, 36) == h.port;
}

static Reply parse_reply(const TxFrame& t) {
  Reply r;
  r.present = true;
  r.frame = t.data;
  const Bytes& f = t.data;
  if (f.size() < 55 || !ip_header_valid(f)) return r;
  size_t u = 42;
  if (get16(f, u) != 0x534E || f[u + 2] != 1) return r;
  r.opcode = f[u + 3];
  r.session = get16(f, u + 4);
  r.sequence = get16(f, u + 6);
  unsigned length = get16(f, u + 8);
  unsigned udp_length = get16(f, 38);
  if (udp_length != 8 + 12 + length || get16(f, 16) != 28 + 12 + length || f.size() < u + 12 + length) return r;
  r.payload.assign(f.begin() + u + 12, f.begin() + u + 12 + length);
  r.status = length ? r.payload[0] : 0xFF;
  r.well_formed = get32(f, 26) == STATION_IP && get32(f, 30) != 0 && get16(f, 40) == 0;
  return r;
}

// Send a command and wait for its reply from the command port
static Reply transact(const Host& h, unsigned opcode, unsigned session, unsigned sequence, const Bytes& payload,
                      uint64_t timeout_ns = 60000) {
  tx_frames.clear();
  phy_send(command_frame(h, command(opcode, session, sequence, payload)));
  Reply reply;
  run_until([&] {
    for (auto& t : tx_frames) if (is_command_reply(t, h)) return true;
    return false;
  }, timeout_ns);
  for (auto& t : tx_frames) if (is_command_reply(t, h)) return parse_reply(t);
  return reply;
}

static Bytes read_payload(unsigned address, unsigned count) {
  Bytes p;
  put16(p, address);
  p.push_back(count);
  return p;
}

static Bytes write_payload(const std::vector<std::pair<unsigned, uint32_t>>& pairs) {
  Bytes p;
  for (auto& [a, v] : pairs) {
    put16(p, a);
    put32(p, v);
  }
  return p;
}

// Session bookkeeping of the test host
static unsigned session = 0;
static unsigned sequence = 0;

static Reply next(const Host& h, unsigned opcode, const Bytes& payload, uint64_t timeout_ns = 60000) {
  return transact(h, opcode, session, ++sequence, payload, timeout_ns);
}

static bool open_session(const Host& h, uint32_t nonce, unsigned* opened = nullptr) {
  Bytes p;
  put32(p, nonce);
  Reply r = transact(h, 0x01, 0, 0, p);
  if (!r.present || r.status != 0 || r.payload.size() != 7 || get32(r.payload, 3) != nonce) return false;
  session = get16(r.payload, 1);
  sequence = 0;
  if (opened) *opened = session;
  return true;
}

static uint32_t read_register(const Host& h, unsigned address) {
  Reply r = next(h, 0x02, read_payload(address, 1));
  if (r.status != 0 || r.payload.size() != 5) return 0xDEADDEAD;
  return get32(r.payload, 1);
}

static unsigned write_register(const Host& h, unsigned address, uint32_t value) {
  Reply r = next(h, 0x03, write_payload({{address, value}}));
  return r.present ? r.status : 0xFF;
}

static std::string hex(uint64_t v) {
  char text[32];
  std::snprintf(text, sizeof text, "0x%llx", (unsigned long long)v);
  return text;
}

// Test groups
static void test_reset_and_pins() {
  std::printf("-- reset and PHY pins\n");
  run_ns(2000);
  check("PHY held in reset at start", top->phy_reset_n == 0);
  test_core_reset = test_rx_reset = test_tx_reset = test_sdram_reset = false;
  run_until([] { return top->phy_reset_n == 1; }, 100000);
  check("PHY reset released after its count", top->phy_reset_n == 1 && core_cycles >= 2000 && core_cycles < 2300,
        "cycles " + std::to_string(core_cycles));
  check("MDC low and MDIO released", top->mdc == 0 && top->mdio_oe == 0);
  run_ns(5000);
}

static Bytes from_hex(const std::string& text) {
  Bytes b;
  for (size_t i = 0; i + 1 < text.size(); i += 2) b.push_back(std::stoi(text.substr(i, 2), nullptr, 16));
  return b;
}

// Replay the command cases of the golden executor and compare every reply
static void test_golden(const char* path) {
  std::printf("-- golden executor cases\n");
  std::ifstream file(path);
  check("golden case file opens", bool(file), path);
  std::string line, note;
  Bytes command_bytes;
  int cases = 0;
  while (std::getline(file, line)) {
    std::istringstream fields(line);
    std::string kind, value;
    fields >> kind;
    std::getline(fields, value);
    if (!value.empty() && value[0] == ' ') value.erase(0, 1);
    if (kind == "case") {
      note = value;
    } else if (kind == "command") {
      command_bytes = from_hex(value);
    } else if (kind == "reply") {
      tx_frames.clear();
      phy_send(command_frame(host_a, command_bytes));
      bool expect_none = value == "none";
      run_until([] { for (auto& f : tx_frames) if (is_command_reply(f, host_a)) return true; return false; },
                expect_none ? 20000 : 60000);
      Bytes got;
      bool present = false;
      for (auto& f : tx_frames) {
        if (is_command_reply(f, host_a)) {
          present = true;
          got.assign(f.data.begin() + 42, f.data.begin() + 34 + get16(f.data, 38));
        }
      }
      bool ok = expect_none ? !present : (present && got == from_hex(value));
      std::string detail;
      if (!ok) {
        detail = present ? "got " : "no reply";
        for (uint8_t b : got) { char h[3]; std::snprintf(h, 3, "%02x", b); detail += h; }
      }
      check("golden " + note, ok, detail);
      cases++;
    } else if (!kind.empty() && kind[0] != '#') {
      check("golden case file line parses", false, line);
    }
  }
  check("golden case file holds cases", cases > 0);

  // Restore the defaults for the tests that follow
  test_core_reset = true;
  run_ns(200);
  test_core_reset = false;
  run_ns(5000);
}

static void test_arp_and_ping() {
  std::printf("-- ARP and ICMP echo\n");
  Bytes arp;
  put16(arp, 1); put16(arp, 0x0800); arp.push_back(6); arp.push_back(4); put16(arp, 1);
  put_mac(arp, host_a.mac); put32(arp, host_a.ip); put_mac(arp, 0); put32(arp, STATION_IP);
  tx_frames.clear();
  phy_send(ethernet(BROADCAST, host_a.mac, 0x0806, arp));
  run_until([] { return !tx_frames.empty(); }, 40000);
  bool ok = !tx_frames.empty();
  if (ok) {
    const Bytes& f = tx_frames.front().data;
    ok = tx_frames.front().fcs_ok && f.size() == 60 && get_mac(f, 0) == host_a.mac && get_mac(f, 6) == STATION_MAC
         && get16(f, 12) == 0x0806 && get16(f, 20) == 2 && get_mac(f, 22) == STATION_MAC
         && get32(f, 28) == STATION_IP && get_mac(f, 32) == host_a.mac && get32(f, 38) == host_a.ip;
  }
  check("ARP request for the station address answered", ok);

  tx_frames.clear();
  phy_send(ethernet(BROADCAST, host_a.mac, 0x0806, arp), false, true);
  run_until([] { return !tx_frames.empty(); }, 40000);
  check("ARP request in the crossed nibble pairing answered", !tx_frames.empty() && tx_frames.front().fcs_ok
        && get16(tx_frames.front().data, 20) == 2);

  tx_frames.clear();
  Bytes other = arp;
  other[24] ^= 0x01;
  phy_send(ethernet(BROADCAST, host_a.mac, 0x0806, other));
  run_ns(20000);
  check("ARP request for another address ignored", tx_frames.empty());

  for (unsigned size : {56u, 1000u, 1472u}) {
    Bytes icmp;
    icmp.push_back(8); icmp.push_back(0); put16(icmp, 0); put16(icmp, 0x1234); put16(icmp, size);
    for (unsigned i = 0; i < size; i++) icmp.push_back(random_source() & 0xFF);
    unsigned sum = ones_sum(icmp, 0, icmp.size());
    icmp[2] = (~sum >> 8) & 0xFF; icmp[3] = ~sum & 0xFF;
    tx_frames.clear();
    phy_send(ethernet(STATION_MAC, host_a.mac, 0x0800, ipv4(host_a.ip, STATION_IP, 1, icmp)));
    run_until([] { return !tx_frames.empty(); }, 80000);
    ok = !tx_frames.empty() && tx_frames.front().fcs_ok;
    if (ok) {
      const Bytes& f = tx_frames.front().data;
      Bytes echoed(f.begin() + 34, f.begin() + std::min(f.size(), size_t(34 + icmp.size())));
      ok = get_mac(f, 0) == host_a.mac && ip_header_valid(f) && f[23] == 1 && get32(f, 26) == STATION_IP
           && get32(f, 30) == host_a.ip && echoed.size() == icmp.size() && echoed[0] == 0
           && ones_sum(echoed, 0, echoed.size()) == 0xFFFF
           && std::equal(echoed.begin() + 4, echoed.end(), icmp.begin() + 4);
    }
    check("ICMP echo of " + std::to_string(size) + " bytes answered", ok);
  }

  Bytes bad_echo = {8, 0, 0x12, 0x34, 0, 1, 0, 1, 'a', 'b', 'c'};
  tx_frames.clear();
  phy_send(ethernet(STATION_MAC, host_a.mac, 0x0800, ipv4(host_a.ip, STATION_IP, 1, bad_echo)));
  run_ns(20000);
  check("ICMP echo with a bad checksum ignored", tx_frames.empty());
}

static void test_receive_errors() {
  std::printf("-- receive errors\n");
  Bytes p;
  put32(p, 0x11111111);
  tx_frames.clear();
  phy_send(ethernet(STATION_MAC, host_a.mac, 0x0800,
                    ipv4(host_a.ip, STATION_IP, 17, udp(host_a.ip, STATION_IP, host_a.port, 5000,
                                                        command(0x01, 0, 0, p))), true));
  Bytes runt = {1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20};
  uint32_t fcs = crc32(runt.data(), runt.size());
  for (int i = 0; i < 4; i++) runt.push_back((fcs >> (8 * i)) & 0xFF);
  phy_send(runt);
  Bytes giant = ethernet(STATION_MAC, host_a.mac, 0x0800, Bytes(1600, 0xA5));
  phy_send(giant);
  phy_send(command_frame(host_a, command(0x01, 0, 0, p)), true);
  wait_rx_idle();
  run_ns(20000);
  check("frames with bad FCS, length or RX_ER get no reply", tx_frames.empty());

  // UDP checksums: a wrong one drops the command, zero is not checked
  Bytes open_nonce;
  put32(open_nonce, 0xA0A0A0A0);
  Bytes datagram = udp(host_a.ip, STATION_IP, host_a.port, 5000, command(0x01, 0, 0, open_nonce));
  datagram[7] ^= 0x40;
  tx_frames.clear();
  phy_send(ethernet(STATION_MAC, host_a.mac, 0x0800, ipv4(host_a.ip, STATION_IP, 17, datagram)));
  run_ns(20000);
  check("command with a wrong UDP checksum ignored", tx_frames.empty());
  datagram[6] = datagram[7] = 0;
  tx_frames.clear();
  phy_send(ethernet(STATION_MAC, host_a.mac, 0x0800, ipv4(host_a.ip, STATION_IP, 17, datagram)));
  run_until([] { for (auto& f : tx_frames) if (is_command_reply(f, host_a)) return true; return false; }, 60000);
  check("command with a zero UDP checksum executed", !tx_frames.empty() && parse_reply(tx_frames.back()).status == 0);
  Bytes packet = ipv4(host_a.ip, STATION_IP, 17, udp(host_a.ip, STATION_IP, host_a.port, 5000,
                                                     command(0x01, 0, 0, open_nonce)));
  packet[11] ^= 0x01;
  tx_frames.clear();
  phy_send(ethernet(STATION_MAC, host_a.mac, 0x0800, packet));
  run_ns(20000);
  check("command with a wrong IPv4 header checksum ignored", tx_frames.empty());
  check("OPEN opens a session", open_session(host_a, 0xA0A0A0A0));
  uint32_t bad = read_register(host_a, 0x00A4);
  check("COUNT_RX_BAD counts the four dropped frames", bad == 4, hex(bad));
  check("write of any value clears COUNT_RX_BAD", write_register(host_a, 0x00A4, 0x1234) == 0
        && read_register(host_a, 0x00A4) == 0);
}

static void test_registers() {
  std::printf("-- registers\n");
  Reply r = next(host_a, 0x02, read_payload(0x0000, 18));
  static const uint32_t defaults[18] = {0x534F4E31, 0x00010000, 0x0000A5C3, 0, 20000, 8, 0x00FAC688, 5000, 24,
                                        0, 0, 0x00000BAD, 0x0253, 0x4F4E4152, 0xC0A80132, 5001, 0, 5000};
  bool ok = r.status == 0 && r.payload.size() == 1 + 4 * 18;
  std::string detail;
  for (int i = 0; ok && i < 18; i++) {
    if (get32(r.payload, 1 + 4 * i) != defaults[i]) {
      ok = false;
      detail = "register " + hex(4 * i) + " reads " + hex(get32(r.payload, 1 + 4 * i));
    }
  }
  check("READ of 18 registers returns the defaults", ok, detail);

  r = next(host_a, 0x02, read_payload(0x005C, 4));
  check("READ of unlisted addresses returns zero", r.status == 0 && r.payload.size() == 17
        && get32(r.payload, 1) == 0 && get32(r.payload, 13) == 0);
  r = next(host_a, 0x02, read_payload(0x0002, 1));
  check("READ of an unaligned address reads zero", r.status == 0 && r.payload.size() == 5 && get32(r.payload, 1) == 0);
  r = next(host_a, 0x02, read_payload(0x0000, 0));
  check("READ of zero registers is BAD_OPCODE", r.status == 2);
  r = next(host_a, 0x02, read_payload(0x0000, 65));
  check("READ of 65 registers is BAD_OPCODE", r.status == 2);
  r = next(host_a, 0x02, read_payload(0xFFFC, 2));
  check("READ past the address space reads zero", r.status == 0 && r.payload.size() == 9 && get32(r.payload, 5) == 0);
  r = next(host_a, 0x02, read_payload(0x0400, 64));
  check("READ of 64 registers", r.status == 0 && r.payload.size() == 257);

  r = next(host_a, 0x03, write_payload({{0x0010, 255}}));
  check("PING_SAMPLES below 256 is BAD_VALUE", r.status == 4 && r.payload.size() == 2 && r.payload[1] == 0);
  check("refused PING_SAMPLES keeps its value", read_register(host_a, 0x0010) == 20000);
  check("BINS above 5,600 is BAD_VALUE", write_register(host_a, 0x001C, 5601) == 4);
  check("odd BINS is BAD_VALUE", write_register(host_a, 0x001C, 4001) == 4);
  check("BINS above PING_SAMPLES / 4 is BAD_VALUE", write_register(host_a, 0x001C, 5002) == 4);
  check("PULSE_CYCLES 401 is BAD_VALUE", write_register(host_a, 0x0014, 401) == 4);
  check("PULSE_CYCLES 0 is BAD_VALUE", write_register(host_a, 0x0014, 0) == 4);
  check("PULSE_CYCLES 20 is accepted", write_register(host_a, 0x0014, 20) == 0);
  check("PULSE_CYCLES 7 is BAD_VALUE", write_register(host_a, 0x0014, 7) == 4);
  check("refused PULSE_CYCLES keeps its value", read_register(host_a, 0x0014) == 20);
  check("PULSE_CYCLES 8 is accepted", write_register(host_a, 0x0014, 8) == 0 && read_register(host_a, 0x0014) == 8);
  check("write of an unlisted address is BAD_ADDRESS", write_register(host_a, 0x005C, 1) == 3);
  check("write of ID is BAD_ADDRESS", write_register(host_a, 0x0000, 1) == 3);
  check("PROJ_DELAY 4,096 is BAD_VALUE", write_register(host_a, 0x0400, 4096) == 4);

  r = next(host_a, 0x03, write_payload({{0x001C, 2000}, {0x0010, 8000}, {0x0014, 500}, {0x0020, 10}, {0x005C, 1}}));
  check("WRITE names the first refused pair", r.status == 4 && r.payload.size() == 2 && r.payload[1] == 2);
  check("WRITE applies every pair that is not refused", read_register(host_a, 0x001C) == 2000
        && read_register(host_a, 0x0010) == 8000 && read_register(host_a, 0x0014) == 8
        && read_register(host_a, 0x0020) == 10);
  write_register(host_a, 0x0020, 24);
  r = next(host_a, 0x03, write_payload({{0x0010, 20000}, {0x001C, 5000}}));
  check("WRITE of two pairs answers OK and the pair count", r.status == 0 && r.payload[1] == 2);
  r = next(host_a, 0x03, Bytes{0x00, 0x10, 0x00});
  check("WRITE with a partial pair is BAD_OPCODE", r.status == 2);
  Bytes longer = command(0x02, session, ++sequence, read_payload(0, 1));
  longer[9] = 4;
  tx_frames.clear();
  phy_send(command_frame(host_a, longer));
  run_until([] { for (auto& f : tx_frames) if (is_command_reply(f, host_a)) return true; return false; }, 60000);
  r = tx_frames.empty() ? Reply() : parse_reply(tx_frames.back());
  check("payload length field above the bytes sent is BAD_OPCODE", r.present && r.status == 2);
  Bytes shorter = command(0x02, session, ++sequence, read_payload(0, 1));
  shorter.push_back(0);
  tx_frames.clear();
  phy_send(command_frame(host_a, shorter));
  run_until([] { for (auto& f : tx_frames) if (is_command_reply(f, host_a)) return true; return false; }, 60000);
  r = tx_frames.empty() ? Reply() : parse_reply(tx_frames.back());
  check("payload length field below the bytes sent is BAD_OPCODE", r.present && r.status == 2);

  // Tables through their write ports
  std::vector<std::pair<unsigned, uint32_t>> pairs;
  for (int i = 0; i < 64; i++) pairs.push_back({0x0400 + 4 * (i * 2), uint32_t((i * 37) & 0xFFF)});
  r = next(host_a, 0x03, write_payload(pairs));
  check("WRITE of 64 projector delays", r.status == 0 && r.payload[1] == 64);
  check("merge weight write", write_register(host_a, 0x0100 + 4 * 9, 0x4000) == 0);
  check("merge weight above 16 bits is BAD_VALUE", write_register(host_a, 0x0100, 0x10000) == 4);
  check("projector delay reads back", read_register(host_a, 0x0400 + 4 * 10) == ((5 * 37) & 0xFFF));
  check("merge weight reads back", read_register(host_a, 0x0100 + 4 * 9) == 0x4000
        && read_register(host_a, 0x0100) == 0x8000 && read_register(host_a, 0x0104) == 0);
  run_ns(40000);
  bool ports = true;
  for (int i = 0; i < 64; i++) if (proj_delay_seen[i * 2] != ((i * 37) & 0xFFFu)) ports = false;
  for (int i = 0; i < 64; i++) {
    uint32_t expect = (i == 9) ? 0x4000 : ((i >> 3) == (i & 7) ? 0x8000 : 0);
    if (merge_weight_seen[i] != expect) ports = false;
  }
  check("write ports deliver every table entry", ports);

  // Counters
  count_pulse_pending[0] = 3;
  count_pulse_pending[10] = 5;
  run_ns(2000);
  check("counters count unit pulses", read_register(host_a, 0x0080) == 3 && read_register(host_a, 0x00A8) == 5);
  check("counter cleared by a write", write_register(host_a, 0x0080, 0) == 0 && read_register(host_a, 0x0080) == 0
        && read_register(host_a, 0x00A8) == 5);
  check("PING_NUMBER and VOLUME_NUMBER read the unit values",
        read_register(host_a, 0x00AC) == 0x00001234 && read_register(host_a, 0x00B0) == 0x00000056);
}

// Lane eye words and the identity memory of the testbench build
static uint32_t eye_field(unsigned lane) {
  unsigned tap = (lane * 13 + 5) & 0x7F;
  unsigned width = lane == 7 ? 128 : 40 + 9 * lane;
  unsigned count = 250 + lane;
  return (count & 0xFF) << 15 | width << 7 | tap;
}

static void set_lane_eye(unsigned lane, uint32_t value) {
  for (unsigned bit = 0; bit < 23; bit++) {
    unsigned at = 23 * lane + bit;
    uint32_t mask = 1u << (at % 32);
    if (value >> bit & 1) top->lane_eye[at / 32] |= mask;
    else top->lane_eye[at / 32] &= ~mask;
  }
}

static void test_lane_eye_and_identity() {
  std::printf("-- lane eye and image identity\n");
  for (unsigned lane = 0; lane < 8; lane++) set_lane_eye(lane, eye_field(lane));
  run_ns(200);
  Reply r = next(host_a, 0x02, read_payload(0x00C0, 12));
  bool ok = r.status == 0 && r.payload.size() == 1 + 4 * 12;
  std::string detail;
  for (unsigned lane = 0; ok && lane < 8; lane++) {
    uint32_t field = eye_field(lane);
    uint32_t want = (field >> 15) << 24 | ((top->status_bits >> (8 + lane)) & 1) << 16 | ((field >> 7) & 0xFF) << 8
                    | (field & 0x7F);
    if (get32(r.payload, 1 + 4 * lane) != want) {
      ok = false;
      detail = "LANE_EYE " + std::to_string(lane) + " reads " + hex(get32(r.payload, 1 + 4 * lane)) + ", want "
               + hex(want);
    }
  }
  check("LANE_EYE of every lane: tap, width, lock from STATUS and count", ok, detail);
  check("IMAGE_RELEASE, IMAGE_COMMIT and IMAGE_SEED read the testbench identity words",
        r.status == 0 && get32(r.payload, 33) == 0x00030000 && get32(r.payload, 37) == 0xA5C30E17
        && get32(r.payload, 41) == 0x00000007,
        hex(get32(r.payload, 33)) + " " + hex(get32(r.payload, 37)) + " " + hex(get32(r.payload, 41)));
  r = next(host_a, 0x02, read_payload(0x00EC, 5));
  check("unlisted addresses after IMAGE_SEED read zero", r.status == 0 && r.payload.size() == 21
        && get32(r.payload, 1) == 0 && get32(r.payload, 17) == 0);

  set_lane_eye(2, 0);
  run_ns(200);
  check("LANE_EYE follows its lane", read_register(host_a, 0x00C8) == 0x00010000);
  check("write of LANE_EYE is BAD_ADDRESS", write_register(host_a, 0x00C4, 1) == 3);
  check("write of IMAGE_RELEASE is BAD_ADDRESS", write_register(host_a, 0x00E0, 0) == 3);
  check("write of IMAGE_SEED is BAD_ADDRESS and keeps the word", write_register(host_a, 0x00E8, 9) == 3
        && read_register(host_a, 0x00E8) == 7);
}

static void test_sessions() {
  std::printf("-- sessions and replay\n");
  unsigned first = session;
  Bytes nonce;
  put32(nonce, 0xA0A0A0A0);
  Reply r = transact(host_a, 0x01, 0, 0, nonce);
  check("OPEN retransmitted keeps the session", r.status == 0 && get16(r.payload, 1) == first);
  check("retransmitted OPEN keeps the sequence", write_register(host_a, 0x0044, 41) == 0);

  r = next(host_a, 0x03, write_payload({{0x0044, 77}}));
  Reply again = transact(host_a, 0x03, session, sequence, write_payload({{0x0044, 78}}));
  check("repeat of the last command gets the stored reply", r.present && again.present
        && Bytes(r.frame.begin() + 42, r.frame.end()) == Bytes(again.frame.begin() + 42, again.frame.end()));
  check("repeat of the last command is not executed", read_register(host_a, 0x0044) == 77);

  int arms = snapshot_arms;
  r = next(host_a, 0x20, {});
  again = transact(host_a, 0x20, session, sequence, {});
  check("SNAPSHOT arms once", r.status == 0 && again.status == 0 && snapshot_arms == arms + 1);
  r = next(host_a, 0x20, {});
  check("SNAPSHOT while armed is BUSY", r.status == 6 && snapshot_arms == arms + 1);

  write_register(host_a, 0x0044, 100);
  unsigned old_sequence = sequence;
  write_register(host_a, 0x0044, 101);
  r = transact(host_a, 0x03, session, old_sequence, write_payload({{0x0044, 100}}), 20000);
  check("delayed duplicate of an earlier command gets no reply", !r.present);
  check("delayed duplicate of an earlier command is not executed", read_register(host_a, 0x0044) == 101);
  r = transact(host_a, 0x03, session, sequence + 2, write_payload({{0x0044, 102}}), 20000);
  check("command beyond the next sequence is discarded", !r.present && read_register(host_a, 0x0044) == 101);

  r = next(host_a, 0x7E, {});
  check("unknown opcode is BAD_OPCODE", r.status == 2 && r.opcode == 0xFE);
  check("sequence moves on after BAD_OPCODE", read_register(host_a, 0x0044) == 101);

  // Restarted host with a new nonce
  unsigned old_session = session, last = sequence;
  unsigned opened = 0;
  check("restarted host opens a new session", open_session(host_b, 0xB0B0B0B0, &opened) && opened == old_session + 1);
  r = transact(host_a, 0x02, old_session, last + 1, read_payload(0, 1));
  check("old session is answered BAD_SESSION", r.status == 1 && r.session == old_session);
  r = next(host_b, 0x02, read_payload(0, 1));
  check("new session executes from sequence 1", r.status == 0 && sequence == 1 && get32(r.payload, 1) == 0x534F4E31);
  r = transact(host_b, 0x02, session + 5, 2, read_payload(0, 1));
  check("unknown session is BAD_SESSION", r.status == 1);
  r = transact(host_b, 0x01, 0, 0, Bytes{1, 2});
  check("OPEN with a short nonce is BAD_OPCODE", r.status == 2 && r.payload.size() == 1);
  check("malformed OPEN keeps the session", read_register(host_b, 0x0000) == 0x534F4E31);
}

static Bytes table_bytes(size_t length, unsigned seed) {
  Bytes b(length);
  std::mt19937 g(seed);
  for (auto& x : b) x = g() & 0xFF;
  return b;
}

static bool upload(const Host& h, unsigned slot, unsigned offset, const Bytes& image, unsigned* status = nullptr) {
  for (size_t at = 0; at < image.size(); at += 1424) {
    size_t length = std::min<size_t>(1424, image.size() - at);
    Bytes p = {uint8_t(slot), 0};
    put32(p, offset + at);
    p.insert(p.end(), image.begin() + at, image.begin() + at + length);
    Reply r = next(h, 0x10, p);
    if (status) *status = r.status;
    if (r.status != 0) return false;
  }
  return true;
}

static unsigned commit(const Host& h, unsigned slot, uint32_t length, uint32_t crc) {
  Bytes p = {uint8_t(slot), 0};
  put32(p, length);
  put32(p, crc);
  return next(h, 0x11, p).status;
}

static unsigned select_slot(const Host& h, unsigned slot) { return next(h, 0x12, Bytes{uint8_t(slot)}).status; }

static bool sdram_holds(unsigned slot, unsigned offset, const Bytes& image) {
  for (size_t i = 0; i < image.size(); i++)
    if (sdram_byte(slot * 0x100000 + offset + i) != image[i]) return false;
  return true;
}

static void test_slots() {
  std::printf("-- table slots\n");
  Bytes image = table_bytes(6000, 1);
  check("SLOT_WRITE of 6,000 bytes across pages", upload(host_b, 1, 0, image));
  run_ns(20000);
  check("slot writes land in client 5 memory", sdram_holds(1, 0, image));
  check("client 5 bursts keep the port rules", sdram_protocol_errors == 0 && burst_beats_left == 0,
        std::to_string(sdram_protocol_errors));
  Bytes patch = table_bytes(1424, 2);
  check("SLOT_WRITE at an offset inside a page", upload(host_b, 1, 1996, patch));
  std::copy(patch.begin(), patch.end(), image.begin() + 1996);
  run_ns(20000);
  check("offset write lands", sdram_holds(1, 0, image));

  Bytes p = {1, 0, 0, 0, 0, 2, 1, 2, 3, 4};
  check("SLOT_WRITE at an unaligned offset is BAD_ADDRESS", next(host_b, 0x10, p).status == 3);
  p = {1, 0, 0, 0x0F, 0xFF, 0xFC, 1, 2, 3, 4, 5, 6, 7, 8};
  check("SLOT_WRITE past 1 MiB is BAD_ADDRESS", next(host_b, 0x10, p).status == 3);
  p = {4, 0, 0, 0, 0, 0, 1, 2, 3, 4};
  check("SLOT_WRITE to slot 4 is BAD_ADDRESS", next(host_b, 0x10, p).status == 3);
  p = {1, 0, 0, 0, 0, 0, 1, 2, 3};
  check("SLOT_WRITE of a partial word is BAD_OPCODE", next(host_b, 0x10, p).status == 2);

  uint32_t crc = crc32(image.data(), image.size());
  check("SLOT_COMMIT answers OK", commit(host_b, 1, image.size(), crc) == 0);
  check("slot is CHECKING after commit", slot_states[1] == 1);
  check("SLOT_WRITE while CHECKING is SLOT_BUSY", next(host_b, 0x10, Bytes{1, 0, 0, 0, 0, 0, 9, 9, 9, 9}).status == 5);
  check("SLOT_COMMIT while CHECKING is SLOT_BUSY", commit(host_b, 1, image.size(), crc) == 5);
  check("SLOT_COMMIT of another slot while one is CHECKING is SLOT_BUSY", commit(host_b, 2, 64, 0) == 5);
  run_until([] { return slot_states[1] != 1; }, 400000);
  check("commit sees every written byte and the slot is COMMITTED", slot_states[1] == 2);

  check("SLOT_SELECT of an EMPTY slot is SLOT_BUSY", select_slot(host_b, 2) == 5);
  check("SLOT_SELECT of slot 4 is BAD_ADDRESS", select_slot(host_b, 4) == 3);
  check("SLOT_SELECT of a committed slot", select_slot(host_b, 1) == 0 && slot_states[1] == 4);
  check("SLOT_WRITE while PENDING is SLOT_BUSY", next(host_b, 0x10, Bytes{1, 0, 0, 0, 0, 0, 9, 9, 9, 9}).status == 5);
  run_until([] { return slot_states[1] == 6; }, 200000);
  check("SLOT_SELECT register shows the active slot", (read_register(host_b, 0x0024) & 0x1F) == 0x11);
  check("SLOT_WRITE while ACTIVE is SLOT_BUSY", next(host_b, 0x10, Bytes{1, 0, 0, 0, 0, 0, 9, 9, 9, 9}).status == 5);
  check("SLOT_SELECT of the active slot is accepted", select_slot(host_b, 1) == 0 && slot_states[1] == 6);

  Bytes small = table_bytes(400, 3);
  upload(host_b, 2, 0, small);
  check("SLOT_COMMIT with a wrong CRC", commit(host_b, 2, small.size(), 0x12345678) == 0);
  run_until([] { return slot_states[2] != 1; }, 400000);
  check("slot with a wrong CRC is REJECTED", slot_states[2] == 3);

  upload(host_b, 3, 0, small);
  commit(host_b, 3, small.size(), crc32(small.data(), small.size()));
  run_until([] { return slot_states[3] != 1; }, 400000);
  check("small slot COMMITTED", slot_states[3] == 2);
  check("SLOT_WRITE to a committed slot", upload(host_b, 3, 0, Bytes{1, 2, 3, 4}) && slot_states[3] == 0);
  check("write clears the commit, so select fails", select_slot(host_b, 3) == 5);
  check("no slot write reached a busy slot", slot_busy_writes == 0);
}

static void set_slots(std::initializer_list<int> states) {
  int s = 0;
  for (int state : states) {
    slot_states[s] = state;
    slot_timer[s] = 0;
    s++;
  }
}

static bool slots_are(std::initializer_list<int> states) {
  int s = 0;
  for (int state : states) if (slot_states[s++] != state) return false;
  return true;
}

static std::string slots_text() {
  std::string text = "states";
  for (int s = 0; s < 4; s++) text += " " + std::to_string(slot_states[s]);
  return text;
}

// The model changes the slot states between the select and its decision,
// where the command processor once took its reply from the older states
static void test_select_races_model() {
  std::printf("-- SLOT_SELECT races against the slot state model\n");

  // Select the active slot while the pending one starts loading
  set_slots({2, 6, 4, 0});
  select_race_hook = [] { slot_states[2] = 5; };
  unsigned status = select_slot(host_b, 1);
  check("select of the active slot as the pending slot starts loading is SLOT_BUSY",
        status == 5 && slots_are({2, 6, 5, 0}), "status " + std::to_string(status) + ", " + slots_text());
  set_slots({2, 6, 4, 0});
  status = select_slot(host_b, 1);
  check("select of the active slot with no load cancels the pending slot",
        status == 0 && slots_are({2, 6, 2, 0}), "status " + std::to_string(status) + ", " + slots_text());

  // Select the loading slot as it becomes active and the next load starts
  set_slots({2, 6, 5, 4});
  select_race_hook = [] { set_slots({2, 2, 6, 5}); };
  status = select_slot(host_b, 2);
  check("select of a loading slot that becomes active as the next load starts is SLOT_BUSY",
        status == 5 && slots_are({2, 2, 6, 5}), "status " + std::to_string(status) + ", " + slots_text());
  set_slots({2, 6, 5, 4});
  select_race_hook = [] { set_slots({2, 2, 6, 4}); };
  status = select_slot(host_b, 2);
  check("select of a loading slot that becomes active cancels the pending slot",
        status == 0 && slots_are({2, 2, 6, 2}), "status " + std::to_string(status) + ", " + slots_text());
  set_slots({2, 6, 5, 4});
  status = select_slot(host_b, 2);
  check("select of a loading slot changes nothing", status == 0 && slots_are({2, 6, 5, 4}),
        "status " + std::to_string(status) + ", " + slots_text());

  // Select a committed slot that a write has just emptied
  set_slots({2, 6, 0, 0});
  select_race_hook = [] { slot_states[0] = 0; };
  status = select_slot(host_b, 0);
  check("select of a slot emptied before the decision is SLOT_BUSY", status == 5 && slots_are({0, 6, 0, 0}),
        "status " + std::to_string(status) + ", " + slots_text());
  set_slots({0, 0, 0, 0});
}

// A select that is never decided holds the command processor, which must
// neither guess a reply nor take the next command, until a core reset
static void test_unanswered_select() {
  std::printf("-- SLOT_SELECT never decided, then a core reset\n");
  set_slots({2, 0, 0, 0});
  select_never_answers = true;
  int seen = selects_seen;
  unsigned previous = session;
  unsigned select_sequence = sequence + 1;
  Reply r = next(host_b, 0x12, Bytes{0}, 50000);
  check("undecided select gets no reply", !r.present && selects_seen == seen + 1);
  r = transact(host_b, 0x12, session, select_sequence, Bytes{0}, 30000);
  check("retransmitted select waits behind it without a reply", !r.present && selects_seen == seen + 1);

  test_core_reset = true;
  run_ns(200);
  select_never_answers = false;
  set_slots({0, 0, 0, 0});
  test_core_reset = false;
  run_ns(5000);
  unsigned reopened = 0;
  tx_frames.clear();
  check("core reset frees the command processor", open_session(host_b, 0xE0E0E0E0, &reopened)
        && reopened == previous + 1);
  bool late_reply = false;
  for (auto& f : tx_frames)
    if (is_command_reply(f, host_b) && parse_reply(f).opcode == 0x92) late_reply = true;
  check("undecided select is not answered after the reset", !late_reply && selects_seen == seen + 1);
}

static Reply core_reset_and_open(const Host& h, uint32_t nonce, int resets = 1) {
  for (int i = 0; i < resets; i++) {
    test_core_reset = true;
    run_ns(200);
    test_core_reset = false;
    run_ns(5000);
  }
  Bytes p;
  put32(p, nonce);
  Reply r = transact(h, 0x01, 0, 0, p);
  if (r.status == 0 && r.payload.size() == 7) {
    session = get16(r.payload, 1);
    sequence = 0;
  }
  return r;
}

// A core reset closes the session and keeps its number, so a delayed copy
// of a command sent before the reset finds no session that takes it
static void test_sessions_across_core_reset() {
  std::printf("-- sessions across a core reset\n");

  // Open the first session after a reset and write DETECT_SHIFT
  Reply r = core_reset_and_open(host_a, 0x5E550A01);
  unsigned before = session;
  check("OPEN after a core reset opens a session", r.status == 0 && before != 0);
  Bytes detect_write = write_payload({{0x0020, 7}});
  r = next(host_a, 0x03, detect_write);
  check("WRITE of DETECT_SHIFT in the session before the reset", r.status == 0);

  // Reset, open again, then deliver the delayed copy and the first READ
  r = core_reset_and_open(host_a, 0x5E550A02);
  unsigned after = session;
  check("OPEN after a core reset takes the previous session plus one", r.status == 0
        && after == before % 0xFFFF + 1, "before " + std::to_string(before) + ", after " + std::to_string(after));
  r = transact(host_a, 0x03, before, 1, detect_write);
  check("delayed copy from before the core reset is BAD_SESSION", r.status == 1 && r.session == before,
        "status " + std::to_string(r.status));
  r = next(host_a, 0x02, read_payload(0x0020, 1));
  check("first READ of the new session runs and returns the default DETECT_SHIFT", r.opcode == 0x82
        && r.status == 0 && r.payload.size() == 5 && get32(r.payload, 1) == 24,
        "opcode " + std::to_string(r.opcode) + ", " + std::to_string(r.payload.size()) + " bytes");

  // Open a session whose first command reads 64 registers
  r = core_reset_and_open(host_a, 0x5E550A03);
  unsigned third = session;
  Bytes read_64 = read_payload(0x0000, 64);
  r = next(host_a, 0x02, read_64);
  check("READ of 64 registers as the first command of a session", third == after % 0xFFFF + 1 && r.status == 0
        && r.payload.size() == 257);

  // Reset twice with no OPEN between, then deliver its delayed copy
  r = core_reset_and_open(host_a, 0x5E550A04, 2);
  check("OPEN after two core resets in a row takes the previous session plus one", r.status == 0
        && session == third % 0xFFFF + 1, "before " + std::to_string(third) + ", after " + std::to_string(session));
  r = transact(host_a, 0x02, third, 1, read_64);
  check("delayed copy from before two core resets is BAD_SESSION", r.status == 1 && r.session == third,
        "status " + std::to_string(r.status));
  r = next(host_a, 0x02, read_payload(0x0020, 1));
  check("first READ after two core resets gets its own reply", r.opcode == 0x82 && r.status == 0
        && r.payload.size() == 5 && get32(r.payload, 1) == 24, std::to_string(r.payload.size()) + " bytes");

  // Leave host B with an open session for the tests that follow
  r = core_reset_and_open(host_b, 0x5E550B01);
  check("host B opens the next session", r.status == 0 && session == (third + 1) % 0xFFFF + 1);
}

static Payload make_payload(unsigned type, unsigned number, unsigned length) {
  Payload p;
  p.length = length;
  Bytes b;
  put16(b, 0x5344); b.push_back(type); b.push_back(0); put32(b, number);
  while (b.size() < length) b.push_back(random_source() & 0xFF);
  while (b.size() % 4) b.push_back(0);
  for (size_t i = 0; i < b.size(); i += 4) p.words.push_back(get32(b, i));
  return p;
}

static bool data_datagram_matches(const TxFrame& t, const Host& h, const Payload& p, unsigned port) {
  const Bytes& f = t.data;
  if (!t.fcs_ok || f.size() < 42 + p.length || !ip_header_valid(f)) return false;
  if (get_mac(f, 0) != h.mac || get_mac(f, 6) != STATION_MAC || get32(f, 30) != h.ip || get32(f, 26) != STATION_IP)
    return false;
  if (get16(f, 36) != port || get16(f, 38) != 8 + p.length || get16(f, 40) != 0 || get16(f, 16) != 28 + p.length)
    return false;
  for (unsigned i = 0; i < p.length; i++)
    if (f[42 + i] != ((p.words[i / 4] >> (24 - 8 * (i % 4))) & 0xFF)) return false;
  return true;
}

static bool is_data(const TxFrame& t) { return t.data.size() >= 44 && get16(t.data, 42) == 0x5344; }

static void test_datagrams() {
  std::printf("-- data datagrams\n");
  Payload volume = make_payload(1, 7, 1048);
  Payload snapshot = make_payload(2, 3, 1046);
  tx_frames.clear();
  payload_queue[0].push_back(volume);
  payload_queue[1].push_back(snapshot);
  run_until([] { return tx_frames.size() >= 2; }, 100000);
  bool ok = tx_frames.size() == 2;
  bool volume_ok = false, snapshot_ok = false;
  for (auto& t : tx_frames) {
    volume_ok |= data_datagram_matches(t, host_b, volume, 5001);
    snapshot_ok |= data_datagram_matches(t, host_b, snapshot, 5001);
  }
  check("volume datagram sent to the session host", ok && volume_ok);
  check("snapshot datagram sent to the session host", ok && snapshot_ok);

  check("DATA_PORT write", write_register(host_b, 0x003C, 6100) == 0);
  run_ns(2000);
  tx_frames.clear();
  for (int i = 0; i < 12; i++) payload_queue[0].push_back(make_payload(1, 100 + i, 1144));
  run_until([] { return tx_frames.size() >= 2; }, 100000);
  check("data datagram follows DATA_PORT", !tx_frames.empty() && is_data(tx_frames.front())
        && get16(tx_frames.front().data, 36) == 6100);

  // Commit time of the reply, seen inside the host port
  auto* root = top->rootp;
  uint64_t reply_ready_ps = 0;
  tx_frames.clear();
  phy_send(command_frame(host_b, command(0x02, session, ++sequence, read_payload(0, 1))));
  run_until([&] {
    if (!reply_ready_ps && root->host_tb_top__DOT__host__DOT__reply_descriptor_push)
      reply_ready_ps = now_ps;
    for (auto& t : tx_frames) if (is_command_reply(t, host_b)) return true;
    return false;
  }, 200000);
  int ahead = 0;
  bool found = false;
  for (auto& t : tx_frames) {
    if (is_command_reply(t, host_b)) { found = true; break; }
    if (is_data(t) && t.end_ps > reply_ready_ps) ahead++;
  }
  check("reply waits behind at most one data datagram", found && reply_ready_ps && ahead <= 1,
        "ahead " + std::to_string(ahead));

  run_until([] { return payload_queue[0].empty(); }, 400000);
  run_ns(20000);
  check("every queued volume datagram sent", payload_queue[0].empty());
  bool numbered = true;
  int ip_frames = 0;
  unsigned last_id = 0;
  for (auto& f : tx_frames) {
    if (!f.fcs_ok || f.data.size() < 34 || get16(f.data, 12) != 0x0800) continue;
    unsigned id = get16(f.data, 18);
    if (ip_frames > 0 && id != ((last_id + 1) & 0xFFFF)) numbered = false;
    if (!ip_header_valid(f.data)) numbered = false;
    last_id = id;
    ip_frames++;
  }
  check("replies and data datagrams share one IPv4 identification sequence", numbered && ip_frames >= 3,
        std::to_string(ip_frames) + " frames");
  write_register(host_b, 0x003C, 5001);

  Payload oversize = make_payload(1, 9, 1500);
  tx_frames.clear();
  payload_queue[0].push_back(oversize);
  payload_queue[0].push_back(volume);
  run_until([] { return payload_queue[0].empty(); }, 100000);
  run_ns(20000);
  check("payload above 1,472 bytes is dropped", tx_frames.size() == 1 && data_datagram_matches(tx_frames[0], host_b, volume, 5001));
}

static void test_domain_resets() {
  std::printf("-- domain resets\n");

  // eth_rx alone, in the middle of a command frame
  unsigned before = read_register(host_b, 0x0044);
  Bytes frame = command_frame(host_b, command(0x03, session, sequence + 1, write_payload({{0x0044, 555}})));
  tx_frames.clear();
  int sent = 0;
  rx_byte_hook = [&] {
    if (++sent == 40) test_rx_reset = true;
    if (sent == 44) test_rx_reset = false;
  };
  phy_send(frame);
  wait_rx_idle();
  rx_byte_hook = nullptr;
  run_ns(20000);
  check("eth_rx reset in mid-frame: no reply", tx_frames.empty());
  check("eth_rx reset in mid-frame: command not executed", read_register(host_b, 0x0044) == before);

  // Release eth_rx reset as the next frame starts on the wire
  test_rx_reset = true;
  run_ns(200);
  phy_send(command_frame(host_b, command(0x03, session, sequence + 1, write_payload({{0x0044, 556}}))));
  rx_byte_hook = [&] { test_rx_reset = false; };
  run_until([] { return !test_rx_reset; }, 1000);
  rx_byte_hook = nullptr;
  tx_frames.clear();
  run_until([] { for (auto& t : tx_frames) if (is_command_reply(t, host_b)) return true; return false; }, 60000);
  sequence++;
  check("frame starting in the first cycle after eth_rx reset is executed", read_register(host_b, 0x0044) == 556);

  // eth_tx alone while a reply is on the wire
  tx_frames.clear();
  unsigned reset_sequence = sequence + 1;
  phy_send(command_frame(host_b, command(0x02, session, reset_sequence, read_payload(0x0000, 64))));
  run_until([] { return tx_active; }, 60000);
  run_ns(1000);
  test_tx_reset = true;
  run_ns(300);
  payload_queue[1].push_back(make_payload(2, 77, 1048));
  test_tx_reset = false;
  run_until([] { return payload_queue[1].empty(); }, 60000);
  run_ns(30000);
  bool cut_seen = false, data_ok = false;
  for (auto& t : tx_frames) {
    if (!t.fcs_ok || t.error) cut_seen = true;
    if (is_data(t) && t.fcs_ok && get32(t.data, 46) == 77) data_ok = true;
  }
  check("eth_tx reset cuts the frame on the wire", cut_seen);
  check("payload offered in the first cycle after eth_tx reset is sent", data_ok);
  sequence = reset_sequence;
  Reply r = transact(host_b, 0x02, session, reset_sequence, read_payload(0x0000, 64));
  check("retransmission after eth_tx reset gets the stored reply", r.status == 0 && r.payload.size() == 257
        && get32(r.payload, 1) == 0x534F4E31);

  // sdram alone in the middle of a slot upload
  Bytes image = table_bytes(4272, 5);
  int bursts = bursts_seen;
  tx_frames.clear();
  Bytes p = {0, 0, 0, 0, 0, 0};
  p.insert(p.end(), image.begin(), image.begin() + 1424);
  phy_send(command_frame(host_b, command(0x10, session, ++sequence, p)));
  run_until([&] { return bursts_seen > bursts; }, 60000);
  test_sdram_reset = true;
  run_ns(100);
  test_sdram_reset = false;
  run_ns(30000);
  check("sdram reset in mid-burst keeps the port rules", sdram_protocol_errors == 0 && burst_beats_left == 0,
        std::to_string(sdram_protocol_errors) + " errors, " + std::to_string(burst_beats_left) + " beats left");
  check("upload after sdram reset", upload(host_b, 0, 0, image));
  commit(host_b, 0, image.size(), crc32(image.data(), image.size()));
  run_until([] { return slot_states[0] != 1; }, 400000);
  check("slot uploaded after sdram reset is COMMITTED", slot_states[0] == 2);

  // Check that the Ethernet reset of CONTROL clears itself and that the
  // retransmission is answered from the stored reply
  unsigned control_sequence = sequence + 1;
  r = transact(host_b, 0x03, session, control_sequence, write_payload({{0x000C, 0x0800}}), 10000);
  run_until([] { return (domain_reset_bits() & 8) == 0; }, 100000);
  run_ns(5000);
  sequence = control_sequence;
  r = transact(host_b, 0x03, session, control_sequence, write_payload({{0x000C, 0x0800}}));
  check("CONTROL Ethernet reset releases itself", r.status == 0 && (domain_reset_bits() & 8) == 0);
  check("CONTROL reads back with the reset released", read_register(host_b, 0x000C) == 0);

  // core alone, in the middle of a command frame
  tx_frames.clear();
  sent = 0;
  rx_byte_hook = [&] {
    if (++sent == 40) test_core_reset = true;
    if (sent == 42) test_core_reset = false;
  };
  phy_send(command_frame(host_b, command(0x03, session, sequence + 1, write_payload({{0x0044, 557}}))));
  wait_rx_idle();
  rx_byte_hook = nullptr;
  run_ns(5000);
  unsigned previous = session, reopened = 0;
  check("core reset in mid-frame: the next frame is executed", open_session(host_b, 0xD0D0D0D0, &reopened)
        && reopened == previous + 1);
  check("core reset in mid-frame: the cut command is not executed", read_register(host_b, 0x0044) == 5000);

  // core alone, with a frame starting as the reset ends
  write_register(host_b, 0x003C, 6200);
  payload_queue[0].push_back(make_payload(1, 5, 1048));
  run_ns(300);
  test_core_reset = true;
  run_ns(500);
  Bytes nonce;
  put32(nonce, 0xC0C0C0C0);
  phy_send(command_frame(host_a, command(0x01, 0, 0, nonce)));
  rx_byte_hook = [&] { test_core_reset = false; };
  run_until([] { return !test_core_reset; }, 1000);
  rx_byte_hook = nullptr;
  tx_frames.clear();
  run_until([] { for (auto& t : tx_frames) if (is_command_reply(t, host_a)) return true; return false; }, 60000);
  Reply open_reply;
  for (auto& t : tx_frames) if (is_command_reply(t, host_a)) open_reply = parse_reply(t);
  check("OPEN arriving as core reset ends opens the next session", open_reply.status == 0
        && open_reply.payload.size() == 7 && get16(open_reply.payload, 1) == reopened + 1);
  session = get16(open_reply.payload, 1);
  sequence = 0;
  check("core reset restores DATA_PORT", read_register(host_a, 0x003C) == 5001);
  r = transact(host_b, 0x02, reopened, 1, read_payload(0, 1));
  check("session of before the core reset is BAD_SESSION", r.status == 1);
  run_ns(40000);
  bool defaults = true;
  for (int i = 0; i < 128; i++) if (proj_delay_seen[i] != 0) defaults = false;
  for (int i = 0; i < 64; i++) if (merge_weight_seen[i] != (((i >> 3) == (i & 7)) ? 0x8000u : 0u)) defaults = false;
  check("core reset sends the table defaults through the write ports", defaults);
  run_until([] { return payload_queue[0].empty(); }, 100000);
  check("volume source drained after core reset", payload_queue[0].empty());
}

// Races against the real slot state machine of the beam path
static unsigned real_state(int s) { return (top->real_slot_state >> (4 * s)) & 0xF; }
static unsigned history_state(uint64_t cycle, int s) { return (real_history[cycle] >> (4 * s)) & 0xF; }

// Decision of the interface rules on the states of one cycle
static bool rule_accepts(uint64_t cycle, int s) {
  bool loading = false;
  for (int k = 0; k < 4; k++) loading |= history_state(cycle, k) == 5;
  unsigned state = history_state(cycle, s);
  return state == 2 || state == 4 || state == 5 || (state == 6 && !loading);
}

static bool real_start(uint32_t nonce) {
  test_core_reset = true;
  run_ns(200);
  reader_hold = false;
  test_core_reset = false;
  run_ns(2000);
  return open_session(host_b, nonce);
}

static bool real_commit(int s) {
  unsigned status = commit(host_b, s, 64, 0);
  run_until([s] { return real_state(s) != 1; }, 20000);
  return status == 0 && real_state(s) == 2;
}

static bool real_load() {
  return run_until([] { return top->spare_loaded && reader_command == 0; }, 400000);
}

static void real_swap() {
  event_cycle = core_cycles + 1;
  event_action = [] { swap_request = true; };
  run_ns(100);
}

struct RaceResult {
  bool ran = false;
  unsigned status = 0xFF;
  int64_t latency = 0, event_offset = 0;
  uint64_t valid = 0, decision = 0;
};

// Send a select and fire the event at an offset from it. A positive offset
// counts from the select itself, and any other from the end of the command
// frame at the PHY, with the latency of an earlier select added.
static RaceResult race_select(int s, int64_t offset, int64_t latency, const std::function<void()>& action) {
  RaceResult result;
  int decisions = real_decisions;
  tx_frames.clear();
  phy_send(command_frame(host_b, command(0x12, session, ++sequence, Bytes{uint8_t(s)})));
  run_until([] { return rx_queue.empty(); }, 10000);
  uint64_t frame_end = core_cycles;
  event_cycle = offset > 0 ? ~uint64_t(0) : core_cycles + uint64_t(latency + offset);
  event_after_select = offset > 0 ? int(offset) : 0;
  event_action = action;
  run_until([] { for (auto& f : tx_frames) if (is_command_reply(f, host_b)) return true; return false; }, 60000);
  for (auto& f : tx_frames) if (is_command_reply(f, host_b)) result.status = parse_reply(f).status;
  if (event_action) run_until([] { return !event_action; }, 20000);
  result.ran = result.status != 0xFF && real_decisions == decisions + 1 && !event_action;
  event_action = nullptr;
  event_after_select = 0;
  result.valid = real_valid_cycle;
  result.decision = real_done_cycle - 1;
  result.latency = int64_t(real_valid_cycle) - int64_t(frame_end);
  result.event_offset = int64_t(event_cycle) - int64_t(real_valid_cycle);
  return result;
}

// Outcome tallies of one race
struct RaceTally {
  bool setup = true, agree = true, follows_rule = true;
  int refused = 0, accepted = 0, window = 0;
  std::string detail;

  void take(const RaceResult& r, int s, const char* event) {
    bool is_refused = r.status == 5;
    if (!r.ran || (r.status != 0 && r.status != 5) || is_refused != real_refused) {
      agree = false;
      detail = "status " + std::to_string(r.status) + " with the event at " + std::to_string(r.event_offset);
    }
    if (r.ran && rule_accepts(r.decision, s) == is_refused) follows_rule = false;
    (is_refused ? refused : accepted)++;

    // The old check read the slot states three cycles before the select
    if (is_refused && r.valid >= 3 && rule_accepts(r.valid - 3, s)) window++;
    std::printf("   %s %lld cycles after the select: status %u, decided %llu cycles after it\n", event,
                (long long)r.event_offset, r.status, (unsigned long long)(r.decision - r.valid));
  }

  void report(const std::string& name) {
    check(name + ": every race set up", setup, detail);
    check(name + ": reply is the decision of the beam path", agree, detail);
    check(name + ": decision follows the interface rules", follows_rule);
    check(name + ": refused and accepted, and refused inside the window of the old check",
          refused > 0 && accepted > 0 && window > 0,
          std::to_string(refused) + " refused, " + std::to_string(accepted) + " accepted, "
          + std::to_string(window) + " in the window");
  }
};

static void test_select_races_real() {
  std::printf("-- SLOT_SELECT races against the slot state machine of the beam path\n");
  top->real_slots = 1;
  uint32_t nonce = 0x51000000;
  real_latency_max = 0;

  // Select the active slot 0 while the pending slot 1 starts loading. The
  // reader is held busy until the event, which lets the load start.
  RaceTally active;
  for (int offset = -5; offset <= 3; offset++) {
    bool ok = real_start(nonce++) && real_commit(0) && real_commit(1) && select_slot(host_b, 0) == 0 && real_load();
    reader_hold = true;
    real_swap();
    RaceResult probe = race_select(1, 0, 0, [] {});
    ok = ok && real_state(0) == 6 && probe.status == 0 && real_state(1) == 4;
    if (!ok) {
      active.setup = false;
      active.detail = "setup at offset " + std::to_string(offset);
      break;
    }
    RaceResult r = race_select(0, offset, probe.latency, [] { reader_hold = false; });
    active.take(r, 0, "active slot, load released");
  }
  active.report("select of the active slot as the pending slot starts loading");

  // Select the loading slot 1, with slot 2 pending, while the boundary
  // makes slot 1 active and the load of slot 2 follows
  RaceTally loading;
  for (int offset = -5; offset <= 4; offset++) {
    bool ok = real_start(nonce++) && real_commit(1) && real_commit(2) && select_slot(host_b, 1) == 0 && real_load();
    RaceResult probe = race_select(2, 0, 0, [] {});
    ok = ok && real_state(1) == 5 && probe.status == 0 && real_state(2) == 4;
    if (!ok) {
      loading.setup = false;
      loading.detail = "setup at offset " + std::to_string(offset);
      break;
    }
    RaceResult r = race_select(1, offset, probe.latency, [] { swap_request = true; });
    loading.take(r, 1, "loading slot, boundary");
  }
  loading.report("select of the loading slot as it becomes active");

  check("beam path decides every select within six cycles", real_latency_max <= 6,
        std::to_string(real_latency_max) + " cycles");
  top->real_slots = 0;
  test_core_reset = true;
  run_ns(200);
  test_core_reset = false;
  run_ns(2000);
}

// Receive delay cells and the trial registers
static const unsigned RX_DELAY = 0x0048, RX_DELAY_TRIAL = 0x004C, RX_DELAY_CONFIRM = 0x0050;
static const unsigned TRIAL_GOOD = 0x0054, TRIAL_BAD = 0x0058;
static const uint64_t CORE_CYCLES_PER_MS = 2000;

// Follow the cell controls on every eth_rx edge
struct DelayMonitor {
  int move_high = 0, direction_age = 100, since_move_fall = 100, loadn_age = 100;
  bool last_move = false, last_direction = false;
  int moves = 0, pulse_errors = 0, direction_errors = 0, loadn_errors = 0, tap_errors = 0, split_errors = 0;
  unsigned last_tap = 39;
  std::vector<unsigned> taps;
  bool last_running = false;
  uint64_t running_rise = 0, running_fall = 0, rise_ps = 0, settled_ps = 0;

  unsigned tap(int cell) const { return unsigned((top->rx_delay_taps >> (7 * cell)) & 0x7F); }

  void edge() {
    bool move = top->rx_delay_move, direction = top->rx_delay_direction;
    direction_age = direction == last_direction ? direction_age + 1 : 0;
    loadn_age = top->rx_delay_loadn ? loadn_age + 1 : 0;
    if (direction != last_direction && since_move_fall < 2) direction_errors++;
    if (move && !last_move && (direction_age < 2 || loadn_age < 3)) direction_errors++;
    if (move && !last_move && direction != last_direction) direction_errors++;
    if (move) move_high++;
    if (!move && last_move) {
      moves++;
      if (move_high != 2) pulse_errors++;
      move_high = 0;
      since_move_fall = 0;
    } else {
      since_move_fall++;
    }
    for (int cell = 1; cell < 5; cell++) if (tap(cell) != tap(0)) split_errors++;
    unsigned now = tap(0);
    if (now != last_tap) {
      if (top->rx_delay_loadn && now != last_tap + 1 && now + 1 != last_tap) tap_errors++;
      taps.push_back(now);
      last_tap = now;
    }
    if (top->rx_trial_running && !last_running) {
      running_rise = core_cycles;
      rise_ps = now_ps;
      settled_ps = 0;
    }
    uint32_t word = top->rootp->host_tb_top__DOT__rx_delay_word;
    unsigned trial = top->rootp->host_tb_top__DOT__rx_trial_word;
    if (top->rx_trial_running && settled_ps == 0 && (word >> 17 & 1) && (word >> 8 & 0x7F) == trial) settled_ps = now_ps;
    if (!top->rx_trial_running && last_running) running_fall = core_cycles;
    last_running = top->rx_trial_running;
    last_move = move;
    last_direction = direction;
  }
};

static DelayMonitor delay_monitor;

static unsigned cells_tap() { return delay_monitor.tap(0); }

// Wait until the cells hold a word and the core sees them settled there
static bool settle_at(unsigned word, uint64_t timeout_ns = 40000) {
  return run_until([&] {
    return cells_tap() == word && top->rx_delay_count == word;
  }, timeout_ns) && (run_ns(500), true);
}

// Follow the trial counts and RX_DELAY on every core edge around an eth_rx reset
struct StaleStateMonitor {
  bool armed = false, last_reset = false, last_counting = false, last_running = false, started_in_reset = false;
  int rounds_in_reset = 0, counting_starts = 0, early_counts = 0, stale_settled = 0;
  unsigned counting_tap = 0;

  void edge() {
    auto* root = top->rootp;
    bool reset = top->eth_rx_reset, running = top->rx_trial_running;
    bool counting = root->host_tb_top__DOT__rx_trial__DOT__counting;
    uint32_t word = root->host_tb_top__DOT__rx_delay_word;
    unsigned cells = top->rx_delay_count_eth;
    if (running && !last_running) {
      started_in_reset = reset;
      rounds_in_reset += reset;
    }
    if (last_reset && !reset) armed = true;
    if (counting && !last_counting) {
      counting_starts++;
      counting_tap = cells;
      if (reset || cells != root->host_tb_top__DOT__rx_trial_word) early_counts++;
    }
    if (armed && (word >> 17 & 1) && (word >> 8 & 0x7F) != cells) stale_settled++;
    last_reset = reset;
    last_counting = counting;
    last_running = running;
  }
};

static uint32_t rx_delay_expected(unsigned working, unsigned cells, bool running, bool settled) {
  return working | cells << 8 | uint32_t(running) << 16 | uint32_t(settled) << 17;
}

static void test_receive_delay() {
  std::printf("-- receive delay cells and trials\n");
  delay_monitor = DelayMonitor();
  rx_edge_hook = [] { delay_monitor.edge(); };
  check("receive delay: session opens", open_session(host_a, 0x0DE1A700));
  check("receive delay: all five cells at the built-in word 39", cells_tap() == 39 && delay_monitor.split_errors == 0,
        "tap " + std::to_string(cells_tap()));

  // Defaults and refusals
  check("RX_DELAY reads its default 0x0002_2727", read_register(host_a, RX_DELAY) == 0x00022727,
        hex(read_register(host_a, RX_DELAY)));
  check("RX_DELAY_TRIAL, RX_DELAY_CONFIRM and the counts read zero",
        read_register(host_a, RX_DELAY_TRIAL) == 0 && read_register(host_a, RX_DELAY_CONFIRM) == 0
        && read_register(host_a, TRIAL_GOOD) == 0 && read_register(host_a, TRIAL_BAD) == 0);
  check("write of RX_DELAY is BAD_ADDRESS", write_register(host_a, RX_DELAY, 0x27) == 3);
  check("write of TRIAL_GOOD is BAD_ADDRESS", write_register(host_a, TRIAL_GOOD, 0) == 3);
  check("write of TRIAL_BAD is BAD_ADDRESS", write_register(host_a, TRIAL_BAD, 0) == 3);
  check("trial with a time-out of 0 is BAD_VALUE", write_register(host_a, RX_DELAY_TRIAL, 45) == 4);
  check("trial with bit 7 set is BAD_VALUE", write_register(host_a, RX_DELAY_TRIAL, 0x00140080) == 4);
  check("trial with bit 15 set is BAD_VALUE", write_register(host_a, RX_DELAY_TRIAL, 0x00148000) == 4);
  check("confirm with no trial running is BAD_VALUE", write_register(host_a, RX_DELAY_CONFIRM, 39) == 4);
  check("refused writes change nothing", read_register(host_a, RX_DELAY_TRIAL) == 0
        && read_register(host_a, RX_DELAY) == 0x00022727 && cells_tap() == 39 && delay_monitor.moves == 0);

  // A trial steps the cells up one tap at a time and counts from its word
  check("trial of word 45 for 20 ms is accepted", write_register(host_a, RX_DELAY_TRIAL, 0x00140000 | 45) == 0);
  check("cells step to the trial word", settle_at(45), "tap " + std::to_string(cells_tap()));
  bool upward = delay_monitor.taps.size() == 6;
  for (size_t i = 0; upward && i < delay_monitor.taps.size(); i++) upward = delay_monitor.taps[i] == 40 + i;
  check("steps run 40 to 45, one tap per MOVE pulse", upward && delay_monitor.moves == 6 && delay_monitor.tap_errors == 0,
        std::to_string(delay_monitor.moves) + " pulses");
  check("RX_DELAY shows 6 taps of steps within 1 us and 72 ns a tap", delay_monitor.settled_ps > delay_monitor.rise_ps
        && delay_monitor.settled_ps - delay_monitor.rise_ps <= 1000000 + 6 * 72000,
        std::to_string((delay_monitor.settled_ps - delay_monitor.rise_ps) / 1000) + " ns");
  check("RX_DELAY shows the trial running and the cells settled at 45",
        read_register(host_a, RX_DELAY) == rx_delay_expected(39, 45, true, true), hex(read_register(host_a, RX_DELAY)));
  check("second trial while one runs is BUSY", write_register(host_a, RX_DELAY_TRIAL, 0x00140000 | 50) == 6);
  check("RX_DELAY_TRIAL reads the accepted value", read_register(host_a, RX_DELAY_TRIAL) == (0x00140000u | 45));
  check("confirm of another word is BAD_VALUE", write_register(host_a, RX_DELAY_CONFIRM, 46) == 4);
  check("confirm with upper bits is BAD_VALUE", write_register(host_a, RX_DELAY_CONFIRM, 0x100 | 45) == 4);

  // Good and bad frames while the cells hold the word, and every command frame counts too
  uint32_t rx_bad_before = read_register(host_a, 0x00A4);
  uint32_t good_before = read_register(host_a, TRIAL_GOOD);
  for (int i = 0; i < 3; i++) phy_send(ethernet(0x0A0000000009ULL, host_a.mac, 0x0800, Bytes(60, 0x11)));
  for (int i = 0; i < 2; i++) phy_send(ethernet(0x0A0000000009ULL, host_a.mac, 0x0800, Bytes(60, 0x22), true));
  phy_send(ethernet(0x0A0000000009ULL, host_a.mac, 0x0800, Bytes(60, 0x22)), true);
  wait_rx_idle();
  run_ns(2000);
  uint32_t rx_bad = read_register(host_a, 0x00A4) - rx_bad_before;
  uint32_t bad = read_register(host_a, TRIAL_BAD);
  uint32_t good = read_register(host_a, TRIAL_GOOD);
  check("TRIAL_BAD counts the two bad frames and the frame with RX_ER, as COUNT_RX_BAD does", bad == 3 && rx_bad == 3,
        std::to_string(bad) + " in TRIAL_BAD, " + std::to_string(rx_bad) + " in COUNT_RX_BAD");
  check("TRIAL_GOOD counts the three good frames and the command frames", good == good_before + 3 + 3,
        std::to_string(good_before) + " then " + std::to_string(good));

  // The time-out returns the cells to the working word and keeps the counts
  bool ended = run_until([] { return !top->rx_trial_running; }, 400000);
  run_ns(100);
  uint64_t length = delay_monitor.running_fall - delay_monitor.running_rise;
  check("trial ends at its time-out of 20 ms", ended && length + 2 >= 20 * CORE_CYCLES_PER_MS
        && length <= 20 * CORE_CYCLES_PER_MS + 2, std::to_string(length) + " core cycles");
  check("cells step back to the working word 39", settle_at(39) && delay_monitor.moves == 12
        && delay_monitor.tap_errors == 0, "tap " + std::to_string(cells_tap()));
  check("RX_DELAY after the time-out", read_register(host_a, RX_DELAY) == 0x00022727, hex(read_register(host_a, RX_DELAY)));
  check("counts of the last trial stay readable", read_register(host_a, TRIAL_BAD) == 3
        && read_register(host_a, TRIAL_GOOD) == good);
  check("confirm after the time-out is refused", write_register(host_a, RX_DELAY_CONFIRM, 45) == 4
        && read_register(host_a, RX_DELAY) == 0x00022727 && cells_tap() == 39);

  // A frame that ends while the cells still step is not counted
  check("trial of word 100 for 5 ms is accepted", write_register(host_a, RX_DELAY_TRIAL, 0x00050000 | 100) == 0);
  phy_send(ethernet(0x0A0000000009ULL, host_a.mac, 0x0800, Bytes(60, 0x33)));
  wait_rx_idle();
  bool stepping = cells_tap() < 100;
  check("cells reach 100 after the frame", stepping && settle_at(100), "tap " + std::to_string(cells_tap()));
  check("RX_DELAY shows 61 taps of steps within 1 us and 72 ns a tap", delay_monitor.settled_ps > delay_monitor.rise_ps
        && delay_monitor.settled_ps - delay_monitor.rise_ps <= 1000000 + 61 * 72000,
        std::to_string((delay_monitor.settled_ps - delay_monitor.rise_ps) / 1000) + " ns");
  uint32_t early = read_register(host_a, TRIAL_GOOD);
  check("frame received before the cells hold the word is not counted", early == 1, std::to_string(early));
  run_until([] { return !top->rx_trial_running; }, 200000);
  check("cells return to 39 after the 5 ms trial", settle_at(39));

  // A confirmed trial keeps its word
  check("trial of word 33 is accepted", write_register(host_a, RX_DELAY_TRIAL, 0x00640000 | 33) == 0);
  check("cells step down to 33", settle_at(33) && delay_monitor.tap_errors == 0);
  check("counts cleared when the trial starts", read_register(host_a, TRIAL_BAD) == 0
        && read_register(host_a, TRIAL_GOOD) <= 2);
  check("confirm of the trial word is accepted", write_register(host_a, RX_DELAY_CONFIRM, 33) == 0);
  check("RX_DELAY shows working word 33 and no trial", read_register(host_a, RX_DELAY) == rx_delay_expected(33, 33, false, true),
        hex(read_register(host_a, RX_DELAY)));
  int moves = delay_monitor.moves;
  run_ns(5000);
  check("cells stay at the confirmed word", cells_tap() == 33 && delay_monitor.moves == moves);
  check("second confirm is refused", write_register(host_a, RX_DELAY_CONFIRM, 33) == 4);

  // An eth_rx reset returns the cells through LOADN, then they step back
  bool all_resets = true;
  std::string detail;
  uint32_t good_before_reset = 0;
  unsigned tap_at_frame_end = 0;
  for (int round = 0; round < 3; round++) {
    if (round == 2) write_register(host_a, RX_DELAY_TRIAL, 0x00640000 | 52);
    unsigned goal = round == 2 ? 52 : 33;
    if (round == 2) settle_at(52);
    if (round == 2) good_before_reset = read_register(host_a, TRIAL_GOOD);
    test_rx_reset = true;
    run_ns(100);
    uint32_t seen = top->rootp->host_tb_top__DOT__rx_delay_word;
    bool loaded = !top->rx_delay_loadn && cells_tap() == 39 && top->rx_delay_count_eth == 39
                  && seen == rx_delay_expected(33, 39, round == 2, false);
    run_ns(1000);
    test_rx_reset = false;
    if (round == 2) {
      phy_send(ethernet(0x0A0000000009ULL, host_a.mac, 0x0800, Bytes(60, 0x44)));
      wait_rx_idle();
      tap_at_frame_end = cells_tap();
    }
    bool back = settle_at(goal);
    all_resets = all_resets && loaded && back && delay_monitor.tap_errors == 0;
    if (!(loaded && back)) detail = "round " + std::to_string(round) + " tap " + std::to_string(cells_tap())
                                    + " RX_DELAY in the reset " + hex(seen);
  }
  check("three eth_rx resets, one in a trial: LOADN low, cells at 39, then back at their word", all_resets, detail);
  uint32_t good_after_reset = read_register(host_a, TRIAL_GOOD);
  check("RX_DELAY after the resets", read_register(host_a, RX_DELAY) == rx_delay_expected(33, 52, true, true),
        hex(read_register(host_a, RX_DELAY)));
  check("frame received while the cells step back after an eth_rx reset counts in TRIAL_GOOD",
        tap_at_frame_end > 39 && tap_at_frame_end < 52 && good_after_reset == good_before_reset + 2,
        "tap " + std::to_string(tap_at_frame_end) + ", " + std::to_string(good_before_reset) + " then "
        + std::to_string(good_after_reset));
  run_until([] { return !top->rx_trial_running; }, 2000000);
  check("the trial in the reset ends and the cells return to 33", settle_at(33)
        && read_register(host_a, RX_DELAY) == rx_delay_expected(33, 33, false, true));

  // A trial of the working word started inside an eth_rx reset, at eight phases of the two clocks
  check("trial of word 55 is accepted and confirmed", write_register(host_a, RX_DELAY_TRIAL, 0x00640000 | 55) == 0
        && settle_at(55) && write_register(host_a, RX_DELAY_CONFIRM, 55) == 0);
  StaleStateMonitor stale;
  core_edge_hook = [&] { stale.edge(); };
  int answered = 0;
  for (int round = 0; round < 8; round++) {
    run_ns(1000 + 37 * round);
    stale.armed = false;
    unsigned reset_sequence = ++sequence;
    Bytes pairs = write_payload({{0x000C, 0x0800}, {RX_DELAY_TRIAL, 0x00020000 | 55}});
    transact(host_a, 0x03, session, reset_sequence, pairs, 5000);
    run_until([] { return top->rx_trial_running && !top->eth_rx_reset; }, 100000);
    run_until([] { return !top->rx_trial_running; }, 200000);
    Reply r = transact(host_a, 0x03, session, reset_sequence, pairs);
    answered += r.status == 0;
    std::printf("     round %d: trial from %s, counting from tap %u, %d stale settled cycles so far\n", round,
                stale.started_in_reset ? "inside the reset" : "outside the reset", stale.counting_tap,
                stale.stale_settled);
  }
  core_edge_hook = nullptr;
  check("WRITE of the Ethernet reset and a trial of 55 answered OK on retransmission, 8 rounds", answered == 8,
        std::to_string(answered) + " answered");
  check("trial started while the eth_rx domain is in reset, 8 rounds", stale.rounds_in_reset == 8,
        std::to_string(stale.rounds_in_reset) + " rounds");
  check("trial counts start only once the cells hold 55 again after the eth_rx reset", stale.counting_starts == 8
        && stale.early_counts == 0, std::to_string(stale.early_counts) + " of " + std::to_string(stale.counting_starts)
        + " starts in the reset or with the cells elsewhere");
  check("RX_DELAY never reads settled at a word that the cells do not hold after the eth_rx reset",
        stale.stale_settled == 0, std::to_string(stale.stale_settled) + " core cycles");
  check("cells back at the working word 55", settle_at(55)
        && read_register(host_a, RX_DELAY) == rx_delay_expected(55, 55, false, true), hex(read_register(host_a, RX_DELAY)));

  // Confirms placed around the time-out cycle: one decided in that cycle still keeps the word
  uint64_t start_cycle = 0, expire_cycle = 0, request_cycle = 0;
  core_edge_hook = [&] {
    auto* root = top->rootp;
    if (root->host_tb_top__DOT__rx_trial_start) start_cycle = core_cycles;
    if (root->host_tb_top__DOT__rx_trial__DOT__expire) expire_cycle = core_cycles;
    if (root->host_tb_top__DOT__registers__DOT__rx_confirm_request) request_cycle = core_cycles;
  };
  uint64_t sent_cycle = core_cycles;
  write_register(host_a, RX_DELAY_CONFIRM, 55);
  uint64_t latency = request_cycle - sent_cycle;
  write_register(host_a, RX_DELAY_TRIAL, 0x00010000 | 56);
  run_until([] { return !top->rx_trial_running; }, 100000);
  uint64_t timeout_cycles = expire_cycle - start_cycle;
  std::printf("     confirm request %llu core cycles after its frame starts, time-out %llu cycles after the trial "
              "starts\n", (unsigned long long)latency, (unsigned long long)timeout_cycles);
  std::map<int, int> offsets;
  int race_errors = 0;
  std::string race_detail;
  int correction = 0;
  for (int round = 0; round < 24 && !(offsets.count(0) && offsets.count(1)); round++) {
    unsigned word = 56 + round;
    unsigned working = read_register(host_a, RX_DELAY) & 0x7F;
    write_register(host_a, RX_DELAY_TRIAL, 0x00010000 | word);
    int aim = round == 0 ? -5 : round == 1 ? 5 : offsets.count(0) ? 1 : 0;
    uint64_t due = start_cycle + timeout_cycles;
    uint64_t send_at = due + aim + correction - latency;
    run_until([&] { return core_cycles >= send_at; }, 100000);
    unsigned status = write_register(host_a, RX_DELAY_CONFIRM, word);
    int offset = int(int64_t(request_cycle) - int64_t(due));
    offsets[offset]++;
    correction += aim - offset;
    unsigned now_working = read_register(host_a, RX_DELAY) & 0x7F;
    run_until([] { return !top->rx_trial_running; }, 100000);
    bool right = offset <= 0 ? status == 0 && now_working == word
                             : status == 4 && now_working == working && expire_cycle == due;
    if (!right) {
      race_errors++;
      race_detail += " offset " + std::to_string(offset) + " status " + std::to_string(status) + " working "
                     + std::to_string(now_working) + " (was " + std::to_string(working) + ");";
    }
    std::printf("     confirm %d cycles after the time-out cycle: status %u, working word %u\n", offset, status,
                now_working);
  }
  core_edge_hook = nullptr;
  check("trial of 1 ms lasts 2,000 core cycles", timeout_cycles == CORE_CYCLES_PER_MS, std::to_string(timeout_cycles));
  check("confirm decided in the time-out cycle keeps the trial word, one cycle later is BAD_VALUE",
        race_errors == 0 && offsets.count(0) && offsets.count(1), race_detail);

  // A core reset returns the working word to 39
  test_core_reset = true;
  run_ns(200);
  test_core_reset = false;
  run_ns(5000);
  check("core reset steps the cells back to 39", settle_at(39));
  open_session(host_a, 0x0DE1A701);
  check("registers at their defaults after a core reset", read_register(host_a, RX_DELAY) == 0x00022727
        && read_register(host_a, RX_DELAY_TRIAL) == 0 && read_register(host_a, TRIAL_GOOD) == 0);

  // A long core reset while the cells step toward a trial word turns them back to 39
  check("trial of word 100 is accepted", write_register(host_a, RX_DELAY_TRIAL, 0x00640000 | 100) == 0);
  run_until([] { return cells_tap() >= 60; }, 40000);
  test_core_reset = true;
  run_ns(20);
  unsigned at_reset = cells_tap();
  unsigned highest = at_reset;
  int old_target_steps = 0;
  auto old_target = [&] {
    auto* root = top->rootp;
    old_target_steps += root->host_tb_top__DOT__host__DOT__delay_target_known
                        && root->host_tb_top__DOT__host__DOT__delay_target_eth == 100;
  };
  bool reached = run_until([&] {
    old_target();
    highest = std::max(highest, cells_tap());
    return cells_tap() == 39 && top->rx_delay_count_eth == 39 && !top->rx_delay_move;
  }, 20000);
  run_until([&] { old_target(); return false; }, 2000);
  bool stayed = cells_tap() == 39;
  check("long core reset in a trial: cells step from the trial word to 39 while the reset lasts", reached && stayed
        && highest <= at_reset + 1, "tap " + std::to_string(at_reset) + " at the reset, highest "
        + std::to_string(highest) + ", now " + std::to_string(cells_tap()));
  moves = delay_monitor.moves;
  test_core_reset = false;
  run_until([&] { old_target(); return false; }, 5000);
  check("eth_rx side never takes the trial word as known after the core reset asserts", old_target_steps == 0,
        std::to_string(old_target_steps) + " steps");
  check("cells stay at 39 after the core reset", settle_at(39) && delay_monitor.moves == moves,
        std::to_string(delay_monitor.moves - moves) + " moves");
  open_session(host_a, 0x0DE1A702);
  check("RX_DELAY reads its default after the core reset in a trial", read_register(host_a, RX_DELAY) == 0x00022727,
        hex(read_register(host_a, RX_DELAY)));
  check("MOVE pulses two cycles wide, DIRECTION held around each, five cells together",
        delay_monitor.pulse_errors == 0 && delay_monitor.direction_errors == 0 && delay_monitor.split_errors == 0,
        std::to_string(delay_monitor.pulse_errors) + " pulse, " + std::to_string(delay_monitor.direction_errors)
        + " direction, " + std::to_string(delay_monitor.split_errors) + " split");
  rx_edge_hook = nullptr;
}

// Core reset with a slot write burst half written on the sdram side. The
// reset empties both slot FIFOs while the slot writer keeps its burst, which
// must still end on its count, masked, and leave the port free for the next
// upload.
static int writer_state() { return top->rootp->host_tb_top__DOT__host__DOT__writer__DOT__state; }
static int writer_beats() { return top->rootp->host_tb_top__DOT__host__DOT__writer__DOT__beats; }

static void test_core_reset_in_slot_write() {
  std::printf("-- core reset in a slot write burst\n");
  test_core_reset = true;
  run_ns(200);
  test_core_reset = false;
  run_ns(5000);
  set_slots({0, 0, 0, 0});
  check("session opens before the slot write", open_session(host_b, 0x5107C0DE));

  Bytes first = table_bytes(1424, 11);
  Bytes p = {2, 0};
  put32(p, 0);
  p.insert(p.end(), first.begin(), first.end());
  int errors = sdram_protocol_errors;
  phy_send(command_frame(host_b, command(0x10, session, ++sequence, p)));
  bool caught = run_until([] { return writer_state() == 2 && writer_beats() > 8 && writer_beats() <= 128; }, 200000);
  std::printf("   core reset with the slot writer in state %d, %d beats left\n", writer_state(), writer_beats());
  check("core reset meets a slot write burst with beats left", caught);
  test_core_reset = true;
  run_ns(200);
  test_core_reset = false;
  wait_rx_idle();
  run_ns(20000);
  check("cut burst ends on its count and keeps the port rules", sdram_protocol_errors == errors
        && burst_beats_left == 0 && writer_state() == 0, std::to_string(sdram_protocol_errors - errors)
        + " errors, " + std::to_string(burst_beats_left) + " beats left, writer state "
        + std::to_string(writer_state()));

  set_slots({0, 0, 0, 0});
  check("session opens after the core reset", open_session(host_b, 0x5107C0DF));
  Bytes second = table_bytes(6000, 12);
  check("SLOT_WRITE after the core reset answers OK", upload(host_b, 2, 0, second));
  run_ns(20000);
  check("slot write after the core reset lands whole", sdram_holds(2, 0, second));
  check("client 5 bursts keep the port rules after the core reset", sdram_protocol_errors == errors
        && burst_beats_left == 0, std::to_string(sdram_protocol_errors - errors));
}

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  for (int i = 1; i < argc; i++) if (std::string(argv[i]) == "+negate") negate = true;
  top = new Vhost_tb_top;
  top->status_bits = 0xA5C3;
  top->slot_error = 0x0BAD;
  top->ping_number = 0x1234;
  top->volume_number = 0x56;
  apply_resets();
  drive_payloads();
  top->eval();

  test_reset_and_pins();
  test_golden("tests/cases/host_commands.txt");
  test_arp_and_ping();
  test_receive_errors();
  test_registers();
  test_lane_eye_and_identity();
  test_sessions();
  test_slots();
  test_select_races_model();
  test_unanswered_select();
  test_sessions_across_core_reset();
  test_datagrams();
  test_domain_resets();
  test_select_races_real();
  test_receive_delay();
  test_core_reset_in_slot_write();

  std::printf("-- register file table memory\n");
  check("no table word is read in a cycle that writes the table", table_writes_in_sweep > 0
        && table_read_write_cycles == 0, std::to_string(table_read_write_cycles) + " of "
        + std::to_string(table_writes_in_sweep) + " writes during a sweep");

  std::printf("%d passed, %d failed\n", passed, failed);
  top->final();
  delete top;
  return failed == 0 && passed > 0 ? 0 : 1;
}
