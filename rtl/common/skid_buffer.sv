// Two-entry skid buffer
module skid_buffer #(
  parameter int WIDTH = 34
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_take,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_take
);

  logic             second_valid;
  logic [WIDTH-1:0] second_data;

  // Take whenever the second register is free, so out_take never reaches
  // the source in the same cycle
  assign in_take = in_valid && !second_valid;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      out_valid    <= 1'b0;
      out_data     <= '0;
      second_valid <= 1'b0;
      second_data  <= '0;
    end else begin
      unique case ({in_take, out_take && out_valid})
        2'b10: begin
          if (!out_valid) begin
            out_valid <= 1'b1;
            out_data  <= in_data;
          end else begin
            second_valid <= 1'b1;
            second_data  <= in_data;
          end
        end
        2'b01: begin
          out_valid    <= second_valid;
          out_data     <= second_data;
          second_valid <= 1'b0;
        end
        2'b11: out_data <= in_data;
        default: ;
      endcase
    end
  end

endmodule
