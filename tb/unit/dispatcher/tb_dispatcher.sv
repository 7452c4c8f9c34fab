module tb_dispatcher;
  import ips_pkg::*;

  parameter int CLUSTERS    = 8;
  parameter int STORE_WORDS = 24576;

  localparam int FPIDS   = 24;
  localparam int FRAMES  = 160;
  localparam int MAP_TOP = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5.6 clk = ~clk;

  // dut ports
  logic [3:0]                  fdesc_valid;
  frame_desc_t [3:0]           fdesc;
  logic [3:0]                  fdesc_ready;
  logic [3:0]                  hit_valid;
  hit_t [3:0]                  hit;
  logic [3:0]                  hit_ready;
  logic                        tbl_we;
  logic [14:0]                 tbl_addr;
  logic [35:0]                 tbl_data;
  logic [CLUSTERS-1:0][7:0]    thread_free;
  logic [CLUSTERS-1:0]         start_valid;
  logic [CLUSTERS-1:0][2:0]    start_thread;
  verify_ctx_t [CLUSTERS-1:0]  start_ctx;
  logic [CLUSTERS-1:0]         copy_valid;
  logic [CLUSTERS-1:0][2:0]    copy_thread;
  logic [CLUSTERS-1:0][5:0]    copy_index;
  logic [CLUSTERS-1:0][35:0]   copy_word;
  logic [CLUSTERS-1:0]         copy_last;
  logic                        cancel_valid;
  cancel_t                     cancel;
  logic [CLUSTERS-1:0]         res_valid;
  verify_result_t [CLUSTERS-1:0] res;
  logic [CLUSTERS-1:0]         res_ready;
  logic                        guard_valid;
  cancel_t                     guard;
  logic                        guard_ready;
  logic                        verdict_valid;
  verdict_t                    verdict;
  logic                        verdict_ready;
  logic                        alert_valid;
  alert_t                      alert;
  logic                        alert_ready;
  logic                        busy;
  logic                        progress;
  logic [8:0][31:0]            counters;

  dispatcher #(.CLUSTERS(CLUSTERS), .STORE_WORDS(STORE_WORDS)) dut (
    .verify_clk(clk), .verify_rst_n(rst_n), .*);

  // checks
  string fault;
  int    errors;
  int    cycle;

  function automatic void fail(string check, string text);
    $display("FAIL %s: %s (cycle %0d)", check, text, cycle);
    errors++;
  endfunction

  always @(posedge clk) cycle <= cycle + 1;

  // rules and store image
  logic [35:0] image [STORE_WORDS];
  int          rule_addr [int];
  int          rule_words [int];
  int          rule_outcome [int];
  bit          rule_drop [int];
  int          rule_run [int];
  int          chain [FPIDS][4];
  int          chain_len [FPIDS];

  function automatic int sid_of(int fpid, int k);
    return 1000 + 10 * fpid + k;
  endfunction

  task automatic build_store();
    int next_map = FPIDS;
    int next_prog = MAP_TOP;
    for (int a = 0; a < STORE_WORDS; a++) image[a] = '0;
    for (int f = 0; f < FPIDS; f++) begin
      int rules = 1 + (f % 4);
      int prev_map = f;
      for (int k = 0; k < rules; k++) begin
        int sid = sid_of(f, k);
        int words = 1 + ($urandom % 30);
        int map_at;
        if (f == 5 && k == 0) words = 64;
        if (f == 2 && k == 1) words = 40;
        rule_addr[sid]    = next_prog;
        rule_words[sid]   = words;
        rule_drop[sid]    = ($urandom % 3) == 0;
        rule_outcome[sid] = ($urandom % 4 == 0) ? 1 : (($urandom % 16 == 0) ? 2 : 0);
        rule_run[sid]     = (f == 7) ? 3000 : 4 + ($urandom % 40);
        if (sid == sid_of(9, 0) || sid == sid_of(4, 0)) rule_outcome[sid] = 1;
        if (f == 9) rule_drop[sid] = 0;
        image[next_prog]  = {OP_RULE, rule_drop[sid], 2'(rule_outcome[sid]), 5'd0, 24'(sid)};
        for (int w = 1; w < words; w++) image[next_prog + w] = {4'd0, $urandom};
        map_at = f;
        if (k != 0) begin
          map_at = next_map;
          next_map++;
        end
        image[map_at] = {15'(next_prog), 6'(words - 1), 15'd0};
        if (k != 0) image[prev_map][14:0] = 15'(map_at);
        prev_map = map_at;
        chain[f][k] = sid;
        chain_len[f] = k + 1;
        next_prog += words;
      end
    end
    for (int a = 0; a < next_prog; a++) begin
      @(posedge clk);
      tbl_we   <= 1'b1;
      tbl_addr <= 15'(a);
      tbl_data <= image[a];
    end
    @(posedge clk);
    tbl_we <= 1'b0;
    if (fault == "copy") image[rule_addr[sid_of(3, 1)] + 1] ^= 36'h1;
  endtask

  // frames
  typedef struct {
    int  port;
    int  frame_no;
    int  fpids[$];
    int  ends[$];
    bit  overflow;
    bit  cancelled;
    int  hits_sent;
    int  in_flight;
    int  results;
    bit  drop;
    bit  alerted;
    bit  incomplete;
    bit  done;
  } frame_t;

  frame_t frames [int];
  frame_t blank;
  int     dispatched [int][int];
  int     alerts_expected [$];
  int     verdicts_seen;
  int     max_parallel;
  int     starts_after_cancel;

  function automatic int key_of(int port, int frame_no);
    return port * 65536 + frame_no;
  endfunction

  function automatic int chain_hit_end(int key, int sid);
    for (int i = 0; i < frames[key].fpids.size(); i++) begin
      int fp = frames[key].fpids[i];
      for (int k = 0; k < chain_len[fp]; k++)
        if (chain[fp][k] == sid) return frames[key].ends[i];
    end
    return -1;
  endfunction

  task automatic send_port(int port);
    for (int n = 0; n < FRAMES / 4; n++) begin
      int key = key_of(port, n + 100 * port);
      frame_t f;
      int hits;
      int slow_hits;
      f = blank;
      f.port = port;
      f.frame_no = n + 100 * port;
      hits = $urandom % 6;
      if (n % 9 == 4) hits = 0;
      for (int i = 0; i < hits; i++) begin
        int fp = $urandom % FPIDS;
        bit seen = 0;
        if (fp == 7 && !(n % 10 == 3 && port == 1)) fp = 8;
        foreach (f.fpids[j]) if (f.fpids[j] == fp) seen = 1;
        if (!seen) begin
          f.fpids.push_back(fp);
          f.ends.push_back($urandom % 1500);
        end
      end
      if (n % 10 == 3 && port == 1) begin
        f.fpids.push_back(7);
        f.ends.push_back(99);
      end
      if (fault == "once" && port == 2 && n == 5) begin
        f.fpids.push_back(f.fpids.size() > 0 ? f.fpids[0] : 1);
        f.ends.push_back(5);
      end
      f.overflow = (n % 13 == 6);
      frames[key] = f;

      repeat ($urandom % 20) @(posedge clk);
      @(negedge clk);
      fdesc[port] = '0;
      fdesc[port].port         = 2'(port);
      fdesc[port].frame_no     = 16'(f.frame_no);
      fdesc[port].pfx_line     = 11'(n * 7 + ((fault == "context" && port == 0) ? 1 : 0));
      fdesc[port].pfx_len      = 5'(n % 17);
      fdesc[port].payload_len  = 11'(n * 11);
      fdesc[port].tuple        = {32'(key), 72'(n)};
      fdesc[port].tcp          = 1'(n);
      fdesc[port].hit_count    = 6'(f.fpids.size() + ((fault == "stuck" && port == 3 && n == FRAMES / 4 - 1) ? 1 : 0));
      fdesc[port].hit_overflow = f.overflow;
      fdesc_valid[port] = 1'b1;
      #1;
      while (!fdesc_ready[port]) begin
        @(negedge clk);
        #1;
      end
      @(negedge clk);
      fdesc_valid[port] = 1'b0;

      slow_hits = (n % 8 == 2) ? 400 : 0;
      foreach (f.fpids[i]) begin
        repeat (($urandom % 4) + slow_hits) @(posedge clk);
        @(negedge clk);
        hit_valid[port] = 1'b1;
        hit[port]       = '{fpid: 12'(f.fpids[i]), hit_end: 11'(f.ends[i])};
        #1;
        while (!hit_ready[port]) begin
          @(negedge clk);
          #1;
        end
        @(negedge clk);
        hit_valid[port] = 1'b0;
        frames[key].hits_sent++;
      end
    end
  endtask

  // guard cancels for every frame that holds the slow rule
  int cancels_sent;
  int cancels_absent;

  task automatic send_guard(int port, int frame_no);
    @(negedge clk);
    guard_valid = 1'b1;
    guard       = '{port: 2'(port), frame_no: 16'(frame_no)};
    #1;
    while (!guard_ready) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    guard_valid = 1'b0;
  endtask

  task automatic send_guards();
    forever begin
      int pick = -1;
      @(posedge clk);
      foreach (frames[key])
        if (pick < 0 && !frames[key].cancelled && !frames[key].done &&
            frames[key].hits_sent == frames[key].fpids.size())
          foreach (frames[key].fpids[i])
            if (frames[key].fpids[i] == 7) pick = key;
      if (pick >= 0) begin
        frames[pick].cancelled = 1;
        repeat (200) @(posedge clk);
        if (fault != "cancel") begin
          send_guard(pick / 65536, pick % 65536);
          cancels_sent++;
        end
      end
    end
  endtask

  task automatic send_absent_cancels();
    repeat (3000) @(posedge clk);
    for (int i = 0; i < 3; i++) begin
      send_guard(i, 16'hbeef);
      cancels_absent++;
      repeat (50) @(posedge clk);
    end
  endtask

  // cluster stand-ins
  typedef struct {
    bit          active;
    bit          loaded;
    bit          cancelled;
    verify_ctx_t ctx;
    int          sid;
    int          next_index;
    int          finish;
  } thread_t;

  thread_t        threads [CLUSTERS][8];
  // fixed buffers, because arrays of queues were found to alias in this simulator
  verify_result_t results [CLUSTERS][8];
  int             result_count [CLUSTERS];
  int             starts_total;
  int             cancels_seen [int];

  // stand-in outputs change only after the edge
  task automatic drive_clusters();
    for (int c = 0; c < CLUSTERS; c++) begin
      logic [7:0] free;
      for (int t = 0; t < 8; t++) free[t] = !threads[c][t].active;
      if (fault == "parallel" && c != 0) free = '0;
      if (fault == "free" && c == 0) free = '1;
      thread_free[c] <= free;
      res_valid[c]   <= result_count[c] != 0;
      res[c]         <= result_count[c] != 0 ? results[c][0] : '0;
    end
  endtask

  always @(posedge clk) if (rst_n) begin
    automatic int parallel = 0;
    for (int c = 0; c < CLUSTERS; c++) begin
      if (res_valid[c] && res_ready[c]) begin
        automatic int key = key_of(res[c].port, res[c].frame_no);
        if (fault == "early" && res[c].sid == 24'(sid_of(2, 1)) && !frames[key].done) begin
          results[c][result_count[c]] = res[c];
          result_count[c]++;
        end
        for (int i = 0; i < 7; i++) results[c][i] = results[c][i+1];
        result_count[c]--;
        frames[key].in_flight--;
        frames[key].results++;
        if (res[c].outcome == OUT_MATCH) begin
          automatic int sid = int'(res[c].sid);
          frames[key].alerted = 1;
          if (rule_drop[sid]) frames[key].drop = 1;
          alerts_expected.push_back(key);
          alerts_expected.push_back(sid);
          alerts_expected.push_back(int'(rule_drop[sid]));
          alerts_expected.push_back(int'(frames[key].overflow));
        end
        if (res[c].outcome == OUT_INCOMPLETE) frames[key].incomplete = 1;
      end

      if (cancel_valid) begin
        cancels_seen[key_of(cancel.port, cancel.frame_no)] = cycle;
        for (int t = 0; t < 8; t++)
          if (threads[c][t].active && threads[c][t].ctx.port == cancel.port &&
              threads[c][t].ctx.frame_no == cancel.frame_no) threads[c][t].cancelled = 1;
      end

      if (start_valid[c]) begin
        automatic int th = start_thread[c];
        automatic int key = key_of(start_ctx[c].port, start_ctx[c].frame_no);
        if (threads[c][th].active) fail("thread_free", $sformatf("start on busy thread %0d.%0d", c, th));
        if (cancels_seen.exists(key)) starts_after_cancel++;
        threads[c][th] = '{active: 1, loaded: 0, cancelled: 0, ctx: start_ctx[c], sid: -1,
                          next_index: 0, finish: 0};
        frames[key].in_flight++;
        starts_total++;
      end

      if (copy_valid[c]) begin
        automatic int th = copy_thread[c];
        parallel++;
        if (!threads[c][th].active || threads[c][th].loaded)
          fail("copy", $sformatf("word for idle thread %0d.%0d", c, th));
        else if (copy_index[c] != 6'(threads[c][th].next_index))
          fail("copy", $sformatf("index %0d, expected %0d", copy_index[c], threads[c][th].next_index));
        else begin
          automatic int key = key_of(threads[c][th].ctx.port, threads[c][th].ctx.frame_no);
          if (copy_index[c] == 0) begin
            automatic int sid = int'(copy_word[c][23:0]);
            automatic int expected_end = chain_hit_end(key, sid);
            threads[c][th].sid = sid;
            if (!rule_addr.exists(sid)) fail("copy", $sformatf("unknown rule %0d", sid));
            else begin
              dispatched[key][sid] = dispatched[key].exists(sid) ? dispatched[key][sid] + 1 : 1;
              if (expected_end < 0) fail("once", $sformatf("rule %0d not in the hits of %0h", sid, key));
              if (int'(threads[c][th].ctx.hit_end) != expected_end)
                fail("context", $sformatf("hit_end %0d, expected %0d for rule %0d of %0h", threads[c][th].ctx.hit_end,
                                          expected_end, sid, key));
              if (int'(threads[c][th].ctx.pfx_line) != (frames[key].frame_no - 100 * frames[key].port) * 7 % 2048 ||
                  threads[c][th].ctx.tuple[103:72] != 32'(key))
                fail("context", $sformatf("context of %0h", key));
            end
          end
          if (threads[c][th].sid >= 0 && rule_addr.exists(threads[c][th].sid)) begin
            automatic int sid = threads[c][th].sid;
            if (copy_word[c] != image[rule_addr[sid] + int'(copy_index[c])])
              fail("copy", $sformatf("rule %0d word %0d is %h, expected %h", sid, copy_index[c],
                                     copy_word[c], image[rule_addr[sid] + int'(copy_index[c])]));
            if (copy_last[c] != (int'(copy_index[c]) == rule_words[sid] - 1))
              fail("copy", $sformatf("last flag of rule %0d word %0d", sid, copy_index[c]));
          end
          threads[c][th].next_index++;
          if (copy_last[c]) begin
            threads[c][th].loaded = 1;
            threads[c][th].finish = cycle + (threads[c][th].sid >= 0 ? rule_run[threads[c][th].sid] : 1);
          end
        end
      end

      for (int t = 0; t < 8; t++)
        if (threads[c][t].active && threads[c][t].loaded &&
            (cycle >= threads[c][t].finish || threads[c][t].cancelled)) begin
          automatic verify_result_t r;
          automatic int rule = threads[c][t].sid;
          r.thread   = 3'(t);
          r.port     = threads[c][t].ctx.port;
          r.frame_no = threads[c][t].ctx.frame_no;
          r.sid      = 24'(rule);
          r.drop     = rule_drop[rule];
          if (threads[c][t].cancelled) r.outcome = OUT_CANCELLED;
          else r.outcome = outcome_e'(rule_outcome[rule]);
          if (fault == "verdict" && rule == sid_of(9, 0)) r.drop = ~r.drop;
          if (fault == "free" && c == 0) r.thread = 3'd0;
          results[c][result_count[c]] = r;
          result_count[c]++;
          threads[c][t].active = 0;
        end
    end
    if (parallel > max_parallel) max_parallel = parallel;
    drive_clusters();
  end

  // alerts and verdicts
  int alert_delay;

  always @(posedge clk) if (rst_n) begin
    alert_ready <= ($urandom % 4) != 0;
    verdict_ready <= ($urandom % 3) != 0;

    if (alert_valid && alert_ready) begin
      automatic int key = key_of(alert.port, alert.frame_no);
      if (alerts_expected.size() < 4) fail("alert", "unexpected alert");
      else begin
        automatic int ekey = alerts_expected.pop_front();
        automatic int esid = alerts_expected.pop_front();
        automatic int edrop = alerts_expected.pop_front();
        automatic int eincomplete = alerts_expected.pop_front();
        if (fault == "alert" && esid == sid_of(4, 0)) esid++;
        if (ekey != key || esid != int'(alert.sid) || edrop != int'(alert.drop))
          fail("alert", $sformatf("alert %0h sid %0d, expected %0h sid %0d", key, alert.sid, ekey, esid));
        if (frames[key].done) fail("alert", $sformatf("alert of %0h after its verdict", key));
        if (!frames[key].cancelled && int'(alert.incomplete) != eincomplete)
          fail("alert", $sformatf("incomplete flag of %0h", key));
      end
    end

    if (verdict_valid && verdict_ready) begin
      automatic int key = key_of(verdict.port, verdict.frame_no);
      verdicts_seen++;
      if (!frames.exists(key)) fail("verdict", $sformatf("verdict for unknown frame %0h", key));
      else begin
        if (frames[key].done) fail("verdict", $sformatf("second verdict for %0h", key));
        if (frames[key].hits_sent != frames[key].fpids.size())
          fail("close", $sformatf("verdict of %0h before its hit list closed", key));
        if (frames[key].in_flight != 0)
          fail("close", $sformatf("verdict of %0h with %0d programs outstanding", key, frames[key].in_flight));
        foreach (alerts_expected[i])
          if (i % 4 == 0 && alerts_expected[i] == key)
            fail("alert", $sformatf("verdict of %0h ahead of its alert", key));
        if (verdict.drop != frames[key].drop || verdict.alerted != frames[key].alerted ||
            verdict.incomplete != (frames[key].overflow || frames[key].incomplete))
          fail("verdict", $sformatf("verdict of %0h is %b%b%b, expected %b%b%b", key,
               verdict.drop, verdict.alerted, verdict.incomplete,
               frames[key].drop, frames[key].alerted, frames[key].overflow || frames[key].incomplete));
        if (verdict.guarded != cancels_seen.exists(key))
          fail("cancel", $sformatf("guarded flag of %0h is %b", key, verdict.guarded));
        frames[key].done = 1;
      end
    end
  end

  // run
  initial begin
    int expected_programs;
    int guarded_frames;
    if (!$value$plusargs("fault=%s", fault)) fault = "none";
    fdesc_valid = '0;
    fdesc = '0;
    hit_valid = '0;
    hit = '0;
    tbl_we = 1'b0;
    tbl_addr = '0;
    tbl_data = '0;
    guard_valid = 1'b0;
    guard = '0;
    thread_free = '1;
    res_valid = '0;
    res = '0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    build_store();

    fork
      send_port(0);
      send_port(1);
      send_port(2);
      send_port(3);
      send_absent_cancels();
    join_none
    fork
      send_guards();
    join_none

    for (int wait_cycles = 0; wait_cycles < 200000; wait_cycles++) begin
      @(posedge clk);
      if (frames.size() == FRAMES && verdicts_seen >= FRAMES) break;
    end
    repeat (20) @(posedge clk);

    // every frame, every rule once
    if (verdicts_seen != FRAMES) fail("close", $sformatf("%0d verdicts of %0d frames", verdicts_seen, FRAMES));
    expected_programs = 0;
    guarded_frames = 0;
    foreach (frames[key]) begin
      if (!frames[key].done) fail("close", $sformatf("no verdict for %0h", key));
      if (cancels_seen.exists(key)) guarded_frames++;
      for (int i = 0; i < frames[key].fpids.size(); i++)
        for (int k = 0; k < chain_len[frames[key].fpids[i]]; k++) begin
          automatic int sid = chain[frames[key].fpids[i]][k];
          automatic int count = dispatched[key].exists(sid) ? dispatched[key][sid] : 0;
          if (!cancels_seen.exists(key)) expected_programs++;
          if (count > 1 || (count == 0 && !cancels_seen.exists(key)))
            fail("once", $sformatf("rule %0d dispatched %0d times for %0h", sid, count, key));
        end
    end
    if (guarded_frames == 0 || guarded_frames != cancels_sent)
      fail("cancel", $sformatf("%0d guarded frames for %0d cancels", guarded_frames, cancels_sent));
    if (starts_after_cancel != 0) fail("cancel", $sformatf("%0d starts after a cancel", starts_after_cancel));
    if (max_parallel < 4) fail("parallel", $sformatf("at most %0d copies in one cycle", max_parallel));
    if (alerts_expected.size() != 0) fail("alert", "alerts missing");
    if (busy) fail("busy", "busy after the last verdict");

    // counters
    if (counters[0] != 32'(FRAMES)) fail("counters", $sformatf("frames %0d", counters[0]));
    if (counters[1] != 32'(starts_total)) fail("counters", $sformatf("dispatched %0d", counters[1]));
    if (counters[2] != 32'(starts_total)) fail("counters", $sformatf("retired %0d", counters[2]));
    if (counters[5] != 32'(guarded_frames)) fail("counters", $sformatf("guard_cancels %0d", counters[5]));
    if (counters[6] != 32'(FRAMES)) fail("counters", $sformatf("verdicts %0d", counters[6]));
    if (starts_total < expected_programs) fail("once", "programs missing");

    $display("frames %0d programs %0d matched %0d incomplete %0d cancels %0d copy_words %0d busy_cycles %0d max_parallel %0d",
             counters[0], counters[1], counters[3], counters[4], counters[5], counters[7], counters[8],
             max_parallel);
    if (errors == 0) $display("PASS tb_dispatcher fault=%s", fault);
    else $display("FAILED tb_dispatcher fault=%s errors %0d", fault, errors);
    $finish;
  end

endmodule
