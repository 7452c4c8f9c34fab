module egress_path
  import ips_pkg::*;
#(
  parameter bit SENSOR = 1'b0
) (
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               verify_clk,
  input  logic               verify_rst_n,

  input  logic [15:0]        timestamp,
  input  logic [15:0]        guard_limit,
  input  logic               overload_drop,

  // descriptors from the parsers and released lines back to them
  input  logic [3:0]         desc_valid,
  input  frame_desc_t [3:0]  desc,
  output logic [3:0]         desc_ready,
  output logic [3:0]         rel_valid,
  output logic [3:0][6:0]    rel_lines,

  // transmit MACs (inline)
  output logic [3:0]         tx_valid,
  output logic [3:0][7:0]    tx_data,
  output logic [3:0]         tx_last,
  output logic [3:0]         tx_short_gap,
  input  logic [3:0]         tx_ready,

  // block requests to the flow engine (inline)
  output logic               blk_valid,
  output flow_req_t          blk,
  output logic [1:0]         blk_port,
  input  logic               blk_ready,

  // verify_clk side: dispatcher results
  input  logic               verdict_valid,
  input  verdict_t           verdict,
  output logic               verdict_ready,
  input  logic               alert_valid,
  input  alert_t             alert,
  output logic               alert_ready,
  output logic               guard_valid,
  output cancel_t            guard,
  input  logic               guard_ready,

  // payload read requester 0
  output logic               rd_req,
  output logic [12:0]        rd_addr,
  input  logic               rd_gnt,
  input  logic               rd_valid,
  input  logic [127:0]       rd_data,

  // upstream packet bytes to the bridge (verify_clk)
  output logic               exp_valid,
  output logic [7:0]         exp_data,
  input  logic               exp_ready,

  output logic               busy,
  output logic               progress,
  output logic               inspected_pending,

  // EGRESS block (core_clk) and EXPORT block (verify_clk)
  output logic [3:0][3:0][31:0] egress_counters,
  output logic [3:0][31:0]   export_counters
);

  typedef struct packed {
    logic [15:0] frame_no;
    logic [10:0] start_line;
    logic [10:0] frame_len;
    logic [10:0] hdr_len;
  } info_t;

  typedef struct packed {
    logic [10:0] line;
    logic [6:0]  lines;
  } job_t;

  typedef struct packed {
    logic [15:0] frame_no;
    tuple_t      tuple;
  } block_t;

  // per-port sequencers
  logic [3:0]          seq_verdict_valid;
  logic [3:0]          seq_clearing;
  verdict_t            core_verdict;
  logic [3:0]          seq_info_valid;
  logic [3:0]          seq_info_ready;
  info_t [3:0]         seq_info;
  logic [3:0]          seq_guard_valid;
  logic [3:0][15:0]    seq_guard_frame;
  logic [3:0]          seq_guard_ready;
  logic [3:0]          seq_job_valid;
  job_t [3:0]          seq_job;
  logic [3:0]          seq_job_ready;
  logic [3:0]          seq_line_valid;
  logic [3:0][127:0]   seq_line_data;
  logic [3:0]          seq_line_ready;
  logic [3:0][6:0]     seq_lines_written;
  logic [3:0]          seq_tx_valid;
  logic [3:0][7:0]     seq_tx_data;
  logic [3:0]          seq_tx_last;
  logic [3:0]          seq_tx_short_gap;
  logic [3:0]          seq_tx_ready;
  logic [3:0]          seq_blk_valid;
  block_t [3:0]        seq_blk;
  logic [3:0]          seq_blk_ready;
  logic [3:0]          seq_bits_write;
  logic [3:0][6:0]     seq_bits_index;
  logic [3:0][2:0]     seq_bits_value;
  logic [3:0][6:0]     seq_bits_head;
  logic [3:0]          seq_bits_valid;
  logic [2:0]          bits_data;
  logic [3:0]          seq_busy;
  logic [3:0]          seq_progress;
  logic [3:0]          seq_pending;

  for (genvar p = 0; p < 4; p++) begin : g_port
    egress_sequencer #(.SENSOR(SENSOR)) u_sequencer (
      .clk(core_clk), .rst_n(core_rst_n),
      .timestamp(timestamp), .guard_limit(guard_limit), .overload_drop(overload_drop),
      .desc_valid(desc_valid[p]), .desc(desc[p]), .desc_ready(desc_ready[p]),
      .info_valid(seq_info_valid[p]), .info_frame(seq_info[p].frame_no), .info_start(seq_info[p].start_line),
      .info_len(seq_info[p].frame_len), .info_hdr(seq_info[p].hdr_len), .info_ready(seq_info_ready[p]),
      .verdict_valid(seq_verdict_valid[p]), .verdict(core_verdict), .clearing(seq_clearing[p]),
      .bits_write(seq_bits_write[p]), .bits_index(seq_bits_index[p]), .bits_value(seq_bits_value[p]),
      .bits_head(seq_bits_head[p]), .bits_valid(seq_bits_valid[p]), .bits_data(bits_data),
      .guard_valid(seq_guard_valid[p]), .guard_frame(seq_guard_frame[p]), .guard_ready(seq_guard_ready[p]),
      .job_valid(seq_job_valid[p]), .job_line(seq_job[p].line), .job_lines(seq_job[p].lines),
      .job_ready(seq_job_ready[p]),
      .line_valid(seq_line_valid[p]), .line_data(seq_line_data[p]), .line_ready(seq_line_ready[p]),
      .lines_written(seq_lines_written[p]),
      .tx_valid(seq_tx_valid[p]), .tx_data(seq_tx_data[p]), .tx_last(seq_tx_last[p]),
      .tx_short_gap(seq_tx_short_gap[p]), .tx_ready(seq_tx_ready[p]),
      .blk_valid(seq_blk_valid[p]), .blk_tuple(seq_blk[p].tuple), .blk_frame(seq_blk[p].frame_no),
      .blk_ready(seq_blk_ready[p]),
      .rel_valid(rel_valid[p]), .rel_lines(rel_lines[p]),
      .busy(seq_busy[p]), .progress(seq_progress[p]), .inspected_pending(seq_pending[p]),
      .counters(egress_counters[p]));

    // a segment pairs ports 0 with 1 and 2 with 3
    if (SENSOR) begin : g_tap
      assign tx_valid[p]     = 1'b0;
      assign tx_data[p]      = '0;
      assign tx_last[p]      = 1'b0;
      assign tx_short_gap[p] = 1'b0;
      assign seq_tx_ready[p] = 1'b0;
    end else begin : g_segment
      assign tx_valid[p ^ 1]     = seq_tx_valid[p];
      assign tx_data[p ^ 1]      = seq_tx_data[p];
      assign tx_last[p ^ 1]      = seq_tx_last[p];
      assign tx_short_gap[p ^ 1] = seq_tx_short_gap[p];
      assign seq_tx_ready[p]     = tx_ready[p ^ 1];
    end
  end

  // verdicts into core_clk
  logic     pass_valid;
  verdict_t pass;
  logic     pass_ready;
  logic     core_verdict_valid;
  logic     verdict_in_reset_unused;
  logic [4:0] verdict_level_unused;
  logic     verdict_out_reset_unused;

  cdc_fifo #(.WIDTH($bits(verdict_t)), .DEPTH_LOG2(4)) u_verdict_cdc (
    .wr_clk(verify_clk), .wr_rst_n(verify_rst_n), .wr_valid(pass_valid), .wr_data(pass),
    .wr_ready(pass_ready), .wr_in_reset(verdict_in_reset_unused), .wr_level(verdict_level_unused),
    .rd_clk(core_clk), .rd_rst_n(core_rst_n), .rd_valid(core_verdict_valid), .rd_data(core_verdict),
    .rd_ready(seq_clearing == '0), .rd_in_reset(verdict_out_reset_unused));

  // verdicts wait in the fifo while the sequencers clear their flags after reset
  always_comb
    for (int p = 0; p < 4; p++)
      seq_verdict_valid[p] = core_verdict_valid && seq_clearing == '0 && core_verdict.port == 2'(p);

  // Verdict bits of every port in one block RAM. The sequencers keep the
  // same copy of each verdict, so the write takes its index and bits from
  // the first. Each port reads its head entry in one cycle of four. A read
  // that meets the write of its entry is not bypassed, because a sequencer
  // takes only its second read after the write.
  (* ram_style = "block", no_rw_check *) logic [2:0] bits_mem [512];
  logic [1:0]      bits_port;
  logic [1:0]      bits_turn;
  logic [2:0]      bits_read;
  logic [2:0]      bits_landed;
  logic [2:0][1:0] bits_reader;
  logic [3:1][9:0] bits_copies_unused;

  assign bits_port = {seq_bits_write[3] || seq_bits_write[2], seq_bits_write[3] || seq_bits_write[1]};

  always_ff @(posedge core_clk)
    if (seq_bits_write != '0) bits_mem[{bits_port, seq_bits_index[0]}] <= seq_bits_value[0];

  // the block output lands in a register of fanout one beside the block
  always_ff @(posedge core_clk) begin
    bits_read   <= bits_mem[{bits_turn, seq_bits_head[bits_turn]}];
    bits_landed <= bits_read;
    bits_data   <= bits_landed;
  end

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      bits_turn   <= '0;
      bits_reader <= '0;
    end else begin
      bits_turn   <= bits_turn + 1'b1;
      bits_reader <= {bits_reader[1:0], bits_turn};
    end

  always_comb begin
    for (int p = 1; p < 4; p++) bits_copies_unused[p] = {seq_bits_index[p], seq_bits_value[p]};
    for (int p = 0; p < 4; p++) seq_bits_valid[p] = bits_reader[2] == 2'(p);
  end

  // guard cancels into verify_clk
  logic        guard_any;
  logic [1:0]  guard_port;
  logic [15:0] guard_frame;
  logic        guard_accept;
  logic        guard_in_reset_unused;
  logic [2:0]  guard_level_unused;
  logic        guard_out_reset_unused;

  egress_arbiter #(.WIDTH(16)) u_guard_arbiter (
    .clk(core_clk), .rst_n(core_rst_n),
    .in_valid(seq_guard_valid), .in_data(seq_guard_frame), .in_ready(seq_guard_ready),
    .out_valid(guard_any), .out_port(guard_port), .out_data(guard_frame), .out_ready(guard_accept));

  cdc_fifo #(.WIDTH($bits(cancel_t)), .DEPTH_LOG2(2)) u_guard_cdc (
    .wr_clk(core_clk), .wr_rst_n(core_rst_n), .wr_valid(guard_any), .wr_data({guard_port, guard_frame}),
    .wr_ready(guard_accept), .wr_in_reset(guard_in_reset_unused), .wr_level(guard_level_unused),
    .rd_clk(verify_clk), .rd_rst_n(verify_rst_n), .rd_valid(guard_valid), .rd_data(guard),
    .rd_ready(guard_ready), .rd_in_reset(guard_out_reset_unused));

  // frame announcements into verify_clk
  // The inline variant exports only alert records, which need the frame
  // length alone, so its announcements leave out the line fields.
  localparam int INFO_BITS = SENSOR ? $bits(info_t) : 27;

  logic [3:0][INFO_BITS-1:0] info_offer;
  logic                 info_any;
  logic [1:0]           info_port;
  logic [INFO_BITS-1:0] info_data;
  logic                 info_accept;
  logic                 info_valid;
  logic [1:0]           info_port_v;
  logic [INFO_BITS-1:0] info_bits;
  info_t                info_v;
  logic                 info_in_reset_unused;
  logic [4:0]           info_level_unused;
  logic                 info_out_reset_unused;

  if (SENSOR) begin : g_full_info
    assign info_offer = seq_info;
    assign info_v     = info_bits;
  end else begin : g_short_info
    logic [3:0][21:0] info_lines_unused;

    for (genvar p = 0; p < 4; p++) begin : g_offer
      assign info_offer[p]        = {seq_info[p].frame_no, seq_info[p].frame_len};
      assign info_lines_unused[p] = {seq_info[p].start_line, seq_info[p].hdr_len};
    end

    assign info_v = '{frame_no: info_bits[26:11], start_line: '0, frame_len: info_bits[10:0], hdr_len: '0};
  end

  egress_arbiter #(.WIDTH(INFO_BITS)) u_info_arbiter (
    .clk(core_clk), .rst_n(core_rst_n),
    .in_valid(seq_info_valid), .in_data(info_offer), .in_ready(seq_info_ready),
    .out_valid(info_any), .out_port(info_port), .out_data(info_data), .out_ready(info_accept));

  cdc_fifo #(.WIDTH(2 + INFO_BITS), .DEPTH_LOG2(4)) u_info_cdc (
    .wr_clk(core_clk), .wr_rst_n(core_rst_n), .wr_valid(info_any), .wr_data({info_port, info_data}),
    .wr_ready(info_accept), .wr_in_reset(info_in_reset_unused), .wr_level(info_level_unused),
    .rd_clk(verify_clk), .rd_rst_n(verify_rst_n), .rd_valid(info_valid), .rd_data({info_port_v, info_bits}),
    .rd_ready(1'b1), .rd_in_reset(info_out_reset_unused));

  // block requests
  block_t blk_data;

  egress_arbiter #(.WIDTH($bits(block_t))) u_block_arbiter (
    .clk(core_clk), .rst_n(core_rst_n),
    .in_valid(seq_blk_valid), .in_data(seq_blk), .in_ready(seq_blk_ready),
    .out_valid(blk_valid), .out_port(blk_port), .out_data(blk_data), .out_ready(blk_ready));

  assign blk = '{op: FLOW_BLOCK, frame_no: blk_data.frame_no, tuple: blk_data.tuple,
                 next_seq: '0, tail: '0, tail_len: '0, blocked: 1'b1, restart: 1'b0};

  // frame reader, shared by forwarding or capture
  logic         job_valid;
  logic [1:0]   job_port;
  job_t         job;
  logic         job_ready;
  logic         line_valid;
  logic [127:0] line_data;
  logic         line_ready;

  logic         export_job_valid;
  logic [1:0]   export_job_port;
  job_t         export_job;
  logic         export_line_ready;

  frame_reader #(.FORWARD(!SENSOR)) u_reader (
    .verify_clk(verify_clk), .verify_rst_n(verify_rst_n), .core_clk(core_clk), .core_rst_n(core_rst_n),
    .job_valid(job_valid), .job_port(job_port), .job_line(job.line), .job_lines(job.lines),
    .job_ready(job_ready),
    .rd_req(rd_req), .rd_addr(rd_addr), .rd_gnt(rd_gnt), .rd_valid(rd_valid), .rd_data(rd_data),
    .line_valid(line_valid), .line_data(line_data), .line_ready(line_ready),
    .port_valid(seq_line_valid), .port_data(seq_line_data), .port_ready(seq_line_ready),
    .port_written(seq_lines_written));

  logic export_busy;
  logic export_progress;

  egress_export #(.SENSOR(SENSOR)) u_export (
    .clk(verify_clk), .rst_n(verify_rst_n),
    .info_valid(info_valid), .info_port(info_port_v), .info_frame(info_v.frame_no),
    .info_start(info_v.start_line), .info_len(info_v.frame_len), .info_hdr(info_v.hdr_len),
    .alert_valid(alert_valid), .alert(alert), .alert_ready(alert_ready),
    .verdict_valid(verdict_valid), .verdict(verdict), .verdict_ready(verdict_ready),
    .pass_valid(pass_valid), .pass(pass), .pass_ready(pass_ready),
    .job_valid(export_job_valid), .job_port(export_job_port), .job_line(export_job.line),
    .job_lines(export_job.lines), .job_ready(job_ready),
    .line_valid(line_valid), .line_data(line_data), .line_ready(export_line_ready),
    .exp_valid(exp_valid), .exp_data(exp_data), .exp_ready(exp_ready),
    .busy(export_busy), .progress(export_progress), .counters(export_counters));

  if (SENSOR) begin : g_capture_reads
    assign job_valid     = export_job_valid;
    assign job_port      = export_job_port;
    assign job           = export_job;
    assign line_ready    = export_line_ready;
    assign seq_job_ready = '0;
  end else begin : g_forward_reads
    logic       core_job_valid;
    logic [1:0] core_job_port;
    job_t       core_job;
    logic       core_job_ready;
    logic       job_in_reset_unused;
    logic [2:0] job_level_unused;
    logic       job_out_reset_unused;
    logic       export_job_valid_unused;
    logic [1:0] export_job_port_unused;
    job_t       export_job_unused;
    logic       export_line_ready_unused;

    egress_arbiter #(.WIDTH($bits(job_t))) u_job_arbiter (
      .clk(core_clk), .rst_n(core_rst_n),
      .in_valid(seq_job_valid), .in_data(seq_job), .in_ready(seq_job_ready),
      .out_valid(core_job_valid), .out_port(core_job_port), .out_data(core_job),
      .out_ready(core_job_ready));

    cdc_fifo #(.WIDTH(2 + $bits(job_t)), .DEPTH_LOG2(2)) u_job_cdc (
      .wr_clk(core_clk), .wr_rst_n(core_rst_n), .wr_valid(core_job_valid),
      .wr_data({core_job_port, core_job}), .wr_ready(core_job_ready),
      .wr_in_reset(job_in_reset_unused), .wr_level(job_level_unused),
      .rd_clk(verify_clk), .rd_rst_n(verify_rst_n), .rd_valid(job_valid), .rd_data({job_port, job}),
      .rd_ready(job_ready), .rd_in_reset(job_out_reset_unused));

    assign line_ready               = 1'b1;
    assign export_job_valid_unused  = export_job_valid;
    assign export_job_port_unused   = export_job_port;
    assign export_job_unused        = export_job;
    assign export_line_ready_unused = export_line_ready;
  end

  // status in core_clk
  // both export flags leave verify_clk from flops, and each export step flips the toggle
  logic export_work;
  logic export_toggle;
  logic export_work_core;
  logic export_toggle_core;
  logic export_toggle_seen;

  always_ff @(posedge verify_clk or negedge verify_rst_n)
    if (!verify_rst_n) begin
      export_work   <= 1'b0;
      export_toggle <= 1'b0;
    end else begin
      export_work   <= export_busy;
      export_toggle <= export_toggle ^ export_progress;
    end

  cdc_sync #(.WIDTH(2)) u_export_sync (
    .clk(core_clk), .rst_n(core_rst_n), .d({export_work, export_toggle}),
    .q({export_work_core, export_toggle_core}));

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) export_toggle_seen <= 1'b0;
    else             export_toggle_seen <= export_toggle_core;

  assign busy              = seq_busy != '0 || export_work_core;
  assign progress          = seq_progress != '0 || export_toggle_core != export_toggle_seen;
  assign inspected_pending = seq_pending != '0;

endmodule
