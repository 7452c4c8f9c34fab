module flow_engine
  import ips_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  // one request port per flow client
  input  logic [3:0]   req_valid,
  input  flow_req_t [3:0] req,
  output logic [3:0]   req_ready,
  output logic [3:0]   rsp_valid,
  output flow_rsp_t [3:0] rsp,

  // block requests from inline egress, op FLOW_BLOCK, port in blk_port
  input  logic         blk_valid,
  input  flow_req_t    blk,
  input  logic [1:0]   blk_port,
  output logic         blk_ready,

  input  logic         clear_start,
  output logic         clear_busy,

  // sram controller
  output logic         sc_cmd_valid,
  output logic         sc_cmd_write,
  output logic [18:0]  sc_cmd_addr,
  output logic [3:0]   sc_cmd_len,
  input  logic         sc_cmd_ready,
  output logic [3:0][71:0] sc_cmd_wdata,
  input  logic         sc_rd_valid,
  input  logic [71:0]  sc_rd_data,

  // operation log tap for the testbench
  output logic         log_valid,
  output flow_log_t    log_entry,

  output logic         busy,
  output logic         progress,

  // counters in the order of the FLOW register block
  output logic [11:0][31:0] counters
);

  localparam int SWEEP_BURSTS = SRAM_WORDS / 4;

  typedef enum logic [3:0] {
    ACT_NONE,
    ACT_WRITE,
    ACT_DECIDE,
    ACT_RELEASE,
    ACT_CLEAR_BEGIN,
    ACT_CLEAR_LOOKUP,
    ACT_CLEAR_BLOCK,
    ACT_CLEAR_END,
    ACT_SWEEP,
    ACT_READ,
    ACT_STAGE
  } action_e;

  // record key, the 5-tuple with the receive port
  function automatic logic [105:0] key_of(input logic [1:0] port, input tuple_t t);
    return {port, t.proto, t.dst_port, t.src_port, t.dst_ip, t.src_ip};
  endfunction

  // bucket index, CRC-32/IEEE of the 13 key bytes in network order, halves folded
  function automatic logic [15:0] hash_serial(input logic [103:0] bytes);
    logic [31:0] crc;
    crc = '1;
    for (int i = 12; i >= 0; i--)
      for (int j = 0; j < 8; j++)
        crc = {1'b0, crc[31:1]} ^ ((crc[0] ^ bytes[8*i+j]) ? 32'hEDB88320 : 32'h0);
    crc = ~crc;
    return crc[15:0] ^ crc[31:16];
  endfunction

  // the hash is affine in the key bits, so each bucket bit is built as one flat
  // parity of its key bits, and the serial form above only sets up the masks
  localparam logic [15:0] HASH_ZERO = hash_serial('0);

  function automatic logic [15:0][103:0] hash_rows();
    logic [15:0][103:0] rows;
    logic [15:0]        column;
    for (int i = 0; i < 104; i++) begin
      column = hash_serial(104'(1) << i) ^ HASH_ZERO;
      for (int k = 0; k < 16; k++) rows[k][i] = column[k];
    end
    return rows;
  endfunction

  localparam logic [15:0][103:0] HASH_ROWS = hash_rows();

  function automatic logic [15:0] bucket_of(input tuple_t t);
    logic [15:0] bucket;
    for (int k = 0; k < 16; k++)
      bucket[k] = HASH_ZERO[k] ^ ^(t & HASH_ROWS[k]);
    return bucket;
  endfunction

  // tables
  logic [3:0]        own_valid;
  logic [3:0][15:0]  own_bucket;
  logic [3:0]        own_way;
  logic [3:0][5:0]   own_age;
  logic [3:0]        own_block;
  tuple_t [3:0]      own_tuple;
  logic [5:0]        epoch;

  logic              clear_pending;
  logic              clearing;
  logic              sweep_done;
  logic [16:0]       sweep_burst;

  // staged probe, hashed one cycle after it is taken
  logic              stage_valid;
  logic              stage_hashed;
  logic              stage_block;
  logic [1:0]        stage_port;
  logic [15:0]       stage_frame;
  tuple_t            stage_tuple;
  logic [15:0]       stage_bucket;
  logic              stage_checked;
  logic              stage_clash;

  // probes with their reads issued, in issue order from head
  logic [1:0]        slot_valid;
  logic [1:0]        slot_block;
  logic [1:0][1:0]   slot_port;
  logic [1:0][15:0]  slot_frame;
  tuple_t [1:0]      slot_tuple;
  logic [1:0][15:0]  slot_bucket;
  logic [1:0][3:0]   slot_beats;
  logic [1:0][1:0]   slot_patched;
  logic [71:0]       slot_word [2][8];
  logic              head;

  // bucket words compared one cycle ahead of the decision
  logic [1:0]        slot_fresh;
  logic [1:0][1:0]   slot_match;
  logic [1:0][1:0]   slot_live;
  logic [1:0][1:0]   slot_owned;
  logic [1:0]        slot_holder;
  logic [1:0]        slot_older;

  // decision waiting for its record, response and log
  logic              result_valid;
  logic              result_slot;
  logic              result_way;
  flow_status_e      result_status;

  // write decided by a probe or taken from a write-back
  logic              write_valid;
  logic [18:0]       write_addr;
  logic [3:0][71:0]  write_data;
  logic [1:0]        patch_slot;
  logic              patch_way;

  logic              table_changed;
  logic [11:0]       count;

  // CLEARING answer waiting a cycle for its response and log entry
  logic              reply_valid;
  logic [1:0]        reply_port;
  logic [15:0]       reply_frame;
  logic              answering;

  // clear events and blocks during a clear, logged a cycle after they are served
  logic              event_valid;
  logic [1:0]        event_kind;
  logic [1:0]        event_port;
  logic [15:0]       event_frame;
  logic [3:0]        port_busy;
  logic [1:0]        release_next;
  logic [2:0]        probe_next;

  // requests that may be served
  logic [3:0] release_request;
  logic [3:0] lookup_request;

  // a request is seen one cycle after it is presented, and not again after it is taken
  logic [3:0] release_seen;
  logic [3:0] lookup_seen;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      release_seen <= '0;
      lookup_seen  <= '0;
    end else
      for (int p = 0; p < 4; p++) begin
        release_seen[p] <= req_valid[p] && !req_ready[p] && req[p].op != FLOW_LOOKUP;
        lookup_seen[p]  <= req_valid[p] && !req_ready[p] && req[p].op == FLOW_LOOKUP;
      end

  always_comb
    for (int p = 0; p < 4; p++) begin
      release_request[p] = release_seen[p] && req_valid[p] && !port_busy[p];
      lookup_request[p]  = lookup_seen[p] && req_valid[p] && !port_busy[p];
    end

  // round-robin picks, registered and checked against the live requests when used
  logic [1:0] release_port;
  logic       release_any;
  logic       release_waiting;
  logic [2:0] probe_pick;
  logic       probe_any;
  logic [1:0] clear_port;
  logic       clear_any;
  logic [1:0] release_choice;
  logic [1:0] clear_choice;
  logic [2:0] probe_choice;

  always_comb begin
    release_choice = release_next;
    for (int i = 3; i >= 0; i--)
      if (release_request[2'(release_next + 2'(i))])
        release_choice = 2'(release_next + 2'(i));

    clear_choice = release_next;
    for (int i = 3; i >= 0; i--)
      if (lookup_request[2'(release_next + 2'(i))])
        clear_choice = 2'(release_next + 2'(i));

    probe_choice = probe_next;
    for (int i = 4; i >= 0; i--) begin
      logic [3:0] sum;
      logic [2:0] candidate;
      sum = {1'b0, probe_next} + 4'(i);
      candidate = sum > 4'd4 ? 3'(sum - 4'd5) : sum[2:0];
      if (candidate == 3'd4 ? blk_valid : lookup_request[candidate[1:0]])
        probe_choice = candidate;
    end
  end

  // slots that a write-back of the next pick would patch, registered with the pick
  logic [1:0] release_match;

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < 2; s++)
      release_match[s] <= slot_bucket[s] == own_bucket[release_choice];
    release_port <= release_choice;
    clear_port   <= clear_choice;
    probe_pick   <= probe_choice;
  end

  always_comb begin
    release_any     = release_request[release_port];
    release_waiting = release_request != 4'b0000;
    clear_any       = lookup_request[clear_port];
    probe_any       = probe_pick == 3'd4 ? blk_valid
                                         : probe_pick < 3'd4 && lookup_request[probe_pick[1:0]];
  end

  // compare of every collected bucket against its key, the owner table and the epoch
  always_ff @(posedge core_clk)
    for (int s = 0; s < 2; s++) begin
      logic [105:0]      key;
      logic [1:0][287:0] record;
      logic [1:0][5:0]   elapsed;
      key = key_of(slot_port[s], slot_tuple[s]);
      for (int w = 0; w < 2; w++) begin
        record[w] = {slot_word[s][4*w+3], slot_word[s][4*w+2], slot_word[s][4*w+1],
                     slot_word[s][4*w]};
        slot_live[s][w]  <= record[w][R_VALID];
        slot_match[s][w] <= record[w][R_VALID] && record[w][105:0] == key;
        elapsed[w] = epoch - record[w][R_AGE +: 6];
        slot_owned[s][w] <= 1'b0;
        for (int p = 0; p < 4; p++)
          if (own_valid[p] && own_bucket[p] == slot_bucket[s] && own_way[p] == 1'(w))
            slot_owned[s][w] <= 1'b1;
      end
      slot_older[s] <= elapsed[1] > elapsed[0];
      slot_holder[s] <= own_valid[slot_port[s]];
    end

  // head probe decision
  logic              decide_ready;
  logic [1:0]        way_match;
  logic [1:0]        way_live;
  logic [1:0]        way_owned;
  logic              hit_way;
  logic              victim_found;
  logic              victim_way;
  flow_status_e      decide_status;
  logic              decide_way;

  // the compare flags lag the tables by one cycle, so a decision waits one
  // cycle after any change of the owner table, the epoch or the head buffer
  always_comb begin
    decide_ready = slot_valid[head] && slot_fresh[head] && !table_changed && !result_valid;
    way_match = slot_match[head];
    way_live  = slot_live[head];
    way_owned = slot_owned[head];
    hit_way   = way_match[1];

    // invalid way first, way 0 first, otherwise the older, a tie takes way 0
    victim_found = 1'b1;
    if (!way_owned[0] && !way_live[0])
      victim_way = 1'b0;
    else if (!way_owned[1] && !way_live[1])
      victim_way = 1'b1;
    else if (!way_owned[0] && !way_owned[1])
      victim_way = slot_older[head];
    else if (!way_owned[0])
      victim_way = 1'b0;
    else if (!way_owned[1])
      victim_way = 1'b1;
    else begin
      victim_way   = 1'b0;
      victim_found = 1'b0;
    end

    if (slot_holder[head] && !slot_block[head]) begin
      decide_status = FS_BUSY;
      decide_way    = hit_way;
    end else if (way_match != 2'b00) begin
      decide_status = way_owned[hit_way] ? FS_BUSY : FS_HIT;
      decide_way    = hit_way;
    end else begin
      decide_status = victim_found ? FS_NEW : FS_REFUSED;
      decide_way    = victim_way;
    end
  end

  // record written back by the owner
  logic [287:0] release_record;
  logic         release_writes;

  always_comb begin
    release_record = '0;
    release_record[105:0] = key_of(release_port, own_tuple[release_port]);
    release_record[R_VALID] = 1'b1;
    release_record[R_BLOCKED] = req[release_port].blocked || own_block[release_port];
    release_record[R_AGE +: 6] = own_age[release_port];
    release_record[R_TAIL_LEN +: 5] = req[release_port].tail_len;
    release_record[R_NEXT_SEQ +: 32] = req[release_port].next_seq;
    release_record[R_TAIL +: 128] = req[release_port].tail;
    release_writes = req[release_port].op == FLOW_WRITEBACK && own_valid[release_port];
  end

  // one action per cycle, write-backs and releases ahead of every lookup not yet issued
  action_e action;
  logic    stage_conflict;

  always_comb begin
    // a pending write always goes out before a read, so only probes in flight and a
    // decision in its record cycle can hold a read back
    stage_conflict = result_valid || stage_clash;

    answering = result_valid || reply_valid || event_valid;

    action = ACT_NONE;
    if (write_valid && sc_cmd_ready)
      action = ACT_WRITE;
    else if (decide_ready && !write_valid)
      action = ACT_DECIDE;
    else if (release_any && !write_valid && !answering
             && (sc_cmd_ready || !release_writes || clearing))
      action = ACT_RELEASE;
    else if (clear_pending && !stage_valid && slot_valid == 2'b00 && !write_valid
             && !answering)
      action = ACT_CLEAR_BEGIN;
    else if (clearing && clear_any && !answering)
      action = ACT_CLEAR_LOOKUP;
    else if (clearing && blk_valid && !answering)
      action = ACT_CLEAR_BLOCK;
    else if (clearing && sweep_done && !answering)
      action = ACT_CLEAR_END;
    else if (clearing && sc_cmd_ready)
      action = ACT_SWEEP;
    else if (stage_valid && stage_checked && !stage_conflict && slot_valid != 2'b11
             && sc_cmd_ready)
      action = ACT_READ;
    else if (!stage_valid && !clearing && !clear_pending && !release_waiting && probe_any)
      action = ACT_STAGE;
  end

  // record of the decision, a cycle after it
  logic [287:0] result_record;
  logic [287:0] result_write;

  always_comb begin
    result_record = {slot_word[result_slot][4*result_way+3], slot_word[result_slot][4*result_way+2],
                     slot_word[result_slot][4*result_way+1], slot_word[result_slot][4*result_way]};
    result_write = result_record;
    if (slot_block[result_slot]) begin
      result_write[R_BLOCKED] = 1'b1;
    end else begin
      if (result_status == FS_NEW) begin
        result_write = '0;
        result_write[105:0] = key_of(slot_port[result_slot], slot_tuple[result_slot]);
        result_write[R_VALID] = 1'b1;
      end
      result_write[R_AGE +: 6] = epoch - 6'd1;
    end
  end

  // sram commands
  always_comb begin
    sc_cmd_valid = 1'b0;
    sc_cmd_write = 1'b1;
    sc_cmd_len   = 4'd4;
    sc_cmd_addr  = write_addr;
    sc_cmd_wdata = write_data;
    case (action)
      ACT_WRITE: sc_cmd_valid = 1'b1;
      ACT_RELEASE: begin
        sc_cmd_valid = release_writes && !clearing;
        sc_cmd_addr  = {own_bucket[release_port], own_way[release_port], 2'b00};
        sc_cmd_wdata = release_record;
      end
      ACT_SWEEP: begin
        sc_cmd_valid = 1'b1;
        sc_cmd_addr  = {sweep_burst, 2'b00};
        sc_cmd_wdata = '0;
      end
      ACT_READ: begin
        sc_cmd_valid = 1'b1;
        sc_cmd_write = 1'b0;
        sc_cmd_len   = 4'd8;
        sc_cmd_addr  = {stage_bucket, 3'b000};
      end
      default: ;
    endcase
  end

  always_comb begin
    req_ready = '0;
    blk_ready = 1'b0;
    case (action)
      ACT_RELEASE:      req_ready[release_port] = 1'b1;
      ACT_CLEAR_LOOKUP: req_ready[clear_port] = 1'b1;
      ACT_CLEAR_BLOCK:  blk_ready = 1'b1;
      ACT_STAGE:
        if (probe_pick == 3'd4) blk_ready = 1'b1;
        else req_ready[probe_pick[1:0]] = 1'b1;
      default: ;
    endcase
  end

  // read words are registered with their slot and word before they are written
  logic       fill;
  logic       fill_ok;
  logic [2:0] fill_word;
  logic       new_slot;
  logic       word_valid;
  logic       word_slot;
  logic [2:0] word_index;
  logic [71:0] word_data;

  always_comb begin
    fill = (slot_valid[head] && slot_beats[head] != 4'd8) ? head : !head;
    fill_ok = sc_rd_valid && slot_valid[fill] && slot_beats[fill] != 4'd8;
    fill_word = slot_beats[fill][2:0];
    new_slot = slot_valid[head] ? !head : head;
  end

  // a write-back is written into every probe of its bucket in flight, a cycle after it is served
  always_ff @(posedge core_clk) begin
    word_slot  <= fill;
    word_index <= fill_word;
    word_data  <= sc_rd_data;

    if (word_valid && !slot_patched[word_slot][word_index[2]])
      slot_word[word_slot][word_index] <= word_data;

    for (int s = 0; s < 2; s++)
      if (patch_slot[s])
        for (int i = 0; i < 4; i++)
          slot_word[s][{patch_way, 2'(i)}] <= write_data[i];

    patch_way   <= own_way[release_port];
    reply_port  <= clear_port;
    reply_frame <= req[clear_port].frame_no;

    // free stage and slot registers follow their source, so taking a probe needs no
    // wide enable from the action select
    if (!stage_valid) begin
      stage_block <= probe_pick == 3'd4;
      stage_port  <= probe_pick == 3'd4 ? blk_port : probe_pick[1:0];
      stage_frame <= probe_pick == 3'd4 ? blk.frame_no : req[probe_pick[1:0]].frame_no;
      stage_tuple <= probe_pick == 3'd4 ? blk.tuple : req[probe_pick[1:0]].tuple;
    end
    stage_bucket <= bucket_of(stage_tuple);
    stage_clash  <= (slot_valid[0] && slot_bucket[0] == stage_bucket)
                    || (slot_valid[1] && slot_bucket[1] == stage_bucket);

    for (int s = 0; s < 2; s++)
      if (!slot_valid[s]) begin
        slot_block[s]  <= stage_block;
        slot_port[s]   <= stage_port;
        slot_frame[s]  <= stage_frame;
        slot_tuple[s]  <= stage_tuple;
        slot_bucket[s] <= stage_bucket;
      end

    if (action == ACT_DECIDE) begin
      result_slot   <= head;
      result_way    <= decide_way;
      result_status <= slot_block[head] ? FS_NONE : decide_status;
    end

    // the pending write is loaded without waiting for the action, it is only used once
    // write_valid is set by the decision or the write-back that goes with it
    if (result_valid) begin
      write_addr <= {slot_bucket[result_slot], result_way, 2'b00};
      write_data <= result_write;
    end else if (!write_valid) begin
      write_addr <= {own_bucket[release_port], own_way[release_port], 2'b00};
      write_data <= release_record;
    end

    event_kind  <= action == ACT_CLEAR_BEGIN ? 2'd1 : action == ACT_CLEAR_END ? 2'd2 : 2'd0;
    event_port  <= blk_port;
    event_frame <= blk.frame_no;

    // the log has no reset, so that an operation served just before a reset is still
    // logged, its write having gone to the sram controller
    log_valid <= answering || action == ACT_RELEASE;

    // the entry is formed every cycle, log_valid marks the cycles that carry one
    if (result_valid)
      log_entry <= '{op: slot_block[result_slot] ? FLOW_BLOCK : FLOW_LOOKUP, clear_begin: 1'b0,
                     clear_end: 1'b0, port: slot_port[result_slot],
                     frame_no: slot_frame[result_slot], status: result_status, way: result_way};
    else if (reply_valid)
      log_entry <= '{op: FLOW_LOOKUP, clear_begin: 1'b0, clear_end: 1'b0, port: reply_port,
                     frame_no: reply_frame, status: FS_CLEARING, way: 1'b0};
    else if (event_valid)
      log_entry <= '{op: FLOW_BLOCK, clear_begin: event_kind == 2'd1,
                     clear_end: event_kind == 2'd2, port: event_port, frame_no: event_frame,
                     status: FS_NONE, way: 1'b0};
    else
      log_entry <= '{op: req[release_port].op, clear_begin: 1'b0, clear_end: 1'b0,
                     port: release_port, frame_no: req[release_port].frame_no,
                     status: FS_NONE, way: own_way[release_port]};

    for (int p = 0; p < 4; p++) begin
      if (result_valid && !slot_block[result_slot] && slot_port[result_slot] == 2'(p)) begin
        rsp[p].status   <= result_status;
        rsp[p].way      <= result_way;
        rsp[p].next_seq <= result_status == FS_HIT ? result_record[R_NEXT_SEQ +: 32] : '0;
        rsp[p].tail     <= result_status == FS_HIT ? result_record[R_TAIL +: 128] : '0;
        rsp[p].tail_len <= result_status == FS_HIT ? result_record[R_TAIL_LEN +: 5] : '0;
        rsp[p].blocked  <= result_status == FS_HIT && result_record[R_BLOCKED];
      end
      if (reply_valid && reply_port == 2'(p))
        rsp[p] <= '{status: FS_CLEARING, way: 1'b0, next_seq: '0, tail: '0, tail_len: '0,
                    blocked: 1'b0};
      // an entry that holds nothing follows the head probe, and keeps what it has
      // in the cycle that makes the port an owner
      if (!own_valid[p]) begin
        own_bucket[p] <= slot_bucket[head];
        own_way[p]    <= decide_way;
        own_age[p]    <= epoch;
        own_tuple[p]  <= slot_tuple[head];
      end
    end
  end

  initial log_valid = 1'b0;

  // control state
  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      own_valid     <= '0;
      own_block     <= '0;
      epoch         <= '0;
      clear_pending <= 1'b0;
      clearing      <= 1'b0;
      sweep_done    <= 1'b0;
      sweep_burst   <= '0;
      stage_valid   <= 1'b0;
      stage_hashed  <= 1'b0;
      stage_checked <= 1'b0;
      slot_valid    <= '0;
      slot_beats    <= '0;
      slot_patched  <= '0;
      slot_fresh    <= '0;
      word_valid    <= 1'b0;
      head          <= 1'b0;
      result_valid  <= 1'b0;
      reply_valid   <= 1'b0;
      event_valid   <= 1'b0;
      write_valid   <= 1'b0;
      patch_slot    <= '0;
      table_changed <= 1'b0;
      port_busy     <= '0;
      release_next  <= '0;
      probe_next    <= '0;
      rsp_valid     <= '0;
      progress      <= 1'b0;
      counters      <= '0;
      count         <= '0;
    end else begin
      rsp_valid     <= '0;
      count         <= '0;
      for (int i = 0; i < 12; i++)
        if (count[i])
          counters[i] <= counters[i] + 32'd1;
      progress      <= (sc_cmd_valid && sc_cmd_ready) || answering || action == ACT_RELEASE;
      event_valid   <= action inside {ACT_CLEAR_BEGIN, ACT_CLEAR_BLOCK, ACT_CLEAR_END};
      result_valid  <= action == ACT_DECIDE;
      reply_valid   <= action == ACT_CLEAR_LOOKUP;
      if (reply_valid)
        rsp_valid[reply_port] <= 1'b1;
      table_changed <= action inside {ACT_DECIDE, ACT_RELEASE, ACT_CLEAR_BEGIN,
                                      ACT_CLEAR_LOOKUP};
      patch_slot    <= '0;
      stage_hashed  <= stage_valid;
      stage_checked <= stage_valid && stage_hashed;

      if (clear_start && !clearing)
        clear_pending <= 1'b1;

      if (fill_ok)
        slot_beats[fill] <= slot_beats[fill] + 4'd1;

      word_valid <= fill_ok;

      for (int s = 0; s < 2; s++) begin
        slot_fresh[s] <= slot_valid[s] && slot_beats[s] == 4'd8 && !patch_slot[s]
                         && !(word_valid && word_slot == 1'(s));
        if (patch_slot[s])
          slot_patched[s][patch_way] <= 1'b1;
      end

      if (result_valid) begin
        write_valid <= slot_block[result_slot] ? slot_match[result_slot] != 2'b00
                                               : result_status inside {FS_HIT, FS_NEW};
        if (!slot_block[result_slot])
          rsp_valid[slot_port[result_slot]] <= 1'b1;
      end

      case (action)
        ACT_WRITE:
          write_valid <= 1'b0;

        ACT_DECIDE: begin
          slot_valid[head]   <= 1'b0;
          slot_beats[head]   <= '0;
          slot_patched[head] <= '0;
          slot_fresh[head]   <= 1'b0;
          head <= !head;
          if (slot_block[head]) begin
            count[11] <= 1'b1;
            for (int p = 0; p < 4; p++)
              if (own_valid[p] && own_bucket[p] == slot_bucket[head] && own_way[p] == hit_way
                  && way_match != 2'b00)
                own_block[p] <= 1'b1;
          end else begin
            port_busy[slot_port[head]] <= 1'b0;
            epoch <= epoch + 6'd1;
            count[0] <= 1'b1;
            if (decide_status == FS_HIT || decide_status == FS_NEW) begin
              own_valid[slot_port[head]] <= 1'b1;
              own_block[slot_port[head]] <= 1'b0;
            end
            case (decide_status)
              FS_HIT:  count[1] <= 1'b1;
              FS_NEW: begin
                count[2] <= 1'b1;
                count[3] <= 1'b1;
                if (way_live[decide_way])
                  count[4] <= 1'b1;
              end
              FS_REFUSED: begin
                count[2] <= 1'b1;
                count[5] <= 1'b1;
              end
              default: count[6] <= 1'b1;
            endcase
          end
        end

        ACT_RELEASE: begin
          release_next <= release_port + 2'd1;
          own_valid[release_port] <= 1'b0;
          own_block[release_port] <= 1'b0;
          if (release_writes && !clearing) begin
            patch_slot <= slot_valid & release_match;
          end
          if (req[release_port].op == FLOW_WRITEBACK)
            count[7] <= 1'b1;
          else
            count[8] <= 1'b1;
        end

        ACT_CLEAR_BEGIN: begin
          clear_pending <= 1'b0;
          clearing      <= 1'b1;
          sweep_done    <= 1'b0;
          sweep_burst   <= '0;
          own_valid     <= '0;
          own_block     <= '0;
          count[9] <= 1'b1;
        end

        ACT_CLEAR_LOOKUP: begin
          release_next <= clear_port + 2'd1;
          epoch <= epoch + 6'd1;
          count[0] <= 1'b1;
          count[10] <= 1'b1;
        end

        ACT_CLEAR_BLOCK:
          count[11] <= 1'b1;

        ACT_CLEAR_END: begin
          clearing   <= 1'b0;
          sweep_done <= 1'b0;
        end

        ACT_SWEEP: begin
          sweep_burst <= sweep_burst + 17'd1;
          if (sweep_burst == 17'(SWEEP_BURSTS - 1))
            sweep_done <= 1'b1;
        end

        ACT_READ: begin
          stage_valid <= 1'b0;
          slot_valid[new_slot] <= 1'b1;
        end

        ACT_STAGE: begin
          stage_valid   <= 1'b1;
          stage_hashed  <= 1'b0;
          stage_checked <= 1'b0;
          probe_next   <= probe_pick == 3'd4 ? 3'd0 : probe_pick + 3'd1;
          if (probe_pick != 3'd4)
            port_busy[probe_pick[1:0]] <= 1'b1;
        end

        default: ;
      endcase
    end

  assign clear_busy = clear_pending || clearing;
  assign busy = req_valid != 4'b0000 || blk_valid || stage_valid || slot_valid != 2'b00
                || answering || write_valid || clear_busy;

endmodule
