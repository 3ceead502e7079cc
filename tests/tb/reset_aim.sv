// Marks and CONTROL writes for aimed resets
`timescale 1ps/1ps

`ifndef BEAM_PATH
`define BEAM_PATH dut.beam
`endif

module reset_aim;
  import check_pkg::*;

  // Marks at the pins, E0 of each ping
  realtime mark_times [$];

  always @(tb_top.board.marks_seen) mark_times.push_back($realtime);

  // Ping starts of the beam path, each with the latest mark and its fan
  // buffer, which is also its header block
  integer ping_marks [$];
  integer ping_blocks [$];

  always @(posedge tb_top.`BEAM_PATH.core_clk) begin
    if (tb_top.`BEAM_PATH.beam_ping_start) begin
      ping_marks.push_back(mark_times.size() - 1);
      ping_blocks.push_back(8 * integer'(tb_top.`BEAM_PATH.beam_desc.sweep[0]) +
                            integer'(tb_top.`BEAM_PATH.beam_desc.sector));
    end
  end

  // E0 of a ping, from the mark that it started on, or counted on the
  // marks from ping 0 before it has started
  function automatic realtime ping_e0(input integer ping);
    integer index;
    if (ping_marks.size() == 0 || ping < 0) return -1.0;
    index = ping < ping_marks.size() ? ping_marks[ping] : ping_marks[0] + ping;
    return (index >= 0 && index < mark_times.size()) ? mark_times[index] : -1.0;
  endfunction

  // E0 of a ping that has started, from the mark that it started on
  function automatic realtime started_e0(input integer ping);
    if (ping < 0 || ping >= ping_marks.size() || ping_marks[ping] < 0) return -1.0;
    return mark_times[ping_marks[ping]];
  endfunction

  // CONTROL writes as the register file takes them
  realtime control_written_at = -1.0;

  always @(tb_top.dut.registers.state)
    if (tb_top.dut.registers.state.name() == "ACCESS" &&
        tb_top.dut.registers.write_target.name() == "TARGET_CONTROL")
      control_written_at = $realtime;

  // Send one frame of the host script once the PHY is idle
  task automatic send_when_idle(input string name, output realtime sent_at);
    wait (tb_top.phy.send_queue.size() == 0 && !tb_top.phy.sending);
    sent_at = $realtime;
    tb_top.resets.send_frame(name);
  endtask

  // Time the path of a CONTROL write from the send to the register file,
  // with a frame that keeps RUN and sets no reset; the path stays -1 when
  // the write never arrives
  task automatic calibrate(input string frame, input realtime give_up, output real path, output string detail);
    realtime sent_at;
    path = -1.0;
    detail = "not made";
    control_written_at = -1.0;
    send_when_idle(frame, sent_at);
    while (control_written_at < sent_at && $realtime < give_up) #(10000);
    if (control_written_at < sent_at) return;
    path = control_written_at - sent_at;
    detail = $sformatf("CONTROL write reaches the register file %0.3f us after it is sent", path / 1.0e6);
  endtask

endmodule
