module tb_flow_engine;
  import ips_pkg::*;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;

  always #4 core_clk = !core_clk;

  logic [3:0]        req_valid = '0;
  flow_req_t [3:0]   req;
  logic [3:0]        req_ready;
  logic [3:0]        rsp_valid;
  flow_rsp_t [3:0]   rsp;
  logic              blk_valid = 1'b0;
  flow_req_t         blk;
  logic [1:0]        blk_port;
  logic              blk_ready;
  logic              clear_start = 1'b0;
  logic              clear_busy;
  logic              sc_cmd_valid;
  logic              sc_cmd_write;
  logic [18:0]       sc_cmd_addr;
  logic [3:0]        sc_cmd_len;
  logic              sc_cmd_ready;
  logic [3:0][71:0]  sc_cmd_wdata;
  logic              sc_rd_valid;
  logic [71:0]       sc_rd_data;
  logic              log_valid;
  flow_log_t         log_entry;
  logic              busy;
  logic              progress;
  logic [11:0][31:0] counters;

  logic [1:0]  sram_clk;
  logic [18:0] sram_addr;
  wire  [71:0] sram_dq;
  logic        sram_we_n;
  logic        sram_adv_n;
  logic        sram_ce_n;

  flow_engine dut (.*);

  sram_ctrl ctrl (.core_clk, .core_rst_n, .sc_cmd_valid,
                  .sc_cmd_write, .sc_cmd_addr, .sc_cmd_len, .sc_cmd_ready, .sc_cmd_wdata,
                  .sc_rd_valid, .sc_rd_data, .sram_clk, .sram_addr, .sram_dq, .sram_we_n,
                  .sram_adv_n, .sram_ce_n);

  sram_nobl memory (.sram_clk, .sram_addr, .sram_dq, .sram_we_n, .sram_adv_n, .sram_ce_n);

  int errors = 0;
  string test_name = "";

  function automatic void fail(input string what);
    errors++;
    $display("%t FAIL [%s] %s", $time, test_name, what);
  endfunction

  // fault injection for showing that each check can fail
  string inject = "";
  initial void'($value$plusargs("inject=%s", inject));

  // bus never has two drivers at the fpga pins. the controller's enable reaches them after the
  // same clock to pad delay as the sram clock, which the model's drive already includes
  logic dq_oe_pin = 1'b0;

  always @(ctrl.dq_oe)
    fork
      automatic logic level = ctrl.dq_oe;
      begin
        #(memory.pad_delay);
        dq_oe_pin = level;
      end
    join_none

  always @(dq_oe_pin or memory.drive_on)
    if (dq_oe_pin === 1'b1 && memory.drive_on === 1'b1)
      fail("sram and controller drive the data bus together");

  // a lookup or block never enters the stage while a write-back or release is waiting
  always @(posedge core_clk)
    if (core_rst_n && dut.action.name() == "ACT_STAGE" && dut.release_request != 4'b0000)
      fail("probe staged while a write-back or release waits");

  // independent hash, table driven
  logic [31:0] crc_table [256];

  initial
    for (int i = 0; i < 256; i++) begin
      logic [31:0] c;
      c = 32'(i);
      for (int k = 0; k < 8; k++)
        c = c[0] ? (c >> 1) ^ 32'hEDB88320 : c >> 1;
      crc_table[i] = c;
    end

  function automatic logic [15:0] bucket_of(input tuple_t t);
    logic [7:0]  bytes [13];
    logic [31:0] c;
    bytes = '{t.src_ip[31:24], t.src_ip[23:16], t.src_ip[15:8], t.src_ip[7:0],
              t.dst_ip[31:24], t.dst_ip[23:16], t.dst_ip[15:8], t.dst_ip[7:0],
              t.src_port[15:8], t.src_port[7:0], t.dst_port[15:8], t.dst_port[7:0], t.proto};
    c = 32'hFFFFFFFF;
    foreach (bytes[i])
      c = crc_table[(c[7:0] ^ bytes[i])] ^ (c >> 8);
    c = ~c;
    return c[15:0] ^ c[31:16];
  endfunction

  function automatic tuple_t make_tuple(input int host, input int sport);
    return '{src_ip: 32'h0A000000 + 32'(host), dst_ip: 32'h0A010002, src_port: 16'(sport),
             dst_port: 16'd80, proto: 8'd6};
  endfunction

  // a tuple of a given bucket, found by trying source ports
  function automatic tuple_t colliding(input tuple_t base, input int host, input int skip);
    tuple_t t;
    int found = 0;
    for (int sport = 1; sport < 1 << 22; sport++) begin
      t = make_tuple(host, sport);
      t.src_ip = t.src_ip + 32'(sport >> 16);
      if (bucket_of(t) == bucket_of(base) && t != base) begin
        if (found == skip) return t;
        found++;
      end
    end
    $fatal(1, "no colliding tuple found");
    return base;
  endfunction

  // reference table replayed from the operation log
  logic [287:0] table_ref [int];
  logic [3:0]   own_valid = '0;
  int           own_bucket [4];
  logic         own_way [4];
  logic [5:0]   own_age [4];
  logic [7:0]   own_stamp [4];
  logic         own_block [4];
  tuple_t       own_tuple [4];
  logic [5:0]   epoch = '0;
  logic         ref_clearing = 1'b0;

  flow_req_t    pending [4];
  flow_req_t    pending_blk;
  logic [1:0]   pending_blk_port;
  int           lookups_seen [4];
  flow_rsp_t    last_rsp [4];
  flow_status_e last_status [4];

  function automatic logic [105:0] key_of(input logic [1:0] port, input tuple_t t);
    return {port, t.proto, t.dst_port, t.src_port, t.dst_ip, t.src_ip};
  endfunction

  // the protocol bits of a record hold its stamp instead
  function automatic logic same_key(input logic [287:0] r, input logic [105:0] key);
    return r[R_VALID] && r[105:104] == key[105:104] && r[95:0] == key[95:0];
  endfunction

  // a block belongs to a record whose stamp is at most 128 frames behind the block's frame
  function automatic logic near(input logic [15:0] frame, input logic [7:0] stamp);
    return 8'(frame[7:0] - stamp) <= 8'd128;
  endfunction

  function automatic logic [287:0] ref_record(input int bucket, input int way);
    int index = 2 * bucket + way;
    return table_ref.exists(index) ? table_ref[index] : '0;
  endfunction

  function automatic logic ref_owned(input int bucket, input int way);
    for (int p = 0; p < 4; p++)
      if (own_valid[p] && own_bucket[p] == bucket && own_way[p] == 1'(way)) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void replay_lookup(input flow_log_t entry, input flow_rsp_t answer);
    int p = int'(entry.port);
    tuple_t t = pending[p].tuple;
    int b = int'(bucket_of(t));
    logic [287:0] r [2];
    flow_status_e status;
    int way;
    logic [105:0] key = key_of(entry.port, t);

    if (entry.frame_no != pending[p].frame_no || pending[p].op != FLOW_LOOKUP)
      fail($sformatf("log L port %0d frame %0d does not match the request", p, entry.frame_no));

    r[0] = ref_record(b, 0);
    r[1] = ref_record(b, 1);
    way = 0;
    if (ref_clearing) begin
      status = FS_CLEARING;
    end else if (own_valid[p]) begin
      status = FS_BUSY;
    end else if (same_key(r[0], key) || same_key(r[1], key)) begin
      way = same_key(r[1], key) ? 1 : 0;
      status = ref_owned(b, way) ? FS_BUSY : FS_HIT;
    end else if (!ref_owned(b, 0) && !r[0][R_VALID]) begin
      status = FS_NEW; way = 0;
    end else if (!ref_owned(b, 1) && !r[1][R_VALID]) begin
      status = FS_NEW; way = 1;
    end else if (!ref_owned(b, 0) && !ref_owned(b, 1)) begin
      status = FS_NEW;
      way = (6'(epoch - r[1][R_AGE +: 6]) > 6'(epoch - r[0][R_AGE +: 6])) ? 1 : 0;
    end else if (!ref_owned(b, 0)) begin
      status = FS_NEW; way = 0;
    end else if (!ref_owned(b, 1)) begin
      status = FS_NEW; way = 1;
    end else begin
      status = FS_REFUSED;
    end

    if (inject == "status" && status == FS_NEW) status = FS_HIT;

    if (entry.status != status || answer.status != status)
      fail($sformatf("port %0d frame %0d status log %s response %s reference %s", p,
                     entry.frame_no, entry.status.name(), answer.status.name(), status.name()));
    if ((status == FS_HIT || status == FS_NEW) && (entry.way != 1'(way) || answer.way != 1'(way)))
      fail($sformatf("port %0d frame %0d way %0d, reference %0d", p, entry.frame_no, entry.way, way));
    if (status == FS_HIT && (answer.next_seq != r[way][R_NEXT_SEQ +: 32]
                             || answer.tail != r[way][R_TAIL +: 128]
                             || answer.tail_len != r[way][R_TAIL_LEN +: 5]
                             || answer.blocked != r[way][R_BLOCKED]))
      fail($sformatf("port %0d frame %0d hit data differs from the reference", p, entry.frame_no));

    if (status == FS_HIT || status == FS_NEW) begin
      if (status == FS_NEW) begin
        r[way] = '0;
        r[way][105:0] = key;
        r[way][R_STAMP +: 8] = entry.frame_no[7:0];
        r[way][R_VALID] = 1'b1;
      end else if (!near(entry.frame_no, r[way][R_STAMP +: 8])) begin
        r[way][R_STAMP +: 8] = entry.frame_no[7:0] - 8'd128;
      end
      r[way][R_AGE +: 6] = epoch;
      table_ref[2 * b + way] = r[way];
      own_valid[p] = 1'b1;
      own_bucket[p] = b;
      own_way[p] = 1'(way);
      own_age[p] = epoch;
      own_stamp[p] = r[way][R_STAMP +: 8];
      own_block[p] = 1'b0;
      own_tuple[p] = t;
    end
    epoch = epoch + 6'd1;
    last_status[p] = status;
    status_count[status]++;
    last_rsp[p] = answer;
    lookups_seen[p]++;
  endfunction

  function automatic void replay_release(input flow_log_t entry);
    int p = int'(entry.port);
    logic [287:0] r;
    if (entry.frame_no != pending[p].frame_no || pending[p].op != entry.op)
      fail($sformatf("log %s port %0d frame %0d does not match the request", entry.op.name(), p,
                     entry.frame_no));
    if (own_valid[p] && entry.op == FLOW_WRITEBACK) begin
      r = '0;
      r[105:0] = key_of(2'(p), own_tuple[p]);
      r[R_STAMP +: 8] = pending[p].restart ? pending[p].frame_no[7:0] : own_stamp[p];
      r[R_VALID] = 1'b1;
      r[R_BLOCKED] = pending[p].blocked || (own_block[p] && !pending[p].restart);
      r[R_AGE +: 6] = own_age[p];
      r[R_TAIL_LEN +: 5] = pending[p].tail_len;
      r[R_NEXT_SEQ +: 32] = pending[p].next_seq;
      r[R_TAIL +: 128] = pending[p].tail;
      table_ref[2 * own_bucket[p] + int'(own_way[p])] = r;
    end
    own_valid[p] = 1'b0;
    own_block[p] = 1'b0;
  endfunction

  function automatic void replay_block(input flow_log_t entry, input logic clearing);
    int b = int'(bucket_of(pending_blk.tuple));
    logic [105:0] key = key_of(pending_blk_port, pending_blk.tuple);
    if (entry.port != pending_blk_port || entry.frame_no != pending_blk.frame_no)
      fail("log B does not match the block request");
    if (clearing) return;
    for (int w = 0; w < 2; w++) begin
      logic [287:0] r = ref_record(b, w);
      if (same_key(r, key) && near(pending_blk.frame_no, r[R_STAMP +: 8])) begin
        r[R_BLOCKED] = 1'b1;
        table_ref[2 * b + w] = r;
        for (int p = 0; p < 4; p++)
          if (own_valid[p] && own_bucket[p] == b && own_way[p] == 1'(w)) own_block[p] = 1'b1;
      end
    end
  endfunction

  // log in service order
  int    log_lines = 0;
  string log_text [$];
  int    log_cycle [$];
  int    status_count [8];

  always @(posedge core_clk)
    if (log_valid) begin
      log_lines++;
      log_cycle.push_back(int'($time / 8));
      if (log_entry.clear_begin) begin
        log_text.push_back("CB");
        table_ref.delete();
        own_valid = '0;
        ref_clearing = 1'b1;
      end else if (log_entry.clear_end) begin
        log_text.push_back("CE");
        ref_clearing = 1'b0;
      end else
        case (log_entry.op)
          FLOW_LOOKUP: begin
            log_text.push_back($sformatf("L %0d %0d %s %0d", log_entry.port, log_entry.frame_no,
                                         log_entry.status.name(), log_entry.way));
            if (!rsp_valid[log_entry.port])
              fail("lookup logged without its response");
            replay_lookup(log_entry, rsp[log_entry.port]);
          end
          FLOW_WRITEBACK, FLOW_RELEASE: begin
            log_text.push_back($sformatf("%s %0d %0d", log_entry.op == FLOW_WRITEBACK ? "W" : "R",
                                         log_entry.port, log_entry.frame_no));
            replay_release(log_entry);
          end
          default: begin
            log_text.push_back($sformatf("B %0d %0d", log_entry.port, log_entry.frame_no));
            replay_block(log_entry, ref_clearing);
          end
        endcase
    end

  always @(posedge core_clk)
    for (int p = 0; p < 4; p++)
      if (core_rst_n && rsp_valid[p] && !(log_valid && log_entry.op == FLOW_LOOKUP
                                          && log_entry.port == 2'(p) && !log_entry.clear_begin
                                          && !log_entry.clear_end))
        fail($sformatf("response on port %0d without a logged lookup", p));

  // request drivers
  logic [3:0] taken = '0;
  logic       blk_taken = 1'b0;
  int         frame_no [4] = '{0, 0, 0, 0};

  always @(posedge core_clk) begin
    taken     <= req_valid & req_ready;
    blk_taken <= blk_valid && blk_ready;
  end

  task automatic present(input int p, input flow_req_t r);
    int wait_cycles = 0;
    @(negedge core_clk);
    pending[p] = r;
    req[p] = r;
    req_valid[p] = 1'b1;
    do begin
      @(negedge core_clk);
      wait_cycles++;
      if (wait_cycles > 4000) begin
        fail($sformatf("port %0d request never taken", p));
        break;
      end
    end while (!taken[p]);
    req_valid[p] = 1'b0;
  endtask

  task automatic lookup(input int p, input tuple_t t, output flow_rsp_t answer);
    flow_req_t r = '0;
    int seen = lookups_seen[p];
    int wait_cycles = 0;
    r.op = FLOW_LOOKUP;
    r.frame_no = 16'(frame_no[p]++);
    r.tuple = t;
    present(p, r);
    while (lookups_seen[p] == seen) begin
      @(negedge core_clk);
      if (++wait_cycles > 4000) begin
        fail($sformatf("port %0d lookup never answered", p));
        break;
      end
    end
    answer = last_rsp[p];
  endtask

  task automatic writeback(input int p, input logic [31:0] seq, input int fill, input logic blocked,
                           input logic restart = 1'b0);
    flow_req_t r = '0;
    r.op = FLOW_WRITEBACK;
    r.frame_no = pending[p].frame_no;
    r.tuple = pending[p].tuple;
    r.next_seq = seq;
    r.tail_len = 5'(fill);
    for (int j = 16 - fill; j < 16; j++) r.tail[8*j +: 8] = 8'(seq + 32'(j));
    r.blocked = blocked;
    r.restart = restart;
    present(p, r);
  endtask

  task automatic release_record(input int p);
    flow_req_t r = '0;
    r.op = FLOW_RELEASE;
    r.frame_no = pending[p].frame_no;
    r.tuple = pending[p].tuple;
    present(p, r);
  endtask

  // frames of a port that make no flow operation
  task automatic skip(input int p, input int frames);
    frame_no[p] += frames;
  endtask

  // a block of the last frame looked up on the port, unless a frame is given
  task automatic block(input int p, input tuple_t t, input int frame = -1);
    int wait_cycles = 0;
    @(negedge core_clk);
    pending_blk = '0;
    pending_blk.op = FLOW_BLOCK;
    pending_blk.frame_no = 16'(frame < 0 ? frame_no[p] - 1 : frame);
    pending_blk.tuple = t;
    pending_blk_port = 2'(p);
    blk = pending_blk;
    blk_port = 2'(p);
    blk_valid = 1'b1;
    do begin
      @(negedge core_clk);
      if (++wait_cycles > 4000) begin
        fail("block never taken");
        break;
      end
    end while (!blk_taken);
    blk_valid = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic drain();
    int wait_cycles = 0;
    idle(2);
    while (busy || req_valid != 0 || blk_valid) begin
      @(negedge core_clk);
      if (++wait_cycles > 600000) begin
        fail("engine never idle");
        break;
      end
    end
    idle(20);
  endtask

  task automatic expect_status(input flow_rsp_t answer, input flow_status_e status,
                               input string what);
    if (answer.status != status)
      fail($sformatf("%s: status %s, expected %s", what, answer.status.name(), status.name()));
  endtask

  // sram image against the reference, both ways of a bucket
  task automatic check_bucket(input tuple_t t);
    int b = int'(bucket_of(t));
    for (int w = 0; w < 2; w++) begin
      logic [287:0] image;
      for (int i = 0; i < 4; i++) image[72*i +: 72] = memory.peek(8 * b + 4 * w + i);
      if (image !== ref_record(b, w))
        fail($sformatf("bucket %0d way %0d in sram differs from the reference", b, w));
    end
  endtask

  // the record of a key as the sram holds it, zero when absent
  function automatic logic [287:0] stored(input int p, input tuple_t t);
    int b = int'(bucket_of(t));
    for (int w = 0; w < 2; w++) begin
      logic [287:0] image;
      for (int i = 0; i < 4; i++) image[72*i +: 72] = memory.peek(8 * b + 4 * w + i);
      if (same_key(image, key_of(2'(p), t))) return image;
    end
    return '0;
  endfunction

  task automatic expect_record(input int p, input tuple_t t, input logic [7:0] stamp,
                               input logic blocked, input string what);
    logic [287:0] r = stored(p, t);
    if (!r[R_VALID])
      fail($sformatf("%s: no record in sram", what));
    else if (r[R_STAMP +: 8] != stamp || r[R_BLOCKED] != blocked)
      fail($sformatf("%s: stamp %0d blocked %0d, expected %0d and %0d", what, r[R_STAMP +: 8],
                     r[R_BLOCKED], stamp, blocked));
    check_bucket(t);
  endtask

  task automatic check_all();
    foreach (table_ref[index]) begin
      logic [287:0] image;
      for (int i = 0; i < 4; i++) image[72*i +: 72] = memory.peek(4 * index + i);
      if (image !== table_ref[index])
        fail($sformatf("record %0d in sram differs from the reference", index));
    end
  endtask

  task automatic reset_engine(input int cycles);
    core_rst_n = 1'b0;
    idle(cycles);
    core_rst_n = 1'b1;
    own_valid = '0;
    epoch = '0;
    status_count = '{default: 0};
  endtask

  // cycle of the next read command, for timing a write-back against a read in flight
  task automatic wait_read_issue();
    int wait_cycles = 0;
    do begin
      @(posedge core_clk);
      if (++wait_cycles > 4000) begin
        fail("read never issued");
        break;
      end
    end while (!(sc_cmd_valid && sc_cmd_ready && !sc_cmd_write));
  endtask

  `include "tests.svh"

endmodule
