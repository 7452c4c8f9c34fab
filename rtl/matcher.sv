module matcher
  import ips_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         ins_valid,
  input  logic [7:0]   ins_byte,
  input  logic [11:0]  ins_pos,
  input  logic         ins_close,
  input  frame_desc_t  ins_desc,
  output logic         ins_ready,

  // table writes, tables 0 to 2
  input  logic         tbl_we,
  input  logic [1:0]   tbl_sel,
  input  logic [9:0]   tbl_addr,
  input  logic [34:0]  tbl_data,

  // hit channel and closing descriptor, write side of the crossings
  output logic         hit_valid,
  output hit_t         hit,
  input  logic         hit_ready,
  output logic         fdesc_valid,
  output frame_desc_t  fdesc,
  input  logic         fdesc_ready,

  output logic         busy
);
endmodule
