module EHXPLLL #(
  parameter int    CLKI_DIV         = 1,
  parameter int    CLKFB_DIV        = 1,
  parameter int    CLKOP_DIV        = 8,
  parameter int    CLKOS_DIV        = 8,
  parameter int    CLKOS2_DIV       = 8,
  parameter int    CLKOS3_DIV       = 8,
  parameter string CLKOP_ENABLE     = "ENABLED",
  parameter string CLKOS_ENABLE     = "DISABLED",
  parameter string CLKOS2_ENABLE    = "DISABLED",
  parameter string CLKOS3_ENABLE    = "DISABLED",
  parameter int    CLKOP_CPHASE     = 0,
  parameter int    CLKOS_CPHASE     = 0,
  parameter int    CLKOS2_CPHASE    = 0,
  parameter int    CLKOS3_CPHASE    = 0,
  parameter int    CLKOP_FPHASE     = 0,
  parameter int    CLKOS_FPHASE     = 0,
  parameter int    CLKOS2_FPHASE    = 0,
  parameter int    CLKOS3_FPHASE    = 0,
  parameter string FEEDBK_PATH      = "CLKOP",
  parameter string CLKOP_TRIM_POL   = "RISING",
  parameter int    CLKOP_TRIM_DELAY = 0,
  parameter string CLKOS_TRIM_POL   = "RISING",
  parameter int    CLKOS_TRIM_DELAY = 0,
  parameter string OUTDIVIDER_MUXA  = "DIVA",
  parameter string OUTDIVIDER_MUXB  = "DIVB",
  parameter string OUTDIVIDER_MUXC  = "DIVC",
  parameter string OUTDIVIDER_MUXD  = "DIVD",
  parameter int    PLL_LOCK_MODE    = 0,
  parameter int    PLL_LOCK_DELAY   = 200,
  parameter string STDBY_ENABLE     = "DISABLED",
  parameter string REFIN_RESET      = "DISABLED",
  parameter string SYNC_ENABLE      = "DISABLED",
  parameter string INT_LOCK_STICKY  = "ENABLED",
  parameter string DPHASE_SOURCE    = "DISABLED",
  parameter string PLLRST_ENA       = "DISABLED",
  parameter string INTFB_WAKE       = "DISABLED"
) (
  input  logic CLKI,
  input  logic CLKFB,
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  input  logic RST,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);

  timeunit 1ns;
  timeprecision 1ps;

  // testbench controls: drop LOCK with the clocks running, or stop the clocks
  bit lose_lock   = 1'b0;
  bit stop_clocks = 1'b0;

  // the feedback is assumed to come from CLKOP
  realtime clki_last   = 0.0;
  realtime clki_period = 0.0;
  int      stable      = 0;
  bit      locked      = 1'b0;
  bit      running     = 1'b0;
  realtime vco         = 1.0;

  always @(posedge CLKI) begin
    if (clki_last > 0.0) begin
      if (clki_period > 0.0 && ($realtime - clki_last - clki_period) < 0.01 &&
          ($realtime - clki_last - clki_period) > -0.01)
        stable = stable + 1;
      else
        stable = 0;
      clki_period = $realtime - clki_last;
    end
    clki_last = $realtime;
    vco    = clki_period * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
    locked = stable >= 16 && !RST;
  end

  // input watchdog
  always begin
    #100;
    if (clki_period > 0.0 && $realtime - clki_last > 3 * clki_period) begin
      locked = 1'b0;
      stable = 0;
    end
  end

  always @* running = locked && !stop_clocks && !RST && !STDBY;

  assign LOCK     = locked && !lose_lock && !RST;
  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = CLKOP;

  // a phase below zero wraps into the output period, as on the device
  function automatic realtime offset(input int div, input int cphase, input int fphase);
    realtime shift;
    shift = vco * ((cphase - (div - 1)) + fphase / 8.0);
    while (shift < 0) shift += vco * div;
    return shift;
  endfunction

  initial begin
    CLKOP  = 1'b0;
    CLKOS  = 1'b0;
    CLKOS2 = 1'b0;
    CLKOS3 = 1'b0;
  end

  always begin
    wait (running);
    #(offset(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE));
    while (running) begin
      CLKOP = ENCLKOP;
      #(vco * CLKOP_DIV / 2.0);
      CLKOP = 1'b0;
      #(vco * CLKOP_DIV / 2.0);
    end
  end

  always begin
    wait (running);
    #(offset(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE));
    while (running) begin
      CLKOS = ENCLKOS && CLKOS_ENABLE == "ENABLED";
      #(vco * CLKOS_DIV / 2.0);
      CLKOS = 1'b0;
      #(vco * CLKOS_DIV / 2.0);
    end
  end

  always begin
    wait (running);
    #(offset(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE));
    while (running) begin
      CLKOS2 = ENCLKOS2 && CLKOS2_ENABLE == "ENABLED";
      #(vco * CLKOS2_DIV / 2.0);
      CLKOS2 = 1'b0;
      #(vco * CLKOS2_DIV / 2.0);
    end
  end

  always begin
    wait (running);
    #(offset(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE));
    while (running) begin
      CLKOS3 = ENCLKOS3 && CLKOS3_ENABLE == "ENABLED";
      #(vco * CLKOS3_DIV / 2.0);
      CLKOS3 = 1'b0;
      #(vco * CLKOS3_DIV / 2.0);
    end
  end

endmodule
