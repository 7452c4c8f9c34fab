module egress_path
  import ips_pkg::*;
#(
  parameter bit SENSOR = 1'b0
) (
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               verify_clk,
  input  logic               verify_rst_n,

  input  logic [15:0]        timestamp,
  input  logic [15:0]        guard_limit,
  input  logic               overload_drop,

  // descriptors from the parsers and released lines back to them
  input  logic [3:0]         desc_valid,
  input  frame_desc_t [3:0]  desc,
  output logic [3:0]         desc_ready,
  output logic [3:0]         rel_valid,
  output logic [3:0][6:0]    rel_lines,

  // transmit MACs (inline)
  output logic [3:0]         tx_valid,
  output logic [3:0][7:0]    tx_data,
  output logic [3:0]         tx_last,
  output logic [3:0]         tx_short_gap,
  input  logic [3:0]         tx_ready,

  // block requests to the flow engine (inline)
  output logic               blk_valid,
  output flow_req_t          blk,
  output logic [1:0]         blk_port,
  input  logic               blk_ready,

  // verify_clk side: dispatcher results
  input  logic               verdict_valid,
  input  verdict_t           verdict,
  output logic               verdict_ready,
  input  logic               alert_valid,
  input  alert_t             alert,
  output logic               alert_ready,
  output logic               guard_valid,
  output cancel_t            guard,
  input  logic               guard_ready,

  // payload read requester 0
  output logic               rd_req,
  output logic [12:0]        rd_addr,
  input  logic               rd_gnt,
  input  logic               rd_valid,
  input  logic [127:0]       rd_data,

  // upstream packet bytes to the bridge (verify_clk)
  output logic               exp_valid,
  output logic [7:0]         exp_data,
  input  logic               exp_ready,

  output logic               busy,
  output logic               progress,
  output logic               inspected_pending,

  // EGRESS block (core_clk) and EXPORT block (verify_clk)
  output logic [3:0][3:0][31:0] egress_counters,
  output logic [3:0][31:0]   export_counters
);
endmodule
