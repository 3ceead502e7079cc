// Restart load against an sdram reset
`timescale 1ps/1ps

`ifndef BEAM_PATH
`define BEAM_PATH dut.beam
`endif

module restart_watch;
  import check_pkg::*;

  localparam logic [3:0] SLOT_PENDING = 4'd4;
  localparam logic [3:0] SLOT_LOADING = 4'd5;

  // Arm on the script mark, which the host sets just before its select
  bit      armed = 1'b0;
  integer  resets_seen = 0;
  integer  loading_slot = -1;
  bit      spare_loaded_at_reset = 1'b0;
  realtime reset_at = 0.0;
  realtime reset_end_at = 0.0;

  always @(tb_top.phy.script_mark) begin
    if (tb_top.phy.script_mark == "restart_load_cut") begin
      armed = 1'b1;
      note($sformatf("restart: watching for an sdram reset from %0.1f us", $realtime / 1.0e6));
      tb_top.phy.script_mark = "";
    end
  end

  function automatic logic [3:0] watched_state();
    return tb_top.`BEAM_PATH.slot_state[4 * loading_slot +: 4];
  endfunction

  // Find the loading slot and the spare bank's state when the reset starts
  always @(posedge tb_top.dut.sdram_reset) begin
    if (armed && resets_seen == 0) begin
      reset_at = $realtime;
      spare_loaded_at_reset = tb_top.`BEAM_PATH.spare_loaded;
      for (integer slot = 0; slot < 4; slot++)
        if (tb_top.`BEAM_PATH.slot_state[4 * slot +: 4] == SLOT_LOADING) loading_slot = slot;
      note($sformatf("restart: sdram reset at %0.1f us, slot %0d loading, spare bank %0s", reset_at / 1.0e6,
                     loading_slot, spare_loaded_at_reset ? "loaded" : "not loaded"));
    end
    if (armed) resets_seen = resets_seen + 1;
  end

  // Sample the slot in every core cycle of the reset
  integer reset_cycles = 0;
  integer loading_cycles = 0;

  always @(negedge tb_top.dut.core_clk) begin
    if (armed && resets_seen == 1 && loading_slot >= 0 && tb_top.dut.sdram_reset) begin
      reset_cycles = reset_cycles + 1;
      if (watched_state() == SLOT_LOADING) loading_cycles = loading_cycles + 1;
    end
  end

  // Follow the slot for 200 us after the reset through LOADING, PENDING
  // and LOADING again, and keep the first state that breaks that order
  localparam integer FOLLOW_CYCLES = 24000;
  realtime pending_at = -1.0;
  realtime loading_again_at = -1.0;
  integer  stray_state = -1;

  always @(negedge tb_top.dut.sdram_reset) begin
    if (armed && resets_seen == 1 && loading_slot >= 0) begin
      reset_end_at = $realtime;
      note($sformatf("restart: sdram reset ended at %0.1f us, slot %0d reads state %0d", $realtime / 1.0e6,
                     loading_slot, watched_state()));
      for (integer cycle = 0; cycle < FOLLOW_CYCLES && loading_again_at < 0.0 && stray_state < 0; cycle++) begin
        @(negedge tb_top.dut.core_clk);
        if (watched_state() == SLOT_PENDING && pending_at < 0.0)
          pending_at = $realtime;
        else if (watched_state() == SLOT_LOADING && pending_at >= 0.0)
          loading_again_at = $realtime;
        else if (watched_state() != SLOT_LOADING && watched_state() != SLOT_PENDING)
          stray_state = watched_state();
      end
      note($sformatf("restart: slot %0d pending from %0.1f us, loading again from %0.1f us", loading_slot,
                     pending_at / 1.0e6, loading_again_at / 1.0e6));
    end
  end

  // Leave the figures for the judge, one line with every field
  function automatic void report();
    if (!armed) return;
    check(resets_seen == 1 && loading_slot >= 0 && !spare_loaded_at_reset, "restart_load_cut_by_sdram_reset",
          $sformatf("%0d resets, slot %0d loading at the reset, spare bank %0s", resets_seen, loading_slot,
                    spare_loaded_at_reset ? "already loaded" : "not loaded"));
    $display("restart_watch slot %0d reset_cycles %0d loading_cycles %0d pending_ns %0.1f loading_again_ns %0.1f stray_state %0d",
             loading_slot, reset_cycles, loading_cycles,
             pending_at < 0.0 ? -1.0 : (pending_at - reset_end_at) / 1.0e3,
             loading_again_at < 0.0 ? -1.0 : (loading_again_at - reset_end_at) / 1.0e3, stray_state);
  endfunction

endmodule
