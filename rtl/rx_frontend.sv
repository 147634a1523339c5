// Receive front end of one pair: timing recovery with the Farrow interpolator and echo subtraction in the
// loop, gain control outside it, and the handshake tone detector on the raw samples.
module rx_frontend
  import cierzo_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // samples from afe_port
  input  logic [RX_SAMPLE_W-1:0] rx_sample,
  input  logic                   rx_sample_valid,

  // loop control from the sequencer
  input  logic [3:0]             agc_step,
  input  logic [3:0]             timing_step,
  input  logic [1:0]             timing_gear,
  input  logic                   timing_enable,
  input  logic                   nco_steer,
  input  logic                   tx_strobe,
  input  logic [2:0]             tone_carrier,

  // echo estimate for the current receive symbol
  output logic                   rx_symbol_start,
  input  logic [SIGNAL_W-1:0]    echo_p0,
  input  logic [SIGNAL_W-1:0]    echo_p1,

  // residual after echo subtraction, to the echo canceller and the timing detector
  output logic [SIGNAL_W-1:0]    residual,
  output logic                   residual_valid,
  output logic                   residual_phase,

  // fine-gain samples to the equalizer, two a symbol
  output logic [SIGNAL_W-1:0]    eq_sample,
  output logic                   eq_sample_valid,
  output logic                   eq_sample_phase,

  // receive symbol timing, for the STU-R transmit strobe
  output logic                   nco_symbol_tick,
  output logic [7:0]             nco_fraction,

  // AGC
  output logic [3:0]             pga_gain,
  output logic [15:0]            agc_status,

  // status
  output logic                   timing_lock,
  output logic [15:0]            timing_frequency,
  output logic                   tone_present,
  output logic                   dpsk_bit,
  output logic                   dpsk_valid
);
  // interpolant request
  logic        interp_due;
  logic        interp_phase;
  logic [9:0]  mu;
  logic [9:0]  mu_square;
  logic [9:0]  mu_cube;

  rx_interp u_interp (
    .clk             (clk),
    .rst_n           (rst_n),
    .rx_sample       (rx_sample),
    .rx_sample_valid (rx_sample_valid),
    .interp_due      (interp_due),
    .interp_phase    (interp_phase),
    .mu              (mu),
    .mu_square       (mu_square),
    .mu_cube         (mu_cube),
    .echo_p0         (echo_p0),
    .echo_p1         (echo_p1),
    .residual        (residual),
    .residual_valid  (residual_valid),
    .residual_phase  (residual_phase)
  );

  rx_timing u_timing (
    .clk              (clk),
    .rst_n            (rst_n),
    .rx_sample_valid  (rx_sample_valid),
    .residual         (residual),
    .residual_valid   (residual_valid),
    .residual_phase   (residual_phase),
    .eq_sample        (eq_sample),
    .eq_sample_valid  (eq_sample_valid),
    .eq_sample_phase  (eq_sample_phase),
    .timing_step      (timing_step),
    .timing_gear      (timing_gear),
    .timing_enable    (timing_enable),
    .nco_steer        (nco_steer),
    .tx_strobe        (tx_strobe),
    .interp_due       (interp_due),
    .interp_phase     (interp_phase),
    .mu               (mu),
    .mu_square        (mu_square),
    .mu_cube          (mu_cube),
    .rx_symbol_start  (rx_symbol_start),
    .nco_symbol_tick  (nco_symbol_tick),
    .nco_fraction     (nco_fraction),
    .timing_lock      (timing_lock),
    .timing_frequency (timing_frequency)
  );

  rx_agc u_agc (
    .clk             (clk),
    .rst_n           (rst_n),
    .rx_sample       (rx_sample),
    .rx_sample_valid (rx_sample_valid),
    .agc_step        (agc_step),
    .residual        (residual),
    .residual_valid  (residual_valid),
    .residual_phase  (residual_phase),
    .pga_gain        (pga_gain),
    .agc_status      (agc_status),
    .eq_sample       (eq_sample),
    .eq_sample_valid (eq_sample_valid),
    .eq_sample_phase (eq_sample_phase)
  );

  rx_tone u_tone (
    .clk             (clk),
    .rst_n           (rst_n),
    .rx_sample       (rx_sample),
    .rx_sample_valid (rx_sample_valid),
    .tone_carrier    (tone_carrier),
    .tone_present    (tone_present),
    .dpsk_bit        (dpsk_bit),
    .dpsk_valid      (dpsk_valid)
  );

endmodule
