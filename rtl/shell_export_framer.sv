module shell_export_framer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       valid,
  input  logic [7:0] data,
  input  logic       ready,
  output logic       last
);

  localparam logic [7:0] PKT_ALERT   = 8'hB1;
  localparam logic [7:0] PKT_FRAME   = 8'hB2;
  localparam logic [7:0] PKT_NOFRAME = 8'hB3;

  // an alert is 11 bytes, a missing frame 4, a frame 6 plus its length
  logic [15:0] index;
  logic [7:0]  kind;
  logic [7:0]  length_low;
  logic [16:0] final_index;

  always_comb begin
    if (index == '0)
      last = data != PKT_ALERT && data != PKT_FRAME && data != PKT_NOFRAME;
    else if (kind == PKT_ALERT)
      last = index == 16'd10;
    else if (kind == PKT_NOFRAME)
      last = index == 16'd3;
    else if (index == 16'd5)
      last = {data, length_low} == '0;
    else
      last = index > 16'd5 && 17'(index) == final_index;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      index       <= '0;
      kind        <= '0;
      length_low  <= '0;
      final_index <= '0;
    end else if (valid && ready) begin
      index <= last ? '0 : index + 1'b1;
      if (index == '0)    kind        <= data;
      if (index == 16'd4) length_low  <= data;
      if (index == 16'd5) final_index <= 17'd5 + 17'({data, length_low});
    end

endmodule
