module dispatch_cross
  import ips_pkg::*;
#(
  parameter logic [1:0] PORT = 2'd0
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        wr_valid,
  input  frame_desc_t wr_desc,
  output logic        wr_ready,
  output logic [4:0]  wr_level,

  input  logic        verify_clk,
  input  logic        verify_rst_n,
  output logic        rd_valid,
  output frame_desc_t rd_desc,
  input  logic        rd_ready
);

  // Only the fields that the dispatcher reads cross. The others leave as
  // zero and the port number is a constant.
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

  localparam int BITS  = $bits(carried_t);
  localparam int WORDS = (BITS + 35) / 36;
  localparam int AW    = 4;

  typedef logic [WORDS*36-1:0] padded_t;

  // either reset empties both sides
  logic both_rst_n;
  logic wr_srst_n;
  logic rd_srst_n;

  assign both_rst_n = core_rst_n & verify_rst_n;

  reset_sync u_wr_reset (.clk(core_clk), .arst_n(both_rst_n), .rst_n(wr_srst_n));
  reset_sync u_rd_reset (.clk(verify_clk), .arst_n(both_rst_n), .rst_n(rd_srst_n));

  function automatic logic [AW:0] bin2gray(input logic [AW:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [AW:0] gray2bin(input logic [AW:0] g);
    logic [AW:0] b;
    for (int i = AW; i >= 0; i--)
      b[i] = (i == AW) ? g[i] : (b[i+1] ^ g[i]);
    return b;
  endfunction

  // A descriptor takes eight rows of one block, written as 36-bit words.
  (* ram_style = "block" *)
  logic [35:0] rows [(1 << AW) * 8];

  logic [AW:0] rd_bin;
  logic [AW:0] rd_gray;
  logic        rd_up;

  // write side
  carried_t             carried;
  padded_t              padded;
  logic [WORDS-1:0][35:0] word_of;
  logic [35:0]          wr_word;
  logic [2:0]           wr_index;
  logic [AW:0]          wr_bin;
  logic [AW:0]          wr_gray;
  logic [AW:0]          rd_gray_at_wr;
  logic [AW:0]          rd_bin_at_wr;
  logic                 rd_side_up;
  logic                 wr_full;
  logic                 wr_write;
  logic                 wr_commit;

  assign carried = '{frame_no: wr_desc.frame_no, pfx_line: wr_desc.pfx_line, pfx_len: wr_desc.pfx_len,
                     payload_len: wr_desc.payload_len, tuple: wr_desc.tuple, tcp: wr_desc.tcp,
                     hit_count: wr_desc.hit_count, hit_overflow: wr_desc.hit_overflow};
  assign padded  = padded_t'(carried);
  assign word_of = padded;

  // The last word carries few bits, so the upper bits of a word take a
  // four-way select only and write don't-care values in the last word.
`ifdef SYNTHESIS
  localparam int TAIL = BITS - 36 * (WORDS - 1);

  logic [35:0] low_four;

  buffer_select #(.WIDTH(36), .LEVELS(2)) u_word_select (
    .data(word_of[3:0]), .sel({36{wr_index[1:0]}}), .out(low_four));

  always_comb begin
    wr_word = low_four;
    if (wr_index[2]) wr_word[TAIL-1:0] = word_of[WORDS-1][TAIL-1:0];
  end
`else
  assign wr_word = word_of[wr_index];
`endif

  cdc_sync #(.WIDTH(AW+1)) u_rd_ptr_sync (
    .clk(core_clk), .rst_n(wr_srst_n), .d(rd_gray), .q(rd_gray_at_wr));

  cdc_sync u_rd_up_sync (.clk(core_clk), .rst_n(wr_srst_n), .d(rd_up), .q(rd_side_up));

  assign rd_bin_at_wr = gray2bin(rd_gray_at_wr);
  assign wr_full      = wr_gray == {~rd_gray_at_wr[AW:AW-1], rd_gray_at_wr[AW-2:0]};
  assign wr_write     = wr_valid && wr_srst_n && rd_side_up && !wr_full;
  assign wr_commit    = wr_write && wr_index == 3'(WORDS - 1);
  assign wr_ready     = wr_commit;

  always_ff @(posedge core_clk)
    if (wr_write) rows[{wr_bin[AW-1:0], wr_index}] <= wr_word;

  // level lags by a cycle, which only makes it larger than the truth
  always_ff @(posedge core_clk or negedge wr_srst_n)
    if (!wr_srst_n) begin
      wr_index <= '0;
      wr_bin   <= '0;
      wr_gray  <= '0;
      wr_level <= '0;
    end else begin
      wr_level <= wr_bin - rd_bin_at_wr + (AW+1)'(wr_commit);
      if (wr_write) wr_index <= wr_commit ? 3'd0 : wr_index + 3'd1;
      if (wr_commit) begin
        wr_bin  <= wr_bin + 1'b1;
        wr_gray <= bin2gray(wr_bin + 1'b1);
      end
    end

  // read side
  // The words are read into the output register one per cycle. The entry is
  // freed with its last read, because the block has taken that address and
  // the write side sees the pointer only two cycles later.
  logic [AW:0]          wr_gray_at_rd;
  logic                 rd_empty;
  logic                 fetch_busy;
  logic                 fetch_start;
  logic                 fetch_read;
  logic [2:0]           fetch_index;
  logic                 load_valid;
  logic [2:0]           load_index;
  logic [35:0]          row_q;
  logic [WORDS-1:0][35:0] held;

  cdc_sync #(.WIDTH(AW+1)) u_wr_ptr_sync (
    .clk(verify_clk), .rst_n(rd_srst_n), .d(wr_gray), .q(wr_gray_at_rd));

  assign rd_empty    = rd_gray == wr_gray_at_rd;
  assign fetch_start = !fetch_busy && !rd_valid && !rd_empty;
  assign fetch_read  = fetch_start || (fetch_busy && fetch_index != '0);

  always_ff @(posedge verify_clk)
    if (fetch_read) row_q <= rows[{rd_bin[AW-1:0], fetch_index}];

  always_ff @(posedge verify_clk or negedge rd_srst_n)
    if (!rd_srst_n) begin
      rd_up       <= 1'b0;
      rd_bin      <= '0;
      rd_gray     <= '0;
      fetch_busy  <= 1'b0;
      fetch_index <= '0;
      load_valid  <= 1'b0;
      load_index  <= '0;
      rd_valid    <= 1'b0;
    end else begin
      rd_up      <= 1'b1;
      load_valid <= fetch_read;
      load_index <= fetch_index;
      if (fetch_start) fetch_busy <= 1'b1;
      if (fetch_read) begin
        fetch_index <= fetch_index == 3'(WORDS - 1) ? 3'd0 : fetch_index + 3'd1;
        if (fetch_index == 3'(WORDS - 1)) begin
          rd_bin  <= rd_bin + 1'b1;
          rd_gray <= bin2gray(rd_bin + 1'b1);
        end
      end
      if (load_valid && load_index == 3'(WORDS - 1)) begin
        fetch_busy <= 1'b0;
        rd_valid   <= 1'b1;
      end else if (rd_ready) begin
        rd_valid <= 1'b0;
      end
    end

  always_ff @(posedge verify_clk)
    for (int w = 0; w < WORDS; w++)
      if (load_valid && load_index == 3'(w)) held[w] <= row_q;

  padded_t  held_bits;
  carried_t out;

  assign held_bits = held;
  assign out       = held_bits[BITS-1:0];

  always_comb begin
    rd_desc              = '0;
    rd_desc.port         = PORT;
    rd_desc.frame_no     = out.frame_no;
    rd_desc.pfx_line     = out.pfx_line;
    rd_desc.pfx_len      = out.pfx_len;
    rd_desc.payload_len  = out.payload_len;
    rd_desc.tuple        = out.tuple;
    rd_desc.tcp          = out.tcp;
    rd_desc.hit_count    = out.hit_count;
    rd_desc.hit_overflow = out.hit_overflow;
  end

  logic unused_fields;

  assign unused_fields = ^{wr_desc.port, wr_desc.start_line, wr_desc.lines, wr_desc.frame_len,
                           wr_desc.hdr_len, wr_desc.syn, wr_desc.good, wr_desc.inspect,
                           wr_desc.flow_status, wr_desc.in_order, wr_desc.blocked,
                           wr_desc.timestamp, held_bits[WORDS*36-1:BITS]};

endmodule
