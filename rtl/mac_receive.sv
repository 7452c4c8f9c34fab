module mac_receive
  import ips_pkg::*;
  import crc32_pkg::*;
(
  input  logic        rx_clk,
  input  logic        rx_arst_n,

  // ddr samples, rising edge first
  input  logic [3:0]  rxd_rise,
  input  logic [3:0]  rxd_fall,
  input  logic        ctl_rise,
  input  logic        ctl_fall,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [12:0] time_gray,

  output logic        rxf_valid,
  output logic [17:0] rxf_data,
  input  logic        rxf_ready,
  output logic        rxf_flush,

  // rx_frames, rx_bytes, rx_fcs_errors, rx_length_errors, rx_overflows, rx_flushes
  output logic [5:0][31:0] counters
);

  localparam int FIFO_LOG2   = 11;
  localparam int MAX_DATA    = 1518;
  localparam int ADMIT_LEVEL = (1 << FIFO_LOG2) - MAX_DATA - 1;

  // status word error bits
  localparam int ERR_FCS    = 0;
  localparam int ERR_LENGTH = 1;
  localparam int ERR_RX     = 2;

  logic rx_rst_n;

  reset_sync u_rx_reset (.clk(rx_clk), .arst_n(rx_arst_n), .rst_n(rx_rst_n));

  logic       in_dv;
  logic       in_er;
  logic [7:0] in_byte;
  logic       in_preamble;
  logic       in_sfd;

  always_ff @(posedge rx_clk) begin
    in_dv       <= ctl_rise;
    in_er       <= ctl_rise ^ ctl_fall;
    in_byte     <= {rxd_fall, rxd_rise};
    in_preamble <= {rxd_fall, rxd_rise} == 8'h55;
    in_sfd      <= {rxd_fall, rxd_rise} == 8'hD5;
  end

  // stamp of the frame's first byte, which follows the core time until the rising-edge dv sample
  // of the frame arrives, so that it is never later than that byte at the pins
  logic [12:0] time_gray_rx;
  logic [12:0] frame_stamp;
  logic        stamp_open;

  cdc_sync #(.WIDTH(13)) u_time_sync (.clk(rx_clk), .rst_n(rx_rst_n), .d(time_gray), .q(time_gray_rx));

  function automatic logic [12:0] gray_to_binary(input logic [12:0] gray);
    logic [12:0] binary;
    binary[12] = gray[12];
    for (int i = 11; i >= 0; i--) binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

  // receive fifo
  logic            fifo_wr_valid;
  logic [17:0]     fifo_wr_data;
  logic            fifo_wr_ready;
  logic [FIFO_LOG2:0] fifo_level;
  logic            fifo_rd_valid;
  logic [17:0]     fifo_rd_data;
  logic            fifo_rd_ready;
  logic            fifo_rd_in_reset;

  cdc_fifo #(.WIDTH(18), .DEPTH_LOG2(FIFO_LOG2)) u_rx_fifo (
    .wr_clk(rx_clk), .wr_rst_n(rx_arst_n),
    .wr_valid(fifo_wr_valid), .wr_data(fifo_wr_data), .wr_ready(fifo_wr_ready),
    .wr_in_reset(), .wr_level(fifo_level),
    .rd_clk(core_clk), .rd_rst_n(core_rst_n),
    .rd_valid(fifo_rd_valid), .rd_data(fifo_rd_data), .rd_ready(fifo_rd_ready),
    .rd_in_reset(fifo_rd_in_reset));

  // read side stage
  // A receive reset clears the read side at once, so rd_valid falls and rd_in_reset rises at any
  // point of a core_clk cycle. stage_valid is the only flop that samples rd_valid, and the flush
  // reaches the core through its own synchronizer, which carries the up level so that the flush
  // is high while the core side is in reset. The stage takes nothing while the flush is high, so
  // the first word after the reset waits in the fifo until the flush has fallen.
  logic        read_up;
  logic        flush;
  logic        stage_valid;
  logic [17:0] stage_data;

  cdc_sync u_read_up_sync (.clk(core_clk), .rst_n(core_rst_n), .d(!fifo_rd_in_reset), .q(read_up));

  assign flush = !read_up;

  assign fifo_rd_ready = !flush && (!stage_valid || rxf_ready);

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)        stage_valid <= 1'b0;
    else if (flush)         stage_valid <= 1'b0;
    else if (fifo_rd_ready) stage_valid <= fifo_rd_valid;

  always_ff @(posedge core_clk)
    if (fifo_rd_ready) stage_data <= fifo_rd_data;

  assign rxf_valid = stage_valid;
  assign rxf_data  = stage_data;
  assign rxf_flush = flush;

  // receive state machine
  typedef enum logic [1:0] {RX_IDLE, RX_DATA, RX_STATUS, RX_DISCARD} rx_state_e;

  rx_state_e   rx_state;
  logic [31:0] rx_crc;
  logic [10:0] rx_count;
  logic [3:0][7:0] rx_delay;
  logic        rx_vlan;
  logic        rx_error;
  logic        rx_oversize;
  logic        rx_overflow_event;
  logic        rx_flush_event;

  logic        sfd_seen;
  logic        preamble_seen;
  logic        fifo_open;
  logic        fifo_room;
  logic        admit;
  logic        data_write;
  logic        length_bad;
  logic [2:0]  errors;

  assign sfd_seen   = in_dv && in_sfd && preamble_seen;
  assign admit      = fifo_room;
  assign data_write = rx_state == RX_DATA && in_dv && rx_count >= 11'd4 && rx_count < 11'(MAX_DATA + 4);
  assign length_bad = rx_count < 11'd64 || rx_count > (rx_vlan ? 11'd1522 : 11'd1518) || rx_oversize;

  assign errors[ERR_FCS]    = rx_crc != CRC_RESIDUE;
  assign errors[ERR_LENGTH] = length_bad;
  assign errors[ERR_RX]     = rx_error;

  // one register stage before the fifo
  logic        write_pending;
  logic [17:0] write_word;
  logic        refused;

  assign fifo_wr_valid = write_pending;
  assign fifo_wr_data  = write_word;

  // write side status
  // A core reset clears the write side at once, so wr_ready and the level change at any point of
  // an rx_clk cycle. Each is sampled by one flop, and a refusal is acted on in the cycle after the
  // fifo made it. wr_ready stays low for at least four edges, so a word sent in that cycle is
  // refused too and is not counted again. The admission level keeps the fifo from filling, so
  // wr_ready falls only in a reset.
  always_ff @(posedge rx_clk or negedge rx_rst_n)
    if (!rx_rst_n) begin
      fifo_open <= 1'b0;
      fifo_room <= 1'b0;
      refused   <= 1'b0;
    end else begin
      fifo_open <= fifo_wr_ready;
      fifo_room <= fifo_wr_ready && fifo_level < (FIFO_LOG2+1)'(ADMIT_LEVEL);
      refused   <= write_pending && !fifo_wr_ready;
    end

  always_ff @(posedge rx_clk or negedge rx_rst_n)
    if (!rx_rst_n) begin
      rx_state          <= RX_DISCARD;
      preamble_seen     <= 1'b0;
      rx_crc            <= CRC_INIT;
      rx_count          <= '0;
      rx_delay          <= '0;
      rx_vlan           <= 1'b0;
      rx_error          <= 1'b0;
      rx_oversize       <= 1'b0;
      rx_overflow_event <= 1'b0;
      rx_flush_event    <= 1'b0;
      write_pending     <= 1'b0;
      write_word        <= '0;
    end else begin
      rx_overflow_event <= 1'b0;
      rx_flush_event    <= refused && !rx_flush_event;
      write_pending     <= 1'b0;

      if (data_write && !refused) begin
        write_pending <= 1'b1;
        write_word    <= {RXK_DATA, 8'd0, rx_delay[3]};
      end
      if (rx_state == RX_STATUS && !refused) begin
        write_pending <= 1'b1;
        write_word    <= {(errors == '0 ? RXK_GOOD : RXK_BAD), frame_stamp, errors};
      end

      case (rx_state)
        // a restart in mid-frame must not find an sfd among the data
        RX_IDLE:
          if (!in_dv) begin
            preamble_seen <= 1'b0;
          end else if (in_preamble) begin
            preamble_seen <= 1'b1;
          end else if (!sfd_seen) begin
            rx_state <= RX_DISCARD;
          end else begin
            preamble_seen <= 1'b0;
            rx_crc      <= CRC_INIT;
            rx_count    <= '0;
            rx_vlan     <= 1'b0;
            rx_error    <= 1'b0;
            rx_oversize <= 1'b0;
            if (admit) rx_state <= RX_DATA;
            else begin
              rx_state          <= RX_DISCARD;
              rx_overflow_event <= 1'b1;
            end
          end

        RX_DATA:
          if (refused) begin
            rx_state <= in_dv ? RX_DISCARD : RX_IDLE;
          end else if (in_dv) begin
            rx_crc   <= crc32_byte(rx_crc, in_byte);
            rx_delay <= {rx_delay[2:0], in_byte};
            if (rx_count != '1) rx_count <= rx_count + 1'b1;
            else                rx_oversize <= 1'b1;
            if (in_er) rx_error <= 1'b1;
            if (rx_count == 11'd12 && in_byte == 8'h81) rx_vlan <= 1'b1;
            if (rx_count == 11'd13 && in_byte != 8'h00) rx_vlan <= 1'b0;
          end else begin
            rx_state <= RX_STATUS;
          end

        RX_STATUS:
          rx_state <= RX_IDLE;

        RX_DISCARD:
          if (!in_dv) rx_state <= RX_IDLE;
      endcase
    end

  // The synchronizer holds its reset value for two cycles after a receive reset, so the stamp
  // keeps following it until the third, even for a frame that has begun by then.
  logic [1:0] time_settle;

  assign stamp_open = time_settle != '0 || (!ctl_rise && (rx_state == RX_IDLE || rx_state == RX_DISCARD));

  always_ff @(posedge rx_clk or negedge rx_rst_n)
    if (!rx_rst_n) begin
      time_settle <= 2'd3;
      frame_stamp <= '0;
    end else begin
      if (time_settle != '0) time_settle <= time_settle - 1'b1;
      if (stamp_open)        frame_stamp <= gray_to_binary(time_gray_rx);
    end

  // rx events to core_clk
  logic overflow_pulse;
  logic flush_pulse;

  mac_event_cross u_overflow_cross (
    .src_clk(rx_clk), .src_rst_n(rx_rst_n), .src_event(rx_overflow_event), .src_dst_up(fifo_open),
    .dst_clk(core_clk), .dst_rst_n(core_rst_n), .dst_pulse(overflow_pulse));

  mac_event_cross u_flush_cross (
    .src_clk(rx_clk), .src_rst_n(rx_rst_n), .src_event(rx_flush_event), .src_dst_up(fifo_open),
    .dst_clk(core_clk), .dst_rst_n(core_rst_n), .dst_pulse(flush_pulse));

  // receive counters from the read stage
  logic [31:0] rx_frames;
  logic [31:0] rx_bytes;
  logic [31:0] rx_fcs_errors;
  logic [31:0] rx_length_errors;
  logic [31:0] rx_overflows;
  logic [31:0] rx_flushes;
  logic [10:0] read_count;
  logic        taken;
  logic [17:0] taken_word;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      rx_frames        <= '0;
      rx_bytes         <= '0;
      rx_fcs_errors    <= '0;
      rx_length_errors <= '0;
      rx_overflows     <= '0;
      rx_flushes       <= '0;
      read_count       <= '0;
      taken            <= 1'b0;
      taken_word       <= '0;
    end else begin
      taken      <= rxf_valid && rxf_ready;
      taken_word <= rxf_data;

      // a status word taken just before the flush still counts its frame
      if (flush)
        read_count <= '0;
      else if (taken && taken_word[17:16] == RXK_DATA)
        read_count <= read_count + 1'b1;
      else if (taken)
        read_count <= '0;

      if (taken && taken_word[17:16] != RXK_DATA) begin
        if (taken_word[17:16] == RXK_GOOD) begin
          rx_frames <= rx_frames + 1'b1;
          rx_bytes  <= rx_bytes + 32'(read_count);
        end
        if (taken_word[ERR_FCS] || taken_word[ERR_RX]) rx_fcs_errors <= rx_fcs_errors + 1'b1;
        if (taken_word[ERR_LENGTH])                    rx_length_errors <= rx_length_errors + 1'b1;
      end
      if (overflow_pulse) rx_overflows <= rx_overflows + 1'b1;
      if (flush_pulse)    rx_flushes   <= rx_flushes + 1'b1;
    end

  assign counters = {rx_flushes, rx_overflows, rx_length_errors, rx_fcs_errors, rx_bytes, rx_frames};

endmodule
