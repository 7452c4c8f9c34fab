module egress_sequencer
  import ips_pkg::*;
#(
  parameter bit SENSOR = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [15:0]  timestamp,
  input  logic [15:0]  guard_limit,
  input  logic         overload_drop,

  input  logic         desc_valid,
  input  frame_desc_t  desc,
  output logic         desc_ready,

  // inspected good frames, announced to the export side after intake
  output logic         info_valid,
  output logic [15:0]  info_frame,
  output logic [10:0]  info_start,
  output logic [10:0]  info_len,
  output logic [10:0]  info_hdr,
  input  logic         info_ready,

  input  logic         verdict_valid,
  input  verdict_t     verdict,
  output logic         clearing,

  // verdict bits, kept for all ports in one block RAM outside
  output logic         bits_write,
  output logic [6:0]   bits_index,
  output logic [2:0]   bits_value,
  output logic [6:0]   bits_head,
  input  logic         bits_valid,
  input  logic [2:0]   bits_data,

  output logic         guard_valid,
  output logic [15:0]  guard_frame,
  input  logic         guard_ready,

  // line reads and the lines that come back
  output logic         job_valid,
  output logic [10:0]  job_line,
  output logic [6:0]   job_lines,
  input  logic         job_ready,
  input  logic         line_valid,
  input  logic [127:0] line_data,
  output logic         line_ready,
  input  logic [6:0]   lines_written,

  output logic         tx_valid,
  output logic [7:0]   tx_data,
  output logic         tx_last,
  output logic         tx_short_gap,
  input  logic         tx_ready,

  output logic         blk_valid,
  output tuple_t       blk_tuple,
  output logic [15:0]  blk_frame,
  input  logic         blk_ready,

  output logic         rel_valid,
  output logic [6:0]   rel_lines,

  output logic         busy,
  output logic         progress,
  output logic         inspected_pending,

  // forwarded, dropped, uninspected_forwarded, guarded
  output logic [3:0][31:0] counters
);

  // An entry is one row in the sensor and three in the inline variant,
  // whose rows of 72 bits take both block RAMs side by side, because a
  // narrower row needs a wider select in front of the write port.
  localparam int WORDS     = SENSOR ? 1 : 3;
  localparam int WORD_BITS = SENSOR ? 0 : 2;
  localparam int ROW_BITS  = SENSOR ? 36 : 72;
  localparam int STAMP_AT  = ROW_BITS - 16;
  localparam int CHUNK     = 8;
  // Lines in flight, below the 128 lines of a port in the line store and
  // above the 97 lines of a 1,518-byte frame plus one chunk, so that a whole
  // frame is on hand before it starts.
  localparam int CREDIT    = 120;
  // the inline queue stops short of 128 to bound the blocked-key window below
  localparam int QUEUE     = SENSOR ? 128 : 112;

  typedef logic [6:0] index_t;

  // up/down steps as one signed addend, so that a counter needs one adder
  function automatic logic [7:0] step8(input logic up, input logic down);
    return {{7{down && !up}}, up ^ down};
  endfunction

  function automatic logic [2:0] step3(input logic up, input logic down);
    return {{2{down && !up}}, up ^ down};
  endfunction

  // queue state
  logic [15:0]  head_no;
  logic [6:0]   head_low;
  logic [7:0]   count;
  logic [7:0]   stored;
  logic [7:0]   inspected_count;

  // verdict flags
  logic         set_head;
  logic         verdict_scan;
  logic         cleared_head;
  logic         cleared_scan;
  logic         decided_head;
  logic [3:0]   sweep_index;

  // the sensor keeps one word of an entry, so its address has no word bits
  function automatic logic [WORD_BITS+6:0] entry_addr(input index_t index, input logic [1:0] row);
    return (WORD_BITS+7)'({index, row} >> (2 - WORD_BITS));
  endfunction

  // descriptor store
  // an entry is read only once it is completely written
  frame_desc_t             incoming;
  logic                    writing;
  logic [2:0]              write_word;
  logic [ROW_BITS-1:0]     write_data;
  logic                    needs_verdict_in;
  logic                    accept;

  assign needs_verdict_in = desc.inspect && desc.good;
  // The announcement waits in a register of its own, so that intake does
  // not hang on the shared announcement arbiter of all four ports.
  logic info_held;
  logic queue_empty;

  assign accept     = desc_valid && desc_ready;
  assign info_valid = info_held;
  assign info_frame = incoming.frame_no;
  assign info_start = incoming.start_line;
  assign info_len   = incoming.frame_len;
  assign info_hdr   = incoming.hdr_len;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                               info_held <= 1'b0;
    else if (accept && needs_verdict_in)      info_held <= 1'b1;
    else if (info_ready)                      info_held <= 1'b0;

  // the frame state leads every first row, where the guard scan finds it
  logic [28:0] entry_head;

  assign entry_head = {incoming.timestamp, incoming.good, incoming.inspect, incoming.tcp, incoming.syn,
                       incoming.flow_status == FS_HIT || incoming.flow_status == FS_NEW, incoming.blocked,
                       incoming.lines};

  if (SENSOR) begin : g_short_entry
    assign write_data = {entry_head, 7'd0};
  end else begin : g_long_entry
    always_comb
      case (write_word[1:0])
        2'd0:    write_data = {entry_head, incoming.start_line, incoming.frame_len, incoming.hdr_len,
                               incoming.tuple[9:0]};
        2'd1:    write_data = incoming.tuple[81:10];
        default: write_data = {50'd0, incoming.tuple[103:82]};
      endcase
  end

  // shared read port, the release side first
  logic                    release_read;
  logic [WORD_BITS+6:0]    release_addr;
  logic                    scan_read;
  logic [WORD_BITS+6:0]    scan_addr;
  logic [ROW_BITS-1:0]     read_data;

  // The block output is registered twice more, first in the output register
  // of the block and then in a fabric register of fanout one, which is
  // placed beside the block. The clock-to-out of either block register
  // takes most of a core_clk period.
  logic [ROW_BITS-1:0] read_out;

`ifdef SYNTHESIS
  logic [13:0] write_addr;
  logic [13:0] read_addr;

  assign write_addr = {9'(entry_addr(incoming.frame_no[6:0], write_word[1:0])), 5'b01111};
  assign read_addr  = {9'(release_read ? release_addr : scan_addr), 5'b00000};

  for (genvar k = 0; k < ROW_BITS / 36; k++) begin : g_block
    logic [35:0] write_word_bits;
    logic [35:0] read_word_bits;

    assign write_word_bits = write_data[36*k +: 36];
    assign read_out[36*k +: 36] = read_word_bits;

    DP16KD #(
      .DATA_WIDTH_A(36), .DATA_WIDTH_B(36),
      .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"),
      .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"),
      .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
      .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
      .GSR("DISABLED")
    ) u_ebr (
      .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .WEA(writing), .RSTA(1'b0),
      .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
      .ADA13(write_addr[13]), .ADA12(write_addr[12]), .ADA11(write_addr[11]), .ADA10(write_addr[10]),
      .ADA9(write_addr[9]), .ADA8(write_addr[8]), .ADA7(write_addr[7]), .ADA6(write_addr[6]),
      .ADA5(write_addr[5]), .ADA4(write_addr[4]), .ADA3(write_addr[3]), .ADA2(write_addr[2]),
      .ADA1(write_addr[1]), .ADA0(write_addr[0]),
      .DIA17(write_word_bits[17]), .DIA16(write_word_bits[16]), .DIA15(write_word_bits[15]),
      .DIA14(write_word_bits[14]), .DIA13(write_word_bits[13]), .DIA12(write_word_bits[12]),
      .DIA11(write_word_bits[11]), .DIA10(write_word_bits[10]), .DIA9(write_word_bits[9]),
      .DIA8(write_word_bits[8]), .DIA7(write_word_bits[7]), .DIA6(write_word_bits[6]),
      .DIA5(write_word_bits[5]), .DIA4(write_word_bits[4]), .DIA3(write_word_bits[3]),
      .DIA2(write_word_bits[2]), .DIA1(write_word_bits[1]), .DIA0(write_word_bits[0]),
      .DOA17(read_word_bits[17]), .DOA16(read_word_bits[16]), .DOA15(read_word_bits[15]),
      .DOA14(read_word_bits[14]), .DOA13(read_word_bits[13]), .DOA12(read_word_bits[12]),
      .DOA11(read_word_bits[11]), .DOA10(read_word_bits[10]), .DOA9(read_word_bits[9]),
      .DOA8(read_word_bits[8]), .DOA7(read_word_bits[7]), .DOA6(read_word_bits[6]),
      .DOA5(read_word_bits[5]), .DOA4(read_word_bits[4]), .DOA3(read_word_bits[3]),
      .DOA2(read_word_bits[2]), .DOA1(read_word_bits[1]), .DOA0(read_word_bits[0]),
      .CLKB(clk), .CEB(release_read || scan_read), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
      .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
      .ADB13(read_addr[13]), .ADB12(read_addr[12]), .ADB11(read_addr[11]), .ADB10(read_addr[10]),
      .ADB9(read_addr[9]), .ADB8(read_addr[8]), .ADB7(read_addr[7]), .ADB6(read_addr[6]),
      .ADB5(read_addr[5]), .ADB4(read_addr[4]), .ADB3(read_addr[3]), .ADB2(read_addr[2]),
      .ADB1(read_addr[1]), .ADB0(read_addr[0]),
      .DIB17(write_word_bits[35]), .DIB16(write_word_bits[34]), .DIB15(write_word_bits[33]),
      .DIB14(write_word_bits[32]), .DIB13(write_word_bits[31]), .DIB12(write_word_bits[30]),
      .DIB11(write_word_bits[29]), .DIB10(write_word_bits[28]), .DIB9(write_word_bits[27]),
      .DIB8(write_word_bits[26]), .DIB7(write_word_bits[25]), .DIB6(write_word_bits[24]),
      .DIB5(write_word_bits[23]), .DIB4(write_word_bits[22]), .DIB3(write_word_bits[21]),
      .DIB2(write_word_bits[20]), .DIB1(write_word_bits[19]), .DIB0(write_word_bits[18]),
      .DOB17(read_word_bits[35]), .DOB16(read_word_bits[34]), .DOB15(read_word_bits[33]),
      .DOB14(read_word_bits[32]), .DOB13(read_word_bits[31]), .DOB12(read_word_bits[30]),
      .DOB11(read_word_bits[29]), .DOB10(read_word_bits[28]), .DOB9(read_word_bits[27]),
      .DOB8(read_word_bits[26]), .DOB7(read_word_bits[25]), .DOB6(read_word_bits[24]),
      .DOB5(read_word_bits[23]), .DOB4(read_word_bits[22]), .DOB3(read_word_bits[21]),
      .DOB2(read_word_bits[20]), .DOB1(read_word_bits[19]), .DOB0(read_word_bits[18]));
  end
`else
  (* no_rw_check *) logic [ROW_BITS-1:0] desc_mem [128 << WORD_BITS];
  logic [ROW_BITS-1:0] read_raw;

  always_ff @(posedge clk)
    if (writing) desc_mem[entry_addr(incoming.frame_no[6:0], write_word[1:0])] <= write_data;

  always_ff @(posedge clk)
    if (release_read || scan_read)
      read_raw <= desc_mem[release_read ? release_addr : scan_addr];

  always_ff @(posedge clk) read_out <= read_raw;
`endif

  always_ff @(posedge clk) read_data <= read_out;

  // release side
  typedef enum logic [2:0] {F_IDLE, F_READ, F_WAIT, F_BITS, F_SEARCH, F_JUDGE, F_DECIDE, F_FETCH} front_e;

  front_e      front;
  logic        leaving;
  logic        advance;
  index_t      head_index;
  logic [2:0]  read_word;
  logic        read_pending;
  logic        read_moving;
  logic        read_landed;
  logic [2:0]  land_word;
  logic        entry_good;
  logic        entry_inspect;
  logic        entry_tcp;
  logic        entry_syn;
  logic        entry_record;
  logic        entry_blocked;
  logic [6:0]  entry_lines;
  logic [10:0] entry_start;
  logic [10:0] entry_len;
  logic [10:0] entry_hdr;
  tuple_t      entry_tuple;
  logic [2:0]  entry_verdict;
  logic        bits_seen;

  assign head_index   = head_no[6:0];
  assign release_read = front == F_READ && read_word != 3'(WORDS);
  assign release_addr = entry_addr(head_index, read_word[1:0]);

  // verdict bits {drop, incomplete, guarded}
  tuple_t last_blocked;
  logic key_hit;
  logic drop_now;
  logic drop;
  logic need_block;

  // blocked-key list, searched before the decision
  logic list_recent;
  logic list_wanted;
  logic list_start;
  logic list_searching;
  logic list_found;
  logic list_append;

  assign list_wanted = !SENSOR && entry_tcp && !entry_blocked && list_recent && !bits_data[2] &&
                       !((bits_data[1] || bits_data[0]) && overload_drop);
  assign list_start  = front == F_BITS && bits_valid && bits_seen && list_wanted;

  // the decision is registered in a state of its own, ahead of its effects
  assign key_hit  = !SENSOR && list_found && entry_inspect && entry_tcp && !entry_syn;
  // a tap drops nothing but bad frames
  assign drop_now = !entry_good ||
                    (!SENSOR && entry_inspect && (entry_verdict[2] || entry_blocked || key_hit ||
                                                  ((entry_verdict[1] || entry_verdict[0]) && overload_drop)));

  // records for the transmit side, in release order
  typedef struct packed {
    logic        forward;
    logic        inspect;
    logic [6:0]  lines;
    logic [6:0]  fetch_lines;
    logic [10:0] frame_len;
    logic [10:0] hdr_len;
  } record_t;

  record_t    records [4];
  logic [1:0] record_wr;
  logic [1:0] record_rd;
  logic [2:0] record_count;
  logic       record_full;
  logic [2:0] forward_count;
  logic       record_push;
  logic       record_pop;
  record_t    record_in;
  logic       block_busy;
  logic       decide_go;

  assign decide_go = front == F_DECIDE && (SENSOR || !record_full) &&
                     !(need_block && block_busy);
  assign record_push = !SENSOR && decide_go;

  // line fetch
  logic        fetch_payload;
  logic [10:0] fetch_line;
  logic [6:0]  fetch_left;
  logic [6:0]  chunk;
  logic [6:0]  credit_used;
  logic        job_issue;
  logic        job_held;
  logic        line_take;
  logic [6:0]  header_lines;
  logic [6:0]  payload_lines;
  logic [6:0]  header_count;
  logic [6:0]  payload_count;
  logic [10:0] payload_bytes;

  // tests of the line counts, kept as flags to shorten the release term and
  // the line step
  logic        fetch_empty;
  logic        fetch_big;
  logic        payload_empty;

  assign record_in     = '{forward: !drop, inspect: entry_inspect, lines: entry_lines,
                           fetch_lines: header_lines + payload_lines, frame_len: entry_len, hdr_len: entry_hdr};
  assign payload_bytes = entry_len - entry_hdr;
  assign chunk         = fetch_big ? 7'(CHUNK) : fetch_left;
  assign header_count  = 7'((entry_hdr + 11'd15) >> 4);
  assign payload_count = 7'((payload_bytes + 11'd15) >> 4);
  assign job_issue     = front == F_FETCH && !fetch_empty && !job_held &&
                         credit_used <= 7'(CREDIT - CHUNK);
  assign job_valid     = job_held;
  assign line_take     = line_valid && line_ready;

  // a job waits in a register for the job arbiter that all ports share
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      job_held  <= 1'b0;
      job_line  <= '0;
      job_lines <= '0;
    end else if (job_issue) begin
      job_held  <= 1'b1;
      job_line  <= fetch_line;
      job_lines <= chunk;
    end else if (job_ready) begin
      job_held  <= 1'b0;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) credit_used <= '0;
    else        credit_used <= credit_used + (job_issue ? chunk : 7'd0) - 7'(line_take);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      front              <= F_IDLE;
      read_word          <= '0;
      read_pending       <= 1'b0;
      read_moving        <= 1'b0;
      read_landed        <= 1'b0;
      land_word          <= '0;
      entry_good         <= 1'b0;
      entry_inspect      <= 1'b0;
      entry_tcp          <= 1'b0;
      entry_syn          <= 1'b0;
      entry_record       <= 1'b0;
      entry_blocked      <= 1'b0;
      entry_lines        <= '0;
      entry_start        <= '0;
      entry_len          <= '0;
      entry_hdr          <= '0;
      entry_tuple        <= '0;
      entry_verdict      <= '0;
      fetch_payload      <= 1'b0;
      fetch_line         <= '0;
      fetch_left         <= '0;
      last_blocked       <= '0;
      header_lines       <= '0;
      payload_lines      <= '0;
      fetch_empty        <= 1'b1;
      fetch_big          <= 1'b0;
      payload_empty      <= 1'b1;
      drop               <= 1'b0;
      need_block         <= 1'b0;
      bits_seen          <= 1'b0;
    end else begin
      read_pending <= release_read;
      read_moving  <= read_pending;
      read_landed  <= read_moving;
      if (front == F_IDLE)  land_word <= '0;
      else if (read_landed) land_word <= land_word + 1'b1;
      if (read_landed)
        case (land_word[1:0])
          2'd0: begin
            {entry_good, entry_inspect, entry_tcp, entry_syn, entry_record, entry_blocked,
             entry_lines} <= read_data[STAMP_AT-1 -: 13];
            if (!SENSOR) {entry_start, entry_len, entry_hdr, entry_tuple[9:0]} <= 43'(read_data);
          end
          2'd1:    entry_tuple[81:10]  <= 72'(read_data);
          default: entry_tuple[103:82] <= 22'(read_data);
        endcase

      case (front)
        F_IDLE:
          if (stored != '0 && !advance) begin
            front     <= F_READ;
            read_word <= '0;
          end
        F_READ:
          if (read_word != 3'(WORDS)) read_word <= read_word + 1'b1;
          else if (!read_pending && !read_moving && !read_landed) front <= F_WAIT;
        F_WAIT:
          if (!(entry_good && entry_inspect)) begin
            entry_verdict <= 3'd0;
            front         <= F_JUDGE;
          end else if (decided_head) begin
            bits_seen <= 1'b0;
            front     <= F_BITS;
          end
        // the second read of the verdict bits is surely later than their write
        F_BITS:
          if (bits_valid) begin
            bits_seen <= 1'b1;
            if (bits_seen) begin
              entry_verdict <= bits_data;
              front         <= list_wanted ? F_SEARCH : F_JUDGE;
            end
          end
        F_SEARCH:
          if (!list_searching) front <= F_JUDGE;
        // The header fetch is set up ahead of the decision, so that its
        // registers need no enable from it. It is used only if the frame is
        // forwarded.
        F_JUDGE: begin
          header_lines  <= header_count;
          payload_lines <= payload_count;
          payload_empty <= payload_count == '0;
          fetch_payload <= 1'b0;
          fetch_line    <= entry_start;
          fetch_left    <= header_count;
          fetch_empty   <= header_count == '0;
          fetch_big     <= header_count > 7'(CHUNK);
          drop       <= drop_now;
          need_block <= !SENSOR && drop_now && entry_good && entry_inspect && entry_tcp && entry_record;
          front      <= F_DECIDE;
        end
        F_DECIDE:
          if (decide_go) begin
            if (need_block) last_blocked <= entry_tuple;
            if (!SENSOR && !drop) front <= F_FETCH;
            else                  front <= F_IDLE;
          end
        F_FETCH:
          if (job_issue) begin
            fetch_line  <= fetch_line + 11'(chunk);
            fetch_left  <= fetch_left - chunk;
            fetch_empty <= !fetch_big;
            fetch_big   <= fetch_left > 7'(2 * CHUNK);
          end else if (fetch_empty && !job_held) begin
            if (!fetch_payload && !payload_empty) begin
              fetch_payload <= 1'b1;
              fetch_line    <= entry_start + 11'(header_lines) + 11'd1;
              fetch_left    <= payload_lines;
              fetch_empty   <= 1'b0;
              fetch_big     <= payload_lines > 7'(CHUNK);
            end else begin
              front <= F_IDLE;
            end
          end
        default: front <= F_IDLE;
      endcase
    end

  // The head advances in the cycle after a frame leaves the front, from a
  // register, because the queue counts, the flags and the scan all follow
  // it. The front waits out that cycle before it reads the next entry.
  assign leaving = (front == F_DECIDE && decide_go && (SENSOR || drop)) ||
                   (front == F_FETCH && fetch_empty && !job_held && (fetch_payload || payload_empty));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) advance <= 1'b0;
    else        advance <= leaving;

  // block requests, the key is the one kept as last blocked
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      block_busy <= 1'b0;
      blk_frame  <= '0;
    end else if (front == F_DECIDE && decide_go && need_block) begin
      block_busy <= 1'b1;
      blk_frame  <= head_no;
    end else if (blk_ready) begin
      block_busy <= 1'b0;
    end

  assign blk_valid = block_busy;
  assign blk_tuple = last_blocked;

  // Blocked keys of the inline variant and the SYN restarts that lift them,
  // one entry of three 36-bit rows per deciding frame, in a ring of 128 in
  // one block RAM. The newest entry of a key within 128 frames decides. A
  // segment looked up before the block of its flow reached the table follows
  // the blocked frame by at most the 111 entries behind it in the queue plus
  // the frames that the parser holds past their lookup and those looked up
  // while the block waits for the flow engine, a few of each, so 128 frames
  // cover it. A window of 128 frames never holds more than 128 entries.
  // Every entry and every frame searched is TCP, so the protocol byte is
  // left out of the key.
  assign list_append = front == F_DECIDE && decide_go && (need_block || (!drop && entry_syn && list_found));

  if (SENSOR) begin : g_no_list
    logic list_unused;

    assign list_recent    = 1'b0;
    assign list_searching = 1'b0;
    assign list_found     = 1'b0;
    assign list_unused    = list_start ^ list_append;
  end else begin : g_list
    (* ram_style = "block", no_rw_check *) logic [35:0] list_mem [512];

    // rows written in the three cycles after the decision, while the entry
    // still holds the key
    logic [6:0]  write_slot;
    logic [1:0]  write_row;
    logic        list_writing;
    logic        write_restart;
    logic [7:0]  write_frame;
    logic [7:0]  filled;
    logic [7:0]  newest;
    logic [7:0]  newest_distance;
    logic        recent;

    // One row of the entry serves the write and, during a search, the
    // compare of the row on its way back, which never overlap.
    logic [1:0]  slice_row;
    logic [35:0] key_slice;
    logic [1:0]  issued_row;

    assign slice_row = list_writing ? write_row : issued_row;

    always_comb
      case (slice_row)
        2'd0:    key_slice = {write_restart, write_frame, entry_tuple[103:77]};
        2'd1:    key_slice = entry_tuple[76:41];
        default: key_slice = {3'd0, entry_tuple[40:8]};
      endcase

    always_ff @(posedge clk)
      if (list_writing) list_mem[{write_slot, write_row}] <= key_slice;

    // The list is emptied as soon as its newest entry leaves the window, and
    // an entry that follows the one before by more than 128 frames starts it
    // afresh. Entries of the list are then never more than 128 frames apart,
    // so the first one outside the window is at most 256 frames back and
    // eight bits of frame number tell it apart.
    assign newest_distance = head_no[7:0] - newest;
    assign list_recent     = recent;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        write_slot    <= '0;
        write_row     <= '0;
        list_writing  <= 1'b0;
        write_restart <= 1'b0;
        write_frame   <= '0;
        filled        <= '0;
        newest        <= '0;
        recent        <= 1'b0;
      end else begin
        recent <= list_append || (filled != '0 && (!newest_distance[7] || newest_distance == 8'd128));

        if (list_append) begin
          list_writing  <= 1'b1;
          write_row     <= '0;
          write_restart <= !need_block;
          write_frame   <= head_no[7:0];
          newest        <= head_no[7:0];
          filled        <= !recent ? 8'd1 : filled[7] ? filled : filled + 1'b1;
        end else begin
          if (!recent) filled <= '0;
          if (list_writing) begin
            write_row <= write_row + 1'b1;
            if (write_row == 2'd2) begin
              list_writing <= 1'b0;
              write_row    <= '0;
              write_slot   <= write_slot + 1'b1;
            end
          end
        end
      end

    // search from the newest entry back, one row per cycle; reads past the
    // last entry are let run and their rows ignored
    logic [6:0]  read_slot;
    logic [1:0]  read_row;
    logic [7:0]  entries_left;
    logic        read_now;
    logic        issued;
    logic        landed;
    logic        judged;
    logic [1:0]  landed_row;
    logic [1:0]  judged_row;
    logic [35:0] row_read;
    logic [35:0] row_landed;
    logic [35:0] expected;
    logic [7:0]  distance;
    logic        row_equal;
    logic        in_window;
    logic        restart_bit;
    logic        partial;
    logic        restart_seen;

    assign read_now = list_searching && !list_writing;

    // the block output lands in a register of fanout one beside the block,
    // and the landed row is judged in the cycle after
    assign distance = head_no[7:0] - row_landed[34:27];

    always_ff @(posedge clk) begin
      if (read_now) row_read <= list_mem[{read_slot, read_row}];
      row_landed  <= row_read;
      expected    <= key_slice;
      row_equal   <= row_landed[26:0] == expected[26:0] &&
                     (landed_row == 2'd0 || row_landed[35:27] == expected[35:27]);
      in_window   <= distance != '0 && (!distance[7] || distance == 8'd128);
      restart_bit <= row_landed[35];
    end

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        list_searching <= 1'b0;
        list_found     <= 1'b0;
        read_slot      <= '0;
        read_row       <= '0;
        entries_left   <= '0;
        issued         <= 1'b0;
        landed         <= 1'b0;
        judged         <= 1'b0;
        issued_row     <= '0;
        landed_row     <= '0;
        judged_row     <= '0;
        partial        <= 1'b0;
        restart_seen   <= 1'b0;
      end else begin
        issued     <= read_now;
        issued_row <= read_row;
        landed     <= issued && list_searching;
        landed_row <= issued_row;
        judged     <= landed && list_searching;
        judged_row <= landed_row;

        if (front == F_READ) list_found <= 1'b0;

        if (list_start) begin
          list_searching <= 1'b1;
          read_slot      <= list_writing ? write_slot : write_slot - 1'b1;
          read_row       <= '0;
          entries_left   <= filled;
          issued         <= 1'b0;
          landed         <= 1'b0;
          judged         <= 1'b0;
        end else if (list_searching) begin
          if (read_now) begin
            read_row <= read_row == 2'd2 ? 2'd0 : read_row + 1'b1;
            if (read_row == 2'd2) read_slot <= read_slot - 1'b1;
          end

          if (judged)
            case (judged_row)
              2'd0:
                if (!in_window) begin
                  list_searching <= 1'b0;
                end else begin
                  partial      <= row_equal;
                  restart_seen <= restart_bit;
                end
              2'd1:
                partial <= partial && row_equal;
              default:
                if (partial && row_equal) begin
                  list_searching <= 1'b0;
                  list_found     <= !restart_seen;
                end else begin
                  entries_left <= entries_left - 1'b1;
                  if (entries_left == 8'd1) list_searching <= 1'b0;
                end
            endcase
        end
      end
  end

  // transmit side
  record_t record_head;
  logic    unpack_started;
  logic    frame_offer;
  logic    frame_take;
  logic    tx_step;

  assign record_head = records[record_rd];

  always_ff @(posedge clk)
    if (record_push) records[record_wr] <= record_in;

  // A frame is offered to the MAC only when every line of it is in the line
  // store, so no line is ever late inside a frame, whatever the job arbiter
  // and the frame reader serve first. Lines arrive in order, so the lines on
  // hand beyond the head's own belong to later frames. The flag is cleared
  // in a cycle that changes the head, because it is taken from registers.
  logic [6:0] lines_taken;
  logic       frame_whole;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      lines_taken <= '0;
      frame_whole <= 1'b0;
    end else begin
      lines_taken <= lines_taken + 7'(line_take);
      frame_whole <= record_count != '0 && !record_pop && record_head.forward &&
                     7'(lines_written - lines_taken) >= record_head.fetch_lines;
    end

  assign frame_offer = frame_whole && !unpack_started;

  egress_unpack u_unpack (
    .clk(clk), .rst_n(rst_n),
    .frame_valid(frame_offer),
    .frame_len(record_head.frame_len), .hdr_len(record_head.hdr_len), .frame_ready(frame_take),
    .line_valid(line_valid), .line_data(line_data), .line_ready(line_ready),
    .byte_valid(tx_valid), .byte_data(tx_data), .byte_last(tx_last), .byte_ready(tx_ready));

  assign tx_step      = tx_valid && tx_ready;
  assign tx_short_gap = forward_count > 3'd1;
  assign record_pop   = record_count != '0 && (!record_head.forward || (tx_step && tx_last));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      record_wr      <= '0;
      record_rd      <= '0;
      record_count   <= '0;
      record_full    <= 1'b0;
      forward_count  <= '0;
      unpack_started <= 1'b0;
    end else begin
      if (record_push) record_wr <= record_wr + 1'b1;
      if (record_pop)  record_rd <= record_rd + 1'b1;
      record_count  <= record_count + step3(record_push, record_pop);
      if (record_push && !record_pop)      record_full <= record_count == 3'd3;
      else if (record_pop && !record_push) record_full <= 1'b0;
      forward_count <= forward_count + step3(record_push && record_in.forward,
                                             record_pop && record_head.forward);
      if (frame_offer && frame_take)
        unpack_started <= 1'b1;
      else if (record_pop)
        unpack_started <= 1'b0;
    end

  // released lines go back in arrival order
  logic release_now;
  logic release_inspected;

  always_comb begin
    if (SENSOR) begin
      release_now       = front == F_DECIDE && decide_go;
      rel_lines         = entry_lines;
      release_inspected = entry_inspect;
    end else begin
      release_now       = record_pop;
      rel_lines         = record_head.lines;
      release_inspected = record_head.inspect;
    end
  end

  assign rel_valid = release_now;

  // guard scan, kept as an offset from the head
  // Lookups are registered before they are acted on. A look taken while the
  // head moved under a scan at offset zero belongs to the old entry and is
  // taken again.
  typedef enum logic [2:0] {G_CHECK, G_LOOK, G_READ, G_LAND, G_DATA, G_WATCH, G_SEND} scan_e;

  scan_e       scan;
  logic [7:0]  scan_offset;
  index_t      scan_index;
  logic [15:0] scan_stamp;
  logic [15:0] age;
  logic        scan_step;
  logic        decided_here;
  logic        look_ready;
  logic        look_stale;

  assign scan_read   = scan == G_LOOK && look_ready && !look_stale && !decided_here;
  assign scan_addr   = entry_addr(scan_index, 2'd0);
  assign guard_valid = scan == G_SEND;

  always_comb begin
    scan_step = 1'b0;
    case (scan)
      G_LOOK:  scan_step = look_ready && !look_stale && decided_here;
      G_DATA:  scan_step = !read_data[STAMP_AT-1] || !read_data[STAMP_AT-2];
      G_WATCH: scan_step = decided_here;
      G_SEND:  scan_step = guard_ready;
      default: scan_step = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      scan         <= G_CHECK;
      scan_offset  <= '0;
      scan_index   <= '0;
      decided_here <= 1'b0;
      look_ready   <= 1'b0;
      look_stale   <= 1'b0;
      scan_stamp  <= '0;
      age         <= '0;
      guard_frame <= '0;
    end else begin
      age <= timestamp - scan_stamp;

      decided_here <= verdict_scan ^ cleared_scan;

      case (scan)
        G_CHECK: begin
          look_ready <= scan_offset < stored;
          look_stale <= advance && scan_offset == '0;
          scan       <= G_LOOK;
        end
        G_LOOK:
          if (scan_read && !release_read) scan <= G_READ;
          else                             scan <= G_CHECK;
        G_READ:
          scan <= G_LAND;
        G_LAND:
          scan <= G_DATA;
        G_DATA:
          if (scan_step) begin
            scan <= G_CHECK;
          end else begin
            scan       <= G_WATCH;
            scan_stamp <= read_data[STAMP_AT +: 16];
            age        <= '0;
          end
        G_WATCH:
          if (scan_step) begin
            scan <= G_CHECK;
          end else if (age > guard_limit) begin
            scan        <= G_SEND;
            guard_frame <= head_no + 16'(scan_offset);
          end
        G_SEND:
          if (scan_step) scan <= G_CHECK;
        default: scan <= G_CHECK;
      endcase

      // the head moves under a scan at offset zero without stepping it
      if (scan_step || (advance && scan_offset == '0)) scan_index <= scan_index + 1'b1;
      if (scan_step && !advance) scan_offset <= scan_offset + 1'b1;
      else if (!scan_step && advance && scan_offset != '0) scan_offset <= scan_offset - 1'b1;

      if (accept && queue_empty) begin
        scan_index  <= desc.frame_no[6:0];
        scan_offset <= '0;
      end
    end

  // verdict intake, registered twice
  // A verdict may arrive ahead of its descriptor, so it is kept for any
  // frame of the next 128. The window test compares the high bits only.
  // The tests against the head are taken in the first stage and corrected
  // for a release in that cycle, which keeps the head compare off the flag
  // write path.
  logic        arrival_held;
  logic [15:0] arrival_frame;
  logic [2:0]  arrival_bits;
  index_t      arrival_index;
  logic        in_window;
  logic        at_head;
  logic        past_window;
  logic        verdict_fits;
  logic        verdict_at_head;
  index_t      verdict_index;
  logic [2:0]  verdict_bits;
  logic [8:0]  head_high;
  logic [8:0]  head_next_high;
  index_t      head_after;

  assign head_no = {head_high, head_low};
  // the high halves follow the head in step, so they are never stale
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      head_high      <= '0;
      head_next_high <= 9'd1;
    end else if (accept && queue_empty) begin
      head_high      <= desc.frame_no[15:7];
      head_next_high <= desc.frame_no[15:7] + 1'b1;
    end else if (advance && head_no[6:0] == 7'd127) begin
      head_high      <= head_next_high;
      head_next_high <= head_next_high + 1'b1;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                     head_after <= 7'd1;
    else if (accept && queue_empty) head_after <= desc.frame_no[6:0] + 1'b1;
    else if (advance)               head_after <= head_after + 1'b1;

  // the flag bit of the head in its row, one-hot
  logic [7:0] head_select;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                     head_select <= 8'd1;
    else if (accept && queue_empty) head_select <= 8'd1 << desc.frame_no[6:4];
    else if (advance)               head_select <= 8'd1 << head_after[6:4];

  assign arrival_index = arrival_frame[6:0];
  assign in_window     = arrival_index >= head_index ? arrival_frame[15:7] == head_high
                                                     : arrival_frame[15:7] == head_next_high;
  assign at_head       = arrival_index == head_index;
  assign past_window   = at_head && arrival_frame[15:7] == head_next_high;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      arrival_held    <= 1'b0;
      arrival_frame   <= '0;
      arrival_bits    <= '0;
      verdict_fits    <= 1'b0;
      verdict_at_head <= 1'b0;
      verdict_index   <= '0;
      verdict_bits    <= '0;
    end else begin
      arrival_held    <= verdict_valid;
      arrival_frame   <= verdict.frame_no;
      arrival_bits    <= {verdict.drop, verdict.incomplete, verdict.guarded};
      verdict_fits    <= arrival_held && (advance ? (in_window && !at_head) || past_window : in_window);
      verdict_at_head <= advance ? arrival_index == head_after : at_head;
      verdict_index   <= arrival_index;
      verdict_bits    <= arrival_bits;
    end

  // An entry is decided while its verdict and cleared flags differ, so that
  // the verdict and the release each own the write port of one memory. The
  // flags are swept to zero in the 16 cycles after reset, with verdicts and
  // descriptors held off meanwhile.
  logic       verdict_on_head;
  logic [7:0] set_row;
  logic [7:0] clear_row;
  logic [7:0] set_scan;
  logic [7:0] set_verdict;
  logic [7:0] cleared_scan_row;
  logic [7:0] cleared_head_row;
  logic [7:0] cleared_verdict_row;
  logic [7:0] set_head_row;
  logic [7:0] release_row;
  logic       head_written;

  // the registered head rows are used only at a release, long after any
  // write to the head row, so the reads need no write bypass
  (* ram_style = "distributed", no_rw_check *) logic [7:0] set_mem [16];
  (* ram_style = "distributed", no_rw_check *) logic [7:0] cleared_mem [16];

  // A verdict that meets the release of its own entry must leave it
  // cleared, so the release then toggles the cleared flag. It does the same
  // for a decided entry, which it finds in the registered flag of the cycle
  // before and in a verdict written to the head in that cycle.
  assign verdict_on_head = verdict_fits && verdict_at_head;

  assign set_scan            = set_mem[scan_index[3:0]];
  assign set_verdict         = set_mem[verdict_index[3:0]];
  assign cleared_scan_row    = cleared_mem[scan_index[3:0]];
  assign cleared_head_row    = cleared_mem[head_index[3:0]];
  assign cleared_verdict_row = cleared_mem[verdict_index[3:0]];

  always_comb begin
    set_row = set_verdict;
    set_row[verdict_index[6:4]] = ~cleared_verdict_row[verdict_index[6:4]];
    clear_row = release_row ^ (head_select & {8{verdict_on_head || head_written || decided_head}});
  end

  logic [3:0] verdict_addr;
  logic [3:0] head_addr;

  assign verdict_addr = clearing ? sweep_index : verdict_index[3:0];
  assign head_addr    = clearing ? sweep_index : head_index[3:0];

  always_ff @(posedge clk)
    if (clearing || verdict_fits) set_mem[verdict_addr] <= clearing ? 8'd0 : set_row;

  always_ff @(posedge clk)
    if (clearing || advance) cleared_mem[head_addr] <= clearing ? 8'd0 : clear_row;

  assign set_head_row = set_mem[head_index[3:0]];
  assign set_head     = set_head_row[head_index[6:4]];
  assign bits_write   = verdict_fits;
  assign bits_index   = verdict_index;
  assign bits_value   = verdict_bits;
  assign bits_head    = head_index;
  assign verdict_scan = set_scan[scan_index[6:4]];
  assign cleared_head = cleared_head_row[head_index[6:4]];
  assign cleared_scan = cleared_scan_row[scan_index[6:4]];

  // The head flags are copied to registers, because the head stays put for
  // several cycles before each release and the flag rows are on the longest
  // core_clk paths otherwise.
  always_ff @(posedge clk) begin
    release_row  <= cleared_head_row;
    head_written <= verdict_on_head;
    decided_head <= set_head ^ cleared_head;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      clearing    <= 1'b1;
      sweep_index <= '0;
    end else if (clearing) begin
      sweep_index <= sweep_index + 1'b1;
      if (sweep_index == 4'd15) clearing <= 1'b0;
    end

  // The descriptor is copied whenever the store is free, and it holds from
  // the accepting cycle on, so that its wide enable skips the intake test.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                      incoming <= '0;
    else if (!writing && !info_held) incoming <= desc;

  // The inspected count takes its steps a cycle late, from registers, and
  // the pending flag also shows a frame taken in the cycle before, so the
  // flag is never low while an inspected frame is held.
  logic intake_inspected;
  logic release_counted;

  // Intake readiness and the empty queue are kept in registers, set from the
  // state that the next cycle will hold, because the accept fans out to the
  // head, the scan and the store and had no time left for their tests.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      desc_ready  <= 1'b0;
      queue_empty <= 1'b1;
    end else begin
      desc_ready <= !accept && !(writing && write_word != 3'(WORDS - 1)) &&
                    !(clearing && sweep_index != 4'd15) && !(count >= 8'(QUEUE) && !advance) &&
                    !(info_held && !info_ready);
      if (accept)       queue_empty <= 1'b0;
      else if (advance) queue_empty <= count == 8'd1;
    end

  // queue bookkeeping
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      head_low         <= '0;
      count            <= '0;
      stored           <= '0;
      writing          <= 1'b0;
      write_word       <= '0;
      inspected_count  <= '0;
      intake_inspected <= 1'b0;
      release_counted  <= 1'b0;
    end else begin
      if (accept) begin
        writing    <= 1'b1;
        write_word <= '0;
        if (queue_empty) head_low <= desc.frame_no[6:0];
      end else if (writing) begin
        if (write_word == 3'(WORDS - 1)) writing <= 1'b0;
        write_word <= write_word + 1'b1;
      end

      if (advance) head_low <= head_low + 1'b1;

      count  <= count + step8(accept, advance);
      stored <= stored + step8(writing && write_word == 3'(WORDS - 1), advance);

      intake_inspected <= accept && desc.inspect;
      release_counted  <= release_now && release_inspected;
      inspected_count  <= inspected_count + step8(intake_inspected, release_counted);
    end

  // counters
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      counters <= '0;
    end else if (front == F_DECIDE && decide_go) begin
      if (drop) counters[1] <= counters[1] + 1'b1;
      else      counters[0] <= counters[0] + 1'b1;
      if (!drop && !entry_inspect) counters[2] <= counters[2] + 1'b1;
      if (entry_inspect && entry_good && entry_verdict[0]) counters[3] <= counters[3] + 1'b1;
    end

  assign busy              = count != '0 || record_count != '0 || writing;
  assign progress          = rel_valid || tx_step;
  assign inspected_pending = inspected_count != '0 || intake_inspected;

endmodule
