module tb_shell
  import ips_pkg::*;
  import tb_pkg::*;
#(
  parameter bit SENSOR = 1'b0
);
  timeunit 1ns;
  timeprecision 1fs;

  string fault = "";

  // board clocks
  logic       osc_25m = 1'b0;
  logic [3:0] rx_clk = '0;
  bit   [3:0] rx_run = 4'hF;

  always #20 osc_25m = ~osc_25m;

  for (genvar p = 0; p < 4; p++) begin : g_rx
    always #(4.0 + 0.0004 * p) if (rx_run[p]) rx_clk[p] = ~rx_clk[p];
  end

  // bridge chip
  logic       usb_clk;
  wire  [7:0] usb_data;
  logic       usb_rxf_n;
  logic       usb_txe_n;
  logic       usb_rd_n;
  logic       usb_wr_n;
  logic       usb_oe_n;
  logic       usb_siwu_n;

  usb_host u_host (.*);

  // clocks, resets and heartbeat
  logic        ref_clk;
  logic        core_clk;
  logic        tx_shift_clk;
  logic        verify_clk;
  logic        pll_lock;
  logic        heartbeat_enable;
  logic [3:0]  port_enable;
  logic [7:0]  core_stalled;
  logic [3:0]  verify_stalled;
  logic        core_cfg_rst_n;
  logic        core_rst_n;
  logic        verify_rst_n;
  logic        bridge_rst_n;
  logic [3:0]  rx_arst_n;
  logic [3:0]  rx_clock_alive;
  logic        flow_clear_req;
  logic        heartbeat;
  logic [1:0][31:0] heartbeat_counters;

  clock_reset u_clock_reset (
    .osc_clk(osc_25m), .bridge_clk(usb_clk), .rx_clk,
    .ref_clk, .core_clk, .tx_shift_clk, .verify_clk, .pll_lock,
    .heartbeat_enable, .port_enable, .core_stalled, .verify_stalled,
    .core_cfg_rst_n, .core_rst_n, .verify_rst_n, .bridge_rst_n, .rx_arst_n,
    .rx_clock_alive, .flow_clear_req, .heartbeat, .counters(heartbeat_counters));

  // one watched stage in core_clk
  logic stage_busy = 1'b0;
  logic stage_progress = 1'b0;

  stall_watch #(.LIMIT(8000)) u_watch (
    .clk(core_clk), .rst_n(core_rst_n), .busy(stage_busy), .progress(stage_progress),
    .stalled(core_stalled[3]));

  assign core_stalled[2:0] = '0;
  assign core_stalled[7:4] = '0;
  assign verify_stalled    = '0;

  // export bytes from verify_clk
  logic       exp_push = 1'b0;
  logic [7:0] exp_byte = '0;
  logic       exp_room;
  logic       cross_valid;
  logic [7:0] cross_data;
  logic       cross_ready;
  logic       cross_cut;
  logic       up_valid;
  logic [7:0] up_data;
  logic       up_ready;
  logic       up_last;

  // a reset of the export side alone, and the planted framer that ignores it
  logic export_rst_n = 1'b1;
  bit   cut_hidden = 1'b0;

  cdc_fifo #(.WIDTH(8), .DEPTH_LOG2(5)) u_export_fifo (
    .wr_clk(verify_clk), .wr_rst_n(verify_rst_n && export_rst_n),
    .wr_valid(exp_push), .wr_data(exp_byte), .wr_ready(exp_room),
    .wr_in_reset(), .wr_level(),
    .rd_clk(usb_clk), .rd_rst_n(bridge_rst_n),
    .rd_valid(cross_valid), .rd_data(cross_data), .rd_ready(cross_ready),
    .rd_in_reset(cross_cut));

  shell_export_framer u_framer (
    .clk(usb_clk), .rst_n(bridge_rst_n),
    .in_valid(cross_valid), .in_data(cross_data), .in_ready(cross_ready),
    .in_cut(cross_cut && !cut_hidden),
    .out_valid(up_valid), .out_data(up_data), .out_last(up_last), .out_ready(up_ready));

  // bridge and registers
  logic         reg_req_valid;
  reg_req_t     reg_req;
  logic         reg_req_ready;
  logic         reg_rsp_valid;
  reg_rsp_t     reg_rsp;
  logic         reg_rsp_ready;
  logic         tbl_valid;
  table_write_t tbl;
  logic         tbl_ready;
  logic         command_error;

  host_bridge u_bridge (
    .bridge_clk(usb_clk), .bridge_rst_n,
    .usb_data, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n,
    .reg_req_valid, .reg_req, .reg_req_ready, .reg_rsp_valid, .reg_rsp, .reg_rsp_ready,
    .tbl_valid, .tbl, .tbl_ready,
    .exp_valid(up_valid), .exp_data(up_data), .exp_last(up_last), .exp_ready(up_ready),
    .command_error);

  logic        inspect_enable;
  logic        overload_drop;
  logic [15:0] guard_limit;
  logic        flow_clear_start;
  logic        quiescent = 1'b0;
  logic        flow_clear_busy = 1'b0;
  logic        m_tbl_we;
  logic [1:0]  m_tbl_sel;
  logic [9:0]  m_tbl_addr;
  logic [34:0] m_tbl_data;
  logic        s_tbl_we;
  logic [14:0] s_tbl_addr;
  logic [35:0] s_tbl_data;

  logic [3:0][7:0][31:0]  mac_counters;
  logic [3:0][14:0][31:0] parser_counters;
  logic [11:0][31:0]      flow_counters;
  logic [3:0][3:0][31:0]  egress_counters;
  logic [8:0][31:0]       dispatch_counters;
  logic [2:0][31:0]       arbiter_counters;
  logic [3:0][31:0]       export_counters;

  control_regs #(.SENSOR(SENSOR)) u_regs (
    .bridge_clk(usb_clk), .bridge_rst_n, .core_clk, .core_rst_n, .core_cfg_rst_n,
    .verify_clk, .verify_rst_n,
    .reg_req_valid, .reg_req, .reg_req_ready, .reg_rsp_valid, .reg_rsp, .reg_rsp_ready,
    .tbl_valid, .tbl, .tbl_ready, .command_error,
    .inspect_enable, .overload_drop, .heartbeat_enable, .port_enable, .guard_limit,
    .flow_clear_start,
    .quiescent, .pll_lock, .heartbeat, .flow_clear_busy, .rx_clock_alive, .rx_running(rx_arst_n),
    .m_tbl_we, .m_tbl_sel, .m_tbl_addr, .m_tbl_data, .s_tbl_we, .s_tbl_addr, .s_tbl_data,
    .mac_counters, .parser_counters, .flow_counters, .egress_counters,
    .dispatch_counters, .arbiter_counters, .export_counters, .heartbeat_counters);

  // Every counter restarts from zero with its domain and counts up, every other cycle, to a
  // value that carries its own register address. The slow step keeps a counter below 256 until
  // the scan reloads its slot, which can take two passes after a datapath reset.
  function automatic logic [31:0] marker(input int addr);
    return 32'h0000_1000 | 32'(addr);
  endfunction

  logic [31:0] core_count;
  logic [31:0] verify_count;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) core_count <= '0;
    else             core_count <= core_count + 1'b1;

  always_ff @(posedge verify_clk or negedge verify_rst_n)
    if (!verify_rst_n) verify_count <= '0;
    else               verify_count <= verify_count + 1'b1;

  function automatic logic [31:0] count_to(input int addr, input logic [31:0] count);
    return count[31:1] < marker(addr) ? count[31:1] : marker(addr);
  endfunction

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 8; i++)  mac_counters[p][i]    = count_to('h100 + 'h20 * p + 4 * i, core_count);
      for (int i = 0; i < 15; i++) parser_counters[p][i] = count_to('h200 + 'h40 * p + 4 * i, core_count);
      for (int i = 0; i < 4; i++)  egress_counters[p][i] = count_to('h500 + 'h10 * p + 4 * i, core_count);
    end
    for (int i = 0; i < 12; i++) flow_counters[i]     = count_to('h300 + 4 * i, core_count);
    for (int i = 0; i < 9; i++)  dispatch_counters[i] = count_to('h400 + 4 * i, verify_count);
    for (int i = 0; i < 3; i++)  arbiter_counters[i]  = count_to('h480 + 4 * i, verify_count);
    for (int i = 0; i < 4; i++)  export_counters[i]   = count_to('h600 + 4 * i, verify_count);
    if (fault == "counter")  mac_counters[2][3]   ^= 32'h10;
    if (fault == "snapshot") dispatch_counters[7] ^= 32'h10;
  end

  // checks
  task automatic check(input bit ok, input string name, input string message);
    if (!ok) begin
      $display("FAIL %s: %s at %0.3f us", name, message, $realtime / 1000.0);
      $finish;
      // the caller goes no further while the simulation ends
      #1;
    end
  endtask

  // table writes seen by the matchers and the store
  int          matcher_writes = 0;
  logic [46:0] matcher_log[$];
  int          store_writes = 0;
  logic [50:0] store_log[$];

  always @(posedge core_clk)
    if (m_tbl_we) begin
      matcher_writes++;
      matcher_log.push_back({m_tbl_sel, m_tbl_addr, m_tbl_data});
    end

  always @(posedge verify_clk)
    if (s_tbl_we) begin
      store_writes++;
      store_log.push_back({s_tbl_addr, s_tbl_data});
    end

  // upstream packets in the order the bridge chip took them
  logic [7:0] upstream_kinds[$];
  int         upstream_need = 0;
  int         upstream_have = 0;
  logic [7:0] upstream_head[6];

  always @(posedge usb_clk)
    if (!usb_wr_n && !usb_txe_n) begin
      if (upstream_have < 6) upstream_head[upstream_have] = usb_data;
      if (upstream_have == 0) begin
        upstream_kinds.push_back(usb_data);
        upstream_need = usb_data == 8'hA1 ? 6 : usb_data == 8'hB1 ? 11 :
                        usb_data == 8'hB3 ? 4 : 6;
      end
      upstream_have++;
      if (upstream_have == 6 && upstream_head[0] == 8'hB2)
        upstream_need = 6 + int'({usb_data, upstream_head[4]});
      if (upstream_have == upstream_need) upstream_have = 0;
    end

  // host access
  task automatic read_register(input logic [15:0] addr, output logic [31:0] data,
                               output logic [7:0] status);
    int  count_before = u_host.response_data.size();
    real deadline = $realtime + 200_000.0;
    u_host.send('{8'h52, addr[7:0], addr[15:8]});
    while (u_host.response_data.size() == count_before && $realtime < deadline) @(posedge usb_clk);
    check(u_host.response_data.size() > count_before, "response",
          $sformatf("no response to a read of %04x", addr));
    data   = u_host.response_data.pop_back();
    status = u_host.response_status.pop_back();
  endtask

  task automatic expect_register(input logic [15:0] addr, input logic [31:0] expected,
                                 input string name);
    logic [31:0] data;
    logic [7:0]  status;
    read_register(addr, data, status);
    check(status == 8'd0 && data == expected, name,
          $sformatf("read %04x gave status %0d data %08x, expected %08x", addr, status, data,
                    expected));
  endtask

  task automatic write_register(input logic [15:0] addr, input logic [31:0] data);
    u_host.write_reg(addr, data);
  endtask

  task automatic table_write(input logic [7:0] table_id, input logic [23:0] addr,
                             input logic [63:0] words[$]);
    logic [7:0] stream[$];
    stream = '{8'h54, table_id, addr[7:0], addr[15:8], addr[23:16],
              8'(words.size()), 8'(words.size() >> 8)};
    foreach (words[i]) for (int b = 0; b < 8; b++) stream.push_back(words[i][8*b +: 8]);
    u_host.send(stream);
  endtask

  task automatic export_packet(input logic [7:0] bytes[$]);
    foreach (bytes[i]) begin
      @(posedge verify_clk);
      while (!exp_room) @(posedge verify_clk);
      exp_push <= 1'b1;
      exp_byte <= bytes[i];
      @(posedge verify_clk);
      exp_push <= 1'b0;
    end
  endtask

  // one byte offered on every verify_clk edge, faster than the bridge chip takes them
  // the stream changes at falling edges only, where exp_room shows what the next rising edge sees
  task automatic export_stream(input logic [7:0] bytes[$]);
    int sent = 0;
    bit room;
    @(negedge verify_clk);
    exp_push <= 1'b1;
    exp_byte <= bytes[0];
    while (sent < bytes.size()) begin
      room = exp_room;
      @(negedge verify_clk);
      if (room) begin
        sent++;
        if (sent < bytes.size()) exp_byte <= bytes[sent];
      end
    end
    exp_push <= 1'b0;
  endtask

  // a batch of commands sent back to back, each read answered in order by its own register
  typedef struct {
    bit          write;
    logic [15:0] addr;
    logic [31:0] value;
    logic [7:0]  status;
  } access_t;

  function automatic access_t read_of(input logic [15:0] addr, input logic [31:0] value,
                                      input logic [7:0] status = 8'd0);
    return '{write: 1'b0, addr: addr, value: value, status: status};
  endfunction

  function automatic access_t write_of(input logic [15:0] addr, input logic [31:0] value);
    return '{write: 1'b1, addr: addr, value: value, status: 8'd0};
  endfunction

  task automatic run_batch(input access_t batch[$], input string name, input real limit_us);
    logic [7:0] stream[$];
    int         reads = 0;
    int         answer = 0;
    realtime    deadline;

    check(u_host.response_data.size() == 0, name, "answers left over before a batch");
    foreach (batch[i]) begin
      if (batch[i].write)
        stream = {stream, 8'h57, batch[i].addr[7:0], batch[i].addr[15:8], batch[i].value[7:0],
                  batch[i].value[15:8], batch[i].value[23:16], batch[i].value[31:24]};
      else begin
        stream = {stream, 8'h52, batch[i].addr[7:0], batch[i].addr[15:8]};
        reads++;
      end
    end
    u_host.send(stream);

    deadline = $realtime + limit_us * 1000.0;
    while (u_host.response_data.size() < reads && $realtime < deadline) @(posedge usb_clk);
    check(u_host.response_data.size() == reads, name,
          $sformatf("%0d of %0d reads answered", u_host.response_data.size(), reads));
    if (u_host.response_data.size() != reads) return;

    foreach (batch[i]) begin
      logic [31:0] value;
      logic [7:0]  status;
      bit          right;
      if (batch[i].write) continue;
      value  = u_host.response_data.pop_front();
      status = u_host.response_status.pop_front();
      right  = status == batch[i].status && (status != 8'd0 || value == batch[i].value);
      check(right, name,
            $sformatf("read %0d of %04x answered status %0d data %08x, expected status %0d data %08x",
                      answer, batch[i].addr, status, value, batch[i].status, batch[i].value));
      if (!right) return;
      answer++;
    end
  endtask

  // heartbeat edges
  realtime beat_last = 0.0;
  int      beat_edges = 0;

  always @(heartbeat) begin
    beat_last = $realtime;
    beat_edges++;
  end

  task automatic wait_us(input real us);
    #(us * 1000.0);
  endtask

  task automatic expect_beating(input real within_us, input string name);
    int      edges;
    realtime deadline = $realtime + within_us * 1000.0;
    while ($realtime < deadline && !($realtime - beat_last < 60_000.0 && beat_edges > 2))
      #1000;
    edges = beat_edges;
    wait_us(210.0);
    check(beat_edges - edges >= 4 && beat_edges - edges <= 5, name,
          $sformatf("%0d heartbeat edges in 210 us", beat_edges - edges));
  endtask

  task automatic expect_stopped(input realtime since, input string name);
    realtime deadline = since + 1_000_000.0;
    while ($realtime < deadline && $realtime - beat_last < 60_000.0) #1000;
    check($realtime - beat_last >= 60_000.0, name, "heartbeat still running 1 ms after the fault");
    check(beat_last - since < 1_000_000.0, name, "heartbeat edge after the limit");
  endtask

  int clear_requests = 0;
  always @(posedge core_clk) if (flow_clear_req) clear_requests++;

  logic [7:0]  cfg_status;
  logic [31:0] data;

  initial begin
    void'($value$plusargs("fault=%s", fault));
    u_host.slow_percent = 0;

    wait (core_cfg_rst_n && bridge_rst_n);
    wait_us(2.0);

    // identity and configuration
    expect_register(fault == "id" ? 16'h0004 : 16'h0000, 32'h4950_5300 | 32'(SENSOR), "id");
    expect_register(16'h0004, 32'h0000_00F0, "control");
    expect_register(16'h0014, 32'd4750, "guard_limit");
    if (fault == "control") u_host.send('{8'h58, 8'h04, 8'h00, 8'hF5, 8'h00, 8'h00, 8'h00});
    else                    write_register(16'h0004, 32'h0000_00F1);
    write_register(16'h000C, 32'h5A5A_1234);
    expect_register(16'h0004, 32'h0000_00F1, "control");
    check(inspect_enable && port_enable == 4'hF && !heartbeat_enable, "control",
          "configuration outputs do not follow CONTROL");
    expect_register(16'h000C, 32'h5A5A_1234, "scratch");
    write_register(16'h0014, 32'd4000);
    expect_register(16'h0014, 32'd4000, "guard_limit");

    // an address without a register answers status 1
    read_register(fault == "unmapped" ? 16'h0014 : 16'h0020, data, cfg_status);
    check(cfg_status == 8'd1, "unmapped", $sformatf("status %0d for an empty address", cfg_status));
    read_register(16'h0102, data, cfg_status);
    check(cfg_status == 8'd1, "unmapped", "unaligned address answered");

    // counters of both domains, once they have all reached their markers
    wait_us(250.0);
    for (int p = 0; p < 4; p++) begin
      expect_register(16'(16'h100 + 16'h20 * p + 4 * 3), marker('h100 + 'h20 * p + 12), "counter");
      expect_register(16'(16'h200 + 16'h40 * p + 4 * 14), marker('h200 + 'h40 * p + 56), "counter");
      expect_register(16'(16'h500 + 16'h10 * p + 4), marker('h500 + 'h10 * p + 4), "counter");
    end
    expect_register(16'h032C, marker('h32C), "counter");
    for (int i = 0; i < 9; i++) expect_register(16'(16'h400 + 4 * i), marker('h400 + 4 * i), "snapshot");
    expect_register(16'h0488, marker('h488), "snapshot");
    expect_register(16'h060C, marker('h60C), "snapshot");
    read_register(16'h0424, data, cfg_status);
    check(cfg_status == 8'd1, "unmapped", "dispatch block answered past its end");

    // every hole of the MAC page, and the first and last hole of the other pages
    begin
      logic [15:0] holes[$];
      for (int a = 'h180; a < 'h200; a += 4) holes.push_back(16'(a));
      holes = {holes, 16'h0020, 16'h00FC, 16'h023C, 16'h02FC, 16'h0330, 16'h03FC, 16'h0424,
               16'h047C, 16'h048C, 16'h04FC, 16'h0540, 16'h05FC, 16'h0610, 16'h06FC, 16'h0708,
               16'h07FC, 16'h0800, 16'hFFFC};
      foreach (holes[i]) begin
        read_register(holes[i], data, cfg_status);
        check(cfg_status == 8'd1, "unmapped",
              $sformatf("read %04x answered status %0d data %08x", holes[i], cfg_status, data));
      end
    end

    // a bad command byte is skipped and flagged
    u_host.send('{fault == "cmderr" ? 8'h00 : 8'h99});
    expect_register(16'h0000, 32'h4950_5300 | 32'(SENSOR), "command_error");
    read_register(16'h0008, data, cfg_status);
    check(data[9], "command_error", "STATUS.command_error not set");
    write_register(16'h0018, 32'd1);
    read_register(16'h0008, data, cfg_status);
    check(!data[9], "command_error", "STATUS_CLEAR left command_error set");

    // a register response waits for the export packet in progress, then goes first
    begin
      bit         framed;
      logic [7:0] frame[$];
      logic [7:0] alert[$];
      int         first;
      frame = '{8'hB2, 8'h01, 8'h34, 8'h12, 8'd200, 8'd0};
      for (int i = 0; i < 200; i++) frame.push_back(8'(i));
      alert = '{8'hB1, 8'h02, 8'h01, 8'h00, 8'h11, 8'h22, 8'h33, 8'h00, 8'h01, 8'h40, 8'h00};
      u_host.txe_hold = 1'b1;
      first = upstream_kinds.size();
      if (fault == "priority") begin
        u_host.send('{8'h52, 8'h00, 8'h00});
        wait_us(2.0);
      end
      // the framer passes a packet on only once it is whole, so the read waits for the frame
      framed = 1'b0;
      fork
        begin
          export_packet(frame);
          framed = 1'b1;
          export_packet(alert);
        end
      join_none
      wait (framed);
      wait_us(1.0);
      if (fault != "priority") u_host.send('{8'h52, 8'h00, 8'h00});
      wait_us(5.0);
      u_host.txe_hold = 1'b0;
      wait_us(30.0);
      check(upstream_kinds.size() - first == 3, "priority",
            $sformatf("%0d upstream packets", upstream_kinds.size() - first));
      check(upstream_kinds[first] == 8'hB2 && upstream_kinds[first+1] == 8'hA1 &&
            upstream_kinds[first+2] == 8'hB1, "priority",
            $sformatf("packet order %02x %02x %02x", upstream_kinds[first],
                      upstream_kinds[first+1], upstream_kinds[first+2]));
      check(u_host.frames == 1 && u_host.alerts == 1, "priority", "export packets not parsed");
      void'(u_host.response_data.pop_back());
      void'(u_host.response_status.pop_back());
    end

    // an export packet cut by a reset never reaches the host, and the next one is whole
    begin
      logic [7:0] frame[$];
      logic [7:0] alert[$];
      int         first;
      int         alerts;
      int         frames;
      frame = '{8'hB2, 8'h03, 8'h21, 8'h00, 8'd120, 8'd0};
      for (int i = 0; i < 120; i++) frame.push_back(8'(i));
      alert = '{8'hB1, 8'h03, 8'h22, 8'h00, 8'h44, 8'h55, 8'h66, 8'h00, 8'h00, 8'h40, 8'h00};
      cut_hidden = fault == "cut";
      first  = upstream_kinds.size();
      alerts = u_host.alerts;
      frames = u_host.frames;
      fork : cut_export
        export_packet(frame);
      join_none
      wait_us(0.5);
      disable cut_export;
      exp_push     <= 1'b0;
      export_rst_n <= 1'b0;
      wait_us(1.0);
      export_rst_n <= 1'b1;
      wait_us(1.0);
      export_packet(alert);
      wait_us(10.0);
      check(upstream_kinds.size() - first == 1 && upstream_kinds[first] == 8'hB1 &&
            u_host.alerts == alerts + 1 && u_host.frames == frames && !u_host.packet_open(), "cut",
            $sformatf("%0d packets, %0d alerts and %0d frames after a cut",
                      upstream_kinds.size() - first, u_host.alerts - alerts, u_host.frames - frames));
    end

    // cuts swept across the end of an alert and the frame behind it, short and long
    for (int step = 0; step < 24; step++) begin
      logic [7:0] frame[$];
      logic [7:0] alert[$];
      int         first;
      int         alerts;
      int         frames;
      int         whole;
      frame = '{8'hB2, 8'h02, 8'(step), 8'h00, 8'd24, 8'd0};
      for (int i = 0; i < 24; i++) frame.push_back(8'(i));
      alert = '{8'hB1, 8'h02, 8'(step), 8'h00, 8'h44, 8'h55, 8'h66, 8'h00, 8'h00, 8'h40, 8'h00};
      first      = upstream_kinds.size();
      alerts     = u_host.alerts;
      frames     = u_host.frames;
      cut_hidden = fault == "cutshort" && step % 2 == 0;
      fork : swept_export
        begin
          export_packet(alert);
          export_packet(frame);
        end
      join_none
      wait_us(0.15 + 0.0431 * step);
      disable swept_export;
      exp_push     <= 1'b0;
      export_rst_n <= 1'b0;
      wait_us(step % 2 == 0 ? 0.04 : 1.0);
      export_rst_n <= 1'b1;
      export_packet(alert);
      wait_us(10.0);
      // the first alert and the frame behind it arrive whole or not at all, the last alert always
      whole = upstream_kinds.size() - first;
      check(whole >= 1 && whole == u_host.alerts - alerts + u_host.frames - frames &&
            u_host.alerts - alerts <= 2 && u_host.frames - frames < u_host.alerts - alerts &&
            upstream_kinds[$] == 8'hB1 && !u_host.packet_open(), "cut",
            $sformatf("cut at step %0d: %0d packets, %0d alerts and %0d frames", step, whole,
                      u_host.alerts - alerts, u_host.frames - frames));
    end

    // batches answered in order while the upstream buffer is full
    begin
      access_t batch[$];
      batch = '{read_of(16'h0000, 32'h4950_5300 | 32'(SENSOR)), read_of(16'h0004, 32'h0000_00F1),
                read_of(16'h000C, 32'h5A5A_1234), write_of(16'h000C, 32'h0BAD_CAFE),
                read_of(16'h000C, 32'h0BAD_CAFE), read_of(16'h0180, 32'd0, 8'd1),
                read_of(16'h0014, 32'd4000), read_of(16'h010C, marker('h10C)),
                write_of(16'h0014, 32'd4001), read_of(16'h01E0, 32'd0, 8'd1),
                read_of(16'h0014, 32'd4001), write_of(16'h0014, 32'd4000),
                read_of(16'h0408, marker('h408)), read_of(16'h01FC, 32'd0, 8'd1),
                write_of(16'h000C, 32'h5A5A_1234), read_of(16'h000C, 32'h5A5A_1234)};
      u_host.txe_hold = 1'b1;
      fork
        begin
          wait_us(20.0);
          u_host.txe_hold = 1'b0;
        end
      join_none
      run_batch(batch, "batch", 200.0);
    end

    // batches under TXE# flow control
    u_host.slow_percent = 30;
    for (int round = 0; round < 12; round++) begin
      access_t     batch[$];
      access_t     pool[$];
      logic [31:0] scratch_now;
      scratch_now = 32'h5A5A_1234;
      pool = '{read_of(16'h0000, 32'h4950_5300 | 32'(SENSOR)), read_of(16'h0004, 32'h0000_00F1),
               read_of(16'h0014, 32'd4000), read_of(16'h0180, 32'd0, 8'd1),
               read_of(16'h01FC, 32'd0, 8'd1), read_of(16'h0020, 32'd0, 8'd1),
               read_of(16'h0164, marker('h164)), read_of(16'h0238, marker('h238)),
               read_of(16'h0304, marker('h304)), read_of(16'h0530, marker('h530)),
               read_of(16'h0604, marker('h604))};
      batch.delete();
      for (int i = $urandom_range(9, 5); i > 0; i--) begin
        int pick;
        pick = $urandom_range(pool.size());
        if (pick == pool.size()) begin
          scratch_now = $urandom();
          batch.push_back(write_of(16'h000C, scratch_now));
          batch.push_back(read_of(16'h000C, scratch_now));
        end else begin
          batch.push_back(pool[pick]);
        end
      end
      batch.push_back(write_of(16'h000C, 32'h5A5A_1234));
      batch.push_back(read_of(16'h000C, 32'h5A5A_1234));
      run_batch(batch, "batch", 300.0);
    end

    // batches while export packets go up, each answer waiting for the packet in progress
    begin
      logic [7:0] frame[$];
      logic [7:0] alert[$];
      int         alerts;
      int         frames;
      int         rounds_sent;
      bit         answered;
      frame = '{8'hB2, 8'h01, 8'h00, 8'h02, 8'h58, 8'h02};
      for (int i = 0; i < 600; i++) frame.push_back(8'(i * 7));
      alert = '{8'hB1, 8'h00, 8'h10, 8'h00, 8'h21, 8'h43, 8'h65, 8'h00, 8'h00, 8'h40, 8'h00};
      alerts      = u_host.alerts;
      frames      = u_host.frames;
      rounds_sent = 0;
      answered    = 1'b0;
      fork
        while (!answered) begin
          export_packet(frame);
          for (int j = 0; j < 6; j++) export_packet(alert);
          rounds_sent++;
        end
      join_none
      for (int round = 0; round < 6; round++) begin
        access_t batch[$];
        while (!u_host.packet_open()) @(posedge usb_clk);
        batch = '{read_of(16'h0004, 32'h0000_00F1), read_of(16'h0160, marker('h160)),
                  write_of(16'h000C, 32'(round)), read_of(16'h000C, 32'(round)),
                  read_of(16'h0180, 32'd0, 8'd1), read_of(16'h0000, 32'h4950_5300 | 32'(SENSOR)),
                  read_of(16'h0484, marker('h484)), read_of(16'h01E0, 32'd0, 8'd1),
                  read_of(16'h0014, 32'd4000)};
        run_batch(batch, "batch", 300.0);
      end
      answered = 1'b1;
      wait_us(200.0);
      check(u_host.frames == frames + rounds_sent && u_host.alerts == alerts + 6 * rounds_sent &&
            !u_host.packet_open(), "batch",
            $sformatf("%0d frames and %0d alerts of %0d and %0d after the batches",
                      u_host.frames - frames, u_host.alerts - alerts, rounds_sent, 6 * rounds_sent));
      write_register(16'h000C, 32'h5A5A_1234);
    end
    u_host.slow_percent = 0;

    // a batch while export bytes keep the upstream bus busy with TXE# low
    begin
      logic [7:0] frame[$];
      int         frames;
      int         streamed;
      bit         answered;
      frame = '{8'hB2, 8'h03, 8'h00, 8'h03, 8'hE8, 8'h03};
      for (int i = 0; i < 1000; i++) frame.push_back(8'(i * 3));
      frames   = u_host.frames;
      streamed = 0;
      answered = 1'b0;
      fork
        while (!answered) begin
          export_stream(frame);
          streamed++;
        end
      join_none
      wait_us(40.0);
      run_batch('{read_of(16'h0000, 32'h4950_5300 | 32'(SENSOR)), read_of(16'h0180, 32'd0, 8'd1),
                  write_of(16'h000C, 32'h0000_5EED), read_of(16'h000C, 32'h0000_5EED),
                  read_of(16'h0004, 32'h0000_00F1)}, "batch", 150.0);
      answered = 1'b1;
      wait_us(200.0);
      check(u_host.frames == frames + streamed && !u_host.packet_open(), "batch",
            $sformatf("%0d of %0d streamed frames arrived", u_host.frames - frames, streamed));
      write_register(16'h000C, 32'h5A5A_1234);
    end

    // table words are refused until quiescent, which needs inspection off
    write_register(16'h0004, 32'h0000_00F0);
    quiescent = fault == "refuse";
    table_write(8'd0, 24'd5, '{64'h1_2345_6789, 64'h2_3456_789A});
    wait_us(5.0);
    expect_register(16'h001C, 32'd2, "refuse");
    read_register(16'h0008, data, cfg_status);
    check(data[8] && !data[0], "refuse", "STATUS.table_error not set");
    check(matcher_writes == 0, "refuse", "a refused word reached the matchers");

    quiescent = fault != "table";
    wait_us(1.0);
    table_write(8'd1, 24'd7, '{64'h5_0000_0001, 64'h7_0000_0002});
    table_write(8'd3, 24'd100, '{64'hA_0000_0003, 64'h0_0000_0004, 64'hF_FFFF_FFFF});
    wait_us(5.0);
    check(matcher_writes == 2 && store_writes == 3, "table",
          $sformatf("%0d matcher and %0d store writes", matcher_writes, store_writes));
    check(matcher_log[0] == {2'd1, 10'd7, 35'h5_0000_0001} &&
          matcher_log[1] == {2'd1, 10'd8, 35'h7_0000_0002}, "table", "matcher word wrong");
    check(store_log[0] == {15'd100, 36'hA_0000_0003} && store_log[2] == {15'd102, 36'hF_FFFF_FFFF},
          "table", "store word wrong");
    table_write(8'd3, 24'(store_words(SENSOR)), '{64'h1});
    wait_us(5.0);
    expect_register(16'h001C, 32'd3, "table");
    write_register(16'h0018, 32'd1);
    read_register(16'h0008, data, cfg_status);
    check(!data[8] && data[0] && data[1] && data[7:4] == 4'hF, "status",
          $sformatf("STATUS %08x", data));

    // table words right behind the write that enables inspection
    // The bridge waits for the answer to the write, so the first word is decided about 46 core_clk
    // cycles after inspect_enable rises. quiescent is therefore held high here, as a datapath level
    // that has not fallen yet, and only inspect_enable can refuse the words.
    begin
      int matchers;
      int stores;
      matchers = matcher_writes;
      stores   = store_writes;
      write_register(16'h0004, 32'h0000_00F1);
      table_write(8'd2, 24'd9, '{64'h3_0000_0005});
      table_write(8'd3, 24'd200, '{64'h6_0000_0006});
      wait_us(5.0);
      check(matcher_writes == matchers && store_writes == stores, "inspect",
            $sformatf("%0d matcher and %0d store writes while inspection was on",
                      matcher_writes - matchers, store_writes - stores));
      expect_register(16'h001C, 32'd5, "inspect");
      read_register(16'h0008, data, cfg_status);
      check(data[8], "inspect", "STATUS.table_error not set");
      write_register(16'h0004, 32'h0000_00F0);
      write_register(16'h0018, 32'd1);
      read_register(16'h0008, data, cfg_status);
      check(!data[8], "inspect", "STATUS_CLEAR left table_error set");
    end

    // heartbeat after 1 ms of health
    if (fault != "beat") write_register(16'h0004, 32'h0000_00F4);
    expect_beating(1200.0, "beat");
    read_register(16'h0008, data, cfg_status);
    check(data[2], "beat", "STATUS.heartbeat not set while beating");

    // stalled stage
    begin
      realtime start;
      int      clears;
      check(clear_requests == 1, "power_on_clear",
            $sformatf("%0d flow-table clears before the first datapath reset", clear_requests));
      start  = $realtime;
      clears = clear_requests;
      stage_busy = 1'b1;
      while (core_rst_n && $realtime < start + 300_000.0) begin
        @(posedge core_clk);
        stage_progress = fault == "stall";
      end
      stage_busy = 1'b0;
      stage_progress = 1'b0;
      check(!core_rst_n && !verify_rst_n, "stall", "no datapath reset after a stall");
      check($realtime - start > 63_000.0 && $realtime - start < 120_000.0, "stall",
            "stall detected outside 64 us");
      expect_stopped(start, "stall");
      expect_beating(1300.0, "stall");
      check(clear_requests == clears, "stall_clear", "flow-table clear after a stall reset");
      expect_register(16'h0704, 32'd1, "stall");
      expect_register(16'h0700, 32'h0000_0800, "stall");

      // the counters restarted with the datapath reset and have reached their markers again
      expect_register(16'h0124, marker('h124), "counter");
      expect_register(16'h0130, marker('h130), "counter");
      expect_register(16'h0294, marker('h294), "counter");
      expect_register(16'h0420, marker('h420), "snapshot");
      expect_register(16'h0484, marker('h484), "snapshot");
    end

    // lost receive clock on an enabled port
    begin
      realtime start;
      if (fault == "rxloss") write_register(16'h0004, 32'h0000_00B4);
      wait_us(5.0);
      start = $realtime;
      rx_run[2] = 1'b0;
      expect_stopped(start, "rxloss");
      check(!rx_arst_n[2] && rx_arst_n[1], "rxloss", "receive reset not on the lost port alone");
      wait_us(100.0);
      start = $realtime;
      rx_run[2] = 1'b1;
      wait (rx_arst_n[2] || $realtime > start + 2_000_000.0);
      check($realtime - start > 1_000_000.0 && $realtime - start < 1_100_000.0, "rxloss",
            $sformatf("receive reset released %0.1f us after the clock", ($realtime - start) / 1000.0));
      expect_beating(1300.0, "rxloss");
      expect_register(16'h0700, 32'h0000_0040, "rxloss");
    end

    // lost lock
    begin
      realtime start;
      int      clears;
      start  = $realtime;
      clears = clear_requests;
      if (fault != "lock") u_clock_reset.u_pll.lose_lock = 1'b1;
      wait_us(20.0);
      u_clock_reset.u_pll.lose_lock = 1'b0;
      check(fault == "lock" || !core_rst_n, "lock", "PLL domains not held");
      expect_stopped(start, "lock");
      wait_us(10.0);
      check(clear_requests == clears + 1, "lock", "no flow-table clear after relock");
      expect_beating(1300.0, "lock");
      expect_register(16'h0704, 32'd3, "lock");
      expect_register(16'h0700, 32'h0000_0001, "lock");
      check(core_cfg_rst_n, "lock", "configuration reset by a lost lock");
      expect_register(16'h000C, 32'h5A5A_1234, "lock");
    end

    check(errors == 0, "host", $sformatf("%0d errors from the bridge chip model", errors));
    $display("PASS tb_shell SENSOR=%0d at %0.3f us", SENSOR, $realtime / 1000.0);
    $finish;
  end

  initial begin
    #20_000_000;
    $display("FAIL timeout: simulation limit reached");
    $finish;
  end

endmodule
