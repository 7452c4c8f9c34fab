module frame_reader
  import ips_pkg::*;
(
  input  logic          verify_clk,
  input  logic          verify_rst_n,

  // read lines start_line .. start_line+lines-1 of a port's region
  input  logic          job_valid,
  input  logic [1:0]    job_port,
  input  logic [10:0]   job_line,
  input  logic [6:0]    job_lines,
  output logic          job_ready,

  output logic          rd_req,
  output logic [12:0]   rd_addr,
  input  logic          rd_gnt,
  input  logic          rd_valid,
  input  logic [127:0]  rd_data,

  output logic          line_valid,
  output logic [1:0]    line_port,
  output logic [127:0]  line_data,
  output logic          line_last,
  input  logic          line_ready
);
endmodule
