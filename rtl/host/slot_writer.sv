// Slot write client
module slot_writer #(
  parameter int LEVEL_BITS = 10
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  hold,

  // Bursts queued by the command processor
  input  logic                  burst_valid,
  input  logic [32:0]           burst,
  output logic                  burst_ready,
  input  logic                  data_valid,
  input  logic [31:0]           data,
  output logic                  data_ready,
  input  logic [LEVEL_BITS-1:0] data_level,

  // SDRAM client port
  output logic                  req_valid,
  input  logic                  req_ready,
  output logic                  req_write,
  output logic [23:0]           req_address,
  output logic [8:0]            req_length,
  output logic                  wr_valid,
  input  logic                  wr_ready,
  output logic [31:0]           wr_data,
  output logic [3:0]            wr_mask,

  // Bursts written in full since the last hold, Gray-coded for the core
  output logic [5:0]            bursts_written
);

  typedef enum logic [1:0] { IDLE, REQUEST, DATA } state_t;

  state_t     state;
  logic [8:0] beats;
  logic       flushed;
  logic       flushed_now;

  // Registered level check, trusted after a cycle in IDLE
  logic data_complete, idle_settled;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      data_complete <= 1'b0;
      idle_settled  <= 1'b0;
    end else begin
      data_complete <= 10'(data_level) >= 10'(burst[8:0]);
      idle_settled  <= state == IDLE;
    end
  end

  assign req_write   = 1'b1;
  assign burst_ready = (state == IDLE) && idle_settled && burst_valid && !hold && data_complete;

  // Mask every beat after a flush, so the burst still ends on its count.
  // A mask bit of 1 writes its byte, as for every other client.
  assign flushed_now = flushed || hold || !data_valid;
  assign wr_valid    = (state == DATA);
  assign wr_data     = flushed_now ? 32'h0 : data;
  assign wr_mask     = flushed_now ? 4'h0 : 4'hF;
  assign data_ready  = (state == DATA) && wr_ready && !flushed_now;

  // Count every burst whose beats all reached the controller unmasked. A
  // burst cut by a hold is never counted, so the core waits on no burst that
  // a flush has removed.
  logic [5:0] bursts_done;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      bursts_done    <= '0;
      bursts_written <= '0;
    end else if (hold) begin
      bursts_done    <= '0;
      bursts_written <= '0;
    end else begin
      if (state == DATA && wr_ready && beats == 9'd1 && !flushed_now) bursts_done <= bursts_done + 1'b1;
      bursts_written <= bursts_done ^ (bursts_done >> 1);
    end
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      state       <= IDLE;
      beats       <= '0;
      flushed     <= 1'b0;
      req_valid   <= 1'b0;
      req_address <= '0;
      req_length  <= '0;
    end else begin
      case (state)
        IDLE: begin
          flushed <= 1'b0;
          if (burst_ready) begin
            req_address <= burst[32:9];
            req_length  <= burst[8:0];
            beats       <= burst[8:0];
            req_valid   <= 1'b1;
            state       <= REQUEST;
          end
        end

        REQUEST: begin
          if (hold) flushed <= 1'b1;
          if (req_ready) begin
            req_valid <= 1'b0;
            state     <= DATA;
          end
        end

        DATA: begin
          if (flushed_now) flushed <= 1'b1;
          if (wr_ready) begin
            beats <= beats - 1'b1;
            if (beats == 9'd1) state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
