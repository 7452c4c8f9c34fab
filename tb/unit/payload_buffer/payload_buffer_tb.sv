module payload_buffer_tb;
  import ips_pkg::*;

  localparam int N = `REQUESTERS;
  localparam int CLUSTERS = N - 1;

  logic core_clk = 0, verify_clk = 0;
  logic core_rst_n = 0, verify_rst_n = 0;

  always #4 core_clk = ~core_clk;
  always #5.6 verify_clk = ~verify_clk;

  logic [3:0]             wr_req;
  logic [3:0][10:0]       wr_line;
  logic [3:0][127:0]      wr_data;
  logic [3:0]             wr_gnt;
  logic [N-1:0]           rd_req;
  logic [N-1:0][12:0]     rd_addr;
  logic [N-1:0]           rd_gnt;
  logic [N-1:0]           rd_valid;
  logic [N-1:0][127:0]    rd_data;
  logic [N-1:0]           rd_parity_error;
  logic [2:0][31:0]       counters;

  payload_buffer #(.REQUESTERS(N)) dut (.*);

  // a fault number corrupts one check so that its failure can be seen
  int fault = 0;
  int errors = 0;
  int checks[string];

  function automatic void check(input string name, input bit ok, input string detail);
    checks[name] = checks[name] + 1;
    if (!ok) begin
      errors++;
      if (errors <= 10)
        $display("FAIL %s: %s", name, detail);
    end
  endfunction

  function automatic logic [127:0] pattern(input int port, input int line, input int round);
    logic [127:0] value;
    for (int w = 0; w < 4; w++)
      value[32*w +: 32] = 32'(port * 2048 + line) ^ (32'(w) << 28) ^ (32'(round) * 32'h9e3779b9);
    return value;
  endfunction

  function automatic int bank_of(input int port, input int line);
    if (fault == 1)
      return (line + 3 * port) % 16;
    return (line + 4 * port) % 16;
  endfunction

  // reference memory
  logic [127:0] image [4][2048];

  // write side
  int wr_next_ref;
  int wr_granted, wr_cycles, wr_contended;

  task automatic write_all(input int round, input bit same_bank);
    int next_line [4];
    int remaining;
    for (int p = 0; p < 4; p++)
      next_line[p] = 0;
    remaining = 4 * 2048;
    wr_req = '0;
    while (remaining > 0) begin
      logic [3:0] want;
      int bank [4];
      logic [3:0] expect_gnt;
      @(negedge core_clk);
      for (int p = 0; p < 4; p++) begin
        int k;
        want[p] = next_line[p] < 2048 && ($urandom % 8 != 0);
        // same_bank walks the ports so that every parser targets one bank
        k = same_bank ? (next_line[p] & ~15) | ((next_line[p] - 4 * p) & 15) : next_line[p];
        if (next_line[p] >= 2048)
          k = 0;
        wr_line[p] = 11'(k);
        wr_data[p] = pattern(p, k, round);
        bank[p] = bank_of(p, k);
      end
      wr_req = want;
      expect_gnt = '0;
      for (int i = 3; i >= 0; i--) begin
        int p;
        p = (wr_next_ref + i) % 4;
        if (want[p])
          expect_gnt = 4'b0001 << p;
      end
      if (fault == 2)
        expect_gnt = want;
      #1;
      check("write grant", wr_gnt == expect_gnt,
            $sformatf("want %b got %b expected %b", want, wr_gnt, expect_gnt));
      wr_cycles++;
      if ($countones(want) > 1)
        wr_contended++;
      for (int p = 0; p < 4; p++)
        if (wr_gnt[p]) begin
          image[p][wr_line[p]] = wr_data[p];
          next_line[p]++;
          remaining--;
          wr_granted++;
          wr_next_ref = (p + 1) % 4;
        end
    end
    @(negedge core_clk);
    wr_req = '0;
    repeat (4) @(negedge core_clk);
  endtask

  // read side
  int rd_last_ref [16];
  typedef struct {
    int requester;
    int due;
    logic [127:0] data;
    logic bad;
  } expected_t;
  expected_t pending[$];
  int verify_cycle;
  int grant_total, stall_total, cycle_total;
  int wait_max [N];
  int wait_now [N];

  always @(posedge verify_clk) verify_cycle <= verify_cycle + 1;

  function automatic logic [N-1:0] arbitrate(input logic [N-1:0] want, input int bank [N]);
    logic [N-1:0] win;
    win = '0;
    for (int b = 0; b < 16; b++) begin
      if (want[0] && bank[0] == b && fault != 3) begin
        win[0] = 1'b1;
        continue;
      end
      for (int i = 1; i <= CLUSTERS; i++) begin
        int c;
        c = (rd_last_ref[b] + i) % CLUSTERS;
        if (want[c + 1] && bank[c + 1] == b) begin
          win[c + 1] = 1'b1;
          break;
        end
      end
    end
    return win;
  endfunction

  // one read phase: hot_banks limits the banks that are addressed
  task automatic read_phase(input int cycles, input int hot_banks, input int load);
    int port [N];
    int line [N];
    logic [N-1:0] active;
    active = '0;
    for (int n = 0; n < cycles; n++) begin
      int bank [N];
      logic [N-1:0] expect_gnt;
      @(negedge verify_clk);
      for (int r = 0; r < N; r++) begin
        if (!active[r] && ($urandom % 100) < load) begin
          active[r] = 1'b1;
          port[r] = $urandom % 4;
          line[r] = $urandom % 2048;
          if (hot_banks < 16)
            line[r] = (line[r] & ~15) | ((($urandom % hot_banks) - 4 * port[r]) & 15);
          wait_now[r] = 0;
        end
        rd_req[r] = active[r];
        rd_addr[r] = {2'(port[r]), 11'(line[r])};
        bank[r] = bank_of(port[r], line[r]);
      end
      expect_gnt = arbitrate(active, bank);
      #1;
      check("read grant", rd_gnt == expect_gnt,
            $sformatf("cycle %0d req %b got %b expected %b", verify_cycle, active, rd_gnt, expect_gnt));
      grant_total += $countones(rd_gnt);
      stall_total += $countones(active & ~rd_gnt);
      cycle_total++;
      for (int r = 0; r < N; r++) begin
        if (rd_gnt[r]) begin
          expected_t e;
          e.requester = r;
          e.due = verify_cycle + RD_LATENCY + (fault == 4 ? 1 : 0);
          e.data = image[port[r]][line[r]];
          if (fault == 5)
            e.data[0] = ~e.data[0];
          e.bad = 1'b0;
          pending.push_back(e);
          active[r] = 1'b0;
          if (r > 0)
            rd_last_ref[bank[r]] = r - 1;
        end else if (active[r]) begin
          wait_now[r]++;
          if (wait_now[r] > wait_max[r])
            wait_max[r] = wait_now[r];
        end
      end
    end
    @(negedge verify_clk);
    rd_req = '0;
    cycle_total++;
    repeat (RD_LATENCY + 2) begin
      @(negedge verify_clk);
      cycle_total++;
    end
  endtask

  // return checker, sampled just after each rising edge
  always @(posedge verify_clk) begin
    #1;
    for (int r = 0; r < N; r++) begin
      int found;
      found = -1;
      foreach (pending[i])
        if (pending[i].requester == r && pending[i].due == verify_cycle) begin
          found = i;
          break;
        end
      if (found >= 0) begin
        check("read latency", rd_valid[r] === 1'b1,
              $sformatf("requester %0d no rd_valid at cycle %0d", r, verify_cycle));
        check("read data", rd_data[r] === pending[found].data,
              $sformatf("requester %0d got %h expected %h", r, rd_data[r], pending[found].data));
        check("parity flag", rd_parity_error[r] === pending[found].bad,
              $sformatf("requester %0d parity flag %b", r, rd_parity_error[r]));
        pending.delete(found);
      end else begin
        check("read latency", rd_valid[r] === 1'b0,
              $sformatf("requester %0d unexpected rd_valid at cycle %0d", r, verify_cycle));
      end
    end
    foreach (pending[i])
      check("read latency", pending[i].due >= verify_cycle,
            $sformatf("requester %0d read overdue", pending[i].requester));
  end

  initial begin
    void'($value$plusargs("fault=%d", fault));
    wr_req = '0;
    rd_req = '0;
    wr_line = '0;
    wr_data = '0;
    rd_addr = '0;
    wr_next_ref = 0;
    for (int b = 0; b < 16; b++)
      rd_last_ref[b] = CLUSTERS - 1;
    repeat (3) @(negedge verify_clk);
    core_rst_n = 1;
    verify_rst_n = 1;
    repeat (3) @(negedge core_clk);

    // every line of every region, then every parser on one bank
    write_all(0, 1'b0);
    read_phase(6000, 16, 30);
    read_phase(3000, 2, 90);
    read_phase(3000, 1, 100);
    write_all(1, 1'b1);
    read_phase(4000, 16, 60);
    read_phase(2000, 3, 100);

    // clusters take turns on one busy bank
    begin
      int order [$];
      @(negedge verify_clk);
      for (int r = 1; r < N; r++) begin
        rd_req[r] = 1'b1;
        rd_addr[r] = {2'd0, 11'd5};
      end
      for (int n = 0; n < 2 * CLUSTERS; n++) begin
        #1;
        for (int r = 1; r < N; r++)
          if (rd_gnt[r]) begin
            expected_t e;
            e.requester = r;
            e.due = verify_cycle + RD_LATENCY;
            e.data = image[0][5];
            e.bad = 1'b0;
            pending.push_back(e);
            order.push_back(r);
            rd_last_ref[5] = r - 1;
          end
        @(negedge verify_clk);
      end
      rd_req = '0;
      for (int i = 1; i < order.size(); i++) begin
        int expected;
        expected = fault == 6 ? ((order[i - 1] + CLUSTERS - 2) % CLUSTERS) + 1 : (order[i - 1] % CLUSTERS) + 1;
        check("rotation", order[i] == expected,
              $sformatf("grant %0d went to %0d after %0d, expected %0d", i, order[i], order[i - 1], expected));
      end
      repeat (RD_LATENCY + 2) @(negedge verify_clk);
    end

    // a flipped data bit in bank 5 must raise the parity flag
    begin
      expected_t e;
      dut.g_bank[5].ram[137][3] = ~dut.g_bank[5].ram[137][3];
      @(negedge verify_clk);
      rd_req[2] = 1'b1;
      rd_addr[2] = {2'd1, 11'd145};
      #1;
      check("parity grant", rd_gnt[2] === 1'b1, "no grant");
      e.requester = 2;
      e.due = verify_cycle + RD_LATENCY;
      e.data = image[1][145] ^ 128'h8;
      e.bad = fault != 7;
      pending.push_back(e);
      @(negedge verify_clk);
      rd_req = '0;
      repeat (RD_LATENCY + 2) @(negedge verify_clk);
      dut.g_bank[5].ram[137][3] = ~dut.g_bank[5].ram[137][3];
    end

    repeat (4) @(negedge verify_clk);
    begin
      int expect_stalls;
      int cycles_before, cycles_after;
      expect_stalls = stall_total + (CLUSTERS - 1) * 2 * CLUSTERS + (fault == 8 ? 1 : 0);
      check("grant counter", counters[0] == 32'(grant_total + 2 * CLUSTERS + 1),
            $sformatf("%0d against %0d", counters[0], grant_total + 2 * CLUSTERS + 1));
      check("stall counter", counters[1] == 32'(expect_stalls),
            $sformatf("%0d against %0d", counters[1], expect_stalls));
      cycles_before = counters[2];
      repeat (100) @(negedge verify_clk);
      cycles_after = counters[2];
      check("cycle counter", cycles_after - cycles_before == 100 + (fault == 9 ? 1 : 0),
            $sformatf("%0d cycles counted in 100", cycles_after - cycles_before));
    end
    check("drained", pending.size() == 0, $sformatf("%0d reads never returned", pending.size()));
    check("contended writes", wr_contended > 0, "no cycle with two parsers asking");

    foreach (checks[name])
      $display("check %-16s %0d", name, checks[name]);
    $display("writes %0d in %0d cycles, %0d cycles with more than one parser asking", wr_granted, wr_cycles,
             wr_contended);
    $display("reads %0d granted, %0d stalls, %0d cycles", grant_total, stall_total, cycle_total);
    for (int r = 0; r < N; r++)
      $display("requester %0d longest wait %0d cycles", r, wait_max[r]);
    if (errors == 0)
      $display("1 passed, 0 failed");
    else
      $display("0 passed, 1 failed: %0d errors", errors);
    $finish(errors != 0);
  end

endmodule
