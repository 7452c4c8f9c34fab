// behavioural models, simulation only

module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);

  logic rise;
  logic fall;

  always_ff @(posedge SCLK or posedge RST)
    if (RST) rise <= 1'b0;
    else     rise <= D;

  always_ff @(negedge SCLK or posedge RST)
    if (RST) fall <= 1'b0;
    else     fall <= D;

  // q0 is the rising-edge sample, q1 the falling edge that follows it
  always_ff @(posedge SCLK or posedge RST)
    if (RST) begin
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      Q0 <= rise;
      Q1 <= fall;
    end

endmodule

module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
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

  // d0 leaves in the high phase, d1 in the low phase of the next cycle
  always_ff @(posedge SCLK or posedge RST)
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
