module parser
  import ips_pkg::*;
#(
  parameter logic [1:0] PORT = 2'd0
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         inspect_enable,

  // receive fifo
  input  logic         rxf_valid,
  input  logic [17:0]  rxf_data,
  output logic         rxf_ready,
  input  logic         rxf_flush,

  // flow engine
  output logic         fl_req_valid,
  output flow_req_t    fl_req,
  input  logic         fl_req_ready,
  input  logic         fl_rsp_valid,
  input  flow_rsp_t    fl_rsp,

  // payload buffer write
  output logic         wr_req,
  output logic [10:0]  wr_line,
  output logic [127:0] wr_data,
  input  logic         wr_gnt,

  // lines released in order by the egress sequencer
  input  logic         rel_valid,
  input  logic [6:0]   rel_lines,

  // inspection stream to the matcher
  output logic         ins_valid,
  output logic [7:0]   ins_byte,
  output logic [11:0]  ins_pos,
  output logic         ins_close,
  output frame_desc_t  ins_desc,
  input  logic         ins_ready,

  // descriptor to the egress sequencer
  output logic         desc_valid,
  output frame_desc_t  desc,
  input  logic         desc_ready,

  // frame in progress, for the quiescent status and the stall watchdog
  output logic         busy,
  output logic         progress,

  // counters in the order of the PARSER register block
  output logic [14:0][31:0] counters
);

  typedef struct packed {
    logic        inspect;
    logic        tcp;
    logic        syn;
    logic [10:0] claim;
  } split_t;

  typedef struct packed {
    logic [15:0] frame_no;
    logic [10:0] frame_len;
    logic        good;
    logic [15:0] timestamp;
  } frame_end_t;

  typedef struct packed {
    flow_status_e status;
    logic         in_order;
    logic         blocked;
    logic [4:0]   tail_len;
  } flow_result_t;

  typedef enum logic [2:0] {H_ETH, H_VLAN, H_IP, H_L4, H_PAY, H_SKIP} header_state_e;

  localparam logic [11:0] FREE_RESERVE = 12'(MAX_FRAME_LINES);

  function automatic logic [4:0] min16(input logic [5:0] n);
    return n > 6'd16 ? 5'd16 : n[4:0];
  endfunction

  // a compare against a constant as plain logic, which synthesis would otherwise
  // build as a carry chain
  function automatic logic at_most(input logic [11:0] value, input logic [11:0] limit);
    logic below = 1'b1;
    for (int i = 0; i < 12; i++)
      below = limit[i] ? !value[i] || below : !value[i] && below;
    return below;
  endfunction

  // ingest

  logic        take;
  logic        is_status;
  logic [7:0]  rx_byte;
  logic        hold_full;
  logic        header_last;
  logic        end_ok;
  logic        frame_end;
  logic        flush_pending;
  logic        end_full;
  logic        rsp_full;
  logic        split_push;
  logic        end_push;

  header_state_e hstate;
  logic        in_frame;
  logic [10:0] count;
  logic [5:0]  offset;
  logic [15:0] frame_no;
  logic [14:0][31:0] count_reg;
  logic        split_sent;
  logic [7:0]  type_hi;
  logic [3:0]  ihl;
  logic [15:0] total_len;
  logic        fragment;
  logic        proto_tcp;
  logic [5:0]  l4_last;
  logic [10:0] claim;
  logic [10:0] pay_count;
  logic        claim_left;
  logic [4:0]  pay_kept;
  logic        pay_write;
  logic        pay_slot;
  tuple_t      tuple;
  logic [31:0] seq;
  logic        syn;

  logic        wb_full;
  logic        wb_has_lookup;
  logic        lk_live;
  logic        lk_held;
  logic        header_done_q;

  // input register stage, emptied by a flush because its words belong to the lost frame
  logic        in_valid;
  logic [17:0] in_word;
  logic        in_full;
  logic        accept;
  logic        inject;
  logic [17:0] word;

  parser_queue #(.WIDTH(18)) u_input_queue (
    .clk(core_clk), .rst_n(core_rst_n), .clear(rxf_flush),
    .push(rxf_valid && rxf_ready), .push_data(rxf_data),
    .pop(accept), .head(in_word), .not_empty(in_valid), .full(in_full));

  assign rxf_ready = !in_full && !rxf_flush;

  // the word read is decoded a cycle later, which keeps the read decision off the wide enables
  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      take <= 1'b0;
      word <= '0;
    end else begin
      take <= accept || inject;
      if (accept)      word <= in_word;
      else if (inject) word <= {RXK_FLUSH, 16'h0000};
    end

  assign is_status = word[17:16] != RXK_DATA;
  assign rx_byte   = word[7:0];

  // the frame in progress becomes a flow frame when its tcp header completes
  logic flow_frame;
  assign flow_frame = hstate == H_PAY && proto_tcp;

  // a status word waits until the byte ahead of it has settled the frame state
  assign end_ok    = !end_full && !(flow_frame && (wb_full || lk_live || header_done_q));
  assign accept    = in_valid && !rxf_flush && !flush_pending && !hold_full
                  && (in_word[17:16] == RXK_DATA || (!take && end_ok));
  // a flush closes the frame through a flush word of its own, like a status word
  assign inject    = flush_pending && !take && end_ok;
  assign frame_end = take && is_status;

  // header checks at the last header byte
  logic        header_good;
  logic [15:0] claim_full;

  logic [6:0]  header_sum;
  logic [16:0] claim_diff;

  // the difference goes negative when the headers do not fit in the total length
  assign header_sum = 7'({ihl, 2'b00}) + 7'(l4_last) + 7'd1;
  assign claim_diff = {1'b0, total_len} - 17'(header_sum);

  // the length fields settle many bytes before the last header byte, so the checks are registered
  logic [10:0] claim_next;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      header_good <= 1'b0;
      claim_full  <= '0;
    end else begin
      header_good <= !claim_diff[16];
      claim_full  <= claim_diff[15:0];
    end

  assign claim_next = claim_full[15:11] != '0 ? 11'h7FF : claim_full[10:0];

  logic header_done;

  // the queues take a completed header a cycle later, when claim is registered
  assign header_done = take && !is_status && header_last && header_good;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) header_done_q <= 1'b0;
    else             header_done_q <= header_done;

  // hold buffer, bit 8 marks the last header byte of an inspected frame and the status entry
  // that ends every frame, so the write side finds both boundaries without counting;
  // a fetch never reads the word being written, even where the ram pairs entries in one word,
  // so the read needs no collision logic in front of its register
  (* no_rw_check *) logic [8:0] hold_mem [2048];
  logic        hold_put;
  logic [8:0]  hold_entry;
  logic [10:0] hold_put_at;
  logic [10:0] hold_wr;
  logic [10:0] hold_fetch;
  logic [11:0] hold_level;


  // full is registered, with room for the three entries between the read decision and the fill count
  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) hold_full <= 1'b0;
    else             hold_full <= !at_most(hold_level, 12'd2042);

  // the entry is written a cycle after its decode, so the ram inputs come from registers
  always_ff @(posedge core_clk) begin
    hold_entry  <= {is_status || header_done, rx_byte};
    hold_put_at <= hold_wr;
    if (hold_put) hold_mem[hold_put_at] <= hold_entry;
  end

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) hold_put <= 1'b0;
    else             hold_put <= take;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) hold_wr <= '0;
    else if (take) hold_wr <= hold_wr + 1'b1;

  // header decode
  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      hstate        <= H_ETH;
      in_frame      <= 1'b0;
      count         <= '0;
      offset        <= '0;
      split_sent    <= 1'b0;
      type_hi       <= '0;
      ihl           <= '0;
      total_len     <= '0;
      fragment      <= 1'b0;
      proto_tcp     <= 1'b0;
      l4_last       <= '0;
      claim         <= '0;
      pay_count     <= '0;
      claim_left    <= 1'b0;
      pay_kept      <= '0;
      pay_slot      <= 1'b0;
      tuple         <= '0;
      seq           <= '0;
      syn           <= 1'b0;
      flush_pending <= 1'b0;
    end else begin
      if (rxf_flush && (in_frame || take)) flush_pending <= 1'b1;

      if (frame_end) begin
        hstate        <= H_ETH;
        in_frame      <= 1'b0;
        count         <= '0;
        offset        <= '0;
        split_sent    <= 1'b0;
        fragment      <= 1'b0;
        proto_tcp     <= 1'b0;
        pay_count     <= '0;
        pay_kept      <= '0;
        if (flow_frame) pay_slot <= !pay_slot;
        syn           <= 1'b0;
        flush_pending <= 1'b0;
      end else if (take) begin
        in_frame <= 1'b1;
        if (count != '1) count <= count + 1'b1;
        offset <= offset + 1'b1;

        case (hstate)
          H_ETH: begin
            if (count == '0 && !inspect_enable) hstate <= H_SKIP;
            if (offset == 6'd12) type_hi <= rx_byte;
            if (offset == 6'd13) begin
              offset <= '0;
              if ({type_hi, rx_byte} == 16'h8100)      hstate <= H_VLAN;
              else if ({type_hi, rx_byte} == 16'h0800) hstate <= H_IP;
              else                                     hstate <= H_SKIP;
            end
          end

          H_VLAN: begin
            if (offset == 6'd2) type_hi <= rx_byte;
            if (offset == 6'd3) begin
              offset    <= '0;
              hstate    <= {type_hi, rx_byte} == 16'h0800 ? H_IP : H_SKIP;
            end
          end

          H_IP: begin
            case (offset)
              6'd0: begin
                ihl <= rx_byte[3:0];
                if (rx_byte[7:4] != 4'd4 || rx_byte[3:0] < 4'd5) hstate <= H_SKIP;
              end
              6'd2: total_len[15:8] <= rx_byte;
              6'd3: total_len[7:0]  <= rx_byte;
              6'd6: if (rx_byte[5] || rx_byte[4:0] != '0) fragment <= 1'b1;
              6'd7: if (rx_byte != '0) fragment <= 1'b1;
              6'd9: begin
                proto_tcp <= rx_byte == 8'd6;
                if (fragment || (rx_byte != 8'd6 && rx_byte != 8'd17)) hstate <= H_SKIP;
              end
              6'd12, 6'd13, 6'd14, 6'd15:
                tuple.src_ip <= {tuple.src_ip[23:0], rx_byte};
              6'd16, 6'd17, 6'd18, 6'd19:
                tuple.dst_ip <= {tuple.dst_ip[23:0], rx_byte};
              default: ;
            endcase
            if (offset == {ihl, 2'b00} - 6'd1) begin
              offset       <= '0;
              hstate       <= H_L4;
              l4_last      <= proto_tcp ? 6'd63 : 6'd7;
              tuple.proto  <= proto_tcp ? 8'd6 : 8'd17;
            end
          end

          H_L4: begin
            case (offset)
              6'd0, 6'd1: tuple.src_port <= {tuple.src_port[7:0], rx_byte};
              6'd2, 6'd3: tuple.dst_port <= {tuple.dst_port[7:0], rx_byte};
              6'd4, 6'd5, 6'd6, 6'd7: seq <= {seq[23:0], rx_byte};
              6'd12:
                if (proto_tcp) begin
                  l4_last <= {rx_byte[7:4], 2'b00} - 6'd1;
                  if (rx_byte[7:4] < 4'd5) hstate <= H_SKIP;
                end
              6'd13: if (proto_tcp) syn <= rx_byte[1];
              default: ;
            endcase
            if (header_last) begin
              if (header_good) begin
                hstate     <= H_PAY;
                split_sent <= 1'b1;
                claim      <= claim_next;
                claim_left <= claim_next != '0;
              end else begin
                hstate <= H_SKIP;
              end
            end
          end

          H_PAY:
            if (claim_left) begin
              pay_count <= pay_count + 1'b1;
              claim_left <= pay_count + 1'b1 != claim;
              if (pay_kept != 5'd16) pay_kept <= pay_kept + 1'b1;
            end

          default: ;
        endcase
      end
    end

  assign header_last = hstate == H_L4 && offset == l4_last;

  // the last 16 payload bytes of a flow frame stay in one half until its tail is merged;
  // the next flow frame fills the other half, and the one after waits for the merge at its status word
  logic [7:0] pay_ram [32];
  logic       merge_slot;
  logic [3:0] merge_rd;

  assign pay_write = take && !is_status && hstate == H_PAY && claim_left;

  always_ff @(posedge core_clk)
    if (pay_write) pay_ram[{pay_slot, pay_count[3:0]}] <= rx_byte;

  // queues to the write side
  split_t       split_in;
  split_t       split_head;
  logic         split_valid;
  logic         split_pop;
  frame_end_t   end_in;
  frame_end_t   end_head;
  logic         end_valid;
  logic         end_pop;
  flow_result_t result_in;
  logic         result_push;
  flow_result_t result_head;
  logic         result_valid;
  logic         result_pop;
  logic         frame_good;
  logic         frame_inspect;

  assign frame_good    = take && word[17:16] == RXK_GOOD;
  assign frame_inspect = hstate == H_PAY;

  assign split_push = header_done_q || (frame_end && !split_sent);
  assign split_in   = '{inspect: header_done_q, tcp: header_done_q && proto_tcp,
                        syn: header_done_q && proto_tcp && syn, claim: claim};

  assign end_push = frame_end;
  // the status word carries the receive-side stamp of the frame's first byte in steps of eight cycles
  assign end_in   = '{frame_no: frame_no, frame_len: count, good: frame_good, timestamp: {word[15:3], 3'b000}};

  // three splits at most are open: two ended frames and the one in progress
  parser_queue #(.WIDTH($bits(split_t)), .DEPTH(3)) u_split_queue (
    .clk(core_clk), .rst_n(core_rst_n), .clear(1'b0), .push(split_push), .push_data(split_in),
    .pop(split_pop), .head(split_head), .not_empty(split_valid), .full());

  parser_queue #(.WIDTH($bits(frame_end_t))) u_end_queue (
    .clk(core_clk), .rst_n(core_rst_n), .clear(1'b0), .push(end_push), .push_data(end_in),
    .pop(end_pop), .head(end_head), .not_empty(end_valid), .full(end_full));

  parser_queue #(.WIDTH($bits(flow_result_t))) u_result_queue (
    .clk(core_clk), .rst_n(core_rst_n), .clear(1'b0), .push(result_push), .push_data(result_in),
    .pop(result_pop), .head(result_head), .not_empty(result_valid), .full(rsp_full));

  // flow client

  typedef struct packed {
    tuple_t      tuple;
    logic [31:0] seq;
    logic        syn;
    logic [15:0] frame_no;
  } lookup_t;

  // a lookup waits in the header registers until the hold register is free; the status word
  // of its frame waits for that move, so the next frame cannot overwrite the header fields
  lookup_t lk_hold;
  logic    lk_want;
  logic    lk_move;
  logic    issue;

  assign lk_want = header_done_q && proto_tcp;
  assign lk_move = (lk_live || lk_want) && !lk_held;

  always_ff @(posedge core_clk)
    if (lk_move) lk_hold <= '{tuple: tuple, seq: seq, syn: syn, frame_no: frame_no};

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      lk_live <= 1'b0;
      lk_held <= 1'b0;
    end else begin
      lk_live <= (lk_live || lk_want) && !lk_move;
      lk_held <= lk_move || (lk_held && !issue);
    end

  logic [31:0]  out_seq;
  logic         out_syn;

  logic         rsp_got;
  flow_status_e rsp_status;
  logic         rsp_blocked;
  logic [4:0]   rsp_tail_len;
  logic         rsp_d_zero;
  logic         rsp_d_ahead;
  logic         merge_fresh;
  logic         emitting;
  logic         emit_start;
  logic         prefix_rd;
  logic         merge_keep;
  logic         merge_shift;
  logic         merge_arrive;
  logic         merge_less;
  logic         merge_more;
  logic [4:0]   merge_left;
  logic [4:0]   pay_kept_next;
  logic [127:0] merge_tail;
  flow_op_e     req_op;
  logic [15:0]  req_frame_no;
  tuple_t       req_tuple;
  logic [31:0]  req_next_seq;
  logic [4:0]   req_tail_len;
  logic         req_blocked;

  logic         wb_good;
  logic [10:0]  wb_count;

  logic         req_free;
  logic         resolve;
  logic [4:0]   wb_kept;
  logic [31:0]  rsp_distance;

  // a request waits a cycle after the previous one is taken, to keep fl_req_ready off the wide enables
  assign req_free     = !fl_req_valid;
  // the merged tail length is registered; both terms settle at least a cycle before a resolve
  logic [4:0] merged_len;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) merged_len <= '0;
    else             merged_len <= min16(6'(rsp_tail_len) + 6'(wb_kept));

  // resolve_ready lags a cycle; wb_full and rsp_got clear at a resolve and cannot refill in two cycles
  logic resolve_ready;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) resolve_ready <= 1'b0;
    else             resolve_ready <= wb_full && wb_has_lookup && rsp_got && merge_left == '0
                                  && !emit_start && !emitting;

  assign resolve = resolve_ready && wb_full && rsp_got && req_free;
  assign issue   = lk_held && !(wb_full && wb_has_lookup) && !resolve_ready && req_free && !rsp_full
                && !merge_fresh && !emitting;
  assign rsp_distance = out_seq - fl_rsp.next_seq;

  // the saved tail of an in-order segment reaches the prefix ram by turning the request tail
  // once round, a byte a cycle from the cycle after the decision, before any payload byte is
  // shifted in after it; no lookup issues meanwhile, so the result queue count is never stale
  logic [7:0]  prefix_ram [32];
  logic        prefix_wr;
  logic        emit_slot;
  logic        emit_last;
  logic [3:0]  emit_byte;
  logic [3:0]  emit_ready;

  // the write side reads the first prefix byte no sooner than three cycles after the result
  // is queued, and the bytes in order a cycle apart, so the result goes as soon as byte
  // 16 - tail_len is written by then
  assign emit_ready  = rsp_tail_len[4:1] == 4'd7 || rsp_tail_len[4] ? 4'd0 : 4'd14 - rsp_tail_len[3:0];
  assign emit_start  = merge_fresh && merge_keep && rsp_tail_len != '0;
  assign emit_last   = emit_byte == 4'd15;
  assign result_push = merge_fresh && !emit_start || emitting && emit_byte == emit_ready;

  always_ff @(posedge core_clk)
    if (emitting) prefix_ram[{emit_slot, emit_byte}] <= merge_tail[7:0];

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      emitting  <= 1'b0;
      emit_byte <= '0;
      emit_slot <= 1'b0;
      prefix_wr <= 1'b0;
      prefix_rd <= 1'b0;
    end else begin
      if (emitting) emit_byte <= emit_byte + 1'b1;
      emitting <= emit_start || (emitting && !emit_last);
      if (emit_start) emit_slot <= prefix_wr;
      if (result_push) prefix_wr <= !prefix_wr;
      if (result_pop)  prefix_rd <= !prefix_rd;
    end

  assign result_in = '{status: rsp_status, in_order: merge_keep,
                       blocked: rsp_status == FS_HIT && rsp_blocked && !out_syn,
                       tail_len: rsp_tail_len};

  // sequence table
  flow_op_e     wb_op;
  logic         wb_send;
  logic [4:0]   wb_new_len;
  logic         wb_blocked;
  logic         owner;

  assign owner = rsp_status == FS_HIT || rsp_status == FS_NEW;

  always_comb begin
    wb_op       = FLOW_WRITEBACK;
    wb_send     = 1'b0;
    wb_new_len  = wb_kept;
    wb_blocked  = 1'b0;
    if (!wb_good) begin
      wb_op   = FLOW_RELEASE;
      wb_send = owner;
    end else if (rsp_status == FS_NEW) begin
      wb_send = 1'b1;
    end else if (rsp_status == FS_HIT) begin
      wb_send = 1'b1;
      if (out_syn) begin
        wb_blocked = 1'b0;
      end else if (rsp_d_zero) begin
        wb_blocked  = rsp_blocked;
        wb_new_len  = merged_len;
        if (wb_count == '0) wb_op = FLOW_RELEASE;
      end else if (rsp_d_ahead) begin
        wb_blocked = rsp_blocked;
      end else begin
        wb_op = FLOW_RELEASE;
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      out_seq       <= '0;
      out_syn       <= 1'b0;
      rsp_got       <= 1'b0;
      rsp_status    <= FS_NONE;
      rsp_blocked   <= 1'b0;
      rsp_tail_len  <= '0;
      rsp_d_zero    <= 1'b0;
      rsp_d_ahead   <= 1'b0;
      merge_fresh   <= 1'b0;
      merge_left    <= '0;
      merge_rd      <= '0;
      merge_slot    <= 1'b0;
      wb_full       <= 1'b0;
      wb_has_lookup <= 1'b0;
      wb_good       <= 1'b0;
      wb_count      <= '0;
      wb_kept       <= '0;
      fl_req_valid  <= 1'b0;
      req_op        <= FLOW_LOOKUP;
      req_frame_no  <= '0;
      req_tuple     <= '0;
      req_next_seq  <= '0;
      req_tail_len  <= '0;
      req_blocked   <= 1'b0;
    end else begin
      if (fl_req_valid && fl_req_ready) fl_req_valid <= 1'b0;

      // the engine reads the key of a lookup only, and the write-back that follows is for the same
      // frame, so the sequence number and syn flag of the lookup also serve the write-back
      if (issue) begin
        out_seq         <= lk_hold.seq;
        out_syn         <= lk_hold.syn;
        fl_req_valid    <= 1'b1;
        req_op          <= FLOW_LOOKUP;
        req_frame_no    <= lk_hold.frame_no;
        req_tuple       <= lk_hold.tuple;
        if (wb_full) wb_has_lookup <= 1'b1;
      end

      // response
      if (fl_rsp_valid) begin
        rsp_got      <= 1'b1;
        rsp_status   <= fl_rsp.status;
        rsp_blocked  <= fl_rsp.blocked;
        rsp_tail_len <= fl_rsp.tail_len;
        rsp_d_zero   <= rsp_distance == '0;
        rsp_d_ahead  <= rsp_distance != '0 && !rsp_distance[31];
      end

      // tail merge window, opened on the bytes the frame has kept so far
      merge_fresh <= fl_rsp_valid;
      if (fl_rsp_valid) begin
        merge_slot <= wb_full ? !pay_slot : pay_slot;
        merge_left <= wb_full ? wb_kept : pay_kept_next;
        if (wb_full)                    merge_rd <= wb_kept[4] ? wb_count[3:0] : 4'd0;
        else if (pay_kept_next[4])      merge_rd <= pay_count[3:0] + 4'(pay_write);
        else                            merge_rd <= 4'd0;
      end else if (rsp_got) begin
        if (merge_shift || (merge_arrive && merge_left[4]))    merge_rd <= merge_rd + 1'b1;
        merge_left <= merge_left + {{4{merge_less}}, merge_less || merge_more};
      end

      // status of a flow frame
      if (frame_end && flow_frame) begin
        wb_full       <= 1'b1;
        wb_has_lookup <= !lk_held || issue;
        wb_good       <= frame_good;
        wb_count      <= pay_count;
        wb_kept       <= pay_kept;
      end

      if (resolve) begin
        wb_full <= 1'b0;
        rsp_got <= 1'b0;
        if (wb_send) begin
          fl_req_valid    <= 1'b1;
          req_op          <= wb_op;
          req_next_seq    <= out_seq + 32'(wb_count) + 32'(out_syn);
          req_tail_len    <= wb_new_len;
          req_blocked     <= wb_blocked;
        end
      end
    end

  assign pay_kept_next = pay_write && !pay_kept[4] ? pay_kept + 1'b1 : pay_kept;
  assign merge_arrive  = pay_write && !wb_full;
  assign merge_less    = merge_shift && !merge_arrive;
  assign merge_more    = merge_arrive && !merge_shift && !merge_left[4];
  assign merge_keep    = rsp_status == FS_HIT && !out_syn && rsp_d_zero;
  assign merge_shift   = rsp_got && !merge_fresh && !emitting && merge_left != '0;

  // the response tail is kept only for an in-order segment, then the payload bytes are shifted in after it
  always_ff @(posedge core_clk)
    if (merge_fresh && !merge_keep) merge_tail <= '0;
    else if (fl_rsp_valid)          merge_tail <= fl_rsp.tail;
    else if (emitting)              merge_tail <= {merge_tail[7:0], merge_tail[127:8]};
    else if (merge_shift)           merge_tail <= {pay_ram[{merge_slot, merge_rd}], merge_tail[127:8]};

  assign fl_req = '{op: req_op, frame_no: req_frame_no, tuple: req_tuple, next_seq: req_next_seq,
                    tail: merge_tail, tail_len: req_tail_len, blocked: req_blocked, restart: out_syn};

  // write side
  typedef enum logic [3:0] {
    B_START, B_HEADER, B_HEADER_FLUSH, B_PREFIX, B_PREFIX_STREAM,
    B_PAYLOAD, B_PAYLOAD_FLUSH, B_SPARE_PREFIX, B_CLOSE
  } write_state_e;

  (* fsm_encoding = "one-hot" *) write_state_e bstate;
  logic         header_inspect;
  logic [3:0]   lane;
  logic [10:0]  next_line;
  logic [10:0]  start_line;
  logic [10:0]  pfx_line;
  logic [6:0]   frame_lines;
  logic [11:0]  lines_written;
  logic [11:0]  lines_released;
  logic         free_ok;

  assign next_line  = lines_written[10:0];
  logic [4:0]   pfx_len;
  logic         in_order;
  logic         blocked;
  flow_status_e flow_status;
  logic         pay_more;
  logic [10:0]  pay_pos;
  logic [10:0]  hdr_count;

  // hold buffer read into a four-byte queue, so the ram enable never waits on pop;
  // the ram output goes straight into a register because its clock-to-output is 4.3 ns
  logic [8:0]   head_ram [4];
  logic [1:0]   head_put;
  logic [1:0]   head_take;
  logic [2:0]   head_count;
  logic         head_valid;
  logic         head_any;
  logic [7:0]   head_byte;
  logic         head_mark;
  logic         pop;
  logic         fetch;
  logic         fetched;
  logic         staged;
  logic [8:0]   fetch_byte;
  logic [8:0]   staged_byte;
  logic [11:0] hold_fill;
  logic        hold_avail;
  logic        hold_single;
  logic        hold_write;

  assign fetch      = hold_avail && !(hold_single && hold_put) && head_count + 3'(fetched) + 3'(staged) < 3'd4;
  assign head_valid = head_any;
  assign {head_mark, head_byte} = head_ram[head_take];

  always_ff @(posedge core_clk)
    if (fetch) fetch_byte <= hold_mem[hold_fetch];

  always_ff @(posedge core_clk)
    if (staged) head_ram[head_put] <= staged_byte;

  // the fill level is kept as a counter with registered flags, so the ram enable sees flops only
  assign hold_write = hold_put;
  assign hold_level = hold_fill;

  // one adder for the fill level, a step of all ones when a fetch comes without a write;
  // the single-entry flag is decoded apart from it, because fetch settles late
  logic [11:0] hold_fill_next;
  logic        hold_low;

  assign hold_low = hold_fill[11:2] == '0;

  assign hold_fill_next = hold_fill + {{11{fetch && !hold_write}}, fetch ^ hold_write};

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      hold_fill   <= '0;
      hold_avail  <= 1'b0;
      hold_single <= 1'b0;
    end else begin
      hold_fill   <= hold_fill_next;
      hold_avail  <= hold_write || (hold_avail && !(hold_single && fetch));
      hold_single <= hold_low && (fetch ? hold_fill[1:0] + 2'(hold_write) == 2'd2
                                        : hold_fill[1:0] + 2'(hold_write) == 2'd1);
    end

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      hold_fetch  <= '0;
      fetched     <= 1'b0;
      staged      <= 1'b0;
      staged_byte <= '0;
      head_put    <= '0;
      head_take   <= '0;
      head_count  <= '0;
      head_any    <= 1'b0;
    end else begin
      if (fetch) hold_fetch <= hold_fetch + 1'b1;
      fetched     <= fetch;
      staged      <= fetched;
      staged_byte <= fetch_byte;
      if (staged) head_put <= head_put + 1'b1;
      if (pop)    head_take <= head_take + 1'b1;
      head_count <= head_count + 3'(staged) - 3'(pop);
      head_any   <= head_count + 3'(staged) - 3'(pop) != '0;
    end

  // two-line buffer, a fill line written by lane and a send line copied from it whole
  logic         line_room;
  logic         line_taken;
  logic         push_line;
  logic         line_copy;
  logic         line_done;
  logic         line_full;
  logic         fill_push;
  logic         lane_write;
  logic         zero_fill;
  logic [7:0]   lane_byte;
  logic [7:0]   prefix_byte;
  logic [15:0]  lane_enable;
  logic [15:0]  fill_enable;
  logic [7:0]   fill_byte;
  logic [10:0]  send_line;
  logic [15:0][7:0] fill_line;
  logic [127:0] send_data;

  assign line_taken = wr_req && wr_gnt;
  assign wr_req     = line_full;
  assign wr_line    = send_line;
  assign wr_data    = send_data;

  // the lane writes land a cycle late, off the pop decision; a pushed line then waits in the
  // fill line until the send line is free, and is copied in a cycle that may already write the
  // next line, so a write is held back only when it would land on a line that cannot leave
  assign line_room  = !((fill_push || (line_done && line_full)) && (line_done || line_full));
  assign line_copy  = line_done && !line_full;

  // a zero fill clears the lanes from the current one up
  always_comb
    for (int j = 0; j < LINE_BYTES; j++)
      lane_enable[j] = lane_write ? lane == 4'(j) : zero_fill && 4'(j) >= lane;

  assign lane_byte = lane_write ? (bstate == B_PREFIX_STREAM ? prefix_byte : head_byte) : 8'd0;

  always_ff @(posedge core_clk) begin
    fill_byte <= lane_byte;
    for (int j = 0; j < LINE_BYTES; j++)
      if (fill_enable[j]) fill_line[j] <= fill_byte;
  end

  always_ff @(posedge core_clk)
    if (line_copy) send_data <= fill_line;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      fill_enable <= '0;
      fill_push   <= 1'b0;
      line_done   <= 1'b0;
      line_full   <= 1'b0;
      send_line   <= '0;
    end else begin
      fill_enable <= lane_enable;
      fill_push   <= push_line;
      line_done   <= fill_push || (line_done && !line_copy);
      if (line_copy)       line_full <= 1'b1;
      else if (line_taken) line_full <= 1'b0;
      if (line_taken) send_line <= send_line + 1'b1;
    end

  // the inspect flag of the frame at the head, registered; its split is queued at least
  // three cycles before the marked entry reaches the head
  logic        split_inspect;
  logic        header_byte;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) split_inspect <= 1'b0;
    else             split_inspect <= split_valid && split_head.inspect;

  // a marked entry in the header is its last byte when the frame is inspected, else the status
  assign header_byte = !head_mark || split_inspect;

  logic        ins_free;
  logic        ins_full;
  logic        ins_push;
  logic [20:0] ins_entry;
  logic [20:0] ins_head;
  logic        close_pending;
  logic        close_ok;
  logic        close_now;
  logic        start_now;
  logic        frame_begin;

  assign ins_free  = !ins_full;
  // a frame closes only once its last line is written, so no reader finds a stale line
  assign close_ok  = ins_free && !close_pending && !desc_valid && !wr_req && !fill_push && !line_done;
  assign close_now = bstate == B_CLOSE && close_ok;
  assign start_now = bstate == B_START && free_ok && head_valid;

  // the next frame starts in the cycle of the close when it can, which saves a cycle per frame
  assign frame_begin = start_now || close_now && free_ok && head_valid;

  // the prefix line is registered from the queue heads, which hold still within a frame
  logic         prefix_known;
  logic         prefix_some;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      prefix_known <= 1'b0;
      prefix_some  <= 1'b0;
    end else begin
      prefix_known <= !split_head.tcp || result_valid;
      prefix_some  <= split_head.tcp && result_head.in_order && result_head.tail_len != '0;
    end

  assign prefix_byte = prefix_ram[{prefix_rd, lane}];

  // a byte state pushes at lane 15, a flush pushes a partial line with its upper lanes cleared
  always_comb begin
    pop        = 1'b0;
    push_line  = 1'b0;
    lane_write = 1'b0;
    zero_fill  = 1'b0;
    case (bstate)
      B_HEADER: begin
        pop        = head_valid && line_room;
        lane_write = pop && header_byte;
        push_line  = lane_write && lane == 4'd15;
      end
      B_PAYLOAD: begin
        pop        = head_valid && line_room && (!pay_more || ins_free);
        lane_write = pop && !head_mark;
        push_line  = lane_write && lane == 4'd15;
      end
      B_HEADER_FLUSH, B_PAYLOAD_FLUSH: begin
        zero_fill = lane != '0 && line_room;
        push_line = zero_fill;
      end
      B_PREFIX: begin
        zero_fill = line_room && prefix_known;
        push_line = zero_fill && !prefix_some;
      end
      B_PREFIX_STREAM: begin
        lane_write = ins_free && line_room;
        push_line  = lane_write && lane == 4'd15;
      end
      B_SPARE_PREFIX: begin
        zero_fill = line_room;
        push_line = zero_fill;
      end
      default: ;
    endcase
  end

  assign split_pop  = close_now;
  assign end_pop    = close_now;
  assign result_pop = close_now && split_head.inspect && split_head.tcp;

  frame_desc_t close_desc;
  frame_desc_t desc_held;
  tuple_t      desc_tuple;

  always_comb begin
    close_desc             = '0;
    close_desc.port        = PORT;
    close_desc.frame_no    = end_head.frame_no;
    close_desc.start_line  = start_line;
    close_desc.lines       = frame_lines;
    close_desc.frame_len   = end_head.frame_len;
    close_desc.hdr_len     = hdr_count;
    close_desc.pfx_line    = pfx_line;
    close_desc.pfx_len     = end_head.good ? pfx_len : 5'd0;
    close_desc.payload_len = pay_pos;
    close_desc.tcp         = split_head.tcp;
    close_desc.syn         = split_head.syn;
    close_desc.good        = end_head.good;
    close_desc.inspect     = split_head.inspect;
    close_desc.flow_status = split_head.tcp ? flow_status : FS_NONE;
    close_desc.in_order    = end_head.good && in_order;
    close_desc.blocked     = end_head.good && blocked;
    close_desc.timestamp   = end_head.timestamp;
  end

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      bstate         <= B_START;
      header_inspect <= 1'b0;
      lane           <= '0;
      start_line     <= '0;
      pfx_line       <= '0;
      frame_lines    <= '0;
      lines_written  <= '0;
      lines_released <= '0;
      free_ok        <= 1'b0;
      pfx_len        <= '0;
      in_order       <= 1'b0;
      blocked        <= 1'b0;
      flow_status    <= FS_NONE;
      pay_more       <= 1'b0;
      pay_pos        <= '0;
      hdr_count      <= '0;
      desc_held      <= '0;
      desc_valid     <= 1'b0;
    end else begin
      if (desc_valid && desc_ready) desc_valid <= 1'b0;

      // line assembly
      if (lane_write) lane <= lane + 1'b1;
      if (push_line) begin
        lines_written <= lines_written + 1'b1;
        frame_lines <= frame_lines + 1'b1;
        lane        <= '0;
      end

      // payload bytes to the matcher
      if (bstate == B_PAYLOAD && head_valid && line_room && ins_free && !head_mark && pay_more) begin
        pay_pos   <= pay_pos + 1'b1;
        pay_more  <= pay_pos + 1'b1 != split_head.claim;
      end

      if (frame_begin) begin
        bstate      <= B_HEADER;
        start_line  <= next_line;
        frame_lines <= '0;
        pay_pos     <= '0;
        pfx_len     <= '0;
        in_order    <= 1'b0;
        blocked     <= 1'b0;
        flow_status <= FS_NONE;
      end

      case (bstate)

        B_HEADER:
          if (head_valid && line_room && head_mark) begin
            bstate         <= B_HEADER_FLUSH;
            header_inspect <= split_inspect;
          end

        // every data byte of an uninspected frame is written as header
        B_HEADER_FLUSH: begin
          hdr_count <= {frame_lines, lane};
          if (lane == '0 || line_room)
            bstate <= header_inspect ? B_PREFIX : B_SPARE_PREFIX;
        end

        B_PREFIX:
          if (line_room && prefix_known) begin
            pfx_line <= next_line;
            pay_more <= split_head.claim != '0;
            if (split_head.tcp) begin
              flow_status <= result_head.status;
              in_order    <= result_head.in_order;
              blocked     <= result_head.blocked;
            end
            if (prefix_some) begin
              pfx_len <= result_head.tail_len;
              lane    <= 4'(5'd16 - result_head.tail_len);
              bstate  <= B_PREFIX_STREAM;
            end else begin
              bstate <= B_PAYLOAD;
            end
          end

        B_PREFIX_STREAM:
          if (ins_free && line_room && lane == 4'd15) bstate <= B_PAYLOAD;

        B_PAYLOAD:
          if (head_valid && line_room && (!pay_more || ins_free) && head_mark)
            bstate <= B_PAYLOAD_FLUSH;

        B_PAYLOAD_FLUSH:
          if (lane == '0 || line_room) bstate <= B_CLOSE;

        B_SPARE_PREFIX:
          if (line_room) begin
            pfx_line <= next_line;
            bstate   <= B_CLOSE;
          end

        // the descriptor loads while the previous one is gone, which keeps ins_ready off its enables
        B_CLOSE: begin
          if (!desc_valid && !close_pending) desc_held <= close_desc;
          if (close_now) begin
            if (!frame_begin) bstate <= B_START;
            desc_valid <= 1'b1;
          end
        end

        default: ;
      endcase

      // a frame starts only with room for the longest one, and no other frame is open then
      if (rel_valid) lines_released <= lines_released + 12'(rel_lines);
      free_ok <= at_most(lines_written - lines_released, 12'(REGION_LINES) - FREE_RESERVE);
    end

  // the key is taken again from the header bytes as they are written, a cycle late for timing;
  // every byte up to the last address byte and up to the last port byte is shifted in, so the
  // options fall out
  logic [7:0]  header_index;
  logic        header_write;
  logic [7:0]  header_byte_q;
  logic        vlan_seen;
  logic [3:0]  ihl_seen;
  logic [7:0]  ports_last;
  logic        address_done;
  logic        ports_done;
  logic [63:0] address_pair;
  logic [31:0] port_pair;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      header_write <= 1'b0;
      header_index <= '0;
    end else begin
      header_write <= bstate == B_HEADER && lane_write;
      header_index <= {frame_lines[3:0], lane};
    end

  always_ff @(posedge core_clk)
    header_byte_q <= head_byte;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      vlan_seen    <= 1'b0;
      ihl_seen     <= 4'd5;
      ports_last   <= '0;
      address_done <= 1'b0;
      ports_done   <= 1'b0;
    end else begin
      if (header_write && header_index == 8'd12) vlan_seen <= header_byte_q[7];
      if (header_write && header_index == (vlan_seen ? 8'd18 : 8'd14)) ihl_seen <= header_byte_q[3:0];
      ports_last <= 8'({ihl_seen, 2'b00}) + (vlan_seen ? 8'd21 : 8'd17);

      // the last port byte is at 37 or later, so a stale ports_last below 32 is ignored
      if (frame_begin) begin
        address_done <= 1'b0;
        ports_done   <= 1'b0;
      end else if (header_write) begin
        if (header_index == (vlan_seen ? 8'd37 : 8'd33))            address_done <= 1'b1;
        if (header_index == ports_last && header_index[7:5] != '0) ports_done <= 1'b1;
      end
    end

  always_ff @(posedge core_clk) begin
    if (header_write && !address_done) address_pair <= {address_pair[55:0], header_byte_q};
    if (header_write && !ports_done)   port_pair    <= {port_pair[23:0], header_byte_q};
  end

  // the key of an uninspected frame reads as zero
  always_ff @(posedge core_clk)
    if (close_now)
      desc_tuple <= header_inspect ? {address_pair, port_pair, split_head.tcp ? 8'd6 : 8'd17} : '0;

  always_comb begin
    ins_desc       = desc_held;
    ins_desc.tuple = desc_tuple;
  end

  assign desc = ins_desc;

  // the matcher stream leaves through two entries, so ins_ready reaches no decision here;
  // the entry is chosen by the state alone to keep the pop decision off the queue data, and
  // a close carries whatever byte and position the state shows, which the matcher ignores
  assign ins_push  = bstate == B_PAYLOAD && lane_write && pay_more
                  || bstate == B_PREFIX_STREAM && lane_write || close_now;
  assign ins_entry = {bstate == B_CLOSE, bstate == B_PREFIX_STREAM ? {8'hFF, lane, prefix_byte}
                                                                   : {1'b0, pay_pos, head_byte}};

  parser_queue #(.WIDTH(21)) u_ins_queue (
    .clk(core_clk), .rst_n(core_rst_n), .clear(1'b0),
    .push(ins_push), .push_data(ins_entry),
    .pop(ins_valid && ins_ready), .head(ins_head), .not_empty(ins_valid), .full(ins_full));

  assign {ins_close, ins_pos, ins_byte} = ins_head;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)                            close_pending <= 1'b0;
    else if (close_now)                         close_pending <= 1'b1;
    else if (ins_valid && ins_ready && ins_close) close_pending <= 1'b0;

  // counters

  logic [14:0]       bump;

  localparam int C_FRAMES         = 0;
  localparam int C_INSPECTED      = 1;
  localparam int C_UNINSPECTED    = 2;
  localparam int C_FRAGMENTS      = 3;
  localparam int C_BAD_FRAMES     = 4;
  localparam int C_IN_ORDER       = 5;
  localparam int C_OUT_OF_ORDER   = 6;
  localparam int C_NEW_FLOWS      = 7;
  localparam int C_FLOW_BUSY      = 8;
  localparam int C_FLOW_REFUSED   = 9;
  localparam int C_HIT_OVERFLOWS  = 10;
  localparam int C_FLUSHED_FRAMES = 11;
  localparam int C_BLOCKED_FRAMES = 12;
  localparam int C_SYN_RESTARTS   = 13;
  localparam int C_FLOW_CLEARING  = 14;

  // the frames counter is up to date two cycles after a status word, and no two are closer
  assign frame_no = count_reg[C_FRAMES][15:0];

  logic flushed_end;
  assign flushed_end = frame_end && word[17:16] == RXK_FLUSH;

  always_comb begin
    bump = '0;
    bump[C_FRAMES]         = frame_end;
    bump[C_INSPECTED]      = frame_end && frame_inspect;
    bump[C_UNINSPECTED]    = frame_end && !frame_inspect;
    bump[C_FRAGMENTS]      = frame_end && fragment;
    bump[C_BAD_FRAMES]     = frame_end && !frame_good && !flushed_end;
    bump[C_FLUSHED_FRAMES] = flushed_end;

    // hit_overflows is counted beside this block from the matcher pulses
    bump[C_HIT_OVERFLOWS] = 1'b0;
    if (resolve && wb_good) begin
      bump[C_NEW_FLOWS]      = rsp_status == FS_NEW;
      bump[C_FLOW_BUSY]      = rsp_status == FS_BUSY;
      bump[C_FLOW_REFUSED]   = rsp_status == FS_REFUSED;
      bump[C_FLOW_CLEARING]  = rsp_status == FS_CLEARING;
      bump[C_SYN_RESTARTS]   = rsp_status == FS_HIT && out_syn;
      bump[C_IN_ORDER]       = rsp_status == FS_HIT && !out_syn && rsp_d_zero;
      bump[C_OUT_OF_ORDER]   = rsp_status == FS_HIT && !out_syn && !rsp_d_zero;
      bump[C_BLOCKED_FRAMES] = rsp_status == FS_HIT && !out_syn && rsp_blocked;
    end
  end

  logic [14:0] bump_q;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      bump_q    <= '0;
      count_reg <= '0;
    end else begin
      bump_q <= bump;
      for (int i = 0; i < 15; i++)
        if (bump_q[i]) count_reg[i] <= count_reg[i] + 1'b1;
    end

  assign counters = count_reg;

  assign busy = in_frame || bstate != B_START || split_valid || end_valid || lk_live || lk_held
             || wb_full || rsp_got || fl_req_valid || wr_req || fill_push || line_done
             || ins_valid || desc_valid
             || hold_wr != hold_fetch || head_valid || fetched || staged;
  assign progress = take || line_taken || (desc_valid && desc_ready);

endmodule
