module payload_buffer_shell
  import ips_pkg::*;
#(
  parameter int REQUESTERS = 9
) (
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic [3:0]                    wr_req,
  input  logic [3:0][10:0]              wr_line,
  input  logic [3:0][127:0]             wr_data,
  output logic [3:0]                    wr_gnt,

  input  logic                          verify_clk,
  input  logic                          verify_rst_n,
  input  logic [REQUESTERS-1:0]         rd_req,
  input  logic [REQUESTERS-1:0][12:0]   rd_addr,
  output logic [REQUESTERS-1:0]         rd_gnt,
  output logic [REQUESTERS-1:0]         rd_valid,
  output logic [REQUESTERS-1:0][127:0]  rd_data,
  output logic [REQUESTERS-1:0]         rd_parity_error,
  output logic [2:0][31:0]              counters
);

  // registers on every port so that the arbiter paths are timed
  logic [3:0]                   wr_req_q, wr_gnt_d;
  logic [3:0][10:0]             wr_line_q;
  logic [3:0][127:0]            wr_data_q;
  logic [REQUESTERS-1:0]        rd_req_q, rd_gnt_d, rd_valid_d, rd_parity_d;
  logic [REQUESTERS-1:0][12:0]  rd_addr_q;
  logic [REQUESTERS-1:0][127:0] rd_data_d;
  logic [2:0][31:0]             counters_d;

  always_ff @(posedge core_clk) begin
    wr_req_q  <= wr_req;
    wr_line_q <= wr_line;
    wr_data_q <= wr_data;
    wr_gnt    <= wr_gnt_d;
  end

  always_ff @(posedge verify_clk) begin
    rd_req_q        <= rd_req;
    rd_addr_q       <= rd_addr;
    rd_gnt          <= rd_gnt_d;
    rd_valid        <= rd_valid_d;
    rd_data         <= rd_data_d;
    rd_parity_error <= rd_parity_d;
    counters        <= counters_d;
  end

  payload_buffer #(.REQUESTERS(REQUESTERS)) buffer (
    .core_clk, .core_rst_n,
    .wr_req(wr_req_q), .wr_line(wr_line_q), .wr_data(wr_data_q), .wr_gnt(wr_gnt_d),
    .verify_clk, .verify_rst_n,
    .rd_req(rd_req_q), .rd_addr(rd_addr_q), .rd_gnt(rd_gnt_d), .rd_valid(rd_valid_d),
    .rd_data(rd_data_d), .rd_parity_error(rd_parity_d), .counters(counters_d)
  );

endmodule
