module ips_top
  import ips_pkg::*;
#(
  parameter bit SENSOR = 1'b0
) (
  input  logic        osc_25m,

  input  logic [3:0]  rgmii_rxc,
  input  logic [3:0][3:0] rgmii_rxd,
  input  logic [3:0]  rgmii_rx_ctl,
  output logic [3:0]  rgmii_txc,
  output logic [3:0][3:0] rgmii_txd,
  output logic [3:0]  rgmii_tx_ctl,
  output logic [3:0]  phy_mdc,
  inout  wire  [3:0]  phy_mdio,
  output logic [3:0]  phy_rst_n,

  output logic [1:0]  sram_clk,
  output logic [18:0] sram_addr,
  inout  wire  [71:0] sram_dq,
  output logic        sram_we_n,
  output logic        sram_adv_n,
  output logic        sram_ce_n,

  input  logic        usb_clk,
  inout  wire  [7:0]  usb_data,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n,

  output logic        heartbeat
);
endmodule
