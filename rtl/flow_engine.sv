module flow_engine
  import ips_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  // one request port per flow client
  input  logic [3:0]   req_valid,
  input  flow_req_t [3:0] req,
  output logic [3:0]   req_ready,
  output logic [3:0]   rsp_valid,
  output flow_rsp_t [3:0] rsp,

  // block requests from inline egress, op FLOW_BLOCK, port in blk_port
  input  logic         blk_valid,
  input  flow_req_t    blk,
  input  logic [1:0]   blk_port,
  output logic         blk_ready,

  input  logic         clear_start,
  output logic         clear_busy,

  // sram controller
  output logic         sc_cmd_valid,
  output logic         sc_cmd_write,
  output logic [18:0]  sc_cmd_addr,
  output logic [3:0]   sc_cmd_len,
  input  logic         sc_cmd_ready,
  output logic [3:0][71:0] sc_cmd_wdata,
  input  logic         sc_rd_valid,
  input  logic [71:0]  sc_rd_data,

  // operation log tap for the testbench
  output logic         log_valid,
  output flow_log_t    log_entry,

  output logic         busy,
  output logic         progress,

  // counters in the order of the FLOW register block
  output logic [11:0][31:0] counters
);
endmodule
