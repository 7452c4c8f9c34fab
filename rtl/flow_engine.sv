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

  // A block belongs to the record when the stamp is at most 128 frames behind the block's
  // frame. A record installed or restarted after the frame's lookup is 1 to 127 frames
  // ahead of it, as long as every lookup served before the block is of a frame numbered
  // less than 128 after the block's frame.
  function automatic logic near(input logic [7:0] frame, input logic [7:0] stamp);
    logic [7:0] behind;
    behind = frame - stamp;
    return !behind[7] || behind == 8'd128;
  endfunction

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
  logic [3:0][7:0]   own_stamp;
  logic [3:0]        own_block;
  tuple_t            own_tuple [4];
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
  logic [1:0]        slot_collecting;
  logic [2:0]        fill_word;
  logic [1:0][1:0]   slot_patched;
  logic              head;
  logic              head_fresh;

  // key, valid bit and age of both ways of each slot, taken from the read words as they
  // pass. A write-back leaves these fields of its record unchanged, so a patch never
  // updates them.
  logic [71:0]          word_key;
  logic [1:0][1:0]      key_low;
  logic [1:0][1:0]      key_high;
  logic [1:0][1:0]      way_valid;
  logic [1:0][1:0][5:0] way_age;

  // The stamp sits where the key would hold the protocol, which is always TCP. A SYN
  // write-back changes it, so unlike the age it is patched.
  logic [1:0][1:0][7:0] way_stamp;

  // the head probe compared one cycle ahead of its decision
  logic [1:0]        head_match;
  logic [1:0]        head_live;
  logic [1:0]        head_owned;
  logic [1:0]        head_near;
  logic [1:0][7:0]   head_stamp;
  logic              head_holder;
  logic              head_older;

  // The ages are subtracted a cycle ahead of their compare, and the compare adds the
  // epoch step of that cycle, so the victim choice still sees the current epoch.
  logic [1:0][1:0][5:0] slot_elapsed;
  logic                 epoch_step;

  // owner buckets against the slot buckets, shared by the owned flags and the patch
  logic [1:0][3:0]   bucket_same;
  logic [1:0][3:0]   bucket_seen;

  // decision waiting for its record, response and log
  logic              result_valid;
  logic              result_slot;
  logic              result_way;
  logic [7:0]        result_stamp;
  logic              result_found;
  flow_status_e      result_status;

  // write decided by a probe or taken from a write-back
  logic              write_valid;
  logic [18:0]       write_addr;
  logic [287:0]      write_data;
  logic [1:0]        patch_slot;
  logic              patch_any;
  logic              patch_way;

  logic              table_changed;
  logic [11:0]       count;

  // CLEARING answer waiting a cycle for its response and log entry
  logic              reply_valid;
  logic [1:0]        reply_port;
  logic [15:0]       reply_frame;

  // a decision, CLEARING answer or clear event forms its entry in this cycle
  logic              answering;

  // clear events and blocks during a clear, logged a cycle after they are served
  logic              event_valid;
  logic [1:0]        event_kind;
  logic [1:0]        event_port;
  logic [15:0]       event_frame;
  logic [3:0]        port_busy;
  logic [3:0]        release_after;
  logic [4:0]        probe_after;

  // one response register serves every port, a port reads it only with its rsp_valid
  flow_rsp_t         response;

  assign rsp = {4{response}};

  // requests that may be served
  logic [3:0] release_request;
  logic [3:0] lookup_request;

  // a request is seen one cycle after it is presented, and not again after it is taken
  logic [3:0] release_seen;
  logic [3:0] writeback_seen;
  logic [3:0] lookup_seen;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      release_seen   <= '0;
      writeback_seen <= '0;
      lookup_seen    <= '0;
    end else
      for (int p = 0; p < 4; p++) begin
        release_seen[p]   <= req_valid[p] && !req_ready[p] && req[p].op != FLOW_LOOKUP;
        writeback_seen[p] <= req_valid[p] && !req_ready[p] && req[p].op == FLOW_WRITEBACK;
        lookup_seen[p]    <= req_valid[p] && !req_ready[p] && req[p].op == FLOW_LOOKUP;
      end

  always_comb
    for (int p = 0; p < 4; p++) begin
      release_request[p] = release_seen[p] && req_valid[p] && !port_busy[p];
      lookup_request[p]  = lookup_seen[p] && req_valid[p] && !port_busy[p];
    end

  // round-robin picks, registered one-hot and binary
  // With no request the pick rests on the next port in turn, so that a request there is
  // served without waiting a cycle for the pick.
  function automatic logic [4:0] first_after(input logic [4:0] request, input logic [4:0] after);
    logic [4:0] source;
    logic [4:0] pick;
    if ((request & after) != 5'b00000)
      source = request & after;
    else if (request != 5'b00000)
      source = request;
    else if (after != 5'b00000)
      source = after;
    else
      source = 5'b00001;
    pick = '0;
    for (int i = 4; i >= 0; i--)
      if (source[i])
        pick = 5'b00001 << i;
    return pick;
  endfunction

  function automatic logic [1:0] index_of(input logic [3:1] onehot);
    return {onehot[3] | onehot[2], onehot[3] | onehot[1]};
  endfunction

  // ports above a pick, so that the next pick starts after it
  function automatic logic [4:0] above(input logic [4:0] onehot);
    logic [4:0] mask;
    for (int i = 0; i < 5; i++)
      mask[i] = (onehot & ((5'b00001 << i) - 5'b00001)) != 5'b00000;
    return mask;
  endfunction

  logic [1:0] release_port;
  logic [3:0] release_pick;
  logic [1:0] clear_port;
  logic [3:0] clear_pick;
  logic [1:0] probe_port;
  logic [4:0] probe_pick;
  logic [3:0] release_choice;
  logic [3:0] clear_choice;
  logic [4:0] probe_choice;

  always_comb begin
    release_choice = 4'(first_after({1'b0, release_request}, {1'b0, release_after}));
    clear_choice   = 4'(first_after({1'b0, lookup_request}, {1'b0, release_after}));
    probe_choice   = first_after({blk_valid, lookup_request}, probe_after);
  end

  always_ff @(posedge core_clk) begin
    release_port <= index_of(release_choice[3:1]);
    release_pick <= release_choice;
    clear_port   <= index_of(clear_choice[3:1]);
    clear_pick   <= clear_choice;
    probe_port   <= index_of(probe_choice[3:1]);
    probe_pick   <= probe_choice;
  end

  // head probe against the owner table and the epoch
  // A decision never follows a change of the owner table, so the bucket compares
  // registered a cycle earlier still hold for it.
  always_ff @(posedge core_clk) begin
    logic [5:0] older;
    logic [5:0] newer;
    for (int s = 0; s < 2; s++) begin
      for (int p = 0; p < 4; p++)
        bucket_seen[s][p] <= bucket_same[s][p];
      for (int w = 0; w < 2; w++)
        slot_elapsed[s][w] <= epoch - way_age[s][w];
    end
    for (int w = 0; w < 2; w++) begin
      head_live[w]  <= way_valid[head][w];
      head_match[w] <= way_valid[head][w] && key_low[head][w] && key_high[head][w];
      head_near[w]  <= near(slot_frame[head][7:0], way_stamp[head][w]);
      head_stamp[w] <= near(slot_frame[head][7:0], way_stamp[head][w]) ? way_stamp[head][w]
                                                                       : slot_frame[head][7:0] - 8'd128;
      head_owned[w] <= 1'b0;
      for (int p = 0; p < 4; p++)
        if (own_valid[p] && bucket_seen[head][p] && own_way[p] == 1'(w))
          head_owned[w] <= 1'b1;
    end
    older = slot_elapsed[head][1];
    newer = slot_elapsed[head][0];
    if (epoch_step)
      head_older <= older != 6'd63 && (newer == 6'd63 || older > newer);
    else
      head_older <= older > newer;
    head_holder <= own_valid[slot_port[head]];
  end

  always_comb
    for (int s = 0; s < 2; s++)
      for (int p = 0; p < 4; p++)
        bucket_same[s][p] = slot_bucket[s] == own_bucket[p];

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
    decide_ready = head_fresh && !table_changed && !result_valid;
    way_match = head_match;
    way_live  = head_live;
    way_owned = head_owned;
    hit_way   = way_match[1];

    // invalid way first, way 0 first, otherwise the older, a tie takes way 0
    victim_found = 1'b1;
    if (!way_owned[0] && !way_live[0])
      victim_way = 1'b0;
    else if (!way_owned[1] && !way_live[1])
      victim_way = 1'b1;
    else if (!way_owned[0] && !way_owned[1])
      victim_way = head_older;
    else if (!way_owned[0])
      victim_way = 1'b0;
    else if (!way_owned[1])
      victim_way = 1'b1;
    else begin
      victim_way   = 1'b0;
      victim_found = 1'b0;
    end

    if (head_holder && !slot_block[head]) begin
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
  logic [3:0]   release_owned;
  logic         release_writes;
  logic         release_restart;

  always_comb begin
    release_restart = 1'b0;
    for (int p = 0; p < 4; p++)
      release_restart |= release_pick[p] && req[p].restart;

    // A SYN write-back starts a new connection, so it drops a block that was taken for the
    // connection its lookup found and stamps the record with its own frame.
    release_record = '0;
    release_record[105:0] = key_of(release_port, own_tuple[release_port]);
    release_record[R_STAMP +: 8] = release_restart ? 8'd0 : own_stamp[release_port];
    release_record[R_VALID] = 1'b1;
    release_record[R_BLOCKED] = own_block[release_port] && !release_restart;
    release_record[R_AGE +: 6] = own_age[release_port];

    // the picked request, one-hot
    for (int p = 0; p < 4; p++)
      if (release_pick[p]) begin
        release_record[R_BLOCKED] |= req[p].blocked;
        if (req[p].restart)
          release_record[R_STAMP +: 8] |= req[p].frame_no[7:0];
        release_record[R_TAIL_LEN +: 5] |= req[p].tail_len;
        release_record[R_NEXT_SEQ +: 32] |= req[p].next_seq;
        release_record[R_TAIL +: 128] |= req[p].tail;
      end
    // the op is taken from the cycle before, because a client holds its request until it
    // is taken
    release_owned  = writeback_seen & own_valid;
    release_writes = (release_owned & release_pick) != 4'b0000;
  end

  // one action per cycle, write-backs and releases ahead of every lookup not yet issued
  // Each action is a flat term of registered state and the live requests, with the
  // priority written out so that no term waits for the one above it.
  logic       act_write;
  logic       act_decide;
  logic       act_release;
  logic       act_clear_begin;
  logic       act_clear_lookup;
  logic       act_clear_block;
  logic       act_clear_end;
  logic       act_sweep;
  logic       act_read;
  logic       act_stage;
  logic       release_asked;
  logic       release_any;
  logic       release_waiting;
  logic       clear_any;
  logic       probe_any;
  logic       write_ok;
  logic       serve_open;
  logic       clear_quiet;
  logic       read_ready;
  logic       stage_conflict;

  always_comb begin
    // A write-back that writes needs the command port, except during a clear. Terms that
    // hold only with the command port free or during a clear use release_asked.
    write_ok      = sc_cmd_ready || clearing;
    release_asked = (release_request & release_pick) != 4'b0000;
    release_any   = release_asked && (write_ok || !release_writes);
    release_waiting = release_request != 4'b0000;
    clear_any       = (lookup_request & clear_pick) != 4'b0000;
    probe_any       = (lookup_request & probe_pick[3:0]) != 4'b0000 || (probe_pick[4] && blk_valid);

    serve_open  = !write_valid && !decide_ready && !answering;
    clear_quiet = clearing && !answering && !release_asked;

    // a pending write always goes out before a read, so only probes in flight and a
    // decision in its record cycle can hold a read back
    stage_conflict = result_valid || stage_clash;
    read_ready = stage_valid && stage_checked && !stage_conflict && slot_valid != 2'b11;

    act_write        = write_valid && sc_cmd_ready;
    act_decide       = decide_ready && !write_valid;
    act_release      = serve_open && release_any;
    act_clear_begin  = clear_pending && !stage_valid && slot_valid == 2'b00 && !write_valid
                       && !answering && !release_any;
    act_clear_lookup = clear_quiet && clear_any;
    act_clear_block  = clear_quiet && !clear_any && blk_valid;
    act_clear_end    = clear_quiet && !clear_any && !blk_valid && sweep_done;
    act_sweep        = clearing && sc_cmd_ready
                       && (answering || (!release_asked && !clear_any && !blk_valid && !sweep_done));
    act_read         = read_ready && sc_cmd_ready && !write_valid && !decide_ready
                       && !(release_asked && !answering);
    act_stage        = !stage_valid && !clearing && !clear_pending && !release_waiting && probe_any
                       && !act_write && !act_decide;
  end

  // the action as one name, for the testbench
  action_e action;

  always_comb begin
    action = ACT_NONE;
    if (act_write) action = ACT_WRITE;
    else if (act_decide) action = ACT_DECIDE;
    else if (act_release) action = ACT_RELEASE;
    else if (act_clear_begin) action = ACT_CLEAR_BEGIN;
    else if (act_clear_lookup) action = ACT_CLEAR_LOOKUP;
    else if (act_clear_block) action = ACT_CLEAR_BLOCK;
    else if (act_clear_end) action = ACT_CLEAR_END;
    else if (act_sweep) action = ACT_SWEEP;
    else if (act_read) action = ACT_READ;
    else if (act_stage) action = ACT_STAGE;
  end

  // record fields in block ram lanes for words 1 to 3, addressed by slot and way. The key
  // is the probe's own key whenever the record is used, the valid bit is then always set,
  // and the age comes from the age registers, so lane one keeps blocked and the fields
  // from tail_len up and fits one block ram.
  localparam int LANE_ONE = 72 - (R_TAIL_LEN - 72) + 1;

  // the lanes are read at the decision edge with the address that the result registers
  // take there; no lane write reaches the head slot in a decision cycle
  (* ram_style = "block", no_rw_check *) logic [LANE_ONE-1:0] lane_one   [4];
  (* ram_style = "block", no_rw_check *) logic [71:0]         lane_two   [4];
  (* ram_style = "block", no_rw_check *) logic [71:0]         lane_three [4];
  logic [LANE_ONE-1:0] lane_one_q;
  logic [71:0]         lane_two_q;
  logic [71:0]         lane_three_q;

  // record of the decision, a cycle after it, and the fields of its write below tail_len
  logic [287:0]            result_record;
  logic [R_TAIL_LEN-1:0]   result_write;
  logic                    result_install;

  assign result_install = result_status == FS_NEW;

  always_comb begin
    result_record = {lane_three_q, lane_two_q, lane_one_q[LANE_ONE-1:1], 6'd0,
                     lane_one_q[0], 1'b1, key_of(slot_port[result_slot], slot_tuple[result_slot])};
    result_record[R_AGE +: 6] = way_age[result_slot][result_way];
    result_record[R_STAMP +: 8] = result_stamp;
    result_write = result_record[R_TAIL_LEN-1:0];
    if (slot_block[result_slot]) begin
      result_write[R_BLOCKED] = 1'b1;
    end else begin
      if (result_install)
        result_write[R_BLOCKED] = 1'b0;
      result_write[R_AGE +: 6] = epoch - 6'd1;
    end
  end

  // sram commands
  // The selects come from state, so only the valid waits for the action.
  logic bus_wanted;

  always_comb begin
    // every bus action needs sc_cmd_ready, which is applied last to a term of state
    bus_wanted   = write_valid
                   || (serve_open && release_asked && release_writes && !clearing)
                   || (clearing && (answering || (!release_asked && !clear_any && !blk_valid
                                                  && !sweep_done)))
                   || (read_ready && !write_valid && !decide_ready
                       && !(release_asked && !answering));
    sc_cmd_valid = sc_cmd_ready && bus_wanted;
    sc_cmd_write = write_valid || clearing || (release_asked && !answering);
    sc_cmd_len   = sc_cmd_write ? 4'd4 : 4'd8;
    if (clearing)
      sc_cmd_addr = {sweep_burst, 2'b00};
    else if (write_valid)
      sc_cmd_addr = write_addr;
    else if (sc_cmd_write)
      sc_cmd_addr = {own_bucket[release_port], own_way[release_port], 2'b00};
    else
      sc_cmd_addr = {stage_bucket, 3'b000};

    // write_data is zero whenever no write is pending, which covers the sweep
    sc_cmd_wdata = write_valid || clearing ? write_data : release_record;
  end

  always_comb begin
    req_ready = ({4{act_release}} & release_pick) | ({4{act_clear_lookup}} & clear_pick)
                | ({4{act_stage}} & probe_pick[3:0]);
    blk_ready = act_clear_block || (act_stage && probe_pick[4]);
  end

  // read words are registered with their slot and word before they are written
  logic         fill;
  logic         fill_ok;
  logic [105:0] fill_key;
  logic         new_slot;
  logic         word_valid;
  logic         word_slot;
  logic [2:0]   word_index;
  logic [71:0]  word_data;

  always_comb begin
    // words return in the order of the reads, eight to a slot
    fill = slot_collecting[head] ? head : !head;
    fill_ok = sc_rd_valid && slot_collecting != 2'b00;
    fill_key = key_of(slot_port[fill], slot_tuple[fill]);
    new_slot = slot_valid[head] ? !head : head;
  end

  // key words compared as they pass, word 0 whole and word 1 below the valid bit
  // The compare takes two cycles, in nibbles and then their AND, which is early enough
  // because the last key word arrives two words before the end of its burst.
  logic [18:0] nibble_same;
  logic [1:0]  compare_kind;
  logic        compare_slot;
  logic        compare_way;

  always_ff @(posedge core_clk) begin
    word_slot  <= fill;
    word_index <= fill_word;
    word_data  <= sc_rd_data;
    word_key   <= fill_word[0] ? 72'(fill_key[105:72]) : fill_key[71:0];

    for (int n = 0; n < 9; n++) begin
      nibble_same[n]     <= word_data[4*n +: 4] == word_key[4*n +: 4];
      nibble_same[9 + n] <= word_data[34 + 4*n +: 4] == word_key[34 + 4*n +: 4];
    end
    nibble_same[8]  <= word_data[33:32] == word_key[33:32];
    nibble_same[18] <= word_data[71:70] == word_key[71:70];
    compare_kind <= {word_valid && word_index[1:0] == 2'd1, word_valid && word_index[1:0] == 2'd0};
    compare_slot <= word_slot;
    compare_way  <= word_index[2];

    if (compare_kind[0])
      key_low[compare_slot][compare_way] <= nibble_same == '1;
    if (compare_kind[1])
      key_high[compare_slot][compare_way] <= {nibble_same[8], nibble_same[5:0]} == '1;

    if (word_valid && word_index[1:0] == 2'd1) begin
      way_valid[word_slot][word_index[2]] <= word_data[R_VALID-72];
      way_age[word_slot][word_index[2]]   <= word_data[R_AGE-72 +: 6];
    end
  end

  // A write-back is written into the probe of its bucket in flight a cycle after it is
  // served. In a lane that takes a read word in that cycle the patch follows a cycle
  // later, which also covers a word of the patched way itself. Patches are at least four
  // cycles apart, so one held patch is enough.
  logic                  patch_now;
  logic [287:R_VALID]    patch_data;
  logic [7:0]            patch_stamp;
  logic [3:1]            word_lane;
  logic [3:1]            late_lane;
  logic                  late_slot;
  logic                  late_way;
  logic [3:1]            lane_write;
  logic [3:1][1:0]       lane_address;
  logic [3:1][71:0]      lane_data;

  // a word for a way patched before it arrives is dropped, and so is one that meets
  // the patch of its own way
  always_ff @(posedge core_clk)
    for (int l = 1; l < 4; l++)
      word_lane[l] <= fill_ok && fill_word[1:0] == 2'(l) && !slot_patched[fill][fill_word[2]]
                      && !(patch_slot[fill] && patch_way == fill_word[2]);

  always_comb begin
    patch_now = patch_slot != 2'b00;
    for (int l = 1; l < 4; l++) begin
      lane_write[l] = patch_now || late_lane[l] || word_lane[l];
      if (word_lane[l])
        lane_address[l] = {word_slot, word_index[2]};
      else if (patch_now)
        lane_address[l] = {patch_slot[1], patch_way};
      else
        lane_address[l] = {late_slot, late_way};
      lane_data[l] = word_lane[l] ? word_data : 72'({patch_data, {R_VALID{1'b0}}} >> 72 * l);
    end
  end

  // a read word never overwrites the stamp of a way patched in its cycle or before
  always_ff @(posedge core_clk)
    for (int s = 0; s < 2; s++)
      for (int w = 0; w < 2; w++)
        if (patch_slot[s] && patch_way == 1'(w))
          way_stamp[s][w] <= patch_stamp;
        else if (word_valid && word_index[1:0] == 2'd1 && word_slot == 1'(s) && word_index[2] == 1'(w)
                 && !slot_patched[s][w])
          way_stamp[s][w] <= word_data[R_STAMP-72 +: 8];

  always_ff @(posedge core_clk) begin
    if (lane_write[1])
      lane_one[lane_address[1]] <= {lane_data[1][71:R_TAIL_LEN-72], lane_data[1][R_BLOCKED-72]};
    if (lane_write[2])
      lane_two[lane_address[2]] <= lane_data[2];
    if (lane_write[3])
      lane_three[lane_address[3]] <= lane_data[3];
    lane_one_q   <= lane_one[{head, decide_way}];
    lane_two_q   <= lane_two[{head, decide_way}];
    lane_three_q <= lane_three[{head, decide_way}];
  end

  // the picked probe, one-hot
  logic [15:0] pick_frame;
  tuple_t      pick_tuple;

  always_comb begin
    pick_frame = probe_pick[4] ? blk.frame_no : '0;
    pick_tuple = probe_pick[4] ? blk.tuple : '0;
    for (int p = 0; p < 4; p++)
      if (probe_pick[p]) begin
        pick_frame |= req[p].frame_no;
        pick_tuple |= req[p].tuple;
      end
  end

  always_ff @(posedge core_clk) begin
    late_slot <= patch_slot[1];
    late_way  <= patch_way;
    // the command data is the release record in every cycle that can start a patch
    if (!patch_any) begin
      patch_data <= {sc_cmd_wdata[3:2], sc_cmd_wdata[1][71:R_VALID-72]};
      patch_stamp <= sc_cmd_wdata[1][R_STAMP-72 +: 8];
    end

    patch_way   <= own_way[release_port];
    reply_port  <= clear_port;
    reply_frame <= req[clear_port].frame_no;

    // free stage and slot registers follow their source, so taking a probe needs no
    // wide enable from the action select
    if (!stage_valid) begin
      stage_block <= probe_pick[4];
      stage_port  <= probe_pick[4] ? blk_port : probe_port;
      stage_frame <= pick_frame;
      stage_tuple <= pick_tuple;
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

    // the decision is loaded every cycle, it is only used in the cycle after ACT_DECIDE
    result_slot   <= head;
    result_way    <= decide_way;
    if (way_match == 2'b00)
      result_stamp <= slot_frame[head][7:0];
    else if (slot_block[head])
      result_stamp <= way_stamp[head][hit_way];
    else
      result_stamp <= head_stamp[hit_way];
    result_found  <= (way_match & head_near) != 2'b00;
    result_status <= slot_block[head] ? FS_NONE : decide_status;

    // the pending write is loaded without waiting for the action, it is only used once
    // write_valid is set by the decision or the write-back that goes with it
    if (result_valid) begin
      write_addr <= {slot_bucket[result_slot], result_way, 2'b00};
      write_data[R_TAIL_LEN-1:0] <= result_write;
    end else if (!write_valid)
      write_data[R_TAIL_LEN-1:0] <= '0;

    // an install clears the fields above the age through the register reset, so the
    // record lanes load the pending write without a gate
    if (result_valid && result_install || !result_valid && !write_valid)
      write_data[287:R_TAIL_LEN] <= '0;
    else if (result_valid)
      write_data[287:R_TAIL_LEN] <= result_record[287:R_TAIL_LEN];

    event_kind  <= {act_clear_end, act_clear_begin};
    event_port  <= blk_port;
    event_frame <= blk.frame_no;

    // the log has no reset, so that an operation served just before a reset is still
    // logged, its write having gone to the sram controller
    log_valid <= answering || act_release;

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

    response.status <= reply_valid ? FS_CLEARING : result_status;
    response.way    <= !reply_valid && result_way;
    if (reply_valid || result_status != FS_HIT) begin
      response.next_seq <= '0;
      response.tail     <= '0;
      response.tail_len <= '0;
      response.blocked  <= 1'b0;
    end else begin
      response.next_seq <= result_record[R_NEXT_SEQ +: 32];
      response.tail     <= result_record[R_TAIL +: 128];
      response.tail_len <= result_record[R_TAIL_LEN +: 5];
      response.blocked  <= result_record[R_BLOCKED];
    end

    // an entry that holds nothing follows the head probe, and keeps what it has
    // in the cycle that makes the port an owner
    for (int p = 0; p < 4; p++)
      if (!own_valid[p]) begin
        own_bucket[p] <= slot_bucket[head];
        own_way[p]    <= decide_way;
        own_age[p]    <= epoch;
        own_stamp[p]  <= way_match != 2'b00 ? head_stamp[hit_way] : slot_frame[head][7:0];
      end
  end

  // the owner tuple is read only while its port owns, so only the head port's entry follows
  always_ff @(posedge core_clk)
    if (!own_valid[slot_port[head]])
      own_tuple[slot_port[head]] <= slot_tuple[head];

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
      slot_collecting <= '0;
      fill_word     <= '0;
      slot_patched  <= '0;
      head_fresh    <= 1'b0;
      word_valid    <= 1'b0;
      late_lane     <= '0;
      head          <= 1'b0;
      result_valid  <= 1'b0;
      reply_valid   <= 1'b0;
      event_valid   <= 1'b0;
      answering     <= 1'b0;
      write_valid   <= 1'b0;
      patch_slot    <= '0;
      patch_any     <= 1'b0;
      table_changed <= 1'b0;
      epoch_step    <= 1'b0;
      port_busy     <= '0;
      release_after <= '0;
      probe_after   <= '0;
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
      progress      <= (sc_cmd_valid && sc_cmd_ready) || answering || act_release;
      event_valid   <= act_clear_begin || act_clear_block || act_clear_end;
      answering     <= act_decide || act_clear_lookup || act_clear_begin || act_clear_block
                       || act_clear_end;
      result_valid  <= act_decide;
      reply_valid   <= act_clear_lookup;
      if (reply_valid)
        rsp_valid[reply_port] <= 1'b1;
      table_changed <= act_decide || act_release || act_clear_begin || act_clear_lookup;
      epoch_step    <= (act_decide && !slot_block[head]) || act_clear_lookup;
      patch_slot    <= '0;
      patch_any     <= 1'b0;
      stage_hashed  <= stage_valid;
      stage_checked <= stage_valid && stage_hashed;

      if (clear_start && !clearing)
        clear_pending <= 1'b1;

      if (fill_ok) begin
        fill_word <= fill_word + 3'd1;
        if (fill_word == 3'd7)
          slot_collecting[fill] <= 1'b0;
      end

      word_valid <= fill_ok;
      late_lane  <= patch_now ? word_lane : 3'b000;

      // a decision follows the cycle after its buffer is complete and unpatched
      head_fresh <= slot_valid[head] && !slot_collecting[head] && !patch_slot[head]
                    && !(word_valid && word_slot == head);

      for (int s = 0; s < 2; s++)
        if (patch_slot[s])
          slot_patched[s][patch_way] <= 1'b1;

      if (result_valid) begin
        write_valid <= slot_block[result_slot] ? result_found
                                               : result_status inside {FS_HIT, FS_NEW};
        if (!slot_block[result_slot])
          rsp_valid[slot_port[result_slot]] <= 1'b1;
      end

      if (act_write)
        write_valid <= 1'b0;

      if (act_decide) begin
        slot_valid[head]   <= 1'b0;
        slot_patched[head] <= '0;
        head <= !head;
        if (slot_block[head]) begin
          count[11] <= 1'b1;
          for (int p = 0; p < 4; p++)
            if (own_valid[p] && bucket_seen[head][p] && own_way[p] == hit_way
                && way_match[hit_way] && head_near[hit_way])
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

      if (act_release) begin
        release_after <= 4'(above({1'b0, release_pick}));
        own_valid[release_port] <= 1'b0;
        own_block[release_port] <= 1'b0;
        if (release_writes && !clearing) begin
          patch_slot <= slot_valid & {bucket_seen[1][release_port], bucket_seen[0][release_port]};
          patch_any  <= (slot_valid & {bucket_seen[1][release_port], bucket_seen[0][release_port]})
                        != 2'b00;
        end
        if (req[release_port].op == FLOW_WRITEBACK)
          count[7] <= 1'b1;
        else
          count[8] <= 1'b1;
      end

      if (act_clear_begin) begin
        clear_pending <= 1'b0;
        clearing      <= 1'b1;
        sweep_done    <= 1'b0;
        sweep_burst   <= '0;
        own_valid     <= '0;
        own_block     <= '0;
        count[9] <= 1'b1;
      end

      if (act_clear_lookup) begin
        release_after <= 4'(above({1'b0, clear_pick}));
        epoch <= epoch + 6'd1;
        count[0] <= 1'b1;
        count[10] <= 1'b1;
      end

      if (act_clear_block)
        count[11] <= 1'b1;

      if (act_clear_end) begin
        clearing   <= 1'b0;
        sweep_done <= 1'b0;
      end

      if (act_sweep) begin
        sweep_burst <= sweep_burst + 17'd1;
        if (sweep_burst == 17'(SWEEP_BURSTS - 1))
          sweep_done <= 1'b1;
      end

      if (act_read) begin
        stage_valid <= 1'b0;
        slot_valid[new_slot] <= 1'b1;
        slot_collecting[new_slot] <= 1'b1;
      end

      if (act_stage) begin
        stage_valid   <= 1'b1;
        stage_hashed  <= 1'b0;
        stage_checked <= 1'b0;
        probe_after   <= above(probe_pick);
        for (int p = 0; p < 4; p++)
          if (probe_pick[p])
            port_busy[p] <= 1'b1;
      end
    end

  assign clear_busy = clear_pending || clearing;
  assign busy = req_valid != 4'b0000 || blk_valid || stage_valid || slot_valid != 2'b00
                || answering || write_valid || clear_busy;

endmodule
