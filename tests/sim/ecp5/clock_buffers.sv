// ECP5 clock buffer models
`timescale 1ps/1ps

// Gate the clock while it is low, so CE never cuts a pulse
module DCCA (input CLKI, CE, output CLKO);
  logic enable = 1'b1;
  always @(CLKI or CE) if (!CLKI) enable = CE;
  assign CLKO = CLKI & enable;
endmodule

module ECLKSYNCB (input ECLKI, STOP, output ECLKO);
  logic enable = 1'b1;
  always @(ECLKI or STOP) if (!ECLKI) enable = !STOP;
  assign ECLKO = ECLKI & enable;
endmodule

// Divide by 2 or 4 on rising edges, held low in reset
module CLKDIVF #(parameter GSR = "DISABLED", parameter DIV = "2.0") (
  input CLKI, RST, ALIGNWD, output CDIVX
);
  localparam integer HALF = DIV == "4.0" ? 2 : 1;
  integer count = 0;
  initial if (DIV != "2.0" && DIV != "4.0") $error("CLKDIVF model supports DIV 2.0 and 4.0 only");
  logic   out = 1'b0;
  assign CDIVX = out;
  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      count <= 0;
      out <= 1'b0;
    end else if (count == HALF - 1) begin
      count <= 0;
      out <= ~out;
    end else begin
      count <= count + 1;
    end
  end
endmodule

// Global reset cells have no effect in simulation
module GSR (input GSR);
endmodule

module SGSR (input GSR, CLK);
endmodule

module PUR (input PUR);
endmodule
