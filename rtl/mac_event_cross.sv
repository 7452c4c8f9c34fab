module mac_event_cross (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_event,
  // the destination is up and can count
  input  logic src_dst_up,
  input  logic dst_clk,
  input  logic dst_rst_n,
  output logic dst_pulse
);

  // events wait while the destination is in reset, then leave four cycles apart
  logic [3:0] pending;
  logic [1:0] spacing;
  logic [1:0] up_count;
  logic       toggle;
  logic       send;

  assign send = pending != '0 && spacing == '0 && up_count == 2'd3;

  always_ff @(posedge src_clk or negedge src_rst_n)
    if (!src_rst_n) begin
      pending  <= '0;
      spacing  <= '0;
      up_count <= '0;
    end else begin
      if (src_event && !send && pending != '1) pending <= pending + 1'b1;
      else if (send && !src_event)            pending <= pending - 1'b1;
      if (send)               spacing <= 2'd3;
      else if (spacing != '0) spacing <= spacing - 1'b1;
      if (!src_dst_up)             up_count <= '0;
      else if (up_count != 2'd3)   up_count <= up_count + 1'b1;
    end

  // The toggle keeps its value through a source reset, because a toggle cleared by that reset
  // would reach the destination as an event at any point of its cycle. An event whose send is
  // cut by the reset is either sent whole or lost, since one flop decides.
  initial toggle = 1'b0;

  always_ff @(posedge src_clk)
    if (send) toggle <= ~toggle;

  logic       synced;
  logic       seen;
  logic [1:0] armed;

  cdc_sync u_sync (.clk(dst_clk), .rst_n(dst_rst_n), .d(toggle), .q(synced));

  // no pulse while the synchronizer catches up with the toggle after a destination reset
  always_ff @(posedge dst_clk or negedge dst_rst_n)
    if (!dst_rst_n) begin
      seen  <= 1'b0;
      armed <= '0;
    end else begin
      seen <= synced;
      if (armed != 2'd3) armed <= armed + 1'b1;
    end

  assign dst_pulse = armed == 2'd3 && synced != seen;

endmodule
