module control_regs
  import ips_pkg::*;
#(
  parameter bit SENSOR = 1'b0
) (
  input  logic          bridge_clk,
  input  logic          bridge_rst_n,
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          core_cfg_rst_n,
  input  logic          verify_clk,
  input  logic          verify_rst_n,

  // from the bridge (bridge_clk)
  input  logic          reg_req_valid,
  input  reg_req_t      reg_req,
  output logic          reg_req_ready,
  output logic          reg_rsp_valid,
  output reg_rsp_t      reg_rsp,
  input  logic          reg_rsp_ready,
  input  logic          tbl_valid,
  input  table_write_t  tbl,
  output logic          tbl_ready,
  input  logic          command_error,

  // configuration (core_clk), kept through datapath resets
  output logic          inspect_enable,
  output logic          overload_drop,
  output logic          heartbeat_enable,
  output logic [3:0]    port_enable,
  output logic [15:0]   guard_limit,
  output logic          flow_clear_start,

  // status
  input  logic          quiescent,
  input  logic          pll_lock,
  input  logic          heartbeat,
  input  logic          flow_clear_busy,
  input  logic [3:0]    rx_clock_alive,

  // table writes
  output logic          m_tbl_we,
  output logic [1:0]    m_tbl_sel,
  output logic [9:0]    m_tbl_addr,
  output logic [34:0]   m_tbl_data,
  output logic          s_tbl_we,
  output logic [14:0]   s_tbl_addr,
  output logic [35:0]   s_tbl_data,

  // counters, core_clk unless marked
  input  logic [3:0][7:0][31:0]   mac_counters,
  input  logic [3:0][14:0][31:0]  parser_counters,
  input  logic [11:0][31:0]       flow_counters,
  input  logic [3:0][3:0][31:0]   egress_counters,
  input  logic [8:0][31:0]        dispatch_counters,
  input  logic [2:0][31:0]        arbiter_counters,
  input  logic [3:0][31:0]        export_counters,
  input  logic [1:0][31:0]        heartbeat_counters
);
endmodule
