module eq_top
  import cierzo_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // samples from the receive front end, two a symbol
  input  logic [SIGNAL_W-1:0]    eq_sample,
  input  logic                   eq_sample_valid,
  input  logic                   eq_sample_phase,

  // control from the sequencer
  input  logic [1:0]             rx_mode,
  input  logic                   role,
  input  logic                   pam32,
  input  logic [3:0]             ffe_step,
  input  logic [3:0]             dfe_step,
  input  logic                   dfe_clear_request,
  output logic                   dfe_clear_done,

  // precoder pass on words 64 to 127, started by the transmit strobe in data mode
  input  logic                   tx_strobe,
  input  logic                   precoder_enable,
  output logic [6:0]             hist_addr_a,
  output logic [6:0]             hist_addr_b,
  input  logic [TX_SYMBOL_W-1:0] hist_data_a,
  input  logic [TX_SYMBOL_W-1:0] hist_data_b,
  output logic [TX_SYMBOL_W+3:0] precoder_sum,
  output logic                   precoder_sum_valid,

  // decisions
  output logic                   rx_bit,
  output logic                   rx_bit_valid,
  output logic [3:0]             rx_payload_data,
  output logic                   rx_payload_valid,

  // status
  output logic [15:0]            eq_mse,
  output logic                   eq_lock,
  output logic [7:0]             pass_cycles,
  output logic                   pass_cycles_valid,

  // memory access port, u_dfe_ram
  input  logic                   mem_req,
  input  logic                   mem_we,
  input  logic [7:0]             mem_addr,
  input  logic [31:0]            mem_wdata,
  output logic                   mem_ack,
  output logic [31:0]            mem_rdata
);
endmodule
