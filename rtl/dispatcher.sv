module dispatcher
  import ips_pkg::*;
#(
  parameter int CLUSTERS    = 8,
  parameter int STORE_WORDS = 24576
) (
  input  logic                        verify_clk,
  input  logic                        verify_rst_n,

  // per-port closing descriptors and hits from the matchers
  input  logic [3:0]                  fdesc_valid,
  input  frame_desc_t [3:0]           fdesc,
  output logic [3:0]                  fdesc_ready,
  input  logic [3:0]                  hit_valid,
  input  hit_t [3:0]                  hit,
  output logic [3:0]                  hit_ready,

  // program store writes, table 3
  input  logic                        tbl_we,
  input  logic [14:0]                 tbl_addr,
  input  logic [35:0]                 tbl_data,

  // clusters
  input  logic [CLUSTERS-1:0][7:0]    thread_free,
  output logic [CLUSTERS-1:0]         start_valid,
  output logic [CLUSTERS-1:0][2:0]    start_thread,
  output verify_ctx_t [CLUSTERS-1:0]  start_ctx,
  output logic [CLUSTERS-1:0]         copy_valid,
  output logic [CLUSTERS-1:0][2:0]    copy_thread,
  output logic [CLUSTERS-1:0][5:0]    copy_index,
  output logic [CLUSTERS-1:0][35:0]   copy_word,
  output logic [CLUSTERS-1:0]         copy_last,
  output logic                        cancel_valid,
  output cancel_t                     cancel,
  input  logic [CLUSTERS-1:0]         res_valid,
  input  verify_result_t [CLUSTERS-1:0] res,
  output logic [CLUSTERS-1:0]         res_ready,

  // latency guard cancels from the egress sequencers
  input  logic                        guard_valid,
  input  cancel_t                     guard,
  output logic                        guard_ready,

  output logic                        verdict_valid,
  output verdict_t                    verdict,
  input  logic                        verdict_ready,
  output logic                        alert_valid,
  output alert_t                      alert,
  input  logic                        alert_ready,

  output logic                        busy,
  output logic                        progress,

  // counters in the order of the DISPATCH register block
  output logic [8:0][31:0]            counters
);
endmodule
