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
endmodule
