// Port list of the line front end. Synthesis and layout take it as a black box; simulation uses the behavioural
// model among the AFE views.
(* blackbox *)
module cierzo_afe (
  inout  wire        afe_clk,
  input  wire        afe_ref,

  output wire [13:0] afe_rx_data_p0,
  output wire        afe_rx_strobe_p0,
  input  wire [11:0] afe_tx_data_p0,
  input  wire        afe_tx_strobe_p0,
  input  wire [3:0]  afe_pga_gain_p0,
  input  wire        afe_en_p0,

  output wire [13:0] afe_rx_data_p1,
  output wire        afe_rx_strobe_p1,
  input  wire [11:0] afe_tx_data_p1,
  input  wire        afe_tx_strobe_p1,
  input  wire [3:0]  afe_pga_gain_p1,
  input  wire        afe_en_p1,

  inout  wire        line_txp_p0,
  inout  wire        line_txn_p0,
  inout  wire        line_rxp_p0,
  inout  wire        line_rxn_p0,
  inout  wire        line_txp_p1,
  inout  wire        line_txn_p1,
  inout  wire        line_rxp_p1,
  inout  wire        line_rxn_p1,
  inout  wire        afe_rbias,
  inout  wire        avdd_p0,
  inout  wire        avss_p0,
  inout  wire        avdd_p1,
  inout  wire        avss_p1,
  inout  wire        avdd_com,
  inout  wire        avss_com
);
endmodule
