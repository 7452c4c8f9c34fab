module rgmii_mac
  import ips_pkg::*;
#(
  parameter bit TX_ENABLE = 1'b1
) (
  // phy
  input  logic        rgmii_rxc,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  output logic        rgmii_txc,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,

  // rx_clk domain reset, asserted asynchronously
  input  logic        rx_arst_n,
  output logic        rx_clk_out,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        tx_shift_clk,

  // receive fifo, read side in core_clk: {kind[1:0], data[7:0]}
  output logic        rxf_valid,
  output logic [9:0]  rxf_data,
  input  logic        rxf_ready,
  output logic        rxf_flush,

  // transmit bytes from egress in core_clk
  input  logic        tx_valid,
  input  logic [7:0]  tx_data,
  input  logic        tx_last,
  input  logic        tx_short_gap,
  output logic        tx_ready,

  // counters: rx_frames, rx_bytes, rx_fcs_errors, rx_length_errors,
  // rx_overflows, rx_flushes, tx_frames, tx_bytes (core_clk)
  output logic [7:0][31:0] counters
);
endmodule
