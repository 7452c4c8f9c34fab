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
    P_LOAD, P_DECODE, P_CVAL, P_CLIMIT, P_WIN1, P_WIN2, P_PREP, P_DECIDE, P_NEXT, P_CPREP,
    P_CDECIDE, P_POP, P_BCHECK, P_BFIRST, P_BYTE, P_SHIFT, P_ROUND, P_JUMP, P_SETTLE,
    P_BFINISH, P_RESUME
  } phase_e;

  // thread state kept while another thread runs
  typedef struct packed {
    resume_e            resume;
    logic [5:0]         resume_word;
    logic [5:0]         pc;
    logic               extended;
    logic [5:0]         length;
    logic               nocase;
    logic signed [12:0] cursor;
    logic [2:0]         depth;
    logic [12:0]        steps;
    logic signed [12:0] mark;
    logic signed [12:0] last_start;
    logic [3:0]         align;
    logic [3:0]         group;
    logic signed [12:0] spot;
    logic [35:0]        pattern;
  } record_t;

  typedef struct packed {
    logic [10:0] pfx_line;
    logic [4:0]  pfx_len;
    logic [10:0] payload_len;
    logic [10:0] hit_end;
    logic        once;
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

  // Pattern words are stored with a flag per upper-case byte in bits 35:32,
  // which are zero in every word that follows an instruction. A pattern word
  // is kept as read, because the slot output is slow, and folded on its way
  // into the compare, one gate per byte.
  function automatic logic [3:0] upper_flags(input logic [31:0] value);
    logic [3:0] flags;
    for (int j = 0; j < 4; j++)
      flags[j] = value[8*j+7 -: 3] == 3'b010 && letter(value[8*j +: 5]);
    return flags;
  endfunction

  function automatic logic [31:0] fold_word(input logic [35:0] value, input logic on);
    logic [31:0] folded;
    folded = value[31:0];
    for (int j = 0; j < 4; j++)
      folded[8*j+5] = value[8*j+5] | (on && value[32+j]);
    return folded;
  endfunction

  function automatic logic [3:0] lowest(input logic [15:0] mask);
    logic [1:0] group;
    logic [2:0] any;
    logic [1:0] offset [4];
    for (int g = 0; g < 4; g++)
      offset[g] = mask[4*g] ? 2'd0 : mask[4*g+1] ? 2'd1 : mask[4*g+2] ? 2'd2 : 2'd3;
    for (int g = 0; g < 3; g++)
      any[g] = |mask[4*g +: 4];
    group = any[0] ? 2'd0 : any[1] ? 2'd1 : any[2] ? 2'd2 : 2'd3;
    return {group, offset[group]};
  endfunction

  // The first candidate is a whole match of its four bytes when, read from
  // the low end, the whole matches come before the partial ones. With the
  // bits reversed the whole matches then outweigh the partial ones, which is
  // twice the whole matches against all candidates.
  function automatic logic [15:0] reversed(input logic [15:0] mask);
    logic [15:0] flipped;
    for (int i = 0; i < 16; i++)
      flipped[i] = mask[15 - i];
    return flipped;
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
    after = want & (~T'(1) << previous);
    return |after ? first_of(after) : first_of(want);
  endfunction

  function automatic logic [31:0] prefix_mask(input logic [5:0] length);
    return length == 0 ? 32'd0 : ~(32'hffff_ffff >> length);
  endfunction

  // variables and value words beyond 16 bits lie past any buffer
  function automatic logic [15:0] saturate(input logic [31:0] value);
    return |value[31:16] ? 16'hffff : value[15:0];
  endfunction

  function automatic logic signed [12:0] narrow(input logic signed [18:0] value);
    if (!value[18] && |value[17:12])
      return 13'sd4095;
    else if (value[18] && !(&value[17:12]))
      return -13'sd4096;
    else
      return 13'(value);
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

  // memories
  // A slot is never read for use while it is copied, so the program RAM
  // needs no bypass for a read of the word being written.
  (* no_rw_check *)
  logic [35:0]  program_ram [T * SLOT_WORDS];
  record_t      record_ram [T];
  frame_t       frame_ram [T];
  logic [31:0]  var_ram [2 * T];
  logic [17:0]  result_ram [T];
  logic [24:0]  sid_ram [T];
  logic [5:0]   last_ram [T];
  logic [17:0]  tag_ram [T];
  logic [143:0] line_ram [2 * T];
  logic [26:0]  head_ram [2 * T];
  (* ram_style = "block" *) entry_t stack_ram [T * STACK_LEVELS];
  request_t     request_ram [T];

  // thread table
  state_e   [T-1:0]      state;
  logic     [T-1:0]      killed;
  logic     [T-1:0]      reported;
  logic     [T-1:0]      named;
  logic     [T-1:0]      fresh;
  logic     [T-1:0]      header_bad;
  logic     [T-1:0]      header_skip;
  logic     [T-1:0]      tcp;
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
  logic [5:0]         final_pc;
  logic [1:0][8:0]    tag, tag_less;
  logic [1:0]         have;
  logic               resumed;
  logic [6:0]         length_plus;
  logic               view_bit;
  logic               confirming;
  logic [35:0]        word;
  logic [31:0]        ins, val;
  logic [3:0]         opcode;
  logic [35:0]        patg;
  logic               decided;
  logic [15:0]        cand, full, whole;

  // window arithmetic
  logic signed [18:0] start_pos, end_less, limit_less, limit_room;
  logic signed [12:0] payload_short, fast_start;
  logic               bounded, below_low, above_end;

  // search decision, worked out a cycle ahead
  logic [15:0]        early;
  logic               last_here, search_empty;
  logic [3:0]         spot_offset;
  logic [3:0]         room;
  logic [9:0]         steps_up;
  logic               over_none, over_early, over_late;
  logic [12:0]        steps_none, steps_early, steps_late;
  logic               last_group, past_one, past_two;
  logic [5:0]         content_next;
  logic               content_final;

  // byte options
  logic [31:0]        acc, operand;
  logic [4:0]         byte_at, byte_next;
  logic [3:0]         digits;
  logic [4:0]         shift;
  logic signed [18:0] jump_base, jump_target;
  logic               jump_big, jump_outside, test_false;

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
  logic [2:0]   ask_thread;
  logic [T-1:0] runnable;
  logic         next_valid;
  logic [2:0]   next_thread, pick_last;
  logic         take, entered, scan_ready;

  record_t      switch_record;

  // returning lines
  logic [RD_LATENCY-1:0]      ret_valid;
  logic [RD_LATENCY-1:0][2:0] ret_thread;
  logic [RD_LATENCY-1:0]      ret_slot;
  logic                       landing;
  logic [RD_LATENCY-1:0][T-1:0] ret_mask;
  logic [T-1:0]               reading;

  // A thread whose first lines are still being asked for neither runs nor
  // reports. Each prefetch stage keeps its thread as a mask as well, so
  // that this test is one gate.
  logic [T-1:0] prefetching;
  logic [T-1:0] seen_mask, placed_mask, clip_mask, prefetch_mask;

  // The thread that may be taken in this cycle is left out of the next
  // pick, so that the odd line staged in the next cycle belongs to the
  // thread after it.
  logic may_take;

  assign may_take = next_valid && (!run || scan_ready);

  always_comb
    for (int t = 0; t < T; t++) begin
      prefetching[t] = seen_mask[t] || placed_mask[t] || clip_mask[t] || prefetch_mask[t];
      runnable[t] = state[t] == S_READY && !killed[t] && slot_pend[t] == 0 && !(run && cur == 3'(t)) &&
                    !(asking && ask_thread == 3'(t)) && !(may_take && next_thread == 3'(t)) &&
                    !(ending && ended == 3'(t)) && !prefetching[t];
    end

  always_ff @(posedge verify_clk or negedge verify_rst_n)
    if (!verify_rst_n) begin
      next_valid  <= 1'b0;
      next_thread <= '0;
    end else begin
      next_valid  <= |runnable;
      next_thread <= rotate_pick(runnable, pick_last);
    end

  // program slots
  logic [8:0] fetch_addr;

  always_ff @(posedge verify_clk) begin
    if (copy_valid)
      program_ram[{copy_thread, copy_index}] <= {copy_word[35:32] == 4'd0 ? upper_flags(copy_word[31:0]) : copy_word[35:32],
                                                 copy_word[31:0]};
    word <= program_ram[fetch_addr];
  end

  always_ff @(posedge verify_clk) begin
    if (start_valid) begin
      frame_ram[start_thread]  <= '{start_ctx.pfx_line, start_ctx.pfx_len, start_ctx.payload_len, start_ctx.hit_end,
                                   start_ctx.hit_once};
      result_ram[start_thread] <= {start_ctx.port, start_ctx.frame_no};
    end
    if (copy_valid && copy_index == 0)
      sid_ram[copy_thread] <= {copy_word[31], copy_word[23:0]};
    if (copy_valid && copy_last)
      last_ram[copy_thread] <= copy_index;
  end

  // Header values are checked as they are copied, the compare a cycle after
  // the word, so the end of the copy is decided a cycle late as well.
  // Only the tuple of the latest start is kept, and the HDR word takes it
  // for its own check. The dispatcher frees a copy lane two reads before
  // the end of a copy, and a program with HDR has at least eight words, so
  // the next start always comes after the HDR word of the previous one.
  logic [95:0] start_tuple, header_tuple;
  logic [2:0]  start_last;
  logic [11:0] header_prefix;
  logic [3:0]  header_negate;
  logic [2:0]  header_thread;
  logic [5:0]  header_index;
  logic        header_open;

  always_ff @(posedge verify_clk or negedge verify_rst_n)
    if (!verify_rst_n) begin
      header_open   <= 1'b0;
      header_tuple  <= '0;
      header_prefix <= '0;
      header_negate <= '0;
      header_thread <= '0;
      header_index  <= '0;
    end else if (copy_valid && copy_word[35:32] == OP_HDR) begin
      header_open   <= 1'b1;
      header_tuple  <= start_tuple;
      header_prefix <= {copy_word[17:12], copy_word[5:0]};
      header_negate <= copy_word[23:20];
      header_thread <= copy_thread;
      header_index  <= copy_index;
    end else if (start_valid && start_thread == header_thread) begin
      header_open   <= 1'b0;
    end

  always_ff @(posedge verify_clk)
    if (start_valid) begin
      start_tuple <= start_ctx.tuple[103:8];
      start_last  <= start_thread;
    end

`ifndef SYNTHESIS
  always_ff @(posedge verify_clk)
    if (copy_valid && copy_word[35:32] == OP_HDR && copy_thread != start_last)
      $error("verifier_cluster: HDR word of thread %0d after a start of thread %0d", copy_thread, start_last);
`endif

  logic        check_valid, check_range, check_negate;
  logic [2:0]  check_thread;
  logic [31:0] check_value, check_word, check_mask;
  logic        copy_bad;
  logic        closing, closing_short;
  logic [2:0]  closing_thread;
  logic [5:0]  header_at;

  assign header_at = copy_index - header_index - 6'd1;

  always_ff @(posedge verify_clk or negedge verify_rst_n)
    if (!verify_rst_n) begin
      check_valid <= 1'b0;
      closing     <= 1'b0;
    end else begin
      check_valid <= copy_valid && header_open && copy_thread == header_thread && header_at < 6'd4;
      closing     <= copy_valid && copy_last;
    end

  always_ff @(posedge verify_clk) begin
    logic        skip;
    check_thread <= copy_thread;
    check_word   <= copy_word[31:0];
    check_range  <= header_at[1];
    case (header_at[1:0])
      2'd0: begin check_value <= header_tuple[95:64]; check_negate <= header_negate[1]; end
      2'd1: begin check_value <= header_tuple[63:32]; check_negate <= header_negate[0]; end
      2'd2: begin check_value <= {16'd0, header_tuple[31:16]}; check_negate <= header_negate[3]; end
      default: begin check_value <= {16'd0, header_tuple[15:0]}; check_negate <= header_negate[2]; end
    endcase
    check_mask <= prefix_mask(header_at[0] ? header_prefix[5:0] : header_prefix[11:6]);
    skip = header_skip[copy_thread] || (copy_index == 6'd1 && copy_word[35:32] == OP_HDR);
    closing_thread <= copy_thread;
    closing_short  <= copy_index < (skip ? 6'd6 : 6'd1);
  end

  logic header_fail;

  always_comb begin
    logic ok;
    ok = check_range ? check_value[15:0] >= check_word[31:16] && check_value[15:0] <= check_word[15:0]
                     : ((check_value ^ check_word) & check_mask) == 0;
    header_fail = check_valid && ok == check_negate;
    copy_bad = header_bad[closing_thread] || (header_fail && check_thread == closing_thread);
  end

  // the RULE word decides the protocol
  logic rule_bad;

  always_comb begin
    logic [1:0] protocol;
    protocol = copy_word[30:29];
    rule_bad = copy_word[35:32] != OP_RULE || protocol == 2'd3 ||
               (protocol == 2'd1 && !tcp[copy_thread]) || (protocol == 2'd2 && tcp[copy_thread]);
  end

  // A line is stored with a flag per upper-case byte in bits 143:128, set
  // as it arrives, so that the fold of a nocase content on the way out of
  // the line RAM is one gate per byte. Byte options read it unfolded.
  function automatic logic [15:0] upper_line(input logic [127:0] line);
    logic [15:0] flags;
    for (int k = 0; k < 16; k++)
      flags[k] = line[8*k+7 -: 3] == 3'b010 && letter(line[8*k +: 5]);
    return flags;
  endfunction

  function automatic logic [127:0] fold_line(input logic [143:0] line, input logic on);
    logic [127:0] folded;
    folded = line[127:0];
    for (int k = 0; k < 16; k++)
      folded[8*k+5] = line[8*k+5] | (on && line[128+k]);
    return folded;
  endfunction

  function automatic logic [23:0] fold_head(input logic [26:0] head, input logic on);
    logic [23:0] folded;
    folded = head[23:0];
    for (int k = 0; k < 3; k++)
      folded[8*k+5] = head[8*k+5] | (on && head[24+k]);
    return folded;
  endfunction

  // compare: the first four pattern bytes at each of the 16 positions of the low line
  logic [31:0] pattern;
  logic [3:0]  care;

  always_comb begin
    logic [3:0] group;
    logic       beyond;
    group = confirming ? w.group : 4'd0;
    beyond = w.length[5:2] > group;
    pattern = confirming ? fold_word(patg, w.nocase) : fold_word(w.pattern, w.nocase);
    care = {beyond || w.length[1:0] == 2'd3, beyond || w.length[1], beyond || w.length[1:0] != 2'd0, 1'b1};
  end

  // Candidates are kept only inside the range from mark to the end of the
  // line or the search, and those ahead of the next block start apart.
  logic [15:0] range_mask, before_mask;

  always_comb begin
    logic [3:0] end_offset;
    end_offset = w.last_start[12:4] == w.mark[12:4] ? w.last_start[3:0] : 4'hf;
    range_mask  = (16'hffff << w.mark[3:0]) & (16'hffff >> (4'hf - end_offset));
    before_mask = ~(16'hffff << w.align);
  end

  // The compare reads the running thread's lines straight from the line
  // RAM: the whole view line on the main port and the first three bytes of
  // the other line from the head copy. A running thread never has a line
  // landing, so its entries hold still while it runs.
  logic [3:0]   line_addr;
  logic [143:0] line_read;
  logic [26:0]  head_read;

  assign line_addr = {cur, view_bit};
  assign line_read = line_ram[line_addr];
  assign head_read = head_ram[{cur, ~line_addr[0]}];

  always_ff @(posedge verify_clk) begin
    logic [151:0] window;
    logic [3:0]   equal;
    window = {fold_head(head_read, w.nocase), fold_line(line_read, w.nocase)};
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 4; j++)
        equal[j] = !care[j] || window[8*(i+j) +: 8] == pattern[8*j +: 8];
      cand[i]  <= equal[0] && equal[1] && range_mask[i];
      early[i] <= equal[0] && equal[1] && range_mask[i] && before_mask[i];
      whole[i] <= &equal && range_mask[i];
      full[i]  <= &equal;
    end
  end

  // Byte option value and its digit, read a cycle ahead of their use. The
  // instruction holds from the first byte read to the last.
  logic [7:0]  current_byte;
  logic [3:0]  digit_value;
  logic        digit_ok;

  always_ff @(posedge verify_clk) begin
    logic [7:0] next_byte;
    logic       decimal_digit;
    next_byte = 8'(line_read[127:0] >> {byte_at[3:0], 3'b000});
    decimal_digit = next_byte[7:4] == 4'h3 && (!next_byte[3] || next_byte[2:1] == 2'b00);
    current_byte <= next_byte;
    case (ins[29:28])
      2'd1: begin digit_ok <= decimal_digit; digit_value <= next_byte[3:0]; end
      2'd3: begin digit_ok <= next_byte[7:3] == 5'b00110; digit_value <= next_byte[3:0]; end
      default: begin
        if (decimal_digit) begin
          digit_ok <= 1'b1;
          digit_value <= next_byte[3:0];
        end else begin
          digit_ok <= next_byte[7:6] == 2'b01 && next_byte[4:3] == 2'b00 && next_byte[2:0] != 3'd0 &&
                      next_byte[2:0] != 3'd7;
          digit_value <= 4'(next_byte[2:0] + 4'd9);
        end
      end
    endcase
  end

  // engine
  record_t            n;
  phase_e             n_phase;
  logic               n_run;
  logic [5:0]         fetch;
  logic               finish;
  outcome_e           finish_outcome;
  logic               fail;
  logic               store_var;
  logic               var_select;
  logic [31:0]        var_value;
  logic               need, ask, push;
  request_t           request;
  logic [1:0][8:0]    n_tag;
  entry_t             top;
  logic [5:0]         pattern_base;
  logic signed [12:0] low, payload;

  // A compare at offset reaches into the next line when its overhang of
  // up to three bytes passes the end of the line.
  function automatic logic crosses(input logic [3:0] offset, input logic [1:0] overhang);
    case (overhang)
      2'd0: return 1'b0;
      2'd1: return &offset;
      2'd2: return &offset[3:1];
      default: return &offset[3:2] && |offset[1:0];
    endcase
  endfunction

  // a slot holds the next line when its tag less one equals the line
  function automatic logic holds(input logic [8:0] line, input logic next);
    return next ? have[~line[0]] && tag_less[~line[0]] == line : have[line[0]] && tag[line[0]] == line;
  endfunction

  assign var_value    = var_ram[{cur, var_select}];

  // a variable is read a phase ahead of its sum
  logic [15:0] var_short;

  always_ff @(posedge verify_clk)
    var_short <= saturate(var_value);
  logic [5:0] pattern_next;

  // The stack is a block RAM read every cycle at the entry below the depth
  // and registered once more, so an entry reaches P_POP two cycles after its
  // address. Depth and thread hold for at least two cycles before any pop,
  // because a pop follows a push, a pop or a switch by three cycles or more.
  entry_t stack_read;

  always_ff @(posedge verify_clk) begin
    stack_read <= stack_ram[{cur, 2'(w.depth - 3'd1)}];
    top        <= stack_read;
  end
  assign pattern_base = 6'(w.pc + (w.extended ? 6'd2 : 6'd1));

  // Addresses that chain two sums are registered. Every phase that uses
  // them comes at least a cycle after the decode that sets the content or
  // the switch that brings the thread in.
  logic [5:0] running_pattern, running_content, switch_pattern, switch_content;
  logic [5:0] running_after, switch_after, content_after;

  always_ff @(posedge verify_clk) begin
    logic [5:0] base;
    base = 6'(switch_record.pc + (switch_record.extended ? 6'd2 : 6'd1));
    running_pattern <= pattern_base;
    running_content <= 6'(pattern_base + 6'(w.length[5:2]) + 6'd1);
    running_after   <= 6'(pattern_base + 6'(w.length[5:2]) + 6'd2);
    switch_pattern  <= base;
    switch_content  <= 6'(base + 6'(switch_record.length[5:2]) + 6'd1);
    switch_after    <= 6'(base + 6'(switch_record.length[5:2]) + 6'd2);
  end

  assign pattern_next = entered ? switch_pattern : running_pattern;
  assign content_next = entered ? switch_content : running_content;
  assign content_after = entered ? switch_after : running_after;

  // buffer bounds of the running frame, a cycle after its context
  always_ff @(posedge verify_clk) begin
    low     <= -13'(signed'({1'b0, fr.pfx_len}));
    payload <= 13'(signed'({2'b0, fr.payload_len}));
  end


  // search: the first candidate of the range, and which of the three
  // prepared step counts applies
  logic        found, found_early, found_whole, over_budget;
  logic [3:0]  found_at;
  logic [12:0] steps_after;

  always_comb begin
    found       = |cand;
    found_early = |early;
    found_at    = lowest(cand);
    found_whole = {reversed(whole), 1'b0} > {1'b0, reversed(cand)};
    if (!found) begin
      over_budget = over_none;
      steps_after = steps_none;
    end else if (found_early) begin
      over_budget = over_early;
      steps_after = steps_early;
    end else begin
      over_budget = over_late;
      steps_after = steps_late;
    end
  end

  // where a content matches, the candidate of the search or the one confirmed
  logic signed [12:0] match_pos;

  assign match_pos = phase == P_DECIDE ? {w.mark[12:4], found_at} : w.mark;

  // The lines that the next decision reads are checked a cycle ahead, in
  // the phase that prepares it.
  logic [8:0] check_line, asked_line;
  logic       check_cross, asked_cross;
  logic       lines_held;
  logic [1:0] overhang;
  logic       mark_cross;

  assign overhang   = |w.length[5:2] ? 2'd3 : w.length[1:0];
  assign mark_cross = crosses(w.last_start[12:4] == w.mark[12:4] ? w.last_start[3:0] : 4'hf, overhang);

  always_comb begin
    logic [1:0] rest_low;
    rest_low = w.length[5:2] > w.group ? 2'd3 : w.length[1:0];
    case (phase)
      P_CPREP: begin
        check_line  = w.spot[12:4];
        check_cross = crosses(w.spot[3:0], rest_low);
      end
      P_WIN1: begin
        check_line  = start_pos[12:4];
        check_cross = 5'(start_pos[3:0]) + 5'(ins[27:24]) - 5'd1 >= 5'd16;
      end
      default: begin
        check_line  = w.mark[12:4];
        check_cross = mark_cross;
      end
    endcase
  end

  // A search that runs on past its line asks for the next lines at once
  // when they are not held, without another preparing cycle.
  logic [8:0] next_line;
  logic       next_cross, next_held;

  always_comb begin
    next_line  = 9'(w.mark[12:4] + 9'd1);
    next_cross = crosses(w.last_start[12:4] == next_line ? w.last_start[3:0] : 4'hf, overhang);
  end

  always_ff @(posedge verify_clk) begin
    if (phase == P_PREP || phase == P_CPREP || phase == P_WIN1) begin
      asked_line  <= check_line;
      asked_cross <= check_cross;
      lines_held  <= holds(check_line, 1'b0) && (!check_cross || holds(check_line, 1'b1));
    end
    if (phase == P_PREP)
      next_held <= holds(next_line, 1'b0) && (!next_cross || holds(next_line, 1'b1));
    scan_ready <= run && phase == P_PREP && holds(w.mark[12:4], 1'b0) && (!mark_cross || holds(w.mark[12:4], 1'b1)) &&
                  !(holds(next_line, 1'b0) && (!next_cross || holds(next_line, 1'b1))) &&
                  w.last_start[12:4] != w.mark[12:4] && !(w.mark > w.last_start);
    if (phase == P_DECIDE && !search_empty && lines_held && !over_budget && !found && !last_here) begin
      asked_line  <= next_line;
      asked_cross <= next_cross;
    end
  end

  // A search that leaves its line without a candidate stops for the next
  // line, so the next thread is taken in that deciding cycle. The
  // condition is prepared with the decision and waits only for the
  // candidate mask.
  assign take = next_valid && (!run || (scan_ready && !found));

  // the first and last start of a new search, each from one compare on registers
  logic signed [12:0] first, final_start;

  always_comb begin
    logic below, fast_ahead, end_over;
    below      = start_pos < 19'(low);
    fast_ahead = below ? fast_start > low : 19'(fast_start) > start_pos;
    end_over   = start_pos > limit_room;
    first       = ins[29] && fast_ahead ? fast_start : below ? low : narrow(start_pos);
    final_start = !bounded || end_over ? payload_short : narrow(start_pos + limit_less);
  end

  // A hit whose fingerprint does not come again later in the frame is the
  // only place where the fast content can match, so its search, resumed or
  // not, ends there. A window that ends before the hit is found empty in
  // the cycle after, from the registered window end, to keep the compare
  // off the window sum. The instruction, the frame context and the window
  // registers still belong to the previous thread in the first cycles after
  // a switch, so the check is armed only by the running thread's own window
  // phase.
  logic once_fast, after_window, window_short;

  assign once_fast    = ins[29] && fr.once;
  assign window_short = after_window && once_fast && bounded && !(start_pos > limit_room) &&
                        end_less < 19'(fast_start);

  always_ff @(posedge verify_clk or negedge verify_rst_n)
    if (!verify_rst_n)
      after_window <= 1'b0;
    else
      after_window <= run && !take && phase == P_WIN2;

  always_comb begin
    logic [5:0] next_pc;
    logic       advance, matched;

    n = w;
    n_phase = phase;
    n_run = run;
    fetch = 6'(pattern_base + 6'd1);
    finish = 1'b0;
    finish_outcome = OUT_NOMATCH;
    fail = 1'b0;
    store_var = 1'b0;
    var_select = ins[6];
    need = 1'b0;
    advance = 1'b0;
    matched = 1'b0;
    next_pc = 6'(w.pc + 6'd2);

    if (phase == P_DECIDE || phase == P_CDECIDE)
      fetch = content_after;

    case (phase)
      // the word asked for at the switch or the jump arrives
      P_LOAD: begin
        case (w.resume)
          R_INSTR: begin
            fetch = 6'(w.pc + 6'd1);
            n_phase = P_DECODE;
          end
          R_SEARCH:
            n_phase = P_PREP;
          default: begin
            fetch = pattern_base;
            n_phase = P_CPREP;
          end
        endcase
      end

      P_DECODE: begin
        fetch = 6'(w.pc + 6'd2);
        var_select = ins[21];
        case (opcode)
          OP_CONT, OP_CONTV: begin
            n.length   = ins[28:23];
            n.nocase   = ins[30];
            n.extended = opcode == OP_CONTV;
            n.group    = '0;
            if (opcode == OP_CONT)
              n.pattern = word;
            n_phase    = opcode == OP_CONTV ? P_CVAL : resumed ? P_RESUME : P_WIN2;
          end
          OP_BTEST, OP_BEXT, OP_BJUMP:
            n_phase = P_WIN1;
          OP_HDR: begin
            next_pc = 6'(w.pc + 6'd5);
            fetch = 6'(w.pc + 6'd5);
            advance = 1'b1;
          end
          default:
            finish = 1'b1;
        endcase
      end

      // a content resumed from the stack skips its window
      P_RESUME:
        n_phase = P_PREP;

      // CONTV: offset, then limit, each possibly from a variable
      P_CVAL: begin
        n.pattern = word;
        fetch = 6'(w.pc + 6'd3);
        var_select = ins[19];
        n_phase = resumed ? P_PREP : P_CLIMIT;
      end

      P_CLIMIT:
        n_phase = P_WIN2;

      P_WIN1:
        n_phase = P_BCHECK;

      // window clamped to the buffer and the fast-pattern hit
      P_WIN2: begin
        n.mark = first;
        n.last_start = once_fast ? fast_start : final_start;
        n.align = first[3:0];
        n.resume = R_SEARCH;
        n_phase = P_PREP;
      end

      // a new range of the search: its lines, block charges and masks
      P_PREP: begin
        fetch = content_next;
        if (window_short)
          n.last_start = -13'sd4096;
        n.resume = R_SEARCH;
        n.resume_word = 6'(pattern_next + 6'd1);
        n_phase = P_DECIDE;
      end

      // the next instruction was fetched ahead in case the content matches here
      P_DECIDE:
        if (search_empty) begin
          fail = 1'b1;
        end else if (!lines_held) begin
          need = 1'b1;
        end else if (over_budget) begin
          n.steps = steps_after;
          finish = 1'b1;
          finish_outcome = OUT_INCOMPLETE;
        end else begin
          n.steps = steps_after;
          if (found) begin
            n.mark = {w.mark[12:4], found_at};
            n.spot = 13'({w.mark[12:4], found_at} + 13'sd4);
            n.group = 4'd1;
            if (!found_whole)
              n_phase = P_NEXT;
            else if (w.length < 6'd4)
              matched = 1'b1;
            else
              n_phase = P_CPREP;
          end else if (last_here) begin
            fail = 1'b1;
          end else begin
            n.mark = {9'(w.mark[12:4] + 9'd1), 4'd0};
            n_phase = P_PREP;
            need = !next_held;
          end
        end

      // the candidate failed, the search goes on from the next position
      P_NEXT: begin
        n.mark = w.mark + 13'sd1;
        n_phase = P_PREP;
      end

      // the next four pattern bytes at spot
      P_CPREP: begin
        n.resume = R_CONFIRM;
        n.resume_word = 6'(pattern_next + 6'(w.group));
        fetch = w.length[5:2] <= w.group ? content_next : 6'(pattern_next + 6'(w.group) + 6'd1);
        n_phase = P_CDECIDE;
      end

      P_CDECIDE:
        if (!lines_held) begin
          need = 1'b1;
        end else if (!full[spot_offset]) begin
          n_phase = P_NEXT;
        end else if (last_group) begin
          matched = 1'b1;
        end else begin
          n.group = w.group + 4'd1;
          n.spot = w.spot + 13'sd4;
          n_phase = P_CPREP;
        end

      // return to the content on top of the stack and resume after its match
      P_POP: begin
        n.pc = top.pc;
        n.mark = top.match + 13'sd1;
        n.align = 4'(top.match + 13'sd1);
        n.last_start = top.last_start;
        n.depth = w.depth - 3'd1;
        n.resume = R_INSTR;
        fetch = top.pc;
        n_phase = P_LOAD;
        // A bottom content whose match was its last start would resume an
        // empty search, so the program ends here without the five phases
        // of the resume. An empty search charges no step.
        if (w.depth == 3'd1 && top.match >= top.last_start)
          finish = 1'b1;
      end

      // byte options: bounds and lines, the step is charged once the lines are here
      P_BCHECK: begin
        n.resume = R_INSTR;
        n.resume_word = w.pc;
        if (room == 0) begin
          n.steps = add_steps(w.steps, steps_up, 4'd1);
          finish = 1'b1;
          finish_outcome = OUT_INCOMPLETE;
        end else if (below_low || above_end) begin
          n.steps = add_steps(w.steps, steps_up, 4'd1);
          fail = 1'b1;
        end else if (!lines_held) begin
          need = 1'b1;
        end else begin
          n.steps = add_steps(w.steps, steps_up, 4'd1);
          n_phase = P_BFIRST;
        end
      end

      P_BFIRST:
        n_phase = P_BYTE;

      P_BYTE:
        if (ins[29:28] != 2'd0 && !digit_ok) begin
          fail = 1'b1;
        end else if (digits + 4'd1 == ins[27:24]) begin
          n_phase = opcode == OP_BTEST ? P_SETTLE : shift != 0 ? P_SHIFT : P_ROUND;
        end

      // multiplier as a left shift, eight or one bit a cycle
      P_SHIFT:
        if (shift == 0 || shift == 5'd1 || shift == 5'd8)
          n_phase = P_ROUND;

      P_ROUND:
        n_phase = opcode == OP_BJUMP ? P_JUMP : P_BFINISH;

      // the jump target and the test settle a cycle each before they decide
      P_JUMP:
        n_phase = P_SETTLE;

      P_SETTLE:
        n_phase = P_BFINISH;

      P_BFINISH: begin
        advance = 1'b1;
        var_select = ins[21];
        fetch = opcode == OP_BEXT ? 6'(w.pc + 6'd1) : 6'(w.pc + 6'd2);
        case (opcode)
          OP_BTEST:
            fail = test_false;
          OP_BEXT: begin
            store_var = 1'b1;
            n.cursor = 13'(end_less);
            next_pc = 6'(w.pc + 6'd1);
          end
          default:
            if (jump_outside)
              fail = 1'b1;
            else
              n.cursor = 13'(jump_target);
        endcase
      end

      default: ;
    endcase

    // A content that matches is pushed. The preparing phase fetched the
    // next instruction, so it is decoded next.
    if (matched) begin
      if (w.depth == 3'(STACK_LEVELS)) begin
        finish = 1'b1;
        finish_outcome = OUT_INCOMPLETE;
      end else begin
        n.depth = w.depth + 3'd1;
        n.pc = content_next;
        n.cursor = match_pos + 13'(length_plus);
        n.resume = R_INSTR;
        n_phase = P_DECODE;
        if (content_final) begin
          finish = 1'b1;
          finish_outcome = OUT_MATCH;
        end
      end
    end

    if (advance && !fail) begin
      n.pc = next_pc;
      n.resume = R_INSTR;
      n_phase = P_LOAD;
      if (phase == P_DECODE ? 7'(w.pc) + 7'd5 > 7'(final_pc) : opcode == OP_BEXT ? past_one : past_two) begin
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

    ask = run && need;

    if (need)
      n_run = 1'b0;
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

  // Ask for the missing lines, one request for one or two lines. The
  // request is made a cycle after the stop, when the next thread may
  // already run, so the slot state of the stopped thread is kept apart.
  logic [1:0][8:0] ask_tag, ask_less;
  logic [1:0]      ask_have;
  logic [12:0]     ask_base;

  always_ff @(posedge verify_clk or negedge verify_rst_n)
    if (!verify_rst_n)
      asking <= 1'b0;
    else
      asking <= ask;

  always_ff @(posedge verify_clk) begin
    ask_thread <= cur;
    ask_tag    <= tag;
    ask_less   <= tag_less;
    ask_have   <= have;
    ask_base   <= {port[cur], 11'(fr.pfx_line + 11'd1)};
  end

  function automatic logic asked_holds(input logic [8:0] line, input logic next);
    return next ? ask_have[~line[0]] && ask_less[~line[0]] == line : ask_have[line[0]] && ask_tag[line[0]] == line;
  endfunction

  always_comb begin
    logic       miss_low, miss_high;
    logic [8:0] first_line;
    miss_low = !asked_holds(asked_line, 1'b0);
    miss_high = !asked_holds(asked_line, asked_cross);
    first_line = miss_low ? asked_line : 9'(asked_line + 9'(asked_cross));
    request.thread = ask_thread;
    request.slot = first_line[0];
    request.addr = {ask_base[12:11], 11'(ask_base[10:0] + 11'(signed'(first_line)))};
    request.two = miss_low && miss_high && asked_cross;
    n_tag = ask_tag;
    n_tag[first_line[0]] = first_line;
    if (request.two) begin
      n_tag[~first_line[0]] = 9'(first_line + 9'd1);
    end
    push = asking && !killed[ask_thread];
  end

  // Thread switch: the record comes in this cycle and the frame context in
  // the next. A search resumes in its preparing phase at once, because the
  // compare reads the line RAM.
  frame_t       switch_frame;
  logic [2:0]   frame_thread;
  logic         take_fast;

  assign switch_record = record_ram[next_thread];
  assign frame_thread  = entered ? cur : seen_thread;
  assign switch_frame  = frame_ram[frame_thread];
  assign take_fast     = take && !fresh[next_thread] && switch_record.resume == R_SEARCH;

  always_ff @(posedge verify_clk or negedge verify_rst_n)
    if (!verify_rst_n)
      entered <= 1'b0;
    else
      entered <= take;

  always_comb begin
    if (take) begin
      if (fresh[next_thread])
        fetch_addr = {next_thread, header_skip[next_thread] ? 6'd6 : 6'd1};
      else
        fetch_addr = {next_thread, switch_record.resume_word};
    end else begin
      fetch_addr = {cur, fetch};
    end
  end

  // the frame context comes a cycle after the switch
  always_ff @(posedge verify_clk)
    if (entered)
      fr <= switch_frame;

  // The record is written a cycle after the phase that forms it. A thread
  // that stopped is picked again two cycles later at the earliest, so the
  // switch never reads a record before its write.
  record_t    saved;
  logic       saving;
  logic [2:0] saved_thread;

  always_ff @(posedge verify_clk or negedge verify_rst_n)
    if (!verify_rst_n)
      saving <= 1'b0;
    else
      saving <= run;

  always_ff @(posedge verify_clk) begin
    saved        <= n;
    saved_thread <= cur;
    if (saving)
      record_ram[saved_thread] <= saved;
    // Each deciding cycle writes the entry above the top, which a match then
    // pushes. An entry above the top is never read.
    if (run && (phase == P_DECIDE || phase == P_CDECIDE) && w.depth != 3'(STACK_LEVELS))
      stack_ram[{cur, 2'(w.depth)}] <= '{w.pc, match_pos, w.last_start};
    if (store_var && run)
      var_ram[{cur, ins[21]}] <= acc;
    if (push)
      tag_ram[ask_thread] <= n_tag;
    else if (prefetch_valid)
      tag_ram[prefetch.thread] <= prefetch_tags;
  end

  always_ff @(posedge verify_clk or negedge verify_rst_n) begin
    if (!verify_rst_n) begin
      run       <= 1'b0;
      cur       <= '0;
      pick_last <= '0;
      phase     <= P_LOAD;
      confirming <= 1'b0;
    end else begin
      confirming <= !take && n_phase == P_CPREP;
      if (take) begin
        run       <= 1'b1;
        cur       <= next_thread;
        pick_last <= next_thread;
        phase     <= take_fast ? P_PREP : P_LOAD;
      end else begin
        run   <= n_run;
        phase <= n_phase;
      end
    end
  end

  // working registers of the running thread
  always_ff @(posedge verify_clk) begin
    if (take) begin
      w <= switch_record;
      if (fresh[next_thread]) begin
        w.resume <= R_INSTR;
        w.cursor <= '0;
        w.depth  <= '0;
        w.steps  <= '0;
      end
      if (fresh[next_thread]) begin
        w.pc      <= header_skip[next_thread] ? 6'd6 : 6'd1;
      end
      final_pc    <= last_ram[next_thread];
      tag         <= tag_ram[next_thread];
      tag_less    <= {9'(tag_ram[next_thread][17:9] - 9'd1), 9'(tag_ram[next_thread][8:0] - 9'd1)};
      have        <= slot_ok[next_thread];
      resumed     <= 1'b0;
    end else begin
      w <= n;
      if (phase == P_POP)
        resumed <= 1'b1;
      else if (phase == P_PREP)
        resumed <= 1'b0;
    end
  end

  // instruction, value and pattern words
  always_ff @(posedge verify_clk) begin
    if ((phase == P_LOAD && w.resume == R_INSTR) || phase == P_DECIDE || phase == P_CDECIDE) begin
      ins    <= word[31:0];
      opcode <= word[35:32];
    end
    if (phase == P_DECODE)
      val <= word[31:0];
    // A confirm that goes on needs the next group here. Any other way out
    // of the confirm loads the group again before it is used.
    if ((phase == P_LOAD && w.resume == R_CONFIRM) || (phase == P_PREP && !decided) || phase == P_CDECIDE)
      patg <= word;
    decided <= !take && phase == P_DECIDE;
  end

  // window arithmetic, a carry chain a cycle
  always_ff @(posedge verify_clk) begin
    logic signed [18:0] anchor, offset, limit, span;
    logic [15:0]        limit_value;
    logic [12:0]        less;
    logic [5:0]         length;
    anchor = 19'(signed'(ins[31] ? w.cursor : 13'sd0));
    length = ins[28:23];
    case (opcode)
      OP_BTEST: offset = 19'(signed'(ins[19:8]));
      OP_CONT:  offset = 19'(signed'(ins[22:11]));
      OP_CONTV: offset = ins[22] ? 19'({1'b0, var_short}) : 19'(signed'(val[31:16]));
      default:  offset = 19'(signed'(ins[15:4]));
    endcase
    // a - length - 1 is a + ~length, one carry chain
    case (opcode)
      OP_CONT:  limit = 19'(ins[10:0]) + {13'h1fff, ~length};
      OP_CONTV: limit = 19'(ins[20] ? var_short : val[15:0]) + {13'h1fff, ~length};
      default:  limit = 19'(ins[27:24]);
    endcase
    // the window ends past the payload when its start is past payload less limit
    limit_value = opcode == OP_CONT ? 16'(ins[10:0]) : ins[20] ? var_short : val[15:0];
    span = 19'(fr.payload_len) - 19'(limit_value);
    less = opcode == OP_CONT || opcode == OP_CONTV ? {7'h7f, ~length} : -13'(signed'({1'b0, ins[27:24]}));
    if (phase == P_DECODE || phase == P_CVAL) begin
      start_pos     <= anchor + offset;
      payload_short <= 13'(signed'({2'b0, fr.payload_len})) + less;
      fast_start    <= 13'(signed'({2'b0, fr.hit_end})) - 13'(length);
    end
    if (phase == P_DECODE || phase == P_CLIMIT) begin
      limit_less <= limit;
      limit_room <= span;
      bounded    <= opcode == OP_CONT ? ins[10:0] != 0 : ins[20] || val[15:0] != 0;
    end
    if (phase == P_DECODE)
      operand <= word[31:0];
    else if (phase == P_BCHECK && ins[7])
      operand <= var_value;
    end_less    <= start_pos + limit_less;
    below_low   <= start_pos < 19'(low);
    above_end   <= start_pos > 19'(payload_short);
    jump_base   <= (ins[22] ? 19'sd0 : end_less) + 19'(signed'(val[31:16]));
    jump_target <= jump_base + 19'(acc[15:0]);
    jump_big    <= |acc[31:16];
    jump_outside <= jump_big || jump_target < 19'(low) || jump_target > 19'(payload);
    test_false   <= compare(ins[23:21], acc, operand) == ins[20];
  end

  // The parity of the line that the compare views is registered, so the
  // line RAM read starts from a flop. It is right in every preparing phase
  // and while bytes are read, and is worked out from the current phase
  // without the next one: a confirm views the line at spot, a search the
  // line at mark, a byte option the line of its next byte.
  always_ff @(posedge verify_clk)
    if (take)
      view_bit <= switch_record.mark[4];
    else
      case (phase)
        P_LOAD:                    view_bit <= w.resume == R_CONFIRM ? w.spot[4] : w.mark[4];
        P_WIN2:                    view_bit <= first[4];
        P_DECIDE:                  view_bit <= w.mark[4] ^ (!found || cand[11:0] == 0);
        P_NEXT:                    view_bit <= w.mark[4] ^ (&w.mark[3:0]);
        P_CDECIDE:                 view_bit <= w.spot[4] ^ (&w.spot[3:2]);
        P_BCHECK, P_BFIRST, P_BYTE: view_bit <= byte_next[4];
        default:                   view_bit <= w.mark[4];
      endcase

  // The step count after a search cycle is prepared for its three cases:
  // no candidate, a candidate ahead of the next block start, and one after
  // it. The budget is exceeded at the first charge past the steps left.
  typedef struct packed {
    logic        over_none, over_early, over_late;
    logic [12:0] steps_none, steps_early, steps_late;
  } charges_t;

  // A charge is at most six steps and fewer than eight steps are left only
  // when bits 11:3 of the count are all set, so a charge is over the budget
  // when the count has passed it or the sum of the charge and the low three
  // bits exceeds eight.
  function automatic charges_t charges(input logic fresh_block, input logic block_after);
    logic [3:0] chunks, none, ahead, late;
    logic [3:0] sum_fresh, sum_none, sum_ahead, sum_late;
    logic       last_eight, over_fresh;
    logic [9:0] high_up;
    charges_t   result;
    high_up = w.steps[12:3] + 10'd1;
    chunks  = 4'(w.length[5:4]) + 4'd1;
    none    = 4'(fresh_block) + 4'(block_after);
    ahead   = 4'(fresh_block) + chunks;
    late    = none + chunks;

    last_eight = &w.steps[11:3];
    sum_fresh  = 4'(w.steps[2:0]) + 4'(fresh_block);
    sum_none   = 4'(w.steps[2:0]) + none;
    sum_ahead  = 4'(w.steps[2:0]) + ahead;
    sum_late   = 4'(w.steps[2:0]) + late;
    over_fresh        = w.steps[12] ? fresh_block : last_eight && sum_fresh > 4'd8;
    result.over_none  = w.steps[12] ? none != 0 : last_eight && sum_none > 4'd8;
    result.over_early = w.steps[12] || (last_eight && sum_ahead > 4'd8);
    result.over_late  = w.steps[12] || (last_eight && sum_late > 4'd8);
    if (over_fresh) begin
      sum_none  = sum_fresh;
      sum_ahead = sum_fresh;
      sum_late  = sum_fresh;
    end else if (result.over_none) begin
      sum_late = sum_none;
    end
    result.steps_none  = {sum_none[3] ? high_up : w.steps[12:3], sum_none[2:0]};
    result.steps_early = {sum_ahead[3] ? high_up : w.steps[12:3], sum_ahead[2:0]};
    result.steps_late  = {sum_late[3] ? high_up : w.steps[12:3], sum_late[2:0]};
    return result;
  endfunction

  // A charge is at most six steps, so only the low three bits of the count
  // are added and the rest takes the increment on their carry.
  function automatic logic [12:0] add_steps(input logic [12:0] steps, input logic [9:0] high_up,
                                            input logic [3:0] charge);
    logic [3:0] sum;
    sum = {1'b0, steps[2:0]} + charge;
    return {sum[3] ? high_up : steps[12:3], sum[2:0]};
  endfunction

  // search and confirm decisions, a cycle ahead
  always_ff @(posedge verify_clk) begin
    logic [3:0] mark_offset, end_offset;
    past_one <= 7'(w.pc) + 7'd1 > 7'(final_pc);
    past_two <= 7'(w.pc) + 7'd2 > 7'(final_pc);
    length_plus <= 7'(w.length) + 7'd1;
    mark_offset = w.mark[3:0];
    last_here <= w.last_start[12:4] == w.mark[12:4];
    search_empty <= w.mark > w.last_start || window_short;
    spot_offset  <= w.spot[3:0];
    end_offset = w.last_start[12:4] == w.mark[12:4] ? w.last_start[3:0] : 4'hf;
    // Both charges are prepared and the block test that waits for the line
    // compare only picks one.
    {over_none, over_early, over_late, steps_none, steps_early, steps_late} <=
      w.align > mark_offset && w.align <= end_offset ? charges(w.align == mark_offset, 1'b1)
                                                      : charges(w.align == mark_offset, 1'b0);
    last_group   <= w.length[5:2] <= w.group;
    // Steps left in the budget, counted up to eight, so that the budget
    // checks compare a small count.
    room <= w.steps[12] ? 4'd0 : &w.steps[11:3] ? 4'd8 - 4'(w.steps[2:0]) : 4'd8;
    steps_up <= w.steps[12:3] + 10'd1;
    content_final <= 7'(pattern_base) + 7'(w.length[5:2]) + 7'd1 > 7'(final_pc);
  end

  // byte option accumulator
  always_comb
    case (phase)
      P_BCHECK:        byte_next = ins[30] ? 5'(start_pos[4:0]) + 5'(ins[27:24]) - 5'd1 : 5'(start_pos[4:0]);
      P_BFIRST, P_BYTE: byte_next = ins[30] ? byte_at - 5'd1 : byte_at + 5'd1;
      default:         byte_next = byte_at;
    endcase

  always_ff @(posedge verify_clk) begin
    byte_at <= byte_next;
    case (phase)
      P_BCHECK: begin
        acc     <= '0;
        digits  <= '0;
        shift   <= ins[20:16];
      end

      P_BYTE: begin
        case (ins[29:28])
          2'd0: acc <= {acc[23:0], current_byte};
          2'd1: acc <= ((acc << 3) + (acc << 1)) + 32'(digit_value);
          2'd2: acc <= {acc[27:0], digit_value};
          default: acc <= {acc[28:0], digit_value[2:0]};
        endcase
        digits  <= digits + 4'd1;
      end

      P_SHIFT:
        if (shift >= 5'd8) begin
          acc   <= acc << 8;
          shift <= shift - 5'd8;
        end else if (shift != 0) begin
          acc   <= acc << 1;
          shift <= shift - 5'd1;
        end
      P_ROUND: begin
        logic [1:0] round_to;
        round_to = opcode == OP_BJUMP ? {ins[23], ins[23]} : {ins[23], ins[22] | ins[23]};
        if (round_to != 0)
          acc <= (acc + 32'(round_to)) & ~32'(round_to);
      end
      default: ;
    endcase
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

  // A request of a killed thread is dropped while it waits for its grant or
  // discarded as it leaves the queue. The two never meet, because a pop
  // needs the waiting request granted or gone.
  logic       abandon, abandon_slot, abandon_two;
  logic [2:0] abandon_thread;

  assign abandon        = drop || discard;
  assign abandon_thread = drop ? req_thread : head.thread;
  assign abandon_slot   = drop ? req_slot : head.slot;
  assign abandon_two    = drop ? req_two : head.two;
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
      placed_valid   <= 1'b0;
      clip_valid     <= 1'b0;
      prefetch_valid <= 1'b0;
      seen_mask      <= '0;
      placed_mask    <= '0;
      clip_mask      <= '0;
      prefetch_mask  <= '0;
    end else begin
      logic seen_next;
      seen_next = copy_valid && (copy_word[35:32] == OP_CONT || copy_word[35:32] == OP_CONTV) && copy_word[29];
      seen_valid   <= seen_next;
      placed_valid <= seen_valid && !entered;
      clip_valid   <= placed_valid && placed_start < placed_payload;
      seen_mask    <= seen_next ? T'(1) << copy_thread : '0;
      placed_mask  <= entered ? '0 : seen_mask;
      clip_mask    <= placed_start < placed_payload ? placed_mask : '0;
      if (!push) begin
        prefetch_valid <= 1'b0;
        prefetch_mask  <= '0;
      end
      if (clip_valid && !(prefetch_valid && push)) begin
        prefetch_valid <= 1'b1;
        prefetch_mask  <= clip_mask;
      end
    end
  end

  always_ff @(posedge verify_clk) begin
    seen_thread <= copy_thread;
    seen_length <= copy_word[28:23];

    placed_thread  <= seen_thread;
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
  assign landing = rd_valid && ret_valid[RD_LATENCY-1];

  always_ff @(posedge verify_clk or negedge verify_rst_n)
    if (!verify_rst_n) begin
      ret_valid <= '0;
      ret_mask  <= '0;
    end else begin
      ret_valid <= {ret_valid[RD_LATENCY-2:0], req_valid && rd_gnt};
      ret_mask  <= {ret_mask[RD_LATENCY-2:0], req_valid && rd_gnt ? T'(1) << req_thread : T'(0)};
    end

  // a waiting request counts as a read, because it may be granted as its thread is killed
  always_comb
    for (int t = 0; t < T; t++) begin
      reading[t] = req_valid && req_thread == 3'(t);
      for (int i = 0; i < RD_LATENCY; i++) reading[t] |= ret_mask[i][t];
    end

  always_ff @(posedge verify_clk) begin
    ret_thread <= {ret_thread[RD_LATENCY-2:0], req_thread};
    ret_slot   <= {ret_slot[RD_LATENCY-2:0], req_slot};
    if (landing) begin
      line_ram[{ret_thread[RD_LATENCY-1], ret_slot[RD_LATENCY-1]}] <= {upper_line(rd_data), rd_data};
      head_ram[{ret_thread[RD_LATENCY-1], ret_slot[RD_LATENCY-1]}] <= {upper_line(rd_data)[2:0], rd_data[23:0]};
    end
  end

  // results
  logic [2:0]   result_last;
  logic [T-1:0] result_want;
  logic         result_held;
  logic [2:0]   result_thread;
  logic [24:0]  result_sid;

  // A killed thread reports as soon as none of its reads is in flight, also
  // while its program is still copied, once the RULE word with its sid is in.
  // Its queued requests and the rest of the copy only keep the thread from
  // showing free, so the stop time does not depend on the other threads.
  always_comb begin
    for (int t = 0; t < T; t++)
      result_want[t] = !reported[t] &&
                       (killed[t] ? !reading[t] && (state[t] == S_DONE || (state[t] == S_LOAD && named[t]))
                                  : state[t] == S_DONE && slot_pend[t] == 0 && !prefetching[t]);
    result_thread = rotate_pick(result_want, result_last);
  end

  assign result_sid = sid_ram[result_last];

  always_ff @(posedge verify_clk or negedge verify_rst_n) begin
    if (!verify_rst_n) begin
      state       <= {T{S_FREE}};
      killed      <= '0;
      reported    <= '0;
      named       <= '0;
      fresh       <= '0;
      header_bad  <= '0;
      header_skip <= '0;
      tcp         <= '0;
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
      if (enter) begin
        slot_ok[entering.thread][entering.slot]   <= 1'b0;
        slot_pend[entering.thread][entering.slot] <= 1'b1;
        if (entering.two) begin
          slot_ok[entering.thread][~entering.slot]   <= 1'b0;
          slot_pend[entering.thread][~entering.slot] <= 1'b1;
        end
      end
      if (landing) begin
        slot_ok[ret_thread[RD_LATENCY-1]][ret_slot[RD_LATENCY-1]]   <= 1'b1;
        slot_pend[ret_thread[RD_LATENCY-1]][ret_slot[RD_LATENCY-1]] <= 1'b0;
      end
      if (abandon) begin
        slot_pend[abandon_thread][abandon_slot] <= 1'b0;
        if (abandon_two)
          slot_pend[abandon_thread][~abandon_slot] <= 1'b0;
      end

      // cancel, then report once the reads are back
      for (int t = 0; t < T; t++) begin
        if (cancel_valid && state[t] != S_FREE && port[t] == cancel.port && frame_no[t] == cancel.frame_no)
          killed[t] <= 1'b1;
        if (killed[t] && state[t] == S_READY && !reading[t] && !(run && cur == 3'(t)))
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

      // start and program copy, the copy closes a cycle after its last word
      if (start_valid) begin
        state[start_thread]       <= S_LOAD;
        killed[start_thread]      <= 1'b0;
        reported[start_thread]    <= 1'b0;
        named[start_thread]       <= 1'b0;
        outcome[start_thread]     <= OUT_NOMATCH;
        port[start_thread]        <= start_ctx.port;
        frame_no[start_thread]    <= start_ctx.frame_no;
        tcp[start_thread]         <= start_ctx.tcp;
        fresh[start_thread]       <= 1'b1;
        slot_ok[start_thread]     <= '0;
        header_bad[start_thread]  <= 1'b0;
        header_skip[start_thread] <= 1'b0;
      end
      if (copy_valid && copy_index == 0) begin
        header_bad[copy_thread] <= rule_bad;
        named[copy_thread]      <= 1'b1;
      end
      if (copy_valid && copy_index == 6'd1 && copy_word[35:32] == OP_HDR)
        header_skip[copy_thread] <= 1'b1;
      if (header_fail)
        header_bad[check_thread] <= 1'b1;
      if (closing) begin
        state[closing_thread]   <= copy_bad || closing_short ? S_DONE : S_READY;
        outcome[closing_thread] <= !copy_bad && closing_short ? OUT_MATCH : OUT_NOMATCH;
      end
    end
  end

  always_comb
    for (int t = 0; t < T; t++)
      thread_free[t] = state[t] == S_FREE ||
                       (state[t] == S_DONE && reported[t] && slot_pend[t] == 0 && !prefetching[t] &&
                        !(result_held && result_last == 3'(t)));

  always_comb begin
    busy = res_valid || result_held;
    for (int t = 0; t < T; t++)
      busy |= !thread_free[t];
  end

endmodule
