// RGMII PHY and host model
`timescale 1ps/1ps

module phy_model #(
  parameter real CLOCK_PPM = 40.0,
  parameter real RX_SKEW_PS = 2000.0,
  parameter real SETUP_PS = 1000.0,
  parameter real HOLD_PS = 800.0
) (
  output logic       rgmii_rxc,
  output logic       rgmii_rx_ctl,
  output logic [3:0] rgmii_rxd,
  input  logic       rgmii_txc,
  input  logic       rgmii_tx_ctl,
  input  logic [3:0] rgmii_txd
);
  import check_pkg::*;

  // Line clock of the PHY, forwarded to the image 2 ns after the data
  logic line_clk = 1'b0;
  real  clock_ppm = CLOCK_PPM;
  real  clock_period = 8000.0;

  initial begin
    realtime next = 0.0;
    if ($value$plusargs("phy_ppm=%f", clock_ppm)) ;
    clock_period = 8000.0 / (1.0 + clock_ppm * 1.0e-6);
    $display("     phy: receive clock at %0.1f ppm", clock_ppm);
    forever begin
      next = next + clock_period / 2.0;
      #(next - $realtime);
      line_clk = ~line_clk;
    end
  end

  transport_delay #(.DELAY_PS(RX_SKEW_PS)) clock_line (.a(line_clk), .z(rgmii_rxc));

  // Data delay behind the line clock, set by +phy_data_delay_ps or the
  // script command data_delay_ps. A data edge then sits RX_SKEW_PS less
  // the data delay before the next RXC edge, modulo the 4 ns half period,
  // so any phase can be set with a delay from 0 to 8 ns. A whole number of
  // half periods only moves the frame to the other IDDR output, which the
  // receiver accepts.
  logic       line_rx_ctl = 1'b0;
  logic [3:0] line_rxd = 4'h0;
  real        data_delay_ps = 0.0;
  realtime    data_due [$];
  logic [4:0] data_level [$];
  event       data_pushed;

  initial begin
    rgmii_rx_ctl = 1'b0;
    rgmii_rxd = 4'h0;
    if ($value$plusargs("phy_data_delay_ps=%f", data_delay_ps))
      $display("     phy: receive data %0.1f ps behind the line clock", data_delay_ps);
  end

  // Queue every data edge, never ahead of one already queued
  always @(line_rx_ctl or line_rxd) begin
    realtime at;
    at = $realtime + data_delay_ps;
    if (data_due.size() > 0 && at < data_due[data_due.size() - 1]) at = data_due[data_due.size() - 1];
    data_due.push_back(at);
    data_level.push_back({line_rx_ctl, line_rxd});
    -> data_pushed;
  end

  initial begin
    logic [4:0] level;
    forever begin
      if (data_due.size() == 0) @(data_pushed);
      while (data_due.size() > 0) begin
        if (data_due[0] > $realtime) #(data_due[0] - $realtime);
        level = data_level.pop_front();
        {rgmii_rx_ctl, rgmii_rxd} = level;
        void'(data_due.pop_front());
      end
    end
  end

  // Frames waiting to be sent, each without preamble and FCS
  typedef byte unsigned frame_t [];
  frame_t send_queue [$];
  bit     send_bad_fcs [$];
  bit     sending = 1'b0;
  longint frames_sent = 0;

  function automatic logic [31:0] crc32(input frame_t data, input integer length);
    logic [31:0] crc = 32'hFFFFFFFF;
    for (integer i = 0; i < length; i++) begin
      crc = crc ^ {24'h0, data[i]};
      for (integer b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    end
    return ~crc;
  endfunction

  // Serialize preamble, frame and FCS as nibbles on both edges
  initial begin
    frame_t frame, wire_bytes;
    logic [31:0] fcs;
    bit bad;
    line_rx_ctl = 1'b0;
    line_rxd = 4'h0;
    forever begin
      @(posedge line_clk);
      if (send_queue.size() > 0) begin
        frame = send_queue.pop_front();
        bad = send_bad_fcs.pop_front();
        sending = 1'b1;
        fcs = crc32(frame, frame.size());
        if (bad) fcs = ~fcs;
        wire_bytes = new[frame.size() + 12];
        for (integer i = 0; i < 7; i++) wire_bytes[i] = 8'h55;
        wire_bytes[7] = 8'hD5;
        for (integer i = 0; i < frame.size(); i++) wire_bytes[8 + i] = frame[i];
        for (integer i = 0; i < 4; i++) wire_bytes[8 + frame.size() + i] = fcs[8 * i +: 8];
        for (integer i = 0; i < wire_bytes.size(); i++) begin
          line_rx_ctl = 1'b1;
          line_rxd = wire_bytes[i][3:0];
          @(negedge line_clk);
          line_rxd = wire_bytes[i][7:4];
          @(posedge line_clk);
        end
        line_rx_ctl = 1'b0;
        line_rxd = 4'h0;
        repeat (12) @(posedge line_clk);
        frames_sent = frames_sent + 1;
        sending = 1'b0;
      end
    end
  end

  // Check setup and hold of the image's transmit pins
  realtime last_tx_change = -1.0e9;
  realtime last_txc_edge = -1.0e9;
  integer  tx_timing_errors = 0;
  bit      tx_active = 1'b0;

  always @(rgmii_txd or rgmii_tx_ctl) begin
    last_tx_change = $realtime;
    if (tx_active && $realtime - last_txc_edge < HOLD_PS) tx_timing_errors = tx_timing_errors + 1;
  end

  always @(rgmii_txc) begin
    if (tx_active && $realtime - last_tx_change < SETUP_PS) tx_timing_errors = tx_timing_errors + 1;
    last_txc_edge = $realtime;
  end

  // Collect received bytes and hand each frame to the decoder
  byte unsigned rx_bytes [$];
  logic [3:0]   low_nibble;
  logic         rx_enable = 1'b0;
  logic         rx_error_seen = 1'b0;
  integer       idle_cycles = 100;
  integer       ifg_errors = 0;
  integer       rx_errors = 0;

  always @(posedge rgmii_txc) begin
    low_nibble = rgmii_txd;
    if (rgmii_tx_ctl) begin
      if (!rx_enable && idle_cycles < 12) ifg_errors = ifg_errors + 1;
      rx_enable = 1'b1;
      tx_active = 1'b1;
      idle_cycles = 0;
    end else begin
      if (rx_enable) begin
        receive_frame();
        rx_bytes.delete();
      end
      rx_enable = 1'b0;
      if (idle_cycles < 1000) idle_cycles = idle_cycles + 1;
    end
  end

  always @(negedge rgmii_txc) begin
    if (rx_enable) begin
      rx_bytes.push_back({rgmii_txd, low_nibble});
      if (!rgmii_tx_ctl) rx_errors = rx_errors + 1;
    end
  end

  // Host state
  logic [47:0] host_mac = 48'h02_48_4F_53_54_01;
  logic [31:0] host_ip = 32'hC0A8_0101;
  logic [47:0] station_mac = 48'h02_53_4F_4E_41_52;
  logic [31:0] station_ip = 32'hC0A8_0132;
  logic [15:0] session = 16'h0000;
  logic [15:0] previous_session = 16'h0000;
  logic [15:0] opened_sessions [$];
  bit          open_answered = 1'b0;
  logic [15:0] data_port = 16'd5001;

  // Receive counters and logs
  integer frames_received = 0;
  integer preamble_errors = 0;
  integer fcs_errors = 0;
  integer length_errors = 0;
  integer ip_errors = 0;
  integer udp_errors = 0;
  integer arp_replies = 0;
  integer icmp_replies = 0;
  integer command_frames = 0;
  integer data_datagrams = 0;
  integer other_frames = 0;
  integer data_log = 0;
  integer reply_log = 0;

  // Replies that match an injected frame, counted as they arrive
  logic [7:0]  watch_opcode = 8'h00;
  logic [15:0] watch_sequence = 16'h0;
  integer      watch_hits = 0;

  // Last reply, for the script
  bit          reply_ready = 1'b0;
  logic [7:0]  reply_opcode;
  logic [15:0] reply_session;
  logic [15:0] reply_sequence;
  byte unsigned reply_payload [$];

  initial begin
    string path;
    if ($value$plusargs("data_log=%s", path)) data_log = $fopen(path, "wb");
    if ($value$plusargs("reply_log=%s", path)) reply_log = $fopen(path, "w");
  end

  function automatic logic [15:0] word16(input integer at);
    return {rx_bytes[at], rx_bytes[at + 1]};
  endfunction

  function automatic logic [15:0] ones_sum(input integer first, input integer count,
                                           input logic [31:0] start);
    logic [31:0] sum = start;
    for (integer i = 0; i < count; i += 2) begin
      sum = sum + {rx_bytes[first + i], i + 1 < count ? rx_bytes[first + i + 1] : 8'h00};
      sum = (sum & 32'hFFFF) + (sum >> 16);
    end
    return sum[15:0];
  endfunction

  task automatic receive_frame();
    integer length, ip_length, udp_length, payload_at;
    logic [31:0] fcs;
    frame_t body;
    frames_received = frames_received + 1;

    // Preamble, FCS and length
    if (rx_bytes.size() < 8) begin
      preamble_errors = preamble_errors + 1;
      return;
    end
    for (integer i = 0; i < 7; i++) if (rx_bytes[i] != 8'h55) begin
      preamble_errors = preamble_errors + 1;
      return;
    end
    if (rx_bytes[7] != 8'hD5) begin
      preamble_errors = preamble_errors + 1;
      return;
    end
    for (integer i = 0; i < 8; i++) void'(rx_bytes.pop_front());
    length = rx_bytes.size() - 4;
    if (length < 60 || length > 1514) begin
      length_errors = length_errors + 1;
      return;
    end
    body = new[length];
    for (integer i = 0; i < length; i++) body[i] = rx_bytes[i];
    fcs = crc32(body, length);
    if (fcs != {rx_bytes[length + 3], rx_bytes[length + 2], rx_bytes[length + 1], rx_bytes[length]}) begin
      fcs_errors = fcs_errors + 1;
      return;
    end

    // ARP reply
    if (word16(12) == 16'h0806) begin
      if (word16(20) == 16'd2) begin
        arp_replies = arp_replies + 1;
        if ({rx_bytes[22], rx_bytes[23], rx_bytes[24], rx_bytes[25], rx_bytes[26], rx_bytes[27]} != station_mac ||
            {rx_bytes[28], rx_bytes[29], rx_bytes[30], rx_bytes[31]} != station_ip)
          other_frames = other_frames + 1;
      end else begin
        other_frames = other_frames + 1;
      end
      return;
    end
    if (word16(12) != 16'h0800) begin
      other_frames = other_frames + 1;
      return;
    end

    // IPv4 header
    ip_length = word16(16);
    if (rx_bytes[14] != 8'h45 || ones_sum(14, 20, 0) != 16'hFFFF || ip_length < 20 ||
        14 + ip_length > length) begin
      ip_errors = ip_errors + 1;
      return;
    end
    if (rx_bytes[23] == 8'd1) begin
      if (rx_bytes[34] == 8'd0 && ones_sum(34, ip_length - 20, 0) == 16'hFFFF) icmp_replies = icmp_replies + 1;
      else ip_errors = ip_errors + 1;
      return;
    end
    if (rx_bytes[23] != 8'd17) begin
      other_frames = other_frames + 1;
      return;
    end

    // UDP header and checksum over the pseudo header
    udp_length = word16(38);
    if (udp_length < 8 || udp_length > ip_length - 20) begin
      udp_errors = udp_errors + 1;
      return;
    end
    if (word16(40) != 16'h0000) begin
      logic [31:0] pseudo;
      pseudo = {16'h0, word16(26)} + word16(28) + word16(30) + word16(32) + 32'd17 + udp_length;
      pseudo = (pseudo & 32'hFFFF) + (pseudo >> 16);
      if (ones_sum(34, udp_length, pseudo) != 16'hFFFF) begin
        udp_errors = udp_errors + 1;
        return;
      end
    end
    payload_at = 42;

    // Command replies, data datagrams and looped-back commands. Data
    // datagrams also leave from port 5000, so the destination tells them apart.
    if (word16(34) == 16'd5000 && word16(36) != data_port && udp_length >= 21) begin
      reply_opcode = rx_bytes[payload_at + 3];
      reply_session = word16(payload_at + 4);
      reply_sequence = word16(payload_at + 6);
      reply_payload.delete();
      for (integer i = 12; i < udp_length - 8; i++) reply_payload.push_back(rx_bytes[payload_at + i]);
      reply_ready = 1'b1;
      if (reply_opcode == watch_opcode && reply_sequence == watch_sequence) watch_hits = watch_hits + 1;
      if (reply_log != 0) begin
        $fwrite(reply_log, "reply %02x session %0d sequence %0d status %0d", reply_opcode,
                reply_session, reply_sequence, reply_payload.size() > 0 ? reply_payload[0] : -1);
        $fwrite(reply_log, "\n");
        $fflush(reply_log);
      end
    end else if (word16(36) == data_port) begin
      data_datagrams = data_datagrams + 1;
      if (data_log != 0) begin
        integer count = udp_length - 8;
        $fwrite(data_log, "%c%c%c%c", count[7:0], count[15:8], count[23:16], count[31:24]);
        for (integer i = 0; i < count; i++) $fwrite(data_log, "%c", rx_bytes[payload_at + i]);
      end
    end else if (word16(36) == 16'd5000) begin
      command_frames = command_frames + 1;
    end else begin
      other_frames = other_frames + 1;
    end
  endtask

  // Queue one frame from its hex text
  task automatic queue_hex(input string text, input bit bad_fcs, input bit patch_session,
                           input logic [15:0] patch_sequence = 16'h0);
    frame_t frame;
    integer value;
    frame = new[text.len() / 2];
    for (integer i = 0; i < frame.size(); i++) begin
      void'($sscanf(text.substr(2 * i, 2 * i + 1), "%h", value));
      frame[i] = value[7:0];
    end
    if (patch_session && frame.size() > 49) begin
      frame[46] = session[15:8];
      frame[47] = session[7:0];
      frame[48] = patch_sequence[15:8];
      frame[49] = patch_sequence[7:0];
    end
    send_queue.push_back(frame);
    send_bad_fcs.push_back(bad_fcs);
  endtask

  // Image state copied in by the testbench
  logic   dut_rx_reset = 1'b0;
  integer pings_seen = 0;

  // Host script. Commands are numbered here, one more than the last
  // executed one, so that the script can poll without counting.
  logic [15:0] sequence_counter = 16'h0;
  integer script_errors = 0;
  integer crc_burst_requests = 0;
  integer tcxo_stop_requests = 0;
  integer osc_stop_requests = 0;
  integer osc_stop_length_us = 0;
  integer link_drop_requests = 0;
  integer link_drop_length_us = 0;
  integer link_drop_offset_ps = 0;
  string  link_drop_delays = "";
  logic   link_drop_retime = 1'b0;
  integer commands_done = 0;
  integer retransmits = 0;
  integer timeouts = 0;
  string  script_mark = "";
  bit     script_done = 1'b0;

  task automatic run_script(input string path);
    integer file, got, timeout_us, retries, expected_status, index;
    string  line, keyword, text, name;
    longint value;
    logic [7:0] opcode;
    logic [15:0] sequence_number;
    bit answered;
    realtime deadline;
    file = $fopen(path, "r");
    if (file == 0) begin
      check(1'b0, "phy_script_open", path);
      script_errors = script_errors + 1;
      script_done = 1'b1;
      return;
    end
    while (!$feof(file)) begin
      line = "";
      got = $fgets(line, file);
      if (got <= 1 || line.substr(0, 0) == "#") continue;
      got = $sscanf(line, "%s", keyword);
      if (keyword == "wait_us") begin
        void'($sscanf(line, "%s %d", keyword, timeout_us));
        #(1.0e6 * timeout_us);
      end else if (keyword == "wait_until_us") begin
        void'($sscanf(line, "%s %d", keyword, timeout_us));
        if ($realtime < 1.0e6 * timeout_us) #(1.0e6 * timeout_us - $realtime);
      end else if (keyword == "mark") begin
        void'($sscanf(line, "%s %s", keyword, name));
        script_mark = name;
        note($sformatf("script reached %s at %0.1f us", name, $realtime / 1.0e6));
      end else if (keyword == "crc_burst") begin
        crc_burst_requests = crc_burst_requests + 1;
      end else if (keyword == "tcxo_stop") begin
        tcxo_stop_requests = tcxo_stop_requests + 1;
      end else if (keyword == "link_drop") begin
        // Drop the board's link without waiting for it to return. With
        // an offset and lane delays the board also retimes the clock and
        // the lanes while it is down.
        got = $sscanf(line, "%s %d", keyword, link_drop_length_us);
        if (got != 2) begin
          script_errors = script_errors + 1;
          check(1'b0, "phy_script_line", line);
        end else begin
          link_drop_retime = $sscanf(line, "%s %d %d %s", keyword, link_drop_length_us, link_drop_offset_ps,
                                     link_drop_delays) == 4;
          link_drop_requests = link_drop_requests + 1;
        end
      end else if (keyword == "expect_icmp") begin
        void'($sscanf(line, "%s %d", keyword, timeout_us));
        value = icmp_replies;
        deadline = $realtime + 1.0e6 * timeout_us;
        while (icmp_replies == value && $realtime < deadline) #(100000);
        if (icmp_replies == value) script_errors = script_errors + 1;
        check(icmp_replies > value, "phy_icmp_echo_reply", $sformatf("%0d replies", icmp_replies));
      end else if (keyword == "inject") begin
        // Send a command frame as given, without retransmission, and count
        // the replies that carry its opcode and sequence number. The
        // sequence is the last one sent plus an offset, and the session is
        // the open one (0), the one before it (1), left as written (2) or
        // the one that the OPEN before the last opened (3).
        integer bad_fcs, offset, session_mode, wait_us, wanted_replies;
        logic [15:0] saved_session;
        void'($sscanf(line, "%s %d %d %d %d %d %s", keyword, bad_fcs, offset, session_mode, wait_us,
                      wanted_replies, text));
        void'($sscanf(text.substr(90, 91), "%h", value));
        opcode = value[7:0];
        sequence_number = sequence_counter + 16'(offset);
        if (session_mode == 2) begin
          void'($sscanf(text.substr(96, 99), "%h", value));
          sequence_number = value[15:0];
        end
        watch_opcode = opcode | 8'h80;
        watch_sequence = sequence_number;
        watch_hits = 0;
        saved_session = session;
        if (session_mode == 1) session = previous_session;
        if (session_mode == 3) begin
          if (opened_sessions.size() < 2) begin
            script_errors = script_errors + 1;
            check(1'b0, $sformatf("phy_inject_%0d_session_known", commands_done + 1),
                  $sformatf("%0d sessions opened", opened_sessions.size()));
          end
          session = opened_sessions.size() < 2 ? 16'h0 : opened_sessions[opened_sessions.size() - 2];
        end
        queue_hex(text, bad_fcs != 0, session_mode != 2, sequence_number);
        session = saved_session;
        wait (send_queue.size() == 0 && !sending);
        #(1.0e6 * wait_us);
        commands_done = commands_done + 1;
        if (watch_hits != wanted_replies) script_errors = script_errors + 1;
        check(watch_hits == wanted_replies, $sformatf("phy_inject_%0d_replies", commands_done),
              $sformatf("opcode %02x sequence %0d, %0d replies, expected %0d", opcode, sequence_number,
                        watch_hits, wanted_replies));
        watch_opcode = 8'h00;
      end else if (keyword == "expect_status") begin
        integer wanted;
        void'($sscanf(line, "%s %d", keyword, wanted));
        if (reply_payload.size() == 0 || reply_payload[0] != wanted) script_errors = script_errors + 1;
        check(reply_payload.size() > 0 && reply_payload[0] == wanted, $sformatf("phy_reply_status_%0d", commands_done),
              $sformatf("status %0d, expected %0d", reply_payload.size() > 0 ? reply_payload[0] : -1, wanted));
      end else if (keyword == "expect_bytes") begin
        integer offset, byte_value;
        bit same;
        void'($sscanf(line, "%s %d %s", keyword, offset, text));
        same = reply_payload.size() >= offset + text.len() / 2;
        for (integer i = 0; same && i < text.len() / 2; i++) begin
          void'($sscanf(text.substr(2 * i, 2 * i + 1), "%h", byte_value));
          if (reply_payload[offset + i] != byte_value[7:0]) same = 1'b0;
        end
        if (!same) script_errors = script_errors + 1;
        check(same, $sformatf("phy_reply_bytes_%0d", commands_done),
              $sformatf("bytes %0d up of the reply, expected %s", offset, text));
      end else if (keyword == "wait_mark_clear") begin
        wait (script_mark == "");
      end else if (keyword == "data_delay_ps") begin
        // Move the data edge between frames only, so that no edge of a
        // frame overtakes another
        integer delay;
        void'($sscanf(line, "%s %d", keyword, delay));
        wait (send_queue.size() == 0 && !sending);
        #(data_delay_ps + 100.0);
        data_delay_ps = delay;
        note($sformatf("receive data %0d ps behind the line clock at %0.1f us", delay, $realtime / 1.0e6));
      end else if (keyword == "send" || keyword == "send_bad_fcs") begin
        void'($sscanf(line, "%s %s", keyword, text));
        queue_hex(text, keyword == "send_bad_fcs", 1'b0);
        wait (send_queue.size() == 0 && !sending);
      end else if (keyword == "expect_arp") begin
        void'($sscanf(line, "%s %d", keyword, timeout_us));
        value = arp_replies;
        deadline = $realtime + 1.0e6 * timeout_us;
        while (arp_replies == value && $realtime < deadline) #(100000);
        if (arp_replies == value) script_errors = script_errors + 1;
        check(arp_replies > value, "phy_arp_reply");
      end else if (keyword == "command") begin
        void'($sscanf(line, "%s %d %d %d %s", keyword, timeout_us, retries, expected_status, text));
        opcode = 8'h00;
        void'($sscanf(text.substr(90, 91), "%h", value));
        opcode = value[7:0];
        if (opcode == 8'h01) sequence_counter = 16'h0;
        else sequence_counter = sequence_counter + 16'd1;
        sequence_number = sequence_counter;
        answered = 1'b0;
        for (integer attempt = 0; attempt <= retries && !answered; attempt++) begin
          if (attempt > 0) retransmits = retransmits + 1;
          reply_ready = 1'b0;
          queue_hex(text, 1'b0, opcode != 8'h01, sequence_number);
          deadline = $realtime + 1.0e6 * timeout_us;
          while (!answered && $realtime < deadline) begin
            #(100000);
            if (reply_ready) begin
              if (reply_opcode == (opcode | 8'h80) && reply_sequence == sequence_number &&
                  (opcode == 8'h01 || reply_session == session))
                answered = 1'b1;
              reply_ready = 1'b0;
            end
          end
        end
        commands_done = commands_done + 1;
        open_answered = answered && opcode == 8'h01 && reply_payload.size() >= 3 && reply_payload[0] == 8'h00;
        if (open_answered) opened_sessions.push_back({reply_payload[1], reply_payload[2]});
        if (!answered) begin
          timeouts = timeouts + 1;
          if (expected_status >= 0) script_errors = script_errors + 1;
          check(expected_status < 0, $sformatf("phy_command_%0d_answered", commands_done),
                $sformatf("opcode %02x sequence %0d", opcode, sequence_number));
        end else begin
          if (opcode == 8'h01 && reply_payload.size() >= 3 && {reply_payload[1], reply_payload[2]} != session) begin
            previous_session = session;
            session = {reply_payload[1], reply_payload[2]};
          end
          // Status 255 takes any status, for writes whose refusal is the point
          if (expected_status == 255) expected_status = reply_payload[0];
          if (reply_payload[0] != expected_status) script_errors = script_errors + 1;
          check(reply_payload[0] == expected_status, $sformatf("phy_command_%0d_status", commands_done),
                $sformatf("opcode %02x sequence %0d status %0d", opcode, sequence_number, reply_payload[0]));
        end
      end else if (keyword == "post" || keyword == "post_again") begin
        // Send a command without waiting; post_again reuses the next number
        void'($sscanf(line, "%s %s", keyword, text));
        if (keyword == "post") sequence_counter = sequence_counter + 16'd1;
        queue_hex(text, 1'b0, 1'b1, keyword == "post" ? sequence_counter : sequence_counter + 16'd1);
        wait (send_queue.size() == 0 && !sending);
      end else if (keyword == "wait_reset") begin
        integer level;
        void'($sscanf(line, "%s %d %d", keyword, level, timeout_us));
        deadline = $realtime + 1.0e6 * timeout_us;
        while (dut_rx_reset !== 1'(level) && $realtime < deadline) @(negedge line_clk);
        if (dut_rx_reset !== 1'(level)) script_errors = script_errors + 1;
        check(dut_rx_reset === 1'(level), $sformatf("phy_eth_reset_%0d_seen", level),
              $sformatf("at %0.3f us", $realtime / 1.0e6));
      end else if (keyword == "wait_pings") begin
        integer count;
        void'($sscanf(line, "%s %d %d", keyword, count, timeout_us));
        deadline = $realtime + 1.0e6 * timeout_us;
        while (pings_seen < count && $realtime < deadline) #(1.0e6);
        if (pings_seen < count) script_errors = script_errors + 1;
        check(pings_seen >= count, $sformatf("phy_waited_for_%0d_pings", count),
              $sformatf("%0d at %0.1f us", pings_seen, $realtime / 1.0e6));
      end else if (keyword == "poll") begin
        // Read one register until a field holds a value
        integer interval_us, shift, field_mask, wanted, stop, polls;
        logic [31:0] seen;
        void'($sscanf(line, "%s %d %d %d %d %d %d %d %s", keyword, timeout_us, interval_us, index,
                      shift, field_mask, wanted, stop, text));
        deadline = $realtime + 1.0e6 * timeout_us;
        polls = 0;
        seen = 32'h0;
        answered = 1'b0;
        while (!(answered && (((seen >> shift) & field_mask) == wanted ||
                              ((seen >> shift) & field_mask) == stop)) && $realtime < deadline) begin
          if (polls > 0) #(1.0e6 * interval_us);
          polls = polls + 1;
          sequence_counter = sequence_counter + 16'd1;
          reply_ready = 1'b0;
          queue_hex(text, 1'b0, 1'b1, sequence_counter);
          answered = 1'b0;
          while (!answered && $realtime < deadline) begin
            #(100000);
            if (reply_ready && reply_sequence == sequence_counter && reply_opcode == 8'h82) answered = 1'b1;
            reply_ready = 1'b0;
          end
          if (answered && reply_payload.size() >= 5 + 4 * index)
            seen = {reply_payload[1 + 4 * index], reply_payload[2 + 4 * index],
                    reply_payload[3 + 4 * index], reply_payload[4 + 4 * index]};
        end
        commands_done = commands_done + 1;
        if (!answered || ((seen >> shift) & field_mask) != wanted) script_errors = script_errors + 1;
        check(answered && ((seen >> shift) & field_mask) == wanted, $sformatf("phy_poll_%0d", commands_done),
              $sformatf("bits %0d up of word %0d are %0d after %0d reads at %0.1f us, expected %0d",
                        shift, index, (seen >> shift) & field_mask, polls, $realtime / 1.0e6, wanted));
      end else if (keyword == "expect_new_session") begin
        // The session of the last command, an OPEN, must be nonzero and
        // differ from every session opened before it in this run
        logic [15:0] opened;
        bit fresh;
        fresh = open_answered;
        opened = fresh ? opened_sessions[opened_sessions.size() - 1] : 16'h0;
        if (opened == 16'h0) fresh = 1'b0;
        for (integer i = 0; fresh && i + 1 < opened_sessions.size(); i++)
          if (opened_sessions[i] == opened) fresh = 1'b0;
        if (!fresh) script_errors = script_errors + 1;
        check(fresh, $sformatf("phy_new_session_%0d", commands_done),
              open_answered ? $sformatf("session %0d, %0d opened before it", opened, opened_sessions.size() - 1)
                            : "the last command was no answered OPEN");
      end else if (keyword == "expect_length") begin
        integer wanted;
        bit same;
        same = $sscanf(line, "%s %d", keyword, wanted) == 2 && reply_payload.size() == wanted;
        if (!same) script_errors = script_errors + 1;
        check(same, $sformatf("phy_reply_length_%0d", commands_done),
              $sformatf("%0d payload bytes, expected %0d", reply_payload.size(), wanted));
      end else if (keyword == "osc_stop") begin
        if ($sscanf(line, "%s %d", keyword, osc_stop_length_us) == 2) begin
          osc_stop_requests = osc_stop_requests + 1;
        end else begin
          script_errors = script_errors + 1;
          check(1'b0, "phy_script_line", line);
        end
      end else if (keyword == "expect_word") begin
        logic [31:0] expected_word, seen;
        void'($sscanf(line, "%s %d %h", keyword, index, expected_word));
        seen = reply_payload.size() >= 1 + 4 * (index + 1) ?
               {reply_payload[1 + 4 * index], reply_payload[2 + 4 * index],
                reply_payload[3 + 4 * index], reply_payload[4 + 4 * index]} : 32'hDEADDEAD;
        if (seen != expected_word) script_errors = script_errors + 1;
        check(seen == expected_word, $sformatf("phy_reply_word_%0d", commands_done),
              $sformatf("word %0d is %08x, expected %08x", index, seen, expected_word));
      end else if (keyword == "show_word") begin
        logic [31:0] seen;
        void'($sscanf(line, "%s %d %s", keyword, index, name));
        seen = reply_payload.size() >= 1 + 4 * (index + 1) ?
               {reply_payload[1 + 4 * index], reply_payload[2 + 4 * index],
                reply_payload[3 + 4 * index], reply_payload[4 + 4 * index]} : 32'hDEADDEAD;
        note($sformatf("%s reads %0d (0x%h)", name, seen, seen));
      end else if (keyword == "expect_nonzero") begin
        logic [31:0] seen;
        void'($sscanf(line, "%s %d", keyword, index));
        seen = reply_payload.size() >= 1 + 4 * (index + 1) ?
               {reply_payload[1 + 4 * index], reply_payload[2 + 4 * index],
                reply_payload[3 + 4 * index], reply_payload[4 + 4 * index]} : 32'h0;
        if (seen == 0) script_errors = script_errors + 1;
        check(seen != 0, $sformatf("phy_reply_word_%0d_nonzero", commands_done),
              $sformatf("word %0d is %08x", index, seen));
      end else begin
        script_errors = script_errors + 1;
        check(1'b0, "phy_script_line", line);
      end
    end
    $fclose(file);
    script_done = 1'b1;
  endtask

  // Report the receive checks
  function automatic void report();
    check(preamble_errors == 0 && fcs_errors == 0 && length_errors == 0, "phy_rx_frames_intact",
          $sformatf("%0d frames, %0d preamble, %0d FCS, %0d length errors", frames_received,
                    preamble_errors, fcs_errors, length_errors));
    check(ip_errors == 0 && udp_errors == 0, "phy_rx_ip_udp_intact",
          $sformatf("%0d IP, %0d UDP errors", ip_errors, udp_errors));
    check(ifg_errors == 0 && rx_errors == 0, "phy_rx_gap_and_error",
          $sformatf("%0d short gaps, %0d error nibbles", ifg_errors, rx_errors));
    check(tx_timing_errors == 0, "phy_rx_pin_timing",
          $sformatf("%0d setup or hold violations", tx_timing_errors));
    check(script_errors == 0, "phy_script_complete",
          $sformatf("%0d commands, %0d retransmits, %0d timeouts", commands_done, retransmits, timeouts));
    if (data_log != 0) $fflush(data_log);
  endfunction

endmodule
