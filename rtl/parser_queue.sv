module parser_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             not_empty,
  output logic             full
);

  localparam int CW = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] slot;
  logic [CW-1:0]               count;
  logic [CW-1:0]               tail;

  assign head      = slot[0];
  assign not_empty = count != '0;
  assign full      = count == CW'(DEPTH);
  assign tail      = count - CW'(pop);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      slot  <= '0;
      count <= '0;
    end else if (clear) begin
      count <= '0;
    end else begin
      if (pop)
        for (int i = 0; i < DEPTH - 1; i++) slot[i] <= slot[i+1];
      if (push) slot[tail] <= push_data;
      count <= count + CW'(push) - CW'(pop);
    end

endmodule
