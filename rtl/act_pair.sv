module act_pair
  import cierzo_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // pair register bus from the host, read data one cycle after reg_rd
  input  logic                   reg_wr,
  input  logic                   reg_rd,
  input  logic [5:0]             reg_addr,
  input  logic [15:0]            reg_wdata,
  output logic [15:0]            reg_rdata,

  // status from the datapath
  input  logic                   strobe_lost,
  input  logic                   timing_lock,
  input  logic [15:0]            timing_frequency,
  input  logic [15:0]            agc_status,
  input  logic                   tone_present,
  input  logic                   dpsk_bit,
  input  logic                   dpsk_valid,
  input  logic                   dpsk_busy,
  input  logic [15:0]            eq_mse,
  input  logic                   eq_lock,
  input  logic                   ec_clear_done,
  input  logic                   ec_warm_done,
  input  logic                   converged_valid,
  input  logic                   dfe_clear_done,
  input  logic [7:0]             ec_pass_cycles,
  input  logic                   ec_pass_cycles_valid,
  input  logic [7:0]             dfe_pass_cycles,
  input  logic                   dfe_pass_cycles_valid,
  input  logic                   rx_bit,
  input  logic                   rx_bit_valid,
  input  logic                   tx_strobe,

  // datapath control
  output logic [2:0]             tx_mode,
  output logic [1:0]             rx_mode,
  output logic                   role,
  output logic                   pam32,
  output logic [15:0]            symbol_period,
  output logic [2:0]             tone_carrier,
  output logic [15:0]            dpsk_bits,
  output logic                   dpsk_send,
  output logic [3:0]             agc_step,
  output logic [3:0]             timing_step,
  output logic                   timing_enable,
  output logic                   nco_steer,
  output logic [3:0]             echo_step,
  output logic [3:0]             ffe_step,
  output logic [3:0]             dfe_step,
  output logic                   ec_clear,
  output logic                   ec_save,
  output logic                   ec_warm,
  output logic                   dfe_clear,
  output logic                   precoder_enable,
  output logic                   afe_enable,
  output logic                   data_mode,
  output logic                   state_change,

  // coefficient exchange
  output logic                   exchange_bit,
  output logic                   exchange_valid,
  input  logic                   exchange_take,

  // sequencer access to the pair's SRAMs, ahead of the host
  output logic                   mem_req,
  output logic                   mem_we,
  output logic [1:0]             mem_ram,
  output logic [7:0]             mem_addr,
  output logic [31:0]            mem_wdata,
  input  logic                   mem_ack,
  input  logic [31:0]            mem_rdata
);
endmodule
