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

  // Follow the slot for 200 us after the reset: it must return to
  // PENDING and then load again
  localparam integer FOLLOW_CYCLES = 24000;
  realtime pending_at = -1.0;
  realtime loading_again_at = -1.0;

  always @(negedge tb_top.dut.sdram_reset) begin
    if (armed && resets_seen == 1 && loading_slot >= 0) begin
      reset_end_at = $realtime;
      note($sformatf("restart: sdram reset ended at %0.1f us, slot %0d reads state %0d", $realtime / 1.0e6,
                     loading_slot, tb_top.`BEAM_PATH.slot_state[4 * loading_slot +: 4]));
      for (integer cycle = 0; cycle < FOLLOW_CYCLES && loading_again_at < 0.0; cycle++) begin
        @(negedge tb_top.dut.core_clk);
        if (tb_top.`BEAM_PATH.slot_state[4 * loading_slot +: 4] == SLOT_PENDING && pending_at < 0.0)
          pending_at = $realtime;
        if (tb_top.`BEAM_PATH.slot_state[4 * loading_slot +: 4] == SLOT_LOADING && pending_at >= 0.0)
          loading_again_at = $realtime;
      end
      note($sformatf("restart: slot %0d pending from %0.1f us, loading again from %0.1f us", loading_slot,
                     pending_at / 1.0e6, loading_again_at / 1.0e6));
    end
  end

  function automatic void report();
    if (!armed) return;
    check(resets_seen == 1 && loading_slot >= 0 && !spare_loaded_at_reset, "restart_load_cut_by_sdram_reset",
          $sformatf("%0d resets, slot %0d loading at the reset, spare bank %0s", resets_seen, loading_slot,
                    spare_loaded_at_reset ? "already loaded" : "not loaded"));
    check(pending_at >= 0.0 && loading_again_at > pending_at, "restart_load_slot_pending_then_loaded_again",
          $sformatf("slot %0d pending %0.1f us and loading again %0.1f us after the reset ended", loading_slot,
                    pending_at < 0.0 ? -1.0 : (pending_at - reset_end_at) / 1.0e6,
                    loading_again_at < 0.0 ? -1.0 : (loading_again_at - reset_end_at) / 1.0e6));
  endfunction

endmodule
