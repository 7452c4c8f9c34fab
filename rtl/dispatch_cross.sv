module dispatch_cross
  import ips_pkg::*;
#(
  parameter logic [1:0] PORT = 2'd0
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        hit_wr_valid,
  input  hit_t        hit_wr,
  output logic        hit_wr_ready,
  input  logic        desc_wr_valid,
  input  frame_desc_t desc_wr,
  output logic        desc_wr_ready,
  output logic        wr_busy,

  input  logic        verify_clk,
  input  logic        verify_rst_n,
  output logic        hit_valid,
  output hit_t        hit,
  input  logic        hit_ready,
  output logic        desc_valid,
  output frame_desc_t desc,
  input  logic        desc_ready
);

  // Only the descriptor fields that the dispatcher reads cross. The others
  // leave as zero and the port number is a constant.
  typedef struct packed {
    logic [15:0] frame_no;
    logic [10:0] pfx_line;
    logic [4:0]  pfx_len;
    logic [10:0] payload_len;
    tuple_t      tuple;
    logic        tcp;
    logic [5:0]  hit_count;
    logic        hit_overflow;
  } carried_t;

  localparam int BITS    = $bits(carried_t);
  localparam int WORDS   = (BITS + 35) / 36;
  localparam int HIT_AW  = 6;
  localparam int DESC_AW = 4;
  localparam int HIT_LSB = 11;

  typedef logic [WORDS*36-1:0] padded_t;

  // either reset empties both sides
  logic both_rst_n;
  logic wr_srst_n;
  logic rd_srst_n;

  assign both_rst_n = core_rst_n & verify_rst_n;

  reset_sync u_wr_reset (.clk(core_clk), .arst_n(both_rst_n), .rst_n(wr_srst_n));
  reset_sync u_rd_reset (.clk(verify_clk), .arst_n(both_rst_n), .rst_n(rd_srst_n));

  function automatic logic [HIT_AW:0] bin2gray(input logic [HIT_AW:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [DESC_AW:0] desc_gray(input logic [DESC_AW:0] b);
    return b ^ (b >> 1);
  endfunction

  // One block holds both queues: 64 hits in rows 0 to 63, and 16
  // descriptors of eight rows from row 128, written as 36-bit words.
  (* ram_style = "block" *)
  logic [35:0] rows [512];

  logic [HIT_AW:0]  hit_rd_bin;
  logic [HIT_AW:0]  hit_rd_gray;
  logic [DESC_AW:0] desc_rd_bin;
  logic [DESC_AW:0] desc_rd_gray;
  logic             rd_up;

  // write side
  carried_t               carried;
  padded_t                padded;
  logic [WORDS-1:0][35:0] word_of;
  logic [35:0]            low_four;
  logic [35:0]            wr_word;
  logic [8:0]             wr_addr;
  logic [2:0]             wr_index;
  logic [HIT_AW:0]        hit_wr_bin;
  logic [HIT_AW:0]        hit_wr_gray;
  logic [HIT_AW:0]        hit_rd_gray_at_wr;
  logic [DESC_AW:0]       desc_wr_bin;
  logic [DESC_AW:0]       desc_wr_gray;
  logic [DESC_AW:0]       desc_rd_gray_at_wr;
  logic                   rd_side_up;
  logic                   wr_open;
  logic                   hit_full;
  logic                   desc_full;
  logic                   hit_write;
  logic                   desc_write;
  logic                   desc_commit;

  assign carried = '{frame_no: desc_wr.frame_no, pfx_line: desc_wr.pfx_line, pfx_len: desc_wr.pfx_len,
                     payload_len: desc_wr.payload_len, tuple: desc_wr.tuple, tcp: desc_wr.tcp,
                     hit_count: desc_wr.hit_count, hit_overflow: desc_wr.hit_overflow};
  assign padded  = padded_t'(carried);
  assign word_of = padded;

`ifdef SYNTHESIS
  buffer_select #(.WIDTH(36), .LEVELS(2)) u_word_select (
    .data(word_of[3:0]), .sel({36{wr_index[1:0]}}), .out(low_four));
`else
  assign low_four = word_of[wr_index[1:0]];
`endif

  // The last descriptor word carries few bits, so the other words take a
  // four-way select and a hit sits above those bits. The bits that a row
  // does not use are written with don't-care values.
  localparam int TAIL = BITS - 36 * (WORDS - 1);

  always_comb begin
    wr_word = low_four;
    if (wr_index[2]) wr_word[TAIL-1:0] = word_of[WORDS-1][TAIL-1:0];
    if (!desc_write) wr_word[HIT_LSB +: $bits(hit_t)] = hit_wr;
  end

  cdc_sync #(.WIDTH(HIT_AW+1)) u_hit_rd_sync (
    .clk(core_clk), .rst_n(wr_srst_n), .d(hit_rd_gray), .q(hit_rd_gray_at_wr));
  cdc_sync #(.WIDTH(DESC_AW+1)) u_desc_rd_sync (
    .clk(core_clk), .rst_n(wr_srst_n), .d(desc_rd_gray), .q(desc_rd_gray_at_wr));
  cdc_sync u_rd_up_sync (.clk(core_clk), .rst_n(wr_srst_n), .d(rd_up), .q(rd_side_up));

  assign wr_open     = wr_srst_n && rd_side_up;
  assign hit_full    = hit_wr_gray == {~hit_rd_gray_at_wr[HIT_AW:HIT_AW-1], hit_rd_gray_at_wr[HIT_AW-2:0]};
  assign desc_full   = desc_wr_gray ==
                       {~desc_rd_gray_at_wr[DESC_AW:DESC_AW-1], desc_rd_gray_at_wr[DESC_AW-2:0]};
  assign desc_write  = desc_wr_valid && wr_open && !desc_full;
  assign desc_commit = desc_write && wr_index == 3'(WORDS - 1);
  assign hit_write   = hit_wr_valid && wr_open && !hit_full && !desc_write;
  assign hit_wr_ready  = hit_write;
  assign desc_wr_ready = desc_commit;
  assign wr_addr     = desc_write ? {2'b01, desc_wr_bin[DESC_AW-1:0], wr_index}
                                  : {3'b000, hit_wr_bin[HIT_AW-1:0]};

  always_ff @(posedge core_clk)
    if (desc_write || hit_write) rows[wr_addr] <= wr_word;

  // busy lags the reads by the pointer crossing, which only makes it longer
  always_ff @(posedge core_clk or negedge wr_srst_n)
    if (!wr_srst_n) begin
      wr_index     <= '0;
      hit_wr_bin   <= '0;
      hit_wr_gray  <= '0;
      desc_wr_bin  <= '0;
      desc_wr_gray <= '0;
      wr_busy      <= 1'b0;
    end else begin
      wr_busy <= hit_write || desc_write || wr_index != '0 || hit_wr_gray != hit_rd_gray_at_wr ||
                 desc_wr_gray != desc_rd_gray_at_wr;
      if (desc_write) wr_index <= desc_commit ? 3'd0 : wr_index + 3'd1;
      if (hit_write) begin
        hit_wr_bin  <= hit_wr_bin + 1'b1;
        hit_wr_gray <= bin2gray(hit_wr_bin + 1'b1);
      end
      if (desc_commit) begin
        desc_wr_bin  <= desc_wr_bin + 1'b1;
        desc_wr_gray <= desc_gray(desc_wr_bin + 1'b1);
      end
    end

  // read side
  // A descriptor is read into the output register one word per cycle, and
  // its hits then follow through the output of the block, which both share.
  // The next descriptor is read once the last hit has been taken. The
  // matcher writes a frame's hits ahead of its descriptor, so they are there
  // by then. An entry is freed with its last read, because the block has
  // taken that address and the write side sees the pointer two cycles later.
  logic [HIT_AW:0]        hit_wr_gray_at_rd;
  logic [DESC_AW:0]       desc_wr_gray_at_rd;
  logic                   hit_empty;
  logic                   desc_empty;
  logic                   fetch_busy;
  logic                   fetch_start;
  logic                   fetch_read;
  logic [2:0]             fetch_index;
  logic                   hit_fetch;
  logic [5:0]             hits_left;
  logic                   load_valid;
  logic [2:0]             load_index;
  logic [8:0]             rd_addr;
  logic [35:0]            row_q;
  logic [WORDS-1:0][35:0] held;
  padded_t                held_bits;
  carried_t               out;

  cdc_sync #(.WIDTH(HIT_AW+1)) u_hit_wr_sync (
    .clk(verify_clk), .rst_n(rd_srst_n), .d(hit_wr_gray), .q(hit_wr_gray_at_rd));
  cdc_sync #(.WIDTH(DESC_AW+1)) u_desc_wr_sync (
    .clk(verify_clk), .rst_n(rd_srst_n), .d(desc_wr_gray), .q(desc_wr_gray_at_rd));

  assign held_bits   = held;
  assign out         = held_bits[BITS-1:0];
  assign hit_empty   = hit_rd_gray == hit_wr_gray_at_rd;
  assign desc_empty  = desc_rd_gray == desc_wr_gray_at_rd;
  assign fetch_start = !fetch_busy && !desc_valid && hits_left == '0 && !hit_valid && !desc_empty;
  assign fetch_read  = fetch_start || (fetch_busy && fetch_index != '0);
  assign hit_fetch   = hits_left != '0 && !hit_empty && (!hit_valid || hit_ready);
  assign rd_addr     = fetch_read ? {2'b01, desc_rd_bin[DESC_AW-1:0], fetch_index}
                                  : {3'b000, hit_rd_bin[HIT_AW-1:0]};

  always_ff @(posedge verify_clk)
    if (fetch_read || hit_fetch) row_q <= rows[rd_addr];

  always_ff @(posedge verify_clk or negedge rd_srst_n)
    if (!rd_srst_n) begin
      rd_up        <= 1'b0;
      hit_rd_bin   <= '0;
      hit_rd_gray  <= '0;
      desc_rd_bin  <= '0;
      desc_rd_gray <= '0;
      fetch_busy   <= 1'b0;
      fetch_index  <= '0;
      load_valid   <= 1'b0;
      load_index   <= '0;
      hits_left    <= '0;
      hit_valid    <= 1'b0;
      desc_valid   <= 1'b0;
    end else begin
      rd_up      <= 1'b1;
      load_valid <= fetch_read;
      load_index <= fetch_index;
      if (fetch_start) fetch_busy <= 1'b1;
      if (fetch_read) begin
        fetch_index <= fetch_index == 3'(WORDS - 1) ? 3'd0 : fetch_index + 3'd1;
        if (fetch_index == 3'(WORDS - 1)) begin
          desc_rd_bin  <= desc_rd_bin + 1'b1;
          desc_rd_gray <= desc_gray(desc_rd_bin + 1'b1);
        end
      end

      if (load_valid && load_index == 3'(WORDS - 1)) begin
        fetch_busy <= 1'b0;
        desc_valid <= 1'b1;
        hits_left  <= out.hit_count;
      end else begin
        if (desc_ready) desc_valid <= 1'b0;
        if (hit_fetch)  hits_left  <= hits_left - 1'b1;
      end

      if (hit_fetch) begin
        hit_rd_bin  <= hit_rd_bin + 1'b1;
        hit_rd_gray <= bin2gray(hit_rd_bin + 1'b1);
        hit_valid   <= 1'b1;
      end else if (hit_ready) begin
        hit_valid <= 1'b0;
      end
    end

  always_ff @(posedge verify_clk)
    for (int w = 0; w < WORDS; w++)
      if (load_valid && load_index == 3'(w)) held[w] <= row_q;

  assign hit = row_q[HIT_LSB +: $bits(hit_t)];

  always_comb begin
    desc              = '0;
    desc.port         = PORT;
    desc.frame_no     = out.frame_no;
    desc.pfx_line     = out.pfx_line;
    desc.pfx_len      = out.pfx_len;
    desc.payload_len  = out.payload_len;
    desc.tuple        = out.tuple;
    desc.tcp          = out.tcp;
    desc.hit_count    = out.hit_count;
    desc.hit_overflow = out.hit_overflow;
  end

  logic unused_fields;

  assign unused_fields = ^{desc_wr.port, desc_wr.start_line, desc_wr.lines, desc_wr.frame_len,
                           desc_wr.hdr_len, desc_wr.syn, desc_wr.good, desc_wr.inspect,
                           desc_wr.flow_status, desc_wr.in_order, desc_wr.blocked,
                           desc_wr.timestamp, held_bits[WORDS*36-1:BITS], row_q[35:HIT_LSB+$bits(hit_t)],
                           row_q[HIT_LSB-1:0]};

endmodule
