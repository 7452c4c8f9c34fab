module parser
  import ips_pkg::*;
#(
  parameter logic [1:0] PORT = 2'd0
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         inspect_enable,
  input  logic [15:0]  timestamp,

  // receive fifo
  input  logic         rxf_valid,
  input  logic [9:0]   rxf_data,
  output logic         rxf_ready,
  input  logic         rxf_flush,

  // flow engine
  output logic         fl_req_valid,
  output flow_req_t    fl_req,
  input  logic         fl_req_ready,
  input  logic         fl_rsp_valid,
  input  flow_rsp_t    fl_rsp,

  // payload buffer write
  output logic         wr_req,
  output logic [10:0]  wr_line,
  output logic [127:0] wr_data,
  input  logic         wr_gnt,

  // lines released in order by the egress sequencer
  input  logic         rel_valid,
  input  logic [6:0]   rel_lines,

  // inspection stream to the matcher
  output logic         ins_valid,
  output logic [7:0]   ins_byte,
  output logic [11:0]  ins_pos,
  output logic         ins_close,
  output frame_desc_t  ins_desc,
  input  logic         ins_ready,

  // descriptor to the egress sequencer
  output logic         desc_valid,
  output frame_desc_t  desc,
  input  logic         desc_ready,

  // frame in progress, for the quiescent status and the stall watchdog
  output logic         busy,
  output logic         progress,

  // counters in the order of the PARSER register block
  output logic [14:0][31:0] counters
);
endmodule
