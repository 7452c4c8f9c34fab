module stall_watch #(
  parameter int LIMIT = 8000
) (
  input  logic clk,
  input  logic rst_n,
  input  logic busy,
  input  logic progress,
  output logic stalled
);

  localparam int CW = $clog2(LIMIT + 1);

  logic [CW-1:0] idle_cycles;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      idle_cycles <= '0;
      stalled     <= 1'b0;
    end else begin
      if (!busy || progress)
        idle_cycles <= '0;
      else if (idle_cycles != CW'(LIMIT))
        idle_cycles <= idle_cycles + 1'b1;

      stalled <= busy && !progress && idle_cycles == CW'(LIMIT);
    end

endmodule
