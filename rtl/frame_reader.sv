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

  localparam int SLOTS = 8;

  // job in progress
  logic        active;
  logic [1:0]  port;
  logic [10:0] line;
  logic [6:0]  left;

  // lines granted but not yet taken, so returns always find room
  logic [3:0]  held;
  logic        issue;
  logic        taken;

  assign job_ready = !active;
  assign rd_req    = active && held < 4'(SLOTS);
  assign rd_addr   = {port, line};
  assign issue     = rd_req && rd_gnt;

  always_ff @(posedge verify_clk or negedge verify_rst_n)
    if (!verify_rst_n) begin
      active <= 1'b0;
      port   <= '0;
      line   <= '0;
      left   <= '0;
    end else if (!active) begin
      if (job_valid && job_lines != '0) begin
        active <= 1'b1;
        port   <= job_port;
        line   <= job_line;
        left   <= job_lines;
      end
    end else if (issue) begin
      line <= line + 1'b1;
      left <= left - 1'b1;
      if (left == 7'd1) active <= 1'b0;
    end

  always_ff @(posedge verify_clk or negedge verify_rst_n)
    if (!verify_rst_n) held <= '0;
    else               held <= held + 4'(issue) - 4'(taken);

  // tags of the reads in flight
  logic [2:0] tag [SLOTS];
  logic [2:0] tag_wr;
  logic [2:0] tag_rd;

  always_ff @(posedge verify_clk)
    if (issue) tag[tag_wr] <= {port, left == 7'd1};

  // returned lines
  logic [130:0] buffer [SLOTS];
  logic [2:0]   buf_wr;
  logic [2:0]   buf_rd;
  logic [3:0]   buf_count;

  always_ff @(posedge verify_clk)
    if (rd_valid) buffer[buf_wr] <= {tag[tag_rd], rd_data};

  assign line_valid = buf_count != '0;
  assign {line_port, line_last, line_data} = buffer[buf_rd];
  assign taken = line_valid && line_ready;

  always_ff @(posedge verify_clk or negedge verify_rst_n)
    if (!verify_rst_n) begin
      tag_wr    <= '0;
      tag_rd    <= '0;
      buf_wr    <= '0;
      buf_rd    <= '0;
      buf_count <= '0;
    end else begin
      if (issue)    tag_wr <= tag_wr + 1'b1;
      if (rd_valid) begin
        tag_rd <= tag_rd + 1'b1;
        buf_wr <= buf_wr + 1'b1;
      end
      if (taken) buf_rd <= buf_rd + 1'b1;
      buf_count <= buf_count + 4'(rd_valid) - 4'(taken);
    end

endmodule
