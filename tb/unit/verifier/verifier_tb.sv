module verifier_tb;
  import ips_pkg::*;

  logic verify_clk = 0;
  logic verify_rst_n = 0;
  always #5.6 verify_clk = ~verify_clk;

  logic [7:0]     thread_free;
  logic           start_valid;
  logic [2:0]     start_thread;
  verify_ctx_t    start_ctx;
  logic           copy_valid;
  logic [2:0]     copy_thread;
  logic [5:0]     copy_index;
  logic [35:0]    copy_word;
  logic           copy_last;
  logic           cancel_valid;
  cancel_t        cancel;
  logic           res_valid;
  verify_result_t res;
  logic           res_ready;
  logic           rd_req;
  logic [12:0]    rd_addr;
  logic           rd_gnt;
  logic           rd_valid;
  logic [127:0]   rd_data;
  logic           busy;

  verifier_cluster dut (.*);

  // a fault number corrupts one input or expectation so that its check can be seen to fail
  int fault = 0;
  bit switching;
  int errors = 0;
  int checks[string];

  function automatic void check(input string name, input bit ok, input string detail);
    checks[name] = checks[name] + 1;
    if (!ok) begin
      errors++;
      if (errors <= 12)
        $display("FAIL %s: %s", name, detail);
    end
  endfunction

  // cases
  typedef struct {
    int port, frame_no, pfx_line, pfx_len, payload_len, hit_end, tcp;
    logic [31:0] src_ip, dst_ip;
    logic [15:0] src_port, dst_port;
    int outcome, steps, words, lines, sid, drop, cancel_after, hold, once;
    int word_at, line_at;
    string name;
  } case_t;

  case_t       cases [$];
  logic [35:0]  program_words [$];
  logic [12:0]  line_addr [$];
  logic [127:0] line_data [$];

  task automatic load_cases(input string path);
    int fd;
    string text;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("FAIL cannot open %s", path);
      $finish(1);
    end
    while ($fgets(text, fd)) begin
      if (text.substr(0, 3) == "case") begin
        case_t c;
        int number, at;
        void'($sscanf(text, "case %d %d %d %d %d %d %d %d %h %h %h %h %d %d %d %d %d %d %d %d %d",
                      number, c.port, c.frame_no, c.pfx_line, c.pfx_len, c.payload_len, c.hit_end, c.tcp,
                      c.src_ip, c.dst_ip, c.src_port, c.dst_port, c.outcome, c.steps, c.words, c.lines,
                      c.sid, c.drop, c.cancel_after, c.hold, c.once));
        at = 0;
        for (int i = 0; i < text.len(); i++)
          if (text[i] == "#")
            at = i + 2;
        c.name = text.substr(at, text.len() - 2);
        c.word_at = program_words.size();
        c.line_at = line_addr.size();
        cases.push_back(c);
      end else if (text.substr(0, 1) == "w ") begin
        logic [35:0] w;
        void'($sscanf(text, "w %h", w));
        program_words.push_back(w);
      end else if (text.substr(0, 1) == "l ") begin
        logic [12:0] a;
        logic [127:0] d;
        void'($sscanf(text, "l %h %h", a, d));
        line_addr.push_back(a);
        line_data.push_back(d);
      end
    end
    $fclose(fd);
  endtask

  // payload buffer: random grants, fixed latency
  logic [127:0] buffer [8192];
  int           owner [8192];
  int           grant_percent = 70;
  logic         grant_enable;
  logic [12:0]  return_addr [RD_LATENCY - 1];
  logic         return_live [RD_LATENCY - 1];
  logic [2:0]   return_thread [RD_LATENCY - 1];
  logic [12:0]  returning;
  logic [2:0]   returning_thread;
  int           cycle;
  int           reads;

  assign rd_gnt = rd_req && grant_enable;


  always @(posedge verify_clk) begin
    cycle <= cycle + 1;
    for (int i = RD_LATENCY - 2; i > 0; i--) begin
      return_addr[i] <= return_addr[i - 1];
      return_live[i] <= return_live[i - 1];
      return_thread[i] <= return_thread[i - 1];
    end
    return_addr[0] <= rd_addr;
    return_live[0] <= rd_req && rd_gnt;
    return_thread[0] <= dut.req_thread;
    rd_valid <= return_live[RD_LATENCY - 2];
    returning <= return_addr[RD_LATENCY - 2];
    returning_thread <= return_thread[RD_LATENCY - 2];
    rd_data  <= buffer[return_addr[RD_LATENCY - 2]];
    if (fault == 4 && return_live[RD_LATENCY - 2])
      rd_data[8] <= ~buffer[return_addr[RD_LATENCY - 2]][8];
    if (rd_req && rd_gnt) begin
      reads++;
      if (owner[rd_addr] >= 0)
        granted_reads[owner[rd_addr]]++;
      check("read inside frame", owner[rd_addr] >= 0 && fault != 7,
            $sformatf("read of line %h by thread %0d that no running case owns at cycle %0d, case %0d", rd_addr,
                      dut.req_thread, cycle, thread_case[dut.req_thread]));
    end
  end

  // dispatch and results
  int thread_case [8];
  int started_at [8];
  bit cancel_sent [8];
  int cancel_at [8];
  int granted_reads [int];
  int next_case;
  int finished;
  int steps_seen [8];
  int busy_cycles;
  int engine_cycles, switches;
  int state_cycles [8];
  int total_steps;

  // cancels: 1 while the program is copied, 2 in the cycle in which a read
  // of the frame is granted, 3 while one waits for its grant, larger values
  // that many cycles after the start
  int granted_case, waiting_case;
  int held_at = -1;

  // while a case is held the buffer grants nothing, from its start (hold 1) or
  // its first grant (hold 2) until the cycle after its cancel
  function automatic bit holding(input int t);
    int n;
    n = thread_case[t];
    if (n < 0 || cases[n].hold == 0 || (cases[n].hold == 2 && granted_reads[n] == 0))
      return 0;
    if (cancel_sent[t])
      return cycle <= cancel_at[t] + 1;
    return cycle <= started_at[t] + cases[n].cancel_after + 1;
  endfunction

  always @(negedge verify_clk) begin
    grant_enable = ($urandom % 100) < grant_percent && cycle > stop_hold_until;
    for (int t = 0; t < 8; t++)
      if (holding(t)) begin
        grant_enable = 0;
        held_at = cycle;
      end
    if (rd_req && int'(rd_addr) == switch_line && cycle < switch_release)
      grant_enable = 0;
    granted_case = (rd_req && grant_enable) ? owner[rd_addr] : -1;
    waiting_case = (rd_req && !grant_enable) ? owner[rd_addr] : -1;
    cancel_valid = stop_fire || switch_fire;
    if (switch_fire) begin
      cancel_sent[OTHER_THREAD] = 1;
      cancel_at[OTHER_THREAD] = cycle;
    end
    for (int t = 0; t < 8; t++) begin
      int n, after;
      n = thread_case[t];
      if (n < 0 || cancel_sent[t] || cancel_valid || fault == 6)
        continue;
      after = cases[n].cancel_after;
      if ((after == 1 && cycle >= started_at[t] + 1) || (after == 2 && granted_case == n) ||
          (after == 3 && waiting_case == n) || (after > 3 && cycle >= started_at[t] + after) ||
          (after > 1 && cycle >= started_at[t] + 500)) begin
        cancel_sent[t] = 1;
        cancel_at[t] = cycle;
        cancel_valid = 1;
        cancel.port = 2'(cases[n].port);
        cancel.frame_no = 16'(cases[n].frame_no);
      end
    end
  end

  function automatic int outstanding_for(input int number);
    int count;
    count = 0;
    for (int i = 0; i < RD_LATENCY - 1; i++)
      if (return_live[i] && owner[return_addr[i]] == number)
        count++;
    if (rd_valid && owner[returning] == number)
      count++;
    return count;
  endfunction

  function automatic int outstanding_of_thread(input int t);
    int count;
    count = 0;
    for (int i = 0; i < RD_LATENCY - 1; i++)
      if (return_live[i] && return_thread[i] == 3'(t))
        count++;
    if (rd_valid && returning_thread == 3'(t))
      count++;
    return count;
  endfunction

  always @(posedge verify_clk) begin
    if ($test$plusargs("trace"))
      $display("%0d run %0d thread %0d phase %0d pc %0d mark %0d end %0d last %0d depth %0d steps %0d",
        cycle, dut.run, dut.cur, dut.phase, dut.w.pc, dut.w.mark, dut.w.spot, dut.w.last_start,
        dut.w.depth, dut.w.steps);
    if (busy)
      busy_cycles++;
    if (dut.run)
      engine_cycles++;
    if (dut.take)
      switches++;
    for (int t = 0; t < 8; t++)
      state_cycles[dut.state[t]]++;
    for (int t = 0; t < 8; t++)
      if (dut.state[t] == 3'd4)
        steps_seen[t] = dut.fresh[t] ? 0 : int'(dut.record_ram[t].steps);
  end

  // A cancelled thread stops at its next step and waits only for its reads in flight
  // and the requests queued ahead of its own, so its result is due within CANCEL_LIMIT
  // cycles of its cancel or of the last withheld grant, whichever is later.
  localparam int CANCEL_LIMIT = 100;
  bit cancel_late [8];
  int cancel_slowest, slowest_case;

  function automatic int answer_from(input int t);
    return held_at > cancel_at[t] ? held_at : cancel_at[t];
  endfunction

  always @(posedge verify_clk)
    for (int t = 0; t < 8; t++)
      if (thread_case[t] >= 0 && cancel_sent[t] && !cancel_late[t] && cycle - answer_from(t) > CANCEL_LIMIT) begin
        cancel_late[t] = 1;
        check("cancel answered", 0, $sformatf("case %0d (%s) not answered %0d cycles after its cancel or the last hold",
                                             thread_case[t], cases[thread_case[t]].name, CANCEL_LIMIT));
      end

  task automatic run_cases(input int first, input int last_case, input int gap_percent);
    next_case = first;
    finished = 0;
    for (int t = 0; t < 8; t++)
      thread_case[t] = -1;
    while (finished < last_case - first) begin
      int free;
      @(negedge verify_clk);
      start_valid = 0;
      copy_valid = 0;
      copy_last = 0;
      res_ready = ($urandom % 100) < 80;

      // start the next case on a free thread and copy its words
      free = -1;
      for (int t = 7; t >= 0; t--)
        if (thread_free[t] && thread_case[t] < 0)
          free = t;
      // a case waits while a running case still holds one of its lines
      if (free >= 0 && next_case < last_case)
        for (int i = cases[next_case].line_at; i < cases[next_case].line_at + cases[next_case].lines; i++)
          if (owner[line_addr[i]] >= 0)
            free = -1;
      if (free >= 0 && next_case < last_case) begin
        next_case++;
        start_case(next_case - 1, free, gap_percent);
      end
      #1;
    end
  endtask

  // start case n on thread t and copy its words, with a gap before a word at gap_percent
  task automatic start_case(input int n, input int t, input int gap_percent);
    case_t c;
    c = cases[n];
    for (int i = c.line_at; i < c.line_at + c.lines; i++) begin
      buffer[line_addr[i]] = line_data[i];
      owner[line_addr[i]] = n;
    end
    if (fault == 7)
      owner[line_addr[c.line_at + c.lines - 1]] = -1;
    start_valid = 1;
    start_thread = 3'(t);
    start_ctx.port = 2'(c.port);
    start_ctx.frame_no = 16'(c.frame_no);
    start_ctx.pfx_line = 11'(c.pfx_line);
    start_ctx.pfx_len = 5'(c.pfx_len);
    start_ctx.payload_len = 11'(c.payload_len);
    start_ctx.hit_end = 11'(c.hit_end);
    start_ctx.hit_once = c.once[0] && !(fault == 9 && switching);
    start_ctx.tuple = {c.src_ip, c.dst_ip, c.src_port, c.dst_port, 8'd6};
    start_ctx.tcp = c.tcp[0];
    thread_case[t] = n;
    started_at[t] = cycle;
    cancel_sent[t] = 0;
    cancel_late[t] = 0;
    granted_reads[n] = 0;
    for (int i = 0; i < c.words; i++) begin
      @(negedge verify_clk);
      start_valid = 0;
      while (($urandom % 100) < gap_percent) begin
        copy_valid = 0;
        @(negedge verify_clk);
      end
      copy_valid = 1;
      copy_thread = 3'(t);
      copy_index = 6'(i);
      copy_word = program_words[c.word_at + i];
      copy_last = i == c.words - 1;
    end
  endtask

  always @(posedge verify_clk) begin
    if (res_valid && res_ready && stopping) begin
      if (int'(res.frame_no) == cases[stop_case].frame_no) begin
        stop_results++;
        stop_last = cycle;
      end else begin
        stop_others++;
      end
      check("stop result", int'(res.outcome) == 3 && int'(res.sid) == cases[stop_case].sid &&
            int'(res.port) == cases[stop_case].port &&
            int'(res.frame_no) - cases[stop_case].frame_no == int'(stop_hold_frame && res.thread == 3'd7),
            $sformatf("stop: thread %0d outcome %0d sid %0d frame %0d", res.thread, res.outcome, res.sid,
                      res.frame_no));
      check("reads back before cancel", outstanding_of_thread(int'(res.thread)) == 0,
            $sformatf("stop: thread %0d reported cancelled with reads in flight", res.thread));
      if (stop_results == stop_threads && int'(res.frame_no) == cases[stop_case].frame_no)
        check("reads back before cancel", outstanding_for(stop_case) == 0,
              "stop: last result of the frame taken with reads in flight");
    end else if (res_valid && res_ready) begin
      int n, t, expected_steps, expected_outcome;
      t = int'(res.thread);
      n = thread_case[t];
      if ($test$plusargs("results"))
        $display("%0d result thread %0d case %0d outcome %0d", cycle, t, n, res.outcome);
      if (n < 0) begin
        check("result", 0, $sformatf("result from idle thread %0d", t));
      end else begin
        expected_outcome = cases[n].outcome;
        expected_steps = cases[n].steps;
        // a case that only a switch round cancels may have finished before the cancel
        if (cancel_sent[t] && int'(res.outcome) == 3)
          expected_outcome = 3;
        if (fault == 1 && n == 12)
          expected_outcome = 1 - expected_outcome;
        if (fault == 2 && n == 20)
          expected_steps++;
        check("outcome", int'(res.outcome) == expected_outcome,
              $sformatf("case %0d (%s) outcome %0d expected %0d", n, cases[n].name, res.outcome, expected_outcome));
        if (expected_outcome != 3)
          check("steps", steps_seen[t] == expected_steps,
                $sformatf("case %0d (%s) %0d steps expected %0d", n, cases[n].name, steps_seen[t], expected_steps));
        else
          check("reads back before cancel", outstanding_for(n) == 0,
                $sformatf("case %0d reported cancelled with reads in flight", n));
        if (cancel_sent[t] && !cancel_late[t])
          check("cancel answered", cycle - answer_from(t) <= CANCEL_LIMIT,
                $sformatf("case %0d (%s) answered %0d cycles late", n, cases[n].name,
                          cycle - answer_from(t)));
        if (cancel_sent[t] && cycle - answer_from(t) > cancel_slowest) begin
          cancel_slowest = cycle - answer_from(t);
          slowest_case = n;
        end
        check("result fields", int'(res.sid) == cases[n].sid + (fault == 5 ? 1 : 0) && int'(res.drop) == cases[n].drop &&
              int'(res.port) == cases[n].port && int'(res.frame_no) == cases[n].frame_no,
              $sformatf("case %0d sid %0d port %0d frame %0d", n, res.sid, res.port, res.frame_no));
        if (expected_outcome != 3)
          total_steps += expected_steps;
        for (int i = cases[n].line_at; i < cases[n].line_at + cases[n].lines; i++)
          if (owner[line_addr[i]] == n)
            owner[line_addr[i]] = -1;
        thread_case[t] = -1;
      end
      finished++;
    end
  end

  // Every thread of the cluster runs one long scanning program of the same
  // frame, and the cancel comes at each cycle of a sweep after the last copy
  // word, or one cycle after the last start while its RULE word is held back.
  // With every result taken at once, the last result of n threads must be
  // taken within 2n + 2 cycles of the cancel, at least 9, and within
  // STOP_AFTER_RULE cycles of the last RULE word.
  localparam int STOP_AFTER_RULE = 5;
  bit stopping;
  bit stop_fire;
  int stop_case;
  int stop_results;
  int stop_others;
  int stop_threads;
  bit stop_hold_frame;
  int stop_hold_until = -1;
  int stop_last;
  int stop_worst;
  string stop_spread;

  int stop_cancel_at;
  int stop_rule_at;

  always @(posedge verify_clk)
    if (stopping) begin
      if (cancel_valid) stop_cancel_at = cycle;
      if (copy_valid && copy_index == 0) stop_rule_at = cycle;
    end

  task automatic fire_stop();
    @(posedge verify_clk);
    stop_fire = 1;
    @(posedge verify_clk);
    stop_fire = 0;
  endtask

  function automatic int stop_limit(input int threads);
    return 2 * threads + 2 > 9 ? 2 * threads + 2 : 9;
  endfunction

  // With hold set, thread 7 runs the next frame, which is not cancelled, and
  // the buffer grants nothing from 30 cycles before the cancel until that
  // many cycles after it, so that the requests pile up and the one of
  // thread 7 can wait at the head of the queue in front of the others.
  task automatic stop_round(input int delay, input int rule_late, input int hold);
    case_t c;
    int from;
    int limit;
    c = cases[stop_case];
    while (thread_free != '1) @(negedge verify_clk);
    for (int i = c.line_at; i < c.line_at + c.lines; i++) begin
      buffer[line_addr[i]] = line_data[i];
      owner[line_addr[i]] = stop_case;
    end
    stop_results = 0;
    stop_others = 0;
    stop_hold_frame = hold > 0;
    stop_threads = hold > 0 ? 7 : 8;
    limit = stop_limit(stop_threads);
    cancel.port = 2'(c.port);
    cancel.frame_no = 16'(c.frame_no);
    for (int t = 0; t < 8; t++) begin
      @(negedge verify_clk);
      start_valid = 1;
      start_thread = 3'(t);
      start_ctx.port = 2'(c.port);
      start_ctx.frame_no = 16'(c.frame_no + int'(hold > 0 && t == 7));
      start_ctx.pfx_line = 11'(c.pfx_line);
      start_ctx.pfx_len = 5'(c.pfx_len);
      start_ctx.payload_len = 11'(c.payload_len);
      start_ctx.hit_end = 11'(c.hit_end);
      start_ctx.tuple = {c.src_ip, c.dst_ip, c.src_port, c.dst_port, 8'd6};
      start_ctx.tcp = c.tcp[0];
      start_ctx.hit_once = 1'b0;
      if (t == 7 && rule_late > 0) begin
        @(negedge verify_clk);
        start_valid = 0;
        fire_stop();
        repeat (rule_late) @(negedge verify_clk);
      end
      for (int i = 0; i < c.words; i++) begin
        @(negedge verify_clk);
        start_valid = 0;
        copy_valid = 1;
        copy_thread = 3'(t);
        copy_index = 6'(i);
        copy_word = program_words[c.word_at + i];
        copy_last = i == c.words - 1;
      end
      @(negedge verify_clk);
      copy_valid = 0;
      copy_last = 0;
    end
    if (rule_late == 0) begin
      if (hold > 0) begin
        repeat (delay) @(negedge verify_clk);
        stop_hold_until = cycle + 30 + hold;
        repeat (30) @(negedge verify_clk);
      end else begin
        repeat (delay) @(negedge verify_clk);
      end
      fire_stop();
    end
    for (int i = 0; i < 400 && stop_results < stop_threads; i++) @(negedge verify_clk);
    from = stop_cancel_at + limit > stop_rule_at + STOP_AFTER_RULE ? stop_cancel_at
                                                                   : stop_rule_at + STOP_AFTER_RULE - limit;
    check("stop time", stop_results == stop_threads && stop_last - from <= limit,
          $sformatf("stop: %0d of %0d results, the last %0d cycles after the cancel and %0d after the last RULE word (delay %0d, rule late %0d, hold %0d)",
                    stop_results, stop_threads, stop_last - stop_cancel_at, stop_last - stop_rule_at, delay, rule_late,
                    hold));
    if (stop_last - from - limit > stop_worst) stop_worst = stop_last - from - limit;
    stop_spread = $sformatf("%s %0d", stop_spread, stop_last - from);
    if (hold > 0) begin
      while (cycle <= stop_hold_until) @(negedge verify_clk);
      cancel.frame_no = 16'(c.frame_no + 1);
      fire_stop();
      for (int i = 0; i < 400 && stop_others == 0; i++) @(negedge verify_clk);
      check("stop time", stop_others == 1, "stop: no result for the held thread");
    end
    for (int i = c.line_at; i < c.line_at + c.lines; i++) owner[line_addr[i]] = -1;
  endtask

  task automatic stop_cases();
    stop_case = -1;
    foreach (cases[i]) if (cases[i].name == "budget exact") stop_case = i;
    if (stop_case < 0) begin
      check("stop time", 0, "no budget exact case to run");
      return;
    end
    stopping = 1;
    res_ready = 1;
    stop_worst = -1000;
    for (int percent = 100; percent >= 70; percent -= 30) begin
      grant_percent = percent;
      for (int delay = 1; delay <= 40; delay++) stop_round(delay, 0, 0);
    end
    for (int late = 2; late <= 12; late += 2) stop_round(0, late, 0);
    for (int delay = 1; delay <= 40; delay++) stop_round(delay, 0, 60);
    for (int i = 0; i < 400 && thread_free != '1; i++) @(negedge verify_clk);
    check("stop time", thread_free == '1, "stop: threads not free 400 cycles after the last result");
    stopping = 0;
    $display("stop: last result after its bound starts, in cycles%s", stop_spread);
    $display("stop: least slack %0d cycles", -stop_worst);
  endtask

  // A scan that waits for its lines is entered straight into its preparing
  // phase after another frame's thread is cancelled. The scan's request for
  // its line SWITCH_LINE is held until the other thread is copied, and that
  // thread runs four byte tests and then a fast content whose window ends
  // before its only hit. Each round cancels the other thread one cycle later,
  // until it finishes ahead of its cancel. In one round the engine stops as
  // it decodes that fast content and takes the scan while it stands at
  // P_WIN2, with the instruction, the frame context and the window
  // registers still those of the cancelled thread.
  localparam int SWITCH_LINE = 12;
  localparam int SWITCH_ROUNDS = 200;
  localparam int SCAN_THREAD = 0;
  localparam int OTHER_THREAD = 1;
  bit switch_fire;
  int switch_line = -1;
  int switch_release;
  int switch_outcome;
  bit switch_entering;
  int switch_takes, switch_reached;

  // rounds that reach the short window of the other thread
  always @(posedge verify_clk)
    if (switching) begin
      if (switch_entering && dut.entered && dut.phase == dut.P_PREP && dut.once_fast && dut.bounded &&
          !(dut.start_pos > dut.limit_room) && dut.end_less < 19'(dut.fast_start))
        switch_reached++;
      switch_entering = dut.take && dut.take_fast && !dut.run && dut.phase == dut.P_WIN2 &&
                        dut.cur == 3'(OTHER_THREAD) && dut.next_thread == 3'(SCAN_THREAD);
      if (switch_entering)
        switch_takes++;
      if (res_valid && res_ready && res.thread == 3'(OTHER_THREAD))
        switch_outcome = int'(res.outcome);
    end

  task automatic switch_round(input int scan, input int other, input int delay);
    int waited;
    while (thread_free != '1) @(negedge verify_clk);
    finished = 0;
    switch_line = int'(line_addr[cases[scan].line_at + 1 + SWITCH_LINE]);
    switch_release = 1 << 30;
    start_case(scan, SCAN_THREAD, 0);
    @(negedge verify_clk);
    copy_valid = 0;
    copy_last = 0;
    for (waited = 0; waited < 2000 && !(rd_req && int'(rd_addr) == switch_line); waited++)
      @(negedge verify_clk);
    check("switch", waited < 2000, $sformatf("switch: no request for line %0d of the scan", SWITCH_LINE));

    start_case(other, OTHER_THREAD, 0);
    @(negedge verify_clk);
    copy_valid = 0;
    copy_last = 0;
    switch_release = cycle + 2;
    repeat (delay) @(negedge verify_clk);
    cancel.port = 2'(cases[other].port);
    cancel.frame_no = 16'(cases[other].frame_no);
    @(posedge verify_clk);
    switch_fire = 1;
    @(posedge verify_clk);
    switch_fire = 0;
    for (waited = 0; waited < 2000 && finished < 2; waited++)
      @(negedge verify_clk);
    check("switch", finished == 2, $sformatf("switch: %0d of 2 results, cancel delay %0d", finished, delay));
    switch_line = -1;
  endtask

  task automatic switch_cases();
    int scan, other, rounds;
    scan = -1;
    other = -1;
    foreach (cases[i]) begin
      if (cases[i].name == "switch scan") scan = i;
      if (cases[i].name == "switch short window") other = i;
    end
    if (scan < 0 || other < 0) begin
      check("switch", 0, "no switch cases to run");
      return;
    end
    grant_percent = 100;
    res_ready = 1;
    switching = 1;
    switch_outcome = 3;
    for (rounds = 0; rounds < SWITCH_ROUNDS && switch_outcome == 3; rounds++)
      switch_round(scan, other, rounds + 1);
    switching = 0;
    check("switch", switch_outcome != 3,
          $sformatf("switch: the other thread still cancelled after %0d rounds", SWITCH_ROUNDS));
    check("switch", switch_reached > 0,
          $sformatf("switch: the scan was entered from P_WIN2 in %0d rounds, never after a short window", switch_takes));
    $display("switch: %0d rounds, the scan entered from P_WIN2 in %0d, after a short window of the other frame in %0d",
             rounds, switch_takes, switch_reached);
  endtask

  initial begin
    string path;
    int limit;
    int first_busy, first_cycle;
    int only;
    bit only_one;
    bit load_run;
    int words;
    void'($value$plusargs("fault=%d", fault));
    if (!$value$plusargs("cases=%s", path))
      path = "cases.txt";
    load_cases(path);
    for (int i = 0; i < 8192; i++)
      owner[i] = -1;
    if (fault == 8)
      grant_percent = 0;
    start_valid = 0;
    copy_valid = 0;
    copy_last = 0;
    cancel_valid = 0;
    res_ready = 0;
    start_ctx = '0;
    cancel = '0;
    repeat (3) @(negedge verify_clk);
    verify_rst_n = 1;

    // everything with copy gaps and slow grants, then back to back
    if ($value$plusargs("only=%d", only))
      only_one = 1;
    load_run = $test$plusargs("load");
    fork
      if (only_one)
        run_cases(only, only + 1, 0);
      else if (!load_run)
        run_cases(0, cases.size(), 20);
      begin
        limit = 400000;
        repeat (limit) @(negedge verify_clk);
        check("finishes", 0, $sformatf("%0d of %0d results after %0d cycles", finished, cases.size(), limit));
        errors++;
      end
    join_any
    disable fork;

    grant_percent = 100;
    first_busy = busy_cycles;
    first_cycle = cycle;
    total_steps = 0;
    if (errors == 0 && !only_one) begin
      fork
        run_cases(0, cases.size(), 0);
        begin
          repeat (400000) @(negedge verify_clk);
          check("finishes", 0, "second pass did not finish");
        end
      join_any
      disable fork;
    end
    if (errors == 0 && !only_one && !load_run)
      fork
        stop_cases();
        begin
          repeat (200000) @(negedge verify_clk);
          check("finishes", 0, "stop cases did not finish");
        end
      join_any
    disable fork;
    if (errors == 0 && !only_one && !load_run)
      fork
        switch_cases();
        begin
          repeat (200000) @(negedge verify_clk);
          check("finishes", 0, "switch cases did not finish");
        end
      join_any
    disable fork;
    check("idle at end", !busy || errors != 0, "busy after the last result");

    foreach (checks[name])
      $display("check %-26s %0d", name, checks[name]);
    words = 0;
    foreach (cases[i])
      words += cases[i].words;
    $display("second pass: %0d cases, %0d steps, %0d words in %0d cycles, %0d reads", cases.size(), total_steps,
             words, cycle - first_cycle, reads);
    $display("engine cycles %0d, thread switches %0d, thread cycles free %0d load %0d ready %0d done %0d",
             engine_cycles, switches, state_cycles[0], state_cycles[1], state_cycles[2], state_cycles[4]);
    $display("slowest cancel answered after %0d cycles, case %0d", cancel_slowest, slowest_case);
    $display("per program: %.1f steps, %.1f words, %.1f cycles", real'(total_steps) / cases.size(),
             real'(words) / cases.size(), real'(cycle - first_cycle) / cases.size());
    if (errors == 0)
      $display("1 passed, 0 failed");
    else
      $display("0 passed, 1 failed: %0d errors", errors);
    $finish(errors != 0);
  end

endmodule
