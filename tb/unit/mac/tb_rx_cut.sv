module tb_rx_cut;
  import ips_pkg::*;
  import crc32_pkg::*;

  timeunit 1fs;
  timeprecision 1fs;

  localparam int     PHASES      = 40;
  localparam longint CORE_PERIOD = 64'd8_000_000;
  localparam longint FIRST_EDGE  = 64'd4_000_000;

  // the receive clock runs 100 ppm slow and stops low while phy_run is clear
  logic phy_clk = 1'b0;
  bit   phy_run = 1'b1;
  logic rgmii_rxc;
  logic [3:0] rgmii_rxd = '0;
  logic rgmii_rx_ctl = 1'b0;
  logic rx_arst_n = 1'b0;
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;

  always begin
    #4.0004ns;
    if (phy_run || phy_clk) phy_clk = ~phy_clk;
  end

  always #4ns core_clk = ~core_clk;
  assign #2ns rgmii_rxc = phy_clk;

  logic        rxf_valid;
  logic [17:0] rxf_data;
  logic        rxf_ready;
  logic        rxf_flush;
  logic [7:0][31:0] counters;
  logic        unused_txc;
  logic [3:0]  unused_txd;
  logic        unused_tx_ctl;
  logic        unused_rx_clk;
  logic        unused_tx_ready;

  rgmii_mac #(.TX_ENABLE(1'b0)) dut (
    .rgmii_rxc, .rgmii_rxd, .rgmii_rx_ctl,
    .rgmii_txc(unused_txc), .rgmii_txd(unused_txd), .rgmii_tx_ctl(unused_tx_ctl),
    .rx_arst_n, .rx_clk_out(unused_rx_clk),
    .core_clk, .core_rst_n, .tx_shift_clk(1'b0), .time_gray(13'd0),
    .rxf_valid, .rxf_data, .rxf_ready, .rxf_flush,
    .tx_valid(1'b0), .tx_data(8'd0), .tx_last(1'b0), .tx_short_gap(1'b0), .tx_ready(unused_tx_ready),
    .counters);

  int errors = 0;

  task automatic fail(string what);
    errors++;
    if (errors < 12) $display("%.1f ns FAIL %s", real'($time) / 1.0e6, what);
  endtask

  // outputs that core_clk logic samples
  bit watching = 1'b0;
  int off_edge[string];

  function automatic bit on_core_edge();
    return $time >= FIRST_EDGE && ($time - FIRST_EDGE) % CORE_PERIOD == 0;
  endfunction

  task automatic check_edge(string name);
    if (!watching || on_core_edge()) return;
    if (!off_edge.exists(name)) off_edge[name] = 0;
    off_edge[name]++;
    fail($sformatf("%s changed %.1f ns after a core_clk edge", name,
                   real'(($time - FIRST_EDGE) % CORE_PERIOD) / 1.0e6));
  endtask

  always @(rxf_valid) check_edge("rxf_valid");
  always @(rxf_flush) check_edge("rxf_flush");
  always @(counters) check_edge("counters");
  always @(rxf_data) if (rxf_valid) check_edge("rxf_data");

  // phy symbols
  typedef struct {
    logic [7:0] data;
    logic       dv;
  } symbol_t;

  symbol_t symbols[$];

  always @(posedge phy_clk) begin
    symbol_t s;
    s = symbols.size() != 0 ? symbols.pop_front() : '{data: 8'h00, dv: 1'b0};
    rgmii_rxd    <= s.data[3:0];
    rgmii_rx_ctl <= s.dv;
    @(negedge phy_clk);
    rgmii_rxd    <= s.data[7:4];
    rgmii_rx_ctl <= s.dv;
  end

  typedef byte unsigned frame_t[$];

  function automatic frame_t random_frame(int length);
    frame_t frame;
    for (int i = 0; i < length; i++) frame.push_back(8'($urandom));
    frame[12] = 8'h08;
    frame[13] = 8'h00;
    return frame;
  endfunction

  task automatic send(frame_t frame);
    logic [31:0] crc;
    crc = CRC_INIT;
    foreach (frame[i]) crc = crc32_byte(crc, frame[i]);
    crc = ~crc;
    for (int i = 0; i < 7; i++) symbols.push_back('{data: 8'h55, dv: 1'b1});
    symbols.push_back('{data: 8'hD5, dv: 1'b1});
    foreach (frame[i]) symbols.push_back('{data: frame[i], dv: 1'b1});
    for (int i = 0; i < 4; i++) symbols.push_back('{data: crc[8*i +: 8], dv: 1'b1});
    for (int i = 0; i < 12; i++) symbols.push_back('{data: 8'h00, dv: 1'b0});
  endtask

  // reader, which like the parser takes no word while the flush is up
  frame_t expected[$];
  frame_t cut_frame;
  frame_t words;
  bit     read_slot = 1'b0;
  int     read_every = 2;
  int     read_phase = 0;
  bit     flush_seen = 1'b1;
  int     flushes = 0;
  int     frames_good = 0;
  int     cut_closed = 0;
  int     cut_discarded = 0;

  assign rxf_ready = read_slot && !rxf_flush;

  function automatic bit starts_cut_frame(frame_t frame);
    if (frame.size() == 0 || frame.size() > cut_frame.size()) return 1'b0;
    foreach (frame[i]) if (frame[i] != cut_frame[i]) return 1'b0;
    return 1'b1;
  endfunction

  always @(posedge core_clk) begin
    read_phase = read_every == 0 ? 0 : (read_phase + 1) % read_every;
    read_slot <= read_every != 0 && read_phase == 0;

    if (rxf_flush && !flush_seen) begin
      if (watching) flushes++;
      if (starts_cut_frame(words)) cut_discarded++;
      words = {};
    end
    flush_seen = rxf_flush;

    if (rxf_valid && rxf_ready) begin
      if (rxf_data[17:16] == RXK_DATA) begin
        words.push_back(rxf_data[7:0]);
      end else if (starts_cut_frame(words)) begin
        if (rxf_data[17:16] == RXK_GOOD) fail($sformatf("cut frame closed as good after %0d bytes", words.size()));
        cut_closed++;
        words = {};
      end else if (expected.size() == 0) begin
        fail($sformatf("unexpected frame of %0d bytes", words.size()));
        words = {};
      end else begin
        frame_t frame;
        frame = expected.pop_front();
        if (rxf_data[17:16] != RXK_GOOD || rxf_data[2:0] != 3'd0)
          fail($sformatf("status %05x for a good frame of %0d bytes", rxf_data, frame.size()));
        else if (words != frame)
          fail($sformatf("frame of %0d bytes received as %0d bytes", frame.size(), words.size()));
        else
          frames_good++;
        words = {};
      end
    end
  end

  task automatic wait_delivered();
    int cycles;
    cycles = 0;
    while ((expected.size() != 0 || symbols.size() != 0) && cycles < 20000) begin
      @(posedge core_clk);
      cycles++;
    end
    if (expected.size() != 0) fail($sformatf("%0d frames never delivered", expected.size()));
    repeat (40) @(posedge core_clk);
  endtask

  // a delay that puts the next event this far into a core_clk cycle
  task automatic to_phase(int slot);
    @(posedge core_clk);
    #((real'(slot) + 0.5) * 8.0 / PHASES * 1ns);
  endtask

  initial begin
    frame_t frame;
    int     cut_at;
    int     frames_sent;
    int     bytes_sent;

    repeat (5) @(posedge core_clk);
    rx_arst_n  <= 1'b1;
    core_rst_n <= 1'b1;
    repeat (40) @(posedge core_clk);
    watching = 1'b1;
    frames_sent = 0;
    bytes_sent = 0;

    for (int phase = 0; phase < PHASES; phase++) begin
      // one whole frame read at the normal rate
      read_every = 2;
      frame = random_frame($urandom_range(60, 300));
      expected.push_back(frame);
      send(frame);
      wait_delivered();
      frames_sent++;
      bytes_sent += frame.size();

      // slow reads, so the cut frame is partly read and partly in the fifo when its clock stops
      read_every = 4;
      cut_frame = random_frame(600);
      cut_at = $urandom_range(100, 500);
      send(cut_frame);
      while (symbols.size() > 600 + 16 - cut_at) @(posedge phy_clk);
      phy_run = 1'b0;
      symbols = {};
      repeat ($urandom_range(10, 30)) @(posedge core_clk);

      // the receive reset at a ref_clk edge, which has no fixed phase to core_clk
      to_phase(phase);
      rx_arst_n = 1'b0;
      repeat (40) @(posedge core_clk);
      read_every = 2;
      phy_run = 1'b1;
      repeat (30) @(posedge core_clk);
      to_phase((phase * 7 + 3) % PHASES);
      rx_arst_n = 1'b1;
      repeat (100) @(posedge core_clk);

      // later frames whole
      for (int i = 0; i < 2; i++) begin
        frame = random_frame($urandom_range(60, 400));
        expected.push_back(frame);
        send(frame);
        frames_sent++;
        bytes_sent += frame.size();
      end
      wait_delivered();
      cut_frame = {};

      if (flushes != phase + 1) fail($sformatf("%0d flushes after %0d cuts", flushes, phase + 1));
      if (counters[0] != 32'(frames_sent) || counters[1] != 32'(bytes_sent))
        fail($sformatf("rx_frames %0d and rx_bytes %0d, expected %0d and %0d",
                       counters[0], counters[1], frames_sent, bytes_sent));
      if (counters[2] != 0 || counters[3] != 0 || counters[4] != 0)
        fail($sformatf("error counters %0d %0d %0d after a cut", counters[2], counters[3], counters[4]));
    end

    $display("%0d cuts at phases %0.1f to %0.1f ns after a core_clk edge, %0d good frames",
             PHASES, 0.5 * 8.0 / PHASES, (PHASES - 0.5) * 8.0 / PHASES, frames_good);
    $display("cut frames: %0d partly read and dropped at the flush, %0d closed as bad", cut_discarded, cut_closed);
    foreach (off_edge[name]) $display("%s changed %0d times between core_clk edges", name, off_edge[name]);
    if (errors == 0) $display("PASS cut");
    else $display("FAIL cut, %0d errors", errors);
    $finish;
  end

  initial begin
    #10ms;
    $display("FAIL cut, timeout");
    $finish;
  end

endmodule
