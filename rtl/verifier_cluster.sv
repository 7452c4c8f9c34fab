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

  // A content that matches is pushed for backtracking. The stack holds four
  // contents per thread. A fifth makes the program incomplete, so the
  // compiler must reject rules with more contents.
  localparam int STACK_LEVELS = 4;

  typedef enum logic [2:0] {
    S_FREE  = 3'd0,
    S_LOAD  = 3'd1,
    S_READY = 3'd2,
    S_DONE  = 3'd4
  } state_e;

  typedef enum logic [1:0] {
    R_INSTR, R_SEARCH, R_CONFIRM
  } resume_e;

  typedef enum logic [4:0] {
    P_INSTR, P_SKIP, P_CVAL, P_PAT0, P_BLOCK, P_WAIT, P_WAIT2, P_SEARCH, P_MATCHED, P_ALIGN,
    P_CONFIRM, P_BCHECK, P_BYTE, P_SHIFT, P_ROUND, P_JUMP, P_BFINISH, P_POP
  } phase_e;

  // thread state kept while another thread runs
  typedef struct packed {
    resume_e            resume;
    logic               block_new;
    logic [5:0]         pc;
    logic signed [12:0] cursor;
    logic [2:0]         depth;
    logic [12:0]        steps;
    logic [5:0]         length;
    logic               nocase;
    logic               extended;
    logic signed [12:0] mark;
    logic signed [12:0] block_end;
    logic signed [12:0] last_start;
    logic [3:0]         chunk;
  } record_t;

  typedef struct packed {
    logic [10:0] pfx_line;
    logic [4:0]  pfx_len;
    logic [10:0] payload_len;
    logic [10:0] hit_end;
    logic        tcp;
  } frame_t;

  typedef struct packed {
    logic [5:0]         pc;
    logic signed [12:0] match;
    logic signed [12:0] last_start;
  } entry_t;

  typedef struct packed {
    logic [2:0]  thread;
    logic        slot;
    logic [12:0] addr;
    logic        two;
  } request_t;

  // letters by table so that no carry chain is spent on them
  function automatic logic letter(input logic [4:0] low);
    logic [31:0] table_bits;
    table_bits = 32'h07ff_fffe;
    return table_bits[low];
  endfunction

  function automatic logic [7:0] fold(input logic [7:0] b);
    return {b[7:6], b[5] | (b[7:5] == 3'b010 && letter(b[4:0])), b[4:0]};
  endfunction

  function automatic logic lower_letter(input logic [7:0] b);
    return b[7:5] == 3'b011 && letter(b[4:0]);
  endfunction

  // the pattern byte is folded already, alternate accepts its upper case
  function automatic logic same(input logic [7:0] b, input logic [7:0] p, input logic alternate);
    return b[7:6] == p[7:6] && b[4:0] == p[4:0] && (b[5] == p[5] || alternate);
  endfunction

  function automatic logic [4:0] lowest(input logic [31:0] mask);
    logic [2:0] group;
    logic [7:0] any;
    logic [1:0] offset [8];
    for (int g = 0; g < 8; g++) begin
      any[g] = |mask[4*g +: 4];
      offset[g] = mask[4*g] ? 2'd0 : mask[4*g+1] ? 2'd1 : mask[4*g+2] ? 2'd2 : 2'd3;
    end
    group = '0;
    for (int g = 7; g >= 0; g--)
      if (any[g])
        group = 3'(g);
    return {group, offset[group]};
  endfunction

  function automatic logic [2:0] first_of(input logic [T-1:0] want);
    logic [2:0] index;
    index = '0;
    for (int i = T - 1; i >= 0; i--)
      if (want[i])
        index = 3'(i);
    return index;
  endfunction

  // the first wanted thread after the previous one
  function automatic logic [2:0] rotate_pick(input logic [T-1:0] want, input logic [2:0] previous);
    logic [T-1:0] after;
    after = want & ~((T'(2) << previous) - T'(1));
    return |after ? first_of(after) : first_of(want);
  endfunction

  function automatic logic [31:0] prefix_mask(input logic [5:0] length);
    return length == 0 ? 32'd0 : ~(32'hffff_ffff >> length);
  endfunction

  function automatic logic signed [15:0] saturate(input logic [31:0] value);
    return |value[31:12] ? 16'sd4095 : 16'(value);
  endfunction

  function automatic logic signed [15:0] clamp(input logic [15:0] value);
    if (!value[15] && |value[14:12])
      return 16'sd4095;
    else if (value[15] && !(&value[14:12]))
      return -16'sd4096;
    else
      return signed'(value);
  endfunction


  // every operator from one subtraction
  function automatic logic compare(input logic [2:0] operator, input logic [31:0] x, input logic [31:0] v);
    logic below, equal;
    below = x < v;
    equal = x == v;
    case (operator)
      3'd0: return below;
      3'd1: return !below && !equal;
      3'd2: return equal;
      3'd3: return (x & v) != 0;
      3'd4: return !equal;
      3'd5: return below || equal;
      default: return !below;
    endcase
  endfunction

  // positions from mark to block end, modulo the 32 bytes of the line pair
  function automatic logic [95:0] block_masks(input logic [4:0] from, input logic [4:0] to);
    logic [31:0] after, up_to;
    after = 32'hffff_ffff << from;
    up_to = 32'hffff_ffff >> ~to;
    return {after, to < from ? after | up_to : after & up_to, 32'd1 << from};
  endfunction

  // memories
  logic [35:0]  program_ram [T * SLOT_WORDS];
  record_t      record_ram [T];
  frame_t       frame_ram [T];
  logic [95:0]  tuple_ram [T];
  logic [31:0]  offset_var_ram [2 * T];
  logic [31:0]  limit_var_ram [2 * T];
  logic [17:0]  result_ram [T];
  logic [24:0]  sid_ram [T];
  logic [5:0]   last_ram [T];
  logic [17:0]  tag_ram [T];
  logic [127:0] line_ram [2 * T];
  entry_t       stack_ram [T * STACK_LEVELS];
  request_t     request_ram [T];

  // thread table
  state_e   [T-1:0]      state;
  logic     [T-1:0]      killed;
  logic     [T-1:0]      reported;
  logic     [T-1:0]      fresh;
  logic     [T-1:0]      rule_first;
  logic     [T-1:0]      header_bad;
  logic     [T-1:0][1:0] protocol;
  outcome_e [T-1:0]      outcome;
  logic [T-1:0][1:0]     port;
  logic [T-1:0][15:0]    frame_no;
  logic [T-1:0][1:0]     slot_ok;
  logic [T-1:0][1:0]     slot_pend;

  // engine
  logic               run;
  logic [2:0]         cur;
  phase_e             phase;
  record_t            w;
  frame_t             fr;
  logic [5:0]         last;
  logic [1:0][8:0]    tag, tag_less;
  logic [1:0]         have;
  logic               rule_bad;
  logic               resumed;
  logic [31:0]        pat0;
  logic               first_alt, second_alt;
  logic [3:0]         opcode;
  logic [31:0]        ins, val;
  logic [255:0]       win;
  logic               switched;
  logic [4:0]         apos;
  logic [31:0]        al;
  logic signed [12:0] group;
  logic [6:0]         remain;
  logic [31:0]        acc;
  logic [3:0]         digit;
  logic [4:0]         shift;
  logic signed [12:0] bpos, byte_end;
  logic               byte_cross;
  logic signed [19:0] jump_base, jump_target;
  logic [31:0]        operand;
  logic signed [15:0] start_raw, end_raw;
  logic               bounded;
  logic signed [12:0] fast_start, payload_short;
  logic [31:0]        hit, after_mark, in_block, first_mask;
  logic [35:0]        word;
  logic [35:0]        word_q;
  logic [8:0]         fetch_addr;

  // prefetch of the lines at the fast-pattern hit, made while the program is copied
  logic               prefetch_valid;
  logic               seen_valid, placed_valid, clip_valid;
  logic [2:0]         seen_thread, placed_thread, clip_thread;
  request_t           prefetch;
  logic [17:0]        prefetch_tags;

  // a finished thread is marked done in the next cycle
  logic         ending;
  logic [2:0]   ended;
  outcome_e     ended_outcome;

  // next thread, picked a cycle ahead
  logic         asking;
  logic [T-1:0] runnable;
  logic         next_valid;
  logic [2:0]   next_thread, pick_last;
  logic         take;

  always_comb
    for (int t = 0; t < T; t++)
      runnable[t] = state[t] == S_READY && !killed[t] && slot_pend[t] == 0 && !((run || asking) && cur == 3'(t)) &&
                    !(ending && ended == 3'(t)) &&
                    !(prefetch_valid && prefetch.thread == 3'(t)) && !(seen_valid && seen_thread == 3'(t)) &&
                    !(placed_valid && placed_thread == 3'(t)) && !(clip_valid && clip_thread == 3'(t));

  always_ff @(posedge verify_clk or negedge verify_rst_n)
    if (!verify_rst_n) begin
      next_valid  <= 1'b0;
      next_thread <= '0;
    end else begin
      next_valid  <= |runnable;
      next_thread <= rotate_pick(runnable, pick_last);
    end

  assign take = !run && next_valid;

  // program slots, read two cycles ahead of use
  always_ff @(posedge verify_clk) begin
    if (copy_valid)
      program_ram[{copy_thread, copy_index}] <= copy_word;
    word   <= program_ram[fetch_addr];
    word_q <= word;
  end

  // header values are checked as they are copied
  logic [11:0] header_prefix;
  logic [3:0]  header_negate;
  logic [2:0]  header_thread;
  logic [5:0]  header_index;
  logic        header_open;

  always_ff @(posedge verify_clk) begin
    if (start_valid) begin
      frame_ram[start_thread] <= '{start_ctx.pfx_line, start_ctx.pfx_len, start_ctx.payload_len,
                                   start_ctx.hit_end, start_ctx.tcp};
      tuple_ram[start_thread] <= start_ctx.tuple[103:8];
      result_ram[start_thread] <= {start_ctx.port, start_ctx.frame_no};
    end
    if (copy_valid && copy_index == 0)
      sid_ram[copy_thread] <= {copy_word[31], copy_word[23:0]};
    if (copy_valid && copy_last)
      last_ram[copy_thread] <= copy_index;
  end

  logic header_fail;

  always_comb begin
    logic [95:0] tuple;
    logic [5:0]  at;
    logic [31:0] difference;
    logic [15:0] service;
    logic        ok, negate;
    tuple = tuple_ram[copy_thread];
    at = copy_index - header_index - 6'd1;
    difference = ((at[0] ? tuple[63:32] : tuple[95:64]) ^ copy_word[31:0]) &
                 prefix_mask(at[0] ? header_prefix[5:0] : header_prefix[11:6]);
    service = at[0] ? tuple[15:0] : tuple[31:16];
    case (at[1:0])
      2'd0: negate = header_negate[1];
      2'd1: negate = header_negate[0];
      2'd2: negate = header_negate[3];
      default: negate = header_negate[2];
    endcase
    ok = at[1] ? service >= copy_word[31:16] && service <= copy_word[15:0] : difference == 0;
    header_fail = copy_valid && header_open && copy_thread == header_thread && at < 6'd4 && ok == negate;
  end

  always_ff @(posedge verify_clk or negedge verify_rst_n)
    if (!verify_rst_n) begin
      header_open   <= 1'b0;
      header_prefix <= '0;
      header_negate <= '0;
      header_thread <= '0;
      header_index  <= '0;
    end else if (copy_valid && copy_word[35:32] == OP_HDR) begin
      header_open   <= 1'b1;
      header_prefix <= {copy_word[17:12], copy_word[5:0]};
      header_negate <= copy_word[23:20];
      header_thread <= copy_thread;
      header_index  <= copy_index;
    end else if (start_valid && start_thread == header_thread) begin
      header_open   <= 1'b0;
    end

  // search: first and second pattern bytes against every byte of both lines
  always_ff @(posedge verify_clk)
    for (int j = 0; j < 32; j++)
      hit[j] <= same(win[8*j +: 8], pat0[7:0], first_alt) &&
                (w.length == 0 || same(win[8*((j+1)%32) +: 8], pat0[15:8], second_alt));

  logic [31:0] hits, hits_ahead;
  logic        found, found_first;
  logic [4:0]  found_at;

  always_comb begin
    hits = hit & in_block;
    hits_ahead = hits & after_mark;
    found = |hits;
    found_first = |(hits & first_mask);
    found_at = |hits_ahead ? lowest(hits_ahead) : lowest(hits);
  end

  // Four bytes from the line pair, by position modulo 32. They are folded
  // for a nocase content except while a byte option reads them.
  logic [31:0] word_fold;

  always_ff @(posedge verify_clk) begin
    logic [511:0] twice;
    logic [31:0]  bytes;
    twice = {win, win};
    bytes = twice[{1'b0, apos, 3'b000} +: 32];
    if (w.nocase && phase != P_BCHECK && phase != P_BYTE)
      al <= {fold(bytes[31:24]), fold(bytes[23:16]), fold(bytes[15:8]), fold(bytes[7:0])};
    else
      al <= bytes;
    word_fold <= w.nocase ? {fold(word[31:24]), fold(word[23:16]), fold(word[15:8]), fold(word[7:0])} : word[31:0];
  end

  logic [3:0]  confirm_equal;
  logic [31:0] pattern;

  always_comb begin
    pattern = w.chunk == 0 ? pat0 : word_fold;
    for (int i = 0; i < 4; i++)
      confirm_equal[i] = remain <= 7'(i) || al[8*i +: 8] == pattern[8*i +: 8];
  end

  // byte option value
  logic [3:0]  digit_value;
  logic        digit_ok;
  logic [31:0] binary_value, decimal_value;

  always_comb begin
    logic [7:0] b0, b1, b2, b3;
    logic       decimal_digit;
    {b3, b2, b1, b0} = al;
    case (ins[27:24])
      4'd1: binary_value = {24'd0, b0};
      4'd2: binary_value = ins[30] ? {16'd0, b1, b0} : {16'd0, b0, b1};
      default: binary_value = ins[30] ? {b3, b2, b1, b0} : {b0, b1, b2, b3};
    endcase
    decimal_digit = b0[7:4] == 4'h3 && (!b0[3] || b0[2:1] == 2'b00);
    case (ins[29:28])
      2'd1: begin digit_ok = decimal_digit; digit_value = b0[3:0]; end
      2'd3: begin digit_ok = b0[7:3] == 5'b00110; digit_value = b0[3:0]; end
      default: begin
        if (decimal_digit) begin
          digit_ok = 1'b1;
          digit_value = b0[3:0];
        end else begin
          digit_ok = b0[7:6] == 2'b01 && b0[4:3] == 2'b00 && b0[2:0] != 3'd0 && b0[2:0] != 3'd7;
          digit_value = 4'(b0[2:0] + 4'd9);
        end
      end
    endcase
    decimal_value = (acc << 3) + ((acc << 1) + 32'(digit_value));
  end

  // engine
  record_t            n;
  phase_e             n_phase;
  logic               n_run, n_resumed;
  logic [4:0]         n_apos;
  logic signed [12:0] n_group;
  logic [6:0]         n_remain;
  logic [31:0]        n_acc;
  logic [3:0]         n_digit;
  logic [4:0]         n_shift;
  logic signed [12:0] n_bpos;
  logic [5:0]         fetch;
  logic               finish;
  outcome_e           finish_outcome;
  logic               push_entry;
  entry_t             entry;
  logic               need, ask, push, search_ok, byte_ok;
  logic [8:0]         need_line;
  logic               need_cross;
  logic [8:0]         asked_line;
  logic               asked_cross;
  request_t           request;
  logic [1:0][8:0]    n_tag;
  logic [1:0]         pend_set;
  logic               latch_ins, latch_val, latch_raw, latch_pattern, store_var;
  logic [31:0]        offset_var, limit_var;
  logic [4:0]         mask_from, mask_to;
  entry_t             top;

  // a slot holds the next line when its tag less one equals the line
  function automatic logic holds(input logic [8:0] line, input logic next);
    return next ? have[~line[0]] && tag_less[~line[0]] == line : have[line[0]] && tag[line[0]] == line;
  endfunction

  // a variable for an offset or a byte_test operand, and one for a limit
  assign offset_var = offset_var_ram[{cur, phase == P_CVAL ? ins[21] : ins[6]}];
  assign limit_var  = limit_var_ram[{cur, ins[19]}];

  logic [6:0]         length1;
  logic [2:0]         chunks16;
  logic [5:0]         after_content, after_next, search_fetch, chunk_word, chunk_next, chunk_after;
  logic [4:0]         content_words;
  logic signed [12:0] block_next_mark, block_next_end, block_from_mark;
  logic               search_done, block_empty;
  logic [7:0]         mark_wrapped;
  logic [3:0]         room;

  assign length1       = 7'(w.length) + 7'd1;
  assign chunks16      = 3'(w.length[5:4]) + 3'd1;
  // word addresses add one short sum to pc, so that no two adders chain ahead of the fetch
  assign content_words = 5'(w.length[5:2]) + (w.extended ? 5'd3 : 5'd2);
  assign after_content = 6'(w.pc + 6'(content_words));
  assign after_next    = 6'(w.pc + 6'(content_words + 5'd1));
  assign search_fetch  = w.length[5:2] != 0 ? 6'(w.pc + (w.extended ? 6'd3 : 6'd2)) : after_content;
  assign chunk_word    = 6'(w.pc + (6'(w.chunk) + (w.extended ? 6'd2 : 6'd1)));
  assign chunk_next    = 6'(w.pc + (6'(w.chunk) + (w.extended ? 6'd3 : 6'd2)));
  assign chunk_after   = 6'(w.pc + (6'(w.chunk) + (w.extended ? 6'd4 : 6'd3)));
  assign top           = stack_ram[{cur, 2'(w.depth - 3'd1)}];
  assign mark_wrapped  = 8'(w.mark[12:5] + 8'd1);

  // Steps left in the budget, counted up to eight. The budget checks compare
  // the charge with this count, so that no adder sits ahead of them.
  assign room = w.steps[12] ? 4'd0 : &w.steps[11:3] ? 4'd8 - 4'(w.steps[2:0]) : 4'd8;

  // the program ends when the next instruction lies past the last word
  logic ends_after_one, ends_after_two, ends_after_content, opcode_two_words;

  assign ends_after_one     = 7'(w.pc) + 7'd1 > 7'(last);
  assign ends_after_two     = 7'(w.pc) + 7'd2 > 7'(last);
  assign ends_after_content = 7'(w.pc) + 7'(content_words) > 7'(last);
  assign opcode_two_words   = phase == P_BFINISH && opcode != OP_BEXT;

  // the next block of a search, and the first block from mark
  always_comb begin
    logic signed [12:0] bend;
    bend = w.block_end + 13'sd16;
    block_next_mark = w.block_end + 13'sd1;
    block_next_end  = bend > w.last_start ? w.last_start : bend;
    search_done     = w.block_end >= w.last_start;
    bend = w.mark + 13'sd15;
    block_from_mark = bend > w.last_start ? w.last_start : bend;
    block_empty     = w.mark > w.last_start;
  end

  // window before clamping, from the CONT word or the CONTV value word
  logic signed [15:0] raw_start, raw_end;
  logic               raw_bounded;

  always_comb begin
    logic signed [15:0] base, offset, bound;
    if (phase == P_CVAL) begin
      base        = ins[31] ? 16'(w.cursor) : 16'sd0;
      offset      = ins[22] ? saturate(offset_var) : clamp(word_q[31:16]);
      bound       = ins[20] ? saturate(limit_var) : saturate(32'(word_q[15:0]));
      raw_bounded = ins[20] || word_q[15:0] != 0;
    end else begin
      base        = word_q[31] ? 16'(w.cursor) : 16'sd0;
      offset      = 16'(signed'(word_q[22:11]));
      bound       = 16'(word_q[10:0]);
      raw_bounded = word_q[10:0] != 0;
    end
    raw_start = base + offset;
    raw_end   = base + offset + bound;
  end

  // lines that a yielding phase asks for, need_line and the next one when the bytes cross
  always_comb begin
    case (phase)
      P_SEARCH: begin
        need_line  = w.mark[12:4];
        need_cross = w.block_end[4] != w.mark[4] || (w.length != 0 && w.block_end[3:0] == 4'hf);
      end
      P_ALIGN, P_CONFIRM: begin
        need_line  = group[12:4];
        need_cross = 5'(group[3:0]) + (remain > 7'd4 ? 5'd3 : 5'(remain) - 5'd1) >= 5'd16;
      end
      default: begin
        need_line  = bpos[12:4];
        need_cross = byte_cross;
      end
    endcase
  end

  // The phases that decide on the lines check their own range. The crossing
  // comes from a few low bits or a register, so that no wide adder sits
  // ahead of the tag compare.
  assign search_ok = holds(w.mark[12:4], 1'b0) &&
                     holds(w.mark[12:4], w.block_end[4] != w.mark[4] || (w.length != 0 && w.block_end[3:0] == 4'hf));
  assign byte_ok   = holds(bpos[12:4], 1'b0) && holds(bpos[12:4], byte_cross);

  // whether the lines hold the group that the next confirm cycle compares
  logic group_ok;

  always_ff @(posedge verify_clk) begin
    logic signed [12:0] base;
    logic [6:0]         left;

    case (phase)
      P_SEARCH: begin
        base = w.mark;
        left = length1;
      end
      P_ALIGN: begin
        base = group;
        left = remain;
      end
      default: begin
        base = group + 13'sd4;
        left = remain - 7'd4;
      end
    endcase
    group_ok <= holds(base[12:4], 1'b0) &&
                holds(base[12:4], 5'(base[3:0]) + (left > 7'd4 ? 5'd3 : 5'(left) - 5'd1) >= 5'd16);
  end

  always_comb begin
    logic [5:0]         next_pc;
    logic               fail, matched, yield, advance;
    resume_e            yield_kind;
    logic [12:0]        steps, block_steps, candidate_steps;
    logic signed [15:0] low, payload;
    logic               start_low, start_fast, fast_low;
    logic               last_group;
    logic [3:0]         chunks_left;
    logic [1:0]         round_to;

    n = w;
    n_phase = phase;
    n_run = run;
    n_resumed = resumed;
    n_apos = apos;
    n_group = group;
    n_remain = remain;
    n_acc = acc;
    n_digit = digit;
    n_shift = shift;
    n_bpos = bpos;
    fetch = 6'(w.pc + 6'd2);
    finish = 1'b0;
    finish_outcome = OUT_NOMATCH;
    push_entry = 1'b0;
    entry = '{w.pc, w.mark, w.last_start};
    need = 1'b0;
    latch_ins = 1'b0;
    latch_val = 1'b0;
    latch_raw = 1'b0;
    latch_pattern = 1'b0;
    store_var = 1'b0;
    mask_from = w.mark[4:0];
    mask_to = block_from_mark[4:0];
    fail = 1'b0;
    matched = 1'b0;
    advance = 1'b0;
    yield = 1'b0;
    yield_kind = R_INSTR;
    next_pc = 6'(w.pc + 6'd1);
    steps = w.steps + 13'd1;
    block_steps = w.steps + 13'(w.block_new);
    candidate_steps = w.steps + 13'(w.block_new) + 13'(chunks16);
    last_group = remain <= 7'd4;
    chunks_left = 4'(w.length[5:2]) - w.chunk;
    round_to = opcode == OP_BJUMP ? {ins[23], ins[23]} : {ins[23], ins[22] | ins[23]};
    low = -16'(signed'({1'b0, fr.pfx_len}));
    payload = 16'(signed'({1'b0, fr.payload_len}));
    start_low = 1'b0;
    start_fast = 1'b0;
    fast_low = 1'b0;

    case (phase)
      P_INSTR: begin
        latch_ins = 1'b1;
        n_resumed = 1'b0;
        n_acc = '0;
        n_digit = '0;
        n_shift = word_q[20:16];
        n_bpos = (word_q[31] ? w.cursor : 13'sd0) +
                 13'(signed'(word_q[35:32] == OP_BTEST ? word_q[19:8] : word_q[15:4]));
        n_apos = n_bpos[4:0];
        if (rule_bad) begin
          finish = 1'b1;
        end else if (7'(w.pc) > 7'(last)) begin
          finish = 1'b1;
          finish_outcome = OUT_MATCH;
        end else begin
          case (word_q[35:32])
            OP_RULE:
              if ((word_q[30:29] == 2'd1 && !fr.tcp) || (word_q[30:29] == 2'd2 && fr.tcp) ||
                  word_q[30:29] == 2'd3)
                finish = 1'b1;
              else
                advance = 1'b1;
            OP_HDR:
              if (header_bad[cur]) begin
                finish = 1'b1;
              end else begin
                n.pc = 6'(w.pc + 6'd5);
                fetch = 6'(w.pc + 6'd5);
                n_phase = P_SKIP;
              end
            OP_CONT, OP_CONTV: begin
              n.length   = word_q[28:23];
              n.nocase   = word_q[30];
              n.extended = word_q[35:32] == OP_CONTV;
              n.chunk    = '0;
              n_resumed  = resumed;
              latch_raw  = word_q[35:32] == OP_CONT;
              n_phase    = word_q[35:32] == OP_CONTV ? P_CVAL : P_PAT0;
            end
            OP_BTEST, OP_BJUMP, OP_BEXT:
              n_phase = P_BCHECK;
            default:
              finish = 1'b1;
          endcase
        end
      end

      // the words skipped by a header check, which was done during the copy
      P_SKIP: begin
        fetch = 6'(w.pc + 6'd1);
        n_phase = P_INSTR;
        if (7'(w.pc) > 7'(last)) begin
          finish = 1'b1;
          finish_outcome = OUT_MATCH;
        end
      end

      P_CVAL: begin
        latch_val = 1'b1;
        latch_raw = !resumed;
        n_phase = P_PAT0;
      end

      // pattern word 0, and the window clamped to the buffer and the fast-pattern hit
      P_PAT0: begin
        latch_pattern = 1'b1;
        fetch = search_fetch;
        n_phase = P_BLOCK;
        if (!resumed) begin
          start_low  = start_raw < low;
          start_fast = ins[29] && start_raw < 16'(fast_start);
          fast_low   = 16'(fast_start) < low;
          if (!start_low && !start_fast)
            n.mark = start_raw > 16'sd2047 ? 13'sd2047 : 13'(start_raw);
          else if (!ins[29] || fast_low)
            n.mark = 13'(low);
          else
            n.mark = fast_start;
          if (!bounded || end_raw >= payload)
            n.last_start = payload_short;
          else
            n.last_start = end_raw < -16'sd1024 ? -13'sd2048 : 13'(end_raw - 16'(length1));
        end
      end

      // a new search from mark
      P_BLOCK: begin
        n_resumed = 1'b0;
        fetch = search_fetch;
        n.block_end = block_from_mark;
        n.block_new = 1'b1;
        n_apos = w.mark[4:0];
        if (block_empty)
          fail = 1'b1;
        else
          n_phase = P_SEARCH;
      end

      // a thread comes back: the second line, then the compare settles
      P_WAIT: begin
        fetch = w.resume == R_INSTR ? 6'(w.pc + 6'd1) : chunk_word;
        n_phase = w.resume == R_INSTR ? P_INSTR : P_WAIT2;
      end

      P_WAIT2: begin
        fetch = w.resume == R_SEARCH ? search_fetch : chunk_word;
        n_phase = w.resume == R_SEARCH ? P_SEARCH : P_ALIGN;
        n_apos = w.resume == R_SEARCH ? w.mark[4:0] : apos;
        mask_to = w.block_end[4:0];
      end

      P_SEARCH: begin
        fetch = search_fetch;
        mask_from = block_next_mark[4:0];
        mask_to = block_next_end[4:0];
        need = 1'b1;
        if (!search_ok) begin
          yield = 1'b1;
          yield_kind = R_SEARCH;
        end else begin
          n.block_new = 1'b0;
          n.steps = found ? candidate_steps : block_steps;
          n.chunk = '0;
          n_remain = length1;
          if ((w.block_new && room == 0) || (found && 4'(w.block_new) + 4'(chunks16) > room)) begin
            n.steps = w.block_new && room == 0 ? block_steps : candidate_steps;
            finish = 1'b1;
            finish_outcome = OUT_INCOMPLETE;
          end else if (found) begin
            n.mark  = {|hits_ahead ? w.mark[12:5] : mark_wrapped, found_at};
            n_group = {|hits_ahead ? w.mark[12:5] : mark_wrapped, found_at};
            if (w.length[5:1] == 0) begin
              n_phase = P_MATCHED;
            end else if (found_first) begin
              n_apos = 5'(w.mark[4:0] + 5'd4);
              n_phase = P_CONFIRM;
            end else begin
              n_apos = found_at;
              n_phase = P_ALIGN;
            end
          end else if (search_done) begin
            fail = 1'b1;
          end else begin
            n.mark = block_next_mark;
            n.block_end = block_next_end;
            n.block_new = 1'b1;
            n_apos = block_next_mark[4:0];
          end
        end
      end

      P_MATCHED: begin
        fetch = after_next;
        matched = 1'b1;
      end

      // the group at group is rotated out of the lines for the next cycle,
      // which also finds whether the lines hold it
      P_ALIGN: begin
        fetch = chunks_left != 0 ? chunk_next : after_content;
        n_apos = apos + 5'd4;
        n_phase = P_CONFIRM;
      end

      P_CONFIRM: begin
        fetch = chunks_left > 4'd1 ? chunk_after : chunks_left == 4'd1 ? after_content : after_next;
        n_apos = apos + 5'd4;
        mask_from = 5'(w.mark[4:0] + 5'd1);
        mask_to = w.block_end[4:0];
        if (w.mark >= w.block_end) begin
          mask_from = block_next_mark[4:0];
          mask_to = block_next_end[4:0];
        end
        if (!group_ok) begin
          need = 1'b1;
          yield = 1'b1;
          yield_kind = R_CONFIRM;
        end else if (confirm_equal != 4'hf) begin
          // the next start within the block, or the next block
          n_phase = P_SEARCH;
          n.chunk = '0;
          if (w.mark < w.block_end) begin
            n.mark = w.mark + 13'sd1;
            n_apos = 5'(w.mark[4:0] + 5'd1);
          end else if (search_done) begin
            fail = 1'b1;
          end else begin
            n.mark = block_next_mark;
            n.block_end = block_next_end;
            n.block_new = 1'b1;
            n_apos = block_next_mark[4:0];
          end
        end else if (last_group) begin
          matched = 1'b1;
        end else begin
          n_group = group + 13'sd4;
          n.chunk = w.chunk + 4'd1;
          n_remain = remain - 7'd4;
        end
      end

      // byte options: bounds and lines, the step is charged once the lines are here
      P_BCHECK: begin
        latch_val = 1'b1;
        fetch = opcode == OP_BEXT ? 6'(w.pc + 6'd1) : 6'(w.pc + 6'd2);
        n_apos = apos + 5'd1;
        if (room == 0) begin
          n.steps = steps;
          finish = 1'b1;
          finish_outcome = OUT_INCOMPLETE;
        end else if (bpos < 13'(low) || byte_end > 13'(payload)) begin
          n.steps = steps;
          fail = 1'b1;
        end else if (!byte_ok) begin
          need = 1'b1;
          yield = 1'b1;
          yield_kind = R_INSTR;
        end else begin
          n.steps = steps;
          n_phase = P_BYTE;
        end
      end

      P_BYTE: begin
        fetch = opcode == OP_BEXT ? 6'(w.pc + 6'd1) : 6'(w.pc + 6'd2);
        n_apos = apos + 5'd1;
        n_digit = digit + 4'd1;
        case (ins[29:28])
          2'd0: n_acc = binary_value;
          2'd1: n_acc = decimal_value;
          2'd2: n_acc = {acc[27:0], digit_value};
          default: n_acc = {acc[28:0], digit_value[2:0]};
        endcase
        if (ins[29:28] != 2'd0 && !digit_ok)
          fail = 1'b1;
        else if (ins[29:28] == 2'd0 || digit + 4'd1 == ins[27:24])
          n_phase = opcode == OP_BTEST ? P_BFINISH : shift != 0 ? P_SHIFT : P_ROUND;
      end

      // multiplier as a left shift, eight or one bit a cycle
      P_SHIFT: begin
        fetch = opcode == OP_BEXT ? 6'(w.pc + 6'd1) : 6'(w.pc + 6'd2);
        if (shift >= 5'd8) begin
          n_acc = acc << 8;
          n_shift = shift - 5'd8;
        end else if (shift != 0) begin
          n_acc = acc << 1;
          n_shift = shift - 5'd1;
        end
        if (shift == 0 || shift == 5'd1 || shift == 5'd8)
          n_phase = P_ROUND;
      end

      P_ROUND: begin
        fetch = opcode == OP_BEXT ? 6'(w.pc + 6'd1) : 6'(w.pc + 6'd2);
        if (round_to != 0)
          n_acc = (acc + 32'(round_to)) & ~32'(round_to);
        n_phase = opcode == OP_BJUMP ? P_JUMP : P_BFINISH;
      end

      // the jump target settles from the rounded value
      P_JUMP: begin
        fetch = 6'(w.pc + 6'd2);
        n_phase = P_BFINISH;
      end

      P_BFINISH: begin
        advance = 1'b1;
        fetch = opcode == OP_BEXT ? 6'(w.pc + 6'd2) : 6'(w.pc + 6'd3);
        case (opcode)
          OP_BTEST: begin
            if (compare(ins[23:21], acc, operand) == ins[20])
              fail = 1'b1;
            next_pc = 6'(w.pc + 6'd2);
          end
          OP_BEXT: begin
            store_var = 1'b1;
            n.cursor = bpos + 13'(ins[27:24]);
          end
          default: begin
            // a jump past 65535 fails with any post_offset, so the value saturates
            if (jump_target < 20'(low) || jump_target > 20'(payload))
              fail = 1'b1;
            else
              n.cursor = 13'(jump_target);
            next_pc = 6'(w.pc + 6'd2);
          end
        endcase
      end

      // return to the content on top of the stack and resume after its match
      P_POP: begin
        n.pc = top.pc;
        n.mark = top.match + 13'sd1;
        n.last_start = top.last_start;
        n.depth = w.depth - 3'd1;
        n_resumed = 1'b1;
        fetch = top.pc;
        n_phase = P_WAIT;
        n.resume = R_INSTR;
      end

      default: ;
    endcase

    // a content that matches is pushed and the next instruction follows
    if (matched) begin
      n.cursor = w.mark + 13'(length1);
      next_pc = after_content;
      advance = 1'b1;
      if (w.depth == 3'(STACK_LEVELS)) begin
        finish = 1'b1;
        finish_outcome = OUT_INCOMPLETE;
      end else begin
        push_entry = 1'b1;
        n.depth = w.depth + 3'd1;
      end
    end

    if (advance && !finish && !fail) begin
      n.pc = next_pc;
      n_phase = P_INSTR;
      if (matched ? ends_after_content : opcode_two_words ? ends_after_two : ends_after_one) begin
        finish = 1'b1;
        finish_outcome = OUT_MATCH;
      end
    end

    if (fail) begin
      if (w.depth == 0)
        finish = 1'b1;
      else
        n_phase = P_POP;
    end

    ask = run && need && yield;

    if (yield) begin
      n.resume = yield_kind;
      n_run = 1'b0;
    end
    if (finish || killed[cur] || !run)
      n_run = 1'b0;
  end

  always_ff @(posedge verify_clk or negedge verify_rst_n)
    if (!verify_rst_n)
      ending <= 1'b0;
    else
      ending <= run && finish && !killed[cur];

  always_ff @(posedge verify_clk) begin
    ended         <= cur;
    ended_outcome <= finish_outcome;
  end

  // ask for the missing lines, one request for one or two lines
  always_ff @(posedge verify_clk or negedge verify_rst_n)
    if (!verify_rst_n)
      asking <= 1'b0;
    else
      asking <= ask;

  always_ff @(posedge verify_clk) begin
    asked_line  <= need_line;
    asked_cross <= need_cross;
  end

  always_comb begin
    logic       miss_low, miss_high;
    logic [8:0] first_line;
    miss_low = !holds(asked_line, 1'b0);
    miss_high = !holds(asked_line, asked_cross);
    first_line = miss_low ? asked_line : 9'(asked_line + 9'(asked_cross));
    request.thread = cur;
    request.slot = first_line[0];
    request.addr = {port[cur], 11'(fr.pfx_line + 11'd1 + 11'(signed'(first_line)))};
    request.two = miss_low && miss_high && asked_cross;
    n_tag = tag;
    n_tag[first_line[0]] = first_line;
    pend_set = '0;
    pend_set[first_line[0]] = 1'b1;
    if (request.two) begin
      n_tag[~first_line[0]] = 9'(first_line + 9'd1);
      pend_set[~first_line[0]] = 1'b1;
    end
    push = asking && !killed[cur];
  end

  // thread switch: the record, context and first line come in this cycle,
  // the second line in the next
  record_t      switch_record;
  frame_t       switch_frame;
  logic [127:0] line_read;
  logic [2:0]   frame_thread;

  assign switch_record = record_ram[next_thread];
  assign frame_thread  = take ? next_thread : seen_thread;
  assign switch_frame  = frame_ram[frame_thread];
  assign line_read     = line_ram[switched ? {cur, 1'b1} : {take ? next_thread : cur, 1'b0}];

  always_comb begin
    if (take) begin
      if (fresh[next_thread])
        fetch_addr = {next_thread, 5'd0, rule_first[next_thread]};
      else if (switch_record.resume == R_INSTR)
        fetch_addr = {next_thread, switch_record.pc};
      else
        fetch_addr = {next_thread, 6'(switch_record.pc + 6'd1 + 6'(switch_record.extended))};
    end else begin
      fetch_addr = {cur, fetch};
    end
  end

  always_ff @(posedge verify_clk) begin
    if (take)
      win[127:0] <= line_read;
    if (switched)
      win[255:128] <= line_read;
  end

  always_ff @(posedge verify_clk) begin
    if (run)
      record_ram[cur] <= n;
    if (push_entry && run)
      stack_ram[{cur, 2'(w.depth)}] <= entry;
    if (store_var && run) begin
      offset_var_ram[{cur, ins[21]}] <= acc;
      limit_var_ram[{cur, ins[21]}]  <= acc;
    end
    if (push)
      tag_ram[cur] <= n_tag;
    else if (prefetch_valid)
      tag_ram[prefetch.thread] <= prefetch_tags;
  end

  always_ff @(posedge verify_clk or negedge verify_rst_n) begin
    if (!verify_rst_n) begin
      run       <= 1'b0;
      cur       <= '0;
      pick_last <= '0;
      switched  <= 1'b0;
      phase     <= P_INSTR;
    end else begin
      switched <= take;
      if (take) begin
        run       <= 1'b1;
        cur       <= next_thread;
        pick_last <= next_thread;
        phase     <= P_WAIT;
      end else begin
        run   <= n_run;
        phase <= n_phase;
      end
    end
  end

  always_ff @(posedge verify_clk) begin
    logic [95:0] masks;
    masks = block_masks(mask_from, mask_to);
    if (take) begin
      if (fresh[next_thread]) begin
        w          <= '0;
        w.pc       <= 6'(rule_first[next_thread]);
        w.resume   <= R_INSTR;
        rule_bad   <= rule_first[next_thread] &&
                      ((protocol[next_thread] == 2'd1 && !switch_frame.tcp) ||
                       (protocol[next_thread] == 2'd2 && switch_frame.tcp) || protocol[next_thread] == 2'd3);
      end else begin
        w        <= switch_record;
        rule_bad <= 1'b0;
      end
      fr         <= switch_frame;
      last       <= last_ram[next_thread];
      tag        <= tag_ram[next_thread];
      tag_less   <= {9'(tag_ram[next_thread][17:9] - 9'd1), 9'(tag_ram[next_thread][8:0] - 9'd1)};
      have       <= slot_ok[next_thread];
      resumed    <= 1'b0;
      apos       <= 5'(switch_record.mark[4:0] + {switch_record.chunk[2:0], 2'b00});
      group      <= switch_record.mark + 13'({switch_record.chunk, 2'b00});
      remain     <= 7'(switch_record.length) + 7'd1 - {1'b0, switch_record.chunk, 2'b00};
    end else begin
      w       <= n;
      resumed <= n_resumed;
      apos    <= n_apos;
      group   <= n_group;
      remain  <= n_remain;
      acc     <= n_acc;
      digit   <= n_digit;
      shift   <= n_shift;
      bpos    <= n_bpos;
      if (phase == P_INSTR) begin
        byte_end   <= n_bpos + 13'(word_q[27:24]);
        byte_cross <= 5'(n_bpos[3:0]) + 5'(word_q[27:24]) - 5'd1 >= 5'd16;
      end
      jump_base <= ins[22] ? 20'(signed'(val[31:16])) : 20'(bpos) + 20'(ins[27:24]) + 20'(signed'(val[31:16]));
      // a jump past 65535 fails with any post_offset, so the value saturates
      jump_target <= jump_base + (|acc[31:16] ? 20'sd65535 : 20'(acc));
      operand <= ins[7] ? offset_var : val;
      {after_mark, in_block, first_mask} <= masks;
      if (latch_ins) begin
        ins    <= word_q[31:0];
        opcode <= word_q[35:32];
      end
      if (latch_val)
        val <= word_q[31:0];
      if (latch_raw) begin
        start_raw     <= raw_start;
        end_raw    <= raw_end;
        bounded       <= raw_bounded;
        fast_start    <= 13'(signed'({2'b0, fr.hit_end})) - 13'(phase == P_CVAL ? w.length : word_q[28:23]);
        payload_short <= 13'(signed'({2'b0, fr.payload_len})) - 13'(phase == P_CVAL ? w.length : word_q[28:23]) -
                         13'sd1;
      end
    end
    // pattern word 0 comes from the word register, or straight from the
    // program slot when a search or confirm resumes
    if (latch_pattern || (phase == P_WAIT && w.resume != R_INSTR)) begin
      logic [31:0] source;
      source = latch_pattern ? word_q[31:0] : word[31:0];
      pat0       <= w.nocase ? {fold(source[31:24]), fold(source[23:16]), fold(source[15:8]), fold(source[7:0])}
                             : source;
      first_alt  <= w.nocase && lower_letter(fold(source[7:0]));
      second_alt <= w.nocase && lower_letter(fold(source[15:8]));
    end
  end

  // read requests, one or two lines each, the engine ahead of the prefetch
  logic [2:0]  request_head, request_tail;
  logic [3:0]  request_count;
  logic        req_valid, req_two, req_slot;
  logic [2:0]  req_thread;
  request_t    head, entering;
  logic        enter, pop, discard, drop;

  assign head     = request_ram[request_head];
  assign enter    = push || prefetch_valid;
  assign entering = push ? request : prefetch;
  assign pop      = request_count != 0 && (!req_valid || (rd_gnt && !req_two));
  assign discard  = pop && killed[head.thread];
  assign drop     = req_valid && !rd_gnt && killed[req_thread];
  assign rd_req   = req_valid;

  always_ff @(posedge verify_clk)
    if (enter)
      request_ram[request_tail] <= entering;

  always_ff @(posedge verify_clk or negedge verify_rst_n) begin
    if (!verify_rst_n) begin
      request_head  <= '0;
      request_tail  <= '0;
      request_count <= '0;
      req_valid     <= 1'b0;
      req_two       <= 1'b0;
      req_slot      <= 1'b0;
      req_thread    <= '0;
      rd_addr       <= '0;
    end else begin
      if (enter)
        request_tail <= request_tail + 3'd1;
      request_count <= request_count + 4'(enter) - 4'(pop);
      if (req_valid && rd_gnt && req_two) begin
        rd_addr  <= {rd_addr[12:11], 11'(rd_addr[10:0] + 11'd1)};
        req_slot <= ~req_slot;
        req_two  <= 1'b0;
      end else if ((req_valid && rd_gnt) || drop) begin
        req_valid <= 1'b0;
      end
      if (pop) begin
        request_head <= request_head + 3'd1;
        req_valid    <= !killed[head.thread];
        req_thread   <= head.thread;
        req_slot     <= head.slot;
        req_two      <= head.two;
        rd_addr      <= head.addr;
      end
    end
  end

  // The fast-pattern content seen in the copy asks for the lines of its
  // first block, over three stages so that each holds one carry chain. The
  // frame context is read on the port of the thread switch, so a copy word
  // that meets a switch asks for nothing.
  logic [5:0]         seen_length;
  logic signed [12:0] placed_start, placed_low, placed_payload;
  logic [12:0]        placed_base;
  logic signed [8:0]  clip_line, clip_final;
  logic [12:0]        clip_base;

  always_ff @(posedge verify_clk or negedge verify_rst_n) begin
    if (!verify_rst_n) begin
      seen_valid     <= 1'b0;
      placed_valid  <= 1'b0;
      clip_valid     <= 1'b0;
      prefetch_valid <= 1'b0;
    end else begin
      seen_valid    <= copy_valid && (copy_word[35:32] == OP_CONT || copy_word[35:32] == OP_CONTV) && copy_word[29];
      placed_valid <= seen_valid && !take;
      clip_valid    <= placed_valid && placed_start < placed_payload;
      if (!push)
        prefetch_valid <= 1'b0;
      if (clip_valid && !(prefetch_valid && push))
        prefetch_valid <= 1'b1;
    end
  end

  always_ff @(posedge verify_clk) begin
    seen_thread <= copy_thread;
    seen_length <= copy_word[28:23];

    placed_thread <= seen_thread;
    placed_start   <= 13'(signed'({2'b0, switch_frame.hit_end})) - 13'(seen_length);
    placed_low     <= -13'(signed'({1'b0, switch_frame.pfx_len}));
    placed_payload <= 13'(signed'({2'b0, switch_frame.payload_len}));
    placed_base    <= {port[seen_thread], 11'(switch_frame.pfx_line + 11'd1)};

    clip_thread <= placed_thread;
    clip_line   <= 9'((placed_start < placed_low ? placed_low : placed_start) >>> 4);
    clip_final  <= 9'((placed_payload - 13'sd1) >>> 4);
    clip_base   <= placed_base;

    if (clip_valid && !(prefetch_valid && push)) begin
      prefetch.thread <= clip_thread;
      prefetch.slot   <= clip_line[0];
      prefetch.addr   <= {clip_base[12:11], 11'(clip_base[10:0] + 11'(clip_line))};
      prefetch.two    <= clip_line < clip_final;
      prefetch_tags   <= clip_line[0] ? {clip_line, 9'(clip_line + 9'sd1)} : {9'(clip_line + 9'sd1), clip_line};
    end
  end

  // returning lines
  logic [RD_LATENCY-1:0]      ret_valid;
  logic [RD_LATENCY-1:0][2:0] ret_thread;
  logic [RD_LATENCY-1:0]      ret_slot;
  logic                       landing;

  assign landing = rd_valid && ret_valid[RD_LATENCY-1];

  always_ff @(posedge verify_clk or negedge verify_rst_n)
    if (!verify_rst_n)
      ret_valid <= '0;
    else
      ret_valid <= {ret_valid[RD_LATENCY-2:0], req_valid && rd_gnt};

  always_ff @(posedge verify_clk) begin
    ret_thread <= {ret_thread[RD_LATENCY-2:0], req_thread};
    ret_slot   <= {ret_slot[RD_LATENCY-2:0], req_slot};
    if (landing)
      line_ram[{ret_thread[RD_LATENCY-1], ret_slot[RD_LATENCY-1]}] <= rd_data;
  end

  // results
  logic [2:0]   result_last;
  logic [T-1:0] result_want;
  logic         result_held;
  logic [2:0]   result_thread;
  logic [24:0]  result_sid;

  always_comb begin
    for (int t = 0; t < T; t++)
      result_want[t] = state[t] == S_DONE && !reported[t] && slot_pend[t] == 0;
    result_thread = rotate_pick(result_want, result_last);
  end

  assign result_sid = sid_ram[result_last];

  always_ff @(posedge verify_clk or negedge verify_rst_n) begin
    if (!verify_rst_n) begin
      state       <= {T{S_FREE}};
      killed      <= '0;
      reported    <= '0;
      fresh       <= '0;
      rule_first  <= '0;
      header_bad  <= '0;
      protocol    <= '0;
      outcome     <= '0;
      port        <= '0;
      frame_no    <= '0;
      slot_ok     <= '0;
      slot_pend   <= '0;
      res_valid   <= 1'b0;
      res         <= '0;
      result_last <= '0;
      result_held <= 1'b0;
    end else begin
      if (take)
        fresh[next_thread] <= 1'b0;
      if (ending) begin
        state[ended]   <= S_DONE;
        outcome[ended] <= ended_outcome;
      end

      // line slots
      if (push) begin
        slot_ok[cur]   <= slot_ok[cur] & ~pend_set;
        slot_pend[cur] <= slot_pend[cur] | pend_set;
      end else if (prefetch_valid) begin
        slot_ok[prefetch.thread][prefetch.slot]   <= 1'b0;
        slot_pend[prefetch.thread][prefetch.slot] <= 1'b1;
        if (prefetch.two) begin
          slot_ok[prefetch.thread][~prefetch.slot]   <= 1'b0;
          slot_pend[prefetch.thread][~prefetch.slot] <= 1'b1;
        end
      end
      if (landing) begin
        slot_ok[ret_thread[RD_LATENCY-1]][ret_slot[RD_LATENCY-1]]   <= 1'b1;
        slot_pend[ret_thread[RD_LATENCY-1]][ret_slot[RD_LATENCY-1]] <= 1'b0;
      end
      if (drop) begin
        slot_pend[req_thread][req_slot] <= 1'b0;
        if (req_two)
          slot_pend[req_thread][~req_slot] <= 1'b0;
      end
      if (discard) begin
        slot_pend[head.thread][head.slot] <= 1'b0;
        if (head.two)
          slot_pend[head.thread][~head.slot] <= 1'b0;
      end

      // cancel, then report once the reads are back
      for (int t = 0; t < T; t++) begin
        if (cancel_valid && state[t] != S_FREE && port[t] == cancel.port && frame_no[t] == cancel.frame_no)
          killed[t] <= 1'b1;
        if (killed[t] && state[t] == S_READY && slot_pend[t] == 0 && !(run && cur == 3'(t)) &&
            !(prefetch_valid && prefetch.thread == 3'(t)) && !(seen_valid && seen_thread == 3'(t)) &&
            !(placed_valid && placed_thread == 3'(t)) && !(clip_valid && clip_thread == 3'(t)))
          state[t] <= S_DONE;
      end

      // results: pick a thread, then load it into the result register
      if (res_valid && res_ready)
        res_valid <= 1'b0;
      if (|result_want && !result_held) begin
        result_held <= 1'b1;
        reported[result_thread] <= 1'b1;
        result_last <= result_thread;
      end
      if (result_held && (!res_valid || res_ready)) begin
        result_held  <= 1'b0;
        res_valid    <= 1'b1;
        res.thread   <= result_last;
        {res.port, res.frame_no} <= result_ram[result_last];
        res.outcome  <= killed[result_last] ? OUT_CANCELLED : outcome[result_last];
        res.sid      <= result_sid[23:0];
        res.drop     <= result_sid[24];
      end

      // start and program copy
      if (header_fail)
        header_bad[copy_thread] <= 1'b1;
      if (start_valid) begin
        state[start_thread]      <= S_LOAD;
        killed[start_thread]     <= 1'b0;
        reported[start_thread]   <= 1'b0;
        outcome[start_thread]    <= OUT_NOMATCH;
        port[start_thread]       <= start_ctx.port;
        frame_no[start_thread]   <= start_ctx.frame_no;
        fresh[start_thread]      <= 1'b1;
        slot_ok[start_thread]    <= '0;
        header_bad[start_thread] <= 1'b0;
      end
      if (copy_valid && copy_index == 0) begin
        rule_first[copy_thread] <= copy_word[35:32] == OP_RULE;
        protocol[copy_thread]   <= copy_word[30:29];
      end
      if (copy_valid && copy_last)
        state[copy_thread] <= S_READY;
    end
  end

  always_comb
    for (int t = 0; t < T; t++)
      thread_free[t] = state[t] == S_FREE ||
                       (state[t] == S_DONE && reported[t] && !(result_held && result_last == 3'(t)));

  always_comb begin
    busy = res_valid || result_held;
    for (int t = 0; t < T; t++)
      busy |= !thread_free[t];
  end

endmodule
