module control_regs
  import ips_pkg::*;
#(
  parameter bit SENSOR = 1'b0
) (
  input  logic          bridge_clk,
  input  logic          bridge_rst_n,
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          core_cfg_rst_n,
  input  logic          verify_clk,
  input  logic          verify_rst_n,

  // from the bridge (bridge_clk)
  input  logic          reg_req_valid,
  input  reg_req_t      reg_req,
  output logic          reg_req_ready,
  output logic          reg_rsp_valid,
  output reg_rsp_t      reg_rsp,
  input  logic          reg_rsp_ready,
  input  logic          tbl_valid,
  input  table_write_t  tbl,
  output logic          tbl_ready,
  input  logic          command_error,

  // configuration (core_clk), kept through datapath resets
  output logic          inspect_enable,
  output logic          overload_drop,
  output logic          heartbeat_enable,
  output logic [3:0]    port_enable,
  output logic [15:0]   guard_limit,
  output logic          flow_clear_start,

  // status
  input  logic          quiescent,
  input  logic          pll_lock,
  input  logic          heartbeat,
  input  logic          flow_clear_busy,
  input  logic [3:0]    rx_clock_alive,
  input  logic [3:0]    rx_running,

  // table writes
  output logic          m_tbl_we,
  output logic [1:0]    m_tbl_sel,
  output logic [9:0]    m_tbl_addr,
  output logic [34:0]   m_tbl_data,
  output logic          s_tbl_we,
  output logic [14:0]   s_tbl_addr,
  output logic [35:0]   s_tbl_data,

  // counters, core_clk unless marked
  input  logic [3:0][7:0][31:0]   mac_counters,
  input  logic [3:0][14:0][31:0]  parser_counters,
  input  logic [11:0][31:0]       flow_counters,
  input  logic [3:0][3:0][31:0]   egress_counters,
  input  logic [8:0][31:0]        dispatch_counters,
  input  logic [2:0][31:0]        arbiter_counters,
  input  logic [3:0][31:0]        export_counters,
  input  logic [1:0][31:0]        heartbeat_counters
);

  localparam int STORE_DEPTH = store_words(SENSOR);

  localparam logic [15:0] A_ID           = 16'h0000;
  localparam logic [15:0] A_CONTROL      = 16'h0004;
  localparam logic [15:0] A_STATUS       = 16'h0008;
  localparam logic [15:0] A_SCRATCH      = 16'h000C;
  localparam logic [15:0] A_FLOW_CLEAR   = 16'h0010;
  localparam logic [15:0] A_GUARD_LIMIT  = 16'h0014;
  localparam logic [15:0] A_STATUS_CLEAR = 16'h0018;
  localparam logic [15:0] A_TABLE_ERRORS = 16'h001C;

  // only the low bits of a counter are read, so it must move by less than 2^NARROW
  // between two visits of its slot, or 2^WIDE for the byte counts and for the verify_clk
  // counts that step by more than one
  localparam int NARROW = 8;
  localparam int WIDE   = 12;

  // commands keep their order through one crossing, a table word as {1, fits, table[1:0],
  // addr[14:0], data[35:0]}, as no table is wider than 36 bits and no id above 3 fits
  logic        cmd_valid;
  logic [54:0] cmd;
  logic        cmd_ready;
  logic        cmd_is_table;
  reg_req_t    cmd_reg;
  logic        tbl_fits;

  assign tbl_fits = tbl.table_id < 8'd4 && tbl.addr < 24'(tbl.table_id == 8'd3 ? STORE_DEPTH : 1024);

  cdc_fifo #(.WIDTH(55), .DEPTH_LOG2(4)) u_cmd_fifo (
    .wr_clk(bridge_clk), .wr_rst_n(bridge_rst_n),
    .wr_valid(reg_req_valid || tbl_valid),
    .wr_data(tbl_valid ? {1'b1, tbl_fits, tbl.table_id[1:0], tbl.addr[14:0], tbl.data[35:0]}
                       : {6'd0, reg_req}),
    .wr_ready(reg_req_ready), .wr_in_reset(), .wr_level(),
    .rd_clk(core_clk), .rd_rst_n(core_cfg_rst_n),
    .rd_valid(cmd_valid), .rd_data(cmd), .rd_ready(cmd_ready), .rd_in_reset());

  assign tbl_ready    = reg_req_ready;
  assign cmd_is_table = cmd[54];
  assign cmd_reg      = cmd[$bits(reg_req_t)-1:0];

  logic     rsp_push;
  reg_rsp_t rsp;
  logic     rsp_room;

  cdc_fifo #(.WIDTH($bits(reg_rsp_t)), .DEPTH_LOG2(2)) u_rsp_fifo (
    .wr_clk(core_clk), .wr_rst_n(core_cfg_rst_n),
    .wr_valid(rsp_push), .wr_data(rsp), .wr_ready(rsp_room), .wr_in_reset(), .wr_level(),
    .rd_clk(bridge_clk), .rd_rst_n(bridge_rst_n),
    .rd_valid(reg_rsp_valid), .rd_data(reg_rsp), .rd_ready(reg_rsp_ready), .rd_in_reset());

  logic command_error_core;

  cdc_pulse u_error_pulse (
    .src_clk(bridge_clk), .src_rst_n(bridge_rst_n), .src_pulse(command_error),
    .dst_clk(core_clk), .dst_rst_n(core_cfg_rst_n), .dst_pulse(command_error_core));

  // status inputs into core_clk
  logic        pll_lock_s;
  logic        beat_s;
  logic        beat_q;
  logic [3:0]  rx_alive_s;
  logic [3:0]  rx_running_s;
  logic [13:0] beat_age;
  logic        beat_running;

  cdc_sync u_lock_sync (.clk(core_clk), .rst_n(core_cfg_rst_n), .d(pll_lock), .q(pll_lock_s));
  cdc_sync u_beat_sync (.clk(core_clk), .rst_n(core_cfg_rst_n), .d(heartbeat), .q(beat_s));
  cdc_sync #(.WIDTH(4)) u_alive_sync (
    .clk(core_clk), .rst_n(core_cfg_rst_n), .d(rx_clock_alive), .q(rx_alive_s));
  cdc_sync #(.WIDTH(4)) u_running_sync (
    .clk(core_clk), .rst_n(core_cfg_rst_n), .d(rx_running), .q(rx_running_s));

  // running means a heartbeat edge in the last 100 us
  always_ff @(posedge core_clk or negedge core_cfg_rst_n)
    if (!core_cfg_rst_n) begin
      beat_q   <= 1'b0;
      beat_age <= 14'd12500;
    end else begin
      beat_q <= beat_s;
      if (beat_s != beat_q)
        beat_age <= '0;
      else if (beat_age != 14'd12500)
        beat_age <= beat_age + 1'b1;
    end

  assign beat_running = beat_age != 14'd12500;

  // register decode
  logic [15:0] rd_addr;
  logic [31:0] rd_word;
  logic        rd_known;
  logic [31:0] control;
  logic [31:0] status;
  logic [31:0] scratch;
  logic [31:0] table_errors;
  logic        table_error;
  logic        command_error_seen;

  // datapath levels
  // A datapath reset clears quiescent and the clear flags at any point of a core_clk cycle, but
  // not the registers here, so each level settles in one flop before any decision uses it.
  logic quiescent_settled;
  logic clear_busy_settled;

  always_ff @(posedge core_clk or negedge core_cfg_rst_n)
    if (!core_cfg_rst_n) begin
      quiescent_settled  <= 1'b0;
      clear_busy_settled <= 1'b0;
    end else begin
      quiescent_settled  <= quiescent;
      clear_busy_settled <= flow_clear_busy;
    end

  assign control = {24'd0, port_enable, 1'b0, heartbeat_enable, overload_drop, inspect_enable};
  assign status  = {18'd0, rx_running_s, command_error_seen, table_error, rx_alive_s,
                    clear_busy_settled, beat_running, pll_lock_s, quiescent_settled};

  always_comb begin
    rd_word  = '0;
    rd_known = 1'b0;
    if (rd_addr[1:0] == 2'd0) begin
      unique casez (rd_addr)
        A_ID:           begin rd_word = 32'h4950_5300 | 32'(SENSOR); rd_known = 1'b1; end
        A_CONTROL:      begin rd_word = control;                     rd_known = 1'b1; end
        A_STATUS:       begin rd_word = status;                      rd_known = 1'b1; end
        A_SCRATCH:      begin rd_word = scratch;                     rd_known = 1'b1; end
        A_FLOW_CLEAR:   rd_known = 1'b1;
        A_GUARD_LIMIT:  begin rd_word = 32'(guard_limit);            rd_known = 1'b1; end
        A_STATUS_CLEAR: rd_known = 1'b1;
        A_TABLE_ERRORS: begin rd_word = table_errors;                rd_known = 1'b1; end
        16'h07??: begin
          rd_word  = heartbeat_counters[rd_addr[2]];
          rd_known = rd_addr[7:3] == '0;
        end
        default: ;
      endcase
    end
  end

  // counter slots: 0x00 MAC, 0x20 FLOW, 0x30 EGRESS, 0x40 PARSER, 0x80 verify_clk blocks
  function automatic logic [8:0] counter_slot(input logic [15:0] a);
    logic       hit;
    logic [7:0] slot;
    hit  = 1'b0;
    slot = '0;
    if (a[1:0] == 2'd0) begin
      unique case (a[15:8])
        8'h01: begin hit = !a[7];                slot = {3'b000, a[6:2]};           end
        8'h02: begin hit = a[5:2] != 4'd15;      slot = {2'b01, a[7:2]};            end
        8'h03: begin hit = a[7:2] < 6'd12;       slot = {4'b0010, a[5:2]};          end
        8'h05: begin hit = a[7:6] == 2'd0;       slot = {4'b0011, a[5:2]};          end
        8'h04:
          if (!a[7]) begin
            hit  = a[6:2] < 5'd9;
            slot = {4'b1000, a[5:2]};
          end else begin
            hit  = a[6:4] == 3'd0 && a[3:2] != 2'd3;
            slot = {4'b1000, 4'd9 + 4'(a[3:2])};
          end
        8'h06: begin hit = a[7:4] == 4'd0;       slot = {4'b1000, 2'b11, a[3:2]};   end
        default: ;
      endcase
    end
    return {hit, slot};
  endfunction

  // results of the counter scan below
  logic        s5_valid;
  logic [7:0]  s5_slot;
  logic [31:0] s5_total;

  // command handling
  typedef enum logic [2:0] {
    REG_IDLE, REG_READ, REG_COUNTER, REG_RESPOND, REG_STORE
  } reg_state_e;

  reg_state_e  state;
  logic [7:0]  wait_slot;
  logic [11:0] wait_cycles;
  logic [8:0]  cmd_slot;
  logic        store_push;
  logic        store_room;
  logic        store_done;
  logic        table_ok;

  assign cmd_slot   = counter_slot(cmd_reg.addr);
  // the settled level lags a cycle, so an inspection just enabled is also checked here
  assign table_ok   = quiescent_settled && !inspect_enable && cmd[53];
  assign cmd_ready  = state == REG_IDLE && cmd_valid &&
                      (cmd_is_table ? cmd[52:51] != 2'd3 || !table_ok : !rsp_push) || store_done;
  assign store_push = state == REG_STORE && !store_done;

  always_ff @(posedge core_clk or negedge core_cfg_rst_n)
    if (!core_cfg_rst_n) begin
      state              <= REG_IDLE;
      inspect_enable     <= 1'b0;
      overload_drop      <= 1'b0;
      heartbeat_enable   <= 1'b0;
      port_enable        <= 4'hF;
      guard_limit        <= 16'(GUARD_DEFAULT);
      flow_clear_start   <= 1'b0;
      scratch            <= '0;
      table_errors       <= '0;
      table_error        <= 1'b0;
      command_error_seen <= 1'b0;
      rd_addr            <= '0;
      rsp                <= '0;
      rsp_push           <= 1'b0;
      wait_slot          <= '0;
      wait_cycles        <= '0;
      m_tbl_we           <= 1'b0;
      m_tbl_sel          <= '0;
      m_tbl_addr         <= '0;
      m_tbl_data         <= '0;
    end else begin
      flow_clear_start <= 1'b0;
      m_tbl_we         <= 1'b0;
      if (rsp_room) rsp_push <= 1'b0;
      if (command_error_core) command_error_seen <= 1'b1;

      unique case (state)
        REG_IDLE:
          if (cmd_valid && cmd_is_table) begin
            if (!table_ok) begin
              table_errors <= table_errors + 1'b1;
              table_error  <= 1'b1;
            end else if (cmd[52:51] != 2'd3) begin
              m_tbl_we   <= 1'b1;
              m_tbl_sel  <= cmd[52:51];
              m_tbl_addr <= cmd[45:36];
              m_tbl_data <= cmd[34:0];
            end else begin
              state <= REG_STORE;
            end
          end else if (cmd_valid && !rsp_push) begin
            rd_addr <= cmd_reg.addr;
            if (cmd_reg.write) begin
              rsp      <= '{error: 1'b0, rdata: '0};
              rsp_push <= 1'b1;
              unique case (cmd_reg.addr)
                A_CONTROL: begin
                  inspect_enable   <= cmd_reg.wdata[0];
                  overload_drop    <= cmd_reg.wdata[1];
                  heartbeat_enable <= cmd_reg.wdata[2];
                  port_enable      <= cmd_reg.wdata[7:4];
                end
                A_SCRATCH:      scratch <= cmd_reg.wdata;
                A_FLOW_CLEAR:   flow_clear_start <= cmd_reg.wdata[0];
                A_GUARD_LIMIT:  guard_limit <= cmd_reg.wdata[15:0];
                A_STATUS_CLEAR:
                  if (cmd_reg.wdata[0]) begin
                    table_error        <= 1'b0;
                    command_error_seen <= 1'b0;
                  end
                default: rsp.error <= 1'b1;
              endcase
            end else if (cmd_slot[8]) begin
              wait_slot   <= cmd_slot[7:0];
              wait_cycles <= '0;
              state       <= REG_COUNTER;
            end else begin
              state <= REG_READ;
            end
          end
        REG_READ: begin
          rsp   <= '{error: !rd_known, rdata: rd_word};
          state <= REG_RESPOND;
        end
        // a counter read answers the next visit of its slot
        REG_COUNTER: begin
          wait_cycles <= wait_cycles + 1'b1;
          if (s5_valid && s5_slot == wait_slot) begin
            rsp   <= '{error: 1'b0, rdata: s5_total};
            state <= REG_RESPOND;
          end else if (wait_cycles == '1) begin
            rsp   <= '{error: 1'b1, rdata: '0};
            state <= REG_RESPOND;
          end
        end
        REG_RESPOND:
          if (!rsp_push) begin
            rsp_push <= 1'b1;
            state    <= REG_IDLE;
          end
        REG_STORE:
          if (store_done) state <= REG_IDLE;
        default:
          state <= REG_IDLE;
      endcase
    end

  // program store words cross to verify_clk
  logic        store_valid;
  logic [50:0] store_word;

  cdc_fifo #(.WIDTH(51), .DEPTH_LOG2(4)) u_store_fifo (
    .wr_clk(core_clk), .wr_rst_n(core_cfg_rst_n),
    .wr_valid(store_push), .wr_data(cmd[50:0]),
    .wr_ready(store_room), .wr_in_reset(), .wr_level(),
    .rd_clk(verify_clk), .rd_rst_n(verify_rst_n),
    .rd_valid(store_valid), .rd_data(store_word), .rd_ready(1'b1), .rd_in_reset());

  // A verify_clk reset drops store_room at any point of a cycle. The write is therefore settled
  // in one flop and the command is popped a cycle later, so that the pop and the state cannot
  // disagree.
  always_ff @(posedge core_clk or negedge core_cfg_rst_n)
    if (!core_cfg_rst_n) store_done <= 1'b0;
    else                 store_done <= store_push && store_room;

  always_ff @(posedge verify_clk or negedge verify_rst_n)
    if (!verify_rst_n) begin
      s_tbl_we   <= 1'b0;
      s_tbl_addr <= '0;
      s_tbl_data <= '0;
    end else begin
      s_tbl_we   <= store_valid;
      s_tbl_addr <= store_word[50:36];
      s_tbl_data <= store_word[35:0];
    end

  // byte counts, copy words, grants and conflict stalls keep the wide field
  function automatic logic wide_slot(input logic [7:0] slot);
    if (slot[7])
      return slot[3:0] inside {4'd7, 4'd9, 4'd10};
    return slot[6:0] inside {7'd1, 7'd7, 7'd9, 7'd15, 7'd17, 7'd23, 7'd25, 7'd31};
  endfunction

  // low counter bits, in slot order
  logic [127:0][WIDE-1:0] core_low;
  logic [15:0][WIDE-1:0]  verify_low;

  always_comb begin
    core_low = '0;
    for (int p = 0; p < 4; p++) begin
      for (int n = 0; n < 8; n++)
        core_low[8*p + n] = wide_slot(8'(8*p + n)) ? mac_counters[p][n][WIDE-1:0]
                                                   : WIDE'(mac_counters[p][n][NARROW-1:0]);
      for (int n = 0; n < 4; n++)
        core_low[48 + 4*p + n] = WIDE'(egress_counters[p][n][NARROW-1:0]);
      for (int n = 0; n < 15; n++)
        core_low[64 + 16*p + n] = WIDE'(parser_counters[p][n][NARROW-1:0]);
    end
    for (int n = 0; n < 12; n++)
      core_low[32 + n] = WIDE'(flow_counters[n][NARROW-1:0]);
  end

  always_comb begin
    logic [15:0][31:0] verify_all;
    verify_all = {export_counters, arbiter_counters, dispatch_counters};
    for (int n = 0; n < 16; n++)
      verify_low[n] = wide_slot(8'(128 + n)) ? verify_all[n][WIDE-1:0]
                                             : WIDE'(verify_all[n][NARROW-1:0]);
  end

  // verify_clk counters arrive one at a time through a snapshot handshake
  logic            snap_req;
  logic            snap_started;
  logic            snap_req_at_verify;
  logic            snap_ack;
  logic            snap_ack_at_core;
  logic [3:0]      verify_index;
  logic [WIDE-1:0] snap_data;
  logic            verify_visit;
  logic            verify_clearing;

  cdc_sync u_snap_req_sync (
    .clk(verify_clk), .rst_n(verify_rst_n), .d(snap_req), .q(snap_req_at_verify));
  cdc_sync u_snap_ack_sync (
    .clk(core_clk), .rst_n(core_rst_n), .d(snap_ack), .q(snap_ack_at_core));

  // verify_index is held still from the request toggle until the acknowledge
  logic [NARROW-1:0] verify_pick;

`ifdef SYNTHESIS
  logic [15:0][NARROW-1:0] verify_narrow;

  always_comb
    for (int n = 0; n < 16; n++) verify_narrow[n] = verify_low[n][NARROW-1:0];

  buffer_select #(.WIDTH(NARROW), .LEVELS(4)) u_verify_select (
    .data(verify_narrow), .sel({NARROW{verify_index}}), .out(verify_pick));
`else
  assign verify_pick = verify_low[verify_index][NARROW-1:0];
`endif

  always_ff @(posedge verify_clk or negedge verify_rst_n)
    if (!verify_rst_n) begin
      snap_ack  <= 1'b0;
      snap_data <= '0;
    end else if (snap_req_at_verify != snap_ack) begin
      snap_ack  <= snap_req_at_verify;
      snap_data <= {verify_low[verify_index][WIDE-1:NARROW], verify_pick};
    end

  assign verify_visit = snap_started && snap_ack_at_core == snap_req;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      snap_req        <= 1'b0;
      snap_started    <= 1'b0;
      verify_index    <= '0;
      verify_clearing <= 1'b1;
    end else if (!snap_started || verify_visit) begin
      snap_req     <= !snap_req;
      snap_started <= 1'b1;
      if (verify_visit) begin
        verify_index <= verify_index + 1'b1;
        if (verify_index == 4'd15) verify_clearing <= 1'b0;
      end
    end

  // core_clk scan, one slot per cycle unless a snapshot has arrived
  logic [6:0] scan_index;
  logic       core_clearing;
  logic       core_armed;

  always_ff @(posedge core_clk or negedge core_cfg_rst_n)
    if (!core_cfg_rst_n)    scan_index <= '0;
    else if (!verify_visit) scan_index <= scan_index + 1'b1;

  // after a datapath reset every slot is loaded from its counter once, over a
  // whole pass that starts at slot 0, because the counters restarted from zero
  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      core_clearing <= 1'b1;
      core_armed    <= 1'b0;
    end else if (!verify_visit && scan_index == '0 && core_clearing) begin
      core_armed <= 1'b1;
      if (core_armed) core_clearing <= 1'b0;
    end

  // visit pipeline
  logic                 s1_valid, s2_valid, s3_valid, s4_valid;
  logic [7:0]           s1_slot, s2_slot, s3_slot, s4_slot;
  logic                 s1_clear, s2_clear, s3_clear, s4_clear;
  logic                 s1_wide, s2_wide, s3_wide, s4_wide;
  logic [WIDE-1:0]      s1_snap, s2_snap;
  logic [7:0][WIDE-1:0] s2_part;
  logic [7:0][NARROW-1:0] part;

  // one copy of the slot number per group keeps the select fanout near 64
  (* keep *) logic [7:0][3:0] s1_pick;
  logic [WIDE-1:0]      s3_now, s4_now;
  logic [31:0]          s4_old;
  logic [31:0]          ram_q;
  (* no_rw_check *)
  logic [31:0]          totals [256];
  logic [WIDE-1:0]      step;

  always_ff @(posedge core_clk or negedge core_cfg_rst_n)
    if (!core_cfg_rst_n)
      {s1_valid, s2_valid, s3_valid, s4_valid, s5_valid} <= '0;
    else
      {s1_valid, s2_valid, s3_valid, s4_valid, s5_valid} <=
        {1'b1, s1_valid, s2_valid, s3_valid, s4_valid};

  always_ff @(posedge core_clk) begin
    s1_slot  <= verify_visit ? {4'b1000, verify_index} : {1'b0, scan_index};
    s1_clear <= verify_clearing;
    s1_wide  <= wide_slot(verify_visit ? {4'b1000, verify_index} : {1'b0, scan_index});
    s1_snap  <= snap_data;
    s1_pick  <= {8{verify_visit ? verify_index : scan_index[3:0]}};

    for (int g = 0; g < 8; g++)
      s2_part[g] <= {core_low[{3'(g), s1_slot[3:0]}][WIDE-1:NARROW], part[g]};
    // a core_clk slot takes its load flag as its counter is sampled, a cycle after the
    // issue, so that a datapath reset in between cannot leave a stale total
    s2_slot  <= s1_slot;
    s2_clear <= s1_slot[7] ? s1_clear : core_clearing;
    s2_wide  <= s1_wide;
    s2_snap  <= s1_snap;

    s3_now   <= s2_slot[7] ? s2_snap : s2_part[s2_slot[6:4]];
    s3_slot  <= s2_slot;
    s3_clear <= s2_clear;
    s3_wide  <= s2_wide;

    s4_old   <= ram_q;
    s4_now   <= s3_now;
    s4_slot  <= s3_slot;
    s4_clear <= s3_clear;
    s4_wide  <= s3_wide;

    s5_total <= s4_clear ? 32'(s4_now) : s4_old + 32'(step);
    s5_slot  <= s4_slot;
  end

  // stage A, a 16-to-1 select in each group of slots
  for (genvar g = 0; g < 8; g++) begin : g_group
`ifdef SYNTHESIS
    logic [15:0][NARROW-1:0] inputs;

    always_comb
      for (int i = 0; i < 16; i++) inputs[i] = core_low[16*g + i][NARROW-1:0];

    buffer_select #(.WIDTH(NARROW), .LEVELS(4)) u_select (
      .data(inputs), .sel({NARROW{s1_pick[g]}}), .out(part[g]));
`else
    assign part[g] = core_low[{3'(g), s1_pick[g]}][NARROW-1:0];
`endif
  end

  // the counter moved by less than one wrap of its field since the last visit
  assign step = (s4_now - s4_old[WIDE-1:0]) & (s4_wide ? WIDE'('1) : WIDE'({NARROW{1'b1}}));

  // a slot is read again only a full pass after its write, so the two ports never meet
  // on one address and need no bypass (no_rw_check)
  always_ff @(posedge core_clk) begin
    ram_q <= totals[s2_slot];
    if (s5_valid) totals[s5_slot] <= s5_total;
  end

`ifndef SYNTHESIS
  // every visit must land on the full counter value
  logic [127:0][31:0] core_full;
  logic [15:0][31:0]  verify_full;
  logic [31:0]        snap_full, s1_full, s2_full, s3_full, s4_full, s5_full;

  always_comb begin
    core_full = '0;
    for (int p = 0; p < 4; p++) begin
      for (int n = 0; n < 8; n++)  core_full[8*p + n]       = mac_counters[p][n];
      for (int n = 0; n < 4; n++)  core_full[48 + 4*p + n]  = egress_counters[p][n];
      for (int n = 0; n < 15; n++) core_full[64 + 16*p + n] = parser_counters[p][n];
    end
    for (int n = 0; n < 12; n++) core_full[32 + n] = flow_counters[n];
    verify_full = {export_counters, arbiter_counters, dispatch_counters};
  end

  always_ff @(posedge verify_clk)
    if (verify_rst_n && snap_req_at_verify != snap_ack) snap_full <= verify_full[verify_index];

  always_ff @(posedge core_clk) begin
    s1_full <= snap_full;
    s2_full <= s1_slot[7] ? s1_full : core_full[s1_slot[6:0]];
    s3_full <= s2_full;
    s4_full <= s3_full;
    s5_full <= s4_full;
    if (s5_valid && s5_total != s5_full)
      $error("control_regs: slot %02x total %08x, counter %08x", s5_slot, s5_total, s5_full);
  end
`endif

endmodule
