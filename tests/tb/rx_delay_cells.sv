// RGMII receive delay cells
`timescale 1ps/1ps

module rx_delay_cells;
  import check_pkg::*;

  // Compare the five cells with the word of a script mark cells_<word>
  integer cell_checks = 0;

  function automatic integer cell_tap(input integer index);
    case (index)
      0: return tb_top.dut.host.receive_pins.data_delay[0].delay.tap;
      1: return tb_top.dut.host.receive_pins.data_delay[1].delay.tap;
      2: return tb_top.dut.host.receive_pins.data_delay[2].delay.tap;
      3: return tb_top.dut.host.receive_pins.data_delay[3].delay.tap;
      default: return tb_top.dut.host.receive_pins.ctl_delay.tap;
    endcase
  endfunction

  initial begin
    string  mark, taps;
    integer word;
    bit     same;
    forever begin
      #(20000);
      mark = tb_top.phy.script_mark;
      if (mark.len() > 6 && mark.substr(0, 5) == "cells_") begin
        word = mark.substr(6, mark.len() - 1).atoi();
        same = 1'b1;
        taps = "";
        for (integer index = 0; index < 5; index++) begin
          if (cell_tap(index) != word) same = 1'b0;
          taps = {taps, $sformatf(" %0d", cell_tap(index))};
        end
        cell_checks = cell_checks + 1;
        check(same, $sformatf("rx_delay_cells_%0d_at_%0d", cell_checks, word),
              $sformatf("taps%s at %0.3f us", taps, $realtime / 1.0e6));
        tb_top.phy.script_mark = "";
      end
    end
  end

endmodule
