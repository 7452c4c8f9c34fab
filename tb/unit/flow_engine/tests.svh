  tuple_t flow_a, flow_b, flow_c, flow_d;
  tuple_t flow_p, flow_q, flow_x, flow_y;
  tuple_t flow_e, flow_f, flow_g, flow_h;
  tuple_t flow_k, flow_m, flow_n, flow_r, flow_s;

  function automatic int log_index(input string line);
    foreach (log_text[i]) if (log_text[i] == line) return i;
    return -1;
  endfunction

  function automatic int log_last(input string line);
    for (int i = log_text.size() - 1; i >= 0; i--) if (log_text[i] == line) return i;
    return -1;
  endfunction

  // lookups of ports 1 to 3 presented with a write-back of port 0 in the same cycle
  task automatic test_release_first();
    flow_rsp_t answer [4];
    test_name = "release ahead of lookups";
    lookup(0, flow_a, answer[0]);
    fork
      writeback(0, 32'h100, 4, 1'b0);
      lookup(1, flow_b, answer[1]);
      lookup(2, flow_c, answer[2]);
      lookup(3, flow_d, answer[3]);
    join
    drain();
    begin
      int wb = log_index($sformatf("W 0 %0d", pending[0].frame_no));
      for (int p = 1; p < 4; p++) begin
        int lk = log_index($sformatf("L %0d %0d %s %0d", p, pending[p].frame_no,
                                     last_status[p].name(), last_rsp[p].way));
        if (wb < 0 || lk < 0 || lk < wb)
          fail($sformatf("lookup of port %0d served ahead of the write-back of port 0", p));
      end
    end
    for (int p = 1; p < 4; p++)
      if (answer[p].status inside {FS_HIT, FS_NEW}) release_record(p);
    drain();
  endtask

  // back-to-back segments of one flow, the next lookup right after the write-back
  task automatic test_back_to_back();
    flow_rsp_t answer;
    test_name = "write-back then lookup of one port";
    for (int i = 0; i < 6; i++) begin
      lookup(2, flow_e, answer);
      if (i > 0 && answer.next_seq != 32'(5000 + i - 1))
        fail($sformatf("segment %0d saw next_seq %0d", i, answer.next_seq));
      writeback(2, 32'(5000 + i), 16, 1'b0);
    end
    drain();
    check_bucket(flow_e);
  endtask

  // four ports each with a write-back and then a lookup, all presented in one cycle
  int worst_latency = 0;

  task automatic test_full_load();
    tuple_t flows [4];
    flow_rsp_t answer [4];
    test_name = "full load";
    for (int p = 0; p < 4; p++) begin
      flows[p] = make_tuple(70 + p, 9000 + p);
      lookup(p, flows[p], answer[p]);
    end
    for (int round = 0; round < 4; round++) begin
      for (int p = 0; p < 4; p++)
        fork
          automatic int q = p;
          begin
            realtime start;
            writeback(q, 32'(round * 100 + q), 16, 1'b0);
            start = $realtime;
            lookup(q, flows[q], answer[q]);
            expect_status(answer[q], FS_HIT, "lookup under load");
            if (int'(($realtime - start) / 8.0) > worst_latency)
              worst_latency = int'(($realtime - start) / 8.0);
          end
        join_none
      wait fork;
    end
    for (int p = 0; p < 4; p++) release_record(p);
    drain();
    $display("worst lookup latency behind four write-backs and three lookups: %0d cycles",
             worst_latency);
    if (worst_latency > 75)
      fail($sformatf("lookup latency %0d cycles above the 75 derived", worst_latency));
  endtask

  // A block decides just after the write-back patch of its record, while the words of the
  // next probe take the same lanes. The block must write the record that the write-back
  // left, and at least one delay must log the block within four cycles of the write-back,
  // which is a decision in the first cycle allowed after the patch.
  task automatic test_patch_before_decision();
    flow_rsp_t answer, other;
    int closest = 1000;
    test_name = "write-back patch just before a block decision";
    if (bucket_of(flow_f) == bucket_of(flow_a) || bucket_of(flow_g) == bucket_of(flow_a))
      fail("flows f and g must not share the bucket of a");
    for (int delay = 0; delay < 24; delay++)
      for (int lead = 0; lead < 3; lead++) begin
        int written, blocked;
        lookup(0, flow_a, answer);
        lookup(3, flow_f, answer);
        fork
          block(0, flow_a);
          begin
            idle(1);
            lookup(2, flow_g, other);
          end
          begin
            wait_read_issue();
            idle(delay + (inject == "late_writeback" ? 40 : 0));
            fork
              release_record(3);
              begin
                idle(lead);
                writeback(0, 32'(12000 + 16 * delay + lead), 16, 1'b0);
              end
            join
          end
        join
        release_record(2);
        drain();
        check_bucket(flow_a);
        written = log_last($sformatf("W 0 %0d", pending[0].frame_no));
        blocked = log_last($sformatf("B 0 %0d", pending_blk.frame_no));
        if (written >= 0 && blocked > written && log_cycle[blocked] - log_cycle[written] < closest)
          closest = log_cycle[blocked] - log_cycle[written];
      end
    $display("closest block after its write-back: %0d cycles between log entries", closest);
    if (closest > 4)
      fail($sformatf("no block decided right after the patch, closest %0d cycles", closest));
  endtask

  // buckets of the named flows, which the filler installs leave alone
  function automatic logic named_bucket(input tuple_t t);
    tuple_t named [9] = '{flow_a, flow_e, flow_f, flow_g, flow_h, flow_p, flow_k, flow_r, flow_s};
    foreach (named[i])
      if (bucket_of(t) == bucket_of(named[i])) return 1'b1;
    return 1'b0;
  endfunction

  // Each record is read back from the sram and checked against the stamp rules as well as
  // against the reference.
  task automatic test_stamp_rules();
    flow_rsp_t answer;
    logic [7:0] stamp;
    int distances [4] = '{0, 128, 129, 255};

    // install just short of the frame number wrap
    test_name = "stamp of an install";
    skip(2, 65500 - frame_no[2]);
    lookup(2, flow_r, answer);
    expect_status(answer, FS_NEW, "first lookup");
    stamp = pending[2].frame_no[7:0];
    writeback(2, 32'd30000, 4, 1'b0);
    drain();
    expect_record(2, flow_r, stamp, 1'b0, "install");

    // hits on either side of the window, written by the hit alone and then by a write-back
    for (int i = 0; i < 4; i++) begin
      int distance = 128 + i % 2;
      string after = "release";
      if (i >= 2) after = "write-back";
      test_name = $sformatf("hit %0d frames after the stamp, then a %s", distance, after);
      skip(2, int'(8'(stamp + 8'(distance) - 8'(frame_no[2]))));
      lookup(2, flow_r, answer);
      expect_status(answer, FS_HIT, "lookup");
      if (i < 2)
        release_record(2);
      else
        writeback(2, 32'(30100 + i), 4, 1'b0);
      drain();
      if (distance > 128)
        stamp = pending[2].frame_no[7:0] - 8'd128;
      expect_record(2, flow_r, stamp, 1'b0, "after the hit");
    end
    if (frame_no[2] <= 65536)
      fail("frame numbers never passed 65,535");

    test_name = "stamp of a SYN write-back";
    skip(2, 60);
    lookup(2, flow_r, answer);
    writeback(2, 32'd30200, 0, 1'b0, 1'b1);
    drain();
    expect_record(2, flow_r, pending[2].frame_no[7:0], 1'b0, "SYN write-back");

    // a SYN write-back of a frame numbered 0xf0 modulo 256 reopens the record before each block
    foreach (distances[i]) begin
      test_name = $sformatf("block %0d frames after the stamp", distances[i]);
      skip(2, int'(8'(8'hF0 - 8'(frame_no[2]))));
      lookup(2, flow_r, answer);
      writeback(2, 32'd30300, 0, 1'b0, 1'b1);
      drain();
      block(2, flow_r, int'(pending[2].frame_no) + distances[i]);
      drain();
      expect_record(2, flow_r, 8'hF0, distances[i] <= 128, "after the block");
    end
  endtask

  // The reinstall is the 256th install after the first, so an 8-bit count of installs would
  // give both records one value.
  task automatic test_block_after_reinstall();
    flow_rsp_t answer;
    logic [287:0] record;
    int old;
    int first_install;
    int filler = 0;

    test_name = "block of an evicted flow after its 256th install";
    lookup(0, flow_k, answer);
    expect_status(answer, FS_NEW, "first install");
    first_install = status_count[FS_NEW];
    old = int'(pending[0].frame_no);
    writeback(0, 32'd40000, 8, 1'b0);

    // two more keys of the bucket evict it
    lookup(2, flow_m, answer);
    expect_status(answer, FS_NEW, "second key of the bucket");
    release_record(2);
    lookup(3, flow_n, answer);
    expect_status(answer, FS_NEW, "third key of the bucket");
    release_record(3);
    drain();
    record = stored(0, flow_k);
    if (record[R_VALID]) fail("first record not evicted");

    // installs of other buckets on port 1
    while (status_count[FS_NEW] < first_install + 255) begin
      tuple_t t = make_tuple(2000 + filler, 41000);
      if (++filler > 1000) begin
        fail("filler installs never reached the 255th");
        break;
      end
      if (!named_bucket(t)) begin
        lookup(1, t, answer);
        expect_status(answer, FS_NEW, "filler install");
        release_record(1);
      end
    end

    lookup(0, flow_k, answer);
    expect_status(answer, FS_NEW, "reinstall");
    if (status_count[FS_NEW] != first_install + 256)
      fail($sformatf("reinstall is install %0d after the first",
                     status_count[FS_NEW] - first_install));
    if (int'(pending[0].frame_no) != old + 1)
      fail("port 0 looked up other frames between the installs");
    writeback(0, 32'd40100, 8, 1'b0);
    drain();
    block(0, flow_k, old);
    drain();
    expect_record(0, flow_k, pending[0].frame_no[7:0], 1'b0, "late block of the evicted record");

    block(0, flow_k);
    drain();
    expect_record(0, flow_k, pending[0].frame_no[7:0], 1'b1, "block of the reinstall's frame");
  endtask

  // A SYN write-back stamps its record with its own frame, so a block of an earlier frame
  // finds the stamp ahead of its frame once the SYN is written. It must leave the record open
  // whether it is decided after one or more SYN write-backs, while a SYN owns the record, or
  // while its read is in flight across the SYN write-back.
  task automatic expect_open(input string what);
    flow_rsp_t answer;
    lookup(1, flow_h, answer);
    if (answer.blocked) fail($sformatf("%s: restarted connection blocked", what));
    release_record(1);
    drain();
    check_bucket(flow_h);
  endtask

  task automatic test_syn_restarts();
    flow_rsp_t answer;
    int old;

    test_name = "block after a SYN write-back";
    for (int syns = 1; syns <= 3; syns++) begin
      lookup(1, flow_h, answer);
      old = int'(pending[1].frame_no);
      writeback(1, 32'd20000, 16, 1'b0);
      for (int i = 0; i < syns; i++) begin
        lookup(1, flow_h, answer);
        writeback(1, 32'(21000 + 100 * i), 0, 1'b0, 1'b1);
      end
      drain();
      expect_record(1, flow_h, pending[1].frame_no[7:0], 1'b0, "last SYN write-back");
      block(1, flow_h, old);
      drain();
      expect_open($sformatf("block after SYN write-backs (%0d)", syns));
    end

    test_name = "block merged into a SYN owner's write-back";
    lookup(1, flow_h, answer);
    old = int'(pending[1].frame_no);
    writeback(1, 32'd22000, 16, 1'b0);
    lookup(1, flow_h, answer);
    block(1, flow_h, old);
    idle(60);
    if (log_index($sformatf("B 1 %0d", pending_blk.frame_no)) < 0)
      fail("block not served while the SYN owns the record");
    writeback(1, 32'd22100, 0, 1'b0, 1'b1);
    drain();
    expect_open("block taken while the SYN owned the record");

    test_name = "block of a SYN after its write-back";
    lookup(1, flow_h, answer);
    writeback(1, 32'd22200, 0, 1'b0, 1'b1);
    block(1, flow_h);
    drain();
    expect_record(1, flow_h, pending[1].frame_no[7:0], 1'b1, "block of the SYN's own frame");
    lookup(1, flow_h, answer);
    writeback(1, 32'd22300, 0, 1'b0, 1'b1);
    drain();
    expect_open("SYN after a blocked SYN");

    test_name = "block before the SYN";
    lookup(1, flow_h, answer);
    old = int'(pending[1].frame_no);
    writeback(1, 32'd23000, 16, 1'b0);
    block(1, flow_h, old);
    drain();
    lookup(1, flow_h, answer);
    if (!answer.blocked) fail("block of the current connection did not reach the record");
    writeback(1, 32'd23100, 0, 1'b0, 1'b1);
    block(1, flow_h, old);
    drain();
    expect_open("second block of the old connection after the SYN");

    test_name = "SYN write-back during a block read";
    for (int delay = 0; delay < 16; delay++) begin
      lookup(1, flow_h, answer);
      old = int'(pending[1].frame_no);
      writeback(1, 32'(24000 + delay), 16, 1'b0);
      lookup(1, flow_h, answer);
      fork
        block(1, flow_h, old);
        begin
          wait_read_issue();
          idle(delay);
          writeback(1, 32'(24100 + delay), 16, 1'b0, 1'b1);
        end
      join
      drain();
      expect_open($sformatf("SYN write-back %0d cycles after the block read", delay));
    end
  endtask

  initial begin
    flow_rsp_t answer, other;
    int cleared_frame;

    flow_a = '{src_ip: 32'h0A000001, dst_ip: 32'h0A000002, src_port: 16'd12345, dst_port: 16'd80,
               proto: 8'd6};
    flow_b = colliding(flow_a, 2, 0);
    flow_c = colliding(flow_a, 3, 0);
    flow_d = colliding(flow_a, 4, 0);
    flow_p = make_tuple(50, 7000);
    flow_q = colliding(flow_p, 51, 0);
    flow_x = colliding(flow_p, 52, 0);
    flow_y = colliding(flow_p, 53, 0);
    flow_e = make_tuple(60, 8000);
    flow_f = make_tuple(80, 9100);
    flow_g = make_tuple(81, 9200);
    flow_h = make_tuple(90, 9300);
    flow_k = make_tuple(96, 9600);
    flow_m = colliding(flow_k, 97, 0);
    flow_n = colliding(flow_k, 98, 0);
    flow_r = make_tuple(95, 9500);
    flow_s = make_tuple(99, 9900);

    idle(5);
    core_rst_n = 1'b1;
    idle(5);

    test_name = "hash";
    if (bucket_of(flow_a) != 16'hEA16)
      fail($sformatf("bucket of the zlib vector is %h, expected ea16", bucket_of(flow_a)));

    // install, write-back and hit, the record lands at the zlib bucket
    test_name = "install and hit";
    lookup(0, flow_a, answer);
    expect_status(answer, FS_NEW, "first lookup");
    writeback(0, 32'd1000, 10, 1'b0);
    drain();
    check_bucket(flow_a);
    lookup(0, flow_a, answer);
    expect_status(answer, FS_HIT, "second lookup");
    if (answer.next_seq != 32'd1000 || answer.tail_len != 5'd10)
      fail("hit returned other record data");
    release_record(0);
    drain();

    // the third flow evicts the older way
    test_name = "evict";
    lookup(0, flow_b, answer);
    expect_status(answer, FS_NEW, "second flow");
    writeback(0, 32'd2000, 3, 1'b0);
    lookup(0, flow_c, answer);
    expect_status(answer, FS_NEW, "third flow");
    if (answer.way != 1'b0) fail("third flow did not evict the older way");
    writeback(0, 32'd3000, 16, 1'b0);
    drain();
    check_bucket(flow_a);
    if (counters[4] != 32'd1) fail($sformatf("evictions %0d, expected 1", counters[4]));

    // both ways owned by other ports, the receive port is part of the key
    test_name = "refused";
    lookup(0, flow_c, answer);
    expect_status(answer, FS_HIT, "port 0 owns c");
    lookup(1, flow_b, answer);
    expect_status(answer, FS_NEW, "port 1 installs its own record of b");
    lookup(2, flow_a, answer);
    expect_status(answer, FS_REFUSED, "port 2 finds both ways owned");
    release_record(0);
    release_record(1);
    drain();

    // a client that breaks the hold rule finds its own record owned
    test_name = "busy";
    lookup(3, flow_d, answer);
    lookup(3, flow_d, other);
    expect_status(other, FS_BUSY, "second lookup before the write-back");
    release_record(3);
    drain();

    // the outcome of a cross-port lookup depends on when the write-back is served
    test_name = "cross-port order";
    lookup(0, flow_p, answer);
    writeback(0, 32'd10, 0, 1'b0);
    lookup(2, flow_q, answer);
    expect_status(answer, FS_NEW, "port 2 owns q");
    lookup(0, flow_x, answer);
    expect_status(answer, FS_NEW, "port 0 evicts p for x");
    lookup(1, flow_y, answer);
    expect_status(answer, FS_REFUSED, "y before the write-back of x");
    writeback(0, 32'd20, 0, 1'b0);
    lookup(1, flow_y, answer);
    expect_status(answer, FS_NEW, "y after the write-back of x");
    release_record(1);
    release_record(2);
    drain();
    check_bucket(flow_p);

    test_release_first();
    test_back_to_back();
    test_full_load();

    // block of a free record, of an owned record, and of a missing key
    test_name = "block";
    lookup(0, flow_c, answer);
    writeback(0, 32'd3000, 16, 1'b0);
    drain();
    block(0, flow_c);
    drain();
    lookup(0, flow_c, answer);
    expect_status(answer, FS_HIT, "lookup after the block");
    if (!answer.blocked) fail("blocked bit not set by a block");
    block(0, flow_c);
    idle(60);
    if (log_index($sformatf("B 0 %0d", pending_blk.frame_no)) < 0)
      fail("block not served while the record is owned");
    writeback(0, 32'd3100, 16, 1'b0);
    drain();
    lookup(0, flow_c, answer);
    if (!answer.blocked) fail("block of an owned record lost to its write-back");
    writeback(0, 32'd3200, 16, 1'b0);
    block(3, flow_c);
    drain();
    check_bucket(flow_c);

    // a write-back lands while a block of the same record reads its bucket
    test_name = "write-back during a block read";
    for (int delay = 0; delay < 16; delay++) begin
      lookup(0, flow_a, answer);
      fork
        block(0, flow_a);
        begin
          wait_read_issue();
          idle(delay);
          writeback(0, 32'(7000 + delay), 16, 1'b0);
        end
      join
      drain();
      check_bucket(flow_a);
    end

    // a write-back lands while another port's lookup of the bucket collects its words
    test_name = "write-back during a lookup read";
    for (int delay = 0; delay < 16; delay++) begin
      lookup(1, flow_b, answer);
      fork
        lookup(0, flow_c, other);
        begin
          wait_read_issue();
          idle(delay);
          writeback(1, 32'(8000 + delay), 12, 1'b0);
        end
      join
      release_record(0);
      drain();
      check_bucket(flow_a);
    end

    test_patch_before_decision();
    test_stamp_rules();
    test_block_after_reinstall();
    test_syn_restarts();

    // a block and a lookup of one record in flight together
    test_name = "block and lookup of one record";
    lookup(1, flow_d, answer);
    writeback(1, 32'd6000, 16, 1'b0);
    drain();
    fork
      block(1, flow_d);
      begin
        idle(1);
        lookup(1, flow_d, answer);
      end
    join
    if (!answer.blocked) fail("lookup behind a block of its record missed the block");
    release_record(1);
    drain();
    check_bucket(flow_d);

    // a release served in the cycle that another port's probe is compared
    test_name = "release against a compare";
    for (int delay = 0; delay < 40; delay++) begin
      lookup(1, flow_y, answer);
      lookup(0, flow_x, answer);
      writeback(0, 32'd11, 0, 1'b0);
      idle(20);
      fork
        lookup(0, flow_p, other);
        begin
          wait_read_issue();
          idle(delay);
          release_record(1);
        end
      join
      if (other.status inside {FS_HIT, FS_NEW}) release_record(0);
      drain();
      check_bucket(flow_x);
    end

    // two lookups of one bucket at once, the second waits for the first install
    test_name = "two lookups of one bucket";
    fork
      lookup(0, flow_d, answer);
      lookup(1, flow_d, other);
    join
    if (!(answer.status inside {FS_HIT, FS_NEW}) || !(other.status inside {FS_HIT, FS_NEW})
        || answer.way == other.way)
      fail("two lookups of one bucket did not take both ways");
    release_record(0);
    release_record(1);
    drain();
    check_bucket(flow_d);

    // reset at each word of a write-back burst, then a lookup in the first cycle after it
    test_name = "reset in write-back";
    for (int delay = 0; delay < 6; delay++) begin
      lookup(2, flow_e, answer);
      idle(40);
      fork
        writeback(2, 32'(9990 + delay), 16, 1'b0);
        begin
          do @(negedge core_clk); while (!(sc_cmd_valid && sc_cmd_ready && sc_cmd_write));
          @(negedge core_clk);
          idle(delay);
          core_rst_n = 1'b0;
        end
      join
      idle(3);
      core_rst_n = 1'b1;
      own_valid = '0;
      epoch = '0;
      status_count = '{default: 0};
      lookup(2, flow_e, answer);
      expect_status(answer, FS_HIT, "lookup after the reset");
      if (answer.next_seq != 32'(9990 + delay)) fail("write-back cut by the reset");
      writeback(2, 32'd9999, 16, 1'b0);
      drain();
      check_bucket(flow_e);
    end

    // reset while a read returns its words, then a lookup at once
    test_name = "reset in lookup";
    for (int delay = 0; delay < 10; delay++) begin
      flow_req_t r = '0;
      r.op = FLOW_LOOKUP;
      r.tuple = flow_e;
      r.frame_no = 16'(frame_no[2]++);
      pending[2] = r;
      @(negedge core_clk);
      req[2] = r;
      req_valid[2] = 1'b1;
      wait_read_issue();
      @(negedge core_clk);
      req_valid[2] = 1'b0;
      idle(delay);
      reset_engine(2);
      lookup(2, flow_e, answer);
      expect_status(answer, FS_HIT, "lookup after a reset in a read");
      if (answer.next_seq != 32'd9999) fail("read after the reset returned stale words");
      release_record(2);
      drain();
    end

    // a record written before the clear, whose late block comes after its reinstall
    test_name = "record before a clear";
    lookup(2, flow_s, answer);
    writeback(2, 32'd50000, 8, 1'b0);
    drain();
    cleared_frame = int'(pending[2].frame_no);

    // clear with lookups, a write-back of an earlier owner and a block meanwhile
    test_name = "clear";
    lookup(3, flow_d, answer);
    lookup(1, flow_b, other);
    @(negedge core_clk);
    clear_start = 1'b1;
    @(negedge core_clk);
    clear_start = 1'b0;
    idle(10);
    if (!clear_busy) fail("clear_busy not asserted");
    lookup(0, flow_a, answer);
    expect_status(answer, FS_CLEARING, "lookup during the clear");
    writeback(1, 32'd4242, 16, 1'b0);
    block(0, flow_c);
    while (clear_busy) idle(1000);
    drain();
    writeback(3, 32'd4343, 16, 1'b0);
    drain();
    if (log_index("CB") < 0 || log_index("CE") < log_index("CB"))
      fail("clear not logged as CB then CE");
    check_bucket(flow_a);
    check_bucket(flow_p);
    check_bucket(flow_d);
    check_bucket(flow_e);
    for (int i = 0; i < 8192; i++)
      if (memory.peek(i * 61) != '0) begin
        fail($sformatf("word %0d not cleared", i * 61));
        break;
      end
    lookup(0, flow_a, answer);
    expect_status(answer, FS_NEW, "lookup after the clear");
    release_record(0);
    drain();

    test_name = "block of a cleared flow after its reinstall";
    lookup(2, flow_s, answer);
    expect_status(answer, FS_NEW, "reinstall after the clear");
    writeback(2, 32'd50100, 8, 1'b0);
    drain();
    block(2, flow_s, cleared_frame);
    drain();
    expect_record(2, flow_s, pending[2].frame_no[7:0], 1'b0, "late block of the cleared record");

    // counters against the replayed log
    test_name = "counters";
    begin
      int expected [12];
      expected = '{status_count[FS_HIT] + status_count[FS_NEW] + status_count[FS_BUSY]
                   + status_count[FS_REFUSED] + status_count[FS_CLEARING],
                   status_count[FS_HIT], status_count[FS_NEW] + status_count[FS_REFUSED],
                   status_count[FS_NEW], -1, status_count[FS_REFUSED], status_count[FS_BUSY],
                   -1, -1, log_index("CB") >= 0 ? 1 : 0, status_count[FS_CLEARING], -1};
      for (int i = 0; i < 12; i++)
        if (expected[i] >= 0 && counters[i] != 32'(expected[i]))
          fail($sformatf("counter %0d is %0d, expected %0d", i, counters[i], expected[i]));
    end

    test_name = "final";
    check_all();
    errors += memory.errors;
    $display("log lines %0d, sram reads %0d writes %0d, %0d ns", log_lines, memory.reads,
             memory.writes, $time);
    if (errors != 0) $fatal(1, "%0d errors", errors);
    $display("PASS");
    $finish;
  end
