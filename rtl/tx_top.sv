module tx_top
  import cierzo_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // control from the sequencer
  input  logic [2:0]             tx_mode,
  input  logic                   role,
  input  logic                   pam32,
  input  logic [15:0]            symbol_period,
  input  logic [2:0]             tone_carrier,
  input  logic [15:0]            dpsk_bits,
  input  logic                   dpsk_send,
  output logic                   dpsk_busy,

  // STU-R transmit timing from the receive NCO
  input  logic                   nco_symbol_tick,
  input  logic [7:0]             nco_fraction,

  // coefficient exchange bits, one a symbol in TX_EXCHANGE
  input  logic                   exchange_bit,
  input  logic                   exchange_valid,
  output logic                   exchange_take,

  // payload nibbles from the host FIFO
  input  logic [3:0]             tx_payload_data,
  input  logic                   tx_payload_valid,
  output logic                   tx_payload_take,

  // precoder feedback from the DFE SRAM pass
  input  logic [TX_SYMBOL_W+3:0] precoder_sum,
  input  logic                   precoder_sum_valid,

  // symbol out
  output logic                   tx_strobe,
  output logic [TX_SYMBOL_W-1:0] tx_symbol
);
endmodule
