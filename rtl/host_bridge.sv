module host_bridge
  import ips_pkg::*;
(
  input  logic          bridge_clk,
  input  logic          bridge_rst_n,

  // 245-style synchronous fifo
  inout  wire  [7:0]    usb_data,
  input  logic          usb_rxf_n,
  input  logic          usb_txe_n,
  output logic          usb_rd_n,
  output logic          usb_wr_n,
  output logic          usb_oe_n,
  output logic          usb_siwu_n,

  // decoded commands (bridge_clk)
  output logic          reg_req_valid,
  output reg_req_t      reg_req,
  input  logic          reg_req_ready,
  input  logic          reg_rsp_valid,
  input  reg_rsp_t      reg_rsp,
  output logic          reg_rsp_ready,
  output logic          tbl_valid,
  output table_write_t  tbl,
  input  logic          tbl_ready,

  // upstream packet bytes, register responses have priority (bridge_clk)
  input  logic          exp_valid,
  input  logic [7:0]    exp_data,
  input  logic          exp_last,
  output logic          exp_ready,

  output logic          command_error
);
endmodule
