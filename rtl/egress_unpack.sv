module egress_unpack (
  input  logic         clk,
  input  logic         rst_n,

  // one frame, header bytes then payload bytes, each part from a line boundary
  input  logic         frame_valid,
  input  logic [10:0]  frame_len,
  input  logic [10:0]  hdr_len,
  output logic         frame_ready,

  input  logic         line_valid,
  input  logic [127:0] line_data,
  output logic         line_ready,

  output logic         byte_valid,
  output logic [7:0]   byte_data,
  output logic         byte_last,
  input  logic         byte_ready
);

  logic        busy;
  logic        in_payload;
  logic [10:0] left;
  logic [10:0] header_left;
  logic [3:0]  offset;
  logic        header_end;
  logic        line_end;
  logic        step;

  // The ends of the frame, the header and the line are kept as flags one
  // step ahead, the line end for all three, so that a taken byte releases
  // its line through a single gate. The line release enables every register
  // of the next line.
  assign frame_ready = !busy;
  assign byte_valid  = busy && line_valid;
  assign byte_data   = line_data[8*offset +: 8];
  assign step        = byte_valid && byte_ready;
  assign line_ready  = step && line_end;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      busy        <= 1'b0;
      in_payload  <= 1'b0;
      left        <= '0;
      header_left <= '0;
      offset      <= '0;
      byte_last   <= 1'b0;
      header_end  <= 1'b0;
      line_end    <= 1'b0;
    end else if (!busy) begin
      if (frame_valid) begin
        busy        <= 1'b1;
        in_payload  <= hdr_len == '0;
        left        <= frame_len;
        header_left <= hdr_len;
        offset      <= '0;
        byte_last   <= frame_len == 11'd1;
        header_end  <= hdr_len == 11'd1;
        line_end    <= frame_len == 11'd1 || hdr_len == 11'd1;
      end
    end else if (step) begin
      left      <= left - 1'b1;
      byte_last <= left == 11'd2;
      if (!in_payload) header_left <= header_left - 1'b1;
      header_end <= !in_payload && !header_end && header_left == 11'd2;
      line_end   <= left == 11'd2 || (!in_payload && !header_end && header_left == 11'd2) ||
                    (!byte_last && !header_end && offset == 4'd14);
      if (byte_last) begin
        busy <= 1'b0;
      end else if (header_end) begin
        in_payload <= 1'b1;
        offset     <= '0;
      end else begin
        offset     <= offset + 1'b1;
      end
    end

endmodule
