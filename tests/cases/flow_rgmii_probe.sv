// RGMII receive delay probe

module flow_rgmii_probe #(
  parameter bit DELAYED = 1
) (
  input  logic       rgmii_rxc,
  input  logic [3:0] rgmii_rxd,
  input  logic       rgmii_rx_ctl,
  output logic       result
);
  logic [4:0] pins, delayed, rise, fall;

  assign pins = {rgmii_rx_ctl, rgmii_rxd};

  for (genvar i = 0; i < 5; i++) begin : g_input
    if (DELAYED) begin : g_delay
      DELAYG #(.DEL_MODE("SCLK_ZEROHOLD")) delay (.A(pins[i]), .Z(delayed[i]));
    end else begin : g_direct
      assign delayed[i] = pins[i];
    end
    IDDRX1F capture (.D(delayed[i]), .SCLK(rgmii_rxc), .RST(1'b0), .Q0(rise[i]), .Q1(fall[i]));
  end

  always_ff @(posedge rgmii_rxc) result <= ^{rise, fall};
endmodule
