module sram_ctrl (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         sram_capture_clk,

  // bursts of sc_cmd_len words (4 or 8), a write carries its four words
  input  logic         sc_cmd_valid,
  input  logic         sc_cmd_write,
  input  logic [18:0]  sc_cmd_addr,
  input  logic [3:0]   sc_cmd_len,
  output logic         sc_cmd_ready,
  input  logic [3:0][71:0] sc_cmd_wdata,
  output logic         sc_rd_valid,
  output logic [71:0]  sc_rd_data,

  // pins, both devices share address and control
  output logic [1:0]   sram_clk,
  output logic [18:0]  sram_addr,
  inout  wire  [71:0]  sram_dq,
  output logic         sram_we_n,
  output logic         sram_adv_n,
  output logic         sram_ce_n
);
endmodule
