module clock_reset (
  input  logic        osc_clk,
  input  logic        bridge_clk,
  input  logic [3:0]  rx_clk,

  output logic        ref_clk,
  output logic        core_clk,
  output logic        tx_shift_clk,
  output logic        verify_clk,
  output logic        pll_lock,

  input  logic        heartbeat_enable,
  input  logic [3:0]  port_enable,

  // stall monitors, each already in its own domain
  input  logic [7:0]  core_stalled,
  input  logic [3:0]  verify_stalled,

  output logic        core_cfg_rst_n,
  output logic        core_rst_n,
  output logic        verify_rst_n,
  output logic        bridge_rst_n,
  output logic [3:0]  rx_arst_n,
  output logic [3:0]  rx_clock_alive,
  output logic        flow_clear_req,

  output logic        heartbeat,
  output logic [1:0][31:0] counters
);

  localparam int TIMEOUT    = 1600;
  localparam int HEALTH     = 25000;
  localparam int HALF_BEAT  = 1250;
  localparam int STALL_HOLD = 64;

  assign ref_clk = osc_clk;

  // pll
  logic clkop;

  EHXPLLL #(
    .CLKI_DIV(1),
    .CLKFB_DIV(5),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(5),
    .CLKOP_CPHASE(4),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(5),
    .CLKOS_CPHASE(5),
    .CLKOS_FPHASE(2),
    .CLKOS3_ENABLE("ENABLED"),
    .CLKOS3_DIV(7),
    .CLKOS3_CPHASE(6),
    .CLKOS3_FPHASE(0)
  ) u_pll (
    .CLKI(osc_clk),
    .CLKFB(clkop),
    .PHASESEL1(1'b0),
    .PHASESEL0(1'b0),
    .PHASEDIR(1'b0),
    .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0),
    .STDBY(1'b0),
    .PLLWAKESYNC(1'b0),
    .RST(1'b0),
    .ENCLKOP(1'b1),
    .ENCLKOS(1'b1),
    .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b1),
    .CLKOP(clkop),
    .CLKOS(tx_shift_clk),
    .CLKOS2(),
    .CLKOS3(verify_clk),
    .LOCK(pll_lock),
    .INTLOCK(),
    .REFCLK(),
    .CLKINTFB()
  );

  assign core_clk = clkop;

  // power-on reset
  // por_n starts high from the bitstream and falls at the first ref_clk edge, so that every
  // flop on it is reset by that edge even where its own clock has not started yet
  logic [4:0] por_count;
  logic       por_n;

  initial begin
    por_count = '0;
    por_n     = 1'b1;
  end

  always_ff @(posedge ref_clk) begin
    if (!por_count[4]) por_count <= por_count + 1'b1;
    por_n <= por_count[4];
  end

  // clock monitors
  logic       core_alive;
  logic       verify_alive;
  logic [3:0] rx_steady;

  shell_clock_watch #(.TIMEOUT(TIMEOUT), .RUN(HEALTH)) u_core_watch (
    .ref_clk, .por_n, .watched_clk(core_clk), .alive(core_alive), .steady());

  shell_clock_watch #(.TIMEOUT(TIMEOUT), .RUN(HEALTH)) u_verify_watch (
    .ref_clk, .por_n, .watched_clk(verify_clk), .alive(verify_alive), .steady());

  for (genvar p = 0; p < 4; p++) begin : g_rx_watch
    shell_clock_watch #(.TIMEOUT(TIMEOUT), .RUN(HEALTH)) u_watch (
      .ref_clk, .por_n, .watched_clk(rx_clk[p]),
      .alive(rx_clock_alive[p]), .steady(rx_steady[p]));
  end

  // monitored levels into ref_clk
  logic       lock_s;
  logic       beat_enable_s;
  logic [3:0] port_enable_s;
  logic [7:0] core_stalled_s;
  logic [3:0] verify_stalled_s;

  cdc_sync u_lock_sync (.clk(ref_clk), .rst_n(por_n), .d(pll_lock), .q(lock_s));
  cdc_sync u_beat_sync (.clk(ref_clk), .rst_n(por_n), .d(heartbeat_enable), .q(beat_enable_s));
  cdc_sync #(.WIDTH(4)) u_port_sync (
    .clk(ref_clk), .rst_n(por_n), .d(port_enable), .q(port_enable_s));
  cdc_sync #(.WIDTH(8)) u_core_stall_sync (
    .clk(ref_clk), .rst_n(por_n), .d(core_stalled), .q(core_stalled_s));
  cdc_sync #(.WIDTH(4)) u_verify_stall_sync (
    .clk(ref_clk), .rst_n(por_n), .d(verify_stalled), .q(verify_stalled_s));

  // trip causes
  logic [19:0] cause;
  logic        faulty;
  logic        faulty_q;
  logic        pll_hold;

  assign pll_hold = !lock_s || !core_alive || !verify_alive;
  assign cause    = {verify_stalled_s, core_stalled_s,
                     port_enable_s & ~rx_clock_alive,
                     1'b0, !verify_alive, !core_alive, !lock_s};
  assign faulty   = cause != '0;

  // recovery holds
  logic [6:0]  stall_hold;
  logic [6:0]  clear_hold;
  logic        cfg_release;
  logic        core_arst_n;
  logic        verify_arst_n;
  logic        clear_level;

  always_ff @(posedge ref_clk or negedge por_n)
    if (!por_n) begin
      stall_hold    <= '0;
      clear_hold    <= 7'(STALL_HOLD);
      cfg_release   <= 1'b0;
      core_arst_n   <= 1'b0;
      verify_arst_n <= 1'b0;
      rx_arst_n     <= '0;
      clear_level   <= 1'b1;
    end else begin
      if (core_stalled_s != '0 || verify_stalled_s != '0)
        stall_hold <= 7'(STALL_HOLD);
      else if (stall_hold != '0)
        stall_hold <= stall_hold - 1'b1;

      if (pll_hold)
        clear_hold <= 7'(STALL_HOLD);
      else if (clear_hold != '0)
        clear_hold <= clear_hold - 1'b1;

      if (!pll_hold) cfg_release <= 1'b1;

      core_arst_n   <= !pll_hold && stall_hold == '0;
      verify_arst_n <= !pll_hold && stall_hold == '0;
      rx_arst_n     <= rx_steady;

      // core_clk samples the level, which must not pass through zero while the hold counts
      clear_level <= clear_hold != '0;
    end

  // domain resets
  reset_sync u_core_cfg_reset (.clk(core_clk), .arst_n(cfg_release), .rst_n(core_cfg_rst_n));
  reset_sync u_core_reset (.clk(core_clk), .arst_n(core_arst_n), .rst_n(core_rst_n));
  reset_sync u_verify_reset (.clk(verify_clk), .arst_n(verify_arst_n), .rst_n(verify_rst_n));
  reset_sync u_bridge_reset (.clk(bridge_clk), .arst_n(por_n), .rst_n(bridge_rst_n));

  // flow table clear after every lock, one core_clk pulse at each rise of the level
  // The edge is found on the configuration reset, because a datapath reset clears its flops at any
  // point of a cycle and could make a pulse, and the clear stays owed until the engine ends one.
  logic clear_at_core;
  logic clear_at_core_q;

  cdc_sync u_clear_sync (.clk(core_clk), .rst_n(core_cfg_rst_n), .d(clear_level), .q(clear_at_core));

  always_ff @(posedge core_clk or negedge core_cfg_rst_n)
    if (!core_cfg_rst_n) clear_at_core_q <= 1'b0;
    else                 clear_at_core_q <= clear_at_core;

  assign flow_clear_req = clear_at_core && !clear_at_core_q;

  // heartbeat
  localparam int HW = $clog2(HEALTH + 1);
  localparam int BW = $clog2(HALF_BEAT);

  logic [HW-1:0] health;
  logic [BW-1:0] beat_count;
  logic          ever_healthy;
  logic [31:0]   last_cause;
  logic [31:0]   trips;

  always_ff @(posedge ref_clk or negedge por_n)
    if (!por_n) begin
      health       <= '0;
      beat_count   <= '0;
      heartbeat    <= 1'b0;
      faulty_q     <= 1'b0;
      ever_healthy <= 1'b0;
      last_cause   <= '0;
      trips        <= '0;
    end else begin
      faulty_q <= faulty;

      if (faulty || stall_hold != '0 || pll_hold)
        health <= '0;
      else if (health != HW'(HEALTH))
        health <= health + 1'b1;

      if (health == HW'(HEALTH)) ever_healthy <= 1'b1;

      if (faulty && !faulty_q && ever_healthy) begin
        last_cause <= 32'(cause);
        trips      <= trips + 1'b1;
      end

      if (health == HW'(HEALTH) && beat_enable_s) begin
        if (beat_count == BW'(HALF_BEAT - 1)) begin
          beat_count <= '0;
          heartbeat  <= !heartbeat;
        end else begin
          beat_count <= beat_count + 1'b1;
        end
      end else begin
        beat_count <= '0;
      end
    end

  // counters for the register file
  shell_bus_sync #(.WIDTH(64)) u_counter_sync (
    .src_clk(ref_clk), .src_rst_n(por_n), .src_data({trips, last_cause}),
    .dst_clk(core_clk), .dst_rst_n(core_cfg_rst_n), .dst_data(counters));

endmodule
