module shell_export_framer (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       in_valid,
  input  logic [7:0] in_data,
  output logic       in_ready,
  input  logic       in_cut,

  output logic       out_valid,
  output logic [7:0] out_data,
  output logic       out_last,
  input  logic       out_ready
);

  localparam logic [7:0] PKT_ALERT   = 8'hB1;
  localparam logic [7:0] PKT_FRAME   = 8'hB2;
  localparam logic [7:0] PKT_NOFRAME = 8'hB3;

  // packet boundaries, an alert is 11 bytes, a missing frame 4, a frame 6 plus its length
  logic [15:0] index;
  logic [7:0]  kind;
  logic [7:0]  length_low;
  logic [16:0] final_index;
  logic        last;

  always_comb begin
    if (index == '0)
      last = in_data != PKT_ALERT && in_data != PKT_FRAME && in_data != PKT_NOFRAME;
    else if (kind == PKT_ALERT)
      last = index == 16'd10;
    else if (kind == PKT_NOFRAME)
      last = index == 16'd3;
    else if (index == 16'd5)
      last = {in_data, length_low} == '0;
    else
      last = index > 16'd5 && 17'(index) == final_index;
  end

  // whole packets only
  // a datapath reset empties the crossing in the middle of a packet, and the host has no
  // framing to recover from a short one, so a packet is held until its last byte is in and
  // the bytes of a cut packet are dropped
  logic [8:0]  packet_mem [2048];
  logic [11:0] wr_ptr;
  logic [11:0] commit;
  logic [11:0] rd_ptr;
  logic        take;
  logic        written;
  logic        fetch;
  logic        head_valid;
  logic [8:0]  head;

  assign in_ready = !in_cut && (wr_ptr - rd_ptr) < 12'd2048;
  assign written  = in_valid && in_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      index       <= '0;
      kind        <= '0;
      length_low  <= '0;
      final_index <= '0;
      wr_ptr      <= '0;
      commit      <= '0;
    end else if (in_cut) begin
      index  <= '0;
      wr_ptr <= commit;
    end else if (written) begin
      index  <= last ? '0 : index + 1'b1;
      wr_ptr <= wr_ptr + 1'b1;
      if (last)           commit      <= wr_ptr + 1'b1;
      if (index == '0)    kind        <= in_data;
      if (index == 16'd4) length_low  <= in_data;
      if (index == 16'd5) final_index <= 17'd5 + 17'({in_data, length_low});
    end

  always_ff @(posedge clk)
    if (written) packet_mem[wr_ptr[10:0]] <= {last, in_data};

  // committed bytes are read a cycle ahead into the head register
  assign take  = head_valid && out_ready;
  assign fetch = rd_ptr != commit && (!head_valid || take);

  always_ff @(posedge clk)
    if (fetch) head <= packet_mem[rd_ptr[10:0]];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rd_ptr     <= '0;
      head_valid <= 1'b0;
    end else begin
      if (fetch) rd_ptr <= rd_ptr + 1'b1;
      if (fetch)     head_valid <= 1'b1;
      else if (take) head_valid <= 1'b0;
    end

  assign out_valid = head_valid;
  assign out_data  = head[7:0];
  assign out_last  = head[8];

endmodule
