module payload_buffer
  import ips_pkg::*;
#(
  parameter int REQUESTERS = 9
) (
  // write side, one line per parser
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic [3:0]                    wr_req,
  input  logic [3:0][10:0]              wr_line,
  input  logic [3:0][127:0]             wr_data,
  output logic [3:0]                    wr_gnt,

  // read side, requester 0 has priority, the rest rotate
  input  logic                          verify_clk,
  input  logic                          verify_rst_n,
  input  logic [REQUESTERS-1:0]         rd_req,
  input  logic [REQUESTERS-1:0][12:0]   rd_addr,
  output logic [REQUESTERS-1:0]         rd_gnt,
  output logic [REQUESTERS-1:0]         rd_valid,
  output logic [REQUESTERS-1:0][127:0]  rd_data,
  output logic [REQUESTERS-1:0]         rd_parity_error,

  // grants, conflict stalls, cycles (verify_clk)
  output logic [2:0][31:0]              counters
);
endmodule
