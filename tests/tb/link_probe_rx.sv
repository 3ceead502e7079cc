// Link receiver for harness checks
`timescale 1ps/1ps

module link_probe_rx (
  input logic       link_clk,
  input logic [7:0] link_data
);

  logic [7:0] loadn = '1;
  logic [7:0] move = '0;
  logic [7:0] delayed;
  logic [7:0] q0, q1;

  // Per-lane results
  integer chosen_tap [8];
  integer eye_width [8];
  integer bad_taps [8];
  bit     locked [8];
  integer frames_good [8];
  integer frames_bad [8];
  integer crc_errors [8];
  integer mismatches [8];
  integer marks [8];
  logic [3:0] last_ping [8];

  // Expected staves, read from the same file as the board
  logic [15:0] expected [][64];
  longint      expected_rows = 0;

  initial begin
    string  path;
    integer file, got;
    logic [7:0] bytes [128];
    expected = new[1];
    if ($value$plusargs("staves=%s", path)) begin
      file = $fopen(path, "rb");
      if (file != 0) begin
        expected = new[65536];
        while (expected_rows < 65536) begin
          got = $fread(bytes, file);
          if (got != 128) break;
          for (integer s = 0; s < 64; s++)
            expected[expected_rows][s] = {bytes[2 * s + 1], bytes[2 * s]};
          expected_rows = expected_rows + 1;
        end
        $fclose(file);
      end
    end
  end

  function automatic logic [7:0] crc8(input logic [133:0] body);
    logic [7:0] crc = 8'h00;
    for (integer i = 133; i >= 0; i--) begin
      logic feedback = crc[7] ^ body[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) crc = crc ^ 8'h07;
    end
    return crc;
  endfunction

  function automatic bit frame_ok(input logic [149:0] frame);
    return frame[149:142] == 8'hB8 && crc8(frame[141:8]) == frame[7:0];
  endfunction

  for (genvar lane = 0; lane < 8; lane++) begin : lanes
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
      .A(link_data[lane]), .LOADN(loadn[lane]), .MOVE(move[lane]), .DIRECTION(1'b0),
      .Z(delayed[lane]), .CFLAG()
    );

    IDDRX1F capture (.D(delayed[lane]), .SCLK(link_clk), .RST(1'b0), .Q0(q0[lane]), .Q1(q1[lane]));

    // Shift in two bits a cycle, the Q0 bit first
    logic [300:0] window = '0;
    longint       cycle = 0;

    always @(posedge link_clk) begin
      window <= {window[298:0], q0[lane], q1[lane]};
      cycle <= cycle + 1;
    end

    function automatic bit any_frame();
      return frame_ok(window[149:0]) || frame_ok(window[150:1]);
    endfunction

    task automatic step_delay();
      @(posedge link_clk) move[lane] <= 1'b1;
      @(posedge link_clk) move[lane] <= 1'b0;
    endtask

    // Sweep all taps, centre in the widest clean window, then follow frames
    initial begin
      bit     good [128];
      integer run, best_run, best_end, count, phase, offset;
      longint t;
      logic [149:0] frame;
      bit     started;

      locked[lane] = 1'b0;
      frames_good[lane] = 0;
      frames_bad[lane] = 0;
      crc_errors[lane] = 0;
      mismatches[lane] = 0;
      marks[lane] = 0;
      bad_taps[lane] = 0;
      wait (ready_to_train);
      for (integer tap = 0; tap < 128; tap++) begin
        repeat (150) @(posedge link_clk);
        count = 0;
        repeat (600) begin
          @(posedge link_clk);
          #1;
          if (any_frame()) count = count + 1;
        end
        good[tap] = count == 8;
        if (!good[tap]) bad_taps[lane] = bad_taps[lane] + 1;
        step_delay();
      end

      run = 0;
      best_run = 0;
      best_end = 0;
      for (integer tap = 0; tap < 128; tap++) begin
        run = good[tap] ? run + 1 : 0;
        if (run > best_run) begin
          best_run = run;
          best_end = tap;
        end
      end
      eye_width[lane] = best_run;
      chosen_tap[lane] = best_end - best_run / 2;
      @(posedge link_clk) loadn[lane] <= 1'b0;
      @(posedge link_clk) loadn[lane] <= 1'b1;
      repeat (chosen_tap[lane]) step_delay();
      repeat (150) @(posedge link_clk);

      // Find the frame phase
      phase = -1;
      offset = 0;
      while (phase < 0) begin
        @(posedge link_clk);
        #1;
        if (frame_ok(window[149:0])) begin
          phase = cycle % 75;
          offset = 0;
        end else if (frame_ok(window[150:1])) begin
          phase = cycle % 75;
          offset = 1;
        end
      end
      locked[lane] = 1'b1;

      // Check every frame against the staves from the first mark on
      started = 1'b0;
      t = 0;
      forever begin
        @(posedge link_clk);
        #1;
        if (cycle % 75 == phase) begin
          frame = offset ? window[150:1] : window[149:0];
          if (frame[149:142] != 8'hB8) begin
            frames_bad[lane] = frames_bad[lane] + 1;
          end else if (crc8(frame[141:8]) != frame[7:0]) begin
            crc_errors[lane] = crc_errors[lane] + 1;
          end else begin
            frames_good[lane] = frames_good[lane] + 1;
            if (frame[141]) begin
              marks[lane] = marks[lane] + 1;
              last_ping[lane] = frame[140:137];
              if (!started) begin
                started = 1'b1;
                t = 0;
              end
            end
            if (started && t < expected_rows) begin
              for (integer s = 0; s < 8; s++)
                if (frame[135 - 16 * s -: 16] != expected[t][8 * lane + s])
                  mismatches[lane] = mismatches[lane] + 1;
            end
          end
          if (started) t = t + 1;
        end
      end
    end
  end

  bit ready_to_train = 1'b0;

endmodule
