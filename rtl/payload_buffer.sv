module payload_buffer
  import ips_pkg::*;
#(
  parameter int REQUESTERS = 9
) (
  // write side, one line per parser
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic [3:0]                    wr_req,
  input  logic [3:0][10:0]              wr_line,
  input  logic [3:0][127:0]             wr_data,
  output logic [3:0]                    wr_gnt,

  // read side, requester 0 has priority, the rest rotate
  input  logic                          verify_clk,
  input  logic                          verify_rst_n,
  input  logic [REQUESTERS-1:0]         rd_req,
  input  logic [REQUESTERS-1:0][12:0]   rd_addr,
  output logic [REQUESTERS-1:0]         rd_gnt,
  output logic [REQUESTERS-1:0]         rd_valid,
  output logic [REQUESTERS-1:0][127:0]  rd_data,
  output logic [REQUESTERS-1:0]         rd_parity_error,

  // grants, conflict stalls, cycles (verify_clk)
  output logic [2:0][31:0]              counters
);

  localparam int N        = REQUESTERS;
  localparam int CLUSTERS = REQUESTERS - 1;
  localparam int RR_BITS  = $clog2(CLUSTERS);

  // write side: the parsers share one line bus and take turns, which is
  // four times the rate at which the parsers fill lines
  logic [3:0] wr_win;
  logic [1:0] wr_next;

  always_comb begin
    wr_win = '0;
    for (int i = 3; i >= 0; i--)
      if (wr_req[2'(wr_next + 2'(i))]) begin
        wr_win = '0;
        wr_win[2'(wr_next + 2'(i))] = 1'b1;
      end
  end

  assign wr_gnt = wr_win;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      wr_next <= '0;
    else
      for (int p = 0; p < 4; p++)
        if (wr_win[p])
          wr_next <= 2'(p + 1);
  end

  // line with parity, then the bus, then the bank
  logic [3:0][143:0] wr_word;
  logic [3:0][8:0]   wr_index;
  logic [3:0][3:0]   wr_bank;
  logic [3:0]        wr_sel;
  logic              bus_valid;
  logic [143:0]      bus_word;
  logic [8:0]        bus_index;
  logic [3:0]        bus_bank;

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < LINE_BYTES; i++)
        wr_word[p][9*i +: 9] <= {^wr_data[p][8*i +: 8], wr_data[p][8*i +: 8]};
      wr_index[p] <= line_index(2'(p), wr_line[p]);
      wr_bank[p]  <= line_bank(2'(p), wr_line[p]);
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      wr_sel    <= '0;
      bus_valid <= 1'b0;
    end else begin
      wr_sel    <= wr_win;
      bus_valid <= |wr_sel;
    end
  end

  always_ff @(posedge core_clk) begin
    logic [143:0] word;
    logic [8:0]   index;
    logic [3:0]   bank;
    word  = '0;
    index = '0;
    bank  = '0;
    for (int p = 0; p < 4; p++) begin
      word  |= wr_word[p] & {144{wr_sel[p]}};
      index |= wr_index[p] & {9{wr_sel[p]}};
      bank  |= wr_bank[p] & {4{wr_sel[p]}};
    end
    bus_word  <= word;
    bus_index <= index;
    bus_bank  <= bank;
  end

  // read arbitration
  logic [N-1:0][3:0]         rd_bank;
  logic [BANKS-1:0][N-1:0]   rd_want;
  logic [BANKS-1:0][N-1:0]   rd_win;
  logic [BANKS-1:0][RR_BITS-1:0] rd_last;

  always_comb begin
    for (int r = 0; r < N; r++)
      rd_bank[r] = line_bank(rd_addr[r][12:11], rd_addr[r][10:0]);
    for (int b = 0; b < BANKS; b++)
      for (int r = 0; r < N; r++)
        rd_want[b][r] = rd_req[r] && rd_bank[r] == 4'(b);
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_rd_arb
    logic [CLUSTERS-1:0] want;
    logic [CLUSTERS-1:0] pick;

    // clusters after the last winner come first
    always_comb begin
      want = rd_want[b][N-1:1];
      pick = '0;
      for (int i = CLUSTERS - 1; i >= 0; i--)
        if (want[i] && 32'(i) <= 32'(rd_last[b]))
          pick = CLUSTERS'(1) << i;
      for (int i = CLUSTERS - 1; i >= 0; i--)
        if (want[i] && 32'(i) > 32'(rd_last[b]))
          pick = CLUSTERS'(1) << i;
      rd_win[b] = rd_want[b][0] ? N'(1) : {pick, 1'b0};
    end

    always_ff @(posedge verify_clk or negedge verify_rst_n) begin
      if (!verify_rst_n)
        rd_last[b] <= RR_BITS'(CLUSTERS - 1);
      else if (!rd_want[b][0])
        for (int i = 0; i < CLUSTERS; i++)
          if (pick[i])
            rd_last[b] <= RR_BITS'(i);
    end
  end

  always_comb
    for (int r = 0; r < N; r++) begin
      rd_gnt[r] = 1'b0;
      for (int b = 0; b < BANKS; b++)
        rd_gnt[r] |= rd_win[b][r];
    end

  // read pipeline: grant, bank address, bank data, crossbar
  logic [BANKS-1:0][N-1:0]   rd_sel;
  logic [N-1:0][8:0]         rd_index;
  logic [N-1:0][BANKS-1:0]   rd_route1, rd_route2, rd_route3;
  logic [N-1:0]              rd_live1, rd_live2, rd_live3;
  logic [BANKS-1:0]          bank_re;
  logic [BANKS-1:0][8:0]     bank_ra;
  logic [BANKS-1:0][143:0]   bank_rd;
  logic [BANKS-1:0][127:0]   bank_q;
  logic [BANKS-1:0]          bank_bad;

  always_ff @(posedge verify_clk) begin
    for (int r = 0; r < N; r++)
      rd_index[r] <= line_index(rd_addr[r][12:11], rd_addr[r][10:0]);
  end

  always_ff @(posedge verify_clk or negedge verify_rst_n) begin
    if (!verify_rst_n) begin
      rd_sel    <= '0;
      rd_route1 <= '0;
      rd_route2 <= '0;
      rd_route3 <= '0;
      rd_live1  <= '0;
      rd_live2  <= '0;
      rd_live3  <= '0;
      rd_valid  <= '0;
    end else begin
      rd_sel <= rd_win;
      for (int r = 0; r < N; r++) begin
        for (int b = 0; b < BANKS; b++)
          rd_route1[r][b] <= rd_win[b][r];
        rd_live1[r] <= rd_gnt[r];
      end
      rd_route2 <= rd_route1;
      rd_route3 <= rd_route2;
      rd_live2  <= rd_live1;
      rd_live3  <= rd_live2;
      rd_valid  <= rd_live3;
    end
  end

  always_comb
    for (int b = 0; b < BANKS; b++) begin
      bank_re[b] = |rd_sel[b];
      bank_ra[b] = '0;
      for (int r = 0; r < N; r++)
        bank_ra[b] |= rd_index[r] & {9{rd_sel[b][r]}};
    end

  // banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [143:0] ram [BANK_LINES];

    always_ff @(posedge core_clk)
      if (bus_valid && bus_bank == 4'(b))
        ram[bus_index] <= bus_word;

    always_ff @(posedge verify_clk)
      if (bank_re[b])
        bank_rd[b] <= ram[bank_ra[b]];

    always_ff @(posedge verify_clk) begin
      logic bad;
      bad = 1'b0;
      for (int i = 0; i < LINE_BYTES; i++) begin
        bank_q[b][8*i +: 8] <= bank_rd[b][9*i +: 8];
        bad |= ^bank_rd[b][9*i +: 9];
      end
      bank_bad[b] <= bad;
    end
  end

  // crossbar
  always_ff @(posedge verify_clk) begin
    for (int r = 0; r < N; r++) begin
      logic [127:0] line;
      logic         bad;
      line = '0;
      bad  = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        line |= bank_q[b] & {128{rd_route3[r][b]}};
        bad  |= bank_bad[b] & rd_route3[r][b];
      end
      rd_data[r]         <= line;
      rd_parity_error[r] <= bad & rd_live3[r];
    end
  end

  // counters
  logic [$clog2(N+1)-1:0] grant_count, stall_count;
  logic [2:0][31:0]       count;

  always_ff @(posedge verify_clk or negedge verify_rst_n) begin
    if (!verify_rst_n) begin
      grant_count <= '0;
      stall_count <= '0;
      count       <= '0;
    end else begin
      grant_count <= $countones(rd_gnt);
      stall_count <= $countones(rd_req & ~rd_gnt);
      count[0] <= count[0] + 32'(grant_count);
      count[1] <= count[1] + 32'(stall_count);
      count[2] <= count[2] + 32'd1;
    end
  end

  assign counters = count;

endmodule
