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
    S_FREE, S_LOAD, S_FETCH, S_EXEC, S_DONE
  } state_e;

  typedef enum logic [2:0] {
    X_WINDOW, X_SEARCH, X_CONFIRM, X_BYTE, X_FINISH
  } xop_e;

  // instruction record, written by the fetch unit only
  typedef struct packed {
    logic [3:0]  op;
    logic [31:0] ins;
    logic [31:0] val;
    logic [4:0]  count;
    logic [5:0]  content_pc;
    logic [7:0]  first;
    logic [7:0]  second;
  } fetch_t;

  // search and byte state, written by the execute unit only
  typedef struct packed {
    logic [15:0]        cand;
    logic [1:0]         chunk;
    logic [31:0]        var0;
    logic [31:0]        var1;
    logic [12:0]        small0;
    logic [12:0]        small1;
    logic [12:0]        steps;
    logic [31:0]        acc;
    logic [3:0]         digit;
  } exec_t;

  // byte option position, written by the fetch unit only
  typedef struct packed {
    logic signed [12:0] bpos;
    logic               outside;
  } byte_t;

  typedef struct packed {
    logic [4:0]  pfx_len;
    logic [10:0] payload_len;
    logic [10:0] hit_end;
  } frame_t;

  // execute pipeline record
  typedef struct packed {
    logic [2:0]         thread;
    fetch_t             f;
    exec_t              x;
    byte_t              b;
    logic signed [12:0] cursor;
    logic signed [17:0] offset;
    logic signed [17:0] bound;
    logic               bounded;
    logic [10:0]        line_base;
    frame_t             c;
    xop_e               xop;
    logic signed [12:0] pos;
    logic signed [12:0] limit;
    logic signed [12:0] xpos;
    logic signed [13:0] room;
    logic [5:0]         depth;
  } slot_t;

  // thread control
  state_e [T-1:0]             state;
  logic [T-1:0]               killed;
  logic [T-1:0]               executing;
  logic [T-1:0]               reported;
  outcome_e [T-1:0]           outcome;
  logic [T-1:0][1:0]          port;
  logic [T-1:0][15:0]         frame_no;
  logic [T-1:0][10:0]         pfx_line;
  logic [T-1:0]               tcp;
  logic [T-1:0][6:0]          last;
  logic [T-1:0][6:0]          pc;
  logic [T-1:0][5:0]          fetch_addr;
  logic [T-1:0][4:0]          left;
  logic [T-1:0][1:0]          issued;
  logic [T-1:0]               pop;
  logic [T-1:0]               resume;
  logic [T-1:0][5:0]          depth;
  logic signed [12:0]         pos [T];
  logic signed [12:0]         limit [T];
  logic signed [13:0]         room [T];
  logic [T-1:0][1:0]          resume_span;
  logic [T-1:0][10:0]         resume_line;
  xop_e [T-1:0]               xop;
  logic signed [12:0]         xpos [T];
  logic [T-1:0]               xspan;
  logic [T-1:0]               xnoline;
  logic [T-1:0]               fresh;
  logic [T-1:0]               byte_fresh;
  logic [T-1:0]               ahead;
  logic [T-1:0][10:0]         ahead_line;

  function automatic logic [7:0] fold(input logic [7:0] b);
    return (b >= 8'h41 && b <= 8'h5a) ? (b | 8'h20) : b;
  endfunction

  // one-hot pick, the first wanted thread above the mask of the previous pick
  function automatic logic [T-1:0] rotate_one(input logic [T-1:0] want, input logic [T-1:0] after);
    logic [T-1:0] above;
    above = want & after;
    return |above ? above & (~above + T'(1)) : want & (~want + T'(1));
  endfunction

  function automatic logic [T-1:0] above_of(input logic [T-1:0] pick);
    return ~((pick << 1) - T'(1));
  endfunction

  function automatic logic [2:0] index_of(input logic [T-1:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int i = 0; i < T; i++)
      if (onehot[i])
        index |= 3'(i);
    return index;
  endfunction

  function automatic logic [2:0] first_of(input logic [T-1:0] want);
    logic [2:0] index;
    index = '0;
    for (int i = T - 1; i >= 0; i--)
      if (want[i])
        index = 3'(i);
    return index;
  endfunction

  // the first wanted thread after the previous one, two encoders side by side
  function automatic logic [2:0] rotate_pick(input logic [T-1:0] want, input logic [2:0] previous);
    logic [T-1:0] after;
    for (int i = 0; i < T; i++)
      after[i] = want[i] && 3'(i) > previous;
    return |after ? first_of(after) : first_of(want);
  endfunction

  function automatic logic [3:0] lowest(input logic [15:0] mask);
    logic [3:0] index;
    index = '0;
    for (int i = 15; i >= 0; i--)
      if (mask[i])
        index = 4'(i);
    return index;
  endfunction

  // the bytes from offset to offset + count - 1 of a line run into the next line
  function automatic logic spans(input logic [3:0] offset, input logic [5:0] count);
    return 6'(offset) + count > 6'd16;
  endfunction

  function automatic logic [6:0] content_length(input logic [5:0] field);
    return 7'(field) + 7'd1;
  endfunction

  function automatic logic [10:0] line_of(input logic [10:0] pfx, input logic signed [8:0] line);
    return 11'(pfx + 11'd1 + 11'(line));
  endfunction

  // bytes that a search block reads, the second pattern byte included
  function automatic logic [5:0] block_bytes(input logic signed [12:0] from, input logic signed [12:0] to,
                                             input logic [6:0] length);
    return (to - from > 13'sd15 ? 6'd16 : 6'(to - from) + 6'd1) + 6'(length > 1);
  endfunction

  // memories: program slots, records, pattern of the current content,
  // line pairs, tuples and backtrack stacks
  (* no_rw_check *) logic [35:0] program_ram [T * SLOT_WORDS];
  fetch_t       fetch_ram [T];
  exec_t        exec_ram [T];
  byte_t        byte_ram [T];
  logic [12:0]  cursor_ram [T];
  frame_t       frame_ram [T];
  logic [95:0]  tuple_ram [T];
  logic [24:0]  sid_ram [T];
  logic [31:0]  pattern_ram0 [T * 4];
  logic [31:0]  pattern_ram1 [T * 4];
  logic [31:0]  pattern_ram2 [T * 4];
  logic [31:0]  pattern_ram3 [T * 4];
  logic [127:0] line_ram [T * 2];
  (* no_rw_check *) logic [30:0] stack_ram [T * 32];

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
  logic            req_valid;
  logic [2:0]      req_thread;
  logic            req_slot;
  logic [3:0]      ret_valid;
  logic [3:0][2:0] ret_thread;
  logic [3:0]      ret_slot;
  logic [T-1:0]    reading;

  always_comb
    for (int t = 0; t < T; t++) begin
      reading[t] = req_valid && req_thread == 3'(t);
      for (int i = 0; i < 4; i++)
        reading[t] |= ret_valid[i] && ret_thread[i] == 3'(t);
    end

  // fetch stage 0: pick a thread and read its next word
  logic [T-1:0] fetch_want, fetch_ready, fetch_pick;
  logic [T-1:0] at_end;
  logic [T-1:0] fetch_after, f0_one;
  logic [2:0]   f0_thread;
  logic         f0_go;
  logic         f1_valid, f2_valid;
  logic [2:0]   f1_thread, f2_thread;
  logic         f1_end, f2_end, f1_pop, f2_pop;
  logic         f4_leave;
  logic [2:0]   f4_thread;
  logic [30:0]  f2_entry;
  logic [17:0]  f3_entry;
  logic         f3_valid, f3_live, f3_pop, f3_end;
  logic [2:0]   f3_thread;
  logic [35:0]  f3_word;
  fetch_t       f3_rec;
  state_e       fd_state;

  // operands of the decode, worked out one stage ahead
  typedef struct packed {
    logic        header_address;
    logic [7:0]  header_differs;
    logic        header_port;
    logic        header_negate;
    logic        rule_ok;
    logic [31:0] pattern;
    byte_t       position;
    logic [3:0]  position_bytes;
    logic        position_binary;
    logic signed [12:0] position_low;
    logic signed [12:0] position_end;
    logic signed [12:0] position_payload;
    logic [10:0] position_base;
    logic signed [12:0] pop_pos;
    logic signed [13:0] pop_room;
    logic        word_first;
    logic        word_last;
    logic        stack_empty;
    logic [4:0]  left_next;
    logic [6:0]  pc_next;
    logic [5:0]  depth_next;
    logic        resume_empty;
    logic        live;
  } decode_t;

  decode_t      f2_pre, f3_pre;
  fetch_t       f2_rec;
  logic [35:0]  f1_word, f2_word;

  // the ready vectors are registered, so the thread picked in the cycle
  // before and the thread that has just left the fetch state are masked
  always_comb begin
    for (int t = 0; t < T; t++) begin
      fetch_want[t] = state[t] == S_FETCH && !killed[t] &&
                      (issued[t] == 0 || (!pop[t] && left[t] > 5'(issued[t])));
      at_end[t] = pc[t] > last[t];
    end
    fetch_pick = fetch_ready & ~killed;
    if (f1_valid)
      fetch_pick[f1_thread] = 1'b0;
    if (f4_leave)
      fetch_pick[f4_thread] = 1'b0;
    f0_one    = rotate_one(fetch_pick, fetch_after);
    f0_thread = index_of(f0_one);
    f0_go     = |fetch_pick;
  end

  always_ff @(posedge verify_clk) begin
    if (copy_valid)
      program_ram[{copy_thread, copy_index}] <= copy_word;
    f1_word <= program_ram[{f0_thread, fetch_addr[f0_thread]}];
  end

  always_ff @(posedge verify_clk or negedge verify_rst_n) begin
    if (!verify_rst_n) begin
      f1_valid    <= 1'b0;
      f2_valid    <= 1'b0;
      f3_valid    <= 1'b0;
      f4_leave    <= 1'b0;
      fetch_after <= '0;
      fetch_ready <= '0;
    end else begin
      fetch_ready <= fetch_want;
      f1_valid <= f0_go;
      f2_valid <= f1_valid;
      f3_valid <= f2_valid;
      f4_leave <= f3_live && fd_state != S_FETCH;
      if (f0_go)
        fetch_after <= above_of(f0_one);
    end
  end

  always_ff @(posedge verify_clk) begin
    f1_thread <= f0_thread;
    f1_pop    <= pop[f0_thread];
    f1_end    <= !pop[f0_thread] && left[f0_thread] == 0 && issued[f0_thread] == 0 && at_end[f0_thread];
    f2_thread <= f1_thread;
    f2_pop    <= f1_pop;
    f2_entry  <= stack_ram[{f1_thread, 5'(depth[f1_thread] - 6'd1)}];
    f2_end    <= f1_end;
    f3_thread <= f2_thread;
    f3_word   <= f2_word;
    f3_pop    <= f2_pop;
    f3_end    <= f2_end;
    f3_entry  <= {f2_entry[30:25], f2_entry[11:0]};
    f3_rec    <= f2_rec;
    f3_pre    <= f2_pre;
    f4_thread <= f3_thread;
    f2_word   <= f1_word;
  end

  // fetch stage 2: read the thread records and work out the operands

  function automatic logic [31:0] prefix_mask(input logic [5:0] length);
    return length == 0 ? 32'd0 : ~(32'hffff_ffff >> length);
  endfunction

  function automatic logic [31:0] fold_word(input logic [31:0] w, input logic nocase);
    logic [31:0] f;
    for (int i = 0; i < 4; i++)
      f[8*i +: 8] = nocase ? fold(w[8*i +: 8]) : w[8*i +: 8];
    return f;
  endfunction

  always_comb begin
    fetch_t      r;
    logic [2:0]  t;
    logic [31:0] w;
    logic [3:0]  opcode;
    logic [95:0] tuple;
    logic [31:0] difference;
    logic [15:0] service;
    logic signed [12:0] base, offset, p;
    logic [31:0] ins;
    logic [4:0]  prefix_bytes;
    logic [10:0] payload_bytes;

    t = f2_thread;
    r = fetch_ram[t];
    f2_rec = r;
    w = f2_word[31:0];
    opcode = f2_word[35:32];
    tuple = tuple_ram[t];

    // header value words, the address comparison is finished in the decode
    difference = r.count[0] ? (tuple[63:32] ^ w) & prefix_mask(r.ins[5:0])
                            : (tuple[95:64] ^ w) & prefix_mask(r.ins[17:12]);
    for (int i = 0; i < 8; i++)
      f2_pre.header_differs[i] = |difference[4*i +: 4];
    service = r.count[0] ? tuple[15:0] : tuple[31:16];
    f2_pre.header_address = !r.count[1];
    f2_pre.header_port = service >= w[31:16] && service <= w[15:0];
    case (r.count[1:0])
      2'd0: f2_pre.header_negate = r.ins[21];
      2'd1: f2_pre.header_negate = r.ins[20];
      2'd2: f2_pre.header_negate = r.ins[23];
      default: f2_pre.header_negate = r.ins[22];
    endcase
    f2_pre.rule_ok = !((w[30:29] == 2'd1 && !tcp[t]) || (w[30:29] == 2'd2 && tcp[t]) || w[30:29] == 2'd3);
    f2_pre.pattern = fold_word(w, r.ins[30]);

    // byte option position, the offset field moves with the opcode
    ins = opcode == OP_BEXT && left[t] == 0 ? w : r.ins;
    {prefix_bytes, payload_bytes} = frame_ram[t][26:11];
    base = ins[31] && !fresh[t] ? 13'(signed'(cursor_ram[t])) : 13'sd0;
    offset = 13'(signed'(r.op == OP_BTEST && left[t] != 0 ? ins[19:8] : ins[15:4]));
    p = base + offset;
    f2_pre.position.bpos = p;
    f2_pre.position.outside = 1'b0;
    f2_pre.position_bytes  = ins[27:24];
    f2_pre.position_binary = ins[29:28] == 2'd0;
    f2_pre.position_low    = -13'(signed'({1'b0, prefix_bytes}));
    f2_pre.position_end    = base + offset + 13'(signed'({1'b0, ins[27:24]}));
    f2_pre.position_payload = 13'(signed'({2'b0, payload_bytes}));
    f2_pre.position_base   = pfx_line[t];
    // thread counters as the decode will find them, fixed while the word is in flight
    f2_pre.word_first  = left[t] == 0;
    f2_pre.word_last   = left[t] == 1;
    f2_pre.stack_empty = depth[t] == 0;
    f2_pre.left_next   = left[t] - 5'd1;
    f2_pre.pc_next     = pc[t] + 7'd1;
    f2_pre.depth_next  = depth[t] - 6'd1;
    f2_pre.pop_pos  = 13'(signed'(f2_entry[24:12])) + 13'sd1;
    f2_pre.pop_room = 14'(signed'(f2_entry[11:0])) - 14'(signed'(f2_entry[24:12])) - 14'sd1;
    f2_pre.resume_empty = room[t] < 14'sd0;
    f2_pre.live = f2_valid && state[t] == S_FETCH;
  end

  // fetch stage 3: decode or absorb the word
  assign f3_live = f3_valid && f3_pre.live;

  fetch_t      fd;
  byte_t       fd_byte;
  logic [10:0] fd_need;
  outcome_e    fd_outcome;
  logic [6:0]  fd_pc;
  logic [4:0]  fd_left;
  logic        fd_pop;
  logic [5:0]  fd_depth;
  logic signed [12:0] fd_pos, fd_limit;
  xop_e        fd_xop;
  logic signed [12:0] fd_xpos;
  logic        fd_xspan, fd_xnoline;
  logic        fd_pattern_we;
  logic [1:0]  fd_pattern_lane;
  logic [1:0]  fd_pattern_chunk;
  logic [31:0] fd_pattern;

  always_comb begin
    fetch_t      r;
    logic [2:0]  t;
    logic [31:0] w;
    logic [3:0]  opcode;
    logic [6:0]  length;
    logic [4:0]  pattern_words;
    logic [4:0]  index;
    logic        position_span;
    logic [10:0] position_line;

    t = f3_thread;
    r = f3_rec;
    w = f3_word[31:0];
    opcode = f3_word[35:32];
    fd = r;

    // bounds of the byte option position
    fd_byte.bpos    = f3_pre.position.bpos;
    fd_byte.outside = f3_pre.position.bpos < f3_pre.position_low || f3_pre.position_end > f3_pre.position_payload;
    position_span   = f3_pre.position_binary && spans(f3_pre.position.bpos[3:0], 6'(f3_pre.position_bytes));
    position_line   = line_of(f3_pre.position_base, f3_pre.position.bpos[12:4]);
    fd_state = S_FETCH;
    fd_outcome = OUT_NOMATCH;
    fd_pc = f3_pre.pc_next;
    fd_left = '0;
    fd_pop = 1'b0;
    fd_depth = f3_pre.depth_next;
    fd_pos = pos[t];
    fd_limit = limit[t];
    fd_xop = X_WINDOW;
    fd_xpos = pos[t];
    fd_xspan = 1'b0;
    fd_xnoline = 1'b1;
    fd_pattern_we = 1'b0;
    fd_pattern_lane = '0;
    fd_pattern_chunk = '0;
    fd_pattern = '0;
    fd_need = resume_line[t];
    length = 7'(w[28:23]) + 7'd1;
    pattern_words = 5'((length + 7'd3) >> 2);
    index = '0;

    if (f3_pop) begin
      // return to the content on top of the stack and resume after its match
      fd_pop    = 1'b0;
      fd_depth  = f3_pre.depth_next;
      fd_pc     = 7'(f3_entry[17:12]);
      fd_pos    = f3_pre.pop_pos;
      fd_limit  = 13'(signed'(f3_entry[11:0]));
    end else if (f3_end) begin
      fd_state   = S_DONE;
      fd_outcome = OUT_MATCH;
    end else if (f3_pre.word_first) begin
      // instruction word
      fd.op    = opcode;
      fd.ins   = w;
      fd.count = '0;
      fd_left  = '0;
      fd.content_pc = pc[t][5:0];
      case (opcode)
        OP_RULE:
          if (!f3_pre.rule_ok) begin
            fd_state   = S_DONE;
            fd_outcome = OUT_NOMATCH;
          end
        OP_HDR:   fd_left = 5'd4;
        OP_CONT:  fd_left = pattern_words;
        OP_CONTV: fd_left = pattern_words + 5'd1;
        OP_BTEST, OP_BJUMP: fd_left = 5'd1;
        OP_BEXT: begin
          fd_state   = S_EXEC;
          fd_xop     = X_BYTE;
          fd_xpos    = fd_byte.bpos;
          fd_xnoline = fd_byte.outside;
          fd_xspan   = position_span;
          fd_need    = position_line;
        end
        default: begin
          fd_state   = S_DONE;
          fd_outcome = OUT_NOMATCH;
        end
      endcase
    end else begin
      // data word of the instruction in the record
      fd_left  = f3_pre.left_next;
      fd.count = r.count + 5'd1;
      index    = r.op == OP_CONTV ? r.count - 5'd1 : r.count;
      case (r.op)
        OP_HDR: begin
          if ((f3_pre.header_address ? f3_pre.header_differs == 0 : f3_pre.header_port) == f3_pre.header_negate) begin
            fd_state   = S_DONE;
            fd_outcome = OUT_NOMATCH;
          end
        end
        OP_CONT, OP_CONTV: begin
          if (r.op == OP_CONTV && r.count == 0) begin
            fd.val = w;
          end else begin
            fd_pattern_we    = 1'b1;
            fd_pattern_lane  = index[1:0];
            fd_pattern_chunk = index[3:2];
            fd_pattern       = f3_pre.pattern;
            if (index == 0) begin
              fd.first  = fd_pattern[7:0];
              fd.second = fd_pattern[15:8];
            end
          end
          if (f3_pre.word_last) begin
            fd_state   = S_EXEC;
            fd_xop     = resume[t] ? X_SEARCH : X_WINDOW;
            fd_need    = resume_line[t];
            fd_xnoline = !resume[t];
            fd_xpos    = pos[t];
            fd_xspan   = r.ins[28:23] != 0 ? resume_span[t][1] : resume_span[t][0];
            if (resume[t] && f3_pre.resume_empty) begin
              fd_state   = f3_pre.stack_empty ? S_DONE : S_FETCH;
              fd_outcome = OUT_NOMATCH;
              fd_pop     = !f3_pre.stack_empty;
            end
          end
        end
        default: begin
          fd.val     = w;
          fd_state   = S_EXEC;
          fd_xop     = X_BYTE;
          fd_xpos    = fd_byte.bpos;
          fd_xnoline = fd_byte.outside;
          fd_xspan   = position_span;
          fd_need    = position_line;
        end
      endcase
    end
  end

  always_ff @(posedge verify_clk) begin
    if (f3_live) begin
      fetch_ram[f3_thread] <= fd;
      byte_ram[f3_thread]  <= fd_byte;
      if (fd_pattern_we)
        case (fd_pattern_lane)
          2'd0: pattern_ram0[{f3_thread, fd_pattern_chunk}] <= fd_pattern;
          2'd1: pattern_ram1[{f3_thread, fd_pattern_chunk}] <= fd_pattern;
          2'd2: pattern_ram2[{f3_thread, fd_pattern_chunk}] <= fd_pattern;
          default: pattern_ram3[{f3_thread, fd_pattern_chunk}] <= fd_pattern;
        endcase
    end
    if (start_valid) begin
      tuple_ram[start_thread] <= start_ctx.tuple[103:8];
      frame_ram[start_thread] <= {start_ctx.pfx_len, start_ctx.payload_len, start_ctx.hit_end};
    end
    if (copy_valid && copy_index == 0)
      sid_ram[copy_thread] <= {copy_word[31], copy_word[23:0]};
  end

  // execute stage a: pick a thread whose lines are present
  logic [T-1:0] exec_want, exec_ready, exec_pick;
  logic [T-1:0] exec_after, xp_one, xa_one;
  logic [2:0]   xa_thread;
  logic         xa_valid;
  logic         xb_valid, xc_valid, xd_valid;
  slot_t        xb, xc, xd;
  logic [255:0] xb_lines;
  logic [127:0] xc_pattern;

  always_comb begin
    for (int t = 0; t < T; t++)
      exec_want[t] = state[t] == S_EXEC && !executing[t] && !killed[t] &&
                     (xnoline[t] || (have0[t] && (!xspan[t] || have1[t])));
    exec_pick = exec_ready & ~killed;
    if (xa_valid)
      exec_pick &= ~xa_one;
    xp_one = rotate_one(exec_pick, exec_after);
  end

  always_ff @(posedge verify_clk or negedge verify_rst_n) begin
    if (!verify_rst_n) begin
      xa_valid   <= 1'b0;
      xb_valid   <= 1'b0;
      xc_valid   <= 1'b0;
      xd_valid   <= 1'b0;
      exec_after <= '0;
      xa_one     <= '0;
      exec_ready <= '0;
    end else begin
      exec_ready <= exec_want;
      xa_valid <= |exec_pick;
      xa_one <= xp_one;
      xb_valid <= xa_valid;
      xc_valid <= xb_valid;
      xd_valid <= xc_valid;
      if (|exec_pick)
        exec_after <= above_of(xp_one);
    end
  end

  assign xa_thread = index_of(xa_one);

  always_ff @(posedge verify_clk) begin
    logic   lo;
    exec_t  x;
    fetch_t f;
    lo = need_line[xa_thread][0];
    x = exec_ram[xa_thread];
    if (fresh[xa_thread])
      x.steps = '0;
    if (byte_fresh[xa_thread]) begin
      x.digit = '0;
      x.acc   = '0;
    end
    xb.thread <= xa_thread;
    f = fetch_ram[xa_thread];
    xb.f      <= f;

    // variables enter saturated at 4095, past every frame
    if (f.op == OP_CONTV) begin
      xb.offset  <= f.ins[22] ? 18'(f.ins[21] ? x.small1 : x.small0) : 18'(signed'(f.val[31:16]));
      xb.bound   <= f.ins[20] ? 18'(f.ins[19] ? x.small1 : x.small0) : 18'(f.val[15:0]);
      xb.bounded <= f.ins[20] || f.val[15:0] != 0;
    end else begin
      xb.offset  <= 18'(signed'(f.ins[22:11]));
      xb.bound   <= 18'(f.ins[10:0]);
      xb.bounded <= f.ins[10:0] != 0;
    end
    xb.x      <= x;
    xb.b      <= byte_ram[xa_thread];
    xb.cursor <= fresh[xa_thread] ? 13'sd0 : 13'(signed'(cursor_ram[xa_thread]));
    xb.c      <= frame_ram[xa_thread];
    xb.line_base <= pfx_line[xa_thread];
    xb.xop    <= xop[xa_thread];
    xb.pos    <= pos[xa_thread];
    xb.limit  <= limit[xa_thread];
    xb.room   <= 14'(limit[xa_thread]) - 14'(pos[xa_thread]);
    xb.xpos   <= xpos[xa_thread];
    xb.depth  <= depth[xa_thread];
    xb_lines  <= {line_ram[{xa_thread, ~lo}], line_ram[{xa_thread, lo}]};
  end

  // execute stage b: align, first arithmetic
  logic [135:0]       xc_window;
  logic signed [17:0] xc_start, xc_end;
  logic               xc_bounded;
  logic signed [12:0] xc_fast;
  logic signed [13:0] xc_room;
  logic [31:0]        xc_shifted;
  logic [3:0]         xc_digit;
  logic               xc_digit_ok;

  always_ff @(posedge verify_clk) begin
    logic signed [17:0] base;
    logic [31:0]        ins;
    logic [7:0]         c;
    logic [3:0]         value;
    logic               valid;

    ins = xb.f.ins;
    xc <= xb;
    xc_window  <= 136'(xb_lines >> {xb.xpos[3:0], 3'b000});
    xc_pattern <= {pattern_ram3[{xb.thread, xb.x.chunk}], pattern_ram2[{xb.thread, xb.x.chunk}],
                   pattern_ram1[{xb.thread, xb.x.chunk}], pattern_ram0[{xb.thread, xb.x.chunk}]};

    base = ins[31] ? 18'(xb.cursor) : 18'sd0;
    xc_bounded <= xb.bounded;
    xc_start <= base + xb.offset;
    xc_end   <= base + xb.offset + xb.bound;
    xc_fast  <= 13'(signed'({2'b0, xb.c.hit_end})) - 13'(content_length(ins[28:23])) + 13'sd1;
    xc_room  <= xb.room;
    xc_shifted <= xb.x.acc << ins[20:16];

    // a digit is read one byte per pass, from the line that holds its position
    c = xb_lines[{1'b0, xb.xpos[3:0], 3'b000} +: 8];
    value = '0;
    valid = 1'b0;
    case (ins[29:28])
      2'd1: begin valid = c >= 8'h30 && c <= 8'h39; value = 4'(c - 8'h30); end
      2'd3: begin valid = c >= 8'h30 && c <= 8'h37; value = 4'(c - 8'h30); end
      default: begin
        if (c >= 8'h30 && c <= 8'h39) begin valid = 1'b1; value = 4'(c - 8'h30); end
        if (fold(c) >= 8'h61 && fold(c) <= 8'h66) begin valid = 1'b1; value = 4'(fold(c) - 8'h57); end
      end
    endcase
    xc_digit    <= value;
    xc_digit_ok <= valid;
  end

  // a search block that will be followed by one in the next line asks for
  // that line now, because the lines of this block have already been read
  logic xb_ahead;

  always_comb
    xb_ahead = xb_valid && xb.xop == X_SEARCH && xb.room >= 14'sd16 &&
               spans(xb.pos[3:0], (xb.room >= 14'sd32 ? 6'd16 : 6'(xb.room - 14'sd15)) +
                                  6'(xb.f.ins[28:23] != 0));

  // execute stage c: compare, second arithmetic
  logic [15:0]        xd_match;
  logic               xd_equal;
  logic [31:0]        xd_value;
  logic               xd_digit_ok;
  logic signed [12:0] xd_start, xd_end;
  logic [31:0]        xd_rounded;
  logic [12:0]        xd_small;
  logic signed [19:0] xd_jump;
  logic signed [19:0] xd_scaled;
  logic [5:0]         xd_next_bytes;
  logic [12:0]        xd_step_one, xd_step_chunks;
  logic               xd_over_one, xd_over_chunks;
  logic [31:0]        xd_operand;
  logic [3:0]         xd_low, xd_rest_low;
  logic [15:0]        xd_rest;

  always_ff @(posedge verify_clk) begin
    logic [7:0]         b [17];
    logic [6:0]         length, remain;
    logic signed [17:0] low, payload, fast;
    logic signed [12:0] high;
    logic               start_low, start_fast, fast_low;
    logic [31:0]        word, ins, rounded;

    ins = xc.f.ins;
    xd <= xc;
    length = content_length(ins[28:23]);
    for (int i = 0; i < 17; i++)
      b[i] = ins[30] ? fold(xc_window[8*i +: 8]) : xc_window[8*i +: 8];

    // sixteen starts against the first two pattern bytes
    for (int i = 0; i < 16; i++)
      xd_match[i] <= b[i] == xc.f.first && (length == 1 || b[i + 1] == xc.f.second) && 14'sd0 + 14'(i) <= xc_room;

    // one chunk of the candidate
    remain = length - {xc.x.chunk, 4'b0000};
    xd_equal <= 1'b1;
    for (int i = 0; i < 16; i++)
      if (7'(i) < remain && b[i] != xc_pattern[8*i +: 8])
        xd_equal <= 1'b0;

    // binary value or next digit
    case (ins[27:24])
      4'd1: word = {24'd0, xc_window[7:0]};
      4'd2: word = ins[30] ? {16'd0, xc_window[15:8], xc_window[7:0]} : {16'd0, xc_window[7:0], xc_window[15:8]};
      default: word = ins[30] ? {xc_window[31:24], xc_window[23:16], xc_window[15:8], xc_window[7:0]}
                              : {xc_window[7:0], xc_window[15:8], xc_window[23:16], xc_window[31:24]};
    endcase
    case (ins[29:28])
      2'd0: xd_value <= word;
      2'd1: xd_value <= (xc.x.acc << 3) + (xc.x.acc << 1) + 32'(xc_digit);
      2'd2: xd_value <= {xc.x.acc[27:0], xc_digit};
      default: xd_value <= {xc.x.acc[28:0], xc_digit[2:0]};
    endcase
    xd_digit_ok <= xc_digit_ok;

    // window of a content, clamped to the buffer, with the comparisons side by side
    low     = -18'(signed'({1'b0, xc.c.pfx_len}));
    payload = 18'(signed'({1'b0, xc.c.payload_len}));
    fast    = 18'(xc_fast);
    start_low  = xc_start < low;
    start_fast = ins[29] && xc_start < fast;
    fast_low   = fast < low;
    if (!start_low && !start_fast)
      xd_start <= xc_start > 18'sd2047 ? 13'sd2047 : 13'(xc_start);
    else if (!ins[29] || fast_low)
      xd_start <= 13'(low);
    else
      xd_start <= 13'(fast);
    high     = 13'(xc_end - 18'(length));
    if (!xc_bounded || xc_end >= payload)
      xd_end <= 13'(payload - 18'(length));
    else
      xd_end <= xc_end < -18'sd1024 ? -13'sd2048 : high;

    // byte_extract and byte_jump value
    case (xc.f.op == OP_BJUMP ? {ins[23], 1'b0} : ins[23:22])
      2'b01:   rounded = (xc_shifted + 32'd1) & ~32'd1;
      2'b10:   rounded = (xc_shifted + 32'd3) & ~32'd3;
      default: rounded = xc_shifted;
    endcase
    xd_rounded <= rounded;
    xd_small   <= rounded > 32'd4095 ? 13'd4095 : rounded[12:0];

    // a jump past 65535 fails with any post_offset, so the value saturates
    xd_scaled <= rounded > 32'd65535 ? 20'sd65535 : 20'(rounded);
    xd_jump   <= 20'(xc.b.bpos) + 20'(ins[27:24]) + 20'(signed'(xc.f.val[31:16]));
    // a candidate costs one step per 16 bytes of the content
    xd_step_one    <= xc.x.steps + 13'd1;
    xd_step_chunks <= xc.x.steps + 13'(ins[28:27]) + 13'd1;
    xd_over_one    <= xc.x.steps + 13'd1 > 13'(STEP_BUDGET);
    xd_over_chunks <= xc.x.steps + 13'(ins[28:27]) + 13'd1 > 13'(STEP_BUDGET);
    xd_next_bytes <= (xc.room >= 14'sd32 ? 6'd16 : 6'(xc.room - 14'sd15)) + 6'(length > 1);

    // candidate bookkeeping and the byte_test operand, ahead of the decision
    xd_operand  <= ins[7] ? (ins[6] ? xc.x.var1 : xc.x.var0) : xc.f.val;
    xd_low      <= lowest(xc.x.cand);
    xd_rest     <= xc.x.cand & ~(16'd1 << lowest(xc.x.cand));
    xd_rest_low <= lowest(xc.x.cand & ~(16'd1 << lowest(xc.x.cand)));
  end

  // execute stage d: decide and write back
  exec_t              xw;
  logic signed [12:0] xw_cursor;
  logic [5:0]         xw_count;
  state_e             xw_state;
  outcome_e           xw_outcome;
  logic signed [12:0] xw_pos, xw_limit, xw_xpos;
  logic [5:0]         xw_depth;
  logic               xw_pop, xw_xnoline;
  xop_e               xw_xop;
  logic               xw_push;
  logic signed [12:0] xw_match;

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
    logic [31:0]        ins;
    logic [6:0]         length;
    logic [12:0]        steps;
    logic               fail, advance, binary, over;
    logic signed [12:0] p, next;
    logic signed [19:0] target;

    ins = xd.f.ins;
    xw = xd.x;
    xw_cursor = xd.cursor;
    xw_state = S_EXEC;
    xw_outcome = OUT_NOMATCH;
    xw_pos = xd.pos;
    xw_limit = xd.limit;
    xw_xpos = xd.xpos;
    xw_depth = xd.depth;
    xw_pop = 1'b0;
    xw_xop = xd.xop;
    xw_count = 6'd1;
    xw_xnoline = 1'b0;
    xw_push = 1'b0;
    length = content_length(ins[28:23]);
    steps = xd.x.steps;
    over = 1'b0;
    fail = 1'b0;
    advance = 1'b0;
    binary = ins[29:28] == 2'd0;
    p = xd.pos + 13'(xd_low);
    xw_match = p;
    next = xd.pos + 13'sd16;
    target = '0;

    case (xd.xop)
      X_WINDOW: begin
        if (xd_start > xd_end) begin
          fail = 1'b1;
        end else begin
          xw_pos   = xd_start;
          xw_limit = xd_end;
          xw_xop   = X_SEARCH;
          xw_xpos  = xd_start;
          xw_count = block_bytes(xd_start, xd_end, length);
        end
      end

      X_SEARCH: begin
        steps = xd_step_one;
        over  = xd_over_one;
        if (xd_match == 0) begin
          advance = 1'b1;
        end else begin
          xw.cand  = xd_match;
          xw.chunk = '0;
          xw_xop   = X_CONFIRM;
          xw_xpos  = xd.pos + 13'(lowest(xd_match));
          xw_count = length > 16 ? 6'd16 : 6'(length);
        end
      end

      X_CONFIRM: begin
        if (xd.x.chunk == 0) begin
          steps = xd_step_chunks;
          over  = xd_over_chunks;
        end
        if (xd_equal && 7'({xd.x.chunk, 4'b0000}) + 7'd16 >= length) begin
          xw_depth    = xd.depth + 6'd1;
          xw_push     = 1'b1;
          xw_cursor   = p + 13'(length);
          xw_state    = S_FETCH;
        end else if (xd_equal) begin
          xw.chunk = xd.x.chunk + 2'd1;
          xw_xpos  = p + 13'({xd.x.chunk + 2'd1, 4'b0000});
          xw_count = length - 7'({xd.x.chunk + 2'd1, 4'b0000}) > 16 ? 6'd16
                     : 6'(length - 7'({xd.x.chunk + 2'd1, 4'b0000}));
        end else if (xd_rest != 0) begin
          xw.cand  = xd_rest;
          xw.chunk = '0;
          xw_xpos  = xd.pos + 13'(xd_rest_low);
          xw_count = length > 16 ? 6'd16 : 6'(length);
        end else begin
          advance = 1'b1;
        end
      end

      X_BYTE: begin
        if (xd.x.digit == 0) begin
          steps = xd_step_one;
          over  = xd_over_one;
        end
        if (xd.b.outside || (!binary && !xd_digit_ok)) begin
          fail = 1'b1;
        end else begin
          xw.acc   = xd_value;
          xw.digit = xd.x.digit + 4'd1;
          if ((binary || xd.x.digit + 4'd1 == ins[27:24]) && xd.f.op == OP_BTEST) begin
            // byte_test decides on the last pass
            xw_state = S_FETCH;
            fail = compare(ins[23:21], xd_value, xd_operand) == ins[20];
          end else if (binary || xd.x.digit + 4'd1 == ins[27:24]) begin
            xw_xop     = X_FINISH;
            xw_xnoline = 1'b1;
          end else begin
            xw_xpos = xd.b.bpos + 13'(xd.x.digit + 4'd1);
          end
        end
      end

      default: begin
        xw_state = S_FETCH;
        case (xd.f.op)
          OP_BEXT: begin
            if (ins[21]) begin
              xw.var1   = xd_rounded;
              xw.small1 = xd_small;
            end else begin
              xw.var0   = xd_rounded;
              xw.small0 = xd_small;
            end
            xw_cursor = xd.b.bpos + 13'(ins[27:24]);
          end
          default: begin
            target = ins[22] ? xd_scaled + 20'(signed'(xd.f.val[31:16])) : xd_jump + xd_scaled;
            if (target < -20'(signed'({1'b0, xd.c.pfx_len})) || target > 20'(signed'({1'b0, xd.c.payload_len})))
              fail = 1'b1;
            else
              xw_cursor = 13'(target);
          end
        endcase
      end
    endcase

    // a search that runs past its last start fails the content
    if (advance) begin
      if (next > xd.limit) begin
        fail = 1'b1;
      end else begin
        xw_pos   = next;
        xw.cand  = '0;
        xw_xop   = X_SEARCH;
        xw_xpos  = next;
        xw_count = xd_next_bytes;
      end
    end

    if (fail) begin
      xw_state = xd.depth == 0 ? S_DONE : S_FETCH;
      xw_pop   = xd.depth != 0;
    end

    xw.steps = steps;
    if (over) begin
      xw_state   = S_DONE;
      xw_outcome = OUT_INCOMPLETE;
    end
  end

  // execute stage e: write back
  logic               xe_valid;
  logic [2:0]         xe_thread;
  exec_t              xe_x;
  logic signed [12:0] xe_cursor, xe_pos, xe_limit, xe_xpos, xe_match;
  logic [11:0]        xe_old_limit;
  logic [4:0]         xe_old_depth;
  state_e             xe_state;
  outcome_e           xe_outcome;
  logic [5:0]         xe_count, xe_depth, xe_content_pc;
  logic               xe_pop, xe_xnoline, xe_push;
  xop_e               xe_xop;
  logic [10:0]        xe_line_base;

  always_ff @(posedge verify_clk or negedge verify_rst_n)
    if (!verify_rst_n)
      xe_valid <= 1'b0;
    else
      xe_valid <= xd_valid;

  always_ff @(posedge verify_clk) begin
    xe_thread     <= xd.thread;
    xe_x          <= xw;
    xe_cursor     <= xw_cursor;
    xe_state      <= xw_state;
    xe_outcome    <= xw_outcome;
    xe_pos        <= xw_pos;
    xe_limit      <= xw_limit;
    xe_xpos       <= xw_xpos;
    xe_count      <= xw_count;
    xe_depth      <= xw_depth;
    xe_pop        <= xw_pop;
    xe_xop        <= xw_xop;
    xe_xnoline    <= xw_xnoline;
    xe_push       <= xw_push;
    xe_match      <= xw_match;
    xe_old_depth  <= xd.depth[4:0];
    xe_old_limit  <= xd.limit[11:0];
    xe_content_pc <= xd.f.content_pc;
    xe_line_base  <= xd.line_base;
  end

  always_ff @(posedge verify_clk) begin
    if (xe_valid) begin
      exec_ram[xe_thread]   <= xe_x;
      cursor_ram[xe_thread] <= xe_cursor;
      if (xe_push)
        stack_ram[{xe_thread, xe_old_depth}] <= {xe_content_pc, xe_match, xe_old_limit};
    end
  end

  // payload reads
  logic [T-1:0] line_want, line_ready, line_pick;
  logic [T-1:0] ahead_want;
  logic [T-1:0] first_missing;
  logic [T-1:0] line_slot_ready;
  logic [T-1:0][10:0] line_number_ready;
  logic         line_taken;
  logic [T-1:0] line_requested;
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
      first_missing[t] = !have0[t] && !slot_pend[t][s0];
      line_want[t] = state[t] == S_EXEC && !executing[t] && !killed[t] && !xnoline[t] &&
                     (first_missing[t] || (xspan[t] && !have1[t] && !slot_pend[t][s1]));
      ahead_want[t] = ahead[t] && !killed[t] && !slot_pend[t][ahead_line[t][0]];
    end
    // a needed line and a look-ahead line share one registered request per thread
    line_pick = line_ready & ~killed & (line_requested | ahead);
    if (line_taken)
      line_pick[line_last] = 1'b0;
    line_thread = rotate_pick(line_pick, line_last);
    line_slot   = line_slot_ready[line_thread];
    line_number = line_number_ready[line_thread];
    line_load   = |line_pick && (!req_valid || rd_gnt);
  end

  assign rd_req = req_valid;

  always_ff @(posedge verify_clk or negedge verify_rst_n) begin
    if (!verify_rst_n) begin
      req_valid   <= 1'b0;
      ret_valid   <= '0;
      line_last   <= '0;
      line_ready  <= '0;
      line_requested <= '0;
      line_taken  <= 1'b0;
      line_slot_ready   <= '0;
      line_number_ready <= '0;
    end else begin
      line_ready  <= line_want | ahead_want;
      line_requested <= line_want;
      line_taken  <= line_load;
      for (int t = 0; t < T; t++) begin
        if (!line_want[t]) begin
          line_slot_ready[t]   <= ahead_line[t][0];
          line_number_ready[t] <= ahead_line[t];
        end else begin
          line_slot_ready[t]   <= first_missing[t] ? need_line[t][0] : ~need_line[t][0];
          line_number_ready[t] <= first_missing[t] ? need_line[t] : 11'(need_line[t] + 11'd1);
        end
      end
      ret_valid <= {ret_valid[2:0], req_valid && rd_gnt};
      if (line_load) begin
        req_valid <= 1'b1;
        line_last <= line_thread;
      end else if (rd_gnt || (req_valid && killed[req_thread])) begin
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
      rd_addr    <= {port[line_thread], line_number};
    end
    if (rd_valid)
      line_ram[{ret_thread[3], ret_slot[3]}] <= rd_data;
  end

  // thread state
  logic [2:0]   result_last;
  logic [T-1:0] result_want, result_ready, result_pick;
  logic         result_taken, result_held;
  logic [2:0]   result_thread;

  always_comb begin
    for (int t = 0; t < T; t++)
      result_want[t] = state[t] == S_DONE && !reported[t] && !reading[t] && issued[t] == 0;
    result_pick = result_ready;
    if (result_taken)
      result_pick[result_last] = 1'b0;
    result_thread = rotate_pick(result_pick, result_last);
  end

  always_ff @(posedge verify_clk or negedge verify_rst_n) begin
    if (!verify_rst_n) begin
      state       <= {T{S_FREE}};
      executing   <= '0;
      reported    <= '0;
      killed      <= '0;
      outcome     <= '0;
      port        <= '0;
      frame_no    <= '0;
      pfx_line    <= '0;
      tcp         <= '0;
      last        <= '0;
      pc          <= '0;
      left        <= '0;
      issued      <= '0;
      fetch_addr  <= '0;
      need_line   <= '0;
      ahead       <= '0;
      ahead_line  <= '0;
      resume_span <= '0;
      resume_line <= '0;
      pop         <= '0;
      resume      <= '0;
      depth       <= '0;
      xop         <= '0;
      xspan       <= '0;
      xnoline     <= '1;
      fresh       <= '0;
      byte_fresh  <= '0;
      for (int t = 0; t < T; t++) begin
        pos[t]   <= '0;
        limit[t] <= '0;
        room[t]  <= '0;
        xpos[t]  <= '0;
      end
      slot_ok     <= '0;
      slot_pend   <= '0;
      slot_line   <= '0;
      res_valid    <= 1'b0;
      res          <= '0;
      result_last  <= '0;
      result_ready <= '0;
      result_taken <= 1'b0;
      result_held  <= 1'b0;
    end else begin
      // words in flight in the fetch unit
      for (int t = 0; t < T; t++)
        issued[t] <= issued[t] + 2'(f0_one[t]) - 2'(f3_valid && f3_thread == 3'(t));
      for (int t = 0; t < T; t++)
        if (f0_one[t] && !pop[t])
          fetch_addr[t] <= fetch_addr[t] + 6'd1;

      // fields are written only where the decode changes them
      if (f3_live) begin
        state[f3_thread] <= fd_state;
        pc[f3_thread]    <= fd_pc;
        left[f3_thread]  <= fd_left;
        pop[f3_thread]   <= fd_pop;
        if (fd_state == S_DONE)
          outcome[f3_thread] <= fd_outcome;
        if (f3_pop) begin
          resume[f3_thread] <= 1'b1;
          depth[f3_thread]  <= fd_depth;
          pos[f3_thread]    <= fd_pos;
          limit[f3_thread]  <= fd_limit;
          room[f3_thread]   <= f3_pre.pop_room;
          // lines of the first resumed block, with and without a second pattern byte
          resume_line[f3_thread] <= line_of(pfx_line[f3_thread], f3_pre.pop_pos[12:4]);
          resume_span[f3_thread] <= f3_pre.pop_room >= 14'sd15 ?
                                    {1'b1, f3_pre.pop_pos[3:0] != 0} :
                                    {5'(f3_pre.pop_pos[3:0]) + 5'(f3_pre.pop_room[3:0]) + 5'd2 > 5'd16,
                                     5'(f3_pre.pop_pos[3:0]) + 5'(f3_pre.pop_room[3:0]) + 5'd1 > 5'd16};
        end
        if (fd_state == S_EXEC) begin
          resume[f3_thread]     <= 1'b0;
          xop[f3_thread]        <= fd_xop;
          xpos[f3_thread]       <= fd_xpos;
          xspan[f3_thread]      <= fd_xspan;
          xnoline[f3_thread]    <= fd_xnoline;
          need_line[f3_thread]  <= fd_need;
          byte_fresh[f3_thread] <= 1'b1;
        end
        // words issued past the end of the instruction are dropped and fetched again
        if (f3_pop || fd_state != S_FETCH)
          fetch_addr[f3_thread] <= fd_pc[5:0];
      end
      if (|exec_pick)
        executing <= executing | xp_one;
      if (xb_ahead) begin
        ahead[xb.thread]      <= 1'b1;
        ahead_line[xb.thread] <= 11'(need_line[xb.thread] + 11'd2);
      end
      if (xe_valid) begin
        executing[xe_thread]  <= 1'b0;
        state[xe_thread]      <= xe_state;
        outcome[xe_thread]    <= xe_outcome;
        pos[xe_thread]        <= xe_pos;
        limit[xe_thread]      <= xe_limit;
        room[xe_thread]       <= 14'(xe_limit) - 14'(xe_pos);
        depth[xe_thread]      <= xe_depth;
        pop[xe_thread]        <= xe_pop;
        xop[xe_thread]        <= xe_xop;
        xpos[xe_thread]       <= xe_xpos;
        xspan[xe_thread]      <= spans(xe_xpos[3:0], xe_count);
        xnoline[xe_thread]    <= xe_xnoline;
        need_line[xe_thread]  <= line_of(xe_line_base, xe_xpos[12:4]);
        ahead[xe_thread]      <= 1'b0;
        fresh[xe_thread]      <= 1'b0;
        byte_fresh[xe_thread] <= 1'b0;
      end

      // line slots
      if (line_load) begin
        if (!line_requested[line_thread])
          ahead[line_thread] <= 1'b0;
        slot_ok[line_thread][line_slot]   <= 1'b0;
        slot_pend[line_thread][line_slot] <= 1'b1;
        slot_line[line_thread][line_slot] <= line_number;
      end
      if (rd_valid && ret_valid[3]) begin
        slot_ok[ret_thread[3]][ret_slot[3]]   <= 1'b1;
        slot_pend[ret_thread[3]][ret_slot[3]] <= 1'b0;
      end
      if (req_valid && !rd_gnt && killed[req_thread])
        slot_pend[req_thread][req_slot] <= 1'b0;

      // cancel, then report once the reads are back
      for (int t = 0; t < T; t++) begin
        if (cancel_valid && !thread_free[t] && port[t] == cancel.port && frame_no[t] == cancel.frame_no)
          killed[t] <= 1'b1;
        if (killed[t] && !reading[t] && issued[t] == 0 && !executing[t] && (state[t] == S_FETCH || state[t] == S_EXEC))
          state[t] <= S_DONE;
      end

      // results: pick a thread, then load it into the result register
      result_ready <= result_want;
      result_taken <= 1'b0;
      if (res_valid && res_ready)
        res_valid <= 1'b0;
      if (|result_pick && !result_held) begin
        result_taken <= 1'b1;
        result_held  <= 1'b1;
        reported[result_thread] <= 1'b1;
        result_last  <= result_thread;
      end
      if (result_held && (!res_valid || res_ready)) begin
        result_held  <= 1'b0;
        res_valid    <= 1'b1;
        res.thread   <= result_last;
        res.port     <= port[result_last];
        res.frame_no <= frame_no[result_last];
        res.outcome  <= killed[result_last] ? OUT_CANCELLED : outcome[result_last];
        res.sid      <= sid_ram[result_last][23:0];
        res.drop     <= sid_ram[result_last][24];
      end

      // start and program copy
      if (start_valid) begin
        state[start_thread]    <= S_LOAD;
        killed[start_thread]   <= 1'b0;
        reported[start_thread] <= 1'b0;
        outcome[start_thread]  <= OUT_NOMATCH;
        port[start_thread]     <= start_ctx.port;
        frame_no[start_thread] <= start_ctx.frame_no;
        pfx_line[start_thread] <= start_ctx.pfx_line;
        tcp[start_thread]      <= start_ctx.tcp;
        pc[start_thread]       <= '0;
        fetch_addr[start_thread] <= '0;
        left[start_thread]     <= '0;
        pop[start_thread]      <= 1'b0;
        resume[start_thread]   <= 1'b0;
        depth[start_thread]    <= '0;
        xnoline[start_thread]  <= 1'b1;
        fresh[start_thread]    <= 1'b1;
        slot_ok[start_thread]  <= '0;
      end
      if (copy_valid && copy_last) begin
        state[copy_thread] <= S_FETCH;
        last[copy_thread]  <= {1'b0, copy_index};
      end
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
