module ODDRX1F (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);

  logic d0_q;
  logic d1_q;
  logic high;
  logic low;

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      d0_q <= 1'b0;
      d1_q <= 1'b0;
      high <= 1'b0;
      low  <= 1'b0;
    end else begin
      d0_q <= D0;
      d1_q <= D1;
      high <= d0_q;
      low  <= d1_q;
    end

  assign Q = SCLK ? high : low;

endmodule

module IDDRX1F (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);

  logic rise;
  logic fall;

  always @(negedge SCLK)
    fall <= D;

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      rise <= 1'b0;
      Q0   <= 1'b0;
      Q1   <= 1'b0;
    end else begin
      Q0   <= rise;
      Q1   <= fall;
      rise <= D;
    end

endmodule
