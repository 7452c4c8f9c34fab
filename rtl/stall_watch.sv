module stall_watch #(
  parameter int LIMIT = 8000
) (
  input  logic clk,
  input  logic rst_n,
  input  logic busy,
  input  logic progress,
  output logic stalled
);
endmodule
