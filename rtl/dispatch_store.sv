module dispatch_store
  import ips_pkg::*;
#(
  parameter int STORE_WORDS = 24576,
  localparam int ROW_BITS   = $clog2(STORE_WORDS / STORE_BANKS)
) (
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              wr_en,
  input  logic [14:0]                       wr_addr,
  input  logic [35:0]                       wr_data,

  // map reads are never refused
  input  logic                              map_req,
  input  logic [14:0]                       map_addr,
  output logic                              map_valid,
  output logic [35:0]                       map_data,

  // copy reads by bank, returned to lane l from bank (l + phase) mod 8
  output logic [2:0]                        phase,
  input  logic [STORE_BANKS-1:0]            bank_req,
  input  logic [STORE_BANKS-1:0][ROW_BITS-1:0] bank_row_in,
  output logic [STORE_BANKS-1:0]            bank_gnt,
  output logic [STORE_BANKS-1:0]            lane_valid,
  output logic [STORE_BANKS-1:0][35:0]      lane_data
);

  localparam int ROWS = STORE_WORDS / STORE_BANKS;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) phase <= '0;
    else        phase <= phase + 1'b1;

  // the map read takes its bank from the copy read
  logic [STORE_BANKS-1:0]               map_bank;
  logic [STORE_BANKS-1:0]               bank_read;
  logic [STORE_BANKS-1:0][ROW_BITS-1:0] bank_row;

  always_comb
    for (int b = 0; b < STORE_BANKS; b++) begin
      map_bank[b]  = map_req && map_addr[2:0] == 3'(b);
      bank_read[b] = map_bank[b] || bank_req[b];
      bank_row[b]  = map_bank[b] ? map_addr[ROW_BITS+2:3] : bank_row_in[b];
      bank_gnt[b]  = bank_req[b] && !map_bank[b];
    end

  // banks
  logic [STORE_BANKS-1:0][35:0] bank_out;
  logic [STORE_BANKS-1:0][35:0] bank_data;

  // Each bank is built from 1024 x 18 blocks, so that only the depth groups
  // need a select and no deeper cascade is inferred. A group that does not
  // hold the row clears its output through the block's own read reset, which
  // leaves a plain OR for the select. Tables are written only while
  // inspection is quiescent, so no read/write collision logic is kept.
  localparam int GROUPS = ROWS / 1024;

  for (genvar b = 0; b < STORE_BANKS; b++) begin : g_bank
    logic [GROUPS-1:0][35:0] group_out;
    logic [GROUPS-1:0][35:0] group_q;
    logic                    write_bank;

    assign write_bank = wr_en && wr_addr[2:0] == 3'(b);

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      (* no_rw_check *) logic [17:0] low  [1024];
      (* no_rw_check *) logic [17:0] high [1024];
      logic        write_group;

      assign write_group = write_bank && wr_addr[ROW_BITS+2:13] == (ROW_BITS-10)'(g);

      always_ff @(posedge clk)
        if (write_group) begin
          low[wr_addr[12:3]]  <= wr_data[17:0];
          high[wr_addr[12:3]] <= wr_data[35:18];
        end

      always_ff @(posedge clk)
        if (bank_read[b]) begin
          if (bank_row[b][ROW_BITS-1:10] == (ROW_BITS-10)'(g))
            group_out[g] <= {high[bank_row[b][9:0]], low[bank_row[b][9:0]]};
          else
            group_out[g] <= '0;
        end
    end

    // block outputs are registered beside the blocks, because a bank's
    // blocks lie far apart and their clock-to-out leaves no time to route
    always_ff @(posedge clk) group_q <= group_out;

    always_comb begin
      bank_out[b] = '0;
      for (int g = 0; g < GROUPS; g++) bank_out[b] = bank_out[b] | group_q[g];
    end

    always_ff @(posedge clk) bank_data[b] <= bank_out[b];
  end

  // words turned back to their lanes
  logic [2:0]                   phase_1;
  logic [2:0]                   phase_2;
  logic [2:0]                   phase_3;
  logic [STORE_BANKS-1:0]       gnt_1;
  logic [STORE_BANKS-1:0]       gnt_2;
  logic [STORE_BANKS-1:0]       gnt_3;
  logic                         map_1;
  logic                         map_2;
  logic                         map_3;
  logic [2:0]                   map_bank_1;
  logic [2:0]                   map_bank_2;
  logic [2:0]                   map_bank_3;
  logic [STORE_BANKS-1:0][36:0] back_0;
  logic [STORE_BANKS-1:0][36:0] back_1;
  logic [STORE_BANKS-1:0][36:0] back_2;
  logic [STORE_BANKS-1:0][36:0] back_3;

  always_comb begin
    for (int b = 0; b < STORE_BANKS; b++) back_0[b] = {gnt_3[b], bank_data[b]};
    for (int l = 0; l < STORE_BANKS; l++) back_1[l] = phase_3[0] ? back_0[(l + 1) % 8] : back_0[l];
    for (int l = 0; l < STORE_BANKS; l++) back_2[l] = phase_3[1] ? back_1[(l + 2) % 8] : back_1[l];
    for (int l = 0; l < STORE_BANKS; l++) back_3[l] = phase_3[2] ? back_2[(l + 4) % 8] : back_2[l];
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      phase_1    <= '0;
      phase_2    <= '0;
      phase_3    <= '0;
      gnt_1      <= '0;
      gnt_2      <= '0;
      gnt_3      <= '0;
      map_1      <= 1'b0;
      map_2      <= 1'b0;
      map_3      <= 1'b0;
      map_valid  <= 1'b0;
      map_bank_1 <= '0;
      map_bank_2 <= '0;
      map_bank_3 <= '0;
    end else begin
      phase_1    <= phase;
      phase_2    <= phase_1;
      phase_3    <= phase_2;
      gnt_1      <= bank_gnt;
      gnt_2      <= gnt_1;
      gnt_3      <= gnt_2;
      map_1      <= map_req;
      map_2      <= map_1;
      map_3      <= map_2;
      map_valid  <= map_3;
      map_bank_1 <= map_addr[2:0];
      map_bank_2 <= map_bank_1;
      map_bank_3 <= map_bank_2;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) lane_valid <= '0;
    else
      for (int l = 0; l < STORE_BANKS; l++) lane_valid[l] <= back_3[l][36];

  always_ff @(posedge clk) begin
    for (int l = 0; l < STORE_BANKS; l++) lane_data[l] <= back_3[l][35:0];
    map_data  <= bank_data[map_bank_3];
  end

endmodule
