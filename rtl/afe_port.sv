// AFE boundary of one pair. The receive strobe is synchronized straight into clk_core and the held sample is
// captured on the detected edge, with no afe_clk register on the receive side. Transmit data, strobe and the
// static controls leave from afe_clk registers, forced to their reset values in test mode.
module afe_port
  import cierzo_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   afe_clk,
  input  logic                   afe_rst_n,
  input  logic                   test_mode,

  // AFE pins
  input  logic [RX_SAMPLE_W-1:0] afe_rx_data,
  input  logic                   afe_rx_strobe,
  output logic [TX_SYMBOL_W-1:0] afe_tx_data,
  output logic                   afe_tx_strobe,
  output logic [3:0]             afe_pga_gain,
  output logic                   afe_en,

  // clk_core side
  output logic [RX_SAMPLE_W-1:0] rx_sample,
  output logic                   rx_sample_valid,
  output logic                   strobe_lost,
  input  logic [TX_SYMBOL_W-1:0] tx_symbol,
  input  logic                   tx_symbol_valid,
  input  logic [3:0]             pga_gain,
  input  logic                   afe_enable
);
endmodule
