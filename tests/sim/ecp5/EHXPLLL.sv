// EHXPLLL simulation model
`timescale 1ps/1ps

module EHXPLLL #(
  parameter integer CLKI_DIV = 1,
  parameter integer CLKFB_DIV = 1,
  parameter integer CLKOP_DIV = 8,
  parameter integer CLKOS_DIV = 8,
  parameter integer CLKOS2_DIV = 8,
  parameter integer CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter integer CLKOP_CPHASE = 0,
  parameter integer CLKOS_CPHASE = 0,
  parameter integer CLKOS2_CPHASE = 0,
  parameter integer CLKOS3_CPHASE = 0,
  parameter integer CLKOP_FPHASE = 0,
  parameter integer CLKOS_FPHASE = 0,
  parameter integer CLKOS2_FPHASE = 0,
  parameter integer CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter integer PLL_LOCK_MODE = 0,
  parameter integer PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED"
) (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output CLKOP,
  output CLKOS,
  output CLKOS2,
  output CLKOS3,
  output LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);

  // Divider of the output that closes the feedback loop
  localparam integer FEEDBACK_DIV =
      (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_DIV  :
      (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
      (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV : CLKOP_DIV;
  localparam integer FEEDBACK_INDEX =
      (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? 1 :
      (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? 2 :
      (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? 3 : 0;
  localparam real VCO_PER_REFERENCE = real'(CLKFB_DIV) * real'(FEEDBACK_DIV);

  // Output phases in VCO cycles, with CPHASE = DIV - 1 as zero
  localparam real PHASE_OP  = real'(CLKOP_CPHASE  - (CLKOP_DIV  - 1)) + real'(CLKOP_FPHASE)  / 8.0;
  localparam real PHASE_OS  = real'(CLKOS_CPHASE  - (CLKOS_DIV  - 1)) + real'(CLKOS_FPHASE)  / 8.0;
  localparam real PHASE_OS2 = real'(CLKOS2_CPHASE - (CLKOS2_DIV - 1)) + real'(CLKOS2_FPHASE) / 8.0;
  localparam real PHASE_OS3 = real'(CLKOS3_CPHASE - (CLKOS3_DIV - 1)) + real'(CLKOS3_FPHASE) / 8.0;
  localparam real PHASE_FEEDBACK = FEEDBACK_INDEX == 1 ? PHASE_OS :
                                   FEEDBACK_INDEX == 2 ? PHASE_OS2 :
                                   FEEDBACK_INDEX == 3 ? PHASE_OS3 : PHASE_OP;

  logic [3:0] out_clock = '0;
  logic       locked = 1'b0;
  logic       running = 1'b0;

  real        reference_period = 0.0;
  realtime    reference_time = 0.0;
  real        reference_phase = 0.0;
  integer     input_count = 0;
  integer     steady_count = 0;
  integer     lock_references = 64;
  bit         lost = 1'b1;

  wire hold = RST || (STDBY_ENABLE == "ENABLED" && STDBY);

  assign CLKOP    = out_clock[0];
  assign CLKOS    = out_clock[1];
  assign CLKOS2   = out_clock[2];
  assign CLKOS3   = out_clock[3];
  assign LOCK     = locked;
  assign INTLOCK  = locked;
  assign REFCLK   = CLKI;
  assign CLKINTFB = out_clock[FEEDBACK_INDEX];

  initial begin
    if (!$value$plusargs("pll_lock_refs=%d", lock_references)) lock_references = 64;
  end

  // Time of a VCO phase, extrapolated from the latest reference edge
  function automatic realtime phase_time(real phase);
    return reference_time + (phase - reference_phase) * reference_period / VCO_PER_REFERENCE;
  endfunction

  // Track the divided reference
  always @(posedge CLKI or posedge hold) begin
    if (hold) begin
      running = 1'b0;
      locked = 1'b0;
      lost = 1'b1;
      steady_count = 0;
      input_count = 0;
    end else begin
      input_count = input_count + 1;
      if (input_count >= CLKI_DIV) begin
        real period;
        input_count = 0;
        period = $realtime - reference_time;
        if (lost) begin
          // Restart the loop on the next whole reference period of the VCO
          if (running)
            reference_phase = VCO_PER_REFERENCE * $floor(
                (reference_phase + ($realtime - reference_time) * VCO_PER_REFERENCE /
                 reference_period) / VCO_PER_REFERENCE);
          steady_count = 0;
          lost = 1'b0;
        end else begin
          if (reference_period > 0.0 && period > 0.999 * reference_period &&
              period < 1.001 * reference_period)
            steady_count = steady_count + 1;
          else
            steady_count = 0;
          reference_period = period;
          reference_phase = reference_phase + VCO_PER_REFERENCE;
          running = 1'b1;
        end
        reference_time = $realtime;
        if (steady_count >= lock_references) locked = 1'b1;
      end
    end
  end

  // Drop the lock when the reference stops, and let the VCO run on
  initial begin
    forever begin
      if (reference_period > 0.0) #(reference_period / 4.0);
      else #1000;
      if (!lost && reference_period > 0.0 &&
          $realtime - reference_time > 3.0 * reference_period) begin
        lost = 1'b1;
        locked = 1'b0;
        steady_count = 0;
      end
    end
  end

  // Generate one output from its divider and phase
  task automatic run_output(input integer index, input integer divide, input real phase,
                            input bit enabled);
    real     edge_phase;
    realtime at;
    forever begin
      wait (running && enabled);
      edge_phase = phase - PHASE_FEEDBACK;
      at = phase_time(edge_phase);
      while (at < $realtime) begin
        edge_phase = edge_phase + real'(divide);
        at = phase_time(edge_phase);
      end
      while (running) begin
        at = phase_time(edge_phase);
        if (at > $realtime) #(at - $realtime);
        if (!running) break;
        out_clock[index] = ~out_clock[index];
        edge_phase = edge_phase + real'(divide) / 2.0;
      end
      out_clock[index] = 1'b0;
    end
  endtask

  initial run_output(0, CLKOP_DIV,  PHASE_OP,  CLKOP_ENABLE  == "ENABLED");
  initial run_output(1, CLKOS_DIV,  PHASE_OS,  CLKOS_ENABLE  == "ENABLED");
  initial run_output(2, CLKOS2_DIV, PHASE_OS2, CLKOS2_ENABLE == "ENABLED");
  initial run_output(3, CLKOS3_DIV, PHASE_OS3, CLKOS3_ENABLE == "ENABLED");

endmodule
