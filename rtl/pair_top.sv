module pair_top
  import cierzo_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   afe_clk,
  input  logic                   afe_rst_n,
  input  logic                   test_mode,
  input  logic                   scan_en,

  // AFE pins
  input  logic [RX_SAMPLE_W-1:0] afe_rx_data,
  input  logic                   afe_rx_strobe,
  output logic [TX_SYMBOL_W-1:0] afe_tx_data,
  output logic                   afe_tx_strobe,
  output logic [3:0]             afe_pga_gain,
  output logic                   afe_en,

  // host side
  input  logic                   reg_wr,
  input  logic                   reg_rd,
  input  logic [5:0]             reg_addr,
  input  logic [15:0]            reg_wdata,
  output logic [15:0]            reg_rdata,
  input  logic                   host_mem_req,
  input  logic                   host_mem_we,
  input  logic [1:0]             host_mem_ram,
  input  logic [7:0]             host_mem_addr,
  input  logic [31:0]            host_mem_wdata,
  output logic                   host_mem_ack,
  output logic [31:0]            host_mem_rdata,
  input  logic [3:0]             tx_payload_data,
  input  logic                   tx_payload_valid,
  output logic                   tx_payload_take,
  output logic [3:0]             rx_payload_data,
  output logic                   rx_payload_valid,
  output logic                   data_mode,
  output logic                   state_change,
  output logic                   strobe_lost
);

  // receive samples
  logic [RX_SAMPLE_W-1:0] rx_sample;
  logic                   rx_sample_valid;

  // transmit symbols
  logic                   tx_strobe;
  logic [TX_SYMBOL_W-1:0] tx_symbol;

  // receive front end outputs
  logic                   rx_symbol_start;
  logic [SIGNAL_W-1:0]    echo_p0;
  logic [SIGNAL_W-1:0]    echo_p1;
  logic [SIGNAL_W-1:0]    residual;
  logic                   residual_valid;
  logic                   residual_phase;
  logic [SIGNAL_W-1:0]    eq_sample;
  logic                   eq_sample_valid;
  logic                   eq_sample_phase;
  logic                   nco_symbol_tick;
  logic [7:0]             nco_fraction;
  logic [3:0]             pga_gain;
  logic [15:0]            agc_status;
  logic                   timing_lock;
  logic [15:0]            timing_frequency;
  logic                   tone_present;
  logic                   dpsk_bit;
  logic                   dpsk_valid;

  // history read ports
  logic [6:0]             hist_addr_a;
  logic [6:0]             hist_addr_b;
  logic [TX_SYMBOL_W-1:0] hist_data_a;
  logic [TX_SYMBOL_W-1:0] hist_data_b;

  // echo canceller status
  logic                   ec_clear_done;
  logic                   ec_warm_done;
  logic                   converged_valid;
  logic [7:0]             ec_pass_cycles;
  logic                   ec_pass_cycles_valid;

  // equalizer outputs
  logic [TX_SYMBOL_W+3:0] precoder_sum;
  logic                   precoder_sum_valid;
  logic                   rx_bit;
  logic                   rx_bit_valid;
  logic [15:0]            eq_mse;
  logic                   eq_lock;
  logic                   dfe_clear_done;
  logic [7:0]             dfe_pass_cycles;
  logic                   dfe_pass_cycles_valid;

  // sequencer controls
  logic [2:0]             tx_mode;
  logic [1:0]             rx_mode;
  logic                   role;
  logic                   pam32;
  logic [15:0]            symbol_period;
  logic [2:0]             tone_carrier;
  logic [15:0]            dpsk_bits;
  logic                   dpsk_send;
  logic                   dpsk_busy;
  logic [3:0]             agc_step;
  logic [3:0]             timing_step;
  logic [1:0]             timing_gear;
  logic                   timing_enable;
  logic                   nco_steer;
  logic [3:0]             echo_step;
  logic                   echo_decided;
  logic [SIGNAL_W-1:0]    echo_error;
  logic                   echo_error_valid;
  logic [3:0]             ffe_step;
  logic [3:0]             dfe_step;
  logic                   adapt_guard;
  logic                   far_data;
  logic                   ec_clear;
  logic                   ec_save;
  logic                   ec_warm;
  logic                   dfe_clear;
  logic                   precoder_enable;
  logic                   afe_enable;
  logic                   exchange_bit;
  logic                   exchange_valid;
  logic                   exchange_take;

  // memory access
  logic                   seq_mem_req;
  logic                   seq_mem_we;
  logic [7:0]             seq_mem_addr;
  logic [31:0]            seq_mem_wdata;
  logic                   seq_mem_ack;
  logic [31:0]            seq_mem_rdata;
  logic                   staged_mem_req;
  logic                   staged_mem_we;
  logic [1:0]             staged_mem_ram;
  logic [7:0]             staged_mem_addr;
  logic [31:0]            staged_mem_wdata;
  logic                   staged_mem_ack;
  logic [31:0]            staged_mem_rdata;
  logic                   ec_mem_req;
  logic                   ec_mem_we;
  logic [1:0]             ec_mem_ram;
  logic [7:0]             ec_mem_addr;
  logic [31:0]            ec_mem_wdata;
  logic                   ec_mem_ack;
  logic [31:0]            ec_mem_rdata;
  logic                   dfe_mem_req;
  logic                   dfe_mem_we;
  logic [7:0]             dfe_mem_addr;
  logic [31:0]            dfe_mem_wdata;
  logic                   dfe_mem_ack;
  logic [31:0]            dfe_mem_rdata;

  afe_port u_afe_port (
    .clk             (clk),
    .rst_n           (rst_n),
    .afe_clk         (afe_clk),
    .afe_rst_n       (afe_rst_n),
    .test_mode       (test_mode),
    .afe_rx_data     (afe_rx_data),
    .afe_rx_strobe   (afe_rx_strobe),
    .afe_tx_data     (afe_tx_data),
    .afe_tx_strobe   (afe_tx_strobe),
    .afe_pga_gain    (afe_pga_gain),
    .afe_en          (afe_en),
    .rx_sample       (rx_sample),
    .rx_sample_valid (rx_sample_valid),
    .strobe_lost     (strobe_lost),
    .tx_symbol       (tx_symbol),
    .tx_symbol_valid (tx_strobe),
    .pga_gain        (pga_gain),
    .afe_enable      (afe_enable)
  );

  rx_frontend u_rx (
    .clk              (clk),
    .rst_n            (rst_n),
    .rx_sample        (rx_sample),
    .rx_sample_valid  (rx_sample_valid),
    .agc_step         (agc_step),
    .timing_step      (timing_step),
    .timing_gear      (timing_gear),
    .timing_enable    (timing_enable),
    .nco_steer        (nco_steer),
    .tx_strobe        (tx_strobe),
    .tone_carrier     (tone_carrier),
    .rx_symbol_start  (rx_symbol_start),
    .echo_p0          (echo_p0),
    .echo_p1          (echo_p1),
    .residual         (residual),
    .residual_valid   (residual_valid),
    .residual_phase   (residual_phase),
    .eq_sample        (eq_sample),
    .eq_sample_valid  (eq_sample_valid),
    .eq_sample_phase  (eq_sample_phase),
    .nco_symbol_tick  (nco_symbol_tick),
    .nco_fraction     (nco_fraction),
    .pga_gain         (pga_gain),
    .agc_status       (agc_status),
    .timing_lock      (timing_lock),
    .timing_frequency (timing_frequency),
    .tone_present     (tone_present),
    .dpsk_bit         (dpsk_bit),
    .dpsk_valid       (dpsk_valid)
  );

  ec_top u_ec (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .tx_strobe         (tx_strobe),
    .tx_symbol         (tx_symbol),
    .hist_addr_a       (hist_addr_a),
    .hist_addr_b       (hist_addr_b),
    .hist_data_a       (hist_data_a),
    .hist_data_b       (hist_data_b),
    .rx_symbol_start   (rx_symbol_start),
    .echo_p0           (echo_p0),
    .echo_p1           (echo_p1),
    .residual          (residual),
    .residual_valid    (residual_valid),
    .residual_phase    (residual_phase),
    .decided_error       (echo_error),
    .decided_error_valid (echo_error_valid),
    .echo_step         (echo_step),
    .echo_decided      (echo_decided),
    .clear_request     (ec_clear),
    .save_request      (ec_save),
    .warm_request      (ec_warm),
    .clear_done        (ec_clear_done),
    .warm_done         (ec_warm_done),
    .converged_valid   (converged_valid),
    .pass_cycles       (ec_pass_cycles),
    .pass_cycles_valid (ec_pass_cycles_valid),
    .mem_req           (ec_mem_req),
    .mem_we            (ec_mem_we),
    .mem_ram           (ec_mem_ram),
    .mem_addr          (ec_mem_addr),
    .mem_wdata         (ec_mem_wdata),
    .mem_ack           (ec_mem_ack),
    .mem_rdata         (ec_mem_rdata)
  );

  eq_top u_eq (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .eq_sample          (eq_sample),
    .eq_sample_valid    (eq_sample_valid),
    .eq_sample_phase    (eq_sample_phase),
    .rx_mode            (rx_mode),
    .role               (role),
    .pam32              (pam32),
    .ffe_step           (ffe_step),
    .dfe_step           (dfe_step),
    .adapt_guard        (adapt_guard),
    .far_data           (far_data),
    .dfe_clear_request  (dfe_clear),
    .dfe_clear_done     (dfe_clear_done),
    .tx_strobe          (tx_strobe),
    .precoder_enable    (precoder_enable),
    .hist_addr_a        (hist_addr_a),
    .hist_addr_b        (hist_addr_b),
    .hist_data_a        (hist_data_a),
    .hist_data_b        (hist_data_b),
    .precoder_sum       (precoder_sum),
    .precoder_sum_valid (precoder_sum_valid),
    .rx_bit             (rx_bit),
    .rx_bit_valid       (rx_bit_valid),
    .rx_payload_data    (rx_payload_data),
    .rx_payload_valid   (rx_payload_valid),
    .echo_error         (echo_error),
    .echo_error_valid   (echo_error_valid),
    .eq_mse             (eq_mse),
    .eq_lock            (eq_lock),
    .pass_cycles        (dfe_pass_cycles),
    .pass_cycles_valid  (dfe_pass_cycles_valid),
    .mem_req            (dfe_mem_req),
    .mem_we             (dfe_mem_we),
    .mem_addr           (dfe_mem_addr),
    .mem_wdata          (dfe_mem_wdata),
    .mem_ack            (dfe_mem_ack),
    .mem_rdata          (dfe_mem_rdata)
  );

  tx_top u_tx (
    .clk                (clk),
    .rst_n              (rst_n),
    .tx_mode            (tx_mode),
    .role               (role),
    .pam32              (pam32),
    .symbol_period      (symbol_period),
    .tone_carrier       (tone_carrier),
    .dpsk_bits          (dpsk_bits),
    .dpsk_send          (dpsk_send),
    .dpsk_busy          (dpsk_busy),
    .nco_symbol_tick    (nco_symbol_tick),
    .nco_fraction       (nco_fraction),
    .exchange_bit       (exchange_bit),
    .exchange_valid     (exchange_valid),
    .exchange_take      (exchange_take),
    .tx_payload_data    (tx_payload_data),
    .tx_payload_valid   (tx_payload_valid),
    .tx_payload_take    (tx_payload_take),
    .precoder_sum       (precoder_sum),
    .precoder_sum_valid (precoder_sum_valid),
    .tx_strobe          (tx_strobe),
    .tx_symbol          (tx_symbol)
  );

  act_pair u_act (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .reg_wr                (reg_wr),
    .reg_rd                (reg_rd),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_rdata             (reg_rdata),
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
    .ec_clear_done         (ec_clear_done),
    .ec_warm_done          (ec_warm_done),
    .converged_valid       (converged_valid),
    .dfe_clear_done        (dfe_clear_done),
    .ec_pass_cycles        (ec_pass_cycles),
    .ec_pass_cycles_valid  (ec_pass_cycles_valid),
    .dfe_pass_cycles       (dfe_pass_cycles),
    .dfe_pass_cycles_valid (dfe_pass_cycles_valid),
    .rx_bit                (rx_bit),
    .rx_bit_valid          (rx_bit_valid),
    .tx_strobe             (tx_strobe),
    .tx_mode               (tx_mode),
    .rx_mode               (rx_mode),
    .role                  (role),
    .pam32                 (pam32),
    .symbol_period         (symbol_period),
    .tone_carrier          (tone_carrier),
    .dpsk_bits             (dpsk_bits),
    .dpsk_send             (dpsk_send),
    .agc_step              (agc_step),
    .timing_step           (timing_step),
    .timing_gear           (timing_gear),
    .timing_enable         (timing_enable),
    .nco_steer             (nco_steer),
    .echo_step             (echo_step),
    .echo_decided          (echo_decided),
    .ffe_step              (ffe_step),
    .dfe_step              (dfe_step),
    .adapt_guard           (adapt_guard),
    .far_data              (far_data),
    .ec_clear              (ec_clear),
    .ec_save               (ec_save),
    .ec_warm               (ec_warm),
    .dfe_clear             (dfe_clear),
    .precoder_enable       (precoder_enable),
    .afe_enable            (afe_enable),
    .data_mode             (data_mode),
    .state_change          (state_change),
    .exchange_bit          (exchange_bit),
    .exchange_valid        (exchange_valid),
    .exchange_take         (exchange_take),
    .mem_req               (seq_mem_req),
    .mem_we                (seq_mem_we),
    .mem_addr              (seq_mem_addr),
    .mem_wdata             (seq_mem_wdata),
    .mem_ack               (seq_mem_ack),
    .mem_rdata             (seq_mem_rdata)
  );

  mem_host_stage u_mem_host_stage (
    .clk        (clk),
    .rst_n      (rst_n),
    .host_req   (host_mem_req),
    .host_we    (host_mem_we),
    .host_ram   (host_mem_ram),
    .host_addr  (host_mem_addr),
    .host_wdata (host_mem_wdata),
    .host_ack   (host_mem_ack),
    .host_rdata (host_mem_rdata),
    .pair_req   (staged_mem_req),
    .pair_we    (staged_mem_we),
    .pair_ram   (staged_mem_ram),
    .pair_addr  (staged_mem_addr),
    .pair_wdata (staged_mem_wdata),
    .pair_ack   (staged_mem_ack),
    .pair_rdata (staged_mem_rdata)
  );

  mem_arbiter u_mem_arbiter (
    .clk        (clk),
    .rst_n      (rst_n),
    .seq_req    (seq_mem_req),
    .seq_we     (seq_mem_we),
    .seq_addr   (seq_mem_addr),
    .seq_wdata  (seq_mem_wdata),
    .seq_ack    (seq_mem_ack),
    .seq_rdata  (seq_mem_rdata),
    .host_req   (staged_mem_req),
    .host_we    (staged_mem_we),
    .host_ram   (staged_mem_ram),
    .host_addr  (staged_mem_addr),
    .host_wdata (staged_mem_wdata),
    .host_ack   (staged_mem_ack),
    .host_rdata (staged_mem_rdata),
    .ec_req     (ec_mem_req),
    .ec_we      (ec_mem_we),
    .ec_ram     (ec_mem_ram),
    .ec_addr    (ec_mem_addr),
    .ec_wdata   (ec_mem_wdata),
    .ec_ack     (ec_mem_ack),
    .ec_rdata   (ec_mem_rdata),
    .dfe_req    (dfe_mem_req),
    .dfe_we     (dfe_mem_we),
    .dfe_addr   (dfe_mem_addr),
    .dfe_wdata  (dfe_mem_wdata),
    .dfe_ack    (dfe_mem_ack),
    .dfe_rdata  (dfe_mem_rdata)
  );

endmodule
