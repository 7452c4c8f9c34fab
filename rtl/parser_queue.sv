module parser_queue #(
  parameter int WIDTH = 8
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

  logic [1:0][WIDTH-1:0] slot;
  logic [1:0]            count;
  logic                  tail;

  assign head      = slot[0];
  assign not_empty = count != '0;
  assign full      = count == 2'd2;
  assign tail      = 1'(count - 2'(pop));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      slot  <= '0;
      count <= '0;
    end else if (clear) begin
      count <= '0;
    end else begin
      if (pop)  slot[0]    <= slot[1];
      if (push) slot[tail] <= push_data;
      count <= count + 2'(push) - 2'(pop);
    end

endmodule
