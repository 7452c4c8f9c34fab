module verifier_cluster
  import ips_pkg::*;
(
  input  logic            verify_clk,
  input  logic            verify_rst_n,

  output logic [7:0]      thread_free,

  // a start is followed by the program words of the same thread
  input  logic            start_valid,
  input  logic [2:0]      start_thread,
  input  verify_ctx_t     start_ctx,
  input  logic            copy_valid,
  input  logic [2:0]      copy_thread,
  input  logic [5:0]      copy_index,
  input  logic [35:0]     copy_word,
  input  logic            copy_last,

  // stop every thread of a frame
  input  logic            cancel_valid,
  input  cancel_t         cancel,

  output logic            res_valid,
  output verify_result_t  res,
  input  logic            res_ready,

  // payload reads
  output logic            rd_req,
  output logic [12:0]     rd_addr,
  input  logic            rd_gnt,
  input  logic            rd_valid,
  input  logic [127:0]    rd_data,

  output logic            busy
);
endmodule
