module ec_top
  import cierzo_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // transmit history input
  input  logic                   tx_strobe,
  input  logic [TX_SYMBOL_W-1:0] tx_symbol,

  // history read ports for the precoder pass, combinational, registered by the reader
  input  logic [6:0]             hist_addr_a,
  input  logic [6:0]             hist_addr_b,
  output logic [TX_SYMBOL_W-1:0] hist_data_a,
  output logic [TX_SYMBOL_W-1:0] hist_data_b,

  // estimate handoff and LMS error
  input  logic                   rx_symbol_start,
  output logic [SIGNAL_W-1:0]    echo_p0,
  output logic [SIGNAL_W-1:0]    echo_p1,
  input  logic [SIGNAL_W-1:0]    residual,
  input  logic                   residual_valid,
  input  logic                   residual_phase,

  // control from the sequencer
  input  logic [3:0]             echo_step,
  input  logic                   clear_request,
  input  logic                   save_request,
  input  logic                   warm_request,
  output logic                   clear_done,
  output logic                   warm_done,
  output logic                   converged_valid,

  // pass monitor
  output logic [7:0]             pass_cycles,
  output logic                   pass_cycles_valid,

  // memory access port, u_ec0_ram and u_ec1_ram
  input  logic                   mem_req,
  input  logic                   mem_we,
  input  logic [1:0]             mem_ram,
  input  logic [7:0]             mem_addr,
  input  logic [31:0]            mem_wdata,
  output logic                   mem_ack,
  output logic [31:0]            mem_rdata
);
endmodule
