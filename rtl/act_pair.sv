// Activation sequencer of one pair: register block, state machine and coefficient exchange.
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
  output logic [1:0]             timing_gear,
  output logic                   timing_enable,
  output logic                   nco_steer,
  output logic [3:0]             echo_step,
  output logic                   echo_decided,
  output logic [3:0]             ffe_step,
  output logic [3:0]             dfe_step,
  output logic                   adapt_guard,
  input  logic                   far_data,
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

  // sequencer access to the DFE SRAM, ahead of the host
  output logic                   mem_req,
  output logic                   mem_we,
  output logic [7:0]             mem_addr,
  output logic [31:0]            mem_wdata,
  input  logic                   mem_ack,
  input  logic [31:0]            mem_rdata
);

  logic              start;
  logic              warm;
  logic              save_request;
  logic              send_tones;
  logic [4:0][15:0]  phase_duration;
  logic [5:0][15:0]  phase_step;
  logic [3:0]        state;
  logic              echo_cleared;
  logic              dfe_cleared;
  logic              exchange_active;
  logic              exchange_rx_done;
  logic              exchange_tx_done;
  logic              clear_request;

  assign ec_save = save_request;
  assign ec_clear = clear_request;
  assign dfe_clear = clear_request;

  act_regs u_regs (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .reg_wr                (reg_wr),
    .reg_rd                (reg_rd),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_rdata             (reg_rdata),
    .state                 (state),
    .data_mode             (data_mode),
    .echo_cleared          (echo_cleared),
    .dfe_cleared           (dfe_cleared),
    .strobe_lost           (strobe_lost),
    .timing_lock           (timing_lock),
    .timing_frequency      (timing_frequency),
    .agc_status            (agc_status),
    .tone_present          (tone_present),
    .dpsk_bit              (dpsk_bit),
    .dpsk_valid            (dpsk_valid),
    .dpsk_busy             (dpsk_busy),
    .eq_mse                (eq_mse),
    .eq_lock               (eq_lock),
    .converged_valid       (converged_valid),
    .ec_pass_cycles        (ec_pass_cycles),
    .ec_pass_cycles_valid  (ec_pass_cycles_valid),
    .dfe_pass_cycles       (dfe_pass_cycles),
    .dfe_pass_cycles_valid (dfe_pass_cycles_valid),
    .start                 (start),
    .role                  (role),
    .warm                  (warm),
    .pam32                 (pam32),
    .save_request          (save_request),
    .afe_enable            (afe_enable),
    .symbol_period         (symbol_period),
    .phase_duration        (phase_duration),
    .phase_step            (phase_step),
    .send_tones            (send_tones),
    .tone_carrier          (tone_carrier),
    .dpsk_send             (dpsk_send),
    .dpsk_bits             (dpsk_bits)
  );

  act_fsm u_fsm (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (start),
    .role             (role),
    .warm             (warm),
    .save_request     (save_request),
    .send_tones       (send_tones),
    .phase_duration   (phase_duration),
    .phase_step       (phase_step),
    .tx_strobe        (tx_strobe),
    .strobe_lost      (strobe_lost),
    .tone_present     (tone_present),
    .dpsk_busy        (dpsk_busy),
    .ec_clear_done    (ec_clear_done),
    .ec_warm_done     (ec_warm_done),
    .dfe_clear_done   (dfe_clear_done),
    .converged_valid  (converged_valid),
    .exchange_rx_done (exchange_rx_done),
    .exchange_tx_done (exchange_tx_done),
    .far_data         (far_data),
    .state            (state),
    .echo_cleared     (echo_cleared),
    .dfe_cleared      (dfe_cleared),
    .exchange_active  (exchange_active),
    .tx_mode          (tx_mode),
    .rx_mode          (rx_mode),
    .timing_enable    (timing_enable),
    .nco_steer        (nco_steer),
    .precoder_enable  (precoder_enable),
    .agc_step         (agc_step),
    .timing_step      (timing_step),
    .timing_gear      (timing_gear),
    .echo_step        (echo_step),
    .echo_decided     (echo_decided),
    .ffe_step         (ffe_step),
    .dfe_step         (dfe_step),
    .adapt_guard      (adapt_guard),
    .ec_clear         (clear_request),
    .ec_warm          (ec_warm),
    .data_mode        (data_mode),
    .state_change     (state_change)
  );

  act_exchange u_exchange (
    .clk            (clk),
    .rst_n          (rst_n),
    .role           (role),
    .active         (exchange_active),
    .rx_done        (exchange_rx_done),
    .tx_done        (exchange_tx_done),
    .exchange_bit   (exchange_bit),
    .exchange_valid (exchange_valid),
    .exchange_take  (exchange_take),
    .rx_bit         (rx_bit),
    .rx_bit_valid   (rx_bit_valid),
    .mem_req        (mem_req),
    .mem_we         (mem_we),
    .mem_addr       (mem_addr),
    .mem_wdata      (mem_wdata),
    .mem_ack        (mem_ack),
    .mem_rdata      (mem_rdata)
  );

endmodule
