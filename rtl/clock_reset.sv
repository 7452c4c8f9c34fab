module clock_reset (
  input  logic        osc_clk,
  input  logic        bridge_clk,
  input  logic [3:0]  rx_clk,

  output logic        ref_clk,
  output logic        core_clk,
  output logic        tx_shift_clk,
  output logic        sram_capture_clk,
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
endmodule
