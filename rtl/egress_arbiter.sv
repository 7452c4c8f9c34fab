module egress_arbiter #(
  parameter int WIDTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [3:0]            in_valid,
  input  logic [3:0][WIDTH-1:0] in_data,
  output logic [3:0]            in_ready,

  output logic                  out_valid,
  output logic [1:0]            out_port,
  output logic [WIDTH-1:0]      out_data,
  input  logic                  out_ready
);

  logic [1:0] turn;
  logic [1:0] lowest;
  logic [1:0] above;
  logic [1:0] pick;
  logic       found;
  logic       chosen;
  logic [1:0] chosen_port;
  logic       load;

  // A winner is chosen in one cycle and its data taken in the next, both
  // from registers, so that neither the choice nor the data registers
  // wait on the crossing behind them. The output is loaded only while it is
  // empty. A port holds its request until it is taken, so one transfer
  // every second cycle is enough for every user.
  assign load = chosen && !out_valid;

  always_comb begin
    lowest = '0;
    above  = '0;
    found  = 1'b0;
    for (int i = 3; i >= 0; i--) begin
      if (in_valid[i]) lowest = 2'(i);
      if (in_valid[i] && 2'(i) >= turn) begin
        above = 2'(i);
        found = 1'b1;
      end
    end
    pick     = found ? above : lowest;
    in_ready = '0;
    in_ready[chosen_port] = load;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      turn        <= '0;
      chosen      <= 1'b0;
      chosen_port <= '0;
      out_valid   <= 1'b0;
      out_port    <= '0;
    end else begin
      if (load) begin
        chosen <= 1'b0;
        turn   <= chosen_port + 1'b1;
      end else if (!chosen && in_valid != '0) begin
        chosen      <= 1'b1;
        chosen_port <= pick;
      end

      if (load)           out_valid <= 1'b1;
      else if (out_ready) out_valid <= 1'b0;
      if (load) out_port <= chosen_port;
    end

  // The winner's data is copied into a register of its own port and the
  // others are cleared, so the output is a plain OR of four registers
  // instead of a wide select.
  logic [3:0][WIDTH-1:0] taken;

  always_ff @(posedge clk)
    for (int p = 0; p < 4; p++)
      if (load) taken[p] <= chosen_port == 2'(p) ? in_data[p] : '0;

  assign out_data = taken[0] | taken[1] | taken[2] | taken[3];

endmodule
