module cdc_fifo #(
  parameter int WIDTH      = 8,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_ready,
  output logic             wr_in_reset,
  output logic [DEPTH_LOG2:0] wr_level,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_ready,
  output logic             rd_in_reset
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int AW    = DEPTH_LOG2;

  // either reset empties both sides
  logic both_rst_n;
  logic wr_srst_n;
  logic rd_srst_n;

  assign both_rst_n = wr_rst_n & rd_rst_n;

  reset_sync u_wr_reset (.clk(wr_clk), .arst_n(both_rst_n), .rst_n(wr_srst_n));
  reset_sync u_rd_reset (.clk(rd_clk), .arst_n(both_rst_n), .rst_n(rd_srst_n));

  assign wr_in_reset = ~wr_srst_n;
  assign rd_in_reset = ~rd_srst_n;

  logic [WIDTH-1:0] mem [DEPTH];

  function automatic logic [AW:0] bin2gray(input logic [AW:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [AW:0] gray2bin(input logic [AW:0] g);
    logic [AW:0] b;
    for (int i = AW; i >= 0; i--)
      b[i] = (i == AW) ? g[i] : (b[i+1] ^ g[i]);
    return b;
  endfunction

  logic [AW:0] rd_bin;
  logic [AW:0] rd_gray;

  // write side
  logic [AW:0] wr_bin;
  logic [AW:0] wr_gray;
  logic [AW:0] rd_gray_at_wr;
  logic [AW:0] rd_bin_at_wr;
  logic        rd_side_up;
  logic        wr_full;

  cdc_sync #(.WIDTH(AW+1)) u_rd_ptr_sync (
    .clk(wr_clk), .rst_n(wr_srst_n), .d(rd_gray), .q(rd_gray_at_wr));

  cdc_sync u_rd_up_sync (.clk(wr_clk), .rst_n(wr_srst_n), .d(rd_srst_n), .q(rd_side_up));

  assign rd_bin_at_wr = gray2bin(rd_gray_at_wr);
  assign wr_full      = (wr_gray == {~rd_gray_at_wr[AW:AW-1], rd_gray_at_wr[AW-2:0]});
  assign wr_ready     = wr_srst_n & rd_side_up & ~wr_full;

  // level lags by a cycle, which only makes it larger than the truth
  always_ff @(posedge wr_clk or negedge wr_srst_n)
    if (!wr_srst_n) wr_level <= '0;
    else            wr_level <= wr_bin - rd_bin_at_wr + (AW+1)'(wr_valid && wr_ready);

  always_ff @(posedge wr_clk)
    if (wr_valid && wr_ready) mem[wr_bin[AW-1:0]] <= wr_data;

  always_ff @(posedge wr_clk or negedge wr_srst_n)
    if (!wr_srst_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_valid && wr_ready) begin
      wr_bin  <= wr_bin + 1'b1;
      wr_gray <= bin2gray(wr_bin + 1'b1);
    end

  // read side, one registered output stage
  logic [AW:0] wr_gray_at_rd;
  logic        rd_empty;
  logic        fetch;

  cdc_sync #(.WIDTH(AW+1)) u_wr_ptr_sync (
    .clk(rd_clk), .rst_n(rd_srst_n), .d(wr_gray), .q(wr_gray_at_rd));

  assign rd_empty = (rd_gray == wr_gray_at_rd);
  assign fetch    = ~rd_empty & (~rd_valid | rd_ready);

  always_ff @(posedge rd_clk)
    if (fetch) rd_data <= mem[rd_bin[AW-1:0]];

  always_ff @(posedge rd_clk or negedge rd_srst_n)
    if (!rd_srst_n) begin
      rd_bin   <= '0;
      rd_gray  <= '0;
      rd_valid <= 1'b0;
    end else begin
      if (fetch) begin
        rd_bin  <= rd_bin + 1'b1;
        rd_gray <= bin2gray(rd_bin + 1'b1);
      end
      if (fetch)         rd_valid <= 1'b1;
      else if (rd_ready) rd_valid <= 1'b0;
    end

endmodule
