module verifier_cluster
  import ips_pkg::*;
(
  input  logic            verify_clk,
  input  logic            verify_rst_n,

  output logic [7:0]      thread_free,

  // a start is followed by the program words of the same thread
  input  logic            start_valid,
  input  logic [2:0]      start_thread,
  input  verify_ctx_t     start_ctx,
  input  logic            copy_valid,
  input  logic [2:0]      copy_thread,
  input  logic [5:0]      copy_index,
  input  logic [35:0]     copy_word,
  input  logic            copy_last,

  // stop every thread of a frame
  input  logic            cancel_valid,
  input  cancel_t         cancel,

  output logic            res_valid,
  output verify_result_t  res,
  input  logic            res_ready,

  // payload reads
  output logic            rd_req,
  output logic [12:0]     rd_addr,
  input  logic            rd_gnt,
  input  logic            rd_valid,
  input  logic [127:0]    rd_data,

  output logic            busy
);

  localparam int T = THREADS;

  typedef enum logic [2:0] {
    S_FREE, S_LOAD, S_FETCH, S_FETCHING, S_EXEC, S_EXECUTING, S_SETTLE, S_DONE
  } state_e;

  typedef enum logic [2:0] {
    X_WINDOW, X_SEARCH, X_CONFIRM, X_BYTE, X_FINISH
  } xop_e;

  typedef struct packed {
    state_e             state;
    logic               killed;
    outcome_e           outcome;
    logic [1:0]         port;
    logic [15:0]        frame_no;
    logic [10:0]        pfx_line;
    logic [4:0]         pfx_len;
    logic [10:0]        payload_len;
    logic [10:0]        hit_end;
    logic               tcp;
    logic [6:0]         last;
    logic [6:0]         pc;
    logic [23:0]        sid;
    logic               drop;
    logic [3:0]         op;
    logic [31:0]        ins;
    logic [31:0]        val;
    logic [4:0]         left;
    logic [4:0]         count;
    logic [5:0]         content_pc;
    logic               pop;
    logic               resume;
    logic [7:0]         first;
    logic [7:0]         second;
    logic signed [12:0] pos;
    logic signed [12:0] limit;
    logic [15:0]        cand;
    logic [1:0]         chunk;
    logic signed [12:0] cursor;
    logic [31:0]        var0;
    logic [31:0]        var1;
    logic [12:0]        steps;
    logic [5:0]         depth;
    xop_e               xop;
    logic signed [12:0] bpos;
    logic [3:0]         digit;
    logic [31:0]        acc;
    logic               outside;
    logic signed [12:0] xpos;
    logic               xspan;
    logic               xnoline;
  } thread_t;

  thread_t th [T];

  function automatic logic [7:0] fold(input logic [7:0] b);
    return (b >= 8'h41 && b <= 8'h5a) ? (b | 8'h20) : b;
  endfunction

  function automatic logic [2:0] rotate_pick(input logic [T-1:0] want, input logic [2:0] last);
    logic [2:0] pick;
    pick = last;
    for (int i = T; i >= 1; i--)
      if (want[3'(32'(last) + i)])
        pick = 3'(32'(last) + i);
    return pick;
  endfunction

  function automatic logic [3:0] lowest(input logic [15:0] mask);
    logic [3:0] index;
    index = '0;
    for (int i = 15; i >= 0; i--)
      if (mask[i])
        index = 4'(i);
    return index;
  endfunction

  // the bytes from position p to p + count - 1 lie in two lines
  function automatic logic spans(input logic [3:0] offset, input logic [5:0] count);
    return 6'(offset) + count > 6'd16;
  endfunction

  function automatic logic [6:0] content_length(input logic [5:0] field);
    return 7'(field) + 7'd1;
  endfunction

  // memories: program slots, pattern of the current content, line pairs,
  // tuples and backtrack stacks
  logic [35:0]  program_ram [T * SLOT_WORDS];
  logic [31:0]  pattern_ram0 [T * 4];
  logic [31:0]  pattern_ram1 [T * 4];
  logic [31:0]  pattern_ram2 [T * 4];
  logic [31:0]  pattern_ram3 [T * 4];
  logic [127:0] line_ram [T * 2];
  logic [95:0]  tuple_ram [T];
  logic [30:0]  stack_ram [T * 32];

  // line slots, slot s holds a line whose number has bit 0 equal to s
  logic [T-1:0][1:0]       slot_ok, slot_pend;
  logic [T-1:0][1:0][10:0] slot_line;
  logic [T-1:0][10:0]      need_line;
  logic [T-1:0]            have0, have1;

  always_comb
    for (int t = 0; t < T; t++) begin
      have0[t] = slot_ok[t][need_line[t][0]] && slot_line[t][need_line[t][0]] == need_line[t];
      have1[t] = slot_ok[t][~need_line[t][0]] && slot_line[t][~need_line[t][0]] == 11'(need_line[t] + 11'd1);
    end

  // outstanding reads per thread
  logic        req_valid;
  logic [2:0]  req_thread;
  logic        req_slot;
  logic [3:0]  ret_valid;
  logic [3:0][2:0] ret_thread;
  logic [3:0]  ret_slot;
  logic [T-1:0] reading;

  always_comb
    for (int t = 0; t < T; t++) begin
      reading[t] = req_valid && req_thread == 3'(t);
      for (int i = 0; i < 4; i++)
        reading[t] |= ret_valid[i] && ret_thread[i] == 3'(t);
    end

  // fetch stage 0: pick a thread and read its next word
  logic [T-1:0] fetch_want;
  logic [2:0]   fetch_last;
  logic [2:0]   f0_thread;
  logic [30:0]  f0_entry;
  logic [5:0]   f0_addr;
  logic         f1_valid, f2_valid;
  logic [2:0]   f1_thread, f2_thread;
  logic         f1_end, f2_end;
  logic [30:0]  f1_entry, f2_entry;
  logic [35:0]  f1_word, f2_word;

  always_comb begin
    for (int t = 0; t < T; t++)
      fetch_want[t] = th[t].state == S_FETCH && !th[t].killed;
    f0_thread = rotate_pick(fetch_want, fetch_last);
    f0_entry  = stack_ram[{f0_thread, 5'(th[f0_thread].depth - 6'd1)}];
    f0_addr   = th[f0_thread].pop ? f0_entry[30:25] : th[f0_thread].pc[5:0];
  end

  always_ff @(posedge verify_clk) begin
    if (copy_valid)
      program_ram[{copy_thread, copy_index}] <= copy_word;
    f1_word <= program_ram[{f0_thread, f0_addr}];
  end

  always_ff @(posedge verify_clk or negedge verify_rst_n) begin
    if (!verify_rst_n) begin
      f1_valid   <= 1'b0;
      f2_valid   <= 1'b0;
      fetch_last <= '0;
    end else begin
      f1_valid <= |fetch_want;
      f2_valid <= f1_valid;
      if (|fetch_want)
        fetch_last <= f0_thread;
    end
  end

  always_ff @(posedge verify_clk) begin
    f1_thread <= f0_thread;
    f1_entry  <= f0_entry;
    f1_end    <= !th[f0_thread].pop && th[f0_thread].left == 0 && th[f0_thread].pc > th[f0_thread].last;
    f2_thread <= f1_thread;
    f2_entry  <= f1_entry;
    f2_end    <= f1_end;
    f2_word   <= f1_word;
  end

  // fetch stage 2: decode or absorb the word
  thread_t     fd;
  logic        fd_pattern_we;
  logic [1:0]  fd_pattern_lane;
  logic [1:0]  fd_pattern_chunk;
  logic [31:0] fd_pattern;

  function automatic logic [31:0] prefix_mask(input logic [5:0] length);
    return length == 0 ? 32'd0 : ~(32'hffff_ffff >> length);
  endfunction

  function automatic logic [31:0] fold_word(input logic [31:0] w, input logic nocase);
    logic [31:0] f;
    for (int i = 0; i < 4; i++)
      f[8*i +: 8] = nocase ? fold(w[8*i +: 8]) : w[8*i +: 8];
    return f;
  endfunction

  // set up a byte option, the offset field moves with the opcode
  function automatic thread_t byte_setup(input thread_t t, input logic [11:0] field, input logic relative,
                                         input logic [3:0] bytes, input logic binary);
    logic signed [12:0] base, p;
    thread_t            n;
    n       = t;
    base    = relative ? t.cursor : 13'sd0;
    p       = base + 13'(signed'(field));
    n.bpos  = p;
    n.digit = '0;
    n.acc   = '0;
    n.outside = p < -13'(signed'({1'b0, t.pfx_len})) ||
                p + 13'(signed'({1'b0, bytes})) > 13'(signed'({2'b0, t.payload_len}));
    n.xop     = X_BYTE;
    n.xpos    = p;
    n.xnoline = n.outside;
    n.xspan   = binary ? spans(p[3:0], 6'(bytes)) : 1'b0;
    n.state   = S_SETTLE;
    return n;
  endfunction

  always_comb begin
    thread_t t;
    logic [31:0] w;
    logic [3:0]  opcode;
    logic [6:0]  length;
    logic [4:0]  pattern_words;
    logic [4:0]  index;
    logic        ok;
    logic [95:0] tuple;

    t = th[f2_thread];
    w = f2_word[31:0];
    opcode = f2_word[35:32];
    tuple = tuple_ram[f2_thread];
    fd = t;
    fd_pattern_we = 1'b0;
    fd_pattern_lane = '0;
    fd_pattern_chunk = '0;
    fd_pattern = '0;
    length = 7'(w[28:23]) + 7'd1;
    pattern_words = 5'((length + 7'd3) >> 2);
    index = '0;
    ok = 1'b1;

    if (f2_end) begin
      fd.state   = S_DONE;
      fd.outcome = OUT_MATCH;
    end else if (t.left == 0) begin
      // instruction word
      fd.op    = opcode;
      fd.ins   = w;
      fd.count = '0;
      fd.pc    = t.pc + 7'd1;
      fd.state = S_FETCH;
      if (t.pop) begin
        fd.pop        = 1'b0;
        fd.resume     = 1'b1;
        fd.depth      = t.depth - 6'd1;
        fd.content_pc = f2_entry[30:25];
        fd.pc         = 7'(f2_entry[30:25]) + 7'd1;
        fd.pos        = 13'(signed'(f2_entry[24:12])) + 13'sd1;
        fd.limit      = 13'(signed'(f2_entry[11:0]));
      end else begin
        fd.content_pc = t.pc[5:0];
        fd.resume     = 1'b0;
      end
      case (opcode)
        OP_RULE: begin
          if ((w[30:29] == 2'd1 && !t.tcp) || (w[30:29] == 2'd2 && t.tcp) || w[30:29] == 2'd3) begin
            fd.state   = S_DONE;
            fd.outcome = OUT_NOMATCH;
          end
        end
        OP_HDR:   fd.left = 5'd4;
        OP_CONT:  fd.left = pattern_words;
        OP_CONTV: fd.left = pattern_words + 5'd1;
        OP_BTEST, OP_BJUMP: fd.left = 5'd1;
        OP_BEXT:  fd = byte_setup(fd, w[15:4], w[31], w[27:24], w[29:28] == 2'd0);
        default: begin
          fd.state   = S_DONE;
          fd.outcome = OUT_NOMATCH;
        end
      endcase
    end else begin
      // data word of the instruction in t.ins
      fd.left  = t.left - 5'd1;
      fd.count = t.count + 5'd1;
      fd.pc    = t.pc + 7'd1;
      fd.state = S_FETCH;
      index    = t.op == OP_CONTV ? t.count - 5'd1 : t.count;
      case (t.op)
        OP_HDR: begin
          case (t.count[1:0])
            2'd0: ok = (((tuple[95:64] ^ w) & prefix_mask(t.ins[17:12])) == 0) != t.ins[21];
            2'd1: ok = (((tuple[63:32] ^ w) & prefix_mask(t.ins[5:0])) == 0) != t.ins[20];
            2'd2: ok = (tuple[31:16] >= w[31:16] && tuple[31:16] <= w[15:0]) != t.ins[23];
            default: ok = (tuple[15:0] >= w[31:16] && tuple[15:0] <= w[15:0]) != t.ins[22];
          endcase
          if (!ok) begin
            fd.state   = S_DONE;
            fd.outcome = OUT_NOMATCH;
          end
        end
        OP_CONT, OP_CONTV: begin
          if (t.op == OP_CONTV && t.count == 0) begin
            fd.val = w;
          end else begin
            fd_pattern_we    = 1'b1;
            fd_pattern_lane  = index[1:0];
            fd_pattern_chunk = index[3:2];
            fd_pattern       = fold_word(w, t.ins[30]);
            if (index == 0) begin
              fd.first  = fd_pattern[7:0];
              fd.second = fd_pattern[15:8];
            end
          end
          if (t.left == 1) begin
            fd.cand    = '0;
            fd.chunk   = '0;
            fd.xnoline = 1'b1;
            fd.xspan   = 1'b0;
            fd.state   = S_SETTLE;
            fd.xop     = t.resume ? X_SEARCH : X_WINDOW;
            fd.resume  = 1'b0;
            if (t.resume) begin
              fd.xpos    = t.pos;
              fd.xnoline = 1'b0;
              fd.xspan   = spans(t.pos[3:0], t.limit - t.pos > 13'sd15 ? 6'd16 + 6'(content_length(t.ins[28:23]) > 1) :
                                 6'(t.limit - t.pos) + 6'd1 + 6'(content_length(t.ins[28:23]) > 1));
              if (t.pos > t.limit) begin
                fd.state = t.depth == 0 ? S_DONE : S_FETCH;
                fd.outcome = OUT_NOMATCH;
                fd.pop = t.depth != 0;
              end
            end
          end
        end
        default: begin
          fd.val = w;
          fd = byte_setup(fd, t.op == OP_BTEST ? t.ins[19:8] : t.ins[15:4], t.ins[31], t.ins[27:24],
                          t.ins[29:28] == 2'd0);
        end
      endcase
    end
  end

  always_ff @(posedge verify_clk) begin
    if (f2_valid && fd_pattern_we) begin
      case (fd_pattern_lane)
        2'd0: pattern_ram0[{f2_thread, fd_pattern_chunk}] <= fd_pattern;
        2'd1: pattern_ram1[{f2_thread, fd_pattern_chunk}] <= fd_pattern;
        2'd2: pattern_ram2[{f2_thread, fd_pattern_chunk}] <= fd_pattern;
        default: pattern_ram3[{f2_thread, fd_pattern_chunk}] <= fd_pattern;
      endcase
    end
    if (start_valid)
      tuple_ram[start_thread] <= start_ctx.tuple[103:8];
  end

  // execute stage a: pick a thread whose lines are present
  logic [T-1:0] exec_want;
  logic [2:0]   exec_last;
  logic [2:0]   xa_thread;
  logic         xb_valid, xc_valid, xd_valid;
  logic [2:0]   xb_thread, xc_thread, xd_thread;
  logic [255:0] xb_lines;
  logic [127:0] xb_pattern, xc_pattern;

  always_comb begin
    for (int t = 0; t < T; t++)
      exec_want[t] = th[t].state == S_EXEC && !th[t].killed &&
                     (th[t].xnoline || (have0[t] && (!th[t].xspan || have1[t])));
    xa_thread = rotate_pick(exec_want, exec_last);
  end

  always_ff @(posedge verify_clk or negedge verify_rst_n) begin
    if (!verify_rst_n) begin
      xb_valid  <= 1'b0;
      xc_valid  <= 1'b0;
      xd_valid  <= 1'b0;
      exec_last <= '0;
    end else begin
      xb_valid <= |exec_want;
      xc_valid <= xb_valid;
      xd_valid <= xc_valid;
      if (|exec_want)
        exec_last <= xa_thread;
    end
  end

  always_ff @(posedge verify_clk) begin
    logic lo;
    lo = need_line[xa_thread][0];
    xb_thread  <= xa_thread;
    xb_lines   <= {line_ram[{xa_thread, ~lo}], line_ram[{xa_thread, lo}]};
    xb_pattern <= {pattern_ram3[{xa_thread, th[xa_thread].chunk}], pattern_ram2[{xa_thread, th[xa_thread].chunk}],
                   pattern_ram1[{xa_thread, th[xa_thread].chunk}], pattern_ram0[{xa_thread, th[xa_thread].chunk}]};
  end

  // execute stage b: align, first arithmetic
  logic [135:0]       xc_window;
  logic signed [35:0] xc_start, xc_end;
  logic               xc_bounded;
  logic signed [12:0] xc_fast;
  logic signed [13:0] xc_room;
  logic [31:0]        xc_shifted;

  always_ff @(posedge verify_clk) begin
    thread_t            t;
    logic signed [35:0] base, offset, bound;
    logic [31:0]        operand0, operand1;

    t = th[xb_thread];
    xc_window  <= 136'(xb_lines >> {t.xpos[3:0], 3'b000});
    xc_pattern <= xb_pattern;
    xc_thread  <= xb_thread;

    operand0 = t.var0;
    operand1 = t.var1;
    base   = t.ins[31] ? 36'(t.cursor) : 36'sd0;
    if (t.op == OP_CONTV) begin
      offset = t.ins[22] ? 36'(t.ins[21] ? operand1 : operand0) : 36'(signed'(t.val[31:16]));
      bound  = t.ins[20] ? 36'(t.ins[19] ? operand1 : operand0) : 36'(t.val[15:0]);
      xc_bounded <= t.ins[20] || t.val[15:0] != 0;
    end else begin
      offset = 36'(signed'(t.ins[22:11]));
      bound  = 36'(t.ins[10:0]);
      xc_bounded <= t.ins[10:0] != 0;
    end
    xc_start <= base + offset;
    xc_end   <= base + offset + bound;
    xc_fast  <= 13'(signed'({2'b0, t.hit_end})) - 13'(content_length(t.ins[28:23])) + 13'sd1;
    xc_room  <= 14'(t.limit) - 14'(t.pos);
    xc_shifted <= t.acc << t.ins[20:16];
  end

  // execute stage c: compare, second arithmetic
  logic [15:0]        xd_match;
  logic               xd_equal;
  logic [31:0]        xd_value;
  logic               xd_digit_ok;
  logic signed [12:0] xd_start, xd_end;
  logic [31:0]        xd_rounded;
  logic signed [35:0] xd_jump;

  always_ff @(posedge verify_clk) begin
    thread_t            t;
    logic [7:0]         b [17];
    logic [7:0]         c;
    logic [6:0]         length, remain;
    logic signed [35:0] low, high, payload, start;
    logic [3:0]         value;
    logic               valid;
    logic [31:0]        word;

    t = th[xc_thread];
    xd_thread <= xc_thread;
    length = content_length(t.ins[28:23]);
    for (int i = 0; i < 17; i++)
      b[i] = t.ins[30] ? fold(xc_window[8*i +: 8]) : xc_window[8*i +: 8];

    // sixteen starts against the first two pattern bytes
    for (int i = 0; i < 16; i++)
      xd_match[i] <= b[i] == t.first && (length == 1 || b[i + 1] == t.second) && 14'sd0 + 14'(i) <= xc_room;

    // one chunk of the candidate
    remain = length - {t.chunk, 4'b0000};
    xd_equal <= 1'b1;
    for (int i = 0; i < 16; i++)
      if (7'(i) < remain && b[i] != xc_pattern[8*i +: 8])
        xd_equal <= 1'b0;

    // binary value or next digit
    word = '0;
    case (t.ins[27:24])
      4'd1: word = {24'd0, xc_window[7:0]};
      4'd2: word = t.ins[30] ? {16'd0, xc_window[15:8], xc_window[7:0]} : {16'd0, xc_window[7:0], xc_window[15:8]};
      default: word = t.ins[30] ? {xc_window[31:24], xc_window[23:16], xc_window[15:8], xc_window[7:0]}
                                : {xc_window[7:0], xc_window[15:8], xc_window[23:16], xc_window[31:24]};
    endcase
    c = xc_window[7:0];
    value = '0;
    valid = 1'b0;
    case (t.ins[29:28])
      2'd1: begin valid = c >= 8'h30 && c <= 8'h39; value = 4'(c - 8'h30); end
      2'd3: begin valid = c >= 8'h30 && c <= 8'h37; value = 4'(c - 8'h30); end
      default: begin
        if (c >= 8'h30 && c <= 8'h39) begin valid = 1'b1; value = 4'(c - 8'h30); end
        if (fold(c) >= 8'h61 && fold(c) <= 8'h66) begin valid = 1'b1; value = 4'(fold(c) - 8'h57); end
      end
    endcase
    case (t.ins[29:28])
      2'd0: xd_value <= word;
      2'd1: xd_value <= (t.acc << 3) + (t.acc << 1) + 32'(value);
      2'd2: xd_value <= {t.acc[27:0], value};
      default: xd_value <= {t.acc[28:0], value[2:0]};
    endcase
    xd_digit_ok <= valid;

    // window of a content, clamped to the buffer
    low     = -36'(signed'({1'b0, t.pfx_len}));
    payload = 36'(signed'({1'b0, t.payload_len}));
    start   = xc_start < low ? low : xc_start;
    if (t.ins[29] && 36'(xc_fast) > start)
      start = 36'(xc_fast);
    high    = (xc_bounded && xc_end < payload) ? xc_end : payload;
    high    = high - 36'(length);
    xd_start <= start > 36'sd2047 ? 13'sd2047 : 13'(start);
    xd_end   <= high < -36'sd2048 ? -13'sd2048 : 13'(high);

    // byte_extract and byte_jump value
    case (t.op == OP_BJUMP ? {t.ins[23], 1'b0} : t.ins[23:22])
      2'b01:   xd_rounded <= (xc_shifted + 32'd1) & ~32'd1;
      2'b10:   xd_rounded <= (xc_shifted + 32'd3) & ~32'd3;
      default: xd_rounded <= xc_shifted;
    endcase
    xd_jump <= 36'(t.bpos) + 36'(t.ins[27:24]) + 36'(signed'(t.val[31:16]));
  end

  // execute stage d: decide and write back
  thread_t xw;

  function automatic logic compare(input logic [2:0] operator, input logic [31:0] x, input logic [31:0] v);
    case (operator)
      3'd0: return x < v;
      3'd1: return x > v;
      3'd2: return x == v;
      3'd3: return (x & v) != 0;
      3'd4: return (x ^ v) != 0;
      3'd5: return x <= v;
      default: return x >= v;
    endcase
  endfunction

  always_comb begin
    thread_t            t;
    logic [6:0]         length;
    logic [12:0]        steps;
    logic               fail, advance;
    logic signed [12:0] p, next;
    logic [3:0]         low;
    logic [15:0]        rest;
    logic signed [35:0] target;
    logic [31:0]        operand;

    t = th[xd_thread];
    xw = t;
    length = content_length(t.ins[28:23]);
    steps = t.steps;
    fail = 1'b0;
    advance = 1'b0;
    low = lowest(t.cand);
    rest = t.cand & ~(16'd1 << low);
    p = t.pos + 13'(low);
    next = t.pos + 13'sd16;
    target = '0;
    operand = t.ins[7] ? (t.ins[6] ? t.var1 : t.var0) : t.val;
    xw.state = S_SETTLE;
    xw.xnoline = 1'b0;

    case (t.xop)
      X_WINDOW: begin
        if (xd_start > xd_end) begin
          fail = 1'b1;
        end else begin
          xw.pos   = xd_start;
          xw.limit = xd_end;
          xw.xop   = X_SEARCH;
          xw.xpos  = xd_start;
          xw.xspan = spans(xd_start[3:0], (xd_end - xd_start > 13'sd15 ? 6'd16 : 6'(xd_end - xd_start) + 6'd1) + 6'(length > 1));
        end
      end

      X_SEARCH: begin
        steps = steps + 13'd1;
        if (xd_match == 0) begin
          advance = 1'b1;
        end else begin
          xw.cand  = xd_match;
          xw.chunk = '0;
          xw.xop   = X_CONFIRM;
          xw.xpos  = t.pos + 13'(lowest(xd_match));
          xw.xspan = spans(4'(t.pos[3:0] + lowest(xd_match)), length > 16 ? 6'd16 : 6'(length));
        end
      end

      X_CONFIRM: begin
        if (t.chunk == 0)
          steps = steps + 13'(7'(length + 7'd15) >> 4);
        if (xd_equal && 7'({t.chunk, 4'b0000}) + 7'd16 >= length) begin
          xw.depth  = t.depth + 6'd1;
          xw.cursor = p + 13'(length);
          xw.state  = S_FETCH;
        end else if (xd_equal) begin
          xw.chunk = t.chunk + 2'd1;
          xw.xpos  = p + 13'({t.chunk + 2'd1, 4'b0000});
          xw.xspan = spans(xw.xpos[3:0], length - 7'({t.chunk + 2'd1, 4'b0000}) > 16 ? 6'd16
                                    : 6'(length - 7'({t.chunk + 2'd1, 4'b0000})));
        end else if (rest != 0) begin
          xw.cand  = rest;
          xw.chunk = '0;
          xw.xpos  = t.pos + 13'(lowest(rest));
          xw.xspan = spans(xw.xpos[3:0], length > 16 ? 6'd16 : 6'(length));
        end else begin
          advance = 1'b1;
        end
      end

      X_BYTE: begin
        if (t.digit == 0)
          steps = steps + 13'd1;
        if (t.outside || (t.ins[29:28] != 0 && !xd_digit_ok)) begin
          fail = 1'b1;
        end else begin
          xw.acc   = xd_value;
          xw.digit = t.digit + 4'd1;
          if (t.ins[29:28] == 0 || t.digit + 4'd1 == t.ins[27:24]) begin
            xw.xop     = X_FINISH;
            xw.xnoline = 1'b1;
          end else begin
            xw.xpos  = t.bpos + 13'(t.digit + 4'd1);
            xw.xspan = 1'b0;
          end
        end
      end

      default: begin
        xw.state = S_FETCH;
        case (t.op)
          OP_BTEST:
            fail = compare(t.ins[23:21], t.acc, operand) == t.ins[20];
          OP_BEXT: begin
            if (t.ins[21])
              xw.var1 = xd_rounded;
            else
              xw.var0 = xd_rounded;
            xw.cursor = t.bpos + 13'(t.ins[27:24]);
          end
          default: begin
            target = t.ins[22] ? 36'(xd_rounded) + 36'(signed'(t.val[31:16])) : xd_jump + 36'(xd_rounded);
            if (target < -36'(signed'({1'b0, t.pfx_len})) || target > 36'(signed'({1'b0, t.payload_len})))
              fail = 1'b1;
            else
              xw.cursor = 13'(target);
          end
        endcase
      end
    endcase

    // a search that runs past its last start fails the content
    if (advance) begin
      if (next > t.limit) begin
        fail = 1'b1;
      end else begin
        xw.pos   = next;
        xw.cand  = '0;
        xw.xop   = X_SEARCH;
        xw.xpos  = next;
        xw.xspan = spans(next[3:0], (t.limit - next > 13'sd15 ? 6'd16 : 6'(t.limit - next) + 6'd1) + 6'(length > 1));
      end
    end

    if (fail) begin
      xw.state   = t.depth == 0 ? S_DONE : S_FETCH;
      xw.outcome = OUT_NOMATCH;
      xw.pop     = t.depth != 0;
    end

    xw.steps = steps;
    if (steps > 13'(STEP_BUDGET)) begin
      xw.state   = S_DONE;
      xw.outcome = OUT_INCOMPLETE;
    end
  end

  // stack push on a content match
  always_ff @(posedge verify_clk) begin
    if (xd_valid && th[xd_thread].xop == X_CONFIRM && xw.depth != th[xd_thread].depth)
      stack_ram[{xd_thread, 5'(th[xd_thread].depth)}] <=
        {th[xd_thread].content_pc, th[xd_thread].pos + 13'(lowest(th[xd_thread].cand)), th[xd_thread].limit[11:0]};
  end

  // payload reads
  logic [T-1:0] line_want;
  logic [2:0]   line_last;
  logic [2:0]   line_thread;
  logic         line_slot;
  logic [10:0]  line_number;
  logic         line_load;

  always_comb begin
    for (int t = 0; t < T; t++) begin
      logic s0, s1;
      s0 = need_line[t][0];
      s1 = ~s0;
      line_want[t] = th[t].state == S_EXEC && !th[t].killed && !th[t].xnoline &&
                     ((!have0[t] && !slot_pend[t][s0]) || (th[t].xspan && have0[t] && !have1[t] && !slot_pend[t][s1]));
    end
    line_thread = rotate_pick(line_want, line_last);
    line_slot   = have0[line_thread] ? ~need_line[line_thread][0] : need_line[line_thread][0];
    line_number = have0[line_thread] ? 11'(need_line[line_thread] + 11'd1) : need_line[line_thread];
    line_load   = |line_want && (!req_valid || rd_gnt);
  end

  assign rd_req = req_valid;

  always_ff @(posedge verify_clk or negedge verify_rst_n) begin
    if (!verify_rst_n) begin
      req_valid <= 1'b0;
      ret_valid <= '0;
      line_last <= '0;
    end else begin
      ret_valid <= {ret_valid[2:0], req_valid && rd_gnt};
      if (line_load) begin
        req_valid <= 1'b1;
        line_last <= line_thread;
      end else if (rd_gnt || (req_valid && th[req_thread].killed)) begin
        req_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge verify_clk) begin
    ret_thread <= {ret_thread[2:0], req_thread};
    ret_slot   <= {ret_slot[2:0], req_slot};
    if (line_load) begin
      req_thread <= line_thread;
      req_slot   <= line_slot;
      rd_addr    <= {th[line_thread].port, line_number};
    end
    if (rd_valid)
      line_ram[{ret_thread[3], ret_slot[3]}] <= rd_data;
    for (int t = 0; t < T; t++)
      need_line[t] <= 11'(th[t].pfx_line + 11'd1 + 11'(signed'(th[t].xpos[12:4])));
  end

  // thread state
  logic [2:0] result_last;
  logic [T-1:0] result_want;
  logic [2:0] result_thread;

  always_comb begin
    for (int t = 0; t < T; t++)
      result_want[t] = th[t].state == S_DONE && !reading[t];
    result_thread = rotate_pick(result_want, result_last);
  end

  always_ff @(posedge verify_clk or negedge verify_rst_n) begin
    if (!verify_rst_n) begin
      for (int t = 0; t < T; t++) begin
        th[t] <= '0;
        th[t].state <= S_FREE;
      end
      slot_ok     <= '0;
      slot_pend   <= '0;
      slot_line   <= '0;
      res_valid   <= 1'b0;
      res         <= '0;
      result_last <= '0;
    end else begin
      // settle one cycle so that the needed lines are current
      for (int t = 0; t < T; t++)
        if (th[t].state == S_SETTLE)
          th[t].state <= S_EXEC;

      if (|fetch_want)
        th[f0_thread].state <= S_FETCHING;
      if (f2_valid)
        th[f2_thread] <= fd;
      if (|exec_want)
        th[xa_thread].state <= S_EXECUTING;
      if (xd_valid)
        th[xd_thread] <= xw;

      // line slots
      if (line_load) begin
        slot_ok[line_thread][line_slot]   <= 1'b0;
        slot_pend[line_thread][line_slot] <= 1'b1;
        slot_line[line_thread][line_slot] <= line_number;
      end
      if (rd_valid && ret_valid[3]) begin
        slot_ok[ret_thread[3]][ret_slot[3]]   <= 1'b1;
        slot_pend[ret_thread[3]][ret_slot[3]] <= 1'b0;
      end
      if (req_valid && !rd_gnt && th[req_thread].killed)
        slot_pend[req_thread][req_slot] <= 1'b0;

      // cancel, then report once the reads are back
      for (int t = 0; t < T; t++) begin
        if (cancel_valid && th[t].state != S_FREE && th[t].port == cancel.port && th[t].frame_no == cancel.frame_no)
          th[t].killed <= 1'b1;
        if (th[t].killed && !reading[t] &&
            (th[t].state == S_FETCH || th[t].state == S_EXEC || th[t].state == S_SETTLE)) begin
          th[t].state   <= S_DONE;
          th[t].outcome <= OUT_CANCELLED;
        end
      end

      // results
      if (res_valid && res_ready)
        res_valid <= 1'b0;
      if (|result_want && (!res_valid || res_ready)) begin
        res_valid <= 1'b1;
        res.thread   <= result_thread;
        res.port     <= th[result_thread].port;
        res.frame_no <= th[result_thread].frame_no;
        res.outcome  <= th[result_thread].killed ? OUT_CANCELLED : th[result_thread].outcome;
        res.sid      <= th[result_thread].sid;
        res.drop     <= th[result_thread].drop;
        th[result_thread].state <= S_FREE;
        result_last <= result_thread;
      end

      // start and program copy
      if (start_valid) begin
        th[start_thread]             <= '0;
        th[start_thread].state       <= S_LOAD;
        th[start_thread].port        <= start_ctx.port;
        th[start_thread].frame_no    <= start_ctx.frame_no;
        th[start_thread].pfx_line    <= start_ctx.pfx_line;
        th[start_thread].pfx_len     <= start_ctx.pfx_len;
        th[start_thread].payload_len <= start_ctx.payload_len;
        th[start_thread].hit_end     <= start_ctx.hit_end;
        th[start_thread].tcp         <= start_ctx.tcp;
        th[start_thread].xnoline     <= 1'b1;
        slot_ok[start_thread]        <= '0;
      end
      if (copy_valid && copy_index == 0) begin
        th[copy_thread].sid  <= copy_word[23:0];
        th[copy_thread].drop <= copy_word[31];
      end
      if (copy_valid && copy_last) begin
        th[copy_thread].state <= S_FETCH;
        th[copy_thread].last  <= {1'b0, copy_index};
      end
    end
  end

  always_comb
    for (int t = 0; t < T; t++)
      thread_free[t] = th[t].state == S_FREE;

  always_comb begin
    busy = res_valid;
    for (int t = 0; t < T; t++)
      busy |= th[t].state != S_FREE;
  end

endmodule
