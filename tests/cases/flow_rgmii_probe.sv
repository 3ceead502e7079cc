// RGMII receive delay probe

module flow_rgmii_probe #(
  parameter int DELAYED = 1
) (
  input  logic       rgmii_rxc,
  input  logic [3:0] rgmii_rxd,
  input  logic       rgmii_rx_ctl,
  input  logic       step,
  output logic       result
);
  logic [4:0] pins, delayed, rise, fall;
  logic       loadn, move, direction;

  assign pins = {rgmii_rx_ctl, rgmii_rxd};

  // Drive the stepped cells from flip-flops, as the receive delay control does
  always_ff @(posedge rgmii_rxc) begin
    loadn     <= !(move && step);
    move      <= step;
    direction <= !step;
  end

  for (genvar i = 0; i < 5; i++) begin : g_input
    if (DELAYED == 2) begin : g_stepped
      DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(59)) delay (
        .A(pins[i]), .LOADN(loadn), .MOVE(move), .DIRECTION(direction), .Z(delayed[i]), .CFLAG());
    end else if (DELAYED == 1) begin : g_fixed
      DELAYG #(.DEL_MODE("SCLK_ZEROHOLD")) delay (.A(pins[i]), .Z(delayed[i]));
    end else begin : g_direct
      assign delayed[i] = pins[i];
    end
    IDDRX1F capture (.D(delayed[i]), .SCLK(rgmii_rxc), .RST(1'b0), .Q0(rise[i]), .Q1(fall[i]));
  end

  always_ff @(posedge rgmii_rxc) result <= ^{rise, fall, loadn, move, direction};
endmodule
