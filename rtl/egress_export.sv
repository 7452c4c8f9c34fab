module egress_export
  import ips_pkg::*;
#(
  parameter bit SENSOR = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,

  // inspected good frames, from the core side
  input  logic         info_valid,
  input  logic [1:0]   info_port,
  input  logic [15:0]  info_frame,
  input  logic [10:0]  info_start,
  input  logic [10:0]  info_len,
  input  logic [10:0]  info_hdr,

  input  logic         alert_valid,
  input  alert_t       alert,
  output logic         alert_ready,

  // dispatcher verdicts in, verdicts to the core side out
  input  logic         verdict_valid,
  input  verdict_t     verdict,
  output logic         verdict_ready,
  output logic         pass_valid,
  output verdict_t     pass,
  input  logic         pass_ready,

  // frame reader, capture only
  output logic         job_valid,
  output logic [1:0]   job_port,
  output logic [10:0]  job_line,
  output logic [6:0]   job_lines,
  input  logic         job_ready,
  input  logic         line_valid,
  input  logic [127:0] line_data,
  output logic         line_ready,

  output logic         exp_valid,
  output logic [7:0]   exp_data,
  input  logic         exp_ready,

  output logic         busy,

  // alert_records, frames_exported, frames_not_exported, records_lost
  output logic [3:0][31:0] counters
);

  localparam int RECORDS_LOG2 = 4;
  localparam int FIFO_LOG2    = 12;

  // frame table, one entry per port and frame_no[6:0]
  // an entry never written reads as zero, so it needs its own valid bit
  typedef struct packed {
    logic        valid;
    logic [8:0]  tag;
    logic [10:0] start;
    logic [10:0] len;
    logic [10:0] hdr;
  } info_t;

  info_t       info_mem [512];
  info_t       info_read;
  logic        capture_lookup;
  logic        alert_lookup;
  logic [8:0]  lookup_index;

  always_ff @(posedge clk)
    if (info_valid)
      info_mem[{info_port, info_frame[6:0]}] <= '{valid: 1'b1, tag: info_frame[15:7], start: info_start,
                                                len: info_len, hdr: info_hdr};

  // alert records
  typedef struct packed {
    logic [1:0]  port;
    logic [15:0] frame_no;
    logic [23:0] sid;
    logic [2:0]  flags;
    logic [10:0] len;
  } record_t;

  alert_t  held_alert;
  logic    alert_busy;
  logic    alert_check;
  logic    alert_wait;
  logic    alert_decide;
  logic    alert_hit;
  logic [10:0] alert_len;
  logic    alert_found;
  record_t records [1 << RECORDS_LOG2];
  logic [RECORDS_LOG2-1:0] record_wr;
  logic [RECORDS_LOG2-1:0] record_rd;
  logic [RECORDS_LOG2:0]   record_count;
  logic    record_push;
  logic    record_pop;

  assign alert_ready  = !alert_busy;
  assign alert_lookup = alert_busy && !alert_check && !alert_wait && !alert_decide && !capture_lookup;
  assign alert_found  = alert_decide && alert_hit;
  assign record_push  = alert_found && !record_count[RECORDS_LOG2];

  // An alert can overtake its frame's announcement, so a miss is looked up
  // again. The table entry is copied to registers before it is compared,
  // because the block output has no register of its own and its
  // clock-to-out takes half a verify_clk period.
  logic [9:0] alert_entry;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      alert_busy   <= 1'b0;
      alert_check  <= 1'b0;
      alert_wait   <= 1'b0;
      alert_decide <= 1'b0;
      alert_entry  <= '0;
      alert_hit    <= 1'b0;
      alert_len    <= '0;
      held_alert   <= '0;
    end else begin
      alert_check  <= alert_lookup;
      alert_wait   <= alert_check;
      alert_decide <= alert_wait;
      alert_entry  <= {info_read.valid, info_read.tag};
      alert_hit    <= alert_entry == {1'b1, held_alert.frame_no[15:7]};
      if (alert_check) alert_len <= info_read.len;
      if (alert_valid && alert_ready) begin
        alert_busy <= 1'b1;
        held_alert <= alert;
      end else if (alert_found) begin
        alert_busy <= 1'b0;
      end
    end

  always_ff @(posedge clk)
    if (record_push)
      records[record_wr] <= '{port: held_alert.port, frame_no: held_alert.frame_no,
                              sid: held_alert.sid,
                              flags: {1'b0, held_alert.incomplete, held_alert.drop},
                              len: alert_len};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      record_wr    <= '0;
      record_rd    <= '0;
      record_count <= '0;
    end else begin
      if (record_push) record_wr <= record_wr + 1'b1;
      if (record_pop)  record_rd <= record_rd + 1'b1;
      record_count <= record_count + {{RECORDS_LOG2{record_pop && !record_push}}, record_push ^ record_pop};
    end

  // capture fifo bytes, bit 8 marks the end of a packet
  logic                 fifo_write;
  logic [8:0]           fifo_byte;
  logic [FIFO_LOG2:0]   fifo_free;
  logic [15:0]          packets;
  logic                 fifo_read;
  logic                 fifo_end_read;
  logic                 end_taken;
  logic                 out_valid;
  logic                 out_take;
  logic [8:0]           out_byte;

  logic capture_busy;
  logic capture_lost;
  logic [8:0] capture_index;
  logic [2:1][31:0] capture_counts;

  if (SENSOR) begin : g_capture
    // the read pointer never meets the write pointer on a valid byte
    (* no_rw_check *) logic [8:0] fifo_mem [1 << FIFO_LOG2];
    logic [FIFO_LOG2-1:0] fifo_wr;
    logic [FIFO_LOG2-1:0] fifo_rd;

    always_ff @(posedge clk)
      if (fifo_write) fifo_mem[fifo_wr] <= fifo_byte;

    always_ff @(posedge clk)
      if (fifo_read) out_byte <= fifo_mem[fifo_rd];

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        fifo_wr    <= '0;
        fifo_rd    <= '0;
        fifo_free  <= (FIFO_LOG2+1)'(1 << FIFO_LOG2);
        packets    <= '0;
      end else begin
        if (fifo_write) fifo_wr <= fifo_wr + 1'b1;
        if (fifo_read)  fifo_rd <= fifo_rd + 1'b1;
        fifo_free  <= fifo_free + {{FIFO_LOG2{fifo_write && !fifo_read}}, fifo_read ^ fifo_write};
        packets    <= packets + {{15{end_taken && !(fifo_write && fifo_byte[8])}},
                                 end_taken ^ (fifo_write && fifo_byte[8])};
      end

    // capture of flagged frames
    typedef enum logic [2:0] {C_IDLE, C_LOOKUP, C_LOAD, C_CHECK, C_HEADER, C_JOBS, C_BYTES, C_PASS} capture_e;

    capture_e    state;
    verdict_t    held;
    logic [10:0] frame_start;
    logic [10:0] frame_len;
    logic [10:0] frame_hdr;
    logic [9:0]  frame_entry;
    logic        frame_known;
    logic        exported;
    logic [2:0]  header_index;
    logic [2:0]  header_last;
    logic [7:0]  header_byte;
    logic        payload_job;
    logic [6:0]  header_lines;
    logic [6:0]  payload_lines;
    logic [10:0] payload_bytes;
    logic        unpack_ready;
    logic        byte_valid;
    logic [7:0]  byte_data;
    logic        byte_last;
    logic [12:0] frame_need;

    assign frame_known   = frame_entry == {1'b1, held.frame_no[15:7]};
    assign header_lines  = 7'((frame_hdr + 11'd15) >> 4);
    assign payload_bytes = frame_len - frame_hdr;
    assign payload_lines = 7'((payload_bytes + 11'd15) >> 4);
    assign frame_need    = 13'(frame_len) + 13'd10;

    // verdicts without alerts pass while a flagged frame is being read
    assign capture_lookup = state == C_LOOKUP;
    assign verdict_ready  = verdict.alerted ? state == C_IDLE : state != C_PASS && pass_ready;
    assign pass_valid     = state == C_PASS || (verdict_valid && !verdict.alerted);
    assign pass           = state == C_PASS ? held : verdict;

    always_comb
      case (header_index)
        3'd0:    header_byte = exported ? 8'hB2 : 8'hB3;
        3'd1:    header_byte = {6'd0, held.port};
        3'd2:    header_byte = held.frame_no[7:0];
        3'd3:    header_byte = held.frame_no[15:8];
        3'd4:    header_byte = frame_len[7:0];
        default: header_byte = {5'd0, frame_len[10:8]};
      endcase

    always_comb begin
      fifo_write = 1'b0;
      fifo_byte  = '0;
      if (state == C_HEADER) begin
        fifo_write = 1'b1;
        fifo_byte  = {header_index == header_last && !exported, header_byte};
      end else if (byte_valid) begin
        fifo_write = 1'b1;
        fifo_byte  = {byte_last, byte_data};
      end
    end

    // the header job and the unpacker start together
    assign job_valid = state == C_JOBS && (payload_job ? payload_lines != '0 : unpack_ready);
    assign job_port  = held.port;
    assign job_line  = payload_job ? frame_start + 11'(header_lines) + 11'd1 : frame_start;
    assign job_lines = payload_job ? payload_lines : header_lines;

    egress_unpack u_unpack (
      .clk(clk), .rst_n(rst_n),
      .frame_valid(state == C_JOBS && !payload_job && job_ready), .frame_len(frame_len), .hdr_len(frame_hdr),
      .frame_ready(unpack_ready),
      .line_valid(line_valid), .line_data(line_data), .line_ready(line_ready),
      .byte_valid(byte_valid), .byte_data(byte_data), .byte_last(byte_last), .byte_ready(1'b1));

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        state          <= C_IDLE;
        held           <= '0;
        frame_start    <= '0;
        frame_len      <= '0;
        frame_hdr      <= '0;
        frame_entry    <= '0;
        exported       <= 1'b0;
        header_index   <= '0;
        header_last    <= '0;
        payload_job    <= 1'b0;
        capture_counts <= '0;
        capture_lost   <= 1'b0;
      end else begin
        capture_lost <= 1'b0;
        case (state)
          C_IDLE:
            if (verdict_valid && verdict.alerted) begin
              held  <= verdict;
              state <= C_LOOKUP;
            end
          C_LOOKUP:
            state <= C_LOAD;
          C_LOAD: begin
            frame_start <= info_read.start;
            frame_len   <= info_read.len;
            frame_hdr   <= info_read.hdr;
            frame_entry <= {info_read.valid, info_read.tag};
            state       <= C_CHECK;
          end
          C_CHECK: begin
            header_index <= '0;
            if (frame_known && 13'(fifo_free) >= frame_need) begin
              exported    <= 1'b1;
              header_last <= 3'd5;
              state       <= C_HEADER;
              capture_counts[1] <= capture_counts[1] + 1'b1;
            end else if (fifo_free >= (FIFO_LOG2+1)'(4)) begin
              exported    <= 1'b0;
              header_last <= 3'd3;
              state       <= C_HEADER;
              capture_counts[2] <= capture_counts[2] + 1'b1;
            end else begin
              state <= C_PASS;
              capture_lost <= 1'b1;
            end
          end
          C_HEADER: begin
            header_index <= header_index + 1'b1;
            if (header_index == header_last) begin
              payload_job <= 1'b0;
              state       <= exported ? C_JOBS : C_PASS;
            end
          end
          C_JOBS:
            if (!payload_job) begin
              if (job_ready && unpack_ready) payload_job <= 1'b1;
            end else if (job_ready || payload_lines == '0) begin
              state <= C_BYTES;
            end
          C_BYTES:
            if (byte_valid && byte_last) state <= C_PASS;
          C_PASS:
            if (pass_ready) state <= C_IDLE;
          default: state <= C_IDLE;
        endcase
      end

    assign capture_busy  = state != C_IDLE;
    assign capture_index = {held.port, held.frame_no[6:0]};

  end else begin : g_inline
    assign fifo_write     = 1'b0;
    assign fifo_byte      = '0;
    assign fifo_free      = (FIFO_LOG2+1)'(1 << FIFO_LOG2);
    assign packets        = '0;
    assign out_byte       = '0;
    assign capture_lookup = 1'b0;
    assign verdict_ready  = pass_ready;
    assign pass_valid     = verdict_valid;
    assign pass           = verdict;
    assign job_valid      = 1'b0;
    assign job_port       = '0;
    assign job_line       = '0;
    assign job_lines      = '0;
    assign line_ready     = 1'b0;
    assign capture_busy   = 1'b0;
    assign capture_lost   = 1'b0;
    assign capture_index  = '0;
    assign capture_counts = '0;
  end

  assign lookup_index = capture_lookup ? capture_index : {held_alert.port, held_alert.frame_no[6:0]};

  always_ff @(posedge clk)
    if (capture_lookup || alert_lookup) info_read <= info_mem[lookup_index];

  // upstream packets, alert records first at each packet boundary
  typedef enum logic [1:0] {X_IDLE, X_RECORD, X_FRAME} export_e;

  export_e    export_state;
  logic [3:0] record_byte;
  record_t    record_head;
  logic [7:0] record_data;

  assign record_head = records[record_rd];

  always_comb
    case (record_byte)
      4'd0:    record_data = 8'hB1;
      4'd1:    record_data = {6'd0, record_head.port};
      4'd2:    record_data = record_head.frame_no[7:0];
      4'd3:    record_data = record_head.frame_no[15:8];
      4'd4:    record_data = record_head.sid[7:0];
      4'd5:    record_data = record_head.sid[15:8];
      4'd6:    record_data = record_head.sid[23:16];
      4'd7:    record_data = 8'd0;
      4'd8:    record_data = {5'd0, record_head.flags};
      4'd9:    record_data = record_head.len[7:0];
      default: record_data = {5'd0, record_head.len[10:8]};
    endcase

  assign out_take      = export_state == X_FRAME && out_valid && exp_ready;
  assign fifo_read     = export_state == X_FRAME && fifo_free != (FIFO_LOG2+1)'(1 << FIFO_LOG2) &&
                         (!out_valid || exp_ready);
  assign fifo_end_read = out_take && out_byte[8];
  assign exp_valid     = export_state == X_RECORD || (export_state == X_FRAME && out_valid);
  assign exp_data      = export_state == X_RECORD ? record_data : out_byte[7:0];
  assign record_pop    = export_state == X_RECORD && exp_ready && record_byte == 4'd10;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      export_state <= X_IDLE;
      record_byte  <= '0;
      out_valid    <= 1'b0;
      end_taken    <= 1'b0;
    end else begin
      // the packet count drops a cycle late, which keeps the block output off
      // the counter, and the idle test allows for it
      end_taken <= fifo_end_read;

      case (export_state)
        X_IDLE:
          if (record_count != '0) begin
            export_state <= X_RECORD;
            record_byte  <= '0;
          end else if (packets != 16'(end_taken)) begin
            export_state <= X_FRAME;
          end
        X_RECORD:
          if (exp_ready) begin
            record_byte <= record_byte + 1'b1;
            if (record_byte == 4'd10) export_state <= X_IDLE;
          end
        X_FRAME:
          if (fifo_end_read) export_state <= X_IDLE;
        default: export_state <= X_IDLE;
      endcase

      if (fifo_read)     out_valid <= 1'b1;
      else if (out_take) out_valid <= 1'b0;
    end

  // counters
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      counters[0] <= '0;
      counters[3] <= '0;
    end else begin
      if (record_push) counters[0] <= counters[0] + 1'b1;
      counters[3] <= counters[3] + 32'(2'(alert_found && record_count[RECORDS_LOG2]) + 2'(capture_lost));
    end

  assign counters[1] = capture_counts[1];
  assign counters[2] = capture_counts[2];

  assign busy = alert_busy || record_count != '0 || capture_busy || export_state != X_IDLE ||
                packets != '0;

endmodule
