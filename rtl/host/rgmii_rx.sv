// RGMII receive pins
module rgmii_rx
  import host_pkg::*;
(
  input  logic       clk,
  input  logic       reset,
  input  logic [3:0] rxd,
  input  logic       rx_ctl,
  output logic       data_valid,
  output logic [7:0] data,
  output logic       data_error,
  output logic       frame_end,

  // Delay word of the cells
  input  logic       delay_target_valid,
  input  logic [6:0] delay_target,
  output logic [6:0] delay_count
);

  logic [3:0] rxd_delayed;
  logic       rx_ctl_delayed;
  logic [3:0] rise_data, fall_data, fall_data_last;
  logic       rise_ctl, fall_ctl, fall_ctl_last;
  logic       delay_loadn, delay_move, delay_direction;

  rx_delay_control #(.BUILT_IN(RX_DELAY_TAPS)) delay_control (
    .clk(clk), .reset(reset),
    .target_valid(delay_target_valid), .target(delay_target),
    .loadn(delay_loadn), .move(delay_move), .direction(delay_direction), .count(delay_count)
  );

  // Delay the data by about the clock network. The word is given as
  // USER_DEFINED because synthesis writes DEL_VALUE 0 into the netlist and
  // nextpnr lets that override a fixed DEL_MODE.
  for (genvar i = 0; i < 4; i++) begin : data_delay
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(RX_DELAY_TAPS)) delay (.A(rxd[i]),
      .LOADN(delay_loadn), .MOVE(delay_move), .DIRECTION(delay_direction), .Z(rxd_delayed[i]), .CFLAG());
  end
  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(RX_DELAY_TAPS)) ctl_delay (.A(rx_ctl),
    .LOADN(delay_loadn), .MOVE(delay_move), .DIRECTION(delay_direction), .Z(rx_ctl_delayed), .CFLAG());

  // Capture both edges
  for (genvar i = 0; i < 4; i++) begin : capture
    IDDRX1F data_ddr (.D(rxd_delayed[i]), .SCLK(clk), .RST(1'b0), .Q0(rise_data[i]), .Q1(fall_data[i]));
  end
  IDDRX1F ctl_ddr (.D(rx_ctl_delayed), .SCLK(clk), .RST(1'b0), .Q0(rise_ctl), .Q1(fall_ctl));

  always_ff @(posedge clk) begin
    fall_data_last <= fall_data;
    fall_ctl_last  <= fall_ctl;
  end

  // Pair nibbles both ways and keep the pairing that shows the SFD, so the
  // byte lanes are right whichever IDDR output carries the earlier edge
  logic [7:0] byte_straight, byte_crossed;
  logic       dv_straight, er_straight, dv_crossed, er_crossed;

  assign byte_straight = {fall_data, rise_data};
  assign dv_straight   = rise_ctl;
  assign er_straight   = rise_ctl ^ fall_ctl;
  assign byte_crossed  = {rise_data, fall_data_last};
  assign dv_crossed    = fall_ctl_last;
  assign er_crossed    = fall_ctl_last ^ rise_ctl;

  logic [7:0] last_straight, last_crossed;
  logic       last_dv_straight, last_dv_crossed;
  logic       in_frame, crossed;
  logic [7:0] byte_now;
  logic       dv_now, er_now;

  assign byte_now = crossed ? byte_crossed : byte_straight;
  assign dv_now   = crossed ? dv_crossed : dv_straight;
  assign er_now   = crossed ? er_crossed : er_straight;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      last_straight    <= '0;
      last_crossed     <= '0;
      last_dv_straight <= 1'b0;
      last_dv_crossed  <= 1'b0;
      in_frame         <= 1'b0;
      crossed          <= 1'b0;
      data_valid       <= 1'b0;
      data             <= '0;
      data_error       <= 1'b0;
      frame_end        <= 1'b0;
    end else begin
      last_straight    <= byte_straight;
      last_crossed     <= byte_crossed;
      last_dv_straight <= dv_straight;
      last_dv_crossed  <= dv_crossed;
      data_valid       <= 1'b0;
      data_error       <= 1'b0;
      frame_end        <= 1'b0;

      // Find the SFD behind at least one preamble byte
      if (!in_frame) begin
        if (dv_straight && last_dv_straight && byte_straight == 8'hD5 && last_straight == 8'h55) begin
          in_frame <= 1'b1;
          crossed  <= 1'b0;
        end else if (dv_crossed && last_dv_crossed && byte_crossed == 8'hD5 && last_crossed == 8'h55) begin
          in_frame <= 1'b1;
          crossed  <= 1'b1;
        end

      // Pass frame bytes until the data valid drops
      end else if (dv_now) begin
        data_valid <= 1'b1;
        data       <= byte_now;
        data_error <= er_now;
      end else begin
        in_frame  <= 1'b0;
        frame_end <= 1'b1;
      end
    end
  end

endmodule
